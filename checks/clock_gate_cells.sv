// ============================================================================
// clock_gate_cells.sv : clock gate cell models for Verilator
// ============================================================================

// The enable is latched while the clock is low, so a register clocked by
// the same edge sees the enable of the previous cycle.
module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
