.. ============================================================================
.. r08_second_signoff.rst : full sign-off run of commit b6801b8
.. ============================================================================

==================================
R08: Full Sign-off, Commit b6801b8
==================================

The whole sign-off ran on the layout of commit b6801b8, rebuilt from the
committed files by ``make signoff``, in 66 minutes at four jobs. It ended with
the following verdict.

.. code-block:: text

   SIGNOFF FAIL gpm_blender (not signed off): 24 passed; failed: drc, clocks;
   open: rtl, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Against R06, the checks mutants, structure and lvs now pass, and the main
figures are listed in the following table.

.. table:: Figures of R08

   ============================== ==================
   Figure                         Value
   ============================== ==================
   setup slack, func, SS          -173.3 ps
   setup slack, func, TT          +62.6 ps
   hold slack, FF                 +3.1 ps
   clock latency, skew            319 ps, 45 ps
   port skew                      27.2 ps
   clock slew, TT                 66.3 ps (limit 60)
   power (workload)               191.8 mW, 146.0 mW of it macros
   static IR drop                 9.29 mV (1.47%)
   die                            326.16 x 203.85 um
   placed cells, utilization      140,703, 71.1%
   lines, branches covered        98.7%, 97.8%
   mutants caught                 28 of 30, control 18 of 20
   layout rule markers            425 (M6.W.2 354, V7.M7.EN.1 71)
   ============================== ==================

The deck ran on 139 of the die's 693 windows, so the marker count covers a
fifth of the die. The failures, their causes and the fixes are these:

- drc: every marker lies on a power via stack from the M5 straps to the M8
  mesh. The stack spanned the whole 1.6 um M8 strap, so its M6 pads were
  1.54 um tall against the 0.64 um that M6 allows, and the end cuts of V7
  had no M7 around them. The stack is now held to six rows, which gives M6
  pads of 0.29 um and 11 nm of M7 beyond every V7 cut.
- clocks: one pin over the slew limit, ``u_refwin.shift_q[0][3]``, on a
  leaf net that carried four registers and the clock pins of two window
  banks 70 um away. Each SRAM now gets a leaf buffer of its own, driven from
  the net above the leaf buffer nearest its pin.
- rtl: 1,513 of 25,938 registers differ or are undecided. Two causes were
  read from the comparison's points and the equivalence front end. The intra
  unit reads two arrays of 34 entries with indices that can pass their end
  (unknown in the RTL), and the search engine assigns its sum array as a
  whole, which the comparison names by element number, so 408 sums and the
  registers they feed find no partner. Both go into the RTL.
- slack: setup at SS is -173 ps, in the intra lanes and scheduler, the SAD
  accumulators, the window macros' input pins and the blend lanes. This is
  the timing bar of the trial netlist, still open.
- record: no ``runs/signoff.csv`` yet.

The IR drop and the power rest on the macros' typical-only Liberty and the
stated macro powers, so they are estimates.
