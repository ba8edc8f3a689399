Wasaga-IQC integration notes
============================

Wasaga-IQC is delivered as one hardened partition, ``wasaga_iqc``, with a
single instance in the modem serving all four receive antennas. Its ports,
registers and port budgets are given in the Interface document, and its reset
behaviour in the Resets document. These notes give what the chip around it
must provide, and how the hand-off views are to be read. The current
hand-off is release 2.1, of revision 0x04 (Release 2.1). The sections on
releases 2.0, 1.2 and 1.4 keep what those releases changed. A figure names
the run and the release that gave it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 12 28

   * - Clock and port
     - Source at the chip
     - Functional period
     - Shift period
     - Relation
   * - core_clk
     - modem PLL through the chip's clock tree
     - 0.8889 ns (1.125 GHz)
     - 10 ns
     - reference of the block
   * - ctl_clk
     - core_clk divided by two at the chip, after the same source
     - 1.7778 ns
     - 10 ns, in step with core_clk
     - every rising edge on a rising edge of core_clk; timed both ways
   * - rx_fclk0 to rx_fclk3
     - forwarded by the DFE from its sample-rate PLL with the lane's data
     - 2.0345 ns, data on both edges
     - 10 ns
     - asynchronous to core_clk and to each other

The partition's constraints declare ctl_clk as a clock generated from
core_clk by two at its own port (by one in shift). The two clocks must
therefore reach the partition's pins with the same insertion from their
common source, and the AXI fabric must be timed against ctl_clk at the
partition's boundary. Inside, ctl_clk is balanced to the mean arrival of
core_clk at the registers.

Clock insertion inside the partition, from its pin to the registers at SS,
is 258.0 ps on core_clk (39.6 ps of skew over all sinks) and at most
132.2 ps on a lane clock (rx_fclk0); these come from ``make clock-report``
in the release run of release 1.1. The chip's tree must allow for them when it balances
core_clk and ctl_clk against other partitions.

A forwarded lane clock may stop or start at any time. A lane whose clock
stops delivers nothing and is skipped, and the other lanes are not affected.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Reset
     - Domain
     - Assertion and release
     - Minimum length
   * - core_rst_n
     - core_clk, and the write side of every lane through its synchronizer
     - asserted asynchronously, released through a reset synchronizer in
       each domain
     - 16 core_clk cycles (14.2 ns), with core_clk and ctl_clk running
   * - ctl_rst_n
     - ctl_clk (the AXI engine alone)
     - asserted asynchronously, released through a reset synchronizer
     - 4 ctl_clk cycles (7.1 ns), with ctl_clk running
   * - lane hold N (LANE_CTRL)
     - one lane, both FIFO sides
     - set and cleared by software
     - 4 core_clk cycles (3.6 ns); two register writes are always further
       apart
   * - both ports in shift
     - every domain
     - held inactive by the tester while shifting
     - not applicable

The lengths are derived in Resets, Minimum lengths. The lane clocks need not
run during a reset. The reset ports are bounded inside the partition by a
maximum delay of one core_clk period from the pin, with no hold check, and
carry no port budget.

At power-up both reset ports are asserted with core_clk and ctl_clk running,
each for at least its minimum length. They may be released in either order.
After the release, software brings the block up in this order:

#. Read ID and check the code, the tap count and the revision (Release 1.2,
   Release 1.4 and Release 2.0).
#. Enable the lanes in LANE_CTRL, with their reset bits at 0, once the DFE
   is sending.
#. Wait for the ready and locked bits of those lanes in LANE_STATUS, then
   clear LANE_FAULT.
#. Write the estimation settings, then set run in EST_CTRL with the antenna
   mask. The reset values of delta_shift, mu_shift and pivot_shift (4, 3
   and 12) corrected both subband cases of the Modelling study of the solver
   loading (Subband uplink).

The corrector runs from the first sample with zero coefficients, which pass
the samples through unchanged, and needs no setting.

Software may also write the coefficients (COEF), for example to load taps
found earlier. A coefficient write is accepted only while run in EST_CTRL
and busy in EST_STATUS both read 0, and otherwise gives SLVERR with the tap
unchanged. Busy stays set after run is cleared until a block whose capture
has started has finished, and that block may still commit. To change taps
after the loop has run, software clears run, waits for busy to read 0 and
then writes the taps. A driver that waits only for run to read 0 will see
SLVERR (Interface, COEF a,k).

Release 2.1
-----------

