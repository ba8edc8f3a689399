Wasaga-IQC interface
====================

Wasaga-IQC takes four source-synchronous receive lanes on the west edge and a
transmit reference on the south edge, and gives the corrected stream with its
antenna tag on the east edge. Software reaches the configuration, status and
coefficients through an AXI4-Lite slave on the north edge. This document gives
what is seen at the ports and in the registers of revision 0x04 (release 2.0),
fully enough to verify from. Revisions 0x03 and 0x02 differ only in the lane
cause of a discard and their ID, and revision 0x01 also in two registers, as
listed under Revision 0x03, Revision 0x02 and Revision 0x01.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Name
     - Dir
     - Width
     - Clock
     - Side
     - Function
   * - core_clk
     - in
     - 1
     -
     - north
     - main clock, 1.125 GHz
   * - ctl_clk
     - in
     - 1
     -
     - north
     - control clock, core_clk divided by two
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - reset of the core_clk domain and the lanes, active low
   * - ctl_rst_n
     - in
     - 1
     - async
     - north
     - reset of the AXI engine, active low
   * - rx_fclkN
     - in
     - 1
     -
     - west
     - forwarded clock of lane N (N = 0 to 3), 491.52 MHz
   * - rx_dataN
     - in
     - 8
     - rx_fclkN
     - west
     - lane N data, both edges
   * - rx_frameN
     - in
     - 1
     - rx_fclkN
     - west
     - lane N frame, both edges
   * - tx_data
     - in
     - 32
     - core_clk
     - south
     - transmit reference sample, I in 31:16, Q in 15:0
   * - tx_valid
     - in
     - 1
     - core_clk
     - south
     - tx_data holds a sample
   * - out_data
     - out
     - 32
     - core_clk
     - east
     - corrected sample, I in 31:16, Q in 15:0
   * - out_antenna
     - out
     - 2
     - core_clk
     - east
     - antenna of out_data (the lane number)
   * - out_valid
     - out
     - 1
     - core_clk
     - east
     - out_data and out_antenna hold a sample
   * - s_axi_awaddr
     - in
     - 12
     - ctl_clk
     - north
     - write address, bytes
   * - s_axi_awvalid
     - in
     - 1
     - ctl_clk
     - north
     - write address valid
   * - s_axi_awready
     - out
     - 1
     - ctl_clk
     - north
     - write address accepted
   * - s_axi_wdata
     - in
     - 32
     - ctl_clk
     - north
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - ctl_clk
     - north
     - byte strobes of the write data
   * - s_axi_wvalid
     - in
     - 1
     - ctl_clk
     - north
     - write data valid
   * - s_axi_wready
     - out
     - 1
     - ctl_clk
     - north
     - write data accepted
   * - s_axi_bresp
     - out
     - 2
     - ctl_clk
     - north
     - write response, OKAY (0) or SLVERR (2)
   * - s_axi_bvalid
     - out
     - 1
     - ctl_clk
     - north
     - write response valid
   * - s_axi_bready
     - in
     - 1
     - ctl_clk
     - north
     - write response accepted
   * - s_axi_araddr
     - in
     - 12
     - ctl_clk
     - north
     - read address, bytes
   * - s_axi_arvalid
     - in
     - 1
     - ctl_clk
     - north
     - read address valid
   * - s_axi_arready
     - out
     - 1
     - ctl_clk
     - north
     - read address accepted
   * - s_axi_rdata
     - out
     - 32
     - ctl_clk
     - north
     - read data
   * - s_axi_rresp
     - out
     - 2
     - ctl_clk
     - north
     - read response, OKAY (0) or SLVERR (2)
   * - s_axi_rvalid
     - out
     - 1
     - ctl_clk
     - north
     - read data valid
   * - s_axi_rready
     - in
     - 1
     - ctl_clk
     - north
     - read data accepted
   * - scan_en
     - in
     - 1
     - every clock
     - south
     - scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 13
     - chain clock
     - south
     - scan chain inputs, one a chain
   * - scan_out
     - out
     - 13
     - chain clock
     - south
     - scan chain outputs, one a chain

