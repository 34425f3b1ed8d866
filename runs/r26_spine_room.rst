.. ============================================================================
.. r26_spine_room.rst : more vertical room in the spine, two ways, and the
.. sign-off and release run of 620fa24
.. ============================================================================

=====================================================================
R26: More Vertical Room in the Spine, and the Sign-off of 620fa24
=====================================================================

R24 and R25 left the first global route of the released layout 1 track over
the adjusted capacity, against R21's 0, with the tightest area in the middle
of the shifter's spine, and found that only more vertical room there or less
crossing from the shifter would lower the count on every draw. This record
tries the two ways of giving the spine more vertical room that no earlier
record drew: taking power straps out of it, and a spine wider and shorter at
the same area. Neither was kept, and no file of the flow changed. The record
also gives the full sign-off and release run of commit 620fa24.

Both were built from commit bf2537c's files with a patch, from synthesis to
the end of the global route stage at eight threads, on placer seeds 1 to 4,
whose release-flow draws give 1 / 5, 0 / 8, 7 / 7 and 3 / 2 (R23, R25).
"First" is the count of tracks over the adjusted capacity at the end of the
first route, and "after" the count after the repair on the global routes,
as in R23 to R25. The build was taken from the flow's own seed-1 build up
to the lane slices, and the stages whose inputs changed were run again.

Power Straps Out of the Spine
=============================

The M5 straps of the power grid stand 5.4 um apart over the whole core, a
pair of VDD and VSS, each with a stack of vias down to its net's M2 rails
every 0.54 um (every other row edge), which takes M3 and M4 tracks under the
strap as well as the strap's own M5 tracks. Over the logic the drop does not
call for that pitch: the grid's own estimate puts the rails' share at 0.2 mV
at 5.4 um, which grows with the square of the distance to about 0.8 mV at
10.8 um. The trial took every other pair of straps out over the spine's 24
um, with their vias from M2 and their stacks to M8, after the grid was
built: of the four straps of each net there, those at x 174.8 and 185.6 um
(VSS) and 175.0 and 185.8 um (VDD) went, over the core's full height. The
router's capacity after the adjustment rose by 4,406 on M3 and 6,821 on M5,
which, counted against the spine's share of the die's width, is about 4% of
M3 and 5% of M5 across the spine.

.. table:: M5 straps thinned over the spine, first / after

   ================ ======= ======= ======= ========
   Flow             Seed 1  Seed 2  Seed 3  Seed 4
   ================ ======= ======= ======= ========
   release flow     1 / 5   0 / 8   7 / 7   3 / 2
   straps thinned   3 / 4   1 / 5   11 / 11 3 / 5
   ================ ======= ======= ======= ========

The tightest area stayed where the flow's draws have it, in the spine's
middle at (177.8, 133.4) and (177.8, 134.5) um on seeds 1 and 2 and at the
keep-out's east edge on seeds 3 and 4, at 113% to 115% of what detailed
routing can fill, as in every draw of R23 to R25. The drop was not
analysed, since the trial was not kept.

A Wider and Shorter Spine
=========================

The spine region is 24 by 130 um (x 165.4 to 189.4 um, y 40 to 170 um),
3,120 um2, and holds the shifter's 8,680 cells through global placement
with other cells kept out. R23 widened it to 30 and 36 um at its full
height, which kept more of the die from the other logic, and R24 made it
taller. Here its area was kept and its shape changed about the same middle
(y 105 um), so that the crossing spreads over more width while the other
logic loses no room: 32 by 97.5 um (y 56.3 to 153.8 um) and 28 by 111.4 um
(y 49.3 to 160.7 um).

.. table:: Spine of the same area, first / after

   ================ ========= ========= ========= =========
   Spine            Seed 1    Seed 2    Seed 3    Seed 4
   ================ ========= ========= ========= =========
   24 by 130 um     1 / 5     0 / 8     7 / 7     3 / 2
   32 by 97.5 um    134 / 117 73 / 65   129 / 115 131 / 114
   28 by 111.4 um   49 / 43   18 / 17   14 / 12   9 / 8
   ================ ========= ========= ========= =========

