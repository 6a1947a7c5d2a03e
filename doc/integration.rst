Integration notes
=================

Fretwork-ASD is delivered as one flat hard macro. These notes give what the chip needs to place,
feed, time and test it.

Releases
--------

Release 1.2 is an ECO of release 1.1 that changes only the start of the check field's CRC (see
*Interface of Fretwork-ASD*). Its die, pins, supplies, clocks, port budgets, scan chains and power
are those of release 1.1, so these notes hold for both, with the figures of release 1.1's layout.
The ECO'd layout's sign-off gives the same slacks, and its power differs by under 0.01 mW. Both
releases build from one clean checkout:

- ``make final views`` builds release 1.1 in ``build/flow`` and its views in ``build/views``;
- ``make eco eco-views`` then builds release 1.2 from release 1.1's final database, in
  ``build/eco/build/flow``, and its views in ``build/eco/build/views``;
- ``make spares spare-views`` then builds release 1.3 from release 1.2's final database, in
  ``build/eco/spares/flow``, and its views in ``build/eco/spares/views``;
- ``make metal metal-views`` then builds release 1.4 from release 1.3's final database, in
  ``build/metal/build/flow``, and its views in ``build/metal/build/views``;
- ``make signoff-all`` runs the sign-off of each release, each with its own checks, releases 2.0
  to 2.3, 1.5 and 1.6 included; ``make signoff`` builds what releases 2.3 and 1.6 need and signs
  off both (see *Releases 1.6 and 2.3*).

The text views of release 1.1 are in ``views/``, those of release 1.2 in ``views-1.2/``, those of
release 1.3 in ``views-1.3/`` and those of release 1.4 in ``views-1.4/``. The slow models of 1.1 and 1.2 differ by 2.3 ps at most, at
``rep_ready``, which enters the report queue beside the new cone.

Release 1.3 adds spare cells and fill to release 1.2 (see *Spare cells* and *Fill and density*).
Its function, pins, outline, placement of every other cell and clock tree are those of release
1.2, and no wire of release 1.2 moved.

Release 1.3.1 is release 1.3 with its fill drawn again, which mends one Metal5 fill spacing fault.
Only the fill in its GDS differs from release 1.3.

Release 1.4 adds ``STATUS[16] CHECK_ERROR`` and ``ID[19:16] REVISION`` (see *Interface of
Fretwork-ASD*) by wiring spare cells of release 1.3 in the metal layers (see *Metal masks of release
1.4*). Software tells the releases apart by ``ID.REVISION``, which reads 1 from release 1.4 on and 0
before. Its pins, outline, placement, base layers and clock tree are those of release 1.3.

Release 2.0 is a 135 MHz speed grade of release 1.4 with the same function and registers, laid out
anew in the same die and with the same pins and supply straps (see *Speed grade of release 2.0*).
It reads ``ID.REVISION`` 1, as release 1.4 does. ``make grade grade-views`` builds it in
``build/grade/build/flow`` (the layout) and ``build/grade/spares/flow`` (with spares and fill), and
its views in ``build/grade/spares/views``. Its text views are in ``views-2.0/``.

Views
-----

``make views`` writes the hand-off set into ``build/views`` from the routed layout, and ``make
views-check`` reads it back. The text views of the release (LEF, Liberty, arrivals, SDC and the
power results) are also kept in ``views/`` in the repository, with checksums of the two netlists,
and the sign-off compares them with the views that it builds (see ``views/README.rst``).

=====================  ===========================  ============================================================
view                   file                         rests on
=====================  ===========================  ============================================================
GDS                    ``fretwork.gds``             the final DEF merged with the kit's cell and SRAM layouts
LEF                    ``fretwork.lef``             the routed database
Liberty, slow          ``fretwork_slow.lib``        the routed database, the SPEF and the functional constraints
Liberty, typical       ``fretwork_typ.lib``         as the slow view, an estimate
Liberty, fast          ``fretwork_fast.lib``        as the slow view, an estimate
shift, slow            ``fretwork_shift_slow.lib``  as the slow view, with the shift constraints
shift, fast            ``fretwork_shift_fast.lib``  as the shift slow view, an estimate
mean clock arrival     ``*_arrival.txt``            the session that wrote the model of the same name
netlist                ``fretwork.v``               the routed database, without supply pins and fill cells
netlist with supplies  ``fretwork_power.v``         the routed database, with supply pins and fill cells
SPEF                   ``fretwork.spef``            the router's extraction with the kit's one set of rules
DEF                    ``fretwork.def``             the routed database, for an extraction of the chip's own
SDC                    ``constraints/``             ``func.sdc`` and ``shift.sdc`` with every file they source
=====================  ===========================  ============================================================

