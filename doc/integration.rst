.. ============================================================================
.. integration.rst : datasheet for placing gpm_blender in the decode core
.. ============================================================================

==========================================
Arvika-GPM Prediction Blender: Integration
==========================================

1 Block
=======

``gpm_blender`` is the geometric-partition inter-intra prediction blender of
one decode core. It is delivered as a flat hard macro in ASAP7 with one
clock, ``clk``, at 680 ps and nineteen SRAM macros. Signals use M1 to M7, and
the supply mesh uses M8 and M9. The ports and their behavior are specified
in the interface document (Arvika-GPM Prediction Blender: Interface), and the
floorplan in the specification (Arvika-GPM Prediction Blender:
Specification, section 8).

The figures of these notes come from the layout of commit f03073b and its
full sign-off run R28 from a clean clone, which gave SIGNOFF PASS
(Arvika-GPM Prediction Blender: Runs). This layout is not a release. Release
1.4 is commit 6a50329, signed off in run R22, and its base layout is rebuilt
as the specification gives in section 8.8. In the RTL of commit f03073b each
input ready falls at the edge before its skid buffer is reset (interface
document, section 8), and the layout stages time ``scan_en`` in their own
mode and in mode ``shift``. Its netlist and layout are therefore new, and
every layout figure of these notes was measured on them unless it is
labelled with an older run. The main figures are listed in the following
table. Figures marked as estimates rest on the SRAMs' typical-only models
(section 9). The hand-off views were written from the same layout by the
flow of that build and checked by its views check (``make check-views``),
which gives the figures of the views in sections 2, 4 and 6. Figures
labelled R15 come from the first check of the views, on the layout of commit
c758dc2 (Arvika-GPM Prediction Blender: Runs, record R15), figures labelled
R17 from the layout of commit 8f7387e, release 1.0 (record R17), and figures
labelled R22 from the layout of release 1.4.

.. table:: Block figures (R28)

   ================================== ======================== ==========================
   Figure                             Value                    Condition
   ================================== ======================== ==========================
   die                                329.616 x 206.010 um     67,904 um2
   standard cells after synthesis     112,808                  29,951 flip-flops
   spare cells                        1,612 and 124 tie cells  124 groups (section 10)
   setup slack, func                  +13.3 ps                 SS, after routing
   hold slack, func                   +9.6 ps                  FF, after routing
   setup and hold slack, shift        +2,342 ps, +9.6 ps       SS, FF
   clock insertion delay              333 ps, 252 ps, 206 ps   SS, TT, FF, mean at the
                                                               port registers
   port register skew                 8.0 ps (limit 34 ps)     SS
   clock slew                         27.4 ps (limit 60 ps)    TT
   power                              197.7 mW, estimate       SS, workload run, 146.2 mW
                                                               of it macros
   static IR drop, VDD and VSS        1.97%, 1.50%, estimate   SS, limit 2% each
   ================================== ======================== ==========================

2 Views
=======

``make handoff`` builds the hand-off views into ``build/gpm_blender/views``
from the final layout and checks them. They are listed in the following
table with the corner and mode that each serves. SS is 0.63 V and 100 C,
and FF is 0.77 V and 0 C, the kit's slow and fast corners.

.. table:: Hand-off views

   ======================== ============== =============================================
   File                     Corner, mode   Content
   ======================== ============== =============================================
   gpm_blender.gds          none           layout with the kit's standard cells, the
                                           SRAM macros as empty cells (section 9)
   gpm_blender.lef          none           abstract with size, pins and obstructions
                                           (section 4)
   gpm_blender_ss.lib       SS, func       timing model
   gpm_blender_ff.lib       FF, func       timing model
   gpm_blender.v            both           final netlist without taps and fillers
   gpm_blender_ss.spef      SS, both       parasitics of the final layout from the
                                           layout tool's extraction
   gpm_blender_ff.spef      FF, both       the same extraction as the SS file
   gpm_blender.sdc          both, both     constraints of modes func and shift
   ======================== ============== =============================================

2.1 Constraints
---------------

The hand-off SDC stands alone. It sources no other file and names nothing
outside the views. Before it is read, the global Tcl variable
``gpm_blender_corner`` must be set to ``ss`` or ``ff``, and
``gpm_blender_mode`` to ``func`` or ``shift``. The mode is ``func`` when its
variable is unset, and a missing corner or any other value stops the file
with an error. The SDC holds the clock, the uncertainty, the case analysis
of ``scan_en`` in mode ``func``, the drive, the load and the derates of
section 6. Every port delay is a number counted from the rising edge at the
block's ``clk`` port, derived from the port's budget as section 6 gives.

