Wasaga-IQC design review
========================

The plan of Wasaga-IQC was reviewed against its requirements before design
work started. Each finding below has a failing case worked through the plan,
and the fix now in the Specification, or the reason for none. A second review
of the plan followed, and its cases are in the second table. The plan's area
recovery for release 1.1 was reviewed in the same way, and its cases are in
the third table, as were the functional ECO of release 1.2, the spare cells
of release 1.3, the metal-only fix of release 1.4 and the all-layer revision
of release 2.0 in the tables after it. The last column names the test or run
that covers the case. Bench runs are named by their plusargs. The make
targets named for releases 1.2 to 1.4 belong to the commits of those
releases.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - high
     - With a delayed direct path x[n-1] at T = 4, a sample can leave only
       with the next sample of its antenna, four or more cycles after its own
       read. That gives 15 cycles at T = 4 and 19 at T = 6, against a limit
       of 11.
     - The direct path takes the newest sample, and the latency counts from
       the read of the output's newest sample.
     - * RTL latency assertion in every bench run
       * latency report (make latency)
   * - R2
     - high
     - A block captured with the uplink idle gives c_tt = 0 and R = 0, a zero
       pivot and a metric of 0/0, and the update drives the taps to full
       scale. A pause of tx_valid during a capture misaligns t and x.
     - Such a block is discarded with no solve and no commit, and counted:
       c_tt below a floor, a tx_valid gap over a limit, or a small pivot.
     - * bench run test=discards
       * unit benches tests/unit/estimator and tests/unit/solver
   * - R3
     - high
     - With the uplink on a subband of 16 to 20%, R has a condition number of
       10^4 to 10^12. In the model at T = 4 and 6 the tap magnitudes grew to
       1.56 to 3.6 and the image got 10 to 28 dB worse while the metric fell
       and declared convergence.
     - Diagonal loading by a programmed power of two times c_tt, and every
       coefficient saturated at its format's edges. The loading was later
       moved into the normal equations (S1). At the reset shifts a subband
       block ends as a pivot discard, which is safe but corrects nothing.
     - * Modelling study of the solver loading, Subband uplink
       * bench run test=subband
   * - R4
     - medium
     - A fixed rotation with bubbles puts zeros into a shared delay line
       (12.6% of slots with no wait). Any wait on a stopped lane stretches
       the rotation to 5 cycles, 225 Msps a lane, and the live FIFOs
       overflow within 0.39 us.
     - Per-antenna histories that shift only on their own antenna's samples,
       and a scheduler that skips an empty, held or reset lane at once.
     - * bench runs test=schedule, test=lanes and test=capacity
       * unit bench tests/unit/datapath
   * - R5
     - high
     - A lane clock stopped during core_rst_n keeps its write pointer (Gray
       0101). After the release six stale samples leave with out_valid high,
       and the restart moves two Gray bits at once. The lane reset bit
       clears the two pointers nanoseconds apart, and gated flops miss
       synchronous resets.
     - Lane write pointers, Gray copies and flags reset asynchronously with a
       scan mux, the read side waits for a reset-done flag from the lane, and
       clock gates are enabled during reset.
     - * bench runs test=lanereset and test=resets
       * unit bench tests/unit/datapath
   * - R6
     - high
     - The 12 um SRAM channels leave rows of about 8 um after the halos,
       shorter than the 14 um that the tap command serves. Cells there lie
       66 to 120 um from a tap and fail placement.
     - The floorplan script places taps in every channel row.
     - * signoff run --early on the placed DEF (make early)
       * make check-floorplan
   * - R7
     - high
     - A latency goal among the sign-off limits needed a figure that the
       bench cannot measure. The FIFO read is inside the design, and at the
       ports capture, assembly and synchronizers add four or more cycles.
     - The goal was dropped from the limits. The latency is held by the
       assertion of R1 and by the latency report.
     - as R1
   * - R8
     - medium
     - The FIFO words, 8 x 32 flops a lane written on rx_fclk and read on
       core_clk, were missing from the list of crossings. Unlisted, the
       crossing check fails, and under clock groups the path is unbounded.
     - Listed as qualified data behind the synchronized write pointer, under
       the same maximum delay of 0.8889 ns as the other crossings.
     - signoff crossings, signoff constrained
   * - R9
     - medium
     - With no power corner set, the IR drop would be judged at TT, where 3%
       is 21.0 mV and an SRAM draws 5.7 mA, and not at the targets' SS corner
       (18.9 mV and 6.35 mA).
     - The power corner of the limits is SS.
     - signoff ir
   * - R10
     - medium
     - Clocking the SRAMs 50 ps early spends most of the 80 ps skew budget.
       At FF the 50 ps shrinks to 28 ps, so every SRAM input still needs a
       hold cell, and the stated reason ran the wrong way.
     - SRAM clocks about 25 ps early, one delay cell per SRAM input in the
       channel, 55 ps of skew left for the registers.
     - make clock-report (insertion and skew over all sinks at
       each corner),
       signoff slack at FF
   * - R11
     - medium
     - Goals on bench_update_cycles judge only the workload run.
     - Goals on bench_max_update_cycles (at most 13,999) and
       bench_min_corrector_msps (at least 983.04).
     - signoff goals
   * - R12
     - medium
     - A cell limit of 100,000 lets a synthesis of up to 150,000 cells pass
       the size check.
     - Not adopted. Synthesis settings alone moved cell counts by 1.5 to 1.8
       times in this kit, so the ceiling stays at twice the estimate. The
       planned size is met through the tap count and the count is reported
       from every synthesis and placement.
     - cell counts printed by make synth, make synth-taps and make place

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - S1
     - high
     - R is a cross-correlation and is indefinite for some phases of the
       uplink leakage. A real positive loading added to R then moves an
       eigenvalue towards zero or past it, and the loop diverges.
     - The normal equations (R^H R + delta^2 c_tt^2 I) g = R^H p are solved.
       Their matrix is positive definite for every leakage phase
       (Specification, Solve).
     - * Modelling study of the solver loading, Leakage phase and weak mode
       * bench run test=review
       * unit bench tests/unit/solver
   * - S2
     - high
     - A lane that stops or is disabled during its capture never delivers
       the remaining samples of the block, and estimation hangs for all
       antennas.
     - The block is discarded when the lane is not ready or silent for
       lane_timeout cycles during the capture, and the discard counts
       towards the iteration limit.
     - * bench run test=review
       * unit bench tests/unit/estimator
   * - S3
     - high
     - The asynchronous assertion of a reset reaches synchronous resets on
       different edges. A request flop can outlive its address and data by
       one cycle and corrupt kept configuration.
     - The assertion is registered in each domain before it reaches the
       synchronous resets (Resets, Reset synchronizers).
     - * bench run test=resets
       * unit bench tests/unit/control
       * signoff crossings
   * - S4
     - medium
     - Enabling a lane that was disabled delivers the samples left in its
       FIFO, and its antenna's history holds samples from before the gap.
     - A disabled lane is held in reset on both sides, its history is
       cleared, and it is read only after its reset-done flag returns.
     - * bench runs test=lanereset and test=lanes
       * unit bench tests/unit/datapath
   * - S5
     - medium
     - A lane chain that mixes falling-edge and rising-edge flops, stitched
       by location alone, passes a bit through a rising and a following
       falling flop in one cycle and loses a bit.
     - In each lane chain the falling-edge flops are stitched first, then
       the rising-edge flops, and the shift delay must equal the flop count
       (Specification, Test). The stitch script orders every chain so, and
       checks it.
     - * make scan-shift (shift simulation through every chain of the
         netlist, delay against flop count; seen to fail on a chain with a
         rising-edge flop ahead of a falling-edge one)
       * scan record in runs/

