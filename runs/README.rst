.. ============================================================================
.. README.rst : table of the runs of gpm_blender
.. ============================================================================

===================================
Arvika-GPM Prediction Blender: Runs
===================================

1 Run Table
===========

Each run that decided something is listed in the following table, with the
commit of the sources it ran on. Slack is setup at SS and hold at FF in mode
``func``, in ps. Before the clock tree the clocks are ideal, and from routing
on the parasitics are extracted by the flow. Overflow is the global router's
count of tracks over the adjusted capacity at its end (from R17 on, at the
end of its first route, before the repair on the global routes), and DRC is
the router's violation count after detailed routing. Area is the flow's design
area (cells and macros).

.. table:: Runs

   ===== ======== ================= ======== ========== ====== ======== ===== ==========
   Run   Commit   Stage reached     WNS      TNS        Hold   Overflow DRC   Area um2
   ===== ======== ================= ======== ========== ====== ======== ===== ==========
   R01   (tree)   synthesis         -651     -2.19e6    n/a    n/a      n/a   38,474
   R02   (tree)   placement         -415     -5.99e5    +10    n/a      n/a   n/a
   R03   (tree)   ECO after routing -275     -4.85e5    +2.3   118      8     43,193
   R04   2ecdf4b  ECO after routing -281     -5.10e5    +1.7   90       0     42,461
   R06   2ecdf4b  full sign-off     -277     n/a        -0.4   n/a      0     n/a
   R08   b6801b8  full sign-off     -173     n/a        +3.1   n/a      0     46,165
   R09   ba495e9  placement         -141     -5.24e3    +10    n/a      n/a   n/a
   R10   ac6c570  full sign-off     -58      -6.73e3    +11.6  n/a      0     47,340
   R11   509cf7e  placement         +27.2    0          +10.5  n/a      n/a   45,272
   R11   509cf7e  slack sign-off    +9.4     0          +9.2   179      0     47,109
   R12   c758dc2  full sign-off     +14.7    0          +9.4   299      0     47,380
   R14   93c3d13  ECO after routing +10.0    0          +10.2  8        0     47,347
   R16   1178a3c  ECO after routing +5.4     0          +10.1  303      0     n/a
   R17   8f7387e  placement         +29.5    0          +10.2  n/a      n/a   n/a
   R17   8f7387e  full sign-off     +22.3    0          +9.7   27       0     47,342
   R18   3c73064  placement         +20.3    0          +10.0  n/a      n/a   n/a
   R18   3c73064  full sign-off     +17.8    0          +9.5   10       0     47,650
   R20   d9b902f  placement         +12.6    0          +10.1  n/a      n/a   n/a
   R20   d9b902f  full sign-off     +11.0    0          +9.6   0        0     47,414
   R21   3c8701f  full sign-off     +11.0    0          +9.6   0        0     47,414
   R22   6a50329  placement         +13.0    0          +10.1  n/a      n/a   n/a
   R22   6a50329  full sign-off     +10.6    0          +9.6   1        0     47,671
   R23   b43e4d0  full sign-off     +10.6    0          +9.6   1        0     47,671
   R24   00a25ad  global route      +14.0    0          +10.0  1        n/a   n/a
   R24   8376816  full sign-off     +10.6    0          +9.6   1        0     47,671
   R25   3c8701f  global route      +15.5    0          +10.0  0        n/a   n/a
   R25   4eea03c  global route      +14.0    0          +10.0  1        n/a   n/a
   R26   bf2537c  global route      +12.5    0          +10.0  3        n/a   n/a
   R26   bf2537c  global route      +3.1     0          +10.1  49       n/a   n/a
   R26   620fa24  full sign-off     +10.6    0          +9.6   1        0     47,671
   R27   cac84ba  full sign-off     +10.6    0          +9.6   1        0     47,671
   R28   f03073b  placement         +32.2    0          +10.0  n/a      n/a   n/a
   R28   f03073b  full sign-off     +13.3    0          +9.6   2        0     47,597
   R28   71d1f0d  full sign-off     +13.3    0          +9.6   2        0     47,597
   ===== ======== ================= ======== ========== ====== ======== ===== ==========

