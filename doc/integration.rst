Integration notes
=================

The credit cache is delivered as one hard macro, ``ccu_top``, which holds four placements of the hardened bank ``ccu_bank`` in a 2 x 2 cluster, three register-file SRAMs of its own and the top logic.
Each bank holds five SRAMs.
Both levels are built in ASAP7 from LVT and RVT cells only, with one supply and no power gating.
The chip places ``ccu_top``; the bank's views are handed over too, because the top's GDS, netlist and timing model are built on them.

Release 1.1 is built from run C5 (commit 73f49df), one ``make -j3 signoff`` that built both levels from the RTL on a fresh clone with an empty build folder.
Every figure below names the run that it comes from, which is C5 unless C5 has no such figure.
Neither level of C5 is signed off, and the items that remain open are listed under "Open items" below.
The SRAM has a typical-only Liberty view, derated by 10% in the constraints, so every SS and FF figure that runs through an SRAM is an estimate.

Outline and pins
----------------

Both outlines are rectangles with the origin at the lower left corner.
Signal pins sit on the die edge, horizontal pins on M4 and vertical pins on M5.
The abstracts block every layer that the level uses, so nothing of the chip is routed over either macro.
The sizes, pin counts, supply straps and obstructions below were read from C5's hand-off LEFs.

.. list-table::
   :header-rows: 1

   * - Level
     - Size (um)
     - Signal pins
     - Supply pins
     - Obstructions
   * - ``ccu_top``
     - 363.96 x 243.54
     - 469
     - ``VDD``, ``VSS``: vertical M9 straps, 2 um wide at a 7.2 um pitch per rail
     - M1 to M9 and the Vt implant layers, whole outline
   * - ``ccu_bank``
     - 98.928 x 99.36
     - 293
     - ``VDD``, ``VSS``: 18 vertical M5 straps each, 0.216 um wide at a 5.4 um pitch
     - M1 to M5 and the Vt implant layers, from x = 1.08 to 97.848 um

The pin map below was read from C5's hand-off LEF.
Against release 1.0 (C2) the top is 0.432 um wider, with one ``VDD`` strap more, ``rst_n`` 0.19 um further east and the north group ending 0.4 um further east; every group has the same edge, layer and count, and the other spans are the same to 0.1 um.
The bank's LEF has the same size and the same pins as C2's.
The top's floorplan check of C5 passes, with 71 pins on the west edge, 44 parser return pins on the south edge, 245 on the east edge, 83 on the north edge, the clock pin and 25 test pins.

Pin map of ``ccu_top`` (C5), with the span of each group along its edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - M4
     - ``chk_valid``, ``chk_dest[23:0]``, ``chk_tc[1:0]``, ``chk_demand[15:0]``, ``chk_tag[11:0]``, ``chk_ready``, ``rsp_valid``, ``rsp_grant``, ``rsp_error``, ``rsp_tag[11:0]`` (71)
     - y = 118.4 to 125.2
   * - south
     - M5
     - ``ret_valid``, ``ret_dest[23:0]``, ``ret_tc[1:0]``, ``ret_credit[15:0]``, ``ret_ready`` (44)
     - x = 53.4 to 57.6
   * - south
     - M5
     - ``clk`` at x = 162.7, ``rst_n`` at x = 181.8, ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]`` (26)
     - x = 61.7 to 228.6
   * - east
     - M4
     - every ``m_axi_`` port (245)
     - y = 111.6 to 135.0
   * - north
     - M5
     - every ``apb_`` port, ``pclk``, ``presetn`` (83)
     - x = 267.7 to 362.8

Every signal pin of ``ccu_bank`` is on the north edge on M5, between x = 26.46 and 77.82 um (C5).
The top places the north banks mirrored, so all bank pins face the channel between the bank rows.
The bank's ports are internal to ``ccu_top`` and are described in the Design plan, "Bank link".

Clocks
------

``clk`` is the core clock at 1.2 ns and ``pclk`` the APB clock at 10 ns.
The two are asynchronous.
Every path between them ends in a two-flop synchronizer or in data that the register bridge holds stable under either reset, and is bounded to 1.2 ns without clock latency.
In the shift mode both clocks run at 10 ns (100 MHz).

The insertion delay of ``clk`` runs from the port to every flop and SRAM clock pin, the banks' included.
The flat and read-back figures below assume the port driven by ``BUFx4_ASAP7_75t_R`` and 5% OCV.

