-- Scheduler message model

const
  OPS: 2;
  REGS: 2;
  LATENCY: 8;
  DISPATCH_DELAY: 4;
  CLUSTER_DROPS_FLUSHED: false;
  LSU_DROPS_FLUSHED: false;

type
  op_t: 0..OPS - 1;
  reg_t: 0..REGS - 1;
  timer_t: 0..LATENCY;
  state_t: enum { FREE, DISPATCH, WAIT, PICKED, ISSUED, LOAD_WAIT, LOAD_WOKEN };

  op_rec: record
    state: state_t;
    timer: timer_t;
    load: boolean;
    dest_valid: boolean;
    dest: reg_t;
    src_valid: boolean;
    src: reg_t;
    flushed: boolean;
    cancel: boolean;
    mark: 0..2;
  end;

  wake_rec: record
    valid: boolean;
    op: op_t;
    tag: reg_t;
    miss: boolean;
  end;

var
  ops: array [op_t] of op_rec;
  older: array [op_t] of array [op_t] of boolean;

  -- Rename: which tags are mapped, and a flush waiting to act
  mapped: array [reg_t] of boolean;
  flush_in: record valid: boolean; all: boolean; keep: op_t; end;
  flush_q: record valid: boolean; drop: array [op_t] of boolean; end;
  flush_used: boolean;

  -- Scheduler: scoreboard, the op that last dispatched each tag, LSU history
  scoreboard: array [reg_t] of boolean;
  owner: array [reg_t] of record valid: boolean; op: op_t; end;
  wake1: wake_rec;
  wake2: wake_rec;

  -- Ghost state
  value: array [reg_t] of boolean;
  issued: array [op_t] of boolean;
  quiet: boolean;

function live(o: op_t): boolean;
begin
  return ops[o].state != FREE;
end;

function younger(a: op_t; b: op_t): boolean;
begin
  return older[b][a];
end;

procedure free_op(o: op_t);
begin
  undefine ops[o];
  ops[o].state := FREE;
  issued[o] := false;
  for other: op_t do
    undefine older[o][other];
    undefine older[other][o];
  endfor;
  for reg: reg_t do
    if owner[reg].valid then
      if owner[reg].op = o then
        undefine owner[reg];
        owner[reg].valid := false;
      endif;
    endif;
  endfor;
  if wake1.valid then
    if wake1.op = o then undefine wake1.op; endif;
  endif;
end;

-- Scheduler side of each message

procedure receive_wb(o: op_t);
var
  tag: reg_t;
begin
  tag := ops[o].dest;
  assert owner[tag].valid "wb_ for a tag that no dispatched op writes";
  assert owner[tag].op = o "wb_ for a tag whose current producer has not issued";
  scoreboard[tag] := true;
  value[tag] := true;
end;

procedure receive_wake(o: op_t; miss: boolean);
var
  tag: reg_t;
begin
  tag := ops[o].dest;
  assert owner[tag].valid "LSU wakeup for a tag that no dispatched load writes";
  assert owner[tag].op = o "LSU wakeup for a tag that a newer op writes";
  assert ops[o].state = LOAD_WAIT "LSU wakeup for a load that is not waiting";
  scoreboard[tag] := true;
  ops[o].state := LOAD_WOKEN;
  ops[o].timer := 2;
  wake1.valid := true;
  wake1.op := o;
  wake1.tag := tag;
  wake1.miss := miss;
end;

-- One cycle: rename sends an op or nothing, the scheduler picks an op or nothing,
-- the LSU wakes a load or nothing, and the ROB may flush once

procedure cycle(send: boolean; load: boolean; dest_valid: boolean; dest: reg_t; src_valid: boolean;
                src: reg_t; pick_valid: boolean; pick: op_t; wake_valid: boolean; wake_op: op_t;
                wake_miss: boolean);
var
  cancel: boolean;
  new_op: op_t;
  found: boolean;
  drop: array [op_t] of boolean;
