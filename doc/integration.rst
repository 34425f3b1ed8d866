.. ============================================================================
.. integration.rst : notes for placing gpm_blender in the decode core
.. ============================================================================

==========================================
Arvika-GPM Prediction Blender: Integration
==========================================

1 Block
=======

``gpm_blender`` is delivered as a flat hard macro for ASAP7 with one clock,
``clk``, at 680 ps. Signals use M1 to M7, and the supply mesh is on M8 and
M9, where the decode core connects ``VDD`` and ``VSS``. The hand-off views
are built by ``make handoff`` and are listed in the following table.

.. table:: Hand-off views

   ================= =============================================================
   View              Content
   ================= =============================================================
   GDS               merged layout with the kit's cells and macro abstracts
   LEF               abstract with pins, obstructions on M1 to M7 and supply pins
   Liberty           timing views at SS and FF, each written in its own session
   Netlist and SPEF  final netlist with extracted parasitics at each corner
   SDC               the constraints of modes ``func`` and ``shift``
   ================= =============================================================

2 Pins and Neighbors
====================

The reference window port (``refw_*``) is on the north edge, facing the
reference cache. The descriptor port (``desc_*``) is on the west edge. The
return and prediction ports (``recon_*`` and ``pred_*``) are on the east edge,
facing the residual adder. Clock, reset and scan pins are on the south edge.
The block's keep-out (25 by 25 um at 40% of the width and 55% of the height)
is left free of cells and of M1 to M5 for the SoC's process and thermal
monitor, which the SoC places there.

3 Rules for the Neighbors
=========================

The residual adder must never make ``pred_ready`` wait on ``recon_ready`` or
on a return beat being accepted. The block holds ``recon_ready`` low while
its output is stalled, so a residual adder that couples the two ports can
deadlock.

After every reset of the block, the residual adder must drop every return
beat that it was offering and start again with the first unit whose
descriptor is accepted after the reset. The reference cache must write every
window again, starting with a beat that carries the first-beat flag, because
reset marks every window empty. The return port has no marker, so a beat left
over from before the reset would be taken as a neighbor of the next unit.

Each window write serves exactly one unit. The cache writes the window that a
descriptor selects, and can write the other window ahead. The block holds a
complete window until the unit that selects it has finished interpolation.

4 Clock and Reset
=================

``rst_n`` is synchronous and must be held low for at least 4 rising edges of
``clk``. Port budgets count from the mean clock arrival at the port
registers, so the decode core times the block's ports against its own clock
at the block's clock pin plus the block's insertion delay, which the Liberty
views contain. After scan shift the block must be reset before functional
use.
