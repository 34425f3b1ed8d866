.. ============================================================================
.. r22_spares_scan_enable.rst : spare cells, timed scan enable, release 1.4
.. ============================================================================

==============================================================
R22: Spare Cells, the Scan Enable Timed in Shift, Release 1.4
==============================================================

Release 1.3 (commit 3c8701f, R21) had no spare cells for a fix in metal
only, and neither mode timed ``scan_en``, which reached the scan flip-flops
through a chain of 18 buffers and inverters. This record gives the spare
cell stage, the trials of where the spares stand, the scan enable's cause
and tree, the rebuild of the base layers from a release commit, and the full
sign-off and release runs of commit 6a50329, which is release 1.4. The
function is unchanged: the synthesized netlist is byte for byte that of
release 1.3 (sha256 17d58af153c0).

Spare Cells
===========

The plan is in the specification, section 8.5. A group holds 13 spares and a
tie-low cell in one row, 5.724 um long: two INVx2, INVx4, BUFx2, BUFx4, two
NAND2x1, two NOR2x1, AOI21x1, OAI21x1, XOR2x1 (RVT) and the registers' scan
flip-flop ``SDFHx1_ASAP7_75t_L``. Groups follow a 14 by 9 grid, and more are
added until every row site lies within 20 um of one. Inputs are tied low
through the group's tie cell, outputs are open, and the spare flip-flops'
clock pins are on the clock tree, so that a fix joins only data pins.

The stage (``make spares``) first ran between the slices and global
placement, with each group on the free run nearest its grid point. The
spares then stood as obstacles in global placement, which moved every cell
of the block, and the first global route went from 0 to 5 tracks over. The
stage now runs after global placement, so that the spares do not steer it,
and each group takes the free run within 15 um of its point that covers the
least globally placed logic. In the final build the groups cover 14.4 um of
such cells, which legalization moves. The trials were judged at global
route and are listed in the following table, with the tracks over the
adjusted capacity after the first route and after the repair on the global
routes, and the flow's setup slack at SS after that repair, in ps.

.. table:: Spare placement trials at global route

   ============================================================ ===== ====== ========
   Trial                                                        First Repair Setup SS
   ============================================================ ===== ====== ========
   R21, no spares, chain on ``scan_en``                         0     5      +15.5
   before global placement, nearest run                         5     9      +2.0
   before global placement, 6 um from the keep-out              4     4      +7.7
   before global placement, 10 um from the keep-out             6     6      +8.7
   after global placement, nearest run, 6 um from the keep-out  6     7      +12.1
   after global placement, nearest run                          2     2      +7.8
   after global placement, least covered logic (kept)           2     3      +6.3
   kept, 6 um from the keep-out                                 7     14     +10.4
   kept, soft ring of 2 um around the keep-out                  19    13     +4.2
   kept, soft ring of 4 um around the keep-out                  6     3      +13.4
   kept, with the scan enable tree (final)                      1     5      +14.0
   final, spine 26 um wide                                      7     6      +4.0
   ============================================================ ===== ====== ========

Every trial changes the placement somewhere, and the first route of the
block moves between 0 and 7 tracks with any change, so no single trial
shows a cause. The keep-out's north and east edges and the spine recur in
the maps. The trials were not repeated with other seeds, and the keep-out
clearance and the soft ring were dropped, since neither lowered the count.
A first route with 150 congestion iterations in place of 50 gave the same
count on two of these placements. The final layout's first route is 1 track
over, on M3 at x 177.3 um, y 134.5 um in the spine, where the router reports
free tracks, against 0 in R21. This misses the bar of 0. After the repair
the route is 5 tracks over, as in R21.

The spare checks (``make check-floorplan check-layout``) hold every spare of
``spares.tsv`` to its place, fixed, tied to its group's tie cell with its
outputs open, and every row site within 20 um of a group. The check failed
on a table with one spare moved by one site and on a layout whose farthest
row site was 20.2 um from a group (before the sampling of every row was
added to the stage). The stage run alone on the same database wrote the
same survey, commands and table, byte for byte. Equivalence with the RTL
and sign-off's register comparison passed with the spares in (below).

Scan Enable
===========

The shift mode held ``scan_en`` high by case analysis, and the functional
mode holds it low, so no path from it was timed. The chain came from global
placement's timing-driven buffering of the bare net while the cells still
moved: 1,768 buffers at a depth of 18 right after global placement, which no
later repair timed, because ``scan_en`` is constant in mode ``func``.
Sign-off of R21's layout with the shift mode's case analysis removed failed
two checks:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        fail hold/shift/SS: -0.062002 ns (at least 0), scan_en to u_reset.port_q$_DFF_P_/SE

The constraints now leave ``scan_en`` free in mode ``shift``, under the
shift budget of 2,000 ps on each side. After the stitch the flow removes the
placer's buffers on ``scan_en`` and builds a tree by location
(``flow/scan_enable.tcl``). A buffer at the pin drives one buffer near the
middle of the block, and the levels below hold 5, 29, 169 and 1,010 buffers,
each leaf driving about 30 enables. The tree's buffers and nets are
don't-touch. The tree's nets were first named like their buffers, and the
sign-off extraction then left all 1,215 of them unannotated; named with a
suffix ``_net`` they carry parasitics. Tree variants without spares (leaves
of 40 or branches of 8) gave 2 and 3 tracks on the first route but 8 and 6
after the repair, and the kept one 6 and 4.

