// ============================================================================
// frame_counters.sv : invalid and filled result words per frame
// ============================================================================

module frame_counters (
  input  logic             clk,
  input  logic             rst_n,

  // BIST start during the open frame
  input  logic             frame_cut,

  // Output registers
  input  logic [3:0]       out_valid,
  input  logic [3:0][14:0] out_data,
  input  logic [3:0]       out_packet,

  // FRAME packet request
  output logic             frame_request,
  output logic [11:0]      frame_number,
  output logic [20:0]      invalid_count,
  output logic [20:0]      filled_count
);

  localparam logic [1:0]  KIND_FILLED  = 2'd2;
  localparam logic [1:0]  KIND_INVALID = 2'd3;
  localparam logic [20:0] COUNT_MAX    = '1;

  // ==========================================================================
  // Words of this cycle
  // ==========================================================================

  logic [3:0] result_word;
  logic [3:0] invalid_word;
  logic [3:0] filled_word;
  logic [2:0] invalid_step;
  logic [2:0] filled_step;
  logic       frame_first;

  for (genvar s = 0; s < 4; s++) begin : g_stripe
    logic [1:0] kind;

    assign kind            = out_data[s][10:9];
    assign result_word[s]  = out_valid[s] & ~out_packet[s];
    assign invalid_word[s] = result_word[s] & (kind == KIND_INVALID);
    assign filled_word[s]  = result_word[s] & (kind == KIND_FILLED);
  end

  assign invalid_step = 3'(invalid_word[0]) + 3'(invalid_word[1]) + 3'(invalid_word[2]) + 3'(invalid_word[3]);
  assign filled_step  = 3'(filled_word[0]) + 3'(filled_word[1]) + 3'(filled_word[2]) + 3'(filled_word[3]);

  // The four line-start words of a frame's first line leave together
  assign frame_first = result_word[0] & out_data[0][14];

  // ==========================================================================
  // Saturating counts
  // ==========================================================================

  logic [21:0] invalid_sum;
  logic [21:0] filled_sum;
  logic [20:0] invalid_next;
  logic [20:0] filled_next;

  assign invalid_sum  = {1'b0, invalid_count} + 22'(invalid_step);
  assign filled_sum   = {1'b0, filled_count} + 22'(filled_step);
  assign invalid_next = invalid_sum[21] ? COUNT_MAX : invalid_sum[20:0];
  assign filled_next  = filled_sum[21] ? COUNT_MAX : filled_sum[20:0];

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  logic frame_open_q;
  logic frame_cut_q;

  // A cut frame is neither reported nor numbered
  assign frame_request = frame_first & frame_open_q & ~frame_cut_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q  <= 1'b0;
      frame_cut_q   <= 1'b0;
      frame_number  <= '0;
      invalid_count <= '0;
      filled_count  <= '0;
    end else if (frame_cut) begin
      frame_cut_q <= 1'b1;
    end else if (frame_first) begin
      frame_open_q  <= 1'b1;
      frame_cut_q   <= 1'b0;
      invalid_count <= 21'(invalid_step);
      filled_count  <= 21'(filled_step);
      if (frame_request) begin
        frame_number <= frame_number + 12'd1;
      end
    end else begin
      invalid_count <= invalid_next;
      filled_count  <= filled_next;
    end
  end

endmodule
