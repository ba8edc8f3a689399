Chip grid on the block's abstract
=================================

The abstract that ``make views`` wrote from the routed layout of commit
5ed14a9 was placed in a small chip floorplan, and a chip grid of M8 and M9
straps was built over it, to see whether the M8 straps reach the block's M7
supply pins through the abstract's blockage. The abstract blocks M1 to M7
over the whole die, the supply pins included.

.. code-block:: sh

   make grid-trial
   make grid-trial-bad

The runs were made on 4 threads in ``build/grid_trial``, first with the trial's
files uncommitted on 1feeed5, then once more after ``make views`` took up the
opening step (below), with the same results. Each trial took under two seconds. Opening the
abstract took about 8 s, most of it spent reading the block's routed DEF.

The trial
---------

The chip floorplan has a die of 285.714 x 211.68 um, with the block's
225.666 x 151.2 um placed at (30.024, 30.24) in R0. The margins are whole
sites and rows, so the block's rows continue the chip's. The netlist
(``tests/cases/grid_trial/grid_trial_top.v``) holds the one instance
``u_block``. The chip grid has:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Straps and vias
   * - M8
     - 1.6 um straps at a 10.8 um pitch, VSS and VDD 5.4 um apart,
       running across the block's M7 pins
   * - M9
     - 1.6 um straps at a 21.6 um pitch over M8, with V8 cuts at a 0.114 um
       pitch
   * - M7 to M8
     - a macro grid on ``u_block`` with only the connection, with V7 cuts at
       a 0.078 um pitch

The check (``scripts/check_grid_trial.py``) reads the abstract, the chip's
DEF and the grid builder's report of failed vias. It counts, for
every M7 VDD and VSS rectangle of the abstract, the V7 vias of the same net
that lie within it and meet an M8 strap of that net above. It fails on a pin
shape without such a via, on a via that touches a pin of the other net, and
on any wire or via of the grid that overlaps the block's blockage or comes
closer to it than the layer's largest spacing (0.072 um on M7).

The present abstract
--------------------

The blockage did not stop the grid builder. It placed 13 or 14 V7 vias on
every one of the 42 pin shapes, wrote no failed vias and gave no warning.
Every via's M7 metal lies inside the block's M7 blockage, so the check
failed::

   pins reached: 42 of 42, 567 vias, 13 to 14 on each pin shape
   on the blockage: 567 on M7; closer than the spacing: none
   FAIL blockage: 567 shapes on the block's M7 blockage, such as VDD via via7_8_544_1600_21_7_78_78 (250.584 170.760 251.128 172.360) in (30.024 30.240 255.690 181.440)

The router's own DRC (``check_drc``) reported no violation on this grid, but
it does not judge the grid's fixed shapes against the block. Two probes,
added by hand to copies of the chip's DEF, showed what it does judge. A
signal wire on M7 over the block was reported as a short with ``u_block``. A
single VDD via placed on a VDD pin, inside the blockage, was not reported,
with either abstract. The router therefore accepts the present abstract. The
check refuses it anyway, for two reasons. Other readers of LEF may treat a
blockage over a pin as covering it. With the blockage over the whole die, a
pin that disagrees with the block's metal cannot be seen, while with openings
the same fault puts the chip's vias on the blockage (the case ``moved``
below).

The changed abstract
--------------------

The abstract writer has no option that opens the supply pins.
``-bloat_factor 1`` still covers them (its M7 blockage includes
``219.888 2.151 221.104 149.049``, over the VDD pin at 220.56 to 221.104 um),
and it opens the rest of the block to routing. The writer's other settings
keep the whole die closed, as now. The opening is therefore a step on the
written LEF, ``scripts/open_supply_pins.py``, and ``make views`` now runs it
on every abstract it hands off. It replaces the M7 blockage
with the die less each M7 supply pin grown by 0.072 um, the largest M7
spacing of the technology LEF, and leaves every other layer as written.
Where a VSS and a VDD pin stand 0.128 um apart the two openings merge, and
the gap between them holds no metal. Before it writes the LEF, the script
reads the block's routed DEF and refuses the openings if any M7 wire or via
of another net lies in one::

   block layout: build/flow/final/wasaga_iqc.def, 14432 shapes on M7 read from 75115 special and 1289910 regular route statements, 0 of other nets in an opening
   M7 blockage: 1 rectangles replaced by 64 round 42 openings, 87.7% of the die still blocked

The grid builder wrote the same grid as with the present abstract, and the
check passed::

   pins reached: 42 of 42, 567 vias, 13 to 14 on each pin shape
   on the blockage: none; closer than the spacing: none
   failed vias: none, build/grid_trial/opened/failed_vias.rpt was not written
   grid trial: PASS

The changed abstract also passed the hand-off views check in place of the
present one.

=================================  ==================  ==================
Figure                             Present abstract    Changed abstract
=================================  ==================  ==================
M7 blockage rectangles             1 (the die)         64
M7 share of the die blocked        100%                87.7%
pin shapes reached                 42 of 42            42 of 42
V7 vias on each pin shape          13 to 14            13 to 14
V7 and V8 vias in all              567 and 507         567 and 507
failed vias, builder warnings      none, none          none, none
grid shapes on the blockage        567                 0
check                              FAIL                PASS
=================================  ==================  ==================

Bad inputs
----------

``make grid-trial-bad`` passes only if the check refuses each case below with
the expected line. All four were refused::

   ok kept: FAIL blockage: 567 shapes on the block's M7 blockage, such as VDD via via7_8_544_1600_21_7_78_78 (250.584 170.760 251.128 172.360) in (30.024 30.240 255.690 181.440)
   ok moved: FAIL blockage: 13 shapes on the block's M7 blockage, such as VDD via via7_8_544_1600_21_7_78_78 (251.664 170.760 252.208 172.360) in (251.200 30.240 255.690 181.440)
   ok short: FAIL unreached: VSS pin M7 (249.912 38.240 250.456 45.240) has no via from a strap of its net
   ok wire: FAIL openings: wire of net wire_beside_vdd (221.144 59.984 221.176 70.016) lies in an opening of VDD
   grid trial bad inputs: PASS

``kept`` is the present abstract. ``moved`` is the changed abstract with one
VDD pin moved 1.08 um east of its opening. ``short`` has one VSS pin cut to
7 um between two VSS straps, where only a VDD strap crosses it. The grid
builder left that pin without a via and said nothing about it. ``wire`` gives
the opening step a routed DEF with a signal wire 0.04 um beside a VDD pin.
The edits are in ``tests/cases/grid_trial``.

Other findings
--------------

Without the macro grid, with the M7 to M8 connection in the chip's own grid,
the builder made no V7 via at all and gave no message (0 of 42 pins
reached). The macro grid is what joins the block's pins. With or without
``-cut_pitch 0.078`` the V7 array was the same, 7 by 21 cuts at 0.046 um
spacing, which is the V7 rule.

Not tried
---------

* No chip GDS was written and no DRC deck was run on the chip, so the vias
  are judged against the LEF rules only.
* The chip's drop was not analysed. That needs ``set_layer_rc`` on M8 and M9,
  which the platform leaves without resistance, and a view of the block's
  own grid.
* The block was placed in R0 only. The check refuses any other orientation.
* The signal pins lie under the same full blockage on their layers. Whether
  the chip's router reaches them was not tried.
* The trial placed the block on the chip's grid of its own making only, and
  no chip router connected a signal.
