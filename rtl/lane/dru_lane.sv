// ============================================================================
// dru_lane.sv : one lane partition of the disparity refinement unit
// ============================================================================

module dru_lane #(
  parameter int KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH
) (
  // Clock, reset and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Pixel input
  input  logic        pix_valid,
  input  logic [8:0]  pix_disparity,
  input  logic [3:0]  pix_confidence,
  input  logic [7:0]  pix_guide,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  // Result output
  output logic        res_valid,
  output logic [14:0] res_data,

  // Configuration
  input  logic [8:0]  cfg_stripe_width,
  input  logic [4:0]  cfg_first_own,
  input  logic [8:0]  cfg_min_weight,
  input  logic [7:0]  cfg_band_threshold,
  input  logic [7:0]  cfg_band_ref0,
  input  logic [7:0]  cfg_band_ref1,
  input  logic [11:0] cfg_class_thresholds,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_hold,
  input  logic        bist_mem_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail
);

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
