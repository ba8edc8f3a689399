Release 1.2
===========

Release 1.2 of wasaga_iqc makes the estimation statistics clearable in
service and raises the ID revision from 0x01 to 0x02, so that software can
tell the parts apart. In release 1.1 software could clear EST_UPDATES and
EST_DISCARDS only with core_rst_n, which also stops the corrected stream of
all four antennas. Release 1.1 (commit 19739c0) had been handed off, so the
change was made as a late change is made on a handed-off block: an ECO on
its routed database, with every port, pin and the pin order, the outline,
the clock tree, the scan chains and the place of every start cell kept
(Specification, Release 1.2).

Release 1.2 is commit 6e52c66. It was cloned into an empty folder and built
and judged on 8 threads, with the layout and the ECO stage timed on their
own before the release run, which found both built and went on from them:

.. code-block:: sh

   make handoff      # release 1.1 layout, synthesis to GDS: 189 s
   make eco-final    # the ECO on it, patch to GDS: 29 s
   make release      # 81 minutes

``make release`` ran ``make signoff`` (the sign-off of the release 1.1
database with its own configuration, its equivalence, scan shift, cells by
unit and worst paths; then the sign-off of the ECO database with its own
configuration, its new paths, its equivalence with the patched RTL and the
refusal of a patch with one gate left out, the scan shift through it, the
project's own checks, the hand-off views and their checks, and the pin
comparison with release 1.1), then the release bars of both configurations
on the same build. Every step passed. The routed DEF of release 1.1 and the
ECO's DEF are byte for byte those of the builds that recorded
``runs/signoff.csv``. CI (``.ci/run``) passed on a clean clone of the same
commit: 26 steps, 0 failed, in 759 s.

The request and the patch
-------------------------

Every change is in the patches of ``eco/``, which ``make eco-sources``
applies to copies of the RTL, the testbench and the unit benches under
``build/eco/src``, and fails when one does not apply. The RTL of release
1.1 stays as it is, and so does its locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Register
     - Revision 0x02 (Interface)
     - In the RTL patch
   * - ID, 0x000
     - revision 0x02
     - ID_REVISION 8'h02
   * - EST_UPDATES, 0x038
     - a write with any strobe clears all 32 bits, OKAY
     - clear_updates from the access edge, select_q[12], req_write and
       any strobe; the counter takes the commit of the same cycle as its
       new value
   * - EST_DISCARDS, 0x03C
     - a write clears each field whose strobe is set, OKAY
     - clear_discards[3:0] from select_q[13] and each strobe; each field
       takes the discard of the same cycle as its new value, a saturated
       field too
   * - every other read-only register
     - SLVERR, unchanged
     - error_q takes its own mask, WRITE_REFUSED, which leaves out the two
       registers; the write selects keep READ_ONLY, so no register is added

The resynthesized patched RTL has the same 9,835 registers, by name, as
release 1.1 (review E1). Its ten assertions hold a clear alone to 0 and a
clear with an event of its counter to 1 in the next cycle (review E5).

The netlist patch, ``eco/patch_netlist.tcl``, finds every register by its
RTL name and every other net from a register's pins, and inserts 101 gates
at 66 register inputs with each register's cone kept as an input of its gate:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Registers
     - Gates
     - Function
   * - updates_q[31:1], each discard field's bits 7:1
     - 59 AND2x2
     - the cone's value unless the counter is cleared
   * - updates_q[0], each discard field's bit 0
     - 5 AO22x1
     - the event of the cycle when the counter is cleared
   * - error_q
     - NOR2x1, AND2x2
     - masked where select_q[12] or [13] is about to be set
   * - ack_rdata[1]
     - AND2x2, INVx1, AO21x1
     - set on an access of the ID register
   * - ack_rdata[0]
     - TIEHIx1
     - the read multiplexer's ID input tied high, the only pin moved inside
       a cone (Specification, Release 1.2)
   * - decode and events
     - 19 INVx1, 5 AND4x1, 5 NAND3x1, OR4x1, AND3x1
     - access, request, strobes, the core reset from the leaf of its tree
       nearest the register file, both senses of the five clears, and the
       four discard events from the estimation state and outcome registers

