.. ============================================================================
.. r09_timing_round_and_freeze.rst : second RTL timing round and RTL freeze
.. ============================================================================

====================================
R09: Second Timing Round, RTL Freeze
====================================

Every unit that missed setup in R08 was reworked in its RTL, and the whole
design was placed again at 680 ps, SS, mode ``func``, with scan flip-flops,
clock gates, derates and uncertainty in and ideal clocks. The before figures
come from the placement of commit b6801b8 and the after figures from the
placement of commit ba495e9. The worst slack by unit is listed in the
following table.

.. table:: Worst placed setup slack by unit, ps (failing endpoints)

   ============ ============= ============ ===============================================
   Unit         b6801b8       ba495e9      Main change
   ============ ============= ============ ===============================================
   u_intra      -191 (1,446)  -141 (245)   carry-save lane sums, one-hot tap offsets,
                                           register copies of wide controls, defined
                                           replay reads
   u_refwin     -151 (209)    met          row split by 9 a stage ahead, bank decode in
                                           its own stage, fourth read cycle
   u_sad        -128 (526)    -25 (5)      pair, sum and total stages split at bit 7
   u_blend      -76 (164)     -22 (3)      lane stage added, inter buffer's ready
                                           out of the issue loop
   u_interp     -66 (12)      -10 (2)      row copy per lane half, vertical
                                           coefficients beside their first stage
   u_weight     -53 (69)      met          setup stages split, flags a stage ahead
   u_interbuf   -22 (8)       met          writes registered with their bank
   u_neighbor   -11 (1)       met          beat counts decoded at unit load
   design       -191          -141         TNS -135,981 ps to -5,240 ps
   ============ ============= ============ ===============================================

The reset tree now has a register for each early user and each unit, since
one register's net took 430 to 500 ps of buffers to the far units. The
synthesized block went from 109,713 to 113,530 cells, and ``cu64_cycles``
from 2,114 to 2,128. Every bench run passes, and the late returns take 11,
15 and 14 cycles against the bound of 16.

The worst path before ran inside an intra lane, from a tap register through
the filter sum to ``pred_q``: from
``u_intra.g_lane[5].u_lane.inner_q[1][5]`` to ``pred_q[2]`` through 25 cells
(full adders, majority gates, AND-OR and OR-AND gates), and arrived at
826.7 ps, a slack of -191.0 ps.

The worst path after runs from an intra projection step to the lane order
compare. Four inverters that the placement repair put on the step
register's fanout take 293 ps of it: from ``u_intra.step_q[3][9]`` through
``rebuffer973`` (84 ps), ``rebuffer31320`` (68 ps), ``rebuffer974`` (93 ps)
and on to ``u_intra.order_span_q[3][1]``, where it arrived at 777.7 ps, a
slack of -141.4 ps (the timing report's lines of both paths are kept in
``tools/log_excerpts.rst``).

Placement of the same RTL repeats exactly, but a one-line RTL change moves
the intra unit by 50 to 90 ps, so the intra figure ranged from -67 to -141 ps
over the last runs. The bar of the trial netlist, -34 ps, is not met. What
remains is the intra unit's order compare and assembly paths, and the repair's
buffering of the high-fanout step registers.

RTL Freeze
==========

The RTL is frozen at commit ba495e9. The outline is fixed in the layout
settings at 755 rows and 6,064 sites, which gives the following figures.

.. table:: Frozen outline

   ============================== ==================
   Figure                         Value
   ============================== ==================
   die                            329.616 x 206.010 um
   die area                       67,904 um2
   core                           327.456 x 203.850 um
   aspect                         1.600
   starting utilization           63.05%
   synthesized cells              113,530
   ============================== ==================

After freeze, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.
