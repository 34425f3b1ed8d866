.. ============================================================================
.. r25_r21_route_draws.rst : R21's flow and the release flow over ten draws
.. ============================================================================

=================================================================
R25: First Global Route of R21's Flow and the Release Flow
=================================================================

Item 4 of release 1.4 holds the first global route of the released layout
to R21's figure, 0 tracks over the adjusted capacity. The released layout
reads 1 track, and R23 and R24 found that the count moves from 0 to 12
tracks with the placer's seed. This record draws R21's own flow the same
way, so that both flows are compared over the same draws and not on one
draw each. The layout did not change, and no file of the flow changed.

Both flows were built from synthesis to the end of the global route stage
at eight threads: R21's from a copy of commit 3c8701f (release 1.3), and
the release flow from commit 4eea03c, whose flow files are those of
release 1.4. Both synthesize the same netlist (sha256 17d58af153c0). Each
seed was set in the flow's settings, which rebuilds the layout from global
placement on. "First" is the count of tracks over the adjusted capacity at
the end of the first route, and "after" the count after the repair on the
global routes, as in R23 and R24. The draws repeat exactly. Seeds 1 to 3 of
R21's flow gave the figures of R21's record. Seed 1 of the release flow is
the flow's own build, whose placed DEF is the released one byte for byte.

Draws of Both Flows
===================

The following table gives both flows on placer seeds 1 to 10. The tightest
area is the router's most crowded area of the first route, as a share of
what detailed routing can fill, and the last column of each flow is the
share of the die above 100% of that.

.. table:: First global route over placer seeds, R21's flow and the release flow

   ==== ===== ===== ====== ====== ===== ===== ====== ======
   Seed R21's flow                Release flow
   ---- ------------------------- -------------------------
   \    First After Tight  Die    First After Tight  Die
   ==== ===== ===== ====== ====== ===== ===== ====== ======
   1    0     5     114%   2.3%   1     5     115%   2.1%
   2    1     1     115%   2.0%   0     8     113%   1.8%
   3    5     2     114%   1.8%   7     7     112%   1.4%
   4    2     2     113%   1.6%   3     2     113%   1.5%
   5    5     4     113%   1.5%   1     2     113%   1.4%
   6    5     10    114%   2.3%   2     12    115%   1.7%
   7    3     4     114%   2.5%   1     2     114%   2.0%
   8    2     8     115%   2.3%   12    33    114%   2.1%
   9    5     15    115%   2.4%   7     6     114%   1.9%
   10   5     6     113%   1.7%   7     3     114%   1.3%
   ==== ===== ===== ====== ====== ===== ===== ====== ======

R21's flow meets the bar of a first route at 0 on one draw in ten, seed 1,
which is the flow's own seed and gave R21's figure. The release flow also
meets it on one draw in ten, seed 2. The first route averages 3.3 tracks
over the ten draws of R21's flow and 4.1 over those of the release flow, and
the route after the repair 5.7 and 8.0, the latter mostly from seed 8. In
both flows the tightest area lies in the spine (x 175.6 to 177.8 um, y 78.7
to 165.3 um) or at the keep-out's east edge (x 144.8 to 149.3 um), at 112%
to 115% of what detailed routing can fill. The share of the die above 100%
is lower with the release flow on every seed, 1.3% to 2.1% against 1.5% to
2.5%.

So the spare cells and the timed scan enable did not make the first route
worse in any way that ten draws show. R21's 0 was one draw of a flow whose
first route ends 0 to 5 tracks over, and the release flow's seed-1 draw
ends 1 track over. In every draw of both flows the router ended with free
real tracks on every edge that was over the adjusted capacity.

Placement Annealing
===================

A pass that anneals the legal placement for wire length, timing and room for
routes (``improve_placement``) was added after the last legalization of the
placement stage, at its default effort and at ten times that, on seeds 1 to
4. R20 had tried the same pass on seeds 1 and 2 of its own flow. The
following table gives first route and after the repair.

.. table:: Placement annealed after the repair, first / after

   ================ ======= ======= ======= ========
   Flow             Seed 1  Seed 2  Seed 3  Seed 4
   ================ ======= ======= ======= ========
   release flow     1 / 5   0 / 8   7 / 7   3 / 2
   annealed         1 / 5   3 / 4   8 / 6   2 / 5
   annealed, x10    2 / 3   3 / 3   2 / 2   16 / 10
   ================ ======= ======= ======= ========

Neither did better over the four draws, and the pass was not kept.

Two More Changes
================

Two more changes were drawn, each aimed at the crossing that R24 counted in
the spine's middle. The first held every long north-south net near the spine
to M6 and M7 for the global route, so that such nets could leave M3 and M5
to the shifter and cross over the window block's macros, where M7 is nearly
empty. It was drawn on seed 1, from the flow's own clock tree, once with the
854 nets whose pins span at least 40 um in y and reach x 160 to 191 um and
that touch no shifter cell, and once with the 916 such nets that include the
shifter's. The second held the shifter's 240 segment registers before global
placement in 24 rows, one sample to a row, 5.4 um apart from y 40 to 170 um,
so that the funnel converges along the whole spine and not at one place. The
following table gives first route and after the repair.

.. table:: Two more changes, first / after

   ============================================ ======= ======= ======= =======
   Change                                       Seed 1  Seed 2  Seed 3  Seed 4
   ============================================ ======= ======= ======= =======
   release flow                                 1 / 5   0 / 8   7 / 7   3 / 2
   long nets on M6 and M7, shifter's left out   6 / 7   not run not run not run
   long nets on M6 and M7, shifter's included   5 / 8   not run not run not run
   segment registers spread over the spine      2 / 2   0 / 8   6 / 9   5 / 4
   ============================================ ======= ======= ======= =======

With the shifter's nets included, setup at global route fell to -34.8 ps.
The tightest area stayed at 114% in all six draws. It stayed in the
spine's middle with the shifter's nets left out, moved to the keep-out's
east edge with them included, and to y 79 to 105 um in the spine with the
spread segment registers. Neither change was kept.

Not Run
=======

No draw of this record went past the global route stage, so detailed
routing, the repair after it and sign-off were not run on them. The
released layout is unchanged, and release 1.4 stays commit 6a50329.
