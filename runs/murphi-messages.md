# Murphi run record: message protocol

## 1 Model

`formal/messages.m` models the messages of the calibration loop, from the link
FIFOs to the beamformer that takes the corrected weights into use. Each agent
is a state machine, and each crossing is modeled as the design builds it. The
agents are listed below.

| Agent                      | Domain         | Modeled as |
|----------------------------|----------------|------------|
| Sender and links           | rx             | One frame per tick on the beam link and on the element link. The element link can fail its CRC, with any sample number in the header, carry a wrong sample number under a good CRC, lose lock or have its receiver reset. The sender can restart its count at any number. |
| Link FIFOs                 | rx to core     | Ordered queue of whole records per link. A full FIFO discards the frame and sets bit 6 in the next record. Flushed on a reset of either side. |
| Stream aligner             | core           | Rules 1 to 5 of the specification, section 5, one record per step, with the expected number kept as described in section 12.1 |
| Integration control, banks | core           | Rules of sections 8.1 and 8.2, with the `T_min` condition of rule 3 as described below. A bank holds the weight tag of the beams summed into it (ghost). |
| Dump formatter             | core           | Reads the closed bank from the boundary until the next boundary, which cuts it |
| Host and configuration     | core           | Loads the shadow h table and base weights, arms a commit, which takes effect at the next anchor or boundary |
| Correlation streamer       | core to solver | Ordered queue of one entry: header, two elements, trailer, or a refresh request |
| Gain solver                | solver         | Takes a set, writes two corrections into a half of the correction buffer |
| Correction buffer          | solver to sdram| Two halves, a request toggle and an acknowledge toggle, each crossing through its own synchronizer |
| Weight corrector and link  | sdram, tx_link | Streams the two frames of a taken half in order |
| Beamformer                 | external       | Takes a set into use when frames 0 and 1 of one set arrive in a row |
| Settle event               | tx to core     | One-bit event with the tag of the last set sent as a quasi-static field |

The sizes are the smallest at which the requests collide. They are listed
below.

| Constant       | Value | Meaning |
|----------------|-------|---------|
| `SAMPLES`      | 6     | Sample numbers modulo 6, "behind" within half of that |
| `LENGTH`       | 2     | Integration length `L` |
| `RECORDS`      | 3     | Link FIFO depth in records |
| `TAGS`         | 4     | Configuration tags modulo 4 |
| `ELEMENTS`     | 2     | Solver elements per set |
| `FRAMES`       | 2     | Weight frames per set |
| `STREAM_DEPTH` | 1     | Correlation FIFO entries |
| `FAULTS`       | 1     | Faults per run: any one link fault, sender restart or domain reset, at any time |

Sample numbers are kept relative to the sender's next frame and tags relative
to the configuration in force, because the protocol only ever compares
differences. Time moves on (a tick) only when the aligner has nothing left to
do, because the core drains a record faster than a sender makes one
(400 core cycles of broadcast against 421.9 per time sample at 125 MHz).

Rule 3 of section 8.1 asks for at least `T_min` since the open integration
started. `T_min` leaves an allowance of 16 samples plus drift, which at
`L` = 2 cannot be scaled down. At full size the check fails only when the
sample count moved without the time, which is a restart of the sender's count;
lost or skipped frames take their time and pass. The model therefore marks
every beam record with the sender's restart epoch, and rule 3 passes when the
boundary record has the epoch of the release that opened the integration.

Checks:

* ownership: the lanes never write a bank that the dump or the correlation
  stream reads; the solver never writes the correction half that is streamed;
  the corrector takes only a whole set; the solver and the corrector read h
  tables and base weights only from a half that holds their configuration and
  is not being loaded
* data: a good integration holds each of its `L` sample numbers exactly once;
  the solver uses only elements of one set, in order, from an integration
  opened while the weights of its own configuration were in use, whose beams
  were all formed with those weights (a ghost tag on every beam record); gains
  change only from a whole set
* order: sample numbers within an integration as above; the beamformer never
  goes back to an older configuration; weight frames are taken only as whole
  sets
* unexpected messages: an Error rule for any message that the solver's state
  does not expect, and for an aligner with two records of which neither is
  behind the other
* deadlock and progress: rumur's stuttering deadlock check, and the liveness
  property "weights of the configuration in force reach the beamformer"

## 2 Results

`make model` in `formal/` gave the figures below (rumur v2025.02.02,
`gcc -O2 -mcx16 -pthread`, two threads for the model, one for each variant).
The state is 223 bits. The liveness pass proved 951,727 open constraints
after the search. The model took 169 s and 186 s in two runs of the target,
on a 15-core machine that other jobs kept at a load average of 11 to 15.

| Run                                  | States     | Rules fired | Time  | Verdict           |
|--------------------------------------|------------|-------------|-------|-------------------|
| `messages`                           | 13,353,614 | 58,539,526  | 186 s | no error          |
| `messages-no-settle`                 | 10,829     | 22,648      | 0 s   | fails as expected |
| `messages-settle-early`              | 86,298     | 218,017     | 1 s   | fails as expected |
| `messages-no-refresh`                | 1,212,284  | 5,287,793   | 26 s  | fails as expected |
| `messages-host-early-load`           | 37,598     | 102,232     | 1 s   | fails as expected |
| `messages-solver-reset-alone`        | 4,258      | 8,516       | 0 s   | fails as expected |
| `messages-no-tmin`                   | 87,170     | 225,287     | 1 s   | fails as expected |
| `messages-unframed-stream`           | 196,288    | 543,086     | 3 s   | fails as expected |
| `messages-gains-in-place`            | 284,633    | 810,068     | 4 s   | fails as expected |
| `messages-aligner-stall`             | 36         | 63          | 0 s   | fails as expected |

