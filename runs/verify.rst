Testbench coverage and mutants
==============================

The sign-off bench is the top-level testbench with its ten runs. This record
covers one round of work on it: the coverage that its runs reach, and the
mutants that survived the run before it. Every figure comes from the
sign-off command at three threads. The figures before are from the bench as
committed at a395530, by ``make verify-coverage`` for coverage and by
``make signoff-function`` for mutants and run times. The figures after are
from the working tree at 6ddad51 with the bench, its vectors and the
coverage exclusion uncommitted:

.. code-block:: sh

   make bench-cases
   make verify-coverage
   make verify-mutants

Coverage
--------

Coverage already stood above the bar of 90% of lines and branches before
this round. The new stimulus reaches the arm that is dropped when run clears
before the first tx_valid beat, and the launch that continues the kept
antenna when run is set again (discards). A new review block sends a
transmit reference that alternates in sign against a constant receive
sample. Every even lag then correlates to exactly zero and c[-1] is a
negative power of two on the imaginary axis, which reaches the solver's
conjugate of a -2^23 mantissa and the adder's zero operand. The default arm
of the sequencer's state case is excluded, because the state takes only its
six enumerated codes from reset on.

=========  ====================  ====================
Measure    Before                After
=========  ====================  ====================
Lines      99.21% (1375 / 1386)  100% (1383 / 1383)
Branches   97.27% (535 / 550)    98.18% (538 / 548)
=========  ====================  ====================

The uncovered points, by module, as coverage/uncovered.txt lists them:

=========================  ======  =====  ============================================
Module                     Before  After  Points still open after
=========================  ======  =====  ============================================
wiq_estimation_control     8       5      iteration count at 255, each discard counter
                                          at 255
wiq_solver                 3       2      a step shifted out entirely, a load cycle
                                          that waits
wiq_axi_slave              2       2      the setup phase while the acknowledge of the
                                          previous access is still high, in reset or not
wiq_capture_sequencer      1       1      the beat counter at 4095
wiq_float_add              1       0
every other module         0       0
=========================  ======  =====  ============================================

The counters at 255 and 4095 need hundreds of blocks or a capture that
waits thousands of beats for its lane, far beyond the time that the bench is
allowed, so they stay open. They are reachable, and are therefore not
excluded. The two solver points (a g so small that its step is shifted out
to 0 or -1, and a load cycle in which the operation pipeline stalls) and the
two AXI points, which need the engine's setup phase to meet a late
acknowledge, were not attempted in this round.

Mutants
-------

The run before this round caught 27 of 30 mutants drawn over all modules
and 18 of 20 in control logic. Five survived, and each got a test from the
specification, except the solver's pivot row, which no input can change.
The draw is the same before and after, because the RTL did not change.

============  ======================  ======================
Draw          Before                  After
============  ======================  ======================
All modules   27 of 30 (bar 85%)      29 of 30 (bar 85%)
Control       18 of 20 (bar 70%)      20 of 20 (bar 70%)
============  ======================  ======================

The one survivor after this round is the pivot row below. The mutants run
reported it as::

   survivor 27 (all): rtl/wiq_solver.sv:902: u_estimator.u_solver.best_row[1]
   stuck at 1 in 'best_row == 3'(n)'

