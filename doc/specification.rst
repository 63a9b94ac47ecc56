========================
Surat-SALU specification
========================

Surat-SALU is the stateful ALU stage of a switch ASIC's match-action
pipeline. It is built in ASAP7 for a 1.25 GHz core clock (800 ps), the
faster speed grade of release 1.2, which was built for 1.0 GHz. In every cycle it
takes one packet header slice, runs four independent read-modify-write units
on their own register arrays, and returns four 32-bit results with their
predicates exactly 8 cycles later. The top level, ``salu``, holds the input
and output registers, the four operand crossbars and hashes, the action-data
memory and the APB slave with its clock-domain bridge. It contains four
copies (``u_unit0`` to ``u_unit3``) of one hardened partition, ``salu_unit``,
each of which holds one stateful unit. The plan estimated the assembled
design at about 98,000 placed cells. At 12 instruction slots it synthesizes
to 37,735 standard cells and 18 SRAM macros (see "Sizes and margins").

Its ports, registers and instruction encoding, and the outcome wherever two
requests meet on one address or resource, are given in *Surat-SALU
interface*.


Function
========

A packet arrives on a valid-only bus as a 512-bit header slice of sixteen
32-bit containers. With it comes the match unit's result: a 9-bit
action-data address, and for each unit an enable bit and a 4-bit instruction
slot. There is no back-pressure. You can present a packet in every cycle,
including back-to-back packets that hit one register word, so each unit
performs one update per cycle and the stage four.

For each packet and unit, the top level selects two operands, hashes them to
a register index and reads the action word. The unit then reads the indexed
64-bit word, computes two conditions, updates each 32-bit half, writes the
word back and returns a 32-bit result and a predicate.

A unit is idle for a packet when ``hdr_valid`` is low, when its
``match_enable`` bit is clear, or when its slot is at or above
``SLOT_COUNT`` or is disabled. An idle unit makes no update, and its
``res_valid`` is low with a zero result and predicate.

Crossbar, hash and action data
------------------------------

Each unit's crossbar picks two containers as operands A and B. The two
4-bit container selects are held per unit and per slot, and the unit's
``match_slot`` field chooses among them. The hash masks A and B with two
32-bit masks held per unit and per slot, folds the 64 masked bits through a
9-bit CRC, and XORs a per-unit seed into the result to form the register
index.

The action data is 512 words of 64 bits in two 256x64 single-port RAMs,
banked by ``match_addr[8]``. A packet that uses at least one unit reads one
word, and the word is broadcast to all four units. Its low and high halves
are the update immediates ``imm.lo`` and ``imm.hi``.

Stateful unit
-------------

The register array holds 512 words of 64 bits in four 128x64 two-port
macros, banked by ``index[1:0]``. Each word has a low half and a high half.
A bank's read enable is asserted only for edge 4 of a packet or of a
control-plane array access, read or write, that addresses that bank. A
control-plane write reads its word because it is a half write, done as a
read-modify-write.

The instruction store has ``SLOT_COUNT`` slots of three 32-bit words. The
condition word holds two compares, the result select and a 4-entry predicate
table. Each compare picks two sources among ``old.lo``, ``old.hi``, A, B,
``imm.lo`` and ``imm.hi``, and an operator among equal, not equal, and
signed and unsigned less-than and greater-or-equal. The two update words,
one for each half, each hold two update operations (add, subtract, signed
and unsigned min and max, AND, OR, XOR and set, and from release 1.2 the
unsigned saturating add and subtract) with an operand select and a 4-entry
enable table indexed by the two compare results. In each half the
first enabled update applies, and a half with none enabled keeps its value.
The result select picks an old or new half, A, B or an immediate, and the
predicate table gives the predicate. Every active packet writes its word
back, changed or not.

The slot enable bits live in the top, one per unit and slot, because the top
decides whether a unit is used and the free-slot rule needs the same answer.
A core reset clears every slot enable and every instruction word, so after
a reset no packet uses a unit until software has written and enabled a
slot. The register arrays keep their contents through a reset and are
unknown after power-up, so software also initializes the words that its
slots will touch.


Pipeline
========

A packet is counted by the clock edge at which each register loads it. Edge
1 is the input register. Every level boundary has a register on both sides.
For the index, the register inside the partition is the array macro's own
address latch, so the memory read starts at edge 4 and its data is
registered at edge 5.

.. list-table:: The 8-edge pipeline
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Registers that load
   * - 1
     - ``salu``
     - Input registers (``hdr_valid``, ``hdr_data``, ``match_*``). A
       pending control-plane access waits in the core side's own registers.
   * - 2
     - ``salu``
     - Per unit, operands A and B from the crossbar, each also under its
       mask for the hash, the slot and the use bit, or an injected
       control-plane access. The action RAM captures its address.
   * - 3
     - ``salu``
     - Per unit, the index from the hash, with the slot, A, B and the use
       or control-plane fields. The 64-bit action word.
   * - 4
     - ``salu_unit``
     - Port registers ``pkt_*`` and ``cp_*``. The register array captures
       its read address straight from ``pkt_index`` or ``cp_addr``, with
       read enable only for the addressed bank.
   * - 5
     - ``salu_unit``
     - Read stage R: the bank-muxed array word, the decoded instruction, A,
       B, the immediates and the two forward selects.
   * - 6
     - ``salu_unit``
     - Update stage U: the new 64-bit word, the result and the predicate.
       ``cp_rvalid`` and ``cp_rdata`` come from this stage.
   * - 7
     - ``salu_unit``
     - Write-back stage W: the array captures the write from U, the W
       register copies U's word, and the ``res_*`` port registers load.
   * - 8
     - ``salu``
     - Output registers ``res_valid``, ``res_data`` and ``res_pred``.

The latency is exactly 8 cycles and has no spare stage. A path that misses
timing is fixed by restructuring logic within its stage, never by adding
one.


Same-index hazard and forwarding
================================

The array is read at edge 4 and written at edge 7, so up to three older
packets can still hold a newer value of the word that a packet reads. R, U
and W each hold a valid bit, a write flag and the index, and U and W also
hold the 64-bit word. The write flag is set for every active packet and for
a control-plane array write. It is clear for a control-plane read and for
every instruction-store access, which never touches the array.

While packet P sits in the port registers, R holds P-1, U holds P-2 and W
holds P-3. Three comparisons are made in that cycle and registered at edge
5:

- ``fwd_u`` is set when R is valid, writes and has P's index.
- ``fwd_w`` is set when U is valid, writes and has P's index.
- The word loaded into R comes from W instead of the array when W is valid,
  writes and has P's index. The write of P-3 and the read of P meet on the
  same edge, and the macro's read during a write to the same address is
  undefined.

In P's update cycle the old word is U's word if ``fwd_u`` is set, else W's
word if ``fwd_w`` is set, else R's word. At that time U holds P-1 and W holds
P-2, so the youngest older writer wins. A packet four or more slots behind
finds the value in the array. Every access therefore sees every older
access's effect, in slot order, at any distance.

The loop from U through the forward mux, a 32-bit compare, the enable table
and the update select back to U must close in one cycle. It is the hardest
path of the design, so it is built and timed first.


Control plane
=============

APB reaches every configuration register, the instruction stores, the
action RAM and the four register arrays. An APB transfer is held in the
``pclk`` domain and crosses to ``clk`` by a four-phase handshake, described
in the next section. When the core side accepts a request it copies the
address, data and direction into its own registers and decodes the target.
At most one access is in the core side at a time.

- Registers in the top (``SEED``, ``SELECT``, ``MASK_A``, ``MASK_B``,
  ``SNAPSHOT``) and writes of ``ACTION[w].LO`` are done by the core side in
  the cycle after acceptance and need no slot.
- An unmapped address ends with an error in the cycle after acceptance.
  From release 2.2 a write to ``SNAPSHOT`` is decoded as unmapped and ends
  in the same way. In release 2.1 it ends ``OKAY`` with no effect.
