corridors: routing reserve beside the SRAM block
=================================================

The signed-off layout of run ``full4`` routed only because global routing held back no capacity
at all. With the usual IHP adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on the other layers)
it overflowed by 1,715 tracks, 1,664 of them in the 50 um channel between the SRAM columns, so a
metal fix or an ECO there had no room.

Count
-----

``make channel-count`` (``scripts/channel_count.py``) reads the routed DEF and counts, at the
middle of each SRAM row, the nets that cross on Metal2 and Metal4 in each passage, beside the
tracks that are free of supply shapes there. On the ``full4`` layout:

.. code-block:: text

   SRAM row passage          layer    tracks  free  held capacity  nets
   0        central channel  Metal2      104    86  0.65       30    66
   0        central channel  Metal4      104    86  0.15       73    76
   0        west strip       Metal2      712   578  0.65      202    92
   0        west strip       Metal4      712   578  0.15      491   185

The channel had rows, cells in them, and the via stacks from the rails to the two TopMetal1 straps
over it, ten cuts wide, which took 18 of its 104 tracks on each layer. Its 142 nets at SRAM row 0
against a capacity of 103 explain the overflow, while the strips beside the block had room to
spare. Half the channel's nets were local to slice cells that the placer had put into the channel
itself.

Fix
---

We took the rows out of the channel and widened it to 80 um, which gives 199 tracks of capacity
with the adjustments, a quarter over the 142 nets. Then we followed the overflow that was left,
one global route at a time (about 80 s each, from the netlist):

======================================================  ========  ==============================
change                                                  overflow  where
======================================================  ========  ==============================
``full4`` layout, usual adjustments                     1,715     central channel (1,664)
80 um channel without rows                              25        west SRAM edge, strap stacks
20 um outer corridors beside the SRAMs                  29        west mouth of row channel 2
corridors through the row channels, block to north      3         single gcells
rail via stacks of four cuts, not ten                   1         west strip, SRAM foot
corridors from 70 um below the block (run ``c1``)       0
die moved to the origin (abstract fix)                  1         west strip, SRAM foot
40 um outer corridors                                   1         under the tip SRAM's corner
120 um channel, 40 um outer corridors                   2         west strip
80 um channel, 20 um corridors, density 0.55            2         west strip
80 um channel, 40 um corridors, density 0.55            0         (seeds 1 and 2)
======================================================  ========  ==============================

The outer corridors serve where the strips' north-south traffic turns under the block: a TopMetal1
strap 10 um from the tip SRAM's west edge had via stacks on every rail there and left 7 or 8 of
the 18 tracks that a gcell offers. The last tracks were local nets of slice logic that the placer
packed into the strips at the block's corners. A widened central channel did not help them, and a
placement density of 0.55 in place of 0.60 spread them. Four cuts a via level carry the rails'
current many times over, and the drop stayed at a few hundredths of a percent.

The die now starts at the origin, so that the abstract's size is the die. The core, the SRAMs and
every row are where they were, and the die area (3,367,920 um2) is unchanged.

Result
------

Flow figures at the fill stage, slow corner unless stated (the flow's extraction, not sign-off's):

==========================================  ===============  ===============
figure                                      ``full4``        corridors
==========================================  ===============  ===============
global-routing overflow, usual adjustments  1,715            0
adjustments held back by the flow           none             the usual ones
detailed route violations                   0                0
central channel, nets / capacity at row 0   142 / 103        184 / 199
setup worst slack                           +1.381 ns        +1.139 ns
hold worst slack, slow and fast             +0.196, +0.078   +0.262, +0.073
SRAM clock lead                             0.650 ns         0.662 ns
SRAM input hold, slow and fast              +0.245, +0.123   +0.263, +0.120
wire length, detailed                       3.05 m           3.12 m
placement rows                              2.216 mm2        2.103 mm2
utilization, routed                         58.5%            58.5%
==========================================  ===============  ===============

Setup lost about 0.24 ns, because the slices' paths to the solver now go round the wider channel
and the corridors. It stays over 1.1 ns in the flow. The channel now carries 184 nets at SRAM row 0, more than
before, since it no longer spills into the strips, and global routing still leaves the held-back
share of every layer free.

The sign-off command on this layout (run ``c2``) passed every check but the record, whose setup
slack and wire length had moved from the recorded ``full4`` figures:

.. code-block:: text

   FAIL  record       22 of 24 items passed, 0 s
           fail setup_slack_ns: 1.0479, recorded as 1.3618 (within 0.174)
           fail wire_length_um: 3.1177e+06, recorded as 3.0522e+06 (within 6.1e+04)

Its setup slack is +1.048 ns, hold +0.274 ns (slow) and +0.088 ns (fast), shift setup +4.239 ns,
clock skew 0.246 ns, port skew 0.135 ns and drop 0.067%. The figures are recorded by the
clean-checkout run that follows.
