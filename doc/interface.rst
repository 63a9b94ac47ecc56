====================
Surat-SALU interface
====================

Surat-SALU accepts one packet header slice per ``clk`` cycle, with no
back-pressure, and returns each unit's result and predicate 8 cycles later.
Software reaches its configuration, instruction stores, action data and
register arrays through an APB slave on ``pclk``. How the design works, and
why, is described in *Surat-SALU specification*.

Edges are numbered as in the pipeline. Edge n of a packet is the ``clk``
rising edge at which its stage-n registers load, and edge 1 samples the
inputs. Edge 1 of a control-plane access is that of the packet beside which
it is injected, so accesses and packets share one order, called slot order.
A packet is older than another when its edge 1 comes first.


Ports
=====

Top level
---------

Every output is driven directly from a register. Input and output delays
count from the mean clock arrival at the port registers. Each input is
driven by a ``BUFx4_ASAP7_75t_L`` and each output loads 5 fF. In ``func``
the minimum delay of every budgeted port is 0 ps. In ``shift`` every port
has 30% of the 10 ns period on each side.

.. list-table:: Ports of ``salu``
   :header-rows: 1
   :widths: 17 6 7 7 17 14 32

   * - Port
     - Dir
     - Width
     - Side
     - Clock and edge
     - Budget in ``func``
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock
     - 800 ps period
     - Core clock.
   * - ``pclk``
     - in
     - 1
     - south
     - clock
     - 5,000 ps period
     - APB clock, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     -
     - Core reset, active low.
   * - ``presetn``
     - in
     - 1
     - south
     - asynchronous
     -
     - APB reset, active low.
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     -
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     -
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_in``
     - in
     - 16
     - south
     - chain's clock
     - 30% of the period
     - Bit 2u + c is chain c of unit u. Bits 8 to 14 are the top's ``clk``
       chains and bit 15 its ``pclk`` chain.
   * - ``scan_out``
     - out
     - 16
     - south
     - chain's clock
     - 30% of the period
     - As ``scan_in``.
   * - ``hdr_valid``
     - in
     - 1
     - west
     - ``clk``, edge 1
     - 284 ps
     - A packet is present.
   * - ``hdr_data``
     - in
     - 512
     - west
     - ``clk``, edge 1
     - 284 ps
     - Container c is ``hdr_data[32c+31:32c]``, c = 0 to 15.
   * - ``match_addr``
     - in
     - 9
     - north
     - ``clk``, edge 1
     - 356 ps
     - Action word address.
   * - ``match_enable``
     - in
     - 4
     - north
     - ``clk``, edge 1
     - 356 ps
     - Bit u enables unit u.
   * - ``match_slot``
     - in
     - 16
     - north
     - ``clk``, edge 1
     - 356 ps
     - Unit u's slot is ``match_slot[4u+3:4u]``.
   * - ``res_valid``
     - out
     - 4
     - east
     - ``clk``, edge 8
     - 320 ps
     - Bit u is unit u's result valid.
   * - ``res_data``
     - out
     - 128
     - east
     - ``clk``, edge 8
     - 320 ps
     - Unit u's result is ``res_data[32u+31:32u]``.
   * - ``res_pred``
     - out
     - 4
     - east
     - ``clk``, edge 8
     - 320 ps
     - Bit u is unit u's predicate.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - ``pclk``
     - 2.5 ns
     - APB control.
   * - ``apb_paddr``
     - in
     - 16
     - south
     - ``pclk``
     - 2.5 ns
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - ``pclk``
     - 2.5 ns
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - south
     - ``pclk``
     - 2.5 ns
     - Read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - south
     - ``pclk``
     - 2.5 ns
     - Transfer end and error.

Partition
---------

The sides are given in the partition's own orientation. The budgets are the
partition's own. A maximum input delay is the time spent outside the
partition before the port, and a maximum output delay the time spent
outside after it. In ``shift`` every partition port has 30% of the 10 ns
period on each side.