- An instruction-store or register-array access of unit u is injected in the
  first slot that is free for unit u, travels beside that slot's packet, and
  reaches the unit's ``cp_*`` ports at edge 4. A store write changes the
  store at edge 5. The access completes at its edge 7, where the array
  captures a write and the top registers the read data.
- An action RAM access (a write of ``ACTION[w].HI`` or any ``ACTION`` read)
  is injected in the first slot that is free for the RAM. The RAM captures
  it at edge 2, so a write commits at edge 2 and a read at edge 3, when its
  data is registered.

A control-plane read never writes the array. A word is written only at edge
7 of a packet that uses the unit or of a control-plane array write.

Free-slot rule
--------------

The rule is evaluated on the packet in the input registers. A slot is free
for unit u when that packet does not use unit u: there is no packet, its
``match_enable[u]`` bit is clear, or its slot for unit u is out of range or
disabled. A slot is free for the action RAM when the packet uses no unit,
because only such a packet leaves the RAM unread. A control-plane access
therefore never delays a packet.

If none of the 256 slots that an access can take is free for its target
(*Surat-SALU interface*, section "The 256-cycle bound"), the access ends
with an error and no effect. The bound keeps APB from waiting
for good under full traffic (one packet per cycle with a unit always in
use). Software that must reach a busy unit or the action RAM needs traffic
that leaves the target free at least once in every 256 cycles.

Half writes and the snapshot
----------------------------

APB data is 32 bits wide and every register-array and action word is 64
bits. A write of one half of an array word is carried to the unit with
``cp_half_enable`` and done as a read-modify-write in the update stage. It
uses the same forwarding as a packet, so a packet's update of the other half
in the same window is kept.

A read of a low half also captures the word's high half from the same access
in the ``SNAPSHOT`` register. Reading ``.LO`` and then ``SNAPSHOT`` gives a
consistent 64-bit value. A read of ``.HI`` is a fresh access of its own.
``SNAPSHOT`` is loaded only by these reads, so a write to it has no effect
(with an error from release 2.2, as above).

Action staging
--------------

The action RAM macro has no write mask. A write of ``ACTION[w].LO``
therefore goes to a staging register and completes at once, without a RAM
access. A write of ``ACTION[w].HI`` writes the new high half with the staged
low half to word w. You write an action word as ``.LO`` followed by ``.HI``.

The action word register that feeds the units is clocked through a clock
gate. While ``test_mode`` is low, the gate opens only for the edges that
load the word, which are edge 3 of a packet that uses a unit and edge 3 of
a control-plane read of the RAM. It stays closed after a RAM write, because
the macro's output is then undefined.

Configuration and the slot-enable rule
--------------------------------------

A configuration write takes effect at the stage that reads that
configuration. ``SELECT`` is read for edge 2, the masks and seeds for edge
3, and the instruction store for edge 5. One slot's configuration spans
several registers in both levels, and they are written by separate APB
transfers tens of cycles apart. A packet between those writes could hash
with the new fields and update with the old operation. To avoid this, you
rewrite a slot's selects, masks and instruction words only while its enable
bit is clear, and set the enable bit last. The enable bit and the selects
share the ``SELECT`` register, so the final write may carry the new selects
too.

Clearing the enable is enough to make the rewrite safe. A packet that saw
the slot enabled at its edge 2 has read the masks by edge 3 and the
instruction by edge 5. The next APB transfer cannot reach the core side in
less than two ``pclk`` periods after the previous one committed, which is
far longer.


Clock-domain handshake
======================

The APB side runs on ``pclk`` and the core side on ``clk``. Three single
bits cross, each through a two-flop synchronizer: the request to the core
side, and the acknowledge and the core domain's reset state to the APB side.
The address, write data and direction held by the APB side are stable while
the request is high, and the error flag and read data held by the core side
are stable while the acknowledge is high, so they cross without
synchronizers. Their paths are bounded by a maximum delay of one ``clk``
period without a hold check, which keeps them well inside the two receiving
clock periods that pass before they are sampled.

APB side
--------

1. At each ``pclk`` edge of an access phase before it has raised the
   request, the APB side first checks the core domain. If it sees the core
   domain in reset, it ends the access at once with ``apb_pslverr``.
   Otherwise, if it sees the acknowledge low, it copies the address, data and
   direction into its held registers and raises the request. If it sees the
   acknowledge high, it waits.
2. With the request high, when it sees the acknowledge high, it answers with
   the core side's held error flag and read data and lowers the request on
   the same edge.
3. If it sees the core domain in reset while the request is high, it waits
   until it sees the reset end. It then answers with the held error flag and
   read data if it sees the acknowledge high, and with ``apb_pslverr`` if it
   sees it low, and lowers the request.
4. The APB reset clears the APB side except its two synchronizers, which
   no reset clears. After an APB reset the acknowledge synchronizer makes
   the APB side wait for the core side to finish. The core-reset
   synchronizer keeps sampling the core domain's state through an APB
   reset, so every APB register changes only at ``pclk`` edges and takes
   the APB reset at one edge. Until that edge the APB side runs as before,
   and an access whose first access edge falls between the fall of
   ``presetn`` and that edge is served or cut, never refused.

Core side
---------

1. The request synchronizer, its edge register, the acknowledge, the error
   flag and the held read data are cleared by neither reset and keep running
   during a core reset.
2. The core side accepts a request only on a low-to-high change of the
   synchronized request, and never at a core reset edge. A request that
   stays high across a core reset is therefore never run twice, and a rising
   change that arrives during a reset is consumed by it.
3. A pending access is injected only while the synchronized request is high.
   At the first edge at which the synchronized request is low, a pending
   access that was not injected is dropped without an acknowledge. This
   happens only after an APB reset. An access already injected completes.
4. The acknowledge rises on the edge at which the access commits or ends with
   an error, and the error flag and read data load on the same edge. It
   falls at the first edge at which the synchronized request is low.
5. A core reset drops a pending or in-flight access that has not committed.
   The array write at edge 7 and the acknowledge are both taken from the
   update stage register, and the action RAM write at edge 2 and its
   acknowledge both come from the core side's pending registers. An access
   whose commit edge is the first core reset edge therefore still commits
   and is acknowledged, and an access that the reset drops is never
   acknowledged.

Together these rules end every access exactly once, whatever reset falls
during it. ``OKAY`` always means that the access took effect once, and
``apb_pslverr`` after a reset means that it took no effect.


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously into a two-flop synchronizer (``salu_sync``) in its
own domain, whose output then passes through two plain flops. Only the
output of the second plain flop is the domain's synchronous reset, and in
the core domain it is also ``salu_unit.rst_n``. The reset is used
synchronously because no ASAP7 scan flop has an asynchronous reset. The
synchronizer's output falls asynchronously, so registers that sampled it
directly could see the reset on different edges. The plain flops resample
it, and every register of the domain then sees it on the same edge. No
other flop is cleared by a reset pin. In ``shift`` mode, ``test_mode`` bypasses both structures and the reset pin
drives the logic directly.

A core reset clears the pipeline valids at both levels, the core side's
pending access and its time-out counter, the configuration registers in the
top (slot enables included), the instruction stores, ``SNAPSHOT`` and the
staging register. It keeps the contents of the register arrays and the
action RAM. During a core reset ``hdr_valid`` is ignored and ``res_valid``
is low. An APB reset clears the APB side's request, held registers and
outputs, and ``apb_pready`` is low during it.

At power-up you must assert both resets while both clocks run. The
handshake registers that no reset clears then settle by themselves, because
the APB reset holds the request low and the acknowledge falls.

Reset timing
------------

The figures below count rising edges of the domain's own clock after the
pin changes. The second number applies when the pin changes inside an
edge's setup window and the first flop that samples it resolves late.

.. list-table:: Reset latencies in each domain
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - first edge at which the logic is reset, after the pin falls
     - third (fourth)
   * - last edge at which the logic is reset, after the pin rises
     - fourth (fifth)
   * - first edge at which the logic runs again, after the pin rises
     - fifth (sixth)

