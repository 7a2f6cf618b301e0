// ============================================================================
// page_spine.sv    Page data port, tag decode and lane distribution
// ============================================================================

module page_spine
  import zone_scan_pkg::*;
(
  input  logic           clk,
  input  logic           core_reset,

  // Page data port
  input  logic           page_tvalid,
  output logic           page_tready,
  input  logic [255:0]   page_tdata,
  input  logic [2:0]     page_tid,
  input  logic           page_tlast,

  // West side, lanes 0 and 1
  output logic [1:0]     west_valid,
  output logic           west_buffer,
  output logic [255:0]   west_data,
  output logic           west_last,

  // East side, lanes 2 and 3
  output logic [1:0]     east_valid,
  output logic           east_buffer,
  output logic [255:0]   east_data,
  output logic           east_last,

  // Quiet time after a core reset
  output logic           quiet_stale,
  output logic           quiet_done
);

  localparam int QUIET_BITS = $clog2(QUIET_CYCLES);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         port_tvalid;
  logic         port_valid;
  logic [255:0] port_data;
  logic [2:0]   port_tid;
  logic         port_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      page_tready <= 1'b0;
      port_tvalid <= 1'b0;
      port_valid  <= 1'b0;
    end else begin
      page_tready <= 1'b1;
      port_tvalid <= page_tvalid;
      port_valid  <= page_tvalid & page_tready;
    end
  end

  // These take the port's lines every cycle, and port_valid marks a beat.
  // With no load enable, page_tvalid reaches no data register, so each
  // input's hold delay sits on its own net and fits the late page budget.
  always_ff @(posedge clk) begin
    port_data <= page_tdata;
    port_tid  <= page_tid;
    port_last <= page_tlast;
  end

  // ==========================================================================
  // Quiet time
  // ==========================================================================

  // Answers to fetches issued before the reset can still arrive, so every beat
  // is dropped until page_tvalid has been low for QUIET_CYCLES cycles in a row.
  logic [QUIET_BITS-1:0] quiet_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      quiet_count <= '0;
      quiet_done  <= 1'b0;
      quiet_stale <= 1'b0;
    end else begin
      if (port_tvalid) begin
        quiet_count <= '0;
      end else if (!quiet_done) begin
        quiet_count <= quiet_count + 1'b1;
      end
      if (!port_tvalid && quiet_count == QUIET_BITS'(QUIET_CYCLES - 1)) begin
        quiet_done <= 1'b1;
      end
      quiet_stale <= port_valid & ~quiet_done;
    end
  end

  // ==========================================================================
  // Side registers
  // ==========================================================================

  logic       forward;
  logic [1:0] port_lane;

  assign forward   = port_valid & quiet_done;
  assign port_lane = port_tid[2:1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      west_valid <= '0;
      east_valid <= '0;
    end else begin
      west_valid[0] <= forward & (port_lane == 2'd0);
      west_valid[1] <= forward & (port_lane == 2'd1);
      east_valid[0] <= forward & (port_lane == 2'd2);
      east_valid[1] <= forward & (port_lane == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (forward && !port_lane[1]) begin
      west_buffer <= port_tid[0];
      west_data   <= port_data;
      west_last   <= port_last;
    end
    if (forward && port_lane[1]) begin
      east_buffer <= port_tid[0];
      east_data   <= port_data;
      east_last   <= port_last;
    end
  end

endmodule
