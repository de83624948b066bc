// ============================================================================
// row_store.sv : departing-row ring and fill state with late writes
// ============================================================================

module row_store #(
  parameter  int KERNEL_WIDTH = dru_pkg::KERNEL_WIDTH,
  localparam int HALF         = (KERNEL_WIDTH - 1) / 2,
  localparam int QUEUE_DEPTH  = HALF + 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Functional memory enables held low during BIST
  input  logic        bist_hold,

  // Read, together with the histograms
  input  logic        read_request,
  input  logic [8:0]  read_addr,

  // Arriving pixel, edge 3
  input  logic        pixel_valid,
  input  logic        pixel_row_first,
  input  logic        pixel_row_early,
  input  logic [2:0]  pixel_ring,

  // Memory pins
  output logic        mem_enable,
  output logic        write_enable,
  output logic        read_enable,
  output logic [8:0]  addr,
  output logic [63:0] write_data,
  output logic [63:0] bit_mask,
  input  logic [63:0] mem_read_data,
  output logic [63:0] read_data,

  // Departing row entry and fill state above, edge 4
  output logic        depart_valid,
  output logic [4:0]  depart_bin,
  output logic        depart_band,
  output logic [1:0]  depart_class,
  output logic [3:0]  above_distance,
  output logic [8:0]  above_disparity,

  // Late write of a refined column
  input  logic        push,
  input  logic [8:0]  push_column,
  input  logic [2:0]  push_ring,
  input  logic [7:0]  push_entry,
  input  logic [3:0]  push_distance,
  input  logic [8:0]  push_disparity
);

  typedef struct packed {
    logic [8:0] column;
    logic [2:0] ring;
    logic [7:0] entry;
    logic [3:0] distance;
    logic [8:0] disparity;
  } write_t;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic       row_first_q;
  logic       row_early_q;
  logic [4:0] ring_select_q;
  logic [7:0] depart_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= mem_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_first_q   <= 1'b0;
      row_early_q   <= 1'b0;
      ring_select_q <= '0;
    end else if (pixel_valid) begin
      row_first_q   <= pixel_row_first;
      row_early_q   <= pixel_row_early;
      ring_select_q <= 5'b00001 << pixel_ring;
    end
  end

  // Entry row mod 5 holds the row five above, absent in rows 0 to 4
  always_comb begin
    depart_entry = '0;
    for (int e = 0; e < 5; e++) begin
      depart_entry = depart_entry | (read_data[8*e +: 8] & {8{ring_select_q[e]}});
    end
  end

  assign depart_valid    = !row_early_q;
  assign depart_class    = depart_entry[7:6];
  assign depart_band     = depart_entry[5];
  assign depart_bin      = depart_entry[4:0];
  assign above_distance  = row_first_q ? 4'd0 : read_data[52:49];
  assign above_disparity = read_data[48:40];

  // ==========================================================================
  // Write queue
  // ==========================================================================

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  write_t                     queue_q [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0]   head_q;
  logic [POINTER_WIDTH-1:0]   tail_q;
  logic [POINTER_WIDTH:0]     count_q;
  logic                       queue_ready;
  logic                       pop;
  write_t                     head;

  assign queue_ready = count_q != '0;
  assign pop         = queue_ready && !read_request && !bist_hold;
  assign head        = queue_q[head_q];

  write_t pushed;

  always_comb begin
    pushed           = '0;
    pushed.column    = push_column;
    pushed.ring      = push_ring;
    pushed.entry     = push_entry;
    pushed.distance  = push_distance;
    pushed.disparity = push_disparity;
  end

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_q[e] <= '0;
      end
    end else if (push) begin
      queue_q[tail_q] <= pushed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= advance(tail_q);
      end
      if (pop) begin
        head_q <= advance(head_q);
      end
      count_q <= count_q + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
    end
  end

  // ==========================================================================
  // Memory pins
  // ==========================================================================

  logic [7:0]  entry_q;
  logic [12:0] fill_q;
  logic [4:0]  entry_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable   <= 1'b0;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
      addr         <= '0;
      entry_q      <= '0;
      fill_q       <= '0;
      entry_mask_q <= '0;
    end else begin
      mem_enable   <= (read_request || queue_ready) && !bist_hold;
      read_enable  <= read_request && !bist_hold;
      write_enable <= pop;
      if (read_request) begin
        addr <= read_addr;
      end else if (queue_ready) begin
        addr <= head.column;
      end
      if (pop) begin
        entry_q      <= head.entry;
        fill_q       <= {head.distance, head.disparity};
        entry_mask_q <= 5'b00001 << head.ring;
      end
    end
  end

  // The new entry is written to all five ring places and the mask picks one
  assign write_data = {11'd0, fill_q, {5{entry_q}}};

  always_comb begin
    bit_mask = {11'd0, 13'h1fff, 40'd0};
    for (int e = 0; e < 5; e++) begin
      bit_mask[8*e +: 8] = {8{entry_mask_q[e]}};
    end
  end

endmodule
