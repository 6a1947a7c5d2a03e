metal-1.4: the metal-only fix of release 1.4 and the fill of release 1.3.1
=========================================================================

Release 1.4 adds ``STATUS[16] CHECK_ERROR`` and ``ID[19:16] REVISION`` by wiring ten spares of
release 1.3 (specification, *Metal-only fix of release 1.4*). Release 1.3.1 is release 1.3 with the
corrected fill, and is the start of the fix's GDS.

Fill of release 1.3.1
---------------------

The kit's extra rules had found two Metal5 fill shapes 0.41 um apart in release 1.3
(``drc_extra-1.3``). Traced pass by pass, the cause was not a bevelled margin, which klayout's
``fill_region`` does not make. The call fills each merged free polygon on its own and takes each new
shape, widened by the margin, only out of the polygon that it was placed in. After the 2 by 5 um pass
the free area at (285.3, 1181.3) was two strips 0.28 um apart diagonally. The 1 by 5 pass put a
shape in one strip and the 2 by 1 pass one in the other, 0.41 um apart corner to corner. Each pass
now subtracts every shape that it placed, widened by the full spacing with square corners, from the
whole free area before the next pass (commit 5b00f99).

On release 1.3 the fix drops that one Metal5 shape, and every other layer's fill keeps its
checksum. The Activ fill is 8,365 shapes before and after, checksum ``aa307ec1e9bc74a8``. The
fill script's own spacing check (``make fill-space``) reads the ``*Fil.b`` values from the kit's deck
and finds the old pair and nothing in the new fill. Its bad input is that pair.

Two sign-off runs on the refilled GDS (sha256 ``64ae6735...``), in a build of their own with copies
of the configurations of ``make spare-drc-extra`` and ``make spare-density``:

.. code-block:: text

   drc_extra-1.3.1   FAIL  drc   3 of 4 items passed, 3080 s
                           fail pending/rule/M5Fil.b: nothing fails under the pending row
                           fretwork-spares-extra:drc:rule/M5Fil.b: remove the row
   density-1.3.1     OPEN  drc   3 of 4 items passed, 1477 s
                           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The extra rules found no marker, and the only failure was the pending row that the fault no longer
needed, which was then removed. The density run failed TopMetal2's minimum alone, as before.

Wiring table
------------

The table ``eco/1.4/wiring.tsv`` names 31 pins and the nets that they go to, each start net with the
pin that drives it. Its start nets were found in release 1.3's netlist: ``check_ok`` and ``push``
from the report queue's registers and clock gate, and the read-data terms from bits 11 and 15 of
the read data, which carry the same ones. The ``ID`` decode was evaluated over its ten address
inputs and is true at index 6 alone. The table was first tried by hand on a scratch copy of release
1.3's database while the plan was drafted. There the group 46 ``inv_1`` output had no way out on
Metal2 (a short with a held wire of ``_03572_``), so ``inv_4`` of the same group took its place.
The netlist of the first trial, still with the ``inv_1``, was proved equal to the 1.4 synthesis by
the equivalence checker (verdict EQUIVALENT, scan enable held low), and the final netlist by the
sign-off's equivalence check (closure-1.4b, 6 of 6). The stage's make rules and goals were committed
and the plan was reviewed (M-1 to M-8) before the stage first ran under make.

Stage
-----

``flow/18_metal_edit.tcl`` wires the table on release 1.3's database and removes the wires of the
31 nets that it touches. ``flow/18_metal_route.tcl`` holds the wiring of 45,471 nets as fixed
boxes, the 42 nets with the clock rule widened from Metal2 up by the rule's extra spacing, and
routes the 30 nets that keep two or more pins on Metal1 to Metal4. The routed nets are spliced into
the edited DEF and read back.

.. code-block:: text

   metal: 31 pins wired, 10 new nets, 31 nets to route
   metal: 45471 nets held as 759125 special boxes, 1346 boxes widened by their rule's spacing
   metal: 30 nets left to route
   metal: changed nets routed with no violation, 42 held nets kept at their rule's spacing
   compare: 31 of the 31 nets that the wiring table touches changed or new
   compare: cells added 0 (spares 0, ties 0, others 0), removed 0, resized 0, moved 0
   compare: nets rerouted 31 (touched nets 31, others 0), 46669 of 46690 nets the same as at the start

==============================================  ===============  ========================
figure                                          plan or goal     stage
==============================================  ===============  ========================
cells added, removed, resized, moved            0                0, 0, 0, 0
nets rerouted                                   <= 31            31, no other
route violations, antenna nets, wiring faults   0                0, 0, 0
slew, capacitance and fanout violations         0                0, 0, 0
new wire (Metal1, 2, 3, 4)                      --               4,061 um (96, 773, 2,585, 607)
setup slack, slow corner (flow)                 as release 1.3   +1.002 ns
hold slack, slow and fast (flow)                as release 1.3   +0.147, +0.072 ns
==============================================  ===============  ========================

