Fretwork-ASD specification
==========================

Fretwork-ASD is the active-stylus demodulator of the touch controller. The pen drives its tip at
one frequency and its tilt ring at another. The block takes the analog front end's sample stream,
mixes every sample against the sine and cosine of both frequencies, stores one burst's results as
a signal image in six SRAMs, and then solves the image for the tip and ring positions, the tilt and
the pressure word. It is one flat hard macro in IHP SG13G2, closed at 115 MHz at the slow corner.
The level, its top module and its sign-off configuration are all named ``fretwork``.

The ports, the register map and the rules that meet at them are in *Interface of Fretwork-ASD*.
This note gives the processing, bit for bit, and the structure that implements it.

Processing
----------

Every figure below is an integer. ``>>>`` is an arithmetic shift to the right, which rounds toward
minus infinity. The reference model in the testbench follows these rules exactly.

References
~~~~~~~~~~

Each frequency has a 32-bit phase accumulator P. At a burst's first beat P is 0, and after each
accepted beat of the burst P advances by the active tuning word, modulo 2^32. The samples of a beat
are taken at one instant, so all three use the beat's phase.

The top eight phase bits give the quadrant q = P[31:30] and the index i = P[29:24]. The
quarter-wave table holds T[i] = round(255 * sin((2i + 1) * pi / 256)):

.. code-block:: text

   i  0..15:   3   9  16  22  28  34  41  47  53  59  65  71  77  83  89  95
   i 16..31: 100 106 112 117 123 128 134 139 144 149 154 159 164 169 174 178
   i 32..47: 183 187 191 195 199 203 207 210 214 217 220 223 226 229 232 234
   i 48..63: 237 239 241 243 245 247 248 249 251 252 253 253 254 255 255 255

The references are 9-bit signed values:

=====  ============  ============
q      sine          cosine
=====  ============  ============
0      +T[i]         +T[63 - i]
1      +T[63 - i]    -T[i]
2      -T[i]         -T[63 - i]
3      -T[63 - i]    +T[i]
=====  ============  ============

Mixing and results
~~~~~~~~~~~~~~~~~~

For each line and each window the lane forms four 32-bit sums over the window's W samples s of its
line, with c the cosine and n the sine reference of each sample's beat:

- tip I = sum of s * c_tip, tip Q = sum of s * n_tip;
- ring I = sum of s * c_ring, ring Q = sum of s * n_ring.

A product is at most 8192 * 255, below 2^21, so 1024 of them fit in 32 bits. At the end of the
window each sum A is reduced with the active shift S:

- R = A when S is 0, else R = (A + 2^(S - 1)) >>> S, formed without overflow;
- the result is R clipped to -32768 to 32767. A clipped result of a line up to 95 sets the
  burst's ``saturated`` flag.

Image
~~~~~

Window g of half-bit period h gives the results of lines g * ``LANES`` to g * ``LANES`` +
``LANES`` - 1. Lines above 95 are dropped. An entry is 32 bits, with I in bits 31:16 and Q in bits
15:0. Lines 2k and 2k + 1 form pair k (0 to 47), and their entries share a 64-bit word, line 2k in
bits 31:0. The tip word of pair k is stored in SRAM T(k mod 3) and the ring word in R(k mod 3),
both at address (k div 3) * 32 + h.

Magnitudes and line sums
~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of an entry should not depend on the carrier's phase, because the phase steps from
one group to the next and the sums of neighbouring lines are compared. The entry is folded into the
first octant and turned by three shift-and-add steps:

1. a = \|I\|, b = \|Q\|, x = max(a, b), y = min(a, b).
2. For j = 1, 2, 3, with the old x and y on the right: if y >= 0 then x = x + (y >>> j) and
   y = y - (x >>> j), else x = x - (y >>> j) and y = y + (x >>> j).
3. The magnitude M is x, a 16-bit unsigned value (at most 53,760).

M is 1.161 times the length of the vector, within 0.8% for every phase. The sum of a line is
S = the sum of M over its 32 half-bit periods, a 21-bit unsigned value. Each frequency has 96
sums.

Peaks
~~~~~

There are four axes: tip rows, tip columns, ring rows and ring columns. Rows are lines 0 to 55 and
columns lines 56 to 95. On each axis the peak is the line with the largest sum, and the first line
wins a tie. The sums of the lines on either side of it are a (before) and c (after), and the peak's
own sum is b. A peak on the first or last line of its axis is an edge peak. Its report flag is set
and its offset is 0.

Fit
~~~

The logarithm L(x) of a sum is a 13-bit fixed-point log2 with eight fraction bits. L(0) = 0. For
x >= 1, e is the position of the leading one (0 to 20), m is the six bits below it (the bits
shifted in below x are zeros), and L(x) = 256 * e + LT[m], where LT[m] = round(256 * log2(1 + m /
64)):

.. code-block:: text

   m  0..15:   0   6  11  17  22  28  33  38  44  49  54  59  63  68  73  78
   m 16..31:  82  87  92  96 100 105 109 113 118 122 126 130 134 138 142 146
   m 32..47: 150 154 157 161 165 169 172 176 179 183 186 190 193 197 200 203
   m 48..63: 207 210 213 216 220 223 226 229 232 235 238 241 244 247 250 253

For a peak that is not on an edge:

- n = L(a) - L(c) and d = 2 * (L(a) - 2 * L(b) + L(c));
- when d >= 0 the offset is 0 (the table can give a and b the same logarithm, which makes n and d
  both zero);
- otherwise the offset is (256 * n) / d, truncated toward zero, and then clamped to -128 to 128.

The position is 256 times the peak's index on its axis (0 to 55 for rows, 0 to 39 for columns)
plus the offset. The tilt is the tip position minus the ring position, on each axis.

Pressure
~~~~~~~~

The decoder uses the tip image. Its axis is the one whose tip peak sum is larger, rows on a tie.
It takes the peak line and its neighbours on that axis, so an edge peak gives two lines. For each
half-bit period h the phasor (I_h, Q_h) is the sum of those lines' tip entries, an 18-bit signed
pair. Bit i, for i = 0 to 15, is 1 when

    I_2i * Q_2i+1 - Q_2i * I_2i+1 > 0

and 0 otherwise. Bits 0 to 11 are the pressure word (bit 0 its least significant bit) and bits 12
to 15 the check field (bit 12 its least significant bit). The check is a CRC-4 with the polynomial
x^4 + x + 1 over the pressure word, most significant bit first, with no final inversion: for each
bit d, f = c[3] xor d, then c = (c << 1) mod 16, xor 3 when f is 1. ``check_ok`` is 1 when the
result equals the check field. The register c starts as follows.

=======  ===========  ===================================
release  start of c   CRC of the pressure word 000
=======  ===========  ===================================
1.1      0000         0000
1.2      1111         1010
=======  ===========  ===================================

Because the CRC is linear and x^4 + x + 1 is primitive, the CRC from ones differs from the CRC from
zeros for every pressure word, so a pen that sends the release 1.1 check field gets ``check_ok`` 0
from release 1.2.

Structure
---------

The stream enters at the south edge and the reports leave at the north edge.

==================  =========================================================================
module              job
==================  =========================================================================
``fretwork``        top, parameter ``LANES``
``fe_if``           input register, framing counters, slot checks, sample dispatch
``ref_gen``         phase accumulators delayed by product step, quarter-wave tables
``lane``            one multiplier, one adder for four 32-bit accumulators, rounding, one
                    stage of a result chain
``writeback``       drains the lanes' two result chains, pairs lines into words, writes them
``image_slice``     one SRAM with its read capture, magnitudes, line sums and hold register
``image_sram``      wrapper of one ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``solver``          peak search, Gaussian fits, FSK decode, report words
``report_queue``    two reports behind a valid/ready output register
``apb_regs``        APB slave, shadow set, commit and snapshot handshakes, active set
``clock_gate``      wrapper of ``sg13g2_slgcp_1``
``sync_2ff``        two-flop synchronizer
``reset_sync``      reset synchronizer with a test bypass
==================  =========================================================================

Lanes and references
~~~~~~~~~~~~~~~~~~~~

A lane captures its sample and forms the four products over the next four cycles with its one 14 x 9
multiplier, in the order tip I, tip Q, ring I, ring Q. Product step k always falls k + 1 cycles
after the capture, whatever the gaps between beats. The reference generator therefore sends each
reference in the cycle before its product step. Its tip phase moves one cycle after each beat and
its ring phase three cycles after it, and each sine comes from a copy of the top phase bits taken
before the move. A lane holds one 9-bit reference register, loaded from the broadcast word of its
next step, instead of capturing all four references at every sample. At full rate the four words on
the broadcast belong to four different beats, so the generator keeps four tables.

Exactly one product reaches the accumulators in each cycle, so one 32-bit adder serves all four
through a one-hot select of the accumulator. The first product of a window meets a zero in place of
the accumulator (the load). Each accumulator keeps its own clock gate as its enable, so each update
is still a single-cycle add with its enable, and the loop holds only the select, the load mask and
the adder.

In the cycle after an accumulator takes the last product of its window, its sum is rounded and
saturated into its 16-bit field of the lane's chain stage. The rounding shifts and increments only
the low 18 bits of 2A >>> S, and it checks the bits above them against the sign on the accumulator
itself. The lane is free for the next window at once.

Every entry of one drain belongs to one window, so only the two chain-head lanes (``LANES``/2 - 1
and ``LANES``/2) hold the window's group and half-bit numbers. They take them with each sample,
move them beside the results at the end of the window, and keep them while the chain shifts
through them. Nothing downstream reads the live framing counters.

The chain stages form two chains, lanes 0 to ``LANES``/2 - 1 and the rest, that shift toward
``writeback`` at the centre of the lane band. ``writeback`` pairs adjacent lines and writes a tip
word and a ring word in the same cycle. Each pair is written in the cycle that completes it, from
the chain head and one of two hold registers, with no register in front of the SRAMs. A window of
12 lanes needs six write cycles, and the shortest window (W = 4) lasts 16 cycles.

Image and solver
~~~~~~~~~~~~~~~~

The image belongs to ``writeback`` from a burst's first beat and passes to the solver with
``image_done``, in the cycle after the burst's last write. At that strobe the solver also latches
the burst's flags and number. It reads the six SRAMs in parallel, addresses 0 to 511 in order.

