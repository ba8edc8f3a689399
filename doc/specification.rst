Wasaga-IQC specification
========================

Wasaga-IQC is the receive IQ-mismatch and image corrector of the SBFD handset
modem. In subband full duplex the modem's own uplink leaks into the receiver,
and receive IQ imbalance folds that leakage onto the mirror downlink tones.
The block removes that image for all four receive antennas. It is one flat
level, ``wasaga_iqc``, built in ASAP7 for core_clk at 1.125 GHz and handed to
chip integration as a partition.

Design
------

Four receive lanes enter on the west edge, each with its own forwarded clock,
and deliver 245.76 Msps of 16-bit I/Q per antenna into an asynchronous FIFO.
A scheduler reads the FIFOs one sample per core_clk cycle, interleaving the
antennas, and a widely-linear corrector adds a complex filter on the conjugate
stream with coefficients of its own for every antenna. The corrected stream
leaves on the east edge towards the OFDM demodulator.

Beside this main path an estimation loop works on one antenna at a time. It
captures 2,048 samples of the transmit reference, of the raw receive stream
and of the corrected residual, correlates them, solves a small least-squares
system and updates that antenna's coefficients. The loop repeats with fresh
blocks until the residual image falls below a programmed level or an
iteration limit is reached.

Units
-----

The tap count T sets the size of the block. It is planned at 4 and accepted
from 3 to 6 (the package parameter ``TAPS``). Every unit works at every T in
that range. The final value is set when the first synthesis has been counted,
to come nearest to 50,000 cells as placed without padding and without cutting
function. The first synthesis gave 60,198 cells at T = 3 and 71,395 at T = 4,
so T is 3 (Synthesis at each tap count, run record). The sizes below are the
plan's at T = 4; the measured sizes are under Size against the plan.

.. list-table::
   :header-rows: 1
   :widths: 18 14 44 24

   * - Unit
     - Clock
     - Function
     - Planned size at T = 4
   * - Lane capture (x4)
     - rx_fclkN
     - DDR capture of eight data bits and the frame bit, frame alignment,
       assembly of 32-bit samples
     - 20 capture flops, 60 flops of assembly
   * - Lane FIFO (x4)
     - rx_fclkN to core_clk
     - 8 x 32 bits in flops (8 x 33 from revision 0x04), Gray pointers,
       two-flop synchronizers
     - 300 flops
   * - Scheduler
     - core_clk
     - round-robin read of the lanes, skipping a lane that cannot deliver
     - small
   * - Corrector
     - core_clk
     - per-antenna histories, per-antenna coefficients, T complex taps on the
       conjugate stream, direct path, rounding and saturation
     - 16 real 16 x 16 products, about 20,000 cells
   * - Capture sequencer
     - core_clk
     - selects the antenna under estimation and fills the three buffers
     - small
   * - Buffers (x3)
     - core_clk
     - transmit reference, raw receive and residual, 2,048 samples each as
       1,024 words of two samples in four 256 x 64 SRAMs
     - 12 fakeram_256x64
   * - Correlation array
     - core_clk
     - T complex MAC lanes, three passes over a block
     - 16 real products, about 15,000 cells
   * - Solver
     - core_clk
     - normal equations, Gaussian elimination with partial pivoting, block
       floating point, one complex multiplier and one reciprocal unit
     - about 4,000 cells
   * - Update and convergence
     - core_clk
     - coefficient update, residual metric, iteration control
     - small
   * - Register file
     - core_clk
     - configuration, status, coefficient access and counters
     - about 1,500 cells
   * - AXI4-Lite slave
     - ctl_clk
     - protocol engine, one outstanding read and one outstanding write
     - about 1,000 cells

The correlation array keeps T lanes at every T, so three passes always cover
the 3T - 1 correlations. The buffers, the correlation array and the solver
each have a clock gate of their own and are stopped between updates.

Size against the plan
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has 52,317 standard cells as synthesized and 54,809 as placed in
the final layout, at T = 3, against about 50,000 planned and 66,287 placed in
release 1.0. The table gives each unit's cells as ``make unit-cells``
attributes them. Registers, SRAMs and clock gates keep their hierarchical
names; every other gate belongs to the unit whose registers, SRAM pins or
output ports it reaches first, forward through unnamed logic. Hold and repair
buffers therefore count with the unit they feed, and the clock tree, port
buffers and tie cells stand in rows of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 11 11 11 11 11 27

   * - Unit
     - Planned at T = 4
     - 1.0 synthesized
     - 1.0 placed
     - 1.1 synthesized
     - 1.1 placed
     - Reason for the difference
   * - Lane capture (x4)
     - 80 flops a lane
     - 425
     - 545
     - 432
     - 503
     - 57 flops a lane: both edges of nine inputs, frame alignment and
       assembly
   * - Lane FIFO (x4)
     - 300 flops a lane
     - 3,777
     - 4,029
     - 3,767
     - 3,919
     - 298 flops a lane as planned, with the read multiplexer and pointer
       logic
   * - Scheduler
     - small
     - 616
     - 648
     - 616
     - 636
     -
   * - Corrector
     - about 20,000
     - 12,929
     - 13,685
     - 12,922
     - 13,253
     - 12 products at T = 3, where the plan's 16 products at T = 4 scale to
       about 15,000
   * - Capture sequencer
     - small
     - 660
     - 819
     - 657
     - 691
     -
   * - Buffers (x3)
     - 12 SRAMs
     - 3,507
     - 4,695
     - 3,747
     - 4,248
     - the plan counted the SRAMs alone; the wrappers hold the word packing,
       read registers and address counters, and in release 1.1 the solver's
       entry port
   * - Correlation array
     - about 15,000
     - 14,920
     - 15,484
     - 14,894
     - 15,047
     - the plan counted the products; each lane also holds a 48-bit complex
       accumulator, and the array registers the 2T - 1 correlations and the
       reference power
   * - Solver
     - about 4,000
     - 19,765
     - 21,101
     - 11,693
     - 11,853
     - release 1.0 kept its entries in flops (6,001 cells with their
       multiplexers); release 1.1 keeps them in the residual buffer, and its
       multiplier (4,198), normalizers (1,668) and sequencer (2,844) take the
       most (Solver cells by part and the storage schemes, run record)
   * - Update and convergence
     - small
     - 1,711
     - 2,092
     - 1,649
     - 1,703
     -
   * - Register file
     - about 1,500
     - 1,353
     - 1,432
     - 1,333
     - 1,355
     -
   * - AXI4-Lite slave
     - about 1,000
     - 503
     - 677
     - 514
     - 570
     - one outstanding access each way needs less than planned
   * - Resets and top-level registers
     -
     - 76
     - 254
     - 76
     - 173
     -
   * - Clock tree
     -
     - 0
     - 481
     - 0
     - 559
     - added by the layout
   * - Port buffers and tie cells
     -
     - 17
     - 297
     - 17
     - 299
     - added by the layout, and the constants on the unused outputs
   * - Cells without a load
     -
     - 0
     - 48
     - 0
     - 0
     - release 1.0 left them behind repair and the lane capture buffers;
       release 1.1 removes them
   * - Total
     - about 50,000
     - 60,259
     - 66,287
     - 52,317
     - 54,809
     -

The size table of release 1.0 was the reason to reopen the RTL: its solver
held 21,101 placed cells against about 4,000 planned, because its entries sat
in flops, and the layout added 6,028 cells, 2,633 of them hold buffers and
2,683 repair buffers. Release 1.1 moved the entries into the residual
buffer's SRAMs (Solver storage and schedule) and fixed the layout's added
cells at their causes (Cells that the layout adds, run record), which left
3,293 more placed cells than synthesized ones in its first cut (commit
0fe3f1f), 610 over its target of at most 55,000 placed cells. A third attempt
took the rest at its causes (Cells that the layout adds, run record, Third
attempt): setup repair after the tree sizes cells and adds no buffers, hold
repair takes the kit's hold cells, and the scan enable tree has half as many
leaves. Above the 52,317 synthesized cells the layout now adds 2,547 and
takes out 55 (``make unit-cells``): 824 slew and capacitance buffers of
design repair on the placement, 549 buffers of the clock trees, 395 hold
buffers, 188 setup repair buffers, the 163 buffers of the scan enable tree
and 230 buffers of the functional and scan ports; the rest are tie cells,
the scan multiplexers and inverters of the reset flops and the delay cells
of ctl_clk. The outline is the one derived for the first cut (Outline).

At the planned T = 4, release 1.0 synthesized to 71,230 cells. The solver
is still over its planned 4,000 cells, because the plan sized it for one
complex multiplier and counted no normalizers, sequencer or registers, and
the correlation array is over its plan, because the plan counted its
products alone. The plan gave no cell count for the buffers' wrappers or
for the units it called small. Nothing was padded or cut. T = 3 remains the
tap count nearest to 50,000, since every larger T adds cells (Synthesis at
each tap count).

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Rate and format
   * - Lane pins to lane FIFO
     - 245.76 Msps per lane, four 8-bit beats a sample on rx_fclkN
       (Interface, Receive lanes)
   * - Lane FIFOs to corrector
     - one 32-bit sample per core_clk cycle at most, 983.04 Msps in all
       against 1,125 Msps of capacity
   * - Corrector to output pins
     - one sample with its antenna tag per cycle in which a sample was read
   * - Transmit reference to buffer
     - one 32-bit sample per tx_valid beat, registered at the south pins
   * - Issue register and corrector output to buffers
     - the samples of the antenna under estimation, two per 64-bit word
   * - Buffers to correlation array
     - one sample per cycle from each buffer that a pass reads
   * - Solver to corrector
     - T new coefficients of one antenna, written in one cycle