New paths, least slack over the path groups (ns):

=============================  ========  ========  ========  ========
endpoint                       setup,    hold,     setup,    hold,
                               slow      slow      fast      fast
=============================  ========  ========  ========  ========
``CHECK_ERROR`` flop D         4.308     0.716     6.755     0.268
snapshot bit 15 D              7.021     0.824     7.811     0.346
read-data bit 16 D             6.593     0.860     8.162     0.320
=============================  ========  ========  ========  ========

No delay cell was needed. The stage takes under two minutes on 8 threads. The trial with the
review's changes, on 4 threads, and the make run, on 8, gave the same final DEF (MD5
``1d28a30f...``).

Fill of release 1.4
-------------------

The fill script's net mode cleared the fill within its margin of the 31 nets' wires, in release 1.3
and in the fix, and filled those places again: 20, 191, 347 and 133 shapes cleared on Metal1 to
Metal4, none on the other layers. Activ (``aa307ec1e9bc74a8``), Metal5 and TopMetal1 keep their
checksums.

GDS comparison
--------------

``make gds-compare`` takes the XOR of release 1.3.1's and 1.4's filled GDS on all 41 layers and
datatypes. Exactly the fix's masks differ: Metal1 to Metal4 drawn and fill, and Via1 to Via3.

.. code-block:: text

   base layers: 11 layer/datatypes, 0 differ
   metal  Metal3.drawing       30/0         1154076     1154164  498.556  (149.135,1064.175;2134.225,1329.825)  changed
   metal  Metal5.filler        67/22         106454      106454    0.000  -                                     same
   metal layers: 30 layer/datatypes, 11 differ (Metal1.drawing, Metal1.filler, Metal2.drawing, Metal2.filler, ...)
   RESULT PASS: 41 layer/datatypes, 0 failures

Its bad inputs, an Activ shape and a TopMetal1 strap each moved by 0.2 um, fail with
``FAIL base layer Activ.drawing 1/0 differs outside the changed list`` and ``FAIL metal layer
TopMetal1.drawing 126/0 differs outside the changed list``.

Density and the kit's extra rules on release 1.4 (density-1.4, drc_extra-1.4)
---------------------------------------------------------------------------

In the working build, whose release 1.4 GDS (sha256 ``74d52b0d...``) is byte for byte the one of
the clean-checkout run below, ``make metal-density`` and ``make metal-drc-extra`` ran side by side,
with the two copies' stamps held old (``make -o``), so that later commits to documents and make files
did not rebuild the unchanged layouts:

.. code-block:: text

   density-1.4     OPEN  drc   3 of 4 items passed, 1134 s
                         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   drc_extra-1.4   PASS  drc   3 of 3 items passed, 2684 s   (drc_violations 0)

The kit's density deck, run by ``make metal-checks``, gives the same global figures as release
1.3.1 to two places, with Metal2 at 38.77% (38.78% before) and Metal4 at 46.06% (46.07%): the
refilled places hold slightly less fill than before, because the new wires take their room.

Run closure-1.4
---------------

We cloned commit ff7c30c into an empty folder that has the sign-off's lock folder beside it, linked
``build/`` to an empty folder, and ran ``make THREADS=8 METAL_SIGNOFF_FLAGS=--record signoff-all``.
It stopped after 8 minutes in release 1.1's own checks: the new bad input of the scan trace, a spare
flop stitched into chain 7, ran in every build, and releases 1.1 and 1.2 have no spare flop. That
case and the power trace's new spare case now run only in the builds that have spares (commits
764e2d0 and 5fb89a2). The same command in a fresh clone of 5fb89a2 then ran through in 100
minutes: release 1.1 first, then the builds of 1.2 to 1.4, then the three sign-offs side by side.
The final DEFs of releases 1.1 to 1.4 and the filled GDS of 1.3.1 and 1.4 were the same as in the
working build (1.4's DEF MD5 ``1d28a30f...``).

.. code-block:: text

   SIGNOFF PASS fretwork: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fretwork-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-spares: 32 passed; not applicable: levels, faults
   SIGNOFF FAIL fretwork-metal (not signed off): 30 passed; failed: slack; not applicable: levels,
                faults, record
      fail setup/func/slow_1p08V_125C: -3.0948 ns (at least 0), spare_g32_sdfrbpq_1/Q to
           u_apb_regs/prdata_q[16]$_DFF_PP0_/D; 1 of 13027 endpoints miss

Release 1.3 is here release 1.3.1: its database and views are 1.3's, its GDS has the corrected
fill, and its sign-off passed against the record of release 1.3. Release 1.4's sign-off failed on
one path. Its configuration named the checkout's constraints, whose snapshot bound finds registers
by cell name only, so the spare flop of snapshot bit 15 was timed into read-data bit 16 as a plain
``clk`` to ``pclk`` path. The flow and the stage had timed it with the patched copy's constraints,
which bound it (7.339 ns of slack). The configuration now names the copy's constraints (commit
165c14e). Every other check passed in that run, the frozen check (14 of 14), the goals (10 of 10)
and the views (26 of 26) among them.

