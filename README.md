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
([runs/wasaga_iqc_eco.png](runs/wasaga_iqc_eco.png)).

## State

Release 1.2 is commit 6e52c66. It makes EST_UPDATES and EST_DISCARDS
clearable by a write and raises the ID revision to 0x02 (Interface, Clearing
the statistics), as an ECO on the routed database of release 1.1: 101 gates
inserted at 66 register inputs, found by name and proven equal to the
patched RTL, legalized next to their loads with every start cell locked,
two repair buffers on the new nets, and 189 nets routed again. Ports, pins,
pin order, outline, clock tree, scan chains and the place of every start
cell are those of release 1.1. The RTL and test changes are patches in
[eco/](eco/), applied by make to copies in the build folder.

`make release` from a clean checkout of it ended in **SIGNOFF PASS** in both
configurations: the release 1.1 database with its own, and the ECO database
with [signoff/wasaga_iqc_eco.toml](signoff/wasaga_iqc_eco.toml), whose frozen
table (ports, pins, pin order, outline, clock tree, placement) showed no
change and whose goals from the patch were met (103 cells added, none
removed, moved or resized, 190 nets rerouted). The release bars passed in
both with nothing pending, and every script of `make signoff` passed on the
ECO layout ([runs/release_1_2.rst](runs/release_1_2.rst)). The figures below
come from that run.

Release 1.1 is commit 19739c0 ([runs/release_1_1.rst](runs/release_1_1.rst)),
at 54,809 placed cells in a die of 216.162 x 146.88 um; release 1.0 is
commit e327bc3 ([runs/release_1_0.rst](runs/release_1_0.rst)). To rebuild
and judge one again, check out its commit and run `make release` there.
Both now fail the sign-off command's lock check, because the locked limits
have moved on since (the die goal now carries the outline of release 1.1),
and release 1.0 also fails that die goal (34,121 um2 against 31,750 um2).
Their other checks are judged as they were; the current commit also
rebuilds the release 1.1 database, byte for byte, and signs it off with its
own configuration inside `make signoff`.

Closed for this release: the clear of both statistics registers by a write
(whole register for EST_UPDATES, by byte strobe for EST_DISCARDS) and
revision 0x02, with no register added (E1 to E5 in
[doc/design_review.rst](doc/design_review.rst)); the patched top-level
testbench, the patched control unit bench and a new unit bench of the
estimation control for a clear in the cycle of each count, all in CI, and the
patched testbench seen to fail on the release 1.1 RTL; the equivalence of the
ECO netlist with the patched RTL, and its refusal of the patch with one gate
left out; the hand-off views from the ECO layout, with its pins equal to
release 1.1's; and the measurements on the release 1.1 layout that its
review asked for ([runs/worst_paths.rst](runs/worst_paths.rst),
[runs/review_1_1.rst](runs/review_1_1.rst)).

Open and weak points:

- The least hold slack is +6.6 ps at FF in both modes, on an AXI write-data
  input (s_axi_wdata[1]), as in release 1.1. The ECO's new paths have
  +37.2 ps of hold and +103.9 ps of setup in the router's own extraction.
- The worst clock pin slew is 52.0 ps at SS against the 60 ps limit, at the
  solver's gated root net, where one BUFx24 drives six BUFx16f over 86 um
  (Review of the release 1.1 layout).
- The SLVT share rose to 9.3% in release 1.1 through setup repair by sizing
  alone; a power recovery pass was not tried.
- The core synchronous reset leaves its synchronizer through one inverter
  that reaches 405 pins over a 17-buffer tree; one copy of the synchronizer
  per unit is left for a later release.
- The sign-off command's rtl check rests 90 of 30,470 compare points (the
  high slices of the solver's multiplier) on random cycles; the project's own
  proof of the ECO netlist against the patched RTL is complete.
- A counter bit's gate left out of the patch is not refuted by the
  project's equivalence proof, which ends undecided; leaving out the
  revision's gate is refuted.
- Power, IR drop and paths through the SRAMs rest on the SRAM's typical-only
  view and are estimates. The SS and FF SPEF are the same, since the kit has
  one set of extraction rules.
- Three mutants survive the sign-off command's run; the solver's unit bench
  refuses two of them and the pivot property check proves the invariant
  behind the third.
- A clear in the cycle of a count cannot be placed from the ports, so at the
  top level it rests on the RTL's assertions; the unit bench of the
  estimation control places it exactly.

