// ============================================================================
// gpm_blender.sv : geometric-partition prediction blender top level
// ============================================================================

module gpm_blender
  import gpm_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  desc_data,
  // verilator lint_on UNUSEDSIGNAL

  // reference window
  input  logic         refw_valid,
  output logic         refw_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] refw_data,
  // verilator lint_on UNUSEDSIGNAL

  // reconstructed neighbors
  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic [79:0]  recon_data,

  // prediction
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [79:0]  pred_data,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Reset tree
  // ---------------------------------------------------------------------------

  // early per user: desc skid, refw skid, recon skid, output
  // leaf per unit: intake, control, refwin, sad, neighbor, interp,
  // interbuf, intra, weight, blend
  logic       rst_ahead;
  logic [3:0] rst_early;
  logic [9:0] rst_leaf;

  gpm_reset_tree #(
    .EARLIES (4),
    .LEAVES  (10)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_ahead (rst_ahead),
    .rst_early (rst_early),
    .rst_leaf  (rst_leaf)
  );

  // ---------------------------------------------------------------------------
  // Port skid buffers
  // ---------------------------------------------------------------------------

  logic         desc_beat_valid;
  logic         desc_beat_ready;
  logic [45:0]  desc_beat_data;
  logic         refw_beat_valid;
  logic         refw_beat_ready;
  logic [121:0] refw_beat_data;
  logic         recon_beat_valid;
  logic         recon_beat_ready;
  logic [79:0]  recon_beat_data;
  logic [1:0]   recon_occupancy;
  logic         recon_hold;
  logic         recon_hold_on_take;

  // Reserved descriptor and window bits are dropped at the port. Every input
  // ready falls at the edge before its buffer is reset (rst_ahead as hold),
  // so no beat transfers at the edge that clears the buffer.
  gpm_skid #(
    .WIDTH (46)
  ) u_desc_skid (
    .clk          (clk),
    .rst          (rst_early[0]),
    .in_valid     (desc_valid),
    .in_ready     (desc_ready),
    .in_data      (desc_data[45:0]),
    .hold         (rst_ahead),
    .hold_on_take (1'b0),
    .out_ready    (desc_beat_ready),
    .out_valid    (desc_beat_valid),
    .out_data     (desc_beat_data),
    // verilator lint_off PINCONNECTEMPTY
    .occupancy    ()
    // verilator lint_on PINCONNECTEMPTY
  );

  gpm_skid #(
    .WIDTH (122)
  ) u_refw_skid (
    .clk          (clk),
    .rst          (rst_early[1]),
    .in_valid     (refw_valid),
    .in_ready     (refw_ready),
    .in_data      (refw_data[121:0]),
    .hold         (rst_ahead),
    .hold_on_take (1'b0),
    .out_ready    (refw_beat_ready),
    .out_valid    (refw_beat_valid),
    .out_data     (refw_beat_data),
    // verilator lint_off PINCONNECTEMPTY
    .occupancy    ()
    // verilator lint_on PINCONNECTEMPTY
  );

  gpm_skid #(
    .WIDTH (80)
  ) u_recon_skid (
    .clk          (clk),
    .rst          (rst_early[2]),
    .in_valid     (recon_valid),
    .in_ready     (recon_ready),
    .in_data      (recon_data),
    .hold         (recon_hold | rst_ahead),
    .hold_on_take (recon_hold_on_take),
    .out_ready    (recon_beat_ready),
    .out_valid    (recon_beat_valid),
    .out_data     (recon_beat_data),
    .occupancy    (recon_occupancy)
  );

  // ---------------------------------------------------------------------------
  // Descriptor intake and unit control
  // ---------------------------------------------------------------------------

  logic               unit_valid;
  logic               unit_ready;
  unit_t              unit;

  logic               load_valid;
  unit_t              load_unit;
  logic               load_ready;
  logic               template_done;
  logic               intra_free;

  logic               weight_start;
  unit_t              weight_unit;
  logic               weight_slot;
  logic               weight_done;

  logic [1:0]         win_complete;
  logic [1:0]         win_in_use;
  logic               release_valid;
  logic               release_window;

  unit_t              exec_unit;
  logic               exec_slot;
  logic               search_start;
  logic               search_done;
  logic signed [4:0]  search_dx;
  logic signed [4:0]  search_dy;
  logic               interp_start;
  logic signed [4:0]  interp_dx;
  logic signed [4:0]  interp_dy;
  logic               interp_done;
  logic [9:0]         interp_words;

  logic               blend_start;
  unit_t              blend_unit;
  logic               blend_slot;
  logic [9:0]         blend_words;
  logic               blend_done;

  logic               search_rd_valid;
  logic               search_rd_window;
  logic [1:0]         search_rd_comp;
  logic [6:0]         search_rd_row;
  logic [6:0]         search_rd_col;
  logic               search_rd_data_valid;
  logic               interp_rd_valid;
  logic               interp_rd_window;
  logic [1:0]         interp_rd_comp;
  logic [6:0]         interp_rd_row;
  logic [6:0]         interp_rd_col;
  logic               interp_rd_data_valid;
  logic               win_rd_valid;
  logic               win_rd_window;
  logic [1:0]         win_rd_comp;
  logic [6:0]         win_rd_row;
  logic [6:0]         win_rd_col;
  logic               win_rd_data_valid;
  logic [239:0]       win_rd_data;

  gpm_intake u_intake (
    .clk        (clk),
    .rst        (rst_leaf[0]),
    .desc_valid (desc_beat_valid),
    .desc_ready (desc_beat_ready),
    .desc_data  (desc_beat_data),
    .unit_valid (unit_valid),
    .unit_ready (unit_ready),
    .unit       (unit)
  );

  gpm_control u_control (
    .clk                  (clk),
    .rst                  (rst_leaf[1]),
    .unit_valid           (unit_valid),
    .unit_ready           (unit_ready),
    .unit                 (unit),
    .load_valid           (load_valid),
    .load_unit            (load_unit),
    .load_ready           (load_ready),
    .template_done        (template_done),
    .weight_start         (weight_start),
    .weight_unit          (weight_unit),
    .weight_slot          (weight_slot),
    .weight_done          (weight_done),
    .win_complete         (win_complete),
    .win_in_use           (win_in_use),
    .release_valid        (release_valid),
    .release_window       (release_window),
    .exec_unit            (exec_unit),
    .exec_slot            (exec_slot),
    .search_start         (search_start),
    .search_done          (search_done),
    .search_dx            (search_dx),
    .search_dy            (search_dy),
    .interp_start         (interp_start),
    .interp_dx            (interp_dx),
    .interp_dy            (interp_dy),
    .interp_done          (interp_done),
    .interp_words         (interp_words),
    .blend_start          (blend_start),
    .blend_unit           (blend_unit),
    .blend_slot           (blend_slot),
    .blend_words          (blend_words),
    .blend_done           (blend_done),
    .search_rd_valid      (search_rd_valid),
    .search_rd_window     (search_rd_window),
    .search_rd_comp       (search_rd_comp),
    .search_rd_row        (search_rd_row),
    .search_rd_col        (search_rd_col),
    .search_rd_data_valid (search_rd_data_valid),
    .interp_rd_valid      (interp_rd_valid),
    .interp_rd_window     (interp_rd_window),
    .interp_rd_comp       (interp_rd_comp),
    .interp_rd_row        (interp_rd_row),
    .interp_rd_col        (interp_rd_col),
    .interp_rd_data_valid (interp_rd_data_valid),
    .win_rd_valid         (win_rd_valid),
    .win_rd_window        (win_rd_window),
    .win_rd_comp          (win_rd_comp),
    .win_rd_row           (win_rd_row),
    .win_rd_col           (win_rd_col),
    .win_rd_data_valid    (win_rd_data_valid)
  );

  // ---------------------------------------------------------------------------
  // Reference windows and template search
  // ---------------------------------------------------------------------------

  logic        tp_rd_valid;
  logic        tp_rd_part;
  logic [1:0]  tp_rd_line;
  logic [2:0]  tp_rd_beat;
  logic        tp_rd_data_valid;
  logic [79:0] tp_rd_data;

  gpm_refwin u_refwin (
    .clk            (clk),
    .rst            (rst_leaf[2]),
    .test_enable    (scan_en),
    .wr_valid       (refw_beat_valid),
    .wr_ready       (refw_beat_ready),
    .wr_data        ({6'd0, refw_beat_data}),
    .win_complete   (win_complete),
    .release_valid  (release_valid),
    .release_window (release_window),
    .win_in_use     (win_in_use),
    .rd_valid       (win_rd_valid),
    .rd_window      (win_rd_window),
    .rd_comp        (win_rd_comp),
    .rd_row         (win_rd_row),
    .rd_col         (win_rd_col),
    .rd_data_valid  (win_rd_data_valid),
    .rd_data        (win_rd_data)
  );

  gpm_sad #(
    .LANES (LANES)
  ) u_sad (
    .clk              (clk),
    .rst              (rst_leaf[3]),
    .test_enable      (scan_en),
    .start            (search_start),
    .unit             (exec_unit),
    .done             (search_done),
    .best_dx          (search_dx),
    .best_dy          (search_dy),
    .rd_valid         (search_rd_valid),
    .rd_window        (search_rd_window),
    .rd_comp          (search_rd_comp),
    .rd_row           (search_rd_row),
    .rd_col           (search_rd_col),
    .rd_data_valid    (search_rd_data_valid),
    .rd_data          (win_rd_data),
    .tp_rd_valid      (tp_rd_valid),
    .tp_rd_part       (tp_rd_part),
    .tp_rd_line       (tp_rd_line),
    .tp_rd_beat       (tp_rd_beat),
    .tp_rd_data_valid (tp_rd_data_valid),
    .tp_rd_data       (tp_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Neighbor lines
  // ---------------------------------------------------------------------------

  logic        ref_valid;
  logic [1:0]  ref_comp;
  logic [2:0]  ref_group;
  logic [3:0]  ref_beat;
  logic [79:0] ref_data;

  gpm_neighbor u_neighbor (
    .clk               (clk),
    .rst               (rst_leaf[4]),
    .unit_load         (load_valid),
    .unit              (load_unit),
    .load_ready        (load_ready),
    .intra_free        (intra_free),
    .template_done     (template_done),
    .beat_valid        (recon_beat_valid),
    .beat_ready        (recon_beat_ready),
    .beat_data         (recon_beat_data),
    .beat_occupancy    (recon_occupancy),
    .port_hold         (recon_hold),
    .port_hold_on_take (recon_hold_on_take),
    .ref_valid         (ref_valid),
    .ref_comp          (ref_comp),
    .ref_group         (ref_group),
    .ref_beat          (ref_beat),
    .ref_data          (ref_data),
    .tp_rd_valid       (tp_rd_valid),
    .tp_rd_part        (tp_rd_part),
    .tp_rd_line        (tp_rd_line),
    .tp_rd_beat        (tp_rd_beat),
    .tp_rd_data_valid  (tp_rd_data_valid),
    .tp_rd_data        (tp_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Inter side
  // ---------------------------------------------------------------------------

  logic         ib_wr_valid;
  logic         ib_wr_slot;
  logic [9:0]   ib_wr_word;
  logic [127:0] ib_wr_data;
  logic         ib_rd_valid;
  logic         ib_rd_slot;
  logic [9:0]   ib_rd_word;
  logic         ib_rd_ready;
  logic         ib_rd_data_valid;
  logic [127:0] ib_rd_data;

  gpm_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk           (clk),
    .rst           (rst_leaf[5]),
    .test_enable   (scan_en),
    .start         (interp_start),
    .unit          (exec_unit),
    .slot          (exec_slot),
    .dx            (interp_dx),
    .dy            (interp_dy),
    .done          (interp_done),
    .words_written (interp_words),
    .rd_valid      (interp_rd_valid),
    .rd_window     (interp_rd_window),
    .rd_comp       (interp_rd_comp),
    .rd_row        (interp_rd_row),
    .rd_col        (interp_rd_col),
    .rd_data_valid (interp_rd_data_valid),
    .rd_data       (win_rd_data),
    .wr_valid      (ib_wr_valid),
    .wr_slot       (ib_wr_slot),
    .wr_word       (ib_wr_word),
    .wr_data       (ib_wr_data)
  );

  gpm_interbuf u_interbuf (
    .clk           (clk),
    .rst           (rst_leaf[6]),
    .wr_valid      (ib_wr_valid),
    .wr_slot       (ib_wr_slot),
    .wr_word       (ib_wr_word),
    .wr_data       (ib_wr_data),
    .rd_valid      (ib_rd_valid),
    .rd_slot       (ib_rd_slot),
    .rd_word       (ib_rd_word),
    .rd_ready      (ib_rd_ready),
    .rd_data_valid (ib_rd_data_valid),
    .rd_data       (ib_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Intra side
  // ---------------------------------------------------------------------------

  logic        intra_valid;
  logic        intra_ready;
  logic [79:0] intra_data;

  gpm_intra #(
    .LANES (LANES)
  ) u_intra (
    .clk         (clk),
    .rst         (rst_leaf[7]),
    .test_enable (scan_en),
    .unit_load   (load_valid),
    .unit        (load_unit),
    .intra_free  (intra_free),
    .ref_valid   (ref_valid),
    .ref_comp    (ref_comp),
    .ref_group   (ref_group),
    .ref_beat    (ref_beat),
    .ref_data    (ref_data),
    .pred_valid  (intra_valid),
    .pred_ready  (intra_ready),
    .pred_data   (intra_data)
  );

  // ---------------------------------------------------------------------------
  // Weights and blend
  // ---------------------------------------------------------------------------

  logic        mk_rd_valid;
  logic        mk_rd_slot;
  logic [7:0]  mk_rd_addr;
  logic        mk_rd_data_valid;
  logic [63:0] mk_rd_data;
  logic        out_valid;
  logic        out_ready;
  logic [79:0] out_data;

  gpm_weight_gen u_weight (
    .clk           (clk),
    .rst           (rst_leaf[8]),
    .test_enable   (scan_en),
    .start         (weight_start),
    .unit          (weight_unit),
    .slot          (weight_slot),
    .done          (weight_done),
    .rd_valid      (mk_rd_valid),
    .rd_slot       (mk_rd_slot),
    .rd_addr       (mk_rd_addr),
    .rd_data_valid (mk_rd_data_valid),
    .rd_data       (mk_rd_data)
  );

  gpm_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk              (clk),
    .rst              (rst_leaf[9]),
    .test_enable      (scan_en),
    .start            (blend_start),
    .unit             (blend_unit),
    .slot             (blend_slot),
    .done             (blend_done),
    .words_written    (blend_words),
    .ib_rd_valid      (ib_rd_valid),
    .ib_rd_slot       (ib_rd_slot),
    .ib_rd_word       (ib_rd_word),
    .ib_rd_ready      (ib_rd_ready),
    .ib_rd_data_valid (ib_rd_data_valid),
    .ib_rd_data       (ib_rd_data),
    .mk_rd_valid      (mk_rd_valid),
    .mk_rd_slot       (mk_rd_slot),
    .mk_rd_addr       (mk_rd_addr),
    .mk_rd_data_valid (mk_rd_data_valid),
    .mk_rd_data       (mk_rd_data),
    .intra_valid      (intra_valid),
    .intra_ready      (intra_ready),
    .intra_data       (intra_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data)
  );

  // ---------------------------------------------------------------------------
  // Prediction output
  // ---------------------------------------------------------------------------

  gpm_output u_output (
    .clk        (clk),
    .rst        (rst_early[3]),
    .in_valid   (out_valid),
    .in_ready   (out_ready),
    .in_data    (out_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data)
  );

endmodule
