const
  SITES: 2;
  TAGS: 2;
  SLOTS: 1;
  INGRESS: 1;
  OUTBOUND: 1;
  RETURNS: 1;
  HOSTQ: 1;
  RESETS: 2;

type
  site_t: 0..SITES-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  ring_t: 0..2*SLOTS-1;
  entry_t: 0..INGRESS-1;
  fifo_ptr_t: 0..2*INGRESS-1;
  age_t: 0..2;
  generation_t: 0..RESETS;
  kind_t: enum { NONE, RESULT, BLOCKING };
  link_t: enum { WAIT_ASSERT, WAIT_RELEASE, RUN };
  clock_t: enum { RUNNING, STOPPED };

  -- a call is known by its site, its slot and the slot generation
  call_t: record
    site: site_t;
    slot: ring_t;
    generation: generation_t;
  end;

  lane_t: record
    valid: boolean;
    blocking: boolean;
    call: call_t;
  end;

  context_t: record
    valid: boolean;
    call: call_t;
    has_slot: boolean;
  end;

  -- call header or return beat between core and host
  message_t: record
    call: call_t;
    tag: tag_t;
    age: age_t;
  end;

  ring_state_t: record
    alloc: ring_t;
    read: ring_t;
    generation: generation_t;
  end;

var
  resets_left: 0..RESETS;
  calls_open: boolean;
  quiet: boolean;

  -- dut domain
  clock: clock_t;
  dut_xres: boolean;
  dut_xrst_q: boolean;
  set_toggle: boolean;
  set_pending: boolean;
  rearm: boolean;
  clear_view: boolean;
  ring: array [site_t] of ring_state_t;
  requested: boolean;
  awaited: array [site_t] of boolean;
  awaited_ptr: array [site_t] of ring_t;

  -- ingress fifo, storage and write side in dut, read side in core
  storage: array [entry_t] of array [site_t] of lane_t;
  write_ptr: fifo_ptr_t;
  read_ptr: fifo_ptr_t;
  lane_done: array [site_t] of boolean;

  -- core domain
  core_dres: boolean;
  dut_link: link_t;
  dut_flag: boolean;
  context: array [tag_t] of context_t;
  drain: record
    full: boolean;
    item: message_t;
  end;
  filled: array [site_t] of array [slot_t] of boolean;
  commit: array [site_t] of ring_t;
  pending: array [site_t] of boolean;
  pending_ptr: array [site_t] of ring_t;
  clear_toggle: boolean;
  set_view: boolean;
  ack_view: boolean;
  clear_wait: boolean;
  flushing: boolean;
  flush_tag: tag_t;

  -- return buffers, written by core and read by dut
  buffer: array [site_t] of array [slot_t] of call_t;

  -- host fifos and the host
  outbound: record
    count: 0..OUTBOUND;
    item: array [0..OUTBOUND-1] of message_t;
  end;
  host: record
    count: 0..HOSTQ;
    item: array [0..HOSTQ-1] of message_t;
  end;
  returns: record
    count: 0..RETURNS;
    item: array [0..RETURNS-1] of message_t;
  end;

-- pins and levels

function stop_enable(): boolean;
begin
  return !dut_xres & !core_dres & dut_link = RUN;
end;

function stop_req(): boolean;
begin
  return (set_toggle != clear_toggle) & stop_enable();
end;

function stop_ack(): boolean;
begin
  return clock = STOPPED;
end;

function dut_edge(): boolean;
begin
  return clock = RUNNING & !dut_xres;
end;

function port_open(): boolean;
begin
  return !dut_xres & !core_dres & dut_link = RUN;
end;

function ingress_empty(): boolean;
begin
  return read_ptr = write_ptr;
end;

function ingress_full(): boolean;
begin
  return (write_ptr + INGRESS) % (2 * INGRESS) = read_ptr;
end;

function ring_used(s: site_t): ring_t;
begin
  return (ring[s].alloc + 2 * SLOTS - ring[s].read) % (2 * SLOTS);
end;

function current(m: message_t): boolean;
begin
  return m.age = 0;
end;

-- epoch change ages every call and return in flight

