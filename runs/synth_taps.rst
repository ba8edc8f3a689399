First synthesis at each tap count
=================================

The whole design was synthesized at every tap count that the specification
accepts, from one snapshot of the RTL (commit d9f7d2c with the flow's files in
the working tree). The tap count was changed in a copy of the package written
to the build folder, so the RTL itself was not edited.

.. code-block:: sh

   make synth-taps

Each run used the slow-corner LVT and SLVT libraries, the functional
constraints and registers kept as written, on 8 threads, in about 30 s. The
figures are the synthesis estimate. Cell area leaves out the
twelve SRAMs (8,426.9 um2).

====  ========  =========  ==============  =====================
TAPS  Cells     Registers  Cell area um2   Slack by the estimate
====  ========  =========  ==============  =====================
3     60,198    10,958     8,523           +1 ps
4     71,395    13,048     10,290          +1 ps
5     84,086    15,204     12,184          +1 ps
6     97,141    17,408     14,103          +1 ps
====  ========  =========  ==============  =====================

Every count is above the 50,000 cells planned as placed, and placement at
TAPS = 4 added about 3,500 more (74,901 placed cells, see the placement
record). TAPS = 3 comes nearest to the plan. The plan's first estimate of
8,200 um2 of cells is met at TAPS = 3 and exceeded by a quarter at TAPS = 4.
The register count is the main reason: the plan allows some 5,000 flops at
TAPS = 4 and the RTL holds 13,048. The package was then set to TAPS = 3, the count
nearest the plan, and the outline derived again (see the floorplan record).
Placed at TAPS = 3 the design holds 63,208 cells (run 4 of the placement
record), against 74,901 at TAPS = 4.

Where the cells go, from the unit syntheses at TAPS = 4: corrector 16,300,
correlation array 18,400, solver 22,000, buffers and loop control 6,600,
lanes 4,700, register file and AXI engine 1,900. The plan gave the solver
about 4,000 cells. Its flop arrays for the T x T matrix, the right-hand side,
the inverses and the solution, with their read multiplexers, take 12,600 of
them. Two reductions were measured and not adopted: a multiplier at half rate
(1,650 cells fewer, 31 to 44% more solver cycles) and clock gates inferred by
synthesis (1,100 fewer).

Every run reports its latest path from ``rx_data3[0]`` to the falling-edge
capture flop of lane 3, which is a pin-timed lane input and not a logic path.
