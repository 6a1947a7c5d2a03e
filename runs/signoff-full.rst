signoff-full: full sign-off runs in both modes
==============================================

Three whole runs of the sign-off command on the routed layout, in the ``func`` and ``shift`` modes
at the slow, typical and fast corners.

full1 stopped in every check that reads the routed netlist as Verilog:

.. code-block:: text

   ERROR rtl   ... Cannot add cell `\reset_tree_1_0_1' because a signal with the same name was
               already created ...
   FAIL  parasitics  1563 of 55288 loaded nets have no or partial parasitics ... reset_tree_1_0_1 ...

The reset and ``scan_en`` tree builder, and the SRAM clock branch, gave each new net the name of the
buffer that drives it. Verilog keeps nets and instances in one name space, so the netlist could not
be read, and the extractor's names did not match. The nets now take an ``_out`` suffix. The layout
was otherwise unchanged, and LVS passed in that run.

full2 ran on the renamed layout with the kit's extra DRC rules left out, as a release leaves them
out above 10,000 cells. Every check passed but ``record``, which needs a recorded run. full3 was
the same layout after the outline was fixed at RTL freeze (the DEF was identical), run with
``--record``. It ended in SIGNOFF PASS.

=============================  ===========  ===========
figure                         full2        full3
=============================  ===========  ===========
setup slack, func slow         +1.218 ns    +1.218 ns
hold slack, func fast          +0.064 ns    +0.064 ns
setup slack, shift slow        +2.931 ns    +2.931 ns
clock skew                     0.365 ns     0.365 ns
power (workload, slow)         29.89 mW     29.89 mW
IR drop                        0.05%        0.05%
DRC markers                    0            0
lines and branches covered     99.8%, 98.8% 99.8%, 98.8%
mutants caught (all, control)  27/30, 19/20 27/30, 19/20
=============================  ===========  ===========

Not run: the kit's extra DRC rules and the density rules. The drop is computed with feed points
on an assumed chip grid (see *Integration notes*, *Supplies*).
