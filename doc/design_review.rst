=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it step by step: packets and control-plane accesses on one word,
resets in each phase of a transfer, area and pins against the floorplan, and
the timing, clock and hold budgets at both corners. Findings R1 to R11 came
from the first review of the plan and S1 to S3 from a second one. Each
finding below has a failing case, and the plan was fixed for each. Rows M1
to M3 came from the handshake model, which was run on the corrected plan.
The status column gives the covering run's outcome on the RTL as it now
stands, or says that the run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Packets P0 and P1 add 1 to word 5 (low half 10) one slot apart. P1's
       forward select was compared against stages that held older packets,
       so P1 read the array before P0's write and wrote 11 instead of 12.
     - high
     - Compare the entering index with the read-stage and update-stage
       entries, gated by their write flags, and register the selects at
       edge 5.
     - testbench hazards run (same index 1 to 4 slots apart, in one bank and
       across banks, and P0, P1, P2 on indices 5, 9, 5), pipeline model
     - passed (hazards runs, pipeline model)
   * - R2
     - With ``match_enable`` = 0001 at one packet per cycle, an access to
       unit 2 waited for ``hdr_valid`` low, which never came, so
       ``apb_pready`` stayed low for good.
     - high
     - A slot is free for unit u when its packet does not use unit u, and
       for the action RAM when it uses no unit. An access that finds no
       free slot in 256 core cycles ends with ``apb_pslverr``.
     - testbench control run
     - passed (control run)
   * - R3
     - A slot's selects, masks and instruction words are written tens of
       cycles apart, so a packet could hash with the new fields and update
       with the old operation, writing another flow's word.
     - medium
     - A slot enable bit, and a rule that a slot is rewritten only while it
       is disabled.
     - testbench control run
     - passed (control and random runs)
   * - R4
     - Writing only the high half committed the word with a stale low half,
       and a read-modify-write in software lost the packets counted in its
       window.
     - medium
     - A 32-bit write changes only its own half, as a read-modify-write in
       the update stage. A low-half read captures the high half in
       ``SNAPSHOT``.
     - testbench control run (a low-half counter under traffic while the
       high half is written)
     - passed (control run)
   * - R5
     - A write W1 was accepted and waiting for a slot when ``presetn``
       cleared the APB side. A read R2 then raised the request and completed
       with W1's acknowledge and data, while W1 took effect after the reset.
     - high
     - The core side copies the access when it accepts it and drops it if
       the request falls before injection. The APB side raises a request
       only while it sees the acknowledge low, through a synchronizer that
       no reset clears.
     - testbench resets run, handshake model
     - passed (resets run, handshake model)
   * - R6
     - A write committed at edge 7, then ``rst_n`` cleared the acknowledge
       before the APB side saw it, so the access ended with
       ``apb_pslverr`` although the word had changed. Clearing the request
       synchronizer would instead run a write twice.
     - high
     - The acknowledge rises on the commit edge. The core side's request
       synchronizer, edge register and acknowledge are cleared by neither
       reset. After a core reset the answer follows the acknowledge.
     - testbench resets run, handshake model
     - passed (resets run, handshake model)
   * - R7
     - After both resets, slot 0 with cleared fields was an enabled
       instruction on unwritten memory, so ``res_pred`` was X while
       ``res_valid`` was high.
     - medium
     - A slot enable bit cleared by the core reset. A disabled slot leaves
       its unit idle.
     - four-state simulation
     - passed (four-state run)
   * - R8
     - In ``shift`` about 590 inputs and 170 outputs had no delay, and the
       ``clk`` to ``pclk`` crossing was timed as synchronous.
     - medium
     - Every port has 30% of the 10 ns period in ``shift``, and the crossing
       exceptions stand in the shift constraints with their reasons.
     - sign-off timing and crossings in ``shift`` at both levels
     - passed: shift timing and crossings in the partition's whole run (109) and the top's run 013
   * - R9
     - A packet with no older hit ran from the register-array read clock
       through the bank mux, the forward select, a 32-bit compare and the
       update select, about 1,011 to 1,140 ps with setup, OCV and
       uncertainty against a 1,000 ps period (estimate).
     - high
     - The macro captures its read address at edge 4 straight from the
       partition's inputs, the bank-muxed word is registered at edge 5, and
       the update stage starts from flops.
     - trial synthesis and placement of ``salu_unit``, paths from the
       register-array clock pins at SS, testbench hazards run at 3 slots
       apart
     - placed: paths from the clock pins have +481 ps of slack at SS (run 103); hazards run passed
   * - R10
     - Registers spread over 60 ps plus a memory tap 50 ps ahead gave 110 ps
       of skew, and a 30 ps tap at SS was 17 ps at FF, which left -2 ps of
       hold at a memory enable (estimate).
     - medium
     - Registers within 40 ps, and taps 40 to 50 ps ahead of the earliest
       register that drives the memory. One hold buffer per memory input
       where FF hold still fails.
     - clock report at SS over every register and memory clock pin, FF hold
       to every memory input in flat timing
     - passed: partition taps 40.8 to 43.5 ps ahead at SS (108), top RAM taps about 42 ps; flat FF hold at memory inputs +7.8 ps (014)
   * - R11
     - A top edge-3 register beside a near-column unit drove ``pkt_index``
       with 50 ps of data delay against 60 ps required at FF, and far-column
       ``res_*`` paths into the east band failed the same way.
     - medium
     - Partition minimum input and output delays of -50 ps, so each copy
       pads its own port paths.
     - flat FF hold on every boundary path
     - passed: flat FF hold on boundary paths +72.3 ps (014)
   * - S1
     - The core reset's synchronizer output fell asynchronously while all
       logic behind it sampled it as data. An APB array write at edge 6 with
       the reset in the setup window could lose its update-stage valid while
       the top's tracking missed it, and ``OKAY`` was answered with the
       array unwritten.
     - high
     - Two plain flops after each reset synchronizer, whose output alone is
       the synchronous reset. The unit's completion comes from the update
       stage, so the acknowledge rises on the commit edge itself.
     - testbench resets run, handshake model
     - passed (resets run, handshake model)
   * - S2
     - The partition's 9-bit ``cp_addr`` cannot say which half of a word a
       32-bit write changes.
     - medium
     - A two-bit ``cp_half_enable`` input carried to the update stage.
     - testbench control run
     - passed (control run)
   * - S3
     - An access that timed out had its acknowledge high with an error. A
       core reset followed before the APB side saw it, and the access was
       answered ``OKAY``.
     - high
     - The error flag and read data are held with the acknowledge and
       cleared by neither reset. After a core reset with the acknowledge
       high, the answer follows the held flag.
     - testbench resets run, handshake model
     - passed (resets run, handshake model)
   * - M1
     - The APB side checked the core-reset flag only when an access
       began. An access that waited for the previous acknowledge to fall
       raised its request during a core reset, the reset ended before the
       core side saw it, and the write took effect while ``apb_pslverr``
       was answered.
     - high
     - The request is raised only while the synchronized flag shows the
       core domain out of reset, checked at every edge until it is raised.
     - handshake model, testbench resets run
     - passed
   * - M2
     - ``presetn`` cleared the core-reset flag's synchronizer to "out of
       reset". For two ``pclk`` cycles after an APB reset inside a long
       core reset the APB side raised a request, which the core side
       accepted after its reset while ``apb_pslverr`` was answered.
     - high
     - No reset clears the synchronizer, so it shows the core domain's
       state through an APB reset (release 2.3, row G1).
     - handshake model, APB reset sweep
     - passed
   * - M3
     - An access that the core side had accepted timed out or was injected
       just as ``presetn`` lowered its request, so its acknowledge rose
       after a 2-cycle APB reset had ended and answered the next access.
     - high
     - ``presetn`` must be low for at least 4 ``pclk`` cycles.
     - handshake model, testbench resets run at that length
     - passed

