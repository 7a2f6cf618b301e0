-- ============================================================================
-- scheduler_pipeline.m    Cycle model of the scheduler, lane and merge
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS           : 2;
  BUFFERS         : 2;
  COLUMNS         : 2;
  ROW_GROUPS      : 3;
  PAGE_BEATS      : 2;
  PAGE_WORDS      : 2;
  DONE_STAGES     : 2;
  DISPATCH_STAGES : 1;
  OUTPUT_WORDS    : 2;

  -- Rules under test
  PORT_CLOSES_INPUT  : true;
  COPY_AT_FIRST_READ : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slot_t        : 0..SLOTS-1;
  credit_t      : 0..SLOTS;
  buffer_t      : 0..BUFFERS-1;
  column_t      : 0..COLUMNS-1;
  column_count  : 0..COLUMNS;
  group_t       : 0..ROW_GROUPS-1;
  group_count   : 0..ROW_GROUPS;
  beat_count    : 0..PAGE_BEATS;
  word_count    : 0..PAGE_WORDS;
  output_count  : 0..OUTPUT_WORDS;
  page_count    : 0..COLUMNS;
  column_mask   : array [column_t] of boolean;

  -- Header actions of the source in one cycle. The next query's headers come
  -- only after this query's last header or its CLOSE.
  header_action : enum { SOURCE_IDLE, SOURCE_PASS, SOURCE_FAIL, SOURCE_MISSING, SOURCE_NEXT_QUERY };
  buffer_state  : enum { BUFFER_FREE, BUFFER_FILLING, BUFFER_ENDED };

  header : record
    valid  : boolean;
    group  : group_t;
    column : column_t;
    pass   : boolean;
  end;

  dispatch : record
    valid  : boolean;
    buffer : buffer_t;
    slot   : slot_t;
    column : column_t;
    group  : group_t;
  end;

  beat : record
    valid  : boolean;
    buffer : buffer_t;
    last   : boolean;
  end;

  answer : record
    pending : boolean;
    sent    : beat_count;
    group   : group_t;
  end;

  page_buffer : record
    state  : buffer_state;
    beats  : beat_count;
    tlast  : boolean;
    read   : boolean;
    slot   : slot_t;
    column : column_t;
    group  : group_t;
  end;

  unpacker : record
    active : boolean;
    buffer : buffer_t;
    words  : word_count;
    slot   : slot_t;
    column : column_t;
    group  : group_t;
  end;

  done : record
    valid  : boolean;
    buffer : buffer_t;
  end;

  link_word : record
    valid  : boolean;
    slot   : slot_t;
    column : column_t;
    group  : group_t;
  end;

  descriptor : record
    valid    : boolean;
    slot     : slot_t;
    group    : group_t;
    live     : column_mask;
    in_error : boolean;
  end;

  tracker : record
    desc     : boolean;
    group    : group_t;
    live     : column_mask;
    complete : column_mask;
  end;

  slot_owner : record
    used  : boolean;
    group : group_t;
    pages : page_count;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Header source and software
  source_group   : group_count;
  source_column  : column_count;
  source_any     : boolean;
  source_all     : boolean;
  source_opened  : group_count;
  source_full    : boolean;
  close_written  : boolean;

  -- Header port, FIFO and test stage
  hdr_tready     : boolean;
  port_open      : boolean;
  port_groups    : group_count;
  port_group     : group_t;
  port_seen      : column_mask;
  port_reg       : header;
  fifo_reg       : header;
  test_reg       : header;

  -- Scheduler tables
  ring           : slot_t;
  credits        : credit_t;
  busy           : array [buffer_t] of boolean;
  open           : boolean;
  open_group     : group_t;
  open_slot      : slot_t;
  seen           : column_mask;
  live           : column_mask;
  opened         : group_count;
  input_open     : boolean;
  close_pending  : boolean;

  -- Fetch, dispatch and page paths
  fetch_valid    : boolean;
  fetch_buffer   : buffer_t;
  fetch_group    : group_t;
  dispatch_pipe  : array [0..DISPATCH_STAGES-1] of dispatch;
  answers        : array [buffer_t] of answer;
  page_port      : beat;
  page_lane      : beat;

  -- Lane
  buffers        : array [buffer_t] of page_buffer;
  unpack         : unpacker;
  done_pipe      : array [0..DONE_STAGES-1] of done;
  link           : link_word;

  -- Merge
  desc_reg       : descriptor;
  trackers       : array [slot_t] of tracker;
  head           : slot_t;
  output_words   : output_count;
  free_pulse     : boolean;

  -- Checks
  owners         : array [slot_t] of slot_owner;
  closed_groups  : array [group_t] of boolean;
  sent_groups    : array [group_t] of boolean;
  parked         : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function next_slot(s : slot_t): slot_t;
