Cells that the layout adds
==========================

The release 1.0 layout holds 66,287 placed standard cells against 60,259
synthesized. This record measures the cells that the layout adds, by class
and by cause, and the flow changes that take the causes out: the hold
buffers, the repair buffers of placement and timing repair, the cells that
drive nothing, and the upper levels of the clock tree that set the worst
clock slew. Netlist, constraints, margins and targets are those of the
release. The layout of the last run holds 63,827 cells in 9,907.3 um2
against 66,287 cells in 10,082.9 um2.

Measurement
-----------

``make layout-cells`` reads a built flow folder and the sign-off command's
parasitics of its final layout, and writes only under
``build/layout_cells/NAME``:

.. code-block:: sh

   signoff run signoff/wasaga_iqc.toml -D flow_dir=build/flow --only slack,electrical --out build/signoff/release_1_0 -j 4
   signoff run signoff/wasaga_iqc.toml -D flow_dir=build/flow_final --only slack,electrical --out build/signoff/final_cells -j 4
   make layout-cells LAYOUT_CELLS_FLOW=build/flow LAYOUT_CELLS_SPEF=build/signoff/release_1_0/parasitics LAYOUT_CELLS_NAME=release_1_0
   make layout-cells LAYOUT_CELLS_FLOW=build/flow_final LAYOUT_CELLS_SPEF=build/signoff/final_cells/parasitics LAYOUT_CELLS_NAME=flow_final
   make test-layout-cells

``scripts/layout_cells.tcl`` runs in the open timer, one session a task, and
``scripts/layout_cells.py`` joins the tables into ``layout_cells.txt``. A
missing file, a session that does not end on its own PASS line, or a table
line of the wrong shape fails the target; ``make test-layout-cells`` shows
the joining script refusing a short line and a buffer that one mode lacks.

Hold buffers
   The worst hold path through each hold buffer, in each mode at FF on the
   sign-off parasitics, with the delay of the hold buffers on that path and
   the leaf buffers of both registers. A mode needs a buffer where its path
   misses the 8 ps margin once that delay is taken off. The stage that added
   a buffer comes from the stage layouts (tree, route and the two ECO
   rounds). A scan link is a path into SI, or into the scan leg of the mux
   of a reset flop; it crosses leaves where its two flops hang on different
   leaf buffers.

Repair buffers
   The repair steps name their buffers by step, not by reason, and the
   placer's repair writes no reason to its log. On the placed layout each
   tree of repair buffers is taken out in a scratch session: every load goes
   back onto the tree's root net, those behind an odd number of inverters
   onto one inverter at the driver, and the bare nets are timed on the
   placement estimate at SS. A net that breaks its capacitance or slew limit
   is put down to that limit, to many loads where its pin load outweighs its
   wire load and to a long wire otherwise. A slew miss counts only where the
   driver's inputs are within their limits (a register's clock alone), so
   that a slow edge from a bare net ahead is put down to that net. A net that
   breaks no limit but whose slowest edge is over half the 320 ps limit is
   put down to the allowance that design repair keeps for the wires to come
   (in the last run it put only 15 buffers on 12 nets below that). A net whose
   driver keeps less than 18.3 ps of setup slack with the buffers (the 5 ps
   margin and the 1.5% of the period that repair on a placement aims
   further) is put down to setup, and the rest to nothing at the legal
   placement. Later buffers are counted by stage from the stage layouts.

Cells that drive nothing
   Cells whose outputs reach no pin and no port, in each stage layout from
   the floorplan on, so that the first stage where a cell stands idle names
   where it came from.

The clock slew is ``make clock-slew`` on the same parasitics.

Release 1.0
-----------

Read from ``build/flow``, the build of the release run, with the parasitics
of a sign-off run of that layout (``build/signoff/release_1_0``: setup
+35.7 ps, hold +7.1 ps, as released).

Hold buffers
~~~~~~~~~~~~

