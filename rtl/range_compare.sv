// ============================================================================
// range_compare.sv    Lane range copy and per-value range test
// ============================================================================

module range_compare
  import zone_scan_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // Configuration bus
  input  logic                               cfg_valid,
  input  logic [5:0]                         cfg_addr,
  input  logic [31:0]                        cfg_data,

  // Values
  input  logic                               value_valid,
  input  logic [VALUES_PER_CYCLE-1:0][31:0]  value_data,
  input  logic [VALUES_PER_CYCLE-1:0]        value_live,
  input  logic [8:0]                         value_row,
  input  logic [1:0]                         value_column,
  input  logic [1:0]                         value_column_ahead,
  input  logic [4:0]                         value_slot,
  input  logic                               value_error,

  // Row bits
  output logic                               match_valid,
  output logic [VALUES_PER_CYCLE-1:0]        match_bits,
  output logic [8:0]                         match_row,
  output logic [1:0]                         match_column,
  output logic [4:0]                         match_slot,
  output logic                               match_error
);

  localparam int RANGE_WORDS = COLUMNS * RANGES * 2;

  // ==========================================================================
  // Range registers
  // ==========================================================================

  // Each word has its own clock gate, so the flops need no load enable.
  logic [RANGE_WORDS-1:0][31:0] range_word;
  logic [15:0]                   range_enable;
  logic                          enable_clk;

  for (genvar k = 0; k < RANGE_WORDS; k++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_valid && cfg_addr == 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= cfg_data;
    end

    assign range_word[k] = word;
  end

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (cfg_valid && cfg_addr == 6'(CFG_RANGE_ENABLE)),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    range_enable <= cfg_data[15:0];
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [RANGES-1:0][31:0]         low;
  logic [RANGES-1:0][31:0]         high;
  logic [RANGES-1:0]               enabled;
  logic [VALUES_PER_CYCLE-1:0]     hit;

  // The column's ranges are selected one stage ahead, with the column of the
  // values that enter the value registers at the same edge.
  always_ff @(posedge clk) begin
    for (int r = 0; r < RANGES; r++) begin
      low[r]     <= range_word[{value_column_ahead, 3'(2 * r)}];
      high[r]    <= range_word[{value_column_ahead, 3'(2 * r + 1)}];
      enabled[r] <= range_enable[{value_column_ahead, 2'(r)}];
    end
  end

  always_comb begin
    for (int i = 0; i < VALUES_PER_CYCLE; i++) begin
      hit[i] = 1'b0;
      for (int r = 0; r < RANGES; r++) begin
        hit[i] = hit[i] || (enabled[r] && value_data[i] >= low[r] && value_data[i] <= high[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_bits   <= hit & value_live;
    match_row    <= value_row;
    match_column <= value_column;
    match_slot   <= value_slot;
    match_error  <= value_error;
  end

endmodule
