-- HARQ message exchange of one carrier: grant, job, result, feedback, release

const
  NPROC: 1;
  NCBG: 1;
  NCB: 2;
  NSLOT: 1;
  QDEPTH: 2;
  NOPEN: 1;
  LATE_STORE: 1;
  NWORD: NSLOT + LATE_STORE;
  BUDGET: 2;
  FMAX: 2;
  MAX_SENT: 2;
  NVER: 3;

  -- set to false to have each result sent once
  REPEATS: true;

  -- set to false to let the scheduler send new data for a process before
  -- it holds the feedback words of all earlier grants of the process
  NEW_DATA_IN_ORDER: true;

  -- set to false to let a grant combine into a CBG that no flush of the
  -- transport block's current data wrote
  CURRENT_DATA: true;

  -- set to true to free a slot once its word has left and as many results
  -- and drops have come as it made jobs, a repeated result counting again,
  -- and to free an entry at its close, so that a later pass clears the
  -- buffer state of its code block
  COUNT_RESULTS: false;

  -- what a pass that comes after the close leaves: 0 a code block missing,
  -- 1 one passed, 2 one held
  LATE_PASS: 0;

  -- set to false to write every code block above an opening's count as not
  -- held, which forgets a buffer that a flush of fewer code blocks leaves
  -- there
  KEEP_ABOVE: true;

  -- set to true to keep one held bit per CBG, set at the end of an opening
  -- in which a code block did not pass and no job was dropped, or which
  -- combined into a held CBG without growing it, where a late pass counts
  -- as passed
  HELD_BIT: false;

  -- set to false to charge from the grown level after a growing opening
  -- lost the job of a held buffer
  EARLIER_LEVEL: true;

  -- set to true to let the top dispatch any job of the carrier that fits,
  -- not only the first in cut-off and arrival order
  ANY_ORDER: false;

  -- set to false to expand the code blocks of a CBG in ascending order
  -- alone, rather than those of held buffers first
  HELD_FIRST: true;

  -- set to false to have the jobs of a grant leave in the order in which
  -- they were made, rather than by charge, smaller first
  CHARGE_ORDER: true;

type
  proc_t: 0..NPROC-1;
  cbg_t: 0..NCBG-1;
  cb_t: 0..NCB-1;
  slot_t: 0..NSLOT-1;
  gen_t: 0..3;
  fp_t: 1..FMAX;
  units_t: 0..BUDGET;
  charge_t: 0..FMAX;
  job_count_t: 0..NCBG*NCB;
  queue_count_t: 0..QDEPTH;
  queue_index_t: 0..QDEPTH-1;
  word_count_t: 0..NWORD;
  word_index_t: 0..NWORD-1;
  open_count_t: 0..NPROC*NCBG;
  grant_id_t: scalarset(MAX_SENT);
  position_t: 0..MAX_SENT-1;
  sent_count_t: 0..MAX_SENT;
  version_t: scalarset(NVER);

  -- cbgti as a number, bit c for CBG c
  tx_mask_t: 1..2*NCBG-1;

  -- id tells the outstanding grants of a process apart, and version counts
  -- the scheduler's new data, so that the data check needs no NDI
  grant_r: record
    process: proc_t;
    ndi: boolean;
    tx: array [cbg_t] of boolean;
    cbgfi: boolean;
    cbg_count_m1: cbg_t;
    footprint: fp_t;
    cb_count_m1: cb_t;
    id: grant_id_t;
    version: version_t;
  end;

  queued_r: record
    g: grant_r;
    late: boolean;
  end;

  cbg_state_t: enum { ABSENT, NOT_SENT, WAITING, OPENED, CLOSED };

  slot_r: record
    busy: boolean;
    g: grant_r;
    new_data: boolean;
    cutoff: boolean;
    state: array [cbg_t] of cbg_state_t;
    ack: array [cbg_t] of boolean;
    count: job_count_t;
    fb_queued: boolean;
    fb_sent: boolean;
  end;

  -- a late word's CBGs are judged as its grant leaves, and its ACKs are
  -- read from the all-passed flops as it is sent
  late_cbg_t: enum { L_ABSENT, L_WORK, L_PASSED_SKIPS, L_NOT_SENT };

  word_r: record
    late: boolean;
    slot: slot_t;
    process: proc_t;
    id: grant_id_t;
    cbgs: array [cbg_t] of late_cbg_t;
    version: version_t;
    cb_count_m1: cb_t;
  end;

  desc_r: record
    valid: boolean;
    ndi: boolean;
    footprint: fp_t;
    prior: fp_t;
    cb_count_m1: cb_t;
  end;

  -- buffers that the controller holds for a CBG, as the partition knows
  -- them: in M_NONE and M_HELD the bitmap holds pass bits, in M_MIXED and
  -- M_PRIOR held bits
  mode_t: enum { M_NONE, M_HELD, M_MIXED, M_PRIOR };

  -- A code block's job in its entry: no work, waiting, or resolved by a
  -- drop or by its first result. Before the close a result merges, so
  -- R_PASS and R_FAIL then mean merged. R_LATE is a pass that did not merge,
  -- which leaves the code block missing.
  resolution_t: enum { R_IDLE, R_WAIT, R_DROP, R_FAIL, R_PASS, R_LATE };

  -- an entry stays after its close until every job of it is resolved
  open_r: record
    busy: boolean;
    closed: boolean;
    slot: slot_t;
    cb_count_m1: cb_t;
    grew: boolean;
    combine_held: boolean;
    resolution: array [cb_t] of resolution_t;
    held_before: array [cb_t] of boolean;
  end;

  -- a pending job is a code block with work of the decision register
  job_loc_t: enum { NONE, PENDING, READY };

  job_r: record
    loc: job_loc_t;
    slot: slot_t;
    charge: charge_t;
    flush: boolean;
  end;

  -- generations are kept relative to the descriptor: a job in the decoder
  -- holds how far its 2-bit generation lags, and whether it is from an
  -- earlier opening at all
  decode_r: record
    busy: boolean;
    gen_offset: gen_t;
    stale: boolean;
    version: version_t;
    epoch: boolean;
  end;

  -- one repeated result in flight, which carries the outcome of the first
  repeat_r: record
    pending: boolean;
    process: proc_t;
    cbg: cbg_t;
    cb: cb_t;
    pass: boolean;
    reopened: boolean;
  end;

  buffer_r: record
    held: boolean;
    total: units_t;
    size: fp_t;
  end;

