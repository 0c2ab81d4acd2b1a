// Phase-noise canceller testbench
`timescale 1ns / 100fs

module pnc_tb;

  // Commands of the vector files
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_SYM = 8'h02;
  localparam logic [7:0] OP_COEF = 8'h03;
  localparam logic [7:0] OP_WAIT_SYM = 8'h04;
  localparam logic [7:0] OP_WAIT_COEF = 8'h05;
  localparam logic [7:0] OP_WAIT_OUT = 8'h06;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h08;
  localparam logic [7:0] OP_READ = 8'h09;
  localparam logic [7:0] OP_RESET = 8'h0A;
  localparam logic [7:0] OP_WAIT_SYM_BEATS = 8'h0B;
  localparam logic [7:0] OP_KNOBS = 8'h0C;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h0D;
  localparam logic [7:0] OP_IDLE = 8'h0E;
  localparam logic [7:0] OP_MARK = 8'h0F;
  localparam logic [7:0] OP_WAIT_MARK = 8'h10;
  localparam logic [7:0] OP_TPUT_START = 8'h11;
  localparam logic [7:0] OP_TPUT_END = 8'h12;
  localparam logic [7:0] OP_WAIT_COEF_BEATS = 8'h13;
  localparam logic [7:0] OP_NOTE = 8'h14;
  localparam logic [7:0] OP_WINDOW = 8'h15;
  localparam logic [7:0] OP_WAIT_OUT_BEATS = 8'h16;
  localparam logic [7:0] OP_CHECK_TURNAROUND = 8'h17;

  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST = 2;
  localparam int ORDER_WITH_READ = 3;

  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_TURNAROUND = 12'h038;
  localparam int TURNAROUND_LIMIT = 20;
  localparam int MAX_ERRORS = 20;

  // Vector memories
  logic [95:0] command_memory [0:4095];
  logic [47:0] sym_memory [0:65535];
  logic [39:0] coef_memory [0:32767];
  logic [75:0] out_memory [0:32767];
  logic [3:0] passes_memory [0:255];

  // Clocks
  real period_ns;
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    forever begin
      #(period_ns / 2.0);
      // The divided clock rises with every other core_clk rising edge
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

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
  logic m_out_tready = 1'b0;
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
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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

  // Run state
  string test_name;
  int errors = 0;
  int reset_epoch = 0;
  bit started = 1'b0;
  bit in_reset = 1'b1;
  longint watchdog_limit = 0;
  int expected_symbols = 0;
  int sym_gap_percent = 0;
  int coef_gap_percent = 0;
  int gap_cycles = 1;
  int out_stall_percent = 0;
  int unsigned random_state = 32'h2545F491;

  // Report and end
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
    // Hold the caller until the simulation ends. Without this the command
    // loop reads past the end of its vectors, which gate simulation fills
    // with random words.
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[cycle %0d] ERROR: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Watchdog
  initial begin
    forever begin
      @(negedge core_clk);
      if (watchdog_limit != 0 && cycle > watchdog_limit) begin
        fail($sformatf("watchdog: run %s stuck after %0d cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  // Symbol driver
  int sym_queue_start [0:255];
  int sym_queue_count [0:255];
  int sym_queue_head = 0;
  int sym_queue_tail = 0;
  bit sym_busy = 1'b0;
  int sym_sent = 0;
  bit sym_frame_open = 1'b0;
  bit throughput_armed = 1'b0;
  longint throughput_start = 0;

  initial begin
    forever begin
      int start;
      int count;
      int epoch;
      int waited;
      wait (sym_queue_head != sym_queue_tail);
      sym_busy = 1'b1;
      start = sym_queue_start[sym_queue_head];
      count = sym_queue_count[sym_queue_head];
      sym_queue_head = (sym_queue_head + 1) % 256;
      epoch = reset_epoch;
      for (int i = 0; i < count && epoch == reset_epoch; i++) begin
        while (chance(sym_gap_percent) && epoch == reset_epoch) begin
          s_sym_tvalid = 1'b0;
          repeat (gap_cycles) @(negedge core_clk);
        end
        if (epoch != reset_epoch)
          break;
        {s_sym_tlast, s_sym_tuser, s_sym_tdata} = sym_memory[start + i][46:0];
        s_sym_tvalid = 1'b1;
        waited = 0;
        while (s_sym_tready !== 1'b1 && epoch == reset_epoch) begin
          @(negedge core_clk);
          waited++;
        end
        if (epoch != reset_epoch)
          break;
        // Within a frame the packer's gate stays open, so tready follows tvalid by one cycle
        if (sym_frame_open && waited > 1)
          fail($sformatf("s_sym_tready rose %0d cycles after tvalid within a frame", waited));
        sym_frame_open = !s_sym_tlast;
        if (throughput_armed) begin
          throughput_armed = 1'b0;
          throughput_start = cycle + 1;
        end
        @(negedge core_clk);
        if (epoch != reset_epoch)
          break;
        sym_sent++;
        s_sym_tvalid = 1'b0;
      end
      sym_busy = 1'b0;
    end
  end

  // Coefficient driver
  int coef_queue_start [0:255];
  int coef_queue_count [0:255];
  int coef_queue_head = 0;
  int coef_queue_tail = 0;
  bit coef_busy = 1'b0;
  int coef_sent = 0;
  bit coef_frame_open = 1'b0;

  initial begin
    forever begin
      int start;
      int count;
      int epoch;
      int waited;
      wait (coef_queue_head != coef_queue_tail);
      coef_busy = 1'b1;
      start = coef_queue_start[coef_queue_head];
      count = coef_queue_count[coef_queue_head];
      coef_queue_head = (coef_queue_head + 1) % 256;
      epoch = reset_epoch;
      for (int i = 0; i < count && epoch == reset_epoch; i++) begin
        while (chance(coef_gap_percent) && epoch == reset_epoch) begin
          s_coef_tvalid = 1'b0;
          repeat (gap_cycles) @(negedge core_clk);
        end
        if (epoch != reset_epoch)
          break;
        {s_coef_tlast, s_coef_tuser, s_coef_tdata} = coef_memory[start + i][36:0];
        s_coef_tvalid = 1'b1;
        waited = 0;
        while (s_coef_tready !== 1'b1 && epoch == reset_epoch) begin
          @(negedge core_clk);
          waited++;
        end
        if (epoch != reset_epoch)
          break;
        if (coef_frame_open && waited > 1)
          fail($sformatf("s_coef_tready rose %0d cycles after tvalid within a set", waited));
        coef_frame_open = !s_coef_tlast;
        @(negedge core_clk);
        if (epoch != reset_epoch)
          break;
        coef_sent++;
        s_coef_tvalid = 1'b0;
      end
      coef_busy = 1'b0;
    end
  end

  // Output monitor
  longint first_cycle_after_reset = -1;
  longint first_ctrl_cycle_after_reset = -1;
  int out_beats = 0;
  int out_symbols = 0;
  int symbols_since_reset = 0;
  longint last_out_cycle = 0;
  int status_requests = 0;
  int status_checked = 0;
  bit symbol_cut [0:255];

  initial begin
    logic [72:0] held_beat;
    logic [72:0] beat;
    logic [72:0] expected;
    bit held;
    int held_epoch;
    held = 1'b0;
    held_epoch = 0;
    forever begin
      @(negedge core_clk);
      m_out_tready = !chance(out_stall_percent);
      if (!started || in_reset) begin
        held = 1'b0;
        continue;
      end

      // Outputs have nothing to offer in the first cycle after a reset
      if (cycle == first_cycle_after_reset && m_out_tvalid !== 1'b0)
        fail("m_out_tvalid high in the first cycle after reset");
      if (cycle == first_ctrl_cycle_after_reset && {s_axi_bvalid, s_axi_rvalid} !== 2'b0)
        fail($sformatf("bvalid or rvalid high in the first ctrl_clk cycle after reset: %b",
                       {s_axi_bvalid, s_axi_rvalid}));

      // Check the handshake outputs are known
      if ($isunknown({s_sym_tready, s_coef_tready, m_out_tvalid, s_axi_awready, s_axi_wready,
                      s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
        fail("a handshake output or irq is unknown");

      // Hold a stalled beat
      beat = {m_out_tlast, m_out_tuser, m_out_tdata};
      if (held && held_epoch == reset_epoch && (m_out_tvalid !== 1'b1 || beat !== held_beat))
        fail("m_out_ beat changed or withdrawn before it was taken");
      held = m_out_tvalid === 1'b1 && !m_out_tready;
      held_beat = beat;
      held_epoch = reset_epoch;

      // Compare a taken beat
      if (m_out_tvalid === 1'b1 && m_out_tready) begin
        if (out_beats >= expected_symbols * 792) begin
          fail($sformatf("unexpected output beat: tuser %h tlast %b", m_out_tuser, m_out_tlast));
        end else begin
          expected = out_memory[out_beats][72:0];
          if (beat !== expected)
            fail($sformatf("output symbol %0d beat %0d: got tlast %b tuser %h tdata %h, expected tlast %b tuser %h tdata %h",
                           out_beats / 792, out_beats % 792, beat[72], beat[71:64], beat[63:0],
                           expected[72], expected[71:64], expected[63:0]));
        end
        out_beats++;
        last_out_cycle = cycle + 1;
        if (m_out_tlast === 1'b1) begin
          out_symbols++;
          symbols_since_reset++;
          status_requests++;
        end
      end
    end
  end

  // AXI4-Lite master
  bit axi_lock = 1'b0;

  task automatic ctrl_align();
    // At a core_clk falling edge with ctrl_clk low, the next rising edge is one of ctrl_clk's
    while (ctrl_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  task automatic ctrl_next();
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_access(
    input bit do_write,
    input logic [11:0] write_address,
    input logic [31:0] write_data,
    input logic [3:0] write_strobe,
    input int order,
    input int delay,
    input int bready_delay,
    input logic [1:0] write_response,
    input bit do_read,
    input logic [11:0] read_address,
    input int rready_delay,
    input logic [1:0] read_response,
    input logic [31:0] read_expected,
    input logic [31:0] read_mask,
    output logic [31:0] read_data
  );
    int epoch;
    int aw_wait;
    int w_wait;
    int b_wait;
    int r_wait;
    int steps;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit b_seen;
    bit r_seen;
    bit hs_aw;
    bit hs_w;
    bit hs_ar;
    bit hs_b;
    bit hs_r;
    longint write_cycle;
    longint read_cycle;
    logic [31:0] r_held;
    int both_step;
    int ar_step;
    int aw_taken_step;
    int ar_taken_step;

    while (axi_lock)
      @(negedge core_clk);
    axi_lock = 1'b1;
    epoch = reset_epoch;
    ctrl_align();
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    aw_wait = order == ORDER_W_FIRST ? delay : 0;
    w_wait = order == ORDER_AW_FIRST ? delay : 0;
    b_wait = bready_delay;
    r_wait = rready_delay;
    b_seen = 1'b0;
    r_seen = 1'b0;
    steps = 0;
    both_step = -1;
    ar_step = -1;
    aw_taken_step = -1;
    ar_taken_step = -1;
    read_data = '0;
    write_cycle = 0;
    read_cycle = 0;
    r_held = '0;

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      // Drive this ctrl_clk cycle, with junk on a channel once it is taken
      s_axi_awvalid = !aw_done && aw_wait == 0;
      s_axi_awaddr = aw_done ? 12'(next_random()) : write_address;
      s_axi_wvalid = !w_done && w_wait == 0;
      s_axi_wdata = w_done ? next_random() : write_data;
      s_axi_wstrb = w_done ? 4'(next_random()) : write_strobe;
      s_axi_arvalid = !ar_done;
      s_axi_araddr = ar_done ? 12'(next_random()) : read_address;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (!b_done && s_axi_bvalid === 1'b1) begin
        if (b_wait > 0)
          b_wait--;
        else
          s_axi_bready = 1'b1;
      end
      if (!r_done && s_axi_rvalid === 1'b1) begin
        if (r_wait > 0)
          r_wait--;
        else
          s_axi_rready = 1'b1;
      end

      // A request is taken one cycle after the slave first sees it
      if (both_step < 0 && s_axi_awvalid && s_axi_wvalid)
        both_step = steps;
      if (ar_step < 0 && s_axi_arvalid)
        ar_step = steps;
      if (!aw_done && both_step >= 0 && steps > both_step + 1)
        fail($sformatf("write %h not taken one cycle after address and data", write_address));
      if (!ar_done && ar_step >= 0 && steps > ar_step + 1)
        fail($sformatf("read %h not taken one cycle after its address", read_address));
      if (aw_taken_step >= 0 && steps == aw_taken_step + 1 && s_axi_bvalid !== 1'b1)
        fail("bvalid did not rise in the cycle after the write was taken");
      if (ar_taken_step >= 0 && steps == ar_taken_step + 1 && s_axi_rvalid !== 1'b1)
        fail("rvalid did not rise in the cycle after the read was taken");

      // Judge the handshakes at the coming edge
      hs_aw = s_axi_awvalid && s_axi_awready === 1'b1;
      hs_w = s_axi_wvalid && s_axi_wready === 1'b1;
      hs_ar = s_axi_arvalid && s_axi_arready === 1'b1;
      hs_b = s_axi_bready && s_axi_bvalid === 1'b1;
      hs_r = s_axi_rready && s_axi_rvalid === 1'b1;
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
        if (!(s_axi_awvalid && s_axi_wvalid))
          fail("awready or wready high while address and data are not both valid");
        else if (s_axi_awready !== s_axi_wready)
          fail("awready and wready not high together");
      end
      if (b_seen && s_axi_bvalid !== 1'b1 && !b_done)
        fail("bvalid fell before bready");
      if (r_seen && !r_done && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_held))
        fail("rvalid fell or rdata changed before rready");
      if (do_write && !(aw_done && w_done) && s_axi_bvalid === 1'b1)
        fail("bvalid high before the write was taken");
      if (do_read && !ar_done && s_axi_rvalid === 1'b1)
        fail("rvalid high before the read was taken");
      b_seen = s_axi_bvalid === 1'b1;
      r_seen = s_axi_rvalid === 1'b1;
      r_held = s_axi_rdata;
      if (hs_b) begin
        b_done = 1'b1;
        if (s_axi_bresp !== write_response)
          fail($sformatf("write %h: bresp %b, expected %b", write_address, s_axi_bresp, write_response));
      end
      if (hs_r) begin
        r_done = 1'b1;
        read_data = s_axi_rdata;
        if (s_axi_rresp !== read_response)
          fail($sformatf("read %h: rresp %b, expected %b", read_address, s_axi_rresp, read_response));
        if ((s_axi_rdata & read_mask) !== (read_expected & read_mask))
          fail($sformatf("read %h: %h, expected %h (mask %h)", read_address, s_axi_rdata,
                         read_expected, read_mask));
      end
      if (hs_aw) begin
        aw_done = 1'b1;
        w_done = 1'b1;
        write_cycle = cycle + 1;
        aw_taken_step = steps;
      end
      if (hs_ar) begin
        ar_done = 1'b1;
        read_cycle = cycle + 1;
        ar_taken_step = steps;
      end

      ctrl_next();
      if (epoch != reset_epoch)
        break;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      steps++;
      if (steps > 1000) begin
        fail($sformatf("AXI access to %h / %h timed out", write_address, read_address));
        break;
      end
    end

    if (epoch == reset_epoch) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
    end
    if (epoch == reset_epoch && do_write && do_read && write_cycle != read_cycle)
      fail("a write and a read offered together were taken in different cycles");
    axi_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_access(1'b0, '0, '0, '0, 0, 0, 0, 2'b00, 1'b1, address, 0, 2'b00, '0, '0, data);
  endtask

  // Passes of each output symbol
  initial begin
    logic [31:0] status;
    int epoch;
    int passes;
    forever begin
      wait (status_requests > status_checked);
      if (symbol_cut[status_checked]) begin
        status_checked++;
        continue;
      end
      epoch = reset_epoch;
      axi_read(REG_STATUS, status);
      passes = int'(passes_memory[status_checked]);
      if (epoch == reset_epoch) begin
        $display("[cycle %0d] symbol %0d done: passes %0d (expected %0d)", cycle, status_checked,
                 status[10:8], passes);
        if (status[10:8] != passes[2:0])
          fail($sformatf("symbol %0d: STATUS passes %0d, expected %0d", status_checked,
                         status[10:8], passes));
      end
      status_checked++;
    end
  end

  // Reset of the given length, starting on a ctrl_clk rising edge (phase 0) or between two (phase 1)
  task automatic apply_reset(input int cycles, input int phase);
    @(negedge core_clk);
    while ((ctrl_clk === 1'b0) != (phase == 0))
      @(negedge core_clk);
    $display("[cycle %0d] reset for %0d cycles, phase %0d", cycle, cycles, phase);
    reset_epoch++;
    in_reset = 1'b1;
    rst_n = 1'b0;
    sym_queue_head = sym_queue_tail;
    coef_queue_head = coef_queue_tail;
    sym_frame_open = 1'b0;
    coef_frame_open = 1'b0;
    s_sym_tvalid = 1'b0;
    s_coef_tvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    symbols_since_reset = 0;

    // A reset ends the symbol that the drain is streaming
    if (out_beats % 792 != 0) begin
      $display("[cycle %0d] reset cuts output symbol %0d after %0d beats", cycle, out_beats / 792,
               out_beats % 792);
      symbol_cut[out_beats / 792] = 1'b1;
      out_beats = out_beats + 792 - out_beats % 792;
      out_symbols++;
      status_requests++;
    end

    for (int i = 1; i <= cycles; i++) begin
      @(negedge core_clk);
      if (i == 2) begin
        // Offer a transfer on every port while the block is in reset
        s_sym_tvalid = 1'b1;
        s_coef_tvalid = 1'b1;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_arvalid = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      if (i >= 2 && {s_sym_tready, s_coef_tready, s_axi_awready, s_axi_wready, s_axi_arready,
                     m_out_tvalid, s_axi_bvalid, s_axi_rvalid} !== 8'b0)
        fail($sformatf("a port is ready or valid in reset cycle %0d: %b", i,
                       {s_sym_tready, s_coef_tready, s_axi_awready, s_axi_wready, s_axi_arready,
                        m_out_tvalid, s_axi_bvalid, s_axi_rvalid}));
    end
    rst_n = 1'b1;
    in_reset = 1'b0;
    first_cycle_after_reset = cycle + 1;
    first_ctrl_cycle_after_reset = ctrl_clk === 1'b0 ? cycle + 1 : cycle + 2;
    s_sym_tvalid = 1'b0;
    s_coef_tvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Outputs that must not move while idle
  function automatic logic [133:0] output_state();
    return {s_sym_tready, s_coef_tready, m_out_tdata, m_out_tuser, m_out_tlast, m_out_tvalid,
            s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata,
            s_axi_rresp, s_axi_rvalid, irq, scan_out};
  endfunction

  // Command sequencer
  initial begin
    logic [95:0] command;
    logic [95:0] second;
    logic [7:0] op;
    logic [23:0] field1;
    logic [31:0] field2;
    logic [31:0] field3;
    logic [31:0] data;
    logic [133:0] idle_state;
    longint mark;
    string path;
    int pc;
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $error("no test");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;
    path = {"tests/cases/", test_name, "/"};
    command_memory[0] = '1;
    $readmemh({path, "cmd.hex"}, command_memory);
    $readmemh({path, "sym.hex"}, sym_memory);
    $readmemh({path, "coef.hex"}, coef_memory);
    $readmemh({path, "out.hex"}, out_memory);
    $readmemh({path, "passes.hex"}, passes_memory);
    if (command_memory[0][95:88] !== OP_HEADER) begin
      $display("BENCH FAIL: no vectors for test %s in %s", test_name, path);
      $error("no vectors");
      $finish;
    end
    expected_symbols = int'(command_memory[0][87:64]);
    $display("test %s: %0d output symbols expected, core_clk period %0.4f ns", test_name,
             expected_symbols, period_ns);

    // Power-on reset
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    started = 1'b1;
    watchdog_limit = longint'(command_memory[0][63:32]);

    mark = 0;
    pc = 1;
    forever begin
      command = command_memory[pc];
      pc++;
      op = command[95:88];
      field1 = command[87:64];
      field2 = command[63:32];
      field3 = command[31:0];
      case (op)
        OP_END: begin
          // Let stray output show, then close the run
          repeat (500) @(negedge core_clk);
          wait (status_checked == status_requests);
          if (out_symbols != expected_symbols || out_beats != expected_symbols * 792)
            fail($sformatf("%0d output symbols (%0d beats), expected %0d", out_symbols, out_beats,
                           expected_symbols));
          axi_read(REG_TURNAROUND, data);
          $display("turnaround: largest %0d cycles, last %0d cycles", data[12:8], data[4:0]);
          if (int'(data[12:8]) > TURNAROUND_LIMIT)
            fail($sformatf("tap turnaround %0d cycles, above %0d", data[12:8], TURNAROUND_LIMIT));
          if (symbols_since_reset > 0 && data[12:8] == 0)
            fail("TURNAROUND holds no figure after completed symbols");
          $display("cycles %0d", cycle);
          finish_run();
        end
        OP_SYM: begin
          sym_queue_start[sym_queue_tail] = int'(field2);
          sym_queue_count[sym_queue_tail] = int'(field3);
          sym_queue_tail = (sym_queue_tail + 1) % 256;
        end
        OP_COEF: begin
          coef_queue_start[coef_queue_tail] = int'(field2);
          coef_queue_count[coef_queue_tail] = int'(field3);
          coef_queue_tail = (coef_queue_tail + 1) % 256;
        end
        OP_WAIT_SYM: begin
          @(negedge core_clk);
          while (sym_busy || sym_queue_head != sym_queue_tail)
            @(negedge core_clk);
        end
        OP_WAIT_COEF: begin
          @(negedge core_clk);
          while (coef_busy || coef_queue_head != coef_queue_tail)
            @(negedge core_clk);
        end
        OP_WAIT_OUT: begin
          while (out_symbols < int'(field2))
            @(negedge core_clk);
          wait (status_checked == status_requests);
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(field2)) @(negedge core_clk);
        end
        OP_WRITE: begin
          if (int'(field1[23:22]) == ORDER_WITH_READ) begin
            second = command_memory[pc];
            pc++;
            axi_access(1'b1, field1[11:0], field2, field3[3:0], 0, 0, 0, field1[13:12],
                       1'b1, second[75:64], 0, second[77:76], second[63:32], second[31:0], data);
          end else begin
            axi_access(1'b1, field1[11:0], field2, field3[3:0], int'(field1[23:22]),
                       int'(field1[21:18]), int'(field1[17:14]), field1[13:12],
                       1'b0, '0, 0, 2'b00, '0, '0, data);
          end
        end
        OP_READ: begin
          axi_access(1'b0, '0, '0, '0, 0, 0, 0, 2'b00, 1'b1, field1[11:0], int'(field1[21:18]),
                     field1[13:12], field2, field3, data);
        end
        OP_RESET: begin
          apply_reset(int'(field2), int'(field3));
        end
        OP_WAIT_OUT_BEATS: begin
          while (out_beats < int'(field2))
            @(negedge core_clk);
        end
        OP_WAIT_SYM_BEATS: begin
          while (sym_sent < int'(field2))
            @(negedge core_clk);
        end
        OP_WAIT_COEF_BEATS: begin
          while (coef_sent < int'(field2))
            @(negedge core_clk);
        end
        OP_KNOBS: begin
          sym_gap_percent = int'(field2[23:16]);
          coef_gap_percent = int'(field2[15:8]);
          out_stall_percent = int'(field2[7:0]);
          gap_cycles = field3 == 0 ? 1 : int'(field3);
        end
        OP_CHECK_IRQ: begin
          // irq follows ERRORS and IRQ_ENABLE within two ctrl_clk cycles
          repeat (4) @(negedge core_clk);
          if (irq !== field2[0])
            fail($sformatf("irq %b, expected %b", irq, field2[0]));
        end
        OP_IDLE: begin
          $display("[cycle %0d] idle for %0d cycles", cycle, field2);
          @(negedge core_clk);
          idle_state = output_state();
          repeat (int'(field2)) begin
            @(negedge core_clk);
            if (output_state() !== idle_state) begin
              fail("an output moved while idle");
              idle_state = output_state();
            end
          end
        end
        OP_MARK: begin
          mark = cycle;
        end
        OP_WAIT_MARK: begin
          while (cycle < mark + longint'(field2))
            @(negedge core_clk);
        end
        OP_TPUT_START: begin
          throughput_armed = 1'b1;
        end
        OP_TPUT_END: begin
          longint symbol_cycles;
          symbol_cycles = (last_out_cycle - throughput_start) / longint'(field2);
          $display("FIGURE symbol_cycles %0d", symbol_cycles);
          if (symbol_cycles > longint'(field3))
            fail($sformatf("%0d cycles a symbol, above %0d", symbol_cycles, field3));
          // The specification's estimate, which holds only while both output buffers serve the lane
          if (field1 != 0 && symbol_cycles > longint'(field1))
            fail($sformatf("%0d cycles a symbol, above the estimate's bound of %0d", symbol_cycles, field1));
        end
        OP_NOTE: begin
          // Eleven ASCII characters of the step's name
          $display("[cycle %0d] step: %s", cycle, {field1, field2, field3});
        end
        OP_CHECK_TURNAROUND: begin
          // Read mid-symbol, so that the last field holds one pass's figure
          axi_read(REG_TURNAROUND, data);
          $display("[cycle %0d] turnaround: last %0d cycles, largest %0d cycles", cycle, data[4:0],
                   data[12:8]);
          if (data[4:0] == 0 || int'(data[4:0]) > TURNAROUND_LIMIT || int'(data[12:8]) > TURNAROUND_LIMIT)
            fail($sformatf("tap turnaround: last %0d cycles, largest %0d, expected 1 to %0d",
                           data[4:0], data[12:8], TURNAROUND_LIMIT));
        end
        OP_WINDOW: begin
          // Bounds of the span that power analysis reads
          if (field2 == 0)
            $display("FIGURE window_start_ns %0d", longint'($realtime));
          else
            $display("FIGURE window_end_ns %0d", longint'($realtime));
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