ECO 1 review
============

The plan of ECO 1 (saturating updates, release 1.2) was reviewed against the
requirements and the plan alone, by working the saturation's boundary
cases, the forwarding of a saturated word and the loop's depth through it.
Those held. Rows E1 to E3 are the faults that the review showed, and the
plan was fixed for each. The status column gives the outcome of the ECO's
own runs (run 032).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - A new flag flop clocked from the nearest leaf, behind another clock
       gate (the instruction store's, which opens only on a configuration
       write), keeps a stale flag: h = 0xFFFF_FFF0 and x = 0x20 on code 10,
       then the slot rewritten with a word that does not saturate
       (0x0000_0010). A memory tap 40 to 50 ps early would also cost hold.
     - serious
     - Each new flop is clocked from the leaf net of the register that it
       extends (the operation's add flag in ``read_instruction``, on the
       ungated tree), never from a gate or a memory tap.
     - equivalence of the ECO netlist with the patched RTL; testbench
       saturate run (code 10 and 11 packets after each slot rewrite) on
       the RTL and, by the sign-off's gate simulation, on the ECO netlist;
       clock report and scan shift on the ECO layout
     - passed
   * - E2
     - Placing the new cells deletes fillers, and the repair changes
       existing masters, so a ``[frozen]`` table that excepts only new
       cells fails. A new pin under an existing wire can't be reached if
       only the changed nets are routed again.
     - minor
     - The ECO removes and refills the fillers as steps of its own, and
       the frozen check leaves fillers out. The cells that the repair
       resized are listed in the ECO configuration. Every net whose pins
       changed loses its wires before the router runs.
     - the ECO sign-off's frozen check; the detailed route's violation
       count
     - passed
   * - E3
     - Stitching the new flops into the nearest chain lengthens a
       partition chain, which passes unchanged to top ports four times. A
       chain near 800 flops would then pass the limit, and the top's scan
       description would be stale.
     - minor
     - The ECO stitches into the shorter chain (767 to 771 flops) and
       prints every chain's length. The top's chain order is read from the
       ECO partition's layout.
     - scan shift test of both levels and final layout check on the ECO
       layouts
     - passed

