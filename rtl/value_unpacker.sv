// ============================================================================
// value_unpacker.sv    Page word window and packed value extraction
// ============================================================================

module value_unpacker
  import zone_scan_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Buffer status
  input  logic [BUFFERS_PER_LANE-1:0]         buffer_ready,
  input  logic [BUFFERS_PER_LANE-1:0]         buffer_filling,
  input  logic [BUFFERS_PER_LANE-1:0]         buffer_writing,
  input  logic [BUFFERS_PER_LANE-1:0]         buffer_held,
  input  logic [BUFFERS_PER_LANE-1:0]         buffer_tlast,
  input  logic [BUFFERS_PER_LANE-1:0]         buffer_error,
  input  logic [BUFFERS_PER_LANE-1:0][6:0]    buffer_beats,
  input  logic [BUFFERS_PER_LANE-1:0][4:0]    buffer_width,
  input  logic [BUFFERS_PER_LANE-1:0][1:0]    buffer_column,
  input  logic [BUFFERS_PER_LANE-1:0][4:0]    buffer_slot,

  // Buffer read port
  output logic                                read_valid,
  output logic                                read_buffer,
  output logic [5:0]                          read_address,
  output logic                                release_valid,
  output logic                                release_buffer,
  input  logic [BUFFERS_PER_LANE-1:0][255:0]  read_data,

  // Link space
  input  logic                                link_space,
  output logic                                link_reserve,

  // Values
  output logic                                value_valid,
  output logic [VALUES_PER_CYCLE-1:0][31:0]   value_data,
  output logic [VALUES_PER_CYCLE-1:0]         value_live,
  output logic [8:0]                          value_row,
  output logic [1:0]                          value_column,
  output logic [1:0]                          value_column_ahead,
  output logic [4:0]                          value_slot,
  output logic                                value_error,
  output logic [9:0]                          value_rows
);

  localparam int ROWS        = 512;
  localparam int ALIGN_BITS  = VALUES_PER_CYCLE * 32;
  localparam int COARSE_BITS = ALIGN_BITS + 15;
  localparam int PART_BITS   = 47;

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic               issue_valid;
  logic               issue_new_word;
  logic               page_active;
  logic               last_buffer;

  logic               page_buffer;
  logic [5:0]         page_width;
  logic [8:0]         page_stride;
  logic [6:0]         page_beats;
  logic [1:0]         page_column;
  logic [4:0]         page_slot;
  logic               page_error;
  logic               page_final;

  logic [6:0]         cur_beats;
  logic               cur_ended;
  logic [BUFFERS_PER_LANE-1:0] startable;

  logic [14:0]        group_first_bit;
  logic [14:0]        group_last_bit;
  logic [8:0]         group_row;
  logic signed [15:0] group_room;

  logic [14:0]        next_last_bit;
  logic [6:0]         next_word;
  logic               next_new_word;
  logic               next_read;
  logic               next_last_read;
  logic [9:0]         next_row;
  logic               next_more;
  logic               next_wait;

  logic               start_buffer;
  logic [5:0]         start_width;
  logic [8:0]         start_stride;
  logic               start_last_read;

  logic               select_buffer;
  logic               candidate;
  logic               want_read;
  logic               want_last_read;
  logic               want_emit;
  logic               issue;
  logic [6:0]         read_word;

  function automatic logic emits(input logic [4:0] row);
    emits = (6'(row) + 6'(VALUES_PER_CYCLE)) >= 6'd32;
  endfunction

  // Beats of the open page: written so far while its buffer fills, final
  // once it has ended. The count is kept from the page's last read on, since
  // the buffer may then be dispatched again.
  always_comb begin
    cur_beats = page_final ? page_beats : buffer_beats[page_buffer];
    cur_ended = page_final || buffer_ready[page_buffer];
  end

  // Next group of the open page. A word is read once written; the last word
  // is known only once the page has ended.
  always_comb begin
    next_last_bit  = group_last_bit + 15'(page_stride);
    next_word      = next_last_bit[14:8];
    next_new_word  = next_word != group_last_bit[14:8];
    next_read      = next_new_word && (next_word < cur_beats);
    next_wait      = next_new_word && !cur_ended && (next_word >= cur_beats);
    next_last_read = next_new_word && cur_ended && (next_word == cur_beats - 7'd1);
    next_row       = 10'(group_row) + 10'(VALUES_PER_CYCLE);
    next_more      = (next_row + 10'(VALUES_PER_CYCLE)) < 10'(ROWS);
  end

  // First group of the next page, alternating when both buffers can start. A
  // page starts once its first word is written, ahead of its last beat.
  always_comb begin
    for (int b = 0; b < BUFFERS_PER_LANE; b++) begin
      startable[b] = buffer_ready[b] || (buffer_filling[b] && buffer_beats[b] != 7'd0);
    end
    start_buffer    = startable[~last_buffer] ? ~last_buffer : last_buffer;
    start_width     = {1'b0, buffer_width[start_buffer]} + 6'd1;
    start_stride    = 9'(VALUES_PER_CYCLE * start_width);
    start_last_read = buffer_ready[start_buffer] && buffer_beats[start_buffer] == 7'd1;
  end

  // The read of a page's last word waits for its tlast, so the page error is final
  always_comb begin
    read_word = page_active ? next_word : 7'd0;
    if (page_active) begin
      select_buffer  = page_buffer;
      candidate      = 1'b1;
      want_read      = next_read;
      want_last_read = next_last_read;
      want_emit      = emits(next_row[4:0]);
    end else begin
      select_buffer  = start_buffer;
      candidate      = |startable;
      want_read      = 1'b1;
      want_last_read = start_last_read;
      want_emit      = emits(5'd0);
    end
    issue = candidate
         && !(page_active && next_wait)
         && !(want_read && buffer_writing[select_buffer])
         && !(want_read && buffer_held[select_buffer] && read_word == buffer_beats[select_buffer] - 7'd1)
         && !(want_last_read && !buffer_tlast[select_buffer])
         && !(want_emit && !link_space);
  end

  assign read_valid     = issue && want_read;
  assign read_buffer    = select_buffer;
  assign read_address   = page_active ? next_word[5:0] : 6'd0;
  assign release_valid  = issue && want_last_read;
  assign release_buffer = select_buffer;
  assign link_reserve   = issue && want_emit;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid    <= 1'b0;
      issue_new_word <= 1'b0;
      page_active    <= 1'b0;
      last_buffer    <= 1'b1;
    end else begin
      issue_valid    <= issue;
      issue_new_word <= issue && (!page_active || next_new_word);
      if (issue) begin
        page_active <= !page_active || next_more;
      end
      if (issue && !page_active) begin
        last_buffer <= start_buffer;
      end
    end
  end

  // Page description is copied when the first word is read
  always_ff @(posedge clk) begin
    if (issue && page_active) begin
      group_first_bit <= group_last_bit + 15'd1;
      group_last_bit  <= next_last_bit;
      group_row       <= next_row[8:0];
      group_room      <= 16'({cur_beats, 8'd0}) - 16'(group_last_bit) - 16'd1;
      if (next_last_read) begin
        page_error <= buffer_error[page_buffer];
        page_final <= 1'b1;
        page_beats <= cur_beats;
      end
    end
    if (issue && !page_active) begin
      page_buffer     <= start_buffer;
      page_width      <= start_width;
      page_stride     <= start_stride;
      page_beats      <= buffer_beats[start_buffer];
      page_final      <= start_last_read;
      page_column     <= buffer_column[start_buffer];
      page_slot       <= buffer_slot[start_buffer];
      page_error      <= start_last_read && buffer_error[start_buffer];
      group_first_bit <= 15'd0;
      group_last_bit  <= 15'(start_stride) - 15'd1;
      group_row       <= 9'd0;
      group_room      <= 16'({buffer_beats[start_buffer], 8'd0});
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic                        read_stage_valid;
  logic                        read_stage_new_word;
  logic                        read_stage_buffer;
  logic [7:0]                  read_stage_offset;
  logic                        read_stage_straddle;
  logic [VALUES_PER_CYCLE-1:0] read_stage_live;
  logic [8:0]                  read_stage_row;
  logic [5:0]                  read_stage_width;
  logic [1:0]                  read_stage_column;
  logic [4:0]                  read_stage_slot;
  logic                        read_stage_error;

  logic [VALUES_PER_CYCLE-1:0] room_live;

  // A row is live only if its last bit lies in a written beat
  always_comb begin
    for (int i = 0; i < VALUES_PER_CYCLE; i++) begin
      room_live[i] = group_room >= $signed(16'((i + 1) * page_width));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage_valid    <= 1'b0;
      read_stage_new_word <= 1'b0;
    end else begin
      read_stage_valid    <= issue_valid;
      read_stage_new_word <= issue_new_word;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_buffer   <= page_buffer;
    read_stage_offset   <= group_first_bit[7:0];
    read_stage_straddle <= group_last_bit[14:8] != group_first_bit[14:8];
    read_stage_live     <= room_live;
    read_stage_row      <= group_row;
    read_stage_width    <= page_width;
    read_stage_column   <= page_column;
    read_stage_slot     <= page_slot;
    read_stage_error    <= page_error;
  end

  // ==========================================================================
  // Word window
  // ==========================================================================

  logic                        window_clk;
  logic [255:0]                word_high;
  logic [255:0]                word_low;

  logic                        window_valid;
  logic [7:0]                  window_offset;
  logic                        window_straddle;
  logic [VALUES_PER_CYCLE-1:0] window_live;
  logic [8:0]                  window_row;
  logic [5:0]                  window_width;
  logic [1:0]                  window_column;
  logic [4:0]                  window_slot;
  logic                        window_error;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (read_stage_new_word),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Past the written beats no word is read and the memory output holds. The
  // rows that reach such a word are not live, so its contents do not matter.
  always_ff @(posedge window_clk) begin
    word_high <= read_data[read_stage_buffer];
    word_low  <= word_high;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_offset   <= read_stage_offset;
    window_straddle <= read_stage_straddle;
    window_live     <= read_stage_live;
    window_row      <= read_stage_row;
    window_width    <= read_stage_width;
    window_column   <= read_stage_column;
    window_slot     <= read_stage_slot;
    window_error    <= read_stage_error;
  end

  // ==========================================================================
  // Group alignment, coarse then fine
  // ==========================================================================

  logic [511:0]                window_bits;
  logic [COARSE_BITS-1:0]      coarse_shifted;

  logic [COARSE_BITS-1:0]      coarse_data;
  logic                        coarse_valid;
  logic [3:0]                  coarse_offset;
  logic [VALUES_PER_CYCLE-1:0] coarse_live;
  logic [8:0]                  coarse_row;
  logic [5:0]                  coarse_width;
  logic [1:0]                  coarse_column;
  logic [4:0]                  coarse_slot;
  logic                        coarse_error;

  logic [ALIGN_BITS-1:0]       aligned_data;
  logic                        aligned_valid;
  logic [VALUES_PER_CYCLE-1:0][7:0] aligned_shift;
  logic [VALUES_PER_CYCLE-1:0] aligned_live;
  logic [8:0]                  aligned_row;
  logic [5:0]                  aligned_width;
  logic [1:0]                  aligned_column;
  logic [4:0]                  aligned_slot;
  logic                        aligned_error;

  always_comb begin
    window_bits    = window_straddle ? {word_high, word_low} : {256'd0, word_high};
    coarse_shifted = COARSE_BITS'(window_bits >> {window_offset[7:4], 4'd0});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid  <= 1'b0;
      aligned_valid <= 1'b0;
    end else begin
      coarse_valid  <= window_valid;
      aligned_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    coarse_data   <= coarse_shifted;
    coarse_offset <= window_offset[3:0];
    coarse_live   <= window_live;
    coarse_row    <= window_row;
    coarse_width  <= window_width;
    coarse_column <= window_column;
    coarse_slot   <= window_slot;
    coarse_error  <= window_error;
  end

  always_ff @(posedge clk) begin
    aligned_data   <= ALIGN_BITS'(coarse_data >> coarse_offset);
    for (int i = 0; i < VALUES_PER_CYCLE; i++) begin
      aligned_shift[i] <= 8'(i * coarse_width);
    end
    aligned_live   <= coarse_live;
    aligned_row    <= coarse_row;
    aligned_width  <= coarse_width;
    aligned_column <= coarse_column;
    aligned_slot   <= coarse_slot;
    aligned_error  <= coarse_error;
  end

  // ==========================================================================
  // Value extraction, coarse then fine
  // ==========================================================================

  logic [VALUES_PER_CYCLE-1:0][PART_BITS-1:0] part_data;
  logic [VALUES_PER_CYCLE-1:0][3:0]           part_shift;
  logic [31:0]                                part_mask;
  logic                                       part_valid;
  logic [VALUES_PER_CYCLE-1:0]                part_live;
  logic [8:0]                                 part_row;
  logic [1:0]                                 part_column;
  logic [4:0]                                 part_slot;
  logic                                       part_error;
  logic [3:0]                                 part_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid  <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      part_valid  <= aligned_valid;
      value_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VALUES_PER_CYCLE; i++) begin
      part_data[i]  <= PART_BITS'(aligned_data >> {aligned_shift[i][7:4], 4'd0});
      part_shift[i] <= aligned_shift[i][3:0];
    end
    part_mask   <= 32'hffff_ffff >> (6'd32 - aligned_width);
    part_live   <= aligned_live;
    part_row    <= aligned_row;
    part_column <= aligned_column;
    part_slot   <= aligned_slot;
    part_error  <= aligned_error;
  end

  assign value_column_ahead = part_column;

  // Live rows of the page so far
  always_comb begin
    part_count = '0;
    for (int i = 0; i < VALUES_PER_CYCLE; i++) begin
      part_count = part_count + 4'(part_live[i]);
    end
  end

  // The live rows of a page are a prefix, so their count is the page's row
  // limit. It is final with the last group and stays off the compare path.
  always_ff @(posedge clk) begin
    if (part_valid) begin
      value_rows <= ((part_row == 9'd0) ? 10'd0 : value_rows) + 10'(part_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VALUES_PER_CYCLE; i++) begin
      value_data[i] <= 32'(part_data[i] >> part_shift[i]) & part_mask;
    end
    value_live   <= part_live;
    value_row    <= part_row;
    value_column <= part_column;
    value_slot   <= part_slot;
    value_error  <= part_error;
  end

endmodule
