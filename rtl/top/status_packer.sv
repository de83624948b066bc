// ============================================================================
// status_packer.sv : FRAME, BIST and CONFIG packets on output stripe 0
// ============================================================================

module status_packer (
  input  logic        clk,
  input  logic        rst_n,

  // FRAME request
  input  logic        frame_request,
  input  logic [11:0] frame_number,
  input  logic [20:0] invalid_count,
  input  logic [20:0] filled_count,

  // BIST request
  input  logic        bist_request,
  input  logic [19:0] bist_fail,
  input  logic        bist_dropped,

  // CONFIG request
  input  logic        config_request,
  input  logic [8:0]  min_weight,
  input  logic [7:0]  band_threshold,
  input  logic [7:0]  band_ref0,
  input  logic [7:0]  band_ref1,
  input  logic [11:0] class_thresholds,

  // Output stripe 0
  input  logic        out0_free,
  output logic        status_valid,
  output logic [14:0] status_data
);

  localparam logic [2:0] TYPE_FRAME  = 3'd1;
  localparam logic [2:0] TYPE_BIST   = 3'd2;
  localparam logic [2:0] TYPE_CONFIG = 3'd3;

  // ==========================================================================
  // Queued packets
  // ==========================================================================

  // A request of a type still queued replaces its contents
  logic        frame_queued_q;
  logic [11:0] frame_number_q;
  logic [20:0] invalid_count_q;
  logic [20:0] filled_count_q;

  logic        bist_queued_q;
  logic [19:0] bist_fail_q;
  logic        bist_dropped_q;

  logic        config_queued_q;
  logic [8:0]  min_weight_q;
  logic [7:0]  band_threshold_q;
  logic [7:0]  band_ref0_q;
  logic [7:0]  band_ref1_q;
  logic [11:0] class_thresholds_q;

  always_ff @(posedge clk) begin
    if (frame_request) begin
      frame_number_q  <= frame_number;
      invalid_count_q <= invalid_count;
      filled_count_q  <= filled_count;
    end

    if (bist_request) begin
      bist_fail_q    <= bist_fail;
      bist_dropped_q <= bist_dropped;
    end

    if (config_request) begin
      min_weight_q       <= min_weight;
      band_threshold_q   <= band_threshold;
      band_ref0_q        <= band_ref0;
      band_ref1_q        <= band_ref1;
      class_thresholds_q <= class_thresholds;
    end
  end

  // ==========================================================================
  // Packet selection
  // ==========================================================================

  logic [2:0]       words_left_q;
  logic [4:0][14:0] word_q;
  logic             load;
  logic             take_bist;
  logic             take_frame;
  logic             take_config;

  assign load        = words_left_q == 3'd0;
  assign take_bist   = load & bist_queued_q;
  assign take_frame  = load & ~bist_queued_q & frame_queued_q;
  assign take_config = load & ~bist_queued_q & ~frame_queued_q & config_queued_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_queued_q  <= 1'b0;
      bist_queued_q   <= 1'b0;
      config_queued_q <= 1'b0;
    end else begin
      frame_queued_q  <= frame_request | (frame_queued_q & ~take_frame);
      bist_queued_q   <= bist_request | (bist_queued_q & ~take_bist);
      config_queued_q <= config_request | (config_queued_q & ~take_config);
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  logic [4:0][14:0] bist_words;
  logic [4:0][14:0] frame_words;
  logic [4:0][14:0] config_words;

  assign bist_words[0] = {TYPE_BIST, 10'd0, |bist_fail_q, bist_dropped_q};
  assign bist_words[1] = bist_fail_q[14:0];
  assign bist_words[2] = {10'd0, bist_fail_q[19:15]};
  assign bist_words[3] = '0;
  assign bist_words[4] = '0;

  assign frame_words[0] = {TYPE_FRAME, frame_number_q};
  assign frame_words[1] = invalid_count_q[14:0];
  assign frame_words[2] = {9'd0, invalid_count_q[20:15]};
  assign frame_words[3] = filled_count_q[14:0];
  assign frame_words[4] = {9'd0, filled_count_q[20:15]};

  assign config_words[0] = {TYPE_CONFIG, 3'd0, min_weight_q};
  assign config_words[1] = {7'd0, band_threshold_q};
  assign config_words[2] = {7'd0, band_ref0_q};
  assign config_words[3] = {7'd0, band_ref1_q};
  assign config_words[4] = {3'd0, class_thresholds_q};

  assign status_valid = words_left_q != 3'd0;
  assign status_data  = word_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left_q <= '0;
      word_q       <= '0;
    end else if (take_bist) begin
      words_left_q <= 3'd3;
      word_q       <= bist_words;
    end else if (take_frame) begin
      words_left_q <= 3'd5;
      word_q       <= frame_words;
    end else if (take_config) begin
      words_left_q <= 3'd5;
      word_q       <= config_words;
    end else if (status_valid && out0_free) begin
      words_left_q <= words_left_q - 3'd1;
      word_q       <= {15'd0, word_q[4:1]};
    end
  end

endmodule
