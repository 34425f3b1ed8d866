.. ============================================================================
.. r18_spine.rst : overflow of the first global route, second study
.. ============================================================================

===========================================================
R18: Overflow of the First Global Route, Second Study
===========================================================

R17's layout (commit 8f7387e) ended its first global route 27 tracks over
the adjusted capacity, against the aim of zero. This record reads where
that overflow sits and why, tries the placement and grid changes that the
causes suggest on three placement draws, and gives the full sign-off run of
the commit that keeps two of them (3c73064).

Method
======

Each trial rebuilt the layout from the lane slices (or from the grid, for a
grid change) to the end of the global-route stage, at eight threads, from
the synthesized netlist of R17, which the flow reproduces exactly. The
figure is the count of gcell edges over the adjusted capacity and the
tracks by which they exceed it, which the router prints at the end of its
first route (27 and 27 on R17's layout; the line is kept in the tools'
log excerpts, ``tools/log_excerpts.rst``).

Every trial was judged on placement seed 1 (the flow's own) and most on
seeds 2 and 3 as well, because one draw moves the count by tens of tracks.
The nets on an overflowing gcell edge were read from the global routes of
the saved database (its route guides), with their drivers, loads and places.

Where the Overflow Sits
=======================

Each gcell edge over capacity in ``reports/5_1_overflow.tsv`` was put into
one of the classes of the following table by its place. Every one of them is
one track over a capacity of 8 to 16 tracks on a gcell 0.57 um wide.

.. table:: Tracks over by class, first route, commit 8f7387e

   ====================================================== ====== ====== ======
   Class                                                  Seed 1 Seed 2 Seed 3
   ====================================================== ====== ====== ======
   A: strip north of the lane bands, x 140 to 175 um      22     0      0
   B: beside the keep-out, within 8 um of its edges       1      3      7
   C: east block, over RW4 beside the first pin channel   3      4      4
   D: west block, beside the inner pin edge               1      1      0
   other                                                  0      1      2
   total                                                  27     9      13
   ====================================================== ====== ====== ======

A. The 22 tracks on M2, M4 and M6 lie in a patch of 40 by 22 um (x 138 to
178, y 178 to 200 um) that holds 4,066 cells in R17's placed layout, 3,926
of them the intra reference shifter's registers and the cells in the fan-in
of their data pins: a window of 129 ten-bit samples, each with its own clock
gate and write select, an eight-level shifter to the 240-bit segment and the
64-term left-sample select. These are 8,680 cells before placement and
9,327 after its repair. The placer had put
them into the 19 um strip between the lane bands and the north edge, where
the crossbar's wiring has the die edge on one side. The plan (Arvika-GPM
Prediction Blender: Architecture Plan, section 9) puts the shifter in a
vertical spine beside the window block.

B. The segment and the intra unit's shared controls reach the intra columns
of all eight bands, which start at x 145.2 um, 0.8 um east of the keep-out.
Their vertical routes pass the keep-out's east edge, where M1 to M5 are
blocked, on M3, M5 and M7, and the overflow sits at its east corners and on
M7 over its east part.

C. The window's read select combines each output sample from all nine banks,
so bank data crosses the window block. In the trial where this class was
largest (fan-in padded, target 0.9, seed 3), banks 6 and 8, at the second pin
channel, fed selects in the first channel, and banks 0 and 4 fed selects in
the second. Over the macros M6 is the only horizontal signal layer. The
first M5 straps over RW4 stand 1.5 um inside its pin edge, and their stacks
from M5 to M8 at the M8 crossings took M6 tracks in the gcell column that
every such route crosses: M6 overflowed between x 238.8 and 240.0 um, on
the rows of M8 straps, in 18 of the 24 trials that kept those stacks.

D. The same at the inner pin edge of the west block, at the junction of the
two macros of its inner column.

Trials
======

The trials are listed in the following table, as tracks over after the first
route on each seed. "Fan-in padded" gives the shifter's 8,680 cells one free
site each side in placement, and the routability target is the placer's
ratio of routing demand to capacity at which it stops swelling cells (1.0 by
default). The spine is an inclusive region, which other cells may enter, of
the given box in um.