Each slice works in three stages. The first registers the SRAM's read data at the pins. The
second folds both entries of the word into the first octant and takes two rotation steps, and the
third takes the last rotation and adds the two magnitudes into two line sums. The hold register
loads the finished sums four cycles after a block's last read (every 32 addresses), and the solver
takes the held sums in line order into four running maxima within the next 32 cycles. A running
maximum keeps its value, its line and the sums of the lines on either side, as the linear array of
the reference document does (*An Integrated Accelerator Architecture for DNA Sequence Alignment*,
section on the systolic array). The trackers of one frequency share one register for the previous
line's sum. For an edge peak the trackers leave the sums beside it undefined, because the fit gives
an edge peak offset 0 whatever they hold.

The FSK decoder reads the peak's two pairs, which always lie in different SRAMs, for each half-bit
period. The high pair's SRAM and block follow from the low pair's. The reads come every other
cycle, so the 64 reads take 128 cycles. One 18 x 7 multiplier forms each cross product in six
passes over thirds of the odd phasor, added into one 36-bit sum whose sign gives the bit, and each
bit takes eight cycles. The fits share one log table and one divider, take 13 cycles per axis and
overlap the FSK reads.

The report words are formed from the held results of the trackers, the fit, the decoder and the
burst registers, which stay still until the queue takes the words. Reports are pushed whole and
leave in order, so behind its output register the queue holds at most one first word and two
second words, each in a register of its own kind. The report enters the queue, and only then is the
image released. If the queue is full, the solver waits and keeps the image, so no later burst can
overwrite it.

The latency budget from the burst's closing beat, in cycles: image passed to the solver 30, scan
512, last block's maxima 32, FSK reads 128 and passes 20, report 10, so about 730 against the
limit of 1,000. The testbench measures a worst report latency of 686 cycles (621 in release 1.0).

Configuration
~~~~~~~~~~~~~

The shadow set lives on ``pclk``. A commit raises a level request through a ``sync_2ff`` into the
core, which copies the whole set in one cycle, while no burst is open and the lanes and
``writeback`` are empty, and answers with an acknowledge through a second ``sync_2ff``. The request
then falls, and then the acknowledge (a four-phase handshake). The shadow set cannot change while
the request is up, so the copy never takes a changing bit. Status comes back by a second four-phase
handshake whose data flops have no reset, so a core reset cannot tear a word while it is sampled.

The APB side sees the core's reset through a ``reset_sync`` of ``rst_n`` on ``pclk``, followed by
a ``sync_2ff``. The reset synchronizer's output falls at any time relative to ``pclk``, so no logic
reads it before the second stage.

Clocks, modes and test
----------------------

=======  ===========  ========================  ==============
clock    period       domain                    in scan shift
=======  ===========  ========================  ==============
clk      8.695 ns     everything else           40 ns
pclk     20 ns        APB slave, shadow set     40 ns
=======  ===========  ========================  ==============

The constraint modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift`` (``test_mode``
high, both clocks at 25 MHz). In ``shift`` the scan enable is an input, so the shift and capture
cycles are timed together, and so is the switch of ``scan_en`` between them. Every flop is
a scan flop (``sg13g2_sdfrbpq_1``) on one of eight chains. Chain 7 holds the ``pclk`` flops, so no
chain mixes clocks, and no chain ends on a synchronizer's first stage.

Every register group with an enable sits behind a clock gate. Each unit has its own gate high in
the tree, and its enables are gates below it. A lane's gate opens only while it has a sample in
flight or a result to drain. With the pen absent every gate stays shut. At full load every gate
whose clock runs must shut at times, because one that passes every edge saves nothing.

Size and lane count
-------------------

The lane count is the main area parameter. A lane needs four cycles per sample and beats bring
three samples, so ``LANES`` must be even and at least 12, and 12 and 14 were the candidates. A lane
between the chain ends costs about 1,690 cells (1,663 to 1,697 in the table below), so 14 lanes
would come to about 37,569 + 2 x 1,690 = 40,950 cells against 37,569 for 12. Twelve lanes lie
nearer the planned size and are the delivered configuration. The locked size bar of the sign-off
is 64,000 cells.

Cells by unit
~~~~~~~~~~~~~

The flow's flat synthesis of the RTL at commit 5d1fb26, the last area change, has 37,569 standard
cells beside the six SRAMs (900,614 um2), and its log counts 37,575 with the SRAMs. Release 1.0 had
46,785 cells, 7,595 of them flops, in 750,241 um2. The flat netlist's logic cells carry no unit
name, so ``make unit-count`` synthesizes the same RTL with the same script a second time with every
module kept, and counts the cells under each instance path. The target repeats the flat synthesis in
its own folder for comparison, and fails if the two totals differ by more than 5%. The table is from
one run of the unit count, beside the plan's estimate for each unit. Its own flat run gave the same
37,569 cells, 6,178 of them flops, in 606,363 um2. The handshake fix of commit 09c80bc added a
reset synchronizer of two flops, and the flat synthesis of the released RTL has 37,479 cells, 6,180
of them flops. The table is not repeated for it.

==========================  =======  =====  ===========  ======  ======  ==========
unit                        planned  flops  clock gates   other   cells  area (um2)
==========================  =======  =====  ===========  ======  ======  ==========
front-end interface             500    218            8     251     477      13,163
reference generator             900     86            3   1,088   1,177      14,250
lane 0                        1,600    255           11   1,259   1,525      24,836
lane 1                        1,600    255           11   1,407   1,673      25,938
lane 2                        1,600    255           11   1,397   1,663      25,966
lane 3                        1,600    255           11   1,404   1,670      25,989
lane 4                        1,600    255           11   1,416   1,682      25,987
lane 5 (chain head)           1,600    271           12   1,385   1,668      26,623
lane 6 (chain head)           1,600    271           12   1,414   1,697      26,849
lane 7                        1,600    255           11   1,401   1,667      25,963
lane 8                        1,600    255           11   1,418   1,684      26,100
lane 9                        1,600    255           11   1,411   1,677      26,043
lane 10                       1,600    255           11   1,430   1,696      26,174
lane 11                       1,600    255           11   1,276   1,542      24,940
lanes, total                 19,200  3,092          134  16,618  19,844     311,407
write-back                      600    149            3     399     551      10,671
tip slice 0                     800    214            5   1,493   1,712      25,385
tip slice 1                     800    214            5   1,532   1,751      25,615
tip slice 2                     800    214            5   1,548   1,767      25,613
ring slice 0                    800    213            5   1,486   1,704      25,129
ring slice 1                    800    213            5   1,467   1,685      24,895
ring slice 2                    800    213            5   1,491   1,709      25,234
slices, total                 4,800  1,281           30   9,017  10,328     151,872
peak tracker, tip rows                  70            3      71     144       4,135
peak tracker, tip columns               70            3      72     145       4,135
peak tracker, ring rows                 70            3      75     148       4,151
peak tracker, ring columns              70            3      72     145       4,137
Gaussian fit                           104            6     950   1,060      14,150
FSK decoder                            326           11   1,776   2,113      33,044
solver logic                           142            4     740     886      14,101
solver, total                 4,000    852           33   3,756   4,641      77,852
report queue                    700    260            5     244     509      14,981
APB registers                 1,200    224            8     251     483      13,410
synchronizers                   200     16            0       5      21         849
top level                                0            0     247     247       1,945
total, kept hierarchy        32,100  6,178          224  31,876  38,278     610,400
total, flat                          6,178          224  31,167  37,569     606,363
==========================  =======  =====  ===========  ======  ======  ==========

Module borders stop some optimisation, so the kept run has 709 cells (1.9%) and 4,037 um2 (0.7%)
more than the flat one. Flops and clock gates agree unit by unit between the two runs, because both
keep the register names. Each unit's clock gates are counted in its own row. The plan's 200 cells
for clocking and reset covered the clock gates and the synchronizers together. Both runs read the
same constraints, and the clock-crossing bounds find their registers in both.

Synthesis moves the cell count by up to about 200 cells between equal RTL, so a small change of
the RTL shows only in its unit's kept count and in flops and area. The two flat runs of the same
RTL above differ by six cells.

Planned size
~~~~~~~~~~~~

The planned 32,000 cells (32,100 as the sum of the unit estimates) undercounted the three datapath
units. Each of them stops at the size below for the reason given:

- A lane has about 1,690 cells against 1,600 (20,089 for the twelve at the end of the lane work,
  19,844 in the table). It keeps its 14 x 9 multiplier (about 515 cells), the one accumulator
  adder with its select (about 260), the rounding and chain stage (about 600) and 255 flops. Lanes
  0 and 11 are smaller, because their chain inputs are constant, and the two chain heads hold 16
  more flops. Dropping the product register would put the multiply and the 32-bit add in one
  cycle, which does not fit 8.7 ns. Sign-and-magnitude references with a 14 x 8 multiplier might
  save 30 to 40 cells a lane and were not tried.
- An image slice has about 1,720 cells against 800 (10,328 for the six). It holds 64 capture flops,
  84 line-sum and hold flops and 58 rotation flops, and two bit-exact magnitude datapaths of about
  580 logic cells each. The rotation flops keep those adders small: without the rotation register
  one slice came to 2,761 cells against 1,633. One shared datapath per slice would double the scan
  to 1,024 cycles, which gives a report latency of about 686 - 512 + 1,024 = 1,198 cycles, past the
  report limit of 1,000 and the gap rule's 800. All twelve datapaths are busy in every scan cycle.
- The solver has 4,641 cells against 4,000. A multiplier narrower than 18 x 7 would need a hold
  register again and a 12-cycle bit, which makes the reads longer by 16 x 4 = 64 cycles, for under
  150 cells. Removing the 64-bit word register would put the capture, the select, the mask and two
  adders in one cycle. We estimated 4.7 ns of logic after the capture register but did not time it,
  and the slices' fold with two rotation steps already shares one cycle, so this step (about 64
  flops) is still open. Most of the rest is the fit's 12-way select of the sums, the feed's select
  from the six hold registers and the trackers' sums, and these would need a new interface to the
  slices.

The reference generator has 1,177 cells against 900. It holds two 32-bit phase adders and four
quarter-wave tables with their mirroring and negation, and all four tables are needed because four
beats are in flight at once. The write-back (551 against 600), the report queue (509 against 700),
the front-end interface (477 against 500) and the APB slave (483 against 1,200) are under plan. The
plan also left out the buffers between units (247 cells at the top level of the kept run).

The flow's flat synthesis gives 37,569 cells against the planned 32,000. The three datapath units
stay above plan for the reasons above, and the count stopped falling there.

Cells without an interface function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The duplicate and constant flops of release 1.0 are gone from the RTL. These cells remain that serve
no function that *Interface of Fretwork-ASD* defines:

