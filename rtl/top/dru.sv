// ============================================================================
// dru.sv : disparity refinement unit top level
// ============================================================================

module dru #(
  parameter int KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH
) (
  // Clock, reset and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // Stripe 0
  input  logic        in0_valid,
  input  logic [8:0]  in0_disparity,
  input  logic [3:0]  in0_confidence,
  input  logic [7:0]  in0_guide,
  input  logic        in0_line_start,
  input  logic        in0_frame_start,
  input  logic        in0_packet,
  output logic        out0_valid,
  output logic [14:0] out0_data,
  output logic        out0_packet,

  // Stripe 1
  input  logic        in1_valid,
  input  logic [8:0]  in1_disparity,
  input  logic [3:0]  in1_confidence,
  input  logic [7:0]  in1_guide,
  input  logic        in1_line_start,
  input  logic        in1_frame_start,
  input  logic        in1_packet,
  output logic        out1_valid,
  output logic [14:0] out1_data,
  output logic        out1_packet,

  // Stripe 2
  input  logic        in2_valid,
  input  logic [8:0]  in2_disparity,
  input  logic [3:0]  in2_confidence,
  input  logic [7:0]  in2_guide,
  input  logic        in2_line_start,
  input  logic        in2_frame_start,
  input  logic        in2_packet,
  output logic        out2_valid,
  output logic [14:0] out2_data,
  output logic        out2_packet,

  // Stripe 3
  input  logic        in3_valid,
  input  logic [8:0]  in3_disparity,
  input  logic [3:0]  in3_confidence,
  input  logic [7:0]  in3_guide,
  input  logic        in3_line_start,
  input  logic        in3_frame_start,
  input  logic        in3_packet,
  output logic        out3_valid,
  output logic [14:0] out3_data,
  output logic        out3_packet
);

  // Chains are stitched by the flow
  assign scan_out[3:0] = '0;

endmodule
