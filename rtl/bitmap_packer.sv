// ============================================================================
// bitmap_packer.sv    Row bits into 32-bit half-words
// ============================================================================

module bitmap_packer
  import zone_scan_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Row bits
  input  logic                         match_valid,
  input  logic [VALUES_PER_CYCLE-1:0]  match_bits,
  input  logic [8:0]                   match_row,
  input  logic [1:0]                   match_column,
  input  logic [4:0]                   match_slot,
  input  logic                         match_error,

  // Half-words
  output logic                         half_valid,
  output logic [31:0]                  half_data,
  output logic [3:0]                   half_index,
  output logic                         half_last,
  output logic                         half_error,
  output logic [1:0]                   half_column,
  output logic [4:0]                   half_slot
);

  logic [31:0] pending;
  logic [31:0] base;
  logic [63:0] merged;
  logic        complete;

  // A group may run past its half-word when VALUES_PER_CYCLE does not divide
  // 32. The bits past the end go to the next half-word.
  always_comb begin
    base     = (match_row == 9'd0) ? 32'd0 : pending;
    merged   = {32'd0, base} | (64'(match_bits) << match_row[4:0]);
    complete = (6'(match_row[4:0]) + 6'(VALUES_PER_CYCLE)) >= 6'd32;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= match_valid && complete;
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      pending <= complete ? merged[63:32] : merged[31:0];
    end
    half_data   <= merged[31:0];
    half_index  <= match_row[8:5];
    half_last   <= match_row[8:5] == 4'd15;
    half_error  <= match_error;
    half_column <= match_column;
    half_slot   <= match_slot;
  end

endmodule
