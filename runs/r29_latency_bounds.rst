.. ============================================================================
.. r29_latency_bounds.rst : latency bounds and port acceptance at 4 to 8 lanes
.. ============================================================================

=======================================================
R29: Latency Bounds and Port Acceptance at 4 to 8 Lanes
=======================================================

Several statements of the interface were false about the block, and the
design stays as it is. The search time ``S`` and the first-beat comparison
``S + 32`` of section 9 failed at small ranges (a 64x8 unit with both
templates at range 1 searched for 137 cycles against ``S`` = 131, and its
first beat came 168 cycles later than without the search, against 163). The
16-cycle bound on the next prediction beat after a late return beat was
stated for every lane count. The return port was said to refuse beats ahead
of their descriptor, and the window port to refuse a first beat for a held
window, while both take two beats into their skid buffers first. This record
gives the figures that the restated interface rests on.

Derivation
==========

Reads have priority on the window and on the neighbor lines, so the search
issues its candidate rows back to back. With 8 lanes one window row a cycle
serves two template rows of two candidate rows. The ``R`` pairs of candidate
rows then take ``W`` cycles for the above template and ``H + 1`` for the
left one each, and the odd last row takes ``W/2`` and ``H``. With 4 to 7
lanes the engine compares 4 samples a cycle (``PATH`` in ``gpm_sad``), one
candidate row at a time. Loading the left template takes 4 cycles, and the
difference, sum and compare stages take 20 to the decision. This gives::

   S = (2R + 1) T / P + 20 + 4L + E

with ``P`` = 8 with 8 lanes and 4 otherwise, ``L`` = 1 with the left
template, and ``E`` = ``R + H/2`` with the left template at 8 lanes. Under
the conditions of ``cu64_cycles`` the last template beat transfers
``T/8 + 15`` cycles after the descriptor, the search starts 2 cycles later,
and the first prediction beat follows the decision by 38 cycles (47 with 4 to
7 lanes), so it transfers ``T/8 + S + 55`` (``T/8 + S + 64``) cycles after
the descriptor. With 8 lanes a large unit at a small range waits for its
weight mask instead.

After a withheld return beat transfers at edge ``r``, the waiting segment
issues by ``r + 3`` and the lanes finish by ``r + 8``. The intra queue, four
blend stages and the output register bring the beat out at ``r + 15``, plus
one for each further segment cycle of the strip row (up to three with 8
lanes, 17 cycles in all). With fewer lanes a strip row takes two passes, and
a pass can need two segment cycles at the widest angle. The blend re-reads a
parked pass's inter-prediction word every 4 cycles, and a refused re-read
adds 4. This gives 26, 25, 25 and 26 cycles with 7, 6, 5 and 4 lanes.

Measurement
===========

``make latency`` ran on the files of commit 72e5584 in 13 minutes (405
simulations, two at a time). It runs every unit of its lists under the
conditions of ``cu64_cycles``: 12,576 units with the search at each lane
count (sixteen sizes, three template cases, ranges 1 to 8, eight modes, and
every mode at ranges 1 and 2), 768 without it, and 76,517 withheld return
beats a lane count. The report ended ``LATENCY PASS: 405 result files,
465385 units, every figure within interface section 9``. Its tables are
summarized below.

.. table:: Search and first beat by lane count (R29)

   ===== ====== ============ ================ ============= ==================
   Lanes Units  S exact      First beat exact First beat on cu64_cycles, max
                                              the mask
   ===== ====== ============ ================ ============= ==================
   8     12,576 12,576       12,244           332           2,128
   7     12,576 12,576       12,576           0             4,012
   6     12,576 12,576       12,576           0             4,012
   5     12,576 12,576       12,576           0             4,012
   4     12,576 12,576       12,576           0             4,012
   ===== ====== ============ ================ ============= ==================

The 332 units whose first beat waits for the weight mask at 8 lanes all stay
within ``WH/16 + 32`` cycles of the descriptor.

.. table:: Next prediction beat after a withheld return beat (R29)

   ===== =========================== ===== =====
   Lanes Units waiting on the beat   Bound Worst
   ===== =========================== ===== =====
   8     24,893                      17    17
   7     23,891                      26    25
   6     23,893                      25    25
   5     23,893                      25    25
   4     23,891                      26    23
   ===== =========================== ===== =====

The 17 at 8 lanes comes from an 8x64 unit in mode 55 with the above template
only and no above-right run, whose single row -1 beat was withheld. Every
left reference is then substituted from that beat, so its strip row needs
all three segment cycles once the beat arrives. The committed late run gives
11, 15 and 14 cycles on its own case. The bounds of 26 at 7 and 4 lanes are
derived and were not reached, since the widest row and a refused re-read
never met in these lists.

``make latency-ports`` at 8 and 4 lanes read every ready high in idle, two
return beats taken with no descriptor before ``recon_ready`` fell, and a
first beat for a held window taken with one more beat before ``refw_ready``
fell. Both runs ended ``PORTS PASS``.

The report was seen to fail on damaged copies of the results: a
``cu64_cycles`` raised to 2,401, a next beat moved to 18 cycles, a removed
result file, a cut log and an unparsed line each ended ``LATENCY FAIL``.

Not Measured
============

The two rules of reset that the interface now states are exercised by the
testbench's reset run and not by this harness. Its sources drop valid at E3
while ``rst_n`` is low, and it compares a prediction beat that transfers at
E0 to E2 with the next beat of its unit. The wait of a window write behind
reads on its bank has no figure in the interface, and no harness measures
it.
