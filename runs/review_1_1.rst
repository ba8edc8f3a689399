Review of the release 1.1 layout
================================

The third attempt on the cells that the layout adds (Cells that the layout
adds, run record) took release 1.1 from 55,610 to 54,809 placed cells. It
also raised the SLVT share from 4.8% to 9.3% and the worst clock pin slew
from 48.5 to 52.0 ps, both within their targets. A tree of 17 repair buffers
on one net of synthesis, in both cuts, was not looked into. This record
measures the causes of those three on the released layout, which release 1.2
keeps as it is. What it finds goes to a later release. No RTL, constraint or
flow script was changed for it.

Two builds were read, both from the same synthesis (52,317 cells):

============  ==============================================  ======  ==============
Build         Source                                          Cells   Sign-off setup
============  ==============================================  ======  ==============
release 1.1   make release of commit 19739c0                  54,809  +36.3 ps
first cut     make release of d9e2be4, released as 0fe3f1f    55,610  +39.1 ps
============  ==============================================  ======  ==============

The first cut was not built again. An existing build was taken whose stage
keys match every flow input of commit 0fe3f1f (``flow/*.tcl``,
``flow/config.mk``, ``tools/tools.mk``, the constraints and the netlist) and
whose sign-off report gives the first cut's figures (55,610 placed cells,
setup +39.1 ps, hold +7.7 ps). Its stage layouts, logs and sign-off
parasitics were copied to ``build/first_cut``. Those of the release run went
to ``build/flow`` and ``build/signoff/full/parasitics``.

Measurement
-----------

.. code-block:: sh

   make unit-cells
   make unit-cells FLOW_DIR=build/first_cut/flow UNIT_CELLS_DIR=build/first_cut/size
   make review
   make review REVIEW_NAME=first_cut REVIEW_FLOW=build/first_cut/flow \
     REVIEW_SPEF=build/first_cut/signoff/full/parasitics \
     REVIEW_UNITS=build/first_cut/size/cells/placed_cells.csv
   make review-bad

``make review`` (``mk/review.mk``) writes under ``build/review/NAME``:

``review-vt``
   ``scripts/vt_slack.tcl`` reads the final layout in the open timer at SS in
   func with the sign-off SPEF and writes the worst setup slack through every
   standard cell. ``scripts/vt_stages.py`` then compares the flavor of each
   cell, by name, from the synthesized netlist through the floorplan,
   placement, tree, route and final layouts to both ECO rounds. A cell that
   changes flavor was swapped by that stage, a new name was added by it. The
   SLVT cells of the last layout are counted by the stage that made them
   SLVT, by unit (the cell list of ``make unit-cells``) and by slack.
``review-clock-pins``
   ``scripts/clock_pin_cause.tcl`` takes the five worst clock tree pins at
   SS in func, as ``make clock-slew`` reads them, and a list of named pins,
   and gives for each the net, its loads, pin and wire capacitance from the
   SPEF, the driver with its input and output slew, and the distance from
   the driver.
``review-reset-net``
   ``scripts/net_tree.py`` follows a net through buffers in the synthesized
   netlist, the placement and the final layout, and gives the driver, the
   buffers, the load pins by master and by unit, the registers one gate
   behind them and the box that holds them.

A missing file, a DEF cut short, a net or pin that is not in the layout, or
a cell of the last layout without a unit fails the target. ``make
review-bad`` shows the three scripts refusing such inputs::

   ok short: FAIL: build/review/bad/short.def has no END DESIGN line, so it was cut short
   ok missing net: FAIL: no driver of net no_such_net in build/flow/final/wasaga_iqc.def
   ok missing pin: FAIL: no pin no_such_buffer/A in this layout FAIL: a named pin is missing from wasaga_iqc.def

SLVT share
----------

=========  ======================  ======================
Stage      First cut               Release 1.1
=========  ======================  ======================
synthesis  4,104 (7.84%)           4,104 (7.84%)
placement  4,665 (8.67%), +561     4,666 (8.69%), +562
tree       2,674 (4.82%), −1,991   5,181 (9.47%), +515
route      2,675 (4.82%), +1       5,095 (9.31%), −86
final      2,675 (4.81%)           5,095 (9.30%)
=========  ======================  ======================

The floorplan, fill and both ECO rounds change no flavor in either build.
Synthesis already maps 4,104 cells to SLVT. Placement adds about 560 in
both: the flow's port buffering inserts its 210 port buffers as SLVT, which
later stages swap back to LVT but for 11, and design repair swaps 379 cells
to SLVT, 332 of them inverters. The
two builds part at the tree stage, where setup repair after the tree is the
step that swaps flavors (the tree stage's hold repair resized 1 cell in the
first cut and 36 in release 1.1)::

   stage        cells   SLVT   share  to SLVT from SLVT new SLVT gone SLVT    net
   tree         55521   2674   4.82%      470      2474       93        80  -1991    (first cut)
   tree         54720   5181   9.47%     2036      1606       88         3   +515    (release 1.1)

The repair's own log (``4_1_cts.log``) gives the same picture::

   first cut:   [INFO RSZ-0051] Resized 12482 instances: 2726 up, 0 up match, 1631 down, 8125 VT
   release 1.1: [INFO RSZ-0051] Resized 8942 instances: 2348 up, 0 up match, 806 down, 5788 VT

In the first cut the repair sized first and left 26 ends short of its aim,
then added 758 buffers and rebuilt 93 cones of logic, and swapped 2,474
cells from SLVT back to LVT on the way. The final layout keeps 1,908 of the
4,104 SLVT cells of synthesis. In release 1.1 the repair was told to skip
buffering and rebuilt logic. Its sizing pass left 9 ends short, it still
added 195 buffers (the setup repair buffers of the third attempt's table),
and it swapped 2,036 cells to SLVT and only 1,606 back, so 2,790 of the
SLVT cells of synthesis stay. The third attempt's change to setup repair
(trial E3, kept in F1) therefore raised the share, not the hold cells or
the scan enable tree. Why the repair's passes chose so was not traced inside
them, since the stage leaves one layout. The log suggests that the buffers
of the first cut bought slack on the worst paths that sizing alone had to
find by swaps to SLVT.

SLVT cells of the final layout by unit and by the stage that made them SLVT:

======================  ============================  ============================
Unit                    First cut: synth, tree, all   Release 1.1: synth, tree, all
======================  ============================  ============================
solver                  988, 306, 1,296               1,513, 1,076, 2,612
correlation array       761, 153, 926                 1,065, 822, 1,923
corrector               80, 30, 164                   89, 40, 183
buffers                 12, 5, 143                    15, 18, 161
other units and ports   67, 69, 146                   108, 94, 216
all                     1,908, 563, 2,675             2,790, 2,050, 5,095
======================  ============================  ============================

The column all also counts the cells made SLVT by placement and routing. The
solver and the correlation array hold 4,535 of the 5,095. The masters
made SLVT after synthesis are mostly INV (604), AO32 (407), FA (239), AO222
(160) and XOR2 (121). By the setup slack through them on the routed layout
at SS:

==========================  =====  ======  ======  =======  ======  =======  ======
Cells                       <25    25-50   50-100  100-200  >=200   untimed  all
==========================  =====  ======  ======  =======  ======  =======  ======
LVT, release 1.1            117    210     4,558   6,567    37,961  301      49,714
SLVT, release 1.1           43     278     3,394   1,046    317     17       5,095
of them made by the tree    9      39      1,363   592      32      15       2,050
SLVT, first cut             33     72      1,849   357      306     58       2,675
==========================  =====  ======  ======  =======  ======  =======  ======

Two thirds of the SLVT cells lie on paths with 50 to 100 ps of setup slack at
SS, against 9% of the LVT cells, so they sit on the slower paths of the
layout, though not on the worst (+36.3 ps). The sign-off leakage rose from
2.38 to 2.52 mW (power estimate of each build's sign-off). The share is a
third of the 28% limit, so nothing is needed for release 1.2. A later release
that wants the leakage back would add a power recovery pass after the
global-route repair, which swaps cells with slack to spare back to LVT, and
judge it by the share and the setup slack of the routed layout.

Worst clock pin slew
--------------------

===================================  ===============  ===============
Pin at SS, func                      First cut        Release 1.1
===================================  ===============  ===============
clkbuf_3_0__f__010604_/A (BUFx16f)   46.6 ps          52.0 ps (worst)
clkbuf_0_core_clk/A (root)           48.5 ps (worst)  42.3 ps
root buffer of core_clk              BUFx24           BUFx12
sizes raised after the tree          24               13
===================================  ===============  ===============

The worst pin of release 1.1 is the input of one of six BUFx16f buffers on
the top net of the solver's gated tree. The solver's clock gate drives one
BUFx24 beside it, and that buffer drives the six third-level buffers over
118 x 36 um::

   pin clkbuf_3_0__f__010604_/A (BUFx16f_ASAP7_75t_L): slew 52.0 ps
     net clknet_0__010604_, 6 loads, pin load 9.74 fF, wire 25.20 fF, loads over 118.0 x 36.0 um
     driver clkbuf_0__010604_/Y (BUFx24_ASAP7_75t_L), input slew 32.0 ps, output slew 37.8 ps, 86.0 um from the pin (Manhattan, origins)

In the first cut the same net read::

   pin clkbuf_3_0__f__010604_/A (BUFx16f_ASAP7_75t_L): slew 46.6 ps
     net clknet_0__010604_, 6 loads, pin load 9.74 fF, wire 22.61 fF, loads over 103.0 x 36.0 um
     driver clkbuf_0__010604_/Y (BUFx24_ASAP7_75t_L), input slew 33.7 ps, output slew 36.0 ps, 73.0 um from the pin (Manhattan, origins)

The wire sets this slew: 25.2 fF of wire against 9.7 fF of pins, and 14 ps
between the driver's output and the far pin. The driver is already a BUFx24,
the largest that the sizing pass after the tree takes, so that pass could do
nothing for it. The placement of release 1.1, moved by the third attempt's
scan enable tree, put the far one of the six buffers 13 um further from the
gate, with 2.6 fF more wire, and the pin rose by 5.4 ps. The first cut's
worst pin was the root's input. There the sizing pass had made the root a
BUFx24, whose larger input pin on the port's wire read 48.5 ps. In release
1.1 the root stayed a BUFx12 and reads 42.3 ps. So the worst figure moved
from the root to the solver's tree, and rose by 3.5 ps.

A later release would place a top-size buffer at the centre of its loads
rather than at its gate, or split such a net under two buffers fed from the
gate, in the same pass after the tree. Either must still meet the insertion
and skew targets, which was not tried. A placement region that holds the
solver's registers together would shorten the net as well.

The reset net
-------------

The largest tree of design repair, 17 buffers under an INVx2 that drives
405 loads, is the core_clk domain's synchronous reset::

   net _010972_: driver _057747_ (INVx1_ASAP7_75t_L, pin Y)
     the driver's input _008456_ comes from u_core_reset.sync_q$_SDFF_PP1_ (DFFHQNx2_ASAP7_75t_SL, pin QN)
     405 load pins on 359 cells, through 2 buffers
     buffers: BUFx24 2

That is the synthesized netlist. In the final layout the same net reads::

   net _010972_: driver _057747_ (INVx2_ASAP7_75t_L, pin Y)
     405 load pins on 359 cells, through 18 buffers
     buffers: BUFx10 2, BUFx12f 2, BUFx2 6, BUFx3 2, BUFx4 3, BUFx5 1, BUFx6f 2
     load pins: OA211x2.C 100, AO332x1.B2 90, OA21x2.B 34, AO32x1.A1 30, AO32x1.B1 28, ...
     registers one gate behind the loads: 320
     load pins by unit: register file 125, corrector 101, update and convergence 73, solver 48, buffers 30, ...
     loads within x 46.2 to 172.0 um, y 12.4 to 138.5 um (half perimeter 252 um), driver at (69.1, 135.8)

The register's own output, the complement, reaches 148 pins through 9
buffers, the inverter's input among them (corrector 45, register file 39,
update and convergence 29, solver 14, and others), over a half perimeter of
171 um.

The signal is core_srst_n, the srst_n output of the reset synchronizer
u_core_reset (``rtl/wiq_reset_sync.sv``). One register, sync_q, samples the
released asynchronous reset, so that every synchronous reset of the
core_clk domain asserts and releases on the same edge. The top level passes
it to the core_clk units, which use it as a synchronous reset. Synthesis
keeps the one register, as the project's register policy asks, and folds
the reset into the gate ahead of each data pin, in whichever polarity suits
that gate. In the stage netlist ``stages/mapped.v`` the reset is still the
one signal u_core_reset.sync_q, read in 371 assignments without a buffer or
an inverter. The cells appear in the written netlist. The kit's flop gives
only QN, so an INVx1 makes the true polarity for its 405 readers, and
synthesis hands each polarity over as a tree of BUFx24 (two and one), which
placement is expected to rebuild. Global placement removed all 48
buffers of synthesis (``3_3_place_gp.log``: Removed 48 buffers), and design
repair then built the tree for slew and capacitance (``3_4_place_resized.log``:
Inserted 833 buffers in 619 nets, 17 of them under the inverter, which it
sized to INVx2). The first cut has the same tree (405 pins, 17 buffers at
placement).

The two polarities take 27 buffers in the final layout (18 and 9). The
worst core_clk to ctl_clk path starts at sync_q and passes four of them,
141 ps (Worst paths of the signed-off layout, run record). The setup slack
through every one of the 27 is 226 ps or more on the routed layout at SS.

A later release would give the synchronous reset one copy of sync_q per
unit, or per region of the floorplan, each sampling the same released
asynchronous reset, so that every copy still asserts and releases on the
same edge. Each copy is then placed by its own few dozen loads and gets its
own small tree, and each joins a scan chain. The copies are written in the
RTL, where the register policy keeps them and the equivalence checks can
pair them. The specification's reset behaviour does not change. Whether the
corrector's and the register file's data registers need the synchronous
reset at all is a question for the specification, not for the layout.

Failed and unchecked
--------------------

* The figure of 385 pins given for a reset inverter was not found in these
  builds. Traced through buffers, the inverter reaches 405 pins on 359 cells
  and sync_q's own output 148 pins; 320 to 325 registers lie one gate behind
  the inverter's loads.
* The first cut was read from an existing build, checked by its stage keys
  and its sign-off figures, not rebuilt from a scratch clone.
* The tree stage's setup and hold repair share one layout, so the split of
  its swaps between them rests on the repair log (hold repair resized 36
  cells in release 1.1 and 1 in the first cut).
* Slack through each cell was read at SS in func only, on the sign-off
  SPEF. Whether each SLVT cell is needed on the routed layout was not tried,
  and no power recovery pass was run.
* The clock pins were read at SS in func; the sizing pass's own view (the
  placement estimate after the tree) was not read again.
* None of the changes named for a later release was tried.
