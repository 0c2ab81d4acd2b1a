// Phase-noise canceller package
package pnc_pkg;

  // ICI taps
  parameter int N_TAPS_DEFAULT = 3;

  // Symbol geometry
  localparam logic [10:0] LAST_SUBCARRIER = 11'd1583;
  localparam logic [7:0] BITMAP_ADDRESS = 8'd198;

  // Fixed-point constants
  localparam logic signed [15:0] TAP_UNITY = 16'sd16384;
  localparam logic signed [17:0] CORDIC_START = 18'sd9949;

  // Clamp to 16 bits
  function automatic logic signed [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -48'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Clamp to 12 bits
  function automatic logic signed [11:0] sat12(input logic signed [47:0] value);
    if (value > 48'sd2047) begin
      return 12'sh7ff;
    end
    if (value < -48'sd2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

  // Split a packed {Q, I} value
  function automatic logic signed [15:0] part_i(input logic [31:0] value);
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] part_q(input logic [31:0] value);
    return value[31:16];
  endfunction

  // Multiply two 16-bit values exactly
  function automatic logic signed [31:0] mul16(input logic signed [15:0] a, input logic signed [15:0] b);
    return a * b;
  endfunction

endpackage