## Targets against measured results

Every figure is from the release run of commit 6e52c66, on the ECO layout of
release 1.2 ([runs/release_1_2.rst](runs/release_1_2.rst)), unless the row
says otherwise. The layout of release 1.1 gave the same figures except where
a row names both.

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
| SLVT share | 28% | 9.3% | make vt-share |
| static IR drop at SS, 4 mW per SRAM | 3% | 0.80% (estimate) | signoff ir |
| utilization | 56% of the placed cells at freeze | 55.9% placed, 57.1% routed | make check-floorplan (CI), signoff placement |
| cells | 55,000 placed (release 1.1 target), 100,000 ceiling | 54,912 placed (54,809 in release 1.1, 103 added by the ECO); 52,567 synthesized from the patched RTL | signoff size, placement |
| routing layers, DRC, LVS | M1 to M7, clean | M2 to M7, 0 router violations, pass | signoff routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 99.3% (patched testbench; 98.6% in release 1.1) | signoff coverage |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% | signoff mutants |
| scan chains | 13, shift delay equals flop count | 13, pass on the final ECO netlist, chains unchanged | make eco-scan-shift |
| outputs after reset in four states | none unknown | pass, patched RTL and final ECO netlist | make eco-own-checks |
| final netlist against the RTL | equivalent | EQUIVALENT (ECO netlist against the patched RTL; release 1.1 against its RTL) | make eco-equivalence equivalence-final |
| ECO kept to the released layout | ports, pins, pin order, outline, clock tree, placement unchanged | no change; 103 cells added, none removed, moved or resized, 190 nets rerouted | signoff frozen, goals (ECO configuration) |
| hand-off views | GDS, LEF, SS and FF models, SDC, pin order | written from the ECO layout; views check, SDC per mode and corner against sign-off (0.0000 ps), model arcs (within 4.2 ps), chip grid trial and LEF pins equal to release 1.1 pass | make eco-check-views eco-check-handoff-sdc eco-check-model-arcs eco-grid-trial eco-lef-pins |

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
1.1 RTL), the patched unit benches and the sign-off command's lock, design
and bench checks of the ECO's configuration. Other targets:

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
| `make signoff` | the release 1.1 layout to GDS with its sign-off, equivalence, scan shift, cells by unit and worst paths; then the ECO of release 1.2 on it, its sign-off with its own configuration, its new paths, the equivalence with the patched RTL and the refusal of a patch with a gate left out, the scan shift, the project's own checks, the hand-off views and their checks, and the pin comparison with release 1.1 |
| `make release` | `make signoff`, then the sign-off command's release bars in both configurations |
| `make signoff-record signoff-eco-record` | the whole sign-off of either layout, writing its figures to runs/signoff.csv |
| `make eco-sources eco-synth eco-patch eco-layout eco-final` | the patched copies, their synthesis, and the ECO's stages on the routed database, each redone only when its inputs change |
| `make eco-bench eco-bench-base eco-unit-control eco-unit-estimation-control eco-unit-estimator` | the patched testbench on the patched RTL and on the release 1.1 RTL (which must fail), and the patched unit benches with their bad copies |
| `make eco-equivalence eco-equivalence-bad eco-timing eco-picture` | the ECO netlist against the patched RTL and a patch with a gate left out, the new paths' slack in both modes, and a picture of the patch |
| `make eco-views eco-check-views eco-check-handoff-sdc eco-check-model-arcs eco-grid-trial eco-lef-pins` | the hand-off views of the ECO layout and their checks |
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
[signoff/wasaga_iqc.toml](signoff/wasaga_iqc.toml) and, for the ECO,
[signoff/wasaga_iqc_eco.toml](signoff/wasaga_iqc_eco.toml), locked limits in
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
| eco/ | the patches of release 1.2 (RTL, testbench, unit benches) and the ECO's scripts on the routed database |
| tb/ | the top-level testbench and simulation models of the kit's clock gate and SRAM |
| tests/ | unit benches, the scan shift, reset and views tests, the solver's property check, the model's tests; tests/cases holds generated vectors and bad edits |
| model/ | the bit-exact reference model and the vector generators |
| constraints/, flow/ | SDC for func and shift; floorplan, grid, scan, placement and later stages |
| scripts/ | the floorplan and scan checks and the project's own sign-off measurements |
| signoff/ | the sign-off configuration and limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, resets, integration notes, design review, reference model |
