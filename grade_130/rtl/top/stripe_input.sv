// ============================================================================
// stripe_input.sv : stripe input registers, frame boundaries and admission
// ============================================================================

module stripe_input (
  input  logic            clk,
  input  logic            rst_n,

  // Stripe pins
  input  logic [3:0]      in_valid,
  input  logic [3:0][8:0] in_disparity,
  input  logic [3:0][3:0] in_confidence,
  input  logic [3:0][7:0] in_guide,
  input  logic [3:0]      in_line_start,
  input  logic [3:0]      in_frame_start,
  input  logic [3:0]      in_packet,

  // BIST state
  input  logic            bist_start,
  input  logic            bist_busy,

  // Lane pixel ports
  output logic [3:0]      pix_valid,
  output logic [3:0][8:0] pix_disparity,
  output logic [3:0][3:0] pix_confidence,
  output logic [3:0][7:0] pix_guide,
  output logic [3:0]      pix_line_start,
  output logic [3:0]      pix_frame_start,

  // Frame boundary, frame cut and pixel activity
  output logic            frame_boundary,
  output logic            frame_cut,
  output logic            pixel_present,

  // Stripe 0 words for the configuration decoder
  output logic            packet_valid,
  output logic            packet_header,
  output logic [20:0]     packet_payload,
  output logic            pixel_valid0
);

  // ==========================================================================
  // Word classes
  // ==========================================================================

  logic [3:0] pixel_word;
  logic [3:0] frame_word;
  logic       any_frame_word;

  assign pixel_word     = in_valid & ~in_packet;
  assign frame_word     = pixel_word & in_frame_start;
  assign any_frame_word = |frame_word;
  assign pixel_present  = |pixel_word;

  assign packet_valid   = in_valid[0] & in_packet[0];
  assign packet_header  = in_line_start[0];
  assign packet_payload = {in_guide[0], in_confidence[0], in_disparity[0]};
  assign pixel_valid0   = pixel_word[0];

  // ==========================================================================
  // Frame boundary detector
  // ==========================================================================

  localparam int         BOUNDARY_GAP = 64;
  localparam logic [6:0] GAP_EXPIRED  = 7'(BOUNDARY_GAP + 1);

  logic [6:0] since_frame_q;
  logic       gap_expired;

  assign gap_expired    = since_frame_q == GAP_EXPIRED;
  assign frame_boundary = any_frame_word & gap_expired;

  // The reset value places a frame start in the last cycle with rst_n low.
  // The synchronizer holds this counter for two more edges, so it starts at 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_frame_q <= 7'd3;
    end else if (any_frame_word) begin
      since_frame_q <= 7'd1;
    end else if (!gap_expired) begin
      since_frame_q <= since_frame_q + 7'd1;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic       admit_q;
  logic       admit_now;
  logic       admit_at_start;
  logic [3:0] forward_q;
  logic [3:0] forward_now;

  assign admit_now = frame_boundary ? ~bist_busy : admit_q;

  // A stripe's own frame word makes any_frame_word true, so at that word the
  // boundary is gap_expired alone. Taking the admission from registers there
  // keeps the other stripes' pins out of each stripe's input path.
  assign admit_at_start = gap_expired ? ~bist_busy : admit_q;

  // Each stripe passes its words from its own frame start of an admitted frame
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      forward_now[s] = frame_word[s] ? admit_at_start : forward_q[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_q   <= 1'b0;
      forward_q <= '0;
    end else if (bist_start) begin
      admit_q   <= 1'b0;
      forward_q <= '0;
    end else begin
      admit_q   <= admit_now;
      forward_q <= forward_now;
    end
  end

  // ==========================================================================
  // Frame cut by a BIST start
  // ==========================================================================

  logic stripe0_started_q;

  // A BIST start cuts the current frame only once stripe 0 has begun it.
  // Before that, the frame never reaches the output and the previous one
  // is still reported when the next admitted frame leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe0_started_q <= 1'b0;
    end else if (bist_start) begin
      stripe0_started_q <= 1'b0;
    end else if (frame_boundary) begin
      stripe0_started_q <= frame_word[0] & admit_now;
    end else if (frame_word[0]) begin
      stripe0_started_q <= admit_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cut <= 1'b0;
    end else begin
      frame_cut <= bist_start & stripe0_started_q;
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid       <= '0;
      pix_line_start  <= '0;
      pix_frame_start <= '0;
    end else begin
      pix_valid       <= pixel_word & forward_now;
      pix_line_start  <= in_line_start;
      pix_frame_start <= in_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    pix_disparity  <= in_disparity;
    pix_confidence <= in_confidence;
    pix_guide      <= in_guide;
  end

endmodule
