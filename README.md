# Wasaga-IQC

Wasaga-IQC is the receive IQ-mismatch and image corrector of an SBFD handset
modem. Four source-synchronous DDR lanes bring 245.76 Msps of 16-bit I/Q per
antenna; a widely-linear corrector at 1.125 GHz removes the image that receive
IQ imbalance folds from the uplink leakage onto mirror downlink tones; an
estimation loop with twelve 256x64 SRAMs captures blocks, correlates them,
solves a small least-squares system and updates each antenna's coefficients.
It is one flat level, `wasaga_iqc`, in ASAP7, handed to chip integration as a
partition. The specification is in [doc/](doc/index.rst).

![routed layout](runs/wasaga_iqc_route.png)

The routed layout of release 1.1 ([runs/release_1_1.rst](runs/release_1_1.rst)),
drawn with its placement density: twelve SRAMs in two rows on the east, the
four lanes on the west edge, the corrector between them, the solver in the
east of the band between the residual buffer's SRAMs. Release 1.2 keeps that
layout and adds 103 cells beside the statistics counters
([runs/wasaga_iqc_eco.png](runs/wasaga_iqc_eco.png)); release 1.3 adds 94
clusters of spare cells over it
([runs/wasaga_iqc_spares.png](runs/wasaga_iqc_spares.png)); release 1.4
connects 34 of them in the metal and via layers alone, in the region between
the lanes' status registers and the capture sequencer:

![metal-only fix](runs/wasaga_iqc_metal.png)

## State

Release 1.4 is commit 06cbaa9. It is the first fix made with the spare
cells of release 1.3 in the metal and via layers alone (Specification,
Release 1.4): the same cells in the same places, fill included, with no
cell added, removed, moved or resized. While the lane window of the antenna
under capture is open, an overflow or frame-error event of its lane, or its
lane's lock level low, now discards the block with the lane cause, counted
in the lane field of EST_DISCARDS; a fault of another lane changes nothing;
ID reads revision 0x03. The RTL change and its testbench changes are
patches in `eco/metal/`, applied after the release 1.2 patches, and the fix
is a script on the final database of release 1.3 (`metal/fix.tcl`) that
takes 34 spares from the spare list, nearest first, and gates the new term
with the core reset leaf nearest the discard register. Only the 80 touched
nets (34 new, 31 tapped, 13 tie nets that lose inputs, 2 register data nets
split) were routed, on M2 to M7 with every other net held, and spliced back.
M1 and every front-end layer are unchanged; the twelve masks V1 to M7 change.

`make release` from a clean checkout of it ended in **SIGNOFF PASS** in all
four configurations, each run once with the release bars: the release 1.1
database with its own, the release 1.2 ECO with
[signoff/wasaga_iqc_eco.toml](signoff/wasaga_iqc_eco.toml), the release 1.3
spare layout with
[signoff/wasaga_iqc_spares.toml](signoff/wasaga_iqc_spares.toml) and the
release 1.4 fix with
[signoff/wasaga_iqc_metal.toml](signoff/wasaga_iqc_metal.toml), whose frozen
table (ports, pins, pin order, outline, clock tree and base layers against
the release 1.3 spare layout) showed no change and whose goals from the fix
were met (no cell added, removed, moved or resized, 80 nets rerouted). Every
project script of `make signoff` passed on the release 1.4 layout, which is
the one handed off ([runs/release_1_4.rst](runs/release_1_4.rst)), in 89
minutes after the layouts (release 1.1 in 269 s, the ECO in 44 s, the spare
stage in 87 s, the fix in 38 s). CI passed on a clean clone of the same
commit (36 steps, 1106 s). The figures below come from that run.