The chains and their clocks are listed in Specification, Test. Until the
chains are stitched, scan_out is tied low and scan_in drives nothing.

Receive lanes
-------------

Each lane carries the samples of one antenna at 245.76 Msps on eight data
bits and a frame bit. The lane's forwarded clock runs at 491.52 MHz and data
is center-aligned on both of its edges, which gives a bit time of 1,017 ps.
A sample takes two rx_fclk cycles, four beats:

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Beat
     - rx_fclk edge
     - rx_data
     - rx_frame
   * - 0
     - rising
     - I[15:8]
     - 1
   * - 1
     - falling
     - I[7:0]
     - 1
   * - 2
     - rising
     - Q[15:8]
     - 0
   * - 3
     - falling
     - Q[7:0]
     - 0

A sample therefore begins on a rising edge whose beat and the following
falling beat both carry frame 1, after a cycle with frame 0.

Alignment and lock
~~~~~~~~~~~~~~~~~~

After its hold is released, a lane looks for the frame pattern 1, 1, 0, 0
from a rising edge. It is locked once it has seen two complete samples with
that pattern. Those two samples are not written. While locked, every complete
sample is written to the lane's FIFO, beginning with the third. The lock
level is shown in the lane status register.

Frame errors
~~~~~~~~~~~~

While a lane is locked, a frame error is either of:

* a cycle whose rising and falling beats carry different frame values,
* a cycle pattern other than alternating (1, 1) and (0, 0) cycles.

A frame error drops the partial sample and the lock, raises the lane's frame
error bit in the fault register, and starts the alignment again. A (1, 1)
cycle that breaks the pattern begins the first sample of the new alignment.
Beats that break the pattern before lock only restart the alignment and are
not counted.

Overflow
~~~~~~~~

Each FIFO holds 8 samples. A complete sample that arrives while the FIFO is
full is dropped and raises the lane's overflow bit in the fault register. The
lane stays locked. The write side sees the reads through a two-flop
synchronizer on rx_fclkN, so the place that a read frees is used from the
third (or fourth) rising edge of rx_fclkN after it. In normal running the
FIFOs are nearly empty (Specification, Data flow).

A lane that is held delivers nothing and counts no event. The hold and its
release are described in Resets, Lane hold.

Transmit reference
------------------

tx_data carries the uplink's baseband reference at the receive sample rate,
one sample for each cycle in which tx_valid is high. There is no flow
control. Both ports are registered at the pins on core_clk. The reference is
used only by the estimation loop while it captures, so tx_valid may be low
for any number of cycles. From t[0] until t is complete and beat tx_offset,
which opens the capture of x, has arrived, more than tx_gap_max cycles
without a tx_valid beat discard the block (Specification, Discards). Both
ports are ignored while core_rst_n is asserted.

Corrected output
----------------

Every sample read from a lane FIFO gives one output, with out_valid high for
one cycle and out_antenna set to the lane number, exactly 10 core_clk cycles
after the read (Specification, Pipeline and latency). The samples of one
antenna leave in the order of their arrival. There is no flow control, and
the demodulator must take every cycle with out_valid high. While out_valid is
low, out_data and out_antenna are not specified.

AXI4-Lite slave
---------------

The slave has a 12-bit byte address, 32-bit data and byte strobes, and has no
protection ports. Every access is one 32-bit word. The engine runs on ctl_clk
and passes each access to the register file on core_clk.

* The engine holds at most one read and one write at a time. A second write
  address or write data is not accepted until the write response of the first
  has been accepted, and a second read address not until the read data of the
  first has been accepted.
* The write address and the write data may arrive in either order or in the
  same cycle. The write is performed once both are held.
* s_axi_bvalid and s_axi_rvalid stay high until their ready is seen. The
  number of cycles from an accepted address to its response is not fixed.
* s_axi_awready, s_axi_wready and s_axi_arready are low while either reset
  port is asserted (Resets, Effect on the ports).
* An access that fails (see below) gives SLVERR, and a failed read returns 0.

