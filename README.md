# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

**Status: not signed off.** Run C1, the first `make -j3 signoff` from a clean checkout since T2 (commit 8c4137c, records in runs/c1_clean_run.rst), built both levels through the bank's first post-route round and the top's first route, and stopped in the top's first post-route round (GRT-0703 in setup repair, fixed in the flow since: the round now repairs outside incremental global routing). Its bank was finished and signed off from the same checkout: OPEN, with setup -6.9 ps on an input path, 4 router markers, 1 short and 2 slew pins open. The latest top signed off is still T7c on the R9 bank (runs/r9_t7_closure.rst): OPEN on setup (-33.2 ps, the message buffers' reads into the victim data), one slew pin and the DRC 'tool:' row, with flat timing over both levels meeting hold and the insertion cap but not setup (-33.2 ps) or skew (117.7 ps). The RTL is that of the freeze at f2ae28b with two changes, the registered idle condition of the clean controller and a head register in each message buffer, which is not yet placed and routed (doc/design_review.rst).

<img src="runs/img/ccu_top_t7c_clock.png" width="520" alt="ccu_top T7c, final: cells, banks, SRAMs and the clock tree, supply and signal wiring hidden"> <img src="runs/img/ccu_bank_c1_clock.png" width="300" alt="ccu_bank C1, final: cells, SRAMs and the clock tree, supply and signal wiring hidden">

## Targets and results

