Own checks on the first routed layout
=====================================

The sign-off command does not measure every target of the specification. The
per-lane skew, the clock insertion and skew with the SRAM clock pins, the slew
at every pin of the clock trees, the SLVT share and the control outputs after
a reset from an unknown start are measured by the project's scripts, and the
corrector latency by its latency report. ``make own-checks`` runs them all
and fails if any of them fails.

.. code-block:: sh

   make own-checks

==================  ============================  ======================================
Target              Script                        Limit
==================  ============================  ======================================
``lane-skew``       ``scripts/lane_skew.tcl``     50 ps spread for every lane and edge
``clock-report``    ``scripts/clock_report.tcl``  core_clk 350 ps insertion, 80 ps skew;
                                                  each rx_fclk 350 ps insertion
``clock-slew``      ``scripts/clock_slew.tcl``    the constraints' clock path limit, else
                                                  60 ps at SS
``vt-share``        ``scripts/vt_share.py``       28% SLVT
``reset-x``         ``tests/reset_x/``            no unknown control output after reset
``latency``         unit bench of the datapath    11 cycles
==================  ============================  ======================================

Inputs
------

The timing scripts read the layout as DEF with the kit's LEF and Liberty in the
open timer, one session for each corner (SS, TT, FF) and, for the slew, each
mode. The router's own database format cannot be read there. Parasitics come
from the sign-off command's extraction of the same layout, so the sign-off run
must come first. Every loaded driver must carry parasitics, or the script
fails. Unloaded outputs (the unused carry of a full adder) have no wire and are
counted apart.

===================  ===================================  ==========================================
Variable             Default                              Use
===================  ===================================  ==========================================
CHECKS_DEF           ``build/flow/final/wasaga_iqc.def``  the signed-off layout
CHECKS_PARASITICS    ``spef``                             ``extract`` to run the extractor instead,
                                                          ``placement`` for an unrouted layout
CHECKS_SPEF_DIR      ``build/signoff/full/parasitics``    one ``CORNER.spef`` for each corner
CHECKS_CORNERS       ``SS TT FF``
CHECKS_MODES         ``func shift``                       modes of the slew script
CHECKS_NETLIST       ``build/flow/final/wasaga_iqc.v``    netlist of the four-state run
CHECKS_RTL           the files of ``design.json``         RTL of the four-state run
===================  ===================================  ==========================================

A missing file, library, SPEF or report section is a failure, and so is a port
that does not reach exactly one rising-edge and one falling-edge capture flop.

Definitions
-----------

Every arrival is the late arrival at the corner, with the 5% derates of the
constraints. A clock arrival is that of the edge which the sink uses, counted
from the clock's own edge at its port. Skew is the spread of these arrivals
over the sinks, without pessimism removal.

* Per-lane skew. Each of the nine inputs of a lane is traced through buffers to
  its two capture flops. The figure is the delay from the port to the flop's
  data pin minus the arrival of the capturing clock edge at the flop. The
  spread is taken over the nine inputs, for the rising and the falling flops
  apart.
* Clock report. The core_clk sinks are all register and SRAM clock pins that
  the clock reaches, gated registers included, and a sink without an arrival
  fails the report. The SRAM offset against the register mean and the ctl_clk
  balance are printed but not judged.
* Clock slew. The pins are every pin on a clock net (buffers, clock gates,
  register and SRAM clock pins) and the clock ports. Neither mode's
  constraints set ``set_max_transition -clock_path``, so the script says so and
  applies the specification's 60 ps at SS. TT and FF are printed as not
  judged. Where the constraints set such a limit, the tightest is applied at
  every corner.
* SLVT share. The count covers every standard cell but taps, fill and decap.
  The utilization (cells, taps and SRAMs over the core of ``flow/config.mk``,
  which must match the die of the DEF) is printed against the 56% at which the
  outline was frozen and not judged.
* Four-state run. The simulator starts every register in the unknown state,
  holds core_rst_n low for 16 core_clk cycles and ctl_rst_n for 4 ctl_clk
  cycles with every clock running, waits 8 core_clk cycles after the later
  release and then reads out_valid and the AXI readies, valids and responses
  at 64 falling edges. scan_out is left out, since a stitched netlist drives
  it from the last flop of each chain, which may have no reset. The run is
  made on the RTL with the own models of the clock gate and the SRAM, and on
  the hand-off netlist (scan multiplexers, spare cells, clock trees and
  repair buffers included) with a run-time copy
  of the kit's RVT models under the LVT and SLVT names
  (``tests/reset_x/cell_models.py``, written under ``build/checks/reset_x``).
  The copy drops the specify blocks and feeds each delayed input from its pin.

Results
-------

