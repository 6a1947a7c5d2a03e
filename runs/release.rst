release-1.0: release sign-off, extra DRC rules and views
========================================================

We cloned commit acabb5d into an empty folder that has the sign-off's lock folder beside it, linked
``build/`` to an empty folder, and ran::

   make THREADS=7 "SIGNOFF_FLAGS=--release --record" signoff
   make THREADS=4 views views-check test-views-check
   make drc-extra

The first call built the layout and passed the own checks with their bad inputs, and then the
sign-off command refused to run, because a release compares its figures with the record and cannot
write it:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record had been written by run ``closure`` on the same layout, so we ran the sign-off again in
the same build with ``SIGNOFF_FLAGS=--release`` alone. The final DEF was byte for byte that of runs
``c2`` and ``closure``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 231 s
   PASS  drc          3 of 3 items passed, 677 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 698 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fretwork: 30 passed; not applicable: frozen, rebuilt, levels, faults

The views were built and read back in the same build, with the lines of ``runs/views.rst``, and
each read-back failed on its bad view. The kit's extra DRC rules ran on the same GDS through
``make drc-extra``, which runs the sign-off's DRC check with only ``extra_rules`` turned on:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1851 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL fretwork (not signed off): 1 passed; not run: lock, design, bench, ...

The extra rules found no marker, so the release GDS passed the kit's main and extra rules.

The kit's density rules were run on the same layout without fill, and fail their minimums as
expected (*Integration notes*, *Fill and density*). Nothing else was left out.
