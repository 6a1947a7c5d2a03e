Fretwork-ASD release notes
==========================

Releases 2.3 and 1.6
--------------------

Release 2.3 replaces release 2.2 as the 135 MHz speed grade, and release 1.6 replaces release 1.5 as
the 115 MHz block. Both mend one fault of releases 2.2 and 1.5:

- After a second core reset that outlasts the wiped copy's acknowledge, the APB side reloads the
  set once it sees the core running. In the first ``pclk`` cycle of that, ``COMMIT`` read 2
  (``PENDING`` 0) although the reload had not been made, and read 3 again after it. Writes were
  refused in that cycle all the same. ``PENDING`` now reads 1 from the first reset until the reload
  completes.

The function, registers, reset values, die, pins, straps and constraints are otherwise release
2.2's (release 2.3) and release 1.5's (release 1.6). Release 2.3 is laid out anew with release 2.2's
flow; release 1.6 takes its synthesis and routed layout and places its own spares and fill with its
own constraints, which gave the same final DEF and GDS byte for byte. ``ID.REVISION`` still reads 1.

Both are signed off. In the working build, run ``signoff-2.3w`` recorded their figures with SIGNOFF
PASS fretwork-23 and SIGNOFF PASS fretwork-16 (31 passed each), with the frozen check of pins, pin
order, outline, TopVia1 and TopMetal1 against release 1.4's final DEF, and the release runs
``release-2.3`` then ended in SIGNOFF PASS for both (32 passed each, record 24 of 24). The
sign-off's density run failed only TopMetal2's minimum (``density-2.3``). The figures below are
those of ``release-2.3``, whose timing, power, drop and size figures equal ``signoff-2.3w``'s.

====================================  ==================  ===============================  ===============================
figure                                goal or limit       release 2.3                      release 1.6
====================================  ==================  ===============================  ===============================
core clock, slow corner, with OCV     7.407, 8.695 ns     setup slack +0.249 ns            setup slack +1.537 ns
setup slack at the sign-off (goal)    >= 0.200 ns         +0.249 ns                        +1.537 ns
hold slack, fast and slow corners     >= 0                +0.064, +0.307 ns                +0.064, +0.307 ns
scan shift and capture at 25 MHz      >= 0                +3.567 ns, +0.064 ns             +4.855 ns, +0.064 ns
setup slack with fill, slow corner    >= 0                +0.124 ns (flow, sign-off's RC)  +1.412 ns (flow, sign-off's RC)
hold slack with fill, fast corner     >= 0                +0.083 ns (+0.093 without)       +0.083 ns (+0.093 without)
standard cells at synthesis           <= 39,200           39,070                           39,070 (release 2.3's)
standard-cell area at synthesis       <= 623,000 um2      619,213 um2                      619,213 um2
utilization with spares               <= 60.0%            59.88%                           59.88%
full load, pen absent, quarter rate   --, 15%, 40%        22.70 mW, 5.7%, 33.4%            19.35 mW, 5.7%, 33.4%
flops behind clock gates              >= 90%              98.7% (48 spare flops)           98.7% (48 spare flops)
static IR drop                        <= 3%               0.079% (0.86 mV)                 0.068% (0.73 mV)
mutants, first and control draw       85%, 70%            28 of 30, 20 of 20               28 of 30, 20 of 20
pins and straps against 1.4           unchanged           unchanged (frozen check, pin     unchanged (frozen check, pin
                                                          comparison)                      comparison)
====================================  ==================  ===============================  ===============================

Releases 2.2 and 1.5
--------------------

Release 2.2 replaces release 2.1 as the 135 MHz speed grade, and release 1.5 replaces release 1.4 as
the 115 MHz block. Both repair three faults of the commit handshake and its constraints, which
releases 1.1 to 1.4, 2.0 and 2.1 keep:

- A second core reset that begins after the reload's copy and before the APB side has seen the
  first reset end made no event, and the core stayed without an active set while ``COMMIT`` read 2
  (``STATUS.LOADED`` 0, ``fe_ready`` low). The core now copies the same set again after a reset that
  wipes a copy while its request is up, and the APB side reloads a core that it sees running without
  a set, the reload counting as pending until then but for one ``pclk`` cycle (mended in releases
  2.3 and 1.6).
- An APB reset withdrew the commit request between ``clk`` edges into the ``fe_ready`` and
  ``commit_grant`` flops and the active set's clock gate. The APB reset now clears only the request
  synchronizer's first stage and the acknowledge, and the core sees the withdrawal at its next
  ``clk`` edge.
- Shift mode kept the functional hold exceptions of the clock crossings and the resets. The
  crossings are now timed and repaired for hold in shift mode, and the tester must hold ``rst_n``
  and ``presetn`` high through every shift and capture.

The function, registers, reset values, die, pins, straps and functional constraints are release
2.1's (release 2.2) and release 1.4's (release 1.5). Release 2.2 is laid out anew with release 2.1's
flow; release 1.5 takes its synthesis and routed layout and places its own spares and fill with its
own constraints, which gave the same final DEF and GDS byte for byte. Software sees the repair only
in the cases above, and in the bound of the reload after a core reset (*Interface of Fretwork-ASD*,
*Resets*); ``ID.REVISION`` still reads 1.

Both are signed off. In the working build, run ``signoff-2.2w`` recorded their figures with SIGNOFF
PASS fretwork-22 and SIGNOFF PASS fretwork-15 (31 passed each), and the release runs ``release-2.2`` then ended in SIGNOFF PASS
for both (32 passed each, record 24 of 24). The frozen check held ports, pins, pin order, outline,
TopVia1 and TopMetal1 to release 1.4's final DEF, and the sign-off's density run failed only
TopMetal2's minimum (``density-2.2``). A clean checkout of commit b77a539 (run ``closure-2.2``) built
the same layouts byte for byte and ended ``make signoff`` with ``--release`` in SIGNOFF PASS for both
(32 passed each). The figures below are those of ``release-2.2``, whose timing, power, drop and size
figures equal ``signoff-2.2w``'s and ``closure-2.2``'s.

====================================  ==================  ===============================  ===============================
figure                                goal or limit       release 2.2                      release 1.5
====================================  ==================  ===============================  ===============================
core clock, slow corner, with OCV     7.407, 8.695 ns     setup slack +0.359 ns            setup slack +1.647 ns
setup slack at the sign-off (goal)    >= 0.200 ns         +0.359 ns                        +1.647 ns
hold slack, fast and slow corners     >= 0                +0.066, +0.126 ns                +0.066, +0.126 ns
scan shift and capture at 25 MHz      >= 0                +4.328 ns, +0.066 ns             +5.616 ns, +0.066 ns
crossings' hold in shift mode         >= 0                +0.211 ns (release 2.1: -0.856   +0.211 ns (release 1.4: -0.803
                                                          ns, flow)                        ns, flow)
