// ============================================================================
// four_state_tb.sv    Control outputs known after minimum-length resets
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // Minimum reset lengths of the Interface specification, section 6.4
  int unsigned core_reset_cycles   = 16;
  int unsigned fabric_reset_cycles = 4;

  // The hclk phase is offset so that neither clock's edges line up
  localparam realtime CLK_HALF  = 0.5ns;
  localparam realtime HCLK_HALF = 1.25ns;
  localparam realtime HCLK_LAG  = 0.37ns;

  int unsigned core_cycles   = 400;
  int unsigned fabric_cycles = 160;

  logic          clk           = 1'b0;
  logic          hclk          = 1'b0;
  logic          rst_n         = 1'b0;
  logic          hresetn       = 1'b0;

  logic          hdr_tvalid    = 1'b0;
  logic          hdr_tready;
  logic [127:0]  hdr_tdata     = '0;
  logic          page_tvalid   = 1'b0;
  logic          page_tready;
  logic [255:0]  page_tdata    = '0;
  logic [2:0]    page_tid      = '0;
  logic          page_tlast    = 1'b0;
  logic          fetch_tvalid;
  logic          fetch_tready  = 1'b1;
  logic [63:0]   fetch_tdata;
  logic          bmp_tvalid;
  logic          bmp_tready    = 1'b1;
  logic [63:0]   bmp_tdata;
  logic [24:0]   bmp_tuser;
  logic          bmp_tlast;

  logic          ahb_hsel      = 1'b0;
  logic [11:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = '0;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = 3'd2;
  logic [31:0]   ahb_hwdata    = '0;
  logic          ahb_hready    = 1'b1;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  logic          scan_en       = 1'b0;
  logic          test_mode     = 1'b0;
  logic [23:0]   scan_in       = '0;
  logic [23:0]   scan_out;

  zone_scan dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_HALF) clk = !clk;

  initial begin
    #(HCLK_LAG);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n is asynchronous and is released between edges. hresetn is released
  // in step with hclk, as the AHB system does.
  logic core_released   = 1'b0;
  logic fabric_released = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    repeat (fabric_reset_cycles) @(posedge hclk);
    #0.1ns;
    hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Outputs are sampled mid-cycle, once per cycle of their own clock
  int unsigned core_samples   = 0;
  int unsigned fabric_samples = 0;
  int unsigned unknowns       = 0;

  task automatic judge(string name, logic value, int unsigned cycle);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("%s is %b in cycle %0d after both resets, at %t", name, value, cycle, $realtime);
      end
    end
  endtask

  // Outputs still unknown in the first cycle show that the run starts from X
  int unsigned unknown_at_start = 0;

  initial begin
    @(negedge clk);
    unknown_at_start = $countones({$isunknown(hdr_tready), $isunknown(page_tready),
                                   $isunknown(fetch_tvalid), $isunknown(bmp_tvalid),
                                   $isunknown(bmp_tlast), $isunknown(ahb_hreadyout),
                                   $isunknown(ahb_hresp)});
  end

  initial begin
    wait (core_released && fabric_released);
    for (int unsigned cycle = 0; cycle < core_cycles; cycle++) begin
      @(negedge clk);
      judge("hdr_tready",   hdr_tready,   cycle);
      judge("page_tready",  page_tready,  cycle);
      judge("fetch_tvalid", fetch_tvalid, cycle);
      judge("bmp_tvalid",   bmp_tvalid,   cycle);
      judge("bmp_tlast",    bmp_tlast,    cycle);
      core_samples++;
    end
  end

  initial begin
    wait (core_released && fabric_released);
    for (int unsigned cycle = 0; cycle < fabric_cycles; cycle++) begin
      @(negedge hclk);
      judge("ahb_hreadyout", ahb_hreadyout, cycle);
      judge("ahb_hresp",     ahb_hresp,     cycle);
      fabric_samples++;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("fabric_cycles=%d", fabric_cycles));
    wait (core_released && fabric_released);
    wait (core_samples == core_cycles && fabric_samples == fabric_cycles);
    $display("FOUR-STATE unknown in the first cycle: %0d of 7 outputs", unknown_at_start);
    $display("FOUR-STATE samples: %0d clk cycles, %0d hclk cycles, %0d unknown values",
             core_samples, fabric_samples, unknowns);
    if (unknowns == 0 && core_samples > 0 && fabric_samples > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL");
    end
    $finish;
  end

  initial begin
    #50us;
    $error("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
