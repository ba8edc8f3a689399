Scan chains
===========

Every flop is on one of 13 chains, stitched by location in the layout. The
flops are swapped for their scan twins after the floorplan, and the 67 flops
with an asynchronous reset, which have no twin in the kit, get a scan mux on
D. The kit has no MUX2 cell, so each mux is an AO22 with an inverter of
scan_en, of the flop's own Vt. The chains are stitched after the first global
placement, and scan_in and scan_out get a BUFx2 each at their pins. The RTL's
tie cells on scan_out are removed.

The core_clk flops are cut into eight vertical bands of equal count. Each
chain runs through its flops in a serpentine of 4 um columns, an even number
of them, so that it starts and ends at the south edge where the scan pins
are. Falling-edge flops lead every chain, then the rising-edge flops, each
group in its own serpentine. A chain whose last flop would be a synchronizer
stage takes its nearest plain flop of the same edge as the last one instead.

The figures below are from the synthesized netlist of the working tree at
3f96b96 (TAPS = 3), taken through floorplan and placement at 4 threads in
the scan area's own work folder:

.. code-block:: sh

   make scan-place
   make scan-shift scan-enable-tree scan-equivalence SCAN_FLOW=scan

========  ==========  =======  ==============  ===========================================
Chain     Clock       Flops    Falling first   Last flop
========  ==========  =======  ==============  ===========================================
0         core_clk    1,183    0               ``u_estimator.u_solver.u_add.u_norm.n1_im[18]``
1 to 7    core_clk    1,184    0               none a synchronizer stage
8         ctl_clk     155      0               ``u_axi.s_axi_rdata[20]``
9 to 12   rx_fclk0-3  333      9               ``reset_done_q``, ``have_i_q``, ``reset_done_q``, ``write_gray_q[3]``
========  ==========  =======  ==============  ===========================================

All 10,958 flops are on a chain. The links have a median length of 1.5 to
1.8 um, and add up to 2,092 to 2,446 um for a core_clk chain.

Repair kept from the scan muxes
-------------------------------

A first run of the same scripts through the clock tree showed that timing
repair had merged 4 of the 67 scan muxes into the logic ahead of them (an
AO32 named ``remap4314`` took the place of the mux of
``g_lane[1].u_lane.hold_n_q``). The chain check then lost chains 1 and 2 at
those flops. The swap now marks each mux and its inverter dont_touch, and the
stitching lifts the mark only while it connects the scan input. With that,
the chains traced and shifted correctly after the clock tree as well.

Chain check and shift simulation
--------------------------------

``make scan-shift`` writes the netlist of the placed database and traces
every chain in it from scan_in to scan_out, through buffers and inverters.
The trace fails a chain that breaks, forks or loops, a flop that is on no
chain or whose clock is not the chain's, a falling-edge flop behind a
rising-edge one, a chain that ends on the first stage of a synchronizer,
core_clk chains that differ by more than one flop, and any difference from
the chain list that the stitching wrote.

The testbench then runs the netlist in the simulator with cell models
written from the kit's Liberty at run time (the clock gate and the SRAM use
the testbench's own models). It holds scan_en at 1 and both resets inactive,
and drives every clock at the 10 ns shift period, rising at 2.5 ns and
falling at 7.5 ns into each cycle. scan_in changes at the start of a cycle
and scan_out is strobed at 9.5 ns. Each chain gets a flush, one walking 1,
and a pseudo-random run of twice its length plus 64 bits, then a flush
(6,032 cycles in all). A chain passes when every strobed bit equals the bit
shifted in as many cycles earlier as the chain has flops, inverted where the
chain has an odd number of inversions, and when the walking 1 arrives after
exactly that many cycles.

The core_clk and ctl_clk chains pass, and three of the four lane chains
fail::

   CHAIN 9 flops 333 delay 333 wrong bits 0 PASS
   CHAIN 10 flops 333 delay 333 wrong bits 2262 FAIL
   CHAIN 11 flops 333 delay 333 wrong bits 4156 FAIL
   CHAIN 12 flops 333 delay 333 wrong bits 2321 FAIL
   SCAN SHIFT FAIL

The cause is in the RTL. The lane reset synchronizer (``u_lane_reset`` in
``wiq_lane``) takes its asynchronous clear from the lane hold flop
``hold_n_q``, which is on a core_clk chain and carries scan data while
shifting. Whenever a 0 passes through it, both stages of that lane's reset
synchronizer, which are on the lane chain, are cleared. Whether a lane chain
then shows a wrong bit depends on the pattern. Chain 9 passed in this run
and failed in an earlier placement of the same netlist. The other 59
asynchronous clears are held inactive by scan_en in the RTL.

