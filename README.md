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

The routed layout of release 1.0 ([runs/release_1_0.rst](runs/release_1_0.rst)),
drawn with its placement density: twelve SRAMs in two rows on the east, the
four lanes on the west edge, the corrector between them.

## State

Release 1.0 is commit e327bc3. `make release` from a clean checkout of it
ended in **SIGNOFF PASS** (29 checks passed, in func and shift at SS, TT and
FF, with the die-area goal met and the figures compared with the record),
the release bars passed with nothing pending, and the scan shift simulation
through the final netlist, the project's own checks, the views check, the
hand-off SDC comparison, the model arcs check and the chip grid trial passed
([runs/release_1_0.rst](runs/release_1_0.rst)). The figures below come from
that run. The RTL is frozen at TAPS = 3 with the outline from 56% of the
placed cells and the SRAMs: a core of 221.346 x 146.88 um in a die of
225.666 x 151.20 um (34,121 um2). The closure of that outline is recorded in
[runs/closure.rst](runs/closure.rst), the worst paths in
[runs/worst_paths.rst](runs/worst_paths.rst), and the hand-off in
[doc/integration.rst](doc/integration.rst).

Closed for this release: the die-area goal and the record check, the latency
assertion judged only after a reset, the widest sum under the pivot proof,
the cells by unit against the plan, the stand-alone SDC of each mode, the
timing models measured against the layout, the derates of the models, and
the abstract opened over its M7 supply pins and tried in a chip grid.

Open and weak points:

- The least hold slack is +7.1 ps at FF in both modes, on a scan link of the
  solver and on the AXI write data inputs; the worst clock pin slew is
  54.3 ps at SS against 60 ps. Both pass, and no margin was taken at this
  outline, since either means a new layout
  ([runs/closure.rst](runs/closure.rst)).
- The design is larger than planned: 66,287 cells placed against 50,000.
  The corrected plan is about 66,300 cells placed at TAPS = 3; the solver is
  18,600 cells and the correlation array 4,200 over their plan at TAPS = 4
  (specification, Size against the plan; [runs/unit_cells.rst](runs/unit_cells.rst)).
- 48 cells of the final layout drive nothing, among them one clock buffer of
  lane 1's tree whose loads moved to the lane's capture buffer
  ([runs/unit_cells.rst](runs/unit_cells.rst)).
- Power, IR drop and paths through the SRAMs rest on the SRAM's typical-only
  view and are estimates.
- One mutant survives (the solver's pivot row at k = 0), and ten branches
  are not reached. The invariant that makes that mutant change nothing is
  proved by the project's own property check, outside sign-off
  ([runs/verify.rst](runs/verify.rst)).
- The SS and FF SPEF are the same, since the kit has one set of extraction
  rules. The timing models match the layout within 3.9 ps on every port
  arc but the reset ports, which the chip must time by the block's own
  bound ([runs/views.rst](runs/views.rst)).
- The hand-off SDC holds one reference pin a clock where sign-off takes the
  mean arrival at each corner; it times the layout within 0.6 ps of the
  source constraints ([runs/views.rst](runs/views.rst)).

## Targets against measured results

Every figure is from the release run of commit e327bc3
([runs/release_1_0.rst](runs/release_1_0.rst)) unless the row says otherwise.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk setup, func, SS with 5% OCV | 1.125 GHz, 25 ps uncertainty | +35.7 ps | signoff slack |
| hold, every mode, SS to FF | 10 ps uncertainty | +7.1 ps (func and shift, FF) | signoff slack |
| core_clk insertion / skew over all sinks | 350 / 80 ps | 282.4 / 41.5 ps (SS) | make clock-report |
| SRAM clock pins against registers | about 25 ps early | 30 ps early (SS) | make clock-report |
| rx_fclk insertion | 350 ps | 141.2 ps (rx_fclk3, SS) | make clock-report |
| per-lane spread of data minus clock | 50 ps | 0.9 ps (lane 3, SS) | make lane-skew |
| clock slew at every tree pin, SS | 60 ps | 54.3 ps | make clock-slew |
| corrector latency | 11 cycles | 11 cycles | RTL assertion, make latency |
| corrector rate | at least 983.04 Msps | 1,124.99 Msps | signoff goals |
| update, block to live coefficients | under 14,000 cycles | 6,468 cycles | signoff goals |
| die area | 34,121 um2 | 34,121 um2 | signoff goals |
| SLVT share | 28% | 4.9% | make vt-share |
| static IR drop at SS, 4 mW per SRAM | 3% | 0.77% (estimate) | signoff ir |
| utilization | 56% of the placed cells at freeze | 56.0% placed, 57.5% routed | make check-floorplan (CI), signoff placement |
| cells | 50,000 planned, about 66,300 as corrected, 100,000 ceiling | 60,259 synthesized, 66,287 placed | signoff size, make unit-cells |
| routing layers, DRC, LVS | M1 to M7, clean | M2 to M7, 0 markers, pass | signoff routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 98.2% | signoff coverage |
| mutants caught, all / control | 85% / 70% | 96.7% / 100% | signoff mutants |
| scan chains | 13, shift delay equals flop count | 13, pass on the final netlist | make scan-shift-final |
| outputs after reset in four states | none unknown | pass, RTL and netlist | make reset-x |
| hand-off views | GDS, LEF, SS and FF models, SDC, pin order | written; views check, SDC comparison, model arcs and chip grid pass | make views check-views check-handoff-sdc check-model-arcs grid-trial |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the model tests, the unit benches, the latency report, the widest
sum under the pivot proof, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through detailed placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, and the
sign-off command's early run on the placed DEF and the bad inputs of the
unit split. Other targets:

| target | does |
| --- | --- |
| `make bench` | the top-level testbench, every run |
| `make unit-datapath unit-estimator unit-solver unit-control` | unit benches |
| `make latency` | corrector latency from FIFO read to output register, from reset and from random starts, and its failure on a late output register |
| `make place` | synthesis, floorplan and placement, each stage redone only when its inputs change |
| `make check-floorplan equivalence early layout-picture` | checks of the placed design |
| `make signoff` | the layout to GDS with its ECO, the whole sign-off (figures compared with runs/signoff.csv), the scan shift simulation, the project's own checks, the hand-off views and their checks, cells by unit and the worst paths |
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
| signoff/ | the sign-off configuration, limits and pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, resets, integration notes, design review, reference model |
