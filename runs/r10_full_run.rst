R10: make signoff of the fifth round's changes together
=========================================================

R10 is ``make -j3 signoff SIGNOFF_RECORD=--record`` of commit 0359ff6 in a work tree of its own with build/ a link to an empty folder, started at 13:52:48 UTC on the 15-core build machine.
Commit 0359ff6 carries the fifth round's first changes together: the top's designed clock structure in its K11 form (already on main at ff20510), the bank's post-route round that keeps every unchanged wire (trial B7), the bank floorplan of runs/round5_markers.rst (no corner L, M5 obstructions over the SRAM pin-edge strips), unique flow message IDs and the bench's directed cases.
It is not a clean run in the sense of C3 and C4: the work tree was not a fresh clone, and trials at up to 9 threads ran beside it, so the machine carried up to 30 threads on 15 cores for much of the top's stages and its sign-off.

The chain ran as C4's did:

- The bank's first sign-off ended SIGNOFF FAIL on C4's slew row, which had nothing failing under it, and on router shorts and LVS shorts that C4 did not have. The rows were written from R10 and the same command in the same folder gave SIGNOFF OPEN.
- make was stopped (SIGSTOP) from 16:37 to 16:42 at the top's GDS while that second sign-off ran.

Stage times
-----------

.. code-block:: text

   stage                            threads   start     end    wall exit
   ccu_bank/3_1_global_place              8     1.2     3.6     2.4 0
   ccu_bank/3_place                       8     3.6     5.1     1.5 0
   ccu_bank/4_cts                         8     5.3     8.1     2.7 0
   ccu_top/3_1_global_place               4     5.9    13.3     7.5 0
   ccu_bank/5_1_grt                       8     8.1    11.3     3.3 0
   ccu_bank/5_route                      11    11.3    65.6    54.2 0
   ccu_top/3_place                        4    13.3    19.1     5.7 0
   ccu_bank/5_2_eco                       6    67.9   124.1    56.1 0
   ccu_top/4_cts                          3    68.0    72.1     4.1 0
   ccu_top/5_1_grt                        8    72.1    77.3     5.2 0
   ccu_top/5_route                        9    77.3   125.6    48.3 0
   ccu_top/5_2_eco                        9   126.4   159.6    33.2 0
   signoff/ccu_bank                       5   127.1   152.6    25.5 1
   signoff/ccu_bank_pending              10   154.2   169.7    15.4 0
   signoff/ccu_top                       14   169.7   237.3    67.6 1
   check/flat-timing                      1   237.3   240.1     2.8 2

   whole run: 247.3 minutes (4.12 h) from the first start to the last end

The bank's first route took 54 minutes against C4's 34, on a more loaded machine, and its last pass ended at 70 violations where C4's ended at 4 (below).
The top's post-route round took 33 minutes against C4's 93: it routed 261 nets again and 6 nets cut on their own pins, and did not stop on a pin without an access point.

The bank
--------

.. list-table:: The bank by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C4
     - R10
   * - global route
     - -139.4 ps before repair (TNS -1,205 ps), met after, 10 hold buffers
     - -105.7 ps before repair (TNS -666 ps), met after, 22 hold buffers
   * - first route
     - 4 markers after 14 passes
     - 19 markers after 14 passes (70 violations), all at the tag SRAM's north-east corner
   * - round 1
     - clock wires kept, every signal net routed again (23,150 nets), 29 hold buffers, 2 markers
     - every unchanged wire kept (B7), 43 nets changed and 4 cut nets routed again, 19 hold buffers, 12 markers
   * - round 2 (swap only)
     - met before, no cell swapped
     - met before, no cell swapped
   * - final
     - met, hold +4.8 ps
     - met, hold +10.0 ps

``signoff run signoff/ccu_bank.toml --record``, first at 5 cores (SIGNOFF FAIL) and then at 10 (SIGNOFF OPEN, 26 passed; open routing and LVS):

.. list-table::
   :header-rows: 1

   * - Check
     - C4
     - R10
   * - setup at SS, hold at FF
     - +24.9 ps, +4.8 ps
     - +27.8 ps, +10.0 ps
   * - clock slew at TT, clock skew, port skew
     - 38.6 ps, 42.9 ps, not recorded
     - 47.5 ps, 40.4 ps, 25.5 ps
   * - signal slew over 320 ps at SS
     - 31 pins, worst 357.6 ps
     - none
   * - router markers, shorts between nets, LVS shorts
     - 2, 0, 0
     - 12, 4, 3
   * - IR drop, power, cell area, wire
     - 0.92%, 50.3 mW, 3,887.6 um2, 225,517 um
     - 0.92%, 50.2 mW, 3,883.4 um2, 224,602 um
   * - mutants
     - 28 of 30
     - 29 of 30; survivor ``rtl/ccu_clock_gate.v:9`` (doc/mutants.rst)

The round that keeps unchanged wires closed the bank's signal slew (31 pins to none) and its hold margin doubled.
The markers come from the floorplan: without the corner L the first route left 19 markers round the tag SRAM's north-east corner, where C4's had 4, and the round took them to 12, of which 4 are shorts between nets:

.. code-block:: text

   g_data[1].u_data_sram.rd_data[30] to net3458   M2  (47.601, 34.875) um
   _08541_ to net3163                              M3  (47.853, 34.515) um
   VDD to g_data[1].u_data_sram.rd_data[15]        V4  (47.532, 29.964) um
   _08541_ to _08561_                              M4  (47.853, 34.764) um

The floorplan trials that followed (M11, M12) are in runs/round5_markers.rst.

The top
-------