Two runs confirm this. With the RESETN pins of those eight flops tied high
in a copy of the netlist, all 13 chains pass. With the RTL changed to
``.rst_n (hold_n_q | scan_en)`` in a copy under the build folder,
synthesized and taken through placement and the clock tree with the same
scripts, all 13 chains pass with a delay equal to their flop count, on the
placed and on the clock tree database. That change is needed in the RTL,
and until it is made ``make scan-shift`` fails.

Checks on broken netlists
-------------------------

``make scan-shift-faults`` writes three broken copies of the stitched
netlist. In the first a rising-edge flop of a lane chain stands directly
ahead of a falling-edge one, and in the second one link of a core_clk chain
is tied low. Both the chain check and the testbench must fail on these. In
the third a lane chain ends on the first stage of a synchronizer, which
still shifts correctly, so only the chain check must fail. The broken chain
must pass in the intact copy. On the clock tree database of the changed
RTL::

   swap: FAULT: chain 9: falling-edge g_lane[0].u_lane.u_capture.fall_q[7]$_DFF_N_ follows rising-edge g_lane[0].u_lane.u_capture.rise_q[8]$_DFF_P_
   swap: CHAIN 9 flops 333 delay 332 wrong bits 368 FAIL
   cut: FAULT: chain 3 ends after u_estimator.u_solver.u_mul.u_norm.n1_re[28]$_DFF_P_
   cut: CHAIN 3 flops 1184 delay -1 wrong bits 1184 FAIL
   end: FAULT: chain 9 ends on the first stage of a synchronizer, g_lane[0].u_lane.u_fifo.u_read_sync.meta_q[1]$_DFF_P_
   end: CHAIN 9 flops 333 delay 333 wrong bits 0 PASS

With the swap the lane chain comes up exactly one cycle short, as the
specification's Test section says. A delay of -1 means that the walking 1
never arrived. On the unchanged RTL the swap and end cases are void whenever
chain 9 fails in the intact copy, and the target then fails. The chain
check's rules on clocks, unbalanced chains and flops left off a chain were
not exercised by a broken input.

The scan_en tree
----------------

The flow's repair builds the scan_en tree. ``make scan-enable-tree`` walks
it from the port through buffers and inverters, at the slow corner with
wires estimated from placement:

=====================  ========  ========================  ==========  ===========
Database               Levels    Buffers and inverters     Fanout      Worst slew
=====================  ========  ========================  ==========  ===========
placed                 16        583                       64          233.7 ps
clock tree (changed    13        608                       64          186.0 ps
RTL)
=====================  ========  ========================  ==========  ===========

Every SE pin and every mux select hangs on the tree, and no pin of it is over
a slew, load or fanout limit. After the clock tree, 224 SE pins hang on
CKINVDC inverters, and repair also uses the output of some scan mux
inverters as inverted scan_en for nearby branches. Both are correct, and the
check follows them. It failed as it should on a copy of the placed database
with one SE pin moved to a stray net (1 scan cell off the tree). The tree
after routing is not checked yet.

Equivalence
-----------

The stitched netlist of the unchanged RTL was proved equivalent to the RTL
with scan_en held at 0 (``make scan-equivalence SCAN_FLOW=scan``, verdict
EQUIVALENT, 16.5 s before the dont_touch change and again after it).

Timing at placement
-------------------

The same netlist placed at 4 threads, without and with stitching (slow
corner, estimated wires, ideal clocks, scan_en free as in the flow):

===========  ==============  ===========
Clock        Not stitched    Stitched
===========  ==============  ===========
core_clk     +30.8 ps        +25.8 ps
rx_fclk0     +237.2 ps       -45.2 ps
rx_fclk1     +237.0 ps       -18.7 ps
rx_fclk2     +237.5 ps       -5.4 ps
rx_fclk3     +237.3 ps       +53.4 ps
ctl_clk      +383.7 ps       +395.2 ps
===========  ==============  ===========

The lane figures come from scan_in into the first, falling-edge flop of each
lane chain. The functional constraints give scan_in 40% of the lane period
(813.8 ps), so with scan_en free the route from the south pins to the west
lanes has only the 203 ps that are left of the half cycle, less setup and
uncertainty::

    813.8  813.8 v input external delay
    976.1 v g_lane[0].u_lane.u_capture.fall_q[8]$_DFF_N_/SI (SDFLx1_ASAP7_75t_L)
    -45.2   slack (VIOLATED)

These paths exist only in the flow's view. In the functional mode scan_en is
held at 0, and in the shift mode the half cycle is 5 ns. They were not
repaired or waived here.

Not checked
-----------

The chains were traced and shifted on placed and clock tree databases, not
after routing. The simulation has no delays, so it shows order and polarity
but not hold in the shift mode. Shift-mode crossings were not run through
the sign-off command.