- Bits 63:60 of the report queue's first-word register and bit 63 of its two second-word registers
  hold the fixed bits of the report format whenever they are read. They cost six flops and about
  14 cells with their select, and we keep them so that the queue does not depend on the report
  format.
- The tie-offs of the SRAMs' BIST, byte-mask and delay pins. Synthesis gives one
  ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for the whole design, and the layout gives each tied
  pin a tie cell of its own beside it (853 ``sg13g2_tielo`` and 391 ``sg13g2_tiehi`` in release
  1.1, about 9,000 um2). They hold fixed inputs, so they serve the function, but the count at
  synthesis does not show them.

The twelve magnitude datapaths are not duplicates, because each handles its own line, and the
block has no debug outputs. The 36 unread low bits of the slices' rotation registers are removed by
synthesis.

Floorplan
---------

The outline is derived from the synthesized netlist. After the area work of release 1.1, standard
cells with scan flops need 0.696 mm2 and the six SRAMs 0.901 mm2. At 56% utilization (cells and
macros over the core) the core is 2.85 mm2, which at 1.65:1 gives 2,169 by 1,315 um. A margin of
30 um on every side holds the supply ring, so the die is 2,229.12 by 1,375.44 um (3,066,021 um2,
301,899 um2 or 9.0% less than release 1.0). The RTL was frozen for release 1.1 at commit 5d1fb26, its
last RTL change, and the outline was fixed from that netlist at commit 6fb173e. The sign-off keeps
release 1.0's die area as its limit (3,367,920 um2).

We chose 1.65:1 rather than 1.6:1 because the SRAM block's width does not shrink with the logic. At
1.6:1 the core is 2,136 um wide and the strips beside the block about 236 um. Nineteen global routes
of the new netlist at 1.6:1 ended one to three tracks over, nearly all at the west mouth of the row
channel between T0 and T1, where the slice of T1 spills into the strip (seeds 1 to 4, central
channels of 87 to 100 um, corridors of 20 to 60 um, placement densities of 0.55 and 0.60). At
1.65:1 each strip gains about 20 um and the routes end with no overflow at seeds 1 and 2. The
floorplan check allows 1.6 +- 0.05.

The SRAMs are strips of 784.48 by 191.34 um whose pins all lie on the bottom edge on Metal2, and
they block Metal1 to Metal4. Only Metal5, which runs east and west, can cross them, so north-south
traffic uses the channels. They stand in two columns of three, all in R0 so that their pins face
south, flush with the north edge of the core:

- tip SRAMs in the west column and ring SRAMs in the east column, T0 and R0 at the bottom;
- 80 um channels under the upper two rows, for the slices of the SRAMs above them, so that a slice
  fits under its own SRAM at the guide density (at 60 um it did not, and ran out into the strip);
- an 87.04 um channel between the columns and a 40 um corridor along each outer SRAM edge, without
  placement rows from 70 um below the SRAM block to the north edge;
- corridor edges that face the row channels moved past any TopMetal1 strap within one router tile,
  so that no rail via stack stands in a channel's mouth (corridors from 248.00 to 294.74 um, 1,065.74
  to 1,169.74 um and 1,940.74 to 1,984.00 um);
- halos of 8 um on the pin side and 4 um on top, kept free of cells.

The columns' outer edges lie on the global router's 7.2 um tiles, which start at the die's origin,
and the central channel's width puts both of them there. A tile that is part SRAM keeps only its
free share of tracks, and such tiles at the SRAM edges were the first to overflow. The grid builder
accepts row channels of 60 and 80 um but stops on 70, 100 and 120 um (PDN-0179, a channel it
cannot repair), so 80 um is the step we took.

The SRAM block is 1,656 um wide and 734 um tall. Below it the core holds about 573 um for the lane
band and the solver band (190 um), and beside it two strips of about 257 um, the corridors included.

Routing channels
~~~~~~~~~~~~~~~~

Every net between the logic under the SRAM block and the slices, the APB slave or the report queue
above it crosses one or more SRAM rows on Metal2 or Metal4, in the central channel or in one of the
two strips. The address, control and clock of each SRAM leave its pins at the middle of its bottom
edge, and the slices' read words and line sums run to the solver, so much of each column's traffic
takes the central channel. Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of
Metal1, Metal4 and Metal5 as reserve for the detailed router and for later metal changes.

The count below is ``make channel-count`` on the routed DEF of release 1.1 as signed off: for the
middle of each SRAM row, the nets that cross it in each passage, against the tracks that are free of
supply shapes and the capacity left after the reserve. In the first layout of release 1.0 the
channel was 50 um wide with rows in it, and its 142 crossing nets at SRAM row 0 against a capacity
of 103 left global routing 1,664 tracks over.

=================  ======  ======  ====  ========  ===========  ===========
passage            layer   tracks  free  capacity  nets, row 0  nets, row 1
=================  ======  ======  ====  ========  ===========  ===========
central channel    Metal2  181     181   63        85           56
central channel    Metal4  181     181   153       111          89
west strip         Metal2  599     552   193       95           65
west strip         Metal4  599     552   469       146          128
east strip         Metal2  593     544   190       52           28
east strip         Metal4  593     544   462       97           92
=================  ======  ======  ====  ========  ===========  ===========

The central channel carries 196 nets at row 0 against a capacity of 216 on the two layers, and it
has no rows, so it holds no via stacks. The stacks are cut to four cuts a level everywhere. The
strips have room on the whole, and their tight spots are local: the mouths of the row channels,
where a slice's spilled cells join it again. The rows removed for the corridors take about
140,000 um2. Utilization counts cells and macros over the core, so it stays at 56% at the start
and is 58.5% once routed.

Placement guides, found from each unit's register names, seed global placement:

- ``fe_if``, ``ref_gen`` and ``writeback`` at the centre of the lane band above the front-end pins,
  with lanes 5 to 0 to the west and lanes 6 to 11 to the east, in chain order;
- the solver centred in its band under the SRAM block;
- each slice under its own SRAM's pins, in the row channels for the upper two rows;
- ``apb_regs`` in the north-west strip and ``report_queue`` in the north-east strip, under their
  pins.

The guides are removed before the timing-driven pass, which starts from the guided places.

======================  =================================================
pins                    edge
======================  =================================================
``clk``, ``rst_n``      south, centre
``fe_*``                south, within 150 um of the centre
``rep_*``               north, east of the SRAM block
APB and ``pclk``        north, west of the SRAM block
scan and test           west, each chain's input and output together
======================  =================================================

Power grid
----------

Standard-cell rails are on Metal1. TopMetal1 straps, 4 um wide at a 50 um pitch, run north and
south and are the block's supply pins, and a ring of Metal5 and TopMetal1 lies in the margin. The
rails meet the TopMetal1 straps through via stacks. Over the SRAMs, Metal5 straps run east and west
at a 40 um pitch and cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Over
the cells Metal5 carries signals only, because a Metal5 strap there would block the via stacks of
the other net. TopMetal2 is left to the chip. Signals route on Metal1 to Metal5.

The static drop limit is 3% per rail. It is computed with the chip's TopMetal2 straps as the feed
points, at the pitch that the integration notes state.

Clock tree
----------

The clock enters at the south centre. A trunk rises through the centre and feeds the unit clock
gates, so that only the trunk toggles when the block is idle. The six SRAM clock pins hang on their
own branch, taken off the trunk ahead of the register tree, so that they see the edge about 0.5 ns
before the registers at the slow corner. That gives the read path margin, because the SRAM's clock to
output is 6.42 ns. The fanout limit of the library, 8, binds the tree too.

Timing budgets
--------------

All at the slow corner, with 0.26 ns setup uncertainty and 5% derate.

==========================================  ===================================================
path                                        budget
==========================================  ===================================================
SRAM read into the slice capture register   8.70 - 6.42 - 0.26 ns, plus the early SRAM clock
SRAM inputs, hold                           0.85 ns (address) and 1.05 ns (data), less the
                                            early clock, covered by delay cells
sample broadcast to lanes                   one full cycle, registered at both ends
reference broadcast to lanes                one cycle from the phase registers, through the
                                            tables, to each lane's reference register
multiplier, then accumulator add            one cycle each, with the select before the add
front-end inputs                            8.70 - 3.5 ns, into the input register
report and front-end outputs                4.3 and 3.5 ns outside, driven from flops
APB inputs and outputs                      10 ns outside, of a 20 ns period
scan inputs and outputs (``shift``)         10 ns outside, of a 40 ns period, from the mean clock
                                            arrival of the chain's own clock
``scan_en`` (``shift``)                     10 ns outside, of a 40 ns period, from the mean clock
                                            arrival of each scan flop's own clock
==========================================  ===================================================

Every outside minimum is 0 ns, so an input may change at the mean clock arrival.

Verification
------------

The testbench compares every bit of every report with the reference model. The rounding and the clip
depend on SHIFT (0 to 16 at the interface), so the table gives the values that each run drives.

=========  ==============
run        SHIFT
=========  ==============
workload   6
stalls     9
commit     5, 6, 7, 16
reset      4, 5, 6, 7, 8
apb        6
frames     12
edges      6
clip       0, 1
idle       6 (no burst)
quarter    14
registers  0, 6
=========  ==============

Most runs scale their pens to the active shift and keep every result inside the rails. Results clip
in the ``pair`` and ``plateau`` pens of ``edges``, in the ring tone of the bursts that ``reset`` cuts
and sends at SHIFT 4, and throughout ``clip``, which drives both rails, results just inside them, and
peak amplitudes stepped through the clip level. No run drives SHIFT 2, 3, 10, 11, 13 or 15.

ECO of release 1.2
------------------

Release 1.2 changes only the start of the CRC register. It is made as an ECO on the routed database
of release 1.1, which stays signed off and is rebuilt from the same checkout. The RTL, model and
bench changes are patches that the build applies to a copy of the sources.

Cone. ``check_ok`` is bit 48 of the second report word. The solver forms it without a register from
the FSK decoder's 16 bit registers (``u_solver/u_fsk/bits[0]`` to ``[15]``), and the report queue
stores it in the second-word registers ``u_report_queue/second0_q[48]`` and ``second1_q[48]``, the
only registers whose next state changes. The output register takes bit 48 from those two unchanged.
In release 1.1 the cone holds 26 gates. The patched copy is synthesized with the release's script,
and the cone of the same two registers in that netlist holds 25 gates.

Edit. The ECO stage opens the final database of release 1.1 and copies the new cone in, with the
bit registers' outputs as its sources, found by register name. Where plain buffers repeat a
register's output, the copy nearest the two endpoints is taken. Bit 15's register sits about 700 um
from the report queue, and its output already reaches the queue through a buffer. The two registers' D pins move to
the new cone's output, and every gate that then drives nothing is removed back to the registers.

