T2: the top's second pass, on the repaired bank
===============================================

The top was built again from its floorplan on the bank of run R5, with four changes from T1, each from a T1 sign-off miss:

- a new M7 to M9 grid against the IR drop (14.1% on VDD),
- ``test_mode`` left free in the flow constraints, so that its port net is buffered (686 ps of slew),
- a check after the tree that joins any clock gate left on no net before hold repair (22 scan paths 109 ps short of hold),
- the post-route repair stage that the bank got in R5 (setup -44 ps, slew).

.. image:: img/ccu_top_route_t2.png
   :width: 500

The picture is dominated by the new M8 and M9 mesh (2 um straps at 7.2 um).

Grid
----

The drop maps of T1 put the worst points at the corner SRAM of the west strip and at the four banks, and the drop did not stay local (2.1% on average).
Experiments on copies of the T1 database, each read by the sign-off IR check alone, gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - T1: M7 0.544 um at 21.6 um, M8 and M9 1.6 um at 50.4 um, a bump at each M8 and M9 crossing
     - 14.1%
     - 10.8%
   * - M8 and M9 2 um at 10.08 um
     - 9.5%
     - 6.6%
   * - M8 and M9 2 um at 7.2 um, every M9 strap under a bump's 16 um pad fed
     - 8.7%
     - 5.6%
   * - the same, with M7 0.288 um at 10.8 um over the M5 strap of its net
     - 4.8%
     - 4.4%

The last row is the grid of T2.
With M7 over the M5 straps, an SRAM's current rises through stacked vias instead of running along M6 to the next M7 strap.
The deck allows 2 um at most on M8 and M9.
An extra M6 pair along the middle of each bank row read 4.4% and 3.6% more, but it aims at the IR check's habit of loading a macro pin at its midpoint, and it was left out.

Flow
----

Without the case analysis on ``test_mode``, the reset bypass opens paths from ``presetn`` into the APB outputs, which the flow reads against the 4 ns output budget (-2.93 ns on ``apb_pslverr`` and ``apb_pready``).
They exist only in test mode and are not timed at sign-off, but they stand at the top of every flow timing report of this run.
A false path from ``test_mode`` alone does not remove them.

The tree builder left every clock gate on its net this time, so the new check joined none.
The post-route stage's first try stopped in the router's third pass (DRT-1231) on a scan input of a register that repair had not touched, after the router had ripped up its wires next to a new hold buffer.
The stage now takes every signal net of the top from its guides (flow/ccu_top/eco.tcl).

.. code-block:: text

   route          12420  1426  670  14  6  6  6  6  6
   post-route     12718  1455  568  16  7  7  6

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report, without the test-mode paths)
     - after the tree
     - global routing
     - extracted, before repair
     - final
   * - setup WNS at SS
     - +9.4 ps (on ``scan_en``)
     - -9.4 ps
     - -21.2 ps
     - -21.5 ps
   * - worst hold at FF
     - +2.4 ps
     - +8.8 ps
     - -8.7 ps
     - +6.6 ps
   * - clock latency at SS, bank pin to latest flop
     - 206.6 to 544.5 ps
     - 250.1 to 621.2 ps
     - not kept
     - 201.8 to 576.5 ps
   * - cell area
     - 46,692 um2
     - 46,763 um2
     - 46,763 um2
     - 46,788 um2

The repair inserted 14 buffers for slew, resized 8 cells for setup and inserted 327 hold buffers.
It judged every setup endpoint met, but the nets that it changed are read with wire load models until they are routed (EST-0027), and the extracted setup came out at -21.5 ps on the message buffer's read into the victim data.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T1
     - T2
   * - setup at SS (func)
     - -44.0 ps, 8 endpoints
     - -21.5 ps, 15 endpoints
   * - hold
     - -108.6 ps (SS), -77.3 ps (FF)
     - +6.6 ps (FF)
   * - signal slew over 320 ps at SS
     - 92 pins, worst 686 ps
     - 58 pins, worst 393 ps
   * - clock slew at TT (limit 60 ps)
     - 285 ps, 449 pins
     - 260 ps, 458 pins
   * - port skew at SS (limit 60 ps)
     - met
     - 67.8 ps, 25 of 695 port registers
   * - static IR drop, VDD and VSS (limit 1.5%)
     - 14.1%, 10.8%
     - 4.80%, 4.39%, both at ``u_bank2``
   * - router markers, shorts at LVS
     - 6, 1
     - 6, 1, at the clk pins of ``u_bank1`` and ``u_bank3`` as before
   * - DRC
     - M4.W.3, 234 markers
     - the same 234 markers (see signoff/pending)
   * - power
     - 234.6 mW
     - 234.7 mW

Not mended in this pass, and listed in signoff/pending: the clock slew behind the message buffers' gates, the port skew that the new tree left at the held-return queue's registers, the route markers at the banks' clk pins, and setup on the message buffers' read.
The remaining drop is at the banks, where the IR check loads each bank pin's current at its middle, and in the channel between the bank rows, which has few M3 to M5 vias.
