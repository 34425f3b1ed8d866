.. ============================================================================
.. r10_freeze_signoff.rst : full sign-off run of the frozen RTL
.. ============================================================================

=======================================
R10: Full Sign-off of the Frozen Layout
=======================================

The layout of commit ac6c570 (RTL frozen at ba495e9) was rebuilt from the
committed files by the flow, and the whole sign-off ran on it at four jobs
with ``--record``, from the configuration of commit 825297c, in 77 minutes.
It ended with the following verdict.

.. code-block:: text

   SIGNOFF FAIL gpm_blender (not signed off): 24 passed; failed: coverage, rtl,
   ir, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Against R08, drc and clocks now pass, and the main figures are listed in the
following table.

.. table:: Figures of R10

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   setup slack, func, SS          -58.4 ps, 505 endpoints, -6.73 ns in all
   setup slack, func, TT          +84.7 ps
   hold slack, FF                 +11.6 ps
   setup slack, shift, SS         +2,577 ps
   clock latency, skew            314 ps, 23 ps
   port skew                      10.6 ps
   clock slew, TT                 27.5 ps (limit 60)
   power (workload)               195.9 mW, 146.2 mW of it macros
   static IR drop                 13.1 mV (2.08%, limit 2%)
   die                            329.616 x 206.010 um
   placed cells, utilization      144,365, 71.3%
   layout rule markers            0 judged (68,028 in rules stock blocks break)
   router violations              0
   lines, branches covered        97.4%, 85.2%
   mutants caught                 93% of all, 85% of control
   synthesized cells, registers   113,510, 29,951
   ============================== ==========================================

The power and the drop rest on the macros' typical-only Liberty and the
stated macro powers, so they are estimates. The deck ran on 139 of the die's
693 windows. The items that did not pass, with their causes, are these:

- coverage: branches at 85.2% against 90%. Of the 202 points not covered,
  183 are the intra mode decoder's entries for codes 67 to 127, which the
  intake maps to planar before they reach the unit. They are now excluded
  with that reason in the sign-off configuration (commit 87cb360). A run of
  the coverage check alone on that commit then passed with 99.5% of lines and
  98.2% of branches, 181 of 1,859 points left out. The remaining points
  are wide-angle entries of modes 5 to 13 and 56 to 65 that the bench does
  not reach, among others, and stay counted.
- rtl: the register comparison itself passed, with the search and intra
  units listed as retimed (154 of 96,052 points rest on 20,000 random
  cycles), and the item failed only because its pending row was left in.
  The row is removed.
- ir: 13.1 mV (2.08%) on VSS and 12.7 mV (2.01%) on VDD, beside the east
  window banks, against 2%. R08 read 1.47% before the M5 to M8 via stacks
  were cut to six rows for the M6 width rule. More rows (eight still keep M6
  under 0.64 um) or M8 straps at a finer pitch are the fix, and neither has
  been run. The item is pending.
- record: the run wrote ``runs/signoff.csv``; the item failed only on its
  stale pending row, which is removed.
- slack: setup at SS misses by 58 ps in the intra unit's scheduler (worst
  from ``u_intra.sequence_comp_q[1]`` to ``u_intra.base_step_q[14]``), pending.

The mutants pass their bars, and five survivors are listed in the run's
report: a carry-propagate term of the intra step adder, the SAD phase compare
into ``parity_q``, the intra served-component compare, the SAD start
condition into ``range_q`` and the blend's drop of a refused read in
``flight_valid_q``. Each needs a directed case, and none is written yet.