The FIFOs therefore stay nearly empty in normal running. A cycle with nothing
to read gives a cycle with out_valid low 10 cycles later.

Corrector
---------

Function
~~~~~~~~

For a sample x[n] of antenna a the corrector computes

.. math::

   y[n] = x[n] + \sum_{k=0}^{T-1} w_a[k]\,\overline{x[n-k]}

where x[n-k] is the k-th previous sample of the same antenna. The direct
path takes the newest sample. A delayed direct path would let a sample leave
only with the next sample of its antenna, which arrives four or more cycles
later and breaks the latency limit (Design review, R1). With every w_a[k] at
zero the corrector is a fixed delay and each output equals its input.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Quantity
     - Format
     - Bits
   * - Sample x, output y
     - 16-bit I and 16-bit Q, two's complement, integer
     - I in 31:16, Q in 15:0
   * - Coefficient w
     - 16-bit wi and 16-bit wq, two's complement, 15 fraction bits
     - wi in 31:16, wq in 15:0

Arithmetic
~~~~~~~~~~

With x = xi + j xq and w = wi + j wq, each tap adds the products of
w conj(x):

.. math::

   S_{re} \leftarrow S_{re} + w_i x_i + w_q x_q, \qquad
   S_{im} \leftarrow S_{im} + w_q x_i - w_i x_q

Each sum starts from the direct path shifted to the coefficient scale
(S_re = xi 2^15, S_im = xq 2^15) and is kept exact. Each output component is
then rounded half up and saturated:

.. math::

   y = \mathrm{sat}_{16}\left(\left\lfloor (S + 2^{14}) / 2^{15} \right\rfloor\right)

where sat16 clamps to the range -32768 to 32767. The RTL matches the
Reference model, Corrector bit for bit.

Histories and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna has a history of its T - 1 previous samples, 4(T - 1) samples in
all. An antenna's history shifts only when a sample of that antenna is read,
so no gap ever enters a history and a stopped lane never holds up the others.
The history of an antenna is held at zero while its lane is not ready
(Resets, Lane hold).

The coefficients are 4 x T registers of 32 bits in the corrector, zero after
reset. Software writes one tap at a time through the register file. The
estimation loop writes all T taps of one antenna in one cycle, so that no
output sample mixes old and new taps of an antenna. Where both write the
same tap in one cycle, the loop's value is kept (Interface, Concurrent
requests).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The corrector latency is counted from the core_clk edge that loads a sample
into the read register (the FIFO read) to the edge that loads the output
register at the pins with the output for which that sample is the newest.
The limit is 11 cycles, set by the demodulator's symbol timing, so the output
register is loaded exactly 10 edges after the read register. Every read is
followed by one output, with the same antenna tag, 10 edges later. The stage
budget has no spare stage, so the products stay in carry-save form until one
carry-propagate add, and the history and coefficient selects by antenna are
registered in the issue stage.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - FIFO read and read mux into the read register (issue valid, antenna
       and data)
   * - 2
     - issue into the delay line, history and coefficient selects registered
   * - 3
     - operand registers, conjugate
   * - 4 to 7
     - partial products of all 4T real products and carry-save reduction of
       each output component
   * - 8
     - carry-propagate add
   * - 9
     - direct path, rounding and saturation
   * - 10
     - transport towards the east edge
   * - 11
     - output register at the pins

The latency cannot be seen at the ports, because lane capture, assembly and
synchronizers add four or more cycles before the read. It is held by an
assertion in the RTL that ties each output to the read of its newest sample,
active in every bench run, and it is reported by the latency report
(``make latency``).

Estimation loop
---------------

Capture
~~~~~~~

The loop runs while the run bit of the estimation control register is set
(Interface, Register map). For the antenna under estimation a, the sequencer
arms and waits for the next tx_valid beat, which is the first of 2,048
transmit reference samples t. t[0] is the first beat registered at the pins
at or after the core_clk edge at which the loop arms (EST_STATUS phase 1).
The capture of x and e starts with the first sample of antenna a that is
read after tx_offset further tx_valid beats have passed, so that t leads x
by tx_offset samples. x[0] is the first sample of antenna a loaded into the
read register at an edge after the one that registers beat tx_offset at the
pins, t[0] being beat 0. x is the sample in the read register and e is the
corrector output of the same sample, taken 10 cycles later. 2,048 samples of
each are written.

Each buffer word holds two samples, sample 2i in bits 31:0 and sample 2i + 1
in bits 63:32, and is written when its second sample arrives. Word address w
selects SRAM w[9:8] of the buffer and row w[7:0].

Correlations
~~~~~~~~~~~~

Over the captured block, with every index from 0 to 2047, the correlation
array forms

.. math::

   c[m] = \sum_n t[n]\,\overline{x[n-m]}, \quad m = -(T-1) \ldots T-1

.. math::

   p[l] = \sum_n t[n-l]\,e[n], \quad l = 0 \ldots T-1

.. math::

   c_{tt} = \sum_n |t[n]|^2

where each sum runs over the n for which both indices lie in the block. The
accumulators have 48 bits for each real part, which cannot wrap over 2,048
products of 16-bit operands. The first pass forms c[0] to c[T-1] and c_tt,
the second c[-1] to c[-(T-1)], and the third p[0] to p[T-1]. Each pass
streams the block at one sample per cycle and takes about 2,100 cycles.

Solve
~~~~~

With R[l][k] = c[k - l], the least-squares step g solves the normal
equations with diagonal loading

.. math::

   (R^H R + \delta^2 c_{tt}^2 I)\, g = R^H p

where delta = 2^-delta_shift is programmed. R is a cross-correlation, not a
covariance. Depending on the phase of the uplink leakage it can be indefinite,
and a real positive loading added to R itself can then move an eigenvalue
onto zero and make the loop diverge (Design review, S1). R^H R is Hermitian
and positive semidefinite for every leakage phase, so the loaded system is
positive definite with every eigenvalue at least delta^2 c_tt^2. The loading
keeps the step bounded when the uplink fills only a subband and R alone has a
condition number of 10^4 or more (Design review, R3). The squared condition
number that the normal equations bring is carried by the block floating
point of the solver.

The solver forms the T x T system, eliminates with partial pivoting and
substitutes back, all in block floating point with 24-bit mantissas. Its
numerics, including the normalization, the reciprocal and the order of every
sum, are given in Reference model, Solver arithmetic and Solve, and the RTL
matches them bit for bit.

Solver storage and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver keeps its entries (A, b, c, p, c_tt, and later the reciprocals of
the pivots and the solution) in SRAMs 0 to 2 of the residual buffer. The
residual buffer is idle from the end of the third correlation pass to the
commit, because the loop runs capture, correlation, solve and decision in
turn and no buffer is visible to software. The buffer's clock gate is
enabled from the start of the solve to its end, and its chip enables are
raised in every access cycle of the solve. Entry n is word n of all three
SRAMs, written alike, with the value in bits 58 to 0 as re, im and e.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Entries
     - Words
     - Notes
   * - A[r][c]
     - rT + c
     - the metric's two temporaries use words 0 and 1 before A is built
   * - b[r], then g[r]
     - T^2 + r
     -
   * - c[m], m = -(T - 1) to T - 1
     - T^2 + 2T - 1 + m
     - the reciprocal of pivot k replaces c[k - (T - 1)] once A is built
   * - p[l]
     - T^2 + 3T - 1 + l
     -
   * - c_tt
     - T^2 + 4T - 1
     -

