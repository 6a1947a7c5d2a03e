fill-2.1: the 135 MHz grade timed with its fill, release 2.1
==========================================================

Release 2.1 is release 2.0's grade laid out again with every timing step of its flow on the
sign-off's parasitics, and repaired against its own fill (specification, *Timing with fill of
release 2.1*). All runs ran at 8 threads. Slacks are in ns, setup at the slow corner and hold at the
fast corner unless named.

What ran before the review
--------------------------

Before the plan's review, and before the grade's goals were committed, two kinds of runs were made,
both on release 2.0's final layout alone:

- ``make correlate-2.0``, the step-by-step comparison of the flow's timing with the sign-off's, whose
  tables the specification gives (run ``correlate-2.0``);
- a trial of three routed rounds without fill on release 2.0's routed database (run ``trial-2.1``),
  whose figures the specification gives with their faults: it read the constraints only before the
  parasitics, so its hold buffers went to ports whose hold it misread.

The review's findings T-1 to T-7 (review table) changed the patch set before any layout of release
2.1. The plan, the goals, the patch set and the correlation check with its bad input were committed
together (commit 979f4c9) before the first layout.

Layouts
-------

Run ``layout-2.1a`` was the first layout, with the repairs before routing keeping release 2.0's
0.2 ns of setup in hand. Routed, it read +0.340 ns on the sign-off's parasitics without fill; its own
fill took that to +0.021 ns, and the rounds with fill repaired it to +0.148 ns. Its cells came to
59.57% utilization before the spares, so about 60.07% with them, over the goal of 60.0%. The
global-route estimate reads the slices' paths 0.4 ns worse than the sign-off (specification), so
repairs before routing to 0.2 ns were buying margin that the routed layout did not need.

Run ``layout-2.1b`` keeps 0.05 ns before routing (commit 8ad46e0) and leaves the margins to the
routed rounds. It is the released layout. Its stage reports, after each stage, on the calibrated
estimates before routing and the sign-off's extraction after it:

===============  ==========  ==========  ==========  ===========
stage            setup       hold        cells       utilization
                 slow        fast
===============  ==========  ==========  ==========  ===========
clock tree       -0.040      +0.012      45,712      58.90%
clock repair     +0.213      +0.100      45,787      58.75%
global route     +0.337      +0.105      46,548      59.23%
detailed route   +0.371      +0.075      46,550      59.24%
spares           +0.371      +0.075      47,558      59.73%
===============  ==========  ==========  ==========  ===========

The first routed round read +0.371 ns without fill, over its margin of 0.25 ns, and +0.297 ns with
the stage's own fill, over its margin of 0.10 ns, with hold +0.075 and +0.080 ns. Neither round had
anything to repair, so the routed rounds added no cell. The spare stage added its 1,008 cells (768
spares and 240 ties in 48 groups), released no held net and left no ring of wire, and the ring
repair after routing found none: the list of late-changed nets is empty on this layout.

Against release 2.0: 47,558 cells (+37), cell area 803,770 um2 (+9,515 um2) and 59.73% utilization
(+0.33 points), with 0 route violations, 0 antenna nets and 0 wiring faults.

The working build on the build machine took 470 s from floorplan to the fill stage (stage reports'
run times), 98 s for the spare stage, 87 s for the fill and 166 s for the fill timing check. Layout
DEF MD5 ``2fbcd596...``, final DEF MD5 ``1cf39912...``, filled GDS sha256 ``16a30095...``.

Fill timing
-----------

``make fill-timing`` on the final layout with its final fill, grounded, on the sign-off's extraction
and corner factors (the typical corner in a session of its own):

.. code-block:: text

   scene        check    no_fill_ns      fill_ns  change_ns
   slow         setup         0.371        0.297     -0.074
   slow         hold          0.163        0.156     -0.007
   fast         setup         2.220        2.199     -0.021
   fast         hold          0.075        0.081      0.006
   shift_slow   setup         2.802        2.504     -0.298
   shift_slow   hold          0.163        0.156     -0.007
   shift_fast   setup         5.530        5.430     -0.101
   shift_fast   hold          0.075        0.081      0.006
   typical, with fill: func setup 1.843, hold 0.120; shift setup 4.373, hold 0.120

