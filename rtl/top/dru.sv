// ============================================================================
// dru.sv : disparity refinement unit top level
// ============================================================================

module dru (
  // Clock, reset and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  // Stripe 0
  input  logic        in0_valid,
  input  logic [8:0]  in0_disparity,
  input  logic [3:0]  in0_confidence,
  input  logic [7:0]  in0_guide,
  input  logic        in0_line_start,
  input  logic        in0_frame_start,
  input  logic        in0_packet,
  output logic        out0_valid,
  output logic [14:0] out0_data,
  output logic        out0_packet,

  // Stripe 1
  input  logic        in1_valid,
  input  logic [8:0]  in1_disparity,
  input  logic [3:0]  in1_confidence,
  input  logic [7:0]  in1_guide,
  input  logic        in1_line_start,
  input  logic        in1_frame_start,
  input  logic        in1_packet,
  output logic        out1_valid,
  output logic [14:0] out1_data,
  output logic        out1_packet,

  // Stripe 2
  input  logic        in2_valid,
  input  logic [8:0]  in2_disparity,
  input  logic [3:0]  in2_confidence,
  input  logic [7:0]  in2_guide,
  input  logic        in2_line_start,
  input  logic        in2_frame_start,
  input  logic        in2_packet,
  output logic        out2_valid,
  output logic [14:0] out2_data,
  output logic        out2_packet,

  // Stripe 3
  input  logic        in3_valid,
  input  logic [8:0]  in3_disparity,
  input  logic [3:0]  in3_confidence,
  input  logic [7:0]  in3_guide,
  input  logic        in3_line_start,
  input  logic        in3_frame_start,
  input  logic        in3_packet,
  output logic        out3_valid,
  output logic [14:0] out3_data,
  output logic        out3_packet
);

  // ==========================================================================
  // Stripe geometry
  // ==========================================================================

  // The kernel width of the unit and of its lanes: the package's one setting
  localparam int         KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH;
  localparam int         HALF_KERNEL  = (KERNEL_WIDTH - 1) / 2;
  localparam logic [8:0] WIDTH_EDGE0 = 9'(480 + HALF_KERNEL);
  localparam logic [8:0] WIDTH_INNER = 9'(495 + 2 * HALF_KERNEL);
  localparam logic [8:0] WIDTH_EDGE3 = 9'(495 + HALF_KERNEL);
  localparam logic [4:0] FIRST_EDGE0 = 5'd0;
  localparam logic [4:0] FIRST_INNER = 5'(15 + HALF_KERNEL);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ==========================================================================
  // Stripe pins
  // ==========================================================================

  logic [3:0]       in_valid;
  logic [3:0][8:0]  in_disparity;
  logic [3:0][3:0]  in_confidence;
  logic [3:0][7:0]  in_guide;
  logic [3:0]       in_line_start;
  logic [3:0]       in_frame_start;
  logic [3:0]       in_packet;

  assign in_valid       = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign in_disparity   = {in3_disparity, in2_disparity, in1_disparity, in0_disparity};
  assign in_confidence  = {in3_confidence, in2_confidence, in1_confidence, in0_confidence};
  assign in_guide       = {in3_guide, in2_guide, in1_guide, in0_guide};
  assign in_line_start  = {in3_line_start, in2_line_start, in1_line_start, in0_line_start};
  assign in_frame_start = {in3_frame_start, in2_frame_start, in1_frame_start, in0_frame_start};
  assign in_packet      = {in3_packet, in2_packet, in1_packet, in0_packet};

  logic [3:0]       out_valid;
  logic [3:0][14:0] out_data;
  logic [3:0]       out_packet;

  assign out0_valid  = out_valid[0];
  assign out0_data   = out_data[0];
  assign out0_packet = out_packet[0];
  assign out1_valid  = out_valid[1];
  assign out1_data   = out_data[1];
  assign out1_packet = out_packet[1];
  assign out2_valid  = out_valid[2];
  assign out2_data   = out_data[2];
  assign out2_packet = out_packet[2];
  assign out3_valid  = out_valid[3];
  assign out3_data   = out_data[3];
  assign out3_packet = out_packet[3];

  // ==========================================================================
  // Input
  // ==========================================================================

  logic [3:0]       pix_valid;
  logic [3:0][8:0]  pix_disparity;
  logic [3:0][3:0]  pix_confidence;
  logic [3:0][7:0]  pix_guide;
  logic [3:0]       pix_line_start;
  logic [3:0]       pix_frame_start;

  logic             frame_boundary;
  logic             frame_cut;
  logic             pixel_present;
  logic             packet_valid;
  logic             packet_header;
  logic [20:0]      packet_payload;
  logic             pixel_valid0;

  logic             bist_start;
  logic             bist_busy;

  stripe_input u_stripe_input (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .in_valid        (in_valid),
    .in_disparity    (in_disparity),
    .in_confidence   (in_confidence),
    .in_guide        (in_guide),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .in_packet       (in_packet),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .pix_valid       (pix_valid),
    .pix_disparity   (pix_disparity),
    .pix_confidence  (pix_confidence),
    .pix_guide       (pix_guide),
    .pix_line_start  (pix_line_start),
    .pix_frame_start (pix_frame_start),
    .frame_boundary  (frame_boundary),
    .frame_cut       (frame_cut),
    .pixel_present   (pixel_present),
    .packet_valid    (packet_valid),
    .packet_header   (packet_header),
    .packet_payload  (packet_payload),
    .pixel_valid0    (pixel_valid0)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        readback;
  logic [8:0]  min_weight;
  logic [7:0]  band_threshold;
  logic [7:0]  band_ref0;
  logic [7:0]  band_ref1;
  logic [11:0] class_thresholds;
  logic [8:0]  cfg_min_weight;
  logic [7:0]  cfg_band_threshold;
  logic [7:0]  cfg_band_ref0;
  logic [7:0]  cfg_band_ref1;
  logic [11:0] cfg_class_thresholds;

  config_decoder u_config_decoder (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .packet_valid         (packet_valid),
    .packet_header        (packet_header),
    .packet_payload       (packet_payload),
    .pixel_valid0         (pixel_valid0),
    .frame_boundary       (frame_boundary),
    .bist_busy            (bist_busy),
    .bist_start           (bist_start),
    .readback             (readback),
    .min_weight           (min_weight),
    .band_threshold       (band_threshold),
    .band_ref0            (band_ref0),
    .band_ref1            (band_ref1),
    .class_thresholds     (class_thresholds),
    .cfg_min_weight       (cfg_min_weight),
    .cfg_band_threshold   (cfg_band_threshold),
    .cfg_band_ref0        (cfg_band_ref0),
    .cfg_band_ref1        (cfg_band_ref1),
    .cfg_class_thresholds (cfg_class_thresholds)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic            bist_enable;
  logic            bist_hold;
  logic            bist_mem_enable;
  logic            bist_write;
  logic            bist_read;
  logic [8:0]      bist_addr;
  logic            bist_data;
  logic            bist_clear;
  logic [3:0][4:0] lane_fail;
  logic            bist_request;
  logic [19:0]     bist_fail;
  logic            bist_dropped;

  bist_controller u_bist_controller (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .bist_start      (bist_start),
    .pixel_present   (pixel_present),
    .bist_busy       (bist_busy),
    .bist_enable     (bist_enable),
    .bist_hold       (bist_hold),
    .bist_mem_enable (bist_mem_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .lane_fail       (lane_fail),
    .result_request  (bist_request),
    .result_fail     (bist_fail),
    .result_dropped  (bist_dropped)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]       res_valid;
  logic [3:0][14:0] res_data;

  dru_lane u_lane0 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .pix_valid            (pix_valid[0]),
    .pix_disparity        (pix_disparity[0]),
    .pix_confidence       (pix_confidence[0]),
    .pix_guide            (pix_guide[0]),
    .pix_line_start       (pix_line_start[0]),
    .pix_frame_start      (pix_frame_start[0]),
    .res_valid            (res_valid[0]),
    .res_data             (res_data[0]),
    .cfg_stripe_width     (WIDTH_EDGE0),
    .cfg_first_own        (FIRST_EDGE0),
    .cfg_min_weight       (cfg_min_weight),
    .cfg_band_threshold   (cfg_band_threshold),
    .cfg_band_ref0        (cfg_band_ref0),
    .cfg_band_ref1        (cfg_band_ref1),
    .cfg_class_thresholds (cfg_class_thresholds),
    .bist_enable          (bist_enable),
    .bist_hold            (bist_hold),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .bist_fail            (lane_fail[0])
  );

  dru_lane u_lane1 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .pix_valid            (pix_valid[1]),
    .pix_disparity        (pix_disparity[1]),
    .pix_confidence       (pix_confidence[1]),
    .pix_guide            (pix_guide[1]),
    .pix_line_start       (pix_line_start[1]),
    .pix_frame_start      (pix_frame_start[1]),
    .res_valid            (res_valid[1]),
    .res_data             (res_data[1]),
    .cfg_stripe_width     (WIDTH_INNER),
    .cfg_first_own        (FIRST_INNER),
    .cfg_min_weight       (cfg_min_weight),
    .cfg_band_threshold   (cfg_band_threshold),
    .cfg_band_ref0        (cfg_band_ref0),
    .cfg_band_ref1        (cfg_band_ref1),
    .cfg_class_thresholds (cfg_class_thresholds),
    .bist_enable          (bist_enable),
    .bist_hold            (bist_hold),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .bist_fail            (lane_fail[1])
  );

  dru_lane u_lane2 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .pix_valid            (pix_valid[2]),
    .pix_disparity        (pix_disparity[2]),
    .pix_confidence       (pix_confidence[2]),
    .pix_guide            (pix_guide[2]),
    .pix_line_start       (pix_line_start[2]),
    .pix_frame_start      (pix_frame_start[2]),
    .res_valid            (res_valid[2]),
    .res_data             (res_data[2]),
    .cfg_stripe_width     (WIDTH_INNER),
    .cfg_first_own        (FIRST_INNER),
    .cfg_min_weight       (cfg_min_weight),
    .cfg_band_threshold   (cfg_band_threshold),
    .cfg_band_ref0        (cfg_band_ref0),
    .cfg_band_ref1        (cfg_band_ref1),
    .cfg_class_thresholds (cfg_class_thresholds),
    .bist_enable          (bist_enable),
    .bist_hold            (bist_hold),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .bist_fail            (lane_fail[2])
  );

  dru_lane u_lane3 (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16]),
    .pix_valid            (pix_valid[3]),
    .pix_disparity        (pix_disparity[3]),
    .pix_confidence       (pix_confidence[3]),
    .pix_guide            (pix_guide[3]),
    .pix_line_start       (pix_line_start[3]),
    .pix_frame_start      (pix_frame_start[3]),
    .res_valid            (res_valid[3]),
    .res_data             (res_data[3]),
    .cfg_stripe_width     (WIDTH_EDGE3),
    .cfg_first_own        (FIRST_INNER),
    .cfg_min_weight       (cfg_min_weight),
    .cfg_band_threshold   (cfg_band_threshold),
    .cfg_band_ref0        (cfg_band_ref0),
    .cfg_band_ref1        (cfg_band_ref1),
    .cfg_class_thresholds (cfg_class_thresholds),
    .bist_enable          (bist_enable),
    .bist_hold            (bist_hold),
    .bist_mem_enable      (bist_mem_enable),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_clear           (bist_clear),
    .bist_fail            (lane_fail[3])
  );

  // ==========================================================================
  // Realignment and frame counts
  // ==========================================================================

  logic [3:0]       word_valid;
  logic [3:0][14:0] word_data;
  logic             frame_request;
  logic [11:0]      frame_number;
  logic [20:0]      invalid_count;
  logic [20:0]      filled_count;

  lane_realign u_lane_realign (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .bist_busy  (bist_busy),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  frame_counters u_frame_counters (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .frame_cut     (frame_cut),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_packet    (out_packet),
    .frame_request (frame_request),
    .frame_number  (frame_number),
    .invalid_count (invalid_count),
    .filled_count  (filled_count)
  );

  // ==========================================================================
  // Status packets and output
  // ==========================================================================

  logic        status_valid;
  logic [14:0] status_data;

  status_packer u_status_packer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .frame_request    (frame_request),
    .frame_number     (frame_number),
    .invalid_count    (invalid_count),
    .filled_count     (filled_count),
    .bist_request     (bist_request),
    .bist_fail        (bist_fail),
    .bist_dropped     (bist_dropped),
    .config_request   (readback),
    .min_weight       (min_weight),
    .band_threshold   (band_threshold),
    .band_ref0        (band_ref0),
    .band_ref1        (band_ref1),
    .class_thresholds (class_thresholds),
    .out0_free        (~word_valid[0]),
    .status_valid     (status_valid),
    .status_data      (status_data)
  );

  stripe_output u_stripe_output (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .status_valid (status_valid),
    .status_data  (status_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_packet   (out_packet)
  );

  // Top chains are stitched by the flow
  assign scan_out[3:0] = '0;

endmodule
