// ============================================================================
// bist_controller.sv : March C- controller for all 20 memories
// ============================================================================

module bist_controller (
  input  logic            clk,
  input  logic            rst_n,

  // Start and pixel activity
  input  logic            bist_start,
  input  logic            pixel_present,
  output logic            bist_busy,

  // Lane BIST ports
  output logic            bist_enable,
  output logic            bist_hold,
  output logic            bist_mem_enable,
  output logic            bist_write,
  output logic            bist_read,
  output logic [8:0]      bist_addr,
  output logic            bist_data,
  output logic            bist_clear,
  input  logic [3:0][4:0] lane_fail,

  // BIST packet request
  output logic            result_request,
  output logic [19:0]     result_fail,
  output logic            result_dropped
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETUP,
    MARCH,
    FINISH
  } bist_state_t;

  // Drain covers the lane pipelines and row store queues
  localparam logic [5:0] DRAIN_LAST   = 6'd31;
  localparam logic [5:0] SETUP_CLEAR  = 6'd1;
  localparam logic [5:0] SETUP_LAST   = 6'd2;
  localparam logic [5:0] FINISH_HOLD  = 6'd3;
  localparam logic [5:0] FINISH_CHECK = 6'd10;
  localparam logic [5:0] FINISH_LAST  = 6'd11;

  bist_state_t state_q;
  logic [5:0]  step_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        phase_q;

  logic        single_op;
  logic        reading;
  logic        address_done;
  logic        element_done;
  logic        march_done;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_op    = (element_q == 3'd0) | (element_q == 3'd5);
  assign reading      = (element_q != 3'd0) & ~phase_q;
  assign address_done = single_op | phase_q;
  assign element_done = address_done & (address_q == 9'd511);
  assign march_done   = element_done & (element_q == 3'd5);

  assign bist_busy = state_q != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      step_q    <= '0;
      element_q <= '0;
      address_q <= '0;
      phase_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE : begin
          if (bist_start) begin
            state_q <= DRAIN;
            step_q  <= '0;
          end
        end

        DRAIN : begin
          step_q <= step_q + 6'd1;
          if (step_q == DRAIN_LAST) begin
            state_q <= SETUP;
            step_q  <= '0;
          end
        end

        SETUP : begin
          step_q <= step_q + 6'd1;
          if (step_q == SETUP_LAST) begin
            state_q   <= MARCH;
            element_q <= '0;
            address_q <= '0;
            phase_q   <= 1'b0;
          end
        end

        MARCH : begin
          if (march_done) begin
            state_q <= FINISH;
            step_q  <= '0;
          end else if (element_done) begin
            element_q <= element_q + 3'd1;
            address_q <= '0;
            phase_q   <= 1'b0;
          end else if (address_done) begin
            address_q <= address_q + 9'd1;
            phase_q   <= 1'b0;
          end else begin
            phase_q <= 1'b1;
          end
        end

        FINISH : begin
          step_q <= step_q + 6'd1;
          if (step_q == FINISH_LAST) begin
            state_q <= IDLE;
          end
        end

        default : begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic       hold_next;
  logic       clear_next;
  logic       enable_next;
  logic       operation;
  logic [8:0] address_next;

  // A_BIST_EN leads the first operation and trails the last by one cycle,
  // and the functional enables stay held two cycles beyond its fall
  assign operation    = state_q == MARCH;
  assign hold_next    = (state_q == SETUP) | operation | ((state_q == FINISH) & (step_q < FINISH_HOLD));
  assign clear_next   = (state_q == SETUP) & (step_q == SETUP_CLEAR);
  assign enable_next  = ((state_q == SETUP) & (step_q == SETUP_LAST)) | operation | ((state_q == FINISH) & (step_q == 6'd0));
  assign address_next = ((element_q == 3'd3) | (element_q == 3'd4)) ? ~address_q : address_q;

  // ==========================================================================
  // Lane port register
  // ==========================================================================

  logic bist_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active_q   <= 1'b0;
      bist_hold       <= 1'b0;
      bist_mem_enable <= 1'b0;
      bist_write      <= 1'b0;
      bist_read       <= 1'b0;
      bist_addr       <= '0;
      bist_data       <= 1'b0;
      bist_clear      <= 1'b0;
    end else begin
      bist_active_q   <= enable_next;
      bist_hold       <= hold_next;
      bist_mem_enable <= operation;
      bist_write      <= operation & ~reading;
      bist_read       <= operation & reading;
      bist_addr       <= operation ? address_next : 9'd0;
      bist_data       <= operation & (reading ? ~element_q[0] : element_q[0]);
      bist_clear      <= clear_next;
    end
  end

  assign bist_enable = bist_active_q;

  // ==========================================================================
  // Result
  // ==========================================================================

  logic [19:0] fail_q;
  logic        dropped_q;

  // Fail flags settle about four cycles after the last read at the lane port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (state_q == FINISH && step_q == FINISH_CHECK) begin
      fail_q <= lane_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else if (bist_start) begin
      dropped_q <= 1'b0;
    end else if (bist_busy && pixel_present) begin
      dropped_q <= 1'b1;
    end
  end

  assign result_request = (state_q == FINISH) & (step_q == FINISH_LAST);
  assign result_fail    = fail_q;
  assign result_dropped = dropped_q | pixel_present;

endmodule
