module prach_gate_tb;

  localparam int IDLE_CYCLES = 3;
  localparam int NOISE_RUN = 256;
  localparam int READS_PER_OCCASION = 512;
  localparam int WRITES_PER_OCCASION = 256;

  // gate numbers
  localparam int GATE_WRITE = 0;
  localparam int GATE_CHANNEL = 1;
  localparam int GATE_HELD = 5;
  localparam int GATE_NOISE = 6;
  localparam int GATE_REDUCE = 7;
  localparam int GATE_LANE = 8;
  localparam int LANES_MAX = 16;
  localparam int GATES = GATE_LANE + LANES_MAX;

  prach_tb u_bench ();

  // every kit clock gate reports its enable through a probe, because names
  // inside the design differ between the RTL and a flattened netlist. The
  // latch takes the test enable as well, so the probe does too.
  bind ICGx1_ASAP7_75t_L prach_gate_probe u_gate_probe (
    .clk(CLK),
    .enable(ENA || SE)
  );

  bit [GATES-1:0] gate_enable = '0;
  bit [GATES-1:0] gate_found = '0;
  int lanes = 0;
  int sweep_run = 0;
  string stray_gates = "";

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int gate_number(string path);
    for (int r = 0; r < 4; r++) begin
      if (contains(path, $sformatf("g_root[%0d].u_clock_gate", r))) return GATE_CHANNEL + r;
    end
    for (int l = 0; l < LANES_MAX; l++) begin
      if (contains(path, $sformatf("g_lane[%0d].u_lane.u_clock_gate", l))) return GATE_LANE + l;
    end
    if (contains(path, "u_ingress.u_write_gate")) return GATE_WRITE;
    if (contains(path, "u_bank.u_held_gate")) return GATE_HELD;
    if (contains(path, "u_noise.u_clock_gate")) return GATE_NOISE;
    if (contains(path, "u_reduce.u_clock_gate")) return GATE_REDUCE;
    return -1;
  endfunction

  function automatic int gate_index(string path);
    int gate = gate_number(path);
    if (gate < 0 || gate_found[gate]) begin
      stray_gates = {stray_gates, " ", path};
      return -1;
    end
    gate_found[gate] = 1'b1;
    if (gate >= GATE_LANE && gate - GATE_LANE + 1 > lanes) lanes = gate - GATE_LANE + 1;
    return gate;
  endfunction

  function automatic void note(int gate, bit value);
    if (gate >= 0) gate_enable[gate] = value;
  endfunction

  // gate enables
  logic write_gate;
  logic [3:0] channel_gate;
  logic held_gate;
  logic noise_gate;
  logic reduce_gate;
  logic lanes_open;
  logic lanes_closed;

  always_comb begin
    write_gate = gate_enable[GATE_WRITE];
    channel_gate = gate_enable[GATE_CHANNEL +: 4];
    held_gate = gate_enable[GATE_HELD];
    noise_gate = gate_enable[GATE_NOISE];
    reduce_gate = gate_enable[GATE_REDUCE];
    lanes_open = 1'b1;
    lanes_closed = 1'b1;
    for (int l = 0; l < LANES_MAX; l++) begin
      if (l < lanes && gate_enable[GATE_LANE + l]) lanes_closed = 1'b0;
      if (l < lanes && !gate_enable[GATE_LANE + l]) lanes_open = 1'b0;
    end
  end

  function automatic string open_gates();
    string names = "";
    if (write_gate) names = {names, " write"};
    for (int r = 0; r < 4; r++) begin
      if (channel_gate[r]) names = {names, $sformatf(" channel %0d", r)};
    end
    if (held_gate) names = {names, " held"};
    if (noise_gate) names = {names, " noise"};
    if (!lanes_closed) names = {names, " lanes"};
    if (reduce_gate) names = {names, " reduction"};
    return names;
  endfunction

  // each rule is reported once, at its first miss
  typedef enum int {
    RULE_RESET_OPEN,
    RULE_RESET_CLOSED,
    RULE_LANES,
    RULE_SWEEP,
    RULE_NOISE_WORK,
    RULE_SWEEP_WORK,
    RULE_HELD_WORK,
    RULE_CHANNEL_WORK,
    RULE_WRITE_WORK,
    RULE_IDLE,
    RULE_IDLE_INSIDE,
    RULE_IDLE_BOUND,
    RULE_IDLE_WAITING,
    RULES
  } rule_t;

  bit [RULES-1:0] reported = '0;

  function automatic void complain(rule_t rule, string message);
    if (!reported[rule]) u_bench.fail(message);
    reported[rule] = 1'b1;
  endfunction

  // edges are counted here, since the bench's own count moves on the same edge
  longint edge_count = 0;
  longint edge_n = -100;
  longint edge_m = -100;
  bit reset_low = 1'b0;
  longint last_input = -1;
  longint last_report = -1;
  longint idle_checked = 0;

  // idle marker of the case file, held until the next input beat or reset.
  // A marker with a search bound stands behind searches or a held report, and
  // holds only from that many cycles after the last input beat. With bit 31
  // of the bound set, a search waits behind the held report: the noise gate
  // may stay open, and the marker ends with the next report word.
  int marks_seen = 0;
  bit marked = 1'b0;
  bit marked_noise = 1'b0;
  int marked_words = 0;
  longint marked_delay = 0;
  longint marked_from = 0;
  int bound_marks = 0;
  int waiting_marks = 0;
  longint inside_checked = 0;
  longint bound_checked = 0;
  longint waiting_checked = 0;

  // work seen since the last reset
  longint searched = 0;
  longint noise_passes = 0;
  longint sweeps = 0;
  longint noise_run = 0;
  longint lane_run = 0;
  longint held_cycles = 0;
  longint channel_cycles = 0;
  longint write_cycles = 0;

  always @(posedge u_bench.core_clk) begin
    bit in_reset;
    bit report_header;
    bit tail;
    bit marked_idle;
    bit gates_open;
    bit marked_open;
    longint idle_from;

    edge_count++;

    // every gate of the table has a probe, and no other gate exists
    if (edge_count == 1) begin
      if (stray_gates != "") u_bench.fail({"clock gates outside the table:", stray_gates});
      if (gate_found[GATE_LANE-1:0] != '1 || lanes == 0 || gate_found[GATE_LANE +: LANES_MAX] != (LANES_MAX)'((1 << lanes) - 1)) begin
        u_bench.fail($sformatf("clock gates missing, found %b", gate_found));
      end
      sweep_run = 256 * (64 / (lanes > 0 ? lanes : 1));
    end
    if (!u_bench.core_rst_n && !reset_low) begin
      reset_low = 1'b1;
      edge_n = edge_count;
      searched = 0;
      noise_passes = 0;
      sweeps = 0;
      noise_run = 0;
      lane_run = 0;
      held_cycles = 0;
      channel_cycles = 0;
      write_cycles = 0;
    end else if (u_bench.core_rst_n && reset_low) begin
      reset_low = 1'b0;
      edge_m = edge_count;
    end

    // logic behind the ports in reset, from edge n + 2 to edge m + 1
    in_reset = edge_n > 0 && edge_count >= edge_n + 2 && (reset_low || edge_count <= edge_m + 1);
    if (in_reset) begin
      if (!noise_gate || !lanes_open || !reduce_gate || !(&channel_gate)) begin
        complain(RULE_RESET_OPEN, $sformatf("clock gate closed while reset is active, open:%s", open_gates()));
      end
    end
    if (edge_n > 0 && edge_count >= edge_n + 3 && (reset_low || edge_count <= edge_m + 2)) begin
      if (write_gate || held_gate) complain(RULE_RESET_CLOSED, $sformatf("write or held-word gate open during reset, open:%s", open_gates()));
    end

    // the driver passes a marker only after the beat before it was taken, so a beat taken now comes after it
    if (u_bench.idle_marks != marks_seen) begin
      marks_seen = u_bench.idle_marks;
      marked = 1'b1;
      marked_words = u_bench.idle_words;
      marked_noise = u_bench.idle_delay[31];
      marked_delay = longint'(u_bench.idle_delay[30:0]);
      marked_from = last_input;
      if (marked_delay > 0) bound_marks++;
      if (marked_noise) waiting_marks++;
    end
    if (!u_bench.core_rst_n) marked = 1'b0;

    if (u_bench.s_axis_tvalid && u_bench.s_axis_tready) begin
      last_input = edge_count;
      marked = 1'b0;
    end
    report_header = 1'b0;
    if (u_bench.m_axis_tvalid && u_bench.m_axis_tready) begin
      last_report = edge_count;
      report_header = u_bench.m_axis_tdata[63];
    end

    // the held drain goes on, and the search behind it with it
    if (marked_noise && u_bench.rx > marked_words) marked = 1'b0;

    // nothing is judged before the first reset
    if (edge_n > 0 && !in_reset && !reset_low) begin
      // lanes and reduction share the sweep phase, the noise unit has none of it
      if (reduce_gate ? !lanes_open : !lanes_closed) begin
        complain(RULE_LANES, $sformatf("lane gates and reduction gate differ, open:%s", open_gates()));
      end
      if (noise_gate && reduce_gate) complain(RULE_SWEEP, "noise gate open in the sweep phase");

      // open runs and cycles of each searched occasion
      noise_run = noise_gate ? noise_run + 1 : 0;
      lane_run = reduce_gate ? lane_run + 1 : 0;
      if (noise_run == NOISE_RUN) noise_passes++;
      if (lane_run == sweep_run) sweeps++;
      if (held_gate) held_cycles++;
      if (channel_gate[0]) channel_cycles++;
      if (write_gate) write_cycles++;

      // a report is sent only after every occasion of its sweep was written and searched
      if (report_header) begin
        searched += longint'(u_bench.m_axis_tdata[31:24]);
        if (noise_passes < searched) complain(RULE_NOISE_WORK, $sformatf("%0d occasions searched but the noise gate opened for %0d noise passes", searched, noise_passes));
        if (sweeps < searched) complain(RULE_SWEEP_WORK, $sformatf("%0d occasions searched but the lane gates opened for %0d sweeps", searched, sweeps));
        if (held_cycles < READS_PER_OCCASION * searched) complain(RULE_HELD_WORK, $sformatf("held-word gate open %0d cycles for %0d occasions", held_cycles, searched));
        if (channel_cycles < READS_PER_OCCASION * searched) complain(RULE_CHANNEL_WORK, $sformatf("root 0 channel gate open %0d cycles for %0d occasions", channel_cycles, searched));
        if (write_cycles < WRITES_PER_OCCASION * searched) complain(RULE_WRITE_WORK, $sformatf("write gate open %0d cycles for %0d occasions", write_cycles, searched));
      end
    end

    // idle once the stimulus has ended and every expected word is in,
    // because every case ends with each accepted occasion in a reported sweep,
    // and inside a run once every word up to a marker is in and its bound has passed
    tail = u_bench.ending && u_bench.expected[u_bench.expect_at][71:68] == 4'hF;
    marked_idle = !tail && marked && u_bench.rx >= marked_words && edge_count > marked_from + marked_delay;
    idle_from = last_input;
    if (last_report > idle_from) idle_from = last_report;
    if (edge_m > idle_from) idle_from = edge_m;
    gates_open = write_gate || (|channel_gate) || held_gate || noise_gate || !lanes_closed || reduce_gate;
    marked_open = write_gate || (|channel_gate) || held_gate || (noise_gate && !marked_noise) || !lanes_closed || reduce_gate;
    if (tail && !reset_low && edge_count > idle_from + IDLE_CYCLES) begin
      idle_checked++;
      if (gates_open) complain(RULE_IDLE, $sformatf("clock gate open %0d cycles into an idle stretch, open:%s", edge_count - idle_from, open_gates()));
    end
    if (marked_idle && !reset_low && edge_count > idle_from + IDLE_CYCLES) begin
      inside_checked++;
      if (marked_delay > 0) bound_checked++;
      if (marked_noise) waiting_checked++;
      if (marked_open && marked_noise) begin
        complain(RULE_IDLE_WAITING, $sformatf("clock gate open %0d cycles after the last input beat, past the noise bound of %0d of a search behind a held report (rx %0d), open:%s",
                                              edge_count - marked_from, marked_delay, marked_words, open_gates()));
      end else if (marked_open && marked_delay > 0) begin
        complain(RULE_IDLE_BOUND, $sformatf("clock gate open %0d cycles after the last input beat, past the search bound of %0d (rx %0d), open:%s",
                                            edge_count - marked_from, marked_delay, marked_words, open_gates()));
      end else if (marked_open) begin
        complain(RULE_IDLE_INSIDE, $sformatf("clock gate open %0d cycles into an idle stretch inside the run (rx %0d), open:%s",
                                             edge_count - idle_from, marked_words, open_gates()));
      end
    end

    // last edge before the bench's verdict
    if (tail && u_bench.tail == u_bench.TAIL_CYCLES) begin
      if (idle_checked == 0) u_bench.fail("no idle cycle was checked for closed clock gates");
      if (bound_marks > 0 && bound_checked == 0) u_bench.fail("no idle cycle was checked past a search bound");
      if (waiting_marks > 0 && waiting_checked == 0) u_bench.fail("no idle cycle was checked with a search behind a held report");
      if (noise_passes != searched) u_bench.fail($sformatf("the noise gate opened for %0d noise passes, %0d occasions were searched", noise_passes, searched));
      if (sweeps != searched) u_bench.fail($sformatf("the lane gates opened for %0d sweeps, %0d occasions were searched", sweeps, searched));
      $display("gates: %0d clock gates with %0d lanes, %0d idle cycles checked inside the run (%0d past a search bound, %0d of them behind a held report) and %0d at its end, %0d occasions searched since the last reset",
               $countones(gate_found), lanes, inside_checked, bound_checked, waiting_checked, idle_checked, searched);
    end
  end

endmodule