An operation issues in every second cycle at most. In the cycle after its
issue one request reads x from SRAM 0, y from SRAM 1 and the accumulator z
(the destination's present value) from SRAM 2, each at its own word, and
the data returns three cycles after the request. z is carried beside the
operation to the adder and cleared, before any arithmetic, when the
operation is the first term of a sum, so the unknown value of a word never
written reaches no register. The multiplier forms the real part and then
the imaginary part of one complex 24 x 25 product on the same six slices,
with exact integer products and sums. A product is written ten cycles
after its issue and a sum fourteen. Writes fall in issue cycles and read
requests in the others, so no SRAM sees a read and a write in one cycle. A
product that would take the write cycle of an earlier sum waits one slot.

A destination is pending from its issue until its write is requested, and
an operation waits while any word that it reads or writes is pending. The
write request reaches the array one edge before a read requested in the
next cycle, so a dependent operation may issue in the cycle of the write
request. This covers the reciprocal of a pivot used at once as the factor's
y, a pivot probe of a word just written and the update's read of the last
solution entry. The reciprocal is pending from the issue of its division
until the divider finishes, and the pivot check waits until no operation
is in flight. The order of operations and of every sum is that of the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Solve, start to done, largest commit case
     - T = 3
     - T = 4
     - T = 5
     - T = 6
   * - Cycles
     - 431
     - 673
     - 1,001
     - 1,429

The cycles are the largest of the 57 commit cases of the solver's unit bench
at each tap count (``make unit-solver``). Each dependent step waits for the
read latency, so the solve is bound by its chain of dependent steps more
than by the operand rate.

Discards
~~~~~~~~

A block is discarded with no solve and no commit, counted in the discard
register of its cause, and counted as an iteration, when the condition below
holds. It is counted once, under the cause raised first, and under lane where
lane and tx_gap rise in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cause
     - Condition
   * - ctt
     - c_tt[47:16] is below the c_tt floor (an idle uplink)
   * - tx_gap
     - more than tx_gap_max cycles pass without a tx_valid beat (two beats
       more than tx_gap_max + 1 cycles apart) from t[0] until t is complete
       and beat tx_offset, which opens the capture of x, has arrived. A gap
       after both has no effect. With tx_offset of 2,048 or more, this also
       ends a block whose reference stops after t, which would otherwise
       keep the loop busy
   * - pivot
     - a pivot is zero, or the size of a later pivot, with its exponent raised
       by pivot_shift, is below the size of the first pivot
   * - lane
     - the lane of antenna a is not ready at any time during the capture, or
       no sample of antenna a is read for lane_timeout cycles during the
       capture (counted from the arm and from each sample of antenna a), or
       the raw capture takes a sample that carries the gap mark (Release
       2.0, Gap mark)

The first two checks are made before the solve and the lane check during the
capture. Along the directions that a subband uplink does not excite, the
pivots of the loaded system fall to about delta^2 c_tt^2, so pivot_shift must
be set with delta_shift in mind (Reference model, Solve). The reset values
(delta_shift 4, mu_shift 3, pivot_shift 12) were chosen by that study: the
earlier choice of 8, 1 and 12 discarded every block of a subband uplink and
let the image over the full band grow (Modelling study of the solver loading,
Subband uplink). The lane
discard keeps a lane that stops or is disabled from holding up the
estimation of every antenna (Design review, S2).

Update and metric
~~~~~~~~~~~~~~~~~

For every block that passes the c_tt and tx_gap checks the metric is computed
before the solve:

.. math::

   \mathrm{metric} = \frac{\sum_l |p[l]|^2}{c_{tt}^2}

as an unsigned number with 24 fraction bits, clamped to 32 bits. If the
metric is below the programmed level, the block is not solved or committed
and the antenna is marked converged. Otherwise the solve gives g and the
update is

.. math::

   w_a[k] \leftarrow \mathrm{sat}_{16}(w_a[k] - \mu\, g[k])

with mu = 2^-mu_shift, each real part saturated at the edges of its format.
All T taps are committed in one cycle. The conversion of g to the coefficient
scale and the metric arithmetic are given in Reference model, Update and
Metric.

Iteration control
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Action
   * - run set after reset or a restart
     - start at first_antenna, or at the next antenna in antenna_mask after
       it, with the iteration count at 0
   * - block finished
     - the iteration count rises, whether the block was committed, discarded
       or converged
   * - metric below level, or iteration count at or above max_iterations
     - the antenna is marked converged or at its limit, and the loop moves to
       the next antenna in antenna_mask (wrapping) if cycle is set, else
       stops with run still set. A limit lowered during a pass thus ends it
       at the next block. A converged block sets converged alone, also when
       it reaches max_iterations
   * - antenna_mask written while a block runs, dropping its antenna
     - the block finishes. The next arm goes to the next antenna of the new
       mask, with the iteration count at 0, when cycle is set, and the loop
       stays idle otherwise
   * - run cleared
     - a block whose capture has started is finished and may commit, an arm
       that has seen no tx_valid beat is dropped and not counted, and the
       loop then goes idle and keeps antenna, iteration count and flags
   * - run set again
     - the loop continues with the next iteration of the kept antenna. If
       that antenna is converged, at its limit or no longer in antenna_mask,
       the loop moves to the next antenna when cycle is set and stays idle
       otherwise
   * - restart
     - once the loop is idle, the iteration count and the converged and limit
       flags are cleared and the next run starts at first_antenna

The loop's phase, antenna and iteration count are shown in the estimation
status register (Interface, Register map).

Update time
~~~~~~~~~~~

The update time is counted from the cycle in which the last of the three
buffers receives its last word to the cycle of the commit, and its limit is
given in Sign-off targets. The first of these cycles begins two core_clk
edges after the edge that loads the output of x[2047] into the output
register. The new taps apply to every sample read from the edge that begins
the commit cycle. Three passes take about 6,300 cycles and the solve
at most 1,429 at T = 6 (Solver storage and schedule). The bench prints the
largest update time that it measures at the ports as FIGURE update_cycles,
and the register file keeps the last one (Interface, Register map).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - FIGURE update_cycles
     - T = 3
     - T = 6
   * - Release 1.0
     - 6,468
     - 7,060
   * - Release 1.1
     - 6,619
     - 7,618

Both are from the testbench's runs, at T = 6 from a copy of the package
with the tap count changed (``make bench-taps6``). The limit of 14,000
cycles leaves 6,382 cycles of margin at T = 6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 40

   * - Clock
     - Functional period
     - Shift period
     - Sinks
   * - core_clk
     - 0.8889 ns (1.125 GHz)
     - 10 ns
     - everything but the AXI engine and the lane write sides
   * - ctl_clk
     - 1.7778 ns, core_clk divided by two
     - 10 ns
     - AXI engine
   * - rx_fclk0 to rx_fclk3
     - 2.0345 ns (491.52 MHz), data on both edges
     - 10 ns
     - lane capture and FIFO write side

core_clk and ctl_clk are synchronous, with every ctl_clk rising edge on a
core_clk rising edge, and are timed both ways. ctl_clk is declared as a clock
generated from core_clk by two at its own port. The AXI engine passes each
access to the register file by a level request and acknowledge in that 1:2
relation, with no synchronizer.

Each rx_fclk is asynchronous to core_clk and to the other lanes. These cross
through the synchronizer wrapper:

* the Gray write and read pointers of each FIFO,
* the lane status (lock level, overflow and frame-error toggles),
* the lane hold towards the lane and the reset-done flag back.

The FIFO words cross as qualified data, read only behind the synchronized
write pointer, and from revision 0x04 the gap mark crosses in each word as
one more bit (Release 2.0, Gap mark). Every crossing and both reset ports are bounded by a maximum
delay of one core_clk period (0.8889 ns).

core_rst_n resets the core_clk domain and, through each lane's hold, the lane
write sides. ctl_rst_n resets the AXI engine alone and keeps the
configuration. A lane is reset alone by its reset bit or by clearing its
enable bit. The behaviour of each reset, its minimum length and the
synchronizers are given in Resets.

Register file
-------------

The register file holds the configuration on core_clk and performs each
access that the AXI engine passes to it (Clocks and resets). The engine sets
the word address (req_addr), the write flag (req_write), the write data and
the byte strobes (req_wstrb) one ctl_clk cycle before it raises req, and
keeps them through the access. The register file performs the access at the
first core_clk edge with req high and ack low, the access edge. There it
registers the read data and the error flag of the response and writes the
selected register. The address decode (select_q), the write selects, the
error flag (error_q) and the coefficient read word are registered in every
cycle from the request, so they have settled by the access edge. Assertions
hold the address and req_write stable at that edge, and the whole request
while req and ack are both high. From revision 0x02 the byte strobes have
their own assertion at the access edge, since the clear of EST_DISCARDS is
decoded from them. The registers are given in Interface,
Register map.

error_q is set for an address outside the map, for a write to a register in
its own mask of the registers that refuse a write (ID, LANE_STATUS,
EST_STATUS, EST_METRIC and EST_CYCLES), and for a coefficient write that is
refused. The write selects keep the wider read-only mask, which also holds
EST_UPDATES and EST_DISCARDS, so the selects of those two registers stay
at 0.

Revision
~~~~~~~~

ID gives the code 0x5749, the tap count and the revision of the register
interface (Interface, ID). Release 2.0 is revision 0x04. Release 1.4 is
revision 0x03, which differs only in its revision and in the lane cause of a
discard (Interface, Revision 0x03). Releases 1.2 and 1.3 are revision 0x02,
which differs from 0x03 in the same two points (Interface, Revision 0x02). Releases 1.0 and 1.1 are
revision 0x01, which differs from 0x02 only in its revision and in
EST_UPDATES and EST_DISCARDS (Interface, Revision 0x01). The revision is a
constant of the package. The step from 0x01 to 0x02 changes read-data bits
1:0 alone, the step from 0x02 to 0x03 bit 0 alone, and the step from 0x03
to 0x04 bits 2:0.

Statistics counters
~~~~~~~~~~~~~~~~~~~

The counters behind EST_UPDATES and EST_DISCARDS are held in the estimation
control, part of the update and convergence unit, next to the sequence that
raises their events. The register file reads them with the loop's status.

.. list-table::
   :header-rows: 1
   :widths: 22 10 46 22

   * - Counter
     - Bits
     - Event
     - At its limit
   * - updates
     - 32
     - the cycle of a commit
     - wraps
   * - discard_ctt
     - 8
     - a block discarded for c_tt below the floor
     - stops at 255
   * - discard_tx_gap
     - 8
     - a block discarded for a tx_valid gap
     - stops at 255
   * - discard_pivot
     - 8
     - a block discarded for a small pivot
     - stops at 255
   * - discard_lane
     - 8
     - a block discarded because its lane was not ready or silent, or
       because its raw samples hold a gap
     - stops at 255

A commit is counted in its own cycle and a discard in the cycle in which the
loop decides the block, and no counter has more than one event in a cycle.
In a cycle with a clear of its own, a counter loads that cycle's event, 1 or
0, in place of its count, whatever the count was. Without a clear it counts
as in revision 0x01. core_rst_n clears every counter.

Clear decode
~~~~~~~~~~~~

No register is added for the clear. It is decoded from registers that
already exist and acts at the access edge of the write:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Decode
   * - clear_write
     - req high, ack low (the access) and req_write
   * - clear_updates
     - clear_write, select_q of EST_UPDATES and any of req_wstrb[3:0]
   * - clear_discards[N]
     - clear_write, select_q of EST_DISCARDS and req_wstrb[N], for N = 0
       to 3 in the field order of EST_DISCARDS (ctt, tx_gap, pivot, lane)

clear_updates and clear_discards run from the register file to the counters
in the estimation control, on core_clk. Their paths start at the ctl_clk
flops of req, req_write and req_wstrb and at the core_clk flops of ack and
select_q, and have a full core_clk period, because every ctl_clk edge falls
on a core_clk edge.

The write selects are not used for the clear. In release 1.1 those of
EST_UPDATES and EST_DISCARDS are constant 0, so synthesis removed their flops
and the routed database of release 1.1 has none. Selects for the clear would
bring two new flops, new clock sinks outside the scan chains, into a database
whose clock tree and chains are kept (Design review, E1).

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle near 1.5:1, sized for 56% utilization (cells and
macros over the core area). The utilization is high because the modem is
priced on die area. The first estimate below will be replaced by the measured
cell area at RTL freeze, and the outline is frozen then.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Value
     - Basis
   * - Standard-cell area
     - 8,200 um2
     - 50,000 cells at about 0.164 um2 each, estimate
   * - SRAM area
     - 8,427 um2
     - 12 x 16.72 x 42.0 um (fakeram_256x64)
   * - Cells and SRAMs
     - 16,627 um2
     -
   * - Core area at 56%
     - 29,691 um2
     - 16,627 / 0.56
   * - Core at 1.5:1
     - 211 x 141 um
     - width sqrt(1.5 x 29,691)
   * - Core, first estimate
     - 210 x 141 um
     - 56.2% utilization
   * - Core at T = 3, from synthesis
     - 212.328 x 142.56 um
     - 16,950 um2 of synthesized cells and SRAMs over 56%
   * - Core at RTL freeze, from placement
     - 221.346 x 146.88 um
     - 18,204 um2 of placed cells and SRAMs over 56%
   * - Core of release 1.1, from placement
     - 211.842 x 142.56 um
     - 16,910 um2 of placed cells and SRAMs over 56%

The first estimate was replaced by the figure from the synthesis at T = 3,
and that by the figure from the placed cells at RTL freeze (Floorplan
derivation, run record). Release 1.1 derived the outline again from the
placed cells of its own frozen RTL (Release 1.1, run record): 53,841 cells of
8,483 um2 and the SRAMs' 8,427 um2 give 30,197 um2 at 56%, a height of
66 x 2.16 = 142.56 um near 1.5:1 and a width of 3,923 sites (aspect 1.49).
The SRAMs take 27.9% of that core. The placement of the third attempt on
the same netlist (Size against the plan) holds 8,469 um2 of cells, which
with the SRAMs fill 55.9% of the core (``make check-floorplan``, within the
2 points it allows), so the outline stayed. The height is a multiple of 2.16 um, the least
common multiple of the row height and the M4 track pitch, so the SRAM pins of
both rows fall on tracks.

RTL freeze
~~~~~~~~~~

The RTL is frozen at T = 3. The outline is frozen with it: a core of
211.842 x 142.56 um (30,200 um2) inside a die of 216.162 x 146.88 um
(31,750 um2), from 56% utilization of the placed cells of the frozen netlist
and the twelve SRAMs. Release 1.0 was frozen with a core of
221.346 x 146.88 um in a die of 225.666 x 151.20 um (34,121 um2). Its size
table (Size against the plan) was the reason to reopen the RTL for release
1.1: the solver's entries moved into the residual buffer's SRAMs
(Solver storage and schedule), and the RTL was frozen again once its placed
cells were counted. Any later change of the RTL needs a reason from a
report, a review or a failing test, and is made as an ECO. Release 1.2 is
such a change (Release 1.2).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Place
   * - Lane capture and FIFOs
     - a strip about 16 um wide on the west edge, each lane at its own pin
       group, capture flops within a few um of the pins
   * - Corrector
     - west of centre, between the lane strip and the SRAM field, about 58 um
       wide and the full height
   * - SRAM field
     - the east 136 um, a north row and a south row of six SRAMs, each flush
       with the core edge
   * - Band
     - between the two SRAM rows, about 57 um tall, for the correlation
       array, solver and sequencer
   * - Output registers
     - on the east edge at the middle of the band
   * - AXI engine and register file
     - on the north edge, above the corrector
   * - Transmit reference registers
     - on the south edge, below the corrector, piped to the transmit buffer

The widths add up as 16 + 58 um for the lanes and corrector and
3 x (16.72 + 12 + 16.72) = 136.3 um for the SRAM field, 210.3 um in all,
against the core's 211.8 um. The heights add up as 42 + 57 + 42 = 141 um,
against 142.56 um. The residual buffer takes the east pair of each row, so
the east end of the band lies between the three SRAMs that hold the
solver's entries, and the solver is placed there. At 20,000 cells of about 0.164 um2
the corrector fills 3,300 um2 of its 8,180 um2 region (40%), and the
correlation array and solver fill 3,100 um2 of the 7,750 um2 band (40%).

SRAM rows and channels
~~~~~~~~~~~~~~~~~~~~~~

The fakeram_256x64 has every signal pin on its west edge on M4. Each row
holds three facing pairs, the west SRAM of a pair mirrored (MY) and the east
one unmirrored (R0), so that the pins of both face a 12 um channel between
them. The channel holds the pair's read registers, which register the read
data at once, and the delay cells on its inputs. The backs of neighbouring
pairs abut. The transmit buffer takes the four west SRAMs of the south row,
next to its pins. The raw and residual buffers share the north row and the
east pair of the south row. The channels open onto the band, where the
correlation array reads them.

A channel leaves rows of about 8 um after the macro halos. The tap command
serves only rows of 14 um and more beside a macro, so the floorplan script
places the taps of every channel row itself, with the same spacing as in
the open rows (Design review, R6). The floorplan check (``make
check-floorplan``) counts them.

Routing and pins
~~~~~~~~~~~~~~~~

Routing uses M1 to M7. M8 and M9 belong to the chip's grid. Signal routing
may cross the SRAMs on M5 to M7, because their obstructions end at M4.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Side
     - Ports
     - Pins
     - Edge length
   * - West
     - four lane groups of rx_dataN, rx_frameN and rx_fclkN, the clock pin in
       the middle of its group
     - 40
     - 146.88 um
   * - South
     - tx_data, tx_valid, scan_en, scan_in, scan_out
     - 60
     - 216.16 um
   * - East
     - out_data, out_antenna, out_valid
     - 35
     - 146.88 um
   * - North
     - AXI4-Lite, core_clk, ctl_clk, core_rst_n, ctl_rst_n
     - 110
     - 216.16 um

The north side carries the most pins, and its edge would allow about 2.0 um
for each. Its pins are kept above the register file, at about 1 um apart. The
order on every side is given in Integration notes, Pins.

Clock tree, power and Vt
------------------------

Clock tree
~~~~~~~~~~

The core_clk insertion and skew limits (Sign-off targets) count all of its
sinks, the SRAM clock pins included. The SRAM clock pins are scheduled about
25 ps ahead of the registers around them. An SRAM input needs 50 ps of hold
at every corner, while its setup path from a channel register is short and
has slack to give. The early clock covers part of the hold, and about one
delay cell per SRAM input in the channel covers the rest, also at the fast
corner, where the 25 ps shrinks to about 14 ps. The read data, launched early,
gains the same 25 ps towards the read registers. The skew budget then splits
as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Share of the 80 ps core_clk skew
     - ps
   * - SRAM clock pins ahead of their registers
     - 25
   * - Left for the registers
     - 55

The SRAM has a single typical timing view, so every figure that rests on its
timing is an estimate until a routed run measures it.

ctl_clk is balanced to the mean core_clk arrival. On each rx_fclk the capture
flops are driven from one local buffer, fed from the first net of the lane's
tree so that they sit no deeper in the tree than the lane's other registers,
whose mean arrival the port budgets of the shift mode count from. The nine
data paths of a lane are placed and routed alike, so that data
arrival minus clock arrival at the capture flops stays within the per-lane
spread of Sign-off targets at every corner. Every tree is built to meet the
clock slew limit at the slow corner. The tree builder sizes the upper levels
for the leaves' slew alone, so once the tree stands every tree buffer whose
loads read over 45 ps at the slow corner on the placement estimate is made
one size larger (Cells that the layout adds, run record).

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2, straps on M5 and M6, and straps on M7 that
are the block's supply pins. The chip's M8 straps cross them. The SRAM supply
pins on M4 are strapped on M5.

The static drop limit (Sign-off targets) is judged at the slow corner, with
4 mW counted on every SRAM, which bounds the three that are active at once.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - IR budget at SS, 0.63 V
     - Value
   * - Allowed drop per rail, 3% of 0.63 V
     - 18.9 mV
   * - Current of one SRAM at 4 mW
     - 6.35 mA
   * - Current of twelve SRAMs
     - 76.2 mA

The drop is measured from the block's M7 pins. The drop of the chip's grid
above them adds to it (Integration notes, Power).

Vt plan
~~~~~~~

LVT is the primary flavor and gives the flops and the clock buffers. SLVT is
used only where timing repair needs it, at most 28% of the cells.

Test
----

Two modes are signed off, func and shift. In shift every flop is on a chain,
the lane capture flops and the synchronizers included, with scan_en at 1,
every clock at its shift period and both reset ports held inactive. The scan ports stand
in the RTL with scan_out tied low, and the flops are swapped and stitched by
location in the layout. Once the clock tree stands, the chains of every clock
are stitched again along the tree: a chain takes every flop of one leaf
buffer before it moves on, and the nearest branch next, so that few links
join flops of different leaves, whose parted clock paths would need hold
buffers in shift. scan_en gets a buffer tree of its own after placement. Every clock gate is an ICGx1 cell behind the clock
gate wrapper with its test enable on scan_en, so shift clocks every flop.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - core_clk
     - all core_clk flops, balanced in length
   * - 8
     - ctl_clk
     - AXI engine and its reset synchronizer
   * - 9 to 12
     - rx_fclk0 to rx_fclk3
     - lane capture, assembly, write side and reset synchronizer of lanes
       0 to 3

Chain N runs from scan_in[N] to scan_out[N]. The chains follow these rules:

* No chain mixes clocks, so no lockup latch is needed.
* No chain ends on the first stage of a synchronizer.
* In each lane chain the falling-edge flops are stitched first from scan_in,
  and then the rising-edge flops, each group in the order of the tree. A
  falling-edge flop that followed a rising-edge flop would take the new bit
  half a cycle after it was shifted in, and one bit would be lost (Design
  review, S5).
* The shift delay of every chain, in clock cycles from scan_in to scan_out,
  equals its flop count.
* A flop with an asynchronous reset has no scan twin in the kit. It gets a
  mux on its data input, and its clear is held inactive by scan_en as in the
  reset synchronizers. The kit has no two-input mux cell, so the mux is an
  AO22 with an inverter of scan_en, both kept from later resizing and
  remapping (dont_touch), since a repair that merged them lost the chain.
* The lane-hold flop shifts data on a core_clk chain, so scan_en also holds
  its path into the clear of the lane's reset synchronizer inactive.

The kit's scan flop has an inverting output, so a chain may invert its data
between flops. The scan shift simulation runs a pattern through every chain
and checks its length and its inversion, in CI on the stitched placement and
in make signoff on the final routed netlist.

Sign-off targets
----------------

The targets hold at SS, 0.63 V, 100 C, with 5% OCV, and hold is also checked
at FF. Each is a limit of the specification. The port budgets are given in
Interface, Timing at the ports.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - Target
     - Limit
     - Measured by
   * - Clock periods, func and shift
     - as in Clocks and resets
     - signoff slack
   * - Setup uncertainty
     - 25 ps core_clk, 40 ps ctl_clk and lanes
     - signoff sdc
   * - Hold uncertainty
     - 10 ps
     - signoff sdc
   * - Crossings and reset inputs
     - one core_clk period of maximum delay
     - signoff crossings, constrained
   * - core_clk insertion
     - 350 ps
     - make clock-report
   * - core_clk skew, SRAM pins included
     - 80 ps
     - make clock-report
   * - rx_fclk insertion
     - 350 ps
     - make clock-report
   * - Per-lane spread of data minus clock arrival
     - 50 ps, every lane, every corner
     - make lane-skew
   * - Clock slew
     - 60 ps, trees built to it at SS
     - signoff clocks, make clock-slew (every pin of every tree)
   * - Corrector latency
     - 11 cycles
     - RTL assertion, make latency
   * - Update time
     - 13,999 cycles
     - signoff goals (bench_max_update_cycles)
   * - Corrector throughput
     - 983.04 Msps at least
     - signoff goals (bench_min_corrector_msps)
   * - SLVT share
     - 28% of cells
     - make vt-share
   * - Static IR drop
     - 3% per rail at SS, 4 mW per SRAM
     - signoff ir
   * - Utilization of the frozen outline
     - 56%
     - make check-floorplan
   * - Routing layers
     - M1 to M7, supply pins on M7
     - signoff routing
   * - Cells
     - 50,000 planned, 55,000 placed from release 1.1 on (Size against the
       plan), ceiling 100,000
     - signoff size, make unit-cells

Release 1.2
-----------

Releases 1.2 to 1.4 were made as patches and stages on the database of
release 1.1, and each is built from its own commit (6e52c66, e393df1 and
06cbaa9). The make targets and files that their sections name are those of
those commits; revision 0x04 holds their function in rtl/ (Release 2.0).

Release 1.2 makes EST_UPDATES and EST_DISCARDS clearable by a write and
raises the revision to 0x02 (Register file). In release 1.1 software can
clear the statistics only by core_rst_n, which also stops the corrected
stream of all four antennas. Release 1.1 has been handed off, so release 1.2
is made as a functional ECO on its routed database. The ports, pins and pin
order, the outline, the clock tree, the scan chains and the placement of
every start cell (every cell of that database) are kept.

The RTL, constraints and scripts of release 1.1 stay as they are, and make
still builds and signs off its routed database as release 1.1. The RTL
change and the test changes are patches in eco/. ``make eco-sources`` applies
them to copies of the RTL, the testbench and the unit benches in the build
folder, and fails when one does not apply. A constraint change, if the new
paths need one, is a patch too, with its reason.

The netlist is patched at the inputs of the changed registers, and their
fan-in cones are kept. Small gates are inserted between each cone and its
register:

* a clear term on every bit of the five counters, with the event of the
  cycle as the new low bit,
* a mask on error_q,
* the revision's two read-data bits.

Bit 1 of the revision is set by a gate at its register. Bit 0 of the ID word
is ORed with the other registers' bit 0 inside the read multiplexer, so no
gate at the register can take it off. The multiplexer input that
select_q[0] drives is tied high instead, which is the inverted term of a 0
bit: one tie cell and one pin moved inside that cone, and no cell removed.

The changed registers are the 32 bits of updates, the four 8-bit discard
counters, error_q and bits 1:0 of the read data. The patch is derived from
the RTL difference as a script of the inserted gates that finds every pin
and net by query, and is proven by equivalence. Nothing is removed. If a
cone had to be replaced instead, its old gates would be swept and each
listed with its reason among the exceptions of the frozen table.

The new cells are placed by legalization next to their loads, with every
start cell locked. The clear nets fan out to 64 counter bits, so design
repair (slew, capacitance and fanout) runs on the new nets first, then setup
repair and hold repair on the new paths only, with the kit's hold cells and
the hold margin of 8 ps of release 1.1 (Design review, E3). The changed
nets are rerouted incrementally, and the fill is redone. The new paths have
a full core_clk period (Clear decode), so hold at FF is their risk.

The 64 counter bits take one or two gates each and the decode a few more,
so the ECO is expected to add about 80 to 150 cells with the repair buffers
and to remove none, under 1% of the 54,809 placed cells of release 1.1, and
to reroute a few hundred nets. Copying the changed registers' cones whole
would remove start cells as well (Design review, E2). A layout on which the
ECO needs far more cells, or moves a start cell, points to a wrong patch
and is no reason to relax the frozen table.

The ECO has its own sign-off configuration. It includes the same locked
limits and a frozen table against the routed database of release 1.1
(ports, pins, pin order, outline, clock tree and placement), and its goals
are derived from the patch before the run: the cells added, no start cell
moved or removed, and the nets rerouted. The final netlist of the ECO is
proven equivalent to the patched RTL and to a resynthesis of it, and the
scan shift simulation runs through it, since the chains must be unchanged.
A clear in the cycle of a count event cannot be placed from the ports
(Interface, Clearing the statistics). It is held by assertions in the
patched RTL, where a clear with an event of its counter gives 1 in the next
cycle and a clear alone gives 0, and by a unit bench of the estimation
control that drives a commit or a discard and a clear in the same cycle
(Design review, E5).

Release 1.3
-----------

Release 1.2 holds no spare cells, so a fix found after its base layers are
made would need new cells and a new set of base masks. Release 1.3 adds spare
cells to the routed database of release 1.2, so that a later fix can be made
in the metal and via layers alone. It is one more stage on that database and
changes no function. The RTL is that of release 1.1 with the patch of
revision 0x02, and ID keeps revision 0x02 (Revision). Software sees nothing
that tells release 1.3 from release 1.2.

Every cell and wire of release 1.2 is kept: the ports, pins and pin order,
the outline, the clock tree, the scan chains, and the place, master and
orientation of every start cell and the wires of every net. Only the fill
is taken out and placed again. The RTL, constraints and
scripts of releases 1.1 and 1.2 stay as they are, and make still builds and
signs off both layouts. The stage is in spares/ and starts from the final
database of the release 1.2 ECO.

Spare clusters
~~~~~~~~~~~~~~

A spare cluster is a group of LVT cells with tie cells of its own. A uniform
cluster holds the cells that the usual fixes in control logic take: a
changed decode, an added term or mask, an inverted polarity, a changed
constant, or a buffer on a net after a reconnection. A mask cluster holds
the two-input ANDs of a per-bit mask or clear of a wide register and a few
cells for its decode (Design review, Release 1.3: spare cells, S3).

.. list-table:: Cells of a spare cluster (suffix _ASAP7_75t_L)
   :header-rows: 1
   :widths: 24 14 14 48

   * - Cell
     - Uniform
     - Mask
     - Use in a later fix
   * - INVx2
     - 2
     - 4
     - polarity, an inverted constant, the inverter after a NAND2x1
   * - BUFx4
     - 1
     -
     - a reconnected net that is long or heavily loaded
   * - NAND2x1
     - 2
     - 4
     - any two-input function, a mask
   * - NOR2x1
     - 2
     -
     - any two-input function
   * - AND2x2
     - 1
     - 8
     - an added term, the mask or clear of one bit
   * - OR2x2
     - 1
     -
     - an added term
   * - NAND3x1, NOR3x1
     - 1 each
     -
     - a wider decode
   * - AOI22x1, OAI22x1
     - 1 each
     -
     - a multiplexer or a merged term
   * - XOR2x1
     - 1
     -
     - a compare or a toggled bit
   * - TIELOx1
     - 1
     - 1
     - drives the tie net of the cluster
   * - TIEHIx1
     - 1
     -
     - a constant 1 in a fix
   * - Cells, inputs on the tie net
     - 16, 31
     - 17, 28
     -

The placement script checks every master against the kit's libraries and
the flow's barred cells, and stops on a master that is missing or barred.

Every input of a spare is on its cluster's tie net, which the TIELOx1
drives, so every output stands at a constant level and nothing toggles.
Spare outputs have no net. The output of the TIEHIx1 has none either, and
is there for a fix that needs a constant 1.

.. list-table:: Names in the layout
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Name
   * - spare cell
     - spare_<cluster>_<function><n>, with the function one of inv, buf,
       nand2, nor2, and2, or2, nand3, nor3, aoi22, oai22 and xor2, and n
       counted from 0 in each cluster
   * - tie cells
     - spare_<cluster>_tielo, spare_<cluster>_tiehi
   * - tie net
     - spare_<cluster>_tie_lo
   * - cluster
     - west_<column>_<row>, band_<column>_<row>,
       channel_<south|north>_<k>_<i>, register_file_<k>,
       estimation_control_<k>

No spare flip-flop is added. A spare flip-flop would have to join a scan
chain, since every flop is chained in shift (Test), and take a leaf of the
core_clk tree, and both are kept as they are. A later fix that needs a new
register remains an all-layer ECO, as release 1.2 was.

Grid
~~~~

The clusters stand on a grid over the standard-cell area, at a planned pitch
of 15 to 18 um, so that every register lies within 20 um (Manhattan) of a uniform
cluster. A plain grid from the core corner would leave the channels between
the SRAM columns and the rows along the band edges 40 to 70 um from a
cluster (Design review, Release 1.3: spare cells, S2), so the grid has
clusters of its own there. The plan is written from the release 1.2 layout
by query (``make spares-plan``) and finds the SRAMs, their halos, the
channels and the supply straps itself.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Kind
     - Area
     - Clusters
     - Place
   * - grid
     - west
     - 36
     - 4 columns of 9 over the open area west of the SRAM halos
   * - grid
     - band
     - 18
     - the two inner rows of a grid of 9 columns by 4 rows over the band
       between the SRAM rows
   * - edge
     - band
     - 18
     - the two outer rows of that grid, with their points 1.08 um outside
       the halos along each edge of the band
   * - channel
     - channel_south_0 to 2, channel_north_0 to 2
     - 12
     - two on the centre line of each of the six channels, at a quarter and
       three quarters of its 42 um height
   * - mask
     - register_file
     - 5
     - at the k-means centres of the registers under u_regfile
   * - mask
     - estimation_control
     - 5
     - at the k-means centres of the registers under u_estimator.u_control
   * - all
     -
     - 94
     - 84 uniform and 10 mask clusters

Each column is moved to the middle between two stacks of M5 supply straps,
so that its cells stay clear of the vias that reach down to the rails.
Clusters may stand near the lane capture flops, because a spare adds no wire
to a capture path and changes none of its matched delays.

The cells of a cluster are set in rows of at most 2.2 um around its point,
the tie cells first, and legalized into free sites with every start cell
locked, once the fill has been taken out. The routed wires of release 1.2
stay where they are, so a spare whose M1, M2 or V1 shapes would come within
spacing of a routed wire, or whose pin would have no M2 track with room for
a via, is moved by sites and rows and legalized again until every spare
keeps clear. A spare may then lie at most 6 um (Manhattan) from its
cluster's point, and the stage stops beyond that. The fill is placed again
afterwards.

Routing
~~~~~~~

The tie nets are the only nets routed. The router moves neighbouring wires,
clock nets included, while it fits new nets, whatever their wire type
(Design review, Release 1.3: spare cells, S1). The tie nets are therefore
routed alone in a scratch session read from the placed DEF, in which every
other net is special wiring with its routed shapes, so the router takes
every other wire as an obstacle and moves none of them. The tie nets' wires
are then spliced into the placed DEF, which keeps every other wire as it
was. Timing, slew and capacitance change only through coupling to the new
short wires, which sign-off measures.

Goals and checks
~~~~~~~~~~~~~~~~

The stage has its own sign-off configuration. It includes the same locked
limits and a frozen table against the routed database of release 1.2
(ports, pins, pin order, outline, clock tree and placement). Its goals come
from the plan before the run:

* cells added equal to the planned spare and tie cells that the sign-off
  command counts, 1,430. The plan places 1,514 (1,336 spares and 178 tie
  cells), but the command counts only cells with a signal connection, and
  the 84 tie-high cells of the uniform clusters have none in the base. The
  spare check counts all 1,514 against the plan,
* no cell removed, moved or resized,
* nets rerouted equal to the 94 tie nets, with no allowance for other nets,
  because every other net is held as special wiring while the tie nets are
  routed.

The spares drive nothing, so the final netlist is checked for equivalence
with the patched RTL of revision 0x02, and the scan shift simulation runs
through it, since the chains must be unchanged.

The 1,514 cells take 149.21 um2, 2.8% of the 54,912 placed cells of release
1.2 (Release 1.2, run record) and half a point of utilization on the
30,200 um2 core (``make spare-check`` on the spare layout). They serve later fixes and are counted
apart from the logic. ``make spare-check`` holds the layout to the plan
(every cluster complete, every input on its own tie net, every output open,
every tie net routed) and measures the distance from every register to its
nearest uniform cluster against 20 um. ``make spare-list`` writes the list
of spare cells for the hand-off, and ``make spare-reach`` counts the bits
that a metal-only fix can reach. Their figures are given in Integration
notes, Spare cells.

Release 1.4
-----------

Release 1.3 holds spare cells so that a fix found after the base layers are
made can be made in the metal and via layers alone. Release 1.4 is the
first such fix. It is made on the spare layout of release 1.3 (commit
e393df1) and keeps its base layers: the same cells in the same places, fill
included, and no cell added, removed, moved or resized. Only spare cells are
brought into the logic, and only wires and vias change. The RTL,
constraints and scripts of releases 1.1 to 1.3 stay as they are, and make
still builds and signs off all three layouts. The stage is in metal/ and
starts from the final database of the spare stage.

The RTL change and its test changes are patches in eco/metal/. ``make
metal-sources`` applies them, sorted by name, after the patches of release
1.2 to a copy of the sources, so the release 1.2 ECO and the release 1.3
spare layout still rebuild byte for byte from the same commit.

Lane faults during a capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane FIFO that overflows drops a sample, and a frame error drops the
partly framed sample and the lock (Interface, Frame errors and Overflow).
When either happens to the antenna under capture while its block fills,
the transmit reference, raw and residual buffers no longer hold aligned
samples, so the block's correlations are wrong and the loop commits a
wrong update. Up to revision 0x02 the lane cause of a discard covers only a
lane that is not ready or silent (Discards). Each lane already brings its
overflow and frame-error events to core_clk through its own synchronizers,
as one-cycle pulses that set the sticky bits of LANE_FAULT, and its lock
level with them.

In revision 0x03 the lane window of a capture is open from the cycle after
the arm until the three buffers are full. While it is open, an overflow or
frame-error event of the lane of antenna a, or that lane's lock level at 0,
discards the block with the lane cause, as a lane that is not ready does.
The block is counted in the lane field of EST_DISCARDS and commits nothing.
The lock level stays low from a frame error until the lane has locked
again, so it also catches a frame error seen shortly before the window
opens whose relock gap falls inside the window (Design review, Release 1.4,
M1). A fault of another lane changes nothing, and so does a fault whose gap
has been read before the window opens. ID reads revision 0x03 (Revision).

The function is held by the capture sequencer's unit bench on the patched
copy (``make metal-unit-sequencer``), which puts each fault of the lane
under capture in the window's first and last cycle, in the cycle of the
arm and after the window has closed, and faults of the other lanes, at T =
3 and 6 and from random start states. ``make metal-unit-sequencer-bad``
refuses copies whose term ignores the antenna, leaves out the frame errors
or is missing. The top-level testbench adds two runs (``make metal-bench``):
lane_fault, in which an overflow and a frame error of the lane under
capture discard a block of the workload and faults of other lanes or
outside the window let blocks commit as the model does, and pre_arm below.
``make metal-bench-base`` shows that the release 1.2 RTL fails every run.

Faults before the arm
~~~~~~~~~~~~~~~~~~~~~

An overflow drops its sample at the FIFO's write side, but the gap reaches
the reader only after the samples queued ahead of it. An overflow seen
shortly before an arm can therefore put its gap among the first raw samples
of the block after its event has passed, while the lock level stays high,
so nothing in the window catches it. Catching it needs a register per lane
that holds the overflow until the FIFO has drained. No spare flip-flop
exists (Release 1.3), so the register waits for the next all-layer change.
The case is handed off as a known limit, with the one frame-error offset
that the lock level leaves open and with what software can do (Integration
notes, Release 1.4, and Interface, Revision 0x03).

The run pre_arm of ``make metal-bench`` measures the limit at T = 3. It puts
each fault 0 to 40 cycles before an arm at tx_offset 0, where the raw
capture opens soonest after the arm. For the overflow the lane under
capture fills its FIFO and every other lane six entries of its own, so the
gap sits behind eight samples of its own lane and seven or eight of every
other lane. The cycles are counted on core_clk from the dropped sample, or
the start of the misframed one, at the lane to the cycle in which the
block's first transmit beat is at the port.

.. list-table:: Faults before the arm, run pre_arm (cycles before the arm)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Fault
     - Block discarded
     - Block kept with the gap among its samples (missed)
     - Gap read before the capture opens
   * - overflow
     - 0 to 8
     - 9 to 32, 34 and 35
     - 33, 36 to 40
   * - frame error
     - 0 to 16
     - 17
     - 18 to 40

No block of the run commits, since each ends in a transmit gap unless the
lane cause discards it first, so a block that is kept with a gap among its
raw samples is counted as missed. The frame-error case is closed but for
one offset. At 17 cycles the relock gap has ended before the window opens,
while the last of the three missing samples would have been read one cycle
after the capture opens. The run lists both ranges and fails on a kept
block with a gap outside them, and on a block discarded although its gap
was read before the capture.

Revision 0x04 closes this limit with a register per lane, the gap mark of
Release 2.0.

Logic in spare cells
~~~~~~~~~~~~~~~~~~~~

The change is combinational and adds no register. The registered lane
discard of the capture sequencer (discard_lane) gets one more term in its
next state: for each lane, the OR of its two events and its inverted lock
level, selected by the antenna under capture and gated by the lane window.
The netlist change is found as in release 1.2: the patched RTL is
synthesized, the changed register cones are compared with the base
netlist, and the difference is mapped by hand onto spares in a script that
finds every register by its RTL name (``make metal-fix``).

.. list-table:: The fix in spare cells (``make metal-fix``)
   :header-rows: 1
   :widths: 18 26 20 36

   * - Group
     - Cells
     - Clusters
     - Function
   * - lane terms, for each lane
     - 2 XOR2x1, NOR3x1, BUFx4
     - west
     - each of the overflow and frame-error toggles against its last seen
       value, NORed with the inverted lock level, and a buffer for the wire
       east
   * - antenna select
     - 2 INVx2, 4 NAND2x1
     - register_file_1
     - the four selects of antenna_q, active low
   * - lane fault
     - 2 OAI22x1, OR2x2
     - band_0_2, band_0_3
     - a pair of lanes is faulty where a selected lane is not quiet
   * - lane window
     - INVx2, NAND3x1, NOR3x1
     - band_0_2
     - not CAPTURE, from the control state, and all three buffers full
   * - reset and data
     - NAND2x1, NOR3x1, OR2x2
     - band_0_2, band_0_3
     - the fault gated by the core reset, the window term, and the OR into
       the data of discard_lane
   * - revision
     - 2 NAND2x1, INVx2
     - west_3_8, register_file_4
     - bit 0 of ack_rdata set on a read of ID
   * - all
     - 34
     - 13
     -

In the RTL the events and the lock level are gated by the lane's ready. The
lane terms leave the ready out, because a lane that is not ready discards
through the ready cause already, and the equivalence check proves the
netlist equal to the RTL that gates them. The lane terms are made in the west clusters next to the lanes, and
one wire per lane runs east to the band, driven by a BUFx4, since a spare
gate has a fixed size that a metal fix cannot change.

The discard register is a scan flop without a reset pin, so synthesis
folded the core reset into its next-state cone. A term ORed in at its data
pin without the reset would give a next state of 1 where the RTL gives 0
while the reset is asserted in CAPTURE with a lane fault pending, and the
equivalence check would fail (Design review, Release 1.4, M2). The fault is
therefore gated by a NAND2x1 with the leaf of the core reset tree nearest
the discard register, which the script finds by query from the reset
synchronizer through its inverter and buffers. That leaf is net12218, 3.7
um from the register and one of 19 nets that carry the reset (``make
metal-fix``, fix.log). The tap is one more touched net.

Bit 1 of revision 0x02 is set by gates that release 1.2 added from the
access and ID select terms (Release 1.2). Bit 0 of revision 0x03 takes a
NAND2x1 of the same two nets and a NAND2x1 with the inverted data of
ack_rdata[0], which ORs a 1 into bit 0 at an access to ID alone, so only a
read of ID sees it.

The script takes every spare from the spare list of release 1.3, nearest
first to the registers that it connects, from the west area for the lane
terms and from any area for the rest. An input of a used spare is taken off
its tie net only onto a signal net, and every input of every used spare is
given one, so no tie-high cell is used. It writes the used cells with their
role to build/metal/used.csv and the touched nets to build/metal/touched.txt.

Routing
~~~~~~~

The touched nets are the spare inputs taken off their tie nets, the tie
nets that lose those inputs, the nets tapped for a new load, the nets split
in front of a register input, and the new nets between spares.

.. list-table:: Touched nets (``make metal-fix``, fix.csv)
   :header-rows: 1
   :widths: 60 40

   * - Nets
     - Count
   * - new nets between spares
     - 34
   * - nets tapped for a new load
     - 31
   * - tie nets that lose inputs
     - 13
   * - register data nets split in front of their register
     - 2
   * - touched
     - 80

Every touched net loses its wires and is routed again whole, alone, in a
scratch session read from the fix's DEF, in which every other net is
special wiring with its routed shapes. Their wires are then spliced into
the fix's DEF, which keeps every other wire, as in the spare stage (Release
1.3, Routing). The router's layers for the touched nets are M2 to M7, set
in the stage's make include before the run. M1 is a base layer and must not
change, so the nets start on M2. The lowest layers suffice for a local
connection, but the four lane wires cross the lane strip and the corrector,
and a tapped net is drawn again whole on the layers that its length needs.
M7 is the flow's top signal layer (Routing and pins). The router left no
violation on the touched nets (``make metal-route``).

