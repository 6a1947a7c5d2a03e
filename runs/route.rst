route: global and detailed routing
==================================

Global routing with the layer adjustments that had served other IHP blocks (0.65 on Metal2, 0.5
on Metal3, 0.15 above) did not converge. The congestion map showed the 50 um channel between the
SRAM columns at 139 to 146% of what the detailed router can fill, because the placer put the
solver in the east strip and the slices' traffic runs up the channel.

==========================  ================
adjustment                  final overflow
==========================  ================
0.65, 0.5, 0.15             6,459
0.1 on every layer          1,700
Metal1 only                 10
none                        0
==========================  ================

With no adjustment the detailed router still finished clean in about a minute, so the flow routes
with none, and the global route stage stops with an error on any overflow. No routing reserve is
left in the central channel for later changes. A fence for the solver band, or a wider channel, is
the fix, and it changes the floorplan.

The first detailed route left 306 Metal1 spacing faults and shorts where the supply rails ended
against the SRAMs' obstructions. Rows now stop one halo (4 um) short of the SRAM sides, and the
next route had no violation. Antenna repair left no violation either.
