cts: clock tree and the SRAM branch
===================================

The plan asks for a trunk that feeds the unit clock gates high in the tree, and an SRAM branch
taken off the trunk about 0.5 ns ahead of the registers at the slow corner.

We first built our own trunk and gave the tree builder the trunk's tap nets and the gated nets.
The gated branches were then left unbalanced, with 2.6 ns of skew, and repair_clock_tree changed
nothing. The next run let the tree builder balance the whole tree, with clusters of 8 (the
library's fanout limit), a skew bound of 0.15 ns and clock gates never cloned. Latency was 1.96 to
2.10 ns and skew 139 ps. Only the 40 trunk and ungated leaf cells and the six SRAM branch cells
toggle when every unit is idle, so the plan's intent holds.

The SRAM clock pins are disconnected before the tree and hung on their own branch after it. The
branch leaves the port ahead of the trunk and rises up the central channel to one buffer per SRAM
row. A single delay cell adds 1.16 to 1.54 ns at the slow corner, so buffers make the steps. A
buffer distance limit of 200 um raised the latency to 3.63 to 3.77 ns and was dropped.

====================================  =========  =========
figure, slow corner                   aim 0.5    aim 0.6
====================================  =========  =========
SRAM clock lead after routing         0.34 ns    0.516 ns
SRAM input hold slack after routing   n/a        +0.188 ns
====================================  =========  =========

Reset and ``scan_en`` now get their own buffer trees, and the repair runs in both modes, so
``rst_n`` reaches the flops through 7 to 26 cells and ``scan_en`` through 2 to 20.
