Release 1.1
===========

Release 1.1 of wasaga_iqc recovers area at a smaller outline, with the
function, ports, clocks, modes, the twelve SRAMs, the corrector and every
target of release 1.0 unchanged. Its size table (Specification, Size against
the plan) was the reason to reopen the RTL: the solver's entries moved from
flops into three of the residual buffer's SRAMs, its scoreboard waits for the
SRAM's read latency, and its multiplier makes one complex product every two
cycles (Specification, Solver storage and schedule). The cells that the
layout adds were measured and fixed at their causes (Cells that the layout
adds, run record), and the outline was derived again from 56% of the
placed cells and the SRAMs.

Release 1.1 is commit 19739c0. It was cloned into an empty folder and
built and judged by one command, on 8 threads for the flow and the sign-off
command:

.. code-block:: sh

   make release

That ran ``make signoff`` (synthesis, floorplan, placement with the scan
stitch, clock tree with the stitch along the tree, routing, fill, the stream
and both ECO rounds, the whole sign-off with its figures compared with
``runs/signoff.csv``, the equivalence of the final netlist with the RTL, the
scan shift simulation through the final netlist, the project's own checks,
the hand-off views and their checks, the cells by unit and the worst paths),
then the sign-off command once more with ``--release`` on the same build.
The whole run took 52 minutes, and every step passed. The routed layout
is byte for byte the one that ``make signoff-record`` recorded in
``runs/signoff.csv`` (the final DEF compared equal). CI (``.ci/run``) passed
on a clean clone of the same commit: 19 steps, 0 failed, in 608 s.

A first cut of release 1.1, commit 0fe3f1f, was released the same way from
its parent d9e2be4 with 55,610 placed cells, over the target of 55,000, and
listed that miss in ``signoff/pending``. Its figures stand in the column
"1.1 first cut" of the table below. A third attempt on the cells that the
layout adds (Cells that the layout adds, run record, Third attempt) changed
three steps of the flow and nothing else: setup repair after the tree sizes
cells and skips its buffering step (it still added 195 buffers, Review of
the release 1.1 layout), hold repair may take the kit's hold cells, and the
scan enable tree puts up to 128 pins under each leaf. The RTL, synthesis,
constraints, outline and margins are those of the first cut.

Release 1.0 stays reproducible from its own commit:

.. code-block:: sh

   git clone REPOSITORY wasaga && cd wasaga && git checkout e327bc3 && make release

Verdicts
--------

The whole sign-off, in func and shift at SS, TT and FF::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_update_cycles=6619 bench_corrector_msps=1125 synth_cells=52317 die_area_um2=31750 core_area_um2=30200 cell_area_um2=8651.5 wire_length_um=3.4174e+05 power_mw=103.57 period_ns=0.8889 setup_slack_ns=0.036344 hold_slack_ns=0.006634 timed_endpoints=41161 exceptions=14 excepted_endpoints=728 max_delays_ns=0.8889
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts, in the order ``make signoff`` ran them::

   Verdict: EQUIVALENT (exit 0)                        make equivalence-final
   SCAN SHIFT PASS                                     13 chains, delay equal to flop count
   own checks: 6 passed, failed: none
   views: PASS
   hand-off sdc timing: PASS, 4 runs the same within 1.0 ps
   model arcs: 4 models checked, failed: none
   grid trial: PASS
   standard cells      52,317   7,605.5   54,809   8,651.5   2,547
   PASS: every selection of setup_func_SS finds paths, on registers clocked on both edges
   PASS: every selection of hold_func_FF finds paths, on registers clocked on both edges
   PASS: every selection of hold_shift_FF finds paths, on registers clocked on both edges

The model arcs, from the same run::

   func SS: 538 arcs compared, worst -4.14 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   func FF: 538 arcs compared, worst -3.09 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   shift SS: 540 arcs compared, worst -4.14 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   shift FF: 540 arcs compared, worst -3.09 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps

The release bars, the same checks with ``--release``, on the same build::

   signoff run signoff/wasaga_iqc.toml -D flow_dir=build/flow --out build/signoff/release -j 8 --release
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set and no check
left out. ``tb/pending`` is empty, and there is no ``signoff/pending``.

Release 1.0 against 1.1
-----------------------