Let F be the edge at which the synchronous reset falls and Z the last reset
edge, so that the reset edges are F+1 to Z. With the pin low for N clock
periods, Z - F is at least N + 1 periods. The worst case is a fall that
resolves late in the first plain flop together with a rise that resolves
early. The two plain flops delay both ends of the reset alike. They add two
cycles from the pin to the logic but nothing to the minimum length, apart
from the one cycle that a late resolution at the fall can cost, which is
counted here.

Minimum length of rst_n
-----------------------

Every valid register of the 8-edge pipeline is cleared at the same reset
edge, so the pipeline depth adds nothing. The length is set by the
handshake. Let Tc and Tp be the ``clk`` and ``pclk`` periods.

The APB side may raise a request at the last ``pclk`` edge at which it still
sees the core domain out of reset, which is at most 2 Tp (plus a setup
window) after F. The core side's accept decision for that request comes at
most 3 Tc after the request rises, and it must not come after Z. Up to Z the
reset consumes the rising change, and the APB side, which then sees the
reset with its request high, correctly answers ``apb_pslverr``. After Z the
core side would accept the request and run the access, while the APB side
answers from the acknowledge as soon as it sees the reset end. That answer
can be ``apb_pslverr`` for an access that then takes effect. The condition
is Z - F >= 2 Tp + 3 Tc. At 800 ps that is 12,400 ps, or 15.5 clock
periods, so Z - F >= 16 and N + 1 >= 16.

**rst_n must stay low for at least 15** ``clk`` **cycles** at 800 ps. At
1,000 ps (release 1.2) the same condition gave 13 periods and a minimum of
12 cycles. The minimum follows the ratio of the two clocks, so 15 cycles
cover every ``clk`` period from 800 to 1,000 ps, and it must be derived
again for a period outside that range.

The same length covers the other needs. The synchronous reset lasts at least
13 periods, far more than the one ``pclk`` period plus a setup window that
the APB side needs to see it. The acknowledge is final at the first reset
edge, long before the APB side can see the reset end, so its answer after
the reset is settled.

Minimum length of presetn
-------------------------

An APB reset lowers the request at its first reset edge g. The core side
sees the request low at most 3 Tc later, and from then on it injects
nothing. An access injected just before then commits 5 Tc after its
injection (edge 2 to edge 7), so the acknowledge can rise up to 7 Tc after
g. Because the request is already low, it falls one ``clk`` period later.
That pulse ends before g + 2 Tp, so the last ``pclk`` edge that can sample
it is g + Tp, and the APB side can see it at decisions up to g + 3 Tp. The
APB side waits for the acknowledge to be low before it raises a new request.
If it left its reset before g + 3 Tp, it could raise a new request while the
old pulse was still in its synchronizer, and then take that pulse for the
new access's acknowledge. The first edge at which the APB side runs is g + k
Tp for k reset edges, so k >= 3. With ``presetn`` low for M ``pclk``
periods there are at least M + 1 reset edges.

This count gives M >= 2. The handshake model (see "Protocol models") also
lets an accepted access end by its time-out at the moment the request
falls, and takes the APB side out of reset two ``pclk`` periods after its
request fell. In that model a 2-cycle reset lets the old acknowledge answer
the next access, and 4 cycles are the least that pass, so the specification
takes the model's figure.

**presetn must stay low for at least 4** ``pclk`` **cycles.**

Both clocks must keep running during either reset. The outcome of each
reset for packets and for an APB access in each phase of the handshake is
given in *Surat-SALU interface*, section "Resets at the ports".


Protocol models
===============

Two small Murphi models check the control plane. They are run with ``make
model``, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Model
     - Scope
     - Status
   * - handshake
     - The messages between the APB side and the core side, with
       independent core and APB resets in every state. A message that a
       state does not expect is an error. It checks that every access ends
       exactly once, with its effect if and only if it was answered
       ``OKAY``, and that the handshake cannot deadlock.
     - not run yet
   * - pipeline
     - The unit's scoreboard, the three forward sources, control-plane
       slots and half writes, cycle by cycle, at two indices and four
       in-flight accesses. It checks data and order against a sequential
       reference.
     - not run yet

This section will list what each model leaves out, and what its writer had
to decide, when the model has run. Each counterexample becomes a testbench
case.


Modes and scan
==============

The design has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0,
``clk`` runs at 800 ps and ``pclk`` at 5,000 ps, asynchronous to each
other. In ``shift``, ``test_mode`` and ``scan_en`` are 1 by case analysis
and both clocks run at 10,000 ps. In ``shift``, ``test_mode`` bypasses the
reset synchronizers, and every clock gate is forced on through its test
enable.

Both pins are static within a mode, so neither is timed as data. The
functional constraints hold ``scan_en`` at 0 at both levels, and the shift
constraints hold it at 1. The scan links and the ``scan_in`` ports are
timed in ``shift`` only, and the layout flow repairs hold in both modes, so
hold buffers go only on paths that a mode times. A capture cycle
(``test_mode`` 1, ``scan_en`` 0) is not timed.

Every flop except those of the reset synchronizers is a scan flop. The
chains stay within their clock domain and within their level, and no chain
holds more than 800 flops. Each partition has two chains, which pass to top
ports unchanged (bit 2u + c of ``scan_in`` and ``scan_out`` is chain c of
unit u). The top's own eight chains are bits 8 to 15: seven on ``clk`` and
bit 15 on ``pclk``. The chain counts are constants in ``salu_pkg``. At 12
instruction slots the top has 5,487 ``clk`` flops, which six chains would
hold at 915 each, so it has seven ``clk`` chains of up to 784 flops.

Clock gates, memories and synchronizers are instantiated only through the
wrappers ``salu_clock_gate``, ``salu_regfile``, ``salu_ram`` and
``salu_sync``.


Floorplan
=========

Top level
---------

The top outline is a rectangle twice as wide as it is tall. Header data
enters on the west edge and results leave on the east edge, following the
pipeline. The match result enters on the north edge. APB, clocks, resets,
mode pins and scan enter on the south edge.

The west band holds the header input registers along the west edge, the
crossbars and hashes, the two action RAMs at its north end, and the APB
slave and bridge at its south end. The RAMs stand side by side as a mirrored
pair, the western one ``MY`` and the eastern one ``R0``, so that their pins
(on the west side of an unmirrored macro) face a shared channel. A narrow
east band holds the output registers.

Between the bands, the four partitions sit in a 2 x 2 grid, with plain
channels of at most 10 um between them. The north row is placed ``R0`` and
the south row ``MX``. Both rows therefore have their south edges, which
carry the clock, reset and scan pins, on the middle channel, and their
memories along the die's outer edges. Mirroring about the x axis keeps every
partition's inputs on the west and outputs on the east, so data flows west
to east in every copy.

Each lane's registers that drive its partition alone (the edge-3 packet
fields and the lane's copy of the control-plane fields) stand beside that
partition's west pins, at the height of the pin that each drives. For the
west column they are at the east edge of the west band. For the east column
they are in the column channel, which keeps rows of 5.87 um for them
between the partitions' halos. The wires that cross the west column then
start at the lane's edge-2 registers and end at edge 3, and every
partition input is a short wire from its register.

Partition
---------

The four register-array macros stand along the partition's north edge as
two mirrored pairs, ``MY`` to the west of ``R0`` in each pair, so that each
pair's pins face a shared channel. No macro is rotated. The port registers
lie along the west edge, the read, update and forwarding logic under the
macros, and the result registers along the east edge. Cells are kept out of
the pair channels and out of eight rows under the foot of each channel,
where the channel's wires fan out to the logic below.

Pins and routing layers
-----------------------

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Level
     - West
     - North
     - East
     - South
   * - ``salu``
     - 513
     - 29
     - 136
     - 123
   * - ``salu_unit``
     - 285
     - 0
     - 34
     - 7