.. list-table:: Ports of ``salu_unit``
   :header-rows: 1
   :widths: 17 6 7 7 16 14 33

   * - Port
     - Dir
     - Width
     - Side
     - Edge
     - Budget, max / min
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - clock
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - south
     - every edge
     - 450 / -50 ps
     - The top's synchronous core reset, active low. The unit resets at
       every edge at which it is low.
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     -
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - south
     - ``clk``
     - 30% of the period
     - Scan chains 0 and 1.
   * - ``pkt_valid``
     - in
     - 1
     - west
     - 4
     - 450 / -50 ps
     - The packet uses this unit. The top has already applied
       ``hdr_valid``, ``match_enable``, the slot range and the slot enable.
   * - ``pkt_slot``
     - in
     - 4
     - west
     - 4
     - 450 / -50 ps
     - Instruction slot, below ``SLOT_COUNT`` when ``pkt_valid`` is 1.
   * - ``pkt_index``
     - in
     - 9
     - west
     - 4 (macro address latch)
     - 450 / -50 ps
     - Register word. The bank is ``[1:0]`` and the row ``[8:2]``.
   * - ``pkt_opa``, ``pkt_opb``
     - in
     - 32 each
     - west
     - 4
     - 450 / -50 ps
     - Operands A and B.
   * - ``pkt_imm``
     - in
     - 64
     - west
     - 4
     - 450 / -50 ps
     - Action word. ``imm.lo`` is ``[31:0]`` and ``imm.hi`` is ``[63:32]``.
   * - ``cp_valid``
     - in
     - 1
     - west
     - 4
     - 450 / -50 ps
     - A control-plane access in this slot. Never high with ``pkt_valid``.
   * - ``cp_write``
     - in
     - 1
     - west
     - 4
     - 450 / -50 ps
     - 1 for a write, 0 for a read.
   * - ``cp_space``
     - in
     - 1
     - west
     - 4
     - 450 / -50 ps
     - 0 for the register array, 1 for the instruction store.
   * - ``cp_addr``
     - in
     - 9
     - west
     - 4 (macro address latch)
     - 450 / -50 ps
     - Array word index, or ``{3'b0, slot[3:0], word[1:0]}`` in the store
       (word 0 ``COND``, 1 ``UPDATE_LO``, 2 ``UPDATE_HI``).
   * - ``cp_half_enable``
     - in
     - 2
     - west
     - 4
     - 450 / -50 ps
     - Array writes. Bit 0 writes the low half and bit 1 the high half.
   * - ``cp_wdata``
     - in
     - 64
     - west
     - 4
     - 450 / -50 ps
     - Array data ``{hi, lo}``, or the store word in ``[31:0]``.
   * - ``cp_rvalid``
     - out
     - 1
     - west
     - from 6
     - 500 / -50 ps
     - Completion of every control-plane access, read or write, in either
       space.
   * - ``cp_rdata``
     - out
     - 64
     - west
     - from 6
     - 500 / -50 ps
     - For the array, the whole word before this access. For the store,
       the register in ``[31:0]`` and zero in ``[63:32]``. Valid only with
       ``cp_rvalid``.
   * - ``res_valid``
     - out
     - 1
     - east
     - from 7
     - 500 / -50 ps
     - The packet's result is valid.
   * - ``res_data``
     - out
     - 32
     - east
     - from 7
     - 500 / -50 ps
     - Result, zero when ``res_valid`` is 0.
   * - ``res_pred``
     - out
     - 1
     - east
     - from 7
     - 500 / -50 ps
     - Predicate, zero when ``res_valid`` is 0.

An output "from edge n" is loaded at edge n and is sampled by the top at
edge n + 1.


Packet timing at the ports
==========================

There is no ready signal. The stage accepts a packet at every edge outside a
core reset. If edge n samples ``hdr_valid`` high, the results of that packet
are loaded at edge n + 7 and your logic samples them at edge n + 8. Results
leave in the order the packets arrived, one set per cycle.

.. list-table:: One packet sampled at edge n
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - What happens
   * - n
     - The input registers sample ``hdr_*`` and ``match_*``.
   * - n + 1
     - Operands and use bits are registered. The action RAM captures
       ``match_addr``.
   * - n + 2
     - Index and action word are registered.
   * - n + 3
     - The unit's port registers load. The array macro captures the index.
   * - n + 4 to n + 6
     - Read, update and write-back inside the unit. The array is written at
       n + 6.
   * - n + 7
     - ``res_valid``, ``res_data`` and ``res_pred`` load.
   * - n + 8
     - Your logic samples the results.

For each unit u, ``res_valid[u]`` is 1 exactly when the packet used unit u,
which is when ``hdr_valid`` was 1, ``match_enable[u]`` was 1, and unit u's
slot was below ``SLOT_COUNT`` with its enable bit set. Otherwise
``res_valid[u]``, ``res_data[u]`` and ``res_pred[u]`` are 0 and the unit's
register array is not touched. In a cycle without a result all three are 0.

Example
-------

With slot 0 of unit 0 set up as a counter (see "Instruction encoding"),
word 5 holding 10 in its low half, and two packets sampled at edges n and n
+ 1, both hashing to index 5 with ``imm.lo`` = 1, you sample ``res_data[0]``
= 11 at edge n + 8 and 12 at edge n + 9. Word 5's low half is 12 afterwards.


APB transfers
=============

The APB slave follows the AMBA 3 APB protocol without ``pprot`` and
``pstrb``. Every write carries 32 bits. The slave decides at ``pclk`` edges
during the access phase, and ``apb_pready`` comes from a register, so every
transfer has at least one wait state. ``apb_pready`` is high for exactly
one cycle per transfer, only in an access phase. ``apb_pslverr`` and
``apb_prdata`` are valid only in that cycle. ``apb_prdata`` is 0 whenever
``apb_pslverr`` is 1, and carries no meaning for a write that ends ``OKAY``.

Call the ``pclk`` edge that first samples ``apb_psel`` and ``apb_penable``
both high the first access edge of the transfer. The transfer's latency
depends on the phase between the clocks and on whether a slot is free. A
transfer that needs no slot, or finds one at once, ends within 6 ``pclk``
cycles of its first access edge. With no reset in between, every transfer
ends within 60 ``pclk`` cycles of it, which includes the longest wait for a
free slot.

An access takes effect at one point between its first access edge and the
edge at which it ends, and you cannot see that point at the ports. A checker
must accept any point in that window, as given in "Ordering and conflicts".


Address map
===========

Addresses are byte addresses, and ``apb_paddr[1:0]`` is ignored. Here u is a
unit (0 to 3), s a slot (below ``SLOT_COUNT``, which is 12) and w a word
(0 to 511).

.. list-table:: Address map
   :header-rows: 1
   :widths: 36 22 8 34

   * - Address
     - Register
     - Access
     - Where it lives
   * - ``0x0000``
     - ``SNAPSHOT``
     - RO
     - core side of the top
   * - ``0x0010 + 4u``
     - ``SEED[u]``
     - RW
     - core side of the top
   * - ``0x0400 + 0x100u + 0x10s``
     - ``SELECT[u][s]``
     - RW
     - core side of the top
   * - ``0x0404 + 0x100u + 0x10s``
     - ``MASK_A[u][s]``
     - RW
     - core side of the top
   * - ``0x0408 + 0x100u + 0x10s``
     - ``MASK_B[u][s]``
     - RW
     - core side of the top
   * - ``0x1000 + 8w``
     - ``ACTION[w].LO``
     - RW
     - action RAM (writes to the staging register)
   * - ``0x1004 + 8w``
     - ``ACTION[w].HI``
     - RW
     - action RAM
   * - ``0x2000 + 0x100u + 0x10s``
     - ``COND[u][s]``
     - RW
     - instruction store of unit u
   * - ``0x2004 + 0x100u + 0x10s``
     - ``UPDATE_LO[u][s]``
     - RW
     - instruction store of unit u
   * - ``0x2008 + 0x100u + 0x10s``
     - ``UPDATE_HI[u][s]``
     - RW
     - instruction store of unit u
   * - ``0x4000 + 0x1000u + 8w``
     - ``ARRAY[u][w].LO``
     - RW
     - register array of unit u
   * - ``0x4004 + 0x1000u + 8w``
     - ``ARRAY[u][w].HI``
     - RW
     - register array of unit u

Every other address is unmapped, including offset ``0xC`` of every slot
block and every slot at or above ``SLOT_COUNT``. An access to an unmapped
address ends with ``apb_pslverr`` and no effect.

Registers
=========

Reserved bits read as 0 and are ignored on write. A core reset clears every
register in this section to 0 except the memory words, and the staging
register with them. The memory words (``ACTION`` and ``ARRAY``) keep their
contents through both resets and are unknown after power-up.

.. list-table:: ``SNAPSHOT``
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - high half
     - The high half captured by the last read of an ``ARRAY[u][w].LO`` or
       ``ACTION[w].LO`` that took effect. A write to ``SNAPSHOT`` has no
       effect. It ends with ``apb_pslverr`` and ``apb_prdata`` 0, as at an
       unmapped address (changed in release 2.2; ``OKAY`` in release 2.1).

.. list-table:: ``SEED[u]``
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - seed
     - XORed into unit u's hash to form the index.
   * - 31:9
     - reserved
     -

.. list-table:: ``SELECT[u][s]``
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``sel_a``
     - Container taken as operand A.
   * - 7:4
     - ``sel_b``
     - Container taken as operand B.
   * - 30:8
     - reserved
     -
   * - 31
     - enable
     - Slot s of unit u is enabled. A packet that selects a disabled slot
       leaves unit u idle.

.. list-table:: ``MASK_A[u][s]`` and ``MASK_B[u][s]``
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - mask
     - ANDed with operand A (``MASK_A``) or B (``MASK_B``) before the hash.

.. list-table:: ``ACTION[w].LO``, ``ACTION[w].HI``, ``ARRAY[u][w].LO`` and ``ARRAY[u][w].HI``
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - half
     - The low (``.LO``, bits 31:0 of the word) or high (``.HI``, bits
       63:32) half of the 64-bit word. Array word w is index w of unit u,
       in bank ``w[1:0]`` and row ``w[8:2]``.

The instruction registers ``COND``, ``UPDATE_LO`` and ``UPDATE_HI`` are given
in the next section.


Instruction encoding
====================

Each slot of each unit has three 32-bit registers. In the tables, ``old`` is
the word as the packet sees it, after the effect of every older access, and
``new`` is the word that it writes back.

.. list-table:: ``COND[u][s]``
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``c0_src_a``
     - First source of compare 0.
   * - 5:3
     - ``c0_src_b``
     - Second source of compare 0.
   * - 8:6
     - ``c0_op``
     - Operator of compare 0. ``c0 = c0_op(c0_src_a, c0_src_b)``.
   * - 11:9
     - ``c1_src_a``
     - First source of compare 1.
   * - 14:12
     - ``c1_src_b``
     - Second source of compare 1.
   * - 17:15
     - ``c1_op``
     - Operator of compare 1.
   * - 20:18
     - ``result_sel``
     - The 32-bit result.
   * - 23:21
     - reserved
     -
   * - 27:24
     - ``pred_table``
     - ``res_pred = pred_table[2*c1 + c0]``.
   * - 31:28
     - reserved
     -

.. list-table:: ``UPDATE_LO[u][s]`` (low half) and ``UPDATE_HI[u][s]`` (high half)
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``op0``
     - Operation of update 0.
   * - 5:4
     - ``operand0``
     - Operand of update 0.
   * - 7:6
     - reserved
     -
   * - 11:8
     - ``enable0``
     - Update 0 is enabled when ``enable0[2*c1 + c0]`` is 1.
   * - 15:12
     - reserved
     -
   * - 19:16
     - ``op1``
     - Operation of update 1.
   * - 21:20
     - ``operand1``
     - Operand of update 1.
   * - 23:22
     - reserved
     -
   * - 27:24
     - ``enable1``
     - Update 1 is enabled when ``enable1[2*c1 + c0]`` is 1.
   * - 31:28
     - reserved
     -

In each half, update 0 applies if it is enabled, otherwise update 1 applies
if it is enabled, otherwise the half keeps its old value. Both compares use
the old word. The word is written back in every case.

Codes 10 and 11 saturate instead of wrapping. A saturated half is an
ordinary new value: a younger packet on the same word reads it through the
forwarding path, the array stores it, and a control-plane read returns it.

.. list-table:: Compare sources (``c*_src_a``, ``c*_src_b``)
   :header-rows: 1
   :widths: 16 84

   * - Code
     - Source
   * - 0
     - ``old.lo``
   * - 1
     - ``old.hi``
   * - 2
     - A
   * - 3
     - B
   * - 4
     - ``imm.lo``
   * - 5
     - ``imm.hi``
   * - 6, 7
     - zero

.. list-table:: Compare operators (``c*_op``)
   :header-rows: 1
   :widths: 16 84

   * - Code
     - Result is 1 when
   * - 0
     - a = b
   * - 1
     - a != b
   * - 2
     - a < b, signed
   * - 3
     - a >= b, signed
   * - 4
     - a < b, unsigned
   * - 5
     - a >= b, unsigned
   * - 6, 7
     - never

Operators 6 and 7 never match in release 2.2 either. A strict greater-than
(signed for 6, unsigned for 7) was planned for release 2.2 and stopped at
the partition's layout, and a later release may carry it.

.. list-table:: Update operations (``op0``, ``op1``), h the half's old value and x the operand
   :header-rows: 1
   :widths: 16 84

   * - Code
     - New half
   * - 0
     - h + x, modulo 2^32
   * - 1
     - h - x, modulo 2^32
   * - 2
     - signed minimum of h and x
   * - 3
     - signed maximum of h and x
   * - 4
     - unsigned minimum of h and x
   * - 5
     - unsigned maximum of h and x
   * - 6
     - h AND x
   * - 7
     - h OR x
   * - 8
     - h XOR x
   * - 9
     - x
   * - 10
     - h + x, or 0xFFFF_FFFF when the sum carries out of 32 bits (added in
       release 1.2; h in release 1.1)
   * - 11
     - h - x, or 0 when x is greater than h, unsigned (added in release 1.2;
       h in release 1.1)
   * - 12 to 15
     - h

.. list-table:: Operand select (``operand0``, ``operand1``)
   :header-rows: 1
   :widths: 16 84

   * - Code
     - Operand
   * - 0
     - A
   * - 1
     - B
   * - 2
     - ``imm.lo``
   * - 3
     - ``imm.hi``

.. list-table:: Result select (``result_sel``)
   :header-rows: 1
   :widths: 16 84

   * - Code
     - ``res_data``
   * - 0
     - ``old.lo``
   * - 1
     - ``old.hi``
   * - 2
     - ``new.lo``
   * - 3
     - ``new.hi``
   * - 4
     - A
   * - 5
     - B
   * - 6
     - ``imm.lo``
   * - 7
     - ``imm.hi``

A counter in the low half that adds ``imm.lo`` on every packet and returns
the new count with predicate 1 is ``COND`` = ``0x0F08_0000``,
``UPDATE_LO`` = ``0x0000_0F20`` and ``UPDATE_HI`` = 0. Both compares are
``old.lo = old.lo`` and are always 1.

Operands and index
------------------

For a packet and unit u with slot s, operand A is container
``SELECT[u][s].sel_a`` and operand B container ``SELECT[u][s].sel_b`` of
``hdr_data``. The index is computed from the masked operands as follows.

.. code-block:: text

   d   = {A & MASK_A[u][s], B & MASK_B[u][s]}      (64 bits, masked A in 63:32)
   crc = 9'h000
   for i = 63 down to 0:
       fb  = crc[8] ^ d[i]
       crc = {crc[7:0], 1'b0} ^ (fb ? 9'h119 : 9'h000)
   index = crc ^ SEED[u][8:0]

The polynomial ``9'h119`` is x^9 + x^8 + x^4 + x^3 + 1 with the x^9 term
implied. The action word read for the packet is word ``match_addr`` of the
action RAM, and it is the same for all four units.


Ordering and conflicts
======================

The outcome of everything below is the outcome of performing the packets
and control-plane accesses one at a time in slot order. The tables say how
the design reaches that, and what a checker can and cannot know about the
order.

Placing a control-plane access
------------------------------

The core side accepts an access a few ``clk`` cycles after its first access
edge and completes it before the transfer ends. Registers in the top
(``SEED``, ``SELECT``, ``MASK_A``, ``MASK_B``, ``SNAPSHOT``) and writes of
``ACTION[w].LO`` are done in the cycle after acceptance, at one edge that
this document calls the write edge. Every other access is injected in the
first slot that is free for its target after acceptance.

- A slot is free for unit u when the packet sampled at its edge 1 does not
  use unit u.
- A slot is free for the action RAM when that packet uses no unit.

A checker therefore knows only that the access lies in slot order after
every packet sampled at or before its first access edge, and before every
packet sampled after the edge at which the transfer ends. Packets in
between may fall on either side. The access is never placed beside a packet
that uses its target.

Same-index packets
------------------

.. list-table:: Source of the old word for a packet P, by the distance to the nearest older writer of the same index
   :header-rows: 1
   :widths: 16 84

   * - Distance
     - Source
   * - 1 slot
     - The update register, which holds the older access's new word.
   * - 2 slots
     - The write-back register.
   * - 3 slots
     - The write-back register, taken instead of the array at edge 5,
       because the older access writes the array at the edge at which P's
       read address is captured.
   * - 4 or more
     - The register array.

The nearest older writer always wins. This holds in one bank and across
banks, for any mix of distances, and for packets and array writes alike.
An access that does not write (a control-plane read or any instruction-store
access) is never a source.

Packets and control-plane accesses on one word
----------------------------------------------

Array reads and writes use the same forwarding as packets. A control-plane
read returns the word after every older packet's update and before every
younger one's. A control-plane write is seen by every younger packet. A
packet beside which an access is injected does not use that unit, so they
never meet in one slot.

Half writes and snapshot reads
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Effect
   * - write ``ARRAY[u][w].LO``
     - Sets the low half. The high half keeps the value it has in slot
       order, including a packet's update in the same window.
   * - write ``ARRAY[u][w].HI``
     - Sets the high half. The low half is kept in the same way.
   * - read ``ARRAY[u][w].LO``
     - Returns the low half, and loads ``SNAPSHOT`` with the high half of
       the same word in the same slot.
   * - read ``ARRAY[u][w].HI``
     - Returns the high half as a fresh access. ``SNAPSHOT`` is unchanged.
   * - read ``SNAPSHOT``
     - Returns the high half captured by the last ``.LO`` read of any array
       or action word.
   * - write ``SNAPSHOT``
     - No effect. Ends with ``apb_pslverr`` and ``apb_prdata`` 0 (changed in
       release 2.2; ``OKAY`` in release 2.1).

A ``.LO`` read followed by a ``SNAPSHOT`` read gives one consistent 64-bit
word. There is one ``SNAPSHOT`` register for all units and the action RAM,
so another ``.LO`` read in between replaces it.

Configuration writes and packets
--------------------------------

.. list-table:: When a configuration write takes effect
   :header-rows: 1
   :widths: 30 18 52

   * - Register
     - Read by a packet for
     - A packet uses the new value when
   * - ``SELECT`` (selects and enable)
     - edge 2
     - its edge 2 follows the write edge
   * - ``MASK_A``, ``MASK_B``, ``SEED``
     - edge 3
     - its edge 3 follows the write edge
   * - ``COND``, ``UPDATE_LO``, ``UPDATE_HI``
     - edge 5
     - it is younger than the write in slot order
   * - ``ACTION`` (by a ``.HI`` write)
     - edge 2
     - it is younger than the write in slot order

Every packet sampled after the transfer ends uses the new value, and every
packet sampled at or before its first access edge uses the old one. Each
register changes at one edge, so the packets in between switch once, from
old to new. The table holds for each register alone. It does not make a
slot's configuration change as a whole, as the next paragraph explains.

You rewrite a slot's ``SELECT`` fields, masks and instruction words only
while its enable bit is clear, and you set the enable bit last. Under that
rule every packet uses one complete configuration of the slot, because a
packet that saw the slot enabled has read all of its configuration before
the next transfer can reach the core side. If you rewrite a slot while it
is enabled, each register still switches as the table says, but a packet
can then combine fields of the old and the new configuration. The outcome
is undefined for every packet that combines fields of a slot rewritten
while enabled, in that packet's unit, both its result and the word that it
writes. Writing a single register of an enabled slot is defined: each packet
uses its old or its new value, as the table gives. ``SEED`` may change at any
time, and each packet uses one value of it.

Action RAM accesses
-------------------

- A write of ``ACTION[w].LO`` loads the staging register and ends ``OKAY``
  without a RAM access or a slot.
- A write of ``ACTION[w].HI`` writes ``{pwdata, staging}`` to word w. The
  staging register keeps its value, so a second ``.HI`` write reuses it, and
  after a core reset it is 0. A ``.HI`` write always writes both halves.
- A read of ``ACTION[w].LO`` returns the low half and loads ``SNAPSHOT`` with
  the high half. A read of ``ACTION[w].HI`` returns the high half.

Every RAM access needs a slot in which the packet uses no unit. A packet
younger than an ``ACTION`` write reads the new word. The RAM has a single
port, and a packet that uses a unit always has it, so a control-plane RAM
access never changes a packet's action word. Under traffic in which every
packet uses some unit, a RAM access ends with the time-out below.

Register array read during write
--------------------------------

The array macro's result is undefined when one address is read and written
on the same edge. This happens when an access follows a writer of the same
index by exactly 3 slots, and the write-back register supplies the word in
that case. You see no effect of it. Accesses to different rows of one bank,
or to different banks, in the same cycle do not interact.

The 256-cycle bound
-------------------

An access can take any of 256 consecutive slots, the first being that of the
packet sampled at the edge that accepts it. If none of them is free for its
target, it ends with ``apb_pslverr`` and no effect.

- If at least one slot in every 256 consecutive cycles is free for the
  target, no access times out.
- If no slot is free for the target from the first access edge on, the
  transfer ends with ``apb_pslverr`` and no effect, within the bound given in
  "APB transfers".

Unmapped addresses
------------------

A read or write of an unmapped address ends with ``apb_pslverr``, zero
``apb_prdata`` and no effect. It takes no slot, and it does not change
``SNAPSHOT`` or the staging register. From release 2.2 a write to
``SNAPSHOT`` is answered in the same way, at every point where this
document names an unmapped access. In release 2.1 it ends ``OKAY``.


Resets at the ports
===================

Minimum lengths
---------------

``rst_n`` must be low for at least 15 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles, with both clocks running. At 1,000 ps (release 1.2)
the ``rst_n`` minimum was 12 cycles. At power-up you must assert both. The
derivation is in *Surat-SALU specification*, section "Resets".

``clk`` may run at any period from 800 to 1,000 ps, with ``pclk`` at 5,000
ps. Every figure in this document holds over that range.

``pclk`` may stop while no APB transfer is in progress, and ``clk`` while, in
addition, no packet is in flight. Every register and memory keeps its value.

Reset edges
-----------

Each reset pin is synchronized in its own domain. Counting that domain's
rising clock edges after the pin changes, the logic is first reset at the
third edge after the pin falls and runs again from the fifth edge after it
rises. When the pin changes inside an edge's setup window, each of these can
come one edge later. A reset edge is an edge at which the domain's logic is
reset.

Core reset and packets
----------------------

- ``hdr_valid`` is ignored at every core reset edge, and ``res_valid`` is 0
  after the first reset edge until results of packets sampled after the
  reset appear.
- A packet whose edge 8 comes before the first reset edge returns its
  results. Any later packet returns none.
- A packet writes its word if its edge 7 comes at or before the first reset
  edge, and not otherwise. The packet whose edge 7 is the first reset edge
  writes its word but returns no result.
- The reset clears every slot enable, so every packet after the reset leaves
  every unit idle until you enable a slot again.

Core reset and an APB access
----------------------------

The APB side sees the core domain's reset state through a synchronizer. It
sees the reset from at most 20 ns after ``rst_n`` falls at the specified
clocks, and it sees the end at most 20 ns after ``rst_n`` rises.

- An access whose first access edge is at or after the fifth ``pclk`` edge
  after ``rst_n`` falls, and before ``rst_n`` rises, ends at once with
  ``apb_pslverr`` and no effect. "At once" means that ``apb_pready`` is high
  in the second access-phase cycle.
- An access whose first access edge is at or after the fifth ``pclk`` edge
  after ``rst_n`` rises is served normally. One that starts earlier, in the
  first cycles after the reset ends, can still end at once with
  ``apb_pslverr``.

.. list-table:: An access in each phase when ``rst_n`` falls
   :header-rows: 1
   :widths: 34 66

   * - Phase of the access
     - Outcome
   * - access phase begun, request not raised
     - Ends at once with ``apb_pslverr``, no effect. If the request was
       raised first, as in the next row.
   * - request raised, not accepted
     - Either accepted before the first reset edge, then as in the rows
       below, or never accepted. In the second case it ends with
       ``apb_pslverr`` after the reset, with no effect.
   * - accepted, waiting for a slot
     - Dropped. Ends with ``apb_pslverr`` after the reset, no effect.
   * - injected, not committed
     - Dropped. Ends with ``apb_pslverr`` after the reset, no effect.
   * - committed, not yet answered
     - Ends ``OKAY`` with its read data, and its effect is kept. Registers
       that the reset clears, such as a configuration register it wrote or
       ``SNAPSHOT``, are cleared afterwards.
   * - timed out or unmapped, not yet answered
     - Ends with ``apb_pslverr``, no effect.
   * - answered, acknowledge still high
     - Nothing more. The next access waits until the acknowledge has
       fallen.

In every case the access ends exactly once, and it ends ``OKAY`` only if it
took effect. While the APB side waits for a core reset to end, ``apb_pready``
stays low.

APB reset
---------

``apb_pready`` is 0 after the first APB reset edge until the APB side
answers a transfer that starts after the reset. A transfer that is cut by an
APB reset is never answered, and the next transfer is never answered with
its acknowledge, error or data. A transfer answered before the first APB
reset edge has ended normally. The phases below are those at the first APB
reset edge.

.. list-table:: An access in each phase when ``presetn`` falls
   :header-rows: 1
   :widths: 34 66

   * - Phase of the access
     - Effect
   * - access phase begun, request not raised
     - None.
   * - request raised, not accepted
     - None, or its full effect exactly once if the core side took it in
       before it saw the request fall.
   * - accepted, waiting for a slot
     - None, unless a slot was found before the core side saw the request
       fall, in which case its full effect exactly once.
   * - injected or committed
     - Its full effect exactly once.
   * - answered
     - Nothing more.

Both resets
-----------

When both resets overlap, no transfer in progress is answered. An access
takes its full effect if it committed before the first core reset edge, and
none otherwise. After both resets end, the rules of each apply. An access
that starts while the APB side still sees the core domain in reset ends at
once with ``apb_pslverr``.

An access at the end of a reset
-------------------------------

- After a core reset, a packet sampled at the first edge at which the core
  logic runs is processed, but it leaves every unit idle because every slot
  is disabled. APB accesses follow the rule under "Core reset and an APB
  access".
- After an APB reset, a transfer whose first access edge is the first edge
  at which the APB side runs is served normally. It may wait a few cycles
  for the acknowledge of an access cut by the reset to fall.
