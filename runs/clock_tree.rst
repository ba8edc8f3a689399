Clock tree and routing
======================

The placed design was carried through the clock tree, timing repair after
the tree, global routing with repair on its wires, detailed routing, fill and
the stream. Each run below started from the same placement (TAPS = 3, with
the scan chains stitched) and changed only the tree scripts, except where a
row says otherwise. Arrivals are at the slow corner with placement parasitics
after the repair that follows the tree, midway between early and late, read
in a session of the slow corner alone.

.. code-block:: sh

   make tree global-route route final eco handoff

==========  ==============================  ================  =============  =========  ============
Run         SRAM clock pins                 core_clk          SRAM pins      ctl_clk    Hold buffers
                                            registers                        mean       after tree
==========  ==============================  ================  =============  =========  ============
tree 1      off the tree, then on the       222 to 359 ps     245 to 338 ps  74 ps      3,599
            input net of a leaf buffer
tree 2      as 1, through a buffer each     240 to 308 ps     285 to 308 ps  74 ps      2,919
tree 3      on the tree, 35 ps early asked  261 to 268 ps     228 to 235 ps  255 ps     1,331
tree 4      28 ps early asked; lanes' own   272 to 278 ps     246 to 252 ps  276 ps     1,607
            capture buffers
==========  ==============================  ================  =============  =========  ============

Register ranges in the table run from the 5th percentile to the largest.

SRAM clock pins
---------------

The tree builder would put the twelve SRAMs on a tree of their own, so the
first runs took their clock pins off the tree while it was built and hung
them back on the gated tree afterwards, on the input of the nearest buffer
that drives registers. Each SRAM clock pin loads its net with 25 fF, so three
of them on one upper net slowed every register below it: the read registers
of the buffers came to 359 ps, over the 350 ps insertion limit, and the
SRAMs arrived anywhere from 245 to 338 ps. A buffer for each SRAM (run 2)
kept the registers at 308 ps but left the SRAMs 40 to 60 ps late against
the register mean of 245 ps.

From run 3 the SRAMs stay on the tree, and their pins carry a clock latency
before the tree is built, which the builder makes into skew. Asked for 35 ps
it gave 27 to 35 ps, asked for 28 ps it gave 21 to 28 ps against the mean of
273 ps. Hold buffers after the tree fell from 2,919 to 1,331.

ctl_clk
-------

ctl_clk reaches 155 registers, so its tree is about 75 ps deep against
core_clk's 245 to 275 ps. After the tree, buffers are put in at the ctl_clk
port until its register mean meets core_clk's within 12 ps. Eleven were
needed in run 4 (mean 292.0 against 293.1 ps with late arrivals, as the
tree step logs it).

Lane capture flops
------------------

The builder spread each lane's 18 capture flops over two or three leaf
buffers. From run 4 they are moved to one buffer of their own, placed at
their centroid beside the lane pins and fed from the net above the leaves
that they had. With a BUFx4 the lane 3 capture flops arrived 24 ps after the
lane's mean, and the sign-off run (see the record of the first sign-off)
failed hold in the shift mode on the 36 rising-edge capture flops by up to
20 ps. The buffer is a BUFx12 since then.

Routing
-------

Global routing cleared its overflow in two extra iterations (6,286 tracks
over at the first routes, 0 at the end), with at most 29% of M4 used.
Detailed routing ended with no violation after its fourth iteration.
Timing at global route with repair, slow corner for setup, fast for hold,
from ``5_1_grt.log`` of tree run 4::

   core_clk worst setup 54.7 ps, worst hold 8.0 ps
   rx_fclk0 worst setup 46.6 ps, worst hold 8.9 ps
   ctl_clk worst setup 405.6 ps, worst hold 8.1 ps

==========================  ===================
Routed layout, tree run 4   Value
==========================  ===================
Wire length                 408,521 um
Router violations           0
Utilization                 62.0%
Cell area                   10,195 um2
==========================  ===================

ECO
---

The scripted ECO on the routed database runs two rounds, each from its own
extraction. The first repairs hold in the shift mode, where the lane data
inputs are timed against the mean lane clock with no minimum delay, and the
second repairs setup and hold in the functional mode. On the layout of
01f0693 the shift round's margin decided how much it padded:

==============  ===================  ============  ==============================
Shift margin    Endpoints repaired   Buffers       Sign-off hold, shift FF
==============  ===================  ============  ==============================
8 ps            566                  2,198         not run
3 ps            36                   111           -1.2 ps, 8 endpoints
5 ps            36                   121           +0.8 ps
==============  ===================  ============  ==============================

With the 5 ps margin the functional round added 19 hold buffers, rerouted
5,321 nets and left no router violation. Its own extraction gave +34.2 ps of
setup at the slow corner and +8.1 ps of hold.

Not checked here
----------------

The per-lane spread of data arrival minus clock arrival, the clock slew at
every tree pin and the SLVT share are measured by the project's own scripts
on the hand-off layout, not in these runs.
