Bank post-route round: kept wires, cut pins and slew
====================================================

The bank's first post-route round (``5_2_eco``) repairs on the first route's extraction and then routes again.
Until now the bank kept only its clock wires in that route and routed every signal net again, because its incremental route in trial E1 had stopped on a pin without an access point (DRT-1231).
Trial E2 then ended without a marker, but with 13 pins over the 320 ps slew limit on new wires that the round's repair had never seen.
We traced the stop, let the bank keep every wire that repair left alone, and ran the round on the first routes of C3 and C4.

Every trial ran ``make`` on copies of the first route's database, its SPEF and its router report, at 3 threads beside other work, so wall times are those of a loaded machine.
The figures below come from a session that read the round's database with its own extraction at SS and FF, with the flow constraints.
Read with the same script, E2's database gives the same 13 pins, the worst at 391.6 ps (``_25580_/A``; the fourth of them is ``_21470_/B`` at 382.6 ps).

Why the router stopped
----------------------

The detailed router works in tiles of seven gcells, shifted from pass to pass.
Where a tile's edge crosses a wire, the router cuts the wire there and writes the two pieces on their own, and the piece on one side gets a truncated end (no extension) at the cut.
In a later pass, a tile collects the pins that the truncated ends of its wires touch, and stops with DRT-1231 if such a pin has no access point inside the tile.

In C3's first route of the bank, the wire of ``h1_line[12]_reg/SI`` was cut exactly on its pin:

.. code-block:: text

   [ERROR DRT-1231] Pin h1_line\[12\]_reg/SI does not have access point      (E1, third pass)

   net _02470_ in C3's 5_route.odb, on M2 at y = 41.463 um
   PATH M2 ( 53001 41463 0 ) ( 53010 41463 )       west piece, from the access point at 53.001 um
   PATH M2 ( 53010 41463 0 ) ( 53685 41463 )       east piece, truncated at the cut
   SI pin on M2 from 52.901 to 53.024 um, access points from 52.929 um (preferred) to 53.001 um
   gcell edge 93 x 0.570 = 53.010 um

The first route made no later pass with a tile edge on that gcell line, so the cut did no harm there.
The round keeps the wire, and the router's third pass (tiles from gcell -5 in steps of 7) starts a tile at gcell 93.
That tile takes the SI pin through the east piece's truncated end, which lies on the pin, while every access point lies west of it.
The cell, its neighbours and the net were exactly as in the first route: neither a moved or resized neighbour nor a kept wire over the pin took its access away.

A scan for such cuts (``split_points_on_pins`` in flow/stages/common.tcl) looks for a truncated end on a gcell line, along its wire, on a pin of the wire's own net.
It finds exactly the pins of earlier stops:

