.. ============================================================================
.. r04_landing_flow.rst : landing flow from a clean checkout
.. ============================================================================

=======================================
R04: Landing Flow from a Clean Checkout
=======================================

``make check`` ran on a clean clone of commit 2ecdf4b with an empty ``HOME``
in 8 minutes of wall time. Every step passed: the model's 23 self-checks, the
regeneration of the cases, the bench through the sign-off command (lock,
design and bench, ``bench_cu64_cycles`` 2,105), the four-state reset check,
the flow through the ECO stage, the early checks on the placed DEF (sdc,
constrained, exceptions, placement), the floorplan and layout checks, the
scan shift through all 16 chains and the equivalence proof of the final
netlist.

.. code-block:: text

   place: func setup WNS -377.8 ps TNS -424702.8 ps at SS, hold WNS 10.5 ps
   eco: func  slow setup WNS   -280.5 ps TNS  -509506.7 ps, hold WNS    16.7 ps
   eco: func  fast setup WNS    101.4 ps TNS        0.0 ps, hold WNS     1.7 ps
   eco: 1835 cells added, 0 router violations
   PASS  aspect       die aspect 1.6000, allowed 1.59 to 1.61
   PASS  chains       16 chains of 1207 to 1208 flip-flops, 19318 of 19318 stitched
   PASS  slices       4688 of 4688 lane registers within 1 um of their sites
   PASS  slvt         21811 of 120203 logic cells SLVT (18.1%), limit 28%
   SCAN PASS 16 chains, 4929 cycles
   Verdict: EQUIVALENT (exit 0)

The die is 315.792 by 197.370 um at 63.0% starting utilization, and the
design area after routing is 42,461 um2 (69%). Setup at SS misses by 281 ps
and stands in the pending list, and the global router ended 90 tracks over
its adjusted capacity with no edge short of real tracks.

The routing check of the landing run was seen to fail on bad inputs: with an
empty pending list it printed ``ROUTE FAIL setup slack -280.5 ps in func at
slow, not in pending``, and on a copy of the log with three router violations
it printed ``ROUTE FAIL 3 router violations, not in pending``.
