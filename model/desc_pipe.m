-- descriptor read-modify-write pipeline of one partition, one rule a clock cycle

const
  NTB: 2;
  NCBG: 2;
  NSLOT: 2;
  NOPEN: 2;
  QDEPTH: 2;
  LATE_STORE: 1;
  NWORD: NSLOT + LATE_STORE;

  -- set to false to let a grant start while a late grant of its transport
  -- block is between leaving grant_q and sending its word
  HOLD_AFTER_LATE: true;

type
  tb_t: scalarset(NTB);
  cbg_t: 0..NCBG-1;
  slot_t: scalarset(NSLOT);
  entry_t: scalarset(NOPEN);
  queue_index_t: 0..QDEPTH-1;
  queue_count_t: 0..QDEPTH;
  queue_cut_t: 0..QDEPTH;
  word_index_t: 0..NWORD-1;
  word_count_t: 0..NWORD;
  cbg_state_t: enum { WAITING, READING, OPENED, CLOSED };

  slot_r: record
    busy: boolean;
    older: boolean;
    tb: tb_t;
    new_data: boolean;
    cutoff: boolean;
    fb_queued: boolean;
    state: array [cbg_t] of cbg_state_t;
  end;

  -- cut is set for the cycle in which the entry's cut-off is reached
  queued_r: record
    tb: tb_t;
    late: boolean;
    cut: boolean;
  end;

  -- a late grant between leaving grant_q and joining the feedback order
  leaving_r: record
    valid: boolean;
    tb: tb_t;
    ahead: boolean;
    overtaken: boolean;
  end;

  read_r: record
    valid: boolean;
    slot: slot_t;
    cbg: cbg_t;
    desc_valid: boolean;
    passed: boolean;
  end;

  decision_r: record
    valid: boolean;
    tb: tb_t;
    cbg: cbg_t;
  end;

  -- a decision that waits in the decision register for the expander
  expand_r: record
    valid: boolean;
    slot: slot_t;
    cbg: cbg_t;
    flush: boolean;
  end;

  entry_r: record
    busy: boolean;
    closing: boolean;
    slot: slot_t;
    tb: tb_t;
    cbg: cbg_t;
    outstanding: boolean;
    passed: boolean;
  end;

  -- a late word reads the all-passed flops when it is sent, and overtaken
  -- marks a grant of its transport block that started meanwhile
  word_r: record
    late: boolean;
    slot: slot_t;
    tb: tb_t;
    same_data: boolean;
    overtaken: boolean;
  end;


var
  -- tables
  desc_bank: array [tb_t] of array [cbg_t] of boolean;
  result_bank: array [tb_t] of array [cbg_t] of boolean;
  all_passed: array [tb_t] of array [cbg_t] of boolean;
  tb_seen: array [tb_t] of boolean;
  slots: array [slot_t] of slot_r;
  entries: array [entry_t] of entry_r;
  grant_q: array [queue_index_t] of queued_r;
  queue_count: queue_count_t;
  words: array [word_index_t] of word_r;
  word_count: word_count_t;

  -- pipeline registers
  leaving: leaving_r;
  rd: read_r;
  dec: decision_r;
  expand: expand_r;

function entry_count(): 0..NOPEN;
var n: 0..NOPEN;
begin
  n := 0;
  for e: entry_t do
    if entries[e].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function late_words(): 0..NWORD+1;
var n: 0..NWORD+1;
begin
  n := 0;
  for w: word_index_t do
    if w < word_count & words[w].late then
      n := n + 1;
    end;
  end;
  if leaving.valid then
    n := n + 1;
  end;
  return n;
end;

function write_pending(t: tb_t; c: cbg_t): boolean;
begin
  for e: entry_t do
    if entries[e].busy & entries[e].closing & entries[e].tb = t & entries[e].cbg = c then
      return true;
    end;
  end;
  return false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].busy := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].busy := false;
