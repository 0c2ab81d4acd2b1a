// Phase-noise canceller top

module pnc
  import pnc_pkg::*;
#(
  parameter int N_TAPS = N_TAPS_DEFAULT
) (
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        rst_n,

  input  logic [31:0] s_sym_tdata,
  input  logic [13:0] s_sym_tuser,
  input  logic        s_sym_tlast,
  input  logic        s_sym_tvalid,
  output logic        s_sym_tready,

  input  logic [31:0] s_coef_tdata,
  input  logic [3:0]  s_coef_tuser,
  input  logic        s_coef_tlast,
  input  logic        s_coef_tvalid,
  output logic        s_coef_tready,

  output logic [63:0] m_out_tdata,
  output logic [7:0]  m_out_tuser,
  output logic        m_out_tlast,
  output logic        m_out_tvalid,
  input  logic        m_out_tready,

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

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 16'd0;

  // Unit clock gates
  logic gate_lane;
  logic gate_ptrs;
  logic gate_packer;
  logic gate_drain;
  logic lane_clk;
  logic ptrs_clk;
  logic packer_clk;
  logic drain_clk;

  pnc_clock_gate u_gate_lane (
    .clk         (core_clk),
    .enable      (gate_lane),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  pnc_clock_gate u_gate_ptrs (
    .clk         (core_clk),
    .enable      (gate_ptrs),
    .test_enable (scan_en),
    .gated_clk   (ptrs_clk)
  );

  pnc_clock_gate u_gate_packer (
    .clk         (core_clk),
    .enable      (gate_packer),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  pnc_clock_gate u_gate_drain (
    .clk         (core_clk),
    .enable      (gate_drain),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // Register file
  logic [2:0]  config_pass_limit;
  logic        config_early_stop;
  logic [4:0]  config_step_shift;
  logic [3:0]  config_ref_exp;
  logic [14:0] config_ptrs_amp;
  logic        clear_toggle;
  logic [4:0]  clear_mask;
  logic        lane_busy;
  logic        store_valid;
  logic [3:0]  store_slot;
  logic [2:0]  last_passes;
  logic [1:0]  queued;
  logic [4:0]  errors;
  logic [15:0] symbol_count;
  logic [15:0] sym_frame_count;
  logic [15:0] coef_frame_count;
  logic [15:0] sym_drop_count;
  logic [15:0] coef_stale_count;
  logic [31:0] final_tap0;
  logic [4:0]  turnaround_last;
  logic [4:0]  turnaround_max;

  pnc_regs #(
    .N_TAPS (N_TAPS)
  ) u_regs (
    .clk              (ctrl_clk),
    .rst_n            (rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .pass_limit       (config_pass_limit),
    .early_stop       (config_early_stop),
    .step_shift       (config_step_shift),
    .ref_exp          (config_ref_exp),
    .ptrs_amp         (config_ptrs_amp),
    .clear_toggle     (clear_toggle),
    .clear_mask       (clear_mask),
    .lane_busy        (lane_busy),
    .store_valid      (store_valid),
    .store_slot       (store_slot),
    .last_passes      (last_passes),
    .queued           (queued),
    .errors           (errors),
    .symbol_count     (symbol_count),
    .sym_frame_count  (sym_frame_count),
    .coef_frame_count (coef_frame_count),
    .sym_drop_count   (sym_drop_count),
    .coef_stale_count (coef_stale_count),
    .last_tap0        (final_tap0),
    .turnaround_last  (turnaround_last),
    .turnaround_max   (turnaround_max)
  );

  // Input packer
  logic         sym_buffer_free;
  logic         fill_buffer;
  logic [1:0]   packer_sym_ce;
  logic [7:0]   packer_sym_addr;
  logic [127:0] packer_sym_wdata;
  logic [1:0]   packer_coef_ce;
  logic [7:0]   packer_coef_addr;
  logic [127:0] packer_coef_wdata;
  logic         sym_frame_good;
  logic         sym_frame_bad;
  logic         sym_first;
  logic [3:0]   sym_symbol;
  logic [3:0]   sym_slot;
  logic         coef_frame_good;
  logic         coef_frame_bad;
  logic [3:0]   coef_slot;
  logic         packer_active;
  logic         packer_sym_tready;
  logic         packer_coef_tready;

  pnc_packer u_packer (
    .clk             (packer_clk),
    .rst_n           (rst_n),
    .s_sym_tdata     (s_sym_tdata),
    .s_sym_tuser     (s_sym_tuser),
    .s_sym_tlast     (s_sym_tlast),
    .s_sym_tvalid    (s_sym_tvalid),
    .s_sym_tready    (packer_sym_tready),
    .s_coef_tdata    (s_coef_tdata),
    .s_coef_tuser    (s_coef_tuser),
    .s_coef_tlast    (s_coef_tlast),
    .s_coef_tvalid   (s_coef_tvalid),
    .s_coef_tready   (packer_coef_tready),
    .ref_exp         (config_ref_exp),
    .sym_buffer_free (sym_buffer_free),
    .coef_store_open (!store_valid),
    .sym_ce          (packer_sym_ce),
    .sym_addr        (packer_sym_addr),
    .sym_wdata       (packer_sym_wdata),
    .coef_ce         (packer_coef_ce),
    .coef_addr       (packer_coef_addr),
    .coef_wdata      (packer_coef_wdata),
    .sym_frame_good  (sym_frame_good),
    .sym_frame_bad   (sym_frame_bad),
    .sym_first       (sym_first),
    .sym_symbol      (sym_symbol),
    .sym_slot        (sym_slot),
    .coef_frame_good (coef_frame_good),
    .coef_frame_bad  (coef_frame_bad),
    .coef_slot       (coef_slot),
    .active          (packer_active)
  );

  // Pass sequencer
  logic        pass_start;
  logic [2:0]  pass_number;
  logic        symbol_start;
  logic        symbol_first;
  logic [3:0]  symbol_slot;
  logic        symbol_end;
  logic [4:0]  step_shift;
  logic [14:0] ptrs_amp;
  logic        pass_done;
  logic [10:0] changed_count;
  logic        last_read;
  logic        taps_loaded;
  logic        seed_valid;
  logic [1:0]  sym_lane_select;
  logic [1:0]  out_lane_select;
  logic        lane_output;
  logic        drain_output;
  logic        drain_start;
  logic [7:0]  drain_tuser;
  logic        drain_active;
  logic        drain_done;
  logic        symbol_done;
  logic        sym_drop;
  logic        coef_stale;
  logic        ports_open;

  pnc_seq u_seq (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .sym_tvalid        (s_sym_tvalid),
    .coef_tvalid       (s_coef_tvalid),
    .packer_active     (packer_active),
    .sym_frame_good    (sym_frame_good),
    .sym_first         (sym_first),
    .sym_symbol        (sym_symbol),
    .sym_slot          (sym_slot),
    .coef_frame_good   (coef_frame_good),
    .coef_frame_bad    (coef_frame_bad),
    .coef_slot         (coef_slot),
    .fill_buffer       (fill_buffer),
    .sym_buffer_free   (sym_buffer_free),
    .store_valid       (store_valid),
    .store_slot        (store_slot),
    .pass_start        (pass_start),
    .pass_number       (pass_number),
    .symbol_start      (symbol_start),
    .symbol_first      (symbol_first),
    .symbol_slot       (symbol_slot),
    .symbol_end        (symbol_end),
    .step_shift        (step_shift),
    .ptrs_amp          (ptrs_amp),
    .pass_done         (pass_done),
    .changed_count     (changed_count),
    .last_read         (last_read),
    .taps_loaded       (taps_loaded),
    .seed_valid        (seed_valid),
    .sym_lane_select   (sym_lane_select),
    .out_lane_select   (out_lane_select),
    .lane_output       (lane_output),
    .drain_output      (drain_output),
    .drain_start       (drain_start),
    .drain_tuser       (drain_tuser),
    .drain_active      (drain_active),
    .drain_done        (drain_done),
    .gate_lane         (gate_lane),
    .gate_ptrs         (gate_ptrs),
    .gate_packer       (gate_packer),
    .gate_drain        (gate_drain),
    .ports_open        (ports_open),
    .config_pass_limit (config_pass_limit),
    .config_early_stop (config_early_stop),
    .config_step_shift (config_step_shift),
    .config_ptrs_amp   (config_ptrs_amp),
    .lane_busy         (lane_busy),
    .last_passes       (last_passes),
    .queued            (queued),
    .turnaround_last   (turnaround_last),
    .turnaround_max    (turnaround_max),
    .symbol_done       (symbol_done),
    .sym_drop          (sym_drop),
    .coef_stale        (coef_stale)
  );

  // Sticky errors and counters
  pnc_status u_status (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .sym_frame        (sym_frame_bad),
    .coef_frame       (coef_frame_bad),
    .sym_drop         (sym_drop),
    .coef_stale       (coef_stale),
    .symbol_done      (symbol_done),
    .clear_toggle     (clear_toggle),
    .clear_mask       (clear_mask),
    .errors           (errors),
    .symbol_count     (symbol_count),
    .sym_frame_count  (sym_frame_count),
    .coef_frame_count (coef_frame_count),
    .sym_drop_count   (sym_drop_count),
    .coef_stale_count (coef_stale_count)
  );

  // Lane, PTRS estimator and tap update
  logic [1:0]            lane_sym_ce;
  logic [7:0]            lane_sym_addr;
  logic [127:0]          lane_sym_rdata0;
  logic [127:0]          lane_sym_rdata1;
  logic [1:0]            lane_coef_ce;
  logic [7:0]            lane_coef_addr;
  logic [127:0]          coef_rdata0;
  logic [127:0]          coef_rdata1;
  logic                  lane_out_ce;
  logic                  lane_out_we;
  logic [7:0]            lane_out_addr;
  logic [255:0]          lane_out_wdata;
  logic [255:0]          lane_out_rdata;
  logic [N_TAPS*32-1:0]  taps;
  logic                  ptrs_valid;
  logic [31:0]           ptrs_z;
  logic [31:0]           ptrs_q;
  logic                  ptrs_last;
  logic                  grad_valid;
  logic [N_TAPS*88-1:0]  grad;
  logic [31:0]           seed;
  logic                  seed_zero;

  pnc_lane #(
    .N_TAPS (N_TAPS)
  ) u_lane (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .pass_start    (pass_start),
    .pass_number   (pass_number),
    .ptrs_amp      (ptrs_amp),
    .sym_ce        (lane_sym_ce),
    .sym_addr      (lane_sym_addr),
    .sym_rdata0    (lane_sym_rdata0),
    .sym_rdata1    (lane_sym_rdata1),
    .coef_ce       (lane_coef_ce),
    .coef_addr     (lane_coef_addr),
    .coef_rdata0   (coef_rdata0),
    .coef_rdata1   (coef_rdata1),
    .out_ce        (lane_out_ce),
    .out_we        (lane_out_we),
    .out_addr      (lane_out_addr),
    .out_wdata     (lane_out_wdata),
    .out_rdata     (lane_out_rdata),
    .taps          (taps),
    .ptrs_valid    (ptrs_valid),
    .ptrs_z        (ptrs_z),
    .ptrs_q        (ptrs_q),
    .ptrs_last     (ptrs_last),
    .grad_valid    (grad_valid),
    .grad          (grad),
    .last_read     (last_read),
    .pass_done     (pass_done),
    .changed_count (changed_count)
  );

  pnc_ptrs u_ptrs (
    .clk         (ptrs_clk),
    .rst_n       (rst_n),
    .pass_start  (pass_start),
    .pass_number (pass_number),
    .ptrs_valid  (ptrs_valid),
    .ptrs_z      (ptrs_z),
    .ptrs_q      (ptrs_q),
    .ptrs_last   (ptrs_last),
    .seed_valid  (seed_valid),
    .seed        (seed),
    .seed_zero   (seed_zero)
  );

  pnc_tapupd #(
    .N_TAPS (N_TAPS)
  ) u_tapupd (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .symbol_start (symbol_start),
    .symbol_first (symbol_first),
    .symbol_slot  (symbol_slot),
    .symbol_end   (symbol_end),
    .step_shift   (step_shift),
    .seed_valid   (seed_valid),
    .seed         (seed),
    .seed_zero    (seed_zero),
    .grad_valid   (grad_valid),
    .grad         (grad),
    .taps         (taps),
    .taps_loaded  (taps_loaded),
    .final_tap0   (final_tap0)
  );

  // Output drain
  logic         drain_ce;
  logic [7:0]   drain_addr;
  logic [255:0] drain_rdata;
  logic         drain_tvalid;

  pnc_drain u_drain (
    .clk          (drain_clk),
    .rst_n        (rst_n),
    .start        (drain_start),
    .start_tuser  (drain_tuser),
    .out_ce       (drain_ce),
    .out_addr     (drain_addr),
    .out_rdata    (drain_rdata),
    .m_out_tdata  (m_out_tdata),
    .m_out_tuser  (m_out_tuser),
    .m_out_tlast  (m_out_tlast),
    .m_out_tvalid (drain_tvalid),
    .m_out_tready (m_out_tready),
    .done         (drain_done),
    .active       (drain_active)
  );

  // Handshake outputs
  assign s_sym_tready = packer_sym_tready && ports_open;
  assign s_coef_tready = packer_coef_tready && ports_open;
  assign m_out_tvalid = drain_tvalid && ports_open;

  // Symbol buffer A: packer writes while filling, lane reads while running
  logic         sa_fill;
  logic [127:0] sa0_rdata;
  logic [127:0] sa1_rdata;

  assign sa_fill = (fill_buffer == 1'b0);

  pnc_sram_256x128 u_sa0 (
    .clk   (core_clk),
    .ce    ((packer_sym_ce[0] && sa_fill) || (lane_sym_ce[0] && sym_lane_select[0])),
    .we    (packer_sym_ce[0] && sa_fill),
    .addr  (sym_lane_select[0] ? lane_sym_addr : packer_sym_addr),
    .wdata (packer_sym_wdata),
    .rdata (sa0_rdata)
  );

  pnc_sram_256x128 u_sa1 (
    .clk   (core_clk),
    .ce    ((packer_sym_ce[1] && sa_fill) || (lane_sym_ce[1] && sym_lane_select[0])),
    .we    (packer_sym_ce[1] && sa_fill),
    .addr  (sym_lane_select[0] ? lane_sym_addr : packer_sym_addr),
    .wdata (packer_sym_wdata),
    .rdata (sa1_rdata)
  );

  // Symbol buffer B
  logic         sb_fill;
  logic [127:0] sb0_rdata;
  logic [127:0] sb1_rdata;

  assign sb_fill = (fill_buffer == 1'b1);

  pnc_sram_256x128 u_sb0 (
    .clk   (core_clk),
    .ce    ((packer_sym_ce[0] && sb_fill) || (lane_sym_ce[0] && sym_lane_select[1])),
    .we    (packer_sym_ce[0] && sb_fill),
    .addr  (sym_lane_select[1] ? lane_sym_addr : packer_sym_addr),
    .wdata (packer_sym_wdata),
    .rdata (sb0_rdata)
  );

  pnc_sram_256x128 u_sb1 (
    .clk   (core_clk),
    .ce    ((packer_sym_ce[1] && sb_fill) || (lane_sym_ce[1] && sym_lane_select[1])),
    .we    (packer_sym_ce[1] && sb_fill),
    .addr  (sym_lane_select[1] ? lane_sym_addr : packer_sym_addr),
    .wdata (packer_sym_wdata),
    .rdata (sb1_rdata)
  );

  assign lane_sym_rdata0 = sym_lane_select[1] ? sb0_rdata : sa0_rdata;
  assign lane_sym_rdata1 = sym_lane_select[1] ? sb1_rdata : sa1_rdata;

  // Coefficient store: packer writes while the store is released
  logic lane_running;

  assign lane_running = (sym_lane_select != 2'b00);

  pnc_sram_256x128 u_c0 (
    .clk   (core_clk),
    .ce    (packer_coef_ce[0] || (lane_coef_ce[0] && lane_running)),
    .we    (packer_coef_ce[0]),
    .addr  (store_valid ? lane_coef_addr : packer_coef_addr),
    .wdata (packer_coef_wdata),
    .rdata (coef_rdata0)
  );

  pnc_sram_256x128 u_c1 (
    .clk   (core_clk),
    .ce    (packer_coef_ce[1] || (lane_coef_ce[1] && lane_running)),
    .we    (packer_coef_ce[1]),
    .addr  (store_valid ? lane_coef_addr : packer_coef_addr),
    .wdata (packer_coef_wdata),
    .rdata (coef_rdata1)
  );

  // Output buffers: one written by the lane, the other read by the drain
  logic [255:0] o0_rdata;
  logic [255:0] o1_rdata;

  pnc_sram_256x256 u_o0 (
    .clk   (core_clk),
    .ce    ((lane_out_ce && out_lane_select[0]) || (drain_ce && drain_output == 1'b0)),
    .we    (lane_out_we && out_lane_select[0]),
    .addr  (out_lane_select[0] ? lane_out_addr : drain_addr),
    .wdata (lane_out_wdata),
    .rdata (o0_rdata)
  );

  pnc_sram_256x256 u_o1 (
    .clk   (core_clk),
    .ce    ((lane_out_ce && out_lane_select[1]) || (drain_ce && drain_output == 1'b1)),
    .we    (lane_out_we && out_lane_select[1]),
    .addr  (out_lane_select[1] ? lane_out_addr : drain_addr),
    .wdata (lane_out_wdata),
    .rdata (o1_rdata)
  );

  assign lane_out_rdata = lane_output ? o1_rdata : o0_rdata;
  assign drain_rdata = drain_output ? o1_rdata : o0_rdata;

endmodule