An access fails in these cases:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Outcome
   * - Address not in the register map, or not a multiple of four
     - read returns 0, write has no effect, SLVERR
   * - Write to a read-only register (ID, LANE_STATUS, EST_STATUS,
       EST_METRIC or EST_CYCLES), whatever its strobes
     - no effect, SLVERR
   * - Write to a coefficient while run (EST_CTRL) or busy (EST_STATUS) is
       set
     - no effect, SLVERR
   * - Access outstanding when core_rst_n is asserted, that is, accepted
       with its response not yet valid
     - SLVERR, read returns 0

A write to EST_UPDATES or EST_DISCARDS does not fail. It gives OKAY and
clears by its byte strobes (Clearing the statistics). Byte strobes apply to
every read-write, write-one-to-clear and write-clear register. A write with
no strobe set to one of these changes nothing and gives OKAY, unless it is a
coefficient write that is refused as above.

Register map
------------

Addresses are byte offsets. Bits not listed read 0 and ignore writes. RW is
read-write, RO read-only and W1C write-one-to-clear. WC is write-clear: the
register is read-only, and a write clears it, or the fields whose strobes
are set, whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5749_TT04
     - identity, tap count and revision
   * - 0x004
     - LANE_CTRL
     - RW
     - 0x0000_0000
     - lane enable and reset bits
   * - 0x008
     - LANE_STATUS
     - RO
     - 0x0000_0000
     - lane ready and lock levels
   * - 0x00C
     - LANE_FAULT
     - W1C
     - 0x0000_0000
     - sticky lane overflow and frame error bits
   * - 0x010
     - EST_CTRL
     - RW
     - 0x0000_0000
     - estimation run and antenna selection
   * - 0x014
     - EST_CONFIG
     - RW
     - 0x0010_0C34
     - loading, step, pivot and iteration settings
   * - 0x018
     - EST_LIMITS
     - RW
     - 0x0004_0000
     - transmit offset and gap limit
   * - 0x01C
     - CTT_FLOOR
     - RW
     - 0x0000_0001
     - floor of the reference power
   * - 0x020
     - METRIC_LEVEL
     - RW
     - 0x0000_0000
     - convergence level
   * - 0x024
     - LANE_TIMEOUT
     - RW
     - 0x0000_0100
     - lane silence limit during capture
   * - 0x030
     - EST_STATUS
     - RO
     - 0x0000_0000
     - loop state
   * - 0x034
     - EST_METRIC
     - RO
     - 0x0000_0000
     - last metric
   * - 0x038
     - EST_UPDATES
     - WC
     - 0x0000_0000
     - committed updates
   * - 0x03C
     - EST_DISCARDS
     - WC
     - 0x0000_0000
     - discarded blocks by cause
   * - 0x040
     - EST_CYCLES
     - RO
     - 0x0000_0000
     - last update time
   * - 0x100 + 0x20 a + 4 k
     - COEF a,k
     - RW
     - 0x0000_0000
     - coefficient k of antenna a, for a = 0 to 3 and k = 0 to T - 1

TT in the ID reset value is the tap count T (0x03 at T = 3). Coefficient
addresses with k of T or more are not in the map.

ID (0x000)
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 31:16
     - code
     - 0x5749
     - identity of the block
   * - 15:8
     - taps
     - T
     - tap count
   * - 7:0
     - revision
     - 0x04
     - revision of the register interface

LANE_CTRL (0x004)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - lane_enable
     - 0
     - bit N enables lane N
   * - 7:4
     - lane_reset
     - 0
     - bit 4 + N holds lane N in reset

Lane N is held while its reset bit is 1 or its enable bit is 0, so every lane
is held after core_rst_n. The hold follows a write by one core_clk cycle
(Resets, Lane hold).

LANE_STATUS (0x008)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - ready
     - 0
     - lane N is released and its reset has completed on its own clock
   * - 7:4
     - locked
     - 0
     - lane N is locked to the frame pattern

Both fields pass through synchronizers, so they follow the lane by two to
three core_clk cycles.

LANE_FAULT (0x00C)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - overflow
     - 0
     - lane N dropped a sample because its FIFO was full
   * - 7:4
     - frame_error
     - 0
     - lane N saw a frame error while locked

