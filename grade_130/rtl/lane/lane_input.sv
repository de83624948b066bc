// ============================================================================
// lane_input.sv : lane input, counters, binning and window control
// ============================================================================

module lane_input #(
  parameter  int KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH,
  localparam int HALF         = (KERNEL_WIDTH - 1) / 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Pixel input
  input  logic                     pix_valid,
  input  logic [8:0]               pix_disparity,
  input  logic [3:0]               pix_confidence,
  input  logic [7:0]               pix_guide,
  input  logic                     pix_line_start,
  input  logic                     pix_frame_start,

  // Configuration
  input  logic [8:0]               cfg_stripe_width,
  input  logic [4:0]               cfg_first_own,
  input  logic [8:0]               cfg_min_weight,
  input  logic [7:0]               cfg_band_threshold,
  input  logic [7:0]               cfg_band_ref0,
  input  logic [7:0]               cfg_band_ref1,
  input  logic [11:0]              cfg_class_thresholds,
  output logic [1:0][8:0]          min_weight,

  // Functional memory enables held low during BIST
  input  logic                     bist_hold,

  // Histogram memory pins
  output logic                     hist_mem_enable,
  output logic                     hist_write_enable,
  output logic                     hist_read_enable,
  output logic [8:0]               hist_addr,

  // Row store read
  output logic                     read_request,
  output logic [8:0]               read_addr,

  // Arriving pixel, edge 3
  output logic                     pixel_valid,
  output logic                     pixel_row_first,
  output logic                     pixel_row_early,
  output logic [2:0]               pixel_ring,
  output logic [4:0]               pixel_bin,
  output logic                     pixel_band,
  output logic [1:0]               pixel_class,

  // Fill state above, with the read data at edge 4
  input  logic [3:0]               above_distance,
  input  logic [8:0]               above_disparity,

  // Window mask, edge 5
  output logic [KERNEL_WIDTH-1:0]  window_mask,

  // Window center, edge 6
  output logic                     window_valid,
  output logic [8:0]               window_column,
  output logic [8:0]               window_disparity,
  output logic                     window_band,
  output logic [1:0]               window_class,
  output logic [2:0]               window_weight0,
  output logic [2:0]               window_weight1,
  output logic                     window_row_first,
  output logic                     window_own,
  output logic                     window_own_first,
  output logic [2:0]               window_ring,
  output logic [3:0]               window_above_distance,
  output logic [8:0]               window_above_disparity,
  output logic                     window_config_select
);

  typedef struct packed {
    logic [8:0] disparity;
    logic       band;
    logic [1:0] confidence_class;
    logic [2:0] weight0;
    logic [2:0] weight1;
    logic       row_first;
    logic       own;
    logic       own_first;
    logic [2:0] ring;
    logic       config_select;
    logic [3:0] above_distance;
    logic [8:0] above_disparity;
  } center_t;

  // ==========================================================================
  // Stripe geometry and configuration copies
  // ==========================================================================

  logic [8:0]       last_column_q;
  logic [4:0]       first_own_q;
  logic             select_q;
  logic [1:0][8:0]  min_weight_q;
  logic [1:0][7:0]  band_threshold_q;
  logic [1:0][7:0]  band_ref0_q;
  logic [1:0][7:0]  band_ref1_q;
  logic [1:0][11:0] class_thresholds_q;

  // Loaded in reset too, so that the word in the first cycle after the
  // retimed reset ends already finds the stripe's geometry
  always_ff @(posedge clk) begin
    last_column_q <= cfg_stripe_width - 9'd1;
    first_own_q   <= cfg_first_own;
  end

  // The next copy is loaded at the lane's own frame start and used from it on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q           <= 1'b0;
      min_weight_q       <= '0;
      band_threshold_q   <= '0;
      band_ref0_q        <= '0;
      band_ref1_q        <= '0;
      class_thresholds_q <= '0;
    end else if (pix_valid && pix_frame_start) begin
      select_q                      <= !select_q;
      min_weight_q[!select_q]       <= cfg_min_weight;
      band_threshold_q[!select_q]   <= cfg_band_threshold;
      band_ref0_q[!select_q]        <= cfg_band_ref0;
      band_ref1_q[!select_q]        <= cfg_band_ref1;
      class_thresholds_q[!select_q] <= cfg_class_thresholds;
    end
  end

  assign min_weight = min_weight_q;

  // ==========================================================================
  // Column and row counters
  // ==========================================================================

  logic [8:0] column_q;
  logic [2:0] row_q;
  logic [2:0] ring_q;
  logic [1:0] line_q;

  logic [8:0] column_step;
  logic [8:0] column_restart;

  // Line starts also reset the column, so a line cut short cannot offset the next
  assign read_request = pix_valid;
  assign read_addr    = pix_line_start ? 9'd0 : column_q;

  // Both successors come from registers, so pix_line_start only selects
  assign column_step    = (column_q == last_column_q) ? 9'd0 : column_q + 9'd1;
  assign column_restart = (last_column_q == 9'd0) ? 9'd0 : 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      row_q    <= '0;
      ring_q   <= '0;
      line_q   <= '0;
    end else if (pix_valid) begin
      column_q <= pix_line_start ? column_restart : column_step;
      if (pix_frame_start) begin
        row_q  <= '0;
        ring_q <= '0;
      end else if (pix_line_start) begin
        row_q  <= (row_q == 3'd5) ? 3'd5 : row_q + 3'd1;
        ring_q <= (ring_q == 3'd4) ? 3'd0 : ring_q + 3'd1;
      end
      if (pix_line_start) begin
        line_q <= line_q + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Lane input register, edge 2
  // ==========================================================================

  logic       input_valid_q;
  logic [8:0] input_column_q;
  logic [8:0] input_disparity_q;
  logic [3:0] input_confidence_q;
  logic [7:0] input_guide_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid_q      <= 1'b0;
      input_column_q     <= '0;
      input_disparity_q  <= '0;
      input_confidence_q <= '0;
      input_guide_q      <= '0;
    end else begin
      input_valid_q <= pix_valid;
      if (pix_valid) begin
        input_column_q     <= read_addr;
        input_disparity_q  <= pix_disparity;
        input_confidence_q <= pix_confidence;
        input_guide_q      <= pix_guide;
      end
    end
  end

  // ==========================================================================
  // Histogram memory pins
  // ==========================================================================

  logic       arrive_valid_q;
  logic [8:0] arrive_column_q;
  logic       write_pending_q;
  logic [8:0] write_pending_column_q;
  logic       hist_write_request;
  logic [8:0] hist_write_column;

  // Reads win, and a write that meets one goes out on the next edge, which
  // is always free because pixels are at least two cycles apart
  assign hist_write_request = arrive_valid_q || write_pending_q;
  assign hist_write_column  = write_pending_q ? write_pending_column_q : arrive_column_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_mem_enable        <= 1'b0;
      hist_write_enable      <= 1'b0;
      hist_read_enable       <= 1'b0;
      hist_addr              <= '0;
      write_pending_q        <= 1'b0;
      write_pending_column_q <= '0;
    end else begin
      hist_mem_enable   <= (read_request || hist_write_request) && !bist_hold;
      hist_read_enable  <= read_request && !bist_hold;
      hist_write_enable <= !read_request && hist_write_request && !bist_hold;
      if (read_request) begin
        hist_addr <= read_addr;
      end else if (hist_write_request) begin
        hist_addr <= hist_write_column;
      end
      write_pending_q <= arrive_valid_q && read_request;
      if (arrive_valid_q) begin
        write_pending_column_q <= arrive_column_q;
      end
    end
  end

  // ==========================================================================
  // Binning, band, class and band weights, edge 3
  // ==========================================================================

  function automatic logic [2:0] band_weight(input logic [7:0] guide, input logic [7:0] reference);
    logic [7:0] distance;

    distance = (guide >= reference) ? guide - reference : reference - guide;
    return (distance[7:5] >= 3'd4) ? 3'd0 : 3'd4 - distance[7:5];
  endfunction

  logic [7:0]  band_threshold;
  logic [7:0]  band_ref0;
  logic [7:0]  band_ref1;
  logic [11:0] class_thresholds;
  logic [9:0]  own_offset;

  assign band_threshold   = band_threshold_q[select_q];
  assign band_ref0        = band_ref0_q[select_q];
  assign band_ref1        = band_ref1_q[select_q];
  assign class_thresholds = class_thresholds_q[select_q];
  assign own_offset       = {1'b0, input_column_q} - {5'd0, first_own_q};

  logic [8:0] pixel_column;
  logic [1:0] pixel_line;
  logic [8:0] pixel_disparity;
  logic [2:0] pixel_weight0;
  logic [2:0] pixel_weight1;
  logic       pixel_own;
  logic       pixel_own_first;
  logic       pixel_config_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid         <= 1'b0;
      pixel_row_first     <= 1'b0;
      pixel_row_early     <= 1'b0;
      pixel_ring          <= '0;
      pixel_bin           <= '0;
      pixel_band          <= 1'b0;
      pixel_class         <= '0;
      pixel_column        <= '0;
      pixel_line          <= '0;
      pixel_disparity     <= '0;
      pixel_weight0       <= '0;
      pixel_weight1       <= '0;
      pixel_own           <= 1'b0;
      pixel_own_first     <= 1'b0;
      pixel_config_select <= 1'b0;
    end else begin
      pixel_valid <= input_valid_q;
      if (input_valid_q) begin
        pixel_row_first     <= row_q == 3'd0;
        pixel_row_early     <= row_q != 3'd5;
        pixel_ring          <= ring_q;
        pixel_bin           <= input_disparity_q[8:4];
        pixel_band          <= input_guide_q >= band_threshold;
        pixel_class         <= 2'(input_confidence_q >= class_thresholds[3:0])
                             + 2'(input_confidence_q >= class_thresholds[7:4])
                             + 2'(input_confidence_q >= class_thresholds[11:8]);
        pixel_column        <= input_column_q;
        pixel_line          <= line_q;
        pixel_disparity     <= input_disparity_q;
        pixel_weight0       <= band_weight(input_guide_q, band_ref0);
        pixel_weight1       <= band_weight(input_guide_q, band_ref1);
        pixel_own           <= !own_offset[9] && (own_offset < 10'(dru_pkg::OWN_COLUMNS));
        pixel_own_first     <= own_offset == 10'd0;
        pixel_config_select <= select_q;
      end
    end
  end

  // ==========================================================================
  // Arriving column, edge 4
  // ==========================================================================

  logic [1:0] arrive_line_q;
  center_t    arrive_center_q;
  center_t    pixel_center;

  always_comb begin
    pixel_center                  = '0;
    pixel_center.disparity        = pixel_disparity;
    pixel_center.band             = pixel_band;
    pixel_center.confidence_class = pixel_class;
    pixel_center.weight0          = pixel_weight0;
    pixel_center.weight1          = pixel_weight1;
    pixel_center.row_first        = pixel_row_first;
    pixel_center.own              = pixel_own;
    pixel_center.own_first        = pixel_own_first;
    pixel_center.ring             = pixel_ring;
    pixel_center.config_select    = pixel_config_select;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid_q  <= 1'b0;
      arrive_column_q <= '0;
      arrive_line_q   <= '0;
      arrive_center_q <= '0;
    end else begin
      arrive_valid_q <= pixel_valid;
      if (pixel_valid) begin
        arrive_column_q <= pixel_column;
        arrive_line_q   <= pixel_line;
        arrive_center_q <= pixel_center;
      end
    end
  end

  // ==========================================================================
  // Column tags and window issue, edge 5
  // ==========================================================================

  logic [KERNEL_WIDTH-1:0]       tag_valid_q;
  logic [KERNEL_WIDTH-1:0][8:0]  tag_column_q;
  logic [KERNEL_WIDTH-1:0][1:0]  tag_line_q;
  logic [KERNEL_WIDTH-1:0]       tag_valid_next;
  logic [KERNEL_WIDTH-1:0][8:0]  tag_column_next;
  logic [KERNEL_WIDTH-1:0][1:0]  tag_line_next;
  center_t                       center_q [HALF+1];
  center_t                       center_arriving;

  logic [$clog2(HALF+1)-1:0] burst_count_q;
  logic [8:0]                burst_column_q;
  logic [1:0]                burst_line_q;

  logic                    normal_window;
  logic                    burst_window;
  logic                    issue_valid;
  logic [8:0]              issue_column;
  logic [1:0]              issue_line;
  logic                    last_arrives;
  logic [KERNEL_WIDTH-1:0] mask_next;
  logic [HALF:0]           center_next;

  assign normal_window = arrive_valid_q && (arrive_column_q >= 9'(HALF));
  assign burst_window  = burst_count_q != '0;
  assign issue_valid   = normal_window || burst_window;
  assign issue_column  = normal_window ? arrive_column_q - 9'(HALF) : burst_column_q;
  assign issue_line    = normal_window ? arrive_line_q : burst_line_q;
  assign last_arrives  = arrive_valid_q && (arrive_column_q == last_column_q);

  // Tags as they stand after the edge that loads the mask
  always_comb begin
    tag_valid_next  = tag_valid_q;
    tag_column_next = tag_column_q;
    tag_line_next   = tag_line_q;
    if (arrive_valid_q) begin
      tag_valid_next  = {tag_valid_q[KERNEL_WIDTH-2:0], 1'b1};
      tag_column_next = {tag_column_q[KERNEL_WIDTH-2:0], arrive_column_q};
      tag_line_next   = {tag_line_q[KERNEL_WIDTH-2:0], arrive_line_q};
    end
  end

  always_comb begin
    center_arriving                 = arrive_center_q;
    center_arriving.above_distance  = above_distance;
    center_arriving.above_disparity = above_disparity;
  end

  // A column is summed when it belongs to the window's line and lies within
  // HALF columns of its center, which masks both stripe edges
  always_comb begin
    for (int j = 0; j < KERNEL_WIDTH; j++) begin
      logic same_line;
      logic low_ok;
      logic high_ok;

      same_line    = tag_valid_next[j] && (tag_line_next[j] == issue_line);
      low_ok       = ({1'b0, tag_column_next[j]} + 10'(HALF)) >= {1'b0, issue_column};
      high_ok      = {1'b0, tag_column_next[j]} <= ({1'b0, issue_column} + 10'(HALF));
      mask_next[j] = issue_valid && same_line && low_ok && high_ok;
      if (j <= HALF) begin
        center_next[j] = issue_valid && same_line && (tag_column_next[j] == issue_column);
      end
    end
  end

  logic          issued_valid_q;
  logic [8:0]    issued_column_q;
  logic [HALF:0] center_select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q  <= '0;
      tag_column_q <= '0;
      tag_line_q   <= '0;
      for (int j = 0; j <= HALF; j++) begin
        center_q[j] <= '0;
      end
      burst_count_q   <= '0;
      burst_column_q  <= '0;
      burst_line_q    <= '0;
      window_mask     <= '0;
      center_select_q <= '0;
      issued_valid_q  <= 1'b0;
      issued_column_q <= '0;
    end else begin
      tag_valid_q  <= tag_valid_next;
      tag_column_q <= tag_column_next;
      tag_line_q   <= tag_line_next;

      if (arrive_valid_q) begin
        center_q[0] <= center_arriving;
        for (int j = 1; j <= HALF; j++) begin
          center_q[j] <= center_q[j-1];
        end
      end

      // The last column of a line releases the remaining HALF windows
      if (last_arrives) begin
        burst_count_q  <= ($clog2(HALF+1))'(HALF);
        burst_column_q <= arrive_column_q - 9'(HALF) + 9'd1;
        burst_line_q   <= arrive_line_q;
      end else if (burst_window && !normal_window) begin
        burst_count_q  <= burst_count_q - 1'b1;
        burst_column_q <= burst_column_q + 9'd1;
      end

      window_mask     <= mask_next;
      center_select_q <= center_next;
      issued_valid_q  <= issue_valid;
      issued_column_q <= issue_column;
    end
  end

  // ==========================================================================
  // Window center, edge 6
  // ==========================================================================

  center_t center_pick;
  center_t window_center_q;

  always_comb begin
    center_pick = '0;
    for (int j = 0; j <= HALF; j++) begin
      center_pick = center_pick | (center_q[j] & {$bits(center_t){center_select_q[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid    <= 1'b0;
      window_column   <= '0;
      window_center_q <= '0;
    end else begin
      window_valid    <= issued_valid_q;
      window_column   <= issued_column_q;
      window_center_q <= center_pick;
    end
  end

  assign window_disparity       = window_center_q.disparity;
  assign window_band            = window_center_q.band;
  assign window_class           = window_center_q.confidence_class;
  assign window_weight0         = window_center_q.weight0;
  assign window_weight1         = window_center_q.weight1;
  assign window_row_first       = window_center_q.row_first;
  assign window_own             = window_center_q.own;
  assign window_own_first       = window_center_q.own_first;
  assign window_ring            = window_center_q.ring;
  assign window_config_select   = window_center_q.config_select;
  assign window_above_distance  = window_center_q.above_distance;
  assign window_above_disparity = window_center_q.above_disparity;

endmodule
