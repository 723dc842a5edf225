Fifth round: router markers at the bank's SRAMs
===============================================

Every bank route since R8 has left router markers at the pin edge of the tag SRAM and of data SRAM 2, and in C3 two router shorts at the tag SRAM's north-east corner became sign-off shorts.
We read the markers of R8, R9, C1, C2 and C3 against their routed databases, the register file's LEF and the floorplan, and tried changes by routing the nets at the pin edges of the C2 and C3 databases again (trials M4 to M10).
Trials M1 to M3 are those of the third round (round3_trials.rst), so this round's numbers start at M4.

The markers are of two kinds:

- vias from M5 dropped into the strip that each SRAM leaves open on M4 at its pin edge, whose M4 landing lies on the SRAM's obstruction or within its spacing,
- markers on or just outside the floorplan's own L-shaped routing obstruction at each SRAM's north-east corner, among them C3's two shorts between nets.

The pin edge
------------

Each SRAM is mirrored (MY), so its pins face east into its channel.
The register file's LEF gives:

- 210 signal pins, each an M4 square of 0.024 um at the pin edge, at a pitch of 0.144 um,
- VDD and VSS bars on M4, 0.096 um high and alternating every 0.384 um, from 0.048 um inside the pin edge across the macro,
- obstructions on M1 to M3 over the whole outline and on M4 from 0.1 um inside each edge, and none on M5.