The file sets the case analysis of ``scan_en`` when it is read for mode
``func`` and never removes it. Mode ``shift`` must therefore be read in a
timing session of its own. Read after mode ``func`` in the same session, it
leaves ``scan_en`` held low and the paths from ``scan_en`` untimed (section
2.3).

2.2 Timing Models
-----------------

The timing models cover mode ``func`` only. ``scan_en`` is held low by case
analysis in that mode, so it has no arcs in the models. Scan shift is timed
at the SoC on the netlist with its parasitics under the hand-off SDC of mode
``shift``, or against the shift budgets of section 6. Each model holds the
multi-bit ports as buses and ``clk`` as its clock pin, with an area of
46,831.5 um2 (cells and macros, without taps and fillers, in the views of
commit f03073b). Its arcs count from the clock edge at ``clk`` and include
the clock insertion delay of section 6. Each model is written in a timing
session of its own with only its corner's cell libraries loaded, since a
session with both corners loaded gives the fast model the slow
clock-to-output, which hides hold misses at the SoC. It is written from the
hand-off constraints without ``set_driving_cell``, so that no arc holds the
delay of a driver outside the block.

The clock-to-output arcs of the models hold delays without derates, while
their setup and hold checks include the derates. The decode core must
therefore derate the block's instance as it derates its own cells. With the
instance's derates set to 1, the late clock-to-output of ``desc_ready`` in
the SS model read 455.1 ps against 477.3 ps, 22 ps early, and the early one
read 21 ps late (R15). The input checks did not move.

With the instance derated, each model was within 0.7 ps of the netlist timed
with its parasitics under the hand-off SDC, at both corners, in the setup,
hold and clock-to-output of one bit of each interface. This is the views
check (``make check-views``) of R28's build.

2.3 Timing against Sign-off
---------------------------

The netlist view was timed with its own SPEF under the hand-off SDC in a
session of the layout tool's timer, with the Liberty of one corner loaded.
Its worst slack is compared with that of sign-off R28 in the following
table. Both columns are of the layout of commit f03073b. The views column
comes from the views check of R28's build, which times each corner and each
mode in a session of its own. Until commit 5c26679 the views check read
mode ``shift`` after mode ``func`` in one session, so it kept ``scan_en``
held low in shift (section 2.1) and read +2,583.4 ps at SS and +2,772.0 ps
at FF on the layout of release 1.4 (R22), the slack without the paths from
``scan_en``.

.. table:: Worst slack of the views against sign-off, ps

   ====== ====== ===== ============ ==========
   Mode   Corner Check Sign-off R28 Views
   ====== ====== ===== ============ ==========
   func   SS     setup +13.3        +8.6
   func   SS     hold  +22.8        +23.5
   func   FF     setup +161.7       +158.2
   func   FF     hold  +9.6         +10.2
   shift  SS     setup +2,342.4     +2,357.7
   shift  SS     hold  +22.8        +23.5
   shift  FF     setup +2,573.4     +2,591.1
   shift  FF     hold  +9.6         +10.2
   ====== ====== ===== ============ ==========

The worst setup path of mode ``shift`` runs from ``scan_en`` to the test
enable of a clock gate, in sign-off and in the views alike. In sign-off R21
(release 1.3), whose constraints held ``scan_en`` constant in both modes,
the worst setup slack of mode ``shift`` was +2,585.0 ps at SS, on a path
from ``desc_valid``.

On the views of commit 8f7387e (R17) the same session was run on the
netlist view with the sign-off constraints in place of the hand-off SDC, and
with the SPEF of R17's extraction in place of the view's. With the sign-off
constraints and sign-off's extraction, it read sign-off's slack within
0.4 ps in mode ``func`` and 1.9 ps in ``shift``. On the same parasitics, the
hand-off SDC read the slack of the sign-off constraints within 3.1 ps, and
never lower. The rest of the difference is the extraction. This comparison
was not repeated on later commits. The SPEF view comes from the layout
tool's extractor, whose total capacitance was a median 14% above that of
the open extractor that sign-off runs on the same layout and rules (R15).
On the views of commit f03073b, setup reads 4.7 ps worse than sign-off at
SS in mode ``func`` and 3.5 ps worse at FF. On the paths from ``scan_en`` in
mode ``shift``, setup reads 15.3 ps better at SS and 17.7 ps better at FF.
Hold reads 0.7 ps better than sign-off at SS and 0.6 ps better at FF. The
views are therefore optimistic by these amounts wherever they read better,
and the decode core must keep that margin when it signs off with them.

