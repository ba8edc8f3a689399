Release 1.3
===========

Release 1.3 of wasaga_iqc adds spare cells to the routed database of
release 1.2, so that a fix found after the base layers are made can be made
in the metal and via layers alone. Release 1.2 (commit 6e52c66) had none, so
any later fix would have needed new cells and a new set of base masks. The
function and the ID revision 0x02 are those of release 1.2, and every start
cell, wire, port, pin, the outline, the clock tree and the scan chains are
kept (Specification, Release 1.3).

Release 1.3 is commit e393df1. It was cloned into an empty folder and built
and judged on 8 threads, with the layouts timed on their own before the
release run, which found them built and went on from them:

.. code-block:: sh

   make handoff        # release 1.1 layout, synthesis to GDS: 215 s
   make eco-final      # the ECO of release 1.2 on it: 31 s
   make spares-final   # the spare stage on the ECO, plan to GDS: 60 s
   make release        # 119 minutes

``make release`` ran ``make signoff``, which signs off in turn the release
1.1 database with its own configuration (with its equivalence, scan shift,
cells by unit and worst paths), the release 1.2 ECO with its own (with its
new paths, its equivalence and the refusal of a patch with one gate left
out, and its scan shift), and the spare layout with its own. On the spare
layout it then ran the stage's changes against the goals and a copy with a
spare fewer, the equivalence with the patched RTL, the scan shift, the
project's own checks, the spare check with its two bad layouts, the spare
list, the hand-off views and their checks, and the pin comparison with
release 1.1. The release bars of all three configurations followed on the
same build. Every step passed. The spare layout's DEF is byte for byte that
of the build that recorded ``runs/signoff.csv``, and the routed DEF of
release 1.1 is the one of release 1.2 (sha256 1bed07d9...). CI (``.ci/run``)
passed on a clean clone of the same commit: 29 steps, 0 failed, in 915 s on
four cores.

The plan
--------

``spares/plan.tcl`` reads the release 1.2 database and finds by query the
core, the twelve SRAMs, the halo that the rows keep from them (2.016 um), the
six channels between the SRAM columns of a pair, the 40 strap stacks of the
lowest vertical supply layer (M5, whose vias reach the rails) and the
registers of the register file and the estimation control. It writes one
line per cluster (``build/spares/plan.csv``). Each grid point stands midway
between two strap stacks, clear of their vias.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Kind
     - Clusters
     - Where
     - Cells
   * - grid
     - 54
     - 4 x 9 west of the SRAMs (18.4 x 15.8 um pitch), and the two inner
       rows of a 9 x 4 grid in the band between the SRAM rows (15.4 x
       17.5 um)
     - uniform: 16 LVT cells, 31 inputs on the cluster's TIELOx1
   * - edge
     - 18
     - the outer rows of the band's grid, 1.08 um inside the band from the
       halos of the SRAM rows
     - uniform
   * - channel
     - 12
     - two on the centre line of each channel, at a quarter and three
       quarters of its 42 um height
     - uniform
   * - mask
     - 10
     - five at the k-means centres of the register file's 276 registers,
       five at those of the estimation control's 431
     - 8 AND2x2, 4 NAND2x1, 4 INVx2, TIELOx1

A uniform cluster holds 2 INVx2, a BUFx4, 2 NAND2x1, 2 NOR2x1, an AND2x2,
an OR2x2, a NAND3x1, a NOR3x1, an AOI22x1, an OAI22x1, an XOR2x1, a TIELOx1
and a TIEHIx1. Every master was found in the kit's LVT library and none
matches the flow's barred list. The plan gives 84 uniform clusters of 16
cells and 10 mask clusters of 17, 1,514 cells and 94 tie nets.

The stage
---------

