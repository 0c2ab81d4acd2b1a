// PTRS phase estimator
module pnc_ptrs
  import pnc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [2:0]  pass_number,
  input  logic        ptrs_valid,
  input  logic [31:0] ptrs_z,
  input  logic [31:0] ptrs_q,
  input  logic        ptrs_last,
  output logic        seed_valid,
  output logic [31:0] seed,
  output logic        seed_zero
);

  logic clear;

  assign clear = pass_start && pass_number == 3'd1;

  // Products of z_k conj(q_k)
  // q_k is (+-A, +-A), so q_Q = +-q_I and two products give the whole term
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               same_sign;
  logic               term_valid;

  always_ff @(posedge clk) begin
    product_i <= mul16(part_i(ptrs_z), part_i(ptrs_q));
    product_q <= mul16(part_q(ptrs_z), part_i(ptrs_q));
    same_sign <= ptrs_q[15] == ptrs_q[31];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= ptrs_valid;
    end
  end

  // Sum P
  logic signed [32:0] term_i;
  logic signed [32:0] term_q;
  logic signed [43:0] sum_i;
  logic signed [43:0] sum_q;

  always_comb begin
    if (same_sign) begin
      term_i = 33'(product_i) + 33'(product_q);
      term_q = 33'(product_q) - 33'(product_i);
    end else begin
      term_i = 33'(product_i) - 33'(product_q);
      term_q = 33'(product_q) + 33'(product_i);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_i <= 44'sd0;
      sum_q <= 44'sd0;
    end else if (term_valid) begin
      sum_i <= sum_i + 44'(term_i);
      sum_q <= sum_q + 44'(term_q);
    end
  end

  // Sequence the CORDIC: start after the last term, two iterations a cycle
  // The step is one-hot, so that it selects the shifts without a decoder in the path.
  logic       start;
  logic       run;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      run <= 1'b0;
      step <= 5'd0;
      seed_valid <= 1'b0;
    end else if (clear) begin
      start <= 1'b0;
      run <= 1'b0;
      step <= 5'd0;
      seed_valid <= 1'b0;
    end else begin
      start <= ptrs_last;
      seed_valid <= run && step[4];
      if (start) begin
        run <= 1'b1;
        step <= 5'd1;
      end else if (run) begin
        step <= {step[3:0], 1'b0};
        if (step[4]) begin
          run <= 1'b0;
        end
      end
    end
  end

  // First cycle: iteration 0
  // The real part of P is never negative, since every PTRS term adds
  // A * (|z_I| + |z_Q|), so the CORDIC starts without a half turn.
  logic               first_clockwise;
  logic signed [45:0] p_i;
  logic signed [45:0] p_q;
  logic signed [45:0] x_one;
  logic signed [45:0] y_one;
  logic signed [17:0] ux_one;
  logic signed [17:0] uy_one;

  assign p_i = 46'(sum_i);
  assign p_q = 46'(sum_q);
  assign first_clockwise = !sum_q[43];

  always_comb begin
    x_one = p_i + (p_q ^ {46{!first_clockwise}}) + 46'(!first_clockwise);
    y_one = p_q + (p_i ^ {46{first_clockwise}}) + 46'(first_clockwise);
    ux_one = CORDIC_START;
    if (first_clockwise) begin
      uy_one = -CORDIC_START;
    end else begin
      uy_one = CORDIC_START;
    end
  end

  // First cycle: iteration 1
  logic signed [45:0] x_two;
  logic signed [45:0] y_two;
  logic signed [17:0] ux_two;
  logic signed [17:0] uy_two;

  always_comb begin
    if (!y_one[45]) begin
      x_two = x_one + (y_one >>> 1);
      y_two = y_one - (x_one >>> 1);
      ux_two = ux_one + (uy_one >>> 1);
      uy_two = uy_one - (ux_one >>> 1);
    end else begin
      x_two = x_one - (y_one >>> 1);
      y_two = y_one + (x_one >>> 1);
      ux_two = ux_one - (uy_one >>> 1);
      uy_two = uy_one + (ux_one >>> 1);
    end
  end

  // Shift by 2 * step + extra for the one-hot step of cycles 1 to 5
  function automatic logic signed [45:0] shift_wide(input logic signed [45:0] value, input logic [4:0] hot, input int extra);
    logic signed [45:0] result;
    result = 46'sd0;
    for (int c = 0; c < 5; c++) begin
      if (hot[c]) begin
        result = result | (value >>> (2 * c + 2 + extra));
      end
    end
    return result;
  endfunction

  function automatic logic signed [17:0] shift_narrow(input logic signed [17:0] value, input logic [4:0] hot, input int extra);
    logic signed [17:0] result;
    result = 18'sd0;
    for (int c = 0; c < 5; c++) begin
      if (hot[c]) begin
        result = result | (value >>> (2 * c + 2 + extra));
      end
    end
    return result;
  endfunction

  // Later cycles: iteration 2 * step
  logic signed [45:0] x;
  logic signed [45:0] y;
  logic signed [17:0] ux;
  logic signed [17:0] uy;
  logic signed [45:0] x_mid;
  logic signed [45:0] y_mid;
  logic signed [17:0] ux_mid;
  logic signed [17:0] uy_mid;

  always_comb begin
    if (!y[45]) begin
      x_mid = x + shift_wide(y, step, 0);
      y_mid = y - shift_wide(x, step, 0);
      ux_mid = ux + shift_narrow(uy, step, 0);
      uy_mid = uy - shift_narrow(ux, step, 0);
    end else begin
      x_mid = x - shift_wide(y, step, 0);
      y_mid = y + shift_wide(x, step, 0);
      ux_mid = ux - shift_narrow(uy, step, 0);
      uy_mid = uy + shift_narrow(ux, step, 0);
    end
  end

  // Later cycles: iteration 2 * step + 1
  logic signed [45:0] x_out;
  logic signed [45:0] y_out;
  logic signed [17:0] ux_out;
  logic signed [17:0] uy_out;

  always_comb begin
    if (!y_mid[45]) begin
      x_out = x_mid + shift_wide(y_mid, step, 1);
      y_out = y_mid - shift_wide(x_mid, step, 1);
      ux_out = ux_mid + shift_narrow(uy_mid, step, 1);
      uy_out = uy_mid - shift_narrow(ux_mid, step, 1);
    end else begin
      x_out = x_mid - shift_wide(y_mid, step, 1);
      y_out = y_mid + shift_wide(x_mid, step, 1);
      ux_out = ux_mid - shift_narrow(uy_mid, step, 1);
      uy_out = uy_mid + shift_narrow(ux_mid, step, 1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_two;
      y <= y_two;
      ux <= ux_two;
      uy <= uy_two;
    end else if (run) begin
      x <= x_out;
      y <= y_out;
      ux <= ux_out;
      uy <= uy_out;
    end
  end

  // Seed c_0 and the zero flag
  always_ff @(posedge clk) begin
    if (run && step[4]) begin
      seed <= {sat16(48'(uy_out)), sat16(48'(ux_out))};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_zero <= 1'b0;
    end else if (start) begin
      seed_zero <= sum_i == 44'sd0 && sum_q == 44'sd0;
    end
  end

endmodule
