place-1: first placement of the full netlist
=============================================

The first synthesis of the full RTL with 12 lanes gave 46,730 cells, 7,592 of them flops, and
0.861 mm2 of standard cells with scan flops. The floorplan stage sized the core at 56% and 1.6:1,
which gave 2,243 by 1,402 um against the plan's 2,085 by 1,300 um.

The netlist was placed through detailed placement with scan flops swapped in, eight chains
stitched and repair_design run, but with no timing repair and ideal clocks.

=========================  ==================
figure                     value
=========================  ==================
placed cells               52,801
utilization                57.5%
setup WNS, slow            +0.116 ns, TNS 0
hold WNS, fast             -0.275 ns
hold WNS, slow             -0.665 ns
global route estimate      14,598 over, 0 after rip-up
=========================  ==================

The placed timing figure of -0.43 ns was met with margin. The three worst setup paths were
``fe_valid`` into the ``fe_ready`` register (+0.12 ns), ``rep_ready`` into the report queue's slots
(+0.39 ns), and the magnitude fold into the first rotation in the slices (+0.63 ns). The report
queue was rebuilt as a ring of words before the next run, so that ``rep_ready`` loads only pointers.

All 122 hold misses were SRAM ``A_DIN`` and ``A_ADDR`` pins. The SRAM's own hold time is largest at
the slow corner, so they are worst there. The early SRAM clock branch and delay cells are the fix,
and they wait for the clock tree.

Not checked in this run: shift-mode timing (timed once by hand), and the reset tree, which reached
the flops through about 43 buffers in series in shift mode.
