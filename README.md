# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

<img src="runs/img/ccu_top_place.png" width="420" alt="ccu_top after placement: four banks in a 2 x 2 cluster, west and east strips">

**Status: not signed off.** Both levels are routed to GDS at 1.2 ns, and one `make signoff` has run the whole sign-off at both levels and every own check: the bank (R4) is OPEN, and the top (T1, its GDS streamed again with the bank's LEF) is FAIL, since its one LVS short and the change of its DRC misses were added to signoff/pending only after its run. Each miss stands in signoff/pending with its figure; the largest are setup at the SS corner (bank -66 ps, top -44 ps), hold on the scan paths behind one clock gate of the top (-109 ps), the top's IR drop, a few route markers at SRAM and clock pin corners, and signal slew on the test nets. The RTL is frozen at f2ae28b.

## Targets and results

Figures are from the sign-off runs of this pass unless a placement run is named. SRAM timing and power rest on a typical-only Liberty (derated by 10%) and are estimates.

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, sign-off R4 |
| hit answered within 10 cycles | 9 cycles | bench `workload`, sign-off R4 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, sign-off R4 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | WNS -66.3 ps, 54 of 10,591 endpoints, TNS -1.0 ns (open) | [R4](runs/r2_bank_floorplan.rst), 605cf70 |
| same, `ccu_top` | WNS -44.0 ps, 8 of 17,592 endpoints, TNS -149 ps (open) | [T1](runs/t1_top_route.rst) |
| hold at FF, 8 ps uncertainty | bank +4.6 ps; top -77.3 ps at FF and -108.6 ps at SS on 22 to 26 scan paths into one re-joined clock gate (open) | R4, T1 |
| flat timing over both levels, SS and FF, both modes | func: setup -86.5 ps at SS (TNS -8.9 ns), hold -77.3 ps at FF; shift: setup +230.9 ps, hold -77.3 ps (open) | `make flat-timing`, T1 |
| clock insertion at most 595 ps, skew within 100 ps over every flop and SRAM of both levels | 427.8 to 592.6 ps over 28,376 sinks, skew 164.9 ps between two message buffer entries (open) | `make flat-timing`, T1 |
| budgets: 200 ps to a bank pin, 280 ps inside a bank (SS, before derate) | 221.5 to 222.8 ps to the bank pins (over), 260.6 to 262.0 ps inside | `make flat-timing`, T1 |
| zero SLVT instances, Vt mix per level | 0 SLVT; 82.7% LVT and 17.3% RVT (bank), 83.4% and 16.6% (top), counting fill and tap cells of both flavours | `make vt-mix` on the final netlists |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, 52.8%, M1 to M5 | `make check-floorplan-bank`, R4 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.4 x 241.4 um core (0.668), 51.9%, channels 8.2 and 11.9 um, signals M2 to M7, straps to M9 | `make check-floorplan-top`, T1 |
| static IR drop within 2.5% per rail, both levels added | VDD 0.91% (bank) + 14.1% (top), VSS 0.93% + 10.8% (open: the top, see below) | `make ir-sum`, R4 and T1 |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 21,883 synthesized with 32 entries | R4 |
| top about 15,000 cells, about 103,000 over all levels | 30,415 synthesized (open, see below); 106,329 over all levels | T1 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels, shift simulated through every chain | `make scan-shift` |
| coverage of lines and branches at least 90% | 100% and 100% at both levels | `make ci` |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 27 of 30 and 19 of 20, top 28 of 30 and 17 of 20 | `make ci` |

## What is closed and what is open

Closed in this pass: the bank's SRAM row (every pin edge faces a channel of its own, logic kept above the row), its global routing without overflow, the top's clock tree, routing and GDS at both levels, the views of the routed bank, the IR feed points of both levels, the own sign-off scripts, coverage in CI and the RTL freeze.

Open, each with its figure in signoff/pending:
- Setup at SS inside the bank (-66 ps after extraction). It was -7.7 ps at global routing; the worst paths run through placement fanout buffers (BUFx2 on 24 loads) that no stage repairs after detailed routing. A post-route repair stage with incremental routing is the next flow change.
- Ten route markers at the north-east corner of the bank's tag SRAM, with one short at LVS, and an M5 width marker at the bank's clock pin (DRC).
- Signal slew over 320 ps on the bank's scan enable tree (184 pins at SS).
- In the top, the tree builder left the clock pin of one of 160 clock gates (`u_axi_read.g_id[87]`) on no net. The post-route stage joins it to the clock, but its 22 registers are clocked late and their scan paths miss hold by up to 109 ps, since no hold repair follows that stage yet. The clean fix is a check after the tree in the clock stage and a new tree, which needs a run of the top from the tree on.
- Setup at SS in the top (-44 ps, 8 endpoints into the clean controller's idle count), and signal slew on the unbuffered `test_mode` port net (686 ps).
- Six route markers in the top where leaf clock nets meet the banks' clk pins, from the same clk pin drawing as in the bank.
- The bank's run is OPEN, so the top's `levels` check cannot pass.
- Static IR drop in the top: 14.1% on VDD and 10.8% on VSS against its 1.5%, fed at the bumps. The bank alone is within its 1.0% (0.91% and 0.93%). The cause in the top's M6 to M9 grid is not found yet.
- The top's GDS first placed the two mirrored banks 99.36 um too low, because the stream read the DEF without the bank's LEF. The stream now reads a run-time copy of the layer file with the bank's LEF. On the corrected GDS, LVS traces every connection and finds one short (VDD to two leaf clock nets, the router's M6 shorts at the banks' clk pins), and DRC leaves one rule, M4.W.3 (234 markers of vertical M4 at an even multiple of the minimum width), on the 185 of 925 windows that the deck samples. Every one of these lies on a via pad over an SRAM supply bar inside a bank. The bank's own run draws the register file's LEF bars into its black box and finds none there, while the top's run leaves the register file inside the bank's GDS empty, so the pads stand alone. The row in signoff/pending is marked 'tool:', and the bank's own DRC run stands in for these vias.
- Clock slew at TT in the top (285 ps against 60 ps on 449 pins), behind the message buffers' clock gates.
- Flat timing over both levels (`make flat-timing`): setup -86.5 ps at SS from `u_bank2/ans_valid_reg` into the answer merge buffers, a path that crosses the bank boundary and so is seen only flat, hold -77.3 ps at FF on the same scan paths as the top's own run, and a skew of 165 ps between the message buffers' gated branches. The path to the bank pins is 222 ps against its 200 ps budget.
- The top is about twice the planned 15,000 cells. The per-bank message buffers (8 entries of 87 bits each) and the read ID table behind `RD_ERR_DEST` are the largest items.
- The models were written alongside the RTL rather than before it.
- `make signoff` ran once in full: it redid the top's post-route stage, final database and GDS, found the bank's run up to date, ran the top's sign-off, and ran every own check in turn (`flat-timing` and `ir-sum` fail on their figures, the others pass).

## Using the repository

Required tools, all on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, tclsh and Python 3. The protocol models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make -j4 ci` | the CI test: lock, design, bench, coverage and mutants at both levels, the bank through placement with the floorplan and flow checks, the early constraint runs, the Vt mix, the four-state reset check and the refused bad inputs of the own checks |
| `make tech` | builds the SLVT-free ASAP7 technology under build/tech from the installed kit |
| `make synth` | synthesizes both levels |
| `make place-bank`, `make place-top` | floorplan, power grid, scan and placement |
| `make final-bank`, `make final-top` | clock tree, global and detailed routing, fill, extraction and GDS (the top also builds the bank and its routed views) |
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
Detailed routing stops after 14 iterations (`ROUTE_ITERATIONS`), and the markers left are listed at sign-off.

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Documents

- doc/plan.rst: the design plan, which is the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review findings and their fixes and tests
- doc/models.rst: the protocol models
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of runs and their records
