Integration notes
=================

The credit cache is delivered as one hard block, ``ccu_top``, which contains four placements of the hardened bank partition ``ccu_bank``.
It connects to the packet scheduler on the west edge, the receive parser on the south edge, host memory through an AXI4 master on the east edge and the register bus through APB on the north edge.
It is built in ASAP7 from LVT and RVT cells only and contains no SLVT instance.
The ports and registers are specified in the Interface specification (doc/interface.rst) and the implementation in the Design plan (doc/plan.rst).

Hand-off views
--------------

Every view is built by make from a clean checkout, and none of them is committed.
The routed bank's LEF and Liberty are written by ``make views-bank-final`` into build/ccu_bank/views_final/, and the GDS, netlist, DEF and SPEF of each level by ``make final-bank`` and ``make final-top`` into build/ccu_bank/ and build/ccu_top/ (final.gds, final.v, final.def, final.spef).
The top's own LEF and Liberty have no make target yet.

.. list-table::
   :header-rows: 1

   * - View
     - ``ccu_bank``
     - ``ccu_top``
   * - GDS
     - layout of one bank
     - layout of the top with the four banks merged
   * - LEF
     - abstract with pins on the north edge and M5 supply pins
     - abstract with pins on all four edges and M9 supply pins
   * - Liberty
     - timing model at SS, TT and FF
     - timing model at SS, TT and FF
   * - netlist
     - Verilog, final routed netlist
     - Verilog, final routed netlist with the banks as instances
   * - SPEF
     - parasitics of the routed bank
     - parasitics of the routed top, banks excluded
   * - SDC
     - func and shift, from constraints/
     - func and shift, from constraints/

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply and temperature
     - Used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold, 5% OCV
   * - TT
     - 0.7 V, 25 C
     - typical figures
   * - FF
     - 0.77 V, 0 C
     - hold, 5% OCV

Notes on the views:

- Each Liberty view is written in a session with one corner loaded, from an SDC without the clock port's driving cell, so the chip's own clock driver is not counted twice.
- The top's Liberty is timed with the bank's Liberty as given, so it leaves out paths inside the banks. For chip timing at sign-off quality, read both netlists and link them, then read the top's SPEF and the bank's SPEF once for each instance (``-path u_bank0`` to ``-path u_bank3``).
- The SRAM macro ``fakeregfile_128x64`` has a typical-corner Liberty only. Sign-off derates it by 10%, and every SS and FF figure that rests on it is an estimate.
- The kit has no layout for the SRAM macro, so the GDS carries it as an empty cell of its LEF size. Chip DRC and LVS need the memory's own layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (func)
     - Period (shift)
   * - ``clk``
     - south edge, at the centre line of the bank cluster
     - 1.2 ns
     - 10 ns
   * - ``pclk``
     - north edge
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The insertion delay of ``clk`` is at most 595 ps from the pin to every flop and SRAM of both levels at SS, counting the port's driving cell and the 5% late derate, with skew within 100 ps.
This matches the scheduler and the parser on the same clock root, so the port budgets below hold without extra balancing at the chip.
The constraints use 36 ps of setup uncertainty and 8 ps of hold uncertainty.
The only crossings between ``clk`` and ``pclk`` are the register bridge and the reset synchronizers, and they are constrained inside the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Domain
   * - ``rst_n``
     - south edge
     - 40 ns
     - ``clk``, and ARESETn of the AXI port
   * - ``presetn``
     - north edge
     - 40 ns
     - ``pclk``

Both resets are active low, may be asserted at any time and are synchronized inside the block, so the chip needs no reset synchronizer for them.
Each can be asserted alone.
``rst_n`` must also reset the AXI interconnect port that the block drives, because transactions in flight are dropped with it.
After ``rst_n`` the block leaves reset disabled, and software must wait for ``STATUS.READY``, write ``TABLE_BASE`` and set ``CTRL.ENABLE``.

Port timing
-----------