var
  -- scheduler
  queue: array [queue_index_t] of queued_r;
  queue_count: queue_count_t;
  sent: array [proc_t] of sent_count_t;
  order: array [proc_t] of array [position_t] of grant_id_t;
  sent_version: array [proc_t] of array [grant_id_t] of version_t;
  last_ndi: array [proc_t] of boolean;
  last_cb_count_m1: array [proc_t] of cb_t;
  last_cbg_count_m1: array [proc_t] of cbg_t;
  last_version: array [proc_t] of version_t;

  -- partition
  tb_seen: array [proc_t] of boolean;
  tb_ndi: array [proc_t] of boolean;
  desc: array [proc_t] of array [cbg_t] of desc_r;
  bitmap: array [proc_t] of array [cbg_t] of array [cb_t] of boolean;
  mode: array [proc_t] of array [cbg_t] of mode_t;
  all_passed: array [proc_t] of array [cbg_t] of boolean;
  slots: array [slot_t] of slot_r;
  open: array [proc_t] of array [cbg_t] of open_r;
  jobs: array [proc_t] of array [cbg_t] of array [cb_t] of job_r;
  words: array [word_index_t] of word_r;
  word_count: word_count_t;

  -- flips at each start over a live job, so that a decode of the grant
  -- before stands out
  epoch: array [proc_t] of boolean;

  -- top, decoders and combining memory controller
  free_units: units_t;
  decoder: array [proc_t] of array [cbg_t] of array [cb_t] of decode_r;
  repeat: repeat_r;
  buffers: array [proc_t] of array [cbg_t] of array [cb_t] of buffer_r;

  -- code blocks that passed a decode, by data version, for the data check
  decoded: array [proc_t] of array [version_t] of array [cbg_t] of array [cb_t] of boolean;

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

function decision_pending(): boolean;
begin
  return exists p: proc_t do exists c: cbg_t do exists b: cb_t do
    jobs[p][c][b].loc = PENDING
  end end end;
end;

function decoding(): boolean;
begin
  return exists p: proc_t do exists c: cbg_t do exists b: cb_t do
    decoder[p][c][b].busy
  end end end;
end;

function expanded_before(p: proc_t; c: cbg_t; n: cb_t; b: cb_t): boolean;
begin
  if HELD_FIRST & open[p][c].held_before[n] != open[p][c].held_before[b] then
    return open[p][c].held_before[n];
  end;
  return n < b;
end;

-- Jobs of one grant share their cut-off, so the ready list and the head
-- buffer order them by charge and then by arrival. A job still in the
-- decision register has not arrived.
function ahead_of(p: proc_t; k: cbg_t; n: cb_t; c: cbg_t; b: cb_t): boolean;
var made_before: boolean;
begin
  made_before := k < c | (k = c & expanded_before(p, c, n, b));
  if !CHARGE_ORDER | jobs[p][k][n].loc != READY then
    return made_before;
  end;
  return jobs[p][k][n].charge < jobs[p][c][b].charge |
         (jobs[p][k][n].charge = jobs[p][c][b].charge & made_before);
end;

function first_job(p: proc_t; c: cbg_t; b: cb_t): boolean;
begin
  return !exists k: cbg_t do exists n: cb_t do
           jobs[p][k][n].loc != NONE & !(k = c & n = b) & ahead_of(p, k, n, c, b)
         end end;
end;

function late_words(): word_count_t;
var n: word_count_t;
begin
  n := 0;
  for w: word_index_t do
    if w < word_count & words[w].late then
      n := n + 1;
    end;
  end;
  return n;
end;

function late_word_of(p: proc_t): boolean;
begin
  return exists w: word_index_t do w < word_count & words[w].late & words[w].process = p end;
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

function tx_bit(mask: tx_mask_t; c: cbg_t): boolean;
begin
  if c = 0 then
    return mask % 2 = 1;
  end;
  return mask >= 2;
end;

function was_decoded(p: proc_t; v: version_t; c: cbg_t; n: cb_t): boolean;
begin
  for b: cb_t do
    if b <= n & !decoded[p][v][c][b] then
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

function held_size(): 0..FMAX*NPROC*NCBG*NCB;
var n: 0..FMAX*NPROC*NCBG*NCB;
begin
  n := 0;
  for p: proc_t do
    for c: cbg_t do
      for b: cb_t do
        if buffers[p][c][b].held then
          n := n + buffers[p][c][b].size;
        end;
      end;
    end;
  end;
  return n;
end;

-- A held code block of a CBG in M_HELD is one that has not passed, and in
-- M_MIXED and M_PRIOR one with its held bit set. Above the descriptor's
-- count that is a buffer kept from an earlier decision.
function held_code_block(p: proc_t; c: cbg_t; b: cb_t): boolean;
begin
  if mode[p][c] = M_NONE | (!KEEP_ABOVE & b > desc[p][c].cb_count_m1) then
    return false;
  elsif mode[p][c] = M_HELD then
    return !bitmap[p][c][b];
  end;
  return bitmap[p][c][b];
