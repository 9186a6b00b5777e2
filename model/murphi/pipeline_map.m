-- Erasure-map path of the request pipeline, cycle by cycle: DRD (t+3) reads the map entry of the data row, DQ, SYN
-- and PRE carry it, PRE (t+6) registers the view that the map control builds for DEC, DEC (t+7) decodes with the
-- newest entry and registers its decision. The map control keeps an update buffer and the writes of the last two
-- slots, and writes the macro only in a slot in which DRD does not read it. DEC takes one cycle, as at LANES = 4.
--
-- The entry is abstracted to a version number, since the map control moves entries around without looking inside
-- them. A decision leaves the entry alone or makes a new version, either a count update or a mark change (which
-- the buffer treats as urgent), and a firmware command reads the entry or writes a new version. The policy itself
-- (counting, threshold, marks) is checked in the Python reference model.
--
-- Commands enter DRD as LKP hands them over: a checked read of a row (its data is returned, so DEC decodes it and
-- may change the entry) or nothing, which leaves the map free. An access that is not checked occupies the map as a
-- checked read that changes nothing does, so it has no rule of its own. A firmware command takes a free slot for
-- its read and then passes DQ to DEC like a read. Any order is allowed, so free slots come whenever the
-- environment gives them. A sequential reference of the entries runs at DEC in command order, and every view that
-- DEC or the firmware uses must equal it.
--
-- An update that finds no room is dropped, or a mark change pushes out a count-only entry, and the reference then
-- falls back to what the map control still holds for the row. A read or firmware command that registered its view
-- at the edge of the loss may hold the lost update already, from the decision register or from the pushed-out
-- entry, and it may decode and build its own update with it. Nothing else is excused.
--
-- The full configuration (three rows, two general entries) is checked without firmware commands, and firmware
-- commands with two rows and one general entry (make builds both from this file), since the two together did not
-- end within 15 minutes. With PROGRESS set the model also checks that from every state a pending firmware command
-- can complete and the buffer can drain.
--
-- With RESERVE set, commands enter through the accept stage of LANES = 4, three edges before DRD, and are taken
-- only while the free general entries exceed the commands in flight. Nothing may then be dropped or pushed out.
-- A command leaves flight at DRD if it reads nothing and at DEC if it decides nothing, both earlier than the
-- insert edge, which only lets more commands in.
--
-- Each RULE_ constant can be set false to replay the counterexample it fixes (make -C model model-counterexamples).

const
  ROWS: 3;
  VERSIONS: 2;
  HISTORY: 2;          -- map writes remembered, one a slot
  GENERAL: 2;          -- update buffer entries for decisions
  FIRMWARE: GENERAL;   -- the entry kept for the firmware command
  COMMANDS: false;     -- the registers raise firmware commands
  PROGRESS: false;     -- check that every firmware command and buffer entry can still complete
  RESERVE: false;      -- commands pass the accept stage, which holds a general entry for each

  -- DEC takes the decision it made one cycle earlier for the same row before the registered view
  RULE_DECISION_BYPASS: true;
  -- the view searches the decision register, whose entry reaches the buffer only at the next edge
  RULE_VIEW_DECISION: true;
  -- the view searches the map writes of the last two slots
  RULE_WRITE_HISTORY: true;
  -- a firmware change goes to an entry of its own, and the command waits for it to be free
  RULE_FIRMWARE_ENTRY: true;
  -- the firmware entry leaves at its write, and a decision for its row at that edge takes a general entry
  RULE_FIRMWARE_LEAVES: true;
  -- the view registered in PRE takes a firmware result made in DEC in the same cycle
  RULE_FIRMWARE_FORWARD: true;
  -- a command is accepted only while a free general entry is left beyond the commands in flight
  RULE_RESERVE_ENTRY: true;