Partitions route on M1 to M5, with pins on M4 on the west and east edges and
on M5 on the south edge. The busiest partition edge, the west edge, gives
each pin about 0.22 um, which is between four and five M4 tracks. The top
routes signals on M1 to M7 and crosses the partitions on M6 and M7. M8 and
M9 carry power only.

Macro placement, keep-outs, pin placement, channels and the power grid are
written as scripts that find the objects by query.

Partition pin plan
------------------

The partition's pins follow a frozen plan. A script places every signal pin
at a position that it derives from the die, the routing tracks and the macro
row, and the pin placer places none. Each group is a bus in bit order along
one edge, with bit 0 at the south or west end. Pins are on M4 on the west
and east edges and on M5 on the south edge, two tracks (0.096 um) apart, and
each pin is 0.024 um wide along its edge and reaches 0.084 um into the die.

On the west edge, the valids, slots, indexes and the control-plane answer
run without gaps up to the highest track at least one track below the macro
row. The operand, immediate and write-data buses stand beside the row, where
their registers sit. The results leave on the east edge with the valid and
the predicate below the data. The clock, reset and scan pins are on the
south edge, with ``clk`` on the track nearest the middle of the edge.

Every group keeps its span of release 2.0, except ``res_valid`` and
``res_pred``, which moved below the result data. Release 2.0 had bit 0 at
the north end of each bus, so most bus pins moved within their spans.

.. csv-table:: Partition pin plan (um)
   :file: pins/salu_unit_pin_plan.csv
   :header-rows: 1

``first`` and ``last`` are the centres of the first and last pins along the
edge (y on the west and east edges, x on the south edge), and ``width`` and
``depth`` the size of a pin along the edge and into the die. The flow writes
the positions that it used to ``3_pin_plan.csv`` among its reports, and it
stops if they differ from the plan. The floorplan check of the placed
partition and the final checks of both levels hold every pin to the plan
within 1 nm.

The plan is frozen from release 2.1 on. Every later release keeps each pin's
name, layer, shape and position. Moving a pin needs a new release, whose
integration notes list every moved pin.

Pin plan of the top
-------------------

From release 2.1 on, every signal pin of ``salu`` has a fixed place. The
pins form the groups of the table below, and each group is a bus in the
order of its ``pins`` column, at one pitch along one edge. A range
``name[lo:hi]`` stands for its bits from lo to hi in that order. Pins on the
west and east edges are on M4 and run from south to north, and pins on the
south and north edges are on M5 and run from west to east. ``first`` and
``last`` are the centres of the first and last pin along the edge, in um.
Every pin is 0.024 um wide along its edge and reaches 0.084 um into the die,
with its centre on a routing track.

.. csv-table:: Frozen pin plan of ``salu``
   :file: pins/salu_pin_plan.csv
   :header-rows: 1
   :widths: 8 6 5 7 6 7 6 6 49

The pin script of the placement flow finds the partitions, the action RAMs
and the bands by query and derives each group's first pin from them. It
places every pin, writes the positions that it used to the placement
reports and stops if one differs from the table, so the pin placer that
follows has no pin left to place.

- The header starts 2 um above the south-west corner of the die, in the west
  band below the action RAMs, where the input registers stand.
- The match result is centred over the channel between the action RAMs. Its
  pitch of seven tracks leaves M5 tracks between its wires for the RAMs' own
  pins in that channel.
- The results of each unit stand at the east edge beside its output
  registers, which are placed at the height of their pins. A unit of the
  east column is centred on its partition's result data pins. A unit of the
  west column crosses the east column at the height of its own partition's
  pins, and its bus follows on the outer side of that row's east-column bus.
- APB, ``pclk``, the resets and the test controls run at 13 tracks over the
  south end of the west band, where the APB slave and the reset
  synchronizers sit.
- The scan chains end at the east edge of the west column, where the
  partitions' chains leave by the column channel.
- ``clk`` stands on the track nearest the middle of the column channel, under
  the clock trunk, as in release 2.0.

The header, match and control groups and the results of the east column
keep the span that they had in release 2.0 within 1.8 um, which leaves the
neighbours' routes nearly as they were. Release 2.0 put the west column's
results at the two ends of the east edge, where the south-west unit's
crossing had the least slack of all result paths, and its scan pins in two
clusters. Those groups moved. Release 2.0's pins stood in no bit order, so
only ``clk`` and ``hdr_data[0]`` keep their exact positions, and the other
799 signal pins moved along their edges.

The plan is frozen. Every later release keeps each pin's name, layer, shape
and position, and a pin can move only in a new release whose integration
notes list every moved pin. The top's final layout check holds every placed
pin to the table.


Clocking
========

The ``clk`` port is on the south edge below the middle channel. A placed
trunk runs north to the crossing of the channels, where it branches to the
four partition clock pins on the middle channel and to the west and east
bands. The partition's own tree is balanced to about 150 ps from its pin.
The top tree treats each partition clock pin as a sink with that internal
delay, and it reaches the top's own registers at the same time as the
partitions' registers. Registers on both sides of every boundary are
therefore clocked within the skew budget. ``pclk`` has a small tree of its
own in the south of the west band. It has no timing relation to ``clk``.

The memories' inputs need 50 ps of hold in their typical-only views
(estimate). Each register-array macro has 80 inputs driven by logic (its
write mask is tied inside the wrapper), 320 in a unit, and each action RAM
has 74. The register arrays' ``rclk`` and ``wclk`` pins and the action
RAMs' ``clk`` pins are hung on the register tree by an early tap that runs
ahead of the earliest register driving them. The tap removes most of the
hold buffers that these inputs would need, and it gives the memory read the
same amount of extra time. The memory clock pins are disconnected before
clock tree synthesis and reconnected to the tap after it. Where FF hold
still fails at a memory input, the repair pads that net.

The lead of the register arrays is set by hold. The arrays capture their
read address and enables straight from the partition's ports, whose
minimum delay is -50 ps, and at FF these inputs hold only with a lead of
about 25 ps, which is 40 to 50 ps at SS. With a lead of 25 to 35 ps at SS
and 350 ps of the input period outside, they missed hold by up to 27 ps at
800 ps, and the repair could not pad them, because the same paths had no
setup to spare (run 117). The tap therefore aims at 40 to 50 ps. The
routed arrays of run 039 lead their earliest driving flop by 24.7 to 33.3 ps
at SS (30.2 to 38.8 ps late against late) and by 7.4 to 13.1 ps at FF, and
their remaining hold is padded. They stand 29.4 to 38.0 ps ahead of the
sign-off's mean clock arrival at the port registers at SS (164.3 ps) and
10.9 to 16.6 ps ahead at FF (94.4 ps), so within 5% of the period (40 ps)
of it. The sign-off's clocks check passes with no register listed as
clocked apart (run 042), and the configuration lists none. The action RAMs
are not on port paths, and their tap aims 45 ps ahead.

