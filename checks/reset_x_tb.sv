// ============================================================================
// reset_x_tb.sv : four-state reset harness of the assembled netlists
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS     = 8.474;
  localparam int  RESET_CYCLES  = 4;
  localparam int  RELEASE_EDGES = 2;
  localparam int  IDLE_CYCLES   = 40;

  // ==========================================================================
  // Unit under test, every input at a known value
  // ==========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [19:0] scan_in   = '0;
  wire  [19:0] scan_out;

  wire  [3:0]  out_valid;
  wire  [3:0]  out_packet;
  wire  [14:0] out_data [4];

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
    .out0_valid      (out_valid[0]),
    .out0_data       (out_data[0]),
    .out0_packet     (out_packet[0]),
    .in1_valid       (1'b0),
    .in1_disparity   (9'd0),
    .in1_confidence  (4'd0),
    .in1_guide       (8'd0),
    .in1_line_start  (1'b0),
    .in1_frame_start (1'b0),
    .in1_packet      (1'b0),
    .out1_valid      (out_valid[1]),
    .out1_data       (out_data[1]),
    .out1_packet     (out_packet[1]),
    .in2_valid       (1'b0),
    .in2_disparity   (9'd0),
    .in2_confidence  (4'd0),
    .in2_guide       (8'd0),
    .in2_line_start  (1'b0),
    .in2_frame_start (1'b0),
    .in2_packet      (1'b0),
    .out2_valid      (out_valid[2]),
    .out2_data       (out_data[2]),
    .out2_packet     (out_packet[2]),
    .in3_valid       (1'b0),
    .in3_disparity   (9'd0),
    .in3_confidence  (4'd0),
    .in3_guide       (8'd0),
    .in3_line_start  (1'b0),
    .in3_frame_start (1'b0),
    .in3_packet      (1'b0),
    .out3_valid      (out_valid[3]),
    .out3_data       (out_data[3]),
    .out3_packet     (out_packet[3])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors  = 0;
  int samples = 0;

  task automatic check(input string when, input bit low);
    samples++;
    for (int stripe = 0; stripe < 4; stripe++) begin
      if ($isunknown(out_valid[stripe]) || $isunknown(out_packet[stripe])
          || $isunknown(out_data[stripe])) begin
        errors++;
        $display("ERROR: %.3f ns %s: out%0d unknown (valid %b, packet %b, data %b)",
                 $realtime, when, stripe, out_valid[stripe], out_packet[stripe], out_data[stripe]);
      end else if (low && (out_valid[stripe] || out_packet[stripe] || out_data[stripe] != 0)) begin
        errors++;
        $display("ERROR: %.3f ns %s: out%0d not low (valid %b, packet %b, data %h)",
                 $realtime, when, stripe, out_valid[stripe], out_packet[stripe], out_data[stripe]);
      end
    end
  endtask

  task automatic cycle();
    #(PERIOD_NS / 2.0) clk = 1'b1;
    #(PERIOD_NS / 2.0) clk = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Every register starts unknown. The reset falls with the clock stopped, so
  // only the asynchronous reset can clear an output before the first edge.
  initial begin
    #(PERIOD_NS / 2.0) rst_n = 1'b0;
    #(PERIOD_NS / 8.0) check("after rst_n falls, before any clock edge", 1'b1);
    #(PERIOD_NS * 3.0 / 8.0);

    for (int index = 0; index < RESET_CYCLES; index++) begin
      cycle();
      check("while rst_n is low", 1'b1);
    end

    rst_n = 1'b1;
    for (int index = 0; index < RELEASE_EDGES; index++) begin
      cycle();
      check("before the reset is released", 1'b1);
    end

    for (int index = 0; index < IDLE_CYCLES; index++) begin
      cycle();
      check("after release", 1'b0);
    end

    $display("RESET_X samples %0d errors %0d", samples, errors);
    $finish;
  end

endmodule
