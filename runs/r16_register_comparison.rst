.. ============================================================================
.. r16_register_comparison.rst : register comparison of the search and intra units
.. ============================================================================

======================================================
R16: Register Comparison of the Search and Intra Units
======================================================

Since R10 the sign-off configuration listed ``u_sad.*`` and ``u_intra.*``
under ``[[retimed]]``, so that the register comparison with the RTL left
those two units to the random runs. Synthesis keeps every register as
written (register policy ``keep``) and moves none, so the table was not
true. With the table taken out, the comparison of the routed layout of
commit c758dc2 failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 563 s
           fail registers: 2986 of 30252 registers' next states differ from
           the RTL: u_intra.base_step_q[0], u_intra.base_step_q[10], ...

Cause
=====

The differing registers fell into two groups. In the search unit they were
the carry bits of the difference stage and the pair, sum and total stages
behind them. In the intra unit they were the order span flags, the issue
state that reads them, and every register whose enable follows from
``step_take`` or ``sequence_take`` (the order, step, sequence and base step
registers).

Each unit was taken alone into a block of its own, synthesized with the
project's synthesis script and compared with the sign-off command. Both
failures showed again: 2,108 of 7,173 registers in the search unit and 878
of 9,601 in the intra unit. Then one declaration at a time was changed.

- Running the difference stage on the free clock instead of its gated
  clock left the count at 2,108. Writing the carry as a compare
  (``operand > sample``) left it at 2,108.
- Packing the inner dimension of ``carry_q`` cleared the carry bits and the
  pair sums that read them (1,156 left). Packing the other four one-bit
  two-dimensional arrays (``pair_spare_q``, ``sum_spare_q``,
  ``total_spare_q``, ``combine_q``) cleared the rest.
- In the intra unit, packing ``order_span_q`` alone cleared all 878.

Every register the comparison failed is therefore an element of a
two-dimensional unpacked array of single bits, or a register that reads one
or has its enable decided by one. Synthesis names such a bit by its element,
and its cone is that element's: ``u_sad.carry_q[0][1]`` reads
``operand_q[0][1]`` and ``window_low_q[19:10]``, as the RTL says. The
equivalence proof of the same netlist, which reads the RTL through
synthesis, passed throughout. So the two RTL readings disagree on these
arrays, and no logic of the netlist is wrong.

A small block with the same declarations (17 by 8 one-bit registers,
written in loops from a combinational array of the same shape, and read in
a second stage) passed the comparison unchanged. The exact trigger was not
isolated, so this record does not claim a fault in the sign-off command.

Fix
===

The six arrays are now declared with the inner dimension packed
(``logic [PATH-1:0] carry_q [CANDIDATES]``, ``logic [LANES-1:0]
order_span_q [0:LANES-1]`` and alike). Every read and write keeps its text,
so the logic is unchanged (commit 1178a3c). The ``[[retimed]]`` table is
deleted.

Results
=======

The following table gives the register comparison before and after, on the
full block, with ``--only rtl,equiv``.

.. table:: Register comparison

   ============================ ================= =================
   Figure                       c758dc2, no table 1178a3c
   ============================ ================= =================
   Registers compared           30,252            30,252
   Next states differing        2,986             0
   Points left undecided        n/a               0
   Equivalence with synthesis   pass              pass
   Synthesized cells            113,511           112,623
   Bench (12 runs)              pass              pass
   ============================ ================= =================

Synthesis of the packed arrays took 888 fewer cells. The flow's final
timing of the rebuilt layout was +5.4 ps setup at SS and +10.1 ps hold at
FF in ``func``; the full sign-off figures are in the runs table.

Not done here: the search for the exact trigger in a small block, and a
proof that the two readings differ only in naming.
