.. ============================================================================
.. r19_bench_floor.rst : where the bench time goes, and what is left to cut
.. ============================================================================

==============================================
R19: Bench Time, Profile and the Window Floor
==============================================

The closure aim is a 25% margin on the sign-off command's 40 s for the
twelve bench runs together, that is at most 30 s, with no case removed and no
check weakened. R13 cut the simulator's work by 4.7% and found that most
cycles carry window beats. This record adds a profile of the simulator
build by function, a trial of a simulator control file and a count of the
cycles that carry no window beat. None of them reaches the margin, and the
bench, its cases and its checks are unchanged.

Figures
=======

In the full sign-off run R17 (commit 8f7387e) the sign-off command read
``rtl_simulation_s`` as 33.4 s. The walltimes that the simulator printed at
the end of each run add up to 35.1 s, and its CPU times to 33.0 s, so the
runs were not held off the processor: each instruction took longer while the
sign-off run's other jobs shared the machine. The release run on the same
build read 29.3 s.

.. table:: Walltime of each run in R17, from the run logs

   ================================== =========
   Run                                Seconds
   ================================== =========
   search                             10.76
   modes                              6.76
   stalls, shapes, seed 1             4.92
   partitions                         4.59
   shapes                             3.70
   workload                           1.47
   stalls, edges, seed 2              0.71
   windows, seed 3                    0.63
   late                               0.59
   edges                              0.49
   smoke                              0.28
   reset                              0.25
   total                              35.14
   ================================== =========

Profile
=======

The partitions run was sampled by ``perf`` on the sign-off command's own
build of the bench (R17's build folder, at the compiler level that the
command sets). Of the samples, 27% fall in the sequential updates at the
clock edge, 14% in the combinational logic evaluated after them, 18% in the
eight interpolation lanes, 4% in the intra lanes and 1% in the blend lanes.
The evaluation of the clock triggers and of the logic in front of the 346
clock gates takes 20% (active region, trigger vectors and gate latches).
Reading the case files takes 1.5%, and the testbench's own processes
1.8%. The largest single function (5.5%) is the intra reference shifter's
left-sample select, 64 AND-OR terms of ten bits. The build reports no
circular logic: with the warning for it switched on, the same sources gave
none, so no block is evaluated twice for a loop.

A simulator control file that inlines the three lane modules was tried on
the same sources and options: the partitions run took 4.43 s against 3.81 s
without it, run one after the other while two layout runs shared the
machine. The file is not
kept.

The Window Floor
================

Each unit needs a window write of 1,152 beats at one beat a cycle (interface
specification, section 3.2), and a window serves exactly one unit. The
cycles of each run of commit 45dea34 (R13) are set against the window beats
that its case holds in the following table. The search run counts its
first pass, which writes the 69 windows up to the last searching unit again.

.. table:: Cycles and window beats by run

   ================================== ========= ============ ==================
   Run                                Cycles    Window beats Cycles without one
   ================================== ========= ============ ==================
   search, both passes                171,343   162,432      8,911
   modes                              88,515    74,880       13,635
   partitions                         80,115    73,728       6,387
   stalls, shapes, seed 1             58,380    27,648       30,732
   shapes                             33,617    27,648       5,969
   stalls, edges, seed 2              16,213    8,064        8,149
   windows, seed 3                    13,882    6,912        6,970
   workload                           10,736    6,912        3,824
   edges                              9,320     8,064        1,256
   late                               6,130     3,456        2,674
   smoke                              4,209     3,456        753
   ================================== ========= ============ ==================

The reset run is left out, since its resets cut writes short. Of the cycles
without a window beat, the idle cycles of the two stall runs and of the
windows run are their stimulus (interface specification, section 3, and the
testbench's run table). The others are the 64-wide units, whose processing
outlasts a window write (``cu64_cycles`` is 2,128), the fill of the
pipeline behind each descriptor, and 256 cycles of drain at the end of each
run. At most 8% of the cycles carry neither a window beat nor the idle time
of a stall run, and most of those are the processing of the 64-wide units.

The search run's first pass is the one part that measures and checks
nothing but the first-beat delay of each searching unit with the search
disabled, against which the search bound of the interface specification
(section 9) is judged. It takes 16% of the instructions. The bound is
stated as a difference from the same unit with the search disabled, so the
pass cannot be dropped without weakening that check, and measuring a subset
of the units would check the bound on fewer units.

Not Met and Open
================

The 25% margin is not met. On a quiet machine the twelve runs take about
25 s (R13); inside sign-off runs at four jobs the command read 29.3 and
33.4 s (R17). The margin needs either fewer window writes, which removes units
from the cases or weakens the search bound check, or less work per cycle
in the design's own evaluation, which is an RTL change after the freeze.
The sign-off command's simulator options are its own. None of these was
done.