setup slack with fill, slow corner    >= 0                +0.306 ns (flow, sign-off's RC)  +1.594 ns (flow, sign-off's RC)
hold slack with fill, fast corner     >= 0                +0.089 ns (+0.092 without)       +0.089 ns (+0.092 without)
standard cells at synthesis           <= 39,200           39,052                           39,052 (release 2.2's)
standard-cell area at synthesis       <= 623,000 um2      618,833 um2                      618,833 um2
utilization with spares               <= 60.0%            59.86%                           59.86%
full load, pen absent, quarter rate   --, 15%, 40%        22.77 mW, 4.2%, 32.3%            19.41 mW, 4.3%, 32.3%
flops behind clock gates              >= 90%              98.7% (48 spare flops)           98.7% (48 spare flops)
static IR drop                        <= 3%               0.114% (1.23 mV)                 0.097% (1.05 mV)
mutants, first and control draw       85%, 70%            28 of 30, 20 of 20               28 of 30, 20 of 20
pins and straps against 1.4           unchanged           unchanged (frozen check, pin     unchanged (frozen check, pin
                                                          comparison)                      comparison)
====================================  ==================  ===============================  ===============================

Release 2.1
-----------

Release 2.1 replaces release 2.0 as the 135 MHz speed grade: the same function, RTL, constraints,
die, pins and straps, laid out again so that the block as it will be built, with its metal fill,
meets 7.407 ns with margin at every corner and in both modes. Release 1.4 stays the 115 MHz block.

- Every timing step of the flow is on the sign-off's parasitics: the placement and global-route
  estimates scaled per corner to the sign-off's totals, and after routing the sign-off's own
  extraction of the stage's layout with its corner factors (capacitance x1.12 at the slow corner,
  x0.88 at the fast one) and the LEF's cut resistance. Release 2.0's flow used the router's
  extraction with no corner factor, and read the slices' paths 0.11 ns and lane rounding 0.23 ns
  better than the sign-off.
- The routed stage draws the fill on its own layout, times it as grounded metal and repairs against
  it. The fill timing check times every corner, the typical one included, and fails on a negative
  slack at any of them.
- The repairs before routing keep 0.05 ns of setup (release 2.0: 0.2 ns), since the global-route
  estimate reads the slices' paths 0.4 ns worse than the sign-off; the routed rounds keep 0.25 ns
  without fill and 0.10 ns with it. On the released layout they had nothing to repair.
- None of the RTL candidates was taken (a copy of the slices' read capture, the SHIFT word per lane
  group, useful skew); the specification gives each one's reason.

