-- Scheduler pipeline, cycle by cycle

const
  INPUTS: 2;
  OUTPUTS: 2;
  BEATS: 2;
  LIMIT: 1;

  -- The run at the design's depth of 2 is made from a copy with these two
  -- lines changed. A second queue cell there would not finish in time.
  XP_DEPTH: 1;
  QUEUE_CELLS: 2;

  -- Input 0 offers a third cell, so that at depth 2 it reuses a slot and can
  -- find its multicast remainder ready behind its own last beat.
  TRAFFIC_0: 3;
  TRAFFIC_1: 2;

  -- Each cell left in the queue may wait one credit loop of 8 cycles for a
  -- credit, and the last credit is home 8 cycles after its decision.
  DRAIN_CYCLES: (QUEUE_CELLS + 1) * 8;

  CELLS: QUEUE_CELLS + OUTPUTS * XP_DEPTH;

type
  input_t: 0..INPUTS - 1;
  output_t: 0..OUTPUTS - 1;
  beat_t: 0..BEATS - 1;
  slot_t: 0..XP_DEPTH - 1;
  cell_t: 0..CELLS - 1;
  cell_count_t: 0..CELLS;
  xp_count_t: 0..2 * XP_DEPTH;
  link_count_t: 0..2 * LIMIT;

  port_set: array [output_t] of boolean;

  cell_record: record
    queued: boolean;
    retiring: boolean;
    residue: port_set;
    owed: port_set;
  end;

  -- SRAM address, row launch and tile input registers
  stage_record: record
    valid: boolean;
    cell: cell_t;
    beat: beat_t;
    dest: port_set;
    retire: boolean;
  end;

  pending_record: record
    cell: cell_t;
    slot: slot_t;
  end;

  crosspoint_record: record
    pending: array [slot_t] of pending_record;
    held: xp_count_t;
    write_slot: slot_t;
    data: array [slot_t] of array [beat_t] of boolean;
  end;

  egress_record: record
    valid: boolean;
    source: input_t;
    slot: slot_t;
    beat: beat_t;
  end;

var
  cells: array [input_t] of array [cell_t] of cell_record;
  live: array [input_t] of cell_count_t;
  queue_count: array [input_t] of 0..QUEUE_CELLS;
  remaining: array [input_t] of 0..TRAFFIC_0;

  address: array [input_t] of stage_record;
  launch: array [input_t] of stage_record;
  tile_input: array [input_t] of stage_record;

  credits: array [input_t] of array [output_t] of xp_count_t;
  tile_credit: array [input_t] of port_set;
  top_credit: array [input_t] of port_set;
  xp: array [input_t] of array [output_t] of crosspoint_record;

  egress: array [output_t] of egress_record;
  round_robin: array [output_t] of input_t;
  outstanding: array [output_t] of link_count_t;
  neighbor_held: array [output_t] of link_count_t;
  out_credit: array [output_t] of boolean;

-- Table helpers

function any(p: port_set): boolean;
begin
  return exists j: output_t do p[j] end;
end;

function queued_cells(i: input_t): cell_count_t;
var n: cell_count_t;
begin
  n := 0;
  for k: cell_t do
    if k < live[i] then
      if cells[i][k].queued then n := n + 1; end;
    end;
  end;
  return n;
end;

function head(i: input_t): cell_count_t;
begin
  for k: cell_t do
    if k < live[i] then
      if cells[i][k].queued & !cells[i][k].retiring then return k; end;
    end;
  end;
  return CELLS;
end;

procedure renumber(var c: cell_t; k: cell_t);
begin
  assert c != k "a retired cell is still referenced";
  if c > k then c := c - 1; end;
end;

-- Drop every table entry that has left the queue and owes nothing.
procedure compact(i: input_t);
var k: cell_count_t;
begin
  k := 0;
  while k < live[i] do
    if !cells[i][k].queued & !any(cells[i][k].owed) then
      for m: cell_t do
        if m >= k & m + 1 < live[i] then cells[i][m] := cells[i][m + 1]; end;
      end;
      undefine cells[i][live[i] - 1];
      live[i] := live[i] - 1;

      if address[i].valid & address[i].beat = 0 then renumber(address[i].cell, k); end;
      if launch[i].valid & launch[i].beat = 0 then renumber(launch[i].cell, k); end;
      if tile_input[i].valid & tile_input[i].beat = 0 then renumber(tile_input[i].cell, k); end;
      for j: output_t do
        for s: slot_t do
          if s < xp[i][j].held then renumber(xp[i][j].pending[s].cell, k); end;
        end;
      end;
    else
      k := k + 1;
    end;
  end;
