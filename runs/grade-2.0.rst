grade-2.0: the 135 MHz speed grade of release 2.0
=================================================

Release 2.0 is release 1.4's function laid out again with the core clock at 7.407 ns, in release
1.4's die and with its pins (specification, *Speed grade of release 2.0*). The runs below took it from
release 1.4 timed at the new clock to the released layout. All ran at 8 threads. Slacks are in ns at
the slow corner for setup and at the fast corner for hold, "flow" is the stage report after the
spare stage and "sign-off" the sign-off's slack check on the same layout.

Release 1.4 at 7.407 ns
-----------------------

``make retime-1.4`` times release 1.4's routed layout, with its own SPEF, under the grade's
constraints (run ``retime-1.4``):

.. code-block:: text

   retime: slow setup -0.286 hold 0.147
   retime: fast setup 2.180 hold 0.072
   retime: class slice rotation, 348 ends, setup -0.254807
   retime: class SRAM read capture, 384 ends, setup 0.021400
   retime: class FSK cross sum, 36 ends, setup -0.286413
   retime: class reference phase, 64 ends, setup -0.093328
   retime: class lane multiplier, 276 ends, setup 0.261912
   retime: class lane accumulators, 1536 ends, setup 0.024385

75 endpoints miss, -7.655 ns in total, 70 of them in the slices' rotation registers.

Trial
-----

Run ``trial-2.0`` is the grade's patched copy with only its constraints and run list, through the
unchanged flow: synthesis, placement, clock tree, routing, spares and fill, in about six minutes.

- Synthesis: 38,769 standard cells and 616,797 um2, against 37,416 and 605,234 um2 for the 1.4
  sources at 8.695 ns.
- Placement: -0.099 ns, total -1.380 ns over 38 ends, 35 of them SRAM read captures under the ideal
  clock. Inside the 5% of the period that would have asked for RTL work.
- Routed: +0.146 ns in the flow, no overflow beyond one track of the reserve, no router violation.

Its spare stage stopped on two rings of wire in the tie route (``spare_g06_low1`` and
``spare_g25_low4``): the router had reached an inverter's A pin twice and joined both vias on Metal2.
``finish_route`` did not open them. With vias kept inside the Metal1 pins the tie route left none,
and the spare stage and fill finished (+0.143 ns). The sign-off's slack check of that layout read
+0.046 ns, on ``gen_image[2].u_tip/read_word[37]`` to ``rotate_x[1][14]``. Its start drives 0.18 pF
with a 1 ns slew, and the sign-off reads that net heavier than the flow does.

Flow settings
-------------

=========  ===========================================================  ==========  ==========
run        change                                                       flow        sign-off
=========  ===========================================================  ==========  ==========
grade-b    repairs keep 0.2 ns in hand                                  +0.440      --
grade-c    vias inside pins for every net of the main route             +0.428      --
grade-d    rings routed again alone, vias inside pins                   +0.440      +0.376
grade-e    pins placed as in release 1.4's abstract                     +0.050      -0.088
grade-f    synthesis aims at 95% of the period                          +0.204      --
grade-h    held nets that block a tie net released                      +0.204      +0.094
grade-i    clustering of the spare plan from six starts                 +0.204      --
=========  ===========================================================  ==========  ==========

- grade-b left one ring on a signal net (``net7359``), which the stage reports but does not stop on.
  grade-c routed every net with its vias inside pins. That left seven rings and a tie route that did
  not close, so it was dropped for grade-d's repair, which opened the ring.
- Comparing grade-d's GDS with release 1.4's found every signal pin in another place: the trial's
  pin stage places the pins by the netlist, so they follow the placement. grade-e places them from
  release 1.4's abstract. The slices of tip slice T1 then came out worst, and one endpoint missed at
  the sign-off.
- We formed the slices' first rotation for both outcomes of the octant compare (a patch on
  ``image_slice.sv``). The synthesis gave the same 38,775 cells and area: it builds sums and compares
  from their algebra, so the change was dropped.
- The synthesis' estimate had met the clock with 0.13 ns to spare on the slice paths that missed
  after layout. Aiming at 95% of the period cost 162 cells and 1,380 um2 and gave +0.204 ns in the
  flow. An aim of 90% gave +0.219 ns for 1,760 cells and 14,966 um2, and was not taken.
- grade-f's tie route did not close: ``spare_g32_low3`` shorted to the held
  ``u_apb_regs/tip_tune_q[8]`` on Metal2. Routing it again with vias inside pins left the short, and
  a spare planner with 3 um of clear Metal2 over each tied pin, in place of 2, moved the fault to
  ``spare_g15_low3``. grade-h releases the held net that a violation names, routes it again beside
  the tie nets and splices it in with them; the comparison with the start counts it apart.
- grade-h's spare check failed its reach: the clustering from the 8 by 6 start left tip slice T0's
  capture flops 277.0 um from their group, and with the group's spread 321.7 um, over the 300 um
  bound. From the six starts, 4 by 12 leaves 225.5 um and the check's figure is 261.4 um.

Released layout
---------------

