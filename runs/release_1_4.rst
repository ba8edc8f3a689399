Release 1.4
===========

Release 1.4 of wasaga_iqc is the first fix made with the spare cells of
release 1.3 in the metal and via layers alone. A lane FIFO that overflows
drops a sample and a frame error misframes one; when either hit the antenna
under capture while its block filled, the three buffers lost alignment and
the loop committed a wrong update, because the capture discarded a block
only for a lane that stopped being ready or went silent. In revision 0x03,
while the lane window of the antenna under capture is open (the cycle after
arm until the three buffers are full), an overflow or frame-error event of
its lane, or its lane's lock level low, discards the block with the lane
cause, counted in the lane field of EST_DISCARDS. A fault of another lane
changes nothing, and ID reads revision 0x03 (Specification, Release 1.4).
The base layers are those of release 1.3 (commit e393df1): the same cells
in the same places, fill included.

Release 1.4 is commit 06cbaa9. It was cloned into an empty folder and
built and judged on the machine's 15 cores, with the four layouts timed on
their own before the release run, which found them built and went on from
them::

   make handoff        269 s   release 1.1, synthesis to GDS
   make eco-final       44 s   the release 1.2 ECO
   make spares-final    87 s   the release 1.3 spare stage, the spare list
   make metal-final     38 s   the release 1.4 fix: synthesis of the patched
                               RTL, fix, routing, splice, stream
   make release      5335 s   every step of make signoff, each sign-off run with
                               the release bars (89 minutes)

``make release`` ran the four sign-off runs, each with ``--release``, two
side by side on 7 threads each, and then every script of ``make signoff``.
A plain and a release run of the release 1.1 configuration gave the same 34
checks with the same items and the same 122 figures, apart from the
simulator's wall time, so the release runs stand in for the plain ones. The
DEFs and netlists of releases 1.1, 1.2 and 1.3 that this build made are byte
for byte those that a build of commit e393df1 made on the same machine
(release 1.3 DEF sha256 6b8f4a05..., release 1.2 d0bf4327..., release 1.1
bee755c9...). The two release 1.3 streams differ only in the time stamp of
the header (``scripts/compare_streams.py``: no layer changed); the release
1.1 and 1.2 streams were not compared. CI passed on a
clean clone of the same commit: 36 steps, 0 failed, in 1106 s on four
cores.

The patch
---------

The RTL change is ``eco/metal/rtl.patch``, applied after the release 1.2
patches to a copy of the sources (``make metal-sources``). It adds the
lanes' lock levels and their overflow and frame-error events to the ports
of the estimator and the capture sequencer, one term to the next state of
the sequencer's lane discard, and revision 0x03. The testbench changes are
patches of their own: ``sequencer_bench.patch`` (a unit bench of the
capture sequencer), ``unit_benches.patch`` (the estimation control and
estimator unit benches connect the new inputs) and ``bench.patch`` (the
top-level testbench expects revision 0x03 and adds the runs lane_fault and
pre_arm). The release 1.2 ECO and the release 1.3 spare layout read only
the patches in ``eco/``, so they rebuild unchanged.

The netlist change was found as in release 1.2. The patched RTL was
synthesized (52,531 cells) and the changed register cones compared with the
base netlist. After synthesis no net carries a lane's overflow or
frame-error event, since each feeds only the register file's sticky bits,
so the fix rebuilds each event from the lane's synchronizer and last-seen
registers. For each lane the fix forms a quiet level, the NOR of the two
events and the inverted lock level; the antenna select and the lane window
(CAPTURE and not every buffer full) are built from the registers of the
estimation control and the sequencer. Ready is left out, since a lane that
is not ready already discards through the old term::

   quiet(a)  = NOR3(sync_q[2] ^ overflow_seen_q, sync_q[3] ^ frame_error_seen_q, ~sync_q[1])
   fault     = OR over a of (antenna == a) & ~quiet(a)             (two OAI22 and an OR2)
   term      = ~(state != CAPTURE) & ~all_full & ~NAND2(srst_n leaf, fault)
   discard_lane.D = OR2(old cone, term)
   ack_rdata[0].D = NAND2(~old cone, NAND2(access, ID select))

