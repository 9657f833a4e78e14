# Aligner waits after single frame faults

With the beam link 9 to 10 us behind the element links, or one element link
10 us ahead of the other, the earlier links' FIFOs hold three to four
records in steady state. Whenever the aligner waited for one link, after a
bad record or for the record that confirms a jump, the other links' records
of that sample stayed in their FIFOs until that link's next record came, one
sample period later, and the next frame of an earlier link was discarded. A
fault in the last samples of an integration so made the next one bad.

The aligner now drops a bad record as soon as it is complete (rule 1), drops
the records of a sample that a waiting link can no longer supply at once
(rule 5, with the floors of specification section 5), moves the expected
number on by one after a record it does not believe, and confirms a jump at
once when another link jumps to the same number. The section 5 derivation
now covers the element FIFO occupancy: a record is freed within 16.3 us of
its frame start, before the fifth later frame starts at 16.875 us.

## Model with frame timing

`model/aligner_timing.py` gained element link offsets, CRC errors and
misnumbered frames. Its tests drive one to three bad frames, single frames
numbered 7 high and 5 low, and steps of every link by 280, 40, 1 and -3 at 14
link timings of section 3.2, with a release hold of 2.5 and 4 us.

| Aligner | Timing tests (592) | Grid of 32,076 timings and faults |
|---|---|---|
| `c1c34fa` | 192 fail | 5,032 discard frames |
| `3456a79` and later | pass | none discards |

## Top-level scenarios

Runs of `python3 tests/top/run.py` on this machine. `overflow` is the rise of
the three OVERFLOW counters after every link is first seen locked.

| Scenario | `c1c34fa` | After |
|---|---|---|
| `aligner_crc_before_boundary` | integration 2 0x00D8, overflow 0 2 2, check_dump fails | passes on `98d9646`, check_dump 184/0, overflow 0 |
| `aligner_unconfirmed_lag` | overflow 0 2 2, check_dump fails | passes on `98d9646`, check_dump 276/0 |
| `aligner_element_offset` | overflow 0 2 0, check_dump fails | overflow 0 on `98d9646`; check_dump fails on integration 0 (status 0x00FA against 0x00EA) |
| `aligner_element_offset_b` | overflow 0 0 4, check_dump fails | overflow 0 on `98d9646`; check_dump fails as above |

On `8fd4911`, rule 5 alone, the element-offset cases still discarded two
frames: a bad record on the leading element link stayed at the head of its
FIFO until every link held a record. The step of every link in
`aligner_crc_before_boundary` still discarded one frame per element link
while the beam's first record of the new numbering waited for its next one.
`3456a79` mended both.

The element-offset cases fail `check_dump` because the leading element FIFO
discards one frame while the links lock, before the counters are first read
with every link locked. The status of integration 0, bad anyway as the first
after the reset, then carries bit 4, which the checker's nominal timeline,
with every link locked from the start, does not predict. They run with
`make top-all`.

`aligner_late_step_element` still fails `check_dump` on integration 0 on
`98d9646` (its known issue); its integration 1 matches. The other aligner
scenarios of the CI set (`aligner_outage_lag`, `aligner_late_step`,
`aligner_half_range`, `sample_number_error`, `step_after_swap`,
`crc_first_last`) pass on `98d9646`.

## Core unit bench and Murphi model

The core unit bench reference follows rules 1 to 5 in the order records
reach the link FIFOs and checks that a drop under rule 1 or 5, and a release
after an untrusted record or a step, comes before the later record that the
old rules waited for. `python3 tb/unit/core_run.py` gives 538 passed, 0
failed on `98d9646` and `ff34727`, and 506 passed, 32 failed with the
aligner of `c1c34fa`. An earlier reference showed the RTL of `8fd4911`
dropping the beam's confirmed records behind an element link's jump back,
which led to the jump-back floor.

`make -C formal model` passes with the new aligner in the message model, and
all 14 broken variants fail (`runs/murphi-messages.md`, section 12).

## Element FIFO occupancy

A copy of the top-level testbench with probes on the aligner's actions, the
correlator's and broadcaster's done strobes and element A's FIFO releases
(not committed) ran clean scenarios of 40 and 60 samples on the design of
`8fd4911`, whose correlator, broadcaster and release path the later
commits keep. Element A's frames start on the sample tick in both.

| Timing | Release after A's frame start | Release to free | Freed after A's frame start |
|---|---|---|---|
| Element B 10 us after A, beam with B | 12.89 us | 3.90 us | 16.79 us |
| Elements together, beam 10 us late | 12.35 us | 3.90 us | 16.25 us |

The fifth later frame starts 16.875 us after the first, so the margin is
0.09 us at a 10-us element offset and 0.6 us with the elements together.
The first release after the links lock comes 0.09 us later than the others,
after three believe steps, and at a 10-us element offset its record is
freed 12 ns after element A's fifth later frame started, which is the frame
discarded while the links lock. The correlator waits about 70 cycles for its
reference beam reads behind the broadcast of the first vector, so at 95 MHz
the release-to-free time of 487 cycles would be 5.1 us and a 10-us beam lag
would overflow the element FIFOs. Specification section 5 now gives these
figures in place of the 16.3 us first derived.

## Out of context

`stream_aligner` alone, grade 8, seeds 1 and 2, placed at 167 MHz:

| Version | Fmax (MHz) | LUTs | FFs |
|---|---|---|---|
| `c512a4d` (before) | 167.0 / 182.5 | 1,937 | 1,256 |
| `8fd4911` (rule 5) | 189.75 / 178.99 | 2,239 | 1,383 |
| `3456a79` (rule 1 on arrival, matched jumps, jump-back floor) | 159.11 / 155.09 | 2,484 | 1,494 |
| `98d9646` (rule 2 on a registered plan) | 194.97 / 197.51 | 2,415 | 1,498 |
| `ff34727` (a flush clears the confirmed-jump flag) | 183.89 / 186.08 | 2,410 | 1,498 |

On `3456a79` the worst path ran from the jump compares through the rule 2
choice into the consume strobes (6.28 ns). Rule 2 now acts on its plan one
cycle after the compares settle.

## Not checked

The checker's nominal timeline does not model the lock, so the discard while
the links lock at a 10-us element offset is not predicted. The occupancy
figures come from one clean run of each timing, with no ppm offset. A step of one link
that the others follow later still waits for its confirmation, as before.
Grade 7 was not built.
