# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

**Status: not signed off; the latest layout is run C7 (commit 37622b8), and its verdicts are these.** C7 is `make` of both levels from an empty build folder in the work tree (record in runs/c7_clean_run.rst). It draws the top's clock pin at the M5 minimum width (M5.W.3) and measures the gaps at the short edges of M1 to M3 in both sign-offs with an own deck (below). The bank's sign-off is **SIGNOFF OPEN** (26 passed) on three router markers at the tag SRAM's north-east corner, none of them a short between nets, and on 7,746 M1 gaps at short edges. The top's sign-off is **SIGNOFF OPEN** (27 passed) on the DRC 'tool:' row, on 42,842 M1 gaps at short edges (30,984 of them in the four banks) and on the bank's level. Every M1 gap lies within 30 nm of a V1 pad that the router put on a kit cell's pin; there is none on M2 or M3. Every other check of both levels passes: setup (bank +13.7 ps, top +14.5 ps), hold (+10.1 and +8.0 ps), clock slew (39.2 and 43.3 ps), signal slew (no pin over 320 ps), routing and LVS of the top, LVS of the bank, IR drop and power. Every own check of `make signoff` passes too, flat timing included: setup +14.5 ps, hold +1.74 ps, clock insertion 400.9 to 487.3 ps and skew 86.4 ps over every sink of both levels. No hand-off views and no release run were made from C7. Release 1.1 (run C5, commit 73f49df) is the last release whose documents were written (doc/release.rst, doc/integration.rst); it predates the register logic mends of C6 and the clock pin of C7.

<img src="runs/img/ccu_top_c7_clock.png" width="520" alt="ccu_top C7, final: cells, banks, SRAMs and the clock tree, supply and signal wiring hidden"> <img src="runs/img/ccu_bank_c7_clock.png" width="300" alt="ccu_bank C7, final: cells, SRAMs and the clock tree, supply and signal wiring hidden">

## Targets and results

Figures are from sign-off runs unless a flow stage or an own script is named. SRAM timing and power rest on a typical-only Liberty (derated by 10%) and are estimates. Every figure is C7's (commit 37622b8, runs/c7_clean_run.rst), both levels from one `make` from an empty build folder, unless another run is named.

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, sign-off C7 (both levels) |
| hit answered within 10 cycles | 9 cycles | bench `workload`, sign-off C7 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, sign-off C7 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | +13.7 ps (met), `u_mshr.valid_q[1]_reg` into an MSHR entry gate's enable | [C7](runs/c7_clean_run.rst) |
| same, `ccu_top` | +14.5 ps (met), `u_msg_arbiter.g_bank[0].u_buffer.rd_sel[2]_reg` into `head[67]_reg` | [C7](runs/c7_clean_run.rst) |
| hold at FF, 8 ps uncertainty | bank +10.1 ps, top +8.0 ps, flat +1.74 ps (met) | C7, `make flat-timing` |
| flat timing over both levels, SS and FF, both modes | func setup +14.5 ps at SS, hold +1.74 ps at FF in both modes, shift setup +344.9 ps at SS (met) | `make flat-timing` on C7 |
| clock insertion at most 595 ps, skew within 100 ps over every flop and SRAM of both levels | 400.9 to 487.3 ps, skew 86.4 ps (met, but over the fifth round's target of 80 ps), bank pins 176.2 to 176.8 ps within their 200 ps budget | `make flat-timing` on C7 |
| clock slew within 60 ps at TT; port registers within 60 ps of their mean | bank 39.2 ps, top 43.3 ps (met); port skew at SS 24.5 ps (bank) and 35.7 ps (top) (met) | C7 |
| zero SLVT instances, Vt mix per level | 0 SLVT; 88.5% LVT and 11.5% RVT (bank), 90.4% and 9.6% (top) in the final netlists | `make vt-mix` on C7 |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, M1 to M5, die 9,829 um2 (goal at most 9,900) | `make check-floorplan-bank`, sign-off C7 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.8 x 241.4 um core, channels 8.2 and 11.9 um, signals M2 to M7, straps to M9, die 88,639 um2 (goal at most 89,200) | `make check-floorplan-top`, sign-off C7 |
| static IR drop within 2.5% per rail, both levels added | summed 2.19% on VDD and 2.055% on VSS; top 1.27% and 1.19% (within its 1.5%), bank 0.92% and 0.86% (within its 1.0%) | `make ir-sum` on C7 |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 21,768 synthesized with 32 entries | C7 |
| top about 15,000 cells, about 103,000 over all levels | 30,502 synthesized in sign-off's count (the plan's size is now 30,400, doc/plan.rst "Floorplan"); 106,198 over all levels in sign-off's own count (`all_levels_cells`) | C7 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels; a pattern shifted through every chain of the final netlists (bank 2 chains, 2,584 shifts; top 11 chains, 4,359 shifts, the banks as one stage each) | `make scan-shift` on C7 |
| coverage of lines and branches at least 90% | 100% and 100% at both levels | sign-off C7 |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (doc/mutants.rst) | sign-off C7 |

