// ============================================================================
// page_buffer.sv    Ping-pong page store and per-buffer page state
// ============================================================================

module page_buffer
  import zone_scan_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  // Dispatch
  input  logic                                dispatch_valid,
  input  logic                                dispatch_buffer,
  input  logic [4:0]                          dispatch_width,
  input  logic [1:0]                          dispatch_column,
  input  logic [4:0]                          dispatch_slot,

  // Page beats
  input  logic                                beat_valid,
  input  logic                                beat_buffer,
  input  logic                                beat_last,
  input  logic [255:0]                        beat_data,

  // Unpacker side
  output logic [BUFFERS_PER_LANE-1:0]         buffer_ready,
  output logic [BUFFERS_PER_LANE-1:0]         buffer_filling,
  output logic [BUFFERS_PER_LANE-1:0]         buffer_writing,
  output logic [BUFFERS_PER_LANE-1:0]         buffer_held,
  output logic [BUFFERS_PER_LANE-1:0]         buffer_tlast,
  output logic [BUFFERS_PER_LANE-1:0]         buffer_error,
  output logic [BUFFERS_PER_LANE-1:0][6:0]    buffer_beats,
  output logic [BUFFERS_PER_LANE-1:0][4:0]    buffer_width,
  output logic [BUFFERS_PER_LANE-1:0][1:0]    buffer_column,
  output logic [BUFFERS_PER_LANE-1:0][4:0]    buffer_slot,
  input  logic                                read_valid,
  input  logic                                read_buffer,
  input  logic [5:0]                          read_address,
  input  logic                                release_valid,
  input  logic                                release_buffer,
  output logic [BUFFERS_PER_LANE-1:0][255:0]  read_data,

  // Events
  output logic                                done_valid,
  output logic                                done_buffer,
  output logic                                stale_beat,
  output logic                                page_error
);

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  // filling: dispatched, beats being written
  // ended:   page ended by count or tlast, readable until released
  logic [BUFFERS_PER_LANE-1:0]      filling;
  logic [BUFFERS_PER_LANE-1:0]      ended;
  logic [BUFFERS_PER_LANE-1:0]      tlast_seen;
  logic [BUFFERS_PER_LANE-1:0]      error;
  logic [BUFFERS_PER_LANE-1:0][6:0] beats;

  logic                             hold_valid;
  logic                             hold_buffer;
  logic [5:0]                       hold_address;
  logic [255:0]                     hold_data;

  logic [6:0]                       beat_count;
  logic [6:0]                       beat_expected;
  logic                             beat_filling;
  logic                             beat_awaiting;
  logic                             beat_write;
  logic                             beat_end;
  logic                             beat_early;

  always_comb begin
    beat_count    = beats[beat_buffer] + 7'd1;
    beat_expected = 7'({1'b0, buffer_width[beat_buffer]} + 6'd1) << 1;
    beat_filling  = filling[beat_buffer];
    beat_awaiting = ended[beat_buffer] && !tlast_seen[beat_buffer];
    beat_write    = beat_valid && beat_filling;
    beat_end      = beat_last || (beat_count == beat_expected);
    beat_early    = beat_last && (beat_count != beat_expected);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filling    <= '0;
      ended      <= '0;
      tlast_seen <= '0;
      error      <= '0;
      beats      <= '0;
      done_valid <= 1'b0;
      stale_beat <= 1'b0;
      page_error <= 1'b0;
    end else begin
      done_valid <= release_valid;
      stale_beat <= beat_valid && !beat_filling && !beat_awaiting;
      page_error <= beat_valid && ((beat_filling && beat_early) || (beat_awaiting && !error[beat_buffer]));

      // Beats in order, up to the page end
      if (beat_write) begin
        beats[beat_buffer] <= beat_count;
        if (beat_end) begin
          filling[beat_buffer]    <= 1'b0;
          ended[beat_buffer]      <= 1'b1;
          tlast_seen[beat_buffer] <= beat_last;
          error[beat_buffer]      <= beat_early;
        end
      end

      // Beats past the 2w-th are dropped up to tlast. They leave the error
      // flag clear, because a page that ended by count has a correct bitmap,
      // and page_error pulses for each of them (PAGE_ERROR is sticky).
      if (beat_valid && beat_awaiting) begin
        if (beat_last) begin
          tlast_seen[beat_buffer] <= 1'b1;
        end
      end

      if (release_valid) begin
        ended[release_buffer] <= 1'b0;
      end

      if (dispatch_valid) begin
        filling[dispatch_buffer]    <= 1'b1;
        ended[dispatch_buffer]      <= 1'b0;
        tlast_seen[dispatch_buffer] <= 1'b0;
        error[dispatch_buffer]      <= 1'b0;
        beats[dispatch_buffer]      <= 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    done_buffer <= release_buffer;
    if (dispatch_valid) begin
      buffer_width[dispatch_buffer]  <= dispatch_width;
      buffer_column[dispatch_buffer] <= dispatch_column;
      buffer_slot[dispatch_buffer]   <= dispatch_slot;
    end
  end

  assign buffer_ready = ended;
  assign buffer_filling = filling;

  // The held beat (below) takes its buffer's memory port in a cycle with a new
  // beat, and its word, the buffer's last written one, is not yet readable
  always_comb begin
    for (int b = 0; b < BUFFERS_PER_LANE; b++) begin
      buffer_held[b]    = hold_valid && hold_buffer == 1'(b);
      buffer_writing[b] = buffer_held[b] && beat_write;
    end
  end
  assign buffer_tlast = tlast_seen;
  assign buffer_error = error;
  assign buffer_beats = beats;

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // Writes go only to a filling buffer. A beat whose buffer the unpacker
  // reads in the same cycle, or that comes while a beat is held, waits in the
  // hold register. The held beat is written in the first cycle without a read
  // of its buffer, and at the latest when the next beat comes, which then takes
  // its place; the unpacker reads neither that buffer in such a cycle
  // (buffer_writing) nor the held word, its buffer's last written one
  // (buffer_held). One memory never sees a read and a write in a cycle, and at
  // most one memory is written in a cycle.
  logic [BUFFERS_PER_LANE-1:0]      port_enable;
  logic [BUFFERS_PER_LANE-1:0]      port_write;
  logic [BUFFERS_PER_LANE-1:0][5:0] port_address;
  logic [255:0]                     write_data;

  logic                             hold_drain;
  logic                             write_direct;
  logic                             write_held;
  logic [BUFFERS_PER_LANE-1:0]      write_port;

  always_comb begin
    hold_drain   = hold_valid && (beat_write || !(read_valid && read_buffer == hold_buffer));
    write_direct = beat_write && !hold_valid && !(read_valid && read_buffer == beat_buffer);
    write_held   = beat_write && !write_direct;
    for (int b = 0; b < BUFFERS_PER_LANE; b++) begin
      write_port[b] = (hold_drain && hold_buffer == 1'(b)) || (write_direct && beat_buffer == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= '0;
      port_write  <= '0;
      hold_valid  <= 1'b0;
    end else begin
      for (int b = 0; b < BUFFERS_PER_LANE; b++) begin
        port_enable[b] <= write_port[b] || (read_valid && read_buffer == 1'(b));
        port_write[b]  <= write_port[b];
      end
      hold_valid <= write_held || (hold_valid && !hold_drain);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS_PER_LANE; b++) begin
      if (hold_drain && hold_buffer == 1'(b)) begin
        port_address[b] <= hold_address;
      end else if (write_direct && beat_buffer == 1'(b)) begin
        port_address[b] <= beats[b][5:0];
      end else begin
        port_address[b] <= read_address;
      end
    end
    write_data <= hold_valid ? hold_data : beat_data;
    if (write_held) begin
      hold_buffer  <= beat_buffer;
      hold_address <= beats[beat_buffer][5:0];
      hold_data    <= beat_data;
    end
  end

  for (genvar b = 0; b < BUFFERS_PER_LANE; b++) begin : g_memory
    sram_64x256 u_memory (
      .clk        (clk),
      .enable     (port_enable[b]),
      .write      (port_write[b]),
      .address    (port_address[b]),
      .write_data (write_data),
      .read_data  (read_data[b])
    );
  end

endmodule