Release 2.1 is the current hand-off. It is a new layout of every mask, made
by the flow of release 2.0 from an RTL that differs in the AXI engine
alone. The outline, every pin and the pin order, the clocks, resets, port
budgets and scan ports are those of release 2.0, and so of release 1.4
(``make pin-table-compare``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Release 2.0
     - Release 2.1
   * - ID bits 7:0
     - 0x04
     - 0x04
   * - An access accepted before core_rst_n falls, whose response is not
       yet valid
     - SLVERR, except where the register file performs it in the cycles
       before the core's synchronous reset and the engine sees its ack
       first, which gives OKAY (and a read the value from before the reset)
     - SLVERR, and a read returns 0
   * - A failed read's data
     - 0
     - 0, gated by the error bit

Both releases read revision 0x04, so a driver cannot tell them apart by ID.
A driver that treats every response given across a core reset as failed
serves both.

Every layout figure of these notes that names release 2.0 was measured on
the release 2.0 layout. The release 2.1 layout gives these, in its release
run:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0
     - Release 2.1
     - Measured by
   * - core_clk insertion and skew at SS
     - 288.9 ps and 51.3 ps
     - 263.5 ps and 34.8 ps
     - ``make clock-report``
   * - largest lane clock insertion at SS
     - 127.7 ps, rx_fclk0
     - 123.4 ps, rx_fclk1
     - ``make clock-report``
   * - scan chain lengths
     - Scan chains
     - Scan chains
     - ``make scan-shift-final``
   * - utilization with and without the spares
     - 57.8% and 57.2%
     - 57.8% and 57.2%
     - ``make vt-share``
   * - static IR drop at SS, VDD and VSS
     - 0.85% and 0.83%
     - 0.80% and 0.79%
     - the sign-off run of ``make signoff``
   * - port arcs of the timing models against the layout
     - within 3.0 ps
     - within 3.44 ps
     - ``make check-model-arcs``
   * - spare clusters and cells
     - 93 clusters (8 and 9 mask), 1,615 cells, 110 flops
     - 94 clusters (6 and 12 mask), 1,634 cells, 112 flops
     - ``make spares-list``
   * - register to cluster, largest: uniform, register file, estimation
       control
     - 17.88, 11.14 and 13.59 um
     - 17.99, 14.07 and 12.67 um
     - ``make spares-reach``

The spare set of Release 2.0, Spare set, stands on this layout with these
counts. With 6 mask clusters in the register file and 12 in the estimation
control, those areas give 72 and 144 mask or clear bits and 12 and 24
register bits (Release 2.0, Bits within reach); the uniform clusters are
as in release 2.0.

In func, scan_in[0] and scan_in[8] have no timing arcs on this layout: their
chains begin on the first stages of the reset synchronizers, whose scan
multiplexer case analysis on scan_en holds on its functional input.

Release 2.0
-----------

Release 2.0 was the hand-off before release 2.1. It is an all-layer revision
(Specification, Release 2.0), in which the RTL of revision 0x04 is
synthesized and laid out from the start with spare cells in the base flow,
so every layer is new and no mask of release 1.4 is reused. The partition
keeps its place in the chip. Its outline (216.162 x 146.88 um), every pin's
name, direction, layer and rectangle, the M7 supply straps included, and so
the pin order are those of release 1.4. ``make pin-table-compare`` holds the
LEF of the hand-off to the pin table of release 1.4, written from that
release's LEF, and fails on any shape lost or gained. The table holds the
pins alone. The outline is set by the flow's settings and held by ``make
check-floorplan`` and the die goal of the sign-off. Clocks, resets, port
budgets and the scan ports are unchanged, as given in the sections of these
notes.

Software
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Release 1.4 (revision 0x03)
     - Release 2.0 (revision 0x04)
   * - ID bits 7:0
     - 0x03
     - 0x04
   * - A fault of the lane under capture whose missing samples fall among
       the block's raw samples
     - discarded when the fault is seen in the lane window, and kept at the
       offsets of the known limit of release 1.4
     - discarded with the lane cause, whenever the fault was seen
   * - A fault of that lane whose missing samples fall just before x[0], so
       that x[0] is the marked sample and the block holds no gap
     - kept, unless the lock is still low when the window opens
     - discarded with the lane cause
   * - A fault of that lane in the lane window whose marked sample comes
       after the raw buffer holds the block
     - discarded with the lane cause
     - no effect
   * - Loss of lock of that lane
     - discarded while the lock is low in the window
     - discarded by the silent cause after lane_timeout cycles, or by the
       mark on the first sample after the relock
   * - A fault of another lane
     - no effect
     - no effect

Each lane marks the first sample that it writes into its FIFO after a
sample that never reached it. An overflow loses one sample, and a frame
error the misframed sample and the two on which the lane locks again. The
mark is seen at no port. When the raw capture of a block takes a marked
sample, from x[0] to x[2047], the block is discarded with no solve and no
commit and counted in the lane field of EST_DISCARDS, bits 31:24 (Interface,
Lane faults during a capture). That field therefore counts, besides a lane
that is not ready or silent, every block with a gap among its raw samples,
and on revision 0x04 it can rise while every lane stays ready and locked.
LANE_STATUS and LANE_FAULT are unchanged.

The known limit of release 1.4 is closed. No block with a gap among its raw
samples commits, whether its fault was seen before the arm or during the
capture, so the check of LANE_FAULT after each committed update that
Release 1.4, Known limit, asks for is needed on revision 0x03 alone. A
driver that serves both revisions chooses by the revision in ID.

One mark bit cannot tell a gap just before x[0] from one in its slot, so a
sound block that starts right after a gap is discarded too. That costs one
block, which counts towards max_iterations as every discard does, and never
commits a wrong update. The fault offsets before an arm at which it happens
are given in Specification, Release 2.0, Sound blocks discarded right after
a gap.

Layout
~~~~~~

Every figure of these notes that was measured on a layout belongs to the
release that it names. Releases 1.2 to 1.4 were made on the routed layout
of release 1.1 and keep its clock tree and the places of its cells. The
release 2.0 layout is new, so each such figure was measured on it again by
the target in the table, in the release run (``make release``).

.. list-table::
   :header-rows: 1
   :widths: 30 26 18 26

   * - Figure
     - Earlier figure
     - Release 2.0
     - Measured by
   * - core_clk insertion and skew at SS
     - 258.0 ps and 39.6 ps (releases 1.1 to 1.4)
     - 288.9 ps and 51.3 ps
     - ``make clock-report``
   * - largest lane clock insertion at SS
     - 132.2 ps, rx_fclk0 (release 1.1)
     - 127.7 ps, rx_fclk0
     - ``make clock-report``
   * - scan chain lengths
     - Scan chains (releases 1.1 to 1.4)
     - Scan chains
     - ``make scan-shift-final``
   * - utilization, cells and SRAMs over the core
     - 55.9% placed, 57.1% routed (release 1.1)
     - 57.8% routed with the spares, 57.2% without
     - ``make vt-share``, and the sign-off run of ``make signoff``
   * - static IR drop at SS, VDD and VSS
     - 0.80% and 0.79% (release 1.1)
     - 0.85% and 0.83%
     - the sign-off run of ``make signoff``
   * - port arcs of the timing models against the layout
     - within 4.2 ps (release 1.1)
     - within 3.0 ps
     - ``make check-model-arcs``
   * - spare set, distances
     - 94 clusters on the layout of release 1.2 (release 1.3)
     - Spare set below
     - ``make spares-list``, ``make spares-reach``

The new flops lengthen the chains. Each lane chain takes the 9 flops of its
lane's gap mark (8 FIFO bits and the pending register), and the core_clk
chains take the issue bit and the 110 spare flops.

Spare set
~~~~~~~~~

Spare cells stand in clusters over the standard-cell area, each with its own
tie-low cell (Specification, Release 2.0, Layout and spare cells). They are
placed after global placement and before scan stitching and clock tree
synthesis, locked, and kept from every repair, resize and buffer removal.
They serve later fixes and are counted apart from the logic. A uniform
cluster holds the cells of release 1.3 and one spare flip-flop. A mask
cluster, in the register file or the estimation control, holds the ANDs of a
per-bit mask or clear and two spare flip-flops.

.. list-table:: Cells of a spare cluster, all LVT (suffix _ASAP7_75t_L)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Uniform
     - Mask
     - Function in the list
   * - INVx2
     - 2
     - 4
     - inv
   * - BUFx4
     - 1
     -
     - buf
   * - NAND2x1
     - 2
     - 4
     - nand2
   * - NOR2x1
     - 2
     -
     - nor2
   * - AND2x2
     - 1
     - 8
     - and2
   * - OR2x2, NAND3x1, NOR3x1, AOI22x1, OAI22x1, XOR2x1
     - 1 each
     -
     - or2, nand3, nor3, aoi22, oai22, xor2
   * - SDFHx1 (spare flip-flop)
     - 1
     - 2
     - flop
   * - TIELOx1
     - 1
     - 1
     - tielo
   * - TIEHIx1
     - 1
     -
     - tiehi
   * - Cells, inputs on the tie-low net
     - 17, 32
     - 19, 30
     -

Every logic input and the data input of every spare flop are on the
cluster's tie-low net, every logic output is open, and the output of the
TIEHIx1 is open too. A spare flop takes its clock from a core_clk leaf of
the tree and is balanced like any register. Its scan enable is on scan_en,
and it is a link of a core_clk chain, whose next scan input its output QN
drives alone.

The figures below come from the release run of release 2.0. The grid
follows from the floorplan; the number of mask clusters and every distance
follow from the placement (``make spares-list`` and ``make spares-reach``).

.. list-table:: Spare set by area, release 2.0 (``make spares-list``)
   :header-rows: 1
   :widths: 22 10 10 9 10 11 28

   * - Area
     - Kind
     - Clusters
     - Cells
     - Spare flops
     - Cell area
     - Place
   * - west
     - grid
     - 32
     - 544
     - 32
     - 63.45 um2
     - 4 columns of 8 at 18.38 x 17.82 um, west of the SRAM halos
   * - band
     - grid, edge
     - 16, 16
     - 544
     - 32
     - 63.46 um2
     - 8 columns of 4 at 17.29 x 17.46 um between the SRAM rows, the two
       outer rows 1.08 um outside the halos
   * - channel_south_0 to 2, channel_north_0 to 2
     - channel
     - 2 each
     - 34 each
     - 2 each
     - 3.97 um2 each
     - on the channel's centre line, at a quarter and three quarters of its
       height
   * - register_file
     - mask
     - 8
     - 152
     - 16
     - 16.45 um2
     - at the centres of a greedy cover of the registers under u_regfile
   * - estimation_control
     - mask
     - 9
     - 171
     - 18
     - 18.50 um2
     - at the centres of a greedy cover of the registers under
       u_estimator.u_control
   * - all
     -
     - 93
     - 1,615
     - 110
     - 185.65 um2
     - 76 uniform and 17 mask clusters

``make spares-list`` writes the list of spare cells and its count by area
and kind from the final layout by query, into
``build/flow/spares/wasaga_iqc_spares.csv`` and
``build/flow/spares/wasaga_iqc_spares_count.csv``. Both are handed off with
the views and begin with a comment line that names their generator.
The columns are those of release 1.3 (Spare cells, Spare list), with flop
among the functions and a flop column in the count. A spare flop is named
spare_<cluster>_flop<n>, and its tie_net is the net of its data input.

.. list-table:: Checks of the spare cells on the final layout
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Holds
     - Seen to fail by
   * - ``make spares-check``
     - every spare against the plan and the placement record of the spare
       step: its master in the kit and as planned, no master that the flow
       bars but the SDFHx1 of a spare flop, the place and orientation of the
       record, fixed. Every
       logic input and every flop data input on its own cluster's tie-low
       net, every logic output open. Every flop clock reaching the core_clk
       port through the tree, its scan pins connected, its output reaching
       the next scan input alone. Every tie-low net with one driver, the
       inputs of its own cluster alone and a wire. Every cluster complete
     - ``make spares-check-bad``: ten copies of the layout, each with one
       fault (a master not in the kit, a barred logic master, a barred scan
       flop in place of the SDFHx1, a logic input and a flop data input off
       the tie net, a flop clock off the tree, a loaded output, a loaded
       tie-high, a flop output with a second load, a moved spare)
   * - ``make spares-reach``
     - every register of the register file and of the estimation control
       within 20 um of one of its unit's mask clusters, and the distances
       above
     - ``make spares-reach-bad``: every mask cluster of the register file
       moved 80 um east, and a missing layout
   * - ``make spares-kept``
     - every spare locked and kept from change, and every tie-low net kept,
       in the final database, which its DEF cannot show
     - ``make spares-kept-bad``: a copy with one spare freed
   * - ``make spares-list``
     - the list and the count above
     -

The spare check does not judge whether the tie wires reach every pin, nor
timing and the clock tree, which the sign-off run and the clock report
measure.

Distances are Manhattan, from the centre of a register to the centre of a
cluster, the mean of its cells' centres. The registers are the flip-flops,
without the spare flops, the clock gates and the SRAMs.

.. list-table:: Register to cluster, release 2.0 (``make spares-reach``)
   :header-rows: 1
   :widths: 36 12 12 40

   * - Registers to clusters
     - Registers
     - Largest
     - Farthest register
   * - every register to its nearest uniform cluster
     - 9,872
     - 17.88 um
     - a FIFO word bit of lane 0 (memory_q[1][13]), to west_1_3
   * - register file (u_regfile) to its own mask clusters
     - 276
     - 11.14 um
     - ctt_floor_q[18], to register_file_3
   * - estimation control (u_estimator.u_control) to its own mask clusters
     - 431
     - 13.59 um
     - coef_in_q[54], to estimation_control_8

``make spares-reach`` fails when a register of the register file or the
estimation control lies more than 20 um from its unit's nearest mask
cluster. It reports the uniform distance and the registers over 20 um but
does not fail on them, so the bound that integration can rely on for every
register is the measured figure of the release run.

Spare flops in a later fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix that needs a register uses a spare flop where it stands.
The flop stays in its chain, on its clock leaf and on scan_en, and only its
data input D is moved from the tie-low net to the new logic. The chains,
the clock tree and the scan shift are then unchanged, and the scan shift
simulation through every chain still holds. A fix must not take the flop
out of its chain, because a working flop would then be on no chain and the
chain that it left would change (Design review, Release 2.0, R2-2).

No scan flop of the kit has a reset pin, so a register that needs a reset
takes it in its data, as every other register does. The new logic is gated
with the nearest leaf of the core reset tree, so that the next state is the
reset value while core_rst_n is asserted, and the equivalence check
proves it against the RTL of the fix (Design review, Release 1.4, M2).

The spare flop has no enable, so a register that must hold its value takes
it back through its data logic, with an AOI22x1 or OAI22x1 and an INVx2 on
the select as the multiplexer. Its only output is QN, the inverse of the
stored bit, which already drives the next scan input. The fix adds its
loads to that net and inverts where the function needs the true value.

The spare check of the base refuses a spare input that is not on its tie
net, a loaded output and a flop output that reaches more than the next scan
input. A fix therefore checks its spares against its own list of used
cells, as release 1.4 did (Design review, Release 1.4, M3).

Bits within reach
~~~~~~~~~~~~~~~~~

A per-bit mask or clear takes one two-input AND for each bit: an AND2x2, or
a NAND2x1 followed by an INVx2. A mask cluster gives 12 of them (8 AND2x2
and 4 NAND2x1 with their INVx2) and two register bits, and a uniform cluster
gives 3 (its AND2x2 and two NAND2x1 with their INVx2) and one register bit.
A new register bit that needs a reset takes one of the ANDs for its gate.
The decode of a clear (a NAND3x1, or a NOR3x1 and an INVx2) comes from a
uniform cluster, since a mask cluster holds none.

.. list-table:: Bits from the clusters of each area, release 2.0
   :header-rows: 1
   :widths: 34 22 22 22

   * - Area
     - Clusters
     - Mask or clear bits
     - Register bits
   * - register_file
     - 8 mask
     - 96
     - 16
   * - estimation_control
     - 9 mask
     - 108
     - 18
   * - west
     - 32 uniform
     - 96
     - 32
   * - band
     - 32 uniform
     - 96
     - 32
   * - each channel
     - 2 uniform
     - 6
     - 2

The counts take the clusters of each area alone. A fix reaches the clusters
near its registers, of its own area and of the areas next to it, so a fix
whose registers lie together can count on the clusters within about 20 um
of them, down to one uniform cluster: 3 bits and one register bit. A 32-bit
mask or clear fits in the mask clusters of the register file and of the
estimation control. A fix with more bits than the clusters near its
registers give remains an all-layer change.

Release 1.2
-----------

Release 1.2 is a functional ECO on the routed layout of release 1.1
(Specification, Release 1.2). Its ports, pins, pin order, outline, clocks,
resets, port budgets, scan chains and power pins are those of release 1.1.
The change is in the register interface, which software sees.

Software
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Releases 1.0 and 1.1
     - Release 1.2
   * - ID bits 7:0
     - revision 0x01
     - revision 0x02
   * - EST_UPDATES and EST_DISCARDS
     - read-only, a write gives SLVERR
     - cleared by a write, which gives OKAY
   * - Clearing the statistics
     - core_rst_n only
     - a write, or core_rst_n

Software tells the parts apart by the revision in ID, since the code and the
tap count are the same. On revision 0x02 a write to EST_UPDATES with any
byte strobe set clears it, and a write to EST_DISCARDS clears each field
whose strobe is set, whatever the data. A write with all four strobes set
therefore clears either register whole (Interface, Clearing the
statistics). On revision 0x01 the same write changes nothing and gives
SLVERR, so a driver that serves both revisions clears only on 0x02. On 0x01
it can only take differences of successive reads, which fail once a field of
EST_DISCARDS has stopped at 255.

The statistics no longer need core_rst_n, which also resets the
configuration and coefficients and stops the corrected stream of all four
antennas. They can be cleared while the loop runs and the lanes deliver, and
nothing else changes. A block that is committed or discarded in the cycle
of the clear is counted after it, so a read just after a clear need not
return 0 (Interface, Concurrent requests).

Release 1.4
-----------

Release 1.4 is a metal-only fix on the spare layout of release 1.3
(Specification, Release 1.4), and was the hand-off before release 2.0. Its
ports, pins, pin order, outline, clocks, resets, port budgets, scan chains,
power pins and base layers are those of release 1.3. The change is in the
function of the estimation loop, which software sees through one register
field and the revision. The make targets named for release 1.4 here and
under Spare cells belong to its commit (06cbaa9) and are not in the current
tree.

Software
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Releases 1.2 and 1.3
     - Release 1.4
   * - ID bits 7:0
     - revision 0x02
     - revision 0x03
   * - Overflow, frame error or loss of lock on the lane of the antenna under
       capture while its block fills
     - not seen by the loop, and the block may commit a wrong update
     - the block is discarded and counted in the lane field of
       EST_DISCARDS, bits 31:24
   * - The same on another lane
     - no effect
     - no effect

A driver tells the parts apart by the revision in ID. On revision 0x03 the
lane field of EST_DISCARDS also counts blocks that a fault of their own lane
spoiled, so the field can rise while every lane stays ready. The loop goes
on with a fresh block, and the discard counts towards max_iterations as
every discard does (Interface, Revision 0x03).

Known limit
~~~~~~~~~~~

An overflow of the lane under capture seen shortly before the arm of a
block can leave its gap among the block's first raw samples with nothing
in the lane window to catch it, and the block then commits. In the run
pre_arm of ``make metal-bench`` (T = 3, tx_offset 0, every lane's FIFO backed
up), the lane cause let blocks through with a gap among their raw samples
for an overflow 9 to 32, 34 and 35 core_clk cycles before the arm, and for
a frame error at 17 cycles. The run ends each block with a transmit gap, so
none commits there; in normal running such a block commits. Every other
offset from 0 to 40 cycles was discarded or clean. Closing these cases
needs a register per lane that holds the fault until the FIFO has drained,
and no spare flip-flop exists, so that register is listed for the next
all-layer change.

In normal running the FIFOs are nearly empty (Specification, Data flow),
and an overflow or frame error stays visible in LANE_FAULT until software
clears it. The driver should clear LANE_FAULT before it sets run and keep
the live coefficients. After each committed update it reads LANE_FAULT, and
if the overflow or frame-error bit of the antenna under estimation is set,
it clears the bit and either runs the estimate of that antenna again or
restores the kept coefficients (Interface, Revision 0x03). Revision 0x04
closes this limit (Specification, Release 2.0).

Masks
~~~~~

A layer-by-layer comparison of the release 1.3 and 1.4 streams (``make
metal-masks``, merged regions) finds M1 and every front-end layer
unchanged. These masks change and must be made again: V1, M2, V2, M3, V3,
M4, V4, M5, V5, M6, V6 and M7. The touched nets were routed on M2 to M7.
Some new nets climb to M6 and M7, and tapped nets that had wires on those
layers were drawn again whole. M8 and M9 belong to the chip's grid and
carry nothing of the block.

Port budgets
------------

Every input is driven by BUFx4_ASAP7_75t_L and every output is loaded with
10 fF. Budgets on core_clk and ctl_clk count from the mean clock arrival at
the block's registers. The hand-off SDC of each corner names, for each
clock, the register clock pin that sign-off takes at that mean on the routed
layout as the budget's reference pin. The register nearest the mean differs
between SS and FF, and no one register came within 1 ps of both on the
layout of release 1.2, so the constraints are handed off for each corner.
Lane budgets count from the lane's forwarded clock at its pin.

.. list-table:: Functional mode (func)
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Clock and edge
     - Input delay, min / max
     - Output delay, min / max
   * - rx_dataN[7:0], rx_frameN
     - rx_fclkN, rising and falling
     - 0.330 / 0.687 ns
     -
   * - tx_data[31:0], tx_valid
     - core_clk, rising
     - 0 / 0.400 ns
     -
   * - out_data[31:0], out_antenna[1:0], out_valid
     - core_clk, rising
     -
     - 0 / 0.445 ns
   * - s_axi_* inputs and outputs
     - ctl_clk, rising
     - 0 / 0.980 ns
     - 0 / 0.980 ns
   * - scan_in[7:0], scan_out[7:0]
     - core_clk, rising
     - 0 / 0.3556 ns
     - 0 / 0.3556 ns
   * - scan_in[8], scan_out[8]
     - ctl_clk, rising
     - 0 / 0.7111 ns
     - 0 / 0.7111 ns
   * - scan_in[12:9], scan_out[12:9]
     - rx_fclk0 to rx_fclk3; inputs falling, outputs rising
     - 0 / 0.8138 ns
     - 0 / 0.8138 ns
   * - scan_en
     - held at 0 by case analysis
     -
     -
   * - core_rst_n, ctl_rst_n
     - none; maximum delay 0.8889 ns from the pin
     -
     -

.. list-table:: Shift mode (shift)
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Clock and edge
     - Input delay, min / max
     - Output delay, min / max
   * - rx_dataN[7:0], rx_frameN
     - rx_fclkN, rising
     - 0 / 4 ns
     -
   * - tx_data, tx_valid, out_*
     - core_clk, rising
     - 0 / 4 ns
     - 0 / 4 ns
   * - s_axi_*
     - ctl_clk, rising
     - 0 / 4 ns
     - 0 / 4 ns
   * - scan_in[8:0], scan_out[12:0]
     - chain clock (Scan chains), rising
     - 0 / 4 ns
     - 0 / 4 ns
   * - scan_in[12:9]
     - rx_fclk0 to rx_fclk3, falling
     - 0 / 4 ns
     -
   * - scan_en, core_rst_n, ctl_rst_n
     - held at 1 by case analysis
     -
     -

The lane crossings keep their bound of one core_clk period in both modes.

Pins
----

The die of release 1.1 is 216.162 x 146.88 um (31,750 um2), with the core
2.16 um inside it on every side, and every later release keeps it. Release
1.0's was 225.666 x 151.20 um. The
pin order is set by the flow's pin script (``flow/pins.tcl``), which finds
the die size from the floorplan, so every side keeps its order and the lane
groups and the output group move with the middle of their edges. The hand-off file
``wasaga_iqc_pins.csv`` lists every port of the routed layout with its side,
its place along that side, its layer and its position.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Side
     - Layer
     - Pins
     - Order
   * - West
     - M4
     - 40
     - lanes 0 to 3 from north to south, one group of ten pins a lane at the
       middle of its quarter of the edge: rx_dataN[7:4], rx_fclkN,
       rx_dataN[3:0], rx_frameN
   * - South
     - M5
     - 60
     - tx_data[31:0] and tx_valid below the corrector, then scan_en,
       scan_in[12:0] and scan_out[12:0]
   * - East
     - M4
     - 35
     - out_data[31:0], out_antenna[1:0] and out_valid at the middle of the
       edge, between the SRAM rows
   * - North
     - M5
     - 110
     - the AXI write channels, then ctl_rst_n, ctl_clk, core_clk and
       core_rst_n, then the AXI read channels, above the register file

Scan chains
-----------

Chain N runs from scan_in[N] to scan_out[N] with scan_en at 1. The kit's
scan flop has an inverting output, so a chain may invert its data between
flops; the chain lists in the scan build give each flop's place.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 22 32

   * - Chain
     - Clock
     - Flops
     - Falling-edge flops, first
     - scan_in launched / scan_out taken
   * - 0 to 7
     - core_clk
     - 1,057 (chains 0, 2 and 5) and 1,058 (chains 1, 3, 4, 6 and 7), the
       112 spare flops among them
     - 0
     - rising / rising
   * - 8
     - ctl_clk
     - 155
     - 0
     - rising / rising
   * - 9 to 12
     - rx_fclk0 to rx_fclk3
     - 342 each
     - 9
     - falling / rising

The lengths are those of the final routed netlist of release 2.1 (``make
scan-shift-final`` in the release run, every chain's shift delay equal to
its flop count). Releases 1.1 to 1.4 had 1,043 and 1,044 flops on the
core_clk chains and 333 on each lane chain; release 2.0 added the 9 flops
of each lane's gap mark, the issue bit and 110 spare flops, with chains of
1,057 and 1,058 flops, and release 2.1 has 112 spare flops. The
chains on core_clk are stitched along the clock tree once it is built, each
taking the flops of one leaf buffer before it moves on, so the order of
flops in a chain follows the tree and not the placement alone. Inside the
block, scan_en drives its own buffer tree from the port (in release 1.1 one
buffer at the pin, 2 and 16 buffers on two branch levels and 144 leaf
buffers over 9,906 pins), so the chip sees
one buffer input on it.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Supply pins
     - Shapes
   * - VDD
     - 20 straps on M7, 0.544 um wide, from y = 2.151 to 144.729 um
   * - VSS
     - 20 straps on M7, 0.544 um wide, beside the VDD straps

The VDD and VSS straps alternate at a pitch of 10.8 um each. The partition
routes nothing on M8 and M9, which belong to the chip's grid. The chip's M8
straps cross the M7 straps and join them with vias at the crossings, in a
macro grid on the instance; the abstract is open on M7 over every supply
pin (Chip grid on the block's abstract, run record).

The block has a share of 3% of the supply for its static drop, measured from
its M7 pins at SS with 4 mW on every SRAM. The release run of release 1.1
reads 0.80% (5.1 mV) on VDD and 0.79% on VSS, an estimate. The drop of the
chip's grid from its bumps down to these pins adds to it and must come out
of the chip's own budget.

.. list-table:: Power on the sustained workload, func, SS, release 1.1 (estimate)
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power
     - Note
   * - SRAMs
     - 84.6 mW
     - from the SRAM's typical-only view and 4 mW counted on each
   * - Clock tree
     - 3.7 mW
     - buffers and clock gates
   * - Logic
     - 15.4 mW
     - 8.9 mW in registers, 6.5 mW in combinational cells
   * - Total
     - 103.6 mW
     - leakage 2.5 mW of it

The activity comes from the testbench's sustained workload without cell
delays, so glitch power is left out.

Timing models and derates
-------------------------

The Liberty models are written from the routed layout with the block's
constraints, which carry a 5% on-chip variation derate on cells and nets
(10% on the SRAM). Their setup and hold arcs at the inputs already hold
that derate, while their clock-to-output arcs hold none. A derate on cell
delays never changes a check arc, so the chip times the models with its own
derates applied to them as to any cell: the clock-to-output arcs then get the
chip's variation once, and the input checks keep the block's once. The chip
must not add a second derate to the model's check arcs by other means (such
as a margin on its setup and hold).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - File
     - Mode
     - Corner
     - Use
   * - ``wasaga_iqc_SS.lib``
     - func
     - SS
     - setup of the functional mode
   * - ``wasaga_iqc_FF.lib``
     - func
     - FF
     - hold of the functional mode
   * - ``wasaga_iqc_shift_SS.lib``
     - shift
     - SS
     - setup of scan shift
   * - ``wasaga_iqc_shift_FF.lib``
     - shift
     - FF
     - hold of scan shift

Each model was compared, port by port, with the routed netlist and its
parasitics under the same boundary constraints (``make check-model-arcs``).
Every input setup and hold arc and every output arc agreed within 4.2 ps
against a tolerance of 5 ps; the exceptions that the model writer leaves out
move no port arc. In func, scan_in[0] has no arc on either side, since its
only load is the scan leg of the multiplexer ahead of a reset synchronizer
stage, which scan_en at 0 switches off. The reset ports are the exception: the block bounds them by
a maximum delay that ignores clock latency, and the model turns that into a
setup arc against the clock port, which gave 225 ps (core_rst_n) and 263 ps
(ctl_rst_n) more slack at SS than the layout in release 1.0, about the clock
insertion; release 1.1 was not measured again. A chip that times the reset
pins against the models is therefore optimistic by about the clock
insertion, and must keep the block's own bound on them instead.

Hand-off views
--------------

``make views`` writes the views from the routed layout into
``build/flow/views``, and ``make check-views`` holds them to the final netlist
and the DEF. Every view below comes from the release run.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - File
     - Mode
     - Corner
     - Content
   * - ``wasaga_iqc.gds``
     - both
     - all
     - the routed layout with the SRAMs merged
   * - ``wasaga_iqc.lef``
     - both
     - all
     - the abstract, with every signal pin and the M7 supply straps; M1 to
       M7 are blocked over the die, but for M7 openings round the supply
       pins
   * - ``wasaga_iqc_SS.lib``, ``wasaga_iqc_FF.lib``
     - func
     - SS, FF
     - timing models, each written in a session with only its corner's
       libraries loaded
   * - ``wasaga_iqc_shift_SS.lib``, ``wasaga_iqc_shift_FF.lib``
     - shift
     - SS, FF
     - timing models, written in the same way
   * - ``wasaga_iqc.v``
     - both
     - all
     - the final netlist, scan chains included
   * - ``wasaga_iqc_SS.spef``, ``wasaga_iqc_FF.spef``
     - both
     - SS, FF
     - the extracted parasitics; the kit has one set of extraction rules, so
       both hold the same values
   * - ``wasaga_iqc_func_SS.sdc``, ``wasaga_iqc_func_FF.sdc``,
       ``wasaga_iqc_shift_SS.sdc``, ``wasaga_iqc_shift_FF.sdc``
     - func, shift
     - SS, FF
     - the constraints of each mode at each corner, standing alone, with the
       reason above every exception, case analysis and port budget group;
       they differ only in the reference pins
   * - ``wasaga_iqc_func_layout.sdc``, ``wasaga_iqc_shift_layout.sdc``
     - func, shift
     - all
     - the same constraints written out flat by the router, without
       comments
   * - ``wasaga_iqc_pins.csv``
     - both
     - all
     - the pin order

The check fails on a missing port or pin, a wrong direction or size, a model
whose corner conditions are not its own, a fast model whose clock-to-output
is not below the slow one's on every arc, a port without parasitics, and an
SDC that sources a file or has an exception without its reason.

The hand-off views are those of release 2.1, of revision 0x04, written
from its layout. Their LEF pins must equal the pin table of release 1.4
(``make pin-table-compare``). The list of spare cells and its count go with
them (``make spares-list``, Release 2.0, Spare set, with the counts of
Release 2.1). The views of releases
1.1 to 1.4 are built from the commits of those releases, and a figure in
these notes that names one of them was measured on its layout.

Spare cells
-----------

This section keeps the spare cells of releases 1.3 and 1.4. The spare set
of the current release is given in Release 2.0, Spare set, with the counts
of release 2.1 in Release 2.1. Release 1.3
added 94 clusters of spare cells to the routed layout of release 1.2, so
that a later fix can be made in the metal and via layers alone
(Specification, Release 1.3). The function, revision 0x02, ports, pins,
clocks, resets, port budgets, scan chains and power pins are those of
release 1.2. The figures below are from the spare layout as ``make
spares-final`` builds it at the commit of release 1.3 (e393df1), which also
holds the other targets named for release 1.3.

.. list-table:: Spare set by area and kind (``make spare-list``)
   :header-rows: 1
   :widths: 34 12 12 12 14 16

   * - Area
     - Kind
     - Clusters
     - Cells
     - Cell area
     - Cluster set
   * - west
     - grid
     - 36
     - 576
     - 58.26 um2
     - uniform
   * - band
     - grid
     - 18
     - 288
     - 29.13 um2
     - uniform
   * - band
     - edge
     - 18
     - 288
     - 29.13 um2
     - uniform
   * - channel_south_0 to 2, channel_north_0 to 2
     - channel
     - 2 each
     - 32 each
     - 3.24 um2 each
     - uniform
   * - register_file
     - mask
     - 5
     - 85
     - 6.63 um2
     - mask
   * - estimation_control
     - mask
     - 5
     - 85
     - 6.63 um2
     - mask
   * - all
     -
     - 94
     - 1,514
     - 149.21 um2
     -

.. list-table:: Spare cells by master, all LVT (``make spare-list``)
   :header-rows: 1
   :widths: 40 20 40

   * - Master
     - Cells
     - Of which in mask clusters
   * - INVx2
     - 208
     - 40
   * - BUFx4
     - 84
     -
   * - NAND2x1
     - 208
     - 40
   * - NOR2x1
     - 168
     -
   * - AND2x2
     - 164
     - 80
   * - OR2x2, NAND3x1, NOR3x1, AOI22x1, OAI22x1, XOR2x1
     - 84 each
     -
   * - TIELOx1
     - 94
     - 10
   * - TIEHIx1
     - 84
     -

Every input of a spare is on the tie net of its cluster, which the
cluster's TIELOx1 drives. Every spare output is open. The output H of each
TIEHIx1 is open too, so a fix that needs a constant 1 must add a wire from
it, and the mask clusters have no tie-high cell. An input of a spare that a
fix uses must be taken off the tie net. An input that the fix leaves unused
stays on the tie net only where a 0 suits the function (a NOR or OR input,
say), and goes to a TIEHIx1 where it needs a 1 (a NAND or AND input).

Release 1.3 has no spare flip-flop, so a fix on its layout that needs a new
register remains an all-layer ECO, as release 1.2 was. Release 2.0 adds
spare flops (Release 2.0, Spare flops in a later fix).

Spare list
~~~~~~~~~~

``make spare-list`` writes two files from the spare layout by query:
``build/spares/views/wasaga_iqc_spares.csv``, which lists every spare and
tie cell, and ``build/spares/views/wasaga_iqc_spares_count.csv``, which
counts them by area and kind. Both begin with a comment line that names
their generator. The list is sorted by area, kind, cluster and function.

.. list-table:: Columns of ``wasaga_iqc_spares.csv``
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - instance
     - instance name in the layout, spare_<cluster>_<function><n>, or
       spare_<cluster>_tielo and spare_<cluster>_tiehi
   * - master
     - the library cell, such as AND2x2_ASAP7_75t_L
   * - function
     - inv, buf, nand2, nor2, and2, or2, nand3, nor3, aoi22, oai22, xor2,
       tielo or tiehi
   * - centre_x_um, centre_y_um
     - centre of the cell in the layout, in um
   * - cluster
     - the cluster's name
   * - kind
     - grid, edge, channel or mask
   * - area
     - west, band, channel_south_0 to 2, channel_north_0 to 2,
       register_file or estimation_control
   * - tie_net
     - spare_<cluster>_tie_lo, the net of the cell's inputs (for the
       TIELOx1, of its output), or ``-`` for the TIEHIx1