## What is closed and what is open

Done in this pass (runs/c7_clean_run.rst):
- The top's `clk` pin is drawn at the M5 minimum width (0.024 um); an even multiple of it breaks M5.W.3. `signoff run --only drc --seed 8` on C7's GDS drew a window that holds the pin and found no M5.W.3 marker.
- signoff/decks/short_edges.drc measures the tip-to-side and tip-to-tip gaps of M1 to M3 (S.2 to S.5), which the flow's deck does not report, in both sign-offs; `make short-edges-case` shows it marking each gap just under its limit and none at it.
- C7: both levels laid out again from an empty build folder in 112.1 minutes from first start to last verdict, each sign-off OPEN on its first run. The bank's layout is not C6's, though its inputs differ from C6's in a comment only (three router markers after its round, setup +13.7 ps, hold +10.1 ps); the cause was not traced.

Earlier passes mended the register bridge's reset, the `TABLE_BASE` refusal and the interface specification's false sentences (runs/c6_clean_run.rst).

Open, each with its figure in signoff/pending:
- Bank markers: C7 left 3 router markers after its round (the first route left 4), all at the tag SRAM's north-east corner against the SRAM or an obstruction there; none is a short between nets, and LVS is clean. C5 and C6 left 6, R10 (no L) 12 and 4 shorts, trial M12 (a hard corner band) 4 but broke the n-well taps (runs/round5_markers.rst).
- M1 gaps at short edges: 7,746 in the bank (M1.S.2 2,951, M1.S.4 3,459, M1.S.5 1,336) and 42,842 in the top with its four banks, each within 30 nm of a V1 pad that the router put on a kit cell's M1 pin, where the pad or the jog that it makes faces other M1 18 to 30 nm away. The kit's cells alone give none, and the flow has no setting that moves the router's vias on pins, so they stand as misses. M4 to M7 tip-to-tip rules on adjacent tracks are not measured by the own deck (sign-off counts them as rules that stock blocks break).
- The top's DRC M4.W.3 row is a 'tool:' row: the top's run leaves the register file inside the bank's GDS without the LEF supply bars that the bank's own run draws; the bank's own DRC on the same GDS passes and stands in. Tried again in C7 with signoff 1.6d: the same 236 markers at the same pads, and 260 more at pads of the same kind in the windows of `--seed 8`.
- The top's `levels` item is open while the bank's sign-off is.
- The hand-off read-back of C6 (`make handoff-check`) fails on one comparison: its ports session at FF reads the top's worst hold 6.07 ps above flat timing (+8.02 against +1.95 ps, from `m_axi_wready`), since the hand-off SDC counts the input budgets from the register that its constraint script found nearest the mean on the top with the bank's model, and flat timing from one among both levels' registers. C5's failed the same comparison on setup. Every port arc of the top's model is within 5 ps of flat timing (largest 1.67 ps). C5's SS top model had its latest rising clock tree path below its earliest; C6's models are all in order, and the cause was not traced.
- Release documents for C6 or C7 (doc/release.rst, doc/integration.rst) are not written: both still describe release 1.1 from C5, which predates the register logic mends and the clock pin. C6's views were written by `make handoff` and read back, and its release runs were made (runs/c6_clean_run.rst); C7 has neither.
- Flat hold margin is +1.74 ps at an input port (`chk_demand[10]` into `chk_skid_data[22]_reg`), counted from flat timing's own reference register; the top's sign-off reads +8.0 ps on the same path. Flat skew is 86.4 ps, over the 80 ps that the fifth round aimed at.
- The `TABLE_BASE` refusal follows an accepted operation by three edges, so a write served within three cycles of an acceptance while enabled would be taken; the specification allows the write only with `CTRL.ENABLE` clear, and no test covers that window. The held access's lost reset (the `presetn` direction) is argued, not shown by a test, since RTL simulation cannot show mixed bits.
- Mutants that survive the bench: `rtl/ccu_clock_gate.v:9` in the bank and `rtl/ccu_clean_ctrl.v:82` in the top, each argued in doc/mutants.rst as one that no test from the specification can tell from the design.
- The swap round's own session read -946 ps after its swaps in K17f (and -1,186 ps in K17g) where the next stage reads met; in C5, C6 and C7 it swapped nothing. Not traced.
- The models were written alongside the RTL rather than before it.

