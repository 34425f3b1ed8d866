.. ============================================================================
.. r20_region_and_bench.rst : the spine region's exclusion, and bench time by unit
.. ============================================================================

===================================================================
R20: Overflow of the First Global Route, Third Study; Bench by Unit
===================================================================

R18's layout (commit 3c73064) ended its first global route 10 tracks over
the adjusted capacity, and 17 after the repair on the global routes, against
the closure aim of zero. The bench's twelve runs read 22.4 s in R18 against
the 30 s that a 25% margin on the sign-off command's 40 s allows. This record
finds the cause of most of the remaining overflow, gives the fix (commit
d9b902f) and its full sign-off run, and adds a profile of the bench by unit
to R19.

Method
======

The trials ran as in R18: the layout was rebuilt from the lane slices to the
end of the global-route stage at eight threads, from the synthesized netlist
of R18, on placement seeds 1 (the flow's own), 2 and 3. The figures are the
gcell edges over the adjusted capacity after the first route (the stage's
map ``reports/5_1_overflow.tsv``) and after the repair's incremental route
(for the sign-off build, the map that ``make overflow-repaired`` writes from
the stage's saved database, commit 14f21bd; for the trials, the count that
the router prints at the end of the stage). Every edge in the maps read
here is one track over. The nets on an edge were read from the saved route
guides, the cells in a box from the saved database.

Cause
=====

Five of R18's ten tracks lay on M2 across the spine's west edge (x 165.3 um,
y 80 to 105 um). The nets on those edges ran from cells in a strip just
west of the edge to registers inside the spine box: hold buffers on the data
and scan inputs of the blend registers of band 3, the clock leaf buffers and
gates of the blend and intra registers there, and repair buffers of the
shifter's segment.

The spine box (x 165.43 to 189.43 um, y 40 to 170 um) also holds the east
columns of the intra slices and the blend slices of six bands, which are
placed before global placement. In R18's layout the box held those 944
fixed registers and exactly the 9,347 cells of the spine's group, and not
one other cell. The region, although made inclusive, kept every cell that
was not in its group out, through global placement, repair and
legalization. The fixed registers' own logic, their repair and hold
buffers and their clock leaf buffers therefore stood outside it, 1,753 cells
in the 2.4 um strip west of its edge, and every net between them and their
registers crossed that edge.

.. table:: Cells in and beside the spine box, saved global-route database

   ================================================ ============= =============
   Count                                            3c73064 (R18) d9b902f (R20)
   ================================================ ============= =============
   fixed slice registers in the box                 944           944
   other cells in the box                           9,347         10,510
   of these, clock leaf buffers                     0             126
   cells in the strip x 163.0 to 165.43 um          1,753         784
   ================================================ ============= =============

Fix
===

Commit d9b902f keeps the region for global placement, which puts the
shifter into the spine as before, and then removes the region and its
group, so that repair, the clock tree and legalization may use the free
sites among the fixed registers. The script's comment, which said that the
region let other cells in, now states what the layout showed.

Results
=======

.. table:: Tracks over, first route and after the repair, by placement draw

   ====================================== ========= ========= =========
   Flow                                   Seed 1    Seed 2    Seed 3
   ====================================== ========= ========= =========
   commit 3c73064 (R18), first route      10        9         14
   commit 3c73064, after the repair       17        9         0
   commit d9b902f, first route            0         1         5
   commit d9b902f, after the repair       5         1         2
   ====================================== ========= ========= =========

On the flow's own draw the first global route has no gcell edge over the
adjusted capacity. What is left after the repair, and on the other draws,
is single tracks:

- M7 over the keep-out, mostly on the gcell row at its north edge (seed 1
  after the repair: x 140.8 and 143.1 um; seed 2: x 135.7 um; seed 3: x 140.2
  and 141.9 um). The nets on these edges cross the keep-out from south to
  north, where only M6 and M7 are open. On seed 3's two edges, 1 of 7 and
  5 of 7 of them carry the 40-bit horizontal filter coefficient that the
  interpolation unit computes once and loads into the ``hcoef_q`` register
  of every lane. In the seven bands that do not part around the keep-out,
  that register is the slice's east column, at x 142.3 um, in line with the
  keep-out (x 119.3 to 144.4 um), and the coefficient's source stood south
  of the keep-out, so each bit's net crosses it.
- M5 at the keep-out's east edge and M3 inside the spine (seed 1 after the
  repair), and M2 at random places (seed 3).