``spares/place.tcl`` opens the release 1.2 database, removes the fill,
creates each cluster's cells and its tie-low net around its grid point with
every spare input on the net and every output open, and legalizes them
with every start cell locked. The routed wires stay as they are, so a spare
can short a wire with its own M1 or M2 shapes (the XOR2x1 has M2 pins) or
have a pin that no via can reach. The script therefore indexes the M1, V1
and M2 shapes of the routed nets, and moves every spare that comes within
spacing of them or has a pin without a free M2 track over it, trying
offsets of up to 30 sites and 6 rows from its first legal place with every
other cell locked, until none is left. The largest distance of a spare from
its cluster's point is 4.23 um (band_4_0). The rows are then filled again.

``spares/route.tcl`` reads the placed DEF into a scratch session, turns every
one of the 60,188 other nets into special wiring made of its own routed
shapes, and routes the 94 tie nets alone, globally and in detail, with no
violation left. ``scripts/splice_nets.py`` then replaces the 94 tie nets of
the placed DEF by their routed copies, after checking that the scratch
session placed every component as the placed DEF does, that every tie net
connects the same pins, and that no other net was routed there.
``spares/finish.tcl`` reads the spliced DEF into the final database and
writes the netlist and the stage's changes. Each step saves its database and
its key is the content of its inputs and settings. The first version of the
stage, which checked pin access alone, left 22 violations against the
XOR2x1's M2 pins, and one without any check left two OAI22x1 pins without
an access point (tools notes).

The stage writes its changes beside the goals of the spare configuration
(``make spares-changes``)::

   94 clusters: 12 channel, 18 edge, 54 grid, 10 mask
   cells added 1514, 1430 with a signal connection (goal 1430 to 1430), 149.2 um2
   tie nets 94, routed 94 (nets rerouted goal 94 to 94)

``make spares-changes-bad`` feeds it a copy with one spare fewer, which it
refuses (``FAIL: 1513 cells added, the plan has 1514``).

Frozen figures and rerouted nets
--------------------------------

The sign-off command's frozen check and goals on the spare layout, against
the routed DEF of release 1.2 that make builds::

   PASS  frozen       6 of 6 items passed     ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   PASS  goals        12 of 12 items passed
   figures: cells_added=1430 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=94 placed_cells=56426

The goals were set from the plan before the run. The command counts only
cells with a signal connection, so its cells_added leaves out the 84
tie-high cells of the uniform clusters, whose outputs are open in the base:
the goal is 1,514 - 84 = 1,430, and the placed-cell goal of 54,912 + 1,514 =
56,426 holds the tie-high cells too. nets_rerouted has the 94 tie nets as
both its least and its largest value, since no allowance is needed when
every other net is held.

``make spares-changed-nets`` reads both DEFs and lists every net that was
added, removed or whose wires changed. It ran on the build of this release
after ``make release``, with the script of the landing commit::

   60188 nets at the start, 60282 at the end: 94 added, 0 removed, 0 changed
   PASS: every added or changed net matches spare_*_tie_lo

No net other than a tie net was rerouted, so no clock net is among them,
and no sink's clock arrival changed. The hold slack is +6.643 ps at FF in
both modes, as in release 1.2. ``make spares-changed-nets-bad`` moves one
routed statement of the solver's gated clock root by 36 nm, which the script
refuses (``FAIL: clknet_0__010604_ was changed``).

The spare layout
----------------

``make spare-check`` reads the spare layout by query against the plan::

   Registers: 9835 flip-flops and 3 clock gates, the SRAMs left out.
   Spare and tie cells: 1514, 149.21 um2, with 2884 inputs on 94 tie-low nets, 94 of them with wires.
   clusters             registers  largest   over  register to cluster
   uniform                   9838    18.32      0  u_corrector.u_product_register.g_bit[494].g_flop.bit_q to west_1_6
   register_file              276    14.82      0  u_regfile.cfg_data[7] to register_file_0
   estimation_control         431    45.86      3  u_estimator.u_control.pivot_shift_q[0] to estimation_control_1
   largest cell distance from its planned point 4.23 um (band_4_0)
   PASS: 94 clusters, 1514 spare and tie cells as planned