The kit has one set of extraction rules, so the block is extracted once and all three timing models
time the same wires. The typical and fast models of both modes are therefore estimates. The sign-off command
extracts each corner itself, so the block's signed-off slacks do not rest on this SPEF.

=======  ==============  ==============  ============================
model    cells           SRAMs           parasitics
=======  ==============  ==============  ============================
slow     1.08 V, 125 C   1.08 V, 125 C   ``fretwork.spef``
typical  1.20 V, 25 C    1.20 V, 25 C    the same, so an estimate
fast     1.32 V, -40 C   1.32 V, -55 C   the same, so an estimate
=======  ==============  ==============  ============================

What the timing models hold:

- Each model is written in a router session with only its own corner loaded. With several corners
  loaded, a fast view takes the slow clock-to-output and hides hold misses at the chip.
- They are written from a build copy of the constraints of their mode without
  ``set_driving_cell``, because the slow library's buffer would otherwise be counted into every arc
  at every corner.
- Setup and hold arcs include the block's 5% derates and no clock uncertainty. Clock-to-output arcs
  and the clock tree delays carry no derate, so the chip's own derates and uncertainty apply on top.
- The functional models give ``scan_in`` no arcs. ``scan_out`` has clock-to-output arcs, because
  the model leaves out the false path to it, and the chip can ignore them in functional mode.
- The shift models (``fretwork_shift_*.lib``, slow and fast, cell ``fretwork`` as in the functional
  ones) are written with ``shift.sdc`` at 25 MHz. They give ``scan_in`` setup and hold arcs and
  ``scan_out`` clock-to-output arcs, so the chip can time its scan ports through the block by
  loading them in place of the functional models in its shift mode. There is no typical shift
  model.
