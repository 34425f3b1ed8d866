// ============================================================================
// gpm_pkg.sv : shared types of the prediction blender
// ============================================================================

package gpm_pkg;

  // decoded unit descriptor, reserved codes already mapped
  typedef struct packed {
    logic [1:0] width_code;
    logic [1:0] height_code;
    logic [5:0] partition;
    logic [2:0] blend_code;
    logic       intra_part;
    logic [6:0] intra_mode;
    logic [3:0] frac_x;
    logic [3:0] frac_y;
    logic       parity_x;
    logic       parity_y;
    logic       window;
    logic       above_avail;
    logic       left_avail;
    logic [4:0] above_right;
    logic [4:0] below_left;
    logic [3:0] search_range;
    logic       search_enable;
  } unit_t;

endpackage
