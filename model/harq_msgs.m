-- HARQ message exchange of one carrier: grant, job, result, feedback, release

const
  NPROC: 1;
  NCBG: 2;
  NCB: 1;
  NSLOT: 2;
  QDEPTH: 1;
  NOPEN: 1;
  BUDGET: 2;
  FMAX: 2;
  MAX_SENT: 2;

  -- set to true to let a CBG reopen while a job of its previous opening is
  -- still in the decoder, which the decoder interface assumption rules out
  LATE_REOPEN: false;

type
  proc_t: 0..NPROC-1;
  cbg_t: 0..NCBG-1;
  cb_t: 0..NCB-1;
  slot_t: 0..NSLOT-1;
  gen_t: 0..3;
  fp_t: 1..FMAX;
  units_t: 0..BUDGET;
  charge_t: 0..FMAX;
  token_count_t: 0..NCBG*NCB;
  queue_count_t: 0..QDEPTH;
  open_count_t: 0..NPROC*NCBG;

  grant_r: record
    process: proc_t;
    ndi: boolean;
    tx: array [cbg_t] of boolean;
    cbgfi: boolean;
    cbg_count_m1: cbg_t;
    footprint: fp_t;
    cb_count_m1: cb_t;
    seq: boolean;
  end;

  cbg_state_t: enum { ABSENT, NOT_SENT, WAITING, OPENED, CLOSED };

  slot_r: record
    busy: boolean;
    g: grant_r;
    new_data: boolean;
    cutoff: boolean;
    state: array [cbg_t] of cbg_state_t;
    ack: array [cbg_t] of boolean;
    timeout: array [cbg_t] of boolean;
    tokens: token_count_t;
    fb_sent: boolean;
  end;

  desc_r: record
    valid: boolean;
    ndi: boolean;
    footprint: fp_t;
    cb_count_m1: cb_t;
  end;

  open_r: record
    busy: boolean;
    slot: slot_t;
    cb_count_m1: cb_t;
    outstanding: array [cb_t] of boolean;
    passed: array [cb_t] of boolean;
  end;

  job_loc_t: enum { NONE, READY, DONE };

  job_r: record
    loc: job_loc_t;
    slot: slot_t;
    charge: charge_t;
  end;

  -- generations are kept relative to the descriptor: a job in the decoder
  -- holds how far its 2-bit generation lags, and whether it is from an
  -- earlier opening at all
  decode_r: record
    busy: boolean;
    gen_offset: gen_t;
    stale: boolean;
  end;

  buffer_r: record
    held: boolean;
    total: units_t;
    size: fp_t;
  end;

var
  -- scheduler
  queue: array [0..QDEPTH-1] of grant_r;
  queue_count: queue_count_t;
  sent: array [proc_t] of 0..MAX_SENT;
  next_seq: array [proc_t] of boolean;
  fb_seq: array [proc_t] of boolean;
  last_ndi: array [proc_t] of boolean;
  last_cb_count_m1: array [proc_t] of cb_t;
  last_cbg_count_m1: array [proc_t] of cbg_t;

  -- partition
  tb_seen: array [proc_t] of boolean;
  tb_ndi: array [proc_t] of boolean;
  desc: array [proc_t] of array [cbg_t] of desc_r;
  bitmap: array [proc_t] of array [cbg_t] of array [cb_t] of boolean;
  all_passed: array [proc_t] of array [cbg_t] of boolean;
  held: array [proc_t] of array [cbg_t] of boolean;
  slots: array [slot_t] of slot_r;
  open: array [proc_t] of array [cbg_t] of open_r;
  jobs: array [proc_t] of array [cbg_t] of array [cb_t] of job_r;

  -- top, decoders and combining memory controller
  free_units: units_t;
  release_units: units_t;
  decoder: array [proc_t] of array [cbg_t] of array [cb_t] of decode_r;
  buffers: array [proc_t] of array [cbg_t] of array [cb_t] of buffer_r;

  -- reference state for the data check
  ref_seen: array [proc_t] of boolean;
  ref_ndi: array [proc_t] of boolean;
  ref_cb_count_m1: array [proc_t] of array [cbg_t] of cb_t;
  ref_passed: array [proc_t] of array [cbg_t] of array [cb_t] of boolean;