Release 1.3 is commit e393df1 ([runs/release_1_3.rst](runs/release_1_3.rst)),
release 1.2 is commit 6e52c66 ([runs/release_1_2.rst](runs/release_1_2.rst)),
release 1.1 is commit 19739c0 ([runs/release_1_1.rst](runs/release_1_1.rst)),
at 54,809 placed cells in a die of 216.162 x 146.88 um, and release 1.0 is
commit e327bc3 ([runs/release_1_0.rst](runs/release_1_0.rst)). To rebuild
and judge one again, check out its commit, link `build` to an empty folder
and run `make release` there. The current commit also rebuilds the release
1.1 database, the release 1.2 ECO and the release 1.3 spare layout and signs
each off with its own configuration inside `make signoff`; their DEFs and
netlists are byte for byte those that commit e393df1 builds, and the
release 1.3 stream differs only in its time stamp. The commits of releases 1.2 and 1.3 hold
the same locked limits as this one; a rebuild from the commit of release
1.2 was not run for this release. Releases 1.1 and 1.0 now fail the sign-off
command's lock check, because the locked limits have moved on since (the die
goal now carries the outline of release 1.1), and release 1.0 also fails
that die goal (34,121 um2 against 31,750 um2).

Closed for this release (review M1 to M3 in
[doc/design_review.rst](doc/design_review.rst)): the function change with
the lock level in the term; the capture sequencer's unit bench with each
fault kind and the lock level for each antenna at the window's first and
last cycle, one cycle outside it at each end and on another lane, refusing
copies that ignore the antenna select, leave out frame errors or leave out
the term; the top-level testbench's lane_fault and pre_arm runs, which the
release 1.2 RTL fails; the fix as a scripted, content-keyed stage with its
new paths timed in both modes at SS and FF; the equivalence of the fixed
netlist with the patched RTL (reset gating of review M2); the changed-net
comparison held to exactly the touched nets; a layer-by-layer comparison of
the release 1.3 and 1.4 streams, which refuses a stream with one cell moved;
every project script, the views and their checks and the LEF pin comparison
on the release 1.4 layout, and the spare check, list and reach with the
fix's list of used cells (review M3); `make release` with one sign-off run
per configuration, two side by side.

Open and weak points:

- Known limit of the fix (Interface, Lane faults during a capture): an
  overflow of the lane under capture 9 to 35 core_clk cycles before an arm
  at tx_offset 0 (33 aside) can leave its gap among the block's first raw
  samples with nothing in the lane window to catch it, and a frame error
  does so at exactly 17 cycles, although the plan expected the lock level
  to close the frame-error case. Both are listed misses of the run pre_arm.
  Catching them needs a register per lane, which waits for the next
  all-layer change, since no spare flop exists.
- The frame-error event term is redundant at the top level: every
  frame-error event arrives with the lock level already low, so a copy
  without it passes every top-level run. The capture sequencer's unit
  bench refuses it.
- The fix took 34 spares where the plan expected 12 to 24: after synthesis
  no net carries a lane's overflow or frame-error event, so each event is
  rebuilt from its synchronizer and last-seen registers by a spare XOR2,
  and the window and antenna decode are built from registers too.
- The 31 tapped nets are redrawn whole, since the router draws a net
  anew, and three of them had wires on M6 or M7 in release 1.3, so those
  masks change whatever the router's range; a tap that adds a branch and
  keeps the old wire was not tried.
- The wires from the west clusters to the capture sequencer are 25 to 75
  um long, not the 100 to 180 um of the plan, since placement put the
  lanes' status registers 52 to 65 um from the west edge, within 40 um of
  the discard register; the XOR2 spares, one to a cluster, spread the lane
  terms over eight west clusters.
- The least hold slack is +6.6 ps at FF in both modes, on an AXI write-data
  input (s_axi_wdata[1]), as in release 1.1.
- The worst clock pin slew is 52.0 ps at SS against the 60 ps limit, at the
  solver's gated root net, where one BUFx24 drives six BUFx16f over 86 um
  (Review of the release 1.1 layout).
- The SLVT share is 9.0% of the placed cells; a power recovery pass was not
  tried.
- The core synchronous reset leaves its synchronizer through one inverter
  that reaches 405 pins over a 17-buffer tree; one copy of the synchronizer
  per unit is left for a later release.
- Three registers of the estimation control (pivot_shift_q[0] and [2],
  delta_shift_q[3], beside the solver) lie more than 20 um from its mask
  clusters, the farthest 45.9 um; the uniform grid reaches every register
  within 18.3 um.
- The sign-off command's cells_added counts only cells with a signal
  connection, so the 84 tie-high spares of release 1.3 are counted by the
  placed-cell goal and the spare check; the fix connects none of them.
- No spare flip-flop exists, so a fix that needs a register stays an
  all-layer ECO, as release 1.2 was.