========================  ==============  ====  =====  =======  =====  =====  =====  ========  =========
Endpoint group            func and shift  func  shift  neither  total  tree   route  ECO func  ECO shift
========================  ==============  ====  =====  =======  =====  =====  =====  ========  =========
scan links across leaves  1,282           0     0      345      1,627  986    635    6         0
scan links within a leaf  3               0     0      1        4      1      3      0         0
scan inputs               20              0     0      1        21     10     11     0         0
SRAM inputs               174             0     0      145      319    156    102    51        10
transmit inputs           125             0     0      2        127    93     34     0         0
AXI inputs                120             0     0      0        120    110    0      10        0
lane inputs               0               0     36     0        36     0      0      0         36
register inputs           47              2     0      330      379    54     323    2         0
all                       1,771           2     36     824      2,633  1,410  1,108  69        46
========================  ==============  ====  =====  =======  =====  =====  =====  ========  =========

The worst path through a buffer of three groups, func at FF::

   scan links across leaves: g_lane[0].u_lane.u_capture.rise_q[1]$_DFF_P_/QN to g_lane[0].u_lane.u_capture.high_q[4]$_DFF_P_/SI, slack 10.1 ps with 1 hold buffers of 11.9 ps, leaves lane0_capture_buffer (37.9 ps) to clkbuf_leaf_3_rx_fclk0 (46.1 ps)
   SRAM inputs: u_estimator.u_residual_buffer.word_q[3]$_DFFE_PP_/QN to u_estimator.u_residual_buffer.g_ram[3].u_sram.u_ram/wd_in[3], slack 15.2 ps with 1 hold buffers of 11.8 ps, leaves clkbuf_leaf_72__011729_ (136.6 ps) to clkbuf_leaf_10__011729_ (123.8 ps)
   transmit inputs: tx_data[29] to tx_data_q[29]$_DFF_P_/D, slack 24.3 ps with 3 hold buffers of 37.4 ps, leaves - (- ps) to clkbuf_leaf_22_core_clk (138.0 ps)

Scan links and scan inputs take 1,652 of the 2,633 buffers, and all but 4
of the scan-link buffers sit on links between two leaves. The two flops of a
link within one leaf share the whole clock path, and the link passes the
margin on its own wire. Across two leaves the clock paths part, and the 5%
derates of the parted branches and their skew take the slack below the
margin. The placement stitch cuts the core_clk flops into vertical bands and
runs a serpentine of 4 um columns through each, which crosses the round leaf
clusters of the tree at every column.

An SRAM input needs 50 ps of hold while its clock comes only 8 to 13 ps early
at FF, so the write data, addresses and enables need about one buffer each.
Transmit and AXI inputs count their 0 ns minimum delay from the early arrival
of the register nearest the mean, and the capturing register is timed late
with no common path to give back; each input needs 20 to 30 ps. The lane
inputs need one buffer each in shift alone, where their minimum delay is
0 ns from the lane's mean arrival. 330 buffers on register inputs pass the
margin without their own delay: global routing padded paths from the ungated
tree into the gated ones (the sequencer into the buffers, the control into
the solver), whose long upper nets read about 8 ps later there than they
extract. 824 buffers in all pass the margin without their own delay, 1,108
came from hold repair on global-route wires, and the ECO rounds were timed
on placement estimates (below).

Repair buffers
~~~~~~~~~~~~~~

On the placed layout, ``build/flow/orfs/results/asap7/wasaga_iqc/base/3_place.def``:

===========================  =======  =====  ======================================================================
Reason                       Buffers  Nets   Largest
===========================  =======  =====  ======================================================================
capacitance, many loads      737      25     scan_en from its port: 330 buffers, 6,815 loads over 357 um
capacitance, long wire       35       7      ``_018041_`` (INVx1): 6 buffers, 120 loads over 69 um, 28.5 fF of wire
slew, many loads             352      143    ``residual_buffer.pending_q[0]``: 55 buffers, 197 loads, 434 ps bare
slew, long wire              300      147    ``_025434_`` (OR2x2): 21 buffers, 151 loads over 181 um, 810 ps bare
slew over half the limit     939      541    ``_017927_`` (OR2x2): 6 buffers, 100 loads over 72 um, 375 ps bare
setup                        0        0
none at the legal placement  407      323    ``correlator.delay_q[2][31]``: 4 buffers, 25 loads over 21 um
all                          2,770    1,186
===========================  =======  =====  ======================================================================