The figures are from ``make own-checks`` on a copy of the first routed layout
and of the parasitics that the sign-off command extracted from it, both taken
into ``build/checks/routed`` and named with ``CHECKS_DEF`` and
``CHECKS_SPEF_DIR``. All six targets passed.

=======================================  ========  ========  ========  ==========
Figure                                   SS        TT        FF        Limit
=======================================  ========  ========  ========  ==========
Largest lane spread (lane 1, rising)     1.1       1.0       1.0       50 ps
core_clk insertion                       278.4     203.9     161.9     350 ps
core_clk skew, 9,483 sinks               36.5      30.0      27.2      80 ps
SRAM mean against register mean          -28.5     -21.2     -17.4     about -25
ctl_clk mean against register mean       +14.4     +10.0     +5.6      none
Largest rx_fclk insertion (rx_fclk3)     144.5     103.8     81.2      350 ps
Worst clock tree slew, 12,196 pins       51.7      41.5      38.2      60 ps at SS
=======================================  ========  ========  ========  ==========

Data minus clock arrival lies between -63 ps (lane 0) and -115 ps (lane 3) at
SS, so each lane's data paths reach their flops well before the clock, and
evenly.

=========================  =========================================
Figure                     Value
=========================  =========================================
SLVT                       8,562 of 67,417 cells, 12.7% (limit 28%)
Utilization of the core    62.0%, frozen at 56%
Four-state run, RTL        every control output known, 64 cycles
Four-state run, netlist    every control output known, 64 cycles
Corrector latency          11 cycles over 2,567 samples (limit 11)
=========================  =========================================

Seen to fail
------------

Each script was run on bad inputs. The placed layout and a clock tree built
on a copy of it in ``build/checks`` served while the routed one did not yet
exist, with placement estimates for the wires.

=======================  ===============================================  ==============================================================
Script                   Bad input                                        Printed
=======================  ===============================================  ==============================================================
lane skew                input buffer of ``rx_data2[3]`` moved 150 um     ``2 SS rise -101.0 94.0 195.0 FAIL``
                         east and legalized
clock report             placed layout, no clock tree                     ``core_clk SS 9483 15452.2 350 13083.1 80 FAIL``
clock report             root and one leaf buffer of rx_fclk0 moved       ``rx_fclk0 SS 333 417.5 350 115.5 - FAIL``
                         150 um east
clock report             routed layout, clock gate of the solver held     ``FAIL: core_clk has no arrival at
                         off by case analysis                             u_estimator.u_solver.best_e[0]$_DFFE_PP_/CLK (-INF)``
clock slew               placed layout, no clock tree                     ``FAIL: 10982 clock tree pins over 60.0 ps at corner SS``
clock slew               constraints with ``set_max_transition 20         ``FAIL: 11053 clock tree pins over 20 ps at corner TT``
                         -clock_path [all_clocks]`` added
SLVT share               DEF with every LVT cell renamed to SLVT          ``FAIL: SLVT is 100.0% of 63678 cells, over the 28% limit``
SLVT share               DEF cut short after its components               ``FAIL: ... has no END DESIGN line, so it was cut short``
layout reader            unrouted layout with ``CHECKS_PARASITICS =       ``FAIL: 69511 drivers have no parasitics``
                         extract``
layout reader            no SPEF for the corner                           ``FAIL: parasitics file .../SS.spef does not exist``
four-state run, RTL      AXI engine with the reset of ``s_axi_bvalid``    ``RESET X FAIL: 64 of 64 cycles with an unknown control
                         removed                                          output after reset``
four-state run, netlist  ``s_axi_bvalid`` flop fed from its own output    ``bvalid x`` at every cycle, ``RESET X FAIL``
=======================  ===============================================  ==============================================================

Two faults of the scripts were found on the way. The placement estimate left
the wires of ideal clocks out, so the first clock figures on the placed
layouts had no clock wire at all. The reader now propagates the clocks before
it estimates. The first routed run then failed on its parasitics, with 89
drivers unannotated. All were outputs without a load (``CON`` and ``SN`` of
full and half adders, one inverter), 43 of them with no net at all, so the
reader fails only on a loaded driver and counts the others.

Not checked
-----------

* The results rest on a copy of the first routed layout, not on
  ``build/flow/final``, which no make run had written yet.
* Only late arrivals are compared. The spread of early arrivals, which sets
  hold at the capture flops, is not reported.
* The SRAM has a single typical view, so its clock pin capacitance at SS and
  FF is the typical one and the SRAM figures are estimates.
* The four-state run does not cover the final netlist with its scan chains.
* The slew script reads the limit from the text of the mode's constraints
  alone. A limit set in a file that they source would not be seen.
