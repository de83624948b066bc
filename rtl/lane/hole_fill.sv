// ============================================================================
// hole_fill.sv : fill of invalid pixels from the left or above
// ============================================================================

module hole_fill (
  input  logic        clk,
  input  logic        rst_n,

  // Refined window, edge 11
  input  logic        refined_valid,
  input  logic [1:0]  refined_kind,
  input  logic [8:0]  refined_disparity,
  input  logic [8:0]  column,
  input  logic        own,
  input  logic        own_first,
  input  logic        row_first,
  input  logic [1:0]  confidence_class,
  input  logic [4:0]  bin,
  input  logic        band,
  input  logic [2:0]  ring,
  input  logic [3:0]  above_distance,
  input  logic [8:0]  above_disparity,

  // Filled result, to the lane result register
  output logic        result_valid,
  output logic [14:0] result_data,

  // Row store write of this column
  output logic        push,
  output logic [8:0]  push_column,
  output logic [2:0]  push_ring,
  output logic [7:0]  push_entry,
  output logic [3:0]  push_distance,
  output logic [8:0]  push_disparity
);

  // ==========================================================================
  // Nearest valid pixel to the left
  // ==========================================================================

  logic [3:0] left_distance_q;
  logic [8:0] left_disparity_q;
  logic [3:0] left_distance;
  logic       source;

  // Distance 0 means no source within 15 pixels
  assign left_distance = (column == 9'd0) ? 4'd0 : left_distance_q;
  assign source        = !refined_kind[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_distance_q  <= '0;
      left_disparity_q <= '0;
    end else if (refined_valid) begin
      if (source) begin
        left_distance_q  <= 4'd1;
        left_disparity_q <= refined_disparity;
      end else if ((left_distance != 4'd0) && (left_distance != 4'd15)) begin
        left_distance_q <= left_distance + 4'd1;
      end else begin
        left_distance_q <= 4'd0;
      end
    end
  end

  // ==========================================================================
  // Fill
  // ==========================================================================

  logic       use_left;
  logic       use_above;
  logic [1:0] kind;
  logic [8:0] disparity;

  assign use_left  = (left_distance != 4'd0) && ((above_distance == 4'd0) || (left_distance <= above_distance));
  assign use_above = !use_left && (above_distance != 4'd0);

  always_comb begin
    kind      = refined_kind;
    disparity = refined_disparity;
    if (refined_kind == 2'd3) begin
      if (use_left) begin
        kind      = 2'd2;
        disparity = left_disparity_q;
      end else if (use_above) begin
        kind      = 2'd2;
        disparity = above_disparity;
      end
    end
  end

  assign result_valid = refined_valid && own;
  assign result_data  = {row_first && own_first, own_first, confidence_class, kind, disparity};

  // ==========================================================================
  // Fill state for the next row
  // ==========================================================================

  assign push        = refined_valid;
  assign push_column = column;
  assign push_ring   = ring;
  assign push_entry  = {confidence_class, band, bin};

  always_comb begin
    if (source) begin
      push_distance  = 4'd1;
      push_disparity = refined_disparity;
    end else if ((above_distance != 4'd0) && (above_distance != 4'd15)) begin
      push_distance  = above_distance + 4'd1;
      push_disparity = above_disparity;
    end else begin
      push_distance  = 4'd0;
      push_disparity = '0;
    end
  end

endmodule
