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
  logic close_req;
  logic ack;

  synchronizer u_ack_sync (
    .clk      (hclk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  assign busy = req | ack_sync;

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

  // Core counters and flags are stable while ack is low, so the copies load
  // only while BUSY is 0. A start clears them for the new query.
  logic        page_error_flag;
  logic        stale_data_flag;
  logic [15:0] row_groups_sent_count;
  logic [15:0] stale_beats_gray;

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
      status_header_error     <= header_error;
      status_page_error       <= page_error_flag;
      status_stale_data       <= stale_data_flag;
      status_pages_fetched    <= pages_fetched;
      status_pages_dropped    <= pages_dropped;
      status_row_groups_sent  <= row_groups_sent_count;
      status_headers_rejected <= headers_rejected;
      status_stale_beats      <= gray_to_binary(stale_beats_gray);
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

  // A start is taken from the level of req_sync, so a request that a core
  // reset interrupted before its acknowledge crossed starts again once the
  // quiet time has passed.
  assign load        = (phase == PHASE_IDLE) & req_sync & quiet_done;
  assign query_clear = load;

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

  assign input_open    = (phase == PHASE_RUNNING);
  assign close_command = (phase == PHASE_RUNNING) & close_sync;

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
