// ============================================================================
// reset_retime.sv : one-stage reset retiming inside a lane
// ============================================================================

module reset_retime (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_retimed_n
);

  logic stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
    end
  end

  // Scan test drives the reset straight from the port
  assign rst_retimed_n = test_mode ? rst_n : stage_q;

endmodule
