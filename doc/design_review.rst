.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

=====================================
Arvika-GPM Prediction Blender: Review
=====================================

1 Findings
==========

The plan was reviewed before design work by reading it against the
requirements with concrete cases. The findings, the fix that the
specification took and the test or run that covers each are listed in the
following table. The status column gives the state at the commit that the
README names, and a finding whose test does not pass yet is marked open.
Setup at the slow corner is met at placement and after routing, and the
floorplan check measures each port register's distance from its pin. The
static drop passes at sign-off with M8 straps at 7.2 um (S8). The six-cycle
bound of R2 is checked by two RTL assertions. The neighbor lines must pass a
reference beat to the intra side in the cycle it leaves the return port
register, and a blocked intra segment must issue at most two cycles after
its last reference entered the assembly. The fault test of the sign-off
configuration adds one register stage between the return port register and
the assembly, and every bench run fails on it. Before the first assertion
was added, that stage passed every run, because the second assertion counts
from the assembly and the late run's bound of 16 cycles still held (16 for
the chroma beat). S8 rests on the macros' stated powers and Liberty, so its
figure is an estimate.

.. table:: Review findings

   ==== ======================================================== ======== ============================================== ===================================== ======
   ID   Failing case                                             Severity Fix                                            Covered by                            Status
   ==== ======================================================== ======== ============================================== ===================================== ======
   R1   two template rows a cycle read words 8r and 8r+9 of one  serious  one window row a cycle serves two template     workload run (``cu64_cycles``),       closed
        bank, and a 64x64 unit grew to about 2,926 cycles                 rows of two candidate rows                     search run (search bound)
   R2   a late chroma or planar far-side sample went through     serious  every intra reference has a register path into late run (luma, chroma, planar beats    closed
        an SRAM and missed the six-cycle bound                            the reference store, planar uses row registers withheld), RTL assertions, fault
                                                                                                                         test of one more stage
   R3   readies could not fall while ``rst_n`` was low, so beats serious  input readies clear at the port register's     reset run on every port at the        closed
        taken in the first cycles of reset were lost silently             stage, the skid buffers and ``pred_valid`` one minimum length, every input offering
                                                                          tree stage before the leaf                     at E2
   R4   a gated register missed the synchronous reset and kept   serious  the clock-gate wrapper ORs reset into the      four-state simulation after reset,    closed
        a stale valid bit                                                 enable, valid flops are ungated                gate-level runs from random starts
   R5   the kit's SRAM model ORs writes and drives X after an    serious  own plain-write models in every simulation,    windows run (complementary rewrite)   closed
        idle cycle                                                        read data registered the cycle after
   R6   a registered output ran at half rate or duplicated beats serious  two-entry skid buffer with ``pred_ready`` on   workload run, stalls run              closed
                                                                          its load enables
   R7   with search range 0 the blend read mask rows before they serious  the generator starts at decode, the blend      search run (range 0, search off)      closed
        were written                                                      starts when the mask is complete
   R8   4-wide chroma strips of 8-wide units had no beat format  serious  rows 2k and 2k+1 share a beat and a word       shapes run (8x8, 8x16, 8x32, 8x64)    closed
   R9   a wide-angle row of 8x64 at mode 55 spans 57 samples,    serious  such rows take up to three segment cycles      modes run (wide angles on tall and    closed
        more than the 24-sample segment                                                                                  wide units)
   R10  port registers 115 um from their pins behind macros      serious  edge channels for port registers within 20 um  placed timing at SS, floorplan check  closed
   R11  the lane rule picked 7 lanes, which run at 4-lane speed  serious  8 lanes while the block fits the sign-off      first-synthesis count in the run      closed
                                                                          capacity (specification section 11)            record, workload run
   S1   a 4-bit fraction cannot set the chroma 1/32 phase        minor    the descriptor carries the integer parity      shapes run (odd and even vectors)     closed
   S2   one flag per region cannot give a partial above-right    minor    runs in units of four samples                  search run (partial runs)             closed
        run
   S3   a complete unclaimed window could be overwritten         minor    a complete window is held for one unit         windows run (two windows ahead)       closed
   S4   after a reset in mid-window, beats arrive with no first  minor    beats are discarded until a first beat         reset run (reset in mid-window)       closed
        beat
   S5   a residual adder that couples its ports can deadlock     minor    ``pred_ready`` never waits on the return port  integration notes, late run           closed
   S6   an RVT scan flop needs 132 ps of clock-to-output and     minor    flip-flops are LVT                             placed timing at SS                   closed
        setup at SS
   S7   clock-gate enables had the 400 ps logic rule             minor    enables from registers with at most 250 ps     placed gating checks at SS            closed
   S8   the grid pitch was set from the macro powers alone       minor    pitch from workload plus macro power           sign-off IR drop                      closed
   S9   ``scan_out`` tied low differs from the scan netlist      minor    equivalence with ``scan_en`` 0, scan outputs   equivalence in CI                     closed
                                                                          left out
   C1   a half-sample vector at a white-to-black edge gives      serious  16-bit signed storage of ``P - 8192``          edges run, model self-check           closed
        18,414, which a 14-bit store wraps, so white came out
        as 127
   C2   the template with one neighbor unavailable was read two  serious  the cost covers only available template parts, search run (four availability cases)  closed
        ways, and the chosen vectors differed                             (0, 0) with no template
   C3   after reset, return beats left from the previous unit    serious  the residual adder drops pending beats and     reset run with sources restarting     closed
        were taken as the next unit's template                            the cache rewrites windows after reset
   C4   beat packing of return groups was open, and a partial    serious  each group starts a new beat, with the group   search run (partial runs), every case closed
        above-right run gave 73 or 74 beats                               order and counts in the interface
   C5   choosing lanes by cell count selects 5 to 7, which take  serious  as R11                                         as R11                                closed
        two passes per strip row
   ==== ======================================================== ======== ============================================== ===================================== ======