Each branch is a tap buffer beside the tree net that it hangs on, a wire
that the tap drives to the memory, and a driver beside the clock pins (at
the top also a middle stage, an HB cell or a buffer, that sets the delay).
The tree net so gains only a short stub, and the long wire ends at the
driver's input (the middle stage's at the top). Every input of a branch
must meet the 80 ps clock-slew limit. A long wire's routed edge came out up
to 25 ps slower than the placement estimate (run 036), and a short one as
estimated (run 038), so the tap search holds the input at the end of the
long wire to 50 ps and the others to 60 ps at placement. In run 039 every
register array hangs on the first inner net of the partition's tree with
the fastest pair of cells, which gives a routed lead of 30 to 39 ps (late
against late) at SS, the most that this tree allows. The inputs that this
leaves short of hold are padded by the repair (hold buffers 6.3% of the
partition's cell area). The action RAMs come 45 ps ahead of their earliest
driving register at placement.

Clock tree synthesis estimates wires with M5 and M6 resistance. The trunk is
routed with double width and spacing: at the top the net from the ``clk`` pin
to the root, the root's net to the partition and RAM taps, the tap branches
and every inner net of the register tree before the clock gates, and in the
partition the inner nets of its tree. The inner nets behind the top's clock
gates are short branches in the bands and keep the default rule, because one
of them with the wide rule, where it crossed an action RAM on M6, overflowed
the global route beside the supply stacks there. The tree builder
itself is told to apply no rule, because it builds the tree before the taps
exist. The rule is assigned after the taps are hung, by a query of the nets
that drive clock cells, so the nets at the register pins keep the default
rule and the pins stay easy to reach. A partition's tree uses only the
partition's layers.

.. list-table:: Clock budgets at SS
   :header-rows: 1
   :widths: 44 14 42

   * - Budget
     - Limit
     - Plan
   * - insertion delay, ``clk`` port to every register and memory clock pin
     - 600 ps
     - 400 ps: about 250 ps to each partition clock pin, then the
       partition's own tree
   * - skew across the hierarchy in the core domain, all registers and
       memory clock pins
     - 100 ps
     - 90 ps: registers within 40 ps, memory taps 40 to 50 ps ahead
   * - slew at every pin of the tree, both modes, SS and FF
     - 80 ps
     - 50 ps at the register and memory clock pins
   * - hold buffers, share of standard-cell area at each level
     - 10%
     - 5%
   * - SLVT share of cells at each level
     - 28%
     - 15%

Hold at the level boundaries is closed mainly by the balance of the two
trees. The balance alone would need FF skew of about 24 ps between levels,
so each partition also pads its own port paths to its -50 ps minimum delays
(see "Port budgets" below). Flat timing of both levels with extracted
parasitics at SS and FF is the check that both hold.


Power
=====

Of the 3% static IR-drop allowance per rail, the partition takes 1% and the
top 2%, because the drops of the two levels add.

The partition's grid has rails on M1 and M2 along the rows and vertical
straps on M5 over the whole outline, including the macros, whose M4 power
pins are joined to the straps. The M5 straps are the partition's power pins,
0.408 um wide at a 2.7 um pitch for each rail. The rows in the channels
between the register arrays are fed only along their M2 rails, and at a
5.4 um pitch the far end of the west channel's top row lay 4 um from its
strap. At 2.7 um no channel row lies more than about 1.4 um from a strap of
its rail. The straps then take about a third of M5. The top's grid adds
horizontal straps on M8 and vertical straps on M9, which reach the
partitions' M5 straps and the bands' own grid through via stacks. In this
kit M8 and M9 have the sheet resistance of M7 (0.40 ohm a square), so both
carry 2 um straps at a 6 um pitch, which covers two thirds of each layer.
The stacks from M5 to M8 have at most four rows of cuts (four columns on a
partition's strap, one on a band's), because each stack's M6 pad blocks the
horizontal M6 tracks that it spans, and over the partitions and the action
RAMs M6 is the top's only horizontal layer.

Each rail is fed by a bump every 50 um in x and y, with VSS half a pitch
from VDD in both, so the two rails form a checkerboard centred on the die.
Each bump lands on a 12 um pad that joins the M9 straps of its rail under
it. This array stands for the chip's bump distribution above the stage.

Each 128x64 macro counts 1.5 mW and each 256x64 macro 2.25 mW at the
800 ps clock, added to the power of its typical-only view. The sustained
workload gives 37.6 mW for each partition and 171.3 mW for the stage, about
6 W/mm2. The sign-off analysis at the top loads each partition copy at the
middle of each of its M5 supply pins, so the width and number of those pins
set much of the top's drop. Twice as many pins carry half the current each,
which lowers the top's drop over the partitions as well as the partition's
own.

All figures in the table are estimates, because the memories have
typical-only views and assumed power. The top's figures count each partition
copy at its own 37.6 mW.

.. list-table:: Worst static drop at 800 ps
   :header-rows: 1
   :widths: 20 16 32 32

   * - Level
     - Rail
     - Straps every 5.4 um
     - Straps every 2.7 um
   * - ``salu_unit``
     - VDD
     - 0.76%
     - 0.31%
   * - ``salu_unit``
     - VSS
     - 1.00%
     - 0.52%
   * - ``salu``
     - VDD
     - about 1.8%, scaled from 1.0 GHz
     - 1.36%
   * - ``salu``
     - VSS
     - about 2.1%, scaled from 1.0 GHz
     - 1.51%

The partition's worst point was the array clock drivers in the top row of
the west channel, and is now the same row of the east channel. The top's
worst points are the western action RAM and the partitions of the east
column, within 0.02 mV of each other on VSS. Its M8 and M9 mesh and its
stacks are unchanged.


Spare cells
===========

Spare cells let you make a metal-only change after tape-out. Both levels
hold them in small clusters over the standard-cell area, placed after
global placement. They serve no function until an ECO connects them, and
they are not added for size. Every cluster holds the same cells, all RVT at
the smallest drive:

.. list-table:: Cells of a spare cluster
   :header-rows: 1
   :widths: 14 22 10 54

   * - Kind
     - Cell
     - Count
     - Use
   * - ``inv``
     - ``INVx1``
     - 4
     - two for logic, one in each flop's recirculating mux
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - small logic fixes
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - small logic fixes
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``aoi22``
     - ``AOI22x1``
     - 2
     - one recirculating mux for each spare flop
   * - ``flop``
     - ``SDFHx1``
     - 2
     - one more register bit each
   * - ``tie``
     - ``TIELOx1``
     - 1
     - ties every input of the cluster low

Every spare flop's clock is free-running. A spare flop that extends a gated
register must therefore hold its value through its own AOI22 and inverter,
wired as a recirculating mux, or it loads a new value in every cycle while
the register holds.

Every spare instance is named ``spare_c<NN>_<kind>_<i>``, where ``NN`` is
the two-digit cluster number, counted row by row from the south-west, and
``i`` counts from 0 within the kind and the cluster. The tie net of a
cluster is ``spare_c<NN>_low``. Every input of the cluster's cells except
the flops' clock pins is on that net, the flops' D, SI and SE included, and
every output but the tie cell's is open. The logic gates, the tie cell and
the tie net are ``dont_touch``. The flops are left free, so that the tree
builder can take them.

Placement
---------

The clusters are planned on a 20 um grid centred on the core, so that every
logic cell has a cluster centre within 15 um. The distance is taken from
the cell's centre to the cluster's centre, which is the mean of the centres
of its cells. The clusters are planned 1 um short of that reach, which
leaves room for the drift of legalization and for the cells that the tree
and the repairs add later.

- A grid point is kept where it lies on a free place, clear of macros,
  partitions, their halos and placement blockages.
- The rows are sampled every four rows and every 20 sites, with both ends
  of each row, and every sample that no kept point reaches gets a cluster
  at the free place within reach that covers the most samples still out of
  reach.
- In the partition, the lanes beside the register arrays' pair channels
  hold logic and buffers that no free place reaches, because the channels
  are closed to cells for their wires. A cluster is then put into the
  channel's placement blockage at mid-height, the blockage is opened just
  around it, and its cells are fixed there.

The soft blockages under the channels' feet stay free of clusters.

Clocks and scan
---------------

Each spare flop's clock pin is a sink of the clock tree of its domain and
is built with that tree, with no clock gate between the pin and the clock
port, so a metal-only change can use a spare flop without touching a tree.
The clock pin is joined to the root net of its clock before the tree is
built. The partition's spare flops are all on ``clk``. At the top, a
cluster whose centre lies within 15 um of a functional ``pclk`` register
(the APB slave and its half of the bridge) has ``pclk`` flops, and every
other cluster has ``clk`` flops, so a fix on the APB side of the handshake
can add a register without a new crossing. At the top the ``clk`` spare
flops stand behind the delay cell on the register tree, with the top's own
registers. The taps of the partitions and the action RAMs, the balance of
the gated branches and the register-array leads aim at the functional
registers alone.

The spare flops stay out of the scan chains, with their scan inputs and
scan enables tied low with their data inputs. The floorplan check, both
scan orders and both scan shift tests count them apart from the chained
flops, and the floorplan check fails a spare flop whose D, SI or SE is not
tied low.

Counting
--------

The spare cells are counted and reported apart from the logic. Their share
is given against the other standard cells, which are every standard cell
except fill, decaps, taps and the spares themselves. The other figures of
this specification count them as follows:

- The hold-buffer share and the SLVT share are measured by the final layout
  check without the spare cells, which it reports on a line of their own.
  No spare cell is SLVT.
- The sign-off's placed cell count and cell area leave out only fill,
  decaps and taps, so they include the spares.
- The sign-off's synthesized and logic cell counts, and with them the
  partition's cell ceiling, are taken from the synthesized netlist, which
  holds no spare cell.

You get each level's figures from its spare-cell report (``make
unit-spare-report`` and ``make salu-spare-report``), which lists every
cluster with its centre, its cells by kind, its flops' clock and its area,
and fails when a rule of this section is broken. The figures of release
2.1's final layouts are:

.. list-table:: Spare cells of release 2.1 (run 046)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``salu_unit``
     - ``salu``
   * - Grid and first point
     - 20 um from (8.367, 6.865) um
     - 20 um from (9.340, 9.670) um
   * - Clusters
     - 14, two of them in the pair channels
     - 44
   * - Spare cells and area
     - 224 cells, 27.96 um2
     - 704 cells, 87.89 um2
   * - Share of the other standard-cell area
     - 2.24% (of 1,245.8 um2)
     - 2.35% (of 3,733.5 um2)
   * - Spare flops on ``clk``
     - 28
     - 60
   * - Spare flops on ``pclk``
     - none
     - 28, in 14 clusters beside the APB slave
   * - Farthest logic cell from a cluster centre
     - 14.10 um
     - 14.20 um

The share is about twice the 1% that the plan first assumed. The mix fixes
a cluster at 16 cells (2.0 um2), and the 15 um reach over the partition's
rows and the top's long bands and channels fixes the number of clusters.

Sizes and margins
=================

Partition outline
-----------------

The partition's outline is fixed at RTL freeze for a starting utilization of
56%:

.. code-block:: text

   core area = (standard-cell area after scan insertion + macro area) / 0.56

The four register-array macros take 4 x 8.36 x 33.6 um, or 1,124 um2. The
plan's first estimate of the outline is about 103 x 64 um (6,592 um2). At
that utilization it leaves about 2,570 um2 for standard cells, which is
about 0.12 um2 per cell at the cell count estimated below. The height leaves
about 30 um of rows under the macros for the read, update and forwarding
logic, and the width takes the rest of the area. The figures in the table
are filled in from the first synthesis, and the outline is then recomputed
with the formula.