- The shift models give ``scan_en`` setup and hold arcs to ``clk`` and to ``pclk``, each for the
  scan flops of its own clock. The block times ``scan_en`` in shift mode against its budget (10 ns
  outside, 0 ns minimum, from each clock's mean arrival), so the switch between shift and capture is
  covered by the block and by the models. ``test_mode`` has no arcs, because both modes hold it by
  case analysis, and the functional models give ``scan_en`` none either.
- ``rst_n`` and ``presetn`` each have setup arcs to ``clk`` and ``pclk``. They stand for the wire
  bound of one ``clk`` period in the constraints. The shift models from releases 1.5 and 2.2 on give
  them no arcs, since both resets are held high in that mode.
- Each clock pin carries the earliest and latest clock tree delay to the registers, which the chip
  needs to balance its own tree to the block:

======  ===================  ===================  ===================
clock   slow                 typical              fast
======  ===================  ===================  ===================
clk     1.436 to 2.230 ns    0.915 to 1.444 ns    0.618 to 0.978 ns
pclk    0.818 to 0.935 ns    0.541 to 0.609 ns    0.368 to 0.419 ns
======  ===================  ===================  ===================

These are read from the models of the routed layout of release 1.1 at 0.15 ns input slew, and the
typical and fast figures are estimates.

Every port budget counts from the mean clock arrival at the block's registers, which lies inside
the range above and which no Liberty group carries. Each model session therefore writes it beside
its model (``fretwork_slow_arrival.txt`` and so on), at 0.15 ns clock slew. The chip should align
the clocks of its own registers at the block's ports to this arrival. The shift models give the
same figures as the functional ones.

======  =========  =========  =========
clock   slow       typical    fast
======  =========  =========  =========
clk     1.871 ns   1.214 ns   0.826 ns
pclk    0.813 ns   0.532 ns   0.363 ns
======  =========  =========  =========

The hand-off constraints are self-contained. The project's port files take their clock options from
the sign-off command's SDC procedures, and ``make views`` writes them out in a router session that loads both
modes with ideal clocks, where they give ``-clock clk`` or ``-clock pclk``. So every budget
reads as a plain ``set_input_delay`` or ``set_output_delay`` with ``-clock``, ``-max`` or ``-min`` and
the delay, and no file sources anything outside ``constraints/``. At a timing model with ideal
clocks, OpenROAD takes the model's own clock tree as ideal too, so these delays then count from the
registers' clock edge. A chip with propagated clocks gets the same reference by aligning its clocks
to the mean arrival above. ``crossings.sdc`` names pins inside the block, which match nothing at
the model and only warn there, and serves flat timing.

``make views-check`` reads each view once in an open tool:

- every file of ``constraints/``, which must name no path and source only files of the same folder;
- the LEF and the slow model of each mode in OpenROAD, at a generated top that holds one instance
  of the block with every signal pin wired to a top port, with ``func.sdc`` or ``shift.sdc`` loaded
  whole while every ``source`` is held inside the views folder, timed on the paths from ``fe_valid``
  and ``paddr`` and to ``rep_valid`` and ``pready`` (functional), and from ``scan_in`` and to
  ``scan_out`` of chains 0 and 7 (shift);
- each mode's port arcs against its port budgets (see *Clocks and resets*), setup at the slow model
  and hold at the fast one, and the fast (and typical) models' clock-to-output against the slow
  one (the fast at most 0.8 of the slow);
- the GDS in KLayout, its top cell and extent against the LEF's ``SIZE``;
- the ports of both netlists against the LEF's pins, by name, direction and width.

``make test-views-check`` shows each part failing on a bad view made from a rule in
``tests/cases``.

Outline and pins
----------------

The die of release 1.1 is 2,229.12 by 1,375.44 um with its origin at zero, and the core inside the
30 um margin is 2,169.12 by 1,315.44 um. The LEF's ``SIZE`` and the extent of the GDS cell
``fretwork`` are the die. The pins below are read from the routed DEF of release 1.1.

==========================  =====  ======  =====================================
pins                        edge   layer   position (um)
==========================  =====  ======  =====================================
``clk``, ``rst_n``          south  Metal2  x 1,114.6 and 1,120.8
``fe_*``                    south  Metal2  x 965 to 1,254
``rep_*``                   north  Metal2  x 2,023 to 2,162, east of the SRAMs
APB, ``pclk``, ``presetn``  north  Metal2  x 11 to 248, west of the SRAMs
``scan_in``, ``scan_out``   west   Metal3  y 110 to 1,266 (see *Test*)
``test_mode``               west   Metal3  y 553.6
``scan_en``                 west   Metal3  y 1.7
==========================  =====  ======  =====================================

Every signal pin is a rectangle of 0.2 by 0.72 um at the die edge, and the east edge has none. The
abstract blocks Metal1 to TopMetal1 over the whole die, so the chip reaches the pins from outside
and crosses the block on TopMetal2 only. Each pin carries its antenna areas in the LEF.

Supplies
--------

The block's supply pins are the TopMetal1 straps, 4 um wide, running north and south. VDD and VSS
alternate every 25 um, so each net has a strap every 50 um. Metal1 rails meet every strap through
via stacks of four cuts a level, and Metal5 straps at a 40 um pitch cross the SRAMs' Metal4 supply
pins. A ring of Metal5 and TopMetal1 lies in the 30 um margin. Signals use Metal1 to Metal5 only,
and TopMetal2 is left to the chip.

The static drop limit of 3% per rail was computed with the chip's TopMetal2 straps as the feed
points. We assumed that the chip runs TopMetal2 straps east and west over the block at a pitch of
200 um for each net, VDD and VSS 100 um apart, and that each crossing with a TopMetal1 strap of the
same net is a via stack. ``scripts/feed_points.py`` turns that assumption into the feed points that
the sign-off reads (``signoff/feed_points.toml``). The limit is shared with the chip level, whose
own drop adds to ours. On the layout of release 1.1 the sign-off (run ``closure-1.1b``)
gives a worst drop of 0.101% (1.09 mV, VDD) and 0.078% (0.84 mV, VSS) at the assumed 200 um pitch.

A coarser chip grid feeds each TopMetal1 strap at fewer points, so the current runs further along
the straps. We ran the sign-off's drop check alone with other pitches of the assumed TopMetal2
straps (``--pitch`` of the script). This was done on the layout of release 1.0 and has not been
repeated for release 1.1, so the figures below are those of release 1.0's layout:

=====================  ==============  ========================
TopMetal2 pitch        feed points     worst drop per rail
=====================  ==============  ========================
200 um (as assumed)    315 a net       0.067% (0.72 mV)
600 um                 90 a net        0.154% (1.66 mV)
1,200 um               45 a net        0.300% (3.25 mV)
=====================  ==============  ========================

The drop grows about in proportion to the pitch, and even one TopMetal2 strap a net across the
block stayed at a tenth of the limit, so the chip's grid is free to be coarse over the block as
long as every TopMetal1 strap is reached.

Power
-----

Power is given at the slow corner (1.08 V, 125 C) on the routed netlist of release 1.1 with its
extracted wires and propagated clocks, each run in its own window of the testbench
(``make power-targets``). The sign-off runs on the same build.

==============  =============  ==========  =========  ==========  ==================
run             window (ns)    cells (mW)  SRAMs      of full     flops behind gates
                                           (mW)       load
==============  =============  ==========  =========  ==========  ==================
full load       875-167631     19.431      3.056      100%        99.6%
pen absent      1311-175231    0.843       0.016      4.3%        99.6%
quarter rate    875-298140     6.273       0.287      32.3%       99.6%
==============  =============  ==========  =========  ==========  ==================

The ratios divide the cells' power, as the power targets do. At full load the cells' 19.431 mW are
4.739 mW of clock tree and gates, 8.486 mW of registers and 6.206 mW of other logic, and 0.044 mW
of it is leakage. With the pen absent all 224 clock gates stay shut, and only the clock trunk and
the SRAM clock branch toggle.

The sign-off command (run ``closure-1.1b``) gives 27.11 mW for full load on this layout, 3.06 mW
of it in the SRAMs. Its figure is higher because its engine counts the flops' default internal-power table
on top of their state-dependent ones, and because it extracts the slow corner at max RC. On the
layout where we traced it (run record *power-basis*), these added about 4.6 mW and 0.3 mW. The
chip's power budget can take the sign-off's figure as a bound.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``pclk`` (50 MHz) are asynchronous. Each has its own reset, ``rst_n`` and
``presetn``, asserted asynchronously and released inside the block by a two-flop synchronizer, so
either can be released at any time. The resets need no timing at the chip level beyond a pulse of
one cycle of their own clock. Inside the block the constraints bound the wire from each reset pin
to one ``clk`` period (8.695 ns), with no hold requirement, and the models show that bound as setup
arcs.

``test_mode`` and ``scan_en`` must be held low in functional operation. The functional constraints
set both to zero, and nothing is timed at 115 MHz with either high.

The port budgets are counted from the mean clock arrival at the block's registers. The outside
minimum is 0 ns on every port, so data may change right at that arrival.

=======================  ==============================
ports                    outside the block
=======================  ==============================
``fe_*``                 3.5 ns, both ways
``rep_*``                4.3 ns, both ways
APB                      10 ns, both ways
``scan_*`` (shift)       10 ns, both ways
=======================  ==============================

The read-back holds the models to these budgets, counting from the mean clock arrival (see
*Views*), which must lie inside each model's own clock tree delays:

- Setup, slow model: for an input, the setup arc plus the mean arrival plus the outside maximum,
  and for an output, the clock-to-output arc with the 5% late derate less the mean arrival plus
  the outside maximum, must fit in the period less the setup uncertainty of 0.26 ns.
- Hold, fast model: for an input, the hold arc less the mean arrival plus the hold uncertainty of
  0.05 ns, and for an output, the mean arrival plus the hold uncertainty less the clock-to-output
  arc with the 5% early derate, must not exceed the outside minimum.

Arcs are read at 0.15 ns input slew and at the constraints' output loads (20 fF, 10 fF on
``fe_ready``). A chip load below these makes the outputs faster and leaves less hold margin. On the
layout of release 1.1, with the earliest tree delay in place of the mean, the hold of ``fe_valid``
would miss by 0.107 ns at the fast corner, although it holds by 0.206 ns from the mean.