Placement. The fill is taken out and every other cell is locked. Each new gate starts at the mean
of the pins that it connects and is legalized onto free sites, then the fill is placed again. No
start cell moves or changes size.

Routing. The wires of the nets whose pins changed are removed, and the global and detailed routers
route them and the new nets incrementally beside the release 1.1 wiring. The detailed router may
move a few neighbouring wires to make room. Antennas are checked and repaired on the result.

Scan and clocks. The two registers keep their scan pins, chain order and clock, so the chains and
the clock tree are untouched. No flop or clock gate is added or removed.

Hold and slew. The new cone sits between registers of the same clock, two gates deep from
``bits[12]`` and three from ``bits[13]`` to ``bits[15]``. The same bit registers already reach
``second0_q[46]`` and ``second1_q[46]`` with no gate between them, and those paths met hold in release
1.1, so the cone adds no hold risk. Hold and slew are still repaired after routing, with every other
cell and net held, so that only the touched nets can be buffered. Any cell that the repairs add is
legalized with the start cells locked again.

Bench. The bench patch brings the model's CRC rules to the new start value and adds the run
``check`` at SHIFT 6. It sends pens whose check field is the CRC from ones (``check_ok`` 1), the same
words with the CRC from zeros (``check_ok`` 0), and one pressure word at all 16 check-field values,
and compares each report's ``check_ok`` with the bench's own division as well as with the model.

Checks. The ECO's sign-off configuration keeps ports, pins, pin order, outline, placement (the 26
removed gates aside) and the clock tree of the release 1.1 layout, proves the ECO'd netlist equal to
the patched copy's synthesis, and holds the ECO's own figures (cells added, removed, resized and
moved, nets rerouted) to goals set from this plan.

Spare cells and fill of release 1.3
-----------------------------------

Release 1.3 adds spare cells and Activ and metal fill to the routed database of release 1.2.
The function, the synthesis, the ports, the outline, the placement of every existing cell and the
clock tree stay those of release 1.2, which stays signed off and is rebuilt from the same checkout.
With spares in the base layers, a later fix can be made in the metal layers alone. Both additions
are scripted stages on the final database of release 1.2, each with its own checkpoint, in a second
build of the patched copy that takes release 1.2's synthesis.

Spare mix. Each group holds 16 spare cells, chosen from the cells that the design uses most and from
what the ECO of release 1.2 needed (XNOR, XOR, NAND3, OR3 and AOI22):

=========================  =====  ======  ===================================================
cell                       count  inputs  why
=========================  =====  ======  ===================================================
``sg13g2_inv_1``           1      1       the common inverter (4,208 in the synthesis)
``sg13g2_inv_4``           1      1       a stronger inverter for a long wire; also a logic 1
``sg13g2_buf_2``           1      1       the synthesis's buffer
``sg13g2_buf_8``           1      1       the repairs' strong buffer, for fanout or a long wire
``sg13g2_nand2_1``         1      2
``sg13g2_nor2_1``          1      2
``sg13g2_nand3_1``         1      3       with an inverter, the OR3 of release 1.2's cone
``sg13g2_a21oi_1``         1      3
``sg13g2_a22oi_1``         1      4       the most used gate (4,686)
``sg13g2_o21ai_1``         1      3       the second most used gate (4,029)
``sg13g2_xor2_1``          1      2       CRC and arithmetic, most of release 1.2's cone
``sg13g2_xnor2_1``         1      2
``sg13g2_mux2_1``          1      3       a select in one cell
``sg13g2_sdfrbpq_1``       1      5       the design's scan flop with reset
``sg13g2_slgcp_1``         1      3       the design's clock gate with test enable
``sg13g2_dlygate4sd3_1``   1      1       the hold delay cell of the repairs
=========================  =====  ======  ===================================================

The 16 cells have 37 inputs. Every input is tied low by one of the group's five ``sg13g2_tielo``
cells, each of which drives at most 8 inputs, the library's fanout limit. Tied low, every spare has a
fixed output: the inverters and the gates of the NAND, NOR, AOI and OAI kinds give 1, the buffers,
the XOR, the mux and the delay cell give 0, the XNOR gives 1, the clock gate's output is low, and the
flop is held in reset with its output at 0 from power-up. Outputs are left open, so no spare drives a
used net. A logic 1 for a later fix is taken from a spare inverter.

Spare flops and clock gates. The flop's clock, data, scan data, scan enable and reset are all tied
low. It is not on the clock tree and not in any scan chain, and its reset holds a known 0 whatever
the supply brings up. The clock gate's clock, enable and test enable are tied low as well. A fix that
uses the flop moves its clock pin to a leaf of the clock tree and its reset to the domain's
synchronized reset.

Count and spread. We place 48 groups, 768 spare cells and 240 tie cells, so that 1,008 cells are
added. The spares are 2.0% of the 37,681 standard cells of the patched synthesis, and 2.7% with
the ties. The group centres come from the registers of the release 1.2 layout. The centres are the
48 means of a weighted k-means clustering of the flop locations, started from a grid of 8 by 6 over
the core, so that groups are denser where the logic is dense. Flops of the solver (its FSK decoder included), the report queue, the APB registers and the
lanes count twice, because those units are the likeliest to take a fix. A centre that falls outside
the placement rows (over an SRAM or its halo, in the central channel or a corridor) is moved to the
nearest row. The row channels under the upper SRAMs hold rows and the slices, and may take a group.
The planner states the largest and the mean Manhattan distance from any flop to its nearest group,
since that is the length of wire a fix needs. The rows cover about 1.75 mm2, about 0.036 mm2 a
group. The clustering alone gives about 250 um as the largest distance, so the bound is 300 um,
which leaves room for a group's spread around its centre.

Placement. A spare can only take sites that fill cells hold now, and about a quarter of that area
lies under signal wires on Metal1, which the router drew over the fill cells and which are held.
The planner therefore lists the free sites whose span, widened by the Metal1 spacing of 0.42 um,
holds no signal Metal1 or Via1 shape, and places each group's cells on such sites nearest its
centre, with the tie cells among them. Every tied pin must also have a way out: a Via1 that fits
inside the pin, a free Metal2 track above it for 2 um, and a free Metal3 track across that stretch.
Fill cells are removed, every existing cell is locked, the spares are placed where the planner put
them and checked for legality, then fill is placed again. No legalizer runs, and no existing cell
moves or changes size. The stage starts from the ECO's own checkpoint of release 1.2.

Every spare and tie cell is marked dont_touch on the final database, which is read back from a DEF
that has no such attribute. The stage also sets again the dont_touch of release 1.2's SRAM clock
branch (7 cells and 114 nets), and reports the spares' count (1,008) apart from the total.

Routing. Only the tie nets are new, and only they are routed. The wiring of every other net is
held: in a scratch session read from the DEF, each routed net becomes a special net whose wires are
fixed shapes, the router routes the tie nets around them, and the tie nets' wiring is spliced into
the DEF of the placed spares. Every other net's wiring is then the same text as in release 1.2. If
some tie net cannot be routed in this way, the neighbours it needs are counted and explained in the
run record. Antennas are checked on the result. Hold and slew repair has no work, since no used
net changes, but the report of both runs as in every stage.

Fill. The fill is drawn in the GDS alone, after the database is streamed. The fill script writes it
as a layout of its own (``fill.gds``), and the build merges those shapes flat into the design's top
cell. The sign-off's DRC reads the merged GDS. A later fix that streams the database again merges
the same fill file, or one that the script has cleared and refilled around the fix. A checksum of
its Activ layer shows that the base layers' fill is unchanged.

===========  ==========================================================================
layer        where
===========  ==========================================================================
Activ        outside every cell instance (fill cells included) and macro, so that no
             device layer lies over a cell, 1.1 um clear of their edges: the die margin,
             the corridors, the central channel and the SRAM halos. Squares of 5 um at
             1 um spacing
GatPoly      none (see below)
Metal1-5     wherever the layer is free, at the kit's fill spacing of 0.42 um from every
             shape of the layer, cell shapes, pins and supply included; Metal1 to Metal4
             not over the SRAMs, which block them. A first pass of 5 um squares, at gaps
             of 0.42 um on Metal2 and Metal3, 1.2 um on Metal1 and Metal4 and 2 um on
             Metal5, so that no layer passes its 60% maximum, then tiles of 5 by 2, 5 by 1,
             2 by 2 and 2 by 1 um at 0.42 um in the layer's routing direction first, and on
             Metal1 a pass on the rows' grid between the rails
TopMetal1    between the supply straps and ring, 10 um squares at 3 um gaps, then 5 by 10,
             10 by 5 and 5 by 5 um tiles
TopMetal2    none, since it belongs to the chip
===========  ==========================================================================

Activ is the tight layer. It needs about 148,700 um2 more to reach 35% of the die, in about
382,000 um2 of free area once the 1.1 um keep-out is taken. The kit's own 3.4 um tile at 1.6 um
spacing reaches only 34.9%, and 5 um squares at 1 um spacing reach about 37%. GatPoly is at 21%
against its minimum of 15% and has no window rule, and each GatPoly fill shape would have to keep
1.1 um from the Activ fill, so we draw no GatPoly fill. Metal2 and Metal3 are the tight metal
layers, at 16% and 19% without fill. The kit's rule table gives 2 um and 0.6 um as the metal fill's
width and spacing, but its layout rules and its extra-rules deck allow 1 um and 0.42 um, which
the narrow passes use. The script works in tiles of 200 um with 60 um of context, so the result
does not depend on the tiling or the thread count.

Fill keeps 1 um from the die edge, so that the chip's own shapes can abut the block. The shapes and
spacings follow the kit's fill rules. The targets are the kit's density rules on each layer that
the block owns (Activ, GatPoly, Metal1 to Metal5 and TopMetal1): the global minimums and maximums
and the 800 um windows. TopMetal2's minimum is the chip's and is not met by the block alone.

The fill script takes a region or a list of nets. It then removes the fill inside the region, or
within the fill spacing of the nets' wires, and fills that region again. A later metal-only fix uses
this to clear and refill around the wires it changes.

Fill and timing. The sign-off's extraction reads the DEF, so it does not see the fill. The flow
therefore extracts the database a second time with the metal fill added as grounded fixed shapes,
which overstates the added capacitance, because floating fill couples two wires in series. It reports
the change on the worst setup and hold paths at both corners. Setup and hold must stay met with fill.

