// ============================================================================
// header_fifo.sv    Header port and 64-entry header FIFO
// ============================================================================

module header_fifo
  import zone_scan_pkg::*;
(
  input  logic           clk,
  input  logic           core_reset,

  // Header port
  input  logic           hdr_tvalid,
  output logic           hdr_tready,
  input  logic [127:0]   hdr_tdata,
  input  logic           admit,
  output logic           port_valid,
  output logic [15:0]    port_row_group,
  output logic [1:0]     port_column,

  // Head of the FIFO
  output logic           head_valid,
  output logic [127:0]   head_data,
  output logic [1:0]     head_next_column,
  input  logic           head_pop,
  output logic           empty
);

  localparam int DEPTH_BITS = $clog2(HEADER_FIFO_DEPTH);
  localparam int QUEUE      = 3;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                accept;
  logic                in_valid;
  logic [127:0]        in_data;
  logic [DEPTH_BITS:0] stored;

  assign accept = hdr_tvalid & hdr_tready;

  // The count covers every header from its acceptance to its pop. It assumes
  // an acceptance on the coming edge and no pop, so hdr_tready can come
  // straight from a flop. The room test is written without an adder because
  // admit arrives late: stored + hdr_tready < 64 is stored < 64 with stored
  // short of 63 while hdr_tready is high.
  logic room;

  assign room = ~stored[DEPTH_BITS] & ~(hdr_tready & (&stored[DEPTH_BITS-1:0]));
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hdr_tready <= 1'b0;
      in_valid   <= 1'b0;
      stored     <= '0;
    end else begin
      hdr_tready <= admit & room;
      in_valid   <= accept;
      stored     <= stored + {{DEPTH_BITS{1'b0}}, accept} - {{DEPTH_BITS{1'b0}}, head_pop};
    end
  end

  room_rule : assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
    room == ({1'b0, stored} + {{DEPTH_BITS+1{1'b0}}, hdr_tready} < (DEPTH_BITS+2)'(HEADER_FIFO_DEPTH)));

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= hdr_tdata;
    end
  end

  assign empty          = (stored == '0);
  assign port_valid     = in_valid;
  assign port_row_group = in_data[HDR_ROW_GROUP_LSB +: 16];
  assign port_column    = in_data[HDR_COLUMN_LSB +: 2];

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic                  bypass;
  logic                  sram_write;
  logic                  read_issue;
  logic                  read_pending;
  logic                  read_landing;
  logic [DEPTH_BITS:0]   sram_count;
  logic [DEPTH_BITS-1:0] write_index;
  logic [DEPTH_BITS-1:0] read_index;
  logic [127:0]          read_data;
  logic [1:0]            queue_count;

  // A header goes straight to the output queue when nothing older is in the
  // SRAM or on its way out of it. The choice uses registered state only,
  // because it drives the SRAM write enable.
  assign bypass     = in_valid & (sram_count == '0) & ~read_pending & ~read_landing & (queue_count != 2'(QUEUE));
  assign sram_write = in_valid & ~bypass;

  // Reads are issued while the queue, less this cycle's pop, has room for
  // every read in flight.
  assign read_issue = (sram_count != '0)
                    & ({1'b0, queue_count} - {2'd0, head_pop} + {2'd0, read_pending} + {2'd0, read_landing} < 3'(QUEUE));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sram_count   <= '0;
      write_index  <= '0;
      read_index   <= '0;
      read_pending <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      sram_count   <= sram_count + {{DEPTH_BITS{1'b0}}, sram_write} - {{DEPTH_BITS{1'b0}}, read_issue};
      read_pending <= read_issue;
      read_landing <= read_pending;
      if (sram_write) begin
        write_index <= write_index + 1'b1;
      end
      if (read_issue) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  logic [DEPTH_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address <= read_index;
    end
  end

  regfile_64x64 u_word0 (
    .clk           (clk),
    .read_enable   (read_pending),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (sram_write),
    .write_address (write_index),
    .write_data    (in_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_word1 (
    .clk           (clk),
    .read_enable   (read_pending),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (sram_write),
    .write_address (write_index),
    .write_data    (in_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The oldest header always sits in the head register, so the scheduler's
  // zone-map test starts from flops. The two spare entries behind it hold the
  // rest of the queue, and a header that finds the queue empty goes straight
  // into the head register.
  logic [127:0] write_data;
  logic [127:0] head_register;
  logic [127:0] spare_data [QUEUE-1];
  logic         spare_head;
  logic         spare_tail;
  logic         spare_any;
  logic         head_load;
  logic         head_from_spare;
  logic         spare_write;
  logic         queue_write;

  assign queue_write     = bypass | read_landing;
  assign write_data      = read_landing ? read_data : in_data;
  assign spare_any       = (queue_count > 2'd1);
  assign head_load       = ~head_valid | head_pop;
  assign head_from_spare = head_load & spare_any;
  assign spare_write     = queue_write & ~(head_load & ~spare_any);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      spare_head  <= 1'b0;
      spare_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (spare_write) begin
        spare_tail <= ~spare_tail;
      end
      if (head_from_spare) begin
        spare_head <= ~spare_head;
      end
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, head_pop};
    end
  end

  // SRAM read data goes into a queue register before any use
  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_register <= spare_data[spare_head];
    end else if (head_load && queue_write) begin
      head_register <= write_data;
    end
    if (spare_write) begin
      spare_data[spare_tail] <= write_data;
    end
  end

  assign head_valid = (queue_count != '0);
  assign head_data  = head_register;

  // Column of the header that the head register holds after this edge
  always_comb begin
    if (head_from_spare) begin
      head_next_column = spare_data[spare_head][HDR_COLUMN_LSB +: 2];
    end else if (head_load && queue_write) begin
      head_next_column = write_data[HDR_COLUMN_LSB +: 2];
    end else begin
      head_next_column = head_register[HDR_COLUMN_LSB +: 2];
    end
  end

endmodule