2 Closure Findings
==================

After the first full sign-off pass (R12) the configuration, the project's
own checks and the layout were read again for closure. The findings, their
fix and the run that records each are listed in the following table, with
the state at the commit that the README names.

.. table:: Closure findings

   ==== ======================================================== ============================================== ===================================== ======
   ID   Finding                                                  Fix                                            Covered by                            Status
   ==== ======================================================== ============================================== ===================================== ======
   K1   the search and intra units were listed as retimed,       one-bit two-dimensional register arrays        R16, register comparison of the full  closed
        although synthesis moves no register                     packed, table removed                          block with no point undecided
   K2   the R2 bound assertion was never seen to fire            fault test of one more register stage, and a   R13, fault check of every sign-off    closed
                                                                 neighbor-line assertion that catches it        run
   K3   global-route overflow rose to 299 with the M8 straps     rail vias on M4 tracks, sparser stacks outside R14, R17, R18, R20 to R26, R28        open
                                                                 the pin channels, a tall band for the keep-out (first route 2 on R28's layout, 3
                                                                 (R14); the shifter in a spine beside the       after the repair; 0 to 12 over ten
                                                                 window block, no stack within 2 um of a pin    placer draws of R22's flow, 0 to 5
                                                                 edge (R18); the spine's region dropped after   for R21's flow, no change tried lower
                                                                 global placement (R20); spares placed after    on any draw)
                                                                 global placement where it left room (R22)
   K4   the bench took 37.1 s of the 40 s allowed                clock toggled in the main loop, search run's   R13, R19, R20, R21, bench figure of   closed
                                                                 first pass shortened (R13); profile and        each sign-off run (17.6 s in R21,
                                                                 window floor recorded (R19); profile by unit   31.1 s in R26's release run)
                                                                 (R20); the shifter's selects and the
                                                                 interpolation products evaluated at their
                                                                 gated edges, logic unchanged (R21)
   K5   five surviving mutants rested on reasoning alone         one RTL assertion for each survivor's claim,   R13, every bench run                  closed
                                                                 checked in every run
   K6   the README picture did not show the floorplan            floorplan drawn from the final layout, straps  R14, ``make picture-floorplan``       closed
                                                                 and routing hidden, lanes coloured
   K7   the sign-off build removed a linked build folder         the folder is emptied instead                  ``make clean`` on a linked folder     closed
   K8   no mode timed ``scan_en``, and the placer's chain of 18  the shift mode times ``scan_en`` under its     R22, sign-off slack and electrical    closed
        stages took 1,529 ps; timed, the reset register's        port budget; the flow builds it as a tree of   checks in mode ``shift``,
        enable missed hold by 62 ps and the pin had no buffer    1,215 buffers from a buffer at the pin         ``make scan-enable-timing``
   K9   the base layers held no spare cells for a fix in metal   groups of 13 spares and a tie cell, every row  R22, spare check of                   closed
        only                                                     site within 20 um, fixed before repair (122    ``make check-floorplan`` and
                                                                 groups in R22, 124 in R28)                     ``make check-layout``
   K10  a release's layout could not be rebuilt once ``rtl/``    the base build synthesizes the release         R22, two clean builds with the same   closed
        changed                                                  commit's sources from git                      final DEF and GDS
   K11  the views check timed mode ``shift`` after ``func`` in   each kind, corner and mode timed in a session  R23, ``make check-views``, which      closed
        one session, so ``scan_en`` stayed held low in shift     of its own, one table each                     fails on a missing or mixed table
   K12  with placer seed 3 the scan enable stage stopped on a    the kit's clock buffers and inverters taken    R23, seeds 1 to 5 built through the   closed
        clock inverter that the placer put on ``scan_en``        off ``scan_en`` with the rest                  global route
   K13  input beats transferred at reset edge E2 into skid       the input readies take the port register's     R28, reset run with every input port  closed
        buffers that the same edge cleared, because each         stage as hold and are low at E2                offering at E1 and E2
        ready shared its buffer's reset stage
   K14  the layout stages read mode ``func`` before the flow's   a mode switch removes every port's case        R28, stage shift lines, a route check closed
        own mode and ``shift`` in one session, so ``scan_en``    analysis before it reads the constraints       on a late ``scan_en``
        stayed held low in their hold repair and shift slack
   K15  the interface's search time, first-beat bound and late   bounds restated from the pipeline for 4 to 8   R29, ``make latency`` and ``make      closed
        return bound failed at small ranges and below 8          lanes, acceptance of two beats into the skid   latency-ports``, search and late runs
        lanes, and its port acceptance rules were wrong          buffers stated
   ==== ======================================================== ============================================== ===================================== ======
