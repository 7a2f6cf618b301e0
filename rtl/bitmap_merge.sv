// ============================================================================
// bitmap_merge.sv    Merge partition: bitmap banks, tracker and combine
// ============================================================================

module bitmap_merge
  import zone_scan_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // Configuration bus
  input  logic                  cfg_valid,
  input  logic [5:0]            cfg_addr,
  input  logic [31:0]           cfg_data,

  // Row group descriptors
  input  logic                  desc_valid,
  input  logic [4:0]            desc_slot,
  input  logic [15:0]           desc_row_group,
  input  logic [3:0]            desc_live,
  input  logic                  desc_error,

  // Lane links
  input  logic [3:0]            link_valid,
  input  logic [19:0]           link_slot,
  input  logic [7:0]            link_column,
  input  logic [11:0]           link_word,
  input  logic [3:0]            link_half,
  input  logic [127:0]          link_data,
  input  logic [3:0]            link_last,
  input  logic [3:0]            link_error,
  input  logic [39:0]           link_rows,
  output logic [3:0]            link_credit,

  // Bitmap beats
  output logic                  out_valid,
  output logic [63:0]           out_data,
  output logic [24:0]           out_user,
  output logic                  out_last,
  input  logic                  out_credit,

  output logic                  slot_free
);

  localparam int BANKS = 2 * COLUMNS;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                  cfg_valid_q;
  logic [5:0]            cfg_addr_q;
  logic [15:0]           cfg_table_q;
  logic                  desc_valid_q;
  logic [4:0]            desc_slot_q;
  logic [15:0]           desc_row_group_q;
  logic [3:0]            desc_live_q;
  logic                  desc_error_q;
  logic [3:0]            link_valid_q;
  logic [19:0]           link_slot_q;
  logic [7:0]            link_column_q;
  logic [11:0]           link_word_q;
  logic [3:0]            link_half_q;
  logic [127:0]          link_data_q;
  logic [3:0]            link_last_q;
  logic [3:0]            link_error_q;
  logic [39:0]           link_rows_q;
  logic                  out_credit_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_valid_q  <= 1'b0;
      desc_valid_q <= 1'b0;
      link_valid_q <= '0;
      out_credit_q <= 1'b0;
    end
    else begin
      cfg_valid_q  <= cfg_valid;
      desc_valid_q <= desc_valid;
      link_valid_q <= link_valid;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q       <= cfg_addr;
    cfg_table_q      <= cfg_data[15:0];
    desc_slot_q      <= desc_slot;
    desc_row_group_q <= desc_row_group;
    desc_live_q      <= desc_live;
    desc_error_q     <= desc_error;
    link_slot_q      <= link_slot;
    link_column_q    <= link_column;
    link_word_q      <= link_word;
    link_half_q      <= link_half;
    link_data_q      <= link_data;
    link_last_q      <= link_last;
    link_error_q     <= link_error;
    link_rows_q      <= link_rows;
  end

  // ==========================================================================
  // Combine table
  // ==========================================================================

  logic [15:0] combine_table;

  always_ff @(posedge clk) begin
    if (cfg_valid_q && (cfg_addr_q == 6'(CFG_TABLE))) begin
      combine_table <= cfg_table_q;
    end
  end

  // ==========================================================================
  // Link buffers and bank writes
  // ==========================================================================

  logic [3:0]          link_release;
  logic [BANKS-1:0]    write_enable;
  logic [BANKS*7-1:0]  write_address;
  logic [BANKS*32-1:0] write_data;
  logic [BANKS-1:0]    write_upper;
  logic [BANKS-1:0]    write_lower;
  logic [3:0]          last_write_valid;
  logic [19:0]         last_write_slot;
  logic [7:0]          last_write_column;
  logic [3:0]          last_write_error;
  logic [39:0]         last_write_rows;

  bank_arbiter u_arbiter (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .link_valid        (link_valid_q),
    .link_slot         (link_slot_q),
    .link_column       (link_column_q),
    .link_word         (link_word_q),
    .link_half         (link_half_q),
    .link_data         (link_data_q),
    .link_last         (link_last_q),
    .link_error        (link_error_q),
    .link_rows         (link_rows_q),
    .link_release      (link_release),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_upper       (write_upper),
    .write_lower       (write_lower),
    .last_write_valid  (last_write_valid),
    .last_write_slot   (last_write_slot),
    .last_write_column (last_write_column),
    .last_write_error  (last_write_error),
    .last_write_rows   (last_write_rows)
  );

  // ==========================================================================
  // Row group tracker
  // ==========================================================================

  logic [4:0]  head_slot;
  logic        head_ready;
  logic [3:0]  head_live;
  logic [15:0] head_row_group;
  logic        head_error;
  logic [9:0]  head_rows;
  logic        head_sent;
  logic        group_sent;
  logic        slot_freed;

  row_group_tracker u_tracker (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid_q),
    .desc_slot         (desc_slot_q),
    .desc_row_group    (desc_row_group_q),
    .desc_live         (desc_live_q),
    .desc_error        (desc_error_q),
    .last_write_valid  (last_write_valid),
    .last_write_slot   (last_write_slot),
    .last_write_column (last_write_column),
    .last_write_error  (last_write_error),
    .last_write_rows   (last_write_rows),
    .head_slot         (head_slot),
    .head_ready        (head_ready),
    .head_live         (head_live),
    .head_row_group    (head_row_group),
    .head_error        (head_error),
    .head_rows         (head_rows),
    .head_sent         (head_sent),
    .group_sent        (group_sent),
    .slot_free         (slot_freed)
  );

  // ==========================================================================
  // Combine
  // ==========================================================================

  logic [BANKS-1:0]    read_enable;
  logic [6:0]          read_address;
  logic [BANKS*64-1:0] read_data;
  logic                beat_valid;
  logic [63:0]         beat_data;
  logic [24:0]         beat_user;
  logic                beat_last;

  bitmap_combine u_combine (
    .clk            (clk),
    .core_reset     (core_reset),
    .combine_table  (combine_table),
    .head_slot      (head_slot),
    .head_ready     (head_ready),
    .head_live      (head_live),
    .head_row_group (head_row_group),
    .head_error     (head_error),
    .head_rows      (head_rows),
    .head_sent      (head_sent),
    .group_sent     (group_sent),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .out_credit     (out_credit_q),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .beat_last      (beat_last)
  );

  // ==========================================================================
  // Bitmap banks
  // ==========================================================================

  // Bank {column, word[0]}
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[64*b +: 64]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[7*b +: 7]),
      .write_data    ({write_data[32*b +: 32], write_data[32*b +: 32]}),
      .write_mask    ({{32{write_upper[b]}}, {32{write_lower[b]}}})
    );
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_credit <= '0;
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      slot_free   <= 1'b0;
    end
    else begin
      link_credit <= link_release;
      out_valid   <= beat_valid;
      out_last    <= beat_last;
      slot_free   <= slot_freed;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= beat_data;
    out_user <= beat_user;
  end

endmodule