## Release 1.1

Release 1.1, made before the register bridge and `TABLE_BASE` mends, hands chip integration both levels from run C5 (doc/release.rst; views, ports, clock, power and open items in doc/integration.rst).

| | `ccu_bank` | `ccu_top` |
|---|---|---|
| layout | commit 73f49df, run C5 | commit 73f49df, run C5 |
| `signoff run` | SIGNOFF OPEN: 27 passed; open routing (6 markers) | SIGNOFF OPEN: 27 passed; open DRC ('tool:' row), levels |
| `signoff run --release` | SIGNOFF FAIL: 28 passed; failed routing | SIGNOFF FAIL: 28 passed; failed DRC (the 'tool:' row is not accepted there), levels |
| hand-off views | `make handoff`, read back by `make handoff-check` | the same; `make handoff-check` FAIL on one comparison (setup of the ports session at SS 2.60 ps below flat timing, from the port reference); every port arc within 5 ps; `make handoff-check-case` refused all four spoilt inputs |

Wall times: C5 took 3 h 59 min from its start to the top's second verdict (make 2 h 56 min, of which 20 minutes stopped for the bank's second sign-off, then the top's second sign-off, 59.1 minutes); `make handoff` 3.8 minutes, `make handoff-check` 7.2 minutes and the release runs 64 minutes (bank, 2 threads) and 50.9 minutes (top, 10 threads) on C5. Release 1.0 (run C2, commit 6584539) had both sign-offs OPEN with setup, hold, slew and skew misses at both levels; doc/release.rst lists what changed since.

## Using the repository

Required tools, all on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, tclsh and Python 3. The protocol models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make -j4 ci` | the CI test: lock, design, bench, coverage and mutants at both levels, the bank through placement with the floorplan and flow checks, the early constraint runs, the Vt mix, the four-state reset check and the refused bad inputs of the own checks, the short-edge deck's case among them |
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
| scan shift through every chain of the final netlists | every chain shifts its pattern | `make scan-shift` |
| four-state simulation after reset (Icarus) | no control output unknown | `make xcheck` |
| SLVT count and Vt mix per level | zero SLVT | `make vt-mix` |
| starting utilization, outline, macro and pin placement per level | the specification's floorplan targets | `make check-floorplan-bank`, `make check-floorplan-top` |
| the bank's views of its first route against its final views, every boundary arc at SS and FF | every arc in both; the largest difference of each kind as a figure | `make compare-views` |
| gaps at the short edges of M1 to M3 (tip to side and tip to tip, the kit's design rule manual, table 3.12.1), in the GDS of each level | 25, 27, 31 and 31 nm (S.2 to S.5); no marker | signoff/decks/short_edges.drc, run by each level's `signoff run` (items `own/short_edges/RULE`); `make short-edges-case` |

Sign-off's DRC on this kit runs the flow's KLayout deck, whose rules for gaps at short edges of M1 to M3 (S.2 to S.5) report almost nothing: each drops every marker that touches an edge longer than its class, and a line end's marker touches its own wire's long sides. signoff/decks/short_edges.drc, the smallest own check for those four rules, stands in for them and runs inside both sign-offs through `decks.own`; it leaves out what the kit's cells give alone. Sign-off also reads only some 10 um windows of a die over 36 of them (36, or a fifth), so a DRC item can pass on a draw that misses a fault; `signoff run ... --only drc --seed N` draws other windows.
The SDC sets no transition limit on clock paths, so the clock-pin slew script that the specification asks for in that case does not apply; `signoff` judges clock slew itself.
Detailed routing stops after 14 iterations (`ROUTE_ITERATIONS`), and so does the router of the first post-route round (`ECO_ROUTE_ITERATIONS`), which keeps every wire that repair left alone and routes again the nets that repair changed and those that the first route cut on their own pins; the second round only swaps RVT to LVT and keeps the wires. The markers left are listed at sign-off.
`make build/ccu_bank/final_clock.png` (any stage, either level) draws the cells, macros and routed clock tree without the supply and signal wiring.

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Documents

- doc/plan.rst: the design plan, which is the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review findings and their fixes and tests
- doc/models.rst: the protocol models
- doc/integration.rst: notes for chip integration
- doc/release.rst: release 1.1, its views, checks, verdicts, changes since release 1.0 and open items
- runs/runs.rst: the table of runs and their records
