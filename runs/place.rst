Placement at 1.125 GHz
======================

Three runs took the flat design through floorplan, global placement, resizing
and detailed placement on the derived outline (see the floorplan record), with
scan flops swapped in, the RTL's clock gates, 5% derates and the
specification's uncertainties. Timing is read at the end of detailed placement
with estimated wires and ideal clocks, at the slow corner for setup and the
fast corner for hold.

.. code-block:: sh

   make place check-floorplan layout-picture equivalence

The runs were made while the units were landing, so the first two rest on a
working tree between commits.

==================  ===========  ===========  =========  ==========  ========
Run                 core_clk     ctl_clk      TNS        Overflow    Cells
==================  ===========  ===========  =========  ==========  ========
1                   -19.9 ps     -802.9 ps    -2,951 ps  not read
2                   +30.2 ps     -422.3 ps    -1,167 ps  0.099       74,747
3 (d9f7d2c)         +59.3 ps     +418.0 ps    0          0.099       74,901
4 (TAPS = 3)        +56.9 ps     +404.2 ps    0          not read    63,208
==================  ===========  ===========  =========  ==========  ========

Run 1
-----

Every failing core_clk path started at ``scan_en`` and ended on the SE pins of
the scan flops::

   355.6  355.6 v input external delay
     1    5.5   23.4    8.0  363.6 v scan_en (in)
   ...
    12   13.6   58.2   55.6  824.3 v rebuffer3330/Y (BUFx2_ASAP7_75t_SL)
                             -19.9   slack (VIOLATED)

The flow leaves ``scan_en`` free so that the chain inputs get hold repair, and
so it also timed the enable tree of 11,500 flops against 40% of the functional
period. That budget belongs to the shift mode, where the period is 10 ns. The
functional constraints now give ``scan_en`` the whole period when the flow
reads them, and keep it at 0 by case analysis otherwise.

Run 2
-----

The AXI ready outputs were driven from the core_clk reset synchronizer through
logic into a ctl_clk output budget of 980 ps. A core_clk launch can lead the
next ctl_clk edge by only 888.9 ps, so the path missed before any logic::

   Startpoint: u_core_reset.stage_q[1]$_DFF_PN0_ (core_clk)
   Endpoint: s_axi_awready (output port clocked by ctl_clk)
     888.9   u_core_reset.stage_q[1]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
    1084.0   s_axi_awready (out)
     757.8   data required time
    -326.2   slack (VIOLATED)

That figure is from the functional constraints alone, the flow's session read
-422.3 ps. The readies were reworked in the RTL before run 3.

Run 3
-----

Every clock meets setup. The worst core_clk paths are in the corrector's
reduction (``u_reduce_c_re_register`` to ``high_re_q[19]``, +59.3 ps) and in
the solver's multiplier and reciprocal (+64 to +67 ps). The worst ctl_clk path
(+418 ps) starts at the core_clk reset synchronizer. The lane clocks have 237
ps. Hold reads -14.5 ps at the fast corner with ideal clocks, and is left to
repair after the clock tree.

The lane capture flops were placed at their pins without guidance: every
lane's 18 flops lie 2.3 to 2.9 um from the west die edge, inside the span of
the lane's pins. Of 74,901 placed cells, 7.4% are SLVT. 67 flops reset
asynchronously and have no scan twin (the lane write pointers and their Gray
copies, the lane flags, reset-done and hold flops, and the reset
synchronizers). The floorplan check passed, and the placed netlist was proved
equivalent to the RTL with ``scan_en`` held at 0.

Read again in a session of the slow corner alone, with the sign-off modes'
own constraints, the same placement gave +59.3 ps of setup and +10.1 ps of
hold in the functional mode and +539.4 ps and +8.9 ps in the shift mode.

Not checked at this stage: the clock tree, routing, DRC, the grid's drop, hold
at the fast corner after the tree, and the per-lane skew. The sign-off
command's early run judged only the constraints and the taps. The 110 grid
warnings where an SRAM's M4 supply pin only partly meets an M5 strap (PDN-0110)
were not followed up, though every supply net passed the grid's connection
check.

Run 4
-----

The package was set to TAPS = 3, the tap count nearest the planned size, and
the outline derived again (212.328 x 142.56 um, see the floorplan record).
The same scripts placed 63,208 cells (68,500 instances with 5,280 taps and
the twelve SRAMs), 7.7% of them SLVT, at 60.6% placed utilization. Slack at
the slow corner with ideal clocks: core_clk +56.9 ps, ctl_clk +404.2 ps, lanes
+237.3 ps; hold at the fast corner -14.3 ps before the tree. The floorplan
check passed (99.4% of 10,958 flops are scan flops, the other 67 reset
asynchronously), and the placed netlist was proved equivalent to the RTL with
scan_en held at 0 in 21 s.

.. code-block:: sh

   make place check-floorplan equivalence layout-picture