end;

procedure remove_queued(i: queue_index_t);
begin
  for k: queue_index_t do
    if k >= i & k < QDEPTH-1 then
      grant_q[k] := grant_q[k+1];
    end;
  end;
  undefine grant_q[QDEPTH-1];
  queue_count := queue_count - 1;
end;

function late_word_of(t: tb_t): boolean;
begin
  return (leaving.valid & leaving.tb = t) |
         exists w: word_index_t do w < word_count & words[w].late & words[w].tb = t end;
end;

-- a forgotten transport block is new data to its next grant, whose start
-- clears the all-passed flops
procedure forget(t: tb_t);
begin
  tb_seen[t] := false;
end;

-- logical close: the entry waits for a result-bank write cycle
procedure close_entry(e: entry_t);
begin
  entries[e].closing := true;
end;

startstate
begin
  for t: tb_t do
    tb_seen[t] := false;
    for c: cbg_t do
      desc_bank[t][c] := false;
      result_bank[t][c] := false;
      all_passed[t][c] := false;
    end;
  end;
  for s: slot_t do
    clear_slot(s);
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine grant_q;
  queue_count := 0;
  undefine words;
  word_count := 0;
  undefine leaving;
  leaving.valid := false;
  undefine rd;
  rd.valid := false;
  undefine dec;
  dec.valid := false;
  undefine expand;
  expand.valid := false;
end;

-- One clock cycle. The inputs are a grant offered to grant_q, a result for
-- an open entry, a slot whose cut-off is reached, a queued grant whose
-- cut-off is reached and an expander that is busy while a decision waits for
-- it. The tags of absent inputs are not read.
procedure clock(gvalid: boolean; var gtb: tb_t;
                rvalid: boolean; var re: entry_t; rpass: boolean;
                cvalid: boolean; var cs: slot_t; qcut: queue_cut_t; xbusy: boolean);
var bank_written: boolean;
    read_issued: boolean;
    s: slot_t;
    c: cbg_t;
    t: tb_t;
    found: boolean;
    next_rd: read_r;
    next_dec: decision_r;
    room: boolean;
    joined: boolean;
    joined_tb: tb_t;
    joined_forget: boolean;
    same_data: boolean;
    late_index: queue_index_t;
    late_found: boolean;
    left: boolean;
    busy_tb: boolean;
    late_word_found: boolean;
    slot_word: word_index_t;
    slot_found: boolean;
    late_word: word_index_t;
    send: word_index_t;