The SRAMs sit at y = 1.104 um, a multiple of the M4 pitch, so every pin centre is on an M4 track.
Pin access is planar on M4 from the channel for all 1,050 pins (``#macroValidPlanarAp = 1050``, ``#macroNoAp = 0`` in C2's route log and in every trial).
Within 2 um of a pin edge the cells (without fill and taps) cover at most 19% of the area, and under 5% further into the channel (C2 final), so cells do not crowd the pins.

The M4 obstruction is 8.16 um wide, so the router holds a wire to the wide-metal spacing of 0.072 um from it.
A V4 via has an M4 landing 0.023 um either side of its cut, and clears the obstruction only with its cut at least 0.095 um east of it, which is 0.005 um inside the pin edge.
The M5 tracks (pitch 0.048 um) fall at a different offset from each pin edge:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pin edge x (um)
     - M5 tracks in the strip, from the pin edge (um)
   * - data 0
     - 9.440
     - -0.020, -0.068
   * - data 1
     - 28.600
     - -0.028, -0.076
   * - tag
     - 47.760
     - -0.036, -0.084
   * - data 2
     - 66.920
     - -0.044, -0.092
   * - data 3
     - 86.080
     - -0.004, -0.052, under the VDD strap at x = 86.13 um (0.216 um wide)

Markers of earlier runs
-----------------------

Each marker at a pin edge is the M4 landing of a V4 via whose cut lies in the strip.
A cut at -0.084 or -0.092 um gives a short with the SRAM (its landing overlaps the obstruction by 0.007 or 0.015 um), one at -0.036 or -0.044 um gives M4 spacing.
In the final databases of R8, R9, C1 and C2 and the post-route database of C3 we found each of these vias, and no via in a strip without its marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Vias in the strip (net, cut from the pin edge, y)
     - Other markers at the SRAMs
   * - R8
     - second post-route round
     - 7: ``net58`` at data 0 (-0.116 um, also a short with VSS), ``net94`` and ``net97`` at data 1, ``_08609_`` and ``net3062`` at the tag SRAM, ``net184`` and ``net186`` at data 2, all at y = 27.2 to 34.0 um
     - 7 at data SRAM 2's corner, 6 of them on the obstruction
   * - R9, C1, C2
     - first route (read from the markers only)
     - 2 at the tag SRAM: ``g_data[0].u_data_sram.rd_data[18]`` (-0.084 um, 33.948 um), ``net3062`` (-0.036 um, 32.412 um)
     - none
   * - R9
     - post-route round
     - 3: ``tag_word[31]`` (-0.084 um), ``net3062`` (-0.036 um), ``net3044`` at data 2 (-0.044 um), y = 33.3 to 34.0 um
     - none
   * - C1
     - post-route round
     - 3: ``net2970`` (-0.084 um), ``net3062`` (-0.036 um), ``net3044`` at data 2 (-0.044 um)
     - none
   * - C2
     - post-route round
     - 2: ``net5761`` (-0.084 um, 32.124 um), ``net3062`` (-0.036 um, 33.228 um)
     - ``g_data[0].u_data_sram.rd_data[31]`` on the corner obstruction at (48.1, 35.14) um, M3 and M4
   * - C3
     - first route (read from the markers only)
     - 2 at the tag SRAM (-0.084 and -0.036 um, y = 33.948 and 33.276 um)
     - none
   * - C3
     - post-route round
     - 3: ``_08601_`` (-0.084 um, 33.948 um), ``net3178`` (-0.036 um, 32.460 um), ``g_data[2].u_data_sram.rd_data[19]`` at data 2 (-0.092 um, 21.372 um)
     - shorts ``net1971`` to ``net3072`` (M3, x = 48.249 um, y = 35.10 to 35.18 um) and ``net1968`` to ``tag_word[40]`` (M4, y = 35.820 um), both found by sign-off as well

Data SRAM 3 had no via in its strip in any of these runs, because the VDD strap covers its M5 tracks there.
In C2, ``net5761`` (hold buffer ``hold5764`` north of the tag SRAM to ``hold2971`` in the channel) ran down M5 over the strip at x = 47.676 um from y = 36.54 to 32.124 um and dropped to M4 there, and ``net3062`` (``hold3065`` to the tag SRAM's ``wmask_in[58:63]``) did the same at x = 47.724 um.

Nearly all the vias lie in the top 2.6 um of the SRAM, where the nets turn round the north-east corner.
The tag SRAM's corner is the busiest of the five.
Its nets have 214 cell pins north of the row and 74 in its channel, against 46 to 94 north and 141 to 181 in the channel for the data SRAMs, and 34 of its write-mask pins are driven by buffers that repair at placement put in the band north of the corner (``place1969``, ``place1971``, ``place1972`` and three others in C3).
In a 2 x 2 um window round the corner C3 has 88 nets and 163 vias, against 4 to 78 nets and 2 to 96 vias at the data SRAMs.

The corner obstruction
----------------------

The L of routing obstruction came in with runs R6 and R7 (commit c2bb986), against the shorts that R4 and R5 had left where the channel's nets turn round each north-east corner: two boxes of 0.432 um on M2, M3 and M4, one north of the corner and one east of it, with a soft placement blockage over the band north of the corner.
R7's record already found that it did not keep the router away, since eight of its thirty markers were nets routed into or beside it.
It takes the M4 entry into the top of the channel, where the most nets turn, and every corner marker of R8, C2 and C3 lay on it or just beside it: C3's shorts lie on M3 at x = 48.249 um, 0.057 um east of it, and on M4 0.68 um north of it.

Nothing else reads it.
No check script, view or stage script looks for routing obstructions in the bank (the views cover every layer with their own), the top never sees the bank's SRAMs, and the plan's floorplan section names it only as a guard against the corner shorts.
It is removed, and the soft blockage north of each corner stays.

Reroutes
--------

To try a change without a full route, we read a post-route database, changed the obstructions, removed the wires of every net with a shape near a pin edge or corner, ran a new global route (M2 at 0.25, M3 to M5 at 0.10) and ran the detailed router for seven passes.
The router keeps the other nets' wires in its first three passes.
A full route takes fourteen passes and routes every net, so the counts compare the trials with each other, not with a run.
Trials M4 to M8 ran at one thread, M9 and M10 at three.
Their scripts and databases stay in each run folder, and no script of them is in the repository.

.. list-table:: Partial reroutes
   :header-rows: 1

   * - Trial
     - Database, nets routed again
     - Change
     - Markers
     - Vias in a strip
     - Markers at the corners
     - Run folder
   * - M4
     - C2 final, 831 nets (shapes within x = -0.2 to +0.5 um of a pin edge, y up to 0.5 um above the SRAMs)
     - L kept, V4 blockage over the strip (-0.135 to -0.017 um)
     - 61, 13 of them in the strips (4 cut spacing of legal vias to the blockage)
     - 4
     - 40
     - build_mk4/query (route_block)
   * - M5
     - as M4
     - L kept, M5 obstruction over the strip (-0.135 to -0.089 um)
     - 90, 10 in the strips
     - 3
     - 51
     - build_mk4/query (route_m5)
   * - M6
     - C3 post-route, 877 nets (shapes within x = -0.2 to +1.0 um of a pin edge, y up to 1.5 um above the SRAMs)
     - L kept, M5 obstruction as M5
     - 42, 29 of them between two nets (supply nets included)
     - 1, ``net3102`` at (47.724, 34.188) um, which also shorts the VSS bar there
     - 36 (tag SRAM 8, data 2 4, data 3 24)
     - build_mk4/query (c3_m5_keep)
   * - M7
     - as M6
     - L removed, M5 obstruction as M5
     - 5, three at the one via in a strip, two of one wire at the tag SRAM's outline corner (M2, M3)
     - 1, ``g_data[0].u_data_sram.rd_data[19]`` at (47.676, 34.572) um, which also shorts the top VDD bar
     - 0
     - build_mk4/query (c3_m5_drop)
   * - M8
     - as M6
     - L removed
     - 6, four at the vias in the strips, two of one wire at the tag SRAM's outline corner (M2, M3)
     - 3, ``net3008`` (-0.084 um) and ``g_data[0].u_data_sram.rd_data[19]`` (-0.036 um) at y = 34.4 to 34.5 um at the tag SRAM, ``g_data[2].u_data_sram.rd_data[19]`` (-0.092 um) at data 2, none on a supply bar
     - 0
     - build_mk4/query (c3_drop_only)
   * - M9
     - as M6
     - L removed, an M5 obstruction of the track's width on each M5 track of a strip (8, data 3's under its strap)
     - 4: two shorts between nets at the tag SRAM's corner (``net1969`` to ``tag_word[8]`` on M2 at (47.73, 34.78) um, ``tag_word[11]`` to ``net3072`` on M3 at (47.84, 34.70) um), and one M4 wire of ``g_data[2].u_data_sram.rd_data[19]`` into data SRAM 2's obstruction at (66.71, 5.38) um, which gives two markers (the SRAM, VDD)
     - 0
     - 2
     - build_mk5/trials (t_m5)
   * - M10
     - as M6, with the 253 nets of scan-enable pins and one more net that had M5 over an SRAM (1,131 nets)
     - L removed, an M5 obstruction on every M5 track over the SRAMs from which a via would land within spacing of the M4 obstruction (801), each 0.084 um longer than the SRAM at both ends
     - 54, 43 of them between two nets: 28 at the tag SRAM's corner, 10 on M2 to M4 along its top edge, 16 in the logic at x = 55 to 58 um, y = 68 to 71 um
     - 0
     - 38
     - build_mk5/trials (t_m5full)

M8 is the trial that the commit removing the L calls E1.
Pin access was the same in every trial (1,050 planar access points, none missing).
Without the L the corners had no marker in M7 and M8, against 36 with it in M6, among them every short between nets.

The router's costs explain the strips.
In the source of OpenROAD's detailed router (``FlexDRWorker::initMazeCost_fixedObj``; we read the project's public source, not the installed build's) a routing obstruction, the macro's own included, marks the grid edges of the points that it covers as blocked, and adds spacing costs round itself; an obstruction on a cut layer only adds cut spacing costs and blocks nothing.
A grid point in the strip lies outside the SRAM's obstruction, so a via there costs only the spacing to it, which the router pays where the top of a channel is full.
The V4 blockage of trial M4 therefore blocked nothing, and the M5 obstruction of trials M5 to M7 (-0.135 to -0.089 um) covered only data SRAM 2's track at -0.092 um and none of the tag SRAM's two (-0.036 and -0.084 um), which stayed open at the cost of spacing.
A blocked edge costs far more than spacing but is still a cost: in M9 one net of data SRAM 2, whose load sits in the tag SRAM's channel across the SRAM, left its pin at y = 3.9 um, came back west on M4 into the obstruction and rose to M5 at 66.732 um rather than run up the channel.

M9 is the change that was taken into R10: each M5 track of a strip gets an obstruction of the track's own width over the SRAM's height, which blocks the track's grid points without a wide-metal spacing to the legal track beside it.
M10 extended it over the whole SRAM and was worse everywhere round the tag SRAM's corner; it also routed the scan-enable nets again, after two tries with the 877 nets alone stopped in the third pass on pins without access (DRT-1231, ``b4_record[33]_reg/SE`` and ``b3_entry[4]_reg/SE``), so its 16 markers in the logic are not comparable with M9.

The change tried in full routes
-------------------------------

The floorplan of run R10 did not draw the L, and after the power grid it drew M9's obstructions (a floorplan step for the bank's SRAM master, since removed).
They went in after the grid because pdngen cuts its straps round routing obstructions, and the top had none, since its routes have left no marker at its three SRAMs.
That floorplan stage on C4's netlist gave C4's grid, macro places and pins unchanged, 8 obstructions on M5 and none of the L's 30.
The obstructions act in routing only: global placement is timing-driven and not routability-driven, and no stage before global routing routes.

