Review of release 1.2
=====================

Four faults of release 1.2 (commit 6e52c66) are corrected here, ahead of the
spare cells of release 1.3: a limit in the README, the rule for coefficient
writes in the interface, a comment of the tree stage and a missing assertion
in the patched register file. None of them changes the RTL of release 1.1,
the netlist synthesized from the patched RTL or any routed database. Each
section gives its commit, what was run and what was not.

Die-area limit
--------------

The targets table of the README gave 34,121 um2, the die of release 1.0, as
the die-area limit. The locked goal (die_area_um2) is 31,750 um2. The row now
gives that limit, and the measured die as the sign-off record has it,
31,749.9 um2 (216.162 x 146.88 um). No other line of the README was touched
and nothing was run (commit 216a3ea).

Coefficient writes while busy
-----------------------------

Since release 1.0 the register file refuses a coefficient write while run
or busy is set::

   assign coef_locked = select_d[SEL_COEF] & (run_q | est_status.busy);

The interface gave the refusal while run is set, and a row of its
concurrent requests described a software write meeting a commit of the same
tap after run is cleared and before busy falls. The RTL never accepts that
write, so the two never meet, and software that waits for run alone gets
SLVERR. The RTL is what was handed off, so the interface (access failures,
COEF a,k and two rows of Concurrent requests) and the integration notes
(bring-up) now give the rule of the RTL: clear run, wait for busy to read 0,
then write the taps (commit 78455a9).

The control unit bench gains a case (coefficient write while busy). In each
of eight rounds it writes a tap with run and busy clear (OKAY), sets busy
with run still clear, writes the complement under random nonzero strobes
and expects SLVERR, a read of the old value and an unchanged coefficient
store. The bench's read-write section now holds busy low as well. Its
status is drawn at random before it, and with seed 1 the draw left busy set,
so every coefficient write of that section was refused and expected to be.

The bad input is ``tests/cases/control/coefficient_run_only.sed``, one line
of the register file changed to refuse while run alone is set.
``make unit-control-bad-busy`` (in CI) runs the bench on that copy at T = 4
with seeds 1 to 3 and passes only when each run fails, without UNIT PASS,
with the new case as its first failure.

================================================  =================================================
Run                                               Result
================================================  =================================================
make unit-control (T = 3 to 6, seeds 1 to 3,      15 of 15 UNIT PASS
three random start states)
make unit-control-bad-busy                        refused in seeds 1, 2 and 3, first failure
                                                  "coefficient write 14c with run clear and busy
                                                  set: response 0, expected SLVERR" (seed 1)
make eco-sources                                  every patch applies with fuzz 0; the control
                                                  bench patch takes hunks 10 and 11 at offsets of
                                                  36 and 38 lines, so it was not regenerated
make eco-unit-control                             15 of 15 UNIT PASS, both bad copies refused
================================================  =================================================

Before the read-write section held busy low, the run-only copy was refused
in that section at seed 1 and only by chance. The top-level testbench still
checks the refusal with run set alone. A write after run is cleared and
before busy falls can be made at the ports, but that case was not added
there.

Setup repair after the tree
---------------------------

The tree stage's comment said that setup repair adds no buffers. With
buffering skipped it still inserted 195 in release 1.1, as the stage log
(``4_1_cts.log``) of the build below shows::

   [INFO RSZ-0059] Removed 31 buffers.
   [INFO RSZ-0040] Inserted 195 buffers.
   [INFO RSZ-0051] Resized 8942 instances: 2348 up, 0 up match, 806 down, 5788 VT

Only the comment changed (commit efec085). The script is an input of the
tree stage's key, so the change reruns the tree stage and every stage after
it. The release 1.1 layout was built from an empty flow folder at the
commit before any change (add02d1), a copy of its hand-off DEF was kept
outside the build folder, and the hand-off was made again after the
comment commit. Both runs used 8 threads on 8 pinned cores.

===========================  ====================================  ====================================
Item                         add02d1, from an empty flow folder    efec085, comment changed
===========================  ====================================  ====================================
command                      make handoff FLOW_THREADS=8           make handoff FLOW_THREADS=8
stages run                   synthesis to hand-off                 tree stage to hand-off (tree, route
                                                                   and eco keys changed, synthesis,
                                                                   floorplan and placement kept)
