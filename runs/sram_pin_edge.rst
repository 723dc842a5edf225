SRAM pin edge markers
=====================

Every bank route since R8 has left router markers at the pin edge of the tag SRAM and of data SRAM 2, and in C3 two router shorts at the tag SRAM's north-east corner became sign-off shorts.
We read the markers of R8, R9, C1, C2 and C3 against their routed databases, the SRAM's LEF and the floorplan, and rerouted the nets at the pin edges of the C2 and C3 databases with changed obstructions.
The markers are of two kinds: vias from M5 dropped into the strip between the SRAM's M4 obstruction and its pins, and markers on or just outside the floorplan's routing obstruction at the north-east corner, among them C3's shorts between nets.

The pin edge
------------

Each SRAM is mirrored (MY), so its pins face east into its channel.
The register file's LEF gives:

- 210 signal pins, each an M4 square of 0.024 um at the pin edge, at a pitch of 0.144 um,
- VDD and VSS bars on M4, 0.096 um high and alternating every 0.384 um, from 0.048 um inside the pin edge across the macro,
- obstructions on M1 to M3 over the whole outline and on M4 from 0.1 um inside the pin edge, and none on M5.

The SRAMs sit at y = 1.104 um, a multiple of the M4 pitch, so every pin centre is on an M4 track.
Pin access is planar on M4 from the channel for all 1,050 pins (``#macroValidPlanarAp = 1050``, ``#macroNoAp = 0`` in C2's route log and in our own sessions).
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

Markers
-------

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
The L of routing obstruction on M2 to M4 (0.432 um) takes the M4 entry into the top of the channel there, and the C3 shorts lie just outside it, on M3 at x = 48.249 um, 0.057 um east of it, and on M4 0.68 um north of it.

Reroutes
--------

To try a change without a full route, we read a post-route database, changed the obstructions, removed the wires of every net with a shape near a pin edge or corner, ran a new global route, and ran the detailed router for seven passes at one thread.
The router keeps the other nets' wires in its first three passes.
A full route takes fourteen passes and routes every net, so the counts below compare the variants with each other, not with a run.

On C2's final database we removed 831 nets (shapes within x = -0.2 to +0.5 um of a pin edge, y up to 0.5 um above the SRAMs), with the L kept:

.. list-table::
   :header-rows: 1

   * - Variant
     - Markers
     - Vias in a strip
     - Markers in the strips
     - Markers at the corners
   * - V4 blockage over the strip (-0.135 to -0.017 um)
     - 61
     - 4
     - 13, 4 of them cut spacing of legal vias to the blockage
     - 40
   * - M5 obstruction over the strip (-0.135 to -0.089 um)
     - 90
     - 3
     - 10
     - 51

Neither blockage keeps the vias out.
The router weighs an obstruction as a cost and still runs M5 through it where it is trapped, and the V4 blockage's cut spacing takes the first legal track as well.

On C3's post-route database we removed 877 nets (shapes within x = -0.2 to +1.0 um of a pin edge, y up to 1.5 um above the SRAMs):

.. list-table::
   :header-rows: 1

   * - Variant
     - Markers
     - Vias in a strip
     - Markers at the corners
   * - M5 obstruction, L kept
     - 42, 29 of them between two nets (supply nets included)
     - 1: ``net3102`` at (47.724, 34.188) um, which also shorts the VSS bar there
     - 36 (tag SRAM 8, data 2 4, data 3 24)
   * - M5 obstruction, L removed
     - 5: three at the one via in a strip, two of one wire at the tag SRAM's outline corner (M2, M3)
     - 1: ``g_data[0].u_data_sram.rd_data[19]`` at (47.676, 34.572) um, which also shorts the top VDD bar
     - 0
   * - L removed, no M5 obstruction (E1)
     - 6: four at the vias in the strips, two of one wire at the tag SRAM's outline corner (M2, M3)
     - 3: ``net3008`` (-0.084 um) and ``g_data[0].u_data_sram.rd_data[19]`` (-0.036 um) at y = 34.4 to 34.5 um at the tag SRAM, ``g_data[2].u_data_sram.rd_data[19]`` (-0.092 um) at data 2, none on a supply bar
     - 0

Pin access was the same in every variant (1,050 planar access points, none missing).

Without the L the corners had no marker in either variant, against 36 with it, among them every short between nets.
The M5 obstruction cut the vias in the strips from three to one, but pushed that one to the top of the SRAM, where only supply bars lie, and it shorted one, which sign-off would find as a short.
In C2 it left three vias in the strips, against four with the V4 blockage, so it was not taken.

Change
------

flow/ccu_bank/floorplan.tcl no longer draws the L at the corners and keeps the soft blockage north of them.
This is the C3 variant with 6 markers.
The vias in the strips stay open: the router runs a net down the open M5 over the strip only where the top of the channel is full, and an obstruction there is a cost that it pays.
Remedies that we have not tried are fewer nets round the tag SRAM's corner (the write-mask buffers placed in the band north of it) and a global routing adjustment that keeps guides off the SRAM's east column of gcells.

Not run: a full bank route with the change, the post-route round, sign-off, and the top.
The partial reroutes ran seven passes where the flow runs fourteen, and kept most nets' wires, so a full route can leave more or fewer markers.
