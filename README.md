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

The routed layout of release 2.1 ([runs/release_2_1.rst](runs/release_2_1.rst)),
drawn with its placement density: twelve SRAMs in two rows on the east, the
four lanes on the west edge, the corrector between them, the solver in the
east of the band between the residual buffer's SRAMs. The 93 spare clusters
stand on a grid over the standard-cell area, in the channels between the
SRAM columns and along the band's edges, with mask clusters beside the
register file and the estimation control.

## State

Release 2.1 is commit e41bb0a. It is a new layout of every mask at the frozen
outline (216.162 x 146.88 um) with the pins of release 1.4, and the RTL in
`rtl/` is revision 0x04 with one change in the AXI engine: every access
whose response is not yet valid when core_rst_n falls is answered SLVERR,
and a read returns 0 (Interface, AXI4-Lite slave and Concurrent requests).
The engine judges the core reset by a ctl_clk flag that the asynchronous
core reset clears at once. Each decision that a ctl_clk edge takes on that
flag rests on one error bit, or on one phase bit and one valid whose every
outcome answers the access exactly once, so an edge close to the assertion
cannot leave a request behind or tear a response. ID still reads revision
0x04; release 2.1 replaces release 2.0 as the hand-off. The four-state
reset check runs on the hand-off netlist in `make signoff`.

`make release` from a clean checkout of it ended in **SIGNOFF PASS** with
the release bars and nothing pending (29 checks, record 17 of 17), and
every project script of `make signoff` passed, in 3,778 s (synthesis to
GDS 311 s, the sign-off run 1,019 s). CI passed on a clean clone of the
same commit (32 steps, 1,084 s on four pinned cores whose neighbours ran
the release's scripts) and on a clean clone of 2e00050 (1,235 s, nothing
else running). Later commits change documents alone. The figures
below come from that release run unless a row names another.

| release | commit | how to rebuild it | the locked limits of today |
| --- | --- | --- | --- |
| 2.1 | e41bb0a | `make release` at this commit | admitted (SIGNOFF PASS) |
| 2.0 | 34d042c | `make release` at its commit | admitted (lock check passes at that commit, and its own release run from a clean clone passed) |
| 1.4 | 06cbaa9 | `make release` at its commit: releases 1.1 to 1.4 in four configurations | admitted (lock check passes at that commit, and its own release run from a clean clone passed) |
| 1.3 | e393df1 | `make release` at its commit | admitted (lock check passes at that commit) |
| 1.2 | 6e52c66 | `make release` at its commit | admitted (lock check passes; a rebuild from this commit was not run) |
| 1.1 | 19739c0 | `make release` at its commit | refused: the lock check fails, since the locked limits moved on (the die goal now carries the outline of release 1.1) |
| 1.0 | e327bc3 | `make release` at its commit | refused: the lock check fails, and the die (34,121 um2) is over the die goal (31,750 um2) |

To rebuild a release, check out its commit, link `build` to an empty
folder and run `make release` there. Only release 2.1 was rebuilt for this
release. The scripts, patches, bad inputs and sign-off configurations of
the ECO of release 1.2, the spare stage of release 1.3 and the metal-only
fix of release 1.4 are kept in [archive/](archive/README.rst), outside the
build and CI; they run from a checkout of commit 4a7739e.

Closed for this release:

- An access outstanding when core_rst_n falls is answered SLVERR, with read
  data 0, at every assertion from its acceptance to its response. The run
  axi_core_reset of the testbench asserts core_rst_n in every core_clk
  cycle of reads, writes, misaligned and unmapped accesses and writes whose
  halves are accepted apart, and requires SLVERR within four core_clk
  edges, an unchanged response where it was already valid, a half-accepted
  write performed after the release, and one response each. The release
  2.0 RTL, kept as a patch, fails it (`make bench-release-2-0`, in CI).
- The split of the registers that read the falling flag: `make
  unit-axi-split` injects every split after the edge of the fall and
  requires one response, SLVERR and data 0 after that edge, and no request
  left behind; it refuses the first form of the fix (a request raised while
  the phase went idle) and two copies without the guards (`make
  unit-axi-split-bad`, in CI).
- The four-state reset check runs on the hand-off netlist, with its scan
  multiplexers, spare cells, clock trees and repair buffers, in `make
  signoff`, and refuses a copy of it whose bvalid flop takes its own output
  (`make reset-x reset-x-bad`).
- The documents: the ready outputs rise on the first ctl_clk edge after the
  third edge of each domain's clock (Resets, Both ports together); the
  tx_gap window runs from t[0] until t is complete and beat tx_offset has
  arrived (Specification, Discards, and two places of the Interface); ID
  resets to 0x5749_TT04; and the capture's t[0] and x[0], a breaking (1, 1)
  cycle, a lane's first beat pair after its hold, the overflow's view of
  the reads, max_iterations 0, restart, the loop's count, limit, converged
  and antenna_mask rules, one count per discard, the update time's edges
  and what an outstanding access is are given where a reader looks.
