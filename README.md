# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

**Status: not signed off; release 1.0 is made from run C2, run C4 is the latest clean run, and run R10 is the latest full run.** R10 is `make -j3 signoff` of commit 0359ff6 from an empty build folder (record in runs/r10_full_run.rst), with the fifth round's first changes together: the top's designed clock structure in its K11 form, the bank's post-route round that keeps every unchanged wire, a bank floorplan without the corner L and the bench's directed cases. Main has moved on from R10 in two places, each tried on its own: the top's clock is trial K17's, and the bank floorplan is C4's again (the corner L, no M5 obstructions). The bank's sign-off is OPEN on 12 router markers, 4 shorts and 3 LVS shorts round the tag SRAM's north-east corner, and meets setup (+27.8 ps), hold (+10.0 ps) and slew (no pin over 320 ps, C4: 31). The top's sign-off is FAIL on one clock pin at 75.0 ps of slew at TT and a stale row, meets setup (+24.2 ps) and hold, and is open on the DRC 'tool:' row and the bank's level. Flat timing meets setup (+24.2 ps), insertion (418.0 to 516.6 ps) and skew (98.6 ps) and misses hold by 12.4 ps on a scan input at FF. The clock now on main is trial K17 (runs/round5_trials.rst): on C4's placement its first route reads 73.1 ps of flat skew, 399.7 to 472.9 ps of insertion, no clock pin over 50 ps at TT and the bank pins at 167 to 169 ps, and after the post-route round (K17f, on C4's bank) the top's sign-off passes every clock check and hold, and flat timing reads 73.0 ps of skew and hold met (+6.0 ps), but both miss setup at `m_axi_wready` (15.9 ps at sign-off, 14.6 ps flat). Neither is a clean run yet. Release 1.0 (doc/release.rst) hands integration C2's views.

<img src="runs/img/ccu_top_r10_clock.png" width="520" alt="ccu_top R10, final: cells, banks, SRAMs and the clock tree, supply and signal wiring hidden"> <img src="runs/img/ccu_bank_r10_clock.png" width="300" alt="ccu_bank R10, final: cells, SRAMs and the clock tree, supply and signal wiring hidden">

## Targets and results

Figures are from sign-off runs unless a flow stage or an own script is named. SRAM timing and power rest on a typical-only Liberty (derated by 10%) and are estimates. Every figure is R10's (commit 0359ff6, runs/r10_full_run.rst), both levels from one `make -j3 signoff` from an empty build folder, unless another run is named.

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, sign-off R10 (both levels) |
| hit answered within 10 cycles | 9 cycles | bench `workload`, sign-off R10 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, sign-off R10 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | +27.8 ps (met); C4 +24.9 ps | [R10](runs/r10_full_run.rst) |
| same, `ccu_top` | +24.2 ps (met); C4 -3.9 ps. The K17 tree after its post-route round, on C4's bank: -15.9 ps, 19 endpoints, `m_axi_wready` into `m_axi_wdata[*]_reg` behind three hold buffers (open) | [R10](runs/r10_full_run.rst); K17f in [round5_trials.rst](runs/round5_trials.rst) |
| hold at FF, 8 ps uncertainty | bank +10.0 ps, top +0.02 ps (met); flat -12.4 ps from `scan_in[8]` into a message entry flop. The K17 tree (K17f): top +9.7 ps, flat +6.0 ps (met) | R10, `make flat-timing`; K17f |
| flat timing over both levels, SS and FF, both modes | func setup +24.2 ps at SS, hold -12.4 ps at FF in both modes, shift setup +332.3 ps at SS. K17f: setup -14.6 ps at `m_axi_wready` (open), hold +6.0 ps, shift setup +328.7 ps | `make flat-timing` on R10; K17f in [round5_trials.rst](runs/round5_trials.rst) |
| clock insertion at most 595 ps, skew within 100 ps over every flop and SRAM of both levels | 418.0 to 516.6 ps, skew 98.6 ps (met; the round's target of 80 ps missed), bank pins 181.5 to 183.1 ps within their 200 ps budget. The K17 tree on C4's placement after its post-route round (K17f): 399.7 to 472.7 ps, skew 73.0 ps (met, and the target), bank pins 167.3 to 169.4 ps | `make flat-timing` on R10; [round5_trials.rst](runs/round5_trials.rst) |
| clock slew within 60 ps at TT; port registers within 60 ps of their mean | bank 47.5 ps (met), top 75.0 ps at one register (open; K17f passes); top port skew 36.7 ps at SS (met) | R10 |
| zero SLVT instances, Vt mix per level | 0 SLVT; 88.7% LVT and 11.3% RVT (bank), 90.1% and 9.9% (top) in the final netlists | `make vt-mix` on R10 |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, M1 to M5, die 9,829 um2 (goal at most 9,900) | `make check-floorplan-bank`, sign-off R10 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.8 x 241.4 um core, channels 8.2 and 11.9 um, signals M2 to M7, straps to M9, die 88,639 um2 (goal at most 89,200) | `make check-floorplan-top`, sign-off R10 |
| static IR drop within 2.5% per rail, both levels added | summed 2.19% on VDD and 1.80% on VSS; top 1.27% and 0.94% (within its 1.5%), bank 0.92% and 0.86% (within its 1.0%) | `make ir-sum` on R10 |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 21,768 synthesized with 32 entries | R10 |
| top about 15,000 cells, about 103,000 over all levels | 30,525 synthesized in sign-off's count (the plan's size is now 30,400, doc/plan.rst "Floorplan"); 106,173 over all levels in sign-off's own count (`all_levels_cells`) | R10 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels; a pattern shifted through every chain of C4's final netlists (bank 2 chains, 2,584 shifts; top 11 chains, 4,357 shifts, the banks as one stage each); R10's run of the check still read its placed netlists | `make scan-shift` |
| coverage of lines and branches at least 90% | 100% and 100% at both levels | sign-off R10 |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (doc/mutants.rst) | sign-off R10 |

## What is closed and what is open

Done in this pass (runs/r10_full_run.rst, runs/round5_trials.rst, runs/round5_bank_round.rst, runs/round5_markers.rst):
- R10: `make -j3 signoff` of the fifth round's first changes together from an empty build folder, 4 h 7 min as run, with a second sign-off of the bank with the run's own rows. The designed clock structure took the top's setup from -3.9 to +24.2 ps, flat insertion from 700.5 to 516.6 ps and flat skew from 159.7 to 98.6 ps, with the bank pins inside their budget (181.5 to 183.1 ps).
- The top's clock (doc/plan.rst, section Tree) now builds the gate taps' trees itself, in two levels with leaves of at most 6 gates, gives a split gate's flops near the gate a group of their own, balances the free regions leaf by leaf, gives a register that the builder leaves off a leaf its own copy of the nearest leaf buffer, and trims the bank pins with the drive of their buffers. On C4's placement (trial K17) its first route meets every target of this round: flat skew 73.1 ps, insertion up to 472.9 ps, bank pins at 167 to 169 ps, no clock pin over 50 ps at TT, port registers within 34 ps of their mean at SS, TT and FF, and flat setup and hold met; the same inputs gave the same tree twice. After the post-route round and sign-off on C4's bank (K17f) the top passes every clock check and hold (+9.7 ps).
- The bank's post-route round keeps every wire that repair left alone and routes again only the nets that repair changed and those that the first route cut on their own pins, the cut that stopped its earlier rounds (DRT-1231). In R10 it stopped on no pin and left no signal pin over 320 ps (C4: 31), with setup +27.8 ps and hold +10.0 ps.
- Bench: directed cases for fenced messages from all four banks, the miss and victim queues' room, return and fill bursts, data that moves while each valid is low (`idle_inputs`), each port at full rate with its skid full (`check_burst`, `full_fill_buffer`) and a clean behind fills (`clean_behind_fill`); `rtl/ccu_bank.v:480` is now killed, and the two survivors are argued in doc/mutants.rst.
- The bank floorplan is C4's again, with the corner L and without the M5 obstructions over the pin-edge strips that R10 tried; a hard corner band (trial M12) broke the n-well taps and is not kept (runs/round5_markers.rst).
- The scan shift check now reads each level's final netlist (C4's pass at both levels).
- Flow messages each have an ID of their own, and the views' data slew axis is set in one place.

