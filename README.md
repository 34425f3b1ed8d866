# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![floorplan of the final layout: macros outlined, lane slices coloured by lane, keep-out hatched, port registers in black](runs/layout.png)

## Targets

The figures below come from commit 3c8701f: the full sign-off run R21 from a
clean clone (`make signoff SIGNOFF_FLAGS=--record`,
runs/r21_bench_fold.rst). The placed figure and the overflow come from the
flow's logs and maps of that build. Its netlist and layout are byte for byte
those of commit d9b902f (R20), so every layout figure equals R20's.
The outline is fixed at 329.616 x 206.010 um since the RTL freeze
(runs/r09_timing_round_and_freeze.rst), and the RTL changed after the freeze
only in commit 1178a3c (R16), by assertions (R13) and in commit 3c8701f
(R21), which moved two blocks into their gated registers' processes and left
the synthesized netlist unchanged.

| Target | Limit | Measured | Status |
|---|---|---|---|
| 64x64 latency (`cu64_cycles`) | at most 2,400 cycles | 2,128 | met |
| Placed setup, func, SS | at least -34 ps | +12.6 ps | met |
| Setup slack, func, SS, after routing | at least 0 ps | +11.0 ps | met |
| Hold slack, func, FF, after routing | at least 0 ps | +9.6 ps | met |
| Shift mode setup at SS, hold at FF | at least 0 ps | +2,585 ps, +9.6 ps | met |
| Outline | 67,900 to 67,910 um2, aspect 1.59 to 1.61 | 67,904 um2, 1.600 | met |
| Starting utilization | 63% | 62.97% | met |
| Keep-out 25 x 25 um, no cells or M1 to M5 | empty | empty | met |
| Lane and port registers on their sites | all | 11,528 of 11,528 | met |
| Port registers from their pins | about 20 um | at most 6.1 um | met |
| SLVT share | at most 28% of cells | 6.4% | met |
| Scan chains | 16, near-equal | 16 of 1,871 to 1,872 | met |
| Global-route overflow, first route | 0 | 0 tracks (10 in R18, 27 in R17, 299 in R12) | met on the final layout |
| Global-route overflow, after the repair on global routes | 0 | 5 tracks (17 in R18); two trials in R21 not kept | open |
| Router violations, judged layout-rule markers | 0 | 0, 0 | met |
| Clock slew at TT, port skew at SS | 60 ps, 34 ps | 23.7 ps, 8.2 ps | met |
| Static IR drop, VDD and VSS | at most 2% | 1.76%, 1.50% (estimate) | met |
| Register comparison with the RTL | every register proved | 30,252 of 30,252, none undecided | met |
| Synthesized cells | about 80,000 planned | 112,623 | 8 lanes kept (specification, section 11) |
| Lines and branches covered | 90% | 99.5%, 98.2% | met |
| Mutants over all modules, control | 85%, 70% | 93.3%, 85% | met |
| Bench, twelve runs | under 40 s, with 25% margin (30 s) | 17.6 s (34.0 s in R20) | met (R21) |

## Status

The block is signed off at commit 3c8701f: the full run R21 from a clean
clone gave SIGNOFF PASS with 29 checks passed (not applicable: frozen,
antenna, rebuilt, levels, record) and `signoff/pending` empty, and
`runs/signoff.csv` holds its figures. The release run on the same build
(`signoff run signoff/gpm_blender.toml --release`) gave SIGNOFF PASS with 30
checks passed, so release 1.3 is commit 3c8701f (release 1.2 was commit
d9b902f, R20; 1.1 commit 3c73064, R18; 1.0 commit 8f7387e, R17). Commit 3c8701f
computes the intra reference shifter's selects and the interpolation lanes'
product rows inside their gated registers' processes, so that the simulator
evaluates them only when those registers load. The logic is unchanged
(the synthesized netlist is byte for byte that of commit d9b902f, and the
equivalence proof passes), and the bench executes 19% to 27% fewer
instructions in the runs that were counted. The sign-off command read the
bench as 17.6 s in R21 against 34.0 s in R20, a gap that the machine's
varying speed widens (R21). Commit d9b902f (R20) had
dropped the shifter's spine region after global placement, so that the
first global route of the final layout has no gcell edge over capacity. One
closure aim stays open below: the global route after the repair on it is 5
tracks over.

Closed: the specification, the model, the RTL of every unit with all twelve
bench runs passing, the flow from synthesis to GDS with its own checks
(floorplan, port registers, layout, routing, clocks, scan shift through all
16 chains, four-state reset), the equivalence proof of the final netlist,
the register comparison with the RTL of every unit (R16), the fault test of
the six-cycle return bound (R13), the hand-off views and their checks
(`make handoff`, R15), the bench's 25% margin on the sign-off command's
40 s (R21), and the integration notes, whose figures come from R20's
layout, which R21's equals.

Open and known weaknesses:

- Global-route overflow after the repair on the global routes is 5 tracks
  on the final layout (17 in R18), and the first route of two other
  placement draws of the same flow is 1 and 5 tracks over (9 and 14 in
  R18). Most of it is M7 over the keep-out at its north edge, on nets that
  cross the keep-out from south to north, many of them the timing repair's
  buffer nets (R20, R21, runs/r20_congestion.png). Moving the interpolation
  coefficient's column out of line with the keep-out, and routing the slew
  repair before the timing repair, did not lower it (R21). The detailed
  router leaves no violation.
- The bench's time is read as CPU seconds, and the same binary read 24.1 s
  and 31.6 s within minutes on this machine (R21). The margin now comes
  from less work, but the reading still varies by a third.
- Setup at SS after routing is +11.0 ps (+17.8 ps in R18), on a path inside
  the SAD engine (R20, R21).
- Five mutants survive. Each survivor's claim is an RTL assertion checked in
  every bench run, but the mutant check reads the RTL without assertions,
  so no short case catches them (R13).
- The register comparison was cleared by packing six one-bit register arrays.
  A small block with the same declarations compared cleanly unchanged, so the
  exact trigger in the RTL reading was not isolated (R16).
- `scan_en` reaches the scan flip-flops in 2,222 ps at SS on the final
  layout (2,268 ps in R18, 1,555 ps in R17). No sign-off mode times that
  switch, so the integration notes give the rule that `scan_en` changes
  only with `clk` stopped or a full shift period ahead (integration notes,
  section 8).
- The hand-off SPEF comes from the layout tool's extraction, which reads
  setup up to 10.7 ps worse at SS and 5.6 ps worse at FF than sign-off's
  (integration notes, section 2.3).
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
regenerates the documents' tables from the build, `make
picture-floorplan` the picture above, and `make overflow-repaired` the map
of the global routes that the global-route stage saved after its repair.

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, where every tool
command of the flow stands. The documents are in `doc/`: the specification,
the interface, the review table and the integration notes. The runs that
decided something are listed in `runs/README.rst`.
