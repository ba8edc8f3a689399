Outline from the placed cells
=============================

The first layouts' outline (212.328 x 142.56 um) was derived from 56% utilization of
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
and not here.

A second round with the ECO's shift margin raised from 5 to 12 ps (the ECO
reported +12.0 ps on its own extraction) did worse at sign-off, read by
``make signoff-slack``::

   fail hold/shift/SS: -0.027167 ns (at least 0), rx_data3[5] to g_lane[3].u_lane.u_capture.rise_q[5]$_DFF_P_/D; 36 of 22669 endpoints miss, by 0.232 ns in all
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_data3[5]

Cause
-----

The failing path of the second round runs from the port straight into the
capture flop, with neither the port's input buffer nor a hold buffer on it.
The ECO's own report of +12 ps was that of the shift round, which ran first.
The functional round after it found no setup miss and still took out 245
buffers and resized 5,510 cells, since the router's repair sizes every cell
for slack and area before routing. In the functional mode the scan inputs are
untimed, so the hold buffers that only the shift mode needs looked idle, and
the port buffer of rx_data3[5] went with them. The rounds did not disagree
on extraction; the second undid the first.

A second, smaller cause lay in the tree. The lane's capture buffer was fed
from the net above the capture flops' former leaf buffers. At this outline
the builder gave rx_fclk3 three levels, so the capture buffer hung a level
below the root's second stage and its flops were clocked 15 ps (SS) after the
FIFO register at the lane's mean arrival, which is where the shift mode's
input budgets start.

Fix
---

* The ECO runs the functional round first, with no buffer removal, and the
  shift hold round last, so nothing undoes the shift repair.
* The input port buffers are held (do not touch) during each round.
* Each capture buffer is fed from the first net of its lane's tree.

All three are in commit 720dc18, with the outline from the placed cells. The
least hold slack was then +4.9 ps, on lane 2's inputs in the shift mode at FF,
just under the ECO's margin of 5 ps. Commit 5ed14a9 raised the shift round's
margin to 8 ps, which added 46 hold buffers on 36 endpoints and took the
lane inputs off the worst paths.

==============================  ===========  ===========  ===========  ===========
Figure                          First try    Second try   720dc18      5ed14a9
==============================  ===========  ===========  ===========  ===========
ECO shift margin                5 ps         12 ps        5 ps         8 ps
ECO round order                 shift, func  shift, func  func, shift  func, shift
Hold, shift, FF                 -12.6 ps     (not kept)   +4.9 ps      +7.1 ps
Hold, shift, SS                 -8.2 ps      -27.2 ps     +22.4 ps     +24.0 ps
Hold, func, FF                  (not read)   (not read)   +7.1 ps      +7.1 ps
Setup, func, SS                 (not read)   (not read)   +35.7 ps     +35.7 ps
Port buffers                    pass         1 port bare  pass         pass
==============================  ===========  ===========  ===========  ===========

The figures of 720dc18 and 5ed14a9 are from ``make signoff-slack`` on those
layouts; the whole sign-off of 5ed14a9 from a clean checkout is recorded
under Sign-off from a clean checkout.