Each bit is set by its event and stays set until a write with a 1 in that bit
clears it. The bits take no part in a discard. A block is discarded by the
gap that a fault leaves among its samples (Lane faults during a capture).

EST_CTRL (0x010)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - run
     - 0
     - the loop runs while set
   * - 1
     - cycle
     - 0
     - after an antenna is done, go on to the next antenna in antenna_mask
       (1) or stop (0)
   * - 2
     - restart
     - 0
     - writing 1 clears the iteration count and the converged and limit
       flags, and reads 0. The next run starts at first_antenna, and
       EST_STATUS keeps its antenna until then
   * - 5:4
     - first_antenna
     - 0
     - antenna at which a run starts
   * - 11:8
     - antenna_mask
     - 0
     - bit a allows antenna a to be estimated

The loop's behaviour on these bits is given in Specification, Iteration
control. With antenna_mask at zero the loop stays idle.

EST_CONFIG (0x014)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - delta_shift
     - 4
     - loading delta = 2^-delta_shift
   * - 7:4
     - mu_shift
     - 3
     - step mu = 2^-mu_shift
   * - 12:8
     - pivot_shift
     - 12
     - a pivot below 2^-pivot_shift of the first discards the block
   * - 23:16
     - max_iterations
     - 16
     - blocks per antenna before its limit flag is set, 0 acting as 1

EST_LIMITS (0x018)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 11:0
     - tx_offset
     - 0
     - tx_valid beats by which t leads x
   * - 23:12
     - tx_gap_max
     - 64
     - longest gap in cycles between tx_valid beats from t[0] until t is
       complete and beat tx_offset has arrived

CTT_FLOOR, METRIC_LEVEL and LANE_TIMEOUT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Register
     - Bits
     - Reset
     - Function
   * - CTT_FLOOR
     - 31:0
     - 1
     - a block whose c_tt[47:16] is below this value is discarded
   * - METRIC_LEVEL
     - 31:0
     - 0
     - an antenna whose metric is below this value is converged, in the
       format of EST_METRIC (0 never converges)
   * - LANE_TIMEOUT
     - 11:0
     - 256
     - cycles without a sample of the antenna under capture that discard
       the block

EST_STATUS (0x030)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - busy
     - 0
     - the loop is not idle (phase is not 0)
   * - 2:1
     - antenna
     - 0
     - antenna under estimation
   * - 5:3
     - phase
     - 0
     - idle, armed, capturing, correlating, solving, committing (0 to 5)
   * - 15:8
     - iteration
     - 0
     - blocks finished for the current antenna
   * - 19:16
     - converged
     - 0
     - bit a is set when antenna a has converged
   * - 23:20
     - limit_reached
     - 0
     - bit a is set when antenna a reached max_iterations

The converged and limit_reached bits of an antenna give the outcome of its
last finished pass. A later pass of the same antenna writes both bits again
when it finishes, and restart or a core reset clears them.

Estimation results
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Function
   * - EST_METRIC
     - 31:0
     - metric of the last block that reached the metric step, unsigned with
       24 fraction bits (Specification, Update and metric)
   * - EST_UPDATES
     - 31:0
     - committed updates, wrapping
   * - EST_DISCARDS
     - 7:0
     - blocks discarded for c_tt below the floor
   * -
     - 15:8
     - blocks discarded for a tx_valid gap
   * -
     - 23:16
     - blocks discarded for a small pivot
   * -
     - 31:24
     - blocks discarded for the lane: not ready, silent, or with a gap
       among the raw samples (Lane faults during a capture)
   * - EST_CYCLES
     - 15:0
     - cycles from the end of the last committed block's capture to its
       commit

EST_UPDATES wraps, and each field of EST_DISCARDS stops at 255. EST_UPDATES
and EST_DISCARDS are cleared by a write (Clearing the statistics) and by
core_rst_n. EST_METRIC and EST_CYCLES are cleared only by core_rst_n.
ctl_rst_n clears none of them.

Clearing the statistics
~~~~~~~~~~~~~~~~~~~~~~~