.. table:: Flow figures, seed 1, from the flow's logs

   ======================================= ================ ================
   Figure                                  3c73064 (R18)    d9b902f (R20)
   ======================================= ================ ================
   first global route, tracks over         10               0
   after the repair, tracks over           17               5
   global route wire length                1,636,406 um     1,615,776 um
   placement, setup at SS                  +20.3 ps         +12.6 ps
   global route, setup at SS               +11.9 ps         +15.5 ps
   final, setup at SS, func                +11.2 ps         +9.9 ps
   final, hold at FF, func                 +10.0 ps         +10.0 ps
   routed wire length                      1,332,394 um     1,305,408 um
   design area                             47,650 um2       47,414 um2
   router violations                       0                0
   ======================================= ================ ================

Trials Not Kept
===============

Each was run on seed 1 and, where it looked like a gain, on the other draws.
Counts are first route / after the repair.

.. table:: Trials not kept

   ============================================================ ============
   Trial                                                        Result
   ============================================================ ============
   R18's flow, router rounds raised from 50 to 200, early end   10 / n/a
   off: the rounds end at the eleventh, once every edge over
   the adjusted capacity has free tracks
   R18's flow, cells padded by one site round each overflowing  12 / 23
   gcell after the route, legalized and routed again, three
   rounds
   R18's flow, the placement annealed after repair              10 / 13
   fan-in of the fixed registers in the box joined to the       4 / 4
   spine's group, region kept
   the same, region removed after global placement              1 / 6
   commit's fix, routability target 0.9 (seeds 1, 2, 3)         9 / 12,
                                                                3 / 3,
                                                                19 / 0
   commit's fix, placement annealed after repair (seeds 1, 2)   2 / 2,
                                                                0 / 7
   commit's fix, repair on global routes limited to few cells   0 / 3, setup
                                                                +5.4 ps
   commit's fix, repair without cell moves, or without placing  0 / 5, 0 / 5
   the die again
   commit's fix, a full route after the repair instead of the   0 / 11
   incremental one
   commit's fix, the coefficient's source (231 cells) held      4 / 6, setup
   east of the keep-out during global placement                 +1.1 ps
   ============================================================ ============

Cell padding round the hot spots moved the overflow to the next gcells. The
coefficient's source east of the keep-out crowded M3 along the keep-out's
east edge instead. A change that would take the coefficient's nets off the
keep-out is to put the ``hcoef_q`` column of each slice west of x 119.3 um,
out of line with the keep-out; it lengthens the coefficient's path to the
horizontal filter by about 23 um in every lane and was not tried.

Full Sign-off of Commit d9b902f
===============================

Commit d9b902f was cloned into a fresh folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis, the layout,
the views and the project's own checks (views, floorplan, layout, clocks,
routing, four-state reset, scan shift, equivalence), all of which passed,
and then ran the whole sign-off in 83 minutes at four jobs, with two of the
trials above running beside it. Its verdict was:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff/pending`` was empty, and ``--record`` wrote ``runs/signoff.csv``,
which is committed with this record. The main figures are compared with R18
in the following table. Slack is the sign-off command's, after extraction.

.. table:: R18 and R20

   ==================================== ============= =============
   Figure                               R18 (3c73064) R20 (d9b902f)
   ==================================== ============= =============
   Setup slack, func, SS                +17.8 ps      +11.0 ps
   Hold slack, func, FF                 +9.5 ps       +9.6 ps
   Setup slack, shift, SS               +2,586.5 ps   +2,585.0 ps
   Hold slack, shift, FF                +9.5 ps       +9.6 ps
   Clock latency, SS                    332.5 ps      343.3 ps
   Port register skew, SS               14.2 ps       8.2 ps
   Clock slew, TT                       24.6 ps       23.7 ps
   Static drop, VDD and VSS             1.73%, 1.58%  1.76%, 1.50%
   Power, workload run                  198.8 mW      197.0 mW
   Cell area, placed                    23,493 um2    23,258 um2
   Placed instances                     142,927       141,270
   SLVT share of logic cells            9.5%          6.4%
   Routed wire length                   1,338,316 um  1,306,938 um
   Router violations, judged DRC        0, 0          0, 0
   Synthesized cells, registers         112,623,      112,623,
                                        29,951        29,951
   Register comparison                  30,252 proved 30,252 proved
   Lines, branches covered              99.5%, 98.2%  99.5%, 98.2%
   Mutants, all and control             93.3%, 85%    93.3%, 85%
   Bench, twelve runs                   22.4 s        34.0 s
   ``cu64_cycles``                      2,128         2,128
   ==================================== ============= =============

