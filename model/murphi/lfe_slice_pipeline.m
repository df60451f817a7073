const
  BANKS: 2;
  DEPTH: 2;
  CELLS: 4;
  FULL: 3;
  GROUPS: 2;
  LIST_DEPTH: 2;
  PLANS: 2;
  ENQUEUES: 2;

  -- dequeues that the QM owes at once (1 or 2), the oldest presented and held until accepted
  OWED: 1;

  -- true adds the progress property, which takes a smaller ENQUEUES to finish in time
  PROGRESS: false;
  SETTLE: 2;

  -- false is the base design, true the ECO revision
  ECO: false;

  -- true replaces the move on arrival, the read issue and the bank order by those of the slice as built
  RTL_REREAD: false;
  SLOTS: 2;

  -- 0 runs the design as specified, any other value breaks one rule
  MUTANT: 0;

type
  bank_t: 0..BANKS-1;
  address_t: 0..DEPTH-1;
  cell_t: 0..CELLS-1;
  mask_t: 0..FULL;
  group_t: 0..GROUPS-1;
  slot_t: 0..LIST_DEPTH-1;
  fill_t: 0..LIST_DEPTH;
  pointer_t: 0..CELLS;
  init_t: 0..DEPTH;
  reread_t: 0..SLOTS-1;
  ahead_t: 0..2;
  plan_count_t: 0..PLANS;

  -- 0 presents nothing new, an enqueue k presents cell k-1 with every destination,
  -- a dequeue k presents cell (k-1)/2 with destination (k-1)%2
  enq_choice_t: 0..CELLS;
  deq_choice_t: 0..CELLS*2;

  operation_t: enum { OP_NONE, OP_INIT, OP_SWEEP, OP_DEQ_READ, OP_DEQ_WRITE, OP_ENQ_WRITE };
  pulse_t: enum { P_NONE, P_LOAD, P_HOLD, P_CLOSE };
  top_state_t: enum { T_IDLE, T_SWEEP, T_HOLD, T_ROUTE, T_DRAIN, T_DONE };

  request_t: record
    valid: boolean;
    cell: cell_t;
    mask: mask_t;
  end;

  enqueue_t: record
    valid: boolean;
    cell: cell_t;
    mask: mask_t;
  end;

  dequeue_t: record
    valid: boolean;
    fresh: boolean;
    behind_enqueue: boolean;
    cell: cell_t;
    mask: mask_t;
  end;

  pin_t: record
    op: operation_t;
    cell: cell_t;
    data: mask_t;
    mask: mask_t;
    dropped: boolean;
    from_sweep: boolean;
  end;

  read_t: record
    op: operation_t;
    cell: cell_t;
    data: mask_t;
    mask: mask_t;
    stale: boolean;
    dequeued: mask_t;
    dropped: boolean;
    from_sweep: boolean;
  end;

  sweep_t: record
    valid: boolean;
    cell: cell_t;
    data: mask_t;
    stale: boolean;
    dequeued: mask_t;
    dropped: boolean;
    from_sweep: boolean;
  end;

  -- P or hold register of the slice as built
  port_t: record
    valid: boolean;
    fresh: boolean;
    cell: cell_t;
    mask: mask_t;
    ahead: ahead_t;
  end;

  reread_slot_t: record
    valid: boolean;
    cell: cell_t;
    from_sweep: boolean;
  end;

  write_back_t: record
    valid: boolean;
    cell: cell_t;
    data: mask_t;
    mask: mask_t;
  end;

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

var
  -- queue manager inputs for this cycle
  enq_in: request_t;
  deq_in: request_t;
  deq_next: request_t;

  -- port registers
  enq_port: enqueue_t;
  deq_port: dequeue_t;

  -- banks
  bank: array[bank_t] of array[address_t] of mask_t;
  pin: array[bank_t] of pin_t;
  sram: array[bank_t] of read_t;
  init_pointer: init_t;

  -- read registers
  r: sweep_t;
  -- only the broken-rule run 12 sets it, for a kept read that still holds off a move
  r_hit: boolean;
  w: write_back_t;

  -- sweep
  pointer: pointer_t;
  replay: array[slot_t] of cell_t;
  replays: fill_t;

  -- list and return register
  list: array[slot_t] of entry_t;
  fill: fill_t;
  ret: copy_t;

  -- slice as built: two-deep ports, re-read slots, credits and arbiter turns
  enq_p: port_t;
  enq_h: port_t;
  deq_p: port_t;
  deq_h: port_t;
  slots: array[reread_t] of reread_slot_t;
  used: 0..LIST_DEPTH;
  taken_last: 0..2;
  discard_last: boolean;
  drop_last: boolean;
  head_taken: array[group_t] of boolean;
  withdraw: boolean;
  deq_turn: boolean;
  arrival_turn: boolean;
  arrival_wait: boolean;

  -- plan
  group_mask: array[group_t] of mask_t;
  moved_set: mask_t;
  window: boolean;
  hold: boolean;

  -- top
  top: top_state_t;
  pulse: pulse_t;
  settle: 0..SETTLE;
  plans: plan_count_t;
  enqueues: 0..ENQUEUES;

  -- reference
  truth: array[cell_t] of mask_t;
  owed: array[cell_t] of mask_t;
  returned: array[cell_t] of mask_t;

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

function bank_of(c: cell_t): bank_t;
begin
  return c % BANKS;
end;

function address_of(c: cell_t): address_t;
begin
  return c / BANKS;
end;

function deq_choice_cell(k: deq_choice_t): cell_t;
begin
  return (k - 1) / 2;
end;

function deq_choice_mask(k: deq_choice_t): mask_t;
begin
  return 1 << ((k - 1) % 2);
end;

-- plan 1 splits the destinations over two groups, plan 2 puts both in group 0
function plan_mask(p: plan_count_t; g: group_t): mask_t;
begin
  if p = 0 then
    if g = 0 then return 1; else return 2; endif;
  else
    if g = 0 then return 3; else return 0; endif;
  endif;
end;

procedure clear_request(var q: request_t);
begin
  q.valid := false;
  undefine q.cell;
  undefine q.mask;
end;

procedure clear_pin(var p: pin_t);
begin
  p.op := OP_NONE;
  undefine p.dropped;
  undefine p.cell;
  undefine p.data;
  undefine p.mask;
end;

procedure clear_read(var p: read_t);
begin
  p.op := OP_NONE;
  undefine p.cell;
  undefine p.data;
  undefine p.mask;
  undefine p.stale;
  undefine p.dequeued;
  undefine p.dropped;
