Solver cells by part and the storage schemes
============================================

The solver was split into its parts in a synthesis of the whole design at
T = 3 and T = 6, once with the storage of release 1.0 (21 entries of 59 bits
in flops at T = 3, 60 at T = 6) and once with the storage of release 1.1
(entries in words of the residual buffer's SRAMs, with the multiplier at one
product every two cycles). Every run is the project's synthesis with the
functional constraints on 4 threads. The T = 6 netlists come from a copy of
the package with the tap count changed, as in the synthesis at each tap count.

.. code-block:: sh

   make FLOW_THREADS=4 solver-parts            # this RTL at T = 3 and T = 6
   make FLOW_THREADS=4 solver-parts-compare    # and the RTL copied into build/compare
   make test-unit-cells                        # the split on its bad inputs

The release 1.0 RTL is that of commit baeae12. The release 1.1 RTL was a
working tree, of which ``rtl/`` and ``design.json`` were copied into
``build/compare``; it was committed unchanged as 96591c6. It differs from
release 1.0 in six files:

==================================  ====================
File                                sha256, first digits
==================================  ====================
``rtl/wiq_buffer.sv``               9c7f0dea6abc
``rtl/wiq_estimation_control.sv``   94e0ac5d3529
``rtl/wiq_estimator.sv``            e55fba2b46da
``rtl/wiq_float_add.sv``            330fb1baca58
``rtl/wiq_float_mul.sv``            2c0b7ec5d198
``rtl/wiq_solver.sv``               26e5883b05a9
==================================  ====================

The netlists are ``build/flow/synth``, ``build/flow/taps/6``,
``build/flow/compare/3`` and ``build/flow/compare/6``. The tables are
``build/size/solver_parts_compare.txt`` and ``solver_units_compare.txt``, and
``build/size/parts`` lists every cell with its unit and part. Each synthesis
met the clock by its own estimate. Two syntheses of the same copy gave the
same tables.

Attribution
-----------

``scripts/unit_cells.py --parts solver`` first attributes every cell to its
unit, as for the unit table, and then splits the solver row. Registers and
the solver's clock gate go to a part by name:

==============  =====================================================================
Part            Registers
==============  =====================================================================
storage         ``entry`` in 1.0, and ``entry_read``, ``entry_x_word``, ``entry_y_word``,
                ``entry_z_word`` and ``z_carry`` in 1.1
multiplier      ``u_mul``, less its normalizer
adder           ``u_add``, less its normalizer
normalizer      ``u_mul.u_norm`` and ``u_add.u_norm``
reciprocal      ``u_reciprocal``
pivot search    ``probe_*``, ``best_*``, ``first_*``
sequencer       state, loop counters, ``row_order``, ``op``, ``op_valid``, ``issue_phase``,
                ``flight``, ``flight_valid``, ``done``, ``outcome``, the metric's registers,
                the update's ``read_*`` and ``step_*``, ``coef_out``, ``u_solver_gate``
scoreboard      ``pending``, ``quotient_pending``, ``accumulate_issued``
==============  =====================================================================

The pivot search has a part of its own. Added to the sequencer, it gives the
seven parts of the plan. A solver register that the map does not name fails
the run.

Every other gate goes to the part whose registers it reaches first, by the
same forward walk as the unit table but over the solver's own registers.
Three rules take precedence:

* The fan-out of the entry registers, up to the next registers, is storage.
  The cells in it that lead back into the entries are their write and hold
  multiplexers (write logic). The rest are the read multiplexers, shown by
  the part that the walk would have given them. The y multiplexer is
  "to multiplier", the z multiplexer "to adder", and the x multiplexer is
  mostly "to sequencer", because the update read takes x straight into
  ``read_re`` and ``read_im``, a shallower path than the conjugate in front
  of the multiplier. A check of the T = 3 netlist outside the script, by
  the word numbers behind each read cell, found the y multiplexer at 542
  cells, the x multiplexer at 545 (427 to the sequencer, 72 to the pivot
  search, 46 to the multiplier) and the z multiplexer at 354.