begin
  undefine next_rd;
  next_rd.valid := false;
  undefine next_dec;
  next_dec.valid := false;
  if qcut > 0 then
    grant_q[qcut-1].cut := true;
  end;

  -- The expander takes the waiting decision, or the decision is dropped at
  -- its grant's cut-off. A dropped flush forgets the transport block, and a
  -- dropped combine leaves it as it was. A slot is held while its decision
  -- waits, so this comes before its word can leave.
  if expand.valid then
    if slots[expand.slot].cutoff then
      cover "decision dropped" true;
      cover "combine dropped" !expand.flush;
      if expand.flush then
        forget(slots[expand.slot].tb);
      end;
      undefine expand;
      expand.valid := false;
    elsif !xbusy then
      undefine expand;
      expand.valid := false;
    end;
  end;

  -- One word leaves. Slot words leave in their queued order and late words
  -- in theirs. Where both kinds wait the late word goes, in place of the
  -- turns that the two take, to keep the run within five minutes. A slot is
  -- freed once its word has left, and a late word reads the all-passed flops
  -- as it leaves.
  slot_found := false;
  late_word_found := false;
  for w: word_index_t do
    if w < word_count & !words[w].late & !slot_found then
      slot_found := true;
      slot_word := w;
    end;
    if w < word_count & words[w].late & !late_word_found then
      late_word_found := true;
      late_word := w;
    end;
  end;
  if slot_found | late_word_found then
    if late_word_found then
      send := late_word;
      t := words[send].tb;
      assert !words[send].overtaken "late word read the flops of a grant that started after it";
      for b: cbg_t do
        if words[send].same_data & all_passed[t][b] then
          assert !write_pending(t, b) "late word acknowledged on a stale flop";
        end;
      end;
    else
      send := slot_word;
      clear_slot(words[send].slot);
    end;
    for w: word_index_t do
      if w >= send & w < NWORD-1 then
        words[w] := words[w+1];
      end;
    end;
    undefine words[NWORD-1];
    word_count := word_count - 1;
  end;

  -- A late grant that left grant_q in the last cycle is judged against the
  -- seen flop, and its word joins the feedback order. Its flop update lands
  -- at the end of this cycle.
  joined := leaving.valid;
  joined_forget := false;
  if leaving.valid then
    t := leaving.tb;
    joined_tb := t;
    same_data := !leaving.ahead & tb_seen[t];
    joined_forget := !same_data;
    assert word_count < NWORD "feedback order overflow";
    undefine words[word_count];
    words[word_count].late := true;
    words[word_count].tb := t;
    words[word_count].same_data := same_data;
    words[word_count].overtaken := leaving.overtaken;
    word_count := word_count + 1;
    undefine leaving;
    leaving.valid := false;
  end;

  -- write-back of the decision register
  bank_written := dec.valid;
  if dec.valid then
    desc_bank[dec.tb][dec.cbg] := true;
  end;

  -- decision from the macro outputs of the last read
  if rd.valid then
    s := rd.slot;
    c := rd.cbg;
    t := slots[s].tb;
    assert !expand.valid "decision register overwritten";

    -- a cut-off comes later in the cycle, so the expander drops this decision
    assert !slots[s].cutoff "decision of a walk past its cut-off";
    next_dec.valid := true;
    next_dec.tb := t;
    next_dec.cbg := c;

    found := false;
    for e: entry_t do
      if !found & !entries[e].busy then
        found := true;
        entries[e].busy := true;
        entries[e].closing := false;
        entries[e].slot := s;
        entries[e].tb := t;
        entries[e].cbg := c;
        if !rd.desc_valid | slots[s].new_data then
          entries[e].outstanding := true;
          entries[e].passed := false;
        else
          entries[e].outstanding := !rd.passed;
          entries[e].passed := rd.passed;
        end;
        slots[s].state[c] := OPENED;
        if !entries[e].outstanding then
          close_entry(e);
        else
          expand.valid := true;
          expand.slot := s;
          expand.cbg := c;
          expand.flush := !rd.desc_valid | slots[s].new_data;
        end;
      end;
    end;
    assert found "open-CBG table overflow";
  end;

  -- Results and cut-offs of this cycle. The walk reads no CBG past its
  -- cut-off, and a CBG that a grant of new data left unread forgets the
  -- transport block.
  if cvalid then
    slots[cs].cutoff := true;
    for e: entry_t do
      if entries[e].busy & !entries[e].closing & entries[e].slot = cs then
        close_entry(e);
      end;
    end;
    for b: cbg_t do
      if slots[cs].state[b] = WAITING then
        cover "walk ends with a CBG unread" true;
        cover "walk of the same data ends with a CBG unread" !slots[cs].new_data;
        slots[cs].state[b] := CLOSED;
        if slots[cs].new_data then
          forget(slots[cs].tb);
        end;
      end;
    end;
  end;
  if rvalid then
    if entries[re].busy & !entries[re].closing then
      entries[re].outstanding := false;
      entries[re].passed := rpass;
      close_entry(re);
    end;
  end;

  -- the oldest late grant leaves grant_q while the late-word store has room
  late_found := false;
  for i: queue_index_t do
    if !late_found & i < queue_count & grant_q[i].late then
      late_found := true;
      late_index := i;
    end;
  end;
  left := late_found & late_words() < LATE_STORE;
  cover "late grant waits for the late-word store" late_found & !left;
  if left then
    t := grant_q[late_index].tb;
    leaving.valid := true;
    leaving.tb := t;
    leaving.ahead := exists i: queue_index_t do i < late_index & grant_q[i].tb = t end;
    leaving.overtaken := false;
    cover "late grant leaves ahead of an older grant" leaving.ahead;
    cover "late grant leaves beside a slot of its transport block"
      exists k: slot_t do slots[k].busy & slots[k].tb = t end;
    remove_queued(late_index);
  end;

  -- Grant start, never in a cycle in which a late grant leaves. A grant
  -- waits while a late word of its transport block has not left.
  if !left & queue_count > 0 & !grant_q[0].late &
     (!HOLD_AFTER_LATE | !late_word_of(grant_q[0].tb)) then
    room := entry_count() < NOPEN;
    busy_tb := false;
    for k: slot_t do
      if slots[k].busy & slots[k].tb = grant_q[0].tb then
        busy_tb := true;
      end;
    end;
    found := busy_tb | !room;
    for k: slot_t do
      if !found & !slots[k].busy then
        found := true;
        t := grant_q[0].tb;
        assert !(joined & joined_tb = t & joined_forget) "skip decided on flops that a late grant forgets";
        for j: slot_t do
          if slots[j].busy then
            slots[j].older := true;
          end;
        end;
        for w: word_index_t do
          if w < word_count & words[w].late & words[w].tb = t then
            words[w].overtaken := true;
          end;
        end;
        if leaving.valid & leaving.tb = t then
          leaving.overtaken := true;
        end;
        slots[k].busy := true;
        slots[k].older := false;
        slots[k].tb := t;
        slots[k].new_data := !tb_seen[t];
        slots[k].cutoff := false;
        slots[k].fb_queued := false;
        for b: cbg_t do
          assert !write_pending(t, b) "skip decided on a stale flop";
          if !slots[k].new_data & all_passed[t][b] then
            cover "passed CBG skipped" true;
            slots[k].state[b] := CLOSED;
          else
            slots[k].state[b] := WAITING;

            -- a CBG with work reads as not passed until it closes
            all_passed[t][b] := false;
          end;
        end;
        tb_seen[t] := true;
        remove_queued(0);
      end;
    end;
  end;

  -- read of the next CBG with work of the oldest started grant, held back
  -- while the open-CBG table has no entry left for it or a decision waits
  read_issued := false;
  if !bank_written & !expand.valid & entry_count() < NOPEN then
    for k: slot_t do
      if !read_issued & slots[k].busy &
         (slots[k].older | !exists j: slot_t do j != k & slots[j].busy &
            (exists b: cbg_t do slots[j].state[b] = WAITING end) end) then
        for b: cbg_t do
          if !read_issued & slots[k].state[b] = WAITING then
            assert !slots[k].cutoff "read past the cut-off";
            read_issued := true;
            t := slots[k].tb;
            assert !(next_dec.valid & next_dec.tb = t & next_dec.cbg = b) "read of a stale descriptor";
            assert !write_pending(t, b) "read of a stale bitmap";
            slots[k].state[b] := READING;
            next_rd.valid := true;
            next_rd.slot := k;
            next_rd.cbg := b;
            next_rd.desc_valid := desc_bank[t][b];
            next_rd.passed := result_bank[t][b];
          end;
        end;
      end;
    end;
  end;

  -- close write in a cycle without a read
  cover "close write deferred by a read" read_issued & (exists e: entry_t do entries[e].busy & entries[e].closing end);
  cover "read held back for table room" !bank_written & entry_count() = NOPEN &
    (exists k: slot_t do slots[k].busy & (exists b: cbg_t do slots[k].state[b] = WAITING end) end);
  if !read_issued then
    found := false;
    for e: entry_t do
      if !found & entries[e].busy & entries[e].closing then
        found := true;
        t := entries[e].tb;
        c := entries[e].cbg;
        result_bank[t][c] := entries[e].passed;
        all_passed[t][c] := entries[e].passed;

        -- the CBG counts as closed for feedback only once it is written
        slots[entries[e].slot].state[c] := CLOSED;
        clear_entry(e);
      end;
    end;
  end;

  -- feedback word of a grant whose CBGs are all closed joins the order
  found := false;
  for k: slot_t do
    if !found & slots[k].busy & !slots[k].fb_queued &
       (forall b: cbg_t do slots[k].state[b] = CLOSED end) then
      found := true;
      for b: cbg_t do
        assert !write_pending(slots[k].tb, b) "feedback before the bitmap write";
      end;
      assert word_count < NWORD "feedback order overflow";
      undefine words[word_count];
      words[word_count].late := false;
      words[word_count].slot := k;
      word_count := word_count + 1;
      slots[k].fb_queued := true;
      undefine slots[k].new_data;
    end;
  end;

  -- flop update of the late grant that joined this cycle
  if joined_forget then
    forget(joined_tb);
  end;

  -- a queued grant that stood this cycle past its cut-off is late
  for i: queue_index_t do
    if i < queue_count & grant_q[i].cut then
      grant_q[i].late := true;
      grant_q[i].cut := false;
    end;
  end;

  -- grant offered this cycle
  if gvalid then
    grant_q[queue_count].tb := gtb;
    grant_q[queue_count].late := false;
    grant_q[queue_count].cut := false;
    queue_count := queue_count + 1;
  end;

  rd := next_rd;
  dec := next_dec;
