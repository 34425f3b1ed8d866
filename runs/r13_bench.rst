.. ============================================================================
.. r13_bench.rst : bench time, the R2 fault test and the mutant survivors
.. ============================================================================

=====================================================
R13: Bench Time, R2 Fault Test and Surviving Mutants
=====================================================

The bench, coverage and mutant checks ran through the sign-off command
(``make bench``, four jobs) on commit 0e0ee6b and again on commit 45dea34,
which holds the testbench changes, the R2 fault test and the new RTL
assertions. Both runs passed, with ``cu64_cycles`` at 2,128. The bench time
fell by 4.7% of the simulator's work, which is short of the 25% margin that
was the aim, for the reason given below.

Where the Time Goes
===================

The twelve runs were profiled in the simulator build that the sign-off
command makes. In the workload run 87% of the instructions are spent in the
design at the rising clock edge, 8% at the falling edge, where the
clock-gate latches and the edge triggers are evaluated, and 3% in reading
the case files. The testbench's own code takes about 4,000 of the 250,000
instructions of a cycle. A cycle of the late run, which waits for much of
its time, costs about 10% less than one of the workload run, so the run time
follows the cycle count.

The cycle count is set by the window port. Each unit needs a window write of
1,152 beats at one beat a cycle (interface specification, section 3), and
the case files hold 413,577 window beats over the twelve runs, with the
search case sent twice. That is 82% of the 502,265 cycles before this change.
The rest is mostly the units that take longer than a window write (64-wide
units), the stalls of the two stall runs and the waits of the windows and
late runs, which are the stimulus of those runs. Idle tails are short (256
cycles of drain at the end of each run), and no run prints inside a loop.

Two changes were made. The testbench's main loop now toggles the clock
itself, so that one process is resumed each cycle instead of a clock process
and a loop waiting on its falling edge. The first pass of the search run,
which only measures the first-beat delay of the units that search, now ends
after the last such unit, so the two 64x64 units and the 64x32 unit without
the search at the end of the case are run once, in the checked pass.

The runs are compared in the following table. Instructions were counted by
callgrind on the sign-off command's build, and do not depend on the load of
the machine. Seconds are the simulator's wall times in the two ``make
bench`` runs, as the sign-off command adds them up.

.. table:: Bench runs before and after

   ================================== ========= ========= ======== ======== ======== ========
   Run                                Cycles    Cycles    Instr. G Instr. G Seconds  Seconds
                                      0e0ee6b   45dea34   0e0ee6b  45dea34  0e0ee6b  45dea34
   ================================== ========= ========= ======== ======== ======== ========
   workload                           10,736    10,736    2.823    2.728    1.044    0.612
   smoke                              4,209     4,209     1.016    0.980    0.372    0.249
   shapes                             33,617    33,617    8.211    7.923    3.144    3.396
   modes                              88,515    88,515    21.485   20.728   5.523    5.402
   search                             176,093   171,343   40.789   38.004   12.412   10.001
   edges                              9,320     9,320     2.227    2.148    1.153    0.445
   windows, seed 3                    13,882    13,882    3.208    3.082    1.214    0.781
   stalls, shapes, seed 1             58,380    58,380    13.734   13.197   4.978    3.163
   stalls, edges, seed 2              16,213    16,213    3.762    3.612    1.198    0.748
   late                               6,130     6,130     1.480    1.423    0.340    0.484
   reset                              5,055     5,055     1.246    1.200    0.314    0.260
   partitions                         80,115    80,115    18.828   18.142   5.545    4.704
   total                              502,265   497,515   118.809  113.167  37.061   30.222
   ================================== ========= ========= ======== ======== ======== ========

The sign-off figure ``rtl_simulation_s`` is one wall-clock sample, and it
moves far more with the machine's load than with the change. The same build
of 0e0ee6b gave 37.4, 37.1 and 32.9 s in three runs of the bench check, and
the build of 45dea34 gave 30.2 and 35.8 s. Run one at a time, the lowest of
three wall times per run add up to 24.9 s before and 24.5 s after. The
machine carried other work throughout, at load averages between 2 and 12.

