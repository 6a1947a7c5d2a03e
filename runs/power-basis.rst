power-basis: workload power against the sign-off figure
=======================================================

The sign-off run full4 gives 29.65 mW for the workload at the slow corner, 2.97 mW of it in the six
SRAMs, so 26.68 mW of cells. Our power script gave 21.85 mW of cells for the same workload on the
same layout, and both ratio targets divide by that figure. We traced the 4.83 mW on a frozen copy of
the full4 layout.

The sign-off's power items, then our summary's line for the workload:

.. code-block:: text

   total  pass  29.65 mW on the run test=workload, mode func, corner slow_1p08V_125C
   note         activity is counted from 875 to 165370 ns of the run's 166239

   workload     875-165370    13.409     8.388    0.053   21.851  23.1%   2.966  99.7%   76.7%

What the two methods share
--------------------------

- The window, 875 to 165370 ns, from the testbench's FIGURE lines, with the clock at 8.696 ns in
  both simulations.
- The routed netlist of full4, simulated without delays. The sign-off counts settled toggles in its
  own simulation of the flattened netlist, and we dump the nets of the block's level from the
  simulator. Gated clock branches get the same counts in both (the ``block_first`` flops of
  ``gen_image[0].u_ring``, for example, see 2.5095e7 transitions per second at a duty of 0.055).
  Data nets differ pin by pin, because the two simulators draw different pen data from the same
  seed, but the densities of all pins add up to within 0.4%.
- The platform's slow Liberty for the cells, and internal, switching and leakage power of every
  instance, grouped by clock network, registers and the rest.

The groups then show where the difference lies (workload, mW):

==========================  ==============  ===========  ==========
group                       sign-off full4  ours before  ours after
==========================  ==============  ===========  ==========
clock tree and clock gates  5.104           5.044        4.970
registers                   13.956          9.416        9.310
combinational               7.618           7.392        7.392
cells                       26.678          21.851       21.671
cells, internal             17.920          13.409       13.230
cells, switching            8.705           8.388        8.388
cells, leakage              0.053           0.053        0.053
SRAMs                       2.972           2.966        2.966
==========================  ==============  ===========  ==========

Steps
-----

We moved our power session towards the sign-off's one input at a time, on the same activity,
and read the cells' total after each step:

==============================================  ========  ========
step                                            cells mW  change
==============================================  ========  ========
our script as it was                            21.851
clocks propagated                               21.672    -0.180
the sign-off's parasitics (max RC)              22.008    +0.337
the sign-off's pin activity                     21.963    -0.046
the sign-off's power engine (OpenROAD)          26.586    +4.623
the sign-off's session (no clocks defined)      26.586    0.000
the sign-off's database and SRAM view           26.678    +0.093
==============================================  ========  ========

Of the engine's 4.62 mW, the scan flops take 4.50 (``sg13g2_sdfrbpq_1`` 4.31, ``_2`` 0.20) and the
clock gates 0.04. The sign-off's SPEF carries ``*C_UNIT 1.12 PF``, its max-RC scale for the slow
corner, where the flow's SPEF is nominal. Its copy of the SRAM view times ``A_DOUT`` as a
combinational arc, which changes the input slew, and so the internal power, of the 384 read-data
flops.

Cause
-----

The kit's flops have state-dependent ``internal_power`` groups on ``CLK``, ``D`` and ``SCD``, each
with a ``when``, and one group without a ``when`` beside them. On ``CLK`` that group has the rise
table of the state ``RESET_B & !SCD & SCE & !Q`` and the fall table of ``RESET_B & SCD & SCE & Q``,
so it is the default for the states that no condition lists. Outside reset a clock transition costs
7.7 to 8.7 fJ in every listed state, and 8.6 fJ by the default group. The sign-off's engine adds
the default group with a duty of one to the state-dependent ones, so a transition in a listed state
is counted twice. The router takes the default group only for the share of time that no condition
covers. One flop with its clock pin at 2.5e7 transitions per second and a 60 ps slew shows it:

===================================  ===============  ==========
state of D and Q                     sign-off engine  the router
===================================  ===============  ==========
no listed state (D high, Q low)      216 nW           216 nW
a listed state always (both high)    433 nW           217 nW
both at a duty of 0.5                323 nW           215 nW
===================================  ===============  ==========

The engine's own trace of the clock pin, for a flop at the workload's activity (D high 88% and Q
high 68% of the time):

.. code-block:: text

   power:  CLK ((D*RESET_B)*!SCE)*Q  0.03  0.60  8.69e-15  1.30e-07 no pg_pin
   power:  CLK ((!D*RESET_B)*!SCE)*!Q  0.03  0.04  8.51e-15  8.12e-09 no pg_pin
   power:  CLK   0.03  1.00  8.63e-15  2.17e-07 no pg_pin

In the workload 99.7% of the flops sit behind clock gates, but the gated branches still deliver
about a quarter of the possible edges, and the sign-off charges most of them twice.

Fix
---

Our figures stay on the router's reading of the tables, in which the default group stands for the
states not listed, and the sign-off's figure is explained rather than matched. The power session now propagates the clocks, so
the tree's pins take their own slews (-0.18 mW at full load), and its summary lists the clock tree,
registers and combinational logic in mW beside the sign-off's groups. No ``[power]`` setting of the
sign-off configuration is wrong, and none was changed.

Our power script cannot agree with the sign-off's full-load figure, because the sign-off's engine
counts the flops' default internal-power groups on top of their state-dependent ones. A one-off run
of the sign-off's engine on the sign-off's parasitics and our own activity gives 26.64 mW of cells
for the workload, within 0.14% of the sign-off, and the ratios pass on that basis too.

=================  ===========  ==========  ===========  =====================
run                before       after       after ratio  sign-off engine, ratio
=================  ===========  ==========  ===========  =====================
workload           21.851 mW    21.671 mW   full load    26.641 mW
idle (pen absent)  0.856 mW     0.844 mW    3.9%         0.917 mW, 3.4%
quarter rate       6.668 mW     6.602 mW    30.5%        8.201 mW, 30.8%
=================  ===========  ==========  ===========  =====================

The gated-flop share is 99.7% in every run, and the check still fails on a pen-absent limit of 1%
and on an idle dump whose clock was renamed.

On the later layout with the routing corridors (runs ``closure`` and ``release-1.0``) the same
method gives 21.55 mW of cells at full load, 0.96 mW (4.4%) with the pen absent and 6.68 mW (31.0%)
at quarter rate, and the sign-off's engine 29.50 mW with the SRAMs. The pen-absent figure rose
with the clock tree, which takes 0.88 mW in idle there against 0.76 mW on the full4 layout. Those are the figures that the
README and *Integration notes* give.

Not checked
-----------

- Our parasitics are the flow's nominal extraction. The router cannot scale extracted capacitance
  to max RC, so the sign-off reads 0.34 mW more switching power at full load, 1.6% of the cells'
  total.
- The router's rule for default groups was found with the one-flop runs above. Its help does not
  state it.
- Glitches are counted by neither method. SRAM power is the Liberty's access energy at the slow
  corner.
- The runs used the testbench of the full4 commit. The three dumps are byte for byte those of the
  previous power run.
