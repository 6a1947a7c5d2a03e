ECO of release 1.2: the check field's CRC-4 from a register of ones
====================================================================

Release 1.2 starts the CRC-4 of the check field from 1111 instead of 0000. It is made as an ECO on
the routed database of release 1.1: ``make eco`` copies the sources to ``build/eco/src``, applies
the three patches of ``eco/``, synthesizes the copy with the release's script, and runs the stage
``flow/16_eco.tcl`` on ``build/flow/15_fill.odb``. The bench patch is described in
``bench-1.2.rst``, and the plan in *Fretwork-ASD specification*, *ECO of release 1.2*.

Cone
----

``check_ok`` feeds only ``u_report_queue/second0_q[48]`` and ``second1_q[48]``, so those two are the
changed registers (``eco/registers.txt``). ``scripts/eco_cone.py`` takes their fan-in cone from the
patched synthesis, back to registers and ports: 25 gates (13 XNOR, 7 XOR, two NAND3, two OR3 and
one AOI22) fed by the 16 registers ``u_solver/u_fsk/bits[0]`` to ``[15]``. The cone of release 1.1
held 26 gates, an inverter among them. The patched synthesis has 37,687 cells against 37,479, but
only the cone is taken from it.

Stage runs
----------

The stage reads the start database, copies the cone in under new names (``eco35698`` and so on,
nets ``eco_net04429`` and so on), moves both D pins to its output and sweeps what then drives
nothing. The fill comes out, every other cell is locked, and each new gate starts at the mean of
the pins that it connects before the legalizer puts it on free sites. The wires of the nets whose
pins changed are removed and routed again incrementally. Hold and slew are then repaired with
every other cell and net held, antennas are checked, and the fill is placed again.

In the first run (eco-1) the sources were the registers' own outputs. Bit 15's register sits at
(1,627, 503) um, about 700 um from the report queue, and reaches it through a buffer, so the
legalizer spread the cone's gates toward it. From eco-2 on each source is the buffered copy of the
register's output nearest the two endpoints.

=============================================  ====================  ====================
figure                                         eco-1                 eco-2
=============================================  ====================  ====================
new gates' extent                              210 by 310 um         46 by 121 um
cells added, removed, resized, moved           25, 26, 0, 0          25, 26, 0, 0
nets whose pins changed                        19                    19
neighbouring nets whose wires moved            9                     25
detailed-route violations, antenna nets        0, 0                  0, 0
setup slack, slow corner (flow)                +1.002 ns             +1.002 ns
hold slack, fast and slow (flow)               +0.072, +0.147 ns     +0.072, +0.147 ns
repair cells                                   0                     0
=============================================  ====================  ====================

The worst paths of the block are untouched, so the flow's slacks equal those of release 1.1. The
stage takes about 40 s on 8 threads, and two runs at ``THREADS=8`` gave the same final DEF (MD5
fa89ee3c906c8c87222d615b70488584).

Forced repair
-------------

The design review found that the first draft legalized the repairs' and antenna repair's cells
with the start cells unlocked (E-3 in *Design review*). Every legalization of the stage now locks
the start cells. To see that path run, the stage ran once in a scratch folder with a hold margin
of 0.6 ns in place of 0.1 ns: the repairs added 70 buffers on the touched nets, no start cell moved
or changed size, and the sign-off's frozen check passed on that DEF (``note: placement:
frozen.except allows 26 changes``).

Floorplan and scan targets
--------------------------

The floorplan check had only read placed DEFs. On the routed DEF it took wire points for
connections and lost every chain at the first delay cell or inverter pair of the hold repair. It
now reads a net's connections alone and follows chains through buffers, delay cells and inverter
pairs. On the placed DEF of release 1.1 it gives the same result as before.

Goals
-----

The goals in ``signoff/fretwork_eco.toml`` were set from the plan before each sign-off run. The
first bound on ``nets_rerouted`` (60) counted only the nets whose pins change. The sign-off also
counts the new and removed nets and every net whose wires moved, and gave 78 on eco-1 in a partial
run. The bound was set to 90 for eco-1 and to 100 for eco-2, whose cone sits where the wiring is
denser. The other bounds (no start cell moved or resized, at most 40 cells added and 40 removed)
did not change.