wall time                    186 s                                 146 s
tree stage (4_1_cts)         33 s, database c1daeeb73466610fb75e   28 s, database c1daeeb73466610fb75e
final/wasaga_iqc.def         1bed07d93298f2067ec0a10ea413b761      same
                             e30eec6860a8fd8c97c286569fa2ce0c
5_route.def                  4f4aaf1e353cf089c1f245a3e2c9bcb3      same
                             526e37fd7e9056bb97eb4a9d0cb215fb
4_cts.def                    dab7c858bd757014c0b37191a0988821      same
                             1500bed1282c04f1d4c338dbb7a40c4e
final/wasaga_iqc.v           7d6763e970f24e68e251729da640af80      same
                             31446185bfb8f798731cdf8b751c6df1
final/wasaga_iqc.gds         aac8e72f26fa8e6a9c2086f577d7eac9      59220960d12b5e4edb536776f46d8fef
                             4da829d5e8b7f851419192346b080627      8dc86e0151c15b74813081e41757043c
===========================  ====================================  ====================================

The DEF hashes are sha256 and the database figure is the first 20 digits of
the flow's own sha1. ``cmp`` of the two hand-off DEFs, and of the routed and
tree DEFs, found no difference. The GDS differs because the stream holds
the time it was written. Its layout was not compared, and nothing was
signed off.

Strobe stability at the access edge
-----------------------------------

In the patched register file the statistics clear and the written bytes
take req_wstrb at the access edge. The address and req_write had an
assertion at that edge, but the strobes were asserted only while req and
ack are both high, after it. ``eco/rtl.patch`` now adds
``access_strobes_settled`` beside the other two, in the same form
(commit 7c1c7ad)::

   access_strobes_settled: assert property (
     @(posedge clk) disable iff (!srst_n)
     access |-> $stable(req_wstrb)
   );

The patched RTL was synthesized before and after the change with
``make eco-synth FLOW_THREADS=4``. The two netlists are the same byte for
byte (sha256 23d2166306413602aa338335862fb341ed13405bdce9bcf02bae0a7e207d6589),
with 52,579 cells, 9,835 registers and an area of 15,881.1 um2 in both. The
release record gives 52,567 cells for a synthesis at 8 threads, which was
not run again here.

With the assertion in place, ``make eco-bench`` passed all ten runs
(39.5 s of runs) and ``make eco-unit-control`` passed all 15 runs. The
testbench build carries the assertion, and the bad run below, built the
same way, stops on it.

The bad input is ``tests/cases/control/strobe_changed.sed``. It adds to the
patched control bench a process that inverts strobe 3 of the first write to
EST_DISCARDS 0.4 ns before its access edge, after the request is raised,
and holds it until the request falls. ``make
eco-unit-control-bad-strobes`` (in CI) builds it with the options of the
patched testbench and passes only when the run exits with a failure that
names access_strobes_settled, with no bench failure before the strobe
changes, no bench section after it and no other assertion named. The run
changed the strobes at 5,671.706 ns (from 1111 to 0111) and stopped on the
assertion at the access edge, 5,672.100 ns. With the assertion taken out of
a copy of the patched register file, the same bench ran on to its read of
EST_DISCARDS, which returned 66000000 against 00000000 because the lane
field was not cleared, so the target refuses a copy without the assertion.
In the unit benches' four-state run the assertion fired at the same time and
the run went on to fail at that read.

Not run: the ECO stage on the layout, its sign-off and its equivalence
proof. The ECO works on the routed database and its patch script, and the
netlist of the patched RTL did not change.

Continuous integration
----------------------

``CI=true bash .ci/run`` in a fresh clone of commit 278f513, with an empty
build folder and 4 pinned cores, ended with 28 steps passed and none failed
in 787 s. The two new steps took under a second each. The control bench
also passed ``make unit-control-verilator`` (seeds 1 to 3), and its patched
copy passed seeds 1 to 3 when built as the patched testbench is built.
