-- descriptor read-modify-write pipeline of one partition, one rule a clock cycle

const
  NTB: 2;
  NCBG: 2;
  NSLOT: 2;
  NOPEN: 2;

type
  tb_t: scalarset(NTB);
  cbg_t: 0..NCBG-1;
  slot_t: scalarset(NSLOT);
  entry_t: scalarset(NOPEN);
  cbg_state_t: enum { WAITING, READING, OPENED, CLOSED };

  slot_r: record
    busy: boolean;
    older: boolean;
    tb: tb_t;
    ndi: boolean;
    new_data: boolean;
    cutoff: boolean;
    state: array [cbg_t] of cbg_state_t;
  end;

  desc_r: record
    valid: boolean;
    ndi: boolean;
  end;

  grant_r: record
    valid: boolean;
    tb: tb_t;
    ndi: boolean;
  end;

  read_r: record
    valid: boolean;
    slot: slot_t;
    cbg: cbg_t;
    desc: desc_r;
    passed: boolean;
  end;

  decision_r: record
    valid: boolean;
    tb: tb_t;
    cbg: cbg_t;
    desc: desc_r;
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


var
  -- tables
  desc_bank: array [tb_t] of array [cbg_t] of desc_r;
  result_bank: array [tb_t] of array [cbg_t] of boolean;
  all_passed: array [tb_t] of array [cbg_t] of boolean;
  tb_seen: array [tb_t] of boolean;
  tb_ndi: array [tb_t] of boolean;
  slots: array [slot_t] of slot_r;
  entries: array [entry_t] of entry_r;

  -- pipeline registers
  grant_q: grant_r;
  rd: read_r;
  dec: decision_r;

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

-- logical close: the entry waits for a result-bank write cycle
procedure close_entry(e: entry_t);
begin
  entries[e].closing := true;
end;

startstate
begin
  for t: tb_t do
    tb_seen[t] := false;
    undefine tb_ndi[t];
    for c: cbg_t do
      undefine desc_bank[t][c];
      desc_bank[t][c].valid := false;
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
  grant_q.valid := false;
  undefine rd;
  rd.valid := false;
  undefine dec;
  dec.valid := false;
end;

-- inputs of the cycle: a grant offered to grant_q, or a result for an open
-- entry and a slot whose cut-off is reached, alone or together
ruleset gvalid: boolean; gtb: tb_t; gndi: boolean;
        rvalid: boolean; re: entry_t; rpass: boolean;
        cvalid: boolean; cs: slot_t do
rule "cycle"
  (gvalid | !gndi) &
  (!gvalid | (!grant_q.valid & !rvalid & !cvalid)) &
  (rvalid | !rpass) &
  (!rvalid | (entries[re].busy & !entries[re].closing)) &
  (!cvalid | (slots[cs].busy & !slots[cs].cutoff))
==>
var bank_written: boolean;
    read_issued: boolean;
    s: slot_t;
    c: cbg_t;
    t: tb_t;
    found: boolean;
    next_rd: read_r;
    next_dec: decision_r;
    room: boolean;
begin
  undefine next_rd;
  next_rd.valid := false;
  undefine next_dec;
  next_dec.valid := false;

  -- write-back of the decision register
  bank_written := dec.valid;
  if dec.valid then
    desc_bank[dec.tb][dec.cbg] := dec.desc;
  end;

  -- decision from the macro outputs of the last read
  if rd.valid then
    s := rd.slot;
    c := rd.cbg;
    t := slots[s].tb;
    next_dec.valid := true;
    next_dec.tb := t;
    next_dec.cbg := c;
    next_dec.desc.valid := true;
    next_dec.desc.ndi := slots[s].ndi;

    found := false;
    for e: entry_t do
      if !found & !entries[e].busy then
        found := true;
        entries[e].busy := true;
        entries[e].closing := false;
        entries[e].slot := s;
        entries[e].tb := t;
        entries[e].cbg := c;
        if !rd.desc.valid | rd.desc.ndi != slots[s].ndi | slots[s].new_data then
          entries[e].outstanding := true;
          entries[e].passed := false;
        else
          entries[e].outstanding := !rd.passed;
          entries[e].passed := rd.passed;
        end;
        slots[s].state[c] := OPENED;
        if slots[s].cutoff | !entries[e].outstanding then
          close_entry(e);
        end;
      end;
    end;
    assert found "open-CBG table overflow";
  end;

  -- results and cut-offs of this cycle
  if cvalid then
    slots[cs].cutoff := true;
    for e: entry_t do
      if entries[e].busy & !entries[e].closing & entries[e].slot = cs then
        close_entry(e);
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

  -- grant start
  if grant_q.valid then
    room := entry_count() < NOPEN;
    found := false;
    for k: slot_t do
      if slots[k].busy & slots[k].tb = grant_q.tb then
        found := true;
      end;
    end;
    if !found & room then
      for k: slot_t do
        if !found & !slots[k].busy then
          found := true;
          for j: slot_t do
            if slots[j].busy then
              slots[j].older := true;
            end;
          end;
          slots[k].busy := true;
          slots[k].older := false;
          slots[k].tb := grant_q.tb;
          slots[k].ndi := grant_q.ndi;
          slots[k].new_data := !tb_seen[grant_q.tb] | tb_ndi[grant_q.tb] != grant_q.ndi;
          slots[k].cutoff := false;
          for b: cbg_t do
            assert !write_pending(grant_q.tb, b) "skip decided on a stale flop";
            if tb_seen[grant_q.tb] & tb_ndi[grant_q.tb] = grant_q.ndi & all_passed[grant_q.tb][b] then
              cover "passed CBG skipped" true;
              slots[k].state[b] := CLOSED;
            else
              slots[k].state[b] := WAITING;
            end;
          end;
          tb_seen[grant_q.tb] := true;
          tb_ndi[grant_q.tb] := grant_q.ndi;
          undefine grant_q;
          grant_q.valid := false;
        end;
      end;
    end;
  end;

  -- read of the next CBG with work of the oldest started grant, held back
  -- while the open-CBG table has no entry left for it
  read_issued := false;
  if !bank_written & entry_count() < NOPEN then
    for k: slot_t do
      if !read_issued & slots[k].busy &
         (slots[k].older | !exists j: slot_t do j != k & slots[j].busy &
            (exists b: cbg_t do slots[j].state[b] = WAITING end) end) then
        for b: cbg_t do
          if !read_issued & slots[k].state[b] = WAITING then
            read_issued := true;
            t := slots[k].tb;
            assert !(next_dec.valid & next_dec.tb = t & next_dec.cbg = b) "read of a stale descriptor";
            assert !write_pending(t, b) "read of a stale bitmap";
            slots[k].state[b] := READING;
            next_rd.valid := true;
            next_rd.slot := k;
            next_rd.cbg := b;
            next_rd.desc := desc_bank[t][b];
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

  -- feedback of a grant whose CBGs are all closed
  found := false;
  for k: slot_t do
    if !found & slots[k].busy &
       (forall b: cbg_t do slots[k].state[b] = CLOSED end) then
      found := true;
      for b: cbg_t do
        assert !write_pending(slots[k].tb, b) "feedback before the bitmap write";
      end;
      clear_slot(k);
    end;
  end;

  -- grant offered this cycle
  if gvalid then
    grant_q.valid := true;
    grant_q.tb := gtb;
    grant_q.ndi := gndi;
  end;

  rd := next_rd;
  dec := next_dec;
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

liveness "close writes drain"
  forall e: entry_t do !entries[e].busy | !entries[e].closing end;

liveness "every grant gets its feedback"
  forall s: slot_t do !slots[s].busy end;
