# Arvika-GPM prediction blender

`gpm_blender` is the geometric-partition inter-intra prediction blender of an
8K decode core. For each coding unit (8x8 to 64x64 luma, 4:2:0, 10-bit) it
refines the inter motion vector by a template search, interpolates the inter
side, predicts the intra side from reconstructed neighbors and blends the two
along the partition line. It is hardened flat in ASAP7 at 680 ps with
nineteen SRAM macros and eight lanes.

![floorplan of the final layout: macros outlined, lane slices coloured by lane, spare cell groups in green, keep-out hatched, port registers in black](runs/layout.png)

## Targets

The figures below come from commit 6a50329: the full sign-off run R22 from a
clean clone (`make signoff SIGNOFF_FLAGS=--record`,
runs/r22_spares_scan_enable.rst). The full sign-off of commit b43e4d0 (R23,
runs/r23_views_and_route_draws.rst) and the full sign-off and release runs of
commit 8376816 (R24, runs/r24_spine_crossings.rst) and of commit 620fa24 (R26,
runs/r26_spine_room.rst) built the same layout byte for byte and gave the same
figures, but for the bench's time, and so did the full sign-off and release
runs of commit cac84ba on a replaced machine (R27, runs/r27_new_machine.rst). The placed figure, the overflow and the
spare figures come from the flow's logs, maps and checks of that build. The
outline is fixed at 329.616 x 206.010 um since the RTL freeze
(runs/r09_timing_round_and_freeze.rst). The RTL changed after the freeze only
in commit 1178a3c (R16), by assertions (R13) and in commit 3c8701f (R21),
which left the synthesized netlist unchanged, and release 1.4 has the netlist
of release 1.3.

