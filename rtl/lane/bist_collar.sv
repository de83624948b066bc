// ============================================================================
// bist_collar.sv : BIST pin registers and comparator of one memory
// ============================================================================

module bist_collar (
  input  logic        clk,
  input  logic        rst_n,

  // Command from the lane's BIST register
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,

  // Memory BIST pins
  output logic        pin_enable,
  output logic        pin_mem_enable,
  output logic        pin_write,
  output logic        pin_read,
  output logic [8:0]  pin_addr,
  output logic [63:0] pin_write_data,

  // Functional read-data register
  input  logic [63:0] read_data,

  output logic        fail
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic data_q;
  logic clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable     <= 1'b0;
      pin_mem_enable <= 1'b0;
      pin_write      <= 1'b0;
      pin_read       <= 1'b0;
      pin_addr       <= '0;
      data_q         <= 1'b0;
      clear_q        <= 1'b0;
    end else begin
      pin_enable     <= bist_enable;
      pin_mem_enable <= bist_mem_enable;
      pin_write      <= bist_write;
      pin_read       <= bist_read;
      pin_addr       <= bist_addr;
      data_q         <= bist_data;
      clear_q        <= bist_clear;
    end
  end

  assign pin_write_data = {64{data_q}};

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Read data reaches the read-data register one edge after the macro edge
  logic check_q;
  logic check_late_q;
  logic expect_q;
  logic expect_late_q;
  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q       <= 1'b0;
      check_late_q  <= 1'b0;
      expect_q      <= 1'b0;
      expect_late_q <= 1'b0;
    end else begin
      check_q       <= pin_enable && pin_mem_enable && pin_read;
      check_late_q  <= check_q;
      expect_q      <= data_q;
      expect_late_q <= expect_q;
    end
  end

  assign mismatch = check_late_q && (read_data != {64{expect_late_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_q) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