- The sign-off command's rtl check rests 90 of 30,470 compare points (the
  high slices of the solver's multiplier) on random cycles; the project's own
  proof of the final netlist against the patched RTL is complete.
- A counter bit's gate left out of the release 1.2 patch is not refuted by
  the project's equivalence proof, which ends undecided; leaving out the
  revision's gate is refuted.
- Power, IR drop and paths through the SRAMs rest on the SRAM's typical-only
  view and are estimates. The SS and FF SPEF are the same, since the kit has
  one set of extraction rules.
- Three mutants survive the sign-off command's run; the solver's unit bench
  refuses two of them and the pivot property check proves the invariant
  behind the third. A second draw (seed 2) on the release 1.4 configuration
  left seven more, in the estimation control, the AXI slave and the clock
  gates; `make metal-survivors` (in CI) refuses five of them by unit-bench
  checks, and two (93, a capture that ends in its first cycle, and 95, the
  pass bit flipped on a transmit-gap discard) change nothing that the loop
  can reach. The check that refuses 102 requires the solver's settings to
  stay fixed through a solve, which the design does but the Interface
  leaves open.
- A clear in the cycle of a count cannot be placed from the ports, so at the
  top level it rests on the RTL's assertions; the unit bench of the
  estimation control places it exactly. The top-level testbench checks the
  coefficient refusal only with run set.
- CI took 1,040 to 1,342 s on four pinned cores in four runs of this
  release's commits, two of them over its 20-minute aim; the sign-off
  command's coverage and mutant run and the early run vary most, and the
  steps of release 1.4 add about 100 s.
- The estimation control and estimator unit benches drive the lock level
  from their own ready, so only the capture sequencer's unit bench tells
  the lock term from the ready term.

## Targets against measured results

