.. ============================================================================
.. r23_views_and_route_draws.rst : views check by mode, scan_en clock
.. inverters, draws of the first global route
.. ============================================================================

===================================================================
R23: Views Check by Mode, Clock Inverters on scan_en, Route Draws
===================================================================

R22 (release 1.4, commit 6a50329) left two findings open that this record
takes up: the views check timed mode ``shift`` in the same session as mode
``func``, and the first global route of the final layout was 1 track over
the adjusted capacity, against a bar of 0. A third weakness was found on
the way: with other placer seeds the scan enable stage stopped. The flow
was built from the committed files on a new machine of the same kind, and
its seed-1 build gave the placed DEF, the final DEF and the GDS of R22 byte
for byte (sha256 6ab26c2a37a7, 3d83cdd7b41f and a76d890e947c), before and
after the changes below.

Views Check by Mode
===================

``scripts/views_timing.tcl`` read the hand-off SDC for mode ``func`` and
then for mode ``shift`` in one timing session. The SDC sets the case
analysis of ``scan_en`` in mode ``func`` and never removes it (integration
notes, section 2.1), and the check's own zero input delays stayed as well,
so the shift figures left out every path from ``scan_en``. Since commit
5c26679 each kind of view, corner and mode is timed in a session of its own
and writes its own table (``view_checks/views_KIND_CORNER_MODE.tsv``), and
``scripts/check_views.py`` fails on a missing table or a table that holds
another mode. It failed on a copy of the tables with one table's mode
changed to ``func`` and on a copy with one table removed.

The worst slack of the netlist view, timed with its own SPEF, is listed in
the following table for the build of commit b43e4d0, whose layout is R22's.

.. table:: Views check, netlist view, worst slack in ps

   ====== ====== ============= ============ =============
   Mode   Corner Setup before  Setup after  Hold (both)
   ====== ====== ============= ============ =============
   func   SS     +11.4         +11.4        +27.6
   func   FF     +163.4        +163.4       +10.2
   shift  SS     +2,583.4      +2,370.5     +27.6
   shift  FF     +2,772.0      +2,583.0     +10.2
   ====== ====== ============= ============ =============

The shift figures now equal those that R22 read with mode ``shift`` alone,
and every check of ``make check-views`` passed, the models again within
0.5 ps of the netlist at each port.

Clock Inverters on scan_en
==========================

The scan enable stage (``flow/scan_enable.tcl``) removes the buffers and
inverters that global placement's repair hangs on ``scan_en`` before it
builds the tree. With placer seed 3 the repair used a ``CKINVDCx16``, which
the stage neither removed nor counted as an inverter, and the stage stopped
with ``rebuffer1645 takes scan_en inverted``; seed 2 with a 30 um spine and
seed 1 with a 36 um spine stopped the same way on a flip-flop. Since commit
8fdcb84 the stage removes the kit's clock buffers and inverters with the
rest, and a clock inverter inverts. The seed-1 chain holds no such cell
(1,763 buffers and inverters after the spare stage, all ``BUF`` and
``INV``), so the flow's own layout did not change. In the table below, the flow's seeds 3 to 5 and the
spine rows were built with the fix, and the other rows before it. Two draws
stopped there before the fix and are not in the table: the route's
adjustments set for placement and the congestion aim of 0.9, both with
seed 3.

First Global Route
==================

The overflow that the flow reports is the router's count of tracks over the
adjusted capacity at the end of its first route, on gcells of 0.57 um. In
every draw below the router ended its rounds after 6 to 23 of the 50
allowed, each time with no edge short of real tracks, so the count is what
is left of the last conflicts, and every edge that it names still has free
tracks. The detailed router leaves no violation.

Where it stands. Usage at the end of the first route of the final layout
was read per gcell edge from the router's map, the adjustment counted. In
the middle of the spine (x 165 to 189 um, y 125 to 140 um, 1,092 gcells)
the vertical layers are near full: 728 M3 edges, 737 M5 edges and 600 M7
edges reach 90% of capacity, and 470, 408 and 600 of them reach capacity,
against 13 and 12 edges at 90% on M4 and M6. At the south of the spine (y
60 to 70 um, 714 gcells) 54 M3 edges and 56 M5 edges reach 90%. The shifter's outputs reach positions up
to 64 away, so the wires that cross a level of the spine peak at its middle.
The router names the tightest area at x 177.8 um, y 133.4 um, 115% of what
detailed routing fills, in this layout and in most of the draws below. The
other place that recurs is the band north of the keep-out (x 120 to 147 um,
y 126 to 147 um), where the lane slices' fixed registers cover about 45% of
the area and the placed cells 80% to 99%, and the overflow there is on M2.

