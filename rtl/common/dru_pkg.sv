// ============================================================================
// dru_pkg.sv : DRU sizes and stripe geometry
// ============================================================================

package dru_pkg;

  // Kernel width, odd, 3 to 7. This is the one setting of the unit and its
  // lanes. The define DRU_KERNEL_WIDTH builds another width, for example 7
  // for the simulation of the K = 7 cases; the delivered unit is built at 3.
`ifdef DRU_KERNEL_WIDTH
  localparam int KERNEL_WIDTH = `DRU_KERNEL_WIDTH;
`else
  localparam int KERNEL_WIDTH = 3;
`endif

  // Stripe geometry
  localparam int OWN_COLUMNS = 480;
  localparam int STRIPES     = 4;
  localparam int MACROS      = 5;

  // Memory size
  localparam int MEM_WORDS      = 512;
  localparam int MEM_ADDR_WIDTH = 9;
  localparam int MEM_DATA_WIDTH = 64;

endpackage