Figures are from sign-off runs unless a flow stage or an own script is named. SRAM timing and power rest on a typical-only Liberty (derated by 10%) and are estimates. The bank's figures are C1's, the top's and those over both levels T7c's with R9's bank: C1's top stopped before sign-off, so no figure here comes from one clean run of both levels. T7c was placed and routed on the R8 bank's views and signed off on R9's, whose abstracts are identical (runs/r9_t7_closure.rst).

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, sign-off R7 and T2 |
| hit answered within 10 cycles | 9 cycles | bench `workload`, sign-off R7 and T2 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, sign-off R7 and T2 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | -6.9 ps, 9 of 10,591 endpoints, from the input `fill_valid` (C1, open); +12.4 ps in R9 | [C1](runs/c1_clean_run.rst), [R9](runs/r9_t7_closure.rst) |
| same, `ccu_top` | WNS -33.2 ps, 8 of 17,612 endpoints, -134.1 ps in all, on the message buffers' reads into the victim data (T7c, open); -56.4 ps in T5 | [T7c](runs/r9_t7_closure.rst), [T5](runs/t5_t6_top.rst) |
| hold at FF, 8 ps uncertainty | met at both levels (C1's bank +8.0 ps, T7c) and flat (+7.5 ps, T7c with R9) | C1, T7c, `make flat-timing` |
| flat timing over both levels, SS and FF, both modes | T7c with R9: func setup -33.2 ps at SS (the top's own miss), hold +7.5 ps at FF in both modes, shift setup +63.5 ps; the views agree with flat timing within 4.4 ps (record V1) | `make flat-timing` on T7c and R9; [V1](runs/v1_bank_views.rst) |
| clock insertion at most 595 ps, skew within 100 ps over every flop and SRAM of both levels | flat on T7c and R9: 470.4 to 588.1 ps (met), skew 117.7 ps (open), the latest at a message buffer entry behind its gate's own tree; T5 with R7: up to 626.9 ps, 184.2 ps | `make flat-timing` on T7c and R9 |
| clock slew within 60 ps at TT | met at both levels (C1's bank 39.7 ps, T7c; the top read 62.2 ps on 6 pins in T5) | C1, T7c |
| zero SLVT instances, Vt mix per level | 0 SLVT; 81.8% LVT and 18.2% RVT (bank), 81.1% and 18.9% (top), counting fill, decap and tap cells of both flavours | `make vt-mix` on the final netlists, R9 and T7c |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, 52.7%, M1 to M5, die 9,829 um2 (goal at most 9,900) | `make check-floorplan-bank`, R7 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.4 x 241.4 um core (0.668), 51.9%, channels 8.2 and 11.9 um, signals M2 to M7, straps to M9, die 88,534 um2 (goal at most 89,200) | `make check-floorplan-top`, T2 |
| static IR drop within 2.5% per rail, both levels added | summed 2.19% on VDD and 1.93% on VSS (T7c with R9); top 1.28% and 1.06% (within its 1.5%), bank 0.92% and 0.86% (within its 1.0%; C1's bank 0.92% on VDD) | `make ir-sum` on T7c and R9 |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 21,883 synthesized with 32 entries | R7 |
| top about 15,000 cells, about 103,000 over all levels | 30,693 synthesized in T5 (30,408 before the registered idle condition) (the plan's size is now 30,400, doc/plan.rst "Floorplan"); 117,940 synthesized over all levels, 106,329 in sign-off's own count (`all_levels_cells`) | T2 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels, shift simulated through every chain | `make scan-shift` |
| coverage of lines and branches at least 90% | 100% and 100% at both levels | `make ci`, R7 |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (doc/mutants.rst) | sign-off C1 (bank) and T7c |

## What is closed and what is open

Done in this pass (C1, runs/c1_clean_run.rst):
- `make -j3 signoff` lays the two levels side by side: the top's tree, routing and repair read the bank's views of its first route, and the bank's post-route rounds and sign-off run beside the top, with each stage's thread count pinned and its times listed in build/stage_times.txt. C1 measured the chain up to the top's first post-route round (the top's tree started 62 minutes after synthesis); from its parts and T7c's, the whole chain comes to about 4.5 hours.
- `make compare-views` compares the bank's views of its first route with its final views on every boundary arc: on C1 the clock tree path moved by under 1 ps, data arcs by up to 25 ps (setup) and 7 ps (hold at FF).
- The post-route round times the nets that repair makes on estimated wires (T7c's 163 um net got a BUFx16f instead of a BUFx2 in a trial), repairs slew and capacitance with 10% margins, and routes globally again after repair; a swap round stops if a net changes.
- The bank's insertion delay comes from its views of the same run; the views write it after their models, which are byte-identical to R9's signed-off ones (read first, it had moved their SS clock-to-output up to 17 ps, found before C1).
- The top's hand-off Liberty has tables over clock and data slews, and `make handoff-check` compares it port by port with flat timing (T7c: within 4.8 ps against a 5 ps tolerance).

Open, each with its figure in signoff/pending (bank rows from C1, top rows from T7c):
- No sign-off from one clean `make signoff` of both levels: C1's top stopped in its first post-route round (GRT-0703). The round now repairs outside incremental global routing; run by hand on C1's first route it then met setup (0.0 ps), took 380 hold buffers and routed every net again to 0 markers (runs/c1_clean_run.rst).
- Top setup -33.2 ps (T7c, 8 endpoints) on the message buffers' read selects into the victim data; C1's top read -43.1 ps at global routing on the same path. Tried: a head register (T6), a placement region (T7b, failed in the placers), reflection into the east strip (T7c, kept), repeated reflection (T8), the reflected cells held during the second spread (T9, diverged), new nets timed on estimates in the post-route round (C1, not reached). A register on each buffer's read data, with the arbiter's choice a cycle earlier, is now in the RTL and not yet placed and routed (doc/plan.rst, "Top").
- Flat clock skew 117.7 ps (limit 100) and insertion 588.1 ps of 595 (T7c with R9). C1's tree on its own placement came out later (156.8 ps of skew, 592.8 ps latest after the tree stage, against T7c's 126.8 and 551.5 ps).
- Bank setup -6.9 ps (C1, 9 endpoints from the input `fill_valid`), 4 router markers (3 at SRAM pin edges), 1 short that LVS also finds, 2 slew pins (334.6 and 322.0 ps) on output port buffers driven by INVx1 over about 40 um.
- Top signal slew: 1 pin (417 ps, T7c) behind the BUFx2 that the post-route round now sizes on estimated wire.
- The top's DRC M4.W.3 row is a 'tool:' row: the top's run leaves the register file inside the bank's GDS without the LEF supply bars that the bank's own run draws; the bank's own DRC on the same GDS passes and stands in. Tried again with signoff 1.6d in T7c's run: unchanged.
- `rtl/ccu_bank_mshr.v` uses one loop variable (`integer p`) in two always blocks, which Yosys reports as 32 conflicting drivers; sign-off's equivalence passes, and the RTL was left as it is.
- The models were written alongside the RTL rather than before it.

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
- runs/runs.rst: the table of runs and their records