- The kept patches of revision 0x03 and release 2.0 are compared with
  `rtl/` of their commits after patching, so a patch left behind by a
  change to `rtl/` fails; the revision 0x03 patch had gone stale that way.

Open and weak points:

- The least hold slack is +6.3 ps at FF (+7.0 ps in release 2.0); the 10 ps
  hold uncertainty is inside it.
- The worst clock pin slew is 53.8 ps at SS against the 60 ps limit, at an
  rx_fclk1 tree buffer (49.9 ps in release 2.0).
- The SLVT share is 8.5% of the placed cells; a power recovery pass was not
  tried.
- Utilization with the spares is 57.8% of the core, against the 56% at
  which the outline was frozen; the floorplan check reports it and does not
  judge it.
- The readies fall with core_rst_n through their asynchronous clear, as
  the Resets document asks. At an edge close to that fall the master and
  the engine can disagree on whether a half of a write was taken; a probe
  of the split bench left such a write without a response. This predates
  release 2.1 and was not changed.
- The split bench gives each register one clean value just after the edge;
  a metastable value that resolves later is not modelled. The answered term
  of the setup phase guards a setup edge with ack high, which the register
  file never gives, so no bench reaches it. The split bench reads and
  forces the engine's internal registers.
- Releases 2.0 and 2.1 both read revision 0x04, so software cannot tell
  them apart by ID (Integration notes, Release 2.1).
- The removal check of the engine's core reset flag, against the release
  of the core reset synchronizer, holds by 12.7 ps at FF, the least removal
  slack of the layout.
- The SLVERR deadline of four core_clk edges is met with no edge to spare,
  and axi_core_reset asserts core_rst_n mid-cycle in a zero-delay
  simulation, so the either-way case just before a responding edge is not
  run.
- The sign-off command's rtl check rests 92 of 30,669 compare points (the
  high slices of the solver's multiplier) on random cycles (90 of 30,658 in
  release 2.0); the project's own proof of the final netlist against the
  RTL is complete.
- Three mutants of the sign-off draw survive (15, 27 and 90, in the residual
  buffer and the solver, as in release 1.1); `make unit-solver-bad` refuses
  copies of 15 and 90 and the pivot property check proves the invariant
  behind 27. Of the seed-2 draw, 93 and 95 change nothing that the loop can
  reach, and the check that refuses 102 requires the solver's settings to
  stay fixed through a solve, which the Interface leaves open.
- The testbench does not place ctl_rst_n alone against the gap mark, nor a
  lane reset with a marked word queued at the top level (the lane unit
  bench does), and two register writes cannot make a lane hold as short as
  its 4-cycle minimum. The lane unit bench reads the pending register, the
  FIFO memory and its pointers for its preconditions.
- pre_arm judges a gap from port observations and the RTL's fixed latency:
  the read cycle of the marked sample is its output cycle less 11, and the
  raw capture opens 2 cycles after the arm.
- The unit benches run only in the project's simulator.
- The spare reach bounds the mask clusters alone; the distance from a
  register to the uniform grid is reported.
- The spare flops are released from do-not-touch for the tree step, since
  the tree builder moves their clock pins, and kept again after it; they
  stay locked, and the spare check finds each where it was placed.
- `make clock-report` with parasitics extracted in its own session stops on
  the core_clk driver; the release figures use the sign-off run's
  parasitics.
- Power, IR drop and paths through the SRAMs rest on the SRAM's typical-only
  view and are estimates. The SS and FF SPEF are the same, since the kit has
  one set of extraction rules.
- The core synchronous reset left its synchronizer through one inverter to
  405 pins in release 1.1. `make review` names that release's nets and clock
  pins and was not adapted to the new netlist, so the reset tree and the
  worst clock pins' causes were not traced again; the clock slew itself was
  measured.
- The reset ports' model arcs were not measured again against a simulation
  of the partition; the views check compares them with the layout.
- The top-level testbench is not run from a random start state; the unit
  benches and the latency report are, and the latency report checks the
  RTL's assertions only from the fourth core_clk edge, after the resets have
  taken hold.
- At T = 4 the testbench's run review fails (block 9: no output of antenna 0
  with the new coefficients), as in release 1.0; at T = 5 and T = 6 every
  run passes (`make bench-taps4 bench-taps5 bench-taps6`).
- A clear in the cycle of a count cannot be placed from the ports, so at the
  top level it rests on the RTL's assertions; the unit bench of the
  estimation control places it exactly.
- Release 1.1's `make equivalence-final-bad` ended undecided; on this layout
  it was not run.
