Sign-off from a clean checkout
==============================

Commit b5080c3 was cloned into an empty folder and built and judged by one
command, on 8 threads:

.. code-block:: sh

   make signoff

That synthesized the RTL, ran the floorplan, placement with the scan stitch,
the clock tree, routing, fill, the stream and the ECO stage, gave the layout
to the sign-off command in full (func and shift, SS, TT and FF, with
``--record``), then ran the scan shift simulation and the project's own
checks. It took 31 minutes and ended::

   SIGNOFF PASS wasaga_iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 6 passed, failed: none
   make signoff failed: none

The recorded figures equal those of the run in the record Sign-off after the
ECO stage to the last digit (runs/signoff.csv did not change), so the flow
repeats exactly at a fixed thread count.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - setup slack, func SS / TT / FF
     - +42.8 / +274.1 / +286.6 ps
     - at least 0
   * - hold slack, func SS / TT / FF
     - +23.5 / +12.9 / +7.3 ps
     - at least 0
   * - setup slack, shift SS
     - +529.5 ps
     - at least 0
   * - hold slack, shift SS / TT / FF
     - +16.6 / +7.2 / +0.8 ps
     - at least 0
   * - core_clk insertion, SS / TT / FF
     - 271.7 / 199.3 / 158.3 ps
     - 350 ps
   * - core_clk skew over 9,483 sinks, SS
     - 37.7 ps
     - 80 ps
   * - SRAM clock pins against registers, SS
     - 28 ps early
     - about 25 ps early
   * - rx_fclk insertion, worst (rx_fclk3), SS
     - 120.9 ps
     - 350 ps
   * - lane spread of data minus clock
     - at most 1.5 ps
     - 50 ps
   * - clock-tree pin slew, SS
     - 58.5 ps
     - 60 ps
   * - SLVT share
     - 3.9%
     - 28%
   * - IR drop at SS
     - 0.78% (4.9 mV)
     - 3%
   * - power on the workload
     - 102.9 mW, 83.9 mW of it in the SRAMs
     - none
   * - placed cells
     - 65,888
     - 100,000 ceiling
   * - utilization
     - 61.6%
     - frozen at 56% of the synthesized cells
   * - DRC markers, router violations
     - 0, 0
     - 0
   * - coverage, lines and branches
     - 100%, 98.2%
     - 90%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 85%, 70%
   * - update cycles
     - 6,468
     - 13,999
   * - corrector rate
     - 1,124.99 Msps
     - 983.04 Msps
   * - corrector latency
     - 11 cycles
     - 11 cycles

Power, drop and the paths through the SRAMs rest on the SRAM's typical-only
timing view and the 4 mW counted on each SRAM, so they are estimates. The
worst clock slew is at the input of lane 3's capture buffer, 1.5 ps inside
the limit, and the least hold slack is +0.8 ps in the shift mode at FF; both
margins are thin. The scan shift simulation ran on the stitched placement,
not on the final routed netlist.