Every release 1.1 figure is from the run above; every figure of the first
cut is from its release run (the build of d9e2be4, released as 0fe3f1f);
every release 1.0 figure is from the release run of commit e327bc3
(Release 1.0, run record) unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Figure
     - Release 1.0
     - 1.1 first cut
     - Release 1.1
     - From
   * - standard cells, synthesized
     - 60,259
     - 52,317
     - 52,317
     - signoff size, make unit-cells
   * - standard cells, placed
     - 66,287
     - 55,610
     - 54,809
     - make unit-cells
   * - solver, synthesized and placed
     - 19,765 and 21,101
     - 11,693 and 12,056
     - 11,693 and 11,853
     - make unit-cells
   * - correlation array, synthesized and placed
     - 14,920 and 15,484
     - 14,894 and 15,177
     - 14,894 and 15,047
     - make unit-cells
   * - corrector, synthesized and placed
     - 12,929 and 13,685
     - 12,922 and 13,335
     - 12,922 and 13,253
     - make unit-cells
   * - buffers, synthesized and placed
     - 3,507 and 4,695
     - 3,747 and 4,399
     - 3,747 and 4,248
     - make unit-cells
   * - hold buffers
     - 2,633
     - 669
     - 395
     - layout names (Cells that the layout adds)
   * - repair buffers (slew and capacitance, setup, rebuilt logic)
     - 2,683
     - 1,588 (800, 666, 122)
     - 1,012 (824, 188, 0)
     - layout names (Cells that the layout adds)
   * - scan enable tree
     - none (525 repair buffers)
     - 298
     - 163
     - layout names
   * - cells that drive nothing
     - 48
     - 0
     - 0
     - make unit-cells
   * - die
     - 225.666 x 151.20 um, 34,121 um2
     - 216.162 x 146.88 um, 31,750 um2
     - 216.162 x 146.88 um, 31,750 um2
     - signoff placement, goals
   * - core
     - 221.346 x 146.88 um, 32,511 um2
     - 211.842 x 142.56 um, 30,200 um2
     - 211.842 x 142.56 um, 30,200 um2
     - signoff placement
   * - utilization, placed cells and SRAMs over the core
     - 56.0% placed, 57.5% routed
     - 56.0% placed, 57.2% routed
     - 55.9% placed, 57.1% routed
     - make check-floorplan, signoff placement
   * - setup, func, SS
     - +35.7 ps
     - +39.1 ps
     - +36.3 ps
     - signoff slack
   * - setup, shift, SS
     - +568.8 ps (Cells that the layout adds)
     - +574.7 ps
     - +568.1 ps
     - signoff slack
   * - hold, func and shift, FF
     - +7.1 ps
     - +7.7 ps
     - +6.6 ps
     - signoff slack
   * - core_clk insertion and skew, SS
     - 282.4 and 41.5 ps
     - 271.3 and 45.6 ps
     - 258.0 and 39.6 ps
     - make clock-report
   * - SRAM clock pins ahead of the registers, SS
     - 30.1 ps
     - 29.7 ps
     - 28.9 ps
     - make clock-report
   * - worst clock pin slew, SS
     - 54.3 ps
     - 48.5 ps
     - 52.0 ps
     - make clock-slew
   * - per-lane spread, data less clock
     - 0.9 ps
     - 42.5 ps (lane 1, falling edge)
     - 1.7 ps (lane 3, rising edge)
     - make lane-skew
   * - SLVT share
     - 4.9%
     - 4.8%
     - 9.3%
     - make vt-share
   * - update cycles at T = 3 and T = 6
     - 6,468 and 7,060
     - 6,619 and 7,618
     - 6,619 and 7,618
     - signoff goals (T = 3), make bench-taps6 (T = 6, outside sign-off)
   * - solve cycles at T = 3 and T = 6
     - 282 and 872
     - 431 and 1,429
     - 431 and 1,429
     - make unit-solver
   * - power on the workload, func, SS
     - 102.7 mW (SRAMs 83.9)
     - 103.1 mW (SRAMs 84.6)
     - 103.6 mW (SRAMs 84.6)
     - signoff power (estimate)
   * - static IR drop at SS, 4 mW per SRAM
     - 0.77%
     - 0.96%
     - 0.80%
     - signoff ir (estimate)
   * - coverage, lines and branches
     - 100% and 98.2%
     - 100% and 98.6%
     - 100% and 98.6%
     - signoff coverage
   * - mutants caught, all and control
     - 96.7% and 100%
     - 93.3% and 95%
     - 93.3% and 95%
     - signoff mutants