The lane wires (metal_lane0_quiet_east to metal_lane3_quiet_east) are 25.40
to 75.11 um long, and the reset leaf net12218, drawn again with its 23 pins,
is 119.91 um long and reaches M7 (``make metal-layout``, new_nets.csv).
``make metal-changed-nets`` compares every net of the release 1.4 DEF with
the release 1.3 DEF and fails on a changed net that is not touched.

A layer-by-layer comparison of the release 1.3 and 1.4 streams (``make
metal-masks``, merged regions) finds M1 and every front-end layer
unchanged. Twelve masks change: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
and M7. V1 changes because the touched nets take new vias onto the cell
pins, whose M1 shapes stay as they are. M6 and M7 change because some new
nets climb to them and because tapped nets with wires on those layers are
drawn again whole.

Timing
~~~~~~

The new paths run from the lane synchronizer flops, the antenna, state and
count registers and the core reset leaf through the spares to discard_lane,
and from the access and ID select terms to ack_rdata[0], all on core_clk.
They have the same uncertainty and variation as every other path. ``make
metal-timing`` reports every new net in both modes at SS and FF, one corner
a session with the parasitics of the fixed layout's sign-off run, with its
load, its slew and the worst paths through it (Release 1.4, run record).

.. list-table:: New nets of release 1.4 (``make metal-timing``)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode, corner
     - Worst setup slack
     - Worst hold slack
     - Largest slew
   * - func, SS
     - 175.1 ps (metal_discard_lane_next)
     - 101.7 ps (metal_ack_rdata0_n)
     - 106.1 ps (metal_lane2_frame_error)
   * - func, FF
     - 494.5 ps
     - 46.5 ps
     - 51.8 ps
   * - shift, SS
     - 9,286.2 ps
     - 101.7 ps
     - 106.1 ps
   * - shift, FF
     - 9,605.6 ps
     - 46.5 ps
     - 51.8 ps

