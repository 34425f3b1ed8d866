# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![placed layout](runs/layout.png)

## Targets

The measured figures come from run R04 (`runs/r04_landing_flow.rst`), the
landing flow on a clean checkout of commit 2ecdf4b, and the mutant figure from
run R05.

| Target | Limit | Measured | Status |
|---|---|---|---|
| 64x64 latency (`cu64_cycles`) | at most 2,400 cycles | 2,105 | met |
| Setup slack, func, SS, after routing | at least 0 ps | -281 ps (sign-off at b6801b8: -173 ps) | open |
| Hold slack, func, FF, after routing | at least 0 ps | +1.7 ps | met (flow's figure) |
| Shift mode setup and hold | at least 0 ps | +2,539 ps, +1.7 ps | met (flow's figure) |
| Outline aspect | 1.59 to 1.61 | 1.600 | met |
| Starting utilization | 63% | 63.0% | met |
| Keep-out 25 x 25 um, no cells or M1 to M5 | empty | empty | met |
| Lane registers within 1 um of their sites | all | 4,688 of 4,688 | met |
| SLVT share | at most 28% of cells | 18.1% | met |
| Scan chains | 16, near-equal | 16 of 1,207 to 1,208 | met |
| Router violations | 0 | 0 | met |
| Static IR drop | at most 2% per rail | not run | open |
| Synthesized cells | about 80,000 planned | 96,525 | 8 lanes kept (runs/r01) |
| Mutants over all modules | 85% | 90% (27 of 30) at b6801b8 | met |

## Status

Nothing is signed off. Closed: the specification, the model, the RTL of every
unit with all twelve bench runs passing, coverage, the flow from synthesis to
GDS with its own checks, the scan shift bench, the four-state reset check and
the equivalence proof of the final netlist. Open, as listed in
`signoff/pending`: setup at SS, which needs the deep RTL stages split, and the
register comparison with the RTL and the record file. The full sign-off run at commit b6801b8 gave SIGNOFF FAIL with 24 checks passed, drc and clocks failed, and rtl, slack and record open; it is not recorded in runs/ yet.

## Use

`make check` is the test command of every landing (`.ci/run` calls it). It
runs the model's self-checks, the regeneration of the testbench cases, the
testbench through the sign-off command, the four-state reset check, the flow
through placement, and the early and floorplan checks. `make signoff` runs the
whole sign-off.

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, where every tool
command of the flow stands. The documents are in `doc/`: the specification,
the interface, the review table and the integration notes.