.. list-table:: The top by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C4
     - R10
   * - tree
     - -308.2 ps before repair (TNS -12,671 ps), met after, 1,607 hold buffers
     - -197.3 ps before repair (TNS -5,140 ps), met after, 1,420 hold buffers; M 465.3 ps, bank pins 201.8 to 202.5 ps (the same tree as trial K11)
   * - global route
     - not recorded here (runs/c4_clean_run.rst)
     - -87.5 ps before repair (TNS -1,480 ps), met after, 82 hold buffers
   * - first route
     - 0 markers
     - 0 markers
   * - round 1
     - stopped on DRT-1231, every signal net routed again in 93 minutes
     - 261 nets changed and 6 cut nets routed again around 131 edited cells, 27 hold buffers, 85 drivers over 288 ps (23 sized up), 0 markers in 28 minutes of routing
   * - round 2 (swap only)
     - met before
     - met before, no cell swapped

``signoff run signoff/ccu_top.toml -j 14 --record``: SIGNOFF FAIL, 25 passed; failed slack and clocks; open DRC and levels.
It was not run again, since beside the stale row it fails on a clock slew miss that no row covered.

.. list-table::
   :header-rows: 1

   * - Check
     - C4
     - R10
   * - setup at SS (func)
     - -3.9 ps, 2 of 18,380 endpoints
     - +24.2 ps (its row for C4's miss had nothing under it)
   * - hold at FF
     - +2.7 ps
     - +0.02 ps (met)
   * - clock slew at TT
     - 54.4 ps
     - 75.0 ps at ``u_msg_arbiter.g_bank[0].u_buffer.head[22]_reg/CLK``, 1 of 8,655 pins over 60 ps
   * - clock skew, port skew at SS
     - not recorded, 32.6 ps
     - 89.1 ps, 36.7 ps
   * - signal slew over 320 ps
     - none
     - none
   * - DRC
     - 236 M4.W.3 markers ('tool:' row)
     - the same 236 M4.W.3 markers at the SRAM supply pads, among them (225.77, 18.01) um, with signoff 1.6d
   * - routing, LVS, IR drop, power
     - 0 markers, met, 1.27%, 235.5 mW
     - 0 markers, met, 1.27%, 234.7 mW
   * - mutants
     - 29 of 30; survivor ``rtl/ccu_clean_ctrl.v:82``
     - 29 of 30; survivor ``rtl/ccu_clean_ctrl.v:82`` (doc/mutants.rst)

The new clock structure took the top's setup from -3.9 to +24.2 ps and its tree stage from 1,607 hold buffers to 1,420.
Its one slew miss is the register that the builder left off a leaf and the script joined to the nearest leaf net, whose buffer stood 90 um away; trial K17's script gives such a register a copy of the leaf buffer beside it, and K17f's sign-off of that script (runs/round5_trials.rst) reads 42.5 ps at its worst clock pin.
The top's round stopped on no pin and routed only what repair changed.

.. image:: img/ccu_top_r10_clock.png
   :width: 520

.. image:: img/ccu_bank_r10_clock.png
   :width: 300


Own checks and flat timing
--------------------------

The own checks ran after the top's sign-off in the same make.
Flat timing failed on hold; the IR sum, scan shift, the four-state reset check, the Vt mix, both floorplan checks and the view comparison passed, and every bad-input case was refused.

.. list-table:: Flat timing (``make flat-timing``, both levels linked, each bank copy with its own SPEF)
   :header-rows: 1

   * - Figure
     - C4
     - R10
   * - func setup at SS
     - -5.3 ps
     - +24.2 ps
   * - hold at FF, func and shift
     - -9.7 ps (``chk_dest[18]`` into ``chk_skid_data[48]_reg``)
     - -12.4 ps (``scan_in[8]`` into ``u_msg_arbiter.g_bank[0].u_buffer.g_entry[7].data_q[8]_reg/SI``)
   * - shift setup at SS
     - +333.8 ps
     - +332.3 ps
   * - clock insertion (cap 595 ps), skew (limit 100 ps)
     - 540.8 to 700.5 ps, 159.7 ps
     - 418.0 to 516.6 ps, 98.6 ps
   * - top flops, bank flops
     - not recorded here
     - 420.5 to 516.6 ps, 418.0 to 471.0 ps
   * - bank pins (budget 200 ps)
     - 272.1 to 273.2 ps
     - 181.5 to 183.1 ps
   * - IR drop summed, VDD and VSS (2.5%)
     - 2.19%, 1.80%
     - 2.19%, 1.80%
   * - Vt mix, final netlists
     - bank 88.5% LVT, top 88.8% LVT, no SLVT
     - bank 88.7% LVT, top 90.1% LVT, no SLVT

The latest sinks are the far half of bank 0's message entry 5 (516.6 ps), and the earliest are bank 0's own message and line registers (418.0 ps), so R10's flat skew is the widest message entry half against the banks, as K11's first route showed (runs/round5_trials.rst).
The hold miss is a scan hop from the port: the input's external delay counts from the clock of ``u_bank1/chk_word_q[25]_reg`` (244.5 ps at FF), and the message entry flop is clocked at 284.9 ps behind its gate's own tree, with one port buffer on the path.
The top's sign-off, which counts that input from its own reference, met hold by 0.02 ps.
R10's scan shift check still read the placed netlists; from this round it reads the final ones.


What failed or went unchecked
-----------------------------

- The bank's 12 markers, 4 shorts and 3 LVS shorts (rows in signoff/pending), from a floorplan that this round does not keep.
- The top's clock slew, one register on a leaf buffer 90 um away, which trial K17's script gives a leaf buffer of its own (runs/round5_trials.rst).
- Every stage of the top ran on a machine loaded far past its cores, so R10's wall times are not comparable with C4's.
