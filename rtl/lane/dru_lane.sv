// ============================================================================
// dru_lane.sv : one lane partition of the disparity refinement unit
// ============================================================================

module dru_lane #(
  parameter int KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH
) (
  // Clock, reset and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Pixel input
  input  logic        pix_valid,
  input  logic [8:0]  pix_disparity,
  input  logic [3:0]  pix_confidence,
  input  logic [7:0]  pix_guide,
  input  logic        pix_line_start,
  input  logic        pix_frame_start,

  // Result output
  output logic        res_valid,
  output logic [14:0] res_data,

  // Configuration
  input  logic [8:0]  cfg_stripe_width,
  input  logic [4:0]  cfg_first_own,
  input  logic [8:0]  cfg_min_weight,
  input  logic [7:0]  cfg_band_threshold,
  input  logic [7:0]  cfg_band_ref0,
  input  logic [7:0]  cfg_band_ref1,
  input  logic [11:0] cfg_class_thresholds,

  // Memory BIST
  input  logic        bist_enable,
  input  logic        bist_hold,
  input  logic        bist_mem_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail
);

  localparam int SUM_WIDTH = $clog2(60 * KERNEL_WIDTH + 1);
  localparam int TAG_WIDTH = 36;

  // ==========================================================================
  // Reset and BIST port register
  // ==========================================================================

  logic rst_lane_n;

  reset_retime u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_retimed_n (rst_lane_n)
  );

  logic       bist_enable_q;
  logic       bist_hold_q;
  logic       bist_mem_enable_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_clear_q;

  always_ff @(posedge clk or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      bist_enable_q     <= 1'b0;
      bist_hold_q       <= 1'b0;
      bist_mem_enable_q <= 1'b0;
      bist_write_q      <= 1'b0;
      bist_read_q       <= 1'b0;
      bist_addr_q       <= '0;
      bist_data_q       <= 1'b0;
      bist_clear_q      <= 1'b0;
    end else begin
      bist_enable_q     <= bist_enable;
      bist_hold_q       <= bist_hold;
      bist_mem_enable_q <= bist_mem_enable;
      bist_write_q      <= bist_write;
      bist_read_q       <= bist_read;
      bist_addr_q       <= bist_addr;
      bist_data_q       <= bist_data;
      bist_clear_q      <= bist_clear;
    end
  end

  // ==========================================================================
  // Lane input
  // ==========================================================================

  logic [1:0][8:0]         min_weight;
  logic                    hist_mem_enable;
  logic                    hist_write_enable;
  logic                    hist_read_enable;
  logic [8:0]              hist_addr;
  logic                    read_request;
  logic [8:0]              read_addr;
  logic                    pixel_valid;
  logic                    pixel_row_first;
  logic                    pixel_row_early;
  logic [2:0]              pixel_ring;
  logic [4:0]              pixel_bin;
  logic                    pixel_band;
  logic [1:0]              pixel_class;
  logic [3:0]              above_distance;
  logic [8:0]              above_disparity;
  logic [KERNEL_WIDTH-1:0] window_mask;
  logic                    window_valid;
  logic [8:0]              window_column;
  logic [8:0]              window_disparity;
  logic                    window_band;
  logic [1:0]              window_class;
  logic [2:0]              window_weight0;
  logic [2:0]              window_weight1;
  logic                    window_row_first;
  logic                    window_own;
  logic                    window_own_first;
  logic [2:0]              window_ring;
  logic [3:0]              window_above_distance;
  logic [8:0]              window_above_disparity;
  logic                    window_config_select;

  lane_input #(
    .KERNEL_WIDTH (KERNEL_WIDTH)
  ) u_input (
    .clk                    (clk),
    .rst_n                  (rst_lane_n),
    .pix_valid              (pix_valid),
    .pix_disparity          (pix_disparity),
    .pix_confidence         (pix_confidence),
    .pix_guide              (pix_guide),
    .pix_line_start         (pix_line_start),
    .pix_frame_start        (pix_frame_start),
    .cfg_stripe_width       (cfg_stripe_width),
    .cfg_first_own          (cfg_first_own),
    .cfg_min_weight         (cfg_min_weight),
    .cfg_band_threshold     (cfg_band_threshold),
    .cfg_band_ref0          (cfg_band_ref0),
    .cfg_band_ref1          (cfg_band_ref1),
    .cfg_class_thresholds   (cfg_class_thresholds),
    .min_weight             (min_weight),
    .bist_hold              (bist_hold_q),
    .hist_mem_enable        (hist_mem_enable),
    .hist_write_enable      (hist_write_enable),
    .hist_read_enable       (hist_read_enable),
    .hist_addr              (hist_addr),
    .read_request           (read_request),
    .read_addr              (read_addr),
    .pixel_valid            (pixel_valid),
    .pixel_row_first        (pixel_row_first),
    .pixel_row_early        (pixel_row_early),
    .pixel_ring             (pixel_ring),
    .pixel_bin              (pixel_bin),
    .pixel_band             (pixel_band),
    .pixel_class            (pixel_class),
    .above_distance         (above_distance),
    .above_disparity        (above_disparity),
    .window_mask            (window_mask),
    .window_valid           (window_valid),
    .window_column          (window_column),
    .window_disparity       (window_disparity),
    .window_band            (window_band),
    .window_class           (window_class),
    .window_weight0         (window_weight0),
    .window_weight1         (window_weight1),
    .window_row_first       (window_row_first),
    .window_own             (window_own),
    .window_own_first       (window_own_first),
    .window_ring            (window_ring),
    .window_above_distance  (window_above_distance),
    .window_above_disparity (window_above_disparity),
    .window_config_select   (window_config_select)
  );

  // ==========================================================================
  // Row store
  // ==========================================================================

  logic        row_mem_enable;
  logic        row_write_enable;
  logic        row_read_enable;
  logic [8:0]  row_addr;
  logic [63:0] row_write_data;
  logic [63:0] row_bit_mask;
  logic [63:0] row_mem_read_data;
  logic [63:0] row_read_data;
  logic        depart_valid;
  logic [4:0]  depart_bin;
  logic        depart_band;
  logic [1:0]  depart_class;
  logic        push;
  logic [8:0]  push_column;
  logic [2:0]  push_ring;
  logic [7:0]  push_entry;
  logic [3:0]  push_distance;
  logic [8:0]  push_disparity;

  row_store #(
    .KERNEL_WIDTH (KERNEL_WIDTH)
  ) u_rows (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .bist_hold       (bist_hold_q),
    .read_request    (read_request),
    .read_addr       (read_addr),
    .pixel_valid     (pixel_valid),
    .pixel_row_first (pixel_row_first),
    .pixel_row_early (pixel_row_early),
    .pixel_ring      (pixel_ring),
    .mem_enable      (row_mem_enable),
    .write_enable    (row_write_enable),
    .read_enable     (row_read_enable),
    .addr            (row_addr),
    .write_data      (row_write_data),
    .bit_mask        (row_bit_mask),
    .mem_read_data   (row_mem_read_data),
    .read_data       (row_read_data),
    .depart_valid    (depart_valid),
    .depart_bin      (depart_bin),
    .depart_band     (depart_band),
    .depart_class    (depart_class),
    .above_distance  (above_distance),
    .above_disparity (above_disparity),
    .push            (push),
    .push_column     (push_column),
    .push_ring       (push_ring),
    .push_entry      (push_entry),
    .push_distance   (push_distance),
    .push_disparity  (push_disparity)
  );

  // ==========================================================================
  // Histogram slices
  // ==========================================================================

  logic [3:0][63:0]                hist_mem_read_data;
  logic [3:0][63:0]                hist_write_data;
  logic [3:0][63:0]                hist_read_data;
  logic [3:0][7:0][SUM_WIDTH-1:0]  prefix_sum;

  hist_slice #(
    .KERNEL_WIDTH (KERNEL_WIDTH),
    .SLICE        (0)
  ) u_slice0 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .mem_read_data   (hist_mem_read_data[0]),
    .mem_write_data  (hist_write_data[0]),
    .read_data       (hist_read_data[0]),
    .pixel_valid     (pixel_valid),
    .pixel_row_first (pixel_row_first),
    .pixel_bin       (pixel_bin),
    .pixel_band      (pixel_band),
    .pixel_class     (pixel_class),
    .depart_valid    (depart_valid),
    .depart_bin      (depart_bin),
    .depart_band     (depart_band),
    .depart_class    (depart_class),
    .window_mask     (window_mask),
    .weight0         (window_weight0),
    .weight1         (window_weight1),
    .prefix_sum      (prefix_sum[0])
  );

  hist_slice #(
    .KERNEL_WIDTH (KERNEL_WIDTH),
    .SLICE        (1)
  ) u_slice1 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .mem_read_data   (hist_mem_read_data[1]),
    .mem_write_data  (hist_write_data[1]),
    .read_data       (hist_read_data[1]),
    .pixel_valid     (pixel_valid),
    .pixel_row_first (pixel_row_first),
    .pixel_bin       (pixel_bin),
    .pixel_band      (pixel_band),
    .pixel_class     (pixel_class),
    .depart_valid    (depart_valid),
    .depart_bin      (depart_bin),
    .depart_band     (depart_band),
    .depart_class    (depart_class),
    .window_mask     (window_mask),
    .weight0         (window_weight0),
    .weight1         (window_weight1),
    .prefix_sum      (prefix_sum[1])
  );

  hist_slice #(
    .KERNEL_WIDTH (KERNEL_WIDTH),
    .SLICE        (2)
  ) u_slice2 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .mem_read_data   (hist_mem_read_data[2]),
    .mem_write_data  (hist_write_data[2]),
    .read_data       (hist_read_data[2]),
    .pixel_valid     (pixel_valid),
    .pixel_row_first (pixel_row_first),
    .pixel_bin       (pixel_bin),
    .pixel_band      (pixel_band),
    .pixel_class     (pixel_class),
    .depart_valid    (depart_valid),
    .depart_bin      (depart_bin),
    .depart_band     (depart_band),
    .depart_class    (depart_class),
    .window_mask     (window_mask),
    .weight0         (window_weight0),
    .weight1         (window_weight1),
    .prefix_sum      (prefix_sum[2])
  );

  hist_slice #(
    .KERNEL_WIDTH (KERNEL_WIDTH),
    .SLICE        (3)
  ) u_slice3 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .mem_read_data   (hist_mem_read_data[3]),
    .mem_write_data  (hist_write_data[3]),
    .read_data       (hist_read_data[3]),
    .pixel_valid     (pixel_valid),
    .pixel_row_first (pixel_row_first),
    .pixel_bin       (pixel_bin),
    .pixel_band      (pixel_band),
    .pixel_class     (pixel_class),
    .depart_valid    (depart_valid),
    .depart_bin      (depart_bin),
    .depart_band     (depart_band),
    .depart_class    (depart_class),
    .window_mask     (window_mask),
    .weight0         (window_weight0),
    .weight1         (window_weight1),
    .prefix_sum      (prefix_sum[3])
  );

  // ==========================================================================
  // Median selection
  // ==========================================================================

  logic [TAG_WIDTH-1:0] window_tag;
  logic [TAG_WIDTH-1:0] refined_tag;
  logic                 refined_valid;
  logic [1:0]           refined_kind;
  logic [8:0]           refined_disparity;

  assign window_tag = {window_column, window_own, window_own_first, window_row_first,
                       window_class, window_disparity[8:4], window_band, window_ring,
                       window_above_distance, window_above_disparity};

  median_select #(
    .KERNEL_WIDTH (KERNEL_WIDTH),
    .TAG_WIDTH    (TAG_WIDTH)
  ) u_median (
    .clk                  (clk),
    .rst_n                (rst_lane_n),
    .prefix_sum           (prefix_sum),
    .min_weight           (min_weight),
    .window_valid         (window_valid),
    .window_config_select (window_config_select),
    .window_disparity     (window_disparity),
    .window_tag           (window_tag),
    .refined_valid        (refined_valid),
    .refined_kind         (refined_kind),
    .refined_disparity    (refined_disparity),
    .refined_tag          (refined_tag)
  );

  // ==========================================================================
  // Hole fill and result register
  // ==========================================================================

  logic [8:0]  refined_column;
  logic        refined_own;
  logic        refined_own_first;
  logic        refined_row_first;
  logic [1:0]  refined_class;
  logic [4:0]  refined_bin;
  logic        refined_band;
  logic [2:0]  refined_ring;
  logic [3:0]  refined_above_distance;
  logic [8:0]  refined_above_disparity;
  logic        result_valid;
  logic [14:0] result_data;

  assign {refined_column, refined_own, refined_own_first, refined_row_first,
          refined_class, refined_bin, refined_band, refined_ring,
          refined_above_distance, refined_above_disparity} = refined_tag;

  hole_fill u_fill (
    .clk               (clk),
    .rst_n             (rst_lane_n),
    .refined_valid     (refined_valid),
    .refined_kind      (refined_kind),
    .refined_disparity (refined_disparity),
    .column            (refined_column),
    .own               (refined_own),
    .own_first         (refined_own_first),
    .row_first         (refined_row_first),
    .confidence_class  (refined_class),
    .bin               (refined_bin),
    .band              (refined_band),
    .ring              (refined_ring),
    .above_distance    (refined_above_distance),
    .above_disparity   (refined_above_disparity),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .push              (push),
    .push_column       (push_column),
    .push_ring         (push_ring),
    .push_entry        (push_entry),
    .push_distance     (push_distance),
    .push_disparity    (push_disparity)
  );

  lane_output u_output (
    .clk          (clk),
    .rst_n        (rst_lane_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // ==========================================================================
  // Memory BIST collars and clock gates
  // ==========================================================================

  logic [4:0]       collar_enable;
  logic [4:0]       collar_mem_enable;
  logic [4:0]       collar_write;
  logic [4:0]       collar_read;
  logic [4:0][8:0]  collar_addr;
  logic [4:0][63:0] collar_write_data;
  logic [4:0][63:0] compare_data;
  logic [4:0]       gate_enable;
  logic [4:0]       memory_clk;

  assign compare_data = {row_read_data, hist_read_data};

  // The clock runs for the access on the next edge and through a whole BIST
  assign gate_enable[3:0] = {4{hist_mem_enable}} | collar_enable[3:0];
  assign gate_enable[4]   = row_mem_enable | collar_enable[4];

  bist_collar u_collar_hist0 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .bist_enable     (bist_enable_q),
    .bist_mem_enable (bist_mem_enable_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .pin_enable      (collar_enable[0]),
    .pin_mem_enable  (collar_mem_enable[0]),
    .pin_write       (collar_write[0]),
    .pin_read        (collar_read[0]),
    .pin_addr        (collar_addr[0]),
    .pin_write_data  (collar_write_data[0]),
    .read_data       (compare_data[0]),
    .fail            (bist_fail[0])
  );

  bist_collar u_collar_hist1 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .bist_enable     (bist_enable_q),
    .bist_mem_enable (bist_mem_enable_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .pin_enable      (collar_enable[1]),
    .pin_mem_enable  (collar_mem_enable[1]),
    .pin_write       (collar_write[1]),
    .pin_read        (collar_read[1]),
    .pin_addr        (collar_addr[1]),
    .pin_write_data  (collar_write_data[1]),
    .read_data       (compare_data[1]),
    .fail            (bist_fail[1])
  );

  bist_collar u_collar_hist2 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .bist_enable     (bist_enable_q),
    .bist_mem_enable (bist_mem_enable_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .pin_enable      (collar_enable[2]),
    .pin_mem_enable  (collar_mem_enable[2]),
    .pin_write       (collar_write[2]),
    .pin_read        (collar_read[2]),
    .pin_addr        (collar_addr[2]),
    .pin_write_data  (collar_write_data[2]),
    .read_data       (compare_data[2]),
    .fail            (bist_fail[2])
  );

  bist_collar u_collar_hist3 (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .bist_enable     (bist_enable_q),
    .bist_mem_enable (bist_mem_enable_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .pin_enable      (collar_enable[3]),
    .pin_mem_enable  (collar_mem_enable[3]),
    .pin_write       (collar_write[3]),
    .pin_read        (collar_read[3]),
    .pin_addr        (collar_addr[3]),
    .pin_write_data  (collar_write_data[3]),
    .read_data       (compare_data[3]),
    .fail            (bist_fail[3])
  );

  bist_collar u_collar_row (
    .clk             (clk),
    .rst_n           (rst_lane_n),
    .bist_enable     (bist_enable_q),
    .bist_mem_enable (bist_mem_enable_q),
    .bist_write      (bist_write_q),
    .bist_read       (bist_read_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_clear      (bist_clear_q),
    .pin_enable      (collar_enable[4]),
    .pin_mem_enable  (collar_mem_enable[4]),
    .pin_write       (collar_write[4]),
    .pin_read        (collar_read[4]),
    .pin_addr        (collar_addr[4]),
    .pin_write_data  (collar_write_data[4]),
    .read_data       (compare_data[4]),
    .fail            (bist_fail[4])
  );

  clock_gate u_gate_hist0 (
    .clk       (clk),
    .enable    (gate_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (memory_clk[0])
  );

  clock_gate u_gate_hist1 (
    .clk       (clk),
    .enable    (gate_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (memory_clk[1])
  );

  clock_gate u_gate_hist2 (
    .clk       (clk),
    .enable    (gate_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (memory_clk[2])
  );

  clock_gate u_gate_hist3 (
    .clk       (clk),
    .enable    (gate_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (memory_clk[3])
  );

  clock_gate u_gate_row (
    .clk       (clk),
    .enable    (gate_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (memory_clk[4])
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  sram_512x64 u_hist0 (
    .clk             (memory_clk[0]),
    .mem_enable      (hist_mem_enable),
    .write_enable    (hist_write_enable),
    .read_enable     (hist_read_enable),
    .addr            (hist_addr),
    .write_data      (hist_write_data[0]),
    .bit_mask        ({64{1'b1}}),
    .read_data       (hist_mem_read_data[0]),
    .bist_enable     (collar_enable[0]),
    .bist_mem_enable (collar_mem_enable[0]),
    .bist_write      (collar_write[0]),
    .bist_read       (collar_read[0]),
    .bist_addr       (collar_addr[0]),
    .bist_write_data (collar_write_data[0])
  );

  sram_512x64 u_hist1 (
    .clk             (memory_clk[1]),
    .mem_enable      (hist_mem_enable),
    .write_enable    (hist_write_enable),
    .read_enable     (hist_read_enable),
    .addr            (hist_addr),
    .write_data      (hist_write_data[1]),
    .bit_mask        ({64{1'b1}}),
    .read_data       (hist_mem_read_data[1]),
    .bist_enable     (collar_enable[1]),
    .bist_mem_enable (collar_mem_enable[1]),
    .bist_write      (collar_write[1]),
    .bist_read       (collar_read[1]),
    .bist_addr       (collar_addr[1]),
    .bist_write_data (collar_write_data[1])
  );

  sram_512x64 u_hist2 (
    .clk             (memory_clk[2]),
    .mem_enable      (hist_mem_enable),
    .write_enable    (hist_write_enable),
    .read_enable     (hist_read_enable),
    .addr            (hist_addr),
    .write_data      (hist_write_data[2]),
    .bit_mask        ({64{1'b1}}),
    .read_data       (hist_mem_read_data[2]),
    .bist_enable     (collar_enable[2]),
    .bist_mem_enable (collar_mem_enable[2]),
    .bist_write      (collar_write[2]),
    .bist_read       (collar_read[2]),
    .bist_addr       (collar_addr[2]),
    .bist_write_data (collar_write_data[2])
  );

  sram_512x64 u_hist3 (
    .clk             (memory_clk[3]),
    .mem_enable      (hist_mem_enable),
    .write_enable    (hist_write_enable),
    .read_enable     (hist_read_enable),
    .addr            (hist_addr),
    .write_data      (hist_write_data[3]),
    .bit_mask        ({64{1'b1}}),
    .read_data       (hist_mem_read_data[3]),
    .bist_enable     (collar_enable[3]),
    .bist_mem_enable (collar_mem_enable[3]),
    .bist_write      (collar_write[3]),
    .bist_read       (collar_read[3]),
    .bist_addr       (collar_addr[3]),
    .bist_write_data (collar_write_data[3])
  );

  sram_512x64 u_row_store (
    .clk             (memory_clk[4]),
    .mem_enable      (row_mem_enable),
    .write_enable    (row_write_enable),
    .read_enable     (row_read_enable),
    .addr            (row_addr),
    .write_data      (row_write_data),
    .bit_mask        (row_bit_mask),
    .read_data       (row_mem_read_data),
    .bist_enable     (collar_enable[4]),
    .bist_mem_enable (collar_mem_enable[4]),
    .bist_write      (collar_write[4]),
    .bist_read       (collar_read[4]),
    .bist_addr       (collar_addr[4]),
    .bist_write_data (collar_write_data[4])
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
