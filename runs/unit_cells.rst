Cells by unit
=============

The synthesized netlist and the final routed netlist of the signed-off
layout (commit 5ed14a9, with the same netlists in the release run) were
split by unit with ``scripts/unit_cells.py``:

.. code-block:: sh

   make unit-cells          # synthesized and placed, T = 3
   make unit-cells-taps     # synthesis at T = 4 beside T = 3
   make test-unit-cells     # the bad inputs

Registers, SRAMs, clock gates and the scan multiplexers named after their
register go to a unit by their hierarchical name. Every other gate goes to
the unit whose registers, SRAM pins or output ports it reaches first, in a
breadth-first walk forward through unnamed cells, the unit with the most pins
at that depth winning. A cell that reaches only clock pins is clock tree.
Tie cells, tap cells, port buffers and cells that reach nothing have rows of
their own. A register, SRAM or clock gate without a hierarchical name, a
prefix that the unit map lacks, an unmapped output port or a layout cell
whose name is not one of the layout's own fails the run.

Result
------

::

   unit                     synthesized cells  placed cells  placed area um2  placed added in layout
   lane capture                           425           545            110.1                     116
   lane FIFO                            3,777         4,029            665.4                     257
   scheduler                              616           648             95.3                      32
   corrector                           12,929        13,685          2,227.2                     799
   capture sequencer                      660           819            129.9                     127
   buffers                              3,507         4,695            686.9                   1,275
   correlation array                   14,920        15,484          2,302.3                     624
   solver                              19,765        21,101          3,075.7                   1,550
   update and convergence               1,711         2,092            308.9                     240
   register file                        1,353         1,432            219.1                      81
   AXI slave                              503           677             99.4                     175
   resets and top level                    76           254             39.5                     178
   clock tree                               0           481            100.3                     481
   port buffers                             0           256             18.9                     254
   tie cells                               17            41              1.8                      41
   no load                                  0            48              2.2                      10
   standard cells                      60,259        66,287         10,082.9                   6,240

The totals equal sign-off's figures: 60,259 synthesized cells (the netlist's
60,271 instances less the twelve SRAMs, with 2 tie cells and 15 buffers that
carry constants to the unused outputs) and 66,287 placed cells (the final
DEF's 159,287 components less 5,766 tap cells, 87,222 fill and decap cells
and the SRAMs). The placed area equals sign-off's cell area of 10,082.9 um2.
The 6,240 cells added in the layout are 2,633 hold buffers, 2,683 repair
buffers, 482 clock buffers with the lane capture buffers and the ctl_clk
delay cells, 233 port buffers, 134 scan multiplexers and inverters, 34 slew
buffers and 39 tie cells.

The synthesis at T = 4 from the same RTL gave 71,230 cells (the first
synthesis, from an earlier RTL, gave 71,395). Its split stands beside the
plan in the specification's Units section.

Bad inputs
----------

``make test-unit-cells`` runs a hand-written netlist of 25 cells against the
row worked out for each cell, then refuses, each with its own message, a
netlist with the register names stripped (hand-written and the real
synthesized one), an unknown unit prefix, an unmapped output port, an
unknown cell type, a layout cell without a layout name, a DEF with a logic
cell that the netlist lacks, two modules in one file, a missing file and a
missing SRAM Liberty::

   ok synthesized_stripped: FAIL: _965992_ (DFFHQNx1_ASAP7_75t_L) has a clock pin but no hierarchical name
   unit cells: 11 passed, 0 failed

Weaknesses
----------

* 48 cells of the final layout drive nothing: 36 inverters of synthesis that
  fed the residual SRAMs' write data until placement, 2 inverters of the
  correlation array, 9 repair buffers, and ``clkbuf_3_0__f_rx_fclk1``, whose
  loads the post-tree step moved to lane 1's capture buffer. They cost a
  little leakage, and the clock buffer toggles. Removing them is a layout
  change and was not made at this outline.
* Buffers inserted by the layout change the walk's depths, so about 140 cells
  move from the solver to update and convergence between synthesis and
  layout. The per-unit differences are only as good as the rule.
* The run reads whatever synthesized and final netlists are built, and does
  not check that they come from one run.
