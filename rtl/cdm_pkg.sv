// Read twice by lint, once ahead of rtl/*.sv so that it compiles first.
/* verilator lint_off MODDUP */
package cdm_pkg;
  localparam int LANES     = 6;
  localparam int LANE_BITS = 3;
  localparam int BANKS     = 16;
  localparam int TAG_BITS  = 5;
  localparam int ROB_DEPTH = 32;
endpackage
/* verilator lint_on MODDUP */