The overflow left the spine: it held at most 2 tracks in each of these
draws, and the share of the die above 100% of what detailed routing can
fill fell to 0.9% to 1.4% with 32 um and 1.1% to 1.3% with 28 um, against
1.4% to 2.1% for the flow on these seeds. The count rose instead about the
keep-out. North of it (x 115 um to the spine, y 126 um and above) the 32 um
spine left 39 to 116 tracks over, mostly on M2, and the 28 um spine 2 to 20;
most of the rest lay on M7 along the keep-out's north and south edges,
where vertical wires cross over it. The spine's west edge then stands 13 to
17 um from the keep-out's east edge in place of 21 um, and the lane logic
between them moves north of the keep-out, as with the wider spines of R23.
The tightest area lay there or at the spine's ends, at 111% to 114%. Setup
at SS after the repair was +1.2 to +15.2 ps.

Full Sign-off and Release Run of Commit 620fa24
===============================================

From a fresh clone of commit 620fa24 (the flow of b43e4d0, with only
documents changed since, this record's first version among them) with an
empty build folder, ``make signoff`` (without ``--record``) took 77
minutes, and ``signoff run signoff/gpm_blender.toml --release`` on the same
build took 43 minutes. The netlist, placed DEF, final DEF and GDS were those
of R22 byte for byte (sha256 17d58af153c0, 6ab26c2a37a7, 3d83cdd7b41f and
a76d890e947c). Both runs ended with the same verdict:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The check ``record`` passed 16 of 16 figures against R22's ``signoff.csv``,
and ``signoff/pending`` is empty. The figures below are those of the release
run's ``report.json``, since each run empties the report folder. Setup is
+10.6 ps at SS and hold +9.6 ps at FF in mode ``func``, +2,348.8 ps and
+9.6 ps in mode ``shift``, IR drop 1.60% on VDD and 1.50% on VSS, clock
slew 28.4 ps, power 197.4 mW, lines and branches 99.5% and 98.2%, mutants
93.3% and 85% with the same five survivors, and ``cu64_cycles`` 2,128, all
as in R22 to R24.

The bench read 31.1 s in the release run, against the limit of 40 s, and
so missed the aim of 30 s (a margin of 25%) on that reading. Run alone
with ``--only bench`` on the same build just after it, twice, it read
26.9 s and 23.1 s. The command reads the sum of the CPU times of the twelve
runs, which it runs side by side with its other checks in a full run, and
the same testbench and RTL have now read 15.6 s (R22), 24.9 s (R23), 28.6 s
(R24) and 31.1 s. Nothing in the bench or the RTL changed between these
runs. Release 1.4 stays commit 6a50329, whose layout this is.

Where It Stands
===============

Both trials gave the spine more vertical room, and neither lowered the
count: thinning the straps left the tightest area and its share where they
were, and a wider spine of the same area moved the excess out of the spine
to the keep-out's surroundings, where the lane logic that it displaces
stands. The spine has now been widened, made taller, widened in part,
cleared of spare groups, given capacity by thinning the grid, and reshaped
at the same area (R23 to R26), with the outline, the keep-out and the lane
sites kept; none of these lowered the count on the draws tried. What
remains is less crossing from the shifter, which means another structure
of its segment select in the RTL: a change of the design beyond release
1.4, whose netlist is release 1.3's. It was not made, nor drawn.

An estimate, from the RTL and R24's count and not from any run, of what such
a structure would take. The select is a funnel of two-input multiplexers,
the longest shifts first, about 288 per bit, and the placer folds the window
so that the shifts by 64 and 32 stay local (R24). Split into two funnels,
one per half of the window, and a last select between them, it would have
two such peaks of crossing in place of one. An AND-OR bus, where each group
of eight positions shifts its own samples by the low three bits of the base
and drives the three eight-sample blocks of the segment that it holds,
crosses any cut of the spine with at most the segment's 240 bits, against
the funnel's 442 nets at the peak, but it takes about 5,000 more cells, over
half again the shifter's 8,680, which the spine could hold only by growing
into the lane logic, as above.

Not Run
=======

No draw of this record went past the global route stage, so detailed
routing, the repair after it, the drop analysis and sign-off were not run
on them. The released layout is unchanged.
