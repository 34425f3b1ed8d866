.. ============================================================================
.. r24_spine_crossings.rst : what crosses the spine's middle, more draws of
.. the first global route, and the sign-off and release run of 8376816
.. ============================================================================

==================================================================
R24: What Crosses the Spine's Middle, and More First-Route Draws
==================================================================

R23 left the first global route of the released layout 1 track over the
adjusted capacity, against a bar of 0, with the tightest area in the middle
of the shifter's spine. This record reads what the vertical wires there
are, draws seventeen more placements and six router settings, and gives the
full sign-off and release run of commit 8376816. No setting of the flow was
changed, so the layout is still R22's.

All draws here were built from commit 00a25ad's files, with the build taken
from the flow's own seed-1 build (whose placed DEF, final DEF and GDS are
R22's byte for byte) up to the lane slices for the placement draws and up
to the clock tree for the router settings, and were judged at global route
only. "First" is the count of tracks over the adjusted capacity at the end
of the first route, "after" the count after the repair on the global routes,
as in R23.

What Crosses the Middle
=======================

The guides of the flow's seed-1 first route were read where they cross the
line y = 132.5 um between x 165 and 189 um, 2 um south of the gcell that
stays over. There, 1,031 nets cross on M3, M5 or M7 (483, 366 and 271 nets
on each layer, some on two). Each net was followed forward through its logic to the
registers that it reaches, and counted with the unit that holds most of
those registers:

.. table:: Nets crossing y = 132.5 um in the spine, by the registers they reach

   ======================================== =====
   Registers reached                        Nets
   ======================================== =====
   shifter segment registers (the funnel)   442
   shifter window registers (writes)        255
   blend lane slices                        152
   shifter left sample register             47
   intra lanes and their queue              44
   window block macros                      25
   clock nets                               21
   others                                   45
   ======================================== =====

So two thirds of the crossing is the shifter's own logic: the funnel from
the 129-sample window to the 24-sample segment, and the write data that is
broadcast to every position. The placer put each group of eight consecutive
window positions together (the left sample selects by such groups, and the
shifts by 1, 2 and 4 stay mostly inside them), and each group beside the
group 64 positions further on, which the shift by 64 joins. Of the eight
pairs of groups so formed, numbered by their first group, pairs 0 and 4
stand together at y 122 to 132 um and pairs 2 and 6 at 150 to 154 um, which
the shift by 32 joins, and pairs 1 and 5, and 3 and 7, in the same way with
their means south of y 90 um; the shift by 16 joins pair 0 to 2, 4 to 6, 1
to 3 and 5 to 7, whose means stand 23 to 33 um apart. This is the fold that
a designed order of the positions would give, with the pairs of the longest
shifts side by side. Each segment sample's ten registers spread over y 97 to
162 um, with their mean at 127 to 129 um. The funnel therefore converges
about 23 um north of the spine's middle, and that is where the tightest area
lies in this draw (x 177.8, y 133.4 um).

Counted in steps of 5 um along the spine, the guide pieces that cross a
horizontal line between x 165 and 189 um number 1,123 to 1,289 at y 45 to
65 um, and peak at 1,583 and 1,607 at y 130.5 and 150.5 um. At y = 132.5 um
the guide pieces over the spine's east 20 um number 295 to 416 per 5 um of
width, and just east of the spine, over the window block's macros at x 191
to 225 um, 2 to 12 per 5 um, all on M5 and M7.

Router Settings on the Released Placement
=========================================

Three ways of steering the route on the same placement (seed 1) were tried:
a cut of the router's capacity in the spine's middle (x 165 to 190 um,
y 95 to 165 um), which should send long vertical wires over the window
block's empty M5 and M7, a route that does not weight nets by their slack,
and a local spreading of the cells where a trial route is full.

.. table:: Router settings on the flow's seed-1 placement

   =============================================== ===== ===== ====== =========
   Setting                                         First After Rounds Setup SS
   =============================================== ===== ===== ====== =========
   none (the flow)                                 1     5     13     +14.0
   M5 and M7 cut by 10% in the spine's middle      59    62    9      +6.9
   M5 and M7 cut by 20% in the spine's middle      20    37    9      +15.6
   M3, M5 and M7 cut by 15% in the spine's middle  357   342   7      +4.9
   no slack weighting of nets                      2     5     12     -58.8
   cells padded where a trial route is full (a)    3     11    12     +13.2
   cells padded where a trial route is full (b)    8     12    9      +16.1
   =============================================== ===== ===== ====== =========

The cuts lowered the share of the die above what detailed routing fills from
2.1% to 1.2% to 1.5%, but the count rose, mostly just south of the cut box,
at y 90 to 95 um. Every route of R23 and of this record ended its rounds
with no edge short of real tracks, and those of this record did so soon
after reaching that, once a round gained little or nothing over the last:
after 13 rounds in the flow, and after 7 to 9 with the cuts, whose tighter
capacity is met in real tracks sooner. The count at the end is thus where
the router's rounds stop, not a measure that falls with the demand: none of
the settings lowered it. Routing without slack weights cost 73 ps of setup
and gave 2 tracks. The last two rows route once as a trial, pad by one site
on each side every cell that stands in or next to a full gcell, legalize the
placement and route again: (a) counts a gcell full where its usage reaches
the capacity on M3, M5 or M7, with a ring of one gcell (14,729 cells
padded), (b) where it reaches 95% on any signal layer, with a ring of two
(86,722 cells padded). The count is that of the second route, and neither did
better.

