T3 and T4: the top on the new bank views, with the stock and the own clock tree
===============================================================================

Both runs start from one floorplan and placement of the top on the R6 bank, with these changes against T2:

- the new grid (M6 and M7 straps over every bank pin, an SRAM grid, M3 at 5.4 um, both rails' bumps on shared columns), which read 1.27% on VDD and 0.94% on VSS on a copy of the T2 database (doc/plan.rst, "Power grid"),
- the bank's views written on its SPEF (record V1), which put the bank's clock tree path at 281 ps (rise) at SS in place of R5's 193 ps,
- slew and capacitance repaired to the limits less 20% before routing,
- the flow constraint's false path from ``presetn`` to the APB outputs, so repair no longer stops on the -2.93 ns test-mode paths.

T3 kept the stock tree of T2.
T4 takes the bank pins off the builder's net and drives them from a trunk of their own with sharp edges, builds a tree of halves for each message buffer gate, and delays every gated branch to the free register tree's mean (flow/ccu_top/clock.tcl).

.. list-table:: After the tree stage, placement parasitics (flow/ccu_top/clock_figures.tcl)
   :header-rows: 1

   * - Figure
     - T3, stock tree
     - T4, own tree
   * - top flops at SS
     - 488.2 to 622.6 ps
     - 421.2 to 502.8 ps
   * - bank pins at SS, slew
     - 219.9 to 224.1 ps, 60 to 96 ps
     - 204.8 to 205.0 ps, 20 ps
   * - skew over both levels (bank flops estimated from R5's table)
     - 172.9 ps
     - 82.9 ps
   * - clock pin slew at TT, pins over 60 ps
     - 232.9 ps, 558 of 8,432
     - 49.1 ps, none
   * - port registers more than 60 ps from the mean
     - none (46.3 ps worst)
     - none (32.1 ps worst)
   * - hold buffers at the tree stage
     - 9,339
     - 9,793
   * - setup WNS after repair (flow constraints)
     - -187.9 ps
     - -188.1 ps

With the bank's real insertion in its views, the stock builder pushed the top's flops up to 622.6 ps, over the 595 ps cap, and the gated message buffer branches still spread by 134 ps.
T3 was stopped in detailed routing, and T4 went on.

.. list-table:: T4 at global routing
   :header-rows: 1

   * - Figure
     - T4
   * - wire length
     - 479,328 um (T3: 474,029 um), no overflow
   * - hold before repair, hold buffers added
     - -84.4 ps, 1,726
   * - setup WNS and TNS after repair
     - -198.9 ps, -1,084 ps
   * - hold after repair
     - +8.8 ps

The setup misses of both runs are one cone: the block's idle condition, an AND tree over the queue states of every unit, into ``u_clean_ctrl.idle_count`` and ``block_idle``.
Synthesis builds it with inputs from both strips at every level, so the placed path crosses the die three times (``arvalid_reg`` at x = 337 um, ``_39992_`` at 58 um, ``_39995_`` at 328 um, ``_40007_`` at 49 um, ``_41313_`` at 269 um).
In T2 it read -41.9 ps at placement.
Repair cannot move the cells across the die, so the cure is in the netlist's structure: a partial AND in each strip, registered or not.
That is an RTL change and needs its own review row; it is not made in this pass.

T4's detailed routing ended clean: 13,745 markers in the first pass, 851 in the third and none after the seventh.

.. image:: img/ccu_top_t4_clock.png
   :width: 600

On the extracted wires (``5_route.spef``) the post-route stage read -197.2 ps of setup (TNS -1,185 ps, again the idle cone) and -26.0 ps of hold before repair.
Its repair reached -59.8 ps on the idle cone and +10.0 ps of hold (659 hold buffers) on its own reading, and 1,402 nets were routed again.
That stage was still routing when this pass ended, so nothing after it exists for T4.

Not run on T3 or T4: the end of the post-route stage, the final stage and GDS, sign-off, IR on the routed layout, flat timing.
T4's routed and extracted databases (``5_route.odb``, ``5_route.spef``) are kept in its build folder.
