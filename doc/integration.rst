Wasaga-IQC integration notes
============================

Wasaga-IQC is delivered as one hardened partition, ``wasaga_iqc``, with a
single instance in the modem serving all four receive antennas. Its ports,
registers and port budgets are given in the Interface document, and its reset
behaviour in the Resets document. These notes cover what the chip around it
must provide.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Source and relation
   * - core_clk
     - modem PLL through the chip's clock tree
   * - ctl_clk
     - core_clk divided by two at the chip level, every rising edge on a
       rising edge of core_clk
   * - rx_fclk0 to rx_fclk3
     - forwarded by the DFE from its sample-rate PLL with the lane's data,
       asynchronous to core_clk and to each other

The periods are given in Specification, Clocks and resets.

core_clk and ctl_clk are timed together in both directions, and the
partition's constraints declare ctl_clk as a clock generated from core_clk
by two at its own port. The two clocks must therefore reach the partition's
pins with the same insertion from their common source, and the AXI fabric
must be timed against ctl_clk at the partition's boundary. Inside, ctl_clk is
balanced to the mean arrival of core_clk at the registers.

A forwarded lane clock may stop or start at any time. A lane whose clock
stops delivers nothing and is skipped, and the other lanes are not affected.
Setting and releasing its hold, with the clock running again, restarts it
from a clean state (Resets, Lane hold).

In shift mode every clock runs at its shift period, scan_en is 1 and both
reset ports are held inactive.

Reset sequencing
----------------

At power-up both reset ports are asserted with core_clk and ctl_clk running,
each for at least its minimum length (Resets, Minimum lengths). They may be
released in either order. The lane clocks need not run during a reset. After
the release, software brings the block up in this order:

#. Read ID and check the code and the tap count.
#. Enable the lanes in LANE_CTRL, with their reset bits at 0, once the DFE
   is sending.
#. Wait for the ready and locked bits of those lanes in LANE_STATUS, then
   clear LANE_FAULT.
#. Write the estimation settings, then set run in EST_CTRL with the antenna
   mask. The reset values of delta_shift, mu_shift and pivot_shift (4, 3
   and 12) corrected both subband cases of the Modelling study of the solver
   loading (Subband uplink).

The corrector runs from the first sample with zero coefficients, which pass
the samples through unchanged, and needs no setting.

Pins
----

The pin order is set by the flow's pin script (``flow/pins.tcl``), which
finds the die size from the floorplan. West and east pins are on M4, north
and south pins on M5. The hand-off file ``wasaga_iqc_pins.csv`` lists every
port of the routed layout with its side, its place along that side, its layer
and its position.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Order
   * - West
     - lanes 0 to 3 from north to south, one group of ten pins a lane at the
       middle of its quarter of the edge: rx_dataN[7:4], rx_fclkN,
       rx_dataN[3:0], rx_frameN
   * - South
     - tx_data[31:0] and tx_valid below the corrector, then scan_en,
       scan_in[12:0] and scan_out[12:0]
   * - East
     - out_data[31:0], out_antenna[1:0] and out_valid at the middle of the
       edge, between the SRAM rows
   * - North
     - the AXI write channels, then ctl_rst_n, ctl_clk, core_clk and
       core_rst_n, then the AXI read channels, above the register file

Scan
----

The 13 chains are listed in Specification, Test. The chip's test controller
drives scan_en to every partition and must buffer it as a tree. The scan
ports are timed at 40% of their chain's period in both modes (Interface,
Timing at the ports).

Power
-----

The partition's supply pins are its VDD and VSS straps on M7. It routes
nothing on M8 and M9, which belong to the chip's grid. The chip's M8 straps
cross the M7 straps and are joined to them by vias at the crossings.

The static drop limit of Specification, Sign-off targets applies inside the
partition, measured from its M7 pins at the slow corner (Specification,
Power grid). The drop of the chip's grid from its bumps down to those pins
adds to it, so the chip's own drop budget must leave room for the
partition's share.

Hand-off views
--------------

``make views`` writes the views from the routed layout into
``build/flow/views``, and ``make check-views`` holds them to the final netlist
and the DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``wasaga_iqc.gds``
     - the routed layout with the SRAMs merged
   * - ``wasaga_iqc.lef``
     - the abstract, with every signal pin and the M7 supply straps; M1 to
       M7 are blocked over the die
   * - ``wasaga_iqc_SS.lib``, ``wasaga_iqc_FF.lib``
     - timing models of the functional mode, each written in a session with
       only its corner's libraries loaded, so that the fast model does not
       take the slow clock-to-output
   * - ``wasaga_iqc_shift_SS.lib``, ``wasaga_iqc_shift_FF.lib``
     - timing models of the shift mode, written in the same way
   * - ``wasaga_iqc.v``
     - the final netlist, scan chains included
   * - ``wasaga_iqc_SS.spef``, ``wasaga_iqc_FF.spef``
     - the extracted parasitics; the kit has one set of extraction rules, so
       both hold the same values
   * - ``wasaga_iqc_func.sdc``, ``wasaga_iqc_shift.sdc``
     - the constraints of both modes as written, with the reason for every
       exception; they source the sign-off command's procedures for the mean
       clock arrival
   * - ``wasaga_iqc_func_layout.sdc``, ``wasaga_iqc_shift_layout.sdc``
     - the same constraints as they apply to the routed layout, written out
       by the router, with each port budget counted from a named register at
       the lane's or clock's mean arrival, so nothing else is sourced
   * - ``wasaga_iqc_pins.csv``
     - the pin order

The timing models are written from the functional constraints without the
driving cells, because that cell's delay would otherwise be counted into
every arc. The check fails on a missing port or pin, a wrong direction or
size, a model whose corner conditions are not its own, a fast model whose
clock-to-output is not below the slow one's on every arc, a port without
parasitics, and a written SDC that still sources a file. The models keep
the 5% derates of the constraints.

Sign-off state
--------------

The routed layout at the frozen outline (Specification, RTL freeze) passes
the whole sign-off in both modes at SS, TT and FF. The scan shift simulation
through the final netlist, the project's own measurements of the lanes, the
clock trees, the Vt share and the outputs after reset, and the check of the
hand-off views pass with it (Sign-off from a clean checkout, run record).
Power, IR drop and the paths through the SRAMs rest on the SRAM's
typical-only view and are estimates.
