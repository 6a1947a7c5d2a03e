closure: clean-checkout sign-off at the frozen outline
======================================================

We cloned commit 066ca06 into an empty folder that has the sign-off's lock folder beside it, linked
``build/`` to an empty folder, and ran::

   make THREADS=7 SIGNOFF_FLAGS=--record signoff

The flow rebuilt the netlist, the layout and the GDS from the committed files. Its final DEF was
byte for byte the one of run ``c2``, built at the same thread count in the working folder. The
project's own checks then ran with their bad inputs, and the sign-off command last, in 13 minutes.

Own checks
----------

.. code-block:: text

   chain 0: 1065 flops, 2325 bits compared, passed
   ...
   chain 7: 135 flops, 3255 bits compared, passed
   PASS  pen absent: 0.956 mW is 4.4% of full load 21.552 mW (limit 15%)
   PASS  quarter rate: 6.675 mW is 31.0% of full load 21.552 mW (limit 40%)
   PASS  flops behind clock gates: 99.7% in every run (target 90%)
   note: floorplan utilization 55.99% (netlist with scan flops and SRAMs over the core)

The bench passed all ten runs from the random power-up state, the reset check passed on the RTL
and on the routed netlist, and the floorplan and scan target check passed. Each check failed on
its bad input, for example:

.. code-block:: text

   FAIL: chain 7 is cut ahead of u_apb_regs/prdata_q[0]$_DFF_PP0_, which is fed from net 1'b0
   FAIL  pen absent: 0.956 mW is 4.4% of full load 21.552 mW (limit 1%)
   FAIL: 1 placement rows run in the central corridor, first at (1112.32, 786.24)

Sign-off
--------

.. code-block:: text

   PASS  bench        14 of 14 items passed, 87 s
   PASS  slack        39 of 39 items passed, 199 s
   PASS  routing      6 of 6 items passed, 497 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  lvs          10 of 10 items passed, 673 s
   PASS  drc          3 of 3 items passed, 787 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fretwork: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ==============  ==============
figure                                      ``full4``       ``closure``
==========================================  ==============  ==============
setup slack, func, slow                     +1.362 ns       +1.048 ns
hold slack, func, slow and fast             +0.269, +0.085  +0.274, +0.088
shift setup, slow                           +4.529 ns       +4.239 ns
clock skew, port skew                       0.302, 0.130    0.246, 0.135
static drop                                 0.04%           0.07%
power, workload (sign-off's engine)         29.65 mW        29.50 mW
wire length                                 3.05 m          3.12 m
die area                                    3,367,920 um2   3,367,920 um2
global-routing overflow, usual reserve      1,715           0
==========================================  ==============  ==============

The figures are recorded in ``runs/signoff.csv``. Nothing was waived or left open. The kit's extra
DRC rules and its density rules are not part of this run (see ``runs/views.rst``).