Mode ``shift`` leaves ``scan_en`` free, so OpenSTA times every register in
that mode with the kit's own Liberty. A shift analysis must not hold
``scan_en`` high by case analysis, because the kit's clock-gate cells carry
a condition on their enables in their clock arcs and then pass no clock
edge. Held high in OpenSTA, on the views of the layout of branch wt-scan at
commit 29a764b, it left 24,274 of the 29,951 scan flip-flops without a setup
check.

2.4 Names and Extraction
------------------------

The netlist, both SPEF files and the GDS name the same instances and nets.
In the views check of R28's build all 142,093 instances of the netlist (19
of them SRAMs, and the spare cells of section 10) were found in the GDS by
name and cell, the SPEF files named no instance or net outside the netlist,
and every one of the 151,246 nets with two or more connections had
parasitics and shapes. The GDS carries the name of each instance and wire as
a property, and it alone holds the taps and fillers (511,015 instances).
ASAP7 has one set of extraction rules, so the SS and FF files are the same
extraction, identical byte for byte, and the corners differ in their cell
libraries alone.

3 Pins
======

Every pin is a shape on the die edge of its interface, 0.032 um wide and
0.070 um deep on M6 and M7 and 0.024 um wide and 0.084 um deep on M5. The
reference window port faces the reference cache on the north edge, and the
return and prediction ports face the residual adder on the east edge. The
descriptor port is on the west edge, and clock, reset and scan enter the
logic region from the south. Along each edge the handshake pins come first,
and the data bits follow from bit 0 up.

The pins are listed in the following table. It is generated by
``scripts/boundary_table.py`` from the final DEF with ``make doc-tables``.
A position is a pin's center along its edge, in um from the die origin (x on
the north and south edges, y on the west and east edges). Where a bus
alternates between two layers, the pitch varies with their tracks.

.. generated pins, begin

.. table:: Signal pins

   =========== ===== ====== ==== ================== ==============
   Port        Edge  Layer  Pins Position (um)      Pitch (um)
   =========== ===== ====== ==== ================== ==============
   clk         south M7        1 132.944
   rst_n       south M5        1 132.204
   desc_valid  west  M6        1 127.568
   desc_ready  west  M6        1 128.080
   desc_data   west  M6       64 128.592 to 160.848 0.512
   refw_valid  north M5        1 166.668
   refw_ready  north M7        1 167.056
   refw_data   north M5, M7  128 167.436 to 216.208 0.380 to 0.388
   recon_valid east  M6        1 115.216
   recon_ready east  M6        1 115.728
   recon_data  east  M6       80 116.240 to 156.688 0.512
   pred_valid  east  M6        1 49.296
   pred_ready  east  M6        1 49.808
   pred_data   east  M6       80 50.320 to 90.768   0.512
   scan_en     south M5        1 133.740
   scan_in     south M5, M7   16 119.916 to 131.408 0.740 to 0.796
   scan_out    south M5, M7   16 134.480 to 146.028 0.740 to 0.796
   =========== ===== ====== ==== ================== ==============

.. generated pins, end

4 Keep-out
==========

The block leaves a keep-out for the SoC's process and thermal monitor, a
25 by 25 um square centered at 40% of the width and 55% of the height. The
layout widens it to whole sites and rows and holds a placement blockage and
routing blockages on M1 to M5 over the box, so it contains no cell of the
block and no wire, via or rail on M1 to M5.

The box and what the block has on each layer over it are given in the
following table, generated by the same script from the final DEF. M6 to M9
carry the block's signal wires and supply straps over the box.

.. generated keep-out, begin

.. table:: Keep-out at x 119.340 to 144.396 um, y 100.710 to 125.820 um

   ===== ======= =========================
   Layer Blocked Nets of the block over it
   ===== ======= =========================
   cells yes
   M1    yes                             0
   M2    yes                             0
   M3    yes                             0
   M4    yes                             0
   M5    yes                             0
   M6    no                            303
   M7    no                            347
   M8    no                              2
   M9    no                              2
   ===== ======= =========================

.. generated keep-out, end

