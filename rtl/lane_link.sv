// ============================================================================
// lane_link.sv    Half-word queue and credit link to the merge
// ============================================================================

module lane_link
  import zone_scan_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Half-words
  input  logic         half_valid,
  input  logic [31:0]  half_data,
  input  logic [3:0]   half_index,
  input  logic         half_last,
  input  logic         half_error,
  input  logic [1:0]   half_column,
  input  logic [4:0]   half_slot,
  input  logic [9:0]   half_rows,

  // Queue space
  input  logic         reserve,
  output logic         space,

  // Link
  output logic         link_valid,
  output logic [4:0]   link_slot,
  output logic [1:0]   link_column,
  output logic [2:0]   link_word,
  output logic         link_half,
  output logic [31:0]  link_data,
  output logic         link_last,
  output logic         link_error,
  output logic [9:0]   link_rows,
  input  logic         link_credit
);

  // Entries are reserved when the group that completes a half-word is issued,
  // so the queue never overflows however deep the unpacker pipeline is.
  localparam int DEPTH       = 4;
  localparam int ENTRY_BITS  = 55;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [2:0]                       stored;
  logic [2:0]                       reserved;
  logic [2:0]                       credits;
  logic                             send;

  assign space = reserved != 3'(DEPTH);
  assign send  = (stored != 3'd0) && (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      stored        <= 3'd0;
      reserved      <= 3'd0;
      credits       <= 3'(LINK_CREDITS);
      link_valid    <= 1'b0;
      link_last     <= 1'b0;
      link_error    <= 1'b0;
    end else begin
      if (half_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored     <= stored + 3'(half_valid) - 3'(send);
      reserved   <= reserved + 3'(reserve) - 3'(send);
      credits    <= credits + 3'(link_credit) - 3'(send);
      link_valid <= send;
      if (send) begin
        link_last  <= entry[read_pointer][1];
        link_error <= entry[read_pointer][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      entry[write_pointer] <= {half_slot, half_column, half_index, half_data, half_rows, half_last, half_last && half_error};
    end
    if (send) begin
      {link_slot, link_column, link_word, link_half, link_data, link_rows} <= entry[read_pointer][ENTRY_BITS-1:2];
    end
  end

endmodule
