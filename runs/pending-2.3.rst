pending-2.3: PENDING held through the reload, releases 2.3 and 1.6
===================================================================

Releases 2.3 (135 MHz) and 1.6 (115 MHz) mend one fault of releases 2.2 and 1.5 (specification,
*PENDING through the reload of releases 1.6 and 2.3*). All layout runs ran at 8 threads. Slacks are
in ns, setup at the slow corner and hold at the fast corner unless named.

The fault and its case
----------------------

After a second core reset that begins within about 40 ns of the first release and outlasts the
wiped copy's acknowledge, the APB side reloads the set once it sees the core running. In releases
2.2 and 1.5, ``reload_due`` required the core to be in reset, and ``reload_start`` sets
``reload_wait_q`` only at the end of the cycle that raises it, so a ``COMMIT`` read decided in that
cycle returned 2 while the core held no set. Writes were refused in that cycle all the same
(``shadow_locked`` includes ``reload_start``). Dropping the core-in-reset term from ``reload_due``
changes only the read value of ``PENDING``.

The ``reset`` run's new case reads ``COMMIT`` every third ``pclk`` cycle, at three phases, through
five pairs of core resets. On release 2.2's RTL it fails at both clocks (``make
test-pending-case``), at pairs 0 and 1 and nowhere else::

    ERROR PENDING read 0 before the reload completed, 40-cycle second reset 30 ns after a first
      reset of 20 cycles, clean set, reads moved by 0: COMMIT 00000002 at 1279690.0 ns, fe_ready low
    ERROR PENDING read 0 before the reload completed, 80-cycle second reset 35 ns after a first
      reset of 40 cycles, clean set, reads moved by 1: COMMIT 00000002 at 1286970.0 ns, fe_ready low

With the mend the run passes at both clocks, and the case adds 26 us of simulated time. A sweep of
20 clock phases by 6 pair shapes by 3 phases of the reads at both clocks passed on the mended RTL
(720 passes). The way into the reload in which the acknowledge falls after the APB side sees the
core running was never reached in about 1,000 probe pairs: whenever the acknowledge falls that
late, the core copies the set again from the request that is still up, which pair 2 covers.

Layout
------

Run ``layout-2.3``: release 2.3 from its own synthesis (39,070 cells, 619,213 um2) with release
2.2's flow, then spares and fill. A first run in a scratch folder and the run in the build gave the
same layout byte for byte (layout DEF MD5 ``6c99e955...``, final DEF ``38602f6b...``, filled GDS
sha256 ``c8b70ce3...``):

===============  ==========  ==========  ==========  ==========  ===========
stage            setup       hold        hold        cells       utilization
                 slow        fast        shift fast
===============  ==========  ==========  ==========  ==========  ===========
clock tree       -0.063      -0.013      --          45,749      58.88%
clock repair     +0.299      +0.100      +0.100      45,968      58.83%
global route     -0.572      +0.076      +0.076      47,443      59.38%
detailed route   +0.252      +0.092      +0.064      47,443      59.38%
spares           +0.248      +0.093      +0.064      48,451      59.88%
===============  ==========  ==========  ==========  ==========  ===========

Global routing ended 4 tracks into the reserve, the flow's bound, with no edge short of tracks
(release 2.2: 1 track). The global-route estimate put the ring slice's rotation ends at -0.572;
detailed routing added no cell, and the first routed round on the sign-off's parasitics read
+0.252, so the estimate was pessimistic here where it had been optimistic on release 2.2 (+0.404
against +0.357). Release 1.6 takes this synthesis and routed layout and runs its own spare stage and
fill at 8.695 ns, which again gave the same final DEF and filled GDS byte for byte.

Against release 2.2, the tree builder put 74 buffers on the clock trunk above the unit gates (39 on
release 2.2) and the registers' mean slow arrival rose from 2.053 to 2.321 ns. The trunk toggles
with every unit idle, so the power with the pen absent rose from 0.958 to 1.284 mW (5.7% of full
load, limit 15%). Full load fell from 22.774 to 22.703 mW.

The fill timing check (flow, on the sign-off's parasitics, grounded fill):

==============  ============  ============  ============  ============
scene           setup         setup         hold          hold
                without fill  with fill     without fill  with fill
==============  ============  ============  ============  ============
slow, func      +0.248        +0.124        +0.308        +0.272
fast, func      +2.253        +2.230        +0.093        +0.083
slow, shift     +3.567        +3.372        +0.308        +0.272
fast, shift     +5.934        +5.870        +0.064        +0.082
==============  ============  ============  ============  ============

The fill costs 0.124 ns of setup, inside the 0.2 ns goal that was set for it. The late-net listing
got two signal nets from this layout's ring repair, and timed both with fill at every scene (setup
+2.318 and +0.347, hold +0.519 and +0.779), beside one spare tie net written untimed.

Sign-off
--------

Run ``signoff-2.3w``: in the working build, ``make signoff-newest`` with ``--record`` for both:

- ``SIGNOFF PASS fretwork-23: 31 passed; not applicable: levels, faults, record``
- ``SIGNOFF FAIL fretwork-16: 29 passed; failed: gatesim, equiv``

Release 1.6's configuration still named release 2.2's synthesis as its netlist of reference. The
sign-off's gate-level bench on that netlist failed the new case (``PENDING read 0 before the reload
completed``), and equivalence found ``u_apb_regs.prdata_q[0]``'s next state different from the
layout's. Named release 2.3's synthesis, ``make signoff-block16`` with ``--record`` passed:

- ``SIGNOFF PASS fretwork-16: 31 passed; not applicable: levels, faults, record``

============================  ==============  ==============
figure                        fretwork-23     fretwork-16
============================  ==============  ==============
setup slack                   +0.249          +1.537
hold slack, fast and slow     +0.064, +0.307  +0.064, +0.307
shift setup, slow             +3.567          +4.855
port skew                     0.142           0.142
IR drop                       0.079%          0.068%
mutants, first and control    28/30, 20/20    28/30, 20/20
============================  ==============  ==============

The worst hold is the scan input in shift mode at the fast corner, as on release 2.2. The
correlation table agrees within 2 ps for every register class and misses only at the output ports
(0.062 ns slow), the known cause.

Run ``release-2.3``: ``make signoff-newest`` with ``--release`` in the same build:

- ``SIGNOFF PASS fretwork-23: 32 passed; not applicable: levels, faults`` (record 24 of 24)
- ``SIGNOFF PASS fretwork-16: 32 passed; not applicable: levels, faults`` (record 24 of 24)

Both kept 28 of 30 mutants (5 and 14 survive) and 20 of 20. During this run a density make was
started by mistake in the same build and re-copied release 2.3's sources with the same content, and
began its synthesis, which was stopped before it wrote a netlist; the sign-offs passed, and the
netlist they read kept its time stamp and content.

Run ``density-2.3``: the sign-off's DRC with the kit's density rules on the filled GDS failed only
TopMetal2's minimum (``rule/TM2.c``, the chip's), which ``tb/pending`` lists. Release 1.6's GDS is
the same file content, so it was not run again. CI on commit 882ca63 in a clean clone with an empty
HOME passed in 799 s, beside the release runs.

Not run: the kit's extra DRC rules on the new GDS, the crossings' shift-mode
hold report (``make crossing-hold``) on the new layout, whose crossings the sign-off times in shift
mode with the rest (worst hold of every end +0.064), and a clean-checkout sign-off.
