.. ============================================================================
.. interface.rst : ports, packets and ordering rules of gpm_blender
.. ============================================================================

========================================
Arvika-GPM Prediction Blender: Interface
========================================

1 Ports
=======

The block has one clock and four valid/ready interfaces. A beat transfers at
a rising edge of ``clk`` at which both valid and ready are high. A source that
raises valid holds it, and holds its data unchanged, until the beat transfers.
While ``rst_n`` is low a source may drop valid at any edge. No valid depends
on the ready of its own interface. Every input interface lands in a two-entry
skid buffer, so each ready is the output of a flip-flop. With no unit in
flight and no beat waiting, every ready is high. The ports are listed in the
following table.

.. table:: Ports of ``gpm_blender``

   ============== ===== ===== ====== =============================================
   Port           Dir   Width Edge   Function
   ============== ===== ===== ====== =============================================
   clk            in    1     south  core clock, 680 ps (5 ns in scan shift)
   rst_n          in    1     south  synchronous reset, active low
   desc_valid     in    1     west   descriptor beat offered
   desc_ready     out   1     west   descriptor beat accepted
   desc_data      in    64    west   unit descriptor or configuration packet
   refw_valid     in    1     north  window beat offered
   refw_ready     out   1     north  window beat accepted
   refw_data      in    128   north  twelve window samples and beat flags
   recon_valid    in    1     east   return beat offered
   recon_ready    out   1     east   return beat accepted
   recon_data     in    80    east   eight reconstructed samples
   pred_valid     out   1     east   prediction beat offered
   pred_ready     in    1     east   prediction beat accepted
   pred_data      out   80    east   eight predicted samples
   scan_en        in    1     south  scan shift enable and clock-gate test enable
   scan_in        in    16    south  scan chain inputs
   scan_out       out   16    south  scan chain outputs (tied low in the RTL)
   ============== ===== ===== ====== =============================================

Samples are unsigned 10-bit values. In every 80-bit and 120-bit sample field,
sample 0 occupies the lowest ten bits and sample ``k`` occupies bits
``10k+9`` to ``10k``.

2 Descriptor Port
=================

2.1 Packet types
----------------

Bits 1:0 of ``desc_data`` give the packet type. Type 0 is a unit descriptor
and type 1 a configuration packet. Types 2 and 3 are accepted and have no
effect. Packets are taken in order. A configuration packet applies to every
unit whose descriptor is accepted after it, and never to a unit accepted
before it, whatever stage that unit has reached.

2.2 Unit descriptor
-------------------

The fields of a unit descriptor are listed in the following table. Bits that
the table does not name are reserved and ignored.

.. table:: Unit descriptor (type 0)

   ======= ================ ===================================================
   Bits    Field            Meaning
   ======= ================ ===================================================
   1:0     type             0
   3:2     width_code       unit width: 0 = 8, 1 = 16, 2 = 32, 3 = 64 luma samples
   5:4     height_code      unit height, coded as width_code
   11:6    partition        geometric partition index, 0 to 63
   14:12   blend_code       blend width: 0 = 1/2, 1 = 1, 2 = 2, 3 = 4, 4 = 8 samples
   15      intra_part       partition that is intra: 0 or 1 (the other is inter)
   22:16   intra_mode       0 planar, 1 DC, 2 to 66 angular
   26:23   frac_x           horizontal vector fraction, 1/16 luma sample
   30:27   frac_y           vertical vector fraction, 1/16 luma sample
   31      parity_x         bit 0 of the horizontal integer vector
   32      parity_y         bit 0 of the vertical integer vector
   33      window           reference window that the unit reads, 0 or 1
   34      above_avail      the four rows above the unit are available
   35      left_avail       the four columns left of the unit are available
   40:36   above_right      available above-right run, in units of four luma samples
   45:41   below_left       available below-left run, in units of four luma samples
   ======= ================ ===================================================

The reserved codes have the following outcomes. A ``blend_code`` of 5, 6 or
7 acts as code 3. An ``intra_mode`` of 67 to 127 acts as planar (0). An
``above_right`` larger than ``W/4`` acts as ``W/4``, and a ``below_left``
larger than ``H/4`` acts as ``H/4``. ``above_right`` acts as 0 when
``above_avail`` is 0, and ``below_left`` acts as 0 when ``left_avail`` is 0.
The return port carries exactly the samples that these effective values
select.

2.3 Configuration packet
------------------------

.. table:: Configuration packet (type 1)

   ======= ================ ===================================================
   Bits    Field            Meaning
   ======= ================ ===================================================
   1:0     type             1
   5:2     search_range     search range R in integer luma samples, 0 to 8
   6       search_enable    1 enables the template search
   ======= ================ ===================================================

