-- Crosspoint credit protocol

const
  INPUTS: 2;
  OUTPUTS: 2;
  BEATS: 2;
  QUEUE_CELLS: 2;
  LIMIT: 1;

  XP_DEPTH: 2;

  -- Each input offers this many cells in a run, which keeps the state
  -- space finite without a sequence number.
  TRAFFIC: 3;

  -- Cells still owed to an output outlive their queue slot, so the table
  -- holds the queue plus every crosspoint slot of the input.
  CELLS: QUEUE_CELLS + OUTPUTS * XP_DEPTH;

type
  input_t: scalarset(INPUTS);
  output_t: scalarset(OUTPUTS);
  beat_t: 0..BEATS - 1;
  slot_t: 0..XP_DEPTH - 1;
  cell_t: 0..CELLS - 1;
  cell_count_t: 0..CELLS;

  -- Counters are wider than their legal range so that the invariants,
  -- not a range error, report a broken count.
  xp_count_t: 0..2 * XP_DEPTH;
  link_count_t: 0..2 * LIMIT;

  port_set: array [output_t] of boolean;

  cell_record: record
    queued: boolean;
    residue: port_set;
    owed: port_set;
  end;

  row_record: record
    busy: boolean;
    cell: cell_t;
    dest: port_set;
    beat: beat_t;
  end;

  pending_record: record
    cell: cell_t;
    beats: 1..BEATS;
  end;

  crosspoint_record: record
    pending: array [slot_t] of pending_record;
    held: xp_count_t;
  end;

var
  cells: array [input_t] of array [cell_t] of cell_record;
  live: array [input_t] of cell_count_t;
  remaining: array [input_t] of 0..TRAFFIC;

  row: array [input_t] of row_record;
  credits: array [input_t] of array [output_t] of xp_count_t;
  credits_returning: array [input_t] of array [output_t] of xp_count_t;
  xp: array [input_t] of array [output_t] of crosspoint_record;

  outstanding: array [output_t] of link_count_t;
  neighbor_held: array [output_t] of link_count_t;
  out_credits_returning: array [output_t] of link_count_t;

-- Queue and table helpers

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
      if cells[i][k].queued then return k; end;
    end;
  end;
  return CELLS;
end;

function any(p: port_set): boolean;
begin
  return exists j: output_t do p[j] end;
end;

function done(i: input_t; k: cell_t): boolean;
begin
  return !cells[i][k].queued & !any(cells[i][k].owed);
end;

-- Drop every table entry that is out of the queue and owes nothing, and
-- renumber the references to the entries behind it.
procedure compact(i: input_t);
var k: cell_count_t;
begin
  k := 0;
  while k < live[i] do
    if done(i, k) then
      for m: cell_t do
        if m >= k & m + 1 < live[i] then
          cells[i][m] := cells[i][m + 1];
        end;
      end;
      undefine cells[i][live[i] - 1];
      live[i] := live[i] - 1;

      if row[i].busy & row[i].beat = 0 then
        assert row[i].cell != k "row bus carries a retired cell";
        if row[i].cell > k then row[i].cell := row[i].cell - 1; end;
      end;
      for j: output_t do
        for s: slot_t do
          if s < xp[i][j].held then
            assert xp[i][j].pending[s].cell != k "crosspoint holds a retired cell";
            if xp[i][j].pending[s].cell > k then
              xp[i][j].pending[s].cell := xp[i][j].pending[s].cell - 1;
            end;
          end;
        end;
      end;
    else
      k := k + 1;
    end;
  end;
end;

-- Start state

startstate "reset"
begin
  for i: input_t do
    undefine cells[i];
    live[i] := 0;
    remaining[i] := TRAFFIC;
    undefine row[i];
    row[i].busy := false;
    for j: output_t do
      credits[i][j] := XP_DEPTH;
      credits_returning[i][j] := 0;
      undefine xp[i][j].pending;
      xp[i][j].held := 0;
    end;
  end;
  for j: output_t do
    outstanding[j] := 0;
    neighbor_held[j] := 0;
    out_credits_returning[j] := 0;
  end;
end;

-- Ingress

procedure queue_cell(i: input_t; bitmap: port_set);
begin
  assert live[i] < CELLS "cell table too small";
  remaining[i] := remaining[i] - 1;
  cells[i][live[i]].queued := true;
  cells[i][live[i]].residue := bitmap;
  cells[i][live[i]].owed := bitmap;
  live[i] := live[i] + 1;
end;

ruleset i: input_t; d: output_t do
  rule "unicast cell arrives"
    queued_cells(i) < QUEUE_CELLS & remaining[i] > 0
  ==>
  var bitmap: port_set;
  begin
    for j: output_t do bitmap[j] := (j = d); end;
    queue_cell(i, bitmap);
  end;
end;

ruleset i: input_t do
  rule "broadcast cell arrives"
    queued_cells(i) < QUEUE_CELLS & remaining[i] > 0
  ==>
  var bitmap: port_set;
  begin
    for j: output_t do bitmap[j] := true; end;
    queue_cell(i, bitmap);
  end;
end;

-- Issue decision

function enabled(j: output_t; off: output_t; disabled: 0..2): boolean;
begin
  return disabled = 0 | disabled = 1 & j != off;
end;

function head_can_move(i: input_t; off: output_t; disabled: 0..2): boolean;
var h: cell_t;
begin
  h := head(i);
  return exists j: output_t do
    cells[i][h].residue[j] & (!enabled(j, off, disabled) | credits[i][j] > 0)
  end;
end;

