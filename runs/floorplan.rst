Floorplan derivation
====================

The outline follows from 56% utilization of the cells and the twelve SRAMs
over the core, at an aspect ratio near 1.5:1. Until RTL freeze the cells were
those of synthesis, and from then on those of placement. It was first derived from
the synthesis of the package's tap count (TAPS = 4), whose netlist held
18,880.8 um2 including the SRAMs.

==============================  ========================================
Quantity                        Value
==============================  ========================================
SRAM area                       12 x 16.72 x 42.0 = 8,426.9 um2
Cells and SRAMs                 18,880.8 um2
Core area at 56%                18,880.8 / 0.56 = 33,716 um2
Height at 1.5:1                 sqrt(33,716 / 1.5) = 149.9 um
Height on the 2.16 um grid      69 x 2.16 = 149.04 um
Width                           33,716 / 149.04 = 226.22, so 4,189 sites = 226.206 um
Aspect ratio                    1.518
Core margin                     2.16 um on every side
Die                             230.526 x 153.360 um
==============================  ========================================

The height and the core margin are multiples of 2.16 um, the least common
multiple of the 0.27 um row and the 0.048 um M4 track pitch. Both SRAM rows
are flush with the core edge, so their M4 pins then fall on M4 tracks in the
north row as well as the south row.

The SRAM field is three facing pairs of 2 x 16.72 + 12 = 45.44 um each, so it
takes the east 136.32 um of both rows. That leaves 89.9 um on the west for
the lanes, the corrector, the register file and the transmit registers, and a
band of 149.04 - 2 x 42 = 65.04 um between the rows for the correlation array
and the solver. The halo of 2 um around each SRAM leaves rows of 8 um in the
channels. The tap command gave those rows no taps, so the floorplan script
placed 1,092 of its own (one in every channel row).

Later synthesis of the same tap count gave 18,713 to 18,717 um2 (55.4% of
this core), inside the 2 points that the floorplan check allows. The plan's
first estimate gave 210 x 141 um from 8,200 um2 of cells. The package then moved to TAPS = 3, and the outline was derived again from
that synthesis:

==============================  ========================================
Quantity                        Value at TAPS = 3
==============================  ========================================
Cells and SRAMs                 16,950.2 um2
Core area at 56%                16,950.2 / 0.56 = 30,268 um2
Height at 1.5:1                 sqrt(30,268 / 1.5) = 142.05 um
Height on the 2.16 um grid      66 x 2.16 = 142.56 um
Width                           30,268 / 142.56 = 212.32, so 3,932 sites = 212.328 um
Aspect ratio                    1.489
Die                             216.648 x 146.880 um
==============================  ========================================

The SRAM field keeps its 136.32 um, which leaves 76.0 um on the west, and the
band between the rows is 142.56 - 84 = 58.56 um, close to the plan's 57 um.

At RTL freeze the outline was derived once more, from the placed cells of
that outline's layout (detailed placement with the scan chains stitched, taps
left out), since placement adds port and repair buffers to the synthesized
netlist:

==============================  ========================================
Quantity                        Value at RTL freeze
==============================  ========================================
Placed cells, taps excluded     9,777.5 um2
Cells and SRAMs                 18,204.3 um2
Core area at 56%                18,204.3 / 0.56 = 32,508 um2
Height at 1.5:1                 sqrt(32,508 / 1.5) = 147.21 um
Height on the 2.16 um grid      68 x 2.16 = 146.88 um
Width                           32,508 / 146.88 = 221.32, so 4,099 sites = 221.346 um
Aspect ratio                    1.507
Die                             225.666 x 151.200 um, 34,121 um2
==============================  ========================================

The SRAM field keeps its 136.32 um, which leaves 85.0 um on the west, and the
band between the rows is 146.88 - 84 = 62.88 um. Placed again in this
outline, the cells took 9,772 um2, which is 56.0% of the core with the SRAMs
(make check-floorplan, commit 720dc18).
