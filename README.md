# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

**Status: not signed off.** The top's latest sign-off is T5 (on the R7 bank): IR, routing and port skew now pass, and it is open on setup (-56.4 ps, message buffer reads into the victim data), signal slew (30 pins), clock slew at TT (62.2 ps on 6 pins) and LVS (4 shorts that are the R7 bank's own), besides the DRC 'tool:' row. The bank's latest sign-off is R7 (OPEN); R8, with strong fanout buffers and two post-route rounds, is described in its record. The idle condition that held the top at -199 ps (T3, T4) is registered in the clean controller, the one RTL change since the freeze at f2ae28b (doc/design_review.rst).

<img src="runs/img/ccu_top_t5_clock.png" width="520" alt="ccu_top T5, final: cells, banks, SRAMs and the clock tree, supply and signal wiring hidden"> <img src="runs/img/ccu_bank_r7_clock.png" width="300" alt="ccu_bank R7, routed: cells, SRAMs and the clock tree, supply and signal wiring hidden">

## Targets and results

Figures are from sign-off runs unless a flow stage or an own script is named. SRAM timing and power rest on a typical-only Liberty (derated by 10%) and are estimates. T5 was built and signed off on the R7 bank; R8 is the bank of the current flow, signed off alone.

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, sign-off R7 and T2 |
| hit answered within 10 cycles | 9 cycles | bench `workload`, sign-off R7 and T2 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, sign-off R7 and T2 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | WNS -5.3 ps, 10 of 10,591 endpoints, -21.4 ps in all (R8, open); -30.2 ps in R7 | [R8](runs/r8_bank_rounds.rst), [R7](runs/r7_bank_floorplan.rst) |
| same, `ccu_top` | WNS -56.4 ps, 7 of 17,612 endpoints, on the message buffers' reads into the victim data (T5, open); the idle condition's -198.9 ps of T4 is gone | [T5](runs/t5_t6_top.rst), [T4](runs/t3_t4_top_tree.rst) |
| hold at FF, 8 ps uncertainty | met at both levels (R8, T5); the R7 bank missed it by 31.3 ps | R8, T5, R7 |
| flat timing over both levels, SS and FF, both modes | T5 on R7: func setup -56.4 ps at SS (the top's own miss), hold -31.3 ps at FF in both modes (the R7 bank's own miss); shift setup +316.7 ps. The answer path of T2 (-100.8 ps) is gone, and the views agree with flat timing within 4.4 ps (record V1) | `make flat-timing` on T5 and R7; [V1](runs/v1_bank_views.rst) |
| clock insertion at most 595 ps, skew within 100 ps over every flop and SRAM of both levels | flat on T5 and R7: 442.7 to 626.9 ps, skew 184.2 ps (open), the latest at a message buffer entry behind a slow stage of its gate's own tree; tree stage of T5: 438.4 to 517.6 ps, skew 79.2 ps | `make flat-timing` on T5 and R7; flow/ccu_top/clock_figures.tcl on T5 |
| clock slew within 60 ps at TT | bank met (R8); top 62.2 ps on 6 of 8,275 pins at the read ID table (T5, open; 260 ps in T2) | R8, T5 |
| zero SLVT instances, Vt mix per level | 0 SLVT; 82.5% LVT and 17.5% RVT (bank), 82.6% and 17.4% (top), counting fill and tap cells of both flavours | `make vt-mix` on the final netlists, R5 and T2 |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, 52.7%, M1 to M5, die 9,829 um2 (goal at most 9,900) | `make check-floorplan-bank`, R7 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.4 x 241.4 um core (0.668), 51.9%, channels 8.2 and 11.9 um, signals M2 to M7, straps to M9, die 88,534 um2 (goal at most 89,200) | `make check-floorplan-top`, T2 |
| static IR drop within 2.5% per rail, both levels added | summed 2.19% on VDD and 1.80% on VSS (T5 with R7); top 1.28% and 0.94% (within its 1.5%; 4.80% and 4.39% in T2), bank 0.92% (R7 and R8, within its 1.0%) | `make ir-sum` on T5 and R7; T5, R8 |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 21,883 synthesized with 32 entries | R7 |
| top about 15,000 cells, about 103,000 over all levels | 30,693 synthesized in T5 (30,408 before the registered idle condition) (the plan's size is now 30,400, doc/plan.rst "Floorplan"); 117,940 synthesized over all levels, 106,329 in sign-off's own count (`all_levels_cells`) | T2 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels, shift simulated through every chain | `make scan-shift` |
| coverage of lines and branches at least 90% | 100% and 100% at both levels | `make ci`, R7 |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (doc/mutants.rst) | `make ci`, R7 |

## What is closed and what is open

Closed in this pass:
- Top IR drop: 1.28% on VDD and 0.94% on VSS in T5's sign-off, within the top's 1.5% (4.80% and 4.39% in T2), and 2.19% and 1.80% summed with the bank (`make ir-sum`, T5 with R7).
- Top routing: no router marker and no short in T5; the grid keeps M6 off the bank clk pins.
- Top setup on the idle condition: registered in the clean controller (the RTL change in doc/design_review.rst); T5 reads -17.2 ps at placement where T4 read -212.9 ps.
- Top port skew: met in T5's sign-off (67.8 ps in T2).
- Hold at both levels: met in the sign-off of R8 and of T5.
- Bank slew: 1 pin at 326.1 ps in R8 (22 pins up to 345.5 ps in R7), by giving buffers with 12 or more loads four drive strengths after each repair.
- The post-route repair runs two rounds, each on its own extraction; on the bank the second round started at -6.5 ps where R7's single round had ended at -30.2 ps at sign-off.

Open, each with its figure in signoff/pending (bank rows from R8, top rows from T5):
- Top setup -56.4 ps on the message buffers' reads into the victim data. A register for the whole head entry (T6) made it worse at global routing (-132.1 ps) and was taken back.
- Top clock: slew 62.2 ps on 6 pins at TT (read ID table), and in flat timing insertion up to 626.9 ps (cap 595) with skew 184.2 ps at a message buffer entry, where one stage of its gate's own tree reads 161 ps on the extracted wires; the tree stage's estimate (517.6 ps) took clock wires at the top layer's resistance.
- Top signal slew: 30 pins up to 359.4 ps, on BUFx2 repeaters of placement that drive one load over a long wire.
- Bank setup -5.3 ps (10 endpoints) after the second round's router; the bank's routing (16 markers, 10 router shorts, 2 LVS shorts) at the SRAMs' memory-side pin edges and north-east corners, already 11 markers after the first route.
- LVS of the top: 4 shorts that are the R7 bank's own router short, once in each copy.
- Flat timing of a top and bank built together on the current flow (T5 is on R7; R8 has no top yet).
- Sign-off of T5 reads FAIL, not OPEN: its clock slew and LVS rows were written after the run had started, and its `levels` check refuses the R7 bank's report, which predates the clean controller change.
- The top's DRC M4.W.3 row is a 'tool:' row: the top's run leaves the register file inside the bank's GDS without the LEF supply bars that the bank's own run draws; the bank's own DRC stands in. Tried again with signoff 1.6d: unchanged.
- The models were written alongside the RTL rather than before it.

## Using the repository

Required tools, all on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, tclsh and Python 3. The protocol models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make -j4 ci` | the CI test: lock, design, bench, coverage and mutants at both levels, the bank through placement with the floorplan and flow checks, the early constraint runs, the Vt mix, the four-state reset check and the refused bad inputs of the own checks |
| `make tech` | builds the SLVT-free ASAP7 technology under build/tech from the installed kit |
| `make synth` | synthesizes both levels |
| `make place-bank`, `make place-top` | floorplan, power grid, scan and placement |
| `make final-bank`, `make final-top` | clock tree, global and detailed routing, fill, the repair on extracted wires with the changed nets routed again, extraction and GDS (the top also builds the bank and its routed views) |
| `make views-bank-final` | LEF and Liberty of the routed bank, one corner per session |
| `make power-sources` | writes the IR feed points of both levels (signoff/*.sources.toml) from the top's floorplan |
| `make handoff` | the views that chip integration receives, for both levels, into build/handoff with a manifest and the Vt mix of every netlist |
| `make handoff-check` | reads the hand-off views back in fresh OpenSTA and KLayout sessions and compares the top with the flat run; `make handoff-check-case` shows it refusing three spoilt inputs |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on the bank and then the top, and every own check below; fails at the end if anything failed |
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

The SDC sets no transition limit on clock paths, so the clock-pin slew script that the specification asks for in that case does not apply; `signoff` judges clock slew itself.
Detailed routing stops after 14 iterations (`ROUTE_ITERATIONS`), and so does the router of each of the two post-route rounds (`ECO_ROUTE_ITERATIONS`), since each routes every signal net again; the markers left are listed at sign-off.
`make build/ccu_bank/final_clock.png` (any stage, either level) draws the cells, macros and routed clock tree without the supply and signal wiring.

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Documents

- doc/plan.rst: the design plan, which is the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review findings and their fixes and tests
- doc/models.rst: the protocol models
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of runs and their records