-- Software may write the enables at any time, so each decision and each
-- grant takes any enables and none is kept in the state. A decision sees
-- no output disabled, only output off, or both.
ruleset i: input_t; off: output_t; disabled: 0..2 do
  rule "scheduler issues head cell"
    !row[i].busy & head(i) < CELLS & head_can_move(i, off, disabled)
  ==>
  var h: cell_t;
      dest: port_set;
  begin
    h := head(i);

    -- mask disabled outputs
    for j: output_t do
      if cells[i][h].residue[j] & !enabled(j, off, disabled) then
        cells[i][h].residue[j] := false;
        cells[i][h].owed[j] := false;
      end;
    end;

    -- take a credit for each destination
    for j: output_t do
      dest[j] := cells[i][h].residue[j] & credits[i][j] > 0;
    end;
    if any(dest) then
      row[i].busy := true;
      row[i].cell := h;
      row[i].dest := dest;
      row[i].beat := 0;
      for j: output_t do
        if dest[j] then
          credits[i][j] := credits[i][j] - 1;
          cells[i][h].residue[j] := false;
        end;
      end;
    end;

    -- retire the head once its residue is empty
    if !any(cells[i][h].residue) then
      cells[i][h].queued := false;
    end;
    compact(i);
  end;
end;

-- Row bus

ruleset i: input_t do
  rule "row bus beat"
    row[i].busy
  ==>
  var n: xp_count_t;
  begin
    for j: output_t do
      if row[i].dest[j] then
        n := xp[i][j].held;
        if row[i].beat = 0 then
          assert n < XP_DEPTH "crosspoint overflow";
          xp[i][j].pending[n].cell := row[i].cell;
          xp[i][j].pending[n].beats := 1;
          xp[i][j].held := n + 1;
        else
          assert n > 0 "beat without a cell in the crosspoint";
          xp[i][j].pending[n - 1].beats := xp[i][j].pending[n - 1].beats + 1;
        end;
      end;
    end;

    -- the crosspoints now hold the cell
    undefine row[i].cell;
    if row[i].beat = BEATS - 1 then
      undefine row[i];
      row[i].busy := false;
    else
      row[i].beat := row[i].beat + 1;
    end;
  end;
end;

-- Output arbiter

-- Any waiting crosspoint may win, which covers every arbitration order.
-- A grant takes the whole cell, since cut-through and the slot reads are
-- timed in the scheduler pipeline model.
ruleset j: output_t; i: input_t; enable: boolean do
  rule "arbiter grants crosspoint"
    xp[i][j].held > 0 & xp[i][j].pending[0].beats = BEATS
    & (!enable | outstanding[j] < LIMIT)
  ==>
  var c: cell_t;
  begin
    c := xp[i][j].pending[0].cell;

    -- check order and delivery
    for k: cell_t do
      if k < c then
        assert !cells[i][k].owed[j] "per-flow order: an older cell is still owed";
      end;
    end;
    assert cells[i][c].owed[j] "cell delivered twice or outside its bitmap";
    cells[i][c].owed[j] := false;

    -- start, or discard on a disabled output
    if enable then
      outstanding[j] := outstanding[j] + 1;
      neighbor_held[j] := neighbor_held[j] + 1;
    end;

    -- pop the crosspoint and return its credit
    for s: slot_t do
      if s + 1 < xp[i][j].held then
        xp[i][j].pending[s] := xp[i][j].pending[s + 1];
      end;
    end;
    undefine xp[i][j].pending[xp[i][j].held - 1];
    xp[i][j].held := xp[i][j].held - 1;
    credits_returning[i][j] := credits_returning[i][j] + 1;
    compact(i);
  end;
end;

-- Crosspoint credit return

ruleset i: input_t; j: output_t do
  rule "crosspoint credit returns"
    credits_returning[i][j] > 0
  ==>
  begin
    credits_returning[i][j] := credits_returning[i][j] - 1;
    credits[i][j] := credits[i][j] + 1;
  end;
end;

-- Egress neighbor

ruleset j: output_t do
  rule "neighbor frees a cell"
    neighbor_held[j] > 0
  ==>
  begin
    neighbor_held[j] := neighbor_held[j] - 1;
    out_credits_returning[j] := out_credits_returning[j] + 1;
  end;

  rule "egress credit returns"
    out_credits_returning[j] > 0
  ==>
  begin
    out_credits_returning[j] := out_credits_returning[j] - 1;
    if outstanding[j] > 0 then
      outstanding[j] := outstanding[j] - 1;
    end;
  end;

  -- Software clears the count only after the restarted neighbor has no
  -- credit in flight, because a stale credit that arrives after the clear
  -- would be taken for a new cell.
  rule "neighbor restarts and count is cleared"
    out_credits_returning[j] = 0 & outstanding[j] > 0
  ==>
  begin
    neighbor_held[j] := 0;
    outstanding[j] := 0;
  end;
end;

-- Safety

invariant "crosspoint credit conservation"
  forall i: input_t do forall j: output_t do
    credits[i][j] + credits_returning[i][j] + xp[i][j].held
      + (row[i].busy & row[i].beat = 0 & row[i].dest[j] ? 1 : 0)
      = XP_DEPTH
  end end;

invariant "egress outstanding count matches the neighbor"
  forall j: output_t do
    outstanding[j] = neighbor_held[j] + out_credits_returning[j]
    & neighbor_held[j] <= LIMIT
  end;

invariant "crosspoint holds at most its depth"
  forall i: input_t do forall j: output_t do
    xp[i][j].held <= XP_DEPTH
  end end;

-- Progress

liveness "every cell can drain and every credit come home"
  forall i: input_t do
    live[i] = 0 & !row[i].busy
    & forall j: output_t do
        credits[i][j] = XP_DEPTH & xp[i][j].held = 0
      end
  end
  & forall j: output_t do outstanding[j] = 0 end;
