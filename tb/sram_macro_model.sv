// ============================================================================
// sram_macro_model.sv : behavioural 512x64 SRAM macro with BIST port
// ============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_data;
  int          lane_index;
  int          memory_index;

  // Port select
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  assign A_DOUT = read_data;

  // Fault lookup
  function automatic bit has_part(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] apply_fault(logic [63:0] word);
    logic [63:0] result;
    int          macro;
    result = word;
    if (dru_fault_pkg::enabled
        && dru_fault_pkg::lane == lane_index
        && dru_fault_pkg::memory == memory_index) begin
      result[dru_fault_pkg::data_bit] = dru_fault_pkg::data_value;
    end
    if (dru_fault_pkg::all_enabled && lane_index >= 0 && memory_index >= 0) begin
      macro = dru_fault_pkg::MEMORIES * lane_index + memory_index;
      result[dru_fault_pkg::all_bit(macro)] = dru_fault_pkg::all_value(macro);
    end
    return result;
  endfunction

  // The instance is named from its own path once, because the bench sets the
  // fault settings at time 0 in an order that is not defined.
  initial begin
    string path;
    path         = $sformatf("%m");
    lane_index   = -1;
    memory_index = -1;
    for (int k = 0; k < 4; k++) begin
      if (has_part(path, $sformatf("u_lane%0d", k))) begin
        lane_index = k;
      end
      if (has_part(path, $sformatf("hist%0d", k))) begin
        memory_index = k;
      end
    end
    if (has_part(path, "row_store")) begin
      memory_index = dru_fault_pkg::MEMORY_ROW_STORE;
    end

    // Random power-up contents
    for (int word = 0; word < 512; word++) begin
      memory[word] = {$urandom, $urandom};
    end
    read_data = {$urandom, $urandom};
  end

  // Access, with write-through when both enables are high
  always_ff @(posedge clock) begin : access
    logic [63:0] written;
    written = apply_fault((memory[address] & ~mask) | (data & mask));
    if (enable && write) begin
      memory[address] <= written;
      if (read) begin
        read_data <= written;
      end
    end else if (enable && read) begin
      read_data <= apply_fault(memory[address]);
    end
  end

endmodule
