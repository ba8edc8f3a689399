Worst paths of the signed-off layout
====================================

The run records give slacks but no paths. This record lists the five worst
paths of every group of the released layout, what limits each group and what
would be tried first to gain margin on it. The layout is that of the make
release run of commit 19739c0 (release 1.1), read with the sign-off command's
SS and FF extraction of that same run (``signoff/full/parasitics``). The
release 1.0 figures of the earlier version of this record (make signoff of
commit 5ed14a9) stand beside them.

.. code-block:: sh

   make worst-paths
   make worst-paths-bad

The first target runs ``scripts/worst_paths.tcl`` in the open timer on 4
threads, once for setup at SS in func and once for hold at FF in each
mode. It writes
one full report per group (``full_clock_expanded`` with slew, capacitance and
fanout), the same paths as JSON, and a table of every path, all under
``build/paths``. A selection that matches no object or finds no constrained
path fails the run, and so does a register clock pin that sees only one edge
of its clock. ``make signoff`` runs it after the sign-off command, on that
run's SPEF. The figures here were read from copies of the release run's final
DEF and sign-off parasitics in ``build/flow/final`` and
``build/signoff/full/parasitics``, where the target reads them by default
(``CHECKS_DEF``, ``CHECKS_SPEF_DIR``), with the scripts of commit 19739c0,
which are unchanged since. All three sessions passed, and their table equals
the one that the release run's own ``make worst-paths`` wrote.

The port budgets count from the mean clock arrival at the registers, which
the constraints can find only on a built tree. The layout reader reads them
before the parasitics and without a tree, so the script reads the constraints
again with the tree marked as built, and the parasitics after them. The worst
slacks then equal those of the sign-off command on this layout, +36.3 ps
setup at SS and +6.6 ps hold at FF.

Selections
----------

=============  =============================================================
Group          Paths
=============  =============================================================
corrector      from and to the registers of u_corrector
estimation     from and to the registers of u_estimator (sequencer, buffer
               registers, correlation array, solver, control), SRAMs left out
sram_read      from the twelve fakeram_256x64 instances
sram_write     to the twelve fakeram_256x64 instances
core_to_ctl    from core_clk to ctl_clk
ctl_to_core    from ctl_clk to core_clk
tx_in          from tx_data and tx_valid
out            to out_data, out_antenna and out_valid
laneN          from rx_dataN and rx_frameN to the lane's rise_q and fall_q
               capture flops, each edge apart
all (hold)     every path, the five worst over all path groups
=============  =============================================================

