# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

<img src="runs/img/ccu_top_place.png" width="420" alt="ccu_top after placement: four banks in a 2 x 2 cluster, west and east strips">

**Status: not signed off.** Both levels are routed to GDS at 1.2 ns, repaired after routing on extracted wires, and one `make signoff` has run the whole sign-off at both levels and every own check: the bank (R5) is OPEN, and the top (T2) is FAIL, since two of its rows in signoff/pending were put right only after its run. Each miss stands in signoff/pending with its figure. The bank now meets setup and hold; the largest misses left are the top's IR drop (4.8% against 1.5%), setup in the top (-21.5 ps), clock slew and port skew in the top, a few route markers at SRAM and clock pin corners, and flat setup across the bank boundary (-100.8 ps). The RTL is frozen at f2ae28b.

## Targets and results

Figures are from the sign-off runs of this pass unless a placement run is named. SRAM timing and power rest on a typical-only Liberty (derated by 10%) and are estimates.

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, sign-off R5 and T2 |
| hit answered within 10 cycles | 9 cycles | bench `workload`, sign-off R5 and T2 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, sign-off R5 and T2 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | WNS +0.2 ps (met; -66.3 ps in R4) | [R5](runs/r5_bank_eco.rst) |
| same, `ccu_top` | WNS -21.5 ps, 15 of 17,592 endpoints, TNS -88 ps (open) | [T2](runs/t2_top_second_pass.rst) |
| hold at FF, 8 ps uncertainty | bank +9.6 ps, top +6.6 ps | R5, T2 |
| flat timing over both levels, SS and FF, both modes | func: setup -100.8 ps at SS (TNS -5.1 ns), hold +1.0 ps at FF; shift: setup +311.5 ps, hold +1.0 ps (open: func setup) | `make flat-timing`, R5 and T2 |
| clock insertion at most 595 ps, skew within 100 ps over every flop and SRAM of both levels | 433.7 to 581.3 ps over 28,376 sinks, skew 147.6 ps between two message buffer entries (open: skew) | `make flat-timing`, R5 and T2 |
| budgets: 200 ps to a bank pin, 280 ps inside a bank (SS, before derate) | 209.5 to 237.6 ps to the bank pins (over), 259.5 to 266.7 ps inside | `make flat-timing`, R5 and T2 |
| zero SLVT instances, Vt mix per level | 0 SLVT; 82.5% LVT and 17.5% RVT (bank), 82.6% and 17.4% (top), counting fill and tap cells of both flavours | `make vt-mix` on the final netlists, R5 and T2 |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, 52.8%, M1 to M5 | `make check-floorplan-bank`, R5 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.4 x 241.4 um core (0.668), 51.9%, channels 8.2 and 11.9 um, signals M2 to M7, straps to M9 | `make check-floorplan-top`, T2 |
| static IR drop within 2.5% per rail, both levels added | VDD 0.91% (bank) + 4.80% (top) = 5.71%, VSS 0.93% + 4.39% = 5.31% (open: the top, see below) | `make ir-sum`, R5 and T2 |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 21,883 synthesized with 32 entries | R5 |
| top about 15,000 cells, about 103,000 over all levels | 30,408 synthesized (open, see below); 106,329 over all levels | T2 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels, shift simulated through every chain | `make scan-shift` |
| coverage of lines and branches at least 90% | 100% and 100% at both levels | `make ci` |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 27 of 30 and 19 of 20, top 28 of 30 and 17 of 20 | `make ci` |

## What is closed and what is open

Closed in this pass: setup and hold inside the bank, by a repair stage on extracted wires after routing at both levels (runs R5 and T2); hold in the top and in flat timing; the unbuffered `test_mode` net; the top's GDS, which now places the mirrored banks right; one whole `make signoff` at both levels with every own check. Closed before: the bank's SRAM row, global routing without overflow at both levels, the views of the routed bank, the IR feed points, the own sign-off scripts, coverage in CI and the RTL freeze.

Open, each with its figure in signoff/pending:
- Static IR drop in the top: 4.80% on VDD and 4.39% on VSS against its 1.5%, and 5.71% and 5.31% with the bank's share added, against 2.5%. The new grid (M7 over the M5 straps, M8 and M9 at 2 um on 7.2 um) took the top from 14.1% and 10.8% (run T1). The worst points are the banks, whose pin current the IR check loads at the middle of each pin, and the channel between the bank rows.
- Setup at SS in the top (-21.5 ps, 15 endpoints, on a message buffer's read into the victim data). The post-route repair reads the nets that it changes on wire load models, so it stopped short.
- Flat timing (`make flat-timing`): setup -100.8 ps at SS from `u_bank2/ans_valid_reg` into the answer merge buffers, a path across the bank boundary that only the flat run sees, and a skew of 148 ps between the message buffers' gated branches. The bank pins are reached in 209.5 to 237.6 ps against the 200 ps budget.
- Clock slew at TT in the top (260 ps against 60 ps on 458 pins), behind the message buffers' clock gates, and port skew in the top (67.8 ps against 60 ps at 25 of 695 port registers) at the held-return queue.
- Signal slew over 320 ps: 14 pins in the bank (339 ps) and 58 in the top (393 ps), on nets of placement fanout buffers.
- Route markers: 12 in the bank (the tag SRAM's north-east corner, data SRAM 2 and the clk pin), with 2 shorts at LVS, and 6 in the top where leaf clock nets meet the clk pins of `u_bank1` and `u_bank3`, with 1 short at LVS. The bank's clk pin is drawn twice the M5 minimum width (DRC M5.W.3); its drawing and the room beside it need a new bank floorplan.
- The top's DRC finds 234 M4.W.3 markers, every one on a via pad over an SRAM supply bar inside a bank. The bank's own run draws the register file's LEF bars into its black box and finds none there, while the top's run leaves the register file inside the bank's GDS empty, so the pads stand alone. The row in signoff/pending is marked 'tool:', and the bank's own DRC run stands in for these vias.
- The bank's run is OPEN, so the top's `levels` check cannot pass.
- Without the case analysis on `test_mode`, the flow reads test-mode paths from `presetn` into the APB outputs at -2.93 ns. Sign-off does not time them, but they lead every flow timing report of the top.
- The top is about twice the planned 15,000 cells. The per-bank message buffers (8 entries of 87 bits each) and the read ID table behind `RD_ERR_DEST` are the largest items.
- The models were written alongside the RTL rather than before it.
- The verdicts: the bank is OPEN; the top is FAIL only because its hold row (met in T2) was still in signoff/pending and its new port skew miss was not yet in it at the time of its run. Both rows were put right after the run.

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
Detailed routing stops after 14 iterations (`ROUTE_ITERATIONS`), and the router after the post-route repair after 6 (`ECO_ROUTE_ITERATIONS`); the markers left are listed at sign-off.

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Documents

- doc/plan.rst: the design plan, which is the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review findings and their fixes and tests
- doc/models.rst: the protocol models
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of runs and their records
