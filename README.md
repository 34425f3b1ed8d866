# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![floorplan of the final layout: macros outlined, lane slices coloured by lane, keep-out hatched, port registers in black](runs/layout.png)

## Targets

The figures below come from commit d9b902f: the full sign-off run R20 from a
clean clone (`make signoff SIGNOFF_FLAGS=--record`,
runs/r20_region_and_bench.rst). The placed figure and the overflow come from
the flow's logs and maps of that build.
The outline is fixed at 329.616 x 206.010 um since the RTL freeze
(runs/r09_timing_round_and_freeze.rst), and the RTL changed after the freeze
only in commit 1178a3c (R16) and by assertions (R13).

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
| Global-route overflow, after the repair on global routes | 0 | 5 tracks (17 in R18) | open |
| Router violations, judged layout-rule markers | 0 | 0, 0 | met |
| Clock slew at TT, port skew at SS | 60 ps, 34 ps | 23.7 ps, 8.2 ps | met |
| Static IR drop, VDD and VSS | at most 2% | 1.76%, 1.50% (estimate) | met |
| Register comparison with the RTL | every register proved | 30,252 of 30,252, none undecided | met |
| Synthesized cells | about 80,000 planned | 112,623 | 8 lanes kept (specification, section 11) |
| Lines and branches covered | 90% | 99.5%, 98.2% | met |
| Mutants over all modules, control | 85%, 70% | 93.3%, 85% | met |
| Bench, twelve runs | under 40 s, with 25% margin (30 s) | 34.0 s in R20, 25.4 s in its release run; 22.4 s in R18, whose bench build read 31.9 s on an idle machine in R20 | under 40 s; margin not met (R19, R20) |

## Status

The block is signed off at commit d9b902f: the full run R20 from a clean
clone gave SIGNOFF PASS with 29 checks passed (not applicable: frozen,
antenna, rebuilt, levels, record) and `signoff/pending` empty, and
`runs/signoff.csv` holds its figures. The release run on the same build
(`signoff run signoff/gpm_blender.toml --release`) gave SIGNOFF PASS with 30
checks passed, so release 1.2 is commit d9b902f (release 1.1 was commit
3c73064, R18, and release 1.0 commit 8f7387e, R17). Commit d9b902f drops the
intra reference shifter's spine region once global placement has placed the
shifter, because the region kept the slice registers' own logic and buffers
out of the spine box. The first global route of the final layout then has no
gcell edge over capacity (10 tracks in R18). Two closure aims are not fully
met and stay open below: the global route after the repair on it is 5 tracks
over, and the bench has no 25% margin.

Closed: the specification, the model, the RTL of every unit with all twelve
bench runs passing, the flow from synthesis to GDS with its own checks
(floorplan, port registers, layout, routing, clocks, scan shift through all
16 chains, four-state reset), the equivalence proof of the final netlist,
the register comparison with the RTL of every unit (R16), the fault test of
the six-cycle return bound (R13), the hand-off views and their checks
(`make handoff`, R15), and the integration notes, whose figures come from
R20.

Open and known weaknesses:

- Global-route overflow after the repair on the global routes is 5 tracks
  on the final layout (17 in R18), and the first route of two other
  placement draws of the same flow is 1 and 5 tracks over (9 and 14 in
  R18). Most of it is M7 over the keep-out at its north edge: the
  interpolation unit's 40-bit coefficient is loaded into a column of every
  lane that stands in line with the keep-out, and its source lies south of
  it (R20, runs/r20_congestion.png). The column was not moved. The detailed
  router leaves no violation.
- The bench read 34.0 s in R20 and 25.4 s in its release run, against
  22.4 s in R18 with the same testbench, cases and RTL. R18's bench build read 31.9 s on an idle machine
  in R20, so the same work takes up to 1.4 times as long from one day to the
  next, and the 25% margin (30 s) is not met. Most cycles carry the window
  writes that each unit needs (R19). The intra unit's shared logic takes
  44% of the search run's time; its largest function runs in every cycle,
  whether or not the unit has work, because its select registers load
  without an enable. More margin needs fewer window writes or an RTL change
  (R13, R19, R20).
- Setup at SS after routing is +11.0 ps (+17.8 ps in R18), on a path inside
  the SAD engine (R20).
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