end;

function held_level(p: proc_t; c: cbg_t): fp_t;
begin
  if mode[p][c] = M_PRIOR then
    return desc[p][c].prior;
  end;
  return desc[p][c].footprint;
end;

function process_live(p: proc_t): boolean;
begin
  return exists c: cbg_t do exists b: cb_t do
           jobs[p][c][b].loc != NONE | decoder[p][c][b].busy
         end end;
end;

function may_dispatch(p: proc_t; c: cbg_t; b: cb_t): boolean;
begin
  return jobs[p][c][b].loc = READY & !slots[jobs[p][c][b].slot].cutoff &
         (ANY_ORDER | first_job(p, c, b));
end;

-- Nothing is decoded, no job that may leave fits, and a job waits that
-- would not grow the buffer that the controller holds for it. No release
-- can come before the cut-off drops the jobs.
function stuck(): boolean;
begin
  return !decoding() & !decision_pending() &
         (forall p: proc_t do forall c: cbg_t do forall b: cb_t do
            !may_dispatch(p, c, b) | jobs[p][c][b].charge > free_units
          end end end) &
         (exists p: proc_t do exists c: cbg_t do exists b: cb_t do
            jobs[p][c][b].loc = READY & buffers[p][c][b].held &
            slots[jobs[p][c][b].slot].g.footprint <= buffers[p][c][b].size
          end end end);
end;

function version_used(p: proc_t; v: version_t): boolean;
begin
  return exists k: grant_id_t do !isundefined(sent_version[p][k]) & sent_version[p][k] = v end;
end;

function grants_of(p: proc_t): 0..QDEPTH+NSLOT+NWORD;
var n: 0..QDEPTH+NSLOT+NWORD;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count & queue[i].g.process = p then
      n := n + 1;
    end;
  end;
  for s: slot_t do
    if slots[s].busy & !slots[s].fb_queued & slots[s].g.process = p then
      n := n + 1;
    end;
  end;
  for w: word_index_t do
    if w < word_count & words[w].process = p then
      n := n + 1;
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

procedure clear_repeat();
begin
  undefine repeat;
  repeat.pending := false;
end;

procedure remove_queued(i: queue_index_t);
begin
  for k: queue_index_t do
    if k >= i & k < QDEPTH-1 then
      queue[k] := queue[k+1];
    end;
  end;
  undefine queue[QDEPTH-1];
  queue_count := queue_count - 1;
end;

-- the old slot count: every result of the transport block and every drop
procedure count_down(p: proc_t);
begin
  for s: slot_t do
    if slots[s].busy & slots[s].g.process = p & slots[s].count > 0 then
      slots[s].count := slots[s].count - 1;
    end;
  end;
end;

-- no later grant can carry a version that is neither the newest nor that of
-- an outstanding grant, so its reference is dropped
procedure drop_dead_versions(p: proc_t);
begin
  for v: version_t do
    if (isundefined(last_version[p]) | v != last_version[p]) & !version_used(p, v) then
      for c: cbg_t do
        for b: cb_t do
          decoded[p][v][c][b] := false;
          if decoder[p][c][b].busy & !isundefined(decoder[p][c][b].version) &
             decoder[p][c][b].version = v then
            undefine decoder[p][c][b].version;
          end;
        end;
      end;
    end;
  end;
end;

-- A forgotten transport block is new data to its next grant, whose start
-- clears the all-passed flops.
procedure forget(p: proc_t);
begin
  tb_seen[p] := false;
  undefine tb_ndi[p];
end;

-- The entry is freed once it has closed and every job is resolved, and
-- writes the bitmap and the buffer state of the CBG. A code block that failed
-- or lost the job of its held buffer is held, one that lost its job without
-- a held buffer or passed late is missing, and a missing code block is kept
-- only as a flag of the CBG, so the bitmap then holds held bits. A code block
-- above the opening's count keeps the held state of its decision, in either
-- kind of word. A job still in the decoder counts as held, which happens only
-- with COUNT_RESULTS.
procedure free_entry(p: proc_t; c: cbg_t);
var passed: array [cb_t] of boolean;
    held: array [cb_t] of boolean;
    any_held: boolean;
    missing: boolean;
    lost_held: boolean;
    dropped: boolean;
    failed: boolean;
    r: resolution_t;
begin
  any_held := false;
  missing := false;
  lost_held := false;
  dropped := false;
  failed := false;
  undefine passed;
  undefine held;
  for b: cb_t do
    if b <= open[p][c].cb_count_m1 then
      r := open[p][c].resolution[b];
      passed[b] := r = R_IDLE | r = R_PASS | (r = R_LATE & (LATE_PASS = 1 | HELD_BIT));
      held[b] := r = R_FAIL | r = R_WAIT | (r = R_DROP & open[p][c].held_before[b]) |
                 (r = R_LATE & LATE_PASS = 2);
      if held[b] then
        any_held := true;
      elsif !passed[b] then
        missing := true;
      end;
      if !passed[b] then
        failed := true;
      end;
      if r = R_DROP then
        dropped := true;
        if open[p][c].held_before[b] then
          lost_held := true;
        end;
      end;
    elsif KEEP_ABOVE then
      held[b] := open[p][c].held_before[b];
      passed[b] := !held[b];
      if held[b] then
        any_held := true;
      end;
    end;
  end;

  if HELD_BIT then
    if failed & (!dropped | open[p][c].combine_held) then
      mode[p][c] := M_HELD;
    else
      mode[p][c] := M_NONE;
    end;
  elsif EARLIER_LEVEL & any_held & open[p][c].grew & lost_held then
    cover "CBG held at its earlier level" true;
    mode[p][c] := M_PRIOR;
  elsif missing then
    cover "CBG with held and missing buffers" any_held;
    cover "CBG with a missing buffer and none held" !any_held;
    mode[p][c] := M_MIXED;
  elsif any_held then
    mode[p][c] := M_HELD;
  else
    mode[p][c] := M_NONE;
  end;
  if mode[p][c] = M_MIXED | mode[p][c] = M_PRIOR then
    bitmap[p][c] := held;
  else
    bitmap[p][c] := passed;
  end;

  -- the footprint is read only while the CBG holds a buffer, the prior
  -- level only in M_PRIOR
  if mode[p][c] = M_NONE then
    undefine desc[p][c].footprint;
  end;
  if mode[p][c] != M_PRIOR then
    undefine desc[p][c].prior;
  end;
  clear_open(p, c);