begin
  for o: op_t do
    drop[o] := flush_in.valid & live(o) & (flush_in.all | younger(o, flush_in.keep));
  endfor;
  cancel := wake2.valid & wake2.miss;

  -- The flush registered last cycle acts now
  if flush_q.valid then
    for o: op_t do
      if flush_q.drop[o] & live(o) then
        switch ops[o].state
        case DISPATCH, WAIT, PICKED:
          free_op(o);
        case ISSUED:
          if CLUSTER_DROPS_FLUSHED then free_op(o); else ops[o].flushed := true; endif;
        case LOAD_WAIT:
          if LSU_DROPS_FLUSHED then free_op(o); else ops[o].flushed := true; endif;
        case LOAD_WOKEN:
          ops[o].flushed := true;
        endswitch;
      endif;
    endfor;
  endif;

  -- Execution cluster returns tags, L cycles after the pick
  for o: op_t do
    if ops[o].state = ISSUED then
      if ops[o].timer = 0 then
        if ops[o].dest_valid then receive_wb(o); endif;
        free_op(o);
      else
        ops[o].timer := ops[o].timer - 1;
      endif;
    endif;
  endfor;

  -- Issue stage: a cancel of the wakeup two cycles back sends the op back
  for o: op_t do
    if ops[o].state = PICKED then
      if ops[o].cancel | ops[o].mark = 2 & cancel then
        ops[o].state := WAIT;
        ops[o].cancel := false;
        ops[o].mark := 0;
      else
        if ops[o].src_valid then
          assert value[ops[o].src] | wake2.valid & wake2.tag = ops[o].src & !wake2.miss
            "op issued before its source value was confirmed";
        endif;
        assert !issued[o] "op issued twice";
        issued[o] := true;
        ops[o].state := ISSUED;
        ops[o].timer := LATENCY - 2;
        ops[o].mark := 0;
      endif;
    endif;
  endfor;

  -- Select, unless the flush dropped the op in this cycle
  if pick_valid & ops[pick].state = WAIT then
    ops[pick].state := PICKED;
    ops[pick].mark := 0;
    if ops[pick].src_valid then
      if wake1.valid & wake1.tag = ops[pick].src then ops[pick].mark := 2; endif;
      if wake2.valid & wake2.tag = ops[pick].src then ops[pick].cancel := cancel; endif;
    endif;
  endif;

  -- LSU: confirm or cancel the wakeup of two cycles back
  if wake2.valid then
    if cancel then scoreboard[wake2.tag] := false; endif;
    if !isundefined(wake2.op) then
      if ops[wake2.op].state = LOAD_WOKEN then
        if cancel & ops[wake2.op].flushed & LSU_DROPS_FLUSHED then
          free_op(wake2.op);
        elsif cancel then
          ops[wake2.op].state := LOAD_WAIT;
        else
          if !ops[wake2.op].flushed then value[wake2.tag] := true; endif;
          free_op(wake2.op);
        endif;
      endif;
    endif;
  endif;
  wake2 := wake1;
  undefine wake1;
  wake1.valid := false;
  if wake_valid & ops[wake_op].state = LOAD_WAIT then receive_wake(wake_op, wake_miss); endif;

  -- Dispatch reaches D4: the tag gets its new producer and its bit is cleared
  for o: op_t do
    if ops[o].state = DISPATCH then
      if ops[o].timer = 0 then
        if ops[o].dest_valid then
          owner[ops[o].dest].valid := true;
          owner[ops[o].dest].op := o;
          scoreboard[ops[o].dest] := false;
        endif;
        ops[o].state := (ops[o].load ? LOAD_WAIT : WAIT);
      else
        ops[o].timer := ops[o].timer - 1;
      endif;
    endif;
  endfor;

  -- Rename sends from the cycle after a flush; an op sent in the flush cycle is dropped
  if send then
    found := false;
    undefine new_op;
    for o: op_t do
      if !live(o) & !found then
        found := true;
        new_op := o;
      endif;
    endfor;
    for o: op_t do
      if live(o) then
        older[o][new_op] := true;
        older[new_op][o] := false;
      endif;
    endfor;
    older[new_op][new_op] := false;
    ops[new_op].state := DISPATCH;
    ops[new_op].timer := DISPATCH_DELAY - 1;
    ops[new_op].load := load;
    ops[new_op].dest_valid := dest_valid;
    ops[new_op].src_valid := src_valid;
    undefine ops[new_op].dest;
    undefine ops[new_op].src;
    if dest_valid then
      ops[new_op].dest := dest;
      mapped[dest] := true;
      value[dest] := false;
    endif;
    if src_valid then ops[new_op].src := src; endif;
    ops[new_op].flushed := false;
    ops[new_op].cancel := false;
    ops[new_op].mark := 0;
    drop[new_op] := flush_in.valid;
  endif;

  -- Register the flush. Rename restores its map now, so the ops it sends from the
  -- next cycle on cannot name a dropped op's destination
  undefine flush_q;
  flush_q.valid := flush_in.valid;
  if flush_in.valid then
    for o: op_t do
      flush_q.drop[o] := drop[o] & live(o);
      if flush_q.drop[o] then
        if ops[o].dest_valid then mapped[ops[o].dest] := false; endif;
      endif;
    endfor;
  endif;
  undefine flush_in;
  flush_in.valid := false;
end;