Every corner and mode keeps positive setup and hold with the fill. Worst setup by class at the slow
corner, without and with fill (``correlate.py table`` run on the two tables of the check):

=====================  ==========  ==========  ==========
class                  no fill     fill        cost
=====================  ==========  ==========  ==========
SRAM read capture      +0.371      +0.297      -0.074
other registers        +0.723      +0.400      -0.323
lane rounding          +0.602      +0.367      -0.236
slice rotation         +0.564      +0.431      -0.133
SRAM inputs            +0.910      +0.511      -0.399
lane accumulators      +0.917      +0.861      -0.056
lane multiplier        +0.959      +0.867      -0.092
reference phase        +0.964      +0.891      -0.072
FSK cross sum          +1.082      +1.012      -0.070
input ports            +1.021      +0.874      -0.146
output ports           +1.517      +1.411      -0.107
reset recovery         +2.446      +2.190      -0.256
=====================  ==========  ==========  ==========

Of the 258 ends under 0.6 ns without fill, the fill costs at most 0.133 ns (a tip slice's
``rotate_x[0][13]``, +0.564 to +0.431 ns). Larger costs, up to 0.746 ns at the FSK decoder's
``bits`` registers, fall on ends with over 2.7 ns left. 499 of 19,210 ends lose more than 0.25 ns.
Hold at the fast corner moves by -0.003 to +0.006 ns by class.

Worst paths, slow corner setup and fast corner hold, from the check's reports:

.. code-block:: text

   setup, no fill   0.371  gen_image[1].u_tip/u_sram/u_macro -> gen_image[1].u_tip/read_word[63]
   setup, fill      0.297  gen_image[1].u_tip/u_sram/u_macro -> gen_image[1].u_tip/read_word[63]
   hold, no fill    0.075  gen_lane[4].u_lane/g_field[0].field_q[5] -> u_solver/u_fsk/operand_a[6]
   hold, fill       0.081  gen_lane[4].u_lane/g_field[0].field_q[5] -> u_solver/u_fsk/operand_a[6]

The worst setup end is now the SRAM read capture, which the fill costs little (its clock lead of
0.714 ns at the slow corner leaves the read data's net short), and no longer the slices' rotation.

Own checks
----------

``make grade21-checks`` passed: the bench from a random start, scan flush, reset check, power
targets, spare checks, fill checks, fill timing and channel count, each with its bad input. Two bad
inputs name nets of the layout and were set for release 2.1 (``eco/2.1/checks.patch``): the scan
trace's spare-in-chain case takes chain 7's head input net ``net10504``, and the fill's net mode takes
``_00980_``, since the repairs removed the inverter that drove release 2.0's ``_00979_``. The fill
timing check's bad input (a core clock of 3.407 ns) failed at slow setup and fast setup, and its
typical verdict failed on the same input (-2.157 ns).

Power (``views-2.1/power/summary.txt``): full load 22.670 mW, pen absent 0.979 mW (4.3%), quarter rate
7.331 mW (32.3%), 98.8% of flops behind clock gates.

The stage reports check the estimates out of the sample that set their factors (specification, T-6):
the global-route estimate read +0.337 ns at the slow corner and +0.105 ns of hold at the fast corner,
against +0.371 and +0.075 ns on the sign-off's extraction of the routed layout; after the clock tree
the placement estimate read -0.040 ns, which the clock repair took to +0.213 ns.

Sign-off in the working build
-----------------------------

Run ``signoff-2.1w`` is ``make signoff-grade21 GRADE21_SIGNOFF_FLAGS=--record`` in the working build
of the sources of commit b3d0343 (the layout above), with the copies' stamps held:

.. code-block:: text

   PASS  rebuilt      26 of 26 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fretwork-21: 31 passed; not applicable: levels, faults, record

Figures: setup +0.370 ns (slow), hold +0.075 ns (fast) and +0.173 ns (slow), shift setup +2.794 ns,
typical hold +0.133 ns, port skew 0.131 ns, clock skew 0.251 ns, static drop 0.084% (0.911 mV on VSS),
mutants 27 of 30 (survivors 5, 14, 27) and 17 of 20 (93, 103, 104), workload power by the sign-off's
engine 31.81 mW. The sign-off's density run (``make grade21-density``, run ``density-2.1``) failed only
``rule/TM2.c``, TopMetal2's minimum, which is the chip's. The kit's extra rules (``make grade21-drc-extra``, run
``drc_extra-2.1``) found no marker on the filled GDS (drc 3 of 3 items passed, in 58 minutes on one
core).

