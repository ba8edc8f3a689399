Worst paths of the signed-off layout
====================================

The run records give slacks but no paths. This record lists the five worst
paths of every group of the signed-off layout, what limits each group and
what would be tried first to gain margin on it. The layout is that of the
make signoff of commit 5ed14a9 (``build/flow/final/wasaga_iqc.def``), read
with the sign-off command's SS and FF extraction of that same layout.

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
run's SPEF. The figures here were read with the SPEF of the sign-off run on
the same layout at commit 1feeed5 (``CHECKS_SPEF_DIR`` names it), and the
release run gave the same (Release 1.0).

The port budgets count from the mean clock arrival at the registers, which
the constraints can find only on a built tree. The layout reader reads them
before the parasitics and without a tree, so the script reads the constraints
again with the tree marked as built, and the parasitics after them. The worst
slacks then equal those of the sign-off command on this layout, +35.7 ps
setup at SS and +7.1 ps hold at FF.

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
   :widths: 16 10 30 30 7 7

   * - Group
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Depth
     - Wire
   * - corrector
     - +55.3
     - u_corrector.u_reduce_c_im_register.g_bit[40]
     - u_corrector.high_im_q[18]
     - 26
     - 1%
   * - estimation
     - +35.7
     - u_estimator.u_solver.u_mul.r_y_im[13]
     - u_estimator.u_solver.u_mul.m1_im_middle[31]
     - 21
     - 1%
   * - sram_read
     - +554.2
     - u_estimator.u_residual_buffer.g_ram[0], rd_out[1]
     - u_estimator.u_residual_buffer.read_q[0][1]
     - 2
     - 0%
   * - sram_write
     - +498.8
     - u_estimator.u_raw_buffer.write_q
     - u_estimator.u_raw_buffer.g_ram[3], we_in
     - 4
     - 1%
   * - core_to_ctl
     - +395.0
     - u_core_reset.sync_q
     - u_axi.s_axi_rdata[4]
     - 11
     - 7%
   * - ctl_to_core
     - +224.2
     - u_axi.req_addr[3]
     - u_regfile.coef_read_q[30]
     - 9
     - 4%
   * - tx_in
     - +253.7
     - tx_data[2]
     - tx_data_q[2]
     - 6
     - 1%
   * - out
     - +264.8
     - u_corrector.out_data[4]
     - out_data[4]
     - 2
     - 5%
   * - lane0 rise, fall
     - +290.5, +308.7
     - rx_data0[1], rx_data0[2]
     - rise_q[1], fall_q[2]
     - 2, 1
     - 5%
   * - lane1 rise, fall
     - +298.2, +319.7
     - rx_frame1, rx_data1[2]
     - rise_q[8], fall_q[2]
     - 2, 1
     - 2 to 5%
   * - lane2 rise, fall
     - +308.7, +328.9
     - rx_data2[7], rx_data2[7]
     - rise_q[7], fall_q[7]
     - 2, 1
     - 2 to 6%
   * - lane3 rise, fall
     - +321.6, +340.9
     - rx_data3[2], rx_data3[6]
     - rise_q[2], fall_q[6]
     - 2, 1
     - 2 to 5%
   * - hold, func, FF
     - +7.1
     - u_estimator.u_solver.u_add.u_norm.out_value[50]
     - u_estimator.u_solver.u_add.u_norm.out_value[55], SI
     - 0
     - 0%
   * - hold, shift, FF
     - +7.1
     - u_estimator.u_solver.u_add.u_norm.out_value[50]
     - u_estimator.u_solver.u_add.u_norm.out_value[55], SI
     - 0
     - 0%

No path of any group crosses more than 90 um of wire, and none is limited by
wire, the SRAM field included.

Corrector
~~~~~~~~~