end;

procedure clear_copy(var p: copy_t);
begin
  p.valid := false;
  undefine p.cell;
  undefine p.group;
  undefine p.mask;
end;

procedure clear_port(var p: port_t);
begin
  p.valid := false;
  undefine p.fresh;
  undefine p.cell;
  undefine p.mask;
  undefine p.ahead;
end;

procedure clear_slot(var p: reread_slot_t);
begin
  p.valid := false;
  undefine p.cell;
  undefine p.from_sweep;
end;

-- a request not issued in its first cycle in P moves to the hold register, which is older
procedure port_step(var p: port_t; var h: port_t; issue: boolean; other_issue: boolean);
var
  p_leave: boolean;
  p_to_h: boolean;
begin
  p_leave := p.valid & !h.valid & issue;
  p_to_h := p.valid & !p_leave & (!h.valid | issue);
  if p.valid & other_issue then
    if p.ahead != 0 then p.ahead := p.ahead - 1; endif;
  endif;
  if h.valid & other_issue then
    if h.ahead != 0 then h.ahead := h.ahead - 1; endif;
  endif;
  if p_to_h then
    h := p;
    h.fresh := false;
    clear_port(p);
  elsif h.valid & issue then
    clear_port(h);
  endif;
  if p_leave then
    clear_port(p);
  elsif p.valid then
    p.fresh := false;
  endif;
end;

-- status

function reads_in_flight(): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for b: bank_t do
    if pin[b].op = OP_SWEEP then n := n + 1; endif;
    if sram[b].op = OP_SWEEP then n := n + 1; endif;
  endfor;
  if r.valid then n := n + 1; endif;
  return n;
end;

function slots_empty(): boolean;
begin
  return forall j: reread_t do !slots[j].valid endforall;
end;

-- re-reads of moved enqueues do not hold back sweep_done
function sweep_reads(): boolean;
begin
  return (exists i: bank_t do
            (pin[i].op = OP_SWEEP & pin[i].from_sweep) | (sram[i].op = OP_SWEEP & sram[i].from_sweep)
          endexists) |
         (r.valid & r.from_sweep) |
         (exists j: reread_t do slots[j].valid & slots[j].from_sweep endexists);
end;

function sweep_done(): boolean;
begin
  if RTL_REREAD then
    return window & pointer = CELLS & !sweep_reads();
  endif;
  return window & pointer = CELLS & reads_in_flight() = 0 & replays = 0;
end;

function enq_quiet(): boolean;
begin
  return hold & !enq_port.valid & !enq_p.valid & !enq_h.valid;
end;

function drained(): boolean;
begin
  return !window & fill = 0 & reads_in_flight() = 0 & replays = 0 & slots_empty() & !ret.valid;
end;

function init_done(): boolean;
begin
  return init_pointer = DEPTH & pin[0].op != OP_INIT;
end;

-- a dequeue of the cell is open from its port register until its write-back lands
function dequeue_open(c: cell_t): boolean;
var
  open: boolean;
begin
  open := deq_port.valid & deq_port.cell = c;
  open := open | (deq_p.valid & deq_p.cell = c) | (deq_h.valid & deq_h.cell = c);
  open := open | (w.valid & w.cell = c);
  for b: bank_t do
    if (pin[b].op = OP_DEQ_READ | pin[b].op = OP_DEQ_WRITE) & pin[b].cell = c then
      open := true;
    endif;
    if sram[b].op = OP_DEQ_READ & sram[b].cell = c then
      open := true;
    endif;
  endfor;
  return open;
end;

-- a dequeue of the cell between its bank read and the landing of its write-back
function write_back_open(c: cell_t): boolean;
begin
  return (w.valid & w.cell = c) |
         exists i: bank_t do
           ((pin[i].op = OP_DEQ_READ | pin[i].op = OP_DEQ_WRITE) & pin[i].cell = c) |
           (sram[i].op = OP_DEQ_READ & sram[i].cell = c)
         endexists;
end;

function replay_pending(c: cell_t): boolean;
var
  found: boolean;
begin
  found := false;
  for i: slot_t do
    if i < replays then
      if replay[i] = c then found := true; endif;
    endif;
  endfor;
  return found;
end;

-- slice as built: a dequeue between its bank read and its write-back
function dequeue_in_flight(c: cell_t): boolean;
begin
  return (w.valid & w.cell = c) |
         exists i: bank_t do
           (pin[i].op = OP_DEQ_READ & pin[i].cell = c) | (sram[i].op = OP_DEQ_READ & sram[i].cell = c)
         endexists;
end;

function read_in_flight(c: cell_t): boolean;
begin
  return (r.valid & r.stale & r.cell = c) |
         exists i: bank_t do
           (pin[i].op = OP_SWEEP & pin[i].cell = c) | (sram[i].op = OP_SWEEP & sram[i].cell = c)
         endexists;
end;

-- no read of a cell owned by a dequeue, nor of a bank taking a write-back
function read_blocked(c: cell_t): boolean;
var
  blocked: boolean;
begin
  blocked := dequeue_in_flight(c);
  if MUTANT != 8 then
    blocked := blocked | (deq_p.valid & deq_p.cell = c) | (deq_h.valid & deq_h.cell = c);
  endif;
  if w.valid then
    blocked := blocked | bank_of(w.cell) = bank_of(c);
  endif;
  return blocked;
end;

-- list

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

procedure list_enter(c: cell_t; m: mask_t);
var
  moved: mask_t;
begin
  moved := m;
  for i: slot_t do
    if i < fill then
      if list[i].cell = c then
        moved := bclr(moved, list[i].moved);
      endif;
    endif;
  endfor;
  if moved != 0 then
    assert fill < LIST_DEPTH "list entry written without a credit";
    list[fill].cell := c;
    list[fill].moved := moved;
    fill := fill + 1;
  endif;
end;

-- reference checks at the ports

procedure check_return(c: cell_t; g: group_t; m: mask_t);
begin
  if band(m, returned[c]) != 0 then
    error "destination returned twice";
  endif;
  if band(m, truth[c]) != m then
    error "returned destination already dequeued";
  endif;
  if band(m, owed[c]) != m then
    error "returned destination not moved by this plan";
  endif;
  if band(m, group_mask[g]) != m then
    error "copy carries a destination outside its group";
  endif;
  returned[c] := bor(returned[c], m);
  owed[c] := bclr(owed[c], m);
end;