type
  row_t: scalarset(ROWS);
  entry_t: 0..VERSIONS-1;
  stage_t: 3..7;       -- DRD DQ SYN PRE DEC
  index_t: 0..GENERAL;
  change_t: enum { KEEP, COUNT, MARK };
  fw_op_t: enum { FW_READ, FW_WRITE };

  slot_t: record
    valid: boolean;        -- a checked read
    fw: boolean;           -- the firmware command in its own slot
    row: row_t;
    copy: entry_t;         -- DQ, SYN, PRE: entry read at DRD
    view: entry_t;         -- DEC
    excused: boolean;      -- DEC: the view may hold an update lost at the edge it was registered
    fw_op: fw_op_t;
  end;

  map_write_t: record
    valid: boolean;
    row: row_t;
    entry: entry_t;
  end;

  update_t: record
    valid: boolean;
    row: row_t;
    entry: entry_t;
    urgent: boolean;       -- a mark change or a firmware change
    fw: boolean;
  end;

var
  pipe: array [stage_t] of slot_t;
  map_macro: array [row_t] of entry_t;
  buffer: array [index_t] of update_t;
  history: array [0..HISTORY-1] of map_write_t;
  decision: update_t;                    -- registered at the end of DEC

  fw_pending: boolean;
  fw_issued: boolean;
  fw_op: fw_op_t;
  fw_row: row_t;

  accepted: array [0..2] of boolean;     -- commands taken at the last three edges, oldest last

  ref_map: array [row_t] of entry_t;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
  s.fw := false;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

function newer(e: entry_t): entry_t;
begin
  return (e + 1) % VERSIONS;
end;

-- the view the map control registers in PRE: decision register, buffer, writes of the last two slots, the copy
function map_view(row: row_t; copy: entry_t): entry_t;
begin
  if RULE_VIEW_DECISION & decision.valid & decision.row = row then return decision.entry; end;
  for i: index_t do
    if buffer[i].valid & buffer[i].row = row then return buffer[i].entry; end;
  end;
  if RULE_WRITE_HISTORY then
    for i: 0..HISTORY-1 do
      if history[i].valid & history[i].row = row then return history[i].entry; end;
    end;
  end;
  return copy;
end;

-- what the map control holds for a row after an edge, newest first
function held_entry(row: row_t; next_decision: update_t): entry_t;
begin
  if next_decision.valid & next_decision.row = row then return next_decision.entry; end;
  for i: index_t do
    if buffer[i].valid & buffer[i].row = row then return buffer[i].entry; end;
  end;
  return map_macro[row];
end;

-- commands accepted and not yet inserted; a decision that changes nothing has left
function in_flight(): 0..GENERAL + 8;
var
  count: 0..GENERAL + 8;
begin
  count := 0;
  for i: 0..2 do
    if accepted[i] then count := count + 1; end;
  end;
  for s: stage_t do
    if pipe[s].valid then count := count + 1; end;
  end;
  if decision.valid & !decision.fw then count := count + 1; end;
  return count;
end;

function free_general(): 0..GENERAL;
var
  count: 0..GENERAL;
begin
  count := 0;
  for i: 0..GENERAL-1 do
    if !buffer[i].valid then count := count + 1; end;
  end;
  return count;
end;

function may_accept(): boolean;
begin
  return RESERVE & (!RULE_RESERVE_ENTRY | free_general() >= in_flight() + 1);
end;

-- One clock cycle. read: a checked read of row enters DRD, else the slot is free. change: the decision of the read
-- in DEC. request: the registers raise a firmware command on target. accept: a command is taken at this edge.
procedure cycle(read: boolean; var row: row_t; change: change_t; request: boolean; request_op: fw_op_t;
                var target: row_t; accept: boolean);
var
  next: array [stage_t] of slot_t;
  s: slot_t;
  view: entry_t;
  from_decision: boolean;
  from_buffer: boolean;
  new_decision: update_t;
  fw_done: boolean;
  fw_entry: entry_t;
  map_busy: boolean;
  wrote: map_write_t;
  pick: index_t;
  picked: boolean;
  released: array [index_t] of boolean;
  firmware_written: boolean;
  placed: boolean;
  place: index_t;
  evicted: boolean;
  evicted_row: row_t;
  dropped: boolean;
  can_launch: boolean;
