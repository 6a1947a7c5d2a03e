Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below came with a failing case. A second review of the
plan, again by reading alone, added the cases S-1 to S-6. The table gives the case, its severity,
the fix that is now in the specification, and the bench run or flow run that covers it. The area
work of release 1.1 changed the lanes, the reference generator, the write-back, the slices and the
solver, and the changed plan was reviewed once more in the same way, with a model and bench of the
reviewer's own. That review found no fault with a failing case, and its points are R2-1 to R2-5.
The plan of the release 1.2 ECO (specification, *ECO of release 1.2*) was reviewed in the same way,
with the release 1.1 netlist, the patched synthesis and the extracted cone at hand. A first draft of
the ECO stage had already been run once on the layout, so the review read it too. Its findings are
E-1 to E-5, and all were fixed before the ECO's sign-off. The plan of release 1.3 (specification,
*Spare cells and fill of release 1.3*) was reviewed before its stages first ran, with the release
1.2 layout at hand for measurements. Its findings are P-1 to P-8, four of them serious, and each
changed the plan. The plan of release 1.4 (specification, *Metal-only fix of release 1.4*) was
reviewed before the stage first ran under make, with release 1.3's layout and a trial of the wiring
table on a scratch copy of its database at hand. Its findings are M-1 to M-8, four of them serious.
The plan of release 2.0 (specification, *Speed grade of release 2.0*) was reviewed by reading alone,
with release 1.4's layout timed at the grade's clock, the trial and the grade's layout of that time
and a partial sign-off of it at hand. The trial had run to a routed layout, since the flow takes
minutes, and the grade's flow settings had been tried on three layouts. Its findings are G-1 to
G-12, three of them serious, and each changed the plan or the flow before the grade's sign-off. The
plan of release 2.1 (specification, *Timing with fill of release 2.1*) was reviewed before release
2.1's first layout, by reading and by recomputing from the measurements on release 2.0's layout. A
trial of the routed rounds on release 2.0's routed database had run before the review. Its findings
are T-1 to T-7, one of them serious, and each changed the plan or the flow. The repair of releases
1.5 and 2.2 (specification, *Commit handshake repair of releases 1.5 and 2.2*) was reviewed on its
first draft, after one layout, by a reviewer who had no part in it, with the RTL, the constraints
and simulations of its own. Its findings are H-1 to H-5, one of them serious, and the first two
changed the RTL before the releases' layout.

