Release 2.1
===========

Release 2.1 of wasaga_iqc is a new layout of revision 0x04 at the frozen
outline (216.162 x 146.88 um) with the pins of release 1.4. It changes the
AXI engine alone: every access whose response is not yet valid when
core_rst_n falls is answered SLVERR, and a read returns 0 (Interface,
AXI4-Lite slave). ID still reads revision 0x04. The four-state reset check
now runs on the hand-off netlist in ``make signoff``.

Release 2.1 is commit e41bb0a. It was cloned into an empty folder and
built and judged on the machine's 15 cores::

   make release    3778 s   synthesis to GDS (311 s), the sign-off run
                              with the release bars (1019 s, its cores
                              shared in part with a CI run) and every
                              project script of make signoff

The release run's verdict line, and the end of ``make release``::

   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff failed: none
   make release failed: none

The defect
----------

An access accepted before core_rst_n fell could still be answered OKAY. A
read of EST_CONFIG accepted at a ctl_clk edge, with core_rst_n falling in
the middle of the fifth core_clk cycle after it, got s_axi_rvalid at the
next ctl_clk edge with OKAY and the value from before the reset, and a
write of METRIC_LEVEL with the same timing got OKAY although the reset
undid it. The engine judged the core reset by core_srst_n, which falls on
the first core_clk edge after the port, and the register file, itself on
core_srst_n, could still perform the access and raise ack in that time. An
ack seen at a ctl_clk edge inside that window was answered OKAY.

The fix
-------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - 5b36f07
     - the engine judges the core reset by a ctl_clk flag that core_arst_n
       clears at once and that is set from core_srst_n, so it rises no
       later than the readies
   * - c32f54b
     - the phases are two plain flops and req is the request flop itself;
       the error bits and the read data follow the access until its
       response is valid, and the read data is gated by the error bit
   * - 696e46d
     - the setup phase answers on the flag with the same guard as the
       request, which keeps the SLVERR within the four core_clk edges that
       the minimum core_rst_n length rests on

The flag falls between ctl_clk edges, so at an edge close to the fall the
registers that read it can resolve differently from one another. In 5b36f07
it fed the phase, the request, both valids, both error bits and the read
data. A split could leave the phase idle with the request raised, so the
register file would perform a stale access after the release and the next
access would wait for ack forever, or it could tear the read word or give
a second response. In the released slave an edge's decision on the flag
rests on one error bit (a request with ack high), or on one phase bit and
one valid (otherwise). If those two split, the access is issued again and
refused, or the phase ends on the next edge because its response is
already valid, so every access is answered exactly once. An assertion that
falls so shortly before the responding edge that its clear has not yet
reached the response registers may be answered either way (Interface,
Concurrent requests).

Synthesis gives 52,662 standard cells and 9,872 registers, 108 cells more
than release 2.0 and the same registers: the flag, two phase flops and 32
read data flops take the place of the phase, the request and the 32
response data flops, and 32 gates clear the read data on an error.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it checks
   * - run axi_core_reset (top-level testbench, called at the end of the
       resets run)
     - core_rst_n falls in the middle of every core_clk cycle from the
       acceptance of an access to its response and is held 16 cycles, with
       the response's ready high and held low: a read of EST_CONFIG, a write
       of METRIC_LEVEL, misaligned and unmapped reads and writes, and writes
       whose halves are accepted 3 cycles apart in either order. SLVERR and
       read data 0 wherever the response was not yet valid, valid within 4
       core_clk edges of the assertion; an unchanged response where it was
       valid; a half-accepted write performed after the release; exactly
       one response per access; the bus working after every release
   * - ``make bench-release-2-0`` (CI)
     - the release 2.0 RTL, kept as a patch, fails axi_core_reset: a read of
       EST_CONFIG with core_rst_n in core_clk cycle 5 after its acceptance
       is answered OKAY with 00081235
   * - ``make unit-axi-split``, ``unit-axi-split-bad`` (CI)
     - the engine with the register file and both reset synchronizers,
       beside a copy whose flag falls one ctl_clk edge early; every register
       on which the two disagree after that edge takes either copy's value,
       in every combination (116 cases, 80 with registers split): exactly
       one response, SLVERR and data 0 after the split edge, req low after
       the response and after the release, the bus working. Refused: the
       slave of 5b36f07 (req high after the release with no new access), a
       copy without the answered guard (two responses) and one without the
       answered term of the request (req high after the response)
   * - ``make reset-x``, ``reset-x-bad`` (make signoff)
     - the four-state run on the RTL and on the hand-off netlist, and a copy
       of the hand-off netlist whose bvalid flop takes its own output, which
       leaves bvalid unknown and fails