procedure age_item(var m: message_t);
begin
  if m.age < 2 then
    m.age := m.age + 1;
  end;
end;

procedure epoch_step();
begin
  if drain.full then
    age_item(drain.item);
  end;
  for d := 0 to OUTBOUND-1 do
    if d < outbound.count then
      age_item(outbound.item[d]);
    end;
  end;
  for d := 0 to HOSTQ-1 do
    if d < host.count then
      age_item(host.item[d]);
    end;
  end;
  for d := 0 to RETURNS-1 do
    if d < returns.count then
      age_item(returns.item[d]);
    end;
  end;
end;

-- crossing ends

procedure reset_dut_ends();
begin
  write_ptr := 0;
  undefine storage;
  set_toggle := false;
  set_pending := false;
  rearm := false;
  clear_view := false;
  for s: site_t do
    ring[s].alloc := 0;
    ring[s].read := 0;
  end;
  undefine buffer;
end;

procedure reset_core_dut_ends();
begin
  read_ptr := 0;
  for s: site_t do
    awaited[s] := false;
    undefine awaited_ptr[s];
    lane_done[s] := false;
    commit[s] := 0;
    pending[s] := false;
    undefine pending_ptr[s];
    for k: slot_t do
      filled[s][k] := false;
    end;
  end;
  clear_toggle := false;
  set_view := false;
  clear_wait := false;
end;

procedure reset_tracker();
begin
  for g: tag_t do
    context[g].valid := false;
    undefine context[g].call;
    undefine context[g].has_slot;
  end;
  drain.full := false;
  undefine drain.item;
  flushing := false;
  undefine flush_tag;
end;

procedure drop_host_fifos();
begin
  outbound.count := 0;
  undefine outbound.item;
  returns.count := 0;
  undefine returns.item;
end;

-- slots change owner at every reset of the dut crossing

procedure new_ring_generation();
begin
  for s: site_t do
    if ring[s].generation < RESETS then
      ring[s].generation := ring[s].generation + 1;
    end;
  end;
end;

-- result write and commit

procedure advance_commit(s: site_t);
begin
  while filled[s][commit[s] % SLOTS] do
    filled[s][commit[s] % SLOTS] := false;
    commit[s] := (commit[s] + 1) % (2 * SLOTS);
    if pending[s] & commit[s] = pending_ptr[s] then
      pending[s] := false;
      undefine pending_ptr[s];
    end;
    if awaited[s] & commit[s] = awaited_ptr[s] then
      awaited[s] := false;
      undefine awaited_ptr[s];
    end;
  end;
end;

procedure fill_slot(c: call_t);
var
  k: slot_t;
begin
  k := c.slot % SLOTS;
  if c.generation != ring[c.site].generation then
    error "result written to a slot that a reset gave to another call";
  end;
  if (c.slot + 2 * SLOTS - commit[c.site]) % (2 * SLOTS)
     >= (ring[c.site].alloc + 2 * SLOTS - commit[c.site]) % (2 * SLOTS) then
    error "result written outside the allocated slots";
  end;
  if filled[c.site][k] then
    error "result written twice to one slot";
  end;
  filled[c.site][k] := true;
  buffer[c.site][k] := c;
  advance_commit(c.site);
end;

procedure retire_tag(g: tag_t);
begin
  if context[g].has_slot then
    fill_slot(context[g].call);
  end;
  context[g].valid := false;
  undefine context[g].call;
  undefine context[g].has_slot;
end;

-- stop set side, at every dut edge

procedure stop_edge();
begin
  dut_xrst_q := false;
  if set_pending then
    set_pending := false;
    if clear_view = set_toggle then
      set_toggle := !set_toggle;
      requested := true;
    else
      rearm := true;
    end;
  elsif rearm & clear_view = set_toggle then
    rearm := false;
    set_toggle := !set_toggle;
    requested := true;
  end;
end;

-- link state machine step

procedure step_link();
begin
  if !core_dres then
    if dut_link = WAIT_ASSERT & dut_flag then
      dut_link := WAIT_RELEASE;
    elsif dut_link = WAIT_RELEASE & !dut_flag then
      dut_link := RUN;
    end;
  end;
