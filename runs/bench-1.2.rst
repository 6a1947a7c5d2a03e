Bench of the 1.2 ECO: the check field from a register of ones
==============================================================

Release 1.2 starts the CRC-4 of the check field from 1111 instead of 0000. The RTL and the model
change in eco/rtl.patch and eco/model.patch, and eco/bench.patch brings the bench along. The
released sources stay as they are, and every run below used the patched copy that ``make eco-copy``
builds.

What the bench patch changes
----------------------------

- The model rules now expect crc4(000) = A, crc4(001) = 9 and crc4(F00) = 0, and compare crc4 with
  a polynomial division over all 4096 words. The division takes the start register as an argument,
  which it adds into the first four bits of the word, and is itself held to 0, 3 and A from zeros.
- The ``silent`` scenario pen gives an empty image, which decodes as pressure 000 with check field
  0. Under 1.1 that happened to pass the check. The rule now asks for check_ok 0 there.
- A new run, ``check`` (seed 11), sends 26 bursts at SHIFT 6 and W = 4: five pens whose check
  field is the CRC from ones (words 000, F00, FFF, 001 and 800), the same five words with the CRC
  from zeros, and one random word at all 16 check-field values. Tip and ring are ten lines apart
  and carry no noise, so every pen decodes as sent. Each report is compared with the model as in the
  other runs, and its pressure, check field and check_ok are also compared with the bench's own
  division from ones. All five pens from ones must give check_ok 1, none from zeros may, and
  exactly one of the 16 check fields may.

Nothing was removed or loosened. The run reaches about 124,700 of its 150,000-cycle watchdog.

Results
-------

======================================  ====================================================
check                                   result on the patched copy
======================================  ====================================================
bench, twelve runs                      pass, 15.2 to 18.9 s together (check 2.9 to 3.3 s)
coverage                                lines 99.8%, branches 98.8%
mutants, first draw (bar 26 of 30)      27 of 30
mutants, control draw (bar 14 of 20)    19 of 20, two more proved equivalent
bench from a random power-up state      all twelve runs pass
======================================  ====================================================

The survivors are the four of release 1.1 (5, 14, 27 and 104, described in ``bench-1.1.rst``). None
of them lies in the solver's check, and tb/pending stays empty.

The new checks fail where they should:

- With the 1.1 solver, ``check`` (seed 11) fails on all ten pens from ones and from zeros and on
  two of the swept fields, for example ``from ones 000 check a: reported pressure 000 check a
  (check_ok 0), expected 000 check a (check_ok 1)`` at 42,466.9 ns, then ``0 of 5 pens with the check
  field from ones gave check_ok`` and ``5 pens with the check field from zeros gave check_ok``. The
  swept word is E5D in the sign-off's build and 8F7 in the simulator, whose random sequence differs.
- With the 1.1 model, every run fails at time 0 on ``model rule crc4(000) gives 0, expected 10``,
  followed by crc4(001), crc4(F00), crc4(800) and the 4096-word comparison. In ``registers`` the
  silent scenario fails as well.

Gate-level simulation, synthesis and the ECO layout were not part of these runs. They ran later in
the ECO's sign-off runs closure-1.2 and release-1.2 (``eco-1.2.rst``).
