// ============================================================================
// dru_pkg.sv : DRU sizes and stripe geometry
// ============================================================================

package dru_pkg;

  // Kernel width, odd, 3 to 7
  localparam int KERNEL_WIDTH = 3;

  // Stripe geometry
  localparam int OWN_COLUMNS = 480;
  localparam int STRIPES     = 4;
  localparam int MACROS      = 5;

  // Memory size
  localparam int MEM_WORDS      = 512;
  localparam int MEM_ADDR_WIDTH = 9;
  localparam int MEM_DATA_WIDTH = 64;

endpackage
