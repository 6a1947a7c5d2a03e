Runs
====

One row for each run that decided something. Setup and hold are the worst slacks in ns at the
slow corner (hold also at the fast corner where it was measured), TNS in ns, overflow in global
routing tracks, DRC as the detailed router's count, and area as the core in mm2 with the placed
utilization. Figures before the clock tree use ideal clocks.

===================  =================  ==========  =====  ================  ========  =====  ==============
run                  stage reached      setup WNS   TNS    hold              overflow  DRC    area
===================  =================  ==========  =====  ================  ========  =====  ==============
place-1              detailed place     +0.116      0      -0.665 / -0.275   0 (est.)  n/a    3.14, 57.5%
cts-1                clock tree         -1.245      --     -0.220 / -0.086   n/a       n/a    3.14, 58.4%
cts-2                clock repair       +1.319      0      +0.163 / +0.100   n/a       n/a    3.14, 58.4%
groute-1             global route       --          --     --                6,459     n/a    3.14, 58.5%
groute-2             global route       +1.273      0      +0.180 / +0.101   0         n/a    3.14, 58.5%
route-1              detailed route     --          --     --                0         306    3.14, 58.5%
route-2              fill               +1.290      0      +0.132 / +0.059   0         0      3.14, 58.5%
signoff-pd1          partial sign-off   +1.2        0      recovery -1.10    0         0      3.14, 58.5%
signoff-pd4          partial sign-off   +1.218      0      +0.182 / +0.064   0         0      3.14, 58.5%
signoff-full1        full sign-off      --          --     --                0         --     3.14, 58.5%
signoff-full2        full sign-off      +1.218      0      +0.182 / +0.064   0         0      3.14, 58.5%
signoff-full3        full sign-off      +1.218      0      +0.182 / +0.064   0         0      3.14, 58.5%
guides-1             clock tree         -11         --     --                n/a       n/a    3.14
guides-2             fill               +1.381      0      +0.196 / +0.078   0         0      3.14, 58.5%
signoff-full4        full sign-off      +1.362      0      +0.269 / +0.085   0         0      3.14, 58.5%
drc_extra2           DRC, extra rules   --          --     --                --        0      3.14, 58.5%
corridors-1 to -10   global route       --          --     --                1 to 29   n/a    3.14
corridors-5          fill               +1.143      0      +0.243 / +0.075   0         0      3.14, 58.6%
signoff-c1           full sign-off      +1.097      0      +0.277 / +0.091   0         0      3.14, 58.6%
corridors-11         fill               +1.139      0      +0.262 / +0.073   0         0      3.14, 58.5%
signoff-c2           full sign-off      +1.048      0      +0.274 / +0.088   0         0      3.14, 58.5%
closure              full sign-off      +1.048      0      +0.274 / +0.088   0         0      3.14, 58.5%
release-1.0          release sign-off   +1.048      0      +0.274 / +0.088   0         0      3.14, 58.5%
drc_extra            DRC, extra rules   --          --     --                --        0      3.14, 58.5%
outline-1.6 (19)     global route       --          --     --                1 to 76   n/a    2.85
outline-1.65         fill               +1.180      0      +0.269 / +0.086   0         0      2.85, 58.6%
closure-1.1          full sign-off      +1.184      0      +0.294 / +0.086   0         0      2.85, 58.6%
release-1.1          release sign-off   +1.184      0      +0.294 / +0.086   0         0      2.85, 58.6%
drc_extra-1.1        DRC, extra rules   --          --     --                --        0      2.85, 58.6%
scan-en-1            fill               +1.171      0      +0.251 / +0.083   0         0      2.85
scan-en-2 to -4      global route       --          --     --                1 or 2    n/a    2.85
scan-en-5            fill               +0.805      0      +0.255 / +0.092   0         0      2.85, 58.7%
signoff-se1          full sign-off      +0.825      0      -- / +0.091       0         0      2.85, 58.7%
scan-en-6            fill               +0.782      0      +0.268 / +0.092   1 (res.)  0      2.85, 58.8%
signoff-se2          full sign-off      +0.804      0      -- / +0.091       1 (res.)  0      2.85, 58.8%
scan-en-7            fill               +0.787      0      +0.263 / +0.091   1 (res.)  0      2.85, 58.8%
handshake-fix        fill               +1.002      0      +0.147 / +0.072   0         0      2.85, 58.5%
closure-1.1b         full sign-off      +0.984      0      +0.225 / +0.073   0         0      2.85, 58.5%
release-1.1b         release sign-off   +0.984      0      +0.225 / +0.073   0         0      2.85, 58.5%
drc_extra-1.1b       DRC, extra rules   --          --     --                --        0      2.85, 58.5%
eco-1                ECO, fill          +1.002      0      +0.147 / +0.072   n/a       0      2.85, 58.5%
eco-force            ECO, fill          +1.002      0      +0.147 / +0.072   n/a       0      2.85, 58.6%
eco-2                ECO, fill          +1.002      0      +0.147 / +0.072   n/a       0      2.85, 58.5%
closure-1.2          full sign-off      +0.984      0      +0.225 / +0.073   n/a       0      2.85, 58.5%
release-1.2          release sign-off   +0.984      0      +0.225 / +0.073   n/a       0      2.85, 58.5%
drc_extra-1.2        DRC, extra rules   --          --     --                --        0      2.85, 58.5%
spares-1             spares, fill       +1.002      0      +0.147 / +0.072   n/a       0      2.85, 59.0%
preview13            partial sign-off   --          --     --                n/a       --     2.85, 59.0%
density-scratch      DRC, density       --          --     --                --        1      2.85, 59.0%
closure-1.3          full sign-off      +0.984      0      +0.225 / +0.073   n/a       0      2.85, 59.0%
release-1.3          release sign-off   +0.984      0      +0.225 / +0.073   n/a       0      2.85, 59.0%
density-1.3          DRC, density       --          --     --                --        1      2.85, 59.0%
drc_extra-1.3        DRC, extra rules   --          --     --                --        2      2.85, 59.0%
trial-1.4            metal fix          +1.002      0      +0.147 / +0.072   n/a       0      2.85, 59.0%
metal-1              metal fix, fill    +1.002      0      +0.147 / +0.072   n/a       0      2.85, 59.0%
drc_extra-1.3.1      DRC, extra rules   --          --     --                --        0      2.85, 59.0%
density-1.3.1        DRC, density       --          --     --                --        1      2.85, 59.0%
density-1.4          DRC, density       --          --     --                --        1      2.85, 59.0%
drc_extra-1.4        DRC, extra rules   --          --     --                --        0      2.85, 59.0%
closure-1.4          full sign-off      -3.095      -3.10  +0.225 / +0.073   n/a       0      2.85, 59.0%
closure-1.4b         full sign-off      +0.983      0      +0.225 / +0.073   n/a       0      2.85, 59.0%
release-1.3.1        release sign-off   +0.984      0      +0.225 / +0.073   n/a       0      2.85, 59.0%
release-1.4          release sign-off   +0.983      0      +0.225 / +0.073   n/a       0      2.85, 59.0%
release-all          release sign-off   +0.983      0      +0.225 / +0.073   n/a       0      2.85, 59.0%
retime-1.4           retimed, 7.407 ns  -0.286      -7.66  +0.147 / +0.072   n/a       n/a    2.85, 59.0%
trial-2.0            fill and spares    +0.143      0      +0.197 / +0.080   1         0      2.85, 59.3%
grade-d              fill and spares    +0.440      0      +0.190 / +0.086   --        0      2.85, 59.4%
grade-e              fill and spares    +0.050      0      -- / +0.087       --        0      2.85, 59.4%
grade-i              fill and spares    +0.204      0      +0.221 / +0.086   2         0      2.85, 59.4%
closure-2.0          full sign-off      +0.094      0      +0.264 / +0.094   n/a       0      2.85, 59.4%
release-2.0          release sign-off   +0.094      0      +0.264 / +0.094   n/a       0      2.85, 59.4%
drc_extra-2.0        DRC, extra rules   --          --     --                --        0      2.85, 59.4%
density-2.0          DRC, density       --          --     --                --        1      2.85, 59.4%
correlate-2.0        timed, 2.0 layout  +0.094      0      +0.264 / +0.094   n/a       n/a    2.85, 59.4%
trial-2.1            routed rounds      +0.275      0      -- / --           n/a       n/a    2.85, 59.7%
layout-2.1a          detailed route     +0.340      0      -- / --           --        0      2.85, 59.6%
layout-2.1b          fill and spares    +0.371      0      +0.163 / +0.075   1         0      2.85, 59.7%
signoff-2.1w         full sign-off      +0.370      0      +0.173 / +0.075   n/a       0      2.85, 59.7%
density-2.1          DRC, density       --          --     --                --        1      2.85, 59.7%
drc_extra-2.1        DRC, extra rules   --          --     --                --        0      2.85, 59.7%
closure-2.1          full sign-offs     --          --     --                n/a       --     2.85, 59.7%
closure-2.1b         full sign-off      +0.370      0      +0.173 / +0.075   n/a       0      2.85, 59.7%
release-2.1          release sign-off   +0.370      0      +0.173 / +0.075   n/a       0      2.85, 59.7%
late-nets-2.1        timed with fill    +0.297      0      +0.156 / +0.081   n/a       n/a    2.85, 59.7%
layout-2.2a          fill and spares    +0.406      0      +0.179 / +0.084   3         0      2.85, 59.8%
layout-1.5a          global route       --          --     --                5         n/a    2.85, 59.4%
layout-2.2b          fill and spares    +0.359      0      +0.124 / +0.065   1         0      2.85, 59.9%
signoff-2.2w         full sign-offs     +0.359      0      +0.126 / +0.066   n/a       0      2.85, 59.9%
density-2.2          DRC, density       --          --     --                --        1      2.85, 59.9%
release-2.2          release sign-offs  +0.359      0      +0.126 / +0.066   n/a       0      2.85, 59.9%
closure-2.2          release sign-offs  +0.359      0      +0.126 / +0.066   n/a       0      2.85, 59.9%
layout-2.3           fill and spares    +0.248      0      +0.308 / +0.064   4         0      2.85, 59.9%
signoff-2.3w         full sign-offs     +0.249      0      +0.307 / +0.064   n/a       0      2.85, 59.9%
release-2.3          release sign-offs  +0.249      0      +0.307 / +0.064   n/a       0      2.85, 59.9%
density-2.3          DRC, density       --          --     --                --        1      2.85, 59.9%
===================  =================  ==========  =====  ================  ========  =====  ==============

