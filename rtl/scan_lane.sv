// ============================================================================
// scan_lane.sv    Lane partition: page buffers, unpacker, compare, link
// ============================================================================

module scan_lane
  import zone_scan_pkg::*;
(
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  // Configuration bus
  input  logic          cfg_valid,
  input  logic [5:0]    cfg_addr,
  input  logic [31:0]   cfg_data,

  // Dispatch
  input  logic          dispatch_valid,
  input  logic          dispatch_buffer,
  input  logic [4:0]    dispatch_width,
  input  logic [1:0]    dispatch_column,
  input  logic [4:0]    dispatch_slot,

  // Page data
  input  logic          page_valid,
  input  logic          page_buffer,
  input  logic [255:0]  page_data,
  input  logic          page_last,

  // Buffer events
  output logic          done_valid,
  output logic          done_buffer,
  output logic          stale_beat,
  output logic          page_error,

  // Link to the merge
  output logic          link_valid,
  output logic [4:0]    link_slot,
  output logic [1:0]    link_column,
  output logic [2:0]    link_word,
  output logic          link_half,
  output logic [31:0]   link_data,
  output logic          link_last,
  output logic          link_error,
  output logic [9:0]    link_rows,
  input  logic          link_credit
);

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic          reset;
  logic          cfg_valid_q;
  logic [5:0]    cfg_addr_q;
  logic [31:0]   cfg_data_q;
  logic          dispatch_valid_q;
  logic          dispatch_buffer_q;
  logic [4:0]    dispatch_width_q;
  logic [1:0]    dispatch_column_q;
  logic [4:0]    dispatch_slot_q;
  logic          page_valid_q;
  logic          page_buffer_q;
  logic [255:0]  page_data_q;
  logic          page_last_q;
  logic          link_credit_q;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q      <= 1'b0;
      dispatch_valid_q <= 1'b0;
      page_valid_q     <= 1'b0;
      link_credit_q    <= 1'b0;
    end else begin
      cfg_valid_q      <= cfg_valid;
      dispatch_valid_q <= dispatch_valid;
      page_valid_q     <= page_valid;
      link_credit_q    <= link_credit;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q        <= cfg_addr;
    cfg_data_q        <= cfg_data;
    dispatch_buffer_q <= dispatch_buffer;
    dispatch_width_q  <= dispatch_width;
    dispatch_column_q <= dispatch_column;
    dispatch_slot_q   <= dispatch_slot;
    page_buffer_q     <= page_buffer;
    page_data_q       <= page_data;
    page_last_q       <= page_last;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [BUFFERS_PER_LANE-1:0]         buffer_ready;
  logic [BUFFERS_PER_LANE-1:0]         buffer_filling;
  logic [BUFFERS_PER_LANE-1:0]         buffer_writing;
  logic [BUFFERS_PER_LANE-1:0]         buffer_held;
  logic [BUFFERS_PER_LANE-1:0]         buffer_tlast;
  logic [BUFFERS_PER_LANE-1:0]         buffer_error;
  logic [BUFFERS_PER_LANE-1:0][6:0]    buffer_beats;
  logic [BUFFERS_PER_LANE-1:0][4:0]    buffer_width;
  logic [BUFFERS_PER_LANE-1:0][1:0]    buffer_column;
  logic [BUFFERS_PER_LANE-1:0][4:0]    buffer_slot;
  logic                                read_valid;
  logic                                read_buffer;
  logic [5:0]                          read_address;
  logic                                release_valid;
  logic                                release_buffer;
  logic [BUFFERS_PER_LANE-1:0][255:0]  read_data;

  logic                                link_space;
  logic                                link_reserve;

  logic                                value_valid;
  logic [VALUES_PER_CYCLE-1:0][31:0]   value_data;
  logic [VALUES_PER_CYCLE-1:0]         value_live;
  logic [8:0]                          value_row;
  logic [1:0]                          value_column;
  logic [1:0]                          value_column_ahead;
  logic [4:0]                          value_slot;
  logic                                value_error;
  logic [9:0]                          value_rows;

  logic                                match_valid;
  logic [VALUES_PER_CYCLE-1:0]         match_bits;
  logic [8:0]                          match_row;
  logic [1:0]                          match_column;
  logic [4:0]                          match_slot;
  logic                                match_error;
  logic [9:0]                          match_rows;

  logic                                half_valid;
  logic [31:0]                         half_data;
  logic [3:0]                          half_index;
  logic                                half_last;
  logic                                half_error;
  logic [1:0]                          half_column;
  logic [4:0]                          half_slot;
  logic [9:0]                          half_rows;

  page_buffer u_page_buffer (
    .clk             (clk),
    .reset           (reset),
    .dispatch_valid  (dispatch_valid_q),
    .dispatch_buffer (dispatch_buffer_q),
    .dispatch_width  (dispatch_width_q),
    .dispatch_column (dispatch_column_q),
    .dispatch_slot   (dispatch_slot_q),
    .beat_valid      (page_valid_q),
    .beat_buffer     (page_buffer_q),
    .beat_last       (page_last_q),
    .beat_data       (page_data_q),
    .buffer_ready    (buffer_ready),
    .buffer_filling  (buffer_filling),
    .buffer_writing  (buffer_writing),
    .buffer_held     (buffer_held),
    .buffer_tlast    (buffer_tlast),
    .buffer_error    (buffer_error),
    .buffer_beats    (buffer_beats),
    .buffer_width    (buffer_width),
    .buffer_column   (buffer_column),
    .buffer_slot     (buffer_slot),
    .read_valid      (read_valid),
    .read_buffer     (read_buffer),
    .read_address    (read_address),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .read_data       (read_data),
    .done_valid      (done_valid),
    .done_buffer     (done_buffer),
    .stale_beat      (stale_beat),
    .page_error      (page_error)
  );

  value_unpacker u_value_unpacker (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .buffer_ready       (buffer_ready),
    .buffer_filling     (buffer_filling),
    .buffer_writing     (buffer_writing),
    .buffer_held        (buffer_held),
    .buffer_tlast       (buffer_tlast),
    .buffer_error       (buffer_error),
    .buffer_beats       (buffer_beats),
    .buffer_width       (buffer_width),
    .buffer_column      (buffer_column),
    .buffer_slot        (buffer_slot),
    .read_valid         (read_valid),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .read_data          (read_data),
    .link_space         (link_space),
    .link_reserve       (link_reserve),
    .value_valid        (value_valid),
    .value_data         (value_data),
    .value_live         (value_live),
    .value_row          (value_row),
    .value_column       (value_column),
    .value_column_ahead (value_column_ahead),
    .value_slot         (value_slot),
    .value_error        (value_error),
    .value_rows         (value_rows)
  );

  range_compare u_range_compare (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_data           (cfg_data_q),
    .value_valid        (value_valid),
    .value_data         (value_data),
    .value_live         (value_live),
    .value_row          (value_row),
    .value_column       (value_column),
    .value_column_ahead (value_column_ahead),
    .value_slot         (value_slot),
    .value_error        (value_error),
    .match_valid        (match_valid),
    .match_bits         (match_bits),
    .match_row          (match_row),
    .match_column       (match_column),
    .match_slot         (match_slot),
    .match_error        (match_error)
  );

  bitmap_packer u_bitmap_packer (
    .clk          (clk),
    .reset        (reset),
    .match_valid  (match_valid),
    .match_bits   (match_bits),
    .match_row    (match_row),
    .match_column (match_column),
    .match_slot   (match_slot),
    .match_error  (match_error),
    .half_valid   (half_valid),
    .half_data    (half_data),
    .half_index   (half_index),
    .half_last    (half_last),
    .half_error   (half_error),
    .half_column  (half_column),
    .half_slot    (half_slot)
  );

  // Row limit follows the compare and packer stages
  always_ff @(posedge clk) begin
    match_rows <= value_rows;
    half_rows  <= match_rows;
  end

  lane_link u_lane_link (
    .clk         (clk),
    .reset       (reset),
    .half_valid  (half_valid),
    .half_data   (half_data),
    .half_index  (half_index),
    .half_last   (half_last),
    .half_error  (half_error),
    .half_column (half_column),
    .half_slot   (half_slot),
    .half_rows   (half_rows),
    .reserve     (link_reserve),
    .space       (link_space),
    .link_valid  (link_valid),
    .link_slot   (link_slot),
    .link_column (link_column),
    .link_word   (link_word),
    .link_half   (link_half),
    .link_data   (link_data),
    .link_last   (link_last),
    .link_error  (link_error),
    .link_rows   (link_rows),
    .link_credit (link_credit_q)
  );

endmodule