2,735 of these are the placer's own (``rebuffer``), made inside
timing-driven global placement at an overflow of about 0.3 (the placer's
log: +245.7 um2, then +6.8 um2), long before the cells reach their places; 35 are
design repair after it. Of the nets that break no limit bare, none has its
driver within 18.3 ps of setup slack at the legal placement and 36 buffers
sit on drivers within 60 ps, so whatever timing they were placed for did not
survive the placement. Of the final 2,717, 2,508 date from placement and 209
from setup repair after the tree, which took out 298. scan_en takes 525: 330
on the port net and 195 on a tree that the placer hung on an inverter of
scan_en, for 11,040 SE pins and scan mux inputs.

Cells that drive nothing
~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ==========  =====  ===========================================================
Kind                     Idle since  Cells  Example
=======================  ==========  =====  ===========================================================
inverters of synthesis   placement   38     ``_073050_`` (INVx1) on ``net1228``
inverters of the placer  placement   9      ``rebuffer1271`` (INVx1) on ``net3328``
clock buffer             clock tree  1      ``clkbuf_3_0__f_rx_fclk1`` (BUFx8) on ``clknet_0_rx_fclk1``
=======================  ==========  =====  ===========================================================

No cell is idle at the floorplan. The placer's repair moved loads onto its
own inverter trees and left 38 inverters of synthesis, 36 of them on the
residual buffer's write data (Cells by unit), and 9 of its own inverters
behind. The clock
tree step took out the two leaf buffers of lane 1 when it moved the capture
flops to their own buffer, and left the buffer above them.

Clock slew
~~~~~~~~~~

The worst clock pin slew is 54.3 ps at SS against the 60 ps limit, at the
leaf inputs of the solver's gated tree, where one BUFx12 drives 17 leaf
buffers across the band between the SRAM rows (Closure at the frozen
outline). The builder sizes the upper levels for the leaves' 33 ps alone.

Changes
-------

Scan stitch along the tree (``flow/post_tree.tcl``)
   Once the tree stands and before timing repair, the chains are stitched
   again. The scan flops of each chain clock are walked down its clock
   network: a chain takes all flops of one leaf net in a nearest-neighbour
   walk before it moves on, and below each tree net it takes the nearest
   branch next, so that it leaves a subtree only once that is done. The
   core_clk order is cut into eight chains of equal length, and a chain is
   turned round where that brings its last flop nearer its scan_out pin,
   since the last flop drives that link itself. Falling-edge flops still
   lead every chain and no chain ends on a synchronizer stage. The tree's
   chain list is ``4_scan_chains.txt`` beside the placement's, and
   ``make scan-shift-final`` checks the final netlist against it. A first
   version took the branches latest first, so that every crossing would be
   launched no earlier than it is captured; it joined leaves up to 163 um
   apart, and their load cost a corrector register 101.5 ps of setup before
   repair (``build/scratch/v2``). By place, the links add up to 20.3 mm
   against 20.9 mm stitched by place alone.

Placement without the placer's repair (``flow/config.mk``)
   ``GPL_KEEP_OVERFLOW = 0``: the timing-driven placer weights nets but
   changes no cell. Design repair follows on the legal placement and setup
   repair after the tree, and the placer's idle cells go with its buffers.

A tree for scan_en (``flow/scan_stitch.tcl``)
   After the first placement the scan_en loads are cut by bisection into
   clusters of at most 64 pins within 30 um, each under a BUFx8 at its
   centre, and those into clusters of at most 12 within 120 um under
   BUFx12f, up to a BUFx16f at the port: 11,029 pins under 260 leaf buffers
   and two levels.

Cells that drive nothing (``flow/post_tree.tcl``)
   After the stitch, every cell whose outputs reach nothing goes, and then
   the cells that fed only those, until none is left.

Upper levels of the clock tree (``flow/post_tree.tcl``)
   A tree buffer whose loads read over 45 ps at the slow corner on the
   placement estimate is made one size larger, up to BUFx24, in up to five
   passes. A bound on the fanout came first, as copies of each buffer over
   the bound at its input: the copies landed on the gated roots, already the
   largest buffer of the builder's list, and the worst slew rose to 73.0 ps
   (``build/flow_cells``), or to 58.8 ps with the net above held to twelve
   loads (``build/flow_cells2``). Split again up to the gate, the solver's
   tree reached 394 ps of insertion and hold repair after the tree took
   1,326 buffers (a run of ``build/flow_cells2`` that was not kept).