Records:

- ``place-1.rst``: first placement of the full netlist
- ``cts.rst``: clock tree and the SRAM branch
- ``route.rst``: global and detailed routing
- ``signoff-partial.rst``: the first partial sign-off runs
- ``signoff-full.rst``: the full sign-off runs in both modes
- ``guides.rst``: unit placement guides
- ``corridors.rst``: routing reserve beside the SRAM block (runs corridors-1 to -11, c1 and c2)
- ``power-basis.rst``: the project's power figures against the sign-off command's
- ``views.rst``: hand-off views and their read-back
- ``closure.rst``: clean-checkout sign-off at the frozen outline, recorded
- ``release.rst``: release sign-off, the extra DRC rules and the views of release 1.0
- ``area.rst``: RTL area recovery for release 1.1, unit by unit
- ``outline-1.1.rst``: the outline of release 1.1 and its global-routing runs (outline-1.6, outline-1.65)
- ``integration-1.1.rst``: timing models and density of the release 1.1 layout for the integration notes
- ``release-1.1.rst``: clean-checkout sign-off, release run, extra DRC rules and views of release 1.1
  (runs closure-1.1, release-1.1, closure-1.1b, release-1.1b)
- ``scan-enable.rst``: ``scan_en`` timed in the shift mode, the scan enable tree, the row-channel mouths
  and the ``test_mode`` slew (runs scan-en-1 to -7, signoff-se1 and -se2)