Release 1.1: area recovery
--------------------------

The solver's entries move from flops into three of the residual buffer's
SRAMs, its scoreboard waits for the read latency, and its multiplier makes one
product every two cycles (Specification, Solver storage and schedule). The
review read the plan of that change against the released design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - A1
     - high
     - Every MUL_ADD and MUL_SUB reads three entries (x and y at issue, the
       accumulator z at the adder) and writes one. With two single-port SRAMs
       written alike, an accumulate needs five SRAM cycles and gets four in a
       two-cycle slot. At T = 6, 216 of the 258 build operations accumulate,
       and so does every elimination and back-substitution update.
     - Three SRAMs written alike. z is read with x and y in the cycle after
       issue and carried to the adder, since issue already stalls while the
       destination is pending. One read and one write cycle for each
       accumulate, matched by a multiplier that makes one complex product
       every two cycles.
     - * solver unit bench at T = 3 to 6 against the model (make
         unit-solver), which counts solve cycles and the read, write and
         idle cycles of the SRAMs
       * make unit-solver-bad (18 bad copies of the solver, buffer and multiplier, each
         seen to fail)
   * - A2
     - high
     - A pending bit that clears when the entry is written lets the next
       operation read it at once, but through the buffer wrapper a write
       reaches the array two edges later and read data returns three cycles
       after the request. ELIM_FACTORS then takes the stale c[k - (T - 1)] or
       the SRAM's unknown as INV[k], and the taps are wrong after every
       commit. The pivot probe, the update read and back substitution have
       the same hazard.
     - A pending bit clears with the write request, which reaches the array
       one edge ahead of any read requested later; operand use, the probe and
       the update read take their data three cycles after the request. The
       solve takes 1,429 cycles at T = 6, and the unit bench's budget of
       7,697 cycles is derived from the update time.
     - * locked testbench at T = 3 (make bench, signoff bench)
       * locked testbench at T = 6 from a copy of the package (make
         bench-taps6)
       * solver unit bench: every kind of dependent pair (inverse then
         factors, probe after a write, update read after the last
         back-substitution step) seen at the earliest cycle at every T, and
         every operand checked against a shadow copy of the entries
       * pivot property check (make solver-pivot-proof)
   * - A3
     - low
     - The plan called every register read bit-exact, but the update-time
       register and the cycle of each commit move.
     - Narrowed: outputs, antenna tags and committed coefficients are
       bit-exact, and the commit's timing and the update-time register move
       within the testbench's bounds.
     - * locked testbench (make bench, make bench-taps6)
   * - A4
     - low
     - The first term of each accumulation reads its destination before it
       was ever written.
     - Harmless, because z is cleared before any arithmetic when the term is
       the first; the unknown reaches no register that outputs or status see.
     - * four-state reset check (make reset-x)
       * locked testbench in the four-state simulator, where the SRAM model
         returns unknowns (make bench-four-state; a copy that lets the
         unknown into the first term fails, make bench-four-state-bad)
       * solver unit bench, in the same simulator and SRAM model
   * - A5
     - low
     - The y operand is 25 bits (sliced 9, 8 and 8), not 24.
     - Plan corrected to 24 x 25 products.
     - none needed
   * - A6
     - low
     - The SRAMs take about 28% of a 30,000 um2 core, not half.
     - Plan corrected.
     - floorplan of release 1.1 (Release 1.1, run record)