The count file has the columns area, kind, clusters, cells, cell_area_um2
and one count for each function, with a last row for all areas.

The hand-off of release 1.4 carries the same two files written from the
fixed layout with the fix's list of used cells (``make metal-spare-list``,
in build/metal/views). The list has two more columns, used and the cell's
role in the fix, and the count gives the cells used and left in each area
and kind, and the cells left of each function.

A fix script picks its cells from the list by area, then by cluster, taking
the cluster whose cells lie nearest the registers or nets that it changes,
and then by function. Every cell lies within 4.23 um of its cluster's
planned point (``make spare-check``), so the cells of a cluster stand
together. A cell is used where it is placed. The fix moves its inputs from the tie
net to the new nets and connects its output, in metal and vias only.

Distances
~~~~~~~~~

Distances are Manhattan, from the centre of a register to the centre of a
cluster, which is the mean of its cells' centres (``make spare-check`` on
the spare layout).

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 10 34

   * - Registers to clusters
     - Registers
     - Largest
     - Over 20 um
     - Farthest register
   * - every register to its nearest uniform cluster (grid, edge, channel)
     - 9,838
     - 18.32 um
     - 0
     - a corrector product register, to west_1_6
   * - register file (u_regfile) to its own mask clusters
     - 276
     - 14.82 um
     - 0
     - cfg_data[7], to register_file_0
   * - estimation control (u_estimator.u_control) to its own mask clusters
     - 431
     - 45.86 um
     - 3
     - pivot_shift_q[0], to estimation_control_1

