// ============================================================================
// median_select.sv : weighted median bin and refined disparity
// ============================================================================

module median_select #(
  parameter  int KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH,
  parameter  int TAG_WIDTH    = 1,
  localparam int SUM_WIDTH    = $clog2(60 * KERNEL_WIDTH + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Slice prefix sums, with the window at edge 8
  input  logic [3:0][7:0][SUM_WIDTH-1:0]  prefix_sum,
  input  logic [1:0][8:0]                 min_weight,

  // Window at edge 6
  input  logic                            window_valid,
  input  logic                            window_config_select,
  input  logic [8:0]                      window_disparity,
  input  logic [TAG_WIDTH-1:0]            window_tag,

  // Refined window at edge 11
  output logic                            refined_valid,
  output logic [1:0]                      refined_kind,
  output logic [8:0]                      refined_disparity,
  output logic [TAG_WIDTH-1:0]            refined_tag
);

  localparam int THRESHOLD_WIDTH = SUM_WIDTH + 2;

  // ==========================================================================
  // Window pipeline, edges 7 to 10
  // ==========================================================================

  logic [3:0]                valid_q;
  logic [3:0]                select_q;
  logic [3:0][8:0]           disparity_q;
  logic [3:0][TAG_WIDTH-1:0] tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q     <= '0;
      select_q    <= '0;
      disparity_q <= '0;
      tag_q       <= '0;
    end else begin
      valid_q[0]     <= window_valid;
      select_q[0]    <= window_config_select;
      disparity_q[0] <= window_disparity;
      tag_q[0]       <= window_tag;
      for (int s = 1; s < 4; s++) begin
        valid_q[s]     <= valid_q[s-1];
        select_q[s]    <= select_q[s-1];
        disparity_q[s] <= disparity_q[s-1];
        tag_q[s]       <= tag_q[s-1];
      end
    end
  end

  // ==========================================================================
  // Slice thresholds, edge 9
  // ==========================================================================

  // Bin b of slice k passes half the total when 2 * prefix > T - 2 * (slices below k)
  logic [3:0][SUM_WIDTH-1:0]        slice_total;
  logic [SUM_WIDTH-1:0]             total;
  logic [3:0][THRESHOLD_WIDTH-1:0]  threshold_next;
  logic [3:0][THRESHOLD_WIDTH-1:0]  threshold_q;
  logic [3:0][7:0][SUM_WIDTH-1:0]   prefix_q;
  logic [SUM_WIDTH-1:0]             total_q;

  for (genvar k = 0; k < 4; k++) begin : g_total
    assign slice_total[k] = prefix_sum[k][7];
  end

  assign total = slice_total[0] + slice_total[1] + slice_total[2] + slice_total[3];

  assign threshold_next[0] = THRESHOLD_WIDTH'(total);
  assign threshold_next[1] = THRESHOLD_WIDTH'(total) - (THRESHOLD_WIDTH'(slice_total[0]) << 1);
  assign threshold_next[2] = THRESHOLD_WIDTH'(total) - (THRESHOLD_WIDTH'(slice_total[0] + slice_total[1]) << 1);
  assign threshold_next[3] = THRESHOLD_WIDTH'(total) - (THRESHOLD_WIDTH'(total - slice_total[3]) << 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
      prefix_q    <= '0;
      total_q     <= '0;
    end else begin
      threshold_q <= threshold_next;
      prefix_q    <= prefix_sum;
      total_q     <= total;
    end
  end

  // ==========================================================================
  // Selected bin, edge 10
  // ==========================================================================

  logic [31:0] above_half;
  logic [4:0]  selected_next;
  logic        enough_next;
  logic [4:0]  selected_q;
  logic        enough_q;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    for (genvar i = 0; i < 8; i++) begin : g_bin
      assign above_half[8*k+i] = $signed({1'b0, prefix_q[k][i], 1'b0}) > $signed(threshold_q[k]);
    end
  end

  // The cumulative sum only grows, so the first bin above half is the median
  always_comb begin
    selected_next = '0;
    for (int b = 31; b >= 0; b--) begin
      if (above_half[b]) begin
        selected_next = 5'(b);
      end
    end
  end

  assign enough_next = (total_q != '0) && (16'(total_q) >= 16'(min_weight[select_q[2]]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_q <= '0;
      enough_q   <= 1'b0;
    end else begin
      selected_q <= selected_next;
      enough_q   <= enough_next;
    end
  end

  // ==========================================================================
  // Refined disparity, edge 11
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refined_valid     <= 1'b0;
      refined_kind      <= '0;
      refined_disparity <= '0;
      refined_tag       <= '0;
    end else begin
      refined_valid <= valid_q[3];
      refined_tag   <= tag_q[3];
      if (!enough_q) begin
        refined_kind      <= 2'd3;
        refined_disparity <= '0;
      end else if (disparity_q[3][8:4] == selected_q) begin
        refined_kind      <= 2'd0;
        refined_disparity <= disparity_q[3];
      end else begin
        refined_kind      <= 2'd1;
        refined_disparity <= {selected_q, 4'd8};
      end
    end
  end

endmodule