Depth counts the cells between the launching pin and the endpoint, buffers
included. Wire share is the net delay over the data path, from the launching
clock pin (or the input port) to the endpoint. Launch and capture figures
are clock insertion delays with the 5% derates, late at launch and early at
capture for setup. About 25 ps of every difference between them is derate,
and the reports show the part that pessimism removal gives back.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 15 9 9 28 28 6 6

   * - Group
     - Slack (ps)
     - Release 1.0
     - Startpoint
     - Endpoint
     - Depth
     - Wire
   * - corrector
     - +60.1
     - +55.3
     - u_corrector.u_reduce_c_re_register.g_bit[5]
     - u_corrector.high_re_q[18]
     - 26
     - 1%
   * - estimation
     - +36.3
     - +35.7
     - u_estimator.u_solver.u_mul.r_x_re[17]
     - u_estimator.u_solver.u_mul.m1_middle[32]
     - 21
     - 1%
   * - sram_read
     - +570.4
     - +554.2
     - u_estimator.u_reference_buffer.g_ram[0], rd_out[50]
     - u_estimator.u_reference_buffer.read_q[0][50]
     - 1
     - 0%
   * - sram_write
     - +492.2
     - +498.8
     - u_estimator.u_raw_buffer.word_q[38]
     - u_estimator.u_raw_buffer.g_ram[0], wd_in[38]
     - 3
     - 2%
   * - core_to_ctl
     - +270.1
     - +395.0
     - u_core_reset.sync_q
     - u_axi.s_axi_rdata[10]
     - 10
     - 5%
   * - ctl_to_core
     - +252.7
     - +224.2
     - u_axi.req
     - u_regfile.tx_offset_q[9]
     - 10
     - 4%
   * - tx_in
     - +282.4
     - +253.7
     - tx_data[11]
     - tx_data_q[11]
     - 3
     - 3%
   * - out
     - +176.7
     - +264.8
     - u_corrector.out_data[17]
     - out_data[17]
     - 2
     - 8%
   * - lane0 rise, fall
     - +301.4, +325.9
     - +290.5, +308.7
     - rx_data0[5], rx_data0[5]
     - rise_q[5], fall_q[5]
     - 2, 1
     - 2 to 5%
   * - lane1 rise, fall
     - +298.7, +320.3
     - +298.2, +319.7
     - rx_data1[2], rx_data1[2]
     - rise_q[2], fall_q[2]
     - 2, 1
     - 4 to 5%
   * - lane2 rise, fall
     - +278.9, +318.0
     - +308.7, +328.9
     - rx_data2[0], rx_data2[4]
     - rise_q[0], fall_q[4]
     - 2, 1
     - 2 to 5%
   * - lane3 rise, fall
     - +290.6, +316.3
     - +321.6, +340.9
     - rx_data3[2], rx_data3[2]
     - rise_q[2], fall_q[2]
     - 2, 1
     - 5 to 7%
   * - hold, func, FF
     - +6.6
     - +7.1
     - s_axi_wdata[1]
     - u_axi.w_data[1]
     - 2
     - 4%
   * - hold, shift, FF
     - +6.6
     - +7.1
     - s_axi_wdata[1]
     - u_axi.w_data[1]
     - 2
     - 4%

The first two paths of core_to_ctl tie (s_axi_rdata[10] and [11]). No path
is limited by wire. The longest is an output path that crosses 120 um from
its register to its pin, which the Ports section explains.

Corrector
~~~~~~~~~

All five paths end in the carry-propagate add (high_re_q bits 16 to 18 and
high_im_q bits 17 and 18). Ten full adders and four majority gates in a
ripple give 429 ps of the 763 ps data path, and every one of the 26 cells is
SLVT already. The launch leaf is 34 ps later than the capture leaf, and
15.5 ps come back because the two branches part at the third level::

     4    2.2   39.1   73.3  325.2 v u_corrector.u_reduce_c_re_register.g_bit[5].g_flop.bit_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    2.0   70.1   34.6  553.7 ^ _092516_/CON (FAx1_ASAP7_75t_SL)
                       15.5 1097.3   clock reconvergence pessimism
                              60.1   slack (MET)

Logic depth limits this group. The paths that leave high_re_q and high_im_q
have 499 ps of slack or more (``make review-vt``, the slack through each
cell), so useful skew into those registers would be tried first. A
carry-lookahead add from synthesis would come next.

Estimation loop and solver
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of the layout is still in the solver's multiplier, now from an
operand register of the half-rate product. The operand fans out twice before
any arithmetic: the register's QN drives 22 pins at 110 ps of slew, and an
inverter behind it drives 25 more at 126 ps. The register's clock-to-output
and that inverter take 203 ps of the 796 ps data path. Seven full adders
follow (296 ps). All 21 cells are SLVT already, where the full adders of
release 1.0 were LVT. The capture leaf is 39 ps earlier, and 31.2 ps of that
come back on the common part of the solver's gated tree::

    22   18.7  110.3  123.5  372.6 v u_estimator.u_solver.u_mul.r_x_re[17]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    25   19.6  125.7   74.2  452.0 ^ _062571_/Y (INVx2_ASAP7_75t_SL)
     3    3.7  105.4   56.7  794.9 ^ _098423_/CON (FAx1_ASAP7_75t_SL)
                       31.2 1105.5   clock reconvergence pessimism
                              36.3   slack (MET)

