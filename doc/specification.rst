.. ============================================================================
.. specification.rst : design specification of the prediction blender
.. ============================================================================

============================================
Arvika-GPM Prediction Blender: Specification
============================================

1 Design
========

``gpm_blender`` is the geometric-partition inter-intra prediction blender of
one decode core of the media SoC. For each geometric-partition coding unit
(8x8 to 64x64 luma samples, 4:2:0, 10-bit) it refines the inter motion vector
by a template search, interpolates the inter side, predicts the intra side
from reconstructed neighbors and blends the two along the partition line.
Its port behavior, packet formats and bit-exact arithmetic are given in the
interface document (Arvika-GPM Prediction Blender: Interface), which is part
of this specification.

The block is hardened flat in ASAP7 with one clock of 680 ps and nineteen
SRAM macros. The lane count ``LANES`` sizes the datapath. The RTL accepts 4
to 8, and the block is built with 8 (section 11).

2 Units
=======

The block is built from the units in the following table. Their planned and
synthesized sizes are given in section 11.

.. table:: Units

   ======================= ====================== ============================================
   Unit                    Module                 Function
   ======================= ====================== ============================================
   Descriptor intake       gpm_intake             packet decode, configuration, queue of two
   Unit control            gpm_control            sequencing, window and slot ownership
   Reference windows       gpm_refwin             write packing, banks, bank select, aligner
   Template SAD engine     gpm_sad                17 candidates by LANES samples a cycle
   Interpolation lanes     gpm_interp             8-tap luma, 4-tap chroma, separable
   Inter-prediction buffer gpm_interbuf           two unit slots of 768 words
   Intra lanes             gpm_intra              129-sample window, planar, DC, angular
   Weight generation       gpm_weight_gen         luma weight mask, sixteen weights a cycle
   Blend lanes             gpm_blend              weights 0 to 8, shift of 7, clip
   Neighbor lines, output  gpm_neighbor, output   return tagging, template reads, output
   ======================= ====================== ============================================

SRAMs, clock gates and the reset tree stand behind the wrappers
``gpm_sram_256x128``, ``gpm_sram_256x64``, ``gpm_clock_gate`` and
``gpm_reset_tree``. Every input interface lands in ``gpm_skid``. Each lane
module has one clock gate for each pipeline group.

3 Unit Flow
===========

A unit passes through five steps, which the control unit starts in order.

1. The intake decodes the descriptor, maps every reserved code and attaches
   the configuration in force. The weight generator starts at once and
   writes the luma weight mask of the unit's slot.
2. The return port delivers the neighbors. The luma template goes into the
   neighbor lines, and every intra reference sample goes straight into the
   intra reference store.
3. The template search starts when the template is stored, the unit's window
   is complete and the previous unit's interpolation has finished.
4. The interpolation lanes filter the window at the refined vector, one strip
   row a cycle, and write the inter-prediction buffer. The window is released
   when the last word is written.
5. The blend starts when the unit's mask is complete. It follows the
   interpolation word by word, takes the intra samples from the intra lanes
   and sends each beat to the output.

Two unit slots alternate, so the next unit's weights and intake overlap the
current unit's blend. The return port takes up to two beats of the next
unit into its skid buffer while the intra side still serves the previous
unit, and holds ``recon_ready`` low for further beats.

Every returned intra reference sample reaches an intra lane's filter input
through at most six register stages: port register, assembly, reference
store, coarse select, lane tap select and filter input. Planar takes its
corner and far-side samples from per-row registers broadcast to the lanes.
A strip row of a wide-angle mode that spans more than the 24-sample segment
is served in up to three segment cycles while the blend waits.

4 Memories
==========

The nineteen macros are the kit's single-port ``fakeram_256x128`` (16.72 by
84 um) and ``fakeram_256x64`` (16.72 by 42 um). A read returns data one cycle
after its address, and a read and a write cannot share a cycle. Every pin is
on the left edge of the macro in M4. Their use is given in the following
table.

.. table:: Memories

   ======================= ================ ================================== ======================
   Store                   Macros           Word                               Bank map
   ======================= ================ ================================== ======================
   Reference windows       9 x 256x128      twelve 10-bit samples              word i: bank i mod 9,
                                                                               address 128w + i div 9
   Inter-prediction buffer 6 x 256x128      eight 16-bit signed samples        word i of slot u: bank
                                                                               3u + i mod 3, address
                                                                               i mod 256
   Neighbor lines          2 x 256x64       one return beat across both macros template beats
   Weight masks            2 x 256x64       sixteen 4-bit weights              one macro per slot
   ======================= ================ ================================== ======================

Any three consecutive window words lie in three banks, so a 24-sample read
at any column takes one cycle. An inter-prediction word takes the low byte of
its index as its address. Because 256 is 1 modulo 3, two of a unit's 768
words that share a bank never share a low byte, and no multiply is needed on
the address path. A luma strip row of the interpolation needs 15
samples and the search 24. The kit's behavioral model of these macros ORs each
write into the old word and drives X after a cycle without chip enable, so
every simulation binds the project's own models with plain writes, and the
RTL registers read data in the cycle after the read.

5 Cycle Budget
==============

The latency target is 2,400 cycles for a 64x64 unit at 8 lanes, from the
descriptor's transfer to the unit's last prediction beat. The following table
gives the planned budget.

.. table:: Cycle budget of a 64x64 unit at 8 lanes

   ============================= ====== ==============================================
   Step                          Cycles Basis
   ============================= ====== ==============================================
   Descriptor decode             3      intake register, decode, start
   Return start assumed          16     the workload's residual adder delay
   Luma template return          81     641 samples at eight a beat
   Template search               1,150  17 candidate rows of 64 cycles, plus fill
   Vector decision               7      final compare, start of interpolation
   Interpolation                 900    luma 8 strips of 71 rows, chroma 8 of 35 rows
   Blend and output tail         45     last strip and output pipeline
   Total                         2,202  8% under the target
   ============================= ====== ==============================================

