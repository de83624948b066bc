// ============================================================================
// scan_shift_tb.sv : shift harness of the 20 scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS    = 20;

  // ==========================================================================
  // Unit under test in shift mode
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  dru dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in0_valid       (1'b0),
    .in0_disparity   (9'd0),
    .in0_confidence  (4'd0),
    .in0_guide       (8'd0),
    .in0_line_start  (1'b0),
    .in0_frame_start (1'b0),
    .in0_packet      (1'b0),
    .out0_valid      (),
    .out0_data       (),
    .out0_packet     (),
    .in1_valid       (1'b0),
    .in1_disparity   (9'd0),
    .in1_confidence  (4'd0),
    .in1_guide       (8'd0),
    .in1_line_start  (1'b0),
    .in1_frame_start (1'b0),
    .in1_packet      (1'b0),
    .out1_valid      (),
    .out1_data       (),
    .out1_packet     (),
    .in2_valid       (1'b0),
    .in2_disparity   (9'd0),
    .in2_confidence  (4'd0),
    .in2_guide       (8'd0),
    .in2_line_start  (1'b0),
    .in2_frame_start (1'b0),
    .in2_packet      (1'b0),
    .out2_valid      (),
    .out2_data       (),
    .out2_packet     (),
    .in3_valid       (1'b0),
    .in3_disparity   (9'd0),
    .in3_confidence  (4'd0),
    .in3_guide       (8'd0),
    .in3_line_start  (1'b0),
    .in3_frame_start (1'b0),
    .in3_packet      (1'b0),
    .out3_valid      (),
    .out3_data       (),
    .out3_packet     ()
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One 32-bit LFSR per chain, each from its own seed, so that no two chains
  // carry the same pattern and a crossed pair of chains is seen
  logic [31:0] lfsr [CHAINS];
  int          cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Scan_out is sampled before scan_in changes, both at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain]    = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      $display("SHIFT %0d %05h %05h", cycle, scan_out, scan_in);
    end
    $display("SHIFT done %0d", cycles);
    $finish;
  end

endmodule
