.. ============================================================================
.. r27_new_machine.rst : sign-off and release run of cac84ba on a new machine
.. ============================================================================

======================================================================
R27: Sign-off and Release Run of Commit cac84ba on a Replaced Machine
======================================================================

The build machine was replaced after R26, with the same versions of every
tool in the tools table. This record rebuilds the block there from its
committed files alone, signs it off and runs the release bars on the same
build. No file of the flow changed since R26; commit cac84ba changes only
the README, which now keeps the first global route's miss listed open with
its best figure and cause.

Full Sign-off
=============

From a fresh clone of commit cac84ba with an empty build folder,
``make signoff`` (without ``--record``) took 87 minutes (5,245 s) and ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gpm_blender: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare in this run, because the clone stood
where the command finds no locked copy of the limits. Once a locked copy
could be found from the clone, ``signoff lock`` gave LOCK PASS, and the
release run below compared the limits itself. ``signoff/pending`` is empty.

The netlist, placed DEF, final DEF and GDS are those of R22 byte for byte,
as in R23, R24 and R26:

.. table:: Results of the R27 build against R22

   ============== ============== ============== =========
   File           R22 sha256     R27 sha256     Same
   ============== ============== ============== =========
   netlist        17d58af153c0   17d58af153c0   yes
   placed DEF     6ab26c2a37a7   6ab26c2a37a7   yes
   final DEF      3d83cdd7b41f   3d83cdd7b41f   yes
   GDS            a76d890e947c   a76d890e947c   yes
   ============== ============== ============== =========

The sign-off run's ``report.json`` gives setup +10.6 ps at SS and hold
+9.6 ps at FF in mode ``func``, +2,348.8 ps and +9.6 ps in mode ``shift``,
IR drop 1.60% on VDD, clock slew 28.4 ps, power 197.4 mW, lines and
branches 99.5% and 98.2%, mutants 93.3% and 85% and ``cu64_cycles`` 2,128,
all as in R22 to R26. The bench read 21.3 s. The global route stage's log
gives the first route 1 track over and the route after the repair 5, as in
R22.

Release Run
===========

``signoff run signoff/gpm_blender.toml --release --out
build/signoff/release`` on the same build took 51 minutes (3,038 s). It was
given a report folder of its own, so the sign-off run's report above was
kept, unlike in R24 and R26. It ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are the sign-off run's, but for the bench, which read 27.3 s,
under the aim of 30 s. The same testbench and RTL have now read 15.6 s
(R22) to 31.1 s (R26) over these runs.

Base Rebuild
============

A second clean clone of commit 09100e2 changed the RTL (the blend lane's
carry in one difference, committed in the clone) and ran
``make finish BASE_COMMIT=c66ec8f``, which synthesized the RTL, constraints
and synthesis script of the base commit taken from git, as in R22. It took
6 minutes. Its netlist, placed DEF, final DEF and GDS have the hashes in the
table above, and its final DEF and GDS are the same as the sign-off build's,
byte for byte (``cmp``). In the same clone ``make base-check
BASE_COMMIT=c66ec8f`` failed and named ``rtl/gpm_blend_lane.sv``, as it
must. Equivalence, the views and sign-off were not run on the base build.

Where It Stands
===============

Release 1.4 stays commit 6a50329, whose layout this is, and it rebuilds
exactly on the new machine, from the working tree and from its base commit
after an RTL change. The first global route stays 1 track over,
against R21's 0, as listed in the README; this record tried nothing new on
it.
