Release 2.0
===========

Release 2.0 of wasaga_iqc is an all-layer revision at the frozen outline
(216.162 x 146.88 um) with the pins of release 1.4. Its RTL, revision 0x04,
holds the statistics clear of revision 0x02 and the lane cause of revision
0x03, now written into ``rtl/``, and closes the known limit of release 1.4:
each lane marks the first sample that it writes after a dropped or
misframed sample, the mark travels through the FIFO as a 33rd bit of the
word behind the Gray write pointer to an issue bit on core_clk, and a marked
sample taken by the raw capture of the antenna under capture discards the
block with the lane cause, its first raw sample included (Specification,
Release 2.0). The lock and event terms of revision 0x03 are gone, and ID
reads revision 0x04. Spare cells, spare scan flops among them, are placed by
the base flow after global placement and before scan stitching and the
clock tree.

Release 2.0 is commit 34d042c. It was cloned into an empty folder and
built and judged on the machine's 15 cores::

   make release    3634 s   synthesis to GDS (277 s), the sign-off run
                              with the release bars (839 s) and every
                              project script of make signoff

The release run's verdict line, and the end of ``make release``::

   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff failed: none
   make release failed: none

CI passed on a clean clone of commit 14a3dc7, before the last two layout
and script changes of the release (the M7 bands act after placement, where
CI stops): 29 steps, 0 failed, in 1023 s on four pinned cores. The landing
commit's CI run is given in the README.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Commit
     - Change
     - Reason
   * - 26c3709
     - the patches of releases 1.2 and 1.4 applied to ``rtl/``, ``tb/``
       and the unit benches in their build order (statistics clear and
       revision 0x02, lane cause and revision 0x03)
     - the ECOs of releases 1.2 and 1.4
   * - 7694514
     - the write side of each lane sets a pending mark on an overflow or a
       frame error while locked and writes it with the next sample; the
       FIFO grows to 8 x 33 flops; the scheduler registers the mark as
       ``issue_mark``
     - the known limit of release 1.4
   * - fade6aa
     - the capture sequencer discards a block whose raw capture takes a
       marked sample, x[0] included; the lock level and event terms and
       their ports leave the sequencer and the estimator
     - the known limit of release 1.4, review R2-1
   * - 2ad8a7f
     - ID revision 0x04
     - software tells the parts apart

Synthesis gives 52,554 standard cells and 9,872 registers, 23 cells and 37
registers over the same script on revision 0x03: 32 FIFO bits, 4 pending
registers and the issue bit (review R2-4). The equivalence checker proves
the placed and the final netlist equal to the RTL (``make equivalence``,
``make equivalence-final``: EQUIVALENT).

The bench
---------

The top-level testbench keeps every run of release 1.4. Every ID check
expects revision 0x04. lane_fault now ends a block of a lane that loses
lock by the silent cause or by the mark after relock (review R2-4). pre_arm
puts each fault 0 to 40 core_clk cycles before an arm at tx_offset 0 at T =
3, with every lane's FIFO backed up, and fails on a kept block with a gap
among its raw samples, on a discarded block whose marked sample was read
before the capture opened, and on a kept block whose marked sample was
taken. It prints one line an offset, with the cycles after the opening at
which the last missing sample was due and the marked sample was read:

.. list-table:: Run pre_arm of the release run (cycles before the arm)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Fault
     - Discarded, gap among the raw samples
     - Discarded, sound block (x[0] marked)
     - Kept, gap read before the capture
   * - overflow
     - 0 to 32, 34, 35
     - none
     - 33, 36 to 40
   * - frame error
     - 0 to 17
     - 18 to 23
     - 24 to 40

No block is kept with a gap. The sound blocks discarded cost one block each
and are listed in the specification. The same offsets came out at T = 6 and
in the four-state simulator. The revision 0x03 RTL, kept as a patch in
``tests/cases/revision_03``, fails pre_arm in 13 blocks kept with a gap, at
a frame error 17 cycles before the arm and at overflows 9 to 20 cycles
before it, where the run stops at the bench's limit of 20 failures (``make
bench-revision-03``).

The lane unit bench checks the mark of every word read through overflows,
frame errors and relocks, a lane reset with a marked word queued and the
core reset alone, and refuses a copy that marks overflows only and one that
keeps the mark beside the FIFO, so that it is lost across a full FIFO
(``make unit-lane``). The capture sequencer's unit bench places the mark on
x[0], on x[2047], before the capture opens, on another antenna, after the
raw buffer is full and with the arm, and refuses a copy that ignores the
antenna, one that skips x[0] and one without the mark term (``make
unit-sequencer-bad``). ``make assertions-bad`` shows the two assertions of
the mark each stopping a copy with the fault it guards. The bad copies of
the release 1.2 and 1.4 unit benches now run on ``rtl/``.

Coverage of the release run: lines 100%, branches 99.3%. Mutants: 93.3% of
all caught and 95% of control, with the survivors of release 1.1 (15, 27
and 90); no drawn mutant fell in the mark logic.

Spare set
---------