Bench runs are named by their ``+test=`` argument (see *Verification* in the README).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Bursts back to back at W = 4. The next burst's first beat arrives while the last windows of
       the previous one are still being written and the solver scans the image, so the image, the
       flags and the burst number are overwritten.
     - serious
     - ``fe_ready`` falls after the closing beat and stays low until the image is released. The
       solver latches flags and number at the last-write strobe. Window results carry their own
       group and half-bit numbers. Commits apply only between bursts.
     - ``workload`` (every report checked against the model)
   * - DR-2
     - A core reset between a report's two words leaves the MCU pairing the next report's first
       word with the lost second word.
     - serious
     - Bit 63 marks a report's first word.
     - ``reset``
   * - DR-3
     - A commit while the core is held in reset, or a core reset in mid-traffic, loses the active
       set without a flag.
     - serious
     - A pending request survives the core reset. The APB side sees every core reset, sets a
       sticky bit and reloads the last committed set (see S-5).
     - ``reset``
   * - DR-4
     - An APB reset during a pending commit clears the shadow set while the core may still copy
       it, so the active set is torn.
     - serious
     - The request falls at once, and the shadow set takes its reset values two ``pclk`` cycles
       later.
     - ``apb``
   * - DR-5
     - The two-pass FSK read needs a 1,088-flop buffer.
     - minor
     - Reads alternate between the two pairs for each half-bit, keeping one running phasor.
     - ``workload``, ``edges`` (pressure checked)
   * - DR-6
     - All six slices finish two lines in the same cycle, and the next address restarts the sums
       before the solver has read them.
     - minor
     - A hold register in each slice.
     - ``workload`` (every peak checked)
   * - DR-7
     - Back-to-back bursts cannot average three samples per cycle, because the solver needs a gap.
     - minor
     - The rate is defined within a burst, and the gap is a rule of the port (at most 800
       cycles).
     - ``workload`` (figures ``samples_per_kcycle`` and the gap check)
   * - DR-8
     - Lane counts other than 12 and 14 break the slot schedule.
     - minor
     - ``LANES`` is even and at least 12, and every window starts on a new beat.
     - synthesis at 12 and elaboration at 14
   * - DR-9
     - An out-of-range W or shift overflows the arithmetic.
     - minor
     - Such writes end with ``pslverr`` and change nothing.
     - ``registers``
   * - DR-10
     - The Gaussian fit divides zero by zero when a and b share a logarithm.
     - minor
     - A denominator that is not negative gives offset zero.
     - ``edges``
   * - DR-11
     - A status read returns a torn word across a core reset.
     - minor
     - Snapshot data flops have no reset.
     - ``reset`` (core resets at 16 points of a waiting status read)
   * - DR-12
     - A report carries the next burst's flags.
     - minor
     - As DR-1, latched at the hand-over.
     - ``frames``, ``workload``
   * - S-1
     - A burst that ends early, or a core reset in mid-burst, leaves a partial window, so the
       last-write strobe never comes and ``fe_ready`` stays low for good.
     - serious
     - A burst closes at ``last`` or at the schedule's end. A partial window is dropped and the
       strobe is always raised. Beats outside a burst are dropped until ``first``.
     - ``frames``, ``reset``
   * - S-2
     - With the report queue full, the image was released before the report was queued, so the
       next burst could overwrite it or lend its flags to the waiting report.
     - serious
     - The image is released only when the report has entered the queue. The gap rule allows for
       the extra cycles.
     - ``stalls``
   * - S-3
     - A commit served right after the closing beat changes the shift while the last lanes are
       still rounding.
     - serious
     - A commit is served only when no burst is open and the last window has been written.
     - ``commit``
   * - S-4
     - The APB side used the reset synchronizer's output, which falls asynchronously, as data.
     - serious
     - A ``sync_2ff`` on ``pclk`` follows the reset synchronizer before any logic reads it.
     - structure, checked by the crossings check of the sign-off
   * - S-5
     - A core reset reloads a shadow set that software was part way through writing.
     - serious
     - The automatic reload happens only when the shadow set equals the last committed one.
       Otherwise ``RELOAD_NEEDED`` is set and the core waits for a commit.
     - ``reset``
   * - S-6
     - \|I\| + \|Q\| depends on the carrier phase, which steps between groups, so a still pen
       moves by up to 17/256 line at a group boundary.
     - serious
     - A magnitude from an octant fold and three shift-and-add steps, within 0.8% at any phase.
     - ``edges`` (position against the ideal pen)
   * - R2-1
     - The plan kept the FSK decoder's 64-bit word register on an estimate of 4.7 ns of logic
       behind it, while the slices now fold and take two rotation steps in one cycle, which is as
       deep. The reason given did not hold up.
     - minor
     - *Planned size* now says the estimate was not timed, and lists the step (about 64 flops) as
       open.
     - none yet; a slow-corner timing run of the changed decoder would settle it
   * - R2-2
     - The budgets had no row for the two paths this work lengthened: the write-back's pair
       arithmetic straight into the SRAM pins, now without a register, 1.4 mm from the top SRAMs,
       and the slices' fold with two rotations.
     - minor
     - No change to the design. Both are ordinary single-cycle paths at the slow corner.
     - slack check of the sign-off (every path at or above the block's worst setup slack)
   * - R2-3
     - A core reset in the cycle of an SRAM write can leave one word mixed, since the SRAM inputs
       now come straight from flops with an asynchronous reset.
     - minor
     - The interface says so. Every complete burst writes all 1,536 words before the solver reads,
       so no report reads the word.
     - ``reset`` (core resets in mid-burst, later reports checked)
   * - R2-4
     - ``QUEUE_FULL`` did not say what it means while a report is half sent.
     - minor
     - The interface gives it as two reports, three words when one is half sent.
     - ``stalls``
   * - R2-5
     - The interface claims its rules for any even ``LANES`` of 12 or more, but only 12 is built.
     - minor
     - The interface says that only 12 is built and run. LANES = 14 was traced through the rules in
       the RTL, not built or simulated.
     - none for other lane counts
   * - E-1
     - The copy step names a bench patch that did not exist yet, so ``make eco-copy`` stops on a clean
       checkout and ``make signoff`` never reaches the ECO.
     - serious
     - The bench patch is in place (E-2).
     - ``make eco-copy`` in the clean-checkout sign-off run
   * - E-2
     - The model patch alone fails every bench run: the bench's model rules expect the CRC of 000
       to be 0 and of 001 to be 3, compare the CRC with a division from zeros over all 4,096 words,
       and expect ``check_ok`` 1 from the silent pen (pressure 000, check field 0).
     - serious
     - The bench patch updates the rules (A, 9, and the division of the word with its first four
       bits inverted) and the silent pen's expectation. The interface states that a burst without a
       pen reports ``check_ok`` 0 from release 1.2.
     - all bench runs on the patched copy in the ECO's sign-off
   * - E-3
     - After the repairs or the antenna repair add a cell, the ECO stage legalized with the start
       cells no longer locked, so any start cell could move and fail the frozen placement check.
       A new gate that the repair only resized was not legalized at all.
     - serious
     - Every legalization of the stage locks the start cells, and it runs whenever the repairs
       change any cell or master.
     - ECO stage with a hold margin of 0.6 ns, which forces hold buffers (runs/eco-1.2.rst)
   * - E-4
     - The plan called the new cone at least five gates deep. From ``bits[12]`` it is two gates.
     - minor
     - The plan gives the depths and bases the hold argument on the existing zero-gate paths from
       the same registers to ``second*_q[46]``.
     - hold at both corners in the ECO's sign-off
   * - E-5
     - The configuration called the removed cells 25 gates and one repeater. They are 26 gates, and
       the three repeaters on the old cone's inputs stay, because they drive other registers.
     - minor
     - Comment corrected.
     - frozen check of the ECO's sign-off (the list of removed cells)
   * - P-1
     - The frozen clock-tree check counts every cell with a clock pin as a sink, so the 48 spare
       flops and 48 spare clock gates show as 96 added sinks although their clocks are tied low.
       The plan allowed no exception.
     - serious
     - The configuration lists ``spare_*`` under ``except`` with its reason, and nothing else.
     - frozen check of release 1.3's sign-off
   * - P-2
     - In release 1.2, 15,889 of the 34,209 Metal1 signal segments cross a fill cell, over 24% of
       the fill area. The legalizer does not see wires, so a spare can land under a held wire and
       short to it, or force a neighbour to reroute.
     - serious
     - The planner places spares only on fill sites whose span, widened by 0.42 um, holds no
       signal Metal1 or Via1 shape, and prefers sites with Metal2 free above the input pins. Each
       centre has 222 to 790 such sites within 30 um, against 163 that a group needs.
     - spare stage (route violations, nets rerouted) and the frozen check
   * - P-3
     - Activ needs 148,700 um2 of fill in about 382,000 um2 of free area. The kit's 3.4 um tile at
       1.6 um spacing gives 34.87%, under the 35% minimum, and GatPoly fill with its 1.1 um
       spacing to Activ fill lowers that further.
     - serious
     - Activ fill uses 5 um squares at 1 um spacing (about 37%). No GatPoly fill is drawn, since
       GatPoly is at 21% against 15% and has no window rule.
     - the kit's density rules on the filled GDS
   * - P-4
     - The plan gave no fill shapes for Metal2 and Metal3. With the kit's 5 by 2 um fill tile at
       1.2 um spacing, sample windows in the lane band reach only 13 to 20% on Metal2, and the
       global figure would stay far under 35%.
     - serious
     - Metal fill runs in several passes from 5 um squares down to 1 um strips at 0.42 um spacing.
       Every layer's global and window figures are measured and recorded.
     - the kit's density rules on the filled GDS
   * - P-5
     - 1,008 cells are 2.7% of 37,681, not 2.0%; 37,681 was not explained; the rows cover 1.75 mm2,
       not 1.9 mm2.
     - minor
     - The plan gives 2.0% for the 768 spares and 2.7% with the ties, names 37,681 as the standard
       cells of the patched synthesis, and uses 1.75 mm2.
     - none
   * - P-6
     - The 250 um distance bound had no metric and no start grid. From an 8 by 6 grid the largest
       distance is 179 um straight and 248 um Manhattan; from a 12 by 4 grid it is 282 um
       Manhattan.
     - minor
     - The plan fixes the 8 by 6 start grid and the Manhattan metric, and the bound is 300 um to
       allow for each group's spread around its centre.
     - spare check on the 1.3 layout
   * - P-7
     - The spliced DEF carries no dont_touch, so a database read back from it loses the attribute.
     - minor
     - The stage sets dont_touch on the final database and reports the count, which the spare check
       holds to 1,008.
     - spare check on the 1.3 layout
   * - P-8
     - Fill drawn only into the streamed GDS is lost when a later fix streams the database again,
       and the frozen check cannot show that the base layers' fill stayed the same.
     - minor
     - The fill script writes the fill as a layout of its own, which the build merges and a fix
       clears and refills. A checksum of its Activ layer shows the base fill unchanged.
     - fill script's region mode, shown once on the design
   * - M-1
     - The spare check, the spare map and the stage report that they read expect release 1.3's
       ties on every spare, so ``make metal-checks`` stops on the fixed layout, and three targets of
       the plan (held-wire comparison, GDS comparison and its bad input) have no rule.
     - serious
     - The spare check and map take the wiring table, check the used spares against it and hold the
       others as before. The rules are written, each with its bad input.
     - spare check, held-wire comparison and GDS comparison on the 1.4 layout
   * - M-2
     - The frozen check reads the DEF, which has no fill, so the unchanged Activ, Metal5 and
       TopMetal1 fill rests on a GDS comparison that did not exist, against a release 1.3.1 that was
       not defined.
     - serious
     - Release 1.3.1 is release 1.3 with the corrected fill. The GDS comparison takes each layer and
       datatype, and fails outside Metal1 to Metal4 and Via1 to Via3.
     - GDS comparison of 1.3.1 and 1.4, and its bad input
   * - M-3
     - The stage took the first slack of each report, so read-data bit 16 showed its bounded crossing
       (7.339 ns) instead of the address path (6.593 ns), and an endpoint with no path passed.
     - serious
     - The stage takes the least slack over all path groups and fails on an endpoint with no path.
     - the stage's new-path figures
   * - M-4
     - Release 1.4 would carry release 1.3's Metal5 fill spacing fault (M5Fil.b), since it keeps
       Metal5 and its fill.
     - serious
     - The fill is corrected in release 1.3.1 first, and 1.4 takes that fill.
     - the kit's extra rules on the GDS of 1.3.1 and of 1.4
   * - M-5
     - The widened clock-rule boxes also covered Metal1 pins of neighbouring cells and passed the die
       edge, so the router's closing count could never be clean, and the check on the true shapes does
       not see the rule.
     - minor
     - Boxes are widened from Metal2 up and clipped to the die, the stage fails on any router
       violation that names a changed net, and the spliced layout, where the nets carry their rule, is
       checked again.
     - the stage's route checks
   * - M-6
     - The net mode refilled only around the fix's wires, leaving gaps where changed nets had wires in
       release 1.3.
     - minor
     - The fill zones are taken from both DEFs.
     - GDS comparison (fill only changes on the fix's layers)
   * - M-7
     - The edit removed whole wires of changed nets, which would lose Via4 and Metal5 shapes that the
       route cannot draw again.
     - minor
     - The edit stops on a changed net with wiring from Via4 up.
     - none (no changed net has such wiring)
   * - M-8
     - A dont_touch net missing from the layout was skipped, and the comparison's list of nets that may
       change came from the edit that it checks.
     - minor
     - A missing dont_touch net stops the stage, and the comparison derives the list from the wiring
       table and the start DEF.
     - held-wire comparison and its bad input
   * - G-1
     - The plan said that the SRAM clock lead costs the SRAM inputs' hold. The lead helps their hold
       (+0.190 ns at the slow corner, about -0.36 without it) and costs their setup, which the plan did
       not list. The timing budgets of release 1.1 say the same wrong thing.
     - serious
     - The plan states the lead's window: the read capture below, the SRAM inputs' setup above, and
       their hold, which the lead helps. SRAM-input setup is a class of the table and of the
       retiming script.
     - ``make grade-retime``, sign-off slack check
   * - G-2
     - The cost of each fix was incomplete, and full-load power was deferred although it had been
       measured (22.44 mW against 19.43 mW).
     - serious
     - A cost table by step with cells, area and full-load power.
     - power targets of release 2.0
   * - G-3
     - The strap comparison and the synthesis goals were named as checks but ran in no sign-off target,
       and the grade was in neither ``make signoff`` nor ``signoff-all``.
     - serious
     - The frozen section holds TopVia1 and TopMetal1, the synthesis goals and their bad input are
       prerequisites of ``signoff-grade``, ``make signoff`` signs off 2.0 and ``signoff-all`` runs it.
     - sign-off frozen check (6 of 6), ``test-grade-synth-goals``
   * - G-4
     - The class table held only register-to-register setup and SRAM-input hold. Ports, hold at the
       fast corner, shift mode, reset recovery and SRAM-input setup were missing.
     - minor
     - The plan gives those classes from the sign-off of the released layout.
     - sign-off slack check
   * - G-5
     - The constraint change was right, but its reason was given as one clock period, which does not
       hold in shift mode.
     - note
     - The plan cites the locked limit on the longest bound and says what the reset bound does in
       shift mode.
     - sign-off constraint checks
   * - G-6
     - A 0.2 ns margin for every path is a blunt fix for one kind of net.
     - minor
     - Kept, with its measured cost. The synthesis aim and the pins from release 1.4 took most of the
       slice paths' slack since, and the margin's share is in the cost table.
     - flow stage reports
   * - G-7
     - The ring repair ignored rings that were left, parsed the router's messages outside tools/, and
       does not repair a rerouted net again.
     - minor
     - A ring that is left stops the stage, and the repair lives in tools/. The rerouted nets are timed
       at the stage's end and at the sign-off.
     - stage reports (``wiring_faults 0``)
   * - G-8
     - The patched spare stage's comment still named release 1.2's folder.
     - note
     - Comment fixed.
     - --
   * - G-9
     - The goals' headroom had no stated rule, and the spare row could be read as 1,248 cells.
     - note
     - About 1% over the trial, stated; the row gives 768 spares and 240 ties.
     - --
   * - G-10
     - No RTL change was justified by the rule, but the plan's wording for a later change was looser
       than the specification's rule for the grade's RTL changes (*Speed grade of release 2.0*,
       sources).
     - note
     - A later change needs a patch of its own that names the path report.
     - --
   * - G-11
     - The trial and the retiming of release 1.4 had no run record.
     - minor
     - Run record ``runs/grade-2.0.rst``.
     - --
   * - G-12
     - The bench applies 7.408 ns, its time step's nearest value.
     - note
     - Stated once in the plan.
     - --
   * - T-1
     - The setup goal (0.2 ns) and the routed margin (0.25 ns) did not cover the fill's cost end by
       end: on release 2.0 a lane field register loses 0.207 ns to the fill and an SRAM input
       0.563 ns, and 562 ends lose more than 0.25 ns. An end that met both margins could still fail
       with the fill, and no step repaired it.
     - serious
     - The routed stage draws the fill on its own layout, times it as grounded metal on the sign-off's
       parasitics and repairs to 0.10 ns with it. The fill check times every corner.
     - release 2.1 stage report (``setup_with_fill_ns``), ``make fill-timing``
   * - T-2
     - The trial's figure with fill timed release 2.0's fill on another layout, where 5,016 fill
       rectangles overlap its wires.
     - minor
     - Figure dropped; the rounds with fill draw the fill on their own layout.
     - release 2.1 stage report
   * - T-3
     - The trial read the constraints only before the parasitics, so its 1,057 cells were hold
       buffers on misread ports, which cost ``rep_ready`` 0.30 ns of setup. The hold margin and that
       loss were not stated.
     - minor
     - The constraints are read again after each extraction. The plan states the hold margin, what
       the trial's cells were, and takes the cost from the layout.
     - correlation of release 2.1 (``make grade21-correlate``)
   * - T-4
     - The output ports' gap was given for setup only, and its cause did not fit hold, which moves
       the same way.
     - minor
     - Both checks and both clocks stated, with the cause as measured. The correlation check knows
       the class and fails on any other.
     - ``make test-grade21-correlate``
   * - T-5
     - The SRAM clock lead's window left out the capture's hold, which the fill narrows, and quoted a
       hold gain from grounded fill as a bound.
     - minor
     - Four sides listed; where the fill raises a hold slack the figure without fill counts.
     - --
   * - T-6
     - The global-route estimate was never timed (the run stopped at EST-0005), its factors came from
       another netlist, and the placement factors were checked on the layout that set them.
     - minor
     - The measurement routes the layout globally again; both estimates are scaled on capacitance
       and resistance, their accuracy is stated, and the release's stage reports check them out of
       sample.
     - ``make correlate-2.0``
   * - T-7
     - Several figures were wrong: the extraction's range by class, reset recovery's agreement (8 ps),
       the worst hold end with fill, the median net, and the typical corner, which the sign-off
       times and the fill check did not.
     - note
     - Figures corrected. The fill check times the typical corner in a session of its own for each
       mode.
     - ``make test-fill-timing``
   * - H-1
     - The draft left the ``clk`` half of the commit handshake without a reset and cleared it through
       a synchronizer of ``presetn``, which needs ``clk`` to run. With ``clk`` stopped while
       ``presetn`` is low, as before a PLL locks, a four-state power-up left ``COMMIT`` and
       ``pslverr`` unknown and lost the first commit, and a stale acknowledge could drop it in
       silicon.
     - serious
     - The reset synchronizer of ``presetn`` on ``clk`` clears the request's first stage and the
       acknowledge at once again. Only the request's last stage has no reset, and the copy's taken
       flag is a flop of the core's reset.
     - ``make reset-check`` (stopped-clock phase)
   * - H-2
     - The draft reloaded whenever a reload's acknowledge arrived while the APB side still saw the
       core in reset, which happened after about half of all single core resets. ``fe_ready`` fell
       again for two cycles, and a burst opened in between kept ``PENDING`` at 1 until its end.
     - moderate
     - The reload follows evidence. The core copies again after a reset while the request is up, and
       the APB side reloads when it sees the core running without a set (``cfg_loaded``
       synchronized).
     - ``reset`` (single resets and long second resets)
   * - H-3
     - The shift constraints rest on the tester holding both resets high through capture, which no
       document stated, and the path from the reset ports through the test bypass is then timed in
       neither mode.
     - moderate
     - The interface and the integration notes state the rule and that the scan patterns must
       constrain both resets to 1, which leaves that path untested by them.
     - --
   * - H-4
     - The interface still said that the APB reset withdraws the request at once, and the
       integration notes gave ``presetn`` setup arcs to ``pclk`` alone.
     - minor
     - The interface gives the first ``clk`` edge after ``presetn`` falls. The notes give the arcs to
       both clocks, and none in the shift models of releases 1.5 and 2.2.
     - --
   * - H-5
     - The tree under review held no test of the repair.
     - moderate
     - The ``reset`` run sweeps a second core reset of one and of 40 cycles across the reload and
       checks one copy after single resets, and the reset check has a stopped-clock power-up.
     - ``reset``; ``make test-reload-case``; ``make reset-check``
