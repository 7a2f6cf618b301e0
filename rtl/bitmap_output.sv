// ============================================================================
// bitmap_output.sv    Bitmap FIFO and AXI4-Stream output port
// ============================================================================

module bitmap_output
  import zone_scan_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Beats from the merge
  input  logic                  out_valid,
  input  logic [63:0]           out_data,
  input  logic [USER_WIDTH-1:0] out_user,
  input  logic                  out_last,
  output logic                  out_credit,

  // Bitmap port
  output logic                  bmp_tvalid,
  input  logic                  bmp_tready,
  output logic [63:0]           bmp_tdata,
  output logic [USER_WIDTH-1:0] bmp_tuser,
  output logic                  bmp_tlast,

  output logic                  row_group_sent
);

  localparam int ENTRY_BITS = 64 + USER_WIDTH + 1;
  localparam int INDEX_BITS = $clog2(OUTPUT_CREDITS);

  logic [ENTRY_BITS-1:0] entries [OUTPUT_CREDITS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  output_free;
  logic                  advance;
  logic [ENTRY_BITS-1:0] head;
  logic                  last_taken;

  // ==========================================================================
  // FIFO
  // ==========================================================================

  // The merge sends only with a credit, so a write always finds a free entry
  always_ff @(posedge clk) begin
    if (out_valid) begin
      entries[write_index] <= {out_last, out_user, out_data};
    end
  end

  assign head = entries[read_index];

  // bmp_tready steers the port register, so a beat leaves exactly once
  // whatever the ready pattern.
  assign output_free = ~bmp_tvalid | bmp_tready;
  assign advance     = output_free & (count != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (out_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (advance) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, out_valid} - {{INDEX_BITS{1'b0}}, advance};
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bmp_tvalid     <= 1'b0;
      bmp_tlast      <= 1'b0;
      out_credit     <= 1'b0;
      last_taken     <= 1'b0;
      row_group_sent <= 1'b0;
    end else begin
      if (output_free) begin
        bmp_tvalid <= advance;
      end
      if (advance) begin
        bmp_tlast <= head[ENTRY_BITS-1];
      end
      out_credit     <= advance;

      // The pulse travels 600 um west, so it is taken next to the pins first.
      last_taken     <= bmp_tvalid & bmp_tready & bmp_tlast;
      row_group_sent <= last_taken;
    end
  end

  // The payload register sits behind a clock gate, so bmp_tready drives one
  // gate enable and a few control flops instead of 89 load enables.
  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {bmp_tuser, bmp_tdata} <= head[ENTRY_BITS-2:0];
  end

endmodule