grade-i is the released layout. The partial sign-off of grade-h, whose main layout it shares (run
``slack-2.0h``, setup, hold, frozen):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       6 of 6 items passed
   figures: period_ns=7.407 setup_slack_ns=0.094432 hold_slack_ns=0.093702

The frozen check found no change from release 1.4's final DEF in ports, pins, pin order, outline,
TopVia1 and TopMetal1.

Clean checkout and sign-off
---------------------------

Run ``closure-2.0`` is a clean checkout of commit f01d52a with an empty build folder. ``make
grade-views-commit`` ran beside ``make signoff-all GRADE_SIGNOFF_FLAGS=--record`` (10 minutes for
the grade's views and power results). The grade's layout came out byte for byte as in the working
build (layout DEF MD5 ``8b7c0741...``, final DEF ``ecd4a207...``, filled GDS sha256
``558fc303...``), and so did releases 1.2 to 1.4 against their earlier release runs.

.. code-block:: text

   SIGNOFF PASS fretwork: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fretwork-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-spares: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-metal: 32 passed; not applicable: levels, faults
   SIGNOFF FAIL fretwork-135 (not signed off): 29 passed; failed: power, ir; not applicable: levels,
                faults, record

The power and drop checks could not find the workload: the configuration named the run
``test=workload``, and the grade's run list names it ``test=workload,period_ns=7.407``. Commit a6c5c69
names it so. The same build then ran the grade's sign-off twice, with the copies' stamps held
(``make -o build/eco/src/patched -o build/metal/src/patched -o build/grade/src/patched``), because
among the copied files only ``tools/README.rst`` and ``flow/retime.tcl`` had changed and neither
builds anything:

.. code-block:: text

   closure-2.0   --record   SIGNOFF PASS fretwork-135: 31 passed; not applicable: levels, faults, record
   release-2.0   --release  SIGNOFF PASS fretwork-135: 32 passed; not applicable: levels, faults
                            PASS  record  24 of 24 items passed
                            PASS  goals   7 of 7 items passed (synth_cells 38931, utilisation_pct 59.399)
                            PASS  frozen  6 of 6 items passed

Worst setup at the slow corner and hold at the fast corner in ``release-2.0``:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.094056 ns, gen_image[2].u_tip/read_word[21] to rotate_y[0][14]
        4  180.0277  0.4879  0.7170  3.1506 v gen_image[2].u_tip/read_word[21]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
                                     9.0709   data arrival time
   hold/func/fast_1p32V_m40C   0.093718 ns, gen_lane[1].u_lane/g_field[2].field_q[12] to
                               gen_image[0].u_tip/rotate_x[0][3] SCD (a scan path)
   hold/func/slow_1p08V_125C   0.2636 ns, the same path
   setup/shift/slow_1p08V_125C 5.3124 ns; recovery/func/slow_1p08V_125C 3.3269 ns
   power: 31.55 mW on test=workload,period_ns=7.407 (clk at 7.408 ns); drop 0.081% (VSS), 0.075% (VDD)

Classes on the released layout (``make grade-retime``, flow extraction):

.. code-block:: text

   retime: class slice rotation, 348 ends, setup 0.203569
   retime: class SRAM read capture, 384 ends, setup 0.419105
   retime: class FSK cross sum, 36 ends, setup 0.593492
   retime: class reference phase, 64 ends, setup 0.841143
   retime: class lane multiplier, 276 ends, setup 0.810668
   retime: class lane accumulators, 1536 ends, setup 0.517078
   retime: class lane rounding, 768 ends, setup 0.337233
   retime: class SRAM inputs, 1692 pins, setup 1.183139, hold 0.139432

Own checks of 2.0 in the same build, each with its bad input: bench from a random start (12 runs),
scan flush, reset check, power targets (4.6% and 32.4% of 22.58 mW, gated share 98.8%), floorplan
and scan targets, channel count, crossing stop, spare check (1,008 cells, farthest reach 261.4 um),
fill spacing, fill density, fill timing, region refill and the synthesis goals (38,931 cells,
618,177 um2).

Fill timing (``make fill-timing``, metal fill as grounded shapes, flow extraction):

======================  ============  =========
scene                   without fill  with fill
======================  ============  =========
slow, setup             +0.204        +0.092
slow, hold              +0.221        +0.202
fast, setup             +2.138        +2.119
fast, hold              +0.086        +0.082
shift fast, hold        +0.073        +0.082
======================  ============  =========

Fill and extra rules
--------------------

Both ran in the working build on a copy of the filled GDS, whose sha256 (``558fc303...``) is the
clean build's, with copies of the configurations of ``make grade-drc-extra`` and ``make
grade-density``:

.. code-block:: text

   drc_extra-2.0   PASS  drc   3 of 3 items passed, 1377 s (862 KLayout rules, no marker)
   density-2.0     OPEN  drc   3 of 4 items passed, 706 s
                         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

A first density run had ended in FAIL with the same item, before its pending row was added.

What was not run
----------------

- The strap comparison of the GDS of our own was tried once (TopVia1 and TopMetal1 the same, every
  other layer changed) and dropped, since the frozen check holds the same shapes from the DEF.
- No second layout at another thread count; the grade's layout repeated at 8 threads in four builds.