The base flow places 93 clusters, 1,615 cells and 185.65 um2, after global
placement and before scan stitching and the clock tree, each cluster in the
free sites nearest its point, locked and kept from every repair, resize and
buffer removal (``flow/spares.tcl``). Each uniform cluster holds the 16
cells of release 1.3 and one SDFHx1; each mask cluster holds 8 AND2x2, 4
NAND2x1, 4 INVx2, a TIELOx1 and two SDFHx1. ``make spares-list``::

   area                 kind     clusters  cells cell_area_um2  flop
   band                 edge           16    272         31.73    16
   band                 grid           16    272         31.73    16
   channel_north_0..2   channel     2 each  34 each    3.97 each  2 each
   channel_south_0..2   channel     2 each  34 each    3.97 each  2 each
   estimation_control   mask            9    171         18.50    18
   register_file        mask            8    152         16.45    16
   west                 grid           32    544         63.45    32
   all                  all            93   1615        185.65   110

The spare flops take their clock from core_clk leaves of the tree, their
scan enable from scan_en and their scan input from the chain, and their
data input from their cluster's tie-low net. The stitcher takes them into
the core_clk chains with the other flops, and ``make scan-shift-final``
passes through all 13 chains (1,057 or 1,058 flops on each core_clk chain,
155 on ctl_clk, 342 on each lane clock). ``make spares-reach``::

   clusters             registers clusters  largest   over
   uniform                   9872       76    17.88      0
   register_file              276        8    11.14      0
   estimation_control         431        9    13.59      0
   PASS: every register of the register file and the estimation control within 20.00 um of a mask cluster

``make spares-check`` passes (1,615 spare cells as planned and placed) and
refuses each of its ten faulty copies, among them a barred scan flop in
place of the SDFHx1 (review R2-3); ``make spares-kept`` finds every spare
locked and kept from change in the final database. The spare cells are
counted apart from the logic in ``make unit-cells``.

Layout
------

The floorplan, pin, grid, placement, tree and repair scripts of release 1.1
ran on the new netlist at the frozen outline. Two changes followed from the
first layouts of this release.

The first layout placed mask clusters by a mean-distance clustering of
each unit's registers, and the count search ended at 9 clusters for the
register file and at its cap of 24 for the estimation control (109
clusters, 142 spare flops, 1,919 spare cells): a few registers of each unit
lie far from the rest, and the clustering balanced the mean, not the
largest distance. A greedy cover of the registers within the 14 um aim,
each point then moved to the centre of its registers, reached every
register with 8 and 9 clusters (93 clusters, 110 flops, 1,615 cells,
185.7 um2).

On that layout ``make views`` refused the abstract: the router had put an
M7 jog of one scan link (net _004868_, at x = 123.98 um by the south edge)
within 0.072 um of a VDD strap, in the opening that the abstract cuts round
each supply pin for the chip's grid. Obstructions on M7 now cover that band
round each of the 40 supply pin shapes before global routing
(``flow/supply_clearance.tcl``, 160 rectangles). The sign-off runs of the
two layouts gave setup at SS of +37.3 ps and +28.6 ps and hold at FF of
+7.5 ps and +7.0 ps; the layout with the bands is the release.

.. list-table:: Release 1.4 against release 2.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Release 2.0
     - From
   * - placed standard cells
     - 56,426 (1,514 spare)
     - 56,780 (1,615 spare)
     - signoff size
   * - synthesized cells, registers
     - 52,531, 9,835
     - 52,554, 9,872
     - signoff size, rtl
   * - setup, func at SS / shift at SS
     - +36.3 / +568.1 ps
     - +28.6 / +584.9 ps
     - signoff slack
   * - hold, func and shift at FF / func at SS
     - +6.6 / +24.7 ps
     - +7.0 / +17.4 ps
     - signoff slack
   * - core_clk insertion / skew, SS
     - 258.0 / 39.6 ps
     - 288.9 / 51.3 ps
     - make clock-report
   * - largest lane clock insertion, SS
     - 132.2 ps (rx_fclk0)
     - 127.7 ps (rx_fclk0)
     - make clock-report
   * - clock slew, worst tree pin at SS
     - 52.0 ps
     - 49.9 ps
     - make clock-slew
   * - lane spread, worst
     - 1.7 ps
     - 1.4 ps
     - make lane-skew
   * - SLVT share
     - 9.0%
     - 9.1%
     - make vt-share
   * - power, workload at TT
     - 103.6 mW
     - 104.1 mW
     - signoff power
   * - IR drop, VDD at SS
     - 0.80%
     - 0.85%
     - signoff ir
   * - utilization with / without spares
     - 57.6% / 57.1%
     - 57.8% / 57.2%
     - make vt-share, spares-list
   * - wire length, vias
     - 344,439 um, 546,052
     - 354,565 um, 553,894
     - signoff routing

Sign-off
--------