begin
  if s = SLOTS - 1 then
    return 0;
  end;
  return s + 1;
end;

function all_seen(mask : column_mask): boolean;
begin
  return forall c : column_t do mask[c] end;
end;

function source_done(): boolean;
begin
  return source_group = ROW_GROUPS;
end;

function finished(): boolean;
begin
  return source_done() & !input_open & !close_pending
       & !port_reg.valid & !fifo_reg.valid & !test_reg.valid
       & credits = SLOTS & !free_pulse & !desc_reg.valid & !link.valid
       & !fetch_valid & !unpack.active & !page_port.valid & !page_lane.valid
       & forall b : buffer_t do !busy[b] & !answers[b].pending & buffers[b].state = BUFFER_FREE end
       & forall i : 0..DISPATCH_STAGES-1 do !dispatch_pipe[i].valid end
       & forall i : 0..DONE_STAGES-1 do !done_pipe[i].valid end;
end;

procedure clear_header(var h : header);
begin
  h.valid := false;
  undefine h.group;
  undefine h.column;
  undefine h.pass;
end;

procedure clear_dispatch(var d : dispatch);
begin
  d.valid := false;
  undefine d.buffer;
  undefine d.slot;
  undefine d.column;
  undefine d.group;
end;

procedure clear_beat(var b : beat);
begin
  b.valid := false;
  undefine b.buffer;
  undefine b.last;
end;

procedure clear_done(var d : done);
begin
  d.valid := false;
  undefine d.buffer;
end;

procedure clear_link(var w : link_word);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.column;
  undefine w.group;
end;

procedure clear_descriptor(var d : descriptor);
begin
  d.valid := false;
  undefine d.slot;
  undefine d.group;
  undefine d.live;
  undefine d.in_error;
end;

procedure clear_buffer(var b : page_buffer);
begin
  b.state := BUFFER_FREE;
  undefine b.beats;
  undefine b.tlast;
  undefine b.read;
  undefine b.slot;
  undefine b.column;
  undefine b.group;
end;

procedure clear_unpacker(var u : unpacker);
begin
  u.active := false;
  undefine u.buffer;
  undefine u.words;
  undefine u.slot;
  undefine u.column;
  undefine u.group;
end;

procedure clear_tracker(var t : tracker);
begin
  t.desc := false;
  undefine t.group;
  undefine t.live;
  for c : column_t do
    t.complete[c] := false;
  end;
end;

procedure clear_owner(var o : slot_owner);
begin
  o.used := false;
  undefine o.group;
  o.pages := 0;
end;

procedure clear_open_group();
begin
  open := false;
  undefine open_group;
  undefine open_slot;
  undefine seen;
  undefine live;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "query loaded"
begin
  source_group := 0;
  source_column := 0;
  source_any := false;
  source_all := true;
  source_opened := 0;
  source_full := false;
  close_written := false;

  hdr_tready := true;
  port_open := true;
  port_groups := 0;
  undefine port_group;
  undefine port_seen;
  clear_header(port_reg);
  clear_header(fifo_reg);
  clear_header(test_reg);

  ring := 0;
  credits := SLOTS;
  clear_open_group();
  opened := 0;
  input_open := true;
  close_pending := false;

  fetch_valid := false;
  undefine fetch_buffer;
  undefine fetch_group;
  for i : 0..DISPATCH_STAGES-1 do
    clear_dispatch(dispatch_pipe[i]);
  end;
  for b : buffer_t do
    busy[b] := false;
    answers[b].pending := false;
    undefine answers[b].sent;
    undefine answers[b].group;
    clear_buffer(buffers[b]);
  end;
  clear_beat(page_port);
  clear_beat(page_lane);

  clear_unpacker(unpack);
  for i : 0..DONE_STAGES-1 do
    clear_done(done_pipe[i]);
  end;
  clear_link(link);

  clear_descriptor(desc_reg);
  for s : slot_t do
    clear_tracker(trackers[s]);
    clear_owner(owners[s]);
  end;
  head := 0;
  output_words := 0;
  free_pulse := false;

  for g : group_t do
    closed_groups[g] := false;
    sent_groups[g] := false;
  end;
  parked := false;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Every register is computed from the values before the edge. The rule's
