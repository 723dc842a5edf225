Trial K17g: port budgets on extracted clock wires in the post-route rounds
==========================================================================

Trial K17f took K17's first route of the top through the post-route rounds, the final stage, GDS and sign-off, on C4's bank.
Sign-off missed setup at SS by 15.9 ps (TNS -163.1 ps, 19 of 18,372 endpoints), every failing path running from ``m_axi_wready`` into ``m_axi_wdata[*]_reg``.
The flow's final report read +3.7 ps on the same path, and flat timing read -14.6 ps.
K17g is the same first route (K17f's ``5_route`` database and SPEF, copied) taken through the same steps with the flow change below, at 2 threads.

Cause
-----

The flow's final report and sign-off agree on everything but the launch of the input delay.
From the port to ``m_axi_wdata[6]_reg/D`` they read 485.3 and 485.4 ps, the capture clock arrives at 1,560.4 ps in both, and the required time is 1,503.4 ps in both.
The input delay counts from a reference register, which ``at_mean_arrival`` chooses when the SDC is read: the register whose clock is nearest the mean arrival at every corner that is loaded.
The rounds and the final stage read the SDC in open.tcl, straight after the database and before any parasitics.
With no wires the mean at SS was 293.1 ps (K17f's final layout read that way), and the choice fell on ``chk_skid_data[14]_reg``.
Sign-off reads its extraction first and then the SDC.

.. list-table:: Reference registers on K17f's final extraction (mid of early and late arrival against the mean, ps)
   :header-rows: 1

   * - Register
     - Chosen by
     - Late arrival at SS
     - SS
     - FF
   * - ``chk_skid_data[14]_reg``
     - the rounds and the final stage, SDC before SPEF
     - 414.3
     - -18.3
     - -12.2
   * - ``u_answer_merge.g_bank[2].u_buffer.store[32]_reg``
     - sign-off at SS
     - 433.9
     - 0.0
     - +0.2
   * - ``u_msg_arbiter.g_bank[3].u_buffer.g_entry[7].data_q[4]_reg``
     - sign-off at FF
     - 432.8
     - -2.2
     - 0.0
   * - ``u_answer_merge.g_bank[0].u_buffer.store[48]_reg``
     - a two-corner session, SPEF before SDC
     - not read
     - 0.0
     - +0.1

The means were 404.9 ps at SS and 259.3 ps at FF.
So the rounds started every input budget 19.6 ps early at SS, which made setup look better, and 10.7 ps early at FF, which made hold look worse (on K17f's final layout, hold from ``m_axi_wready`` read +21.8 ps with the SDC read first and +32.5 ps at sign-off). Output budgets were off the other way round.
The corners and derates are not the cause.
A round holds SS and FF in one session, with the SDC's own derates (5%, and 10% on the register file), where sign-off times each corner alone with the same SDC.
On K17f's final layout and extraction such a two-corner session, with the SPEF read before the SDC, read -15.9 ps and TNS -163.2 ps, which are sign-off's figures.
Flat timing takes a bank register (``u_bank0/u_state.g_set[59].lru_q[2]_reg``, 432.7 ps) as its reference, hence its -14.6 ps.

The miss was made in the first round.
On the first route the path already had ``hold7146`` and ``hold7147``, and it met setup by 18.6 ps against a reference on extracted wires (K17g's report before repair).
K17f's round saw hold on many input ports under its 10 ps margin at FF, and their setup 19.6 ps better than it was.
Its hold repair put 34 ``BUFx2`` on input port nets, among them ``hold8546`` on ``m_axi_wready``, which costs 32.6 ps at SS and took the path below zero.

Fix
---

The rounds (flow/stages/eco.tcl) and the final stage (flow/stages/finish.tcl) now set ``constraints_after_parasitics`` before open.tcl, which then leaves the constraints out.
Each stage calls ``read_stage_constraints`` (open.tcl) once its SPEF is read, so the reference register is chosen on extracted clock wires as at sign-off.
The full round still estimates every net from placement before it reads the SPEF.
The final stage writes ``final.sdc`` after that read.
``read_stage_constraints`` logs the reference of each clock (``FLW-0154``).
K17g ran with that message in ``read_constraints`` (flow/stages/common.tcl).
It was then moved to open.tcl, because common.tcl is an input of the floorplan and placement stages and a change there would redo them.
Two sessions on K17f's final layout and extraction, one with the old order and one with the new, showed the messages and read setup at 0.0 ps and -15.9 ps (TNS 0.0 and -163.2 ps), both with hold at +9.7 ps.
Paths between registers do not depend on the reference, and read the same as before on the same wires.
A step that removes hold buffers from failing setup paths was not written, because the round no longer adds such a buffer once the reference is right.

Results
-------

Both runs used the same first route and C4's bank views (``views_route`` for the rounds, ``views_final`` at sign-off).
K17f ran the first round at 9 threads, the extraction at 2, the swap round and the final stage at 8, and its whole sign-off at 10.
K17g ran the same stages at 2 threads, then GDS and ``signoff run signoff/ccu_top.toml -j 2 --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - K17f
     - K17g
   * - reference of ``clk`` in the rounds (``FLW-0154``)
     - ``chk_skid_data[14]_reg`` in both rounds and the final stage (their reports)
     - ``u_answer_merge.g_bank[2].u_buffer.store[87]_reg`` in the first round, ``u_answer_merge.g_bank[0].u_buffer.store[104]_reg`` in the second and the final stage
   * - first round, before repair (setup, hold)
     - 0.0 ps, +1.9 ps
     - 0.0 ps, +7.0 ps
   * - first round, hold endpoints (``RSZ-0046``)
     - 76
     - 37
   * - first round, hold buffers added (database)
     - 70, 34 of them on input port nets
     - 35, none on a port net
   * - first round, nets routed again, markers
     - 320, 0
     - 250, 0
   * - swap round, before repair
     - -0.7 ps, 11 cells to LVT
     - -1.4 ps, 11 cells to LVT
   * - flow's final report (setup, hold)
     - 0.0 ps (+3.7 ps at ``m_axi_wready``), +9.7 ps
     - 0.0 ps (+16.9 ps at ``m_axi_wready``), +9.6 ps
   * - sign-off setup, func, SS
     - -15.9 ps, TNS -163.1 ps, 19 endpoints
     - +15.0 ps, same path
   * - sign-off setup, func, TT and FF
     - +167.7 ps, +265.3 ps
     - +188.4 ps, +279.8 ps
   * - sign-off hold, func, FF
     - +9.7 ps
     - +9.6 ps
   * - sign-off hold from ``m_axi_wready``, FF
     - +32.5 ps
     - +20.0 ps
   * - sign-off hold at outputs, FF
     - +37.3 ps
     - +37.5 ps
   * - clocks, electrical
     - pass
     - pass (clock slew 42.5 ps at TT, port skew 28.5 ps at SS)
   * - design area
     - 46,636 um2
     - 46,633 um2
   * - first round time
     - 32 minutes at 9 threads
     - 69 minutes at 2 threads

K17f's sign-off setup report at SS, on ``m_axi_wready`` to ``m_axi_wdata[6]_reg``::

                    0.0122    0.0008    0.4339 ^ u_answer_merge.g_bank[2].u_buffer.store[32]_reg/CLK (SDFHx1_ASAP7_75t_L)
                              0.6000    1.0339 v input external delay
     1    1.3637    0.0166    0.0029    1.0369 v m_axi_wready (in)
     1    1.2427    0.0139    0.0326    1.0695 v hold8546/Y (BUFx2_ASAP7_75t_R)
     1    0.9366    0.0123    0.0308    1.1002 v hold7146/Y (BUFx2_ASAP7_75t_R)
                                       -0.0159   slack (VIOLATED)

K17g's, on the same path::

                    0.0207    0.0012    0.4356 ^ u_msg_arbiter.g_bank[2].u_buffer.g_entry[5].data_q[79]_reg/CLK (SDFHx1_ASAP7_75t_L)
                              0.6000    1.0356 v input external delay
     1    1.0462    0.0159    0.0022    1.0379 v m_axi_wready (in)
     1    0.9366    0.0123    0.0313    1.0692 v hold7146/Y (BUFx2_ASAP7_75t_R)
                                        0.0150   slack (MET)

K17g's sign-off log::

    PASS  electrical   13 of 13 items passed, 318 s
    FAIL  slack        39 of 40 items passed, 319 s
            fail pending/setup/func/SS: nothing fails under the pending row ccu_top:slack:setup/func/SS: remove the row
    PASS  clocks       16 of 16 items passed, 793 s
    figures: period_ns=1.2 setup_slack_ns=0.015011 hold_slack_ns=0.009614

The slack check fails only on the pending row for setup at SS, which has nothing under it now.

What was not checked
--------------------

- Sign-off ran slack, clocks and electrical alone. Routing, DRC, LVS, antennas, IR drop and the rest were not run on K17g. Its router ended the first round with 0 markers.
- The flow's final report reads 1.9 ps more than sign-off on the worst path (+16.9 against +15.0 ps). A round holds one reference for both corners (``store[104]_reg``, 433.7 ps late at SS), and sign-off chose another at SS (``u_msg_arbiter.g_bank[2].u_buffer.g_entry[5].data_q[79]_reg``, 435.6 ps). The flow's extraction also differs a little from sign-off's.
- Global routing (grt.tcl) also reads the constraints before its parasitics, and repairs on the global route estimate with those references. It was left as it is and was not measured. The tree stage reads them again on its placement estimate.
- In both runs the swap round's own timing after its first pass reads a WNS of about -1 ns (-946.0 ps in K17f, -1,186.4 ps in K17g), and its second pass then swaps nothing. The final stage, in a session of its own, reads 0.0 ps. This was not investigated.
- ``RSZ-0032`` reports 26 (K17f) and 20 (K17g) hold buffers, while the databases hold 70 and 35 more ``hold*`` cells than the first route. The table gives the database counts.
- Flat timing was not run on K17g.
- The bank's rounds and final stage run the same scripts, so its port budgets now take their reference on extracted wires too. The bank was not run with the change.
- open.tcl is an input of every stage from the tree on, so a kept build folder redoes both levels from the tree stage.