function open_count(): open_count_t;
var n: open_count_t;
begin
  n := 0;
  for p: proc_t do
    for c: cbg_t do
      if open[p][c].busy then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function first_waiting(s: slot_t; c: cbg_t): boolean;
begin
  for k: cbg_t do
    if k < c & slots[s].state[k] = WAITING then
      return false;
    end;
  end;
  return true;
end;

function ref_ack(p: proc_t; c: cbg_t): boolean;
begin
  for b: cb_t do
    if b <= ref_cb_count_m1[p][c] & !ref_passed[p][c][b] then
      return false;
    end;
  end;
  return true;
end;

function charged_units(): 0..BUDGET*NPROC*NCBG*NCB;
var n: 0..BUDGET*NPROC*NCBG*NCB;
begin
  n := 0;
  for p: proc_t do
    for c: cbg_t do
      for b: cb_t do
        if buffers[p][c][b].held then
          n := n + buffers[p][c][b].total;
        end;
      end;
    end;
  end;
  return n;
end;

procedure clear_open(p: proc_t; c: cbg_t);
begin
  undefine open[p][c];
  open[p][c].busy := false;
end;

procedure clear_job(p: proc_t; c: cbg_t; b: cb_t);
begin
  undefine jobs[p][c][b];
  jobs[p][c][b].loc := NONE;
end;

-- close writes the bitmap and the all-passed and held flops
procedure close_cbg(p: proc_t; c: cbg_t);
var s: slot_t;
    missing: boolean;
    all_ok: boolean;
begin
  s := open[p][c].slot;
  missing := false;
  all_ok := true;
  for b: cb_t do
    if b <= open[p][c].cb_count_m1 then
      bitmap[p][c][b] := open[p][c].passed[b];
      if open[p][c].outstanding[b] then
        missing := true;
      end;
      if !open[p][c].passed[b] then
        all_ok := false;
      end;
    else
      bitmap[p][c][b] := false;
    end;
  end;
  all_passed[p][c] := all_ok;
  held[p][c] := !missing & !all_ok;
  -- the footprint is read only while the CBG is held
  if !held[p][c] then
    undefine desc[p][c].footprint;
  end;
  slots[s].state[c] := CLOSED;
  slots[s].ack[c] := all_ok;
  slots[s].timeout[c] := missing;
  clear_open(p, c);
end;

function nothing_outstanding(p: proc_t; c: cbg_t): boolean;
begin
  for b: cb_t do
    if b <= open[p][c].cb_count_m1 & open[p][c].outstanding[b] then
      return false;
    end;
  end;
  return true;
end;

-- cut-off: open CBGs close with a result missing, unsent tokens are dropped
procedure reach_cutoff(s: slot_t);
var p: proc_t;
begin
  p := slots[s].g.process;
  slots[s].cutoff := true;
  for c: cbg_t do
    if open[p][c].busy & open[p][c].slot = s then
      close_cbg(p, c);
    end;
    for b: cb_t do
      if jobs[p][c][b].loc = READY & jobs[p][c][b].slot = s then
        clear_job(p, c, b);
        slots[s].tokens := slots[s].tokens - 1;
      end;
    end;
  end;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  for p: proc_t do
    sent[p] := 0;
    next_seq[p] := false;
    fb_seq[p] := false;
    undefine last_ndi[p];
    undefine last_cb_count_m1[p];
    undefine last_cbg_count_m1[p];
    tb_seen[p] := false;
    undefine tb_ndi[p];
    ref_seen[p] := false;
    undefine ref_ndi[p];
    for c: cbg_t do
      undefine desc[p][c];
      desc[p][c].valid := false;
      all_passed[p][c] := false;
      held[p][c] := false;
      ref_cb_count_m1[p][c] := 0;
      clear_open(p, c);
      for b: cb_t do
        bitmap[p][c][b] := false;
        ref_passed[p][c][b] := false;
        clear_job(p, c, b);
        undefine decoder[p][c][b];
        decoder[p][c][b].busy := false;
        undefine buffers[p][c][b];
        buffers[p][c][b].held := false;
      end;
    end;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].busy := false;
  end;
  free_units := BUDGET;
  release_units := 0;
end;

-- scheduler sends a grant, same data keeps its CBG and code-block counts,
-- and cbgti names no CBG above the count
ruleset p: proc_t; ndi: boolean; tx0: boolean; tx1: boolean; fi: boolean;
        f: fp_t; n: cbg_t; m: cb_t do