end;

startstate "power on"
begin
  resets_left := RESETS;
  calls_open := true;
  quiet := false;
  clock := RUNNING;
  dut_xres := false;
  dut_xrst_q := false;
  requested := false;
  for s: site_t do
    ring[s].generation := 0;
  end;
  reset_dut_ends();
  reset_core_dut_ends();
  reset_tracker();
  drop_host_fifos();
  core_dres := false;
  dut_link := RUN;
  dut_flag := false;
  ack_view := false;
  host.count := 0;
  undefine host.item;
end;

-- call sites

ruleset k0: kind_t; k1: kind_t do
  rule "dut edge with calls"
    dut_edge() & calls_open & (k0 != NONE | k1 != NONE)
  ==>
  var
    kind: array [site_t] of kind_t;
    accepted: boolean;
    blocking: boolean;
  begin
    kind[0] := k0;
    kind[1] := k1;
    stop_edge();
    accepted := false;
    blocking := false;
    if port_open() & !ingress_full() then
      for s: site_t do
        if kind[s] != NONE & ring_used(s) < SLOTS then
          accepted := true;
          alias lane: storage[write_ptr % INGRESS][s] do
            lane.valid := true;
            lane.blocking := kind[s] = BLOCKING;
            lane.call.site := s;
            lane.call.slot := ring[s].alloc;
            lane.call.generation := ring[s].generation;
            ring[s].alloc := (ring[s].alloc + 1) % (2 * SLOTS);
            if lane.blocking then
              blocking := true;
              awaited[s] := true;
              awaited_ptr[s] := ring[s].alloc;
            end;
          end;
        end;
      end;
      if accepted then
        for s: site_t do
          if isundefined(storage[write_ptr % INGRESS][s].valid) then
            storage[write_ptr % INGRESS][s].valid := false;
          end;
        end;
        write_ptr := (write_ptr + 1) % (2 * INGRESS);
      end;
    end;
    if blocking then
      set_pending := true;
    end;
  end;
end;

-- return ports

ruleset s: site_t do
  rule "dut edge with return"
    dut_edge() & port_open() & ring[s].read != commit[s]
  ==>
  var
    k: slot_t;
  begin
    stop_edge();
    k := ring[s].read % SLOTS;
    if isundefined(buffer[s][k].slot) then
      error "return port read an empty slot";
    end;
    if buffer[s][k].slot != ring[s].read | buffer[s][k].generation != ring[s].generation then
      error "return port delivered the result of another call";
    end;
    undefine buffer[s][k];
    ring[s].read := (ring[s].read + 1) % (2 * SLOTS);
  end;
end;

-- other dut edges

rule "dut edge takes clear toggle"
  dut_edge() & clear_view != clear_toggle
==>
begin
  stop_edge();
  clear_view := clear_toggle;
end;

rule "dut edge"
  dut_edge() & (set_pending | rearm | dut_xrst_q)
==>
begin
  stop_edge();
end;

rule "dut edge in reset"
  clock = RUNNING & dut_xres
==>
begin
  reset_dut_ends();
  dut_xrst_q := true;
end;

-- The flag is high for at least two dut cycles, which core always samples at
-- any allowed dut_clk, so the release waits until core has seen it.
rule "dut reset synchronizer releases"
  clock = RUNNING & dut_xres & !core_dres & dut_flag
==>
begin
  reset_dut_ends();
  dut_xrst_q := true;
  dut_xres := false;
end;

-- clock generator

-- Between two stops the acknowledge is low for at least three dut edges,
-- which core always samples.
rule "clock stops and acknowledge rises"
  clock = RUNNING & stop_req() & !ack_view
==>
begin
  clock := STOPPED;
end;

rule "acknowledge falls and clock restarts"
  clock = STOPPED & !stop_req()
==>
begin
  if stop_enable() & exists s: site_t do awaited[s] end then
    error "dut_clk restarted before a blocking result was committed";
  end;
  clock := RUNNING;
end;

-- core link state machine

rule "core samples dut reset flag"
  dut_flag != dut_xrst_q