.. table:: First route, tracks over, by trial

   ======================================================== ====== ====== ======
   Trial                                                    Seed 1 Seed 2 Seed 3
   ======================================================== ====== ====== ======
   flow of 8f7387e                                          27     9      13
   routability target 0.9                                   13     5      34
   fan-in padded                                            20     11     54
   fan-in padded, target 0.9                                7      8      19
   fan-in padded by two sites                               37     n/a    n/a
   pin-heavy masters padded (AO222, AO332, OA331 and alike) 14     n/a    n/a
   the router's layer adjustments set for placement too     15     n/a    n/a
   padded, target 0.9, soft blockage 2 um round keep-out    11     22     n/a
   spine x 150 to 189, y 60 to 150                          41     n/a    n/a
   spine x 165 to 189, y 40 to 170                          6      10     11
   spine as above, no stack within 2 um of a pin edge       8      3      10
   spine x 171 to 189, y 30 to 180, no stack near edge      12     36     24
   spine x 160 to 189, y 30 to 180, no stack near edge      64     43     n/a
   spine x 165 to 189, y 30 to 180, no stack near edge      13     6      11
   spine, no stack near edge, density 0.62                  9      3      n/a
   spine, no stack near edge, target 0.9                    20     n/a    n/a
   commit 9794f4d: spine x 165.43 to 189.43, y 40 to 170,   10     9      14
   no stack within 2 um of a pin edge
   ======================================================== ====== ====== ======

Padding and the routability target moved the overflow from one class to
another from draw to draw, and no setting of them gave a steady gain. The
spine removed class A on every draw. A narrower spine crowded the blend
columns, and a wider one pushed the intra unit's own logic against the
keep-out's east edge (class B). Without the stacks within 2 um of a pin
edge, no trial overflowed at x 239.4 um again; in one trial the same row
overflowed at the next strap, 5.4 um further east.

The last line is the commit, whose spine box is computed from the window
block's halo, 0.43 um east of the trial box above it. The change of 0.43 um
moved the counts of seeds 2 and 3 from 3 and 10 to 9 and 14, which gives the
size of the draw-to-draw noise at this level. Commit 9794f4d keeps the spine
and the clearance at the pin edges:

- ``flow/place.tcl`` collects the registers named ``u_intra.u_shifter.*`` and
  the cells in the fan-in of their data pins back to the registers before
  them, and holds them to an inclusive region 24 um wide west of the window
  block's halo, from 40 to 170 um in height.
- ``flow/grid.tcl`` removes every stack from M5 to M8 over a macro within
  ``grid_edge_clear`` (2.0 um) of its pin edge, as it already removes those
  on every other M8 strap outside the pin channels.

Results
=======

The figures of the flow's own draw before and after are given in the
following table, from the flow's logs (its own timing, with the parasitics
it estimates or extracts).

.. table:: Flow figures, seed 1

   ======================================= ================ ================
   Figure                                  8f7387e (R17)    3c73064 (R18)
   ======================================= ================ ================
   first global route, tracks over         27               10
   by layer                                M2 11, M3 1,     M2 5, M3 3,
                                           M4 5, M6 9, M7 1 M6 2
   second route, after the repair          26               17
   global route wire length                1,492,555 um     1,636,406 um
   placement, setup at SS                  +29.5 ps         +20.3 ps
   global route, setup at SS               +21.6 ps         +11.9 ps
   final, setup at SS, func                +17.2 ps         +11.2 ps
   final, hold at FF, func                 +10.0 ps         +10.0 ps
   router violations                       0                0
   ======================================= ================ ================

Of the remaining 10 tracks, five lie at the spine's west edge (M2 at
x 165 um, y 81 and 100 to 104 um), three inside the spine (M6 at x 174 and
180 um on the row of the M8 strap at y 89 um, and M3 near its south end),
one at the keep-out's south-east corner and one in the first pin channel. ``r18_congestion.png`` shows both first routes,
each overflowing gcell edge as a square coloured by its layer; it was drawn
by ``scripts/layout_picture.py congestion`` from the overflow table and
placed DEF of R17's build and of the sign-off build below.

