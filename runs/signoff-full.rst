signoff-full: full sign-off runs in both modes
==============================================

Four whole runs of the sign-off command on the routed layout, in the ``func`` and ``shift`` modes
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
``--record``. It ended in SIGNOFF PASS. full4 repeated it, again with ``--record``, after the unit
placement guides changed the layout (see ``guides.rst``), and also ended in SIGNOFF PASS.

=======================  ============  ============  ============
figure                   full2         full3         full4
=======================  ============  ============  ============
setup slack, func slow   +1.218 ns     +1.218 ns     +1.362 ns
hold slack, func fast    +0.064 ns     +0.064 ns     +0.085 ns
setup slack, shift slow  +2.931 ns     +2.931 ns     +4.529 ns
clock skew               0.365 ns      0.365 ns      0.302 ns
power (workload, slow)   29.89 mW      29.89 mW      29.65 mW
IR drop                  0.05%         0.05%         0.04%
DRC markers              0             0             0
lines, branches covered  99.8%, 98.8%  99.8%, 98.8%  99.8%, 98.8%
mutants caught, all      27 of 30      27 of 30      27 of 30
mutants caught, control  19 of 20      19 of 20      19 of 20
=======================  ============  ============  ============

The kit's extra DRC rules take over half an hour on this GDS, so the full runs leave them out. A
run of the DRC check alone with them (``drc_extra2``, 2,315 s, on the GDS of full4) passed with no
marker, as an earlier one (``drc_extra``) had on the GDS of full3. Not run: the density rules. The drop is computed with feed points
on an assumed chip grid (see *Integration notes*, *Supplies*).
