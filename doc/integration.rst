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

The pin order is written by the flow's pin script (``flow/pins.tcl``), which
finds the die size from the floorplan. West and east pins are on M4, north
and south pins on M5.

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

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the routed layout with the SRAMs merged
   * - LEF
     - the abstract, with pins and the M7 supply straps
   * - Liberty
     - timing models at SS and FF, each written with its corner alone
       loaded, so that the fast view does not take the slow clock-to-output
   * - Netlist
     - the final netlist, scan chains included
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints of the func and shift modes, with a written reason
       for every exception
   * - Pin order
     - as above, from the pin script

The views are built by make from a clean checkout. The timing views are
written from constraints without the driving cell at the clock ports,
because that cell's delay would otherwise be counted into every arc. At this
revision make writes the GDS, the DEF and the netlist (make handoff); the
targets that write the LEF and the timing views are not written yet.

Sign-off state
--------------

The routed layout at the frozen outline (Specification, RTL freeze) passes
the whole sign-off in both modes at SS, TT and FF, and the project's own
measurements of the lanes, the clock trees, the Vt share and the outputs
after reset pass with it (Sign-off from a clean checkout, run record). The
GDS, DEF and netlist are written by make signoff under build/flow/final. Make
does not yet write the LEF, the SS and FF timing views and the SPEF as
hand-off files of their own. Power, IR drop and the paths through the SRAMs
rest on the SRAM's typical-only view and are estimates.