Checks of 1.3. The sign-off configuration of release 1.3 includes the locked limits, proves the
layout against release 1.2's synthesis, and keeps ports, pins, pin order, outline, placement and the
clock tree of release 1.2's final DEF. The frozen clock tree counts every cell with a clock pin as a
sink, so the 48 spare flops and 48 spare clock gates are its only exception (``spare_*``), although
their clock pins are tied low and off the tree. Its goals are no cell moved, resized or
removed, exactly the 1,008 planned cells added, and no more nets rerouted than the 240 tie nets. A
spare check of the project's own holds each group's cells to the plan, every spare input to a tie
net, every spare output to no net, the dont_touch count of the final database to 1,008, and the
Manhattan distance from every flop to its nearest group to 300 um.

The project's other checks run on the 1.3 layout as on release 1.2. The scan flush shifts the same
8 chains, which hold no spare flop. The four-state reset check reads every control output after
reset, and the spare flops, held in reset by their tie, read 0 from the start. In the power targets a
spare flop's clock pin is driven by a tie cell, not by the tree. The gated-flop share counts the 48
spare flops as flops not behind a clock gate, about 0.8% of the flops, and the two clock-gate rules
(every gate still with the pen absent, every gate with a running clock shut at times at full load)
see the 48 spare clock gates as still gates with no running clock.

Metal-only fix of release 1.4
-----------------------------

Release 1.4 adds the status flag ``STATUS[16] CHECK_ERROR`` and the field ``ID[19:16] REVISION``,
which reads 1. It is made on the routed database of release 1.3 by wiring spare cells of that
release, so that only metal and via masks change. No cell is added, removed, moved or resized, and
every net that the fix does not need keeps its wires. Releases 1.1 to 1.3 stay signed off and are
rebuilt from the same checkout.

Change. ``CHECK_ERROR`` is a register in the report queue, set when a report whose ``check_ok`` is 0
is pushed and cleared only by the core reset. It runs on the queue's gated clock, as the queue's
counters do. The snapshot takes it as bit 15 of ``snapshot_q``, and the read data places that bit at
``STATUS[16]``. The ``ID`` read sets bit 16. The RTL, model, bench and constraints changes are a second
set of patches in eco/1.4, applied after those of release 1.2 to a second copy of the sources, whose
synthesis is the netlist of reference of release 1.4.

Logic. In the netlist of release 1.3 the change needs two flops and the following gates:

- ``check_error_next = check_error_seen | (push & !check_ok)``, an inverter on ``check_ok``, an
  ``a21oi`` and a second inverter;
- a flop for ``CHECK_ERROR`` and a flop for snapshot bit 15, whose RTL has no reset, so that its
  reset pin is held high by a spare inverter whose input stays tied low;
- read-data bit 16: its D net in release 1.3 is a ``nand2`` of two terms. The new D is a ``nand3`` of
  the same two terms and an ``a22oi`` of (status delivered, snapshot bit 15) and (read path open,
  address decodes to ``ID``).

The nets for ``check_ok``, ``push``, status delivered, read path open and the ``ID`` decode already
exist. The last three feed bits 11 and 15 of the read data in the same form, and the ``ID`` decode
was confirmed by evaluating its cone over its ten address inputs, which is true at index 6 alone.
The wiring table (eco/1.4/wiring.tsv) names each start net with the pin that drives it, so that the
stage stops on a netlist where that is no longer so. The mapped netlist was proved equal to the
synthesis of the 1.4 sources by the equivalence checker, with the scan enable held low.

Spares. The report queue sits at the east edge and the APB slave at the west edge, 1.9 mm apart, so
the flag crosses the die through two ``buf_8`` repeaters. Each cell is taken from the group nearest
the pins that it connects.

=========================  ===================================  =====  =====================================
spare                      role                                 group  reason
=========================  ===================================  =====  =====================================
``spare_g39_inv_4``        ``check_ok`` inverted                g39    40 um from the ``check_ok`` driver
``spare_g46_a21oi_1``      set or hold of ``CHECK_ERROR``       g46    beside ``push`` and the queue's clock
``spare_g46_inv_4``        ``check_error_next``                 g46    the group's ``inv_1`` output has no
                                                                       free way out on Metal2
``spare_g46_sdfrbpq_1``    ``CHECK_ERROR`` flop                 g46    beside the queue's clock leaf
``spare_g46_buf_8``        first repeater                       g46    next to the flop
``spare_g35_buf_8``        second repeater                      g35    mid-way, 1,150 um from g46
``spare_g32_sdfrbpq_1``    snapshot bit 15                      g32    beside the snapshot's clock leaf
``spare_g32_inv_1``        reset of snapshot bit 15 held high   g32    beside that flop
``spare_g40_a22oi_1``      new read-data term                   g40    80 um from ``prdata_q[16]``
``spare_g40_nand3_1``      read-data bit 16                     g40    as above
=========================  ===================================  =====  =====================================

The ``nand2`` that drove read-data bit 16 keeps its inputs and is left with no load. No delay cell is
needed (see timing below).

Flop pins. Both flops take their clocks from leaf nets of the tree behind the RTL's own clock gates.

=========================  =====================================  ============================  ==============
flop                       clock                                  reset                         scan pins
=========================  =====================================  ============================  ==============
``spare_g46_sdfrbpq_1``    ``clknet_leaf_0__00398_`` (queue's     ``reset_tree_1_1_845_out``    tied low
                           gated clock, 4 sinks before)           (core reset, 4 loads before)
``spare_g32_sdfrbpq_1``    ``clknet_leaf_0__00389_`` (snapshot's  ``spare_g32_inv_1`` output    tied low
                           gated clock, 7 sinks before)           (held high)
=========================  =====================================  ============================  ==============

Neither leaf goes past the library's fanout of 8. The scan pins stay tied, so both flops stay out of
the chains. Stitching them would change two chains' lengths and order, the shift paths that the hold
repair of release 1.1 balanced, and the chain map that the tester holds, for two flops. The cost is
coverage. Full-scan patterns cannot set or read these flops, so the stuck-at faults on their pins and
on the cells between them and scan flops are untestable by scan. These are the ``check_ok``
inverter, the ``a21oi``, the second inverter, both repeaters, the reset inverter and the ``a22oi``
input from snapshot bit 15, 22 pins and 44 faults. The block's cells have about 317,000 pin faults,
counted on the database of the plan (see Timing) without collapsing, so the loss is about 0.014%.

Nets and layers. 31 nets change: 10 new nets, 10 nets that gain a pin (``check_ok``, ``push``, the
two clock leaves, the reset net, the three read-data terms and the two inputs of the old read-data
gate), the old read-data D net, which loses its load, and 10 tie nets that lose the used pins. The changed nets are routed on
Metal1 to Metal4, with Metal1 for pin access only, so the fix's masks are Metal1 to Metal4 and Via1 to
Via3. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 keep every shape, and so do all base
layers.

Routing. As for the spares, the changed nets are routed in a scratch session that holds every other
net's wires as fixed boxes. The 42 nets with the clock tree's non-default rule (``CTS_NDR_0``) are
held with each box from Metal2 up widened by the rule's spacing less the layer's own, and clipped to
the die, so that the router keeps their wider spacing as a rule. Their Metal1 shapes only reach cell
pins and are held as they are, since a widened pin shape would cover the neighbouring pins. The
stage fails on any router violation that names a changed net, checks the route again against the
true shapes, and checks the spliced layout, where the clock nets carry their rule again, a third
time. The edit stops if a changed net has a shape from Via4 up, since the route cannot restore it.
The two clock leaf nets that gain a sink have no non-default rule, as in release 1.1, and are routed
with the default one.

Fill. The fill of release 1.4 starts from that of release 1.3.1, which is release 1.3 with its fill
drawn again by the corrected fill script (the Metal5 fill spacing fault M5Fil.b is gone, and the
database is unchanged). The fill script's net mode removes the fill within its margin of the changed
nets' wires, both their wires in release 1.3 and those of the fix, on the layers where they have
wires, and fills those places again. All other fill keeps its shapes, the Activ fill among them.

Timing. On the database of the plan, wired and routed in a scratch copy before the stage was written,
the new paths met at every scene, and the block's worst slacks stayed those of release 1.3.

=============================  ========  ========  ========  ========
endpoint (slack, ns)           setup,    hold,     setup,    hold,
                               slow      slow      fast      fast
=============================  ========  ========  ========  ========
``CHECK_ERROR`` flop D         4.308     0.716     6.755     0.268
snapshot bit 15 D              7.021     0.824     7.811     0.346
read-data bit 16 D             6.593     0.860     8.162     0.320
=============================  ========  ========  ========  ========

Each figure is the least slack over the path groups that reach the endpoint, so read-data bit 16
shows the APB address path (6.593 ns) ahead of the snapshot's bounded crossing (7.339 ns). The shift
mode gives the same hold slacks, and more setup slack on the two new flops. The snapshot
flop keeps the snapshot's crossing bound, because the constraints now also find a register by its
output net, and the fix names that net ``u_apb_regs/snapshot_q[15]``.

Checks of 1.4. The sign-off configuration of release 1.4 includes the locked limits, proves the
layout against the synthesis of the 1.4 sources, times both modes with the patched copy's
constraints, and keeps ports, pins, pin order, outline, placement, base layers and clock tree of
release 1.3's final DEF, with the layers from Via4 up. The
two used spare flops are the clock tree's only exception. Its goals are no cell added, removed,
moved or resized and at most the plan's 31 rerouted nets. The stage's own comparison derives the nets
that may change from the wiring table and the start DEF, not from the edit. The frozen check reads the
DEF, where there is no fill, so a GDS comparison of the project's own takes each layer's XOR of the
filled GDS of release 1.3.1 and of 1.4. It fails on any difference outside the fix's masks (Metal1
to Metal4 and Via1 to Via3, drawn and fill), Activ, Metal5 and TopMetal1 fill included. The spare
check lists the used spares against the wiring table and holds every other spare as in release 1.3.

Speed grade of release 2.0
--------------------------

Release 2.0 is a faster speed grade of the block: release 1.4's function, bit for bit, laid out again
from its RTL with the core clock at 135 MHz (7.407 ns) at the slow corner with OCV, in the same die
and with the same pins, so that a chip takes it in release 1.4's place without a change to its
floorplan, its TopMetal2 straps or its feed points. Every other target stays as it is: 260 ps of
setup and 50 ps of hold uncertainty, the APB clock at 50 MHz, scan shift at 25 MHz, hold at every
corner, the port budgets, signals on Metal1 to Metal5, the drop, the power ratios, the gated share
and three samples per cycle. The grade has base layers of its own, so it carries its own spares and
fill, as release 1.3 does. The 115 MHz block goes on as release 1.4, and releases 1.1 to 1.4 build
and sign off from the same checkout as before.

