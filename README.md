# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![floorplan of the final layout: macros outlined, lane slices coloured by lane, keep-out hatched, port registers in black](runs/layout.png)

## Targets

The figures below come from commit 8f7387e: the full sign-off run R17 from a
clean clone (`make signoff SIGNOFF_FLAGS=--record`), and the release run on
the same build (runs/r17_release.rst). The placed figure and the overflow
come from the flow's logs of that build. The outline is fixed at 329.616 x
206.010 um since the RTL freeze (runs/r09_timing_round_and_freeze.rst), and
the RTL changed after the freeze only in commit 1178a3c (R16) and by
assertions (R13).

| Target | Limit | Measured | Status |
|---|---|---|---|
| 64x64 latency (`cu64_cycles`) | at most 2,400 cycles | 2,128 | met |
| Placed setup, func, SS | at least -34 ps | +29.5 ps | met |
| Setup slack, func, SS, after routing | at least 0 ps | +22.3 ps | met |
| Hold slack, func, FF, after routing | at least 0 ps | +9.7 ps | met |
| Shift mode setup at SS, hold at FF | at least 0 ps | +2,622 ps, +9.7 ps | met |
| Outline | 67,900 to 67,910 um2, aspect 1.59 to 1.61 | 67,904 um2, 1.600 | met |
| Starting utilization | 63% | 62.97% | met |
| Keep-out 25 x 25 um, no cells or M1 to M5 | empty | empty | met |
| Lane and port registers on their sites | all | 11,528 of 11,528 | met |
| Port registers from their pins | about 20 um | at most 6.1 um | met |
| SLVT share | at most 28% of cells | 9.4% | met |
| Scan chains | 16, near-equal | 16 of 1,871 to 1,872 | met |
| Global-route overflow, first route | 0 | 27 tracks (299 in R12) | open |
| Router violations, judged layout-rule markers | 0 | 0, 0 | met |
| Clock slew at TT, port skew at SS | 60 ps, 34 ps | 23.8 ps, 8.2 ps | met |
| Static IR drop, VDD and VSS | at most 2% | 1.68%, 1.50% (estimate) | met |
| Register comparison with the RTL | every register proved | 30,252 of 30,252, none undecided | met |
| Synthesized cells | about 80,000 planned | 112,623 | 8 lanes kept (specification, section 11) |
| Lines and branches covered | 90% | 99.5%, 98.2% | met |
| Mutants over all modules, control | 85%, 70% | 93.3%, 85% | met |
| Bench, twelve runs | under 40 s, with 25% margin | 33.4 s in R17, 29.3 s in the release run | under 40 s, margin not met |

## Status

The block is signed off at commit 8f7387e: the full run R17 from a clean
clone gave SIGNOFF PASS with 29 checks passed (not applicable: frozen,
antenna, rebuilt, levels, record) and `signoff/pending` empty, and
`runs/signoff.csv` holds its figures. The release run
on the same build (`signoff run signoff/gpm_blender.toml --release`) gave
SIGNOFF PASS with 30 checks passed, so release 1.0 is commit 8f7387e
(runs/r17_release.rst). Two closure aims are not met and stay open below:
zero global-route overflow and a 25% margin on the bench time.

Closed: the specification, the model, the RTL of every unit with all twelve
bench runs passing, the flow from synthesis to GDS with its own checks
(floorplan, port registers, layout, routing, clocks, scan shift through all
16 chains, four-state reset), the equivalence proof of the final netlist,
the register comparison with the RTL of every unit (R16), the fault test of
the six-cycle return bound (R13), the hand-off views and their checks
(`make handoff`, R15), and the integration notes.

Open and known weaknesses:

- Global-route overflow is 27 tracks at the first route of the final layout
  (299 in R12), on M2, M4 and M6 at the north edge of the logic region
  (runs/r17_congestion.png). The detailed router leaves no violation, but the
  aim of zero is not met (R14).
- The bench took 33.4 s in R17 and 29.3 s in the release run, under the 40 s allowed, so the 25% margin (30 s) is not held on a loaded machine. Most of the time is the design at the clock edge, and most cycles carry window beats that each unit needs, so the margin needs fewer window writes, which would change what the runs cover (R13).
- Five mutants survive. Each survivor's claim is now an RTL assertion checked
  in every bench run, but the mutant check reads the RTL without assertions,
  so no short case catches them (R13).
- The register comparison was cleared by packing six one-bit register arrays.
  A small block with the same declarations compared cleanly unchanged, so the
  exact trigger in the RTL reading was not isolated (R16).
- `scan_en` reaches the scan flip-flops through a chain of 18 buffers and
  inverters, 1,555 ps at SS on the final layout. No sign-off mode times that
  switch, so the integration notes give the rule that `scan_en` changes
  only with `clk` stopped or a full shift period ahead (integration notes,
  section 8).
- The hand-off SPEF comes from the layout tool's extraction, which reads up
  to about 5 ps worse setup at SS than sign-off's (R15).
- Power, drop and the macro paths rest on the macros' typical-only Liberty,
  and the DRC deck ran on a sample of windows (139 of 693 windows).
- The synthesized cell count is above the plan's 80,000 (specification,
  section 11).

## Use

`make check` is the test command of every landing (`.ci/run` calls it). It
runs the model's self-checks, the regeneration of the testbench cases, the
testbench with coverage and mutants through the sign-off command, the
four-state reset check, the flow through routing with the floorplan, layout
and routing checks, the scan shift simulation, the equivalence proof and the
early sign-off checks. `make handoff` builds the eight hand-off views and
checks them. `make signoff` empties the build folder, rebuilds every result
from the committed files and runs the whole sign-off
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). `make doc-tables`
regenerates the documents' tables from the build, and `make
picture-floorplan` the picture above.

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, where every tool
command of the flow stands. The documents are in `doc/`: the specification,
the interface, the review table and the integration notes. The runs that
decided something are listed in `runs/README.rst`.