The 9,838 registers are the 9,835 flip-flops and the three clock gates, the
SRAMs left out. The three estimation control registers over 20 um from their
mask clusters are pivot_shift_q[0], pivot_shift_q[2] and delta_shift_q[3],
which stand near the solver. Like every register they lie within 18.32 um
of a uniform cluster. The bound on the release 1.3 layout is therefore
18.32 um to the nearest uniform cluster for every register.

Reach of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The reach counts the register bits that a metal-only per-bit mask or clear
can take from the spares (``make spare-reach`` on the spare layout, report
``spare_reach.txt``). A cluster is in reach of an area when its centre lies
within 20 um (Manhattan) of at least one flip-flop of the area, and every
spare of every cluster in reach counts, mask and uniform alike. The decode of
the clear is taken first, one NAND3x1 that gives the active-low clear from
three decoded terms (or else a NOR3x1 and an INVx2). Each bit then takes one
two-input AND, an AND2x2 or a NAND2x1 followed by an INVx2, with the clear or
the mask as its second input. The bits are the number of such ANDs, at most
the flip-flops of the area. Every area has a NAND3x1 in reach, so every area
has its decode. The units are taken by name and the uniform areas by place:
west of the SRAMs, the band between the SRAM rows, and each channel between
the SRAM columns of a row.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 10 10 10 10 8 8

   * - Area
     - Flip-flops
     - Clusters (mask, uniform)
     - AND2x2
     - NAND2x1
     - INVx2
     - NAND3x1, NOR3x1
     - Bits
     - Least
   * - register file
     - 276
     - 9, 14
     - 86
     - 64
     - 64
     - 14, 14
     - 150
     - 15
   * - estimation control
     - 431
     - 10, 20
     - 100
     - 80
     - 80
     - 20, 20
     - 180
     - 6
   * - west
     - 4,972
     - 9, 40
     - 112
     - 116
     - 116
     - 40, 40
     - 228
     - 3
   * - band
     - 4,028
     - 8, 47
     - 111
     - 126
     - 126
     - 47, 47
     - 237
     - 3
   * - channel_south_0
     - 251
     - 0, 4
     - 4
     - 8
     - 8
     - 4, 4
     - 12
     - 3
   * - channel_south_1
     - 158
     - 0, 4
     - 4
     - 8
     - 8
     - 4, 4
     - 12
     - 3
   * - channel_south_2
     - 32
     - 0, 4
     - 4
     - 8
     - 8
     - 4, 4
     - 12
     - 6
   * - channel_north_0
     - 183
     - 0, 4
     - 4
     - 8
     - 8
     - 4, 4
     - 12
     - 3
   * - channel_north_1
     - 132
     - 0, 5
     - 5
     - 10
     - 10
     - 5, 5
     - 15
     - 3
   * - channel_north_2
     - 79
     - 0, 5
     - 5
     - 10
     - 10
     - 5, 5
     - 15
     - 6