Bits 63:7 are reserved and ignored. A ``search_range`` of 9 to 15 acts as 8.
After reset the configuration is a range of 8 with the search enabled.

3 Reference Window Port
=======================

3.1 Window beat
---------------

.. table:: Window beat

   ======== =========== ======================================================
   Bits     Field       Meaning
   ======== =========== ======================================================
   119:0    samples     twelve samples, sample 0 lowest
   120      window      window written, 0 or 1
   121      first       first beat of a window
   127:122  reserved    ignored
   ======== =========== ======================================================

A window is written in 1,152 beats in raster order. Beats 0 to 767 are the
luma rows 0 to 95, eight beats a row, with beat ``8r + c`` holding luma
samples ``12c`` to ``12c + 11`` of row ``r``. Beats 768 to 959 are the Cb rows
0 to 47 and beats 960 to 1,151 the Cr rows 0 to 47, four beats a row. Sample
``(x, y)`` of the luma window is the reference picture's luma sample at the
unit's unrefined integer position plus ``(x - 12, y - 12)``. Sample ``(x, y)``
of a chroma window is the chroma sample at the unit's unrefined integer
chroma position plus ``(x - 6, y - 6)``, where the unrefined integer chroma
position is the luma integer vector shifted right by one (floor).

3.2 Write sequence
------------------

A beat with ``first`` set starts a write of the window that its ``window``
bit selects, and the following 1,151 beats complete it. The ``window`` bit of
those beats is ignored. A beat with ``first`` set in the middle of a write
starts the write again. A beat without ``first`` that is not part of a write
is accepted and discarded. This holds after reset, so a write that reset cut
off is never completed by its remaining beats.

A window is complete when its last beat has been written. A complete window is
held until a unit that selects it has finished its interpolation, and is then
empty. Each window write therefore serves exactly one unit. A first beat for
a window that is held, or that a unit is reading, waits in the port's skid
buffer, which takes it and one more beat before ``refw_ready`` falls, until
the window is empty. A unit whose window is not complete waits for it.

4 Return Port
=============

4.1 Beat groups
---------------

For each unit the return port carries the unit's reconstructed neighbors in
groups. Every group starts a new beat, sample 0 of the group is sample 0 of
its first beat, and the unused samples of a group's last beat are ignored.
The groups of one unit follow in the order of the following table. A group
whose length is zero is not sent. In the table ``W`` and ``H`` are the luma
width and height, ``A`` and ``L`` are ``above_avail`` and ``left_avail``, and
``AR`` and ``BL`` are the effective ``above_right`` and ``below_left``.

.. table:: Return groups of one unit

   ===== ========================================= =========== ============
   Order Samples                                   Length      Sent when
   ===== ========================================= =========== ============
   1-4   luma rows -1, -2, -3, -4, x = 0..W-1      W each      A
   5-8   luma columns -1, -2, -3, -4, y = 0..H-1   H each      L
   9     luma corner (-1, -1)                      1           A and L
   10    luma above-right, row -1, x = W..         4 AR        A and AR > 0
   11    luma below-left, column -1, y = H..       4 BL        L and BL > 0
   12    Cb row -1, x = 0..W/2-1                   W/2         A
   13    Cb column -1, y = 0..H/2-1                H/2         L
   14    Cb corner                                 1           A and L
   15    Cb above-right, row -1, x = W/2..         2 AR        A and AR > 0
   16    Cb below-left, column -1, y = H/2..       2 BL        L and BL > 0
   17-21 Cr, as groups 12 to 16                    as 12 to 16 as 12 to 16
   ===== ========================================= =========== ============

A group of ``n`` samples takes ``ceil(n/8)`` beats. A 64x64 unit with every
neighbor available takes 81 luma beats and 17 beats for each chroma
component, 115 beats in all. A 16x8 unit with ``AR`` = 1 and no left
neighbor takes 8 luma row beats and one above-right beat, then for each chroma
component one row beat and one above-right beat (2 samples), 13 beats in all.

4.2 Acceptance
--------------

Beats are assigned to units in order. Up to two beats (the skid buffer) can
be taken before their unit's descriptor is accepted or while the intra side
still serves the previous unit. Further beats wait with ``recon_ready`` low.
``pred_ready`` must never wait on ``recon_ready`` or on a return beat being
accepted, because the block holds ``recon_ready`` low while its prediction
output is stalled.

After a reset the return stream restarts with the first unit whose
descriptor is accepted after the reset. The residual adder must therefore
drop every return beat that it was offering when the reset was asserted. The
port carries no marker, so a beat left over from before the reset would be
taken as the next unit's neighbor.