The core reset enters the term ahead of its join with the old cone, from
net12218, the leaf of the core reset tree nearest the discard register (3.7
um, one of 19 nets behind the synchronizer's inverter), as review M2 asks.
The revision term takes the access and ID select nets that revision 0x02
added for bit 1. ``make metal-equivalence`` proves the final netlist
equivalent to the patched RTL (Verdict: EQUIVALENT).

The fix uses 34 spares, where the plan expected 12 to 24: 8 XOR2x1 for the
events, 4 NOR3x1 and 4 BUFx4 for the lanes' quiet levels and their wires
east, 2 INVx2 and 4 NAND2x1 for the antenna decode, 2 OAI22x1 and an OR2x2
for the select, an INVx2 and a NAND3x1 for CAPTURE, a NOR3x1 for the full
bits, a NAND2x1 for the reset, a NOR3x1 for the term, an OR2x2 into the
discard register, and an INVx2 and two NAND2x1 for the revision. Every input
of each is on a signal, so no tie-high cell was needed.

Spares used
-----------

``metal/fix.tcl`` reads the spare list of release 1.3 and takes, for each
gate, the free spare of its function nearest the registers that it serves:
the lane terms near each lane's status registers, in the west clusters; the
decode, select and window near the estimation control's antenna register
and the discard register; the revision near ack_rdata[0]. Places are cell
centres in um, from the spare list (``build/metal/used.csv``)::

   cluster          area            cells (role)                                      place of the first cell
   west_2_3         west            XOR2x1 lane2_overflow, NOR3x1 lane3_quiet,         48.38, 59.27
                                    BUFx4 lane3_quiet_east
   west_2_4         west            XOR2x1 lane0_frame_error, NOR3x1 lane1_quiet,      49.79, 72.77
                                    BUFx4 lane1_quiet_east
   west_2_5         west            XOR2x1 lane3_frame_error                          47.25, 90.05
   west_3_2         west            XOR2x1 lane3_overflow                             65.18, 41.45
   west_3_3         west            XOR2x1 lane1_frame_error, NOR3x1 lane2_quiet,      65.66, 56.84
                                    BUFx4 lane2_quiet_east
   west_3_4         west            XOR2x1 lane0_overflow, NOR3x1 lane0_quiet,         65.18, 73.03
                                    BUFx4 lane0_quiet_east
   west_3_5         west            XOR2x1 lane1_overflow                             66.47, 88.16
   west_3_6         west            XOR2x1 lane2_frame_error                          65.29, 101.66
   west_3_8         west            NAND2x1 id_read_n                                 65.23, 137.03
   register_file_1  register_file   INVx2 antenna0, antenna1; NAND2x1 not_antenna0    75.17 to 76.41, 83.30 to 83.83
                                    to not_antenna3
   register_file_4  register_file   INVx2 ack_rdata0_n, NAND2x1 ack_rdata0_next       70.31 to 71.23, 128.12 to 128.66
   band_0_2         band (grid)     NOR3x1 all_full, OR2x2 fault, OAI22x1              79.97 to 83.30, 81.14 to 83.03
                                    fault_lanes01, NAND3x1 not_capture, NAND2x1
                                    reset_fault, INVx2 state0
   band_0_3         band (grid)     OR2x2 discard_lane_next, OAI22x1 fault_lanes23,    80.41 to 81.41, 99.22
                                    NOR3x1 lane_fault

By area: west 17, band 9, register file 8, estimation control and the
channels none. The spare check with the used list (``make
metal-spare-check``) finds each of the 34 where the plan puts it, under its
listed master and function, with its output loaded.

The lanes' status registers lie 52 to 65 um from the west edge and within
40 um of the discard register (80.4, 85.6 um), so the wires east are 25 to
75 um long, not the 100 to 180 um of the plan. Each cluster has one XOR2x1,
so the eight event gates spread over eight west clusters.

Routing
-------

The touched nets were routed on M2 to M7, stated in ``mk/flow_metal.mk``
before the run: M1 is a base layer and must stay unchanged, and M7 is the
flow's top signal layer, which the wires east may need to cross the lane
strip. The fix destroys the wires of every touched net, ``metal/route.tcl``
reads the fix's DEF into a scratch session, holds every one of the 60,236
other nets as special wiring of its own shapes, and routes the 80 touched
nets alone, globally and in detail (two violations in the first pass, none
after the second). ``scripts/splice_nets.py`` puts their wires into the
fix's DEF after checking that no component moved, that each touched net
connects the same pins, and that no other net was routed.

.. list-table:: Touched nets (``build/metal/touched.txt``, ``build/metal/fix.csv``)
   :header-rows: 1
   :widths: 20 10 70

   * - Kind
     - Nets
     - Names
   * - new, between spares and into the two registers
     - 34
     - metal_* (table below)
   * - tapped for a new load
     - 31
     - _000105_ to _000107_ (state_q), _004273_, _005901_, _005945_,
       _007705_ to _007707_, _007713_ to _007715_, _007721_ to _007723_,
       _007729_ to _007731_ (lane synchronizers and last-seen registers),
       _008472_, _008473_, _008493_ to _008500_, eco_access_y,
       eco_id_select_y, net12218 (core reset leaf)
   * - tie nets that lose inputs
     - 13
     - spare_<cluster>_tie_lo of the 13 clusters above
   * - split in front of a register's data pin
     - 2
     - _048551_ (the cone of discard_lane), _011179_ (the cone of
       ack_rdata[0])

The new nets, from ``build/metal/new_nets.csv`` (length of the wire's
segments, and the layers that it uses)::

   net                       length um  layers              net                       length um  layers
   metal_lane3_quiet_east        75.11  M2 to M6            metal_fault_lanes23           18.78  M2 to M5
   metal_lane2_quiet_east        57.97  M2 to M6            metal_reset_fault             17.51  M2 to M5
   metal_lane2_frame_error       44.55  M2 to M6            metal_not_capture             16.91  M2 to M5
   metal_lane1_quiet_east        40.91  M2 to M5            metal_lane0_frame_error       15.93  M2 to M4
   metal_lane3_frame_error       34.15  M2 to M5            metal_id_read_n               14.49  M2 to M5
   metal_lane1_frame_error       32.53  M2 to M5            metal_discard_lane_next       13.59  M2 to M5
   metal_lane3_overflow          32.08  M2, M3              metal_not_antenna0             8.56  M2 to M4
   metal_lane1_overflow          30.41  M2 to M7            metal_not_antenna1             7.67  M2 to M4
   metal_lane0_quiet_east        25.40  M2 to M6            metal_ack_rdata0_next          7.15  M2 to M4
   metal_not_antenna3            20.46  M2 to M5            metal_lane3_quiet              2.97  M2, M3
   metal_not_antenna2            20.23  M2 to M6            metal_lane1_quiet              2.70  M2, M3
   metal_lane2_overflow          18.97  M2 to M4            metal_lane2_quiet              2.21  M2
   metal_all_full                18.93  M2 to M5            metal_fault                    2.11  M2 to M4
   metal_fault_lanes01            1.66  M2 to M4            metal_state0                   1.64  M2 to M4
   metal_antenna0                 1.64  M2, M3              metal_ack_rdata0_n             1.44  M2, M3
   metal_lane0_quiet              1.42  M2, M3              metal_lane_fault               1.40  M2
   metal_antenna1                 1.12  M2, M3              metal_lane0_overflow           0.50  M2, M3

The 46 other touched nets were redrawn whole, 1,013 um together; the
longest is the reset leaf net12218 (23 pins, 119.9 um on M2 to M7).

Frozen figures and rerouted nets
--------------------------------

The goals were set from the fix's counts before the run: no cell added (a
spare on its tie net is connected already, and no tie-high cell gains a
connection), none removed, moved or resized, and exactly the 80 touched
nets rerouted. ``make metal-changes`` compares the fix's figures with the
goals of ``signoff/wasaga_iqc_metal.toml``::

   spares used 34, tie-high cells connected 0 (cells added goal 0 to 0)
   nets touched 80: 34 new, 31 tapped, 13 tie nets, 2 split (nets rerouted goal 80 to 80)
   PASS: the fix's changes meet the goals of its configuration