end;

procedure try_free(p: proc_t; c: cbg_t);
begin
  if open[p][c].busy & open[p][c].closed &
     (forall b: cb_t do open[p][c].resolution[b] != R_WAIT end) then
    free_entry(p, c);
  end;
end;

-- The close decides the CBG's feedback bit and writes the all-passed flop,
-- which needs every code block of the work passed, none awaiting and none
-- missing. Every result so far merged, and a drop comes only at the cut-off.
procedure close_cbg(p: proc_t; c: cbg_t);
var s: slot_t;
    missing: boolean;
    all_ok: boolean;
    r: resolution_t;
begin
  s := open[p][c].slot;
  missing := false;
  all_ok := true;
  for b: cb_t do
    if b <= open[p][c].cb_count_m1 then
      r := open[p][c].resolution[b];
      if r = R_WAIT | r = R_DROP then
        missing := true;
      end;
      if r != R_IDLE & r != R_PASS then
        all_ok := false;
      end;
    end;
  end;
  cover "CBG closes with a job in the decoder"
    exists b: cb_t do open[p][c].resolution[b] = R_WAIT end;
  all_passed[p][c] := all_ok;
  assert !missing | slots[s].cutoff "timeout bit without a cut-off";
  slots[s].state[c] := CLOSED;
  slots[s].ack[c] := all_ok;
  open[p][c].closed := true;
  if COUNT_RESULTS then
    free_entry(p, c);
  else
    try_free(p, c);
  end;
end;

function nothing_outstanding(p: proc_t; c: cbg_t): boolean;
begin
  return forall b: cb_t do open[p][c].resolution[b] != R_WAIT end;
end;

-- The first result resolves its job. It merges while its CBG is open, and
-- after the close it is discarded but still sets the buffer state: a late
-- pass has freed the buffer and leaves its code block missing.
procedure resolve(p: proc_t; c: cbg_t; b: cb_t; pass: boolean);
begin
  if open[p][c].resolution[b] = R_WAIT then
    if !open[p][c].closed then
      if pass then
        open[p][c].resolution[b] := R_PASS;
      else
        open[p][c].resolution[b] := R_FAIL;
      end;
      if nothing_outstanding(p, c) then
        close_cbg(p, c);
      end;
    else
      cover "late result resolves its job" true;
      cover "late pass leaves its code block missing" pass;
      if pass then
        open[p][c].resolution[b] := R_LATE;
      else
        open[p][c].resolution[b] := R_FAIL;
      end;
      try_free(p, c);
    end;
  end;
end;

procedure drop_job(p: proc_t; c: cbg_t; b: cb_t);
begin
  clear_job(p, c, b);
  if COUNT_RESULTS then
    count_down(p);
  end;
  if open[p][c].busy & open[p][c].resolution[b] = R_WAIT then
    open[p][c].resolution[b] := R_DROP;
  end;
end;

-- At the cut-off the walk reads no further CBG, so a CBG left unread closes
-- at once. A decision still in the decision register is dropped, jobs not
-- dispatched are dropped and open CBGs close with a result missing. A
-- dropped flush, or an unread CBG of new data, leaves a descriptor that no
-- longer matches its soft buffer, so the transport block is forgotten. A
-- dropped combine or an unread CBG of the same data leaves the state as it
-- was.
procedure reach_cutoff(s: slot_t);
var p: proc_t;
    forgotten: boolean;
begin
  p := slots[s].g.process;
  slots[s].cutoff := true;
  forgotten := false;
  for c: cbg_t do
    if slots[s].state[c] = WAITING then
      cover "walk ends with a CBG unread" true;
      cover "walk of the same data ends with a CBG unread" !slots[s].new_data;
      slots[s].state[c] := CLOSED;
      slots[s].ack[c] := false;
      if slots[s].new_data then
        forgotten := true;
      end;
    end;
    for b: cb_t do
      if jobs[p][c][b].loc = PENDING & jobs[p][c][b].slot = s then
        cover "decision dropped" true;
        cover "combine dropped" !jobs[p][c][b].flush;
        if jobs[p][c][b].flush then
          forgotten := true;
        end;
        drop_job(p, c, b);
      elsif jobs[p][c][b].loc = READY & jobs[p][c][b].slot = s then
        cover "job dropped at the head buffer" open[p][c].held_before[b];
        drop_job(p, c, b);
      end;
    end;
    if open[p][c].busy & open[p][c].slot = s & !open[p][c].closed then
      close_cbg(p, c);
    end;
  end;
  if forgotten then
    forget(p);
  end;
  undefine slots[s].new_data;
  undefine slots[s].g.ndi;
  undefine slots[s].g.cbgfi;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  undefine words;
  word_count := 0;
  clear_repeat();
  for p: proc_t do
    sent[p] := 0;
    undefine order[p];
    undefine sent_version[p];
    undefine last_ndi[p];
    undefine last_cb_count_m1[p];
    undefine last_cbg_count_m1[p];
    undefine last_version[p];
    tb_seen[p] := false;
    undefine tb_ndi[p];
    epoch[p] := false;
    for c: cbg_t do
      undefine desc[p][c];
      desc[p][c].valid := false;
      all_passed[p][c] := false;
      mode[p][c] := M_NONE;
      clear_open(p, c);
      for b: cb_t do
        bitmap[p][c][b] := false;
        clear_job(p, c, b);
        undefine decoder[p][c][b];
        decoder[p][c][b].busy := false;
        undefine buffers[p][c][b];
        buffers[p][c][b].held := false;
        for v: version_t do
          decoded[p][v][c][b] := false;
        end;
      end;
    end;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].busy := false;
  end;
  free_units := BUDGET;
