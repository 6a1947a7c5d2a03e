spares-1.3: spare cells and fill of release 1.3
===============================================

Release 1.3 adds 48 spare groups and Activ and metal fill to the routed database of release 1.2
(specification, *Spare cells and fill of release 1.3*). The stages ran only after the plan's review
(P-1 to P-8 in *Design review*), and the goals in ``signoff/fretwork_spares.toml`` were committed
before their first run.

Spare planner and placement
---------------------------

``scripts/spare_plan.py`` clusters the 6,180 flops of release 1.2's final DEF into 48 groups
(weighted k-means from an 8 by 6 grid, 61 iterations, no centre off the rows), then picks each
spare's sites among the fill sites nearest its centre. Of 538,253 free sites, 410,319 are clear of
signal Metal1 and Via1 with 0.42 um spacing (P-2). No legalizer runs, and every start cell stays
locked.

The stage's first runs (spares-1) routed the tie nets with every other net held and left 29
violations, all at spare pins with no way out. The planner had read only every second pin
rectangle of the cell LEF. With that fixed, two violations and then one were left, at pins whose
Via1 did not fit or whose Metal2 track was taken.
Each tied pin now needs a Via1 that fits inside the pin, a free Metal2 track above it for 2 um and a
free Metal3 track across that stretch. After that the tie nets routed with no violation.

Tie routing with held wires
---------------------------

The scratch session reads the DEF of the placed spares, turns the wiring of 45,252 nets into
752,838 fixed special boxes, and routes the 240 tie nets alone. The routed tie nets are spliced into
the placed DEF, which is read back for the checks and hand-off files. The clock nets' non-default
spacing is not enforced on the held boxes in the scratch session. A script found no tie wire within
that spacing of a clock wire, so this rests on that measurement.

::

   spares: 45252 nets held as 752838 special boxes
   spares: 240 nets left to route
   spares: tie nets routed with no violation
   compare: cells added 1008 (spares 768, ties 240, others 0), removed 0, resized 0, moved 0
   compare: nets rerouted 240 (tie nets 240, others 0), 46450 of 46450 nets the same as at the start,
            0 removed, 0 new nets other than routed tie nets

==============================================  ===============  ========================
figure                                          plan or goal     stage
==============================================  ===============  ========================
cells added (spares, ties)                      1,008            1,008 (768, 240)
cells removed, resized, moved                   0, 0, 0          0, 0, 0
nets rerouted                                   <= 240           240 tie nets, no other
route violations, antenna nets, wiring faults   0                0, 0, 0
dont_touch on spares and ties                   1,008            1,008
flop to nearest group centre (Manhattan)        --               247.6 um largest, 91.4 mean
group spread (cell centre to group centre)      --               35.4 um largest
setup slack, slow corner (flow)                 as release 1.2   +1.002 ns
hold slack, slow and fast (flow)                as release 1.2   +0.147, +0.072 ns
placed utilization                              --               59.04%
==============================================  ===============  ========================

Only the fast setup figure (3.463 to 3.462 ns), the mean fast clock latency (0.904 to 0.905 ns) and
the scan enable's setup (24.756 to 24.754 ns) moved, by 1 or 2 ps, from the new tie wires in the
extraction. The stage takes about 90 s on 4 threads, and two runs at ``THREADS=4`` gave the same
final DEF (MD5 c742302bd105e1e38b1699daee997979), as did a third in the main build.

Spare check
-----------

``make spare-check`` on the final DEF::

   PASS  groups: 1,008 of 1,008 planned cells in 48 groups of 16 spares and 5 ties, all placed
   PASS  dont_touch: 1,008 cells of the final database, where 1,008 are planned
   PASS  spare inputs: 1,776 inputs of 768 spares on tie nets of their own groups
   PASS  tie nets: 240 of 240 nets, 5 to 8 loads (limit 8), each driven by its own sg13g2_tielo alone
   PASS  spare outputs: 768 outputs on no net
   PASS  spare flops and clock gates: 48 flops and 48 clock gates with every pin on their own tie nets
         or open, none on a clock net or scan chain
   PASS  flop distance: largest 251.3 um from u_fe_if/sample_slots[8]$_DFF_PP0_ to g03, mean 91.4 um
         over 6,180 flops and 48 groups (limit 300 um)
   PASS  group spread: largest 51.0 um in g23, mean 28.7 um, so every cell of a flop's nearest group
         is within 277.4 um of it