The sign-off command's frozen check and goals against the release 1.3 DEF
that make builds::

   PASS  frozen       6 of 6 items passed     ports, pins, pin_order, outline, clock_tree, base_layers
   PASS  goals        10 of 10 items passed
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=80 placed_cells=56426

``make metal-changed-nets`` reads both DEFs and lists every net added,
removed or with changed wires::

   60282 nets at the start, 60316 at the end: 34 added, 0 removed, 46 changed
   PASS: exactly the 80 nets of build/metal/touched.txt were added or changed

``make metal-changed-nets-bad`` moves one routed statement of the solver's
gated clock root by 36 nm and is refused (``FAIL: clknet_0__010604_ was
changed, and is not a net of the stage``); ``make metal-changes-bad`` claims
one touched net fewer and is refused (``FAIL: 80 touched nets listed, the
fix counts 79``).

Masks
-----

``make metal-masks`` compares the streams of release 1.3 and 1.4 layer by
layer: every placement of the top cell, and where shapes differ, the merged
geometry of the layer around them::

   top cell wasaga_iqc: 732743 and 733154 placements, 754 added and 343 removed
   layer  name   added  removed   xor um2  geometry
   19/0   M1       132      102    0.0000  same     kept below V1
   20/0   M2       744      514    2.4094  changed
   21/0   V1       132      102    0.0758  changed
   25/0   V2       294      162    0.1477  changed
   30/0   M3       773      368    7.6893  changed
   35/0   V3       184       49    0.1007  changed
   40/0   M4       469      112    9.1642  changed
   45/0   V4       108       15    0.0708  changed
   50/0   M5       244       46   12.7733  changed
   55/0   V5        32        9    0.0315  changed
   60/0   M6        54       23    3.8129  changed
   65/0   V6         4        6    0.0102  changed
   70/0   M7         6       10    2.1068  changed
   PASS: no layer below V1 changed; 12 layers changed