Over every sink of both levels, from the late arrivals at SS in the functional mode, the clock arrives between 399.7 and 468.1 ps in C5, a skew of 68.5 ps over 28,789 sinks (``make flat-timing`` of C5's own checks).
The earliest sink is the read clock of the top's register file ``u_held_queue.u_sram.u_mem`` and the latest a message buffer entry, ``u_msg_arbiter.g_bank[0].u_buffer.g_entry[1].data_q[76]_reg``.
``make clock-branches`` on C5's netlists and SPEF finds the same two ends.
Both of the specification's limits, 595 ps of insertion and 100 ps of skew, are met.

The table below gives the insertion delay as the read-back times the hand-off views (``make handoff-check``), minimum from the early arrivals and maximum from the late ones.
At the top the banks are read from their hand-off model, whose clock tree path is added at each bank's ``clk`` pin.

.. list-table:: ``clk`` insertion delay (ps), read-back of C5
   :header-rows: 1

   * - Level
     - Corner
     - Minimum
     - Maximum
     - Spread
   * - ``ccu_top``
     - SS
     - 347.9
     - 468.1
     - 120.2
   * - ``ccu_top``
     - TT
     - 264.5
     - 361.7
     - 97.2
   * - ``ccu_top``
     - FF
     - 217.9
     - 302.6
     - 84.7
   * - ``ccu_bank``
     - SS
     - 206.6
     - 298.9
     - 92.3
   * - ``ccu_bank``
     - TT
     - 150.6
     - 221.1
     - 70.5
   * - ``ccu_bank``
     - FF
     - 120.0
     - 177.9
     - 57.9

The spread mixes early and late arrivals, so it is larger than the skew.

The Liberty models carry the insertion delay as the clock tree path of their ``clk`` and ``pclk`` pins.
Those values leave out the port driver and the derate, which the chip's own constraints apply.

The bank's model is the one the top is signed off with, and it is measured on the bank's extracted SPEF.
Clock-to-output is a table over the slew at ``clk`` (20 to 200 ps) and the output load, without derate, since the top derates it as a cell delay.
Setup and hold at each input are tables over the slews at ``clk`` and at the input (10 to 800 ps), and include the bank's own derates.
The input axis has the kit's own table points (10, 20, 40, 80, 160 and 320 ps) and 800 ps, between which each margin is close to linear.
Each input also carries the capacitance range of its net, so that a reader loads early paths with the least capacitance, as flat timing does.
Slews outside these ranges are extrapolated, so the top's tree must bring at most 200 ps to every bank clock pin.
The SS and TT models give the latest clock-to-output and the FF model the earliest, because FF is the hold corner.
Hold read at SS on bank outputs can therefore be up to 21 ps optimistic, and setup read at FF up to 10 ps (R5's model).
The bank's clock tree path is a single value, taken at 100 ps of clock slew.
On the twenty worst boundary paths of each kind the model and flat timing agree within 4.4 ps (setup at SS) and 3.1 ps (hold at FF), on the layouts of runs R5 and T2.

The top's model is written the same way, by the same script (flow/stages/view_tables.tcl), because chip integration times ``ccu_top`` as one cell from its own paths.
Clock-to-output is a table over the slew at the related clock pin (10 to 200 ps) and the output load, setup and hold are tables over the slews at the clock pin and at the input (10 to 800 ps), and the fast model gives the earliest clock-to-output.
Ports of the ``pclk`` domain (``apb_`` ports, ``presetn``, ``scan_in[10]``, ``scan_out[10]``) are tabulated against the slew at ``pclk``, and every other port against ``clk``.
The top's model differs from the bank's in two ways:

- Each row of a clock-to-output table is moved to the arrival at the output pin with the 4 fF load of the constraints. ``write_timing_model`` gives each output its own wire and pins as the pin's capacitance, which a reader adds to the load, but leaves out the wire's resistance, and its table for ``m_axi_wdata[0]`` read 9.1 ps early at SS before this.
- The bounds that the constraints put on paths from ``rst_n`` and ``presetn`` are left to the chip. The model gives the plain recovery and removal margins behind both resets, against their own clocks.

The bank's views keep their single clock-to-output table from the output buffer, as signed off with the top.
The combinational arcs from ``rst_n`` to the five AXI valid and ready outputs (the asynchronous clear of the port gate) stay tables over the load alone.

.. list-table:: Clock tree path of C5's hand-off models, rising edge (ps)
   :header-rows: 1

   * - Model
     - SS
     - TT
     - FF
   * - ``ccu_top``, ``clk``
     - 377.6 (earliest), 183.2 (latest); see below
     - 288.3 to 353.1
     - 237.0 to 294.9
   * - ``ccu_top``, ``pclk``
     - 71.0 to 79.8
     - 55.0 to 62.2
     - 45.0 to 51.7
   * - ``ccu_bank``, ``clk``
     - 209.0 to 273.8
     - 155.9 to 207.0
     - 125.4 to 168.4

The top's SS model of C5 gives ``clk`` a latest rising clock tree path (183.2 ps) below its earliest (377.6 ps), and an earliest falling one of 190.3 ps against 499.9 ps for the latest.
Both low values lie at the bank clock pins, which the clock reaches at 181.7 to 182.7 ps (``make clock-branches``), so ``write_timing_model`` seems to have taken a bank pin for a sink in those two tables; the TT and FF models and every table of C2's models are in order.
This was not traced, and no check of the project looks at these values.
Until it is, the chip should take the top's SS insertion from the read-back above rather than from the SS model's clock tree path.

Port timing
-----------

The port budgets are the delays outside the block, counted from the mean clock arrival at the block's registers.
The hand-off SDC names the register whose clock pin lies nearest that mean at SS (``-reference_pin``), so it reads without the sign-off tool's ``at_mean_arrival`` procedure, which the project's constraints use.
It keeps the Tcl of the project's constraints (``{*}`` expansion, ``-filter`` on ports, OpenSTA's ``sta_preset_clear_arcs_enabled``), and it has been read in OpenSTA only.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.
Minimum delays are 0 throughout.

.. list-table:: ``ccu_top``, functional mode
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - scheduler checks (``chk_``, ``chk_ready`` out)
     - west
     - ``clk``
     - 540 ps
     - 480 ps
   * - answers (``rsp_``)
     - west
     - ``clk``
     - none
     - 480 ps
   * - parser returns (``ret_``, ``ret_ready`` out)
     - south
     - ``clk``
     - 660 ps
     - 660 ps
   * - AXI4 master (``m_axi_``)
     - east
     - ``clk``
     - 600 ps
     - 600 ps
   * - APB3 slave (``apb_``)
     - north
     - ``pclk``
     - 4 ns
     - 4 ns
   * - scan chains 0 to 9
     - south
     - ``clk``
     - 600 ps
     - 600 ps
   * - scan chain 10
     - south
     - ``pclk``
     - 600 ps
     - 600 ps

In the shift mode every port has 4 ns on its clock.
``chk_ready``, ``ret_ready`` and every ``rsp_`` output come from registers.

The bank's own constraints give every bank input 700 ps and every bank output 750 ps on ``clk``, the bank's share of the link cycles inside the top.

Every exception of the top's hand-off SDC, with its reason as the file gives it:

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_max_delay 1200 -ignore_clock_latency`` between ``clk`` and ``pclk``, both ways, with ``set_false_path -hold``
     - both
     - the clocks are asynchronous, and every path ends in a two-flop synchronizer or in data that the register bridge holds stable under either reset
   * - ``set_max_delay 1200 -ignore_clock_latency`` from ``rst_n`` and ``presetn``, with ``set_false_path -hold``
     - func
     - both resets are asynchronous and enter two-flop synchronizers
   * - ``set_max_delay 1200 -ignore_clock_latency`` from ``rst_n`` to the AXI valid and ready outputs
     - func
     - ``rst_n`` pulls them low in the cycle it falls, through the asynchronous clear of the synchronizer that gates the AXI port
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func
     - functional mode holds scan shift off and keeps the reset synchronizers in the reset paths
   * - ``set_case_analysis 1`` on ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn``
     - shift
     - the tester shifts with the synchronizers bypassed and both resets inactive
   * - 10% cell derate on ``fakeregfile_128x64``
     - both
     - the register file has a typical view only

The bank's constraints hold ``scan_en`` by case analysis in each mode (0 in func, 1 in shift) and have no other exception.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside the block, so the chip needs no synchronizer for them.
Each can be asserted alone.
``rst_n`` is also ARESETn of the AXI port, so the interconnect port that the block drives must be reset with it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Domain
     - Minimum length
   * - ``rst_n``
     - south
     - ``clk``
     - 40 ns
   * - ``presetn``
     - north
     - ``pclk``
     - 40 ns

The sequence after each reset, what it clears and how software enables the block are specified in the Interface specification, "Resets" and "Enabling the block".

Scan and test
-------------

The block has 11 scan chains, every flop in one of them except the two asynchronous-reset flops of the AXI reset synchronizer.
``scan_en`` high shifts every chain by one bit per rising edge of its clock, and ``test_mode`` high bypasses the reset synchronizers so that the tester drives ``rst_n`` and ``presetn`` directly.
Both are low in functional operation.
Scan flops have inverting outputs, so a chain with an odd number of flops returns its pattern inverted.

.. list-table:: Chains (C5)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - bank ``b`` carries chains ``2b`` (2,519 flops) and ``2b+1`` (2,520 flops)
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 4,292
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - 4,293
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``pclk``
     - 68

``make scan-shift`` shifted a pattern through every chain of both levels on C5's final databases, with no mismatch.
The bank's run covers its two chains flop by flop, and the top's run takes each bank chain as one stage.
The bank's two chains run from its own ``scan_in[1:0]`` to ``scan_out[1:0]``.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with no power gating.
The chip connects to the top's M9 straps at the bump points of the top's sign-off configuration (``power.sources``), which ``make power-sources`` writes from the top's floorplan.
The bumps stand on a 50.4 um map for each rail, 35 a rail, and the two rails use the same columns and alternate in the rows.
A bump feeds every M9 strap of its net under its 16 um pad, at five points 4 um apart along each strap, which gives 483 feed points on ``VDD`` and 525 on ``VSS``.
The bank is fed where the top's M6 straps cross its M5 supply pins, at 234 points per rail, and its own sign-off reads its drop from those points.

The specification's static IR drop limit of 2.5% per rail is shared out as 1.5% for the top's grid and 1.0% inside each bank, because their drops add.
Every SRAM counts 4 mW.
The chip's own drop above the bump points is outside this budget.

.. list-table:: Static IR drop, C5
   :header-rows: 1

   * - Rail
     - ``ccu_bank``
     - ``ccu_top``
     - Sum
     - Limit
   * - ``VDD``
     - 0.915% (6.4 mV)
     - 1.272% (8.9 mV)
     - 2.187%
     - 2.5%
   * - ``VSS``
     - 0.861% (6.0 mV)
     - 0.965% (6.8 mV)
     - 1.826%
     - 2.5%

Each level meets its share and both sums meet the specification's limit (``make ir-sum`` of C5's own checks, which reads the two sign-off reports).

