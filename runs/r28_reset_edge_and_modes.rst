.. ============================================================================
.. r28_reset_edge_and_modes.rst : reset edge E2, mode switch, new layout
.. ============================================================================

=====================================================================
R28: Input Readies at Reset Edge E2, the Flow's Mode Switch, Sign-off
=====================================================================

Two faults of release 1.4 were mended together and laid out once, from the
changed RTL. The block accepted input beats at reset edge E2 into skid
buffers that the same edge cleared, and the layout flow kept ``scan_en``
held low in every mode that it read after mode ``func``. This record gives
both causes, the new layout and its full sign-off from a clean clone of
commit f03073b.

Input Beats at E2
=================

``gpm_skid`` cleared ``ready_q`` with the early reset stage that cleared its
valid registers, so each input ready was still high at E2, the edge at which
that stage takes effect. A beat offered there transferred and was cleared by
the same edge. The reset tree now gives ``rst_ahead``, the inverted port
register, and the descriptor, window and return skid buffers take it as
their hold input. Each ready is loaded low at E1 and is low at E2. Release
from reset is unchanged, and readies rise at F2.

The testbench's reset run now offers a beat on every input port at E1 and
E2 of each of its four mid-traffic resets, and every run fails on an input
beat that transfers at E2. The sign-off command allows at most twelve bench
runs, so the offers were added to the existing reset run rather than to a
run of their own. On the RTL of commit ff1f3e6 the reset run failed at all
four resets:

.. code-block:: text

   reset 1 (descriptor offered): rst_n low for edges 1374 to 1377
   BENCH FAIL cycle 1375: a descriptor beat transferred at edge E2
   BENCH FAIL cycle 1375: a window beat transferred at edge E2
   reset 3 (return beat transferring): rst_n low for edges 1805 to 1808
   BENCH FAIL cycle 1806: a return beat transferred at edge E2

On the mended RTL it passes, with 35 prediction beats checked over the four
resets. The bench, coverage and mutant checks of commit 5da4291 passed: lines
and branches 99.5% and 98.2%, mutants 93.3% and 85%. The five survivors are
those of R13, two of them renumbered in the draw of the changed RTL (24 and
29 are now 25 and 30).

The Flow's Mode Switch
======================

``read_mode`` switched modes by reading the constraints again in the same
timing session. Reading an SDC removes no earlier constraint, and mode
``func`` sets a case analysis of 0 on ``scan_en``. After the first read of
``func`` in a stage, the flow's own mode (hold repair in placement, the
tree, global routing and the eco stage), the eco stage's hold pass in
``shift`` and the shift slack lines of every stage therefore left out the
paths from ``scan_en``. ``read_mode`` now removes every port's case
analysis before it reads the constraints. On a two-flop netlist with
constraints of the same shape, mode ``shift`` read after ``func`` timed no
path from ``scan_en`` before the change, and the hold path to the scan
enable (-3.0 ps) after it, as when read alone.

On the new layout the flow's shift lines now include those paths. The worst
shift setup path of the eco stage runs from ``scan_en`` to the test enable
of a clock gate, as in sign-off:

.. code-block:: text

   eco: shift slow setup WNS   2358.2 ps TNS        0.0 ps, hold WNS    23.5 ps TNS      0.0 ps
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_sad.g_set[0].u_gate.u_cell

Sign-off's worst shift setup path has the same endpoint, at +2,342.4 ps.

``scripts/shift_slack_probe.tcl`` prints the stage slack lines of the routed
layout with ``scan_en`` given 4,500 ps of outside delay in ``shift`` in
place of 2,000, a bad input. The route check was run on its lines and the
eco stage's router violation count:

.. table:: Route check on the bad input (shift setup at SS)

   ============================== ============ ====================
   Modes read                     Slack, ps    Route check
   ============================== ============ ====================
   as now                         -141.8       fails
   as before the change           +2,569.2     passes
   ============================== ============ ====================

Read as before, the worst shift path starts at ``desc_valid``, and the late
``scan_en`` goes unseen.

Layout
======

The flow ran from synthesis with placer seed 1 and every setting as in
R22. The figures of the new layout are given with R22's in the following
table. The flow's figures come from its logs, and the rest from the
sign-off run below.

.. table:: R22 and R28

   ========================================== ============ ============
   Figure                                     R22          R28
   ========================================== ============ ============
   synthesized cells                          112,623      112,808
   placed setup at SS, flow, ps               +13.0        +32.2
   global route, first route, tracks over     1            2
   global route, after the repair, tracks     5            3
   router violations                          0            0
   spare cells, groups                        1,586, 122   1,612, 124
   farthest row site from a spare group, um   19.9         19.4
   SLVT share of logic cells                  7.9%         5.2%
   setup slack, func, SS, ps                  +10.6        +13.3
   hold slack, func, FF, ps                   +9.6         +9.6
   setup slack, shift, SS, ps                 +2,348.8     +2,342.4
   clock slew at TT, ps                       28.4         27.4
   port register skew at SS, ps               8.2          8.0
   static IR drop, VDD                        1.60%        1.97%
   power, mW                                  197.4        197.7
   wire length, um                            1,292,100    1,256,270
   ========================================== ============ ============

The first global route is 2 tracks over on 2 edges, all with free tracks,
and the route after the repair 3, where R22 had 1 and 5. The VDD drop is
worst at the north edge, at x 177 to 217 um in the top rows, where the
window port's skid registers and their hold buffers stand. It meets the
2% limit with 0.03 points to spare.

Full Sign-off
=============

From a fresh clone of commit f03073b with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` took 100 minutes (5,993 s) and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 5149 s
   PASS  mutants      2 of 2 items passed, 5354 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gpm_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff/pending`` is empty, and ``runs/signoff.csv`` holds this run's
figures. The bench read 15.7 s and ``cu64_cycles`` 2,128. The flow's own
checks passed (floorplan, layout, clocks, route, four-state reset, scan
shift through all 16 chains, equivalence), and so did the views check.
The netlist, placed DEF, final DEF and GDS of this build have the sha256
prefixes ce5125290a27, fbdd72ccb07a, 5b401adb13f1 and 03b0dc694687, the
same as the build of the working tree from which the documents' tables and
the picture were made. The release run was not made, since this layout is
not a release.

Second Full Sign-off
====================

After R28 the testbench's search and late runs took the interface's
restated bounds (commit 5da4291), the latency harness of R29 was added, and
the documents changed. From a fresh clone of commit 71d1f0d, ``make
signoff`` (without ``--record``) took 85 minutes (5,108 s) and ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The netlist, placed DEF, final DEF and GDS were those of the first run byte
for byte, and so were its figures, but for the bench, which read 14.7 s.
``signoff/pending`` is empty. ``.ci/run`` on a clean clone of commit a22c238
with an empty HOME passed in 1,295 s.

Base of Release 1.4
===================

A clean clone of commit f03073b ran ``make finish BASE_COMMIT=c66ec8f``.
Its netlist and placed DEF are R22's (17d58af153c0, 6ab26c2a37a7), but its
final DEF and GDS are not (092e9d91e1c7, 4cd7631a24ba), because the mode
switch changes the repairs from the clock tree on. Release 1.4's base layout
is therefore rebuilt from a checkout of commit ff1f3e6, as R27 did at
commit 09100e2, whose layout scripts are those of ff1f3e6.

Where It Stands
===============

Both faults are mended and the new layout is signed off. The first global
route remains over by 2 tracks, listed open as before. The VDD drop is
close to its limit. The integration notes and the README give this layout's
figures.