-- parameters are the inputs of this cycle: the header source's action,
-- fetch_tready, the buffer that the buffer manager answers for, a decode
-- stall, the output credit and the CLOSE command.
ruleset action : header_action; fetch_ready : boolean; answer_for : 0..BUFFERS;
        advance : boolean; drain : boolean; close : boolean do
  rule "clock"
    -- Meaningful inputs only
    (action = SOURCE_IDLE | action = SOURCE_NEXT_QUERY
      | (source_group < ROW_GROUPS & source_column < COLUMNS))
    & (action != SOURCE_NEXT_QUERY | (source_done() & (source_full | close_written)))
    & (answer_for = BUFFERS | answers[answer_for].pending)
    & (!close | (source_done() & !close_written))
    & (fetch_ready | fetch_valid)
    & (!advance | (unpack.active & unpack.words = PAGE_WORDS))
    & (!drain | trackers[head].desc)
  ==>
  var
    accepted      : header;
    next_port     : header;
    next_fifo     : header;
    next_test     : header;
    new_fetch     : boolean;
    new_buffer    : buffer_t;
    new_dispatch  : dispatch;
    new_desc      : descriptor;
    allocated     : boolean;
    slot          : slot_t;
    lane_dispatch : dispatch;
    read_buffer   : 0..BUFFERS;
    written       : 0..BUFFERS;
    new_done      : done;
    new_link      : link_word;
    released      : boolean;
    dispatch_old  : array [0..DISPATCH_STAGES-1] of dispatch;
    done_old      : array [0..DONE_STAGES-1] of done;
  begin
    clear_header(accepted);
    clear_dispatch(new_dispatch);
    clear_descriptor(new_desc);
    clear_done(new_done);
    clear_link(new_link);
    new_fetch := false;
    undefine new_buffer;
    allocated := false;
    read_buffer := BUFFERS;
    written := BUFFERS;
    released := false;

    -- Header source
    switch action
    case SOURCE_PASS, SOURCE_FAIL:
      if hdr_tready then
        accepted.valid := true;
        accepted.group := source_group;
        accepted.column := source_column;
        accepted.pass := action = SOURCE_PASS;
        source_column := source_column + 1;
        source_any := true;
      end;
    case SOURCE_MISSING:
      source_column := source_column + 1;
      source_all := false;
    case SOURCE_NEXT_QUERY:
      assert !hdr_tready "next query's header accepted by this query";
    else
    end;
    if source_group < ROW_GROUPS & source_column = COLUMNS then
      if source_any then
        source_opened := source_opened + 1;
      end;
      source_full := source_any & source_all & source_opened = ROW_GROUPS;
      source_any := false;
      source_all := true;
      source_group := source_group + 1;
      if source_group < ROW_GROUPS then
        source_column := 0;
      end;
    end;

    -- Allocation stage
    if test_reg.valid then
      alias h : test_reg do
        assert input_open "header reached the scheduler after its input closed";
        if !open | open_group != h.group then
          assert !open | open_group < h.group "row group order";
          allocated := credits > 0;
        else
          allocated := true;
        end;
        if allocated & h.pass then
          allocated := exists b : buffer_t do !busy[b] end
                     & (!fetch_valid | fetch_ready);
        end;

        if allocated then
          -- Open a new row group
          if !open | open_group != h.group then
            if open then
              new_desc.valid := true;
              new_desc.slot := open_slot;
              new_desc.group := open_group;
              new_desc.live := live;
              new_desc.in_error := !all_seen(seen);
              closed_groups[open_group] := true;
            end;
            slot := ring;
            assert !owners[slot].used "slot given to a new row group while its old one is pending";
            assert !trackers[slot].desc "slot given to a new row group before its tracker cleared";
            open := true;
            open_group := h.group;
            open_slot := slot;
            for c : column_t do
              seen[c] := false;
              live[c] := false;
            end;
            ring := next_slot(slot);
            credits := credits - 1;
            opened := opened + 1;
            owners[slot].used := true;
            owners[slot].group := h.group;
          end;
          seen[h.column] := true;

          -- Buffer select, fetch and dispatch in the same cycle
          if h.pass then
            for b : buffer_t do
              if !busy[b] & isundefined(new_buffer) then
                new_buffer := b;
              end;
            end;
            busy[new_buffer] := true;
            live[h.column] := true;
            owners[open_slot].pages := owners[open_slot].pages + 1;
            new_fetch := true;
            new_dispatch.valid := true;
            new_dispatch.buffer := new_buffer;
            new_dispatch.slot := open_slot;
            new_dispatch.column := h.column;
            new_dispatch.group := h.group;
          end;

          -- Last row group complete
          if opened = ROW_GROUPS & all_seen(seen) then
            assert !new_desc.valid "two descriptors in one cycle";
            new_desc.valid := true;
            new_desc.slot := open_slot;
            new_desc.group := open_group;
            new_desc.live := live;
            new_desc.in_error := false;
            closed_groups[open_group] := true;
            clear_open_group();
            input_open := false;
          end;
        end;
      end;
    elsif close_pending & !port_reg.valid & !fifo_reg.valid then
      -- CLOSE once every accepted header has been processed
      if open then
        new_desc.valid := true;
        new_desc.slot := open_slot;
        new_desc.group := open_group;
        new_desc.live := live;
        new_desc.in_error := true;
        closed_groups[open_group] := true;
        clear_open_group();
      end;
      input_open := false;
      close_pending := false;
    end;

    -- Header pipeline with a bypass around the empty FIFO
    next_test := test_reg;
    next_fifo := fifo_reg;
    next_port := port_reg;
    if allocated then
      clear_header(next_test);
    end;
    if !next_test.valid then
      if fifo_reg.valid then
        next_test := fifo_reg;
        clear_header(next_fifo);
      elsif port_reg.valid then
        next_test := port_reg;
        clear_header(next_port);
      end;
    end;
    if !next_fifo.valid & next_port.valid then
      next_fifo := next_port;
      clear_header(next_port);
    end;
    if accepted.valid then
      assert !next_port.valid "header port overrun";
      next_port := accepted;
    end;

    -- Input closing at the port
    if close then
      close_written := true;
      close_pending := true;
      port_open := false;
    end;
    if accepted.valid & PORT_CLOSES_INPUT then
      if port_groups = 0 | port_group != accepted.group then
        port_groups := port_groups + 1;
        port_group := accepted.group;
        for c : column_t do
          port_seen[c] := false;
        end;
      end;
      port_seen[accepted.column] := true;
      if port_groups = ROW_GROUPS & all_seen(port_seen) then
        port_open := false;
      end;
    end;
    if !PORT_CLOSES_INPUT & !input_open then
      port_open := false;
    end;
    hdr_tready := port_open & !(next_port.valid & next_fifo.valid);
    port_reg := next_port;
    fifo_reg := next_fifo;
    test_reg := next_test;

    -- Output at the head slot, freed after its last word is read
    if free_pulse then
      credits := credits + 1;
    end;
    free_pulse := false;
    alias t : trackers[head] do
      if drain & forall c : column_t do !t.live[c] | t.complete[c] end then
        output_words := output_words + 1;
        if output_words = OUTPUT_WORDS | !exists c : column_t do t.live[c] end then
          assert owners[head].used & owners[head].group = t.group "descriptor in a slot of another row group";
          assert owners[head].pages = 0 "slot freed with a page write pending";
          assert closed_groups[t.group] & !sent_groups[t.group] "row group output twice or before it closed";
          for g : group_t do
            if g > t.group then
              assert !sent_groups[g] "output out of row-group order";
            end;
          end;
          sent_groups[t.group] := true;
          clear_tracker(t);
          clear_owner(owners[head]);
          head := next_slot(head);
          output_words := 0;
          free_pulse := true;
        end;
      end;
    end;
    -- Merge writes
    if link.valid then
      alias o : owners[link.slot] do
        assert o.used & o.group = link.group "half-word written to a slot of another row group";
        trackers[link.slot].complete[link.column] := true;
        o.pages := o.pages - 1;
      end;
    end;

    -- Descriptor
    if desc_reg.valid then
      alias t : trackers[desc_reg.slot] do
        assert !t.desc "descriptor for a slot that still holds one";
        t.desc := true;
        t.group := desc_reg.group;
        t.live := desc_reg.live;
      end;
    end;
    desc_reg := new_desc;

    -- Unpacker, one page at a time, lowest ended buffer first
    if unpack.active & unpack.words = PAGE_WORDS & advance & !link.valid then
      new_link.valid := true;
      if COPY_AT_FIRST_READ then
        new_link.slot := unpack.slot;
        new_link.column := unpack.column;
      else
        new_link.slot := buffers[unpack.buffer].slot;
        new_link.column := buffers[unpack.buffer].column;
      end;
      new_link.group := unpack.group;
      clear_unpacker(unpack);
    elsif unpack.active & unpack.words < PAGE_WORDS then
      read_buffer := unpack.buffer;
      unpack.words := unpack.words + 1;
      if unpack.words = PAGE_WORDS then
        buffers[unpack.buffer].read := true;
      end;
    elsif !unpack.active then
      for b : buffer_t do
        if !unpack.active & buffers[b].state = BUFFER_ENDED & !buffers[b].read then
          read_buffer := b;
          unpack.active := true;
          unpack.buffer := b;
          unpack.words := 1;
          unpack.slot := buffers[b].slot;
          unpack.column := buffers[b].column;
          unpack.group := buffers[b].group;
        end;
      end;
    end;

    -- Page-done after the last word is read and tlast is accepted
    for b : buffer_t do
      if !released & buffers[b].state = BUFFER_ENDED & buffers[b].read & buffers[b].tlast then
        released := true;
        new_done.valid := true;
        new_done.buffer := b;
        clear_buffer(buffers[b]);
      end;
    end;

    link := new_link;

    -- Done path to the scheduler
    if done_pipe[DONE_STAGES - 1].valid then
      assert busy[done_pipe[DONE_STAGES - 1].buffer] "page-done for a buffer that is not busy";
      busy[done_pipe[DONE_STAGES - 1].buffer] := false;
    end;
    done_old := done_pipe;
    for i : 0..DONE_STAGES-1 do
      if i > 0 then
        done_pipe[i] := done_old[i - 1];
      end;
    end;
    done_pipe[0] := new_done;

    -- Page path registers
    if page_lane.valid then
      written := page_lane.buffer;
    end;
    assert read_buffer = BUFFERS | read_buffer != written "page buffer read and written in one cycle";
    if page_lane.valid then
      alias b : buffers[page_lane.buffer] do
        assert b.state = BUFFER_FILLING "page beat before its dispatch reached the lane";
        b.beats := b.beats + 1;
        if page_lane.last then
          assert b.beats = PAGE_BEATS "page length";
          b.tlast := true;
          b.state := BUFFER_ENDED;
        end;
      end;
    end;
    page_lane := page_port;
    clear_beat(page_port);
    if answer_for != BUFFERS then
      alias a : answers[answer_for] do
        a.sent := a.sent + 1;
        page_port.valid := true;
        page_port.buffer := answer_for;
        page_port.last := a.sent = PAGE_BEATS;
        if page_port.last then
          a.pending := false;
          undefine a.sent;
          undefine a.group;
        end;
      end;
    end;

    -- Dispatch path
    lane_dispatch := dispatch_pipe[DISPATCH_STAGES - 1];
    dispatch_old := dispatch_pipe;
    for i : 0..DISPATCH_STAGES-1 do
      if i > 0 then
        dispatch_pipe[i] := dispatch_old[i - 1];
      end;
    end;
    dispatch_pipe[0] := new_dispatch;
    if lane_dispatch.valid then
      alias b : buffers[lane_dispatch.buffer] do
        assert b.state = BUFFER_FREE "buffer re-dispatched before its page was released";
        b.state := BUFFER_FILLING;
        b.beats := 0;
        b.tlast := false;
        b.read := false;
        b.slot := lane_dispatch.slot;
        b.column := lane_dispatch.column;
        b.group := lane_dispatch.group;
      end;
    end;

    -- Fetch request and buffer manager
    if fetch_valid & fetch_ready then
      assert !answers[fetch_buffer].pending "tag reissued while its answer is pending";
      answers[fetch_buffer].pending := true;
      answers[fetch_buffer].sent := 0;
      answers[fetch_buffer].group := fetch_group;
      fetch_valid := false;
      undefine fetch_buffer;
      undefine fetch_group;
    end;
    if new_fetch then
      fetch_valid := true;
      fetch_buffer := new_buffer;
      fetch_group := new_dispatch.group;
    end;

  end;
end;

-- Toggle a spare bit once the query has ended, so that the end state is not
-- taken for a deadlock. Every other state without progress is one.
rule "query ended"
  finished()
==>
begin
  parked := !parked;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "busy flag covers every buffer in use"
  forall b : buffer_t do
    buffers[b].state != BUFFER_FREE -> busy[b]
  end;

invariant "closed row groups leave exactly once"
  finished() -> forall g : group_t do closed_groups[g] = sent_groups[g] end;