Crosstalk
---------

The block is neither repaired nor analysed for crosstalk. The layout repair turns the router's noise
cures off for every net, and with them off the router also drops the cures that it would otherwise
make on reset nets, on inputs of hard blocks and on wires over hard blocks. So the reset trees, the
SRAM inputs in the channels beside the SRAM columns and the wires over the SRAMs have no noise
repair, and neither the flow's timing nor the sign-off analyses crosstalk noise or delay. No limit
of the block asks for it. A chip that needs the check must run it on the block's DEF or SPEF with
its own wires around the block.

Test
----

Every flop is a scan flop on one of eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
the ``pclk`` flops, so no chain mixes clocks. The stitch orders each chain by placement. The
``clk`` flops are cut into seven bands from south to north, and each band is walked as a snake.
The chain ends are not all beside their pins on the west edge (chain 6 ends at the report queue in
the north-east corner). No chain ends on a synchronizer stage. The flow writes the order of every
chain to ``build/flow/reports/chains.txt``. The routed layout of release 1.1 has 6,180 flops on the
chains below, with the pins' y positions from its DEF.

=====  =====  =====  ===============  ================
chain  clock  flops  ``scan_in`` y    ``scan_out`` y
=====  =====  =====  ===============  ================
0      clk    863    109.6            115.5
1      clk    864    273.8            279.7
2      clk    863    438.5            444.4
3      clk    864    602.7            608.6
4      clk    863    767.3            773.2
5      clk    864    931.6            937.4
6      clk    864    1,096.2          1,102.1
7      pclk   135    1,260.4          1,266.3
=====  =====  =====  ===============  ================

