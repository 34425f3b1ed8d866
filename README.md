# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![floorplan of the final layout: macros outlined, lane slices coloured by lane, spare cell groups in green, keep-out hatched, port registers in black](runs/layout.png)

## Targets

The figures below come from commit f03073b: the full sign-off run R28 from a
clean clone (`make signoff SIGNOFF_FLAGS=--record`,
runs/r28_reset_edge_and_modes.rst). The placed figure, the overflow and the
spare figures come from the flow's logs, maps and checks of that build. The
outline is fixed at 329.616 x 206.010 um since the RTL freeze
(runs/r09_timing_round_and_freeze.rst). Commit 196f024 changed the RTL after
release 1.4 so that every input ready is low at reset edge E2, and commit
f03073b changed how the layout stages switch modes, so the layout is new.
Release 1.4 (commit 6a50329, R22) has the layout that R22 to R27 describe.

| Target | Limit | Measured | Status |
|---|---|---|---|
| 64x64 latency (`cu64_cycles`) | at most 2,400 cycles | 2,128 | met |
| Placed setup, func, SS | at least -34 ps | +32.2 ps | met |
| Setup slack, func, SS, after routing | at least 0 ps | +13.3 ps (R22 +10.6) | met |
| Hold slack, func, FF, after routing | at least 0 ps | +9.6 ps (R22 +9.6) | met |
| Shift mode setup at SS, hold at FF, `scan_en` timed | at least 0 ps | +2,342 ps, +9.6 ps | met |
| `scan_en` timed in the flow's own mode and shift lines | every stage | worst shift setup from `scan_en` to a clock gate's test enable at the tree, global route, route and eco stages, as in sign-off | met |
| `scan_en` to the scan flip-flops, SS | timed in mode `shift` | 394.3 ps latest, 237.8 ps earliest | met |
| Input beats at reset edge E2 | none transfers | none in the reset run, which offers on every input port at E1 and E2 | met |
| Spare cells | 1% to 2% of cells, every site within about 20 um | 1,612 in 124 groups (1.4% of the synthesized cells), every row site within 19.4 um | met |
| Outline | 67,900 to 67,910 um2, aspect 1.59 to 1.61 | 67,904 um2, 1.600 | met |
| Starting utilization, spares counted | 63% | 63.27% | met |
| Keep-out 25 x 25 um, no cells or M1 to M5 | empty | empty | met |
| Lane and port registers on their sites | all | 11,528 of 11,528 | met |
| Port registers from their pins | about 20 um | at most 6.1 um | met |
| SLVT share | at most 28% of cells | 5.2% | met |
| Scan chains | 16, near-equal | 16 of 1,871 to 1,872 | met |
| Global-route overflow, first route | 0 | 2 tracks (1 in R22, 0 in R21); 0 to 12 over ten placer draws of R22's layout, one at 0 (R23, R24) | missed by two tracks, listed open |
| Global-route overflow, after the repair on global routes | no worse than R21's 5 | 3 tracks | met, 0 still open |
| Router violations, judged layout-rule markers | 0 | 0, 0 | met |
| Clock slew at TT, port skew at SS | 60 ps, 34 ps | 27.4 ps, 8.0 ps | met |
| Static IR drop, VDD and VSS | at most 2% | 1.97%, 1.50% (estimate) | met, 0.03 points to spare on VDD |
| Register comparison with the RTL | every register proved | 30,252 of 30,252, none undecided | met |
| Base layout of release 1.4 rebuilt after an RTL change | final DEF and GDS the same | the same, byte for byte (R22, R27), from a checkout of commit ff1f3e6 | met |
| Synthesized cells | about 80,000 planned | 112,808 | 8 lanes kept (specification, section 11) |
| Lines and branches covered | 90% | 99.5%, 98.2% | met |
| Mutants over all modules, control | 85%, 70% | 93.3%, 85% | met |
| Bench, twelve runs | under 40 s, with 25% margin (30 s) | 15.7 s, and 14.7 s in R28's second run (15.6 s to 31.1 s over R22 to R27) | limit met, margin missed once (R26's release run) |
| Latency at 4 to 7 lanes, interface bounds at 4 to 8 lanes | interface, section 9 | `cu64_cycles` 4,012 at 4 to 7 lanes, every bound met over 12,576 units a lane count (R29) | met |

## Status

The block is signed off at commit f03073b: the full run R28 from a clean
clone gave SIGNOFF PASS with 29 checks passed (not applicable: frozen,
antenna, rebuilt, levels, record), `signoff/pending` empty, and
`runs/signoff.csv` holds its figures. The full run of commit 71d1f0d from a
clean clone, which adds the testbench's restated bounds and the latency
harness, built the same layout byte for byte and gave SIGNOFF PASS with 30
checks passed, the record check against R28's figures among them, and
`signoff/pending` empty (R28). The commits after 71d1f0d change only
documents. The layout is not a release, and no release run was made on it. Release 1.4 stays commit 6a50329 (release
1.3 was commit 3c8701f, R21; 1.2 commit d9b902f, R20; 1.1 commit 3c73064,
R18; 1.0 commit 8f7387e, R17), signed off and released in R22 and rebuilt
byte for byte in R23, R24, R26 and R27.

