Sign-off from a clean checkout
==============================

Commit 806ea09, with the outline from the placed cells, was cloned into an
empty folder and built and judged by one command, on 8 threads:

.. code-block:: sh

   make signoff

That synthesized the RTL, ran the floorplan, placement with the scan stitch,
the clock tree, routing, fill, the stream and the ECO stage, gave the layout
to the sign-off command in full (func and shift, SS, TT and FF, with
``--record``), then ran the scan shift simulation through the final routed
netlist, the project's own checks and the check of the hand-off views. It
took 32 minutes and ended::

   SIGNOFF PASS wasaga_iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   own checks: 6 passed, failed: none
   views: PASS
   make signoff failed: none

The recorded figures equal those of the same layout built in the working
area at commit 720dc18 to the last digit, so the flow repeats exactly at a
fixed thread count. The run at commit b5080c3, on the first layouts' outline
(212.328 x 142.56 um), also passed; its figures stand in the second column.

The sign-off command printed, check by check::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 240 s
   PASS  electrical   13 of 13 items passed, 240 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  macros       7 of 7 items passed, 274 s
   PASS  crossings    6 of 6 items passed, 337 s
   PASS  bench        18 of 18 items passed, 426 s
   PASS  power        8 of 8 items passed, 660 s
   PASS  coverage     4 of 4 items passed, 675 s
   PASS  clocks       40 of 40 items passed, 685 s
   PASS  constrained  19 of 19 items passed, 685 s
   PASS  exceptions   3 of 3 items passed, 685 s
   PASS  sdc          27 of 27 items passed, 685 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  gatesim      20 of 20 items passed, 799 s
   PASS  rtl          7 of 7 items passed, 807 s
   PASS  routing      6 of 6 items passed, 815 s
   PASS  drc          3 of 3 items passed, 925 s
   PASS  mutants      2 of 2 items passed, 1005 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 806ea09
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
     - +22.4 / +11.9 / +4.9 ps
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
     - 66,278
     - 65,888
     - 100,000 ceiling
   * - die
     - 225.666 x 151.20 um, 34,121 um2
     - 216.648 x 146.88 um, 31,821 um2
     - frozen outline
   * - utilization, routed
     - 57.4%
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
least hold slack is +4.9 ps, on lane 2's inputs in the shift mode at FF,
where the ECO's shift round keeps a margin of 5 ps on its own extraction.