1.25 GHz grade review
=====================

The plan of the 1.25 GHz grade (800 ps core clock, release 2.0) was
reviewed against the requirements, the locked limits and the locked
testbench, and its budgets were computed again: the port delays (0.8 times
those of release 1.2), the loop's required arrival (about 907 ps, so about
150 ps to remove), the top's shortfall (+125.8 ps at 1,000 ps becomes about
-74 ps), the IR scaling (0.91% to 1.14% in the partition, 1.69% to 2.11% at
the top), the testbench's time-outs and reset lengths at 0.8 ns and the
80 ps clock-slew limit. Those held. Rows G1 to G4 are the faults that the
review showed, and the plan was fixed for each. Rows G5 and G6 were found
after the review, G5 by the grade's first full pass and G6 in the testbench
after release 2.0. The status column gives the
covering run's outcome, or says that it has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - At 800 ps the sign-off holds registers on port paths within 40 ps of
       the mean clock arrival (5% of the period), against 50 ps before.
       ``pkt_index`` and ``cp_addr`` reach the array's read address
       straight from the ports, and the array taps lead the registers by
       40 to 50 ps at SS. A tap 45 ps early with the mean 10 ps after the
       earliest register is 55 ps off. Release 1.1's partition sign-off did
       not count the arrays there (port skew 11.5 ps, clock skew 20.6 ps
       with the arrays 41 to 44 ps ahead), but the case is kept.
     - serious
     - The tap lead is derived again for 800 ps. An array clock pin on a
       port path that stands more than 40 ps from the mean is listed as a
       register clocked apart, with its reason.
     - the partition's clocks check at 800 ps, SS and FF, in both modes
     - passed (runs 035 to 039). In run 039 the arrays lead their earliest
       driving flop by 30 to 39 ps at SS and stand 29.4 to 38.0 ps ahead of
       the mean, within the window, and the check passed with no register
       listed as clocked apart (run 042)
   * - G2
     - Moving the 1.x line off the main branch leaves no rule in it that
       rebuilds release 1.2, and that commit can no longer pass a lock
       check against the grade's limits.
     - serious
     - ``make release-1.2`` checks commit c30aab3 out into the build folder
       and runs that commit's own ``make signoff`` there, against the
       limits that the commit holds. It is run once before release 2.0.
     - that target's run, recorded in ``runs/``
     - passed (run 040): every step, SIGNOFF PASS on all four
       configurations, with release 1.2's figures
   * - G3
     - The partition's cell ceiling was 42,000 (twice the first estimate),
       while the planned size was corrected to 5,692 synthesized cells at
       12 slots, so a partition that the restructuring swelled fivefold
       would still pass the size check.
     - minor
     - The ceiling is 11,400, twice the corrected planned size. The top's
       stays 28,000.
     - the sign-off size check at every synthesis of the grade
     - passed (runs 035 to 039): 6,095 logic cells
   * - G4
     - The testbench moves an APB write's commit through a ``pclk`` cycle
       by 0 to 4 extra core cycles. At 0.8 ns that spans about 3.95 of the
       5 ns cycle, so commits in the last 1.05 ns before a ``pclk`` edge
       are not tried. A correct design still passes.
     - minor
     - The gap is listed in the testbench notes, and a directed test of
       the project's own moves the commit through the rest of the cycle,
       with a core reset after it.
     - that directed test at 0.8 ns
     - passed (runs 035 to 039): commits 0.10 to 4.95 ns after a ``pclk`` edge
   * - G5
     - The testbench held ``rst_n`` for a fixed 12 ``clk`` cycles, release
       1.2's minimum. The reset edges must span 2 ``pclk`` and 3 ``clk``
       periods, which is 15.5 periods at 800 ps, so the minimum there is
       15 cycles. With 12, the four-state resets run of the pin monitors
       left the core domain at 14.0 ns while the APB request was still
       unknown, and 1,288 checks failed. The review had taken the bench's
       reset lengths at 0.8 ns as holding.
     - serious
     - The testbench derives the core reset length from both clock
       periods: 15 cycles at 800 ps and 12 at 1,000 ps.
     - the pin monitors' resets run and the testbench's resets run at
       800 ps
     - passed (runs 042 and 043): the monitors' five runs, the resets run
       included, the sign-off bench at both levels, and the release runs'
       four pin-monitor faults
   * - G6
     - The testbench's second R6 sweep (``rst_n`` falling in each ``clk``
       cycle of an APB write) held ``rst_n`` low for a fixed 12 cycles at
       800 ps, below the 15-cycle minimum. The design passed it, but the
       sweep was not run at the specification's length.
     - minor
     - The sweep holds ``rst_n`` low for the derived minimum, 15 cycles at
       800 ps.
     - the testbench's resets run at 800 ps
     - passed (run 044): the sweep at 15 cycles, the bench at both levels
       and the pin monitors' five runs