The power of the workload run at TT, from the sign-off reports of C5, is 50.3 mW for each bank and 237.2 mW for the top with its four banks.
Because the register file's power rests on that fixed figure, both power and IR drop are estimates.

Vt mix
------

No view contains an SLVT cell: the technology setup leaves the SLVT views out, and ``make handoff`` runs scripts/vt_mix.py on every hand-off netlist.

.. list-table:: Instances by Vt, hand-off netlists of C5 (build/handoff/vt_mix.rpt)
   :header-rows: 1

   * - Netlist
     - LVT
     - RVT
     - SLVT
     - Other
     - LVT share
   * - ``ccu_bank``, logic
     - 20,732
     - 2,941
     - 0
     - 5 SRAMs
     - 87.6%
   * - ``ccu_bank``, with fill, tap and decap
     - 59,540
     - 7,585
     - 0
     - 5 SRAMs
     - 88.7%
   * - ``ccu_top``, own logic
     - 29,637
     - 6,482
     - 0
     - 3 SRAMs, 4 banks
     - 82.1%
   * - ``ccu_top``, with fill, tap and decap
     - 194,078
     - 20,853
     - 0
     - 3 SRAMs, 4 banks
     - 90.3%

The Liberty models hold one cell each, the level itself.
They are written on the LVT and RVT libraries of build/tech/lib, which hold no SLVT file.