Hold repair on global-route wires (``flow/config.mk``, ``flow/global_route.tcl``)
   ``SKIP_INCREMENTAL_REPAIR = 1``, and the hook repairs the global-route
   wires for the limits and setup alone. Hold is repaired after the tree on
   the placement estimate, and in the ECO rounds on extracted wires.

ECO rounds on extracted wires (``flow/eco.tcl``)
   The router's extraction reaches its timer only when it is asked to. Without
   that every ECO round of the release was timed on placement estimates (the
   shift round's log in ``build/flow/eco`` says so), and the +8.1 ps that the
   last round reported was no extracted figure. The trial runs below wrote the
   extraction to a SPEF and read it back; the committed rounds pass the
   router's own option instead (``PNR_EXTRACT_ARGS`` in the tool include,
   tools/README.rst), which gives the timer the same extraction without the
   file. On extracted wires the default repair pads ends that already meet
   the margin, 560 buffers for 37 ends that missed (a first ECO of
   ``build/flow_cells``, redone since), so the rounds pass the router's
   option that stops at the margin (``PNR_HOLD_AIM_ARGS``): every end that
   misses the 8 ps margin is repaired to it, and none is padded beyond it.

Runs
----

Every run starts from the release synthesis and runs the flow on 4 threads.
The trials ran from copies of the flow scripts in ``build/scratch/NAME``;
``build/flow_final`` ran from the files as they stand, and its final DEF
equals that of ``build/flow_cells3`` byte for byte. Cells are standard cells
of the layout at the stage reached, repair buffers those named by the
repair steps (rebuilt logic apart), and timing that of
``signoff run --only slack,electrical``.

=================  ===================================================  ============  =====  ======  ======  ==========================================
Run                Change against the run above it                      Reached       Hold   Repair  Cells   Result
=================  ===================================================  ============  =====  ======  ======  ==========================================
build/flow         release 1.0                                          final         2,633  2,717   66,287  setup +35.7 ps, hold +7.1 ps
scratch/base       release scripts in a new folder                      global route  2,518  2,717   66,172  equal to the release at each stage
scratch/e1         the placer's repair off, alone                       global route  2,716  1,644   65,556  design repair 1,367 buffers, 750 nets
scratch/v2         stitch along the tree, latest branch first           tree          424    2,874   64,243  links to 163 um, −101.5 ps before repair
scratch/v3         stitch along the tree, nearest branch first          tree          421    2,681   64,004  9 hold buffers on scan links
scratch/v3b        chains turned round, idle cells removed              global route  882    2,681   64,425
scratch/v4         and the placer's repair off                          global route  948    1,683   63,817
scratch/As2, Bs2   v3b, and v4 with the scan_en tree, placement seed 2  global route  886    2,716   64,566  Bs2: 1,066 hold, 1,909 repair, 64,438
scratch/v6         scan_en tree, fanout bound and sizing of the tree    final         940    1,869   64,205  setup +35.3 ps, hold +5.9 ps
scratch/v7         v6, hold repair after the tree to the margin alone   global route  869    1,868   64,133  more hold at global route, not kept
scratch/v8         v6 without hold repair at global route               final         530    1,868   63,794  hold +0.03 ps: ECO timed on estimates
build/flow_cells   v8, ECO on extracted wires to the margin             final         424    1,868   63,688  setup +37.2, hold +7.5, slew 73.0 ps
build/flow_cells2  fanout bound within twelve loads on the net above    final         415    1,920   63,812  setup +38.2, hold +6.4, slew 58.8 ps
build/flow_final   sizing of the tree up to BUFx24, no fanout bound     final         457    1,934   63,827  setup +27.3, hold +7.7, slew 46.2 ps
scratch/t2         build/flow_final without the scan_en tree            global route  686    2,101   63,978  build/flow_final there: 399, 1,934, 63,769
scratch/t3         build/flow_final, placement seed 2                   global route  641    1,926   64,065
scratch/t4         scratch/t2, placement seed 2                         global route  555    2,110   63,912
=================  ===================================================  ============  =====  ======  ======  ==========================================