The check measures a group at the mean of its cells, not at the planner's centre, so its distance
(251.3 um) differs from the planner's (247.6 um). ``make test-spare-check`` rejects eight bad
inputs made from the final DEF at run time: a floating spare input, a spare output on a used net, a
missing cell, a tie net with 9 loads, a spare flop's clock on the tree, distance and reach limits of
10 um, and a dont_touch count of 1,007. ``make test-spare-compare`` moves one held wire to another
layer and sees the stage's comparison fail (``FAIL: 1 held nets changed``). The check does not
repeat the sign-off's frozen comparison of start cells.

Fill
----

``scripts/fill.py`` draws the fill from the streamed GDS into a layout of its own (``fill.gds``) and
merges it flat into the top cell of ``final_fill.gds``, which the sign-off reads. Its first runs left
Activ at 34.45%, because the streamed supply via stacks are cells without an outline and had been
kept clear like standard cells; with the via cells no longer taken as Activ keep-outs, Activ reached
37.03%. The first metal passes had one step for every layer, which took Metal1 and Metal4 close to
the 60% maximum, so the first pass's gap now differs by layer.

The kit's density deck (``run_drc.py --density_only``) on the layout of release 1.3, global density
with the lowest and highest of the fifteen 800 um windows, in percent. The window ranges come from
a measurement of our own on the same GDS, whose global figures equal the deck's; the deck itself
lists only failing windows.

==========  ====================  ====================  ================
layer       without fill          with fill             limits
==========  ====================  ====================  ================
Activ       30.21 (28.6 to 33.5)  37.03 (35.7 to 38.5)  35 to 55, 25 to 65
GatPoly     20.98 (16.9 to 23.4)  20.98, not filled     at least 15
Metal1      26.38 (24.7 to 31.8)  46.07 (40.9 to 48.8)  35 to 60, 25 to 75
Metal2      15.89 (11.1 to 27.4)  38.78 (31.9 to 41.7)  35 to 60, 25 to 75
Metal3      18.98 (13.7 to 31.5)  40.97 (33.4 to 45.2)  35 to 60, 25 to 75
Metal4      17.21 (10.4 to 33.3)  46.07 (43.8 to 48.1)  35 to 60, 25 to 75
Metal5      8.05 (6.1 to 11.4)    45.53 (39.8 to 50.6)  35 to 60, 25 to 75
TopMetal1   16.17 (15.7 to 16.8)  38.84 (38.0 to 40.5)  25 to 70
TopMetal2   0                     0                     the chip's
==========  ====================  ====================  ================

Without fill the deck fails AFil.g, M1.j to M5.j, TM1.c, M1Fil.h to M5Fil.h and TM2.c. With fill
only TM2.c fails, which ``make fill-density`` allows as the one miss. The sign-off's own DRC with
``[decks] density = true`` ran on a scratch build of the same filled GDS (run ``density-scratch``,
28 minutes): the GDS matched the database, the 590 main rules were clean, and only ``rule/TM2.c``
failed. The sign-off's LVS on the same GDS passed all 10 items (132,626 instances, 46,269 nets, 237
ports), so the fill makes no short or open.

The fill takes about 3 minutes on 4 threads and the merge 10 s. The fill layout and the merged GDS
were the same bytes at 4 and 8 threads and with context of 50 and 60 um. The Activ layer of the
fill has the checksum aa307ec1e9bc74a8 on both 1.2 and 1.3, since the spares take only fill-cell
sites, which Activ fill never covers.

