// Symbol and coefficient input packer

module pnc_packer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  s_sym_tdata,
  input  logic [13:0]  s_sym_tuser,
  input  logic         s_sym_tlast,
  input  logic         s_sym_tvalid,
  output logic         s_sym_tready,

  input  logic [31:0]  s_coef_tdata,
  input  logic [3:0]   s_coef_tuser,
  input  logic         s_coef_tlast,
  input  logic         s_coef_tvalid,
  output logic         s_coef_tready,

  input  logic [3:0]   ref_exp,
  input  logic         sym_buffer_free,
  input  logic         coef_store_open,

  output logic [1:0]   sym_ce,
  output logic [7:0]   sym_addr,
  output logic [127:0] sym_wdata,
  output logic [1:0]   coef_ce,
  output logic [7:0]   coef_addr,
  output logic [127:0] coef_wdata,

  output logic         sym_frame_good,
  output logic         sym_frame_bad,
  output logic         sym_first,
  output logic [3:0]   sym_symbol,
  output logic [3:0]   sym_slot,
  output logic         coef_frame_good,
  output logic         coef_frame_bad,
  output logic [3:0]   coef_slot,
  output logic         active
);

  localparam logic [10:0] LAST_BEAT = 11'd1583;
  localparam logic [10:0] OVERLONG  = 11'd1584;

  // Symbol handshake
  // tready rises only in the cycle after tvalid, so the port paths end in
  // a few gates. A tvalid gap costs one extra cycle. A new frame waits until
  // the last one is reported and its buffer state is settled.
  logic sym_accept;
  logic sym_frame_open;
  logic sym_pipe_idle;
  logic sym_frame_ends;
  logic sym_frame_may_start;

  assign sym_accept = s_sym_tready && s_sym_tvalid;
  assign sym_frame_ends = s_sym_tready && s_sym_tlast;
  assign sym_frame_may_start = sym_pipe_idle && sym_buffer_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_sym_tready   <= 1'b0;
      sym_frame_open <= 1'b0;
    end else begin
      s_sym_tready <= s_sym_tvalid && !sym_frame_ends && (sym_frame_open || sym_accept || sym_frame_may_start);
      if (sym_accept) begin
        sym_frame_open <= !s_sym_tlast;
      end
    end
  end

  // Stage 0: input register
  // The data registers take the ports every cycle, without an enable, to
  // keep the input paths short.
  logic        in_valid;
  logic [31:0] in_data;
  logic [13:0] in_user;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sym_accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_sym_tdata;
    in_user <= s_sym_tuser;
    in_last <= s_sym_tlast;
  end

  // Stage 1: count the beats of the frame
  logic [10:0] sym_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_count <= 11'd0;
    end else if (in_valid) begin
      if (in_last) begin
        sym_count <= 11'd0;
      end else if (sym_count != OVERLONG) begin
        sym_count <= sym_count + 11'd1;
      end
    end
  end

  // Capture the frame's first beat
  logic signed [4:0] scale_shift;

  always_ff @(posedge clk) begin
    if (in_valid && sym_count == 11'd0) begin
      sym_first   <= in_user[1];
      sym_symbol  <= in_user[9:6];
      sym_slot    <= in_user[13:10];
      scale_shift <= signed'({1'b0, in_user[5:2]}) - signed'({1'b0, ref_exp});
    end
  end

  logic        s1_valid;
  logic        s1_end;
  logic        s1_good;
  logic        s1_write;
  logic [10:0] s1_index;
  logic [31:0] s1_data;
  logic        s1_ptrs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_end   <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_end   <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_good  <= (sym_count == LAST_BEAT);
      s1_write <= (sym_count != OVERLONG);
      s1_index <= sym_count;
      s1_data  <= in_data;
      s1_ptrs  <= in_user[0];
    end
  end

  // Stage 2: shift by the scale
  // A right shift by n rounds as ((v >>> (n-1)) + 1) >>> 1, so this stage
  // shifts by n-1 and the next adds the rounding bit.
  logic              shift_right;
  logic [3:0]        shift_left_amount;
  logic [3:0]        shift_right_amount;
  logic signed [30:0] wide_i;
  logic signed [30:0] wide_q;

  assign shift_right = scale_shift[4];
  assign shift_left_amount = scale_shift[3:0];
  assign shift_right_amount = ~scale_shift[3:0];

  always_comb begin
    if (shift_right) begin
      wide_i = 31'(signed'(s1_data[15:0]) >>> shift_right_amount);
      wide_q = 31'(signed'(s1_data[31:16]) >>> shift_right_amount);
    end else begin
      wide_i = 31'(signed'(s1_data[15:0])) <<< shift_left_amount;
      wide_q = 31'(signed'(s1_data[31:16])) <<< shift_left_amount;
    end
  end

  logic        s2_valid;
  logic        s2_end;
  logic        s2_good;
  logic        s2_write;
  logic [10:0] s2_index;
  logic        s2_ptrs;
  logic        s2_right;
  logic [15:0] s2_i;
  logic [15:0] s2_q;
  logic        s2_overflow_i;
  logic        s2_overflow_q;
  logic        s2_negative_i;
  logic        s2_negative_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_end   <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_end   <= s1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_good       <= s1_good;
      s2_write      <= s1_write;
      s2_index      <= s1_index;
      s2_ptrs       <= s1_ptrs;
      s2_right      <= shift_right;
      s2_i          <= wide_i[15:0];
      s2_q          <= wide_q[15:0];
      s2_overflow_i <= (wide_i[30:15] != {16{wide_i[15]}});
      s2_overflow_q <= (wide_q[30:15] != {16{wide_q[15]}});
      s2_negative_i <= s1_data[15];
      s2_negative_q <= s1_data[31];
    end
  end

  // Stage 3: round or saturate
  function automatic logic [15:0] finish_scale(
    input logic [15:0] value,
    input logic        right,
    input logic        overflow,
    input logic        negative
  );
    logic [16:0] rounded;
    rounded = {value[15], value} + 17'd1;
    if (right) begin
      finish_scale = rounded[16:1];
    end else if (overflow) begin
      finish_scale = negative ? 16'h8000 : 16'h7FFF;
    end else begin
      finish_scale = value;
    end
  endfunction

  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  assign scaled_i = finish_scale(s2_i, s2_right, s2_overflow_i, s2_negative_i);
  assign scaled_q = finish_scale(s2_q, s2_right, s2_overflow_q, s2_negative_q);

  logic        s3_valid;
  logic        s3_end;
  logic        s3_good;
  logic        s3_write;
  logic [10:0] s3_index;
  logic        s3_ptrs;
  logic [31:0] s3_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_end   <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_end   <= s2_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_good   <= s2_good;
      s3_write  <= s2_write;
      s3_index  <= s2_index;
      s3_ptrs   <= s2_ptrs;
      s3_sample <= {scaled_q, scaled_i};
    end
  end

  // Stage 4: pack four subcarriers a word
  logic [95:0]  sym_pack;
  logic [127:0] ptrs_flags;
  logic         s3_stored;
  logic         s3_word_done;
  logic         s3_group_done;

  assign s3_stored = s3_valid && s3_write;
  assign s3_word_done = (s3_index[1:0] == 2'd3);
  assign s3_group_done = (s3_index[6:0] == 7'd127) || (s3_index == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (s3_stored) begin
      case (s3_index[1:0])
        2'd0:    sym_pack[31:0]  <= s3_sample;
        2'd1:    sym_pack[63:32] <= s3_sample;
        2'd2:    sym_pack[95:64] <= s3_sample;
        default: ;
      endcase
    end
  end

  // Clear the rest of the flags at a group's first subcarrier
  always_ff @(posedge clk) begin
    if (s3_stored) begin
      for (int b = 0; b < 128; b++) begin
        if (b == int'(s3_index[6:0])) begin
          ptrs_flags[b] <= s3_ptrs;
        end else if (s3_index[6:0] == 7'd0) begin
          ptrs_flags[b] <= 1'b0;
        end
      end
    end
  end

  // Write the data word, then the bitmap word a cycle later
  // The bitmap write always trails the data write by one cycle, so it never
  // meets another data write (those come at most every fourth cycle).
  logic       bitmap_pending;
  logic [3:0] bitmap_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_ce         <= 2'b00;
      bitmap_pending <= 1'b0;
    end else begin
      sym_ce <= 2'b00;
      if (bitmap_pending) begin
        sym_ce[bitmap_group[0]] <= 1'b1;
      end else if (s3_stored && s3_word_done) begin
        sym_ce[s3_index[2]] <= 1'b1;
      end
      bitmap_pending <= s3_stored && s3_group_done;
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_pending) begin
      sym_addr  <= 8'd198 + 8'(bitmap_group[3:1]);
      sym_wdata <= ptrs_flags;
    end else if (s3_stored && s3_word_done) begin
      sym_addr  <= s3_index[10:3];
      sym_wdata <= {s3_sample, sym_pack};
    end
  end

  always_ff @(posedge clk) begin
    if (s3_stored && s3_group_done) begin
      bitmap_group <= s3_index[10:7];
    end
  end

  // Report the frame after its last write
  logic s4_end;
  logic s4_good;
  logic s5_end;
  logic s5_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_end         <= 1'b0;
      s5_end         <= 1'b0;
      sym_frame_good <= 1'b0;
      sym_frame_bad  <= 1'b0;
    end else begin
      s4_end         <= s3_end;
      s5_end         <= s4_end;
      sym_frame_good <= s5_end && s5_good;
      sym_frame_bad  <= s5_end && !s5_good;
    end
  end

  always_ff @(posedge clk) begin
    s4_good <= s3_good;
    s5_good <= s4_good;
  end

  assign sym_pipe_idle = !(in_valid || s1_valid || s2_valid || s3_valid || bitmap_pending
                           || s4_end || s5_end || sym_frame_good || sym_frame_bad);

  // Coefficient handshake
  logic coef_accept;
  logic coef_frame_open;
  logic coef_pipe_idle;
  logic coef_frame_ends;
  logic coef_frame_may_start;

  assign coef_accept = s_coef_tready && s_coef_tvalid;
  assign coef_frame_ends = s_coef_tready && s_coef_tlast;
  assign coef_frame_may_start = coef_pipe_idle && coef_store_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_coef_tready   <= 1'b0;
      coef_frame_open <= 1'b0;
    end else begin
      s_coef_tready <= s_coef_tvalid && !coef_frame_ends && (coef_frame_open || coef_accept || coef_frame_may_start);
      if (coef_accept) begin
        coef_frame_open <= !s_coef_tlast;
      end
    end
  end

  // Coefficient stage 0: input register
  logic        coef_in_valid;
  logic [31:0] coef_in_data;
  logic [3:0]  coef_in_user;
  logic        coef_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_in_valid <= 1'b0;
    end else begin
      coef_in_valid <= coef_accept;
    end
  end

  always_ff @(posedge clk) begin
    coef_in_data <= s_coef_tdata;
    coef_in_user <= s_coef_tuser;
    coef_in_last <= s_coef_tlast;
  end

  // Coefficient stage 1: count the beats of the set
  logic [10:0] coef_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_count <= 11'd0;
    end else if (coef_in_valid) begin
      if (coef_in_last) begin
        coef_count <= 11'd0;
      end else if (coef_count != OVERLONG) begin
        coef_count <= coef_count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_in_valid && coef_count == 11'd0) begin
      coef_slot <= coef_in_user;
    end
  end

  logic        c1_valid;
  logic        c1_end;
  logic        c1_good;
  logic        c1_write;
  logic [10:0] c1_index;
  logic [31:0] c1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_end   <= 1'b0;
    end else begin
      c1_valid <= coef_in_valid;
      c1_end   <= coef_in_valid && coef_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_in_valid) begin
      c1_good  <= (coef_count == LAST_BEAT);
      c1_write <= (coef_count != OVERLONG);
      c1_index <= coef_count;
      c1_data  <= coef_in_data;
    end
  end

  // Coefficient stage 2: pack and write
  logic [95:0] coef_pack;
  logic        c1_stored;

  assign c1_stored = c1_valid && c1_write;

  always_ff @(posedge clk) begin
    if (c1_stored) begin
      case (c1_index[1:0])
        2'd0:    coef_pack[31:0]  <= c1_data;
        2'd1:    coef_pack[63:32] <= c1_data;
        2'd2:    coef_pack[95:64] <= c1_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ce <= 2'b00;
    end else begin
      coef_ce <= 2'b00;
      if (c1_stored && c1_index[1:0] == 2'd3) begin
        coef_ce[c1_index[2]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c1_stored && c1_index[1:0] == 2'd3) begin
      coef_addr  <= c1_index[10:3];
      coef_wdata <= {c1_data, coef_pack};
    end
  end

  // Report the set after its last write
  logic c2_end;
  logic c2_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_end          <= 1'b0;
      coef_frame_good <= 1'b0;
      coef_frame_bad  <= 1'b0;
    end else begin
      c2_end          <= c1_end;
      coef_frame_good <= c2_end && c2_good;
      coef_frame_bad  <= c2_end && !c2_good;
    end
  end

  always_ff @(posedge clk) begin
    c2_good <= c1_good;
  end

  assign coef_pipe_idle = !(coef_in_valid || c1_valid || c2_end || coef_frame_good || coef_frame_bad);

  // Keep the clock while anything is in flight
  assign active = s_sym_tready || s_coef_tready || sym_frame_open || coef_frame_open
                  || !sym_pipe_idle || !coef_pipe_idle || (sym_ce != 2'b00) || (coef_ce != 2'b00);

endmodule