The added and removed M1 shapes are the M1 enclosures of the router's V1
vias, which lie inside the cells' M1 pins, so the merged M1 is unchanged
and no front-end layer changes. Twelve masks change: V1, M2, V2, M3, V3,
M4, V4, M5, V5, M6, V6 and M7. Three tapped nets had wires on M6 or M7 in
release 1.3 and were redrawn whole, so M6, V6 and M7 would change with a
lower range too. ``make metal-masks-bad`` moves one cell of a stream by a
site and is refused (a FAIL line naming M1 and the front-end layers).

New paths
---------

``make metal-timing`` reads the fixed layout with the sign-off run's
parasitics, one corner a session, and reports every path through a new net,
with the slew and load of each. The worst through any new net, and the
worst from a lane through its wire east (ps)::

   mode, corner   setup, any new net   setup, lane path   hold, any new net   largest slew   largest load
   func SS        +175.1               +396.7             +101.7              106.1          11.0 fF
   func FF        +494.5                                   +46.5               51.8          11.3 fF
   shift SS       +9286.2                                 +101.7              106.1          11.0 fF
   shift FF       +9605.6                                  +46.5               51.8          11.3 fF

The worst setup path through a new net is an old one: the lane timeout's
idle count into discard_lane, which now passes the OR2x2 in front of the
register. The worst lane path runs from lane 3's frame-error synchronizer
through its XOR2x1, NOR3x1 and BUFx4, 44.5 um east, and the select into
discard_lane, arriving at 670.2 ps at SS against a required time of
1,066.9 ps. Every new net's slew is within 106.1 ps (metal_lane2_frame_error,
an XOR2x1 on 44.6 um), against the 320 ps limit, and the BUFx4s drive the
four wires east at 26 to 45 ps. The hold paths through new nets have at
least +46.5 ps; the layout's least hold slack, +6.6 ps, is on an AXI input
as before. In shift mode the new logic sits ahead of the scan multiplexer
of the discard register, and ``make metal-scan-shift`` shows the 13 chains
unchanged.

The bench
---------

``make metal-bench`` runs every run of the patched top-level testbench on
the patched RTL; all 12 pass. lane_fault discards a block for an overflow
and for a frame error of the lane under capture, with EST_UPDATES and the
taps unchanged, lets blocks with faults on other lanes or after their
buffers are full commit the model's coefficients, and ends with
EST_DISCARDS 0x02000000, EST_UPDATES 2 and LANE_FAULT 0xDC. ``make
metal-bench-base`` runs the same testbench on the release 1.2 RTL, which
every run refuses on the revision, lane_fault also in its discard checks
and pre_arm in its missed blocks.