procedure reference_enqueue(c: cell_t; m: mask_t);
begin
  assert truth[c] = 0 "queue manager enqueued a cell in use";
  truth[c] := m;
  returned[c] := 0;
  if window then
    owed[c] := band(m, moved_set);
  else
    owed[c] := 0;
  endif;
end;

procedure reference_dequeue(c: cell_t; m: mask_t);
begin
  truth[c] := bclr(truth[c], m);
  owed[c] := bclr(owed[c], m);
end;

startstate
begin
  clear_request(enq_in);
  clear_request(deq_in);
  clear_request(deq_next);
  enq_port.valid := false;
  undefine enq_port.cell;
  undefine enq_port.mask;
  deq_port.valid := false;
  undefine deq_port.fresh;
  undefine deq_port.behind_enqueue;
  undefine deq_port.cell;
  undefine deq_port.mask;

  -- banks power up holding ones, so a missed initialisation write shows
  for b: bank_t do
    for a: address_t do
      bank[b][a] := FULL;
    endfor;
    clear_pin(pin[b]);
    clear_read(sram[b]);
  endfor;
  init_pointer := 0;

  r.valid := false;
  r_hit := false;
  undefine r.cell;
  undefine r.data;
  undefine r.stale;
  undefine r.dequeued;
  undefine r.dropped;
  w.valid := false;
  undefine w.cell;
  undefine w.data;
  undefine w.mask;

  pointer := CELLS;
  undefine replay;
  replays := 0;
  undefine list;
  fill := 0;
  clear_copy(ret);

  clear_port(enq_p);
  clear_port(enq_h);
  clear_port(deq_p);
  clear_port(deq_h);
  for j: reread_t do
    clear_slot(slots[j]);
  endfor;
  used := 0;
  taken_last := 0;
  discard_last := false;
  drop_last := false;
  for g: group_t do
    head_taken[g] := false;
  endfor;
  withdraw := false;
  deq_turn := false;
  arrival_turn := true;
  arrival_wait := false;

  undefine group_mask;
  moved_set := 0;
  window := false;
  hold := false;

  top := T_IDLE;
  pulse := P_NONE;
  settle := 0;
  plans := 0;
  enqueues := ENQUEUES;

  for c: cell_t do
    truth[c] := 0;
    owed[c] := 0;
    returned[c] := 0;
  endfor;
end;

-- pulses from the top take effect at this edge, then the top reads its status
procedure top_step(beat_ready: boolean);
var
  load_plan: boolean;
begin
  load_plan := false;
  switch pulse
  case P_LOAD:
    if window | !drained() then
      error "plan_load while a plan is open";
    endif;
    load_plan := true;
  case P_HOLD:
    if !window | hold then
      error "route_hold outside the move window";
    endif;
    hold := true;
  case P_CLOSE:
    if !hold then
      error "plan_close without route_hold";
    endif;
    hold := false;
    window := false;
  else
  endswitch;
  pulse := P_NONE;
  if load_plan then
    moved_set := 0;
    for g: group_t do
      group_mask[g] := plan_mask(plans, g);
      moved_set := bor(moved_set, group_mask[g]);
    endfor;
    pointer := 0;
    window := true;
    for i: cell_t do
      owed[i] := band(truth[i], moved_set);
      returned[i] := 0;
    endfor;
  endif;

  -- top sequencer, reading status only after its last pulse has settled
  if settle > 0 then
    settle := settle - 1;
  elsif top = T_IDLE then
    if init_done() then
      pulse := P_LOAD;
      top := T_SWEEP;
      settle := SETTLE;
    endif;
  elsif top = T_SWEEP then
    if sweep_done() then
      pulse := P_HOLD;
      top := T_HOLD;
      settle := SETTLE;
    endif;
  elsif top = T_HOLD then
    if enq_quiet() | MUTANT = 4 then
      top := T_ROUTE;
    endif;
  elsif top = T_ROUTE then
    if beat_ready then
      pulse := P_CLOSE;
      top := T_DRAIN;
      settle := SETTLE;
    endif;
  elsif top = T_DRAIN then
    if drained() then
      for i: cell_t do
        if owed[i] != 0 then
          error "moved destination never returned";
        endif;
      endfor;
      plans := plans + 1;
      if plans = PLANS then
        top := T_DONE;
      else
        top := T_IDLE;
      endif;
    endif;
  endif;
end;

-- queue manager inputs for the next cycle
procedure present_inputs(enq_choice: enq_choice_t; deq_choice: deq_choice_t);
var
  c: cell_t;
  m: mask_t;
begin
  if enq_choice != 0 then
    c := enq_choice - 1;
    if truth[c] = 0 & !(enq_port.valid & enq_port.cell = c) &
       !(enq_p.valid & enq_p.cell = c) & !(enq_h.valid & enq_h.cell = c) then
      enq_in.valid := true;
      enq_in.cell := c;
      enq_in.mask := FULL;
      enqueues := enqueues - 1;
    endif;
  endif;
  -- owed dequeues are presented in order
  if !deq_in.valid & deq_next.valid then
    deq_in := deq_next;
    clear_request(deq_next);
  endif;
  if deq_choice != 0 then
    c := deq_choice_cell(deq_choice);
    m := deq_choice_mask(deq_choice);
    if band(truth[c], m) != 0 & !(enq_in.valid & enq_in.cell = c) &
       !(deq_in.valid & deq_in.cell = c & deq_in.mask = m) then
      if !deq_in.valid then
        deq_in.valid := true;
        deq_in.cell := c;
        deq_in.mask := m;
      else
        deq_next.valid := true;
        deq_next.cell := c;
        deq_next.mask := m;
      endif;
    endif;
  endif;
end;

-- the QM takes no copy of a cell while it owes a dequeue of that cell, presented or not
function copy_owed(): boolean;
begin
  return (deq_in.valid & deq_in.cell = ret.cell) | (deq_next.valid & deq_next.cell = ret.cell);
end;

-- one fabric clock edge, with the queue manager's inputs for the next cycle

ruleset enq_choice: enq_choice_t; deq_choice: deq_choice_t; ret_ready: boolean; beat_ready: boolean do
rule "clock"
  !RTL_REREAD & top != T_DONE &
  (enq_choice = 0 | (!enq_in.valid & enqueues > 0)) &
  (deq_choice = 0 | !deq_in.valid | (OWED = 2 & !deq_next.valid)) &
  (!beat_ready | top = T_ROUTE) &
  (!ret_ready | (ret.valid & !copy_owed()))
