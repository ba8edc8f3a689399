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
east of the band between the residual buffer's SRAMs.

## State

Release 1.1 is commit 19739c0. It recovers area at a smaller outline:
the solver's entries moved from flops into the residual buffer's SRAMs, the
cells that the layout adds were fixed at their causes in three attempts, and
the outline was derived again from 56% of the placed cells and the SRAMs, a
core of 211.842 x 142.56 um in a die of 216.162 x 146.88 um (31,750 um2,
against 34,121 um2 in release 1.0). It holds 54,809 placed standard cells,
within the target of 55,000 (66,287 in release 1.0). `make release` from a
clean checkout of it ended in **SIGNOFF PASS** (29 checks passed, in func
and shift at SS, TT and FF, with the goals met and the figures compared with
the record), the release bars passed with nothing pending, and every script
of `make signoff` passed ([runs/release_1_1.rst](runs/release_1_1.rst)). The
figures below come from that run.

A first cut of release 1.1, commit 0fe3f1f, held 55,610 placed cells and
listed the miss of the target as pending; the third attempt on the layout's
added cells (setup repair by sizing, hold repair with the kit's hold cells,
a scan enable tree with half the leaves) took it under the target
([runs/layout_cells.rst](runs/layout_cells.rst), Third attempt).

Release 1.0 is commit e327bc3 ([runs/release_1_0.rst](runs/release_1_0.rst));
`git checkout e327bc3 && make release` rebuilds and judges it again from its
own files.

Closed for this release: the solver's storage in the residual buffer with
its scoreboard and half-rate multiplier, bit-exact on the locked testbench
at T = 3 and T = 6 and on the solver's unit bench at T = 3 to 6; the
measurement of the layout's hold and repair buffers and their fixes (scan
chains stitched along the clock tree, a scan enable tree, repair on the
legal placement, ECO rounds on extracted wires, setup repair that sizes
cells and skips buffering, hold repair with the kit's hold cells); no cell
left without a load; the upper clock tree sized for slew; the new outline;
the cells target; the equivalence of the final routed netlist with the RTL
in `make signoff`; and the design review of the change (A1 to A6 in
[doc/design_review.rst](doc/design_review.rst)).

Open and weak points:

- The least hold slack is +6.6 ps at FF in both modes, on an AXI write-data
  input (s_axi_wdata[1]); no margin was taken beyond the ECO's 8 ps aim
  (+7.7 ps in the first cut).
- The worst clock pin slew is 52.0 ps at SS against the 60 ps limit, at an
  upper buffer of the solver's gated tree (48.5 ps in the first cut).
- The sign-off command's rtl check rests 92 of 30,470 compare points (the
  high slices of the solver's multiplier) on random cycles; the project's own
  equivalence runs prove the placed and the final netlist against the RTL
  ([runs/release_1_1.rst](runs/release_1_1.rst), Equivalence).
- Power, IR drop and paths through the SRAMs rest on the SRAM's
  typical-only view and are estimates. The SS and FF SPEF are the same,
  since the kit has one set of extraction rules.
- Three mutants survive the sign-off command's run, which uses the
  top-level testbench alone; the solver's unit bench refuses two of them and
  the pivot property check proves the invariant behind the third.
- The solver reads z with x and y in the cycle after issue and carries it
  to the adder, so the solve at T = 6 takes 1,429 cycles; the unit bench's
  budget of 7,697 cycles comes from the update bound.
- 54,809 placed cells lie 191 under the target; the count moves by a few
  hundred cells with any change ahead of the clock tree (Third attempt).

## Targets against measured results

Every figure is from the release run of commit 19739c0
([runs/release_1_1.rst](runs/release_1_1.rst)) unless the row says otherwise.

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
| die area | 34,121 um2 | 31,750 um2 | signoff goals |
| SLVT share | 28% | 9.3% | make vt-share |
| static IR drop at SS, 4 mW per SRAM | 3% | 0.80% (estimate) | signoff ir |
| utilization | 56% of the placed cells at freeze | 55.9% placed, 57.1% routed | make check-floorplan (CI), signoff placement |
| cells | 55,000 placed (release 1.1 target), 100,000 ceiling | 52,317 synthesized, 54,809 placed | signoff size, make unit-cells |
| routing layers, DRC, LVS | M1 to M7, clean | M2 to M7, 0 router violations, pass | signoff routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 98.6% | signoff coverage |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% | signoff mutants |
| scan chains | 13, shift delay equals flop count | 13, pass on the final netlist | make scan-shift-final |
| outputs after reset in four states | none unknown | pass, RTL and netlist | make reset-x |
| final netlist against the RTL | equivalent | EQUIVALENT | make equivalence-final |
| hand-off views | GDS, LEF, SS and FF models, SDC, pin order | written; views check, SDC comparison (within 1.0 ps), model arcs (within 4.2 ps) and chip grid trial pass | make views check-views check-handoff-sdc check-model-arcs grid-trial |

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
against the RTL, the sign-off command's early run on the placed DEF and the
bad inputs of the unit split. Other targets:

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
| `make signoff` | the layout to GDS with its ECO, the whole sign-off (figures compared with runs/signoff.csv), the equivalence of the final netlist, the scan shift simulation, the project's own checks, the hand-off views and their checks, cells by unit and the worst paths |
| `make release` | `make signoff`, then the sign-off command's release bars |
| `make signoff-record` | the whole sign-off, writing its figures to runs/signoff.csv |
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

Sign-off is the machine's `signoff` command (configuration in
[signoff/wasaga_iqc.toml](signoff/wasaga_iqc.toml), locked limits in
`signoff/wasaga_iqc.limits.toml`); only its SIGNOFF PASS signs the design
off. Synthesis, place and route, simulation and equivalence run through the
team's tools, which are named only in [tools/](tools/README.rst) together with
their versions and the step each runs. The flow is OpenROAD-flow-scripts with
the project's own hooks in `flow/`, and the constraints are in
`constraints/`. CI also installs pytest and numpy from PyPI for the model.

## Layout of the repository

| folder | holds |
| --- | --- |
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and simulation models of the kit's clock gate and SRAM |
| tests/ | unit benches, the scan shift, reset and views tests, the solver's property check, the model's tests; tests/cases holds generated vectors and bad edits |
| model/ | the bit-exact reference model and the vector generators |
| constraints/, flow/ | SDC for func and shift; floorplan, grid, scan, placement and later stages |
| scripts/ | the floorplan and scan checks and the project's own sign-off measurements |
| signoff/ | the sign-off configuration and limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, resets, integration notes, design review, reference model |
