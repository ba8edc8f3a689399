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

The routed layout of the run in [runs/signoff_clean.rst](runs/signoff_clean.rst),
drawn with its placement density: twelve SRAMs in two rows on the east, the
four lanes on the west edge, the corrector between them.

## State

`make signoff` from a clean checkout of commit 5ed14a9 ended in **SIGNOFF
PASS** (28 checks passed, in func and shift at SS, TT and FF), and the scan
shift simulation through the final netlist, the project's own checks and the
check of the hand-off views passed
([runs/signoff_clean.rst](runs/signoff_clean.rst)). The figures below come
from that run. The RTL is frozen at TAPS = 3 with the outline from 56% of
the placed cells and the SRAMs: a core of 221.346 x 146.88 um in a die of
225.666 x 151.20 um (34,121 um2).

Open and weak points:

- The least hold slack is +7.1 ps at FF in both modes, on a scan chain path;
  the ECO keeps 8 ps on its own extraction
  ([runs/outline_placed.rst](runs/outline_placed.rst)).
- The design is larger than planned: 60,259 cells synthesized and 66,287
  placed against 50,000, mostly in the solver (22,000 cells at TAPS = 4
  against 4,000 planned; [runs/synth_taps.rst](runs/synth_taps.rst)).
- Power, IR drop and paths through the SRAMs rest on the SRAM's typical-only
  view and are estimates.
- One mutant survives (the solver's pivot row at k = 0), and ten branches
  are not reached. The invariant that makes that mutant change nothing is
  proved by the project's own property check, outside sign-off
  ([runs/verify.rst](runs/verify.rst)).
- The RTL latency assertion can fire before the first reset from a random
  start state; sign-off's runs start with reset and are not affected.
- The timing models keep the 5% derates of the constraints, and the SS and
  FF SPEF are the same, since the kit has one set of extraction rules
  ([runs/views.rst](runs/views.rst)). The shift mode's models were added
  after the clean run and checked on its layout.

## Targets against measured results

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk setup, func, SS with 5% OCV | 1.125 GHz, 25 ps uncertainty | +35.7 ps | signoff slack |
| hold, every mode, SS to FF | 10 ps uncertainty | +7.1 ps (func and shift, FF) | signoff slack |
| core_clk insertion / skew over all sinks | 350 / 80 ps | 282.4 / 41.5 ps (SS) | make clock-report |
| SRAM clock pins against registers | about 25 ps early | 30 ps early (SS) | make clock-report |
| rx_fclk insertion | 350 ps | 141.2 ps (rx_fclk3, SS) | make clock-report |
| per-lane spread of data minus clock | 50 ps | 0.9 ps | make lane-skew |
| clock slew at every tree pin, SS | 60 ps | 54.3 ps | make clock-slew |
| corrector latency | 11 cycles | 11 cycles | RTL assertion, make latency |
| corrector rate | at least 983.04 Msps | 1,124.99 Msps | signoff goals |
| update, block to live coefficients | under 14,000 cycles | 6,468 cycles | signoff goals |
| SLVT share | 28% | 4.9% | make vt-share |
| static IR drop at SS, 4 mW per SRAM | 3% | 0.77% (estimate) | signoff ir |
| utilization | 56% of the placed cells at freeze | 56.0% placed, 57.5% routed | make check-floorplan, signoff placement |
| cells | 50,000 planned, 100,000 ceiling | 66,287 placed | signoff size, placement |
| routing layers, DRC, LVS | M1 to M7, clean | M2 to M7, 0 markers, pass | signoff routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 98.2% | signoff coverage |
| mutants caught, all / control | 85% / 70% | 96.7% / 100% | signoff mutants |
| scan chains | 13, shift delay equals flop count | 13, pass on the final netlist | make scan-shift-final |
| outputs after reset in four states | none unknown | pass, RTL and netlist | make reset-x |
| hand-off views | GDS, LEF, SS and FF models, SDC, pin order | written, check passes (models of both modes) | make views check-views |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the model tests, the unit benches, the latency report, the sign-off
command's lock, design, bench and mutant checks, the flow through detailed
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan and scan
check, the equivalence check of the placed netlist against the RTL, and the
sign-off command's early run on the placed DEF. Other targets:

| target | does |
| --- | --- |
| `make bench` | the top-level testbench, every run |
| `make unit-datapath unit-estimator unit-solver unit-control` | unit benches |
| `make latency` | corrector latency from FIFO read to output register |
| `make place` | synthesis, floorplan and placement, each stage redone only when its inputs change |
| `make check-floorplan equivalence early layout-picture` | checks of the placed design |
| `make signoff` | the layout to GDS with its ECO, the whole sign-off, the scan shift simulation, the project's own checks and the hand-off views |
| `make scan-shift scan-shift-final own-checks` | scan chains of the placement and of the final netlist, and the project's own measurements |
| `make views check-views test-views` | hand-off views from the routed layout, their check, and the check's bad copies |
| `make solver-pivot-proof solver-pivot-proof-bad` | property check of the solver's pivot row, and its failure on a bad copy |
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