The scan_en tree takes 297 cells, where design repair put 329 and 378 more
buffers without it (t2 and t4 against build/flow_final and t3). The
setup repair after the tree and the clock tree move by more than that with
the placement seed: with the scan_en tree the layout held 209 cells and
36.6 um2 fewer at global route with the default seed, and 153 cells and
10.3 um2 more with seed 2. With seed 2, the flow without the placer's repair
held 128 cells fewer than with it (Bs2 against As2).

Before and after
----------------

``build/layout_cells/release_1_0/layout_cells.txt`` against
``build/layout_cells/flow_final/layout_cells.txt``:

===========================================  ==================  ================
Class                                        Release 1.0         This layout
===========================================  ==================  ================
hold buffers                                 2,633               457
of them on scan links and scan inputs        1,652               21
of them not needed at the 8 ps margin        824                 103
repair buffers                               2,717               1,934
of them from placement                       2,508               965
of them from setup repair after the tree     209                 966
scan_en distribution                         525 repair buffers  297 tree buffers
cells that drive nothing                     48                  0
clock buffers, lane buffers, ctl_clk delays  482                 560
worst clock pin slew at SS                   54.3 ps             46.2 ps
standard cells                               66,287              63,827
cell area                                    10,082.9 um2        9,907.3 um2
===========================================  ==================  ================

The final hold buffers by group:

========================  ==============  ====  =====  =======  =====  ====  =====  ========  =========
Endpoint group            func and shift  func  shift  neither  total  tree  route  ECO func  ECO shift
========================  ==============  ====  =====  =======  =====  ====  =====  ========  =========
scan links across leaves  14              0     0      0        14     13    0      1         0
scan links within a leaf  3               0     0      0        3      2     0      1         0
scan inputs               4               0     0      0        4      0     2      2         0
SRAM inputs               72              0     0      17       89     89    0      0         0
transmit inputs           89              0     0      0        89     87    0      2         0
AXI inputs                111             0     0      0        111    97    0      14        0
lane inputs               0               0     34     2        36     0     0      0         36
register inputs           27              0     0      84       111    108   1      2         0
all                       320             0     34     103      457    396   3      22        36
========================  ==============  ====  =====  =======  =====  ====  =====  ========  =========

The final repair buffers at placement, 1,005 on 756 nets, are design
repair's own: 179 for capacitance, 417 for slew, 394 on nets over half the
slew limit, 15 on others. Setup repair after the tree took 975 more for 98
ends that missed by up to 49.4 ps before it, the scan_out link of chain 4,
the solver's multiplier and the correlation array among the worst; the
solver's multiplier is a lever of the RTL for that class.

Timing of the routed layout
---------------------------

Worst slack in ps, ``build/signoff/release_1_0`` against
``build/signoff/final_cells``:

=====  ======  ============  ===========  ===========  ==========
Mode   Corner  Setup before  Setup after  Hold before  Hold after
=====  ======  ============  ===========  ===========  ==========
func   SS      +35.7         +27.3        +24.0        +25.0
func   TT      +272.2        +265.6       +14.0        +12.7
func   FF      +291.9        +294.7       +7.1         +7.7
shift  SS      +568.8        +583.1       +24.0        +25.0
shift  TT      +665.5        +675.4       +14.0        +12.7
shift  FF      +718.2        +724.9       +7.1         +7.7
=====  ======  ============  ===========  ===========  ==========

The worst setup path moved from the solver's multiplier to the correlation
array (``g_lane[2].u_lane.rows_re_q[1][0]`` to ``term_re_q``), and the worst
hold path from a solver scan link to a lane capture flop
(``g_lane[0].u_lane.u_capture.rise_q[8]`` to ``high_q[8]``, D). Both
electrical and slack checks pass at every corner and mode.

Checks
------