The worst setup path through a new net starts at the lane timeout counter
and passes the new OR2x2 at the data pin of discard_lane. The BUFx4 of the
lane wires drive 5.49 to 11.01 fF at 26.1 to 44.5 ps of slew at SS. The slew
and capacitance of every new net are also judged by the sign-off's
electrical check. In shift the new logic sits ahead of the scan
multiplexers of its two registers, so the chains are unchanged and ``make
metal-scan-shift`` runs a pattern through every chain of the fixed layout.

Goals and checks
~~~~~~~~~~~~~~~~

The fix has its own sign-off configuration. It includes the same locked
limits and a frozen table against the release 1.3 spare layout that make
builds: ports, pins, pin order, outline, clock tree and base layers kept.
Its goals are derived from the fix before the run:

* no cell added, removed, moved or resized. A used spare had every input on
  its tie net in release 1.3, so the sign-off command counts it as
  connected already and not as added, and no tie-high cell gains a
  connection,
* nets rerouted equal to the 80 touched nets, with no allowance, because
  every other net is held as special wiring while they are routed.

``make metal-changes`` holds the fix's own figures to these goals and
refuses a copy that claims one touched net fewer. The final netlist is
checked for equivalence with the patched RTL of revision 0x03, by the
sign-off command and by ``make metal-equivalence`` (Design review, Release
1.4, M2).