Results: axi_core_reset passes on the released RTL. With the response ready
high, a write of METRIC_LEVEL whose address leads its data by 3 cycles is
performed after the release for an assertion in cycles 0 to 5, refused in 6
to 11 and keeps its response in 12 and 13; with the data leading by 2,
performed in 0 to 3, refused in 4 to 9, kept in 10 and 11. The latest
SLVERR comes at the fourth core_clk edge after the assertion.

The latency report from random start 2 failed on its first run: the
engine's request flop came up set with ack low, and the register file took
that access on the first edge, before its synchronous reset, so two request
assertions fired although the latency passed. The bench now turns the RTL's
assertions on at the fourth core_clk edge, after the resets have taken
hold.

The copy of survivor 106 (a write issued outside the idle phase), which the
control unit bench refused in release 2.0 with a write during a read, now
stalls every write in the setup phase, and only the bench's watchdog
stopped it. The bench now fails a read or write not answered in 200
ctl_clk cycles with a line of its own, which ``make unit-survivors``
requires.

The model arc check refused the first full run on this layout: chains 0 and
8 now begin on the first stages of the two reset synchronizers, whose scan
data passes a multiplexer that case analysis on scan_en holds on its
functional input, so scan_in[0] and scan_in[8] have no arcs in func and the
check's fixed list did not name them. The check now follows each scan input
through buffers in the netlist and takes it as untimed only where every
load is such a multiplexer (``make test-model-arcs-untimed`` refuses the
tables with the multiplexers renamed).

The kept patches of revision 0x03 and release 2.0 are now compared with
``rtl/`` of their commits after patching. The revision 0x03 patch, written
before the fix, had still applied and given a copy with the fixed slave.

Layout
------

The flow of release 2.0 ran unchanged on the new netlist.

.. list-table:: Release 2.0 against release 2.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
     - From
   * - placed standard cells
     - 56,780 (1,615 spare)
     - 56,759 (1,634 spare)
     - signoff size
   * - synthesized cells, registers
     - 52,554, 9,872
     - 52,662, 9,872
     - synthesis
   * - setup, func at SS
     - +28.6 ps
     - +33.4 ps
     - signoff slack
   * - hold, worst at FF
     - +7.0 ps
     - +6.3 ps
     - signoff slack
   * - core_clk insertion / skew, SS
     - 288.9 / 51.3 ps
     - 263.5 / 34.8 ps
     - make clock-report
   * - clock slew, worst tree pin at SS
     - 49.9 ps
     - 53.8 ps
     - make clock-slew
   * - lane spread, worst
     - 1.4 ps
     - 0.7 ps
     - make lane-skew
   * - SLVT share
     - 9.1%
     - 8.5%
     - make vt-share
   * - power, workload at TT
     - 104.1 mW
     - 104.0 mW
     - signoff power
   * - static IR drop at SS, VDD / VSS
     - 0.85% / 0.83%
     - 0.80% / 0.79%
     - signoff ir
   * - utilization with / without spares
     - 57.8% / 57.2%
     - 57.8% / 57.2%
     - make vt-share, spares-list
   * - spare clusters (register file and estimation control mask
       clusters), cells, flops
     - 93 (8, 9), 1,615, 110
     - 94 (6, 12), 1,634, 112
     - make spares-list
   * - largest register to cluster: uniform, register file, estimation
       control
     - 17.88, 11.14, 13.59 um
     - 17.99, 14.07, 12.67 um
     - make spares-reach
   * - wire length, vias
     - 354,565 um, 553,894
     - 341,327 um, 549,441
     - signoff routing

The greedy cover of the mask clusters follows the placement of the
registers, so it now takes 6 clusters for the register file and 12 for the
estimation control. The scan chains hold 9,984 flops: 1,057 on core_clk
chains 0, 2 and 5, 1,058 on chains 1, 3, 4, 6 and 7 (the 112 spare flops
among them), 155 on ctl_clk and 342 on each lane chain. Chains 0 and 8
begin on the first stages of the reset synchronizers. The core_clk
insertion fell back to 263.5 ps, below the 288.9 ps of release 2.0 and
near the 258.0 ps of release 1.4, with the same spare flops as sinks; the
rise of release 2.0 was not traced, and neither was this fall. The worst
clock pin slew is 53.8 ps at SS, on two rx_fclk1 branch buffers
(clkbuf_1_6_0_rx_fclk1 and clkbuf_1_7_0_rx_fclk1), against 49.9 ps at the
core_clk root in release 2.0.