Sources. The grade's sources are a third patched copy of the project: the patches of release 1.2,
then those of release 1.4, then the grade's own in ``eco/2.0``:

- ``constraints.patch``: the core clock at 7.407 ns, and every bound of one core clock period (the
  four crossing bounds and the two reset bounds) at 7.407 ns, which is also the locked limit on the
  longest bound;
- ``design.patch``: the core clock of the run list at 7.407 ns, and ``+period_ns=7.407`` on each of
  the locked runs, so that the bench's core clock keeps the grade's ratio to the APB clock (the
  bench's time step makes it 7.408 ns);
- ``flow.patch``: the grade's flow settings (pins from release 1.4's abstract, the repairs' setup
  margin, the ring repair after routing, the spare stage's start, its released nets and its
  clustering starts);
- ``checks.patch``: the bad inputs of the own checks that name a net or flop of the layout, or that
  assume the 115 MHz clock, moved to the grade's.

The synthesis of the grade aims at 95% of the period (``SYNTH_AIM``). There is no RTL patch: the
grade's RTL is release 1.4's, and it was frozen for the grade at commit 290ce1c, which adds
``eco/2.0``. A later change needs a patch of its own that names the path report which asks for it.

In shift mode the same files apply with both clocks at 40 ns, so the bounds are no longer one clock
period there. The reset bound then sets the slack of the reset tree through the test bypass (+1.3 ns
at the sign-off).

Paths that bind at 7.407 ns. Release 1.4's routed layout, timed with its own extraction under the
grade's constraints (``make retime-1.4``), misses the period by 0.286 ns at the slow corner, with a
total of -7.655 ns over 75 endpoints, and holds at every corner. The trial of the grade (run
``trial-2.0``) is release 1.4's sources synthesized, placed and routed by the unchanged flow at
7.407 ns. The last column is the released layout (``make grade-retime``, run ``closure-2.0``). Worst
setup slack of each class at the slow corner, in ns:

=====================  =======  ===========  ============  ============  ============
class                  ends     release 1.4  trial,        trial,        release 2.0,
                                at 7.407 ns  placed        routed        routed
=====================  =======  ===========  ============  ============  ============
slice rotation         348      -0.255       -0.099        +0.143        +0.204
FSK cross sum          36       -0.286       met           +0.443        +0.593
reference phase        64       -0.093       met           +0.639        +0.841
SRAM read capture      384      +0.021       -0.063        +0.463        +0.419
lane accumulators      1,536    +0.024       met           +0.730        +0.517
lane multiplier        276      +0.262       met           +0.524        +0.811
lane rounding          768      +0.472       met           --            +0.337
SRAM inputs, setup     1,692    +1.135       --            --            +1.183
SRAM inputs, hold      1,692    +0.089       --            --            +0.139
(fast)
=====================  =======  ===========  ============  ============  ============

- Slice rotation: the read capture register, the fold into the first octant (two negations, a
  compare and a swap) and the first two rotation steps share one cycle. In release 1.4 the paths
  hold 34 to 39 gates, 5.0 to 5.8 ns of logic and 0.5 to 0.9 ns of wire.
- FSK cross sum: the 18 x 7 product of a pass and the 36-bit sum in one cycle, 38 gates.
- Reference phase: the tune word into the 32-bit phase accumulators, 41 to 45 gates.
- Lane rounding: the active SHIFT word, one register that reaches the rounding of every lane's four
  fields. The sign-off reads it 0.24 ns worse than the flow, on its long and wide net.
- SRAM read capture: 6.42 ns of clock to output (6.74 ns with the derate) into the capture register
  at the pins, paid for by the SRAM clock lead. At placement the clock is ideal, so the lead is not
  yet there.
- SRAM inputs: the SRAM clock leads the registers, so the write data, address and enables lose the
  lead in setup and gain it in hold.

The classes that do not bind keep their margins at the sign-off of the released layout: the outputs
(+1.87 ns, although each port path loses the whole 1.288 ns, since the budgets are absolute), reset
recovery (+3.3 ns), the shift mode's setup (+3.5 ns), and hold, whose worst end is a scan path at
the fast corner (+0.094 ns, from a lane's field register into a slice's rotation register).

Fixes and their cost. Each class was fixed where it is cheapest, and the RTL was the first candidate
for the three classes with logic depth.

- Synthesis at 7.407 ns. The synthesis maps every class for the tighter clock. In the trial the
  slice paths fall to 25 to 27 gates and 4.9 to 5.0 ns of logic, the cross sum and the phase adders
  leave the failing list, and placed timing is -0.099 ns (total -1.380 ns), inside the 5% of the
  period (-0.37 ns) that asks for RTL work first.
- RTL. We formed the slices' first rotation for both outcomes of the octant compare, so that the
  compare would leave the path. The synthesis built the same netlist from it (38,775 cells and the
  same area), because it builds sums, differences and compares from their algebra and shares their
  carry networks as timing allows. The change was dropped. Moving the second rotation step into the
  line-sum stage would break that stage, which keeps 0.48 ns at the sign-off, and a fourth pipeline
  stage would move the hold register's load by one cycle against the solver's schedule.
- Pins. The pins stand where release 1.4's abstract has them. The trial's own pin placement had put
  them elsewhere, and with release 1.4's pins the slice paths of tip slice T1 came out 0.39 ns worse.
- Synthesis aim. The slice paths came out of layout with less slack than the synthesis' estimate
  gave them (+0.050 ns in the flow, -0.088 ns at the sign-off, with 0.13 ns to spare in the
  estimate). At an aim of 95% of the period the flow reads +0.204 ns. An aim of 90% gave +0.219 ns
  for eleven times the cells, so 95% is kept.
- Repair margin. The repairs keep 0.2 ns in hand (0.05 ns in releases 1.1 to 1.4). In the trial the
  sign-off read the worst slice path at +0.046 ns where the flow read +0.143 ns: the path starts at a
  read capture flop that drives 0.18 pF to the FSK decoder and to its own fold with a 1 ns slew, and
  the sign-off's extraction is heavier on such a long net. The fill, which neither extraction sees,
  cost 0.13 ns with grounded fill in release 1.3.
- SRAM clock lead. The lead stays at release 1.4's aim of 0.6 ns (0.665 ns in the layout). The read
  path has 7.407 - 0.26 (uncertainty) - 0.35 (setup) - 6.74 = 0.06 ns for its wire before the lead,
  and its wire and pin slew take about 0.26 ns, so it would miss by about 0.2 ns without the lead.
  The lead costs the SRAM inputs' setup, which keeps 1.18 ns, and helps their hold, which the
  SRAM's hold times of about 1 ns would otherwise need delay cells for. At the fast corner the branch
  gives only 0.30 ns of lead, so hold is tighter there than at the slow corner.
- Placement. The floorplan, the guides and the SRAM places are those of releases 1.1 to 1.4. No
  path class needs another place.

=========================  ==================  ==================  ==========
step                       standard cells      area, um2           full load
=========================  ==================  ==================  ==========
release 1.4, synthesis     37,416              605,234
release 1.4, layout        45,759              784,000             19.43 mW
synthesis at 7.407 ns      +1,353              +11,563
synthesis aim of 95%       +162                +1,380
release 2.0, synthesis     38,931              618,177
release 2.0, layout        47,521 (+1,762)     794,255 (+10,255)   22.58 mW
=========================  ==================  ==================  ==========

The layouts count the spares and ties, the repairs' buffers and the clock tree. Release 1.4's layout
carries release 1.2's synthesis, so the two layout rows differ by more than the synthesis steps.
Power is the project's own figure at the slow corner (``make power-targets``). Utilization goes
from 59.04% to 59.40%.

Full load rises by 16.2% with the clock, since the workload is the same per cycle (135/115 alone
would give +17.4%). Pen-absent power is 4.6% and quarter-rate power 32.4% of full load, and 98.8%
of the flops are behind clock gates.

Rings of wire. Several times the router reached one cell pin twice, with a via at each end of the
pin joined again above, which closes a ring of wire on the net: two tie nets in the trial's spare
route, a signal net in the main route with the wider margin, and up to four tie nets later. The
router's ``finish_route`` leaves such a ring and the same route repeats it. The grade's flow
therefore takes each net with a ring after routing, removes its wire and routes it again with its
vias kept inside the Metal1 pins, and stops if a ring is left. Keeping vias inside pins for every
net instead left seven rings and a spare-route violation. A net routed again this way is timed at
the stage's end and at the sign-off, but not repaired again.

Drop-in. The grade uses the floorplan of releases 1.1 to 1.4 unchanged: the die of 2,229.12 by
1,375.44 um, the core, the SRAM columns and channels, the corridors, the supply ring and straps. The
pin stage reads release 1.4's abstract (``views-1.4/fretwork.lef``) and places every signal pin on
its layer and rectangle there. The sign-off's frozen check holds the grade's final layout to release
1.4's final DEF for ports, pins, pin order and outline, and for every TopVia1 and TopMetal1 shape,
which are the supply straps and their vias.

Spares and fill. As in release 1.3: 48 groups of 16 spare cells and five tie cells (1,008 cells),
placed on the grade's routed layout by the same planner, with only the tie nets routed; then Activ
and metal fill by the corrected fill script of release 1.3.1. The grade's spare stage starts from
its own fill stage's checkpoint, which is the routed layout's last. Two changes came from the
grade's layout:

- The clustering from the 8 by 6 start left the capture flops of tip slice T0 277 um from their
  group, which with the group's spread passes the spare check's bound of 300 um. The planner now
  starts from six grids of 48 groups and keeps the one whose farthest flop is nearest (4 by 12,
  225.5 um).
- The tie route with every other wire held could not reach a tied pin under a held Metal2 wire, once
  in each of three layouts. The grade is a new layout, so a held net that a violation names is
  released with its wires, routed again beside the tie nets and spliced in with them. The spare
  stage's comparison with the start allows those nets and no other.

Goals. Set from the trial, about 1% over its figures, and committed with the sign-off configuration
in commit 290ce1c. They are not moved to a figure.

=======================================  ==================  ===================================
figure                                   goal                from
=======================================  ==================  ===================================
standard cells at synthesis              at most 39,200      trial 38,769
standard-cell area at synthesis          at most 623,000     trial 616,797 um2
                                         um2
utilization at the fixed outline, with   at most 60.0%       trial 59.25% (release 1.4 59.04%)
spares (cells and macros over the core)
spares                                   768 spare cells     release 1.3's plan
                                         and 240 ties in
                                         48 groups
