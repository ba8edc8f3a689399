Release 1.0
===========

Release 1.0 of wasaga_iqc is commit e327bc3. It was cloned into an empty
folder and built and judged by one command, on 8 threads for the flow and
the sign-off command:

.. code-block:: sh

   make release

That ran ``make signoff`` (synthesis, floorplan, placement with the scan
stitch, clock tree, routing, fill, the stream and both ECO rounds, the whole
sign-off with its figures compared with ``runs/signoff.csv``, the scan shift
simulation through the final netlist, the project's own checks, the
hand-off views and their checks, the cells by unit and the worst paths),
then the sign-off command once more with ``--release`` on the same build.
The routed layout is byte for byte the one signed off at commit 5ed14a9 (the
DEF compared equal), since the RTL change of this release touches only the
assertions and synthesis gave the same netlist. CI (``.ci/run``) passed on a
clean clone of the same commit: 14 steps, 0 failed, in 630 s.

Verdicts
--------

The whole sign-off, in func and shift at SS, TT and FF::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_update_cycles=6468 bench_corrector_msps=1125 synth_cells=60259 die_area_um2=34121 core_area_um2=32511 cell_area_um2=10083 wire_length_um=4.011e+05 power_mw=102.72 period_ns=0.8889 setup_slack_ns=0.035668 hold_slack_ns=0.007084 timed_endpoints=45671 exceptions=14 excepted_endpoints=728 max_delays_ns=0.8889
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts, in the order ``make signoff`` ran them::

   SCAN SHIFT PASS
   own checks: 6 passed, failed: none
   views: PASS
   hand-off sdc timing: PASS, 4 runs the same within 1.0 ps
   model arcs: 4 models checked, failed: none
   grid trial: PASS
   standard cells      60,259   8,698.6   66,287   10,082.9   6,240
   PASS: every selection of setup_func_SS finds paths, on registers clocked on both edges
   PASS: every selection of hold_func_FF finds paths, on registers clocked on both edges
   PASS: every selection of hold_shift_FF finds paths, on registers clocked on both edges
   make signoff failed: none

The release bars, the same checks with ``--release``, on the same build::

   signoff run signoff/wasaga_iqc.toml -D flow_dir=build/flow --out build/signoff/release -j 8 --release
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make release failed: none

Its report gives the verdict PASS with the release flag set and no check
left out. Nothing stands in ``signoff/pending`` or ``tb/pending``. The whole
``make release`` took 86 minutes: about 7 for the flow to the routed
database, 20 for each sign-off run, and about 40 for the project's own
scripts and the views, most of it in the timer sessions of the hand-off SDC
and of the worst paths.

Per-lane skew
-------------

``make lane-skew`` reads, for each lane and edge, the data arrival less the
clock arrival at the nine capture flops, with sign-off's parasitics of each
corner. The spread is the largest less the smallest, against 50 ps::

   lane  corner edge     min_ps    max_ps spread_ps  verdict
   0     SS     rise      -31.6     -31.0       0.6  pass
   0     SS     fall      -54.9     -54.5       0.4  pass
   1     SS     rise      -39.2     -38.5       0.7  pass
   1     SS     fall      -66.4     -65.8       0.6  pass
   2     SS     rise      -50.2     -49.7       0.5  pass
   2     SS     fall      -76.0     -75.8       0.3  pass
   3     SS     rise      -64.6     -63.7       0.9  pass
   3     SS     fall      -89.9     -89.3       0.7  pass
   0     TT     rise      -24.6     -24.1       0.5  pass
   0     TT     fall      -40.4     -40.0       0.4  pass
   1     TT     rise      -31.8     -31.2       0.6  pass
   1     TT     fall      -49.1     -48.5       0.6  pass
   2     TT     rise      -39.0     -38.7       0.3  pass
   2     TT     fall      -55.9     -55.6       0.3  pass
   3     TT     rise      -49.8     -49.0       0.8  pass
   3     TT     fall      -67.1     -66.5       0.6  pass
   0     FF     rise      -20.4     -19.9       0.5  pass
   0     FF     fall      -32.2     -31.7       0.4  pass
   1     FF     rise      -26.9     -26.2       0.7  pass
   1     FF     fall      -39.5     -38.9       0.6  pass
   2     FF     rise      -32.1     -31.9       0.2  pass
   2     FF     fall      -44.7     -44.4       0.4  pass
   3     FF     rise      -40.7     -40.0       0.7  pass
   3     FF     fall      -54.1     -53.5       0.6  pass
   PASS: every lane within 50.0 ps at corner SS
   PASS: every lane within 50.0 ps at corner TT
   PASS: every lane within 50.0 ps at corner FF

Every lane lies within 0.9 ps at every corner.

Targets against measured results
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - Target
     - Limit
     - Measured
     - From
   * - core_clk setup, func, SS with 5% OCV
     - 1.125 GHz, 25 ps uncertainty
     - +35.7 ps
     - signoff slack
   * - hold, both modes, SS to FF
     - 10 ps uncertainty
     - +7.1 ps (FF, func and shift)
     - signoff slack
   * - core_clk insertion and skew over all sinks
     - 350 and 80 ps
     - 282.4 and 41.5 ps (SS)
     - make clock-report
   * - SRAM clock pins against the registers
     - about 25 ps early
     - 30.1 ps early (SS), 21.5 ps (TT)
     - make clock-report
   * - rx_fclk insertion
     - 350 ps
     - 141.2 ps (rx_fclk3, SS)
     - make clock-report
   * - per-lane spread, data less clock
     - 50 ps
     - 0.9 ps
     - make lane-skew
   * - clock slew at every tree pin, SS
     - 60 ps
     - 54.3 ps, both modes
     - make clock-slew
   * - corrector latency
     - 11 cycles
     - 11 cycles
     - RTL assertion, make latency
   * - corrector rate
     - at least 983.04 Msps
     - 1,124.99 Msps
     - signoff goals
   * - update, block to live coefficients
     - under 14,000 cycles
     - 6,468 cycles
     - signoff goals
   * - die area
     - at most 34,121 um2
     - 34,121 um2
     - signoff goals
   * - SLVT share
     - 28%
     - 4.9%
     - make vt-share
   * - static IR drop, SS, 4 mW per SRAM
     - 3%
     - 0.77% (estimate)
     - signoff ir
   * - cells
     - 50,000 planned, 100,000 ceiling
     - 60,259 synthesized, 66,287 placed
     - signoff size, make unit-cells
   * - power on the workload, func, SS
     - none
     - 102.7 mW, 83.9 mW of it in the SRAMs (estimate)
     - signoff power
   * - coverage, lines and branches
     - 90%
     - 100% and 98.2%
     - signoff coverage
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7% and 100%
     - signoff mutants
   * - scan chains
     - 13, shift delay equal to the flop count
     - 13 pass on the final netlist
     - make scan-shift-final
   * - outputs after reset, four states
     - none unknown
     - pass, RTL and netlist
     - make reset-x

Not run
-------

* The top-level testbench was not run from a random start state; its runs
  start with both resets asserted. The latency bench was, from four starts.
* The solver's pivot proof (``make solver-pivot-proof``) is outside CI and
  ``make signoff``; its widest-sum check is in CI.
* The chip grid trial wrote no chip GDS and ran no DRC deck on the chip, and
  no chip router reached the signal pins.
* The timing models were compared at the constraints' one driver and load.
* The worst paths read setup in func at SS only.
* TT was judged by the sign-off command and read by the own checks, but has
  no limit of its own for clock slew.
