.. ============================================================================
.. r11_setup_repair_mode.rst : setup repair under the functional constraints
.. ============================================================================

==================================================
R11: Setup Repair Under the Functional Constraints
==================================================

The placement of the frozen netlist missed setup at SS by 141 ps (R09), and
the repair's log said why it stopped early: it found 21,702 endpoints with
setup violations and could not repair them all (the lines are kept in
``tools/log_excerpts.rst``).

Only 245 endpoints fail in mode ``func``. The other 21,000 came from the
flow's own mode, which leaves ``scan_en`` free so that hold repair covers the
scan paths. Under it, ``scan_en`` arrives at half the period and drives every
scan flip-flop, so each of them missed setup by about 100 ps: the path from
``scan_en`` to ``u_intra.g_slot[28].beat_q[73]``, for example, arrived at
703.1 ps after an input delay of 340.0 ps, against a required time of
603.5 ps (the timing report's lines are kept in ``tools/log_excerpts.rst``).

No sign-off mode has that path, because ``scan_en`` is held low in ``func``
and switches only in ``shift``, at 5 ns. The repair spent its effort on
those endpoints and took the real paths to be out of reach. The paths left
in the intra unit showed what that cost: weak inverter chains on
high-fanout registers, and RVT cells that were never swapped.

Fix
===

Every layout stage now repairs setup, and places by timing, under the
``func`` constraints, and repairs hold under the flow's own mode, so the
scan paths still get hold buffers. A procedure in the stage loader reads one
mode's constraints and keeps the clocks propagated once the tree is built.
Neither the RTL nor the constraints changed (commit 8894385).

The first full rebuild then showed a second cause in the ECO stage. Its hold
repair, aimed at 10 ps on the routed block, padded 4,716 cells in, mostly
at endpoints that already met hold, and took setup at SS from +3.0 to
-14.8 ps on a port path. It now aims at 3 ps, leaves the floor of 10 ps to
the buffers it puts in front of data pins, and repairs setup once more
after hold, with 10 ps of margin (commit 509cf7e). A trial of each part
alone on the same routed database gave +3.0 ps with 4,716 cells (last
setup repair only) and +3.0 ps with 651 cells (3 ps aim only).

Results
=======

The same netlist (RTL of ba495e9) was rebuilt by the flow at 8 threads. The
before figures come from the flow of commit ac6c570 (R09 and R10) and the
after figures from the flow of commit 509cf7e. The sign-off figures come
from ``signoff run --only slack,electrical,clocks`` on the after layout.

.. table:: Setup at SS and hold at FF in mode func, ps

   ================================ =========== ===========
   Figure                           Before      After
   ================================ =========== ===========
   placement, setup WNS             -141.4      +27.2
   placement, setup TNS             -5,240      0
   placed cells                     123,094     121,697
   clock tree, setup WNS            n/a         +1.2
   global route, setup WNS          n/a         +9.6
   routing, setup WNS               n/a         +3.0
   final, setup WNS                 -64.6       +10.9
   final, hold WNS at FF            +11.9       +10.0
   cells added by the ECO           n/a         651
   sign-off, setup at SS            -58.4       +9.4
   sign-off, setup at TT            +84.7       +110.0
   sign-off, hold at FF             +11.6       +9.2
   sign-off, shift setup at SS      +2,577      +2,573
   ================================ =========== ===========

The worst sign-off path now runs from the window port ``refw_data[73]``
through three hold buffers into its skid register, and the worst
register-to-register path after routing is in the intra unit at +11.4 ps.
The placed design meets the trial netlist's bar of -34 ps with 27 ps to
spare, and the slack item passes at sign-off. Global routing ended with 179
tracks of overflow on 169 edges, none short of tracks, and the router with
0 violations. The design area after the ECO is 47,109 um2 (71%).

The intra unit's paths of R09 were not changed in the RTL. Their misses
came from the repair, not from their logic depth.