fill                                     every window        release 1.3's plan; TopMetal2's
                                         within the kit's    minimum is the chip's
                                         bounds
=======================================  ==================  ===================================

Checks of 2.0. The sign-off configuration ``signoff/fretwork_135.toml`` includes the locked limits of
the grade, proves the layout against the synthesis of the grade's sources, times both modes with the
grade's constraints, holds the drop-in with its frozen section and the synthesis cells and
utilization with its goals, and compares the committed views in ``views-2.0``. The own checks run on
the grade's layout, each with its bad input: the bench from a random start (every run), scan flush,
reset check, power targets with the gated share, floorplan and scan targets, channel count, crossing
stop, spare check, fill spacing, density and timing with fill, the region refill and the synthesis
goals.

Timing with fill of release 2.1
-------------------------------

Release 2.1 is the 135 MHz grade laid out again, so that the block as it will be built, with its
metal fill, meets the core clock with margin at every corner, and so that the flow's repairs work
on the parasitics that the sign-off reads. It replaces release 2.0 as the 135 MHz product, with the
same function, die, pins and straps. Release 1.4 stays the 115 MHz block.

New rule for the grade. Setup and hold are met at every corner and in both modes with the fill in,
timed on the sign-off's parasitic corners: the slow corner with its maximum RC, the fast corner
with its minimum RC, and the typical corner with the nominal RC. The fill is modelled as grounded
metal (below).

Sources. The grade's patches, then those of release 2.1 in ``eco/2.1``. Its constraints and run list
are release 2.0's, and its RTL is release 1.4's, so its synthesis is release 2.0's netlist. The flow
changes are a patch of their own, so that releases 1.1 to 2.0 build as before.

Parasitics of the sign-off and of the flow. Every figure below is measured on release 2.0's final
layout (final DEF MD5 ecd4a207) by ``make correlate-2.0``, which times each mode at each corner in a
session of its own. The sign-off extracts the DEF with OpenROAD's extraction, the kit's one set of
rules and each cut layer's resistance set to the technology LEF's (20 ohms on Via1 to Via4). The
rules are nominal, so the slow corner takes every capacitance times 1.12 and the fast corner times
0.88, and resistance is the same at both. Release 2.0's flow extracted with the router's own
extraction, on the same rules, with no factor at either corner, and with every cut at 2 ohms, since
the platform's wire values set the cuts to a tenth of the LEF's and the database keeps that value.
On the same layout the router's extraction gives 3.1% more capacitance than the sign-off's (5.4% at
the median of the nets over 1 fF, 0.91 to 1.57 times net by net) and 0.24 times its resistance, or
0.995 times with the cuts at 20 ohms. None of the router's older extraction versions matches the
sign-off's (the closest gives +1.2%).

Each step below is one change from the flow's reading towards the sign-off's, with the layout and
the libraries the same. Worst setup slack at the slow corner, in ns:

=====================  ==========  ==========  ==========  ==========
class                  release     cuts at     capacit-    sign-off's
                       2.0 flow    20 ohms     ance x1.12  extraction
=====================  ==========  ==========  ==========  ==========
slice rotation         +0.204      +0.202      +0.007      +0.094
lane rounding          +0.337      +0.325      +0.046      +0.104
other registers        +0.627      +0.625      +0.368      +0.426
SRAM read capture      +0.419      +0.476      +0.480      +0.467
lane accumulators      +0.517      +0.515      +0.385      +0.474
FSK cross sum          +0.593      +0.595      +0.489      +0.595
lane multiplier        +0.811      +0.810      +0.677      +0.782
SRAM inputs            +1.183      +1.158      +0.753      +0.773
reference phase        +0.841      +0.845      +0.733      +0.821
input ports            +1.021      +1.016      +0.955      +0.967
reset recovery         +3.477      +3.452      +3.308      +3.335
=====================  ==========  ==========  ==========  ==========

- The cuts explain little of the gap (-0.002 ns at the slice paths, -0.025 ns at the SRAM inputs).
  Their resistance shields part of a net's load from its driver, so the SRAM read capture even
  gains.
- The capacitance factor explains all of it and more: -0.195 ns at the slice paths, -0.28 ns at lane
  rounding and -0.41 ns at the SRAM inputs, whose input nets are long.
- The router's extraction, heavier than the sign-off's, takes back up to 0.106 ns by class (0.087 ns
  at the slice paths) and costs the read capture 0.013 ns.
- The sign-off's own extraction in the router's timer gives the sign-off's figures within 2 ps for
  the setup and hold of every class of registers in both modes, and within 8 ps for reset recovery,
  once the constraints are read after the parasitics. The port budgets refer to the register whose
  clock arrival is nearest the mean, which the constraints choose as they are read; read before the
  parasitics, input-port hold came out 0.067 ns low.
- The output ports read worse in the router's timer by the same amount at setup and at hold: 0.18 ns
  at the slow corner and 0.08 ns at the fast corner for the core clock's ports, 0.06 and 0.02 ns for
  the APB ports. The budgets thus stand earlier for setup and later for hold, which fits the two
  timers taking the reference register's clock arrival on opposite derate sides for the two checks.
  The flow is pessimistic there. It keeps over 1.6 ns of setup at the outputs, but pads the hold of
  ports that the sign-off reads at 0.16 to 0.17 ns (``fe_ready`` reads 0.079 ns in the flow).
- Hold at the fast corner agreed within 17 ps for every class of registers before, and within 2 ps
  on the sign-off's extraction; the output ports are the exception above.

The estimates before routing. The estimates keep the platform's values per layer and take the cuts at
the LEF's resistance. On release 2.0's layout the placement estimate gives 15.4% more capacitance
and 11.2% more resistance than the sign-off's nominal extraction. The same layout routed globally
again gives 2.1% more capacitance (10.6% at the median net) and 46% more resistance. Each scene's
values are scaled so that the totals over the nets are the sign-off's at that corner:

==================  ===================  ===================
estimate            slow corner          fast corner
                    (capacitance,        (capacitance,
                    resistance)          resistance)
==================  ===================  ===================
placement           x0.970, x0.899       x0.763, x0.899
global route        x1.098, x0.683       x0.863, x0.683
==================  ===================  ===================

An estimate is no extraction, and these factors are fitted and checked on the same layout.

- Calibrated, the placement estimate reads the setup classes from 0.145 ns worse (SRAM read capture)
  to 0.201 ns better (lane rounding) than the sign-off at the slow corner, and hold at the fast
  corner within 24 ps. The classes that it reads better are long nets, whose detours it cannot see.
- The global-route estimate reads the slice paths 0.405 ns worse than the sign-off. Its clock nets
  bring a slice's launch clock 0.29 ns late (2.89 ns against 2.60 ns), and the same skew makes it
  read hold at the fast corner up to 0.125 ns low (FSK cross sum). With the platform's values it read
  hold up to 0.20 ns low. Its repairs therefore add setup and hold cells that the routed rounds would
  not need; we keep them, as release 2.0 did, and the layout's stage reports give their count.
- The stage reports of release 2.1's layout show each estimate against the final sign-off, out of
  the sample that set the factors.

The fill. The sign-off reads the DEF and does not see the fill. The fill timing check lays the
fill's rectangles as shapes of one grounded net, extracts with the sign-off's extraction and times
both modes at every corner with the sign-off's factors: the slow and fast corners together, the
typical corner in a session of its own. Grounded fill overstates the load, since a floating shape
between a wire and its neighbour adds its coupling in series, and the extraction has no model of
floating metal. We keep the grounded figure as the bound on setup. It is no bound on hold, so where
the fill raises a hold slack the figure without fill is the one that counts. On release 2.0's layout
with its own fill, worst setup slack by class at the slow corner:

=====================  =============  ==========  ==========
class                  no fill        fill        cost
=====================  =============  ==========  ==========
slice rotation         +0.094         -0.027      -0.120
lane rounding          +0.104         -0.058      -0.162
other registers        +0.426         +0.271      -0.155
SRAM inputs            +0.773         +0.371      -0.403
lane multiplier        +0.782         +0.674      -0.108
reference phase        +0.821         +0.716      -0.105
FSK cross sum          +0.595         +0.522      -0.072
lane accumulators      +0.474         +0.402      -0.072
SRAM read capture      +0.467         +0.476      +0.009
input ports            +0.967         +0.896      -0.072
reset recovery         +3.335         +3.197      -0.138
=====================  =============  ==========  ==========