end;

-- scheduler sends a grant, same data keeps its CBG and code-block counts,
-- new data names every CBG in cbgti, and cbgti names no CBG above the count
ruleset p: proc_t; ndi: boolean; mask: tx_mask_t; fi: boolean;
        f: fp_t; n: cbg_t; m: cb_t; id: grant_id_t; v: version_t do
rule "grant"
  queue_count < QDEPTH & sent[p] < MAX_SENT &
  (forall c: cbg_t do c <= n | !tx_bit(mask, c) end) &
  (isundefined(last_ndi[p]) | last_ndi[p] != ndi |
   (last_cbg_count_m1[p] = n & last_cb_count_m1[p] = m)) &
  (!isundefined(last_ndi[p]) & last_ndi[p] = ndi |
   (forall c: cbg_t do c > n | tx_bit(mask, c) end)) &
  (!NEW_DATA_IN_ORDER | sent[p] = 0 | last_ndi[p] = ndi) &
  isundefined(sent_version[p][id]) &

  -- new data takes a version that no outstanding grant carries
  (isundefined(last_ndi[p]) | last_ndi[p] != ndi |
   v = last_version[p]) &
  (!isundefined(last_ndi[p]) & last_ndi[p] = ndi |
   ((isundefined(last_version[p]) | v != last_version[p]) & !version_used(p, v)))
==>
begin

  last_ndi[p] := ndi;
  last_cbg_count_m1[p] := n;
  last_cb_count_m1[p] := m;
  last_version[p] := v;
  order[p][sent[p]] := id;
  sent_version[p][id] := v;
  sent[p] := sent[p] + 1;
  drop_dead_versions(p);

  queue[queue_count].late := false;
  queue[queue_count].g.process := p;
  queue[queue_count].g.ndi := ndi;
  for c: cbg_t do
    queue[queue_count].g.tx[c] := tx_bit(mask, c);
  end;
  queue[queue_count].g.cbgfi := fi;
  queue[queue_count].g.cbg_count_m1 := n;
  queue[queue_count].g.footprint := f;
  queue[queue_count].g.cb_count_m1 := m;
  queue[queue_count].g.id := id;
  queue[queue_count].g.version := v;
  queue_count := queue_count + 1;
end;
end;

-- every entry of grant_q is watched for its cut-off
ruleset i: queue_index_t do
rule "queued cut-off"
  i < queue_count & !queue[i].late
==>
begin
  queue[i].late := true;
end;
end;

-- The oldest late grant leaves grant_q while the late-word store has room.
-- It takes no slot and waits for no other grant. Its NDI is judged against
-- the flop state as it leaves, and its word reads the all-passed flops when
-- it is sent.
ruleset i: queue_index_t do
rule "late grant leaves"
  i < queue_count & queue[i].late &
  (forall k: queue_index_t do k >= i | !queue[k].late end) &
  late_words() < LATE_STORE
==>
var p: proc_t;
    ahead: boolean;
    same_data: boolean;
    w: word_index_t;
begin
  p := queue[i].g.process;
  ahead := exists k: queue_index_t do k < i & queue[k].g.process = p end;
  same_data := !ahead & tb_seen[p] & tb_ndi[p] = queue[i].g.ndi;
  cover "late grant leaves ahead of an older grant" ahead;
  cover "late grant leaves beside a slot of its transport block"
    exists s: slot_t do slots[s].busy & !slots[s].fb_queued & slots[s].g.process = p end;

  w := word_count;
  words[w].late := true;
  words[w].process := p;
  words[w].id := queue[i].g.id;
  for c: cbg_t do
    if c > queue[i].g.cbg_count_m1 then
      words[w].cbgs[c] := L_ABSENT;
    elsif !same_data | queue[i].g.cbgfi then
      words[w].cbgs[c] := L_WORK;
    elsif queue[i].g.tx[c] then
      words[w].cbgs[c] := L_PASSED_SKIPS;
    else
      words[w].cbgs[c] := L_NOT_SENT;
    end;
  end;

  -- a word of new data acknowledges nothing and needs no data version
  if same_data then
    words[w].version := queue[i].g.version;
    words[w].cb_count_m1 := queue[i].g.cb_count_m1;
  else
    forget(p);
  end;
  word_count := word_count + 1;
  remove_queued(i);
end;
end;

-- Partition starts the grant at the head of its queue. A grant waits while
-- a late word of its transport block is in the store.
ruleset s: slot_t do
rule "start"
  queue_count > 0 & !queue[0].late & !slots[s].busy &
  (forall k: slot_t do !(slots[k].busy & slots[k].g.process = queue[0].g.process) end) &
  !late_word_of(queue[0].g.process) &
  open_count() < NOPEN
