# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

**Status: not signed off; release 1.0 is made from run C2, and run C3 is the latest clean run.** C3 is `make -j3 signoff` of commit 8d2097a from a clean checkout (record in runs/c3_clean_run.rst), with the third round's scan order by clock branch, the message buffer head register and the slew sizing of the post-route round. The bank's sign-off is OPEN (after a second run with the run's own rows) on setup (-2.3 ps on the input `fill_valid`), two signal slew pins, five router markers at SRAM pin edges and two shorts. The top's sign-off ended FAIL on one stale row (signal slew, which C3 no longer misses); beyond it, it is open on hold (-2.1 ps at FF on one scan hop), clock slew at TT (197.8 ps on one register that the tree builder left on a trunk net), port skew at SS (71.4 ps against 60), the bank's level and the DRC 'tool:' row; it meets setup (+3.5 ps). Flat timing misses setup by 4.2 ps (the input `chk_valid`), hold by 2.1 ps and clock skew (120.5 ps against 100). Release 1.0 (doc/release.rst) hands integration C2's views; the repository's RTL and flow have moved on since (doc/design_review.rst, runs/).

<img src="runs/img/ccu_top_c3_clock.png" width="520" alt="ccu_top C3, final: cells, banks, SRAMs and the clock tree, supply and signal wiring hidden"> <img src="runs/img/ccu_bank_c3_clock.png" width="300" alt="ccu_bank C3, final: cells, SRAMs and the clock tree, supply and signal wiring hidden">

## Targets and results

Figures are from sign-off runs unless a flow stage or an own script is named. SRAM timing and power rest on a typical-only Liberty (derated by 10%) and are estimates. Every figure is C3's (commit 8d2097a, runs/c3_clean_run.rst), both levels from one clean `make -j3 signoff`, unless another run is named.

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, sign-off C3 (both levels) |
| hit answered within 10 cycles | 9 cycles | bench `workload`, sign-off C3 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, sign-off C3 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | -2.3 ps, 5 of 10,591 endpoints, -6.4 ps in all, from the input `fill_valid` (open); C2 -3.7 ps, C1 -6.9 ps | [C3](runs/c3_clean_run.rst) |
| same, `ccu_top` | +3.5 ps (met); C2 -20.5 ps | [C3](runs/c3_clean_run.rst) |
| hold at FF, 8 ps uncertainty | bank +3.3 ps (met), top -2.1 ps (2 endpoints, a scan hop into the arbiter's victim turn register), flat -2.1 ps (open); C2 -2.3 and -47.4 ps | C3, `make flat-timing` |
| flat timing over both levels, SS and FF, both modes | func setup -4.2 ps at SS (the input `chk_valid` into the return path's skid), hold -2.1 ps at FF in both modes, shift setup +246.9 ps at SS | `make flat-timing` on C3 |
| clock insertion at most 595 ps, skew within 100 ps over every flop and SRAM of both levels | 424.9 to 545.4 ps (met), skew 120.5 ps (open), both ends leaves of the top's register tree; bank pins at 201.0 to 203.4 ps against the 200 ps budget | `make flat-timing`, `make clock-branches` on C3 |
| clock slew within 60 ps at TT; port registers within 60 ps of their mean | bank 53.1 ps (met); top 197.8 ps on one register on a trunk net (open); top port skew 71.4 ps at SS (open; 59.1 at TT, 52.2 at FF) | C3 |
| zero SLVT instances, Vt mix per level | 0 SLVT; 89.0% LVT and 11.0% RVT (bank), 88.7% and 11.3% (top) in the final netlists | `make vt-mix` on C3 |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, 52.7%, M1 to M5, die 9,829 um2 (goal at most 9,900) | `make check-floorplan-bank`, C3 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.4 x 241.4 um core (0.668), 51.9%, channels 8.2 and 11.9 um, signals M2 to M7, straps to M9, die 88,534 um2 (goal at most 89,200) | `make check-floorplan-top` on C3 |
| static IR drop within 2.5% per rail, both levels added | summed 2.19% on VDD and 1.93% on VSS; top 1.27% and 1.07% (within its 1.5%), bank 0.92% and 0.86% (within its 1.0%) | `make ir-sum` on C3 |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 21,883 synthesized with 32 entries | C3 |
| top about 15,000 cells, about 103,000 over all levels | 30,994 synthesized (the plan's size is now 30,400, doc/plan.rst "Floorplan"); 106,751 over all levels in sign-off's own count (`all_levels_cells`) | C3 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels; a pattern shifted through every chain of the placed netlists, which the later stages change only by buffers (bank 2 chains of 2,519 and 2,520 flops, top 11 chains, the banks as one stage each) | `make scan-shift` on C3 |
| coverage of lines and branches at least 90% | 100% and 100% at both levels | sign-off C3 |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (doc/mutants.rst) | sign-off C3 |

## What is closed and what is open

Done in this pass (runs/c3_clean_run.rst, runs/round4_trials.rst, runs/rc_correlation.rst):
- C3: `make -j3 signoff` of commit 8d2097a from a clean checkout, 3 h 13 min as run with side work beside it, a second sign-off of the bank with the run's own rows and a six-minute stop of make so that the top's sign-off read it. C3 is the first clean run with the third round's changes: the top meets setup, its hold miss fell from 47.4 to 2.1 ps and its tree stage from 10,625 hold buffers to 1,836.
- The post-route round keeps wires (trial E1 on C3's first routes): the top keeps every wire that repair left alone, clock wires included, and routed its round in 28 minutes to no marker with setup met, hold met at sign-off and no slew pin; the bank keeps only its clock wires, since its incremental route stopped on a pin without access (trial E2 below).
- The top's tree script moves a register that the builder left on a trunk net to a leaf, gives late leaves of the register tree a branch buffer of their own, and stops if a register still shares a net with tree buffers (trials T1 to T3: port registers 71.9 ps apart at the tree stage against 221.1 ps in C3).
- RTL: the ingress, skid and fill buffer registers take their data whenever they are free, so no port valid enables a wide register (`fill_valid`, `chk_valid`, `ret_valid`, `m_axi_rvalid`), and the AXI slices' empty spare entries follow their source (doc/design_review.rst). The existing bench, mutants and coverage pass on it at both levels, and its directed testbench cases (`idle_inputs`, `check_burst`, `full_fill_buffer`, with `return_burst` and `fill_burst`) run in `spread` (doc/plan.rst, "Verification").
- The bank's fanout limit is 48 instead of 24, since repair chained its fanout buffers (trial F1).
- `make rc-correlation` compares the global-route estimate with the first route's extraction net by net; each level now sets its layer capacitance fitted to C3's extraction (runs/rc_correlation.rst).

Open, each with its figure in signoff/pending (C3's rows):
- Bank: setup -2.3 ps from the input `fill_valid` (the RTL change above is not yet routed), two slew pins (330.7 ps), five router markers at the tag and data SRAM pin edges and two shorts that LVS also finds. Trial E2 (the bank's round with its clock wires kept, on C3's first route) ended without a marker and with hold +8.7 ps, but with 13 signal pins over 320 ps (worst 382.6 ps), since it routes every signal net again after repair.
- Top: hold -2.1 ps at FF on one scan hop, clock slew 197.8 ps at TT on the register on a trunk net, port skew 71.4 ps at SS; E1 and T3 address them, and neither is in a clean run yet.
- Flat clock skew 120.5 ps (limit 100), both ends leaves of the top's register tree; on the global-route estimate T3 took the register tree's late end in by 56 ps but the message buffer branches came 48 ps later, so the skew moved only from 131.3 to 120.7 ps. Flat setup -4.2 ps (`chk_valid`) and hold -2.1 ps.
- R4 (the RTL change with E1 and T3 from synthesis) had the tree builder put the top's register tree about 120 ps later than in C3 (nine delay buffers at its root instead of three, the AXI read gates' clock pins at 627 ps against 502 ps), with the bank pins aimed at 358 ps against the 200 ps budget. The cause is not traced, and it has to be understood before the next clean run is judged.
- The top's DRC M4.W.3 row is a 'tool:' row: the top's run leaves the register file inside the bank's GDS without the LEF supply bars that the bank's own run draws; the bank's own DRC on the same GDS passes and stands in. Tried again in C3 with signoff 1.6d: 236 markers at the same pads.
- The top's `levels` item is open while the bank's sign-off is.
- Mutants that survive the bench: `rtl/ccu_clock_gate.v:9` (an MSHR entry gate's clock inverted) in the bank and `rtl/ccu_clean_ctrl.v:82` (`done_count[0]` stuck at 1) in the top, which no test from the specification can catch (doc/mutants.rst). `rtl/ccu_bank.v:480` (`b1_valid` stuck at 0 in `clean_blocked`) is now caught by `clean_behind_fill`.
- `rtl/ccu_bank_mshr.v` uses one loop variable (`integer p`) in two always blocks, which Yosys reports as 32 conflicting drivers; sign-off's equivalence passes, and the RTL was left as it is.
- The models were written alongside the RTL rather than before it.

## Release 1.0

Release 1.0 hands chip integration both levels from run C2 (doc/release.rst; views, ports, clock, power and open items in doc/integration.rst).

| | `ccu_bank` | `ccu_top` |
|---|---|---|
| layout | commit 6584539, run C2 | commit 6584539, run C2; sign-off and own checks at 16820d1, which changes no stage |
| `signoff run` | SIGNOFF OPEN: 23 passed; open routing, LVS, slack, clocks, electrical | SIGNOFF OPEN: 25 passed; open DRC ('tool:' row), slack, electrical, levels |
| `signoff run --release` | SIGNOFF FAIL: 24 passed; failed routing, LVS, slack, clocks, electrical | SIGNOFF FAIL: 26 passed; failed DRC (the 'tool:' row is not accepted there), slack, electrical, levels |
| hand-off views | `make handoff`, read back by `make handoff-check` | the same; `make handoff-check` FAIL on one arc: the top's model reads setup at SS on `scan_in[7]` 5.06 ps below flat timing (tolerance 5 ps); `make handoff-check-case` refused all four spoilt inputs |

Wall times: `make -j3 signoff` 4 h 40 min as run (279.6 minutes from the first start to the last end, with two pauses of make, a second sign-off of the bank and a restart of the top's sign-off; about 4 h 15 min for the same stages without them); `make handoff` 17.4 minutes (1,045 s, beside the top's sign-off). Closed are function, coverage, mutants, equivalence, gate simulation, crossings, IR drop, power, LVS and routing of the top, the floorplans and the Vt mix; open are the items listed above.

## Using the repository

Required tools, all on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, tclsh and Python 3. The protocol models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make -j4 ci` | the CI test: lock, design, bench, coverage and mutants at both levels, the bank through placement with the floorplan and flow checks, the early constraint runs, the Vt mix, the four-state reset check and the refused bad inputs of the own checks |
| `make tech` | builds the SLVT-free ASAP7 technology under build/tech from the installed kit |
| `make synth` | synthesizes both levels |
| `make place-bank`, `make place-top` | floorplan, power grid, scan and placement |
| `make final-bank`, `make final-top` | clock tree, global and detailed routing, fill, the repair on extracted wires with the changed nets routed again, extraction and GDS (the top also builds the bank to its first route and the views of that route) |
| `make views-bank-route`, `make views-bank-final` | LEF and Liberty of the bank after its first route (which the top's tree, routing and repair read) and of the final bank (which the top's sign-off, flat timing and the hand-off read), one corner per session, with the bank's insertion delay at SS |
| `make power-sources` | writes the IR feed points of both levels (signoff/*.sources.toml) from the top's floorplan |
| `make handoff` | the views that chip integration receives, for both levels, into build/handoff with a manifest and the Vt mix of every netlist |
| `make handoff-check` | reads the hand-off views back in fresh OpenSTA and KLayout sessions, compares the top with the flat run, and compares the top's model with flat timing at every port within 5 ps; `make handoff-check-case` shows it refusing four spoilt inputs |
| `make -j3 signoff` | every level from a clean checkout to GDS, `signoff run` on the bank and then the top, and every own check below; fails at the end if anything failed. With `-j3` the bank's post-route rounds and sign-off run beside the top's stages, at the thread counts pinned in flow/pnr.mk and the Makefile for 15 cores; build/stage_times.txt lists each stage's threads, start and end |
| `make hold-buffers`, `make clock-branches` | reports for closure on a finished run, in build/own: the top's hold buffers at each stage by mode and by the endpoints that they feed, counted against the stage logs, and the flat clock arrivals at SS in `func` by clock branch (free tree, each kind of clock gate, SRAMs, bank clock pins, inside each bank). Both fail when they cannot run |
| `make rc-correlation` | the global route estimate of each level against the extraction of its first route, net by net at SS, with layer RC fitted to the extraction and tried on the same guides, for the run in `RC_SOURCE` (runs/rc_correlation.rst); `make rc-correlation-case` shows it refusing a SPEF of the other level, an unparsable net and too few matched nets |
| `make model` | the two Murphi models (outside CI) |

Own checks, each refusing a bad input of its own (`-case` targets):

| Check | Limit | Command |
|---|---|---|
| flat setup at SS and hold at FF in `func` and `shift`, both netlists linked, each bank copy with its own SPEF | no negative slack, every instance linked, every loaded net annotated | `make flat-timing` |
| clock insertion and skew at every flop and SRAM clock pin of both levels, with the port driver and 5% derate | 595 ps, 100 ps; the 200 ps and 280 ps budgets as figures | `make flat-timing` |
| IR drop of each rail, bank plus top | 2.5% of the supply | `make ir-sum` |
| scan shift through every chain of the stitched netlists | every chain shifts its pattern | `make scan-shift` |
| four-state simulation after reset (Icarus) | no control output unknown | `make xcheck` |
| SLVT count and Vt mix per level | zero SLVT | `make vt-mix` |
| starting utilization, outline, macro and pin placement per level | the specification's floorplan targets | `make check-floorplan-bank`, `make check-floorplan-top` |
| the bank's views of its first route against its final views, every boundary arc at SS and FF | every arc in both; the largest difference of each kind as a figure | `make compare-views` |

The SDC sets no transition limit on clock paths, so the clock-pin slew script that the specification asks for in that case does not apply; `signoff` judges clock slew itself.
Detailed routing stops after 14 iterations (`ROUTE_ITERATIONS`), and so does the router of the first post-route round (`ECO_ROUTE_ITERATIONS`), which routes every net again; the second round only swaps RVT to LVT and keeps the wires. The markers left are listed at sign-off.
`make build/ccu_bank/final_clock.png` (any stage, either level) draws the cells, macros and routed clock tree without the supply and signal wiring.

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Documents

- doc/plan.rst: the design plan, which is the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review findings and their fixes and tests
- doc/models.rst: the protocol models
- doc/integration.rst: notes for chip integration
- doc/release.rst: release 1.0, its views, checks, verdicts and open items
- runs/runs.rst: the table of runs and their records
