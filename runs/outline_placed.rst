Outline from the placed cells
=============================

The frozen outline (212.328 x 142.56 um) was derived from 56% utilization of
the synthesized cells and the twelve SRAMs (see the floorplan record). Derived
instead from the placed cells, as the freeze was to be computed, it grows to
221.346 x 146.88 um:

==============================  ========================================
Quantity                        Value
==============================  ========================================
Placed cells, taps excluded     9,777.5 um2 (detailed placement, scan stitched)
Cells and SRAMs                 18,204.3 um2
Core area at 56%                32,508 um2
Height on the 2.16 um grid      68 x 2.16 = 146.88 um
Width                           32,508 / 146.88 = 221.32, so 4,099 sites = 221.346 um
Die                             225.666 x 151.20 um, 34,121 um2 (31,821 um2 frozen)
==============================  ========================================

That outline was taken through the whole flow and the ECO stage unchanged,
in a work area of its own, and given to the sign-off command:

.. code-block:: sh

   make handoff FLOW_THREADS=4
   make signoff-full

The layout took 5 minutes 26 seconds. Sign-off failed on slack alone::

   fail hold/shift/SS: -0.008161 ns (at least 0), rx_data3[7] to g_lane[3].u_lane.u_capture.rise_q[7]$_DFF_P_/D; 36 of 22669 endpoints miss, by 0.2125 ns in all
   fail hold/shift/FF: -0.012647 ns (at least 0), rx_data3[7] to g_lane[3].u_lane.u_capture.rise_q[7]$_DFF_P_/D; 36 of 22669 endpoints miss, by 0.3993 ns in all

These are the lane inputs of the shift mode, which have no minimum input
delay, on the same 36 endpoints that the first whole sign-off of the frozen
outline missed. The ECO's shift round repairs them against its own
extraction with a margin of 5 ps, which held at the smaller outline (+0.8 ps)
and not here. No second round was run, so the frozen outline stays the one
derived from the synthesized cells, which also gives the smaller die. The
outline from placed cells, and a hold margin for the lane inputs in the shift
mode that does not rest on the ECO's own extraction, remain open.

A second round with the ECO's shift margin raised from 5 to 12 ps (the ECO
reported +12.0 ps on its own extraction) did worse at sign-off, read by
``make signoff-slack``::

   fail hold/shift/SS: -0.027167 ns (at least 0), rx_data3[5] to g_lane[3].u_lane.u_capture.rise_q[5]$_DFF_P_/D; 36 of 22669 endpoints miss, by 0.232 ns in all
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_data3[5]

The ECO's hold buffer went in between the port and its input buffer, and the
ECO's own extraction does not see what sign-off sees on those paths, so the
rounds do not converge. The attempt was stopped there. The cause to work on
is the lane 3 input paths of the shift mode, not the outline.
