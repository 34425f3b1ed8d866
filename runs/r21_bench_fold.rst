.. ============================================================================
.. r21_bench_fold.rst : selects and products evaluated at their gated edges
.. ============================================================================

=====================================================================
R21: Bench Time, Logic Evaluated at Its Gated Edges; Overflow Trials
=====================================================================

The closure aims left open by R20 were the bench's 25% margin on the sign-off
command's 40 s (at most 30 s for the twelve runs), and zero overflow after
the repair on the global routes (5 tracks in R20). This record gives the
cause of most of the bench's per-cycle work that no cycle needs, the change
of commit 3c8701f that removes it without changing the logic, two overflow
trials that were not kept, and the full sign-off and release runs of commit
3c8701f.

Bench Readings Before the Change
================================

The sign-off command reads the bench's time as the sum of the CPU times that
the simulator prints at the end of each run, and it runs the twelve runs side
by side on the cores it is given. On R20's build, with the RTL of commit
d9b902f, the readings taken here on the same day were:

.. table:: Bench readings of the RTL of commit d9b902f

   ================================================= ==========
   Reading                                           Seconds
   ================================================= ==========
   sign-off command, bench only, 4 cores, first      35.3
   sign-off command, bench only, 1 core              28.8
   sign-off command, bench only, 2 cores             29.9
   sign-off command, bench only, 4 cores, second     29.3
   the command's own build, runs one after another   31.6, 24.1
   (sum of the printed CPU times), twice
   ================================================= ==========

The same binary read 31.6 s and 24.1 s within minutes, with no other job on
the machine, and the core count of the command changed the reading less than
that. The time of a fixed amount of work therefore varies by a third on this
machine, and a margin has to come from less work.

Cause
=====

The work was counted in instructions, which do not depend on the machine's
speed, with an instrumenting profiler on the bench built with the sign-off
command's own options, and each function of the build was given to the unit
whose signals it names most often (as in R20).

The simulator evaluates a combinational block whenever the clock domain of
any of its inputs has an edge. Two large blocks stood in front of gated
registers but read registers of the free-running clock:

- the intra reference shifter's coarse segment select (eight levels of 152
  ten-bit multiplexers) and its left-sample select (64 AND-OR terms), which
  read the select registers ``d_base_q``, ``d_left_coarse_q`` and
  ``d_left_fine_q`` and feed only ``segment_q`` and ``left_q``, behind the
  segment gate;
- in each of the eight interpolation lanes, the horizontal and vertical
  product rows and their first compression, which read ``hcoef_q``, the
  samples and the vertical coefficients and feed only ``hfirst_q`` and
  ``vfirst_q``, behind the first row gates.

Both were evaluated in every cycle, though their registers load only in the
cycles whose gate opens. R20 had read the first of them as needing enables
on the select registers; an enable is not needed, since the selects' only
readers are already gated.

Change
======

Commit 3c8701f computes these blocks inside the gated registers' own
processes, as local variables of the process, so that the simulator
evaluates them only at the gated edges. The expressions are unchanged and
only their place moved (``rtl/gpm_intra_shifter.sv``,
``rtl/gpm_interp_lane.sv``). This is an RTL change after the freeze, made for
closure item 4.

The logic is the same:

- synthesis of commit 3c8701f gives a netlist equal byte for byte to that of
  commit d9b902f (sha256 17d58af153c0...); a trial copy with one inverted
  output of the shifter gave a different netlist, so the comparison sees a
  change in these files;
- the layout built from it in ``make check`` gave a placed and a routed DEF
  equal byte for byte to those of R20's build;
- the equivalence proof of the final netlist against the RTL of commit
  3c8701f, in ``make check``, gave EQUIVALENT.

.. table:: Instructions by run, in millions, RTL of d9b902f and 3c8701f

   ============ =========== ================== =========== ========
   Run          d9b902f     shifter only       3c8701f     Change
   ============ =========== ================== =========== ========
   smoke        982         834                724         -26.2%
   workload     2,737       2,443              2,229       -18.5%
   partitions   18,177      15,333             13,257      -27.1%
   modes        20,780      17,848             15,713      -24.4%
   search       38,053      32,243             27,884      -26.7%
   ============ =========== ================== =========== ========

The column "shifter only" is the first half of the change on its own. The
other seven runs were not counted; together they took 34% of the time in
the first reading above. In the run ``make check`` of commit 3c8701f the sign-off
command read the twelve runs as 17.9 s, with four other simulator jobs on the
machine. Lines and branches covered stayed at 99.5% and 98.2%, and the
mutant scores at 93.3% and 85%, with the same five survivors.