Areas that lie close share spares, so their figures do not add. The
register file and the estimation control reach each other's mask clusters,
and the west area and the band reach 9 and 8 of the 10 mask clusters. The column Least gives
the same count from the clusters within 20 um of one flip-flop alone, at the
flip-flop of the area that has the fewest. A fix whose registers lie
together at the edge of an area can therefore count on far fewer bits than
the area's figure, down to the 3 bits of a single uniform cluster. A 32-bit
mask or clear fits in the reach of the register file and of the estimation
control. A fix with more bits than its area reaches, or one that needs more
than the spares near its registers, remains an all-layer ECO.

Spares after release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The fix of release 1.4 uses 34 spares in 13 clusters and no tie cell
(Specification, Release 1.4). The tables count them from the spare list of
release 1.3 (``make spare-list``) and the fix's list of used cells
(build/metal/used.csv, ``make metal-fix``). A used spare keeps its place and
master, its inputs are on signal nets and its output drives a load, so it
is no longer free for a later fix.

.. list-table:: Spare and tie cells by area after release 1.4
   :header-rows: 1
   :widths: 40 20 20 20

   * - Area
     - Release 1.3
     - Used
     - Left
   * - west
     - 576
     - 17
     - 559
   * - band
     - 576
     - 9
     - 567
   * - channel_south_0 to 2, channel_north_0 to 2
     - 32 each
     - 0
     - 32 each
   * - register_file
     - 85
     - 8
     - 77
   * - estimation_control
     - 85
     - 0
     - 85
   * - all
     - 1,514
     - 34
     - 1,480