==>
var
  deq_fresh: boolean;
  deq_cell: cell_t;
  deq_mask: mask_t;
  ret_shown: boolean;
  enq_accept: boolean;
  deq_accept: boolean;
  enq_grant: boolean;
  deq_grant: boolean;
  deq_merge: boolean;
  busy: array[bank_t] of boolean;
  next_pin: array[bank_t] of pin_t;
  credits: -8..8;
  sweep_credit: 0..1;
  out: array[bank_t] of read_t;
  sweep_cell: cell_t;
  sweep_go: boolean;
  from_replay: boolean;
  arrival: mask_t;
  arrival_go: boolean;
  r_moved: mask_t;
  r_replay: boolean;
  c: cell_t;
  b: bank_t;
  g_found: boolean;
  copy: mask_t;
  head_cell: cell_t;
  stale: boolean;
  dequeued: mask_t;
begin
  deq_fresh := deq_port.valid & deq_port.fresh;
  if deq_fresh then
    deq_cell := deq_port.cell;
    deq_mask := deq_port.mask;
  endif;

  -- return port transfer
  ret_shown := ret.valid;
  if deq_fresh & ret.valid & MUTANT != 2 then
    if ret.cell = deq_cell then
      ret_shown := false;
    endif;
  endif;
  if ret_shown & ret_ready then
    check_return(ret.cell, ret.group, ret.mask);
    clear_copy(ret);
  endif;

  -- bank arbitration: initialisation, write-back, sweep, dequeue read, enqueue write
  for i: bank_t do
    busy[i] := false;
    clear_pin(next_pin[i]);
  endfor;

  if init_pointer < DEPTH then
    for i: bank_t do
      busy[i] := true;
      if init_pointer * BANKS + i < CELLS then
        next_pin[i].op := OP_INIT;
        next_pin[i].cell := init_pointer * BANKS + i;
        next_pin[i].data := 0;
        next_pin[i].mask := 0;
      endif;
    endfor;
  endif;

  if w.valid then
    b := bank_of(w.cell);
    assert !busy[b] "write-back lost its bank";
    busy[b] := true;
    next_pin[b].op := OP_DEQ_WRITE;
    next_pin[b].cell := w.cell;
    next_pin[b].data := bclr(w.data, w.mask);
    next_pin[b].mask := w.mask;
  endif;

  credits := LIST_DEPTH - fill - reads_in_flight() - replays;

  sweep_go := false;
  from_replay := false;
  if window then
    if replays > 0 then
      if !dequeue_open(replay[0]) then
        sweep_cell := replay[0];
        from_replay := true;
        sweep_go := true;
      endif;
    elsif pointer < CELLS & credits > 0 then
      sweep_cell := pointer;
      sweep_go := true;
    endif;
  endif;
  if sweep_go then
    b := bank_of(sweep_cell);
    if busy[b] then
      sweep_go := false;
    else
      busy[b] := true;
      next_pin[b].op := OP_SWEEP;
      next_pin[b].cell := sweep_cell;
      next_pin[b].data := 0;
      next_pin[b].mask := 0;
      next_pin[b].dropped := false;
    endif;
  endif;
  if !sweep_go then
    undefine sweep_cell;
  endif;

  deq_grant := false;
  if deq_port.valid then
    c := deq_port.cell;
    b := bank_of(c);
    deq_grant := !busy[b];
    if w.valid & w.cell = c then deq_grant := false; endif;
    for i: bank_t do
      if pin[i].op = OP_DEQ_READ | pin[i].op = OP_DEQ_WRITE then
        if pin[i].cell = c then deq_grant := false; endif;
      endif;
      if sram[i].op = OP_DEQ_READ & sram[i].cell = c then deq_grant := false; endif;
    endfor;
    if enq_port.valid & deq_port.behind_enqueue & MUTANT != 3 then
      if enq_port.cell = c then
        deq_grant := false;
      endif;
    endif;
    if deq_grant then
      busy[b] := true;
      next_pin[b].op := OP_DEQ_READ;
      next_pin[b].cell := c;
      next_pin[b].data := 0;
      next_pin[b].mask := deq_port.mask;
    endif;
  endif;

  enq_grant := false;
  arrival_go := false;
  arrival := 0;
  if enq_port.valid then
    c := enq_port.cell;
    b := bank_of(c);
    -- an enqueue waits for the older dequeues of its cell only
    enq_grant := !busy[b] & !write_back_open(c);
    if deq_port.valid & !deq_port.behind_enqueue then
      if deq_port.cell = c then enq_grant := false; endif;
    endif;
    if enq_grant & window & (pointer > c) then
      arrival := band(enq_port.mask, moved_set);
      if deq_port.valid & deq_port.cell = c then
        arrival := bclr(arrival, deq_port.mask);
      endif;
      if arrival != 0 then
        sweep_credit := (sweep_go & !from_replay) ? 1 : 0;
        if credits - sweep_credit > 0 then
          arrival_go := true;
        else
          enq_grant := false;
        endif;
      endif;
    endif;
    if enq_grant then
      busy[b] := true;
      next_pin[b].op := OP_ENQ_WRITE;
      next_pin[b].cell := c;
      next_pin[b].data := enq_port.mask;
      next_pin[b].mask := 0;
    endif;
  endif;

  -- a dequeue behind a waiting enqueue of its cell takes its destinations out of its mask and leaves
  deq_merge := false;
  if deq_port.valid & enq_port.valid & MUTANT != 3 & MUTANT != 13 then
    if deq_port.behind_enqueue & enq_port.cell = deq_port.cell & !enq_grant then
      deq_merge := true;
      enq_port.mask := bclr(enq_port.mask, deq_port.mask);
    endif;
  endif;

  -- port acceptance, the reference follows the handshake
  enq_accept := enq_in.valid & init_done() & !hold & (!enq_port.valid | enq_grant);
  deq_accept := deq_in.valid & init_done() & (!deq_port.valid | deq_grant | deq_merge);

  -- L stage: the sweep entry in R, the enqueue moved on arrival, the fresh dequeue
  r_replay := false;
  if r.valid then
    r_moved := band(r.data, moved_set);
    if r.dropped then
      r_moved := 0;
    endif;
    if r.stale & !r.dropped then
      if ECO then
        r_moved := bclr(r_moved, r.dequeued);
      else
        r_moved := 0;
        r_replay := true;
      endif;
    endif;
    if deq_fresh then
      if r.cell = deq_cell then
        r_moved := bclr(r_moved, deq_mask);
      endif;
    endif;
  endif;
  if arrival_go & deq_fresh then
    if enq_port.cell = deq_cell then
      arrival := bclr(arrival, deq_mask);
    endif;
  endif;

  if deq_fresh then
    for i: slot_t do
      if i < fill then
        if list[i].cell = deq_cell then
          list[i].moved := bclr(list[i].moved, deq_mask);
        endif;
      endif;
    endfor;
    list_compact();
    if ret.valid then
      if ret.cell = deq_cell then
        ret.mask := bclr(ret.mask, deq_mask);
        if ret.mask = 0 then
          clear_copy(ret);
        endif;
      endif;
    endif;
  endif;

  -- O stage: the list head gives its lowest group
  if !ret.valid & fill > 0 then
    g_found := false;
    for g: group_t do
      if !g_found then
        copy := band(list[0].moved, group_mask[g]);
        if copy != 0 then
          g_found := true;
          ret.valid := true;
          ret.cell := list[0].cell;
          ret.group := g;
          ret.mask := copy;
          list[0].moved := bclr(list[0].moved, copy);
        endif;
      endif;
    endfor;
    if !g_found then
      error "list entry matches no group of the plan";
    endif;
    list_compact();
  endif;

  -- an enqueue moved on arrival supersedes every older sweep read or replay of its entry, which saw the free cell
  if arrival_go & MUTANT != 5 then
    c := enq_port.cell;
    if r.valid then
      if r.cell = c then r_replay := false; endif;
    endif;
    for i: bank_t do
      if pin[i].op = OP_SWEEP then
        if pin[i].cell = c then pin[i].dropped := true; endif;
      endif;
      if sram[i].op = OP_SWEEP then
        if sram[i].cell = c then sram[i].dropped := true; endif;
      endif;
    endfor;
    for i: slot_t do
      if i < replays then
        if replay[i] = c then
          replay[i] := replay[replays - 1];
          undefine replay[replays - 1];
          replays := replays - 1;
        endif;
      endif;
    endfor;
  endif;

  if r.valid then
    if r_replay then
      assert replays < LIST_DEPTH "replay slots overrun";
      replay[replays] := r.cell;
      replays := replays + 1;
    else
      list_enter(r.cell, r_moved);
    endif;
  endif;
  if arrival_go then
    list_enter(enq_port.cell, arrival);
  endif;

  -- banks: a sweep read is stale when a dequeue of its cell is open at this edge or loads its port register now
  -- two dequeues of one cell can be open (one writing back, one waiting), so the ECO clears both masks
  for i: bank_t do
    clear_read(out[i]);
    switch pin[i].op
    case OP_INIT, OP_DEQ_WRITE, OP_ENQ_WRITE:
      bank[i][address_of(pin[i].cell)] := pin[i].data;
    case OP_SWEEP, OP_DEQ_READ:
      out[i].op := pin[i].op;
      out[i].cell := pin[i].cell;
      out[i].data := bank[i][address_of(pin[i].cell)];
      out[i].mask := pin[i].mask;
      out[i].stale := false;
      out[i].dequeued := 0;
      out[i].dropped := pin[i].op = OP_SWEEP & pin[i].dropped;
      if pin[i].op = OP_SWEEP then
        c := pin[i].cell;
        stale := false;
        dequeued := 0;
        if w.valid then
          if w.cell = c then stale := true; dequeued := bor(dequeued, w.mask); endif;
        endif;
        if sram[i].op = OP_DEQ_READ then
          if sram[i].cell = c then stale := true; dequeued := bor(dequeued, sram[i].mask); endif;
        endif;
        if deq_port.valid & (MUTANT != 6 | !stale) then
          if deq_port.cell = c then stale := true; dequeued := bor(dequeued, deq_port.mask); endif;
        endif;
        if deq_accept & (MUTANT != 6 | !stale) then
          if deq_in.cell = c then stale := true; dequeued := bor(dequeued, deq_in.mask); endif;
        endif;
        out[i].stale := stale;
        out[i].dequeued := dequeued;
      endif;
    else
    endswitch;
  endfor;

  -- read registers take the previous edge's bank outputs
  r.valid := false;
  undefine r.cell;
  undefine r.data;
  undefine r.stale;
  undefine r.dequeued;
  undefine r.dropped;
  w.valid := false;
  undefine w.cell;
  undefine w.data;
  undefine w.mask;
  for i: bank_t do
    if sram[i].op = OP_SWEEP then
      r.valid := true;
      r.cell := sram[i].cell;
      r.data := sram[i].data;
      r.stale := sram[i].stale;
      r.dequeued := sram[i].dequeued;
      r.dropped := sram[i].dropped;
    elsif sram[i].op = OP_DEQ_READ then
      w.valid := true;
      w.cell := sram[i].cell;
      w.data := sram[i].data;
      w.mask := sram[i].mask;
    endif;
    sram[i] := out[i];
  endfor;
  for i: bank_t do
    pin[i] := next_pin[i];
  endfor;
  if init_pointer < DEPTH then
    init_pointer := init_pointer + 1;
  endif;

  -- sweep pointer and replay slots
  if sweep_go then
    if from_replay then
      for i: slot_t do
        if i + 1 < replays then
          replay[i] := replay[i + 1];
        endif;
      endfor;
      replays := replays - 1;
      undefine replay[replays];
    else
      pointer := pointer + 1;
    endif;
  endif;

  -- port registers
  if enq_grant then
    enq_port.valid := false;
    undefine enq_port.cell;
    undefine enq_port.mask;
  endif;
  if deq_grant | deq_merge then
    deq_port.valid := false;
    undefine deq_port.fresh;
    undefine deq_port.behind_enqueue;
    undefine deq_port.cell;
    undefine deq_port.mask;
  elsif deq_port.valid then
    deq_port.fresh := false;
    if enq_grant then
      deq_port.behind_enqueue := false;
    endif;
  endif;

  if enq_accept then
    c := enq_in.cell;
    enq_port.valid := true;
    enq_port.cell := c;
    enq_port.mask := enq_in.mask;
    reference_enqueue(c, enq_in.mask);
    clear_request(enq_in);
  endif;
  if deq_accept then
    c := deq_in.cell;
    deq_port.valid := true;
    deq_port.fresh := true;
    deq_port.behind_enqueue := enq_port.valid & enq_port.cell = c;
    deq_port.cell := c;
    deq_port.mask := deq_in.mask;
    reference_dequeue(c, deq_in.mask);
    clear_request(deq_in);
  endif;

  top_step(beat_ready);
  present_inputs(enq_choice, deq_choice);