So release 2.0 with its fill misses setup by 0.058 ns at the sign-off's slow corner (worst +0.094
without fill, a cost of 0.152 ns). End by end the cost is larger: up to 0.207 ns at a register (a
lane's field register, from +0.354 to +0.147 ns) and 0.563 ns at an SRAM input, and 562 ends lose
more than 0.25 ns (278 SRAM inputs, 238 other registers, 34 reference-phase and 12 lane-rounding
ends). No single setup margin covers that, so the flow repairs with the fill itself (below). Hold at
the fast corner moves by -0.017 to +0.030 ns by class with the fill. Shift mode keeps +3.29 ns of
setup.

Fixes and their cost.

- Timing on the sign-off's parasitics. From the placement to the fill check every step times each
  scene on the parasitics above: the calibrated estimates before routing, and after routing the
  sign-off's extraction of the stage's DEF, scaled per corner, with the constraints read again after
  it. The database's cuts take the LEF's resistance. This costs nothing by itself.
- Routed rounds without fill. The router's own routed repair extracts with its own engine and has no
  corner factor, so release 2.1 replaces it by rounds of its own: the sign-off's extraction, then
  slew and load, setup to a margin of 0.25 ns and hold to 0.1 ns, then detailed placement and an
  incremental route, for at most three rounds.
- Routed rounds with fill. Then the stage draws the fill on its own layout as the fill stage will
  (the layout streamed to GDS and the fill script run on it), lays it as grounded metal, times on
  the sign-off's extraction and repairs setup to 0.10 ns and hold to 0.1 ns with it, for at most
  three rounds. The fill leaves the design before each repair, so the router never sees it. The
  final fill, drawn after the spares, differs from it only around the spares and their tie nets.
- Cost. A trial of three rounds without fill on release 2.0's routed database, run before the
  review, took the worst setup on the sign-off's parasitics from +0.094 to +0.275 ns with 15 resized
  cells, and added 1,057 cells (8,100 um2, 0.28 points of utilization, 0.08 mW of full load). It
  read the constraints only before the parasitics, so those cells were hold buffers, most of them on
  ports whose hold it misread, and they cost an input port (``rep_ready``) 0.30 ns of setup. Its
  figure with fill used release 2.0's fill, which overlaps 5,016 of its wires, and is not used. The
  cost of release 2.1 is therefore the layout's own; the utilization goal bounds it at 0.6 points
  (about 17,000 um2) over release 2.0.
- Slices' read capture copied for the FSK decoder. Not taken. Its cause, a capture flop that drives
  0.2 pF to its own fold and to the decoder with a 0.54 ns slew, is the load that the rounds size
  for on the sign-off's parasitics. A copy would take 384 flops (about 21,000 um2), which would carry
  utilization to 60.14%, past its goal, and their clock power.
- The SHIFT word copied per group of lanes. Not taken. The class lost its margin on one weak buffer
  of the word's tree (a ``buf_1`` driving 0.24 pF with a 1.5 ns slew), which the router's lighter
  reading had let stand; in the trial the rounds took the class to +0.449 ns.
- Useful skew between each slice's capture and rotation clocks. Not taken. Skew there spends the
  hold margin at the fast corner (+0.094 ns at the sign-off of release 2.0), and the rounds reach the
  margins without it.

SRAM clock lead. The lead stays at release 2.0's aim of 0.6 ns. Its window on the sign-off's
parasitics of release 2.0, without and with fill: the read capture's setup +0.467 and +0.476 ns and
its hold +0.127 and +0.120 ns at the fast corner (+0.331 and +0.316 ns at the slow corner); the SRAM
inputs' setup +0.773 and +0.371 ns and their hold +0.144 ns at the fast corner, which the fill
raises and so does not bound. A longer lead costs the inputs' setup and the capture's hold, a
shorter one the capture's setup and the inputs' hold. The fill narrows the inputs' setup side most.

Late changes. The ring repair after routing and the held nets that the tie route releases change
nets after the last repair. The fill timing check lists each such net with its worst setup and
hold slack with fill.

Floorplan, SRAM places, guides, pins, spares (48 groups of 16 and 240 ties) and fill are release
2.0's. The sign-off's frozen check holds release 2.1 to release 1.4's final DEF for ports, pins, pin
order, outline, TopVia1 and TopMetal1.

Goals of release 2.1. Set from the measurements above and committed before its first layout.

=======================================  ==================  ===================================
figure                                   goal                from
=======================================  ==================  ===================================
worst setup slack at the sign-off        at least 0.200 ns   the fill's cost at release 2.0's
(``setup_slack_ns``, no fill)                                worst ends (0.120 and 0.162 ns at
                                                             the slice paths and lane rounding),
                                                             and 0.05 ns for the fill of another
                                                             layout; ends that the fill costs
                                                             more are held by the rounds with
                                                             fill and the fill check
setup and hold with grounded fill,       0 ns or more        the rule above
every corner and mode (own check)
standard cells at synthesis              at most 39,200      release 2.0's goal; the netlist is
                                                             the same
standard-cell area at synthesis          at most 623,000     as above
                                         um2
utilization at the fixed outline, with   at most 60.0%       release 2.0's 59.40% and the rounds'
spares                                                       cells
spares                                   768 spare cells     as release 2.0
                                         and 240 ties in
                                         48 groups
fill                                     every window        as release 2.0; TopMetal2's minimum
                                         within the kit's    is the chip's
                                         bounds
=======================================  ==================  ===================================

The flow's rounds aim at 0.25 ns without fill and 0.10 ns with it, over the goals, for the spare
stage, the final fill and the late changes. The repairs before routing kept release 2.0's 0.2 ns of setup in
the first layout of release 2.1, which came to 59.57% utilization before its spares, about 60.07%
with them and so over the goal. Since the global-route estimate reads the slices' paths 0.4 ns worse
than the sign-off, those repairs bought margin that the routed layout did not need, and they now keep
0.05 ns; the routed rounds keep the margins above (run record *fill-2.1*). The correlation of the released layout, class by class,
is in the run record.

Commit handshake repair of releases 1.5 and 2.2
-----------------------------------------------

Releases 1.5 (115 MHz) and 2.2 (135 MHz) repair three faults of the commit handshake and of its
constraints, which every earlier release keeps. The function, registers, die, pins and straps are
those of release 1.4, and one routed layout serves both.

Faults. Each was shown with a failing case:

- A second core reset that begins after the reload's copy and before the APB side has seen the first
  reset end makes no event, since the APB side sees a reset only as the fall of its synchronized
  view of the core (``core_running``), which has not risen again. The wiped copy's acknowledge then
  completes the reload, and the core stays without an active set while ``COMMIT`` reads 2.
- The APB reset cleared both stages of the request synchronizer on ``clk`` and the acknowledge at
  once, so ``commit_request`` and ``commit_copy`` could fall anywhere in a ``clk`` cycle. They feed
  the ``fe_ready`` and ``commit_grant`` flops and the enables of the active set's clock gate, so a
  withdrawal inside the setup window of an edge could leave ``fe_ready`` metastable or the active
  set partly copied.
- Shift mode kept the functional hold exceptions of the crossings and resets. In shift both clocks
  come from the tester with one waveform, and one capture pulse clocks both sides of a crossing, so
  those paths hold only by chance (release 1.4 misses by 0.80 ns at the slow corner and 0.40 ns at
  the fast one, flow timing).

Handshake. The core half of the commit handshake stays in the APB reset's domain:

- ``u_reset_sync_handshake`` (``presetn`` on ``clk``) clears only the first stage of
  ``u_sync_commit_request`` and the acknowledge ``commit_ack_q``. The last stage has no reset
  (``sync_2ff`` with ``RESET_LAST`` 0), so the request that the grant, the copy and their clock
  gates see falls at the first ``clk`` edge after ``presetn`` falls, never between edges. The
  acknowledge feeds only the APB side's synchronizer.
- The copy is marked taken in ``commit_taken_q``, a flop of the core's own reset:
  ``commit_request = commit_request_seen & !commit_taken_q``. A core reset that wipes a copy while
  its request is up therefore makes the core copy the same set again after the reset. The shadow set
  cannot change meanwhile, because the acknowledge, which a core reset leaves as it stands, keeps it
  locked until the request has fallen at the core.
- ``cfg_loaded`` crosses to ``pclk`` through ``u_sync_loaded``. With ``COMMIT.CLEAN`` 1, the
  reload counts as pending for as long as the APB side sees the core without a set, and a core that
  it sees running without a set, with no handshake busy, is given the set again. This covers a
  second reset that outlasts the request, which the taken flag cannot.

After one core reset the core copies the set once, as before. At power-up every flop that the
``pclk`` side reads is cleared by ``presetn`` without ``clk``, and the unreset last stage takes the
cleared first stage at the first ``clk`` edge, two edges before the core leaves reset.

The withdrawal reaches the core at the first ``clk`` edge after ``presetn`` falls, and the shadow
set is cleared two ``pclk`` cycles later, so a copy at that edge takes the unchanged set as long as
one ``clk`` period is shorter than two ``pclk`` periods, which the rated clocks meet by far.

Constraints. In shift mode the crossings keep their bounds of one core clock period and are timed
for hold like any other path, and the flow repairs them (``clocks_asynchronous`` 0 in ``shift.sdc``;
the hold exceptions of ``crossings.sdc`` stand in functional mode alone). The tester holds
``rst_n`` and ``presetn`` high through every shift and capture, which ``shift.sdc`` sets by case
analysis, so the reset trees switch in neither mode's timing of test. Functional mode is unchanged.

Sources. Release 2.2's copy takes release 2.1's patches and those of ``eco/2.2``: the RTL, the
bench's cases, the constraints, two flow comments, and the check inputs that follow the new
constraint lines and the new layout. Release 1.5's copy adds ``eco/1.5``, which puts the core clock
and every bound of one core clock period back at 8.695 ns and the run list back to release 1.4's.

Layout. Release 2.2 is laid out from its own synthesis with release 2.1's flow and settings, with
its pins from release 1.4's abstract. Release 1.5 takes release 2.2's synthesis and routed layout
and places its spares and draws its fill on it with its own constraints, so its sign-off times
release 2.2's wires at 115 MHz; its repairs had nothing to change at the slower clock.

Checks. Each release has its sign-off configuration (``fretwork_22.toml`` with the 135 MHz limits,
``fretwork_15.toml`` with the 115 MHz ones), both with release 2.1's goals, the frozen check of pins
and straps against release 1.4's final DEF, and a crossing table with ``presetn`` as a reset into
its two synchronizers and ``cfg_loaded`` as a synchronized level. The bench's ``reset`` run sweeps a
second core reset across the reload's copy and the APB side's view of the release, and
``make test-reload-case`` shows that sweep failing on release 2.1's RTL. ``make crossing-hold``
reports the crossings' shift-mode hold on releases 1.4 and 2.1 under the repaired constraints and on
releases 1.5 and 2.2.

PENDING through the reload of releases 1.6 and 2.3
--------------------------------------------------

Releases 1.6 (115 MHz) and 2.3 (135 MHz) replace releases 1.5 and 2.2 and differ from them in
function only in ``reload_due``, which is ``clean_q & !loaded_seen``. With ``COMMIT.CLEAN`` 1,
``PENDING`` reads 1 from the second ``pclk`` edge after a core reset falls until the reloaded set is
in the core, the cycle in which the APB side first sees the core running without it included. The
reload's start and the shadow set's lock are unchanged.

Sources. Release 2.3's copy takes release 2.2's patches and those of ``eco/2.3``: the RTL, the
bench's case and the spare-in-chain case, which names a chain link of the new layout. Release 1.6's
copy adds ``eco/1.5``, as release 1.5 did.

Layout. Release 2.3 is laid out from its own synthesis with release 2.2's flow and settings, and
release 1.6 takes that synthesis and routed layout and places its own spares and draws its own fill
at 8.695 ns, as release 1.5 did on release 2.2's.

Checks. The sign-off configurations ``fretwork_23.toml`` and ``fretwork_16.toml`` are those of
releases 2.2 and 1.5 with the new files. The bench's ``reset`` run adds five pairs of core resets,
each with ``COMMIT`` read every third ``pclk`` cycle at three phases: a second reset of 40 or 80
cycles that outlasts the wiped copy's acknowledge, one of one cycle, after which the core copies
again from the request that is still up, one that cuts the grant before the copy, and a user commit
pending at the first reset. A read with ``PENDING`` 0 must find ``fe_ready`` high, and ``PENDING``
must not read 1 again after it has read 0. ``make test-pending-case`` shows the run failing on
release 2.2's RTL at both clocks.