The abstract leaves M1 to M5 open over the box and nowhere else. Each of
these layers has four obstructions, the rectangles around the box that
together cover the rest of the die, so the opening is exactly the box above,
629.2 um2, which contains the specified square (abstract check of R28's
build). M6 to M9 are obstructed over the whole die, the box included. The
SoC can place the monitor in the box and wire it on M1 to M5 inside the box,
and it must use no layer above M5 there.

The abstract gives the monitor no way out of the box, because every layer
is obstructed around it and above it. How the monitor's signals and supply
reach the SoC is not provided by the block and has not been checked. The
hand-off check of the abstract confirms only that on each of M1 to M5 no
obstruction or pin overlaps the specified square and the opening lies
within 0.5 um of it. No monitor layout has been placed in the box or
checked against the block's shapes at its edge.

5 Supply
========

``VDD`` and ``VSS`` are pins on M9, vertical stripes that run the height of
the core. The block's M8 straps are horizontal and connect to the M9 stripes
inside the block, and they are not pins. The decode core connects its grid
to the M9 stripes and routes nothing of its own on M8 or M9 over the block.
The stripes are listed in the following table, generated by the same script
from the final DEF.

.. generated supply, begin

.. table:: Supply stripes

   === ===== ========== ===== ======= ========== ================ ========== ================
   Net Layer Direction  Kind  Stripes Width (um) Centers (um)     Pitch (um) Extent (um)
   === ===== ========== ===== ======= ========== ================ ========== ================
   VDD M8    horizontal strap      28 1.600      5.680 to 200.080 7.200      2.212 to 326.480
   VDD M9    vertical   pin        21 1.600      5.680 to 325.680 16.000     1.071 to 204.939
   VSS M8    horizontal strap      29 1.600      3.080 to 204.680 7.200      2.020 to 326.140
   VSS M9    vertical   pin        21 1.600      3.080 to 323.080 16.000     1.071 to 204.939
   === ===== ========== ===== ======= ========== ================ ========== ================

.. generated supply, end

The static IR drop of section 1 was computed with ideal supplies on every M9
stripe of each net, so the decode core must feed every stripe. Its own
drop to the stripes adds to the block's, and the two levels share the 2%
limit of each rail.

6 Clock and Port Timing
=======================

``clk`` is the only clock. It runs at 680 ps in mode ``func`` and at 5 ns in
mode ``shift``, with an uncertainty of 20 ps for setup and 8 ps for hold.
Cells and nets take a derate of 5%, and the SRAM macros 10% (section 9).

Every port is registered, with no logic between the pin and its port
register except the skid buffers' selects. The clock reaches the port
registers after the insertion delay of section 1, and each within the port
register skew of their mean arrival. Port budgets count from the mean clock
arrival at the block's registers. An input may arrive at its pin up to its
budget after the mean arrival and must hold until the arrival itself. An
output is valid at its pin early enough that the decode core has its budget
before the next arrival. The budgets are given in the following table.

.. table:: Port budgets outside the block, ps

   ========== ========================== ===== =========== ============ ===========
   Interface  Ports                      Edge  Input, func Output, func Both, shift
   ========== ========================== ===== =========== ============ ===========
   descriptor desc_*                     west          240          240       2,000
   window     refw_*                     north         310          310       2,000
   return     recon_*                    east          270          270       2,000
   prediction pred_*                     east          270          270       2,000
   test       rst_n, scan_en, scan_*     south         340          340       2,000
   ========== ========================== ===== =========== ============ ===========

The minimum delay of every port is 0 ps, so an input must hold until the
mean arrival, and an output holds until it at least. The constraints drive
every input with a BUFx2_ASAP7_75t_R and load every output with 4 fF.

The hand-off SDC counts every port delay from the rising edge at the
``clk`` port instead. It moves each budget by the mean clock arrival at the
30,075 registers (the 29,951 scan flip-flops of the chains and the 124
spare flip-flops), early and late, which the views step measures on the
final layout. An input's -max delay is its budget plus the late arrival,
and its -min delay is the early arrival. An output's -max delay is its
budget less the early arrival, and its -min delay is the negative of the
late arrival. The arrivals are given in the following table.

.. table:: Mean clock arrival at the registers (commit f03073b), ps

   ====== ======= =======
   Corner Early   Late
   ====== ======= =======
   SS     297.3   348.2
   FF     183.7   213.5
   ====== ======= =======

