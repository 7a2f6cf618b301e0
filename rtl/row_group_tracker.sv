// ============================================================================
// row_group_tracker.sv    Per-slot descriptors, column completion, ring head
// ============================================================================

module row_group_tracker
  import zone_scan_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // Descriptor of a closed row group
  input  logic                desc_valid,
  input  logic [4:0]          desc_slot,
  input  logic [15:0]         desc_row_group,
  input  logic [COLUMNS-1:0]  desc_live,
  input  logic                desc_error,

  // Last half-words written to the banks
  input  logic [LANES-1:0]    last_write_valid,
  input  logic [LANES*5-1:0]  last_write_slot,
  input  logic [LANES*2-1:0]  last_write_column,
  input  logic [LANES-1:0]    last_write_error,
  input  logic [LANES*10-1:0] last_write_rows,

  // Head slot
  output logic [4:0]          head_slot,
  output logic                head_ready,
  output logic [COLUMNS-1:0]  head_live,
  output logic [15:0]         head_row_group,
  output logic                head_error,
  output logic [9:0]          head_rows,
  input  logic                head_sent,

  // Oldest slot, freed once its last beat leaves
  input  logic                group_sent,
  output logic                slot_free
);

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0]   described;
  logic [15:0]        row_group   [SLOTS];
  logic [COLUMNS-1:0] live        [SLOTS];
  logic [SLOTS-1:0]   group_error;
  logic [COLUMNS-1:0] complete    [SLOTS];
  logic [SLOTS-1:0]   page_error;
  logic [9:0]         row_limit   [SLOTS];
  logic [SLOTS-1:0]   ready;
  logic [4:0]         free_slot;

  // Completions per slot
  logic [COLUMNS-1:0] finished      [SLOTS];
  logic [SLOTS-1:0]   finished_error;
  logic [9:0]         finished_rows [SLOTS];
  logic [9:0]         lane_rows     [LANES];

  // Each lane takes the least row limit of the completions for its slot in
  // this cycle, so the lanes that meet in one slot offer the same value.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_rows[i] = last_write_rows[10*i +: 10];
      for (int j = 0; j < LANES; j++) begin
        if ((j != i)
            && last_write_valid[j]
            && (last_write_slot[5*j +: 5] == last_write_slot[5*i +: 5])
            && (last_write_rows[10*j +: 10] < lane_rows[i])) begin
          lane_rows[i] = last_write_rows[10*j +: 10];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      finished[s]       = '0;
      finished_error[s] = 1'b0;
      finished_rows[s]  = '0;
      for (int i = 0; i < LANES; i++) begin
        if (last_write_valid[i] && (last_write_slot[5*i +: 5] == 5'(s))) begin
          finished[s][last_write_column[2*i +: 2]] = 1'b1;
          finished_error[s] = finished_error[s] | last_write_error[i];
          finished_rows[s]  = finished_rows[s] | lane_rows[i];
        end
      end
    end
  end

  // Descriptor fields are datapath and keep their values after a free. Each
  // slot's fields load about once per row group, so they sit behind a clock
  // gate of their own instead of a hold multiplexer on every bit.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               descriptor_clk;
    logic [15:0]        slot_row_group;
    logic [COLUMNS-1:0] slot_live;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_valid && (desc_slot == 5'(s))),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      slot_row_group <= desc_row_group;
      slot_live      <= desc_live;
    end

    assign row_group[s] = slot_row_group;
    assign live[s]      = slot_live;
  end

  // A free clears the slot ahead of any set in the same cycle, so a stray
  // completion for the slot being freed can never mark its next row group.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (core_reset) begin
        described[s]   <= 1'b0;
        group_error[s] <= 1'b0;
        complete[s]    <= '0;
        page_error[s]  <= 1'b0;
        row_limit[s]   <= 10'd512;
        ready[s]       <= 1'b0;
      end
      else if (group_sent && (free_slot == 5'(s))) begin
        described[s]   <= 1'b0;
        group_error[s] <= 1'b0;
        complete[s]    <= '0;
        page_error[s]  <= 1'b0;
        row_limit[s]   <= 10'd512;
        ready[s]       <= 1'b0;
      end
      else begin
        if (desc_valid && (desc_slot == 5'(s))) begin
          described[s]   <= 1'b1;
          group_error[s] <= desc_error;
        end
        complete[s]   <= complete[s] | finished[s];
        page_error[s] <= page_error[s] | finished_error[s];
        if ((finished[s] != '0) && (finished_rows[s] < row_limit[s])) begin
          row_limit[s] <= finished_rows[s];
        end
        ready[s]      <= described[s] && ((live[s] & ~complete[s]) == '0);
      end
    end
  end

  // ==========================================================================
  // Ring pointers
  // ==========================================================================

  // The head moves on when a slot's last beat is issued, so the next slot
  // starts without a gap. The slot itself is freed a few cycles later, when
  // that beat leaves the partition, and the free pointer trails the head.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_slot <= '0;
      free_slot <= '0;
    end
    else begin
      if (head_sent) begin
        head_slot <= head_slot + 1'b1;
      end
      if (group_sent) begin
        free_slot <= free_slot + 1'b1;
      end
    end
  end

  assign head_ready     = ready[head_slot];
  assign head_live      = live[head_slot];
  assign head_row_group = row_group[head_slot];
  assign head_error     = group_error[head_slot] | page_error[head_slot];
  assign head_rows      = row_limit[head_slot];
  assign slot_free      = group_sent;

endmodule