Against the plan's aim, every standard-cell register lies within 18.32 um
of a uniform cluster (aim about 20 um; 18.3 um planned). The register file
reaches its mask clusters within 14.82 um. Three registers of the
estimation control lie beside the solver, away from the rest of the unit,
and are 20 to 45.86 um from its mask clusters; the uniform grid reaches them.
``make spare-check-bad`` refuses a layout with one spare input left off its
tie net (``spare input spare_band_0_0_and20/A is not on spare_band_0_0_tie_lo``)
and one without channel_north_1's two clusters (both reported missing, and a
read register of that channel over the 20 um bound).

The spare set by kind and area, from ``make spare-list``
(``build/spares/views/wasaga_iqc_spares_count.csv``)::

   area                 kind     clusters  cells  um2     inv  buf nand2 nor2 and2  or2 nand3 nor3 aoi22 oai22 xor2 tielo tiehi
   west                 grid           36    576  58.26    72   36    72   72   36   36    36   36    36    36   36    36    36
   band                 grid           18    288  29.13    36   18    36   36   18   18    18   18    18    18   18    18    18
   band                 edge           18    288  29.13    36   18    36   36   18   18    18   18    18    18   18    18    18
   channel_*            channel    6 x 2    6 x 32  6 x 3.24  4    2     4    4    2    2     2    2     2     2    2     2     2 (each)
   register_file        mask            5     85   6.63    20    0    20    0   40    0     0    0     0     0    0     5     0
   estimation_control   mask            5     85   6.63    20    0    20    0   40    0     0    0     0     0    0     5     0
   all                  all            94   1514 149.21   208   84   208  168  164   84    84   84    84    84   84    94    84

``make spare-reach``, run on the build of this release after ``make
release``, counts the bits that a metal-only per-bit mask or clear can reach
in each area: one two-input AND a bit (an AND2x2, or a NAND2x1 and an INVx2)
from the clusters within 20 um of the area's flip-flops, after a NAND3x1 for
the decode. Areas that lie close share spares, and "least" is the count near
the flip-flop of the area with the fewest::

   area                 flip-flops  mask uniform AND2x2 NAND2x1 INVx2   bits least
   register_file               276     9      14     86      64    64    150    15
   estimation_control          431    10      20    100      80    80    180     6
   west                       4972     9      40    112     116   116    228     3
   band                       4028     8      47    111     126   126    237     3
   channel_south_0..2   251/158/32     0       4      4       8     8     12   3/3/6
   channel_north_0..2   183/132/79     0     4/5/5  4/5/5  8/10/10 8/10/10 12/15/15 3/3/6

Sign-off
--------

All three configurations, in func and shift at SS, TT and FF::

   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own scripts on the spare layout, in the order ``make signoff``
ran them::

   cells added 1514, 1430 with a signal connection (goal 1430 to 1430)    make spares-changes
   FAIL: 1513 cells added, the plan has 1514                              make spares-changes-bad (refused, as it must be)
   Verdict: EQUIVALENT (exit 0)                                           make spares-equivalence
   SCAN SHIFT PASS                                                        13 chains, delay equal to flop count
   PASS: every lane within 50.0 ps at corner SS, TT, FF                   worst 1.7 ps, lane 3 rising, SS
   core_clk   SS   8360   258.0   350   39.6   80  pass                   make clock-report
   52.0 ps  clkbuf_3_0__f__010604_/A (BUFx16f_ASAP7_75t_L)                make clock-slew, SS, limit 60 ps
   PASS: SLVT is 9.0% of 56426 cells, within 28%
   RESET X PASS (patched RTL and the final netlist of the spare layout)
   corrector latency 11 cycles (limit 11), 2567 samples, shortest 11
   own checks: 6 passed, failed: none
   PASS: 94 clusters, 1514 spare and tie cells as planned                 make spare-check, and both bad layouts refused
   PASS: 1514 spare and tie cells listed                                  make spare-list
   views: PASS
   hand-off sdc timing: PASS, 4 runs the same within 1.0 ps               largest difference 0.0000 ps
   func SS: 538 arcs compared, worst -4.28 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   func FF: 538 arcs compared, worst -3.13 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   model arcs: 4 models checked, failed: none
   grid trial: PASS
   lef pins: PASS, 247 pins and 285 shapes equal, 216.162 x 146.880 um
   make signoff failed: none

