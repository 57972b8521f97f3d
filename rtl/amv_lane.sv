module amv_lane
  import amv_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  // stage 1: subblock offset and model
  input  logic            load,
  input  logic            load_sub8,
  input  logic [5:0]      offset_x,
  input  logic [5:0]      offset_y,
  input  mv18_t [1:0]     v0,
  input  mv18_t [1:0]     grad_h,
  input  mv18_t [1:0]     grad_v,

  // stage 2: round, clip, mask
  input  logic            sub8,
  input  logic [1:0]      list_enable,
  output mv18_t [1:0]     mv,
  output mv16_t [1:0]     mv_stored
);

  logic gclk;

  amv_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .rst         (rst),
    .gclk        (gclk)
  );

  // offset_x and offset_y are 2i + 1 and 2j + 1, so the centre term is
  // (grad_h * offset_x + grad_v * offset_y) << s with s = 1 (4x4) or 2 (8x8).
  // The sum below is 2^(7-s) times the unrounded mv, with v0 and half an
  // output step folded into the low bits.
  function automatic logic signed [25:0] model_term(input logic signed [17:0] v, input logic mode8);
    if (mode8) begin
      model_term = {{3{v[17]}}, v, 1'b1, 4'b0};
    end else begin
      model_term = {{2{v[17]}}, v, 1'b1, 5'b0};
    end
  endfunction

  function automatic logic signed [17:0] clip18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      clip18 = 18'sd131071;
    end else if (value < -21'sd131072) begin
      clip18 = -18'sd131072;
    end else begin
      clip18 = value[17:0];
    end
  endfunction

  function automatic logic signed [15:0] clip16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      clip16 = 16'sd32767;
    end else if (value < -20'sd32768) begin
      clip16 = -16'sd32768;
    end else begin
      clip16 = value[15:0];
    end
  endfunction

  logic signed [6:0] factor_x;
  logic signed [6:0] factor_y;

  assign factor_x = {1'b0, offset_x};
  assign factor_y = {1'b0, offset_y};

  // stage 1: gradient multiplies, kept from bit 5 up
  logic signed [20:0] sum [2][2];

  always_ff @(posedge gclk) begin
    for (int list = 0; list < 2; list++) begin
      sum[list][0] <= 21'((grad_h[list].x * factor_x + grad_v[list].x * factor_y + model_term(v0[list].x, load_sub8)) >>> 5);
      sum[list][1] <= 21'((grad_h[list].y * factor_x + grad_v[list].y * factor_y + model_term(v0[list].y, load_sub8)) >>> 5);
    end
  end

  // stage 2: round7 and clip18 for the beat, down() for the store
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [20:0] full;
        logic signed [19:0] half;
        logic signed [19:0] stored;
        logic signed [17:0] beat_value;
        logic signed [15:0] store_value;

        if (sub8) begin
          full = sum[list][c];
          half = sum[list][c][20:1];
        end else begin
          full = {sum[list][c][20], sum[list][c][20:1]};
          half = {sum[list][c][20], sum[list][c][20:2]};
        end
        stored = (half + 20'sd1) >>> 1;
        beat_value = clip18(full);
        store_value = clip16(stored);

        if (c == 0) begin
          mv[list].x = list_enable[list] ? beat_value : '0;
          mv_stored[list].x = list_enable[list] ? store_value : '0;
        end else begin
          mv[list].y = list_enable[list] ? beat_value : '0;
          mv_stored[list].y = list_enable[list] ? store_value : '0;
        end
      end
    end
  end

endmodule