The spine costs wire: the global route is 9.6% longer, and setup at
placement and after the ECO stage is 9 and 6 ps lower in the flow's own
timing.

Full Sign-off of Commit 3c73064
===============================

Commit 3c73064 (the flow change of 9794f4d and the specification's
sentence on the spine) was cloned into a fresh folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis, the
layout, the views and the project's own checks (views, floorplan, layout,
clocks, routing, four-state reset, scan shift, equivalence), all of which
passed, and then ran the whole sign-off in 67 minutes at four jobs. Its
verdict was:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff/pending`` was empty, and ``--record`` wrote ``runs/signoff.csv``,
which is committed with this record. The main figures are compared with R17
in the following table. Slack is the sign-off command's, after extraction.

.. table:: R17 and R18

   ==================================== ============= =============
   Figure                               R17 (8f7387e) R18 (3c73064)
   ==================================== ============= =============
   Setup slack, func, SS                +22.3 ps      +17.8 ps
   Hold slack, func, FF                 +9.7 ps       +9.5 ps
   Setup slack, shift, SS               +2,621.5 ps   +2,586.5 ps
   Hold slack, shift, FF                +9.7 ps       +9.5 ps
   Clock latency, SS                    326.7 ps      332.5 ps
   Port register skew, SS               8.2 ps        14.2 ps
   Clock slew, TT                       23.8 ps       24.6 ps
   Static drop, VDD and VSS             1.68%, 1.50%  1.73%, 1.58%
   Power, workload run                  197.7 mW      198.8 mW
   Cell area, placed                    23,185 um2    23,493 um2
   Placed instances                     n/a           142,927
   Routed wire length                   1,195,379 um  1,338,316 um
   Router violations, judged DRC        0, 0          0, 0
   Synthesized cells, registers         112,623,      112,623,
                                        29,951        29,951
   Register comparison                  30,252 proved 30,252 proved
   Lines, branches covered              99.5%, 98.2%  99.5%, 98.2%
   Mutants, all and control             93.3%, 85%    93.3%, 85%
   Bench, twelve runs                   33.4 s        22.4 s
   ``cu64_cycles``                      2,128         2,128
   ==================================== ============= =============

The worst setup path moved from the window port's input register
(``refw_valid`` to ``u_refw_skid``) to the SAD engine
(``u_sad.pair_low_q[8][24]`` to ``u_sad.sum_low_q[8][14]``), which the
spine displaced from the space beside the window block. The worst drop on
VDD is 10.9 mV at a clock leaf buffer in the north channel above the window
block (193.4, 202.2 um), against 10.6 mV in the same channel at x 282.2 um in
R17, and on VSS 9.97 mV at x 189.2, y 171.2 um, at the spine's north-east
corner. Routed wire grew
by 12%. The same five mutants survive. The bench figure is one wall-clock
sample on a shared machine, and the testbench, its cases and the RTL are
those of R17: R17 read 33.4 s and its release run 29.3 s on one build, and
this run 22.4 s, with only light single-threaded scripts beside the
sign-off run's own jobs (run record R19).

Release Run
===========

On the same build, ``signoff run signoff/gpm_blender.toml --release -j 4
--out build/release`` applied the release bars in 71 minutes:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of the run above, the bench's 26.5 s aside, and its
record check found every figure of ``runs/signoff.csv``, as the run above
wrote it and as it is committed, within its tolerance. Commit
3c73064 is therefore release 1.1, after release 1.0 at commit 8f7387e (R17).

Not Met and Not Checked
=======================

The first global route is not at zero on any draw tried: the least was 3
tracks. What remains is single tracks at the spine's edge, at the keep-out's
corners and on the rows of M8 straps over the window block, and it moves
with the draw. Class C has a cause in the RTL: the window's read select
mixes banks from both pin channels in one gate, and only an RTL change after
the freeze would group the selects by channel. Seeds 2 and 3 were not
routed beyond the global route, and their timing and drop were not checked.
