Scan enable timed in the shift mode
===================================

Release 1.1 held ``scan_en`` at 1 in ``shift.sdc``, so its switch between shift and capture was timed
neither in the block nor in the models. We made it an input of the shift mode with the scan ports'
budget (10 ns outside, 0 ns minimum) against the mean arrival of each clock, and left ``test_mode`` a
constant, since the tester holds it through shift and capture. The capture paths are then timed with
``test_mode`` high as well. The flow already loads the shift mode from the clock tree on, so its hold
repair sees the tree's leaves.

A first version kept the ``clk`` budget off the ``pclk`` flops and the reverse, with two false paths
through the port. The sign-off's constraint check (run ``signoff-se1``, on scan-en-5) failed them as
crossings without a bound::

    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk to pclk: no bound on the paths to u_apb_regs/clean_q$_DFFE_PP0P_/SCE,
            u_apb_regs/clear_delay_q[0]$_DFF_P_/SCE and 133 more; pclk to clk: no bound on the paths to
            gen_image[0].u_ring/block_last[1]$_DFF_PP0_/SCE, ... and 6041 more
    FAIL  sdc          22 of 23 items passed
            fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns

A bound by ``set_max_delay`` cannot serve here, because the 10 ns input delay alone exceeds the
longest bound the specification allows (8.695 ns). Both budgets are therefore timed at every scan
flop, which costs hold buffers at the leaves of the ``clk`` flops, whose clock arrives up to 1 ns
after the mean arrival of ``pclk``. The sign-off configuration now gives ``scan_en`` its budget.

Scan enable tree
----------------

The tree is built at placement (``flow/8_repair.tcl``): the port buffer, then four levels at a fanout
of 8, 886 cells in all. On the release 1.1 layout it had become 1,145 cells and 16 levels of
``sg13g2_buf_1`` and inverter pairs by the end. The setup repair after the clock tree sizes every
cell where paths meet for area, and it rebuilt this tree as well, because nothing on it was near a
limit. With ``scan_en`` timed the tree was still rebuilt (run scan-en-1, 21 levels), though it met
its timing. Its 114 inner nets are now kept as built (``set_dont_touch`` on the nets only), so later
repairs can still size its buffers and buffer its leaf nets.

The runs, each from placement on:

========================================================  =====================  ==============================
run                                                       scan enable tree       first global route
========================================================  =====================  ==============================
scan-en-1: both budgets at every flop, tree left alone    1,145 cells, 21 deep   no overflow
scan-en-2: each budget at its own flops, tree kept        967 cells, 7 deep      2 tracks over, 2 edges
scan-en-3: only the tree's inner nets kept                964 cells, 7 deep      1 track over at (280.8, 806.4)
scan-en-4: the router's rounds given, early end off       as above               1 track over after 17 rounds
scan-en-5: corridor edges past the nearest strap          1,091 cells, 7 deep    no overflow
scan-en-6: both budgets at every flop again               1,290 cells, 8 deep    1 track over at (1080.0, 604.8)
scan-en-7: repairs see the ``test_mode`` tree             1,289 cells, 8 deep    1 track over, as scan-en-6
========================================================  =====================  ==============================

Keeping the buffers as well as the inner nets (scan-en-2) held the leaves at their placement sizes,
which the repairs could not then adjust, so only the nets are kept from scan-en-3 on.

The edge that overflowed first lies at the west mouth of the row channel between T0 and T1, between
the west corridor and the channel's first tile (capacity 25, usage 26). The TopMetal1 strap at x
292.74 um stands 4.7 um inside the channel, and its four-cut rail via stacks at every row take
horizontal tracks on Metal3 and Metal5 exactly where the channel's nets turn in from the corridor.
The tile was at its limit on the release layout too, so any change in the repairs tipped it. Every
corridor edge that faces the row channels now moves past a strap that reaches within one router tile
of it, so no rail via stack stands in a channel's mouth. The corridors became 248.00 to 294.74 um,
1,065.74 to 1,169.74 um and 1,940.74 to 1,984.00 um. Giving the router its 50 rounds explicitly did
not help and was dropped, and the layout without it is the same DEF byte for byte.

The last run, with the hold buffers of the second budget, ended one track over at the bottom of the
central channel (capacity 17, usage 18), again with free tracks on every edge. The over-count is
against the layer adjustments, the reserve that global routing holds back for the detailed router
(65% of Metal2, 50% of Metal3, 15% elsewhere). The stage now stops on any edge short of real tracks
or on more than 4 tracks taken from the reserve, and reports how far in it went. Scan-en-6 and -7
take 1 track, and detailed routing ends with 0 violations on both.

Slew of the test_mode tree
--------------------------

A trial sign-off of that layout (run ``signoff-se2``, on scan-en-6) failed one check::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer1436/A 2.521 ns (at most 2.507),
            gen_image[2].u_tip/u_hold_gate/u_cell/SCE 2.519 ns (at most 2.507)

All seven pins lie on the ``test_mode`` tree. Case analysis holds ``test_mode`` in both modes, so the
flow's timer gave that tree no slew, its repairs passed it by, and the area sizing after the clock
tree had shrunk it to ``sg13g2_buf_1`` and ``sg13g2_inv_1`` from the port buffer down. Release 1.1
passed the same check by a small margin. The repairs at the clock tree, global route and detailed
route now run with ``test_mode`` free and set its case analysis again after, and the electrical
check passes on the next layout (scan-en-7).

Flow figures
------------

Slow corner unless named, from ``build/flow/reports/15_fill.txt`` of release 1.1 and of the layout of
the fixed RTL (commit 09c80bc, see ``runs/bench-1.1.rst``):

==================================  ===============  ======================
figure                              release 1.1      this release
==================================  ===============  ======================
setup, functional                   +1.180 ns        +1.002 ns
hold, slow and fast                 +0.269 / +0.086  +0.147 / +0.072 ns
setup, shift                        +4.649 ns        +2.883 ns
hold, shift, fast                   +0.086 ns        +0.072 ns
scan_en setup, slow and fast        not timed        +24.756 / +27.698 ns
scan_en hold, slow and fast         not timed        +0.617 / +0.224 ns
scan enable tree                    1,145 cells      1,187 cells, 8 deep
clock trunk cells                   32               33
SRAM clock lead                     0.644 ns         0.675 ns
SRAM input hold, slow and fast      +0.279 / +0.150  +0.147 / +0.089 ns
delay cells                         99               190
cells                               44,975           44,752
utilization                         58.57%           58.54%
first global route                  0 overflow       0 tracks into the reserve
detailed route violations           0                0
==================================  ===============  ======================

The layouts between these two had a trunk of 64 cells where the tree builder makes about 32, with the
registers' mean clock 0.42 ns later, less setup slack and 0.2 mW more with the pen absent. The final
layout is back to 33. Its worst hold, +0.072 ns at the fast corner, is on a scan path into the FSK
decoder, and the SRAM inputs hold by +0.089 ns.

The shift models of that layout give ``scan_en`` a setup arc of 2.788 ns to ``clk`` and 2.468 ns to
``pclk`` at the slow corner, so the read-back needs 14.901 and 13.387 ns of the 39.74 ns allowed, and
its hold side passes with 0.790 and 0.957 ns to spare. A model whose ``scan_en`` setup arc is set to
45 ns is rejected (``test-views-check``, case ``scan_enable_enlarged``).