==>
var p: proc_t;
    new_data: boolean;
begin
  p := queue[0].g.process;
  slots[s].busy := true;
  slots[s].g := queue[0].g;
  slots[s].cutoff := false;
  slots[s].fb_queued := false;
  slots[s].fb_sent := false;
  if COUNT_RESULTS then
    slots[s].count := 0;
  end;
  new_data := !tb_seen[p] | tb_ndi[p] != queue[0].g.ndi;
  slots[s].new_data := new_data;
  if process_live(p) then
    epoch[p] := !epoch[p];
  else
    epoch[p] := false;
  end;

  -- new data finds the all-passed flops of its transport block cleared
  for c: cbg_t do
    if c > queue[0].g.cbg_count_m1 then
      slots[s].state[c] := ABSENT;
    elsif !queue[0].g.tx[c] then
      slots[s].state[c] := NOT_SENT;
      slots[s].ack[c] := !new_data & all_passed[p][c];
    elsif !new_data & !queue[0].g.cbgfi & all_passed[p][c] then
      cover "passed CBG skipped" true;
      slots[s].state[c] := CLOSED;
      slots[s].ack[c] := true;
    else
      slots[s].state[c] := WAITING;
    end;
  end;

  -- a CBG with work reads as not passed until it closes, also to a late
  -- grant that leaves grant_q meanwhile
  for c: cbg_t do
    if new_data | slots[s].state[c] = WAITING then
      all_passed[p][c] := false;
    end;

    -- Only the decision reads the valid bit, so clearing it stands for the
    -- current-data bit of the design. The NDI is then not read, nor are the
    -- bitmap and code-block count of a CBG that holds no buffer.
    if new_data & CURRENT_DATA then
      desc[p][c].valid := false;
      undefine desc[p][c].ndi;
      if mode[p][c] = M_NONE then
        undefine desc[p][c].cb_count_m1;
        undefine bitmap[p][c];
      end;
    end;
  end;
  tb_seen[p] := true;
  tb_ndi[p] := queue[0].g.ndi;

  -- idle from here on
  undefine slots[s].g.tx;
  undefine slots[s].g.cbg_count_m1;
  remove_queued(0);
end;
end;

-- Descriptor read-modify-write of one CBG, lowest first, into the decision
-- register. The walk reads no CBG past its grant's cut-off.
ruleset s: slot_t; c: cbg_t do
rule "decide"
  slots[s].busy & !slots[s].fb_queued & !slots[s].cutoff & slots[s].state[c] = WAITING &
  first_waiting(s, c) &
  open_count() < NOPEN & !decision_pending()
==>
var p: proc_t;
    flush: boolean;
    every: boolean;
    held: boolean;
    f: fp_t;
    level: fp_t;
    kept: boolean;
begin
  p := slots[s].g.process;
  f := slots[s].g.footprint;
  assert !open[p][c].busy "CBG opened twice";

  -- A CBG that no flush wrote since new data started, also one above the
  -- count of an earlier grant, may hold the NDI and pass bits of older data.
  flush := !desc[p][c].valid | slots[s].g.cbgfi | slots[s].new_data;
  if !flush then
    flush := desc[p][c].ndi != slots[s].g.ndi | desc[p][c].cb_count_m1 != slots[s].g.cb_count_m1;
  end;
  if mode[p][c] != M_NONE then
    level := held_level(p, c);
  end;

  -- a buffer kept above the grant's count stays at the level, so the level
  -- is written back whatever the footprint
  kept := exists b: cb_t do b > slots[s].g.cb_count_m1 & held_code_block(p, c, b) end;
  cover "held buffer above the count keeps the level" kept & f > level;

  -- passes are not kept in M_MIXED and M_PRIOR, so every code block gets a job
  every := flush | mode[p][c] = M_MIXED | mode[p][c] = M_PRIOR;

  open[p][c].busy := true;
  open[p][c].closed := false;
  open[p][c].slot := s;
  open[p][c].cb_count_m1 := slots[s].g.cb_count_m1;
  open[p][c].grew := mode[p][c] != M_NONE & f > level;
  if HELD_BIT then
    open[p][c].combine_held := !flush & mode[p][c] = M_HELD & f <= level;
  end;
  for b: cb_t do
    held := held_code_block(p, c, b);
    open[p][c].held_before[b] := held & b > slots[s].g.cb_count_m1;
    cover "held buffer above the count of a flush" held & b > slots[s].g.cb_count_m1;
    if b <= slots[s].g.cb_count_m1 & (every | !bitmap[p][c][b]) then
      open[p][c].resolution[b] := R_WAIT;
      open[p][c].held_before[b] := held;
      assert jobs[p][c][b].loc = NONE "job tag still live";
      jobs[p][c][b].loc := PENDING;
      jobs[p][c][b].slot := s;
      jobs[p][c][b].flush := flush;
      if mode[p][c] = M_NONE then
        jobs[p][c][b].charge := f;
      elsif held then
        assert buffers[p][c][b].held "growth charge for a buffer that is not held";
        if f > level then
          jobs[p][c][b].charge := f - level;
        else
          jobs[p][c][b].charge := 0;
        end;
      elsif f > level then
        jobs[p][c][b].charge := f;
      else
        jobs[p][c][b].charge := level;
      end;
      if COUNT_RESULTS then
        slots[s].count := slots[s].count + 1;
      end;
    else
      open[p][c].resolution[b] := R_IDLE;
    end;
  end;

  desc[p][c].valid := true;
  desc[p][c].ndi := slots[s].g.ndi;
  desc[p][c].cb_count_m1 := slots[s].g.cb_count_m1;
  if mode[p][c] = M_NONE then
    desc[p][c].footprint := f;
    desc[p][c].prior := f;
  else
    if level > f | kept then
      desc[p][c].footprint := level;
    else
      desc[p][c].footprint := f;
    end;
    desc[p][c].prior := level;
  end;
  slots[s].state[c] := OPENED;

  -- idle after the last decision
  if forall k: cbg_t do slots[s].state[k] != WAITING end then
    undefine slots[s].new_data;
    undefine slots[s].g.ndi;
    undefine slots[s].g.cbgfi;
  end;

  -- A late job falls one generation behind. A repeat comes within D of the
  -- decoder taking its job, and the CBG is granted again at least D after
  -- the word of the grant that carried it, so a repeat meets at most one
  -- reopening.
  for b: cb_t do
    if decoder[p][c][b].busy then
      decoder[p][c][b].gen_offset := (decoder[p][c][b].gen_offset + 1) % 4;
      decoder[p][c][b].stale := true;
    end;
  end;
  if repeat.pending & repeat.process = p & repeat.cbg = c then
    if repeat.reopened then
      clear_repeat();
    else
      repeat.reopened := true;
    end;
  end;

  if nothing_outstanding(p, c) then
    close_cbg(p, c);
  end;