.. list-table::
   :header-rows: 1

   * - First route
     - Nets with a cut on their own pin
     - Router stops seen on it
   * - C3 bank
     - 8, with ``h1_line[12]_reg/SI``
     - E1: ``h1_line[12]_reg/SI``
   * - R8 bank
     - 12, with ``h2_record[13]_reg/SE`` and ``u_mshr.entry_data[1466]_reg/D``
     - R8's round: those two pins
   * - C3 top
     - 12
     - none (E1 routed the top's round to the end)
   * - C4 bank
     - 4
     - not routed incrementally before B2

Most of them are M2 scan pins of SDFHx1 cells, whose M2 shape crosses a gcell edge.
The stop at the top in T2 could not be checked, since its database is gone.

E1's fallback, a second ``detailed_route`` in the same session, read neither the technology nor the design again (no DRT-0149 or DRT-0150 line), began its first pass with the stopped run's 367 violations and ended at 369.
The router keeps its own copy of the design, so a route after a stop needs a session of its own.

What the round does now
-----------------------

- Each level keeps every wire that repair left alone (``eco_kept_wires unchanged`` in both setup files).
- After the round's global route, every net whose kept wire has a cut on one of its own pins loses that wire and is routed again (FLW-0144).
- Should the router still stop on DRT-1231, ``route_round`` takes the wires of the nets around each named pin (the pin's own net, and the signal nets of every cell within 1 um), writes the database as ``5_2_eco_unrouted.odb``, and flow/stages/eco_route.tcl routes it in a session of its own. flow/route.mk runs such sessions while the round's database is missing, and the third stop ends the round with FLW-0147. This path was exercised with a stand-in for the router that stops on the E1 pin (the nets were taken and the database written, and the third attempt stopped with the same message); no real route has stopped since.
- From B3 on, the round's global route gives up no layer capacity around kept wires. In B3 to B6 the nets on which the first route left a marker were routed again from the new global route, and from B7 on they keep their wires.

B1: unchanged wires kept, cut pins routed again (C3)
----------------------------------------------------

B1 is commit 69f02b9 on C3's first route.
Repair did exactly what it did in E1 (69 nets changed, 33 new, moved or resized cells), and the round routed 1,072 nets again, with 6 more for cuts on their pins.
The router passed its third pass without a stop (7,566, 518, 266, 12, 11, 2 violations) and ended at 2 markers.

Setup and hold were met, but 30 pins were over the slew limit, the worst at 597.1 ps.
The nets routed again had grown: of the 1,143 nets whose wires changed, 54 were over 20 um longer than in the first route (``_01287_`` from 42.4 to 173.6 um, ``_01213_`` from 75.6 to 196.0 um), and their guides were already that long.
The global route had sent them round, because it counts the tracks that kept wires hold and then took the layer adjustments (25% on M2, 10% above) from what was left (GRT-0704, "Try reduce the layer adjustment from 10% to 0%").
Run again on the same repaired database in a scratch session, the global route of the 1,072 nets took 32,761 um with those adjustments, 32,370 um with 10% and 5%, and 25,757 um with none.

The 2 markers are the first route's own two, on the same nets at the tag SRAM's pin edge (a short of ``g_data[0].u_data_sram.rd_data[11]`` with the SRAM and a spacing of ``net3014`` to it, on M4 at x = 47.65 um).
The round kept those wires, and its later passes did not mend them.

B2: B1 on C4's first route
--------------------------

B2 is the same commit on C4's first route, which had 4 markers.
Repair changed 73 nets and edited 37 cells, the round routed 1,084 nets again and 2 more for cuts on their pins, and the router ended at 2 markers (5,770, 418, 173, 11, 11, 2).
Setup and hold were met, with 94 slew pins up to 604.1 ps, and 27 nets over 20 um longer than in the first route.
The two markers are again first-route markers at the tag SRAM's pin edge (``net3415`` and ``tag_write_field_q[12]``).

C4's own round, the clock-only mode of main on the same first route, ended at 2 markers with setup met, hold +4.8 ps and 35 slew pins up to 373.9 ps, after 61.7 minutes at 6 threads.

B2's swap round reported -378.7 ps after its four swaps to LVT, while a fresh session on the swap round's database with the round's extraction reads +7.9 ps on the same worst path.
That is a figure inside the swap round's session and was not traced further.

B3 and B4: no layer adjustment around kept wires, marker nets routed again
--------------------------------------------------------------------------

B3 (C3) and B4 (C4) are commit ada61d4.
The round's global route now keeps every layer's capacity where wires are kept, and the nets with a marker in the first route's router report are routed again from the new global route.
Repair and the nets routed again were as in B1 and B2, with the marker nets added (1,074 and 1,087 nets).

The global route of those nets took 25,725 um on C3 (B1: 32,761 um) and 26,008 um on C4 (B2: 28,970 um).
Only one net of C3 and five of C4 came out over 20 um longer than in the first route, and the length of the changed nets went down (C3 40.0 to 39.3 mm over 1,499 nets, C4 27.7 to 26.7 mm over 1,116).

C3's round then ended with no slew pin, but C4's kept 32, all on nets routed again beside edited cells.
The worst is ``net1635``, a ``BUFx5`` (``place1636``) with 32 loads, at 433.6 ps: its wire went from 113.7 um in the first route to 161.8 um (147.8 um in C4's own round, where it read 373.9 ps).
Its driver had not been touched, and its loads were routed again only because one of them sat within 1 um of an edited cell.

The tighter guides cost markers, all but one at the tag SRAM's west pin edge (x = 47.1 to 48.2 um, y = 31.5 to 35.2 um, mostly M4): C3 ended at 8 and C4 at 11.
The first route's own marker nets were mended there, and other nets into the same pins (``tag_word[33]``, ``tag_write_field_q[9]``, ``tag_write_field_q[13]``) took their place.
The router needed many stubborn passes for them, so the detailed route took 65.7 minutes on C3 and 82.0 minutes on C4, against 31.5 and 29.9 minutes in B1 and B2.

B5: only the nets that repair changed routed again (C4)
-------------------------------------------------------

The nets beside edited cells had been routed again since run R8 because of stops that turned out to be cuts on pins.
B5 (commit c64b24d, on C4's first route) keeps their wires, so the round routes again only the 73 nets that repair changed, the 3 nets with markers and the 4 nets cut on their own pins.
Their global route took 1,344 um.

The router began with 389 violations where B4 had begun with 5,749, and then needed all fourteen passes to come down to 5 (67, 43, 30, 30, 9, 9, 7, 7, 6, 6, 5, 5, 5), as it took apart kept wires beside the new and moved cells.
Setup and hold were met (hold +10.1 ps), no pin was over the slew limit, and the swap round found nothing to swap.

The 5 markers all lie at the tag SRAM's pin edge and north-east corner, where C4's first route had left 4:

.. code-block:: text

   Short          g_data[1].u_data_sram.rd_data[21]  with the obstruction  (48.127, 35.135) M2, (48.132, 35.131) M3
   Short          net3458 with u_tag_sram.u_mem                            (47.653, 33.936) M4
   Metal Spacing  net3443 to u_tag_sram.u_mem                              (47.660, 33.264) M4
   Metal Spacing  _08559_ to the obstruction                               (47.941, 35.136) M4

B6: B5 on C3's first route
--------------------------

B6 is B5's commit on C3's first route, which had 2 markers.
Repair was as in B1, and the round routed again the 69 changed nets, the 2 marker nets and 7 nets cut on their own pins (among them ``h1_line[12]_reg/SI``, E1's pin), whose global route took 1,156 um.
The router ran its fourteen passes down to 5 violations (369, 61, 56, 29, 27, 27, 7, 7, 6, 6, 6, 5, 5, 5) in 52.5 minutes.
Setup and hold were met (hold +10.0 ps), no pin was over the slew limit, and the swap round found nothing to swap.
The 5 markers lie at the tag SRAM's pin edge and north-east corner, among them ``net3014``, one of the first route's two, which the round had routed again.

B7 in full runs: R10 and M11
----------------------------

From B7 on (commit 23c1d75) the nets with a marker of the first route keep their wires too, since in B3 to B6 they gave up their markers at the tag SRAM's pin edge to other nets there.
The round then routes again only the nets that repair changed and those cut on their own pins.
B7 was first judged in R10, a full run of both levels from an empty build folder (runs/r10_full_run.rst), and again in trial M11, the same bank with the corner L of the floorplan drawn again (runs/round5_markers.rst).

.. list-table:: The bank's round in R10 and M11 (sign-off at SS for slew, flow figures otherwise)
   :header-rows: 1

   * - Figure
     - R10
     - M11
   * - repair on the first route's extraction
     - 3 repeaters, 19 hold buffers, 43 nets changed, no driver over 288 ps
     - 7 repeaters, 22 hold buffers, 58 nets changed
   * - nets cut on their own pins, routed again
     - 4 (``b3_victim_tag[6]_reg/SI``, ``u_mshr.entry_data[674]_reg/SI``, ``u_mshr.entry_data[89]_reg/D``, ``u_state.dirty_rows[506]_reg/SE``)
     - 9
   * - router violations by pass, time
     - 252 down to 12 in 14 passes, 53.7 minutes at 6 threads
     - 331 down to 29 in 11 passes, 22.8 minutes at 6 threads
   * - markers, first route and after the round
     - 19, 12
     - 6, 29
   * - signal pins over 320 ps at sign-off (C4: 31)
     - 0
     - 0
   * - setup and hold at sign-off
     - +27.8 ps, +10.0 ps
     - met (sign-off stopped after its slack group)

Neither round stopped on a pin without an access point, and neither left a slew pin, which meets the slew part of this work's target on both floorplans.
Both rounds left their markers round the tag SRAM's north-east corner, where every bank floorplan of this round has had most of its markers.
In M11 most of the round's markers are on nets of two repeaters that the round added (``wire3875`` north of the tag SRAM and ``wire3874`` in its channel) and of placement buffers that stand in the band north of the corner (``place1994``, ``place1999`` and ``place2015`` at y = 36.45 to 36.72 um), where the channels' nets turn.
The markers are followed in runs/round5_markers.rst.
