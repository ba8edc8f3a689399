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

The routed layout of release 2.0 ([runs/release_2_0.rst](runs/release_2_0.rst)),
drawn with its placement density: twelve SRAMs in two rows on the east, the
four lanes on the west edge, the corrector between them, the solver in the
east of the band between the residual buffer's SRAMs. The 93 spare clusters
stand on a grid over the standard-cell area, in the channels between the
SRAM columns and along the band's edges, with mask clusters beside the
register file and the estimation control.

## State

Release 2.0 is commit 34d042c. It is an all-layer revision of every
mask at the frozen outline (216.162 x 146.88 um) with the pins of release
1.4 (Specification, Release 2.0). The RTL in `rtl/` is revision 0x04: the
statistics clear of revision 0x02 and the lane cause of revision 0x03,
taken in from the patches of releases 1.2 and 1.4, with the known limit of
release 1.4 closed. Each lane marks the first sample that it writes after a
dropped or misframed sample; the mark travels through the FIFO as a 33rd
bit behind the Gray write pointer to an issue bit on core_clk, and a marked
sample taken by the raw capture of the antenna under capture discards the
block with the lane cause, its first raw sample included. ID reads revision
0x04. Spare cells, 110 spare scan flops among them, are designed into the
base flow: placed after global placement and before scan stitching and the
clock tree, locked and kept from every repair, clocked from core_clk and
stitched into the chains.

`make release` from a clean checkout of it ended in **SIGNOFF PASS** with
the release bars and nothing pending, and every project script of `make
signoff` passed, in 3,634 s (synthesis to GDS 277 s, the sign-off run 839
s). CI passed on a clean clone of 14a3dc7, which differs from the release
commit in scripts that act after placement, where CI stops (29 steps, 1,023
s on four pinned cores), and on clean clones of 7dcebf1, the release record
(29 steps, 1,260 s), and 29e3cbc (1,231 s); later commits change the README
alone. The figures below come
from that release run unless a row names another.

| release | commit | how to rebuild it | the locked limits of today |
| --- | --- | --- | --- |
| 2.0 | 34d042c | `make release` at this commit | admitted (SIGNOFF PASS) |
| 1.4 | 06cbaa9 | `make release` at its commit: releases 1.1 to 1.4 in four configurations | admitted (lock check passes at that commit, and its own release run from a clean clone passed) |
| 1.3 | e393df1 | `make release` at its commit | admitted (lock check passes at that commit) |
| 1.2 | 6e52c66 | `make release` at its commit | admitted (lock check passes; a rebuild from this commit was not run) |
| 1.1 | 19739c0 | `make release` at its commit | refused: the lock check fails, since the locked limits moved on (the die goal now carries the outline of release 1.1) |
| 1.0 | e327bc3 | `make release` at its commit | refused: the lock check fails, and the die (34,121 um2) is over the die goal (31,750 um2) |

To rebuild a release, check out its commit, link `build` to an empty
folder and run `make release` there. The lock check of each earlier commit
was run on this machine with `signoff lock` for this release; only
release 2.0 was rebuilt.

Closed for this release (review R2-1 to R2-4 in
[doc/design_review.rst](doc/design_review.rst)):

- The known limit of release 1.4. No block is kept with a gap among its
  samples at any fault offset from 0 to 40 cycles before an arm, for either
  fault (run pre_arm, which fails on such a block and on a discarded block
  whose marked sample was read before the capture opened). The revision
  0x03 RTL, kept as a patch, fails pre_arm (`make bench-revision-03`, in CI).
- A sound block that starts right after a gap is discarded when its first
  raw sample carries the mark: for a frame error 18 to 23 cycles before the
  arm, for no overflow offset (Specification, Sound blocks discarded right
  after a gap). That costs one block and never a wrong update.
- The patches of `eco/` and `eco/metal/` are in `rtl/`, `tb/` and the unit
  benches, and the ECO, spare and metal stages with their three sign-off
  configurations left the head; the bad copies of their unit benches run on
  `rtl/` (`make unit-control-bad-clear unit-control-bad-strobes
  unit-estimation-control unit-sequencer-bad unit-survivors`).
- A unit bench of the lane capture and FIFO checks the mark of every word
  read through overflows, frame errors, relocks, a lane reset with a marked
  word queued and the core reset, and refuses a copy that marks overflows
  only and one that loses the mark across a full FIFO (`make unit-lane`).
