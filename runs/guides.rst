guides: unit placement guides from the data flow
================================================

After the first sign-off the solver still sat in the east strip, so the slices' traffic crossed the
50 um channel between the SRAM columns. With the usual IHP layer adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) global routing overflowed by 4,141 tracks, 2,959 of them in that channel.

``flow/guides.tcl`` now places a box for each unit before global placement, sized for the unit's
area at a density of 0.6. The units are found by their register names, and the unnamed gates join
the unit that reaches them in the fewest nets of up to 16 pins. The solver is centred under the
SRAM block, each slice under its own SRAM's pins, the front-end interface, references and
write-back over the front-end pins, the lanes in chain order to either side, and the APB slave and
report queue under their pins.

The placer offers no soft guide: suggested and inclusive regions both kept every other cell out. A
first try kept the boxes through timing-driven placement, and the repair buffers had to stand
outside them, so wire length rose from 2.1 to 6.9 m and setup reached -11 ns at the clock tree. That
run was stopped. The boxes now seed a first pass without timing and are removed before the
timing-driven pass goes on from the guided places. The units stay where the boxes put them.

==========================================  ==============  ==============
figure                                      no guides       guides
==========================================  ==============  ==============
overflow with the layer adjustments         4,141           1,715
of which in the central channel             2,959           1,664
overflow with no adjustment (the flow)      0               0
detailed route violations                   0               0
setup worst slack, slow                     +1.290 ns       +1.381 ns
hold worst slack, slow and fast             +0.132, +0.059  +0.196, +0.078
SRAM clock lead, slow                       0.516 ns        0.650 ns
wire length, detailed                       2.95 m          3.05 m
==========================================  ==============  ==============

The guides stay on. What is left of the overflow is the SRAM address, control and clock rising in
the central channel, which the guides cannot move. Routing with the adjustments needs a wider
channel, which changes the frozen outline. The SRAM clock lead is now 0.15 ns over the plan's
0.5 ns, which adds hold margin at the SRAM inputs and takes setup margin from them.

The statement above that a wider channel changes the frozen outline was wrong. Utilization counts
cells and macros over the core, and the SRAM block had about 312 um of strip on either side, so the
channel was widened inside the same outline (``runs/corridors.rst``).
