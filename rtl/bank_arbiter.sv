// ============================================================================
// bank_arbiter.sv    Link buffers and round-robin bank write arbitration
// ============================================================================

module bank_arbiter
  import zone_scan_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Links, after the edge registers
  input  logic [LANES-1:0]        link_valid,
  input  logic [LANES*5-1:0]      link_slot,
  input  logic [LANES*2-1:0]      link_column,
  input  logic [LANES*3-1:0]      link_word,
  input  logic [LANES-1:0]        link_half,
  input  logic [LANES*32-1:0]     link_data,
  input  logic [LANES-1:0]        link_last,
  input  logic [LANES-1:0]        link_error,
  input  logic [LANES*10-1:0]     link_rows,
  output logic [LANES-1:0]        link_release,

  // Bank write ports
  output logic [2*COLUMNS-1:0]    write_enable,
  output logic [2*COLUMNS*7-1:0]  write_address,
  output logic [2*COLUMNS*32-1:0] write_data,
  output logic [2*COLUMNS-1:0]    write_upper,
  output logic [2*COLUMNS-1:0]    write_lower,

  // Last half-word of a page, in step with its bank write
  output logic [LANES-1:0]        last_write_valid,
  output logic [LANES*5-1:0]      last_write_slot,
  output logic [LANES*2-1:0]      last_write_column,
  output logic [LANES-1:0]        last_write_error,
  output logic [LANES*10-1:0]     last_write_rows
);

  localparam int BANKS        = 2 * COLUMNS;
  localparam int POINTER_BITS = (LINK_CREDITS <= 2) ? 1 : (LINK_CREDITS <= 4) ? 2 : (LINK_CREDITS <= 8) ? 3 : 4;
  localparam int FILL_BITS    = POINTER_BITS + 1;

  // ==========================================================================
  // Link buffers
  // ==========================================================================

  logic [4:0]              entry_slot   [LANES][LINK_CREDITS];
  logic [1:0]              entry_column [LANES][LINK_CREDITS];
  logic [2:0]              entry_word   [LANES][LINK_CREDITS];
  logic                    entry_half   [LANES][LINK_CREDITS];
  logic [31:0]             entry_data   [LANES][LINK_CREDITS];
  logic                    entry_last   [LANES][LINK_CREDITS];
  logic                    entry_error  [LANES][LINK_CREDITS];
  logic [9:0]              entry_rows   [LANES][LINK_CREDITS];

  logic [POINTER_BITS-1:0] write_pointer [LANES];
  logic [POINTER_BITS-1:0] read_pointer  [LANES];
  logic [FILL_BITS-1:0]    fill          [LANES];
  logic [LANES-1:0]        pop;

  // An entry loads only on a push to it, so each entry's 55 flops sit behind
  // a clock gate of their own instead of a hold multiplexer on every bit.
  for (genvar i = 0; i < LANES; i++) begin : g_link
    for (genvar p = 0; p < LINK_CREDITS; p++) begin : g_entry
      logic        push_clk;
      logic [4:0]  slot;
      logic [1:0]  column;
      logic [2:0]  word;
      logic        half;
      logic [31:0] data;
      logic        last;
      logic        error;
      logic [9:0]  rows;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (link_valid[i] && (write_pointer[i] == POINTER_BITS'(p))),
        .test_enable (scan_en),
        .gated_clk   (push_clk)
      );

      always_ff @(posedge push_clk) begin
        slot   <= link_slot[5*i +: 5];
        column <= link_column[2*i +: 2];
        word   <= link_word[3*i +: 3];
        half   <= link_half[i];
        data   <= link_data[32*i +: 32];
        last   <= link_last[i];
        error  <= link_error[i];
        rows   <= link_rows[10*i +: 10];
      end

      assign entry_slot[i][p]   = slot;
      assign entry_column[i][p] = column;
      assign entry_word[i][p]   = word;
      assign entry_half[i][p]   = half;
      assign entry_data[i][p]   = data;
      assign entry_last[i][p]   = last;
      assign entry_error[i][p]  = error;
      assign entry_rows[i][p]   = rows;
    end
  end

  // The lane sends only with a credit, so a push never meets a full buffer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (core_reset) begin
        write_pointer[i] <= '0;
        read_pointer[i]  <= '0;
        fill[i]          <= '0;
      end
      else begin
        if (link_valid[i]) begin
          write_pointer[i] <= (write_pointer[i] == POINTER_BITS'(LINK_CREDITS - 1)) ? '0 : write_pointer[i] + 1'b1;
        end
        if (pop[i]) begin
          read_pointer[i] <= (read_pointer[i] == POINTER_BITS'(LINK_CREDITS - 1)) ? '0 : read_pointer[i] + 1'b1;
        end
        fill[i] <= fill[i] + FILL_BITS'(link_valid[i]) - FILL_BITS'(pop[i]);
      end
    end
  end

  assign link_release = pop;

  // ==========================================================================
  // Buffer heads
  // ==========================================================================

  logic             head_valid  [LANES];
  logic [4:0]       head_slot   [LANES];
  logic [2:0]       head_word   [LANES];
  logic [2:0]       head_bank   [LANES];
  logic             head_half   [LANES];
  logic [31:0]      head_data   [LANES];
  logic             head_last   [LANES];
  logic             head_error  [LANES];
  logic [9:0]       head_rows   [LANES];
  logic [1:0]       head_column [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_valid[i]  = (fill[i] != '0);
      head_slot[i]   = entry_slot[i][read_pointer[i]];
      head_column[i] = entry_column[i][read_pointer[i]];
      head_word[i]   = entry_word[i][read_pointer[i]];
      head_half[i]   = entry_half[i][read_pointer[i]];
      head_data[i]   = entry_data[i][read_pointer[i]];
      head_last[i]   = entry_last[i][read_pointer[i]];
      head_error[i]  = entry_error[i][read_pointer[i]];
      head_rows[i]   = entry_rows[i][read_pointer[i]];
      head_bank[i]   = {head_column[i], head_word[i][0]};
    end
  end

  // ==========================================================================
  // Round-robin grant per bank
  // ==========================================================================

  logic [LANES-1:0] request    [BANKS];
  logic [LANES-1:0] grant      [BANKS];
  logic [1:0]       last_grant [BANKS];
  logic             granted;
  logic [1:0]       candidate;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        request[b][i] = head_valid[i] && (head_bank[i] == 3'(b));
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      grant[b] = '0;
      granted  = 1'b0;
      for (int offset = 1; offset <= LANES; offset++) begin
        candidate = last_grant[b] + 2'(offset);
        if (!granted && request[b][candidate]) begin
          grant[b][candidate] = 1'b1;
          granted             = 1'b1;
        end
      end
    end

    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop = pop | grant[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (core_reset) begin
        last_grant[b] <= 2'(LANES - 1);
      end
      else begin
        for (int i = 0; i < LANES; i++) begin
          if (grant[b][i]) begin
            last_grant[b] <= 2'(i);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Bank write registers
  // ==========================================================================

  logic [6:0]  next_address [BANKS];
  logic [31:0] next_data    [BANKS];
  logic        next_upper   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_address[b] = '0;
      next_data[b]    = '0;
      next_upper[b]   = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (grant[b][i]) begin
          next_address[b] = next_address[b] | {head_slot[i], head_word[i][2:1]};
          next_data[b]    = next_data[b] | head_data[i];
          next_upper[b]   = next_upper[b] | head_half[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (core_reset) begin
        write_enable[b] <= 1'b0;
      end
      else begin
        write_enable[b] <= |grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      write_address[7*b +: 7] <= next_address[b];
      write_data[32*b +: 32]  <= next_data[b];
      write_upper[b]          <= next_upper[b];
      write_lower[b]          <= ~next_upper[b];
    end
  end

  // ==========================================================================
  // Page completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (core_reset) begin
        last_write_valid[i] <= 1'b0;
      end
      else begin
        last_write_valid[i] <= pop[i] && head_last[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      last_write_slot[5*i +: 5]   <= head_slot[i];
      last_write_column[2*i +: 2] <= head_column[i];
      last_write_error[i]         <= head_error[i];
      last_write_rows[10*i +: 10] <= head_rows[i];
    end
  end

endmodule
