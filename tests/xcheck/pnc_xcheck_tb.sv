// Four-state reset check
`timescale 1ns / 100fs

module pnc_xcheck_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int CHECK_CYCLES = 400;

  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;

  // Clocks
  // ctrl_clk first rises with core_clk edge 1 in phase 0 and with edge 2 in
  // phase 1. Every level starts known, so that time 0 brings no clock edge.
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int ctrl_phase;
  int reset_cycles;

  initial begin
    #(PERIOD_NS / 2.0);
    core_clk = 1'b1;
    ctrl_clk = ctrl_phase == 0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Inputs at known idle values
  logic [31:0] s_sym_tdata = '0;
  logic [13:0] s_sym_tuser = '0;
  logic s_sym_tlast = 1'b0;
  logic s_sym_tvalid = 1'b0;
  logic [31:0] s_coef_tdata = '0;
  logic [3:0] s_coef_tuser = '0;
  logic s_coef_tlast = 1'b0;
  logic s_coef_tvalid = 1'b0;
  logic m_out_tready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs
  logic s_sym_tready;
  logic s_coef_tready;
  logic [63:0] m_out_tdata;
  logic [7:0] m_out_tuser;
  logic m_out_tlast;
  logic m_out_tvalid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;
  logic [15:0] scan_out;

  pnc dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_n),
    .s_sym_tdata   (s_sym_tdata),
    .s_sym_tuser   (s_sym_tuser),
    .s_sym_tlast   (s_sym_tlast),
    .s_sym_tvalid  (s_sym_tvalid),
    .s_sym_tready  (s_sym_tready),
    .s_coef_tdata  (s_coef_tdata),
    .s_coef_tuser  (s_coef_tuser),
    .s_coef_tlast  (s_coef_tlast),
    .s_coef_tvalid (s_coef_tvalid),
    .s_coef_tready (s_coef_tready),
    .m_out_tdata   (m_out_tdata),
    .m_out_tuser   (m_out_tuser),
    .m_out_tlast   (m_out_tlast),
    .m_out_tvalid  (m_out_tvalid),
    .m_out_tready  (m_out_tready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs under check
  localparam int OUTPUTS = 14;
  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "s_sym_tready", "s_coef_tready", "m_out_tvalid", "m_out_tlast", "s_axi_awready",
    "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
    "s_axi_rresp", "irq", "scan_out", "s_axi_rdata (while rvalid)"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata), $isunknown(scan_out),
            $isunknown(irq), $isunknown(s_axi_rresp), $isunknown(s_axi_rvalid),
            $isunknown(s_axi_arready), $isunknown(s_axi_bresp), $isunknown(s_axi_bvalid),
            $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(m_out_tlast),
            $isunknown(m_out_tvalid), $isunknown(s_coef_tready), $isunknown(s_sym_tready)};
  endfunction

  int samples = 0;
  int unknown_count = 0;
  bit checking = 1'b0;
  int first_unknown [OUTPUTS];

  // Sample the outputs in the middle of every cycle after reset
  always @(negedge core_clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            $display("[cycle %0d] X: %s is unknown", cycle, OUTPUT_NAMES[i]);
          end
          unknown_count++;
        end
      end
    end
  end

  // Drive AXI4-Lite accesses from a ctrl_clk edge
  task automatic ctrl_edge_align();
    while (ctrl_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    ctrl_edge_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int i = 0; i < 16 && s_axi_awready !== 1'b1; i++) begin
      @(negedge core_clk);
      @(negedge core_clk);
    end
    @(negedge core_clk);
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    ctrl_edge_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int i = 0; i < 16 && s_axi_arready !== 1'b1; i++) begin
      @(negedge core_clk);
      @(negedge core_clk);
    end
    @(negedge core_clk);
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("ctrl_phase=%d", ctrl_phase))
      ctrl_phase = 0;
    for (int i = 0; i < OUTPUTS; i++)
      first_unknown[i] = -1;
    $display("four-state reset check: X start state, memories X, inputs known");
    $display("reset: rst_n low from power-up for %0d core_clk edges, first ctrl_clk edge on core_clk edge %0d",
             reset_cycles, ctrl_phase + 1);
    for (int i = 0; i < OUTPUTS; i++)
      $display("checking %s", OUTPUT_NAMES[i]);

    // Hold rst_n low for exactly reset_cycles rising edges
    repeat (reset_cycles) @(negedge core_clk);
    rst_n = 1'b1;
    $display("[cycle %0d] reset released", cycle);
    checking = 1'b1;

    // Idle, then unmask every sticky bit onto irq and read every register
    repeat (CHECK_CYCLES / 2) @(negedge core_clk);
    $display("[cycle %0d] enabling every interrupt and reading every register", cycle);
    axi_write(REG_IRQ_ENABLE, 32'h0000_010F);
    for (int offset = 0; offset < 'h40; offset += 4)
      axi_read(12'(offset));
    repeat (CHECK_CYCLES / 2) @(negedge core_clk);
    checking = 1'b0;

    $display("%0d outputs sampled in %0d cycles after reset, %0d unknown samples", OUTPUTS,
             samples, unknown_count);
    if (unknown_count != 0 || samples == 0) begin
      $display("XCHECK FAIL");
      $error("a control output is unknown after a reset of %0d cycles", reset_cycles);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