==>
begin
  dut_flag := dut_xrst_q;
  step_link();
end;

rule "core dut crossing leaves reset"
  core_dres
==>
begin
  core_dres := false;
  step_link();
end;

-- ingress pop and release, lane by lane

function free_tag(): tag_t;
begin
  for g: tag_t do
    if !context[g].valid then
      return g;
    end;
  end;
  return 0;
end;

rule "core releases a lane"
  !core_dres & dut_link = RUN & !ingress_empty() & !flushing & !drain.full
  & exists g: tag_t do !context[g].valid end
==>
var
  e: entry_t;
  found: boolean;
  g: tag_t;
begin
  e := read_ptr % INGRESS;
  found := false;
  for s: site_t do
    if !found & !lane_done[s] then
      if isundefined(storage[e][s].valid) then
        error "ingress entry read before it was written";
      end;
      if storage[e][s].valid then
        found := true;
        g := free_tag();
        context[g].valid := true;
        context[g].call := storage[e][s].call;
        context[g].has_slot := true;
        drain.full := true;
        drain.item.call := storage[e][s].call;
        drain.item.tag := g;
        drain.item.age := 0;
        if storage[e][s].blocking then
          pending[s] := true;
          pending_ptr[s] := (storage[e][s].call.slot + 1) % (2 * SLOTS);
        end;
      end;
      lane_done[s] := true;
      undefine storage[e][s];
    end;
  end;
  if forall s: site_t do lane_done[s] end then
    for s: site_t do
      lane_done[s] := false;
    end;
    read_ptr := (read_ptr + 1) % (2 * INGRESS);
  end;
end;

-- The header carries the epoch captured at release, so that a call still in
-- the drain at a host reset is answered with the old epoch.
rule "drain writes the outbound fifo"
  drain.full & outbound.count < OUTBOUND
==>
begin
  outbound.item[outbound.count] := drain.item;
  outbound.count := outbound.count + 1;
  drain.full := false;
  undefine drain.item;
end;

-- host

rule "host takes a call"
  outbound.count > 0 & host.count < HOSTQ
==>
begin
  for d := 0 to HOSTQ-1 do
    if d < host.count & current(host.item[d]) & current(outbound.item[0])
       & host.item[d].tag = outbound.item[0].tag then
      error "tag sent while another call holds it";
    end;
  end;
  host.item[host.count] := outbound.item[0];
  host.count := host.count + 1;
  for d := 0 to OUTBOUND-1 do
    if d < OUTBOUND-1 then
      outbound.item[d] := outbound.item[d+1];
    end;
  end;
  undefine outbound.item[OUTBOUND-1];
  outbound.count := outbound.count - 1;
end;

rule "host answers"
  returns.count < RETURNS & host.count > 0
==>
begin
  returns.item[returns.count] := host.item[0];
  returns.count := returns.count + 1;
  for d := 0 to HOSTQ-1 do
    if d < HOSTQ-1 then
      host.item[d] := host.item[d+1];
    end;
  end;
  undefine host.item[HOSTQ-1];
  host.count := host.count - 1;
end;

-- scatter

rule "scatter takes a return"
  !flushing & returns.count > 0
==>
var
  r: message_t;
begin
  r := returns.item[0];
  for d := 0 to RETURNS-1 do
    if d < RETURNS-1 then
      returns.item[d] := returns.item[d+1];
    end;
  end;
  undefine returns.item[RETURNS-1];
  returns.count := returns.count - 1;

  if current(r) then
    if !context[r.tag].valid then
      error "current answer for a free tag";
    end;
    if context[r.tag].call != r.call then
      error "answer matched to another call";
    end;
    retire_tag(r.tag);
  end;
end;

rule "flush step"
  flushing
==>
begin
  if context[flush_tag].valid then
    retire_tag(flush_tag);
  end;
  if flush_tag = TAGS-1 then
    flushing := false;
    undefine flush_tag;
  else
    flush_tag := flush_tag + 1;
  end;
end;

-- stop clear side