``SLOT_COUNT`` moves the size most, because it sets the instruction stores
in the units and the per-slot select and mask tables in the top. It is 8 as
planned and may be set from 4 to 12 after the first synthesis, to the value
whose cell count comes nearest the estimate of a stage of about 98,000 cells
(4 x 21,000 in the partitions and 14,000 in the top's own logic).

.. list-table:: Synthesized sizes at the slow corner (runs 101 and 020)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``SLOT_COUNT`` = 8
     - ``SLOT_COUNT`` = 12
   * - ``salu_unit`` cells
     - 5,224 (1,210 flops)
     - 5,692 (1,535 flops)
   * - ``salu`` own cells, clock gates included
     - 12,378 (4,234 flops)
     - 14,967 (5,402 flops)
   * - whole stage, standard cells
     - about 33,300
     - 37,735
   * - ``salu_unit`` standard-cell area after scan
     - 892.8 um2
     - 1,030.1 um2

Each slot adds only about 120 cells to a unit and about 650 to the top,
because a slot is a few registers of instruction, select and mask with their
lookup. Every accepted value therefore leaves the stage far below the
estimate, and 12 comes nearest it, so ``SLOT_COUNT`` is 12. The estimate
assumed a larger datapath per unit than the function needs. The design is
not padded to reach it, so the stage holds about 38,000 synthesized cells
against the plan's 98,000, and the outlines follow the measured sizes.

At 12 slots the formula gives a core of (1,030.1 + 1,123.6) / 0.56 =
3,846 um2. The core keeps the proportion of 1.44 found at the first outline
(run 103), which leaves a band of about 17 um under the macro row for the
datapath's horizontal wires, and snaps to the site grid (0.054 x 0.270 um):
74.574 x 51.57 um, with 1.08 um margins.

RTL freeze
----------

The RTL of the 1.25 GHz grade is frozen after its first full pass (runs 035
and 036), with the outlines below. After freeze an RTL change needs a
reason from a report, a review or a failing test. Each level's locked
limits hold its die area as a goal (4,122.92 um2 for the partition and
28,484.08 um2 for the top).

The frozen partition synthesizes to 1,059.0 um2 of standard cells after
scan, which with the four register arrays fills 56.8% of release 1.2's
core. That lies within the floorplan's tolerance of two points around 56%.
An outline at exactly 56% would have a core of 74.79 x 52.11 um, 1.3%
larger, and its height would move the top's outline, so the outlines of
release 1.2 are kept. The top's outline follows from the partition's, and
its channels stay at 8.03 and 9.67 um.

.. list-table:: Frozen outlines of the 1.25 GHz grade
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Die
     - Core
     - Starting utilization
   * - ``salu_unit``
     - 76.734 x 53.73 um (4,122.92 um2)
     - 74.574 x 51.57 um (3,845.8 um2)
     - 56.8% (1,059.0 um2 of cells after scan and 1,123.6 um2 of macros)
   * - ``salu``
     - 238.68 x 119.34 um (28,484.0712 um2)
     - 236.52 x 117.18 um (27,715.4 um2)
     - four partitions, two action RAMs and the top's own cells

Release 1.2 was frozen with the same outlines at 1,030.1 um2 of partition
cells after scan (56.0%).

Top outline
-----------

The top's width is the west band, two partition widths, one channel and the
east band. Its height is two partition heights, one channel and the core
margins. With the plan's partition estimate this gave about 284 x 142 um, of
which the east band takes about 16 um and the margin about 4 um of the
height. The west band holds the action RAM pair, 2 x 16.72 um wide and 42 um
tall, with its shared pin channel.

With the partition of 76.734 x 53.73 um, two partition heights, a row
channel of about 9.7 um and the 1.08 um core margins give 119.34 um, and the 2:1
outline is 238.68 um wide. The partitions are placed at x = 62.64 um (west
column) and 147.41 um (east column), with a 8.03 um column channel and a
9.67 um row channel, which leaves a west band of 61.56 um and an east band of
13.46 um.

Port budgets
------------

The partition's port budgets are the project's own, derived from the top
floorplan. One set must hold in all four placements, so it is set by the far
column, and the near column has slack.

.. list-table:: Partition port budgets at 800 ps
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - Maximum
     - Minimum
     - Reason
   * - packet and control fields (``pkt_valid``, ``pkt_slot``,
       ``pkt_index``, ``pkt_opa``, ``pkt_opb``, ``cp_valid``, ``cp_write``,
       ``cp_space``, ``cp_addr``, ``cp_half_enable``), ``func``
     - 250 ps outside
     - -50 ps
     - Every field starts at a lane register beside the partition's west
       pins. The 523 ps left inside cover the array's read address and
       enables, which come straight from the pins, meet the macro's setup
       after the early tap and take the padding that their hold at FF
       needs.
   * - ``pkt_imm``, ``cp_wdata``, ``func``
     - 350 ps outside
     - -50 ps
     - The action word is broadcast from the west band to all four
       partitions, and the write data to the unit that an access names.
       Both end at registers just inside the pins.
   * - ``res_*``, ``func``
     - 380 ps outside
     - -50 ps
     - A west-column result crosses the east column to the east band. Every
       result leaves a register directly.
   * - ``cp_*`` outputs, ``func``
     - 450 ps outside
     - -50 ps
     - The read data of every unit meets in the core side's read-data
       register at the south of the west band.
   * - ``rst_n``, ``scan_*``, ``func``
     - 360 ps outside
     - -50 ps
     - As the inputs and outputs that they join on the south edge.
   * - every port, ``shift``
     - 30% of the period
     - 30% of the period
     - Functional paths through the flops' data pins keep their checks
       under case analysis, so every port needs a delay in ``shift`` too.

Each maximum lies between the time that the top takes outside the partition
in the worst of the four placements and what the partition needs of the
period less the 27 ps of setup uncertainty. The outside times below were
measured at SS at 800 ps on the top after its clock tree (placement
parasitics, the partition's views), against the mean clock arrival at the
top's registers. The inputs were measured with each lane's registers beside
its partition, the outputs before the read-back was restructured, so the
``cp_*`` outputs now have more room at the top than the table shows. The
fields first shared one 350 ps budget with the data. The array's read
address then met setup by 4.5 ps on the routed partition and missed hold at
FF by 11.1 ps, because the repair could not pad it. With 250 ps the
partition holds at +10.0 ps and meets setup at +29.0 ps (sign-off's slack
check on the partition alone).

.. list-table:: Time spent outside the partition at 800 ps, SS, worst of the four placements
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside (top)
     - Budget
   * - packet and control fields
     - 164.3 ps (``pkt_opb`` of ``u_unit2``)
     - 250 ps
   * - ``pkt_imm``
     - 325.0 ps
     - 350 ps
   * - ``cp_wdata``
     - 230.9 ps
     - 350 ps
   * - ``rst_n``
     - 318.7 ps
     - 360 ps
   * - ``res_*``
     - 343.7 ps
     - 380 ps
   * - ``cp_*`` outputs
     - 473.1 ps, before the read-back was restructured
     - 450 ps

The -50 ps minimums cover the FF clock skew between the levels (about 34 ps
in the worst boundary case) and the 5% OCV on the unshared clock paths
(about 12.5 ps). Each partition then pads its own port paths for hold in its
own run, where the 8 ps hold uncertainty and the flops' hold times apply.
The pads are the same in every copy, so no copy needs a fix of its own at
the top. Port delays count from the mean clock arrival at the port
registers, so a budget keeps its meaning before and after clock tree
synthesis.

The top's own port budgets are targets of the requirements and are listed in
*Surat-SALU interface*, section "Ports".

Timing margins
--------------

The register array's clock-to-output is 218 ps in its typical-only view and
240 ps with the 10% derate on typical-only instances (estimate). Registering
the bank-muxed word at edge 5 gives the memory read a stage of its own, so
the update stage starts from flops. The same-index loop is then the
limiting path, with the forward mux, a 32-bit compare, the enable table and
the update select inside one clock period less 27 ps of setup
uncertainty.

Hold buffers at a memory input are needed only where the tap's FF advance does
not cover the memory's hold. If every driven memory input in a unit needed
one, the 320 buffers would take under 1% of its standard-cell area
(estimate), well within the 5% plan.

The static IR budget is split between the levels as given under "Power".

ECO margins
-----------

The ECO rounds judge slack on the layout tool's own extraction, and sign-off
extracts the layout again. On the signed-off layouts of 8 slots the flow's
parasitics hold about 8% more capacitance than sign-off's, so the flow reads
setup lower than sign-off and hold higher. Port paths also count from a
register picked near the mean clock arrival, and the ECO round makes that
pick before it extracts, so its pick can differ from sign-off's. The flow's
reading exceeded sign-off's by at most 4.9 ps of hold, on a partition input
to a register-array pin, and by 2.1 ps of setup, on a top-level port path
(run 030).

Each margin is that bound, rounded up to the whole picosecond, plus 2 ps for
the layouts, corners and modes that were not compared. An ECO round repairs
where slack is under its margin, and repairs up to it.

.. list-table:: ECO margins
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Offset bound
     - Allowance
     - Margin
   * - Hold, FF
     - 4.9 ps
     - 2 ps
     - 7 ps
   * - Setup, SS
     - 2.1 ps
     - 2 ps
     - 5 ps


ECO 1: saturating updates
=========================

Release 1.2 is release 1.1 with one functional change. Update codes 10 and
11 become the unsigned saturating add and subtract of *Surat-SALU
interface* (update operations). Only ``salu_unit`` changed. The ports, the
latency of 8 cycles and the throughput are those of release 1.1.

The decoder sets the add flag for codes 0 and 10, the subtract flag for
codes 1 and 11 and the keep flag for codes 12 to 15, and decodes a
saturate flag for codes 10 and 11 beside the other operation flags. The
read stage registers the four saturate flags, one for each update
operation, in ``read_saturate`` beside ``read_instruction``. Each update
operation's adder gives the min and max compare by its carry out. Code 10
takes all ones when that carry is 1, and code 11 takes zero when it is 0,
in front of the update select, so the saturation has the depth of the min
and max select and the same-index loop gains no stage.

Release 1.2 was made as an ECO on release 1.1's routed partition, with the
RTL change as a patch, its own sign-off configurations and a frozen table
(commit c30aab3, runs 032 and 033). The change now stands in the sources,
and the ECO's scripts and configurations have left the main branch. ``make
release-1.2`` checks that commit out into the build folder and runs its own
``make signoff`` there.


The 1.25 GHz grade
==================

The grade runs the core clock at 800 ps with release 1.2's function, ports,
registers, address map, latency and throughput. Every target but those in
the table below stays as it was.

.. list-table:: Targets that the grade changes
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - 1.25 GHz grade
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 800 ps
   * - ``hdr_*`` and ``match_*`` input delay
     - 355 and 445 ps
     - 284 and 356 ps
   * - ``res_*`` output delay
     - 400 ps
     - 320 ps
   * - memory power for IR, 128x64 and 256x64
     - 1.2 and 1.8 mW
     - 1.5 and 2.25 mW
   * - slew on clock paths
     - not limited
     - 80 ps, every pin of the tree, both modes, SS and FF
   * - partition cell ceiling
     - 42,000
     - 11,400
   * - minimum ``rst_n`` length
     - 12 ``clk`` cycles
     - 15 ``clk`` cycles

The port delays keep their share of the period, because the neighbouring
stages are budgeted again with this one. Every memory is accessed in every
cycle, so its assumed power scales with the clock.

Partition
---------

Release 1.1's worst partition path at SS arrived at 1,050 ps against
1,107 ps required, and at 800 ps it would need about 150 ps less. That path
came from a netlist synthesized for 1,000 ps. Synthesized for 800 ps, the
release 1.2 RTL placed with its loop at +54 ps, and its worst placed path
was a port path (``cp_valid`` to the port index, -5.0 ps), whose driver
fed about 80 pins. The update stage was therefore changed only where the
placed paths asked for it:

- The four update adders are Sklansky parallel-prefix adders
  (``salu_unit_adder``), and the two condition compares are tree
  comparators (``salu_unit_compare``). The saturation fill stays on each
  adder's carry out.
- The immediate register selects on ``pkt_valid`` and the port index has a
  select of its own, so ``cp_valid`` drives only the array address, the
  slot and the enables.
- The write-back word and the result read the registered array word, so
  the update word drives only the forward mux.

Moving the operand selections of the compares and updates into the read
stage, as the plan proposed, would add 64 to 160 flops to a partition whose
two scan chains already hold 1,539 of their 1,600, and the placed loop did
not need it, so it was not done. The placed partition met 800 ps with
+45.0 ps, its worst path in the same-index loop.

Top level
---------

The top's placement at 800 ps with release 1.2's RTL read -311 ps, led by
the write data, address and read data of the control plane, which one set
of registers shared with all four partitions, and by the hash into the far
column's index registers. These were changed within their stages:

- The lane registers its operands under the hash masks at edge 2, so the
  hash's cycle holds only the parity trees.
- Each lane keeps its own copy of the control-plane fields for its unit,
  loaded in every cycle. An access reaches the unit's port registers at
  least three cycles after it is accepted, so the copy is always current.
- The read-back selects are registered a cycle ahead, since a unit access
  completes six cycles after its acceptance at the earliest, and lanes and
  units are merged by OR.
- Each lane's registers that drive its partition alone are placed beside
  that partition's west pins (see "Floorplan").

The placed top then met 800 ps with +25.6 ps.

Clocks, scan and power
----------------------

The constraints limit the slew on clock paths to 80 ps in both modes. The
scan enable is held constant in each mode, and the layout flow repairs hold
in the shift mode as well as the functional one, so hold buffers go only
where a mode times a path (see "Modes and scan"). Both modes hold the scan
enable constant, so the flow's design-rule repair would pass its tree by,
and the partition lifts the case analysis for that repair alone.

The register arrays' taps aim at a lead of 40 to 50 ps at SS, which hold
sets, and the routed lead is 30 to 39 ps late against late. Each tap stands
beside its tree net and drives the long wire itself (see "Clocking").
Power and the grids are given under "Power".

ECO 2: strict greater-than and a read-only SNAPSHOT
===================================================

Release 2.2 is release 2.1 with ECO 2, a metal-only change of the top. A
write to ``SNAPSHOT`` ends with ``apb_pslverr``, ``apb_prdata`` 0 and no
effect, as a write to an unmapped address does, and reads of ``SNAPSHOT``
are unchanged. The partition is release 2.1's, bit for bit, so compare
operators 6 and 7 still never match. The ports, address map, registers, the
latency of 8 cycles and the throughput of four updates per cycle are those
of release 2.1.

Read-only SNAPSHOT
------------------

The control block's ``SNAPSHOT`` select is qualified with "not a write". A
``SNAPSHOT`` write then drops out of both the targets that end ``OKAY`` and
the read-data select, and ends exactly as an unmapped address does. It takes
no slot and changes neither ``SNAPSHOT`` nor the staging register.

The change was made on release 2.1's routed top. Two spare cells of cluster
c20 (``spare_c20_nand2_0`` and ``spare_c20_inv_0``) qualify the
``SNAPSHOT`` decode with "not a write". Five nets changed, on M1 to M3
alone, and no cell was added, moved or resized. The wires of M4 and above
and their vias are release 2.1's. The ECO writes the list of the spares
that it used, and the top's spare-cell report reads it, holds the rules of
"Spare cells" for every free spare and gives the used cells with their new
connections.

Strict greater-than, stopped
----------------------------

Release 2.2 was planned to give compare operators 6 and 7 the strict
greater-than in both compares of every unit, signed for 6 and unsigned for
7. The change stopped at the partition's layout, and a later release may
carry it.

``a > b`` is ``b < a``, so the read stage's decoder would decode operators
6 and 7 as the less-than test with the compare's two source fields
exchanged. The exchange sits in front of the read-stage instruction
register, a cycle ahead of the update stage, so the same-index loop would
be untouched and no flop would be needed.

The partition's ECO (``make eco2-unit-attempt``) joined 43 spares of
clusters c05 to c08 and c11 and prepared the routes. With M4 and above held
and only the changed nets routed, the router found no access point for 18
of the pins that the change needs. They were decoder AND3 inputs and spare
inputs, shut in by M2 wires of nets that also run on M4 and above. With the
nearby nets on M1 to M3 free to move, 15 pins still had no access, and with
M4 opened as well, 3. The partition's layout was left as release 2.1's (run 049).

Sources
-------

The main branch's RTL stays that of release 2.1. ``make eco2-tree``
applies ``eco/eco2_rtl.patch`` (the ``SNAPSHOT`` change) and
``eco/eco2_bench.patch`` to a copy of the sources, and every register of
release 2.1 keeps its name in the patched RTL. The compare change stays
apart as ``eco/eco2_compare_rtl.patch``, with a bench patch of its own. It
was verified in simulation on a tree of its own and is not part of release
2.2.


ECO 3: the core-reset synchronizer without a clear
==================================================

Release 2.3 is release 2.2 with ECO 3, a metal-only change of the top. The
core-reset synchronizer of the APB side (``u_apb.u_core_reset_sync``) is
no longer cleared by ``presetn``, so the APB side follows rule 4 of
"Clock-domain handshake". Everything else is release 2.2's.

Each flop of the synchronizer is a ``DFFASRHQNx1`` whose set pin is tied
high by a tie cell beside it. The ECO moves each flop's clear pin from the
buffered ``presetn`` net to its own set pin's tie net, so no cell is used,
added or moved. Three nets changed, on M1 to M3 alone, and the pruned
branches of the ``presetn`` net end at its wires on M4, which stay. The
ECO's list of used spares is release 2.2's.

The main branch's RTL stays that of release 2.1. ``make eco3-tree``
applies ECO 2's patches and then ``eco/eco3_rtl.patch`` and
``eco/eco3_constraints.patch`` to a copy of the sources. The constraints
bound ``presetn`` only to the APB reset synchronizer, and the crossing
configuration lists the core-reset synchronizer as a plain synchronizer.
The testbench ``tb/salu_apb_reset_tb.sv`` (``make apb-reset-sweep``)
drops ``presetn`` from three ``pclk`` edges before the first access edge of
a mapped access to six edges after it, and checks the outcome against
*Surat-SALU interface*, section "APB reset".


Decisions
=========

The first plan was refined in these points, each for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - ``salu_unit`` has a two-bit ``cp_half_enable`` input, carried to the
       update stage.
     - The partition's 9-bit ``cp_addr`` cannot say which half of a word a
       32-bit write changes.
   * - The slot enable bit lives in the top's ``SELECT`` register, not in the
       unit's store.
     - The free-slot rule is evaluated in the top, and one bit then disables
       the slot at both levels at once.
   * - ``cp_rvalid`` completes every unit access, writes included, and comes
       from the update stage.
     - The top's acknowledge then rises on the commit edge itself, so the
       acknowledge and the array write cannot be split by a reset.
   * - Each reset synchronizer is followed by two plain flops, and only their
       output is the synchronous reset.
     - The synchronizer's output fell asynchronously while the logic sampled
       it as data, so one stage could be cleared while the logic tracking it
       was not.
   * - The error flag and read data are held with the acknowledge and
       cleared by neither reset.
     - A timed-out access followed by a core reset was answered ``OKAY``.
   * - ``ACTION[w].LO`` writes go to a staging register.
     - The action RAM macro has no write mask.
   * - Each lane registers its own copy of the control-plane fields for its
       unit, and the hash reads operands masked at edge 2.
     - At 800 ps the shared field registers could not reach four partitions
       across the die in one cycle, and the mask's AND left too little of
       the hash's cycle for the wire to an east-column partition.

The plan also left these points open, and this specification fixes them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Decision
     - Reason
   * - The APB side checks the core domain's reset state at every edge
       until it raises the request, not only when the access phase begins.
     - An access that waits for the previous acknowledge to fall could
       otherwise raise its request during a core reset that it never
       checked, and the minimum reset length would depend on that wait.
   * - The core side injects a pending access only while it sees the
       request high, and the acknowledge falls at the first edge at which it
       sees the request low.
     - These bound the acknowledge pulse that a late commit can leave after
       an APB reset, which sets the minimum ``presetn`` length.
   * - ``rst_n`` must be low for at least 15 ``clk`` cycles at 800 ps and ``presetn``
       for at least 4 ``pclk`` cycles.
     - These are the minimums derived under "Resets" from the
       synchronizers, the plain flops, the pipeline and the handshake.
   * - ``apb_prdata`` is zero whenever ``apb_pslverr`` is set.
     - A checker can then compare it in every answer.
