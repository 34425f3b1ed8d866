.. ============================================================================
.. r15_handoff_views.rst : the hand-off views and their checks
.. ============================================================================

=====================
R15: Hand-off Views
=====================

``make handoff`` writes the eight views of the final layout (GDS, LEF,
Liberty at SS and FF, netlist, SPEF at SS and FF, SDC) and, with this run,
checks them. The layout is the one of R12 (commit c758dc2), rebuilt by the
flow. Two views were wrong for an integrator. The SDC was a copy of the
sign-off constraints, which source a file of the sign-off installation and
take port delays from the mean clock arrival at run time. The LEF obstructed
M1 to M5 over the monitor's keep-out. The Liberty models had never been
compared with the block's own timing, nor the names of the netlist, the SPEF
and the GDS with one another.

All figures below come from runs on 4 cores. ``make handoff`` from a clean
clone of the branch built the flow and all eight views in 6 min 33 s, and
every check passed. Its views were the same, byte for byte, as those of the
incremental build that the tables quote.

1 Constraints
=============

``flow/handoff_sdc.py`` now writes the SDC view. It takes the clock,
uncertainty and port budgets of each mode from the sign-off limits, adds the
case analysis of ``scan_en`` and the 5% and 10% derates of the sign-off
constraints, and moves each budget by the registers' mean clock arrival,
which the views script measures on the final layout. Every port delay is a
number that counts from the rising edge at the ``clk`` port. Input delays add
the late arrival to the -max budget and the early arrival to the -min
budget; output delays take the early arrival off the -max budget and the late
one off the -min budget. The integrator sets ``gpm_blender_mode`` (func or
shift) and ``gpm_blender_corner`` (ss or ff) before the file is read. The
file names nothing outside the views.

The arrivals over the 29,951 registers are given in the following table.

.. table:: Mean clock arrival at the registers, ps

   ====== ======= =======
   Corner Early   Late
   ====== ======= =======
   SS     289.1   339.3
   FF     178.5   207.9
   ====== ======= =======

The netlist view was timed with its own SPEF in a plain session
(``scripts/views_timing.tcl``, the layout tool's timer, Liberty of one corner
only). The same session was also run with the sign-off constraints in place
of the hand-off SDC, and with the sign-off extraction of R12 in place of the
view's SPEF, to split the difference from sign-off into its parts. The
results are given in the following table.

.. table:: Worst slack of the netlist view against sign-off R12, ps

   ====== ====== ===== ======== ================= ================ =================
   Mode   Corner Check Sign-off Sign-off SDC,     Sign-off SDC,    Hand-off SDC,
                                sign-off SPEF     views SPEF       views SPEF
   ====== ====== ===== ======== ================= ================ =================
   func   SS     setup +14.7    +14.9             +9.6             +10.2
   func   SS     hold  +27.1    +27.2             +27.8            +27.8
   func   FF     setup +161.0   +161.8            +162.4           +161.6
   func   FF     hold  +9.4     +9.3              +10.0            +10.0
   shift  SS     setup +2,575.5 +2,575.5          +2,571.5         +2,572.4
   shift  SS     hold  +27.1    +27.2             +27.8            +27.8
   shift  FF     setup +2,766.5 +2,767.1          +2,765.9         +2,765.1
   shift  FF     hold  +9.4     +9.3              +10.0            +10.0
   ====== ====== ===== ======== ================= ================ =================

With the same constraints and parasitics, the plain session reads sign-off's
slack within 0.8 ps. The hand-off SDC reads the sign-off constraints' slack
within 0.9 ps on the same parasitics, since the mean arrival stands in for
the register that the sign-off helper picks (its late arrival at SS was 340.2
ps in the layout tool, against the mean of 339.3). The rest of the gap is the
extraction. The view's SPEF comes from the layout tool's extractor, whose
total capacitance is a median 14% above that of the open extractor that
sign-off runs, on the same layout and rules (154,473 nets compared). It takes
5.3 ps of setup at SS, on the worst path of sign-off: from ``refw_valid`` to
``u_refw_skid.skid_data_q[17]`` the slack is 14.9 ps with sign-off's SPEF
and 9.6 ps with the view's (the timing report's lines are kept in
``tools/log_excerpts.rst``).

With the hand-off SDC the worst setup path at SS becomes
``u_sad.pair_low_q[14][24]`` to ``u_sad.sum_low_q[14][14]`` (+10.2 ps), and
the refw_valid path reads +10.5 ps. Against sign-off, setup on the views
reads 4.5 ps low at SS in func and 3.1 ps low in shift, and within 1.4 ps at
FF. Hold reads 0.6 to 0.7 ps high.