The release 1.0 figures at T = 6 come from the same testbench and unit bench
run on a copy of that commit's RTL with the package at T = 6.

The update and solve cycles at T = 6 of release 1.1 come from ``make
bench-taps6`` and ``make unit-solver``, which run in CI; the RTL is that of
the first cut.

The cells target of this release, at most 55,000 placed standard cells, is
met with 54,809. Three levers were taken through the flow: the solver's
storage (58,171 placed with the release 1.0 scripts at the old outline), the
layout's added cells at their causes (55,610 at the new outline, the first
cut), and a third attempt on what the first cut left: setup repair that
sizes cells where its buffering step had added 748 buffers to close 26 ends
that sizing had left within 2.9 ps of its aim, hold repair with the kit's
hold cells where inputs took two or three of the smallest buffers, and a
scan enable tree with leaves of up to 128 pins (Cells that the layout adds,
run record, Third attempt). Drivers sized before design repair, the lever
that the first cut named, gave 50 cells on top of that, within the spread
that any change ahead of the tree brings, and was not kept. What remains
above the synthesized netlist is 824 slew and capacitance buffers of design
repair, 549 clock tree buffers, 395 hold buffers, 188 setup repair buffers,
163 buffers of the scan enable tree and 230 port buffers.

The third attempt moved other figures within their targets: setup at SS
fell from +39.1 to +36.3 ps, hold at FF from +7.7 to +6.6 ps, the worst clock
pin slew rose from 48.5 to 52.0 ps (limit 60 ps) and the SLVT share from
4.8% to 9.3% (limit 28%), whose causes were measured later (Review of the
release 1.1 layout), and the lane
spread fell from 42.5 to 1.7 ps: the shift-mode ECO round now puts one hold
buffer on each of the 36 lane inputs, where it put two on rx_data1[7]'s
falling-edge path.

Notes that sign-off prints against passing checks
-------------------------------------------------

Each note below stands against a check that passed in the run above.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Note
     - For the hand-off
   * - structure
     - constant outputs that are listed: 2
     - s_axi_bresp[0] and s_axi_rresp[0] are always 0, since the engine answers OKAY or SLVERR only; listed with that reason in the configuration.
   * - crossings
     - mode shift only shifts scan chains, and was not searched
     - the crossings were searched in func only; in shift every flop is on a chain of one clock and no chain mixes clocks.
   * - crossings
     - an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
     - the chip must drive the transmit, output and AXI ports synchronously to core_clk and ctl_clk, as their budgets assume.
   * - crossings
     - structure only: Gray coding, pulse widths and the data's stability are left to the bench
     - the lane FIFOs' Gray pointers and qualified data rest on the testbench and the lane unit bench, not on this check.
   * - equiv, rtl
     - compared only with scan_en = 0; outputs not compared: scan_out[0] to scan_out[12]
     - the scan paths are covered by the scan shift simulation of the final netlist, not by the equivalence checks.
   * - rtl
     - not a full proof: 92 of 30470 compare points rest on 20000 random cycles
     - see Equivalence below; the project's own proof of the netlists covers them.
   * - lvs
     - black boxes with no layout, taken as their LEF pins: fakeram_256x64
     - the SRAMs were checked at their pins only; the chip's LVS must use their real views.
   * - lvs
     - asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
     - connectivity is checked, devices are not; the chip's flow must run a device-level LVS where it has a deck.
   * - electrical
     - neither Liberty nor the SDC limits fanout
     - no fanout limit was judged; slew and capacitance were.
   * - slack
     - paths that touch fakeram_256x64 are estimates: the timing views are typical only
     - the SRAM paths must be timed again with the SRAM's own corner views before tape-out.
   * - corners
     - one set of RC rules serves the slow and the fast corner
     - the SS and FF SPEF of the hand-off are the same file content.
   * - coverage
     - 42 points in constant functions, or in code that constants switch off, are not counted
     - none for the hand-off.
   * - coverage
     - 2 of 773 points left out, in wiq_estimation_control
     - the sequencer's default arm, which no input reaches; listed with its reason in the configuration.
   * - routing
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's
     - the clock roots' double spacing was not judged; the plain spacing was.
   * - constrained
     - timed by set_max_delay alone, with no port budget: core_rst_n, ctl_rst_n
     - the chip must deliver both resets within the block's bound of one core_clk period (Integration notes).
   * - power
     - activity comes from a run without cell delays, so glitch power is left out
     - the power figure is low by the glitch power.
   * - power
     - the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
     - power and IR drop are estimates with 4 mW on every SRAM.
   * - drc
     - black boxes with no layout, taken as their LEF pins: fakeram_256x64
     - the SRAMs' own layout was not checked.
   * - drc
     - the deck ran on 66 of the die's 330 windows; another seed draws others
     - the rules were checked on a sample of the die, not all of it.
   * - drc
     - 32,530 markers lie in 14 rules that stock blocks break too, and are not judged
     - the kit's own cells break those rules; no other class of marker was found.
   * - ir
     - static, with ideal supplies: VDD over its 20 pin shapes on M7; VSS over its 20 pin shapes on M7
     - the drop is the block's own from its M7 pins; the chip's grid adds its own (Integration notes, Power).
   * - mutants
     - survivors 15, 27 and 90
     - see Mutants below.