``make release`` ran the sign-off command once, with ``--release`` and 12
threads; the report gives the release flag set and nothing left out. Its
checks, in the order that they ended::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       40 of 40 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          27 of 27 items passed
   PASS  power        8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_update_cycles=6619 bench_corrector_msps=1125 synth_cells=52554
     die_area_um2=31750 core_area_um2=30200 cell_area_um2=8883.4 wire_length_um=3.5457e+05
     power_mw=104.06 period_ns=0.8889 setup_slack_ns=0.028629 hold_slack_ns=0.007025
     timed_endpoints=41525 exceptions=14 excepted_endpoints=744 max_delays_ns=0.8889
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks frozen, rebuilt, antenna, levels and faults had nothing to
judge: the configuration freezes nothing and lists no rebuilt view and no
fault, the kit has no antenna rules and the block holds no hardened
partition. The worst setup path runs inside the solver's multiplier
(r_a[18] to m1_high[31]), the worst hold path from s_axi_awaddr[2] to its
AXI register. The record check compared the figures with
``runs/signoff.csv``, which ``make signoff-record`` wrote on the same
layout, and the routed DEF and netlist of the release build are byte for
byte those of that run (DEF sha256 9e6209ad3751ca13...).

Every project script of ``make signoff`` then passed on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make equivalence-final``
     - EQUIVALENT (exit 0), the final netlist against the RTL of revision
       0x04, scan_en held at 0
   * - ``make scan-shift-final``
     - SCAN SHIFT PASS, 13 chains, every shift delay equal to its flop count
   * - ``make unit-cells``
     - cells by unit, the 1,615 spare cells in a row of their own
   * - ``make worst-paths``
     - every selection finds paths in both modes at SS and FF
   * - ``make own-checks``
     - 6 passed: lane skew (1.4 ps worst), clock report (core_clk 288.9 /
       51.3 ps at SS), clock slew (49.9 ps at SS), SLVT share (9.1%),
       four-state reset check, latency (11 cycles)
   * - ``make check-views``, ``check-handoff-sdc``, ``check-model-arcs``
     - pass; model arcs within 3.0 ps of the layout in both modes at SS and
       FF
   * - ``make grid-trial``
     - pass
   * - ``make pin-table-compare``, ``pin-table-compare-bad``
     - 247 pins and 285 shapes equal to release 1.4; a LEF with out_valid
       moved refused
   * - ``make spares-check``, ``spares-check-bad``
     - 93 clusters and 1,615 spare cells as planned and placed; ten faulty
       copies refused
   * - ``make spares-list``, ``spares-reach``, ``spares-reach-bad``
     - 1,615 cells listed; every register of the two units within 20 um of
       a mask cluster; the moved clusters and a missing layout refused
   * - ``make spares-kept``, ``spares-kept-bad``
     - 1,615 spares locked and kept, 93 tie nets kept; a freed spare
       refused

The sign-off command printed these notes against passing checks:

* coverage: 1 of 779 points left out in wiq_estimation_control, whose
  sequencer state takes only its six codes from reset on; 42 points in
  constant code not counted.
* mutants: survivors 15 (residual buffer), 27 and 90 (solver), as in
  release 1.1.
* rtl: not a full proof, 90 of 30,658 compare points rest on 20,000 random
  cycles (the high slices of the solver's multiplier).
* equiv: compared only with scan_en = 0; the scan outputs not compared.
* lvs: the kit has no LVS deck, so the stream's metal and vias were traced
  to the cells' pins and no device was extracted.
* drc: 34,093 markers in 15 rules that stock blocks break too, not judged;
  the deck ran on 66 of the die's 330 windows.
* crossings: structure only (Gray coding, pulse widths and the data's
  stability are left to the bench); an input timed against a clock is taken
  as synchronous unless a crossing entry names it.
* slack and corners: one set of RC rules serves the slow and the fast
  corner; paths through fakeram_256x64 are estimates; mode shift was not
  searched for paths other than the chains; core_rst_n and ctl_rst_n are
  timed by set_max_delay alone.
* power and ir: activity from a run without cell delays, so glitch power is
  left out; the SRAM's power is what its Liberty states; static drop with
  ideal supplies over the 20 M7 pin shapes of each rail.
* electrical: neither Liberty nor the SDC limits fanout; nets with a
  non-default rule held to the LEF's spacing.

What was not run
----------------

* The pre_arm run covers T = 3 at tx_offset 0 with every FIFO backed up (and
  the same at T = 6 and in the four-state simulator); other offsets were not
  measured.
* The testbench does not place ctl_rst_n alone against the mark, nor a lane
  reset with a marked word queued at the top level (the lane unit bench
  does). Two register writes cannot make a lane hold as short as its
  4-cycle minimum.
* The cause of the 30 ps rise in core_clk insertion was not traced.
* ``make equivalence-final-bad`` and ``make test-views`` were not run on
  this layout; the view checks themselves passed.
* Releases 1.2 to 1.4 were not rebuilt from their commits for this release;
  ``signoff lock`` passes at each of their commits and fails at those of
  releases 1.1 and 1.0.

.. image:: wasaga_iqc_route.png

The routed layout of release 2.0, drawn with its placement density (``make
route-picture``).
