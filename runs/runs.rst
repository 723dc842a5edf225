Runs
====

Every run that decided something is listed here, failed ones too, with a record of its own.
Timing is at the SS corner with 5% OCV, 36 ps setup uncertainty and ideal clocks, read with the functional constraints (``scan_en`` and ``test_mode`` held at 0) and placement parasitics.
The SRAM timing rests on its typical-only Liberty with a 10% derate, so every slack here is an estimate.
Hold, overflow and DRC are not measured before the clock tree and routing, and are marked as not run.
Routed timing (R1, R4, R5, R6, T1, T2) is the flow's own report on parasitics extracted from the layout, with the flow constraints (``scan_en`` free); the sign-off figures are in the README.
T3 gives the flow's figures after repair at global routing, T4 those on its extracted wires before the post-route repair, and R7 its sign-off figures; R8 gives the flow's final figures, T5 sign-off's setup and the flow's final hold, T6 the flow's figures at global routing.
R9 gives its sign-off figures, T7 the flow's figures at global routing, T7c sign-off's setup (on the R9 bank) and the flow's final hold.
C1 (bank) gives its sign-off figures and C1 (top) the flow's figures at global routing.
C2 gives the sign-off figures of both levels; S1, M2 and M3 the flow's figures at global routing, on C1's bank views.
C3 gives the sign-off figures of both levels; E1, E2, T3, R4 and R4b the flow's figures at the stage named, and B1 to B6 those of the bank's post-route round on its own extraction.
C4 gives the sign-off figures of both levels; K6 to K17 the flow's figures at the stage named, and K9's, K11's and K17's flat setup on their first route's extraction.
R10 gives the sign-off figures of both levels, M11 and M12 the router's markers of bank floorplan trials, and K17f the top's sign-off figures of trial K17 after its post-route round.
C5 gives the sign-off figures of both levels, and K17g the top's sign-off figures of K17f's first route with the port reference chosen on extracted wires.
C6 gives the sign-off figures of both levels after the register bridge and ``TABLE_BASE`` mends.
C7 gives the sign-off figures of both levels with the top's clock pin at the M5 minimum width and the gaps at short edges measured.
The check of the bank's timing views against flat timing is in v1_bank_views.rst, and the trace of the hand-off model's remaining setup difference at ``scan_in[7]`` in v2_view_tables.rst.
The global route estimate of C2 and C3 against the extraction of their first routes, with a proposed layer RC, is in rc_correlation.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - ccu_bank, 16 entries
     - d1ae9ae
     - detailed placement
     - -8.8
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - p1_bank_place.rst
   * - P2
     - ccu_bank, 32 entries
     - b78d454
     - detailed placement
     - -13.7
     - -24.2
     - not run
     - not run
     - not run
     - 5,024
     - p2_bank_place.rst
   * - P3
     - ccu_top, one reset net
     - b78d454
     - detailed placement
     - -113
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - p3_top_place.rst
   * - P4
     - ccu_top, reset copies
     - 3ca1588
     - detailed placement
     - -54.5
     - -3,177
     - not run
     - not run
     - not run
     - 45,677
     - p3_top_place.rst
   * - R1
     - ccu_bank, 32 entries
     - b78d454
     - detailed routing, 6 iterations, GDS
     - -17.1
     - -19.4
     - +2.2 ps at FF
     - 537 (first global route)
     - 1,150
     - 4,090 cells, 58.9%
     - r1_bank_route.rst
   * - R2
     - ccu_bank, all SRAMs MY
     - 605cf70 (before blockages)
     - global routing, stopped on overflow
     - not run
     - not run
     - not run
     - 386
     - not run
     - not kept
     - r2_bank_floorplan.rst
   * - R3
     - ccu_bank, channels blocked, M3 at 5.4 um
     - 605cf70 (before the east strip was blocked)
     - global routing, stopped during repair
     - -257 before repair
     - not kept
     - not run
     - 197
     - not run
     - not kept
     - r2_bank_floorplan.rst
   * - R4
     - ccu_bank, band beside the row blocked
     - 605cf70
     - detailed routing, 14 iterations, GDS, views
     - -66.3
     - -1,035
     - +4.6 ps at FF
     - 0
     - 10
     - 5,480, 58%
     - r2_bank_floorplan.rst
   * - T1
     - ccu_top on the R4 bank
     - c4f9396
     - detailed routing, 14 iterations, GDS
     - -46.3
     - -156
     - -17.0 ps at FF
     - 0
     - 6
     - 46,744, 54%
     - t1_top_route.rst
   * - R5
     - ccu_bank, R4 repaired after routing
     - bafc921
     - post-route repair, 7 router passes, GDS, views
     - -8.7 (on ``scan_en``; +0.2 at sign-off)
     - -180
     - +9.6 ps at FF
     - 0
     - 12
     - 5,488, 58%
     - r5_bank_eco.rst
   * - T2
     - ccu_top on the R5 bank, new grid
     - 05d5ad5
     - post-route repair, whole top routed again, GDS
     - -21.5
     - -88 (sign-off)
     - +6.6 ps at FF
     - 0
     - 6
     - 46,788, 54%
     - t2_top_second_pass.rst
   * - R6
     - ccu_bank, new floorplan, 20% slew margin
     - 232a5e2
     - post-route stage, GDS, views (for T3 and T4)
     - -56.1
     - -755
     - +5.3 ps (flow)
     - 0
     - 2,166
     - 5,593, 59%
     - r6_bank_margins.rst
   * - R7
     - ccu_bank, new floorplan, no margin
     - 0303e8e
     - post-route stage, GDS, views, sign-off
     - -30.2 (sign-off)
     - -327 (sign-off)
     - -31.3 ps at FF (sign-off)
     - 0
     - 30
     - 5,486, 58%
     - r7_bank_floorplan.rst
   * - T3
     - ccu_top on the R6 bank, new grid and views, stock tree
     - 232a5e2
     - global route (stopped in detailed routing)
     - -207.0
     - -2,373
     - +9.1 ps (flow)
     - 0
     - not run
     - 46,922, 54%
     - t3_t4_top_tree.rst
   * - T4
     - as T3, own clock tree
     - 232a5e2 with the tree of b212e71
     - detailed routing (clean), extraction; post-route stage stopped
     - -197.2 (extracted)
     - -1,185
     - -26.0 ps (extracted, before repair)
     - 0
     - 0
     - 47,105, 54%
     - t3_t4_top_tree.rst
   * - R8
     - ccu_bank, R7 with fanout buffers of four drive strengths and two post-route rounds
     - 133a2fa, post-route stage of 4d2b204 and 16ba9db
     - post-route rounds, GDS, views, sign-off
     - -5.3 (final, flow)
     - -12.6
     - +9.2 ps (final, flow)
     - 0
     - 16
     - 5,516 at global route, 59%
     - r8_bank_rounds.rst
   * - T5
     - ccu_top on the R7 bank, registered idle condition
     - 133a2fa, post-route stage of 496aee6
     - post-route rounds, GDS, sign-off
     - -56.4 (sign-off)
     - -133 (sign-off)
     - +8.9 ps (final, flow)
     - 0
     - 0
     - 47,242, 54%
     - t5_t6_top.rst
   * - T6
     - as T5 with a registered message buffer head
     - cc26b7b
     - global route
     - -132.1
     - -615
     - +0.8 ps (flow)
     - 0
     - not run
     - not kept
     - t5_t6_top.rst
   * - R9
     - ccu_bank, tie cells beside the SRAM pins, swap-only last round
     - fe33440
     - post-route rounds, GDS, views, sign-off
     - +12.4 (sign-off)
     - 0
     - +6.4 ps (sign-off)
     - 0
     - 6
     - 5,518 (final), 59%
     - r9_t7_closure.rst
   * - T7
     - ccu_top on the R8 bank, strong bank pin drivers, clock wires estimated on M5
     - fe33440
     - global route (stopped in the first route)
     - -131.4
     - -2,190
     - +8.8 ps (flow)
     - 0
     - not run
     - not kept
     - r9_t7_closure.rst
   * - T7b
     - as T7 with the message arbiter in a placement region
     - 130268e (not landed)
     - global placement (failed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - r9_t7_closure.rst
   * - T7c
     - as T7 with the arbiter reflected into the east strip; signed off on the R9 bank
     - 9f7d481
     - post-route rounds, GDS, sign-off
     - T7C_WNS
     - T7C_TNS
     - +4.6 ps (final, flow)
     - 0
     - 0
     - 47,183, 54%
     - r9_t7_closure.rst
   * - T8
     - as T7c with the reflection repeated up to three times
     - t8 branch of the worktrees (not landed)
     - global route
     - -29.0
     - -136
     - +9.9 ps (flow)
     - 0
     - not run
     - not kept
     - r9_t7_closure.rst
   * - T9
     - as T7c with the reflected arbiter cells held during the second spread
     - t9 branch of the worktrees (not landed)
     - global placement (stopped, overflow held at 0.26)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - c1_clean_run.rst
   * - C1a
     - both levels, ``make -j3 signoff`` from a clean checkout
     - 63db806
     - top global route (stopped: a clock gate joined to a register leaf)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - c1_clean_run.rst
   * - C1b
     - both levels, as C1a with the gate joined to the gate tree
     - b9cc215
     - bank first route (stopped: views' SS clock-to-output moved)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - c1_clean_run.rst
   * - C1 (bank)
     - ccu_bank, from the clean run, finished by a second make in the same checkout
     - 8c4137c
     - post-route rounds, GDS, views, sign-off
     - -6.9 (sign-off)
     - -28.8
     - +8.0 ps (sign-off)
     - 0
     - 4
     - 5,519 (final), 59%
     - c1_clean_run.rst
   * - C1 (top)
     - ccu_top, from the clean run
     - 8c4137c
     - first post-route round (stopped, GRT-0703)
     - -43.1 (global route)
     - -431
     - +9.7 ps (flow)
     - 0
     - 0 (first route)
     - 47,222 (global route), 54%
     - c1_clean_run.rst
   * - C2 (bank)
     - ccu_bank, ``make -j3 signoff`` from a clean checkout, both levels
     - 6584539
     - post-route rounds, GDS, views, sign-off (OPEN after a second run with the run's rows)
     - -3.7 (sign-off)
     - -11.3
     - -2.3 ps (sign-off)
     - 0
     - 6
     - 5,519 (final), 59%
     - c2_clean_run.rst
   * - C2 (top)
     - ccu_top, from the same run; its sign-off at 16820d1, which changes no stage
     - 6584539
     - post-route rounds, GDS, sign-off (OPEN), own checks, hand-off
     - -20.5 (sign-off)
     - -139.8
     - -47.4 ps (sign-off)
     - 0
     - 0 (234 'tool:' DRC markers)
     - 47,251 (final), 54%
     - c2_clean_run.rst
   * - S1
     - ccu_top and ccu_bank, C1's global placement stitched by clock branch, at 2 threads
     - 53d23bf
     - global route (top), tree (bank)
     - -4.2 (top, global route)
     - -7.1
     - +9.8 ps (flow)
     - 0
     - not run
     - 46,485 (top, global route), 53%
     - round3_trials.rst
   * - M1
     - ccu_top, head register with a binary read pointer, S1's stitch
     - a113fe1 with 53d23bf
     - placement (stopped)
     - -90.9 (placement)
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - round3_trials.rst
   * - M2
     - ccu_top, one-hot read select
     - 1940f9c with 53d23bf
     - global route
     - -56.1 (global route)
     - -161.7
     - flow, met
     - 0
     - not run
     - not kept
     - round3_trials.rst
   * - M3
     - ccu_top, M2 without the reflection step
     - f00b6e5
     - global route
     - -9.6 (global route)
     - -37.2
     - flow, met
     - 0
     - not run
     - not kept
     - round3_trials.rst
   * - C3 (bank)
     - ccu_bank, ``make -j3 signoff`` from a clean checkout, both levels
     - 8d2097a
     - post-route rounds, GDS, views, sign-off (OPEN after a second run with the run's rows)
     - -2.3 (sign-off)
     - -6.4
     - +3.3 ps (sign-off)
     - 0
     - 5
     - 5,333 (final), 57%
     - c3_clean_run.rst
   * - C3 (top)
     - ccu_top, from the same run
     - 8d2097a
     - post-route rounds, GDS, sign-off (FAIL on a stale row), own checks
     - +3.5 (sign-off)
     - 0
     - -2.1 ps (sign-off)
     - 0
     - 0 (236 'tool:' DRC markers)
     - 46,706 (final), 53%
     - c3_clean_run.rst
   * - E1
     - ccu_top and ccu_bank, post-route round keeping every unchanged wire, on C3's first routes
     - a4e4295
     - top: round 1 to sign-off checks (partial); bank: round 1 (router stopped, then every signal net routed again)
     - top met (sign-off), bank met (flow)
     - 0
     - top met (sign-off), bank not judged
     - 0
     - top 0, bank 369
     - not kept
     - round4_trials.rst
   * - E2
     - ccu_bank, post-route round keeping the clock wires, on C3's first route
     - 215de63
     - round 1 and its extraction
     - met (flow)
     - 0
     - +8.7 ps (flow)
     - 0
     - 0
     - 5,333, 57%
     - round4_trials.rst
   * - T3
     - ccu_top, tree script with trunk and late-leaf fixes, on C3's placement
     - d57d566
     - global route
     - -51.6 (global route, before repair), met after
     - -522.7
     - +3.4 ps (flow)
     - 0
     - not run
     - 46,598, 53%
     - round4_trials.rst
   * - R4
     - ccu_bank and ccu_top, input-register RTL with E1 and T3, from synthesis
     - c4d5411 with d57d566
     - global route (top on C3's bank views)
     - bank -161.4, top -54.9 (before repair), met after
     - -1480.8, -833.3
     - flow, met
     - 0
     - not run
     - top 46,697, 53%
     - round4_trials.rst
   * - R4b
     - ccu_bank, R4 with layer capacitance fitted to C3
     - 8eac236
     - first route and its extraction
     - met (first extraction, flow)
     - 0
     - not run
     - 0
     - 7
     - 5,343, 57%
     - round4_trials.rst
   * - C4 (bank)
     - ccu_bank, ``make -j3 signoff`` from a clean checkout, both levels
     - 1c687be
     - post-route rounds, GDS, views, sign-off (OPEN after a second run with the run's rows)
     - +24.9 (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 2
     - 5,353 (final), 57%
     - c4_clean_run.rst
   * - C4 (top)
     - ccu_top, from the same run
     - 1c687be
     - post-route rounds, GDS, sign-off (FAIL on a setup miss and stale rows), own checks
     - -3.9 (sign-off)
     - -6.0
     - +2.7 ps (sign-off)
     - 0
     - 0 (236 'tool:' DRC markers)
     - 46,732 (final), 54%
     - c4_clean_run.rst
   * - K6
     - ccu_top, regional clock trunk and taps, on C4's placement
     - not committed (the work tree before cc8fde2)
     - global route
     - -98.9 (global route, before repair), met after
     - -2,021.9
     - +10.0 ps (flow)
     - 0
     - not run
     - 46,453, 53%
     - round5_trials.rst
   * - K7
     - ccu_top, K6 with the gate regions' shared delay and fixed clusters
     - not committed (the work tree before cc8fde2)
     - global route
     - -91.0 (global route, before repair), met after
     - -585.8
     - +9.2 ps (flow)
     - 0
     - not run
     - 46,368, 53%
     - round5_trials.rst
   * - K9, K9r
     - ccu_top, K7 with the estimate across and up and full-depth far halves, run twice
     - cc8fde2
     - first route and its extraction (K9), tree stage (K9r)
     - -81.6 (global route, before repair), met after; +9.2 flat at SS on the first route
     - -993.0
     - +10.0 ps (flow, global route)
     - 0
     - 0
     - 46,406, 53%
     - round5_trials.rst
   * - K10
     - ccu_top, K9 with gate leaves of at most 12 flops
     - not committed (8a53219 before its bank rounding and gate clusters)
     - global route
     - -75.7 (global route, before repair), met after
     - -1,289.7
     - +10.0 ps (flow)
     - 0
     - not run
     - 46,520, 53%
     - round5_trials.rst
   * - K11
     - ccu_top, K10 with the bank pins never past their target and gate clusters of 8
     - 8a53219
     - first route and its extraction
     - -92.9 (global route, before repair), met after; +29.5 flat at SS on the first route
     - -1,652.2
     - +10.0 ps (flow, global route)
     - 0
     - 0
     - 46,521, 53%
     - round5_trials.rst
   * - K12
     - ccu_top, K11 with the gate taps' trees built by the script at five levels and near groups for split gates
     - not committed (the work tree before b5a9560)
     - tree stage, stopped on the bank pin limit (M 498.1 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - round5_trials.rst
   * - K13
     - ccu_top, K12 with the gate taps' trees at two levels
     - b5a9560
     - tree stage
     - met after repair (flow, tree stage)
     - 0
     - +9.0 ps (flow, tree stage)
     - not run
     - not run
     - 46,485, 53%
     - round5_trials.rst
   * - K14
     - ccu_top, K13 with the free regions balanced leaf by leaf and own leaf buffers for stray sinks
     - 6ad94c4
     - global route
     - -144.1 (global route, before repair), met after
     - -2,350.2
     - +9.2 ps (flow)
     - 0
     - not run
     - 46,613, 53%
     - round5_trials.rst
   * - K15
     - ccu_top, K14 with a trunk buffer every 45 um
     - not committed (6ad94c4 with the shorter runs)
     - tree stage, stopped on the bank pin limit (M 488.7 ps)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - round5_trials.rst
   * - K16
     - ccu_top, K14 with 45 um runs on the free regions' branches and the gated halves, and the bank's pin buffer trim
     - not committed (a21f0b8 without the trim's allowance, with the shorter runs)
     - global route
     - -81.2 (global route, before repair), met after
     - -898.5
     - +9.3 ps (flow)
     - 0
     - not run
     - 46,672, 53%
     - round5_trials.rst
   * - K17
     - ccu_top, K14 with the bank's pin buffer trim
     - a21f0b8
     - first route and its extraction
     - -103.7 (global route, before repair), -0.5 after (``scan_en`` into the APB bridge); +12.3 flat at SS on the first route
     - -637.5
     - +9.7 ps (flow, global route); +3.4 flat at FF on the first route
     - 0
     - 0
     - 46,610, 53%
     - round5_trials.rst
   * - B1
     - ccu_bank, post-route round keeping every unchanged wire, cut pins routed again, on C3's first route
     - 69f02b9
     - round 1, its extraction and the swap round
     - met (round's extraction)
     - 0
     - +9.9 ps (round's extraction)
     - 1 (round's global route)
     - 2
     - 5,333, 57%
     - round5_bank_round.rst
   * - B2
     - ccu_bank, B1 on C4's first route
     - 69f02b9
     - round 1, its extraction and the swap round
     - met (round's extraction)
     - 0
     - +9.1 ps (round's extraction)
     - 0 (round's global route)
     - 2
     - 5,353, 57%
     - round5_bank_round.rst
   * - B3
     - ccu_bank, B1 with no layer adjustment round kept wires and marker nets routed again, on C3's first route
     - ada61d4
     - round 1, its extraction and the swap round
     - met (round's extraction)
     - 0
     - +9.5 ps (round's extraction)
     - 0 (round's global route)
     - 8
     - 5,333, 57%
     - round5_bank_round.rst
   * - B4
     - ccu_bank, B3 on C4's first route
     - ada61d4
     - round 1, its extraction and the swap round
     - -1.5 ps (round's extraction), met after the swap round
     - -1.5
     - +9.9 ps (round's extraction)
     - 0 (round's global route)
     - 11
     - 5,353, 57%
     - round5_bank_round.rst
   * - B5
     - ccu_bank, B3 routing again only the changed, cut and marker nets, on C4's first route
     - c64b24d
     - round 1, its extraction and the swap round
     - met (round's extraction)
     - 0
     - +10.1 ps (round's extraction)
     - 0 (round's global route)
     - 5
     - 5,353, 57%
     - round5_bank_round.rst
   * - M8
     - ccu_bank, C3's post-route database without the corner obstructions, 877 nets at the SRAM pin edges and corners routed again at 1 thread
     - 8d2097a with the corner change
     - detailed route, seven passes
     - not run
     - not run
     - not run
     - not run
     - 6 (partial reroute)
     - not kept
     - round5_markers.rst
   * - R10 (bank)
     - ccu_bank, ``make -j3 signoff`` from an empty build folder, both levels
     - 0359ff6
     - post-route rounds, GDS, views, sign-off (OPEN after a second run with the run's rows)
     - +27.8 (sign-off)
     - 0
     - +10.0 ps (sign-off)
     - 0
     - 12
     - 5,349 (final), 57%
     - r10_full_run.rst
   * - R10 (top)
     - ccu_top, from the same run
     - 0359ff6
     - post-route rounds, GDS, sign-off (FAIL on one clock slew pin and a stale row), own checks
     - +24.2 (sign-off)
     - 0
     - +0.02 ps (sign-off)
     - 0
     - 0 (236 'tool:' DRC markers)
     - 46,544 (final), 53%
     - r10_full_run.rst
   * - M11
     - ccu_bank, R10's bank with the corner L drawn again
     - m11 branch (R10's commit with the L)
     - first route, round 1, sign-off to its slack group
     - met (sign-off)
     - 0
     - not read
     - 0
     - 29
     - not kept
     - round5_markers.rst
   * - M12
     - ccu_bank, the L without M5 obstructions, the corner band hard after the end caps
     - m12 branch
     - first route, round 1, sign-off (LVS failed on a VSS short and an n-well without a tap)
     - met (sign-off)
     - 0
     - +8.1 ps (round's flow report)
     - 0
     - 4
     - not kept
     - round5_markers.rst
   * - K17f
     - ccu_top, K17's first route through the post-route rounds, GDS and sign-off, on C4's bank
     - the landing branch's K17 script
     - post-route rounds, GDS, sign-off (FAIL on setup and rows)
     - -15.9 (sign-off)
     - -163.1
     - +9.7 ps (sign-off)
     - 0
     - 0 (236 'tool:' DRC markers)
     - 46,636 (final), 53%
     - round5_trials.rst
   * - C5 (bank)
     - ccu_bank, ``make -j3 signoff`` from a clean checkout, both levels
     - 73f49df
     - post-route rounds, GDS, views, sign-off (OPEN after a second run with the run's rows)
     - +20.9 (sign-off)
     - 0
     - +6.7 ps (sign-off)
     - 0
     - 6
     - 5,350 (final), 57%
     - c5_clean_run.rst
   * - C5 (top)
     - ccu_top, from the same run
     - 73f49df
     - post-route rounds, GDS, sign-off (OPEN after a second run with the run's rows), own checks
     - +18.3 (sign-off)
     - 0
     - +9.6 ps (sign-off)
     - 0
     - 0 (236 'tool:' DRC markers)
     - 46,635 (final), 53%
     - c5_clean_run.rst
   * - K17g
     - ccu_top, K17f's first route with the rounds and the final stage reading the constraints after the SPEF, on C4's bank
     - 742b7aa
     - post-route rounds, GDS, sign-off of slack, clocks and electrical
     - +15.0 (sign-off)
     - 0
     - +9.6 ps (sign-off)
     - 0
     - 0 (router)
     - 46,633 (final), 53%
     - k17g_port_reference.rst
   * - C6 (bank)
     - ccu_bank, ``make signoff`` from a clean checkout, both levels
     - 329bf3d (bank inputs the same as 7209156's)
     - post-route rounds, GDS, views, sign-off (OPEN on the first run)
     - +20.9 (sign-off)
     - 0
     - +6.7 ps (sign-off)
     - 0
     - 6
     - 5,350 (final), 57%
     - c6_clean_run.rst
   * - C6 (top)
     - ccu_top, from the same run, with the register bridge and ``TABLE_BASE`` mends
     - dcd23aa (layout), 7209156 (sign-off)
     - post-route rounds, GDS, sign-off (OPEN on the first run), own checks
     - +13.1 (sign-off)
     - 0
     - +9.9 ps (sign-off)
     - 0
     - 0 (236 'tool:' DRC markers)
     - 46,711 (final), 53%
     - c6_clean_run.rst
   * - C7 (bank)
     - ccu_bank, ``make`` from an empty build folder, both levels
     - 37622b8
     - post-route rounds, GDS, views, sign-off (OPEN on the first run)
     - +13.7 (sign-off)
     - 0
     - +10.1 ps (sign-off)
     - 0
     - 3 (router); 7,746 M1 gaps at short edges (own deck)
     - 5,353 (final), 57%
     - c7_clean_run.rst
   * - C7 (top)
     - ccu_top, from the same run, clock pin at the M5 minimum width
     - 37622b8
     - post-route rounds, GDS, sign-off (OPEN on the first run), own checks
     - +14.5 (sign-off)
     - 0
     - +8.0 ps (sign-off)
     - 0
     - 0 (236 'tool:' DRC markers); 42,842 M1 gaps at short edges (own deck, banks included)
     - 46,712 (final), 53%
     - c7_clean_run.rst