pre_arm puts each fault 0 to 40 core_clk cycles before an arm at tx_offset
0 at T = 3, with every lane's FIFO backed up, and prints one line an
offset. No block of the run commits, since each ends in a transmit gap
unless the lane cause discards it first, so a kept block with a gap among
its raw samples is a miss:

.. list-table:: Run pre_arm (cycles before the arm)
   :header-rows: 1
   :widths: 20 25 30 25

   * - Fault
     - Discarded
     - Kept with the gap among its samples (missed)
     - Gap read before the capture (clean)
   * - overflow
     - 0 to 8
     - 9 to 32, 34 and 35
     - 33, 36 to 40
   * - frame error
     - 0 to 16
     - 17
     - 18 to 40

The measured bound is 35 cycles for an overflow (the review expected about
25), and the lock level leaves one frame-error offset open, at 17 cycles,
where the plan expected none: the synchronized lock level rises about one
cycle before the last sample that the lane locked on would have been read.
Both stay in the run as listed misses, and the run fails on a miss outside
them. The specification, the interface and the integration notes state
them as a known limit, with what software can do.

The capture sequencer's unit bench (``make metal-unit-sequencer``) puts each
event kind and the lock level, for each antenna, at the window's first and
last cycle, in the arm cycle and in the first cycle after the window, and on
another lane, at T = 3 and 6 and from random starts. ``make
metal-unit-sequencer-bad`` refuses a copy that ignores the antenna select
(36 failing checks), one that leaves out frame errors (8) and one without
the term (32). The estimation control and estimator unit benches pass on the
patched copy (``make metal-unit-estimation-control``, ``make
metal-unit-estimator``), with their bad copies refused.

In the metal configuration's sign-off the patched testbench gave lines 100%
and branches 99.3%, and mutants 93.3% over all modules and 95% in control
logic, with the survivors of release 1.3 (15, 27 and 90). No drawn mutant
fell in the new term. Edits made by hand to the term were each refused by a
top-level run, except a copy without the frame-error event: every
frame-error event reaches the sequencer with the lock level already low, so
no top-level run can tell it apart. The unit bench, which drives the events
on their own, refuses it.

Sign-off
--------

The four configurations, each with the release bars, in func and shift at
SS, TT and FF::

   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wasaga_iqc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs took 1,375 s (release 1.1) and 1,425 s (ECO) side by side, then
1,226 s (spares) and 1,279 s (fix). All four reports give the verdict PASS
with the release flag set and nothing left out, and ``make release`` ended
with ``make signoff failed: none`` and ``make release failed: none``.
There is no pending list (``tb/pending``, ``signoff/pending``). The record
check of the metal configuration compared its figures with the rows that
its first passing run wrote (``runs/signoff.csv``).

The project's scripts on the fixed layout, in the order ``make signoff``
ran them:

::

   worst slack max 32.28, new nets: worst setup 175.1 ps, hold 101.7 ps        make metal-timing, func SS
   worst slack min 6.65, new nets: worst hold 46.5 ps, largest slew 51.8 ps     make metal-timing, func FF (shift alike)
   PASS: the fix's changes meet the goals of its configuration                  make metal-changes
   FAIL: 80 touched nets listed, the fix counts 79                              make metal-changes-bad (refused, as it must be)
   PASS: exactly the 80 nets of build/metal/touched.txt were added or changed   make metal-changed-nets
   FAIL: clknet_0__010604_ was changed, and is not a net of the stage           make metal-changed-nets-bad (refused)
   Verdict: EQUIVALENT (exit 0)                                                 make metal-equivalence, RTL of revision 0x03
   SCAN SHIFT PASS                                                              13 chains, delay equal to flop count
   PASS: every lane within 50.0 ps at corner SS, TT, FF                         worst 1.7 ps, lane 3 rising, SS
   core_clk   SS   8360   258.0   350   39.6   80  pass                         make clock-report
   52.0 ps  clkbuf_3_0__f__010604_/A (BUFx16f_ASAP7_75t_L)                      make clock-slew, SS, limit 60 ps
   PASS: SLVT is 9.0% of 56426 cells, within 28%
   RESET X PASS (patched RTL of revision 0x03 and the fixed netlist)
   corrector latency 11 cycles (limit 11), 2567 samples, shortest 11
   own checks: 6 passed, failed: none
   PASS: no layer below V1 changed; 12 layers changed                           make metal-masks
   FAIL: 17 layers below V1 changed: ... M1 19/0 ...                            make metal-masks-bad (refused)
   PASS: 94 clusters, 1514 spare and tie cells as planned, 34 of them used     make metal-spare-check
   ok omit_first, ok wrong_master                                               make metal-spare-check-bad (both refused)
   PASS: 1514 spare and tie cells listed, 34 of them used                       make metal-spare-list
   views: PASS
   hand-off sdc timing: PASS, 4 runs the same within 1.0 ps
   func SS: 538 arcs compared, worst -4.28 ps at scan_in[9] setup, tolerance 5.0 ps
   model arcs: 4 models checked, failed: none
   grid trial: PASS
   lef pins: PASS, 247 pins and 285 shapes equal, 216.162 x 146.880 um
   12 runs pass, runs took 64546 ms                                             make metal-bench
   the release 1.2 rtl is refused in every run                                  make metal-bench-base
   BENCH PASS capture sequencer (taps 3, 6, two random starts); 3 bad copies refused
   make signoff failed: none

On the release 1.1, 1.2 and 1.3 layouts the same run gave their
equivalence (EQUIVALENT; the ECO patch without ack_rdata[1]'s gate
NOT-EQUIVALENT) and scan shift (SCAN SHIFT PASS), the spare stage's changes
and changed nets with their bad inputs, and the unchanged spare check on
the release 1.3 layout with its two bad layouts.

Every note that the sign-off command printed against a passing check of the
metal configuration, and what it means for the hand-off:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Note
     - Meaning
   * - structure
     - constant outputs that are listed: 2
     - s_axi_bresp[0] and s_axi_rresp[0], always 0 (OKAY or SLVERR only)
   * - electrical
     - neither Liberty nor the SDC limits fanout
     - no fanout limit is judged
   * - slack
     - paths that touch fakeram_256x64 are estimates
     - the SRAM has a typical view only
   * - corners
     - one set of RC rules serves the slow and the fast corner
     - SS and FF parasitics are the same
   * - lvs, drc
     - the SRAM is a black box; no LVS deck for asap7; the deck ran on 66 of
       330 windows; 32,804 markers in 14 rules that stock blocks break too
     - the kit's limits, as in release 1.3
   * - crossings
     - mode shift was not searched; inputs timed against a clock are
       synchronous unless named; structure only
     - Gray coding and data stability rest on the testbench; the fix adds
       no crossing, since the events and lock levels are already on core_clk
   * - equiv, rtl
     - compared only with scan_en = 0; scan_out[0] to [12] not compared
     - the chains are judged by the scan shift simulation instead
   * - rtl
     - not a full proof: 91 of 30,470 points rest on 20,000 random cycles
     - the solver's multiplier slices, one more than in release 1.3
       (m1_low[3]), although the fix does not touch the solver; the
       project's proof of the fixed netlist is complete
   * - coverage
     - 42 points in constant code not counted; the state machine's default
       arm left out with its reason
     - as in release 1.1
   * - constrained
     - core_rst_n and ctl_rst_n timed by set_max_delay alone
     - the reset bound of one core_clk period
   * - power, ir
     - activity without cell delays; SRAM power from power.macro_mw; ideal
       supplies at the M7 pins
     - power and IR drop are estimates
   * - routing
     - nets with a non-default rule held to the LEF's spacing
     - the clock root's wider spacing is not judged
   * - mutants
     - survivors 15, 27 and 90
     - as in release 1.2: 15 and 90 are refused by the solver's unit bench
       copies, and 27 rests on the pivot property check

Release 1.3 against 1.4
-----------------------