- CI took 1,084 s on a clone of e41bb0a with its four cores beside the
  release's scripts and 1,235 s on a clone of 2e00050 with nothing else
  running, so one of the two runs was over its 20-minute aim, as two of
  three were in release 2.0. The sign-off command's coverage and mutant run
  (about 550 s), the pivot proof (about 200 s) and the early run (about
  170 s) take most of it.

## Targets against measured results

Every figure is from the release run of commit e41bb0a on the release
2.1 layout ([runs/release_2_1.rst](runs/release_2_1.rst)), unless the row
says otherwise; release 2.0's figure follows in parentheses where it
differs.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk setup, func, SS with 5% OCV | 1.125 GHz, 25 ps uncertainty | +33.4 ps (+28.6) | signoff slack |
| setup, shift, SS | 100 MHz | +575.4 ps (+584.9) | signoff slack |
| hold, every mode, SS to FF | 10 ps uncertainty | +6.3 ps, func and shift at FF (+7.0) | signoff slack |
| core_clk insertion / skew over all sinks | 350 / 80 ps | 263.5 / 34.8 ps at SS (288.9 / 51.3) | make clock-report |
| SRAM clock pins against registers | about 25 ps early | 20.3 ps early (SS means) (29.2) | make clock-report |
| rx_fclk insertion | 350 ps | 123.4 ps (rx_fclk1, SS) (127.7) | make clock-report |
| per-lane spread of data minus clock | 50 ps | 0.7 ps (lane 3 rising edge, SS) (1.4) | make lane-skew |
| clock slew at every tree pin, SS | 60 ps | 53.8 ps at two rx_fclk1 branch buffers (49.9) | make clock-slew |
| corrector latency | 11 cycles | 11 cycles | RTL assertion, make latency |
| corrector rate | at least 983.04 Msps | 1,124.99 Msps | signoff goals |
| update, block to live coefficients | under 14,000 cycles | 6,619 cycles (7,618 at T = 6, make bench-taps6) | signoff goals |
| die area | 31,750 um2 | 31,749.9 um2 (216.162 x 146.88 um) | signoff goals |
| pins | those of release 1.4 | 247 pins, 285 shapes, equal to the table of release 1.4 | make pin-table-compare |
| SLVT share | 28% | 8.5% of the placed cells (9.1) | make vt-share |
| static IR drop at SS, 4 mW per SRAM | 3% | 0.80% VDD, 0.79% VSS (0.85, 0.83), estimate | signoff ir |
| power, workload at TT | none | 104.0 mW (104.1), estimate | signoff power |
| utilization | 56% at freeze | 57.8% with the spares, 57.2% without | make vt-share |
| cells | 100,000 ceiling | 56,759 placed: 55,125 logic, tree and repair cells and 1,634 spare cells; 52,650 synthesized (56,780 and 52,554 in release 2.0) | signoff size, make unit-cells |
| routing layers, DRC, LVS | M1 to M7, clean | M2 to M7, 0 router violations, pass | signoff routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 99.66% (100 / 99.3) | signoff coverage |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% | signoff mutants |
| scan chains | every flop chained, spare flops included | 13 chains, 9,984 scan flops, pass on the final netlist | make scan-shift-final |
| outputs after reset in four states | none unknown | pass, RTL and the hand-off netlist; a hand-off netlist with bvalid fed back refused | make reset-x reset-x-bad |
| access outstanding at core_rst_n | SLVERR, read data 0 | SLVERR at every core_clk cycle of the access, within 4 core_clk edges; release 2.0 RTL refused | bench run axi_core_reset, make bench-release-2-0 unit-axi-split |
| final netlist against the RTL | equivalent | EQUIVALENT | make equivalence-final, signoff equiv and rtl |
| spare clusters | mask clusters within 20 um of every register of their unit | 94 clusters (76 uniform, 18 mask), 1,634 cells, 112 spare flops, 187.7 um2; 14.1 um register file, 12.7 um estimation control, 18.0 um to the uniform grid | make spares-check spares-list spares-reach |
| hand-off views | GDS, LEF, SS and FF models, SDC, pin order, spare list | written from the layout; views check, SDC per mode and corner against sign-off, model arcs (within 3.44 ps), chip grid trial and pin table pass | make check-views check-handoff-sdc check-model-arcs grid-trial pin-table-compare spares-list |

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the model tests, the unit benches with their bad copies (solver,
register file, estimation control, capture sequencer, lane capture and
FIFO, the AXI slave at a falling core reset flag, and the survivors of a
second mutant draw), the refusal of the
revision 0x03 RTL by pre_arm and of the release 2.0 AXI slave by
axi_core_reset, the gap-mark assertions on bad copies, the
latency report, the pivot proof and the widest sum under it, the testbench
at T = 6 and in the four-state simulator (with a bad copy), the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
detailed placement (failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan
and scan check, the scan shift of the placed chains, the equivalence of the
placed netlist with the RTL, the sign-off command's early run on the placed
DEF and the bad inputs of the unit split. Other targets:

| target | does |
| --- | --- |
| `make bench` | the top-level testbench, every run |
| `make bench-taps4 bench-taps5 bench-taps6` | the same testbench at another tap count, from a copy of the package |
| `make bench-four-state bench-four-state-bad` | the testbench in the four-state simulator, and a solver copy whose unknowns it must refuse |
| `make bench-revision-03 assertions-bad` | pre_arm on the revision 0x03 RTL, which must fail, and the gap-mark assertions on bad copies |
| `make bench-release-2-0` | axi_core_reset, a core reset in every core_clk cycle of reads and writes from acceptance to response, refused and split writes included (also part of resets), on the release 2.0 AXI slave, which must fail |
| `make unit-datapath unit-lane unit-estimator unit-solver unit-control unit-estimation-control unit-sequencer` | unit benches |
| `make unit-axi-split unit-axi-split-bad` | the AXI slave with each register split by the falling core reset flag, and three bad copies that it must refuse |
| `make unit-solver-bad unit-control-bad-busy unit-control-bad-clear unit-control-bad-strobes unit-sequencer-bad unit-lane-bad unit-survivors` | unit benches on bad copies |
| `make latency` | corrector latency from FIFO read to output register, from reset and from random starts, and its failure on a late output register |
| `make place` | synthesis, floorplan, placement with the spare cells and the scan chains, each stage redone only when its inputs change |
| `make check-floorplan equivalence early layout-picture` | checks of the placed design |
| `make handoff` | the layout to GDS, with the timing ECO rounds on the routed database |
| `make signoff` | the layout, its sign-off run and every project script on it |
| `make release` | `make signoff` with the sign-off command's release bars |
| `make signoff-record signoff-release signoff-slack` | the whole sign-off writing its figures to runs/signoff.csv, the release bars in a folder of their own, and slack and electrical checks alone |
| `make equivalence-final equivalence-final-bad` | the final routed netlist against the RTL, and a netlist with one register tied low |
| `make spares-check spares-check-bad spares-list spares-reach spares-reach-bad spares-kept spares-kept-bad` | the spare cells of the layout against their plan and record, with faulty copies; the hand-off spare list; the distances from the registers to the clusters; the locks and do-not-touch marks of the database |
| `make pin-table pin-table-compare pin-table-compare-bad` | the pin table of a LEF, the hand-off LEF against the table of release 1.4, and a LEF with one pin moved |
| `make scan-shift scan-shift-final own-checks` | scan chains of the placement and of the final netlist, and the project's own measurements |
| `make reset-x reset-x-bad` | the four-state reset run on the RTL and the hand-off netlist, and a hand-off netlist with bvalid fed back, which it must refuse |
| `make views check-views test-views` | hand-off views from the routed layout, their check, and the check's bad copies |
| `make check-handoff-sdc test-check-handoff-sdc` | the hand-off SDC against the source constraints on the layout, and a bad copy |
| `make check-model-arcs test-model-arcs test-model-arcs-untimed` | every port arc of the timing models against the routed netlist, bad models, and a netlist whose scan multiplexers hide the untimed scan inputs |
| `make grid-trial grid-trial-bad` | the abstract in a chip floorplan with an M8 and M9 grid, and bad abstracts |
| `make unit-cells unit-cells-taps test-unit-cells` | cells by unit, synthesized and placed, and at the planned tap count |
| `make worst-paths worst-paths-bad` | the five worst paths of every group |
| `make layout-cells test-layout-cells` | hold and repair buffers of a built layout by class and cause |
| `make review` | SLVT cells by stage, worst clock pins, the reset tree |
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
| rtl/ | the RTL of revision 0x04, one module per file |
| tb/ | the top-level testbench and simulation models of the kit's clock gate and SRAM |
| tests/ | unit benches (the AXI split bench among them), the scan shift, reset and views tests, the solver's property check, the model's tests; tests/cases holds generated vectors, bad edits, the patches of revision 0x03 and of the release 2.0 AXI slave, and the pin table of release 1.4 |
| model/ | the bit-exact reference model and the vector generators |
| constraints/, flow/ | SDC for func and shift; floorplan, grid, spare cells, scan, placement and later stages |
| scripts/ | the floorplan, scan and spare checks, the pin table and the project's own sign-off measurements |
| signoff/ | the sign-off configuration and limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, resets, integration notes, design review, reference model |
| archive/ | the retired ECO, spare and metal stages of releases 1.2 to 1.4, outside the build |