| Target | Limit | Measured | Status |
|---|---|---|---|
| 64x64 latency (`cu64_cycles`) | at most 2,400 cycles | 2,128 | met |
| Placed setup, func, SS | at least -34 ps | +13.0 ps | met |
| Setup slack, func, SS, after routing | at least 0 ps | +10.6 ps (R21 +11.0) | met |
| Hold slack, func, FF, after routing | at least 0 ps | +9.6 ps (R21 +9.6) | met |
| Shift mode setup at SS, hold at FF, `scan_en` timed | at least 0 ps | +2,349 ps, +9.6 ps | met |
| `scan_en` to the scan flip-flops, SS | timed in mode `shift` | 387.7 ps latest, 236.5 ps earliest (1,529 ps through a chain in R21) | met |
| Spare cells | 1% to 2% of cells, every site within about 20 um | 1,586 in 122 groups (1.4%), every row site within 19.9 um | met |
| Outline | 67,900 to 67,910 um2, aspect 1.59 to 1.61 | 67,904 um2, 1.600 | met |
| Starting utilization, spares counted | 63% | 63.25% | met |
| Keep-out 25 x 25 um, no cells or M1 to M5 | empty | empty | met |
| Lane and port registers on their sites | all | 11,528 of 11,528 | met |
| Port registers from their pins | about 20 um | at most 6.1 um | met |
| SLVT share | at most 28% of cells | 7.9% | met |
| Scan chains | 16, near-equal | 16 of 1,871 to 1,872 | met |
| Global-route overflow, first route | 0 | 1 track (0 in R21, 10 in R18, 27 in R17); 0 to 12 over ten placer draws, one at 0 (R23, R24), where R21's flow gives 0 to 5, one at 0 (R25) | missed by one track, listed open |
| Global-route overflow, after the repair on global routes | no worse than R21's 5 | 5 tracks | met, 0 still open |
| Router violations, judged layout-rule markers | 0 | 0, 0 | met |
| Clock slew at TT, port skew at SS | 60 ps, 34 ps | 28.4 ps, 8.2 ps | met |
| Static IR drop, VDD and VSS | at most 2% | 1.60%, 1.50% (estimate) | met |
| Register comparison with the RTL | every register proved | 30,252 of 30,252, none undecided | met |
| Base layout rebuilt after an RTL change | final DEF and GDS the same | the same, byte for byte (R22, R27) | met |
| Synthesized cells | about 80,000 planned | 112,623 | 8 lanes kept (specification, section 11) |
| Lines and branches covered | 90% | 99.5%, 98.2% | met |
| Mutants over all modules, control | 85%, 70% | 93.3%, 85% | met |
| Bench, twelve runs | under 40 s, with 25% margin (30 s) | 15.6 s (17.6 s in R21, 24.9 s in R23, 28.6 s in R24, 31.1 s in R26's release run, 26.9 s and 23.1 s alone after it, 21.3 s and 27.3 s in R27) | limit met, margin missed on R26's release reading |

## Status

The block is signed off at commit 6a50329: the full run R22 from a clean clone
gave SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna,
rebuilt, levels, record) and `signoff/pending` empty, and `runs/signoff.csv`
holds its figures. The release run on the same build (`signoff run
signoff/gpm_blender.toml --release`) gave SIGNOFF PASS with 30 checks passed,
so release 1.4 is commit 6a50329 (release 1.3 was commit 3c8701f, R21; 1.2
commit d9b902f, R20; 1.1 commit 3c73064, R18; 1.0 commit 8f7387e, R17). After
it, commit 5c26679 times each mode of the views check in a session of its own
and commit 8fdcb84 lets the scan enable stage take clock inverters off
`scan_en`; the layout is unchanged. The full run R23 from a clean clone of
commit b43e4d0 gave SIGNOFF PASS with 30 checks passed (the record check
against R22's figures among them) and `signoff/pending` empty. The commits
after b43e4d0 change only documents. Among them, R24
(runs/r24_spine_crossings.rst) reads what crosses the spine's middle and draws
more placements and router settings, with the layout unchanged, and its full
sign-off of commit 8376816 from a clean clone and the release run on the same
build both gave SIGNOFF PASS with 30 checks passed and `signoff/pending`
empty. So did the full sign-off of commit 620fa24 from a clean clone and the
release run on its build (R26). Release 1.4 stays commit 6a50329, whose layout
they built. R25 (runs/r25_r21_route_draws.rst) draws R21's flow over the same
ten placer seeds as the release flow, and R26 (runs/r26_spine_room.rst) gives
the spine more vertical room in two ways, both with the layout unchanged.
On a replaced machine with the same tool versions, the full sign-off of
commit cac84ba from a clean clone gave SIGNOFF PASS with 29 checks passed
(the lock check had no locked copy to compare there) and `signoff/pending`
empty, and the release run on its build gave SIGNOFF PASS with 30 checks
passed. Both built the released layout byte for byte (R27).

Release 1.4 changes no function. It adds 122 groups of spare cells to the
base layers for fixes in metal only (specification, section 8.5), and the
shift mode now times `scan_en`, which reaches every scan enable and clock
gate test enable through a balanced buffer tree of 1,215 buffers instead of
the placer's chain of 18 stages (integration notes, section 8). The base
layout of a release can be rebuilt from that release's commit after `rtl/`
has changed (`make finish BASE_COMMIT=c66ec8f` for release 1.4,
specification, section 8.8).

Closed: the specification, the model, the RTL of every unit with all twelve
bench runs passing, the flow from synthesis to GDS with its own checks
(floorplan, port registers, spare cells, layout, routing, clocks, scan shift
through all 16 chains, four-state reset), the equivalence proof of the final
netlist with the spares in, the register comparison with the RTL of every unit
(R16, R22), the fault test of the six-cycle return bound (R13), the hand-off
views and their checks (`make handoff`, R15), the bench's time cut to 17.6 s
(R21), the spare cells, the timed scan enable and the base rebuild (R22), the
views check one mode a session and the scan enable stage on other placer seeds
(R23), and the integration notes, whose figures come from R22's layout.

Open and known weaknesses:

- The first global route of the final layout is 1 track over, on one M3
  edge in the shifter's spine, against 0 in R21, and the route after the
  repair on it is 5 tracks over, as in R21. Over placer seeds 1 to 10 the
  flow's first route ends 0 to 12 tracks over (0 once), and none of the
  twelve placement changes of R23 and R24 (placement density, the placer's
  congestion aim, padding, wider or taller spines, spares kept out of the
  spine's middle and others) nor the router's capacity cut in the spine's
  middle or a spreading after a trial route did better than the flow, nor
  did an annealing pass after the placement's repair, long nets held to M6
  and M7, the segment registers spread over the spine (R20, R25), every
  other pair of the power grid's M5 straps taken out over the spine, or a
  wider, shorter spine of the same area (R26).
  R21's own flow, drawn with the same ten seeds, ends its first route 0 to 5
  tracks over (0 once, on seed 1, which gave R21's figure), and has more of
  the die above what detailed routing can fill on every seed (R25). The
  vertical layers in the middle of the spine are near full, two thirds of
  the wires crossing it are the shifter's funnel and write data, and a wider
  spine moves the excess to M2 north of the keep-out (R20 to R24,
  runs/r20_congestion.png). The placer already folds the shifter's window as
  a designed order would (R24), so lowering the crossing needs another
  structure of its segment select, a change of the RTL beyond release 1.4
  that was not made (R26). The router reports free tracks on every such
  edge, and the detailed router leaves no violation. Since more than three
  well-founded attempts missed this bar, it stays listed here with its best
  figure and its cause, and release 1.4 went on from the released layout.
- The bench's time is read as CPU seconds, and the same binary read 24.1 s
  and 31.6 s within minutes on one machine (R21); the same testbench and RTL
  read 15.6 s in R22, 24.9 s in R23, 28.6 s in R24's release run and 31.1 s
  in R26's, above the aim of 30 s, and 26.9 s and 23.1 s when run alone just
  after it (R26), then 21.3 s and 27.3 s in R27's two runs.
- Setup at SS after routing is +10.6 ps, on the path from the port
  `refw_data[40]` to its skid register (R22).
- Five mutants survive. Each survivor's claim is an RTL assertion checked in
  every bench run, but the mutant check reads the RTL without assertions,
  so no short case catches them (R13).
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
  the working tree's layout scripts and tools as released.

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
script, and `make base-check` is run at every release.

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, where every tool
command of the flow stands. The documents are in `doc/`: the specification,
the interface, the review table and the integration notes. The runs that
decided something are listed in `runs/README.rst`.