5 Prediction Port
=================

The predicted samples of a unit leave in column strips, luma first, then Cb,
then Cr. A luma strip is eight samples wide and a chroma strip is eight
samples wide, or four for a unit 8 wide. Strips go left to right, and rows go
top to bottom within a strip. A beat carries eight samples of one strip row
(sample ``k`` at column ``8s + k`` of strip ``s``). A beat of a four-wide
chroma strip carries rows ``2k`` (samples 0 to 3) and ``2k + 1`` (samples 4
to 7). A unit therefore takes ``3WH/16`` beats, 12 for 8x8 and 768 for 64x64.
The order does not depend on ``LANES``. The port carries no unit boundary,
since the sink counts beats from the descriptors.

6 Prediction
============

6.1 Standard tables
-------------------

The filter and partition tables are those of ITU-T H.266 (Versatile Video
Coding): the luma interpolation filter of section 8.5.6.3.2 (Table 27,
1/16-sample positions), the chroma interpolation filter of section 8.5.6.3.4
(Table 33, 1/32-sample positions), the intra interpolation filter fC of
section 8.4.5.2.13, the intra prediction angles of Table 24, the partition
table of Table 36 and the displacement table disLut of section 8.5.7.2. The
model (``model/gpm_model.py``) carries them as typed tables.

6.2 Template search
-------------------

The luma template of a unit is its returned rows -1 to -4 (when ``A``) and
columns -1 to -4 (when ``L``). For a candidate ``(dx, dy)`` the cost is the
sum of absolute differences between each template sample at ``(x, y)`` and
the luma window sample at ``(12 + dx + x, 12 + dy + y)``, over the parts of
the template that are available. Unavailable neighbors are never substituted
into the template.

With the search enabled, a range ``R`` above 0 and at least one template part
available, the candidates are evaluated in this order: ``(0, 0)`` first, then
``dy`` from ``-R`` to ``R`` and, within each, ``dx`` from ``-R`` to ``R``. A
candidate replaces the best one only when its cost is strictly lower, so ties
go to the earlier candidate. Otherwise the refined displacement is ``(0, 0)``.
The refined vector is the descriptor's vector plus the displacement in whole
luma samples.

6.3 Inter prediction
--------------------

For luma sample ``(x, y)`` of the unit, with ``fx`` and ``fy`` the descriptor
fractions and ``R`` the luma window::

   t(n) = ( sum_i fL[fx][i] * R(12 + dx + x + i - 3, 12 + dy + y + n - 3) ) >> 2,  n = 0..7
   P    = ( sum_n fL[fy][n] * t(n) ) >> 6

For chroma sample ``(x, y)``, with ``px`` and ``py`` the parity bits::

   cx = 6 + ((px + dx) >> 1),  cfx = 16 * ((px + dx) & 1) + fx
   cy = 6 + ((py + dy) >> 1),  cfy = 16 * ((py + dy) & 1) + fy
   t(n) = ( sum_i fC[cfx][i] * C(cx + x + i - 1, cy + y + n - 1) ) >> 2,  n = 0..3
   P    = ( sum_n fC[cfy][n] * t(n) ) >> 6

Shifts are arithmetic (floor). Because phase 0 of both filters is a single tap
of 64, this form equals the standard's one- and zero-dimensional cases. ``P``
lies between -16,880 and 33,247, so the inter-prediction buffer stores
``P - 8192`` as a 16-bit signed value, eight to a 128-bit word.

6.4 Intra prediction
--------------------

Intra prediction runs for each component on a block of ``w x h`` samples
(``W x H`` for luma, ``W/2 x H/2`` for chroma). The neighbors are
``p(x, -1)`` for ``x = -1 .. 2w-1`` and ``p(-1, y)`` for ``y = 0 .. 2h-1``.
A neighbor is available when it was returned (section 4.1). The unavailable
ones are substituted as follows. If none is available, every neighbor is 512.
Otherwise the neighbors are scanned from ``p(-1, 2h-1)`` up to ``p(-1, -1)``
and then from ``p(0, -1)`` to ``p(2w-1, -1)``. An unavailable
``p(-1, 2h-1)`` takes the first available sample of the scan, each later
unavailable sample of the left column takes the sample below it, and each
unavailable sample of the row above takes the sample to its left. No
reference filter and no position-dependent correction are applied.