Every figure is from the release run of commit 06cbaa9, on the fixed layout
of release 1.4 ([runs/release_1_4.rst](runs/release_1_4.rst)), unless the
row says otherwise. The layouts of releases 1.1 to 1.3 gave the same figures
except where a row names them.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk setup, func, SS with 5% OCV | 1.125 GHz, 25 ps uncertainty | +36.3 ps | signoff slack |
| hold, every mode, SS to FF | 10 ps uncertainty | +6.6 ps (func and shift, FF) | signoff slack |
| core_clk insertion / skew over all sinks | 350 / 80 ps | 258.0 / 39.6 ps (SS) | make clock-report |
| SRAM clock pins against registers | about 25 ps early | 28.9 ps early (SS) | make clock-report |
| rx_fclk insertion | 350 ps | 132.2 ps (rx_fclk0, SS) | make clock-report |
| per-lane spread of data minus clock | 50 ps | 1.7 ps (lane 3 rising edge, SS) | make lane-skew |
| clock slew at every tree pin, SS | 60 ps | 52.0 ps | make clock-slew |
| corrector latency | 11 cycles | 11 cycles | RTL assertion, make latency |
| corrector rate | at least 983.04 Msps | 1,124.99 Msps | signoff goals |
| update, block to live coefficients | under 14,000 cycles | 6,619 cycles (7,618 at T = 6, make bench-taps6) | signoff goals |
| die area | 31,750 um2 | 31,749.9 um2 (216.162 x 146.88 um) | signoff goals |
| SLVT share | 28% | 9.0% of the placed cells (9.3% in release 1.2; the spares are LVT) | make vt-share (metal-own-checks) |
| static IR drop at SS, 4 mW per SRAM | 3% | 0.80% (estimate) | signoff ir |
| utilization | 56% of the placed cells at freeze | 55.9% placed, 57.6% with the spares (57.1% in release 1.2) | make check-floorplan (CI), signoff placement |
| new paths of the fix, SS / FF | 1.125 GHz, 10 ps hold uncertainty | setup +175.1 ps (func, SS), hold +46.5 ps (func and shift, FF), largest slew 106.1 ps, largest load 11.0 fF | make metal-timing |
| cells | 55,000 placed (release 1.1 target), 100,000 ceiling | 56,426 placed: 54,809 of release 1.1, 103 added by the ECO, 1,514 spare and tie cells, of which the fix uses 34; 52,531 synthesized from the patched RTL of revision 0x03 | signoff size, placement |
| routing layers, DRC, LVS | M1 to M7, clean | M2 to M7, 0 router violations, pass | signoff routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 99.3% (testbench patched for revision 0x03; 98.6% in release 1.1) | signoff coverage |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% | signoff mutants |
| scan chains | 13, shift delay equals flop count | 13, pass on the final netlist of the fixed layout, chains unchanged | make metal-scan-shift |
| outputs after reset in four states | none unknown | pass, patched RTL of revision 0x03 and the final netlist of the fixed layout | make metal-own-checks |
| final netlist against the RTL | equivalent | EQUIVALENT (fixed netlist against the RTL of revision 0x03; spare and ECO netlists against that of 0x02; release 1.1 against its RTL) | make metal-equivalence spares-equivalence eco-equivalence equivalence-final |
| ECO kept to the released layout | ports, pins, pin order, outline, clock tree, placement unchanged | no change; 103 cells added, none removed, moved or resized, 190 nets rerouted | signoff frozen, goals (ECO configuration) |
| spares kept to release 1.2 | ports, pins, pin order, outline, clock tree, placement unchanged; only tie nets routed | no change; 1,430 connected cells added (1,514 with the tie-high cells), none removed, moved or resized, 94 nets rerouted, all tie nets | signoff frozen, goals (spare configuration) |
| fix kept to release 1.3 | ports, pins, pin order, outline, clock tree, base layers unchanged; only the touched nets routed | no change; no cell added, removed, moved or resized; 80 nets rerouted, exactly the touched nets; M1 and the front-end layers unchanged, V1 to M7 changed | signoff frozen, goals (metal configuration), make metal-changed-nets metal-masks |
| spare clusters | every register within about 20 um of a uniform cluster | 94 clusters complete; 18.3 um (uniform); 14.8 um register file and 45.9 um estimation control to their mask clusters; 34 used by the fix, 1,480 left | make spare-check (release 1.3), metal-spare-check |
| hand-off views | GDS, LEF, SS and FF models, SDC, pin order, spare list | written from the fixed layout; views check, SDC per mode and corner against sign-off, model arcs, chip grid trial and LEF pins equal to release 1.1 pass; spare list with the used cells marked | make metal-check-views metal-check-handoff-sdc metal-check-model-arcs metal-grid-trial metal-lef-pins metal-spare-list |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the model tests, the unit benches with the solver's bad copies,
the latency report, the pivot proof and the widest sum under it, the locked
testbench at T = 6 and in the four-state simulator (with a bad copy), the
sign-off command's lock, design, bench, coverage and mutant checks, the flow
through detailed placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan check, the equivalence check of the placed netlist
against the RTL, the sign-off command's early run on the placed DEF, the
bad inputs of the unit split, and for release 1.2 the patches of eco/
applied to copies, the patched testbench (and its failure on the release
1.1 RTL), the patched unit benches with their bad copies (a coefficient
write while busy, a strobe changed during an access) and the sign-off
command's lock, design and bench checks of the ECO's configuration, and the
lock and design checks of the spare configuration, and for release 1.4 the
patches of eco/metal/ applied after those of release 1.2, the capture
sequencer's unit bench with its bad copies, the estimation control and
estimator unit benches on the patched copy, the copies of the survivors of
a second mutant draw, the testbench patched for revision 0x03 and the lock
and design checks of the metal-only fix's configuration. Other targets:

| target | does |
| --- | --- |
| `make bench` | the top-level testbench, every run |
| `make bench-taps4 bench-taps5 bench-taps6` | the same testbench at another tap count, from a copy of the package |
| `make bench-four-state bench-four-state-bad` | the testbench in the four-state simulator, and a solver copy whose unknowns it must refuse |
| `make unit-datapath unit-estimator unit-solver unit-control` | unit benches |
| `make unit-solver-bad` | the solver's unit bench on 18 bad copies of the solver, buffer and multiplier |
| `make latency` | corrector latency from FIFO read to output register, from reset and from random starts, and its failure on a late output register |
| `make place` | synthesis, floorplan and placement, each stage redone only when its inputs change |
| `make check-floorplan equivalence early layout-picture` | checks of the placed design |
| `make equivalence-final equivalence-final-bad` | the final routed netlist against the RTL, and a netlist with one register tied low |
| `make layout-cells test-layout-cells` | hold and repair buffers of a built layout by class and cause |
| `make solver-parts solver-parts-compare` | the solver's cells by part at T = 3 and T = 6 |
| `make signoff` | the four layouts in turn: release 1.1 to GDS, the ECO of release 1.2 on it, the spare stage of release 1.3 on the ECO and the metal-only fix of release 1.4 on the spare layout; then their four sign-off runs side by side, each with its own configuration; then release 1.1's equivalence, scan shift, cells by unit and worst paths; the ECO's new paths, equivalence with the patched RTL, the refusal of a patch with a gate left out, and scan shift; the spare stage's changes against its goals, its changed nets, equivalence, scan shift and the spare check with its bad layouts; and on the fixed layout its new paths, changes and changed nets, the equivalence with the RTL of revision 0x03, the scan shift, the project's own checks, the changed masks, the spare check, list and reach with the cells that the fix used, the hand-off views and their checks, the pin comparison with release 1.1 and the patched benches |
| `make release` | `make signoff` with the sign-off command's release bars in each of the four sign-off runs, which go two side by side |
| `make signoff-record signoff-eco-record signoff-spares-record signoff-metal-record` | the whole sign-off of one layout, writing its figures to runs/signoff.csv |
| `make signoff-release signoff-eco-release signoff-spares-release signoff-metal-release` | the release bars of one layout, in a folder of their own |
| `make spares-plan spares-place spares-route spares-layout spares-final spares-picture` | the spare stage's plan, placement, tie-net routing, splice and stream, each redone only when its inputs change, and a picture of the spares |
| `make spare-check spare-check-bad spare-list spare-reach spare-reach-bad spares-changes spares-changes-bad spares-changed-nets spares-changed-nets-bad` | the spare layout against its plan, the check on a floating input and on a channel without clusters, the hand-off spare list, the bits a metal-only fix reaches in each area, the stage's changes against its goals, and every net added or changed against release 1.2 (only tie nets may be), each with its bad input |
| `make spares-equivalence spares-scan-shift` | the spare layout's netlist against the patched RTL, and its chains |
| `make spares-own-checks spares-views spares-check-views spares-check-handoff-sdc spares-check-model-arcs spares-grid-trial spares-lef-pins` | the project's own checks, the hand-off views and their checks on the spare layout, with their bad inputs under `spares-test-*`, `spares-grid-trial-bad` and `spares-lef-pins-bad` (left out of `make signoff` since the fixed layout is handed off) |
| `make metal-sources metal-synth metal-fix metal-route metal-layout metal-final metal-picture` | the patched copy of revision 0x03, its synthesis, and the fix's stages on the spare layout (spares, touched nets routed alone, splice, stream), each redone only when its inputs change, and a picture of the fix |
| `make metal-timing metal-changes metal-changes-bad metal-changed-nets metal-changed-nets-bad metal-masks metal-masks-bad` | the new paths and nets in both modes at SS and FF, the fix's changes against its goals, every net added or changed against release 1.3 (exactly the touched nets), and the layer-by-layer comparison of the release 1.3 and 1.4 streams, each with its bad input |
| `make metal-spare-check metal-spare-check-bad metal-spare-list metal-spare-reach` | the spare checks on the fixed layout with the fix's list of used cells |
| `make metal-bench metal-bench-base metal-unit-sequencer metal-unit-sequencer-bad metal-unit-estimation-control metal-unit-estimator metal-survivors` | the testbench patched for revision 0x03 on the patched RTL and on the release 1.2 RTL (which must fail), the patched unit benches with their bad copies, and copies of the survivors of a second mutant draw |
| `make metal-equivalence metal-scan-shift metal-own-checks` | the fixed layout's netlist against the patched RTL of revision 0x03, its chains and the project's own checks |
| `make metal-views metal-check-views metal-check-handoff-sdc metal-check-model-arcs metal-grid-trial metal-lef-pins` | the hand-off views of the fixed layout and their checks, and their bad inputs under `metal-test-*`, `metal-grid-trial-bad` and `metal-lef-pins-bad` |
| `make unit-control-bad-busy eco-unit-control-bad-strobes` | a copy that refuses coefficient writes only while run is set, and a bench that changes a strobe during an access |
| `make eco-sources eco-synth eco-patch eco-layout eco-final` | the patched copies, their synthesis, and the ECO's stages on the routed database, each redone only when its inputs change |
| `make eco-bench eco-bench-base eco-unit-control eco-unit-estimation-control eco-unit-estimator` | the patched testbench on the patched RTL and on the release 1.1 RTL (which must fail), and the patched unit benches with their bad copies |
| `make eco-equivalence eco-equivalence-bad eco-timing eco-picture` | the ECO netlist against the patched RTL and a patch with a gate left out, the new paths' slack in both modes, and a picture of the patch |
| `make eco-views eco-check-views eco-check-handoff-sdc eco-check-model-arcs eco-grid-trial eco-lef-pins eco-own-checks` | the hand-off views of the ECO layout, their checks and the own checks on it (left out of `make signoff` since the views are handed off from the spare layout) |
| `make eco-test-views eco-test-check-handoff-sdc eco-test-handoff-sdc eco-grid-trial-bad eco-lef-pins-bad` | the bad inputs of those checks |
| `make review` | the measurements of the release 1.1 layout's review (SLVT cells by stage, worst clock pins, the reset tree) |
| `make scan-shift scan-shift-final own-checks` | scan chains of the placement and of the final netlist, and the project's own measurements |
| `make views check-views test-views` | hand-off views from the routed layout, their check, and the check's bad copies |
| `make check-handoff-sdc test-check-handoff-sdc` | the hand-off SDC against the source constraints on the layout, and a bad copy |
| `make check-model-arcs test-model-arcs` | every port arc of the timing models against the routed netlist, and bad models |
| `make grid-trial grid-trial-bad` | the abstract in a chip floorplan with an M8 and M9 grid, and bad abstracts |
| `make unit-cells unit-cells-taps test-unit-cells` | cells by unit, synthesized and placed, and at the planned tap count |
| `make worst-paths worst-paths-bad` | the five worst paths of every group |
| `make solver-pivot-proof solver-pivot-proof-bad solver-pivot-widths` | property check of the solver's pivot row, its failure on a bad copy, and the widest sum under it |
| `make model-test model-cases bench-cases` | the reference model's tests and the vectors it writes |

