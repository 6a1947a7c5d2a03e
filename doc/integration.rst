Integration notes
=================

Fretwork-ASD is delivered as one flat hard macro. These notes give what the chip needs to place,
feed, time and test it.

Views
-----

``make views`` writes the hand-off set into ``build/views``:

==================  ================================================================
view                contents
==================  ================================================================
GDS                 the merged layout, cells and SRAMs included
LEF                 abstract with pins, obstructions and the supply straps as pins
Liberty             timing views at the slow, typical and fast corners
netlist             the routed Verilog netlist, with and without supply pins
SPEF                extracted parasitics of the routed block
SDC                 the functional and shift constraints
==================  ================================================================

Each Liberty view is written in a session with only its own corner loaded. The platform has one
set of extraction rules, so all three views rest on one SPEF, and the typical and fast views are
estimates.

Outline and pins
----------------

The die is about 2,303 by 1,462 um. Its origin in the DEF and the abstract is at (0.24, 0.24) um,
not at zero. The front-end bus and the clock and core reset are on the south edge, near the centre,
so the front end can abut the block there. The report stream is on the north edge east of the SRAMs,
and the APB port and ``pclk`` are on the north edge west of them. Scan and test pins are on the
west edge. Signal pins are on Metal2 (north and south) and Metal3 (east and west).

Supplies
--------

The block's supply pins are the TopMetal1 straps, 4 um wide, running north and south. VDD and VSS
alternate every 25 um, so each net has a strap every 50 um. Signals use Metal1 to Metal5 only, and
TopMetal2 is left to the chip.

The static drop limit of 3% per rail was computed with the chip's TopMetal2 straps as the feed
points. We assumed that the chip runs TopMetal2 straps east and west over the block at a pitch of
200 um for each net, VDD and VSS 100 um apart, and that each crossing with a TopMetal1 strap of the
same net is a via stack. ``scripts/feed_points.py`` turns that assumption into the feed points that
the sign-off reads (``signoff/feed_points.toml``). A chip grid with a coarser pitch must recompute
the drop. The limit is shared with the chip level, whose own drop adds to ours.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``pclk`` (50 MHz) are asynchronous. Each has its own reset, ``rst_n`` and
``presetn``, asserted asynchronously and released inside the block by a two-flop synchronizer, so
either can be released at any time. The resets need no timing at the chip level beyond a pulse of
one cycle of their own clock.

The port budgets are counted from the mean clock arrival at the block's registers:

=======================  ==============================
ports                    outside the block
=======================  ==============================
``fe_*``                 3.5 ns, both ways
``rep_*``                4.3 ns, both ways
APB                      10 ns, both ways
``scan_*`` (shift)       10 ns, both ways
=======================  ==============================

Test
----

The block has eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``), all flops on scan flops.
Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``. ``test_mode`` opens every clock gate and lets
both resets through their synchronizers. In shift, ``test_mode`` and ``scan_en`` are high and both
clocks run at 25 MHz. The SRAMs' BIST ports are tied off inside the block, and their ``A_DLY`` pins
are tied high.