- Spare flops (review R2-2, R2-3): one SDFHx1 in each uniform cluster and two
  in each mask cluster, in the chains and on the tree; the spare check
  exempts SDFHx1 alone from the barred list and refuses a barred flop; the
  integration notes say how a fix uses a spare flop without leaving its
  chain.
- Mask clusters placed from their registers by query: every register of the
  register file and the estimation control within 13.6 um of its mask
  cluster (bound 20 um; `make spares-reach`), where release 1.3 left three
  estimation control registers 45.9 um away.
- The frame-error event term of revision 0x03, redundant at the top level,
  is gone with the lock and event terms.
- The project's own checks, views and their checks run on the one layout
  that is handed off.
- The points of the metal-only fix ended with it, since its function is now
  in the RTL: the 34 spares where 12 to 24 were planned, the tapped nets
  drawn again whole, the tie-high cells outside the count of added cells,
  the counter-bit gate of the release 1.2 patch that the patch proof left
  undecided, and the unit benches that drove the lock level from their own
  ready.

Open and weak points:

- The least hold slack is +7.0 ps at FF in both modes (+6.6 ps in release
  1.4), on an AXI write address input; the 10 ps hold uncertainty is
  inside it.
- The worst clock pin slew is 49.9 ps at SS against the 60 ps limit, at the
  core_clk root buffer (52.0 ps in release 1.4).
- The SLVT share is 9.1% of the placed cells; a power recovery pass was not
  tried.
- core_clk insertion is 288.9 ps at SS with 51.3 ps of skew over all sinks
  (258.0 and 39.6 ps in release 1.4), within 350 and 80 ps; the spare flops
  are 110 more sinks spread over the whole standard-cell area, and the
  change was not traced further.
- Utilization with the spares is 57.8% of the core (57.2% without them),
  against the 56% at which the outline was frozen; the floorplan check
  reports it and does not judge it.
- The sign-off command's rtl check rests 90 of 30,658 compare points (the
  high slices of the solver's multiplier) on random cycles; the project's
  own proof of the final netlist against the RTL is complete.
- Three mutants of the sign-off draw survive (15, 27 and 90, in the residual
  buffer and the solver, as in release 1.1); `make unit-solver-bad` refuses
  copies of 15 and 90 and the pivot property check proves the invariant
  behind 27. Of the seed-2 draw, 93 and 95 change nothing that the loop can
  reach, and the check that refuses 102 requires the solver's settings to
  stay fixed through a solve, which the Interface leaves open. The draw put
  no mutant in the mark logic.
- The testbench does not place ctl_rst_n alone against the mark, nor a lane
  reset with a marked word queued at the top level (the lane unit bench
  does), and two register writes cannot make a lane hold as short as its
  4-cycle minimum. The lane unit bench reads the pending register, the FIFO
  memory and its pointers for its preconditions.
- pre_arm judges a gap from port observations and the RTL's fixed latency:
  the read cycle of the marked sample is its output cycle less 11, and the
  raw capture opens 2 cycles after the arm.
- The unit benches run only in the project's simulator.
- The spare reach bounds the mask clusters alone; the largest distance from
  a register to the uniform grid (17.9 um) is reported.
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
  measured (49.9 ps).
- The reset ports' model arcs were not measured again against a simulation
  of the partition; the views check compares them with the layout.
- The top-level testbench is not run from a random start state; the unit
  benches are.
- At T = 4 the testbench's run review fails (block 9: no output of antenna 0
  with the new coefficients), as in release 1.0; at T = 5 and T = 6 every
  run passes (`make bench-taps4 bench-taps5 bench-taps6`).
- A clear in the cycle of a count cannot be placed from the ports, so at the
  top level it rests on the RTL's assertions; the unit bench of the
  estimation control places it exactly.
- Release 1.1's `make equivalence-final-bad` ended undecided; on this layout
  it was not run.
- CI took 1,023 s on four pinned cores on a clone of 14a3dc7, 1,260 s on a
  clone of 7dcebf1, whose cores were shared with two testbench runs, and
  1,231 s on a clone of 29e3cbc with nothing else running, so two of three
  runs were over its 20-minute aim; the sign-off command's coverage and
  mutant run (419 to 520 s), the pivot proof (163 to 228 s) and the early
  run vary most.

## Targets against measured results