In test, ``test_mode`` is high and both clocks run at 25 MHz (40 ns). ``scan_en`` high shifts the
chains and low captures. ``test_mode`` opens every clock gate and takes both resets past their
synchronizers, so ``rst_n`` and ``presetn`` reach the flops directly and must be held high while
shifting. From releases 1.5 and 2.2 on they must stay high through every capture too. Their shift
constraints hold both resets high, so no reset path is timed in that mode, and the scan patterns
must constrain both resets to 1. The path from the reset ports through the test bypass is then not
tested by the patterns. The scan ports and ``scan_en`` have 10 ns outside both ways, counted from the mean arrival
of the chain's or the flop's own clock. In functional mode ``scan_in`` is unused and ``scan_out``
shows the last flop of each chain.

The shift constraints time shift and capture together, because ``scan_en`` is an input there. It
reaches the scan flops through a buffer tree built at placement (port buffer, then four levels of
``sg13g2_buf_8`` to ``sg13g2_buf_2`` at a fanout of 8), which later repairs only size and buffer at
its leaves: 1,187 cells and 8 deep on the routed layout, with the hold buffers that the ``pclk``
budget asks for at the ``clk`` flops. No test patterns have been generated for
the block. ``make scan-flush`` shifts a
pattern through all eight chains of the routed netlist in the simulator. The SRAMs are not on the
chains. Their BIST ports are tied off inside the block, and their ``A_DLY`` pins are tied high.

Spare cells
-----------

Release 1.3 carries 48 groups of spare cells in its base layers, so that a later fix can be made in
the metal layers alone. Each group holds 16 spares and 5 tie cells:

=========================  ==================================================================
cells                      use
=========================  ==================================================================
``inv_1``, ``inv_4``       inverters; a spare inverter's output is also the group's logic 1
``buf_2``, ``buf_8``       buffers
``nand2_1``, ``nor2_1``,   simple gates
``nand3_1``
``a21oi_1``, ``a22oi_1``,  complex gates, the design's most used
``o21ai_1``
``xor2_1``, ``xnor2_1``    parity and arithmetic
``mux2_1``                 select
``sdfrbpq_1``              scan flop with reset, held in reset by its tie
``slgcp_1``                clock gate with test enable
``dlygate4sd3_1``          hold delay
``tielo`` (5)              tie every spare input low, at most 8 inputs each
=========================  ==================================================================

