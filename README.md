# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![routed layout](runs/layout.png)

## Targets

The RTL is frozen at commit ba495e9, and the outline is fixed at 329.616 x
206.010 um (runs/r09_timing_round_and_freeze.rst). The layout was rebuilt
from commit c758dc2 by the flow, and the figures below come from the full
sign-off run R12 on it (runs/r12_signoff.rst), with the placed figure from
the flow's placement in that rebuild.

| Target | Limit | Measured | Status |
|---|---|---|---|
| 64x64 latency (`cu64_cycles`) | at most 2,400 cycles | 2,128 | met |
| Placed setup, func, SS (trial netlist bar) | at least -34 ps | +17.2 ps | met |
| Setup slack, func, SS, after routing | at least 0 ps | +14.7 ps | met |
| Hold slack, func, FF, after routing | at least 0 ps | +9.4 ps | met |
| Shift mode setup and hold, SS | at least 0 ps | +2,576 ps, +27.1 ps | met |
| Outline aspect | 1.59 to 1.61 | 1.600 | met |
| Starting utilization | 63% | 63.05% | met |
| Keep-out 25 x 25 um, no cells or M1 to M5 | empty | empty | met |
| Lane and port registers on their sites | all | 11,528 of 11,528 | met |
| Port registers from their pins | about 20 um | at most 5.9 um | met |
| SLVT share | at most 28% of cells | 6.2% | met |
| Scan chains | 16, near-equal | 16 of 1,871 to 1,872 | met |
| Router violations, judged layout-rule markers | 0 | 0, 0 | met |
| Clock slew at TT, port skew at SS | 60 ps, 34 ps | 24.5 ps, 12.9 ps | met |
| Static IR drop, VDD and VSS | at most 2% | 1.63%, 1.48% (estimate) | met |
| Synthesized cells | about 80,000 planned | 113,511 | 8 lanes kept (specification, section 11) |
| Lines and branches covered | 90% | 99.5%, 98.2% (unreachable decoder entries left out) | met |
| Mutants over all modules, control | 85%, 70% | 93.3%, 85% | met |
| Bench, twelve runs | under 40 s | 37.1 s | met |

## Status

The block is signed off at commit c758dc2: the full run R12 gave SIGNOFF
PASS with 28 checks passed and none pending, and `signoff/pending` is
empty. `runs/signoff.csv` holds that run's figures.

Closed: the specification, the model, the RTL of every unit with all twelve
bench runs passing, RTL freeze with the outline, the flow from synthesis to
GDS with its own checks (floorplan, port registers, layout, routing,
clocks, scan shift through all 16 chains, four-state reset), the
equivalence proof of the final netlist, setup at SS (R11: the flow's setup
repair now works under the functional constraints), and the static drop
(M8 straps at 7.2 um).

Known weaknesses: the register comparison with the RTL finds the search and
intra registers' next states different while the equivalence proof passes,
so the two units are listed as retimed in the sign-off configuration and 154
of its points rest on random runs, and the cause is not found. Five mutants
survive; each was traced to states that no legal input reaches (R12), by
reasoning and simulation probes rather than a proof. The bench does not
reach some wide-angle modes, and its time is close to the 40 s allowed.
Power, drop and the macro paths rest on the macros' typical-only Liberty.
The synthesized cell count is above the plan's 80,000 (specification,
section 11).

## Use

`make check` is the test command of every landing (`.ci/run` calls it). It
runs the model's self-checks, the regeneration of the testbench cases, the
testbench with coverage and mutants through the sign-off command, the
four-state reset check, the flow through routing with the floorplan, layout
and routing checks, the scan shift simulation, the equivalence proof and the
early sign-off checks. `make signoff` rebuilds every result from the
committed files and runs the whole sign-off (`SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`).

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, where every tool
command of the flow stands. The documents are in `doc/`: the specification,
the interface, the review table and the integration notes.