end;

function in_stage(stage: stage_record; j: output_t): boolean;
begin
  if stage.valid then return stage.dest[j]; end;
  return false;
end;

procedure idle(var stage: stage_record);
begin
  undefine stage;
  stage.valid := false;
end;

-- Start state

startstate "reset"
begin
  for i: input_t do
    undefine cells[i];
    live[i] := 0;
    queue_count[i] := 0;
    idle(address[i]);
    idle(launch[i]);
    idle(tile_input[i]);
    for j: output_t do
      credits[i][j] := XP_DEPTH;
      tile_credit[i][j] := false;
      top_credit[i][j] := false;
      undefine xp[i][j].pending;
      xp[i][j].held := 0;
      xp[i][j].write_slot := 0;
      for s: slot_t do
        for b: beat_t do xp[i][j].data[s][b] := false; end;
      end;
    end;
  end;
  remaining[0] := TRAFFIC_0;
  remaining[1] := TRAFFIC_1;
  for j: output_t do
    undefine egress[j];
    egress[j].valid := false;
    round_robin[j] := 0;
    outstanding[j] := 0;
    neighbor_held[j] := 0;
    out_credit[j] := false;
  end;
end;

-- Egress neighbor and link credits

procedure neighbor_cycle(free: port_set);
begin
  for j: output_t do
    if out_credit[j] & outstanding[j] > 0 then
      outstanding[j] := outstanding[j] - 1;
    end;
    out_credit[j] := free[j];
    if free[j] then neighbor_held[j] := neighbor_held[j] - 1; end;
  end;
end;

-- Slot reads and arbiter

function waiting(i: input_t; j: output_t): boolean;
begin
  if xp[i][j].held = 0 then return false; end;
  return xp[i][j].data[xp[i][j].pending[0].slot][0];
end;

procedure egress_cycle(enable: port_set);
var winner: input_t;
    found: boolean;
    c: cell_t;
    s: slot_t;
begin
  for j: output_t do
    -- read one beat
    if egress[j].valid then
      s := egress[j].slot;
      assert xp[egress[j].source][j].data[s][egress[j].beat] "slot read before its beat was written";
      xp[egress[j].source][j].data[s][egress[j].beat] := false;
      if egress[j].beat = BEATS - 1 then
        undefine egress[j];
        egress[j].valid := false;
      else
        egress[j].beat := egress[j].beat + 1;
      end;
    end;

    -- grant the next cell for the following cycle
    found := false;
    if !egress[j].valid & (!enable[j] | outstanding[j] < LIMIT) then
      for step: 0..INPUTS - 1 do
        if !found & waiting((round_robin[j] + step) % INPUTS, j) then
          winner := (round_robin[j] + step) % INPUTS;
          found := true;
        end;
      end;
    end;

    if found then
      c := xp[winner][j].pending[0].cell;
      for k: cell_t do
        if k < c then
          assert !cells[winner][k].owed[j] "per-flow order: an older cell is still owed";
        end;
      end;
      assert cells[winner][c].owed[j] "cell delivered twice or outside its bitmap";
      cells[winner][c].owed[j] := false;

      egress[j].valid := true;
      egress[j].source := winner;
      egress[j].slot := xp[winner][j].pending[0].slot;
      egress[j].beat := 0;
      if enable[j] then
        outstanding[j] := outstanding[j] + 1;
        neighbor_held[j] := neighbor_held[j] + 1;
      end;
      round_robin[j] := (winner + 1) % INPUTS;

      for m: slot_t do
        if m + 1 < xp[winner][j].held then
          xp[winner][j].pending[m] := xp[winner][j].pending[m + 1];
        end;
      end;
      undefine xp[winner][j].pending[xp[winner][j].held - 1];
      xp[winner][j].held := xp[winner][j].held - 1;
    end;
  end;
end;

-- Slot writes

procedure write_cycle();
var s: slot_t;
    b: beat_t;