Equivalence
-----------

In release 1.0 the sign-off command's rtl check passed with 195 of 33,839
compare points (the solver's operation register and multiplier slices)
resting on 20,000 random cycles, not on a proof, and no record said so. In
release 1.1 the same check rests 92 of 30,470 compare points on 20,000
random cycles (90 in the first cut). Those points are the high slices of
the solver's multiplier, whose products the half-rate schedule takes from
two operand registers in turn. The check proved the next states of 9,760
of 9,852 registers, every register's clock, edge, reset and set, all 76
outputs and all 900 SRAM inputs, with scan_en held at 0. Sign-off's equiv
check (final netlist against the synthesized one) proved every point: 76 of
76 outputs, 9,836 registers' next states, their clocks and resets, and 900
SRAM inputs, with scan_en held at 0.

The project's own equivalence runs prove the placed netlist (``make
equivalence``, in CI) and the final routed netlist (``make
equivalence-final``, in ``make signoff``) against the RTL. Each ends with
the verdict EQUIVALENT, a certificate that the checker's proof checker
accepted, with the registers free (not paired one to one), scan_en held at
0, the twelve SRAMs compared at their pins and no check for glitches on
clocks and resets. That proof covers the multiplier slices above. It
cannot see the scan paths, which the scan shift simulation covers. On the
final netlist of the first layout of this release, with the stitch fault
that the record of the added cells describes, the same run ended undecided
(exit 2) and its target failed, while sign-off's equiv check named the eight
registers.

Mutants
-------

Three mutants survive the sign-off command's run, which uses the top-level
testbench alone:

* survivor 27, the solver's pivot row stuck at k = 0 (rtl/wiq_solver.sv),
  as in release 1.0. The pivot property check proves the invariant that
  makes it change nothing (``make solver-pivot-proof``, in CI: pdr and
  k-induction at T = 3).
* survivor 15, a permuted row for SRAM 2 while the solver owns the residual
  buffer (rtl/wiq_buffer.sv). Reads and writes go through the same
  permutation, so the outputs cannot show it; the solver's unit bench
  refuses it because the three SRAMs are no longer written alike
  (``make unit-solver-bad``, case z_row_permuted).
* survivor 90, the accumulator register taking SRAM 2's data for every
  operation (rtl/wiq_solver.sv). The adder uses that register only for a
  later term of a sum, so the outputs cannot show it; the solver's unit
  bench refuses it because the register then holds the unknown of a word
  never written (case z_taken_for_every_operation).

Not run
-------

* Lane 1's spread of the first cut (42.5 ps) is gone in this layout; the
  way a single ECO round can put more hold buffers on one input of a lane
  than on the others is not guarded by the flow, only found by ``make
  lane-skew``.
* The top-level testbench was not run from a random start state; its runs
  start with both resets asserted.
* The solver's pivot proof runs at T = 3 in CI; at T = 4 to 6 it ran once
  outside CI (pdr and k-induction), and its bad copies (``make
  solver-pivot-proof-bad``, about five minutes each) ran outside CI.
* The chip grid trial wrote no chip GDS and ran no DRC deck on the chip.
* The timing models were compared at the constraints' one driver and load.
* The trials of the third attempt other than the adopted one were judged by
  the router's report or the sign-off command's slack and electrical checks
  alone (Cells that the layout adds, run record).