Correlation
-----------

``make grade21-correlate`` after ``signoff-2.1w``: the flow's last timing (the fill stage's tables of
every end, on the sign-off's extraction) beside the sign-off's, worst slack by class. Setup at the
slow corner and hold at the fast corner, func mode:

=====================  ==========  ==========  ==========  ==========
class                  setup       setup       hold        hold
                       flow        sign-off    flow        sign-off
=====================  ==========  ==========  ==========  ==========
slice rotation         +0.564      +0.564      +0.110      +0.110
lane rounding          +0.602      +0.601      +0.109      +0.109
SRAM read capture      +0.371      +0.370      +0.130      +0.130
SRAM inputs            +0.910      +0.911      +0.103      +0.106
lane accumulators      +0.917      +0.918      +0.099      +0.099
lane multiplier        +0.959      +0.960      +0.129      +0.129
FSK cross sum          +1.082      +1.083      +0.100      +0.100
reference phase        +0.964      +0.965      +0.123      +0.123
other registers        +0.723      +0.724      +0.075      +0.075
input ports            +1.021      +1.019      +0.084      +0.084
output ports           +1.517      +1.672      +0.100      +0.155
reset recovery         +2.446      +2.438      +0.254      +0.254
=====================  ==========  ==========  ==========  ==========

Every class but the output ports is within 10 ps at every corner and in both modes (the table in
``build/grade21/correlation/table.txt`` has all four scenes and both sides); the largest is the SRAM
inputs' hold at the slow corner, 10 ps low in the flow. The output ports read 0.155 ns (setup) and
0.121 ns (hold) worse at the slow corner and 0.064 and 0.055 ns at the fast corner: the cause
measured on release 2.0 (specification), the budgets' reference register taken at opposite clock
arrivals by the two timers. The check lists that class as known and fails on any other class over
30 ps; its bad input, the slice classes read 50 ps better, failed as it must.

Release 2.0 on the same corners for comparison: the flow read slice rotation +0.204 against +0.094 ns
and lane rounding +0.337 against +0.104 ns.

Hand-off views
--------------

``make grade21-views`` built and read back the views; ``make grade21-views-commit`` wrote
``views-2.1/`` (commit b3d0343), which the sign-off's rebuilt check compared (26 of 26).
``make grade21-pins`` found the same 237 pins in the same order, layers and rectangles in the
abstracts of releases 1.4, 2.0 and 2.1, and rejected the abstract with ``fe_valid`` moved by 1 um.

Late-changed nets on a list of their own
----------------------------------------

On this layout the ring repair found no ring and the tie route released no held net, so the fill
check's list of late-changed nets is empty. Run ``late-nets-2.1`` gave the fill check of the
clean-checkout build (``closure-2.1b``, below) lists of its own in place of the stages' lists, each in
an output folder of its own, by ``FILL_TIMING`` and ``FILL_LATE_NETS`` on the make command line of the
copy's fill timing target. The list ``net1580``, ``gen_lane\[4\].u_lane\/g_field\[0\].field_q\[5\]``
(escaped as the DEF writes it) and ``spare_g00_low0`` gave, with the fill, worst over the four scenes
(slow and fast, both modes):

.. code-block:: text

   net                                                stage                      setup_ns      hold_ns
   net1580                                            late_probe                    0.297        1.871
   gen_lane\[4\].u_lane\/g_field\[0\].field_q\[5\]    late_probe                    5.767        0.081
   spare_g00_low0                                     late_probe                  untimed      untimed

