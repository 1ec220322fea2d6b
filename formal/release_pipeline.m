const
  THREADS: 2;
  SITES: 2;
  DEPTH: 2;
  LIMIT: 1;
  MACROS: 2;
  PER_MACRO: 2;
  TAGS: 4;
  SEQS: 4;
  RETURNS: 1;

type
  thread_t: 0..THREADS-1;
  site_t: 0..SITES-1;
  depth_t: 0..DEPTH;
  place_t: 0..DEPTH-1;
  outstanding_t: 0..LIMIT;
  macro_t: 0..MACROS-1;
  tag_t: 0..TAGS-1;
  seq_t: 0..SEQS-1;
  lane_choice_t: 0..2*THREADS;
  mark_choice_t: 0..THREADS*DEPTH;

  lane_t: record
    valid: boolean;
    thread: thread_t;
    words: boolean;
    order: seq_t;
  end;

  queued_t: record
    seq: seq_t;
    ready: boolean;
  end;

  context_t: record
    valid: boolean;
    thread: thread_t;
    seq: seq_t;
  end;

  message_t: record
    tag: tag_t;
    thread: thread_t;
    seq: seq_t;
  end;

var
  -- head entry of the ingress fifo
  ingress: array [site_t] of lane_t;
  accepted: array [thread_t] of seq_t;

  -- tracker
  queue: array [thread_t] of record
    count: depth_t;
    entry: array [place_t] of queued_t;
  end;
  next_seq: array [thread_t] of seq_t;
  outstanding: array [thread_t] of outstanding_t;
  context: array [tag_t] of context_t;
  released: array [thread_t] of seq_t;

  -- scatter, context read in one cycle and checked in the next
  scatter: record
    busy: boolean;
    tag: tag_t;
  end;

  -- host, in call order per thread, and return fifo
  host: array [thread_t] of record
    count: outstanding_t;
    item: array [0..LIMIT-1] of message_t;
  end;
  returns: record
    count: 0..RETURNS;
    item: array [0..RETURNS-1] of message_t;
  end;

  calls_open: boolean;
  quiet: boolean;

function macro_of(g: tag_t): macro_t;
begin
  return g / PER_MACRO;
end;

-- the scatter reads the macro of the return at the head of the fifo
function reading(): boolean;
begin
  return returns.count > 0;
end;

function read_macro(): macro_t;
begin
  return macro_of(returns.item[0].tag);
end;

function free_in(m: macro_t): boolean;
begin
  return exists g: tag_t do macro_of(g) = m & !context[g].valid end;
end;

function eligible(t: thread_t; m: macro_t): boolean;
begin
  return queue[t].count > 0 & queue[t].entry[0].ready & outstanding[t] < LIMIT
    & free_in(m) & !(reading() & read_macro() = m);
end;

function any_eligible(): boolean;
begin
  return exists t: thread_t do exists m: macro_t do eligible(t, m) end end;
end;

function answer_seq(t: thread_t): seq_t;
begin
  return (next_seq[t] + 2 * SEQS - outstanding[t] - queue[t].count) % SEQS;
end;

function tags_held(t: thread_t): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  for g: tag_t do
    if context[g].valid & context[g].thread = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function empty_ingress(): boolean;
begin
  return forall s: site_t do !ingress[s].valid end;
end;

startstate "reset"
begin
  for s: site_t do
    ingress[s].valid := false;
  end;
  for t: thread_t do
    accepted[t] := 0;
    queue[t].count := 0;
    next_seq[t] := 0;
    outstanding[t] := 0;
    released[t] := 0;
  end;
  for g: tag_t do
    context[g].valid := false;
  end;
  scatter.busy := false;
  for t: thread_t do
    host[t].count := 0;
  end;
  returns.count := 0;
  calls_open := true;
  quiet := false;
end;

-- call sites fill one fifo entry

ruleset c0: lane_choice_t; c1: lane_choice_t do
  rule "fifo entry arrives"
    calls_open & empty_ingress() & (c0 != 0 | c1 != 0)
  ==>
  var
    choice: array [site_t] of lane_choice_t;
  begin
    choice[0] := c0;
    choice[1] := c1;
    for s: site_t do
      if choice[s] != 0 then
        ingress[s].valid := true;
        ingress[s].thread := (choice[s] - 1) / 2;
        ingress[s].words := (choice[s] - 1) % 2 = 1;
        ingress[s].order := accepted[ingress[s].thread];
        accepted[ingress[s].thread] := (accepted[ingress[s].thread] + 1) % SEQS;
      end;
    end;
  end;
end;

-- host answers the oldest call of a thread

ruleset t: thread_t do
  rule "host answers"
    returns.count < RETURNS & host[t].count > 0
  ==>
  begin
    returns.item[returns.count] := host[t].item[0];
    returns.count := returns.count + 1;
    for d := 0 to LIMIT-1 do
      if d < LIMIT-1 then
        host[t].item[d] := host[t].item[d+1];
      end;
    end;
    undefine host[t].item[LIMIT-1];
    host[t].count := host[t].count - 1;
  end;
end;

-- one core_clk cycle

