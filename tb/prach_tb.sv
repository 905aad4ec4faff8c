module prach_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 16384;
  localparam int REPORT_BEATS = 65;
  localparam int STALL_LIMIT = 100000;
  localparam int TAIL_CYCLES = 1000;
  localparam int PRINT_LIMIT = 20;
  localparam int ERROR_LIMIT = 200;
  localparam int PROMPT_CYCLES = 8;

  // stimulus opcodes
  localparam logic [3:0] KIND_BEAT = 4'h0;
  localparam logic [3:0] KIND_GAP = 4'h1;
  localparam logic [3:0] KIND_RESET = 4'h2;
  localparam logic [3:0] KIND_WAIT = 4'h3;
  localparam logic [3:0] KIND_READY = 4'h4;
  localparam logic [3:0] KIND_SOURCE = 4'h5;
  localparam logic [3:0] KIND_CONFIG = 4'h6;
  localparam logic [3:0] KIND_HOLD = 4'h7;
  localparam logic [3:0] KIND_REPEAT = 4'h8;
  localparam logic [3:0] KIND_REPLAY = 4'h9;
  localparam logic [3:0] KIND_IDLE = 4'hA;
  localparam logic [3:0] KIND_END = 4'hF;

  localparam logic [1:0] RESET_QUIET = 2'd0;
  localparam logic [1:0] RESET_HOLD = 2'd1;
  localparam logic [1:0] RESET_EARLY = 2'd2;
  localparam logic [1:0] RESET_STREAM = 2'd3;

  localparam logic [1:0] ANCHOR_NONE = 2'd0;
  localparam logic [1:0] ANCHOR_INPUT = 2'd1;
  localparam logic [1:0] ANCHOR_REPORT = 2'd2;

  // expected record kinds
  localparam logic [3:0] EXPECT_WORD = 4'h0;
  localparam logic [3:0] EXPECT_RESET = 4'h1;
  localparam logic [3:0] EXPECT_REPEAT = 4'h2;
  localparam logic [3:0] EXPECT_END = 4'hF;

  localparam logic [31:0] NO_STOP = 32'hFFFF_FFFF;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;

  prach dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // case files
  logic [135:0] stimulus [STIMULUS_DEPTH];
  logic [71:0] expected [EXPECT_DEPTH];
  string test_name = "";
  int unsigned random_state = 32'h1;
  longint budget = 0;

  // shared between monitor and driver
  longint cycle = 0;
  int errors = 0;
  int rx = 0;
  bit s_accepted = 1'b0;
  bit present_mark = 1'b0;
  bit present_anchor = 1'b0;
  bit present_prompt = 1'b0;
  bit present_hold = 1'b0;
  bit hold_next = 1'b0;
  longint hold_window = 0;
  bit loaded = 1'b0;
  bit driver_idle = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("error: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish(string verdict);
    $display("%s", verdict);
    $finish;
  endfunction

  // clock
  real period_ns = 0.8138;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // monitor

  bit reset_low = 1'b0;
  bit judging = 1'b0;
  bit first_beat_due = 1'b0;
  longint edge_n = -100;
  longint edge_m = -100;
  int report_beat = 0;
  bit pending = 1'b0;
  logic [63:0] pending_data = '0;
  logic pending_last = 1'b0;
  longint stall = 0;
  longint last_mark = -1;
  longint worst_interval = 0;
  int intervals = 0;
  longint anchor_cycle = -1;
  longint hold_header = -1;
  longint hold_until = -1;
  int prompt_wait = 0;

  // expected words: rx counts the words and reset markers passed, with repeat
  // blocks unrolled, and expect_at is the position in expected.hex
  int expect_at = 0;
  int expect_first = 0;
  int expect_end = -1;
  int expect_left = 0;
  int expect_pass = 0;
  int reports_passed = 0;

  // a repeat record expects the next lines again on every pass, each header one sweep number higher
  function automatic logic [71:0] expect_entry();
    logic [71:0] entry;
    if (expected[expect_at][71:68] == EXPECT_REPEAT) begin
      expect_first = expect_at + 1;
      expect_end = expect_first + int'(expected[expect_at][31:0]);
      expect_left = int'(expected[expect_at][63:32]) - 1;
      expect_pass = 0;
      expect_at = expect_first;
    end
    entry = expected[expect_at];
    if (entry[71:68] == EXPECT_WORD && entry[63]) entry[47:32] = entry[47:32] + 16'(expect_pass);
    return entry;
  endfunction

  function automatic void expect_step();
    logic [71:0] entry;
    entry = expect_entry();
    if (entry[71:68] == EXPECT_WORD && entry[64]) reports_passed++;
    rx++;
    expect_at++;
    if (expect_at == expect_end && expect_left > 0) begin
      expect_left--;
      expect_pass++;
      expect_at = expect_first;
    end else if (expect_at == expect_end) begin
      expect_pass = 0;
    end
  endfunction

  function automatic logic [3:0] expect_kind();
    logic [71:0] entry;
    entry = expect_entry();
    return entry[71:68];
  endfunction

  function automatic void jump_past_reset();
    while (expect_kind() == EXPECT_WORD) expect_step();
    if (expect_kind() == EXPECT_RESET) begin
      expect_step();
    end else begin
      fail("reset with no reset marker left in the expected words");
    end
  endfunction

  function automatic void check_report_beat();
    logic [71:0] entry;
    int beat;
    report_beat++;
    beat = report_beat;
    if (beat == 1 && !m_axis_tdata[63]) fail($sformatf("report beat 1 is not a header: %016h", m_axis_tdata));
    if (beat > 1 && m_axis_tdata[63]) fail($sformatf("header word at report beat %0d: %016h", beat, m_axis_tdata));
    if (m_axis_tlast != (beat == REPORT_BEATS)) fail($sformatf("m_axis_tlast %0b on report beat %0d", m_axis_tlast, beat));
    if (m_axis_tlast || beat == REPORT_BEATS) report_beat = 0;

    entry = expect_entry();
    if (entry[71:68] != EXPECT_WORD) begin
      fail($sformatf("extra report beat %016h last %0b", m_axis_tdata, m_axis_tlast));
      return;
    end
    if (entry[64:0] != {m_axis_tlast, m_axis_tdata}) begin
      fail($sformatf("case report %0d beat %0d: expected %016h last %0b, got %016h last %0b",
                     reports_passed, beat, entry[63:0], entry[64], m_axis_tdata, m_axis_tlast));
    end
    expect_step();
  endfunction

  initial begin : monitor
    bit quiet;
    bit s_transfer;
    bit m_transfer;
    wait (loaded);
    forever begin
      @(posedge core_clk);
      cycle++;

      if (!core_rst_n) begin
        if (!reset_low) begin
          reset_low = 1'b1;
          edge_n = cycle;
          anchor_cycle = -1;
          hold_until = -1;
        end
      end else if (reset_low) begin
        reset_low = 1'b0;
        edge_m = cycle;
        first_beat_due = 1'b1;
        report_beat = 0;
        jump_past_reset();
      end
      if (edge_n > 0 && cycle == edge_n + 2) judging = 1'b1;
      quiet = edge_n > 0 && cycle >= edge_n + 2 && (reset_low || cycle <= edge_m + 2);

      s_transfer = s_axis_tvalid && s_axis_tready;
      m_transfer = judging && m_axis_tvalid && m_axis_tready;

      // ports held while the logic behind them is in reset
      if (quiet && s_axis_tready) fail($sformatf("s_axis_tready high at edge n+%0d of the reset sampled at edge %0d", cycle - edge_n, edge_n));
      if (quiet && m_axis_tvalid) fail($sformatf("m_axis_tvalid high at edge n+%0d of the reset sampled at edge %0d", cycle - edge_n, edge_n));

      // first beat after reset
      if (first_beat_due && s_transfer && cycle > edge_n + 1) begin
        if (cycle != edge_m + 3) fail($sformatf("first beat after reset accepted at edge m+%0d, expected m+3", cycle - edge_m));
        first_beat_due = 1'b0;
      end else if (first_beat_due && cycle == edge_m + 3) begin
        fail("first beat after reset not accepted at edge m+3");
        first_beat_due = 1'b0;
      end

      // report stream held while it waits
      if (judging && !quiet && pending) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid dropped while a beat waited for m_axis_tready");
        else if (m_axis_tdata != pending_data || m_axis_tlast != pending_last) fail($sformatf("report beat changed while it waited: %016h to %016h", pending_data, m_axis_tdata));
      end
      pending = judging && !quiet && m_axis_tvalid && !m_axis_tready;
      pending_data = m_axis_tdata;
      pending_last = m_axis_tlast;

      // zone table held off behind the searches before it
      if (cycle <= hold_until && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d cycles after a zone table header, before the search ahead of it can have ended", cycle - hold_header));
      end
      if (s_transfer && present_anchor) anchor_cycle = cycle;
      if (s_transfer && present_hold) begin
        hold_next = 1'b0;
        hold_header = cycle;
        hold_until = anchor_cycle + hold_window;
        if (anchor_cycle < 0 || hold_until <= cycle) fail("zone table header taken with nothing left of its hold-off window");
      end

      // settings packets taken at once, with a few cycles allowed for the skid buffer
      if (s_axis_tvalid && present_prompt && !s_transfer && !reset_low && !quiet) begin
        prompt_wait++;
        if (prompt_wait == PROMPT_CYCLES) fail($sformatf("a settings beat waited %0d cycles for s_axis_tready", PROMPT_CYCLES));
      end else begin
        prompt_wait = 0;
      end

      if (s_transfer) begin
        s_accepted = 1'b1;
        if (present_mark) begin
          if (last_mark >= 0) begin
            intervals++;
            if (cycle - last_mark > worst_interval) worst_interval = cycle - last_mark;
          end
          last_mark = cycle;
        end
      end
      if (m_transfer) check_report_beat();

      // watchdogs
      stall = (s_transfer || m_transfer || driver_idle) ? 0 : stall + 1;
      if (stall > longint'(STALL_LIMIT)) begin
        fail($sformatf("no transfer for %0d cycles, %0d report words received", STALL_LIMIT, rx));
        finish("BENCH FAIL: watchdog, the block stopped");
      end
      if (cycle > budget) begin
        fail($sformatf("cycle budget %0d used up, %0d report words received", budget, rx));
        finish("BENCH FAIL: watchdog, cycle budget");
      end
      if (errors >= ERROR_LIMIT) finish("BENCH FAIL: too many errors");
    end
  end

  // driver

  int pc = 1;
  bit entered = 1'b0;
  bit presenting = 1'b0;
  int gap_left = 0;
  int source_chance = 0;
  int source_longest = 0;
  bit ready_enabled = 1'b0;
  int ready_high = 0;
  int ready_low = 0;
  int ready_stop = NO_STOP;
  int ready_left = 0;
  bit ready_state = 1'b1;
  bit in_reset = 1'b0;
  int reset_cycles = 0;
  logic [1:0] reset_mode = RESET_QUIET;
  int reset_step = 0;
  bit reset_armed = 1'b0;
  bit reset_counting = 1'b0;
  logic [1:0] reset_anchor = ANCHOR_NONE;
  int reset_offset = 0;
  int reset_wait = 0;
  int reset_word = 0;
  bit ending = 1'b0;
  int tail = 0;
  int repeat_first = 0;
  int repeat_end = -1;
  int repeat_left = 0;
  int replay_end = -1;
  int replay_return = 0;

  // an idle marker tells the gate bench that the block holds no work once rx
  // reaches idle_words and idle_delay cycles have passed since the last beat,
  // until the next beat or reset
  int idle_marks = 0;
  int idle_words = 0;
  int idle_delay = 0;

  function automatic logic [3:0] kind_at(int position);
    return stimulus[position][135:132];
  endfunction

  // next record, back to the start of a repeat block or out of a replayed range
  function automatic void next_record();
    pc++;
    if (pc == replay_end) begin
      replay_end = -1;
      pc = replay_return;
    end
    if (pc == repeat_end && repeat_left > 0) begin
      repeat_left--;
      pc = repeat_first;
    end
  endfunction

  function automatic void present();
    s_axis_tdata = stimulus[pc][127:0];
    s_axis_tlast = stimulus[pc][128];
    present_mark = stimulus[pc][129];
    present_anchor = stimulus[pc][130];
    present_prompt = stimulus[pc][131];
    present_hold = hold_next;
    s_axis_tvalid = 1'b1;
    presenting = 1'b1;
  endfunction

  function automatic void withdraw();
    s_axis_tvalid = 1'b0;
    present_mark = 1'b0;
    present_anchor = 1'b0;
    present_prompt = 1'b0;
    present_hold = 1'b0;
  endfunction

  // settings, repeat, replay and idle records take no time
  function automatic void take_settings();
    logic [127:0] payload;
    while (kind_at(pc) == KIND_READY || kind_at(pc) == KIND_SOURCE || kind_at(pc) == KIND_HOLD
           || kind_at(pc) == KIND_REPEAT || kind_at(pc) == KIND_REPLAY || kind_at(pc) == KIND_IDLE) begin
      payload = stimulus[pc][127:0];
      if (kind_at(pc) == KIND_IDLE) begin
        idle_words = int'(payload[31:0]);
        idle_delay = int'(payload[63:32]);
        idle_marks++;
      end else if (kind_at(pc) == KIND_REPEAT) begin
        repeat_first = pc + 1;
        repeat_end = repeat_first + int'(payload[31:0]);
        repeat_left = int'(payload[63:32]) - 1;
      end else if (kind_at(pc) == KIND_REPLAY) begin
        replay_return = pc + 1;
        replay_end = int'(payload[31:0]) + int'(payload[63:32]);
        pc = int'(payload[31:0]) - 1;
      end else if (kind_at(pc) == KIND_HOLD) begin
        hold_window = longint'(payload[31:0]);
        hold_next = 1'b1;
      end else if (kind_at(pc) == KIND_READY) begin
        ready_enabled = 1'b1;
        ready_high = int'(payload[15:0]);
        ready_low = int'(payload[31:16]);
        ready_stop = int'(payload[63:32]);
        ready_left = 0;
        ready_state = 1'b0;
      end else begin
        source_chance = int'(payload[7:0]);
        source_longest = int'(payload[23:8]);
      end
      next_record();
    end
  endfunction

  function automatic logic next_ready();
    if (!ready_enabled) return 1'b0;
    if (ready_stop != NO_STOP && rx >= ready_stop) return 1'b0;
    if (ready_low == 0) return 1'b1;
    if (ready_left == 0) begin
      ready_state = !ready_state;
      ready_left = 1 + int'(next_random() % (ready_state ? (ready_high > 0 ? ready_high : 1) : ready_low));
    end
    ready_left--;
    return ready_state;
  endfunction

  function automatic void source_gap();
    gap_left = 0;
    if (source_chance > 0 && int'(next_random() % 256) < source_chance) gap_left = 1 + int'(next_random() % (source_longest > 0 ? source_longest : 1));
  endfunction

  // one reset record: core_rst_n low for reset_cycles edges, next beat placed by reset_mode
  function automatic void reset_tick();
    reset_step++;
    if (reset_step < reset_cycles) begin
      take_settings();
      if (reset_mode == RESET_STREAM) begin
        if (!presenting) present();
      end else if (reset_mode == RESET_HOLD && reset_step == 1 && !presenting) begin
        withdraw();
      end else if (reset_step >= 2 && reset_mode != RESET_QUIET) begin
        present();
      end
    end else begin
      core_rst_n = 1'b1;
      in_reset = 1'b0;
      take_settings();
      present();
      entered = 1'b1;
      gap_left = 0;
    end
  endfunction

  function automatic void begin_reset();
    reset_armed = 1'b0;
    reset_counting = 1'b0;
    if (reset_anchor != ANCHOR_INPUT) begin
      next_record();
      entered = 1'b0;
      take_settings();
      if (kind_at(pc) != KIND_BEAT) fail("reset record not followed by a beat");
    end
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_step = 0;
    if (reset_mode == RESET_HOLD || (reset_mode == RESET_STREAM && !presenting)) present();
    else if (reset_mode != RESET_STREAM) withdraw();
  endfunction

  // an anchored reset starts reset_offset edges after its beat or word is transferred
  function automatic void reset_trigger();
    bit taken;
    if (!reset_armed || reset_anchor == ANCHOR_NONE) return;
    if (reset_counting) begin
      reset_wait--;
    end else begin
      if (reset_anchor == ANCHOR_INPUT) begin
        taken = presenting && s_axis_tvalid && s_axis_tready;
      end else begin
        if (rx > reset_word) begin
          fail($sformatf("report word %0d passed before its reset was armed", reset_word));
          finish("BENCH FAIL: reset anchor missed");
        end
        taken = m_axis_tvalid && m_axis_tready && rx == reset_word;
      end
      if (taken) begin
        reset_counting = 1'b1;
        reset_wait = reset_offset;
      end
    end
    if (reset_counting && reset_wait == 0) begin_reset();
  endfunction

  function automatic void drive_tick();
    logic [127:0] payload;
    for (int step = 0; step < 8; step++) begin
      take_settings();
      payload = stimulus[pc][127:0];
      case (kind_at(pc))
        KIND_BEAT: begin
          if (!entered) begin
            entered = 1'b1;
            source_gap();
          end
          if (presenting) return;
          if (gap_left > 0) begin
            gap_left--;
            withdraw();
          end else begin
            present();
          end
          return;
        end
        KIND_GAP: begin
          withdraw();
          if (!entered) begin
            entered = 1'b1;
            gap_left = int'(payload[31:0]);
          end
          if (gap_left > 0) begin
            gap_left--;
            driver_idle = 1'b1;
            return;
          end
          next_record();
          entered = 1'b0;
        end
        KIND_WAIT: begin
          withdraw();
          if (rx < int'(payload[31:0])) return;
          next_record();
        end
        KIND_RESET: begin
          if (!reset_armed) begin
            reset_cycles = int'(payload[7:0]);
            reset_mode = payload[9:8];
            reset_anchor = payload[11:10];
            reset_offset = int'(payload[15:12]);
            reset_word = int'(payload[63:32]);
            reset_armed = 1'b1;
            reset_counting = 1'b0;
          end
          if (reset_anchor == ANCHOR_INPUT) begin
            next_record();
            entered = 1'b0;
          end else begin
            if (reset_anchor == ANCHOR_NONE) begin_reset();
            else withdraw();
            return;
          end
        end
        KIND_END: begin
          withdraw();
          ending = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("unknown stimulus record %034h at line %0d", stimulus[pc], pc));
          finish("BENCH FAIL: bad case file");
        end
      endcase
    end
  endfunction

  initial begin : driver
    string cases;
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("error: no +test=NAME given");
      finish("BENCH FAIL: no test");
    end
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    folder = {cases, "/", test_name};
    foreach (stimulus[index]) stimulus[index] = {KIND_END, 132'h0};
    foreach (expected[index]) expected[index] = {EXPECT_END, 68'h0};
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    if (kind_at(0) != KIND_CONFIG) begin
      $display("error: %s/stimulus.hex does not start with a configuration record", folder);
      finish("BENCH FAIL: no case files");
    end
    random_state = stimulus[0][31:0];
    begin
      int unsigned extra_seed;
      if ($value$plusargs("seed=%d", extra_seed)) random_state ^= extra_seed * 32'h9E37_79B9;
    end
    if (random_state == 0) random_state = 32'h1;
    budget = longint'(stimulus[0][63:32]);
    $display("case %s: budget %0d cycles", test_name, budget);
    loaded = 1'b1;

    forever begin
      @(negedge core_clk);
      driver_idle = 1'b0;
      if (presenting && s_accepted) begin
        presenting = 1'b0;
        next_record();
        entered = 1'b0;
        if (!in_reset) withdraw();
      end
      s_accepted = 1'b0;

      if (in_reset) begin
        driver_idle = 1'b1;
        reset_tick();
      end else if (ending) begin
        ready_enabled = 1'b1;
        ready_low = 0;
        ready_stop = NO_STOP;
        if (expect_kind() == EXPECT_END) begin
          driver_idle = 1'b1;
          tail++;
        end
        if (tail > TAIL_CYCLES) begin
          if (intervals > 0) $display("FIGURE occasion_cycles %0d", worst_interval);
          $display("FIGURE cycles %0d", cycle);
          if (errors == 0) finish("BENCH PASS");
          else finish($sformatf("BENCH FAIL: %0d errors", errors));
        end
      end else begin
        drive_tick();
      end
      m_axis_tready = next_ready();
      if (!in_reset) reset_trigger();
    end
  end

endmodule
