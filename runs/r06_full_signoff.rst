.. ============================================================================
.. r06_full_signoff.rst : first full sign-off run
.. ============================================================================

============================
R06: First Full Sign-off Run
============================

The whole sign-off ran on the routed layout of commit 2ecdf4b, built by
``make check`` in a clean clone, in 41 minutes at four jobs. It ended with
the following verdict.

.. code-block:: text

   SIGNOFF FAIL gpm_blender (not signed off): 21 passed; failed: mutants, rtl,
   structure, drc, lvs, clocks, record; open: slack

The checks that passed include bench, coverage, gatesim (24 runs on the
synthesized and final netlists from random and all-ones starts), equiv,
crossings, size, placement, macros, grid, routing, power, ir, corners,
parasitics, electrical, sdc, constrained, exceptions and goals. The main
figures are listed in the following table.

.. table:: Figures of R06

   ============================== ==================
   Figure                         Value
   ============================== ==================
   setup slack, func, SS          -276.6 ps
   setup slack, func, TT          -25.7 ps
   hold slack, FF                 -0.4 ps (one scan path)
   clock latency, skew            281 ps, 41 ps
   port skew                      27.5 ps
   power (workload)               180.2 mW, 146.0 mW of it macros
   static IR drop                 7.9 mV (1.25%)
   die                            315.792 x 197.370 um
   placed cells, utilization      120,401, 69.4%
   ============================== ==================

The power and the drop are estimates, because the macros' power comes from
their typical-only Liberty and the stated macro powers. The failures and what
followed are these:

- structure: 24 reserved port bits unread. They are now listed under
  ``[[allow]]`` with the interface's reason.
- drc and lvs: the run had no GDS, because the landing flow stops at the
  final DEF. ``make signoff`` builds the GDS before the run.
- clocks: 65.5 ps of clock slew at TT on 28 pins beside the window banks,
  over the 60 ps limit, after SRAM clock pins joined full leaves. The tree's
  leaves now take at most twelve sinks.
- mutants: 22 of 30, since raised to 27 of 30 by directed cases (R05).
- record: no ``runs/signoff.csv`` yet, listed as pending.
- rtl: 835 intra registers differ in the register comparison with the RTL,
  while the equivalence proof of the same netlist passes. The cause is not
  found yet, and the item is pending.
- slack: setup at SS, pending, with the timing pass of R07.
