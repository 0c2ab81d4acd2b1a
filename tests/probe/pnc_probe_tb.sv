// Cycle probe of port timing
`timescale 1ns / 100fs

module pnc_probe_tb;

  localparam int SUBCARRIERS = 1584;
  localparam int OUT_BEATS = 792;
  localparam int SHORT_FRAME = 100;
  localparam longint STREAM_WAIT_LIMIT = 200000;

  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h020;
  localparam logic [11:0] REG_SYM_FRAME_COUNT = 12'h024;
  localparam logic [11:0] REG_COEF_FRAME_COUNT = 12'h028;
  localparam logic [11:0] REG_SYM_DROP_COUNT = 12'h02C;
  localparam logic [11:0] REG_LAST_TAP0 = 12'h034;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_1315;

  // Clocks
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  // ctrl_clk rises with every other core_clk rising edge
  initial begin
    forever begin
      #0.4705;
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #0.4705;
      core_clk = 1'b0;
    end
  end

  // cycle holds the number of the last core_clk rising edge
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Design ports
  logic [31:0] s_sym_tdata = '0;
  logic [13:0] s_sym_tuser = '0;
  logic s_sym_tlast = 1'b0;
  logic s_sym_tvalid = 1'b0;
  logic s_sym_tready;
  logic [31:0] s_coef_tdata = '0;
  logic [3:0] s_coef_tuser = '0;
  logic s_coef_tlast = 1'b0;
  logic s_coef_tvalid = 1'b0;
  logic s_coef_tready;
  logic [63:0] m_out_tdata;
  logic [7:0] m_out_tuser;
  logic m_out_tlast;
  logic m_out_tvalid;
  logic m_out_tready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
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
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Fail loudly and stop
  task automatic probe_fail(input string message);
    $display("PROBE FAIL %s (core edge %0d)", message, cycle);
    $fatal(1, "probe failed");
  endtask

  // Stop a run that hangs anywhere
  longint run_limit = 20000000;

  initial begin
    if ($value$plusargs("run_limit=%d", run_limit))
      $display("run limit %0d core edges", run_limit);
  end

  always @(negedge core_clk) begin
    if (cycle > run_limit) begin
      probe_fail("watchdog: run limit reached");
    end
  end

  // Ctrl edges are the core edges of one parity, found after the first edges
  int ctrl_parity = -1;

  function automatic bit is_ctrl_edge(input longint edge_number);
    return int'(edge_number % 2) == ctrl_parity;
  endfunction

  // Frames on the two input streams
  typedef struct {
    int length;
    logic [3:0] slot;
    logic [3:0] number;
    bit first;
    longint start;
  } frame_t;

  frame_t sym_plan[$];
  frame_t coef_plan[$];
  longint sym_first_edge[$];
  longint sym_last_edge[$];
  longint coef_first_edge[$];
  longint coef_last_edge[$];
  bit drivers_abort = 1'b0;

  function automatic int unsigned mix(input int unsigned value);
    int unsigned state;
    state = value ^ 32'h9E37_79B9;
    repeat (3) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state;
  endfunction

  // 256-QAM levels in the signal's range
  function automatic logic [15:0] qam_level(input logic [3:0] index);
    return 16'(181 * (2 * int'(index) - 15));
  endfunction

  // Legal symbol beat: PTRS on every 24th subcarrier, header fields on beat 0
  function automatic logic [46:0] sym_beat(input int k, input frame_t frame);
    int unsigned hash;
    logic [31:0] data;
    logic [13:0] user;
    hash = mix(32'(k) * 32'd7919 + 32'(frame.number) * 32'd104729 + 32'(frame.slot) * 32'd15485863);
    user = '0;
    if (k % 24 == 0) begin
      user[0] = 1'b1;
      data[15:0] = hash[0] ? -16'sd2896 : 16'sd2896;
      data[31:16] = hash[1] ? -16'sd2896 : 16'sd2896;
    end else begin
      data[15:0] = qam_level(hash[3:0]);
      data[31:16] = qam_level(hash[7:4]);
    end
    if (k == 0) begin
      user[1] = frame.first;
      user[9:6] = frame.number;
      user[13:10] = frame.slot;
    end
    return {k == frame.length - 1, user, data};
  endfunction

  // Equalizer coefficient 1.0 in Q4.12
  function automatic logic [36:0] coef_beat(input int k, input frame_t frame);
    return {k == frame.length - 1, k == 0 ? frame.slot : 4'd0, 32'h0000_1000};
  endfunction

  // Symbol driver
  // A frame starts at the falling edge of its start cycle, or at once when
  // start is -1, and holds tvalid high to its last beat.
  initial begin
    frame_t frame;
    longint waited;
    @(negedge core_clk);
    forever begin
      if (drivers_abort) begin
        sym_plan.delete();
        s_sym_tvalid = 1'b0;
        @(negedge core_clk);
        continue;
      end
      if (sym_plan.size() != 0 && sym_plan[0].start >= 0 && sym_plan[0].start < cycle)
        probe_fail($sformatf("symbol frame missed its start cycle %0d", sym_plan[0].start));
      if (sym_plan.size() != 0 && (sym_plan[0].start < 0 || sym_plan[0].start == cycle)) begin
        frame = sym_plan.pop_front();
        for (int k = 0; k < frame.length; k++) begin
          {s_sym_tlast, s_sym_tuser, s_sym_tdata} = sym_beat(k, frame);
          s_sym_tvalid = 1'b1;
          waited = 0;
          while (s_sym_tready !== 1'b1 && !drivers_abort) begin
            @(negedge core_clk);
            waited++;
            if (waited > STREAM_WAIT_LIMIT)
              probe_fail("watchdog: s_sym_tready never rose");
          end
          if (drivers_abort)
            break;
          if (k == 0)
            sym_first_edge.push_back(cycle + 1);
          if (k == frame.length - 1)
            sym_last_edge.push_back(cycle + 1);
          @(negedge core_clk);
        end
        if (!(sym_plan.size() != 0 && sym_plan[0].start < 0))
          s_sym_tvalid = 1'b0;
        continue;
      end
      s_sym_tvalid = 1'b0;
      @(negedge core_clk);
    end
  end

  // Coefficient driver
  initial begin
    frame_t frame;
    longint waited;
    @(negedge core_clk);
    forever begin
      if (drivers_abort) begin
        coef_plan.delete();
        s_coef_tvalid = 1'b0;
        @(negedge core_clk);
        continue;
      end
      if (coef_plan.size() != 0 && coef_plan[0].start >= 0 && coef_plan[0].start < cycle)
        probe_fail($sformatf("coefficient set missed its start cycle %0d", coef_plan[0].start));
      if (coef_plan.size() != 0 && (coef_plan[0].start < 0 || coef_plan[0].start == cycle)) begin
        frame = coef_plan.pop_front();
        for (int k = 0; k < frame.length; k++) begin
          {s_coef_tlast, s_coef_tuser, s_coef_tdata} = coef_beat(k, frame);
          s_coef_tvalid = 1'b1;
          waited = 0;
          while (s_coef_tready !== 1'b1 && !drivers_abort) begin
            @(negedge core_clk);
            waited++;
            if (waited > STREAM_WAIT_LIMIT)
              probe_fail("watchdog: s_coef_tready never rose");
          end
          if (drivers_abort)
            break;
          if (k == 0)
            coef_first_edge.push_back(cycle + 1);
          if (k == frame.length - 1)
            coef_last_edge.push_back(cycle + 1);
          @(negedge core_clk);
        end
        if (!(coef_plan.size() != 0 && coef_plan[0].start < 0))
          s_coef_tvalid = 1'b0;
        continue;
      end
      s_coef_tvalid = 1'b0;
      @(negedge core_clk);
    end
  end

  function automatic frame_t make_frame(input int length, input logic [3:0] slot, input logic [3:0] number,
                                        input bit first, input longint start);
    frame_t frame;
    frame.length = length;
    frame.slot = slot;
    frame.number = number;
    frame.first = first;
    frame.start = start;
    return frame;
  endfunction

  // Output monitor
  bit out_ready = 1'b1;
  longint out_valid_edge[$];
  longint out_last_edge[$];
  int out_beats = 0;
  bit out_in_symbol = 1'b0;

  always @(negedge core_clk) begin
    m_out_tready = out_ready;
    if (!rst_n) begin
      out_in_symbol = 1'b0;
    end else begin
      if (m_out_tvalid === 1'b1 && !out_in_symbol) begin
        out_valid_edge.push_back(cycle);
        out_in_symbol = 1'b1;
      end
      if (m_out_tvalid === 1'b1 && m_out_tready) begin
        out_beats++;
        if (m_out_tlast === 1'b1) begin
          out_last_edge.push_back(cycle + 1);
          out_in_symbol = 1'b0;
        end
      end
    end
  end

  // Sequencer events, by hierarchical reference, to place port events
  longint pass_start_edge[$];
  int pass_start_number[$];
  longint done_edge[$];

  always @(negedge core_clk) begin
    if (ctrl_parity < 0 && ctrl_clk === 1'b1)
      ctrl_parity = int'(cycle % 2);
    if (rst_n && dut.u_seq.pass_start === 1'b1) begin
      pass_start_edge.push_back(cycle);
      pass_start_number.push_back(int'(dut.u_seq.pass_number));
    end
    if (rst_n && dut.u_seq.symbol_done === 1'b1)
      done_edge.push_back(cycle);
  end

  task automatic clear_logs();
    sym_first_edge.delete();
    sym_last_edge.delete();
    coef_first_edge.delete();
    coef_last_edge.delete();
    out_valid_edge.delete();
    out_last_edge.delete();
    out_beats = 0;
    pass_start_edge.delete();
    pass_start_number.delete();
    done_edge.delete();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Advance to the falling edge at the end of the given cycle
  task automatic wait_until(input longint target, input string what);
    if (cycle > target)
      probe_fail($sformatf("%s: cycle %0d already past %0d", what, cycle, target));
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // Hold rst_n low for a number of core edges, the first on a ctrl edge or between
  longint reset_low_edge;
  longint reset_high_edge;

  task automatic clear_master();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic apply_reset(input int length, input bit first_on_ctrl);
    drivers_abort = 1'b1;
    @(negedge core_clk);
    while (is_ctrl_edge(cycle + 1) != first_on_ctrl)
      @(negedge core_clk);
    rst_n = 1'b0;
    reset_low_edge = cycle + 1;
    clear_master();
    repeat (length) @(negedge core_clk);
    rst_n = 1'b1;
    reset_high_edge = cycle + 1;
    drivers_abort = 1'b0;
  endtask

  // Reset, then let the sequencer close the clock gates
  task automatic fresh_start();
    apply_reset(16, 1'b1);
    out_ready = 1'b1;
    wait_cycles(40);
    clear_logs();
  endtask

  // AXI4-Lite master, stepping whole ctrl_clk cycles
  task automatic to_ctrl_negedge();
    @(negedge core_clk);
    while (!is_ctrl_edge(cycle + 1))
      @(negedge core_clk);
  endtask

  task automatic ctrl_step();
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int steps;
    to_ctrl_negedge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    steps = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      ctrl_step();
      steps++;
      if (steps > 100)
        probe_fail($sformatf("watchdog: write to %h never taken", address));
    end
    ctrl_step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    steps = 0;
    while (s_axi_bvalid !== 1'b1) begin
      ctrl_step();
      steps++;
      if (steps > 100)
        probe_fail($sformatf("watchdog: write to %h never answered", address));
    end
    ctrl_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int steps;
    to_ctrl_negedge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    steps = 0;
    while (s_axi_arready !== 1'b1) begin
      ctrl_step();
      steps++;
      if (steps > 100)
        probe_fail($sformatf("watchdog: read of %h never taken", address));
    end
    ctrl_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    steps = 0;
    while (s_axi_rvalid !== 1'b1) begin
      ctrl_step();
      steps++;
      if (steps > 100)
        probe_fail($sformatf("watchdog: read of %h never answered", address));
    end
    data = s_axi_rdata;
    ctrl_step();
    s_axi_rready = 1'b0;
  endtask

  // A read whose arready handshake falls exactly at the given ctrl edge
  // arready is registered, so arvalid must be seen at the ctrl edge before.
  task automatic axi_read_at(input logic [11:0] address, input longint handshake, output logic [31:0] data);
    if (!is_ctrl_edge(handshake))
      probe_fail($sformatf("timed read at %0d is not a ctrl edge", handshake));
    wait_until(handshake - 3, "timed read");
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    if (s_axi_arready !== 1'b1)
      probe_fail($sformatf("timed read: arready low before edge %0d", handshake));
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    if (s_axi_rvalid !== 1'b1)
      probe_fail("timed read: rvalid did not rise after the handshake");
    data = s_axi_rdata;
    s_axi_rready = 1'b1;
    ctrl_step();
    s_axi_rready = 1'b0;
  endtask

  // A write whose handshake, and so the rise of bvalid, falls at the given ctrl edge
  task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data, input longint handshake);
    if (!is_ctrl_edge(handshake))
      probe_fail($sformatf("timed write at %0d is not a ctrl edge", handshake));
    wait_until(handshake - 3, "timed write");
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    if (s_axi_awready !== 1'b1)
      probe_fail($sformatf("timed write: awready low before edge %0d", handshake));
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (s_axi_bvalid !== 1'b1)
      probe_fail("timed write: bvalid did not rise at the handshake");
    s_axi_bready = 1'b1;
    ctrl_step();
    s_axi_bready = 1'b0;
  endtask

  // Wait for a log to reach a size
  task automatic wait_sym_frames(input int count);
    longint limit;
    limit = cycle + 2 * STREAM_WAIT_LIMIT;
    while (sym_last_edge.size() < count) begin
      @(negedge core_clk);
      if (cycle > limit)
        probe_fail("watchdog: symbol frames not sent");
    end
  endtask

  task automatic wait_coef_frames(input int count);
    longint limit;
    limit = cycle + 2 * STREAM_WAIT_LIMIT;
    while (coef_last_edge.size() < count) begin
      @(negedge core_clk);
      if (cycle > limit)
        probe_fail("watchdog: coefficient sets not sent");
    end
  endtask

  task automatic wait_done(input int count);
    longint limit;
    limit = cycle + 100000;
    while (done_edge.size() < count) begin
      @(negedge core_clk);
      if (cycle > limit)
        probe_fail("watchdog: symbol never completed");
    end
  endtask

  task automatic wait_outputs(input int count);
    longint limit;
    limit = cycle + 100000 * longint'(count);
    while (out_last_edge.size() < count) begin
      @(negedge core_clk);
      if (cycle > limit)
        probe_fail("watchdog: output symbols not seen");
    end
  endtask

  task automatic wait_passes(input int count);
    longint limit;
    limit = cycle + 100000;
    while (pass_start_edge.size() < count) begin
      @(negedge core_clk);
      if (cycle > limit)
        probe_fail("watchdog: pass never started");
    end
  endtask

  // Load one good set of a slot and wait until it is valid
  task automatic load_set(input logic [3:0] slot);
    int sets;
    logic [31:0] status;
    sets = coef_last_edge.size();
    coef_plan.push_back(make_frame(SUBCARRIERS, slot, 4'd0, 1'b0, cycle + 1));
    wait_coef_frames(sets + 1);
    wait_cycles(40);
    axi_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      probe_fail("set did not become valid");
  endtask

  // Start cycle after now whose frame has its last beat on an edge of the given parity
  // Frames start with the packer's gate closed, so beat 0 is taken 3 edges after tvalid rises.
  function automatic longint start_for_last(input int length, input longint offset, input bit ctrl);
    longint start;
    start = cycle + 2;
    while (is_ctrl_edge(start + 3 + longint'(length) - 1 + offset) != ctrl)
      start++;
    return start;
  endfunction

  function automatic string pick(input bit condition, input string when_true, input string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string sign(input longint value);
    return value >= 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // 1. Reset seen by the ctrl_clk side
  task automatic probe_reset_ctrl(input bit on_ctrl);
    string tag;
    longint low_edge [6];
    logic [5:0] outputs;
    longint handshake;
    bit write_taken;
    bit read_taken;
    bit answered;
    logic [31:0] data;
    longint handshake_offset;
    string outcome;

    tag = pick(on_ctrl, "on_ctrl", "between");

    // Requests whose handshake falls at the first ctrl edge of the reset
    fresh_start();
    axi_write(REG_IRQ_ENABLE, 32'h1, 4'hF);
    sym_plan.push_back(make_frame(8, 4'd0, 4'd0, 1'b1, cycle + 1));
    wait_sym_frames(1);
    wait_cycles(40);
    if (irq !== 1'b1)
      probe_fail("irq did not rise after a bad symbol frame");
    to_ctrl_negedge();
    handshake = cycle + 3;
    s_axi_awaddr = REG_CONFIG;
    s_axi_wdata = 32'h0000_0A02;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = REG_CONFIG;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    reset_low_edge = on_ctrl ? handshake : handshake - 1;
    handshake_offset = handshake - reset_low_edge;
    wait_until(reset_low_edge - 1, "reset start");
    rst_n = 1'b0;
    for (int i = 0; i < 6; i++)
      low_edge[i] = -1;
    for (longint e = reset_low_edge - 1; e <= reset_low_edge + 6; e++) begin
      wait_until(e, "reset watch");
      if (e == handshake - 1) begin
        write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
        read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      end
      if (e == handshake) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq};
      for (int i = 0; i < 6; i++)
        if (e >= reset_low_edge && low_edge[i] < 0 && outputs[5 - i] === 1'b0)
          low_edge[i] = e - reset_low_edge;
    end
    if (!write_taken || !read_taken)
      probe_fail("requests were not ready at the first ctrl edge of the reset");
    wait_until(reset_low_edge + 15, "reset end");
    rst_n = 1'b1;
    answered = 1'b0;
    repeat (40) begin
      @(negedge core_clk);
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
        answered = 1'b1;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_read(REG_CONFIG, data);

    // Responses waiting with irq high when the reset starts
    fresh_start();
    axi_write(REG_IRQ_ENABLE, 32'h1, 4'hF);
    sym_plan.push_back(make_frame(8, 4'd0, 4'd0, 1'b1, cycle + 1));
    wait_sym_frames(1);
    wait_cycles(40);
    to_ctrl_negedge();
    s_axi_awaddr = REG_CONFIG;
    s_axi_wdata = CONFIG_RESET;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = REG_CONFIG;
    s_axi_arvalid = 1'b1;
    ctrl_step();
    ctrl_step();
    clear_master();
    ctrl_step();
    if ({s_axi_bvalid, s_axi_rvalid, irq} !== 3'b111)
      probe_fail("responses not waiting before the reset");
    for (int i = 3; i < 6; i++)
      low_edge[i] = -1;
    to_ctrl_negedge();
    reset_low_edge = on_ctrl ? cycle + 1 : cycle + 2;
    wait_until(reset_low_edge - 1, "reset start");
    rst_n = 1'b0;
    for (longint e = reset_low_edge; e <= reset_low_edge + 6; e++) begin
      wait_until(e, "reset watch");
      outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq};
      for (int i = 3; i < 6; i++)
        if (low_edge[i] < 0 && outputs[5 - i] === 1'b0)
          low_edge[i] = e - reset_low_edge;
    end
    wait_until(reset_low_edge + 15, "reset end");
    rst_n = 1'b1;

    // Edges counted from E0, the first core edge that samples rst_n low
    $display("PROBE reset_low_edge_after_E0_%s aw%s,w%s,ar%s,b%s,r%s,irq%s", tag, sign(low_edge[0]),
             sign(low_edge[1]), sign(low_edge[2]), sign(low_edge[3]), sign(low_edge[4]), sign(low_edge[5]));
    outcome = pick(answered, "answered", "lost");
    $display("PROBE reset_handshake_at_E0%s_%s write_and_read_%s,CONFIG=0x%h", sign(handshake_offset), tag,
             outcome, data);
  endtask

  // 2. First access after reset
  // Returns the handshake's index among the ctrl edges from the one that samples rst_n high.
  task automatic first_access(input bit high_on_ctrl, input bit do_write, input bit held, output int index);
    longint sample_edge;
    longint handshake;
    longint steps;
    fresh_start();
    // rst_n low from a ctrl edge for 16 or 17 edges ends on a ctrl edge or between
    to_ctrl_negedge();
    rst_n = 1'b0;
    reset_low_edge = cycle + 1;
    reset_high_edge = reset_low_edge + (high_on_ctrl ? 16 : 17);
    sample_edge = high_on_ctrl ? reset_high_edge : reset_high_edge + 1;
    // A held request rises two edges before the reset ends
    if (held)
      wait_until(reset_high_edge - 3, "held request");
    else
      wait_until(reset_high_edge - 1, "reset end");
    if (held)
      raise_request(do_write);
    wait_until(reset_high_edge - 1, "reset end");
    rst_n = 1'b1;
    if (!held) begin
      wait_until(reset_high_edge, "first access");
      raise_request(do_write);
    end
    steps = 0;
    while (!(do_write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready === 1'b1)) begin
      @(negedge core_clk);
      steps++;
      if (steps > 100)
        probe_fail("watchdog: first access never taken");
    end
    // ready is a ctrl_clk register, so the handshake falls at the next ctrl edge
    handshake = is_ctrl_edge(cycle + 1) ? cycle + 1 : cycle + 2;
    if (handshake < sample_edge)
      probe_fail($sformatf("first access taken at %0d, before the reset ended at %0d", handshake, sample_edge));
    index = int'((handshake - sample_edge) / 2);
    @(negedge core_clk);
    clear_master();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    wait_cycles(8);
    clear_master();
  endtask

  task automatic raise_request(input bit do_write);
    if (do_write) begin
      s_axi_awaddr = REG_IRQ_ENABLE;
      s_axi_wdata = 32'h0;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = REG_CONFIG;
      s_axi_arvalid = 1'b1;
    end
  endtask

  task automatic probe_first_access();
    int read_index;
    int write_index;
    int held_read;
    int held_write;
    for (int phase = 1; phase >= 0; phase--) begin
      first_access(phase[0], 1'b0, 1'b0, read_index);
      first_access(phase[0], 1'b1, 1'b0, write_index);
      first_access(phase[0], 1'b0, 1'b1, held_read);
      first_access(phase[0], 1'b1, 1'b1, held_write);
      $display("PROBE first_access_ctrl_edge_R_%s raised_after_R:read=%0d,write=%0d;held_from_reset:read=%0d,write=%0d",
               pick(phase[0], "on_ctrl", "between"), read_index, write_index, held_read, held_write);
    end
  endtask

  // 3. A response answered at its own handshake, then the next request
  task automatic probe_back_to_back();
    longint first_handshake;
    longint response_handshake;
    longint next_handshake;
    longint steps;
    int write_cycles;
    int read_cycles;

    fresh_start();
    to_ctrl_negedge();
    s_axi_awaddr = REG_IRQ_ENABLE;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    first_handshake = -1;
    response_handshake = -1;
    next_handshake = -1;
    steps = 0;
    while (next_handshake < 0) begin
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        if (first_handshake < 0)
          first_handshake = cycle + 1;
        else
          next_handshake = cycle + 1;
      end
      if (s_axi_bvalid === 1'b1 && response_handshake < 0)
        response_handshake = cycle + 1;
      ctrl_step();
      // Present the next write at once, valids held high
      if (first_handshake == cycle - 1)
        s_axi_wdata = 32'h1;
      steps++;
      if (steps > 200)
        probe_fail("watchdog: second write never taken");
    end
    write_cycles = int'((next_handshake - response_handshake) / 2);
    clear_master();
    s_axi_bready = 1'b1;
    wait_cycles(8);
    clear_master();

    to_ctrl_negedge();
    s_axi_araddr = REG_CONFIG;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    first_handshake = -1;
    response_handshake = -1;
    next_handshake = -1;
    steps = 0;
    while (next_handshake < 0) begin
      if (s_axi_arready === 1'b1) begin
        if (first_handshake < 0)
          first_handshake = cycle + 1;
        else
          next_handshake = cycle + 1;
      end
      if (s_axi_rvalid === 1'b1 && response_handshake < 0)
        response_handshake = cycle + 1;
      ctrl_step();
      steps++;
      if (steps > 200)
        probe_fail("watchdog: second read never taken");
    end
    read_cycles = int'((next_handshake - response_handshake) / 2);
    clear_master();
    s_axi_rready = 1'b1;
    wait_cycles(8);
    clear_master();
    $display("PROBE response_handshake_to_next_handshake_ctrl_cycles write=%0d,read=%0d", write_cycles, read_cycles);
  endtask

  // 4. Start of pass 1 and the capture point of the configuration
  // Returns whether a CONFIG write whose bvalid rises offset edges after the
  // tlast edge reaches the symbol; pass1 gives the pass-1 start in edges.
  task automatic capture_trial(input int offset, output bit applied, output longint pass1);
    longint start;
    longint last;
    logic [31:0] status;
    bit internal;
    fresh_start();
    axi_write(REG_CONFIG, 32'h0000_1305, 4'hF);
    load_set(4'd1);
    clear_logs();
    start = start_for_last(SUBCARRIERS, offset, 1'b1);
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd1, 4'd0, 1'b1, start));
    last = start + 3 + SUBCARRIERS - 1;
    // PASS_LIMIT 2 and STEP_SHIFT 12, early stop off
    axi_write_at(REG_CONFIG, 32'h0000_0C02, last + offset);
    wait_passes(1);
    if (sym_last_edge.size() != 1 || sym_last_edge[0] != last)
      probe_fail($sformatf("tlast edge %0d, planned %0d", sym_last_edge[0], last));
    if (pass_start_number[0] != 1)
      probe_fail("first pass_start is not pass 1");
    pass1 = pass_start_edge[0] - last;
    internal = (dut.u_seq.pass_limit == 3'd2) && (dut.u_seq.step_shift == 5'd12);
    wait_done(1);
    wait_cycles(10);
    axi_read(REG_STATUS, status);
    applied = (status[10:8] == 3'd2);
    if (applied != internal)
      probe_fail("STATUS passes and the captured STEP_SHIFT disagree");
    if (!applied && status[10:8] != 3'd5)
      probe_fail($sformatf("STATUS passes %0d, neither limit", status[10:8]));
    wait_outputs(1);
  endtask

  task automatic probe_capture();
    string list;
    bit applied;
    longint pass1;
    longint first_pass1;
    int latest;
    int earliest_missed;
    list = "";
    latest = -100;
    earliest_missed = 100;
    first_pass1 = -1;
    for (int offset = 0; offset <= 12; offset++) begin
      capture_trial(offset, applied, pass1);
      if (first_pass1 < 0)
        first_pass1 = pass1;
      else if (pass1 != first_pass1)
        probe_fail("pass 1 start moved between trials");
      list = {list, $sformatf("%s%0d:%s", pick(offset == 0, "", ","), offset, pick(applied, "y", "n"))};
      if (applied && offset > latest)
        latest = offset;
      if (!applied && offset < earliest_missed)
        earliest_missed = offset;
    end
    if (earliest_missed < latest)
      probe_fail("capture outcome is not monotonic in the write's edge");
    $display("PROBE pass1_start_edges_after_tlast_edge %0d", first_pass1);
    $display("PROBE capture_latest_bvalid_edge_after_tlast_edge %0d", latest);
    $display("PROBE capture_applied_by_bvalid_edge %s", list);
  endtask

  // 5. STATUS while a symbol waits for an output buffer, and T after release
  task automatic probe_status();
    logic [31:0] status;
    logic [31:0] released;
    logic [31:0] after_reset;
    fresh_start();
    axi_write(REG_CONFIG, 32'h0000_1302, 4'hF);
    out_ready = 1'b0;
    load_set(4'd3);
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd3, 4'd0, 1'b1, cycle + 2));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd3, 4'd1, 1'b0, -1));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd3, 4'd2, 1'b0, -1));
    wait_done(2);
    wait_sym_frames(3);
    wait_cycles(40);
    if (dut.u_seq.lane_state != 0 || dut.u_seq.out_free != 2'b00 || dut.u_seq.buffer_queued == 2'b00)
      probe_fail("no symbol waiting for an output buffer");
    axi_read(REG_STATUS, status);
    out_ready = 1'b1;
    wait_done(3);
    wait_outputs(3);
    // A symbol of the next slot releases the used set (rule 4)
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd4, 4'd0, 1'b1, cycle + 2));
    wait_sym_frames(4);
    wait_cycles(40);
    axi_read(REG_STATUS, released);
    if (released[1] !== 1'b0)
      probe_fail("set not released");
    apply_reset(16, 1'b1);
    wait_cycles(40);
    axi_read(REG_STATUS, after_reset);
    $display("PROBE status_while_waiting_for_output_buffer busy=%0d,V=%0d,queued=%0d", status[0], status[1],
             status[15:12]);
    $display("PROBE status_T_field released:V=%0d,T=%0d;after_reset:T=%0d", released[1], released[7:4],
             after_reset[7:4]);
  endtask

  // 6. Latency from a tlast edge to a read that returns the event
  // kind 0: bad symbol frame, 1: bad set, 2: symbol dropped by rule 3.
  task automatic latency_trial(input int kind, input bit count_register, input int offset, output bit seen);
    longint start;
    longint last;
    logic [31:0] data;
    int length;
    logic [11:0] address;
    fresh_start();
    length = kind == 2 ? SUBCARRIERS : SHORT_FRAME;
    start = start_for_last(length, offset, 1'b1);
    last = start + 3 + length - 1;
    if (kind == 1)
      coef_plan.push_back(make_frame(length, 4'd0, 4'd0, 1'b0, start));
    else
      sym_plan.push_back(make_frame(length, 4'd0, 4'd1, 1'b0, start));
    case (kind)
      0: address = count_register ? REG_SYM_FRAME_COUNT : REG_ERRORS;
      1: address = count_register ? REG_COEF_FRAME_COUNT : REG_ERRORS;
      default: address = count_register ? REG_SYM_DROP_COUNT : REG_ERRORS;
    endcase
    axi_read_at(address, last + offset, data);
    if (kind == 1) begin
      wait_coef_frames(1);
      if (coef_last_edge[0] != last)
        probe_fail("bad set ended off plan");
    end else begin
      wait_sym_frames(1);
      if (sym_last_edge[0] != last)
        probe_fail("symbol frame ended off plan");
    end
    if (count_register)
      seen = data[15:0] == 16'd1;
    else
      seen = data[kind];
  endtask

  task automatic probe_latency();
    string names [3];
    string line;
    bit seen;
    int smallest;
    names = '{"sym_frame", "coef_frame", "sym_drop"};
    for (int kind = 0; kind < 3; kind++) begin
      line = "";
      for (int count_register = 0; count_register < 2; count_register++) begin
        smallest = -1;
        for (int offset = 2; offset <= 14; offset++) begin
          latency_trial(kind, count_register[0], offset, seen);
          if (seen && smallest < 0)
            smallest = offset;
          if (!seen && smallest >= 0)
            probe_fail("register latency is not monotonic");
        end
        if (smallest < 0)
          probe_fail($sformatf("%s never seen within 14 edges", names[kind]));
        line = {line, pick(count_register[0], ",count=", "bit="), $sformatf("%0d", smallest)};
      end
      $display("PROBE read_edge_after_tlast_edge_%s %s", names[kind], line);
    end
  endtask

  // 6, second part. An event that waits for the symbol ahead
  // S2 waits for an output buffer while S3, of an older slot than the set
  // (rule 2), waits behind it. S3 becomes the head, and is dropped, only when
  // S2 starts. The start is placed by releasing the stalled output.
  longint ahead_delta = -1;

  task automatic ahead_setup();
    logic [31:0] data;
    fresh_start();
    axi_write(REG_CONFIG, 32'h0000_1302, 4'hF);
    out_ready = 1'b0;
    load_set(4'd3);
    clear_logs();
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd3, 4'd0, 1'b1, cycle + 2));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd3, 4'd1, 1'b0, -1));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd3, 4'd2, 1'b0, -1));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd2, 4'd3, 1'b0, -1));
    wait_done(2);
    wait_sym_frames(4);
    wait_cycles(40);
    if (dut.u_seq.lane_state != 0 || dut.u_seq.out_free != 2'b00)
      probe_fail("ahead: S2 is not waiting for an output buffer");
    axi_read(REG_ERRORS, data);
    if (data[2] !== 1'b0)
      probe_fail("ahead: SYM_DROP set before S2 started");
  endtask

  // Release the output so that S2's pass 1 starts at a known edge
  task automatic ahead_release(input longint release_edge);
    wait_until(release_edge - 2, "ahead release");
    out_ready = 1'b1;
  endtask

  task automatic ahead_trial(input bit count_register, input int offset, output bit seen);
    longint release_edge;
    logic [31:0] data;
    ahead_setup();
    release_edge = cycle + 10;
    while (!is_ctrl_edge(release_edge + ahead_delta + longint'(offset)))
      release_edge++;
    ahead_release(release_edge);
    axi_read_at(count_register ? REG_SYM_DROP_COUNT : REG_ERRORS, release_edge + ahead_delta + longint'(offset), data);
    wait_passes(5);
    if (pass_start_number[4] != 1 || pass_start_edge[4] != release_edge + ahead_delta)
      probe_fail("ahead: S2's pass 1 did not start at the calibrated edge");
    seen = count_register ? (data[15:0] == 16'd1) : data[2];
  endtask

  task automatic probe_ahead();
    longint release_edge;
    logic [31:0] data;
    string line;
    bit seen;
    int smallest;
    // Calibrate: edges from the release to S2's pass 1
    ahead_setup();
    release_edge = cycle + 10;
    ahead_release(release_edge);
    wait_passes(5);
    if (pass_start_number[4] != 1)
      probe_fail("ahead: the fifth pass start is not S2's pass 1");
    ahead_delta = pass_start_edge[4] - release_edge;
    wait_cycles(200);
    axi_read(REG_SYM_DROP_COUNT, data);
    if (data[15:0] != 16'd1)
      probe_fail("ahead: S3 was not dropped");
    line = "";
    for (int count_register = 0; count_register < 2; count_register++) begin
      smallest = -100;
      for (int offset = -2; offset <= 14; offset++) begin
        ahead_trial(count_register[0], offset, seen);
        if (seen && smallest == -100)
          smallest = offset;
        if (!seen && smallest != -100)
          probe_fail("ahead: register latency is not monotonic");
      end
      if (smallest == -100)
        probe_fail("ahead: SYM_DROP never seen within 14 edges of S2's start");
      line = {line, pick(count_register[0], ",count=", "bit="), $sformatf("%0d", smallest)};
    end
    $display("PROBE read_edge_after_ahead_pass1_start_sym_drop %s", line);
  endtask

  // The store's release at the end of the symbol ahead
  // S1 starts a new slot and waits behind S0 (rule 4). The store is released,
  // and STATUS[1] clears, when S0 ends.
  longint release_delta = -1;

  task automatic release_trial(input int offset, input bit calibrate, output bit cleared);
    longint start;
    logic [31:0] data;
    fresh_start();
    axi_write(REG_CONFIG, 32'h0000_1302, 4'hF);
    load_set(4'd3);
    clear_logs();
    start = cycle + 2;
    if (!calibrate)
      while (!is_ctrl_edge(start + release_delta + longint'(offset)))
        start++;
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd3, 4'd0, 1'b1, start));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd4, 4'd0, 1'b1, -1));
    if (calibrate) begin
      wait_done(1);
      release_delta = done_edge[0] - start;
      cleared = 1'b0;
    end else begin
      axi_read_at(REG_STATUS, start + release_delta + longint'(offset), data);
      wait_done(1);
      if (done_edge[0] != start + release_delta)
        probe_fail("release: S0 did not end at the calibrated edge");
      cleared = !data[1];
    end
    wait_cycles(40);
    axi_read(REG_STATUS, data);
    if (data[1] !== 1'b0 || sym_last_edge.size() != 2 || sym_last_edge[1] >= done_edge[0])
      probe_fail("release: S1 was not waiting when S0 ended, or the store stayed valid");
  endtask

  task automatic probe_release();
    bit cleared;
    int smallest;
    release_trial(0, 1'b1, cleared);
    smallest = -100;
    for (int offset = -2; offset <= 14; offset++) begin
      release_trial(offset, 1'b0, cleared);
      if (cleared && smallest == -100)
        smallest = offset;
      if (!cleared && smallest != -100)
        probe_fail("release: STATUS latency is not monotonic");
    end
    if (smallest == -100)
      probe_fail("release: V never read clear within 14 edges of DONE");
    $display("PROBE read_edge_after_ahead_DONE_status_v_clear %0d", smallest);
  endtask

  // Completion registers against the first output beat
  // item 0 DONE, 1 NO_CONVERGE, 2 SYMBOL_COUNT, 3 LAST_TAP0, 4 STATUS[10:8]
  longint done_to_valid;
  longint first_to_valid;

  task automatic completion_trial(input int item, input int ahead, output bit seen);
    longint start;
    longint handshake;
    logic [31:0] data;
    logic [11:0] address;
    fresh_start();
    axi_write(REG_CONFIG, 32'h0000_1003, 4'hF);
    load_set(4'd0);
    clear_logs();
    // first beat at start + 3, first valid output at that + first_to_valid
    start = cycle + 2;
    while (!is_ctrl_edge(start + 3 + first_to_valid - ahead))
      start++;
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd0, 4'd0, 1'b1, start));
    handshake = start + 3 + first_to_valid - ahead;
    case (item)
      0, 1: address = REG_ERRORS;
      2: address = REG_SYMBOL_COUNT;
      3: address = REG_LAST_TAP0;
      default: address = REG_STATUS;
    endcase
    axi_read_at(address, handshake, data);
    wait_outputs(1);
    if (out_valid_edge[0] != start + 3 + first_to_valid)
      probe_fail("first output moved between trials");
    case (item)
      0: seen = data[8];
      1: seen = data[4];
      2: seen = data[15:0] == 16'd1;
      3: seen = data != 32'd0;
      default: seen = data[10:8] == 3'd3;
    endcase
  endtask

  task automatic probe_completion();
    string names [5];
    string line;
    logic [31:0] data;
    bit seen;
    int latest;
    int done_before;
    names = '{"DONE", "NO_CONVERGE", "SYMBOL_COUNT", "LAST_TAP0", "STATUS_passes"};

    // Baseline: PASS_LIMIT 3, early stop off, STEP_SHIFT 16
    fresh_start();
    axi_write(REG_CONFIG, 32'h0000_1003, 4'hF);
    load_set(4'd0);
    clear_logs();
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd0, 4'd0, 1'b1, cycle + 2));
    wait_outputs(1);
    first_to_valid = out_valid_edge[0] - sym_first_edge[0];
    done_to_valid = out_valid_edge[0] - done_edge[0];
    axi_read(REG_ERRORS, data);
    line = "";
    for (int item = 0; item < 5; item++) begin
      if (item == 1 && data[4] !== 1'b1) begin
        line = {line, ",NO_CONVERGE=not_measured(not_set_by_this_symbol)"};
        continue;
      end
      latest = -100;
      // ahead: how many edges ahead of m_out_tvalid rising the read is taken
      for (int ahead = 16; ahead >= -2; ahead--) begin
        completion_trial(item, ahead, seen);
        if (seen && latest == -100)
          latest = ahead;
        if (!seen && latest != -100)
          probe_fail("completion latency is not monotonic");
      end
      if (latest == -100)
        probe_fail($sformatf("%s never seen by m_out_tvalid + 2", names[item]));
      line = {line, pick(item == 0, "", ","), $sformatf("%s=%s", names[item], sign(-latest))};
    end
    $display("PROBE tvalid_rise_edge_after_DONE_edge %0d", done_to_valid);
    $display("PROBE earliest_read_edge_vs_m_out_tvalid_rise %s", line);
  endtask

  // 7. Next frame on a stream, and tvalid to the first beat
  task automatic probe_next_frame();
    longint raised;
    int sym_gap;
    int coef_gap;
    int sym_open;
    int sym_closed;
    int coef_open;
    int coef_closed;

    // Two symbols back to back with a free buffer
    fresh_start();
    load_set(4'd0);
    clear_logs();
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd0, 4'd0, 1'b1, cycle + 2));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd0, 4'd1, 1'b0, -1));
    wait_sym_frames(2);
    sym_gap = int'(sym_first_edge[1] - sym_last_edge[0]);

    // A bad set, which leaves V clear, then a good one
    fresh_start();
    coef_plan.push_back(make_frame(SHORT_FRAME, 4'd0, 4'd0, 1'b0, cycle + 2));
    coef_plan.push_back(make_frame(SUBCARRIERS, 4'd0, 4'd0, 1'b0, -1));
    wait_coef_frames(2);
    coef_gap = int'(coef_first_edge[1] - coef_last_edge[0]);

    // s_sym_tvalid rising with the gate closed
    fresh_start();
    if (dut.gate_packer !== 1'b0)
      probe_fail("packer gate open while idle");
    raised = cycle + 2;
    sym_plan.push_back(make_frame(SHORT_FRAME, 4'd0, 4'd0, 1'b1, raised));
    wait_sym_frames(1);
    sym_closed = int'(sym_first_edge[0] - raised);

    // s_sym_tvalid rising while a set streams, so the gate is open
    fresh_start();
    coef_plan.push_back(make_frame(SUBCARRIERS, 4'd0, 4'd0, 1'b0, cycle + 2));
    wait_cycles(100);
    if (dut.gate_packer !== 1'b1)
      probe_fail("packer gate closed during a set");
    raised = cycle + 1;
    sym_plan.push_back(make_frame(SHORT_FRAME, 4'd0, 4'd0, 1'b1, raised));
    wait_sym_frames(1);
    sym_open = int'(sym_first_edge[0] - raised);

    // s_coef_tvalid rising with the gate closed
    fresh_start();
    raised = cycle + 2;
    coef_plan.push_back(make_frame(SHORT_FRAME, 4'd0, 4'd0, 1'b0, raised));
    wait_coef_frames(1);
    coef_closed = int'(coef_first_edge[0] - raised);

    // s_coef_tvalid rising while a symbol streams
    fresh_start();
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd0, 4'd0, 1'b1, cycle + 2));
    wait_cycles(100);
    if (dut.gate_packer !== 1'b1)
      probe_fail("packer gate closed during a symbol");
    raised = cycle + 1;
    coef_plan.push_back(make_frame(SHORT_FRAME, 4'd0, 4'd0, 1'b0, raised));
    wait_coef_frames(1);
    coef_open = int'(coef_first_edge[0] - raised);

    $display("PROBE next_first_beat_edges_after_tlast_edge sym=%0d,coef_after_bad_set=%0d", sym_gap, coef_gap);
    $display("PROBE first_beat_edges_after_tvalid_rise sym_gate_open=%0d,sym_gate_closed=%0d,coef_gate_open=%0d,coef_gate_closed=%0d",
             sym_open, sym_closed, coef_open, coef_closed);
  endtask

  // 8. Rules 3 and 6 against a set ending near the head's tlast
  task automatic rule_trial(input bit first, input bit good, input int offset, output string outcome);
    longint lead;
    longint trail;
    longint delta;
    int set_length;
    logic [31:0] status;
    logic [31:0] errors;
    fresh_start();
    set_length = good ? SUBCARRIERS : SUBCARRIERS - 1;
    // First beats differ by delta so that the last beats differ by offset
    delta = longint'(offset) + longint'(SUBCARRIERS - set_length);
    lead = cycle + 2;
    trail = lead + 1 + (delta < 0 ? -delta : delta);
    if (delta >= 0) begin
      sym_plan.push_back(make_frame(SUBCARRIERS, 4'd2, first ? 4'd0 : 4'd3, first, lead));
      coef_plan.push_back(make_frame(set_length, 4'd2, 4'd0, 1'b0, trail));
    end else begin
      coef_plan.push_back(make_frame(set_length, 4'd2, 4'd0, 1'b0, lead));
      sym_plan.push_back(make_frame(SUBCARRIERS, 4'd2, first ? 4'd0 : 4'd3, first, trail));
    end
    wait_sym_frames(1);
    wait_coef_frames(1);
    if (coef_last_edge[0] - sym_last_edge[0] != offset)
      probe_fail($sformatf("set tlast at %0d edges from the symbol's, planned %0d",
                           coef_last_edge[0] - sym_last_edge[0], offset));
    wait_cycles(60);
    axi_read(REG_ERRORS, errors);
    axi_read(REG_STATUS, status);
    if (errors[2] && status[15:12] == 0 && !status[0] && pass_start_edge.size() == 0)
      outcome = "dropped";
    else if (!errors[2] && status[0] && pass_start_edge.size() != 0)
      outcome = "served";
    else if (!errors[2] && !status[0] && status[15:12] == 1 && pass_start_edge.size() == 0)
      outcome = "waits";
    else
      probe_fail($sformatf("head in no clear state: ERRORS %h STATUS %h", errors, status));
  endtask

  task automatic probe_rules();
    string line;
    string outcome;
    for (int first = 0; first < 2; first++) begin
      for (int good = 1; good >= 0; good--) begin
        line = "";
        for (int offset = -2; offset <= 6; offset++) begin
          rule_trial(first[0], good[0], offset, outcome);
          line = {line, pick(offset == -2, "", ","), $sformatf("%s:%s", sign(offset), outcome)};
        end
        $display("PROBE head_F%0d_%s_set_by_d %s", first, pick(good[0], "good", "bad"), line);
      end
    end
  endtask

  // 9. Pass cost, symbol time and a 14-symbol slot
  task automatic probe_slot();
    string line;
    int symbol;
    int index;
    longint pass_cycles [5];
    longint to_done;
    longint to_next;
    longint slot_cycles;
    bit uniform;

    fresh_start();
    axi_write(REG_CONFIG, 32'h0000_1305, 4'hF);
    clear_logs();
    coef_plan.push_back(make_frame(SUBCARRIERS, 4'd1, 4'd0, 1'b0, cycle + 2));
    sym_plan.push_back(make_frame(SUBCARRIERS, 4'd1, 4'd0, 1'b1, cycle + 2));
    for (int n = 1; n < 14; n++)
      sym_plan.push_back(make_frame(SUBCARRIERS, 4'd1, 4'(n), 1'b0, -1));
    wait_outputs(14);
    if (pass_start_edge.size() != 70 || done_edge.size() != 14)
      probe_fail($sformatf("%0d passes and %0d symbols, expected 70 and 14", pass_start_edge.size(),
                           done_edge.size()));

    // The second symbol stands for the steady state; every symbol is compared with it
    uniform = 1'b1;
    for (symbol = 0; symbol < 14; symbol++) begin
      for (int p = 0; p < 5; p++) begin
        index = symbol * 5 + p;
        if (pass_start_number[index] != p + 1)
          probe_fail("passes out of order");
      end
    end
    for (int p = 0; p < 4; p++)
      pass_cycles[p] = pass_start_edge[5 + p + 1] - pass_start_edge[5 + p];
    pass_cycles[4] = done_edge[1] - pass_start_edge[9];
    to_done = done_edge[1] - pass_start_edge[5];
    to_next = pass_start_edge[10] - pass_start_edge[5];
    for (symbol = 1; symbol < 13; symbol++) begin
      if (pass_start_edge[(symbol + 1) * 5] - pass_start_edge[symbol * 5] != to_next)
        uniform = 1'b0;
      if (done_edge[symbol] - pass_start_edge[symbol * 5] != to_done)
        uniform = 1'b0;
    end
    slot_cycles = out_last_edge[13] - sym_first_edge[0];
    $display("PROBE pass_cycles_pass_start_to_pass_start p1=%0d,p2=%0d,p3=%0d,p4=%0d,p5_to_DONE=%0d",
             pass_cycles[0], pass_cycles[1], pass_cycles[2], pass_cycles[3], pass_cycles[4]);
    $display("PROBE symbol_cycles first_pass_start_to_DONE=%0d,to_next_symbol_pass_start=%0d,same_for_symbols_1_to_12=%s",
             to_done, to_next, pick(uniform, "yes", "no"));
    $display("PROBE slot14_cycles_first_beat_to_last_output_beat %0d (%0d_per_symbol,first_symbol_pass1_to_DONE=%0d)",
             slot_cycles, slot_cycles / 14, done_edge[0] - pass_start_edge[0]);
  endtask

  // Run every probe
  initial begin
    string only;
    if (!$value$plusargs("only=%s", only))
      only = "";
    rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    if (ctrl_parity < 0)
      probe_fail("ctrl_clk never rose");
    rst_n = 1'b1;
    $display("PROBE taps %0d", dut.N_TAPS);
    if (only == "" || only == "1") begin
      probe_reset_ctrl(1'b0);
      probe_reset_ctrl(1'b1);
    end
    if (only == "" || only == "2")
      probe_first_access();
    if (only == "" || only == "3")
      probe_back_to_back();
    if (only == "" || only == "4")
      probe_capture();
    if (only == "" || only == "5")
      probe_status();
    if (only == "" || only == "6") begin
      probe_latency();
      probe_ahead();
      probe_release();
      probe_completion();
    end
    if (only == "" || only == "7")
      probe_next_frame();
    if (only == "" || only == "8")
      probe_rules();
    if (only == "" || only == "9")
      probe_slot();
    $display("PROBE DONE after %0d core edges", cycle);
    $finish;
  end

endmodule
