// ============================================================================
// gpm_intra_lane.sv : one intra lane, tap select and filter
// ============================================================================

module gpm_intra_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         tap_enable,
  input  logic         prod_enable,
  input  logic         pred_enable,
  input  logic [239:0] segment,
  input  logic [2:0]   coarse,
  input  logic [7:0]   fine,
  input  logic [4:0]   phase,
  input  logic         planar,
  input  logic         dc,
  input  logic [6:0]   column_weight,
  input  logic [6:0]   row_weight,
  input  logic [9:0]   left,
  input  logic [9:0]   far_right,
  input  logic [9:0]   far_below,
  input  logic [9:0]   dc_value,
  output logic [9:0]   pred
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic tap_clk;
  logic prod_clk;
  logic pred_clk;

  gpm_clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (tap_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  gpm_clock_gate u_gate_prod (
    .clk         (clk),
    .enable      (prod_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (prod_clk)
  );

  gpm_clock_gate u_gate_pred (
    .clk         (clk),
    .enable      (pred_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (pred_clk)
  );

  // ---------------------------------------------------------------------------
  // Intra filter fC
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] filter_row(input logic [4:0] f);
    logic [31:0] row;
    case (f)
      5'd0:    row = {8'sd0,  8'sd0,  8'sd64, 8'sd0};
      5'd1:    row = {8'sd0,  8'sd2,  8'sd63, -8'sd1};
      5'd2:    row = {8'sd0,  8'sd4,  8'sd62, -8'sd2};
      5'd3:    row = {-8'sd1, 8'sd7,  8'sd60, -8'sd2};
      5'd4:    row = {-8'sd2, 8'sd10, 8'sd58, -8'sd2};
      5'd5:    row = {-8'sd2, 8'sd12, 8'sd57, -8'sd3};
      5'd6:    row = {-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      5'd7:    row = {-8'sd2, 8'sd15, 8'sd55, -8'sd4};
      5'd8:    row = {-8'sd2, 8'sd16, 8'sd54, -8'sd4};
      5'd9:    row = {-8'sd2, 8'sd18, 8'sd53, -8'sd5};
      5'd10:   row = {-8'sd2, 8'sd20, 8'sd52, -8'sd6};
      5'd11:   row = {-8'sd3, 8'sd24, 8'sd49, -8'sd6};
      5'd12:   row = {-8'sd4, 8'sd28, 8'sd46, -8'sd6};
      5'd13:   row = {-8'sd4, 8'sd29, 8'sd44, -8'sd5};
      5'd14:   row = {-8'sd4, 8'sd30, 8'sd42, -8'sd4};
      5'd15:   row = {-8'sd4, 8'sd33, 8'sd39, -8'sd4};
      5'd16:   row = {-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      5'd17:   row = {-8'sd4, 8'sd39, 8'sd33, -8'sd4};
      5'd18:   row = {-8'sd4, 8'sd42, 8'sd30, -8'sd4};
      5'd19:   row = {-8'sd5, 8'sd44, 8'sd29, -8'sd4};
      5'd20:   row = {-8'sd6, 8'sd46, 8'sd28, -8'sd4};
      5'd21:   row = {-8'sd6, 8'sd49, 8'sd24, -8'sd3};
      5'd22:   row = {-8'sd6, 8'sd52, 8'sd20, -8'sd2};
      5'd23:   row = {-8'sd5, 8'sd53, 8'sd18, -8'sd2};
      5'd24:   row = {-8'sd4, 8'sd54, 8'sd16, -8'sd2};
      5'd25:   row = {-8'sd4, 8'sd55, 8'sd15, -8'sd2};
      5'd26:   row = {-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      5'd27:   row = {-8'sd3, 8'sd57, 8'sd12, -8'sd2};
      5'd28:   row = {-8'sd2, 8'sd58, 8'sd10, -8'sd2};
      5'd29:   row = {-8'sd2, 8'sd60, 8'sd7,  -8'sd1};
      5'd30:   row = {-8'sd2, 8'sd62, 8'sd4,  8'sd0};
      default: row = {-8'sd1, 8'sd63, 8'sd2,  8'sd0};
    endcase
    return row;
  endfunction

  // ---------------------------------------------------------------------------
  // Tap select
  // ---------------------------------------------------------------------------

  // Four taps from the offset, past the segment end reading zero. The offset
  // comes decoded as one-hot groups of eight and single steps, so each tap is
  // two AND-OR levels from the segment.
  logic [9:0] near  [0:10];
  logic [9:0] level [0:3];

  always_comb begin
    for (int i = 0; i <= 10; i++) begin
      near[i] = 10'd0;
      for (int k = 0; k < 3; k++) begin
        if (i + 8 * k < 24) begin
          near[i] = near[i] | ({10{coarse[k]}} & segment[10*(i+8*k) +: 10]);
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      level[j] = 10'd0;
      for (int m = 0; m < 8; m++) begin
        if (j + m <= 10) begin
          level[j] = level[j] | ({10{fine[m]}} & near[j+m]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weights
  // ---------------------------------------------------------------------------

  // Every mode becomes a sum of four unsigned taps times weights of 0 to 64
  // plus a constant. The negative outer coefficients of fC act on inverted
  // taps, and the constant takes back 1023 times their magnitude. Planar
  // weighs T, B, R and L with 64 - cy, cy, cx and 64 - cx at a shift of 7,
  // with cy = (y + 1) << (6 - log2 h) and cx = (x + 1) << (6 - log2 w).
  logic [31:0]        row;
  logic [6:0]         outer_first;
  logic [6:0]         outer_last;
  logic [9:0]         taps      [0:3];
  logic [6:0]         weights   [0:3];
  logic signed [14:0] constant;

  assign row         = filter_row(phase);
  assign outer_first = 7'(-row[7:0]);
  assign outer_last  = 7'(-row[31:24]);

  always_comb begin
    if (dc) begin
      taps[0]    = level[0];
      taps[1]    = dc_value;
      taps[2]    = level[2];
      taps[3]    = level[3];
      weights[0] = 7'd0;
      weights[1] = 7'd64;
      weights[2] = 7'd0;
      weights[3] = 7'd0;
      constant   = 15'sd32;
    end else if (planar) begin
      taps[0]    = level[0];
      taps[1]    = far_below;
      taps[2]    = far_right;
      taps[3]    = left;
      weights[0] = 7'd64 - row_weight;
      weights[1] = row_weight;
      weights[2] = column_weight;
      weights[3] = 7'd64 - column_weight;
      constant   = 15'sd64;
    end else begin
      taps[0]    = ~level[0];
      taps[1]    = (phase == 5'd0) ? level[0] : level[1];
      taps[2]    = level[2];
      taps[3]    = ~level[3];
      weights[0] = outer_first;
      weights[1] = row[14:8];
      weights[2] = row[22:16];
      weights[3] = outer_last;
      constant   = 15'sd32 - 15'd1023 * (15'(outer_first) + 15'(outer_last));
    end
  end

  logic [9:0]         tap_q      [0:3];
  logic [6:0]         weight_q   [0:3];
  logic signed [14:0] constant_q;
  logic               planar_tap_q;

  always_ff @(posedge tap_clk) begin
    for (int j = 0; j < 4; j++) begin
      tap_q[j]    <= taps[j];
      weight_q[j] <= weights[j];
    end
    constant_q   <= constant;
    planar_tap_q <= planar & ~dc;
  end

  // ---------------------------------------------------------------------------
  // Products in carry-save form
  // ---------------------------------------------------------------------------

  // Sums stay within 19 bits signed: a weight sum of 128 on 10-bit taps.
  // Three carry-save levels take the 25 rows to 8 in this stage and four
  // more take them to 2 in the next.
  localparam int WIDTH = 19;
  localparam int ROWS  = 25;
  localparam int KEPT  = 8;

  typedef logic [WIDTH-1:0] rows_t [0:ROWS-1];

  // Weights are at most 64, so bit 6 is set alone and shares a row with bit 5.
  function automatic rows_t partial_rows(input logic [9:0] values [0:3], input logic [6:0] factors [0:3], input logic signed [14:0] offset);
    rows_t rows;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 5; b++) begin
        rows[6*j+b] = factors[j][b] ? WIDTH'(values[j]) << b : '0;
      end
      rows[6*j+5] = ({WIDTH{factors[j][6]}} & (WIDTH'(values[j]) << 6)) | ({WIDTH{factors[j][5]}} & (WIDTH'(values[j]) << 5));
    end
    rows[24] = WIDTH'(offset);
    return rows;
  endfunction

  // three rows to two at each level, until at most target rows are left
  function automatic rows_t reduce_rows(input rows_t rows, input int count, input int target);
    rows_t            next;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    for (int round = 0; round < 8; round++) begin
      if (count > target) begin
        next = '{default: '0};
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < count / 3) begin
            a           = rows[3*g];
            b           = rows[3*g+1];
            c           = rows[3*g+2];
            next[2*g]   = a ^ b ^ c;
            next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (k < count % 3) begin
            next[2*(count/3)+k] = rows[3*(count/3)+k];
          end
        end
        rows  = next;
        count = 2 * (count / 3) + count % 3;
      end
    end
    return rows;
  endfunction

  // Bits of the kept rows that can be set, from the same reduction run on
  // masks. The register holds only those bits, packed row after row, because
  // the others are constant zero.
  function automatic logic [KEPT*WIDTH-1:0] kept_masks();
    rows_t                 masks;
    rows_t                 next;
    logic [KEPT*WIDTH-1:0] flat;
    logic [WIDTH-1:0]      a;
    logic [WIDTH-1:0]      b;
    logic [WIDTH-1:0]      c;
    int                    count;
    masks = '{default: '0};
    for (int j = 0; j < 4; j++) begin
      for (int shift = 0; shift < 5; shift++) begin
        masks[6*j+shift] = WIDTH'(10'h3ff) << shift;
      end
      masks[6*j+5] = WIDTH'(11'h7ff) << 5;
    end
    masks[24] = '1;
    count     = ROWS;
    for (int round = 0; round < 8; round++) begin
      if (count > KEPT) begin
        next = '{default: '0};
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < count / 3) begin
            a           = masks[3*g];
            b           = masks[3*g+1];
            c           = masks[3*g+2];
            next[2*g]   = a | b | c;
            next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end
        for (int k = 0; k < 2; k++) begin
          if (k < count % 3) begin
            next[2*(count/3)+k] = masks[3*(count/3)+k];
          end
        end
        masks = next;
        count = 2 * (count / 3) + count % 3;
      end
    end
    for (int r = 0; r < KEPT; r++) begin
      flat[WIDTH*r +: WIDTH] = masks[r];
    end
    return flat;
  endfunction

  function automatic int kept_bits();
    logic [KEPT*WIDTH-1:0] flat;
    int                    total;
    flat  = kept_masks();
    total = 0;
    for (int i = 0; i < KEPT * WIDTH; i++) begin
      total += int'(flat[i]);
    end
    return total;
  endfunction

  localparam logic [KEPT*WIDTH-1:0] KEPT_MASK = kept_masks();
  localparam int    PROD_BITS = kept_bits();

  rows_t                product_rows;
  rows_t                reduced_rows;
  logic [PROD_BITS-1:0] prod_q;
  logic                 planar_prod_q;

  assign product_rows = partial_rows(tap_q, weight_q, constant_q);
  assign reduced_rows = reduce_rows(product_rows, ROWS, KEPT);

  always_ff @(posedge prod_clk) begin
    int n;
    n = 0;
    for (int r = 0; r < KEPT; r++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (KEPT_MASK[WIDTH*r+i]) begin
          prod_q[n] <= reduced_rows[r][i];
          n++;
        end
      end
    end
    planar_prod_q <= planar_tap_q;
  end

  // ---------------------------------------------------------------------------
  // Sum, round and clip
  // ---------------------------------------------------------------------------

  // Sklansky prefix carries over the two rows
  function automatic logic [WIDTH-1:0] add_rows(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic carry_in);
    logic [WIDTH-1:0] carry_generate;
    logic [WIDTH-1:0] carry_propagate;
    int               source;
    carry_generate    = a & b;
    carry_propagate   = a ^ b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int step = 0; (1 << step) < WIDTH; step++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> step) & 1) == 1) begin
          source             = ((i >> (step + 1)) << (step + 1)) + (1 << step) - 1;
          carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[source]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[source];
        end
      end
    end
    return (a ^ b) ^ {carry_generate[WIDTH-2:0], carry_in};
  endfunction

  // The last stage keeps the two rows from bit 6 up and the carry into bit
  // 6. Their add and the clip follow the register on the way to the output
  // queue, which has the whole cycle.
  localparam int HIGH = WIDTH - 6;

  rows_t            kept_rows;
  rows_t            final_rows;
  logic [WIDTH-1:0] low_sum;

  always_comb begin
    int n;
    n         = 0;
    kept_rows = '{default: '0};
    for (int r = 0; r < KEPT; r++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (KEPT_MASK[WIDTH*r+i]) begin
          kept_rows[r][i] = prod_q[n];
          n++;
        end
      end
    end
  end

  assign final_rows = reduce_rows(kept_rows, KEPT, 2);
  assign low_sum    = add_rows(WIDTH'(final_rows[0][5:0]), WIDTH'(final_rows[1][5:0]), 1'b0);

  logic [HIGH-1:0] pred_q [0:1];
  logic            pred_carry_q;
  logic            planar_pred_q;

  always_ff @(posedge pred_clk) begin
    pred_q[0]     <= final_rows[0][WIDTH-1:6];
    pred_q[1]     <= final_rows[1][WIDTH-1:6];
    pred_carry_q  <= low_sum[6];
    planar_pred_q <= planar_prod_q;
  end

  logic [WIDTH-1:0]   high_sum;
  logic signed [12:0] scaled;

  assign high_sum = add_rows(WIDTH'(pred_q[0]), WIDTH'(pred_q[1]), pred_carry_q);
  assign scaled   = planar_pred_q ? $signed({high_sum[HIGH-1], high_sum[HIGH-1:1]}) : $signed(high_sum[HIGH-1:0]);

  always_comb begin
    if (scaled < 13'sd0) begin
      pred = 10'd0;
    end else if (scaled > 13'sd1023) begin
      pred = 10'd1023;
    end else begin
      pred = scaled[9:0];
    end
  end

endmodule
