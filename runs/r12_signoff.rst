.. ============================================================================
.. r12_signoff.rst : full sign-off run after the repair and grid fixes
.. ============================================================================

===================================================
R12: Full Sign-off With Port Registers and New Grid
===================================================

The layout of commit c758dc2 (RTL frozen at ba495e9) was rebuilt from the
committed files by the flow, and the whole sign-off ran on it at four jobs
with ``--record`` in 85 minutes. Against R10 it takes in the setup repair
under the functional constraints (R11), the port registers held beside their
pins, and the power grid's M8 straps at 7.2 um with eight-row via stacks. It
ended with the following verdict.

.. code-block:: text

   SIGNOFF PASS gpm_blender: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every check passes, and the block is signed off at this commit. The main
figures are listed in the following table, with those of R10.

.. table:: Figures of R12 and R10

   ============================== ==================== ====================
   Figure                         R10 (ac6c570)        R12 (c758dc2)
   ============================== ==================== ====================
   setup slack, func, SS          -58.4 ps             +14.7 ps
   setup slack, func, TT          +84.7 ps             +113.8 ps
   hold slack, FF                 +11.6 ps             +9.4 ps
   setup slack, shift, SS         +2,577 ps            +2,576 ps
   clock latency at SS            314 ps               318 ps
   port skew at SS                10.6 ps              12.9 ps
   clock slew, TT                 27.5 ps              24.5 ps (limit 60)
   power (workload, SS)           195.9 mW             196.5 mW
   static IR drop, VDD            2.01%                1.63% (10.3 mV)
   static IR drop, VSS            2.08%                1.48% (9.35 mV)
   layout rule markers            0 judged             0 judged (77,034 stock)
   router violations              0                    0
   lines, branches covered        97.4%, 85.2%         99.5%, 98.2%
   mutants, all and control       93%, 85%             93.3%, 85%
   bench simulation time          n/a                  37.1 s
   synthesized cells, registers   113,510, 29,951      113,511, 29,951
   cell area                      23,464 um2           23,223 um2
   ============================== ==================== ====================

Grid
====

The drop of R10 sat in the pin channel between two columns of window banks.
The rows there reach a single M5 strap of each net, which then carries
about 40 uA/um, and at an M8 pitch of 14.4 um it dropped 5.5 mV between two
M8 crossings. M8 straps at 7.2 um halve that length, and stacks of eight
rows from M5 to M8 cut the via resistance by a quarter while the M6 pads
stay at 0.60 um, under the 0.64 um rule. A run of the IR check alone on a
layout with the new grid read 1.47% on VDD and 1.48% on VSS before this run.

Surviving Mutants
=================

The five mutants that survived R10 survive again. Each was applied by hand
to a copy of the RTL and run through all twelve bench runs, which passed,
and each was then traced back to the states that could tell it apart. This
is reasoning backed by probes in simulation, not a formal proof, so the five
stay listed.

- Intra step adder: the lost carry term matters only when the remainder
  into the eighth projection step is 88 to 95 or 344 to 351. With the one
  inverse angle that takes eight steps (565), those remainders fall at
  cursor positions 21 and 50, where the cursor stops only on a component's
  last side beat, and no eight-step take follows. Two units with angle -29
  on 64-wide shapes were added to the modes run (commit fce44eb), which now
  reaches the adder's second state, and the mutant still passes it.
- SAD parity compare: the parity toggles only for units 8 high, whose left
  template is one block that every load writes. Both buffers then hold the
  same data while a search runs.
- Intra served-component compare: the term reaches the outputs only with
  ``replay_valid_q``, which is never set while luma is served.
- SAD start condition into ``range_q``: the register is read eight cycles
  or more after the start, and the control holds the unit's range for the
  whole search, so the one stale cycle is never read.
- Blend ``flight_valid_q[2]``: the mutation takes the register's reset
  away. It is cleared by the second reset edge, and the interface's
  minimum reset of four edges covers it.

Not Checked
===========

The deck ran on 139 of the die's 693 windows, as in R10. The power, the
drop and the paths into the macros rest on the macros' typical-only Liberty
and their stated powers, so they are estimates. The register comparison
still rests 154 of its 96,052 points on 20,000 random cycles, because the
search and intra units stay listed as retimed. Equivalence and the register
comparison hold ``scan_en`` at 0 and leave the scan outputs out, and the
scan chains are checked by the project's own shift simulation. The bench
took 37.1 s of simulation with the other checks running beside it, close to
the 40 s allowed for the twelve runs.