``make test-fill-region`` clears and refills a 100 um square at (240, 560) um across the SRAM block's
south-west corner, the lane rows and the die margin: the fill outside the square is unchanged, every
layer inside covers the same share within 2%, and the kit's fill rule tables pass on a clip around
it. Refilling around the six nets of ``tests/cases/fill_nets.txt`` gives the same fill layout byte
for byte. The comparison fails on the unfilled GDS, the density verdict on the deck's log of the
unfilled layout, and the timing with fill on constraints whose clock period is 4 ns shorter.

Timing with fill
----------------

The sign-off's extraction reads the DEF and does not see the fill. A grounded Metal3 box beside a
signal wire added 1.58 fF to that net in the flow's extraction, while an obstruction in the same
place changed nothing, so ``flow/fill_timing.tcl`` loads the 415,873 metal fill rectangles as
shapes of one grounded special net and extracts again. Total net capacitance rises by 12.1% (median
net 6.4%). Grounded fill overstates this, since floating fill couples two wires in series.

==========================  =========  =========
worst slack, ns             no fill    with fill
==========================  =========  =========
setup, slow                 +1.002     +0.872
hold, slow                  +0.147     +0.188
setup, fast                 +3.462     +3.435
hold, fast                  +0.072     +0.085
shift setup, slow           +2.883     +2.600
shift hold, fast            +0.072     +0.085
==========================  =========  =========

The worst setup path moves from ``u_solver/u_fsk/pass_step[3]`` to ``cross_sum[35]`` without fill to
``gen_image[2].u_tip/read_word[37]`` to ``rotate_x[1][15]`` with it. Setup and hold stay met.

Faults found on the way
-----------------------