end;
end;

ruleset p: proc_t; c: cbg_t; b: cb_t do

-- the expander takes the decision register's code blocks in order, those of
-- held buffers first
rule "expand"
  jobs[p][c][b].loc = PENDING &
  (forall n: cb_t do !expanded_before(p, c, n, b) | jobs[p][c][n].loc != PENDING end)
==>
begin
  cover "held code block expanded first" exists n: cb_t do n < b & jobs[p][c][n].loc = PENDING end;
  jobs[p][c][b].loc := READY;
  undefine jobs[p][c][b].flush;
end;

-- top dispatches a job that fits, charging it
rule "dispatch"
  may_dispatch(p, c, b) & jobs[p][c][b].charge <= free_units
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
  decoder[p][c][b].version := slots[jobs[p][c][b].slot].g.version;
  decoder[p][c][b].epoch := epoch[p];
  clear_job(p, c, b);
end;

-- decoder returns a result, possibly after the cut-off, and may send it again
ruleset pass: boolean; again: boolean do
rule "result"
  decoder[p][c][b].busy & (!again | REPEATS & !repeat.pending)
==>
begin
  -- combining memory controller, whose release the top takes at once
  assert buffers[p][c][b].held "result for a buffer the controller does not hold";
  if pass then
    assert free_units + buffers[p][c][b].total <= BUDGET "budget saturates";
    free_units := free_units + buffers[p][c][b].total;
    undefine buffers[p][c][b];
    buffers[p][c][b].held := false;
    if !isundefined(decoder[p][c][b].version) then
      decoded[p][decoder[p][c][b].version][c][b] := true;
    end;
  end;

  -- With COUNT_RESULTS a result can come after its entry was freed, and a
  -- pass then clears the buffer state of its code block at once.
  if open[p][c].busy & decoder[p][c][b].gen_offset = 0 then
    assert !decoder[p][c][b].stale "stale result merged";
    resolve(p, c, b, pass);
  elsif pass & mode[p][c] = M_HELD then
    bitmap[p][c][b] := true;
  elsif pass & mode[p][c] != M_NONE then
    bitmap[p][c][b] := false;
  end;
  if COUNT_RESULTS then
    count_down(p);
  end;

  if again then
    repeat.pending := true;
    repeat.process := p;
    repeat.cbg := c;
    repeat.cb := b;
    repeat.pass := pass;
    repeat.reopened := false;
  end;
  undefine decoder[p][c][b];
  decoder[p][c][b].busy := false;
end;
end;

end;

-- A repeated result resolves nothing. While its CBG is open it merges, which
-- changes nothing as it has the outcome of the first. After the close, while
-- another job of the entry awaits, the partition cannot tell it from a first
-- result, so a repeated pass leaves its code block missing. Once no job
-- awaits, the entry is freed and the result is discarded.
rule "repeated result"
  repeat.pending
==>
var p: proc_t;
    c: cbg_t;
    b: cb_t;
begin
  p := repeat.process;
  c := repeat.cbg;
  b := repeat.cb;
  if open[p][c].busy & !repeat.reopened & !open[p][c].closed then
    cover "repeated result merges" true;
    assert open[p][c].resolution[b] = R_PASS | open[p][c].resolution[b] = R_FAIL
      "repeat merged ahead of its first result";
  elsif open[p][c].busy & !repeat.reopened then
    cover "repeated result after the close" true;
    if repeat.pass & open[p][c].resolution[b] = R_PASS then
      cover "repeated pass leaves a merged code block missing" true;
      open[p][c].resolution[b] := R_LATE;
    end;
  else
    cover "repeated result discarded" true;
    cover "repeated result discarded after a reopening" repeat.reopened;
  end;
  if COUNT_RESULTS then
    count_down(p);
  end;
  clear_repeat();
end;

ruleset s: slot_t do

-- time passes to the grant's cut-off
rule "cut-off"
  slots[s].busy & !slots[s].fb_queued & !slots[s].cutoff
==>
begin
  reach_cutoff(s);
end;

-- fb_build queues the word once every transmitted CBG is closed
rule "queue word"
  slots[s].busy & !slots[s].fb_queued &
  (forall c: cbg_t do
     slots[s].state[c] = ABSENT | slots[s].state[c] = NOT_SENT | slots[s].state[c] = CLOSED
   end)