The mode is the effective ``intra_mode``. For a non-square block it is
replaced by a wide angle as the standard does (section 8.4.5.2.7), with
``r = |log2(w/h)|``: when ``w > h`` a mode from 2 to below ``8 + 2r`` (below
8 for ``r = 1``) becomes mode + 65, and when ``h > w`` a mode above
``60 - 2r`` (above 60 for ``r = 1``) up to 66 becomes mode - 67.

Planar (mode 0), with ``lw = log2 w`` and ``lh = log2 h``::

   v = ((h - 1 - y) * p(x, -1) + (y + 1) * p(-1, h)) << lw
   u = ((w - 1 - x) * p(-1, y) + (x + 1) * p(w, -1)) << lh
   pred = (v + u + w * h) >> (lw + lh + 1)

DC (mode 1): for ``w = h`` the rounded mean of ``p(0..w-1, -1)`` and
``p(-1, 0..h-1)`` (sum plus ``w``, shifted right by ``lw + 1``). For
``w > h`` the rounded mean of the row above alone, and for ``h > w`` of the
left column alone.

Angular (modes -12 to 80 after the wide-angle step), with ``a`` the angle of
the mode. For a mode of 34 or more the main reference is the row above::

   ref(k) = p(k - 1, -1)                                   k = 0 .. 2w
   ref(k) = p(-1, -1 + ((k * inv + 256) >> 9))             k < 0, a < 0
   ref(k) = ref(0) for k < 0 and a >= 0,   ref(k) = ref(2w) for k > 2w
   i = ((y + 1) * a) >> 5,   f = ((y + 1) * a) & 31
   pred(x, y) = clip( (sum_j fC[f][j] * ref(x + i + j) + 32) >> 6 ),  j = 0..3

where ``inv = -round(16384 / |a|)`` and the left-column index is clamped to
``-1 .. 2h-1``. For a mode below 34 the roles of rows and columns are swapped:
the main reference is ``ref(k) = p(-1, k - 1)`` for ``k = 0 .. 2h``, extended
below 0 from the row above, with ``i`` and ``f`` computed from ``x + 1`` and
``pred(x, y)`` taken from ``ref(y + i + j)``. ``clip`` limits to 0 to 1023.
A tap whose coefficient is zero may read any sample.

6.5 Weights and blend
---------------------

The weight of partition 0 at luma sample ``(x, y)`` follows the standard's
section 8.5.7.2, with ``angle`` and ``dist`` from the partition table::

   dxl = disLut[angle],  dyl = disLut[(angle + 8) % 32]
   flip = 0 if 13 <= angle <= 27 else 1
   shift_h = 0 if (angle % 16 == 8) or (angle % 16 != 0 and H >= W) else 1
   shift_h = 0:  ox = -W >> 1,  oy = (-H >> 1) + (dist * H >> 3 if angle < 16 else -(dist * H >> 3))
   shift_h = 1:  ox = (-W >> 1) + (dist * W >> 3 if angle < 16 else -(dist * W >> 3)),  oy = -H >> 1
   d  = (((x + ox) << 1) + 1) * dxl + (((y + oy) << 1) + 1) * dyl
   e  = d if flip else -d
   w0 = clip3(0, 8, (32 + ((e << 3) >> b) + 4) >> 3)

where ``b`` is the effective ``blend_code``. Code 3 gives the standard's
ramp. The weight of a chroma sample ``(x, y)`` is the luma weight at
``(2x, 2y)``. With ``Pi`` the intra sample and ``Pe`` the inter sample of
section 6.3::

   w_intra = w0 if intra_part == 0 else 8 - w0
   out = clip3(0, 1023, (Pe * (8 - w_intra) + (Pi << 4) * w_intra + 64) >> 7)

7 Ordering and Shared Resources
===============================

Where two requests can meet on one address or resource, the outcome is given
in the following table.

.. table:: Requests that meet

   ====================================== ==================================================
   Requests                               Outcome
   ====================================== ==================================================
   window write and search or             the read goes first, and the write waits a cycle
   interpolation read on one bank         for each read that takes its bank (``refw_ready``
                                          falls once its skid buffer is full)
   first beat for a held window           waits in the port's skid buffer, which takes it and
                                          one more beat before ``refw_ready`` falls, until the
                                          unit reading it ends interpolation
   two windows written ahead              both are held, each for one unit
   inter-buffer write and blend read      the write goes first, and the blend issues the
   on one bank                            refused read again four cycles later
   neighbor-line write and search read    the search read goes first, and the return beat
                                          waits (``recon_ready`` falls when its buffer fills)
   weight-mask write and blend read       never meet: the blend of a unit starts only after
                                          its mask is complete, and the two units use
                                          separate macros
   configuration packet and units         applies only to units accepted after it
   in flight
   return beats of the next unit and      up to two beats wait in the port's skid buffer, and
   the intra side of the current one      further beats wait with ``recon_ready`` low, until
                                          the intra side has served the current unit's last
                                          beat
   prediction stall and return port       ``recon_ready`` may stay low; ``pred_ready`` must not
                                          wait on the return port
   ====================================== ==================================================