- A partial sign-off run (``preview13``: structure, frozen, goals) on the first layout stopped at
  the netlist reader: each tie net had its tie cell's name, and a Verilog netlist cannot hold a
  cell and a wire of one name (``Cannot add cell `\spare_g00_tie0' because a signal with the same
  name was already created``). The tie nets are now ``spare_gNN_lowK`` (commit 238dc98 and the
  views after it). The same partial run on the renamed layout passed structure and frozen (``note:
  clock_tree: frozen.except allows 96 changes``, placement 0 changes) and the five goals of the
  release (cells added 1,008, moved, resized and removed 0, nets rerouted 240).
- The first clean-checkout run stopped in release 1.3's own checks: the scan flush's trace counted
  the 48 spare flops as scan flops that no chain holds (``FAIL: the chains hold 6180 of the
  netlist's 6228 scan flops``). The trace now leaves spare flops out of the count and fails if a
  chain holds one (commit 5275bb4). The floorplan check had the same fault and was fixed before.
- ``make spare-drc-extra`` added a second ``name`` to a configuration that has one, which the
  sign-off refuses (``Cannot overwrite a value``). It now keeps the configuration as it is.

Run closure-1.3
---------------

We cloned commit 30863b2 into an empty folder that has the sign-off's lock folder beside it, linked
``build/`` to an empty folder, and ran ``make THREADS=8 SPARE_SIGNOFF_FLAGS=--record signoff-all``,
whose recipe then ran the three sign-offs one after the other. The three take about 40 minutes each
on this machine, two hours in a row, so we stopped it once release 1.1's sign-off was under way,
built release 1.2 and 1.3 beside it (``make spares``), and ran
``make signoff-eco`` and ``make signoff-spares SPARE_SIGNOFF_FLAGS=--record`` side by side once 1.1's
sign-off had ended. ``make signoff-all`` now runs these same steps (commit 21ab7ac). The final DEFs
of release 1.2 (MD5 fa89ee3c906c8c87222d615b70488584) and 1.3 (MD5 3cad64cba516453bb21da70b4f8ca34e)
and the filled GDS were the same as in our working build.

.. code-block:: text

   SIGNOFF PASS fretwork: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fretwork-eco: 32 passed; not applicable: levels, faults

Release 1.3's own checks stopped at the scan flush's trace (above). We copied the fixed trace
(commit 5275bb4) into the build's copy of the sources and ran the copy's make on release 1.3's own
checks and their bad inputs, then ``signoff run signoff/fretwork_spares.toml --record``, the
commands of ``make signoff-spares``. Every own check passed, among them the spare check, the kit's
density deck (only TM2.c, the allowed miss), the timing with fill and the region refill:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 425 s
   PASS  slack        39 of 39 items passed, 780 s
   PASS  lvs          10 of 10 items passed, 1400 s
   PASS  mutants      (27 of 30, 18 of 20)
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fretwork-spares: 31 passed; not applicable: levels, faults, record

======================================  ============  ============  ============
figure (sign-off)                       release 1.1   release 1.2   release 1.3
======================================  ============  ============  ============
setup slack, slow (ns)                  +0.984        +0.984        +0.984
hold slack, fast and slow (ns)          +0.073/0.225  +0.073/0.225  +0.073/0.225
shift setup, slow (ns)                  +2.672        +2.672        +2.672
clock skew, port skew (ns)              0.266, 0.155  0.264, 0.154  0.264, 0.154
power, workload (mW)                    27.11         27.11         27.11
IR drop, VDD                            0.101%        0.101%        0.101% (1.09 mV)
wire length (m)                         2.804         2.804         2.813
mutants, first and control draw         27/30, 17/20  27/30, 18/20  27/30, 18/20
cells added, removed, moved, resized    --            --            1,008, 0, 0, 0
nets rerouted                           --            --            240
======================================  ============  ============  ============

The RTL check of release 1.3 proved 5,972 of 6,192 registers' next states, and the other 220 rest
on 64 random runs, as in release 1.2. Release 1.1's control draw caught 17 of 20 here against 18 in
release-1.1b; the bar is 70%.

Run release-1.3
---------------

In the same build, ``make THREADS=8 SPARE_SIGNOFF_FLAGS=--release signoff-spares`` found the views
and own checks up to date and compared the record:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 521 s
           note: clock_tree: frozen.except allows 96 changes
   PASS  drc          3 of 3 items passed, 1484 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 1338 s
   PASS  rtl          7 of 7 items passed, 1536 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fretwork-spares: 32 passed; not applicable: levels, faults

The frozen check's placement, pins, pin order, outline and ports showed 0 changes, and the clock
tree 0 changes beyond the 96 spare flops and clock gates that ``except`` allows.

Density and the kit's extra rules (density-1.3, drc_extra-1.3)
--------------------------------------------------------------

In the same build, ``make spare-density`` ran the sign-off's DRC with the kit's density rules on the
filled GDS, under the name ``fretwork-spares-density``:

.. code-block:: text

   pass gds/wires 0 shapes of the database are missing from the GDS
   pass gds/cells 0 cells differ between the GDS and the database
   pass deck ran 590 KLayout rules, density
   fail rule/TM2.c 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF PARTIAL fretwork-spares-density (not signed off): 0 passed; open: drc

TopMetal2's minimum is the one listed miss (``tb/pending``), since TopMetal2 is the chip's. Every
other density rule passed: global minimums and maximums and the 800 um windows of Activ, Metal1 to
Metal5 and TopMetal1, and GatPoly's minimum.

The kit's extra DRC rules ran on the same GDS (3,344 s, beside the other runs) and found one fault
of the fill:

.. code-block:: text

   fail rule/M5Fil.b: 2 of 'Min. Metal5:filler space = 0.42' at (285.28, 1181.29) in fretwork

Two Metal5 fill shapes of different passes, (285.42, 1176.14; 286.42, 1181.14) and (283.14,
1181.44; 285.14, 1182.44), stand 0.28 um apart in x and 0.30 um in y, 0.41 um corner to corner.
The main rules, which the release run checks, passed. Both shapes lie in one tile of the fill
script, so the tiling is not the cause. The likely cause is the margin that KLayout's fill_region
takes off around each placed shape before the next pass, which appears to leave the corners
bevelled, so a later pass can come diagonally closer than 0.42 um. Taking each placed shape's
rectangle, widened by the spacing, out of the next pass's area would close it. This is not yet
tried, so the fault is listed (``fretwork-spares-extra:drc:rule/M5Fil.b``) and stands in the
README. That run was made with
the configuration's own name; ``make spare-drc-extra`` now gives it the name of the listed row.