With these figures, an input of the descriptor port has a delay of
588.2 ps -max and 297.3 ps -min at SS. The output delays lose the
common-path credit that the sign-off constraints give between an output's
register and the register that they count from, so output slack on the
views reads lower than at sign-off. On the ``pred_data[0]`` path at SS the
views of commit 8f7387e (R17, not measured again since) read
188.0 ps under the hand-off SDC and 197.3 ps under the sign-off
constraints, on the same netlist and SPEF in the layout tool's timer, and
9.4 ps of the difference is that credit.

The decode core times the ports against its own clock at the block's
``clk`` pin, with the timing models or with the netlist and its parasitics
under the hand-off SDC. The models hold the insertion delay from the
``clk`` pin to the registers in their arcs, and give it for a rising edge
as their minimum and maximum clock tree paths. These are given in the
following table for two transitions at the pin.

.. table:: Clock insertion delay in the timing models (commit f03073b), ps

   ====== ================ ======== ========
   Corner Clock transition Earliest Latest
   ====== ================ ======== ========
   SS     0                289.2    343.4
   SS     20               295.0    349.2
   FF     0                179.1    211.2
   FF     20               183.4    215.6
   ====== ================ ======== ========

7 Reset
=======

``rst_n`` is synchronous and active low. It is registered at the port and
passed through two more register stages, and it must be held low for at least
4 consecutive rising edges of ``clk``. The port behavior edge by edge is given
in the interface document, section 8. An input beat that transfers at one of
the first two edges of a reset is discarded, a prediction beat that transfers
at one of the first three is the next beat of its unit, and the first beat
after the reset can transfer at the fourth edge at which ``rst_n`` is sampled
high. Reset
clears every window, buffer and queue to empty and the configuration to its
default. The SRAM contents are kept but not used.

The neighbors of the block must follow these rules after every reset.

- The residual adder drops every return beat that it was offering when the
  reset was asserted and starts again with the first unit whose descriptor
  is accepted after the reset. The return port carries no marker, so a beat
  left over from before the reset would be taken as a neighbor of the next
  unit.
- The residual adder never makes ``pred_ready`` wait on ``recon_ready`` or
  on a return beat being accepted, at any time. The block holds
  ``recon_ready`` low while its output is stalled, so a residual adder that
  couples the two ports can deadlock.
- The reference cache writes every window again, starting with a beat that
  carries the first-beat flag. A write that the reset cut off is never
  completed by its remaining beats.
- The descriptor source takes every descriptor accepted before the reset as
  dropped. It sends the configuration packet again unless the default
  (search range 8, search enabled) is wanted, and then the units to be
  predicted. A unit whose output was cut off by the reset sends no further
  beats.

8 Scan
======

Every flip-flop of the block is a scan flip-flop. They are stitched by
placement into 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``. The
scan flip-flops pass scan data from their inverted output, so a chain
inverts once for each flip-flop, and a chain of odd length returns the
complement of what was shifted in. The chains are listed in the following
table, generated by ``scripts/scan_table.py`` from ``scan_chains.tsv`` of
the flow and from the scan shift check, which traces each chain in the
final netlist.

.. generated scan chains, begin

.. table:: Scan chains

   ===== =========== ============ ========== =======
   Chain Input       Output       Flip-flops Inverts
   ===== =========== ============ ========== =======
   0     scan_in[0]  scan_out[0]       1,871 yes
   1     scan_in[1]  scan_out[1]       1,872 no
   2     scan_in[2]  scan_out[2]       1,872 no
   3     scan_in[3]  scan_out[3]       1,872 no
   4     scan_in[4]  scan_out[4]       1,872 no
   5     scan_in[5]  scan_out[5]       1,872 no
   6     scan_in[6]  scan_out[6]       1,872 no
   7     scan_in[7]  scan_out[7]       1,872 no
   8     scan_in[8]  scan_out[8]       1,872 no
   9     scan_in[9]  scan_out[9]       1,872 no
   10    scan_in[10] scan_out[10]      1,872 no
   11    scan_in[11] scan_out[11]      1,872 no
   12    scan_in[12] scan_out[12]      1,872 no
   13    scan_in[13] scan_out[13]      1,872 no
   14    scan_in[14] scan_out[14]      1,872 no
   15    scan_in[15] scan_out[15]      1,872 no
   Total                              29,951
   ===== =========== ============ ========== =======

.. generated scan chains, end

The chains shift in mode ``shift``, with ``scan_en`` high and ``clk`` at
5 ns. ``scan_en`` also drives the test enable of every clock gate, so every
gate is open while the chains shift. The project's shift simulation runs a
flush and a walking one through every chain of the final netlist at 5 ns
and checks each length and inversion (``make scan``). A capture cycle with
``scan_en`` low is a functional cycle and is timed by mode ``func``.