All five paths end in the carry-propagate add (high_re_q and high_im_q, bits
16 to 18). Thirteen full adders in a ripple give 404 ps of the 754 ps data
path, on SLVT cells already. The launch leaf is 38 ps later than the capture
leaf, and only 8 ps come back because the two branches part at the root::

     4    3.3   48.3   81.6  359.9 v u_corrector.u_reduce_c_im_register.g_bit[40].g_flop.bit_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.6   62.1   29.7 1009.0 ^ _113814_/CON (FAx1_ASAP7_75t_SL)
                        8.0 1112.2   clock reconvergence pessimism
                              55.3   slack (MET)

Logic depth limits this group. The rounding stage after the add has no path
among the five, so it has more than 95 ps of slack, and useful skew into
high_re_q and high_im_q would be tried first. A carry-lookahead add from
synthesis would come next.

Estimation loop and solver
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of the layout is in the solver's complex multiplier, from an
operand register through a select of fanout 13 (OA211x2, 56 ps) and seven
LVT full adders (308 ps) into a middle partial sum. All five paths share the
launch flop r_y_im[13]. The capture leaf is 40 ps earlier, and 22 ps of that
come back on the common part of the solver's gated tree::

    13   10.3   54.1   55.6  454.8 v _103854_/Y (OA211x2_ASAP7_75t_SL)
     1    1.5   60.6   77.0  766.7 v _110834_/SN (FAx1_ASAP7_75t_L)
                       22.3 1125.3   clock reconvergence pessimism
                              35.7   slack (MET)

Logic depth limits this group too. The full adders are the first candidates
for SLVT, whose share is 4.9% of the 28% allowed, and the select net for a
buffer. The paths from the read registers to the correlation array are not
among the five.

SRAM read and write
~~~~~~~~~~~~~~~~~~~

The read paths are the SRAM's clock-to-output and one or two cells into the
read registers in the channel, within 85 um::

     1    1.8    7.6  239.8  490.1 v u_estimator.u_residual_buffer.g_ram[0].u_sram.u_ram/rd_out[1] (fakeram_256x64)
                             554.2   slack (MET)

The worst write path is the write enable, which passes three hold buffers and
an inverter that drives four SRAMs, more than the one delay cell per input
that the plan expected. The SRAM clock pin arrives about 60 ps ahead of the
launching register, derates included. Both directions rest on the SRAM's
typical-only view, so these slacks are estimates. Setup has wide margin here,
and the SRAM inputs are bounded by their hold.

