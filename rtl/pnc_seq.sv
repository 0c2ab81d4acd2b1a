// Pass sequencer and symbol queue

module pnc_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_tvalid,
  input  logic        coef_tvalid,

  input  logic        packer_active,
  input  logic        sym_frame_good,
  input  logic        sym_first,
  input  logic [3:0]  sym_symbol,
  input  logic [3:0]  sym_slot,
  input  logic        coef_frame_good,
  input  logic        coef_frame_bad,
  input  logic [3:0]  coef_slot,
  output logic        fill_buffer,
  output logic        sym_buffer_free,
  output logic        store_valid,
  output logic [3:0]  store_slot,

  output logic        pass_start,
  output logic [2:0]  pass_number,
  output logic        symbol_start,
  output logic        symbol_first,
  output logic [3:0]  symbol_slot,
  output logic        symbol_end,
  output logic [4:0]  step_shift,
  output logic [14:0] ptrs_amp,
  input  logic        pass_done,
  input  logic [10:0] changed_count,
  input  logic        last_read,
  input  logic        taps_loaded,
  input  logic        seed_valid,

  output logic [1:0]  sym_lane_select,
  output logic [1:0]  out_lane_select,
  output logic        lane_output,
  output logic        drain_output,

  output logic        drain_start,
  output logic [7:0]  drain_tuser,
  input  logic        drain_active,
  input  logic        drain_done,

  output logic        gate_lane,
  output logic        gate_ptrs,
  output logic        gate_packer,
  output logic        gate_drain,
  output logic        ports_open,

  input  logic [2:0]  config_pass_limit,
  input  logic        config_early_stop,
  input  logic [4:0]  config_step_shift,
  input  logic [14:0] config_ptrs_amp,

  output logic        lane_busy,
  output logic [2:0]  last_passes,
  output logic [1:0]  queued,
  output logic [4:0]  turnaround_last,
  output logic [4:0]  turnaround_max,
  output logic        symbol_done,
  output logic        sym_drop,
  output logic        coef_stale
);

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_RUN,
    LANE_FINISH
  } lane_state_t;

  lane_state_t lane_state;

  // Symbol buffers: free, queued or read by the lane
  logic [1:0] buffer_queued;
  logic [1:0] buffer_running;
  logic [1:0] buffer_first;
  logic [1:0] buffer_released;
  logic [3:0] buffer_slot [2];
  logic [3:0] buffer_symbol [2];
  logic       older_buffer;
  logic [1:0] buffer_free;

  assign buffer_free = ~(buffer_queued | buffer_running);
  assign sym_buffer_free = buffer_free[fill_buffer];
  assign sym_lane_select = buffer_running;
  assign queued = {1'b0, buffer_queued[0]} + {1'b0, buffer_queued[1]};

  // Output buffers: free, written by the lane, waiting or drained
  logic [1:0] out_lane;
  logic [1:0] out_waiting;
  logic [1:0] out_draining;
  logic [1:0] out_free;
  logic [7:0] out_tuser [2];

  assign out_free = ~(out_lane | out_waiting | out_draining);
  assign out_lane_select = out_lane;

  // Judge the head of the queue
  // With the set's slot T and the head's slot s, distance = s - T mod 16.
  // A match starts the head (rule 1), a newer set drops it (rule 2), and an
  // older set is released once the lane is idle (rule 4). With no set, a
  // head that is neither slot-first nor released is dropped (rule 3), and
  // one that is waits for a set (rule 5) unless a bad set comes (rule 6).
  logic       head_valid;
  logic       head;
  logic [3:0] distance;
  logic       head_may_load;
  logic       rule_match;
  logic       rule_newer_set;
  logic       rule_older_set;
  logic       lane_idle;
  logic       start_symbol;
  logic       drop_head;
  logic       release_store;
  logic       store_used;
  logic [3:0] store_last_symbol;
  logic       head_new_slot;

  assign head_valid = |buffer_queued;
  assign head = (&buffer_queued) ? older_buffer : buffer_queued[1];
  assign distance = buffer_slot[head] - store_slot;
  assign head_may_load = buffer_first[head] || buffer_released[head];

  // A used set never serves a second slot, even one with the same number
  // after the 4-bit slot count wraps over an idle gap.
  assign head_new_slot = store_used && (buffer_first[head] || (buffer_symbol[head] <= store_last_symbol));

  assign rule_match = store_valid && (distance == 4'd0) && !head_new_slot;
  assign rule_newer_set = store_valid && distance[3] && (distance[2:0] != 3'd0);
  assign rule_older_set = store_valid && !rule_match && !rule_newer_set;
  assign lane_idle = (lane_state == LANE_IDLE);

  assign start_symbol = head_valid && rule_match && lane_idle && (out_free != 2'b00);
  assign drop_head = head_valid
                     && (rule_newer_set || (!store_valid && (!head_may_load || coef_frame_bad)));
  assign release_store = head_valid && rule_older_set && lane_idle;

  // Track the coefficient store
  // A set released before it served any symbol counts as stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid       <= 1'b0;
      store_slot        <= 4'd0;
      store_used        <= 1'b0;
      store_last_symbol <= 4'd0;
    end else begin
      if (coef_frame_good) begin
        store_valid <= 1'b1;
        store_slot  <= coef_slot;
        store_used  <= 1'b0;
      end else if (release_store) begin
        store_valid <= 1'b0;
        store_used  <= 1'b0;
      end
      if (start_symbol) begin
        store_used        <= 1'b1;
        store_last_symbol <= buffer_symbol[head];
      end
    end
  end

  // Track the symbol buffers
  // The packer fills fill_buffer, which moves on when its frame is queued,
  // or to the other buffer when that one is free first. older_buffer marks
  // the first of two queued symbols.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_queued   <= 2'b00;
      buffer_running  <= 2'b00;
      buffer_released <= 2'b00;
      fill_buffer     <= 1'b0;
      older_buffer    <= 1'b0;
    end else begin
      if (sym_frame_good) begin
        buffer_queued[fill_buffer]   <= 1'b1;
        buffer_released[fill_buffer] <= 1'b0;
        fill_buffer                  <= !fill_buffer;
        older_buffer                 <= !fill_buffer;
      end else if (!buffer_free[fill_buffer] && buffer_free[!fill_buffer]) begin
        fill_buffer <= !fill_buffer;
      end
      if (start_symbol) begin
        buffer_queued[head]  <= 1'b0;
        buffer_running[head] <= 1'b1;
      end
      if (drop_head) begin
        buffer_queued[head] <= 1'b0;
      end
      if (release_store) begin
        buffer_released[head] <= 1'b1;
      end
      if (lane_state == LANE_FINISH) begin
        buffer_running <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sym_frame_good) begin
      buffer_first[fill_buffer]  <= sym_first;
      buffer_slot[fill_buffer]   <= sym_slot;
      buffer_symbol[fill_buffer] <= sym_symbol;
    end
  end

  // Run the passes of a symbol
  logic [2:0] pass_limit;
  logic       early_stop;
  logic       done_seen;
  logic       taps_seen;
  logic [10:0] changed_held;
  logic       last_pass;

  assign last_pass = (pass_number == pass_limit) || (early_stop && pass_number >= 3'd3 && changed_held == 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_state   <= LANE_IDLE;
      pass_start   <= 1'b0;
      pass_number  <= 3'd0;
      symbol_start <= 1'b0;
      symbol_end   <= 1'b0;
      symbol_done  <= 1'b0;
      done_seen    <= 1'b0;
      taps_seen    <= 1'b0;
      last_passes  <= 3'd0;
    end else begin
      pass_start   <= 1'b0;
      symbol_start <= 1'b0;
      symbol_end   <= 1'b0;
      symbol_done  <= 1'b0;
      if (pass_done) begin
        done_seen <= 1'b1;
      end
      if (taps_loaded) begin
        taps_seen <= 1'b1;
      end
      case (lane_state)
        LANE_IDLE: begin
          if (start_symbol) begin
            lane_state   <= LANE_RUN;
            pass_start   <= 1'b1;
            pass_number  <= 3'd1;
            symbol_start <= 1'b1;
          end
        end
        LANE_RUN: begin
          if (done_seen && taps_seen) begin
            done_seen <= 1'b0;
            taps_seen <= 1'b0;
            if (last_pass) begin
              lane_state  <= LANE_FINISH;
              symbol_end  <= 1'b1;
              symbol_done <= 1'b1;
              last_passes <= pass_number;
            end else begin
              pass_start  <= 1'b1;
              pass_number <= pass_number + 3'd1;
            end
          end
        end
        default: begin
          lane_state <= LANE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      changed_held <= changed_count;
    end
  end

  // Capture the lane's configuration at pass 1
  // PASS_LIMIT reads 0 and 1 as 2, and 6 and 7 as 5, so that the PTRS pass
  // never ends a symbol.
  always_ff @(posedge clk) begin
    if (start_symbol) begin
      if (config_pass_limit < 3'd2) begin
        pass_limit <= 3'd2;
      end else if (config_pass_limit > 3'd5) begin
        pass_limit <= 3'd5;
      end else begin
        pass_limit <= config_pass_limit;
      end
      early_stop   <= config_early_stop;
      step_shift   <= config_step_shift;
      ptrs_amp     <= config_ptrs_amp;
      symbol_first <= buffer_first[head];
      symbol_slot  <= buffer_slot[head];
    end
  end

  assign lane_busy = (lane_state != LANE_IDLE);

  // Hand the output buffers between lane and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_lane     <= 2'b00;
      out_waiting  <= 2'b00;
      out_draining <= 2'b00;
      lane_output  <= 1'b0;
      drain_output <= 1'b0;
      drain_start  <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      if (start_symbol) begin
        lane_output           <= !out_free[0];
        out_lane[!out_free[0]] <= 1'b1;
      end
      if (lane_state == LANE_FINISH) begin
        out_lane[lane_output]    <= 1'b0;
        out_waiting[lane_output] <= 1'b1;
      end
      if (out_draining == 2'b00 && out_waiting != 2'b00 && !drain_start) begin
        drain_start                  <= 1'b1;
        drain_output                 <= out_waiting[1];
        out_waiting[out_waiting[1]]  <= 1'b0;
        out_draining[out_waiting[1]] <= 1'b1;
      end
      if (drain_done) begin
        out_draining[drain_output] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_symbol) begin
      out_tuser[!out_free[0]] <= {buffer_slot[head], buffer_symbol[head]};
    end
    if (out_draining == 2'b00 && out_waiting != 2'b00 && !drain_start) begin
      drain_tuser <= out_tuser[out_waiting[1]];
    end
  end

  // Drive the clock gate enables
  // Each enable is a flip-flop that reset sets, so every gate is open while
  // rst_n is low, and the unit's registers with a reset take it.
  logic ptrs_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptrs_waiting <= 1'b0;
    end else if (start_symbol) begin
      ptrs_waiting <= 1'b1;
    end else if (seed_valid) begin
      ptrs_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_lane   <= 1'b1;
      gate_ptrs   <= 1'b1;
      gate_packer <= 1'b1;
      gate_drain  <= 1'b1;
    end else begin
      gate_lane   <= start_symbol || (lane_state == LANE_RUN);
      gate_ptrs   <= start_symbol || (ptrs_waiting && !seed_valid);
      gate_packer <= (sym_tvalid && sym_buffer_free) || (coef_tvalid && !store_valid) || packer_active;
      gate_drain  <= drain_start || (out_draining != 2'b00) || (out_waiting != 2'b00) || drain_active;
    end
  end

  // Close the handshake ports from the first edge of a reset
  // A gate that a power-up state left closed opens only at that edge, so
  // its unit's tready and tvalid flip-flops take the reset one edge later.
  always_ff @(posedge clk) begin
    ports_open <= rst_n;
  end

  // Count the tap turnaround
  logic       turnaround_counting;
  logic [4:0] turnaround_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turnaround_counting <= 1'b0;
      turnaround_count    <= 5'd0;
      turnaround_last     <= 5'd0;
      turnaround_max      <= 5'd0;
    end else begin
      if (taps_loaded) begin
        turnaround_counting <= 1'b0;
        turnaround_last     <= turnaround_counting ? turnaround_count : 5'd0;
        if (turnaround_counting && turnaround_count > turnaround_max) begin
          turnaround_max <= turnaround_count;
        end
      end else if (last_read) begin
        turnaround_counting <= 1'b1;
        turnaround_count    <= 5'd1;
      end else if (turnaround_counting && turnaround_count != 5'd31) begin
        turnaround_count <= turnaround_count + 5'd1;
      end
    end
  end

  // The pass budget allows 20 cycles from the last read to new taps
  always_ff @(posedge clk) begin
    if (rst_n && turnaround_counting) begin
      assert (turnaround_count <= 5'd20);
    end
  end

  // Report queue events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_drop   <= 1'b0;
      coef_stale <= 1'b0;
    end else begin
      sym_drop   <= drop_head;
      coef_stale <= release_store && !store_used;
    end
  end

endmodule
