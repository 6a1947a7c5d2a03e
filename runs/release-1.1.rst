release-1.1: clean-checkout sign-off, release run, extra DRC rules and views
============================================================================

Run closure-1.1
---------------

We cloned commit 6fb173e (the outline of release 1.1) into an empty folder that has the sign-off's
lock folder beside it, linked ``build/`` to an empty folder, and ran::

   make THREADS=8 SIGNOFF_FLAGS=--record signoff

The flow rebuilt the netlist, the layout and the GDS. The final DEF was byte for byte that of the
layout runs in ``outline-1.1.rst``. The project's own checks passed in the same build, and each
failed on its bad input: the bench from a random power-up state (all ten runs), the scan flush
through the eight chains (863 or 864 flops on chains 0 to 6, 135 on chain 7), the reset check, the
power targets with both clock-gate rules, the floorplan and scan targets, and the stop on a crossing
bound that finds no pins.

.. code-block:: text

   PASS  pen absent: 0.793 mW is 4.1% of full load 19.349 mW (limit 15%)
   PASS  quarter rate: 6.233 mW is 32.2% of full load 19.349 mW (limit 40%)
   PASS  flops behind clock gates: 99.6% in every run (target 90%)
   PASS  clock gates with the pen absent: 224 of 224 still (28 unit gates and 196 below them)
   PASS  clock gates at full load: 218 of 218 with a running clock shut at times (6 more had a still clock)