Release 2.1 is signed off: in the clean-checkout build of commit 0d97252 (run ``closure-2.1b``),
``make signoff-all`` passed releases 1.1 to 2.0 against their records, and release 2.1 recorded its
figures with SIGNOFF PASS (31 passed), the same figures as the working build's run ``signoff-2.1w``.
The release run ``release-2.1`` then ended in SIGNOFF PASS (32 passed, record 24 of 24). The frozen
check held ports, pins, pin order, outline, TopVia1 and TopMetal1 to release 1.4's final DEF, and the
flow's last timing agreed with the sign-off's within 10 ps for every class of registers (run record
*fill-2.1*). The kit's extra DRC rules found no marker on its GDS (``drc_extra-2.1``), and the
sign-off's density run failed only TopMetal2's minimum (``density-2.1``). The layout came out byte
for byte in three builds at 8 threads. The figures below are those of ``release-2.1``.

====================================  ==================  ===============================
figure                                goal or limit       release 2.1
====================================  ==================  ===============================
core clock, slow corner, with OCV     7.407 ns            setup slack +0.370 ns
setup slack at the sign-off (goal)    >= 0.200 ns         +0.370 ns
hold slack, fast and slow corners     >= 0                +0.075, +0.173 ns
scan shift and capture at 25 MHz      >= 0                +2.794 ns, +0.075 ns
setup slack with fill, slow corner    >= 0                +0.297 ns (flow, sign-off's RC)
hold slack with fill, fast corner     >= 0                +0.081 ns (+0.075 without)
standard cells at synthesis           <= 39,200           38,931
standard-cell area at synthesis       <= 623,000 um2      618,177 um2
utilization with spares               <= 60.0%            59.73%
spares                                768 and 240 ties    768 and 240 ties in 48 groups
full load, pen absent, quarter rate   --, 15%, 40%        22.67 mW, 4.3%, 32.3%
flops behind clock gates              >= 90%              98.8% (48 spare flops)
static IR drop                        <= 3%               0.084% (0.91 mV)
mutants, first and control draw       85%, 70%            28 of 30, 20 of 20
pins and straps against 1.4 and 2.0   unchanged           unchanged (frozen check, pin
                                                          comparison)
====================================  ==================  ===============================

Release 2.0
-----------

Release 2.0 is a 135 MHz speed grade of release 1.4: the same function, registers and pins, laid
out anew from release 1.4's RTL with the core clock at 7.407 ns at the slow corner, in the same die.
A chip takes it in release 1.4's place without a change to its floorplan, TopMetal2 straps or feed
points. Release 1.4 stays the 115 MHz block and stays signed off.

- No RTL change. The synthesis aims at 95% of the period, the repairs keep 0.2 ns of setup in hand
  and every pin is placed from release 1.4's abstract. The slices' fold and rotation paths bind.
- Its own spares (48 groups of 16 and 240 ties, as in release 1.3) and fill, by the corrected fill
  script. The spare planner starts its clustering from six grids and keeps the nearest farthest
  flop, and the tie route may move a held net that blocks it.
- Rings of wire that the router leaves on a net are routed again, and a ring that is left stops the
  stage.

Release 2.0 is signed off: in the clean-checkout build of commit f01d52a (run ``closure-2.0``),
``make signoff-all`` passed releases 1.1 to 1.4 against their records, and release 2.0, with the
configuration of commit a6c5c69, recorded its figures with SIGNOFF PASS (31 passed). The release run
``release-2.0`` then ended in SIGNOFF PASS (32 passed, record 24 of 24). The frozen check held ports,
pins, pin order, outline, TopVia1 and TopMetal1 to release 1.4's final DEF. The kit's extra DRC rules
found no marker on its GDS (``drc_extra-2.0``), and the sign-off's density run failed only TopMetal2's
minimum (``density-2.0``).

The figures of release 2.0, as the README gave them while it was the 135 MHz release (runs
``release-2.0``, ``closure-2.0``, ``drc_extra-2.0`` and ``density-2.0``):

==========================================  ========================  ==========================
target                                      limit                     release 2.0
==========================================  ========================  ==========================
core clock, slow corner, with OCV           135 MHz (7.407 ns), 2.0   setup slack +0.094 ns
                                            115 MHz (8.695 ns), 1.4
APB clock                                   50 MHz                    met
hold, fast and slow corners                 >= 0                      +0.094 ns, +0.264 ns
scan shift and capture at 25 MHz            setup and hold >= 0       +3.485 ns, +0.094 ns
port budgets (3.5, 4.3 and 10 ns)           as constrained            met; port skew 0.116 ns
samples within a burst                      3 per cycle               3,000 per 1,000 cycles
solver report after the last sample         <= 1,000 cycles           686 cycles
pen-absent power against full load          <= 15%                    4.6% (1.04 of 22.58 mW)
quarter-rate power against full load        <= 40%                    32.4% (7.32 of 22.58 mW)
flops behind clock gates                    >= 90%                    98.8% (48 spare flops)
static IR drop per rail                     <= 3%                     0.081% (0.88 mV)
die area                                    <= 3,367,920 um2 (1.4),   3,066,021 um2
                                            3,066,021 um2 (2.0)
pins and supply straps                      2.0: those of 1.4         unchanged (frozen check)
starting utilization                        56%                       as release 1.1
utilization with spares                     2.0: <= 60.0% (goal)      59.40%
SRAM area                                   six 512x64                900,614 um2
signals on Metal1 to Metal5                 nothing above Metal5      none above Metal5
global routing with the usual reserve       no overflow               none; 2 reserve tracks
DRC and LVS                                 clean                     0 markers, LVS clean
density of the block's layers (kit)         kit's minimums, maximums  all met but TopMetal2's
                                            and 800 um windows        minimum (the chip's)
mutants caught, first and control draw      85% and 70%               28 of 30, 20 of 20
cells at synthesis                          2.0: <= 39,200 (goal)     38,931
standard-cell area at synthesis             2.0: <= 623,000 um2       618,177 um2
cells in the layout, with spares and ties   --                        47,521
==========================================  ========================  ==========================

Release 1.4
-----------

Release 1.4 adds two register fields and is made in the metal layers alone, on the layout of release
1.3.1. No cell is added, removed, moved or resized, and every base layer, every cell and every wire
of the nets that the fix does not need stay as they were.

- ``STATUS[16] CHECK_ERROR`` reads 1 once a report with ``check_ok`` 0 has entered the report queue
  since the core reset. It is taken into the snapshot with the other ``STATUS`` fields and cleared
  only by the core reset.
- ``ID[19:16] REVISION`` reads 1. It reads 0 in every earlier release.
- Ten spare cells of release 1.3 carry the change: two flops (``CHECK_ERROR`` on the report
  queue's gated clock, and snapshot bit 15 on the snapshot's), two ``buf_8`` repeaters across the
  die, three inverters, an ``a21oi``, an ``a22oi`` and a ``nand3``. The used spares are marked in
  ``views-1.4/spare_map.tsv``. Both flops are out of the scan chains, which costs 44 of about
  317,000 stuck-at faults.
- 31 nets change, routed on Metal1 to Metal4 while every other wire was held. The masks of the fix
  are Metal1 to Metal4 and Via1 to Via3, drawn shapes and fill. The fill is redrawn only around the
  changed nets.

Release 1.4 is signed off: in the clean-checkout build of commit 5fb89a2 (run ``closure-1.4``), with
the sign-off configuration of commit 165c14e, run ``closure-1.4b`` recorded its figures with SIGNOFF
PASS and the release run ``release-1.4`` ended in SIGNOFF PASS. The frozen check held ports, pins,
pin order, outline, placement, base layers, the clock tree (the two used spare flops aside) and the
wiring from Via4 up to release 1.3's final DEF. The kit's extra DRC rules found no marker on its GDS
(``drc_extra-1.4``), and the sign-off's density run failed only TopMetal2's minimum
(``density-1.4``). The first sign-off of 1.4 in ``closure-1.4`` failed one path, because its
configuration named the checkout's constraints and not the patched copy's (``runs/metal-1.4.rst``).

====================================  ==================  ==========================
figure                                goal or limit       release 1.4
====================================  ==================  ==========================
cells added, removed, moved, resized  0, 0, 0, 0          0, 0, 0, 0
nets rerouted (sign-off's count)      <= 31               31
used spares                           --                  10 of 768
new paths, setup and hold (flow)      >= 0                +4.308 ns, +0.268 ns
setup slack, slow corner              >= 0                +0.983 ns
hold slack, fast and slow corners     >= 0                +0.073, +0.225 ns
flops behind clock gates              >= 90%              98.8% (46 unused spares)
layers that differ from 1.3.1         Metal1 to Metal4,   Metal1 to Metal4, Via1 to
                                      Via1 to Via3        Via3, drawn and fill
mutants, first and control draw       85%, 70%            27 of 30, 19 of 20
====================================  ==================  ==========================

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with its fill drawn again by the corrected fill script. Its database,
netlist, views and sign-off figures are those of release 1.3, and only the fill in its GDS differs.
One Metal5 fill shape of release 1.3 stood 0.41 um from another corner to corner, under the 0.42 um
of the kit's rule M5Fil.b. The fill script's passes kept their spacing only to shapes in the same
free polygon, so a shape of a later pass could come too close to one in a neighbouring polygon. Each
pass now keeps its full spacing to every shape placed before it. On release 1.3 this removes that
one shape, and every other fill shape stays.

Release 1.3.1 is signed off: in the build of ``closure-1.4`` its sign-off passed against release
1.3's record on the refilled GDS (SIGNOFF PASS, 32 passed), and the release run ``release-1.3.1``
ended in SIGNOFF PASS. On the same GDS the kit's extra DRC rules found no marker
(``drc_extra-1.3.1``), and the sign-off's density run failed only TopMetal2's minimum
(``density-1.3.1``).

Release 1.3
-----------

Release 1.3 adds spare cells and fill to the signed-off layout of release 1.2. The function, the
ports, the registers, the outline, the pins and their order, the place and size of every cell of
release 1.2, the clock tree and every wire of release 1.2 stay as they were. Release 1.2 stays
signed off and builds from the same checkout.

- 48 groups of 16 spare cells (768) with 5 tie cells each (240), in the base layers, so that a later
  fix can be made in the metal layers alone. The mix follows the design's own cell use and what the
  ECO of release 1.2 needed, and includes a scan flop with reset, a clock gate and a hold delay cell.
  Every spare input is tied low and every output is open; the spare flops are held in reset, off
  the clock tree and out of the scan chains. The groups sit at the centres of clusters of the flops,
  so that every flop has a group within 252 um (Manhattan). The spare map is in ``views-1.3/``.
- Only the 240 tie nets are routed. Every other net's wiring was held as fixed shapes while they
  were routed, so no wire of release 1.2 moved.
- Activ fill and metal fill on Metal1 to Metal5 and TopMetal1, drawn as a layout of its own and
  merged into the GDS. Every density rule of the kit passes on the block alone, except TopMetal2's
  minimum, which is the chip's. No GatPoly fill is drawn, since GatPoly is at 21% against its 15%
  minimum and its fill would take room from the Activ fill. The fill script also clears and refills
  a region or the surroundings of a list of nets, for a later metal-only fix.
- The sign-off's extraction does not see the fill. Extracted with the metal fill as grounded shapes,
  the worst setup slack falls from +1.002 to +0.872 ns at the slow corner in the flow, and hold
  stays met.

Release 1.3 is signed off: in the clean-checkout build of commit 30863b2, run ``closure-1.3``
passed the sign-offs of releases 1.1 and 1.2 against their records and recorded release 1.3's
figures with SIGNOFF PASS, and the release run ``release-1.3`` ended in SIGNOFF PASS. The frozen
check held ports, pins, pin order, outline, placement and clock tree to release 1.2's final DEF, with
the spares as the clock tree's only exception, and the goals held the cells added to 1,008, none
moved, resized or removed, and the nets rerouted to the 240 tie nets. Two faults of our own scripts
were fixed on the way (``runs/spares-1.3.rst``). The kit's extra DRC rules found one Metal5 fill
spacing fault, which release 1.3.1 mends.

====================================  ==================  ==========================
figure                                goal or limit       release 1.3
====================================  ==================  ==========================
cells added (spares, ties)            1,008               1,008 (768, 240)
cells moved, resized, removed         0, 0, 0             0, 0, 0
nets rerouted (sign-off's count)      <= 240              240, the tie nets alone
flop to nearest spare group           <= 300 um           252 um (Manhattan)
setup slack, slow corner              >= 0                +0.984 ns (as 1.2)
hold slack, fast and slow corners     >= 0                +0.073, +0.225 ns (as 1.2)
setup slack with fill (flow)          >= 0                +0.872 ns
flops behind clock gates              >= 90%              98.8% (48 spare flops)
density of the block's layers         the kit's rules     all pass but TopMetal2's
                                                          minimum (the chip's)
====================================  ==================  ==========================

Release 1.2
-----------

Release 1.2 starts the CRC-4 of the pressure word's check field from a register of ones (1111)
instead of zeros. The polynomial, the bit order, the missing final inversion and the rule for
``check_ok`` stay as they were, and so does everything else in the function, the ports, the
registers and the formats. A pen that sends the check field of release 1.1 gets ``check_ok`` 0, and
so does a burst without a pen.

The change is an ECO on the signed-off layout of release 1.1, which stays signed off and builds from
the same checkout. The RTL, model and bench changes are patches in ``eco/`` that the build applies to
a copy of the sources. The ECO stage copies the new cone of the two registers that hold
``check_ok`` (``u_report_queue/second0_q[48]`` and ``second1_q[48]``) from the synthesis of that copy
into the routed database, and removes the old one. Every other cell stays where it was.

Release 1.2 is signed off: in the clean-checkout build of commit 89d9750, run ``closure-1.2``
rebuilt release 1.1 and passed its sign-off against its record, then built the ECO and recorded its
figures with SIGNOFF PASS, and the release run ``release-1.2`` ended in SIGNOFF PASS.

ECO figures
~~~~~~~~~~~

==============================================  ==============  ==========================
figure                                          goal            release 1.2
==============================================  ==============  ==========================
start cells moved or resized                    0               0, 0
cells added, removed                            <= 40, <= 40    25, 26
nets rerouted (sign-off's count)                <= 100          95
setup slack, 115 MHz, slow corner               >= 0            +0.984 ns (as 1.1)
hold slack, fast and slow corners               >= 0            +0.073, +0.225 ns (as 1.1)
scan shift and capture at 25 MHz                >= 0            +2.672, +0.073 ns (as 1.1)
full-load cell power (project's figure)         --              19.43 mW
pen-absent and quarter-rate power               <= 15%, <= 40%  4.3% and 32.3%
mutants, first and control draw                 85%, 70%        27 of 30, 19 of 20
==============================================  ==============  ==========================

The 25 new gates lie within 46 by 121 um beside the report queue. Each of the cone's sources is the
buffered copy of its register's output nearest the report queue, since bit 15's register sits about
700 um away. The detailed router moved the wires of 25 neighbouring nets, which the figure above
counts. No repair cell was needed.

What was run again
~~~~~~~~~~~~~~~~~~

- The whole sign-off on the ECO'd layout: function (the patched bench, gate-level runs of the patched
  synthesis and of the final netlist, coverage and mutants), equivalence of the final netlist with
  the patched synthesis and with the patched RTL, crossings, the frozen check against release 1.1's
  final DEF, timing in both modes at every corner, layout, drop, DRC and LVS.
- The own checks on the ECO'd layout: the bench from a random power-up state (twelve runs), the scan
  flush through all eight chains, the reset check, the power targets with both clock-gate rules, and
  the floorplan and scan targets, each with its bad inputs.
- The views of release 1.2 (``views-1.2/``), their read-back and its bad views.
- The kit's extra DRC rules on the ECO'd GDS (``make eco-drc-extra``).
- Release 1.1's own sign-off, from the same checkout, against its record.

Targets of releases 1.2 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README gave these two columns until release 1.4, from the runs ``release-1.2`` (commit 89d9750)
and ``release-1.1b`` (commit b8fd1cf).

==========================================  ========================  ==========================  ==========================
target                                      limit                     release 1.2                 release 1.1
==========================================  ========================  ==========================  ==========================
core clock, slow corner, with OCV           115 MHz (8.695 ns)        setup slack +0.984 ns       +0.984 ns
APB clock                                   50 MHz                    met                         met (in the setup slack)
hold, fast and slow corners                 >= 0                      +0.073 ns, +0.225 ns        +0.073 ns, +0.225 ns
scan shift and capture at 25 MHz            setup and hold >= 0       +2.672 ns, +0.073 ns        +2.672 ns, +0.073 ns
port budgets (3.5, 4.3 and 10 ns)           as constrained            met; port skew 0.154 ns     met; port skew 0.155 ns
samples within a burst                      3 per cycle               3,000 per 1,000 cycles      3,000 per 1,000 cycles
solver report after the last sample         <= 1,000 cycles           686 cycles                  686 cycles
pen-absent power against full load          <= 15%                    4.3% (0.84 of 19.43 mW)     4.3% (0.84 of 19.43 mW)
quarter-rate power against full load        <= 40%                    32.3% (6.27 of 19.43 mW)    32.3% (6.27 of 19.43 mW)
flops behind clock gates                    >= 90%                    99.6% in every run          99.6% in every run
static IR drop per rail                     <= 3%                     0.101% (1.09 mV)            0.101% (1.09 mV)
die area                                    <= 3,367,920 um2          3,066,021 um2               3,066,021 um2
starting utilization                        56%                       as release 1.1              55.92% (58.5% routed)
outline                                     about 1.6:1               as release 1.1              1.649:1, 2,229 by 1,375 um
SRAM area                                   six 512x64                900,614 um2                 900,614 um2
signals on Metal1 to Metal5                 nothing above Metal5      none above Metal5           none above Metal5
global routing with the usual reserve       no overflow               as 1.1, ECO incremental     0 tracks over
DRC and LVS                                 clean                     0 markers, LVS clean        0 markers, LVS clean
density of the block's layers (kit)         kit's minimums, maximums  not filled                  not filled
                                            and 800 um windows
mutants caught, first and control draw      85% and 70%               27 of 30, 19 of 20          27 of 30, 18 of 20
cells                                       about 32,000 (plan)       37,681 at synthesis         37,479 at synthesis
ECO: start cells moved, resized             (ECO goals) 0, 0          0, 0                        --
ECO: cells added, removed, nets rerouted    (goals of each release)   25, 26, 95                  --
                                            1.2: 40, 40, 100
==========================================  ========================  ==========================  ==========================

Release 1.1
-----------

Release 1.1 is the same block, with its RTL reworked for area and a smaller outline set from the
new netlist by the same rule, 56% starting utilization. Every report bit, register and port timing
is as in release 1.0. The layout is built from commit b8fd1cf. The RTL was frozen at commit 5d1fb26
and changed after that only to fix the commit handshake (commit 09c80bc).

Release 1.1 is signed off: its release run ``release-1.1b`` ended in SIGNOFF PASS, and the
project's own checks passed in the same build.

What changed
~~~~~~~~~~~~

- Lanes: one accumulator adder serves the four accumulators through a one-hot select, and each
  accumulator keeps its clock gate as its enable. The reference generator sends each reference in
  the cycle before its product step, so a lane holds one reference word instead of four. Rounding
  works on the low 18 bits, and only the two chain heads hold the window tags. A lane went from
  2,296 to about 1,690 cells.
- Image slices: the magnitude fold without its register, one flop fewer in the ring slices and two
  fewer line-sum flops, 283 to 214 flops a slice.
- Solver: report words from the held results, the fit adding the logs as they come, the FSK decoder
  with one 18 x 7 multiplier in six passes, and shared sums in the peak trackers, 6,542 to 4,641
  cells. The report latency rose from 621 to 686 cycles (limit 1,000).
- Write-back, report queue and front-end interface: no write register, each queued word in a
  register of its own kind, counters behind their own clock gates. All three are now under plan.
- Outline: 56% of the new netlist at 1.65:1, 80 um row channels, an 87 um central channel, and the
  SRAM columns' outer edges on the global router's tiles, for zero overflow in global routing.
- Hand-off: self-contained constraints of both modes, the ports' hold judged on the fast model,
  shift-mode models at the slow and fast corners, each read back with a bad input.
- Checks: the power check holds every clock gate still with the pen absent and requires each gate
  to shut at times at full load. The crossing bounds stop a session that finds no pins.

Since the first release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run of 1.1 (``release-1.1``, commit 6fb173e) failed on the mutant bar alone, 25
of 30 against 85%. Since then:

- The testbench gained the run ``clip`` (SHIFT 0 and 1 with results at and near both rails) and
  three parts of the run ``reset``: core resets inside bursts with a clipping ring tone, ``COMMIT``
  read back to back through commits that core resets cut, and short core resets right after a
  commit's copy. No existing check was removed or loosened.
- The last of these found a fault: a core reset right after the core's copy could clear the
  acknowledge after the APB side had caught it, so that the core copied the retired request again,
  the automatic reload completed on that copy's acknowledge, and the core copied a third time after
  ``PENDING`` had fallen. The core half of the commit handshake is now reset with the APB side, so a
  core reset leaves it as it stands. The layout was rebuilt at the same outline.
- ``scan_en`` is timed in the shift mode against the scan ports' budget (10 ns outside, from each
  clock's mean arrival), so shift and capture are timed together, and the shift models carry its
  setup and hold arcs. Its buffer tree is kept as built through the repairs: 1,187 cells, 8 deep.
- The text views (LEF, Liberty of each corner and mode, SDC of both modes, power results, and
  checksums of the netlists) are kept in ``views/``, and the sign-off compares them with the views
  that it builds from the layout.
- Layout: the corridors reach past the nearest TopMetal1 strap into the row channels' mouths, the
  repairs see the slew of the ``test_mode`` tree, and global routing may take up to 4 tracks of
  its reserve where every edge keeps free tracks (this layout takes none).

Mutants of the release run: 27 of 30 in the first draw and 18 of 20 in the control draw. The
survivors are 5 (a register without reset whose reset value is never read), 14 (an SRAM read enable
stuck at 1, which only drives the written word out during writes), 27 (a bit of a value whose sign
alone is compared), 103 (the FSK decoder's clock gate held open, power only, failed by the power
check) and 104 (a redundant term of that gate's enable). The sign-off's proof left them undecided,
so that they change nothing at the ports is our reasoning from the RTL.

==========================================  ==================  ==================
figure                                      release 1.1         release 1.0
==========================================  ==================  ==================
cells at synthesis                          37,479              46,785
flops                                       6,180               7,595
die                                         2,229 by 1,375 um   2,303 by 1,462 um
die area                                    3,066,021 um2       3,367,920 um2
setup slack, 115 MHz, slow corner           +0.984 ns           +1.048 ns
hold slack, slow and fast corners           +0.225, +0.073 ns   +0.274, +0.088 ns
scan shift and capture at 25 MHz            +2.672, +0.073 ns   +4.239, +0.088 ns
full-load cell power (project's figure)     19.43 mW            21.55 mW
pen-absent and quarter-rate power           4.3% and 32.3%      4.4% and 31.0%
flops behind clock gates                    99.6%               99.7%
static drop per rail                        0.101%              0.07%
mutants caught, first and control draw      27 of 30, 18 of 20  27 of 30, 19 of 20
==========================================  ==================  ==================

The die is 301,899 um2 (9.0%) smaller than release 1.0's.

Sign-off
~~~~~~~~

We cloned commit b8fd1cf into an empty folder and ran ``make signoff THREADS=8`` with
``SIGNOFF_FLAGS=--record`` (run ``closure-1.1b``). The flow rebuilt the netlist, the layout, the GDS
and the views, the project's own checks passed with their bad inputs, and the sign-off command
ended in SIGNOFF PASS, with every goal met and the committed views equal to the built ones (25 of
25). We then ran it in the same build with ``SIGNOFF_FLAGS=--release`` (run ``release-1.1b``): it
compared the record and ended in SIGNOFF PASS. The kit's extra DRC rules, which a release of this
size leaves out, ran on the same GDS with ``make drc-extra`` and found no marker, and ``make views
views-check test-views-check`` passed in the same build. The records are ``runs/release-1.1.rst``,
``runs/bench-1.1.rst`` and ``runs/scan-enable.rst``.

Open
~~~~

- 37,479 cells against the plan's 32,000, for the reasons in the specification's *Planned size*.
- The block has no metal fill, so the kit's density minimums fail on it alone.
- The typical and fast views, and the shift-mode views, are estimates on one set of extraction
  rules.
- The netlists, GDS and SPEF are built by ``make views`` and not kept in the repository.

Release 1.0
-----------

Release 1.0 is the first hand-off of Fretwork-ASD, the active-stylus demodulator, as one flat hard
macro in IHP SG13G2 at 115 MHz. The layout is built from commit acabb5d. Its RTL was frozen at
commit 014eca6, and its outline was fixed at commit 5af93a1.

Sign-off
~~~~~~~~

We cloned commit acabb5d into an empty folder and ran ``make signoff`` with
``SIGNOFF_FLAGS="--release --record"``. The flow rebuilt the netlist, the layout and the GDS, and
the project's own checks passed with their bad inputs. The sign-off command then refused the call,
because a release compares its figures with the record and cannot write it. We ran it again in the
same build with ``SIGNOFF_FLAGS=--release`` alone, against the record that run ``closure`` had
written on the same layout (24 of 24 items compared), and it ended in SIGNOFF PASS with the release
bars and every goal met. The kit's extra DRC rules, which a release of over 10,000 cells leaves
out, ran separately on the same GDS (``make drc-extra``) with no marker.

==========================================  ========================
figure                                      release 1.0
==========================================  ========================
setup slack, 115 MHz, slow corner           +1.048 ns
hold slack, slow and fast corners           +0.274 ns, +0.088 ns
scan shift at 25 MHz, setup and hold        +4.239 ns, +0.088 ns
pen-absent and quarter-rate power           4.4% and 31.0% of full load
flops behind clock gates                    99.7%
static drop per rail                        0.07%
die                                         2,303.04 by 1,462.38 um
cells at synthesis, placed                  46,785, 55,062
==========================================  ========================

Contents
~~~~~~~~

``make views`` on the release build writes the hand-off views into ``build/views``, and
``make views-check`` read them back. None of them is committed.

- GDS and LEF of the block, the LEF's size equal to the die
- Liberty at the slow, typical and fast corners (the typical and fast views are estimates, since
  the kit has one set of extraction rules)
- the routed netlist with and without supply pins, and the SPEF
- the constraints of the functional and shift modes

*Integration notes* give the pins, clocks, resets, supplies, power, test and fill that the chip
needs.

Open
~~~~

- The design has 46,785 cells, against the 32,000 of the plan. The count by unit in the
  specification corrects the planned size and lists eleven flops for a later area change.
- The block carries no metal fill, and the kit's density rules fail their minimums on it alone.
  The chip's fill must cover it.
- The release run caught 27 of 30 mutants in the first draw and 19 of 20 in the control draw.
  Mutants 5, 14, 24 and 92 survived, and 15, 26 and 93 were proved equivalent at the ports. None
  of them changes what the interface defines at the ports, but 15 and 93 hold a unit's clock gate
  open. A later clean-checkout run of commit 0c8ae17 on the same layout did not finish the proof of
  15 and 93 and counted them as survivors (26 of 30 and 18 of 20).
- The sign-off command's workload power (29.50 mW) is about 5 mW above the project's figure,
  because its engine counts the flops' default internal-power tables twice. Both ratio targets
  hold on either figure.
