const
  CELLS: 2;
  DESTS: 2;
  LINKS: 3;
  GROUPS: 2;
  LIST_DEPTH: 2;
  FULL: 3;
  LINK_DOWNS: 2;
  LINK_UPS: 1;

  -- 0 runs the design as specified, any other value breaks one rule
  MUTANT: 0;

type
  cell_t: 0..CELLS-1;
  dest_t: 0..DESTS-1;
  link_t: 0..LINKS-1;
  route_t: 0..LINKS;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  mask_t: 0..FULL;
  links_t: 0..7;
  slot_t: 0..LIST_DEPTH-1;
  fill_t: 0..LIST_DEPTH;
  pointer_t: 0..CELLS;

  pulse_t: enum { PLAN_LOAD, ROUTE_HOLD, PLAN_CLOSE };
  top_state_t: enum { T_IDLE, T_SWEEP, T_HOLD, T_ROUTE, T_DRAIN };
  cell_state_t: enum { Q_FREE, Q_PRESENTED, Q_QUEUED };

  entry_t: record
    cell: cell_t;
    moved: mask_t;
  end;

  copy_t: record
    valid: boolean;
    cell: cell_t;
    group: group_t;
    mask: mask_t;
  end;

  request_t: record
    valid: boolean;
    cell: cell_t;
    mask: mask_t;
  end;

var
  -- links
  up: array[link_t] of boolean;
  downs_left: 0..LINK_DOWNS;
  ups_left: 0..LINK_UPS;

  -- route map unit and top
  map: array[link_t] of mask_t;
  stranded: mask_t;
  pending: links_t;
  replan: boolean;
  top: top_state_t;
  group_link: array[group_t] of link_t;
  group_mask: array[group_t] of mask_t;
  groups: group_count_t;
  beat: group_t;
  plans: 0..7;
  pulses: array[0..1] of pulse_t;
  pulse_count: 0..2;

  -- slice
  residue: array[cell_t] of mask_t;
  slice_link: array[group_t] of link_t;
  slice_mask: array[group_t] of mask_t;
  moved_set: mask_t;
  window: boolean;
  hold: boolean;
  pointer: pointer_t;
  list: array[slot_t] of entry_t;
  fill: fill_t;
  ret: copy_t;

  -- ports
  enq: request_t;
  deq: request_t;

  -- queue manager
  route: array[dest_t] of route_t;
  state: array[cell_t] of cell_state_t;
  queued: array[cell_t] of array[link_t] of mask_t;
  owed: array[cell_t] of mask_t;
  delivered: array[cell_t] of mask_t;

function band(a: mask_t; b: mask_t): mask_t;
begin
  return (a + 0) & b;
end;

function bor(a: mask_t; b: mask_t): mask_t;
begin
  return (a + 0) | b;
end;

function bclr(a: mask_t; b: mask_t): mask_t;
begin
  return (a + 0) & (FULL - b);
end;

function bit(d: dest_t): mask_t;
begin
  return 1 << d;
end;

function has(a: mask_t; d: dest_t): boolean;
begin
  return ((a + 0) & (1 << d)) != 0;
end;

function link_bit(l: link_t): links_t;
begin
  return 1 << l;
end;

function link_in(s: links_t; l: link_t): boolean;
begin
  return ((s + 0) & (1 << l)) != 0;
end;

-- reachability: d0 by links 0 and 1, d1 by links 0 and 2
function reaches(l: link_t; d: dest_t): boolean;
begin
  return l = 0 | l = d + 1;
end;

-- top to slice pulses

procedure send(p: pulse_t);
begin
  assert pulse_count < 2 "pulse register overrun";
  pulses[pulse_count] := p;
  pulse_count := pulse_count + 1;
end;

-- slice list

procedure list_push(c: cell_t; m: mask_t);
begin
  assert fill < LIST_DEPTH "list written without a credit";
  list[fill].cell := c;
  list[fill].moved := m;
  fill := fill + 1;
end;

procedure list_compact();
var
  kept: fill_t;