OpenSTA, run alone on the same views (``sta``, func and shift at SS), read
+10.1 and +27.8 ps in func and +2,573.0 ps setup in shift, but +29.1 ps
hold in shift, where the layout tool read +27.8 ps. It found no path to
``u_intra.u_shifter.g_position[29].sample_q[7]$_DFF_P_/SI``, which is
clocked through a clock gate whose test enable is held high in shift. The
kit's clock-gate cells carry a condition on the enables in their clock arcs,
and sign-off times with a copy of the kit's sequential Liberty without that
condition. An integrator who times shift in OpenSTA needs the same copy.

2 Abstract
==========

``write_abstract_lef -bloat_occupied_layers`` blocks each layer in use over
the whole die. The views script now rebuilds the obstruction of each layer
that the block keeps free over the keep-out as the four rectangles around
the keep-out box of the layout (119.340, 100.710 to 144.396, 125.820 um),
which contains the specified 25 x 25 um square (119.346, 100.806 to 144.346,
125.806 um). ``scripts/check_abstract.py`` reads the LEF back. The
obstructions on M1 to M5 are compared in the following table.

.. table:: Obstructions of the abstract on M1 to M5

   ===== ================ ============= ===============================
   Layer Before           After         Over the keep-out after
   ===== ================ ============= ===============================
   M1    1, the whole die 4 rectangles  none, 629.2 um2 open
   M2    1, the whole die 4 rectangles  none, 629.2 um2 open
   M3    1, the whole die 4 rectangles  none, 629.2 um2 open
   M4    1, the whole die 4 rectangles  none, 629.2 um2 open
   M5    1, the whole die 4 rectangles  none, 629.2 um2 open
   ===== ================ ============= ===============================

M6 to M9 and the threshold layers stay obstructed over the whole die. The
pins, as the check read them from the LEF, are summarized by group in the
following table. Positions run along the edge, in um.

.. table:: Pins of the abstract by group

   ======== ==== ====== ============== ======= =======
   Group    Pins Edge   Layers         From    To
   ======== ==== ====== ============== ======= =======
   desc\_   66   west   M6             127.568 160.848
   refw\_   130  north  M5 65, M7 65   168.684 218.192
   recon\_  82   east   M6             115.216 156.688
   pred\_   82   east   M6             49.296  90.768
   scan\_   33   south  M5 17, M7 16   120.396 146.508
   clk      1    south  M7             133.456 133.456
   rst_n    1    south  M5             132.684 132.684
   VDD      1    area   M9, 21 straps
   VSS      1    area   M9, 21 straps
   ======== ==== ====== ============== ======= =======

Every one of the 395 signal pins is on the edge and a layer that the layout
settings give its interface, and each has one shape. The supply pins are the
M9 straps only; the M8 mesh is not a pin.

The check failed on the previous abstract, with one obstruction over the
whole die on each of M1 to M5 (``FAIL keepout_M1 1 obstructions and 0 pins
over the keep-out, no opening``, five such lines), and on a copy of the new
one with ``desc_data[0]`` moved to M5 (``FAIL pins 1 pins misplaced, such as
desc_data[0] on west M5, not west M6``).

3 Timing Models
===============

Each model was instantiated in a wrapper, linked with the view's LEF and
timed under the hand-off SDC, with the wrapper's ports driven and loaded as
the SDC gives, and compared
with the netlist timed under its SPEF (``scripts/check_views.py``). For an
input, setup and hold count from the clock edge at the ``clk`` port with the
input given no delay, uncertainty and derates included. For an output, the
late and early arrival is the clock-to-output, counted from the same edge.
The netlist's figures in mode func, and the largest difference of the model
from them over both corners, are given in the following table.

.. table:: Setup and hold of one input bit of each interface, ps

   ============= ====== ====== ====== ====== ============
   Input         SS     SS     FF     FF     Model apart
                 setup  hold   setup  hold   at most
   ============= ====== ====== ====== ====== ============
   desc_data[0]  -16.6  193.7  -41.9  149.3  0.1
   refw_data[0]  -13.3  185.5  -38.1  144.6  0.1
   recon_data[0] -5.3   196.8  -38.6  151.5  0.1
   pred_ready    28.3   229.7  -4.9   157.5  0.1
   scan_in[0]    -80.7  204.8  -66.9  147.6  0.1
   rst_n         -42.6  177.5  -54.2  138.2  0.1
   ============= ====== ====== ====== ====== ============