* A cell in that fan-out with an input that already carries every entry
  behind it lies after the multiplexer (an inverter after its last stage,
  the conjugate of x or y, the probe's magnitudes) and goes to the part that
  reads it: 605 cells at T = 3 and 641 at T = 6. The same logic sits behind
  the SRAM read data in release 1.1, where the plain walk gives it to the
  same parts. The pivot search, whose RTL did not change, comes out at 552
  and 535 cells in the two schemes at T = 3 and at 623 and 528 at T = 6, so
  the rule separates the two kinds of cell to within about 100 cells.
  Cells that reach registers only through read
  multiplexers (word decoders and select buffers that serve nothing else)
  are storage, as read select logic.
* The fan-out of the scoreboard's registers up to the next registers is the
  stall logic and goes to the scoreboard: 152 cells at T = 3 in release 1.0,
  which the walk would give to the sequencer (the enable of the operation
  register) and to the multiplier (its input valid).

The parts must add up to the solver row of the unit table in the same run,
or the run fails.

Result
------

Cells by part, synthesized:

==============================  ========  ========  ========  ========
Part                            1.0, T=3  1.1, T=3  1.0, T=6  1.1, T=6
==============================  ========  ========  ========  ========
storage                            6,001       574    16,348       611
storage: registers                 1,239       202     3,540       202
storage: write logic               3,279       372     8,497       409
storage: read, to multiplier         588         0     1,767         0
storage: read, to adder              354         0     1,072         0
storage: read, to pivot search        72         0       146         0
storage: read, to sequencer          427         0     1,265         0
storage: read select logic            42         0        61         0
multiplier                         6,616     4,198     7,088     4,717
adder                              1,294       992     1,303       956
normalizer                         1,668     1,668     1,671     1,675
reciprocal                           583       574       565       542
pivot search                         552       535       623       528
sequencer                          2,783     2,844     3,219     3,345
scoreboard                           268       308       459       601
solver                            19,765    11,693    31,276    12,975
solver area, um2                 2,728.4   1,605.6   4,520.3   1,780.2
buffers (unit table)               3,507     3,747     3,504     3,680
design, standard cells            60,259    52,317    97,251    79,137
==============================  ========  ========  ========  ========

The release 1.0 total at T = 3 equals the synthesized column of the
specification (Size against the plan). The flop entries with their write
and read logic are 30% of the solver at T = 3 and 52% at T = 6. In release
1.1 the storage part holds only the three word addresses, the read request
and the accumulator carried from issue to the adder (``z_carry``, 177 flops),
with the carry's load and hold logic. The residual buffer grows by 240 cells
at T = 3 and 176 at T = 6. These include the choice of write data and words
that the solver's registers feed, which the walk gives to the buffer's
registers. The half-rate multiplier saves 2,418 cells at T = 3, and the
adder, which now takes z and the product from registers of the solver, has
lost its operand stage (126 flops). The scoreboard grows with the write
slot check, the sequencer with the four-stage operation pipeline that waits
out the read latency.

The whole design goes from 60,259 to 52,317 synthesized cells at T = 3. In
release 1.0 the layout added 6,028 cells to its synthesis, and the same
addition would give about 58,300 placed cells, so the target of 55,000
placed cells still needs the levers on hold and repair buffers.

Storage schemes
---------------

In release 1.0 a word in flops costs, with its share of write and read
logic, 6,001 / 21 = 286 cells at T = 3 and 16,348 / 60 = 272 at T = 6. The
SRAM scheme costs the solver's storage part and the buffer's growth:
574 + 240 = 814 cells at T = 3 and 611 + 176 = 787 at T = 6, about three
words. A mixed scheme keeps the word ports of the SRAM and pays about 280
cells for each word in flops, and it can save no more than those 814 cells,
so with more than three words in flops it cannot be smaller.

A hybrid with A and b in flops (T x T + T words, 12 of 21 at T = 3 and
42 of 60 at T = 6), each read through its multiplexers, and c, the inverses,
p and c_tt in the SRAM was estimated from the table. It is the release 1.1
solver with these changes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Change to the release 1.1 solver
     - T = 3
     - T = 6
   * - A and b registers, 59 bits a word
     - 12 x 59 = +708
     - 42 x 59 = +2,478
   * - their write logic, pro rata of release 1.0
     - 3,279 x 12/21 = +1,874
     - 8,497 x 42/60 = +5,948
   * - z multiplexer, which reads A and b only, whole
     - +354
     - +1,072
   * - x and y multiplexers, pro rata
     - 1,087 x 12/21 = +621
     - 3,178 x 42/60 = +2,225
   * - read select logic
     - +42
     - +61
   * - z carry and its logic removed
     - -549
     - -586
   * - a z operand register in its place
     - +59
     - +59
   * - flop or SRAM data for x and y (2 x 59 bits), and the two word numbers
       carried to the operand stage
     - +150
     - +150
   * - hybrid less release 1.1
     - +3,259
     - +11,407
   * - hybrid solver
     - 14,952
     - 24,382

The x and y multiplexers of release 1.0 are the read rows to the
multiplier, the pivot search and the sequencer (588 + 72 + 427 at T = 3,
1,767 + 146 + 1,265 at T = 6). The last line of changes is a rough figure,
and the write logic is a lower bound, because only A and b take the adder's
results, so each of their words has more write logic than a word of c or p.
The hybrid is larger than the SRAM scheme by about 3,300 cells at T = 3 and
11,400 at T = 6, and more with the true write logic. The registers and write
logic of A and b alone (2,582 cells at T = 3) outweigh all that it saves
(the z carry less one register, 490 cells). The SRAM scheme of release 1.1 is the smaller at
both tap counts, whatever the hybrid's update time.

Limits
------

* Decoders of the x and y word numbers that also serve the stall check, and
  the decoder of the z word that also serves the write enables, go by the
  walk to the sequencer, the scoreboard or the write logic, not to read
  select logic. They are some tens of cells.
* A buffer inside a multiplexer tree counts as after the multiplexer.
* The hybrid scales the write logic and the x and y multiplexers of release
  1.0 by the number of words, which a synthesis of narrower multiplexers
  would not follow exactly.
* The stall logic includes the gating of every register that issue enables.
* ``z_carry`` counts as storage although its last stage stands where the
  adder's z operand register stood in release 1.0.
* The split is of synthesized netlists. Hold and repair buffers of a layout
  would go to the part that they feed.

Not run
-------

* The solve and update times of release 1.1 and of the hybrid were not
  measured here, and the hybrid was neither written nor synthesized. Its
  figures are estimates from the table.
* The release 1.1 RTL was not simulated, checked for equivalence or placed
  here. The figures hold for the files listed above.
* The placed column of the unit table was not split, because this build has
  no layout.