On the release 1.1 and 1.2 layouts the same run gave their sign-off,
equivalence (EQUIVALENT; the patch without ack_rdata[1]'s gate
NOT-EQUIVALENT) and scan shift (SCAN SHIFT PASS), as in release 1.2.

The release bars, with ``--release``, on the same build::

   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release failed: none

All three reports give the verdict PASS with the release flag set and no
check left out. ``tb/pending`` is empty, and there is no ``signoff/pending``.

Every note that the sign-off command printed against a passing check of the
spare configuration, and what it means for the hand-off:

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
     - no fanout limit is judged; a tie-low net has 31 loads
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
       330 windows; 32,788 markers in 14 rules that stock blocks break too
     - the kit's limits, as in release 1.2 (32,549 markers there, on a
       layout with 1,514 fewer cells)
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
     - as in release 1.2: 15 and 90 are refused by the solver's unit bench
       copies, and 27 rests on the pivot property check

Release 1.2 against 1.3
-----------------------

The release 1.3 figures are from the run above, the release 1.2 figures from
the release run of commit 6e52c66 (Release 1.2, run record).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - From
   * - standard cells, placed
     - 54,912
     - 56,426 (1,514 spare and tie cells)
     - signoff placement
   * - cell area
     - 8,660.3 um2
     - 8,809.5 um2 (+149.2)
     - signoff placement
   * - utilization, routed
     - 57.09%
     - 57.58%
     - signoff placement
   * - setup, func / shift, SS
     - +36.3 / +568.1 ps
     - +36.3 / +568.1 ps
     - signoff slack
   * - hold, func / shift, FF
     - +6.6 / +6.6 ps
     - +6.6 / +6.6 ps (6.643 ps)
     - signoff slack
   * - core_clk insertion / skew, SS
     - 258.0 / 39.6 ps
     - 258.0 / 39.6 ps
     - make clock-report
   * - worst clock pin slew, SS
     - 52.0 ps
     - 52.0 ps
     - make clock-slew
   * - lane spread
     - 1.7 ps
     - 1.7 ps
     - make lane-skew
   * - SLVT share
     - 9.3%
     - 9.0% (the same SLVT cells among 1,514 more LVT cells)
     - make vt-share
   * - power, SS workload
     - 103.57 mW
     - 103.58 mW (leakage 2.519 to 2.532 mW)
     - signoff power
   * - static IR drop, VDD
     - 0.80%
     - 0.80%
     - signoff ir
   * - wire length, vias
     - 342,592 um, 541,143
     - 343,363 um, 545,641 (the tie nets)
     - signoff routing
   * - model arcs, worst difference
     - 4.14 ps
     - 4.28 ps
     - make check-model-arcs

What was not run
----------------

* No spare has been used: no metal-only fix was tried on this base, so the
  reach figures count cells, not a routed fix.
* The tie-high cells' open outputs and the spares' open outputs are checked
  by the spare check; the sign-off command's cells_added does not see the
  tie-high cells (its placed count does).
* The register distances are centre to centre and Manhattan; the wire that a
  fix would need is not estimated.
* The reach report (``make spare-reach``) and the changed-net comparison
  were added to ``make signoff`` after the release commit; they ran on the
  build of this release with the scripts of the landing commit.
* A rebuild of release 1.2 from its own commit was not run.
* The spare stage was not tried at another thread count; its placement and
  routing repeat exactly at 8.