Draws. Each change below was judged at global route, with placer seeds 1
to 3 (the flow's is 1), from the committed floorplan; the flow itself was
also drawn with seeds 2 to 5. The columns give the tracks over after the
first route and after the repair on the global routes, and the flow's setup
slack at SS after that repair.

.. table:: First global route over placer draws

   ============================================== ==== ===== ===== ===============
   Change                                         Seed First After Setup SS (ps)
   ============================================== ==== ===== ===== ===============
   none (the flow)                                1    1     5     +14.0
   none                                           2    0     8     +0.3
   none                                           3    7     7     +1.5
   none                                           4    3     2     +0.7
   none                                           5    1     2     +11.0
   global route's adjustments set for placement   1    3     12    +8.7
   global route's adjustments set for placement   2    1     2     +8.9
   placer's congestion aim 0.9 in place of 1.0    1    16    14    +6.8
   placer's congestion aim 0.9 in place of 1.0    2    8     8     +8.3
   spine cells padded by a site on each side      1    3     3     +14.2
   spine cells padded by a site on each side      2    19    13    +14.6
   spine cells padded by a site on each side      3    10    6     +6.6
   ``scan_en`` left unbuffered in placement       1    2     7     +11.3
   ``scan_en`` left unbuffered in placement       2    1     6     +2.5
   ``scan_en`` left unbuffered in placement       3    8     7     +24.6
   placement density 0.66 in place of 0.70        1    9     4     +12.8
   placement density 0.66 in place of 0.70        2    1     6     -0.6
   placement density 0.62 in place of 0.70        1    8     7     +4.2
   placement density 0.62 in place of 0.70        2    3     3     +11.4
   placement density 0.62 in place of 0.70        3    12    3     +8.9
   spine 30 um wide in place of 24                1    8     6     +0.6
   spine 30 um wide in place of 24                2    10    5     -35.4
   spine 30 um wide in place of 24                3    31    29    +7.3
   spine 36 um wide in place of 24                2    184   184   +0.5
   spine 36 um wide in place of 24                3    208   203   +4.3
   spine 6 um wider at y 110 to 160 um            1    4     3     +1.6
   spine 6 um wider at y 110 to 160 um            2    8     6     +10.2
   spine 6 um wider at y 110 to 160 um            3    17    15    -46.8
   spine 4 um wider at y 115 to 155 um            1    6     2     +0.2
   ============================================== ==== ===== ===== ===============

The flow's own draws end the first route 0 to 7 tracks over (1 with its
seed), and none of the ten changes did better than the flow on any seed it
was drawn with. A wider
spine takes most of the overflow out of the spine: with 36 um and seed 2
no edge of the spine is over, and the share of the die above what detailed
routing fills falls from 2.1% to 1.0%. The logic that the wider region keeps out then stands denser north
and south of the keep-out, and M2 there overflows by up to 208 tracks. The
counts at the router's intermediate rounds do not foretell the last one:
the flow's seed 1 had 155 tracks over after its third round and ended at 1,
and density 0.62 with seed 1 had 35 and ended at 8. Neither the placer seed
nor any of these settings was changed in the flow.

A first route at 0 tracks over therefore came in one of five draws of the
flow as it stands, and in R21, before the spares. Closing it for every draw
needs more vertical capacity in the middle of the spine without moving
logic into the keep-out's band, such as a shifter laid out in two columns
or more of the window block's height; neither was tried. The bar stays
missed by one track on the released layout.

Full Sign-off of Commit b43e4d0
===============================

From a fresh clone of commit b43e4d0 with an empty build folder,
``make signoff`` (without ``--record``) took 79 minutes. Its netlist, placed
DEF, final DEF and GDS were those of R22 byte for byte (sha256 17d58af153c0,
6ab26c2a37a7, 3d83cdd7b41f, a76d890e947c), and the first global route was 1
track over and 5 after the repair. The verdict:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The check ``record`` passed 16 of 16 figures against the ``signoff.csv``
that R22 wrote, and every figure of ``report.json`` that R22's record
lists came out the same: setup +10.6 ps at SS and hold +9.6 ps at FF in mode
``func``, +2,348.8 ps and +9.6 ps in mode ``shift``, IR drop 1.60%, clock
slew 28.4 ps at TT, port skew 8.2 ps in mode ``func`` at SS, power
197.4 mW, lines and branches 99.5% and 98.2%, mutants 93.3% and 85% with the
same five survivors, ``cu64_cycles`` 2,128. The bench read 24.9 s against
15.6 s in R22, with the sign-off's other checks running beside it on four
jobs; the limit is 40 s and the aim 30 s. The views check of that build
gave the figures of the first table above. Release 1.4 stays commit
6a50329, since the layout is the same; no release run was made on this
build.

Not run or not met: the first global route stays 1 track over (bar 0). The
variants were judged at global route only and were not routed in detail or
signed off, and each was drawn with one to three seeds.
