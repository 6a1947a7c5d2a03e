repair-2.2: the commit handshake repaired, releases 2.2 and 1.5
================================================================

Releases 2.2 (135 MHz) and 1.5 (115 MHz) repair three faults of the commit handshake and its
constraints (specification, *Commit handshake repair of releases 1.5 and 2.2*). All layout runs
ran at 8 threads. Slacks are in ns, setup at the slow corner and hold at the fast corner unless
named.

The faults before the repair
----------------------------

Second core reset during the reload. The bench's new sweep in the ``reset`` run (a second reset of
one ``clk`` cycle at quarter-cycle steps up to 140 ns after a first reset of 20 or 40 cycles) was
first run on release 2.1's RTL, where it fails (``make test-reload-case``)::

    reset pairs missed, clean set, first reset of 20 cycles, 11 of 76, at offsets (ns): 29.63 31.48
      33.33 35.18 37.03 38.89 40.74 42.59 44.44 48.15 53.70
    ERROR second reset 29.63 ns after a first reset of 20 cycles, clean set: COMMIT reads 00000002,
      EVENTS 00000001, STATUS 00000000, fe_ready 0, expected 00000002, 00000001, 00000100, 1

At 7.407 ns it missed 11 of 76 offsets after a first reset of 20 cycles and 10 of 76 after one of 40;
at 8.695 ns, 8 and 7 of 65. The pending-commit variant does not fail on release 2.1's RTL.

APB reset into the ``clk`` half. No simulation shows the window, since it is the setup window of one
``clk`` edge. It was found by reading: the reset synchronizer of ``presetn`` on ``clk`` cleared the
last stage of the request synchronizer and the acknowledge at once, and both reached
``commit_request``, which the ``fe_ready`` and ``commit_grant`` flops sample.

Shift-mode hold. ``make crossing-hold`` times the crossings' hold in shift mode on the flow's
parasitics, on the released layouts under the repaired constraints:

======================================  ===============  ===============  ===============
class of crossing path                  release 1.4      release 2.1      release 2.2
                                        fast / slow      fast / slow      fast / slow
======================================  ===============  ===============  ===============
shadow set into the active set (81)     -0.396 / -0.803  -0.440 / -0.856  +0.192 / +0.745
requests into their clk synchronizers   -0.356 / -0.691  -0.407 / -0.732  +0.269 / +0.894
clk levels into their pclk              +0.660 / +1.590  +0.693 / +1.596  +0.640 / +1.396
synchronizers
snapshot into the read data             +0.759 / +1.873  +0.770 / +1.804  +0.724 / +1.621
======================================  ===============  ===============  ===============

Release 1.5 has release 2.2's layout and shift constraints, so its figures are release 2.2's.
Release 1.4's snapshot class counts 15 paths, since its bit 15 is a spare flop that goes by its net.
With release 2.1's own constraints the script stops (``make test-crossing-hold``)::

    crossing_hold: no timed path for shadow set into the active set in shift_fast

First draft and review
----------------------

The first draft (commit 5828959) synchronized ``presetn`` into ``clk`` with a plain two-flop
synchronizer, left the request synchronizer and the acknowledge without a reset, and reloaded
whenever a reload's acknowledge arrived while the APB side still saw the core in reset. It was laid
out once (run ``layout-2.2a``: setup +0.406, hold +0.084, 59.80% with spares) and its function
checks passed, but the review of the repair (*Design review*, H-1 to H-5) showed two faults with
failing cases:

- With ``clk`` stopped while ``presetn`` was low, as before a PLL locks, a four-state power-up left
  ``COMMIT`` and ``pslverr`` unknown and lost the first commit; a stale acknowledge at power-up could
  drop it in silicon.
- It reloaded a second time after about half of all single core resets (4 of 10 release phases at
  8.695 ns, 5 of 7 at 7.407 ns): ``fe_ready`` fell again for two cycles, and a burst opened in between
  kept ``PENDING`` at 1 until its end.

The sign-offs of that layout were stopped. The repair now in ``eco/2.2`` (commit 0ec6f91) keeps the
APB reset's reset synchronizer on ``clk``, clears only the request's first stage and the acknowledge
with it, leaves the request's last stage without reset, marks the copy taken in a flop of the core's
reset, and reloads on the evidence of the synchronized ``cfg_loaded``. Scenario runs on the RTL at
both clocks (738 runs): one copy after every single reset with its release swept over a ``pclk``
period, the committed set held after every double reset with a second reset of 1 or 40 cycles and
first resets of 20 or 40, no mixed set after an APB reset against a commit in flight, and the
stopped-clock power-up applying its first commit.

Layouts
-------

Run ``layout-2.2b`` is release 2.2's layout, from its own synthesis (39,058 cells, 618,832 um2 of
standard cells) with release 2.1's flow:

===============  ==========  ==========  ==========  ==========  ===========
stage            setup       hold        hold        cells       utilization
                 slow        fast        shift fast