-- The set synchronizer stays in reset until the dut link runs, because the
-- set toggle keeps its old value until the dut end has seen a clock edge.
rule "core samples set toggle"
  !core_dres & dut_link = RUN & set_view != set_toggle
==>
begin
  set_view := set_toggle;
end;

rule "core samples acknowledge"
  ack_view != stop_ack()
==>
begin
  ack_view := stop_ack();
  if !ack_view then
    clear_wait := false;
  end;
end;

rule "core clears the request"
  !core_dres & dut_link = RUN & set_view != clear_toggle & ack_view & !clear_wait
  & ingress_empty() & forall s: site_t do !pending[s] end
==>
begin
  clear_toggle := set_view;
  clear_wait := true;
end;

-- Each reset is one pulse. Its far ends stay in reset until their own clocks
-- have run, so a stopped dut_clk still holds the dut end.

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  requested := false;
  reset_tracker();
  reset_core_dut_ends();
  drop_host_fifos();
  if !dut_xres then
    new_ring_generation();
  end;
  dut_xres := true;
  dut_link := WAIT_ASSERT;
  dut_flag := false;
  ack_view := false;
  epoch_step();
end;

rule "dut reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if !dut_xres then
    new_ring_generation();
  end;
  dut_xres := true;
  requested := false;
  core_dres := true;
  reset_core_dut_ends();
  dut_link := WAIT_ASSERT;
  for g: tag_t do
    if context[g].valid then
      context[g].has_slot := false;
    end;
  end;
end;

rule "host reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  drop_host_fifos();
  flushing := true;
  flush_tag := 0;
  epoch_step();
end;

rule "resets end"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- ownership

function owns_tag(m: message_t): boolean;
begin
  return context[m.tag].valid & context[m.tag].call = m.call;
end;

invariant "current call in flight owns its tag"
  forall d: 0..HOSTQ-1 do
    (d < host.count & current(host.item[d])) -> owns_tag(host.item[d])
  end
  & forall d: 0..OUTBOUND-1 do
    (d < outbound.count & current(outbound.item[d])) -> owns_tag(outbound.item[d])
  end
  & forall d: 0..RETURNS-1 do
    (d < returns.count & current(returns.item[d])) -> owns_tag(returns.item[d])
  end
  & ((drain.full & current(drain.item)) -> owns_tag(drain.item));

invariant "slot held by one call"
  forall g: tag_t do
    forall h: tag_t do
      (g != h & context[g].valid & context[h].valid
       & context[g].has_slot & context[h].has_slot) ->
      context[g].call != context[h].call
    end
  end;

invariant "call in core keeps a slot of its own generation"
  forall g: tag_t do
    (context[g].valid & context[g].has_slot) ->
    context[g].call.generation = ring[context[g].call.site].generation
  end;

invariant "stop request only for a blocking call"
  stop_req() -> requested;

-- cases that must be reached

cover "core reset while dut_clk is stopped"
  clock = STOPPED & dut_xres & !core_dres;

cover "dut reset with an answer outstanding"
  core_dres & exists g: tag_t do context[g].valid & !context[g].has_slot end;

cover "host reset with a blocking call lost"
  flushing & exists s: site_t do pending[s] end;

cover "answer from two epochs back"
  returns.count > 0 & returns.item[0].age = 2;

cover "blocking call accepted while a request is up"
  rearm;

cover "calls of both sites in one fifo entry"
  forall s: site_t do !isundefined(storage[0][s].valid) & storage[0][s].valid end;

-- progress

-- With calls and resets ended, every run must come to rest with all calls
-- answered and dut_clk running. Any other state without a way forward is
-- reported as a deadlock.

function at_rest(): boolean;
begin
  return clock = RUNNING & !stop_req()
    & ingress_empty() & !drain.full & outbound.count = 0 & host.count = 0 & returns.count = 0
    & !flushing & !set_pending & !rearm
    & forall g: tag_t do !context[g].valid end
    & forall s: site_t do ring[s].read = ring[s].alloc end;
end;

rule "calls end"
  calls_open
==>
begin
  calls_open := false;
end;

rule "at rest"
  !calls_open & resets_left = 0 & at_rest()
==>
begin
  quiet := !quiet;
end;
