  localparam int CASE_WORDS = 1 << 17;
  localparam int FRAME = 128;
  localparam int DRIVE_LATENCY = 11;
  localparam int RESET_NS = 256;
  localparam logic [31:0] ID_VALUE = 32'h4D4C4C52;
  localparam real LINK_PERIOD = 16.0;

  // packet fields
  localparam logic [3:0] TYPE_WRITE = 4'h1;
  localparam logic [3:0] TYPE_READ = 4'h2;
  localparam logic [3:0] TYPE_LOAD = 4'h3;
  localparam logic [3:0] TYPE_BTRAIN = 4'h4;
  localparam logic [3:0] TYPE_EVENT = 4'h5;
  localparam logic [3:0] TYPE_STATUS = 4'h8;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CHANNELS = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_COMMIT = 16'h0003;
  localparam logic [15:0] REG_CHANNEL_STOP = 16'h0004;
  localparam logic [15:0] REG_LOOP_ENABLE = 16'h0005;
  localparam logic [15:0] REG_LOOP_CHANNEL = 16'h0006;
  localparam logic [15:0] REG_PHASE_SETPOINT = 16'h0008;
  localparam logic [15:0] REG_RADIAL_SETPOINT = 16'h0009;
  localparam logic [15:0] REG_PHASE_KP = 16'h000A;
  localparam logic [15:0] REG_PHASE_KI = 16'h000B;
  localparam logic [15:0] REG_SYNCHRO_KP = 16'h000C;
  localparam logic [15:0] REG_SYNCHRO_KI = 16'h000D;
  localparam logic [15:0] REG_RADIAL_KP = 16'h000E;
  localparam logic [15:0] REG_RADIAL_KI = 16'h000F;
  localparam logic [15:0] REG_FREQUENCY = 16'h0010;
  localparam logic [15:0] REG_CORRECTION = 16'h0011;
  localparam logic [15:0] REG_MASTER_PHASE = 16'h0012;
  localparam logic [15:0] REG_RADIAL_ERROR = 16'h0014;
  localparam logic [15:0] REG_BEAM_PHASE = 16'h0020;
  localparam logic [15:0] REG_CHANNEL_STATE = 16'h0028;

  // reply kinds in the case files
  localparam int REPLY_EXACT = 0;
  localparam int REPLY_EITHER = 1;
  localparam int REPLY_RANGE = 2;
  localparam int REPLY_CUT = 3;

  // ports
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic [13:0] fe_sum = '0;
  logic [13:0] fe_delta = '0;
  logic fe_valid = 1'b0;
  wire [16*CHANNELS-1:0] drv_sample;
  wire drv_valid;
  logic [31:0] link_in_data = '0;
  logic link_in_valid = 1'b0;
  wire link_in_ready;
  wire [31:0] link_out_data;
  wire link_out_valid;
  logic link_out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  string test_name;
  int errors = 0;
  real core_period = 8.695;
  real core_high;
  real core_low;
  longint unsigned watchdog_ns = 600000;

  // errors

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR %0d ns %s: %s", $time, test_name, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  endtask

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  real link_phase = 3.3;

  initial begin
    void'($value$plusargs("link_phase_ns=%f", link_phase));
    #(link_phase);
    forever begin
      #(LINK_PERIOD / 2.0);
      link_clk = ~link_clk;
    end
  end

  // nothing is judged before the first reset has acted
  bit armed = 1'b0;

  // core cycle numbering: cycle 0 is the third edge with the reset released
  int core_edges_released = 0;
  int cycle = -1000;
  int drive_rise = -1;
  logic drive_seen = 1'b0;
  bit check_valid_timing = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      core_edges_released <= 0;
      cycle <= -1000;
    end else begin
      core_edges_released <= core_edges_released + 1;
      cycle <= core_edges_released - 2;
    end
  end

  // drv_valid after a core reset
  always @(posedge core_clk) begin
    if (check_valid_timing && core_rst_n && cycle >= 0 && cycle <= 40) begin
      if (drv_valid !== (cycle >= DRIVE_LATENCY))
        fail($sformatf("drv_valid is %b in core cycle %0d after reset", drv_valid, cycle));
      if (drv_valid === 1'b1 && !drive_seen) begin
        drive_seen <= 1'b1;
        drive_rise <= cycle;
      end
    end
    if (!core_rst_n) begin
      drive_seen <= 1'b0;
    end
  end

  // case file

  logic [31:0] case_words [0:CASE_WORDS-1];
  bit player = 1'b0;
  bit expect_hold_off = 1'b0;
  int case_end = 0;
  int measure_start = 0;
  int packets_at, group_count, replies_at, reply_count, frames_at, frame_count, samples_at;
  int switches_at, switch_count, patterns_at, pattern_count, schedule_at, schedule_count;
  int ready_at, ready_count;

  task automatic open_case(string name);
    string path;
    path = {CASE_FOLDER, "/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[0] !== 32'h4D4C0001) begin
      fail($sformatf("case file %s is missing or malformed", path));
      finish_run();
    end
    if (case_words[1] != CHANNELS)
      fail("case file is for another channel count");
    case_end = case_words[2];
    measure_start = case_words[3];
    packets_at = case_words[4];
    group_count = case_words[5];
    replies_at = case_words[6];
    reply_count = case_words[7];
    frames_at = case_words[8];
    frame_count = case_words[9];
    samples_at = case_words[10];
    switches_at = case_words[11];
    switch_count = case_words[12];
    patterns_at = case_words[13];
    pattern_count = case_words[14];
    schedule_at = case_words[15];
    schedule_count = case_words[16];
    ready_at = case_words[17];
    ready_count = case_words[18];
    expect_hold_off = case_words[19][0];
  endtask

  // front end, driven one cycle ahead of the edge that samples it
  int fe_pattern = 0;
  int fe_next = 0;
  bit fe_random = 1'b0;

  always @(posedge core_clk) begin
    automatic int next_cycle = cycle + 2;
    automatic logic [31:0] entry;
    if (player && core_rst_n && cycle >= -1) begin
      while (fe_next < schedule_count && int'(case_words[schedule_at + 2 * fe_next]) <= next_cycle) begin
        fe_pattern = case_words[schedule_at + 2 * fe_next + 1];
        fe_next++;
      end
      entry = case_words[patterns_at + FRAME * fe_pattern + (next_cycle % FRAME)];
      fe_valid <= entry[28];
      fe_delta <= entry[27:14];
      fe_sum <= entry[13:0];
    end else if (fe_random) begin
      fe_valid <= 1'($urandom);
      fe_delta <= 14'($urandom);
      fe_sum <= 14'($urandom);
    end
  end

  // Stops and starts timed at the ports. A CHANNEL_STOP write acts on the fourth or fifth core_clk edge
  // after the link_clk edge that takes its last word, and the first drive sample that shows the change
  // must leave the port within stop_start_bound cycles after that edge. A write is left out where its
  // effect time is open: behind a machine-cycle-start event, with more than 4 reads unanswered (a read
  // may then wait for a queue entry and hold up the words behind it), or while the words piled up behind
  // such a wait or a held-off inbound word may still be draining.
  int stop_start_bound = 16;
  localparam int EARLIEST_EFFECT = 4;
  localparam int LATEST_EFFECT = 5;
  localparam int READ_QUEUE = 4;
  localparam int NEVER = -(1 << 30);

  // The hold lasts 2 cycles, but the words that arrive during it are decoded late as well, so a write
  // counts as behind the event for 16 cycles. The decoder takes a word every core cycle and the link
  // brings one every 1.84, so even a full inbound FIFO has drained well within 48 cycles.
  localparam int HOLD_REACH = 16;
  localparam int DRAIN_CYCLES = 48;
  localparam int CHANGE_SCAN = 64;

  // reasons for leaving a change out
  localparam int LEFT_HOLD = 0;
  localparam int LEFT_QUEUE = 1;
  localparam int LEFT_DRAIN = 2;
  localparam int LEFT_UNSEEN = 3;
  localparam int LEFT_REASONS = 4;

  logic [CHANNELS-1:0] stop_written;
  int change_taken [CHANNELS];
  bit change_stops [CHANNELS];
  bit change_old_seen [CHANNELS];
  int changes_timed;
  int changes_left [LEFT_REASONS];
  int change_after_min;
  int change_after_max;

  int inbound_left;
  logic [31:0] inbound_header;
  int reads_taken;
  int outbound_words;
  int queue_full_cycle;
  int held_off_cycle;
  int cycle_start_cycle;

  function automatic void start_change_watch();
    stop_written = '1;
    changes_timed = 0;
    changes_left = '{default: 0};
    change_after_min = 1 << 30;
    change_after_max = -1;
    inbound_left = 0;
    reads_taken = 0;
    outbound_words = 0;
    queue_full_cycle = NEVER;
    held_off_cycle = NEVER;
    cycle_start_cycle = NEVER;
    for (int channel = 0; channel < CHANNELS; channel++)
      change_taken[channel] = NEVER;
  endfunction

  function automatic bit change_open(int channel);
    return change_taken[channel] > NEVER;
  endfunction

  function automatic void settle_change(int channel, int port);
    automatic int taken = change_taken[channel];
    automatic string what = change_stops[channel] ? "stop" : "start";
    change_taken[channel] = NEVER;
    if (port < 0) begin
      if (change_old_seen[channel])
        fail($sformatf("channel %0d never shows the %s taken by the link after core cycle %0d", channel, what,
                       taken));
      else
        changes_left[LEFT_UNSEEN]++;
      return;
    end
    changes_timed++;
    if (port - taken < change_after_min)
      change_after_min = port - taken;
    if (port - taken > change_after_max)
      change_after_max = port - taken;
    if (port <= taken + EARLIEST_EFFECT)
      fail($sformatf("channel %0d shows the %s taken by the link after core cycle %0d in cycle %0d, before its effect time",
                     channel, what, taken, port));
    else if (port > taken + LATEST_EFFECT + stop_start_bound)
      fail($sformatf("channel %0d shows the %s taken by the link after core cycle %0d in cycle %0d, %0d after the latest effect edge, bound %0d",
                     channel, what, taken, port, port - taken - LATEST_EFFECT, stop_start_bound));
  endfunction

  function automatic void stop_write(logic [CHANNELS-1:0] value);
    automatic int reason = -1;
    if (reads_taken - outbound_words / 2 > READ_QUEUE)
      reason = LEFT_QUEUE;
    else if (cycle - queue_full_cycle <= DRAIN_CYCLES || cycle - held_off_cycle <= DRAIN_CYCLES)
      reason = LEFT_DRAIN;
    else if (cycle - cycle_start_cycle <= HOLD_REACH)
      reason = LEFT_HOLD;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (value[channel] == stop_written[channel])
        continue;
      if (change_open(channel))
        settle_change(channel, -1);
      if (reason >= 0)
        changes_left[reason]++;
      else begin
        change_taken[channel] = cycle;
        change_stops[channel] = value[channel];
        change_old_seen[channel] = 1'b0;
      end
    end
    stop_written = value;
  endfunction

  // The model gives the early and the late outcome of each sample in the window, the new state and the
  // old one. Only samples where they differ, with 0 on the stopped side, can tell the change apart from a
  // running channel that happens to drive 0.
  function automatic void watch_change(int channel, int observed, logic [15:0] actual, logic [31:0] pair);
    automatic logic [15:0] early = pair[31:16];
    automatic logic [15:0] late = pair[15:0];
    if (!change_open(channel) || observed <= change_taken[channel] || early == late)
      return;
    if (change_stops[channel] ? early != 16'h0 : late != 16'h0)
      return;
    if (actual === late)
      change_old_seen[channel] = 1'b1;
    else if (actual === early)
      settle_change(channel, observed);
  endfunction

  // inbound packets and unanswered reads, as the host sees them
  always @(posedge link_clk) begin
    if (player && link_rst_n) begin
      if (link_out_valid === 1'b1 && link_out_ready)
        outbound_words++;
      if (reads_taken - outbound_words / 2 > READ_QUEUE)
        queue_full_cycle = cycle;
      if (link_in_valid && link_in_ready !== 1'b1)
        held_off_cycle = cycle;
      if (link_in_valid && link_in_ready === 1'b1) begin
        if (inbound_left == 0) begin
          inbound_header = link_in_data;
          case (link_in_data[31:28])
            TYPE_WRITE, TYPE_BTRAIN, TYPE_EVENT: inbound_left = 2;
            TYPE_LOAD: inbound_left = 2 + int'(link_in_data[8:0]);
            default: inbound_left = 1;
          endcase
          if (link_in_data[31:28] == TYPE_READ)
            reads_taken++;
        end
        inbound_left--;
        if (inbound_left == 0 && inbound_header[31:28] == TYPE_EVENT && inbound_header[7:0] == 8'h01)
          cycle_start_cycle = cycle;
        if (inbound_left == 0 && inbound_header[31:28] == TYPE_WRITE && inbound_header[15:0] == REG_CHANNEL_STOP)
          stop_write(link_in_data[CHANNELS-1:0]);
      end
    end
  end

  task automatic report_changes(string name);
    automatic int left = 0;
    automatic string reasons = "";
    automatic string names [LEFT_REASONS] = '{"behind a machine-cycle-start event", "more than 4 reads unanswered",
                                               "inbound backlog draining", "old and new drive agree"};
    for (int channel = 0; channel < CHANNELS; channel++)
      if (change_open(channel))
        settle_change(channel, -1);
    for (int reason = 0; reason < LEFT_REASONS; reason++) begin
      left += changes_left[reason];
      if (changes_left[reason] > 0)
        reasons = {reasons, $sformatf(", %0d %s", changes_left[reason], names[reason])};
    end
    $display("%s: channel stops and starts %0d timed, %0d left out%s", name, changes_timed, left, reasons);
    if (changes_timed > 0)
      $display("%s: first changed sample at the port %0d to %0d core cycles after the link edge, %0d to %0d after the effect edge (bound %0d)",
               name, change_after_min, change_after_max, change_after_min - LATEST_EFFECT,
               change_after_max - EARLIEST_EFFECT, stop_start_bound);
    else if (left > 0)
      fail("no stop or start of the case is timed at the ports");
  endtask

  // Drive check against the model. Tolerances, all from the case files:
  //   frames where every latency profile of the model agrees: exact, by a hash of all 128 samples
  //   samples around a stop or start: the running or the stopped value, changing once, and within
  //   stop_start_bound cycles of the write's effect time where that is known
  //   frames after a B-train sample whose low bits show in the drive: exact for one landing cycle,
  //   the same one in every channel and frame
  //   switch strobe: every channel that changes shows it on the same drive cycle, 11 after its sample,
  //   and every channel takes part in some switch of each case
  //   drv_valid: exact, high from cycle 11 after a core reset and in every cycle after
  logic [31:0] frame_hash [CHANNELS];
  int drive_frames_checked = 0;
  int switch_index = 0;
  int first_new [CHANNELS];
  int last_alternative [CHANNELS];
  int switches_checked = 0;
  int phase_to_drive_max = -1;
  int switches_taken [CHANNELS] = '{default: 0};
  int channel_latency [CHANNELS] = '{default: -1};
  int valid_cycles = 0;
  int measured_cycles = 0;
  int dump_frame = -1;

  // frames after a frequency step whose landing cycle shows in the drive: one candidate must hold throughout
  logic [63:0] alive = '0;
  bit aligned = 1'b0;
  bit aligned_before = 1'b0;

  function automatic logic [31:0] fnv(logic [31:0] value, logic [15:0] sample);
    return (value ^ {16'h0, sample}) * 32'h01000193;
  endfunction

  always @(posedge core_clk) begin
    automatic int observed = cycle;
    automatic int sample;
    automatic int frame;
    automatic int index;
    automatic logic [31:0] mask;
    automatic logic [15:0] actual;
    if (player && core_rst_n && observed >= 0 && observed < case_end) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (change_open(channel) && observed > change_taken[channel] + LATEST_EFFECT + stop_start_bound + CHANGE_SCAN)
          settle_change(channel, -1);
      if (observed >= measure_start && measure_start > 0) begin
        measured_cycles++;
        if (drv_valid === 1'b1)
          valid_cycles++;
      end
      if (observed >= DRIVE_LATENCY && drv_valid !== 1'b1)
        fail($sformatf("drv_valid low in cycle %0d", observed));
      sample = observed - DRIVE_LATENCY;
      frame = sample / FRAME;
      index = sample % FRAME;
      if (sample >= 0 && frame < frame_count) begin
        mask = case_words[frames_at + frame * (CHANNELS + 1)];
        aligned = mask[31];
        if (aligned) begin
          if (index == 0 && !aligned_before)
            alive = mask[7:0] == 64 ? '1 : (64'd1 << mask[7:0]) - 1;
          mask = '0;
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
          actual = drv_sample[16*channel +: 16];
          if (frame == dump_frame)
            $display("dump sample %0d channel %0d %04x", sample, channel, actual);
          if (index == 0) begin
            frame_hash[channel] = 32'h811C9DC5;
            if (!mask[channel])
              last_alternative[channel] = 0;
          end
          if (mask[channel]) begin
            automatic logic [31:0] pair;
            automatic int offset;
            offset = case_words[frames_at + frame * (CHANNELS + 1) + 1 + channel];
            pair = case_words[samples_at + offset + index];
            if (actual !== pair[31:16] && actual !== pair[15:0])
              fail($sformatf("channel %0d sample %0d is %04x, model gives %04x or %04x",
                             channel, sample, actual, pair[31:16], pair[15:0]));
            else if (pair[31:16] != pair[15:0]) begin
              // the late outcome may give way to the early one once, never back
              if (actual === pair[31:16])
                last_alternative[channel] = 1;
              else if (last_alternative[channel] == 1)
                fail($sformatf("channel %0d returns to its old state at sample %0d", channel, sample));
            end
            watch_change(channel, observed, actual, pair);
          end else begin
            frame_hash[channel] = fnv(frame_hash[channel], actual);
            if (index == FRAME - 1 && !aligned && frame_hash[channel] !== case_words[frames_at + frame * (CHANNELS + 1) + 1 + channel])
              fail($sformatf("channel %0d frame %0d (samples %0d to %0d) differs from the model",
                             channel, frame, frame * FRAME, frame * FRAME + FRAME - 1));
          end
        end
        if (index == FRAME - 1) begin
          if (aligned) begin
            automatic int block = samples_at + case_words[frames_at + frame * (CHANNELS + 1) + 1];
            for (int candidate = 0; candidate < 64; candidate++)
              for (int channel = 0; channel < CHANNELS; channel++)
                if (alive[candidate] && frame_hash[channel] !== case_words[block + candidate * CHANNELS + channel])
                  alive[candidate] = 1'b0;
            if (alive == 0)
              fail($sformatf("frame %0d matches no landing cycle of the frequency step", frame));
          end
          aligned_before = aligned;
          drive_frames_checked++;
        end
      end

      // switch strobe seen at the ports
      if (switch_index < switch_count) begin
        automatic int base = switches_at + switch_index * (2 + 8 * CHANNELS);
        automatic int switch_sample = case_words[base];
        automatic logic [31:0] changed = case_words[base + 1];
        automatic int position = sample - (switch_sample - 4);
        if (position == 0)
          for (int channel = 0; channel < CHANNELS; channel++)
            first_new[channel] = -1;
        if (position >= 0 && position < 16) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            automatic logic [31:0] pair = case_words[base + 2 + 8 * channel + position / 2];
            automatic logic [15:0] continued = position % 2 == 0 ? pair[31:16] : pair[15:0];
            if (first_new[channel] < 0 && drv_sample[16*channel +: 16] !== continued)
              first_new[channel] = observed;
          end
        end
        if (position == 15) begin
          automatic int common = -1;
          automatic int common_channel = -1;
          for (int channel = 0; channel < CHANNELS; channel++) begin
            if (!changed[channel])
              continue;
            if (first_new[channel] < 0) begin
              fail($sformatf("channel %0d never takes the switch of sample %0d", channel, switch_sample));
              continue;
            end
            switches_taken[channel]++;
            if (switch_sample >= measure_start && first_new[channel] - switch_sample > channel_latency[channel])
              channel_latency[channel] = first_new[channel] - switch_sample;
            if (common < 0) begin
              common = first_new[channel];
              common_channel = channel;
            end else if (first_new[channel] != common)
              fail($sformatf("switch of sample %0d: channel %0d changes in cycle %0d, channel %0d in %0d",
                             switch_sample, channel, first_new[channel], common_channel, common));
          end
          if (common >= 0) begin
            if (common - switch_sample != DRIVE_LATENCY)
              fail($sformatf("switch of sample %0d reaches the drive in cycle %0d", switch_sample, common));
          end
          switches_checked++;
          switch_index++;
        end
      end
    end
  end

  // link transmit

  int link_cycle_count = 0;
  int read_sent_cycle [$];
  int words_sent = 0;
  bit strict_packet = 1'b0;
  int held_off_edges = 0;

  always @(posedge link_clk) begin
    link_cycle_count <= link_cycle_count + 1;
    if (link_in_valid && !link_in_ready && link_rst_n) begin
      held_off_edges <= held_off_edges + 1;
      if (strict_packet)
        fail($sformatf("link_in_ready held low during a B-train packet at core cycle %0d", cycle));
    end
  end

  // Sends one word and returns the core cycle of its transfer.
  // Inputs change on the falling edge, so no edge of the design races with the bench.
  task automatic send_word(logic [31:0] word, output int transfer_cycle);
    if (link_clk !== 1'b0)
      @(negedge link_clk);
    link_in_data = word;
    link_in_valid = 1'b1;
    do
      @(posedge link_clk);
    while (link_in_ready !== 1'b1);
    transfer_cycle = cycle;
    words_sent++;
  endtask

  task automatic link_idle();
    @(negedge link_clk);
    link_in_valid = 1'b0;
  endtask

  // read_index names the word that is a read header; -1 takes the first word if it is one
  task automatic send_packet(logic [31:0] words [$], output int end_cycle, input bit keep = 1'b0,
                             input int read_index = -1);
    int transfer;
    foreach (words[i]) begin
      send_word(words[i], transfer);
      if (read_index == -1 ? i == 0 && words[0][31:28] == TYPE_READ : i == read_index)
        read_sent_cycle.push_back(transfer);
    end
    end_cycle = transfer;
    if (!keep)
      link_idle();
  endtask

  task automatic wait_core_cycle(int target);
    while (cycle < target)
      @(posedge link_clk);
  endtask

  // Link receive and the expected replies. Tolerances: registers that packets set are exact, since
  // packets act in order; values that move with frames (BEAM_PHASE, RADIAL_ERROR, CORRECTION,
  // CHANNEL_STATE) accept the two values that the read's window can see; MASTER_PHASE and
  // REFERENCE_PHASE accept the range they cover over that window. Replies arrive in read order.
  typedef struct {
    int kind;
    bit poll;
    logic [15:0] address;
    logic [31:0] first;
    logic [31:0] second;
  } reply_t;

  reply_t expected [$];
  int replies_seen = 0;
  int poll_cycle [$];
  logic [31:0] poll_value [$];
  logic receiving_value = 1'b0;
  logic [31:0] reply_header;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data;
  logic [31:0] raw_words [$];
  bit raw_mode = 1'b0;
  bit out_random = 1'b0;

  function automatic bit reply_matches(reply_t reply, logic [31:0] value);
    case (reply.kind)
      REPLY_EXACT: return value === reply.first;
      REPLY_EITHER: return value === reply.first || value === reply.second;
      REPLY_RANGE: return (value - reply.first) <= (reply.second - reply.first);
      REPLY_CUT: return value === reply.first || value === 32'h0;
      default: return 1'b0;
    endcase
  endfunction

  // a reset may withdraw a word that was offered, so the hold check rests for a few edges around one
  int reset_quiet = 0;

  always @(posedge link_clk) begin
    reset_quiet <= (!core_rst_n || !link_rst_n) ? 8 : (reset_quiet > 0 ? reset_quiet - 1 : 0);
    if (armed && reset_quiet == 0 && core_rst_n && link_rst_n && previous_valid && !previous_ready) begin
      if (link_out_valid !== 1'b1)
        fail("link_out_valid fell before its word was taken");
      else if (link_out_data !== previous_data)
        fail("link_out_data changed before its word was taken");
    end
    // the host restarts its own framing with the link domain
    if (!link_rst_n) begin
      receiving_value = 1'b0;
      if (raw_mode && raw_words.size() % 2 == 1)
        void'(raw_words.pop_back());
    end
    if (armed && link_out_valid === 1'b1 && link_out_ready) begin
      if (raw_mode)
        raw_words.push_back(link_out_data);
      else if (!receiving_value) begin
        reply_header = link_out_data;
        receiving_value = 1'b1;
        if (link_out_data[31:28] != TYPE_STATUS)
          fail($sformatf("outbound header %08x is not a status packet", link_out_data));
      end else begin
        receiving_value = 1'b0;
        replies_seen++;
        if (expected.size() == 0)
          fail($sformatf("unexpected status packet %08x %08x", reply_header, link_out_data));
        else begin
          automatic reply_t reply = expected.pop_front();
          automatic int sent = read_sent_cycle.size() > 0 ? read_sent_cycle.pop_front() : -1;
          if (reply_header[15:0] !== reply.address)
            fail($sformatf("reply for address %04x, expected %04x", reply_header[15:0], reply.address));
          else if (!reply_matches(reply, link_out_data))
            fail($sformatf("read of %04x sent in cycle %0d returns %08x, model gives %08x/%08x (kind %0d)",
                           reply.address, sent, link_out_data, reply.first, reply.second, reply.kind));
          if (reply.poll) begin
            poll_cycle.push_back(sent);
            poll_value.push_back(link_out_data);
          end
        end
      end
    end
    previous_valid <= link_out_valid === 1'b1;
    previous_ready <= link_out_ready;
    previous_data <= link_out_data;
    if (out_random)
      link_out_ready <= ($urandom % 4) != 0;
  end

  task automatic expect_reply(logic [15:0] address, logic [31:0] value, int kind = REPLY_EXACT,
                              logic [31:0] second = 0);
    reply_t reply;
    reply.kind = kind;
    reply.poll = 1'b0;
    reply.address = address;
    reply.first = value;
    reply.second = second;
    expected.push_back(reply);
  endtask

  task automatic wait_replies(int limit_cycles);
    int waited = 0;
    while (expected.size() > 0 && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d status packets never arrived", expected.size()));
  endtask

  // link_out_ready schedule of a case
  int ready_next = 0;

  always @(posedge link_clk) begin
    if (player && ready_next < ready_count && int'(case_words[ready_at + 2 * ready_next]) <= cycle) begin
      link_out_ready <= case_words[ready_at + 2 * ready_next + 1][0];
      ready_next <= ready_next + 1;
    end
  end

  // resets

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic release_link();
    @(negedge link_clk);
    link_rst_n = 1'b1;
  endtask

  // Holds a domain in reset for exactly the specified minimum, ending on its own falling edge.
  task automatic pulse_core_reset(real length_ns = RESET_NS);
    @(negedge core_clk);
    #($ceil(length_ns / core_period) * core_period - length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_link_reset(real length_ns = RESET_NS);
    @(negedge link_clk);
    #($ceil(length_ns / LINK_PERIOD) * LINK_PERIOD - length_ns + LINK_PERIOD / 4.0);
    link_rst_n = 1'b0;
    #(length_ns);
    link_rst_n = 1'b1;
  endtask

  // Both resets stay high for a few edges of each clock before they fall. From a random start the
  // synchronized resets may already be low, and flops behind closed clock gates would then never see a
  // reset edge in an event-driven simulation.
  task automatic reset_both_start();
    #48;
    armed = 1'b1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(RESET_NS + 40);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  // Processes that run beside a test; Verilator splits generated code across functions in a way
  // that breaks fork inside long tasks, so the bench has none.
  event core_pulse_request;
  int core_pulse_wait = 0;

  initial
    forever begin
      @(core_pulse_request);
      repeat (core_pulse_wait)
        @(posedge core_clk);
      pulse_core_reset();
    end

  // the player

  task automatic run_case(string name);
    int limit;
    int end_cycle;
    open_case(name);
    for (int i = 0; i < reply_count; i++) begin
      reply_t reply;
      logic [31:0] head = case_words[replies_at + 3 * i];
      reply.kind = head[31:28];
      reply.poll = head[24];
      reply.address = head[15:0];
      reply.first = case_words[replies_at + 3 * i + 1];
      reply.second = case_words[replies_at + 3 * i + 2];
      expected.push_back(reply);
    end
    start_change_watch();
    reset_both_start();
    player = 1'b1;
    begin
      int at = packets_at;
      for (int group = 0; group < group_count; group++) begin
        int count = case_words[at];
        int repeats = case_words[at + 1];
        int period = case_words[at + 2];
        int start = case_words[at + 3];
        int end_high = case_words[at + 4];
        logic [31:0] flags = case_words[at + 5];
        logic [31:0] words [$];
        words = {};
        for (int i = 0; i < count; i++)
          words.push_back(case_words[at + 6 + i]);
        for (int repeat_index = 0; repeat_index < repeats; repeat_index++) begin
          if (cycle < start + repeat_index * period && link_in_valid)
            link_idle();
          wait_core_cycle(start + repeat_index * period);
          strict_packet = flags[1];
          send_packet(words, end_cycle, 1'b1, flags[15:8] == 8'hFF ? -2 : int'(flags[15:8]));
          strict_packet = 1'b0;
          if (end_high != 32'hFFFFFFFF && end_cycle > end_high + repeat_index * period)
            fail($sformatf("packet %08x sent from cycle %0d took until cycle %0d, planned by %0d",
                           words[0], start + repeat_index * period, end_cycle, end_high + repeat_index * period));
        end
        at += 6 + count;
      end
    end
    link_idle();
    wait_core_cycle(case_end);
    wait_replies(4000);
    if (drive_frames_checked != frame_count)
      fail($sformatf("%0d of %0d drive frames checked", drive_frames_checked, frame_count));
    if (expect_hold_off && held_off_edges == 0)
      fail("the read burst beyond the queue depth was never held off");
    if (switches_checked != switch_count)
      fail($sformatf("%0d of %0d switches checked", switches_checked, switch_count));

    // a channel left out of every switch would escape the strobe and latency checks
    begin
      string taken = "";
      for (int channel = 0; channel < CHANNELS; channel++) begin
        taken = {taken, $sformatf(" %0d", switches_taken[channel])};
        if (switch_count > 0 && switches_taken[channel] == 0)
          fail($sformatf("channel %0d takes none of the %0d switches", channel, switch_count));
      end
      $display("%s: switches taken per channel%s", name, taken);
    end
    $display("%s: %0d frames, %0d switches, %0d replies checked", name, drive_frames_checked,
             switches_checked, replies_seen);
    report_changes(name);
  endtask

  // workload figures

  task automatic report_figures();
    int updates [$];
    int total = 0;
    int shortest = 1 << 30;
    int longest = 0;
    for (int i = 1; i < poll_value.size(); i++)
      if (poll_value[i] !== poll_value[i - 1])
        updates.push_back(poll_cycle[i]);
    if (updates.size() < 8)
      fail($sformatf("only %0d loop updates seen", updates.size()));
    else begin
      for (int i = 1; i < updates.size(); i++) begin
        automatic int interval = updates[i] - updates[i - 1];
        total += interval;
        if (interval < shortest)
          shortest = interval;
        if (interval > longest)
          longest = interval;
      end
      $display("loop updates: %0d, interval %0d to %0d cycles", updates.size(), shortest, longest);
      $display("FIGURE loop_update_cycles %0d", (total + (updates.size() - 1) / 2) / (updates.size() - 1));
    end
    if (measured_cycles == 0)
      fail("no cycles in the measured window");
    else
      $display("FIGURE channel_samples_per_cycle %0.3f", real'(valid_cycles) / real'(measured_cycles));
    // each channel is measured on its own, the figure is the slowest, and all must agree
    begin
      string latencies = "";
      for (int channel = 0; channel < CHANNELS; channel++) begin
        latencies = {latencies, $sformatf(" %0d", channel_latency[channel])};
        if (channel_latency[channel] < 0)
          fail($sformatf("no switch measured on channel %0d", channel));
        else if (channel_latency[channel] > phase_to_drive_max)
          phase_to_drive_max = channel_latency[channel];
      end
      $display("phase to drive per channel:%s", latencies);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel_latency[channel] >= 0 && channel_latency[channel] != phase_to_drive_max)
          fail($sformatf("phase to drive is %0d cycles on channel %0d, %0d on the slowest",
                         channel_latency[channel], channel, phase_to_drive_max));
    end
    if (phase_to_drive_max < 0)
      fail("no switch measured");
    else
      $display("FIGURE phase_to_drive_cycles %0d", phase_to_drive_max);
    $display("drv_valid rose in cycle %0d after the reset", drive_rise);
  endtask

  // hand-written runs

  // ports while a domain is in reset: own domain from its first edge, the other after its synchronizer
  int core_reset_link_edges = 0;
  int link_reset_link_edges = 0;
  int core_reset_core_edges = 0;
  bit drive_kept = 1'b0;

  always @(posedge link_clk) begin
    core_reset_link_edges <= core_rst_n ? 0 : core_reset_link_edges + 1;
    link_reset_link_edges <= link_rst_n ? 0 : link_reset_link_edges + 1;
    if (armed && (!link_rst_n || (!core_rst_n && core_reset_link_edges >= 3))) begin
      if (link_in_ready !== 1'b0)
        fail($sformatf("link_in_ready is %b during a reset", link_in_ready));
      if (link_out_valid !== 1'b0)
        fail($sformatf("link_out_valid is %b during a reset", link_out_valid));
    end
  end

  always @(posedge core_clk) begin
    core_reset_core_edges <= core_rst_n ? 0 : core_reset_core_edges + 1;
    if (armed && !core_rst_n && core_reset_core_edges >= 1 && drv_valid !== 1'b0)
      fail($sformatf("drv_valid is %b during a core reset", drv_valid));
    if (drive_kept && core_rst_n && cycle >= DRIVE_LATENCY && drv_valid !== 1'b1)
      fail("drv_valid fell while only the link domain was reset");
  end

  // host side helpers

  function automatic logic [31:0] write_header(logic [15:0] address);
    return {TYPE_WRITE, 12'h0, address};
  endfunction

  function automatic logic [31:0] read_header(logic [15:0] address);
    return {TYPE_READ, 12'h0, address};
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    int unused;
    logic [31:0] words [$];
    words = {write_header(address), value};
    send_packet(words, unused);
  endtask

  task automatic read_register(logic [15:0] address, logic [31:0] value);
    int unused;
    logic [31:0] words [$];
    expect_reply(address, value);
    words = {read_header(address)};
    send_packet(words, unused);
  endtask

  // A word is offered until taken or until the link domain enters reset.
  task automatic offer_word(logic [31:0] word, output bit taken, output int transfer_cycle);
    if (link_clk !== 1'b0)
      @(negedge link_clk);
    link_in_data = word;
    link_in_valid = 1'b1;
    taken = 1'b0;
    forever begin
      @(posedge link_clk);
      if (!link_rst_n) begin
        link_idle();
        return;
      end
      if (link_in_ready === 1'b1) begin
        taken = 1'b1;
        transfer_cycle = cycle;
        return;
      end
    end
  endtask

  // Status packets seen in raw mode: whole ID packets (a pad word allowed as the value where padded is
  // set), ending with the reply to final_address.
  task automatic check_raw(logic [15:0] final_address, logic [31:0] final_value, bit padded, string where);
    int position = 0;
    bit found = 1'b0;
    while (position + 1 < raw_words.size()) begin
      automatic logic [31:0] header = raw_words[position];
      automatic logic [31:0] value = raw_words[position + 1];
      if (header[31:28] != TYPE_STATUS) begin
        fail($sformatf("%s: word %0d (%08x) is not a status header", where, position, header));
        break;
      end
      if (header[15:0] == final_address && position + 2 == raw_words.size()) begin
        if (value !== final_value)
          fail($sformatf("%s: read of %04x returns %08x, expected %08x", where, final_address, value, final_value));
        found = 1'b1;
      end else if (header[15:0] == REG_ID) begin
        if (value !== ID_VALUE && !(padded && value === 32'h0))
          fail($sformatf("%s: ID packet carries %08x", where, value));
      end else
        fail($sformatf("%s: unexpected status packet %08x %08x", where, header, value));
      position += 2;
    end
    if (!found)
      fail($sformatf("%s: reply to %04x missing, %0d words seen", where, final_address, raw_words.size()));
    raw_words = {};
  endtask

  task automatic raw_read(logic [15:0] address, logic [31:0] value, bit padded, string where);
    int unused;
    logic [31:0] words [$];
    words = {read_header(address)};
    send_packet(words, unused);
    repeat (120)
      @(posedge link_clk);
    check_raw(address, value, padded, where);
  endtask

  task automatic start_domains();
    fe_random = 1'b1;
    link_out_ready = 1'b1;
    reset_both_start();
    read_register(REG_ID, ID_VALUE);
    read_register(REG_CHANNELS, CHANNELS);
    wait_replies(400);
  endtask

  localparam logic [31:0] btrain_header = {TYPE_BTRAIN, 28'h0};

  // a load into channel 0's table whose words look like register writes if parsed as packets
  function automatic logic [31:0] decoy_word(int index);
    return index % 2 == 0 ? write_header(REG_LOOP_CHANNEL) : 32'h5;
  endfunction

  // R5, core reset alone: cut table load continued by the host, cut status packet padded
  task automatic test_reset_core();
    int unused;
    bit taken;
    start_domains();
    write_register(REG_PHASE_SETPOINT, 32'h1111);
    read_register(REG_PHASE_SETPOINT, 32'h1111);
    wait_replies(400);

    // inbound: core reset in mid-table-load, host continues the packet
    begin
      logic [31:0] header = {TYPE_LOAD, 4'h0, 6'h0, 9'd0, 9'd63};
      send_word(header, unused);
      for (int i = 0; i < 64; i++) begin
        if (i == 20) begin
          core_pulse_wait = 0;
          -> core_pulse_request;
        end
        send_word(decoy_word(i), unused);
      end
      link_idle();
      read_register(REG_LOOP_CHANNEL, 32'h0);
      read_register(REG_PHASE_SETPOINT, 32'h0);
      read_register(REG_STATUS, 32'h0);
      write_register(REG_PHASE_SETPOINT, 32'h2222);
      read_register(REG_PHASE_SETPOINT, 32'h2222);
      wait_replies(800);
    end

    // outbound: core reset after the header of a status packet is taken
    for (int attempt = 0; attempt < 4; attempt++) begin
      raw_mode = 1'b1;
      link_out_ready = 1'b0;
      read_register(REG_ID, ID_VALUE);
      void'(expected.pop_back());
      wait (link_out_valid === 1'b1);
      @(negedge link_clk);
      link_out_ready = 1'b1;
      @(negedge link_clk);
      link_out_ready = 1'b0;
      repeat (attempt)
        @(negedge link_clk);
      pulse_core_reset();
      // access in the first link cycle after the reset ends
      link_out_ready = 1'b1;
      raw_read(REG_CHANNELS, CHANNELS, 1'b1, $sformatf("status cut by core reset, attempt %0d", attempt));
      if (raw_words.size() != 0)
        fail("words left over after a cut status packet");
      raw_mode = 1'b0;
      read_sent_cycle = {};
    end

    // core reset in each core cycle of a write crossing to the core
    for (int offset = 0; offset < 24; offset++) begin
      int transfer;
      logic [31:0] words [$];
      words = {write_header(REG_PHASE_SETPOINT), 32'h3000 + offset};
      send_packet(words, transfer);
      repeat (offset)
        @(posedge core_clk);
      #(1.3 + 0.37 * offset);
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      read_register(REG_PHASE_SETPOINT, 32'h0);
      read_register(REG_ID, ID_VALUE);
      wait_replies(800);
    end

    // core reset in each cycle of a status packet crossing to the link
    raw_mode = 1'b1;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] words [$];
      words = {read_header(REG_ID)};
      send_packet(words, unused);
      repeat (offset)
        @(posedge core_clk);
      #(1.3 + 0.41 * offset);
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      raw_read(REG_CHANNELS, CHANNELS, 1'b1, $sformatf("core reset %0d cycles after a read", offset));
    end
    raw_mode = 1'b0;
    read_sent_cycle = {};

    // mid-traffic with front-end samples and B-train packets, then an access at once
    for (int round = 0; round < 4; round++) begin
      core_pulse_wait = 30 + 17 * round;
      -> core_pulse_request;
      for (int i = 0; i < 40; i++) begin
        logic [31:0] words [$];
        words = {btrain_header, 32'($urandom) & 32'hFFFFFF};
        for (int k = 0; k < words.size(); k++)
          send_word(words[k], unused);
        link_idle();
      end
      write_register(REG_LOOP_CHANNEL, 32'h2);
      read_register(REG_LOOP_CHANNEL, 32'h2);
      read_register(REG_STATUS, 32'h0);
      wait_replies(800);
    end
  endtask

  // R5, link reset alone: no stale FIFO word reaches a register waiting for its data word
  task automatic test_reset_link();
    int unused;
    bit taken;
    start_domains();
    drive_kept = 1'b1;
    write_register(REG_LOOP_CHANNEL, 32'h3);
    write_register(REG_PHASE_SETPOINT, 32'h1111);
    read_register(REG_PHASE_SETPOINT, 32'h1111);
    wait_replies(400);

    // inbound: link reset in mid-table-load, the host starts again with a header
    begin
      logic [31:0] header = {TYPE_LOAD, 4'h0, 6'h0, 9'd0, 9'd63};
      int transfer;
      send_word(header, unused);
      for (int i = 0; i < 20; i++)
        send_word(decoy_word(i), unused);
      link_idle();
      pulse_link_reset();
      read_register(REG_LOOP_CHANNEL, 32'h3);
      read_register(REG_PHASE_SETPOINT, 32'h1111);
      read_register(REG_STATUS, 32'h0);
      wait_replies(800);
    end

    // a write header whose data word never comes: nothing stale may reach the register
    for (int offset = 0; offset < 24; offset++) begin
      send_word(write_header(REG_LOOP_CHANNEL), unused);
      link_idle();
      repeat (offset % 8)
        @(posedge core_clk);
      #(1.3 + 0.53 * offset);
      link_rst_n = 1'b0;
      #(RESET_NS);
      link_rst_n = 1'b1;
      // a read header offered in the first cycle would write 6 if taken as the data word
      read_register(REG_LOOP_CHANNEL, 32'h3);
      read_register(REG_PHASE_SETPOINT, 32'h1111);
      wait_replies(800);
    end

    // link reset in each cycle of a write crossing to the core: the write is made or dropped whole
    for (int offset = 0; offset < 24; offset++) begin
      int transfer;
      logic [31:0] words [$];
      logic [31:0] value = 32'h4000 + offset;
      words = {write_header(REG_RADIAL_SETPOINT), value};
      send_packet(words, transfer);
      repeat (offset)
        @(posedge core_clk);
      #(1.3 + 0.29 * offset);
      link_rst_n = 1'b0;
      #(RESET_NS);
      link_rst_n = 1'b1;
      begin
        reply_t reply;
        reply.kind = REPLY_EITHER;
        reply.poll = 1'b0;
        reply.address = REG_RADIAL_SETPOINT;
        reply.first = value;
        reply.second = offset == 0 ? 32'h0 : 32'h4000 + offset - 1;
        expected.push_back(reply);
        words = {read_header(REG_RADIAL_SETPOINT)};
        send_packet(words, unused);
      end
      // settle the register so the next offset has a known old value
      write_register(REG_RADIAL_SETPOINT, value);
      wait_replies(800);
    end

    // link reset in each cycle of a status packet crossing to the link: whole packets only afterwards
    raw_mode = 1'b1;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] words [$];
      words = {read_header(REG_ID)};
      send_packet(words, unused);
      repeat (offset)
        @(posedge core_clk);
      #(1.3 + 0.61 * offset);
      link_rst_n = 1'b0;
      #(RESET_NS);
      link_rst_n = 1'b1;
      raw_read(REG_CHANNELS, CHANNELS, 1'b0, $sformatf("link reset %0d cycles after a read", offset));
    end

    // outbound cut after the header: the host restarts its framing
    for (int attempt = 0; attempt < 3; attempt++) begin
      link_out_ready = 1'b0;
      begin
        logic [31:0] words [$];
        words = {read_header(REG_ID)};
        send_packet(words, unused);
      end
      wait (link_out_valid === 1'b1);
      @(negedge link_clk);
      link_out_ready = 1'b1;
      @(negedge link_clk);
      link_out_ready = 1'b0;
      raw_words = {};
      pulse_link_reset();
      link_out_ready = 1'b1;
      raw_read(REG_CHANNELS, CHANNELS, 1'b0, $sformatf("status cut by link reset, attempt %0d", attempt));
    end
    raw_mode = 1'b0;
    read_sent_cycle = {};

    // link reset alone in mid-traffic: the core keeps its registers and its drive
    write_register(REG_PHASE_SETPOINT, 32'h6543);
    for (int round = 0; round < 3; round++) begin
      raw_mode = 1'b1;
      traffic_on = 1'b1;
      traffic_writes = 1'b0;
      repeat (600 + 350 * round)
        @(posedge core_clk);
      #(1.3 + 2.9 * round);
      link_rst_n = 1'b0;
      traffic_on = 1'b0;
      #(RESET_NS);
      link_rst_n = 1'b1;
      raw_read(REG_PHASE_SETPOINT, 32'h6543, 1'b0, $sformatf("link reset in traffic, round %0d", round));
      raw_mode = 1'b0;
      read_sent_cycle = {};
    end
    traffic_writes = 1'b1;
    drive_kept = 1'b0;

    // link reset in each cycle of a status packet crossing to the link, then a core reset alone: the
    // link reset restarted the outbound framing, so the core reset pads nothing and the host sees whole
    // packets only, each starting with its header
    raw_mode = 1'b1;
    // packet in progress only for about one link cycle, so the link reset steps by half a core cycle
    for (int step = 0; step < 48; step++) begin
      logic [31:0] words [$];
      words = {read_header(REG_ID)};
      send_packet(words, unused);
      repeat (step / 2)
        @(posedge core_clk);
      #(1.3 + core_period / 2.0 * (step % 2) + 0.31 * step);
      link_rst_n = 1'b0;
      #(RESET_NS);
      link_rst_n = 1'b1;
      repeat (step % 3 * 8)
        @(posedge link_clk);
      pulse_core_reset();
      raw_read(REG_CHANNELS, CHANNELS, 1'b0,
               $sformatf("core reset after a link reset %0d half core cycles after a read", step));
    end
    raw_mode = 1'b0;
    read_sent_cycle = {};
  endtask

  // both resets: random start state, mid-traffic, together, and in each cycle of a transfer
  bit traffic_on = 1'b0;
  bit traffic_writes = 1'b1;
  bit trace_traffic = 1'b0;

  initial
    forever begin
      wait (traffic_on);
      random_traffic();
    end

  task automatic random_traffic();
    int transfer;
    bit taken;
    while (traffic_on) begin
      logic [31:0] words [$];
      logic [31:0] header;
      case ($urandom % 6)
        0: words = traffic_writes ? {write_header(16'($urandom % 16)), $urandom} : {read_header(REG_ID)};
        1: words = {read_header(REG_ID)};
        2: begin
          header = {TYPE_BTRAIN, 28'h0};
          words = {header, $urandom};
        end
        3: begin
          header = {TYPE_EVENT, 20'h0, 8'($urandom % 4)};
          words = {header, $urandom};
        end
        4: begin
          header = {TYPE_LOAD, 4'($urandom % 10), 6'h0, 9'($urandom), 9'd7};
          words = {header};
          repeat (8)
            words.push_back($urandom);
        end
        default: begin
          // unknown packet types only, one word each
          header = $urandom;
          if (header[31:28] >= 4'h1 && header[31:28] <= 4'h5)
            header[31:28] = 4'h6 + 4'(header[30:28]);
          words = {header};
        end
      endcase
      if (trace_traffic)
        $display("traffic %0d ns: %p", $time, words);
      foreach (words[i]) begin
        offer_word(words[i], taken, transfer);
        if (!taken)
          break;
      end
      link_idle();
      if (!link_rst_n)
        wait (link_rst_n === 1'b1);
    end
  endtask

  task automatic check_reset_values(string where);
    read_register(REG_ID, ID_VALUE);
    read_register(REG_CHANNELS, CHANNELS);
    read_register(REG_STATUS, 32'h0);
    read_register(REG_CHANNEL_STOP, (1 << CHANNELS) - 1);
    read_register(REG_LOOP_ENABLE, 32'h0);
    read_register(REG_LOOP_CHANNEL, 32'h0);
    read_register(REG_PHASE_SETPOINT, 32'h0);
    read_register(REG_FREQUENCY, 32'h0);
    read_register(REG_MASTER_PHASE, 32'h0);
    wait_replies(1000);
    if (errors > 0)
      $display("after %s", where);
  endtask

  task automatic test_reset_both();
    int unused;
    fe_random = 1'b1;
    for (int round = 0; round < 3; round++) begin
      // random traffic from whatever state the last round left, then both resets at once
      if (round == 0) begin
        #48;
        armed = 1'b1;
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
      end
      raw_mode = 1'b1;
      out_random = 1'b1;
      traffic_on = 1'b1;
      repeat (1500 + 700 * round)
        @(posedge core_clk);
      #(1.3 + 1.7 * round);
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      traffic_on = 1'b0;
      #(RESET_NS);
      out_random = 1'b0;
      link_out_ready = 1'b1;
      core_rst_n = 1'b1;
      link_rst_n = 1'b1;
      raw_read(REG_CHANNELS, CHANNELS, 1'b0, $sformatf("both resets in traffic, round %0d", round));
      raw_mode = 1'b0;
      read_sent_cycle = {};
      check_reset_values($sformatf("round %0d of random traffic", round));
    end

    // both resets in each cycle of a write crossing between the clocks
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] words [$];
      words = {write_header(REG_PHASE_SETPOINT), 32'h5000 + offset};
      send_packet(words, unused);
      repeat (offset)
        @(posedge core_clk);
      #(1.3 + 0.47 * offset);
      core_rst_n = 1'b0;
      #(1.3 + 0.11 * offset);
      link_rst_n = 1'b0;
      #(RESET_NS);
      link_rst_n = 1'b1;
      #(1.3 + 0.13 * offset);
      core_rst_n = 1'b1;
      read_register(REG_PHASE_SETPOINT, 32'h0);
      read_register(REG_ID, ID_VALUE);
      wait_replies(800);
    end

    // overlapping resets released in either order
    for (int order = 0; order < 2; order++) begin
      write_register(REG_LOOP_CHANNEL, 32'h1);
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      #(RESET_NS);
      if (order == 0)
        core_rst_n = 1'b1;
      else
        link_rst_n = 1'b1;
      #(RESET_NS / 2);
      core_rst_n = 1'b1;
      link_rst_n = 1'b1;
      read_register(REG_LOOP_CHANNEL, 32'h0);
      wait_replies(800);
    end
    fe_random = 1'b0;
  endtask

  // COMMIT write right behind a machine-cycle-start event
  // A read burst beyond the queue depth keeps the decoder waiting while the packets under test pile up
  // in the inbound FIFO, so that they are then decoded one word a cycle. The master phase runs on at a
  // fixed frequency until a B-train sample behind the write selects a zero breakpoint, and the distance
  // it covers from a read ahead of the event counts the cycles that the write was held. With
  // link_out_ready low, eight reads fill the outbound FIFO and the read queue, and the ninth holds up
  // the decoder.
  localparam logic [31:0] HOLD_STEP = 32'h0000_1000;
  localparam int BURST_READS = 9;

  function automatic logic [31:0] event_header(logic [7:0] code);
    return {TYPE_EVENT, 20'h0, code};
  endfunction

  function automatic logic [31:0] load_header(logic [3:0] code, int words);
    return {TYPE_LOAD, code, 6'h0, 9'd0, 9'(words - 1)};
  endfunction

  // replies that the test judges itself, from poll_value and poll_cycle
  task automatic expect_any(logic [15:0] address);
    reply_t reply;
    reply.kind = REPLY_RANGE;
    reply.poll = 1'b1;
    reply.address = address;
    reply.first = 32'h0;
    reply.second = 32'hFFFFFFFF;
    expected.push_back(reply);
  endtask

  task automatic read_any(logic [15:0] address);
    int unused;
    logic [31:0] words [$];
    expect_any(address);
    words = {read_header(address)};
    send_packet(words, unused);
  endtask

  // the read header goes as the next word, with no idle link cycle before or after it
  task automatic read_next(logic [15:0] address);
    int transfer;
    expect_any(address);
    send_word(read_header(address), transfer);
    read_sent_cycle.push_back(transfer);
  endtask

  task automatic hold_round(logic [31:0] write_words [$], output logic [31:0] travel);
    int unused;
    logic [31:0] words [$];
    logic [31:0] start_phase;

    // running frequency, breakpoint 2
    words = {btrain_header, 32'h010000};
    send_packet(words, unused);
    repeat (40)
      @(posedge core_clk);
    read_register(REG_FREQUENCY, HOLD_STEP);
    wait_replies(400);

    // burst, then the packets under test
    poll_value = {};
    poll_cycle = {};
    @(negedge link_clk);
    link_out_ready = 1'b0;
    for (int i = 0; i < BURST_READS; i++)
      read_register(REG_ID, ID_VALUE);
    read_any(REG_MASTER_PHASE);
    words = {event_header(8'h01), 32'h0};
    foreach (write_words[i])
      words.push_back(write_words[i]);
    words.push_back(btrain_header);
    words.push_back(32'h0);
    send_packet(words, unused);
    repeat (40)
      @(posedge link_clk);
    @(negedge link_clk);
    link_out_ready = 1'b1;
    wait_replies(2000);

    // master phase once the zero frequency has landed, read twice to see it stand
    repeat (40)
      @(posedge core_clk);
    read_register(REG_FREQUENCY, 32'h0);
    read_any(REG_MASTER_PHASE);
    read_any(REG_MASTER_PHASE);
    wait_replies(800);
    if (poll_value.size() != 3)
      fail($sformatf("%0d master phase replies, expected 3", poll_value.size()));
    else begin
      if (poll_value[2] !== poll_value[1])
        fail($sformatf("master phase moves at zero frequency, %08x then %08x", poll_value[1], poll_value[2]));
      travel = poll_value[1] - poll_value[0];
    end
  endtask

  task automatic test_commit_hold();
    int unused;
    logic [31:0] words [$];
    logic [31:0] travel [4];
    int plain_cycles;
    int commit_cycles;
    start_domains();

    // program with 0 at breakpoint 0 and HOLD_STEP at breakpoint 2, one phase step at h = 1
    words = {load_header(4'd8, 4), 32'h0, 32'h0, HOLD_STEP, HOLD_STEP};
    send_packet(words, unused);
    words = {load_header(4'd9, 8), 32'h8000_0000};
    for (int k = 1; k < 8; k++)
      words.push_back(32'h1);
    send_packet(words, unused);
    write_register(REG_COMMIT, 32'h3);
    words = {event_header(8'h01), 32'h0};
    send_packet(words, unused);
    expect_reply(REG_STATUS, 32'h0C0, REPLY_EITHER, 32'h1C0);
    words = {read_header(REG_STATUS)};
    send_packet(words, unused);
    wait_replies(400);

    // a plain write, then COMMIT writes of nothing and of the program shadow
    hold_round({write_header(REG_PHASE_SETPOINT), 32'h0123}, travel[0]);
    hold_round({write_header(REG_COMMIT), 32'h0}, travel[1]);
    hold_round({write_header(REG_PHASE_SETPOINT), 32'h0123}, travel[2]);
    hold_round({write_header(REG_COMMIT), 32'h1}, travel[3]);
    plain_cycles = travel[0] / HOLD_STEP;
    commit_cycles = travel[1] / HOLD_STEP;
    $display("commit_hold: master phase runs %0d cycles behind a plain write, %0d behind a COMMIT write",
             plain_cycles, commit_cycles);
    if (travel[0] % HOLD_STEP != 0 || travel[1] % HOLD_STEP != 0)
      fail($sformatf("master phase travels %08x and %08x, not whole cycles", travel[0], travel[1]));
    if (travel[2] !== travel[0] || travel[3] !== travel[1])
      fail($sformatf("repeated rounds travel %08x/%08x and %08x/%08x", travel[0], travel[2], travel[1], travel[3]));
    if (commit_cycles - plain_cycles < 1 || commit_cycles - plain_cycles > 2)
      fail($sformatf("COMMIT write behind the event held %0d cycles longer than a plain write",
                     commit_cycles - plain_cycles));

    // the last COMMIT came after the event, so the program shadow stays committed
    expect_reply(REG_STATUS, 32'h0DC, REPLY_EITHER, 32'h1DC);
    words = {read_header(REG_STATUS)};
    send_packet(words, unused);
    read_register(REG_PHASE_SETPOINT, 32'h0123);
    wait_replies(400);
  endtask

  // STATUS read right behind a machine-cycle-start event
  // A read follows the event in packet order, so it must show the whole of the event's effect however
  // few core cycles behind it the read is decoded. Both phase banks hold one record with the longest
  // wait, so that the sequencer never switches and sequencer_done stays low.
  realtime core_rise = 0.0;

  always @(posedge core_clk)
    core_rise = $realtime;

  // waits for a rising link edge in the given sixth of the core period
  task automatic align_link(int step);
    do
      @(posedge link_clk);
    while (int'($floor(($realtime - core_rise) / core_period * 6.0)) != step);
  endtask

  function automatic logic [31:0] status_word(logic [1:0] bank, logic [1:0] committed, logic [1:0] kept);
    return {24'h0, bank, committed, kept, 2'b00};
  endfunction

  // bit 0 is the frequency program, bit 1 the phase table
  logic [1:0] bank_state = 2'b00;
  logic [1:0] kept_state = 2'b00;

  task automatic machine_cycle_start(logic [1:0] commit);
    int unused;
    logic [31:0] words [$];
    if (commit != 2'b00)
      write_register(REG_COMMIT, 32'(commit));
    words = {event_header(8'h01), 32'h0};
    send_packet(words, unused);
    bank_state ^= commit;
    kept_state |= ~commit;
  endtask

  task automatic test_status_event();
    int unused;
    logic [31:0] words [$];
    int distances [16] = '{default: 0};
    int cases = 0;
    int wrong = 0;
    start_domains();

    // one record that never ends in both phase banks
    words = {load_header(4'd9, 8), 32'h00FF_FFFF};
    repeat (7)
      words.push_back(32'h0);
    send_packet(words, unused);
    machine_cycle_start(2'b10);
    send_packet(words, unused);
    read_register(REG_STATUS, status_word(bank_state, 2'b00, kept_state));
    wait_replies(400);

    for (int commit = 0; commit < 4; commit++)
      for (int banks = 0; banks < 4; banks++)
        for (int kept = 0; kept < 2; kept++)
          for (int variant = 0; variant < 10; variant++) begin
            int setup;
            int gap;
            int step;
            int event_cycle;
            logic [1:0] new_bank;
            logic [1:0] new_kept;
            logic [31:0] old_status;
            logic [31:0] new_status;
            string label;
            string kept_text;

            // start state: the banks given, both kept bits set or both clear
            if (bank_state != 2'(banks))
              machine_cycle_start(bank_state ^ 2'(banks));
            if (kept == 1 && kept_state != 2'b11)
              machine_cycle_start(2'b00);
            if (kept == 0 && kept_state != 2'b00) begin
              write_register(REG_STATUS, 32'h0000_000C);
              kept_state = 2'b00;
            end
            old_status = status_word(bank_state, 2'(commit), kept_state);
            new_bank = bank_state ^ 2'(commit);
            new_kept = kept_state | ~2'(commit);
            new_status = status_word(new_bank, 2'b00, new_kept);
            // every sixth of the core period with the reads right behind the event, two with idle cycles
            setup = 8 * commit + 2 * banks + kept;
            if (variant < 6) begin
              gap = 0;
              step = variant;
            end else begin
              gap = (variant - 4) / 2;
              step = (setup + 3 * (variant % 2)) % 6;
            end
            if (kept == 1)
              kept_text = "set";
            else
              kept_text = "clear";
            label = $sformatf("COMMIT %0d, program bank %0d, phase bank %0d, kept bits %s, %0d idle link cycles",
                              commit, bank_state[0], bank_state[1], kept_text, gap);
            label = {label, $sformatf(", %08x before the event", old_status)};

            // COMMIT, event and two reads at one word a link cycle, then a late read
            poll_value = {};
            poll_cycle = {};
            align_link(step);
            words = {write_header(REG_COMMIT), 32'(commit), event_header(8'h01), 32'h0};
            send_packet(words, event_cycle, 1'b1);
            if (gap > 0) begin
              link_idle();
              repeat (gap)
                @(negedge link_clk);
            end
            read_next(REG_STATUS);
            read_next(REG_STATUS);
            link_idle();
            repeat (8)
              @(posedge link_clk);
            read_any(REG_STATUS);
            wait_replies(400);

            if (poll_value.size() != 3)
              fail($sformatf("%s: %0d STATUS replies, expected 3", label, poll_value.size()));
            foreach (poll_value[i]) begin
              automatic int distance = poll_cycle[i] - event_cycle;
              if (i < 2 && distance >= 0 && distance < 16)
                distances[distance]++;
              if (poll_value[i] !== new_status) begin
                wrong++;
                fail($sformatf("%s: read taken in core cycle %0d (event + %0d) returns STATUS %08x, due %08x",
                               label, poll_cycle[i], distance, poll_value[i], new_status));
              end
            end
            bank_state = new_bank;
            kept_state = new_kept;
            cases++;
          end

    // the reads must have met the event at every distance from 1 to 8 core cycles
    begin
      string counts = "";
      for (int distance = 1; distance <= 8; distance++) begin
        counts = {counts, $sformatf(" %0d:%0d", distance, distances[distance])};
        if (distances[distance] == 0)
          fail($sformatf("no read taken %0d core cycles behind an event", distance));
      end
      $display("status_event: %0d cases, %0d wrong replies, reads by core cycles behind the event%s", cases, wrong,
               counts);
    end
  endtask

  // CHANNEL_STATE reads across switches
  // Every record has wait 0, so a switch comes at every frame boundary, and each record gives every
  // channel a harmonic number and an offset that no other record uses, so that a reply mixing two
  // records matches none. The burst of reads at each boundary starts one core cycle later than the
  // one before, so the bursts sweep the switch.
  localparam int RECORDS = 32;
  localparam int BURST = 4;
  localparam int SWEEP_START = -12;

  function automatic logic [31:0] record_state(int record, int channel);
    return {16'((record + 1) * 16'h0745 + channel * 16'h2000), 8'h0, 8'(1 + record + RECORDS * channel)};
  endfunction

  function automatic int record_of(logic [31:0] value, int channel);
    for (int record = 0; record < RECORDS; record++)
      if (value === record_state(record, channel))
        return record;
    return -1;
  endfunction

  task automatic test_state_switch();
    int unused;
    logic [31:0] words [$];
    logic [31:0] held [CHANNELS];
    start_domains();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_CHANNEL_STATE + 16'(channel), 32'h0);
      held[channel] = 32'h0;
    end
    wait_replies(400);

    // records for all seven channel words, a switch at the end of each
    words = {load_header(4'd9, 8 * RECORDS)};
    for (int record = 0; record < RECORDS; record++) begin
      words.push_back(32'h0);
      for (int word = 1; word < 8; word++)
        words.push_back(record_state(record, word - 1));
    end
    send_packet(words, unused);
    write_register(REG_COMMIT, 32'h2);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      int event_cycle;
      int first;
      int old_offset = -1000;
      int new_offset = 1000;
      int first_change = 1000;
      int earliest = 1000;
      int latest = -1000;
      int wrong = 0;
      bit read_at [int];
      write_register(REG_CHANNEL_STOP, 32'(((1 << CHANNELS) - 1) & ~(1 << channel)));

      // the event early in a frame, so that the first switch comes at the next boundary
      wait_core_cycle(FRAME * (cycle / FRAME + 1) + 24);
      words = {event_header(8'h01), 32'h0};
      send_packet(words, event_cycle);
      first = FRAME * (event_cycle / FRAME + 1);

      poll_value = {};
      poll_cycle = {};
      for (int record = 0; record < RECORDS; record++) begin
        wait_core_cycle(first + FRAME * record + SWEEP_START + record);
        repeat (BURST)
          read_next(REG_CHANNEL_STATE + 16'(channel));
        link_idle();
      end
      wait_replies(800);

      if (poll_value.size() != BURST * RECORDS)
        fail($sformatf("channel %0d: %0d CHANNEL_STATE replies, expected %0d", channel, poll_value.size(),
                       BURST * RECORDS));
      else
        foreach (poll_value[i]) begin
          automatic int record = i / BURST;
          automatic int offset = poll_cycle[i] - (first + FRAME * record);
          automatic logic [31:0] old_state = record == 0 ? held[channel] : record_state(record - 1, channel);
          automatic logic [31:0] new_state = record_state(record, channel);
          automatic string taken;
          taken = $sformatf("channel %0d, switch of record %0d: read taken in core cycle %0d (boundary %0d %s %0d)",
                            channel, record, poll_cycle[i], first + FRAME * record, offset < 0 ? "-" : "+",
                            offset < 0 ? -offset : offset);
          read_at[offset] = 1'b1;
          if (offset < earliest)
            earliest = offset;
          if (offset > latest)
            latest = offset;
          if (poll_value[i] !== old_state && offset < first_change)
            first_change = offset;
          if (poll_value[i] === new_state) begin
            if (offset < new_offset)
              new_offset = offset;
          end else if (poll_value[i] === old_state) begin
            if (i % BURST > 0 && poll_value[i - 1] !== old_state) begin
              wrong++;
              fail($sformatf("%s returns to the old state %08x", taken, old_state));
            end
            if (offset > old_offset)
              old_offset = offset;
          end else begin
            automatic int found = record_of(poll_value[i], channel);
            wrong++;
            fail($sformatf("%s returns CHANNEL_STATE %08x (%s), %08x before the switch and %08x after it",
                           taken, poll_value[i], found < 0 ? "no record's pair" : $sformatf("record %0d", found),
                           old_state, new_state));
          end
        end

      // the sweep must cross the switch and cover the cycles around it
      if (old_offset == -1000 || new_offset == 1000)
        fail($sformatf("channel %0d: the reads never see both sides of a switch", channel));
      else
        for (int offset = first_change - 4; offset <= first_change + 4; offset++)
          if (!read_at.exists(offset))
            fail($sformatf("channel %0d: no read %0d core cycles from a boundary", channel, offset));
      $display("state_switch: channel %0d, %0d wrong replies, reads from %0d to %0d core cycles after the boundaries",
               channel, wrong, earliest, latest);
      $display("state_switch: channel %0d, first change at %0d, old state last at %0d, new state first at %0d",
               channel, first_change, old_offset, new_offset);
      for (int other = 0; other < CHANNELS; other++)
        held[other] = record_state(RECORDS - 1, other);
    end
  endtask

  // radial error at full scale, and loops enabled one at a time
  // A frame of samples at -8192, all valid, gives B = 2^33, the top of its 34 bits. The loops run
  // with the frequency word at zero, a reference phase loaded and every channel stopped, so that
  // the synchro and radial errors are fixed and the phase error is that of the zero-input phase.
  localparam logic [13:0] FULL_SCALE = 14'h2000;

  function automatic logic [31:0] radial_full_scale(logic [15:0] setpoint);
    longint square_sum = longint'(FRAME) * 8192 * 8192;
    longint error = (0 - ((longint'(signed'(setpoint)) * square_sum) >>> 15)) >>> 16;
    if (error > 32767)
      error = 32767;
    if (error < -32768)
      error = -32768;
    return {16'h0, 16'(error)};
  endfunction

  function automatic logic [15:0] gain_address(int loop, bit integral);
    case (loop)
      0: return integral ? REG_PHASE_KI : REG_PHASE_KP;
      1: return integral ? REG_SYNCHRO_KI : REG_SYNCHRO_KP;
      default: return integral ? REG_RADIAL_KI : REG_RADIAL_KP;
    endcase
  endfunction

  task automatic set_gains(logic [15:0] proportional [3], logic [15:0] integral [3]);
    write_register(REG_LOOP_ENABLE, 32'h0);
    for (int loop = 0; loop < 3; loop++) begin
      write_register(gain_address(loop, 1'b0), {16'h0, proportional[loop]});
      write_register(gain_address(loop, 1'b1), {16'h0, integral[loop]});
    end
  endtask

  // I = Q = 0 leaves x = y = 0, so every rotation takes the y >= 0 branch and z ends at the sum of t(i)
  function automatic logic [15:0] zero_input_phase();
    int total = 0;
    for (int i = 0; i < 16; i++)
      total += int'($floor(65536.0 * $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979) + 0.5));
    return 16'(total);
  endfunction

  task automatic test_loop_limits();
    int unused;
    logic [31:0] words [$];
    logic [15:0] setpoints [2] = '{16'h0100, 16'hFF00};
    start_domains();
    fe_random = 1'b0;
    @(negedge core_clk);
    fe_sum = FULL_SCALE;
    fe_delta = '0;
    fe_valid = 1'b1;

    // radial error of whole frames at full scale, for a setpoint of either sign
    foreach (setpoints[i]) begin
      write_register(REG_RADIAL_SETPOINT, {16'h0, setpoints[i]});
      repeat (3 * FRAME)
        @(posedge core_clk);
      read_register(REG_RADIAL_ERROR, radial_full_scale(setpoints[i]));
      wait_replies(400);
    end

    // stopped channels demodulate with sin = cos = 0, so even a full-scale beam sum leaves every
    // channel at the zero-input phase and magnitude 0
    for (int channel = 0; channel < CHANNELS; channel++)
      read_register(REG_BEAM_PHASE + 16'(channel), {16'h0, zero_input_phase()});
    wait_replies(400);

    // a disabled loop gives u = 0 whatever its gains and error, so with only the enabled loop's
    // gains at zero the correction stays zero
    words = {event_header(8'h02), 32'h0040_0000};
    send_packet(words, unused);
    for (int loop = 0; loop < 3; loop++) begin
      logic [15:0] proportional [3] = '{16'h7FFF, 16'h7FFF, 16'h7FFF};
      logic [15:0] integral [3] = '{16'h0100, 16'h0100, 16'h0100};
      proportional[loop] = '0;
      integral[loop] = '0;
      set_gains(proportional, integral);
      write_register(REG_LOOP_ENABLE, 32'(1 << loop));
      repeat (3 * FRAME)
        @(posedge core_clk);
      for (int i = 0; i < 4; i++) begin
        read_register(REG_CORRECTION, 32'h0);
        repeat (FRAME / 2)
          @(posedge core_clk);
      end
      wait_replies(800);
    end

    // the synchro loop alone with a gain does move the correction
    begin
      logic [15:0] proportional [3] = '{16'h0, 16'h7FFF, 16'h0};
      logic [15:0] integral [3] = '{16'h0, 16'h0, 16'h0};
      set_gains(proportional, integral);
      write_register(REG_LOOP_ENABLE, 32'h2);
      repeat (3 * FRAME)
        @(posedge core_clk);
      poll_value = {};
      poll_cycle = {};
      read_any(REG_CORRECTION);
      wait_replies(400);
      if (poll_value.size() != 1 || poll_value[0] == 32'h0)
        fail("the synchro loop alone leaves the correction at zero");
    end
  endtask

  // Test mode: the reset synchronizers pass the pin reset straight through, so the drive starts
  // two core_clk edges earlier than in functional use. Status words are not judged while
  // test_mode is high, because its clock gates are open.
  task automatic edges_to_valid(bit mode, output int edges);
    @(negedge core_clk);
    test_mode = mode;
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edges = 0;
    do begin
      @(negedge core_clk);
      edges++;
    end while (drv_valid !== 1'b1 && edges < 4 * DRIVE_LATENCY);
  endtask

  task automatic test_test_mode();
    int functional_edges;
    int test_edges;
    start_domains();
    check_valid_timing = 1'b0;
    raw_mode = 1'b1;
    edges_to_valid(1'b0, functional_edges);
    edges_to_valid(1'b1, test_edges);
    $display("test_mode: drv_valid %0d core_clk edges after the reset pin rises, %0d in functional use",
             test_edges, functional_edges);
    if (drv_valid !== 1'b1)
      fail("drv_valid never rises after a core reset in test mode");
    else if (test_edges != functional_edges - 2)
      fail($sformatf("drv_valid rises %0d edges after the reset pin in test mode, %0d in functional use",
                     test_edges, functional_edges));

    // the link reset in test mode, then both resets in functional use and an access at once
    pulse_link_reset();
    @(negedge core_clk);
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge core_clk);
    raw_words = {};
    raw_mode = 1'b0;
    check_valid_timing = 1'b1;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    read_register(REG_ID, ID_VALUE);
    read_register(REG_CHANNELS, CHANNELS);
    wait_replies(400);
  endtask

  // selection and watchdog
  // A run can name several tests, separated by commas. They run in order, each from its own reset of both
  // domains, and the watchdog allows each its own time.

  string test_list;
  string run_tests [$];

  function automatic void split_tests();
    int first = 0;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    for (int index = 0; index <= test_list.len(); index++)
      if (index == test_list.len() || test_list[index] == ",") begin
        run_tests.push_back(test_list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  task automatic run_test();
    // workload: sustained run and its figures; switch: R1, R2, repeated machine cycle, stopped
    // channel, table reload and interpolation sweep; banks: R4, refusals, register map; program: R8,
    // R9, reference accumulator; loops: loop arithmetic; backpressure: R6; reset_*: R5 and the reset cases;
    // commit_hold: a COMMIT write held behind a machine-cycle-start event; loop_limits: radial error at
    // full scale, beam phase of stopped channels and disabled loops; test_mode: resets passed straight
    // through in test mode; status_event: STATUS read right behind a machine-cycle-start event;
    // state_switch: CHANNEL_STATE reads swept across switches
    case (test_name)
      "workload": begin
        run_case("workload");
        report_figures();
      end
      "switch", "banks", "program", "loops", "backpressure":
        run_case(test_name);
      "reset_core":
        test_reset_core();
      "reset_link":
        test_reset_link();
      "reset_both":
        test_reset_both();
      "commit_hold":
        test_commit_hold();
      "loop_limits":
        test_loop_limits();
      "test_mode":
        test_test_mode();
      "status_event":
        test_status_event();
      "state_switch":
        test_state_switch();
      default:
        fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    split_tests();
    void'($value$plusargs("dump_frame=%d", dump_frame));
    void'($value$plusargs("stop_start_bound=%d", stop_start_bound));
    trace_traffic = $test$plusargs("trace_traffic");
    foreach (run_tests[index]) begin
      test_name = run_tests[index];
      run_test();
    end
    finish_run();
  end

  initial begin
    #1ps;
    #(watchdog_ns * run_tests.size() * 1ns);
    fail("watchdog expired");
    finish_run();
  end