==>
var w: word_index_t;
    p: proc_t;
    count: job_count_t;
begin
  assert word_count < NWORD "word store overflow";
  p := slots[s].g.process;
  w := word_count;
  undefine words[w];
  words[w].late := false;
  words[w].slot := s;
  words[w].process := p;
  words[w].id := slots[s].g.id;
  word_count := word_count + 1;

  -- a slot that waits for its word to leave and its entries to be freed
  -- keeps only these
  if COUNT_RESULTS then
    count := slots[s].count;
  end;
  undefine slots[s];
  slots[s].busy := true;
  slots[s].g.process := p;
  slots[s].fb_queued := true;
  slots[s].fb_sent := false;
  if COUNT_RESULTS then
    slots[s].count := count;
  end;
end;

rule "free slot"
  slots[s].busy & slots[s].fb_sent &
  (COUNT_RESULTS & slots[s].count = 0 |
   !COUNT_RESULTS &
   (forall p: proc_t do forall c: cbg_t do !open[p][c].busy | open[p][c].slot != s end end))
==>
begin
  undefine slots[s];
  slots[s].busy := false;
end;

end;

-- Slot words leave in the order in which they were queued, and late words
-- in theirs. Either kind may go first, which covers the turns that the two
-- take while both wait.
ruleset late: boolean do
rule "send word"
  exists w: word_index_t do w < word_count & words[w].late = late end
==>
var i: word_index_t;
    p: proc_t;
    found: boolean;
    position: position_t;
    ack: boolean;
begin
  found := false;
  for w: word_index_t do
    if !found & w < word_count & words[w].late = late then
      found := true;
      i := w;
    end;
  end;
  p := words[i].process;
  found := false;
  for k: position_t do
    if !found & k < sent[p] & order[p][k] = words[i].id then
      found := true;
      position := k;
    end;
  end;
  assert found "feedback word for a grant without one outstanding";

  -- only a late grant's word can pass an older grant's
  if !late then
    assert position = 0 "feedback word of a started grant before an older grant's";
    slots[words[i].slot].fb_sent := true;
  else
    cover "late word passes a slot word" exists w: word_index_t do w < i & !words[w].late end;
    for c: cbg_t do
      ack := (words[i].cbgs[c] = L_PASSED_SKIPS | words[i].cbgs[c] = L_NOT_SENT) &
             all_passed[p][c];
      assert !ack | was_decoded(p, words[i].version, c, words[i].cb_count_m1)
        "late word acknowledges data that was not decoded";
    end;
  end;
  for k: position_t do
    if k >= position & k < sent[p] - 1 then
      order[p][k] := order[p][k+1];
    end;
  end;
  undefine order[p][sent[p] - 1];
  sent[p] := sent[p] - 1;
  undefine sent_version[p][words[i].id];
  drop_dead_versions(p);

  for w: word_index_t do
    if w >= i & w < NWORD-1 then
      words[w] := words[w+1];
    end;
  end;
  undefine words[NWORD-1];
  word_count := word_count - 1;
end;
end;

-- order
invariant "no grant starts while a job of the grant before it is unresolved"
  forall p: proc_t do forall c: cbg_t do forall b: cb_t do
    !decoder[p][c][b].busy | decoder[p][c][b].epoch = epoch[p]
  end end end;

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

invariant "entry belongs to a live slot of its process"
  forall p: proc_t do forall c: cbg_t do
    !open[p][c].busy |
    (slots[open[p][c].slot].busy & slots[open[p][c].slot].g.process = p &
     (open[p][c].closed |
      (!slots[open[p][c].slot].fb_queued & slots[open[p][c].slot].state[c] = OPENED)))
  end end;

invariant "every outstanding grant is queued, started or in the word store once"
  forall p: proc_t do grants_of(p) = sent[p] end;

invariant "late words fit the store"
  late_words() <= LATE_STORE;

-- data
-- A started grant's ACKs stand in its slot until its word is built, and
-- a late grant's ACKs are checked as its word is built.
invariant "no CBG acknowledged for data that was not decoded"
  forall s: slot_t do forall c: cbg_t do
    !slots[s].busy | slots[s].fb_queued |
    !(slots[s].state[c] = CLOSED | slots[s].state[c] = NOT_SENT) | !slots[s].ack[c] |
    was_decoded(slots[s].g.process, slots[s].g.version, c, slots[s].g.cb_count_m1)
  end end;

-- occupancy
invariant "charges and releases balance"
  free_units + charged_units() = BUDGET;

invariant "the budget never counts less than the controller holds"
  BUDGET - free_units >= held_size();

invariant "held memory is charged"
  forall p: proc_t do forall c: cbg_t do forall b: cb_t do
    !buffers[p][c][b].held | buffers[p][c][b].total >= buffers[p][c][b].size
  end end end;

-- the buffer state of an opening is written when its entry is freed
invariant "a code block counted as held has its buffer at the controller"
  forall p: proc_t do forall c: cbg_t do forall b: cb_t do
    open[p][c].busy | !held_code_block(p, c, b) | buffers[p][c][b].held
  end end end;

-- The design reads the all-passed flop masked with held_map, which the
-- model leaves out, so no CBG whose word holds held bits may read as passed.
invariant "a passed CBG has a word of pass bits"
  forall p: proc_t do forall c: cbg_t do
    !all_passed[p][c] | mode[p][c] = M_NONE | mode[p][c] = M_HELD
  end end;

-- progress
invariant "a job that grows no held buffer is not stuck behind the budget"
  !stuck();

liveness "every grant gets its feedback"
  forall s: slot_t do !slots[s].busy | slots[s].fb_queued end;