.. list-table:: Spare and tie cells by master after release 1.4
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - Master
     - Release 1.3
     - Used
     - Left
     - Used in
   * - INVx2
     - 208
     - 4
     - 204
     - band 1, register_file 3
   * - BUFx4
     - 84
     - 4
     - 80
     - west 4
   * - NAND2x1
     - 208
     - 7
     - 201
     - west 1, band 1, register_file 5
   * - NOR2x1
     - 168
     - 0
     - 168
     -
   * - AND2x2
     - 164
     - 0
     - 164
     -
   * - OR2x2
     - 84
     - 2
     - 82
     - band 2
   * - NAND3x1
     - 84
     - 1
     - 83
     - band 1
   * - NOR3x1
     - 84
     - 6
     - 78
     - west 4, band 2
   * - AOI22x1
     - 84
     - 0
     - 84
     -
   * - OAI22x1
     - 84
     - 2
     - 82
     - band 2
   * - XOR2x1
     - 84
     - 8
     - 76
     - west 8
   * - TIELOx1
     - 94
     - 0
     - 94
     -
   * - TIEHIx1
     - 84
     - 0
     - 84
     -

The used cells stand in the clusters west_2_3, west_2_4, west_3_3 and
west_3_4 (three each), west_2_5, west_3_2, west_3_5, west_3_6 and west_3_8
(one each), band_0_2 (six), band_0_3 (three), register_file_1 (six) and
register_file_4 (two). Every AND2x2 is left, and the register file's mask
clusters hold 3 INVx2 and 5 NAND2x1 fewer. The reach table above is that
of the release 1.3 layout. ``make metal-spare-reach`` counts the reach of
the fixed layout again with the used cells left out, and ``make
metal-spare-check`` holds every used cell to the fix's list. The bits that
a later per-bit mask or clear can still reach (release 1.4, run record):