begin
  -- DEC: newest view, against the reference, and the decision
  clear_update(new_decision);
  fw_done := false;
  undefine fw_entry;
  s := pipe[7];
  if s.valid | s.fw then
    view := s.view;
    -- the decode block's bypass carries its own decisions only, not a firmware change
    if RULE_DECISION_BYPASS & decision.valid & !decision.fw & decision.row = s.row then
      view := decision.entry;
    end;
  end;
  if s.valid then
    assert (view = ref_map[s.row] | s.excused & view = s.view) "DEC decodes with a stale map entry";
    if change != KEEP then
      ref_map[s.row] := newer(view);
      new_decision.valid := true;
      new_decision.row := s.row;
      new_decision.entry := newer(view);
      new_decision.urgent := change = MARK;
      new_decision.fw := false;
    end;
  end;
  if s.fw then
    assert (view = ref_map[s.row] | s.excused & view = s.view) "firmware sees a stale map entry";
    if s.fw_op = FW_WRITE then
      fw_entry := newer(view);
      ref_map[s.row] := fw_entry;
      fw_done := true;
      new_decision.valid := true;
      new_decision.row := s.row;
      new_decision.entry := fw_entry;
      new_decision.urgent := true;
      new_decision.fw := true;
    end;
    fw_pending := false;
    fw_issued := false;
    undefine fw_op;
    undefine fw_row;
  end;

  -- PRE: the map control registers the view for DEC
  clear_slot(next[7]);
  s := pipe[6];
  from_decision := false;
  from_buffer := false;
  if s.valid | s.fw then
    next[7] := s;
    undefine next[7].copy;
    view := map_view(s.row, s.copy);
    from_decision := RULE_VIEW_DECISION & decision.valid & decision.row = s.row;
    from_buffer := !from_decision & exists i: index_t do buffer[i].valid & buffer[i].row = s.row end;
    if RULE_FIRMWARE_FORWARD & fw_done & pipe[7].row = s.row then
      view := fw_entry;
      from_decision := false;
      from_buffer := false;
    end;
    next[7].view := view;
    next[7].excused := false;
  end;

  -- SYN, DQ
  next[6] := pipe[5];
  next[5] := pipe[4];

  -- DRD: map read
  s := pipe[3];
  next[4] := s;
  map_busy := s.valid | s.fw;
  if map_busy then
    next[4].copy := map_macro[s.row];
  end;

  -- new command from LKP, or the firmware command's read in a free slot
  can_launch := fw_pending & !fw_issued & (!RULE_FIRMWARE_ENTRY | !buffer[FIRMWARE].valid);
  clear_slot(next[3]);
  if read then
    next[3].valid := true;
    next[3].row := row;
  elsif can_launch then
    next[3].fw := true;
    next[3].row := fw_row;
    next[3].fw_op := fw_op;
    fw_issued := true;
  end;

  -- firmware command from the registers
  -- accept stage, three edges ahead of DRD
  if RESERVE then
    accepted[2] := accepted[1];
    accepted[1] := accepted[0];
    accepted[0] := accept;
  end;

  if request then
    fw_pending := true;
    fw_issued := false;
    fw_op := request_op;
    fw_row := target;
  end;

  -- map control: one buffer entry to the macro in a free slot, the firmware entry first, then marks, then counts
  for i: index_t do released[i] := false; end;
  undefine wrote;
  wrote.valid := false;
  if !map_busy then
    picked := false;
    undefine pick;
    if buffer[FIRMWARE].valid then
      pick := FIRMWARE;
      picked := true;
    end;
    for i: 0..GENERAL-1 do
      if !picked & buffer[i].valid & buffer[i].urgent then pick := i; picked := true; end;
    end;
    for i: 0..GENERAL-1 do
      if !picked & buffer[i].valid then pick := i; picked := true; end;
    end;
    if picked then
      map_macro[buffer[pick].row] := buffer[pick].entry;
      wrote.valid := true;
      wrote.row := buffer[pick].row;
      wrote.entry := buffer[pick].entry;
      released[pick] := true;
    end;
  end;
  for i: 0..HISTORY-1 do
    if i > 0 then history[HISTORY - i] := history[HISTORY - i - 1]; end;
  end;
  history[0] := wrote;

  firmware_written := released[FIRMWARE];

  -- insert of the decision registered at the last edge: same row, a free or released entry, a count pushed out
  evicted := false;
  undefine evicted_row;
  dropped := false;
  if decision.valid then
    placed := false;
    undefine place;
    for i: index_t do
      if !placed & buffer[i].valid & buffer[i].row = decision.row
         & !(RULE_FIRMWARE_LEAVES & i = FIRMWARE & released[FIRMWARE]) then
        place := i;
        placed := true;
      end;
    end;
    if !placed & decision.fw & RULE_FIRMWARE_ENTRY then
      assert !buffer[FIRMWARE].valid | released[FIRMWARE] "firmware entry taken";
      place := FIRMWARE;
      placed := true;
    end;
    for i: 0..GENERAL-1 do
      if !placed & (!buffer[i].valid | released[i]) then place := i; placed := true; end;
    end;
    if !placed & decision.urgent then
      for i: 0..GENERAL-1 do
        if !placed & buffer[i].valid & !buffer[i].urgent then
          place := i;
          placed := true;
          evicted := true;
          evicted_row := buffer[i].row;
        end;
      end;
    end;
    if placed then
      if buffer[place].valid & !released[place] & buffer[place].row = decision.row then
        buffer[place].entry := decision.entry;
        buffer[place].urgent := decision.urgent | buffer[place].urgent;
        buffer[place].fw := decision.fw | buffer[place].fw;
      else
        buffer[place] := decision;
      end;
      released[place] := false;
    else
      assert !decision.fw "firmware change dropped";
      dropped := true;
    end;
  end;
  for i: index_t do
    if released[i] then clear_update(buffer[i]); end;
  end;
  assert !firmware_written | !buffer[FIRMWARE].valid | buffer[FIRMWARE].fw & decision.fw
    "firmware entry kept after its write";

  -- the reference falls back to what is still held, and the read or firmware command whose view took the lost
  -- update at this edge is excused
  if dropped then
    ref_map[decision.row] := held_entry(decision.row, new_decision);
    if (next[7].valid | next[7].fw) & next[7].row = decision.row & from_decision then
      next[7].excused := true;
    end;
  end;
  assert !RESERVE | (!dropped & !evicted) "update dropped with an entry held for every command";
  if evicted then
    ref_map[evicted_row] := held_entry(evicted_row, new_decision);
    if (next[7].valid | next[7].fw) & next[7].row = evicted_row & from_buffer then
      next[7].excused := true;
    end;
  end;
  decision := new_decision;

  pipe := next;
