-- Scheduler pipeline model

const
  OPS: 3;
  REGS: 2;
  BANKS: 2;
  BANK_ENTRIES: 1;
  LANES: 2;
  WINDOW: 2;
  REFILE_PORTS: 2;
  RECOVERY_WRITES: 2;

  ISSUE_LEAD: 5;
  PROMOTE_LEAD: 3;
  LATENCY: 3;
  LOAD_HIT: 3;
  LOAD_MISS: 4;
  HORIZON: 8;
  STALL_MARGIN: 2;
  ESCAPE_CYCLES: 4;
  ESCAPE_ON_HOLD: false;
  FLUSH_ENABLE: true;
  SCRIPT_LENGTH: 0;

type
  op_t: 0..OPS - 1;
  reg_t: 0..REGS - 1;
  bank_t: 0..BANKS - 1;
  index_t: 0..BANK_ENTRIES - 1;
  lane_t: 0..LANES - 1;
  slot_t: 0..WINDOW - 1;
  delta_t: 0..HORIZON;
  count_t: 0..ESCAPE_CYCLES;
  kind_t: enum { ALU, LOAD };
  lsu_t: enum { LSU_NONE, LSU_WAIT, LSU_WOKEN };

  payload_t: record
    kind: kind_t;
    dest_valid: boolean;
    dest: reg_t;
    src_valid: boolean;
    src: reg_t;
  end;

  dstage_t: record
    valid: boolean;
    op: op_t;
    ready: delta_t;
    dest_ready: delta_t;
  end;

  entry_t: record
    valid: boolean;
    in_flight: boolean;
    stamp: delta_t;
    op: op_t;
  end;

  fetch_t: record
    valid: boolean;
    bank: bank_t;
    index: index_t;
  end;

  carrier_t: record
    valid: boolean;
    bank: bank_t;
    index: index_t;
    payload: payload_t;
    ready: boolean;
    mark1: boolean;
    mark2: boolean;
    pending: boolean;
    cancel: boolean;
  end;

  wake_t: record
    valid: boolean;
    op: op_t;
    tag: reg_t;
    miss: boolean;
    orphan: boolean;
  end;

  flush_t: record
    valid: boolean;
    drop: array [op_t] of boolean;
  end;

var
  -- Dispatch
  dstage: array [1..4] of dstage_t;
  stall: boolean;
  table: array [reg_t] of delta_t;
  scoreboard: array [reg_t] of boolean;

  -- NRB
  nrb: array [bank_t] of array [index_t] of entry_t;
  sram: array [bank_t] of array [index_t] of payload_t;
  bank_start: array [bank_t] of index_t;
  promote_start: bank_t;

  -- Promotion, window, select and issue
  p2: array [lane_t] of fetch_t;
  p3: array [lane_t] of carrier_t;
  window: array [slot_t] of carrier_t;
  grant: carrier_t;
  escape_count: count_t;

  -- Execution cluster, one writeback pipe of LATENCY - 1 issue-stage cycles
  execute: array [0..LATENCY - 2] of record valid: boolean; op: op_t; end;

  -- LSU and ROB
  wake1: wake_t;
  wake2: wake_t;
  flush_q: flush_t;
  flush_used: boolean;
  quiet: boolean;
  script_next: 0..SCRIPT_LENGTH;

  -- Ghost state
  live: array [op_t] of boolean;
  sent: array [op_t] of payload_t;
  older: array [op_t] of array [op_t] of boolean;
  issued: array [op_t] of boolean;
  lsu: array [op_t] of lsu_t;
  mapped: array [reg_t] of boolean;
  value: array [reg_t] of boolean;

-- Helpers

function dec(value: delta_t): delta_t;
begin
  if value = 0 then return 0; endif;
  return value - 1;
end;

function clamp(value: 0..2 * HORIZON): delta_t;
begin
  if value > HORIZON then return HORIZON; endif;
  return value;
end;

function younger(a: op_t; b: op_t): boolean;
begin
  return older[b][a];
end;

function entry_op(bank: bank_t; index: index_t): op_t;
begin
  return nrb[bank][index].op;
end;

function carrier_op(carrier: carrier_t): op_t;
begin
  return nrb[carrier.bank][carrier.index].op;
