R5: repair of the routed bank on extracted wires
================================================

Run R4 met setup at global routing (-7.7 ps, on ``scan_en``) and lost it after detailed routing: sign-off read -66.3 ps on 54 endpoints, through placement fanout buffers (BUFx2 on 24 loads) whose real wires no stage had seen.
Nothing in the flow repaired the block after the router, so R5 adds a stage for it (``flow/stages/eco.tcl``, ``5_2_eco.odb``) and runs it on the routed database of R4.

.. image:: img/ccu_bank_route_r5.png
   :width: 400

The stage reads the parasitics extracted from the routed database, repairs slew, setup and hold at both corners, and legalizes only the new and resized cells, with every other cell locked.
A net whose pins or cells changed loses its wires, and the router takes those nets again from incremental global routing.
Fill goes in after the router.

The first try extracted in the same session as the repair.
Extraction drops the router's patches, so the router then found the whole block broken (921,090 markers in its first pass) and stopped on unconnected nets (DRT-0206).
Extraction now runs in a session of its own (``flow/stages/extract.tcl``), and the repair reads its SPEF.

.. code-block:: text

   [INFO RSZ-0038] Inserted 25 buffers in 18 nets.
   [INFO RSZ-0051] Resized 14 instances: 4 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 66 hold buffers.
   [INFO FLW-0081] 206 nets changed in repair and are routed again
   [INFO DRT-0199]   Number of violations = 2118.
   ...
   [INFO DRT-0199]   Number of violations = 12.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R4
     - R5
   * - setup WNS at SS (func)
     - -66.3 ps, 54 endpoints
     - +0.2 ps
   * - hold at FF
     - +4.6 ps
     - +9.6 ps
   * - signal slew over 320 ps at SS
     - 184 pins, worst 435 ps
     - 14 pins, worst 338.7 ps
   * - router markers
     - 10
     - 12
   * - shorts at LVS
     - 1
     - 2
   * - IR drop VDD, VSS
     - 0.91%, 0.93%
     - 0.91%, 0.93%
   * - clock insertion at SS, skew
     - not kept
     - 245 ps, 37 ps
   * - cell area
     - 4,014 um2
     - 4,022 um2

The new nets get no extracted values during repair (EST-0027: wire load models), so the repair reads them optimistically.
The slew misses left are on nets of placement fanout buffers with 25 loads, which the repair took to be within the limit.
The markers stay where R4 had them, at the north-east corner of the tag SRAM, at data SRAM 2, and beside the clk pin.
