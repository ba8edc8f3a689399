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

The routed layout of the run in [runs/signoff_eco.rst](runs/signoff_eco.rst),
drawn with its placement density: twelve SRAMs in two rows on the east, the
four lanes on the west edge, the corrector between them.

## State

The design is **not signed off**. It has been taken through placement; the
clock tree, routing, GDS and the full sign-off run are the next stage.
FIGURES_STATE

## Targets against measured results

TARGET_TABLE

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
| tests/ | unit benches, the scan shift and reset benches, the model's tests; tests/cases holds generated vectors |
| model/ | the bit-exact reference model and the vector generators |
| constraints/, flow/ | SDC for func and shift; floorplan, grid, scan, placement and later stages |
| scripts/ | the floorplan and scan checks and the project's own sign-off measurements |
| signoff/ | the sign-off configuration, limits and pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, resets, integration notes, design review, reference model |
