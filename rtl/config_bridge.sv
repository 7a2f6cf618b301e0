// ============================================================================
// config_bridge.sv    Start handshake, configuration copy and broadcast
// ============================================================================

module config_bridge
  import zone_scan_pkg::*;
(
  // Fabric side
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 start,
  input  logic                 close,
  output logic                 busy,
  input  logic [COLUMNS-1:0]   column_enable,
  input  logic [15:0]          combine_table,
  input  logic [15:0]          range_enable,
  input  logic [15:0]          row_groups,
  input  logic [511:0]         range_low,
  input  logic [511:0]         range_high,
  output logic                 status_header_error,
  output logic                 status_page_error,
  output logic                 status_stale_data,
  output logic [15:0]          status_pages_fetched,
  output logic [15:0]          status_pages_dropped,
  output logic [15:0]          status_row_groups_sent,
  output logic [15:0]          status_headers_rejected,
  output logic [15:0]          status_stale_beats,

  // Core side
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 core_reset_early,
  input  logic                 scan_en,
  input  logic                 quiet_done,
  output logic                 query_clear,
  output logic                 input_open,
  output logic                 close_command,
  input  logic                 input_closed,
  input  logic                 descriptor_sent,
  input  logic                 row_group_sent,
  input  logic [LANES:0]       stale_beat,
  input  logic [LANES-1:0]     page_error,
  input  logic                 header_error,
  input  logic [15:0]          pages_fetched,
  input  logic [15:0]          pages_dropped,
  input  logic [15:0]          headers_rejected,

  // Shadow configuration for the scheduler
  output logic [COLUMNS-1:0]   shadow_column_enable,
  output logic [15:0]          shadow_range_enable,
  output logic [15:0]          shadow_row_groups,
  output logic [511:0]         shadow_range_low,
  output logic [511:0]         shadow_range_high,

  // Configuration bus
  output logic                 cfg_valid,
  output logic [5:0]           cfg_addr,
  output logic [31:0]          cfg_data
);

  localparam int CFG_WORDS = CFG_TABLE + 1;

  // ==========================================================================
  // Fabric side: request, close and status copies
  // ==========================================================================

  logic req;
  logic ack_sync;
  logic taken_sync;
  logic close_req;
  logic ack;
  logic taken;

  synchronizer u_ack_sync (
    .clk      (hclk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  synchronizer u_taken_sync (
    .clk      (hclk),
    .data_in  (taken),
    .data_out (taken_sync)
  );

  // A request that the core has taken keeps BUSY high after a fabric reset
  // has cleared req
  assign busy = req | ack_sync | taken_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req       <= 1'b0;
      close_req <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
      if (close) begin
        close_req <= 1'b1;
      end else if (!busy) begin
        close_req <= 1'b0;
      end
    end
  end

  // The core's counters and flags are sampled on every hclk edge, and a copy
  // takes a field only while BUSY is 0 and two successive samples of it agree.
  // A field that changes near an edge (a core reset clears them all at once,
  // and stale beats count between queries) is therefore never copied half
  // changed. STALE_BEATS is sampled in Gray code and decoded after the samples.
  logic        page_error_flag;
  logic        stale_data_flag;
  logic [15:0] row_groups_sent_count;
  logic [15:0] stale_beats_gray;

  logic [2:0]  status_sample_flags;
  logic [15:0] status_sample_fetched;
  logic [15:0] status_sample_dropped;
  logic [15:0] status_sample_sent;
  logic [15:0] status_sample_rejected;
  logic [15:0] status_sample_stale;
  logic [2:0]  status_last_flags;
  logic [15:0] status_last_fetched;
  logic [15:0] status_last_dropped;
  logic [15:0] status_last_sent;
  logic [15:0] status_last_rejected;
  logic [15:0] status_last_stale;

  always_ff @(posedge hclk) begin
    status_sample_flags    <= {header_error, page_error_flag, stale_data_flag};
    status_sample_fetched  <= pages_fetched;
    status_sample_dropped  <= pages_dropped;
    status_sample_sent     <= row_groups_sent_count;
    status_sample_rejected <= headers_rejected;
    status_sample_stale    <= stale_beats_gray;
    status_last_flags      <= status_sample_flags;
    status_last_fetched    <= status_sample_fetched;
    status_last_dropped    <= status_sample_dropped;
    status_last_sent       <= status_sample_sent;
    status_last_rejected   <= status_sample_rejected;
    status_last_stale      <= status_sample_stale;
  end

  // A start clears the copies for the new query
  always_ff @(posedge hclk) begin
    if (!hresetn || start) begin
      status_header_error     <= 1'b0;
      status_page_error       <= 1'b0;
      status_stale_data       <= 1'b0;
      status_pages_fetched    <= '0;
      status_pages_dropped    <= '0;
      status_row_groups_sent  <= '0;
      status_headers_rejected <= '0;
      status_stale_beats      <= '0;
    end else if (!busy) begin
      if (status_sample_flags[2] == status_last_flags[2]) begin
        status_header_error <= status_last_flags[2];
      end
      if (status_sample_flags[1] == status_last_flags[1]) begin
        status_page_error <= status_last_flags[1];
      end
      if (status_sample_flags[0] == status_last_flags[0]) begin
        status_stale_data <= status_last_flags[0];
      end
      if (status_sample_fetched == status_last_fetched) begin
        status_pages_fetched <= status_last_fetched;
      end
      if (status_sample_dropped == status_last_dropped) begin
        status_pages_dropped <= status_last_dropped;
      end
      if (status_sample_sent == status_last_sent) begin
        status_row_groups_sent <= status_last_sent;
      end
      if (status_sample_rejected == status_last_rejected) begin
        status_headers_rejected <= status_last_rejected;
      end
      if (status_sample_stale == status_last_stale) begin
        status_stale_beats <= gray_to_binary(status_last_stale);
      end
    end
  end

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Core side: handshake and query phase
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOADING,
    PHASE_RUNNING
  } phase_t;

  phase_t      phase;
  logic        req_sync;
  logic        close_sync;
  logic        load;
  logic        broadcast_done;
  logic        query_ended;
  logic [5:0]  word_index;
  logic [15:0] outstanding;

  synchronizer u_req_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  synchronizer u_close_sync (
    .clk      (clk),
    .data_in  (close_req),
    .data_out (close_sync)
  );

  // A request is taken as soon as it crosses, in the quiet time too, and held
  // until its query has been loaded, so a fabric reset that clears req cannot
  // lose it. It is loaded once the quiet time has passed. req falls only on
  // the acknowledge of the load, so after a core reset that cleared taken the
  // request is taken again.
  //
  // No request is taken or loaded once a core reset has passed its
  // synchronizer. An acknowledge raised before that lasts until the reset
  // reaches the bridge, four clk cycles or more, which always crosses to hclk.
  assign load        = (phase == PHASE_IDLE) & (req_sync | taken) & quiet_done & ~core_reset_early;
  assign query_clear = load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      taken <= 1'b0;
    end else if (phase == PHASE_IDLE) begin
      if (req_sync && !core_reset_early) begin
        taken <= 1'b1;
      end
    end else if (phase == PHASE_LOADING && broadcast_done && !req_sync) begin
      taken <= 1'b0;
    end
  end

  assign query_ended = input_closed & (outstanding == 16'd0) & ~descriptor_sent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= PHASE_IDLE;
      ack   <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (load) begin
            phase <= PHASE_LOADING;
            ack   <= 1'b1;
          end
        end
        // The input opens only after the request has fallen, so the fabric has
        // seen the acknowledge and the close synchronizer has settled.
        PHASE_LOADING: begin
          if (broadcast_done && !req_sync) begin
            phase <= PHASE_RUNNING;
          end
        end
        PHASE_RUNNING: begin
          if (query_ended && !req_sync) begin
            phase <= PHASE_IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          ack   <= 1'b0;
        end
      endcase
    end
  end

  // A CLOSE that has reached the core is kept until the next load, so a
  // fabric reset that clears close_req cannot reopen the input
  logic close_held;

  always_ff @(posedge clk) begin
    if (core_reset || load) begin
      close_held <= 1'b0;
    end else if (close_command) begin
      close_held <= 1'b1;
    end
  end

  assign input_open    = (phase == PHASE_RUNNING);
  assign close_command = (phase == PHASE_RUNNING) & (close_sync | close_held);

  // ==========================================================================
  // Shadow configuration
  // ==========================================================================

  // The shadow loads once per query, from holding registers that the fabric
  // keeps stable while req is high, so the load is a qualified crossing.
  logic         shadow_clk;
  logic [15:0]  shadow_combine_table;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_column_enable <= column_enable;
    shadow_combine_table <= combine_table;
    shadow_range_enable  <= range_enable;
    shadow_row_groups    <= row_groups;
    shadow_range_low     <= range_low;
    shadow_range_high    <= range_high;
  end

  // ==========================================================================
  // Broadcast sequencer
  // ==========================================================================

  logic        sending;
  logic [31:0] word_data;
  logic [3:0]  word_range;

  assign word_range = word_index[4:1];

  always_comb begin
    if (word_index == 6'(CFG_TABLE)) begin
      word_data = {12'd0, shadow_column_enable, shadow_combine_table};
    end else if (word_index == 6'(CFG_RANGE_ENABLE)) begin
      word_data = {16'd0, shadow_range_enable};
    end else if (word_index[0]) begin
      word_data = shadow_range_high[32*word_range +: 32];
    end else begin
      word_data = shadow_range_low[32*word_range +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sending        <= 1'b0;
      broadcast_done <= 1'b0;
      word_index     <= '0;
      cfg_valid      <= 1'b0;
    end else begin
      if (load) begin
        sending        <= 1'b1;
        broadcast_done <= 1'b0;
        word_index     <= '0;
      end else if (sending) begin
        word_index <= word_index + 6'd1;
        if (word_index == 6'(CFG_WORDS - 1)) begin
          sending        <= 1'b0;
          broadcast_done <= 1'b1;
        end
      end
      cfg_valid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      cfg_addr <= word_index;
      cfg_data <= word_data;
    end
  end

  // ==========================================================================
  // Query counters and flags
  // ==========================================================================

  logic [15:0] stale_beats_count;
  logic [15:0] stale_beats_next;
  logic [2:0]  stale_increment;

  always_comb begin
    stale_increment = 3'd0;
    for (int source = 0; source <= LANES; source++) begin
      stale_increment = stale_increment + {2'd0, stale_beat[source]};
    end
  end

  assign stale_beats_next = stale_beats_count + {13'd0, stale_increment};

  // Stale beats can arrive while the fabric copies the count, after a core
  // reset, so the count also crosses in Gray code. Beats reach the core one per
  // cycle through equal pipelines, so it steps by at most one a cycle then.
  always_ff @(posedge clk) begin
    if (core_reset || load) begin
      stale_beats_count     <= '0;
      stale_beats_gray      <= '0;
      stale_data_flag       <= 1'b0;
      page_error_flag       <= 1'b0;
      row_groups_sent_count <= '0;
      outstanding           <= '0;
    end else begin
      stale_beats_count <= stale_beats_next;
      stale_beats_gray  <= stale_beats_next ^ (stale_beats_next >> 1);
      if (|stale_beat) begin
        stale_data_flag <= 1'b1;
      end
      if (|page_error) begin
        page_error_flag <= 1'b1;
      end
      if (row_group_sent) begin
        row_groups_sent_count <= row_groups_sent_count + 16'd1;
      end
      outstanding <= outstanding + {15'd0, descriptor_sent} - {15'd0, row_group_sent};
    end
  end

endmodule
