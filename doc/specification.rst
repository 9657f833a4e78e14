=====================================================
sutherlin-cal Calibration Board FPGA: Specification
=====================================================

1 Design
========

The calibration board sits beside the beamformer boards of a phased-array
feed. It receives the formed beams and the element snapshots of four coarse
channels, accumulates the Hermitian covariance of the 72 beams of every
channel, and correlates every element against the reference beam of its
polarization. A gain solver turns the correlations into per-element complex
gain corrections, which are applied to the stored weight set and streamed back
to the beamformer boards. Dumps and the host register bus share one gigabit
RGMII port.

The device is an LFE5U-85F in the CABGA554 package. The first release targets
speed grade 8 and the second release speed grade 7 from the same source, with
the same pins, rates and loop budget.

2 Rates
=======

The array figures are those of *SKA PAF Beamformer* (Memo 136), Appendix
"Beamformer Specifications": 188 ports and 36 dual-polarization beams. Coarse
channels are 1 MHz wide and oversampled by 32/27 (section 2, "Dishes with
Phased Array Feeds"), and the covariance is decimated by four in time, as the
memo describes for ASKAP in section 3, "Other Beamformer Calculations".

The derived rates are listed in the table below.

=====================================  =============================  ================
Quantity                               Derivation                     Value
=====================================  =============================  ================
Channel sample rate                    1 MHz x 32/27 / 4              296,296.3 /s
Time sample period                                                    3.375 us
Vectors, four channels                 4 x 296,296.3                  1,185,185 /s
Core cycles per time sample, 125 MHz   125 MHz x 3.375 us             421.875
Core cycles per vector, 125 MHz                                       105.47
Core cycles per vector, 95 MHz                                        80.16
Covariance pairs, 72 beams             72 x 73 / 2                    2,628
Complex products                       2,628 x 1,185,185              3.115 G/s
Lane bit times per time sample         560 Mb/s x 3.375 us            1,890
Beam payload                           72 x 4 x 16 b x 296,296.3      1,365.3 Mb/s
Element payload, both links            188 x 4 x 16 b x 296,296.3     3,565.0 Mb/s
=====================================  =============================  ================

The element payload of 3.565 Gb/s is carried on two links of 2.24 Gb/s raw
rate each, 1.78 Gb/s of payload per link, and agrees with the requirements'
figure of 3.56 Gb/s.

3 Lane frame format
===================

3.1 Frame
---------

Every link carries one frame per time sample. A frame holds that time sample
for all four channels and is striped over the four lanes so that lane ``l``
carries channel ``l``. Each lane is framed, numbered and checked on its own,
in 16-bit words sent most significant bit first.

The lane frame is laid out as follows.

=========  ===================================================================
Word       Content
=========  ===================================================================
0          Sync word ``0x1ACF``
1          Sample number, bits 31 to 16
2          Sample number, bits 15 to 0
3 .. N+2   Payload words 0 to N-1
N+3        CRC-16 over words 1 to N+2
=========  ===================================================================

Between frames the sender transmits the idle word ``0x5555``. At least two
idle words separate two frames. A sync word must follow the CRC word of the
previous frame within 128 word times, otherwise the receiver counts a bad sync
word.

The payload length ``N`` and the payload word ``k`` of each link are defined
by the next table.

==================  ====  ======================================================
Link                N     Payload word k of lane l
==================  ====  ======================================================
Beam                72    Beam k, channel l
Element A           94    Port k, channel l (X polarization, ports 0 to 93)
Element B           94    Port 94+k, channel l (Y polarization, ports 94 to 187)
Weight              94    See section 11
==================  ====  ======================================================

A sample word holds the real part in bits 15 to 8 and the imaginary part in
bits 7 to 0, both two's complement. The value -128 is legal.

The CRC is CRC-16/CCITT-FALSE: polynomial ``0x1021``, initial value
``0xFFFF``, no reflection and no final XOR, computed over the 16-bit words 1
to N+2, most significant bit first. The sample number is therefore covered by
the CRC.

The lane occupancy follows from the frame length out of the 1,890 bit times
of a time sample.

==========  ============  ===========  =========
Link        Frame words   Bit times    Occupancy
==========  ============  ===========  =========
Beam        76            1,216        64 %
Element     98            1,568        83 %
Weight      98            1,568        83 %
==========  ============  ===========  =========

3.2 Sender timing
-----------------

The sender's bit clock is free running and not locked to the board
oscillator. A frame starts at the first word boundary after the sender's time
sample tick, so the idle count per frame varies and the receiver never relies
on it. The forwarded clock runs at 280 MHz, half the bit rate, and its edges
are aligned with the data transitions. The receiver sets the sampling point
with its own delay line, so the sender only needs the skew limits below.

===================================================  ==========================
Parameter                                            Limit
===================================================  ==========================
Bit rate                                             560 Mb/s +-300 ppm
Skew between lanes of one link, at the receiver pins  32 bit times
Data to forwarded clock edge, per lane                +-0.2 UI (assumed)
Beam link lag behind each element link               0 to 10 us
Offset between element links A and B                 Up to 10 us, within the
                                                     beam lag limit of each
===================================================  ==========================

The beams are formed upstream from the elements, so the beam frame of sample
``n`` may arrive up to 10 us after the element frames of sample ``n``, and
never before them. The element frames of one sample on links A and B may
arrive in either order, as long as each stays within the beam lag limit.
The lead limit and the FIFO depths of section 5 rest on these limits.

4 Link receiver
===============

4.1 Eye scan
------------

After reset each lane scans the 128 taps of its input delay line over the idle
pattern, stepping up from tap 0. At each tap the deserialized nibbles are
observed for ``SCAN_DWELL`` word clock cycles (1 to 63), and the tap is good
when every nibble is ``0101`` or ``1010``. Each lane selects the centre of the
longest run of good taps. The delay lines are then loaded back to tap 0 and
stepped up, each held once it reaches its lane's centre, so no delay line is
ever moved down or moved at tap 127. The lane then hunts for the sync word. If
any lane finds no good tap, the link repeats the scan for all four lanes.

4.2 Word alignment and lock
---------------------------

The lane hunts for the sync word at every bit offset. Once found, the word
boundary is fixed and the lane parses a frame of ``N + 4`` words. Between
frames it classifies each word on that boundary by its bit errors against the
sync word ``0x1ACF`` and the idle word ``0x5555``, as the table below gives.
The two words differ in 9 bits, so no word falls in two classes.

==========================  ============  ====================================
Word                        Taken as      Effect
==========================  ============  ====================================
Equal to the sync word      Good sync     Starts a frame and clears the
                                          bad-sync count
1 bit from the sync word,   Damaged sync  Starts a frame whose record shows
lane locked, count zero                   this lane's CRC as bad, and the
                                          count becomes one
Up to 2 bits from the idle  Idle          None. The 128th idle word in a row
word                                      after the CRC word or a bad sync is
                                          a bad sync
Any other word              Bad sync      Adds one to the count
==========================  ============  ====================================

The lane declares lock after four frames in a row that start on good syncs,
and the fourth frame is the first recorded. Before lock, any bad sync returns
the lane to the hunt. A locked lane drops lock when the count reaches two, so
a damaged sync that follows a bad sync is not taken. Only a good sync clears
the count. A lane that drops lock returns to the hunt without a new eye scan.
A lane whose CRC fails stays locked. A single bit error therefore costs one
frame, reported with that lane's CRC bit clear, whether it hits the sync word
or a word inside the frame, and it costs nothing in an idle word.

4.3 Deskew and the link FIFO
----------------------------

The four lanes of a link are deskewed by their frame starts in distributed-RAM
FIFOs of 16 words. The link then writes one record per frame into its
dual-clock link FIFO. The beam link's FIFO holds 512 words of 72 bits in two
EBRs, and each element link's FIFO 1,024 words in four EBRs, ten records
(section 5 derives the depths). A record has exactly ``N + 2`` words.

==========  =========  =======================================================
Record      Tag        Bits 63 to 0
word        [71:70]
==========  =========  =======================================================
0           ``01``     Bits 31 to 0: sample number of lane 0
1 .. N      ``00``     Payload word k-1: lane 3 in 63:48 down to lane 0 in 15:0
N+1         ``10``     Status, below
==========  =========  =======================================================

Bits 69 to 64 are zero. The status word is defined bit by bit below.

====  ========================================================================
Bit   Meaning when set
====  ========================================================================
3:0   CRC of lane 3 to lane 0 good
4     All four lanes carried the same sample number
5     All four lanes stayed locked for the whole frame
6     One or more frames were dropped before this one because the FIFO was
      full
7     The record was padded because a lane dropped lock within the frame
====  ========================================================================

A record is written only when ``N + 2`` words are free. Otherwise the frame
is discarded and bit 6 is set in the next record written. A record that is cut
by a lane dropping lock would be completed with zero payload words and bit 7
set. A lane drops lock only between frames, however, and a link writes no
record while any of its lanes is unlocked. Status bit 5 is therefore always
set and bit 7 never, and the samples lost to an unlocked lane show only as
fewer than ``L`` released. The write pointer becomes visible to the core side only after the status word
is written, so the core sees whole records only.

The core side reads any word of the FIFO at an offset from its read pointer,
with a read latency of two core cycles, and frees a whole record at once.

A reset of the write side stops writing at once and asks the core side, through
a synchronizer, to flush. The core side then raises ``fifo_flush`` and keeps
serving the records that the aligner has already taken for a released sample,
which it marks with ``fifo_hold``. While ``fifo_flush`` is high the aligner
takes no new record. Once ``fifo_hold`` is low the core side frees every
remaining record, drops ``fifo_flush`` and acknowledges, and the write side
leaves reset only after a four-phase handshake on that acknowledge. A record
cut by the reset never becomes visible, no record written before the reset
survives, and no record written after it can be flushed. The flush waits at
most for the samples in flight, six at most because the beam link FIFO holds
six records, below 2,100 core cycles (16.8 us). Records
discarded by a flush are not charged, so their loss shows as fewer than
``L`` samples. A reset of the core side empties both sides at once.

5 Stream aligner
================

The aligner looks at the oldest record of each link in the core domain.
Rule 1 acts on a record as soon as it is complete, rules 2 to 4 act only when
all three links hold at least one complete record, and rule 5 acts while the
aligner waits. A link holds a record once its FIFO shows the core domain a
complete one, whether or not the aligner has yet read its header and status.
A record is good when its status has bits 0 to 5 set and bits 6 and 7 clear.
Rules 1, 2 and 5 look at the links in the order beam, element A, element B.
The aligner tracks up to seven records of a link that it has taken and the
link FIFO has not yet freed, and no rule acts while a link has seven.

The aligner keeps for every link the expected next sample number. A record
that is released, or dropped under rule 4 or 5, sets it to the record's own
sample number plus one. A record dropped under rule 1 or 2 is not believed,
so it moves the expected number on by one instead, unless it carries bit 6,
which follows discarded frames and sets the expected number from the record.
The rules below are applied in order, and each step acts on one record.

1. A record that is not good is dropped and charged to the expected sample
   number of its link. A set bit 6 also charges its own sample number.
2. A good record whose sample number differs from the expected one is a
   *jump*. It is believed when another link's oldest record is a jump to the
   same number, confirmed or not, or else when the link's next record is
   good and numbered one higher. Until that record arrives the aligner
   waits. If the next record does not confirm it, the unconfirmed record is
   dropped and charged to the expected sample number. A confirmed jump is a
   *step* of that link, so a step of every link at one sample needs no
   further record. A skipped frame looks the same as a step of one, and a
   single misnumbered frame costs only its own sample.
3. When the three oldest records carry the same sample number, the time sample
   is released.
4. Otherwise the oldest record is chosen: the first oldest record, in link
   order, that is behind another oldest record and that no oldest record is
   behind. If there is none, because the three are spread round the number
   circle, the first that is behind another is chosen, and if none is
   behind another, which happens only when two of them are exactly 2^31
   apart, the beam link's record is chosen. The chosen record is dropped and
   charged to its own sample number, unless the last ``R`` records taken
   from its link were all dropped as chosen records and another oldest
   record still leads it by more than ``B``. In that case the first oldest
   record, in link order, that leads another by more than ``B`` is dropped
   instead and charged to its own sample number, and the run of the chosen
   link starts again from zero.
5. While the aligner waits, every link that is not current stands at a
   *floor*, the lowest sample number it can still supply. A link that holds
   no record stands at its expected number, a link whose oldest record is a
   jump back stands at that record's number, and a link whose oldest record
   is bad or a jump forward stands at its expected number plus one. A link
   is current when its oldest record is good and carries its expected number
   or is a jump that rule 2 has confirmed. The first current record, in
   link order, that is behind a floor by no more than ``B`` is chosen and
   dropped as under rule 4 and charged to its own sample number. The exception of rule 4
   applies among the current records, with the first of them, in link
   order, that leads the chosen record by more than ``B`` dropped instead.
   Rule 5 waits while the expected number of any link is undefined, and
   while a link holds a record whose header and status have not yet been
   read.

Sample numbers are compared modulo 2^32: ``a`` is behind ``b`` when
``(b - a) mod 2^32`` lies between 1 and 2^31 - 1, and ``a`` leads ``b`` by
more than ``B`` when ``(a - b) mod 2^32`` lies between ``B + 1`` and 2^31.
A distance of exactly 2^31 is therefore a lead in both directions.
Integration control uses the same comparison for "behind". After a reset of
the core domain the expected sample number of every link is undefined and the
first good record of each link is believed.

The FIFO depths and the limits of rule 4 are derived in the table below.

=======================================  =================================  =====
Quantity                                 Derivation                         Value
=======================================  =================================  =====
Beam link lag, time samples              10 us / 3.375 us, rounded up       3
Records a link FIFO holds, beam link     512 / (72 + 2), rounded down       6
Records a link FIFO holds, element link  1,024 / (94 + 2), rounded down     10
Lead limit ``B``                         3 + 10                             13
Run limit ``R``                          Records of an element link FIFO    10
=======================================  =================================  =====

A link FIFO that has discarded no frame holds no record more than ``B``
samples behind the newest record of another link. A lead of more than ``B``
therefore means that frames were discarded, and after at most ``R`` drops the
stale link's next record carries bit 6 and ends the run under rule 1.

An element link FIFO must hold every record from the start of its frame
until its sample has been read out. The sample is released when the last of
its three records is complete in the core domain. With element B starting
10 us after element A, B's 98-word frame ends 12.8 us after A's frame
started, and the release comes 12.89 us after it. With the element links
together and the beam 10 us late, the beam's 76-word frame ends last,
12.17 us after the element frames started, and the release comes 12.35 us
after. The correlator then reads the element records for 3.90 us at
125 MHz, because its reference beam reads wait behind the broadcast of the
first vector before it issues its 380 products. Both figures were measured
in the top-level testbench (``runs/aligner-waiting-links.md``). Without a
fault a record is therefore freed within 16.79 us of its frame start. At
95 MHz the correlator, with two channels a cycle (section 7), finishes
before the broadcaster, which takes 307 cycles a sample (section 6.3). The
records of a sample are freed 317 to 320 cycles (3.37 us) after its
release, measured in the core unit testbench, so within 16.3 us of the
frame start.

A single bad, skipped or misnumbered frame delays the release of later
samples by at most one sample period. Rule 1 frees a bad record on arrival,
and rule 5 drops the other links' records of its sample when the sample
would have been released. A skipped frame, or a frame numbered high, holds
the other links' records of the next sample until the link's next record
confirms the jump, one sample period later. A frame numbered low stands at
its own number under rule 5 and delays the next release only by the drops
of its sample. A step of every link at one sample is confirmed by the first
records of the new numbering, without waiting for the next record of the
last link. After one such fault a record is freed within 20.17 us of its
frame start at 125 MHz and 19.6 us at 95 MHz. The tenth later frame starts
33.75 us after it, so 10 records keep at least 13.5 us, four sample
periods, at every timing of section 3.2 at both clock rates. Five
records, the depth of a 512-word FIFO, would keep only 0.09 us without a
fault, and a single skipped frame on a lagging link would make the other
element FIFOs discard a frame.

Records that have gone stale in a full link FIFO during an outage of another
link are older than every current record, so rule 4 drops them first, one
step each, and frees the FIFO that discards frames before it takes a record
from any other link. The record that follows a run of discarded frames
carries bit 6 and is dropped under rule 1. Releases therefore resume within
a few samples of the relock at every beam lag up to 10 us. Dropping the
first behind record in link order instead can drop the beam record while a
lagging element FIFO stays full, so that the links overtake each other by
a FIFO's depth for good.

A link that is still far behind after ``R`` drops in a row is sending
current records, and the record that leads it is taken to be wrong. This
ends a record carrying a wrong number under a good CRC, as after a reset,
where the first records of a link are believed unchecked. A record exactly
2^31 from the others is dropped after the beam link has lost ``R`` records,
and releases resume once the wrong records have been dropped. Because the
run of the trailing link starts again after each such drop, a trailing link
keeps losing ``R`` records for every leading record dropped, so its FIFO
never fills with records of an old numbering. A link that is stepped far
ahead of, or behind, the others for good therefore has samples released
again as soon as the others follow the step, and until then no sample is
released.

Every released sample is passed to integration control with its sample
number, and every dropped record with the sample number it is charged to and
the reason (section 14.2).

6 Covariance
============

6.1 Products and pair order
---------------------------

For a vector ``x`` of ``B`` beams the covariance accumulates
``x_i conj(x_j)`` for all pairs ``i <= j``. With ``x = a + jb`` the product is
computed exactly as

* real part ``a_i a_j + b_i b_j``
* imaginary part ``b_i a_j - a_i b_j``

Pairs are numbered row by row: ``(0,0), (0,1), ... (0,B-1), (1,1), ...``, so
row ``i`` starts at pair ``S(i) = i B - i (i - 1) / 2``. There are
``P = B (B + 1) / 2`` pairs.

6.2 Lane schedule
-----------------

The pairs are cut into ``R`` contiguous runs, one per covariance lane. With
``q = floor(P / R)`` and ``e = P mod R``, lane ``r`` holds ``q + 1`` pairs when
``r < e`` and ``q`` pairs otherwise, starting at pair
``r q + min(r, e)``. The builds use the schedules below.

=====  =====  ======  ========================  ==============================
Beams  Lanes  Pairs   Run lengths               Use
=====  =====  ======  ========================  ==============================
72     28     2,628   24 of 94, 4 of 93         Grade 8, 125 MHz
72     36     2,628   36 of 73                  Grade 7, 95 MHz
74     37     2,775   37 of 75                  74 beams, grade 7
=====  =====  ======  ========================  ==============================

A lane walks its run once per vector, one pair per cycle. The row operand
``x_i`` is latched at the diagonal pair ``(i, i)``. A run that starts in the
middle of a row spends one extra cycle reading its first ``x_i``, so a lane
needs at most ``q + 2`` cycles per vector.

6.3 Vector broadcast
--------------------

Each released time sample is sent to the lanes as four vectors, channel 0
first. A vector is broadcast as ``B`` consecutive beat cycles, beam 0 first,
and successive vector starts are at least ``VECTOR_PERIOD`` core cycles
apart (100 cycles at 28 lanes, 76 cycles at 36 and 37 lanes). Every vector
carries the accumulator bank it belongs to and a first-vector flag. The
bus is defined in section 15.3.

The last vector of a sample holds the broadcaster for ``B + 7`` cycles, so
with the next sample waiting it starts one every
``3 x VECTOR_PERIOD + max(VECTOR_PERIOD, B + 7)`` cycles: 400 of the 421.0
cycles of a time sample at 125 MHz and 307 of the 320.0 at 95 MHz, both
with a sample clock 2,000 ppm fast. A sample held up by one time sample is
therefore caught up in 21 samples on grade 8 and in 25 on grade 7.

A lane starts the products of a vector after the last beat of that vector and
keeps the current and the next vector in one distributed-RAM store with a
single read port, holding only the beams that its run touches. A beam gets a
second word only when its row reads it after the next vector, arriving at
the shortest ``VECTOR_PERIOD``, could have overwritten it. The lane refuses
to elaborate unless its walk fits in ``VECTOR_PERIOD``, ``BEAMS`` plus the
walk fits in twice that, and the run is at most 128 pairs.

6.4 Accumulator bank
--------------------

Each lane holds two banks, each of two 512x36 EBRs read and written as one
64-bit word. The word at address ``{c[1:0], k[6:0]}`` holds the sum for
channel ``c`` and run offset ``k``, with the real part in bits 63 to 32 and
the imaginary part in bits 31 to 0, both two's complement. The first vector
of a channel in an integration writes its product; every later vector adds.
Banks are never cleared. An accumulator reaches at most
29,630 x 32,768 < 2^30 at 100 ms, so the sums never wrap.

The bank select and the first-vector flag travel with each product through
the pipeline, and both are taken from the product at the write stage. Products
of the last vector of an integration land in the old bank after the swap. An
accumulator word belongs to one channel, so it is revisited by the same
channel of the next time sample, four vector periods (400 cycles at 28 lanes,
304 at 36 and 37) later. That is far longer than the pipeline, so the
read-modify-write needs no bypass.

There is no stall. A lane's walk, its run length plus one cycle when the run
starts in the middle of a row, must therefore fit in ``VECTOR_PERIOD``, with
5 cycles to spare at 28 lanes (95 of 100), 2 at 36 lanes (74 of 76) and none
at 74 beams on 37 lanes (76 of 76). The store is then never overwritten while
it is read, because ``2 x VECTOR_PERIOD - BEAMS - walk`` is not negative. The
lane asserts both in simulation.

7 Element-reference correlator
==============================

For every element ``x_e`` and channel ``c`` the correlator accumulates
``x_e conj(b)``, where ``b`` is the reference beam of the element's
polarization in the same channel and time sample, with the product formula of
section 6.1. Ports 0 to 93 use the X reference beam and ports 94 to 187 the Y
reference beam, whose beam indices are set by register. It also accumulates
the power ``|b|^2`` of both reference beams.

Each polarization has its own engine. An engine forms the products of one
port for ``C`` channels a cycle, each channel with its own complex multiplier
(three MULT18X18D) and its own double bank of two 512x36 EBRs, so the
correlator holds ``6C`` multipliers and ``8C`` EBRs. Grade 8 uses ``C = 1``
and grade 7 ``C = 2`` (channels 0 and 1, then 2 and 3). Seen through the
read port, the word at ``{c[1:0], k[6:0]}`` holds port ``k`` of that
polarization's 94 ports for ``k`` up to 93, and the reference power at
``k = 94``, whose imaginary part is zero. With ``C = 2`` channel ``c`` is
held by the multipliers and banks of channel ``c mod 2`` of the pair, at row
``{c[1], k}``. The word format and the first-vector rule are those of the
covariance banks.

An engine issues the ``4 x 95`` products of a sample in ``380 / C`` cycles.
The correlator takes the
next sample from integration control while the current one runs and reads
its two reference beam words from the beam link FIFO between the
broadcaster's vectors, so the reads can wait up to one vector, 72 cycles.
The next run starts once both engines have issued their last product and
those words are in, and its first product waits for the first element
word, about 7 cycles. Both engines therefore take a sample every
``380 / C + 7`` core cycles when the next one is waiting with its reference
words, and up to 72 cycles later when a vector held them up. The table
below compares the first figure with the time sample at a sample clock
2,000 ppm fast. The core unit testbench bounds the spacing of runs at
``380 / C + 16`` and ``380 / C + 88`` cycles.

======================  ===  =====================  ===================  =========
Build                   C    Cycles per sample       Time sample, cycles  Occupancy
======================  ===  =====================  ===================  =========
Grade 8, 125 MHz        1    387                     421.0                92 %
Grade 7, 95 MHz         2    197                     320.0                62 %
Grade 7 with ``C = 1``  1    387                     320.0                121 %
======================  ===  =====================  ===================  =========

With ``C = 1`` at 95 MHz the correlator would fall behind by 67 cycles a
sample, its records taken and not freed would grow until the beam link FIFO
discarded a frame, and no integration would be good.

8 Integration control
=====================

8.1 Grid
--------

An integration is ``L`` consecutive sample numbers, with ``L`` set by
register between 2,963 (10 ms) and 29,630 (100 ms). The grid is anchored at
the first sample released while the loop is enabled and all three links are
locked. The open integration covers the sample numbers ``B`` to
``E - 1`` with ``E = B + L``, compared modulo 2^32.

Each released sample ``s`` is handled by the first matching rule.

===  ==========================================  ================================
#    Condition                                   Action
===  ==========================================  ================================
1    Grid not anchored                           Anchor: ``B = s``, same bank,
                                                 first-vector flags set
2    ``s`` after the previous release and        Accumulate
     before ``E``
3    ``s`` from ``E`` to ``E + L - 1``, and at   Boundary: close the open
     least ``T_min`` since the open integration  integration, swap banks,
     started                                     ``B = E``
4    Otherwise                                   Abandon the open integration
                                                 and anchor at ``s`` in the
                                                 same bank
===  ==========================================  ================================

The time ``T_min`` is measured in core cycles from the release that opened
the integration, by an anchor or a boundary, to the release of ``s``:

``T_min = (L - floor(L / 512) - 16) x 3,375 / 8`` core cycles at 125 MHz

The factor 3,375 / 8 is 421.875 cycles per time sample (2,565 / 8 at
95 MHz). The allowance of 16 time samples covers the link FIFOs and the beam
lag, and ``L / 512`` covers 2,000 ppm between the sample clock and the board
oscillator. A sample-number step that crosses a boundary too early, such as
a step of ``L`` shortly after a swap, therefore abandons the open integration
instead of swapping, while missing or skipped frames near a boundary do not.
Two swaps are always at least ``T_min`` apart, which is longer than the
solver needs to read the closed correlator bank.

A boundary swaps the banks of every lane and of the correlator. The first
vector of each channel after an anchor or a boundary carries the first-vector
flag. An abandoned integration is marked bad, is not dumped and is counted.
Integrations are numbered from 0 after a core reset, abandoned ones
included.

If no boundary is reached within ``L`` time sample periods plus 1 ms after
the open integration started, a timer abandons it, and the grid is anchored
again at the next released sample. Disabling the loop abandons the open
integration. A disable is held until integration control has acted on it,
so one of any length, down to a single core cycle, abandons the open
integration, and the grid is anchored again at the first sample released
after the loop is enabled. A sample under decision when the disable came,
a boundary sample among them, neither accumulates nor anchors.

8.2 Validity
------------

An integration closed at a boundary is good only when all of the following
hold. Otherwise it is bad, and it is dumped with its status.

* exactly ``L`` samples were released in it
* no dropped record was charged to any of its sample numbers
* it is not the first integration anchored after a core reset

A dropped record charged to a sample number inside the open integration
marks it. One charged to a sample number from ``E`` to ``E + L - 1`` marks
the next integration. One charged to an earlier or a later sample number is
ignored, because that sample is already missing from the count. An anchor
discards the marks held for the next integration.

8.3 Integration record
----------------------

Every integration is numbered, abandoned ones included. A closed
integration's record holds its number, its first sample number ``B``, ``L``,
the status flags of section 14.2 and the configuration tag in force when the
integration opened. The
dump of a closed integration starts no sooner than 256 core cycles after the
last vector of the integration left the broadcast bus. A dump that is still
running at the next boundary is cut short, and its last packet is flagged.

9 Configuration and commit
==========================

Settings that affect results sit in shadow registers: ``L``, the two reference
beams, the solver's ``h`` table and gain, and the base weight set. A write to
the commit register arms them, and they take effect together at the next
boundary or anchor. The configuration tag counts commits that took effect
and travels with every integration record.

10 Gain solver
==============

10.1 Algorithm
--------------

The solver runs on every good integration whose beams were formed with the
weights of its configuration (section 10.4). For channel ``c`` and port
``j`` of polarization ``p`` it takes the correlation ``C[c][j]`` and the
reference power ``P[c][p]`` and forms the gain estimate

``q[c][j] = C[c][j] h[c][j] / P[c][p]``

where ``h`` is the host-loaded reference reciprocal. The running gain then
moves a fraction of the way towards the estimate,

``g[c][j] = g[c][j] + 2^-k (q[c][j] - g[c][j])``

with ``k`` from ``SOLVER_GAIN``. The reference beam is itself formed with
corrected weights, so a gain common to every port of one channel and
polarization scales ``q`` and ``g`` alike and is not observable. To keep it
from drifting, the gains of each channel and polarization are rescaled after
every update so that their sum stays at 94 (section 10.2). The correction
applied to the weights of port ``j`` is ``1 / g[c][j]``.

A reference power of zero leaves the gains of that channel and polarization
unchanged. Gains start at 1 after a solver reset and are held across a
commit.

10.2 Fixed-point formats
------------------------

Every step is defined on integers below, and the model computes exactly
these values. Rounding is to nearest with ties away from zero, written
``rnd``. Saturation to ``n`` signed bits is written ``sat_n``.

=============================  =================  ===============================
Quantity                       Format             Definition
=============================  =================  ===============================
``C``                          32+32 bits         Correlator sum
``P``                          32 bits unsigned   Reference power, below 2^31
``h``                          16+16 bits         Host table, value x
                                                  2^(14 - s)
``s``                          4 bits             Table shift, ``SOLVER_GAIN``
                                                  bits 11:8
``Z = C h``                    49+49 bits         Exact complex product
``e``                          5 bits             Leading zeros of ``P`` in 32
                                                  bits
``Pm``                         17 bits            ``(P << e) >> 15``
``R``                          18 bits unsigned   ``floor((2^34 - 1) / Pm)``
``q``                          18+18 bits, Q3.14  ``sat_18(rnd(Z R 2^(e - 49 +
                                                  s)))``
``g``                          18+18 bits, Q3.14  Running gain
``g'``                         18+18 bits         ``g + rnd((q - g) 2^-k)``,
                                                  then ``sat_18``
``S``                          25+25 bits         Sum of ``g'`` over the 94
                                                  ports
``f``                          18+18 bits, Q3.14  ``sat_18(rnd(94 x 2^28
                                                  conj(S) / |S|^2))``
``g''``                        18+18 bits, Q3.14  ``sat_18(rnd(g' f 2^-14))``
``D``                          36 bits            ``|g''|^2``
``corr``                       18+18 bits, Q3.14  ``sat_18(rnd(conj(g'') 2^28 /
                                                  D))``
=============================  =================  ===============================

The quotients ``R``, ``f`` and ``corr`` are exact integer quotients, so the
solver may form them by any exact method. A sum ``S`` of zero leaves ``g'``
unscaled, and a ``D`` of zero keeps the previous correction.

The shift ``s`` lets the host load reference reciprocals larger than 2,
which occur for ports far out on the illumination taper.

10.3 Correlation stream
-----------------------

The closed correlator bank of a good integration is streamed to the solver
through a dual-clock FIFO, before the dump reads it. Like the dump, it
starts no sooner than 256 core cycles after the last vector of the
integration left the broadcast bus, because the correlator's pipeline drains
like the lanes'. The stream carries, for
each channel, the X power, the Y power and the 188 correlations, 760 words in
all, between a header holding the integration number and configuration tag
and a trailer. The solver restarts its element index at every header and
commits its updates only at a trailer that follows exactly all elements. A reset of the core
domain or of the solver domain empties the FIFO on both sides and is seen by
the solver as an abort. On an abort the solver returns to the first element
and discards the set. Updated gains are written to a second copy of the gain
table and take effect only when a whole set has been processed, so an
abandoned set never changes a gain.

The stream writer waits while the FIFO refuses words and gives the set up
after 8,191 core cycles. A stream that a solver reset interrupts is
therefore finished without its header and discarded, and one whose header
waited out the reset is solved from gains of 1.

10.4 Configuration and weight changes
-------------------------------------

Integration control keeps a *settled* flag, cleared by a commit that takes
effect and by a core reset. It is set when the weight corrector reports that
the last frame of a set carrying the configuration tag in force has been sent
and a further ``WEIGHT_LATENCY`` plus 16 time samples have passed.

Tag 0 is the configuration after a core reset, and commits never return to
it (the tag goes from 65,535 to 1). No set is sent under tag 0, so after
power-up or a core reset the beamformer keeps the weights it holds until the
host has loaded a base set and committed, and the undefined SDRAM contents
after power-up never reach it. Under tag 0 the flag is set 2^19 core cycles
(4.19 ms) after the core reset, by which time every set of the configuration
before the reset has been solved, handed over and sent. The host's writes of
``h`` and of the shadow base set are then accepted. The
beamformer applies a weight set ``WEIGHT_LATENCY`` after its last frame, a
figure of the beamformer given to the board by register, and the 16 time
samples cover the residency of a record in the link FIFOs and the beam lag.
Only an integration opened while settled, and after a commit has taken
effect since the core reset, is solved. Others are dumped with status bit 7.
The ``h`` table is loaded by the host, so nothing is solved before the host
has committed a configuration. The register file gives this condition to
integration control as ``cfg_solve_enable``. The integration that closes at the
boundary where a commit takes effect is therefore not solved, because its
beams were formed with the old weights and the solver would read the new
``h``.

While not settled under a tag other than 0, every anchor and boundary
requests a *refresh*. The solver
then hands over a correction set computed from its current gains, without new
correlations, tagged with the configuration in force, and the corrector
streams every set with the base weights of the tag it carries. A commit
therefore streams the new base set with the gains held, whether or not any
integration is good. Writes to the shadow ``h`` table and the shadow base
weight set are refused while a commit is armed or the weights are not
settled, so every set of an older configuration has left the solver and the
corrector before its tables are overwritten.

Between commits, an integration that follows a correction set has up to
1.3 ms of its beams formed with the previous corrections. This acts as one
integration of loop delay and is covered by the model's convergence runs.

10.5 Correction handoff
-----------------------

Corrections pass to the weight corrector through a double-buffered
dual-clock EBR. The solver writes a whole set into the free buffer and then
hands it over by a request and acknowledge handshake that carries the buffer
index. The solver writes a buffer only while its request equals the
synchronized acknowledge, so the corrector has taken the previous set, and
the corrector takes a set only when it is not streaming. A reset of either the solver or the SDRAM domain holds the handshake
on both sides in reset, through a reset synchronized into each side, and
returns both buffer selects to their initial state. A set that was being
written when the reset hit is discarded, and is never streamed. A set that
the corrector is streaming when the handshake is reset is cut, as by an
SDRAM-domain reset: the handshake reset reaches the corrector as
``handoff_abort``, its remaining frames are not sent and it is never
reported sent. The frames already posted to the transmitter's frame buffer
leave whole, with good CRCs, so the beamformer sees fewer than 288 frames of
that set number and discards it (section 11).

A set committed while the handoff still holds a set that the corrector has
not yet taken waits in the solver. A set committed while one waits replaces
the waiting one: when the buffer frees, it is copied from the corrections in
force, with the tag and base weight set of the later set.

10.6 Convergence
----------------

The shipped gain shift is ``k = 3``. The model's closed-loop runs (record
"Solver convergence" in the run records) form the correlator sums from
quantized 8+8-bit element samples, through the beamformer rule of section
11.1 and the integer correlator arithmetic, for both polarizations of one
channel at 10-ms integrations of 2,963 samples. They have one integration of
loop delay, and 13 % of each integration is formed with the previous
corrections. The table gives the X and Y polarizations as X / Y.

==================================  =============  =============  =============  =============
Figure                              k = 1          k = 2          k = 3          k = 4
==================================  =============  =============  =============  =============
Step of 1 dB and 10 degrees, error  +0.19 / +0.06  +0.34 / +0.26  +0.58 / +0.50  +0.75 / +0.68
after 4 integrations (dB)
Same, after 16 integrations (dB)    -0.13 / -0.07  -0.10 / -0.04  +0.01 / +0.06  +0.26 / +0.28
rms amplitude noise floor (dB)      0.197 / 0.192  0.125 / 0.121  0.078 / 0.080  0.053 / 0.055
rms phase noise floor (degrees)     1.35 / 1.34    0.96 / 0.93    0.70 / 0.62    0.49 / 0.42
==================================  =============  =============  =============  =============

With an ``h`` table 1 % low and no rescaling, the mean applied gain grows to
3.2 within 1,000 integrations. With the rescaling of section 10.1 it stays
within 0.0001 of 1 over 2,000 integrations.

11 Weight corrector and weight link
===================================

The corrector reads the active base weight set from SDRAM in stream order
(channel, beam, port), multiplies each weight by the correction of its port
and channel, and frames the result. A base weight is 16+16 bits, and the
corrected weight is ``sat_16(rnd(w corr 2^-14))`` for each part.

The weight link uses the lane frame of section 3 with ``N = 94``. A set is 288
frames, one per channel and beam, channel 0 beam 0 first. The sample number
field carries the set number in bits 31 to 16, the channel in bits 15 to 8
and the beam in bits 7 to 0. Lane ``l`` carries ports ``47 l`` to
``47 l + 46``, each as the real word followed by the imaginary word. Frames
of a set are sent back to back with two idle words between them, 2.857 us a
frame and 0.823 ms a set. When no set is pending the link sends a keep-alive
frame every 118 lane word times (3.371 us) with bits 15 to 0 of the sample
number field at ``0xFFFF`` and a zero payload, so the far end keeps lock.

The beamformer takes a set into use only when all 288 frames of one set
number arrive in order with good CRCs, and discards a set that is cut. A
keep-alive frame between two frames of a set, sent when the next frame is
late, does not cut the set. The set number counts the sets taken by the
corrector, from 0 after an SDRAM-domain reset, wrapping at 2^16. The upper
half of a keep-alive's sample number field holds the set number of the last
weight frame started, and 0 after a transmit-domain reset.

11.1 Beamformer as modelled
---------------------------

The beamformer is outside the board. The testbench and the model stand in for
it with the rule below, so that the loop can be closed in simulation and
compared exactly. The beam sample of channel ``c`` and beam ``b`` at time
sample ``n`` is, for each part,

``y[c][b](n) = sat_8(rnd(sum over p of w[c][b][p] x[c][p](n) 2^-15))``

over all 188 ports, with the weights in use. A set taken into use when its
last frame ends at time ``t`` is used for every time sample whose tick lies
at or after ``t + WEIGHT_LATENCY x 3.375 us``. Before the first set the
beamformer uses the base weight set 0 uncorrected.

12 Loop latency
===============

The loop latency runs from the last sample of an integration at the receive
pins to the last corrected weight on the transmit pins. The budget below is
derived for grade 8 at 10-ms integrations.

===============================================  ===========  ==============
Step                                             Budget       Basis
===============================================  ===========  ==============
Beam lag behind the elements                     10 us        Section 3.2
Deserialize, CRC, link FIFO, aligner             5 us
Last vectors through the lanes, bank swap        5 us         4 x 100 cycles
Correlation stream and solver, 752 elements      400 us       Section 10
Handoff and first SDRAM burst                    10 us
Stream 288 weight frames                         823 us       Section 11
Total                                            1.253 ms
Budget                                           2 ms
Margin                                           0.747 ms
===============================================  ===========  ==============

The SDRAM is read at 264 MB/s during streaming, against a peak of 400 MB/s at
100 MHz and 32 bits, so refresh and host access fit in the gaps.

13 Clocks and resets
====================

13.1 Clock domains
------------------

The board oscillator is 25 MHz. Four PLLs are used, because the grade-7 core
clock of 95 MHz shares no VCO from 400 to 800 MHz with 100 MHz or 83.33 MHz.
The domains are listed below. The last column names the clock that carries
the constraint, either a port or net with a ``FREQUENCY`` preference or a
PLL output whose frequency the place-and-route tool derives.

==============  ===========  ==================================  ===================
Domain          Frequency    Source                              Constraint
==============  ===========  ==================================  ===================
oscillator      25 MHz       Board oscillator, pin A2            ``osc_25m``
rx_beam edge    280 MHz      Beam forwarded clock, ECLKSYNCB     ``beam_clk``
rx_beam         140 MHz      CLKDIVF /2 of the edge clock        ``beam_word_clk``
rx_elem_a edge  280 MHz      Element A forwarded clock           ``elem_a_clk``
rx_elem_a       140 MHz      CLKDIVF /2                          ``elem_a_word_clk``
rx_elem_b edge  280 MHz      Element B forwarded clock           ``elem_b_clk``
rx_elem_b       140 MHz      CLKDIVF /2                          ``elem_b_word_clk``
core            125 MHz      Core PLL, VCO 500 MHz /4 (95 MHz    PLL output
                             on grade 7, VCO 570 MHz /6)
solver          83.33 MHz    System PLL, VCO 500 MHz /6          PLL output
sdram           100 MHz      System PLL, and a phase-shifted     PLL output
                             copy for the SDRAM clock pin
eth             125 MHz      Ethernet PLL, and a 90-degree copy  PLL output
                             for TXC
eth_rx          125 MHz      RGMII RXC                           ``rgmii_rxc``
tx_link         280 MHz,     Transmit PLL, ECLKSYNCB, CLKDIVF    PLL output
                140 MHz      /2
==============  ===========  ==================================  ===================

13.2 Resets
-----------

Every domain has its own reset, asserted asynchronously and released
synchronously. It is asserted by the board reset, by the loss of its PLL
lock or forwarded clock, and by its bit in ``CONTROL``. The host reaches
``CONTROL`` only through the PHY and the eth, eth_rx and core domains, so
none of their resets is held by a register bit. The ``CONTROL`` bits of the
eth and eth_rx domains reset them for 1,023 core cycles and then release
them. Bit 15 pulses the core reset, and bit 16 holds the PHY reset pin low
for 2^21 + 1 core cycles (16.8 ms at 125 MHz, 22.1 ms at 95 MHz). These two
cut the path of the write's own response, so they start only after it has
been sent (interface document, section 2.1). Every other bit holds its
reset until the host clears it. What a reset of one domain alone does is
given below.

==============  ===============================================================
Domain reset    Effect
==============  ===============================================================
rx link         The link's lanes rescan and relock. Its link FIFO is emptied
                on both sides. Frames lost meanwhile make the open integration
                bad, and the samples after the relock are taken by the
                rules of section 8.1.
core            Grid, aligner, counters and configuration return to their
                reset state. Link FIFOs and the dump FIFO are emptied on both
                sides. The first integration after it is bad. No set is
                sent until the host commits, and the weights count as
                settled 4.19 ms after the reset (section 10.4).
solver          The correlation stream is aborted and the correction handoff
                is returned to its initial state on both sides. Gains and
                corrections return to 1, and both ``h`` banks are kept.
sdram           The weight stream stops after the current frame is cut. The
                correction handoff is returned to its initial state. Host
                SDRAM access is refused until the controller is initialized.
eth             The frame FIFO is emptied on both sides. The formatter waits,
                and a dump still running at the next boundary is cut short.
eth_rx          Requests in flight are lost and the host repeats them.
tx_link         The weight link restarts with 64 keep-alive frames (section
                15.13). A set cut by the reset is not reported as sent, so the
                board never settles on weights that the beamformer discarded.
==============  ===============================================================

No port accepts a transfer while the logic behind it is in reset.

13.3 Clock crossings
--------------------

Every crossing is one of three kinds: a dual-clock FIFO with Gray-coded
pointers, a dual-clock EBR handed over by a request and acknowledge
handshake, or a quasi-static field sampled after a handshake. Single-bit
events cross as toggles through two-flop synchronizers. Every crossing is
held in reset while either of its sides is in reset, with one exception: the
core side of a link FIFO keeps serving the records held by the aligner while
its write side is in reset (section 4.3).

14 Dump format
==============

14.1 Packets
------------

Each closed integration is dumped as UDP packets to the host address and port
set by register. Each channel's data is sent as a stream of 2,818 words of
64 bits in the order below, and cut into packets of up to 128 words.

===============  =========  ===============================================
Stream word      Count      Content
===============  =========  ===============================================
0 .. 2,627       2,628      Covariance in pair order
2,628 .. 2,815   188        Correlation of port 0 to 187
2,816            1          Power of the X reference beam
2,817            1          Power of the Y reference beam
===============  =========  ===============================================

Every word is sent big-endian as the real part (32 bits) followed by the
imaginary part (32 bits). Channel 0 is sent first. Each channel therefore
takes 23 packets, the last holding two words.

14.2 Packet header
------------------

The UDP payload starts with a 32-byte header, big-endian.

======  ======  ==============================================================
Offset  Bytes   Field
======  ======  ==============================================================
0       4       Magic ``0x53434431``
4       4       Integration number
8       4       First sample number ``B``
12      4       Integration length ``L``
16      2       Status flags, below
18      2       Configuration tag
20      1       Channel
21      1       Packet flags: bit 0 last packet of the integration, bit 1 cut
                short
22      2       Packet index within the channel
24      2       First stream word of this packet
26      2       Word count of this packet
28      4       Zero
======  ======  ==============================================================

The status flags describe the integration.

====  ========================================================================
Bit   Meaning when set
====  ========================================================================
0     Good
1     A record was dropped with a CRC error
2     A record was dropped because its lanes disagreed, a lane was unlocked or
      the record was padded. A record with both faults sets bits 1 and 2
3     Fewer than ``L`` samples were released
4     A link FIFO overflowed
5     First integration after a core reset
6     A record was dropped as behind or unconfirmed
7     Not solved: the integration opened while the weights were not
      settled or before the first commit since the core reset took effect,
      or a commit takes effect at its closing boundary. A bad integration
      carries this bit only for these reasons
====  ========================================================================

14.3 Dump sequencing
--------------------

The dump enable and the network settings are sampled when a dump starts. A
record that arrives while a dump is running waits in one pending slot and
starts when the current dump ends. A dump that ends normally is never flagged as
cut, and a cut while no dump runs is ignored.

The IPv4 type of service is 0 and the identification counts packets from 0
after a core reset, wrapping at 2^16. Frames are separated by 13 idle byte
times. The transmit pin timing is given in section 15.17.

While the Ethernet domain is in reset the frame FIFO is empty and refuses
writes, and the formatter waits. After the reset it rebuilds the interrupted
packet from its start, unless a cut has arrived.

The formatter issues no bank read after the clock edge at which it samples
``dump_cut``, because the closed bank then begins to take the next
integration. If every read of the packet being assembled was issued before
that edge, the packet is completed and sent as the last packet, with packet
flags ``0x03``, or ``0x01`` if it is the final packet of channel 3. Otherwise
the dump ends with a header-only packet, with a word count of 0 and packet
flags ``0x03``, that keeps the channel, packet index and first stream word of
the packet it replaces. This covers a cut that arrives while a packet is
prepared, while the formatter waits for frame FIFO space or for the Ethernet
domain, and while a packet's reads are being issued. The header-only packet
is counted once in ``COUNT_DUMP_CUT`` and takes the next IP identification. Frames that were queued in the FIFO are lost, which
the host sees as missing packets and a gap in the identification. A frame on
the wire when the reset hits is truncated, with its FCS wrong.

15 Unit interfaces
==================

15.1 Link receiver
------------------

``link_rx`` holds the four lanes of one link, its clock tree and the write side
of its link FIFO.

=====================  =====  ==========  ======================================
Port                   Dir    Domain      Description
=====================  =====  ==========  ======================================
``PAYLOAD_WORDS``      param              ``N``
``FIFO_WORDS``         param              Link FIFO depth, 512 or 1,024 words
``rx_clk_pad``         in     pad         Forwarded clock, LVDS
``rx_data_pad[3:0]``   in     pad         Lane data, LVDS
``rx_reset_request``   in     async       Board or register reset of this link
``rx_clk``             out                Word clock, 140 MHz
``core_clk``           in     core
``core_rst``           in     core
``fifo_read``          in     core        Read the word at ``fifo_offset``
``fifo_offset[9:0]``   in     core        Offset from the read pointer
``fifo_data[71:0]``    out    core        Read data, two cycles after
                                          ``fifo_read``
``fifo_release``       in     core        Free the oldest record
``fifo_level[9:0]``    out    core        Words held in whole records
``fifo_flush``         out    core        Flush pending, take no new record
``fifo_hold``          in     core        The aligner holds records of this
                                          FIFO
``lane_locked[3:0]``   out    core        Synchronized lock of each lane
``link_locked``        out    core        All four lanes locked
``link_active``        out    core        Forwarded clock is running
=====================  =====  ==========  ======================================

15.2 Stream aligner and broadcast
---------------------------------

The aligner drives the broadcast bus and the correlator from the records it
releases, and reports each release to integration control.

15.3 Broadcast bus
------------------

The bus below runs from the vector broadcaster to every lane, with register
stages along the way.

=====================  =====  ================================================
Signal                 Width  Description
=====================  =====  ================================================
``bc_valid``           1      Beat valid
``bc_beam``            7      Beam index of this beat
``bc_sample``          16     Sample word
``bc_channel``         2      Channel of the vector
``bc_last``            1      Last beat of the vector
``bc_first``           1      First vector of this channel in the integration
``bc_bank``            1      Accumulator bank of this vector
=====================  =====  ================================================

15.4 Bank read ports
--------------------

The dump formatter reads the closed bank of the covariance array and the
correlator through the ports below. Read data returns a fixed latency after
the request, 8 cycles for the covariance array (its parameter
``DUMP_LATENCY``, at least 8) and 4 for the correlator, marked by
``cov_dump_valid`` and ``cor_dump_valid``. Read data is zero while its valid
is low, and a lane index of ``LANES`` or more returns nothing.

=========================  ======  ===========================================
Port                       Width   Description
=========================  ======  ===========================================
``cov_dump_read``          1       Read request
``cov_dump_lane``          6       Lane index
``cov_dump_address``       9       ``{channel, run offset}``
``cov_dump_bank``          1       Bank to read
``cov_dump_data``          64      Read data
``cor_dump_read``          1       Read request
``cor_dump_polarization``  1       0 for X, 1 for Y
``cor_dump_address``       9       ``{channel, port or 94}``
``cor_dump_bank``          1       Bank to read
``cor_dump_data``          64      Read data
=========================  ======  ===========================================

15.5 Integration control to dump formatter
------------------------------------------

Integration control hands each closed integration to the dump formatter with
the signals below, all in the core domain.

=============================  ======  =======================================
Signal                         Width   Description
=============================  ======  =======================================
``dump_start``                 1       Pulse, record valid
``dump_bank``                  1       Bank that holds the integration
``dump_integration``           32      Integration number
``dump_first_sample``          32      ``B``
``dump_length``                32      ``L``
``dump_status``                16      Status flags of section 14.2
``dump_config_tag``            16      Configuration tag
``dump_cut``                   1       Pulse at the next boundary
``dump_busy``                  1       From the formatter, dump in progress
=============================  ======  =======================================

15.5.1 Correlation stream and settling
--------------------------------------

Integration control also starts the correlation stream of section 10.3 and
keeps the settled flag of section 10.4, with the signals below.

=============================  ======  =======================================
Signal                         Width   Description
=============================  ======  =======================================
``stream_start``               1       Pulse, write one set
``stream_refresh``             1       The set is a refresh set
``stream_bank``                1       Correlator bank to read
``stream_integration``         32      Integration number of the header
``stream_config_tag``          16      Configuration tag of the header
``stream_config``              10      ``{weight set, s, k, h bank}``
``stream_abort``               1       Pulse, stop the set before its trailer
``stream_busy``                1       From the stream writer
``set_sent``                   1       Pulse from the weight link
``set_sent_tag``               16      Tag of the set sent
``settled``                    1       Settled flag, ``STATUS`` bit 22
=============================  ======  =======================================

A closed integration that is good and was opened while settled, with no
commit taking effect at its closing boundary, is streamed after the quiet
period of section 10.3 and before its dump. The stream writer reads one
correlator word at a time and stops a set that finds the FIFO full for 8,191
cycles, because a solver held in reset never takes it. A stream still running
at the next boundary is stopped, and its integration is not dumped, because
its bank then takes the next integration. This happens only when an
integration is shorter than its stream, at a length below the register's
minimum. A refresh set is written at the first idle
moment after an anchor or boundary at which the weights are not settled and
the tag in force is not 0, and carries the configuration then in force. The
settled flag is set after a set with the tag in force is reported sent and
``WEIGHT_LATENCY + 16`` further sample periods of the core's own timer have
passed. ``WEIGHT_LATENCY`` is read when the set is reported sent, so a later
write does not change a settle timer that is running. Under tag 0 it is set
``STARTUP_SETTLE`` core cycles after the core reset
(a parameter of ``integration_control``, 2^19 in the design).

15.6 Register file
------------------

The register file sits in the core domain. Its bus is driven by the register
bridge and takes one access at a time: ``reg_valid`` is held until
``reg_ready`` is returned for one cycle, with ``reg_read_data`` valid in that
cycle. The register file registers each request before decoding it and
selects the read data in two registered steps, so ``reg_ready`` follows three
cycles after the request is presented.

=============================  ======  =======================================
Signal                         Width   Description
=============================  ======  =======================================
``reg_valid``                  1       Access request
``reg_write``                  1       1 for a write
``reg_address``                16      Byte address
``reg_write_data``             32      Write data
``reg_ready``                  1       Access done
``reg_read_data``              32      Read data
``reg_status``                 2       With ``reg_ready``: 0 done, 1 target
                                       domain in reset, 2 refused because
                                       ``table_lock`` is set
``config_apply``               1       From integration control, at every
                                       anchor and boundary
=============================  ======  =======================================

At ``config_apply`` an armed commit copies every shadow register into its
active copy and increments the configuration tag, which goes from 65,535 to
1 because tag 0 belongs to the reset configuration. Active values change in
the cycle after ``config_apply``.

15.7 Core data path
-------------------

``core_datapath`` holds the stream aligner, the vector broadcaster, the
correlator and integration control, all in the core domain. Its parameters
are ``BEAMS`` (72), ``VECTOR_PERIOD`` (100) and ``CORRELATOR_CHANNELS``, the
``C`` of section 7 (1, and 2 on grade 7).

================================  ======  ====================================
Port                              Width   Description
================================  ======  ====================================
``clk``, ``rst``                  1       Core clock and reset
``beam_fifo_read``                1       Link FIFO read port of the beam
``beam_fifo_offset``              10      link, as in section 15.1
``beam_fifo_data``                72
``beam_fifo_release``             1
``beam_fifo_level``               10
``beam_fifo_flush``               1       In
``beam_fifo_hold``                1       Out
``elem_a_fifo_*``                         Same for element link A
``elem_b_fifo_*``                         Same for element link B
``link_locked``                   3       Beam, A, B
``cfg_loop_enable``               1       Active configuration
``cfg_length``                    32
``cfg_reference_x``               7
``cfg_reference_y``               7
``cfg_config_tag``                16
``cfg_solver_config``             10      ``{weight set, s, k, h bank}``
``cfg_weight_latency``            16      ``WEIGHT_LATENCY``
``cfg_solve_enable``              1       A commit took effect since the core
                                          reset
``config_apply``                  1       Out, section 15.6
``bc_*``                                  Out, broadcast bus of section 15.3
``cor_dump_*``                            Correlator read port, section 15.4,
                                          with ``cor_dump_valid`` out
``dump_*``                                Record of section 15.5
``grid_anchored``                 1       Out
``last_integration``              32      Out
``event_good``                    1       Out, pulse per good integration
``event_bad``                     1       Out, pulse per bad integration
``event_abandoned``               1       Out, pulse per abandoned one
``event_drop_crc``                3       Out, pulse per dropped record
``event_drop_other``              3       Out, pulse per dropped record
``event_overflow``                3       Out, pulse per overflow flag seen
``stream_write``                  1       Out, correlation stream words of
``stream_data``                   66      section 15.10 to the solver
``stream_ready``                  1       In
``set_sent``, ``set_sent_tag``    1, 16   In, from the weight link
``settled``                       1       Out, section 15.5.1
``event_solved``                  1       Out, pulse per solved set started
================================  ======  ====================================

15.8 Covariance array
---------------------

``cov_array`` holds the lanes and the read multiplexer of their banks, with
parameters ``BEAMS`` (72), ``LANES`` (28) and ``VECTOR_PERIOD`` (100). Its
ports are ``clk``, ``rst``, the broadcast bus inputs of section 15.3 and the
covariance read port of section 15.4 with ``cov_dump_valid`` out.

15.9 Dump path
--------------

``dump_path`` holds the dump formatter in the core domain, the frame FIFO
towards the Ethernet domain, the transmit MAC and the RGMII output cells. Its
parameters are ``BEAMS`` and ``LANES``.

================================  ======  ====================================
Port                              Width   Description
================================  ======  ====================================
``core_clk``, ``core_rst``        1
``dump_*``                                Record of section 15.5, with
                                          ``dump_busy`` out
``cov_dump_*``, ``cor_dump_*``            Read ports of section 15.4, driven
``cfg_dump_enable``               1
``cfg_host_mac``                  48
``cfg_host_ip``                   32
``cfg_host_port``                 16
``cfg_board_mac``                 48
``cfg_board_ip``                  32
``cfg_board_port``                16
``event_dump_cut``                1       Out, pulse per dump cut short
``eth_clk``, ``eth_clk90``        1       125 MHz and its 90-degree copy
``eth_rst``                       1       Ethernet domain reset
``rgmii_txc``                     1       Pads
``rgmii_tx_ctl``                  1
``rgmii_txd``                     4
================================  ======  ====================================

Dump packets are IPv4 UDP frames: destination ``HOST_MAC``, source
``BOARD_MAC``, EtherType ``0x0800``, IP version 4 with a 20-byte header, DF
set, TTL 64, protocol 17, identification counting packets, and a UDP checksum
of zero. The source port is ``BOARD_PORT`` and the destination port is
``HOST_PORT``. Frames carry a standard preamble, SFD and FCS, and are
separated by at least 12 idle byte times.

15.10 Correlation stream words
------------------------------

The correlation stream of section 10.3 is carried in 66-bit words. Bits 65
and 64 give the word's kind and bits 63 to 0 its content, as listed below.

======  ==========  ============================================================
Kind    Name        Content
======  ==========  ============================================================
``1``   Header      Bits 31:0 integration number, 47:32 configuration tag,
                    48 ``h`` bank, 52:49 gain shift ``k``, 56:53 table shift
                    ``s``, 57 base weight set, 58 refresh
``0``   Data        Correlation as real part in 63:32 and imaginary part in
                    31:0, or a reference power in 63:32 with 31:0 zero
``2``   Trailer     Bits 31:0 integration number, 47:32 configuration tag
======  ==========  ============================================================

A solved set is a header, 760 data words in the order of section 10.3
(channel 0 first, and for each channel the X power, the Y power and ports 0
to 187), and a trailer. A refresh set is a header with bit 58 set followed
directly by a trailer. The solver takes ``k``, ``s``, the ``h`` bank and the
base weight set from the header, so a set is always solved with the
configuration of its own integration.

15.11 Gain solver
-----------------

``gain_solver`` holds the solver domain and every crossing into it: the
read side of the correlation stream FIFO, the ``h`` table ports and the gain
readback port from the core domain, and the correction handoff towards the
SDRAM domain.

=========================  =====  ==========  ==================================
Port                       Dir    Domain      Description
=========================  =====  ==========  ==================================
``solver_clk``             in                 83.33 MHz
``solver_rst``             in     async       Solver domain reset
``core_clk``, ``core_rst`` in
``stream_write``           in     core        Write one stream word
``stream_data[65:0]``      in     core        Word of section 15.10
``stream_ready``           out    core        FIFO has room and neither side is
                                              in reset
``table_write``            in     core        Pulse, write ``h`` word
                                              ``table_index``
``table_bank``             in     core        Bank written, the inactive one
``table_index[9:0]``       in     core        ``188 c + j``
``table_data[31:0]``       in     core        Real part in 31:16
``table_done``             out    core        Pulse, write taken
``gain_read``              in     core        Pulse, read gain ``gain_index``
``gain_index[9:0]``        in     core        ``188 c + j``
``gain_data[35:0]``        out    core        Real part in 35:18
``gain_done``              out    core        Pulse, ``gain_data`` valid
``solver_busy``            out    core        A set is being solved
``sdram_clk``, ``sdram_rst`` in
``handoff_valid``          out    sdram       A correction set waits
``handoff_tag[15:0]``      out    sdram       Configuration tag of that set
``handoff_weight_set``     out    sdram       Base weight set of that set
``handoff_abort``          out    sdram       Handshake held in reset
``handoff_take``           in     sdram       Pulse, the corrector takes it
``correction_index[9:0]``  in     sdram       ``188 c + j`` of the taken set
``correction_data[35:0]``  out    sdram       ``corr``, real part in 35:18, two
                                              cycles after the index
=========================  =====  ==========  ==================================

``table_write``, ``gain_read`` and ``stream_write`` are refused, with no
``table_done`` or ``gain_done``, while either domain is in reset. A table
write or gain read completes within 16 core cycles otherwise. A set whose
writer stops before the trailer is discarded by the solver when the next
header arrives.

The ``h`` table has two banks. The host writes the bank that is not in
force, and a commit swaps them. When a header names a bank other than the
one the solver last used, the solver first copies the bank now in force into
the other bank, so the host edits a copy of the table in force. A core reset
returns the bank in force to 0 but clears neither bank, so the host reloads
``h`` after a core reset. The gain readback returns the committed gains.

15.12 Weight corrector
----------------------

``weight_corrector`` runs in the SDRAM domain. It takes a correction set from
the solver when it is not streaming, reads the base weight set of the set's
tag from the SDRAM controller in stream order, and writes each frame's 188
corrected weights into a two-frame buffer that the weight link transmitter
reads.

==============================  =====  ==========  =============================
Port                            Dir    Domain      Description
==============================  =====  ==========  =============================
``clk``, ``rst``                in     sdram
``handoff_*``, ``correction_*``        sdram       Section 15.11
``read_start``                  out    sdram       Pulse, start a set read
``read_address[16:0]``          out    sdram       First word, section 16.2
``read_data[31:0]``             in     sdram       Base weight, real part in
                                                   31:16
``read_valid``                  in     sdram       ``read_data`` holds a word
``read_take``                   out    sdram       Word taken
``read_stop``                   out    sdram       Abandon the set read
``sdram_ready``                 in     sdram       Controller initialized
``frame_*``                            tx          Frame buffer, section 15.13
==============================  =====  ==========  =============================

15.13 Weight link transmitter
-----------------------------

``weight_link_tx`` runs on the transmit word clock (140 MHz) and its 280-MHz
edge clock. It holds the frame buffer, a dual-clock EBR of two frames written
by the corrector, the framing, CRC and keep-alive logic, the ODDRX2F cells
and the report of each set sent. The buffer is organized as 1,024 words of 16
bits at address ``{frame, lane, word}`` (1, 2 and 7 bits), so each lane's 94
payload words lie together. The corrector writes it as 512 words of 32 bits,
one weight (real part in 31:16) at ``{frame, lane, port k}``, because one
frame's 376 half-words would not fit in the 285 SDRAM cycles of a frame. A
frame passes from corrector to transmitter by a request and acknowledge
handshake per buffer half, carrying the sample number field of section 11,
the tag and a last-frame-of-set flag. The transmitter sends the halves in
turn from half 0 after every reset of the handshake, and the corrector
starts every set in the half after the last frame that it posted, so a set
cut after an odd number of frames does not turn the next set's frames round
in pairs.

==========================  =====  ==========  ==================================
Port                        Dir    Domain      Description
==========================  =====  ==========  ==================================
``tx_bit_clk``              in                 280 MHz from the transmit PLL
``tx_pll_locked``           in     async
``tx_rst``                  in     async       Transmit domain reset
``tx_word_clk``             out                140 MHz
``frame_clk``, ``frame_rst``  in               SDRAM domain
``frame_write``             in     sdram       Write one buffer word
``frame_address[8:0]``      in     sdram       ``{frame, lane, port k}``
``frame_data[31:0]``        in     sdram       Corrected weight
``frame_free[1:0]``         out    sdram       Buffer half may be written
``frame_ready``             out    sdram       Buffer handshake out of reset
``frame_post``              in     sdram       Pulse, hand over a written half
``frame_half``              in     sdram       Half that is handed over
``frame_number[31:0]``      in     sdram       Sample number field
``frame_last``              in     sdram       Last frame of a set
``core_clk``, ``core_rst``  in
``set_sent``                out    core        Pulse, last frame of a set sent
``set_sent_tag[15:0]``      out    core        Its configuration tag
``frame_tag[15:0]``         in     sdram       Tag, with ``frame_post``
``weight_clk``              out    pad         Forwarded clock, LVDS
``weight_data[3:0]``        out    pad         Lanes, LVDS
==========================  =====  ==========  ==================================

When no frame is posted the transmitter sends keep-alive frames, one every
118 lane word times (3.371 us). A frame is reported sent when its CRC word
has left the output cells. A reset of the transmit domain or of the SDRAM
domain cuts a set: its remaining frames are not sent, the cut set is never
reported as sent, and the link continues with keep-alive frames. After an
SDRAM-domain reset the frame on the wire is finished with its CRC inverted on
all four lanes, so the far end rejects it. A transmit-domain reset puts the
idle pattern on the lanes from the next word, which truncates the frame,
while the forwarded clock keeps running. The output cells are reset only
while the transmit PLL is unlocked, so neither a board reset nor a
transmit-domain reset shortens a clock pulse. After a transmit-domain reset,
including the first start, the link sends idle words for one keep-alive
period (3.37 us), so that a far end still counting the words of a cut frame
reaches its end, and then 64 keep-alive frames (215.3 us, the last followed
by two idle words) before the first weight frame, so that the far end
relocks.

15.14 SDRAM controller
----------------------

``sdram_ctrl`` runs in the SDRAM domain. It serves refresh first, then the
weight stream, then the host, as in section 16.

==========================  =====  ==========  ==================================
Port                        Dir    Domain      Description
==========================  =====  ==========  ==================================
``clk``, ``rst``            in     sdram       100 MHz controller clock
``clk_shifted``             in     sdram       Phase-shifted copy for the pin
``ready``                   out    sdram       Initialization done
``read_*``                         sdram       Stream read port, section 15.12
``host_valid``              in     sdram       Host word access, held until
                                               ``host_done``
``host_write``              in     sdram
``host_address[16:0]``      in     sdram       Section 16.2
``host_write_data[31:0]``   in     sdram
``host_done``               out    sdram       Pulse, access done
``host_read_data[31:0]``    out    sdram       With ``host_done``
``sdram_*``                        pad         Pins of the interface document
==========================  =====  ==========  ==================================

``sdram_host_port`` carries host word accesses from the core domain to this
port by a request and acknowledge handshake. On the core side it has
``host_valid``, ``host_write``, ``host_address``, ``host_write_data``, and
returns ``host_done`` with ``host_status`` (0 done, 1 SDRAM domain in reset or
not initialized) and ``host_read_data``. A request presented while the SDRAM
domain is in reset or not initialized completes at once with status 1.

15.15 Ethernet receive and register bridge
------------------------------------------

The receive path has three parts. ``rgmii_rx`` holds the IDDRX1F cells on
RXC. ``eth_rx`` checks preamble, SFD and FCS, keeps frames addressed to
``BOARD_MAC`` or to the broadcast address, and writes each whole good frame
into a frame FIFO towards the core domain. ``reg_bridge`` in the core domain
answers ARP requests for ``BOARD_IP``, executes the requests of the
interface document, section 3, on the register bus of section 15.6 and on
the core side of ``sdram_host_port``, and writes each response or ARP reply
as a frame into a second frame FIFO towards the Ethernet domain, which the
transmit MAC serves between dump frames. Frames that the bridge cannot use
are dropped. The register file adds the ports below for the bridge.

==========================  =====  ===========================================
Port                        Width  Description
==========================  =====  ===========================================
``table_lock``              1      Out, a commit is armed or the weights are
                                   not settled
``cfg_weight_set``          1      Out, base weight set in force
``response_commit``         1      In, the bridge committed a response
``response_idle``           1      In, the response FIFO is empty
``bridge_hold``             1      Out, a core reset waits, so the bridge
                                   takes no new request (its ``hold`` input)
``phy_reset_start``         1      Out, pulse, start the PHY reset count of
                                   ``clock_reset``
``phy_reset_active``        1      In, the PHY reset is running
==========================  =====  ===========================================

15.16 RGMII receive timing
--------------------------

The PHY's internal receive clock delay must be on. RXD and RX_CTL go
straight to IDDRX1F cells clocked by RXC from PCLKT1_0, with no input delay.
The budget per 4-ns nibble is below, with every figure assumed.

==========================================  ==================
Figure (assumed)                            Value
==========================================  ==================
PHY data valid before and after RXC         1.0 ns each
Board skew, data to RXC                     +-0.1 ns
Device input setup and hold                 0.5 ns each
Margin each side                            0.4 ns
==========================================  ==================

The margin holds only if the clock-tree insertion delay from PCLKT1_0 to the
I/O cells is matched on the data inputs, which the design does not do with
a delay cell. Only 1000 Mb/s is received.

15.17 RGMII transmit timing
---------------------------

TXD and TX_CTL leave ODDRX1F cells on ``eth_clk``, the first nibble after
the rising edge and the second after the falling edge. TXC leaves an
ODDRX1F on ``eth_clk90`` with D0 high and D1 low, so each TXC edge comes
2 ns, a quarter period, after the data transition at the pins. The PHY's
own transmit delay must be off, and the PHY then needs the input setup and
hold of RGMII v2.0 for a clock delayed at the source. The budget per 4-ns
nibble is below. The FPGA and board figures are assumed, as in section
16.4, and must be replaced by those of the device data sheet and the board.

==================================================  ==================
Figure                                              Value
==================================================  ==================
PHY input setup and hold, RGMII v2.0 (``TsetupR``,  1.0 ns each
``TholdR``, clock delayed at the source)
FPGA skew between TXC and the data outputs          0.5 ns (assumed)
PLL jitter and phase error, ``eth_clk`` to          +-0.2 ns (assumed)
``eth_clk90``
Duty-cycle distortion between the falling edges of  +-0.2 ns (assumed)
the two clocks
Board mismatch, TXC to data                         0.2 ns (assumed)
==================================================  ==================

The margins at the PHY pins follow.

==========================  ========  ==============  =================
Nibble                      Window    Figures taken   Margin each side
==========================  ========  ==============  =================
First, rising TXC edge      2.0 ns    0.9 ns          +0.1 ns
Second, falling TXC edge    2.0 ns    1.1 ns          -0.1 ns
==========================  ========  ==============  =================

The second nibble misses by 0.1 ns with these figures. The 4-ns nibble
leaves 2 ns on each side of the clock edge, RGMII v2.0 takes 1 ns of each,
and the assumed output skew, PLL error and board mismatch take 0.9 ns
before the falling edges add their distortion. Setup and hold are equal, so
no TXC phase gains on both.

15.18 Weight link output timing
-------------------------------

The four lanes and the forwarded clock of the weight link leave ODDRX2F
cells in bank 3 on one edge clock (``ECLKSYNCB`` from the transmit PLL) and
its CLKDIVF word clock. The forwarded clock carries the pattern 1010, so its
edges are launched by the same edge-clock edges as the data transitions.
Jitter, phase error and duty-cycle distortion of the edge clock therefore
move data and clock together, and they narrow the bit but do not offset the
clock from the data. The sender limits of section 3.2 apply at the far
end's pins, with a unit interval of 1.786 ns. The budget is below.

==================================================  ==================
Figure                                              Value
==================================================  ==================
Data to forwarded clock edge allowed, section 3.2   +-0.357 ns (+-0.2 UI)
Lane skew allowed, section 3.2                      57.1 ns (32 bit times)
FPGA skew between any two outputs, ODDRX2F on one   0.16 ns (assumed)
edge clock
Board mismatch between any two of the link's pairs  0.1 ns (assumed)
==================================================  ==================

The data-to-clock offset at the far end is at most 0.26 ns either way, which
leaves 0.097 ns of margin on each side, and the lane skew is at most 0.26 ns
against 57.1 ns. The receiver's own sampling point is set by its delay line,
so no further figure of the far end enters the budget.

16 SDRAM
========

16.1 Part
---------

The controller is written for a 512-Mbit SDR SDRAM organized as 4 banks of
8,192 rows of 512 columns of 32 bits, at 100 MHz with CAS latency 3. The
figures below are assumed from such a part's data sheet class and must be
checked against the part fitted. The testbench model of the SDRAM checks
each of them.

================================  ===========  ================================
Figure                            Value        Cycles at 100 MHz
================================  ===========  ================================
``tRCD``, activate to read/write  18 ns        2
``tRP``, precharge period         18 ns        2
``tRAS``, activate to precharge   42 ns min,   5, 10,000
                                  100 us max
``tRC``, activate to activate     60 ns        7
``tRFC``, refresh period          60 ns        7
``tRRD``, activate to activate,   12 ns        2
other bank
``tWR``, write recovery           2 cycles     2
``tMRD``, mode register to        2 cycles     2
command
Refresh                           8,192 rows   Every 7.8 us on average
                                  in 64 ms
Power-up wait                     200 us       20,100
CAS latency                       3            3
================================  ===========  ================================

The cycle counts keep a margin over the figures for a board oscillator up
to 0.5 % fast, where a figure is a whole number of 10-ns cycles.
Initialization waits 200 us with CKE high and NOP commands, precharges all
banks, gives 8 auto-refresh commands and loads the mode register with burst
length 1, sequential, CAS latency 3 and single-location writes. Reads and
writes are single words, issued at most one per cycle to the open row.
Refresh is issued every 750 cycles (7.5 us), after precharging all banks.

16.2 Layout
-----------

The SDRAM word address is 17 bits: bit 16 is the base weight set and bits
15 to 0 the stream index ``(188 x 72) c + 188 b + p`` for channel ``c``,
beam ``b`` and port ``p``, 54,144 words per set. A word holds the weight's
real part in bits 31:16 and its imaginary part in bits 15:0. The column is
address bits 8:0, the bank bits 10:9 and the row bits 16:11.

16.3 Service order
------------------

Refresh has priority over both requesters. The weight stream reads one set
at 65.8 M words/s (188 words every 2.857 us) against 100 M words/s at best,
and the controller's read FIFO of 512 words covers a refresh (about 12
cycles) and a row change (about 6 cycles) many times over. Host accesses are
single words served in the gaps. While a set streams, the host gets a turn
only when the FIFO and the words in flight hold at least 448 words and 16
stream words, or 16 cycles of waiting for FIFO room, have passed since the
last host word. Counting the waiting cycles keeps a stalled reader from
locking the host out. A ``read_start`` restarts the set read and empties the
FIFO, and one presented before the controller is ready is ignored.

An SDRAM-domain reset stops refresh and leaves open rows open until the
controller initializes again, 200 us after the reset ends. A row left open
that long exceeds ``tRAS`` max (100 us), so the contents of a row open when
the reset hits are not guaranteed. Otherwise a reset that keeps refresh away
for up to 2 ms in all leaves the contents intact, because the controller
refreshes every row within 61.4 ms. The host reloads the base weight sets
after an SDRAM-domain reset in mid-access or longer than 2 ms. Writes to the
set in force are always refused, so the host first loads the other set,
commits to it, and then reloads the first set.

16.4 Pin timing
---------------

The SDRAM clock pin is driven by an ODDRX1F on the shifted clock with D0 high
and D1 low. Commands, addresses, DQM and write data leave I/O-cell flops on
the controller clock, and DQ is captured in the I/O-cell input flop on edge
``k + 4`` after the read left its pin flop on edge ``k``. The shifted clock
lags the controller clock by ``t_s``, and the SDRAM samples each command
``t_s`` after the edge that launched it. With CAS latency 3 the SDRAM drives
the word ``tAC`` after its second clock edge after the READ and holds it
``tOH`` after the third, and it releases DQ ``tHZ`` after the third. The figures below are assumed and
must be replaced by those of the fitted part, the device data sheet and the
board.

=========================================  ==================
Figure (assumed)                           Value
=========================================  ==================
SDRAM ``tAC`` at CL 3, max                 5.4 ns
SDRAM ``tOH``, min                         2.5 ns
SDRAM ``tHZ``, max                         5.4 ns
SDRAM ``tIS`` / ``tIH``, min               1.5 / 0.8 ns
FPGA clock to pad, I/O flop or ODDRX1F     2.0 to 4.5 ns
FPGA skew between SDRAM outputs            0.5 ns
FPGA input flop setup / hold               0.7 / 0.8 ns
FPGA DQ enable to pad through fabric, min  2.0 ns
PLL jitter and phase error                 +-0.2 ns
Board flight, any net                      0.3 to 0.8 ns
Board clock-to-net mismatch                0.2 ns
=========================================  ==================

The slacks follow with a 10-ns period.

=====================================  ==============  =========  ==========
Path                                   Slack           t_s = 5.0  t_s = 6.75
=====================================  ==============  =========  ==========
Command and write data setup           ``t_s - 2.4``   2.6 ns     4.35 ns
Command and write data hold            ``8.3 - t_s``   3.3 ns     1.55 ns
Read data setup at edge ``k + 4``      ``7.6 - t_s``   2.6 ns     0.85 ns
Read data hold at edge ``k + 4``       ``t_s - 5.9``   -0.9 ns    0.85 ns
SDRAM release to FPGA drivers          ``20.5 - t_s``  15.5 ns    13.75 ns
=====================================  ==============  =========  ==========

Every slack is positive for ``t_s`` from 5.9 to 7.6 ns (212 to 274 degrees).
The shifted clock is set to 6.75 ns (243 degrees), ``CLKOS_CPHASE`` 7 and
``CLKOS_FPHASE`` 3 at the 500-MHz VCO.
