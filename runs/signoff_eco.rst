Sign-off after the ECO stage
============================

The RTL of 01f0693 was synthesized and carried through the flow again with
the fixes that followed the first sign-off (see its record): a BUFx12 for
each lane's capture flops, a buffer on every input port that still meets
logic after the scan stitching, and the crossing and constant-output entries
in the sign-off configuration. The ECO stage then repaired the routed
database, first hold in the shift mode and then setup and hold in the
functional mode.

.. code-block:: sh

   make FLOW_DIR=build/backend handoff
   make FLOW_DIR=build/backend signoff-slack
   signoff run signoff/wasaga_iqc.toml -D flow_dir=build/backend --out build/signoff/full -j 8 --record

Three runs of the command decided the ECO's shift margin. With 3 ps the whole
run failed on slack alone::

   fail hold/shift/FF: -0.001204 ns (at least 0), rx_data0[5] to g_lane[0].u_lane.u_capture.rise_q[5]$_DFF_P_/D; 8 of 22669 endpoints miss, by 0.007391 ns in all

The shift round's margin went to 5 ps (121 hold buffers in place of 111), the
slack and electrical checks passed on their own, and the whole run then
ended::

   SIGNOFF PASS wasaga_iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ===============  ===============  ==============
Figure                          First run        ECO, 3 ps        ECO, 5 ps
==============================  ===============  ===============  ==============
verdict                         FAIL, 5 checks   FAIL, slack      PASS
setup slack, func SS            +60.4 ps         +40.3 ps         +42.8 ps
setup slack, shift SS           not read         +530.4 ps        +529.5 ps
hold slack, func FF             +2.7 ps          +7.0 ps          +7.3 ps
hold slack, shift FF            -18.4 ps         -1.2 ps          +0.8 ps
core_clk mean arrival, SS       256 ps           249 ps           250 ps
ctl_clk mean arrival, SS        270 ps           266 ps           266 ps
clock skew at port registers    17.3 ps          12.2 ps          12.2 ps
clock slew                      27.3 ps          24.5 ps          24.5 ps
IR drop                         0.83%            0.78%            0.78%
power                           103.8 mW         102.9 mW         102.9 mW
placed cells                    67,417           65,881           65,888
cell area                       10,195 um2       10,069 um2       10,071 um2
utilization                     62.0%            61.6%            61.6%
wire length                     408,521 um       400,186 um       400,232 um
router violations, DRC          0, 0             0, 0             0, 0
==============================  ===============  ===============  ==============

The first run's layout came from an earlier RTL, before the scan stitching
landed, so its cell counts are not comparable with the others. Power and
drop count 4 mW on each SRAM, whose timing view is typical only, so they and
the paths through the SRAMs are estimates.

The project's own reports
-------------------------

The lane, clock, slew and SLVT reports were run on the same layout, with the
parasitics that the passing run extracted:

.. code-block:: sh

   make lane-skew clock-report clock-slew vt-share CHECKS_DIR=build/backend/checks \
     CHECKS_DEF=build/backend/final/wasaga_iqc.def CHECKS_NETLIST=build/backend/synth/wasaga_iqc.v

All four passed. At SS they read::

   core_clk   SS        9483       271.7         350      37.7        80  pass
   core_clk registers: 9471 sinks, 259.6 to 271.7 ps, mean 267.7 ps
   core_clk srams: 12 sinks, 234.0 to 246.0 ps, mean 239.6 ps
   ctl_clk: 155 sinks, mean 285.3 ps, +17.6 ps against the core_clk register mean
         58.5 ps  lane3_capture_buffer/A (BUFx12_ASAP7_75t_L)
   PASS: SLVT is 3.9% of 65888 cells, within 28%

The SRAMs are clocked 28 ps ahead of the register mean, and the spread of
data minus clock arrival is at most 1.5 ps in any lane at any corner. The
reset four-state run and the latency report were not run on this layout.

Weak points
-----------

Hold in the shift mode is met by 0.8 ps at FF, on the lane inputs, which the
shift constraints time against the mean lane clock with no minimum delay.
The functional mode keeps 7.3 ps of hold and 42.8 ps of setup.

The largest clock slew is 58.5 ps at SS against the 60 ps limit, at the
input of the lane 3 capture buffer. In this layout that buffer hangs on the
lane's root net (clknet_0_rx_fclk3), whose BUFx12 drives 13 other loads
besides it, so the capture buffer sits at the end of a long branch of that
net. Feeding it through a buffer of its own at the root was not tried.

The routed layout picture, ``wasaga_iqc_route.png`` beside this record, was
drawn from this layout by ``make route-picture``.