Runs closure-1.4b, release-1.3.1 and release-1.4
------------------------------------------------

We pulled commit 165c14e into the clone of closure-1.4. Among the copied files, the commits after
5fb89a2 change only the picture rule and script, so the two copies' stamps were held old
(``make -o``) and the layouts, views and own checks of the run stood. In that build
``make signoff-metal METAL_SIGNOFF_FLAGS=--record`` (closure-1.4b) and ``make signoff-spares
SPARE_SIGNOFF_FLAGS=--release`` (release-1.3.1) ran side by side:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 342 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        39 of 39 items passed, 1175 s
   PASS  rtl          7 of 7 items passed, 1865 s
           note: not a full proof: 219 of 20386 compare points rest on 20000 random cycles
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fretwork-metal: 31 passed; not applicable: levels, faults, record

   SIGNOFF PASS fretwork-spares: 32 passed; not applicable: levels, faults

==============================================  ============  ============
figure (sign-off)                               release 1.3   release 1.4
==============================================  ============  ============
setup slack, slow (ns)                          +0.984        +0.983
hold slack, fast and slow (ns)                  +0.073/0.225  +0.073/0.225
shift setup, slow (ns)                          +2.672        +2.672
clock skew, port skew (ns)                      0.264, 0.154  0.256, 0.146
power, workload (mW)                            27.11         27.11
IR drop, VDD                                    0.101%        0.101% (1.09 mV)
wire length (m)                                 2.813         2.816
mutants, first and control draw                 27/30, 18/20  27/30, 19/20
cells added, removed, moved, resized            1,008, 0,     0, 0, 0, 0
                                                0, 0
nets rerouted                                   240           31
==============================================  ============  ============

The frozen check held ports, pins, pin order, outline, placement, base layers, the clock tree (the
two used spare flops aside) and the wiring from Via4 up to release 1.3's final DEF. The RTL check
left 219 compare points of the lane multipliers to random runs, as before. Its control draw caught
19 of 20 mutants, with 103 set aside by the sign-off's rule and redrawn.

In the same build, ``make signoff-metal METAL_SIGNOFF_FLAGS=--release`` (release-1.4) found the views
and own checks up to date and compared the record:

.. code-block:: text

   PASS  rebuilt      26 of 26 items passed, 3 s
   PASS  slack        39 of 39 items passed, 294 s
   PASS  frozen       14 of 14 items passed, 344 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  lvs          10 of 10 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  rtl          7 of 7 items passed, 1375 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fretwork-metal: 32 passed; not applicable: levels, faults

CI, on commit 165c14e in a clean clone with an empty HOME, ran green in 16.5 minutes beside the two
sign-offs of closure-1.4b and release-1.3.1. It now runs the function checks of release 1.4's copy,
which holds release 1.2's patches as well, in place of release 1.2's.

Run release-all on a new machine
--------------------------------

The build machine was replaced after release-1.4, with the same tool versions (sign-off command
1.6d). We cloned commit cd56a9b into an empty folder with the sign-off's lock folder beside it,
linked ``build/`` to an empty folder, and ran ``make THREADS=8 SIGNOFF_FLAGS=--release
signoff-all``, so that every release met the release bars against its record. It ran through in
47 minutes, release 1.1 first and then the other three side by side:

.. code-block:: text

   SIGNOFF PASS fretwork: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fretwork-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-spares: 32 passed; not applicable: levels, faults

Each of the four compared its record (24 of 24) and its views (25 of 25 for releases 1.1 and 1.2,
26 of 26 for 1.3 and 1.4). The frozen checks passed with 7 of 7 items for releases 1.2 and 1.3 and
14 of 14 for release 1.4. The layouts came out byte for byte as before: final DEF MD5
``fa89ee3c...`` (1.2), ``3cad64cb...`` (1.3) and ``1d28a30f...`` (1.4), and filled GDS sha256
``64ae6735...`` (1.3.1) and ``74d52b0d...`` (1.4). The density and extra-rule runs on those two GDS
files were not repeated, since their inputs did not change. CI on the same commit, in a clean clone
with an empty HOME beside this run, passed in 8 minutes.