The whole target, with the lane pipeline model and its variants, took 6 min
47 s and 7 min 39 s in those two runs, most of it in `gcc` on the generated
verifiers. The lane pipeline figures did not change. State counts of the
two-thread run can differ slightly between runs when an error stops it; the
variants run on one thread, so their counterexamples are repeatable.

## 3 Hazards and counterexamples

Each variant is a `sed` script in `formal/cases/` that switches one protocol
choice of the model back. Its trace is summarized in a few lines.

### 3.1 Commit and weights in use

**Integrations tagged with the new configuration hold old beams**
(`no-settle`). The beamformer powers up with the weights of configuration 0.
The host loads and arms a commit, which takes effect at the boundary that
closes the first integration. The integration opened there carries tag 1, but
every beam in it was formed with the weights of configuration 0. It closes
good and is solved with the h table of configuration 1. Error: `solver uses
beams formed with weights of another configuration`.

Fix, in line with section 10.4: integration control keeps a *settled* flag. A
commit that takes effect and a core reset clear it. It is set when the weight
corrector reports that the last frame of a set carrying the tag in force has
been sent and the settle time has passed. Only an integration opened while
settled is solved.

**Settle time too short** (`settle-early`). The first set after power-up is in
use and the settle event is handled while a record formed before it, with the
power-up weights, still sits in the beam link FIFO. The next boundary opens a
solvable integration that starts with that record. Error: `solver uses beams
formed with weights of another configuration`. The settle time must therefore
cover the residency of a record in the link FIFOs and the beam lag as well as
the beamformer's apply latency. Section 10.4 counts `WEIGHT_LATENCY` only and
needs the same allowance of 16 time samples that `T_min` uses.

**New base set never streamed** (`no-refresh`). With the settle rule alone, a
commit leaves no integration solvable until the new weights are in use, and
the new weights go out only with a solved set. Rumur reports the liveness
property as violated. The trace ends just after the commit takes effect, in a
state from which the beamformer can never reach the new configuration. The
same happens without the settle rule when the integration that closes at the
commit boundary is bad and no later one is good.

Fix: while not settled, every anchor and boundary requests a *refresh*. The
solver then hands over a correction set computed from its current gains,
without new correlations, tagged with the configuration in force, and the
corrector streams every set with the base weights of the tag it carries.
Section 10.4 reaches the same end differently: the corrector streams the new
base set "with the gains held" at once. That needs the corrector to own the
correction buffer it reads for that stream (section 5, rule 9).

**Host reloads a half that is still in use** (`host-early-load`). The host
arms a commit before the weights have settled and starts loading the next
shadow tables as soon as the commit takes effect. A refresh set of the old
configuration is still being streamed and reads its base weights from the
half that the host is rewriting. Error: `corrector reads a base weight set of
another configuration`. Fix: writes to the shadow h table and base weights are
accepted only while no commit is armed and the weights are settled. All sets
of older configurations have then left the solver and the corrector.

### 3.2 Correction buffer handshake

**Solver reset alone** (`solver-reset-alone`). The solver writes a refresh set
into half 0 and toggles its request to 1, which crosses. The solver domain is
reset and its request returns to 0. The corrector takes half 0 and
acknowledges (1), then sees the request at 0, unequal to its acknowledge, and
takes half 1, which holds no new set. Error: `corrector takes a correction
half that holds no whole set`. After an even number of sets the reset leaves
request and acknowledge equal and nothing happens, so the fault depends on the
parity of the set count. Had the reset come while the solver wrote half 1, the
half would have been streamed part-written with good CRCs.

Fix, as section 10.5 now states: a reset of the solver domain or of the SDRAM
or weight link domain resets the handshake on both sides together (both
toggles, both synchronizers, both halves marked empty). The assertion is asynchronous on both sides, so no edge
of a toggle is seen in between. A set being written is dropped and a stream in
progress is cut, which the beamformer discards because its frames are not a
whole set.

### 3.3 Step across a boundary

**Boundary without `T_min`** (`no-tmin`). Rule 3 takes any sample from `E` to
`E + L - 1`. An integration closes good at a boundary and its correlation
stream starts. The sender restarts its count one number ahead in the next
frame (at full size, a jump of about `L` shortly after a swap), the next frame
confirms the jump, and the released sample lies in `[E, E + L - 1]` of the
integration just opened. The banks swap again two sample periods after the
last swap, and the first vector of the new integration is written into the
bank the stream still reads. Error: `lanes write a bank that is being read`.

With the `T_min` condition as section 8.1 now states it, the full model shows
no swap during a correlation stream: the restarted count fails the time check
and rule 4 abandons and anchors in the same bank.

### 3.4 Core reset during the correlation stream

**Unframed stream** (`unframed-stream`). The solver counts elements itself. A
core reset comes after element 0 of a set, flushes the correlation FIFO and
stops the streamer, and the solver still waits for element 1. The next message,
the refresh request that follows the reset, finds the solver in the middle of a
set. Error: `solver receives a message that its state does not expect`.
Without the refresh the next set's element 0 would be taken as element 1, and
every later set would be applied one element off.

**Gains updated in place** (`gains-in-place`). The stream is framed, but the
solver updates each gain as its element arrives. The same core reset leaves
element 0 updated from a set that never completes. Error: `gains updated from
a set that was not completed`.

Fix, as section 10.3 now states: the stream is framed by a header
(integration number and configuration tag) and a trailer. The solver restarts its element index at every header and
commits the gain updates only at a trailer that follows exactly all elements;
a header, refresh request or flush before that drops the set. A reset of
either side of the correlation FIFO stops the streamer's set.

### 3.5 Aligner comparison