Release 1.2: functional ECO
---------------------------

EST_UPDATES and EST_DISCARDS become clearable by a write, and the ID revision
becomes 0x02, by an ECO on the routed database of release 1.1
(Specification, Release 1.2). The review read the plan of that change
against the released design and its build.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - E1
     - high
     - The plan took the clear from the register file's registered write
       select, but write_select_q[12] and [13] are constant 0 in release 1.1
       (both registers are read-only), so synthesis removed them. Resynthesis
       of the patched RTL brings two new flops: added, they are new clock
       sinks and unscanned flops; left out, equivalence with the resynthesized
       netlist finds two unmatched registers.
     - No register is added. The clear is decoded from registers that exist
       (the access edge, select_q, req_write held at the access edge and the
       byte strobes), and error_q gets its own mask of the registers that
       refuse a write. The resynthesized patched RTL has the same 9,835
       registers, by name, as release 1.1.
     - * make eco-equivalence (final ECO netlist against the patched RTL)
       * sign-off equiv, rtl and frozen (clock tree, placement) on the ECO
         layout (signoff/wasaga_iqc_eco.toml)
       * scan shift simulation through every chain of the ECO netlist
   * - E2
     - low
     - Copying the changed registers' cones whole adds about 340 cells and
       removes about 275, over the plan's 300, so a correct run would be read
       as a wrong cone selection.
     - The patch is made at the register inputs with the cones kept: 101
       gates at 66 register inputs, none removed. The goals are derived from
       the patch before the run (cells added 101 to 150, none removed, moved
       or resized, 187 to 236 nets routed again).
     - * goals and frozen of the ECO's sign-off configuration
       * make eco-layout, which writes the changes beside the goals
   * - E3
     - low
     - The clear nets fan out to 64 register inputs, and the inserted gates
       come without design repair; setup and hold repair alone would leave
       slew and capacitance misses.
     - Design repair runs on the new nets before setup and hold repair, with
       every start cell and every net that reaches no patch cell held.
     - * sign-off electrical on the ECO layout
   * - E4
     - low
     - The concurrent-request row "a read held with a write of one address
       returns the written value" is false for the two registers, whose
       written data is ignored.
     - New row: the write is performed first, so the read returns the
       cleared value, 0, or 1 after an event in the cycle of the clear
       (Interface, Concurrent requests).
     - * patched top-level testbench (make eco-bench), and its failure on
         the release 1.1 RTL (make eco-bench-base)
   * - E5
     - low
     - A clear in the cycle of a count cannot be placed from the ports, since
       the time from address to response is not fixed. The control unit
       bench still expects SLVERR on writes to 0x038 and 0x03C.
     - Assertions in the patched RTL (an event with a clear gives 1 in the
       next cycle, a clear alone gives 0), a unit bench of the estimation
       control that drives an event and a clear in one cycle, and the
       control unit bench patched.
     - * the assertions in every run of the patched RTL
       * make eco-unit-estimation-control, with a bad copy refused
       * make eco-unit-control