A write to EST_UPDATES or EST_DISCARDS clears by its byte strobes. The write
data is ignored, and every such write gives OKAY, with or without strobes.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Register
     - Strobes set
     - Cleared
   * - EST_UPDATES
     - any of s_axi_wstrb[3:0]
     - all 32 bits
   * - EST_DISCARDS
     - s_axi_wstrb[0]
     - bits 7:0, c_tt below the floor
   * -
     - s_axi_wstrb[1]
     - bits 15:8, tx_valid gap
   * -
     - s_axi_wstrb[2]
     - bits 23:16, small pivot
   * -
     - s_axi_wstrb[3]
     - bits 31:24, the lane cause
   * - either
     - none
     - nothing

A field of EST_DISCARDS whose strobe is not set counts on as usual. The
clear takes effect at the core_clk edge at which the register file performs
the write. That edge comes after the write address and data have both been
accepted and before s_axi_bvalid rises. Events counted at earlier edges are
cleared, and events at later edges count on from the cleared value. An event
of the same counter or field in the cycle of the clear, which is counted at
the same edge, counts after the clear, so the counter or field reads 1, also
a field that stood at 255 (Concurrent requests). That cycle cannot be chosen
from the ports, because the time from an accepted address to its response is
not fixed.

Lane faults during a capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block is captured for the antenna under estimation a (EST_STATUS) from
the lane of the same number. An overflow drops one sample of the lane, and a
frame error drops the misframed sample and the two samples on which the lane
locks again (Receive lanes). The first sample that the lane writes into its
FIFO after such a loss is marked. The mark is seen at no port. It goes with
its sample, and when the raw capture of a block takes a marked sample, from
x[0] to x[2047] with x[0] included, the block is discarded with the lane
cause, counted in bits 31:24 of EST_DISCARDS, with no solve and no commit.
Besides this, the lane cause covers a lane that is not ready or silent
(Specification, Discards).

A marked sample takes the place of the first sample that its fault
removed, so a block whose raw samples hold a gap is never committed,
whether its fault was seen before the arm or during the capture. A mark
changes nothing when the raw capture does not take its sample: a sample read
before the capture opens, a sample of another antenna, and a sample read
after the raw buffer holds the block or after the block has been discarded.
A fault of another lane therefore changes nothing, and neither does a fault
whose missing samples would all have been read before the capture opens,
unless its marked sample is x[0] (below). Faults with no written sample
between them give one mark.

A lane that loses its lock stays ready and sends nothing until it has
locked again. Its block then ends by the silent cause, when no sample of
antenna a is read for lane_timeout cycles, or by the mark on the first sample
written after the relock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset alone
     - Effect on a mark
   * - Lane hold N
     - a mark of lane N that waits for its sample, or is queued in the FIFO,
       is cleared with the lane's samples and is never read. The first
       sample written after the release is unmarked. A capture of antenna N
       in progress is discarded because the lane is not ready.
   * - core_rst_n
     - as a lane hold of every lane, and every capture stops
   * - ctl_rst_n
     - none. A mark waiting or queued discards the block that takes its
       sample, as without the reset.

The mark tells that samples are missing before its own sample, but not
whether they would have been read before the capture opened. A block whose
x[0] is marked is therefore discarded also when its missing samples belong
before x[0] and the block holds no gap. Such a block costs one iteration
and never a wrong update. The cases that arise from a fault shortly before
an arm are listed in Specification, Release 2.0, Sound blocks discarded
right after a gap. Revision 0x03 left blocks with a gap to commit in some of
these cases (Revision 0x03), and revision 0x04 closes that limit.

