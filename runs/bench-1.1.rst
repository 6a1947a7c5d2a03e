Bench runs for the surviving mutants, and the fault they found
==============================================================

The release run of 1.1 failed on the mutant bar alone: the bench caught 25 of 30 of the first draw
(bar 85%) and 17 of 20 of the control draw. Two survivors were behaviour that no run drove. The
bench grew by one run and two parts of the reset run, written from *Interface of Fretwork-ASD*
without reading the RTL's logic, and no existing check was removed or loosened.

New runs
--------

- ``clip`` drives SHIFT 0 and 1 with pens at both rails, results just inside them, and peaks stepped
  through the clip level on fixed lines, and compares every report bit with the model. It catches
  the lane clip at low shift (survivor 6, ``upper_same[1]`` stuck at 1) in 10 of its 14 stepped
  bursts. The specification's *Verification* section lists the SHIFT values of every run.
- ``reset`` cuts three bursts whose ring tone clips at SHIFT 4 (tuning word 0B000000) by a core
  reset, and checks the burst after each. A ring phase register without reset (survivor 13) fails
  all three.
- ``reset`` reads ``COMMIT`` back to back through 48 commits that core resets cut, 1 to 12 ``clk``
  edges after the write, with resets of 3 and 60 ns. A read that gives PENDING 0 must find
  ``fe_ready`` high, and PENDING must not read 1 after a 0 without a write or a reset. This follows
  from the interface, where PENDING reads 1 until the copy is done and the handshake has closed. It
  catches the reload raised on a stale acknowledge (control survivor 91).
- ``reset`` applies 3 ns core resets zero to three ``clk`` edges after ``fe_ready`` falls for a
  commit's copy, with the write moved through ten ``clk`` phases.

The eleven runs take 15.7 s together in the simulator, against the bench check's 40 s. The reset run
now reaches about 112,700 of its 120,000-cycle watchdog.

The fault
---------

The last part failed on the frozen RTL (commit 627c29c, run ``reset``, seed 4). Its reports matched
the model, but the COMMIT read decided at 711,030 ns gave PENDING 0 with ``fe_ready`` low, and the
read at 711,070 ns gave PENDING 1 again with no write and no new reset (6 errors in 40 cuts). The
sign-off's own bench showed the same failure at the same time.

A 3 ns core reset right after the core's copy cleared the acknowledge after a ``pclk`` edge had
caught it. The APB side completed the commit on that pulse while the core, out of reset, copied the
still-raised request again. That second acknowledge arrived during the automatic reload, which
completed on it at once, and the core then copied a third time after PENDING had fallen. Software
that writes the shadow set as soon as PENDING reads 0 could have had a half-written set copied.

The core half of the handshake (the request synchronizer and the acknowledge on ``clk``) is now
reset by the APB reset through a reset synchronizer of its own on ``clk``, so a core reset leaves
the handshake as it stands (commit 09c80bc). The copy made before the reset completes its commit,
and the reload follows once that handshake has closed. All eleven runs pass, the equivalence proof
and the crossing check ran again in the sign-off, and the layout was rebuilt at the same outline.
The presetn reset crossing names the new synchronizer.

Mutants
-------

=====================================  ===================  ===================
draw                                   release 1.1          this release
=====================================  ===================  ===================
first (bar 85%)                        25 of 30             27 of 30 (90%)
control (bar 70%)                      17 of 20             19 of 20 (95%)
=====================================  ===================  ===================

The control draw has two more mutants that the sign-off proved equivalent and replaced. The
survivors, numbered as the sign-off numbers them on the fixed RTL:

- 5: ``rotate_x`` of a ring slice without reset. It is loaded one cycle before the sum stage reads
  it, and a core reset clears the scan pipeline, so its reset value is never read.
- 14: the read enable of ring SRAM 2 stuck at 1. The SRAM then drives the written word on its
  output during writes, and the slice captures that output only in the cycle after a scan read;
  writes and scans never overlap.
- 27: bit 7 of a value compared with 0 in a signed compare, which reads only the sign.
- 104 (control): ``|read_valid`` dropped from the FSK decoder's unit clock enable. Whenever it is
  non-zero, ``reading`` or ``pass_step`` already holds the gate open.

For each, that it changes nothing at the ports is our reasoning from the RTL, not a proof: the
sign-off's proof left them undecided. The draw itself changed with the RTL (mutant 0 is now in the
new reset synchronizer). Control mutant 103, the FSK decoder's gate held open, is one of the two that
the sign-off proved equivalent, since it changes power alone; the power check's full-load rule fails
it. Mutants 7 (the lane clip), 13 (the ring phase reset) and 91 (the stale acknowledge) are caught by
the new parts of ``clip`` and ``reset``.
