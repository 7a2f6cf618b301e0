// ============================================================================
// bitmap_combine.sv    Bank reads, combine table and population count
// ============================================================================

module bitmap_combine
  import zone_scan_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic [15:0]             combine_table,

  // Head slot
  input  logic [4:0]              head_slot,
  input  logic                    head_ready,
  input  logic [COLUMNS-1:0]      head_live,
  input  logic [15:0]             head_row_group,
  input  logic                    head_error,
  input  logic [9:0]              head_rows,
  output logic                    head_sent,
  output logic                    group_sent,

  // Bank read ports
  output logic [2*COLUMNS-1:0]    read_enable,
  output logic [6:0]              read_address,
  input  logic [2*COLUMNS*64-1:0] read_data,

  // Output credits
  input  logic                    out_credit,

  // Beat towards the output registers
  output logic                    beat_valid,
  output logic [63:0]             beat_data,
  output logic [USER_WIDTH-1:0]   beat_user,
  output logic                    beat_last
);

  localparam int CREDIT_BITS = (OUTPUT_CREDITS < 8) ? 3 : (OUTPUT_CREDITS < 16) ? 4 : 5;

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [CREDIT_BITS-1:0] credits;
  logic [2:0]             beat;
  logic                   issue;
  logic                   head_skip;
  logic                   slot_last;

  assign head_skip = (head_live == '0);
  assign issue     = head_ready && ((credits != '0) || out_credit);
  assign slot_last = head_skip || (beat == 3'd7);
  assign head_sent = issue && slot_last;

  // One credit per beat, taken at issue because the read pipeline never
  // stalls. A credit that returns in this cycle can be spent at once.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= CREDIT_BITS'(OUTPUT_CREDITS);
    end
    else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(out_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat <= '0;
    end
    else if (issue) begin
      beat <= slot_last ? 3'd0 : beat + 3'd1;
    end
  end

  // Read only the live columns' banks of this word's parity
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (core_reset) begin
        read_enable[2*c]     <= 1'b0;
        read_enable[2*c + 1] <= 1'b0;
      end
      else begin
        read_enable[2*c]     <= issue && head_live[c] && !beat[0];
        read_enable[2*c + 1] <= issue && head_live[c] && beat[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {head_slot, beat[2:1]};
  end

  // ==========================================================================
  // Beat pipeline control
  // ==========================================================================

  // Stage valids
  logic                   valid_0;
  logic                   valid_1;
  logic                   valid_2;
  logic                   valid_3;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end
    else begin
      valid_0 <= issue;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // Row group fields are taken once at beat 0, so every beat of the
  // group carries the same error flag.
  logic [15:0]        row_group_0;
  logic               error_0;
  logic [COLUMNS-1:0] live_0;
  logic               skip_0;
  logic [9:0]         rows_0;
  logic               last_0;
  logic [2:0]         word_0;

  always_ff @(posedge clk) begin
    if (issue && (beat == 3'd0)) begin
      row_group_0 <= head_row_group;
      error_0     <= head_error;
      live_0      <= head_live;
      skip_0      <= head_skip;
      rows_0      <= head_rows;
    end
  end

  always_ff @(posedge clk) begin
    last_0 <= slot_last;
    word_0 <= beat;
  end

  logic [15:0]        row_group_1;
  logic               error_1;
  logic [COLUMNS-1:0] live_1;
  logic               skip_1;
  logic [9:0]         rows_1;
  logic               last_1;
  logic [2:0]         word_1;
  logic               odd_1;

  always_ff @(posedge clk) begin
    row_group_1 <= row_group_0;
    error_1     <= error_0;
    live_1      <= live_0;
    skip_1      <= skip_0;
    rows_1      <= rows_0;
    last_1      <= last_0;
    word_1      <= word_0;
  end

  assign odd_1 = word_1[0];

  // ==========================================================================
  // Read data registers
  // ==========================================================================

  // Each column's word comes from its even or odd bank. Columns not read are
  // cleared here, so the table sees 0 for dropped and absent columns.
  logic [63:0] column_data [COLUMNS];
  logic [15:0] row_group_2;
  logic        error_2;
  logic        skip_2;
  logic        last_2;
  logic [15:0] table_2;
  logic [63:0] written_2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_data[c] <= (read_data[64*(2*c) +: 64] & {64{live_1[c] && !odd_1}})
                      | (read_data[64*(2*c + 1) +: 64] & {64{live_1[c] && odd_1}});
    end
  end

  always_ff @(posedge clk) begin
    row_group_2 <= row_group_1;
    error_2     <= error_1;
    skip_2      <= skip_1;
    last_2      <= last_1;
    table_2     <= skip_1 ? 16'h0000 : combine_table;
  end

  // Rows of the word below the slot's row limit
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      written_2[i] <= (rows_1[9:6] > {1'b0, word_1})
                   || ((rows_1[9:6] == {1'b0, word_1}) && (6'(i) < rows_1[5:0]));
    end
  end

  // ==========================================================================
  // Combine and partial counts
  // ==========================================================================

  logic [63:0] combined;
  logic [3:0]  byte_count [8];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      combined[i] = table_2[{column_data[3][i], column_data[2][i], column_data[1][i], column_data[0][i]}] && written_2[i];
    end
    for (int g = 0; g < 8; g++) begin
      byte_count[g] = count_byte(combined[8*g +: 8]);
    end
  end

  logic [63:0] data_3;
  logic [3:0]  byte_count_3 [8];
  logic [15:0] row_group_3;
  logic        error_3;
  logic        skip_3;
  logic        last_3;

  always_ff @(posedge clk) begin
    data_3       <= combined;
    byte_count_3 <= byte_count;
    row_group_3  <= row_group_2;
    error_3      <= error_2;
    skip_3       <= skip_2;
    last_3       <= last_2;
  end

  // ==========================================================================
  // Beat out
  // ==========================================================================

  logic [4:0] pair_sum [4];
  logic [5:0] quad_sum [2];
  logic [6:0] population;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_sum[p] = {1'b0, byte_count_3[2*p]} + {1'b0, byte_count_3[2*p + 1]};
    end
    quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
    population  = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  end

  assign beat_valid = valid_3;
  assign beat_data  = data_3;
  assign beat_last  = valid_3 && last_3;
  assign group_sent = valid_3 && last_3;

  always_comb begin
    beat_user                        = '0;
    beat_user[USER_COUNT_LSB - 1:0]  = row_group_3;
    beat_user[USER_COUNT_LSB +: 7]   = population;
    beat_user[USER_SKIP_BIT]         = skip_3;
    beat_user[USER_ERROR_BIT]        = error_3;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [3:0] count_byte(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int p = 0; p < 4; p++) begin
      pair[p] = {1'b0, bits[2*p]} + {1'b0, bits[2*p + 1]};
    end
    quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
    quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

endmodule
