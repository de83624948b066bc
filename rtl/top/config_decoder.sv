// ============================================================================
// config_decoder.sv : configuration packets, registers and frame snapshot
// ============================================================================

module config_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // Stripe 0 words
  input  logic        packet_valid,
  input  logic        packet_header,
  input  logic [20:0] packet_payload,
  input  logic        pixel_valid0,

  // Frame and BIST state
  input  logic        frame_boundary,
  input  logic        bist_busy,

  // Requests
  output logic        bist_start,
  output logic        readback,

  // Registers as written
  output logic [8:0]  min_weight,
  output logic [7:0]  band_threshold,
  output logic [7:0]  band_ref0,
  output logic [7:0]  band_ref1,
  output logic [11:0] class_thresholds,

  // Snapshot to the lanes
  output logic [8:0]  cfg_min_weight,
  output logic [7:0]  cfg_band_threshold,
  output logic [7:0]  cfg_band_ref0,
  output logic [7:0]  cfg_band_ref1,
  output logic [11:0] cfg_class_thresholds
);

  // ==========================================================================
  // Opcodes, addresses and defaults
  // ==========================================================================

  localparam logic [3:0]  OP_WRITE      = 4'd1;
  localparam logic [3:0]  OP_READBACK   = 4'd2;
  localparam logic [3:0]  OP_BIST_START = 4'd3;

  localparam logic [3:0]  ADDR_MIN_WEIGHT       = 4'd0;
  localparam logic [3:0]  ADDR_BAND_THRESHOLD   = 4'd1;
  localparam logic [3:0]  ADDR_BAND_REF0        = 4'd2;
  localparam logic [3:0]  ADDR_BAND_REF1        = 4'd3;
  localparam logic [3:0]  ADDR_CLASS_THRESHOLDS = 4'd4;

  localparam logic [8:0]  DEFAULT_MIN_WEIGHT       = 9'd16;
  localparam logic [7:0]  DEFAULT_BAND_THRESHOLD   = 8'd128;
  localparam logic [7:0]  DEFAULT_BAND_REF0        = 8'd64;
  localparam logic [7:0]  DEFAULT_BAND_REF1        = 8'd192;
  localparam logic [11:0] DEFAULT_CLASS_THRESHOLDS = 12'hC84;

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic [3:0] opcode;
  logic       header;
  logic       data_word;

  assign opcode    = packet_payload[20:17];
  assign header    = packet_valid & packet_header;
  assign data_word = packet_valid & ~packet_header;

  assign bist_start = header & (opcode == OP_BIST_START) & ~bist_busy;
  assign readback   = header & (opcode == OP_READBACK);

  // ==========================================================================
  // Pending WRITE
  // ==========================================================================

  logic       write_pending_q;
  logic [3:0] write_address_q;
  logic       write_strobe;

  assign write_strobe = data_word & write_pending_q;

  // Any later header or stripe 0 pixel word discards the WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_address_q <= '0;
    end else if (header) begin
      write_pending_q <= opcode == OP_WRITE;
      write_address_q <= packet_payload[3:0];
    end else if (data_word || pixel_valid0) begin
      write_pending_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [8:0]  min_weight_next;
  logic [7:0]  band_threshold_next;
  logic [7:0]  band_ref0_next;
  logic [7:0]  band_ref1_next;
  logic [11:0] class_thresholds_next;

  always_comb begin
    min_weight_next       = min_weight;
    band_threshold_next   = band_threshold;
    band_ref0_next        = band_ref0;
    band_ref1_next        = band_ref1;
    class_thresholds_next = class_thresholds;

    if (write_strobe) begin
      case (write_address_q)
        ADDR_MIN_WEIGHT       : min_weight_next       = packet_payload[8:0];
        ADDR_BAND_THRESHOLD   : band_threshold_next   = packet_payload[7:0];
        ADDR_BAND_REF0        : band_ref0_next        = packet_payload[7:0];
        ADDR_BAND_REF1        : band_ref1_next        = packet_payload[7:0];
        ADDR_CLASS_THRESHOLDS : class_thresholds_next = packet_payload[11:0];
        default               : ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_weight       <= DEFAULT_MIN_WEIGHT;
      band_threshold   <= DEFAULT_BAND_THRESHOLD;
      band_ref0        <= DEFAULT_BAND_REF0;
      band_ref1        <= DEFAULT_BAND_REF1;
      class_thresholds <= DEFAULT_CLASS_THRESHOLDS;
    end else begin
      min_weight       <= min_weight_next;
      band_threshold   <= band_threshold_next;
      band_ref0        <= band_ref0_next;
      band_ref1        <= band_ref1_next;
      class_thresholds <= class_thresholds_next;
    end
  end

  // ==========================================================================
  // Frame snapshot
  // ==========================================================================

  // A write whose data word arrives with the boundary word is taken in this
  // snapshot, so the snapshot loads from the next register values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_min_weight       <= DEFAULT_MIN_WEIGHT;
      cfg_band_threshold   <= DEFAULT_BAND_THRESHOLD;
      cfg_band_ref0        <= DEFAULT_BAND_REF0;
      cfg_band_ref1        <= DEFAULT_BAND_REF1;
      cfg_class_thresholds <= DEFAULT_CLASS_THRESHOLDS;
    end else if (frame_boundary) begin
      cfg_min_weight       <= min_weight_next;
      cfg_band_threshold   <= band_threshold_next;
      cfg_band_ref0        <= band_ref0_next;
      cfg_band_ref1        <= band_ref1_next;
      cfg_class_thresholds <= class_thresholds_next;
    end
  end

endmodule
