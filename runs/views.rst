Hand-off views
==============

The hand-off views were first written by ``make views`` from the routed
layout of commit 720dc18 (the placed-cell outline), then checked and given
bad copies to refuse:

.. code-block:: sh

   make views
   make check-views
   make test-views

The timing models of the shift mode were added afterwards and written and
checked in the same way on the layout of commit 5ed14a9, where the views
check of make signoff had passed without them. Each view took under 20
seconds on 4 threads; the timing model and SPEF of a
corner, written in one session, took 16 s at SS and 15 s at FF. The check
passed on the views as written::

   lef: 225.666 x 151.2 um, 247 pins
   SS liberty: wasaga_iqc_SS, 245 pins, 174 clocked output arcs, 0.63 V, 100.0 C
   FF liberty: wasaga_iqc_FF, 245 pins, 174 clocked output arcs, 0.77 V, 0.0 C
   liberty: 174 arcs in both corners, FF over SS from 0.54 to 0.58
   shift SS liberty: wasaga_iqc_shift_SS, 245 pins, 174 clocked output arcs, 0.63 V, 100.0 C
   shift FF liberty: wasaga_iqc_shift_FF, 245 pins, 174 clocked output arcs, 0.77 V, 0.0 C
   shift liberty: 174 arcs in both corners, FF over SS from 0.54 to 0.58
   pin order: 245 ports, 40 west, 110 north, 35 east, 60 south
   views: PASS

The test gives the check eleven copies of the views, each with one fault,
and passes only if every one is refused with the expected line. All eleven
were::

   ok both_corners: FAIL liberty: out_antenna[0] from core_clk (late) is 332.93042 ps at FF and 333.93 ps at SS
   ok slow_as_fast: FAIL liberty: out_antenna[0] from core_clk (early) is 320.17 ps at FF and 320.17 ps at SS
   ok shift_slow_as_fast: FAIL shift liberty: out_antenna[0] from core_clk (early) is 320.17 ps at FF and 320.17 ps at SS
   ok fast_conditions: FAIL FF liberty: nom_temperature is 25.0, the corner's is 0.0
   ok lib_direction: FAIL SS liberty: pin tx_valid is output, the netlist has input
   ok lef_pin: FAIL lef: no pin out_valid
   ok lef_size: FAIL lef: size 225.666 x 150.0 um, the die is 225.666 x 151.2 um
   ok spef_port: FAIL FF spef: 1 ports without a net, such as ['tx_valid']
   ok sdc_missing: FAIL shift sdc: build/flow/views_work/test/sdc_missing/wasaga_iqc_shift.sdc is missing or empty
   ok layout_source: FAIL func layout sdc: it still sources a file
   ok pin_order: FAIL pin order: 1 ports differ from the netlist
   views test: PASS

The first case is a real fast model written in one session with both corners
loaded, where the open timer gives the fast model the slow clock-to-output.
The router's own model writer did not show that fault: with both corners
loaded it wrote the same fast model as alone. The views are still written one
corner a session.

Open points
-----------

* The SS and FF SPEF hold the same parasitics, since the kit has one set of
  extraction rules.
* The timing models keep the 5% derates of the constraints. A chip that applies its own derates to them counts
  the variation twice.
* The model writer warns that exceptions with ``-to`` are left out of the
  models, which may make them tight. Those exceptions are the lane
  crossings between inner registers, so no port arc should change, but this
  was not measured.
* The abstract blocks M1 to M7 over the whole die, the M7 supply pins
  included. How the chip's grid tools treat pins under that blockage was not
  tried.
* The layout SDCs take the reference register of each port budget from the
  router's reading of the mean clock arrival, which can name another
  register than the sign-off command's reading of the same layout.