end;

startstate
begin
  for s: stage_t do clear_slot(pipe[s]); end;
  for r: row_t do map_macro[r] := 0; end;
  ref_map := map_macro;
  for i: index_t do clear_update(buffer[i]); end;
  for i: 0..HISTORY-1 do
    undefine history[i];
    history[i].valid := false;
  end;
  clear_update(decision);
  fw_pending := false;
  fw_issued := false;
  undefine fw_op;
  undefine fw_row;
  for i: 0..2 do accepted[i] := false; end;
end;

-- a change is decided only by a checked read in DEC, and the registers raise a command only when none is pending.
-- With RESERVE a checked read enters DRD only as a command taken three edges before, and such a command may also
-- read nothing.
ruleset accept: boolean; change: change_t do
  rule "free slot"
    (change = KEEP | pipe[7].valid) & (!accept | may_accept())
  ==>
  var unused: row_t;
  begin
    undefine unused;
    cycle(false, unused, change, false, FW_READ, unused, accept);
  end;

  ruleset row: row_t do
    rule "checked read"
      (change = KEEP | pipe[7].valid) & (!accept | may_accept()) & (!RESERVE | accepted[2])
    ==>
    var unused: row_t;
    begin
      undefine unused;
      cycle(true, row, change, false, FW_READ, unused, accept);
    end;
  end;

  ruleset op: fw_op_t; target: row_t do
    rule "free slot, firmware command"
      COMMANDS & (change = KEEP | pipe[7].valid) & !fw_pending & (!accept | may_accept())
    ==>
    var unused: row_t;
    begin
      undefine unused;
      cycle(false, unused, change, true, op, target, accept);
    end;

    ruleset row: row_t do
      rule "checked read, firmware command"
        COMMANDS & (change = KEEP | pipe[7].valid) & !fw_pending & (!accept | may_accept()) & (!RESERVE | accepted[2])
      ==>
      begin
        cycle(true, row, change, true, op, target, accept);
      end;
    end;
  end;
end;

liveness "firmware command completes" !PROGRESS | !fw_pending;
liveness "update buffer drains" !PROGRESS | forall i: index_t do !buffer[i].valid end;