end;
rule "clock, slice as built"
  RTL_REREAD & top != T_DONE &
  (enq_choice = 0 | (!enq_in.valid & enqueues > 0)) &
  (deq_choice = 0 | !deq_in.valid | (OWED = 2 & !deq_next.valid)) &
  (!beat_ready | top = T_ROUTE) &
  (!ret_ready | (ret.valid & !copy_owed()))
==>
var
  deq_new: boolean;
  deq_cell: cell_t;
  deq_mask: mask_t;
  enq_head: port_t;
  deq_head: port_t;
  enq_accept: boolean;
  deq_accept: boolean;
  enq_blocked: boolean;
  deq_blocked: boolean;
  ret_shown: boolean;
  o_free: boolean;
  busy: array[bank_t] of boolean;
  next_pin: array[bank_t] of pin_t;
  out: array[bank_t] of read_t;
  used_now: 0..LIST_DEPTH+2;
  demand: 0..SLOTS+4;
  slot_any: boolean;
  slot_pick: reread_t;
  pointer_ready: boolean;
  pointer_take: 0..1;
  sweep_req: boolean;
  sweep_cell: cell_t;
  sweep_go: boolean;
  pointer_go: boolean;
  slot_go: boolean;
  arrival_ok: boolean;
  pending: boolean;
  enq_arrival: boolean;
  enq_want: boolean;
  deq_want: boolean;
  clash: boolean;
  enq_grant: boolean;
  deq_grant: boolean;
  deq_merge: boolean;
  deq_issue: boolean;
  cut_p: boolean;
  cut_h: boolean;
  arrival_grant: boolean;
  slot_drop: boolean;
  drop_index: reread_t;
  stale_in: boolean;
  stale_merge: boolean;
  stale_alloc: boolean;
  free_count: 0..SLOTS;
  stale_index: reread_t;
  arrival_index: reread_t;
  l_write: boolean;
  l_discard: boolean;
  moved: mask_t;
  head_hit: boolean;
  take: boolean;
  list_free: boolean;
  first: group_t;
  any: boolean;
  more: boolean;
  copy: copy_t;
  enq_in_ahead: ahead_t;
  deq_in_ahead: ahead_t;
  remain: 0..3;
  c: cell_t;
  b: bank_t;
