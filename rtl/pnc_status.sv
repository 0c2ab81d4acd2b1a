// Sticky errors and event counters

module pnc_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_frame,
  input  logic        coef_frame,
  input  logic        sym_drop,
  input  logic        coef_stale,
  input  logic        symbol_done,

  input  logic        clear_toggle,
  input  logic [4:0]  clear_mask,

  output logic [4:0]  errors,
  output logic [15:0] symbol_count,
  output logic [15:0] sym_frame_count,
  output logic [15:0] coef_frame_count,
  output logic [15:0] sym_drop_count,
  output logic [15:0] coef_stale_count
);

  // Turn each ERRORS write into one clear cycle
  // The register file flips clear_toggle on a write to ERRORS. The toggle
  // and mask are levels on ctrl_clk, so a one-cycle clear is made here; an
  // event in either core cycle of that write then leaves its bit set.
  logic clear_seen;
  logic clear_now;

  assign clear_now = (clear_toggle != clear_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  // Hold the sticky bits, setting before clearing
  logic [4:0] events;

  assign events = {symbol_done, coef_stale, sym_drop, coef_frame, sym_frame};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 5'd0;
    end else begin
      errors <= (errors & ~(clear_now ? clear_mask : 5'd0)) | events;
    end
  end

  // Count the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count     <= 16'd0;
      sym_frame_count  <= 16'd0;
      coef_frame_count <= 16'd0;
      sym_drop_count   <= 16'd0;
      coef_stale_count <= 16'd0;
    end else begin
      if (symbol_done) begin
        symbol_count <= symbol_count + 16'd1;
      end
      if (sym_frame) begin
        sym_frame_count <= sym_frame_count + 16'd1;
      end
      if (coef_frame) begin
        coef_frame_count <= coef_frame_count + 16'd1;
      end
      if (sym_drop) begin
        sym_drop_count <= sym_drop_count + 16'd1;
      end
      if (coef_stale) begin
        coef_stale_count <= coef_stale_count + 16'd1;
      end
    end
  end

endmodule