Technology setup
----------------

``make tech`` builds the technology into build/tech from the installed ASAP7 platform, with flow/tech/setup.tcl.
The flow reads the kit through that folder, except the scan shift simulation, which takes the kit's Verilog cell models directly.
The folder is emptied before each build and contains:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - technology LEF
     - ``asap7_tech_1x_201209.lef``, as shipped
   * - cell LEF and GDS
     - the LVT and RVT 7.5-track libraries (``asap7sc7p5t_28_L`` and ``asap7sc7p5t_28_R``, 220121a)
   * - cell Liberty
     - the AO, INVBUF, OA, SIMPLE and SEQ groups of LVT and RVT at SS, TT and FF, 30 NLDM files
   * - register file
     - ``fakeregfile_128x64`` LEF and its typical Liberty view
   * - layer maps
     - the LEF/DEF layer map taken from the kit's KLayout technology, its layer properties, and the technology file pointed at the LEFs above
   * - RC and tracks
     - the kit's layer RC script, its extraction rules and its routing tracks script

It leaves out every SLVT view and every kit file not listed above.
The setup fails if a file name or a cell of the copied LEF and Liberty files is SLVT.
The register file's Liberty view is typical only (0.7 V, 25 C), so every corner reads the same file and the constraints derate its arcs by 10%.
The kit's RC script gives M8 and M9 no resistance, which stops a drop analysis, so the setup adds their resistances from the extraction rules.