begin
  kept := 0;
  for i: slot_t do
    if i < fill then
      if list[i].moved != 0 then
        list[kept] := list[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: slot_t do
    if i >= kept then
      undefine list[i];
    endif;
  endfor;
  fill := kept;
end;

function sweep_done(): boolean;
begin
  return pointer = CELLS;
end;

function drained(): boolean;
begin
  return !window & fill = 0 & !ret.valid;
end;

-- planner, map rewrite included

procedure plan();
var
  failed: mask_t;
  alternate: link_t;
  found: boolean;
  used: boolean;
begin
  failed := 0;
  for l: link_t do
    if link_in(pending, l) then
      failed := bor(failed, map[l]);
      map[l] := 0;
    endif;
  endfor;
  if replan then
    failed := bor(failed, stranded);
  endif;
  pending := 0;
  replan := false;

  groups := 0;
  for g: group_t do
    undefine group_link[g];
    undefine group_mask[g];
  endfor;

  for d: dest_t do
    if has(failed, d) then
      found := false;
      for l: link_t do
        if !found & up[l] & reaches(l, d) then
          found := true;
          alternate := l;
        endif;
      endfor;
      if found then
        stranded := bclr(stranded, bit(d));
        used := false;
        for g: group_t do
          if g < groups then
            if group_link[g] = alternate then
              group_mask[g] := bor(group_mask[g], bit(d));
              used := true;
            endif;
          endif;
        endfor;
        if !used then
          assert groups < GROUPS "more alternates than groups";
          group_link[groups] := alternate;
          group_mask[groups] := bit(d);
          groups := groups + 1;
        endif;
        map[alternate] := bor(map[alternate], bit(d));
      else
        stranded := bor(stranded, bit(d));
      endif;
    endif;
  endfor;
end;

startstate
begin
  for l: link_t do
    up[l] := true;
    map[l] := 0;
  endfor;
  map[0] := FULL;
  downs_left := LINK_DOWNS;
  ups_left := LINK_UPS;
  stranded := 0;
  pending := 0;
  replan := false;
  top := T_IDLE;
  for g: group_t do
    undefine group_link[g];
    undefine group_mask[g];
    undefine slice_link[g];
    undefine slice_mask[g];
  endfor;
  groups := 0;
  undefine beat;
  plans := 0;
  undefine pulses;
  pulse_count := 0;

  for c: cell_t do
    residue[c] := 0;
    state[c] := Q_FREE;
    for l: link_t do
      queued[c][l] := 0;
    endfor;
    owed[c] := 0;
    delivered[c] := 0;
  endfor;
  moved_set := 0;
  window := false;
  hold := false;
  pointer := CELLS;
  undefine list;
  fill := 0;
  ret.valid := false;
  undefine ret.cell;
  undefine ret.group;
  undefine ret.mask;
  enq.valid := false;
  undefine enq.cell;
  undefine enq.mask;
  deq.valid := false;
  undefine deq.cell;
  undefine deq.mask;
  for d: dest_t do
    route[d] := 0;
  endfor;
end;

-- links fail and recover

ruleset l: link_t do
  rule "link goes down"
    up[l] & downs_left > 0
  ==>
  begin
    up[l] := false;
    downs_left := downs_left - 1;
    pending := (pending + 0) | link_bit(l);
    for c: cell_t do
      queued[c][l] := 0;
    endfor;

    -- the queue manager drops the link from its routes until a route beat names it again
    for d: dest_t do
      if route[d] = l & MUTANT != 5 then
        route[d] := LINKS;
      endif;
    endfor;
  end;

  -- a failed link stays down until the plan that moves its destinations has completed
  rule "link comes up"
    !up[l] & ups_left > 0 & (MUTANT = 7 | (top = T_IDLE & pulse_count = 0 & !link_in(pending, l)))
  ==>
  begin
    up[l] := true;
    ups_left := ups_left - 1;
    replan := true;
  end;
endruleset;

-- queue manager

ruleset c: cell_t; m: mask_t do
  rule "qm presents an enqueue"
    m != 0 & state[c] = Q_FREE & !enq.valid
  ==>
  begin
    state[c] := Q_PRESENTED;
    owed[c] := m;
    delivered[c] := 0;
    enq.valid := true;
    enq.cell := c;
    enq.mask := m;
  end;
endruleset;

ruleset c: cell_t; l: link_t; d: dest_t do
  rule "qm sends a copy"
    state[c] = Q_QUEUED & up[l] & has(queued[c][l], d) & !deq.valid
  ==>
  begin
    if has(delivered[c], d) then
      error "destination receives the cell twice";
    endif;
    delivered[c] := bor(delivered[c], bit(d));
    owed[c] := bclr(owed[c], bit(d));
    queued[c][l] := bclr(queued[c][l], bit(d));
    deq.valid := true;
    deq.cell := c;
    deq.mask := bit(d);
  end;
endruleset;

ruleset c: cell_t do
  rule "qm frees a cell"
    state[c] = Q_QUEUED & owed[c] = 0 & !(deq.valid & deq.cell = c)
  ==>
  begin
    assert residue[c] = 0 "freed cell keeps a residue";
    assert !(ret.valid & ret.cell = c) "freed cell has a return copy";
    for i: slot_t do
      if i < fill then
        assert list[i].cell != c "freed cell has a list entry";
      endif;
    endfor;
    state[c] := Q_FREE;
    owed[c] := 0;
    delivered[c] := 0;
  end;
endruleset;

rule "qm accepts a return copy"
  ret.valid & (MUTANT = 1 | !(deq.valid & deq.cell = ret.cell))
==>
var
  link: link_t;
begin
  if state[ret.cell] != Q_QUEUED then
    error "return copy for a cell that is not queued";
  endif;
  if band(ret.mask, delivered[ret.cell]) != 0 then
    error "return copy of a destination already sent";
  endif;
  for l: link_t do
    if up[l] & band(ret.mask, queued[ret.cell][l]) != 0 then
      error "return copy of a destination queued on a live link";
    endif;
  endfor;
  link := slice_link[ret.group];
  if up[link] then
    queued[ret.cell][link] := bor(queued[ret.cell][link], ret.mask);
  endif;
  ret.valid := false;
  undefine ret.cell;
  undefine ret.group;
  undefine ret.mask;
end;

rule "qm accepts a route beat"
  top = T_ROUTE & beat < groups
==>
begin
  -- a beat that names a link which is down again leaves its destinations without a route
  for d: dest_t do
    if has(group_mask[beat], d) then
      if up[group_link[beat]] | MUTANT = 6 then
        route[d] := group_link[beat];
      else
        route[d] := LINKS;
      endif;
    endif;
  endfor;
  if beat + 1 = groups then
    send(PLAN_CLOSE);
    top := T_DRAIN;
    undefine beat;
  else
    beat := beat + 1;
  endif;
end;

-- slice ports

procedure accept_enqueue();
var
  c: cell_t;
  m: mask_t;
  moved: mask_t;
begin
  c := enq.cell;
  m := enq.mask;
  residue[c] := m;
  if window & (pointer > c) then
    moved := band(m, moved_set);
    if moved != 0 then
      list_push(c, moved);
    endif;
  endif;

  -- the queue manager routes the cell by the routes it holds at acceptance
  for d: dest_t do
    if has(m, d) & route[d] != LINKS then
    if up[route[d]] then
      queued[c][route[d]] := bor(queued[c][route[d]], bit(d));
    endif;
    endif;
  endfor;
  state[c] := Q_QUEUED;
  enq.valid := false;
  undefine enq.cell;
  undefine enq.mask;
end;

procedure accept_dequeue();
var
  c: cell_t;
  m: mask_t;
begin
  c := deq.cell;
  m := deq.mask;
  residue[c] := bclr(residue[c], m);
  for i: slot_t do
    if i < fill then
      if list[i].cell = c then
        list[i].moved := bclr(list[i].moved, m);
      endif;
    endif;
  endfor;
  list_compact();
  if ret.valid & ret.cell = c then
    ret.mask := bclr(ret.mask, m);
    if ret.mask = 0 then
      ret.valid := false;
      undefine ret.cell;
      undefine ret.group;
      undefine ret.mask;
    endif;
  endif;
  deq.valid := false;
  undefine deq.cell;
  undefine deq.mask;
end;

rule "slice accepts an enqueue"
  enq.valid & (!hold | MUTANT = 2) & fill < LIST_DEPTH
==>
begin
  accept_enqueue();
end;

rule "slice accepts a dequeue"
  deq.valid
==>
begin
  accept_dequeue();
end;

-- the queue manager may present both for one cell, and then the enqueue takes effect first
rule "slice accepts an enqueue and a dequeue together"
  enq.valid & deq.valid & !hold & fill < LIST_DEPTH
==>
begin
  accept_enqueue();
  accept_dequeue();
end;

-- slice sweep and return

rule "slice sweeps an entry"
  window & pointer < CELLS & fill < LIST_DEPTH
==>
var
  moved: mask_t;
begin
  moved := band(residue[pointer], moved_set);
  if moved != 0 then
    list_push(pointer, moved);
  endif;
  pointer := pointer + 1;
end;

rule "slice forms a return copy"
  !ret.valid & fill > 0
==>
var
  found: boolean;
  copy: mask_t;
begin
  found := false;
  for g: group_t do
    if !found & !isundefined(slice_mask[g]) then
      copy := band(list[0].moved, slice_mask[g]);
      if copy != 0 then
        found := true;
        ret.valid := true;
        ret.cell := list[0].cell;
        ret.group := g;
        ret.mask := copy;
        list[0].moved := bclr(list[0].moved, copy);
      endif;
    endif;
  endfor;
  if !found then
    error "list entry matches no group of the plan";
  endif;
  list_compact();
end;

-- slice receives a pulse from the top

rule "slice takes a pulse"
  pulse_count > 0
==>
begin
  switch pulses[0]
  case PLAN_LOAD:
    if window | fill != 0 | ret.valid then
      error "plan_load while a plan is open";
    endif;
    moved_set := 0;
    for g: group_t do
      if g < groups then
        slice_link[g] := group_link[g];
        slice_mask[g] := group_mask[g];
        moved_set := bor(moved_set, group_mask[g]);
      else
        undefine slice_link[g];
        undefine slice_mask[g];
      endif;
    endfor;
    pointer := 0;
    window := true;
  case ROUTE_HOLD:
    if !window | hold | !sweep_done() then
      error "route_hold outside the move window";
    endif;
    hold := true;
  case PLAN_CLOSE:
    if !hold then
      error "plan_close without route_hold";
    endif;
    hold := false;
    window := false;
  endswitch;
  if pulse_count = 2 then
    pulses[0] := pulses[1];
  else
    undefine pulses[0];
  endif;
  undefine pulses[1];
  pulse_count := pulse_count - 1;
end;

-- top sequencer

rule "top builds a plan"
  top = T_IDLE & pulse_count = 0 & (pending != 0 | (replan & stranded != 0))
==>
begin
  plan();
  if groups = 0 & MUTANT != 3 then
    plans := (plans + 1) % 8;
  else
    send(PLAN_LOAD);
    top := T_SWEEP;
  endif;
end;

rule "top sees sweep_done"
  top = T_SWEEP & pulse_count = 0 & sweep_done()
==>
begin
  send(ROUTE_HOLD);
  top := T_HOLD;
  beat := 0;
end;

rule "top sees enq_quiet"
  top = T_HOLD & pulse_count = 0 & hold
==>
begin
  top := T_ROUTE;
end;

rule "top sees drained"
  top = T_DRAIN & pulse_count = 0 & (drained() | MUTANT = 4)
==>
begin
  top := T_IDLE;
  plans := (plans + 1) % 8;
end;

-- properties

invariant "a queued cell's residue holds every destination still owed"
  forall c: cell_t do
    state[c] = Q_QUEUED -> band(owed[c], residue[c]) = owed[c]
  endforall;

liveness "every plan completes and every owed destination is sent or stranded"
  top = T_IDLE & pulse_count = 0 & pending = 0 & !(replan & stranded != 0) &
  forall c: cell_t do
    band(owed[c], stranded) = owed[c]
  endforall;
