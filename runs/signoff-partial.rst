signoff-partial: first partial sign-off runs
============================================

Four runs of the sign-off command with ``--only
slack,electrical,clocks,placement,macros,grid,routing,antenna`` on the routed layout.

- pd1: shift-mode recovery failed at -1.10 ns on 389 endpoints, because ``rst_n`` passed through up
  to 65 cells. The router's noise repair had added buffers on the reset nets. Scan-in hold failed
  by 26 ps, and 3 slew and 2 load limits were broken. We turned the noise repair off, added the
  shift scenes to the repairs, and gave slew and load 20% margins.
- pd2: slack passed. Five slew and two load pins were still over, on nets that detour round an SRAM
  row.
- pd3: one pin was at 302 fF against 300 fF. A repair on the extracted wires with a 25% margin and an
  incremental reroute followed.
- pd4: all eight checks passed.

==================  ==========  ==========
figure              pd1         pd4
==================  ==========  ==========
setup, slow         met         +1.218 ns
hold, fast          -0.026 ns   +0.064 ns
recovery, shift     -1.10 ns    met
slew violations     3           0
load violations     2           0
clock skew          n/a         0.365 ns
==================  ==========  ==========

Not run in these: DRC, LVS, power, IR drop, equivalence, crossings and the function group.