begin
  deq_new := deq_p.valid & deq_p.fresh;
  if deq_new then
    deq_cell := deq_p.cell;
    deq_mask := deq_p.mask;
  endif;

  -- port heads, the hold register being older
  if enq_h.valid then enq_head := enq_h; else enq_head := enq_p; endif;
  if deq_h.valid then deq_head := deq_h; else deq_head := deq_p; endif;

  -- ready comes from registers only
  enq_accept := enq_in.valid & init_done() & !hold & !enq_h.valid;
  deq_accept := deq_in.valid & init_done() & !deq_h.valid;

  -- age order between the ports, and the write-back of the cell in flight
  enq_blocked := false;
  if enq_head.valid then
    c := enq_head.cell;
    if enq_head.ahead != 0 & deq_head.cell = c then enq_blocked := true; endif;
    if enq_head.ahead = 2 & deq_h.valid & deq_p.valid then
      if deq_p.cell = c then enq_blocked := true; endif;
    endif;
    if dequeue_in_flight(c) then enq_blocked := true; endif;
    -- after plan_close an enqueue waits for the reads of its cell at the bank and a stale one in R (MC9)
    if !window & read_in_flight(c) & MUTANT != 9 then enq_blocked := true; endif;
  endif;
  deq_blocked := false;
  if deq_head.valid then
    c := deq_head.cell;
    if deq_head.ahead != 0 & enq_head.cell = c then deq_blocked := true; endif;
    if deq_head.ahead = 2 & enq_h.valid & enq_p.valid then
      if enq_p.cell = c then deq_blocked := true; endif;
    endif;
    if dequeue_in_flight(c) then deq_blocked := true; endif;
  endif;

  -- return port transfer
  ret_shown := ret.valid & !withdraw;
  o_free := !ret.valid | (ret_ready & !withdraw);
  if ret_shown & ret_ready then
    check_return(ret.cell, ret.group, ret.mask);
  endif;

  for i: bank_t do
    busy[i] := false;
    clear_pin(next_pin[i]);
  endfor;

  if init_pointer < DEPTH then
    for i: bank_t do
      busy[i] := true;
      if init_pointer * BANKS + i < CELLS then
        next_pin[i].op := OP_INIT;
        next_pin[i].cell := init_pointer * BANKS + i;
        next_pin[i].data := 0;
        next_pin[i].mask := 0;
      endif;
    endfor;
  endif;

  -- write-back
  if w.valid then
    b := bank_of(w.cell);
    assert !busy[b] "write-back lost its bank";
    busy[b] := true;
    next_pin[b].op := OP_DEQ_WRITE;
    next_pin[b].cell := w.cell;
    next_pin[b].data := bclr(w.data, w.mask);
    next_pin[b].mask := w.mask;
  endif;

  -- sweep: re-read slots, lowest first, then the pointer
  used_now := used + taken_last;
  demand := 0;
  for i: bank_t do
    if pin[i].op = OP_SWEEP then demand := demand + 1; endif;
    if sram[i].op = OP_SWEEP then demand := demand + 1; endif;
  endfor;
  if r.valid & r.stale then demand := demand + 1; endif;
  for j: reread_t do
    if slots[j].valid then demand := demand + 1; endif;
  endfor;

  slot_any := false;
  for j: reread_t do
    if !slot_any & slots[j].valid then
      if !read_blocked(slots[j].cell) then
        slot_any := true;
        slot_pick := j;
      endif;
    endif;
  endfor;

  pointer_ready := false;
  if pointer < CELLS & init_done() & used_now < LIST_DEPTH & demand < SLOTS & !arrival_wait then
    pointer_ready := !read_blocked(pointer);
  endif;
  pointer_take := (pointer_ready & !slot_any) ? 1 : 0;

  sweep_req := slot_any | pointer_ready;
  if slot_any then
    sweep_cell := slots[slot_pick].cell;
  elsif pointer_ready then
    sweep_cell := pointer;
  endif;

  -- a dequeue of the cell accepted now would make the read stale after its list update
  sweep_go := sweep_req;
  if sweep_req & deq_accept then
    if deq_in.cell = sweep_cell then sweep_go := false; endif;
  endif;
  pointer_go := sweep_go & !slot_any;
  slot_go := sweep_go & slot_any;

  if sweep_go then
    b := bank_of(sweep_cell);
    assert !busy[b] "sweep read lost its bank";
    busy[b] := true;
    next_pin[b].op := OP_SWEEP;
    next_pin[b].cell := sweep_cell;
    next_pin[b].data := 0;
    next_pin[b].mask := 0;
    next_pin[b].from_sweep := slot_any ? slots[slot_pick].from_sweep : true;
  endif;
  if sweep_req then
    busy[bank_of(sweep_cell)] := true;
  endif;

  arrival_ok := used_now + pointer_take < LIST_DEPTH & demand + pointer_take < SLOTS;

  -- an enqueue is moved once the pointer has passed its cell and no re-read of the cell is pending
  enq_arrival := false;
  enq_want := false;
  if enq_head.valid & !enq_blocked then
    c := enq_head.cell;
    pending := false;
    if MUTANT != 7 then
      for j: reread_t do
        if slots[j].valid then
          if slots[j].cell = c then pending := true; endif;
        endif;
      endfor;
      if r.valid & (r.stale | r_hit) then
        if r.cell = c then pending := true; endif;
      endif;
    endif;
    enq_arrival := window & c < pointer & !pending & band(enq_head.mask, moved_set) != 0;
    enq_want := !busy[bank_of(c)] & (!enq_arrival | arrival_ok);
  endif;

  deq_want := false;
  if deq_head.valid & !deq_blocked then
    deq_want := !busy[bank_of(deq_head.cell)];
  endif;

  -- enqueue write and dequeue read take turns on a clash
  clash := enq_want & deq_want;
  if clash then
    clash := bank_of(enq_head.cell) = bank_of(deq_head.cell);
  endif;
  enq_grant := enq_want & !(clash & deq_turn);
  deq_grant := deq_want & !(clash & !deq_turn);
  arrival_grant := enq_grant & enq_arrival;

  -- A dequeue behind a waiting enqueue of its cell takes its destinations out of the
  -- youngest such enqueue's mask and leaves its port, so that it never waits on a list
  -- credit. It waits one cycle only when that enqueue is granted its bank now.
  cut_p := false;
  cut_h := false;
  if deq_head.valid & MUTANT != 13 then
    c := deq_head.cell;
    if deq_head.ahead = 2 & enq_h.valid & enq_p.valid then
      cut_p := enq_p.cell = c;
    endif;
    if !cut_p & deq_head.ahead != 0 then
      if enq_h.valid then
        cut_h := enq_h.cell = c & !enq_grant;
      else
        cut_p := enq_p.cell = c & !enq_grant;
      endif;
    endif;
  endif;
  deq_merge := cut_p | cut_h;
  deq_issue := deq_grant | deq_merge;
  if cut_p then
    enq_p.mask := bclr(enq_p.mask, deq_head.mask);
  endif;
  if cut_h then
    enq_h.mask := bclr(enq_h.mask, deq_head.mask);
  endif;

  -- after plan_close an enqueue write clears the re-read slot of its cell, which
  -- would read the new mask, and frees its credit a cycle late (MC9)
  slot_drop := false;
  if enq_grant & !window & MUTANT != 10 then
    for j: reread_t do
      if slots[j].valid then
        if slots[j].cell = enq_head.cell then
          slot_drop := true;
          drop_index := j;
        endif;
      endif;
    endfor;
  endif;

  if enq_grant then
    b := bank_of(enq_head.cell);
    next_pin[b].op := OP_ENQ_WRITE;
    next_pin[b].cell := enq_head.cell;
    next_pin[b].data := enq_head.mask;
    next_pin[b].mask := 0;
  endif;
  if deq_grant then
    b := bank_of(deq_head.cell);
    next_pin[b].op := OP_DEQ_READ;
    next_pin[b].cell := deq_head.cell;
    next_pin[b].data := 0;
    next_pin[b].mask := deq_head.mask;
  endif;

  -- L: a stale read returns to a slot, one slot a cell
  stale_in := r.valid & r.stale;
  stale_merge := false;
  if stale_in then
    for j: reread_t do
      if slots[j].valid then
        if slots[j].cell = r.cell then stale_merge := true; endif;
      endif;
    endfor;
  endif;
  stale_alloc := stale_in & !stale_merge;

  l_write := false;
  l_discard := false;
  if r.valid & !r.stale then
    moved := band(r.data, moved_set);
    for i: slot_t do
      if i < fill then
        if list[i].cell = r.cell then moved := bclr(moved, list[i].moved); endif;
      endif;
    endfor;
    if deq_new then
      if deq_cell = r.cell then moved := bclr(moved, deq_mask); endif;
    endif;
    l_write := moved != 0;
    l_discard := moved = 0;
  endif;

  -- O: the head gives its lowest group not yet given, but not in the L cycle of a dequeue of its cell
  take := false;
  list_free := false;
  clear_copy(copy);
  if fill > 0 then
    head_hit := deq_new & list[0].cell = deq_cell;
    any := false;
    more := false;
    for g: group_t do
      if band(list[0].moved, group_mask[g]) != 0 & !head_taken[g] then
        if any then
          more := true;
        else
          any := true;
          first := g;
        endif;
      endif;
    endfor;
    take := any & o_free & !head_hit;
    list_free := !any | (take & !more);
    if take then
      copy.valid := true;
      copy.cell := list[0].cell;
      copy.group := first;
      copy.mask := band(list[0].moved, group_mask[first]);
    endif;
  endif;

  -- list: the dequeue update, the entering entry, the head leaving
  if deq_new then
    for i: slot_t do
      if i < fill then
        if list[i].cell = deq_cell then
          list[i].moved := bclr(list[i].moved, deq_mask);
        endif;
      endif;
    endfor;
  endif;
  if l_write then
    assert fill < LIST_DEPTH "list entry written without a credit";
    list[fill].cell := r.cell;
    list[fill].moved := moved;
    fill := fill + 1;
  endif;
  if list_free then
    for i: slot_t do
      if i + 1 < fill then
        list[i] := list[i + 1];
      endif;
    endfor;
    fill := fill - 1;
    undefine list[fill];
    for g: group_t do
      head_taken[g] := false;
    endfor;
  elsif take then
    head_taken[first] := true;
  endif;

  -- re-read slots: a stale read takes the lowest free slot, a moved enqueue the highest
  free_count := 0;
  for j: reread_t do
    if !slots[j].valid then
      free_count := free_count + 1;
      arrival_index := j;
    endif;
  endfor;
  for j: reread_t do
    if !slots[SLOTS - 1 - j].valid then
      stale_index := SLOTS - 1 - j;
    endif;
  endfor;
  if stale_alloc then
    assert free_count > 0 "stale read found no re-read slot";
  endif;
  if arrival_grant then
    assert free_count > 0 "moved enqueue found no re-read slot";
  endif;
  if stale_alloc & arrival_grant then
    assert free_count > 1 "stale read and moved enqueue took one slot";
  endif;
  if slot_go then
    clear_slot(slots[slot_pick]);
  endif;
  if slot_drop then
    assert !(slot_go & slot_pick = drop_index) "cleared slot issued";
    clear_slot(slots[drop_index]);
  endif;
  if stale_merge then
    for j: reread_t do
      if slots[j].valid then
        if slots[j].cell = r.cell then
          slots[j].from_sweep := slots[j].from_sweep | r.from_sweep;
        endif;
      endif;
    endfor;
  endif;
  if arrival_grant then
    slots[arrival_index].valid := true;
    slots[arrival_index].cell := enq_head.cell;
    slots[arrival_index].from_sweep := false;
  endif;
  if stale_alloc then
    slots[stale_index].valid := true;
    slots[stale_index].cell := r.cell;
    slots[stale_index].from_sweep := r.from_sweep;
  endif;

  -- credits, taken a cycle late and returned by the head, a merge or an empty entry
  assert used_now >= (discard_last ? 1 : 0) + (drop_last ? 1 : 0) + (stale_merge ? 1 : 0) + (list_free ? 1 : 0) "list credit returned twice";
  used := used_now - (discard_last ? 1 : 0) - (drop_last ? 1 : 0) - (stale_merge ? 1 : 0) - (list_free ? 1 : 0);
  taken_last := (pointer_go ? 1 : 0) + (arrival_grant ? 1 : 0);
  discard_last := l_discard;
  drop_last := slot_drop;

  -- O: a copy of the cell of a dequeue in its L cycle is withheld and loses the dequeue's destinations
  if copy.valid then
    ret := copy;
  elsif ret.valid & !o_free then
    if withdraw then
      ret.mask := bclr(ret.mask, deq_mask);
      if ret.mask = 0 then
        clear_copy(ret);
      endif;
    endif;
  else
    clear_copy(ret);
  endif;
  withdraw := false;
  if deq_accept & ret.valid then
    withdraw := deq_in.cell = ret.cell;
  endif;

  -- banks
  for i: bank_t do
    clear_read(out[i]);
    switch pin[i].op
    case OP_INIT, OP_DEQ_WRITE, OP_ENQ_WRITE:
      bank[i][address_of(pin[i].cell)] := pin[i].data;
    case OP_SWEEP, OP_DEQ_READ:
      out[i].op := pin[i].op;
      out[i].cell := pin[i].cell;
      out[i].data := bank[i][address_of(pin[i].cell)];
      out[i].mask := pin[i].mask;
      if pin[i].op = OP_SWEEP then
        out[i].from_sweep := pin[i].from_sweep;
      endif;
    else
    endswitch;
  endfor;

  -- R and W take the bank outputs, and a read is stale if a dequeue of its cell is in its L cycle
  r.valid := false;
  r_hit := false;
  undefine r.cell;
  undefine r.data;
  undefine r.stale;
  undefine r.from_sweep;
  w.valid := false;
  undefine w.cell;
  undefine w.data;
  undefine w.mask;
  for i: bank_t do
    if sram[i].op = OP_SWEEP then
      r.valid := true;
      r.cell := sram[i].cell;
      r.data := sram[i].data;
      r.from_sweep := sram[i].from_sweep;
      r.stale := false;
      if deq_new then
        r.stale := deq_cell = sram[i].cell;
      endif;
      -- ECO: the read is kept and loses the destinations of the dequeue that made it stale
      if ECO & r.stale then
        r.stale := false;
        r_hit := MUTANT = 12;
        if MUTANT != 11 then
          r.data := bclr(r.data, deq_mask);
        endif;
      endif;
    elsif sram[i].op = OP_DEQ_READ then
      w.valid := true;
      w.cell := sram[i].cell;
      w.data := sram[i].data;
      w.mask := sram[i].mask;
    endif;
    sram[i] := out[i];
  endfor;
  for i: bank_t do
    pin[i] := next_pin[i];
  endfor;
  if init_pointer < DEPTH then
    init_pointer := init_pointer + 1;
  endif;

  if pointer_go then
    pointer := pointer + 1;
  endif;

  -- a moved enqueue without a credit and the pointer take turns for the credits
  arrival_wait := enq_arrival & !arrival_ok & arrival_turn;
  arrival_turn := (arrival_turn & !arrival_grant) | pointer_go;
  if clash then deq_turn := !deq_turn; endif;

  -- ports, each request counting the older requests of the other port
  remain := 0;
  if deq_p.valid & !(deq_issue & !deq_h.valid) then remain := remain + 1; endif;
  if deq_h.valid & !deq_issue then remain := remain + 1; endif;
  enq_in_ahead := remain;
  remain := 0;
  if enq_p.valid & !(enq_grant & !enq_h.valid) then remain := remain + 1; endif;
  if enq_h.valid & !enq_grant then remain := remain + 1; endif;
  if enq_accept then remain := remain + 1; endif;
  deq_in_ahead := remain;
  port_step(enq_p, enq_h, enq_grant, deq_issue);
  port_step(deq_p, deq_h, deq_issue, enq_grant);

  if enq_accept then
    enq_p.valid := true;
    enq_p.fresh := true;
    enq_p.cell := enq_in.cell;
    enq_p.mask := enq_in.mask;
    enq_p.ahead := enq_in_ahead;
    reference_enqueue(enq_in.cell, enq_in.mask);
    clear_request(enq_in);
  endif;
  if deq_accept then
    deq_p.valid := true;
    deq_p.fresh := true;
    deq_p.cell := deq_in.cell;
    deq_p.mask := deq_in.mask;
    deq_p.ahead := deq_in_ahead;
    reference_dequeue(deq_in.cell, deq_in.mask);
    clear_request(deq_in);
  endif;

  top_step(beat_ready);
  present_inputs(enq_choice, deq_choice);
end;
endruleset;

-- properties

invariant "residues match the reference when no write is pending"
  top = T_DONE | !init_done() |
  forall c: cell_t do
    (dequeue_open(c) | (enq_port.valid & enq_port.cell = c) |
     (enq_p.valid & enq_p.cell = c) | (enq_h.valid & enq_h.cell = c) |
     exists i: bank_t do pin[i].op = OP_ENQ_WRITE & pin[i].cell = c endexists) |
    bank[bank_of(c)][address_of(c)] = truth[c]
  endforall;

liveness "every plan completes"
  !PROGRESS | top = T_DONE;