The delays from the pin to the enables and the slacks of those paths in mode
``shift`` on the final layout are given in the following table. The delays
and the slacks come from ``make scan-enable-timing``, which times the final
database on R22's SPEF of each corner with the shift constraints.

.. table:: Scan enable in mode shift, R22, ps

   ================================= ======== ========
   Figure                            SS       FF
   ================================= ======== ========
   latest scan flip-flop, delay         387.7    272.7
   earliest scan flip-flop, delay       236.5    141.4
   latest clock gate, delay             416.6    294.4
   earliest clock gate, delay           239.6    144.9
   setup slack, scan flip-flops       2,476.2  2,645.9
   hold slack, scan flip-flops          155.1     99.5
   setup slack, clock gates           2,351.2  2,562.9
   hold slack, clock gates              216.9    132.9
   ================================= ======== ========

In R21 the chain took 1,528.8 ps at SS from the pin to the latest scan
flip-flop and 7.8 ps to the earliest, timed the same way on the layout of
R21 with sign-off's parasitics.

Base Layers
===========

``make finish BASE_COMMIT=<commit>`` synthesizes the RTL, the constraints
and the synthesis script that the commit holds, taken from git into the
build, and the layout stages read that commit's constraints
(specification, section 8.8). A first version committed a copy of the
synthesized netlist, and it was replaced, because the repository holds no
netlists. Release 1.4's base commit is c66ec8f, the commit whose
constraints time ``scan_en``. Two clean clones of commit 6a50329 were
built. One ran ``make finish``, and the other first changed the RTL (the
blend lane's rounding offset, committed in the clone) and then ran
``make finish BASE_COMMIT=c66ec8f``. The following table gives the leading
digits of the sha256 of both, and of the build that this record signs off.

.. table:: Base layout from the working tree and from the base commit

   ============ ================ ================ ================
   File         Working tree     Base commit      R22
   ============ ================ ================ ================
   synth.v      17d58af153c0     17d58af153c0     17d58af153c0
   3_place.def  6ab26c2a37a7     6ab26c2a37a7     6ab26c2a37a7
   6_final.def  3d83cdd7b41f     3d83cdd7b41f     3d83cdd7b41f
   6_final.gds  a76d890e947c     a76d890e947c     a76d890e947c
   ============ ================ ================ ================

The final DEF and GDS of the two clones are the same, byte for byte
(``cmp``). In the second clone ``make base-check BASE_COMMIT=c66ec8f``
failed and named ``rtl/gpm_blend_lane.sv``, and in a clone of depth 1 the
base build stopped with ``base: commit c66ec8f is not in this clone``. The
same runs on commit 30ca43e, whose layout scripts are the same, gave the
same hashes. Equivalence, the views and sign-off were not run on a base
build.

Sign-off and Release
====================

From a fresh clone of commit 6a50329 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` (R22) took 68 minutes and gave:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/gpm_blender.toml --release`` on the same build then
gave the following verdict in 40 minutes, with the check ``record`` passing
16 of 16 figures against the ``signoff.csv`` that R22 wrote, so release 1.4
is commit 6a50329. The commits after it change only documents.

.. code-block:: text

   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

R21 and R22 are compared in the following table, with the figures of
``report.json`` of each run and the flow's logs and checks.

.. table:: R21 and R22

   ========================================== ============ ============
   Figure                                     R21          R22
   ========================================== ============ ============
   setup slack, func, SS (ps)                 +11.0        +10.6
   hold slack, func, FF (ps)                  +9.6         +9.6
   setup slack, shift, SS (ps)                +2,585.0     +2,348.8
   hold slack, shift, FF (ps)                 +9.6         +9.6
   first global route, tracks over            0            1
   global route after the repair, tracks over 5            5
   router violations, DRC markers             0, 0         0, 0
   starting utilization, spares counted       62.97%       63.25%
   SLVT share of logic cells                  6.4%         7.9%
   lane and port registers on their sites     11,528       11,528
   clock insertion delay, SS (ps)             343.3        348.9
   clock slew, TT (ps)                        23.7         28.4
   port register skew, func, SS (ps)          8.2          8.2
   static IR drop, VDD and VSS                1.76%, 1.50% 1.60%, 1.50%
   power, workload, SS (mW)                   197.0        197.4
   wire length (um)                           1,306,938    1,292,099
   placed cells                               141,270      143,038
   cell area (um2)                            23,257.7     23,514.2
   timed endpoints                            123,006      153,303
   timing exceptions                          2            1
   lines, branches covered                    99.5%, 98.2% 99.5%, 98.2%
   mutants, all and control                   93.3%, 85%   93.3%, 85%
   bench (s)                                  17.6         15.6
   ``cu64_cycles``                            2,128        2,128
   ========================================== ============ ============

The timed endpoints rose because mode ``shift`` now times every path from
``scan_en``, and the exceptions fell by the shift mode's case analysis. The
setup slack in mode ``shift`` is now that of ``scan_en`` to a clock gate's
test enable. Every bar of R21 holds but the first global route's.

Not run or not met: the first global route is 1 track over (bar 0). The
DRC deck ran on a sample of windows, as in every run. The base build was
not signed off itself.
