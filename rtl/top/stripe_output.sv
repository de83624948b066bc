// ============================================================================
// stripe_output.sv : output registers of the four result stripes
// ============================================================================

module stripe_output (
  input  logic             clk,
  input  logic             rst_n,

  // Realigned result words
  input  logic [3:0]       word_valid,
  input  logic [3:0][14:0] word_data,

  // Status words for stripe 0
  input  logic             status_valid,
  input  logic [14:0]      status_data,

  // Output pins
  output logic [3:0]       out_valid,
  output logic [3:0][14:0] out_data,
  output logic [3:0]       out_packet
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= '0;
      out_data   <= '0;
      out_packet <= '0;
    end else begin
      out_valid[3:1]  <= word_valid[3:1];
      out_data[3:1]   <= word_data[3:1];
      out_packet[3:1] <= '0;

      // A result word goes first and the status word waits
      if (word_valid[0]) begin
        out_valid[0]  <= 1'b1;
        out_data[0]   <= word_data[0];
        out_packet[0] <= 1'b0;
      end else begin
        out_valid[0]  <= status_valid;
        out_data[0]   <= status_data;
        out_packet[0] <= status_valid;
      end
    end
  end

endmodule