Full routes of the bank: R10, M11 and M12
-----------------------------------------

The change above was first routed in full in run R10 (runs/r10_full_run.rst), with the post-route round of trial B7 (runs/round5_bank_round.rst).
Trials M11 and M12 then routed the same netlist with other corner treatments, each from its floorplan at 6 threads beside other work, and ran the same round.

.. list-table:: The bank's markers in full routes (router reports; C4 from its own run)
   :header-rows: 1

   * - Run
     - Corner L
     - M5 over the strips
     - Corner band
     - First route
     - After the round
   * - C4
     - drawn
     - none
     - soft
     - 4
     - 2 (clock wires kept, every signal net routed again)
   * - R10
     - none
     - 8 obstructions
     - soft
     - 19, all round the tag SRAM's north-east corner
     - 12, with 4 shorts between nets
   * - M11
     - drawn
     - 8 obstructions
     - soft
     - 6: four at the L north of the tag SRAM's corner (``g_data[1].u_data_sram.rd_data[6]`` and ``net3458``), two at data SRAM 2's pin edge
     - 29
   * - M12
     - drawn
     - none
     - hard after the end caps
     - 2, both M4 wires into the tag SRAM's obstruction at its pin edge (``g_data[3].u_data_sram.rd_data[0]`` at (47.65, 33.98) um, spacing of ``g_data[1].u_data_sram.rd_data[23]`` at (47.66, 33.65) um)
     - 4, all M4 at the tag SRAM's pin edge: the first route's two, and ``_08553_`` into the SRAM's obstruction and onto a VSS wire at (47.22 to 47.71, 34.13) um

