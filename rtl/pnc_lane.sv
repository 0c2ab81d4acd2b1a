// Phase-noise canceller lane
module pnc_lane
  import pnc_pkg::*;
#(
  parameter int N_TAPS = N_TAPS_DEFAULT
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pass_start,
  input  logic [2:0]           pass_number,
  input  logic [14:0]          ptrs_amp,
  output logic [1:0]           sym_ce,
  output logic [7:0]           sym_addr,
  input  logic [127:0]         sym_rdata0,
  input  logic [127:0]         sym_rdata1,
  output logic [1:0]           coef_ce,
  output logic [7:0]           coef_addr,
  input  logic [127:0]         coef_rdata0,
  input  logic [127:0]         coef_rdata1,
  output logic                 out_ce,
  output logic                 out_we,
  output logic [7:0]           out_addr,
  output logic [255:0]         out_wdata,
  input  logic [255:0]         out_rdata,
  input  logic [N_TAPS*32-1:0] taps,
  output logic                 ptrs_valid,
  output logic [31:0]          ptrs_z,
  output logic [31:0]          ptrs_q,
  output logic                 ptrs_last,
  output logic                 grad_valid,
  output logic [N_TAPS*88-1:0] grad,
  output logic                 last_read,
  output logic                 pass_done,
  output logic [10:0]          changed_count
);

  // Tap window of output k holds r_(k+LEAD) down to r_(k+LEAD-N_TAPS+1)
  localparam int LEAD = (N_TAPS - 1) / 2;
  localparam int REGRESSOR_DELAY = 7;
  localparam int LINE_LENGTH = N_TAPS + REGRESSOR_DELAY;
  localparam int COEF_LENGTH = LEAD + 3;
  localparam int FLAG_LENGTH = LEAD + 2;
  localparam logic [10:0] LAST_READ_CYCLE = 11'd1580;

  // Pass mode
  logic first_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pass <= 1'b0;
    end else if (pass_start) begin
      first_pass <= pass_number == 3'd1;
    end
  end

  // Read sequence: a data word every 4 cycles, a bitmap word every 128
  logic        read_run;
  logic [10:0] read_cycle;
  logic        read_bitmap;
  logic        issue;
  logic [10:0] issue_cycle;
  logic        issue_data;
  logic        issue_bitmap;
  logic [8:0]  issue_word;
  logic [3:0]  issue_block;

  assign issue_cycle = pass_start ? 11'd0 : read_cycle + 11'd1;
  assign issue = pass_start || (read_run && read_cycle != LAST_READ_CYCLE);
  assign issue_data = issue && issue_cycle[1:0] == 2'd0;
  assign issue_bitmap = issue && issue_cycle[6:0] == 7'd1;
  assign issue_word = issue_cycle[10:2];
  assign issue_block = issue_cycle[10:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_run <= 1'b0;
      read_cycle <= 11'd0;
      read_bitmap <= 1'b0;
      last_read <= 1'b0;
      sym_ce <= 2'b00;
      coef_ce <= 2'b00;
    end else begin
      read_run <= issue;
      read_cycle <= issue_cycle;
      read_bitmap <= issue_bitmap;
      last_read <= issue && issue_cycle == LAST_READ_CYCLE;
      if (issue_data) begin
        sym_ce <= issue_word[0] ? 2'b10 : 2'b01;
        coef_ce <= issue_word[0] ? 2'b10 : 2'b01;
      end else if (issue_bitmap) begin
        sym_ce <= issue_block[0] ? 2'b10 : 2'b01;
        coef_ce <= 2'b00;
      end else begin
        sym_ce <= 2'b00;
        coef_ce <= 2'b00;
      end
    end
  end

  // Read addresses
  always_ff @(posedge clk) begin
    if (issue_data) begin
      sym_addr <= issue_word[8:1];
      coef_addr <= issue_word[8:1];
    end else if (issue_bitmap) begin
      sym_addr <= BITMAP_ADDRESS + {5'd0, issue_block[3:1]};
    end
  end

  // Mark returning read data
  logic return_data;
  logic return_bitmap;
  logic return_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_data <= 1'b0;
      return_bitmap <= 1'b0;
    end else begin
      return_data <= (|sym_ce) && !read_bitmap;
      return_bitmap <= read_bitmap;
    end
  end

  always_ff @(posedge clk) begin
    return_macro <= sym_ce[1];
  end

  // Hold read words, since the macro data lasts one cycle
  logic [127:0] sym_hold;
  logic [127:0] coef_hold;
  logic [127:0] bitmap_hold;

  always_ff @(posedge clk) begin
    if (return_data) begin
      sym_hold <= return_macro ? sym_rdata1 : sym_rdata0;
      coef_hold <= return_macro ? coef_rdata1 : coef_rdata0;
    end
    if (return_bitmap) begin
      bitmap_hold <= return_macro ? sym_rdata1 : sym_rdata0;
    end
  end

  // Unpack one subcarrier a cycle
  logic        unpack_valid;
  logic [1:0]  unpack_lane;
  logic [10:0] unpack_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
      unpack_lane <= 2'd0;
      unpack_index <= 11'd0;
    end else begin
      if (return_data) begin
        unpack_valid <= 1'b1;
        unpack_lane <= 2'd0;
      end else begin
        if (unpack_lane == 2'd3) begin
          unpack_valid <= 1'b0;
        end
        unpack_lane <= unpack_lane + 2'd1;
      end
      if (pass_start) begin
        unpack_index <= 11'd0;
      end else if (unpack_valid) begin
        unpack_index <= unpack_index + 11'd1;
      end
    end
  end

  // Shift subcarriers and coefficients along their lines
  // The sample line holds zero outside the symbol, as the filter and the regressor need.
  logic [31:0]            sample_line [LINE_LENGTH];
  logic [LEAD:0]          sample_valid;
  logic [LEAD:0]          sample_last;
  logic [31:0]            coef_line [COEF_LENGTH];
  logic [6:0]             sample_bit;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int i = 0; i < LINE_LENGTH; i++) begin
        sample_line[i] <= 32'd0;
      end
    end else begin
      sample_line[0] <= unpack_valid ? sym_hold[32*unpack_lane +: 32] : 32'd0;
      for (int i = 1; i < LINE_LENGTH; i++) begin
        sample_line[i] <= sample_line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    coef_line[0] <= coef_hold[32*unpack_lane +: 32];
    sample_bit <= unpack_index[6:0];
    for (int i = 1; i < COEF_LENGTH; i++) begin
      coef_line[i] <= coef_line[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= '0;
      sample_last <= '0;
    end else begin
      sample_valid <= {sample_valid[LEAD-1:0], unpack_valid};
      sample_last <= {sample_last[LEAD-1:0], unpack_valid && unpack_index == LAST_SUBCARRIER};
    end
  end

  // Look up the PTRS flag of the newest subcarrier
  logic                   flag_now;
  logic [FLAG_LENGTH-1:0] flag_line;

  assign flag_now = bitmap_hold[sample_bit];

  always_ff @(posedge clk) begin
    flag_line <= {flag_line[FLAG_LENGTH-2:0], flag_now};
  end

  // Stage 3: filter products
  logic signed [15:0] tap_i [N_TAPS];
  logic signed [15:0] tap_q [N_TAPS];
  logic signed [31:0] filter_ii [N_TAPS];
  logic signed [31:0] filter_qq [N_TAPS];
  logic signed [31:0] filter_iq [N_TAPS];
  logic signed [31:0] filter_qi [N_TAPS];
  logic               valid4;
  logic               last4;

  always_comb begin
    for (int i = 0; i < N_TAPS; i++) begin
      tap_i[i] = part_i(taps[32*i +: 32]);
      tap_q[i] = part_q(taps[32*i +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_TAPS; i++) begin
      filter_ii[i] <= mul16(tap_i[i], part_i(sample_line[i]));
      filter_qq[i] <= mul16(tap_q[i], part_q(sample_line[i]));
      filter_iq[i] <= mul16(tap_i[i], part_q(sample_line[i]));
      filter_qi[i] <= mul16(tap_q[i], part_i(sample_line[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      last4 <= 1'b0;
    end else begin
      valid4 <= sample_valid[LEAD] && !first_pass;
      last4 <= sample_last[LEAD] && !first_pass;
    end
  end

  // Stage 4: filter sum, round and clamp
  logic signed [35:0] filter_sum_i;
  logic signed [35:0] filter_sum_q;
  logic signed [35:0] filter_round_i;
  logic signed [35:0] filter_round_q;
  logic [31:0]        filtered;
  logic               valid5;
  logic               last5;
  logic [10:0]        index4;

  always_comb begin
    filter_sum_i = 36'sd0;
    filter_sum_q = 36'sd0;
    for (int i = 0; i < N_TAPS; i++) begin
      filter_sum_i = filter_sum_i + 36'(filter_ii[i]) - 36'(filter_qq[i]);
      filter_sum_q = filter_sum_q + 36'(filter_iq[i]) + 36'(filter_qi[i]);
    end
    filter_round_i = (filter_sum_i + 36'sd8192) >>> 14;
    filter_round_q = (filter_sum_q + 36'sd8192) >>> 14;
  end

  always_ff @(posedge clk) begin
    filtered <= {sat16(48'(filter_round_q)), sat16(48'(filter_round_i))};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      last5 <= 1'b0;
      index4 <= 11'd0;
    end else begin
      valid5 <= valid4;
      last5 <= last4;
      if (pass_start) begin
        index4 <= 11'd0;
      end else if (valid4) begin
        index4 <= index4 + 11'd1;
      end
    end
  end

  // Stage 5: pass 1 takes y_k = r_k straight from the line, since its taps are the identity
  logic               equalize_valid;
  logic               equalize_last;
  logic [31:0]        equalize_y;
  logic [31:0]        equalize_e;
  logic               equalize_flag;
  logic signed [31:0] equalize_ii;
  logic signed [31:0] equalize_qq;
  logic signed [31:0] equalize_iq;
  logic signed [31:0] equalize_qi;
  logic [31:0]        coef6;
  logic               flag6;
  logic               valid6;
  logic               last6;

  always_comb begin
    if (first_pass) begin
      equalize_valid = sample_valid[0];
      equalize_last = sample_last[0];
      equalize_y = sample_line[0];
      equalize_e = coef_line[0];
      equalize_flag = flag_now;
    end else begin
      equalize_valid = valid5;
      equalize_last = last5;
      equalize_y = filtered;
      equalize_e = coef_line[LEAD+2];
      equalize_flag = flag_line[LEAD+1];
    end
  end

  always_ff @(posedge clk) begin
    equalize_ii <= mul16(part_i(equalize_e), part_i(equalize_y));
    equalize_qq <= mul16(part_q(equalize_e), part_q(equalize_y));
    equalize_iq <= mul16(part_i(equalize_e), part_q(equalize_y));
    equalize_qi <= mul16(part_q(equalize_e), part_i(equalize_y));
    coef6 <= equalize_e;
    flag6 <= equalize_flag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
      last6 <= 1'b0;
    end else begin
      valid6 <= equalize_valid;
      last6 <= equalize_last;
    end
  end

  // Stage 6: equalized sample, round and clamp
  logic signed [32:0] equalize_round_i;
  logic signed [32:0] equalize_round_q;
  logic signed [15:0] z7_i;
  logic signed [15:0] z7_q;
  logic [31:0]        coef7;
  logic               flag7;
  logic               valid7;
  logic               last7;

  always_comb begin
    equalize_round_i = (33'(equalize_ii) - 33'(equalize_qq) + 33'sd2048) >>> 12;
    equalize_round_q = (33'(equalize_iq) + 33'(equalize_qi) + 33'sd2048) >>> 12;
  end

  always_ff @(posedge clk) begin
    z7_i <= sat16(48'(equalize_round_i));
    z7_q <= sat16(48'(equalize_round_q));
    coef7 <= coef6;
    flag7 <= flag6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      last7 <= 1'b0;
    end else begin
      valid7 <= valid6;
      last7 <= last6;
    end
  end

  // Stage 7: slice per axis
  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;
  logic signed [15:0] ptrs_level;
  logic signed [15:0] decided_i;
  logic signed [15:0] decided_q;
  logic [3:0]         nibble_i;
  logic [3:0]         nibble_q;
  logic [7:0]         decision;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [16:0] output_i;
  logic signed [16:0] output_q;

  function automatic logic signed [3:0] slice_level(input logic signed [15:0] value);
    logic signed [6:0] coarse;
    coarse = 7'(value >>> 9);
    if (coarse < -7'sd8) begin
      return -4'sd8;
    end
    if (coarse > 7'sd7) begin
      return 4'sd7;
    end
    return coarse[3:0];
  endfunction

  always_comb begin
    level_i = slice_level(z7_i);
    level_q = slice_level(z7_q);
    ptrs_level = 16'(ptrs_amp);
    if (flag7) begin
      decided_i = z7_i[15] ? -ptrs_level : ptrs_level;
      decided_q = z7_q[15] ? -ptrs_level : ptrs_level;
      nibble_i = z7_i[15] ? 4'd7 : 4'd8;
      nibble_q = z7_q[15] ? 4'd7 : 4'd8;
    end else begin
      decided_i = {{3{level_i[3]}}, level_i, 9'h100};
      decided_q = {{3{level_q[3]}}, level_q, 9'h100};
      nibble_i = {~level_i[3], level_i[2:0]};
      nibble_q = {~level_q[3], level_q[2:0]};
    end
    decision = {nibble_q, nibble_i};
    error_i = 17'(decided_i) - 17'(z7_i);
    error_q = 17'(decided_q) - 17'(z7_q);
    output_i = (17'(z7_i) + 17'sd1) >>> 1;
    output_q = (17'(z7_q) + 17'sd1) >>> 1;
  end

  // Stage 7: output word and old decisions
  logic [10:0] index7;
  logic        write_next;
  logic        read_next;
  logic        return_old;
  logic [63:0] old_decisions;
  logic [7:0]  old_decision;

  assign write_next = valid7 && index7[2:0] == 3'd7;
  assign read_next = valid4 && index4[2:0] == 3'd0;
  assign old_decision = old_decisions[8*index7[2:0] +: 8];

  // Fill the output word one fixed slice at a time
  // A variable part-select on the left-hand side is read differently by
  // some simulators after conversion, so each slice has its own enable.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (valid7 && index7[2:0] == 3'(slice)) begin
        out_wdata[32*slice +: 32] <= {decision, sat12(48'(output_q)), sat12(48'(output_i))};
      end
    end
  end

  // Read the old word at stage 5, so that its decisions meet stage 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ce <= 1'b0;
      out_we <= 1'b0;
      return_old <= 1'b0;
    end else begin
      out_ce <= write_next || read_next;
      out_we <= write_next;
      return_old <= out_ce && !out_we;
    end
  end

  // The fixed phases keep a read and a write of the output buffer apart
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_next && read_next));
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      out_addr <= index7[10:3];
    end else if (read_next) begin
      out_addr <= index4[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (return_old) begin
      for (int s = 0; s < 8; s++) begin
        old_decisions[8*s +: 8] <= out_rdata[32*s+24 +: 8];
      end
    end
  end

  // Count outputs and changed decisions
  logic done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index7 <= 11'd0;
      changed_count <= 11'd0;
      done_next <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (pass_start) begin
        index7 <= 11'd0;
        changed_count <= 11'd0;
      end else if (valid7) begin
        index7 <= index7 + 11'd1;
        if (!first_pass && decision != old_decision) begin
          changed_count <= changed_count + 11'd1;
        end
      end
      done_next <= valid7 && last7;
      pass_done <= done_next;
    end
  end

  // Present PTRS subcarriers of pass 1
  logic ptrs_last_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptrs_valid <= 1'b0;
      ptrs_last_next <= 1'b0;
      ptrs_last <= 1'b0;
    end else begin
      ptrs_valid <= valid7 && flag7 && first_pass;
      ptrs_last_next <= valid7 && last7 && first_pass;
      ptrs_last <= ptrs_last_next;
    end
  end

  always_ff @(posedge clk) begin
    ptrs_z <= {z7_q, z7_i};
    ptrs_q <= {decided_q, decided_i};
  end

  // Stage 7: error to stage 8
  logic signed [15:0] error8_i;
  logic signed [15:0] error8_q;
  logic [31:0]        coef8;
  logic               valid8;
  logic               last8;

  always_ff @(posedge clk) begin
    error8_i <= sat16(48'(error_i));
    error8_q <= sat16(48'(error_q));
    coef8 <= coef7;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
      last8 <= 1'b0;
    end else begin
      valid8 <= valid7 && !first_pass;
      last8 <= last7 && !first_pass;
    end
  end

  // Stage 8: products of eps_k conj(e_k)
  logic signed [31:0] factor_ii;
  logic signed [31:0] factor_qq;
  logic signed [31:0] factor_qi;
  logic signed [31:0] factor_iq;
  logic               valid9;
  logic               last9;

  always_ff @(posedge clk) begin
    factor_ii <= mul16(error8_i, part_i(coef8));
    factor_qq <= mul16(error8_q, part_q(coef8));
    factor_qi <= mul16(error8_q, part_i(coef8));
    factor_iq <= mul16(error8_i, part_q(coef8));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid9 <= 1'b0;
      last9 <= 1'b0;
    end else begin
      valid9 <= valid8;
      last9 <= last8;
    end
  end

  // Stage 9: w_k, round and clamp
  logic signed [32:0] factor_round_i;
  logic signed [32:0] factor_round_q;
  logic signed [15:0] w10_i;
  logic signed [15:0] w10_q;
  logic               valid10;
  logic               last10;

  always_comb begin
    factor_round_i = (33'(factor_ii) + 33'(factor_qq) + 33'sd2048) >>> 12;
    factor_round_q = (33'(factor_qi) - 33'(factor_iq) + 33'sd2048) >>> 12;
  end

  always_ff @(posedge clk) begin
    w10_i <= sat16(48'(factor_round_i));
    w10_q <= sat16(48'(factor_round_q));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid10 <= 1'b0;
      last10 <= 1'b0;
    end else begin
      valid10 <= valid9;
      last10 <= last9;
    end
  end

  // Stage 10: gradient products w_k conj(r_(k-j))
  logic signed [15:0] regressor_i [N_TAPS];
  logic signed [15:0] regressor_q [N_TAPS];
  logic signed [31:0] gradient_ii [N_TAPS];
  logic signed [31:0] gradient_qq [N_TAPS];
  logic signed [31:0] gradient_qi [N_TAPS];
  logic signed [31:0] gradient_iq [N_TAPS];
  logic               valid11;
  logic               last11;

  always_comb begin
    for (int i = 0; i < N_TAPS; i++) begin
      regressor_i[i] = part_i(sample_line[REGRESSOR_DELAY+i]);
      regressor_q[i] = part_q(sample_line[REGRESSOR_DELAY+i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_TAPS; i++) begin
      gradient_ii[i] <= mul16(w10_i, regressor_i[i]);
      gradient_qq[i] <= mul16(w10_q, regressor_q[i]);
      gradient_qi[i] <= mul16(w10_q, regressor_i[i]);
      gradient_iq[i] <= mul16(w10_i, regressor_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid11 <= 1'b0;
      last11 <= 1'b0;
    end else begin
      valid11 <= valid10;
      last11 <= last10;
    end
  end

  // Stage 11: accumulate g_j
  logic signed [43:0] accumulator_i [N_TAPS];
  logic signed [43:0] accumulator_q [N_TAPS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_TAPS; i++) begin
      if (pass_start) begin
        accumulator_i[i] <= 44'sd0;
        accumulator_q[i] <= 44'sd0;
      end else if (valid11) begin
        accumulator_i[i] <= accumulator_i[i] + 44'(gradient_ii[i]) + 44'(gradient_qq[i]);
        accumulator_q[i] <= accumulator_q[i] + 44'(gradient_qi[i]) - 44'(gradient_iq[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N_TAPS; i++) begin
      grad[88*i +: 44] = accumulator_i[i];
      grad[88*i+44 +: 44] = accumulator_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= valid11 && last11;
    end
  end

endmodule