**Records half the range apart** (`aligner-stall`). After power-up the element
link's first frame carries a wrong sample number under a good CRC, exactly half
the number range away from the beam link's. Both are believed, as section 5
prescribes after a reset, and then neither is behind the other, so rule 4
drops nothing and the aligner stops for good. Error: `aligner holds two records
neither of which is behind the other`. Fix: "behind" includes a distance of
exactly half the range, and rule 4 drops every oldest record that is behind any
other oldest record. With three links this also settles which record is "the
newest". The design later took the rule of section 11 instead.

## 4 Timing argument behind the model

The model lets a boundary that passes rule 3 wait until the correlation stream
has ended. That stands for the bound of section 8.1: two swaps are at least
`T_min` apart, and at the shortest `L` (2,963) and grade 8

`T_min = (2,963 - 5 - 16) x 421.875 = 1,241,156` core cycles, or 9.93 ms,

against about 400 us for the correlation stream and solver (section 12) plus
256 cycles of drain before the stream may start. The model checks that no
other path (anchor, abandon, timer, reset) swaps a bank while it is read.

## 5 Rules for the specification

The rules below were decided for the model. Sections 8.1, 10.3, 10.4 and 10.5
of the specification now state several of them, as noted. The others should be
written in.

1. Section 5: `a` is behind `b` when `(b - a) mod 2^32` lies between 1 and
   2^31 inclusive, and rule 4 drops every oldest record that is behind any
   other oldest record, so both of two records exactly 2^31 apart are
   dropped. Integration control uses the same comparison. (Replaced by the
   rule of section 11, which the specification states.)
2. Section 5: every dropped record sets the expected number to its own
   sample number plus one, whether it was dropped under rule 1 (CRCs, lanes,
   lock or bit 6), rule 2 (unconfirmed) or rule 4 (behind). This holds even
   when a CRC error has corrupted the number, in which case the next good
   record is believed only once the record after it confirms it. An expected
   number that is undefined after a core reset stays undefined. (Replaced by
   the rule of section 12, which the specification states.)
3. Section 8.1: rule 3 with `T_min` keeps every swap away from a bank that the
   correlation stream reads. (Stated; the model confirms it.)
4. Section 10.3: the correlation stream starts no sooner than the dump, 256
   core cycles after the last vector left the bus, because the correlator's
   pipeline drains like the lanes' (lane pipeline record, rule 5). Framing,
   abort and the second gain table agree with the model. (Start time not yet
   stated.)
5. Section 10.4: the solver skips every integration that started before the
   last frame of the new set plus `WEIGHT_LATENCY` plus 16 time samples for
   the link FIFOs and the beam lag. (The allowance is missing.)
6. Section 10.4: the integration that closes at the boundary where a commit
   takes effect is not solved, because it was formed with the old weights and
   the solver would already read the new `h`. The alternative, choosing the
   `h` half by the integration's tag, needs rule 8 to hold for that half too.
   (Not yet stated.)
7. Section 10.4: an integration skipped for want of settled weights is dumped
   with a status flag (proposed bit 7, "weights not settled"), and the settled
   state is readable (proposed `STATUS` bit 18). (Not yet stated.)
8. Interface, register map: writes to the shadow `h` table and the shadow base
   weight set are refused while a commit is armed or the weights are not
   settled. Every set of an older configuration has then left the solver and
   the corrector. (Not yet stated.)
9. Section 10.5: a stream of the base set "with the gains held" must read a
   correction buffer that the solver cannot write meanwhile: either the
   corrector keeps the buffer it took last until it takes the next, or the
   stream is requested from the solver as a refresh set, as in the model.
   (Not yet stated.)
10. Sections 10.5 and 11: the solver writes a buffer only while its request
    equals the synchronized acknowledge, so the corrector has taken the
    previous set, and the corrector takes a set only when it is not streaming.
    The reset rule of section 10.5 agrees with the model.