On ``build/flow_final``, with ``build/signoff/final_cells`` for the
parasitics::

   check_floorplan: build/flow_final/orfs/results/asap7/wasaga_iqc/base/3_place.def holds the floorplan and scan targets
   SCAN CHAINS PASS, SCAN SHIFT PASS             make scan-shift, the placement and its chain list
   SCAN CHAINS PASS, SCAN SHIFT PASS             make scan-shift-final, the final netlist and the tree's chain list
   Verdict: EQUIVALENT (exit 0)                  make equivalence, the placed netlist against the RTL
   PASS  exceptions, constrained, sdc            make early, the placed DEF
   PASS  electrical   13 of 13 items passed      sign-off, routed layout
   PASS  slack        42 of 42 items passed      sign-off, routed layout
   PASS: every clock tree pin within 60.0 ps at corner SS        func and shift, worst 46.2 ps at clkbuf_0_core_clk/A
   core_clk   SS   9483   267.5   350   48.4   80   pass        make clock-report; SRAM pins 31.9 ps early
   PASS: every lane within 50.0 ps at corner SS, TT and FF       make lane-skew, widest 1.3 ps
   PASS: SLVT is 7.2% of 63827 cells, within 28%                  make vt-share, 56.9% utilization
   ok good, ok short, ok missing                 make test-layout-cells

Release 1.1
-----------

The same flow, with the stitch fix below, on the release 1.1 netlist (the
solver's entries in the residual buffer, 52,317 synthesized cells) at the
outline derived from it (core 211.842 x 142.56 um), on 8 threads in
``build/flow`` of the release commit:

=============================================  =========================  ============
Class                                          1.0 scripts, 1.0 outline   Release 1.1
=============================================  =========================  ============
hold buffers                                   3,034                      669
slew and capacitance buffers of placement      26                         800
buffers of the placer and of setup repair      1,942                      666
rebuilt logic of setup repair                  113                        122
scan_en tree                                   none                       298
cells that drive nothing                       15                         0
standard cells                                 58,171                     55,610
=============================================  =========================  ============

The first column is the release 1.1 netlist taken through the scripts of
release 1.0 at release 1.0's outline, a run outside the repository's build
(the same commands, 8 threads).

The first run of the new stitch on this netlist failed sign-off's
equivalence check: eight registers of the correlation array, the residual
buffer and the solver read the wrong value in the final netlist. The walk
from each scan_out port back to the last flop of its chain passed through a
buffer that design repair had shared between that flop's scan_out link and
its functional loads, and the stitch moved that buffer, functional loads and
all, onto the new last flop. The walk now stops at the first net with
another load, and ``make equivalence-final`` proves the final routed netlist
against the RTL in ``make signoff``. The placed netlist that CI proves is
the one before the tree, so it could not see this fault; the sign-off
command's check did. The project's own check on the faulty netlist ended
undecided (exit 2), which its target counts as a failure.

Third attempt
-------------

The first cut of release 1.1 (commit 0fe3f1f) held 55,610 placed cells
against the target of 55,000. Its layout's own classes gave the causes that
were left:

* Setup repair after the tree first sized cells, which left 26 of 107 ends
  within 2.9 ps of the slack that the repair aims for on a placement (the
  5 ps margin and 1 to 1.5% of the period for the wires to come); its
  buffering step then added 748 buffers and rebuilt 93 cones of logic, and
  ended 28 ps past that aim. The routed layout met setup by 39.1 ps at SS.
* Hold repair took the smallest buffers that the flow allows, BUFx2 and
  BUFx4 (12 to 17 ps at FF). The transmit and AXI inputs and the SRAM inputs
  need 20 to 40 ps each and took two or three of them. The kit's hold cells
  (HB1xp67 to HB4xp67, about 15 to 40 ps at FF with their usual load) fall
  under the flow's bar on the smallest drives.
* The scan_en tree put at most 64 pins under each BUFx8 (260 leaves over
  9,906 pins), a fanout chosen like a clock's. scan_en is held by case
  analysis in both signed-off modes, so only the electrical limits and, in
  the flow where it is left free, a setup within the period apply to it.
* Design repair on the placement added 829 buffers on 617 nets behind
  drivers that synthesis had sized for its own wire estimate (518 nets took
  one buffer, 355 buffers stood behind an INVx1).

Trials
~~~~~~

Each trial ran the flow of the first cut through both ECO rounds from the
release 1.1 synthesis at the release 1.1 outline, on 8 threads, in a scratch
clone of commit d239a71 with the flow files changed as the table says. Cells
are the standard cells of the final layout, counted as ``make unit-cells``
counts them (the adopted run gives the same figure there); the slack is the
router's own report after the last ECO round, and the sign-off slack that of
``signoff run --only slack,electrical`` where it ran.

=====  ========================================================  ======  ====  =====  =====  =====  =====  =======  ==================  ==================
Trial  Change                                                    Cells   Hold  Setup  Slew   Clock  Scan   Rebuilt  Router setup/hold   Sign-off setup/hold
=====  ========================================================  ======  ====  =====  =====  =====  =====  =======  ==================  ==================
cut 1  first cut of release 1.1                                  55,610  669   666    800    511    298    122      +32.4 / +8.05 ps    +39.1 / +7.7 ps
E1     hold repair may take the hold cells                       55,404  466   666    797    511    298    122      +32.0 / +8.12 ps
E2     E1, setup repair on failing paths alone, cell by cell     55,152  392   402    855    511    298    73       +21.6 / +8.06 ps
E3     E1, setup repair without buffering or rebuilt logic       54,919  459   144    818    511    298    0        +24.8 / +8.22 ps    +30.6 / +6.8 ps
F1     E3, scan_en leaves of up to 128 pins under a BUFx12f      54,809  395   188    824    549    163    0        +22.2 / +8.24 ps    +36.3 / +6.6 ps
F2     E3, clock tree leaves aimed at 45 ps of slew              55,034  423   344    797    487    298    0        +22.6 / +8.05 ps
G1     F1, a sizing pass without buffers before design repair    54,759  399   343    595    577    163    91       +29.9 / +8.08 ps
A2     cut 1, the same sizing pass                               55,874  724   900    570    732    298    108      +26.2 / +8.06 ps
=====  ========================================================  ======  ====  =====  =====  =====  =====  =======  ==================  ==================

Hold, setup and slew are the hold buffers, the setup repair buffers and the
slew and capacitance buffers of design repair; clock the buffers of the clock
trees with the lanes' capture buffers; scan the scan_en tree; rebuilt the
cells of rebuilt logic. F1 is the change adopted, in commit 4db87a7, whose
build gives its final DEF byte for byte.

* The hold cells (E1) took 203 hold buffers out and changed nothing else
  before the ECO rounds.
* Without buffering (E3), setup repair sized the last 26 ends to the aim and
  added 144 buffers where its buffering step had added 748; with the rebuilt
  logic left on (a trial on 4 threads that reached global routing), the
  rebuilding step replaced 315 cells by 767 of its own, so both are off.
  Setup repair on failing paths alone (E2) kept 402 buffers.
* The scan_en tree of F1 has 144 leaves, 16 and 2 buffers on two branch
  levels and the root, 163 in all, for the same 9,906 pins. Its leaves drive
  up to 128 pins; the sign-off command's electrical check passes on them.
  The placement that follows moved the clock tree's leaves (549 against 511
  buffers) and the setup repair after it (188 against 144).