The block's port budgets are given as the input delay and output delay of the external side, counted from the mean clock arrival at the registers.
Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``chk_``
     - west
     - 540 ps
     - 480 ps (``chk_ready``)
   * - ``rsp_``
     - west
     - none
     - 480 ps
   * - ``ret_``
     - south
     - 660 ps
     - 660 ps (``ret_ready``)
   * - ``m_axi_``
     - east
     - 600 ps
     - 600 ps
   * - ``apb_``
     - north
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` in func mode
     - south
     - 600 ps
     - 600 ps
   * - every port in shift mode
     - any
     - 4 ns
     - 4 ns

``chk_ready``, ``ret_ready`` and every ``rsp_`` output come from registers.
The AXI valid and ready outputs are also gated by ``rst_n`` through the asynchronous clear of the AXI reset synchronizer, and that path is bounded to one core cycle.

AXI4 master
-----------

The interconnect port must accept these conventions:

- Single-beat reads and writes of one 64-bit record, with 40-bit addresses aligned to 8 bytes.
- Read IDs of 7 bits (``{bank, miss-status entry}``) with 32 miss-status entries per bank, and at most one read outstanding per ID, so at most 128 reads are outstanding. Read data may return in any order across IDs.
- One write ID, with AWID, WID and BID left out. Write responses must return in order.
- The signals that a single-beat master may leave out are not ported, and their AXI4 defaults apply.
- ``m_axi_wstrb`` is always 0xFF and ``m_axi_wlast`` is always 1.
- RRESP or BRESP other than OKAY, EXOKAY included, is taken as an error.

The block orders a read of a record behind the write response of its own writeback, so the interconnect need not order reads against writes.

APB
---

The register port is APB3 with PREADY and PSLVERR, 12-bit byte addresses and 32-bit data, clocked by ``pclk``.
Every access has at least one wait state, because it crosses into the ``clk`` domain and back.
An access completes with PSLVERR and no effect at an undefined address, on a write to a read-only register, and while the core is in reset or clearing its tags.
``presetn`` alone does not disturb traffic on the other ports.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``scan_en``
     - shift when high, low in functional operation
   * - ``test_mode``
     - bypasses the reset synchronizers so that the tester drives ``rst_n`` and ``presetn`` directly, low in functional operation
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - chains 0 to 7 through the banks (bank ``b`` on ``2b`` and ``2b+1``), 8 and 9 through the top's ``clk`` domain, 10 through the ``pclk`` domain

Both clocks shift at 10 ns.
The clock gates are enabled by ``scan_en``, so every scan flop shifts.
The only flops outside the chains are the two asynchronous-reset flops of the AXI reset synchronizer.
The scan flops have inverting outputs, so a pattern that passes an odd number of flops comes out inverted.
Chain lengths are reported by the scan step of each level.

Power
-----

The block has one supply, VDD and VSS, with no power gating.
M8 and M9 carry only power, and the chip connects to the top's M9 mesh at the bump points given in the top's sign-off configuration (``power.sources``).
Signals use M1 to M7, and routing over the block is not planned.

The specification's static IR drop limit of 2.5% per rail runs from those bump points down to every cell and SRAM pin.
It is shared out as 1.5% in the top's grid and 1.0% inside each bank, and every SRAM counts 4 mW.
The chip's own drop above the bump points is outside this budget.

Technology setup
----------------

``make tech`` builds the SLVT-free technology under build/tech/ from the installed ASAP7 kit.
It contains the technology LEF, the LVT and RVT cell LEF, GDS and Liberty at SS, TT and FF, the SRAM macro's LEF and Liberty, the extraction rules and the GDS layer map.
The SLVT views are never copied, so no tool of the flow can pick an SLVT cell, and the Vt mix of every netlist is reported per level at sign-off.
An ECO at the chip must use the same setup to keep the block free of SLVT cells.

Status
------

The sign-off status of both levels, with every open item and its best figure, is kept in the README.