Release 1.3: spare cells
------------------------

Spare cells are added to the routed database of release 1.2, so that a later
fix can be made in the metal and via layers alone (Specification, Release
1.3). The review read the plan of that stage against the released design and
its build. Every master of the plan exists in the LVT library and none is
barred by the flow. The checks of equivalence, scan, resets, the clock tree
and the lanes are not affected by cells that drive nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - S1
     - medium
     - The goals allowed no rerouted net beyond the new tie nets, but the
       router moves neighbouring wires and clock trunks while it fits new
       nets, whatever their wire type. In release 1.2 sign-off counted 190
       rerouted nets where the stage had routed 189. With about 90 tie nets
       one extra net fails the goals, and a moved clock trunk reaches the FF
       hold slack of +6.6 ps.
     - The tie nets are routed alone in a scratch session read from the
       placed DEF, in which every other net is special wiring with its own
       shapes, and their wires are spliced back into the placed DEF. The
       allowance is therefore zero, stated before the run. Spares are placed
       clear of the routed wires (spacing and pin access) so that no tie net
       needs another net to move.
     - * goals and frozen of signoff/wasaga_iqc_spares.toml (nets rerouted
         equal to the 94 tie nets)
       * sign-off slack and hold at FF on the spare layout
       * runs/release_1_3.rst, rerouted nets
   * - S2
     - medium
     - A grid from the core corner at 15 or 20 um pitch puts no cluster in
       the 8 um channels between the SRAM columns or along the band edges
       next to the halos. Read registers in a channel would be 57 to 69 um
       from their nearest cluster, so a 20 um bound handed off would be
       false.
     - One cluster column on each channel's centre line with two clusters
       in its 42 um height, and a row of clusters just outside the halos on
       each band edge. The largest register distance is measured from the
       layout by query, and that figure is handed off.
     - * make spare-check (distance bound 20 um), and make spare-check-bad,
         which removes one channel's clusters
       * Integration notes, Spare cells
   * - S3
     - medium
     - Release 1.2 used 101 gates beside its registers, 59 of them AND2x2.
       One AND2x2 per uniform cluster leaves 21 to 36 two-input ANDs within
       reach of such a register, and nothing for the decode.
     - Five mask clusters in the register file and five in the estimation
       control (8 AND2x2, 4 NAND2x1, 4 INVx2 and a tie-low cell each), placed
       at the centres of each unit's registers. The integration notes state
       how many bits a metal-only fix can reach in each area.
     - * make spare-list (spare list and its count by kind and area)
       * Integration notes, Spare cells

Release 1.4: a metal-only fix
-----------------------------