Open, each with its figure in signoff/pending:
- Top setup after the K17 tree's post-route round: -15.9 ps at SS on 19 endpoints from `m_axi_wready` into `m_axi_wdata[*]_reg`, behind three hold buffers on the input, with the capture registers clocked 73 ps before the port's reference register at sign-off (K17f, not a clean run; flat timing -14.6 ps on the same path). R10's K11 tree met setup (+24.2 ps), missed clock slew at one register (75.0 ps), which K17 fixes, and missed flat hold by 12.4 ps on a scan input, which K17f meets (+6.0 ps).
- Bank markers: R10 (no corner L, M5 obstructions over the pin-edge strips) left 12 markers, 4 shorts and 3 LVS shorts round the tag SRAM's north-east corner after its round, and M11 (L and M5 obstructions) 29. Trial M12 (the L and a hard corner band) left 2 and 4 markers, with one short to VSS, but its LVS found an n-well without a tap where the hard band cut the rows. The floorplan on main is C4's (the L, a soft band), which with this round's post-route round was routed only as trial B5 on C4's first route (5 markers; runs/round5_markers.rst).
- The top's DRC M4.W.3 row is a 'tool:' row: the top's run leaves the register file inside the bank's GDS without the LEF supply bars that the bank's own run draws; the bank's own DRC on the same GDS passes and stands in. Tried again in R10 with signoff 1.6d: the same 236 markers at the same pads.
- The top's `levels` item is open while the bank's sign-off is.
- Mutants that survive the bench: `rtl/ccu_clock_gate.v:9` in the bank and `rtl/ccu_clean_ctrl.v:82` in the top, each argued in doc/mutants.rst as one that no test from the specification can tell from the design.
- The swap round's own session reads -946 ps after it swaps cells (K17f; B2: -378.7 ps) where the next stage reads the same layout as met; not traced.
- The hand-off model's remaining setup difference at `scan_in[7]` (ideal edge at the bank's clock pin, about 0.5 to 0.8 ps) and the read-back script's slew lookup are open (run V2); C2's hand-off was not written again.
- The models were written alongside the RTL rather than before it.