end;

function flushed(op: op_t; flush: flush_t): boolean;
begin
  return flush.valid & flush.drop[op];
end;

function same_payload(a: payload_t; b: payload_t): boolean;
begin
  return a.kind = b.kind & a.dest_valid = b.dest_valid & a.src_valid = b.src_valid
         & (a.dest_valid -> a.dest = b.dest) & (a.src_valid -> a.src = b.src);
end;

procedure drop_op(op: op_t);
begin
  live[op] := false;
  undefine sent[op];
  issued[op] := false;
  lsu[op] := LSU_NONE;
  for other: op_t do
    undefine older[op][other];
    undefine older[other][op];
  endfor;
end;

procedure clear_carrier(var carrier: carrier_t);
begin
  undefine carrier;
  carrier.valid := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- One clock cycle, with the inputs of rename, the LSU and the ROB

procedure cycle(send: boolean; payload: payload_t; wake_op: op_t; wake_valid: boolean;
                wake_miss: boolean; flush_in: boolean; flush_all: boolean; flush_keep: op_t);
var
  wb_valid: boolean;
  wb_tag: reg_t;
  cancel: boolean;
  wake_tag: reg_t;
  bank_free: array [bank_t] of 0..BANK_ENTRIES;
  lowest_free: array [bank_t] of index_t;
  free_slots: 0..WINDOW;
  slot_of: array [lane_t] of slot_t;
  d_count: 0..4;
  window_full: boolean;
  was_pending: array [slot_t] of boolean;
  requested: boolean;
  picked: boolean;
  pick: slot_t;
  new_grant: carrier_t;
  irefile: boolean;
  refiled: array [bank_t] of array [index_t] of boolean;
  refile_slots: array [slot_t] of boolean;
  ports: 0..REFILE_PORTS;
  recovery: array [0..RECOVERY_WRITES - 1] of record valid: boolean; tag: reg_t; stamp: delta_t; end;
  writes: 0..RECOVERY_WRITES;
  hold: boolean;
  victim_found: boolean;
  victim: slot_t;
  offer: array [bank_t] of record valid: boolean; index: index_t; end;
  granted: 0..LANES;
  new_p2: array [lane_t] of fetch_t;
  new_p3: array [lane_t] of carrier_t;
  start: bank_t;
  bank: bank_t;
  index: index_t;
  op: op_t;
  found: boolean;
  dispatch_write: boolean;
  dispatch_tag: reg_t;
  dispatch_stamp: delta_t;
  new_d1: dstage_t;
  new_op: op_t;
  retire_op: op_t;
  retire: boolean;
  flush_drop: array [op_t] of boolean;
