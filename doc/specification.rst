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

The block is built from the units in the following table. The cell figures
are the plan's first estimates at 8 lanes and are replaced by synthesized
counts in the run record.

.. table:: Units

   ======================= ====================== ============================================ =======
   Unit                    Module                 Function                                     Cells
   ======================= ====================== ============================================ =======
   Descriptor intake       gpm_intake             packet decode, configuration, queue of two   1,500
   Unit control            gpm_control            sequencing, window and slot ownership        3,000
   Reference windows       gpm_refwin             write packing, banks, bank select, aligner   7,000
   Template SAD engine     gpm_sad                17 candidates by LANES samples a cycle       12,000
   Interpolation lanes     gpm_interp             8-tap luma, 4-tap chroma, separable          28,000
   Inter-prediction buffer gpm_interbuf           two unit slots of 768 words                  (macros)
   Intra lanes             gpm_intra              129-sample window, planar, DC, angular       18,000
   Weight generation       gpm_weight_gen         luma weight mask, sixteen weights a cycle    2,500
   Blend lanes             gpm_blend              weights 0 to 8, shift of 7, clip             3,200
   Neighbor lines, output  gpm_neighbor, output   return tagging, template reads, output       2,800
   ======================= ====================== ============================================ =======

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
current unit's blend. The return port holds ``recon_ready`` low while the
intra side still serves the previous unit.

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

At 4 lanes the search and the interpolation take twice as long, about 4,250
cycles.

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
stages. The second stage clears the skid buffers, every ready and
``pred_valid``, and the third stage resets the rest of the block one cycle
later, so no port transfers while the logic behind it is in reset. Every
clock gate is open while reset is asserted, because the wrapper ORs the reset
into the enable, and handshake and valid flip-flops are on the ungated clock.
Reset therefore reaches every control register from any start state. The
edge-by-edge sequence and the minimum length of 4 cycles are given in the
interface document, section 8. The minimum covers the three tree stages and
the one-cycle SRAM read that may be in flight.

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

The outline is a 1.6:1 rectangle whose core holds cells and macros at 63%
utilization. The plan's figures give the following sizes.

.. table:: Outline derivation (plan estimate)

   ============================ ============ ==========================================
   Quantity                     Value        Basis
   ============================ ============ ==========================================
   Macro area                   23,876 um2   15 x 16.72 x 84 plus 4 x 16.72 x 42
   Cell area                    11,000 um2   plan estimate, replaced by synthesis
   Core area                    55,360 um2   (cells + macros) / 0.63
   Core width x height          298 x 186 um width = 1.6 x height
   Height left by two macros    18 um        186 - 2 x 84
   ============================ ============ ==========================================

The floorplan script computes the outline from the synthesized cell area and
writes the numbers into the build. The inter-prediction buffer's six macros
form a west block of three columns of two. The window's nine macros, the
neighbor lines and the weight masks form an east block of five and a half
columns. Macros are R0 or MY only, because their M4 pins must leave sideways,
and stand back to back or facing a shared pin channel. Each block keeps a
channel of about 10 um along its die edge for the port registers.

The logic region between the blocks is about 100 um wide and holds the
keep-out (25 by 25 um, centered at 40% of the width and 55% of the height)
near its center. The lanes are horizontal bands stacked north to south, each
about 19 um high. The band that meets the keep-out is made tall enough to
hold it whole and parts around it, where its interpolation columns begin, so
that no other band is cut by it. A band's
interpolation input and its intra and blend stages lie at the east end beside
the window block and the output, and its vertical filter and buffer writes
lie at the west end. The aligner, the SAD engine and the intra reference
store form a vertical spine beside the window block. The intake and control
lie at the north-west of the logic region.

Lane datapath registers are placed by script in bit-ordered columns, each a
pipeline register with bit 0 at the band's south edge, and are fixed before
global placement. After routing each must be within 1 um of its site. Pins
follow the interface edges. West and east pins use M6 to cross the macro
blocks, north pins use M5 or M7, and clock, reset and scan pins enter the
logic region from the south. Signals use M1 to M7. The keep-out has no cells,
rails or wires on M1 to M5.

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

11 Lane Count
=============

``LANES`` is 8. Strips and buffer words stay eight samples wide for every lane
count, so 5 to 7 lanes need two passes per strip row as 4 lanes do and would
miss the 2,400-cycle target by about 40%. The 80,000-cell figure is an
estimate, not a limit. The first synthesis gave 100,045 cells, and the timing
work took the frozen RTL to 113,530, a little above the sign-off's stated
capacity of about 110,000 cells on one level. Fewer lanes would miss the
latency target, so 8 lanes are kept, and the full sign-off runs at four jobs.
The counts are recorded in the run records.