At 4 to 7 lanes the search and the interpolation take about twice as long,
and a 64x64 unit takes 4,012 cycles (run record R29).

6 Clocking, Reset and Test
==========================

There is one clock, ``clk``, and no other domain. Mode ``func`` runs it at
680 ps with ``scan_en`` at 0, and mode ``shift`` runs it at 5 ns with
``scan_en`` at 1. The clock gates are the kit's ICG cell behind
``gpm_clock_gate``, with ``scan_en`` on the test enable, so every gate is open
in shift. Every flip-flop is a scan flip-flop, in 16 chains of near-equal
length stitched by placement. The RTL declares the scan ports with
``scan_out`` tied low, so equivalence is proved with ``scan_en`` at 0 and the
scan outputs left out.

The kit's scan flip-flops have no asynchronous reset, so ``rst_n`` is
synchronous. It is registered at the port and passed through two more
stages. The port register's stage clears every input ready, the second stage
clears the skid buffers and ``pred_valid``, and the third stage resets the
rest of the block one cycle later. No input beat therefore transfers at the
edge that clears its skid buffer, and no port transfers while the logic
behind it is in reset. Every clock gate is open while reset is asserted,
because the wrapper ORs the reset into the enable, and handshake and valid
flip-flops are on the ungated clock. Reset therefore reaches every control
register from any start state. The edge-by-edge sequence and the minimum
length of 4 cycles are given in the interface document, section 8. The
minimum covers the three tree stages and the one-cycle SRAM read that may be
in flight.

7 Timing Plan
=============

At the slow corner (SS, 0.63 V, 100 C) the 680 ps period loses 20 ps of
uncertainty, about 34 ps of derate, about 30 ps of skew and about 90 ps of
clock-to-output and setup with LVT scan flip-flops, which leaves about 500 ps.
The RTL aims at 400 ps of logic a stage at placement, about twelve gate
levels. Filters, adder trees and SAD sums are pipelined to that depth.
Clock-gate enables come straight from registers with at most 250 ps of logic,
because the gate's setup is about 63 ps and its clock arrives ahead of its
registers' clocks.

The window read has four stages, and its data is valid four cycles after the
request. The request stage splits the row into its quotient and remainder by
9 and registers them. The next stage decodes the banks from the one-hot
remainder and drives the macros' address and enable pins. The SRAM access of
218 ps (240 ps with the 10% derate of a typical-only view) is followed by the
bank select into three word registers at the macros' outputs, and alignment
takes the fourth stage. The search engine and each half of the interpolation
lanes then register a copy of the aligned row of their own before it fans
out. The intra reference
path is split the same way. A coarse select takes a 24-sample segment of the
129-sample window and registers it, and each lane selects its four taps from
the segment in the next stage.

Every port is registered with no logic before the first register or after the
last, the skid buffers aside, and the port registers stand within about 20 um
of their pins. An SDFHx1 at SS needs about 230 ps to drive 115 um of M6
across a macro block, so each block keeps an edge channel for its port
registers. Port budgets count from the mean clock arrival, so the port
registers are clocked within 30 ps of it.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 rectangle whose core holds cells and macros at 63%
utilization. The floorplan script computes it from the synthesized cell area
and the kit's macro sizes and writes the numbers into the build. The outline
was fixed at RTL freeze at 755 rows and 6,064 sites (run record R09, Second
Timing Round, RTL Freeze). The plan's estimate and the frozen outline are
compared in the following table, with the frozen figures from the flow's
floorplan of the final build (commit d9b902f, the same as in the builds of
commits 3c73064 and 8f7387e).

.. table:: Outline derivation

   ========================= ============ ===================== ==========================================
   Quantity                  Plan         Frozen                Basis
   ========================= ============ ===================== ==========================================
   Macro area                23,876 um2   23,876 um2            15 x 16.72 x 84 plus 4 x 16.72 x 42
   Cell area                 11,000 um2   18,155 um2            plan estimate, then the synthesized cells
   Core area                 55,360 um2   66,752 um2            (cells + macros) / 0.63, whole rows, sites
   Core width x height       298 x 186 um 327.456 x 203.850 um  width = 1.6 x height
   Die width x height        n/a          329.616 x 206.010 um  core plus a margin of 1.08 um
   Starting utilization      63%          62.97%                (cells + macros) / core
   Height left by two macros 18 um        35.85 um              core height - 2 x 84
   ========================= ============ ===================== ==========================================

8.2 Macros and Keep-out
-----------------------

The inter-prediction buffer's six macros form a west block of three columns
of two. The window's nine macros, the neighbor lines and the weight masks
form an east block of five and a half columns. Macros are R0 or MY only,
because their M4 pins must leave sideways, and stand back to back four sites
apart or facing a shared pin channel of 13 um. Each block keeps a channel of
10 um along its die edge for the port registers, and every macro has a halo
of 2 um. Macro origins lie on steps of 2.16 um, which puts every M4 pin on a
track, and the columns are centered on the core's height.