begin
  for i: input_t do
    if tile_input[i].valid then
      b := tile_input[i].beat;
      for j: output_t do
        if tile_input[i].dest[j] then
          if b = 0 then
            s := xp[i][j].write_slot;
          else
            s := (xp[i][j].write_slot + XP_DEPTH - 1) % XP_DEPTH;
          end;
          assert !xp[i][j].data[s][b] "slot write overtakes a read or overflows the crosspoint";
          xp[i][j].data[s][b] := true;
          if b = 0 then
            assert xp[i][j].held < XP_DEPTH "crosspoint overflow";
            xp[i][j].pending[xp[i][j].held].cell := tile_input[i].cell;
            xp[i][j].pending[xp[i][j].held].slot := s;
            xp[i][j].held := xp[i][j].held + 1;
            xp[i][j].write_slot := (s + 1) % XP_DEPTH;
          end;
        end;
      end;
    end;
  end;
end;

-- Issue decision and row stream

function can_send(i: input_t; h: cell_t; enable: port_set): boolean;
begin
  return exists j: output_t do
    cells[i][h].residue[j] & enable[j] & credits[i][j] > 0
  end;
end;

procedure issue_cycle(i: input_t; returned: port_set; enable: port_set);
var h: cell_count_t;
    next: stage_record;
    ready: boolean;
begin
  -- row stream moves on
  tile_input[i] := launch[i];
  launch[i] := address[i];
  if launch[i].valid then undefine launch[i].retire; end;

  -- sequencer steps to the next beat
  idle(next);
  if address[i].valid then
    if address[i].beat < BEATS - 1 then
      next := address[i];
      undefine next.cell;
      next.beat := address[i].beat + 1;
    elsif address[i].retire then
      for k: cell_t do
        if k < live[i] then
          if cells[i][k].retiring then
            cells[i][k].queued := false;
            queue_count[i] := queue_count[i] - 1;
            cells[i][k].retiring := false;
          end;
        end;
      end;
    end;
  end;

  -- note whether the head could be sent now
  h := head(i);
  ready := false;
  if h < CELLS then ready := can_send(i, h, enable); end;

  -- decide while the sequencer is free in the next cycle
  if !next.valid & h < CELLS then
    for j: output_t do
      if cells[i][h].residue[j] & !enable[j] then
        cells[i][h].residue[j] := false;
        cells[i][h].owed[j] := false;
      end;
    end;
    for j: output_t do
      if cells[i][h].residue[j] & credits[i][j] > 0 then
        next.dest[j] := true;
        cells[i][h].residue[j] := false;
        credits[i][j] := credits[i][j] - 1;
      else
        next.dest[j] := false;
      end;
    end;
    if any(next.dest) then
      next.valid := true;
      next.cell := h;
      next.beat := 0;
      next.retire := !any(cells[i][h].residue);
      if next.retire then cells[i][h].retiring := true; end;
    else
      undefine next.dest;
      if !any(cells[i][h].residue) then
        cells[i][h].queued := false;
        queue_count[i] := queue_count[i] - 1;
      end;
    end;
  end;

  -- The row launch register takes the address stage in the next cycle, so
  -- an empty stage here would leave the row bus idle two cycles on.
  assert !ready | next.valid "no idle row bus cycle while the head can be sent";
  address[i] := next;

  -- credits from the top credit register count from the next cycle
  for j: output_t do
    if returned[j] then credits[i][j] := credits[i][j] + 1; end;
  end;
end;

-- Ingress

procedure arrive(i: input_t; bitmap: 0..3);
begin
  if bitmap = 0 then return; end;
  assert live[i] < CELLS "cell table too small";
  remaining[i] := remaining[i] - 1;
  cells[i][live[i]].queued := true;
  queue_count[i] := queue_count[i] + 1;
  cells[i][live[i]].retiring := false;
  cells[i][live[i]].residue[0] := bitmap != 2;
  cells[i][live[i]].residue[1] := bitmap != 1;
  cells[i][live[i]].owed := cells[i][live[i]].residue;
  live[i] := live[i] + 1;
end;

-- Idle crosspoints

-- An empty crosspoint with no beat on its way and none being read has two
-- alike slots, so its write pointer is set back to slot 0 to avoid a copy
-- of every state for each pointer value.
procedure rewind(i: input_t; j: output_t);
begin
  if xp[i][j].held != 0 then return; end;
  if exists s: slot_t do exists b: beat_t do xp[i][j].data[s][b] end end then return; end;
  if in_stage(address[i], j) | in_stage(launch[i], j) | in_stage(tile_input[i], j) then return; end;
  if egress[j].valid then
    if egress[j].source = i then return; end;
  end;
  xp[i][j].write_slot := 0;
end;