## Release 1.0

Release 1.0 hands chip integration both levels from run C2 (doc/release.rst; views, ports, clock, power and open items in doc/integration.rst).

| | `ccu_bank` | `ccu_top` |
|---|---|---|
| layout | commit 6584539, run C2 | commit 6584539, run C2; sign-off and own checks at 16820d1, which changes no stage |
| `signoff run` | SIGNOFF OPEN: 23 passed; open routing, LVS, slack, clocks, electrical | SIGNOFF OPEN: 25 passed; open DRC ('tool:' row), slack, electrical, levels |
| `signoff run --release` | SIGNOFF FAIL: 24 passed; failed routing, LVS, slack, clocks, electrical | SIGNOFF FAIL: 26 passed; failed DRC (the 'tool:' row is not accepted there), slack, electrical, levels |
| hand-off views | `make handoff`, read back by `make handoff-check` | the same; `make handoff-check` FAIL on one arc: the top's model reads setup at SS on `scan_in[7]` 5.06 ps below flat timing (tolerance 5 ps); `make handoff-check-case` refused all four spoilt inputs |

Wall times: `make -j3 signoff` 4 h 7 min in R10 (247.3 minutes from the first start to the last end, with a second sign-off of the bank, a five-minute pause of make and trials at up to 9 threads beside it; C4 took 4 h 40 min); `make handoff` 17.4 minutes in C2. Closed in R10 are function, coverage, mutants, equivalence, gate simulation, crossings, IR drop, power, electrical, setup and hold of both levels, LVS and routing of the top, the floorplans and the Vt mix; open are the items listed above.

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
| scan shift through every chain of the final netlists | every chain shifts its pattern | `make scan-shift` |
| four-state simulation after reset (Icarus) | no control output unknown | `make xcheck` |
| SLVT count and Vt mix per level | zero SLVT | `make vt-mix` |
| starting utilization, outline, macro and pin placement per level | the specification's floorplan targets | `make check-floorplan-bank`, `make check-floorplan-top` |
| the bank's views of its first route against its final views, every boundary arc at SS and FF | every arc in both; the largest difference of each kind as a figure | `make compare-views` |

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
- doc/release.rst: release 1.0, its views, checks, verdicts and open items
- runs/runs.rst: the table of runs and their records
