Interface of Fretwork-ASD
=========================

This note fixes what is seen at the ports and registers of ``fretwork``. It is written so that a
testbench can be built from it and from the processing rules in *Fretwork-ASD specification*,
section *Processing*, which define every figure of a report. Where two requests meet on one
address or resource, it gives the outcome, or says that the order is free.

``LANES`` is 12 in the delivered block. The rules below are written for any even ``LANES`` of at
least 12, with G = ceil(96 / LANES) groups, but only 12 is built and run in the testbench.

Ports
-----

============  ===  =====  =======  =============================================================
port          dir  width  clock    meaning
============  ===  =====  =======  =============================================================
clk           in   1               core clock, 115 MHz
rst_n         in   1               core reset, active low, asserted asynchronously
fe_valid      in   1      clk      front-end beat valid
fe_data       in   64     clk      front-end beat
fe_ready      out  1      clk      the core accepts a beat in this cycle
rep_valid     out  1      clk      report word valid
rep_data      out  64     clk      report word
rep_ready     in   1      clk      the MCU takes the word in this cycle
pclk          in   1               APB clock, 50 MHz, asynchronous to ``clk``
presetn       in   1               APB reset, active low, asserted asynchronously
psel          in   1      pclk     APB select
penable       in   1      pclk     APB access phase
pwrite        in   1      pclk     APB write
paddr         in   12     pclk     APB byte address
pwdata        in   32     pclk     APB write data
prdata        out  32     pclk     APB read data
pready        out  1      pclk     APB transfer complete
pslverr       out  1      pclk     APB error response
test_mode     in   1               test mode: clock gates open, reset synchronizers bypassed
scan_en       in   1      both     scan shift enable, high to shift and low to capture
scan_in       in   8               scan chain inputs
scan_out      out  8      both     scan chain outputs (chain 7 is the ``pclk`` chain)
============  ===  =====  =======  =============================================================

In functional operation ``test_mode`` and ``scan_en`` are held low. All outputs are driven from
flip-flops, apart from ``scan_out``, which comes from the last flop of each chain.

``pclk`` may stop between APB transfers. The core runs on without it, and the reload after a core
reset waits for it.

Front-end stream
----------------

A beat is transferred in a cycle in which ``fe_valid`` and ``fe_ready`` are both high.
``fe_ready`` is registered and does not depend on ``fe_valid`` in the same cycle.

======  ==========================================================================
bits    field
======  ==========================================================================
13:0    slot 0 sample, two's complement
17:14   slot 0 lane index
31:18   slot 1 sample
35:32   slot 1 lane index
49:36   slot 2 sample
53:50   slot 2 lane index
56:54   slot valid, bit 54 for slot 0
57      first: the beat carries the burst's first sample
58      last: the beat carries the burst's last sample
63:59   reserved, ignored
======  ==========================================================================

Schedule
~~~~~~~~

A burst is a fixed sequence of beats set by the active window length W (rounds per window):

- A round is one sample for each lane, in lane order 0 to ``LANES`` - 1, three to a beat.
- A window is W rounds on one group and takes B = ceil(W * ``LANES`` / 3) beats. Every window
  starts on a new beat, so the last beat of a window has invalid padding slots when W *
  ``LANES`` is not a multiple of 3.
- A half-bit period is G windows, groups 0 to G - 1 in order.
- A burst is 32 half-bit periods, so it has 32 * G * B beats (4,096 with 12 lanes and W = 4).

Lane l of group g carries line g * ``LANES`` + l. Lines 0 to 55 are the rows and lines 56 to 95
the columns. A lane whose line is above 95 is scheduled like the others, and its results are
dropped.

The schedule gives each sample slot an expected lane index and each slot an expected valid bit
(1 for a sample, 0 for padding). The sample of a scheduled slot is used as it stands, whatever its lane index and
valid bit say. A padding slot's sample is never used.

Framing and checks
~~~~~~~~~~~~~~~~~~

While no burst is open, a beat with ``first`` set opens a burst, and a beat without it is
accepted and dropped (status bit ``STRAY``). An open burst closes with the first of these beats:

- the beat with ``last`` set;
- the beat that completes the schedule's 32 * G * B beats.

Each check below sets a flag of the burst, which its report carries.

==============  ==================================================================================
flag            set when
==============  ==================================================================================
slot_error      a sample slot's lane index differs from the schedule's, a sample slot has its
                valid bit low, or a padding slot has it high (a padding slot's lane index is not
                checked)