The first three paths start at operand registers of the multiplier (r_x_re,
r_x_im, r_a). The fourth and fifth are in the correlation array, from a
delay register through an inverter of fanout 22 and an AO33x2 of fanout 32
(94 ps) into six LVT full adders, +43.9 and +44.1 ps. Operand fan-out and
logic depth limit this group. A copy of each multiplier operand register
for part of its slices, or a buffer that splits its readers, would be tried
first, and SLVT full adders in the correlation array next. The multiplier's
next stage, from m1_middle, keeps 53 ps or more, which leaves room for
useful skew too.

SRAM read and write
~~~~~~~~~~~~~~~~~~~

The read paths are the SRAM's clock-to-output and one cell into the read
registers in the channel::

     1    1.4    7.4  239.8  464.0 ^ u_estimator.u_reference_buffer.g_ram[0].u_sram.u_ram/rd_out[50] (fakeram_256x64)
                             570.4   slack (MET)

The worst write path is write data through an inverter, a repair buffer and
a hold cell (HB1xp67) that drives two SRAM pins, 120 ps of the path at SS.
The SRAM clock pin arrives 65 ps ahead of the launching register, derates
included. Both directions rest on the SRAM's typical-only view, so these
slacks are estimates. Setup has wide margin here, and the SRAM inputs are
bounded by their hold.

Between core_clk and ctl_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions have one core_clk period. From core_clk the worst paths start
at the core reset synchronizer's sync_q and run through four buffers of the
repair tree of its synchronous reset (141 ps, Review of the release 1.1
layout, run record, The reset net), then into the AXI read data through an
INVx1 with 32 loads at 198 ps of slew. The slack is 125 ps below that of
release 1.0, whose worst path here also ran from sync_q into the read data.
The two layouts were not compared net by net::

     2    1.8   26.7   58.2 1199.8 ^ u_core_reset.sync_q$_SDFF_PP1_/QN (SDFHx2_ASAP7_75t_SL)
    15   23.3   78.0   49.1 1310.0 v load_slew12033/Y (BUFx3_ASAP7_75t_L)
    32   18.6  198.4   94.8 1618.8 ^ _057909_/Y (INVx1_ASAP7_75t_SL)
                             270.1   slack (MET)

Into core_clk the AXI request bit is decoded into the register file's write
enables through nets of fanout 44, 22 and 14 with slews up to 134 ps. ctl_clk
reaches its registers through ten delay cells that balance it to the core_clk
mean, and the two trees share no path, so none of the 47 ps between launch
and capture is given back::

     2    1.5   31.7   66.0  332.6 v u_axi.req$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    44   30.1  101.1   59.7  415.8 ^ _057944_/Y (AND2x4_ASAP7_75t_L)
    14   10.5  134.3   73.2  665.8 ^ _058360_/Y (INVx1_ASAP7_75t_L)
                             252.7   slack (MET)

High-fanout drivers limit both directions. A larger driver for that INVx1 and
copies of the synchronous reset would be tried first from core_clk,
and a copy of the request decode into core_clk.

Ports
~~~~~

tx_in spends 400 ps outside and 130 ps inside, 101 ps of them in two hold
cells (HB3xp67 and HB2xp67) behind the input buffer. Both sides are limited
by their port budgets, and the hold cells are what could be given back.