The release 1.4 figures are from the run above, the release 1.3 figures from
the release run of commit e393df1 (Release 1.3, run record).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - From
   * - standard cells, placed
     - 56,426
     - 56,426 (34 spares brought into the logic)
     - signoff placement
   * - cell area
     - 8,809.5 um2
     - 8,809.5 um2
     - signoff placement
   * - setup, func / shift, SS
     - +36.3 / +568.1 ps
     - +36.3 / +568.1 ps
     - signoff slack
   * - hold, func / shift, FF
     - +6.643 / +6.643 ps
     - +6.631 / +6.631 ps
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
     - 9.0%
     - 9.0%
     - make vt-share
   * - power, SS workload
     - 103.58 mW
     - 103.59 mW (leakage 2.532 mW in both)
     - signoff power
   * - static IR drop, VDD
     - 0.80%
     - 0.80%
     - signoff ir
   * - wire length, vias
     - 343,363 um, 545,641
     - 344,439 um, 546,052
     - signoff routing
   * - model arcs, worst difference
     - 4.28 ps
     - 4.28 ps
     - make check-model-arcs

The hold slack moved by 0.012 ps at the same AXI input, and the wire grew
by 1,076 um: the 34 new nets have 593 um, and the 46 redrawn nets 1,013 um
where they had about 530 um before. The clock tree, its insertion and skew and the lane spread are those
of release 1.3, since no clock net was touched.

Spares left
-----------

``make metal-spare-list`` counts the spares by area and kind, used and left
(``build/metal/views/wasaga_iqc_spares_count.csv``)::

   area                 kind     clusters  cells   used   left
   band                 edge           18    288      3    285
   band                 grid           18    288      6    282
   channel_*            channel    6 x 2   6 x 32      0   6 x 32
   estimation_control   mask            5     85      0     85
   register_file        mask            5     85      8     77
   west                 grid           36    576     17    559
   all                  all            94   1514     34   1480

Left by function over all areas: 204 INVx2, 80 BUFx4, 201 NAND2x1, 168
NOR2x1, 164 AND2x2, 82 OR2x2, 83 NAND3x1, 78 NOR3x1, 84 AOI22x1, 82 OAI22x1,
76 XOR2x1, and every tie cell (94 TIELOx1, 84 TIEHIx1).

``make metal-spare-reach`` counts the bits that a later per-bit mask or
clear can still reach in each area, with the used cells left out:

::

   area                 flip-flops  mask uniform AND2x2 NAND2x1 INVx2   bits least   (release 1.3)
   register_file               276     9      14     86      57    60    143    13    150  15
   estimation_control          431    10      20    100      73    76    173     6    180   6
   west                       4972     9      40    112     109   112    221     3    228   3
   band                       4028     8      47    111     121   123    232     3    237   3
   channel_south_0..2   251/158/32     0       4      4       8     8     12   3/3/6   unchanged
   channel_north_0..2   183/132/79     0     4/5/5  4/5/5  8/10/10 8/10/10 12/15/15 3/3/6 unchanged

What was not run
----------------

* The frame-error mutant without the event term survives at the top level,
  as described above; the unit bench refuses it.
* A second draw of mutants (``--seed 2``) on the metal configuration, run
  outside the release, left survivors 1, 22, 93, 95, 102, 106 and 109 in the
  estimation control, the AXI slave and the clock gates, none in the fix.
  ``make metal-survivors``, added after the release commit, refuses 1, 22,
  102, 106 and 109 by unit-bench checks; 93 and 95 change nothing that the
  loop can reach and stay listed. The check on 102 holds the solver's
  settings fixed through a solve, which is stronger than the Interface.
* A tap that keeps a tapped net's old wire and adds only a branch was not
  tried, so every tapped net was redrawn whole and masks up to M7 change.
* The fix was not tried at another thread count; its routing repeats exactly
  at 8.
* The worst lane path in the timing report was added to ``make
  metal-timing`` after the release commit and ran in the landing commit's
  build on the same layout and parasitics.
* A rebuild of release 1.2 from its own commit was not run; release 1.3 was
  rebuilt from commit e393df1 for the byte comparison above.
* The pre_arm run covers T = 3 at tx_offset 0 with every FIFO backed up;
  other tap counts and offsets were not measured.

.. image:: wasaga_iqc_metal.png

The region of the fix in the release 1.4 layout, with its 34 spares and 34
new nets highlighted over the placement (``make metal-picture``).