frame_error     ``first`` is set on a beat other than the burst's first (the beat is otherwise
                used as a normal beat); ``last`` closes the burst before the schedule's end; or the
                schedule's last beat arrives without ``last``
==============  ==================================================================================

A window that a burst leaves unfinished is discarded. Its image words, and those of every window
that the burst never reached, keep their earlier contents. In the report of a burst with
``frame_error`` set, only bit 63 of each word, the burst number and the ``slot_error`` and
``frame_error`` flags are defined.

After a missing ``last`` the front end usually goes on sending. Those beats find no open burst and
are dropped until the next ``first``.

fe_ready and image ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fe_ready`` is high in a cycle when all of these hold:

- the core is out of reset and holds an active set whose ``ENABLE`` bit is 1;
- the image is free, or a burst is open (it owns the image from its first beat);
- no commit is being applied (see *Commit*).

``fe_ready`` never falls inside an open burst. It falls in the cycle after the beat that closes a
burst, and stays low while the image belongs to the solver. The image passes to the solver once the
last window of the burst is written, and is released when the burst's report has entered the report
queue. ``fe_ready`` rises again in the cycle after the release.

Rates, gap and latency
~~~~~~~~~~~~~~~~~~~~~~

Within a burst the core takes one beat every cycle, so three samples per cycle with 12 lanes. The
gap rule of the port is:

- with ``rep_ready`` held high, ``fe_ready`` rises again at most 800 cycles after the cycle that
  accepted the closing beat;
- the report's first word is valid at most 1,000 cycles after that cycle, with ``rep_ready`` held
  high (the report latency limit);
- with the report queue full, the solver keeps the image, so ``fe_ready`` stays low until the MCU
  takes a report.

A front end that sends bursts back to back therefore sees a gap of up to 800 cycles between a
burst's last beat and the next first beat.

Report stream
-------------

Each burst gives one report of two 64-bit words on ``rep_valid``, ``rep_ready`` and ``rep_data``.
A word is transferred in a cycle in which ``rep_valid`` and ``rep_ready`` are both high, and
``rep_data`` holds its value while ``rep_valid`` is high and ``rep_ready`` low. Reports leave in
burst order. The report queue holds two reports.

Word 0:

=======  ==============================================================
bits     field
=======  ==============================================================
14:0     tip row position, unsigned, 1/256 line
29:15    tip column position
44:30    ring row position
59:45    ring column position
62:60    zero
63       1, marks a report's first word
=======  ==============================================================

Word 1:

=======  ==============================================================
bits     field
=======  ==============================================================
15:0     row tilt, tip row position minus ring row position, signed
31:16    column tilt, signed
43:32    pressure word
47:44    check field as received
48       check_ok: the check field equals the CRC-4 of the pressure word (see below)
49       slot_error
50       frame_error
51       saturated: a result of the burst was clipped to 16 bits
52       tip row peak on an axis edge
53       tip column peak on an axis edge
54       ring row peak on an axis edge
55       ring column peak on an axis edge
62:56    burst number
63       0
=======  ==============================================================

The CRC-4 of ``check_ok`` uses the polynomial x^4 + x + 1 over the pressure word, most significant
bit first, with no final inversion. Release 1.2 starts its register from 1111, where release 1.1
started from 0000. A pen that computes the check field from 0000 therefore gets ``check_ok`` 0 from
release 1.2 for every pressure word. For the pressure word 5A3 the check field is 7 from 0000 and D
from 1111. A burst without a pen decodes pressure word 000 with check field 0, so its report has
``check_ok`` 1 in release 1.1 and 0 in release 1.2.

Positions count from the first line of their axis: a column position of 256 is line 57. The burst
number counts the bursts opened since the core reset, from 0, modulo 128.

APB registers
-------------

The slave follows APB with ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
``pready`` and ``pslverr``. ``paddr[1:0]`` is ignored. Accesses complete with no wait state,
apart from a read of ``STATUS`` and an access in the first four ``pclk`` cycles after an APB reset,
which waits for the delayed clear of the shadow set. An access is decided in its setup phase, and a
write takes effect at the end of that cycle. An error response changes nothing, and a read with an
error returns zero.

=======  ===========  ======  ============================================================
address  register     access  fields
=======  ===========  ======  ============================================================
0x000    TIP_TUNE     RW      [31:0] tip tuning word, reset 0
0x004    RING_TUNE    RW      [31:0] ring tuning word, reset 0
0x008    CONFIG       RW      [10:0] WINDOW, reset 16; [20:16] SHIFT, reset 4; [24] ENABLE,
                              reset 0