Hand-off
~~~~~~~~

The views of release 1.4 are written from the fixed layout, and their LEF
pins must equal those of release 1.1 (``make metal-lef-pins``). The spare
check, list and reach read the fix's list of used cells, so a used spare is
judged as used and what is left is counted (``make metal-spare-check``,
``make metal-spare-list``, ``make metal-spare-reach``). The unchanged spare
check still runs on the release 1.3 layout (``make spare-check``).

``make signoff`` builds release 1.1, the release 1.2 ECO, the release 1.3
spare layout and the release 1.4 fix in turn, and signs each off with its
own configuration. The project's own scripts run on the release 1.4 layout,
since it is the one handed off: equivalence, the scan shift simulation
through every chain, lane skew, the clock report, clock slew, SLVT share,
the four-state reset check, latency, the views and their checks, and the
LEF pin comparison (Design review, Release 1.4, M3). The earlier layouts
keep their sign-off, equivalence and scan shift. The change for software,
the known limit and the masks are given in Integration notes, Release 1.4,
and the spares left in Integration notes, Spare cells.

Release 2.0
-----------

Release 2.0 is an all-layer revision. Its RTL is revision 0x04, which holds
the statistics clear of revision 0x02 and the lane cause of revision 0x03
in its sources, and closes the limit on faults before the arm (Release 1.4,
Faults before the arm). The outline (216.162 x 146.88 um), every port with its pin
shape, layer and place, and the pin order are those of release 1.4.

