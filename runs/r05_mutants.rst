.. ============================================================================
.. r05_mutants.rst : first coverage and mutant run
.. ============================================================================

===============================
R05: First Coverage and Mutants
===============================

Coverage and the mutant draw ran through the sign-off command on the RTL of
commit 45a3f33 once every bench run passed. Coverage passed (lines and
branches at or above 90%). The draw over all modules caught 22 of 30 mutants,
below the 26 needed, and the draw over control logic caught 16 of 20, which
passes.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 43 s
   FAIL  mutants      1 of 2 items passed, 602 s
         fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors over all modules were a setup flag of the weight generator, one
bit of a SAD partial sum, a stray window beat stalled while its window is
held, the intra fill value for references past the main reference's end, the
clamp of a reserved below-left run of exactly H/4 + 1, the intra side-fill
select of the negative-angle extension, the SAD's left-template parity and
the intra projection flag. Each gets a directed test from the specification
(near-tie search costs, stray beats on a held window, wide angles that read
past the reference, reserved runs one above the limit, negative angles whose
projection clamps). The mutant check stands in the pending list until the
draw passes.

After the directed cases (commit f0a796a) the same draw caught 27 of 30 over
all modules and 18 of 20 in control logic, and both bars pass. The
remaining survivors are listed here as weaknesses of the bench.

.. table:: Remaining survivors

   ============================================ ===================================================
   Mutant                                       Why no port-level test reaches it
   ============================================ ===================================================
   weight setup flag inverted (setup_busy_q)    the setup stages are reloaded before their first use
   SAD left-template parity stuck               only units 8 high differ, where both template
                                                buffers hold the same block
   intra projection flag stuck at 1             not analysed
   intra served-port select stuck (control)     the path it opens seems idle while luma is served;
                                                not certain
   SAD start condition inverted (control)       registers load one cycle late, in a cycle that no
                                                read uses
   ============================================ ===================================================