-- One clock cycle

procedure clock_cycle(arrival_0: 0..3; arrival_1: 0..3; free: port_set; enable: port_set);
var returned: array [input_t] of port_set;
begin
  -- credit registers take the grant of this cycle
  returned := top_credit;
  top_credit := tile_credit;
  for i: input_t do
    for j: output_t do tile_credit[i][j] := false; end;
  end;
  for j: output_t do
    if egress[j].valid & egress[j].beat = 0 then
      tile_credit[egress[j].source][j] := true;
    end;
  end;

  neighbor_cycle(free);
  egress_cycle(enable);
  write_cycle();
  for i: input_t do
    issue_cycle(i, returned[i], enable);
  end;

  arrive(0, arrival_0);
  arrive(1, arrival_1);
  for i: input_t do
    compact(i);
    for j: output_t do rewind(i, j); end;
  end;
end;

-- Software may write an enable in any cycle, so each cycle takes its own
-- enables and none is kept in the state. Output 0 is never disabled, which
-- keeps the run short while it still carries traffic past a disabled output.
ruleset arrival_0: 0..3; arrival_1: 0..3; free_0: boolean; free_1: boolean;
        enable_1: boolean do
  rule "clock"
    (arrival_0 = 0 | queue_count[0] < QUEUE_CELLS & remaining[0] > 0)
    & (arrival_1 = 0 | queue_count[1] < QUEUE_CELLS & remaining[1] > 0)
    & (!free_0 | neighbor_held[0] > 0)
    & (!free_1 | neighbor_held[1] > 0)
  ==>
  var free: port_set;
      enable: port_set;
  begin
    free[0] := free_0;
    free[1] := free_1;
    enable[0] := true;
    enable[1] := enable_1;
    clock_cycle(arrival_0, arrival_1, free, enable);
  end;
end;

-- Safety

function in_pipe(stage: stage_record; j: output_t): 0..1;
begin
  if stage.valid then
    if stage.beat = 0 & stage.dest[j] then return 1; end;
  end;
  return 0;
end;

function at_grant(i: input_t; j: output_t): 0..1;
begin
  if egress[j].valid then
    if egress[j].source = i & egress[j].beat = 0 then return 1; end;
  end;
  return 0;
end;

function credits_conserved(): boolean;
begin
  return forall i: input_t do forall j: output_t do
      credits[i][j] + xp[i][j].held
        + (tile_credit[i][j] ? 1 : 0) + (top_credit[i][j] ? 1 : 0)
        + in_pipe(address[i], j) + in_pipe(launch[i], j) + in_pipe(tile_input[i], j)
        + at_grant(i, j)
        = XP_DEPTH
    end end;
end;

function queue_counted(): boolean;
begin
  return forall i: input_t do queue_count[i] = queued_cells(i) end;
end;

function link_counted(): boolean;
begin
  return forall j: output_t do
      outstanding[j] = neighbor_held[j] + (out_credit[j] ? 1 : 0)
      & neighbor_held[j] <= LIMIT
    end;
end;

invariant "crosspoint credit conservation" credits_conserved();
invariant "queue count matches the cell table" queue_counted();
invariant "egress outstanding count matches the neighbor" link_counted();

-- Drain

function drained(): boolean;
begin
  return forall i: input_t do
      live[i] = 0 & !address[i].valid & !launch[i].valid & !tile_input[i].valid
      & forall j: output_t do credits[i][j] = XP_DEPTH end
    end
    & forall j: output_t do !egress[j].valid & outstanding[j] = 0 end;
end;

-- Traffic stops, both outputs are enabled and each neighbor frees its cell
-- at once. Everything must then leave within DRAIN_CYCLES.
rule "drain"
  !drained()
==>
var free: port_set;
    enable: port_set;
    cycles: 0..DRAIN_CYCLES;
begin
  cycles := 0;
  while !drained() do
    assert cycles < DRAIN_CYCLES "drain: a cell or a credit is stuck after traffic stops";
    for j: output_t do
      free[j] := neighbor_held[j] > 0;
      enable[j] := true;
    end;
    clock_cycle(0, 0, free, enable);
    cycles := cycles + 1;

    -- The search may not have reached this state yet, so it is held to the
    -- invariants here.
    assert credits_conserved() "crosspoint credit conservation";
    assert queue_counted() "queue count matches the cell table";
    assert link_counted() "egress outstanding count matches the neighbor";
  end;
end;
