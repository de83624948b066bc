// ============================================================================
// lane_realign.sv : line-start alignment of the four lane results
// ============================================================================

module lane_realign (
  input  logic             clk,
  input  logic             rst_n,

  // BIST state
  input  logic             bist_busy,

  // Lane results
  input  logic [3:0]       res_valid,
  input  logic [3:0][14:0] res_data,

  // Words to the output registers
  output logic [3:0]       word_valid,
  output logic [3:0][14:0] word_data
);

  localparam int LINE_START = 13;

  // ==========================================================================
  // Candidates
  // ==========================================================================

  logic [3:0]       stored;
  logic [3:0]       candidate_valid;
  logic [3:0][14:0] candidate_data;
  logic [3:0]       candidate_start;
  logic             all_started;

  assign all_started = &candidate_start;

  // ==========================================================================
  // Test start
  // ==========================================================================

  logic busy_q;
  logic flush;

  // Words held when a test starts belong to a line that never completes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= bist_busy;
    end
  end

  assign flush = bist_busy & ~busy_q;

  // ==========================================================================
  // Lane FIFOs
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_lane

    logic [1:0]  count_q;
    logic [1:0]  count_next;
    logic [14:0] head_q;
    logic [14:0] tail_q;
    logic        cut_q;
    logic [14:0] incoming;
    logic        incoming_start;
    logic        accept;
    logic        pop;
    logic        push;

    assign incoming       = res_data[k];
    assign incoming_start = incoming[LINE_START];

    // During a test the line that a lane had begun can never complete,
    // so its line-start word and every later word of that lane are discarded
    assign accept = res_valid[k] & ~cut_q & ~(bist_busy & incoming_start);

    assign stored[k]          = count_q != 2'd0;
    assign candidate_valid[k] = stored[k] | accept;
    assign candidate_data[k]  = stored[k] ? head_q : incoming;
    assign candidate_start[k] = candidate_valid[k] & candidate_data[k][LINE_START];

    // Release
    assign word_valid[k] = candidate_valid[k] & (~candidate_data[k][LINE_START] | all_started);
    assign word_data[k]  = candidate_data[k];
    assign pop           = stored[k] & word_valid[k];
    assign push          = accept & (stored[k] | ~word_valid[k]);

    // A push into a full FIFO is lost. Lanes differ by at most one cycle, so
    // a held line-start word never has more than one word behind it.
    always_comb begin
      count_next = count_q;
      if (push && !pop && count_q != 2'd2) begin
        count_next = count_q + 2'd1;
      end else if (pop && !push) begin
        count_next = count_q - 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 2'd0;
        cut_q   <= 1'b0;
      end else if (flush) begin
        count_q <= 2'd0;
        cut_q   <= (count_next != 2'd0) | (res_valid[k] & incoming_start);
      end else if (bist_busy) begin
        count_q <= count_next;
        cut_q   <= cut_q | (res_valid[k] & incoming_start);
      end else begin
        count_q <= count_next;
        cut_q   <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pop && count_q == 2'd2) begin
        head_q <= tail_q;
      end else if (push && (count_q == 2'd0 || (pop && count_q == 2'd1))) begin
        head_q <= incoming;
      end

      if (push && ((count_q == 2'd1 && !pop) || (count_q == 2'd2 && pop))) begin
        tail_q <= incoming;
      end
    end

  end

endmodule