Since release 1.4 the input readies of the descriptor, window and return
ports fall at the edge before their skid buffers are reset, so no input beat
transfers at reset edge E2 (interface, section 8). The layout stages remove
the case analysis of the previous mode when they switch modes, so the hold
repair in the flow's own mode, the eco stage's hold pass in mode `shift` and
every stage's shift slack include the paths from `scan_en` (R28). The
interface restates the search time, the first prediction beat, the bound
after a late return beat for each lane count and the acceptance of the
window and return ports, and the testbench's search and late runs check the
restated bounds (R29). Release 1.4 added 122 groups of spare cells to the
base layers for fixes in metal only (specification, section 8.5) and a
balanced buffer tree on `scan_en` (integration notes, section 8), both kept.
The base layout of a release can be rebuilt after `rtl/` has changed (`make
finish BASE_COMMIT=c66ec8f` for release 1.4, specification, section 8.8),
from a checkout of commit ff1f3e6, since later layout scripts give another
layout (R28).

Closed: the specification, the model, the RTL of every unit with all twelve
bench runs passing, the flow from synthesis to GDS with its own checks
(floorplan, port registers, spare cells, layout, routing, clocks, scan shift
through all 16 chains, four-state reset), the equivalence proof of the final
netlist with the spares in, the register comparison with the RTL of every unit
(R16, R28), the fault test of the six-cycle return bound (R13), the hand-off
views and their checks (`make handoff`, R15), the spare cells, the timed scan
enable and the base rebuild (R22), the reset edge E2 and the flow's mode
switch (R28), the latency bounds at 4 to 8 lanes (R29), and the integration
notes, whose figures come from R28's layout.

Open and known weaknesses:

- The first global route of the final layout is 2 tracks over, on two
  edges that keep free tracks, against 1 in R22 and 0 in R21, and the route
  after the repair on it is 3 tracks over. Over placer seeds 1 to 10 R22's
  flow ended its first route 0 to 12 tracks over (0 once), and none of the
  twelve placement changes of R23 and R24 (placement density, the placer's
  congestion aim, padding, wider or taller spines, spares kept out of the
  spine's middle and others) nor the router's capacity cut in the spine's
  middle or a spreading after a trial route did better than the flow, nor
  did an annealing pass after the placement's repair, long nets held to M6
  and M7, the segment registers spread over the spine (R20, R25), every
  other pair of the power grid's M5 straps taken out over the spine, or a
  wider, shorter spine of the same area (R26). The vertical layers in the
  middle of the shifter's spine are near full, two thirds of the wires
  crossing it are the shifter's funnel and write data, and a wider spine
  moves the excess to M2 north of the keep-out (R20 to R24,
  runs/r20_congestion.png). Lowering the crossing needs another structure of
  the shifter's segment select, a change of the RTL that was not made (R26).
  The detailed router leaves no violation. Since more than three
  well-founded attempts missed this bar, it stays listed here with its best
  figure (0 in R21) and its cause, and no new attempt was made on R28's
  layout.
- The static IR drop on VDD is 1.97% against the limit of 2% (R22 1.60%),
  worst in the top rows at the north edge, x 177 to 217 um, where the window
  port's skid registers and their hold buffers stand (R28).
- The bench's time is read as CPU seconds, and the same binary read 24.1 s
  and 31.6 s within minutes on one machine (R21); the same testbench and RTL
  read 15.6 s to 31.1 s over R22 to R27, above the aim of 30 s once (R26),
  and 15.7 s in R28.
- Five mutants survive. Each survivor's claim is an RTL assertion checked in
  every bench run, but the mutant check reads the RTL without assertions,
  so no short case catches them (R13, R28).
- The next-beat bounds of 26 cycles at 7 and 4 lanes are derived from the
  pipeline and were not reached by the latency harness (R29).
- The register comparison was cleared by packing six one-bit register arrays.
  A small block with the same declarations compared cleanly unchanged, so the
  exact trigger in the RTL reading was not isolated (R16).
- The hand-off SPEF comes from the layout tool's extraction, which reads
  setup a few ps worse than sign-off's (integration notes, section 2.3).
- Power, drop and the macro paths rest on the macros' typical-only Liberty,
  and the DRC deck ran on a sample of windows.
- The synthesized cell count is above the plan's 80,000 (specification,
  section 11).
- The base rebuild needs a clone with the base commit in its history, and
  release 1.4's base rebuilds only from a checkout of commit ff1f3e6.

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
`make scan-enable-timing` reads the delays from `scan_en` to the enables on
a sign-off run's parasitics. `make finish BASE_COMMIT=<commit>` rebuilds a
release's base layout from that commit's RTL, constraints and synthesis
script, and `make base-check` is run at every release. `make latency`
(13 minutes) and `make latency-ports` run the latency and port acceptance
harnesses of `tests/latency` against the interface's bounds at 4 to 8 lanes,
outside `make check`. `scripts/shift_slack_probe.tcl` (`make run-script
SCRIPT=scripts/shift_slack_probe.tcl PROBE_DELAY=4500`) prints the routed
layout's stage slack lines with `scan_en` arriving late in mode `shift`.

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, where every tool
command of the flow stands. The documents are in `doc/`: the specification,
the interface, the review table and the integration notes. The runs that
decided something are listed in `runs/README.rst`.