Gap mark
~~~~~~~~

Revision 0x03 judges a lane fault by the time of its event, while the
sample that the fault removed is missed by the reader only later, behind the
samples queued ahead of it in the FIFO. Revision 0x04 judges the gap where
it falls in the stream. The write side of each lane marks the first sample
that it writes after a dropped or misframed sample, and the mark travels
with that sample through the FIFO as bit 32 of the word. It crosses to
core_clk as qualified data behind the synchronized Gray write pointer, like
the rest of the word, so no crossing is added.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Rule
   * - set
     - mark_pending_q (rx_fclkN) is set by an overflow, a complete sample
       that finds the FIFO full while the lane is locked, and by a frame
       error while the lane is locked. A frame error also drops the lock, so
       the mark waits through the relock and goes with the first sample
       written after it.
   * - write
     - every word written takes mark_pending_q as bit 32 (write_mark), and
       the write clears mark_pending_q. A written sample is complete, framed
       and finds room, so a write never shares a cycle with an overflow or a
       frame error, and no mark is set and written in one cycle.
   * - FIFO
     - the words are 33 bits, bit 32 the mark. The pointers and
       synchronizers are unchanged.
   * - read
     - the lane gives the mark (rd_mark) with its sample, and the scheduler
       registers the mark of the sample that it reads beside the issue data
       (issue_mark).
   * - capture
     - a sample of antenna a that the raw capture takes with issue_mark set
       raises discard_lane in the next cycle. The block is discarded with
       the lane cause, counted in the lane field of EST_DISCARDS, and
       commits nothing. This holds for every raw sample, x[0] included
       (Design review, Release 2.0, R2-1).

