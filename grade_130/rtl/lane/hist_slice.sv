// ============================================================================
// hist_slice.sv : column and kernel histograms of eight bins
// ============================================================================

module hist_slice #(
  parameter  int KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH,
  parameter  int SLICE        = 0,
  localparam int COUNT_WIDTH  = $clog2(15 * KERNEL_WIDTH + 1),
  localparam int SUM_WIDTH    = $clog2(60 * KERNEL_WIDTH + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Memory data
  input  logic [63:0]                  mem_read_data,
  output logic [63:0]                  mem_write_data,
  output logic [63:0]                  read_data,

  // Arriving pixel, one edge ahead of its read data
  input  logic                         pixel_valid,
  input  logic                         pixel_row_first,
  input  logic [4:0]                   pixel_bin,
  input  logic                         pixel_band,
  input  logic [1:0]                   pixel_class,

  // Departing row entry, with the read data
  input  logic                         depart_valid,
  input  logic [4:0]                   depart_bin,
  input  logic                         depart_band,
  input  logic [1:0]                   depart_class,

  // Window
  input  logic [KERNEL_WIDTH-1:0]      window_mask,
  input  logic [2:0]                   weight0,
  input  logic [2:0]                   weight1,
  output logic [7:0][SUM_WIDTH-1:0]    prefix_sum
);

  // ==========================================================================
  // Read data and arriving pixel
  // ==========================================================================

  logic       row_first_q;
  logic [4:0] bin_q;
  logic       band_q;
  logic [1:0] class_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= mem_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_first_q    <= 1'b0;
      bin_q          <= '0;
      band_q         <= 1'b0;
      class_q        <= '0;
    end else begin
      if (pixel_valid) begin
        row_first_q <= pixel_row_first;
        bin_q       <= pixel_bin;
        band_q      <= pixel_band;
        class_q     <= pixel_class;
      end
    end
  end

  // ==========================================================================
  // Column histogram update
  // ==========================================================================

  logic [63:0] column_next;
  logic        depart_here;
  logic        arrive_here;
  logic [3:0]  depart_count;
  logic [3:0]  arrive_count;

  assign depart_here  = depart_valid && (depart_bin[4:3] == 2'(SLICE));
  assign arrive_here  = bin_q[4:3] == 2'(SLICE);
  assign depart_count = {depart_band, depart_bin[2:0]};
  assign arrive_count = {band_q, bin_q[2:0]};

  // Row 0 starts from empty counts, so stale memory contents never count
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] count;

      count = row_first_q ? 4'd0 : read_data[4*i +: 4];

      if (depart_here && (depart_count == 4'(i))) begin
        count = count - {2'b00, depart_class};
      end

      if (arrive_here && (arrive_count == 4'(i))) begin
        count = count + {2'b00, class_q};
      end

      column_next[4*i +: 4] = count;
    end
  end

  // ==========================================================================
  // Column registers
  // ==========================================================================

  // The column arrival is held once for each byte of the columns, so that
  // no register enables all of them. With one register for the four slices'
  // 768 column flops, the fan-out came out as a chain of 15 buffers at
  // 7.692 ns. A copy loads only when it changes, which keeps synthesis from
  // merging the copies and never changes their value.
  localparam int ENABLE_COPIES = 8;

  logic [ENABLE_COPIES-1:0] column_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_enable_q <= '0;
    end else begin
      for (int c = 0; c < ENABLE_COPIES; c++) begin
        if (pixel_valid != column_enable_q[c]) begin
          column_enable_q[c] <= pixel_valid;
        end
      end
    end
  end

  // Entry 0 is the newest column and also the memory write data
  logic [63:0] column_q [KERNEL_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < KERNEL_WIDTH; j++) begin
        column_q[j] <= '0;
      end
    end else begin
      for (int c = 0; c < ENABLE_COPIES; c++) begin
        if (column_enable_q[c]) begin
          column_q[0][8*c +: 8] <= column_next[8*c +: 8];
          for (int j = 1; j < KERNEL_WIDTH; j++) begin
            column_q[j][8*c +: 8] <= column_q[j-1][8*c +: 8];
          end
        end
      end
    end
  end

  assign mem_write_data = column_q[0];

  // ==========================================================================
  // Kernel adder tree
  // ==========================================================================

  logic [15:0][COUNT_WIDTH-1:0] kernel_next;
  logic [15:0][COUNT_WIDTH-1:0] kernel_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [COUNT_WIDTH-1:0] sum;

      sum = '0;
      for (int j = 0; j < KERNEL_WIDTH; j++) begin
        sum = sum + COUNT_WIDTH'(column_q[j][4*i +: 4] & {4{window_mask[j]}});
      end
      kernel_next[i] = sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_q <= '0;
    end else begin
      kernel_q <= kernel_next;
    end
  end

  // ==========================================================================
  // Band weighting
  // ==========================================================================

  // A column counts at most 15 over all its bins, so any bin or total of a
  // window stays within 60 per column and fits SUM_WIDTH
  logic [7:0][SUM_WIDTH-1:0] weighted_next;
  logic [7:0][SUM_WIDTH-1:0] weighted_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      weighted_next[b] = SUM_WIDTH'(weight0 * kernel_q[b]) + SUM_WIDTH'(weight1 * kernel_q[8+b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_q <= '0;
    end else begin
      weighted_q <= weighted_next;
    end
  end

  // ==========================================================================
  // Prefix sums
  // ==========================================================================

  logic [SUM_WIDTH-1:0]      pair01;
  logic [SUM_WIDTH-1:0]      pair23;
  logic [SUM_WIDTH-1:0]      pair45;
  logic [SUM_WIDTH-1:0]      pair67;
  logic [SUM_WIDTH-1:0]      span4to6;
  logic [SUM_WIDTH-1:0]      span4to7;
  logic [7:0][SUM_WIDTH-1:0] prefix_next;

  assign pair01   = weighted_q[0] + weighted_q[1];
  assign pair23   = weighted_q[2] + weighted_q[3];
  assign pair45   = weighted_q[4] + weighted_q[5];
  assign pair67   = weighted_q[6] + weighted_q[7];
  assign span4to6 = pair45 + weighted_q[6];
  assign span4to7 = pair45 + pair67;

  assign prefix_next[0] = weighted_q[0];
  assign prefix_next[1] = pair01;
  assign prefix_next[2] = pair01 + weighted_q[2];
  assign prefix_next[3] = pair01 + pair23;
  assign prefix_next[4] = prefix_next[3] + weighted_q[4];
  assign prefix_next[5] = prefix_next[3] + pair45;
  assign prefix_next[6] = prefix_next[3] + span4to6;
  assign prefix_next[7] = prefix_next[3] + span4to7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_sum <= '0;
    end else begin
      prefix_sum <= prefix_next;
    end
  end

endmodule