begin
  -- Take the ops that a new flush drops while its kept op is still live
  for o: op_t do
    flush_drop[o] := flush_in & live[o] & (flush_all | younger(o, flush_keep));
  endfor;

  -- Sample the inputs
  wb_valid := false;
  undefine wb_tag;
  retire := false;
  undefine retire_op;
  if execute[0].valid then
    retire := true;
    retire_op := execute[0].op;
    if sent[retire_op].dest_valid then
      wb_valid := true;
      wb_tag := sent[retire_op].dest;
    endif;
  endif;
  for k: 0..LATENCY - 3 do
    execute[k] := execute[k + 1];
  endfor;
  undefine execute[LATENCY - 2];
  execute[LATENCY - 2].valid := false;
  cancel := wake2.valid & wake2.miss;
  undefine wake_tag;
  if wake_valid then
    assert lsu[wake_op] = LSU_WAIT "LSU woke a load that is not waiting";
    wake_tag := sent[wake_op].dest;
  endif;

  -- Read the flops before any update
  d_count := 0;
  for stage: 1..4 do
    if dstage[stage].valid then d_count := d_count + 1; endif;
  endfor;
  for b: bank_t do
    bank_free[b] := 0;
    undefine lowest_free[b];
    for i: index_t do
      if !nrb[b][i].valid then
        if bank_free[b] = 0 then lowest_free[b] := i; endif;
        bank_free[b] := bank_free[b] + 1;
      endif;
    endfor;
  endfor;
  free_slots := 0;
  for s: slot_t do
    if !window[s].valid then
      if free_slots < LANES then slot_of[free_slots] := s; endif;
      free_slots := free_slots + 1;
    endif;
  endfor;
  window_full := free_slots = 0;

  -- Flush every younger op, in every stage
  if flush_q.valid then
    for stage: 1..4 do
      if dstage[stage].valid then
        if flushed(dstage[stage].op, flush_q) then
          drop_op(dstage[stage].op);
          undefine dstage[stage];
          dstage[stage].valid := false;
        endif;
      endif;
    endfor;
    for lane_index: lane_t do
      if p2[lane_index].valid then
        if flushed(entry_op(p2[lane_index].bank, p2[lane_index].index), flush_q) then
          undefine p2[lane_index];
          p2[lane_index].valid := false;
        endif;
      endif;
      if p3[lane_index].valid then
        if flushed(carrier_op(p3[lane_index]), flush_q) then clear_carrier(p3[lane_index]); endif;
      endif;
    endfor;
    for s: slot_t do
      if window[s].valid then
        if flushed(carrier_op(window[s]), flush_q) then clear_carrier(window[s]); endif;
      endif;
    endfor;
    if grant.valid then
      if flushed(carrier_op(grant), flush_q) then clear_carrier(grant); endif;
    endif;
    for b: bank_t do
      for i: index_t do
        if nrb[b][i].valid then
          if flushed(nrb[b][i].op, flush_q) then
            drop_op(nrb[b][i].op);
            clear_entry(nrb[b][i]);
            undefine sram[b][i];
          endif;
        endif;
      endfor;
    endfor;
    if wake1.valid & !wake1.orphan then
      if flushed(wake1.op, flush_q) then
        wake1.orphan := true;
        undefine wake1.op;
      endif;
    endif;
    if wake2.valid & !wake2.orphan then
      if flushed(wake2.op, flush_q) then
        wake2.orphan := true;
        undefine wake2.op;
      endif;
    endif;
    for o: op_t do
      if live[o] & lsu[o] != LSU_NONE then
        if flushed(o, flush_q) then drop_op(o); endif;
      endif;
    endfor;

    -- Check that exactly the younger ops went
    for o: op_t do
      if live[o] then
        assert !flush_q.drop[o] | issued[o] "a younger op survived the flush";
      endif;
    endfor;
  endif;

  -- Select the oldest requester
  requested := false;
  picked := false;
  undefine pick;
  for s: slot_t do
    was_pending[s] := window[s].valid & window[s].pending;
    if window[s].valid & !window[s].pending then
      if !window[s].payload.src_valid | window[s].ready
         | (wb_valid & window[s].payload.src = wb_tag) then
        requested := true;
        if !picked then
          picked := true;
          pick := s;
        elsif younger(carrier_op(window[pick]), carrier_op(window[s])) then
          pick := s;
        endif;
      endif;
    endif;
  endfor;
  clear_carrier(new_grant);
  if picked then
    new_grant := window[pick];
    new_grant.cancel := window[pick].mark2 & cancel;
    new_grant.mark2 := window[pick].mark1;
    new_grant.mark1 := false;
    clear_carrier(window[pick]);
  endif;

  -- Issue stage
  irefile := false;
  for b: bank_t do
    for i: index_t do
      refiled[b][i] := false;
    endfor;
  endfor;
  if grant.valid then
    op := carrier_op(grant);
    if grant.cancel | (grant.mark2 & cancel) then
      irefile := true;
    else
      assert same_payload(grant.payload, sent[op]) "issued payload differs from the one sent";
      if grant.payload.src_valid then
        assert value[grant.payload.src]
               | wake2.valid & wake2.tag = grant.payload.src & !wake2.miss
          "op issued before its source value was confirmed";
      endif;
      assert !issued[op] "op issued twice";
      issued[op] := true;
      execute[LATENCY - 2].valid := true;
      execute[LATENCY - 2].op := op;
      clear_entry(nrb[grant.bank][grant.index]);
      undefine sram[grant.bank][grant.index];
      clear_carrier(grant);
    endif;
  endif;

  -- Window wakeup, marks and cancel
  for s: slot_t do
    if window[s].valid then
      if !window[s].pending & window[s].mark2 & cancel then
        window[s].pending := true;
      endif;
      if window[s].payload.src_valid then
        if wb_valid & window[s].payload.src = wb_tag then window[s].ready := true; endif;
        window[s].mark2 := window[s].mark1;
        window[s].mark1 := false;
        if wake_valid & window[s].payload.src = wake_tag then
          window[s].ready := true;
          window[s].mark1 := true;
        endif;
      endif;
      if window[s].pending then
        window[s].ready := false;
        window[s].mark1 := false;
        window[s].mark2 := false;
      endif;
    endif;
  endfor;

  -- Refile ports, issue stage first, then pending entries, then the escape
  for s: slot_t do refile_slots[s] := false; endfor;
  ports := 0;
  if irefile then ports := 1; endif;
  for s: slot_t do
    if was_pending[s] & window[s].valid & ports < REFILE_PORTS then
      refile_slots[s] := true;
      ports := ports + 1;
    endif;
  endfor;
  hold := false;
  for lane_index: lane_t do
    if p3[lane_index].valid & lane_index >= free_slots then hold := true; endif;
  endfor;
  if (ESCAPE_ON_HOLD & hold | !ESCAPE_ON_HOLD & window_full) & !requested then
    if escape_count < ESCAPE_CYCLES then escape_count := escape_count + 1; endif;
  else
    escape_count := 0;
  endif;
  if escape_count = ESCAPE_CYCLES & ports < REFILE_PORTS then
    victim_found := false;
    undefine victim;
    for s: slot_t do
      if window[s].valid & !window[s].pending & !refile_slots[s] then
        if !victim_found then
          victim_found := true;
          victim := s;
        elsif younger(carrier_op(window[s]), carrier_op(window[victim])) then
          victim := s;
        endif;
      endif;
    endfor;
    if victim_found then
      refile_slots[victim] := true;
      ports := ports + 1;
      escape_count := 0;
    endif;
  endif;

  for r: 0..RECOVERY_WRITES - 1 do
    recovery[r].valid := false;
    undefine recovery[r].tag;
    undefine recovery[r].stamp;
  endfor;
  writes := 0;
  if cancel then
    recovery[0].valid := true;
    recovery[0].tag := wake2.tag;
    recovery[0].stamp := clamp(LOAD_MISS);
    writes := 1;
  endif;
  if irefile then
    nrb[grant.bank][grant.index].stamp := clamp(LOAD_MISS);
    nrb[grant.bank][grant.index].in_flight := false;
    refiled[grant.bank][grant.index] := true;
    if grant.payload.dest_valid & writes < RECOVERY_WRITES then
      recovery[writes].valid := true;
      recovery[writes].tag := grant.payload.dest;
      recovery[writes].stamp := clamp(LOAD_MISS + LATENCY);
      writes := writes + 1;
    endif;
  endif;
  grant := new_grant;
  for s: slot_t do
    if refile_slots[s] then
      nrb[window[s].bank][window[s].index].stamp := clamp(LOAD_MISS);
      nrb[window[s].bank][window[s].index].in_flight := false;
      refiled[window[s].bank][window[s].index] := true;
      if window[s].payload.dest_valid & writes < RECOVERY_WRITES then
        recovery[writes].valid := true;
        recovery[writes].tag := window[s].payload.dest;
        recovery[writes].stamp := clamp(LOAD_MISS + LATENCY);
        writes := writes + 1;
      endif;
      clear_carrier(window[s]);
    endif;
  endfor;

  -- P3 compare with this cycle's wakeups, then the window write
  for lane_index: lane_t do
    if p3[lane_index].valid & p3[lane_index].payload.src_valid then
      if p3[lane_index].mark2 & cancel then
        p3[lane_index].ready := false;
      endif;
      if wb_valid & p3[lane_index].payload.src = wb_tag then p3[lane_index].ready := true; endif;
      p3[lane_index].mark2 := p3[lane_index].mark1;
      p3[lane_index].mark1 := false;
      if wake_valid & p3[lane_index].payload.src = wake_tag then
        p3[lane_index].ready := true;
        p3[lane_index].mark1 := true;
      endif;
    endif;
  endfor;
  if !hold then
    for lane_index: lane_t do
      if p3[lane_index].valid then
        window[slot_of[lane_index]] := p3[lane_index];
      endif;
    endfor;
  endif;

  -- P2 reads the bank and looks up the scoreboard
  for lane_index: lane_t do
    clear_carrier(new_p3[lane_index]);
    if p2[lane_index].valid then
      bank := p2[lane_index].bank;
      index := p2[lane_index].index;
      new_p3[lane_index].valid := true;
      new_p3[lane_index].bank := bank;
      new_p3[lane_index].index := index;
      new_p3[lane_index].payload := sram[bank][index];
      new_p3[lane_index].pending := false;
      new_p3[lane_index].cancel := false;
      new_p3[lane_index].ready := false;
      new_p3[lane_index].mark1 := false;
      new_p3[lane_index].mark2 := false;
      if sram[bank][index].src_valid then
        if scoreboard[sram[bank][index].src] then
          new_p3[lane_index].ready := !(cancel & wake2.tag = sram[bank][index].src);
          new_p3[lane_index].mark2 := wake1.valid & wake1.tag = sram[bank][index].src;
        endif;
        if wb_valid & sram[bank][index].src = wb_tag then new_p3[lane_index].ready := true; endif;
        if wake_valid & sram[bank][index].src = wake_tag then
          new_p3[lane_index].ready := true;
          new_p3[lane_index].mark1 := true;
        endif;
      else
        new_p3[lane_index].ready := true;
      endif;
    endif;
  endfor;

  -- P1 offers and grants
  for b: bank_t do
    offer[b].valid := false;
    undefine offer[b].index;
    for step: index_t do
      index := (bank_start[b] + step) % BANK_ENTRIES;
      if nrb[b][index].valid & !nrb[b][index].in_flight & !refiled[b][index]
         & nrb[b][index].stamp <= PROMOTE_LEAD & !offer[b].valid then
        offer[b].valid := true;
        offer[b].index := index;
      endif;
    endfor;
  endfor;
  for lane_index: lane_t do
    undefine new_p2[lane_index];
    new_p2[lane_index].valid := false;
  endfor;
  granted := 0;
  if !hold then
    start := promote_start;
    for step: bank_t do
      bank := (start + step) % BANKS;
      if offer[bank].valid & granted < LANES then
        new_p2[granted].valid := true;
        new_p2[granted].bank := bank;
        new_p2[granted].index := offer[bank].index;
        nrb[bank][offer[bank].index].in_flight := true;
        bank_start[bank] := (offer[bank].index + 1) % BANK_ENTRIES;
        promote_start := (bank + 1) % BANKS;
        granted := granted + 1;
      endif;
    endfor;
    p3 := new_p3;
    p2 := new_p2;
  endif;

  -- D4 files the op, writes the table and clears the scoreboard
  dispatch_write := false;
  undefine dispatch_tag;
  undefine dispatch_stamp;
  if dstage[4].valid then
    op := dstage[4].op;
    if sent[op].dest_valid then
      dispatch_write := true;
      dispatch_tag := sent[op].dest;
      dispatch_stamp := dstage[4].dest_ready;
    endif;
    if sent[op].kind = LOAD then
      lsu[op] := LSU_WAIT;
    else
      bank := 0;
      if bank_free[1] > bank_free[0] then bank := 1; endif;
      assert bank_free[bank] > 0 "dispatch found its bank full";
      index := lowest_free[bank];
      nrb[bank][index].valid := true;
      nrb[bank][index].in_flight := false;
      nrb[bank][index].stamp := dstage[4].ready;
      nrb[bank][index].op := op;
      sram[bank][index] := sent[op];
    endif;
  endif;

  -- D3 predicts the issue and destination ready cycles
  if dstage[3].valid then
    op := dstage[3].op;
    if sent[op].kind = LOAD then
      dstage[3].ready := 0;
      dstage[3].dest_ready := clamp(LOAD_HIT);
    else
      if dstage[3].ready < ISSUE_LEAD then dstage[3].ready := clamp(ISSUE_LEAD); endif;
      dstage[3].dest_ready := clamp(dstage[3].ready + LATENCY);
    endif;
  endif;

  -- D2 takes a source from D3, then D4, then the table
  if dstage[2].valid then
    op := dstage[2].op;
    dstage[2].ready := 0;
    if sent[op].src_valid then
      if dstage[3].valid & sent[dstage[3].op].dest_valid
         & sent[dstage[3].op].dest = sent[op].src then
        dstage[2].ready := dstage[3].dest_ready;
      elsif dstage[4].valid & sent[dstage[4].op].dest_valid
         & sent[dstage[4].op].dest = sent[op].src then
        dstage[2].ready := dstage[4].dest_ready;
      else
        dstage[2].ready := table[sent[op].src];
      endif;
    endif;
  endif;

  -- Rename link
  undefine new_d1;
  new_d1.valid := false;
  if send & !stall then
    found := false;
    undefine new_op;
    for o: op_t do
      if !live[o] & !found then
        found := true;
        new_op := o;
      endif;
    endfor;
    assert found "rename sent with no free op";
    live[new_op] := true;
    sent[new_op] := payload;
    issued[new_op] := false;
    lsu[new_op] := LSU_NONE;
    for o: op_t do
      if live[o] & o != new_op then
        older[o][new_op] := true;
        older[new_op][o] := false;
      endif;
    endfor;
    older[new_op][new_op] := false;
    if payload.dest_valid then
      mapped[payload.dest] := true;
      value[payload.dest] := false;
    endif;
    flush_drop[new_op] := flush_in;
    new_d1.valid := true;
    new_d1.op := new_op;
    undefine new_d1.ready;
    undefine new_d1.dest_ready;
  endif;
  dstage[4] := dstage[3];
  dstage[3] := dstage[2];
  dstage[2] := dstage[1];
  dstage[1] := new_d1;
  if !dstage[2].valid then undefine dstage[2]; dstage[2].valid := false; endif;
  if !dstage[3].valid then undefine dstage[3]; dstage[3].valid := false; endif;
  if !dstage[4].valid then undefine dstage[4]; dstage[4].valid := false; endif;
  stall := bank_free[0] + bank_free[1] < d_count + STALL_MARGIN;

  -- Ready-time table, recovery first so that dispatch wins
  for r: 0..RECOVERY_WRITES - 1 do
    if recovery[r].valid then table[recovery[r].tag] := recovery[r].stamp; endif;
  endfor;
  if dispatch_write then table[dispatch_tag] := dispatch_stamp; endif;

  -- Scoreboard: cancel clear, then the sets, then the D4 clear
  if cancel then scoreboard[wake2.tag] := false; endif;
  if wb_valid then scoreboard[wb_tag] := true; endif;
  if wake_valid then scoreboard[wake_tag] := true; endif;
  if dispatch_write then scoreboard[dispatch_tag] := false; endif;

  -- LSU: a confirmed load leaves, a missed one waits for its next wakeup
  if wake2.valid & !wake2.orphan then
    if !wake2.miss then value[wake2.tag] := true; endif;
    if wake2.miss then
      lsu[wake2.op] := LSU_WAIT;
    else
      drop_op(wake2.op);
    endif;
  endif;
  wake2 := wake1;
  undefine wake1;
  wake1.valid := false;
  -- A wakeup for a load that the flush dropped in this cycle still sets its bit
  if wake_valid then
    wake1.valid := true;
    wake1.tag := wake_tag;
    wake1.miss := wake_miss;
    wake1.orphan := !live[wake_op] | lsu[wake_op] != LSU_WAIT;
    if !wake1.orphan then
      wake1.op := wake_op;
      lsu[wake_op] := LSU_WOKEN;
    endif;
  endif;
  if !wake2.valid then undefine wake2; wake2.valid := false; endif;

  -- Execution cluster and confirmed loads make register values
  if wb_valid then value[wb_tag] := true; endif;
  if retire then drop_op(retire_op); endif;

  -- Time moves on for every stored stamp
  for reg: reg_t do table[reg] := dec(table[reg]); endfor;
  for b: bank_t do
    for i: index_t do
      if nrb[b][i].valid then nrb[b][i].stamp := dec(nrb[b][i].stamp); endif;
    endfor;
  endfor;
  if dstage[3].valid then dstage[3].ready := dec(dstage[3].ready); endif;
  if dstage[4].valid then
    dstage[4].ready := dec(dstage[4].ready);
    dstage[4].dest_ready := dec(dstage[4].dest_ready);
  endif;

  -- Register the flush, which acts on the ops of this cycle, the one just sent included
  undefine flush_q;
  flush_q.valid := flush_in;
  if flush_in then
    flush_used := true;
    for o: op_t do
      flush_q.drop[o] := flush_drop[o] & live[o];
      if flush_q.drop[o] & !issued[o] then
        if sent[o].dest_valid then mapped[sent[o].dest] := false; endif;
      endif;
    endfor;
  endif;
