// AXI4-Lite register file

module pnc_regs #(
  parameter int N_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic [2:0]  pass_limit,
  output logic        early_stop,
  output logic [4:0]  step_shift,
  output logic [3:0]  ref_exp,
  output logic [14:0] ptrs_amp,
  output logic        clear_toggle,
  output logic [4:0]  clear_mask,

  input  logic        lane_busy,
  input  logic        store_valid,
  input  logic [3:0]  store_slot,
  input  logic [2:0]  last_passes,
  input  logic [1:0]  queued,
  input  logic [4:0]  errors,
  input  logic [15:0] symbol_count,
  input  logic [15:0] sym_frame_count,
  input  logic [15:0] coef_frame_count,
  input  logic [15:0] sym_drop_count,
  input  logic [15:0] coef_stale_count,
  input  logic [31:0] last_tap0,
  input  logic [4:0]  turnaround_last,
  input  logic [4:0]  turnaround_max
);

  localparam logic [31:0] BLOCK_ID = 32'h504E_4301;

  localparam logic [9:0] ADDR_ID               = 10'h000;
  localparam logic [9:0] ADDR_CONFIG           = 10'h001;
  localparam logic [9:0] ADDR_PTRS_AMP         = 10'h002;
  localparam logic [9:0] ADDR_TAPS             = 10'h003;
  localparam logic [9:0] ADDR_STATUS           = 10'h004;
  localparam logic [9:0] ADDR_ERRORS           = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE       = 10'h006;
  localparam logic [9:0] ADDR_SYMBOL_COUNT     = 10'h008;
  localparam logic [9:0] ADDR_SYM_FRAME_COUNT  = 10'h009;
  localparam logic [9:0] ADDR_COEF_FRAME_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_SYM_DROP_COUNT   = 10'h00B;
  localparam logic [9:0] ADDR_COEF_STALE_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_LAST_TAP0        = 10'h00D;
  localparam logic [9:0] ADDR_TURNAROUND       = 10'h00E;

  function automatic logic known_offset(input logic [9:0] word);
    known_offset = (word <= ADDR_IRQ_ENABLE) || ((word >= ADDR_SYMBOL_COUNT) && (word <= ADDR_TURNAROUND));
  endfunction

  // Answer OKAY or SLVERR, which differ in bit 1 only
  logic write_error;
  logic read_error;

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // Take a write one cycle after both halves are seen
  // awready and wready are registered, so they rise in the cycle after
  // awvalid and wvalid are both high; the master holds both until then.
  logic       write_take;
  logic [9:0] write_word;

  assign write_take = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign write_word = s_axi_awaddr[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      write_error   <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
      s_axi_wready  <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
        write_error  <= !known_offset(write_word);
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Write the configuration fields
  logic [4:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_limit   <= 3'd5;
      early_stop   <= 1'b1;
      step_shift   <= 5'd19;
      ref_exp      <= 4'd0;
      ptrs_amp     <= 15'd2896;
      irq_enable   <= 5'd0;
      clear_toggle <= 1'b0;
      clear_mask   <= 5'd0;
    end else if (write_take) begin
      case (write_word)
        ADDR_CONFIG: begin
          if (s_axi_wstrb[0]) begin
            pass_limit <= s_axi_wdata[2:0];
            early_stop <= s_axi_wdata[4];
          end
          if (s_axi_wstrb[1]) begin
            step_shift <= s_axi_wdata[12:8];
          end
          if (s_axi_wstrb[2]) begin
            ref_exp <= s_axi_wdata[19:16];
          end
        end
        ADDR_PTRS_AMP: begin
          if (s_axi_wstrb[0]) begin
            ptrs_amp[7:0] <= s_axi_wdata[7:0];
          end
          if (s_axi_wstrb[1]) begin
            ptrs_amp[14:8] <= s_axi_wdata[14:8];
          end
        end
        ADDR_IRQ_ENABLE: begin
          if (s_axi_wstrb[0]) begin
            irq_enable[3:0] <= s_axi_wdata[3:0];
          end
          if (s_axi_wstrb[1]) begin
            irq_enable[4] <= s_axi_wdata[8];
          end
        end
        ADDR_ERRORS: begin
          clear_toggle <= !clear_toggle;
          clear_mask   <= {s_axi_wdata[8] && s_axi_wstrb[1], s_axi_wdata[3:0] & {4{s_axi_wstrb[0]}}};
        end
        default: ;
      endcase
    end
  end

  // Serve a read one cycle after arvalid is seen
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    case (read_word)
      ADDR_ID:               read_value = BLOCK_ID;
      ADDR_CONFIG:           read_value = {12'd0, ref_exp, 3'd0, step_shift, 3'd0, early_stop, 1'b0, pass_limit};
      ADDR_PTRS_AMP:         read_value = {17'd0, ptrs_amp};
      ADDR_TAPS:             read_value = 32'(N_TAPS);
      ADDR_STATUS:           read_value = {16'd0, 2'd0, queued, 1'b0, last_passes, store_slot, 2'd0, store_valid, lane_busy};
      ADDR_ERRORS:           read_value = {23'd0, errors[4], 4'd0, errors[3:0]};
      ADDR_IRQ_ENABLE:       read_value = {23'd0, irq_enable[4], 4'd0, irq_enable[3:0]};
      ADDR_SYMBOL_COUNT:     read_value = {16'd0, symbol_count};
      ADDR_SYM_FRAME_COUNT:  read_value = {16'd0, sym_frame_count};
      ADDR_COEF_FRAME_COUNT: read_value = {16'd0, coef_frame_count};
      ADDR_SYM_DROP_COUNT:   read_value = {16'd0, sym_drop_count};
      ADDR_COEF_STALE_COUNT: read_value = {16'd0, coef_stale_count};
      ADDR_LAST_TAP0:        read_value = last_tap0;
      ADDR_TURNAROUND:       read_value = {19'd0, turnaround_max, 3'd0, turnaround_last};
      default:               read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      read_error    <= 1'b0;
      s_axi_rdata   <= 32'd0;
    end else begin
      s_axi_arready <= s_axi_arvalid && !s_axi_arready && !s_axi_rvalid;
      if (s_axi_arready && s_axi_arvalid) begin
        s_axi_rvalid <= 1'b1;
        read_error   <= !known_offset(read_word);
        s_axi_rdata  <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Raise the interrupt on any enabled error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(errors & irq_enable);
    end
  end

endmodule