R01 to R03 ran on working copies of the RTL between commits, while the units
were being written, so they name no commit. Their figures are kept because
they decided the lane count, the timing pass and the macro gap.

R26's two global route rows ran on commit bf2537c's files with the trial of its record
applied, placer seed 1: the M5 straps thinned over the spine, and the spine
28 um wide and 111.4 um tall. Neither trial was committed.

The file ``signoff.csv`` holds the main figures of R28 as the sign-off
command wrote them with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``),
and later runs are compared with it. It is not edited by hand.

2 Records
=========

The records below give the cause and the fix of each run.

- ``r01_first_synthesis.rst``: cell count and the lane count.
- ``r02_first_placement.rst``: placed timing by unit and the RTL timing pass.
- ``r03_first_route.rst``: the first routed layout and the macro gap.
- ``r04_landing_flow.rst``: the landing flow from a clean checkout.
- ``r05_mutants.rst``: the first coverage and mutant run.
- ``r06_full_signoff.rst``: the first full sign-off run.
- ``r07_timing_pass.rst``: the RTL timing pass by unit.
- ``r08_second_signoff.rst``: the full sign-off run of commit b6801b8.
- ``r09_timing_round_and_freeze.rst``: the second RTL timing round and the RTL freeze.
- ``r10_freeze_signoff.rst``: the full sign-off run of the frozen layout.
- ``r11_setup_repair_mode.rst``: setup repair under the functional constraints.
- ``r12_signoff.rst``: the full sign-off run that passes, with the new grid and port registers.
- ``r13_bench.rst``: bench time, the fault test of R2 and assertions for the surviving mutants.
- ``r14_overflow.rst``: overflow of the first global route, the grid's walls and the keep-out's band.
- ``r15_handoff_views.rst``: the hand-off views and their checks against sign-off.
- ``r16_register_comparison.rst``: the register comparison of the search and intra units.
- ``r17_release.rst``: the full sign-off and release runs of commit 8f7387e.
- ``r18_spine.rst``: overflow of the first global route, the shifter's spine and the stacks at pin edges, and the full sign-off of commit 3c73064.
- ``r19_bench_floor.rst``: the bench's profile and the cycles that window writes set.
- ``r20_region_and_bench.rst``: the spine region that kept other cells out, the full sign-off and release runs of commit d9b902f, and the bench's time by unit.
- ``r21_bench_fold.rst``: the shifter's selects and the interpolation products evaluated at their gated edges, two overflow trials, and the full sign-off and release runs of commit 3c8701f.
- ``r22_spares_scan_enable.rst``: the spare cells, the scan enable timed in shift and built as a tree, the base rebuilt from a release commit, and the full sign-off and release runs of commit 6a50329.
- ``r23_views_and_route_draws.rst``: the views check timed one mode a session, clock inverters on ``scan_en`` with other placer seeds, draws of the first global route, and the full sign-off of commit b43e4d0.
- ``r24_spine_crossings.rst``: what crosses the middle of the shifter's spine, more draws of the first global route over placer seeds and router settings, and the full sign-off and release runs of commit 8376816.
- ``r25_r21_route_draws.rst``: the first global route of R21's flow and of the release flow over the same ten placer seeds, the placement annealed after its repair, long nets on M6 and M7, and the segment registers spread over the spine.
- ``r26_spine_room.rst``: more vertical room in the spine, by thinning the power grid's straps over it and by a wider, shorter spine of the same area, and the full sign-off and release runs of commit 620fa24.
- ``r27_new_machine.rst``: the full sign-off and release runs of commit cac84ba and the base rebuild on a replaced machine.
- ``r28_reset_edge_and_modes.rst``: input readies low at reset edge E2, the flow's mode switch that kept ``scan_en`` held low, and the full sign-off of commit f03073b with its new layout.
- ``r29_latency_bounds.rst``: the search time, the first prediction beat, ``cu64_cycles`` and the next beat after a late return beat at 4 to 8 lanes, and the port acceptance ahead of a descriptor and for a held window.