end;

-- Start

startstate "reset"
begin
  for stage: 1..4 do
    undefine dstage[stage];
    dstage[stage].valid := false;
  endfor;
  stall := false;
  for reg: reg_t do
    table[reg] := 0;
    scoreboard[reg] := true;
    mapped[reg] := true;
    value[reg] := true;
  endfor;
  for b: bank_t do
    for i: index_t do
      clear_entry(nrb[b][i]);
      undefine sram[b][i];
    endfor;
    bank_start[b] := 0;
  endfor;
  promote_start := 0;
  for lane_index: lane_t do
    undefine p2[lane_index];
    p2[lane_index].valid := false;
    clear_carrier(p3[lane_index]);
  endfor;
  for s: slot_t do clear_carrier(window[s]); endfor;
  clear_carrier(grant);
  escape_count := 0;
  for k: 0..LATENCY - 2 do
    undefine execute[k];
    execute[k].valid := false;
  endfor;
  undefine wake1;
  wake1.valid := false;
  undefine wake2;
  wake2.valid := false;
  undefine flush_q;
  flush_q.valid := false;
  flush_used := !FLUSH_ENABLE;
  quiet := false;
  script_next := 0;
  for o: op_t do
    live[o] := false;
    undefine sent[o];
    issued[o] := false;
    lsu[o] := LSU_NONE;
    for other: op_t do undefine older[o][other]; endfor;
  endfor;
