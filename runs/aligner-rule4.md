# Aligner rule 4: oldest record first, run restarted after a lead drop

Two stalls of the stream aligner were seen at the top level on `d9d73c0`.
After a six-frame outage of element link B with the beam link 9.5 us behind
the element links, no sample was released again. After a step of the beam
link's numbering that both element links followed 25 samples later, no
sample was released either, and every beam record was dropped.

## 1 Cause

Rule 4 dropped the first behind record in link order. After the outage the
beam record was behind the relocked element B and was dropped, while element
link A held five stale records in a full FIFO that discarded frames. Element
A was never drained, its next record carried bit 6 and lay five samples
ahead, and the links overtook each other by five samples for good.

After the late step the element links were dropped as behind until their run
reached six. The lead exception then dropped the beam's leading record at
every step, and the runs of the element links stayed full because nothing
was taken from them. Their FIFOs filled with records of the old numbering,
discarded the frames of the new one, and stayed behind the beam.

## 2 Fix

Rule 4 now drops the oldest record, the first that is behind another and
that no record is behind, so stale records go before current ones. A lead
drop restarts the run of the chosen link, so a trailing link keeps losing six
records for every leading one and never fills with stale records
(`b7a048f`, specification section 5). The model (`model/aligner.py`), the
Murphi message model and the core unit bench's reference follow the same
text (`746f385`).

## 3 Results

`model/aligner_timing.py` drives the rules with frame timing and FIFO space
(records visible at frame end, space for a whole record taken at frame
start, 6 beam and 5 element records, a released record freed 2.5 us later).
Its tests in `model/tests/test_aligner_timing.py` were run with both rules.

| Case | Old rule | New rule |
|---|---|---|
| Six-frame outage of element B, beam lag 0 to 7.5 us | Recovers only from slot 116 to 127 | Recovers within the bound |
| Same, beam lag 8 to 10 us | No release again | Recovers within the bound |
| Beam +40, elements following 25 samples later | No release again | Recovers |
| Element A -30, others following 25 samples later | No release again | Recovers |
| Timing tests in all | 58 of 60 fail | 60 of 60 pass |

The top-level scenarios, run with `tests/top/run.py -j 5`:

| Scenario | `d9d73c0` | `7fd4c07` |
|---|---|---|
| `aligner_outage_lag` | FAIL: 147 samples released, the last at 914.8 us of 2.56 ms, DROP_OTHER 462, 276, 276, OVERFLOW 1, 46, 46 | Pass, 605 samples released, the last at 2,501 us |
| `aligner_late_step` | FAIL: 147 released, the last at 906.8 us, beam DROP_OTHER rising by one a sample (469, 6, 0) | Pass |
| `aligner_late_step_element` | FAIL: 147 released, the last at 906.8 us (509, 6, 0) | FAIL `check_dump`, integration 0 (below) |
| `aligner_half_range` | FAIL under the new model | Pass |
| `beam_lag_10us`, `sample_number_error`, `rx_reset`, `clock_stop` | | Pass |

`aligner_late_step_element` releases again and its integration 1 is good
and matches the model. Integration 0, expected bad, lacks samples 1155 to
1158, lost while the stale records of element B and the beam drain. The
timing model gives the same loss with a release freed 4 us after release,
but the dump checker's nominal timeline frees a released record at once and
does not predict it, so the check fails. The scenario stays in as a manual
case and a known miss.

`python3 -m pytest -q model/tests` passed 191 tests and
`tb/unit/core_run.py` 369 checks on `7fd4c07`. `make -C formal model`
passed both models, 14,931,496 states for the message model in 124 s, and
every one of the 14 broken variants still failed with its stated error.

## 4 Not checked

The lead exception is still never reached in the Murphi message model at its
scaled limits, so its run restart is checked only by the model tests, the
core unit bench and the top-level scenarios. The old rule recovered from the
outage in the model's nominal receive timeline, which frees a released
record at once, so only the device run and the timing model show the
livelock. Grade 7 was not simulated.
