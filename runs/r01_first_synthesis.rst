.. ============================================================================
.. r01_first_synthesis.rst : first synthesis and the lane count
.. ============================================================================

===================================
R01: First Synthesis and Lane Count
===================================

The first synthesis of the whole block at 8 lanes, with every register kept,
the slow LVT, RVT and SLVT libraries and the 680 ps constraints, gave
100,045 cells, 19,418 registers, 38,474 um2 of cell area and a worst slack
of -651 ps (the synthesis report's lines are kept in
``tools/log_excerpts.rst``).

The count is above the plan's estimate of 80,000, mainly because the intra
side keeps every reference sample in registers and the SAD engine keeps two
sets of 17 accumulators. The specification keeps 8 lanes while the block
stays within the sign-off capacity of about 110,000 synthesized cells,
because 5 to 7 lanes take two passes per strip row as 4 lanes do and would
miss the 2,400-cycle target. ``LANES`` therefore stays 8. At commit 2ecdf4b
the count is 96,525 cells with 19,318 registers.

The worst path (-651 ps) ran from the intra unit's block-width register
through the DC sum into ``d_dc_q``, about twenty gate levels. It went to the
intra owner's timing work, together with the paths of R02.