11. Section 11 and the interface document: the beamformer takes a set into use
    only when all 288 frames of one set number arrive in order with good CRCs,
    and discards a set that is cut. (The frame numbering is stated; the
    beamformer's rule is not.)
12. Section 13.2: a reset of the tx_link domain alone in the middle of a set
    must withdraw the corrector's report that the set was sent, or the board
    settles on weights that the beamformer discarded. (Not yet stated; the
    model merges the SDRAM and tx_link resets.)
13. Section 13.2: the model keeps the register file across a core reset and
    clears only the counters. Section 13.2 returns the configuration to its
    reset state. If it does, a core reset must count as a change of base set
    for section 10.4 (the solver skips until a set of the reset configuration
    is in use), and a settle report must name a set streamed after the reset,
    because the tag restarts at 0.

## 6 Testbench cases

Each counterexample maps to a top-level test. The expected outcome includes a
bit-exact match with the reference model wherever data is produced.

| Case                | Stimulus | Expected outcome |
|---------------------|----------|------------------|
| no-settle           | Beamformer model in use with tag 0; host loads shadow h and base set 1 and commits; clean links | Integrations opened before the set of tag 1 is in use plus the settle time are dumped with the "weights not settled" flag and not solved; every beam of the first solved integration was formed with tag 1 weights |
| settle-early        | As above, with the beam link 10 us behind the element links | First solved integration opens after the last frame plus the settle time; none of its beam frames carries old weights |
| no-refresh          | Commit while the integration that closes at the commit boundary has a CRC error on element link A in its last sample | A whole 288-frame set with the new base set leaves within the loop latency without any further good integration; settled status follows |
| host-early-load     | Host writes the shadow base set through the SDRAM window while a set of the old tag streams, and while a commit is armed | Writes refused; the streamed set is whole and uses the old base set |
| solver-reset-alone  | After one set (odd count), reset the solver domain (`CONTROL` bit 11) while idle, then after two sets while it writes a set | No weight frame leaves at either reset; the next stream is a whole set that matches the model |
| no-tmin             | `L` = 2,963; at a good boundary the correlation stream starts; 100 us later the sender restarts its count at `E + L + 5` | `event_abandoned`, anchor in the same bank, no swap; the solver's set matches the model; next swap at least `T_min` later |
| unframed-stream     | Core reset (`CONTROL` bit 15) 200 us after a good boundary, in the middle of the correlation stream | Partial set dropped; refresh set streamed; later sets update each element correctly (gains match the model element by element) |
| gains-in-place      | As above | Gains after the reset equal those before the cut set |
| aligner-stall       | After a core reset, element link A's first frame carries `n + 2^31` with a good CRC while the other links carry `n`, `n + 1`, ... | Both records dropped and charged; releases resume within a few frames |

## 7 Not covered

* One fault per run. Two faults in one run did not finish within five minutes
  (77.7 million states explored and 2.9 million still queued after 300 s,
  with the model before rule 3 took `T_min`), so
  combinations such as a restart during a domain reset are not explored.
* Rule 3's `T_min` is modeled by the restart epoch (section 1). At full size a
  small restart late in an integration can still pass `T_min`; the model
  abandons it instead.
* Two links instead of three, sending in the same tick, so the beam link lag
  is not modeled. The timer abandons an integration only during a link
  outage; late boundaries at other times end bad through the sample count.
* A correction applied in the middle of an integration (same configuration,
  newer corrections) is allowed: that is the loop itself. Only the base set and
  h table are tracked.
* Weight frames are not lost or corrupted on the weight link. The board cannot
  see such a loss, so the settle rule assumes an error-free weight link. A
  beamformer that drops a set would leave the board settled on weights that are
  not in use; closing this needs the weight tag in use to come back, for
  example in the beam link frames.
* `L`, reference beams, solver gain and the loop-disable path are not modeled
  separately; every commit is a new configuration tag.
* The dump path after the bank read, the SDRAM controller, refresh and host
  access to SDRAM are not modeled.
* The correlation stream is modeled as lasting less than the bound of
  section 4; the model does not measure it.

## 8 Runs during development

With link FIFOs of two records, the liveness property failed: after an element
link receiver reset the two FIFOs overflowed in turn, and every record was
dropped as behind or with bit 6, for ever. A short replay of the section 5 rules
in Python (not committed) showed the same cycle at two records with no lag and
none at three or more records, nor with the design's 5 and 6 records at lags
of 0 to 4 frames. The model uses three records. The design's margin after the
10 us lag is about two element frames, so the element link reset test should
be run with the full lag.

A second liveness property, "an integration fills with `L` good samples
again", left 9.3 million constraints for rumur's liveness pass, which proves
about 47,000 per second, and the run went past five minutes. It was dropped.

Rule 3 was first modeled with the condition of an earlier draft of section
8.1, a boundary only without a confirmed step since the previous release. The
draft changed to `T_min` during this work, and the model and the `no-tmin`
variant follow the present text. The counterexample of section 3.3 is the same
under both.

Early runs also failed on errors of the model itself, which were fixed in the
model: the settle event was taken before the beamformer had the whole set, and
tags modulo 3 did not map to alternating halves.

The first version of the aligner moved the expected number on by one after a
record dropped for its CRCs, lanes or lock and after an unconfirmed record,
and a record with bit 6 defined the expected number even while it was
undefined after a core reset. Section 5, `stream_aligner.v` and the Python
model then took the dropped record's own number plus one in every case and
left an undefined number undefined, and the model was changed to do the
same (section 12 records the later rule). A record that
fails its CRC then needs a sample number, and it may carry any of the six,
because the error can sit in the sample number words. The CRC fault became a
rule set over the six numbers, which adds 13 % to the states. The model still
passes and every variant fails with its stated error. The figures before and
after the change are compared below.

| Aligner after a drop                 | States     | Rules fired | Time  | Whole target  |
|--------------------------------------|------------|-------------|-------|---------------|
| Expected number plus one             | 11,843,803 | 51,951,311  | 129 s | 5 min 11 s    |
| Dropped record's own number plus one | 13,353,614 | 58,539,526  | 186 s | 7 min 39 s    |

The second row was run on a loaded machine, and the run before it on the same
source took 169 s and 6 min 47 s, so part of the longer time is load. The
model stays well inside the 300-s limit of the target and was not cut down.

## 9 Checks of the make target

`make model` fails when a check cannot run. Each failure path was provoked
once on a copy of `formal/` under `build/murphi/`, with the results below.

| Bad input                                         | Message from `make model` |
|---------------------------------------------------|---------------------------|
| `RUMUR=/nonexistent/rumur`                        | `error: /nonexistent/rumur not found` |
| Verifier killed by a signal (`TIMEOUT="-s KILL 1"`) | `error: ... crashed (exit 137)` |
| `TIMEOUT=3` on the message model                  | `error: ... ran past 3 s` |
| Lane model with `DUMP_WAIT` 11                    | `error: lane_pipeline failed (exit 1)`, with the assertion |
| Variant whose `sed` only edits a comment          | `error: broken variant lane_pipeline-harmless passes` |
| Variant whose `sed` matches nothing               | `error: cases/lane_pipeline-harmless.sed changes nothing` |
| Variant with a wrong `# expect:` text             | `error: lane_pipeline-harmless fails, but not with: some other error` |
| Variant without an `# expect:` line               | `error: cases/lane_pipeline-harmless.sed states no expected error` |
| No variant files                                  | `error: no broken variants in cases/` |

A variant run with two threads once stopped on a different assertion than
the one expected, because the first counterexample found depends on thread
timing. The variants now run on one thread.


## 10 Top-level tests

The cases of section 6 were restated under the rules of the specification,
section 10.4, as it now stands. No set is sent under tag 0, tag 0 counts as
settled 2^19 core cycles (4.19 ms) after a core reset, and the first set
after power-up is the refresh set of tag 1 that follows the testbench's own
commit. Until that set is in use the beamformer keeps its initial weights
(base set 0 uncorrected). At `L` = 300 the testbench's commit takes effect
where integration 4 opens, at about 4.47 ms, so integration 5 is the first
that can be solved, and every loop case below needs at least 2,460 slots.

Each case maps to a top-level scenario and to the check that asserts its
outcome, as listed below. Integrations are numbered from the anchor after
the power-up reset. Check items are those of the model's loop checker
(model description, section 7.1).

| Case               | Test                        | Expected outcome under the present rules | Asserted by | Result |
|--------------------|-----------------------------|------------------------------------------|-------------|--------|
| no-settle          | every loop case below       | Integrations opened before the refresh set of tag 1 is in use plus `WEIGHT_LATENCY` plus 16 samples carry bit 7 and are not solved; every beam of a solved integration was formed with a set of its own tag | `check_loop` d and f, `check_dump` bit 7 | d and f pass in all five loop scenarios |
| settle-early       | `murphi_settle_early`       | Integration 5, whose first two slots were formed with the initial weights, carries bit 7; integration 6 is the first solved | `check_loop` d and f | pass |
| no-refresh         | `murphi_no_refresh`         | Refresh set of tag 2 on base set 1 with no good integration since the commit; integration 7 settled and solved | `check_loop` b and d; arrival time not asserted | pass |
| host-early-load    | `murphi_host_early_load`    | `H_TABLE` writes refused (status 2) while the commit is armed and while the set of tag 1 streams; that set is whole, on base set 0 | set: `check_loop` b; status 2: `check_loop`'s host status check (added later) | pass, status 2 read from `host.log` |
| solver-reset-alone | `murphi_solver_reset_alone` | No weight frame at either reset; the next set is whole and is the model's solve from gains of 1 | `check_loop` b, c and g | pass, frames read from the weight log |
| no-tmin            | `murphi_no_tmin`            | The step abandons the open integration and anchors in the same bank; the closed bank is read whole; the next swap comes after `T_min` | `check_dump` and the dump list | pass; solver not covered |
| unframed-stream    | `murphi_core_reset_stream`  | Cut set dropped; no set under tag 0; after the host commits again, the refresh set of tag 1 and later solves match the model element by element | `check_loop` b and c | `check_loop` passes; run failed in section 10.2, passes on `d2a247c` (`sim-speed.md`) |
| gains-in-place     | `murphi_core_reset_stream`  | Gains after the refresh set equal those before the cut set | `check_loop` c | as above |
| aligner-stall      | `aligner_half_range`        | Both records dropped and charged (under the rule of section 11 the beam record is dropped first); releases resume within a few frames | `check_dump` | failed then, passes since the lead rule |

### 10.1 Placement

`murphi_settle_early` runs with the beam link 10 us behind the element links
and a `WEIGHT_LATENCY` of 46. The refresh set of tag 1 ended at 5,320.8 us
and came into use in slot 1505, two slots after integration 5 began (slot
1503). Integration 5 opened at about 5,485 us. A settle time without the
16-sample allowance would have ended at 5,476.1 us and let integration 5 be
solved with those two beams. With the allowance the weights settled at
5,530.1 us, integration 5 was dumped with status 0x81 and integration 6 was
the first solved, 967.5 us after settling.

In `murphi_no_refresh` the host writes `WEIGHT_SET` = 1 and commits at
5,749.9 us, after tag 1 has settled. The commit takes effect at the boundary
that closes integration 5. Element link A has a CRC error in slot 1799, the
last of integration 5, and in slot 1950, so integrations 5 and 6 are bad
(0xca). The refresh set of tag 2 on base set 1 was accepted at 7,337.1 us,
about 850 us after the boundary. Integration 7 opened 56.4 us after settling
and was solved on base set 1.

In `murphi_host_early_load` the host commits base set 1 at 6,588.0 us, after
integration 6 has opened, so the commit waits for the boundary that closes
it. Three writes of 64 `H_TABLE` words follow. The table below lists their
responses.

| Response at  | Commit armed | Tag in force settled | Set on the wire               | Status |
|--------------|--------------|----------------------|-------------------------------|--------|
| 6,990.9 us   | yes          | yes (tag 1)          | set 1, tag 1, 6,747 to 7,570 us | 2    |
| 7,532.9 us   | no           | no (tag 2)           | set 1, tag 1                  | 2      |
| 8,848.7 us   | no           | yes (tag 2)          | none                          | 0      |

Set 1 was accepted whole and matched the model's solve of integration 5 on
base set 0. Set 2 was the refresh of tag 2 on base set 1.

In `murphi_solver_reset_alone` the solver domain is reset for 20 us at
5,800.9 us, when one set has been accepted and the solver is idle, and at
8,642.6 us, when two have been accepted. The second reset comes 128 us after
integration 7 closed, between the trailer of its correlation stream (about
53 us after the close) and its handoff (about 257 us), while the solver
computes the set. The testbench has no probe of the correction buffer write,
so the phase of the solver at the reset is inferred from these figures. No
weight frame started between 5,310.7 and 6,747.0 us nor between 7,567.0
and 9,784.9 us. The solve of integration 7 was lost, and set 2, the solve of
integration 8 from gains of 1, matched the model. Integration 6 carries a
CRC error on element link B, so that no gain readback (about 400 us after
every accepted set) holds up the second reset's `CONTROL` write. In a first
placement without that error the write went out 405 us after its slot, and
the reset cut a set on the wire instead.

`murphi_no_tmin` is a scenario without a loop, because a loop case takes no
step events: the testbench's beamformer pairs every beam with the element
samples of its own slot. Thirty slots (101 us) after the boundary that
closes integration 1, every sender restarts its count at `E + 5` of
integration 2. The restart passes the sample window of rule 3 and fails
`T_min` (284 time samples at `L` = 300, 958.5 us), so integration 2 is
abandoned and not dumped, and integration 3 anchors at sample 1908. The
dump of integration 1 ran from 2.44 to 3.30 ms, across the restart, and
all 92 packets matched the model, so no swap came while the closed bank was
read. The next boundary came about 1.11 ms after the previous one. `T_min`
scales with `L`, so `L` = 2,963 adds nothing here. The solver's set across
such a restart cannot be checked at the top level until the testbench's
beamformer follows sample-number steps.

In `murphi_core_reset_stream` the core is reset at 7,528.9 us, about 27 us
after integration 6 closed and so about 21 us into its 47-us correlation
stream. Integration 6 was not dumped, and its solve never reached the
gains. Set 1, the solve of integration 5, was on the weight link during the
reset and was accepted at 7,569.8 us, because a core reset leaves the SDRAM
and weight link domains running. No weight frame followed under tag 0. At
11,879.2 us, after tag 0 had settled, the host writes `SOLVER_GAIN` and the
752 `H_TABLE` words and commits, since the core reset returned both to their
reset values. The refresh set of tag 1 (set 2, from 12,613.5 us) carried the
gains that set 1 left, and the solves of integrations 6 and 7 after the
reset matched the model element by element.

### 10.2 Runs

The scenarios were run with a copy of `tests/top/run.py` that reads a
private scenario list, on commit `0a9dadb` exported with `git archive` so
that no uncommitted source entered the build, plus the new scenario files, with five simulations at a time on a shared machine
(load average 16 to 17 on 15 cores). The build of `L300_X0_Y1` and the
stimulus took 414 s. The results are listed below.

| Scenario                    | Slots | Simulation | `check_dump`   | `check_loop`   | Verdict |
|-----------------------------|-------|------------|----------------|----------------|---------|
| `murphi_settle_early`       | 2,480 | 581 s      | 736 passed     | 2,503 passed   | pass    |
| `murphi_no_refresh`         | 2,500 | 585 s      | 736 passed     | 2,519 passed   | pass    |
| `murphi_host_early_load`    | 2,460 | 579 s      | 736 passed     | 2,480 passed   | pass    |
| `murphi_solver_reset_alone` | 3,060 | 675 s      | 920 passed     | 3,089 passed   | pass    |
| `murphi_core_reset_stream`  | 4,560 | 920 s      | 1,287 passed, 1 failed | 4,593 passed | fail |
| `murphi_no_tmin`            | 950   | 477 s      | 276 passed     |                | pass    |
| `aligner_half_range`        | 770   | 239 s      | no dump packet |                | fail    |

`murphi_core_reset_stream` fails twice, both times outside the design. The
testbench stops with `4 sets reported sent, 5 accepted by the receiver`,
because the core reset clears `COUNT_SETS_SENT` while the weight receiver
counts from power-up. The checks were then run by hand on the run folder,
and `check_dump` failed one frame with `IP identification 0 after 551`: the
formatter restarts the identification after a core reset, and the checker
excuses the restart only when a dump's window meets the reset. An earlier
run with the reset 20 us sooner, about 1 us into the stream, built from
the working tree of that time, passed both checks and failed the testbench
the same way. `aligner_half_range` fails as
before: after the core reset the aligner releases no sample.

A fault planted with `--plant-fault` in the `murphi_no_refresh` dump failed
`check_dump` (`1 words differ`), and the dump list failed the same run when
it was told to expect integration 7 absent. With the two refused writes of
`murphi_host_early_load` rewritten as status 0 in `host.log`, both checkers
still passed: no check asserts the refusal. Nor does any check fail a run
whose refresh set never comes, because the checkers then predict bit 7 on
every later integration and find it.

## 11 Lead rule of the aligner

### 11.1 Rule as modeled

The aligner of the model now follows rule 4 of the specification, section 5,
as `stream_aligner.v` builds it. A sample number is behind another when the
distance lies between 1 and one less than half the range, for the aligner and
for integration control alike. The first oldest record in link order that is
behind the other is chosen, and the beam record is chosen when the two are
exactly half the range apart. The chosen record is dropped and charged to its
own sample number. When the last `R` records taken from its link were all
dropped as chosen records and the other record leads it by more than `B`, the
first record in link order that leads the other by more than `B` is dropped
instead and charged to its own sample number. A lead of more than `B` is a
distance from `B + 1` up to half the range, so half the range is a lead in
both directions.

Each link keeps a run count, as the RTL does. A record dropped as chosen adds
one, up to `R`. Any other record taken from the link clears it: a release, a
drop under rule 1 or 2, or a drop as the leading record. A core reset clears
the count, and a flush of the link FIFO leaves it as it is. This rule replaces
the one of section 3.5 and of rule 1 in section 5, under which both records
half the range apart were dropped.

The constants of the rule are scaled as listed below.

| Constant            | Model | Design | Meaning |
|---------------------|-------|--------|---------|
| `LEAD_LIMIT` (`B`)  | 2     | 9      | Largest limit below half of `SAMPLES`. It equals `RECORDS - 1`, the most that a stale record trails without a discarded frame, because the model has no beam lag. |
| `BEHIND_RUN` (`R`)  | 3     | 6      | Depth of a link FIFO (`RECORDS`) |
| `HALF_RANGE_CHOICE` | true  |        | Rule 4 chooses the beam record when neither record is behind |

### 11.2 Results

`make -C formal BUILD=../build/murphi-lead model` gave the figures below,
with the state counts of section 2 for comparison. The model passed and every
variant failed with its stated error. The state grew from 223 to 229 bits. The
whole target took 6 min 25 s on 15 cores at a load average of 4 to 10, and a
first run of the model alone, beside a one-thread scratch run, took 174 s. The
lane pipeline figures did not change.

| Run                            | States, section 2 | States     | Rules fired | Time  | Verdict           |
|--------------------------------|-------------------|------------|-------------|-------|-------------------|
| `messages`                     | 13,353,614        | 14,931,496 | 65,047,401  | 162 s | no error          |
| `messages-aligner-stall`       | 36                | 36         | 63          | 0 s   | fails as expected |
| `messages-gains-in-place`      | 284,633           | 288,636    | 818,072     | 4 s   | fails as expected |
| `messages-host-early-load`     | 37,598            | 37,868     | 102,743     | 1 s   | fails as expected |
| `messages-no-refresh`          | 1,212,284         | 1,351,438  | 5,858,869   | 29 s  | fails as expected |
| `messages-no-settle`           | 10,829            | 10,971     | 22,855      | 0 s   | fails as expected |
| `messages-no-tmin`             | 87,170            | 87,984     | 226,636     | 1 s   | fails as expected |
| `messages-settle-early`        | 86,298            | 86,936     | 219,048     | 1 s   | fails as expected |
| `messages-solver-reset-alone`  | 4,258             | 4,285      | 8,547       | 0 s   | fails as expected |
| `messages-unframed-stream`     | 196,288           | 198,703    | 547,598     | 2 s   | fails as expected |

Records half the range apart no longer stop the aligner, so the
`aligner-stall` variant now clears `HALF_RANGE_CHOICE`, which is rule 4
without the beam choice. Its trace is the one of section 3.5: the element
link's first frame after power-up carries a number half the range from the
beam link's under a good CRC, both records are believed, and the third
aligner step finds neither behind the other. Error: `aligner holds two records
neither of which is behind the other`.

### 11.3 Reach of the lead exception

At the model's constants the lead exception never fires. A scratch copy of the
model with `cover` statements in the aligner step was run on one thread, with
the counts below.

| Cover                                         | `B` = 2, `R` = 3 | `B` = 1, `R` = 1 | `B` = 0, `R` = 2 |
|-----------------------------------------------|------------------|------------------|------------------|
| Beam record chosen half the range apart       | 294,850          | 150,629          | 150,629          |
| Record dropped as chosen with a full run      | 0                | 499,147          | 0                |
| Record dropped as leading                     | 0                | 294,829          | 435,815          |
| Other errors                                  | none             | none             | none             |

With one fault per run the leading record stays while the trailing link drops,
and every drop brings the trailing record one number closer. A lead is at most
half the range (3), so after `R` drops no lead of more than `B` is left. The
exception is reached only when `B + R` is at most 2, and for the limits above
that takes `SAMPLES` of at least 12. The two scratch runs with short limits
break the derivation of section 5 of the specification and still found no
error, because a good record dropped as leading only marks an integration bad,
which the model's checks allow.

The sender restart steps both links at once and the corrupted header is a
single record, so no link is stepped ahead of the other for good. The liveness
property needed no exclusion, and none was made.

### 11.4 Not covered

* The lead exception at the model's constants, as shown above. The run count
  and the choice of the leading record are modeled, but the model never takes
  that path, and the argument that a stale link ends its run with bit 6 is not
  checked.
* No property tells a good record dropped as leading from a wrong one, so a
  variant with a run limit below the FIFO depth or a lead limit below the
  stale gap would pass. No such variant was added.
* With two links the choice among three records, the first record that
  differs from another when none is behind, reduces to the beam record.

## 12 Rules 1, 2 and 5 of the aligner

### 12.1 Rules as modeled

The aligner of the model follows section 5 of the specification as it stands
at `3456a79`. Rule 1 drops a bad record as soon as it is the oldest record of
its link, beam link first, whether or not the other link holds a record. The
record is charged to the expected number, which moves on by one. A record with
bit 6 is charged to its own number as well, and the expected number follows
that number instead. An expected number that is undefined after a core reset
stays undefined. A record dropped under rule 2 as unconfirmed also moves the
expected number on by one, and a release or a drop under rule 4 or 5 sets it
from the record's own number.

A good record whose number differs from the expected one is a jump. It is
believed at once when the other link's oldest record carries the same number
and is a jump as well, confirmed or not. Otherwise it is believed when the
next record of its link is good and one higher, and dropped as unconfirmed
when it is not. A believed jump loads the expected number, as in
`stream_aligner.v`, and a flag per link marks the oldest record as a confirmed
jump until the record is taken or the link FIFO is flushed.

Rule 5 is asked while the aligner waits, which is when a link FIFO is empty
and when rule 2 waits for the record after a jump. A link is current when its
oldest record is good and carries the expected number, which a believed jump
does. A link that is not current stands at its expected number while it holds
no record and at the record's own number while its oldest record is a jump
back. Otherwise it stands at its expected number plus one. A jump of exactly
half the range counts as a jump forward. A bad record is never the oldest
record here, because rule 1 has already dropped it. A current record that is behind the
floor by 1 to `B` is dropped as a chosen record of rule 4, charged to its own
number and counted in its link's run. Rule 5 waits while either expected
number is undefined. With two links only one record can be current, so the
choice in link order and the lead exception among the current records both
reduce to that record.

The element frame that fails its CRC still carries any of the six numbers,
although no rule reads the header of a bad record. The state grew from 229
bits (section 11.2) to 233.

### 12.2 Results

`make -C formal model` on `3456a79` with these changes gave the figures below
(rumur v2025.02.02, two threads for the models and one for each variant). The
model passed and every variant failed with its stated error. The liveness
pass proved all 946,054 constraints left open after the search. The whole
target took 5 min 18 s on 15 cores at a load average of 4.5 when it started,
with 181 s in the message model.

| Run                            | States, section 11.2 | States     | Rules fired | Time  | Verdict           |
|--------------------------------|----------------------|------------|-------------|-------|-------------------|
| `messages`                     | 14,931,496           | 12,773,045 | 56,149,961  | 181 s | no error          |
| `lane_pipeline`                |                      | 451,045    | 1,076,499   | 8 s   | no error          |
| `lane_pipeline-bank-at-write`  |                      | 3,871      | 7,831       | 0 s   | fails as expected |
| `lane_pipeline-dump-early`     |                      | 8,649      | 18,355      | 0 s   | fails as expected |
| `lane_pipeline-first-at-write` |                      | 15,027     | 30,644      | 0 s   | fails as expected |
| `lane_pipeline-late-write`     |                      | 15,273     | 30,092      | 0 s   | fails as expected |
| `lane_pipeline-short-period`   |                      | 52         | 89          | 0 s   | fails as expected |
| `messages-aligner-stall`       | 36                   | 36         | 63          | 0 s   | fails as expected |
| `messages-gains-in-place`      | 288,636              | 244,241    | 707,733     | 3 s   | fails as expected |
| `messages-host-early-load`     | 37,868               | 32,151     | 90,238      | 0 s   | fails as expected |
| `messages-no-refresh`          | 1,351,438            | 1,169,375  | 5,102,334   | 27 s  | fails as expected |
| `messages-no-settle`           | 10,971               | 9,491      | 20,490      | 1 s   | fails as expected |
| `messages-no-tmin`             | 87,984               | 59,229     | 154,227     | 1 s   | fails as expected |
| `messages-settle-early`        | 86,936               | 70,898     | 183,939     | 1 s   | fails as expected |
| `messages-solver-reset-alone`  | 4,285                | 3,616      | 7,547       | 0 s   | fails as expected |
| `messages-unframed-stream`     | 198,703              | 167,719    | 473,220     | 3 s   | fails as expected |

The lane pipeline figures are those of the lane pipeline run record. The
message model has 14 % fewer states. The cause was not isolated, but a bad
record now leaves on arrival instead of waiting in its FIFO for a record on
the other link.

Two scratch copies of the model with `cover` statements (not committed) show
which of the new paths the search takes. The first adds only the covers and
explores the same 12,773,045 states. The second also lets the corrupted
header carry any of the five wrong numbers, which gives 13,551,626 states,
and adds covers in the tick rule, where the aligner waits.
Both found no error other than the covers that were not hit. Their liveness
pass did not run, because rumur counts a cover that is not hit as an error.
The counts are listed below.

| Cover                                                       | Model      | Any wrong header |
|-------------------------------------------------------------|------------|------------------|
| Rule 1 drop while the other link FIFO is empty              | 137,004    | 137,004          |
| Beam jump believed on an element jump                       | 353,050    | 353,050          |
| Element jump believed on a confirmed beam jump              | 353,050    | 353,050          |
| Beam jump believed on a confirmed element jump              | not hit    | not hit          |
| Beam jump confirmed by its next record                      | not hit    | not hit          |
| Element jump confirmed by its next record                   | 1,051,197  | 1,051,243        |
| Jump dropped as unconfirmed                                 | 70,610     | 356,226          |
| Rule 5 drop, other link FIFO empty                          | 479,738    | 479,738          |
| Rule 5 drop of a beam record, element jump forward          | 820,531    | 961,752          |
| Rule 5 drop of an element record, beam jump forward         | not hit    | not hit          |
| Rule 5 drop at a jump back                                  | not hit    | not hit          |
| Rule 5 wait at an element jump back                         | no cover   | 442,474          |
| Lead exception of rule 4                                    | not hit    | not hit          |

The sender restart steps both links in the same tick, so every beam jump is
believed on the element jump. An element jump back arises only from a wrong
header. In every state where rule 5 waits at one, the beam record is behind
the element link's expected number plus one by 1 to `B`, so a floor of the
expected number plus one would have dropped it. It is never behind the jump's
own number by 1 to `B`, so no rule 5 drop at a jump back is reached.

### 12.3 Not covered

* The floor of a jump back is reached only in the second scratch copy. No
  property of the model is expected to tell it from the floor of the
  expected number plus one, because a record dropped too early or too late
  only marks an integration bad, which the properties allow. No variant with
  the old floor was run. The committed model keeps the corrupted header at
  half the range only.
* No broken variant was added for rule 1 on arrival, for a jump believed on
  the other link's jump or for the floors. The model of section 11.2, which
  had none of them, passed, so such a variant is not expected to fail. None
  was run.
* A beam jump confirmed by its own next record or by an element jump that was
  confirmed first, a rule 5 drop of an element record at a beam jump and the
  lead exception are not reached with one fault per run. The lead exception under rule 5
  needs three links.
* `stream_aligner.v` clears its `jumped` bit only when the record is taken,
  not at a flush of the link FIFO. After a flush the link's next record then
  counts as a jump even when it carries the expected number, and another
  link's jump to that number is believed at once. The model clears the flag
  at a flush, as section 5 reads. This was read in the code and not
  simulated.

## 13 Run on 2faff79

`make model` was run again on this machine on `2faff79`, where the element
FIFOs deepen and the aligner takes `B` = 13 and `R` = 10; the Murphi files
did not change. Both models passed and every broken variant failed, as
before.

```
messages                           12773045   56149961   189 s  no error
lane_pipeline                        451045    1076499     9 s  no error
```

The message model keeps its scaled limits (lead limit 2, run limit 3 on
sample numbers modulo 6) and takes a record as read once it is complete, so
the rule-5 wait for an unread record and the new limits are not in it.