More Placement Draws
====================

Four more changes to the placement were drawn with seeds 1 to 3, and the
flow itself with seeds 6 to 10 (R23 drew seeds 1 to 5).

.. table:: First global route over placer draws

   ================================================= ==== ===== ===== =========
   Change                                            Seed First After Setup SS
   ================================================= ==== ===== ===== =========
   spine from y 20 to 190 um in place of 40 to 170   1    3     11    +4.4
   spine from y 20 to 190 um in place of 40 to 170   2    22    16    +1.2
   spine from y 20 to 190 um in place of 40 to 170   3    4     4     +10.8
   no spare group in x 165 to 190, y 120 to 150 um   1    2     7     +8.5
   no spare group in x 165 to 190, y 120 to 150 um   2    1     4     +10.3
   no spare group in x 165 to 190, y 120 to 150 um   3    5     4     +24.2
   segment registers held at y 70 to 83 um           1    8     11    +6.5
   segment registers held at y 70 to 83 um           2    0     2     +17.4
   segment registers held at y 70 to 83 um           3    1     0     +17.8
   the same, spine 6 um wider at y 55 to 100 um      1    9     3     +9.0
   the same, spine 6 um wider at y 55 to 100 um      2    33    29    +10.6
   the same, spine 6 um wider at y 55 to 100 um      3    8     8     +11.9
   none (the flow)                                   6    2     12    +1.4
   none                                              7    1     2     +11.0
   none                                              8    12    33    +2.1
   none                                              9    7     6     +11.7
   none                                              10   7     3     +11.1
   ================================================= ==== ===== ===== =========

The taller spine spreads the shifter over all eight bands, and keeping the
spare groups out of the middle frees four groups' sites there, about 6 um2;
neither did better than the flow on the same seed (1, 0 and 7). The segment
registers, held by script in a box 13 um high at the spine's south (ten to a
row, on every other row), took the funnel's convergence with them: the
tightest area moved to y 73 to 79 um on seeds 1 and 2. The count did not
fall with it (8, 0 and 1), nor the share of the die above what detailed
routing fills (1.3% to 1.8%, against 1.3% to 2.1% over the flow's ten
draws). Widening the spine there as well, where no keep-out crowds the
bands, gave 8 to 33. Over seeds 1 to 10 the flow's first route ends 0, 1, 1,
1, 2, 3, 7, 7, 7 and 12 tracks over: one draw in ten meets the bar, and the
tightest area is 112% to 115% of what detailed routing fills in every draw
of this record.

Full Sign-off and Release Run of Commit 8376816
===============================================

From a fresh clone of commit 8376816 (the flow of b43e4d0, with only
documents changed since) with an empty build folder, ``make signoff``
(without ``--record``) took 85 minutes, and ``signoff run
signoff/gpm_blender.toml --release`` on the same build took 43 minutes.
The netlist, placed DEF, final DEF and GDS were those of R22 byte for byte
(sha256 17d58af153c0, 6ab26c2a37a7, 3d83cdd7b41f and a76d890e947c). Both
runs ended with the same verdict:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The check ``record`` passed 16 of 16 figures against R22's ``signoff.csv``
in both, and ``signoff/pending`` is empty. The release run emptied the
sign-off run's report folder, as every run does, so the detailed figures
below are those of the release run's ``report.json``; the sign-off run's
log gives the same summary line of figures. Setup is +10.6 ps at SS and
hold +9.6 ps at FF in mode ``func``, +2,348.8 ps and +9.6 ps in mode
``shift``, IR drop 1.60%, clock slew 28.4 ps, power 197.4 mW, lines and
branches 99.5% and 98.2%, mutants 93.3% and 85% with the same five
survivors, and ``cu64_cycles`` 2,128, all as in R22 and R23. The bench read
28.6 s in the release run (24.9 s in R23, 15.6 s in R22), against the limit
of 40 s and the aim of 30 s. Release 1.4 stays commit 6a50329, whose layout
this is.

Where It Stands
===============

The first global route of the released layout stays 1 track over, against a
bar of 0. The count is set by where the router's rounds stop on a spine
whose middle is near full on all three vertical layers, and the crossing
there is mostly the shifter's funnel and its write broadcast. Moving the
funnel's convergence to the spine's south moved the tightest area with it,
and the count stayed a draw. Since the placer already folds the window as a
designed order would, placing the positions by script is not expected to
lower the crossing much, and it was not tried. Lowering the count for every
draw needs more vertical room in the middle of the spine than its 24 um,
without the logic that a wider spine displaces crowding the band north of
the keep-out (R23), or less crossing from a different shifter, which would
change the RTL. No setting, seed or file of the flow was changed, and
none of the draws was routed in detail or signed off.
