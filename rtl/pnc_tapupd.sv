// ICI tap registers and update
module pnc_tapupd
  import pnc_pkg::*;
#(
  parameter int N_TAPS = N_TAPS_DEFAULT
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 symbol_start,
  input  logic                 symbol_first,
  input  logic [3:0]           symbol_slot,
  input  logic                 symbol_end,
  input  logic [4:0]           step_shift,
  input  logic                 seed_valid,
  input  logic [31:0]          seed,
  input  logic                 seed_zero,
  input  logic                 grad_valid,
  input  logic [N_TAPS*88-1:0] grad,
  output logic [N_TAPS*32-1:0] taps,
  output logic                 taps_loaded,
  output logic [31:0]          final_tap0
);

  // Tap c_0 sits at index -J_LO
  localparam int CENTER = (N_TAPS - 1) / 2;

  // Slot of the running symbol
  logic       current_first;
  logic [3:0] current_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_first <= 1'b0;
      current_slot <= 4'd0;
    end else if (symbol_start) begin
      current_first <= symbol_first;
      current_slot <= symbol_slot;
    end
  end

  // Hold the final c_0 of the last completed symbol
  logic [31:0] held_c0;
  logic [3:0]  held_slot;
  logic        held_valid;
  logic        held_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_c0 <= 32'd0;
      held_slot <= 4'd0;
      held_valid <= 1'b0;
    end else if (symbol_end) begin
      held_c0 <= taps[32*CENTER +: 32];
      held_slot <= current_slot;
      held_valid <= 1'b1;
    end
  end

  assign held_match = held_valid && held_slot == current_slot && !current_first;
  assign final_tap0 = held_c0;

  // Update step 1: shift g_j by STEP_SHIFT with one extra fraction bit, clamped to 19 bits
  // The clamp keeps the outcome, since any part beyond 17 bits saturates the tap anyway.
  logic signed [18:0] step_i [N_TAPS];
  logic signed [18:0] step_q [N_TAPS];
  logic               update_valid;

  function automatic logic signed [18:0] shift_clamp(input logic signed [43:0] value, input logic [4:0] shift);
    logic signed [44:0] shifted;
    shifted = (45'(value) <<< 1) >>> shift;
    if (shifted > 45'sd262143) begin
      return 19'sh3ffff;
    end
    if (shifted < -45'sd262144) begin
      return 19'sh40000;
    end
    return shifted[18:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_TAPS; i++) begin
      if (grad_valid) begin
        step_i[i] <= shift_clamp(grad[88*i +: 44], step_shift);
        step_q[i] <= shift_clamp(grad[88*i+44 +: 44], step_shift);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= grad_valid;
    end
  end

  // Update step 2: c_j + rnd(g_j, STEP_SHIFT) = (2 c_j + t + 1) >>> 1, then clamp
  logic signed [19:0] updated_i [N_TAPS];
  logic signed [19:0] updated_q [N_TAPS];

  always_comb begin
    for (int i = 0; i < N_TAPS; i++) begin
      updated_i[i] = ((20'(part_i(taps[32*i +: 32])) <<< 1) + 20'(step_i[i]) + 20'sd1) >>> 1;
      updated_q[i] = ((20'(part_q(taps[32*i +: 32])) <<< 1) + 20'(step_q[i]) + 20'sd1) >>> 1;
    end
  end

  // Load the seed or the update
  always_ff @(posedge clk) begin
    for (int i = 0; i < N_TAPS; i++) begin
      if (seed_valid) begin
        if (i != CENTER) begin
          taps[32*i +: 32] <= 32'd0;
        end else if (!seed_zero) begin
          taps[32*i +: 32] <= seed;
        end else if (held_match) begin
          taps[32*i +: 32] <= held_c0;
        end else begin
          taps[32*i +: 32] <= {16'd0, TAP_UNITY};
        end
      end else if (update_valid) begin
        taps[32*i +: 32] <= {sat16(48'(updated_q[i])), sat16(48'(updated_i[i]))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_loaded <= 1'b0;
    end else begin
      taps_loaded <= seed_valid || update_valid;
    end
  end

endmodule