A mark on a sample that the raw capture does not take changes nothing:
samples read before the capture opens, samples of another antenna, and
samples read after the raw buffer holds the block or after a discard has
been raised. Faults that follow one another with no write between them
give one mark. The mark does not enter the corrector, whose outputs and
11-cycle latency are unchanged.

When the missing samples of a fault would have been read from x[k] on, for
any k from 0 to 2,047, the marked sample is read in their place and becomes
x[k], since the lane's samples keep their order. Every block with a gap
among its raw samples is therefore discarded, whenever its fault was seen,
and the known limit of revision 0x03 is closed.

Lane cause
~~~~~~~~~~

The registered lane discard of the capture sequencer takes three terms in
revision 0x04: the lane of antenna a not ready in the lane window
(lane_lost), no sample of antenna a read for lane_timeout cycles
(lane_timed_out) and a marked sample taken by the raw capture. The lock
level and the overflow and frame-error event terms of revision 0x03 are
dropped, and the sequencer no longer has those inputs. The lane's ready has
no lock term, so a lane that loses its lock stays ready and sends nothing.
Its block ends by the silent cause when the relock takes lane_timeout cycles
or more, or else by the mark on the first sample written after the relock
(Design review, Release 2.0, R2-4). The lock level and the events still set
LANE_STATUS and LANE_FAULT.

Resets and the mark
~~~~~~~~~~~~~~~~~~~

mark_pending_q resets asynchronously, as the lane flags do (Resets,
Asynchronous flops), and also takes the lane's synchronous reset. The issue
bit has no reset, as the issue data, and is used only with the issue valid
flag, which is reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset alone
     - Mark pending or queued in the lane
     - Mark at the issue register and in the capture
   * - Lane hold N (lane_reset bit N, or lane_enable bit N at 0)
     - mark_pending_q of lane N cleared at once, with or without rx_fclkN,
       and the FIFO pointers reset, so a marked word still queued is never
       read. In mid-traffic the queued words of lane N are dropped with
       their marks, and the first sample written after the release is
       unmarked.
     - a sample already read keeps its mark for its one cycle in the issue
       register. A capture of antenna N in progress is discarded because
       the lane is not ready.
   * - core_rst_n
     - every lane held, so every pending mark and every FIFO is cleared as
       under a lane hold, in mid-traffic too
     - issue valid and the capture sequencer reset, so no mark is taken
       until a new capture has been armed
   * - ctl_rst_n
     - not affected
     - not affected. A mark pending or queued in mid-traffic discards the
       block that takes its sample, as without the reset.

The minimum lengths of Resets are unchanged, since the mark is cleared with
the write pointer on the lane's asynchronous reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register
     - Clock
     - Flops per lane
     - Flops in all
   * - FIFO words, 8 x 33 in place of 8 x 32
     - rx_fclkN
     - 8
     - 32
   * - mark_pending_q
     - rx_fclkN
     - 1
     - 4
   * - issue_mark
     - core_clk
     -
     - 1
   * - added
     -
     - 9
     - 37

The lane flops join the chains of their lane clocks, and mark_pending_q
gets a scan mux as the other asynchronously reset flops (Test).

Sound blocks discarded right after a gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One mark bit tells that samples are missing before its own sample, not
where the missing samples would have been read. When x[0] carries the mark,
the missing samples may have belonged before the capture opened, and the
block is sound, or in the slot of x[0], and x lags t. The rule discards
both. A frame error of a lane whose FIFO is drained loses three samples,
and the lane sends nothing until it has relocked, so its marked sample is
x[0] for a range of fault times on either side of the point at which the
last missing sample would have been read as x[0]. With every FIFO backed up,
the marked sample of an overflow follows the sample before it in the next
slot of its lane, so a mark on x[0] must discard. A sound block discarded
this way costs one block and counts as an iteration, and no update rests on
a block with a gap.

The offsets at which a sound block is discarded are measured by the
top-level testbench's run pre_arm, at T = 3 and tx_offset 0, with the
faults placed and counted as in Faults before the arm. The run prints them
(pre_arm sound blocks discarded), and gave the same offsets at T = 6 and in
the four-state simulator (runs of commit 1800c15).

.. list-table:: Sound blocks discarded after a fault before the arm, run pre_arm (cycles before the arm)
   :header-rows: 1
   :widths: 20 80

   * - Fault
     - Sound block discarded
   * - overflow
     - none of 0 to 40
   * - frame error
     - 18 to 23

Checks
~~~~~~

Two assertions hold what the ports cannot show: in the lane capture, that a
write never shares a cycle with an overflow or a frame error, and in the
capture sequencer, that a marked sample taken by the raw capture is followed
by discard_lane. ``make assertions-bad`` shows each of them stopping a copy
of the RTL with the fault that it guards. The corrector latency assertion
is unchanged. The run
lane_fault of the top-level testbench discards blocks of the workload for
an overflow and a frame error of the lane under capture and lets faults of
other lanes and outside the block commit as the reference model does. The
run pre_arm puts each fault 0 to 40 cycles before an arm. It fails on a
kept block with a gap among its raw samples at any offset, for both faults,
and on a discarded block whose marked sample was read before the capture
opened, and it lists the offsets at which a sound block is discarded.

Layout and spare cells
~~~~~~~~~~~~~~~~~~~~~~

The netlist of revision 0x04 is laid out from the start by the flow of
release 1.1 at the frozen outline (RTL freeze). The floorplan, pin, grid,
placement, tree and repair scripts are those of release 1.1 with the spare
steps added, and the pin script is unchanged. The outline and every pin's
name, layer and rectangle must equal those of release 1.4. ``make
pin-table-compare`` holds the LEF of the hand-off to a table of the release
1.4 pins, written from that release's LEF by a committed generator, and
fails on any difference.

Spare cells are part of the base flow. They are placed after global
placement and before scan stitching and clock tree synthesis, each cell in
the free sites nearest its cluster's point, and then locked and kept from
every repair, resize and buffer removal, their tie nets too. The logic is
not yet legal at that point, so the spares take their sites first and
detailed placement fits the logic around them.

The clusters follow Release 1.3 (Spare clusters, Grid): a uniform grid west
of the SRAMs and over the band between the SRAM rows, whose outer band rows
stand 1.08 um outside the halos, two clusters on the centre line of each
channel, and mask clusters in the register file and the estimation control.
The grid counts are those that bring the pitch nearest 17.5 um, and the
placement stops on a pitch outside 15 to 20 um. Two things are new:

* every uniform cluster holds one spare flip-flop besides the cells of
  release 1.3, and every mask cluster two besides its 8 AND2x2, 4 NAND2x1,
  4 INVx2 and TIELOx1,
* the mask clusters are placed from their unit's registers at global
  placement, by a greedy cover: each cluster point in turn is the register
  place that brings the most registers still uncovered within 14 um, and
  each point then moves to the centre of the registers nearest to it. The
  14 um leave 6 um of the 20 um bound for legalization.

A spare flip-flop is the kit's scan flop SDFHx1, the one master that the
spare cells may take from the flow's barred cells, since the bar only keeps
synthesis from mapping scan flops before the swap (Design review, Release
2.0, R2-3). Its data input is on its cluster's tie-low net and its scan
enable on scan_en. Its clock is taken from core_clk, and the tree builder
gives it a leaf like any other sink, so it is balanced with the registers.
The stitcher puts it in a core_clk chain, and its output drives the next
scan input alone, so the scan shift simulation through every chain shifts
it. The spare flops are released for the tree builder alone, which must
move their clock pins, and are locked and kept again once the tree stands.
A fix that uses a spare flop keeps it in its chain (Design review, Release
2.0, R2-2).

The spares serve later fixes and are counted and reported apart from the
logic. ``make spares-check``, ``spares-list``, ``spares-reach`` and
``spares-kept`` check and list them on the final layout, and their figures
are given in Integration notes, Release 2.0.

Release 2.1
-----------

Release 2.1 is a new layout of revision 0x04, made by the flow of release
2.0 at the outline and with the pins of release 1.4. It changes the AXI
engine alone: an access whose response is not yet valid when core_rst_n
falls is answered SLVERR, and a read returns 0 (Interface, Concurrent
requests). The engine judges the core reset by a ctl_clk flag that the
asynchronous core reset clears at once (Resets, Asynchronous flops). ID
still reads revision 0x04. The limits, goals and checks are those of
release 2.0, and the figures of the layout are given in Integration notes,
Release 2.1.
