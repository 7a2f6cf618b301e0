// ============================================================================
// ahb_registers.sv    AHB-Lite register file, fabric clock domain
// ============================================================================

module ahb_registers
  import zone_scan_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,

  // AHB-Lite subordinate
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  // Query control
  input  logic                 busy,
  output logic                 start,
  output logic                 close,

  // Status copied from the core
  input  logic                 header_error,
  input  logic                 page_error,
  input  logic                 stale_data,
  input  logic [15:0]          pages_fetched,
  input  logic [15:0]          pages_dropped,
  input  logic [15:0]          row_groups_sent,
  input  logic [15:0]          headers_rejected,
  input  logic [15:0]          stale_beats,

  // Configuration holding registers
  output logic [COLUMNS-1:0]   column_enable,
  output logic [15:0]          combine_table,
  output logic [15:0]          range_enable,
  output logic [15:0]          row_groups,
  output logic [511:0]         range_low,
  output logic [511:0]         range_high
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [9:0] WORD_CONTROL          = 10'h000;
  localparam logic [9:0] WORD_STATUS           = 10'h001;
  localparam logic [9:0] WORD_COLUMN_ENABLE    = 10'h002;
  localparam logic [9:0] WORD_COMBINE_TABLE    = 10'h003;
  localparam logic [9:0] WORD_RANGE_ENABLE     = 10'h004;
  localparam logic [9:0] WORD_ROW_GROUPS       = 10'h005;
  localparam logic [9:0] WORD_PAGES_FETCHED    = 10'h008;
  localparam logic [9:0] WORD_PAGES_DROPPED    = 10'h009;
  localparam logic [9:0] WORD_ROW_GROUPS_SENT  = 10'h00A;
  localparam logic [9:0] WORD_HEADERS_REJECTED = 10'h00B;
  localparam logic [9:0] WORD_STALE_BEATS      = 10'h00C;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       access_q;
  logic       write_q;
  logic [9:0] word_q;

  // hresetn can fall at any time. Only access_q takes it, so an access either
  // reaches its data phase whole or not at all, and the word and direction
  // never mix old and reset bits.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      access_q <= 1'b0;
    end else begin
      access_q <= ahb_hsel & ahb_htrans[1] & ahb_hready;
    end
    write_q <= ahb_hwrite;
    word_q  <= ahb_haddr[11:2];
  end

  // ==========================================================================
  // Data phase decode
  // ==========================================================================

  logic       write_active;
  logic       range_word;
  logic [3:0] range_index;
  logic       config_word;
  logic       config_write;
  logic       control_write;
  logic       status_write;

  // The data phase takes no term of hresetn. The holding registers' enables
  // then come from flops alone, so a write whose data phase ends as hresetn
  // falls is written whole.
  assign write_active = access_q & write_q;

  assign range_word  = (word_q[9:5] == 5'b00010);
  assign range_index = word_q[4:1];
  assign config_word = range_word
                     | (word_q == WORD_COLUMN_ENABLE)
                     | (word_q == WORD_COMBINE_TABLE)
                     | (word_q == WORD_RANGE_ENABLE)
                     | (word_q == WORD_ROW_GROUPS);

  assign config_write  = write_active & config_word & ~busy;
  assign control_write = write_active & (word_q == WORD_CONTROL);
  assign status_write  = write_active & (word_q == WORD_STATUS);

  // ==========================================================================
  // Configuration holding registers
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (config_write && word_q == WORD_COLUMN_ENABLE) begin
      column_enable <= ahb_hwdata[COLUMNS-1:0];
    end
    if (config_write && word_q == WORD_COMBINE_TABLE) begin
      combine_table <= ahb_hwdata[15:0];
    end
    if (config_write && word_q == WORD_RANGE_ENABLE) begin
      range_enable <= ahb_hwdata[15:0];
    end
    if (config_write && word_q == WORD_ROW_GROUPS) begin
      row_groups <= ahb_hwdata[15:0];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_range
    always_ff @(posedge hclk) begin
      if (config_write && range_word && range_index == index && !word_q[0]) begin
        range_low[32*index +: 32] <= ahb_hwdata;
      end
      if (config_write && range_word && range_index == index && word_q[0]) begin
        range_high[32*index +: 32] <= ahb_hwdata;
      end
    end
  end

  // ==========================================================================
  // Control and status
  // ==========================================================================

  logic start_write;
  logic start_refused;
  logic write_ignored;

  assign start_write = control_write & ahb_hwdata[0];
  assign start       = start_write & ~busy & ~combine_table[0] & (row_groups != 16'd0);
  assign close       = control_write & ahb_hwdata[1] & busy;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_refused <= 1'b0;
      write_ignored <= 1'b0;
    end else begin
      if (start_write && !start) begin
        start_refused <= 1'b1;
      end else if (status_write && ahb_hwdata[8]) begin
        start_refused <= 1'b0;
      end
      if (write_active && config_word && busy) begin
        write_ignored <= 1'b1;
      end else if (status_write && ahb_hwdata[9]) begin
        write_ignored <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The read data is taken at the end of the address phase, so ahb_hrdata
  // comes straight from a flop. A write in the data phase that ends on the
  // same edge has not landed yet, so the read takes the values that the write
  // leaves: ahb_hwdata for the word being written, and the next values of the
  // STATUS flags and copies.
  logic        read_capture;
  logic [9:0]  read_address;
  logic        read_range;
  logic [3:0]  read_range_index;
  logic        written;
  logic [31:0] written_mask;
  logic [31:0] read_word;

  assign read_capture     = ahb_hsel & ahb_htrans[1] & ahb_hready & ~ahb_hwrite;
  assign read_address     = ahb_haddr[11:2];
  assign read_range       = (read_address[9:5] == 5'b00010);
  assign read_range_index = read_address[4:1];

  assign written      = config_write & (word_q == read_address);
  assign written_mask = read_range                             ? 32'hFFFF_FFFF
                      : (read_address == WORD_COLUMN_ENABLE)   ? 32'((1 << COLUMNS) - 1)
                      :                                          32'h0000_FFFF;

  // Status next values
  logic        busy_next;
  logic        start_refused_next;
  logic        write_ignored_next;

  assign busy_next          = busy | start;
  assign start_refused_next = (start_write & ~start) | (start_refused & ~(status_write & ahb_hwdata[8]));
  assign write_ignored_next = (write_active & config_word & busy) | (write_ignored & ~(status_write & ahb_hwdata[9]));

  // An accepted START clears the status copies on the same edge
  always_comb begin
    read_word = 32'd0;
    if (written) begin
      read_word = ahb_hwdata & written_mask;
    end else if (read_range) begin
      read_word = read_address[0] ? range_high[32*read_range_index +: 32] : range_low[32*read_range_index +: 32];
    end else begin
      case (read_address)
        WORD_STATUS: begin
          read_word[0]  = busy_next;
          read_word[8]  = start_refused_next;
          read_word[9]  = write_ignored_next;
          read_word[16] = header_error & ~start;
          read_word[17] = page_error & ~start;
          read_word[18] = stale_data & ~start;
        end
        WORD_COLUMN_ENABLE:    read_word[COLUMNS-1:0] = column_enable;
        WORD_COMBINE_TABLE:    read_word[15:0] = combine_table;
        WORD_RANGE_ENABLE:     read_word[15:0] = range_enable;
        WORD_ROW_GROUPS:       read_word[15:0] = row_groups;
        WORD_PAGES_FETCHED:    read_word[15:0] = start ? 16'd0 : pages_fetched;
        WORD_PAGES_DROPPED:    read_word[15:0] = start ? 16'd0 : pages_dropped;
        WORD_ROW_GROUPS_SENT:  read_word[15:0] = start ? 16'd0 : row_groups_sent;
        WORD_HEADERS_REJECTED: read_word[15:0] = start ? 16'd0 : headers_rejected;
        WORD_STALE_BEATS:      read_word[15:0] = start ? 16'd0 : stale_beats;
        default:               read_word = 32'd0;
      endcase
    end
  end

  // ahb_hrdata is 0 outside a read's data phase, and through a fabric reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (read_capture) begin
      ahb_hrdata <= read_word;
    end else begin
      ahb_hrdata <= 32'd0;
    end
  end

  // No wait states and no error responses
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

endmodule