Tape-out base review
====================

The plan of release 2.1 (a frozen pin plan and spare cells at both levels)
was reviewed against the requirements, the whole plan, the locked limits and
release 2.0's records, and the pin plan and the spare cells were worked
through the design's budgets and checks. The pin groups fit their edges at
two tracks: the stage's 512 header pins need 49.2 um of its 119.34 um west
edge, and the partition's 283 west pins 27.2 um of its 53.73 um edge. No
fault was found in the pin plan. Rows T1 and T2 are the faults found in the
spare cells, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - Every spare flop was on a ``clk`` leaf net. A fix after tape-out
       that needs one more register on the APB side of the handshake
       (85 ``pclk`` flops on their own small tree) could only use a ``clk``
       spare flop, which makes two unsynchronized crossings and fails the
       crossings check, or move its clock pin to a ``pclk`` leaf, which
       changes both trees and their clock slew.
     - serious
     - Clusters within about 15 um of a ``pclk`` register get spare flops
       on ``pclk``. The specification gives the number of spare flops in
       each domain.
     - the spare-cell report of each level, the clock-slew check and the
       crossings check on release 2.1's layouts
     - passed (run 046): 28 ``pclk`` spare flops in the 14 clusters
       beside the APB slave and 60 on ``clk`` at the top, 28 on ``clk``
       in the partition, every cluster on its domain's clock, clock slew
       63.1 ps at worst, crossings passed at both levels
   * - T2
     - Every spare flop's clock is free-running. A spare flop that extends
       a gated register, as ECO 1 extended the decoded instruction by up
       to four flops, loads every cycle while the register holds, so the
       bits disagree after one gated cycle. Holding it needs a
       recirculating mux per flop, and the listed gates covered that for
       at most one of a cluster's two flops.
     - minor
     - Each cluster holds one AOI22 and one inverter for each spare flop,
       and a spare flop that extends a gated register holds its value
       through that mux.
     - the spare-cell report of each level
     - passed (run 046): every cluster of both levels holds two AOI22
       and four inverters with its two flops

ECO 2 review
============