ruleset mark: mark_choice_t; pick: thread_t; m: macro_t do
  rule "core cycle"
    (mark = 0 | ((mark - 1) % DEPTH < queue[(mark - 1) / DEPTH].count
                 & !queue[(mark - 1) / DEPTH].entry[(mark - 1) % DEPTH].ready))
    & (eligible(pick, m) | (!any_eligible() & pick = 0 & m = 0))
  ==>
  var
    retire: boolean;
    retired: tag_t;
    retired_thread: thread_t;
    release: boolean;
    g: tag_t;
    found: boolean;
    popping: boolean;
    room: depth_t;
    t: thread_t;
  begin
    release := eligible(pick, m);

    -- scatter check, on the context read last cycle
    retire := scatter.busy;
    if retire then
      retired := scatter.tag;
      if !context[retired].valid then
        error "answer for a free tag";
      end;
      retired_thread := context[retired].thread;
      if context[retired].seq != answer_seq(retired_thread) then
        error "answer failed the sequence check";
      end;
    end;

    -- scatter read
    if reading() then
      scatter.busy := true;
      scatter.tag := returns.item[0].tag;
      undefine returns.item[0];
      returns.count := 0;
    else
      scatter.busy := false;
      undefine scatter.tag;
    end;

    -- release
    if release then
      found := false;
      for h: tag_t do
        if !found & macro_of(h) = m & !context[h].valid then
          found := true;
          g := h;
        end;
      end;
      if scatter.busy & macro_of(scatter.tag) = m then
        error "context macro read and written in one cycle";
      end;
      alias head: queue[pick].entry[0] do
        if !head.ready then
          error "call released before its last beat was written";
        end;
        if head.seq != released[pick] then
          error "release out of acceptance order";
        end;
        context[g].valid := true;
        context[g].thread := pick;
        context[g].seq := head.seq;
        host[pick].item[host[pick].count].tag := g;
        host[pick].item[host[pick].count].thread := pick;
        host[pick].item[host[pick].count].seq := head.seq;
        host[pick].count := host[pick].count + 1;
      end;
      released[pick] := (released[pick] + 1) % SEQS;
    end;

    -- last beat written
    if mark != 0 then
      queue[(mark - 1) / DEPTH].entry[(mark - 1) % DEPTH].ready := true;
    end;

    -- queue shift after release
    if release then
      for d := 0 to DEPTH-1 do
        if d < DEPTH-1 then
          queue[pick].entry[d] := queue[pick].entry[d+1];
        end;
      end;
      undefine queue[pick].entry[DEPTH-1];
    end;

    -- Room is the registered count, so a place freed by this cycle's release
    -- is not seen by the pop.
    popping := true;
    for s: site_t do
      if popping & ingress[s].valid then
        t := ingress[s].thread;
        room := queue[t].count;
        if release & pick = t then
          room := room - 1;
        end;
        if queue[t].count < DEPTH then
          if ingress[s].order != next_seq[t] then
            error "pop out of acceptance order";
          end;
          queue[t].entry[room].seq := next_seq[t];
          queue[t].entry[room].ready := !ingress[s].words;
          queue[t].count := queue[t].count + 1;
          next_seq[t] := (next_seq[t] + 1) % SEQS;
          ingress[s].valid := false;
          undefine ingress[s].thread;
          undefine ingress[s].words;
          undefine ingress[s].order;
        else
          popping := false;
        end;
      end;
    end;

    -- counts
    if release then
      queue[pick].count := queue[pick].count - 1;
      outstanding[pick] := outstanding[pick] + 1;
    end;
    if retire then
      outstanding[retired_thread] := outstanding[retired_thread] - 1;
      context[retired].valid := false;
      undefine context[retired].thread;
      undefine context[retired].seq;
    end;
  end;
end;

-- ownership

invariant "tag held by one call at the host"
  forall t: thread_t do
    forall u: thread_t do
      forall a: 0..LIMIT-1 do
        forall b: 0..LIMIT-1 do
          (a < host[t].count & b < host[u].count & (t != u | a != b)) ->
          host[t].item[a].tag != host[u].item[b].tag
        end
      end
    end
  end;

invariant "call at the host owns its tag"
  forall t: thread_t do
    forall a: 0..LIMIT-1 do
      a < host[t].count ->
      (context[host[t].item[a].tag].valid
       & context[host[t].item[a].tag].thread = t
       & context[host[t].item[a].tag].seq = host[t].item[a].seq)
    end
  end;

invariant "outstanding count matches the tags held"
  forall t: thread_t do
    outstanding[t] = tags_held(t)
  end;

-- cases that must be reached

cover "same-entry calls of one thread, the first with words"
  exists t: thread_t do
    queue[t].count = 2 & !queue[t].entry[0].ready & queue[t].entry[1].ready
  end;

cover "pop stalled by a full thread queue"
  exists s: site_t do ingress[s].valid & queue[ingress[s].thread].count = DEPTH end;

cover "tags held in both macros"
  exists g: tag_t do exists h: tag_t do
    context[g].valid & context[h].valid & macro_of(g) != macro_of(h)
  end end;

-- progress

rule "calls end"
  calls_open
==>
begin
  calls_open := false;
end;

rule "at rest"
  !calls_open & empty_ingress() & returns.count = 0 & !scatter.busy
  & forall t: thread_t do queue[t].count = 0 & outstanding[t] = 0 & host[t].count = 0 end
==>
begin
  quiet := !quiet;
end;