The logic region between the blocks is 117 um wide (x 74.50 to 191.43 um,
from the macros' edges in the final DEF of commit f03073b, R28) and holds
the keep-out for the SoC's process and thermal monitor. The keep-out is a 25
by 25 um square centered at 40% of the width and 55% of the height, widened
to whole sites and rows (x 119.340 to 144.396 um, y 100.710 to 125.820 um in
the same DEF). It has a placement blockage and obstructions on M1 to M5, so
it holds no cells, rails or wires on those layers. Apart from the macros,
the taps, the lane slices and the port registers, every cell is placed by
the timing-driven placer. The intra reference shifter's registers and the
cells in the fan-in of their data pins (8,685 cells in R28) are held to a
spine 24 um wide west of the window block's halo, from 40 to 170 um in
height, by a region during global placement (run record R18, Overflow of the
First Global Route, Second Study). The region keeps every other cell out, so
it is removed once global placement has placed the shifter, and repair, the
clock tree and legalization then use the free sites among the slice
registers that stand in the same box (run record R20).

8.3 Lane Slices
---------------

The lane registers of the interpolation, intra and blend units are placed by
script in bit-ordered columns and held in place (FIRM) before global
placement. Each lane is a horizontal band of 70 rows (18.9 um, the whole
rows within the 19 um setting). The eight bands are stacked from north to
south, lane 0 at the north, and centered on the core's middle row. A column
holds one pipeline register of one lane, one bit a row with bit 0 in the
band's lowest row, and a register wider than 70 bits takes further columns.
Columns run from east to west: the blend stages from the last to the first,
then the intra stages the same way, then the interpolation stages from the
horizontal filter's input to the buffer writes. The pitch is the band's free
width divided by its column count. The band that meets the keep-out (lane 3)
is made tall enough to hold it whole with a margin of 1 um, and splits
between its intra and interpolation columns, so that no other band is cut
by it and each side keeps a pitch of its own.

The skid registers of every data bit of the four data ports are placed by
the same script on the free sites nearest their pin, and held in the same
way. Their distance from the pin is held to the 20 um of section 7.

The columns as the last run placed them are listed in the following tables.
The tables are generated by ``scripts/slice_table.py`` from ``slices.tsv``,
the list of sites that the slices stage writes into the build, with ``make
doc-tables``. They come from the final build of commit f03073b (R28). The x
and y figures are the lower-left corners of the register cells as
``slices.tsv`` records them. A column's y range counts from its band's
lowest row, and lanes whose columns of a stage stand alike share a line.

.. generated slice columns, begin

.. table:: Lane bands

   ==== =============== ================ ======= =========
   Lane Lowest row (um) Highest row (um) Columns Registers
   ==== =============== ================ ======= =========
   0             164.70           183.33      38     1,359
   1             145.80           164.43      38     1,359
   2             126.90           145.53      38     1,359
   3              99.63           126.63      35     1,359
   4              80.73            99.36      38     1,359
   5              61.83            80.46      38     1,359
   6              42.93            61.56      38     1,359
   7              24.03            42.66      38     1,359
   ==== =============== ================ ======= =========

.. table:: Slice columns

   ======== ============= ============== ==== ======= ================ =======================
   Unit     Stage         Lanes          Bits Columns x (um)           y above lowest row (um)
   ======== ============= ============== ==== ======= ================ =======================
   u_blend  res_q         0 to 7           12       1 185.33           0.00 to 2.97
   u_blend  part_q        0 to 2, 4 to 7   27       1 182.47           0.00 to 7.02
   u_blend  diff_q        0 to 2, 4 to 7   42       1 179.60           0.00 to 11.07
   u_blend  in_q          0 to 2, 4 to 7   21       1 176.74           0.00 to 5.40
   u_blend  intra_q       0 to 2, 4 to 7   10       1 173.88           0.00 to 2.43
   u_intra  planar_pred_q 0 to 2, 4 to 7    1       1 170.96           0.00 to 0.00
   u_intra  pred_carry_q  0 to 2, 4 to 7    1       1 168.10           0.00 to 0.00
   u_intra  pred_q        0 to 2, 4 to 7   26       1 165.08 to 165.24 0.00 to 6.75
   u_intra  planar_prod_q 0 to 2, 4 to 7    1       1 162.38           0.00 to 0.00
   u_intra  prod_q        0 to 2, 4 to 7  121       2 156.65 to 159.52 0.00 to 18.63
   u_intra  constant_q    0 to 2, 4 to 7   15       1 153.79           0.00 to 3.78
   u_intra  planar_tap_q  0 to 2, 4 to 7    1       1 150.93           0.00 to 0.00
   u_intra  tap_q         0 to 2, 4 to 7   40       1 148.07           0.00 to 10.53
   u_intra  weight_q      0 to 2, 4 to 7   28       1 145.21           0.00 to 7.29
   u_interp hcoef_q       0 to 2, 4 to 7   38       1 142.34           0.00 to 9.99
   u_interp hfirst_q      0 to 2, 4 to 7  252       4 130.84 to 139.48 0.00 to 18.63
   u_interp hsecond_q     0 to 2, 4 to 7  126       2 125.12 to 127.98 0.00 to 18.63
   u_interp hthird_q      0 to 2, 4 to 7   36       1 122.26           0.00 to 9.45
   u_interp hhigh_q       0 to 2, 4 to 7   18       1 119.39           0.00 to 4.59
   u_interp hlow_q        0 to 2, 4 to 7    8       1 116.53           0.00 to 1.89
   u_interp hist_q        0 to 2, 4 to 7  128       2 110.81 to 113.67 0.00 to 18.63
   u_interp vfirst_q      0 to 2, 4 to 7  220       4 99.31 to 107.95  0.00 to 18.63
   u_interp vsecond_q     0 to 2, 4 to 7   88       2 93.58 to 96.44   0.00 to 18.63
   u_interp vthird_q      0 to 2, 4 to 7   44       1 90.72            0.00 to 11.61
   u_interp vcarry_q      0 to 2, 4 to 7   22       1 87.86            0.00 to 5.67
   u_interp vhalf_q       0 to 2, 4 to 7   11       1 85.00            0.00 to 2.70
   u_interp vlow_q        0 to 2, 4 to 7    6       1 82.13            0.00 to 1.35
   u_interp pred_q        0 to 2, 4 to 7   16       1 79.27            0.00 to 4.05
   u_blend  part_q        3                27       1 182.57           0.00 to 7.02
   u_blend  diff_q        3                42       1 179.77           0.00 to 11.07
   u_blend  in_q          3                21       1 176.96           0.00 to 5.40
   u_blend  intra_q       3                10       1 174.15 to 174.47 0.00 to 2.43
   u_intra  planar_pred_q 3                 1       1 171.34           0.00 to 0.00
   u_intra  pred_carry_q  3                 1       1 168.53           0.00 to 0.00
   u_intra  pred_q        3                26       1 165.08 to 166.37 0.00 to 6.75
   u_intra  planar_prod_q 3                 1       1 162.92           0.00 to 0.00
   u_intra  prod_q        3               121       2 157.36 to 160.11 0.00 to 27.00
   u_intra  constant_q    3                15       1 154.55           0.00 to 3.78
   u_intra  planar_tap_q  3                 1       1 151.74           0.00 to 0.00
   u_intra  tap_q         3                40       1 148.93           0.00 to 10.53
   u_intra  weight_q      3                28       1 146.12           0.00 to 7.29
   u_interp hcoef_q       3                38       1 116.69           0.00 to 9.99
   u_interp hfirst_q      3               252       3 110.70 to 114.70 0.00 to 27.00
   u_interp hsecond_q     3               126       2 106.70 to 108.70 0.00 to 27.00
   u_interp hthird_q      3                36       1 104.71           0.00 to 9.45
   u_interp hhigh_q       3                18       1 102.71           0.00 to 4.59
   u_interp hlow_q        3                 8       1 100.71           0.00 to 1.89
   u_interp hist_q        3               128       2 96.77 to 98.77   0.00 to 27.00
   u_interp vfirst_q      3               220       3 90.77 to 94.77   0.00 to 27.00
   u_interp vsecond_q     3                88       1 88.78            0.00 to 23.49
   u_interp vthird_q      3                44       1 86.78            0.00 to 11.61
   u_interp vcarry_q      3                22       1 84.78            0.00 to 5.67
   u_interp vhalf_q       3                11       1 82.78            0.00 to 2.70
   u_interp vlow_q        3                 6       1 80.84            0.00 to 1.35
   u_interp pred_q        3                16       1 78.84            0.00 to 4.05
   ======== ============= ============== ==== ======= ================ =======================

.. table:: Port registers

   ========== ========= ================ ================
   Port       Registers x (um)           y (um)
   ========== ========= ================ ================
   desc_data         92 1.19 to 2.54     128.52 to 151.74
   refw_data        244 166.10 to 216.00 202.23 to 204.66
   recon_data       160 325.73 to 327.08 116.37 to 156.60
   pred_data        160 325.73 to 327.08 50.22 to 90.72
   ========== ========= ================ ================

.. generated slice columns, end

8.4 Pins and Layers
-------------------

Pins follow the interface edges. West and east pins use M6 to cross the
macro blocks, north pins use M5 and M7, and clock, reset and scan pins enter
the logic region from the south. Signals use M1 to M7, and the supply mesh
uses M8 and M9. The pin positions are given in the integration notes
(Arvika-GPM Prediction Blender: Integration, section 3).

8.5 Spare Cells
---------------

A fix after tape-out changes metal only, so unused cells stand in the base
layers for it. They are spread so that a fix in any unit finds them nearby,
because the change that a later release will make is not known. The spares
come in groups, and every group holds the same cells in one row, a 5.724 um
run of 106 sites. The mix covers inversion and buffering in two strengths,
the two-input NAND and NOR, the AOI21 and OAI21 complex gates, an
exclusive-OR and one scan flip-flop of the type that the registers use
(``SDFHx1_ASAP7_75t_L``). The gates are RVT, the threshold of most of the
block's logic. A group adds 1.545 um2 of cells.

The groups follow a grid of 14 by 9 points over the core, at a pitch of
23.4 um in x and 22.7 um in y (a setting of 24 um divided evenly). Each
group takes the run of free sites within 15 um of its point that covers
the least logic of the global placement, and the nearest of those. A run is
free where no macro, tap, keep-out, lane slice register or port register
stands, so no spare takes a scripted site. A point with no free run within
15 um, inside a macro, gets no group. The sites of every row are then sampled
every micron, and wherever a sample lies more than 20 um from every group,
a further group is placed next to it. Every standard-cell site of the core,
the channels beside the macro blocks and the lane bands included, thus lies
within 20 um of a group.

Each group has its own tie-low cell (``TIELOx1_ASAP7_75t_R``) on net
``spare_gNNN_low``, which holds every data, scan and enable input of the
group low. Outputs are left open. The clock pin of the spare flip-flop is on
``clk`` and is built into the clock tree like any register. A metal fix then
joins only data pins, and the tree's skew and slew are signed off with the
flip-flop's load in place. A tied clock would need a new wire from a leaf of
the tree in the fix, and would change that leaf's timing after sign-off. In
R28 the 124 spare flip-flops add 0.4% to the clock tree's sinks.

Spares are named ``spare_gNNN_CELL_K`` (``spare_g012_nand2x1_1``), the tie
cells ``spare_gNNN_tie``, and a script finds them by the prefix ``spare_``
of the layout settings. No RTL instance starts with that prefix. The spare
cell stage runs between global placement and the scan stitch. It places the
spares fixed, before repair, legalization and the clock tree, which work
around them, and marks the gates, the tie cells and the tie nets don't-touch.
The flip-flops stay free of don't-touch, which the tree builder refuses. The
stitch leaves the spare flip-flops out of the chains. The spares count in the
starting utilization, which rises from 62.98% to 63.27% in R28.

In the final build of commit f03073b (R28) 119 of the 126 grid points have a
group, 5 groups were added for the sampled sites, and the farthest sampled
site lies 19.4 um from a group. The spare checks of the placed and the final
layout, which also sample the ends of the rows, read the same 19.4 um. The
124 groups hold 1,612 spares and 124 tie cells in 191.6 um2, and the spares
are 1.4% of the 112,808 synthesized cells. The mix and the groups are given
in the following tables, written by ``scripts/spare_table.py`` from
``spares.tsv`` of the build (``make doc-tables``).

.. generated spare cells, begin

.. table:: Spare cells by cell

   =================== ========== ============
   Cell                In a group In the block
   =================== ========== ============
   TIELOx1_ASAP7_75t_R          1          124
   INVx2_ASAP7_75t_R            2          248
   INVx4_ASAP7_75t_R            1          124
   BUFx2_ASAP7_75t_R            1          124
   BUFx4_ASAP7_75t_R            1          124
   NAND2x1_ASAP7_75t_R          2          248
   NOR2x1_ASAP7_75t_R           2          248
   AOI21x1_ASAP7_75t_R          1          124
   OAI21x1_ASAP7_75t_R          1          124
   XOR2x1_ASAP7_75t_R           1          124
   SDFHx1_ASAP7_75t_L           1          124
   Total                       14        1,736
   =================== ========== ============

.. table:: Spare cell groups

   ========== =============== ==========
   Group      West end x (um) Row y (um)
   ========== =============== ==========
   spare_g000          79.596      1.080
   spare_g001         271.620      1.080
   spare_g002         152.766      8.100
   spare_g003         104.274     11.340
   spare_g004          53.298     11.610
   spare_g005         220.374     11.880
   spare_g006         126.792     12.420
   spare_g007           9.936     12.690
   spare_g008          34.182     14.040
   spare_g009         197.046     14.040
   spare_g010         173.664     14.850
   spare_g011         245.376     14.850
   spare_g012         282.852     14.850
   spare_g013         313.956     14.850
   spare_g014          86.670     20.790
   spare_g015         273.942     31.050
   spare_g016          81.918     33.480
   spare_g017         276.912     33.750
   spare_g018           3.132     35.100
   spare_g019         148.932     35.370
   spare_g020         321.300     35.640
   spare_g021          90.666     36.720
   spare_g022         230.256     38.610
   spare_g023         122.256     39.150
   spare_g024         183.546     39.420
   spare_g025         228.204     39.420
   spare_g026         173.610     39.690
   spare_g027          30.996     42.660
   spare_g028         227.232     46.710
   spare_g029          84.294     50.220
   spare_g030         115.020     51.030
   spare_g031         230.256     52.650
   spare_g032         173.610     54.810
   spare_g033         276.912     55.620
   spare_g034           3.132     57.780
   spare_g035          32.940     57.780
   spare_g036         122.256     58.320
   spare_g037         320.652     58.320
   spare_g038         183.546     58.860
   spare_g039         146.016     61.560
   spare_g040         273.942     66.420
   spare_g041         183.546     76.410
   spare_g042         119.340     76.680
   spare_g043         320.652     77.220
   spare_g044          87.750     78.030
   spare_g045         230.256     79.380
   spare_g046         115.020     79.650
   spare_g047         276.912     80.190
   spare_g048           3.132     80.460
   spare_g049          32.940     80.460
   spare_g050         273.942     80.460
   spare_g051         228.528     81.810
   spare_g052         173.664     86.400
   spare_g053         149.148     91.530
   spare_g054          90.234     94.770
   spare_g055         273.942     94.770
   spare_g056         276.912     97.470
   spare_g057         130.356    100.170
   spare_g058           3.132    102.870
   spare_g059         230.256    104.220
   spare_g060         310.392    104.490
   spare_g061         170.748    105.570
   spare_g062         227.880    106.380
   spare_g063         182.574    106.920
   spare_g064          30.024    111.510
   spare_g065         101.736    113.130
   spare_g066          76.626    113.940
   spare_g067         152.820    114.210
   spare_g068         102.924    116.370
   spare_g069         148.932    119.070
   spare_g070         183.546    123.660
   spare_g071           3.132    125.550
   spare_g072          32.940    125.550
   spare_g073         303.696    125.550
   spare_g074         125.550    126.090
   spare_g075         273.942    127.710
   spare_g076         313.956    127.710
   spare_g077         230.148    127.980
   spare_g078         230.256    130.140
   spare_g079          84.726    135.540
   spare_g080         163.998    136.890
   spare_g081         115.884    142.020
   spare_g082         163.566    142.290
   spare_g083         115.020    142.830
   spare_g084         166.482    143.370
   spare_g085         145.692    143.910
   spare_g086          82.134    145.530
   spare_g087         182.466    145.530
   spare_g088          32.940    148.230
   spare_g089         227.232    148.230
   spare_g090         273.942    148.230
   spare_g091         311.904    148.230
   spare_g092         230.256    148.500
   spare_g093           3.132    148.770
   spare_g094         303.696    152.010
   spare_g095         146.016    159.300
   spare_g096         120.096    161.190
   spare_g097         229.176    167.940
   spare_g098           3.132    170.910
   spare_g099          32.940    170.910
   spare_g100          80.082    170.910
   spare_g101         230.256    170.910
   spare_g102         273.942    170.910
   spare_g103         303.696    171.180
   spare_g104         115.020    171.450
   spare_g105         311.148    173.070
   spare_g106         164.970    173.610
   spare_g107         183.546    174.690
   spare_g108         169.128    179.280
   spare_g109         135.540    183.600
   spare_g110         171.828    187.110
   spare_g111         198.774    189.540
   spare_g112         142.938    192.240
   spare_g113           9.936    193.590
   spare_g114          33.318    193.590
   spare_g115         126.900    193.590
   spare_g116         291.924    193.590
   spare_g117          50.058    193.860
   spare_g118         265.086    194.670
   spare_g119         312.390    196.020
   spare_g120         250.884    198.450
   spare_g121         220.158    199.800
   spare_g122         104.706    202.770
   spare_g123          83.808    204.660
   ========== =============== ==========

.. generated spare cells, end

8.6 Floorplan Scripts
---------------------

The floorplan is made by the scripts in the following table. Each runs as a
stage of the flow and reads the database of the stage before it.

.. table:: Floorplan scripts

   ========================== ================ ========================== ===================================
   Script                     Make target      Reads                      Writes into the build
   ========================== ================ ========================== ===================================
   flow/floorplan.py          floorplan        synthesized netlist, LEFs  floorplan.tcl, floorplan.json
   flow/floorplan.tcl         floorplan        netlist, floorplan.tcl     2_1_floorplan.odb, scan flip-flops
   flow/macros.tcl            macros           2_1_floorplan.odb          2_2_macros.odb
   flow/keepout.tcl           (macros)         sourced by macros.tcl      keep-out blockage and obstructions
   flow/pins.tcl              pins             2_2_macros.odb             2_3_pins.odb
   flow/slices.tcl            slices           2_5_grid.odb               3_1_slices.odb, slices.tsv
   flow/global_place.tcl      global-place     3_1_slices.odb             3_2_global_place.odb
   flow/spares.tcl (survey)   spares           3_2_global_place.odb       spares_survey.tsv
   flow/spares.py             spares           spares_survey.tsv          spares_insert.tcl, spares.tsv
   flow/spares.tcl (insert)   spares           3_2_global_place.odb       3_3_spares.odb
   scripts/check_floorplan.py check-floorplan  3_place.def, slices.tsv    check report
   scripts/check_layout.py    check-layout     6_final.def, slices.tsv    check report
   ========================== ================ ========================== ===================================

The scripts list no instance by name. They find their objects by query, so
they follow a change of widths or of ``LANES`` as long as the RTL keeps its
instance names.

- ``floorplan.py`` counts the instances of the flat synthesized netlist by
  master and takes each master's size from the kit's LEF, with the macros
  told apart by their LEF class (BLOCK). It stops on a netlist of more than
  one module or a master without a size.
- ``macros.tcl`` takes every block instance and reads its owner and bank
  from its name (``u_refwin.u_bank3.u_macro``, whatever generate scopes lie
  between). It stops unless it finds 9, 6, 2 and 2 macros of ``u_refwin``,
  ``u_interbuf``, ``u_neighbor`` and ``u_weight``. Column positions count
  from the core edges with the channel widths of the settings.
- ``keepout.tcl`` computes the keep-out from the die size and the settings.
- ``pins.tcl`` takes the signal ports by interface prefix, handshake first
  and then the data bits in order, and finds the logic region from the inner
  edges of the two macro blocks. It stops if a signal port has no place.
- ``slices.tcl`` takes as lane registers the scan flip-flops named
  ``UNIT.….g_lane[K].u_lane.STAGE_q[…]`` of the units that the settings list
  (``u_interp``, ``u_intra``, ``u_blend``). It orders each unit's stages
  from the netlist of the first lane, where a stage follows every stage whose
  outputs reach its inputs through logic alone. The bands' free width comes
  from the macro blocks' inner edges and the keep-out blockage. Port
  registers are the skid buffers' data registers
  (``u_desc_skid.main_data_q[5]`` and the like), matched to the pin of the
  same bit. It stops if it finds no lane register, or if a register finds no
  free site within 40 sites of its column or 40 rows of its pin.
- ``spares.tcl`` and ``spares.py`` take the spare mix, the grid pitch, the
  reach and the search distance from the settings. The survey lists the
  rows, every fixed instance, the hard blockages and the masters' sizes, and
  ``spares.py`` writes the insertion commands and ``spares.tsv`` (name, cell,
  x, y, group). It stops if a master is missing, if a sampled site stays
  beyond the reach, or if a survey line cannot be read.

The make targets redo a stage, and the stages before it, only when one of
their input files has changed. A single stage script runs alone on an
existing build with ``make run-script SCRIPT=flow/slices.tcl`` (and
``BUILD=`` for another build folder). It reads the previous stage's database
from the build folder and writes its own there, and ``slices.tcl`` also
rewrites ``slices.tsv``. The slices stage run this way on a copy of the
final build's ``2_5_grid.odb`` (commit 8f7387e) wrote a ``slices.tsv``
identical to the flow's, with the same 10,872 lane and 656 port registers.

8.7 Floorplan Checks
--------------------

``scripts/check_floorplan.py`` holds the placed layout to the floorplan and
scan targets (``make check-floorplan``, on ``3_place.def``), and
``scripts/check_layout.py`` runs the same checks on the routed layout and
adds the SLVT share (``make check-layout``, on ``6_final.def``). Both read
the DEF, the layout settings, ``floorplan.json`` and ``slices.tsv`` of the
build. Their checks are listed in the following table.

.. table:: Floorplan checks

   ============ ======================================================================
   Check        Rule
   ============ ======================================================================
   utilization  starting utilization, spare cells included, within 0.5% of 63%
   outline      die as the floorplan computed it, aspect 1.59 to 1.61
   macros       19 macros, each R0 or MY
   keepout      no cell overlaps the keep-out
   blockages    placement and M1 to M5 blockages cover the keep-out
   keepout_m1m5 no wire or via on M1 to M5 over the keep-out
   pins         every signal port on its interface edge and layer, buses in bit order
   port_regs    every skid data register within 20 um (x plus y) of its pin
   layers       signal layers within M1 to M7, supply mesh drawn on M8 and M9
   scan_cells   every flip-flop a scan flip-flop
   chains       16 chains from scan_in to scan_out, every flip-flop once, near-equal
   slices       every register of slices.tsv within 1 um of its site
   spares       every spare of spares.tsv fixed on its place, inputs on its group's tie cell,
                outputs open, every row site within 20 um of a group
   slvt         at most 28% of the logic cells SLVT (routed layout only)
   ============ ======================================================================

The slice check after routing reads ``slices.tsv`` line by line (instance,
x, y) and looks up the DEF component of the same name, with the escapes
taken out. It fails when the component is missing or unplaced, or when its
placed corner differs from the recorded site by more than 1 um in x or in y.
The registers stay FIRM from the slices stage on, so placement, the clock
tree, timing repair and the ECO do not move them. On the final DEF of
commit f03073b (R28) all 11,528 registers of ``slices.tsv`` (10,872 lane and
656 port registers) pass the check, each standing exactly on its site, and
the farthest port register (``u_refw_skid.skid_data_q[98]``) stands 6.1 um
from its pin (``refw_data[98]``), as the flow's check of that build
reported.

8.8 Base Layers
---------------

A change that follows a release starts from the release's placed and routed
layout (its base layers) and changes the RTL. The release's layout must then
be rebuilt from the committed files, although ``rtl/`` no longer holds the
release's RTL. ``make finish BASE_COMMIT=<commit>`` does this by synthesizing
the sources that the base commit holds instead of the working tree's. The
sources are taken from git (``git archive``) into
``build/gpm_blender/base_source``, and the file list is rewritten there with
its paths pointing into that folder. ``synth.v`` then depends on the base
commit's id, which a stamp of the netlist's source records, and not on the
working tree. The stamp also remakes ``synth.v`` when the switch is set or
cleared. The inputs of the base build come from the places in the following
table.

.. table:: Inputs of the base build

   ======================================= ==================================
   Input                                   Taken from
   ======================================= ==================================
   ``rtl/`` with ``rtl/files.f``           base commit
   ``constraints/gpm_blender.sdc``         base commit, for synthesis and
                                           every layout stage
   synthesis script (``tools/``)           base commit
   layout scripts and settings (``flow/``) working tree
   make files, cell exclusions, kit        working tree and installation
   tool versions                           installation
   ======================================= ==================================

Synthesis reads the constraints in mode ``func`` only, but the layout stages
also read mode ``shift`` (the hold repair of the ECO stage) and the flow's
own mode ``place``. The constraints therefore come from the base commit for
every stage. A later change of the working tree's constraints, in mode
``shift`` or for new ports, then leaves the base layout as released. The
inputs taken from the working tree and the installation must be as released,
and ``tools/README.rst`` gives the tool versions.

The base commit must be present in the clone. In a shallow clone it is
missing, and the build then stops before synthesis with
``base: commit c66ec8f is not in this clone``. It never falls back to the
working tree's sources. ``git fetch --unshallow`` mends such a clone.

The base commit of a release is ``BASE_RELEASE`` in ``flow/flow.mk``.
Release 1.4 keeps the RTL and the synthesis script of release 1.3 and
changes the constraints in mode ``shift`` only, so its base is commit c66ec8f,
the commit of that change. At every
release ``make base-check`` must pass. It fails unless ``rtl/``,
``constraints/gpm_blender.sdc`` and ``tools/synth.tcl`` in the working tree
equal those of ``BASE_RELEASE`` (or of ``BASE_COMMIT``, where given). Where a
release changes any of them, ``BASE_RELEASE`` is set to the last commit that
changed them, because a commit cannot name its own id.

Commit f03073b changed how the layout stages read the modes (a mode switch
now removes the case analysis of the previous mode), so the working tree's
layout scripts no longer build the layout of release 1.4. Its base layout is
rebuilt from a checkout of commit ff1f3e6, the last commit with its layout
scripts, by ``make finish BASE_COMMIT=c66ec8f``.

The base of commit 6a50329 was built twice from clean clones. The first
build ran ``make finish`` and then ``make base-check``, which passed. The
second changed ``rtl/`` first (the blend lane's rounding offset from 64 to
63, committed in the clone) and then ran ``make finish BASE_COMMIT=c66ec8f``.
The following table gives the leading digits of the sha256 of the results of
both builds and of the build of sign-off run R22.

.. table:: Base layout from the working tree and from the base commit

   ============ ================ ================ ================
   File         Working tree     Base commit      Run R22
   ============ ================ ================ ================
   synth.v      17d58af153c0     17d58af153c0     17d58af153c0
   3_place.def  6ab26c2a37a7     6ab26c2a37a7     6ab26c2a37a7
   6_final.def  3d83cdd7b41f     3d83cdd7b41f     3d83cdd7b41f
   6_final.gds  a76d890e947c     a76d890e947c     a76d890e947c
   ============ ================ ================ ================

The netlists and layouts are the same, byte for byte. In the second clone
``make base-check BASE_COMMIT=c66ec8f`` failed and named
``rtl/gpm_blend_lane.sv``. In a clone of depth 1,
``make synth BASE_COMMIT=c66ec8f`` stopped with the message above and wrote
no ``synth.v``.

9 Power Grid
============

The grid has M1 and M2 rails, M5 straps over the macros to reach their M4
pins, and a mesh on M8 and M9. The static drop is held to 2% per rail at the
slow corner (12.6 mV at 0.63 V), with 4 mW for each 256x128 macro and 2 mW for
each 256x64 macro (68 mW in all) plus the logic's power from the workload.
The mesh pitch is set in the power-grid script from that budget, and the run
record gives the drop measured by sign-off.

10 Verification
===============

The reference model (``model/gpm_model.py``) computes every predicted sample,
the chosen vector of each unit and the beat streams of every port from the
interface's rules, and writes the testbench's inputs and expected outputs
into ``tests/cases/``. The self-checking testbench (``tb/``) is written from
the interface alone. It checks every output beat against the model and covers
every unit shape, partitions, blend width codes, reserved codes, configuration
changes, stalls on every interface, window-bank conflicts, late neighbors,
reset alone in mid-traffic with an access in the first cycle after it, and the
sustained workload that prints ``FIGURE cu64_cycles``. The run list is in the
testbench's README, and the design review table names the run for each
finding.

11 Lane Count and Size
======================

11.1 Lane Count
---------------

``LANES`` is 8. Strips and buffer words stay eight samples wide for every
lane count, so 5 to 7 lanes need two passes per strip row as 4 lanes do and
would miss the 2,400-cycle target (4,012 cycles, run record R29). The
80,000-cell figure is an estimate, not a limit. The first synthesis gave
100,045 cells (run record R01, First Synthesis and Lane Count), and the
timing work took the frozen RTL to 113,511 cells (R12). Packing six one-bit
register arrays of the search and intra units (run record R16, Register
Comparison of the Search and Intra Units) brought the RTL to 112,623 cells
in the build of commit d9b902f. The RTL of commit f03073b has 112,808 cells
(R28), still a little above the sign-off's stated capacity of about 110,000
cells on one level. Fewer lanes would miss the latency target, so 8 lanes
are kept, and the full sign-off runs at four jobs.

11.2 Size by Unit
-----------------

The cells and registers of each unit, planned and synthesized, are given in
the following table. The planned figures are the plan's first estimates at 8
lanes. The synthesized figures count the standard cells of the synthesized
netlist of the final build of commit f03073b (R28), without the 19 SRAM
macros. The table is generated by ``scripts/unit_size.py`` from that netlist
with ``make doc-tables``.

A register or clock gate keeps the instance name of its RTL scope
(``u_sad.diff_q[3][2][5]``, for example) and is counted with that unit.
Synthesis names every other logic cell anew, so the script counts such a
cell with the one unit whose registers, clock gates or macros its outputs
reach, or else with the one unit whose registers drive its inputs. The port
ties are the buffers that hold ``scan_out`` low until layout stitches the
chains. Each input skid buffer is counted with the unit that it feeds, and
the output buffer with the neighbor lines and output. The logic of several units is the two tie cells and the few gates
whose inputs and outputs both belong to more than one unit.

.. generated unit size, begin

.. table:: Cells and registers by unit, planned and synthesized

   ======================= ================================== ======= ======= =========
   Unit                    Instances                          Planned   Cells Registers
   ======================= ================================== ======= ======= =========
   Descriptor intake       u_intake, u_desc_skid                1,500     737       201
   Unit control            u_control                            3,000     719       226
   Reference windows       u_refwin, u_refw_skid                7,000   5,691     1,253
   Template SAD engine     u_sad                               12,000  21,643     6,933
   Interpolation lanes     u_interp                            28,000  27,679     8,893
   Inter-prediction buffer u_interbuf                          macros   1,320       276
   Intra lanes             u_intra                             18,000  45,184     9,601
   Weight generation       u_weight                             2,500   3,342       821
   Blend lanes             u_blend                              3,200   4,111     1,154
   Neighbor lines, output  u_neighbor, u_recon_skid, u_output   2,800   2,333       577
   Reset tree              u_reset                               none      18        16
   Port ties                                                               16         0
   Logic of several units                                                  15         0
   Total                                                       78,000 112,808    29,951
   ======================= ================================== ======= ======= =========

.. generated unit size, end

The totals are the 112,808 cells and 29,951 registers that sign-off R28
reads from the same netlist. The synthesis report of the build gives 112,827
cells, because it counts the macros too. The block is 34,808 cells above the
plan's sum, and the intra lanes and the SAD engine account for 36,827 of
them. The causes of the large differences follow. The figures by scope and
register group come from the same script (``--detail UNIT``).

- Intra lanes, 2.5 times the estimate. The plan counted the 129-sample
  reference shifter and the eight lanes, which take 8,647 and 11,848 cells.
  The rest is the reference capture, which the estimate left out. Chroma
  beats that arrive before their component is served wait in a store of 34
  return beats held in registers (2,720 flip-flops) and are replayed from it
  in return order. The window writes place each returned sample, project the
  side references of the negative angles and substitute the unavailable
  ones, and the projection forms nine candidate steps a cycle. A beat
  sequencer and an output queue of eight beats (640 flip-flops) complete the
  unit. The second timing round added register copies of wide controls, so
  that each consumer reads a copy of its own, and carry-save lane sums (run
  record R09, Second Timing Round, RTL Freeze).
- SAD engine, 1.8 times the estimate. The engine keeps two sets of 17
  candidate accumulators (852 flip-flops), because on the left template one
  window row serves two candidate rows, which R01 names as a cause of the
  first count. The timing passes registered the difference of every
  candidate and lane (1,360 flip-flops) and split the pair, lane and row sums
  at bit 7 with their carries held (run records R07 and R09). A copy of the
  template for each group of candidates (320 flip-flops) and two copies of
  the window row (400) cut the fanout into the 17 adders. The left template
  buffer holds two blocks of eight rows by four columns (640).
- Inter-prediction buffer, 1,320 cells where the plan counted only macros.
  Writes are registered with their bank beside the macros (128 data
  flip-flops), so that the bank decode stays out of the macro pin paths, and
  the read data is registered after the six-way bank select (128), as the
  timing passes required (R02 and R09).
- Weight generation, 34% above the estimate. The setup of a unit's mask
  takes seven registered stages, split for timing in R09, and the mask
  macros' data and addresses are registered at their pins (R07).
- Blend lanes, 28% above the estimate. Each lane has five registers in four
  stages (896 flip-flops in all), one stage added in R09. The unit carries
  each read's operation through the three cycles of the inter-prediction
  buffer's read (123 flip-flops), so that a refused read can be issued again
  (interface document, section 7).
- Unit control, intake, reference windows, neighbor lines and output, below
  their estimates. The control holds two unit contexts (98 flip-flops) and a
  few flags for each step, while the search, interpolation, intra and blend
  units each sequence their own step. The reference windows hold their write
  queue, bank words and aligned rows (866 flip-flops) in 81% of their
  estimate.
- Reset tree, not estimated. It has a register for each early user and each
  unit (16), because one register's net took 430 to 500 ps of buffers to the
  far units (R09).

The interpolation lanes came out 1.1% below their estimate.