* Clock leaves aimed at 45 ps (F2) took 24 tree buffers out, and setup
  repair added 200 more buffers for the slower edges: not kept.
* The sizing pass before design repair (G1, A2) is a command of the router's
  own with no OpenROAD counterpart. It halved design repair's buffers, but
  the tree and the setup repair that followed moved by as much: 50 cells
  fewer on top of F1, and 264 more on the first cut. Not kept. A first run
  of it, whose hook was sourced before the flow set its cell bars, sized
  7,195 cells down to INVxp33 and other barred cells (54,678 cells); such a
  layout breaks the flow's own bars and was dropped.

Before and after
~~~~~~~~~~~~~~~~

``build/layout_cells/release_1_1_cut1/layout_cells.txt`` (the build of the
first cut's release run, with the parasitics of its sign-off) against
``build/layout_cells/release_1_1_cut2/layout_cells.txt`` (the adopted build,
with the parasitics of its slack and electrical run):

=============================================  ===========  ================
Class                                          First cut    Adopted (F1)
=============================================  ===========  ================
hold buffers                                   669          395
of them on transmit inputs                     107          49
of them on AXI inputs                          108          42
of them on SRAM inputs                         290          193
of them on lane inputs (shift)                 54           36
slew and capacitance buffers of placement      800          824
setup repair buffers                           666          188
rebuilt logic of setup repair                  122          0
scan_en tree                                   298          163
clock tree buffers and lane capture buffers    511          549
cells that drive nothing                       0            0
standard cells                                 55,610       54,809
=============================================  ===========  ================

The 395 hold buffers by group (func and shift need them, only shift, or
neither once their own delay is taken off at the 8 ps margin): scan links
12, scan inputs 5, SRAM inputs 193, transmit inputs 49, AXI inputs 42, lane
inputs 36 (shift alone), register inputs 58; 89 of them pass the margin
without their own delay. 311 came from the repair after the tree, 10 from
global routing and 74 from the two ECO rounds. The least hold slack of the
sign-off command is +6.6 ps at FF (+7.7 ps in the first cut).

Failed and unchecked
--------------------

* Only the slack and electrical checks of the sign-off command ran on the
  routed layouts, and ``make early`` on the placed one. DRC, LVS, antennas,
  the power grid, IR drop, the command's clock check, the gate-level bench,
  the views and the record check did not run; the record of
  ``runs/signoff.csv`` no longer holds for this layout (cell area, wire
  length, setup and hold all move) and needs ``make signoff-record``.
* Setup at SS is 8.4 ps below the release's, and core_clk skew 6.9 ps above
  it, with the larger tree buffers. Both are within their targets.
* 103 hold buffers still pass the margin without their delay; they come from
  hold repair after the tree, on the placement estimate, which keeps its
  default allowance.
* The transmit and AXI inputs and the SRAM inputs keep about one to two
  buffers each, set by the constraints and the SRAM's 50 ps hold; the lane
  inputs keep one each for the shift mode.
* The placer's repair leaves no reason, so its classes are an attribution
  on the bare nets with the placement estimate, with the thresholds above;
  a net downstream of a bare net that breaks a limit is not measured on its
  own.
* The setup repair after the tree varies by several hundred buffers with
  the placement seed; the comparison of the placer's repair on and off rests
  on two seeds.
* The scan_en root at the port was made a BUFx2 by design repair, with four
  buffers on its 183 um wire.
* The func round log of the release build (``build/flow/eco/func.log``) is
  cut short and holds no repair table; that round's counts come from the
  stage layouts.
* ``make ci`` did not run as a whole; of its steps, the placement, the
  floorplan check, the scan shift, the equivalence check and the early
  sign-off ran on ``build/flow_final``. The top-level bench, the scan fault
  runs, the scan equivalence check and the views were not run on this
  layout.
* The specification (sections Test and Clock tree), the README's table of
  results and ``runs/runs.csv`` still give the release's figures and the
  stitch by place alone, and the comment above the ECO rounds in the flow's
  make include still describes rounds timed without the extraction.
* The trials v2 to v8 in ``build/scratch`` also wrote a timing report just
  ahead of the repair after the tree, which moved that repair's choices in a
  repeated trial; their counts are close to, not exactly, those of the same
  scripts without it.

Of the third attempt:

* The trials ran in scratch clones outside the repository's build, whose
  builds were not kept; only F1 is rebuilt from the repository's files. The
  sign-off command's slack and electrical checks ran on E3 and F1 alone;
  the other trials are judged by the router's own report after the ECO.
* Each trial is one placement. A change ahead of the tree moves the tree
  and the setup repair after it (F1 moved them by 38 and 44 cells against
  E3), so a difference of under 100 cells between two trials (G1 against
  F1) lies within that spread.
* The least hold slack fell from +7.7 to +6.6 ps at FF; no margin was taken
  beyond the ECO's 8 ps aim.
* Design repair made the scan_en root at the port a BUFx6f and put five
  buffers on its 102 um wire to the branch level; the root was placed as a
  BUFx16f.
* The largest tree of design repair that is left, 17 buffers under an
  INVx2 of synthesis that drives 405 loads over 252 um (``_010972_``), was
  not looked into here. It is the core_clk domain's synchronous reset, traced
  in Review of the release 1.1 layout (run record), which also measures the
  causes of the higher SLVT share and clock pin slew.
