P3 and P4: top placement and the core reset net
===============================================

The top was placed with the four banks as hardened blocks (abstracts and timing models of the placed bank from P2) in a 2 x 2 cluster, with 8.2 um and 11.9 um channels, on a 361.4 x 241.4 um core at 52% starting utilization.

In P3 the functional paths missed by 113 ps.
The worst ran from the core reset synchronizer, which drove the synchronous reset of every unit in the top, through about 14 buffers across 360 um into the write address of the victim writeback SRAM.
The same register also gated ``chk_ready``, ``ret_ready`` and the AXI ports on three edges of the die.

The fix was in the RTL (commit 3ca1588).
The synchronizer now drives only the port gates and one registered copy of the reset for each unit, and each copy is a kit flop (``ccu_reset_copy``) because synthesis merges equal registers.
The top's logic now resets one edge later, and the interface specification and the four-state check were changed to match.
``rsp_valid`` is gated with the ready outputs, so no answer appears once the core reset has been seen.

.. image:: img/ccu_top_place.png
   :width: 500

P4, with the reset copies, reads:

.. code-block:: text

   worst slack max -54.46
   tns max -3176.86
   u_msg_arbiter.victim_data[4]_reg/D (SDFHx1_ASAP7_75t_L) 1135.47 1189.93  -54.46 (VIOLATED)
   chk_main_data[19]_reg/D (SDFHx1_ASAP7_75t_L) 1139.95 1192.12  -52.17 (VIOLATED)
   read_error_dest[5]_reg/D (SDFHx1_ASAP7_75t_L) 1140.02 1191.04  -51.02 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - functional WNS
     - -113 ps
     - -54.5 ps
   * - functional TNS
     - not kept
     - -3.18 ns

The remaining misses are within 5% of the period: the victim data path in the message arbiter, check inputs into the ingress register, and the read error capture.
The picture shows the top's logic crowded at the mouths of the horizontal channel in the east strip, while the north and south ends of both strips are nearly empty, so congestion there must be read at global routing.

Not run: clock tree, routing, hold, congestion.