8 Reset
=======

``rst_n`` is synchronous and active low. It is registered at the port and
distributed by a register tree of three stages, so the edge at which the port
register first samples it low is called E0, and the first edge at which it
samples it high again is called F0. The port behavior edge by edge is given
in the following table.

.. table:: Reset sequence

   ========= ==================================================================
   Edge      Effect
   ========= ==================================================================
   E0        beats still transfer where valid and ready are high
   E1        beats still transfer where valid and ready are high, and the
             input readies are cleared. An input beat that transfers at E0 or
             E1 is discarded.
   E2        the skid buffers and ``pred_valid`` are cleared, and no input beat
             transfers
   E3        every other register of the block is reset
   F0, F1    readies and ``pred_valid`` stay low
   F2        readies rise where their skid buffer is empty
   F3        first edge at which a beat can transfer
   ========= ==================================================================

A prediction beat that transfers at E0, E1 or E2 is the next beat of its
unit.

The minimum reset is ``rst_n`` low for 4 consecutive rising edges of ``clk``.
Reset clears every window, buffer and queue to empty and the configuration to
its default, while the SRAM contents are kept. A unit whose output was cut
off by reset sends no further beats, and the next prediction beat after reset
is the first beat of the first unit accepted after it. The reference cache
must write every window again, starting with a first beat. After scan shift
the block must be reset before functional use.

9 Latency
=========

The figure ``cu64_cycles`` of a 64x64 unit is the number of cycles from the
edge at which its descriptor transfers to the edge at which its last
prediction beat transfers. With 8 lanes it is at most 2,400 when the window
is complete before the descriptor, the return starts 16 cycles after the
descriptor at one beat a cycle, ``pred_ready`` stays high and no other unit
is in flight. With 4 to 7 lanes it is at most 4,800.

With the search enabled at a range ``R`` above 0, the search of a unit whose
available template holds ``T`` samples takes ``S`` cycles from its start to
its decision::

   S = (2R + 1) T / P + 20 + 4L + E

``P`` is the number of template samples that the engine compares a cycle, 8
with 8 lanes and 4 with 4 to 7 lanes. ``L`` is 1 when the left template is
available and 0 otherwise, for the four cycles that load it into the engine.
``E`` is ``R + H/2`` when the left template is available with 8 lanes, and 0
otherwise. One window row a cycle then serves two template rows of two
candidate rows, which takes ``H + 1`` cycles for each pair of candidate rows,
and the odd count of candidate rows leaves the last one at half rate. The 20
cycles take the last candidate row through the difference, sum and compare
stages.

Under the conditions of ``cu64_cycles``, the first prediction beat of such a
unit transfers ``T/8 + S + 55`` cycles after its descriptor with 8 lanes and
``T/8 + S + 64`` cycles with 4 to 7 lanes. The template fills the first
``T/8`` return beats, so its last beat transfers ``T/8 + 15`` cycles after the
descriptor. Apart from ``S``, the remaining 40 cycles (49 with 4 to 7 lanes)
start the search, take the interpolation through its first window rows and
run the blend. With 8 lanes a large unit at a small range can wait for its
weight mask instead, because the blend starts only when the mask is complete,
and its first beat then transfers at most ``WH/16 + 32`` cycles after the
descriptor.

A reconstructed sample reaches an intra lane's filter input at most 6 cycles
after it transfers on the return port. When the prediction output waits on a
return beat and ``pred_ready`` is high, the next prediction beat therefore
leaves 15 cycles after that return beat transfers if the intra lanes finish
its strip row in the segment cycle that waited on the beat. Each further
segment cycle of the strip row adds one, and a strip row takes up to three
segment cycles with 8 lanes. With fewer lanes a strip row takes two passes.
The blend then enters the second pass into its lanes 1 to 4 cycles after the
first, because it reads the inter-prediction word of that pass again every 4
cycles while the first pass waits, and 4 cycles later when a buffer write
refuses that read (section 7). The bound for each lane count is given in the
following table.

.. table:: Next prediction beat after the return beat that it waits on

   ===== ============================== ===============
   Lanes Segment cycles of a strip row  Cycles, at most
   ===== ============================== ===============
   8     3                              17
   7     4                              26
   6     3                              25
   5     3                              25
   4     4                              26
   ===== ============================== ===============
