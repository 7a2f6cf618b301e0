// ============================================================================
// scan_scheduler.sv    Zone-map test, row groups, slots, buffers, fetches
// ============================================================================

module scan_scheduler
  import zone_scan_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // Query configuration and control
  input  logic [COLUMNS-1:0]   column_enable,
  input  logic [15:0]          range_enable,
  input  logic [15:0]          row_groups,
  input  logic [511:0]         range_low,
  input  logic [511:0]         range_high,
  input  logic                 query_clear,
  input  logic                 input_open,
  input  logic                 close_command,
  input  logic                 fetch_enable,
  output logic                 input_closed,

  // Header FIFO
  output logic                 admit,
  input  logic                 header_ready,
  input  logic                 port_valid,
  input  logic [15:0]          port_row_group,
  input  logic [1:0]           port_column,
  input  logic                 head_valid,
  input  logic [127:0]         head_data,
  input  logic [1:0]           head_next_column,
  output logic                 head_pop,
  input  logic                 fifo_empty,

  // Fetch port
  output logic                 fetch_tvalid,
  input  logic                 fetch_tready,
  output logic [63:0]          fetch_tdata,

  // Dispatch to the lanes and page-done back
  output logic [LANES-1:0]     dispatch_valid,
  output logic                 dispatch_buffer,
  output logic [4:0]           dispatch_width,
  output logic [1:0]           dispatch_column,
  output logic [4:0]           dispatch_slot,
  input  logic [LANES-1:0]     done_valid,
  input  logic [LANES-1:0]     done_buffer,

  // Row group descriptors and slot credits
  output logic                 desc_valid,
  output logic [4:0]           desc_slot,
  output logic [15:0]          desc_row_group,
  output logic [COLUMNS-1:0]   desc_live,
  output logic                 desc_error,
  input  logic                 slot_free,

  // Query counters and flags
  output logic [15:0]          pages_fetched,
  output logic [15:0]          pages_dropped,
  output logic [15:0]          headers_rejected,
  output logic                 header_error,

  output logic                 buffer_wait
);

  localparam int TAGS       = LANES * BUFFERS_PER_LANE;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int SKID       = 2;
  localparam int FETCH_BITS = 3 + 6 + 40;

  // ==========================================================================
  // Header outcome rules
  // ==========================================================================

  typedef struct packed {
    logic reject;
    logic beyond;
    logic new_group;
    logic join_group;
  } outcome_t;

  function automatic outcome_t header_outcome(
    input logic [15:0]        row_group,
    input logic [1:0]         column,
    input logic               any,
    input logic [15:0]        last,
    input logic [COLUMNS-1:0] columns_seen,
    input logic               groups_all_opened,
    input logic [COLUMNS-1:0] columns_enabled
  );
    outcome_t             outcome;
    logic [COLUMNS-1:0]   bit_of_column;
    logic                 enabled;
    logic                 newer;
    logic                 same;
    bit_of_column        = COLUMNS'(1) << column;
    enabled              = |(columns_enabled & bit_of_column);
    newer                = ~any | (row_group > last);
    same                 = any & (row_group == last);
    outcome.reject       = ~enabled | (~newer & ~(same & ~|(columns_seen & bit_of_column)));
    outcome.beyond       = enabled & newer & groups_all_opened;
    outcome.new_group    = enabled & newer & ~outcome.beyond;
    outcome.join_group   = ~outcome.reject & ~newer;
    return outcome;
  endfunction

  // ==========================================================================
  // Header stage
  // ==========================================================================

  logic                s2_valid;
  logic                s2_retest;
  logic                s2_pass;
  logic [31:0]         s2_min;
  logic [31:0]         s2_max;
  logic [39:0]         s2_address;
  logic [4:0]          s2_width;
  logic [1:0]          s2_column;
  logic [15:0]         s2_row_group;
  logic                consume;

  // ==========================================================================
  // Zone-map test
  // ==========================================================================

  // A header held over from the previous query is tested again with the new
  // configuration before it is used, so the comparators also take the stage's
  // own copy of the header.
  logic [31:0]         test_min;
  logic [31:0]         test_max;
  logic [1:0]          test_column;
  logic [RANGES-1:0]   range_hit;
  logic                test_pass;

  // Each byte of the operands has its own copy of s2_retest, so the select
  // needs no buffer tree in front of the comparators
  logic [7:0] retest_select;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retest_select <= '0;
    end else begin
      retest_select <= {8{query_clear & s2_valid}};
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_operand
    assign test_min[8*part +: 8] = retest_select[part]     ? s2_min[8*part +: 8]
                                                           : head_data[HDR_MIN_LSB + 8*part +: 8];
    assign test_max[8*part +: 8] = retest_select[4 + part] ? s2_max[8*part +: 8]
                                                           : head_data[HDR_MAX_LSB + 8*part +: 8];
  end

  assign test_column = s2_retest ? s2_column : head_data[HDR_COLUMN_LSB +: 2];

  // Unsigned a <= b as a balanced tree over the bits, most significant half
  // first. A plain operator was mapped as a ripple chain of about 20 levels.
  function automatic logic at_most(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      less[bit_index]  = ~a[bit_index] & b[bit_index];
      equal[bit_index] = ~(a[bit_index] ^ b[bit_index]);
    end
    for (int span = 1; span < 32; span = 2 * span) begin
      for (int low_bit = 0; low_bit < 32; low_bit += 2 * span) begin
        less[low_bit]  = less[low_bit + span] | (equal[low_bit + span] & less[low_bit]);
        equal[low_bit] = equal[low_bit + span] & equal[low_bit];
      end
    end
    return less[0] | equal[0];
  endfunction

  // The column that selects the limits is registered one-hot, one copy for
  // each limit word, so the selects need no decode and little buffering. It
  // follows the next head, or the stage's own header for a retest.
  logic [COLUMNS-1:0] column_select [2*RANGES];
  logic [1:0]         select_column;

  assign select_column = (query_clear && s2_valid) ? s2_column : head_next_column;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2 * RANGES; copy++) begin
      column_select[copy] <= COLUMNS'(1) << select_column;
    end
  end

  column_select_check : assert property (@(posedge clk) disable iff (core_reset)
    (head_pop || s2_retest) |-> column_select[0] == (COLUMNS'(1) << test_column));

  always_comb begin
    for (int range = 0; range < RANGES; range++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic        enabled;
      low     = '0;
      high    = '0;
      enabled = 1'b0;
      for (int column = 0; column < COLUMNS; column++) begin
        low     = low  | ({32{column_select[2*range][column]}}   & range_low[32*(4*column + range) +: 32]);
        high    = high | ({32{column_select[2*range+1][column]}} & range_high[32*(4*column + range) +: 32]);
        enabled = enabled | (column_select[2*range][column] & range_enable[4*column + range]);
      end
      range_hit[range] = enabled & at_most(low, test_max) & at_most(test_min, high);
    end
  end

  assign test_pass = |range_hit;

  // ==========================================================================
  // Stage load
  // ==========================================================================

  logic processing;

  assign processing = input_open & ~input_closed;
  assign head_pop   = head_valid & processing & ~s2_retest & (~s2_valid | consume);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid  <= 1'b0;
      s2_retest <= 1'b0;
    end else begin
      if (head_pop) begin
        s2_valid <= 1'b1;
      end else if (consume) begin
        s2_valid <= 1'b0;
      end
      if (query_clear) begin
        s2_retest <= s2_valid;
      end else begin
        s2_retest <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop || s2_retest) begin
      s2_pass <= test_pass;
    end
    if (head_pop) begin
      s2_min       <= head_data[HDR_MIN_LSB +: 32];
      s2_max       <= head_data[HDR_MAX_LSB +: 32];
      s2_address   <= head_data[HDR_ADDRESS_LSB +: 40];
      s2_width     <= head_data[HDR_WIDTH_LSB +: 5];
      s2_column    <= head_data[HDR_COLUMN_LSB +: 2];
      s2_row_group <= head_data[HDR_ROW_GROUP_LSB +: 16];
    end
  end

  // ==========================================================================
  // Row group state
  // ==========================================================================

  logic                group_any;
  logic                group_open;
  logic [15:0]         last_row_group;
  logic [COLUMNS-1:0]  seen;
  logic [COLUMNS-1:0]  live;
  logic [15:0]         opened;
  logic [SLOT_BITS-1:0] group_slot;
  logic [SLOT_BITS-1:0] ring;
  logic [SLOT_BITS:0]  credits;
  logic [TAGS-1:0]     busy;
  logic                at_limit;
  logic                one_short;

  // ==========================================================================
  // Header outcome
  // ==========================================================================

  logic                active;
  logic [COLUMNS-1:0]  column_bit;
  outcome_t            outcome;
  logic                reject;
  logic                beyond;
  logic                new_group;
  logic                join_group;
  logic                wants_buffer;
  logic                credit_ok;
  logic                free_any;
  logic [2:0]          free_index;
  logic                fetch_room;
  logic [1:0]          skid_count;

  assign active     = s2_valid & processing & ~s2_retest;
  assign column_bit = COLUMNS'(1) << s2_column;
  assign outcome    = header_outcome(s2_row_group, s2_column, group_any, last_row_group, seen, at_limit,
                                     column_enable);
  assign reject     = outcome.reject;
  assign beyond     = outcome.beyond;
  assign new_group  = outcome.new_group;
  assign join_group = outcome.join_group;

  assign wants_buffer = (new_group | join_group) & s2_pass;
  assign credit_ok    = (credits != '0);

  always_comb begin
    free_index = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (!busy[tag]) begin
        free_index = 3'(tag);
      end
    end
  end

  assign free_any   = ~&busy;
  assign fetch_room = (skid_count != 2'(SKID)) & fetch_enable;

  assign consume = active
                 & (reject
                    | ((new_group | join_group)
                       & (~new_group | credit_ok)
                       & (~wants_buffer | (free_any & fetch_room))));

  assign buffer_wait = active & wants_buffer & (~new_group | credit_ok) & ~free_any & fetch_enable;

  // ==========================================================================
  // Closing rules
  // ==========================================================================

  logic                take;
  logic                take_slot;
  logic [COLUMNS-1:0]  seen_next;
  logic [COLUMNS-1:0]  live_next;
  logic [15:0]         opened_next;
  logic                complete;
  logic                close_drained;
  logic                close_stale;
  logic                close_input;

  assign take      = consume & wants_buffer;
  assign take_slot = consume & new_group;

  assign seen_next   = new_group ? column_bit : (seen | column_bit);
  assign live_next   = (new_group ? '0 : live) | (s2_pass ? column_bit : '0);
  assign opened_next = opened + 16'd1;

  // Every row group closes as soon as each enabled column has its header.
  // Closing early is invisible at the ports: a later header of the same row
  // group is a repeat and is rejected either way.
  assign complete = consume & (new_group | join_group) & (seen_next == column_enable);

  // CLOSE waits until hdr_tready is low and every accepted header is through
  assign close_drained = close_command & processing & ~header_ready & fifo_empty & ~s2_valid;

  // An open row group is closed with its missing columns by a newer header,
  // by one that would open a row group too many, or by CLOSE
  assign close_stale = group_open & (take_slot | (active & beyond) | close_drained);

  assign close_input = (complete & (new_group ? one_short : at_limit))
                     | (active & beyond)
                     | close_drained;

  // ==========================================================================
  // State update
  // ==========================================================================

  logic [TAGS-1:0] done_mask;
  logic [TAGS-1:0] take_mask;

  always_comb begin
    done_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      done_mask[2*lane + int'(done_buffer[lane])] = done_valid[lane];
    end
  end

  assign take_mask = take ? (TAGS'(1) << free_index) : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring    <= '0;
      credits <= (SLOT_BITS+1)'(SLOTS);
      busy    <= '0;
    end else begin
      if (take_slot) begin
        ring <= ring + 1'b1;
      end
      credits <= credits + {{SLOT_BITS{1'b0}}, slot_free} - {{SLOT_BITS{1'b0}}, take_slot};
      busy    <= (busy | take_mask) & ~done_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || query_clear) begin
      group_any    <= 1'b0;
      group_open   <= 1'b0;
      seen         <= '0;
      live         <= '0;
      opened       <= '0;
      input_closed <= 1'b0;
    end else begin
      if (consume && (new_group || join_group)) begin
        seen       <= seen_next;
        live       <= live_next;
        group_any  <= 1'b1;
        group_open <= ~complete;
      end
      if (take_slot) begin
        opened <= opened_next;
      end
      if (close_stale && !take_slot) begin
        group_open <= 1'b0;
      end
      if (close_input) begin
        input_closed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_slot) begin
      last_row_group <= s2_row_group;
      group_slot     <= ring;
    end
  end

  // ==========================================================================
  // Row group limit flags
  // ==========================================================================

  // at_limit holds opened == row_groups and one_short holds opened + 1 ==
  // row_groups, so that the closing rules do not wait for a 16-bit compare.
  // Both are rebuilt from opened every cycle and are right two cycles after a
  // clear or a shadow load, long before the broadcast ends and the input opens.
  logic [15:0] row_groups_less_one;
  logic [15:0] row_groups_less_two;

  always_ff @(posedge clk) begin
    row_groups_less_one <= row_groups - 16'd1;
    row_groups_less_two <= row_groups - 16'd2;
    if (take_slot) begin
      at_limit  <= (opened == row_groups_less_one);
      one_short <= (opened == row_groups_less_two);
    end else begin
      at_limit  <= (opened == row_groups);
      one_short <= (opened == row_groups_less_one);
    end
  end

  limit_flags : assert property (@(posedge clk) disable iff (core_reset)
    active |-> (at_limit == (opened == row_groups)) && (one_short == (opened_next == row_groups)));

  // ==========================================================================
  // Input closing at the port
  // ==========================================================================

  // The port follows the row groups of the accepted headers with the same
  // rules, so that hdr_tready falls right after the header that completes the
  // last row group and no header of the next query is taken. hdr_tready is a
  // register, so while the next header could be that one it is offered only
  // every other cycle.
  logic                port_any;
  logic [15:0]         port_last;
  logic [COLUMNS-1:0]  port_seen;
  logic [15:0]         port_opened;
  logic                port_closed;
  outcome_t            port_outcome;
  logic [COLUMNS-1:0]  port_bit;
  logic                port_take;
  logic                port_complete;
  logic [15:0]         port_opened_next;
  logic                port_closing;
  logic                single_column;
  logic                port_danger;

  assign port_outcome     = header_outcome(port_row_group, port_column, port_any, port_last, port_seen,
                                           port_at_limit, column_enable);
  assign port_bit         = COLUMNS'(1) << port_column;
  assign port_take        = port_valid & (port_outcome.new_group | port_outcome.join_group);
  assign port_opened_next = port_opened + {15'd0, port_valid & port_outcome.new_group};
  assign port_complete    = port_take & (((port_outcome.new_group ? '0 : port_seen) | port_bit) == column_enable);
  // The compares with row_groups are made for each possible count and
  // selected late by the header's outcome
  logic port_new;
  logic port_at_limit;
  logic port_one_short;
  logic port_two_short;
  logic port_last_group;
  logic port_last_but_one;

  assign port_new          = port_valid & port_outcome.new_group;
  assign port_at_limit     = (port_opened == row_groups);
  assign port_one_short    = (port_opened + 16'd1 == row_groups);
  assign port_two_short    = (port_opened + 16'd2 == row_groups);
  assign port_last_group   = port_new ? port_one_short : port_at_limit;
  assign port_last_but_one = port_new ? port_two_short : port_one_short;

  assign port_closing     = (port_complete & port_last_group)
                          | (port_valid & port_outcome.beyond);

  assign single_column = (column_enable != '0) & ((column_enable & (column_enable - 1'b1)) == '0);
  assign port_danger   = port_last_group | (single_column & port_last_but_one);

  // A header held over from the previous query is counted again in the cycle
  // in which the scheduler retests it, once the new configuration is loaded.
  // It is the query's first header, so only its column can reject it, and no
  // header is transferred then, because the input opens after the broadcast.
  logic [COLUMNS-1:0] replay_bit;
  logic               replay_enabled;

  assign replay_bit     = COLUMNS'(1) << s2_column;
  assign replay_enabled = |(column_enable & replay_bit);

  always_ff @(posedge clk) begin
    if (core_reset || query_clear) begin
      port_any    <= 1'b0;
      port_seen   <= '0;
      port_opened <= '0;
      port_closed <= 1'b0;
    end else if (s2_retest) begin
      port_any    <= replay_enabled;
      port_seen   <= replay_enabled ? replay_bit : '0;
      port_opened <= {15'd0, replay_enabled};
      port_closed <= replay_enabled & (replay_bit == column_enable) & port_one_short;
    end else begin
      if (port_take) begin
        port_any    <= 1'b1;
        port_seen   <= (port_outcome.new_group ? '0 : port_seen) | port_bit;
        port_opened <= port_opened_next;
      end
      if (port_closing) begin
        port_closed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_retest) begin
      port_last <= s2_row_group;
    end else if (port_take && port_outcome.new_group) begin
      port_last <= port_row_group;
    end
  end

  assign admit = processing & ~close_command & ~port_closed & ~port_closing & ~(port_danger & header_ready);

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= close_stale | complete;
    end
  end

  // A header that closes an open row group never completes its own at once,
  // because a row group stays open only with two or more enabled columns. One
  // descriptor per cycle is therefore enough.
  always_ff @(posedge clk) begin
    if (close_stale) begin
      desc_slot      <= group_slot;
      desc_row_group <= last_row_group;
      desc_live      <= live;
      desc_error     <= 1'b1;
    end else if (complete) begin
      desc_slot      <= new_group ? ring : group_slot;
      desc_row_group <= s2_row_group;
      desc_live      <= live_next;
      desc_error     <= 1'b0;
    end
  end

  // ==========================================================================
  // Fetch port
  // ==========================================================================

  // fetch_tready only steers the port register, the skid pointers and the
  // dispatch, so the scheduler's decision never waits for the pin. Each entry
  // also carries the page's dispatch, which leaves for the lane as the fetch
  // is presented: a tag's beats are taken from its fetch's presentation on,
  // not while the fetch still waits in the skid buffer.
  localparam int ENTRY_BITS = FETCH_BITS + 5 + 2 + 5;

  logic [ENTRY_BITS-1:0] fetch_entry;
  logic [ENTRY_BITS-1:0] skid_data [SKID];
  logic                  skid_head;
  logic                  skid_tail;
  logic                  output_free;
  logic                  skid_push;
  logic                  skid_pop;
  logic [ENTRY_BITS-1:0] fetch_word;
  logic [5:0]            page_width;
  logic [4:0]            page_slot;

  assign page_width  = {1'b0, s2_width} + 6'd1;
  assign page_slot   = new_group ? ring : group_slot;
  assign fetch_entry = {s2_width, s2_column, page_slot, free_index, page_width, s2_address};

  assign output_free = ~fetch_tvalid | fetch_tready;
  assign skid_pop    = output_free & (skid_count != '0);
  assign skid_push   = take & ~(output_free & (skid_count == '0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_tvalid <= 1'b0;
      skid_head    <= 1'b0;
      skid_tail    <= 1'b0;
      skid_count   <= '0;
    end else begin
      if (output_free) begin
        fetch_tvalid <= (skid_count != '0) | take;
      end
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // A taken request is always written at the skid tail. The entry is free
  // whenever take is high, and it counts only if skid_push moves the tail.
  always_ff @(posedge clk) begin
    if (take) begin
      skid_data[skid_tail] <= fetch_entry;
    end
  end

  // The port register sits behind a clock gate, so fetch_tready drives one
  // gate enable and the skid pointers instead of 61 load enables.
  logic skid_any;
  logic fetch_load;
  logic fetch_clk;

  assign skid_any   = (skid_count != '0);
  assign fetch_load = output_free & (skid_any | take);

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  logic [ENTRY_BITS-1:0] next_word;

  assign next_word = skid_any ? skid_data[skid_head] : fetch_entry;

  always_ff @(posedge fetch_clk) begin
    fetch_word <= next_word;
  end

  // The beat count is twice the width, so its low bit is a constant 0
  assign fetch_tdata = {{(64-FETCH_BITS-1){1'b0}}, fetch_word[FETCH_BITS-1:40], 1'b0, fetch_word[39:0]};

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dispatch_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        dispatch_valid[lane] <= fetch_load & (next_word[FETCH_BITS-2 +: 2] == 2'(lane));
      end
    end
  end

  assign dispatch_buffer = fetch_word[FETCH_BITS-3];
  assign dispatch_slot   = fetch_word[FETCH_BITS +: 5];
  assign dispatch_column = fetch_word[FETCH_BITS+5 +: 2];
  assign dispatch_width  = fetch_word[FETCH_BITS+7 +: 5];

  // ==========================================================================
  // Counters and flags
  // ==========================================================================

  // Transfers are counted a cycle later, to keep fetch_tready off the counter
  logic fetch_transfer;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_transfer <= 1'b0;
    end else begin
      fetch_transfer <= fetch_tvalid & fetch_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || query_clear) begin
      pages_fetched    <= '0;
      pages_dropped    <= '0;
      headers_rejected <= '0;
      header_error     <= 1'b0;
    end else begin
      if (fetch_transfer) begin
        pages_fetched <= pages_fetched + 16'd1;
      end
      if (consume && (new_group || join_group) && !s2_pass) begin
        pages_dropped <= pages_dropped + 16'd1;
      end
      if (consume && reject) begin
        headers_rejected <= headers_rejected + 16'd1;
        header_error     <= 1'b1;
      end
    end
  end

endmodule