The plan of release 2.2 (ECO 2 in metal only, with the strict greater-than
in the partition and a read-only ``SNAPSHOT`` at the top) was reviewed
against the requirements, the whole plan and the specification and
interface of release 2.1. Both changes were worked through the pipeline,
the APB answer, the spare-cell checks, the reset windows and the partition's
timing at SS. Rows F1 to F4 are the faults that the review showed, and the
plan was fixed for each. The partition's change later stopped at its layout,
so release 2.2 carries the top's change alone (*Surat-SALU specification*,
section "ECO 2: strict greater-than and a read-only SNAPSHOT"). The status
column gives the covering run's outcome, or says that it has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - Taking a ``SNAPSHOT`` write out of the local targets alone sets the
       error flag, but the read-data select still takes ``SNAPSHOT`` on
       its address. After a ``.LO`` read leaves ``SNAPSHOT`` =
       0x1234_5678, a write to address 0 answers ``apb_pslverr`` with
       ``apb_prdata`` = 0x1234_5678, against the rule that ``apb_prdata``
       is 0 whenever ``apb_pslverr`` is 1.
     - serious
     - The ``SNAPSHOT`` select itself is qualified with "not a write", so
       a write drops out of both the local targets and the read-data
       select, as an unmapped address does.
     - the patched testbench's ``+test=snapshot_write +case=traffic`` (a
       ``SNAPSHOT`` write under traffic after a ``.LO`` read that loaded
       it); equivalence of the ECO netlist with the patched RTL in the
       top's ECO sign-off (``make signoff`` and the release run)
     - traffic case passed (run 047): 12 errors on release 2.1's RTL and
       none on the patched RTL. A copy that kept the read-data select
       failed the run with 46 errors. In run 049 the ECO netlist of the
       top was proved equal to the synthesized patched RTL (equiv) and to
       the patched RTL (rtl, 36 of 17,966 points on random cycles, as in
       release 2.1), and the gate-level bench passed
   * - F2
     - A strict flag applied after the existing condition logic puts one
       spare gate on the partition's worst path, the same-index loop
       (+47.8 ps at SS in run 046). An ``AOI21x1`` RVT at SS that drives
       the condition's five selects and a 15 um wire (about 5.8 fF) takes
       about 55 ps with a 90 ps output slew, and the condition's driver
       gains that wire too, so the loop fails by 13 ps or more. A
       metal-only change can resize nothing there.
     - serious
     - Operators 6 and 7 are decoded in front of the read-stage
       instruction register as the less-than test with the compare's two
       source fields exchanged (``a > b`` is ``b < a``), so the update
       stage is untouched and no flop is needed. The spares within reach
       of the decoder and the read stage's slack are counted first.
     - the partition's setup at SS on its ECO layout, against run 046; the
       ECO's record (run 049)
     - not run: the change was decoded in front of the read-stage
       instruction register as planned and then stopped at the
       partition's layout (run 049). Release 2.2 keeps release 2.1's
       partition, so no loop path changed
   * - F3
     - The floorplan check fails a spare flop whose D, SI or SE is not
       tied low, so a spare flop that a metal-only change uses fails
       ``make signoff``.
     - minor
     - The ECO writes the list of the spares that it used. The floorplan
       check and the spare-cell report read it, hold every rule for the
       free spares, and keep a used flop's SI and SE tied.
     - the cases of *Test faults*, section "Spare cells used by an ECO";
       faults ``eco2_spare_report_free_spare_untied`` and
       ``eco2_spare_report_list_stranger`` of the top's ECO sign-off
       configuration, on the ECO layout and its list
     - both faults caught in the top's release run (run 049). The top's
       ECO uses no spare flop, and the partition keeps release 2.1's
       layout, so no check of release 2.2 sees a used flop
   * - F4
     - A ``SNAPSHOT`` write in the first ``pclk`` cycle after a core reset
       ends with ``apb_pslverr`` in release 2.1 too, because the APB side
       still sees the reset, so that case checks nothing about ECO 2.
     - minor
     - The case is kept as a reset test. A ``SNAPSHOT`` write is added at
       the fifth ``pclk`` edge after ``rst_n`` rises, where only the new
       decode gives the error, and one after an APB reset alone.
     - the patched testbench's ``+test=snapshot_write`` cases
       ``core_reset`` and ``apb_reset``, each of which must fail on
       release 2.1's RTL and pass on the patched RTL
     - passed (run 047): 6 and 8 errors on release 2.1's RTL, none on the
       patched RTL

Found after release 2.2
=======================

This fault was found in release 2.2 by working a transfer near an APB reset
through the RTL against *Surat-SALU interface*, section "APB reset". It is
fixed in release 2.3 by ECO 3, in metal only (*Surat-SALU specification*,
section "ECO 3: the core-reset synchronizer without a clear").

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - ``presetn`` cleared the core-reset synchronizer asynchronously, two
       ``pclk`` edges before the synchronized APB reset reached the other
       APB registers. A read of ``ARRAY[1][9].LO`` whose first access edge
       was the first or second edge after the fall was answered with
       ``apb_pslverr`` before the first APB reset edge, although the
       address is mapped and the core was running. The request, held
       access and answer registers, which the pin does not clear, also
       sampled that flag directly, so a fall near a ``pclk`` edge could
       load them inconsistently and run an access that no master sent.
     - high
     - No reset clears the synchronizer, as the acknowledge synchronizer.
       ``presetn`` then clears only the APB reset synchronizer, whose
       output two plain flops resample. The constraints and crossing
       entries name only that synchronizer.
     - ``make apb-reset-sweep`` and the extra bench of the top's release
       2.3 sign-off; the planted fault
       ``eco3_apb_reset_sweep_clear_kept``
     - passed (runs 050 and 051). On release 2.2's sources the sweep
       fails in all three runs, with 224, 208 and 272 accesses refused

