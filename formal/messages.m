-- ============================================================================
-- messages.m  Message protocol from link FIFOs to the weight stream
-- ============================================================================

-- The beam link stands for the links that never fail, and the element link
-- for the one that can. Weight and configuration tags on records, banks and
-- messages are ghost values that only the checks read.

-- ----------------------------------------------------------------------------
-- Sizes and protocol choices
-- ----------------------------------------------------------------------------

const
  SAMPLES           : 6;
  LENGTH            : 2;
  RECORDS           : 3;
  TAGS              : 4;
  ELEMENTS          : 2;
  FRAMES            : 2;
  STREAM_DEPTH      : 1;
  FAULTS            : 1;

  -- Lead limit B and run limit R of rule 4. R is the depth of a link FIFO,
  -- as in the design. B is the largest limit below half the range. It is
  -- also the most that a stale oldest record can trail without a discarded
  -- frame, because both links send in the same tick.
  LEAD_LIMIT        : 2;
  BEHIND_RUN        : RECORDS;

  HALF_RANGE_CHOICE : true;
  CHECK_TIME        : true;
  SETTLE_WEIGHTS    : true;
  REFRESH_ON_COMMIT : true;
  PAIRED_RESET      : true;
  FRAMED_STREAM     : true;
  GAINS_AT_TRAILER  : true;
  POWER_UP_WEIGHTS  : TAGS;

  IN_FORCE          : 0;
  NO_WEIGHTS        : TAGS;
  MIXED_WEIGHTS     : TAGS + 1;

