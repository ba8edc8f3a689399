Sign-off from a clean checkout
==============================

Commit 5ed14a9, with the outline from the placed cells, was cloned into an
empty folder and built and judged by one command, on 8 threads:

.. code-block:: sh

   make signoff

That synthesized the RTL, ran the floorplan, placement with the scan stitch,
the clock tree, routing, fill, the stream and the ECO stage, gave the layout
to the sign-off command in full (func and shift, SS, TT and FF, with
``--record``), then ran the scan shift simulation through the final routed
netlist, the project's own checks and the check of the hand-off views. It
took 33 minutes and ended::

   SIGNOFF PASS wasaga_iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   own checks: 6 passed, failed: none
   views: PASS
   make signoff failed: none

The slack figures equal those that make signoff-slack read on the same
layout built in the working area, and commit 806ea09, one ECO margin
earlier, had given the same figures in a clean checkout as in the working
area, so the flow repeats exactly at a fixed thread count. The run at commit b5080c3, on the first layouts' outline
(212.328 x 142.56 um), also passed; its figures stand in the second column.

The sign-off command printed, check by check::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  crossings    6 of 6 items passed, 115 s
   PASS  macros       7 of 7 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  coverage     4 of 4 items passed, 283 s
   PASS  bench        18 of 18 items passed, 411 s
   PASS  rtl          7 of 7 items passed, 590 s
   PASS  routing      6 of 6 items passed, 603 s
   PASS  parasitics   3 of 3 items passed, 642 s
   PASS  electrical   13 of 13 items passed, 642 s
   PASS  slack        42 of 42 items passed, 643 s
   PASS  corners      11 of 11 items passed, 643 s
   PASS  power        8 of 8 items passed, 682 s
   PASS  gatesim      20 of 20 items passed, 724 s
   PASS  ir           2 of 2 items passed, 812 s
   PASS  drc          3 of 3 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  constrained  19 of 19 items passed, 1096 s
   PASS  clocks       40 of 40 items passed, 1096 s
   PASS  exceptions   3 of 3 items passed, 1096 s
   PASS  sdc          27 of 27 items passed, 1096 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 5ed14a9
     - b5080c3
     - Limit
   * - setup slack, func SS / TT / FF
     - +35.7 / +272.2 / +291.9 ps
     - +42.8 / +274.1 / +286.6 ps
     - at least 0
   * - hold slack, func SS / TT / FF
     - +24.0 / +14.0 / +7.1 ps
     - +23.5 / +12.9 / +7.3 ps
     - at least 0
   * - setup slack, shift SS
     - +568.8 ps
     - +529.5 ps
     - at least 0
   * - hold slack, shift SS / TT / FF
     - +24.0 / +14.0 / +7.1 ps
     - +16.6 / +7.2 / +0.8 ps
     - at least 0
   * - core_clk insertion, SS / TT / FF
     - 282.4 / 207.5 / 164.7 ps
     - 271.7 / 199.3 / 158.3 ps
     - 350 ps
   * - core_clk skew over 9,483 sinks, SS
     - 41.5 ps
     - 37.7 ps
     - 80 ps
   * - SRAM clock pins against registers, SS
     - 30 ps early
     - 28 ps early
     - about 25 ps early
   * - rx_fclk insertion, worst (rx_fclk3), SS
     - 141.2 ps
     - 120.9 ps
     - 350 ps
   * - lane spread of data minus clock
     - at most 0.9 ps
     - at most 1.5 ps
     - 50 ps
   * - clock-tree pin slew, SS
     - 54.3 ps
     - 58.5 ps
     - 60 ps
   * - SLVT share
     - 4.9%
     - 3.9%
     - 28%
   * - IR drop at SS
     - 0.77% (4.9 mV)
     - 0.78% (4.9 mV)
     - 3%
   * - power on the workload
     - 102.7 mW, 83.9 mW of it in the SRAMs
     - 102.9 mW, 83.9 mW of it in the SRAMs
     - none
   * - placed cells
     - 66,287
     - 65,888
     - 100,000 ceiling
   * - die
     - 225.666 x 151.20 um, 34,121 um2
     - 216.648 x 146.88 um, 31,821 um2
     - frozen outline
   * - utilization, routed
     - 57.5%
     - 61.6%
     - 56% of the placed cells at freeze
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0
   * - coverage, lines and branches
     - 100%, 98.2%
     - 100%, 98.2%
     - 90%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
     - 85%, 70%
   * - update cycles
     - 6,468
     - 6,468
     - 13,999
   * - corrector rate
     - 1,124.99 Msps
     - 1,124.99 Msps
     - 983.04 Msps
   * - corrector latency
     - 11 cycles
     - 11 cycles
     - 11 cycles

Power, drop and the paths through the SRAMs rest on the SRAM's typical-only
timing view and the 4 mW counted on each SRAM, so they are estimates. The
least hold slack is +7.1 ps at FF, in both modes, on a scan path of the
solver; the ECO's shift round keeps a margin of 8 ps on its own extraction.
