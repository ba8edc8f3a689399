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

Stand-alone constraints
-----------------------

The constraints of both modes source the sign-off command's procedures for
the mean clock arrival, so the hand-off copies could not stand alone.
``make views`` now writes each mode's SDC with ``scripts/handoff_sdc.py``:
the source text with its comments, the source line replaced by a named
reference pin for each clock, the flow's free scan enable set to its
sign-off value, and a reason above every port budget group. The reference
pins are those that the mean arrival takes on the routed layout, read in an
open-timer session as sign-off reads it (the DEF, sign-off's SPEF of each
corner and the run-time copies of the sequential cells). The mean arrival
can take another register at SS than at FF, and a plain SDC holds one pin a
clock, so the generator takes the register that serves both corners best.

``make check-handoff-sdc`` times the routed layout with the source and with
the hand-off constraints, func and shift at SS and FF, and compares the worst
setup and hold slack of every path group, every port and every constrained
endpoint, the endpoint counts and the timer's setup findings. The tolerance
is 1 ps, since the one pin a clock lies up to 0.6 ps from each corner's own
mean. The run on the layout of commit 5ed14a9, and again in the release
run, passed; the largest difference was 0.598 ps, at func SS on lane 2::

   largest endpoint difference within tolerance, setup: 0.5982 ps (g_lane[2].u_lane.u_capture.rise_q[8]$_DFF_P_/D)
   largest port difference within tolerance, setup: 0.5977 ps (scan_out[11])
   check_setup: 0 findings, the same
   hand-off sdc timing: PASS, 4 runs the same within 1.0 ps

A trial with one SDC a corner, each with that corner's own pins
(``make check-handoff-sdc-corners``, run once on sign-off's own copies of
the sequential cells), gave the same timing to 0.0001 ps. The comparison refuses a copy without the reset bound and with
the transmit budget 2 ps longer, and the views check refuses an SDC that
sources a file, reads the environment or asks for the mean arrival, and an
exception, case analysis or budget group without a comment above it::

   FAIL func_SS port core_rst_n setup: 887.1127 against none, a path on one side only
   FAIL func_SS port tx_valid setup: 277.3284 against 275.3285, 1.9999 ps apart
   ok sources_file: FAIL func sdc: it sources a file (line 3)
   ok exception_reason: FAIL func sdc: set_false_path on line 104 has no reason in a comment above it
   ok case_reason: FAIL shift sdc: set_case_analysis on line 31 has no reason in a comment above it
   ok budget_reason: FAIL shift sdc: set_input_delay on line 76 has no reason in a comment above it
   ok source_copy: FAIL func sdc: it reads the environment (line 33)

The reason check is structural: it accepts any comment directly above a
command or its group, and cannot judge whether the comment gives a real
reason. The router's own reading of the mean arrival takes registers 0.7 to
2.7 ps away from sign-off's, so the pins are read with the open timer.

Timing models against the layout
--------------------------------

``make check-model-arcs`` times each of the four models against the routed
netlist with its SPEF under the same boundary constraints, one session for
each side: the mode's constraints as the models were written from them,
with every port budget counted from its clock port, the BUFx4 drivers and
10 fF loads, propagated clocks and the mode's derates. The model side
instantiates the model in a generated wrapper with the same ports. Each side
writes the worst setup and hold slack of every input by its capture edge and
of every output by its launch edge, and the comparison fails on a difference
over 5 ps (half the hold uncertainty, under 1% of the core_clk period) and on
an arc that one side has and the other lacks. The run on the views of
commit 5ed14a9's layout gave, model slack less layout slack::

   func SS: 540 arcs compared, worst -3.86 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   func FF: 540 arcs compared, worst -3.53 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   shift SS: 540 arcs compared, worst -3.86 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   shift FF: 540 arcs compared, worst -3.53 ps at scan_in[9] setup (rx_fclk0 fall), tolerance 5.0 ps
   model arcs: 4 models checked, failed: none

At SS the input hold arcs lay from -2.1 to +3.4 ps, the input setup arcs
from -3.9 to +1.8 ps, and the outputs within -2.5 to +1.8 ps. The largest
differences are at scan_in[9], whose port net runs 10.75 fF of wire to lane
0 without a buffer, which the model lumps into one pin capacitance.
scan_en, the two constant response bits and, in shift, the reset ports have
no arcs on either side and are listed with their reasons. The reset ports of
func have arcs on both sides but are not compared: the block bounds them by a
maximum delay that ignores clock latency, and the model turns that into a
setup arc against the clock port, 225 ps (core_rst_n) and 263 ps (ctl_rst_n)
more optimistic than the layout at SS, 129 and 150 ps at FF. The integration
notes tell the chip to keep the block's own bound on them.

The model writer leaves out the exceptions that use ``-to``. Each layout
session was run again with those 16 lines of each mode removed, and no port
arc moved: they are the lane crossings between inner registers, and scan_en,
the one port that could reach one, is held by case analysis.

The models' setup and hold arcs hold the block's 5% derate, while their
clock-to-output arcs hold none. With the derates taken out of the model
session only, the outputs came out 17.2 to 28.1 ps optimistic against the
layout and the inputs stayed within -2.8 to +4.6 ps. A chip that applies its
own derates to the model's cells therefore counts the variation once on
every arc, as the integration notes say.

``make test-model-arcs`` refuses a copy of the func SS model with tx_valid's
setup arc moved by 20 ps, and four other bad inputs::

   ok moved_arc: FAIL func SS: tx_valid setup (core_clk rise): model +19.12 ps against the layout (568.54 and 549.43 ps of slack)
   ok missing_arc: FAIL func SS: rx_data0[0] hold (rx_fclk0 fall): in the layout with 240.44 ps of slack, not in the model
   ok missing_pin: FAIL: build/model_arcs/test/missing_pin.lib: 1 ports of the netlist are no pins of the model, such as out_valid
   ok truncated: FAIL: build/model_arcs/test/truncated.txt ends early, with no end line
   ok unlisted: FAIL func SS: tx_valid: no arcs in either session, and not listed as untimed
   model arcs test: PASS

With the tolerance at 3 ps, the real views fail at scan_in[9]. Only the
constraints' one driver and load were compared, so the error of the models'
tables at other slews and loads is not measured, and pulse-width and
minimum-period arcs are not compared. The models were also read back with
the open timer for func SS, which gave the same slacks within 0.001 ps.

Open points
-----------

* The SS and FF SPEF hold the same parasitics, since the kit has one set of
  extraction rules.
* The abstract blocks M1 to M7 over the whole die but for the M7 openings
  round the supply pins (Chip grid on the block's abstract). Whether a chip
  router reaches the signal pins under that blockage was not tried.
* The layout SDCs written by the router take the reference register of each
  port budget from the router's reading of the mean clock arrival, which can
  name another register than sign-off's. The stand-alone SDCs above are the
  ones to use; the layout SDCs are kept as the router's flat reading.