===============  ==========  ==========  ==========  ==========  ===========
clock tree       -0.055      -0.018      --          45,761      58.91%
clock repair     +0.257      +0.100      +0.100      45,948      58.85%
global route     +0.404      +0.098      +0.098      47,315      59.36%
detailed route   +0.357      +0.093      +0.066      47,316      59.36%
spares           +0.359      +0.092      +0.065      48,324      59.86%
===============  ==========  ==========  ==========  ==========  ===========

Global routing ended 1 track into the reserve with no edge short of tracks, and detailed routing
with 0 violations. The layout took 252 s to the fill stage, and 104 s for spares and fill.

Release 1.5 has no layout of its own. A first attempt laid it out from its own synthesis at
8.695 ns (run ``layout-1.5a``, on the first draft's RTL), and global routing ended 5 tracks into the
reserve, over the flow's bound of 4, at the tip image slice beside the west SRAM column (288 to 317
um, 806 to 835 um). The congested nets were the slice's read and rotation nets, reset and scan enable
branches, not the repair's cells. Rather than tune the flow for a second netlist, release 1.5 takes
release 2.2's synthesis and routed layout and runs its own spare stage and fill with its own
constraints. Its repairs found nothing to change at the slower clock, so its final DEF and filled GDS
are release 2.2's byte for byte (final DEF MD5 ``2c196b6c...``, filled GDS sha256 ``2a81d117...``).

Sign-off
--------

Run ``signoff-2.2w``: in the working build, ``make signoff-grade22`` and ``make signoff-block15``
with ``--record``, side by side at 6 jobs each:

- ``SIGNOFF PASS fretwork-22: 31 passed; not applicable: levels, faults, record``
- ``SIGNOFF PASS fretwork-15: 31 passed; not applicable: levels, faults, record``

Both passed the frozen check against release 1.4's final DEF (6 of 6) and the crossing check with
the new table (9 of 9: the request, acknowledge and ``cfg_loaded`` synchronizers, 5 crossings; the
qualified shadow set and snapshot; ``rst_n`` and ``presetn`` into their reset synchronizers, 4 each;
no crossing unlisted in either mode). The worst hold is +0.066 ns at a scan input in shift mode at
the fast corner. The crossings' hold in shift mode at the sign-off, against the flow's figures above:

=====================================  ===============  ===============
class                                  sign-off         flow
                                       fast / slow      fast / slow
=====================================  ===============  ===============
shadow set into the active set         +0.211 / +0.724  +0.192 / +0.745
requests into their clk synchronizers  +0.299 / +0.844  +0.269 / +0.894
=====================================  ===============  ===============

The correlation tables agree within 4 ps for every class but the output ports, whose known gap is
0.114 ns at the slow corner (``make grade22-correlate``). Its bad input first failed to match: with
the slice paths read 50 ps better, a reset recovery end of a slice flop crossed 30 ps as well and
came first in the list, so the check's expected line now matches the slice class anywhere in it.

Run ``release-2.2``: ``make signoff-grade22`` and ``make signoff-block15`` with ``--release`` in the
same build, side by side:

- ``SIGNOFF PASS fretwork-22: 32 passed; not applicable: levels, faults`` (record 24 of 24)
- ``SIGNOFF PASS fretwork-15: 32 passed; not applicable: levels, faults`` (record 24 of 24)

Both kept 28 of 30 mutants (5 and 14 survive; 27 proved equivalent, where ``signoff-2.2w`` kept it
as a survivor in release 2.2) and 20 of 20 (94, 104 and 105 proved equivalent).

Run ``closure-2.2``: a clean checkout of commit b77a539 with an empty build folder and ``../shared``
beside it ran ``make THREADS=8 SIGNOFF_SIDE_JOBS=6 SIGNOFF_FLAGS=--release signoff`` from 05:36 to
06:29 on the build machine, with CI running beside it for its first 13 minutes:

============================================  ================
result                                        as the working build
============================================  ================
release 1.4 final DEF (frozen reference)      1d28a30f, same
release 2.2 layout DEF                        0cd3de85, same
release 2.2 and 1.5 final DEF                 2c196b6c, same
filled GDS, sha256                            2a81d117, same
SIGNOFF PASS fretwork-22, 32 passed           record 24 of 24
SIGNOFF PASS fretwork-15, 32 passed           record 24 of 24
============================================  ================

The committed views and the record came out unchanged. Its mutants: release 2.2 kept 28 of 30 (5 and
14 survive), release 1.5 27 of 30 (27 survived, where ``release-2.2`` had proved it equivalent), both
20 of 20. CI on commit b77a539 in a clean clone with an empty HOME passed in 775 s, with this run
beside it, and on commit cd0a34b, alone on the machine, in 616 s.

Run ``density-2.2``: the sign-off's DRC with the kit's density rules on the filled GDS failed only
TopMetal2's minimum (``rule/TM2.c``, the chip's), which ``tb/pending`` lists. Release 1.5's GDS is
the same file content, so it was not run again.

Not run: the kit's extra DRC rules on the new GDS (an hour on one core; release 2.1's GDS passed
them), and the sign-off of releases 1.1 to 2.1, whose layouts came out byte for byte as before in
this build (release 1.4's final DEF ``1d28a30f...``, release 2.1's ``1cf39912...``).