rule "grant"
  queue_count < QDEPTH & sent[p] < MAX_SENT & (tx0 | tx1) & (n = 1 | !tx1) &
  (isundefined(last_ndi[p]) | last_ndi[p] != ndi |
   (last_cbg_count_m1[p] = n & last_cb_count_m1[p] = m))
==>
begin
  last_ndi[p] := ndi;
  last_cbg_count_m1[p] := n;
  last_cb_count_m1[p] := m;
  queue[queue_count].process := p;
  queue[queue_count].ndi := ndi;
  queue[queue_count].tx[0] := tx0;
  queue[queue_count].tx[1] := tx1;
  queue[queue_count].cbgfi := fi;
  queue[queue_count].cbg_count_m1 := n;
  queue[queue_count].footprint := f;
  queue[queue_count].cb_count_m1 := m;
  queue[queue_count].seq := next_seq[p];
  queue_count := queue_count + 1;
  next_seq[p] := !next_seq[p];
  sent[p] := sent[p] + 1;
end;
end;

-- partition starts the grant at the head of its queue
ruleset s: slot_t do
rule "start"
  queue_count > 0 & !slots[s].busy &
  (forall k: slot_t do !(slots[k].busy & slots[k].g.process = queue[0].process) end) &
  open_count() < NOPEN
==>
var p: proc_t;
    new_data: boolean;
begin
  p := queue[0].process;
  slots[s].busy := true;
  slots[s].g := queue[0];
  slots[s].cutoff := false;
  slots[s].tokens := 0;
  slots[s].fb_sent := false;
  new_data := !tb_seen[p] | tb_ndi[p] != queue[0].ndi;
  slots[s].new_data := new_data;

  -- new data transmits every CBG, so that no CBG keeps passes of older data
  for c: cbg_t do
    if c > queue[0].cbg_count_m1 then
      slots[s].state[c] := ABSENT;
    elsif !queue[0].tx[c] & !new_data then
      slots[s].state[c] := NOT_SENT;
    elsif !new_data & !queue[0].cbgfi & all_passed[p][c] then
      cover "passed CBG skipped" true;
      slots[s].state[c] := CLOSED;
      slots[s].ack[c] := true;
      slots[s].timeout[c] := false;
    else
      slots[s].state[c] := WAITING;
    end;
  end;
  tb_seen[p] := true;
  tb_ndi[p] := queue[0].ndi;

  -- idle from here on
  undefine slots[s].g.tx;
  undefine slots[s].g.cbg_count_m1;

  -- reference: new data forgets every pass, a flush forgets the CBG's
  if !ref_seen[p] | ref_ndi[p] != queue[0].ndi then
    for c: cbg_t do
      for b: cb_t do
        ref_passed[p][c][b] := false;
      end;
    end;
  end;
  ref_seen[p] := true;
  ref_ndi[p] := queue[0].ndi;
  for c: cbg_t do
    if queue[0].tx[c] & queue[0].cbgfi then
      for b: cb_t do
        ref_passed[p][c][b] := false;
      end;
    end;
    if (new_data & c <= queue[0].cbg_count_m1) | queue[0].tx[c] then
      ref_cb_count_m1[p][c] := queue[0].cb_count_m1;
    end;
  end;

  for i: 0..QDEPTH-1 do
    if i < QDEPTH-1 then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QDEPTH-1];
  queue_count := queue_count - 1;
end;
end;

-- descriptor read-modify-write of one CBG, lowest first
ruleset s: slot_t; c: cbg_t do
rule "decide"
  slots[s].busy & slots[s].state[c] = WAITING & first_waiting(s, c) &
  open_count() < NOPEN
==>
var p: proc_t;
    flush: boolean;
    work: boolean;
    f: fp_t;
    h: fp_t;
