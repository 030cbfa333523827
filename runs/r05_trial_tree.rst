First trial clock tree (r05)
============================

The first tree on the placed design (r03) used a buf_16 trunk from the test mux at the inner corner to one tap in each region and the tree builder below the taps. The clock report at mode xgs and the slow corner read::

    clock: xgs slow, 19647 register and 14 macro clock pins on clk_xgs
    clock: xgs slow insertion 7.504 ns (limit 3.0) MISS
    clock: xgs slow skew 3.974 ns over all sinks (limit 0.6) MISS
    clock: xgs slow register skew 3.309 ns, registers 4.195 to 7.504 ns

SRAM clock pins arrived 0.05 to 0.67 ns before the earliest register, so four of them were also earlier than the 0.3 ns that their read paths allow. The tree builder reached up to 1,200 um from each tap with buffers about 150 um apart, and the slot registers behind their clock gates got deep trees of their own. The fix under way is a balanced structure below each tap with the gated branches treated as leaf taps. The tree is not yet accepted, so insertion and skew are open items.