Each new check was first seen to fail on a copy of the RTL with its fault
edited into it, run with the simulator outside sign-off: lock after one
sample in every lane, bit 0 of the read pointer cleared towards every write
side, the converged flag rewritten by every block, and saturation removed
from the update. The first version of the FIFO test also failed on the
correct RTL, because the lane drivers waited for core_clk edges and so
stopped with it. Its exact count of eight samples then found a ninth where a
drop was due, and the drivers now keep their own time while core_clk is
stopped. The pivot row mutant, edited in the same way, passed every run,
as the reasoning below expects.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Test that now catches it
   * - rtl/wiq_solver.sv:674, the positive saturation of tap 2's wq gives
       the wrapped difference
     - review: the two saturation blocks now take an image through a
       six-tap filter whose ideal taps lie beyond full scale. Every part of
       every tap starts at the edge towards which the update steps, so each
       saturates, at one edge in the first block and at the other in the
       second (Reference model, Update)
   * - rtl/wiq_sync.sv:13, bit 0 of lane 3's read pointer seen by the
       write side stuck at 0, so the FIFO is full one sample early
     - lanes: every lane is released aligned, one sample is read, and then
       core_clk stops while the lanes run on. The next eight samples must
       leave in order once core_clk restarts, the ninth must be missing, and
       every overflow bit must be set (Interface, Overflow)
   * - rtl/wiq_estimation_control.sv:250, the converged flag rewritten by
       every block
     - every estimation run: the converged and limit flags are checked at
       each arm. review: after antenna 2 converges, the loop cycles back to
       it alone, and a transmit gap discard must leave its converged flag
       set (Interface, EST_STATUS)
   * - rtl/wiq_lane_capture.sv:77, lock after one complete sample
     - lanereset and lanes: each lane is released with its clock stopped,
       then sends idle cycles and two samples to lock on, and its first
       output must come from the third (Interface, Alignment and lock)
   * - rtl/wiq_solver.sv:902, bit 1 of the pivot row stuck at 1 where it is
       compared with row 0
     - none. The pivot search probes rows k to T - 1 and takes row k first,
       so the pivot row is 0 only at k = 0, where the swap writes row 0 with
       its own entry. The mutant then changes nothing, and the sign-off
       command's own proof does not decide it within its time. A property
       check on the solver (make solver-pivot-proof) proves the invariant
       behind it: see Pivot row proof below

Pivot row proof
---------------

No test can catch an equivalent mutant, so the invariant that makes the
pivot-row survivor equivalent is proved instead. Whenever the solver is in
ST_CHECK and the row order update can fire, the pivot row is row k or
below, so row 0 is named only at k = 0. The multiplier, adder and
reciprocal unit are replaced by free outputs, the register file reads are
free values and every input of the solver is free, which only adds
behaviour, so the result holds for every input sequence after the first
reset. ABC's pdr proved it with twelve auxiliary claims in 3 s, and
k-induction on z3 in 1 s, at TAPS 3 and also at TAPS 4 to 6 (make
solver-pivot-proof, solver-pivot-proof-taps). In the same run a cover
search on yices reached the swap in the first and last columns and with a
row below the pivot. The proof fails with a counterexample when the first
row probed no longer replaces the best row (make solver-pivot-proof-bad).
The times and this line are from the run on the RTL of commit 5ed14a9::

   failed assertion wiq_solver.\u_pivot_props.pivot_row_at_or_below_k at wiq_solver_pivot_props.sv:47.7-47.55 step 84

The step from the invariant to the mutant changing nothing rests on the
reading of the row order update above, where the mutated compare is used
only under that condition; the mutant itself was not checked against the
original by the proof. The proof runs outside CI and outside sign-off,
whose mutant check still lists the survivor.

Run time
--------

The new checks add 21 us of simulated time to the runs, mostly the two
review blocks. The wall times were taken while the layout flow ran beside
the bench, so they vary with the load. The workload run, which did not
change, took 2.3 times as long in the second run.

==========  ========================  =========================
Run         Before (simulated, wall)  After (simulated, wall)
==========  ========================  =========================
workload    59 us, 0.55 s             59 us, 1.26 s
capacity    5 us, 0.06 s              5 us, 0.07 s
axi         2 us, 0.01 s              2 us, 0.02 s
resets      29 us, 0.26 s             29 us, 0.54 s
lanes       11 us, 0.09 s             12 us, 0.19 s
schedule    8 us, 0.07 s              8 us, 0.12 s
lanereset   15 us, 0.17 s             16 us, 0.17 s
discards    52 us, 0.42 s             53 us, 1.14 s
subband     60 us, 0.45 s             60 us, 1.05 s
review      122 us, 1.12 s            140 us, 2.48 s
all runs    363 us, 3.2 s             384 us, 7.0 s
==========  ========================  =========================

The sign-off bench check of the coverage runs, with its build at three
threads, took 72 s before and 94 s after under that load.
Gate-level simulation was not run in this round.
