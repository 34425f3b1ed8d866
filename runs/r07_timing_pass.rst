.. ============================================================================
.. r07_timing_pass.rst : RTL timing pass by unit
.. ============================================================================

============================
R07: RTL Timing Pass by Unit
============================

Each unit of R02 was reworked in its RTL and placed again with the whole
design at 680 ps, SS, with ideal clocks. The other units changed at the same
time, so each figure is the worst slack of that unit's endpoints in its own
placement run, and run-to-run variation is about 30 ps. The results are
listed in the following table.

.. table:: Worst placed setup slack by unit, before and after

   ========== ========= ========= ==================================================
   Unit       Before ps After ps  Change
   ========== ========= ========= ==================================================
   u_interp   -361      -33       five stages a side, narrow rows, per-lane
                                  coefficients, carry-select high half
   u_interbuf -157      +31       address from the word's low byte
   u_sad      -225      -117      pair, lane and segmented accumulator stages
   u_refwin   -244      -244      aligner met; SRAM input pins unchanged
   u_intra    -389      -191      run bounds a stage earlier, one-hot cursor
   u_weight   -236      -109      registers at the mask macro pins, prefix adds
   u_blend    -161      -188      sum rewritten; still limited by the inter
                                  buffer's ready loop
   ========== ========= ========= ==================================================

The synthesized block grew from 96,525 to 109,713 cells and 26,285
registers, just under the 110,000 cells that the sign-off fits on one level,
and the latency grew from 2,105 to 2,114 cycles. Every bench run passes after
each change.

What still fails, and the cause read from the paths:

- u_refwin: the window macros' address, enable and data come through the
  read-port mux, the row lookup and the column shift, then about 100 um of
  wire. A register at the pins needs a fourth cycle of read latency, which the
  interpolation and search pipelines would have to take.
- u_intra: the lane output stage and the fill placement. A lane sum stage was
  tried and passed every run but the late one, whose next beat then left 17
  cycles after the return beat against the specified 16.
- u_blend: the loop from the read word through the inter buffer's bank
  compare and ``rd_ready`` back into the blend's issue register.
- u_sad: the difference stage's fanout of the aligned row to 16 adders.

Setup at SS therefore stays pending.