After the change the partitions run's instructions lie 54% in the intra
unit's shared logic, whose registers load from the free-running clock, and
19% in the simulator's scheduling of the 346 clock gates. Less than that
needs enables on registers, which change the logic, and was not tried.

Overflow Trials Not Kept
========================

Both trials rebuilt the layout from the floorplan to the end of the global
route stage at eight threads, from the synthesized netlist of R20, on
placement seeds 1 (the flow's own), 2 and 3. Counts are tracks over after the
first route and after the repair, as in R20.

.. table:: Overflow trials, first route / after the repair

   =========================================== ======== ======== ========
   Flow                                        Seed 1   Seed 2   Seed 3
   =========================================== ======== ======== ========
   commit d9b902f (R20)                        0 / 5    1 / 1    5 / 2
   ``hcoef_q`` column of every band at the     5 / 6    not run  4 / 2
   keep-out band's place, west of the keep-out
   repair of slew and load routed first, then  0 / 8    1 / 2    5 / 2
   the timing repair routed again
   =========================================== ======== ======== ========

- The first trial put the ``hcoef_q`` column of every lane where the
  keep-out's band has it (x 116.7 um), so that the coefficient's nets run
  beside the keep-out and not over it. Gcell edges at or over capacity on M7
  within 3 um of the keep-out fell from 1,121 to 995 after the repair, and
  no edge over the keep-out was over capacity; but the first route of
  seed 1 was then 5 tracks over on M6 above the window block's north edge
  (y 178.4 um, x 191 to 218 um), and setup at global route fell from +15.5
  to +1.8 ps on seed 1.
- The second trial routed the buffers of the slew and load repair before
  the timing repair, so that the timing repair would see them. It left more
  tracks over on seeds 1 and 2, and setup at global route fell to +0.1 ps on
  seed 1.

Neither is kept. What is left after the repair stays single tracks at
places that move from one draw to the next. On R20's layout (the same as
R21's) the nets whose guides cover the two M7 edges at the keep-out were
read from the saved global-route database: of 8 and 9 nets, 3 and 4 are
nets of buffers that the timing repair on the global routes added, and the
others join cells south of the keep-out or just east of it with cells
further north, all at x 140 to 151 um.

Full Sign-off of Commit 3c8701f
===============================

Commit 3c8701f was cloned into a fresh folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis, the layout,
the views and the project's own checks (views, floorplan, layout, clocks,
routing, four-state reset, scan shift, equivalence), all of which passed,
and then ran the whole sign-off in 73 minutes at four jobs, with no other
run on the machine. Its verdict was:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff/pending`` was empty. The netlist, the layout and therefore every
layout figure are those of R20: ``--record`` wrote ``runs/signoff.csv``
again with the same content as R20's, and the figures of the report that
the file does not hold equal R20's too (setup +11.0 ps at SS and hold
+9.6 ps at FF in mode ``func``, +2,585.0 ps and +9.6 ps in mode ``shift``,
drop 1.76% on VDD, power 197.0 mW,
clock slew 23.7 ps, port skew 8.2 ps, routed wire 1,306,938 um). The
figures that read the RTL are compared in the following table.

.. table:: R20 and R21, figures that read the RTL

   ==================================== ============= =============
   Figure                               R20 (d9b902f) R21 (3c8701f)
   ==================================== ============= =============
   Bench, twelve runs                   34.0 s        17.6 s
   ``cu64_cycles``                      2,128         2,128
   Lines, branches covered              99.5%, 98.2%  99.5%, 98.2%
   Mutants, all and control             93.3%, 85%    93.3%, 85%
   Register comparison                  30,252 proved 30,252 proved
   ==================================== ============= =============

The bench's 17.6 s leaves 56% of the 40 s, so the closure aim of 25% is met
in this run. Read a third slower, as the same binary read above, it would
be about 23.5 s, which still leaves 41%.

Release Run
===========

On the same build, ``signoff run signoff/gpm_blender.toml --release -j 4
--out build/release`` applied the release bars in 65 minutes, with no other
run on the machine:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of the run above, the bench's aside, which read
17.3 s, and its record check found every figure of ``runs/signoff.csv``
within its tolerance. Commit 3c8701f is therefore release 1.3. Its netlist
and layout, and so its hand-off views' sources, are those of release 1.2
(commit d9b902f); only the RTL's form differs.
