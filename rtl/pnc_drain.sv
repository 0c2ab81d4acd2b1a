// Output buffer drain

module pnc_drain (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [7:0]   start_tuser,

  output logic         out_ce,
  output logic [7:0]   out_addr,
  input  logic [255:0] out_rdata,

  output logic [63:0]  m_out_tdata,
  output logic [7:0]   m_out_tuser,
  output logic         m_out_tlast,
  output logic         m_out_tvalid,
  input  logic         m_out_tready,

  output logic         done,
  output logic         active
);

  localparam logic [7:0] WORDS = 8'd198;

  logic         busy;
  logic [7:0]   fetch_word;
  logic         landing;
  logic [255:0] hold;
  logic         hold_valid;
  logic [1:0]   hold_part;
  logic         hold_last;
  logic         out_load;
  logic         hold_free;
  logic         hold_take;
  logic         fetch;

  assign out_load = !m_out_tvalid || m_out_tready;
  assign hold_free = !hold_valid || (hold_part == 2'd3 && out_load);
  assign hold_take = landing && hold_free;

  // Read the next word two cycles before the hold register empties
  // A word that lands while the hold register is still full (the demapper
  // stalled) is dropped and read again, since read data lasts one cycle.
  assign fetch = busy && !out_ce && !landing && (fetch_word != WORDS) && (!hold_valid || (hold_part != 2'd0 && out_load));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      out_ce       <= 1'b0;
      landing      <= 1'b0;
      hold_valid   <= 1'b0;
      m_out_tvalid <= 1'b0;
      m_out_tlast  <= 1'b0;
      done         <= 1'b0;
    end else begin
      out_ce  <= fetch;
      landing <= out_ce;
      done    <= 1'b0;

      if (start) begin
        busy <= 1'b1;
      end else if (m_out_tvalid && m_out_tready && m_out_tlast) begin
        busy <= 1'b0;
        done <= 1'b1;
      end

      if (hold_take) begin
        hold_valid <= 1'b1;
      end else if (out_load && hold_valid && hold_part == 2'd3) begin
        hold_valid <= 1'b0;
      end

      if (out_load) begin
        m_out_tvalid <= hold_valid;
        m_out_tlast  <= hold_valid && hold_last && (hold_part == 2'd3);
      end
    end
  end

  // Word pointer and read address
  always_ff @(posedge clk) begin
    if (start) begin
      fetch_word <= 8'd0;
    end else if (hold_take) begin
      fetch_word <= fetch_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      out_addr <= fetch_word;
    end
  end

  // Hold the word and step through its four beats
  always_ff @(posedge clk) begin
    if (hold_take) begin
      hold      <= out_rdata;
      hold_part <= 2'd0;
      hold_last <= (fetch_word == WORDS - 8'd1);
    end else if (out_load && hold_valid) begin
      hold_part <= hold_part + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && hold_valid) begin
      m_out_tdata <= hold[64 * hold_part +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      m_out_tuser <= start_tuser;
    end
  end

  assign active = busy || m_out_tvalid || done;

endmodule