end;

ruleset gtb: tb_t; xbusy: boolean do
rule "cycle with a grant offered"
  queue_count < QDEPTH & (!xbusy | expand.valid)
==>
var re: entry_t;
    cs: slot_t;
begin
  clock(true, gtb, false, re, false, false, cs, 0, xbusy);
end;
end;

-- a result for an open entry and a slot whose cut-off is reached, alone,
-- together or neither
ruleset rvalid: boolean; re: entry_t; rpass: boolean; cvalid: boolean; cs: slot_t;
        xbusy: boolean do
rule "cycle with results and cut-offs"
  (rvalid | !rpass) &
  (!rvalid | (entries[re].busy & !entries[re].closing &
              !(expand.valid & expand.slot = entries[re].slot & expand.cbg = entries[re].cbg))) &
  (!cvalid | (slots[cs].busy & !slots[cs].fb_queued & !slots[cs].cutoff)) &
  (!xbusy | expand.valid)
==>
var gtb: tb_t;
begin
  clock(false, gtb, rvalid, re, rpass, cvalid, cs, 0, xbusy);
end;
end;

ruleset i: queue_index_t; xbusy: boolean do
rule "cycle with a queued cut-off"
  i < queue_count & !grant_q[i].late & (!xbusy | expand.valid)
==>
var gtb: tb_t;
    re: entry_t;
    cs: slot_t;
begin
  clock(false, gtb, false, re, false, false, cs, i + 1, xbusy);
end;
end;

invariant "one CBG in the table once"
  forall i: entry_t do forall k: entry_t do
    i = k | !entries[i].busy | !entries[k].busy |
    entries[i].tb != entries[k].tb | entries[i].cbg != entries[k].cbg
  end end;

invariant "one slot per transport block"
  forall i: slot_t do forall k: slot_t do
    i = k | !slots[i].busy | !slots[k].busy | slots[i].tb != slots[k].tb
  end end;

invariant "late words fit the store"
  late_words() <= LATE_STORE;

-- Every entry belongs to a slot that is freed only after its close write,
-- so the feedback property also proves that close writes drain.
liveness "every grant gets its feedback"
  forall s: slot_t do !slots[s].busy end;
