// Slot change at the symbol rate
`timescale 1ns / 100fs

module pnc_probe_slot_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int SYMBOL_PERIOD = 9478;
  localparam int SUBCARRIERS = 1584;
  localparam int OUT_BEATS = 792;
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int MAX_SLOTS = 4;
  localparam int MAX_SYMBOLS = MAX_SLOTS * SYMBOLS_PER_SLOT;
  localparam int FIRST_SLOT_NUMBER = 3;
  localparam int PTRS_SPACING = 24;
  localparam int PTRS_AMP = 2896;
  localparam int COEF_ONE = 4096;
  localparam int LEVEL_LSB = 256;

  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_ERRORS = 12'h014;
  localparam logic [11:0] REG_SYM_DROP_COUNT = 12'h02C;
  localparam logic [11:0] REG_COEF_STALE_COUNT = 12'h030;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h020;

  // Clocks
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      // The divided clock rises with every other core_clk rising edge
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(PERIOD_NS / 2.0);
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

  // Run settings
  int slots = 3;
  int early_stop = 1;
  int coef_delay = 0;
  // Margin past the last symbol's nominal first beat before the watchdog fires
  int watchdog_margin = 60000;
  int symbols;
  longint t0 = 0;
  bit traffic_started = 1'b0;

  // Edge numbers of the events, per symbol in arrival order
  // An event seen at a falling edge happens at the next rising edge, which
  // is edge cycle + 1. Every figure below is a difference of such edges.
  longint sym_offered [MAX_SYMBOLS];
  longint sym_first_taken [MAX_SYMBOLS];
  longint sym_last_taken [MAX_SYMBOLS];
  longint sym_started [MAX_SYMBOLS];
  longint sym_ended [MAX_SYMBOLS];
  longint out_first [MAX_SYMBOLS];
  longint out_last [MAX_SYMBOLS];
  int sym_wait [MAX_SYMBOLS];
  int sym_passes [MAX_SYMBOLS];
  longint set_offered [MAX_SLOTS];
  longint set_first_taken [MAX_SLOTS];
  longint set_last_taken [MAX_SLOTS];
  longint store_released [MAX_SLOTS];
  int symbols_sent = 0;
  int symbols_started = 0;
  int symbols_ended = 0;
  int sets_released = 0;
  int sets_sent = 0;
  int out_beats = 0;
  int decision_errors = 0;
  int failures = 0;

  task automatic probe_fail(input string message);
    $display("PROBE FAIL [cycle %0d] %s", cycle, message);
    failures++;
  endtask

  // Test signal
  // Data subcarriers take one of the 16 odd levels per axis, so with unit
  // coefficients each sits in the middle of its slicer interval. PTRS
  // subcarriers are QPSK at the register's reset amplitude.
  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    return h;
  endfunction

  function automatic bit is_ptrs(input int k);
    return (k % PTRS_SPACING) == 0;
  endfunction

  function automatic int level_index(input int g, input int k, input int axis);
    return int'(mix(g * 2 + axis, k) % 16) - 8;
  endfunction

  function automatic logic [15:0] axis_value(input int g, input int k, input int axis);
    if (is_ptrs(k))
      return level_index(g, k, axis) >= 0 ? 16'(PTRS_AMP) : 16'(-PTRS_AMP);
    return 16'((2 * level_index(g, k, axis) + 1) * LEVEL_LSB);
  endfunction

  function automatic logic [7:0] expected_decision(input int g, input int k);
    logic [3:0] nibble_i;
    logic [3:0] nibble_q;
    if (is_ptrs(k)) begin
      nibble_i = level_index(g, k, 0) >= 0 ? 4'd8 : 4'd7;
      nibble_q = level_index(g, k, 1) >= 0 ? 4'd8 : 4'd7;
    end else begin
      nibble_i = 4'(level_index(g, k, 0) + 8);
      nibble_q = 4'(level_index(g, k, 1) + 8);
    end
    return {nibble_q, nibble_i};
  endfunction

  function automatic int slot_of(input int g);
    return g / SYMBOLS_PER_SLOT;
  endfunction

  function automatic int number_of(input int g);
    return g % SYMBOLS_PER_SLOT;
  endfunction

  function automatic logic [3:0] slot_number(input int slot);
    return 4'(FIRST_SLOT_NUMBER + slot);
  endfunction

  // AXI4-Lite master
  task automatic ctrl_align();
    // At a core_clk falling edge with ctrl_clk low, the next rising edge is one of ctrl_clk's
    while (ctrl_clk !== 1'b0)
      @(negedge core_clk);
  endtask

  task automatic ctrl_next();
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    ctrl_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (s_axi_awready !== 1'b1)
      ctrl_next();
    ctrl_next();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1)
      ctrl_next();
    if (s_axi_bresp !== 2'b00)
      probe_fail($sformatf("write %h answered %b", address, s_axi_bresp));
    ctrl_next();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    ctrl_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1)
      ctrl_next();
    ctrl_next();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1)
      ctrl_next();
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      probe_fail($sformatf("read %h answered %b", address, s_axi_rresp));
    ctrl_next();
    s_axi_rready = 1'b0;
  endtask

  // Symbol source
  // A symbol's first beat is offered on its nominal edge, one symbol period
  // after the last, and its beats follow back to back. A symbol whose edge
  // comes while the previous frame is still being taken is offered late,
  // and the lateness is reported as the symbol rate lost.
  longint sym_late_total = 0;
  longint sym_late_max = 0;

  initial begin
    wait (traffic_started);
    for (int g = 0; g < symbols; g++) begin
      longint nominal;
      nominal = t0 + longint'(g) * SYMBOL_PERIOD;
      while (cycle + 1 < nominal)
        @(negedge core_clk);
      sym_offered[g] = cycle + 1;
      sym_late_total += sym_offered[g] - nominal;
      if (sym_offered[g] - nominal > sym_late_max)
        sym_late_max = sym_offered[g] - nominal;
      sym_wait[g] = 0;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        s_sym_tdata = {axis_value(g, k, 1), axis_value(g, k, 0)};
        s_sym_tuser = {13'd0, is_ptrs(k)};
        if (k == 0)
          s_sym_tuser[13:1] = {slot_number(slot_of(g)), 4'(number_of(g)), 4'd0, number_of(g) == 0};
        s_sym_tlast = (k == SUBCARRIERS - 1);
        s_sym_tvalid = 1'b1;
        while (s_sym_tready !== 1'b1) begin
          sym_wait[g]++;
          @(negedge core_clk);
        end
        if (k == 0)
          sym_first_taken[g] = cycle + 1;
        if (k == SUBCARRIERS - 1)
          sym_last_taken[g] = cycle + 1;
        @(negedge core_clk);
      end
      s_sym_tvalid = 1'b0;
      s_sym_tlast = 1'b0;
      symbols_sent++;
    end
  end

  // Coefficient source
  // A slot's set is offered coef_delay cycles after the slot's first symbol
  // was offered and stays offered, beats back to back, until taken.
  initial begin
    wait (traffic_started);
    for (int s = 0; s < slots; s++) begin
      int g;
      g = s * SYMBOLS_PER_SLOT;
      while (sym_offered[g] == 0)
        @(negedge core_clk);
      while (cycle + 1 < sym_offered[g] + longint'(coef_delay))
        @(negedge core_clk);
      set_offered[s] = cycle + 1;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        s_coef_tdata = {16'd0, 16'(COEF_ONE)};
        s_coef_tuser = k == 0 ? slot_number(s) : 4'd0;
        s_coef_tlast = (k == SUBCARRIERS - 1);
        s_coef_tvalid = 1'b1;
        while (s_coef_tready !== 1'b1)
          @(negedge core_clk);
        if (k == 0)
          set_first_taken[s] = cycle + 1;
        if (k == SUBCARRIERS - 1)
          set_last_taken[s] = cycle + 1;
        @(negedge core_clk);
      end
      s_coef_tvalid = 1'b0;
      s_coef_tlast = 1'b0;
      sets_sent++;
    end
  end

  // Output monitor
  int out_symbol = 0;

  initial begin
    wait (traffic_started);
    forever begin
      @(negedge core_clk);
      if (m_out_tvalid === 1'b1 && m_out_tready) begin
        int beat;
        beat = out_beats % OUT_BEATS;
        if (out_symbol >= symbols) begin
          probe_fail($sformatf("unexpected output beat, tuser %h", m_out_tuser));
        end else begin
          if (beat == 0)
            out_first[out_symbol] = cycle + 1;
          if (m_out_tuser !== {slot_number(slot_of(out_symbol)), 4'(number_of(out_symbol))})
            probe_fail($sformatf("output symbol %0d beat %0d: tuser %h", out_symbol, beat, m_out_tuser));
          if (m_out_tlast !== (beat == OUT_BEATS - 1))
            probe_fail($sformatf("output symbol %0d beat %0d: tlast %b", out_symbol, beat, m_out_tlast));
          if (m_out_tdata[31:24] !== expected_decision(out_symbol, 2 * beat))
            decision_errors++;
          if (m_out_tdata[63:56] !== expected_decision(out_symbol, 2 * beat + 1))
            decision_errors++;
          if (beat == OUT_BEATS - 1) begin
            out_last[out_symbol] = cycle + 1;
            out_symbol++;
          end
        end
        out_beats++;
      end
    end
  end

  // Lane and store events, read from the sequencer
  // These are not port events. They show where the wait of a slot's first
  // symbol goes: the store release, the set load and the lane start.
  initial begin
    wait (traffic_started);
    forever begin
      @(negedge core_clk);
      if (dut.u_seq.start_symbol && symbols_started < MAX_SYMBOLS) begin
        sym_started[symbols_started] = cycle + 1;
        symbols_started++;
      end
      if (dut.u_seq.release_store && sets_released < MAX_SLOTS) begin
        store_released[sets_released] = cycle + 1;
        sets_released++;
      end
      if (dut.u_seq.symbol_done && symbols_ended < MAX_SYMBOLS) begin
        // symbol_done and last_passes are registered, so they belong to the edge just past
        sym_ended[symbols_ended] = cycle;
        sym_passes[symbols_ended] = int'(dut.u_seq.last_passes);
        symbols_ended++;
      end
    end
  end

  // Watchdog
  longint watchdog_limit = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (watchdog_limit != 0 && cycle > watchdog_limit) begin
        $display("PROBE FAIL watchdog: %0d of %0d symbols sent, %0d sets sent, %0d started, %0d output",
                 symbols_sent, symbols, sets_sent, symbols_started, out_symbol);
        $fatal(1, "watchdog");
      end
    end
  end

  // Figures
  function automatic string symbol_name(input int g);
    return $sformatf("slot%0d_sym%02d", slot_of(g), number_of(g));
  endfunction

  task automatic report();
    longint first_offer_max = 0;
    longint first_tlast_max = 0;
    longint first_start_max = 0;
    int first_wait_max = 0;
    longint other_offer_min = 0;
    longint other_offer_max = 0;
    longint other_tlast_min = 0;
    longint other_tlast_max = 0;
    longint other_start_max = 0;
    int other_wait_max = 0;
    int wait_total = 0;
    bit other_seen = 1'b0;

    $display("PROBE early_stop %0d", early_stop);
    $display("PROBE coef_delay %0d", coef_delay);
    $display("PROBE slots %0d", slots);
    for (int g = 0; g < symbols; g++) begin
      longint offer_to_out;
      longint tlast_to_out;
      longint tlast_to_start;
      offer_to_out = out_first[g] - sym_offered[g];
      tlast_to_out = out_first[g] - sym_last_taken[g];
      tlast_to_start = sym_started[g] - sym_last_taken[g];
      $display("PROBE %s_offered %0d", symbol_name(g), sym_offered[g] - t0);
      $display("PROBE %s_offer_to_out %0d", symbol_name(g), offer_to_out);
      $display("PROBE %s_tlast_to_out %0d", symbol_name(g), tlast_to_out);
      $display("PROBE %s_fft_wait %0d", symbol_name(g), sym_wait[g]);
      $display("PROBE %s_tlast_to_start %0d", symbol_name(g), tlast_to_start);
      $display("PROBE %s_run %0d", symbol_name(g), sym_ended[g] - sym_started[g]);
      $display("PROBE %s_lane_start %0d", symbol_name(g), sym_started[g] - t0);
      $display("PROBE %s_lane_end %0d", symbol_name(g), sym_ended[g] - t0);
      $display("PROBE %s_passes %0d", symbol_name(g), sym_passes[g]);
      wait_total += sym_wait[g];

      // The first slot starts on an empty store, so only later slots show a slot change
      if (number_of(g) == 0 && slot_of(g) > 0) begin
        if (offer_to_out > first_offer_max)
          first_offer_max = offer_to_out;
        if (tlast_to_out > first_tlast_max)
          first_tlast_max = tlast_to_out;
        if (tlast_to_start > first_start_max)
          first_start_max = tlast_to_start;
        if (sym_wait[g] > first_wait_max)
          first_wait_max = sym_wait[g];
      end else if (number_of(g) != 0) begin
        if (!other_seen || offer_to_out < other_offer_min)
          other_offer_min = offer_to_out;
        if (offer_to_out > other_offer_max)
          other_offer_max = offer_to_out;
        if (!other_seen || tlast_to_out < other_tlast_min)
          other_tlast_min = tlast_to_out;
        if (tlast_to_out > other_tlast_max)
          other_tlast_max = tlast_to_out;
        if (tlast_to_start > other_start_max)
          other_start_max = tlast_to_start;
        if (sym_wait[g] > other_wait_max)
          other_wait_max = sym_wait[g];
        other_seen = 1'b1;
      end
    end
    for (int s = 0; s < slots; s++) begin
      $display("PROBE set%0d_offered %0d", s, set_offered[s] - t0);
      $display("PROBE set%0d_first_taken %0d", s, set_first_taken[s] - t0);
      $display("PROBE set%0d_last_taken %0d", s, set_last_taken[s] - t0);
      $display("PROBE set%0d_offer_to_first_taken %0d", s, set_first_taken[s] - set_offered[s]);
      $display("PROBE set%0d_first_to_last_taken %0d", s, set_last_taken[s] - set_first_taken[s]);
    end
    for (int r = 0; r < sets_released; r++)
      $display("PROBE store_release%0d %0d", r, store_released[r] - t0);
    $display("PROBE fft_wait_total %0d", wait_total);
    $display("PROBE slot_change_first_offer_to_out_max %0d", first_offer_max);
    $display("PROBE slot_change_first_tlast_to_out_max %0d", first_tlast_max);
    $display("PROBE slot_change_first_tlast_to_start_max %0d", first_start_max);
    $display("PROBE slot_change_first_fft_wait_max %0d", first_wait_max);
    $display("PROBE other_offer_to_out_min %0d", other_offer_min);
    $display("PROBE other_offer_to_out_max %0d", other_offer_max);
    $display("PROBE other_tlast_to_out_min %0d", other_tlast_min);
    $display("PROBE other_tlast_to_out_max %0d", other_tlast_max);
    $display("PROBE other_tlast_to_start_max %0d", other_start_max);
    $display("PROBE other_fft_wait_max %0d", other_wait_max);
    $display("PROBE symbol_late_total %0d", sym_late_total);
    $display("PROBE symbol_late_max %0d", sym_late_max);
    $display("PROBE last_out_beat %0d", out_last[symbols - 1] - t0);
    $display("PROBE decision_errors %0d", decision_errors);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("early_stop=%d", early_stop));
    void'($value$plusargs("coef_delay=%d", coef_delay));
    void'($value$plusargs("watchdog_margin=%d", watchdog_margin));
    if (slots < 2 || slots > MAX_SLOTS) begin
      $display("PROBE FAIL slots must be 2 to %0d", MAX_SLOTS);
      $fatal(1, "bad plusarg");
    end
    symbols = slots * SYMBOLS_PER_SLOT;
    for (int g = 0; g < MAX_SYMBOLS; g++)
      sym_offered[g] = 0;

    // Reset for 16 cycles, twice the minimum
    repeat (16) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    // Set PASS_LIMIT 5, STEP_SHIFT 19 and the early stop of the run
    $display("[cycle %0d] writing CONFIG: PASS_LIMIT 5, EARLY_STOP %0d", cycle, early_stop);
    axi_write(REG_CONFIG, 32'h0000_1305 | (early_stop != 0 ? 32'h10 : 32'h0));
    axi_read(REG_CONFIG, data);
    if (data[4:0] !== {early_stop != 0, 4'd5})
      probe_fail($sformatf("CONFIG reads %h", data));
    repeat (8) @(negedge core_clk);

    t0 = cycle + 1;
    watchdog_limit = t0 + longint'(symbols) * SYMBOL_PERIOD + coef_delay + watchdog_margin;
    traffic_started = 1'b1;
    $display("[cycle %0d] traffic starts: %0d slots of %0d symbols, sets offered %0d cycles after each slot's start",
             cycle, slots, SYMBOLS_PER_SLOT, coef_delay);

    // Wait for every output symbol, reporting progress by slot
    for (int s = 0; s < slots; s++) begin
      wait (out_symbol >= (s + 1) * SYMBOLS_PER_SLOT);
      $display("[cycle %0d] slot %0d out", cycle, s);
    end
    repeat (2000) @(negedge core_clk);

    // Confirm that no symbol was dropped and no set went stale
    axi_read(REG_SYM_DROP_COUNT, data);
    $display("PROBE sym_drop_count %0d", data[15:0]);
    if (data[15:0] != 0)
      probe_fail("symbols dropped");
    axi_read(REG_COEF_STALE_COUNT, data);
    $display("PROBE coef_stale_count %0d", data[15:0]);
    if (data[15:0] != 0)
      probe_fail("sets stale");
    axi_read(REG_SYMBOL_COUNT, data);
    $display("PROBE symbol_count %0d", data[15:0]);
    if (int'(data[15:0]) != symbols)
      probe_fail("SYMBOL_COUNT differs from the symbols sent");
    axi_read(REG_ERRORS, data);
    $display("PROBE errors 0x%03h", data[8:0]);
    if (symbols_started != symbols || symbols_ended != symbols)
      probe_fail($sformatf("%0d started and %0d ended of %0d", symbols_started, symbols_ended, symbols));
    if (out_beats != symbols * OUT_BEATS)
      probe_fail($sformatf("%0d output beats", out_beats));
    if (decision_errors != 0)
      probe_fail($sformatf("%0d decisions differ from the symbols sent", decision_errors));

    report();
    if (failures != 0) begin
      $display("PROBE FAIL %0d failures", failures);
      $fatal(1, "probe failed");
    end
    $display("PROBE PASS");
    $finish;
  end

endmodule