Registers
---------

The register map, its access rules and the AXI4 and APB conventions are specified in the Interface specification, "Registers" and "Ports".

Hand-off views
--------------

``make handoff`` writes every view into build/handoff/LEVEL/ from the routed databases and the sign-off extraction, with build/handoff/manifest.txt listing each file with its level, corner or mode, make target, run, commit and checksum.
For release 1.1 every file of both levels is from run C5 and commit 73f49df.
It reads the stage outputs and never runs the flow.
None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner or mode
     - Target
     - Run
   * - ``ccu_top.gds``
     - ``ccu_top``
     - none
     - ``make handoff-ccu_top``
     - C5
   * - ``ccu_top.lef``
     - ``ccu_top``
     - none
     - ``make handoff-ccu_top``
     - C5
   * - ``ccu_top_ss.lib``, ``ccu_top_tt.lib``, ``ccu_top_ff.lib``
     - ``ccu_top``
     - SS, TT, FF
     - ``make handoff-ccu_top``
     - C5
   * - ``ccu_top.v``, ``ccu_top_physical.v``
     - ``ccu_top``
     - none
     - ``make handoff-ccu_top``
     - C5
   * - ``ccu_top_ss.spef``, ``ccu_top_ff.spef``
     - ``ccu_top``
     - SS, FF
     - ``make handoff-ccu_top``
     - C5
   * - ``ccu_top_func.sdc``, ``ccu_top_shift.sdc``
     - ``ccu_top``
     - func, shift
     - ``make handoff-ccu_top``
     - C5
   * - ``ccu_bank.gds``
     - ``ccu_bank``
     - none
     - ``make handoff-ccu_bank``
     - C5
   * - ``ccu_bank.lef``
     - ``ccu_bank``
     - none
     - ``make handoff-ccu_bank``
     - C5
   * - ``ccu_bank_ss.lib``, ``ccu_bank_tt.lib``, ``ccu_bank_ff.lib``
     - ``ccu_bank``
     - SS, TT, FF
     - ``make handoff-ccu_bank``
     - C5
   * - ``ccu_bank.v``, ``ccu_bank_physical.v``
     - ``ccu_bank``
     - none
     - ``make handoff-ccu_bank``
     - C5
   * - ``ccu_bank_ss.spef``, ``ccu_bank_ff.spef``
     - ``ccu_bank``
     - SS, FF
     - ``make handoff-ccu_bank``
     - C5
   * - ``ccu_bank_func.sdc``, ``ccu_bank_shift.sdc``
     - ``ccu_bank``
     - func, shift
     - ``make handoff-ccu_bank``
     - C5

After a new layout run, ``make handoff HANDOFF_RUN_ccu_bank=NAME HANDOFF_RUN_ccu_top=NAME HANDOFF_COMMIT_ccu_bank=COMMIT HANDOFF_COMMIT_ccu_top=COMMIT`` writes the views again with the runs' names and commits.
Without the commits the manifest takes the checkout's own.

Notes on the views:

- The GDS is the flow's own stream of each level, with fill, tap and decap cells and the kit's layer map. The top's GDS carries the bank's GDS as cell ``ccu_bank``, placed four times. The installed ASAP7 platform has no metal fill setup, so no metal fill is drawn.
- The kit has no layout for ``fakeregfile_128x64``, so the GDS carries it as an empty cell. Chip DRC and LVS need the memory's own layout.
- The logic netlist leaves out fill, tap and decap cells. The physical netlist keeps them and carries the supply pins, for LVS. In the top's netlists each bank is one instance of ``ccu_bank``.
- The kit's extraction rules have one corner, so sign-off's SS and FF SPEF are the same extraction, byte for byte, and there is no TT extraction. TT timing reads the SS file.
- Each Liberty model is written in a session with one corner loaded, on the sign-off SPEF of that corner. The top's model reads the bank's hand-off model and is written from the functional constraints without driving cells, port budgets and the bounds from the reset ports, as the bank's are from its own.
- The models list ``VDD`` and ``VSS`` as inputs without arcs.
- The models are written in the functional mode, with ``scan_en`` held low, so they have no scan shift arcs between flops. The top's model still gives setup and hold at every ``scan_in`` (the scan input of the first flop of each chain) and clock-to-output at every ``scan_out``. Shift-mode timing at the chip must read the netlists.
- The bank's hand-off model is a copy of the flow's final bank views (build/ccu_bank/views_final), which read the final SPEF. The top's clock tree stage reads the views of the bank's first route (build/ccu_bank/views_route), so that it can start while the bank's post-route rounds run. In C5 their clock tree path at SS is 209.2 to 274.1 ps, against 209.0 to 273.8 ps in the hand-off model. The top's sign-off reads the final views.

Read-back
---------

