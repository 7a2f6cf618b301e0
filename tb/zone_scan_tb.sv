// ============================================================================
// zone_scan_tb.sv    Self-checking top-level testbench of zone_scan
// ============================================================================

`timescale 1ns/1ps

module zone_scan_tb;

  import scan_reference_pkg::*;
  import scan_stimulus_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  // Page-done of a 1-bit page on an idle lane, counted from its tlast edge,
  // as the specification states it for VALUES_PER_CYCLE = 8
  localparam int DONE_PIPE_CYCLES       = 35;
  // Page-done of a page whose decode waits at its last word, counted from its
  // tlast, as the specification states it
  localparam int SURPLUS_DONE_CYCLES    = 4;
  localparam int SURPLUS_PAUSE_CYCLES   = 60;

  localparam int QUIET_CYCLES           = 256;
  localparam int CORE_RESET_CYCLES      = 16;
  localparam int FABRIC_RESET_CYCLES    = 4;
  localparam int RESET_ASSERT_CYCLES    = 12;
  localparam int RESET_RELEASE_CYCLES   = 16;
  localparam int HEADER_TO_FETCH_LIMIT  = 7;
  localparam int DONE_TO_DISPATCH_LIMIT = 6;
  localparam int WORKLOAD_ROWS_LIMIT    = 28000;
  localparam int PEAK_ROWS_LIMIT        = 32000;
  localparam int PEAK_WINDOW_START      = 1024;
  localparam int PEAK_WINDOW_CYCLES     = 65536;
  localparam int PEAK_COUNT_SLACK       = 4 * 2 * 512;
  localparam int WORKLOAD_GROUPS        = 1100;
  localparam int WIDTH8_GROUPS          = 240;
  localparam int WIDTH8_ANSWER_CYCLES   = 40;
  localparam int WIDE_BOUND_PERCENT     = 99;
  localparam int WIDE_QUERY_CYCLES      = 24576;
  localparam int SUSTAIN_DONE_BOUND     = 6;
  localparam int SUSTAIN_PIPE_BOUND     = 12;
  localparam int ROW_LIMIT_OFFSET_FIRST = 57;
  localparam int ROW_LIMIT_OFFSET_LAST  = 67;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         hclk          = 1'b0;
  logic         rst_n         = 1'b0;
  logic         hresetn       = 1'b0;

  logic         hdr_tvalid    = 1'b0;
  wire          hdr_tready;
  logic [127:0] hdr_tdata     = '0;

  logic         page_tvalid   = 1'b0;
  wire          page_tready;
  logic [255:0] page_tdata    = '0;
  logic [2:0]   page_tid      = '0;
  logic         page_tlast    = 1'b0;

  wire          fetch_tvalid;
  logic         fetch_tready  = 1'b0;
  wire  [63:0]  fetch_tdata;

  wire          bmp_tvalid;
  logic         bmp_tready    = 1'b0;
  wire  [63:0]  bmp_tdata;
  wire  [24:0]  bmp_tuser;
  wire          bmp_tlast;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready    = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [23:0]  scan_in       = '0;
  wire  [23:0]  scan_out;

  zone_scan dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hdr_tvalid    (hdr_tvalid),
    .hdr_tready    (hdr_tready),
    .hdr_tdata     (hdr_tdata),
    .page_tvalid   (page_tvalid),
    .page_tready   (page_tready),
    .page_tdata    (page_tdata),
    .page_tid      (page_tid),
    .page_tlast    (page_tlast),
    .fetch_tvalid  (fetch_tvalid),
    .fetch_tready  (fetch_tready),
    .fetch_tdata   (fetch_tdata),
    .bmp_tvalid    (bmp_tvalid),
    .bmp_tready    (bmp_tready),
    .bmp_tdata     (bmp_tdata),
    .bmp_tuser     (bmp_tuser),
    .bmp_tlast     (bmp_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string  test_name       = "";
  int     seed            = 1;
  longint cycle           = 0;
  longint watchdog_cycles = 100000;
  bit     failed          = 1'b0;

  // Rule of the interface specification that the running check holds the
  // design to, printed with any failure inside it
  string  checked_rule    = "";

  scan_reference model      = new();
  scan_config    dut_config = new();
  scan_stimulus  stimulus   = new();
  scan_stimulus  traffic    = new();
  query_builder  builder;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      if (checked_rule != "")
        $display("BENCH FAIL %s: %s (cycle %0d, time %0t); rule: %s", test_name, reason, cycle, $time, checked_rule);
      else
        $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, reason, cycle, $time);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 1.0;

  initial begin : core_clock
    real period;
    real half;
    half = 0.5;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0)
      half = period / 2.0;
    core_period = 2.0 * half;
    forever #(half) clk = ~clk;
  end

  // hclk runs up to 0.4% slow with a seed-dependent phase, so it drifts against clk
  initial begin : fabric_clock
    int  run_seed;
    real half;
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    half = 1.25 + 0.001 * ((run_seed % 6 + 6) % 6);
    #(0.37 + 0.013 * ((run_seed % 7 + 7) % 7));
    forever #(half) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Times of the last rising edges, for checks placed in nanoseconds
  realtime clk_edge_time  = 0.0;
  realtime hclk_edge_time = 0.0;
  realtime hclk_period    = 2.5;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge hclk) begin
    hclk_period    = $realtime - hclk_edge_time;
    hclk_edge_time = $realtime;
  end

  realtime rst_fall_time = 0.0;

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  // ==========================================================================
  // Traffic settings
  // ==========================================================================

  int header_valid_percent = 100;
  bit header_pause         = 1'b0;
  bit header_abort         = 1'b0;
  int fetch_ready_percent  = 100;
  int bmp_ready_percent    = 100;
  bit page_interleave      = 1'b1;
  bit page_prefer_new      = 1'b0;
  int page_gap_percent     = 0;
  int answer_min           = 24;
  int answer_max           = 40;

  int delivery_delay [logic [39:0]];
  bit delivery_hold  [logic [39:0]];
  int delivery_pause_index  [logic [39:0]];
  int delivery_pause_cycles [logic [39:0]];

  // ==========================================================================
  // Observations
  // ==========================================================================

  logic [127:0] header_queue[$];
  longint first_header_edge   = -1;
  longint last_header_edge    = 0;
  int     headers_accepted    = 0;
  int     header_stall_cycles = 0;

  bit     fetch_waiting            = 1'b0;
  longint fetch_present_edge       = 0;
  int     fetches_seen             = 0;
  logic [2:0] last_fetch_tag       = '0;
  longint last_fetch_present_edge  = 0;

  page_delivery bm_active[$];
  page_delivery bm_presented;
  bit     bm_presented_stale = 1'b0;
  bit     bm_tag_busy [8];
  bit     tag_used    [8];
  longint tlast_edge  [8];
  longint tlast_of    [logic [39:0]];
  logic [2:0] stale_tags[$];
  bit     stale_lasts[$];
  int     stale_sent       = 0;
  int     pages_delivered  = 0;
  longint answer_sum       = 0;
  int     answer_count     = 0;
  int     answer_worst     = 0;

  int     bitmap_beats     = 0;
  int     group_beat       = 0;
  longint last_bitmap_edge = 0;
  longint group_edges[$];
  int     group_rows[$];
  int     page_groups[$];

  // Values accepted at page_, counted from the first page beat of a query
  longint first_page_edge = -1;
  longint peak_values     = 0;

  // Per fetch, per first beat and per row group at bmp_, cleared at each query
  logic [2:0] fetch_tags[$];
  longint     fetch_edges[$];
  longint     redispatch_gaps[$];
  logic [2:0] first_beat_tags[$];
  longint     first_beat_gaps[$];
  longint     group_first_edges[$];
  bit         group_errors[$];
  bit         group_error_all[$];
  longint     group_start_edge = 0;
  bit         group_error_and  = 1'b1;
  bit         group_error_or   = 1'b0;

  // Edge at which the input closed (by its last header, a held header or
  // CLOSE), checked against hdr_tready until the next START
  longint header_close_edge  = -1;
  int     header_close_epoch = -1;

  int     reset_low_count   = 0;
  int     reset_high_count  = 0;
  bit     reset_seen        = 1'b0;
  bit     reset_acted       = 1'b0;
  int     quiet_count       = 0;
  bit     quiet_done        = 1'b0;
  int     beats_since_reset = 0;

  bit     expect_start_refused = 1'b0;
  bit     expect_write_ignored = 1'b0;

  // ==========================================================================
  // Header source
  // ==========================================================================

  task automatic drive_headers();
    bit transfer;
    bit holding;

    if (header_close_edge >= 0 && header_close_epoch == model.epoch &&
        cycle > header_close_edge && hdr_tready === 1'b1)
      fail($sformatf("hdr_tready high after the input closed at cycle %0d, before the next START", header_close_edge));

    transfer = hdr_tvalid && (hdr_tready === 1'b1);
    if (transfer) begin
      if ($test$plusargs("trace_headers"))
        $display("header at %0d: row group %0d column %0d", cycle, hdr_tdata[127:112], hdr_tdata[110:109]);
      if (model.header(hdr_tdata)) begin
        header_close_edge  = cycle;
        header_close_epoch = model.epoch;
      end
      if (model.fault != "")
        fail(model.fault);
      if (first_header_edge < 0)
        first_header_edge = cycle;
      last_header_edge = cycle;
      headers_accepted++;
      void'(header_queue.pop_front());
    end
    else if (hdr_tvalid && hdr_tready === 1'b0) begin
      header_stall_cycles++;
    end

    holding = hdr_tvalid && !transfer;
    if (header_abort) begin
      hdr_tvalid <= 1'b0;
      header_queue.delete();
      header_abort = 1'b0;
    end
    else if (!holding) begin
      if (header_queue.size() > 0 && !header_pause && traffic.chance(header_valid_percent)) begin
        hdr_tvalid <= 1'b1;
        hdr_tdata  <= header_queue[0];
      end
      else begin
        hdr_tvalid <= 1'b0;
        hdr_tdata  <= traffic.random128();
      end
    end
  endtask

  // ==========================================================================
  // Fetch sink
  // ==========================================================================

  task automatic accept_fetch(logic [63:0] data, longint present_edge);
    expected_fetch_t expected;
    logic [39:0]     address;
    logic [2:0]      tag;
    page_delivery    delivery;
    scan_page        page;
    int              delay;

    address = data[39:0];
    tag     = data[49:47];
    if ($isunknown(data))
      fail($sformatf("fetch_tdata unknown: %016h", data));
    if (data[63:50] != '0)
      fail($sformatf("fetch_tdata reserved bits set: %016h", data));
    if (model.expected_fetches.size() == 0)
      fail($sformatf("unexpected fetch: address %010h beats %0d tag %0d", address, data[46:40], tag));
    expected = model.expected_fetches.pop_front();
    if (address !== expected.address || data[46:40] !== expected.beats)
      fail($sformatf("fetch mismatch: address %010h beats %0d, expected address %010h beats %0d",
                     address, data[46:40], expected.address, expected.beats));
    if (bm_tag_busy[tag])
      fail($sformatf("fetch on tag %0d before the previous page of that tag ended", tag));

    page = model.pages[address];
    delivery = new(address, tag, page);
    delay = delivery_delay.exists(address) ? delivery_delay[address] : traffic.random_range(answer_min, answer_max);
    if (delay < 2)
      delay = 2;
    delivery.present_edge = present_edge;
    delivery.width        = int'(data[46:41]);
    delivery.ready_edge   = present_edge + delay - 1;
    if (delivery.ready_edge < cycle)
      delivery.ready_edge = cycle;
    if (delivery_hold.exists(address))
      delivery.hold = delivery_hold[address];
    if (delivery_pause_index.exists(address)) begin
      delivery.pause_index  = delivery_pause_index[address];
      delivery.pause_cycles = delivery_pause_cycles[address];
    end
    delivery.transfer_edge = cycle;
    bm_active.push_back(delivery);
    bm_tag_busy[tag] = 1'b1;
    if (tag_used[tag])
      redispatch_gaps.push_back(present_edge - tlast_edge[tag]);
    tag_used[tag] = 1'b1;
    fetch_tags.push_back(tag);
    fetch_edges.push_back(cycle);

    fetches_seen++;
    page_groups.push_back(int'(expected.group));
    last_fetch_tag          = tag;
    last_fetch_present_edge = present_edge;
  endtask

  task automatic sink_fetches();
    if (!reset_acted)
      return;

    if (fetch_tvalid === 1'b1) begin
      if (!fetch_waiting)
        fetch_present_edge = cycle - 1;
      if (fetch_tready) begin
        accept_fetch(fetch_tdata, fetch_present_edge);
        fetch_waiting = 1'b0;
      end
      else begin
        fetch_waiting = 1'b1;
      end
    end
    else begin
      fetch_waiting = 1'b0;
    end
    fetch_tready <= traffic.chance(fetch_ready_percent);
  endtask

  // ==========================================================================
  // Buffer manager
  // ==========================================================================

  // Values whose last bit lies in this beat of the page
  function automatic void count_peak_values(page_delivery page);
    longint first;
    longint after;
    if (first_page_edge < 0)
      first_page_edge = cycle;
    if (page.width == 0)
      return;
    if (cycle < first_page_edge + PEAK_WINDOW_START || cycle >= first_page_edge + PEAK_WINDOW_START + PEAK_WINDOW_CYCLES)
      return;
    first = 256 * page.next / page.width;
    after = 256 * (page.next + 1) / page.width;
    if (first > 512)
      first = 512;
    if (after > 512)
      after = 512;
    peak_values += after - first;
  endfunction

  task automatic drive_pages();
    bit           transfer;
    bit           holding;
    page_delivery page;
    int           candidates[$];
    int           pick;

    transfer = page_tvalid && (page_tready === 1'b1);
    if (transfer) begin
      if (rst_n && reset_seen)
        beats_since_reset++;
      if (bm_presented_stale) begin
        if (model.active)
          model.add_stale(1);
        stale_sent++;
        void'(stale_tags.pop_front());
        void'(stale_lasts.pop_front());
      end
      else begin
        page = bm_presented;
        count_peak_values(page);
        if (page.next == 0) begin
          first_beat_tags.push_back(page.tag);
          first_beat_gaps.push_back(cycle - page.transfer_edge);
          answer_sum += cycle - page.present_edge;
          answer_count++;
          if (cycle - page.present_edge > answer_worst)
            answer_worst = int'(cycle - page.present_edge);
        end
        page.next++;
        if (page.next == page.page.beats.size()) begin
          bm_tag_busy[page.tag] = 1'b0;
          tlast_edge[page.tag]  = cycle;
          tlast_of[page.address] = cycle;
          pages_delivered++;
          foreach (bm_active[i]) begin
            if (bm_active[i] == page) begin
              bm_active.delete(i);
              break;
            end
          end
        end
        else if (page.next == page.pause_index) begin
          page.ready_edge = cycle + page.pause_cycles;
        end
      end
    end

    holding = page_tvalid && !transfer;
    if (holding)
      return;

    if (stale_tags.size() > 0) begin
      page_tvalid        <= 1'b1;
      page_tdata         <= traffic.random256();
      page_tid           <= stale_tags[0];
      page_tlast         <= stale_lasts[0];
      bm_presented_stale = 1'b1;
      return;
    end

    foreach (bm_active[i]) begin
      if (!bm_active[i].hold && bm_active[i].ready_edge <= cycle)
        candidates.push_back(i);
    end

    if (candidates.size() == 0 || traffic.chance(page_gap_percent)) begin
      page_tvalid <= 1'b0;
      page_tdata  <= traffic.random256();
      page_tid    <= 3'(traffic.random32());
      page_tlast  <= traffic.random32() & 1;
      return;
    end

    pick = candidates[0];
    if (page_prefer_new && bm_active[pick].next != 0) begin
      foreach (candidates[k]) begin
        if (bm_active[candidates[k]].next == 0) begin
          pick = candidates[k];
          break;
        end
      end
    end
    else if (page_interleave) begin
      pick = candidates[traffic.random_range(0, candidates.size() - 1)];
    end
    else begin
      foreach (candidates[k]) begin
        if (bm_active[candidates[k]].next > 0) begin
          pick = candidates[k];
          break;
        end
      end
    end

    page = bm_active[pick];
    page_tvalid        <= 1'b1;
    page_tdata         <= page.page.beats[page.next];
    page_tid           <= page.tag;
    page_tlast         <= page.page.lasts[page.next];
    bm_presented       = page;
    bm_presented_stale = 1'b0;
  endtask

  // ==========================================================================
  // Bitmap sink and scoreboard
  // ==========================================================================

  task automatic sink_bitmaps();
    expected_beat_t expected;

    // A netlist starts from random register values, so the outputs are judged
    // only once the power-up reset has reached every register.
    if (!reset_acted)
      return;

    if (bmp_tvalid === 1'b1 && bmp_tready) begin
      if (model.expected_beats.size() == 0)
        fail($sformatf("unexpected bitmap beat: tuser %07h tlast %0b tdata %016h", bmp_tuser, bmp_tlast, bmp_tdata));
      expected = model.expected_beats.pop_front();
      if (bmp_tdata !== expected.data || bmp_tuser !== expected.user || bmp_tlast !== expected.last)
        fail($sformatf("bitmap mismatch, row group %0d beat %0d: tdata %016h tuser %07h tlast %0b, expected tdata %016h tuser %07h tlast %0b",
                       expected.user[15:0], group_beat, bmp_tdata, bmp_tuser, bmp_tlast, expected.data, expected.user, expected.last));
      if (group_beat == 0) begin
        group_start_edge = cycle;
        group_error_and  = 1'b1;
        group_error_or   = 1'b0;
      end
      group_error_and = group_error_and & bmp_tuser[24];
      group_error_or  = group_error_or | bmp_tuser[24];
      group_beat = expected.last ? 0 : group_beat + 1;
      bitmap_beats++;
      last_bitmap_edge = cycle;
      if (expected.last) begin
        group_edges.push_back(cycle);
        group_rows.push_back(int'(expected.rows));
        group_first_edges.push_back(group_start_edge);
        group_errors.push_back(group_error_or);
        group_error_all.push_back(group_error_and);
      end
    end
    bmp_tready <= traffic.chance(bmp_ready_percent);
  endtask

  // ==========================================================================
  // Port checks in the core clock
  // ==========================================================================

  task automatic check_core_ports();
    if (!rst_n) begin
      reset_low_count++;
      if (reset_low_count >= RESET_ASSERT_CYCLES)
        reset_acted = 1'b1;
      reset_high_count  = 0;
      reset_seen        = 1'b1;
      quiet_count       = 0;
      quiet_done        = 1'b0;
      beats_since_reset = 0;
    end
    else begin
      reset_low_count = 0;
      if (reset_high_count < 1000000)
        reset_high_count++;
      if (page_tvalid)
        quiet_count = 0;
      else if (quiet_count < 1000000)
        quiet_count++;
      if (quiet_count >= QUIET_CYCLES)
        quiet_done = 1'b1;
    end

    // No stream handshake while the core is held in reset
    if ((!rst_n && reset_low_count >= RESET_ASSERT_CYCLES) ||
        (rst_n && reset_seen && reset_high_count <= 2)) begin
      if (hdr_tready !== 1'b0 || page_tready !== 1'b0 || fetch_tvalid !== 1'b0 || bmp_tvalid !== 1'b0)
        fail($sformatf("stream handshake active in core reset: hdr_tready %b page_tready %b fetch_tvalid %b bmp_tvalid %b",
                       hdr_tready, page_tready, fetch_tvalid, bmp_tvalid));
    end

    if (rst_n && reset_seen && reset_high_count >= RESET_RELEASE_CYCLES) begin
      if (page_tready !== 1'b1)
        fail("page_tready low with the core out of reset");
      if ($isunknown({hdr_tready, fetch_tvalid, bmp_tvalid}))
        fail("unknown stream handshake output after reset");
    end

    if (rst_n && reset_seen && !quiet_done && fetch_tvalid === 1'b1)
      fail($sformatf("fetch presented after core reset before page_tvalid was low for %0d cycles", QUIET_CYCLES));

    if (cycle >= watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
  endtask

  always @(posedge clk) begin : environment
    check_core_ports();
    drive_headers();
    sink_fetches();
    drive_pages();
    sink_bitmaps();
  end

  // ==========================================================================
  // Port trace
  // ==========================================================================

  // +trace_ports prints every change of the outputs with its cycle, so that
  // two builds can be compared run by run
  bit           trace_ports = 1'b0;
  logic [181:0] core_outputs;
  logic [181:0] core_traced   = 'x;
  logic [33:0]  fabric_outputs;
  logic [33:0]  fabric_traced = 'x;
  longint       fabric_cycle  = 0;

  initial
    trace_ports = $test$plusargs("trace_ports");

  always @(posedge clk) begin : core_trace
    core_outputs = {hdr_tready, page_tready, fetch_tvalid, fetch_tdata, bmp_tvalid, bmp_tdata, bmp_tuser, bmp_tlast, scan_out};
    if (trace_ports && core_outputs !== core_traced)
      $display("port clk %0d: hdr_tready %b page_tready %b fetch %b %016h bmp %b %016h %07h %b scan_out %06h",
               cycle, hdr_tready, page_tready, fetch_tvalid, fetch_tdata, bmp_tvalid, bmp_tdata, bmp_tuser, bmp_tlast, scan_out);
    core_traced = core_outputs;
  end

  always @(posedge hclk) begin : fabric_trace
    fabric_outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    if (trace_ports && fabric_outputs !== fabric_traced)
      $display("port hclk %0d: hreadyout %b hresp %b hrdata %08h", fabric_cycle, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    fabric_traced = fabric_outputs;
    fabric_cycle++;
  end

  // ==========================================================================
  // Stream protocol assertions
  // ==========================================================================

  property fetch_held;
    @(posedge clk) disable iff (!rst_n)
      fetch_tvalid && !fetch_tready |=> fetch_tvalid && $stable(fetch_tdata);
  endproperty

  property bitmap_held;
    @(posedge clk) disable iff (!rst_n)
      bmp_tvalid && !bmp_tready |=> bmp_tvalid && $stable(bmp_tdata) && $stable(bmp_tuser) && $stable(bmp_tlast);
  endproperty

  fetch_stream: assert property (fetch_held)
    else fail("fetch_tvalid or fetch_tdata changed before fetch_tready");

  bitmap_stream: assert property (bitmap_held)
    else fail("bmp_tvalid or bitmap payload changed before bmp_tready");

  // ==========================================================================
  // AHB-Lite port checks
  // ==========================================================================

  bit   ahb_checking    = 1'b0;
  logic hresetn_sampled = 1'b1;

  always @(posedge hclk) begin : fabric_checks
    if (ahb_checking) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout not 1");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY");
      if (!hresetn && !hresetn_sampled && ahb_hrdata !== 32'd0)
        fail($sformatf("ahb_hrdata %08h during hresetn", ahb_hrdata));
    end
    if (!hresetn)
      ahb_checking = 1'b1;
    hresetn_sampled = hresetn;
  end

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================

  ahb_program  ahb_ops = new();
  logic [31:0] ahb_read_data[$];
  bit          ahb_was_read[$];
  int          ahb_reset_assert  = -1;
  int          ahb_reset_release = -1;
  bit          ahb_core_reset    = 1'b0;

  function automatic void ahb_queue_idle();
    ahb_ops.add(1'b0, 12'(stimulus.random32()), 32'd0, 3'd2, 2'b00, 1'b0);
  endfunction

  // Back-to-back transfers; hresetn may fall and rise at given address phases.
  // One process runs every burst, so that the simulator builds it only once.
  // Inputs change 100 ps after the edge, because Verilator can let a process
  // woken by the edge update a signal before the design samples it.
  bit ahb_request = 1'b0;

  initial begin : ahb_manager
    int count;
    forever begin
      @(posedge hclk);
      if (!ahb_request)
        continue;
      count = ahb_ops.ops.size();
      ahb_read_data.delete();
      ahb_was_read.delete();
      foreach (ahb_ops.ops[i])
        ahb_was_read.push_back(ahb_ops.ops[i].select && ahb_ops.ops[i].trans[1] && !ahb_ops.ops[i].write);
      for (int i = 0; i <= count; i++) begin
        #0.1;
        if (i == ahb_reset_assert) begin
          hresetn = 1'b0;
          if (ahb_core_reset)
            start_core_reset();
        end
        if (i == ahb_reset_release)
          hresetn = 1'b1;
        if (i < count) begin
          ahb_hsel   = ahb_ops.ops[i].select;
          ahb_haddr  = ahb_ops.ops[i].address;
          ahb_htrans = ahb_ops.ops[i].trans;
          ahb_hwrite = ahb_ops.ops[i].write;
          ahb_hsize  = ahb_ops.ops[i].size;
        end
        else begin
          ahb_hsel   = 1'b0;
          ahb_haddr  = 12'(stimulus.random32());
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          ahb_hsize  = 3'd2;
        end
        if (i > 0)
          ahb_hwdata = ahb_ops.ops[i - 1].write ? ahb_ops.ops[i - 1].data : stimulus.random32();
        else
          ahb_hwdata = stimulus.random32();
        // Read data is taken in the middle of its data phase, away from the edge
        @(negedge hclk);
        if (i > 0)
          ahb_read_data.push_back(ahb_hrdata);
        @(posedge hclk);
      end
      ahb_ops.ops.delete();
      ahb_reset_assert  = -1;
      ahb_reset_release = -1;
      ahb_core_reset    = 1'b0;
      ahb_request       = 1'b0;
    end
  end

  task automatic ahb_burst();
    ahb_request = 1'b1;
    while (ahb_request)
      @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_ops.add(1'b1, address, data);
    ahb_burst();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_ops.add(1'b0, address);
    ahb_burst();
    data = ahb_read_data[0];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // ==========================================================================
  // Register sequences
  // ==========================================================================

  task automatic write_config(scan_config cfg);
    ahb_ops.add(1'b1, REG_COLUMN_ENABLE, 32'(cfg.column_enable));
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'(cfg.combine_table));
    ahb_ops.add(1'b1, REG_RANGE_ENABLE,  32'(cfg.range_enable));
    ahb_ops.add(1'b1, REG_ROW_GROUPS,    32'(cfg.row_groups));
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        ahb_ops.add(1'b1, range_low_offset(c, r),  cfg.low[c][r]);
        ahb_ops.add(1'b1, range_high_offset(c, r), cfg.high[c][r]);
      end
    end
    ahb_burst();
    dut_config = cfg.copy();
  endtask

  function automatic logic [31:0] expected_status(bit busy);
    logic [31:0] status;
    status = model.core_status();
    status[STATUS_BUSY]          = busy;
    status[STATUS_START_REFUSED] = expect_start_refused;
    status[STATUS_WRITE_IGNORED] = expect_write_ignored;
    return status;
  endfunction

  task automatic check_counters(string what);
    logic [11:0] offsets [5];
    offsets = '{REG_PAGES_FETCHED, REG_PAGES_DROPPED, REG_ROW_GROUPS_SENT, REG_HEADERS_REJECTED, REG_STALE_BEATS};
    foreach (offsets[i])
      ahb_ops.add(1'b0, offsets[i]);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_burst();
    foreach (offsets[i]) begin
      if (ahb_read_data[i] !== model.counter(offsets[i]))
        fail($sformatf("%s: counter %03h reads %0d, expected %0d", what, offsets[i], ahb_read_data[i], model.counter(offsets[i])));
    end
    if (ahb_read_data[5] !== expected_status(1'b0))
      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, ahb_read_data[5], expected_status(1'b0)));
  endtask

  task automatic clear_status_flags();
    ahb_write(REG_STATUS, 32'h0000_0300);
    expect_start_refused = 1'b0;
    expect_write_ignored = 1'b0;
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    if ($test$plusargs("verbose"))
      $display("waiting for BUSY to fall (cycle %0d)", cycle);
    forever begin
      ahb_read(REG_STATUS, status);
      if ($isunknown(status[STATUS_BUSY]))
        fail("STATUS.BUSY unknown");
      if (status[STATUS_BUSY] == 1'b0)
        break;
      repeat (6) @(posedge hclk);
    end
  endtask

  // ==========================================================================
  // Core clock helpers
  // ==========================================================================

  // Resume just after a core clock edge, so that settings take effect on the next one
  task automatic settle();
    @(posedge clk);
    #0.2;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  task automatic wait_headers_taken();
    while (header_queue.size() > 0 || hdr_tvalid)
      @(posedge clk);
    #0.2;
  endtask

  task automatic wait_pages_idle();
    while (bm_active.size() > 0 || stale_tags.size() > 0 || page_tvalid)
      @(posedge clk);
    #0.2;
  endtask

  task automatic wait_quiet();
    wait_pages_idle();
    while (!quiet_done)
      @(posedge clk);
    wait_cycles(4);
  endtask

  // Stale beats are sent only where no fetch can be in flight, so no tag can be filling
  task automatic inject_stale(int count);
    settle();
    for (int i = 0; i < count; i++) begin
      logic [2:0] tag;
      tag = 3'(stimulus.random32());
      for (int attempt = 0; attempt < 8 && bm_tag_busy[tag]; attempt++)
        tag = tag + 3'd1;
      if (bm_tag_busy[tag])
        fail("no idle tag for a stale beat");
      stale_tags.push_back(tag);
      stale_lasts.push_back(stimulus.chance(40));
    end
    while (stale_tags.size() > 0)
      @(posedge clk);
    #0.2;
  endtask

  task automatic start_core_reset();
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
        abort_query();
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join_none
  endtask

  function automatic void abort_query();
    model.abort();
    header_abort = 1'b1;
    group_beat   = 0;
  endfunction

  // Minimum-length core reset; the query is dropped just before the release
  task automatic pulse_core_reset();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    abort_query();
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Query building
  // ==========================================================================

  // The plan takes a copy, so that later edits of either side stay apart
  function automatic query_plan make_plan(scan_config cfg);
    query_plan plan;
    plan = new(cfg.copy());
    return plan;
  endfunction

  // ==========================================================================
  // Query execution
  // ==========================================================================

  function automatic void clear_records();
    first_header_edge = -1;
    group_edges.delete();
    group_rows.delete();
    page_groups.delete();
    first_page_edge = -1;
    peak_values     = 0;
    fetch_tags.delete();
    fetch_edges.delete();
    redispatch_gaps.delete();
    first_beat_tags.delete();
    first_beat_gaps.delete();
    group_first_edges.delete();
    group_errors.delete();
    group_error_all.delete();
    foreach (tag_used[t])
      tag_used[t] = 1'b0;
  endfunction

  task automatic begin_query(query_plan plan, bit load_config = 1'b1, bit push_headers = 1'b1);
    if (load_config)
      write_config(plan.cfg);
    settle();
    model.start(plan.cfg);
    if (model.input_closed) begin
      header_close_edge  = cycle;
      header_close_epoch = model.epoch;
    end
    clear_records();
    if (push_headers) begin
      foreach (plan.headers[i])
        header_queue.push_back(plan.headers[i]);
    end
    ahb_write(REG_CONTROL, 32'h1);
  endtask

  task automatic close_query();
    wait_headers_taken();
    model.close_command();
    ahb_write(REG_CONTROL, 32'h2);
  endtask

  task automatic end_query(query_plan plan, string what, bit queue_empty = 1'b1);
    if (plan.needs_close)
      close_query();
    wait_not_busy();
    if (model.expected_beats.size() != 0)
      fail($sformatf("%s: busy fell with %0d bitmap beats still expected", what, model.expected_beats.size()));
    if (!model.input_closed)
      fail($sformatf("%s: busy fell with the header input still open", what));
    if (model.expected_fetches.size() != 0)
      fail($sformatf("%s: busy fell with %0d fetches still expected", what, model.expected_fetches.size()));
    if (queue_empty && header_queue.size() != 0)
      fail($sformatf("%s: busy fell with %0d headers not accepted", what, header_queue.size()));
    wait_pages_idle();
    check_counters(what);
    model.finish();
    $display("%s: %0d row groups, %0d pages fetched, %0d dropped, %0d headers rejected (cycle %0d)",
             what, model.row_groups_sent, model.pages_fetched, model.pages_dropped, model.headers_rejected, cycle);
  endtask

  task automatic run_query(query_plan plan, string what);
    begin_query(plan);
    end_query(plan, what);
  endtask

  // ==========================================================================
  // Rate figures
  // ==========================================================================

  function automatic longint rows_per_kilocycle();
    longint rows;
    longint span;
    rows = 0;
    foreach (group_rows[i])
      rows += group_rows[i];
    span = last_bitmap_edge - first_header_edge;
    if (span <= 0)
      return 0;
    return rows * 1000 / span;
  endfunction

  // Values accepted at page_ in the steady window. Each lane holds at most
  // two pages, so the count can differ from the rows decoded in the window
  // by up to PEAK_COUNT_SLACK values (specification, section 7.2).
  function automatic longint peak_rows_per_kilocycle();
    longint window_end;
    window_end = first_page_edge + PEAK_WINDOW_START + PEAK_WINDOW_CYCLES;
    if (first_page_edge < 0 || fetch_edges.size() == 0 || fetch_edges[$] < window_end)
      fail($sformatf("peak window ends at cycle %0d, after the last fetch at %0d", window_end,
                     fetch_edges.size() == 0 ? -1 : fetch_edges[$]));
    return peak_values * 1000 / PEAK_WINDOW_CYCLES;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    query_plan plan;
    longint    average;
    longint    peak;

    plan = make_plan(builder.all_columns_config());
    plan.cfg.row_groups = 16'(WORKLOAD_GROUPS);
    void'(builder.add_groups(plan, WORKLOAD_GROUPS, stimulus.random_range(0, 100), 0, 1, 8, 100));

    header_valid_percent = 100;
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    page_interleave      = 1'b1;
    page_gap_percent     = 0;
    answer_min           = 24;
    answer_max           = 40;

    run_query(plan, "workload");
    if (model.pages_dropped != 0)
      fail("workload dropped a page");

    average = rows_per_kilocycle();
    peak    = peak_rows_per_kilocycle();
    $display("workload: %0d row groups, %0d pages, %0d cycles from the first header to the last bitmap beat",
             WORKLOAD_GROUPS, model.pages_fetched, last_bitmap_edge - first_header_edge);
    $display("FIGURE rows_per_kilocycle %0d", average);
    $display("workload: peak window cycles %0d to %0d, %0d values accepted at page_, last fetch at %0d",
             first_page_edge + PEAK_WINDOW_START, first_page_edge + PEAK_WINDOW_START + PEAK_WINDOW_CYCLES,
             peak_values, fetch_edges[$]);
    $display("FIGURE peak_rows_per_kilocycle %0d", peak);

    if (average < WORKLOAD_ROWS_LIMIT)
      fail($sformatf("workload reached %0d rows per 1000 cycles, below %0d", average, WORKLOAD_ROWS_LIMIT));
    // Section 7.2: the peak less the count's slack
    if ((longint'(peak_values) + PEAK_COUNT_SLACK) * 1000 < longint'(PEAK_ROWS_LIMIT) * PEAK_WINDOW_CYCLES)
      fail($sformatf("workload's steady window reached %0d values in %0d cycles (%0d rows per 1000 cycles), below %0d less the count's slack of %0d values",
                     peak_values, PEAK_WINDOW_CYCLES, peak, PEAK_ROWS_LIMIT, PEAK_COUNT_SLACK));
  endtask

  // ==========================================================================
  // Run: width8
  // ==========================================================================

  localparam string WIDE_RATE_RULE =
    "specification, section 7.2: a query of one width w above 8 bits, answered after 24 to 40 cycles, must reach 99% of the data port's bound of 256 / w rows per cycle from the first header accepted to the last bitmap beat";

  task automatic test_width8();
    query_plan plan;
    longint    measured;
    longint    required;
    int        page_time;
    int        decode_time;

    plan = make_plan(builder.all_columns_config());
    plan.cfg.row_groups = 16'(WIDTH8_GROUPS);
    void'(builder.add_groups(plan, WIDTH8_GROUPS, 0, 0, 8, 8, 100));

    header_valid_percent = 100;
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    page_interleave      = 1'b0;
    page_gap_percent     = 0;
    answer_min           = WIDTH8_ANSWER_CYCLES;
    answer_max           = WIDTH8_ANSWER_CYCLES;

    run_query(plan, "width8");

    decode_time = 512 / zone_scan_pkg::VALUES_PER_CYCLE;
    page_time   = decode_time;
    if (8 * 8 > page_time)
      page_time = 8 * 8;
    if (SUSTAIN_DONE_BOUND + WIDTH8_ANSWER_CYCLES + 2 * 8 + SUSTAIN_PIPE_BOUND > page_time)
      page_time = SUSTAIN_DONE_BOUND + WIDTH8_ANSWER_CYCLES + 2 * 8 + SUSTAIN_PIPE_BOUND;
    required = 4 * 512 * 1000 / page_time;
    measured = rows_per_kilocycle();
    $display("width8: %0d pages in %0d cycles, answer time mean %0d.%01d worst %0d cycles",
             model.pages_fetched, last_bitmap_edge - first_header_edge,
             answer_sum / answer_count, (answer_sum * 10 / answer_count) % 10, answer_worst);
    $display("width8: sustained %0d rows per 1000 cycles, stated rate %0d (T = %0d cycles)", measured, required, page_time);
    if (measured < required)
      fail($sformatf("width8 rate %0d rows per 1000 cycles below the stated %0d", measured, required));

    // Wide values, bound by the data port
    checked_rule = WIDE_RATE_RULE;
    wide_width_query(12);
    wide_width_query(16);
    wide_width_query(32);
    checked_rule = "";
  endtask

  // One query of a single width, about WIDE_QUERY_CYCLES long at the bound.
  // The buffer manager is the workload's, with beats of pages interleaved.
  task automatic wide_width_query(int width);
    query_plan plan;
    longint    measured;
    longint    required;
    int        groups;

    groups = WIDE_QUERY_CYCLES / (8 * width);
    plan = make_plan(builder.all_columns_config());
    plan.cfg.row_groups = 16'(groups);
    void'(builder.add_groups(plan, groups, 0, 0, width, width, 100));

    page_interleave = 1'b1;
    answer_min      = 24;
    answer_max      = 40;
    answer_sum      = 0;
    answer_count    = 0;
    answer_worst    = 0;

    run_query(plan, $sformatf("width8, w = %0d", width));
    if (model.pages_dropped != 0)
      fail($sformatf("w = %0d query dropped a page", width));

    required = longint'(256) * 1000 * WIDE_BOUND_PERCENT / (100 * width);
    measured = rows_per_kilocycle();
    $display("width8: w = %0d, %0d pages in %0d cycles, answer time mean %0d.%01d worst %0d cycles",
             width, model.pages_fetched, last_bitmap_edge - first_header_edge,
             answer_sum / answer_count, (answer_sum * 10 / answer_count) % 10, answer_worst);
    $display("width8: w = %0d, %0d rows per 1000 cycles, required %0d", width, measured, required);
    $display("FIGURE wide_rows_per_kilocycle_w%0d %0d", width, measured);
    if (measured < required)
      fail($sformatf("w = %0d query reached %0d rows per 1000 cycles, below %0d", width, measured, required));
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic wait_fetch(int count_before, string what);
    int limit;
    limit = 400;
    while (fetches_seen == count_before) begin
      @(posedge clk);
      limit--;
      if (limit == 0)
        fail($sformatf("%s: no fetch within 400 cycles", what));
    end
    #0.2;
  endtask

  task automatic release_holds();
    foreach (bm_active[i])
      bm_active[i].hold = 1'b0;
    delivery_hold.delete();
  endtask

  task automatic test_latency();
    query_plan   plan;
    logic [39:0] address;
    int          fetches_before;
    int          latency;
    int          header_worst;
    int          done_worst;
    int          surplus_worst;
    int          row_group;
    int          width;

    header_worst  = 0;
    done_worst    = 0;
    surplus_worst = 0;
    fetch_ready_percent = 100;
    bmp_ready_percent   = 100;
    header_valid_percent = 100;
    answer_min = 4;
    answer_max = 12;

    // Header to fetch: slot and buffer free, FIFO empty, fetch_tready high
    plan = make_plan(builder.all_columns_config());
    plan.cfg.row_groups = 16'd1000;
    plan.needs_close = 1'b1;
    begin_query(plan);
    row_group = 5;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 8; k++) begin
        width = (round == 0) ? 1 : stimulus.random_range(1, 32);
        address = builder.add_header(plan, row_group + k / 4, k % 4, width, 1);
        delivery_hold[address] = 1'b1;
        fetches_before = fetches_seen;
        settle();
        header_queue.push_back(plan.headers[plan.headers.size() - 1]);
        wait_fetch(fetches_before, "header to fetch");
        latency = int'(last_fetch_present_edge - last_header_edge);
        if (last_fetch_tag != 3'(k))
          fail($sformatf("fetch took tag %0d with tags 0 to %0d busy", last_fetch_tag, k - 1));
        if (latency > header_worst)
          header_worst = latency;
        wait_cycles(3);
      end
      row_group += 2;
      release_holds();
      wait_pages_idle();
      wait_cycles(300);
    end
    end_query(plan, "latency header to fetch");

    // Page-done to dispatch: one column, so every header is a row group of its own
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd1000;
    plan.needs_close = 1'b1;
    begin_query(plan);
    row_group = 0;
    for (int x = 0; x < 8; x++) begin
      fetches_before = fetches_seen;
      for (int k = 0; k < 8; k++) begin
        address = builder.add_header(plan, row_group, 0, 1, 1);
        delivery_hold[address] = 1'b1;
        row_group++;
      end
      settle();
      for (int k = 0; k < 8; k++)
        header_queue.push_back(plan.headers[plan.headers.size() - 8 + k]);
      while (fetches_seen < fetches_before + 8)
        @(posedge clk);
      #0.2;

      // The ninth header waits at the FIFO head for the buffer released below
      void'(builder.add_header(plan, row_group, 0, 1, 1));
      row_group++;
      fetches_before = fetches_seen;
      header_queue.push_back(plan.headers[plan.headers.size() - 1]);
      wait_cycles(40);
      if (fetches_seen != fetches_before)
        fail("fetch issued with every buffer busy");

      foreach (bm_active[i]) begin
        if (bm_active[i].tag == 3'(x))
          bm_active[i].hold = 1'b0;
      end
      wait_fetch(fetches_before, "page-done to dispatch");
      if (last_fetch_tag != 3'(x))
        fail($sformatf("fetch took tag %0d, expected the freed tag %0d", last_fetch_tag, x));
      latency = int'(last_fetch_present_edge - tlast_edge[x]) - DONE_PIPE_CYCLES;
      $display("latency: tag %0d, %0d cycles from tlast to fetch", x, last_fetch_present_edge - tlast_edge[x]);
      if (latency > done_worst)
        done_worst = latency;

      release_holds();
      wait_pages_idle();
      wait_cycles(300);
    end
    end_query(plan, "latency page-done to dispatch");

    // Page-done after a late surplus tlast: the decode already waits at the
    // last word, so only the part of DONE_PIPE after the first word remains.
    // The pause grows with the tag, so the tlast meets the lane in a new phase.
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd1000;
    plan.needs_close = 1'b1;
    begin_query(plan);
    for (int x = 0; x < 8; x++) begin
      fetches_before = fetches_seen;
      for (int k = 0; k < 8; k++) begin
        if (k == x) begin
          address = builder.add_header(plan, row_group, 0, 1, 1, TLAST_LATE, 1);
          delivery_pause_index[address]  = 2;
          delivery_pause_cycles[address] = SURPLUS_PAUSE_CYCLES + 5 * x;
        end
        else begin
          address = builder.add_header(plan, row_group, 0, 1, 1);
          delivery_hold[address] = 1'b1;
        end
        row_group++;
      end
      settle();
      for (int k = 0; k < 8; k++)
        header_queue.push_back(plan.headers[plan.headers.size() - 8 + k]);
      while (fetches_seen < fetches_before + 8)
        @(posedge clk);
      #0.2;

      void'(builder.add_header(plan, row_group, 0, 1, 1));
      row_group++;
      fetches_before = fetches_seen;
      header_queue.push_back(plan.headers[plan.headers.size() - 1]);
      wait_fetch(fetches_before, "surplus tlast to dispatch");
      if (last_fetch_tag != 3'(x))
        fail($sformatf("fetch took tag %0d, expected tag %0d freed by its surplus tlast", last_fetch_tag, x));
      latency = int'(last_fetch_present_edge - tlast_edge[x]) - SURPLUS_DONE_CYCLES;
      $display("latency: tag %0d, %0d cycles from the surplus tlast to fetch", x, last_fetch_present_edge - tlast_edge[x]);
      if (latency > surplus_worst)
        surplus_worst = latency;

      release_holds();
      wait_pages_idle();
      wait_cycles(200);
    end
    end_query(plan, "latency surplus tlast to dispatch");

    $display("latency: DONE_PIPE taken as %0d cycles", DONE_PIPE_CYCLES);
    $display("FIGURE header_to_fetch_cycles %0d", header_worst);
    $display("FIGURE done_to_dispatch_cycles %0d", done_worst);
    if (header_worst > HEADER_TO_FETCH_LIMIT)
      fail($sformatf("header to fetch %0d cycles, limit %0d", header_worst, HEADER_TO_FETCH_LIMIT));
    if (done_worst > DONE_TO_DISPATCH_LIMIT)
      fail($sformatf("page-done to dispatch %0d cycles, limit %0d", done_worst, DONE_TO_DISPATCH_LIMIT));
    $display("latency: page-done after a surplus tlast taken as %0d cycles, dispatch %0d cycles after it",
             SURPLUS_DONE_CYCLES, surplus_worst);
    if (surplus_worst > DONE_TO_DISPATCH_LIMIT)
      fail($sformatf("surplus tlast to dispatch %0d cycles past page-done, limit %0d", surplus_worst, DONE_TO_DISPATCH_LIMIT));
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic randomize_traffic();
    header_valid_percent = stimulus.random_range(40, 100);
    fetch_ready_percent  = stimulus.random_range(30, 100);
    bmp_ready_percent    = stimulus.random_range(25, 100);
    page_interleave      = 1'b1;
    page_gap_percent     = stimulus.random_range(0, 25);
    answer_min           = stimulus.random_range(2, 20);
    answer_max           = answer_min + stimulus.random_range(0, 50);
  endtask

  task automatic test_random();
    query_plan plan;
    int        disable_percent;
    int        groups;

    // Even seeds disable more columns
    disable_percent = (seed % 2 == 0) ? 50 : 10;
    for (int q = 0; q < 8; q++) begin
      plan = make_plan(stimulus.random_config(disable_percent));
      groups = stimulus.random_range(4, 24);
      plan.cfg.row_groups = 16'(groups);
      if (stimulus.chance(30)) begin
        plan.cfg.row_groups = 16'(groups + stimulus.random_range(1, 5));
        plan.needs_close = 1'b1;
      end
      void'(builder.add_groups(plan, groups, stimulus.random_range(0, 60000), 3, 1, 32, stimulus.random_range(20, 90)));
      randomize_traffic();
      run_query(plan, $sformatf("random query %0d", q));
    end
    random_limit_bits();
  endtask

  // Each range holds one random value W, then ~W in a second query, so that
  // every bit of every range word is 1 in one query and 0 in the other. The
  // 32-bit values sit at and next to the limits, so a limit bit that is lost
  // or stuck moves a row in or out. The table is the parity of the four row
  // bits, so each column's bit shows at bmp_. One row group at a time, with
  // the columns rotated, so that each column's page takes tags 0 and 1.
  task automatic random_limit_bits();
    query_plan   plan;
    logic [31:0] words [4][4];
    logic [31:0] word;
    int          column;
    string       what;

    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    page_gap_percent     = 0;
    answer_min           = 2;
    answer_max           = 12;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        words[c][r] = stimulus.random32();
        if (words[c][r] == 32'd0 || words[c][r] == 32'hFFFF_FFFF)
          words[c][r] = 32'h8000_0001;
      end
    end

    for (int round = 0; round < 2; round++) begin
      what = $sformatf("random range limits over every bit, round %0d", round);
      plan = make_plan(builder.all_columns_config());
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          word = (round == 0) ? words[c][r] : ~words[c][r];
          plan.cfg.low[c][r]  = word;
          plan.cfg.high[c][r] = word;
        end
      end
      plan.cfg.range_enable  = 16'hFFFF;
      plan.cfg.column_enable = 4'hF;
      plan.cfg.combine_table = 16'h6996;
      plan.cfg.row_groups    = 16'd4;
      begin_query(plan, 1'b1, 1'b0);
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 4; k++) begin
          column = (g + k) % 4;
          void'(builder.add_header(plan, g, column, 32, 1, TLAST_NORMAL, 0, 1'b0,
                                   stimulus.limit_page(plan.cfg, column)));
        end
        settle();
        foreach (plan.headers[i])
          header_queue.push_back(plan.headers[i]);
        plan.headers.delete();
        while (group_edges.size() < g + 1)
          @(posedge clk);
        wait_cycles(4);
      end
      end_query(plan, what);
      if (model.pages_fetched != 16)
        fail($sformatf("%s: %0d pages fetched, expected 16", what, model.pages_fetched));
    end
  endtask

  // ==========================================================================
  // Run: skips
  // ==========================================================================

  task automatic expect_refused_start(scan_config cfg, string what);
    logic [31:0] status;
    write_config(cfg);
    ahb_write(REG_CONTROL, 32'h1);
    expect_start_refused = 1'b1;
    repeat (20) @(posedge hclk);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_START_REFUSED] !== 1'b1)
      fail($sformatf("%s: STATUS %08h after a start that must be refused", what, status));
    clear_status_flags();
    expect_register(REG_STATUS, 32'd0, $sformatf("%s: START_REFUSED after clearing", what));
  endtask

  task automatic test_skips();
    query_plan  plan;
    scan_config cfg;
    logic [39:0] address;
    int         row_group;

    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    page_interleave      = 1'b1;
    answer_min           = 10;
    answer_max           = 30;

    // Refused starts, with a header offered that must wait
    cfg = builder.all_columns_config();
    cfg.combine_table[0] = 1'b1;
    cfg.row_groups = 16'd4;
    settle();
    header_queue.push_back(make_header(16'd1, 2'd0, 1, 40'h0, 32'd0, 32'd0));
    expect_refused_start(cfg, "combine table entry 0 set");
    cfg.combine_table[0] = 1'b0;
    cfg.row_groups = 16'd0;
    expect_refused_start(cfg, "ROW_GROUPS zero");
    wait_cycles(20);
    if (headers_accepted != 0)
      fail("header accepted with no query started");
    settle();
    header_abort = 1'b1;
    wait_cycles(2);

    // One column, every page dropped: one skip beat per row group
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.combine_table = 16'h0002;
    plan.cfg.row_groups = 16'd6;
    for (int g = 0; g < 6; g++)
      void'(builder.add_header(plan, 10 + 3 * g, 0, stimulus.random_range(1, 32), 0));
    run_query(plan, "skips single column dropped");

    // c0 AND c1 with column 1 dropped: eight zero beats, not a skip
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.combine_table = 16'h8888;
    plan.cfg.row_groups = 16'd6;
    for (int g = 0; g < 6; g++) begin
      void'(builder.add_header(plan, g, 1, stimulus.random_range(1, 16), (g == 3) ? 1 : 0));
      void'(builder.add_header(plan, g, 0, stimulus.random_range(1, 16), (g == 4) ? 0 : 1));
    end
    run_query(plan, "skips c0 and c1, c1 dropped");

    // Long skip runs behind slow pages fill every slot
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.row_groups = 16'd160;
    row_group = 100;
    for (int g = 0; g < 160; g++) begin
      bit live_group;
      live_group = (g % 40 == 0) || stimulus.chance(6);
      for (int c = 0; c < 2; c++) begin
        address = builder.add_header(plan, row_group, c, stimulus.random_range(1, 12), live_group && (c == 0 || stimulus.chance(50)));
        delivery_delay[address] = stimulus.random_range(150, 240);
      end
      row_group += 1 + stimulus.random_range(0, 2);
    end
    header_stall_cycles = 0;
    run_query(plan, "skips with slow pages");
    if (header_stall_cycles == 0)
      fail("header input never stalled behind a slow row group, so the slots never filled");
    $display("skips: header input stalled %0d cycles behind slow row groups", header_stall_cycles);

    skips_all_slots();

    // The held-header checks run here too, because sign-off takes at most twelve runs
    held_header_completes();
    held_header_lower();
    held_header_disabled();
  endtask

  // One slow page, then 30 skipped row groups and two fetched ones. The 32nd
  // row group takes the last slot while the slow one still waits, and the
  // 33rd waits for the slow one's slot to be sent and freed.
  task automatic skips_all_slots();
    query_plan   plan;
    logic [39:0] address;
    int          rounds;
    int          slow;
    int          last;
    int          next;
    int          fetch_of [int];

    rounds = 3;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.range_enable  = 16'h0011;
    plan.cfg.low[0][0]     = 32'd100;
    plan.cfg.high[0][0]    = 32'd200;
    plan.cfg.low[1][0]     = 32'd1000;
    plan.cfg.high[1][0]    = 32'd2000;
    plan.cfg.row_groups    = 16'(33 * rounds);
    for (int g = 0; g < 33 * rounds; g++) begin
      address = builder.add_header(plan, 7 + 2 * g, 0, 1 + g % 4, (g % 33 == 0 || g % 33 >= 31) ? 1 : 0);
      delivery_delay[address] = (g % 33 == 0) ? 240 : 4;
      void'(builder.add_header(plan, 7 + 2 * g, 1, 2, 0));
    end
    run_query(plan, "skips every slot taken");
    if (model.pages_fetched != 3 * rounds || model.pages_dropped != 2 * 33 * rounds - 3 * rounds)
      fail($sformatf("skips every slot taken: %0d pages fetched and %0d dropped, expected %0d and %0d",
                     model.pages_fetched, model.pages_dropped, 3 * rounds, 2 * 33 * rounds - 3 * rounds));

    foreach (page_groups[k])
      fetch_of[page_groups[k]] = k;
    for (int r = 0; r < rounds; r++) begin
      slow = 33 * r + 1;
      last = slow + 31;
      next = slow + 32;
      $display("skips: round %0d, row group %0d fetched at %0d, slow row group leaves at %0d to %0d, row group %0d fetched at %0d",
               r, last, fetch_edges[fetch_of[last]], group_first_edges[slow - 1], group_edges[slow - 1],
               next, fetch_edges[fetch_of[next]]);
      if (fetch_edges[fetch_of[last]] >= group_first_edges[slow - 1])
        fail($sformatf("skips every slot taken: row group %0d waited for the slow row group %0d, so fewer than 32 slots were free",
                       last, slow));
      if (fetch_edges[fetch_of[next]] <= group_first_edges[slow - 1])
        fail($sformatf("skips every slot taken: row group %0d fetched at %0d before the slow row group %0d left at %0d",
                       next, fetch_edges[fetch_of[next]], slow, group_first_edges[slow - 1]));
    end
  endtask

  // ==========================================================================
  // Run: held_header_completes and held_header_lower
  // ==========================================================================

  localparam string HELD_HEADER_RULE =
    "interface specification, section 4.2: hdr_tready falls on the edge that transfers the header completing the ROW_GROUPS-th row group and stays low to the next loaded START; a header of a lower row group is rejected and leaves the open row group unchanged";

  // Every header's zone map passes, and the one range of each column selects
  // part of the rows of 7- and 8-bit pages
  function automatic scan_config held_header_config(logic [3:0] columns);
    scan_config cfg;
    cfg = builder.all_columns_config();
    cfg.column_enable = columns;
    cfg.range_enable  = 16'h1111;
    for (int c = 0; c < 4; c++) begin
      cfg.low[c][0]  = 32'd90;
      cfg.high[c][0] = 32'd140;
    end
    cfg.combine_table = 16'h6996;
    cfg.row_groups    = 16'd1;
    return cfg;
  endfunction

  task automatic offer_header(query_plan plan, int index);
    settle();
    header_queue.push_back(plan.headers[index]);
  endtask

  // The header that the next query must not take still waits at the port
  task automatic expect_header_waiting(string what, int waiting);
    wait_cycles(20);
    if (header_queue.size() != waiting || model.pending.size() != 0)
      fail($sformatf("%s: %0d headers still offered and %0d held, expected %0d offered and none held",
                     what, header_queue.size(), model.pending.size(), waiting));
  endtask

  // Query A closes row group 40 without column 2 and holds (column 2, 41).
  // In query B the held header opens row group 41 and (column 0, 41)
  // completes it, so (column 0, 50) waits for query C. Query C holds
  // (column 2, 51), which alone completes query D, so hdr_tready stays low
  // through D and (column 2, 60) waits for query E.
  task automatic held_header_completes();
    query_plan query_a;
    query_plan query_b;
    query_plan query_c;
    query_plan query_d;
    query_plan query_e;
    string     what;

    checked_rule = HELD_HEADER_RULE;
    what = "held header completes";
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    answer_min = 4;
    answer_max = 20;

    // A: row group 40, then the held header
    query_a = make_plan(held_header_config(4'b0101));
    void'(builder.add_header(query_a, 40, 0, 7, 1));
    void'(builder.add_header(query_a, 41, 2, 8, 1));
    run_query(query_a, $sformatf("%s, query A", what));
    if (model.pending.size() != 1)
      fail($sformatf("%s: %0d headers held after query A, expected (column 2, row group 41)", what, model.pending.size()));

    // B: (column 0, 41) completes the only row group
    query_b = make_plan(query_a.cfg);
    query_c = make_plan(query_a.cfg);
    void'(builder.add_header(query_b, 41, 0, 8, 1));
    void'(builder.add_header(query_c, 50, 0, 7, 1));
    void'(builder.add_header(query_c, 51, 2, 8, 1));
    begin_query(query_b, 1'b1, 1'b0);
    offer_header(query_b, 0);
    offer_header(query_c, 0);
    end_query(query_b, $sformatf("%s, query B", what), 1'b0);
    expect_header_waiting($sformatf("%s, (column 0, row group 50) after query B", what), 1);

    // C: takes (column 0, 50) and holds (column 2, 51)
    begin_query(query_c, 1'b1, 1'b0);
    offer_header(query_c, 1);
    end_query(query_c, $sformatf("%s, query C", what));
    if (model.pending.size() != 1)
      fail($sformatf("%s: %0d headers held after query C, expected (column 2, row group 51)", what, model.pending.size()));

    // D: column 2 alone, so the held header completes the query at its START
    query_d = make_plan(held_header_config(4'b0100));
    query_e = make_plan(query_d.cfg);
    void'(builder.add_header(query_e, 60, 2, 7, 1));
    begin_query(query_d, 1'b1, 1'b0);
    if (!model.input_closed)
      fail($sformatf("%s: stimulus: the held header does not complete query D", what));
    offer_header(query_e, 0);
    end_query(query_d, $sformatf("%s, query D", what), 1'b0);
    expect_header_waiting($sformatf("%s, (column 2, row group 60) after query D", what), 1);

    // E: takes (column 2, 60)
    begin_query(query_e, 1'b1, 1'b0);
    end_query(query_e, $sformatf("%s, query E", what));
    checked_rule = "";
  endtask

  // Query A holds (column 0, 41). In query B, (column 0, 30) is rejected,
  // (column 3, 41) joins and (column 1, 41) completes the query, which then
  // ends without CLOSE.
  task automatic held_header_lower();
    query_plan query_a;
    query_plan query_b;
    int        waited;
    string     what;

    checked_rule = HELD_HEADER_RULE;
    what = "held header and a lower row group";
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    answer_min = 4;
    answer_max = 20;

    // A: row group 40 closes without column 3
    query_a = make_plan(held_header_config(4'b1011));
    void'(builder.add_header(query_a, 40, 0, 7, 1));
    void'(builder.add_header(query_a, 40, 1, 8, 1));
    void'(builder.add_header(query_a, 41, 0, 8, 1));
    run_query(query_a, $sformatf("%s, query A", what));
    if (model.pending.size() != 1)
      fail($sformatf("%s: %0d headers held after query A, expected (column 0, row group 41)", what, model.pending.size()));

    // B: every header is taken, and the last completes row group 41
    query_b = make_plan(query_a.cfg);
    void'(builder.add_header(query_b, 30, 0, 7, 1));
    void'(builder.add_header(query_b, 41, 3, 7, 1));
    void'(builder.add_header(query_b, 41, 1, 7, 1));
    begin_query(query_b);
    waited = 0;
    while ((header_queue.size() > 0 || hdr_tvalid) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    #0.2;
    if (header_queue.size() > 0 || hdr_tvalid)
      fail($sformatf("%s: hdr_tready low for 400 cycles with %0d headers of query B offered, the last completing row group 41",
                     what, header_queue.size()));
    end_query(query_b, $sformatf("%s, query B", what));
    if (model.headers_rejected != 1 || model.pages_fetched != 3)
      fail($sformatf("%s: query B rejected %0d headers and fetched %0d pages, expected 1 and 3",
                     what, model.headers_rejected, model.pages_fetched));
    checked_rule = "";
  endtask

  localparam string HELD_DISABLED_RULE =
    "interface specification, section 4.2: a held header whose column the next query does not enable is rejected there (HEADERS_REJECTED 1, HEADER_ERROR 1), opens no row group and takes no slot; the query's own headers then open and complete its row groups, and hdr_tready falls on the header that completes the ROW_GROUPS-th";

  // Index of the fetch of the query's row group `group` (1 for its first), or -1
  function automatic int fetch_of_group(int group);
    foreach (page_groups[k]) begin
      if (page_groups[k] == group)
        return k;
    end
    return -1;
  endfunction

  // Query A holds (column 2, row group 41), and query B enables column 0
  // alone. B's row group 41 has its page held back, 30 skips follow, and
  // row groups 72 and 73 are fetched. Row group 72 is the 32nd and can fetch
  // while row group 41 is unsent only if the rejected header took no slot.
  task automatic held_header_disabled();
    query_plan   query_a;
    query_plan   query_b;
    query_plan   query_c;
    logic [39:0] blocker;
    int          waited;
    string       what;

    checked_rule = HELD_DISABLED_RULE;
    what = "held header of a disabled column";
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    answer_min = 4;
    answer_max = 20;

    // A: row group 40 closes without column 2
    query_a = make_plan(held_header_config(4'b0101));
    void'(builder.add_header(query_a, 40, 0, 7, 1));
    void'(builder.add_header(query_a, 41, 2, 8, 1));
    run_query(query_a, $sformatf("%s, query A", what));
    if (model.pending.size() != 1)
      fail($sformatf("%s: %0d headers held after query A, expected (column 2, row group 41)", what, model.pending.size()));

    // B: 33 row groups of column 0, the first one blocked
    query_b = make_plan(held_header_config(4'b0001));
    query_b.cfg.row_groups = 16'd33;
    blocker = builder.add_header(query_b, 41, 0, 3, 1);
    delivery_hold[blocker] = 1'b1;
    for (int g = 1; g <= 30; g++)
      void'(builder.add_header(query_b, 41 + g, 0, 1 + g % 4, 0));
    void'(builder.add_header(query_b, 72, 0, 2, 1));
    void'(builder.add_header(query_b, 73, 0, 2, 1));

    // C: its header is offered right behind B's last one
    query_c = make_plan(query_b.cfg);
    query_c.cfg.row_groups = 16'd1;
    void'(builder.add_header(query_c, 80, 0, 5, 1));

    begin_query(query_b);
    if (model.headers_rejected != 1 || !model.header_error)
      fail($sformatf("%s: stimulus: the model did not reject the held header in query B", what));
    offer_header(query_c, 0);

    // Row group 72 takes the last free slot while row group 41 waits
    waited = 0;
    while (fetch_of_group(32) < 0 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    #0.2;
    if (fetch_of_group(32) < 0)
      fail($sformatf("%s: row group 72, the 32nd of query B, not fetched in 600 cycles while row group 41 waits, so fewer than 32 slots were free",
                     what));
    wait_cycles(100);
    if (fetch_of_group(33) >= 0)
      fail($sformatf("%s: row group 73, the 33rd of query B, fetched while row group 41 holds its slot", what));
    if (group_edges.size() != 0)
      fail($sformatf("%s: %0d row groups left ahead of row group 41", what, group_edges.size()));
    $display("%s: row group 72 fetched at cycle %0d with row group 41 unsent, row group 73 waits for a slot",
             what, fetch_edges[fetch_of_group(32)]);

    release_page(blocker);
    end_query(query_b, $sformatf("%s, query B", what), 1'b0);
    expect_header_waiting($sformatf("%s, (column 0, row group 80) after query B", what), 1);

    begin_query(query_c, 1'b1, 1'b0);
    end_query(query_c, $sformatf("%s, query C", what));
    checked_rule = "";
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic test_errors();
    query_plan plan;
    scan_config cfg;

    fetch_ready_percent  = 100;
    bmp_ready_percent    = 80;
    header_valid_percent = 90;
    page_interleave      = 1'b1;
    answer_min           = 4;
    answer_max           = 30;

    cfg = builder.all_columns_config();
    cfg.column_enable = 4'b0111;

    // Missing, repeated, disabled and lower headers; the last group misses one
    plan = make_plan(cfg);
    plan.cfg.row_groups = 16'd9;
    plan.needs_close = 1'b1;
    void'(builder.add_header(plan, 20, 2, 5, 1));
    void'(builder.add_header(plan, 20, 0, 3, -1));
    void'(builder.add_header(plan, 20, 1, 7, 1));
    void'(builder.add_header(plan, 21, 0, 4, 1));
    void'(builder.add_header(plan, 21, 1, 9, 1));
    void'(builder.add_header(plan, 21, 0, 2, 1));
    void'(builder.add_header(plan, 21, 2, 1, 1));
    void'(builder.add_header(plan, 22, 1, 6, 1));
    void'(builder.add_header(plan, 25, 3, 8, 1));
    void'(builder.add_header(plan, 22, 3, 8, 1));
    void'(builder.add_header(plan, 22, 0, 12, 1));
    void'(builder.add_header(plan, 22, 2, 3, -1));
    void'(builder.add_header(plan, 23, 0, 2, 1));
    void'(builder.add_header(plan, 24, 2, 17, 1));
    void'(builder.add_header(plan, 23, 1, 4, 1));
    void'(builder.add_header(plan, 24, 1, 5, 1));
    void'(builder.add_header(plan, 24, 0, 32, 1));
    void'(builder.add_header(plan, 26, 1, 2, 0));
    void'(builder.add_header(plan, 40, 0, 6, 1));
    void'(builder.add_header(plan, 40, 1, 1, 1));
    void'(builder.add_header(plan, 30, 2, 1, 1));
    void'(builder.add_header(plan, 40, 2, 11, 1, TLAST_NORMAL, 0, 1'b1));
    void'(builder.add_header(plan, 41, 2, 8, 1));
    void'(builder.add_header(plan, 41, 0, 8, 0));
    void'(builder.add_header(plan, 41, 2, 8, 1));
    void'(builder.add_header(plan, 41, 1, 8, 0));
    void'(builder.add_header(plan, 50, 0, 3, 1));
    void'(builder.add_header(plan, 50, 2, 9, 1));
    begin_query(plan);
    end_query(plan, "errors header order");
    if (model.row_groups_sent != 9)
      fail($sformatf("errors: plan opened %0d row groups, expected 9", model.row_groups_sent));

    // CLOSE with no header at all
    plan = make_plan(cfg);
    plan.cfg.row_groups = 16'd5;
    plan.needs_close = 1'b1;
    run_query(plan, "errors CLOSE with no header");

    // Fewer complete row groups than ROW_GROUPS, ended by CLOSE
    plan = make_plan(cfg);
    plan.cfg.row_groups = 16'd12;
    plan.needs_close = 1'b1;
    void'(builder.add_groups(plan, 5, 7, 2, 1, 20, 70));
    run_query(plan, "errors CLOSE after complete row groups");

    // No column enabled: every header is rejected
    plan = make_plan(cfg);
    plan.cfg.column_enable = 4'b0000;
    plan.cfg.row_groups = 16'd3;
    plan.needs_close = 1'b1;
    for (int i = 0; i < 4; i++)
      void'(builder.add_header(plan, i, i, 4, 1));
    run_query(plan, "errors no column enabled");

    // A clean query clears the flags
    plan = make_plan(cfg);
    plan.cfg.row_groups = 16'd4;
    void'(builder.add_groups(plan, 4, 0, 1, 1, 32, 60));
    run_query(plan, "errors clean query after faults");

    errors_close_in_start();
    errors_flags_every_slot();
    test_overlong();
  endtask

  // Row groups of two columns, each with every page dropped except where a
  // blocker is fetched. A flagged one misses column 1.
  function automatic logic [39:0] add_flag_group(query_plan plan, int row_group, bit fetched, bit flagged);
    logic [39:0] address;
    address = builder.add_header(plan, row_group, 0, 1, fetched ? 1 : 0);
    if (!flagged)
      void'(builder.add_header(plan, row_group, 1, 1, 0));
    return address;
  endfunction

  // A full ring of row groups waits behind a blocker whose page is held, so
  // each slot holds its descriptor while a later one with the other error
  // flag arrives. The first ring is flagged and ends with a clean row group,
  // the second is clean and ends with a flagged one, and one row group
  // between them moves the second ring on by a slot, so that every slot is
  // met by a later descriptor with the other flag at least once. A second
  // query then sends one skip at a time around the ring, so that the head
  // waits at every slot, freed from an earlier skip, before its descriptor
  // arrives.
  task automatic errors_flags_every_slot();
    query_plan   plan;
    logic [39:0] blocker;
    int          row_group;
    int          left;
    string       what;

    answer_min = 2;
    answer_max = 4;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    what = "errors flags of every slot";
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.range_enable  = 16'h0011;
    plan.cfg.low[0][0]     = 32'd100;
    plan.cfg.high[0][0]    = 32'd200;
    plan.cfg.low[1][0]     = 32'd1000;
    plan.cfg.high[1][0]    = 32'd2000;
    plan.cfg.row_groups    = 16'd100;
    begin_query(plan, 1'b1, 1'b0);
    row_group = 0;

    for (int ring = 0; ring < 2; ring++) begin
      // A full ring behind its blocker
      left = group_edges.size();
      blocker = add_flag_group(plan, row_group, 1'b1, ring == 0);
      delivery_hold[blocker] = 1'b1;
      row_group++;
      for (int g = 1; g < 32; g++) begin
        void'(add_flag_group(plan, row_group, 1'b0, (ring == 0) == (g < 31)));
        row_group++;
      end
      settle();
      foreach (plan.headers[i])
        header_queue.push_back(plan.headers[i]);
      plan.headers.delete();
      wait_headers_taken();
      if (ring == 1) begin
        model.close_command();
        ahb_write(REG_CONTROL, 32'h2);
      end
      wait_cycles(60);
      if (group_edges.size() != left)
        fail($sformatf("%s: a row group left ahead of its blocker", what));
      release_holds();
      while (group_edges.size() < left + 32)
        @(posedge clk);
      wait_cycles(4);

      // One clean skip moves the next ring on by a slot
      if (ring == 0) begin
        void'(add_flag_group(plan, row_group, 1'b0, 1'b0));
        row_group++;
        settle();
        foreach (plan.headers[i])
          header_queue.push_back(plan.headers[i]);
        plan.headers.delete();
        while (group_edges.size() < left + 33)
          @(posedge clk);
        wait_cycles(4);
      end
    end
    end_query(plan, what);

    // One skip at a time, once around the ring and one slot on
    plan = make_plan(plan.cfg);
    plan.cfg.row_groups = 16'd34;
    begin_query(plan, 1'b1, 1'b0);
    for (int g = 0; g < 34; g++) begin
      void'(add_flag_group(plan, g, 1'b0, 1'b0));
      settle();
      foreach (plan.headers[i])
        header_queue.push_back(plan.headers[i]);
      plan.headers.delete();
      while (group_edges.size() < g + 1)
        @(posedge clk);
      wait_cycles(20);
    end
    end_query(plan, "errors one skip at a time around the ring");
  endtask

  // START, then CLOSE in each hclk cycle of the start handshake, with no header
  task automatic errors_close_in_start();
    query_plan plan;
    int        beats_before;
    longint    start_cycle;
    string     what;

    plan = make_plan(builder.all_columns_config());
    plan.cfg.row_groups = 16'd4;
    write_config(plan.cfg);
    for (int offset = 0; offset < 24; offset++) begin
      what = $sformatf("errors CLOSE %0d accesses after START", offset + 1);
      settle();
      model.start(plan.cfg);
      clear_records();
      beats_before = bitmap_beats;
      start_cycle  = cycle;
      ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
      for (int i = 0; i < offset; i++)
        ahb_queue_idle();
      ahb_ops.add(1'b1, REG_CONTROL, 32'h2);
      ahb_burst();
      model.close_command();
      end_query(plan, what);
      if (cycle - start_cycle > 400)
        fail($sformatf("%s: BUSY read 1 for %0d cycles", what, cycle - start_cycle));
      if (bitmap_beats != beats_before)
        fail($sformatf("%s: %0d bitmap beats", what, bitmap_beats - beats_before));
      expect_register(REG_ROW_GROUPS_SENT, 32'd0, what);
    end
  endtask

  // ==========================================================================
  // Run: pages
  // ==========================================================================

  task automatic test_pages();
    query_plan   plan;
    logic [39:0] address;
    int          width;
    int          mode;

    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    page_interleave      = 1'b1;
    page_gap_percent     = 0;

    // 1- and 2-bit pages answered at once, so buffers are re-dispatched while decoding
    answer_min = 2;
    answer_max = 4;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.row_groups = 16'd40;
    void'(builder.add_groups(plan, 40, 0, 0, 1, 2, 100));
    run_query(plan, "pages 1- and 2-bit");

    // Surplus beat held back well past the point where the tag could be re-dispatched
    answer_min = 2;
    answer_max = 4;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd24;
    for (int g = 0; g < 24; g++) begin
      if (g == 3 || g == 12) begin
        address = builder.add_header(plan, g, 0, 2, 1, TLAST_LATE, 1);
        delivery_pause_index[address]  = 4;
        delivery_pause_cycles[address] = 200;
      end
      else begin
        void'(builder.add_header(plan, g, 0, stimulus.random_range(1, 3), 1));
      end
    end
    run_query(plan, "pages surplus beat delayed");

    // Stale tags, while other tags are filling and while every tag is idle
    answer_min = 5;
    answer_max = 20;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.row_groups = 16'd12;
    for (int g = 0; g < 12; g++) begin
      for (int c = 0; c < 2; c++) begin
        address = builder.add_header(plan, g, c, stimulus.random_range(1, 8), 1);
        if (g < 2)
          delivery_hold[address] = 1'b1;
      end
    end
    begin_query(plan, 1'b1, 1'b0);
    for (int i = 0; i < 8; i++)
      header_queue.push_back(plan.headers[i]);
    while (headers_accepted_in_query() < 8 || model.expected_fetches.size() != 0)
      @(posedge clk);
    wait_cycles(60);
    inject_stale(6);
    release_holds();
    wait_pages_idle();
    wait_cycles(100);
    inject_stale(4);
    settle();
    for (int i = 8; i < plan.headers.size(); i++)
      header_queue.push_back(plan.headers[i]);
    end_query(plan, "pages stale tags");

    // Early and late tlast at every width
    answer_min = 2;
    answer_max = 40;
    page_gap_percent = 10;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b1011;
    plan.cfg.row_groups = 16'd30;
    for (int g = 0; g < 30; g++) begin
      for (int c = 0; c < 4; c++) begin
        if (!plan.cfg.column_enable[c])
          continue;
        width = stimulus.random_range(1, 32);
        mode = stimulus.random_range(0, 3);
        if (mode == 1)
          void'(builder.add_header(plan, g, c, width, 1, TLAST_EARLY, stimulus.random_range(1, 2 * width - 1)));
        else if (mode == 2)
          void'(builder.add_header(plan, g, c, width, 1, TLAST_LATE, stimulus.random_range(1, 3)));
        else
          void'(builder.add_header(plan, g, c, width, -1));
      end
    end
    run_query(plan, "pages early and late tlast");

    // Truncated pages under c1 AND NOT c0: rows never written are not selected
    page_gap_percent = 0;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.combine_table = 16'h4444;
    plan.cfg.range_enable[7:4] = 4'b0001;
    plan.cfg.low[1][0]  = 32'd0;
    plan.cfg.high[1][0] = 32'hFFFF_FFFF;
    plan.cfg.row_groups = 16'd4;
    void'(builder.add_header(plan, 0, 0, 4, 1, TLAST_EARLY, 3));
    void'(builder.add_header(plan, 0, 1, 2, 1));
    void'(builder.add_header(plan, 1, 0, 3, 1, TLAST_EARLY, 5));
    void'(builder.add_header(plan, 1, 1, 5, 1));
    void'(builder.add_header(plan, 2, 1, 7, 1));
    void'(builder.add_header(plan, 2, 0, 1, 1, TLAST_EARLY, 1));
    void'(builder.add_header(plan, 3, 0, 6, 1));
    void'(builder.add_header(plan, 3, 1, 6, 1, TLAST_EARLY, 11));
    run_query(plan, "pages truncated");

    pages_overlong_one_bit();
    pages_tag_reuse_backed_up(0);
    pages_tag_reuse_backed_up(1);
    pages_tag_reuse_backed_up(2);
    pages_redispatch_one_column();
    pages_redispatch_behind_stall();
    pages_far_lane_earliest_answer();
    pages_far_lane_faults();
    for (int column = 0; column < 4; column++)
      pages_truncated_every_slot(column);
    pages_surplus_delay_sweep();
    pages_row_limits_meeting();
    pages_row_limits_every_slot();

    // Also run here, because sign-off takes at most twelve runs
    stale_before_fetch();
    stale_at_presentation();
  endtask

  task automatic release_page(logic [39:0] address);
    foreach (bm_active[i]) begin
      if (bm_active[i].address == address)
        bm_active[i].hold = 1'b0;
    end
    delivery_hold.delete(address);
  endtask

  // Overlong 1-bit pages whose surplus tlast comes after a sweep of pauses,
  // with every row selected. The decode stops at the last word for the whole
  // pause, and the row limit sent with the last half-word must still be 512.
  // An overlong page leaves its row group's flag clear.
  task automatic pages_surplus_delay_sweep();
    query_plan   plan;
    logic [39:0] address;
    int          pauses[8];
    bit          expected[$];

    answer_min = 2;
    answer_max = 4;
    pauses = '{40, 70, 100, 130, 160, 190, 220, 250};
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable  = 4'b0001;
    plan.cfg.range_enable   = 16'h0001;
    plan.cfg.low[0][0]      = 32'd0;
    plan.cfg.high[0][0]     = 32'hFFFF_FFFF;
    plan.cfg.combine_table  = 16'h0002;
    plan.cfg.row_groups     = 16'd8;
    foreach (pauses[g]) begin
      address = builder.add_header(plan, g, 0, 1, 1, TLAST_LATE, 1);
      delivery_pause_index[address]  = 2;
      delivery_pause_cycles[address] = pauses[g];
      expected.push_back(1'b0);
    end
    run_query(plan, "pages surplus tlast after a sweep of pauses");
    expect_group_errors("pages surplus tlast after a sweep of pauses", expected);
  endtask

  // The same two limits in every slot, 19 well ahead of 18, so that each
  // slot's limit is lowered from a value of its own
  task automatic pages_row_limits_every_slot();
    query_plan   plan;
    logic [39:0] address;

    answer_min = 2;
    answer_max = 2;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.range_enable  = 16'h0011;
    plan.cfg.low[0][0]     = 32'd0;
    plan.cfg.high[0][0]    = 32'hFFFF_FFFF;
    plan.cfg.low[1][0]     = 32'd1000;
    plan.cfg.high[1][0]    = 32'd2000;
    plan.cfg.combine_table = 16'h2222;
    plan.cfg.row_groups    = 16'd33;
    for (int g = 0; g < 33; g++) begin
      void'(builder.add_header(plan, g, 0, 13, 1, TLAST_EARLY, 1));
      address = builder.add_header(plan, g, 1, 14, 1, TLAST_EARLY, 1);
      delivery_delay[address] = 120;
    end
    run_query(plan, "pages row limits 19 then 18 in every slot");
  endtask

  // Two truncated pages of one row group, with row limits 18 (lane 0) and 19
  // (lane 1), under c0 AND NOT c1 with every row of c0 selected, so row 18
  // is selected unless the least limit clears it. The last half-word of the
  // lane 1 page is moved across that of lane 0 in steps of one cycle, so the
  // two limits reach the merge in either order and in the same cycle.
  task automatic pages_row_limits_meeting();
    query_plan   plan;
    logic [39:0] first;
    logic [39:0] near;
    logic [39:0] far;
    int          fetches_before;
    int          groups;
    string       what;

    what = "pages row limits 18 and 19 meeting in the merge";
    answer_min = 2;
    answer_max = 2;
    groups = ROW_LIMIT_OFFSET_LAST - ROW_LIMIT_OFFSET_FIRST + 1;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.range_enable  = 16'h0011;
    plan.cfg.low[0][0]     = 32'd0;
    plan.cfg.high[0][0]    = 32'hFFFF_FFFF;
    plan.cfg.low[1][0]     = 32'd1000;
    plan.cfg.high[1][0]    = 32'd2000;
    plan.cfg.combine_table = 16'h2222;
    plan.cfg.row_groups    = 16'(2 * groups);
    begin_query(plan, 1'b1, 1'b0);

    // Row group 2k holds tag 0 with a complete page and drops column 1, so the
    // column 1 page of row group 2k + 1 takes tag 1 and its column 0 page tag 2
    for (int k = 0; k < groups; k++) begin
      first = builder.add_header(plan, 2 * k, 0, 1, 1);
      void'(builder.add_header(plan, 2 * k, 1, 1, 0));
      near = builder.add_header(plan, 2 * k + 1, 1, 14, 1, TLAST_EARLY, 1);
      far  = builder.add_header(plan, 2 * k + 1, 0, 13, 1, TLAST_EARLY, 1);
      delivery_hold[first] = 1'b1;
      delivery_hold[near]  = 1'b1;
      delivery_hold[far]   = 1'b1;
      fetches_before = fetches_seen;
      settle();
      for (int i = plan.headers.size() - 4; i < plan.headers.size(); i++)
        header_queue.push_back(plan.headers[i]);
      while (fetches_seen < fetches_before + 3)
        @(posedge clk);
      #0.2;
      if (fetch_tags[3 * k] != 3'd0 || fetch_tags[3 * k + 1] != 3'd1 || fetch_tags[3 * k + 2] != 3'd2)
        fail($sformatf("%s: pages took tags %0d, %0d and %0d, expected 0, 1 and 2", what,
                       fetch_tags[3 * k], fetch_tags[3 * k + 1], fetch_tags[3 * k + 2]));

      release_page(first);
      while (bm_tag_busy[0])
        @(posedge clk);
      #0.2;
      release_page(near);
      wait_cycles(ROW_LIMIT_OFFSET_FIRST + k - 1);
      release_page(far);
      wait_pages_idle();
      while (group_edges.size() < 2 * k + 2)
        @(posedge clk);
      wait_cycles(4);
    end
    end_query(plan, what);
  endtask

  // Row-group error flags at bmp_, one per row group in output order
  task automatic expect_group_errors(string what, bit expected[$]);
    if (group_errors.size() != expected.size())
      fail($sformatf("%s: %0d row groups left, expected %0d", what, group_errors.size(), expected.size()));
    foreach (expected[g]) begin
      if (group_errors[g] !== expected[g] || group_error_all[g] !== expected[g])
        fail($sformatf("%s: row group %0d left with error %0b on some beat and %0b on every beat, expected %0b",
                       what, g, group_errors[g], group_error_all[g], expected[g]));
    end
  endtask

  // 1-bit pages ended by count, each surplus beat with tlast sent 200 cycles
  // later. They set PAGE_ERROR and leave their row groups' flags clear.
  task automatic pages_overlong_one_bit();
    query_plan   plan;
    logic [39:0] address;
    bit          expected[$];

    answer_min = 2;
    answer_max = 4;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.row_groups = 16'd12;
    for (int g = 0; g < 12; g++) begin
      for (int c = 0; c < 2; c++) begin
        if ((g == 2 && c == 0) || (g == 7 && c == 1)) begin
          address = builder.add_header(plan, g, c, 1, 1, TLAST_LATE, 1);
          delivery_pause_index[address]  = 2;
          delivery_pause_cycles[address] = 200;
        end
        else begin
          void'(builder.add_header(plan, g, c, 1, 1));
        end
      end
      expected.push_back(1'b0);
    end
    run_query(plan, "pages 1-bit surplus beat delayed");
    expect_group_errors("pages 1-bit surplus beat delayed", expected);
    if (!model.page_error)
      fail("pages 1-bit surplus beat delayed: no page in error");
  endtask

  // Tag 0 freed and dispatched again while the bitmap output is stalled, and
  // the second page ends early. Kind 0 sends the second header once the first
  // page has ended. Kinds 1 and 2 hold every other buffer, so that the second
  // header takes tag 0 as soon as it frees. Its page is 1-bit ending on beat 0,
  // except in kind 2, where it is 2-bit ending on beat 1.
  task automatic pages_tag_reuse_backed_up(int kind);
    query_plan   plan;
    logic [39:0] address;
    int          groups;
    int          fetches_before;
    string       what;
    bit          expected[$];

    what = $sformatf("pages tag 0 reused with the output stalled, kind %0d", kind);
    answer_min = 2;
    answer_max = 2;
    bmp_ready_percent = 0;
    groups = (kind == 0) ? 2 : 9;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'(groups);
    void'(builder.add_header(plan, 0, 0, 1, 1));
    for (int g = 1; g < groups - 1; g++) begin
      address = builder.add_header(plan, g, 0, 1, 1);
      delivery_hold[address] = 1'b1;
    end
    if (kind == 2)
      void'(builder.add_header(plan, groups - 1, 0, 2, 1, TLAST_EARLY, 2));
    else
      void'(builder.add_header(plan, groups - 1, 0, 1, 1, TLAST_EARLY, 1));
    for (int g = 0; g < groups; g++)
      expected.push_back(g == groups - 1);

    begin_query(plan, 1'b1, 1'b0);
    fetches_before = fetches_seen;
    for (int i = 0; i < groups - 1; i++)
      header_queue.push_back(plan.headers[i]);
    wait_fetch(fetches_before, what);
    if (fetch_tags[0] != 3'd0)
      fail($sformatf("%s: first page took tag %0d with every buffer free", what, fetch_tags[0]));
    if (kind == 0) begin
      while (bm_active.size() > 0)
        @(posedge clk);
      wait_cycles(DONE_PIPE_CYCLES + 40);
    end
    else begin
      while (fetches_seen < fetches_before + groups - 1)
        @(posedge clk);
      #0.2;
    end
    fetches_before = fetches_seen;
    header_queue.push_back(plan.headers[groups - 1]);
    wait_fetch(fetches_before, what);
    if (fetch_tags[groups - 1] != 3'd0)
      fail($sformatf("%s: last page took tag %0d, expected tag 0 again", what, fetch_tags[groups - 1]));
    while (bm_active.size() > groups - 2)
      @(posedge clk);
    wait_cycles(300);
    if (group_edges.size() != 0)
      fail($sformatf("%s: a row group left with bmp_tready low", what));
    release_holds();
    bmp_ready_percent = 100;
    end_query(plan, what);
    expect_group_errors(what, expected);
  endtask

  // Every buffer dispatched again as soon as it frees, all four lanes on column 0.
  // The 64 headers fit the header FIFO, so one always waits for a buffer.
  task automatic pages_redispatch_one_column();
    query_plan plan;
    int        reuses [8];
    longint    shortest;

    answer_min = 2;
    answer_max = 2;
    bmp_ready_percent = 50;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd64;
    for (int g = 0; g < 64; g++)
      void'(builder.add_header(plan, g, 0, 1, 1));
    run_query(plan, "pages 1-bit re-dispatch on one column");
    bmp_ready_percent = 100;

    shortest = 1000000;
    foreach (redispatch_gaps[i]) begin
      if (redispatch_gaps[i] < shortest)
        shortest = redispatch_gaps[i];
    end
    foreach (reuses[t])
      reuses[t] = 0;
    for (int i = 8; i < fetch_tags.size(); i++)
      reuses[fetch_tags[i]]++;
    $display("pages: %0d re-dispatches, shortest %0d cycles from the tag's last tlast, per tag %p",
             redispatch_gaps.size(), shortest, reuses);
    foreach (reuses[t]) begin
      if (reuses[t] < 4)
        fail($sformatf("pages 1-bit re-dispatch: tag %0d dispatched again only %0d times", t, reuses[t]));
    end
  endtask

  // Early and late tlast on lane 3 alone, with the beats of its two buffers interleaved
  task automatic pages_far_lane_faults();
    query_plan   plan;
    logic [39:0] address;
    int          width;
    int          mode;

    answer_min = 2;
    answer_max = 6;
    page_interleave = 1'b1;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd30;
    for (int g = 0; g < 30; g++) begin
      width = stimulus.random_range(1, 6);
      mode  = (g < 6) ? 0 : g % 3;
      if (mode == 1)
        address = builder.add_header(plan, g, 0, width, 1, TLAST_EARLY, stimulus.random_range(1, 2 * width - 1));
      else if (mode == 2)
        address = builder.add_header(plan, g, 0, width, 1, TLAST_LATE, stimulus.random_range(1, 2));
      else
        address = builder.add_header(plan, g, 0, width, 1);
      if (g < 6)
        delivery_hold[address] = 1'b1;
    end
    begin_query(plan);
    while (fetch_tags.size() < 30 || bm_active.size() > 6)
      @(posedge clk);
    #0.2;
    release_holds();
    end_query(plan, "pages lane 3 early and late tlast");
    for (int i = 6; i < 30; i++) begin
      if (fetch_tags[i][2:1] != 2'd3)
        fail($sformatf("pages lane 3 faults: fetch %0d took tag %0d with tags 0 to 5 held", i, fetch_tags[i]));
    end
  endtask

  // A truncated page of `column` in every slot, each ending before row 256,
  // under "partner AND NOT column" with every row of the partner selected.
  // A row past the written ones must not be selected.
  task automatic pages_truncated_every_slot(int column);
    query_plan plan;
    int        partner;
    int        width;
    string     what;

    what = $sformatf("pages truncated column %0d in every slot", column);
    partner = (column + 1) % 4;
    answer_min = 2;
    answer_max = 20;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'(1 << column) | 4'(1 << partner);
    plan.cfg.range_enable[4 * partner +: 4] = 4'b0001;
    plan.cfg.low[partner][0]  = 32'd0;
    plan.cfg.high[partner][0] = 32'hFFFF_FFFF;
    for (int index = 0; index < 16; index++)
      plan.cfg.combine_table[index] = index[partner] & !index[column];
    plan.cfg.row_groups = 16'd34;
    for (int g = 0; g < 34; g++) begin
      width = stimulus.random_range(2, 12);
      void'(builder.add_header(plan, g, column, width, 1, TLAST_EARLY, stimulus.random_range(1, width - 1)));
      void'(builder.add_header(plan, g, partner, stimulus.random_range(1, 3), 1));
    end
    run_query(plan, what);
  endtask

  // Lane 0 decodes tag 0, then stops at the last word of an overlong page on
  // tag 1 until its surplus tlast. Tag 0 is dispatched again and filled behind
  // that stall, with every other buffer held.
  task automatic pages_redispatch_behind_stall();
    query_plan   plan;
    logic [39:0] address;
    longint      surplus_edge;
    bit          expected[$];
    string       what;

    what = "pages tag 0 re-dispatched behind a stalled decode";
    answer_min = 2;
    answer_max = 2;
    page_prefer_new = 1'b1;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd10;
    void'(builder.add_header(plan, 0, 0, 1, 1));
    address = builder.add_header(plan, 1, 0, 1, 1, TLAST_LATE, 1);
    delivery_pause_index[address]  = 2;
    delivery_pause_cycles[address] = 250;
    for (int g = 2; g < 8; g++) begin
      address = builder.add_header(plan, g, 0, 1, 1);
      delivery_hold[address] = 1'b1;
    end
    void'(builder.add_header(plan, 8, 0, 1, 1));
    void'(builder.add_header(plan, 9, 0, 2, 1));
    for (int g = 0; g < 10; g++)
      expected.push_back(1'b0);

    begin_query(plan);
    while (fetch_tags.size() < 2 || bm_tag_busy[1])
      @(posedge clk);
    surplus_edge = tlast_edge[1];
    #0.2;
    if (fetch_tags[1] != 3'd1 || fetch_tags.size() < 9 || fetch_tags[8] != 3'd0)
      fail($sformatf("%s: tag 0 not dispatched again before the surplus tlast", what));
    release_holds();
    end_query(plan, what);
    page_prefer_new = 1'b0;
    $display("pages: tag 0 dispatched again at %0d, surplus tlast of tag 1 at %0d", fetch_edges[8], surplus_edge);
    if (fetch_edges[8] >= surplus_edge)
      fail($sformatf("%s: tag 0 dispatched again at %0d, after the surplus tlast at %0d", what, fetch_edges[8], surplus_edge));
    expect_group_errors(what, expected);
  endtask

  // Buffer manager answering one cycle after each fetch transfer on the lane
  // farthest from the scheduler: tags 0 to 5 are held, so only lane 3 is free
  task automatic pages_far_lane_earliest_answer();
    query_plan   plan;
    logic [39:0] address;
    int          far;

    answer_min = 2;
    answer_max = 2;
    page_prefer_new = 1'b1;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd24;
    for (int g = 0; g < 24; g++) begin
      address = builder.add_header(plan, g, 0, (g < 6) ? 1 : 1 + g % 3, 1);
      if (g < 6)
        delivery_hold[address] = 1'b1;
    end
    begin_query(plan);
    while (fetch_tags.size() < 24 || first_beat_tags.size() < 18)
      @(posedge clk);
    #0.2;
    release_holds();
    end_query(plan, "pages lane 3 answered at once");
    page_prefer_new = 1'b0;

    far = 0;
    for (int i = 6; i < 24; i++) begin
      if (fetch_tags[i][2:1] != 2'd3)
        fail($sformatf("pages lane 3: fetch %0d took tag %0d with tags 0 to 5 held", i, fetch_tags[i]));
    end
    foreach (first_beat_tags[i]) begin
      if (first_beat_tags[i][2:1] == 2'd3) begin
        far++;
        if (first_beat_gaps[i] != 1)
          fail($sformatf("pages lane 3: first beat %0d cycles after its fetch transfer, expected 1", first_beat_gaps[i]));
      end
    end
    if (far != 18)
      fail($sformatf("pages lane 3: %0d pages answered on lane 3, expected 18", far));
    if (model.stale_beats != 0 || model.page_error)
      fail("pages lane 3: stimulus made a stale beat or a page in error");
  endtask

  function automatic int headers_accepted_in_query();
    return model.pages_fetched + model.pages_dropped + model.headers_rejected;
  endfunction

  // ==========================================================================
  // Run: stale_before_fetch and stale_at_presentation
  // ==========================================================================

  localparam string STALE_TAG_RULE =
    "interface specification, sections 4.3 and 4.4: a tag is in use from the presentation of its fetch, and a beat of a tag with no page filling is dropped, counted in STALE_BEATS and sets STALE_DATA";

  // Headers of column 0 pass the zone map, and the range selects part of the
  // rows of 7- and 8-bit pages
  function automatic scan_config stale_config(int groups);
    scan_config cfg;
    cfg = builder.all_columns_config();
    cfg.column_enable = 4'b0001;
    cfg.range_enable  = 16'h0001;
    cfg.low[0][0]     = 32'd90;
    cfg.high[0][0]    = 32'd140;
    cfg.combine_table = 16'h0002;
    cfg.row_groups    = 16'(groups);
    return cfg;
  endfunction

  // Returns just after clk edge `index`, counted as `cycle` counts them
  task automatic after_edge(longint index);
    if (index < cycle - 1)
      fail($sformatf("stimulus: edge %0d has passed (cycle %0d)", index, cycle));
    repeat (int'(index - (cycle - 1))) @(posedge clk);
    #0.2;
  endtask

  // Beat on tag `tag`, transferred at clk edge `index`
  task automatic stale_beat_at(logic [2:0] tag, longint index);
    after_edge(index - 2);
    stale_tags.push_back(tag);
    stale_lasts.push_back(1'b0);
    after_edge(index);
    if (stale_tags.size() != 0)
      fail($sformatf("stimulus: beat on tag %0d not transferred at edge %0d", tag, index));
  endtask

  // fetch_tready held low: tag 0's fetch waits at fetch_, and tags 1 and 2
  // are taken behind it. A beat on tag 1 with page_tlast 0 comes 22 cycles
  // after the first presentation, and tag 1's fetch is presented 23 cycles
  // after that beat.
  task automatic stale_before_fetch();
    query_plan plan;
    longint    presented;
    string     what;

    checked_rule = STALE_TAG_RULE;
    what = "stale beat on a tag taken behind a stalled fetch";
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    page_gap_percent     = 0;
    answer_min = 10;
    answer_max = 20;
    plan = make_plan(stale_config(3));
    for (int g = 0; g < 3; g++)
      void'(builder.add_header(plan, g, 0, 8, 1));

    fetch_ready_percent = 0;
    begin_query(plan);
    do begin
      @(posedge clk);
      #0.2;
    end while (fetch_tvalid !== 1'b1);
    presented = cycle - 1;
    if (fetch_tdata[49:47] !== 3'd0)
      fail($sformatf("%s: stimulus: first fetch took tag %0d", what, fetch_tdata[49:47]));

    stale_beat_at(3'd1, presented + 22);
    after_edge(presented + 43);
    fetch_ready_percent = 100;
    end_query(plan, what);
    if (model.stale_beats != 1 || fetch_tags.size() != 3 || fetch_tags[1] != 3'd1)
      fail($sformatf("%s: stimulus: %0d stale beats and %0d fetches, tag 1 second", what, model.stale_beats, fetch_tags.size()));
    checked_rule = "";
  endtask

  // Edges from a header's transfer to the first presentation of its fetch, per tag
  int presentation_latency [8];

  // Tags 0 to 7 taken in turn, each page answered in the first cycle after
  // its fetch transfer and then paused, so that its tag stays in use while
  // the next is taken. The first round measures each fetch's latency. The
  // second sends a beat on each tag on the edge at which its fetch is first
  // presented, and fails as unable to run if a fetch comes on another edge.
  task automatic stale_at_presentation_round(bit stale);
    query_plan   plan;
    logic [39:0] address;
    longint      predicted;
    int          accepted;
    int          fetches_before;
    string       what;

    what = stale ? "beat on each tag at its fetch's presentation" : "first beat of each tag at the earliest";
    answer_min = 2;
    answer_max = 2;
    plan = make_plan(stale_config(8));
    begin_query(plan, 1'b1, 1'b0);
    for (int k = 0; k < 8; k++) begin
      address = builder.add_header(plan, k, 0, stimulus.random_range(7, 8), 1);
      delivery_delay[address]        = 2;
      delivery_pause_index[address]  = 1;
      delivery_pause_cycles[address] = 200;
      accepted       = headers_accepted;
      fetches_before = fetches_seen;
      offer_header(plan, k);
      while (headers_accepted == accepted) begin
        @(posedge clk);
        #0.2;
      end
      if (stale) begin
        predicted = last_header_edge + presentation_latency[k];
        if (presentation_latency[k] < 2)
          fail($sformatf("%s: fetch %0d cycles after its header, too soon to place a beat before it",
                         what, presentation_latency[k]));
        stale_beat_at(3'(k), predicted);
      end
      wait_fetch(fetches_before, what);
      if (last_fetch_tag != 3'(k))
        fail($sformatf("%s: stimulus: fetch took tag %0d with tags 0 to %0d in use", what, last_fetch_tag, k - 1));
      if (stale && last_fetch_present_edge != predicted)
        fail($sformatf("%s: tag %0d fetch presented at edge %0d, not at edge %0d as in the first round, so the beat missed it",
                       what, k, last_fetch_present_edge, predicted));
      if (!stale)
        presentation_latency[k] = int'(last_fetch_present_edge - last_header_edge);
      wait_cycles(10);
    end
    end_query(plan, what);

    foreach (first_beat_gaps[i]) begin
      if (first_beat_gaps[i] != 1)
        fail($sformatf("%s: stimulus: first beat of tag %0d %0d cycles after its fetch transfer", what,
                       first_beat_tags[i], first_beat_gaps[i]));
    end
    if (model.stale_beats != (stale ? 8 : 0))
      fail($sformatf("%s: stimulus: %0d stale beats sent", what, model.stale_beats));
  endtask

  task automatic stale_at_presentation();
    checked_rule = STALE_TAG_RULE;
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    page_gap_percent     = 0;
    stale_at_presentation_round(1'b0);
    $display("stale_at_presentation: header to fetch presentation %p cycles", presentation_latency);
    stale_at_presentation_round(1'b1);
    checked_rule = "";
  endtask

  // ==========================================================================
  // Run: overlong
  // ==========================================================================

  // STATUS and STALE_BEATS after a query, read and judged bit by bit
  task automatic expect_page_flags(string what, bit page_error, bit header_error, int stale);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b0, REG_STALE_BEATS);
    ahb_burst();
    if (ahb_read_data[0][STATUS_PAGE_ERROR] !== page_error)
      fail($sformatf("%s: PAGE_ERROR reads %0b, expected %0b (STATUS %08h)", what,
                     ahb_read_data[0][STATUS_PAGE_ERROR], page_error, ahb_read_data[0]));
    if (ahb_read_data[0][STATUS_HEADER_ERROR] !== header_error)
      fail($sformatf("%s: HEADER_ERROR reads %0b, expected %0b (STATUS %08h)", what,
                     ahb_read_data[0][STATUS_HEADER_ERROR], header_error, ahb_read_data[0]));
    if (ahb_read_data[1] !== 32'(stale))
      fail($sformatf("%s: STALE_BEATS reads %0d, expected %0d", what, ahb_read_data[1], stale));
  endtask

  // Row groups of three columns, each with its own mix of page faults. An
  // overlong page alone leaves the flag clear. A short page, or a column
  // missing at the close, sets it, with or without an overlong page beside it.
  task automatic overlong_row_groups();
    query_plan plan;
    bit        expected[$];
    string     what;

    what = "overlong pages beside short pages and a missing column";
    answer_min = 2;
    answer_max = 30;
    page_interleave = 1'b1;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0111;
    plan.cfg.row_groups = 16'd9;

    // Normal pages
    void'(builder.add_header(plan, 0, 0, stimulus.random_range(1, 16), 1));
    void'(builder.add_header(plan, 0, 1, stimulus.random_range(1, 16), 1));
    void'(builder.add_header(plan, 0, 2, stimulus.random_range(1, 16), 1));
    expected.push_back(1'b0);

    // One overlong page
    void'(builder.add_header(plan, 1, 1, 3, 1, TLAST_LATE, 2));
    void'(builder.add_header(plan, 1, 0, stimulus.random_range(1, 16), 1));
    void'(builder.add_header(plan, 1, 2, stimulus.random_range(1, 16), 1));
    expected.push_back(1'b0);

    // One short page
    void'(builder.add_header(plan, 2, 2, stimulus.random_range(1, 16), 1));
    void'(builder.add_header(plan, 2, 0, 5, 1, TLAST_EARLY, 4));
    void'(builder.add_header(plan, 2, 1, stimulus.random_range(1, 16), 1));
    expected.push_back(1'b1);

    // A short and an overlong page in one row group
    void'(builder.add_header(plan, 3, 2, 6, 1, TLAST_LATE, 1));
    void'(builder.add_header(plan, 3, 0, 4, 1, TLAST_EARLY, 3));
    void'(builder.add_header(plan, 3, 1, stimulus.random_range(1, 16), 1));
    expected.push_back(1'b1);

    // An overlong page beside a dropped column
    void'(builder.add_header(plan, 4, 0, 2, 1, TLAST_LATE, 3));
    void'(builder.add_header(plan, 4, 1, stimulus.random_range(1, 16), 0));
    void'(builder.add_header(plan, 4, 2, stimulus.random_range(1, 16), 1));
    expected.push_back(1'b0);

    // An overlong page in a row group closed without column 2
    void'(builder.add_header(plan, 5, 1, 7, 1, TLAST_LATE, 1));
    void'(builder.add_header(plan, 5, 0, stimulus.random_range(1, 16), 1));
    expected.push_back(1'b1);

    // Every page overlong
    void'(builder.add_header(plan, 6, 2, 1, 1, TLAST_LATE, 1));
    void'(builder.add_header(plan, 6, 1, 9, 1, TLAST_LATE, 2));
    void'(builder.add_header(plan, 6, 0, 32, 1, TLAST_LATE, 3));
    expected.push_back(1'b0);

    // A short page alone after the overlong ones
    void'(builder.add_header(plan, 7, 0, 8, 1, TLAST_EARLY, 1));
    void'(builder.add_header(plan, 7, 1, stimulus.random_range(1, 16), 1));
    void'(builder.add_header(plan, 7, 2, stimulus.random_range(1, 16), 1));
    expected.push_back(1'b1);

    // Normal pages again
    void'(builder.add_groups(plan, 1, 8, 0, 1, 16, 100));
    expected.push_back(1'b0);

    run_query(plan, what);
    expect_group_errors(what, expected);
    expect_page_flags(what, 1'b1, 1'b0, 0);
  endtask

  // Overlong pages as the only fault of a query, with the surplus tlast
  // held back up to 200 cycles. Each row group leaves with its flag clear,
  // and only after its page's tlast, because the lane holds the page's last
  // half-word until then. PAGE_ERROR is set and no beat counts as stale.
  task automatic overlong_late_tlast();
    query_plan   plan;
    logic [39:0] address [int];
    bit          expected[$];
    int          width;
    string       what;

    what = "overlong pages with the surplus tlast held back";
    answer_min = 2;
    answer_max = 6;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.row_groups = 16'd8;
    for (int g = 0; g < 8; g++) begin
      if (g % 3 == 1) begin
        width = stimulus.random_range(1, 4);
        address[g] = builder.add_header(plan, g, g % 2, width, 1, TLAST_LATE, 1 + g % 2);
        delivery_pause_index[address[g]]  = 2 * width;
        delivery_pause_cycles[address[g]] = 100 + 50 * (g / 3);
        void'(builder.add_header(plan, g, 1 - g % 2, stimulus.random_range(1, 8), 1));
      end
      else begin
        void'(builder.add_groups(plan, 1, g, 0, 1, 8, 100));
      end
      expected.push_back(1'b0);
    end
    run_query(plan, what);
    expect_group_errors(what, expected);
    expect_page_flags(what, 1'b1, 1'b0, 0);
    foreach (address[g]) begin
      if (group_first_edges[g] <= tlast_of[address[g]])
        fail($sformatf("%s: row group %0d left at %0d, before its page's surplus tlast at %0d",
                       what, g, group_first_edges[g], tlast_of[address[g]]));
    end
  endtask

  // A core reset while an overlong page waits for its surplus beats. They
  // arrive in the quiet time and count as stale, PAGE_ERROR stays clear, and
  // the next query's overlong page sets PAGE_ERROR and no flag.
  task automatic overlong_core_reset();
    query_plan   plan;
    logic [39:0] address;
    bit          expected[$];
    bit          ended;
    string       what;

    what = "overlong page across a core reset";
    answer_min = 2;
    answer_max = 6;
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups = 16'd4;
    void'(builder.add_header(plan, 0, 0, 2, 1));
    address = builder.add_header(plan, 1, 0, 2, 1, TLAST_LATE, 3);
    delivery_pause_index[address]  = 4;
    delivery_pause_cycles[address] = 120;
    void'(builder.add_header(plan, 2, 0, 2, 1));
    void'(builder.add_header(plan, 3, 0, 2, 1));
    begin_query(plan);

    // Reset once the page has ended by count and its surplus beats wait
    ended = 1'b0;
    while (!ended) begin
      @(posedge clk);
      foreach (bm_active[i]) begin
        if (bm_active[i].address == address && bm_active[i].next == 4)
          ended = 1'b1;
      end
    end
    wait_cycles(20);
    pulse_core_reset();
    check_after_core_reset(what);
    if (beats_since_reset < 3)
      fail($sformatf("%s: %0d beats after the reset, expected the 3 surplus beats", what, beats_since_reset));

    // The next query
    plan = make_plan(plan.cfg);
    plan.cfg.row_groups = 16'd3;
    void'(builder.add_header(plan, 10, 0, 3, 1));
    void'(builder.add_header(plan, 11, 0, 3, 1, TLAST_LATE, 2));
    void'(builder.add_header(plan, 12, 0, 3, 1));
    for (int g = 0; g < 3; g++)
      expected.push_back(1'b0);
    run_query(plan, $sformatf("%s, next query", what));
    expect_group_errors($sformatf("%s, next query", what), expected);
    expect_page_flags($sformatf("%s, next query", what), 1'b1, 1'b0, 0);
  endtask

  // Also run at the end of the errors run, because sign-off takes at most
  // twelve runs
  task automatic test_overlong();
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    page_gap_percent     = 0;
    overlong_row_groups();
    overlong_late_tlast();
    overlong_core_reset();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic check_after_core_reset(string what);
    logic [31:0] status;
    wait_quiet();
    check_counters_idle(what, beats_since_reset);
  endtask

  task automatic check_counters_idle(string what, int stale_expected);
    logic [11:0] offsets [5];
    logic [31:0] expected;
    offsets = '{REG_PAGES_FETCHED, REG_PAGES_DROPPED, REG_ROW_GROUPS_SENT, REG_HEADERS_REJECTED, REG_STALE_BEATS};
    foreach (offsets[i])
      ahb_ops.add(1'b0, offsets[i]);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_burst();
    foreach (offsets[i]) begin
      expected = (offsets[i] == REG_STALE_BEATS) ? 32'(stale_expected) : 32'd0;
      if (ahb_read_data[i] !== expected)
        fail($sformatf("%s: counter %03h reads %0d after core reset, expected %0d", what, offsets[i], ahb_read_data[i], expected));
    end
    expected = '0;
    expected[STATUS_STALE_DATA]    = (stale_expected != 0);
    expected[STATUS_START_REFUSED] = expect_start_refused;
    expected[STATUS_WRITE_IGNORED] = expect_write_ignored;
    if (ahb_read_data[5] !== expected)
      fail($sformatf("%s: STATUS reads %08h after core reset, expected %08h", what, ahb_read_data[5], expected));
  endtask

  task automatic test_core_reset();
    query_plan   plan;
    query_plan   next_plan;
    logic [31:0] status;
    int          target;

    // Power-up reset was the minimum length; a header and stale beats wait at the ports
    randomize_traffic();
    fetch_ready_percent = 100;
    answer_min = 10;
    answer_max = 60;

    plan = make_plan(stimulus.random_config(10));
    plan.cfg.row_groups = 16'd30;
    void'(builder.add_groups(plan, 30, 0, 2, 1, 24, 75));
    for (int i = 0; i < 3; i++) begin
      stale_tags.push_back(3'(stimulus.random32()));
      stale_lasts.push_back(stimulus.chance(50));
    end
    foreach (plan.headers[i])
      header_queue.push_back(plan.headers[i]);
    power_up(CORE_RESET_CYCLES, 3);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("STATUS %08h in the first cycle after power-up reset", status));
    check_after_core_reset("power-up");

    // Reset in mid-traffic, START in the first cycle after it
    begin_query(plan, 1'b1, 1'b0);
    target = fetches_seen + stimulus.random_range(8, 20);
    while (fetches_seen < target)
      @(posedge clk);
    wait_cycles(stimulus.random_range(0, 30));
    if (!model.active || model.input_closed)
      fail("core_reset: query ended before the reset point");
    next_plan = make_plan(plan.cfg);
    void'(builder.add_groups(next_plan, 30, 100, 2, 1, 24, 75));
    pulse_core_reset();
    foreach (next_plan.headers[i])
      header_queue.push_back(next_plan.headers[i]);
    model.start(next_plan.cfg);
    first_header_edge = -1;
    ahb_write(REG_CONTROL, 32'h1);
    $display("core_reset: reset in mid-traffic at cycle %0d, %0d beats dropped after it", cycle, beats_since_reset);
    end_query(next_plan, "core_reset query started in the first cycle after reset");

    // Reset while bitmaps are back-pressured, then a plain restart after the quiet time
    plan = make_plan(stimulus.random_config(20));
    plan.cfg.row_groups = 16'd24;
    void'(builder.add_groups(plan, 24, 5, 1, 1, 12, 80));
    bmp_ready_percent = 30;
    begin_query(plan);
    target = bitmap_beats + stimulus.random_range(10, 40);
    while (bitmap_beats < target)
      @(posedge clk);
    if (!model.active || model.done())
      fail("core_reset: second query ended before the reset point");
    pulse_core_reset();
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("STATUS %08h in the first cycle after core reset", status));
    check_after_core_reset("mid-output reset");

    bmp_ready_percent = 70;
    plan = make_plan(stimulus.random_config(20));
    plan.cfg.row_groups = 16'd12;
    void'(builder.add_groups(plan, 12, 0, 1, 1, 32, 70));
    run_query(plan, "core_reset restart");

    core_reset_idle_copies();
    core_reset_test_mode();
    core_reset_start_sweep();

    // Also run here, because sign-off takes at most twelve runs
    start_core_reset_sweep();
  endtask

  localparam string IDLE_RESET_RULE =
    "interface specification, sections 5.2 and 6.1: a core reset with BUSY 0 clears the counters and core flags; every read returns, field by field, the value held before the reset or 0, and 0 once the reset has crossed to hclk (section 6.3) and the copies have held still for two hclk edges";

  // One round for STATUS and one for each counter, each with a reset of its
  // own and that register read in every hclk cycle across it
  task automatic core_reset_idle_copies();
    logic [11:0] registers [6];
    registers = '{REG_STATUS, REG_PAGES_FETCHED, REG_PAGES_DROPPED, REG_ROW_GROUPS_SENT, REG_HEADERS_REJECTED, REG_STALE_BEATS};
    checked_rule = IDLE_RESET_RULE;
    foreach (registers[r])
      core_reset_idle_round(registers[r], r);
    checked_rule = "";
  endtask

  // A query that ends with HEADER_ERROR, PAGE_ERROR and three rejected
  // headers, stale beats once it has ended, then a core reset alone
  task automatic core_reset_idle_round(logic [11:0] register, int round);
    localparam int READS      = 40;
    localparam int RESET_READ = 8;
    query_plan   plan;
    logic [11:0] registers [6];
    logic [31:0] expected [6];
    logic [31:0] held;
    logic [31:0] value;
    realtime     edges[$];
    realtime     settled;
    realtime     zero_seen;
    realtime     held_seen;
    bit          prior;
    bit          cleared;
    int          stale;
    string       name;
    string       what;

    name = (register == REG_STATUS) ? "STATUS" : $sformatf("counter %03h", register);
    what = $sformatf("core reset with BUSY 0, %s", name);
    header_valid_percent = 100;
    fetch_ready_percent  = 100;
    bmp_ready_percent    = 100;
    page_gap_percent     = 0;
    answer_min = 4;
    answer_max = 20;
    clear_status_flags();

    // Rejected headers: disabled column, repeated column, lower row group
    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0011;
    plan.cfg.row_groups = 16'd4;
    void'(builder.add_header(plan, 10, 0, 6, 1));
    void'(builder.add_header(plan, 10, 3, 6, 1));
    void'(builder.add_header(plan, 10, 1, 6, 1, TLAST_EARLY, 5));
    void'(builder.add_header(plan, 11, 1, 4, 0));
    void'(builder.add_header(plan, 11, 1, 4, 1));
    void'(builder.add_header(plan, 11, 0, 4, 1));
    void'(builder.add_header(plan, 12, 0, 3, 1));
    void'(builder.add_header(plan, 12, 1, 3, 1));
    void'(builder.add_header(plan, 11, 0, 3, 1));
    void'(builder.add_header(plan, 13, 1, 5, 1));
    void'(builder.add_header(plan, 13, 0, 5, 0));
    run_query(plan, $sformatf("%s, query", what));
    if (!model.header_error || !model.page_error || model.headers_rejected != 3)
      fail($sformatf("%s: stimulus: query ended with HEADER_ERROR %0b, PAGE_ERROR %0b and %0d rejected headers, expected 1, 1 and 3",
                     what, model.header_error, model.page_error, model.headers_rejected));

    // Stale beats while idle, so that every field holds a value
    stale = 3 + round;
    inject_stale(stale);
    repeat (8) @(posedge hclk);
    registers = '{REG_STATUS, REG_PAGES_FETCHED, REG_PAGES_DROPPED, REG_ROW_GROUPS_SENT, REG_HEADERS_REJECTED, REG_STALE_BEATS};
    foreach (registers[r]) begin
      expected[r] = model.counter(registers[r]);
      if (registers[r] == REG_STATUS) begin
        expected[r] = expected_status(1'b0);
        expected[r][STATUS_STALE_DATA] = 1'b1;
      end
      if (registers[r] == REG_STALE_BEATS)
        expected[r] = expected[r] + 32'(stale);
      if (registers[r] == register)
        held = expected[r];
      ahb_ops.add(1'b0, registers[r]);
    end
    ahb_burst();
    foreach (registers[r]) begin
      if (ahb_read_data[r] !== expected[r])
        fail($sformatf("%s: register %03h reads %08h before the reset, expected %08h", what, registers[r], ahb_read_data[r], expected[r]));
    end

    // Reads in every hclk cycle, rst_n falling after the eighth edge
    repeat (READS)
      ahb_ops.add(1'b0, register);
    @(negedge hclk);
    fork
      ahb_burst();
      repeat (READS + 1) begin
        @(posedge hclk);
        edges.push_back($realtime);
      end
      begin
        repeat (RESET_READ) @(posedge hclk);
        pulse_core_reset();
      end
    join

    // Read i has its address phase from edges[i] to edges[i + 1]
    settled   = rst_fall_time + 7 * core_period + 5 * hclk_period;
    zero_seen = -1.0;
    held_seen = -1.0;
    for (int i = 0; i < READS; i++) begin
      value   = ahb_read_data[i];
      prior   = edges[i + 1] < rst_fall_time;
      cleared = edges[i] >= settled;
      if (register == REG_STATUS) begin
        if ((value & ~held) !== 32'd0)
          fail($sformatf("%s: STATUS reads %08h %0.1f ns after rst_n fell, with a bit set that was 0 before the reset (%08h)",
                         what, value, edges[i] - rst_fall_time, held));
      end
      else if (value !== held && value !== 32'd0) begin
        fail($sformatf("%s: %s reads %0d %0.1f ns after rst_n fell, neither its value before the reset (%0d) nor 0",
                       what, name, value, edges[i] - rst_fall_time, held));
      end
      if (prior && value !== held)
        fail($sformatf("%s: %s reads %08h in an access that ended before rst_n fell, expected %08h",
                       what, name, value, held));
      if (cleared && value !== 32'd0)
        fail($sformatf("%s: %s reads %08h %0.1f ns after rst_n fell, expected 0 from %0.1f ns, once the reset has crossed and the copies have settled",
                       what, name, value, edges[i] - rst_fall_time, settled - rst_fall_time));
      if (!prior && value === held)
        held_seen = edges[i] - rst_fall_time;
      if (value === 32'd0 && zero_seen < 0.0)
        zero_seen = edges[i] - rst_fall_time;
    end
    if (edges[READS] < settled + 10 * hclk_period)
      fail($sformatf("%s: stimulus: the reads end %0.1f ns after rst_n fell, before the copies have settled",
                     what, edges[READS] - rst_fall_time));
    $display("%s: %0d reads, value %08h until %0.1f ns after rst_n fell, 0 from %0.1f ns (bound %0.1f ns)",
             what, READS, held, held_seen, zero_seen, settled - rst_fall_time);

    check_after_core_reset(what);
  endtask

  // Cycles from the fall of rst_n to page_tready low, sampled between edges
  task automatic reset_reach(output int latency);
    settle();
    #0.1;
    rst_n = 1'b0;
    latency = 0;
    while (page_tready !== 1'b0 && latency < 20) begin
      @(negedge clk);
      latency++;
    end
    repeat (CORE_RESET_CYCLES - latency) @(posedge clk);
    abort_query();
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  // In test_mode the port drives the reset pipeline past the two-flop synchronizer
  task automatic core_reset_test_mode();
    query_plan plan;
    int        func_latency;
    int        test_latency;

    reset_reach(func_latency);
    wait_quiet();
    settle();
    test_mode = 1'b1;
    reset_reach(test_latency);
    wait_cycles(RESET_RELEASE_CYCLES);
    test_mode = 1'b0;
    check_after_core_reset("core_reset in test_mode");
    $display("core_reset: rst_n reaches page_tready in %0d cycles, %0d in test_mode", func_latency, test_latency);
    if (func_latency - test_latency != 2)
      fail($sformatf("core_reset: %0d cycles to page_tready through the synchronizer and %0d in test_mode, expected two fewer",
                     func_latency, test_latency));

    plan = make_plan(stimulus.random_config(20));
    plan.cfg.row_groups = 16'd4;
    void'(builder.add_groups(plan, 4, 0, 1, 1, 16, 70));
    run_query(plan, "core_reset restart after test_mode reset");
  endtask

  // rst_n held for the minimum length from now, with no other effect
  task automatic hold_core_reset();
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join_none
  endtask

  // rst_n falls `delay` clk cycles after the START's address phase begins, or
  // before the START for a negative delay. The START is held and taken after
  // the quiet time while the fabric side still holds its request, so BUSY
  // stays 1. Otherwise the query is aborted and BUSY falls.
  task automatic core_reset_in_start(int delay, output bit held, output bit tready_seen);
    query_plan   plan;
    logic [31:0] status;
    int          fetches_before;
    int          beats_before;
    string       what;

    what = $sformatf("core_reset %0d cycles into the start handshake", delay);
    plan = make_plan(stimulus.random_config(10));
    plan.cfg.row_groups = 16'd2;
    void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
    write_config(plan.cfg);
    settle();
    model.start(plan.cfg);
    clear_records();
    fetches_before = fetches_seen;
    beats_before   = bitmap_beats;
    tready_seen    = 1'b0;

    if (delay < 0) begin
      #0.1;
      hold_core_reset();
      repeat (-delay) @(posedge clk);
    end
    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    fork
      ahb_burst();
      if (delay >= 0) begin
        @(posedge hclk);
        repeat (delay) begin
          @(posedge clk);
          if (hdr_tready === 1'b1)
            tready_seen = 1'b1;
        end
        #0.3;
        hold_core_reset();
      end
    join
    while (rst_n !== 1'b1)
      @(posedge clk);
    wait_cycles(8);
    ahb_read(REG_STATUS, status);
    held = status[STATUS_BUSY];

    if (held) begin
      wait_quiet();
      ahb_read(REG_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1)
        fail($sformatf("%s: BUSY fell after the quiet time although the START was held", what));
      foreach (plan.headers[i])
        header_queue.push_back(plan.headers[i]);
      end_query(plan, $sformatf("%s, START held", what));
    end
    else begin
      abort_query();
      wait_quiet();
      check_counters_idle(what, 0);
      if (fetches_seen != fetches_before || bitmap_beats != beats_before)
        fail($sformatf("%s: aborted query issued %0d fetches and %0d bitmap beats", what,
                       fetches_seen - fetches_before, bitmap_beats - beats_before));
    end
  endtask

  task automatic core_reset_start_sweep();
    int delays[$];
    bit held;
    bit tready_seen;
    int last_held;
    int first_aborted;

    for (int d = -4; d <= 30; d++)
      delays.push_back(d);
    for (int d = 34; d <= 62; d += 4)
      delays.push_back(d);
    last_held     = -1000;
    first_aborted = 1000;
    // A reset that meets the acknowledge's first cycles leaves a pulse shorter
    // than an hclk period, which the fabric may or may not see, so the outcome
    // may alternate over a window of up to three cycles
    foreach (delays[i]) begin
      core_reset_in_start(delays[i], held, tready_seen);
      if (held && delays[i] >= first_aborted + 3)
        fail($sformatf("core_reset: START held at delay %0d after an abort at delay %0d", delays[i], first_aborted));
      if (held && tready_seen)
        fail($sformatf("core_reset: START held at delay %0d although hdr_tready had risen", delays[i]));
      if (held)
        last_held = delays[i];
      else if (delays[i] < first_aborted)
        first_aborted = delays[i];
    end
    $display("core_reset: START held up to delay %0d, aborted from delay %0d (clk cycles from its address phase)",
             last_held, first_aborted);
    if (last_held == -1000 || first_aborted == 1000)
      fail("core_reset: the start sweep did not meet both outcomes");
  endtask

  // ==========================================================================
  // Run: start_core_reset
  // ==========================================================================

  // The core, idle past its quiet time, loads a START on the third clk edge
  // after t0, the hclk edge that ends the START's data phase. A START loaded
  // before the fall of rst_n has passed its two-flop synchronizer is aborted,
  // any other is held and run after the quiet time. In simulation the START is
  // held when rst_n falls before the first clk edge after t0, and aborted when
  // it falls one clk period after that edge or later. Falls in between are
  // not judged, because a real synchronizer can resolve them either way.
  localparam string START_RESET_RULE =
    "interface specification, section 6.1: a START that the core loads before the fall of rst_n has passed its synchronizer is aborted and BUSY falls, any other stays requested with BUSY 1 and runs after the quiet time";

  localparam string BOTH_RESETS_START_RULE =
    "interface specification, sections 6.1 to 6.3: with both resets, a START whose data phase ends on a low hresetn edge is lost, a START that the core loaded on or before the second clk edge after rst_n falls (the third if the synchronizer resolves late) is aborted, and a START whose request hresetn clears from that edge until the core leaves reset is lost; each reads BUSY 0 once both resets have crossed, and no fetch or bitmap beat of its query leaves";

  localparam string HELD_START_RULE =
    "interface specification, sections 6.1 to 6.3: a START held through a core reset is lost if hresetn clears its request before the core leaves reset, and is carried out with BUSY 1 if hresetn comes after the core has left reset and taken it";

  localparam int START_RESET_STEPS_BEFORE = 12;
  localparam int START_RESET_STEPS_AFTER  = 20;
  localparam real START_RESET_STEP_NS     = 0.25;

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Waits for the START's address phase, and returns t0 and the first clk edge after it
  task automatic watch_start(output longint start_ps, output longint edge_ps);
    longint period_ps;
    wait (ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b1 && ahb_haddr === REG_CONTROL);
    start_ps  = picoseconds(hclk_edge_time + 2.0 * hclk_period);
    period_ps = picoseconds(core_period);
    edge_ps   = picoseconds(clk_edge_time);
    edge_ps   = edge_ps + period_ps * ((start_ps - edge_ps) / period_ps + 1);
  endtask

  // 1 for a START held, 0 for one aborted, -1 where the fall is not judged.
  // A fall on the later bound's edge itself is a race in the simulator.
  function automatic int start_reset_outcome(longint fall_ps, longint edge_ps);
    if (fall_ps < edge_ps)
      return 1;
    if (fall_ps > edge_ps + picoseconds(core_period))
      return 0;
    return -1;
  endfunction

  // rst_n falls `offset` ns after t0 for the minimum length. Outcome 1 is a
  // held START, 0 an aborted one; expected is -1 where the fall is not judged.
  task automatic start_meets_reset(real offset, output int expected, output int outcome);
    query_plan   plan;
    logic [31:0] status;
    longint      start_ps;
    longint      fall_ps;
    longint      edge_ps;
    int          fetches_before;
    int          beats_before;
    string       what;

    what = $sformatf("rst_n falling %0.2f ns after the START's data phase", offset);
    plan = make_plan(stimulus.random_config(10));
    plan.cfg.row_groups = 16'd2;
    void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
    write_config(plan.cfg);
    settle();
    model.start(plan.cfg);
    clear_records();
    fetches_before = fetches_seen;
    beats_before   = bitmap_beats;

    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    fork
      ahb_burst();
      begin
        watch_start(start_ps, edge_ps);
        fall_ps = start_ps + picoseconds(offset);
        #((fall_ps - picoseconds($realtime)) / 1000.0);
        rst_n = 1'b0;
      end
    join
    expected = start_reset_outcome(fall_ps, edge_ps);

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join_none

    // BUSY read once the core's reset has crossed to hclk
    while (picoseconds($realtime) < fall_ps + picoseconds(7.0 * core_period + 3.0 * hclk_period))
      @(posedge hclk);
    ahb_read(REG_STATUS, status);
    if ($isunknown(status[STATUS_BUSY]))
      fail($sformatf("%s: STATUS %08h, BUSY unknown", what, status));
    outcome = int'(status[STATUS_BUSY]);
    $display("start_core_reset: t0 at %0d ps, first clk edge after it at %0d ps, rst_n falls at %0d ps: %s, %s",
             start_ps, edge_ps, fall_ps, (expected < 0) ? "not judged" : (expected == 1) ? "hold expected" : "abort expected",
             (outcome == 1) ? "BUSY 1 (held)" : "BUSY 0 (aborted)");

    while (rst_n !== 1'b1)
      @(posedge clk);
    if (outcome == 1) begin
      wait_quiet_closed(what);
      ahb_read(REG_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1)
        fail($sformatf("%s: BUSY fell after the quiet time although it read 1 after the reset", what));
      settle();
      foreach (plan.headers[i])
        header_queue.push_back(plan.headers[i]);
      end_query(plan, $sformatf("%s, START held", what));
    end
    else begin
      abort_query();
      wait_quiet_closed(what);
      for (int i = 0; i < 100; i++) begin
        @(posedge clk);
        if (hdr_tready === 1'b1)
          fail($sformatf("%s: hdr_tready high although BUSY read 0", what));
      end
      #0.2;
      check_counters_idle(what, 0);
      if (fetches_seen != fetches_before || bitmap_beats != beats_before)
        fail($sformatf("%s: aborted query issued %0d fetches and %0d bitmap beats", what,
                       fetches_seen - fetches_before, bitmap_beats - beats_before));
    end
  endtask

  // Every step from 3 ns before t0 to 5 ns after it; the misses are listed together
  task automatic start_core_reset_sweep();
    int    expected;
    int    outcome;
    int    judged;
    int    missed;
    string misses;

    checked_rule = START_RESET_RULE;
    fetch_ready_percent = 100;
    bmp_ready_percent   = 100;
    page_gap_percent    = 0;
    answer_min = 4;
    answer_max = 30;
    judged = 0;
    missed = 0;
    misses = "";
    for (int step = -START_RESET_STEPS_BEFORE; step <= START_RESET_STEPS_AFTER; step++) begin
      start_meets_reset(step * START_RESET_STEP_NS, expected, outcome);
      if (expected < 0)
        continue;
      judged++;
      if (outcome != expected) begin
        missed++;
        misses = $sformatf("%s %0.2f", misses, step * START_RESET_STEP_NS);
      end
    end
    $display("start_core_reset: %0d falls judged, %0d against the rule", judged, missed);
    if (missed != 0)
      fail($sformatf("START aborted or held against the rule for rst_n falling at%s ns after the START's data phase",
                     misses));
    checked_rule = "";
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================

  // Disabled range whose registers may take writes during a handshake
  localparam int SPARE_COLUMN = 3;
  localparam int SPARE_RANGE  = 3;

  function automatic scan_config fabric_config();
    scan_config cfg;
    cfg = stimulus.random_config(10);
    cfg.range_enable[4 * SPARE_COLUMN + SPARE_RANGE] = 1'b0;
    return cfg;
  endfunction

  task automatic fabric_reset_in_traffic(int length);
    ahb_ops.add(1'b1, REG_CONTROL, 32'h2);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'(stimulus.random32()) & 32'hFFFE);
    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    ahb_ops.add(1'b0, range_low_offset(0, 0));
    while (ahb_ops.ops.size() > length)
      void'(ahb_ops.ops.pop_back());
    while (ahb_ops.ops.size() < length)
      ahb_ops.add(1'b1, REG_STATUS, 32'h0000_0300);
    ahb_ops.add(1'b1, REG_ROW_GROUPS, 32'(stimulus.random32()));
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_reset_assert  = 0;
    ahb_reset_release = length;
    ahb_burst();
    expect_start_refused = 1'b0;
    expect_write_ignored = 1'b0;
    for (int i = 0; i < length; i++) begin
      if (ahb_was_read[i] && ahb_read_data[i] !== 32'd0)
        fail($sformatf("read %0d during hresetn returned %08h", i, ahb_read_data[i]));
    end
    if (ahb_read_data[length + 1][STATUS_BUSY] !== 1'b1 || ahb_read_data[length + 1][STATUS_WRITE_IGNORED] !== 1'b1 ||
        ahb_read_data[length + 1][STATUS_START_REFUSED] !== 1'b0)
      fail($sformatf("STATUS %08h after hresetn in traffic: expected BUSY and WRITE_IGNORED", ahb_read_data[length + 1]));
    clear_status_flags();
  endtask

  // START, then hresetn first sampled low at address phase `offset` after it
  task automatic fabric_reset_in_start(int offset);
    query_plan   plan;
    logic [31:0] spare;
    logic [31:0] status;
    bit          started;
    bit          ignored;

    plan = make_plan(fabric_config());
    plan.cfg.row_groups = 16'd3;
    void'(builder.add_groups(plan, 3, 0, 1, 1, 10, 70));
    write_config(plan.cfg);
    settle();
    model.start(plan.cfg);
    foreach (plan.headers[i])
      header_queue.push_back(plan.headers[i]);

    spare = stimulus.random32();
    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    for (int i = 0; i < offset + FABRIC_RESET_CYCLES - 1; i++)
      ahb_ops.add(1'b0, 12'(stimulus.random32()), 32'd0, 3'd2, 2'b00, 1'b1);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b1, range_high_offset(SPARE_COLUMN, SPARE_RANGE), spare);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b0, range_high_offset(SPARE_COLUMN, SPARE_RANGE));
    ahb_reset_assert  = offset;
    ahb_reset_release = offset + FABRIC_RESET_CYCLES;
    ahb_burst();

    // The write's data phase ends at address phase 1, so an earlier reset cancels it
    started = (offset >= 2);
    ignored = ahb_read_data[offset + FABRIC_RESET_CYCLES + 2][STATUS_WRITE_IGNORED];
    if (ahb_read_data[offset + FABRIC_RESET_CYCLES][STATUS_BUSY] !== started)
      fail($sformatf("hresetn at phase %0d: first access after it reads STATUS %08h, expected BUSY %0b",
                     offset, ahb_read_data[offset + FABRIC_RESET_CYCLES], started));
    if (ignored !== started)
      fail($sformatf("hresetn at phase %0d: WRITE_IGNORED %0b, expected %0b", offset, ignored, started));
    if (ignored !== (ahb_read_data[offset + FABRIC_RESET_CYCLES + 3] !== spare))
      fail($sformatf("hresetn at phase %0d: WRITE_IGNORED %0b but the register reads %08h after writing %08h",
                     offset, ignored, ahb_read_data[offset + FABRIC_RESET_CYCLES + 3], spare));
    if (!ignored)
      dut_config.high[SPARE_COLUMN][SPARE_RANGE] = spare;
    expect_write_ignored = ignored;

    repeat (30) @(posedge hclk);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== started)
      fail($sformatf("hresetn at phase %0d: STATUS %08h, expected BUSY %0b", offset, status, started));
    if (!started)
      ahb_write(REG_CONTROL, 32'h1);
    end_query(plan, $sformatf("fabric_reset in start handshake, phase %0d", offset));
    clear_status_flags();
  endtask

  // CLOSE, then hresetn first sampled low at address phase `offset` after it
  task automatic fabric_reset_in_close(int offset);
    query_plan   plan;
    logic [31:0] status;

    plan = make_plan(fabric_config());
    plan.cfg.row_groups = 16'd9;
    void'(builder.add_groups(plan, 3, 0, 1, 1, 10, 70));
    begin_query(plan);
    wait_headers_taken();
    model.close_command();
    ahb_ops.add(1'b1, REG_CONTROL, 32'h2);
    for (int i = 0; i < offset + FABRIC_RESET_CYCLES - 1; i++)
      ahb_queue_idle();
    ahb_reset_assert  = offset;
    ahb_reset_release = offset + FABRIC_RESET_CYCLES;
    ahb_burst();
    // A CLOSE whose data phase meets a low edge is lost, a later one may be
    repeat (60) @(posedge hclk);
    ahb_read(REG_STATUS, status);
    if (offset < 2 && status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("hresetn at phase %0d of CLOSE: query ended although the CLOSE was lost", offset));
    if (status[STATUS_BUSY] === 1'b1)
      ahb_write(REG_CONTROL, 32'h2);
    end_query(plan, $sformatf("fabric_reset in close handshake, phase %0d", offset));
  endtask

  task automatic test_fabric_reset();
    query_plan plan;
    int        lengths[3];

    randomize_traffic();
    answer_min = 10;
    answer_max = 50;

    // hresetn alone in mid-traffic: accesses during it have no effect
    plan = make_plan(fabric_config());
    plan.cfg.row_groups = 16'd50;
    void'(builder.add_groups(plan, 50, 0, 2, 1, 20, 70));
    begin_query(plan);
    lengths = '{FABRIC_RESET_CYCLES, FABRIC_RESET_CYCLES + 1, FABRIC_RESET_CYCLES + 3};
    foreach (lengths[i]) begin
      while (header_queue.size() > 40 - 12 * i)
        @(posedge clk);
      fabric_reset_in_traffic(lengths[i]);
    end
    end_query(plan, "fabric_reset in traffic");

    // Each phase of the start and close handshakes
    fetch_ready_percent = 100;
    bmp_ready_percent   = 100;
    for (int offset = 0; offset < 9; offset++)
      fabric_reset_in_start(offset);
    for (int offset = 0; offset < 6; offset++)
      fabric_reset_in_close(offset);

    // Also run here, because sign-off takes at most twelve runs
    close_fabric_reset();
  endtask

  // ==========================================================================
  // Run: close_fabric_reset
  // ==========================================================================

  // One column, 40 headers waiting in the FIFO behind fetch_tready held low.
  // CLOSE lowers hdr_tready, the next query's headers are then offered, and
  // hresetn falls 100 cycles later. The closed query must take none of them
  // and must end as CLOSE asked once its fetches are answered.
  task automatic close_fabric_reset();
    query_plan plan;
    query_plan next;
    longint    close_cycle;
    string     what;

    checked_rule = "interface specification, sections 4.2, 6.2 and 7: CLOSE takes effect at the edge at which hdr_tready falls, hdr_tready stays low to the next loaded START, and a fabric reset loses only a CLOSE that the core has not acted on";
    what = "fabric reset after CLOSE took effect";
    bmp_ready_percent    = 100;
    header_valid_percent = 100;
    fetch_ready_percent  = 0;
    page_gap_percent     = 0;
    answer_min = 10;
    answer_max = 30;

    plan = make_plan(builder.all_columns_config());
    plan.cfg.column_enable = 4'b0001;
    plan.cfg.row_groups    = 16'd60;
    for (int g = 0; g < 40; g++)
      void'(builder.add_header(plan, g, 0, stimulus.random_range(1, 8), 1));
    next = make_plan(builder.all_columns_config());
    next.cfg.column_enable = 4'b0011;
    next.cfg.row_groups    = 16'd4;
    void'(builder.add_groups(next, 4, 100, 1, 1, 8, 70));

    begin_query(plan);
    wait_headers_taken();
    wait_cycles(100);
    if (hdr_tready !== 1'b1)
      fail($sformatf("%s: stimulus: hdr_tready low before CLOSE", what));

    // CLOSE, and the edge at which hdr_tready falls
    close_cycle = cycle;
    model.close_command();
    ahb_write(REG_CONTROL, 32'h2);
    settle();
    while (hdr_tready !== 1'b0) begin
      if (cycle - close_cycle > 20)
        fail($sformatf("%s: hdr_tready still high %0d cycles after CLOSE", what, cycle - close_cycle));
      @(posedge clk);
      #0.2;
    end
    header_close_edge  = cycle - 1;
    header_close_epoch = model.epoch;
    close_cycle        = cycle;
    settle();
    foreach (next.headers[i])
      header_queue.push_back(next.headers[i]);

    // hresetn low for the minimum length; the first access after it reads STATUS
    wait_cycles(100 - int'(cycle - close_cycle));
    for (int i = 0; i < FABRIC_RESET_CYCLES; i++)
      ahb_queue_idle();
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_reset_assert  = 0;
    ahb_reset_release = FABRIC_RESET_CYCLES;
    ahb_burst();
    expect_start_refused = 1'b0;
    expect_write_ignored = 1'b0;
    if (ahb_read_data[FABRIC_RESET_CYCLES][STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h after hresetn, expected BUSY 1 while the closed query waits",
                     what, ahb_read_data[FABRIC_RESET_CYCLES]));

    // hdr_tready is watched by the header source from here on
    wait_cycles(300);
    if (header_queue.size() != next.headers.size())
      fail($sformatf("%s: %0d headers of the next query taken before its START", what,
                     next.headers.size() - header_queue.size()));

    // Fetches answered: the closed query drains and ends
    fetch_ready_percent = 100;
    end_query(plan, what, 1'b0);
    if (model.row_groups_sent != 40)
      fail($sformatf("%s: %0d row groups sent, expected 40", what, model.row_groups_sent));

    begin_query(next, 1'b1, 1'b0);
    end_query(next, $sformatf("%s, next query", what));
    checked_rule = "";
  endtask

  // ==========================================================================
  // Run: both_resets
  // ==========================================================================

  // Every case here reads BUSY 0 after both resets, so the configuration
  // write in the first access after them is taken
  task automatic after_both_resets(string what);
    logic [31:0] spare;
    while (!rst_n)
      @(posedge clk);
    spare = stimulus.random32();
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b1, range_high_offset(SPARE_COLUMN, SPARE_RANGE), spare);
    ahb_ops.add(1'b0, range_high_offset(SPARE_COLUMN, SPARE_RANGE));
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_burst();
    expect_start_refused = 1'b0;
    expect_write_ignored = 1'b0;
    if (ahb_read_data[0][STATUS_BUSY] !== 1'b0 || ahb_read_data[3][STATUS_BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS %08h and %08h after both resets, expected BUSY 0", what,
                     ahb_read_data[0], ahb_read_data[3]));
    if (ahb_read_data[2] !== spare || ahb_read_data[3][STATUS_WRITE_IGNORED] !== 1'b0)
      fail($sformatf("%s: write in the first cycle after both resets lost", what));
    dut_config.high[SPARE_COLUMN][SPARE_RANGE] = spare;
    wait_quiet();
  endtask

  // Which rule decides a START of the start handshake loop, from t0's first
  // clk edge and the fall of rst_n. The core loads the START on the third clk
  // edge after t0 (the fourth if its synchronizer resolves late), and stops
  // taking requests from the second clk edge after rst_n falls (the third).
  function automatic string both_resets_start_outcome(int offset, longint edge_ps, longint fall_ps);
    longint period_ps;
    longint fall_edge_ps;
    if (offset < 2)
      return "lost, its data phase ends on a low hresetn edge (section 6.2)";
    period_ps = picoseconds(core_period);
    fall_edge_ps = edge_ps;
    if (fall_ps >= edge_ps)
      fall_edge_ps = edge_ps + period_ps * ((fall_ps - edge_ps) / period_ps + 1);
    if (edge_ps + 3 * period_ps <= fall_edge_ps + period_ps)
      return "aborted, loaded before the reset passed its synchronizer (section 6.1)";
    if (edge_ps + 2 * period_ps > fall_edge_ps + 2 * period_ps)
      return "lost, hresetn clears its request while the core is in reset (section 6.3)";
    return "aborted or lost, as the synchronizers resolve (sections 6.1 and 6.3)";
  endfunction

  // Counts of fetches and bitmap beats once the stream ports must be low,
  // from the seventh clk edge after rst_n falls
  task automatic mark_stream_ports(output int fetches, output int beats);
    wait (rst_n === 1'b0);
    repeat (7) @(posedge clk);
    #0.2;
    fetches = fetches_seen;
    beats   = bitmap_beats;
  endtask

  // After both resets and the quiet time, no START is loaded and nothing of
  // the lost or aborted query has left since the marks
  task automatic expect_no_query(string what, int fetch_mark, int beat_mark);
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      if (hdr_tready === 1'b1)
        fail($sformatf("%s: hdr_tready high after the quiet time although BUSY read 0", what));
    end
    #0.2;
    if (fetches_seen != fetch_mark || bitmap_beats != beat_mark)
      fail($sformatf("%s: %0d fetches and %0d bitmap beats of the query left", what,
                     fetches_seen - fetch_mark, bitmap_beats - beat_mark));
    check_counters_idle(what, 0);
  endtask

  // rst_n falls 1 ns before t0, so the core cannot take the START before the
  // reset passes its synchronizer, and the request is held. hresetn then
  // falls inside the core reset, or 24 clk cycles after rst_n rises, once the
  // core has left reset and taken the request.
  task automatic held_start_fabric_reset(bit in_core_reset);
    query_plan   plan;
    logic [31:0] status;
    logic [15:0] table_written;
    longint      start_ps;
    longint      edge_ps;
    longint      fall_ps;
    int          fetch_mark;
    int          beat_mark;
    int          first;
    string       what;

    what = in_core_reset ? "START held by a core reset, hresetn inside the reset" :
                           "START held by a core reset, hresetn after the core left reset";
    plan = make_plan(dut_config.copy());
    void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
    table_written = (plan.cfg.combine_table ^ 16'hFF00) & 16'hFFFE;
    settle();
    model.start(plan.cfg);
    clear_records();
    fetch_mark = fetches_seen;
    beat_mark  = bitmap_beats;

    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    fork
      ahb_burst();
      begin
        watch_start(start_ps, edge_ps);
        fall_ps = start_ps - 1000;
        #((fall_ps - picoseconds($realtime)) / 1000.0);
        rst_n = 1'b0;
      end
    join
    if (start_reset_outcome(fall_ps, edge_ps) != 1)
      fail($sformatf("%s: stimulus: rst_n fell at %0d ps, not before the first clk edge after t0 at %0d ps",
                     what, fall_ps, edge_ps));
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
        if (in_core_reset)
          abort_query();
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join_none

    // Lost: hresetn low from the next hclk edge, well inside the core reset
    if (in_core_reset) begin
      for (int i = 0; i < FABRIC_RESET_CYCLES; i++)
        ahb_queue_idle();
      ahb_reset_assert  = 0;
      ahb_reset_release = FABRIC_RESET_CYCLES;
      fork
        ahb_burst();
        begin
          wait (hresetn === 1'b0);
          if (rst_n !== 1'b0)
            fail($sformatf("%s: stimulus: hresetn fell after the core reset", what));
        end
      join
      after_both_resets(what);
      expect_no_query(what, fetch_mark, beat_mark);
      return;
    end

    // Carried out: the first access after hresetn reads BUSY 1, and a
    // COMBINE_TABLE write is ignored, so the query runs with its START's table
    while (rst_n !== 1'b1)
      @(posedge clk);
    wait_cycles(24);
    first = FABRIC_RESET_CYCLES;
    for (int i = 0; i < first; i++)
      ahb_queue_idle();
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'(table_written));
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b0, REG_COMBINE_TABLE);
    ahb_reset_assert  = 0;
    ahb_reset_release = first;
    ahb_burst();
    expect_start_refused = 1'b0;
    expect_write_ignored = 1'b1;
    if (quiet_done)
      fail($sformatf("%s: stimulus: the quiet time passed before hresetn", what));
    if (ahb_read_data[first][STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: first access after hresetn reads STATUS %08h, expected BUSY 1", what, ahb_read_data[first]));
    if (ahb_read_data[first + 2][STATUS_BUSY] !== 1'b1 || ahb_read_data[first + 2][STATUS_WRITE_IGNORED] !== 1'b1)
      fail($sformatf("%s: STATUS %08h after a COMBINE_TABLE write, expected BUSY and WRITE_IGNORED", what,
                     ahb_read_data[first + 2]));
    if (ahb_read_data[first + 3] !== 32'(plan.cfg.combine_table))
      fail($sformatf("%s: COMBINE_TABLE reads %08h, expected the START's %08h", what,
                     ahb_read_data[first + 3], plan.cfg.combine_table));

    wait_quiet_closed(what);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h once the quiet time passed, expected BUSY 1", what, status));
    foreach (plan.headers[i])
      header_queue.push_back(plan.headers[i]);
    end_query(plan, what);
    clear_status_flags();
  endtask

  task automatic short_query(string what);
    query_plan plan;
    plan = make_plan(dut_config);
    void'(builder.add_groups(plan, int'(plan.cfg.row_groups), stimulus.random_range(0, 9), 1, 1, 12, 70));
    begin_query(plan, 1'b0);
    end_query(plan, what);
  endtask

  task automatic test_both_resets();
    query_plan  plan;
    scan_config cfg;
    longint     start_ps;
    longint     edge_ps;
    longint     fall_ps;
    int         start_fetches;
    int         start_beats;
    int         fall_fetches;
    int         fall_beats;
    string      outcome;
    string      what;

    randomize_traffic();
    fetch_ready_percent = 100;
    bmp_ready_percent   = 100;
    answer_min = 4;
    answer_max = 30;

    cfg = fabric_config();
    cfg.row_groups = 16'd2;
    stale_tags.push_back(3'(stimulus.random32()));
    stale_lasts.push_back(1'b1);
    power_up(CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    after_both_resets("power-up");
    write_config(cfg);
    short_query("both_resets first query");

    // Both resets in each phase of the start handshake. rst_n and hresetn
    // fall together, so hresetn's first low edge always lies inside the core
    // reset, and every phase ends with the START lost or aborted.
    checked_rule = BOTH_RESETS_START_RULE;
    for (int offset = 0; offset < 9; offset++) begin
      plan = make_plan(dut_config.copy());
      void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
      settle();
      model.start(plan.cfg);
      foreach (plan.headers[i])
        header_queue.push_back(plan.headers[i]);
      start_fetches = fetches_seen;
      start_beats   = bitmap_beats;
      ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
      for (int i = 0; i < offset + FABRIC_RESET_CYCLES; i++)
        ahb_queue_idle();
      ahb_reset_assert  = offset;
      ahb_reset_release = offset + FABRIC_RESET_CYCLES;
      ahb_core_reset    = 1'b1;
      fork
        ahb_burst();
        watch_start(start_ps, edge_ps);
        mark_stream_ports(fall_fetches, fall_beats);
      join
      fall_ps = picoseconds(rst_fall_time);
      outcome = both_resets_start_outcome(offset, edge_ps, fall_ps);
      what = $sformatf("start handshake phase %0d, START %s", offset, outcome);
      $display("both_resets: %s; rst_n falls %0d ps after t0, the first clk edge %0d ps after t0: BUSY 0 expected",
               what, fall_ps - start_ps, edge_ps - start_ps);
      after_both_resets(what);

      // A lost START never reached the core, so nothing of its query leaves
      if (outcome.substr(0, 3) == "lost")
        expect_no_query(what, start_fetches, start_beats);
      else
        expect_no_query(what, fall_fetches, fall_beats);
      short_query($sformatf("both_resets after start phase %0d", offset));
    end

    // A START held through a core reset, then hresetn inside the reset or
    // after the core has left it
    checked_rule = HELD_START_RULE;
    held_start_fabric_reset(1'b1);
    short_query("both_resets after a held START lost to hresetn");
    held_start_fabric_reset(1'b0);
    short_query("both_resets after a held START carried through hresetn");
    checked_rule = "";

    // Both resets in each phase of the close handshake
    for (int offset = 0; offset < 6; offset++) begin
      plan = make_plan(dut_config.copy());
      plan.cfg.row_groups = 16'd6;
      void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
      write_config(plan.cfg);
      begin_query(plan, 1'b0);
      wait_headers_taken();
      model.close_command();
      ahb_ops.add(1'b1, REG_CONTROL, 32'h2);
      for (int i = 0; i < offset + FABRIC_RESET_CYCLES; i++)
        ahb_queue_idle();
      ahb_reset_assert  = offset;
      ahb_reset_release = offset + FABRIC_RESET_CYCLES;
      ahb_core_reset    = 1'b1;
      ahb_burst();
      after_both_resets($sformatf("close handshake phase %0d", offset));
      dut_config.row_groups = 16'd2;
      write_config(dut_config);
      short_query($sformatf("both_resets after close phase %0d", offset));
    end

    // Both resets as the query ends and its counters cross to hclk
    for (int offset = 0; offset < 6; offset++) begin
      plan = make_plan(dut_config.copy());
      void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
      begin_query(plan, 1'b0);
      while (!model.done())
        @(posedge clk);
      repeat (offset) @(posedge hclk);
      for (int i = 0; i < FABRIC_RESET_CYCLES; i++)
        ahb_queue_idle();
      ahb_reset_assert  = 0;
      ahb_reset_release = FABRIC_RESET_CYCLES;
      ahb_core_reset    = 1'b1;
      ahb_burst();
      after_both_resets($sformatf("query end phase %0d", offset));
      short_query($sformatf("both_resets after end phase %0d", offset));
    end

    // Also run here, because sign-off takes at most twelve runs
    quiet_start_sweep();
  endtask

  // ==========================================================================
  // Run: quiet_start_fabric_reset
  // ==========================================================================

  localparam string QUIET_START_RULE =
    "interface specification, sections 6.1 and 6.2: a START accepted during the quiet time is taken when it ends, and a START accepted before hresetn's first low edge is carried out with the configuration as it stood at the START, with BUSY 1 from the first access after the reset";

  // hdr_tready stays low until the quiet time has passed and the START is loaded
  task automatic wait_quiet_closed(string what);
    while (!quiet_done) begin
      @(posedge clk);
      if (hdr_tready === 1'b1)
        fail($sformatf("%s: hdr_tready high within the quiet time", what));
    end
    #0.2;
  endtask

  // Core reset, START `position` cycles into the quiet time, then hresetn
  // first low `gap` hclk cycles after the START's data phase. The first
  // access after hresetn reads STATUS, and a write of COMBINE_TABLE after it
  // must be ignored, so the query runs with the configuration of the START.
  task automatic quiet_start_fabric_reset(int position, int gap);
    query_plan   plan;
    logic [31:0] status;
    logic [15:0] table_written;
    int          first;
    string       what;

    what = $sformatf("START %0d cycles into the quiet time, hresetn %0d hclk cycles after it", position, gap);
    plan = make_plan(fabric_config());
    plan.cfg.row_groups = 16'd2;
    void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
    write_config(plan.cfg);
    table_written = (plan.cfg.combine_table ^ 16'hFF00) & 16'hFFFE;
    pulse_core_reset();
    wait_cycles(position);

    model.start(plan.cfg);
    clear_records();
    foreach (plan.headers[i])
      header_queue.push_back(plan.headers[i]);
    first = gap + 1 + FABRIC_RESET_CYCLES;
    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    ahb_ops.add(1'b0, REG_STATUS);
    for (int i = 2; i < first; i++)
      ahb_queue_idle();
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'(table_written));
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b0, REG_COMBINE_TABLE);
    ahb_reset_assert  = gap + 1;
    ahb_reset_release = first;
    ahb_burst();
    expect_start_refused = 1'b0;
    expect_write_ignored = 1'b1;

    if (quiet_done)
      fail($sformatf("%s: stimulus: the quiet time passed before the reset", what));
    if (ahb_read_data[1][STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h right after START, expected BUSY 1", what, ahb_read_data[1]));
    if (ahb_read_data[first][STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: first access after hresetn reads STATUS %08h, expected BUSY 1", what, ahb_read_data[first]));
    if (ahb_read_data[first + 2][STATUS_BUSY] !== 1'b1 || ahb_read_data[first + 2][STATUS_WRITE_IGNORED] !== 1'b1)
      fail($sformatf("%s: STATUS %08h after a COMBINE_TABLE write, expected BUSY and WRITE_IGNORED", what,
                     ahb_read_data[first + 2]));
    if (ahb_read_data[first + 3] !== 32'(plan.cfg.combine_table))
      fail($sformatf("%s: COMBINE_TABLE reads %08h after the START, expected %08h", what,
                     ahb_read_data[first + 3], plan.cfg.combine_table));

    wait_quiet_closed(what);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h once the quiet time passed, expected BUSY 1", what, status));
    end_query(plan, what);
    clear_status_flags();
  endtask

  // START in the quiet time, then a second core reset before it ends: the
  // request stays, BUSY stays 1 and the query runs after the next quiet time
  task automatic quiet_start_second_core_reset(int position, int delay);
    query_plan   plan;
    logic [31:0] status;
    string       what;

    what = $sformatf("START %0d cycles into the quiet time, core reset %0d cycles after it", position, delay);
    plan = make_plan(fabric_config());
    plan.cfg.row_groups = 16'd2;
    void'(builder.add_groups(plan, 2, 0, 1, 1, 8, 70));
    write_config(plan.cfg);
    pulse_core_reset();
    wait_cycles(position);

    model.start(plan.cfg);
    clear_records();
    foreach (plan.headers[i])
      header_queue.push_back(plan.headers[i]);
    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_burst();
    if (ahb_read_data[1][STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h right after START, expected BUSY 1", what, ahb_read_data[1]));

    // The headers stay offered through the reset, because the query is held
    wait_cycles(delay);
    if (quiet_done)
      fail($sformatf("%s: stimulus: the quiet time passed before the second reset", what));
    settle();
    #0.1;
    hold_core_reset();
    while (rst_n !== 1'b1)
      @(posedge clk);
    wait_cycles(8);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h after the second reset, expected BUSY 1", what, status));

    wait_quiet_closed(what);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %08h once the quiet time passed, expected BUSY 1", what, status));
    end_query(plan, what);
  endtask

  task automatic quiet_start_sweep();
    checked_rule = QUIET_START_RULE;
    fetch_ready_percent = 100;
    bmp_ready_percent   = 100;
    page_gap_percent    = 0;
    answer_min = 4;
    answer_max = 30;
    quiet_start_second_core_reset(30, 60);
    quiet_start_second_core_reset(120, 120);
    for (int position = 20; position <= 100; position += 20) begin
      for (int gap = 1; gap <= 4; gap++)
        quiet_start_fabric_reset(position, gap);
    end
    checked_rule = "";
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] written [logic [11:0]];
    logic [11:0] unmapped [$];
    logic [11:0] address;
    query_plan   first;
    query_plan   second;
    query_plan   third;
    query_plan   fourth;
    query_plan   fifth;
    scan_config  cfg;

    // Reset values
    expect_register(REG_STATUS, 32'd0, "STATUS after reset");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_PAGES_FETCHED, 32'd0, "PAGES_FETCHED after reset");
    expect_register(REG_PAGES_DROPPED, 32'd0, "PAGES_DROPPED after reset");
    expect_register(REG_ROW_GROUPS_SENT, 32'd0, "ROW_GROUPS_SENT after reset");
    expect_register(REG_HEADERS_REJECTED, 32'd0, "HEADERS_REJECTED after reset");
    expect_register(REG_STALE_BEATS, 32'd0, "STALE_BEATS after reset");

    // Configuration registers read back with their widths
    written[REG_COLUMN_ENABLE] = stimulus.random32();
    written[REG_COMBINE_TABLE] = stimulus.random32();
    written[REG_RANGE_ENABLE]  = stimulus.random32();
    written[REG_ROW_GROUPS]    = stimulus.random32();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        written[range_low_offset(c, r)]  = stimulus.random32();
        written[range_high_offset(c, r)] = stimulus.random32();
      end
    end
    foreach (written[a])
      ahb_ops.add(1'b1, a, written[a]);
    ahb_burst();
    foreach (written[a]) begin
      value = written[a];
      if (a == REG_COLUMN_ENABLE)
        value = value & 32'h0000_000F;
      else if (a == REG_COMBINE_TABLE || a == REG_RANGE_ENABLE || a == REG_ROW_GROUPS)
        value = value & 32'h0000_FFFF;
      expect_register(a, value, "configuration read-back");
    end

    // Unmapped offsets and read-only registers ignore writes
    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h0FC, 12'h180, 12'h184, 12'h200, 12'h7FC, 12'hFFC};
    for (int i = 0; i < 6; i++) begin
      address = 12'h200 + 12'(stimulus.random_range(0, 12'hDFF)) & 12'hFFC;
      unmapped.push_back(address);
    end
    foreach (unmapped[i])
      ahb_ops.add(1'b1, unmapped[i], stimulus.random32());
    ahb_ops.add(1'b1, REG_PAGES_FETCHED, stimulus.random32());
    ahb_ops.add(1'b1, REG_STALE_BEATS, stimulus.random32());
    ahb_ops.add(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    ahb_burst();
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'd0, "unmapped offset");
    expect_register(REG_PAGES_FETCHED, 32'd0, "PAGES_FETCHED after a write");
    expect_register(REG_STALE_BEATS, 32'd0, "STALE_BEATS after a write");
    expect_register(REG_STATUS, 32'd0, "STATUS after writing ones");
    foreach (written[a]) begin
      if (a >= REG_RANGE_BASE) begin
        expect_register(a, written[a], "range register after unmapped writes");
        break;
      end
    end

    // Transfer attributes: sizes act as 32-bit, IDLE, BUSY and unselected transfers do nothing
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'h0000_ABCE, 3'd0);
    ahb_ops.add(1'b1, range_low_offset(1, 2), 32'h1234_5678, 3'd1);
    ahb_ops.add(1'b1, REG_ROW_GROUPS, 32'h0000_0042, 3'd2, 2'b11);
    ahb_burst();
    expect_register(REG_COMBINE_TABLE, 32'h0000_ABCE, "byte write");
    expect_register(range_low_offset(1, 2), 32'h1234_5678, "halfword write");
    expect_register(REG_ROW_GROUPS, 32'h0000_0042, "SEQ write");
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'h0000_1110, 3'd2, 2'b00);
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'h0000_2220, 3'd2, 2'b01);
    ahb_ops.add(1'b1, REG_COMBINE_TABLE, 32'h0000_3330, 3'd2, 2'b10, 1'b0);
    ahb_ops.add(1'b1, REG_CONTROL, 32'h1, 3'd2, 2'b00);
    ahb_burst();
    expect_register(REG_COMBINE_TABLE, 32'h0000_ABCE, "IDLE, BUSY and unselected writes");
    expect_register(REG_STATUS, 32'd0, "STATUS after an IDLE start");

    // Refused starts
    cfg = builder.all_columns_config();
    cfg.combine_table[0] = 1'b1;
    cfg.row_groups = 16'd3;
    expect_refused_start(cfg, "registers: table entry 0");
    cfg.combine_table[0] = 1'b0;
    cfg.row_groups = 16'd0;
    expect_refused_start(cfg, "registers: ROW_GROUPS zero");

    // CLOSE while idle is ignored
    ahb_write(REG_CONTROL, 32'h2);

    // Writes and START while busy; the next query's headers wait behind the first
    answer_min = 30;
    answer_max = 60;
    first = make_plan(builder.all_columns_config());
    first.cfg.row_groups = 16'd16;
    void'(builder.add_groups(first, 16, 0, 1, 1, 16, 80));
    second = make_plan(builder.all_columns_config());
    second.cfg.column_enable = 4'b0111;
    second.cfg.row_groups = 16'd10;
    void'(builder.add_groups(second, 9, 3, 1, 1, 32, 70));
    void'(builder.add_header(second, 200, 3, 4, 1));
    void'(builder.add_header(second, 200, 0, 5, 1, TLAST_LATE, 2));
    void'(builder.add_header(second, 200, 1, 5, 1, TLAST_EARLY, 3));
    void'(builder.add_header(second, 200, 2, 6, 1));

    // First START with its address phase stretched by wait states: exactly one start
    write_config(first.cfg);
    settle();
    model.start(first.cfg);
    first_header_edge = -1;
    foreach (first.headers[i])
      header_queue.push_back(first.headers[i]);
    foreach (second.headers[i])
      header_queue.push_back(second.headers[i]);
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = REG_CONTROL;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_hready = 1'b0;
    ahb_hwdata = 32'h1;
    repeat (3) @(posedge hclk);
    #0.1;
    ahb_hready = 1'b1;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h1;
    @(posedge hclk);
    expect_register(REG_STATUS, 32'h0000_0001, "STATUS after a START behind wait states");

    wait_cycles(40);
    ahb_write(REG_COMBINE_TABLE, 32'h0000_F0F0);
    expect_write_ignored = 1'b1;
    ahb_write(REG_CONTROL, 32'h1);
    expect_start_refused = 1'b1;
    expect_register(REG_COMBINE_TABLE, 32'(first.cfg.combine_table), "COMBINE_TABLE written while busy");
    ahb_read(REG_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1 || value[STATUS_START_REFUSED] !== 1'b1 || value[STATUS_WRITE_IGNORED] !== 1'b1)
      fail($sformatf("STATUS %08h after a write and a START while busy", value));
    ahb_write(REG_STATUS, 32'h0000_0100);
    expect_start_refused = 1'b0;
    ahb_read(REG_STATUS, value);
    if (value[STATUS_START_REFUSED] !== 1'b0 || value[STATUS_WRITE_IGNORED] !== 1'b1)
      fail($sformatf("STATUS %08h after clearing START_REFUSED alone", value));
    clear_status_flags();
    ahb_write(REG_ROW_GROUPS, 32'd2);
    expect_write_ignored = 1'b1;
    end_query(first, "registers first query", 1'b0);
    clear_status_flags();

    // Second query, started as soon as the first has ended; its early headers are held
    write_config(second.cfg);
    settle();
    repeat (8) begin
      @(posedge clk);
      if (hdr_tready !== 1'b0)
        fail("hdr_tready high between the close of the input and the next START");
    end
    $display("registers: %0d headers of the second query transferred before its START", model.pending.size());
    #0.2;
    model.start(second.cfg);
    ahb_write(REG_CONTROL, 32'h1);
    wait_cycles(200);
    ahb_read(REG_PAGES_FETCHED, value);
    if (value !== 32'd0)
      fail($sformatf("PAGES_FETCHED reads %0d while BUSY is 1", value));
    end_query(second, "registers second query");
    if (!model.page_error || !model.header_error)
      fail("registers: second query was meant to raise HEADER_ERROR and PAGE_ERROR");

    // START and CLOSE in one write while idle: the CLOSE is ignored
    third = make_plan(builder.all_columns_config());
    third.cfg.row_groups = 16'd3;
    void'(builder.add_groups(third, 3, 0, 1, 1, 8, 100));
    write_config(third.cfg);
    settle();
    model.start(third.cfg);
    foreach (third.headers[i])
      header_queue.push_back(third.headers[i]);
    ahb_ops.add(1'b1, REG_CONTROL, 32'h3);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_ops.add(1'b0, REG_ROW_GROUPS_SENT);
    ahb_burst();
    if (ahb_read_data[1] !== 32'h0000_0001 || ahb_read_data[2] !== 32'd0)
      fail($sformatf("STATUS %08h and ROW_GROUPS_SENT %0d right after START", ahb_read_data[1], ahb_read_data[2]));
    end_query(third, "registers START with CLOSE while idle");

    // START and CLOSE in one write while busy: the START is refused, the CLOSE taken
    fourth = make_plan(builder.all_columns_config());
    fourth.cfg.row_groups = 16'd8;
    void'(builder.add_groups(fourth, 3, 0, 1, 1, 8, 80));
    begin_query(fourth);
    wait_headers_taken();
    model.close_command();
    ahb_write(REG_CONTROL, 32'h3);
    expect_start_refused = 1'b1;
    end_query(fourth, "registers START with CLOSE while busy");
    clear_status_flags();

    // CLOSE in the access right after START, with no header
    fifth = make_plan(builder.all_columns_config());
    fifth.cfg.row_groups = 16'd4;
    write_config(fifth.cfg);
    settle();
    model.start(fifth.cfg);
    ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
    ahb_ops.add(1'b1, REG_CONTROL, 32'h2);
    ahb_burst();
    model.close_command();
    end_query(fifth, "registers CLOSE right after START");

    registers_next_query_header(1'b0);
    registers_next_query_header(1'b1);
    registers_next_header_one_column(1);
    registers_next_header_one_column(2);
    registers_next_header_one_column(5);
    registers_counters_after_start();
  endtask

  // The next query's header right behind the header that closes this query's
  // input. With a complete last row group it must wait at the port. With a
  // missing column it is transferred, closes the input, and is tested with
  // the next query's ranges, under which it passes and under the first it fails.
  task automatic registers_next_query_header(bit missing_column);
    query_plan   first;
    query_plan   next;
    logic [39:0] held_address;
    int          accepted_before;
    string       what;

    what = missing_column ? "registers next header after a short last row group"
                          : "registers next header after the last row group";
    first = make_plan(builder.all_columns_config());
    first.cfg.column_enable = 4'b0011;
    first.cfg.range_enable  = 16'h0011;
    first.cfg.low[0][0]     = 32'd100;
    first.cfg.high[0][0]    = 32'd200;
    first.cfg.row_groups    = 16'd3;
    void'(builder.add_groups(first, 2, 10, 0, 1, 4, 100));
    void'(builder.add_header(first, 12, 1, 2, 1));
    if (!missing_column)
      void'(builder.add_header(first, 12, 0, 3, 1));

    next = make_plan(first.cfg);
    next.cfg.low[0][0]  = 32'd500;
    next.cfg.high[0][0] = 32'd600;
    next.cfg.row_groups = 16'd2;
    held_address = builder.add_header(next, 20, 0, 2, 1);
    next.headers[0][63:0] = {32'd560, 32'd520};
    void'(builder.add_header(next, 20, 1, 2, 1));
    void'(builder.add_groups(next, 1, 21, 0, 1, 4, 100));
    if (first.cfg.zone_pass(0, 32'd520, 32'd560) || !next.cfg.zone_pass(0, 32'd520, 32'd560))
      fail("registers next header: zone map not set up as planned");

    accepted_before = headers_accepted;
    begin_query(first, 1'b1, 1'b0);
    foreach (first.headers[i])
      header_queue.push_back(first.headers[i]);
    foreach (next.headers[i])
      header_queue.push_back(next.headers[i]);
    end_query(first, what, 1'b0);
    wait_cycles(20);
    if (headers_accepted - accepted_before != first.headers.size() + (missing_column ? 1 : 0))
      fail($sformatf("%s: %0d headers transferred before the next START, expected %0d", what,
                     headers_accepted - accepted_before, first.headers.size() + (missing_column ? 1 : 0)));
    if (model.pending.size() != (missing_column ? 1 : 0))
      fail($sformatf("%s: %0d headers held for the next query", what, model.pending.size()));
    expect_register(REG_HEADERS_REJECTED, 32'd0, what);

    write_config(next.cfg);
    settle();
    model.start(next.cfg);
    clear_records();
    ahb_write(REG_CONTROL, 32'h1);
    end_query(next, $sformatf("%s, next query", what));
    if (model.headers_rejected != 0 || model.pages_fetched != 4)
      fail($sformatf("%s: next query fetched %0d pages with %0d rejected headers", what,
                     model.pages_fetched, model.headers_rejected));
  endtask

  // One column, so every header opens and completes its own row group
  task automatic registers_next_header_one_column(int groups);
    query_plan first;
    query_plan next;
    int        accepted_before;
    string     what;

    what = $sformatf("registers next header after %0d one-column row groups", groups);
    first = make_plan(builder.all_columns_config());
    first.cfg.column_enable = 4'b0100;
    first.cfg.row_groups    = 16'(groups);
    void'(builder.add_groups(first, groups, 3, 1, 1, 3, 70));
    next = make_plan(first.cfg);
    next.cfg.row_groups = 16'd3;
    void'(builder.add_groups(next, 3, 40, 1, 1, 3, 70));

    accepted_before = headers_accepted;
    begin_query(first, 1'b1, 1'b0);
    foreach (first.headers[i])
      header_queue.push_back(first.headers[i]);
    foreach (next.headers[i])
      header_queue.push_back(next.headers[i]);
    end_query(first, what, 1'b0);
    wait_cycles(20);
    if (headers_accepted - accepted_before != groups || model.pending.size() != 0)
      fail($sformatf("%s: %0d headers transferred before the next START, expected %0d", what,
                     headers_accepted - accepted_before, groups));
    expect_register(REG_HEADERS_REJECTED, 32'd0, what);

    write_config(next.cfg);
    settle();
    model.start(next.cfg);
    clear_records();
    ahb_write(REG_CONTROL, 32'h1);
    end_query(next, $sformatf("%s, next query", what));
  endtask

  // The fabric's copies of the counters and core flags read 0 while BUSY is 1
  task automatic registers_read_while_busy(string what);
    logic [11:0] offsets [5];
    offsets = '{REG_PAGES_FETCHED, REG_PAGES_DROPPED, REG_ROW_GROUPS_SENT, REG_HEADERS_REJECTED, REG_STALE_BEATS};
    wait_headers_taken();
    wait_cycles(120);
    if (!model.header_error || !model.stale_data || model.pages_fetched == 0)
      fail($sformatf("%s: query raised no flags to hide while busy", what));
    foreach (offsets[i])
      ahb_ops.add(1'b0, offsets[i]);
    ahb_ops.add(1'b0, REG_STATUS);
    ahb_burst();
    foreach (offsets[i]) begin
      if (ahb_read_data[i] !== 32'd0)
        fail($sformatf("%s: counter %03h reads %0d while BUSY is 1", what, offsets[i], ahb_read_data[i]));
    end
    if (ahb_read_data[5] !== (expected_status(1'b1) & ~32'h0007_0000))
      fail($sformatf("%s: STATUS reads %08h while BUSY is 1, expected %08h", what, ahb_read_data[5],
                     expected_status(1'b1) & ~32'h0007_0000));
  endtask

  // Each counter read in the access right after START, after a query that counted
  task automatic registers_counters_after_start();
    query_plan   plan;
    logic [11:0] offsets [5];
    logic [31:0] previous;
    string       what;

    offsets = '{REG_PAGES_FETCHED, REG_PAGES_DROPPED, REG_ROW_GROUPS_SENT, REG_HEADERS_REJECTED, REG_STALE_BEATS};
    for (int k = 0; k <= 5; k++) begin
      what = $sformatf("registers counters after START, round %0d", k);
      plan = make_plan(builder.all_columns_config());
      plan.cfg.column_enable = 4'b0111;
      plan.cfg.range_enable[7:4] = 4'b0001;
      plan.cfg.low[1][0]  = 32'd1000;
      plan.cfg.high[1][0] = 32'd2000;
      plan.cfg.row_groups = 16'd2;
      void'(builder.add_header(plan, 0, 3, 4, 1));
      void'(builder.add_header(plan, 1, 0, 3, 1));
      void'(builder.add_header(plan, 1, 1, 2, 0));
      void'(builder.add_header(plan, 1, 2, 5, 1));
      void'(builder.add_groups(plan, 1, 2, 0, 1, 6, 60));
      write_config(plan.cfg);
      settle();
      model.start(plan.cfg);
      clear_records();
      ahb_ops.add(1'b1, REG_CONTROL, 32'h1);
      if (k > 0)
        ahb_ops.add(1'b0, offsets[k - 1]);
      ahb_ops.add(1'b0, REG_STATUS);
      ahb_burst();
      if (k > 0 && ahb_read_data[1] !== 32'd0)
        fail($sformatf("%s: counter %03h reads %0d right after START", what, offsets[k - 1], ahb_read_data[1]));
      if (ahb_read_data[ahb_read_data.size() - 1] !== (32'h0000_0001 | expected_status(1'b0) & 32'h0000_0300))
        fail($sformatf("%s: STATUS %08h right after START", what, ahb_read_data[ahb_read_data.size() - 1]));
      wait_cycles(80);
      inject_stale(1 + k % 2);
      delivery_hold[plan.headers[1][103:64]] = 1'b1;
      foreach (plan.headers[i])
        header_queue.push_back(plan.headers[i]);
      registers_read_while_busy(what);
      release_holds();
      end_query(plan, what);
      ahb_read(offsets[k % 5], previous);
      if (k < 5 && previous == 32'd0)
        fail($sformatf("%s: counter %03h did not count, so the next read proves nothing", what, offsets[k % 5]));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic power_up(int core_cycles, int fabric_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (fabric_cycles) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join
  endtask

  bit run_started;
  bit run_finished;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    // Plans and per-cycle traffic draw from separate streams, so that both
    // simulators build the same plans whatever order their processes run in
    stimulus.random_seed(32'(seed));
    traffic.random_seed(32'(seed) ^ 32'h5A5A_0F0F);
    builder = new(model, stimulus);
    model.verbose = $test$plusargs("verbose");

    case (test_name)
      "workload":     watchdog_cycles = 100000;
      "width8":       watchdog_cycles = 110000;
      "latency":      watchdog_cycles = 20000;
      "pages":        watchdog_cycles = 40000;
      "random":       watchdog_cycles = 40000;
      "core_reset":   watchdog_cycles = 90000;
      "both_resets":  watchdog_cycles = 60000;
      default:        watchdog_cycles = 30000;
    endcase

    // The two reset runs make their own power-up reset at the minimum length
    if (test_name != "core_reset" && test_name != "both_resets") begin
      power_up(24, 4);
      wait_quiet();
    end

    if (!(test_name inside {"workload", "width8", "latency", "random", "skips", "errors", "pages", "core_reset", "fabric_reset", "both_resets", "registers", "overlong", "held_header_completes", "held_header_lower", "close_fabric_reset", "quiet_start_fabric_reset", "start_core_reset", "stale_before_fetch", "stale_at_presentation"}))
      fail($sformatf("unknown test '%s'", test_name));
    run_started = 1'b1;
    wait (run_finished);

    wait_cycles(20);
    if (model.expected_beats.size() != 0 || header_queue.size() != 0 || bm_active.size() != 0)
      fail("run ended with traffic outstanding");
    if (!failed) begin
      $display("run %s: %0d cycles, %0d headers, %0d fetches, %0d bitmap beats, %0d stale beats sent",
               test_name, cycle, headers_accepted, fetches_seen, bitmap_beats, stale_sent);
      $display("BENCH PASS");
    end
    $finish;
  end


  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each run starts from an initial block of its own, once the main sequence
  // has powered up, so that the bench compiles as one small routine per run
  // rather than one routine holding every run.

  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : run_width8
    wait (run_started);
    if (test_name == "width8") begin
      test_width8();
      run_finished = 1'b1;
    end
  end

  initial begin : run_latency
    wait (run_started);
    if (test_name == "latency") begin
      test_latency();
      run_finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_finished = 1'b1;
    end
  end

  initial begin : run_skips
    wait (run_started);
    if (test_name == "skips") begin
      test_skips();
      run_finished = 1'b1;
    end
  end

  initial begin : run_errors
    wait (run_started);
    if (test_name == "errors") begin
      test_errors();
      run_finished = 1'b1;
    end
  end

  initial begin : run_pages
    wait (run_started);
    if (test_name == "pages") begin
      test_pages();
      run_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : run_fabric_reset
    wait (run_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : run_both_resets
    wait (run_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      run_finished = 1'b1;
    end
  end

  initial begin : run_registers
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      run_finished = 1'b1;
    end
  end

  initial begin : run_overlong
    wait (run_started);
    if (test_name == "overlong") begin
      test_overlong();
      run_finished = 1'b1;
    end
  end

  initial begin : run_held_header_completes
    wait (run_started);
    if (test_name == "held_header_completes") begin
      held_header_completes();
      run_finished = 1'b1;
    end
  end

  initial begin : run_held_header_lower
    wait (run_started);
    if (test_name == "held_header_lower") begin
      held_header_lower();
      run_finished = 1'b1;
    end
  end

  initial begin : run_close_fabric_reset
    wait (run_started);
    if (test_name == "close_fabric_reset") begin
      close_fabric_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : run_quiet_start_fabric_reset
    wait (run_started);
    if (test_name == "quiet_start_fabric_reset") begin
      quiet_start_sweep();
      run_finished = 1'b1;
    end
  end

  initial begin : run_start_core_reset
    wait (run_started);
    if (test_name == "start_core_reset") begin
      start_core_reset_sweep();
      run_finished = 1'b1;
    end
  end

  initial begin : run_stale_before_fetch
    wait (run_started);
    if (test_name == "stale_before_fetch") begin
      stale_before_fetch();
      run_finished = 1'b1;
    end
  end

  initial begin : run_stale_at_presentation
    wait (run_started);
    if (test_name == "stale_at_presentation") begin
      stale_at_presentation();
      run_finished = 1'b1;
    end
  end

endmodule
