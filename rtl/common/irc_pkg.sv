// ============================================================================
// irc_pkg.sv  --  shared widths, header fields and constants
// ============================================================================
package irc_pkg;

  // record header (s_axis_tuser, bcast_header)
  localparam int HDR_W      = 33;
  localparam int HDR_SITE   = 0;
  localparam int HDR_CAR_LO = 1;
  localparam int HDR_RB_LO  = 5;
  localparam int HDR_GRP_LO = 14;
  localparam int HDR_EXP_LO = 17;

  localparam int NUM_CARRIERS = 16;
  localparam int NUM_SLICES   = 8;
  localparam int NUM_RB       = 273;
  localparam int NUM_GROUPS   = 7;
  localparam int SLOT_SEQ     = NUM_RB * NUM_GROUPS;

  // result and tags
  localparam int RES_BEATS  = 8;
  localparam int RES_W      = 1024;
  localparam int RTAG_W     = 17;
  localparam int EGR_TAG_W  = 20;

  // alignment buffer
  localparam int SLOTS      = 32;
  localparam int AGE_LIMIT  = 3520;

  // arithmetic
  localparam int PIVOT_FLOOR = 256;

endpackage
