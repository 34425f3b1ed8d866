# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![placed layout](runs/layout.png)

## Targets

The figures below come from the runs that the last column names, at the
commit given under Status.

| Target | Limit | Measured | Run |
|---|---|---|---|
| 64x64 latency (`cu64_cycles`) | at most 2,400 cycles | pending | bench workload |
| Setup slack, func, SS | at least 0 ps | pending | placement |
| Hold slack, FF | at least 0 ps | pending | placement |
| Outline aspect | 1.59 to 1.61 | pending | floorplan |
| Starting utilization | 63% | pending | floorplan |
| SLVT share | at most 28% of cells | pending | placement |
| Static IR drop | at most 2% per rail | not run | sign-off |
| Synthesized cells | about 80,000 planned | pending | synthesis |

## Status

Nothing is signed off yet. Open items stand in `signoff/pending`.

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