Every full route puts most of its markers within about 1.5 um of the tag SRAM's north-east corner (x = 47.2 to 49.0 um, y = 33.0 to 36.5 um).
The tag SRAM's own pins rise there out of its channel, and data SRAM 1's read data crosses there (its ``rd_data`` nets are in most of the markers of R10, M11 and C4).
Without the L, wires ran along the SRAM's top edge on M2 and M3 and shorted with it (R10), so the partial reroutes of trials M7 and M8, which saw no corner marker without the L, did not carry over to a full route.
The M5 obstructions kept every V4 via out of the strips in R10 and M11, but neither route had fewer markers than C4's.
In M11's round most markers are on nets of two repeaters that the round added and of placement buffers in the soft band north of the corner, which repair may use.
M12 therefore keeps the L, drops the M5 obstructions and makes the band a hard placement blockage once the end caps are placed (a hard blockage before them cuts the end caps of the rows in the SRAM's halo, and check_placement fails on a fixed cell inside one, so the band leaves out those rows west of the caps' east edge).

M12's first route left no marker at any corner, and its round, which added 6 repeaters and 20 hold buffers and routed 51 changed and 6 cut nets again, left 4 markers on the tag SRAM's pin edge, one of them a short to VSS.
That is the fewest markers of any route with the round that keeps unchanged wires (R10: 12, M11: 29), and the only short left is to a supply wire; C4's round, which routed every signal net again and left 31 slew pins, ended at 2.
M12's sign-off (``signoff run signoff/ccu_bank.toml``, from its own build folder) met setup, hold and slew, and its LVS failed twice: the short of ``_08553_`` to VSS, and an n-well that reaches no tap at (38.178, 36.45) um.
No filler goes into a hard placement blockage, so each row across a band was cut, and the piece of well between the band and the next SRAM's halo kept no tap.

What the bank's floorplan does now
----------------------------------

The floorplan is C4's again: the corner L, a soft blockage over each corner band, and no M5 obstruction over the strips.
The strip obstructions are gone from the flow, since two full routes with them had no fewer markers than C4's without them, and the hard band is not kept, since it broke the wells.
The target of this round, no marker and no short after the round, is not met.
With C4's floorplan and this round's post-route round the bank has only been routed as trial B5 on C4's first route (5 markers at the tag SRAM's pin edge and north-east corner, runs/round5_bank_round.rst) and as C4 itself with the earlier round (2 markers, 31 slew pins).
