.. ============================================================================
.. r17_release.rst : full sign-off and release run of commit 8f7387e
.. ============================================================================

================================================
R17: Full Sign-off and Release of Commit 8f7387e
================================================

Commit 8f7387e holds the packed register arrays of R16, the assertions and
fault test of R13, the grid, channel and lane-band changes of R14 and the
hand-off views of R15. It was cloned into a fresh folder with an empty build
folder, and two runs were made on the same build:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/gpm_blender.toml --release -j 4 --out build/release

``make signoff`` emptied the build folder, rebuilt synthesis, the layout, the
views and the project's own checks (views, floorplan, layout, clocks,
routing, four-state reset, scan shift, equivalence), and then ran the whole
sign-off in 83 minutes at four jobs. Its verdict was:

.. code-block:: text

   SIGNOFF PASS gpm_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff/pending`` was empty. ``--record`` wrote ``runs/signoff.csv``,
which is committed with this record. The release run's verdict and figures
are given in the last section.

Results
=======

The main figures are compared with R12 (commit c758dc2) in the following
table. Slack is the sign-off command's, after extraction.

.. table:: R12 and R17

   ==================================== ============= =============
   Figure                               R12 (c758dc2) R17 (8f7387e)
   ==================================== ============= =============
   Setup slack, func, SS                +14.7 ps      +22.3 ps
   Hold slack, func, FF                 +9.4 ps       +9.7 ps
   Setup slack, shift, SS               +2,575.5 ps   +2,621.5 ps
   Hold slack, shift, FF                +9.4 ps       +9.7 ps
   Clock latency, SS                    318.3 ps      326.7 ps
   Port register skew, SS               12.9 ps       8.2 ps
   Clock slew, TT                       24.5 ps       23.8 ps
   Static drop, VDD and VSS             1.63%, 1.48%  1.68%, 1.50%
   Power, workload run                  196.5 mW      197.7 mW
   Synthesized cells                    113,511       112,623
   Registers                            29,951        29,951
   Register comparison                  retimed table 30,252 proved
   First global route, tracks over      299           27
   Router violations, judged DRC        0, 0          0, 0
   Lines, branches covered              99.5%, 98.2%  99.5%, 98.2%
   Mutants, all and control             93.3%, 85%    93.3%, 85%
   Bench, twelve runs                   37.1 s        33.4 s
   ``cu64_cycles``                      2,128         2,128
   ==================================== ============= =============

The worst setup path is still the port path from ``refw_valid`` into the
reference window's skid register, at +22.3 ps:

.. code-block:: text

   setup/func/SS  0.022266 ns (at least 0), refw_valid to u_refw_skid.skid_data_q[93]$_DFFE_PP_/D
   hold/func/SS   0.027643 ns (at least 0), u_intra.g_slot[4].beat_q[33]$_DFF_P_/QN to u_intra.g_slot[3].beat_q[33]$_DFF_P_/SI
   drop/VDD       1.6819 % (at most 2), 10.6 mV at _189765_ (282.204, 188.19)

The first global route of this layout ends 27 tracks over on 27 gcell
edges (M2 11, M3 1, M4 5, M6 9, M7 1), against 8 on the same flow with the
netlist of c758dc2 (R14). ``r17_congestion.png``, drawn by
``scripts/layout_picture.py`` from the build, shows most of them in one
patch at the north edge of the logic region, at x 125 to 145 um, beside the
intake and control. The packed arrays changed the netlist (888 fewer cells),
and the placement moved with it. The detailed router cleared every edge.

Not met or not checked
======================

- Zero overflow at the first global route is not met (27 tracks). The
  north-edge patch has not been analysed further.
- The bench took 33.4 s in this run, under the 40 s limit but short of the
  25% margin (R13).
- The DRC deck ran on 139 of the die's 693 windows, and 73,200 markers of 11
  rules that stock blocks break too were not judged, as in R12.
- Power and drop rest on the macros' typical-only Liberty.
- The five mutants of R12 survive, with assertions for each claim (R13).

Release run
===========

The release run on the same build followed and took 74 minutes at four
jobs. It ran every check with the release bars, under which nothing may be
pending, and compared the run's figures with the ``runs/signoff.csv`` just
written:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 143 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gpm_blender: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of the sign-off run (setup +22.3 ps at SS, hold
+9.7 ps at FF, 197.7 mW). Release 1.0 is commit 8f7387e. The open aims
listed above are not release bars, and they stay open.