The ECO stage
-------------

``eco/layout.tcl`` opens the patched database, starts an incremental global
route, legalizes the new cells with every start cell locked (largest move
1.3 um), marks every start cell and every net that reaches no patch cell as
do-not-touch, and runs design repair, setup repair and hold repair with the
kit's hold cells and the 8 ps hold margin of release 1.1. Design repair put
one BUFx2 and one BUFx3 on the new nets, and setup and hold repair changed
nothing. It then routes the 189 nets on a new cell again, keeping every
other wire, fills the rows and writes the database. Each stage saves its
database, and its key is the content of its inputs.

The stage writes its changes beside the goals of the ECO's configuration
(``build/eco/changes.txt``)::

   figure                           ECO  goal
   cells added                      103  101 to 150
     of the patch                   101
     of repair                        2
   register inputs patched           66
   nets reached by the patch        187
   nets routed again                189  187 to 236

The sign-off command's frozen check and goals on the ECO layout::

   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   figures: cells_added=103 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=190

It counts 190 rerouted nets where the stage counts 189 that it routed again.
The goals were set from the patch before the first run: its 101 gates and
the 187 nets they reach, with up to 49 repair buffers, one net each.

The new paths, every path through a net of the patch, in the router's own
timing on its own extraction (``make eco-timing``)::

   func:  setup +103.9 ps  updates_q[0] to updates_q[31] (the counter's own carry)
   func:  hold  +37.2 ps   u_axi.req to ack_rdata[1]
   shift: setup +9,215.0 ps, hold +37.2 ps

In the same timer the layout's worst setup slack in func stayed at
+22.21 ps, and its worst hold slack went from +8.24 to +8.23 ps.

Equivalence
-----------

``make eco-equivalence`` proves the ECO's final netlist equal to the
patched RTL, scan held off, with a certificate::

   Verdict: EQUIVALENT (exit 0)

``make eco-equivalence-bad`` leaves the gate of ack_rdata[1] out of the
patch, so that bit keeps the cone of revision 0x01, and the same proof
refutes it::

   Verdict: NOT-EQUIVALENT (exit 1)

With the gate of updates_q[5] left out instead, the proof ended undecided
(INCONCLUSIVE, exit 2: runs made the registers differ, but no port showed
it within the search), so that bad copy is not used. The sign-off command's
equiv check passed against the resynthesized patched netlist, and its rtl
check against the patched RTL, with 90 of 30,470 compare points on random
cycles (the high slices of the solver's multiplier, as in release 1.1).

Tests
-----

The top-level testbench, the control unit bench and a new unit bench of the
estimation control are patches in ``eco/``, written from the Interface
document. CI runs them on the patched RTL, and the patched testbench on the
release 1.1 RTL, where every run must fail::

   make eco-bench                     10 runs pass
   make eco-bench-base                every run refused on the revision; axi, discards and review
                                      also on the statistics (4, 17 and 15 failures)
   make eco-unit-control              T = 3 to 6, 3 seeds, 3 random starts; 2 bad copies refused
   make eco-unit-estimation-control   commit and each discard placed in the cycle of a clear;
                                      2 bad copies refused (clear wins, count wins)
   make eco-unit-estimator            the estimator's loop bench on the patched units

The locked testbench still passes on the release 1.1 RTL in the release 1.1
sign-off. In the ECO's sign-off the patched testbench gave lines 100% and
branches 99.3% (98.6% in release 1.1), and mutants 93.3% over all modules
and 95% in control logic. The survivors are those of release 1.1: 15 and 90
are refused by the solver's unit bench copies, and 27 rests on the pivot
property check.

Sign-off
--------

Both configurations, in func and shift at SS, TT and FF::

   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own scripts on the ECO layout, in the order ``make signoff``
ran them::

   worst slack max 22.21, new paths +103.9 / +37.2 ps         make eco-timing, func
   worst slack max 561.73, new paths +9215.0 / +37.2 ps       make eco-timing, shift
   Verdict: EQUIVALENT (exit 0)                                make eco-equivalence
   Verdict: NOT-EQUIVALENT (exit 1)                            make eco-equivalence-bad
   SCAN SHIFT PASS                                             13 chains, delay equal to flop count
   PASS: every lane within 50.0 ps at corner SS, TT, FF        worst 1.7 ps, lane 3 rising, SS
   core_clk   SS   8360   258.0   350   39.6   80  pass        make clock-report
   52.0 ps  clkbuf_3_0__f__010604_/A (BUFx16f_ASAP7_75t_L)     make clock-slew, SS, limit 60 ps
   PASS: SLVT is 9.3% of 54912 cells, within 28%
   RESET X PASS (patched RTL and final ECO netlist)
   corrector latency 11 cycles (limit 11), 2567 samples, shortest 11
   own checks: 6 passed, failed: none
   views: PASS
   hand-off sdc timing: PASS, 4 runs the same within 1.0 ps    largest difference 0.0000 ps
   func SS: 538 arcs compared, worst -4.14 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   func FF: 538 arcs compared, worst -3.09 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   model arcs: 4 models checked, failed: none
   grid trial: PASS
   lef pins: PASS, 247 pins and 285 shapes equal, 216.162 x 146.880 um
   make signoff failed: none

The release bars, with ``--release``, on the same build::

   signoff run signoff/wasaga_iqc.toml -D flow_dir=build/flow --out build/signoff/release -j 8 --release
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/wasaga_iqc_eco.toml -D flow_dir=build/flow -D eco_dir=build/eco -j 8 --out build/signoff/eco_release --release
   SIGNOFF PASS wasaga_iqc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release failed: none

Both reports give the verdict PASS with the release flag set and no check
left out.

``tb/pending`` is empty, and there is no ``signoff/pending``.

Every note that the sign-off command printed against a passing check of the
ECO's configuration, and what it means for the hand-off:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Note
     - Meaning
   * - structure
     - constant outputs that are listed: 2
     - s_axi_bresp[0] and s_axi_rresp[0], always 0 (OKAY or SLVERR only)
   * - equiv, rtl
     - compared only with scan_en = 0; scan_out[0] to [12] not compared
     - the chains are judged by the scan shift simulation instead
   * - rtl
     - not a full proof: 90 of 30,470 points rest on 20,000 random cycles
     - the solver's multiplier slices; the project's proof is complete
   * - electrical
     - neither Liberty nor the SDC limits fanout
     - no fanout limit is judged
   * - slack
     - paths that touch fakeram_256x64 are estimates
     - the SRAM has a typical view only
   * - corners
     - one set of RC rules serves the slow and the fast corner
     - SS and FF parasitics are the same
   * - crossings
     - mode shift was not searched; inputs timed against a clock are
       synchronous unless named; structure only
     - Gray coding and data stability rest on the testbench
   * - lvs, drc
     - the SRAM is a black box; no LVS deck for asap7; the deck ran on 66 of
       330 windows; 32,549 markers in 14 rules that stock blocks break too
     - the kit's limits, as in release 1.1
   * - routing
     - nets with a non-default rule held to the LEF's spacing
     - the clock root's wider spacing is not judged
   * - constrained
     - core_rst_n and ctl_rst_n timed by set_max_delay alone
     - the reset bound of one core_clk period
   * - coverage
     - 42 points in constant code not counted; the state machine's default
       arm left out with its reason
     - as in release 1.1
   * - power, ir
     - activity without cell delays; SRAM power from power.macro_mw; ideal
       supplies at the M7 pins
     - power and IR drop are estimates
   * - mutants
     - survivors 15, 27 and 90
     - see Tests

Release 1.1 against 1.2
-----------------------

The release 1.2 figures are from the run above. The release 1.1 figures are
from the release run of commit 19739c0 (Release 1.1, run record).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - From
   * - standard cells, placed
     - 54,809
     - 54,912
     - signoff placement
   * - standard cells, synthesized (files.synth)
     - 52,317
     - 52,567 (the patched RTL synthesized anew)
     - signoff size
   * - die
     - 216.162 x 146.88 um, 31,750 um2
     - the same
     - signoff placement, goals
   * - utilization, routed
     - 57.06%
     - 57.09%
     - signoff placement
   * - setup, func and shift, SS
     - +36.3 and +568.1 ps
     - +36.3 and +568.1 ps
     - signoff slack
   * - hold, func and shift, FF
     - +6.6 ps (6.634)
     - +6.6 ps (6.643)
     - signoff slack
   * - core_clk insertion and skew, SS
     - 258.0 and 39.6 ps
     - 258.0 and 39.6 ps
     - make clock-report
   * - worst clock pin slew, SS
     - 52.0 ps
     - 52.0 ps
     - make clock-slew
   * - lane spread, worst
     - 1.7 ps
     - 1.7 ps
     - make lane-skew
   * - SLVT share
     - 9.3%
     - 9.3%
     - make vt-share
   * - power
     - 103.57 mW
     - 103.57 mW
     - signoff power (estimate)
   * - static IR drop
     - 0.80%
     - 0.80%
     - signoff ir (estimate)

Two changes in the project's own checks
---------------------------------------

The hand-off SDC named one reference pin a clock for both corners, the
register whose arrivals came nearest to those of the registers that sign-off
takes at the mean arrival at SS and at FF. On the layout of release 1.1 the
best such pin lay within 0.6 ps of both. The ECO moved the mean core_clk
arrival by 0.05 ps (251.235 to 251.286 ps at SS), sign-off took other
registers, and the best common pin lay 1.45 ps off, over the check's
tolerance of 1 ps (1,005 differences in 4 runs). A timer port delay keeps one
reference pin for its maximum and minimum budgets alike, which use the late
and the early arrival, so a pin for each could not be given either (a trial
gave 2.1 ps). The hand-off constraints are therefore written for each mode
and corner, with the pins that the corner took, and the comparison gave
0.0000 ps. The views check and its bad copies follow the four files.

The four-state reset check counted scan_out as a control output. On a
stitched netlist scan_out carries the last flop of each chain, which need
not be reset, so the check failed on the ECO's final netlist (and would
have on release 1.1's, where it ran on the synthesized netlist only).
scan_out left the list. Its vector was one bit short, so out_valid had not
been judged before; it is now. A copy without the reset of s_axi_bvalid
still fails.

The grid trial's bad abstracts were edits of release 1.0's coordinates and
no longer changed the abstract. They now find their strap in the abstract,
and ``make eco-grid-trial-bad`` refuses all four again.

Time
----

The ECO stage, from the routed database of release 1.1 to the ECO's GDS,
took 29 s; the layout of release 1.1 from synthesis to GDS took 189 s, on
the same 8 threads. The ECO's sign-off took about 14 minutes, the same as
the release's.

Not run
-------

* The patched testbench at T = 4 and 5, and in the four-state simulator.
* The release 1.1 layout's own checks and view checks: ``make signoff``
  runs them on the ECO layout only, whose views are the hand-off; release
  1.1 keeps its sign-off, equivalence, scan shift, cells by unit and worst
  paths, and only its abstract is written, for the pin comparison.
* No constraint patch was needed: the new paths have a full core_clk period
  and no exception touches them.
* Reset-port model arcs were not remeasured (as in release 1.1).