Every spare input is tied low and every output is open, so each spare has a fixed state and drives
no used net. The spare flop's clock, data, scan pins and reset are tied low: it is off the clock tree
and out of the scan chains, and reads 0 from power-up. The groups sit at the centres of 48 clusters
of the block's flops, denser in the lanes and the solver, so every flop has a group within 252 um
(Manhattan), 91 um on average. Spares and ties are dont_touch in the database.

.. image:: spares.png
   :alt: the 48 spare groups alone, with the SRAMs, over the die

The spare map, ``views-1.3/spare_map.tsv``, gives every spare and tie cell with its master, group,
place in um, orientation and the tie net of each input. It is generated from the final DEF by
``scripts/spare_map.py``. Release 1.4 uses ten of the spares, listed with their pins and nets in
``views-1.4/spare_map.tsv`` and in the wiring table ``eco/1.4/wiring.tsv``. The other 758 spares
and every tie cell are as in release 1.3.

A metal-only fix that uses spares changes Metal1 to Metal5 and the vias, and nothing else:

- cut the spare's inputs from their tie net and wire them and its output to the used nets, with the
  database's placement and base layers unchanged (the sign-off's frozen ``base_layers``);
- for a spare flop, move its clock pin to a leaf of the clock tree and its reset to the domain's
  synchronized reset, and its scan pins into a chain or to the scan enable's inactive level;
- stream the database again, clear and refill the metal fill around the changed nets with
  ``scripts/fill.py draw --fill-from fill.gds --nets FILE --def final.def --def start.def``, so that
  the places where the nets ran before are refilled too, and merge the new fill; its Activ layer
  must keep its checksum, since the base layers do not change;
- rebuild the netlists, SPEF, timing models, LEF (unchanged but for its date) and power results.

Metal masks of release 1.4
--------------------------

Release 1.4 differs from release 1.3.1 in the masks below and in no other. The project's GDS
comparison (``make metal-checks``, ``scripts/gds_compare.py``) takes an XOR of the two filled GDS
files on every layer and datatype, and fails on a difference outside this list.

===================  ==========================================================================
layer                change
===================  ==========================================================================
Metal1               pin access of the used spares and the rewired pins, and fill around them
Via1, Via2, Via3     vias of the 31 changed nets
Metal2, Metal3       the changed nets' wires, the flag's 1.9 mm run on Metal3, and fill around
                     them
Metal4               the changed nets' wires, and fill around them
===================  ==========================================================================

Every base layer (Activ with its fill, GatPoly, wells, implants, Cont), Via4, Metal5 with its fill,
TopVia1, TopMetal1 with its fill, TopVia2 and TopMetal2 are unchanged. The LEF and the pins are
those of release 1.3, and the timing models and power results were built again (``views-1.4/``):
the largest change is the setup requirement of ``paddr`` at ``pclk``, up to 0.112 ns more at the
slow corner (``paddr[2]``) and 0.051 ns at the fast one, since the ``ID`` decode now also reaches
read-data bit 16 through two more gates. The slow model's ``pclk`` arrival moved by 1 ps.

Fill and density
----------------

Release 1.3's GDS holds Activ and metal fill on every layer that the block owns, drawn by
``scripts/fill.py`` as a layout of its own and merged into the block's top cell. The fill keeps 1 um
clear of the die edge. The chip's fill must leave the block alone and may abut it. TopMetal2 carries
nothing of the block and is the chip's to fill. Releases 1.1 and 1.2 have no Activ, GatPoly or metal
fill, and their figures are those of the first column below.

The kit's density deck on release 1.3's GDS (``make spare-fill-density``), global density in percent
with the range of the fifteen 800 um windows:

==========  ====================  ====================  ====================
layer       without fill          release 1.3           kit's limits
==========  ====================  ====================  ====================
Activ       30.21 (28.6 to 33.5)  37.03 (35.7 to 38.5)  35 to 55; 25 to 65
GatPoly     20.98                 20.98, no fill drawn  at least 15
Metal1      26.38 (24.7 to 31.8)  46.07 (40.9 to 48.8)  35 to 60; 25 to 75
Metal2      15.89 (11.1 to 27.4)  38.78 (31.9 to 41.7)  35 to 60; 25 to 75
Metal3      18.98 (13.7 to 31.5)  40.97 (33.4 to 45.2)  35 to 60; 25 to 75
Metal4      17.21 (10.4 to 33.3)  46.07 (43.8 to 48.1)  35 to 60; 25 to 75
Metal5      8.05 (6.1 to 11.4)    45.53 (39.8 to 50.6)  35 to 60; 25 to 75
TopMetal1   16.17 (15.7 to 16.8)  38.84 (38.0 to 40.5)  25 to 70
TopMetal2   0                     0                     the chip's
==========  ====================  ====================  ====================