end;

-- Rename, LSU and ROB choices for one cycle

function reg_busy(reg: reg_t): boolean;
begin
  return exists o: op_t do
    live[o] & (sent[o].dest_valid & sent[o].dest = reg | sent[o].src_valid & sent[o].src = reg)
  end;
end;

-- Rename choice 0 sends nothing. Choices 1 to ALU_CHOICES send an op, whose destination
-- and source are each none or a register, and the rest send a load

const
  ALU_CHOICES: (REGS + 1) * (REGS + 1);
  RENAME_CHOICES: ALU_CHOICES + REGS;

function choice_payload(choice: 1..RENAME_CHOICES): payload_t;
var
  payload: payload_t;
  code: 0..RENAME_CHOICES;
begin
  undefine payload;
  if choice <= ALU_CHOICES then
    code := choice - 1;
    payload.kind := ALU;
    payload.dest_valid := code / (REGS + 1) < REGS;
    payload.src_valid := code % (REGS + 1) < REGS;
    if payload.dest_valid then payload.dest := code / (REGS + 1); endif;
    if payload.src_valid then payload.src := code % (REGS + 1); endif;
  else
    payload.kind := LOAD;
    payload.dest_valid := true;
    payload.dest := choice - ALU_CHOICES - 1;
    payload.src_valid := false;
  endif;
  return payload;