The sign-off command then ran with the record:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 395 s
   PASS  ir           2 of 2 items passed, 643 s
   OPEN  mutants      1 of 2 items passed, 741 s
   PASS  lvs          10 of 10 items passed, 770 s
   PASS  drc          3 of 3 items passed, 771 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN fretwork (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check but the mutant bar passed, ``die_area_um2`` at 3,066,021 um2 among the goals. The
mutant check caught 25 of 30 in the first draw (83%, bar 85%) and 17 of 20 in the control draw,
and stands in the bench's open items (``runs/area.rst`` has the survivors). The record went into
``runs/signoff.csv``, with the feed points of the new die in ``signoff/feed_points.toml``.

Run release-1.1
---------------

In the same build we ran ``make THREADS=8 SIGNOFF_FLAGS=--release signoff``. The own checks were up
to date, and the sign-off command compared the record (24 of 24 items) and failed on the open item,
since a release admits none:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 729 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL fretwork (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore not signed off. The layout meets every other check of the release bars,
and the miss is the locked bench's, not the layout's: two survivors need bench runs that the bench
does not have yet.

============================  ==================  ==================
figure                        release-1.0         release-1.1
============================  ==================  ==================
setup slack, slow             +1.048 ns           +1.184 ns
hold slack, slow and fast     +0.274, +0.088 ns   +0.294, +0.086 ns
shift setup and hold          +4.239, +0.088 ns   +4.422, +0.086 ns
clock skew, port skew         0.246, 0.135 ns     0.203, 0.102 ns
static drop per rail          0.07%               0.079% (0.86 mV)
sign-off power, workload      29.50 mW            27.01 mW
wire length                   3.12 m              2.75 m
cells at synthesis            46,785              37,569
die area                      3,367,920 um2       3,066,021 um2
mutants, first and control    27 of 30, 19 of 20  25 of 30, 17 of 20
verdict                       SIGNOFF PASS        SIGNOFF FAIL (mutants)
============================  ==================  ==================

Extra DRC rules and views
-------------------------

``make drc-extra`` ran the kit's extra DRC rules on the same GDS, with the sign-off's configuration
and only that setting turned on:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1709 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The extra rules found no marker, so the GDS of release 1.1 passes the kit's main and extra rules.
The density rules ran separately and fail only their minimums without fill (*Integration notes*,
*Fill and density*).

The views were built and read back with ``make THREADS=8 views views-check test-views-check`` in
the working build of commit 44c264e, whose final DEF is byte for byte that of this release. A first
attempt at commit 6fb173e stopped in the read-back: at the one-instance top the crossing bounds
found no pins and now stop the session, so the hand-off constraints did not load at the model. The
bounds now stand aside where no register of the APB slave is loaded (commit 44c264e), and a netlist
that lost its synchronizers still stops. Lines of that read-back are in ``runs/views.rst``.

Runs closure-1.1b and release-1.1b
----------------------------------

After the bench runs for the survivors, the handshake fix, the timing of ``scan_en`` and the
committed views (``bench-1.1.rst``, ``scan-enable.rst``), we cloned commit b8fd1cf into an empty
folder in the same way and ran::

   make THREADS=8 SIGNOFF_FLAGS=--record signoff

The final DEF was byte for byte that of the layout run handshake-fix. ``make signoff`` now builds
the views first. The own checks passed in the same build, each failing on its bad input: the bench
from a random power-up state (all eleven runs), the scan flush (863 or 864 flops on chains 0 to 6,
135 on chain 7), the reset check, the power targets with both clock-gate rules, the floorplan and
scan targets, and the stop on a crossing bound that finds no pins.

.. code-block:: text

   PASS  pen absent: 0.843 mW is 4.3% of full load 19.431 mW (limit 15%)
   PASS  quarter rate: 6.273 mW is 32.3% of full load 19.431 mW (limit 40%)
   PASS  flops behind clock gates: 99.6% in every run (target 90%)
   PASS  rebuilt      25 of 25 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 847 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fretwork: 30 passed; not applicable: frozen, levels, faults, record

In the same build, ``make THREADS=8 SIGNOFF_FLAGS=--release signoff`` (run ``release-1.1b``) found
the own checks up to date and compared the record:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fretwork: 31 passed; not applicable: frozen, levels, faults

==========================================  ===================  ===================
figure, sign-off, slow corner                release-1.1          release-1.1b
==========================================  ===================  ===================
setup slack, functional                     +1.184 ns            +0.984 ns
hold slack, fast and slow                   +0.086 / +0.294 ns   +0.073 / +0.225 ns
setup and hold slack, shift                 +4.422 / +0.086 ns   +2.672 / +0.073 ns
clock skew, port skew                       0.203 / 0.102 ns     0.266 / 0.155 ns
static drop, worst rail                     0.079%               0.101%
power, workload                             27.01 mW             27.11 mW
wire length                                 2.75 m               2.80 m
coverage, lines and branches                99.79% / 98.84%      99.79% / 98.84%
mutants, first and control draw             25 of 30, 17 of 20   27 of 30, 18 of 20
verdict                                     SIGNOFF FAIL         SIGNOFF PASS
==========================================  ===================  ===================

The shift mode now times the capture cycles and ``scan_en`` as well, so its setup slack falls to a
functional path at 40 ns. From the sign-off's own tables (``timing/shift/*/sta.tsv``), the paths
from ``scan_en`` to the 6,180 scan enables have a worst setup slack of +24.364 ns at the slow corner
and +27.788 ns at the fast one, and a worst hold slack of +0.663 ns and +0.195 ns, both at
``u_solver/u_ring_columns/before_sum[7]``.

``make views views-check test-views-check`` ran in the same build: both links, both budget checks,
the GDS and the port checks passed, and all ten bad views were rejected, ``scan_enable_enlarged``
among them. The kit's density rules ran on the same GDS (10 minutes on three threads). Only
minimums failed: Activ 30.15% against 35%, Metal1 to Metal5 from 8.05% to 26.25% against 35%,
TopMetal1 16.17% against 25%, and the 800 um windows of Metal1 to Metal5 in 1, 12, 9, 8 and 15 of 15.
``make drc-extra`` ran the kit's extra DRC rules on the same GDS (run ``drc_extra-1.1b``, 1,969 s):
``PASS  drc  3 of 3 items passed``, 862 rules and no marker.
