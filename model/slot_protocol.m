-- ============================================================================
-- slot_protocol.m    Message model of slots, buffers and output order
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The make target runs three configurations, each set by these constants
const
  SLOTS        : 2;
  LANES        : 2;
  BUFFERS      : 1;
  COLUMNS      : 2;
  ROW_GROUPS   : 3;
  QUERIES      : 1;
  PAGE_BEATS   : 2;
  LINK_HALVES  : 2;
  LINK_CREDITS : 2;
  PAGE_FAULTS  : 0;
  CORE_RESETS  : 0;
  TAGS         : LANES * BUFFERS;

  -- Rules under test
  CLOSE_BY_LEVEL       : true;
  LAST_WAITS_FOR_TLAST : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slot_t       : 0..SLOTS-1;
  credit_t     : 0..SLOTS;
  lane_t       : 0..LANES-1;
  buffer_t     : 0..BUFFERS-1;
  tag_t        : 0..TAGS-1;
  column_t     : 0..COLUMNS-1;
  group_t      : 0..ROW_GROUPS-1;
  group_count  : 0..ROW_GROUPS;
  query_t      : 0..QUERIES-1;
  query_count  : 0..QUERIES;
  beat_count   : 0..PAGE_BEATS+1;
  half_count   : 0..LINK_HALVES;
  link_count   : 0..LINK_CREDITS;
  link_index   : 0..LINK_CREDITS-1;
  page_count   : 0..COLUMNS;
  column_count : 0..COLUMNS;
  column_mask  : array [column_t] of boolean;

  core_phase   : enum { CORE_QUIET, CORE_IDLE, CORE_LOADING, CORE_RUNNING };
  input_state  : enum { INPUT_OPEN, INPUT_CLOSED };
  buffer_state : enum { BUFFER_FREE, BUFFER_FILLING, BUFFER_ENDED };

  -- Identity of a page, carried for the checks only
  page_name : record
    query  : query_t;
    group  : group_t;
    column : column_t;
  end;

  answer : record
    pending : boolean;
    sent    : beat_count;
    page    : page_name;
  end;

  page_buffer : record
    state  : buffer_state;
    beats  : beat_count;
    tlast  : boolean;
    in_error  : boolean;
    read   : boolean;
    slot   : slot_t;
    column : column_t;
    page   : page_name;
  end;

  unpacker : record
    active : boolean;
    buffer : buffer_t;
    tlast  : boolean;
    in_error  : boolean;
    halves : half_count;
    slot   : slot_t;
    column : column_t;
    page   : page_name;
  end;

  link_word : record
    slot   : slot_t;
    column : column_t;
    last   : boolean;
    in_error  : boolean;
    page   : page_name;
  end;

  link_queue : record
    count : link_count;
    words : array [link_index] of link_word;
  end;

  descriptor : record
    valid : boolean;
    group : group_t;
    query : query_t;
    live  : column_mask;
    in_error : boolean;
  end;

  tracker : record
    desc     : descriptor;
    complete : column_mask;
    in_error    : boolean;
    written  : array [column_t] of half_count;
  end;

  scheduler : record
    ring    : slot_t;
    credits : credit_t;
    busy    : array [tag_t] of boolean;
    open    : boolean;
    group   : group_t;
    slot    : slot_t;
    seen    : column_mask;
    live    : column_mask;
    opened  : group_count;
  end;

  -- Owner of a slot as the checks see it
  slot_owner : record
    used  : boolean;
    query : query_t;
    group : group_t;
    pages : page_count;
    in_error : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Fabric side
  req           : boolean;
  ack_sync      : boolean;
  close_req     : boolean;
  started       : query_count;
  close_written : boolean;

  -- Core control and bridge
  phase         : core_phase;
  input         : input_state;
  query         : query_t;
  req_sync      : boolean;
  ack           : boolean;
  close_sync    : boolean;
  close_prev    : boolean;

  -- Scheduler, lanes, merge
  sched         : scheduler;
  buffers       : array [tag_t] of page_buffer;
  unpackers     : array [lane_t] of unpacker;
  links         : array [lane_t] of link_queue;
  done_flight   : array [tag_t] of boolean;
  desc_flight   : array [slot_t] of descriptor;
  trackers      : array [slot_t] of tracker;
  free_pointer  : slot_t;
  free_flight   : credit_t;

  -- Header source and buffer manager
  source_query  : query_t;
  source_group  : group_count;
  source_column : column_count;
  answers       : array [tag_t] of answer;
  faults        : 0..PAGE_FAULTS;
  resets        : 0..CORE_RESETS;

  -- Checks
  owners        : array [slot_t] of slot_owner;
  inputs_closed : query_count;
  closed_groups : array [group_t] of boolean;
  sent_groups   : array [group_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function busy(): boolean;
begin
  return req | ack_sync;
end;

function lane_of(t : tag_t): lane_t;
begin
  return t / BUFFERS;
end;

function buffer_of(t : tag_t): buffer_t;
begin
  return t % BUFFERS;
end;

function free_tag_exists(): boolean;
begin
  return exists t : tag_t do !sched.busy[t] end;
end;

function first_free_tag(): tag_t;
begin
  for t : tag_t do
    if !sched.busy[t] then
      return t;
    end;
  end;
  error "no free buffer";
end;

function next_slot(s : slot_t): slot_t;
begin
  if s = SLOTS - 1 then
    return 0;
  end;
  return s + 1;
end;

function used_slots(): credit_t;
var
  n : credit_t;
begin
  n := 0;
  for s : slot_t do
    if owners[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function source_done(): boolean;
begin
  return source_group = ROW_GROUPS;
end;

function finished(): boolean;
begin
  return started = QUERIES & !req & !ack_sync & !close_req & !close_sync
       & phase = CORE_IDLE & !req_sync & !ack
       & source_query = QUERIES - 1 & source_done()
       & forall t : tag_t do
           !answers[t].pending & buffers[t].state = BUFFER_FREE
           & !done_flight[t] & !sched.busy[t]
         end;
end;

procedure clear_tracker(s : slot_t);
begin
  trackers[s].desc.valid := false;
  undefine trackers[s].desc.group;
  undefine trackers[s].desc.query;
  undefine trackers[s].desc.live;
  undefine trackers[s].desc.in_error;
  for c : column_t do
    trackers[s].complete[c] := false;
    trackers[s].written[c] := 0;
  end;
  trackers[s].in_error := false;
end;

procedure clear_owner(s : slot_t);
begin
  owners[s].used := false;
  undefine owners[s].query;
  undefine owners[s].group;
  owners[s].pages := 0;
  owners[s].in_error := false;
end;

procedure clear_buffer(t : tag_t);
begin
  buffers[t].state := BUFFER_FREE;
  undefine buffers[t].beats;
  undefine buffers[t].tlast;
  undefine buffers[t].in_error;
  undefine buffers[t].read;
  undefine buffers[t].slot;
  undefine buffers[t].column;
  undefine buffers[t].page;
end;

procedure clear_unpacker(l : lane_t);
begin
  unpackers[l].active := false;
  undefine unpackers[l].buffer;
  undefine unpackers[l].tlast;
  undefine unpackers[l].in_error;
  undefine unpackers[l].halves;
  undefine unpackers[l].slot;
  undefine unpackers[l].column;
  undefine unpackers[l].page;
end;

procedure clear_descriptor(s : slot_t);
begin
  desc_flight[s].valid := false;
  undefine desc_flight[s].group;
  undefine desc_flight[s].query;
  undefine desc_flight[s].live;
  undefine desc_flight[s].in_error;
end;

procedure clear_open_group();
begin
  sched.open := false;
  undefine sched.group;
  undefine sched.slot;
  undefine sched.seen;
  undefine sched.live;
end;

procedure clear_core();
begin
  sched.ring := 0;
  sched.credits := SLOTS;
  for t : tag_t do
    sched.busy[t] := false;
    clear_buffer(t);
    done_flight[t] := false;
  end;
  clear_open_group();
  undefine sched.opened;
  for l : lane_t do
    clear_unpacker(l);
    links[l].count := 0;
    undefine links[l].words;
  end;
  for s : slot_t do
    clear_descriptor(s);
    clear_tracker(s);
    clear_owner(s);
  end;
  free_pointer := 0;
  free_flight := 0;
  undefine input;
  for g : group_t do
    closed_groups[g] := false;
    sent_groups[g] := false;
  end;
end;

-- Close the open row group and send its descriptor
procedure close_group();
begin
  assert !desc_flight[sched.slot].valid "two descriptors in flight for one slot";
  desc_flight[sched.slot].valid := true;
  desc_flight[sched.slot].group := sched.group;
  desc_flight[sched.slot].query := query;
  desc_flight[sched.slot].live := sched.live;
  desc_flight[sched.slot].in_error := exists c : column_t do !sched.seen[c] end;
  closed_groups[sched.group] := true;
  clear_open_group();
end;

procedure close_input();
begin
  input := INPUT_CLOSED;
  inputs_closed := query + 1;
end;

procedure mark_page_error(t : tag_t);
begin
  alias b : buffers[t] do
    b.in_error := true;
    assert b.page.query != query | !sent_groups[b.page.group]
         "page error found after its row group left";
    assert owners[b.slot].used & owners[b.slot].query = b.page.query
         & owners[b.slot].group = b.page.group
         "page error found after its slot changed owner";
    owners[b.slot].in_error := true;
  end;
end;

-- A fault is a surplus beat (no tlast on the last counted beat) or an early tlast
function beat_allowed(sent : beat_count; last : boolean): boolean;
begin
  if sent + 1 > PAGE_BEATS then
    return last;
  end;
  if sent + 1 = PAGE_BEATS then
    return last | faults > 0;
  end;
  return !last | faults > 0;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  req := false;
  ack_sync := false;
  close_req := false;
  started := 0;
  close_written := false;

  phase := CORE_IDLE;
  undefine query;
  req_sync := false;
  ack := false;
  close_sync := false;
  close_prev := false;
  clear_core();

  source_query := 0;
  source_group := 0;
  source_column := 0;
  for t : tag_t do
    answers[t].pending := false;
    undefine answers[t].sent;
    undefine answers[t].page;
  end;
  faults := PAGE_FAULTS;
  resets := CORE_RESETS;
  inputs_closed := 0;
end;

-- ----------------------------------------------------------------------------
-- Fabric side
-- ----------------------------------------------------------------------------

rule "START"
  !busy() & started < QUERIES
==>
begin
  req := true;
  started := started + 1;
  close_written := false;
  close_req := false;
end;

-- The request falls on the fabric edge after the acknowledge arrives, before
-- the acknowledge can fall again, so the model drops it in the same step.
rule "acknowledge synchronizer"
  ack_sync != ack
==>
begin
  ack_sync := ack;
  if ack_sync then
    req := false;
  end;
  if !busy() then
    close_req := false;
  end;
end;

-- Software closes a query once its header source has nothing more to send
rule "CLOSE"
  busy() & !close_written & started >= 1
  & source_query = started - 1 & source_done()
==>
begin
  close_req := true;
  close_written := true;
end;

-- ----------------------------------------------------------------------------
-- Clock crossing, core side
-- ----------------------------------------------------------------------------

rule "request synchronizer"
  req_sync != req
==>
begin
  req_sync := req;
end;

rule "close synchronizer"
  close_sync != close_req
==>
begin
  close_sync := close_req;
end;

rule "core starts query"
  phase = CORE_IDLE & req_sync & !ack
==>
begin
  ack := true;
  phase := CORE_LOADING;
  query := started - 1;
  clear_open_group();
  sched.opened := 0;
  for g : group_t do
    closed_groups[g] := false;
    sent_groups[g] := false;
  end;
end;

-- The broadcast of 34 configuration words outlasts the acknowledge round
-- trip and the close synchronizer, so the model opens the input only after
-- both have settled.
rule "configuration loaded"
  phase = CORE_LOADING & !req & !(close_sync & !close_req)
==>
begin
  phase := CORE_RUNNING;
  input := INPUT_OPEN;
end;

procedure apply_close();
begin
  if sched.open then
    close_group();
  end;
  close_input();
end;

rule "CLOSE seen as an edge"
  !CLOSE_BY_LEVEL & close_prev != close_sync
==>
begin
  close_prev := close_sync;
  if close_sync & phase = CORE_RUNNING & input = INPUT_OPEN then
    apply_close();
  end;
end;

rule "CLOSE seen as a level"
  CLOSE_BY_LEVEL & close_sync & phase = CORE_RUNNING & input = INPUT_OPEN
==>
begin
  apply_close();
end;

rule "query ends"
  phase = CORE_RUNNING & input = INPUT_CLOSED & sched.credits = SLOTS & !req_sync
==>
begin
  for g : group_t do
    assert closed_groups[g] = sent_groups[g] "closed row group not output exactly once";
  end;
  for l : lane_t do
    assert links[l].count = 0 "query ended with a link write pending";
  end;
  ack := false;
  phase := CORE_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Header source and scheduler
-- ----------------------------------------------------------------------------

ruleset pass : boolean do
  rule "header"
    phase = CORE_RUNNING & input = INPUT_OPEN
    & source_group < ROW_GROUPS & source_column < COLUMNS
    & ((sched.open & sched.group = source_group) | sched.credits > 0)
    & (!pass | free_tag_exists())
  ==>
  var
    c : column_t;
    t : tag_t;
    s : slot_t;
  begin
    c := source_column;
    assert source_query = query "header of another query accepted";

    -- Open a new row group
    if !sched.open | sched.group != source_group then
      if sched.open then
        assert sched.group < source_group "row group order";
        close_group();
      end;
      s := sched.ring;
      assert !owners[s].used "slot given to a new row group while its old one is pending";
      assert !trackers[s].desc.valid "slot given to a new row group before its tracker cleared";
      sched.open := true;
      sched.group := source_group;
      sched.slot := s;
      for k : column_t do
        sched.seen[k] := false;
        sched.live[k] := false;
      end;
      sched.ring := next_slot(s);
      sched.credits := sched.credits - 1;
      sched.opened := sched.opened + 1;
      owners[s].used := true;
      owners[s].query := query;
      owners[s].group := source_group;
    end;

    sched.seen[c] := true;
    source_column := source_column + 1;

    -- Fetch and dispatch
    if pass then
      t := first_free_tag();
      s := sched.slot;
      sched.busy[t] := true;
      sched.live[c] := true;
      owners[s].pages := owners[s].pages + 1;
      assert buffers[t].state = BUFFER_FREE "buffer re-dispatched before its page was released";
      assert !answers[t].pending "tag reissued while its answer is still arriving";
      buffers[t].state := BUFFER_FILLING;
      buffers[t].beats := 0;
      buffers[t].tlast := false;
      buffers[t].in_error := false;
      buffers[t].read := false;
      buffers[t].slot := s;
      buffers[t].column := c;
      buffers[t].page.query := query;
      buffers[t].page.group := source_group;
      buffers[t].page.column := c;
      answers[t].pending := true;
      answers[t].sent := 0;
      answers[t].page := buffers[t].page;
    end;

    -- Last row group complete
    if sched.opened = ROW_GROUPS & forall k : column_t do sched.seen[k] end then
      close_group();
      close_input();
    end;
  end;
end;

-- Columns go in ascending order. The scheduler treats every column alike,
-- so other orders add states and no new case.
rule "header missing"
  source_group < ROW_GROUPS & source_column < COLUMNS
==>
begin
  source_column := source_column + 1;
end;

rule "source moves to next row group"
  source_group < ROW_GROUPS & source_column = COLUMNS
==>
begin
  source_group := source_group + 1;
  if source_group < ROW_GROUPS then
    source_column := 0;
  end;
end;

-- The next query's headers wait until this query's header input has closed
rule "source moves to next query"
  source_done() & source_query < QUERIES - 1 & inputs_closed > source_query
==>
begin
  source_query := source_query + 1;
  source_group := 0;
  source_column := 0;
end;

ruleset t : tag_t do
  rule "page-done reaches scheduler"
    done_flight[t]
  ==>
  begin
    assert sched.busy[t] "page-done for a buffer that is not busy";
    sched.busy[t] := false;
    done_flight[t] := false;
  end;
end;

rule "slot free reaches scheduler"
  free_flight > 0
==>
begin
  free_flight := free_flight - 1;
  sched.credits := sched.credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Buffer manager and lanes
-- ----------------------------------------------------------------------------

ruleset t : tag_t; last : boolean do
  rule "page beat"
    answers[t].pending & beat_allowed(answers[t].sent, last)
  ==>
  var
    l : lane_t;
  begin
    if (answers[t].sent + 1 = PAGE_BEATS & !last)
     | (answers[t].sent + 1 < PAGE_BEATS & last) then
      faults := faults - 1;
    end;
    answers[t].sent := answers[t].sent + 1;
    l := lane_of(t);

    if phase != CORE_QUIET then
      alias b : buffers[t] do
        switch b.state
        case BUFFER_FILLING:
          assert b.page = answers[t].page "page data reached another page's buffer";
          b.beats := b.beats + 1;
          if last then
            b.tlast := true;
            b.state := BUFFER_ENDED;
            if b.beats < PAGE_BEATS then
              mark_page_error(t);
            end;
          elsif b.beats = PAGE_BEATS then
            b.state := BUFFER_ENDED;
          end;
        case BUFFER_ENDED:
          assert !b.tlast "page beat after its page's tlast";
          assert b.page = answers[t].page "surplus beat of another page";
          mark_page_error(t);
          if last then
            b.tlast := true;
          end;
        else
          error "page beat for a free buffer outside the quiet time";
        end;

        -- Follow the buffer only until the page's tlast. After page-done the
        -- buffer's flags belong to the next page.
        if unpackers[l].active & unpackers[l].buffer = buffer_of(t) & !unpackers[l].tlast then
          assert unpackers[l].page = b.page "unpacker follows another page";
          unpackers[l].tlast := b.tlast;
          unpackers[l].in_error := b.in_error;
        end;
      end;
    end;

    if last then
      answers[t].pending := false;
      undefine answers[t].sent;
      undefine answers[t].page;
    end;
  end;
end;

ruleset l : lane_t; k : buffer_t do
  rule "unpacker reads page"
    !unpackers[l].active
    & buffers[l * BUFFERS + k].state = BUFFER_ENDED
    & !buffers[l * BUFFERS + k].read
  ==>
  begin
    alias b : buffers[l * BUFFERS + k]; u : unpackers[l] do
      b.read := true;
      u.active := true;
      u.buffer := k;
      u.tlast := b.tlast;
      u.in_error := b.in_error;
      u.halves := 0;
      u.slot := b.slot;
      u.column := b.column;
      u.page := b.page;
    end;
  end;
end;

ruleset t : tag_t do
  rule "page-done"
    buffers[t].state = BUFFER_ENDED & buffers[t].read & buffers[t].tlast
  ==>
  begin
    assert !done_flight[t] "second page-done in flight";
    clear_buffer(t);
    done_flight[t] := true;
  end;
end;

ruleset l : lane_t do
  rule "link half-word"
    unpackers[l].active & links[l].count < LINK_CREDITS
    & (unpackers[l].halves + 1 < LINK_HALVES | !LAST_WAITS_FOR_TLAST | unpackers[l].tlast)
  ==>
  var
    last : boolean;
  begin
    alias u : unpackers[l]; q : links[l] do
      last := u.halves + 1 = LINK_HALVES;
      q.words[q.count].slot := u.slot;
      q.words[q.count].column := u.column;
      q.words[q.count].last := last;
      q.words[q.count].in_error := last & u.in_error;
      q.words[q.count].page := u.page;
      q.count := q.count + 1;
      if last then
        clear_unpacker(l);
      else
        u.halves := u.halves + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "merge writes half-word"
    links[l].count > 0
  ==>
  begin
    alias q : links[l]; w : links[l].words[0] do
      assert owners[w.slot].used & owners[w.slot].query = w.page.query
           & owners[w.slot].group = w.page.group
           "half-word written to a slot of another row group";
      assert w.column = w.page.column "half-word written to another column";
      trackers[w.slot].written[w.column] := trackers[w.slot].written[w.column] + 1;
      if w.last then
        trackers[w.slot].complete[w.column] := true;
        trackers[w.slot].in_error := trackers[w.slot].in_error | w.in_error;
        owners[w.slot].pages := owners[w.slot].pages - 1;
      end;
      for i : link_index do
        if i < LINK_CREDITS - 1 then
          q.words[i] := q.words[i + 1];
        end;
      end;
      undefine q.words[LINK_CREDITS - 1];
      q.count := q.count - 1;
      if q.count = 0 then
        undefine q.words;
      end;
    end;
  end;
end;

ruleset s : slot_t do
  rule "descriptor reaches merge"
    desc_flight[s].valid
  ==>
  begin
    assert !trackers[s].desc.valid "descriptor for a slot that still holds one";
    trackers[s].desc := desc_flight[s];
    clear_descriptor(s);
  end;
end;

ruleset s : slot_t do
  rule "slot output"
    s = free_pointer
    & trackers[s].desc.valid
    & forall c : column_t do !trackers[s].desc.live[c] | trackers[s].complete[c] end
  ==>
  begin
    alias d : trackers[s].desc do
      assert owners[s].used & owners[s].query = d.query & owners[s].group = d.group
           "descriptor in a slot of another row group";
      for c : column_t do
        if d.live[c] then
          assert trackers[s].written[c] = LINK_HALVES "row group output before its data was written";
        else
          assert trackers[s].written[c] = 0 "data written to a column that is not live";
        end;
      end;
      assert closed_groups[d.group] & !sent_groups[d.group] "row group output twice or before it closed";
      for g : group_t do
        if g > d.group then
          assert !sent_groups[g] "output out of row-group order";
        end;
      end;
      assert (d.in_error | trackers[s].in_error) = (d.in_error | owners[s].in_error) "row-group error flag wrong";
      assert owners[s].pages = 0 "slot freed with a page write pending";
      sent_groups[d.group] := true;
    end;

    clear_tracker(s);
    clear_owner(s);
    free_pointer := next_slot(s);
    free_flight := free_flight + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset and quiet time
-- ----------------------------------------------------------------------------

-- A query is aborted once its acknowledge has crossed to the fabric. A reset
-- before that loses the acknowledge, so the request stays high and the core
-- starts the same query again after the quiet time.
rule "core reset"
  resets > 0
==>
begin
  resets := resets - 1;
  if ack & ack_sync then
    if source_query = query then
      source_group := ROW_GROUPS;
      source_column := COLUMNS;
    end;
    if inputs_closed < query + 1 then
      inputs_closed := query + 1;
    end;
  end;
  phase := CORE_QUIET;
  ack := false;
  req_sync := false;
  close_sync := false;
  close_prev := false;
  undefine query;
  clear_core();
end;

-- The quiet time outlasts every answer still in flight
rule "quiet time ends"
  phase = CORE_QUIET & forall t : tag_t do !answers[t].pending end
==>
begin
  phase := CORE_IDLE;
end;

rule "all queries done"
  finished()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "slot credits add up"
  sched.credits + free_flight + used_slots() = SLOTS;

invariant "busy flag covers every buffer in use"
  forall t : tag_t do
    buffers[t].state != BUFFER_FREE -> sched.busy[t]
  end;