- ``bench-1.1.rst``: bench runs for the surviving mutants and the commit handshake fault they found
  (run handshake-fix)
- ``bench-1.2.rst``: bench of the 1.2 ECO, the check field from a register of ones
- ``eco-1.2.rst``: the ECO stage of release 1.2, its sign-off and release runs (eco-1, eco-force, eco-2,
  closure-1.2, release-1.2, drc_extra-1.2)
- ``spares-1.3.rst``: spare cells and fill of release 1.3, its sign-off and release runs (spares-1,
  preview13, density-scratch, closure-1.3, release-1.3, density-1.3, drc_extra-1.3)
- ``metal-1.4.rst``: the fill of release 1.3.1 and the metal-only fix of release 1.4, their sign-off
  and release runs (trial-1.4, metal-1, drc_extra-1.3.1, density-1.3.1, density-1.4, drc_extra-1.4,
  closure-1.4, closure-1.4b, release-1.3.1, release-1.4, release-all)
- ``grade-2.0.rst``: the 135 MHz speed grade of release 2.0, from release 1.4 timed at its clock to
  its sign-off and release runs (retime-1.4, trial-2.0, grade-b to grade-i, slack-2.0h, closure-2.0,
  release-2.0, drc_extra-2.0, density-2.0)
- ``fill-2.1.rst``: release 2.1, the grade timed on the sign-off's parasitics and repaired with its
  fill: what ran before the review, the layouts, the fill timing, the correlation and the sign-off
  runs (correlate-2.0, trial-2.1, layout-2.1a, layout-2.1b, signoff-2.1w, density-2.1, drc_extra-2.1,
  late-nets-2.1, closure-2.1, closure-2.1b, release-2.1)
- ``repair-2.2.rst``: releases 2.2 and 1.5, the commit handshake repaired: the faults before the
  repair, the first draft and its review, the layouts and the sign-off runs (layout-2.2a,
  layout-1.5a, layout-2.2b, signoff-2.2w, density-2.2, release-2.2, closure-2.2)
- ``pending-2.3.rst``: releases 2.3 and 1.6, ``PENDING`` held through the reload: the fault's
  case, the layout, the fill timing and the sign-off runs (layout-2.3, signoff-2.3w, release-2.3,
  density-2.3)
