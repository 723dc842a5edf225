# HALFMOON credit cache (ccu)

The credit cache keeps the end-to-end credit state of one port of an 800G NIC.
It answers one credit check per cycle from the packet scheduler, applies one credit return per cycle from the receive parser, and keeps a 64-bit record of four 16-bit class counters per 24-bit destination, cached in four 4-way banks of 128 sets and backed by host memory over an AXI4 master.
It is built for ASAP7 without the SLVT implant at 1.2 ns (833 MHz), as four identical hardened bank partitions (`ccu_bank`) and a top (`ccu_top`), with 23 SRAMs.

<img src="runs/img/ccu_top_place.png" width="420" alt="ccu_top after placement: four banks in a 2 x 2 cluster, west and east strips">

**Status: not signed off.** Both levels are placed at 1.2 ns on the designed floorplan. The bank has a first routed database and GDS with 1,150 route violations (run R1); the top stops at its clock tree. No whole sign-off run has been made yet.

## Targets and results

Figures from placement are estimates: ideal clocks, placement parasitics, and an SRAM Liberty that is typical only (derated by 10%).

| Target (the specification's) | Result | Run, commit |
|---|---|---|
| check rate, return rate at least 1.0 per cycle | 1.0, 1.0 | bench `workload`, 3ca1588 |
| hit answered within 10 cycles | 9 cycles | bench `workload`, 3ca1588 |
| random bank spread (review finding DR-1) at least 0.99 | 0.991 checks, 0.996 returns | bench `spread`, 3ca1588 |
| 1.2 ns at SS, 5% OCV, 36 ps setup uncertainty, `ccu_bank` | WNS -13.7 ps, TNS -24 ps after placement | [P2](runs/p2_bank_place.rst), b78d454 |
| same, `ccu_top` | WNS -54.5 ps, TNS -3.2 ns after placement | [P4](runs/p3_top_place.rst), 3ca1588 |
| hold at FF, 8 ps uncertainty | bank +2.2 ps after routing; top not run | [R1](runs/r1_bank_route.rst), b78d454 |
| clock insertion at most 595 ps, skew within 100 ps | bank alone 220 to 320 ps, skew 100 ps at SS with driver and derate; over both levels not run | R1 |
| zero SLVT instances, Vt mix per level | 0 SLVT; 99.8% LVT (bank), 99.6% LVT (top) in the synthesized netlists | `make vt-mix` |
| partition: rectangle, 53% starting utilization, M1 to M5 | 96.8 x 97.2 um core, 52.7%, M1 to M5 | P2 |
| top: 1.5:1, 52%, channels at most 12 um, M1 to M7, M8/M9 power | 361.4 x 241.4 um (1.50), 51.9%, channels 8.2 and 11.9 um | P4 |
| static IR drop within 2.5% per rail | not run yet | |
| bank about 22,000 cells (`MSHR_ENTRIES` 8 to 32) | 32 entries: 21,888 synthesized, 21,940 placed | P2 |
| top about 15,000 cells | 30,415 synthesized, 31,773 placed (open, see below) | P4 |
| functional and scan shift modes, full scan, clock gating | chains stitched at both levels, shift simulated through every chain | `make scan-shift` |
| mutants caught (sign-off bars 26 of 30, 14 of 20) | bank 27 of 30 and 19 of 20, top 28 of 30 and 17 of 20 | `make ci` |

## What is closed and what is open

Closed in this pass: the specification (doc/), the protocol models, the RTL of both levels, the self-checking testbench with twelve runs and its mutants, constraints for the `func` and `shift` modes, the SLVT-free technology setup, synthesis, floorplans, power grids, scan insertion and placement of both levels.

Open:
- The bank's routing: its SRAM pin channels overflow and leave 1,150 route violations, and its clock insertion inside the bank (up to 320 ps) is over the 280 ps budget (R1). The floorplan of the SRAM row has to change.
- The top's clock tree: about 340 ps of skew from a repair buffer on the `clk` port net and deep subtrees behind the message buffers' clock gates, so hold repair runs out of buffers.
- Every sign-off check that needs routed layouts at both levels (timing with extracted parasitics, clocks, IR drop, DRC, LVS, power, equivalence, gate-level simulation), and coverage.
- The top is about twice the planned 15,000 cells. The per-bank message buffers (8 entries of 87 bits each) and the read ID table behind `RD_ERR_DEST` are the largest items.
- The models were written alongside the RTL rather than before it.

## Using the repository

Required tools, all on the build machine: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, tclsh and Python 3. The protocol models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make -j4 ci` | the CI test: lock, design, bench and mutants at both levels, the bank through placement with the floorplan and flow checks, the early constraint runs, the Vt mix and the four-state reset check |
| `make tech` | builds the SLVT-free ASAP7 technology under build/tech from the installed kit |
| `make synth` | synthesizes both levels |
| `make place-bank`, `make place-top` | floorplan, power grid, scan and placement |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | every level through sign-off (not complete yet) |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## Documents

- doc/plan.rst: the design plan, which is the specification, with floorplan and clocking
- doc/interface.rst: ports, registers and the outcome wherever requests meet
- doc/design_review.rst: the review findings and their fixes and tests
- doc/models.rst: the protocol models
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of runs and their records