COEF a,k (0x100 + 0x20 a + 4 k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Bits
     - Field
     - Reset
     - Function
   * - 31:16
     - wi
     - 0
     - real part, 15 fraction bits
   * - 15:0
     - wq
     - 0
     - imaginary part, 15 fraction bits

A read returns the live coefficient, which the loop may change at any commit.
A write is refused while run or busy is set. Busy stays set after run is
cleared until a block already in progress has finished (Concurrent
requests), so software that changes a coefficient clears run and waits for
busy to read 0 before it writes. A write made after run reads 0 but while
busy is still set gives SLVERR and leaves the coefficient unchanged.

Revision 0x03
~~~~~~~~~~~~~

Release 1.4 reads revision 0x03 in ID. Its ports, register map and
registers are those given here, except in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Revision 0x03
     - Revision 0x04
   * - ID bits 7:0
     - 0x03
     - 0x04
   * - Overflow event, frame-error event or lock low of the lane of the
       antenna under capture while the lane window is open, from the cycle
       after the arm until the three buffers hold the block
     - the block is discarded with the lane cause
     - the block is discarded only when its raw capture takes the marked
       sample
   * - Fault of that lane before the window whose gap falls among the raw
       samples
     - the block is kept and may commit at the offsets of Specification,
       Release 1.4, Faults before the arm
     - the block is discarded with the lane cause
   * - Fault of that lane before the window whose marked sample is x[0],
       with no gap among the raw samples
     - the block is kept and may commit, unless the lock is still low when
       the window opens
     - the block is discarded with the lane cause

On revision 0x03 software can find the kept blocks with a gap only through
the overflow and frame-error bits of LANE_FAULT for the antenna under
estimation, which a fault long before the arm or one inside the window sets
as well.

Revision 0x02
~~~~~~~~~~~~~

Releases 1.2 and 1.3 read revision 0x02 in ID. Their ports, register map
and registers are those of revision 0x03, except in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Revision 0x02
     - Revision 0x03
   * - ID bits 7:0
     - 0x02
     - 0x03
   * - Overflow event, frame-error event or lock low of the lane of the
       antenna under capture while the lane window is open
     - no effect on the block, which may commit
     - the block is discarded with the lane cause

Revision 0x01
~~~~~~~~~~~~~

Releases 1.0 and 1.1 read revision 0x01 in ID. Their ports, register map and
registers are those of revision 0x02, except in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Revision 0x01
     - Revision 0x02
   * - ID bits 7:0
     - 0x01
     - 0x02
   * - EST_UPDATES and EST_DISCARDS
     - RO
     - WC
   * - Write to EST_UPDATES or EST_DISCARDS, with or without strobes
     - no effect, SLVERR
     - clears by its strobes, OKAY (Clearing the statistics)
   * - Statistics cleared by
     - core_rst_n only
     - a write or core_rst_n

The two rows of Concurrent requests on a clear of the statistics do not
apply to revision 0x01.

Timing at the ports
-------------------

Every input is driven by BUFx4_ASAP7_75t_L and every output is loaded with
10 fF. Budgets on core_clk and ctl_clk count from the mean clock arrival at
the registers. The lane budgets count from the lane's forwarded clock at its
pin, on both edges.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Clock
     - Input min / max
     - Output min / max
     - Left inside
   * - rx_dataN, rx_frameN
     - rx_fclkN, both edges
     - 0.330 / 0.687 ns
     -
     - see below
   * - tx_data, tx_valid
     - core_clk
     - 0 / 0.400 ns
     -
     - 464 ps
   * - out_data, out_antenna, out_valid
     - core_clk
     - 
     - 0 / 0.445 ns
     - 419 ps
   * - s_axi_*
     - ctl_clk
     - 0 / 0.980 ns
     - 0 / 0.980 ns
     - 758 ps
   * - scan_en, scan_in, scan_out
     - chain clock
     - 0 / 40% of the period
     - 0 / 40% of the period
     - 60% of the period
   * - every port in shift
     - 10 ns
     - 0 / 4 ns
     - 0 / 4 ns
     - 6 ns
   * - core_rst_n, ctl_rst_n
     - asynchronous
     - maximum delay 0.8889 ns
     -
     -

The time left inside is the period less the port budget and the setup
uncertainty (889 - 400 - 25 ps for the transmit reference, 889 - 445 - 25 ps
for the output, 1,778 - 980 - 40 ps for AXI). The transmit reference and the
output are therefore registered at the pins. The transmit reference comes
from the adjacent uplink chain, hence its short delay, and the AXI budget
spans the control fabric.

A lane beat is valid from 330 ps before to 330 ps after the edge that
captures it, at the pins. With 40 ps of setup and 10 ps of hold uncertainty,
the clock path to a capture flop may be up to 290 ps shorter and up to 320 ps
longer than the data path, less the flop's own setup and hold. The nine
inputs of a lane must agree on data arrival minus clock arrival within the
per-lane spread of Specification, Sign-off targets.

Concurrent requests
-------------------

These are the cases where two requests can meet on one address or resource,
with the outcome, or with a statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI read and write of one address held in the same cycle
     - The write is performed first, so the read returns the written value.
       A read whose access has already been passed to the register file
       before the write became complete returns the old value.
       EST_UPDATES and EST_DISCARDS hold no written data and have the next
       row instead.
   * - AXI read of EST_UPDATES or EST_DISCARDS held in the same cycle as a
       write that clears it
     - The write is performed first, so the read returns the cleared value,
       0, or 1 after an event in the cycle of the clear. Events counted
       between the clear and the read's own access are added as usual.
       Only the tx_gap and lane fields can count again that soon, when
       blocks are discarded within a few cycles of their arm (a lane that
       is not ready, or a tx_gap_max or lane_timeout of a few cycles), so
       those two fields can read more than 1. A field whose strobe was not
       set returns its count. A read whose access has already been passed
       to the register file before the write became complete returns the
       value before the clear.
   * - Clear of EST_UPDATES, or of a field of EST_DISCARDS, in the cycle of
       a count event of that counter or field
     - The event counts after the clear, so the counter or field reads 1,
       also a field that stood at 255. An event of a field that is not
       cleared counts as usual.
   * - Write address before write data
     - The address is held and awready stays low. The write is performed
       when the data arrives.
   * - Write data before write address
     - The data is held and wready stays low. The write is performed when
       the address arrives. The outcome is the same in either order or with
       both in one cycle.
   * - W1C clear of a fault bit in the same cycle as a new event on that bit
     - The event wins and the bit stays set. Other bits are cleared as
       written.
   * - Software coefficient write and a commit of the same tap
     - They never meet. A commit is made only while busy is set, a software
       write is refused while run or busy is set, and busy rises only after
       run has been set, so no write is accepted from the arm of a block to
       its commit.
   * - Coefficient writes while the loop runs, or after run is cleared
       while busy is still set
     - Refused with SLVERR, the coefficient is unchanged. Reads are served,
       and T taps read by separate accesses may straddle a commit.
   * - Run cleared in the middle of a block
     - A block whose capture has started is finished and may commit, and
       busy stays set until then. An arm that has seen no tx_valid beat is
       dropped and not counted. The loop then goes idle with its antenna,
       iteration count and flags kept.
   * - Restart while busy
     - A block whose capture has started is finished and may commit, and an
       arm that has seen no tx_valid beat is dropped. The restart then takes
       effect when the loop is idle, before it arms again.
   * - Estimation settings written while busy
     - The new value is used no later than the next arm. Which value a block
       in progress uses is free, so settings should be changed while busy
       is low.
   * - Lane hold set while samples are in flight
     - A sample read from the FIFO before the hold takes effect is output
       normally. Samples in the lane or in the FIFO are dropped. The
       antenna's history is cleared while the lane is not ready, so an
       output whose history overlaps that clear is not specified.
   * - Lane hold released while the DFE is sending
     - Beats are ignored until the lane's reset has completed on rx_fclk.
       Alignment then starts wherever the beats are, and the first sample
       written is the third complete sample after lock is sought (Receive
       lanes, Alignment and lock).
   * - core_rst_n asserted with an AXI access outstanding
     - The access completes with SLVERR, and a read returns 0. The register
       file is reset whether or not it had performed the access. A response
       already valid when core_rst_n falls stays as it is until its ready.
       A write with only its address or only its data accepted is not
       outstanding. It waits for its other half and is performed after the
       release. Where core_rst_n falls so shortly before the ctl_clk edge
       that gives the response that its clear has not yet reached the
       response registers, the response may be OKAY or SLVERR.
   * - ctl_rst_n asserted with an AXI access outstanding
     - The access is abandoned with no response. The register file may or
       may not have performed it, and the order is free. The master is
       expected to be reset with the engine.
