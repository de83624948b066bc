// ============================================================================
// lane_output.sv : lane result register
// ============================================================================

module lane_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [14:0] result_data,

  output logic        res_valid,
  output logic [14:0] res_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= result_valid;
      res_data  <= result_valid ? result_data : '0;
    end
  end

endmodule
