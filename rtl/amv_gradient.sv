module amv_gradient
  import amv_pkg::*;
(
  input  mv18_t      v0,
  input  mv18_t      v1,
  input  mv18_t      v2,
  input  logic       six_param,
  input  logic [2:0] log2_w,
  input  logic [2:0] log2_h,
  output mv18_t      grad_h,
  output mv18_t      grad_v
);

  function automatic logic signed [17:0] clip18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'sd131071;
    end
    if (value < -23'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // clip18(-clip18(a)) equals -a limited to +-131071
  function automatic logic signed [17:0] clip18_symmetric(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      return 18'sd131071;
    end
    if (value < -23'sd131071) begin
      return -18'sd131071;
    end
    return value[17:0];
  endfunction

  logic [2:0] shift_w;
  logic [2:0] shift_h;
  logic signed [22:0] width_x;
  logic signed [22:0] width_y;
  logic signed [22:0] width_y_negated;
  logic signed [22:0] height_x;
  logic signed [22:0] height_y;

  assign shift_w = 3'd7 - log2_w;
  assign shift_h = 3'd7 - log2_h;

  // differences along the width and the height
  assign width_x = (23'(v1.x) - 23'(v0.x)) <<< shift_w;
  assign width_y = (23'(v1.y) - 23'(v0.y)) <<< shift_w;
  assign width_y_negated = (23'(v0.y) - 23'(v1.y)) <<< shift_w;
  assign height_x = (23'(v2.x) - 23'(v0.x)) <<< shift_h;
  assign height_y = (23'(v2.y) - 23'(v0.y)) <<< shift_h;

  assign grad_h.x = clip18(width_x);
  assign grad_h.y = clip18(width_y);

  // 4-parameter model turns the horizontal gradient by 90 degrees
  assign grad_v.x = six_param ? clip18(height_x) : clip18_symmetric(width_y_negated);
  assign grad_v.y = six_param ? clip18(height_y) : grad_h.x;

endmodule