.. table:: Clock-to-output of one output bit of each interface, ps

   ============= ====== ====== ====== ====== ============
   Output        SS     SS     FF     FF     Model apart
                 late   early  late   early  at most
   ============= ====== ====== ====== ====== ============
   desc_ready    476.8  404.3  276.5  237.9  0.5
   refw_ready    516.4  442.5  297.3  256.8  0.7
   recon_ready   491.4  418.6  285.7  245.5  0.7
   pred_data[0]  471.0  401.2  275.0  236.3  0.3
   scan_out[0]   502.4  432.6  293.6  254.2  0.7
   ============= ====== ====== ====== ====== ============

No difference comes near 5 ps, so none needed tracing. Each model holds
``desc_data``, ``pred_data``, ``recon_data``, ``refw_data``, ``scan_in`` and
``scan_out`` as buses, an area of 46,614.3 um2 (cells and macros, without
fillers and taps) and ``clk`` as its clock pin. The clock insertion that the
models hold (``min_clock_tree_path`` and ``max_clock_tree_path``, rising) is
given in the following table.

.. table:: Clock insertion delay in the models, ps

   ====== ================== ============== ==============
   Corner Clock transition   Earliest       Latest
   ====== ================== ============== ==============
   SS     0                  273.6          327.2
   SS     20                 279.5          333.0
   SS     40                 284.6          338.0
   FF     0                  171.6          203.1
   FF     20                 175.9          207.4
   FF     40                 178.5          209.9
   ====== ================== ============== ==============

Two properties of the models were found on the way. The clock-to-output arcs
hold delays without derates, and the setup and hold checks include them: with
the instance's derates set to 1 the model's late clock-to-output at SS read
22 ps early (455.1 against 477.3 ps for ``desc_ready``) and its early one
21 ps late, while the input checks did not move. The top must derate the
block's instance as its own cells. Second, an SS model written from the SDC
with its drivers left in was the same, byte for byte, as the one written
without them, so the layout tool does not count the drivers into the arcs.

The comparison failed on a model of the wrong corner, the SS model read as
the FF one (``FAIL models 22 figures apart, such as output_late desc_ready
ff: +189.9 ps``). Outputs were 157 to 209 ps apart and inputs 9 to 64 ps.

The models cover mode func only. ``scan_en`` is held by case analysis there,
so it has no arcs in them, and shift timing at the top must use the netlist
or the block's shift budgets.

4 Netlist, SPEF and GDS
=======================

``scripts/check_names.py`` read the netlist, both SPEF files and the GDS,
whose instances and wires carry their DEF names as properties. The results
are given in the following table.

.. table:: Names across the views

   ============================== ===========================================
   Figure                         Result
   ============================== ===========================================
   netlist instances              141,697 (19 SRAMs), all in the GDS by name
                                  and cell, and all that the SPEF names
   netlist nets                   154,918, of which 152,154 have two or more
                                  connections
   SPEF nets                      154,497 in each file, all in the netlist;
                                  every connected net has parasitics
   GDS nets on shapes             154,499, all in the netlist or supplies;
                                  every connected net has shapes
   GDS instances only there       519,594 fillers and taps
   SPEF files                     one extraction, the same sha256 for SS and FF
   ============================== ===========================================

The kit has one set of extraction rules, so the SS and FF files hold the same
extraction, and the corners differ only by the Liberty that a session reads.

The GDS holds each SRAM as an instance of an empty cell named after its macro
(``fakeram_256x128``, 15 instances, and ``fakeram_256x64``, 4 instances),
with no shapes and no outline, because the kit has no layout for these
macros. The SoC merge must supply their layout or treat them as black boxes;
their pins and obstructions are only in the kit's LEF.

The check failed on a netlist with ``clkbuf_0_clk`` renamed (``FAIL
spef_names ... 1 instances`` and ``FAIL gds_instances 1 netlist instances
missing, 1 extra``) and on an SPEF without the net ``net2`` (``FAIL spef_nets
1 of the netlist's 152154 connected nets without parasitics``), where the
plain session also counted one loaded driver without parasitics.

5 Open Items
============

- The view's SPEF is the layout tool's extraction, 4.5 ps pessimistic in
  setup and up to 0.7 ps optimistic in hold against sign-off. On the open
  extractor's SPEF the same session read sign-off's slack within 0.8 ps, so
  writing the view with that extractor should close the gap, at the cost of
  a second tool in the views step. That was not tried.
- The models are written in mode func only, and ``scan_en`` has no arcs.
- Shift timing in OpenSTA leaves the registers behind test-enabled clock
  gates untimed unless the gates' Liberty is copied without its enable
  conditions (section 1).
- The LEF gives the supply only as M9 pins.
- The hand-off SDC's output delays lose the common-path credit that the
  sign-off constraints give between the output's register and their
  reference register (12.9 ps on the ``pred_data[0]`` path at SS in the
  layout tool), so output slack on the views reads that much lower.
