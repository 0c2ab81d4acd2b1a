// Scan chain flush bench
`timescale 1ns / 100fs

module pnc_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // Both clocks in phase in shift mode
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      ctrl_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      ctrl_clk = 1'b0;
    end
  end

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] m_out_tdata;
  logic [7:0] m_out_tuser;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic s_sym_tready;
  logic s_coef_tready;
  logic m_out_tlast;
  logic m_out_tvalid;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic irq;

  // Functional inputs rest; reset is released so that it gates nothing
  pnc dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (1'b1),
    .s_sym_tdata   (32'd0),
    .s_sym_tuser   (14'd0),
    .s_sym_tlast   (1'b0),
    .s_sym_tvalid  (1'b0),
    .s_sym_tready  (s_sym_tready),
    .s_coef_tdata  (32'd0),
    .s_coef_tuser  (4'd0),
    .s_coef_tlast  (1'b0),
    .s_coef_tvalid (1'b0),
    .s_coef_tready (s_coef_tready),
    .m_out_tdata   (m_out_tdata),
    .m_out_tuser   (m_out_tuser),
    .m_out_tlast   (m_out_tlast),
    .m_out_tvalid  (m_out_tvalid),
    .m_out_tready  (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and inversions from the netlist trace
  // One word a chain: [14:0] length, [15] 1 where scan_out inverts scan_in.
  int length [CHAINS];
  bit invert [CHAINS];
  int fill [CHAINS];

  // Shift pattern of one chain
  // 0011 repeated until the chain is full, then zeros with a single 1 in
  // the middle of one chain length, which fixes the length exactly.
  function automatic bit pattern(input int chain, input int step);
    if (step < fill[chain])
      return step[1];
    return step == fill[chain] + length[chain] / 2;
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int cycles;
    int sent;
    string path;
    logic [15:0] chain_table [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= table");
      $finish;
    end
    $readmemh(path, chain_table);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[chain][14:0]);
      invert[chain] = chain_table[chain][15];
      fill[chain] = (length[chain] + 3) / 4 * 4;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length[chain] + fill[chain] + length[chain] > cycles)
        cycles = length[chain] + fill[chain] + length[chain];
    end
    $display("scan: shifting %0d cycles at %0.1f ns", cycles, PERIOD_NS);

    // Compare before each rising edge, then present the next bit
    for (int step = 0; step < cycles; step++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent = step - length[chain];
        if (length[chain] > 0 && sent >= 0 && sent < fill[chain] + length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, sent) ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = sent;
          end
        end
        scan_in[chain] = length[chain] > 0 && step < fill[chain] + length[chain] ? pattern(chain, step) : 1'b0;
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("chain %0d: %0d bits compared, 0 mismatches", chain, compared[chain]);
      else
        $display("chain %0d: %0d bits compared, %0d mismatches, first at bit %0d", chain, compared[chain],
                 mismatches[chain], first_mismatch[chain]);
    end
    $finish;
  end

endmodule