``make handoff-check`` reads the hand-off folder alone, as chip integration would.
OpenSTA links each level's logic netlist against the kit's Liberty, the register file's view and, for the top, the bank's hand-off model, reads the level's SPEF and its hand-off SDC, and times it in the functional mode at SS, TT and FF and in the shift mode at SS.
A session fails on a missing file, an unlinked instance, a pin that differs between the netlist, the model and the abstract, a loaded net without parasitics, any message while the SDC is read, and an unclocked register in the functional mode.
KLayout opens each GDS and compares its top cell and bounding box with the LEF, and the top's ``ccu_bank`` cell with the bank's own GDS.
``make handoff-check-case`` must see the check refuse a bank GDS whose top cell is renamed, a bank Liberty without the ``msg_victim`` pin (in the bank's session and where the top links it), a bank SPEF with the clock net alone, and a top model with one arc off (below).
It does not repeat what ``signoff`` judges.

Every timing session of C5's read-back passed its checks, and KLayout found each GDS to match its LEF and the top's four ``ccu_bank`` placements to match the bank's own GDS.
The check fails on one comparison with the flat run, described below, and every port arc of the top's model is within its tolerance.

.. list-table:: Read-back of C5 (ps)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Setup at TT
     - Hold at TT
     - Hold at FF
   * - ``ccu_top``, on the bank's model
     - +18.5
     - +186.2
     - +16.1
     - +9.6
   * - ``ccu_bank``
     - +20.9
     - +209.1
     - +18.0
     - +6.7

The top's figures on the bank's hand-off model are those of the top's sign-off to within 0.2 ps (setup +18.3 ps, hold +9.6 ps).
Flat timing reads them differently, and for two reasons.
Its worst hold path lies inside a bank (+7.8 ps, the bank's own sign-off figure being +6.7 ps), which the bank's model does not show.
Its worst setup path runs from ``m_axi_wready`` like the top's, but its input delay counts from another reference register: the project's constraints choose it with ``at_mean_arrival`` among the registers of the design that is loaded, which is both levels in flat timing and the top with the bank's model in the top's sessions, while the hand-off SDC names the register that scripts/handoff/sdc.tcl found nearest the mean at SS on the top with the bank's model (``u_axi_read.g_id[74].line_q[13]_reg``). The top's sign-off chose yet another (``u_msg_arbiter.g_bank[2].u_buffer.g_entry[2].data_q[39]_reg``), hence its +18.3 ps.
In C2 the worst setup path ran between registers, where the reference plays no part, and the two had been equal to the reported digit.

.. list-table:: ``ccu_top`` on the bank's model against the flat run, C5 (ps)
   :header-rows: 1

   * - Figure
     - Hand-off
     - Flat
     - Difference
   * - setup at SS, func
     - +18.5
     - +21.1
     - -2.6
   * - latest ``clk`` arrival at SS
     - 468.1
     - 468.1
     - 0.0
   * - hold at FF, func
     - +9.6
     - +7.8
     - +1.8
   * - setup at SS, shift
     - +329.2
     - +329.2
     - 0.0

The top's own model is then compared with flat timing port by port, at SS and FF.
Two OpenSTA sessions per corner link both netlists from the hand-off folder (each bank as the bank's netlist, with its SPEF) and read the top's hand-off SDC.
The first reads the constraints whole and writes the slew that the ``BUFx4_ASAP7_75t_R`` driving cell gives at every input, and its worst slack must equal that of ``make flat-timing`` to the reported digit.
The second reads the constraints without driving cells, port budgets and the reset bounds, as the model is written, and gives every input its slew as an ideal edge, since a driving cell's delay lands on the port's net and the model counts from the pin.
It then reads each figure as the view stage reads the model's own: setup and hold margins from derated slacks of a virtual launch at 0 ps, and the latest and earliest arrival at each output without derate.
scripts/handoff/readback_report.py reads the model's table at the same slews and at the 4 fF load of the constraints plus the output pin's own capacitance, as OpenSTA does, by bilinear interpolation, and reports the largest difference of each kind with its port.
Setup, hold and the latest arrival are compared at SS, and setup, hold and the earliest arrival at FF, since the fast model carries the earliest.
A model arc without a flat figure, or a flat figure without a model arc, fails the check.
The TT model is not compared, because flat timing has no TT session.

The tolerance is 5 ps for every kind.
A path into a bank carries the bank view's own difference, which was within 4.4 ps of flat timing at the bank inputs (run V1), and the top's own ports read within about 1 ps, from the interpolation between table points and from effects that we have not separated.
5 ps is also below the 8 ps hold uncertainty and a seventh of the 36 ps setup uncertainty of the specification's constraints.
``make handoff-check-case`` adds a top model whose ``rsp_valid`` clock-to-output at SS is 15 ps late, which the comparison must refuse on that arc.

On C5 the ports sessions read the flat run's worst hold to the reported digit (+7.81 ps at FF), and its worst setup 2.60 ps lower (+18.51 against +21.11 ps at SS), because the hand-off SDC's reference register is not the one that flat timing chooses (above).
``make handoff-check`` therefore fails on C5, on that comparison, whose limit is 0.01 ps.
The port arcs are compared between the two ports sessions of each corner, which both read the hand-off SDC, and the model agrees with flat timing within the tolerance on every compared arc, the largest difference being 1.58 ps.
A negative difference means the model reads the port earlier or with a smaller margin than flat timing.

.. list-table:: ``ccu_top`` model against flat timing at its ports, C5, largest difference of each kind (ps)
   :header-rows: 1

   * - Corner
     - Kind
     - Arcs
     - Port
     - Model
     - Flat
     - Difference
   * - SS
     - setup
     - 434
     - ``scan_in[2]`` (rise)
     - -142.5
     - -141.2
     - -1.28
   * - SS
     - hold
     - 434
     - ``presetn`` (rise)
     - 1.4
     - 2.4
     - -1.03
   * - SS
     - clock to output
     - 424
     - ``scan_out[3]`` (rise)
     - 771.9
     - 772.7
     - -0.84
   * - FF
     - setup
     - 434
     - ``scan_in[7]`` (fall)
     - -103.8
     - -102.3
     - -1.55
   * - FF
     - hold
     - 434
     - ``scan_in[7]`` (fall)
     - 168.0
     - 166.4
     - +1.58
   * - FF
     - clock to output
     - 424
     - ``scan_out[0]`` (rise)
     - 401.6
     - 400.8
     - +0.85

In release 1.0 (C2) the model missed the tolerance on one arc, setup at SS on ``scan_in[7]`` (fall), by 0.06 ps (-5.06 ps); with the view tables of run V2 that arc is now within 1.6 ps at both corners.

On R9 and T7c the model had agreed within the tolerance on every compared arc.
The flat slews at the ports were 11 to 34 ps at SS and 6 to 17 ps at FF there, so the lowest points of the tables carry them and inputs below 10 ps are extrapolated.

.. list-table:: ``ccu_top`` model against flat timing at its ports, R9 and T7c, largest difference of each kind (ps)
   :header-rows: 1

   * - Corner
     - Kind
     - Arcs
     - Port
     - Model
     - Flat
     - Difference
   * - SS
     - setup
     - 434
     - ``scan_in[7]`` (fall)
     - -47.6
     - -42.8
     - -4.82
   * - SS
     - hold
     - 434
     - ``scan_in[9]`` (fall)
     - 311.7
     - 313.0
     - -1.30
   * - SS
     - clock to output
     - 424
     - ``scan_out[6]`` (rise)
     - 720.0
     - 721.3
     - -1.28
   * - FF
     - setup
     - 434
     - ``scan_in[7]`` (fall)
     - -55.1
     - -53.3
     - -1.79
   * - FF
     - hold
     - 434
     - ``scan_in[8]`` (rise)
     - 205.3
     - 206.2
     - -0.91
   * - FF
     - clock to output
     - 424
     - ``scan_out[6]`` (fall)
     - 401.9
     - 403.1
     - -1.20

On R9 and T7c the setup differences beyond 3 ps at SS were all on ``scan_in[0]`` to ``scan_in[7]`` (3.4 to 4.8 ps), each of which enters a bank's scan chain behind one input buffer, so they are the bank view's own, and every other port was within 1.3 ps.
C2's worst arc was on the same group of ports.
Run V2 traced most of that difference to the bank's model, whose input tables were interpolated between 50 and 150 ps and whose ``clk`` pin carried only the largest load of its net.
On C3's layout, with both corrected, the largest setup difference at SS fell from -4.31 to -1.59 ps and that of ``scan_in[7]`` from -3.89 to -1.57 ps (runs/v2_view_tables.rst).
The combinational arcs from ``rst_n`` to the AXI valid and ready outputs are not compared.

In the shift mode OpenSTA drops the ``CLK`` to ``GCLK`` arc of the kit's clock gate, whose timing condition names ``SE``, so the registers behind clock gates are left untimed (2,952 of 5,044 register clock pins in the bank and 5,600 of 8,662 in the top, C5).
The flat run times them on a copy of the libraries without that condition, and the shift figures of the two are not like for like.

Open items
----------

The bank's sign-off run of C5 ends OPEN and the top's OPEN, and the top's run also lists the bank's verdict.
Every item below is a row of signoff/pending with C5's figure from the sign-off reports of C5, or from the own checks where the row names one.
Every other check of both levels passes in C5, and so does flat timing over both levels (setup +21.1 ps at SS, hold +7.8 ps at FF, clock insertion 399.7 to 468.1 ps, skew 68.5 ps, the bank clock pins at 167.6 to 168.6 ps against the top's budget of 200 ps).

.. list-table::
   :header-rows: 1

   * - Item
     - C5 figure
     - For integration
   * - ``ccu_bank:routing:rules/*``
     - 6 router markers: M4 spacing of ``_08516_`` to the corner obstruction at (48.17, 35.16) um, of ``_08555_`` to data SRAM 2 at (66.84, 21.37) um and of ``g_data[0].u_data_sram.rd_data[15]`` to the tag SRAM at (47.68, 33.61) um, M3 and M4 shorts of ``net3524`` with the corner obstruction at (47.93, 35.13) and (48.05, 35.14) um, and an M4 short of ``g_data[3].u_data_sram.rd_data[7]`` with the tag SRAM at (47.66, 33.95) um, in the bank's frame
     - chip DRC will report them in each of the four bank placements. None is a short between two nets, and LVS of both levels is clean
   * - ``ccu_top:drc:rule/M4.W.3``
     - 236 markers at the pads that every run since T2 has shown (234 until C2), the first at (225.77, 18.01) um
     - a fault of the sign-off tool. Every marker lies inside a bank's SRAM, on the M4 pads of the vias to the SRAM's supply bars, which the top's DRC leaves without the bars. Chip DRC with the register file's own layout decides
   * - ``handoff-check``
     - the ports session at SS reads the top's worst setup 2.60 ps below flat timing (+18.51 against +21.11 ps, from ``m_axi_wready``), against the check's 0.01 ps; every port arc of the top's model is within 5 ps of flat timing (largest 1.58 ps)
     - the hand-off SDC and flat timing count the input budgets from different reference registers (above). The hand-off SDC's is the register nearest the mean on the top with the bank's model, and the top's sign-off, with a reference of its own, reads +18.3 ps
