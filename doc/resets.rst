Wasaga-IQC resets
=================

Wasaga-IQC has two reset ports, core_rst_n and ctl_rst_n, both active low and
asynchronous to every clock, and a hold for each lane that software sets
through the lane control register. The two ports are independent. Either may
be asserted alone, and the behaviour of each alone is given here, as is the
behaviour of both together.

Reset sources
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Source
     - Scope
   * - core_rst_n
     - the whole core_clk domain, configuration and coefficients included,
       and through the lane holds the write side of every lane
   * - ctl_rst_n
     - the AXI engine on ctl_clk alone
   * - lane_reset bit N
     - lane N, both its write side on rx_fclkN and its FIFO read side on
       core_clk
   * - lane_enable bit N at 0
     - exactly as lane_reset bit N

Effect on the clock domains
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 24 32

   * - Source
     - core_clk domain
     - ctl_clk domain
     - Lane write sides
   * - core_rst_n
     - every register to its reset value, coefficients to zero, estimation
       loop idle, corrector pipeline emptied, every lane held
     - not reset, an outstanding access completes with SLVERR
     - every lane cleared at once and held, with or without its clock, until
       software enables it
   * - ctl_rst_n
     - not reset, configuration, coefficients, lanes and estimation run on
     - AXI engine reset, an outstanding access is abandoned
     - not affected
   * - Lane hold N
     - lane N's FIFO emptied and its read side held, ready N low, antenna N
       history at zero, lane N skipped, a capture of antenna N discarded
     - not affected
     - lane N cleared at once and held, with or without its clock, other
       lanes not affected

The SRAM contents are not reset. They are never read before a capture has
written them. The fault bits, counters and coefficients of an antenna are
kept through its lane hold.

Effect on the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - core_rst_n
     - ctl_rst_n
     - Lane hold N
   * - rx_fclkN, rx_dataN, rx_frameN
     - ignored on every lane, until software enables it
     - taken as usual
     - ignored on lane N
   * - tx_data, tx_valid
     - ignored
     - taken as usual
     - taken as usual
   * - out_data, out_antenna, out_valid
     - out_valid low from the second core_clk edge
     - as usual
     - no output of antenna N after the samples already read
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - low at once
     - low at once
     - as usual
   * - s_axi_bvalid, s_axi_rvalid
     - the outstanding access is answered with SLVERR
     - low from the second ctl_clk edge
     - as usual
   * - scan_out
     - as usual
     - as usual
     - as usual

In this table an edge is counted from the assertion of the reset. No port
accepts a transfer while the logic behind it is in reset: the lane pins are
ignored while their lane is held, the transmit reference is ignored during
core_rst_n, and the AXI ready outputs are low while either reset port is
asserted. The ready outputs are held low through the asynchronous outputs of
both reset synchronizers, so they fall with the port and need no clock edge.
They rise again only when the synchronous resets of both domains have been
released.

Reset synchronizers
-------------------

Each reset port has a reset synchronizer in its clock domain, and each lane
has one on its forwarded clock, cleared by the lane hold.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Behaviour
   * - Asynchronous reset
     - asserted at once with its input, released after two rising edges of
       the domain's clock, held inactive by scan_en
   * - Synchronous reset
     - the asynchronous output registered once more on the same clock

Most flops take the synchronous reset as a synchronous input, because no scan
flop of the kit has an asynchronous reset. Their reset is asserted on the
second rising edge after the port falls, and they run normally from the
fourth rising edge after the port rises. Flops on the asynchronous output are
released after the second edge.

The assertion is registered before it reaches the synchronous resets. If the
raw asynchronous assertion drove them, it would reach flops of one domain on
different edges. A request flop could then outlive its address and data by
one cycle, and the register file would perform a request with half-cleared
address and data on kept configuration (Design review, S3). Registered, the
assertion reaches every synchronous reset of a domain on the same edge, and
its paths are timed like any other. The registering flop samples an
asynchronous edge, but it has most of a cycle to settle before its fan-out
takes its value.

Asynchronous flops
------------------