Every figure is from the release run of commit 34d042c on the release
2.0 layout ([runs/release_2_0.rst](runs/release_2_0.rst)), unless the row
says otherwise; release 1.4's figure follows in parentheses where it
differs.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk setup, func, SS with 5% OCV | 1.125 GHz, 25 ps uncertainty | +28.6 ps (+36.3) | signoff slack |
| setup, shift, SS | 100 MHz | +584.9 ps | signoff slack |
| hold, every mode, SS to FF | 10 ps uncertainty | +7.0 ps, func and shift at FF (+6.6) | signoff slack |
| core_clk insertion / skew over all sinks | 350 / 80 ps | 288.9 / 51.3 ps at SS (258.0 / 39.6) | make clock-report |
| SRAM clock pins against registers | about 25 ps early | 29.2 ps early (SS means) | make clock-report |
| rx_fclk insertion | 350 ps | 127.7 ps (rx_fclk0, SS) | make clock-report |
| per-lane spread of data minus clock | 50 ps | 1.4 ps (lane 1 rising edge, SS) (1.7) | make lane-skew |
| clock slew at every tree pin, SS | 60 ps | 49.9 ps at the root buffer (52.0) | make clock-slew |
| corrector latency | 11 cycles | 11 cycles | RTL assertion, make latency |
| corrector rate | at least 983.04 Msps | 1,124.99 Msps | signoff goals |
| update, block to live coefficients | under 14,000 cycles | 6,619 cycles (7,618 at T = 6, make bench-taps6) | signoff goals |
| die area | 31,750 um2 | 31,749.9 um2 (216.162 x 146.88 um) | signoff goals |
| pins | those of release 1.4 | 247 pins, 285 shapes, equal to the table of release 1.4 | make pin-table-compare |
| SLVT share | 28% | 9.1% of the placed cells (9.0) | make vt-share |
| static IR drop at SS, 4 mW per SRAM | 3% | 0.85% VDD, 0.83% VSS (0.80), estimate | signoff ir |
| power, workload at TT | none | 104.1 mW (103.6), estimate | signoff power |
| utilization | 56% at freeze | 57.8% with the spares, 57.2% without (57.6 and 57.1) | make vt-share |
| cells | 100,000 ceiling | 56,780 placed: 55,165 logic, tree and repair cells and 1,615 spare cells; 52,554 synthesized (56,426 placed in release 1.4) | signoff size, make unit-cells |
| routing layers, DRC, LVS | M1 to M7, clean | M2 to M7, 0 router violations, pass | signoff routing, drc, lvs |
| coverage, lines / branches | 90% | 100% / 99.3% | signoff coverage |
| mutants caught, all / control | 85% / 70% | 93.3% / 95% | signoff mutants |
| scan chains | every flop chained, spare flops included | 13 chains, 9,982 scan flops, pass on the final netlist | make scan-shift-final |
| outputs after reset in four states | none unknown | pass, RTL and final netlist | make reset-x |
| final netlist against the RTL | equivalent | EQUIVALENT | make equivalence-final, signoff equiv and rtl |
| spare clusters | mask clusters within 20 um of every register of their unit | 93 clusters (76 uniform, 17 mask), 1,615 cells, 110 spare flops, 185.7 um2; 11.1 um register file, 13.6 um estimation control, 17.9 um to the uniform grid | make spares-check spares-list spares-reach |
| hand-off views | GDS, LEF, SS and FF models, SDC, pin order, spare list | written from the layout; views check, SDC per mode and corner against sign-off, model arcs, chip grid trial and pin table pass | make check-views check-handoff-sdc check-model-arcs grid-trial pin-table-compare spares-list |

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
| `make views check-views test-views` | hand-off views from the routed layout, their check, and the check's bad copies |
| `make check-handoff-sdc test-check-handoff-sdc` | the hand-off SDC against the source constraints on the layout, and a bad copy |
| `make check-model-arcs test-model-arcs` | every port arc of the timing models against the routed netlist, and bad models |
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
| tests/ | unit benches, the scan shift, reset and views tests, the solver's property check, the model's tests; tests/cases holds generated vectors, bad edits, the revision 0x03 patch and the pin table of release 1.4 |
| model/ | the bit-exact reference model and the vector generators |
| constraints/, flow/ | SDC for func and shift; floorplan, grid, spare cells, scan, placement and later stages |
| scripts/ | the floorplan, scan and spare checks, the pin table and the project's own sign-off measurements |
| signoff/ | the sign-off configuration and limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, resets, integration notes, design review, reference model |
