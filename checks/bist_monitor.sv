// ============================================================================
// bist_monitor.sv : BIST packet fail bits printed from out0
// ============================================================================

module bist_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        out0_valid,
  input logic        out0_packet,
  input logic [14:0] out0_data
);

  localparam logic [2:0] TYPE_FRAME  = 3'd1;
  localparam logic [2:0] TYPE_BIST   = 3'd2;
  localparam logic [2:0] TYPE_CONFIG = 3'd3;

  int          words_left = 0;
  int          word_index = 0;
  logic [2:0]  packet_type;
  logic [14:0] header;
  logic [14:0] low_fails;

  // Sampled at the falling edge, as the testbench does
  always @(negedge clk) begin
    if (!rst_n) begin
      words_left = 0;
    end else if (out0_valid && out0_packet) begin
      if (words_left == 0) begin
        header      = out0_data;
        packet_type = out0_data[14:12];
        word_index  = 0;
        case (packet_type)
          TYPE_FRAME, TYPE_CONFIG: words_left = 4;
          TYPE_BIST:               words_left = 2;
          default:                 words_left = 0;
        endcase
      end else begin
        word_index++;
        words_left--;
        if (packet_type == TYPE_BIST && word_index == 1) begin
          low_fails = out0_data;
        end
        if (packet_type == TYPE_BIST && word_index == 2) begin
          $display("BIST_PACKET any_fail %0d dropped %0d fails %05h",
                   header[1], header[0], {out0_data[4:0], low_fails});
        end
      end
    end
  end

endmodule

bind dru bist_monitor u_bist_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .out0_valid  (out0_valid),
  .out0_packet (out0_packet),
  .out0_data   (out0_data)
);