type
  sample_t   : 0..SAMPLES - 1;
  tag_t      : 0..TAGS - 1;
  weights_t  : 0..TAGS + 1;
  element_t  : 0..ELEMENTS - 1;
  frame_t    : 0..FRAMES - 1;
  half_t     : 0..1;
  offset_t   : 0..LENGTH - 1;
  count_t    : 0..LENGTH + 1;
  link_t     : enum { BEAM, ELEMENT };
  status_t   : enum { REC_GOOD, REC_CRC, REC_OVERFLOW };

  record_t : record
    sample  : sample_t;
    status  : status_t;
    weights : weights_t;
    epoch   : 0..1;
  end;

  fifo_t : record
    count : 0..RECORDS;
    entry : array [0..RECORDS - 1] of record_t;
  end;

  plan_t : enum {
    AL_WAIT, AL_STALL,
    AL_DROP_BEAM, AL_DROP_ELEMENT,
    AL_BELIEVE_BEAM, AL_BELIEVE_ELEMENT,
    AL_CONFIRM_BEAM, AL_CONFIRM_ELEMENT,
    AL_REJECT_BEAM, AL_REJECT_ELEMENT,
    AL_BEHIND_BEAM, AL_BEHIND_ELEMENT,
    AL_LEAD_BEAM, AL_LEAD_ELEMENT,
    AL_EARLY_BEAM, AL_EARLY_ELEMENT,
    AL_RELEASE
  };

  kind_t : enum { MSG_HEADER, MSG_ELEMENT, MSG_TRAILER, MSG_REFRESH };

  message_t : record
    kind     : kind_t;
    tag      : tag_t;
    element  : element_t;
    solvable : boolean;
    weights  : weights_t;
  end;

  stream_t : record
    count : 0..STREAM_DEPTH;
    entry : array [0..STREAM_DEPTH - 1] of message_t;
  end;

  streamer_state_t : enum { ST_IDLE, ST_HEADER, ST_ELEMENTS, ST_TRAILER };

  streamer_t : record
    state    : streamer_state_t;
    bank     : half_t;
    tag      : tag_t;
    element  : element_t;
    solvable : boolean;
    weights  : weights_t;
  end;

  solver_state_t : enum { SV_IDLE, SV_RECEIVING, SV_WRITING };

  solver_t : record
    state   : solver_state_t;
    tag     : tag_t;
    index   : 0..ELEMENTS;
    written : 0..ELEMENTS;
    touched : boolean;
  end;

  half_state_t : enum { HALF_EMPTY, HALF_PARTIAL, HALF_COMPLETE };

  correction_t : record
    state : half_state_t;
    tag   : tag_t;
  end;

  corrector_t : record
    streaming : boolean;
    half      : half_t;
    frame     : frame_t;
    tag       : tag_t;
  end;

  host_t : enum { HOST_IDLE, HOST_LOADING, HOST_LOADED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- sender and links
  epoch          : 0..1;
  element_locked : boolean;
  overflowed     : array [link_t] of boolean;
  fifo           : array [link_t] of fifo_t;
  faults         : 0..FAULTS;

  -- stream aligner
  expected       : array [link_t] of sample_t;
  jumped         : array [link_t] of boolean;
  run            : array [link_t] of 0..BEHIND_RUN;

  -- integration control and banks
  anchored       : boolean;
  first_sample   : sample_t;
  last_release   : sample_t;
  open_epoch     : 0..1;
  released       : count_t;
  active_bank    : half_t;
  marked         : boolean;
  next_marked    : boolean;
  after_reset    : boolean;
  reset_mark     : boolean;
  open_tag       : tag_t;
  solvable       : boolean;
  settled        : boolean;
  refresh_pending: boolean;
  bank_weights   : array [half_t] of weights_t;
  seen           : array [offset_t] of boolean;
  exact          : boolean;

  -- dump formatter
  dump_active    : boolean;

  -- configuration
  armed          : boolean;
  host           : host_t;
  config_half    : array [half_t] of tag_t;

  -- correlation stream and solver
  streamer       : streamer_t;
  stream         : stream_t;
  solver         : solver_t;

  -- correction buffer
  correction     : array [half_t] of correction_t;
  req            : boolean;
  req_seen       : boolean;
  ack            : boolean;
  ack_seen       : boolean;
  write_half     : half_t;
  take_half      : half_t;

  -- weight corrector, weight link, beamformer
  corrector      : corrector_t;
  sent_event     : boolean;
  sent_tag       : tag_t;
  bf_next        : 0..FRAMES;
  bf_tag         : tag_t;
  bf_in_use      : weights_t;

-- ----------------------------------------------------------------------------
-- Sample and tag arithmetic
-- ----------------------------------------------------------------------------

function plus(a: sample_t; n: 0..SAMPLES): sample_t;
begin
  return (a + n) % SAMPLES;
end;

function distance(a: sample_t; b: sample_t): sample_t;
begin
  return (b + SAMPLES - a) % SAMPLES;
end;

function behind(a: sample_t; b: sample_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= SAMPLES / 2 - 1;
end;

-- Exactly half the range is a lead in both directions
function leads(a: sample_t; b: sample_t): boolean;
begin
  return distance(b, a) > LEAD_LIMIT & distance(b, a) <= SAMPLES / 2;
end;

function near_behind(a: sample_t; b: sample_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= LEAD_LIMIT;
end;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure fifo_push(l: link_t; r: record_t);
begin
  fifo[l].entry[fifo[l].count] := r;
  fifo[l].count := fifo[l].count + 1;
end;

-- A confirmed jump belongs to the oldest record and leaves with it
procedure fifo_pop(l: link_t);
begin
  for i := 0 to RECORDS - 2 do
    fifo[l].entry[i] := fifo[l].entry[i + 1];
  end;
  fifo[l].count := fifo[l].count - 1;
  undefine fifo[l].entry[RECORDS - 1];
  jumped[l] := false;
end;

procedure fifo_flush(l: link_t);
begin
  undefine fifo[l].entry;
  fifo[l].count := 0;
  jumped[l] := false;
end;

procedure stream_push(m: message_t);
begin
  stream.entry[stream.count] := m;
  stream.count := stream.count + 1;
end;

procedure stream_pop();
var i: 0..STREAM_DEPTH;
begin
  i := 0;
  while i + 1 < STREAM_DEPTH do
    stream.entry[i] := stream.entry[i + 1];
    i := i + 1;
  end;
  stream.count := stream.count - 1;
  undefine stream.entry[STREAM_DEPTH - 1];
end;

procedure stream_flush();
begin
  undefine stream.entry;
  stream.count := 0;
end;

-- ----------------------------------------------------------------------------
-- Idle agents
-- ----------------------------------------------------------------------------

procedure streamer_idle();
begin
  undefine streamer;
  streamer.state := ST_IDLE;
end;

procedure solver_idle();
begin
  undefine solver;
  solver.state := SV_IDLE;
end;

procedure corrector_idle();
begin
  undefine corrector;
  corrector.streaming := false;
end;

-- ----------------------------------------------------------------------------
-- Integration control
-- ----------------------------------------------------------------------------

function end_sample(): sample_t;
begin
  return plus(first_sample, LENGTH);
end;

function bank_read(b: half_t): boolean;
begin
  return (dump_active & b != active_bank)
         | (streamer.state != ST_IDLE & streamer.bank = b);
end;

-- Tags are kept relative to the configuration in force, which is always
-- IN_FORCE and reads its h table and base weights from half 0.
procedure shift_tag(var t: tag_t);
begin
  if !isundefined(t) then
    t := (t + TAGS - 1) % TAGS;
  end;
end;

procedure shift_weights(var w: weights_t);
begin
  if !isundefined(w) then
    if w < TAGS then
      w := (w + TAGS - 1) % TAGS;
    end;
  end;
end;

procedure apply_config();
var spare: tag_t;
begin
  if armed then
    armed := false;
    settled := false;
    for l: link_t do
      for i := 0 to RECORDS - 1 do
        shift_weights(fifo[l].entry[i].weights);
      end;
    end;
    shift_tag(open_tag);
    for h: half_t do
      shift_weights(bank_weights[h]);
      shift_tag(correction[h].tag);
    end;
    shift_tag(streamer.tag);
    shift_weights(streamer.weights);
    for i := 0 to STREAM_DEPTH - 1 do
      shift_tag(stream.entry[i].tag);
      shift_weights(stream.entry[i].weights);
    end;
    shift_tag(solver.tag);
    shift_tag(corrector.tag);
    shift_tag(sent_tag);
    shift_tag(bf_tag);
    shift_weights(bf_in_use);
    spare := config_half[0];
    config_half[0] := config_half[1];
    config_half[1] := spare;
    shift_tag(config_half[0]);
    shift_tag(config_half[1]);
  end;
end;

-- First vectors write the bank, so whatever it held before is gone.
procedure open_integration(s: sample_t; w: weights_t);
begin
  assert !bank_read(active_bank) "lanes write a bank that is being read";
  released := 1;
  open_tag := IN_FORCE;
  solvable := settled;
  for k: offset_t do
    seen[k] := false;
  end;
  seen[distance(first_sample, s)] := true;
  exact := true;
  bank_weights[active_bank] := w;
  if REFRESH_ON_COMMIT & !settled then
    refresh_pending := true;
  end;
end;

procedure anchor(s: sample_t; e: 0..1; w: weights_t);
var weights: weights_t;
begin
  weights := w;
  if armed then
    shift_weights(weights);
  end;
  apply_config();
  anchored := true;
  first_sample := s;
  last_release := s;
  open_epoch := e;
  marked := false;
  next_marked := false;
  reset_mark := after_reset;
  after_reset := false;
  open_integration(s, weights);
end;

procedure accumulate(s: sample_t; w: weights_t);
var k: sample_t;
begin
  assert !bank_read(active_bank) "lanes write a bank that is being read";
  last_release := s;
  k := distance(first_sample, s);
  if k < LENGTH then
    if seen[k] then
      exact := false;
    end;
    seen[k] := true;
  else
    exact := false;
  end;
  if released < LENGTH + 1 then
    released := released + 1;
  end;
  if bank_weights[active_bank] != w then
    bank_weights[active_bank] := MIXED_WEIGHTS;
  end;
end;

procedure boundary(s: sample_t; e: 0..1; w: weights_t);
var
  good        : boolean;
  weights     : weights_t;
  closed_tag  : tag_t;
  closed_bank : half_t;
  was_solvable: boolean;
begin
  good := released = LENGTH & !marked & !reset_mark;
  if good then
    for k: offset_t do
      assert seen[k] "good integration misses a sample";
    end;
    assert exact "good integration holds a sample twice or from outside";
  end;
  closed_tag := open_tag;
  closed_bank := active_bank;
  was_solvable := solvable;

  -- swap, cutting a dump that still reads the other bank
  dump_active := false;
  weights := w;
  if armed then
    shift_tag(closed_tag);
    shift_weights(weights);
  end;
  apply_config();
  active_bank := 1 - active_bank;
  first_sample := end_sample();
  last_release := s;
  open_epoch := e;
  marked := next_marked;
  next_marked := false;
  reset_mark := false;
  open_integration(s, weights);

  -- dump and solver hand-off of the closed bank
  dump_active := true;
  if good & closed_tag = IN_FORCE & (was_solvable | !SETTLE_WEIGHTS) then
    assert streamer.state = ST_IDLE "correlation stream still busy at a boundary";
    streamer.state := FRAMED_STREAM ? ST_HEADER : ST_ELEMENTS;
    streamer.bank := closed_bank;
    streamer.tag := closed_tag;
    streamer.element := 0;
    streamer.solvable := was_solvable;
    streamer.weights := bank_weights[closed_bank];
  end;
  undefine bank_weights[closed_bank];
end;

-- Rule 3 asks for at least T_min since the open integration started. The
-- allowance in T_min covers FIFO residency, lag and drift, so at full size
-- the check fails only when the sample count moved without the time: after
-- a restart of the sender's count. Records carry the sender's restart epoch,
-- and the check compares it with the epoch of the release that opened the
-- integration.
function time_check(e: 0..1): boolean;
begin
  return !CHECK_TIME | e = open_epoch;
end;

function rule_2(s: sample_t): boolean;
begin
  return behind(last_release, s) & behind(s, end_sample());
end;

function rule_3(s: sample_t; e: 0..1): boolean;
begin
  return distance(end_sample(), s) < LENGTH & time_check(e);
end;

procedure release(s: sample_t; e: 0..1; w: weights_t);
begin
  if !anchored then
    anchor(s, e, w);
  elsif rule_2(s) then
    accumulate(s, w);
  elsif rule_3(s, e) then
    boundary(s, e, w);
  else
    anchor(s, e, w);
  end;
end;

procedure charge(s: sample_t);
begin
  if anchored then
    if distance(first_sample, s) < LENGTH then
      marked := true;
    elsif distance(end_sample(), s) < LENGTH then
      next_marked := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Stream aligner
-- ----------------------------------------------------------------------------

function bad_head(l: link_t): boolean;
begin
  if fifo[l].count = 0 then
    return false;
  end;
  return fifo[l].entry[0].status != REC_GOOD;
end;

function current(l: link_t): boolean;
begin
  if fifo[l].count = 0 then
    return false;
  end;
  return fifo[l].entry[0].status = REC_GOOD
         & fifo[l].entry[0].sample = expected[l];
end;

-- jump confirmed by its next record
function confirmed(l: link_t): boolean;
begin
  return fifo[l].entry[1].status = REC_GOOD
         & fifo[l].entry[1].sample = plus(fifo[l].entry[0].sample, 1);
end;

-- jump matched by the other link's jump, confirmed or not
function matched(l: link_t; other: link_t): boolean;
begin
  return fifo[other].entry[0].sample = fifo[l].entry[0].sample
         & (fifo[other].entry[0].sample != expected[other] | jumped[other]);
end;

-- A waiting link cannot supply a number below its floor. A jump back may
-- still be confirmed, so it stands at its own number.
function link_floor(l: link_t): sample_t;
begin
  if fifo[l].count = 0 then
    return expected[l];
  end;
  if fifo[l].entry[0].status = REC_GOOD
     & behind(fifo[l].entry[0].sample, expected[l]) then
    return fifo[l].entry[0].sample;
  end;
  return plus(expected[l], 1);
end;

-- Rule 5 is asked only while the aligner waits, so a link that is not current
-- is waiting. With two links the chosen record is the only current one, and
-- the lead exception of rule 4 never applies here.
function early_plan(): plan_t;
begin
  if isundefined(expected[BEAM]) | isundefined(expected[ELEMENT]) then
    return AL_WAIT;
  end;
  if current(BEAM) & !current(ELEMENT) then
    if near_behind(fifo[BEAM].entry[0].sample, link_floor(ELEMENT)) then
      return AL_EARLY_BEAM;
    end;
  elsif current(ELEMENT) & !current(BEAM) then
    if near_behind(fifo[ELEMENT].entry[0].sample, link_floor(BEAM)) then
      return AL_EARLY_ELEMENT;
    end;
  end;
  return AL_WAIT;
end;

function aligner_plan(): plan_t;
var
  b, e   : sample_t;
  chosen : link_t;
  trails : boolean;
begin
  -- rule 1, on arrival
  if bad_head(BEAM) then
    return AL_DROP_BEAM;
  end;
  if bad_head(ELEMENT) then
    return AL_DROP_ELEMENT;
  end;
  if fifo[BEAM].count = 0 | fifo[ELEMENT].count = 0 then
    return early_plan();
  end;

  -- rule 2, and the first record after a core reset
  if isundefined(expected[BEAM]) then
    return AL_BELIEVE_BEAM;
  end;
  if isundefined(expected[ELEMENT]) then
    return AL_BELIEVE_ELEMENT;
  end;
  if fifo[BEAM].entry[0].sample != expected[BEAM] then
    if matched(BEAM, ELEMENT) then
      return AL_CONFIRM_BEAM;
    end;
    if fifo[BEAM].count < 2 then
      return early_plan();
    end;
    return confirmed(BEAM) ? AL_CONFIRM_BEAM : AL_REJECT_BEAM;
  end;
  if fifo[ELEMENT].entry[0].sample != expected[ELEMENT] then
    if matched(ELEMENT, BEAM) then
      return AL_CONFIRM_ELEMENT;
    end;
    if fifo[ELEMENT].count < 2 then
      return early_plan();
    end;
    return confirmed(ELEMENT) ? AL_CONFIRM_ELEMENT : AL_REJECT_ELEMENT;
  end;

  -- rules 3 and 4
  b := fifo[BEAM].entry[0].sample;
  e := fifo[ELEMENT].entry[0].sample;
  if b = e then
    return AL_RELEASE;
  end;
  if behind(b, e) then
    chosen := BEAM;
    trails := leads(e, b);
  elsif behind(e, b) then
    chosen := ELEMENT;
    trails := leads(b, e);
  elsif HALF_RANGE_CHOICE then
    chosen := BEAM;
    trails := leads(e, b);
  else
    return AL_STALL;
  end;

  -- lead exception, first leading record in link order
  if run[chosen] = BEHIND_RUN & trails then
    return leads(b, e) ? AL_LEAD_BEAM : AL_LEAD_ELEMENT;
  end;
  return chosen = BEAM ? AL_BEHIND_BEAM : AL_BEHIND_ELEMENT;
end;

-- The header of a record dropped under rule 1 or 2 is not believed, so the
-- expected number moves on by one. A record with bit 6 follows discarded
-- frames and sets it from its own header instead. An expected number that is
-- undefined stays so, and the next good record is believed.
procedure drop_bad(l: link_t);
var r: record_t;
begin
  r := fifo[l].entry[0];
  if !isundefined(expected[l]) then
    charge(expected[l]);
    if r.status = REC_OVERFLOW then
      expected[l] := plus(r.sample, 1);
    else
      expected[l] := plus(expected[l], 1);
    end;
  end;
  if r.status = REC_OVERFLOW then
    charge(r.sample);
  end;
  run[l] := 0;
  fifo_pop(l);
end;

procedure reject(l: link_t);
begin
  charge(expected[l]);
  expected[l] := plus(expected[l], 1);
  run[l] := 0;
  fifo_pop(l);
end;

-- Drops under rules 4 and 5 follow the record's own header and count in the
-- same run. A link FIFO flush leaves the run as it is, as in stream_aligner.v.
-- A leader's drop restarts its own run and that of the chosen link, which with
-- two links are both runs.
procedure drop_chosen(l: link_t; leading: boolean);
begin
  charge(fifo[l].entry[0].sample);
  expected[l] := plus(fifo[l].entry[0].sample, 1);
  if leading then
    run[BEAM] := 0;
    run[ELEMENT] := 0;
  elsif run[l] < BEHIND_RUN then
    run[l] := run[l] + 1;
  end;
  fifo_pop(l);
end;

-- A boundary that passes rule 3 comes at least T_min after the previous
-- swap, far longer than the correlation stream, so it waits here until the
-- stream has ended.
function timed_boundary(): boolean;
var s: sample_t;
begin
  s := fifo[BEAM].entry[0].sample;
  return anchored & !rule_2(s) & distance(end_sample(), s) < LENGTH
         & fifo[BEAM].entry[0].epoch = open_epoch;
end;

procedure aligner_step();
var
  s : sample_t;
  e : 0..1;
  w : weights_t;
begin
  switch aligner_plan()
  case AL_DROP_BEAM:       drop_bad(BEAM);
  case AL_DROP_ELEMENT:    drop_bad(ELEMENT);
  case AL_BELIEVE_BEAM:    expected[BEAM] := fifo[BEAM].entry[0].sample;
  case AL_BELIEVE_ELEMENT: expected[ELEMENT] := fifo[ELEMENT].entry[0].sample;
  case AL_CONFIRM_BEAM:
    expected[BEAM] := fifo[BEAM].entry[0].sample;
    jumped[BEAM] := true;
  case AL_CONFIRM_ELEMENT:
    expected[ELEMENT] := fifo[ELEMENT].entry[0].sample;
    jumped[ELEMENT] := true;
  case AL_REJECT_BEAM:     reject(BEAM);
  case AL_REJECT_ELEMENT:  reject(ELEMENT);
  case AL_BEHIND_BEAM:     drop_chosen(BEAM, false);
  case AL_BEHIND_ELEMENT:  drop_chosen(ELEMENT, false);
  case AL_LEAD_BEAM:       drop_chosen(BEAM, true);
  case AL_LEAD_ELEMENT:    drop_chosen(ELEMENT, true);
  case AL_EARLY_BEAM:      drop_chosen(BEAM, false);
  case AL_EARLY_ELEMENT:   drop_chosen(ELEMENT, false);
  case AL_RELEASE:
    s := fifo[BEAM].entry[0].sample;
    e := fifo[BEAM].entry[0].epoch;
    w := fifo[BEAM].entry[0].weights;
    fifo_pop(BEAM);
    fifo_pop(ELEMENT);
    expected[BEAM] := plus(s, 1);
    expected[ELEMENT] := plus(s, 1);
    run[BEAM] := 0;
    run[ELEMENT] := 0;
    release(s, e, w);
  else
    error "aligner step without an action";
  end;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

procedure send(l: link_t; s: sample_t; status: status_t);
var r: record_t;
begin
  if fifo[l].count = RECORDS then
    overflowed[l] := true;
  else
    undefine r;
    r.status := status;
    r.sample := s;
    if overflowed[l] & status = REC_GOOD then
      r.status := REC_OVERFLOW;
    end;
    if l = BEAM then
      r.weights := bf_in_use;
      r.epoch := epoch;
    end;
    fifo_push(l, r);
    overflowed[l] := false;
  end;
end;

-- Every sample number is kept relative to the sender's next frame, which is
-- therefore always number 0. Only differences matter to the protocol.
procedure rotate(n: sample_t);
begin
  for l: link_t do
    for i := 0 to RECORDS - 1 do
      if i < fifo[l].count then
        if !isundefined(fifo[l].entry[i].sample) then
          fifo[l].entry[i].sample := distance(n, fifo[l].entry[i].sample);
        end;
      end;
    end;
    if !isundefined(expected[l]) then
      expected[l] := distance(n, expected[l]);
    end;
  end;
  if !isundefined(first_sample) then
    first_sample := distance(n, first_sample);
  end;
  if !isundefined(last_release) then
    last_release := distance(n, last_release);
  end;
end;

procedure tick(beam_sample: sample_t; element_sample: sample_t; element_status: status_t);
begin
  send(BEAM, beam_sample, REC_GOOD);
  if element_locked then
    send(ELEMENT, element_sample, element_status);
  end;
  rotate(plus(beam_sample, 1));
end;

-- ----------------------------------------------------------------------------
-- Correlation streamer
-- ----------------------------------------------------------------------------

procedure streamer_send();
var m: message_t;
begin
  undefine m;
  if streamer.state = ST_IDLE then
    m.kind := MSG_REFRESH;
    m.tag := IN_FORCE;
    refresh_pending := false;
  elsif streamer.state = ST_HEADER then
    m.kind := MSG_HEADER;
    m.tag := streamer.tag;
    streamer.state := ST_ELEMENTS;
  elsif streamer.state = ST_ELEMENTS then
    m.kind := MSG_ELEMENT;
    m.tag := streamer.tag;
    m.element := streamer.element;
    m.solvable := streamer.solvable;
    m.weights := streamer.weights;
    if streamer.element = ELEMENTS - 1 then
      if FRAMED_STREAM then
        streamer.state := ST_TRAILER;
      else
        streamer_idle();
      end;
    else
      streamer.element := streamer.element + 1;
    end;
  else
    m.kind := MSG_TRAILER;
    streamer_idle();
  end;
  stream_push(m);
end;

-- ----------------------------------------------------------------------------
-- Gain solver
-- ----------------------------------------------------------------------------

procedure solver_start(t: tag_t);
begin
  solver.state := SV_RECEIVING;
  solver.tag := t;
  solver.index := 0;
  solver.touched := false;
  undefine solver.written;
end;

procedure solver_write(t: tag_t);
begin
  solver.state := SV_WRITING;
  solver.tag := t;
  solver.written := 0;
  undefine solver.index;
  undefine solver.touched;
end;

procedure solver_abandon();
begin
  assert !solver.touched "gains updated from a set that was not completed";
  solver_idle();
end;

procedure solver_element(m: message_t);
begin
  assert m.element = solver.index "correlation applied to the wrong element";
  assert m.tag = solver.tag "element of another configuration in the set";
  assert !isundefined(config_half[m.tag % 2]) & config_half[m.tag % 2] = m.tag
    "solver uses an h table of another configuration";
  if SETTLE_WEIGHTS then
    assert m.solvable "solver uses an integration opened before its weights were in use";
  end;
  assert m.weights = m.tag
    "solver uses beams formed with weights of another configuration";
  if !GAINS_AT_TRAILER then
    solver.touched := true;
  end;
  solver.index := solver.index + 1;
end;

function solver_expects(m: message_t): boolean;
begin
  if solver.state = SV_IDLE then
    return m.kind = MSG_REFRESH | (FRAMED_STREAM & m.kind = MSG_HEADER)
           | (!FRAMED_STREAM & m.kind = MSG_ELEMENT);
  elsif solver.state = SV_RECEIVING then
    return (m.kind = MSG_ELEMENT & solver.index < ELEMENTS)
           | (FRAMED_STREAM & (m.kind = MSG_HEADER | m.kind = MSG_REFRESH
                               | m.kind = MSG_TRAILER));
  else
    return false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

procedure reset_solver_side();
begin
  req := false;
  ack_seen := false;
  write_half := 0;
end;

procedure reset_corrector_side();
begin
  ack := false;
  req_seen := false;
  take_half := 0;
  corrector_idle();
  sent_event := false;
  undefine sent_tag;
end;

-- Both sides of the correction buffer restart together. A set that is being
-- written is dropped, and a set that is being streamed is cut.
procedure reset_handshake();
begin
  reset_solver_side();
  reset_corrector_side();
  for h: half_t do
    undefine correction[h];
    correction[h].state := HALF_EMPTY;
  end;
  if solver.state = SV_WRITING then
    solver_idle();
  end;
end;

procedure core_reset();
begin
  fifo_flush(BEAM);
  fifo_flush(ELEMENT);
  overflowed[BEAM] := false;
  overflowed[ELEMENT] := false;
  undefine expected;
  run[BEAM] := 0;
  run[ELEMENT] := 0;
  anchored := false;
  undefine first_sample;
  undefine last_release;
  undefine open_epoch;
  undefine released;
  active_bank := 0;
  marked := false;
  next_marked := false;
  after_reset := true;
  undefine reset_mark;
  undefine open_tag;
  undefine solvable;
  settled := false;
  refresh_pending := false;
  undefine seen;
  undefine exact;
  dump_active := false;
  streamer_idle();
  stream_flush();
  sent_event := false;
  undefine sent_tag;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power up"
begin
  epoch := 0;
  element_locked := true;
  faults := 0;
  for h: half_t do
    bank_weights[h] := NO_WEIGHTS;
  end;
  armed := false;
  host := HOST_IDLE;
  config_half[0] := 0;
  undefine config_half[1];
  solver_idle();
  reset_handshake();
  bf_next := 0;
  undefine bf_tag;
  bf_in_use := POWER_UP_WEIGHTS;
  core_reset();
  settled := bf_in_use = IN_FORCE;
end;

-- ----------------------------------------------------------------------------
-- Sender and links
-- ----------------------------------------------------------------------------

-- The core drains a record faster than the sender makes one, so time moves
-- on only once the aligner has nothing left to do.
function time_may_pass(): boolean;
begin
  return aligner_plan() = AL_WAIT;
end;

rule "tick"
  time_may_pass()
==>
begin
  tick(0, 0, REC_GOOD);
end;

-- The error can hit the sample number words, so the header is any number
ruleset v: sample_t do
  rule "tick, element frame fails its CRC"
    time_may_pass() & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    tick(0, v, REC_CRC);
  end;
end;

rule "tick, element header corrupted under a good CRC"
  time_may_pass() & faults < FAULTS
==>
begin
  faults := faults + 1;
  tick(0, SAMPLES / 2, REC_GOOD);
end;

ruleset v: sample_t do
  rule "tick, sender restarts its sample count"
    time_may_pass() & faults < FAULTS & v != 0
  ==>
  begin
    faults := faults + 1;
    epoch := 1 - epoch;
    tick(v, v, REC_GOOD);
  end;
end;

rule "element link loses lock"
  element_locked & faults < FAULTS
==>
begin
  faults := faults + 1;
  element_locked := false;
end;

rule "element link locks"
  !element_locked
==>
begin
  element_locked := true;
end;

rule "element link receiver reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  fifo_flush(ELEMENT);
  overflowed[ELEMENT] := false;
  element_locked := false;
end;

-- ----------------------------------------------------------------------------
-- Core domain
-- ----------------------------------------------------------------------------

rule "aligner step"
  aligner_plan() != AL_WAIT
  & (aligner_plan() != AL_RELEASE | streamer.state = ST_IDLE | !timed_boundary())
==>
begin
  if aligner_plan() = AL_STALL then
    error "aligner holds two records neither of which is behind the other";
  end;
  aligner_step();
end;

-- No boundary can come during a link outage, so the timer may fire then.
rule "integration timer abandons the open integration"
  anchored & !element_locked
==>
begin
  anchored := false;
end;

rule "correlation streamer sends"
  (streamer.state != ST_IDLE | refresh_pending) & stream.count < STREAM_DEPTH
==>
begin
  streamer_send();
end;

rule "core reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  core_reset();
end;

-- ----------------------------------------------------------------------------
-- Host and configuration
-- ----------------------------------------------------------------------------

rule "host loads the shadow h table and base weights"
  host = HOST_IDLE & !armed & settled
==>
begin
  host := HOST_LOADING;
  undefine config_half[1];
end;

rule "host finishes loading"
  host = HOST_LOADING
==>
begin
  config_half[1] := next_tag(IN_FORCE);
  host := HOST_LOADED;
end;

rule "host arms a commit"
  host = HOST_LOADED
==>
begin
  armed := true;
  host := HOST_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Solver domain
-- ----------------------------------------------------------------------------

rule "solver takes a header"
  stream.count > 0 & solver_expects(stream.entry[0])
  & stream.entry[0].kind = MSG_HEADER
==>
begin
  if solver.state = SV_RECEIVING then
    solver_abandon();
  end;
  solver_start(stream.entry[0].tag);
  stream_pop();
end;

rule "solver takes a refresh request"
  stream.count > 0 & solver_expects(stream.entry[0])
  & stream.entry[0].kind = MSG_REFRESH
==>
begin
  if solver.state = SV_RECEIVING then
    solver_abandon();
  end;
  solver_write(stream.entry[0].tag);
  stream_pop();
end;

rule "solver takes an element"
  stream.count > 0 & solver_expects(stream.entry[0])
  & stream.entry[0].kind = MSG_ELEMENT
==>
begin
  if solver.state = SV_IDLE then
    solver_start(stream.entry[0].tag);
  end;
  solver_element(stream.entry[0]);
  if !FRAMED_STREAM & solver.index = ELEMENTS then
    solver_write(solver.tag);
  end;
  stream_pop();
end;

rule "solver takes a trailer"
  stream.count > 0 & solver_expects(stream.entry[0])
  & stream.entry[0].kind = MSG_TRAILER
==>
begin
  if solver.index = ELEMENTS then
    solver_write(solver.tag);
  else
    solver_abandon();
  end;
  stream_pop();
end;

rule "solver receives an unexpected message"
  stream.count > 0 & solver.state != SV_WRITING & !solver_expects(stream.entry[0])
==>
begin
  error "solver receives a message that its state does not expect";
end;

rule "solver writes a correction"
  solver.state = SV_WRITING & solver.written < ELEMENTS & req = ack_seen
==>
begin
  assert !corrector.streaming | corrector.half != write_half
    "solver writes the correction half that the corrector streams";
  correction[write_half].state :=
    solver.written = ELEMENTS - 1 ? HALF_COMPLETE : HALF_PARTIAL;
  correction[write_half].tag := solver.tag;
  solver.written := solver.written + 1;
  if solver.written = ELEMENTS then
    req := !req;
    write_half := 1 - write_half;
    solver_idle();
  end;
end;

rule "solver domain reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  streamer_idle();
  stream_flush();
  solver_idle();
  if PAIRED_RESET then
    reset_handshake();
  else
    reset_solver_side();
  end;
end;

-- ----------------------------------------------------------------------------
-- Handshake crossings
-- ----------------------------------------------------------------------------

rule "request toggle crosses"
  req_seen != req
==>
begin
  req_seen := req;
end;

rule "acknowledge toggle crosses"
  ack_seen != ack
==>
begin
  ack_seen := ack;
end;

-- ----------------------------------------------------------------------------
-- SDRAM and weight link domains
-- ----------------------------------------------------------------------------

rule "corrector takes a set"
  !corrector.streaming & req_seen != ack
==>
begin
  assert correction[take_half].state = HALF_COMPLETE
    "corrector takes a correction half that holds no whole set";
  ack := !ack;
  corrector.streaming := true;
  corrector.half := take_half;
  corrector.frame := 0;
  corrector.tag := correction[take_half].tag;
  take_half := 1 - take_half;
end;

-- Frames reach the beamformer in order. It takes a set into use only when
-- frames 0 to FRAMES - 1 of one set arrived in a row.
procedure beamformer_receive(index: frame_t; t: tag_t);
begin
  if index = 0 then
    bf_next := 1;
    bf_tag := t;
  elsif bf_next != 0 & bf_next = index & bf_tag = t then
    bf_next := bf_next + 1;
  else
    bf_next := 0;
    undefine bf_tag;
  end;
  if bf_next = FRAMES then
    assert bf_in_use >= NO_WEIGHTS | bf_tag = bf_in_use | bf_tag = next_tag(bf_in_use)
      "beamformer goes back to weights of an older configuration";
    bf_in_use := bf_tag;
    bf_next := 0;
    undefine bf_tag;
  end;
end;

rule "corrector sends a weight frame"
  corrector.streaming
==>
begin
  assert correction[corrector.half].state = HALF_COMPLETE
    "correction half changed while it was streamed";
  assert !isundefined(config_half[corrector.tag % 2])
         & config_half[corrector.tag % 2] = corrector.tag
    "corrector reads a base weight set of another configuration";
  beamformer_receive(corrector.frame, corrector.tag);
  if corrector.frame = FRAMES - 1 then
    sent_event := true;
    sent_tag := corrector.tag;
    undefine correction[corrector.half];
    correction[corrector.half].state := HALF_EMPTY;
    corrector_idle();
  else
    corrector.frame := corrector.frame + 1;
  end;
end;

rule "weight side reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  if PAIRED_RESET then
    reset_handshake();
  else
    reset_corrector_side();
  end;
end;

-- ----------------------------------------------------------------------------
-- Settle event
-- ----------------------------------------------------------------------------

-- The settle timer covers the beamformer's latency and the records that sit
-- in the link FIFOs, so no beam formed with older weights is released after it.
function beams_settled(): boolean;
begin
  if bf_in_use != sent_tag then
    return false;
  end;
  for i := 0 to RECORDS - 1 do
    if i < fifo[BEAM].count then
      if fifo[BEAM].entry[i].weights != bf_in_use then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "weights in use reach integration control"
  sent_event & beams_settled()
==>
begin
  if sent_tag = IN_FORCE then
    settled := true;
  end;
  sent_event := false;
  undefine sent_tag;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "dump and solver stream read only the closed bank"
  streamer.state = ST_IDLE | streamer.bank != active_bank;

invariant "correction half is never written and streamed at once"
  !(solver.state = SV_WRITING & corrector.streaming & corrector.half = write_half
    & solver.written > 0);

liveness "weights of the configuration in force reach the beamformer"
  bf_in_use = IN_FORCE;