startstate "reset"
begin
  for o: op_t do
    undefine ops[o];
    ops[o].state := FREE;
    issued[o] := false;
    for other: op_t do undefine older[o][other]; endfor;
  endfor;
  for reg: reg_t do
    mapped[reg] := reg = 0;
    scoreboard[reg] := true;
    value[reg] := true;
    undefine owner[reg];
    owner[reg].valid := false;
  endfor;
  undefine flush_in;
  flush_in.valid := false;
  undefine flush_q;
  flush_q.valid := false;
  flush_used := false;
  undefine wake1;
  wake1.valid := false;
  undefine wake2;
  wake2.valid := false;
  quiet := false;
end;

-- A tag is named only while no live op that rename still tracks names it

function tag_taken(reg: reg_t): boolean;
begin
  return exists o: op_t do
    live(o) & !ops[o].flushed
    & (ops[o].dest_valid & ops[o].dest = reg | ops[o].src_valid & ops[o].src = reg)
  end;
end;

function first_ready(): 0..OPS;
begin
  for o: op_t do
    if ops[o].state = WAIT then
      if !ops[o].src_valid | scoreboard[ops[o].src] then return o; endif;
    endif;
  endfor;
  return OPS;
end;

function first_waiting_load(): 0..OPS;
begin
  for o: op_t do
    if ops[o].state = LOAD_WAIT & !ops[o].flushed then return o; endif;
  endfor;
  return OPS;
end;

rule "quiesce"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & forall o: op_t do !live(o) | ops[o].flushed end
==>
begin
  quiet := false;
end;

-- Rename frees a mapped tag once its value is dead and no op it tracks names it

ruleset reg: reg_t do
  rule "release"
    !quiet & mapped[reg] & !tag_taken(reg)
  ==>
  begin
    mapped[reg] := false;
  end;
end;

-- The ROB raises one flush a run, in the next cycle, keeping an op and the older ones
-- or dropping every op

ruleset keep: 0..OPS do
  rule "flush"
    !quiet & !flush_used & (keep = OPS | live(keep))
  ==>
  begin
    flush_used := true;
    flush_in.valid := true;
    flush_in.all := keep = OPS;
    if keep < OPS then flush_in.keep := keep; endif;
  end;
end;

-- Rename choice 0 sends nothing, then ops with a destination and a source or none,
-- then loads. LSU choice 0 wakes nothing, 1 to OPS a load that hits, then one that misses

const
  ALU_CHOICES: (REGS + 1) * (REGS + 1);
  RENAME_CHOICES: ALU_CHOICES + REGS;

function choice_dest(choice: 1..RENAME_CHOICES): 0..REGS;
begin
  if choice <= ALU_CHOICES then return (choice - 1) / (REGS + 1); endif;
  return choice - ALU_CHOICES - 1;
end;

function choice_src(choice: 1..RENAME_CHOICES): 0..REGS;
begin
  if choice <= ALU_CHOICES then return (choice - 1) % (REGS + 1); endif;
  return REGS;
end;

function can_send(choice: 1..RENAME_CHOICES): boolean;
var
  dest: 0..REGS;
  src: 0..REGS;
begin
  dest := choice_dest(choice);
  src := choice_src(choice);
  if quiet | !exists o: op_t do !live(o) end then return false; endif;
  if dest < REGS then
    if mapped[dest] | tag_taken(dest) then return false; endif;
  endif;
  if src < REGS then
    if !mapped[src] then return false; endif;
  endif;
  return true;
end;

ruleset rename: 0..RENAME_CHOICES; pick: 0..OPS; wake: 0..2 * OPS do
  rule "cycle"
    (rename = 0 | can_send(rename))
    -- Scheduler: one pick a cycle, of an op whose source is ready
    & (pick < OPS -> ops[pick].state = WAIT & (!ops[pick].src_valid | scoreboard[ops[pick].src]))
    & (quiet -> pick = first_ready())
    -- LSU: wakes a load that waits, also one that was flushed
    & (wake > 0 -> ops[(wake + OPS - 1) % OPS].state = LOAD_WAIT)
    & (quiet -> wake = (first_waiting_load() + 1) % (OPS + 1))
  ==>
  var
    dest: 0..REGS;
    src: 0..REGS;
  begin
    dest := REGS;
    src := REGS;
    if rename > 0 then
      dest := choice_dest(rename);
      src := choice_src(rename);
    endif;
    cycle(rename > 0, rename > ALU_CHOICES, dest < REGS, (dest < REGS ? dest : 0), src < REGS,
          (src < REGS ? src : 0), pick < OPS, (pick < OPS ? pick : 0), wake > 0, (wake + OPS - 1) % OPS,
          wake > OPS);
  end;
end;

invariant "a flushed op is dropped, or has left the scheduler"
  forall o: op_t do
    live(o) & ops[o].flushed -> ops[o].state = ISSUED | ops[o].state = LOAD_WAIT | ops[o].state = LOAD_WOKEN
  end;
