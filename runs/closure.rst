Closure at the frozen outline
=============================

This record closes what the sign-off of commit 5ed14a9 left open at the
frozen outline: the die-area goal, the record check, the worst paths, the
size against the plan and three findings. The layout is the one signed off
there. No change below moved a cell of it.

Die-area goal and record check
------------------------------

The specification's limits gained a goal on the die area, at most
34,121 um2, the die frozen at RTL freeze (225.666 x 151.20 um). The whole
sign-off now runs without ``--record``, so its record check compares every
main figure with ``runs/signoff.csv``; ``make signoff-record`` renews that
file after a change that moves the figures. The run on the signed-off
layout with the new limits, with ``--release``, ended::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=34121 core_area_um2=32511 ... setup_slack_ns=0.035668 hold_slack_ns=0.007084 ...
   SIGNOFF PASS wasaga_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That run read the build of the working area at commit 1feeed5; the release
run from a clean checkout is recorded under Release 1.0.

Worst paths and size
--------------------

The five worst paths of each group, with what limits each, are in Worst
paths of the signed-off layout. The cells of each unit, synthesized and
placed, against the plan, are in the specification's Units section and in
Cells by unit.

Latency assertion from a random start
-------------------------------------

The three corrector latency properties were disabled only while the
synchronized core reset was low. From a random start state that reset can
read high before the reset port has acted, and the properties then compared
outputs with reads that never happened. The latency bench from random start
2 fired at 444 ns::

   ERROR: rtl/wasaga_iqc.sv:298: [ProcAssertFail] concurrent assertion failed
          Time: 444  Scope: latency_tb.dut

The properties now judge an output only when the FIFO read it comes from
lies after the end of a reset. A flag with a start value of 0, set while the
reset is low, and a count of cycles since the reset ended, saturating at
ISSUE_TO_OUT + 1, enable them. The bound of 11 cycles is unchanged. Both
registers are read by the assertions alone, so synthesis removes them.

================================================  ===============  ===============
Run                                               Before           After
================================================  ===============  ===============
latency bench, reset start                        11 cycles, pass  11 cycles, pass
latency bench, random starts 1 to 4               start 2 fires    all quiet, pass
output register one cycle late (bad copy)         not run          fires, refused
synthesized netlist against the frozen one        (frozen)         byte-identical
placed netlist against the new RTL                (proved before)  equivalent
sign-off lock, design, bench, coverage, mutants   pass             pass
================================================  ===============  ===============

``make latency`` runs the first three rows, and CI runs it on every landing.
The bad copy (``tests/cases/latency/output_register_late.sed``) delays the
output data, antenna and valid by one register, and the make target fails
unless the run fails with the latency assertion's own line::

   ERROR: rtl/wasaga_iqc.sv:317: [ProcAssertFail] concurrent assertion failed

Synthesis of the new RTL gave a netlist equal byte for byte to the frozen
one, and ``make equivalence`` proved the placed netlist equal to the new
RTL (exit 0, EQUIVALENT). Coverage rose from 737 to 742 points with lines
still at 100% and branches at 98.2%, and the mutants stayed at 29 of 30 and
20 of 20 (sign-off's function checks at commit d927374).

The top-level testbench, which sign-off builds with its own simulator, was
not run from a random start; its runs start with both resets asserted.

Solver pivot proof and wide sums
--------------------------------

The pivot proof runs its pdr task on abc pdr with the default witness
solver and its cover task on smtbmc yices, which can pass a false claim over
a sum of 64 bits or more. ``make solver-pivot-widths`` reads the proof job's
own script, selects every arithmetic cell in the input cone of the
properties and fails on one of 64 bits or more::

   property cells: 17
   arithmetic cells in their cone: 73, widest 32 bits ($lt $1299)
   arithmetic cells in the model: 93, widest 45 bits ($lt $1188)
   PASS: no property covers a sum of 64 bits or more

No property covers such a sum, so the tasks were not moved to z3. The
induction task already runs on smtbmc z3. ``make solver-pivot-widths-bad``
adds a claim over a 64-bit running sum to the properties and is refused::

   arithmetic cells in their cone: 74, widest 64 bits ($add $1514)
   FAIL: a property covers a sum of 64 bits, at or above 64; its tasks need z3 as the solver and as the witness solver

Hold and clock slew margins
---------------------------

The least hold slack is +7.1 ps at FF in both modes, on two kinds of path
(Worst paths of the signed-off layout). One is a scan link of the solver,
QN of out_value[50] straight into SI of out_value[55], whose capture leaf is
23 ps later than the launch leaf. The other is the AXI write data inputs,
whose minimum input delay of 0 counts from the ctl_clk register at the mean
arrival while the capturing registers are clocked 21 ps later, with two hold
buffers on each input already. Both are skew against a path with next to no
delay. The constraints carry 10 ps of hold uncertainty on top, and the ECO's
last hold round keeps 8 ps on the router's own extraction, whose final
report read +8.1 ps where sign-off reads +7.1 ps. A larger ECO margin is the
plain next step, but the last raise on this flow (to 12 ps on the
placed-cell outline) buffered the lane capture inputs against the shift
mode's budgets and left a port without its input buffer (Outline from the
placed cells). Raising it again means a new layout and a new sign-off for a
figure that already passes with the full uncertainty, so no margin is taken
at this outline.

The worst clock pin slew is 54.3 ps at SS against the 60 ps limit, at the
inputs of the solver's gated tree. The solver's clock gate drives one root
buffer, and one BUFx12 of the next level (``clkbuf_2_3__f__011727_``)
drives 17 leaf buffers across the band between the SRAM rows; its load and
wire set the slew at all of them (54.3 ps at ``clkbuf_leaf_62__011727_/A``,
53.8 to 54.2 ps at its neighbours). A bound on the fanout of the upper tree
levels would cut it. That is a new tree, which moves every skew, hold and
lane figure that sign-off passed, so it is not taken at this outline and
stands as the first change for a later tree run. At TT the same pins read
41.6 ps and at FF 36.5 ps; the limit is judged at SS. In shift the open
timer passed only the falling edge through a clock gate held open by
scan_en, so until this closure the slew check read the gated trees' rising
edge in func alone. The own checks now read run-time copies of the kit's
sequential cells without the condition on the gate's falling arc, as
sign-off does, and the shift check reads both edges (Release 1.0).
