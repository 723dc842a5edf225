T1: the top's clock tree, routing and GDS
=========================================

The top of run P4 was placed again on the bank of run R4, with ``scan_en`` given the whole cycle in the flow constraints, and taken through the clock tree, global and detailed routing, fill, extraction and GDS, with the routed bank's views.

.. image:: img/ccu_top_route_t1.png
   :width: 500

The first try at the tree (before this run) stopped in hold repair (RSZ-0060).
The tree builder puts the 160 clock gates on the macro tree with the banks, in clusters of four up to 200 um wide, and the flops behind the message buffers' gates arrived up to 612 ps at SS against about 490 ps for the free flops.
Scan paths between those branches then needed over 8,000 hold buffers, past the repair's default cap of 20% of the cells.
We tried four settings on a copy of the placed top, judged on the tree before repair:

.. list-table::
   :header-rows: 1

   * - Try
     - Latest gated flop (SS)
     - Result
   * - stock settings, with ``-balance_levels``
     - 612.6 ps
     - no change from the stock tree
   * - gates clustered in 16s within 40 um
     - 547.7 ps
     - kept
   * - the same with ``-no_insertion_delay``
     - 688.8 ps
     - worse
   * - gates taken off the net and hung beside the leaf buffers, gated nets built afterwards
     - not reached
     - the second tree build crashed in its dummy-load step, and without dummy loads it left the gates' clones unbuffered (530 ps slew)

With the clusters of 16 and the repair cap at 40%, the tree took 8,659 hold buffers and repair ended at -67 ps setup and +4.8 ps hold (flow's figures, both corners).
Global routing had no overflow, and the router went from 12,792 violations to 6 in 14 iterations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12792.
   [INFO DRT-0199]   Number of violations = 1370.
   [INFO DRT-0199]   Number of violations = 757.
   [INFO DRT-0199]   Number of violations = 25.
   ...
   [INFO DRT-0199]   Number of violations = 6.

The six markers are M5 spacing and M6 shorts where leaf clock nets meet the clk pins of ``u_bank1`` and ``u_bank3`` (x 109 and 216 um, y 127.7 um), next to their neighbouring pins.
The bank's clk pin is drawn twice the M5 minimum width, which also shows as a DRC marker inside the bank.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report)
     - after the tree
     - global routing
     - extracted
   * - setup WNS at SS
     - -67.2 ps
     - -78.6 ps
     - -46.3 ps
   * - setup TNS at SS
     - -269 ps
     - -1,514 ps
     - -156 ps
   * - worst hold at FF
     - +4.8 ps
     - +8.8 ps
     - -17.0 ps
   * - clock latency at SS, bank pin to latest flop
     - not kept
     - 238 to 601 ps
     - 210 to 593 ps
   * - cell area, utilization
     - 46,666 um2, 53%
     - 46,744 um2, 54%
     - 46,744 um2, 54%

The worst setup paths run from ``arvalid_reg`` into the clean controller's idle count (-46 ps) and from a message buffer's read pointer through its 8-entry read mux (-8 ps).
The worst hold path is a scan path between two message buffer entries behind different clock gates (-17 ps at FF), which the flat timing shows too.
The latency range starts at a bank clock pin, whose flops sit about 280 ps further on inside the bank, so it is not the skew between flops; the flat clock script measures that.
The first sign-off run on this layout found one clock gate, ``u_axi_read.g_id[87].u_gate.u_icg``, with its clock pin on no net and its 22 registers unclocked.
The database after the tree already had it, and the tree builder's log names no removal.
A post-route stage (flow/stages/eco.tcl, ``5_2_eco.odb``) now joins any such gate to the input net of its nearest leaf buffer and routes that net again, and the top's final database is written from it.
The sign-off figures in the README are from that database.