A fault of the lane under capture (an overflow or frame-error event, or the
lock level low) discards the block with the lane cause, and the ID revision
becomes 0x03, by a fix in the metal and via layers of the release 1.3 spare
layout (Specification, Release 1.4). The review read the plan of that
change against the released design, the release 1.2 ECO scripts and the
spare stage. The events are one-cycle pulses gated by the lane's ready, and
lane a serves antenna a. A lane discard takes priority over the end of the
capture and is cleared before the next capture, and the end of the window
is safe, because a gap holds up the raw buffer and the residual trails the
raw samples. No clock crossing is added and the scan multiplexers are not
touched.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - M1
     - high
     - An overflow drops a sample behind the samples already queued in the
       lanes, so its gap reaches the reader well after its event. At
       tx_offset 0 the raw capture opens a few cycles after the arm, so an
       overflow seen shortly before an arm puts its gap among the first raw
       samples with its event outside the window, and the block commits. A
       frame error seen shortly before an arm makes x[0] late in the same
       way. The lane window also opens in the cycle after the arm, not at
       the arm.
     - The lane's synchronized lock level, low from a frame error until the
       lane has locked again, joins the term. The pre-arm overflow needs a
       register per lane and no spare flip-flop exists, so the fix does not
       claim it. Its bound was measured at T = 3 and tx_offset 0 with every
       FIFO backed up: the lane cause lets blocks through with a gap for an
       overflow 9 to 32, 34 and 35 cycles before the arm. The lock level leaves one frame-error
       offset open, at 17 cycles. Both are stated as a known limit with
       what software can do, and the register is listed for the next
       all-layer change.
     - * bench run test=pre_arm (make metal-bench), each fault 0 to 40
         cycles before an arm at tx_offset 0, which fails on a kept block
         with a gap outside the listed offsets
       * bench run test=lane_fault (make metal-bench), and the release 1.2
         RTL refused in every run (make metal-bench-base)
       * capture sequencer unit bench, a fault at the window's first and
         last cycle, at the arm and after the window (make
         metal-unit-sequencer, metal-unit-sequencer-bad)
       * Interface, Lane faults during a capture, and Integration notes,
         Release 1.4, Known limit
   * - M2
     - medium
     - The discard register is a scan flop without a reset pin, so the core
       reset is folded into its next-state cone. A term ORed in front of its
       data pin without the reset gives a next state of 1 where the RTL
       gives 0 while the reset is asserted in CAPTURE with a lane fault
       pending, and the equivalence check reports a difference or leaves it
       undecided.
     - The lane fault is gated by a NAND2x1 with the core reset leaf nearest
       the discard register (net12218, 3.7 um away, found by query from the
       reset synchronizer) before the window term and the OR into the data
       pin (metal/fix.tcl). The tap is one more touched net in the goals.
     - * sign-off equiv on the release 1.4 layout (wasaga_iqc_metal)
       * make metal-equivalence, the final netlist of release 1.4 against
         the patched RTL of revision 0x03
   * - M3
     - medium
     - The plan signed off the release 1.4 layout but ran the project's own
       scripts only on the release 1.3 layout, although four long wires now
       cross the lane strip and the release 1.4 layout is handed off. The
       spare check, run unchanged, fails on every used spare, since it
       requires every spare input on a tie net and every output open, so
       the spares left in each area would go unmeasured.
     - make signoff runs every project script, the views and their checks
       and the LEF pin comparison on the release 1.4 layout. The spare
       check, list and reach read the fix's list of used cells and count
       what is left, and the unchanged spare check still runs on the release
       1.3 layout.
     - * make signoff on the release 1.4 layout (equivalence, scan shift,
         lane skew, clock report, clock slew, SLVT share, reset check,
         latency, views, make metal-lef-pins)
       * make metal-spare-check, metal-spare-list and metal-spare-reach
         with the used-cell list, and make spare-check on the release 1.3
         layout
       * Integration notes, Spare cells, Spares after release 1.4

Release 2.0: an all-layer revision
----------------------------------

