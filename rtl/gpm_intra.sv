// ============================================================================
// gpm_intra.sv : intra side, reference capture and prediction stream
// ============================================================================

module gpm_intra #(
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,
  input  logic            unit_load,
  input  gpm_pkg::unit_t  unit,
  output logic            intra_free,
  input  logic            ref_valid,
  input  logic [1:0]      ref_comp,
  input  logic [2:0]      ref_group,
  input  logic [3:0]      ref_beat,
  input  logic [79:0]     ref_data,
  output logic            pred_valid,
  input  logic            pred_ready,
  output logic [79:0]     pred_data
);

  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam int DEPTH = 8;

  localparam logic [2:0] GROUP_ROW    = 3'd0;
  localparam logic [2:0] GROUP_COLUMN = 3'd1;
  localparam logic [2:0] GROUP_CORNER = 3'd2;
  localparam logic [2:0] GROUP_RIGHT  = 3'd3;
  localparam logic [2:0] GROUP_BELOW  = 3'd4;

  // ===========================================================================
  // Unit decode
  // ===========================================================================

  // Sklansky prefix add with a carry in
  function automatic logic [11:0] add12(input logic [11:0] a, input logic [11:0] b, input logic carry_in);
    logic [11:0] carry_generate;
    logic [11:0] carry_propagate;
    int          source;
    carry_generate     = a & b;
    carry_propagate    = a ^ b;
    carry_generate[0]  = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int step = 0; (1 << step) < 12; step++) begin
      for (int i = 0; i < 12; i++) begin
        if (((i >> step) & 1) == 1) begin
          source             = ((i >> (step + 1)) << (step + 1)) + (1 << step) - 1;
          carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[source]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[source];
        end
      end
    end
    return (a ^ b) ^ {carry_generate[10:0], carry_in};
  endfunction

  // the same at 18 bits
  function automatic logic [17:0] add18(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [17:0] carry_generate;
    logic [17:0] carry_propagate;
    int          source;
    carry_generate     = a & b;
    carry_propagate    = a ^ b;
    carry_generate[0]  = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int step = 0; (1 << step) < 18; step++) begin
      for (int i = 0; i < 18; i++) begin
        if (((i >> step) & 1) == 1) begin
          source             = ((i >> (step + 1)) << (step + 1)) + (1 << step) - 1;
          carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[source]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[source];
        end
      end
    end
    return (a ^ b) ^ {carry_generate[16:0], carry_in};
  endfunction

  gpm_pkg::unit_t unit_q;
  logic           busy_q;
  logic [9:0]     taken_q;
  logic           pop;
  logic           start_q;
  logic           start_param_q;
  logic           start_load_q;
  logic           start_sequence_q;

  always_ff @(posedge clk) begin
    if (unit_load) begin
      unit_q <= unit;
    end
  end

  // Mode decode: wide-angle mapping, angle of the mapped mode, and round(16384 /
  // |angle|) for the negative angles, as one table over the mode with the
  // aspect ratio of the unit. Each entry is {vertical, negative, angle,
  // inverse}. The inverse of a non-negative angle is never used.
  function automatic logic [26:0] decode_mode(input logic [6:0] mode, input logic [3:1] wide_up, input logic [3:1] wide_down);
    logic [26:0] decode;
    case (mode)
      7'd0:    decode = {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd1:    decode = {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd2:    decode = wide_up[1] ? {1'b1, 1'b0, 10'sd35, 15'd565} : {1'b0, 1'b0, 10'sd32, 15'd512};
      7'd3:    decode = wide_up[1] ? {1'b1, 1'b0, 10'sd39, 15'd512} : {1'b0, 1'b0, 10'sd29, 15'd512};
      7'd4:    decode = wide_up[1] ? {1'b1, 1'b0, 10'sd45, 15'd512} : {1'b0, 1'b0, 10'sd26, 15'd512};
      7'd5:    decode = wide_up[1] ? {1'b1, 1'b0, 10'sd51, 15'd512} : {1'b0, 1'b0, 10'sd23, 15'd512};
      7'd6:    decode = wide_up[1] ? {1'b1, 1'b0, 10'sd57, 15'd512} : {1'b0, 1'b0, 10'sd20, 15'd512};
      7'd7:    decode = wide_up[1] ? {1'b1, 1'b0, 10'sd64, 15'd512} : {1'b0, 1'b0, 10'sd18, 15'd512};
      7'd8:    decode = wide_up[2] ? {1'b1, 1'b0, 10'sd73, 15'd512} : {1'b0, 1'b0, 10'sd16, 15'd512};
      7'd9:    decode = wide_up[2] ? {1'b1, 1'b0, 10'sd86, 15'd512} : {1'b0, 1'b0, 10'sd14, 15'd512};
      7'd10:   decode = wide_up[2] ? {1'b1, 1'b0, 10'sd102, 15'd630} : {1'b0, 1'b0, 10'sd12, 15'd512};
      7'd11:   decode = wide_up[2] ? {1'b1, 1'b0, 10'sd128, 15'd512} : {1'b0, 1'b0, 10'sd10, 15'd512};
      7'd12:   decode = wide_up[3] ? {1'b1, 1'b0, 10'sd171, 15'd512} : {1'b0, 1'b0, 10'sd8, 15'd512};
      7'd13:   decode = wide_up[3] ? {1'b1, 1'b0, 10'sd256, 15'd512} : {1'b0, 1'b0, 10'sd6, 15'd512};
      7'd14:   decode = {1'b0, 1'b0, 10'sd4, 15'd512};
      7'd15:   decode = {1'b0, 1'b0, 10'sd3, 15'd512};
      7'd16:   decode = {1'b0, 1'b0, 10'sd2, 15'd512};
      7'd17:   decode = {1'b0, 1'b0, 10'sd1, 15'd512};
      7'd18:   decode = {1'b0, 1'b0, 10'sd0, 15'd512};
      7'd19:   decode = {1'b0, 1'b1, -10'sd1, 15'd16384};
      7'd20:   decode = {1'b0, 1'b1, -10'sd2, 15'd8192};
      7'd21:   decode = {1'b0, 1'b1, -10'sd3, 15'd5461};
      7'd22:   decode = {1'b0, 1'b1, -10'sd4, 15'd4096};
      7'd23:   decode = {1'b0, 1'b1, -10'sd6, 15'd2731};
      7'd24:   decode = {1'b0, 1'b1, -10'sd8, 15'd2048};
      7'd25:   decode = {1'b0, 1'b1, -10'sd10, 15'd1638};
      7'd26:   decode = {1'b0, 1'b1, -10'sd12, 15'd1365};
      7'd27:   decode = {1'b0, 1'b1, -10'sd14, 15'd1170};
      7'd28:   decode = {1'b0, 1'b1, -10'sd16, 15'd1024};
      7'd29:   decode = {1'b0, 1'b1, -10'sd18, 15'd910};
      7'd30:   decode = {1'b0, 1'b1, -10'sd20, 15'd819};
      7'd31:   decode = {1'b0, 1'b1, -10'sd23, 15'd712};
      7'd32:   decode = {1'b0, 1'b1, -10'sd26, 15'd630};
      7'd33:   decode = {1'b0, 1'b1, -10'sd29, 15'd565};
      7'd34:   decode = {1'b1, 1'b1, -10'sd32, 15'd512};
      7'd35:   decode = {1'b1, 1'b1, -10'sd29, 15'd565};
      7'd36:   decode = {1'b1, 1'b1, -10'sd26, 15'd630};
      7'd37:   decode = {1'b1, 1'b1, -10'sd23, 15'd712};
      7'd38:   decode = {1'b1, 1'b1, -10'sd20, 15'd819};
      7'd39:   decode = {1'b1, 1'b1, -10'sd18, 15'd910};
      7'd40:   decode = {1'b1, 1'b1, -10'sd16, 15'd1024};
      7'd41:   decode = {1'b1, 1'b1, -10'sd14, 15'd1170};
      7'd42:   decode = {1'b1, 1'b1, -10'sd12, 15'd1365};
      7'd43:   decode = {1'b1, 1'b1, -10'sd10, 15'd1638};
      7'd44:   decode = {1'b1, 1'b1, -10'sd8, 15'd2048};
      7'd45:   decode = {1'b1, 1'b1, -10'sd6, 15'd2731};
      7'd46:   decode = {1'b1, 1'b1, -10'sd4, 15'd4096};
      7'd47:   decode = {1'b1, 1'b1, -10'sd3, 15'd5461};
      7'd48:   decode = {1'b1, 1'b1, -10'sd2, 15'd8192};
      7'd49:   decode = {1'b1, 1'b1, -10'sd1, 15'd16384};
      7'd50:   decode = {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd51:   decode = {1'b1, 1'b0, 10'sd1, 15'd512};
      7'd52:   decode = {1'b1, 1'b0, 10'sd2, 15'd512};
      7'd53:   decode = {1'b1, 1'b0, 10'sd3, 15'd512};
      7'd54:   decode = {1'b1, 1'b0, 10'sd4, 15'd512};
      7'd55:   decode = wide_down[3] ? {1'b0, 1'b0, 10'sd256, 15'd512} : {1'b1, 1'b0, 10'sd6, 15'd512};
      7'd56:   decode = wide_down[3] ? {1'b0, 1'b0, 10'sd171, 15'd512} : {1'b1, 1'b0, 10'sd8, 15'd512};
      7'd57:   decode = wide_down[2] ? {1'b0, 1'b0, 10'sd128, 15'd512} : {1'b1, 1'b0, 10'sd10, 15'd512};
      7'd58:   decode = wide_down[2] ? {1'b0, 1'b0, 10'sd102, 15'd630} : {1'b1, 1'b0, 10'sd12, 15'd512};
      7'd59:   decode = wide_down[2] ? {1'b0, 1'b0, 10'sd86, 15'd512} : {1'b1, 1'b0, 10'sd14, 15'd512};
      7'd60:   decode = wide_down[2] ? {1'b0, 1'b0, 10'sd73, 15'd512} : {1'b1, 1'b0, 10'sd16, 15'd512};
      7'd61:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd64, 15'd512} : {1'b1, 1'b0, 10'sd18, 15'd512};
      7'd62:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd57, 15'd512} : {1'b1, 1'b0, 10'sd20, 15'd512};
      7'd63:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd51, 15'd512} : {1'b1, 1'b0, 10'sd23, 15'd512};
      7'd64:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd45, 15'd512} : {1'b1, 1'b0, 10'sd26, 15'd512};
      7'd65:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd39, 15'd512} : {1'b1, 1'b0, 10'sd29, 15'd512};
      7'd66:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd35, 15'd565} : {1'b1, 1'b0, 10'sd32, 15'd512};
      7'd67:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd0, 15'd512} : {1'b1, 1'b0, 10'sd35, 15'd565};
      7'd68:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd0, 15'd512} : {1'b1, 1'b0, 10'sd39, 15'd512};
      7'd69:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd32, 15'd512} : {1'b1, 1'b0, 10'sd45, 15'd512};
      7'd70:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd29, 15'd512} : {1'b1, 1'b0, 10'sd51, 15'd512};
      7'd71:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd26, 15'd512} : {1'b1, 1'b0, 10'sd57, 15'd512};
      7'd72:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd23, 15'd512} : {1'b1, 1'b0, 10'sd64, 15'd512};
      7'd73:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd20, 15'd512} : {1'b1, 1'b0, 10'sd73, 15'd512};
      7'd74:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd18, 15'd512} : {1'b1, 1'b0, 10'sd86, 15'd512};
      7'd75:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd16, 15'd512} : {1'b1, 1'b0, 10'sd102, 15'd630};
      7'd76:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd14, 15'd512} : {1'b1, 1'b0, 10'sd128, 15'd512};
      7'd77:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd12, 15'd512} : {1'b1, 1'b0, 10'sd171, 15'd512};
      7'd78:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd10, 15'd512} : {1'b1, 1'b0, 10'sd256, 15'd512};
      7'd79:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd8, 15'd512} : {1'b1, 1'b0, 10'sd341, 15'd512};
      7'd80:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd6, 15'd512} : {1'b1, 1'b1, -10'sd512, 15'd512};
      7'd81:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd4, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd82:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd3, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd83:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd2, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd84:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd1, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd85:   decode = wide_down[1] ? {1'b0, 1'b0, 10'sd0, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd86:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd1, 15'd16384} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd87:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd2, 15'd8192} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd88:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd3, 15'd5461} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd89:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd4, 15'd4096} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd90:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd6, 15'd2731} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd91:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd8, 15'd2048} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd92:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd10, 15'd1638} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd93:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd12, 15'd1365} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd94:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd14, 15'd1170} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd95:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd16, 15'd1024} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd96:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd18, 15'd910} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd97:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd20, 15'd819} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd98:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd23, 15'd712} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd99:   decode = wide_down[1] ? {1'b0, 1'b1, -10'sd26, 15'd630} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd100:  decode = wide_down[1] ? {1'b0, 1'b1, -10'sd29, 15'd565} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd101:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd32, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd102:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd29, 15'd565} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd103:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd26, 15'd630} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd104:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd23, 15'd712} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd105:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd20, 15'd819} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd106:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd18, 15'd910} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd107:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd16, 15'd1024} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd108:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd14, 15'd1170} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd109:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd12, 15'd1365} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd110:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd10, 15'd1638} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd111:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd8, 15'd2048} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd112:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd6, 15'd2731} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd113:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd4, 15'd4096} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd114:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd3, 15'd5461} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd115:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd2, 15'd8192} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd116:  decode = wide_down[1] ? {1'b1, 1'b1, -10'sd1, 15'd16384} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd117:  decode = {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd118:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd1, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd119:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd2, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd120:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd3, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd121:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd4, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd122:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd6, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd123:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd8, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd124:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd10, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd125:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd12, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      7'd126:  decode = wide_down[1] ? {1'b1, 1'b0, 10'sd14, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
      default: decode = wide_down[1] ? {1'b1, 1'b0, 10'sd16, 15'd512} : {1'b1, 1'b0, 10'sd0, 15'd512};
    endcase
    return decode;
  endfunction

  logic [2:0]        unit_log_width;
  logic [2:0]        unit_log_height;
  logic [3:1]        wide_up;
  logic [3:1]        wide_down;
  logic signed [9:0] angle;
  logic              mode_planar;
  logic              mode_dc;
  logic              mode_vertical;
  logic              mode_negative;
  logic [14:0]       inverse;

  assign unit_log_width  = 3'd3 + 3'(unit.width_code);
  assign unit_log_height = 3'd3 + 3'(unit.height_code);
  assign mode_planar     = unit.intra_mode == 7'd0;
  assign mode_dc         = unit.intra_mode == 7'd1;

  // the width exceeds the height by a factor of at least 2^r, or the reverse
  always_comb begin
    for (int r = 1; r <= 3; r++) begin
      wide_up[r]   = {1'b0, unit.width_code} >= {1'b0, unit.height_code} + 3'(r);
      wide_down[r] = {1'b0, unit.height_code} >= {1'b0, unit.width_code} + 3'(r);
    end
  end

  assign {mode_vertical, mode_negative, angle, inverse} = decode_mode(unit.intra_mode, wide_up, wide_down);

  // Mode flags are copied per lane for the position stage and the lanes,
  // because one copy would fan out to every lane.
  logic              position_dc_q       [0:LANES-1];
  logic              position_planar_q   [0:LANES-1];
  logic              lane_dc_q           [0:LANES-1];
  logic              lane_planar_q       [0:LANES-1];

  always_ff @(posedge clk) begin
    if (unit_load) begin
      for (int k = 0; k < LANES; k++) begin
        position_dc_q[k]       <= mode_dc;
        position_planar_q[k]   <= mode_planar;
        lane_dc_q[k]           <= mode_dc;
        lane_planar_q[k]       <= mode_planar;
      end
    end
  end

  // decoded unit
  logic              planar_q;
  logic              dc_q;
  logic              vertical_q;
  logic              project_q;
  logic signed [9:0] angle_q;
  logic [7:0]        offset_q;
  logic [2:0]        log_width_q;
  logic [2:0]        log_height_q;
  logic [14:0]       inverse_q;
  logic [2:0]        reach_log_q;
  logic [8:0]        step_high_q [1:8];
  logic [8:0]        step_low_q  [1:8];
  logic [9:0]        unit_beats_q;
  logic [7:0]        row_count_q        [0:1];
  logic [7:0]        column_count_q     [0:1];
  logic [2:0]        log_width_class_q  [0:1];
  logic [2:0]        log_height_class_q [0:1];
  logic [6:0]        width_class_q      [0:1];
  logic [6:0]        height_class_q     [0:1];

  always_ff @(posedge clk) begin
    if (unit_load) begin
      planar_q     <= mode_planar;
      dc_q         <= mode_dc;
      vertical_q   <= mode_vertical;
      reach_log_q  <= mode_vertical ? unit_log_height : unit_log_width;
      project_q    <= mode_planar | mode_negative;
      angle_q      <= (mode_planar | mode_dc) ? 10'sd0 : angle;
      offset_q     <= mode_planar ? 8'd64 : (mode_negative ? 8'd63 : 8'd0);
      log_width_q  <= unit_log_width;
      log_height_q <= unit_log_height;
      unit_beats_q <= 10'((15'd3 << (4'(unit_log_width) + 4'(unit_log_height))) >> 4);
      inverse_q    <= inverse;
      for (int c = 0; c < 2; c++) begin
        row_count_q[c]        <= unit.above_avail ? (8'd1 << (unit_log_width - 3'(c))) + (8'(unit.above_right) << (2 - c)) : 8'd0;
        column_count_q[c]     <= unit.left_avail ? (8'd1 << (unit_log_height - 3'(c))) + (8'(unit.below_left) << (2 - c)) : 8'd0;
        log_width_class_q[c]  <= unit_log_width - 3'(c);
        log_height_class_q[c] <= unit_log_height - 3'(c);
        width_class_q[c]      <= 7'd1 << (unit_log_width - 3'(c));
        height_class_q[c]     <= 7'd1 << (unit_log_height - 3'(c));
      end
    end
  end

  // Projection steps t * inverse, a cycle after the load. The odd multiples
  // are single adds whose upper half takes the lower half's carry into a
  // prefix adder, so no carry ripples through all 18 bits.
  logic [17:0] inverse_wide;
  logic [9:0]  triple_low;
  logic [9:0]  five_low;
  logic [9:0]  seven_low;
  logic [17:0] step_product [1:8];

  assign inverse_wide = 18'(inverse_q);
  assign triple_low   = {1'b0, inverse_wide[7:0], 1'b0} + {1'b0, inverse_wide[8:0]};
  assign five_low     = {1'b0, inverse_wide[6:0], 2'b00} + {1'b0, inverse_wide[8:0]};
  assign seven_low    = {1'b0, inverse_wide[5:0], 3'b000} - {1'b0, inverse_wide[8:0]};

  always_comb begin
    step_product[1] = inverse_wide;
    step_product[2] = inverse_wide << 1;
    step_product[3] = {9'(add12(12'(inverse_wide[16:8]), 12'(inverse_wide[17:9]), triple_low[9])), triple_low[8:0]};
    step_product[4] = inverse_wide << 2;
    step_product[5] = {9'(add12(12'(inverse_wide[15:7]), 12'(inverse_wide[17:9]), five_low[9])), five_low[8:0]};
    step_product[6] = step_product[3] << 1;
    step_product[7] = {9'(add12(12'(inverse_wide[14:6]), 12'(~inverse_wide[17:9]), ~seven_low[9])), seven_low[8:0]};
    step_product[8] = inverse_wide << 3;
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      for (int t = 1; t <= 8; t++) begin
        step_high_q[t] <= step_product[t][17:9];
        step_low_q[t]  <= step_product[t][8:0];
      end
    end
  end

  // Start pulse, with copies for the parameter and run bound selects. The
  // sequencer starts a cycle later, from multiples of the angle registered
  // at the start.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q          <= 1'b0;
      start_param_q    <= 1'b0;
      start_load_q     <= 1'b0;
      start_sequence_q <= 1'b0;
    end else begin
      start_q          <= unit_load;
      start_param_q    <= unit_load;
      start_load_q     <= unit_load;
      start_sequence_q <= start_q;
    end
  end

  // ===========================================================================
  // Component parameters
  // ===========================================================================

  logic [1:0] served_q;
  logic       switch_now;
  logic [1:0] switch_comp;
  logic       param_load;
  logic       param_chroma;

  // The parameters load for luma at the start and for chroma at a component
  // switch, which only ever goes to Cb or Cr.
  assign param_load   = start_q | switch_now;
  assign param_chroma = ~start_param_q;

  // block of one component and its reference runs
  logic [2:0] next_log_width;
  logic [2:0] next_log_height;
  logic [6:0] next_width;
  logic [6:0] next_height;
  logic [7:0] next_row_count;
  logic [7:0] next_column_count;
  logic [7:0] next_main_length;
  logic [7:0] next_side_length;
  logic [7:0] next_main_count;
  logic [7:0] next_side_count;

  assign next_log_width    = param_chroma ? log_width_class_q[1] : log_width_class_q[0];
  assign next_log_height   = param_chroma ? log_height_class_q[1] : log_height_class_q[0];
  assign next_width        = param_chroma ? width_class_q[1] : width_class_q[0];
  assign next_height       = param_chroma ? height_class_q[1] : height_class_q[0];
  assign next_row_count    = param_chroma ? row_count_q[1] : row_count_q[0];
  assign next_column_count = param_chroma ? column_count_q[1] : column_count_q[0];
  assign next_main_length  = vertical_q ? 8'(next_width) : 8'(next_height);
  assign next_side_length  = vertical_q ? 8'(next_height) : 8'(next_width);
  assign next_main_count   = vertical_q ? next_row_count : next_column_count;
  assign next_side_count   = vertical_q ? next_column_count : next_row_count;

  // sample source of a main or side index: group, beat and lane
  function automatic logic [9:0] main_source(input logic [7:0] index, input logic [7:0] length, input logic vertical);
    logic [7:0] rest;
    logic [2:0] group;
    if (index < length) begin
      rest  = index;
      group = vertical ? GROUP_ROW : GROUP_COLUMN;
    end else begin
      rest  = index - length;
      group = vertical ? GROUP_RIGHT : GROUP_BELOW;
    end
    return {group, rest[6:3], rest[2:0]};
  endfunction

  function automatic logic [9:0] side_source(input logic [7:0] index, input logic [7:0] length, input logic vertical);
    logic [7:0] rest;
    logic [2:0] group;
    if (index < length) begin
      rest  = index;
      group = vertical ? GROUP_COLUMN : GROUP_ROW;
    end else begin
      rest  = index - length;
      group = vertical ? GROUP_BELOW : GROUP_RIGHT;
    end
    return {group, rest[6:3], rest[2:0]};
  endfunction

  // substitution sources, constant 512 when nothing is available
  logic       next_main_fill_const;
  logic [9:0] next_main_fill_source;
  logic       next_side_fill_const;
  logic [9:0] next_side_fill_source;
  logic       next_corner_real;
  logic       next_corner_const;
  logic [9:0] next_corner_source;
  logic [7:0] luma_spare;
  logic [7:0] chroma_spare_q;

  always_comb begin
    next_main_fill_const  = 1'b0;
    next_side_fill_const  = 1'b0;
    next_corner_const     = 1'b0;
    next_main_fill_source = '0;
    next_side_fill_source = '0;
    next_corner_source    = '0;
    if (next_main_count != 8'd0) begin
      next_main_fill_source = main_source(next_main_count - 8'd1, next_main_length, vertical_q);
    end else if (next_side_count != 8'd0) begin
      next_main_fill_source = side_source(8'd0, next_side_length, vertical_q);
    end else begin
      next_main_fill_const = 1'b1;
    end
    if (next_side_count != 8'd0) begin
      next_side_fill_source = side_source(next_side_count - 8'd1, next_side_length, vertical_q);
    end else if (next_main_count != 8'd0) begin
      next_side_fill_source = main_source(8'd0, next_main_length, vertical_q);
    end else begin
      next_side_fill_const = 1'b1;
    end
    if (unit_q.left_avail) begin
      next_corner_source = vertical_q ? side_source(8'd0, next_side_length, 1'b1) : main_source(8'd0, next_main_length, 1'b0);
    end else if (unit_q.above_avail) begin
      next_corner_source = vertical_q ? main_source(8'd0, next_main_length, 1'b1) : side_source(8'd0, next_side_length, 1'b0);
    end else begin
      next_corner_const = 1'b1;
    end
  end

  assign next_corner_real = unit_q.above_avail & unit_q.left_avail;

  // Room under the projection limit, less one. The reach less one is the
  // complement of the shifted angle, so no adder sits on the path. The chroma
  // figure is kept in a register so the start select only picks between two
  // ready values.
  function automatic logic [7:0] projection_spare(input logic signed [9:0] angle, input logic [2:0] log_size,
                                                  input logic [6:0] height, input logic planar, input logic project);
    logic signed [16:0] reach_less;
    logic [7:0]         spare;
    reach_less = ~((17'(angle) <<< log_size) >>> 5);
    if (!project) begin
      spare = 8'hff;
    end else if (planar) begin
      spare = 8'(height) - 8'd1;
    end else if (reach_less > 17'sd62) begin
      spare = 8'd62;
    end else begin
      spare = 8'(reach_less);
    end
    return spare;
  endfunction

  assign luma_spare = projection_spare(angle_q, reach_log_q, height_class_q[0], planar_q, project_q);

  always_ff @(posedge clk) begin
    chroma_spare_q <= projection_spare(angle_q, vertical_q ? log_height_class_q[1] : log_width_class_q[1], height_class_q[1], planar_q, project_q);
  end

  logic [2:0] log_width_c_q;
  logic [2:0] log_height_c_q;
  logic [2:0] dc_log_width_q;
  logic [2:0] dc_log_height_q;
  logic [6:0] width_c_q;
  logic [6:0] height_c_q;
  logic [7:0] far_below_index_q;
  logic [7:0] main_length_q;
  logic [7:0] side_length_q;
  logic [7:0] main_count_q;
  logic [7:0] side_count_q;
  logic [9:0] main_fill_source_q;
  logic [9:0] side_fill_source_q;
  logic [9:0] corner_source_q;
  logic [7:0] main_fill_low_q;
  logic       above_q;
  logic       left_q;

  always_ff @(posedge clk) begin
    if (param_load) begin
      log_width_c_q      <= next_log_width;
      log_height_c_q     <= next_log_height;
      dc_log_width_q     <= next_log_width;
      dc_log_height_q    <= next_log_height;
      width_c_q          <= next_width;
      height_c_q         <= next_height;
      far_below_index_q  <= 8'(next_height) + 8'd1;
      main_length_q      <= next_main_length;
      side_length_q      <= next_side_length;
      main_count_q       <= next_main_count;
      side_count_q       <= next_side_count;
      main_fill_low_q    <= offset_q + next_main_count + 8'd1;
      above_q            <= unit_q.above_avail;
      left_q             <= unit_q.left_avail;
    end
  end

  // ===========================================================================
  // Chroma reference store and replay
  // ===========================================================================

  // Chroma beats that arrive before their component is served wait here as
  // beats, and are replayed in return order through the same assembly stage.
  function automatic logic [4:0] slot_of(input logic [2:0] group, input logic [3:0] beat);
    logic [4:0] base;
    case (group)
      GROUP_ROW:    base = 5'd0;
      GROUP_COLUMN: base = 5'd4;
      GROUP_CORNER: base = 5'd8;
      GROUP_RIGHT:  base = 5'd9;
      default:      base = 5'd13;
    endcase
    return base + 5'(beat[1:0]);
  endfunction

  // beats of each chroma group
  logic [2:0] chroma_beats [0:7];
  logic [2:0] chroma_row_beats;
  logic [2:0] chroma_column_beats;
  logic [5:0] chroma_right;
  logic [5:0] chroma_below;

  assign chroma_row_beats    = (log_width_q == 3'd3) ? 3'd1 : 3'(1 << (log_width_q - 3'd4));
  assign chroma_column_beats = (log_height_q == 3'd3) ? 3'd1 : 3'(1 << (log_height_q - 3'd4));
  assign chroma_right        = 6'(unit_q.above_right) << 1;
  assign chroma_below        = 6'(unit_q.below_left) << 1;
  assign chroma_beats[0]     = unit_q.above_avail ? chroma_row_beats : 3'd0;
  assign chroma_beats[1]     = unit_q.left_avail ? chroma_column_beats : 3'd0;
  assign chroma_beats[2]     = 3'(unit_q.above_avail & unit_q.left_avail);
  assign chroma_beats[3]     = unit_q.above_avail ? 3'((chroma_right + 6'd7) >> 3) : 3'd0;
  assign chroma_beats[4]     = unit_q.left_avail ? 3'((chroma_below + 6'd7) >> 3) : 3'd0;
  assign chroma_beats[5]     = 3'd0;
  assign chroma_beats[6]     = 3'd0;
  assign chroma_beats[7]     = 3'd0;

  localparam int SLOTS = 34;

  logic [79:0]      slot_data     [0:SLOTS-1];
  logic [SLOTS-1:0] slot_filled_q;
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] replay_select;

  logic        replay_valid_q;
  logic [2:0]  replay_group_q;
  logic [3:0]  replay_beat_q;
  logic        port_luma;
  logic        port_served;
  logic        port_direct;
  logic        replay_filled;
  logic        replay_take;
  logic        replay_advance;
  logic [5:0]  port_index;
  logic        port_store;

  assign port_luma      = ref_valid & (ref_comp == 2'd0) & (served_q == 2'd0) & busy_q;
  assign port_served    = ref_valid & (ref_comp == served_q) & (served_q != 2'd0) & busy_q;
  assign port_direct    = port_served & replay_valid_q & (ref_group == replay_group_q) & (ref_beat == replay_beat_q);
  assign port_index     = 6'(slot_of(ref_group, ref_beat)) + ((ref_comp == 2'd2) ? 6'd17 : 6'd0);
  assign port_store     = ref_valid & (ref_comp != 2'd0) & ~port_direct & busy_q;

  // The replay slot is decoded one-hot from the replay group, beat and the
  // served component, so a code that names no slot reads as empty and zero.
  always_comb begin
    int slot;
    replay_select = '0;
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 1; c <= 2; c++) begin
          slot                = int'(slot_of(3'(g), 4'(b))) + ((c == 2) ? 17 : 0);
          replay_select[slot] = replay_select[slot] | ((replay_group_q == 3'(g)) & (replay_beat_q[1:0] == 2'(b)) & (served_q == 2'(c)));
        end
      end
    end
  end

  assign replay_filled  = |(replay_select & slot_filled_q);
  assign replay_take    = replay_valid_q & ~port_direct & replay_filled;
  assign replay_advance = port_direct | replay_take;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [79:0] beat_q;

    assign slot_write[s] = port_store & (port_index == 6'(s));

    gpm_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_write[s]),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat_q <= ref_data;
    end

    assign slot_data[s] = beat_q;
  end

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      slot_filled_q <= '0;
    end else begin
      slot_filled_q <= slot_filled_q | slot_write;
    end
  end

  // next beat of the served chroma component in return order
  logic       replay_next_valid;
  logic [2:0] replay_next_group;
  logic [3:0] replay_next_beat;
  logic [2:0] replay_from_group;
  logic [3:0] replay_from_beat;
  logic       replay_restart;

  assign replay_restart    = switch_now & (switch_comp != 2'd0);
  assign replay_from_group = replay_restart ? GROUP_ROW : replay_group_q;
  assign replay_from_beat  = replay_restart ? 4'd0 : replay_beat_q + 4'd1;

  always_comb begin
    logic found;
    found             = 1'b0;
    replay_next_group = GROUP_ROW;
    replay_next_beat  = 4'd0;
    if (replay_from_beat < 4'(chroma_beats[replay_from_group])) begin
      found             = 1'b1;
      replay_next_group = replay_from_group;
      replay_next_beat  = replay_from_beat;
    end
    for (int g = 0; g < 5; g++) begin
      if (!found && (3'(g) > replay_from_group) && (chroma_beats[g] != 3'd0)) begin
        found             = 1'b1;
        replay_next_group = 3'(g);
        replay_next_beat  = 4'd0;
      end
    end
    replay_next_valid = found;
  end

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      replay_valid_q <= 1'b0;
    end else if (replay_restart || replay_advance) begin
      replay_valid_q <= replay_next_valid;
      replay_group_q <= replay_next_group;
      replay_beat_q  <= replay_next_beat;
    end
  end

  // ===========================================================================
  // Assembly
  // ===========================================================================

  logic        assembly_valid_q;
  logic [1:0]  assembly_comp_q;
  logic [2:0]  assembly_group_q;
  logic [3:0]  assembly_beat_q;
  logic [79:0] assembly_data_q;
  logic        assembly_load;
  logic [4:0]  port_first_copy;

  // The assembly registers load in every cycle and assembly_valid_q marks a
  // beat, so the slot fill check only enables the valid flag. A port beat is
  // taken whenever one is served, else the replay beat.
  assign assembly_load = port_luma | replay_advance;

  // Run bounds of the incoming beat, a stage ahead of the window writes. A
  // run ends eight samples past its start or at the end of its group,
  // whichever comes first. The bounds of the port beat and of the replay
  // beat are formed side by side, and the replay choice only selects.
  typedef struct packed {
    logic [7:0] main_first;
    logic [7:0] main_limit;
    logic       corner;
    logic [7:0] main_position;
    logic [7:0] side_first;
    logic [9:0] side_last;
  } bounds_t;

  function automatic logic [7:0] run_end(input logic [7:0] first, input logic [7:0] limit);
    return ((first + 8'd8) < limit) ? first + 8'd8 : limit;
  endfunction

  function automatic bounds_t run_bounds(input logic [2:0] group, input logic [3:0] beat,
                                         input logic [7:0] main_length, input logic [7:0] main_count,
                                         input logic [7:0] side_length, input logic [7:0] side_count,
                                         input logic vertical, input logic [7:0] offset);
    bounds_t    bounds;
    logic       main_ext;
    logic       side_ext;
    logic [7:0] start;
    logic [7:0] main_first_ext;
    logic [7:0] side_base_ext;
    start          = {1'b0, beat, 3'b000};
    main_ext       = group == (vertical ? GROUP_RIGHT : GROUP_BELOW);
    side_ext       = group == (vertical ? GROUP_BELOW : GROUP_RIGHT);
    main_first_ext = main_length + start;
    side_base_ext  = side_length + start;
    bounds.corner  = group == GROUP_CORNER;
    if (main_ext) begin
      bounds.main_first    = main_first_ext;
      bounds.main_limit    = run_end(main_first_ext, main_count);
      bounds.main_position = offset + 8'd1 + main_first_ext;
    end else begin
      bounds.main_first    = start;
      bounds.main_limit    = bounds.corner ? start + 8'd1 : run_end(start, main_length);
      bounds.main_position = bounds.corner ? offset : offset + 8'd1 + start;
    end
    if (side_ext) begin
      bounds.side_first = side_base_ext + 8'd1;
      bounds.side_last  = 10'(run_end(side_base_ext, side_count));
    end else begin
      bounds.side_first = start + 8'd1;
      bounds.side_last  = 10'(run_end(start, side_length));
    end
    return bounds;
  endfunction

  logic [7:0] load_main_length;
  logic [7:0] load_main_count;
  logic [7:0] load_side_length;
  logic [7:0] load_side_count;
  bounds_t    port_bounds;
  bounds_t    replay_bounds;
  bounds_t    load_bounds;

  // A beat assembled at a component switch is dropped, so only the start
  // needs the new parameters ahead of their registers. The start is always
  // luma, so its values come straight from the luma class registers.
  logic [7:0] start_main_length;
  logic [7:0] start_main_count;
  logic [7:0] start_side_length;
  logic [7:0] start_side_count;

  assign start_main_length = vertical_q ? 8'(width_class_q[0]) : 8'(height_class_q[0]);
  assign start_side_length = vertical_q ? 8'(height_class_q[0]) : 8'(width_class_q[0]);
  assign start_main_count  = vertical_q ? row_count_q[0] : column_count_q[0];
  assign start_side_count  = vertical_q ? column_count_q[0] : row_count_q[0];
  assign load_main_length  = start_load_q ? start_main_length : main_length_q;
  assign load_main_count   = start_load_q ? start_main_count : main_count_q;
  assign load_side_length  = start_load_q ? start_side_length : side_length_q;
  assign load_side_count   = start_load_q ? start_side_count : side_count_q;
  assign port_bounds      = run_bounds(ref_group, ref_beat, load_main_length, load_main_count, load_side_length, load_side_count, vertical_q, offset_q);
  assign replay_bounds    = run_bounds(replay_group_q, replay_beat_q, load_main_length, load_main_count, load_side_length, load_side_count, vertical_q, offset_q);

  // The select is written as an and-or so synthesis cannot share one bound
  // calculation between the two sources and put the select in front of it.
  assign load_bounds      = (port_bounds & {43{port_first_copy[4]}}) | (replay_bounds & {43{~port_first_copy[4]}});

  logic [7:0] main_first_q;
  logic [7:0] main_limit_q;
  logic       main_corner_q;
  logic [7:0] main_position_q;
  logic [7:0] side_first_q;
  logic [7:0] side_last_q [0:7];

  always_ff @(posedge clk) begin
    main_first_q    <= load_bounds.main_first;
    main_limit_q    <= load_bounds.main_limit;
    main_corner_q   <= load_bounds.corner;
    main_position_q <= load_bounds.main_position;
    side_first_q    <= load_bounds.side_first;
    for (int t = 0; t < 8; t++) begin
      side_last_q[t] <= load_bounds.side_last[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_valid_q <= 1'b0;
    end else begin
      assembly_valid_q <= assembly_load & ~switch_now;
    end
  end

  // Each quarter of the assembled beat takes its port choice and its replay
  // slot from its own copy of the served component and replay pointer, and
  // the run bounds take theirs from a fifth copy, so no buffer tree sits
  // between these registers and the selects.
  logic [1:0] served_copy_q       [0:4];
  logic       busy_copy_q         [0:4];
  logic       replay_valid_copy_q [0:4];
  logic [2:0] replay_group_copy_q [0:4];
  logic [3:0] replay_beat_copy_q  [0:4];
  logic [79:0] replay_quarters;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      if (rst || unit_load) begin
        served_copy_q[c] <= 2'd0;
      end else if (switch_now) begin
        served_copy_q[c] <= switch_comp;
      end
      if (rst) begin
        busy_copy_q[c] <= 1'b0;
      end else if (unit_load) begin
        busy_copy_q[c] <= 1'b1;
      end else if (pop && (taken_q + 10'd1 == unit_beats_q)) begin
        busy_copy_q[c] <= 1'b0;
      end
      if (rst || unit_load) begin
        replay_valid_copy_q[c] <= 1'b0;
      end else if (replay_restart || replay_advance) begin
        replay_valid_copy_q[c] <= replay_next_valid;
        replay_group_copy_q[c] <= replay_next_group;
        replay_beat_copy_q[c]  <= replay_next_beat;
      end
    end
  end

  always_comb begin
    int slot;
    for (int c = 0; c < 5; c++) begin
      port_first_copy[c] = ref_valid & busy_copy_q[c] & (((ref_comp == 2'd0) & (served_copy_q[c] == 2'd0)) |
                           ((ref_comp == served_copy_q[c]) & (served_copy_q[c] != 2'd0) & replay_valid_copy_q[c] &
                            (ref_group == replay_group_copy_q[c]) & (ref_beat == replay_beat_copy_q[c])));
    end
    replay_quarters = '0;
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 8; g++) begin
        for (int b = 0; b < 4; b++) begin
          for (int m = 1; m <= 2; m++) begin
            slot = int'(slot_of(3'(g), 4'(b))) + ((m == 2) ? 17 : 0);
            if ((replay_group_copy_q[c] == 3'(g)) && (replay_beat_copy_q[c][1:0] == 2'(b)) && (served_copy_q[c] == 2'(m))) begin
              replay_quarters[20*c +: 20] = replay_quarters[20*c +: 20] | slot_data[slot][20*c +: 20];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    assembly_comp_q  <= served_q;
    assembly_group_q <= port_first_copy[4] ? ref_group : replay_group_q;
    assembly_beat_q  <= port_first_copy[4] ? ref_beat : replay_beat_q;
    for (int c = 0; c < 4; c++) begin
      assembly_data_q[20*c +: 20] <= port_first_copy[c] ? ref_data[20*c +: 20] : replay_quarters[20*c +: 20];
    end
  end

  // ===========================================================================
  // Window writes: placement, projection and substitution
  // ===========================================================================

  logic       beat_here;
  logic       beat_main;
  logic       beat_main_ext;
  logic       beat_side;
  logic       beat_side_ext;
  logic       beat_corner;
  logic [7:0] main_first;
  logic [7:0] main_position;
  logic [7:0] side_first;
  logic [9:0] side_last;

  assign beat_here     = assembly_valid_q & (assembly_comp_q == served_q);
  assign beat_main_ext = assembly_group_q == (vertical_q ? GROUP_RIGHT : GROUP_BELOW);
  assign beat_main     = beat_here & (beat_main_ext | (assembly_group_q == (vertical_q ? GROUP_ROW : GROUP_COLUMN)));
  assign beat_side_ext = assembly_group_q == (vertical_q ? GROUP_BELOW : GROUP_RIGHT);
  assign beat_side     = beat_here & (beat_side_ext | (assembly_group_q == (vertical_q ? GROUP_COLUMN : GROUP_ROW)));
  assign beat_corner   = beat_here & (assembly_group_q == GROUP_CORNER);

  assign main_first    = main_first_q;
  assign main_position = main_position_q;
  assign side_first    = side_first_q;
  assign side_last     = 10'(side_last_q[0]);

  // projection cursor: next index j, and s(j) = (j * inverse + 256) >> 9 split
  // into its integer part and a 9-bit remainder, with offset - j and the
  // room left under the projection limit kept beside it. Each candidate step
  // t reads its own copy of s(j) and of the beat's last side index, to keep
  // the loop free of buffer trees.
  logic [6:0]        cursor_q;
  logic [9:0]        cursor_whole_q [0:8];
  logic [8:0]        cursor_part_q  [0:8];
  logic signed [8:0] cursor_high_q;
  logic signed [7:0] cursor_spare_q;

  logic [8:0]        step_part   [0:8];
  logic [9:0]        step_index  [0:8];
  logic              step_carry  [0:8];
  logic [2:0]        step_lane   [0:8];
  logic [7:0]        project_hit;
  logic [8:0]        take_select;
  logic [9:0]        take_whole;
  logic [8:0]        take_part;
  logic [6:0]        take_cursor;
  logic [6:0]        take_last;
  logic [7:0]        take_low;
  logic [8:0]        take_high;
  logic [7:0]        take_spare;
  logic [2:0]        project_lane [0:7];
  logic              project_beat;
  logic [9:0]        cursor_start;

  assign cursor_start = 10'(inverse_q[8:0]) + 10'd256;
  assign project_beat = beat_side & project_q;

  // Each candidate step is formed with and without the remainder carry, and
  // the carry only selects, so no add waits on another.
  always_comb begin
    logic [11:0] part_sum;
    logic [11:0] index_plain;
    logic [11:0] index_carry;
    logic [2:0]  lane_plain;
    step_part[0]  = cursor_part_q[0];
    step_index[0] = cursor_whole_q[0];
    step_carry[0] = 1'b0;
    step_lane[0]  = cursor_whole_q[0][2:0] - side_first[2:0];
    for (int t = 1; t <= 8; t++) begin
      part_sum      = add12(12'(cursor_part_q[t]), 12'(step_low_q[t]), 1'b0);
      index_plain   = add12(12'(cursor_whole_q[t]), 12'(step_high_q[t]), 1'b0);
      index_carry   = add12(12'(cursor_whole_q[t]), 12'(step_high_q[t]), 1'b1);
      lane_plain    = cursor_whole_q[t][2:0] + step_high_q[t][2:0] - side_first[2:0];
      step_carry[t] = part_sum[9];
      step_part[t]  = part_sum[8:0];
      step_index[t] = step_carry[t] ? index_carry[9:0] : index_plain[9:0];
      step_lane[t]  = step_carry[t] ? lane_plain + 3'd1 : lane_plain;
    end
  end

  // The hits are a prefix because s(j) grows with j, so the take count is
  // decoded to one hot and every value that depends on it is a select. A hit
  // needs s(j) <= side_last, taken as the sign of whole + high - side_last - 1
  // from one carry-save row pair.
  always_comb begin
    logic [11:0] whole_row;
    logic [11:0] high_row;
    logic [11:0] last_row;
    logic [11:0] sum_row;
    logic [11:0] carry_row;
    logic [11:0] within_plain;
    logic [11:0] within_carry;
    for (int t = 0; t < 8; t++) begin
      whole_row       = 12'(cursor_whole_q[t]);
      high_row        = (t == 0) ? 12'd0 : 12'(step_high_q[t]);
      last_row        = ~12'(side_last_q[t]);
      sum_row         = whole_row ^ high_row ^ last_row;
      carry_row       = ((whole_row & high_row) | (whole_row & last_row) | (high_row & last_row)) << 1;
      within_plain    = add12(sum_row, carry_row, 1'b0);
      within_carry    = add12(sum_row, carry_row, 1'b1);
      project_hit[t]  = (step_carry[t] ? within_carry[11] : within_plain[11]) & (cursor_spare_q >= 8'(t));
      project_lane[t] = step_lane[t];
    end
    take_select[0] = ~project_hit[0];
    for (int t = 1; t < 8; t++) begin
      take_select[t] = project_hit[t-1] & ~project_hit[t];
    end
    take_select[8] = project_hit[7];
    take_whole  = 10'd0;
    take_part   = 9'd0;
    take_cursor = 7'd0;
    take_last   = 7'd0;
    take_low    = 8'd0;
    take_high   = 9'd0;
    take_spare  = 8'd0;
    for (int t = 0; t <= 8; t++) begin
      take_whole  = take_whole | ({10{take_select[t]}} & step_index[t]);
      take_part   = take_part | ({9{take_select[t]}} & step_part[t]);
      take_cursor = take_cursor | ({7{take_select[t]}} & (cursor_q + 7'(t)));
      take_last   = take_last | ({7{take_select[t]}} & (cursor_q + 7'(t) - 7'd1));
      take_low    = take_low | ({8{take_select[t]}} & 8'(cursor_high_q - 9'(t) + 9'sd1));
      take_high   = take_high | ({9{take_select[t]}} & 9'(cursor_high_q - 9'(t)));
      take_spare  = take_spare | ({8{take_select[t]}} & 8'(cursor_spare_q - 8'(t)));
    end
  end

  always_ff @(posedge clk) begin
    if (param_load) begin
      cursor_q       <= 7'd1;
      for (int t = 0; t <= 8; t++) begin
        cursor_whole_q[t] <= 10'(inverse_q[14:9]) + 10'(cursor_start[9]);
        cursor_part_q[t]  <= cursor_start[8:0];
      end
      cursor_high_q  <= $signed({1'b0, offset_q}) - 9'sd1;
      cursor_spare_q <= start_param_q ? luma_spare : chroma_spare_q;
    end else if (project_beat) begin
      cursor_q       <= take_cursor;
      for (int t = 0; t <= 8; t++) begin
        cursor_whole_q[t] <= take_whole;
        cursor_part_q[t]  <= take_part;
      end
      cursor_high_q  <= take_high;
      cursor_spare_q <= take_spare;
    end
  end

  // substitution sources met by the assembled beat
  logic       main_fill_hit;
  logic       side_fill_hit;
  logic       corner_fill_hit;
  logic       main_fill_pending_q;
  logic       side_fill_pending_q;
  logic       corner_fill_pending_q;
  logic [9:0] main_fill_value;
  logic [9:0] side_fill_value;
  logic [9:0] corner_fill_value;

  function automatic logic source_hit(input logic [9:0] source, input logic [2:0] group, input logic [3:0] beat);
    return (source[9:7] == group) & (source[6:3] == beat);
  endfunction

  assign main_fill_hit     = main_fill_pending_q & (main_fill_source_q[9:7] == 3'd7 | (beat_here & source_hit(main_fill_source_q, assembly_group_q, assembly_beat_q)));
  assign side_fill_hit     = side_fill_pending_q & (side_fill_source_q[9:7] == 3'd7 | (beat_here & source_hit(side_fill_source_q, assembly_group_q, assembly_beat_q)));
  assign corner_fill_hit   = corner_fill_pending_q & (corner_source_q[9:7] == 3'd7 | (beat_here & source_hit(corner_source_q, assembly_group_q, assembly_beat_q)));
  assign main_fill_value   = (main_fill_source_q[9:7] == 3'd7) ? 10'd512 : assembly_data_q[10*main_fill_source_q[2:0] +: 10];
  assign side_fill_value   = (side_fill_source_q[9:7] == 3'd7) ? 10'd512 : assembly_data_q[10*side_fill_source_q[2:0] +: 10];
  assign corner_fill_value = (corner_source_q[9:7] == 3'd7) ? 10'd512 : assembly_data_q[10*corner_source_q[2:0] +: 10];

  always_ff @(posedge clk) begin
    if (rst) begin
      main_fill_pending_q   <= 1'b0;
      side_fill_pending_q   <= 1'b0;
      corner_fill_pending_q <= 1'b0;
    end else if (param_load) begin
      main_fill_pending_q   <= 1'b1;
      side_fill_pending_q   <= 1'b1;
      corner_fill_pending_q <= ~next_corner_real;
    end else begin
      main_fill_pending_q   <= main_fill_pending_q & ~main_fill_hit;
      side_fill_pending_q   <= side_fill_pending_q & ~side_fill_hit;
      corner_fill_pending_q <= corner_fill_pending_q & ~corner_fill_hit;
    end
  end

  // A constant source is coded as group 7 so that it fires once the
  // component parameters are loaded.
  logic [9:0] main_fill_code;
  logic [9:0] side_fill_code;
  logic [9:0] corner_code;

  assign main_fill_code = next_main_fill_const ? 10'h380 : next_main_fill_source;
  assign side_fill_code = next_side_fill_const ? 10'h380 : next_side_fill_source;
  assign corner_code    = next_corner_const ? 10'h380 : next_corner_source;

  always_ff @(posedge clk) begin
    if (param_load) begin
      main_fill_source_q <= main_fill_code;
      side_fill_source_q <= side_fill_code;
      corner_source_q    <= corner_code;
    end
  end

  // far-side samples of planar, p(w, -1) and p(-1, h)
  logic       far_right_hit;
  logic       far_below_hit;
  logic [9:0] far_right_value;
  logic [9:0] far_below_value;
  logic [7:0] far_right_index;
  logic [7:0] far_below_index;

  assign far_right_index = 8'(width_c_q);
  assign far_below_index = far_below_index_q;

  logic [2:0] far_right_lane;
  logic [2:0] far_below_lane;

  assign far_right_lane = far_right_index[2:0] - main_first[2:0];
  assign far_below_lane = far_below_index[2:0] - side_first[2:0];

  always_comb begin
    far_right_hit   = 1'b0;
    far_right_value = main_fill_value;
    if (beat_main && !beat_corner && (far_right_index >= main_first) && (far_right_index < main_limit_q)) begin
      far_right_hit   = 1'b1;
      far_right_value = assembly_data_q[10*far_right_lane +: 10];
    end else if (main_fill_hit && (far_right_index >= main_count_q)) begin
      far_right_hit = 1'b1;
    end
    far_below_hit   = 1'b0;
    far_below_value = side_fill_value;
    if (beat_side && (far_below_index >= side_first) && (10'(far_below_index) <= side_last)) begin
      far_below_hit   = 1'b1;
      far_below_value = assembly_data_q[10*far_below_lane +: 10];
    end else if (side_fill_hit && (far_below_index > side_count_q)) begin
      far_below_hit = 1'b1;
    end
  end

  // DC sums over the row above and the left column
  logic [3:0]  dc_lanes;

  assign dc_lanes = (assembly_group_q == GROUP_ROW) ? ((width_c_q == 7'd4) ? 4'd4 : 4'd8) : ((height_c_q == 7'd4) ? 4'd4 : 4'd8);

  // The beat sum stays in carry-save form as two rows until the
  // accumulators add it.
  logic [12:0] dc_rows [0:1];

  always_comb begin
    logic [12:0] rows [0:7];
    int          count;
    for (int k = 0; k < 8; k++) begin
      rows[k] = (4'(k) < dc_lanes) ? 13'(assembly_data_q[10*k +: 10]) : 13'd0;
    end
    count = 8;
    for (int round = 0; round < 4; round++) begin
      if (count > 2) begin
        for (int g = 0; g < 8 / 3; g++) begin
          if (g < count / 3) begin
            logic [12:0] a;
            logic [12:0] b;
            logic [12:0] c;
            a           = rows[3*g];
            b           = rows[3*g+1];
            c           = rows[3*g+2];
            rows[2*g]   = a ^ b ^ c;
            rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (k < count % 3) begin
            rows[2*(count/3)+k] = rows[3*(count/3)+k];
          end
        end
        count = 2 * (count / 3) + count % 3;
      end
    end
    dc_rows[0] = rows[0];
    dc_rows[1] = rows[1];
  end

  // ---------------------------------------------------------------------------
  // Placement stage registers
  // ---------------------------------------------------------------------------

  logic        place_bus_q;
  logic        place_side_q;
  logic [7:0]  place_low_q;
  logic [7:0]  place_high_q;
  logic [2:0]  place_rotate_q;
  logic [2:0]  place_lane_q [0:7];
  logic [79:0] place_data_q;
  logic [7:0]  place_main_limit_q;
  logic        place_main_q;
  logic        place_corner_q;
  logic [6:0]  place_side_limit_q;
  logic        place_main_fill_q;
  logic        place_side_fill_q;
  logic        place_corner_fill_q;
  logic [9:0]  place_main_fill_value_q;
  logic [9:0]  place_side_fill_value_q;
  logic [9:0]  place_corner_fill_value_q;
  logic [7:0]  place_side_fill_high_q;
  logic        place_side_fill_region_q;
  logic        place_dc_row_q;
  logic        place_dc_column_q;
  logic [12:0] place_dc_rows_q [0:1];
  logic        place_far_right_q;
  logic        place_far_below_q;
  logic [9:0]  place_far_right_value_q;
  logic [9:0]  place_far_below_value_q;

  logic [8:0]  side_fill_high;

  assign side_fill_high = project_beat ? take_high : cursor_high_q;

  always_ff @(posedge clk) begin
    if (rst || param_load) begin
      place_bus_q         <= 1'b0;
      place_main_q        <= 1'b0;
      place_corner_q      <= 1'b0;
      place_side_q        <= 1'b0;
      place_main_fill_q   <= 1'b0;
      place_side_fill_q   <= 1'b0;
      place_corner_fill_q <= 1'b0;
      place_dc_row_q      <= 1'b0;
      place_dc_column_q   <= 1'b0;
      place_far_right_q   <= 1'b0;
      place_far_below_q   <= 1'b0;
    end else begin
      place_bus_q         <= beat_main | beat_corner | (project_beat & project_hit[0]);
      place_main_q        <= beat_main;
      place_corner_q      <= beat_corner;
      place_side_q        <= project_beat & project_hit[0];
      place_main_fill_q   <= main_fill_hit;
      place_side_fill_q   <= side_fill_hit;
      place_corner_fill_q <= corner_fill_hit;
      place_dc_row_q      <= beat_here & (assembly_group_q == GROUP_ROW);
      place_dc_column_q   <= beat_here & (assembly_group_q == GROUP_COLUMN);
      place_far_right_q   <= planar_q & far_right_hit;
      place_far_below_q   <= planar_q & far_below_hit;
    end
  end

  always_ff @(posedge clk) begin
    place_data_q              <= assembly_data_q;
    place_main_limit_q        <= main_limit_q;
    place_side_limit_q        <= take_last;
    place_main_fill_value_q   <= main_fill_value;
    place_side_fill_value_q   <= side_fill_value;
    place_corner_fill_value_q <= corner_fill_value;
    place_side_fill_high_q    <= side_fill_high[7:0];
    place_side_fill_region_q  <= project_q & ~side_fill_high[8];
    place_dc_rows_q[0]        <= dc_rows[0];
    place_dc_rows_q[1]        <= dc_rows[1];
    place_far_right_value_q   <= far_right_value;
    place_far_below_value_q   <= far_below_value;
    for (int t = 0; t < 8; t++) begin
      place_lane_q[t] <= project_lane[t];
    end
    if (project_beat) begin
      place_low_q    <= take_low;
      place_high_q   <= cursor_high_q[7:0];
      place_rotate_q <= cursor_high_q[2:0];
    end else begin
      place_low_q    <= main_position;
      place_high_q   <= main_corner_q ? offset_q : offset_q + main_limit_q;
      place_rotate_q <= main_position[2:0];
    end
  end

  // write bus: sample q goes to the window positions equal to q modulo 8
  logic [79:0] bus_data;
  logic [9:0]  projected [0:7];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      projected[t] = place_data_q[10*place_lane_q[t] +: 10];
    end
    for (int q = 0; q < 8; q++) begin
      if (place_side_q) begin
        bus_data[10*q +: 10] = projected[3'(place_rotate_q - 3'(q))];
      end else begin
        bus_data[10*q +: 10] = place_data_q[10*(3'(3'(q) - place_rotate_q)) +: 10];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readiness of the served component
  // ---------------------------------------------------------------------------

  logic [7:0]  main_ready_q;
  logic        main_short_q;
  logic [6:0]  side_ready_q;
  logic signed [9:0] side_ready_negative_q;
  logic        corner_ok_q;
  logic        main_fill_ok_q;
  logic        side_fill_ok_q;
  logic        far_right_ok_q;
  logic        far_below_ok_q;
  logic [9:0]  far_right_q;
  logic [9:0]  far_below_q;
  logic [9:0]  main_fill_q;
  logic [9:0]  side_fill_q;
  logic [16:0] dc_row_sum_q;
  logic [16:0] dc_column_sum_q;
  logic [17:0] dc_carry_row;
  logic [17:0] dc_carry_column;

  // carry rows of the accumulator and the two beat rows
  assign dc_carry_row    = ((18'(dc_row_sum_q) & 18'(place_dc_rows_q[0])) | (18'(dc_row_sum_q) & 18'(place_dc_rows_q[1])) | (18'(place_dc_rows_q[0]) & 18'(place_dc_rows_q[1]))) << 1;
  assign dc_carry_column = ((18'(dc_column_sum_q) & 18'(place_dc_rows_q[0])) | (18'(dc_column_sum_q) & 18'(place_dc_rows_q[1])) | (18'(place_dc_rows_q[0]) & 18'(place_dc_rows_q[1]))) << 1;
  logic [3:0]  dc_row_beats_q;
  logic [3:0]  dc_column_beats_q;

  always_ff @(posedge clk) begin
    if (rst || param_load) begin
      main_ready_q      <= 8'd0;
      side_ready_q      <= 7'd0;
      side_ready_negative_q <= 10'sd0;
      corner_ok_q       <= 1'b0;
      main_fill_ok_q    <= 1'b0;
      side_fill_ok_q    <= 1'b0;
      far_right_ok_q    <= 1'b0;
      far_below_ok_q    <= 1'b0;
      dc_row_sum_q      <= 17'd0;
      dc_column_sum_q   <= 17'd0;
      dc_row_beats_q    <= 4'd0;
      dc_column_beats_q <= 4'd0;
    end else begin
      if (place_main_q) begin
        main_ready_q <= place_main_limit_q;
      end
      if (place_side_q) begin
        side_ready_q          <= place_side_limit_q;
        side_ready_negative_q <= -$signed({3'b000, place_side_limit_q});
      end
      if (place_corner_q || place_corner_fill_q) begin
        corner_ok_q <= 1'b1;
      end
      if (place_main_fill_q) begin
        main_fill_ok_q <= 1'b1;
      end
      if (place_side_fill_q) begin
        side_fill_ok_q <= 1'b1;
      end
      if (place_far_right_q) begin
        far_right_ok_q <= 1'b1;
      end
      if (place_far_below_q) begin
        far_below_ok_q <= 1'b1;
      end
      if (place_dc_row_q) begin
        dc_row_sum_q   <= 17'(add18(18'(dc_row_sum_q) ^ 18'(place_dc_rows_q[0]) ^ 18'(place_dc_rows_q[1]), dc_carry_row, 1'b0));
        dc_row_beats_q <= dc_row_beats_q + 4'd1;
      end
      if (place_dc_column_q) begin
        dc_column_sum_q   <= 17'(add18(18'(dc_column_sum_q) ^ 18'(place_dc_rows_q[0]) ^ 18'(place_dc_rows_q[1]), dc_carry_column, 1'b0));
        dc_column_beats_q <= dc_column_beats_q + 4'd1;
      end
    end
  end

  // main run still short of its count, kept beside the ready pointer
  always_ff @(posedge clk) begin
    if (param_load) begin
      main_short_q <= next_main_count != 8'd0;
    end else if (rst) begin
      main_short_q <= main_count_q != 8'd0;
    end else if (place_main_q) begin
      main_short_q <= main_count_q > place_main_limit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (place_far_right_q) begin
      far_right_q <= place_far_right_value_q;
    end
    if (place_far_below_q) begin
      far_below_q <= place_far_below_value_q;
    end
    if (place_main_fill_q) begin
      main_fill_q <= place_main_fill_value_q;
    end
    if (place_side_fill_q) begin
      side_fill_q <= place_side_fill_value_q;
    end
  end

  // DC value
  logic [3:0]  dc_row_need;
  logic [3:0]  dc_column_need;
  logic        dc_use_row;
  logic        dc_use_column;
  logic        dc_ok;
  logic [17:0] dc_total;
  logic [3:0]  dc_shift;

  assign dc_row_need    = (width_c_q <= 7'd8) ? 4'd1 : 4'(width_c_q >> 3);
  assign dc_column_need = (height_c_q <= 7'd8) ? 4'd1 : 4'(height_c_q >> 3);
  assign dc_use_row     = width_c_q >= height_c_q;
  assign dc_use_column  = height_c_q >= width_c_q;
  assign dc_ok          = (~dc_use_row | (above_q ? dc_row_beats_q == dc_row_need : main_fill_ok_q)) & (~dc_use_column | (left_q ? dc_column_beats_q == dc_column_need : side_fill_ok_q));

  always_comb begin
    logic [17:0] row_part;
    logic [17:0] column_part;
    row_part    = above_q ? 18'(dc_row_sum_q) : 18'(main_fill_q) << dc_log_width_q;
    column_part = left_q ? 18'(dc_column_sum_q) : 18'(side_fill_q) << dc_log_height_q;
    dc_total = add18(dc_use_row ? row_part : 18'd0, dc_use_column ? column_part : 18'd0, 1'b0);
    if (dc_use_row && dc_use_column) begin
      dc_shift = 4'(dc_log_width_q) + 4'd1;
    end else if (dc_use_row) begin
      dc_shift = 4'(dc_log_width_q);
    end else begin
      dc_shift = 4'(dc_log_height_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference shifter
  // ---------------------------------------------------------------------------

  logic         select_valid;
  logic [7:0]   select_base;
  logic [7:0]   left_coarse;
  logic [7:0]   left_fine;
  logic [239:0] segment;
  logic [9:0]   left_sample;

  gpm_intra_shifter u_shifter (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .bus_valid       (place_bus_q),
    .bus_low         (place_low_q),
    .bus_high        (place_high_q),
    .bus_data        (bus_data),
    .main_fill_valid (place_main_fill_q),
    .main_fill_low   (main_fill_low_q),
    .main_fill_value (place_main_fill_value_q),
    .side_fill_valid (place_side_fill_q & place_side_fill_region_q),
    .side_fill_high  (place_side_fill_high_q),
    .side_fill_value (place_side_fill_value_q),
    .corner_valid    (place_corner_fill_q),
    .corner_position (offset_q),
    .corner_value    (place_corner_fill_value_q),
    .select_valid    (select_valid),
    .select_base     (select_base),
    .left_coarse     (left_coarse),
    .left_fine       (left_fine),
    .segment         (segment),
    .left            (left_sample)
  );

  // ===========================================================================
  // Beat sequencer
  // ===========================================================================

  logic       sequence_active_q;
  logic [1:0] sequence_comp_q;
  logic [2:0] sequence_strip_q;
  logic [5:0] sequence_row_q;
  logic [0:0] sequence_pass_q;
  logic       sequence_take;

  logic [2:0] sequence_log_width  [0:1];
  logic [2:0] sequence_log_height [0:1];
  logic       sequence_narrow;
  logic [2:0] sequence_last_strip;
  logic [5:0] sequence_last_row;
  logic       sequence_end_pass;
  logic       sequence_end_row;
  logic       sequence_end_strip;

  // strip and row limits of luma and chroma, registered with the unit
  logic       narrow_q     [0:1];
  logic [2:0] last_strip_q [0:1];
  logic [5:0] last_row_q   [0:1];

  always_ff @(posedge clk) begin
    if (unit_load) begin
      for (int c = 0; c < 2; c++) begin
        narrow_q[c]     <= sequence_log_width[c] == 3'd2;
        last_strip_q[c] <= (sequence_log_width[c] == 3'd2) ? 3'd0 : 3'((7'd1 << (sequence_log_width[c] - 3'd3)) - 7'd1);
        last_row_q[c]   <= (sequence_log_width[c] == 3'd2) ? 6'((7'd1 << (sequence_log_height[c] - 3'd1)) - 7'd1) : 6'((7'd1 << sequence_log_height[c]) - 7'd1);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sequence_log_width[c]  = unit_log_width - 3'(c);
      sequence_log_height[c] = unit_log_height - 3'(c);
    end
  end

  assign sequence_narrow     = (sequence_comp_q == 2'd0) ? narrow_q[0] : narrow_q[1];
  assign sequence_last_strip = (sequence_comp_q == 2'd0) ? last_strip_q[0] : last_strip_q[1];
  assign sequence_last_row   = (sequence_comp_q == 2'd0) ? last_row_q[0] : last_row_q[1];
  assign sequence_end_pass   = int'(sequence_pass_q) == PASSES - 1;
  assign sequence_end_row    = sequence_end_pass & (sequence_row_q == sequence_last_row);
  assign sequence_end_strip  = sequence_end_row & (sequence_strip_q == sequence_last_strip);

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      sequence_active_q <= 1'b0;
      sequence_comp_q   <= 2'd0;
      sequence_strip_q  <= 3'd0;
      sequence_row_q    <= 6'd0;
      sequence_pass_q   <= 1'd0;
    end else if (start_sequence_q) begin
      sequence_active_q <= 1'b1;
    end else if (sequence_take) begin
      if (!sequence_end_pass) begin
        sequence_pass_q <= sequence_pass_q + 1'd1;
      end else begin
        sequence_pass_q <= 1'd0;
        if (!sequence_end_row) begin
          sequence_row_q <= sequence_row_q + 6'd1;
        end else begin
          sequence_row_q <= 6'd0;
          if (!sequence_end_strip) begin
            sequence_strip_q <= sequence_strip_q + 3'd1;
          end else begin
            sequence_strip_q <= 3'd0;
            if (sequence_comp_q == 2'd2) begin
              sequence_active_q <= 1'b0;
            end else begin
              sequence_comp_q <= sequence_comp_q + 2'd1;
            end
          end
        end
      end
    end
  end

  // Lane coordinates and the lane step, (across) * angle + 32 * along, whose
  // integer part is then the tap index along the main reference from the
  // window corner. The step is kept as a running base for the row or strip
  // plus a part that depends only on the sample within the beat. For angles
  // the base is (row + 1), (2 row + 1) or (8 strip + 1) times the angle, and
  // for the index along it is 8 strip, row or 2 row.
  logic [5:0]         lane_x         [0:LANES-1];
  logic [5:0]         lane_y         [0:LANES-1];
  logic               lane_live      [0:LANES-1];
  logic signed [16:0] lane_step      [0:LANES-1];
  logic signed [16:0] angle_multiple_q [0:8];
  logic signed [16:0] base_step_q;
  logic signed [16:0] base_next;
  logic signed [16:0] strip_step_q;
  logic signed [16:0] strip_next;

  always_ff @(posedge clk) begin
    if (start_q) begin
      for (int t = 0; t <= 8; t++) begin
        angle_multiple_q[t] <= 17'(angle_q) * 17'(t);
      end
    end
  end

  // The sample multiple of each lane and pass is registered for the
  // component: for luma at the start, and for chroma when the sequencer
  // leaves luma.
  // Packed inside, so that each register keeps one name from the RTL to the
  // netlist; the named signed type keeps every element signed.
  typedef logic signed [16:0] extra_t;
  extra_t [LANES-1:0] lane_extra_q [0:PASSES-1];

  function automatic logic [2:0] extra_of(input int sample, input logic narrow, input logic vertical);
    if (narrow) begin
      return vertical ? 3'(sample / 4) : 3'(sample % 4);
    end
    return vertical ? 3'd0 : 3'(sample);
  endfunction

  // sample part of the index along, times 32
  function automatic logic [16:0] along_of(input int sample, input logic narrow, input logic vertical, input logic dc);
    if (dc) begin
      return 17'd0;
    end
    if (narrow) begin
      return vertical ? 17'(sample % 4) << 5 : 17'(sample / 4) << 5;
    end
    return vertical ? 17'(sample) << 5 : 17'd0;
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < PASSES; p++) begin
      for (int k = 0; k < LANES; k++) begin
        if (start_sequence_q) begin
          lane_extra_q[p][k] <= angle_multiple_q[{1'b0, extra_of(p * LANES + k, narrow_q[0], vertical_q)}] + along_of(p * LANES + k, narrow_q[0], vertical_q, dc_q);
        end else if (sequence_take && sequence_end_strip) begin
          lane_extra_q[p][k] <= angle_multiple_q[{1'b0, extra_of(p * LANES + k, narrow_q[1], vertical_q)}] + along_of(p * LANES + k, narrow_q[1], vertical_q, dc_q);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      int sample;
      sample       = int'(sequence_pass_q) * LANES + k;
      lane_live[k] = sample < 8;
      if (sequence_narrow) begin
        lane_x[k] = 6'(sample % 4);
        lane_y[k] = 6'({sequence_row_q, 1'b0} + 7'(sample / 4));
      end else begin
        lane_x[k] = 6'({sequence_strip_q, 3'b000} + 6'(sample));
        lane_y[k] = sequence_row_q;
      end
      lane_step[k] = $signed(17'(add18(18'(base_step_q), 18'(lane_extra_q[(PASSES == 1) ? 0 : int'(sequence_pass_q)][k]), 1'b0)));
    end
  end

  // A new row adds the angle (or twice the angle) for vertical modes and 32
  // (or 64) for horizontal ones. A new strip starts vertical modes at
  // angle + 256 strip and horizontal ones at the next strip's angle base,
  // which strip_step_q keeps. DC has a zero angle and a zero index along.
  always_comb begin
    base_next  = base_step_q;
    strip_next = strip_step_q;
    if (sequence_end_pass) begin
      if (!sequence_end_row) begin
        if (vertical_q) begin
          base_next = $signed(17'(add18(18'(base_step_q), 18'(sequence_narrow ? angle_multiple_q[2] : angle_multiple_q[1]), 1'b0)));
        end else begin
          base_next = $signed(17'(add18(18'(base_step_q), sequence_narrow ? 18'd64 : 18'd32, 1'b0)));
        end
      end else if (!sequence_end_strip) begin
        if (vertical_q) begin
          base_next = dc_q ? 17'sd0 : $signed(17'(add18(18'(angle_q), {7'd0, 3'(sequence_strip_q + 3'd1), 8'd0}, 1'b0)));
        end else begin
          base_next  = $signed(17'(add18(18'(strip_step_q), 18'(angle_multiple_q[8]), 1'b0)));
          strip_next = base_next;
        end
      end else begin
        base_next  = 17'(angle_q);
        strip_next = 17'(angle_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_sequence_q) begin
      base_step_q  <= 17'(angle_q);
      strip_step_q <= 17'(angle_q);
    end else if (sequence_take) begin
      base_step_q  <= base_next;
      strip_step_q <= strip_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Product stage
  // ---------------------------------------------------------------------------

  logic               step_valid_q;
  logic [1:0]         step_comp_q;
  logic               step_first_q;
  logic               step_live_q [0:LANES-1];
  logic               step_integer_q [0:LANES-1];   // the step has no fraction
  logic signed [16:0] step_q      [0:LANES-1];
  logic [5:0]         step_x_q    [0:LANES-1];
  logic [5:0]         step_y_q    [0:LANES-1];
  logic               step_take;

  assign sequence_take = sequence_active_q & (~step_valid_q | step_take);

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      step_valid_q <= 1'b0;
    end else if (sequence_take) begin
      step_valid_q <= 1'b1;
    end else if (step_take) begin
      step_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_take) begin
      step_comp_q  <= sequence_comp_q;
      step_first_q <= sequence_pass_q == 1'd0;
      for (int k = 0; k < LANES; k++) begin
        step_live_q[k]    <= lane_live[k];
        step_integer_q[k] <= lane_step[k][4:0] == 5'd0;
        step_q[k]         <= lane_step[k];
        step_x_q[k]       <= lane_x[k];
        step_y_q[k]       <= lane_y[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Position stage
  // ---------------------------------------------------------------------------

  // Taps are indexed from the corner of the reference window, so the window
  // offset of the unit drops out of every order and readiness compare. The
  // integer part of the step is the index along plus the whole projection,
  // the first index adds first_extra and the last index last_extra.
  logic signed [9:0] index_whole [0:LANES-1];
  logic              first_extra [0:LANES-1];
  logic [1:0]        last_extra  [0:LANES-1];
  logic signed [9:0] index_first [0:LANES-1];
  logic signed [9:0] index_last  [0:LANES-1];
  logic [7:0]        index_position [0:LANES-1];
  logic [4:0]        index_phase [0:LANES-1];

  always_comb begin
    logic [11:0] first_sum;
    logic [11:0] last_sum;
    logic [11:0] position_sum;
    for (int k = 0; k < LANES; k++) begin
      index_whole[k] = 10'(step_q[k] >>> 5);
      index_phase[k] = step_q[k][4:0];
      if (position_dc_q[k]) begin
        first_extra[k] = 1'b0;
        last_extra[k]  = 2'd0;
      end else begin
        first_extra[k] = step_integer_q[k];
        last_extra[k]  = step_integer_q[k] ? 2'd1 : 2'd3;
      end
      first_sum         = add12(12'(index_whole[k]), 12'd0, first_extra[k]);
      last_sum          = add12(12'(index_whole[k]), 12'(last_extra[k]), 1'b0);
      position_sum      = add12(12'(index_whole[k]), 12'(offset_q), first_extra[k]);
      index_first[k]    = 10'(first_sum);
      index_last[k]     = 10'(last_sum);
      index_position[k] = position_sum[7:0];
    end
  end

  // sign of a three-row sum, through one carry-save level and one add
  function automatic logic sum_negative(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    logic [11:0] total;
    total = add12(a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1, 1'b0);
    return total[11];
  endfunction


  // Lane i goes before lane j when its first tap is lower, and the lower
  // index wins a tie. Only pairs i < j are kept.
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair_of(input int i, input int j);
    return i * LANES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic              order_valid_q;
  logic [1:0]        order_comp_q;
  logic              order_first_q;
  logic signed [9:0] order_first_index_q [0:LANES-1];
  logic signed [9:0] order_last_index_q  [0:LANES-1];
  logic [7:0]        order_position_q    [0:LANES-1];
  logic [4:0]        order_phase_q       [0:LANES-1];
  logic [5:0]        order_x_q           [0:LANES-1];
  logic [5:0]        order_y_q           [0:LANES-1];
  logic [PAIRS-1:0]  order_before_q;
  logic [LANES-1:0]  order_span_q        [0:LANES-1];
  logic              order_done;

  assign step_take = step_valid_q & (~order_valid_q | order_done);

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      order_valid_q <= 1'b0;
    end else if (step_take) begin
      order_valid_q <= 1'b1;
    end else if (order_done) begin
      order_valid_q <= 1'b0;
    end
  end

  // A lane fits the segment of lane i when its last tap is within 23 of the
  // first tap of lane i.
  logic before_next [0:LANES-1][0:LANES-1];
  logic span_next   [0:LANES-1][0:LANES-1];

  for (genvar k = 0; k < LANES; k++) begin : g_order
    for (genvar i = 0; i < LANES; i++) begin : g_pair
      if (k < i) begin : g_before
        assign before_next[k][i] = sum_negative(12'(index_whole[k]), ~12'(index_whole[i]), 12'(first_extra[k]) - 12'(first_extra[i]));
      end
      assign span_next[k][i] = sum_negative(12'(index_whole[k]), ~12'(index_whole[i]), 12'(last_extra[k]) - 12'(first_extra[i]) - 12'd23) &
                               (~position_planar_q[k] | (step_y_q[k] == step_y_q[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (step_take) begin
      order_comp_q  <= step_comp_q;
      order_first_q <= step_first_q;
      for (int k = 0; k < LANES; k++) begin
        order_first_index_q[k] <= index_first[k];
        order_last_index_q[k]  <= index_last[k];
        order_position_q[k]    <= index_position[k];
        order_phase_q[k]       <= index_phase[k];
        order_x_q[k]           <= step_x_q[k];
        order_y_q[k]           <= step_y_q[k];
        for (int i = 0; i < LANES; i++) begin
          if (k < i) begin
            order_before_q[pair_of(k, i)] <= before_next[k][i];
          end
          order_span_q[k][i] <= span_next[k][i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment issue
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]  pending_q;
  logic              started_q;
  logic [LANES-1:0]  lowest;
  logic [LANES-1:0]  serve;
  logic signed [9:0] base_index;
  logic [7:0]        base_position;
  logic [5:0]        base_row;
  logic [LANES-1:0]  lane_ready;
  logic              all_ready;
  logic              credit_ok;
  logic              issue;
  logic              blocked;
  logic              issue_here;
  logic [3:0]        outstanding_q;
  logic              d_valid_q;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lowest[i] = pending_q[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          if (pending_q[j] && order_before_q[pair_of(j, i)]) begin
            lowest[i] = 1'b0;
          end
        end else if (j > i) begin
          if (pending_q[j] && !order_before_q[pair_of(i, j)]) begin
            lowest[i] = 1'b0;
          end
        end
      end
    end
    base_index    = 10'sd0;
    base_position = 8'd0;
    base_row      = 6'd0;
    for (int i = 0; i < LANES; i++) begin
      base_index    = base_index | ({10{lowest[i]}} & order_first_index_q[i]);
      base_position = base_position | ({8{lowest[i]}} & order_position_q[i]);
      base_row      = base_row | ({6{lowest[i]}} & order_y_q[i]);
    end
    for (int k = 0; k < LANES; k++) begin
      serve[k] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        serve[k] = serve[k] | (lowest[i] & order_span_q[k][i]);
      end
      serve[k] = serve[k] & pending_q[k];
    end
  end

  // A lane is ready when each window position from its first to its last
  // tap holds its sample, read from the run pointers of the component. The
  // main run waits only while it is short of its count.
  logic signed [9:0] main_count_index;
  logic signed [9:0] main_ready_index;

  assign main_count_index = $signed({2'b00, main_count_q});
  assign main_ready_index = $signed({2'b00, main_ready_q});

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [9:0] first_index;
      logic signed [9:0] last_index;
      logic              ok;
      first_index = order_first_index_q[k];
      last_index  = order_last_index_q[k];
      ok          = 1'b1;
      if (!side_fill_ok_q && (first_index < side_ready_negative_q)) begin
        ok = 1'b0;
      end
      if ((first_index <= 10'sd0) && (last_index >= 10'sd0) && !corner_ok_q) begin
        ok = 1'b0;
      end
      if (main_short_q && (last_index > main_ready_index) && (first_index <= main_count_index)) begin
        ok = 1'b0;
      end
      if ((last_index > main_count_index) && !main_fill_ok_q) begin
        ok = 1'b0;
      end
      if (planar_q) begin
        if (!far_right_ok_q || !far_below_ok_q) begin
          ok = 1'b0;
        end
        if (!side_fill_ok_q && (7'(order_y_q[k]) >= side_ready_q)) begin
          ok = 1'b0;
        end
      end
      if (dc_q) begin
        ok = dc_ok;
      end
      lane_ready[k] = ok;
    end
  end

  assign all_ready  = &(~serve | lane_ready);
  assign credit_ok  = started_q | ~order_first_q | (outstanding_q < 4'(DEPTH));
  assign issue_here = order_valid_q & (order_comp_q == served_q) & ~switch_now;
  assign issue      = issue_here & all_ready & credit_ok;
  assign blocked    = issue_here & ~all_ready;
  assign order_done = issue & ((pending_q & ~serve) == '0);

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      pending_q <= '0;
      started_q <= 1'b0;
    end else if (step_take) begin
      for (int k = 0; k < LANES; k++) begin
        pending_q[k] <= step_live_q[k];
      end
      started_q <= 1'b0;
    end else if (issue) begin
      pending_q <= pending_q & ~serve;
      started_q <= 1'b1;
    end
  end

  // component switch once the window is no longer read
  assign switch_now  = order_valid_q & (order_comp_q != served_q) & ~d_valid_q;
  assign switch_comp = order_comp_q;

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      served_q <= 2'd0;
    end else if (switch_now) begin
      served_q <= switch_comp;
    end
  end

  // ---------------------------------------------------------------------------
  // Select stage
  // ---------------------------------------------------------------------------

  // The select registers load in every cycle because they are read only in
  // the cycle after an issue, and the issue would otherwise enable hundreds
  // of them at the end of the longest control path.
  logic [LANES-1:0] d_serve_q;
  logic [7:0]       d_base_q;
  logic [4:0]       d_base_index_q;
  logic [7:0]       d_left_coarse_q;
  logic [7:0]       d_left_fine_q;
  logic             d_last_q;
  logic [4:0]       d_first_q [0:LANES-1];
  logic [4:0]       d_phase_q [0:LANES-1];
  logic [5:0]       d_x_q     [0:LANES-1];
  logic [5:0]       d_y_q     [0:LANES-1];
  logic [17:0]      d_dc_total_q;
  logic [3:0]       d_dc_shift_q;
  logic [17:0]      d_dc_rounded;
  logic [9:0]       d_dc_value;

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    d_serve_q      <= serve;
    d_base_q       <= base_position;
    d_base_index_q <= 5'(base_index);
    for (int m = 0; m < 8; m++) begin
      d_left_coarse_q[m] <= ~base_row[5:3] == 3'(m);
      d_left_fine_q[m]   <= ~base_row[2:0] == 3'(m);
    end
    d_last_q       <= (pending_q & ~serve) == '0;
    d_dc_total_q   <= dc_total;
    d_dc_shift_q   <= dc_shift;
    for (int k = 0; k < LANES; k++) begin
      d_first_q[k] <= 5'(order_first_index_q[k]);
      d_phase_q[k] <= order_phase_q[k];
      d_x_q[k]     <= order_x_q[k];
      d_y_q[k]     <= order_y_q[k];
    end
  end

  assign d_dc_rounded  = add18(d_dc_total_q, 18'd1 << (d_dc_shift_q - 4'd1), 1'b0) >> d_dc_shift_q;
  assign d_dc_value    = d_dc_rounded[9:0];
  assign select_valid  = d_valid_q;
  assign select_base   = d_base_q;
  assign left_coarse   = d_left_coarse_q;
  assign left_fine     = d_left_fine_q;

  // ---------------------------------------------------------------------------
  // Segment stage, broadcast to the lanes
  // ---------------------------------------------------------------------------

  logic             e_valid_q;
  logic [LANES-1:0] e_serve_q;
  logic             e_last_q;
  logic [2:0]       e_coarse_q        [0:LANES-1];
  logic [7:0]       e_fine_q          [0:LANES-1];
  logic [4:0]       e_phase_q         [0:LANES-1];
  logic [6:0]       e_column_weight_q [0:LANES-1];
  logic [6:0]       e_row_weight_q    [0:LANES-1];
  logic [9:0]       e_dc_q;
  logic [9:0]       e_far_right_q;
  logic [9:0]       e_far_below_q;
  logic [4:0]       d_offset          [0:LANES-1];

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      e_valid_q <= 1'b0;
      e_serve_q <= '0;
    end else begin
      e_valid_q <= d_valid_q;
      e_serve_q <= d_valid_q ? d_serve_q : '0;
    end
  end

  // tap offsets as one-hot groups of eight and single steps
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      d_offset[k] = d_first_q[k] - d_base_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid_q) begin
      e_last_q      <= d_last_q;
      e_dc_q        <= d_dc_value;
      e_far_right_q <= far_right_q;
      e_far_below_q <= far_below_q;
      for (int k = 0; k < LANES; k++) begin
        for (int m = 0; m < 8; m++) begin
          e_fine_q[k][m] <= d_offset[k][2:0] == 3'(m);
        end
        for (int m = 0; m < 3; m++) begin
          e_coarse_q[k][m] <= d_offset[k][4:3] == 2'(m);
        end
        e_phase_q[k]         <= d_phase_q[k];
        e_column_weight_q[k] <= 7'((7'(d_x_q[k]) + 7'd1) << (3'd6 - log_width_c_q));
        e_row_weight_q[k]    <= 7'((7'(d_y_q[k]) + 7'd1) << (3'd6 - log_height_c_q));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic       f_complete_q;
  logic       g_complete_q;
  logic       h_complete_q;
  logic [0:0] f_pass_q;
  logic [0:0] g_pass_q;
  logic [0:0] h_pass_q;
  logic [0:0] e_pass_q;
  logic [0:0] d_pass_q;
  logic [9:0] lane_pred [0:LANES-1];

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      f_complete_q <= 1'b0;
      g_complete_q <= 1'b0;
      h_complete_q <= 1'b0;
    end else begin
      f_complete_q <= e_valid_q & e_last_q;
      g_complete_q <= f_complete_q;
      h_complete_q <= g_complete_q;
    end
  end

  // pass of the beat in each stage, for the assembly of a beat at fewer lanes
  logic [0:0] order_pass_q;
  logic [0:0] step_pass_q;

  always_ff @(posedge clk) begin
    if (sequence_take) begin
      step_pass_q <= sequence_pass_q;
    end
    if (step_take) begin
      order_pass_q <= step_pass_q;
    end
    if (issue) begin
      d_pass_q <= order_pass_q;
    end
    if (d_valid_q) begin
      e_pass_q <= d_pass_q;
    end
    f_pass_q <= e_pass_q;
    g_pass_q <= f_pass_q;
    h_pass_q <= g_pass_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gpm_intra_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .test_enable   (test_enable),
      .tap_enable    (e_serve_q[lane]),
      .prod_enable   (f_complete_q),
      .pred_enable   (g_complete_q),
      .segment       (segment),
      .coarse        (e_coarse_q[lane]),
      .fine          (e_fine_q[lane]),
      .phase         (e_phase_q[lane]),
      .planar        (lane_planar_q[lane]),
      .dc            (lane_dc_q[lane]),
      .column_weight (e_column_weight_q[lane]),
      .row_weight    (e_row_weight_q[lane]),
      .left          (left_sample),
      .far_right     (e_far_right_q),
      .far_below     (e_far_below_q),
      .dc_value      (e_dc_q),
      .pred          (lane_pred[lane])
    );
  end

  // ===========================================================================
  // Output queue
  // ===========================================================================

  logic [79:0] beat_data;
  logic        beat_write;
  logic [79:0] early_q;

  if (PASSES == 1) begin : g_full
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        beat_data[10*k +: 10] = lane_pred[k];
      end
    end
    assign beat_write = h_complete_q;
    assign early_q    = '0;
  end else begin : g_split
    always_ff @(posedge clk) begin
      if (h_complete_q && (h_pass_q == 1'd0)) begin
        for (int k = 0; k < LANES; k++) begin
          early_q[10*k +: 10] <= lane_pred[k];
        end
      end
    end
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        if (k < LANES) begin
          beat_data[10*k +: 10] = early_q[10*k +: 10];
        end else begin
          beat_data[10*k +: 10] = lane_pred[k - LANES];
        end
      end
    end
    assign beat_write = h_complete_q & (h_pass_q == 1'd1);
  end

  logic [79:0] queue_q [0:DEPTH-1];
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [3:0]  queue_count_q;
  logic        beat_begin;
  logic [3:0]  outstanding_more;
  logic [3:0]  outstanding_same;

  // Both counts are formed ahead of the late beat start, which only selects
  // them through an and-or that synthesis cannot fold into one adder.
  assign pop              = pred_valid & pred_ready;
  assign beat_begin       = issue & ~started_q & order_first_q;
  assign outstanding_more = pop ? outstanding_q : outstanding_q + 4'd1;
  assign outstanding_same = pop ? outstanding_q - 4'd1 : outstanding_q;

  always_ff @(posedge clk) begin
    if (beat_write) begin
      queue_q[write_pointer_q] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || unit_load) begin
      write_pointer_q <= 3'd0;
      read_pointer_q  <= 3'd0;
      queue_count_q   <= 4'd0;
      outstanding_q   <= 4'd0;
    end else begin
      if (beat_write) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      queue_count_q <= queue_count_q + 4'(beat_write) - 4'(pop);
      outstanding_q <= (outstanding_more & {4{beat_begin}}) | (outstanding_same & {4{~beat_begin}});
    end
  end

  assign pred_valid = queue_count_q != 4'd0;
  assign pred_data  = queue_q[read_pointer_q];

  // unit ends when its last beat has been taken

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      taken_q <= 10'd0;
    end else if (unit_load) begin
      busy_q  <= 1'b1;
      taken_q <= 10'd0;
    end else if (pop) begin
      taken_q <= taken_q + 10'd1;
      if (taken_q + 10'd1 == unit_beats_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign intra_free = ~busy_q;

  // ===========================================================================
  // Latency check
  // ===========================================================================

  // A segment that waited on references issues at most two cycles after the
  // last beat entered assembly, so that beat's samples are at the lane filter
  // inputs three cycles later: six cycles from the return port register.
  logic [2:0] event_age_q;
  logic       blocked_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_age_q <= 3'd7;
      blocked_q   <= 1'b0;
    end else begin
      event_age_q <= (assembly_load | param_load) ? 3'd0 : ((event_age_q == 3'd7) ? 3'd7 : event_age_q + 3'd1);
      blocked_q   <= blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && blocked_q && issue) begin
      assert (event_age_q <= 3'd2)
        else $error("intra reference reached the lanes late: segment issued %0d cycles after the last reference", event_age_q + 3'd1);
    end
  end

  // ===========================================================================
  // Reachability checks
  // ===========================================================================

  // The direct path compares a chroma beat against the replay pointer, which
  // is set only once a chroma component is served.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(replay_valid_q && served_q == 2'd0))
        else $error("replay pointer set while luma is served");
    end
  end

  // Only inverse angle 565 takes eight steps, and its takes start at cursor
  // positions 15 and 44, so the eighth step's remainder add never carries
  // from bits 0 to 3 through bits 4 to 7.
  logic       step8_low_carry;
  logic       step8_mid_propagate;

  assign step8_low_carry     = (5'(cursor_part_q[8][3:0]) + 5'(step_low_q[8][3:0])) > 5'd15;
  assign step8_mid_propagate = (cursor_part_q[8][7:4] ^ step_low_q[8][7:4]) == 4'hf;

  always_ff @(posedge clk) begin
    if (!rst && project_beat && take_select[8]) begin
      assert (!(step8_low_carry && step8_mid_propagate))
        else $error("eight-step projection take from cursor %0d with remainder %0d", cursor_q, cursor_part_q[8]);
    end
  end

endmodule
