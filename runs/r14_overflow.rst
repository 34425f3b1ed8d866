.. ============================================================================
.. r14_overflow.rst : overflow of the first global route, 299 to 8 tracks
.. ============================================================================

=======================================
R14: Overflow of the First Global Route
=======================================

The layout of commit c758dc2 (R12) ended its first global route with 299
tracks over the adjusted capacity on 285 gcell edges, against 179 in R11.
The detailed router cleared them, but a layout that leaves the global router
short has no room for the ECOs that follow a release. The stage now writes
every gcell edge over capacity after its first route, by layer, to
``reports/5_1_overflow.tsv`` (commit 8684d6f). On the layout of c758dc2 the
router ended its first route with 285 gcell edges over the adjusted
capacity by 299 tracks (its line is kept in ``tools/log_excerpts.rst``), and
the table gives M2 135, M3 2, M4 70 and M6 92.

Nearly all of it is on the horizontal layers, and the left half of
``r14_congestion.png`` shows where: a strip along the keep-out's east edge
and north-east corner, a patch at the north edge west of the window block,
and the gcell columns of the M5 straps at the macro blocks' pin edges.

Cause
=====

Each M5 strap was a wall for the horizontal layers. Its rail vias had their
M4 pads between two M4 tracks and took both, so the router counted two more
of the twelve M4 tracks of a gcell blocked across every strap than beside
it. Each stack from M5 to M8 took nine or ten M6 tracks, and with the
M8 straps at 7.2 um there was one at every M8 strap, which cut a sixth of M6
across each M5 strap. Over the macros M6 is the only horizontal signal layer,
since the macros obstruct M1 to M4 and M8 carries the mesh. Regridded at an
M8 pitch of 14.4 um on the same placement, the first route gave 185 tracks,
so the 7.2 um straps of R12 account for the rise from R11.

The keep-out cut three lane bands (lanes 2 to 4). Each of them spread its
38 columns over the 79 um left to it at one pitch, and the keep-out fell
between the first and second horizontal filter registers of the
interpolation unit (252 and 126 bits), the widest boundary of a lane. The
filter logic of three lanes was packed against the keep-out's east edge at
about 90% cell density, and every net across the keep-out's rows had M6
alone over it.

Fix
===

The grid (commit e62c499) puts the rail vias on M4 tracks, and outside the
pin channels it keeps a stack from M5 to M8 on every other M8 strap, one
every 14.4 um. The M8 straps stay at 7.2 um, and the pin channels between
facing macro columns keep a stack on each of them, since their rows reach
one M5 strap of each net (R12).

The lane bands (commit 6c922a7) give the keep-out one band of 101 rows that
holds it whole with a 1 um margin, so the bands beside it keep their full
width. That band's columns split where the interpolation unit begins, since
no register of a lane's intra unit feeds its interpolation unit, and each
side of the keep-out gets its own pitch (2.80 um east of it and 1.99 um
west, against 2.87 um in the other bands).

What was left then sat at the edges of the pin channels, where the routes
from a channel climb to M6 to cross the macro columns. The pin channels are
13 um wide instead of 12 (commit 93c3d13), which moves the east block 2 um
and the west block's inner edge 1 um into the logic region.

Results
=======

The layout was rebuilt by the flow of commit 93c3d13 at 8 threads, from the
synthesized netlist of the frozen RTL. The before figures come from the
flow's logs of c758dc2 and from R12. The drop comes from ``signoff run
--only ir`` and the layout rule check from ``signoff run --only drc`` on the
after layout, with the configuration's files pointed at that build. The
first global route's overflow by layer is given in the following table.

.. table:: Tracks over the adjusted capacity after the first global route

   ======== ============== ==============
   Layer    c758dc2 (R12)  93c3d13 (R14)
   ======== ============== ==============
   M2       135            1
   M3       2              0
   M4       70             0
   M5       0              0
   M6       92             7
   M7       0              0
   total    299            8
   edges    285            8
   ======== ============== ==============

After the repair on the global routes the router re-routes the touched nets,
and that route ended with 254 tracks over before and 6 after. Each step was
judged at the first global route on several placement seeds, because the
router's result moves by tens of tracks from one placement to the next. The
results are listed in the following table (seed 1 is the flow's own).

.. table:: First global route over placement seeds, tracks over

   ============================================== ===== ===== ===== ===== =====
   Flow                                           1     2     3     4     5
   ============================================== ===== ===== ===== ===== =====
   c758dc2                                        299   100   381   n/a   n/a
   grid of e62c499                                113   78    216   n/a   n/a
   and the keep-out's band of 6c922a7             42    15    30    65    58
   and 13 um pin channels (93c3d13)               8     6     19    14    18
   ============================================== ===== ===== ===== ===== =====

Timing, drop and rule checks before and after are given in the following
table. Slack is the flow's own after the ECO stage, in mode ``func`` unless
named, with the parasitics that the flow extracts.

.. table:: Figures of c758dc2 and 93c3d13

   ================================ ================ ================
   Figure                           c758dc2          93c3d13
   ================================ ================ ================
   placement, setup at SS           +17.2 ps         +16.5 ps
   routing, setup at SS             +0.8 ps          +1.1 ps
   final, setup at SS               +5.4 ps          +10.0 ps
   final, hold at FF                +10.1 ps         +10.2 ps
   final, shift setup at SS         +2,571.9 ps      +2,581.6 ps
   final, shift hold at FF          +10.1 ps         +10.2 ps
   cells added by the ECO           579              929
   router violations                0                0
   static drop, VDD                 1.63% (R12)      1.62% (10.2 mV)
   static drop, VSS                 1.48% (R12)      1.50% (9.45 mV)
   layout rule markers, judged      0 (R12)          0
   layout rule markers, stock       77,034 (R12)     72,870
   global route wire length         1,488,103 um     1,510,260 um
   design area                      47,121 um2       47,347 um2
   ================================ ================ ================

The worst drop moved from the pin channel between the window banks, where
it falls from 10.3 to 4.8 mV on VDD, to the north edge channel above the
window block (VDD, at a clock leaf buffer) and to a neighbor-line macro
(VSS). Over the macros the drop rose by about 3 mV with the stacks 14.4 um
apart, against 1.8 mV in the grid script's estimate, and stays under the
worst.

``r14_congestion.png`` shows the first global route's overflow of the two
layouts, each gcell edge over capacity as a square coloured by its layer.
It was drawn by ``make picture-congestion`` with ``CONGESTION_MAPS`` naming
the overflow table and placed DEF of each build, the before build being the
layout of c758dc2 routed by the stage of 8684d6f. ``layout.png`` was drawn
from the after layout by ``make picture-floorplan``.

Not Checked
===========

The first global route is not at zero. Eight gcell edges stay one track
over, and the router reports free tracks on all of them. Six are on M6 at
stacks from M5 to M8, five of them at the window block's pin edges and one
in the logic region, and two, on M6 and M2, lie below the window block's
south-west corner. Stacks every 28.8 um over the macros, no stack within 2 um of
a pin edge, stacks of four rows on 0.216 um M5 straps and stacks staggered
from strap to strap were tried on the placements of the 13 um channels, and
14 um channels on three new placements. None gave a steady gain. The
layout rule deck ran on 139 of the die's 693 windows, as in R12. The
sign-off slack, clock and LVS checks were not run on this layout, so the
setup and hold above are the flow's own figures, and the whole sign-off
command has yet to run on it.