These flops reset asynchronously, with their clear held inactive by scan_en
and a mux on their data input for shift:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Flops
     - Reason
   * - Stages of the reset synchronizers
     - they must assert without a clock edge
   * - Lane hold (one a lane, core_clk)
     - set by core_rst_n at once, so that the lanes are cleared before any
       edge
   * - Lane write pointers and their Gray copies
     - a lane clock can be stopped while core_rst_n or the hold is asserted
   * - Lane flags (locked, event toggles, reset-done) and the pending gap
       mark
     - as the write pointers. A stopped lane would otherwise keep a mark and
       put it on its first sample after the release
   * - AXI ready flops and the engine's core reset flag (ctl_clk)
     - the readies fall with either port, and an access outstanding when
       core_rst_n falls is answered SLVERR even where the register file
       performs it before its synchronous reset

A synchronous reset would leave a stopped lane with its old write pointer.
After the release the read side would see stale samples as valid, and the
restart would move two Gray bits at once (Design review, R5).

Every clock gate is enabled while its domain is in reset, so that the
synchronous reset reaches the flops behind it.

Lane hold
---------

Lane N is held while lane_reset bit N is 1 or lane_enable bit N is 0. The
hold is a core_clk flop set asynchronously by core_rst_n, which clears the
lane's reset synchronizer and with it the whole write side (capture flops,
assembly, write pointer, Gray copy and flags), whether rx_fclkN runs or not.

A lane becomes ready when its hold is low and its reset-done flag, set once
the lane's own reset synchronizer has released, has crossed to core_clk
through a synchronizer. The FIFO read side stays in reset while the lane is
not ready, the scheduler skips it, and the antenna's history is held at zero.
A disabled lane is thus held in reset on both sides, and enabling it never
delivers stale samples or a gap in its history (Design review, S4).

The hold flop follows a write to the lane control register by one core_clk
cycle. After the hold falls, the lane looks for the frame pattern from the
beat pair that begins on the second rising edge of rx_fclkN, or on the third
where the hold falls close to an edge. Ready rises no earlier than three
rising edges of rx_fclkN and then two core_clk edges later. With rx_fclkN
stopped, the lane stays not ready. The first sample written after the
release is given in Interface, Alignment and lock.

Minimum lengths
---------------

Each reset must last long enough to clear every pipeline and handshake behind
it. The lengths below are counted with the domain's clock running. The lane
side is cleared asynchronously and needs no lane clock.

core_rst_n
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - What must be cleared
     - core_clk edges after assertion
   * - Synchronous resets take the registered assertion
     - 2
   * - Gated flops take it, their clock gates having opened after the
       first edge
     - 2
   * - Lane status synchronizers, which have no reset, show the cleared lane
       flags, and their edge detectors agree with them, so that no stale
       event follows the release
     - 3
   * - The AXI engine sees the reset on a ctl_clk edge, answers SLVERR and
       drops its request, and the register file sees the request low
     - 4

The longest chain takes four edges. The minimum length of core_rst_n is 16
core_clk cycles (14.2 ns), four times that chain and a whole number of
ctl_clk cycles (8). ctl_clk must run during core_rst_n for the outstanding
access to be answered.

ctl_rst_n
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - What must be cleared
     - ctl_clk edges after assertion
   * - The AXI engine takes the registered assertion and drops its request
     - 2
   * - The register file sees the request low and drops its acknowledge, so
       that the first access after the release starts from an idle handshake
     - 3

The minimum length of ctl_rst_n is 4 ctl_clk cycles (7.1 ns), one more than
that chain.

Lane hold length
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - What must be cleared
     - core_clk edges after assertion
   * - The FIFO read side takes its synchronous reset
     - 1
   * - The write pointer and reset-done synchronizers, which have no reset,
       show the cleared lane side
     - 2

The minimum length of a lane hold is 4 core_clk cycles (3.6 ns), twice that
chain. Two writes to the lane control register are always further apart
than that, because each access takes a full request and acknowledge in the
1:2 relation.

Both ports together
-------------------

When both ports are asserted, each domain behaves as under its own reset. The
AXI engine abandons any outstanding access, and the ready outputs stay low
until both ports have been released and both synchronizers have let go. The
two ports may be released in either order. The ready outputs are registered
from both synchronous resets, so they rise on the first rising edge of
ctl_clk after the third rising edge of each domain's clock after its port
rises. That is the fourth ctl_clk edge after ctl_rst_n rises, and the first
ctl_clk edge after the third core_clk edge after core_rst_n rises, whether the
port is released alone or with the other. An access offered in the first
cycle after the release waits for them and is then performed normally.