In mode ``shift``, ``scan_en`` is timed as a test input under the shift
budget of section 6, like every other port in that mode. It may change up
to 2,000 ps after the mean clock arrival at the registers and must hold
until that arrival.

``scan_en`` reaches the scan enable of the 29,951 scan flip-flops and the
test enable of the 346 clock gates through a balanced tree of 1,215 buffers,
which the flow builds by location after the chains are stitched. A buffer at
the pin drives one buffer near the middle of the block, and the levels below
it hold 5, 29, 169 and 1,010 buffers, each of the last driving about 30
enables near it. The spare flip-flops of section 10 have their scan enables
tied low and are not on the tree. The following table gives the delay from
the ``scan_en`` pin to the enables and the worst slack of those paths and of
the chains in mode ``shift``, for the layout of commit f03073b. The slack is
that of sign-off R28. The delays were timed in the layout tool on the
parasitics of R28 (``make scan-enable-timing``), the latest with the late
derate and the earliest with the early one.

.. table:: Scan enable timing in mode shift, ps

   ============================================ ======== ========
   Figure                                       SS       FF
   ============================================ ======== ========
   delay to the latest scan flip-flop              394.3    265.4
   delay to the earliest scan flip-flop            237.8    140.4
   delay to the latest clock gate                  381.6    261.1
   delay to the earliest clock gate                240.1    142.0
   setup slack at the scan flip-flops            2,480.7  2,649.4
   hold slack at the scan flip-flops               159.2     99.7
   setup slack at the clock gates                2,342.4  2,573.4
   hold slack at the clock gates                   225.0    133.8
   setup slack of the chains                     2,700.4  2,843.5
   hold slack of the chains                         22.8      9.6
   ============================================ ======== ========

Shifting leaves every register, the handshake and valid registers among
them, in an arbitrary state. After the last shift the block must be reset,
with ``scan_en`` low, for at least 4 edges before functional use, because a
scan flip-flop takes its scan input and not its reset while ``scan_en`` is
high. In the RTL ``scan_out`` is tied low, so only the netlist carries the
chains. Equivalence with the RTL is proved with ``scan_en`` at 0 and the
scan outputs left out.

9 SRAM Models
=============

The kit's SRAM macros, ``fakeram_256x128`` and ``fakeram_256x64``, have one
timing view, typical at 0.7 V and 25 C, and no layout. The block times them
at SS and FF from that view with a derate of 10%. The following results
rest on it and are estimates.

- Setup and hold of every path into and out of the macros, at both corners.
  Sign-off marks these paths as estimates.
- The power of section 1. The macro power is the stated 4 mW for each
  256x128 and 2 mW for each 256x64 macro.
- The static IR drop of section 1, which takes that power.

No port's arc in the timing models passes through a macro, because every
port is registered. The GDS holds the 19 macros as instances of two empty
cells named after them, ``fakeram_256x128`` (15 instances) and
``fakeram_256x64`` (4 instances), with no shapes and no outline, because the
kit has no layout for them (views check of R28's build). The SoC's GDS merge
must supply their layout or treat them as black boxes, and their pins and
obstructions are given only in the kit's LEF. The layout checks of sign-off
took the macros as their LEF pins. The kit's behavioral model of the macros
ORs each write into the old word, so every simulation of the block binds the
project's own models (``tests/models``), which write plainly.

10 Spare Cells
==============

The base layers hold 124 groups of spare cells for fixes in metal only
(Arvika-GPM Prediction Blender: Specification, section 8.5). Every group
stands in one row and holds two INVx2, one INVx4, one BUFx2, one BUFx4, two
NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1 and one XOR2x1 (all RVT), one
scan flip-flop ``SDFHx1_ASAP7_75t_L`` and one tie-low cell. Every standard-cell
site of the core lies within 20 um of a group.

Spares are named ``spare_gNNN_CELL_K`` and are fixed in place. Their inputs
are tied low by the group's tie cell ``spare_gNNN_tie`` on net
``spare_gNNN_low``, and their outputs are open. The spare flip-flops' clock
pins are on the clock tree, so a fix joins only their data pins, and their
load is in the signed-off tree. A fix that uses a spare must cut its input
from the tie net, which stays connected to the other spares of the group.
The spares are in the hand-off netlist, the SPEF and the GDS, and take no
part in the timing models, since they have no timed path. The equivalence
proof and the register comparison with the RTL pass with them in.