0x00C    COMMIT       RW      write 1 to [0] to request a commit; read [0] PENDING, [1] CLEAN
0x010    STATUS       RO      core status, taken by snapshot
0x014    EVENTS       RW1C    [0] CORE_RESET, [1] RELOAD_NEEDED
0x018    ID           RO      [7:0] ``LANES``, [15:8] G, [19:16] REVISION
=======  ===========  ======  ============================================================

Bits that the tables do not list read 0.

``TIP_TUNE``, ``RING_TUNE`` and ``CONFIG`` form the shadow set. A write to one of them ends with
``pslverr`` when a commit is pending, or, for ``CONFIG``, when WINDOW lies outside 4 to 1024 or
SHIFT above 16. A tuning word adds to its phase accumulator once per accepted beat, so a tone of
frequency f at a beat rate of 115 MHz needs a tuning word of round(f / 115 MHz * 2^32).

``COMMIT.CLEAN`` is 1 while no write to the shadow set has been accepted since the last commit
completed, and an APB reset clears it. It sets, and ``EVENTS.RELOAD_NEEDED`` clears, when the core's
acknowledge of the copy arrives, two or three ``pclk`` cycles before ``PENDING`` clears.
A write of 1 to ``COMMIT[0]`` while ``PENDING`` is 1 ends with ``pslverr``. A write of 0 does
nothing. Writes to ``STATUS`` and ``ID``, and any access to an address not listed, end with
``pslverr``.

``STATUS`` fields, all from the core:

=======  ==============  ===================================================================
bits     name            meaning
=======  ==============  ===================================================================
6:0      BURSTS          bursts opened since the core reset, modulo 128
8        LOADED          the core holds an active set
9        OPEN            a burst is open
10       SOLVING         the image belongs to the solver
11       QUEUE_FULL      the report queue holds two reports (three words, when one report is half sent)
12       SLOT_ERROR      a burst with slot_error was seen since the core reset
13       FRAME_ERROR     a burst with frame_error was seen since the core reset
14       STRAY           a beat was dropped outside a burst since the core reset
15       SATURATED       a saturated result was seen since the core reset
16       CHECK_ERROR     a report with ``check_ok`` 0 entered the report queue since the core reset
=======  ==============  ===================================================================

``ID.REVISION`` reads 1 from release 1.4 on, which is the first release with ``CHECK_ERROR``. Both
read 0 in earlier releases. A report with ``frame_error`` carries no defined ``check_ok``, so
``CHECK_ERROR`` after such a report is undefined too.

A read of ``STATUS`` asks the core for a snapshot and completes when the snapshot arrives, with at
most four wait states. When fewer than two idle ``pclk`` cycles separate it from the previous
``STATUS`` read, it waits up to six, because the previous request must be withdrawn first. A
snapshot is a copy of the fields taken in one ``clk`` cycle.

Commit
~~~~~~

Software writes the shadow set and then writes 1 to ``COMMIT[0]``. ``PENDING`` reads 1 from that
write until the core has copied the shadow set into its active set and the handshake has closed.
The core applies a commit only while no burst is open and after the previous burst's last window
has been written. It then holds ``fe_ready`` low for two cycles and copies the whole set in one
cycle. A burst therefore runs from its first beat to its last on one active set. A commit that the
core can apply at once clears ``PENDING`` at most seven ``pclk`` cycles after its write takes
effect.

Cases where requests meet:

- A commit against a burst start: a burst whose first beat is accepted before the core takes the
  commit runs on the old set, and the commit waits for its end. A commit that has completed
  (``PENDING`` reads 0) before a burst's first beat is offered applies to that burst. When the
  request reaches the core in the cycle that accepts a first beat, the burst wins. Between those
  bounds the order is free.
- A shadow write while a commit is pending ends with ``pslverr`` and changes nothing.
- A commit request while the core is held in reset stays pending and is served after the reset.
- The first commit after power-up gives the core its first active set. Until then ``fe_ready``
  is low.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop reset
synchronizer on its own clock. No port accepts a transfer while the logic behind it is in reset:
``fe_ready``, ``rep_valid``, ``pready`` and ``pslverr`` are low in reset.

Core reset (``rst_n`` alone):