Release 2.0 takes the fixes of releases 1.2 and 1.4 into the RTL as
revision 0x04, whose gap mark closes the known limit of release 1.4, and
lays the design out again in every layer at the frozen outline, with spare
cells and spare flip-flops in the base flow (Specification, Release 2.0).
The review read the plan of that revision against the released design of
release 1.4, its RTL, patches, benches, spare stage and flow. The outline
(216.162 x 146.88 um, 31,749.9 um2) keeps about 57.3% utilization with the
spares, against 57.1% in release 1.4, inside the window of the floorplan
check, and about 56,600 placed cells are expected against the ceiling of
100,000. The mark crosses to core_clk with its word behind the Gray write
pointer under the same maximum delay, so no synchronizer is added, but the
qualified crossing entry of the sign-off configuration must reach the
mark's issue bit. A lane reset with a marked word in its FIFO resets the
pointers, and the stale word is never read. A mark on x[2047] discards the
block, and one read after the raw buffer is full changes nothing. Each reset
alone and shift mode add nothing new. Spare flops with their data input
tied low are known after one clock edge in the four-state check, and about
a hundred more sinks are small against the 258.0 ps insertion and 39.6 ps
skew of core_clk. The mark does not pass through the corrector, whose
11-cycle latency stays, and the capture flops and the pin script are not
touched.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R2-1
     - high
     - A frame error on lane 0 at T = 3 and tx_offset 0, with the FIFO
       drained, loses three samples. The last lost slot falls about 19
       cycles after the fault, and the marked sample is read 4 to 5 cycles
       after that. With the fault 4 to 17 cycles before the arm the last
       lost slot falls at the opening of the raw capture, so the block holds
       a gap. At 18 to about 21 cycles it falls before the opening, so the
       block is sound. In all these cases the marked sample is x[0] and the
       lock level is high. With every FIFO backed up, the marked sample of
       an overflow follows the sample before it in the next slot, so a mark
       on x[0] must discard. Whatever the rule for x[0], the run pre_arm as
       the plan first wrote it fails.
     - A marked sample taken by the raw capture discards the block, x[0]
       included, and the lock and event terms of revision 0x03 are dropped.
       A sound block that starts right after a gap is then discarded too,
       which costs one block and never commits a wrong update. pre_arm
       fails on a kept block with a gap and on a discarded block whose
       marked sample was read before the capture opened, and lists the
       offsets at which a sound block is discarded.
     - * bench runs test=pre_arm, both faults 0 to 40 cycles before an arm
         at tx_offset 0, and test=lane_fault (sign-off bench check, make
         signoff-function)
       * make bench-revision-03, the revision 0x03 RTL refused by pre_arm
       * make assertions-bad, a copy without the mark term and a copy that
         writes beside a loss, each stopped by its assertion
       * capture sequencer unit bench, marks on x[0], inside the block and
         on other antennas (make unit-sequencer, unit-sequencer-bad)
       * lane unit bench, the mark of every word read (make unit-lane,
         which runs unit-datapath-lane, unit-datapath-random-start and
         unit-lane-bad)
       * model tests of lane_marks and gap_discard (make model-test)
   * - R2-2
     - medium
     - A later metal fix uses a spare flop and cuts it out of its chain, as
       the plan first said. A working flop is then on no chain, against scan
       shift with every flop chained, the chain check reports it and an
       unbalanced chain, and the fix's sign-off requires unchanged chains.
     - A fix leaves the spare flop in its chain and moves only its data
       input from the tie-low net to the new logic, gated with the nearest
       core reset leaf where the register needs a reset. The spare flops are
       clocked from core_clk leaves and stitched into the chains by the base
       flow.
     - * Integration notes, Release 2.0, Spare flops in a later fix
       * make scan-shift-final, the scan shift simulation through every
         chain of the final netlist, spare flops included
       * make spares-check (every spare flop clocked from the core_clk tree,
         its data input on its tie-low net, its output on the next scan
         input alone), and make spares-check-bad
   * - R2-3
     - low
     - The spare check of release 1.3 refuses a master on the flow's barred
       list, which holds SDF*, so an SDFHx1 spare stops the spare placement.
       A plain DFF spare placed after the scan swap has no scan input and
       stops the stitcher.
     - Spare flops are SDFHx1, which the spare placement and the spare
       check alone let past the barred list, since the bar only keeps
       synthesis from mapping scan flops before the swap.
     - * make spares-check, and make spares-check-bad with a barred master
         refused
       * make check-floorplan in CI, which fails on a flop with a scan twin
         that was not swapped
   * - R2-4
     - low
     - The plan counted 33 new flops per lane, but widening 8 x 32 to 8 x
       33 adds 8, and the pending register makes 9 a lane. It also named a
       lane that loses lock as the not-ready cause, but ready has no lock
       term, so such a lane ends its block by the silent cause
       (lane_timeout) or by the mark after the relock.
     - Counts and cause corrected in the plan: 9 flops a lane and one issue
       bit on core_clk, and the silent cause or the mark for a lane that
       loses its lock.
     - * Specification, Release 2.0, Registers and Lane cause
       * bench run test=lane_fault
