P1: bank placement with 16 miss-status entries
==============================================

The first placement of ``ccu_bank`` used ``MSHR_ENTRIES`` of 16, with scan flops swapped in after the floorplan.
Timing was within 9 ps of 1.2 ns, but the placed bank had 17,262 standard cells and 1,460 taps, well below the 22,000 cells that the partition is planned for.

The synthesized bank had 16,718 cells at 16 entries.
We synthesized it again at 24 and 32 entries, and got 19,125 and 21,888 cells.
At 32 entries the bank comes nearest 22,000, so ``MSHR_ENTRIES`` was set to 32 (commit b78d454), and run P2 placed that netlist.

The first report of this netlist also showed ``scan_en`` failing by 297 ps into the scan enable pins, through a chain of about 40 buffers that repair had built.
The flow SDC leaves ``scan_en`` free, so that shift paths get hold repair, and a maximum fanout for repair (24 in the bank) removed the chain.

Not run: clock tree, routing, hold.