- The active set, the open burst, the image ownership, the report queue (a half-sent report too),
  the burst number and the ``STATUS`` flags are cleared. The SRAM contents are kept, except that a
  reset in the cycle of an SRAM write can leave that one word mixed. No report reads it, because
  every complete burst writes all 1,536 words before the solver reads any.
- After the release ``fe_ready`` stays low until the core has an active set again. ``rep_valid``
  stays low until the next report, whose first word has bit 63 set, so the MCU can find the report
  boundary again.
- The APB side sees the core's reset, however short, through its own synchronizers. It sets
  ``EVENTS.CORE_RESET`` at the third ``pclk`` edge after ``rst_n`` falls. If ``COMMIT.CLEAN`` is 1,
  ``COMMIT.PENDING`` reads 1 from the second edge, and at the third the APB side raises a commit by
  itself, which it passes to the core one edge later, so the last committed set is reloaded.
  Otherwise it sets ``EVENTS.RELOAD_NEEDED``, and the core stays without an active set until
  software commits. A commit that was pending at the reset stays pending and is served after it. A
  core reset leaves the commit handshake as it stands, so a copy that the core made before the reset
  completes its commit, and the reload follows once that handshake has closed. A reset that wipes a
  copy while its request is still up makes the core copy the same set again after the reset. The
  automatic reload counts as a pending commit, so ``COMMIT.PENDING`` reads 1 and writes to the
  shadow set and writes of 1 to ``COMMIT[0]`` end with ``pslverr`` until it completes, which is
  after the core leaves reset. With no burst open, it completes at most 15 ``pclk`` cycles after
  ``rst_n`` rises.
- A second core reset that begins before the APB side has seen the first one end sets no event of
  its own. The APB side then tells from the core whether it still holds a set. If ``COMMIT.CLEAN``
  is 1 and the core has none once the APB side sees it running, the set is reloaded, and
  ``PENDING`` reads 1 from the first reset until that reload completes.
- While the APB side sees the core in reset, a read of ``STATUS`` ends at once with ``pslverr``.
  The other registers work as usual.
- The front end may go on sending a burst that the reset cut. Its beats are dropped as stray beats
  until the next ``first``.

APB reset (``presetn`` alone):

- A pending commit request is withdrawn, and the core sees the withdrawal at its first ``clk`` edge
  after ``presetn`` falls. The shadow set and ``EVENTS`` take their reset values two ``pclk`` cycles
  later. If the core had already taken the request, it completes its copy of the unchanged shadow
  set; otherwise it makes none. Which of the two happens is free, but the active set is never a mix
  of old and new values.
- The core's active set, an open burst and the report stream are not affected.
- A core reset that ends before ``presetn`` is released is not reported and may lose its reload,
  so after an APB reset software reads ``STATUS.LOADED`` and, when it reads 0, writes the shadow
  set again and commits it.
- The slave completes no transfer while in reset. The first access after the release completes
  normally.

Releases before 1.5 and 2.2 can lose the reload to a second core reset of the kind above, let the
APB reset withdraw the request between ``clk`` edges, and leave the resets and crossings untimed for
hold in shift mode. Releases 1.5 and 2.2 read ``PENDING`` 0 for one ``pclk`` cycle before a reload
that waits for the APB side to see the core running (see *Fretwork-ASD release notes*).

``EVENTS`` bits are cleared by writing 1. ``RELOAD_NEEDED`` also clears when ``COMMIT.CLEAN``
sets. After an APB reset the slave takes the core to be running. If ``rst_n`` is still low one
``pclk`` cycle after ``presetn`` is released, as at power-up, that counts as a core reset, so from
the fifth ``pclk`` cycle after the release ``EVENTS`` reads 3 until software clears it. If
``rst_n`` rises within that cycle, ``EVENTS`` reads 0 or 3.

Test mode
---------

With ``test_mode`` high every clock gate is open and both reset synchronizers pass their reset
input straight through. ``rst_n`` and ``presetn`` are held high through every shift and capture.
With ``scan_en`` high as well, the eight chains shift from ``scan_in`` to ``scan_out``, chains 0 to
6 on ``clk`` and chain 7 on ``pclk``, both clocks at 25 MHz. With ``scan_en`` low, the next edge of
each clock captures every flop's functional input.
``test_mode`` stays high through shift and capture, and ``scan_en`` switches between the two with
the clocks running, so it is timed against both clocks (see *Fretwork-ASD specification*, *Timing
budgets*).