## Tools

Sign-off is the machine's `signoff` command (configurations in
[signoff/wasaga_iqc.toml](signoff/wasaga_iqc.toml), for the ECO
[signoff/wasaga_iqc_eco.toml](signoff/wasaga_iqc_eco.toml), for the spare
layout [signoff/wasaga_iqc_spares.toml](signoff/wasaga_iqc_spares.toml) and for
the metal-only fix [signoff/wasaga_iqc_metal.toml](signoff/wasaga_iqc_metal.toml), locked limits in
`signoff/wasaga_iqc.limits.toml`); only its SIGNOFF PASS signs the design
off. Synthesis, place and route, simulation and equivalence run through the
team's tools, which are named only in [tools/](tools/README.rst) together with
their versions and the step each runs. The flow is OpenROAD-flow-scripts with
the project's own hooks in `flow/`, and the constraints are in
`constraints/`. CI also installs pytest and numpy from PyPI for the model.

## Layout of the repository

| folder | holds |
| --- | --- |
| rtl/ | the RTL of release 1.1, one module per file |
| eco/ | the patches of release 1.2 (RTL, testbench, unit benches) and the ECO's scripts on the routed database; eco/metal/ holds the patches of revision 0x03 |
| spares/ | the spare stage of release 1.3: plan, placement, tie-net routing, the final database and the picture |
| metal/ | the metal-only fix of release 1.4: the fix in spares, the touched nets' routing, the final database, the new paths' timing and the picture |
| tb/ | the top-level testbench and simulation models of the kit's clock gate and SRAM |
| tests/ | unit benches, the scan shift, reset and views tests, the solver's property check, the model's tests; tests/cases holds generated vectors and bad edits |
| model/ | the bit-exact reference model and the vector generators |
| constraints/, flow/ | SDC for func and shift; floorplan, grid, scan, placement and later stages |
| scripts/ | the floorplan and scan checks and the project's own sign-off measurements |
| signoff/ | the sign-off configuration and limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, resets, integration notes, design review, reference model |
