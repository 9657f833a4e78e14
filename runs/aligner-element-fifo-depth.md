# Element link FIFO depth after skipped and low-numbered frames

With the beam link 9.5 us behind the element links, a beam frame that is not
sent (idle words in its place, lock kept) made both element FIFOs discard a
frame about six samples later. The element records of the next sample waited
one more sample period for the beam record that confirmed the jump, and the
five records of a 512-word element FIFO left 0.6 us at that timing. At a
10-us element offset the leading FIFO kept only 0.09 us, so a skipped frame
on the late element link, or a frame numbered low under a good CRC, which
delays the next release by about 0.1 us, did the same. A fault in the last
samples of an integration so made the next one bad.

A rule that releases the next sample without the confirming record would
pair a misnumbered frame's payload with the wrong sample, so the wait stays
and the element FIFOs are deepened to 1,024 words (four EBRs, ten records).
Section 5 of the specification now derives a record's residency after one
fault, 20.17 us at 125 MHz and 21.4 us at 95 MHz against the tenth later
frame at 33.75 us. The lead limit becomes `B` = 3 + 10 = 13 and the run limit
`R` = 10, so that a full element FIFO of stale records still ends its run
with a bit-6 record rather than the lead exception.

A second fault came from the RTL: after a lead-exception drop of the beam's
record, while its next record was complete but its header still being read,
rule 5 took the beam as holding no record and dropped element B's record
early. Rule 5 now waits while a link holds a complete record that has not
been read, and no rule acts while a link has seven records taken and not
freed, the most the aligner's 3-bit record sequence tells apart.

## Top-level scenarios

Runs of `python3 tests/top/run.py` on this machine; `overflow` is the rise
of the OVERFLOW counters (beam, A, B) after every link is first seen locked.

| Scenario | `85e7ae9` | `090bd9d` |
|---|---|---|
| `aligner_skip_lag` | FAIL, overflow 0 4 4, integration 1 0x00d8 | pass, check_dump 184/0 |
| `aligner_skip_offset` | FAIL, overflow 0 4 0, integration 1 0x00d8 | pass, 184/0 |
| `aligner_low_number_offset` | FAIL, overflow 0 3 0, integration 1 0x00d8 | pass, 184/0 |
| `aligner_low_number_offset_b` | FAIL, overflow 0 0 3, integration 1 0x00d8 | pass, 184/0 |
| `aligner_element_offset` | check_dump fails integration 0 (0x00fa) | pass, 92/0 |
| `aligner_element_offset_b` | check_dump fails integration 0 | pass, 92/0 |
| `aligner_late_step_element` | check_dump fails integration 0 | pass, 184/0 |
| `aligner_half_range`, 770 samples | pass | FAIL, integration 1 not dumped |

With `R` = 10 the device of `aligner_half_range` drops 22 beam records
instead of 14 before the wrong numbering of element A is dropped, anchors the
grid about eight samples later, and integration 1 was no longer closed and
dumped within 770 samples. The scenario now runs 810 samples. `make
top-all` on `090bd9d` then passed 40 of 40 scenarios (1,459 s with `-j 8`).
The element-offset cases pass `check_dump` because the leading FIFO no
longer discards a frame while the links lock.

In `aligner_late_step_element` (element A 30 samples back, the others
following 25 samples later, the beam 1.5 us late) the device's counters at
the end of the `make top-all` run of `81a98e1` read DROP_OTHER 5, 31 and 8
and OVERFLOW 2, 0 and 2 (beam, A, B). The model's receive timeline of the
same case drops four beam records as behind and one as leading, 31 of
element A and 8 of element B as behind, and two records with bit 6 on the
beam and on element B, the same counts.

## Unit and model tests

| Suite | `85e7ae9` design or depths | `b93c1fb` |
|---|---|---|
| `tb/unit/core_run.py` | `exception_peek` fails on drop timing (B's record 1012 dropped at cycle 13,568, allowed from 14,546); 2faff79 without the rule-5 wait fails it too | 622 passed, 0 failed |
| Model timing tests, skipped or low frame on a lagging link (56) | 14 fail with 5-record element FIFOs, the skipped-frame cases | pass |
| `tb/unit/link_rx_run.sh` | | 447, 469 (94 words, 1,024-word FIFO) and 447 passed |
| `model/tests` | | 802 passed |

The low-numbered cases of the timing model pass at both depths, because its
release hold does not reproduce the 0.1 us that the device loses. No test
reaches seven records taken on one link, and no case reaches six samples in
flight: the longest flush wait is 1,647 cycles with five, against the
2,100-cycle bound.

## Out of context

| Block | Before | After |
|---|---|---|
| `link_rx`, 94 words, core clock (target 166.7 MHz) | | 191.8 MHz, 4 EBRs, 1,505 packed LUTs (`2faff79`) |
| `stream_aligner`, seeds 1 and 2 (target 167 MHz) | 183.89, 186.08 MHz | 190.15, 186.50 MHz (`2faff79`) |
| `dump_path` core clock, seed 1 (target 166 MHz) | 150.29 MHz (`090bd9d`) | 172.44 MHz (`81a98e1`) |

## Not checked

The Murphi message model keeps its scaled limits (lead limit 2, run limit 3)
and treats a record as read when it is complete, so the rule-5 wait for an
unread record is not in it. Grade 7 was not built; the 95-MHz residency is
derived from the measured 487-cycle read-out, not run.
