Interface specification
=======================

The credit cache answers credit checks from the packet scheduler and applies credit returns from the receive parser.
Host memory holds one 64-bit record per 24-bit destination, with a 16-bit counter for each of the four traffic classes.
The block caches records in four banks and reads and writes host memory over an AXI4 master port.
This document gives everything that is seen at the ports and registers, and is the reference for the testbench and the reference model.

Function
--------

A check (destination, class, demand, tag) is granted when the class counter is at least the demand.
A granted check subtracts the demand from the counter.
A denied check leaves the counter unchanged.
Every accepted check gets exactly one answer on the ``rsp_`` port, carrying its tag, the grant and an error flag.
A demand of zero is granted and changes nothing, unless the record could not be read.

A return (destination, class, credit) adds the credit to the class counter and saturates at 0xFFFF.
Returns get no answer.

Operations on one destination take effect in the order in which they were accepted at the ports.
A return and a check accepted on the same edge take effect return first.
The outcome of every check is therefore the outcome of applying all accepted operations one at a time to a table of records, and the reference model is that table.
Answers to checks on different destinations can come back in any order, and the tag identifies them.

Operations on different destinations are independent, so their relative order is free.

Record layout and address
~~~~~~~~~~~~~~~~~~~~~~~~~

The record of destination ``d`` lies at byte address ``{TABLE_BASE[39:27], d[23:0], 3'b000}``.
Class ``k`` occupies bits ``[16k+15:16k]`` of the record.
The block reads and writes whole 64-bit records.

Hash
~~~~

.. code-block:: text

   index = d[8:0] ^ d[17:9] ^ {3'b000, d[23:18]}
   bank  = index[1:0]
   set   = index[8:2]
   tag   = d[23:9]

The hash can be inverted: ``d[23:9] = tag`` and ``d[8:0] = {set, bank} ^ tag[8:0] ^ {3'b000, tag[14:9]}``.

Ports
-----

Every port is synchronous to ``clk`` except the APB port (``pclk``), the resets and the test inputs.
Inputs are sampled on the rising edge.

Scheduler checks (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``chk_valid``
     - in
     - 1
     - a check is offered
   * - ``chk_ready``
     - out
     - 1
     - the block accepts the check on this edge; driven from a register
   * - ``chk_dest``
     - in
     - 24
     - destination
   * - ``chk_tc``
     - in
     - 2
     - traffic class
   * - ``chk_demand``
     - in
     - 16
     - credit demanded
   * - ``chk_tag``
     - in
     - 12
     - tag returned with the answer

A check is accepted on a rising edge of ``clk`` where ``chk_valid`` and ``chk_ready`` are both high.
An offer may be changed or withdrawn while ``chk_ready`` is low.
``chk_ready`` does not depend on ``chk_valid`` in the same cycle.

Answers (west edge)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rsp_valid``
     - out
     - 1
     - an answer is presented for one cycle
   * - ``rsp_tag``
     - out
     - 12
     - tag of the answered check
   * - ``rsp_grant``
     - out
     - 1
     - the check was granted
   * - ``rsp_error``
     - out
     - 1
     - the record could not be read; ``rsp_grant`` is low

There is no ready signal, because the scheduler keeps a slot for every tag.
Each answer is valid for exactly one cycle.

Parser returns (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ret_valid``
     - in
     - 1
     - a return is offered
   * - ``ret_ready``
     - out
     - 1
     - the block accepts the return on this edge; driven from a register
   * - ``ret_dest``
     - in
     - 24
     - destination
   * - ``ret_tc``
     - in
     - 2
     - traffic class
   * - ``ret_credit``
     - in
     - 16
     - credit returned

An offer may be changed or withdrawn while ``ret_ready`` is low.

AXI4 master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

The master issues single-beat 64-bit reads and writes of whole records.
Signals that the AXI4 specification allows a single-beat master to leave out are not ported, and their default values apply: burst length 1, size 8 bytes, incrementing burst, normal non-secure data access, no lock, no cache or QoS hints.
Writes use one ID, so the AWID, WID and BID signals are left out as well, and write responses come back in order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - read address ready
   * - ``m_axi_araddr``
     - out
     - 40
     - record address, bits [2:0] zero
   * - ``m_axi_arid``
     - out
     - 7
     - {bank, miss-status entry}
   * - ``m_axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - read data ready
   * - ``m_axi_rdata``
     - in
     - 64
     - record
   * - ``m_axi_rresp``
     - in
     - 2
     - OKAY (0) or an error (SLVERR 2, DECERR 3); EXOKAY is taken as an error
   * - ``m_axi_rid``
     - in
     - 7
     - the ARID of the read
   * - ``m_axi_awvalid``
     - out
     - 1
     - write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - write address ready
   * - ``m_axi_awaddr``
     - out
     - 40
     - record address, bits [2:0] zero
   * - ``m_axi_wvalid``
     - out
     - 1
     - write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - write data ready
   * - ``m_axi_wdata``
     - out
     - 64
     - record
   * - ``m_axi_wstrb``
     - out
     - 8
     - always 0xFF
   * - ``m_axi_wlast``
     - out
     - 1
     - always 1
   * - ``m_axi_bvalid``
     - in
     - 1
     - write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - write response ready
   * - ``m_axi_bresp``
     - in
     - 2
     - OKAY or an error

The ID width is two bank bits plus ``log2(MSHR_ENTRIES)`` entry bits, seven bits with 32 entries.
Read data can return in any order across IDs.
At most one read is outstanding per ID, so at most ``4 x MSHR_ENTRIES`` reads are outstanding.
The master never makes a valid signal depend on a ready signal, and holds address and data stable while valid is high and ready is low.
The write address and write data channels carry the records in the same order, each on its own handshake, and either can run ahead of the other.

APB3 slave (north edge)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - the access completes on this edge
   * - ``apb_pslverr``
     - out
     - 1
     - the access failed and had no effect

Every access waits at least for one request and acknowledge round trip through the clock-domain bridge, so ``apb_pready`` is low in the first access cycle.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.2 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous; also ARESETn of the AXI port
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - reset synchronizers bypassed; low in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift; low in functional operation
   * - ``scan_in``
     - in
     - 11
     - scan chain inputs
   * - ``scan_out``
     - out
     - 11
     - scan chain outputs

``clk``, ``rst_n`` and the test ports are on the south edge, ``pclk`` and ``presetn`` on the north edge.
Chains 0 to 7 run through the banks (two per bank, bank ``b`` on chains ``2b`` and ``2b+1``), chains 8 and 9 through the top's ``clk`` domain and chain 10 through the ``pclk`` domain.
In functional operation ``test_mode`` and ``scan_en`` are low and the scan chains have no effect.

Registers
---------

Registers are 32 bits wide and sit in the ``clk`` domain behind the APB bridge.
A read returns zero in bits that the table does not define.
A read of ``CMD`` or ``ERR_CLEAR`` completes normally and returns zero.
Writes ignore bits that the table does not define.
An access to an undefined address completes with PSLVERR and has no effect.
A write to a read-only register completes with PSLVERR and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x43435501
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the check and return ports may accept
   * - 0x008
     - ``TABLE_BASE``
     - RW
     - 0
     - bits [12:0] hold address bits [39:27] of the record table
   * - 0x00C
     - ``CMD``
     - WO
     - 0
     - bit 0 ``CLEAN``, bit 1 ``INVALIDATE``; see below
   * - 0x010
     - ``STATUS``
     - RO
     - see below
     - bit 0 ``READY``, bit 1 ``IDLE``, bit 2 ``CLEAN_BUSY``, bit 3 ``RD_ERR``, bit 4 ``WR_ERR``
   * - 0x014
     - ``ERR_CLEAR``
     - WO
     - 0
     - writing 1 to bit 3 or bit 4 clears ``STATUS.RD_ERR`` or ``STATUS.WR_ERR``
   * - 0x018
     - ``RD_ERR_COUNT``
     - RO
     - 0
     - AXI reads that returned an error, saturating at 0xFFFFFFFF
   * - 0x01C
     - ``WR_ERR_COUNT``
     - RO
     - 0
     - AXI writes whose response was an error, saturating
   * - 0x020
     - ``RD_ERR_DEST``
     - RO
     - 0
     - bits [23:0]: destination of the first read error, in the order of the R handshakes, since ``RD_ERR`` was last clear; it keeps its value until then
   * - 0x040 + 8b
     - ``BANK_HITS[b]``
     - RO
     - 0
     - operations of bank ``b`` that hit at their first lookup, wrapping
   * - 0x044 + 8b
     - ``BANK_MISSES[b]``
     - RO
     - 0
     - miss requests sent by bank ``b``, wrapping

``STATUS.READY`` is set once every bank has cleared its tags after the core reset.
Because every access completes with PSLVERR until then, software polls ``STATUS`` until a read completes without PSLVERR, and ``READY`` then reads 1.
``STATUS.IDLE`` is set when no operation is held anywhere in the block (ingress, queues, banks, miss-status entries, miss requests, victims and outstanding AXI transactions), and it is clear while ``CLEAN_BUSY`` is set.
``STATUS.CLEAN_BUSY`` is set from the ``CMD`` write that starts a clean until every dirty line has been written back and its write response has arrived.

``TABLE_BASE`` must be written only while ``CTRL.ENABLE`` is clear and ``STATUS.IDLE`` is set.
Lines do not record the base that they were read from, so such a write completes with PSLVERR and has no effect once a check or return has been accepted after the core reset, until a clean with ``INVALIDATE`` that started after the last accepted check or return has completed.
Software therefore runs ``CMD`` with ``CLEAN`` and ``INVALIDATE`` before it changes the base.

``CMD`` with ``CLEAN`` set starts a clean: every bank walks all of its sets and ways among the traffic and writes every dirty line back.
Lines stay valid and become clean.
A clean started while ``CLEAN_BUSY`` is set completes with PSLVERR.
``CMD`` with ``CLEAN`` and ``INVALIDATE`` set also clears every valid bit.
It is accepted only while ``CTRL.ENABLE`` is clear and ``STATUS.IDLE`` is set, and otherwise completes with PSLVERR.
``INVALIDATE`` without ``CLEAN`` completes with PSLVERR.
``CMD`` with neither bit set has no effect and completes normally.
``CTRL.ENABLE`` may be set while an invalidating clean runs; as for a clean among traffic, it covers only what its step finds in each way.

When a clean is started with traffic stopped and ``CLEAN_BUSY`` has cleared, host memory holds every record that the reference model holds for the destinations that were accessed.

Operation
---------

Enabling the block
~~~~~~~~~~~~~~~~~~

After the core reset the block is disabled, ``chk_ready`` and ``ret_ready`` are low and every bank clears its 128 tag sets.
This takes about 130 cycles, after which ``STATUS.READY`` is set.
Software then writes ``TABLE_BASE`` and sets ``CTRL.ENABLE``.
``chk_ready`` and ``ret_ready`` can rise from the second edge after the write to ``CTRL`` has taken effect.
Clearing ``CTRL.ENABLE`` stops acceptance, and operations already accepted complete.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A check that hits and meets no contention is answered 9 cycles after the edge that accepted it, so the scheduler samples ``rsp_valid`` high on the ninth rising edge after the one on which it saw ``chk_ready`` and ``chk_valid`` high.
The block sustains one check and one return per cycle when their destinations are spread over the banks and hit.
Contention is another operation ahead of the check in its bank's input buffer or another bank's answer ahead of it at the merge.
With the banks taken in turn the rate is 1.0 and every hit takes 9 cycles, and with banks drawn at random the rate is at least 0.99.
A miss without contention is offered on AR 16 cycles after the check was accepted and is answered 16 cycles after its R handshake.

Misses, fills and victims
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is 4-way set-associative with 128 sets.
An operation that misses allocates a miss-status entry and sends one read of the record.
Further operations on the same line wait behind it in entries of their own, in acceptance order, and no second read of the line is sent.
When the read data arrives, the line is installed in a way of its set and the waiting operations are replayed in their order.
The installed line evicts the line in that way, which is written back if it is dirty.
A line becomes dirty when a return or a granted check is applied to it, even one that leaves the record unchanged (a credit or demand of zero), so such a line is written back when it is evicted.

A bank stops taking new operations when its miss-status entries are all in use, and continues as soon as fills free them.
An operation that cannot take a miss-status entry therefore waits in the bank's input buffer and then at the ports, and is never dropped.

AXI errors
~~~~~~~~~~

A read that returns an error installs nothing.
Every check waiting for that record is answered with ``rsp_error`` set and ``rsp_grant`` clear, and every return waiting for it is dropped.
An operation that reaches the line while those waiting operations are still being answered gets the same treatment, because it cannot pass them.
A later operation on the destination misses again and sends a new read.
Each read error sets ``STATUS.RD_ERR`` and increments ``RD_ERR_COUNT``.

A write whose response is an error sets ``STATUS.WR_ERR`` and increments ``WR_ERR_COUNT``.
The record is lost from the cache, since the line was already replaced.
A failed clean write leaves its line valid and clean, so host memory keeps the old record and the update is lost when the line is evicted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a check and a return accepted on the same edge, same destination
     - the return takes effect first
   * - a check waiting for its bank, and a later return to the same bank
     - the return is held until the check has been issued to the bank
   * - a return held because its bank is full or a check is ahead, and a later check to the same bank
     - the check waits until every older return to its bank has been issued
   * - checks and returns to one bank beyond its rate
     - the share between them is free, and each check still waits for every older return to its bank
   * - operations on one destination in consecutive cycles, all hits
     - each sees the result of the previous one, with no stall
   * - two or more operations on one cold line in consecutive cycles
     - exactly one read is sent; the rest wait behind it and are answered in order
   * - an operation that reaches a line while that line's waiting operations are being replayed
     - it waits behind them and is answered after them
   * - a fill and operations on other lines of its set
     - while the fill waits to enter the bank pipeline, new operations of its set are held at the bank's issue stage, and replays continue, so the fill is installed within a bounded time under any traffic
   * - two fills to one set
     - they are installed one after the other, each choosing its victim after the previous one is written
   * - a fill whose set has no way free of waiting operations
     - the fill waits, replays continue, and it is installed once a way is free
   * - a victim and a later miss on the same record
     - the read is sent only after the victim's write response has arrived
   * - a clean step and operations on its set
     - as for a fill; a line written after its clean step becomes dirty again
   * - check and return traffic during a clean
     - allowed; the clean guarantees only what was written before its step reached each way
   * - ``CMD`` with ``INVALIDATE`` while enabled or not idle
     - PSLVERR, no effect
   * - AXI read responses for different IDs
     - any order is accepted
   * - an APB access while the core is in reset or clearing its tags
     - completes with PSLVERR and has no effect
   * - an APB access and the core reset
     - either the access takes effect and completes normally, or it has no effect and completes with PSLVERR

Resets
------

Each reset is asserted asynchronously and released synchronously inside the block.
Every control flop except the register bridge's acknowledge takes a synchronous reset, and only the reset synchronizers have an asynchronous one.
Storage arrays whose entries are qualified by reset valid bits or pointers (buffer entries, the read ID table) have no reset.
The register bridge's held access (write flag, address and data) and its answer (acknowledge, error and read data) have no reset either, because the other half may be taking them when a reset falls.
They change only when a request starts or is served, and the acknowledge falls once the request is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 40 ns (4 ``pclk`` periods)
     - the ``clk`` domain (cache contents, queues, counters, registers, and the ``clk`` half of the register bridge except its answer); through its synchronized copy, the request of the ``pclk`` half of the bridge
   * - ``presetn``
     - 40 ns (4 ``pclk`` periods)
     - the ``pclk`` half of the register bridge except its held access; through its synchronized copy, the ``clk`` half of the bridge except its answer; the registers keep their values

The minimum lengths let the two-flop synchronizer in the other clock domain see each reset.

Core reset
~~~~~~~~~~

``rst_n`` is also ARESETn of the AXI slave, so transactions in flight on the AXI port are dropped.
``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are gated at the ports by an asynchronously asserted copy of the reset and fall within the same cycle as ``rst_n``.
``m_axi_rready`` and ``m_axi_bready`` fall with them.

``chk_ready`` and ``ret_ready`` are driven from registers and fall at the second rising edge of ``clk`` after ``rst_n`` falls.
A check or return accepted at the first or second edge is lost with the reset.
Every check that has not been answered when the core logic enters reset gets no answer.
``rsp_valid`` is gated low from the same edge.
The core logic is reset from the fourth edge on, so no port accepts a transfer while the logic behind it is in reset.
Updates that were not written back to host memory are lost.

After ``rst_n`` rises, the top's core logic leaves reset at the fourth rising edge of ``clk`` and the banks one edge later, because each bank registers its reset input.
The banks then clear their tags, and ``STATUS.READY`` is set.
``CTRL.ENABLE`` is clear, so software must set it again.
An APB access in the first ``pclk`` cycle after ``rst_n`` rises completes with PSLVERR, since the core is still in reset or clearing its tags.

APB reset
~~~~~~~~~

``presetn`` clears the ``pclk`` half of the bridge from the second rising edge of ``pclk`` after it falls, and the ``clk`` half a few ``clk`` cycles later.
The ``clk`` domain and its registers keep running, so traffic on the other ports is not disturbed.
An APB access that was in progress is abandoned, and it takes effect whole or not at all.
After ``presetn`` rises, ``apb_pready`` stays low until the ``pclk`` half has left reset, so an access that starts in the first cycle after the reset ends waits and then completes normally.

Scan
----

``scan_en`` shifts every chain by one bit per rising edge of its clock.
In the shift mode both ``clk`` and ``pclk`` run at 10 ns.
Scan flops have inverting outputs, so a chain's output is the inverse of its input after an odd number of flops.
