views: hand-off views and their read-back
=========================================

We built the hand-off views from a frozen copy of the last signed-off layout (its routed files, kept
while the layout is rebuilt) and read each one back. The views went to a folder of their own, with
the layout's files marked as up to date so that make would not rebuild them::

   make views views-check test-views-check FLOW_DIR=build/baseline/flow VIEWS=build/views_try \
     -o build/baseline/flow/15_fill.odb -o build/baseline/flow/final.spef ...

The three model sessions took 18 s together, the read-back 8 s and the six bad views 9 s. These
figures are to be refreshed on the final layout.

Review of the view rules
------------------------

Each timing model was already written in a router session with only its own corner loaded, and the
fast model does not carry slow delays. Three faults were found in the rules around it:

- The copy of the constraints had two targets in one ungrouped rule, so make ran it once for each
  (``make -n`` listed the copy twice). It is now a grouped rule.
- ``set_driving_cell`` was removed from ``environment.sdc`` only. It is now removed from every file
  of the models' copy, so a driver line moved to another file cannot reach the models.
- ``views`` named only ``func.sdc`` of the constraints. It now names all eight files, so
  ``shift.sdc`` and everything the two modes source are part of the set.

Each model session now prints the parasitics that its corner rests on. The three models and the
LEF were byte for byte the same as those of the old rules.

We also checked what the models carry, by writing the slow model again from constraints without
the clock uncertainty, and without both the uncertainty and the derates. Figures in ns are the first
entries of each table:

===================================  ========  ==============  ============
slow model                           as built  no uncertainty  neither
===================================  ========  ==============  ============
setup, ``fe_valid`` to ``clk``       0.722     0.722           0.533
clock-to-output, ``rep_valid``       2.577     2.577           2.577
latest clock tree delay, ``clk``     2.116     2.116           2.116
minimum period, ``clk``              7.314     7.054           6.674
===================================  ========  ==============  ============

So the setup and hold arcs include the 5% derates, the clock-to-output arcs and tree delays do not,
and the uncertainty appears only in the minimum period. Reading the SPEF before the constraints, so
that the mean clock arrival is found on extracted wires, gave the same model byte for byte.

Read-back
---------

The link of the LEF and the slow model at a one-instance top in OpenROAD, with ideal clocks:

.. code-block:: text

   link: top with 22 ports from 237 pins of the LEF, supplies left out
   link: u_fretwork linked to fretwork_slow/fretwork with 235 pins
   link: setup from fe_valid at u_fretwork/fe_valid: required 6.31, arrival 3.51, slack 2.80 ns (MET)
   link: setup to rep_valid at rep_valid: required 4.13, arrival 0.65, slack 3.49 ns (MET)
   link: LEF and slow model at a one-instance top: PASS

The slow model's port arcs against the port budgets, and the corners against each other:

.. code-block:: text

   budgets: fe_valid fe_data[*]                      setup 0.723 (fe_valid) + tree 2.196 + outside 3.500 = 6.419 <= 8.435 ns: PASS
   budgets:   5 of 65 ports have no arc: fe_data[59] fe_data[60] fe_data[61] fe_data[62] fe_data[63]
   budgets: rep_valid rep_data[*]                    output 3.216 (rep_data[60]) - tree 1.422 + outside 4.300 = 6.094 <= 8.435 ns: PASS
   budgets: psel penable pwrite paddr[*] pwdata[*]   setup 2.243 (paddr[6]) + tree 0.911 + outside 10.000 = 13.154 <= 19.740 ns: PASS
   budgets: prdata[*] pready pslverr                 output 1.611 (pready) - tree 0.817 + outside 10.000 = 10.794 <= 19.740 ns: PASS
   corners: clock-to-output of rep_data[57]: slow 2.680, typical 1.724, fast 1.169 ns (fast/slow 0.44, at most 0.8): PASS

The ports without arcs are the reserved bits 63 to 59 of the front-end beat and the byte bits 1
and 0 of ``paddr``, which nothing reads. The GDS and the netlists:

.. code-block:: text

   gds: extent (0.240, 0.240) to (2303.280, 1462.620) um
   gds: LEF outline (0, 0) to (2303.280, 1462.620) um
   gds: note, the LEF outline includes an empty strip of 0.240 um on the west and 0.240 um on the south
   gds: top cell and extent against the LEF: PASS
   ports: the LEF has 22 signal ports (235 pins) and the supplies VDD VSS
   ports: names, directions and widths against fretwork.v and fretwork_power.v: PASS

Each part failed on its bad view:

=====================  =====================================================================
bad view               line that failed
=====================  =====================================================================
model_pin              ``link: LEF pin rep_ready has no pin in the model``
setup_enlarged         ``budgets: fe_valid fe_data[*] setup 5.723 ... = 11.419 <= 8.435 ns: FAIL``
slow_as_fast           ``corners: ... slow 2.796, typical 1.799, fast 2.796 ns (fast/slow 1.00 ...): FAIL``
unknown_constraint     ``FAIL: ...core_ports.sdc:10: line not understood: set_input_transition ...``
lef_size               ``gds: the layout's north-east corner (2303.280, 1462.620) is not the LEF's SIZE``
port_renamed           ``ports: rep_ready is a pin of the LEF and no port of fretwork.v``
=====================  =====================================================================

Density
-------

The kit's density rules ran once on the signed-off GDS, in 642 s:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/baseline/flow/final.gds \
     --topcell=fretwork --density_only --density_thr=4 --mp=4 --run_dir=build/views_try/density/run

   Activ      Density % = 31.70%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 14.91%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  7.44%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 16.18%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M4.j', 'M2.j', 'M4Fil.h', 'TM2.c', 'M3Fil.h', 'M2Fil.h', 'M1Fil.h', 'TM1.c',
   'M1.j', 'M3.j', 'M5Fil.h', 'AFil.g', 'M5.j'}

Every failure is a minimum, as expected of a block without fill. The figures by layer are in
*Integration notes*, *Fill and density*. The deck found no boundary on the datatype it reads and
used the layout's extent, which is the same area.

Estimates and open items
------------------------

- The typical and fast models rest on the SPEF of the slow model, so they are estimates. The slow
  model's SPEF comes from the kit's one set of extraction rules, not from the sign-off command's
  own extraction at each corner.
- The read-back judges setup and clock-to-output only. Hold at the ports is not checked against the
  models.
- The models are functional only. No shift-mode model is written, so shift timing at the chip has
  to be flat.
- The LEF's outline includes the 0.24 um strip between zero and the die origin on the west and
  south. A chip that abuts the block there leaves that gap.
- The port constraint files source the sign-off command's helper by its installed path, which a
  chip team may not have.
- Not run here: the views on the final layout, which the next layout run replaces.
