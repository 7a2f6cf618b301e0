// ============================================================================
// zone_scan.sv    Zone-map scan scheduler and bitmap merge, top level
// ============================================================================

module zone_scan
  import zone_scan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  // Header stream
  input  logic                  hdr_tvalid,
  output logic                  hdr_tready,
  input  logic [127:0]          hdr_tdata,

  // Page data stream
  input  logic                  page_tvalid,
  output logic                  page_tready,
  input  logic [255:0]          page_tdata,
  input  logic [2:0]            page_tid,
  input  logic                  page_tlast,

  // Fetch requests
  output logic                  fetch_tvalid,
  input  logic                  fetch_tready,
  output logic [63:0]           fetch_tdata,

  // Selection bitmaps
  output logic                  bmp_tvalid,
  input  logic                  bmp_tready,
  output logic [63:0]           bmp_tdata,
  output logic [USER_WIDTH-1:0] bmp_tuser,
  output logic                  bmp_tlast,

  // AHB-Lite registers
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [23:0]           scan_in,
  output logic [23:0]           scan_out
);

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  logic [3:0]       core_reset_top;
  logic [LANES-1:0] core_reset_lane;
  logic             core_reset_merge;
  logic             reset_west;
  logic             reset_north;
  logic             reset_south;
  logic             reset_east;
  logic             reset_early;

  reset_control u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .core_reset_early (reset_early),
    .core_reset_top   (core_reset_top),
    .core_reset_lane  (core_reset_lane),
    .core_reset_merge (core_reset_merge)
  );

  assign reset_west  = core_reset_top[0];
  assign reset_north = core_reset_top[1];
  assign reset_south = core_reset_top[2];
  assign reset_east  = core_reset_top[3];

  // ==========================================================================
  // Registers and clock crossing
  // ==========================================================================

  logic                busy;
  logic                start;
  logic                close;
  logic [COLUMNS-1:0]  column_enable;
  logic [15:0]         combine_table;
  logic [15:0]         range_enable;
  logic [15:0]         row_groups;
  logic [511:0]        range_low;
  logic [511:0]        range_high;
  logic                status_header_error;
  logic                status_page_error;
  logic                status_stale_data;
  logic [15:0]         status_pages_fetched;
  logic [15:0]         status_pages_dropped;
  logic [15:0]         status_row_groups_sent;
  logic [15:0]         status_headers_rejected;
  logic [15:0]         status_stale_beats;

  ahb_registers u_registers (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .busy             (busy),
    .start            (start),
    .close            (close),
    .header_error     (status_header_error),
    .page_error       (status_page_error),
    .stale_data       (status_stale_data),
    .pages_fetched    (status_pages_fetched),
    .pages_dropped    (status_pages_dropped),
    .row_groups_sent  (status_row_groups_sent),
    .headers_rejected (status_headers_rejected),
    .stale_beats      (status_stale_beats),
    .column_enable    (column_enable),
    .combine_table    (combine_table),
    .range_enable     (range_enable),
    .row_groups       (row_groups),
    .range_low        (range_low),
    .range_high       (range_high)
  );

  logic                quiet_done;
  logic                quiet_done_west;
  logic                query_clear;
  logic                input_open;
  logic                close_command;
  logic                input_closed;
  logic                row_group_sent_stage;
  logic [LANES:0]      stale_stage;
  logic [LANES-1:0]    page_error_stage;
  logic                header_error;
  logic [15:0]         pages_fetched;
  logic [15:0]         pages_dropped;
  logic [15:0]         headers_rejected;
  logic [COLUMNS-1:0]  shadow_column_enable;
  logic [15:0]         shadow_range_enable;
  logic [15:0]         shadow_row_groups;
  logic [511:0]        shadow_range_low;
  logic [511:0]        shadow_range_high;
  logic                cfg_valid;
  logic [5:0]          cfg_addr;
  logic [31:0]         cfg_data;
  logic                desc_valid;
  logic                row_group_sent;

  config_bridge u_bridge (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .start                   (start),
    .close                   (close),
    .busy                    (busy),
    .column_enable           (column_enable),
    .combine_table           (combine_table),
    .range_enable            (range_enable),
    .row_groups              (row_groups),
    .range_low               (range_low),
    .range_high              (range_high),
    .status_header_error     (status_header_error),
    .status_page_error       (status_page_error),
    .status_stale_data       (status_stale_data),
    .status_pages_fetched    (status_pages_fetched),
    .status_pages_dropped    (status_pages_dropped),
    .status_row_groups_sent  (status_row_groups_sent),
    .status_headers_rejected (status_headers_rejected),
    .status_stale_beats      (status_stale_beats),
    .clk                     (clk),
    .core_reset              (reset_west),
    .core_reset_early        (reset_early),
    .scan_en                 (scan_en),
    .quiet_done              (quiet_done_west),
    .query_clear             (query_clear),
    .input_open              (input_open),
    .close_command           (close_command),
    .input_closed            (input_closed),
    .descriptor_sent         (desc_valid),
    .row_group_sent          (row_group_sent_stage),
    .stale_beat              (stale_stage),
    .page_error              (page_error_stage),
    .header_error            (header_error),
    .pages_fetched           (pages_fetched),
    .pages_dropped           (pages_dropped),
    .headers_rejected        (headers_rejected),
    .shadow_column_enable    (shadow_column_enable),
    .shadow_range_enable     (shadow_range_enable),
    .shadow_row_groups       (shadow_row_groups),
    .shadow_range_low        (shadow_range_low),
    .shadow_range_high       (shadow_range_high),
    .cfg_valid               (cfg_valid),
    .cfg_addr                (cfg_addr),
    .cfg_data                (cfg_data)
  );

  // ==========================================================================
  // Header FIFO and scheduler
  // ==========================================================================

  logic                admit;
  logic                port_valid;
  logic [15:0]         port_row_group;
  logic [1:0]          port_column;
  logic                head_valid;
  logic [127:0]        head_data;
  logic [1:0]          head_next_column;
  logic                head_pop;
  logic                fifo_empty;
  logic [LANES-1:0]    dispatch_valid;
  logic                dispatch_buffer;
  logic [4:0]          dispatch_width;
  logic [1:0]          dispatch_column;
  logic [4:0]          dispatch_slot;
  logic [LANES-1:0]    done_valid;
  logic [LANES-1:0]    done_buffer;
  logic [LANES-1:0]    scheduler_done_valid;
  logic [LANES-1:0]    scheduler_done_buffer;
  logic [4:0]          desc_slot;
  logic [15:0]         desc_row_group;
  logic [COLUMNS-1:0]  desc_live;
  logic                desc_error;
  logic                slot_free;
  logic                slot_free_stage;
  logic                buffer_wait;

  header_fifo u_header_fifo (
    .clk        (clk),
    .core_reset (reset_west),
    .hdr_tvalid (hdr_tvalid),
    .hdr_tready (hdr_tready),
    .hdr_tdata  (hdr_tdata),
    .admit      (admit),
    .port_valid     (port_valid),
    .port_row_group (port_row_group),
    .port_column    (port_column),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_next_column (head_next_column),
    .head_pop   (head_pop),
    .empty      (fifo_empty)
  );

  scan_scheduler u_scheduler (
    .clk              (clk),
    .core_reset       (reset_west),
    .scan_en          (scan_en),
    .column_enable    (shadow_column_enable),
    .range_enable     (shadow_range_enable),
    .row_groups       (shadow_row_groups),
    .range_low        (shadow_range_low),
    .range_high       (shadow_range_high),
    .query_clear      (query_clear),
    .input_open       (input_open),
    .close_command    (close_command),
    .fetch_enable     (quiet_done_west),
    .input_closed     (input_closed),
    .admit            (admit),
    .header_ready     (hdr_tready),
    .port_valid       (port_valid),
    .port_row_group   (port_row_group),
    .port_column      (port_column),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_next_column (head_next_column),
    .head_pop         (head_pop),
    .fifo_empty       (fifo_empty),
    .fetch_tvalid     (fetch_tvalid),
    .fetch_tready     (fetch_tready),
    .fetch_tdata      (fetch_tdata),
    .dispatch_valid   (dispatch_valid),
    .dispatch_buffer  (dispatch_buffer),
    .dispatch_width   (dispatch_width),
    .dispatch_column  (dispatch_column),
    .dispatch_slot    (dispatch_slot),
    .done_valid       (scheduler_done_valid),
    .done_buffer      (scheduler_done_buffer),
    .desc_valid       (desc_valid),
    .desc_slot        (desc_slot),
    .desc_row_group   (desc_row_group),
    .desc_live        (desc_live),
    .desc_error       (desc_error),
    .slot_free        (slot_free_stage),
    .pages_fetched    (pages_fetched),
    .pages_dropped    (pages_dropped),
    .headers_rejected (headers_rejected),
    .header_error     (header_error),
    .buffer_wait      (buffer_wait)
  );

  // ==========================================================================
  // Page spine
  // ==========================================================================

  logic [1:0]    west_valid;
  logic          west_buffer;
  logic [255:0]  west_data;
  logic          west_last;
  logic [1:0]    east_valid;
  logic          east_buffer;
  logic [255:0]  east_data;
  logic          east_last;
  logic          quiet_stale;

  page_spine u_spine (
    .clk         (clk),
    .core_reset  (reset_north),
    .page_tvalid (page_tvalid),
    .page_tready (page_tready),
    .page_tdata  (page_tdata),
    .page_tid    (page_tid),
    .page_tlast  (page_tlast),
    .west_valid  (west_valid),
    .west_buffer (west_buffer),
    .west_data   (west_data),
    .west_last   (west_last),
    .east_valid  (east_valid),
    .east_buffer (east_buffer),
    .east_data   (east_data),
    .east_last   (east_last),
    .quiet_stale (quiet_stale),
    .quiet_done  (quiet_done)
  );

  // The end of the quiet time takes one stage in the top west region, next to
  // the scheduler and the bridge. Arriving a cycle late only holds back the
  // first fetch and a waiting START by that cycle.
  always_ff @(posedge clk) begin
    if (reset_west) begin
      quiet_done_west <= 1'b0;
    end else begin
      quiet_done_west <= quiet_done;
    end
  end

  // ==========================================================================
  // North channel stages: configuration bus and far dispatch
  // ==========================================================================

  // Lanes 2 and 3 and the merge lie 300 to 600 um east of the scheduler, so
  // the configuration bus and their dispatches take one channel stage.
  logic          cfg_far_valid;
  logic [5:0]    cfg_far_addr;
  logic [31:0]   cfg_far_data;
  logic [1:0]    dispatch_far_valid;
  logic          dispatch_far_buffer;
  logic [4:0]    dispatch_far_width;
  logic [1:0]    dispatch_far_column;
  logic [4:0]    dispatch_far_slot;

  always_ff @(posedge clk) begin
    if (reset_north) begin
      cfg_far_valid      <= 1'b0;
      dispatch_far_valid <= '0;
    end else begin
      cfg_far_valid      <= cfg_valid;
      dispatch_far_valid <= dispatch_valid[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_far_addr <= cfg_addr;
      cfg_far_data <= cfg_data;
    end
    if (|dispatch_valid[3:2]) begin
      dispatch_far_buffer <= dispatch_buffer;
      dispatch_far_width  <= dispatch_width;
      dispatch_far_column <= dispatch_column;
      dispatch_far_slot   <= dispatch_slot;
    end
  end

  // ==========================================================================
  // West dispatch stage
  // ==========================================================================

  // Lanes 0 and 1 take their dispatches through a stage of their own, so that
  // every lane sees its dispatch as many registers after the fetch's
  // presentation as a page beat takes from page_
  logic [1:0]    dispatch_near_valid;
  logic          dispatch_near_buffer;
  logic [4:0]    dispatch_near_width;
  logic [1:0]    dispatch_near_column;
  logic [4:0]    dispatch_near_slot;

  always_ff @(posedge clk) begin
    if (reset_west) begin
      dispatch_near_valid <= '0;
    end else begin
      dispatch_near_valid <= dispatch_valid[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (|dispatch_valid[1:0]) begin
      dispatch_near_buffer <= dispatch_buffer;
      dispatch_near_width  <= dispatch_width;
      dispatch_near_column <= dispatch_column;
      dispatch_near_slot   <= dispatch_slot;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]      lane_cfg_valid;
  logic [6*LANES-1:0]    lane_cfg_addr;
  logic [32*LANES-1:0]   lane_cfg_data;
  logic [LANES-1:0]      lane_dispatch_valid;
  logic [LANES-1:0]      lane_dispatch_buffer;
  logic [5*LANES-1:0]    lane_dispatch_width;
  logic [2*LANES-1:0]    lane_dispatch_column;
  logic [5*LANES-1:0]    lane_dispatch_slot;
  logic [LANES-1:0]      lane_page_valid;
  logic [LANES-1:0]      lane_page_buffer;
  logic [256*LANES-1:0]  lane_page_data;
  logic [LANES-1:0]      lane_page_last;
  logic [LANES-1:0]      stale_beat;
  logic [LANES-1:0]      page_error;
  logic [LANES-1:0]      link_valid;
  logic [5*LANES-1:0]    link_slot;
  logic [2*LANES-1:0]    link_column;
  logic [3*LANES-1:0]    link_word;
  logic [LANES-1:0]      link_half;
  logic [32*LANES-1:0]   link_data;
  logic [LANES-1:0]      link_last;
  logic [LANES-1:0]      link_error;
  logic [10*LANES-1:0]   link_rows;
  logic [LANES-1:0]      link_credit;
  logic [LANES-1:0]      lane_link_credit;
  logic [4*LANES-1:0]    lane_scan_out;

  assign lane_cfg_valid = {cfg_far_valid, cfg_far_valid, cfg_valid, cfg_valid};
  assign lane_cfg_addr  = {cfg_far_addr, cfg_far_addr, cfg_addr, cfg_addr};
  assign lane_cfg_data  = {cfg_far_data, cfg_far_data, cfg_data, cfg_data};

  assign lane_dispatch_valid  = {dispatch_far_valid, dispatch_near_valid};
  assign lane_dispatch_buffer = {dispatch_far_buffer, dispatch_far_buffer, dispatch_near_buffer, dispatch_near_buffer};
  assign lane_dispatch_width  = {dispatch_far_width, dispatch_far_width, dispatch_near_width, dispatch_near_width};
  assign lane_dispatch_column = {dispatch_far_column, dispatch_far_column, dispatch_near_column, dispatch_near_column};
  assign lane_dispatch_slot   = {dispatch_far_slot, dispatch_far_slot, dispatch_near_slot, dispatch_near_slot};

  assign lane_page_valid  = {east_valid, west_valid};
  assign lane_page_buffer = {east_buffer, east_buffer, west_buffer, west_buffer};
  assign lane_page_data   = {east_data, east_data, west_data, west_data};
  assign lane_page_last   = {east_last, east_last, west_last, west_last};

  scan_lane u_lane0 (
    .clk             (clk),
    .core_reset      (core_reset_lane[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[8 +: 4]),
    .scan_out        (lane_scan_out[0 +: 4]),
    .cfg_valid       (lane_cfg_valid[0]),
    .cfg_addr        (lane_cfg_addr[0 +: 6]),
    .cfg_data        (lane_cfg_data[0 +: 32]),
    .dispatch_valid  (lane_dispatch_valid[0]),
    .dispatch_buffer (lane_dispatch_buffer[0]),
    .dispatch_width  (lane_dispatch_width[0 +: 5]),
    .dispatch_column (lane_dispatch_column[0 +: 2]),
    .dispatch_slot   (lane_dispatch_slot[0 +: 5]),
    .page_valid      (lane_page_valid[0]),
    .page_buffer     (lane_page_buffer[0]),
    .page_data       (lane_page_data[0 +: 256]),
    .page_last       (lane_page_last[0]),
    .done_valid      (done_valid[0]),
    .done_buffer     (done_buffer[0]),
    .stale_beat      (stale_beat[0]),
    .page_error      (page_error[0]),
    .link_valid      (link_valid[0]),
    .link_slot       (link_slot[0 +: 5]),
    .link_column     (link_column[0 +: 2]),
    .link_word       (link_word[0 +: 3]),
    .link_half       (link_half[0]),
    .link_data       (link_data[0 +: 32]),
    .link_last       (link_last[0]),
    .link_error      (link_error[0]),
    .link_rows       (link_rows[0 +: 10]),
    .link_credit     (lane_link_credit[0])
  );

  scan_lane u_lane1 (
    .clk             (clk),
    .core_reset      (core_reset_lane[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[12 +: 4]),
    .scan_out        (lane_scan_out[4 +: 4]),
    .cfg_valid       (lane_cfg_valid[1]),
    .cfg_addr        (lane_cfg_addr[6 +: 6]),
    .cfg_data        (lane_cfg_data[32 +: 32]),
    .dispatch_valid  (lane_dispatch_valid[1]),
    .dispatch_buffer (lane_dispatch_buffer[1]),
    .dispatch_width  (lane_dispatch_width[5 +: 5]),
    .dispatch_column (lane_dispatch_column[2 +: 2]),
    .dispatch_slot   (lane_dispatch_slot[5 +: 5]),
    .page_valid      (lane_page_valid[1]),
    .page_buffer     (lane_page_buffer[1]),
    .page_data       (lane_page_data[256 +: 256]),
    .page_last       (lane_page_last[1]),
    .done_valid      (done_valid[1]),
    .done_buffer     (done_buffer[1]),
    .stale_beat      (stale_beat[1]),
    .page_error      (page_error[1]),
    .link_valid      (link_valid[1]),
    .link_slot       (link_slot[5 +: 5]),
    .link_column     (link_column[2 +: 2]),
    .link_word       (link_word[3 +: 3]),
    .link_half       (link_half[1]),
    .link_data       (link_data[32 +: 32]),
    .link_last       (link_last[1]),
    .link_error      (link_error[1]),
    .link_rows       (link_rows[10 +: 10]),
    .link_credit     (lane_link_credit[1])
  );

  scan_lane u_lane2 (
    .clk             (clk),
    .core_reset      (core_reset_lane[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[16 +: 4]),
    .scan_out        (lane_scan_out[8 +: 4]),
    .cfg_valid       (lane_cfg_valid[2]),
    .cfg_addr        (lane_cfg_addr[12 +: 6]),
    .cfg_data        (lane_cfg_data[64 +: 32]),
    .dispatch_valid  (lane_dispatch_valid[2]),
    .dispatch_buffer (lane_dispatch_buffer[2]),
    .dispatch_width  (lane_dispatch_width[10 +: 5]),
    .dispatch_column (lane_dispatch_column[4 +: 2]),
    .dispatch_slot   (lane_dispatch_slot[10 +: 5]),
    .page_valid      (lane_page_valid[2]),
    .page_buffer     (lane_page_buffer[2]),
    .page_data       (lane_page_data[512 +: 256]),
    .page_last       (lane_page_last[2]),
    .done_valid      (done_valid[2]),
    .done_buffer     (done_buffer[2]),
    .stale_beat      (stale_beat[2]),
    .page_error      (page_error[2]),
    .link_valid      (link_valid[2]),
    .link_slot       (link_slot[10 +: 5]),
    .link_column     (link_column[4 +: 2]),
    .link_word       (link_word[6 +: 3]),
    .link_half       (link_half[2]),
    .link_data       (link_data[64 +: 32]),
    .link_last       (link_last[2]),
    .link_error      (link_error[2]),
    .link_rows       (link_rows[20 +: 10]),
    .link_credit     (lane_link_credit[2])
  );

  scan_lane u_lane3 (
    .clk             (clk),
    .core_reset      (core_reset_lane[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[20 +: 4]),
    .scan_out        (lane_scan_out[12 +: 4]),
    .cfg_valid       (lane_cfg_valid[3]),
    .cfg_addr        (lane_cfg_addr[18 +: 6]),
    .cfg_data        (lane_cfg_data[96 +: 32]),
    .dispatch_valid  (lane_dispatch_valid[3]),
    .dispatch_buffer (lane_dispatch_buffer[3]),
    .dispatch_width  (lane_dispatch_width[15 +: 5]),
    .dispatch_column (lane_dispatch_column[6 +: 2]),
    .dispatch_slot   (lane_dispatch_slot[15 +: 5]),
    .page_valid      (lane_page_valid[3]),
    .page_buffer     (lane_page_buffer[3]),
    .page_data       (lane_page_data[768 +: 256]),
    .page_last       (lane_page_last[3]),
    .done_valid      (done_valid[3]),
    .done_buffer     (done_buffer[3]),
    .stale_beat      (stale_beat[3]),
    .page_error      (page_error[3]),
    .link_valid      (link_valid[3]),
    .link_slot       (link_slot[15 +: 5]),
    .link_column     (link_column[6 +: 2]),
    .link_word       (link_word[9 +: 3]),
    .link_half       (link_half[3]),
    .link_data       (link_data[96 +: 32]),
    .link_last       (link_last[3]),
    .link_error      (link_error[3]),
    .link_rows       (link_rows[30 +: 10]),
    .link_credit     (lane_link_credit[3])
  );

  // ==========================================================================
  // South channel stages
  // ==========================================================================

  // Page-done of lanes 2 and 3 takes one stage on its way west. Lanes 0 and 1
  // reach the scheduler directly.
  logic [1:0] done_far_valid;
  logic [1:0] done_far_buffer;

  always_ff @(posedge clk) begin
    if (reset_south) begin
      done_far_valid <= '0;
    end else begin
      done_far_valid <= done_valid[3:2];
    end
  end

  always_ff @(posedge clk) begin
    done_far_buffer <= done_buffer[3:2];
  end

  assign scheduler_done_valid  = {done_far_valid, done_valid[1:0]};
  assign scheduler_done_buffer = {done_far_buffer, done_buffer[1:0]};

  // Stale and page-error pulses of every lane take one stage, so that beats
  // entering one per cycle also reach the counter one per cycle.
  always_ff @(posedge clk) begin
    if (reset_south) begin
      stale_stage          <= '0;
      page_error_stage     <= '0;
      row_group_sent_stage <= 1'b0;
      slot_free_stage      <= 1'b0;
    end else begin
      stale_stage          <= {quiet_stale, stale_beat};
      page_error_stage     <= page_error;
      row_group_sent_stage <= row_group_sent;
      slot_free_stage      <= slot_free;
    end
  end

  // Links of lanes 0 and 1 and their credits take one stage each way
  logic [1:0]   link_near_valid;
  logic [9:0]   link_near_slot;
  logic [3:0]   link_near_column;
  logic [5:0]   link_near_word;
  logic [1:0]   link_near_half;
  logic [63:0]  link_near_data;
  logic [1:0]   link_near_last;
  logic [1:0]   link_near_error;
  logic [19:0]  link_near_rows;
  logic [1:0]   link_near_credit;

  always_ff @(posedge clk) begin
    if (reset_south) begin
      link_near_valid  <= '0;
      link_near_credit <= '0;
    end else begin
      link_near_valid  <= link_valid[1:0];
      link_near_credit <= link_credit[1:0];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_link_stage
    always_ff @(posedge clk) begin
      if (link_valid[lane]) begin
        link_near_slot[5*lane +: 5]   <= link_slot[5*lane +: 5];
        link_near_column[2*lane +: 2] <= link_column[2*lane +: 2];
        link_near_word[3*lane +: 3]   <= link_word[3*lane +: 3];
        link_near_half[lane]          <= link_half[lane];
        link_near_data[32*lane +: 32] <= link_data[32*lane +: 32];
        link_near_last[lane]          <= link_last[lane];
        link_near_error[lane]         <= link_error[lane];
        link_near_rows[10*lane +: 10] <= link_rows[10*lane +: 10];
      end
    end
  end

  assign lane_link_credit = {link_credit[3:2], link_near_credit};

  // Descriptors take one stage on their way east
  logic                desc_far_valid;
  logic [4:0]          desc_far_slot;
  logic [15:0]         desc_far_row_group;
  logic [COLUMNS-1:0]  desc_far_live;
  logic                desc_far_error;

  always_ff @(posedge clk) begin
    if (reset_south) begin
      desc_far_valid <= 1'b0;
    end else begin
      desc_far_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      desc_far_slot      <= desc_slot;
      desc_far_row_group <= desc_row_group;
      desc_far_live      <= desc_live;
      desc_far_error     <= desc_error;
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic                  out_valid;
  logic [63:0]           out_data;
  logic [USER_WIDTH-1:0] out_user;
  logic                  out_last;
  logic                  out_credit;
  logic [3:0]            merge_scan_out;

  bitmap_merge u_merge (
    .clk            (clk),
    .core_reset     (core_reset_merge),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4 +: 4]),
    .scan_out       (merge_scan_out),
    .cfg_valid      (cfg_far_valid),
    .cfg_addr       (cfg_far_addr),
    .cfg_data       (cfg_far_data),
    .desc_valid     (desc_far_valid),
    .desc_slot      (desc_far_slot),
    .desc_row_group (desc_far_row_group),
    .desc_live      (desc_far_live),
    .desc_error     (desc_far_error),
    .link_valid     ({link_valid[3:2], link_near_valid}),
    .link_slot      ({link_slot[19:10], link_near_slot}),
    .link_column    ({link_column[7:4], link_near_column}),
    .link_word      ({link_word[11:6], link_near_word}),
    .link_half      ({link_half[3:2], link_near_half}),
    .link_data      ({link_data[127:64], link_near_data}),
    .link_last      ({link_last[3:2], link_near_last}),
    .link_error     ({link_error[3:2], link_near_error}),
    .link_rows      ({link_rows[39:20], link_near_rows}),
    .link_credit    (link_credit),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_user       (out_user),
    .out_last       (out_last),
    .out_credit     (out_credit),
    .slot_free      (slot_free)
  );

  // ==========================================================================
  // Bitmap output
  // ==========================================================================

  bitmap_output u_output (
    .clk            (clk),
    .core_reset     (reset_east),
    .scan_en        (scan_en),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_user       (out_user),
    .out_last       (out_last),
    .out_credit     (out_credit),
    .bmp_tvalid     (bmp_tvalid),
    .bmp_tready     (bmp_tready),
    .bmp_tdata      (bmp_tdata),
    .bmp_tuser      (bmp_tuser),
    .bmp_tlast      (bmp_tlast),
    .row_group_sent (row_group_sent)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement
  assign scan_out = {lane_scan_out, merge_scan_out, 4'd0};

  // ==========================================================================
  // Page-done to dispatch bound
  // ==========================================================================

  // When a page-done leaves a lane while the scheduler's header waits for a
  // buffer and the fetch port is empty, the fetch that takes the freed buffer
  // must be presented within six cycles. The window is written with $past,
  // because Verilator does not take a ranged cycle delay.
  logic done_wait;

  assign done_wait = |done_valid & buffer_wait & ~fetch_tvalid & ~reset_west;

  property done_to_dispatch;
    @(posedge clk) disable iff (reset_west)
      $past(done_wait, 6) |-> (fetch_tvalid
                               || $past(fetch_tvalid, 1)
                               || $past(fetch_tvalid, 2)
                               || $past(fetch_tvalid, 3)
                               || $past(fetch_tvalid, 4)
                               || $past(fetch_tvalid, 5));
  endproperty

  assert property (done_to_dispatch);

endmodule