The worst setup path is inside the SAD engine in both runs, now from
``u_sad.operand_q[3][7][1]`` to ``u_sad.diff_q[16][7][9]``. The worst drop on
VDD is 11.1 mV at a macro clock buffer (282.2, 187.7 um) in the north
channel above the window block, and on VSS 9.45 mV at the neighbor line's
bank 1. The same five mutants survive, and the fault test of the return
bound is caught by the bench. The bench figure is discussed below.

Release Run
===========

On the same build, ``signoff run signoff/gpm_blender.toml --release -j 4
--out build/release`` applied the release bars in 68 minutes:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of the run above, the bench's aside, which read
25.4 s, and its record check found every figure of ``runs/signoff.csv``, as
the run above wrote it and as it is committed, within its tolerance. No
trial ran beside it. Commit d9b902f is therefore release 1.2, after release
1.1 at commit 3c73064 (R18) and release 1.0 at commit 8f7387e (R17).

Bench Time by Unit
==================

The sign-off command reads the bench's time as the sum of the CPU times that
the simulator prints at the end of each run. On the same build of the bench
(R18's sign-off build, unchanged since), run here one run after the other on
an otherwise idle machine (load average 0.2), the twelve runs took 31.9 s,
against 22.4 s in R18's sign-off run and 26.5 s in its release run. Three
more search runs on the idle machine took 9.2, 10.1 and 9.3 s, against
7.2 s in R18. The same instructions therefore took up to 1.4 times as long
from one day to the next, and the 25% margin is not met on this machine
even when it is idle. In R20's sign-off run, on a new build of the
same testbench and RTL, the twelve runs read 34.0 s, 13.7 s of it the
search run. They ran beside the sign-off run's own jobs, and no trial ran
while the search run ran. The release run on the same build read 25.4 s.

The search run of the same build was sampled by ``perf`` at 1 kHz (8,544
samples), and each function of the simulator's build was given to the unit
whose signals it names most often; the functions of the lane modules went to
their module. The shares are given in the following table, of the 99.8%
of the samples that the profile's report lists.

.. table:: Search run, samples by unit

   ======================================================= =======
   Part                                                    Samples
   ======================================================= =======
   intra unit, shared logic                                44.4%
   of which the reference shifter                          14.0%
   interpolation lanes                                     18.5%
   the simulator's scheduling (triggers, region loops)     15.3%
   the simulator's run-time library                        6.7%
   intra lanes                                             4.2%
   SAD engine                                              3.7%
   blend lanes                                             1.8%
   testbench                                               1.8%
   window banks                                            1.3%
   all other parts                                         2.0%
   ======================================================= =======

An instruction count of the smoke run (4,209 cycles) shows the pattern
behind it: 68% of the instructions are in functions that run once in every
cycle, and 7.6% in functions that run at both clock edges. The largest
single function, the shifter's left-sample select, runs in every one of the
4,209 cycles and takes 14.9% of the run's instructions, whether or not the
intra unit has a unit to predict. The simulator's build calls it on every
rising edge of the ungated clock, because its select registers
(``d_left_coarse_q`` and ``d_left_fine_q`` in the intra unit) load in every
cycle without an enable. The simulator therefore does this work in every
cycle, also in the cycles in which the intra unit has nothing to predict,
and most of the search run's cycles carry window beats (R19). How many of
them find the intra unit idle was not counted. Less work
per cycle needs an RTL change: enables or clock gates on such registers, so
that they hold still while their unit has nothing to do. Which other
functions run every cycle for the same reason was not traced register by
register. The closure item names the simulator's options, run lengths and
printing as the means, and the RTL was not changed for the bench.
