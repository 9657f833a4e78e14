# Grade-7 correlator throughput and a short loop disable

On grade 7 the core clock is 95 MHz, so a time sample is 320.6 core cycles,
320.0 with the sample clock 2,000 ppm fast. The element-reference correlator
issued one product a cycle in each polarization, 95 words by four channels,
and took a sample every 387 cycles. Its records taken and not freed grew
until the beam link FIFO discarded frames, on clean links, so no grade-7
integration was good. The correlator now takes a parameter
`CHANNELS_PER_CYCLE`. With 2 each polarization forms the products of two
channels of one port a cycle, each channel of the pair with its own three
MULT18X18D and its own double bank, and a sample takes 197 cycles.
`sc_top` selects 2 below a 125-MHz core clock, so grade 8 keeps its 6
multipliers and 8 EBRs and grade 7 takes 12 and 16 (specification,
section 7).

Integration control looked for a loop disable only in IDLE. For each event
it waits in DISPATCH until the broadcaster and the correlator have taken the
previous sample, and on grade 7 that wait filled most of each sample period,
so a disable of about 2 us was lost and an armed commit waited for the next
boundary. A disable seen in any state is now held until it is acted on
(specification, section 8.1). The loss does not depend on the grade: the
core unit bench places a 16-cycle disable inside a DISPATCH wait on both.

## Tests

Runs of `python3 tb/unit/core_run.py` and `python3 tests/top/run.py`.

| Test | `0cafa63` | `a7ccc67` |
|---|---|---|
| `throughput_320` (core unit, grade 7) | build fails, no `CORRELATOR_CHANNELS`; with one channel on `a7ccc67`: beam records discarded from sample 7010, 54 of 66 released, 6 of 8 integrations bad | pass, 701 passed, 0 failed in all |
| `loop_toggle_dispatch` (core unit, grade 8) | fails `vectors`, `dumps`, `events`: one abandonment, commit at the 1024 boundary, sample 1021 without its first-vector flag | pass |
| `loop_toggle_dispatch_grade7` | build fails; with the integration control of `0cafa63` the same failure | pass |
| `grade7_clean` (top level) | FAIL: OVERFLOW rises 88 0 0, DROP_OTHER 88 176 176, 861 of 1,040 samples released, `check_dump` 0 of 184 | pass: both rises 0, 1,037 released, 184 of 184 |
| `loop_toggle_commit` (top level) | FAIL: disable inside one DISPATCH wait, no re-anchor, `CONFIG_TAG` 0, refresh set 1.66 ms after the enable | pass, 92 of 92; disable in IDLE |

The core bench's pace check first bounded every gap between correlator runs
at 206 cycles wherever the next sample had been offered 40 cycles before the
previous run finished. Six gaps of 220 to 233 cycles broke it, where a vector
of the broadcaster held the next sample's reference beam reads. Section 7
now states that a vector can delay a run by up to `B` cycles, and the check
bounds gaps at 206 cycles where the reference words were in and at 278 where
the sample was only offered. In the run of `3679be3` the worst were 199 and
233 cycles.

With two channels a cycle the top-level disable of `loop_toggle_commit`
falls in IDLE (DISPATCH holds 0.3 % of the anchored cycles, against 62 %
before), so that scenario no longer reaches the fault. The core unit case
does, and fails the bench if its pulse leaves the DISPATCH wait.

## Review of the change

A review of `a7ccc67` found that a one-cycle disable in OFFSET, COMPARE or
DECIDE of a boundary event let the integration close good and be solved,
and abandoned the one opened after it, and that before the first anchor
such a disable anchored on a sample released before it. `aeb55ee` lets
DECIDE accumulate or close only while the loop is enabled and no disable is
held, and never anchors on the sample under decision after a disable. The
review also measured the 95-MHz freeing at 317 to 320 cycles after a
release, set by the broadcaster, where section 5 had assumed the
correlator's 273, and noted that `CHANNELS_PER_CYCLE` of 3 or 4 elaborated;
both are mended.

`tb/unit/loop_disable_run.py` sweeps integration control alone with a
disable at every cycle of an anchor, accumulates, a boundary and dispatch
waits: 3,070 runs and 50 check groups in 29 s.

| Integration control | Check groups passed / failed | Failure |
|---|---|---|
| `0cafa63` | 27 / 23 | 565 of 616 disables in held-slot waits lost, commit at the boundary |
| `a7ccc67` | 27 / 23 | a disable just after a boundary release lets the integration close good and be solved |
| `aeb55ee` | 50 / 0 | |

## Resources and timing

Synthesis of `a7ccc67` (`make synth`, cell counts of `synth_stat.txt`):

| Build | DP16KD | MULT18X18D | LUT4 | CCU2C |
|---|---|---|---|---|
| Grade 8 | 149 | 98 | 21,669 | 4,941 |
| Grade 7 | 189 of 208 | 128 of 156 | 24,229 | 5,704 |

Out of context (`OOC_SPEED=7 scripts/ooc_core.sh 1 2`), the grade-7
`core_datapath` with two channels a cycle placed at 127 MHz reached
133.35 MHz (seed 1) and 129.05 MHz (seed 2), 6,218 TRELLIS_COMB, 16 DP16KD
and 12 MULT18X18D. Grade 7 was not placed and routed as a whole.

## Not checked

The residency figures of section 5 at 95 MHz are derived from the cycle
counts, not measured, and no grade-7 run has a lag of 10 us. No loop case
runs on grade 7, because the loop checker's time constants assume 125 MHz.