.. list-table:: Bits within reach after release 1.4 (``make metal-spare-reach``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Area
     - Bits
     - Least
     - Release 1.3
   * - register_file
     - 143
     - 13
     - 150
   * - estimation_control
     - 173
     - 6
     - 180
   * - west
     - 221
     - 3
     - 228
   * - band
     - 232
     - 3
     - 237
   * - each channel
     - 12 to 15
     - 3 to 6
     - unchanged

Sign-off state
--------------

The layout of release 2.0 is judged by the block's one sign-off
configuration with the same locked limits, and ``make signoff`` builds it
from a clean checkout and runs on it the sign-off command, the equivalence
of the final netlist with the RTL of revision 0x04 (``make
equivalence-final``), the scan shift simulation through every chain (``make
scan-shift-final``), the project's own measurements (``make own-checks``),
the checks of the hand-off views, the pin table comparison and the spare
checks. ``make release`` runs it once with the release bars. From a clean
checkout of commit 34d042c it gave SIGNOFF PASS with 29 checks, the release
flag set and nothing left out, and every project script passed ("make
signoff failed: none"), in 3,634 s. Setup is +28.6 ps at SS in the
functional mode, hold +7.0 ps at FF in both modes, and the die 31,749.9 um2.

The fixed layout of release 1.4, the hand-off before release 2.0, passes
the whole sign-off with its own configuration in both modes at SS, TT and
FF, and the release bars: its frozen table against the release 1.3 spare layout (ports,
pins, pin order, outline, clock tree and base layers) shows no change, and
its goals from the fix are met (no cell added, removed, moved or resized,
80 nets rerouted, exactly the touched nets). Its final netlist is
equivalent to the patched RTL of revision 0x03 (``make
metal-equivalence``), and the scan shift simulation, the project's own
measurements, the mask comparison, the spare check with the used cells and
the checks of the hand-off views pass with it (Release 1.4, run record).

The spare layout of release 1.3, on the routed database of release 1.2 and
the outline of release 1.1 (Specification, RTL freeze), passes the whole
sign-off in both modes at SS, TT and FF, and the release bars. The
equivalence of its final netlist with the patched RTL of revision 0x02, the
scan shift simulation through it, the project's own measurements, the spare
check and the checks of the hand-off views pass with it (Release 1.3, run
record). The layouts of release 1.1 and 1.2 keep their own sign-off,
equivalence and scan shift in the same run. Power, IR drop and the paths through the SRAMs rest on the
SRAM's typical-only view and are estimates.