Between core_clk and ctl_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions have one core_clk period. From core_clk the worst paths start
at the core reset synchronizer and fan out into the AXI read data, 11 cells
with four buffers. Into core_clk the AXI address is decoded into the
coefficient read mux of the register file through three nets of fanout 16 to
20 with slews of 104 to 110 ps. ctl_clk reaches its registers through eleven
delay cells that balance it to the core_clk mean, and the two trees share no
path, so none of the 62 ps between launch and capture is given back::

     1    1.8   16.0   22.4  213.1 ^ ctl_clk_delay3837/Y (BUFx2_ASAP7_75t_L)
                16.6    0.4  302.6 ^ u_axi.req_addr[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    20   15.9  104.2   60.2  568.8 ^ _085441_/Y (INVx2_ASAP7_75t_L)
                28.6    0.8 1129.6 ^ u_regfile.coef_read_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             224.2   slack (MET)

The high-fanout decode and the skew between the trees limit it. A copy of the
decode for the coefficient mux would be tried first.

Ports
~~~~~

tx_in spends 400 ps outside and 160 ps inside, where the input buffer is
followed by five hold buffers (134 ps). The capture register sits 35 ps
earlier than the register nearest the mean, from which the budget counts.
The output paths are the output register, one BUFx2 into the 10 fF load and
445 ps outside. Both sides are limited by their port budgets. The hold
buffers on tx_data are what could be given back.

Lanes
~~~~~

Each lane is set by its interface window. Data arrives 687 ps after the
opposite edge, and the capture clock adds its insertion (66 ps in lane 0 up
to 101 ps in lane 3) against 25 ps (falling flops) or 43 ps (rising flops)
of input path. Each rising path carries one hold buffer that the falling
paths lack. The five paths of a lane lie within 0.6 ps of each other, in line
with the per-lane skew report. Nothing here calls for margin::

                     1017.2 1017.2   clock rx_fclk0 (fall edge)
                      687.0 1704.2 ^ input external delay
     1    0.6    9.1   19.7 1746.7 ^ hold6805/Y (BUFx2_ASAP7_75t_L)
    18    7.4   17.1   29.8 2099.8 ^ lane0_capture_buffer/Y (BUFx12_ASAP7_75t_L)
                             290.5   slack (MET)

Hold at FF
~~~~~~~~~~

=====  ========  ===================================  ===================================
Rank   Slack ps  Startpoint                           Endpoint
=====  ========  ===================================  ===================================
1      +7.1      u_solver.u_add.u_norm.out_value[50]  u_solver.u_add.u_norm.out_value[55]
2      +7.1      s_axi_wdata[13]                      u_axi.w_data[13]
3      +7.2      s_axi_wdata[21]                      u_axi.w_data[21]
4      +7.4      s_axi_wdata[14]                      u_axi.w_data[14]
5      +7.7      s_axi_wdata[18]                      u_axi.w_data[18]
=====  ========  ===================================  ===================================

These are the five of func, and of shift. The first is a scan link from QN straight to SI
across two leaves of the solver's gated tree::

                18.3    1.0  139.5 ^ u_estimator.u_solver.u_add.u_norm.out_value[50]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                14.8    0.1  170.2 v u_estimator.u_solver.u_add.u_norm.out_value[55]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                21.7    2.5  162.3 ^ u_estimator.u_solver.u_add.u_norm.out_value[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               7.1   slack (MET)

The AXI write data inputs have a minimum input delay of 0 from the ctl_clk
register nearest the mean (w_data[4]). The capture register is 21 ps later,
with no common path to give back, and each input already has two hold
buffers::

                 9.0    0.3  150.1 ^ u_axi.w_data[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  150.1 v input external delay
     1    0.6    4.5    9.5  192.7 v hold5366/Y (BUFx2_ASAP7_75t_L)
                 9.9    0.5  170.9 ^ u_axi.w_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                               7.1   slack (MET)

Clock skew against a zero-delay path limits both kinds. A larger hold margin
in the ECO would be tried first, since these paths have wide setup slack.

The five worst in shift are the same paths with the same slacks, since
scan_en does not remove the functional data checks of the scan flop. The
first run of the shift session failed its own clock check::

   FAIL: 5863 register clock pins see one edge of their clock or none, such as u_estimator.u_correlator.conj_q$_DFF_P_/CLK

With scan_en held at 1, the kit's clock gate model passes only the falling
edge in the open timer, because its falling arc carries a condition on the
enables. The correlation array (1,823 pins), the three buffers with their
SRAMs (356 each) and the solver (2,972) then had no rising clock. The
sign-off command drops that condition and times them. The project's timing
scripts now read run-time copies of the kit's sequential cells without it,
and the shift session passes with the five paths above::

   PASS: every selection of hold_shift_FF finds paths, on registers clocked on both edges

The clock slew check in shift read the same gated trees with only their
falling edge until then; with the copies it reads both, and its worst pin is
unchanged (54.3 ps at SS).

Failed and unchecked
--------------------

* ``make worst-paths-bad`` takes the output budget out of a copy of the
  functional constraints. The run then fails on that selection alone::

     FAIL: out finds no path
     FAIL: setup_func_SS is incomplete
     PASS: the run fails on the output selection without its budget

* Setup is read in func at SS only. TT is not read.
* The paths from the read registers to the correlation array, the clock gate
  enables and the asynchronous resets have no selection of their own.