begin
  p := slots[s].g.process;
  f := slots[s].g.footprint;
  assert !open[p][c].busy "CBG opened twice";

  -- new data flushes every CBG, since a CBG above the count of an earlier
  -- grant still holds the NDI and pass bits of older data
  flush := !desc[p][c].valid | slots[s].g.cbgfi | slots[s].new_data;
  if !flush then
    flush := desc[p][c].ndi != slots[s].g.ndi | desc[p][c].cb_count_m1 != slots[s].g.cb_count_m1;
  end;
  if held[p][c] then
    h := desc[p][c].footprint;
  end;

  open[p][c].busy := true;
  open[p][c].slot := s;
  open[p][c].cb_count_m1 := slots[s].g.cb_count_m1;
  for b: cb_t do
    if b <= slots[s].g.cb_count_m1 then
      work := flush | !bitmap[p][c][b];
      open[p][c].outstanding[b] := work;
      open[p][c].passed[b] := !flush & bitmap[p][c][b];
      if work then
        assert jobs[p][c][b].loc = NONE "job tag still live";
        jobs[p][c][b].loc := READY;
        jobs[p][c][b].slot := s;
        -- a code block above the held count has no buffer yet
        if held[p][c] & b <= desc[p][c].cb_count_m1 & !bitmap[p][c][b] then
          if f > h then
            jobs[p][c][b].charge := f - h;
          else
            jobs[p][c][b].charge := 0;
          end;
          assert buffers[p][c][b].held & buffers[p][c][b].size >= h "growth charge for a buffer that is not held";
        else
          jobs[p][c][b].charge := f;
        end;
        slots[s].tokens := slots[s].tokens + 1;
      end;
    else
      open[p][c].outstanding[b] := false;
      open[p][c].passed[b] := false;
    end;
  end;

  desc[p][c].valid := true;
  desc[p][c].ndi := slots[s].g.ndi;
  desc[p][c].cb_count_m1 := slots[s].g.cb_count_m1;
  if held[p][c] & h > f then
    desc[p][c].footprint := h;
  else
    desc[p][c].footprint := f;
  end;
  slots[s].state[c] := OPENED;

  -- idle after the last decision
  if forall k: cbg_t do slots[s].state[k] != WAITING end then
    undefine slots[s].new_data;
    undefine slots[s].g.ndi;
    undefine slots[s].g.cbgfi;
    undefine slots[s].g.cb_count_m1;
  end;

  -- a late job falls one generation behind
  for b: cb_t do
    if decoder[p][c][b].busy then
      decoder[p][c][b].gen_offset := (decoder[p][c][b].gen_offset + 1) % 4;
      decoder[p][c][b].stale := true;
    end;
  end;

  if slots[s].cutoff then
    reach_cutoff(s);
  elsif nothing_outstanding(p, c) then
    close_cbg(p, c);
  end;
end;
end;

ruleset p: proc_t; c: cbg_t; b: cb_t do

-- top dispatches a job that fits, charging it
rule "dispatch"
  jobs[p][c][b].loc = READY & !slots[jobs[p][c][b].slot].cutoff &
  jobs[p][c][b].charge <= free_units
==>
var f: fp_t;
begin
  assert !decoder[p][c][b].busy "two decodes of one buffer";
  f := slots[jobs[p][c][b].slot].g.footprint;
  cover "held retransmission dispatched into a spent budget" jobs[p][c][b].charge = 0 & free_units = 0;
  cover "growth of a held buffer charged" jobs[p][c][b].charge > 0 & jobs[p][c][b].charge < f;
  free_units := free_units - jobs[p][c][b].charge;
  if buffers[p][c][b].held then
    buffers[p][c][b].total := buffers[p][c][b].total + jobs[p][c][b].charge;
    if f > buffers[p][c][b].size then
      buffers[p][c][b].size := f;
    end;
  else
    -- a combine into a buffer that the controller does not hold is decoded
    -- as a flush, because its first job may have expired before dispatch
    buffers[p][c][b].held := true;
    buffers[p][c][b].total := jobs[p][c][b].charge;
    buffers[p][c][b].size := f;
  end;
  decoder[p][c][b].busy := true;
  decoder[p][c][b].gen_offset := 0;
  decoder[p][c][b].stale := false;
  jobs[p][c][b].loc := DONE;
end;

-- partition takes job_done
rule "job done"
  jobs[p][c][b].loc = DONE
==>
var s: slot_t;
begin
  s := jobs[p][c][b].slot;
  assert slots[s].busy & slots[s].tokens > 0 "job_done for a slot without tokens";
  slots[s].tokens := slots[s].tokens - 1;
  clear_job(p, c, b);
end;