Even with every cycle that carries no window beat removed, the runs would
keep 82% of their work, so a 25% margin cannot be reached by the testbench
alone. It needs fewer window writes: the search run's first pass (81,469
cycles, 16% of the instructions), the partitions run (16%) and the shapes
stall run (12%) are the largest parts, and each change there alters what a
run covers.

R2 Fault Test
=============

The fault ``tests/faults/return_stage.patch`` registers the neighbor lines'
reference outputs, which adds one register stage between the return port
register and the intra assembly. On the RTL of 0e0ee6b with the patch
(commit 62087e7), every run passed and the faults check failed, as the
following lines show.

.. code-block:: text

   FAIL  faults       0 of 1 items passed, 61 s
         fail return_stage: no item of bench went from pass to fail
   late unit 0 (luma): next prediction beat 12 cycles after the return beat it waited on
   late unit 1 (chroma): next prediction beat 16 cycles after the return beat it waited on
   late unit 2 (planar far side): next prediction beat 15 cycles after the return beat it waited on

The intra latency assertion counts from the cycle a beat enters the
assembly, so a stage ahead of it is not seen, and the late run's bound of 16
cycles still holds with 16 cycles for the chroma beat (11, 15 and 14 without
the fault). A second assertion at the end of ``gpm_neighbor`` now requires
each intra reference beat to leave in the cycle its beat leaves the return
port register, with the same data. With it every one of the twelve runs
fails on the fault, and ``--only bench,faults`` passes both checks.

Surviving Mutants
=================

The five survivors of R12 survive again, with the same draw. The mutant
check reads the RTL without assertions, so an assertion cannot catch a
mutant. Each claim of R12 is now an assertion at the end of its unit,
checked in every run of the bench, and each was seen to fire on a broken
copy of the RTL or testbench. They are listed in the following table.

.. table:: Survivors and their assertions

   ====== ============================= ============================================= ===============================
   Mutant Change                        Assertion                                     Seen to fire on
   ====== ============================= ============================================= ===============================
   24     eighth step adder, carry      no eight-step take whose remainder add        projection remainder started
          through bits 4 to 7 lost      carries from bits 0 to 3 through bits 4 to 7  64 higher
   29     SAD parity never toggles      the two left template buffers of a unit 8     first template load reading
                                        high agree word for word                      the second block
   92     direct path without the       replay pointer clear while luma is served     replay pointer set at unit load
          served-component term
   104    range register loads except   range register equal to the unit's range      range register loaded one high
          at the start                  during a search
   107    last flight stage without     blend reset held for two cycles or more       reset run with one-edge resets
          its reset                                                                   in mid-traffic
   ====== ============================= ============================================= ===============================

No directed case reaches these states. For mutant 24 a scratch case of 144
units at modes 33 and 35 (eight sizes from 8x64 to 64x64, three kinds of
availability and three run lengths) was run with a probe in the intra unit.
The projection cursor stopped only at positions 1, 8, 15, 23, 30, 37, 44, 52
and 59, or short of them at the end of a component. Eight-step takes started
only at 15 and 44, with remainders 27 and 28, and the mutant passed both
halves of the case. The other four rest on the protocol as R12 describes
it, and their assertions held in all twelve runs.

The coverage and mutant figures are listed in the following table. The new
assertion blocks add 14 lines and 9 branches, all of them covered.

.. table:: Coverage and mutants

   ============================== ==================== ====================
   Figure                         0e0ee6b              45dea34
   ============================== ==================== ====================
   lines covered                  2,764 of 2,778       2,778 of 2,792
                                  (99.50%)             (99.50%)
   branches covered               1,167 of 1,188       1,176 of 1,197
                                  (98.23%)             (98.25%)
   mutants, all modules           28 of 30 (93.3%)     28 of 30 (93.3%)
   mutants, control               17 of 20 (85%)       17 of 20 (85%)
   ``cu64_cycles``                2,128                2,128
   ============================== ==================== ====================

Not Met and Not Checked
=======================

The 25% margin on the bench time is not met. The assertion pair of R2
covers a stage added inside the neighbor lines, between the port register
and the intra input, or after the assembly. A stage added in the top
level's wiring between the two units, or inside the intra unit ahead of its
assembly select, is not seen by either. The four-state reset check passes
with the new assertions. The lock check was not applicable, since this
checkout has no locked files.