The new flag's asynchronous clear is timed like the readies': its removal
check from the core reset synchronizer holds by 12.7 ps at FF, the
least removal slack of the layout.
Sign-off
--------

``make release`` ran the sign-off command once, with ``--release`` and 12
threads; the report gives the release flag set and nothing left out::

   PASS  lock         2 of 2 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       17 of 17 items passed
   figures: bench_update_cycles=6619 bench_corrector_msps=1125 synth_cells=52650
     die_area_um2=31750 core_area_um2=30200 cell_area_um2=8875.7 wire_length_um=3.4133e+05
     power_mw=103.97 period_ns=0.8889 setup_slack_ns=0.033353 hold_slack_ns=0.006293
     timed_endpoints=41528 exceptions=14 excepted_endpoints=744 max_delays_ns=0.8889
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(nine of the 29 check lines are shown; the other twenty passed as well).
The worst setup path runs inside the correlator (delay_q[2][17] to a lane's
rows_re_q[0][17]) at SS, the worst hold path from s_axi_wdata[16] to its AXI
register at FF. Coverage of the release run: lines 100%, branches 99.66%.
Mutants: 93.3% of all caught and 95% of control, with the survivors of
release 1.1 (15, 27 and 90). The rtl check rests 92 of 30,669 compare
points (the high slices of the solver's multiplier) on 20,000 random
cycles, and the DRC deck ran on 66 of the die's 330 windows, with 32,613
markers in 15 rules that stock blocks break too, not judged. The record check compared the figures with
``runs/signoff.csv``, which ``make signoff-record`` wrote on a clean clone of
b1c8933, and the routed DEF and netlist of the release build are byte for
byte those of that run and of the working build (DEF sha256
f9071a8ddf3187bb...).

Every project script of ``make signoff`` then passed on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make equivalence-final``
     - EQUIVALENT (exit 0), the final netlist against the RTL, scan_en held
       at 0
   * - ``make scan-shift-final``
     - SCAN SHIFT PASS, 13 chains, 9,984 flops
   * - ``make own-checks``
     - 6 passed: lane skew (0.7 ps worst), clock report (core_clk 263.5 /
       34.8 ps at SS), clock slew (53.8 ps at SS), SLVT share (8.5%),
       four-state reset check on the RTL and the hand-off netlist, latency
       (11 cycles)
   * - ``make reset-x-bad``
     - the hand-off netlist with bvalid fed back refused: bvalid unknown in
       64 of 64 cycles
   * - ``make check-views``, ``check-handoff-sdc``, ``check-model-arcs``,
       ``test-model-arcs-untimed``
     - pass; model arcs within 3.44 ps of the layout in both modes at SS and
       FF, scan_in[0] and scan_in[8] untimed in func by their scan
       multiplexers; the renamed multiplexers refused
   * - ``make grid-trial``, ``pin-table-compare``, ``pin-table-compare-bad``
     - pass; 285 shapes of 247 pins equal to release 1.4; a moved pin
       refused
   * - ``make spares-check``, ``spares-list``, ``spares-reach``,
       ``spares-kept`` and their bad inputs
     - 94 clusters and 1,634 spare cells as planned, placed, locked and
       kept; every register of the two units within 20 um of a mask
       cluster; each faulty copy refused

CI passed on a clean clone of e41bb0a: 32 steps, 0 failed, in 1,084 s on
four pinned cores, whose neighbours ran the release's project scripts, and
on a clean clone of 2e00050, which changes documents alone, in 1,235 s with
nothing else running, 35 s over the 20-minute aim. An
earlier CI run on 8aa5f86 failed unit-survivors, whose bad copy no longer
matched the rewritten engine; that is mended in e41bb0a.

What was not run
----------------

* No split of a metastable value that resolves after the edge is modelled;
  the split bench gives each register one clean value just after the edge.
* The readies fall with core_rst_n through their asynchronous clear, as
  the Resets section asks. An edge close to that fall can let the master
  see a transfer accepted that the engine did not take, or take a half of a
  write that the master thinks refused; a probe of the split bench showed
  such a write left without a response. That behaviour predates this
  release and is not changed by it.
* The answered term of the setup phase guards a setup edge with ack high,
  which the register file never gives, so no bench reaches it.