Every rule passes on the block alone but TopMetal2's minimum. In release 1.3 the kit's extra DRC
rules found one spot where two Metal5 fill shapes stood 0.41 um apart corner to corner at (285.3,
1181.3) um, under the 0.42 um of M5Fil.b. Release 1.3.1 draws the fill again without it, which takes
out that one shape and moves no figure above, and its GDS passes the extra rules. Release 1.4 keeps
that fill outside the few places that it refills. The global figures are the block's own share, and
the chip judges them over the whole die. The sign-off's extraction, and so the SPEF and
the timing models, does not see the fill. Extracted with the metal fill as grounded shapes, which
overstates its effect, the worst setup slack falls from +1.002 to +0.872 ns at the slow corner and
hold stays met (+0.085 ns at the fast corner).

Speed grade of release 2.0
--------------------------

Release 2.0 takes release 1.4's place in the chip at a core clock of up to 135 MHz (7.407 ns at the
slow corner). It is laid out anew, so its cells, wires, clock tree, spares and fill are its own, and
every mask but TopVia1, TopMetal1, TopVia2 and TopMetal2 differs from release 1.4's.

What stays:

- the die of 2,229.12 by 1,375.44 um and the abstract's outline;
- every signal pin on the same layer, with the same rectangle and in the same order: the grade's pin
  stage places each pin from release 1.4's abstract, and the sign-off's frozen check holds ports,
  pins, pin order and outline to release 1.4's final DEF. The two abstracts (``views-1.4`` and
  ``views-2.0``) have the same 237 pins in the same order, with the same port layers and rectangles,
  the supply pins included. Only the pins' antenna figures differ, since the wiring behind each pin
  is new, so the chip's antenna check must read release 2.0's abstract;
- the supply ring and straps, with TopMetal1 and TopVia1 unchanged (the same frozen check), so the
  chip's TopMetal2 straps and feed points stay where they are;
- the function, the registers, the reset values, the scan chains' number and ports, and the APB and
  stream protocols.

What changes:

- the timing models and constraints (``views-2.0/``): the core clock at 7.407 ns, and the four
  crossing bounds and the two reset bounds at 7.407 ns. The port budgets stay those of release 1.4
  in ns, so the chip's side of ``fe_*`` and ``rep_*`` keeps the same outside times against a shorter
  period;
- power at 135 MHz: 22.58 mW at full load against 19.43 mW (+16.2%) and 1.04 mW with the pen absent,
  in our own figures at the slow corner. The sign-off's engine gives 31.55 mW for the workload
  (27.11 mW in release 1.4), and the static drop is 0.081% (0.88 mV);
- the GDS, the netlists and the SPEF, which ``make grade-views`` builds, and the spare map
  (``views-2.0/spare_map.tsv``), whose groups stand at other places than release 1.4's;
- the scan chains' order, which follows the grade's placement (the chain report in the build).

Release 2.1 in release 2.0's place
----------------------------------

Release 2.1 replaces release 2.0 as the 135 MHz block. It is the same grade laid out again, with the
flow's timing on the sign-off's parasitic corners and its repairs run against its own metal fill, so
that the block as it will be built, fill in, meets 7.407 ns at every corner. ``make grade21
grade21-views`` builds it in ``build/grade21/build/flow`` (the layout) and ``build/grade21/spares/flow``
(with spares and fill), and its views in ``build/grade21/spares/views``. Its text views are in
``views-2.1/``.

What stays against releases 1.4 and 2.0:

- the die, the outline, the supply ring and straps (TopVia1 and TopMetal1, held by the sign-off's
  frozen check to release 1.4's final DEF), so the chip's TopMetal2 straps and feed points stay;
- every signal and supply pin: ``make grade21-pins`` finds the same 237 pins in the same order, on the
  same layers and with the same rectangles, in the abstracts of releases 1.4, 2.0 and 2.1. Only the
  pins' antenna figures differ, since the wiring behind each pin is new, so the chip's antenna check
  must read release 2.1's abstract;
- the function, registers, reset values, scan ports, the constraints (``views-2.1/constraints``, the
  same core clock of 7.407 ns, crossing and reset bounds and port budgets as release 2.0) and the
  spare groups' number and kinds.

What changes against release 2.0:

- the timing models (``views-2.1/``). They are written from the sign-off's extraction, as before, but
  the layout under them now keeps its margin with the fill in: the worst setup slack without fill is
  +0.371 ns at the slow corner in the flow (release 2.0: +0.204 ns), and the sign-off's own figure is
  in the release notes;
- cells, wires, clock tree, spare places (``views-2.1/spare_map.tsv``) and fill, and so every mask but
  TopVia1, TopMetal1, TopVia2 and TopMetal2;
- power, in our own figures at the slow corner: 22.670 mW at full load (release 2.0: 22.58 mW),
  0.979 mW with the pen absent and 7.331 mW at quarter rate.

Timing with fill. The sign-off reads the DEF, which holds no fill. Extracted with the final fill as
grounded shapes, which overstates its load, on the sign-off's extraction and corner factors, the
routed layout keeps (flow, run ``layout-2.1b``):

==============  ==========  ==========  ==========  ==========
corner, mode    setup       setup       hold        hold
                no fill     fill        no fill     fill
==============  ==========  ==========  ==========  ==========
slow, func      +0.371      +0.297      +0.163      +0.156
fast, func      +2.220      +2.199      +0.075      +0.081
typical, func   --          +1.843      --          +0.120
slow, shift     +2.802      +2.504      +0.163      +0.156
fast, shift     +5.530      +5.430      +0.075      +0.081
typical, shift  --          +4.373      --          +0.120
==============  ==========  ==========  ==========  ==========

The typical corner is timed with fill only. Where the fill raises a hold slack, the figure without
fill is the one that counts, since grounded fill is no bound on hold.

Releases 1.6 and 2.3
--------------------

Release 2.3 is the 135 MHz block and release 1.6 the 115 MHz block. They replace releases 2.2 and
1.5, and through them 2.1 and 1.4, and keep ``COMMIT.PENDING`` at 1 through the automatic reload
(see *Fretwork-ASD release notes*). They share one layout: ``make grade23 grade23-views`` builds
release 2.3 in ``build/grade23/build/flow`` (the layout) and ``build/grade23/spares/flow`` (with
spares and fill), and ``make block16 block16-views`` builds release 1.6's spares and fill on that
layout in ``build/block16/spares/flow``, with the same final DEF and GDS. Each has its own views
(``views-2.3/``, ``views-1.6/``), written with its own constraints.

What stays against releases 1.4, 2.1 and 2.2:

- the die, the outline, the supply ring and straps, held by the sign-off's frozen check to release
  1.4's final DEF, and every signal and supply pin (``make grade23-pins``, ``make block16-pins``);
  the pins' antenna figures are new, so the chip's antenna check must read the new abstract;
- the function, registers, reset values, scan ports and functional constraints, at 7.407 ns for
  release 2.3 and at 8.695 ns for release 1.6, apart from ``PENDING`` in the cases that the release
  notes name.

What changes:

- against releases 1.4 and 2.1, ``rst_n`` and ``presetn`` must be held high through every shift and
  capture (see *Test*), and the shift models give them no arcs;
- the cells, wires, clock tree, spare places (``spare_map.tsv``) and fill, and so every mask but
  TopVia1, TopMetal1, TopVia2 and TopMetal2, against every earlier release;
- power, in our own figures at the slow corner: 22.703 mW at full load for release 2.3 (release
  2.2: 22.774 mW), 1.284 mW with the pen absent (release 2.2: 0.958 mW) and 7.574 mW at quarter
  rate; 19.354, 1.107 and 6.465 mW for release 1.6. The clock tree's trunk above the unit gates has
  74 buffers against release 2.2's 39, which is most of the difference with the pen absent. Release
  1.6 is the faster netlist run at the slower clock.
