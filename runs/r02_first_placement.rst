.. ============================================================================
.. r02_first_placement.rst : placed timing by unit
.. ============================================================================

====================================
R02: First Placement, Timing by Unit
====================================

Timing-driven placement with repair at both corners left setup at SS far
from the period. The placement log gave these lines.

.. code-block:: text

   place: 108839 cells, LVT 39.9%, RVT 41.8%, SLVT 18.3%
   place: func setup WNS -414.7 ps TNS -599380.8 ps at SS, hold WNS 10.0 ps

The failing endpoints were grouped by unit from the endpoint report, as the
following table shows.

.. table:: Worst setup slack by unit after placement

   ========== ======== ========= ==================================================
   Unit       WNS ps   Endpoints Worst registers
   ========== ======== ========= ==================================================
   u_interp   -415     841       lane ``vprod_q``, ``hist_q``, from the shared
                                 vertical coefficients fanning out to 8 lanes
   u_intra    -403     1,427     lane ``pred_q``, segment cursor and fill registers
   u_weight   -326     40        distance bases ``base_a_q`` and ``base_b_q``
   u_sad      -305     391       candidate costs ``cost_q``
   u_refwin   -246     107       window macro input pins
   u_interbuf -245     47        inter-buffer macro input pins
   u_blend    -244     147       lane ``part_q``
   ========== ======== ========= ==================================================

Placement adds 150 to 400 ps to paths that unit-level synthesis had met:
shared control and coefficient registers drive all eight lanes across the
logic region, and the macros' address and data come from logic about 100 um
away, with the 10% derate of their typical-only view on top. The fix is in
the RTL, not the flow: per-lane copies of shared registers, one more stage in
the filter and cost sums, and address, enable and data registered once per
bank beside each macro with no logic after the register. The timing pass on
each unit is measured against the same placement.