``net1580`` lies on the worst setup path with fill (SRAM read capture, +0.297 ns) and the register net
on the worst hold path with fill (+0.081 ns), so both figures are the scenes' worst, and the tie net
is written as untimed. A list with ``no_such_net`` stopped the check: "late net no_such_net ... is not
in the design". No stage of release 2.1's flow has yet handed the check a non-empty list.

Not run or open
---------------

- The mutant verdicts move from run to run with the same inputs: 17 of 20 in the control draw in
  ``signoff-2.1w``, 20 of 20 in ``closure-2.1b`` and ``release-2.1``, 19 of 20 for release 2.1 and 18
  of 20 for release 2.0 in CI on commit e60f3a2, and 20 of 20 in release 2.0's release run; 27 or 28
  of 30 in the first draw. In ``release-2.1`` and in CI on commit 11499ed, mutants 27, 93, 103 and
  104 were proved equivalent and replaced by new draws (``mutants/mutants.csv``: verdict
  "equivalent"; mutant 27's proof took 3.77 and 4.25 s of the proof tool's time), where the runs
  that kept them as survivors had no such proof. The sign-off keeps a mutant still undecided after
  its time limit as a survivor, so the likely cause is a proof that ends within the limit in one run
  and not in another; the logs of those runs were not kept, so it is not shown.

Clean checkout
--------------

Run ``closure-2.1`` was a clean checkout of commit b3d0343 with an empty build folder, running ``make
THREADS=8 SIGNOFF_SIDE_JOBS=3 GRADE21_SIGNOFF_FLAGS=--record signoff-all``. Release 1.1's sign-off
passed, and the layouts of releases 1.4, 2.0 and 2.1 came out byte for byte as in the working build,
but the five sign-offs of releases 1.2 to 2.1 side by side had not ended when the run was stopped, so
it has no verdict for them.

Run ``closure-2.1b`` is the same command in a clean checkout of commit 0d97252 with an empty build
folder, on the build machine after its cache had been emptied. It took 96 minutes (16:09 to 17:45
UTC by the machine's clock), of which about 45 for the five sign-offs side by side:

.. code-block:: text

   SIGNOFF PASS fretwork: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fretwork-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-metal: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-135: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-spares: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fretwork-21: 31 passed; not applicable: levels, faults, record

Release 2.1's record run wrote the same 22 figures as the committed rows of ``signoff-2.1w``
(``runs/signoff.csv`` unchanged), with setup +0.370 ns, hold +0.075 ns (fast) and +0.173 ns (slow),
power 31.81 mW, drop 0.084% and 59.73% utilization; mutants 27 of 30 and 20 of 20. The layouts came
out byte for byte as in the working build and in ``closure-2.1``: release 1.4's final DEF MD5
``1d28a30f...``, release 2.0's ``ecd4a207...``, release 2.1's layout DEF ``2fbcd596...``, final DEF
``1cf39912...`` and filled GDS sha256 ``16a30095...``. Release 2.1's layout so repeats in three builds at
8 threads.

Run ``release-2.1`` is ``make -o build/eco/src/patched -o build/metal/src/patched -o
build/grade/src/patched -o build/grade21/src/patched THREADS=8 GRADE21_SIGNOFF_FLAGS=--release
signoff-grade21`` in the same build, in 11 minutes alone on the machine:

.. code-block:: text

   PASS  rebuilt      26 of 26 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS fretwork-21: 32 passed; not applicable: levels, faults

Its figures equal the record run's, but for the mutants: 28 of 30 (survivors 5 and 14) and 20 of 20.
The kit's extra rules, which the release run leaves out at this size, are run ``drc_extra-2.1`` on the
same GDS. The correlation check after it gave the table above again, and its bad input failed as it
must.

CI on commit 0d97252, a clean clone with an empty HOME on the idle machine before ``closure-2.1b``
started, passed in 9 minutes 40 seconds, with the function checks of releases 1.1, 1.4 and 2.1. CI
on commit 11499ed, the same way after ``release-2.1``, passed in 10 minutes 5 seconds (mutants of
release 2.1: 28 of 30 and 20 of 20).
