const
  BANKS: 2;
  DEPTH: 2;
  CELLS: 4;
  FULL: 3;
  GROUPS: 2;
  LIST_DEPTH: 2;
  PLANS: 2;
  ENQUEUES: 2;

  -- true adds the progress property, which takes a smaller ENQUEUES to finish in time
  PROGRESS: false;
  SETTLE: 2;

  -- false is the base design, true the ECO revision
  ECO: false;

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
    after_dequeue: boolean;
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
  end;

  read_t: record
    op: operation_t;
    cell: cell_t;
    data: mask_t;
    mask: mask_t;
    stale: boolean;
    dequeued: mask_t;
    dropped: boolean;
  end;

  sweep_t: record
    valid: boolean;
    cell: cell_t;
    data: mask_t;
    stale: boolean;
    dequeued: mask_t;
    dropped: boolean;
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
  w: write_back_t;

  -- sweep
  pointer: pointer_t;
  replay: array[slot_t] of cell_t;
  replays: fill_t;

  -- list and return register
  list: array[slot_t] of entry_t;
  fill: fill_t;
  ret: copy_t;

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

function sweep_done(): boolean;
begin
  return window & pointer = CELLS & reads_in_flight() = 0 & replays = 0;
end;

function enq_quiet(): boolean;
begin
  return hold & !enq_port.valid;
end;

function drained(): boolean;
begin
  return !window & fill = 0 & reads_in_flight() = 0 & replays = 0 & !ret.valid;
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

startstate
begin
  clear_request(enq_in);
  clear_request(deq_in);
  enq_port.valid := false;
  undefine enq_port.cell;
  undefine enq_port.mask;
  undefine enq_port.after_dequeue;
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

-- one fabric clock edge, with the queue manager's inputs for the next cycle

ruleset enq_choice: enq_choice_t; deq_choice: deq_choice_t; ret_ready: boolean; beat_ready: boolean do
rule "clock"
  top != T_DONE &
  (enq_choice = 0 | (!enq_in.valid & enqueues > 0)) &
  (deq_choice = 0 | !deq_in.valid) &
  (!beat_ready | top = T_ROUTE) &
  (!ret_ready | ret.valid)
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
  load_plan: boolean;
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
      next_pin[i].op := OP_INIT;
      next_pin[i].cell := init_pointer * BANKS + i;
      next_pin[i].data := 0;
      next_pin[i].mask := 0;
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
    enq_grant := !busy[b] & !dequeue_open(c);
    if !enq_port.after_dequeue & deq_port.valid then
      if deq_port.cell = c & deq_port.behind_enqueue then
        enq_grant := !busy[b];
      endif;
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

  -- port acceptance, the reference follows the handshake
  enq_accept := enq_in.valid & init_done() & !hold & (!enq_port.valid | enq_grant);
  deq_accept := deq_in.valid & init_done() & (!deq_port.valid | deq_grant);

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
    undefine enq_port.after_dequeue;
  endif;
  if deq_grant then
    deq_port.valid := false;
    undefine deq_port.fresh;
  undefine deq_port.behind_enqueue;
    undefine deq_port.cell;
    undefine deq_port.mask;
  elsif deq_port.valid then
    deq_port.fresh := false;
  endif;

  if enq_accept then
    c := enq_in.cell;
    enq_port.valid := true;
    enq_port.cell := c;
    enq_port.mask := enq_in.mask;
    enq_port.after_dequeue := dequeue_open(c);
    assert truth[c] = 0 "queue manager enqueued a cell in use";
    truth[c] := enq_in.mask;
    returned[c] := 0;
    if window then
      owed[c] := band(enq_in.mask, moved_set);
    else
      owed[c] := 0;
    endif;
    clear_request(enq_in);
  endif;
  if deq_accept then
    c := deq_in.cell;
    deq_port.valid := true;
    deq_port.fresh := true;
    deq_port.behind_enqueue := enq_port.valid & enq_port.cell = c;
    deq_port.cell := c;
    deq_port.mask := deq_in.mask;
    truth[c] := bclr(truth[c], deq_in.mask);
    owed[c] := bclr(owed[c], deq_in.mask);
    clear_request(deq_in);
  endif;

  -- pulses from the top take effect at this edge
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

  -- queue manager inputs for the next cycle
  if enq_choice != 0 then
    c := enq_choice - 1;
    if truth[c] = 0 & !(enq_port.valid & enq_port.cell = c) then
      enq_in.valid := true;
      enq_in.cell := c;
      enq_in.mask := FULL;
      enqueues := enqueues - 1;
    endif;
  endif;
  if deq_choice != 0 then
    c := deq_choice_cell(deq_choice);
    if band(truth[c], deq_choice_mask(deq_choice)) != 0 & !(enq_in.valid & enq_in.cell = c) then
      deq_in.valid := true;
      deq_in.cell := c;
      deq_in.mask := deq_choice_mask(deq_choice);
    endif;
  endif;
end;
endruleset;

-- properties

invariant "residues match the reference when no write is pending"
  top = T_DONE | !init_done() |
  forall c: cell_t do
    (dequeue_open(c) | (enq_port.valid & enq_port.cell = c) |
     exists i: bank_t do pin[i].op = OP_ENQ_WRITE & pin[i].cell = c endexists) |
    bank[bank_of(c)][address_of(c)] = truth[c]
  endforall;

liveness "every plan completes"
  !PROGRESS | top = T_DONE;
