.. ============================================================================
.. r03_first_route.rst : first routed layout
.. ============================================================================

========================
R03: First Routed Layout
========================

The first run through the clock tree, routing, the ECO stage, fill and the
GDS merge completed in about four minutes of stage time at 8 threads and
repeated bit for bit from the placed database. The tree has 1,580 buffers
with 318 to 330 ps of insertion and 12.6 ps of skew at build, and the SRAM
clock pins arrive 7 to 35 ps after the registers' mean.

Detailed routing left 8 router violations, all M4 spacing between the
obstructions of back-to-back macros that stood 0.02 um apart.

.. code-block:: text

   route: func  slow setup WNS   -274.8 ps TNS  -484491.7 ps, hold WNS    10.2 ps
   route: func  fast setup WNS    115.7 ps TNS        0.0 ps, hold WNS    -0.1 ps
   route: 8 router violations

The macro script now keeps back-to-back macros four sites apart, and R04
routed with no violation. Hold at FF came out at -0.1 ps after routing and
+2.3 ps after the ECO stage, below the flow's 10 ps margin, which the
repair warned about (tools' log excerpts, ``tools/log_excerpts.rst``). The layout groups of the sign-off command (placement,
macros, grid, routing) passed on this layout. Timing, electrical, the decks
and power were not run on it.
