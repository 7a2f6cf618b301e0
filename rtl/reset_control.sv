// ============================================================================
// reset_control.sv    Core reset synchronizer and distribution pipeline
// ============================================================================

module reset_control
  import zone_scan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             core_reset_early,
  output logic [3:0]       core_reset_top,
  output logic [LANES-1:0] core_reset_lane,
  output logic             core_reset_merge
);

  localparam int LEAVES   = 4 + 1;
  localparam int BRANCHES = LEAVES + LANES;

  logic                rst_n_sync;
  logic                reset_source;
  logic                reset_root;
  logic [BRANCHES-1:0] reset_branch;
  logic [LEAVES-1:0]   reset_leaf;

  // Synchronizer
  synchronizer u_rst_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  // The port drives the pipeline directly in test mode, so that the tester
  // controls reset without the synchronizer's two-cycle delay.
  assign reset_source = test_mode ? ~rst_n : ~rst_n_sync;

  // The start handshake stops taking requests as soon as a reset has passed
  // the synchronizer, ahead of the pipeline
  assign core_reset_early = reset_source;

  // Distribution: root, branch and leaf stage for every destination
  always_ff @(posedge clk) begin
    reset_root   <= reset_source;
    reset_branch <= {BRANCHES{reset_root}};
    reset_leaf   <= reset_branch[LEAVES-1:0];
  end

  // scan_lane registers core_reset at its edge, so it takes the branch stage
  // and its own register stands in for the leaf.
  assign core_reset_top   = reset_leaf[3:0];
  assign core_reset_merge = reset_leaf[4];
  assign core_reset_lane  = reset_branch[LEAVES +: LANES];

endmodule
