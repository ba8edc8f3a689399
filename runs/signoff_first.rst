First whole sign-off
====================

The first routed layout (tree run 4 of the clock tree record, before the ECO
stage existed) was given to the sign-off command in full, in the func and
shift modes at SS, TT and FF:

.. code-block:: sh

   make handoff
   signoff run signoff/wasaga_iqc.toml -D flow_dir=build/backend --out build/signoff/full -j 8 --record

It ran for about 18 minutes and ended::

   SIGNOFF FAIL wasaga_iqc (not signed off): 23 passed; failed: coverage, structure, crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Placement, routing, grid, power, IR drop, DRC, LVS, equivalence with the
synthesized netlist and with the RTL, the gate-level runs, mutants, clocks,
constraints and exceptions passed.

Failing items
-------------

=========================  ==================================================  ==========================================
Item                       Report                                              Cause and fix
=========================  ==================================================  ==========================================
slack hold/shift/SS        -20.2 ps, rx_data3[1] to                            The lane 3 capture flops hung on one BUFx4
                           g_lane[3].u_lane.u_capture.rise_q[1]; 36 of 22,669  fed from a lightly loaded upper buffer and
                           endpoints, 0.67 ns in all                           arrived 24 ps after the lane mean, against
                                                                               which the shift mode times the lane inputs
                                                                               with no minimum delay. The capture buffer
                                                                               is a BUFx12 now, and the ECO's first round
                                                                               repairs hold in the shift mode.
slack hold/shift/TT, FF    -20.0 ps and -18.4 ps, the same 36 endpoints        as above
electrical port_buffers    scan_in[12] meets logic with no buffer              The scan chains are joined after the
                                                                               flow buffers the ports. The step after the
                                                                               tree now buffers any input port that still
                                                                               meets logic.
crossings unlisted/func    1,080 crossings with no entry: lane hold into the   Entries added from the command's drafts:
                           lane reset synchronizer, Gray pointers, lane        synchronizer, reset (func only) and
                           flags, FIFO words                                   qualified, each with its reason.
structure constant_output  s_axi_bresp[0], s_axi_rresp[0]                      Listed under allow: the engine answers
                                                                               OKAY or SLVERR only.
coverage run               test=axi: reset value of 0x014 reads 00100c34,      Not a layout item. The testbench expected
                           expected 00100c18                                   the reset values that the specification
                                                                               replaced (delta 4, mu 3, pivot 12,
                                                                               16 iterations give 00100c34).
=========================  ==================================================  ==========================================

An excerpt of the shift-mode hold path at SS::

   0.1163 ^ g_lane[3].u_lane.u_fifo.memory_q[3][14]$_DFFE_PP_/CLK (reference for the input delay)
   0.1381 v g_lane[3].u_lane.u_capture.rise_q[1]$_DFF_P_/D
   0.1391 ^ lane3_capture_buffer/Y (BUFx4_ASAP7_75t_L)
   0.1583   data required time
  -0.0202   slack (VIOLATED)

Figures
-------

==============================  =============================
Figure                          First run
==============================  =============================
setup slack, func SS            +60.4 ps
hold slack, func FF             +2.7 ps
hold slack, shift SS            -20.2 ps
clock latency (ctl_clk, SS)     270 ps
core_clk mean arrival, SS       256 ps
clock skew at port registers    17.3 ps
clock slew                      27.3 ps
port skew                       11.3 ps
IR drop                         0.83% (5.2 mV)
power                           103.8 mW, 83.9 mW of it in the SRAMs
placed cells                    67,417
utilization                     62.0%
wire length                     408,521 um
router violations, DRC          0, 0
update cycles, corrector rate   6,468, 1,125 Msps
==============================  =============================

The power and the drop count 4 mW on each SRAM, whose view is typical only,
so they and the paths through the SRAMs are estimates.

Not judged here
---------------

The command does not measure the per-lane spread of data minus clock
arrival, clock slew at every pin of the tree, the SLVT share or the four-state
outputs after reset. Those are the project's own scripts, which were not run
on this layout.