end;

function can_send(payload: payload_t): boolean;
begin
  if payload.dest_valid then
    if reg_busy(payload.dest) then return false; endif;
  endif;
  if payload.src_valid then
    if !mapped[payload.src] then return false; endif;
    if payload.dest_valid then
      if payload.src = payload.dest then return false; endif;
    endif;
  endif;
  return true;
end;

-- In quiet mode rename and the ROB send nothing more, and the LSU wakes the first
-- waiting load at once, so the model runs on alone. A deadlock then shows as a
-- state whose only successor is itself

function quiet_wake(): 0..OPS;
begin
  for o: op_t do
    if live[o] & lsu[o] = LSU_WAIT then return o + 1; endif;
  endfor;
  return 0;
end;

rule "quiesce"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & forall o: op_t do !live[o] end
==>
begin
  quiet := false;
end;

-- With a script, rename sends a load of register 0, an op that reads it and writes
-- register 1, and then ops that read register 1, in that order

function script_choice(step: 0..SCRIPT_LENGTH): 0..RENAME_CHOICES;
begin
  if step = 0 then return ALU_CHOICES + 1; endif;
  if step = 1 then return REGS + 2; endif;
  return REGS * (REGS + 1) + 2;
end;

-- LSU choice 0 wakes nothing, 1 to OPS wake a load that hits, and the rest one that misses