-- decoder returns a result, possibly after the cut-off
ruleset pass: boolean do
rule "result"
  decoder[p][c][b].busy
==>
begin
  -- combining memory controller
  assert buffers[p][c][b].held "result for a buffer the controller does not hold";
  if pass then
    assert release_units + buffers[p][c][b].total <= BUDGET "release exceeds the budget";
    release_units := release_units + buffers[p][c][b].total;
    undefine buffers[p][c][b];
    buffers[p][c][b].held := false;
  end;

  -- partition merge
  if open[p][c].busy & decoder[p][c][b].gen_offset = 0 then
    assert !decoder[p][c][b].stale "stale result merged";
    open[p][c].outstanding[b] := false;
    if pass then
      open[p][c].passed[b] := true;
      ref_passed[p][c][b] := true;
    end;
    if nothing_outstanding(p, c) then
      close_cbg(p, c);
    end;
  else
    cover "late result discarded" true;
  end;

  undefine decoder[p][c][b];
  decoder[p][c][b].busy := false;
end;
end;

end;

-- top takes an occupancy release
rule "release"
  release_units > 0
==>
begin
  assert free_units + release_units <= BUDGET "budget saturates";
  free_units := free_units + release_units;
  release_units := 0;
end;

ruleset s: slot_t do

-- time passes to the grant's cut-off
rule "cut-off"
  slots[s].busy & !slots[s].cutoff
==>
begin
  reach_cutoff(s);
end;

-- feedback word once every transmitted CBG is closed
rule "feedback"
  slots[s].busy & !slots[s].fb_sent &
  (forall c: cbg_t do
     slots[s].state[c] = ABSENT | slots[s].state[c] = NOT_SENT | slots[s].state[c] = CLOSED
   end)
==>
var p: proc_t;
    ack: boolean;
begin
  p := slots[s].g.process;
  assert sent[p] > 0 "feedback without an outstanding grant";
  assert slots[s].g.seq = fb_seq[p] "feedback out of grant order";
  for c: cbg_t do
    if slots[s].state[c] = CLOSED then
      ack := slots[s].ack[c];
      if slots[s].timeout[c] then
        assert slots[s].cutoff & !ack "timeout bit without a cut-off";
      end;
    elsif slots[s].state[c] = NOT_SENT then
      ack := all_passed[p][c];
    end;
    if slots[s].state[c] != ABSENT then
      assert ack = ref_ack(p, c) "feedback ACK differs from the results";
    end;
  end;
  sent[p] := sent[p] - 1;
  fb_seq[p] := !fb_seq[p];
  slots[s].fb_sent := true;
end;

rule "free slot"
  slots[s].busy & slots[s].fb_sent & slots[s].tokens = 0
==>
begin
  undefine slots[s];
  slots[s].busy := false;
end;

end;

-- a reopening over a late job is outside the decoder interface assumption
assume "no reopening over a late job"
  LATE_REOPEN |
  (forall p: proc_t do forall c: cbg_t do forall b: cb_t do
     !decoder[p][c][b].busy | !decoder[p][c][b].stale
   end end end);

-- ownership
invariant "one slot per process"
  forall i: slot_t do forall k: slot_t do
    i = k | !slots[i].busy | !slots[k].busy | slots[i].g.process != slots[k].g.process
  end end;

invariant "job belongs to a live slot of its process"
  forall p: proc_t do forall c: cbg_t do forall b: cb_t do
    jobs[p][c][b].loc = NONE |
    (slots[jobs[p][c][b].slot].busy & slots[jobs[p][c][b].slot].g.process = p)
  end end end;

invariant "open CBG belongs to its slot"
  forall p: proc_t do forall c: cbg_t do
    !open[p][c].busy |
    (slots[open[p][c].slot].busy & slots[open[p][c].slot].g.process = p &
     slots[open[p][c].slot].state[c] = OPENED)
  end end;

-- occupancy
invariant "charges and releases balance"
  free_units + release_units + charged_units() = BUDGET;

invariant "held memory is charged"
  forall p: proc_t do forall c: cbg_t do forall b: cb_t do
    !buffers[p][c][b].held | buffers[p][c][b].total >= buffers[p][c][b].size
  end end end;

-- progress
liveness "every grant gets its feedback"
  forall s: slot_t do !slots[s].busy | slots[s].fb_sent end;