The output paths lost 88 ps against release 1.0 because 11 of the 35 output
registers are placed more than 50 um from the east edge. out_data[17] sits
at x = 96 um, 120 um from its pin. Its QN drives a wire to an inverter at
x = 139 um, and the output buffer at x = 201 um drives the rest::

     2   10.3  109.4  111.2  360.4 v u_corrector.out_data[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   11.9   89.0   52.9  418.5 ^ _076271_/Y (INVx2_ASAP7_75t_SL)
     1   11.5   77.0   61.6  488.3 ^ output265/Y (BUFx2_ASAP7_75t_L)
                             176.7   slack (MET)

The plan puts the output registers at the east edge, and the placement does
not hold them there. Keeping them there (a placement region, or places set
by the floorplan script) would be tried first.

Lanes
~~~~~

Each lane is set by its interface window. Data arrives 687 ps after the
opposite edge, and the capture clock adds its insertion (70 ps in lane 3 up
to 85 ps in lane 0) against 25 ps (falling flops) or 44 to 65 ps (rising
flops) of input path. Each rising path carries one hold cell that the
falling paths lack, an HB1xp67 in lanes 0, 1 and 3 and an HB2xp67 (40 ps)
in lane 2, which sets lane 2's rising slack 20 ps below the others. The five
paths of a lane lie within 1.5 ps of each other, in line with the per-lane
skew report. Nothing here calls for margin::

                     1017.2 1017.2   clock rx_fclk2 (fall edge)
                      687.0 1704.2 v input external delay
     1    0.6   17.9   39.4 1768.7 v hold12647/Y (HB2xp67_ASAP7_75t_L)
    18    7.5   16.8   26.9 2106.6 ^ lane2_capture_buffer/Y (BUFx12_ASAP7_75t_L)
                             278.9   slack (MET)

Hold at FF
~~~~~~~~~~

=====  ========  ======================================  =========================================
Rank   Slack ps  Startpoint                              Endpoint
=====  ========  ======================================  =========================================
1      +6.6      s_axi_wdata[1]                          u_axi.w_data[1]
2      +7.5      s_axi_wdata[15]                         u_axi.w_data[15]
3      +7.5      u_reference_buffer.word_q[4]            u_reference_buffer.g_ram[3], wd_in[4]
4      +7.5      g_lane[3].u_capture.rise_q[3]           g_lane[3].u_capture.high_q[3]
5      +7.6      g_lane[3].u_capture.rise_q[4]           g_lane[3].u_capture.high_q[4]
=====  ========  ======================================  =========================================

These are the five of func, and of shift. No scan link is among them, where
one led the list of release 1.0. The AXI write data
inputs have a minimum input delay of 0 from the ctl_clk register nearest the
mean (req_addr[8], 131.3 ps). The capture register is 18 ps later, with no
common path to give back. The input's port buffer is a hold cell
(HB2xp67)::

                 11.7    0.8  131.3 ^ u_axi.req_addr[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  131.3 v input external delay
     1    2.7   23.0   24.5  156.6 v input196/Y (HB2xp67_ASAP7_75t_L)
                13.3    0.8  149.4 ^ u_axi.w_data[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                               6.6   slack (MET)

The SRAM input has no hold cell. Its inverter drives five pins and 20 fF,
which gives the delay, and the SRAM clock pin arrives 3 ps after the
launching register, where the plan has it about 25 ps ahead. The lane paths
run from the capture flops, on the lane's capture buffer, into assembly
registers whose leaf arrives 21 ps later.

Clock skew against a short path limits every kind. A hold margin above the
ECO's 8 ps on the AXI inputs, whose setup slack is wide, would be tried
first.

Failed and unchecked
--------------------

* ``make worst-paths-bad`` takes the output budget out of a copy of the
  functional constraints. The run then fails on that selection alone, as it
  did with the layout of release 1.0::

     FAIL: out finds no path
     FAIL: setup_func_SS is incomplete
     PASS: the run fails on the output selection without its budget

* Setup is read in func at SS only. TT is not read.
* The paths from the read registers to the correlation array, the clock gate
  enables and the asynchronous resets have no selection of their own.
* The slack that useful skew could take from the next stage was read as the
  worst slack through the register (``make review-vt``), not by a trial.
* The release 1.0 column comes from the earlier version of this record; those
  paths were not read again.