ruleset rename: 0..RENAME_CHOICES; wake: 0..2 * OPS; flush: 0..OPS + 1 do
  rule "cycle"
    (rename = 0 | !quiet & !stall & exists o: op_t do !live[o] end & can_send(choice_payload(rename)))
    & (wake = 0 | live[(wake + OPS - 1) % OPS] & lsu[(wake + OPS - 1) % OPS] = LSU_WAIT)
    & (flush > OPS | !quiet & !flush_used & (flush = OPS | live[flush]))
    & (quiet -> wake = quiet_wake())
    & (SCRIPT_LENGTH > 0 & rename != 0 -> script_next < SCRIPT_LENGTH & rename = script_choice(script_next))
  ==>
  var
    payload: payload_t;
  begin
    undefine payload;
    if rename != 0 then
      payload := choice_payload(rename);
      if SCRIPT_LENGTH > 0 then script_next := script_next + 1; endif;
    endif;
    cycle(rename != 0, payload, (wake + OPS - 1) % OPS, wake != 0, wake > OPS,
          flush <= OPS, flush = OPS, (flush < OPS ? flush : 0));
  end;
end;

-- Every op is in exactly one place

function places(o: op_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  for stage: 1..4 do
    if dstage[stage].valid then
      if dstage[stage].op = o then count := count + 1; endif;
    endif;
  endfor;
  for b: bank_t do
    for i: index_t do
      if nrb[b][i].valid & !nrb[b][i].in_flight then
        if nrb[b][i].op = o then count := count + 1; endif;
      endif;
    endfor;
  endfor;
  for lane_index: lane_t do
    if p2[lane_index].valid then
      if entry_op(p2[lane_index].bank, p2[lane_index].index) = o then count := count + 1; endif;
    endif;
    if p3[lane_index].valid then
      if carrier_op(p3[lane_index]) = o then count := count + 1; endif;
    endif;
  endfor;
  for s: slot_t do
    if window[s].valid then
      if carrier_op(window[s]) = o then count := count + 1; endif;
    endif;
  endfor;
  if grant.valid then
    if carrier_op(grant) = o then count := count + 1; endif;
  endif;
  for k: 0..LATENCY - 2 do
    if execute[k].valid then
      if execute[k].op = o then count := count + 1; endif;
    endif;
  endfor;
  if lsu[o] != LSU_NONE then count := count + 1; endif;
  return count;
end;

invariant "every live op is in exactly one place"
  forall o: op_t do live[o] -> places(o) = 1 end;

invariant "no dead op is anywhere"
  forall o: op_t do !live[o] -> places(o) = 0 end;

invariant "every carrier points at its own in-flight NRB entry"
  forall lane_index: lane_t do
    (p2[lane_index].valid -> nrb[p2[lane_index].bank][p2[lane_index].index].valid
                             & nrb[p2[lane_index].bank][p2[lane_index].index].in_flight)
    & (p3[lane_index].valid -> nrb[p3[lane_index].bank][p3[lane_index].index].valid
                               & nrb[p3[lane_index].bank][p3[lane_index].index].in_flight)
  end
  & forall s: slot_t do
    window[s].valid -> nrb[window[s].bank][window[s].index].valid
                       & nrb[window[s].bank][window[s].index].in_flight
  end
  & (grant.valid -> nrb[grant.bank][grant.index].valid & nrb[grant.bank][grant.index].in_flight);

invariant "only an issued op is in the execution cluster"
  forall k: 0..LATENCY - 2 do execute[k].valid -> issued[execute[k].op] end;
