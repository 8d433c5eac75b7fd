// Self-checking top-level testbench of gandera_ipr
`timescale 1ns/1ps

module automatic gandera_ipr_tb;

  import ipr_model_pkg::*;
  import ipr_stream_pkg::*;

  // Ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cmd_valid = 1'b0;
  logic [63:0]   cmd_data = '0;
  logic          cmd_ready;
  logic          res_valid = 1'b0;
  logic          res_picture_start = 1'b0;
  logic [3:0]    res_picture_id = '0;
  logic [191:0]  res_data = '0;
  logic          res_ready;
  logic          rec_valid;
  logic          rec_picture_start;
  logic [95:0]   rec_data;
  logic          rec_ready = 1'b0;
  logic [287:0]  xbus_in = '0;
  logic [287:0]  xbus_out;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  gandera_ipr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .res_valid         (res_valid),
    .res_picture_start (res_picture_start),
    .res_picture_id    (res_picture_id),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .rec_valid         (rec_valid),
    .rec_picture_start (rec_picture_start),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .xbus_in           (xbus_in),
    .xbus_out          (xbus_out),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Clock
  // The period comes from +period_ns in picoseconds, split so that high and low add up exactly.
  realtime high_time = 0.470;
  realtime low_time = 0.471;

  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // Test setup
  string test_name = "workload";
  int seed = 1;
  ipr_stream stream;
  ipr_model model;
  ipr_random link_rng;
  longint max_cycles = 400000;

  // Link timing
  int cmd_gap_pct = 0;
  int res_gap_pct = 0;
  int rec_stall_pct = 0;
  int burst_pct = 0;
  int burst_length = 1;

  // Directed holds, set by the scenario process
  int cmd_hold_at = -1;          // packet index not yet offered
  int res_hold_at = -1;          // TU index not yet started
  int reset_request = 0;         // cycles of rst_n low to apply
  bit rec_hold_low = 0;          // rec_ready forced low
  int res_late_tu = -1;          // beats of this TU and later, but its first, wait for res_late_until
  longint res_late_until = 0;
  bit scenario_done = 1;

  // Scoreboard types
  typedef struct {
    logic [95:0] data;
    bit picture_start;
    int tu;
    int beat;
  } expected_beat_t;

  typedef struct {
    logic [95:0] data;
    bit picture_start;
    longint cycle;
    longint index;              // place among the rec beats received
  } received_beat_t;

  typedef struct {
    logic [63:0] command;
    ipr_cfg_t cfg;
    int record;
  } command_t;

  typedef struct {
    logic [63:0] packet;
    int record;
  } packet_t;

  typedef struct {
    int record;
    int beat;
    bit picture_start;
    int picture_id;
    longint cycle;
  } residual_beat_t;

  typedef struct {
    logic [63:0] command;
    int record;
    int size;
    int x;
    int y;
    longint first_cycle;
    longint last_cycle;
    longint residual_cycle;     // last residual beat taken
    longint residual_first;     // first residual beat taken
    longint first_index;
    int gap_beat;               // first beat that left later than one cycle after the one before
    longint gap_cycles;
  } tu_info_t;

  expected_beat_t expected [$];
  received_beat_t received [$];
  tu_info_t tu_done [$];

  // What the tile keeps, modelled from the transfers
  typedef enum int {CMD_WAIT_CONFIG, CMD_WAIT_START, CMD_HOLD, CMD_RUN} command_state_t;
  typedef enum int {RES_WAIT_START, RES_HOLD, RES_RUN} residual_state_t;

  command_state_t command_state = CMD_WAIT_CONFIG;
  residual_state_t residual_state = RES_WAIT_START;
  ipr_cfg_t cfg_now;
  packet_t command_pending [$];
  residual_beat_t residual_pending [$];
  command_t command_candidate;
  int command_candidate_id = 0;
  residual_beat_t residual_candidate;
  command_t kept_commands [$];
  residual_beat_t kept_residuals [$];

  // Counters
  longint cycle = 0;
  int errors = 0;
  int printed = 0;
  int beats_received = 0;
  int tus_checked = 0;
  int tus_judged = 0;           // TUs under the consecutive-beat promise
  int directed_checked = 0;
  int resets_seen = 0;
  int commands_dropped = 0;
  int residual_beats_dropped = 0;
  int restarts [3] = '{0, 0, 0};  // numbers equal, residuals ahead, residuals behind
  int starts_without_config = 0;
  bit beat_held_at_reset = 0;
  bit acted = 0;
  bit first_after_reset = 0;
  longint last_activity = 0;
  longint last_cmd_transfer = 0;
  longint last_res_transfer = 0;
  longint stall_index = -1;     // rec beat held at the last edge with rec_ready low
  longint segment_first = 0;    // first rec beat after the last reset
  longint reset_edge = 0;       // cycle of the edge that first sampled rst_n low
  int resets_applied = -1;      // the power-on reset is 0

  // Failures name the case under way, and each case prints its own first 30. Beats that left
  // before a reset are judged under the case that the reset ends.
  string case_label = "";
  string label_before_reset = "";

  // Every run holds the tile to the full reset timing, from E+2 to H+2
  bit strict_reset = 1;

  // Beat gaps are judged in the TUs that the consecutive-beat promise covers
  bit gap_check = 0;

  // First TU of each picture of the reset run's links-apart cases, and each segment's first picture
  int apart_picture_first [$];
  int apart_segments [$];

  // Restart picture after each reset, and the next picture that each link offers when it acts
  int first_restart [int];
  int next_command_picture [$];
  int next_residual_picture [$];
  int offered_at_reset_edge [$];    // packet offered at the first edge in reset, -1 for none

  // Drivers
  int cmd_index = 0;
  int res_tu = 0;
  int res_beat = 0;
  int cmd_idle = 0;
  int res_idle = 0;
  int rec_idle = 0;
  int reset_low_left = 5;

  // Values of the previous falling edge, which decide the transfers at the rising edge after it
  bit last_cmd_valid = 0;
  bit last_cmd_ready = 0;
  bit last_res_valid = 0;
  bit last_res_ready = 0;
  bit last_rec_valid = 0;
  bit last_rec_ready = 0;
  bit last_rec_start = 0;
  logic [95:0] last_rec_data = '0;
  bit [3:0] reset_history = '0;

  // Each link at the two edges before the last, [0] the nearer, for the checks before a restart
  bit cmd_seen_valid [2] = '{0, 0};
  bit cmd_seen_ready [2] = '{0, 0};
  int cmd_seen_item [2] = '{-1, -1};
  bit res_seen_valid [2] = '{0, 0};
  bit res_seen_ready [2] = '{0, 0};
  int res_seen_item [2] = '{-1, -1};
  bit cmd_start_taken_before = 0;
  bit res_start_taken_before = 0;
  logic [287:0] xbus_history [2] = '{default: '0};

  function void fail(string message);
    errors++;
    if (printed < 30) begin
      if (case_label != "")
        $display("BENCH FAIL %s: %s", case_label, message);
      else
        $display("BENCH FAIL %s", message);
      printed++;
    end
  endfunction

  // The next edge, counted from E while rst_n is low and from H after it
  function string reset_edge_name();
    if (reset_history[1])
      return $sformatf("E+%0d", cycle + 1 - reset_edge);
    return "H+2";
  endfunction

  function string hex64(logic [63:0] value);
    return $sformatf("0x%016h", value);
  endfunction

  // Expected output
  function void compute_tu(command_t command, residual_beat_t beats [$]);
    ipr_block_t residual;
    ipr_block_t prediction;
    ipr_block_t reconstruction;
    tu_info_t info;
    ipr_tu record;
    int size;
    int per_row;

    size = 4 << command.command[61:60];
    per_row = size / 4;
    for (int c = 0; c < 3; c++)
      for (int row = 0; row < 32; row++)
        for (int column = 0; column < 32; column++)
          residual[c][row][column] = 0;

    foreach (beats[j]) begin
      ipr_tu source;
      int source_row;
      int source_column;
      source = stream.tus[beats[j].record];
      source_row = beats[j].beat / (source.size / 4);
      source_column = (beats[j].beat % (source.size / 4)) * 4;
      for (int c = 0; c < 3; c++)
        for (int p = 0; p < 4; p++)
          residual[c][j / per_row][(j % per_row) * 4 + p] = source.get_residual(c, source_row, source_column + p);
    end

    model.run_tu(command.command, command.cfg, residual, prediction, reconstruction);

    info.command = command.command;
    info.record = command.record;
    info.size = size;
    info.x = int'(command.command[47:38]) * 4;
    info.y = int'(command.command[37:28]) * 4;
    info.first_cycle = -1;
    info.last_cycle = -1;
    info.residual_cycle = 0;
    foreach (beats[j])
      if (beats[j].cycle > info.residual_cycle)
        info.residual_cycle = beats[j].cycle;
    info.residual_first = beats[0].cycle;
    info.first_index = -1;
    info.gap_beat = -1;
    info.gap_cycles = 0;
    tu_done.push_back(info);

    // Hand-derived values of the directed cases
    record = stream.tus[command.record];
    if (record.known.size() > 0 && record.command == command.command) begin
      int wrong;
      wrong = 0;
      for (int c = 0; c < 3; c++)
        for (int row = 0; row < size; row++)
          for (int column = 0; column < size; column++)
            if (record.get_known(c, row, column) >= 0 && record.get_known(c, row, column) != reconstruction[c][row][column]) begin
              if (wrong == 0)
                fail($sformatf("reference model gives %0d where the directed case expects %0d: command %s plane %0d x %0d y %0d",
                               reconstruction[c][row][column], record.get_known(c, row, column), hex64(command.command),
                               c, info.x + column, info.y + row));
              wrong++;
            end
    end

    for (int j = 0; j < size * size / 4; j++) begin
      expected_beat_t beat;
      beat.data = '0;
      for (int c = 0; c < 3; c++)
        for (int p = 0; p < 4; p++)
          beat.data[c * 32 + p * 8 +: 8] = 8'(reconstruction[c][j / per_row][(j % per_row) * 4 + p]);
      beat.picture_start = (j == 0) && command.command[22];
      beat.tu = tu_done.size() - 1;
      beat.beat = j;
      expected.push_back(beat);
    end
  endfunction

  // Beat comparison
  function void compare_beat(expected_beat_t want, received_beat_t got);
    tu_info_t info;
    ipr_tu record;
    int per_row;
    int row;
    int column;
    info = tu_done[want.tu];
    record = stream.tus[info.record];
    per_row = info.size / 4;
    row = want.beat / per_row;
    column = (want.beat % per_row) * 4;

    if (want.beat == 0) begin
      tu_done[want.tu].first_cycle = got.cycle;
      tu_done[want.tu].first_index = got.index;
    end else if (got.cycle - info.last_cycle != 1 && info.gap_beat < 0) begin
      tu_done[want.tu].gap_beat = want.beat;
      tu_done[want.tu].gap_cycles = got.cycle - info.last_cycle;
    end
    tu_done[want.tu].last_cycle = got.cycle;
    if (want.beat == info.size * info.size / 4 - 1) begin
      tus_checked++;
      check_consecutive(want.tu, got);
    end

    if (got.data !== want.data && want.beat == 0 && is_apart_tu(info.record))
      explain_apart_beat(info.record, got.data);
    if (got.data !== want.data) begin
      for (int c = 0; c < 3; c++)
        for (int p = 0; p < 4; p++)
          if (got.data[c * 32 + p * 8 +: 8] !== want.data[c * 32 + p * 8 +: 8])
            fail($sformatf("rec mismatch: TU %0d command %s beat %0d plane %0d x %0d y %0d expected %0d got %0d (cycle %0d)",
                           want.tu, hex64(info.command), want.beat, c, info.x + column + p, info.y + row,
                           want.data[c * 32 + p * 8 +: 8], got.data[c * 32 + p * 8 +: 8], got.cycle));
    end
    if (got.picture_start !== want.picture_start)
      fail($sformatf("rec_picture_start %0b where %0b is expected: TU %0d command %s beat %0d (cycle %0d)",
                     got.picture_start, want.picture_start, want.tu, hex64(info.command), want.beat, got.cycle));

    if (record.known.size() > 0 && record.command == info.command) begin
      for (int c = 0; c < 3; c++)
        for (int p = 0; p < 4; p++) begin
          int value;
          value = record.get_known(c, row, column + p);
          if (value >= 0)
            directed_checked++;
          if (value >= 0 && int'(got.data[c * 32 + p * 8 +: 8]) != value)
            fail($sformatf("directed case: command %s plane %0d x %0d y %0d expected %0d got %0d",
                           hex64(info.command), c, info.x + column + p, info.y + row, value, got.data[c * 32 + p * 8 +: 8]));
        end
    end
  endfunction

  // A picture of the links-apart cases predicts 128 everywhere, so its first beat tells whose
  // residuals the tile added.
  function bit is_apart_tu(int record);
    return apart_picture_first.size() > 0 && record >= apart_picture_first[0];
  endfunction

  function void explain_apart_beat(int record, logic [95:0] data);
    for (int n = apart_picture_first[0]; n < stream.tus.size(); n++) begin
      bit same;
      same = 1;
      for (int c = 0; c < 3; c++)
        for (int p = 0; p < 4; p++)
          if (int'(data[c * 32 + p * 8 +: 8]) != ipr_model::clip_sample(128 + stream.tus[n].get_residual(c, 0, p)))
            same = 0;
      if (same) begin
        fail($sformatf("the TU of picture %0d of the segment came out with the residuals of picture %0d",
                       record - apart_segment_start(record), n - apart_segment_start(record)));
        return;
      end
    end
  endfunction

  function int apart_segment_start(int record);
    int first;
    first = apart_picture_first[0];
    foreach (apart_segments[s])
      if (record >= apart_picture_first[apart_segments[s]])
        first = apart_picture_first[apart_segments[s]];
    return first;
  endfunction

  // Consecutive beats
  // The prediction runs on while rec_ready is low, so a held beat can open gaps up to the TU after
  // next. A TU is judged when no rec beat was held from the second-last beat of the TU two before it
  // (or the first beat after a reset) to its own last beat, its residual beats were all taken
  // RESIDUAL_LEAD cycles before its first beat left, and the next TU's first residual beat came as
  // early or not before its last beat left.
  localparam int RESIDUAL_LEAD = 7;

  function void check_consecutive(int tu, received_beat_t last);
    tu_info_t info;
    longint window;
    longint next_residual;
    info = tu_done[tu];
    if (!gap_check)
      return;

    window = info.first_index;
    if (tu > 0 && tu_done[tu - 1].first_index >= segment_first)
      window = tu_done[tu - 1].first_index - 2;
    if (window < segment_first)
      window = segment_first;
    if (stall_index >= window)
      return;

    next_residual = -1;
    if (tu + 1 < tu_done.size())
      next_residual = tu_done[tu + 1].residual_first;
    else if (kept_residuals.size() > 0)
      next_residual = kept_residuals[0].cycle;
    if (info.first_cycle - info.residual_cycle < RESIDUAL_LEAD)
      return;
    if (next_residual >= 0 && next_residual > info.first_cycle - RESIDUAL_LEAD && next_residual < last.cycle)
      return;
    tus_judged++;
    if (info.gap_beat < 0)
      return;

    fail($sformatf("gap inside a TU: TU %0d command %s, %0dx%0d, beat %0d left %0d cycles after beat %0d, with no rec beat held since the second-last beat of the TU two before, every residual beat taken by cycle %0d and the first beat at cycle %0d",
                   tu, hex64(info.command), info.size, info.size, info.gap_beat, info.gap_cycles, info.gap_beat - 1,
                   info.residual_cycle, info.first_cycle));
  endfunction

  function void match_beats();
    while (received.size() > 0 && expected.size() > 0)
      compare_beat(expected.pop_front(), received.pop_front());
  endfunction

  // Pairs the k-th kept command with the next N*N/4 kept residual beats
  function void pair_tus();
    while (kept_commands.size() > 0) begin
      int size;
      residual_beat_t beats [$];
      size = 4 << kept_commands[0].command[61:60];
      if (kept_residuals.size() < size * size / 4)
        break;
      for (int j = 0; j < size * size / 4; j++)
        beats.push_back(kept_residuals.pop_front());
      compute_tu(kept_commands.pop_front(), beats);
    end
    match_beats();
  endfunction

  // Packet decoding and the restart after reset
  function void step_command(packet_t item);
    logic [1:0] kind;
    kind = item.packet[63:62];
    if (kind == 2'd1) begin
      cfg_now = ipr_model::decode_config(item.packet);
      if (command_state == CMD_WAIT_CONFIG)
        command_state = CMD_WAIT_START;
      return;
    end
    if (kind != 2'd0)
      return;
    case (command_state)
      CMD_RUN: begin
        command_t command;
        command.command = item.packet;
        command.cfg = cfg_now;
        command.record = item.record;
        kept_commands.push_back(command);
      end
      CMD_WAIT_START: begin
        if (item.packet[22]) begin
          command_candidate.command = item.packet;
          command_candidate.cfg = cfg_now;
          command_candidate.record = item.record;
          command_candidate_id = int'(item.packet[21:18]);
          command_state = CMD_HOLD;
        end else begin
          commands_dropped++;
        end
      end
      default: begin
        commands_dropped++;
        if (item.packet[22])
          starts_without_config++;
      end
    endcase
  endfunction

  function void step_residual(residual_beat_t beat);
    case (residual_state)
      RES_RUN: kept_residuals.push_back(beat);
      default: begin
        if (beat.picture_start) begin
          residual_candidate = beat;
          residual_state = RES_HOLD;
        end else begin
          residual_beats_dropped++;
        end
      end
    endcase
  endfunction

  function void advance();
    bit progress;
    progress = 1;
    while (progress) begin
      progress = 0;
      while (command_state != CMD_HOLD && command_pending.size() > 0) begin
        step_command(command_pending.pop_front());
        progress = 1;
      end
      while (residual_state != RES_HOLD && residual_pending.size() > 0) begin
        step_residual(residual_pending.pop_front());
        progress = 1;
      end
      if (command_state == CMD_HOLD && residual_state == RES_HOLD) begin
        int ahead;
        int command_picture;
        int residual_picture;
        // The bench knows the true picture of each link, so a link 8 or more pictures ahead is
        // still judged the right way round.
        command_picture = stream.tus[command_candidate.record].picture;
        residual_picture = stream.tus[residual_candidate.record].picture;
        ahead = residual_picture - command_picture;
        $display("restart at cycle %0d: command picture %0d (number %0d), residual picture %0d (number %0d)", cycle,
                 command_picture, command_candidate_id, residual_picture, residual_candidate.picture_id);
        restarts[(ahead == 0) ? 0 : (ahead > 0) ? 1 : 2]++;
        if (ahead == 0 && !first_restart.exists(resets_seen))
          first_restart[resets_seen] = command_picture;
        if (ahead == 0) begin
          command_state = CMD_RUN;
          residual_state = RES_RUN;
          kept_commands.push_back(command_candidate);
          kept_residuals.push_back(residual_candidate);
        end else if (ahead > 0) begin
          command_state = CMD_WAIT_START;
          commands_dropped++;
        end else begin
          residual_state = RES_WAIT_START;
          residual_beats_dropped++;
        end
        progress = 1;
      end
    end
    pair_tus();
  endfunction

  // The first picture start at or after the command link's position with a configuration packet before it
  function int next_picture_on_commands();
    bit configured;
    configured = 0;
    for (int i = cmd_index; i < stream.packets.size(); i++) begin
      if (stream.packet_tu[i] < 0) begin
        if (stream.packets[i][63:62] == 2'd1)
          configured = 1;
      end else if (stream.tus[stream.packet_tu[i]].picture_start && configured) begin
        return stream.tus[stream.packet_tu[i]].picture;
      end
    end
    return -1;
  endfunction

  function int next_picture_on_residuals();
    for (int n = (res_beat == 0) ? res_tu : res_tu + 1; n < stream.tus.size(); n++)
      if (stream.tus[n].picture_start)
        return stream.tus[n].picture;
    return -1;
  endfunction

  // Restarts and lost configurations so far, taken as each reset acts
  typedef int restart_counts_t [4];  // numbers equal, residuals ahead, residuals behind, start without configuration
  restart_counts_t counts_at_reset [$];

  function restart_counts_t restart_counts();
    restart_counts_t counts;
    for (int kind = 0; kind < 3; kind++)
      counts[kind] = restarts[kind];
    counts[3] = starts_without_config;
    return counts;
  endfunction

  // Reset acts on the tile
  // Beats that left before the reset must be a prefix of the expected stream. The TU that was
  // cut short is computed with its intended residuals, since some of its beats may have left.
  function void reset_acts();
    if (acted) begin
      string label;
      label = case_label;
      case_label = label_before_reset;
      if (kept_commands.size() > 0 && kept_residuals.size() > 0) begin
        residual_beat_t beats [$];
        residual_beat_t last;
        int size;
        size = 4 << kept_commands[0].command[61:60];
        beats = kept_residuals;
        last = beats[beats.size() - 1];
        while (beats.size() < size * size / 4) begin
          last.beat++;
          if (last.beat >= stream.tus[last.record].size * stream.tus[last.record].size / 4) begin
            last.record++;
            last.beat = 0;
          end
          if (last.record >= stream.tus.size())
            break;
          beats.push_back(last);
        end
        if (beats.size() == size * size / 4)
          compute_tu(kept_commands[0], beats);
      end
      match_beats();
      if (received.size() > 0)
        fail($sformatf("%0d rec beats before the reset at cycle %0d that no TU explains", received.size(), cycle));
      case_label = label;
      counts_at_reset.push_back(restart_counts());
      next_command_picture.push_back(next_picture_on_commands());
      next_residual_picture.push_back(next_picture_on_residuals());
      offered_at_reset_edge.push_back(last_cmd_valid ? cmd_index : -1);
      resets_seen++;
      first_after_reset = 1;
      $display("reset %0d acts at cycle %0d: next picture %0d on the command link (packet %0d), %0d on the residual link (TU %0d beat %0d)",
               resets_seen, cycle, next_command_picture[$], cmd_index, next_residual_picture[$], res_tu, res_beat);
    end
    expected.delete();
    received.delete();
    kept_commands.delete();
    kept_residuals.delete();
    command_pending.delete();
    residual_pending.delete();
    command_state = CMD_WAIT_CONFIG;
    residual_state = RES_WAIT_START;
    cfg_now.width = 0;
    cfg_now.strong_smoothing = 0;
    cfg_now.act_enable = 0;
    cfg_now.dpcm_enable = 0;
    stall_index = -1;
    segment_first = beats_received;
    acted = 1;
  endfunction

  // Link drivers
  function bit cmd_allowed();
    if (cmd_index >= stream.packets.size())
      return 0;
    if (cmd_hold_at >= 0 && cmd_index >= cmd_hold_at)
      return 0;
    return 1;
  endfunction

  function bit res_allowed();
    if (res_tu >= stream.tus.size())
      return 0;
    if (res_late_tu >= 0 && res_tu >= res_late_tu && !(res_tu == res_late_tu && res_beat == 0) && cycle < res_late_until)
      return 0;
    if (res_beat == 0) begin
      if (res_hold_at >= 0 && res_tu >= res_hold_at)
        return 0;
      if (stream.tus[res_tu].residual_after_packet >= 0 && cmd_index <= stream.tus[res_tu].residual_after_packet)
        return 0;
    end
    return 1;
  endfunction

  function logic [63:0] packet_at(int index);
    if (stream.packet_tu[index] >= 0)
      return stream.tus[stream.packet_tu[index]].command;
    return stream.packets[index];
  endfunction

  function automatic bit gap(int percent, ref int idle);
    if (idle > 0) begin
      idle--;
      return 1;
    end
    if (burst_pct > 0 && link_rng.chance(burst_pct)) begin
      idle = link_rng.range(1, burst_length);
      return 1;
    end
    return link_rng.chance(percent);
  endfunction

  function void drive_residual_beat();
    ipr_tu t;
    int row;
    int column;
    t = stream.tus[res_tu];
    row = res_beat / (t.size / 4);
    column = (res_beat % (t.size / 4)) * 4;
    for (int c = 0; c < 3; c++)
      for (int p = 0; p < 4; p++)
        res_data[c * 64 + p * 16 +: 16] = 16'(t.get_residual(c, row, column + p));
    res_picture_start = (res_beat == 0) && t.picture_start;
    res_picture_id = res_picture_start ? 4'(t.picture_id) : 4'(link_rng.range(0, 15));
  endfunction

  // Every falling edge
  // Outputs are read here, half a cycle after the rising edge that set them, and inputs change
  // here, so that a zero-delay netlist with a buffered clock sees no race.
  always @(negedge clk) begin
    bit in_reset;
    bit reset_begins;
    bit ready_low;
    bit rec_low;
    bit cmd_taken;
    bit res_taken;
    bit rec_taken;
    bit cmd_offers_start;
    bit res_offers_start;
    bit restart_pending;
    int res_item;

    cycle++;
    reset_history = {reset_history[2:0], !rst_n};
    if (reset_history[0] && !reset_history[1]) begin
      reset_edge = cycle;
      resets_applied++;
    end
    in_reset = reset_history[2];
    reset_begins = reset_history[2] && !reset_history[3];

    // Reset timing of the link controls
    // With E the edge that first samples rst_n low and H the first that samples it high, the units
    // are in reset at edges E+2 to H+1. The outputs read here are the values that the next edge
    // samples. rec_valid must be low from one cycle after E to one cycle after H-1, and both
    // readies one cycle longer, through H+2.
    rec_low = reset_history[1] && (strict_reset || reset_history[2]);
    ready_low = rec_low || (strict_reset && reset_history[2]);
    if (ready_low) begin
      if (cmd_ready !== 1'b0)
        fail($sformatf("reset %0d: cmd_ready high at edge %s (cycle %0d), where it must be low from E+2 through H+2",
                       resets_applied, reset_edge_name(), cycle + 1));
      if (res_ready !== 1'b0)
        fail($sformatf("reset %0d: res_ready high at edge %s (cycle %0d), where it must be low from E+2 through H+2",
                       resets_applied, reset_edge_name(), cycle + 1));
    end
    if (rec_low && rec_valid !== 1'b0)
      fail($sformatf("reset %0d: rec_valid high at edge E+%0d (cycle %0d), where the tile is in reset",
                     resets_applied, cycle + 1 - reset_edge, cycle + 1));

    // Pass-through, two cycles
    if (cycle >= 2 && xbus_out !== xbus_history[1])
      fail($sformatf("xbus_out at cycle %0d is not xbus_in of two cycles before", cycle));

    // A beat offered and not taken must stay
    if (acted && !in_reset && !reset_history[1] && last_rec_valid && !last_rec_ready) begin
      if (rec_valid !== 1'b1 || rec_data !== last_rec_data || rec_picture_start !== last_rec_start)
        fail($sformatf("rec beat changed or withdrawn before its transfer at cycle %0d", cycle));
    end

    // Transfers at the rising edge just passed
    cmd_taken = last_cmd_valid && last_cmd_ready;
    res_taken = last_res_valid && last_res_ready;
    rec_taken = last_rec_valid && last_rec_ready;
    if (cmd_taken || res_taken || rec_taken)
      last_activity = cycle;
    if (cmd_taken)
      last_cmd_transfer = cycle;
    if (res_taken)
      last_res_transfer = cycle;
    if (last_rec_valid && !last_rec_ready)
      stall_index = beats_received;

    // Nothing is transferred at an edge in reset, and the checks above fail any such transfer.
    // The bench still moves past it, as the neighbours do.
    if (rec_taken && acted && !in_reset) begin
      received_beat_t beat;
      beat.data = last_rec_data;
      beat.picture_start = last_rec_start;
      beat.cycle = cycle;
      beat.index = beats_received;
      beats_received++;
      if (first_after_reset && !in_reset) begin
        if (!last_rec_start)
          fail($sformatf("first rec beat after the reset has rec_picture_start low (cycle %0d)", cycle));
        first_after_reset = 0;
      end
      received.push_back(beat);
      match_beats();
    end

    if (cmd_taken && acted && !in_reset) begin
      packet_t item;
      item.packet = cmd_data;
      item.record = stream.packet_tu[cmd_index];
      command_pending.push_back(item);
    end
    if (res_taken && acted && !in_reset) begin
      residual_beat_t beat;
      beat.record = res_tu;
      beat.beat = res_beat;
      beat.picture_start = res_picture_start;
      beat.picture_id = int'(res_picture_id);
      beat.cycle = cycle;
      residual_pending.push_back(beat);
    end
    cmd_offers_start = last_cmd_valid && cmd_data[63:62] == 2'd0 && cmd_data[22];
    res_offers_start = last_res_valid && res_picture_start;
    res_item = res_tu * 256 + res_beat;
    restart_pending = acted && !in_reset && !(command_state == CMD_RUN && residual_state == RES_RUN);
    if (reset_begins)
      reset_acts();
    else if (cmd_taken || res_taken)
      advance();

    // Transfers before the restart
    // Until the model has restarted both links, an item is taken only two edges after an edge where
    // it was offered with ready low, and a picture start only where the other link offers one or had
    // one taken at the edge before. The edge that completes the restart may already carry the next
    // item of the link that was restarted one edge earlier, so only picture starts are judged there.
    if (restart_pending) begin
      bit restarted;
      restarted = command_state == CMD_RUN && residual_state == RES_RUN;
      if (cmd_taken && (cmd_offers_start || !restarted) &&
          !(cmd_seen_valid[1] && !cmd_seen_ready[1] && cmd_seen_item[1] == cmd_index))
        fail($sformatf("reset %0d: packet %0d taken at cycle %0d before the restart, but not offered with cmd_ready low at cycle %0d",
                       resets_applied, cmd_index, cycle, cycle - 2));
      if (res_taken && (res_offers_start || !restarted) &&
          !(res_seen_valid[1] && !res_seen_ready[1] && res_seen_item[1] == res_item))
        fail($sformatf("reset %0d: residual beat %0d of TU %0d taken at cycle %0d before the restart, but not offered with res_ready low at cycle %0d",
                       resets_applied, res_beat, res_tu, cycle, cycle - 2));
      if (cmd_taken && cmd_offers_start && !res_offers_start && !res_start_taken_before)
        fail($sformatf("reset %0d: picture start of packet %0d taken at cycle %0d before the restart, with no picture start offered on the residual link or taken there at cycle %0d",
                       resets_applied, cmd_index, cycle, cycle - 1));
      if (res_taken && res_offers_start && !cmd_offers_start && !cmd_start_taken_before)
        fail($sformatf("reset %0d: picture start of TU %0d taken at cycle %0d before the restart, with no picture start offered on the command link or taken there at cycle %0d",
                       resets_applied, res_tu, cycle, cycle - 1));
    end
    cmd_seen_valid = '{last_cmd_valid, cmd_seen_valid[0]};
    cmd_seen_ready = '{last_cmd_ready, cmd_seen_ready[0]};
    cmd_seen_item = '{cmd_index, cmd_seen_item[0]};
    res_seen_valid = '{last_res_valid, res_seen_valid[0]};
    res_seen_ready = '{last_res_ready, res_seen_ready[0]};
    res_seen_item = '{res_item, res_seen_item[0]};
    cmd_start_taken_before = cmd_taken && cmd_offers_start;
    res_start_taken_before = res_taken && res_offers_start;

    // Command driver
    if (cmd_taken) begin
      cmd_index++;
      cmd_valid = 1'b0;
    end
    if (!cmd_valid) begin
      if (reset_low_left == 0 || acted) begin
        if (cmd_allowed() && !gap(cmd_gap_pct, cmd_idle)) begin
          cmd_valid = 1'b1;
          cmd_data = packet_at(cmd_index);
        end else begin
          cmd_data = link_rng.bits64();
        end
      end
    end

    // Residual driver
    if (res_taken) begin
      res_beat++;
      if (res_beat == stream.tus[res_tu].size * stream.tus[res_tu].size / 4) begin
        res_beat = 0;
        res_tu++;
      end
      res_valid = 1'b0;
    end
    if (!res_valid) begin
      if ((reset_low_left == 0 || acted) && res_allowed() && !gap(res_gap_pct, res_idle)) begin
        res_valid = 1'b1;
        drive_residual_beat();
      end else begin
        res_data = {link_rng.bits64(), link_rng.bits64(), link_rng.bits64()};
        res_picture_start = link_rng.chance(50);
        res_picture_id = 4'(link_rng.range(0, 15));
      end
    end

    // Reconstruction back-pressure
    if (rec_hold_low)
      rec_ready = 1'b0;
    else if (rec_stall_pct == 0)
      rec_ready = 1'b1;
    else
      rec_ready = !gap(rec_stall_pct, rec_idle);

    // Reset
    if (reset_request > 0) begin
      reset_low_left = reset_request;
      reset_request = 0;
    end
    if (reset_low_left > 0) begin
      rst_n = 1'b0;
      reset_low_left--;
    end else begin
      rst_n = 1'b1;
    end

    // Pass-through data
    xbus_history[1] = xbus_history[0];
    xbus_in = {link_rng.bits64(), link_rng.bits64(), link_rng.bits64(), link_rng.bits64(), link_rng.bits64()};
    xbus_history[0] = xbus_in;

    last_cmd_valid = cmd_valid;
    last_cmd_ready = cmd_ready;
    last_res_valid = res_valid;
    last_res_ready = res_ready;
    last_rec_valid = rec_valid;
    last_rec_ready = rec_ready;
    last_rec_start = rec_picture_start;
    last_rec_data = rec_data;
  end

  // Configurations
  function automatic ipr_cfg_t make_cfg(int width, bit strong_smoothing, bit act_enable, bit dpcm_enable);
    ipr_cfg_t cfg;
    cfg.width = width;
    cfg.strong_smoothing = strong_smoothing;
    cfg.act_enable = act_enable;
    cfg.dpcm_enable = dpcm_enable;
    return cfg;
  endfunction

  function automatic ipr_cfg_t random_cfg(int width);
    return make_cfg(width, stream.rng.chance(50), stream.rng.chance(50), stream.rng.chance(50));
  endfunction

  // Workload
  // One 3840-wide picture: a CTU row of mostly 32x32 TUs and an 8-row strip below it, so the
  // last CTUs of the first row and the whole second row use the line buffer and the right edge.
  function void build_workload();
    stream.set_picture_id(stream.rng.range(0, 15));
    stream.begin_picture(make_cfg(3840, 1, 1, 1), 72);
    for (int column = 0; column < 60; column++) begin
      ipr_knobs_t knobs;
      knobs = default_knobs();
      knobs.split_pct[3] = 0;
      case (column >= 56 ? 7 : column % 8)
        0, 4: begin
          // horizontal 32x32, each reading nothing of the one before
          knobs.independent = 1;
          for (int k = 0; k < 4; k++) begin
            stream.luma_modes.push_back(column % 8 == 0 ? 10 : stream.rng.range(2, 17));
            stream.chroma_modes.push_back(column % 8 == 0 ? 10 : stream.rng.range(2, 17));
          end
        end
        1: begin
          knobs.independent = 1;
          for (int k = 0; k < 4; k++) begin
            stream.luma_modes.push_back(26);
            stream.chroma_modes.push_back(26);
          end
        end
        2, 6: knobs.independent = 1;
        3: knobs.independent = 0;
        5: begin
          knobs.split_pct[3] = 100;
          knobs.split_pct[2] = 30;
          knobs.split_pct[1] = 0;
        end
        default: begin
          knobs.split_pct[3] = 60;
          knobs.split_pct[2] = 50;
          knobs.split_pct[1] = 30;
        end
      endcase
      if (column == 58) begin
        // dependent 4x4 chains over every mode, chroma in the same and in the other class
        stream.knobs = default_knobs();
        stream.knobs.split_pct[1] = 100;
        stream.knobs.split_pct[2] = 100;
        stream.knobs.split_pct[3] = 100;
        for (int k = 0; k < 64; k++) begin
          stream.luma_modes.push_back(k % 35);
          stream.chroma_modes.push_back(k % 35);
        end
        stream.block(column * 64, 0, 32);
        for (int k = 0; k < 64; k++) begin
          stream.luma_modes.push_back((k + 17) % 35);
          stream.chroma_modes.push_back(stream.other_class_mode((k + 17) % 35));
        end
        stream.block(column * 64 + 32, 0, 32);
        stream.knobs = default_knobs();
        stream.block(column * 64, 32, 32);
        stream.block(column * 64 + 32, 32, 32);
      end else begin
        stream.knobs = knobs;
        stream.ctu(column, 0);
      end
    end
    stream.knobs = default_knobs();
    stream.knobs.clear_unit_pct = 5;
    for (int column = 0; column < 60; column++)
      stream.ctu(column, 1);
  endfunction

  // Worst pairs
  // The slowest pairs of the pair sweep (make pairs), named in its notation, each in a picture of
  // its own behind the random stream. The sweep starts every case from a 4-cycle reset with both
  // links offered from the start and rec_ready high, so each case here does the same once the tile
  // has drained. The dependent pairs run a second time with late residuals, as the sweep times its
  // latency. Beats of the first TU after its first wait until the cycle at which its last beat left
  // in the first run, so the prediction waits for every beat, and then come one a cycle.
  localparam int WORST_PAIRS = 7;
  localparam int WORST_RESET = 4;
  string worst_names [WORST_PAIRS] = '{"mid:0/18-34/2", "top:26/18-34/2", "w32s:0/0-0/34@c1", "dep4_left:10/26-32/19",
                                       "dep8_left:0/0-0/33", "dep16_left:3/22-34/6", "dep32_left:11/18-34/13"};
  int worst_widths [WORST_PAIRS] = '{64, 64, 32, 64, 64, 64, 64};

  // Strong smoothing gives the second TU at width 32 a first pass, which its late hand-over exposes
  bit worst_strong [WORST_PAIRS] = '{0, 0, 1, 0, 0, 0, 0};

  // Size, x, y, luma and chroma mode, and bits 17:1 of the command for both TUs
  int worst_tus [WORST_PAIRS][2][6] = '{
    '{'{32, 32, 0, 0, 18, 0}, '{32, 0, 32, 34, 2, 0}},
    '{'{32, 0, 0, 26, 18, 0}, '{32, 32, 0, 34, 2, 0}},
    '{'{32, 0, 32, 0, 0, 0}, '{32, 0, 64, 0, 34, 0}},
    '{'{4, 0, 0, 10, 26, 0}, '{4, 4, 0, 32, 19, 'h10}},
    '{'{8, 0, 0, 0, 0, 0}, '{8, 8, 0, 0, 33, 'h10}},
    '{'{16, 0, 0, 3, 22, 0}, '{16, 16, 0, 34, 6, 'h30}},
    '{'{32, 0, 0, 11, 18, 0}, '{32, 32, 0, 34, 13, 'hf0}}};

  // One entry a picture, the dependent pairs twice
  int worst_pair [$];
  bit worst_late [$];
  int worst_first [$];          // first TU of the picture
  int worst_packet [$];         // its configuration packet
  longint worst_reset_edge [$];
  string worst_name [int];      // by first TU
  bit late_first [int];         // first TUs with late residuals

  function void build_worst_pairs();
    for (int run = 0; run < 2; run++)
      for (int k = 0; k < WORST_PAIRS; k++) begin
        int height;
        if (run == 1 && worst_names[k].substr(0, 2) != "dep")
          continue;
        height = 8;
        for (int n = 0; n < 2; n++)
          if (worst_tus[k][n][2] + worst_tus[k][n][0] > height)
            height = worst_tus[k][n][2] + worst_tus[k][n][0];
        worst_pair.push_back(k);
        worst_late.push_back(run == 1);
        worst_packet.push_back(stream.packets.size());
        worst_first.push_back(stream.tus.size());
        worst_name[stream.tus.size()] = (run == 1) ? {worst_names[k], " with late residuals"} : worst_names[k];
        if (run == 1)
          late_first[stream.tus.size()] = 1;
        stream.begin_picture(make_cfg(worst_widths[k], worst_strong[k], 0, 0), height);
        for (int n = 0; n < 2; n++) begin
          ipr_tu t;
          bit [16:0] avail;
          t = stream.plain_tu(worst_tus[k][n][1], worst_tus[k][n][2], worst_tus[k][n][0], worst_tus[k][n][3], worst_tus[k][n][4]);
          avail = 17'(worst_tus[k][n][5]);
          t.avail_corner = avail[16];
          t.avail_above_right = avail[15:12];
          t.avail_above = avail[11:8];
          t.avail_left = avail[7:4];
          t.avail_below_left = avail[3:0];
          stream.commit_tu(t);
        end
      end
    cmd_hold_at = worst_packet[0];
    res_hold_at = worst_first[0];
  endfunction

  function int done_index(int record);
    foreach (tu_done[i])
      if (tu_done[i].record == record)
        return i;
    return -1;
  endfunction

  task automatic worst_pair_scenarios();
    for (int p = 0; p < worst_pair.size(); p++) begin
      int number;
      while (!(cmd_index == cmd_hold_at && res_tu == res_hold_at && res_beat == 0 && expected.size() == 0 &&
               kept_commands.size() == 0))
        @(posedge clk);
      wait_cycles(20);
      res_late_tu = -1;
      label_before_reset = case_label;
      case_label = {"worst pair ", worst_name[worst_first[p]]};
      printed = 0;
      number = resets_seen + 1;
      reset_request = WORST_RESET;
      wait_reset_acted(number);
      worst_reset_edge.push_back(reset_edge);

      // Late residuals wait as long after the reset as the first TU took to leave in the first run
      if (worst_late[p]) begin
        int free;
        int done;
        free = 0;
        while (worst_pair[free] != worst_pair[p] || worst_late[free])
          free++;
        done = done_index(worst_first[free]);
        if (done < 0 || tu_done[done].last_cycle < 0) begin
          fail("the first run of the pair never finished, so the residuals cannot be held");
        end else begin
          res_late_tu = worst_first[p];
          res_late_until = reset_edge + tu_done[done].last_cycle - worst_reset_edge[free];
        end
      end
      cmd_hold_at = (p + 1 < worst_pair.size()) ? worst_packet[p + 1] : -1;
      res_hold_at = (p + 1 < worst_first.size()) ? worst_first[p + 1] : -1;
    end
  endtask

  // Random pictures
  function void build_random(int target_beats, int picture_limit);
    int widths [11] = '{8, 16, 24, 40, 64, 72, 128, 136, 200, 256, 344};
    int pictures;
    stream.set_picture_id(stream.rng.range(0, 15));
    pictures = 0;
    while (stream.beats() < target_beats && pictures < picture_limit) begin
      int width;
      int height;
      ipr_knobs_t knobs;
      width = widths[stream.rng.range(0, 10)];
      if (stream.rng.chance(8))
        width = 8 * stream.rng.range(1, 60);
      height = 8 * stream.rng.range(1, 12);
      knobs = default_knobs();
      knobs.split_pct[1] = stream.rng.range(0, 80);
      knobs.split_pct[2] = stream.rng.range(10, 80);
      knobs.split_pct[3] = stream.rng.range(10, 90);
      knobs.clear_unit_pct = stream.rng.chance(30) ? 0 : stream.rng.range(5, 60);
      knobs.clear_all_pct = 5;
      knobs.transform_skip_pct = stream.rng.range(0, 60);
      knobs.colour_transform_pct = stream.rng.range(0, 60);
      knobs.boundary_off_pct = stream.rng.range(0, 50);
      knobs.reserved_pct = 3;
      knobs.config_change_pct = 2;
      knobs.wide_residual_pct = 6;
      knobs.other_class_pct = 45;
      stream.knobs = knobs;
      stream.whole_picture(random_cfg(width), height);
      pictures++;
    end
  endfunction

  // Configuration packets mid-stream
  // Each TU that gets a packet between its command and its residuals is made sensitive to every
  // enable, so that taking the new configuration would change its samples.
  function void build_config();
    int widths [5] = '{64, 200, 8, 136, 72};
    stream.set_picture_id(9);
    foreach (widths[i]) begin
      ipr_knobs_t knobs;
      int first;
      knobs = default_knobs();
      knobs.config_change_pct = 10;
      knobs.config_between_pct = 30;
      knobs.reserved_pct = 5;
      knobs.transform_skip_pct = 60;
      knobs.colour_transform_pct = 60;
      knobs.split_pct[3] = 40;
      stream.knobs = knobs;
      first = stream.tus.size();
      stream.whole_picture(random_cfg(widths[i]), (i == 1) ? 24 : 48);
      for (int n = first; n < stream.tus.size(); n++) begin
        ipr_tu t;
        t = stream.tus[n];
        if (t.residual_after_packet >= 0) begin
          t.transform_skip = 3'b111;
          t.colour_transform = 1;
          t.luma_mode = stream.rng.chance(50) ? 10 : 26;
          if (t.size == 32)
            t.luma_mode = 0;
          t.chroma_mode = t.luma_mode;
          for (int c = 0; c < 3; c++)
            for (int row = 0; row < t.size; row++)
              for (int column = 0; column < t.size; column++)
                t.set_residual(c, row, column, stream.rng.range(-2, 2) <<< (7 - $clog2(t.size)));
          t.pack();
        end
      end
    end
  endfunction

  // Reset scenarios
  int reset_picture_first [12];
  int short_picture_first [$];
  string reset_names [$];
  int reset_wanted [$];         // index into restart_counts_t, -1 for none
  bit reset_followed [$];       // another reset comes before this one's restart
  int configuration_packet = -1;
  int configuration_reset = -1;

  function void build_reset();
    ipr_knobs_t knobs;
    stream.set_picture_id(13);
    for (int p = 0; p < 12; p++) begin
      int width;
      int height;
      knobs = default_knobs();
      knobs.clear_unit_pct = 10;
      width = 64;
      height = 32;
      case (p)
        0: begin
          knobs.split_pct[3] = 0;
          height = 64;
        end
        2: begin
          width = 32;
          height = 16;
          knobs.split_pct[2] = 0;
        end
        3, 5, 6: begin
          width = 32;
          height = 16;
        end
        4: begin
          width = 16;
          height = 8;
          knobs.split_pct[1] = 0;
        end
        default: ;
      endcase
      stream.knobs = knobs;
      reset_picture_first[p] = stream.tus.size();
      stream.whole_picture(random_cfg(width), height);
    end

    // Short resets and a configuration packet at the first edge in reset
    for (int p = 0; p < 23; p++) begin
      stream.knobs = default_knobs();
      stream.knobs.clear_unit_pct = 10;
      short_picture_first.push_back(stream.tus.size());
      stream.whole_picture(random_cfg(32), 16);
    end

    // Links far apart, in pictures of one 8x8 TU numbered from 0
    apart_segments.push_back(0);
    apart_segments.push_back(32);
    for (int p = 0; p < 64; p++) begin
      ipr_tu t;
      t = stream.single_tu_picture(make_cfg(8, 0, 0, 0));
      apart_picture_first.push_back(t.number);
    end

    // Resets before the comparison, three segments of the same pictures, each numbered from 0
    for (int segment = 0; segment < 3; segment++) begin
      apart_segments.push_back(apart_picture_first.size());
      stream.set_picture_id(0);
      for (int p = 0; p < 32; p++) begin
        ipr_tu t;
        t = stream.single_tu_picture(make_cfg(8, 0, 0, 0));
        apart_picture_first.push_back(t.number);
      end
    end
  endfunction

  function int packet_of_tu(int tu);
    foreach (stream.packet_tu[i])
      if (stream.packet_tu[i] == tu)
        return i;
    return -1;
  endfunction

  // First picture whose configuration packet is at or after the given packet
  function int picture_configured_from(int packet);
    foreach (reset_picture_first[p])
      if (packet_of_tu(reset_picture_first[p]) - 1 >= packet)
        return p;
    return $size(reset_picture_first);
  endfunction

  function void request_reset(string name, int wanted, int length, bit followed = 0);
    reset_names.push_back(name);
    reset_wanted.push_back(wanted);
    reset_followed.push_back(followed);
    label_before_reset = case_label;
    case_label = $sformatf("reset %0d (%s)", reset_names.size(), name);
    printed = 0;
    $display("%s at cycle %0d: %0d cycles low, commands at packet %0d, residuals at TU %0d beat %0d", case_label, cycle,
             length, cmd_index, res_tu, res_beat);
    reset_request = length;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Until the given reset has acted, so that the links are where the tile sees them next
  task automatic wait_reset_acted(int number);
    while (resets_seen < number)
      @(posedge clk);
  endtask

  task automatic reset_scenarios();
    int guard;
    int held_picture;

    // Reset alone in the middle of a 32x32 TU, about 100 beats in, neighbours still sending
    guard = 0;
    while (!(res_tu == reset_picture_first[0] + 1 && res_beat >= 100 && cmd_index > packet_of_tu(res_tu)) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    request_reset("reset alone", -1, 4);
    wait_cycles(10);

    // Commands ahead: the residual link stops inside picture 2 while commands reach picture 3
    res_hold_at = reset_picture_first[2] + 1;
    guard = 0;
    while (!(res_tu == res_hold_at && cmd_index > packet_of_tu(reset_picture_first[3]) + 1) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(20);
    request_reset("commands ahead", 2, 2);
    wait_cycles(3);
    res_hold_at = -1;

    // Residual link ahead: commands stop after the first TU of the next picture to be configured,
    // while residuals run through the picture after it
    // Where reset 2 leaves the command link depends on the seed, so the held picture is read from
    // the link once that reset has acted. The residual link stops short of the picture after that,
    // so that the tile restarts on it. Scenarios 4 and 5 need four more pictures.
    wait_reset_acted(2);
    held_picture = picture_configured_from(cmd_index);
    if (held_picture > 6) begin
      fail($sformatf("reset 2 left the command link at packet %0d, too few pictures after picture %0d for the scenarios left",
                     cmd_index, held_picture));
      held_picture = 6;
    end
    cmd_hold_at = packet_of_tu(reset_picture_first[held_picture] + 1);
    res_hold_at = reset_picture_first[held_picture + 2];
    guard = 0;
    while (!(res_tu > reset_picture_first[held_picture + 1]) && guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(5);
    $display("commands held in picture %0d", held_picture);
    request_reset("residuals ahead", 1, 3);
    wait_cycles(2);
    cmd_hold_at = -1;
    res_hold_at = -1;

    // Configuration lost: a one-cycle reset between the configuration packet and the picture start
    // of the picture after the one the tile restarts on
    // The command queue can take that configuration packet well before the residual link reaches
    // the restart, so the reset also waits for the tile to run again.
    cmd_hold_at = packet_of_tu(reset_picture_first[held_picture + 3]);
    wait_reset_acted(3);
    guard = 0;
    while (!(cmd_index >= cmd_hold_at && command_state == CMD_RUN) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(30);
    request_reset("configuration lost", 3, 1);
    wait_cycles(8);
    cmd_hold_at = -1;

    // Long reset with a beat held on the output
    // The command link stops ahead of the configuration packet of the last picture until the reset
    // is over. Otherwise it can send that packet and the picture start before the reset when
    // pictures 9 and 10 are short, and the tile then has no picture to restart on.
    cmd_hold_at = packet_of_tu(reset_picture_first[11]) - 1;
    guard = 0;
    while (!(res_tu > reset_picture_first[9] + 1) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    // rec_ready falls only at the next falling edge, so a beat offered now may still leave. Wait for
    // one that is offered while rec_ready is already low.
    rec_hold_low = 1;
    guard = 0;
    while (!(rec_valid === 1'b1 && rec_ready === 1'b0) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(20);
    beat_held_at_reset = rec_valid === 1'b1 && rec_ready === 1'b0;
    request_reset("beat held", -1, 30);
    wait_cycles(10);
    rec_hold_low = 0;
    cmd_hold_at = -1;
    wait_reset_acted(5);

    // The cases below have both links offered in every cycle and rec_ready high
    res_gap_pct = 0;
    rec_stall_pct = 0;

    // Short resets in the middle of a picture, 1 to 8 cycles low
    for (int length = 1; length <= 8; length++) begin
      int number;
      number = reset_names.size() + 1;
      guard = 0;
      while (!(command_state == CMD_RUN && residual_state == RES_RUN && res_tu >= short_picture_first[0] &&
               res_beat >= 2 && cmd_index > packet_of_tu(res_tu)) && guard < 20000) begin
        @(posedge clk);
        guard++;
      end
      request_reset($sformatf("%0d cycles low in mid-picture", length), -1, length);
      wait_reset_acted(number);
      wait_cycles(20 + 9 * length);
    end

    // Configuration packet of the next picture offered at E+2
    // Both links wait at the start of the picture. The reset is requested just after an edge, so
    // rst_n falls at the next falling edge and E is the edge after that. The command link is freed
    // after two more edges and offers the packet first at E+2.
    begin
      int picture;
      picture = short_picture_first.size() - 2;
      configuration_packet = packet_of_tu(short_picture_first[picture]) - 1;
      cmd_hold_at = configuration_packet;
      res_hold_at = short_picture_first[picture];
      guard = 0;
      while (!(cmd_index == cmd_hold_at && res_tu == res_hold_at && res_beat == 0 && expected.size() == 0 &&
               rec_valid !== 1'b1) && guard < 20000) begin
        @(posedge clk);
        guard++;
      end
      configuration_reset = reset_names.size() + 1;
      request_reset("configuration packet at E+2", -1, 3);
      wait_cycles(2);
      cmd_hold_at = -1;
      wait_cycles(8);
      res_hold_at = -1;
      wait_reset_acted(configuration_reset);
    end

    // Residual link 8 or more pictures ahead, and the mirror case
    links_apart(0, 4, 14, "residuals far ahead", 1);
    links_apart(32, 14, 4, "commands far ahead", 2);

    // Resets before the comparison with one link silent
    resets_before_compare(64, 1, 2, "residuals silent", 2);
    resets_before_compare(96, 1, 3, "residuals silent", 2);
    resets_before_compare(128, 0, 3, "commands silent", 1);
  endtask

  // Both links wait at the start of the segment and are restarted there by a 2-cycle reset
  task automatic start_segment(int first, string name);
    int guard;
    int number;
    int start_packet;
    start_packet = packet_of_tu(apart_picture_first[first]) - 1;
    cmd_hold_at = start_packet;
    res_hold_at = apart_picture_first[first];
    guard = 0;
    while (!(cmd_index == cmd_hold_at && res_tu == res_hold_at && res_beat == 0 && expected.size() == 0) &&
           guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    number = reset_names.size() + 1;
    request_reset($sformatf("%s, start", name), 0, 2);

    // A case before this one that went wrong can leave the links short of the segment. They are
    // then moved to its start while the tile is in reset, so that this case still runs.
    if (cmd_index != start_packet || res_tu != apart_picture_first[first] || res_beat != 0) begin
      wait_reset_acted(number);
      $display("%s: links moved from packet %0d and TU %0d beat %0d to the start of the segment", case_label, cmd_index,
               res_tu, res_beat);
      cmd_index = start_packet;
      res_tu = apart_picture_first[first];
      res_beat = 0;
      cmd_valid = 1'b0;
      res_valid = 1'b0;
      last_cmd_valid = 0;
      last_res_valid = 0;
      next_command_picture[number - 1] = next_picture_on_commands();
      next_residual_picture[number - 1] = next_picture_on_residuals();
      wait_cycles(2);
    end else begin
      wait_cycles(4);
    end
  endtask

  // After a reset with both links at picture first of the segment, the command link runs to the
  // start of picture first + commands and the residual link to the start of first + residuals, or
  // as far as the tile takes them. Then rst_n is low for 2 cycles and both links are offered again
  // from the third cycle after it.
  task automatic links_apart(int first, int commands, int residuals, string name, int wanted);
    int guard;
    int number;
    start_segment(first, name);
    number = reset_names.size();
    cmd_hold_at = packet_of_tu(apart_picture_first[first + commands]) - 1;
    res_hold_at = apart_picture_first[first + residuals];
    wait_reset_acted(number);
    wait_cycles(8);
    last_cmd_transfer = cycle;
    last_res_transfer = cycle;

    // Until both links are held or stopped and the paired pictures have left
    guard = 0;
    while (!((cmd_index == cmd_hold_at || cycle - last_cmd_transfer > 300) &&
             (res_tu == res_hold_at || cycle - last_res_transfer > 300) && expected.size() == 0 &&
             (kept_commands.size() == 0 || kept_residuals.size() == 0)) && guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    request_reset(name, wanted, 2);
    $display("%s: the next picture of the segment is %0d on the command link and %0d on the residual link", case_label,
             next_picture_on_commands() - stream.tus[apart_picture_first[first]].picture,
             next_picture_on_residuals() - stream.tus[apart_picture_first[first]].picture);
    wait_cycles(4);
    cmd_hold_at = -1;
    res_hold_at = -1;
    wait_reset_acted(number + 1);
  endtask

  // Resets before the comparison
  // From a restart at the start of the segment, one link runs on while the other stops: the residual
  // link after picture 8 or the command link after picture 3. The running link goes as far ahead as
  // the lead limit allows. The tile is then reset two or three times, about 300 cycles apart, with
  // only the running link offered, and about 300 cycles after the last reset the stopped link is
  // offered again. No reset but the last has a restart of its own.
  task automatic resets_before_compare(int first, bit commands_run, int resets, string name, int wanted);
    int guard;
    int number;
    int end_packet;
    int end_tu;
    end_packet = -1;
    end_tu = -1;
    if (first + 32 < apart_picture_first.size()) begin
      end_tu = apart_picture_first[first + 32];
      end_packet = packet_of_tu(end_tu) - 1;
    end

    start_segment(first, name);
    number = reset_names.size();
    if (commands_run) begin
      cmd_hold_at = end_packet;
      res_hold_at = apart_picture_first[first + 9];
    end else begin
      cmd_hold_at = packet_of_tu(apart_picture_first[first + 4]) - 1;
      res_hold_at = end_tu;
    end
    wait_reset_acted(number);
    wait_cycles(8);
    last_cmd_transfer = cycle;
    last_res_transfer = cycle;

    // Until both links have stopped and the paired pictures have left
    guard = 0;
    while (!(cycle - last_cmd_transfer > 100 && cycle - last_res_transfer > 100 && expected.size() == 0) &&
           guard < 3000) begin
      @(posedge clk);
      guard++;
    end

    for (int k = 1; k <= resets; k++) begin
      request_reset($sformatf("%s, reset %0d of %0d", name, k, resets), (k == resets) ? wanted : -1, 2, k < resets);
      wait_cycles(300);
    end
    if (commands_run)
      res_hold_at = end_tu;
    else
      cmd_hold_at = end_packet;
    wait_reset_acted(number + resets);
  endtask

  // Every reset must lead to a restart on the later of the two links' next pictures, and each
  // scenario to the case it is built for. A reset that the case follows with another before any
  // restart has none of its own.
  function void check_reset_cases();
    string kinds [4] = '{"restart with equal numbers", "restart with residuals ahead", "restart with residuals behind",
                         "picture start without configuration"};
    restart_counts_t marks [$];
    case_label = "";
    marks = counts_at_reset;
    marks.push_back(restart_counts());
    if (marks.size() != reset_names.size() + 1) begin
      fail($sformatf("reset run: %0d resets acted where %0d are applied", marks.size() - 1, reset_names.size()));
      return;
    end
    for (int k = 1; k <= reset_names.size(); k++) begin
      int seen [4];
      int later;
      string name;
      name = reset_names[k - 1];
      for (int kind = 0; kind < 4; kind++)
        seen[kind] = marks[k][kind] - marks[k - 1][kind];
      $display("after reset %0d (%s): restarts %0d equal, %0d residuals ahead, %0d residuals behind, %0d picture starts without configuration",
               k, name, seen[0], seen[1], seen[2], seen[3]);
      if (reset_followed[k - 1] && seen[0] + seen[1] + seen[2] != 0)
        fail($sformatf("reset %0d (%s): a restart before the next reset, which the case is built to avoid", k, name));
      else if (!reset_followed[k - 1] && seen[0] + seen[1] + seen[2] == 0)
        fail($sformatf("reset %0d (%s): no restart before the next reset or the end", k, name));
      else if (!reset_followed[k - 1] && !first_restart.exists(k))
        fail($sformatf("reset %0d (%s): the links never started on the same picture", k, name));
      if (reset_wanted[k - 1] >= 0 && seen[reset_wanted[k - 1]] == 0)
        fail($sformatf("reset %0d (%s): no %s", k, name, kinds[reset_wanted[k - 1]]));
      later = (next_command_picture[k - 1] > next_residual_picture[k - 1]) ? next_command_picture[k - 1]
                                                                          : next_residual_picture[k - 1];
      if (next_command_picture[k - 1] < 0 || next_residual_picture[k - 1] < 0)
        fail($sformatf("reset %0d (%s): a link has no picture left to restart on", k, name));
      else if (first_restart.exists(k) && first_restart[k] != later)
        fail($sformatf("reset %0d (%s): the tile started both links on picture %0d, where the later of the next pictures is %0d (commands %0d, residuals %0d)",
                       k, name, first_restart[k], later, next_command_picture[k - 1], next_residual_picture[k - 1]));
    end
    if (!beat_held_at_reset)
      fail("reset 5 (beat held): no beat held on the output when the reset was applied");
    if (configuration_reset < 1 || offered_at_reset_edge[configuration_reset - 1] != configuration_packet)
      fail($sformatf("reset %0d (configuration packet at E+2): packet %0d was not offered at E+2", configuration_reset,
                     configuration_packet));
  endfunction

  // Long holds on one input link, so the other fills the command queue or the residual buffers
  task automatic stall_scenarios();
    while (res_tu < stream.tus.size()) begin
      wait_cycles(1500);
      res_hold_at = res_tu + 1;
      wait_cycles(400);
      res_hold_at = -1;
      wait_cycles(1500);
      cmd_hold_at = cmd_index + 1;
      wait_cycles(400);
      cmd_hold_at = -1;
    end
  endtask

  // Picture edges
  // One-cycle gaps
  // Four pictures of one 8x8 TU, modes 0/0, no flags and no neighbours. With both links offered in
  // every cycle and rec_ready high, every beat leaves one cycle after the beat before.
  int gap_case_tus [4];

  function void build_gap_case();
    longint unsigned state;
    state = stream.rng.state;
    stream.set_picture_id(15);
    for (int p = 0; p < 4; p++) begin
      ipr_tu t;
      stream.begin_picture(make_cfg(8, 0, 0, 0), 8);
      t = stream.plain_tu(0, 0, 8, 0, 0);
      stream.commit_tu(t);
      gap_case_tus[p] = t.number;
    end
    stream.rng.state = state;
  endfunction

  function void check_gap_case();
    foreach (gap_case_tus[k]) begin
      int done;
      done = -1;
      foreach (tu_done[i])
        if (tu_done[i].record == gap_case_tus[k])
          done = i;
      if (done < 0 || tu_done[done].first_cycle < 0)
        fail($sformatf("gap case: TU %0d of 4 never left", k + 1));
      else if (tu_done[done].gap_beat >= 0)
        fail($sformatf("gap case: TU %0d of 4, beat %0d left %0d cycles after beat %0d", k + 1, tu_done[done].gap_beat,
                       tu_done[done].gap_cycles, tu_done[done].gap_beat - 1));
      else if (tu_done[done].last_cycle - tu_done[done].first_cycle != 15)
        fail($sformatf("gap case: TU %0d of 4 did not leave whole", k + 1));
    end
  endfunction

  function void build_edges();
    ipr_knobs_t knobs;
    build_gap_case();
    stream.set_picture_id(3);
    knobs = default_knobs();
    knobs.above_right_beyond = 1;
    knobs.clear_all_pct = 15;
    knobs.split_pct[1] = 50;
    stream.knobs = knobs;
    stream.whole_picture(make_cfg(3840, 1, 1, 1), 8);
    stream.whole_picture(make_cfg(72, 1, 0, 1), 72);
    stream.whole_picture(make_cfg(8, 0, 1, 0), 24);
    stream.knobs.split_pct[3] = 20;
    stream.whole_picture(make_cfg(200, 1, 1, 1), 32);

    // Widths that cut the above-right segment of a 32x32 after each of its units, with modes
    // that read the far end of that segment
    knobs = default_knobs();
    knobs.above_right_beyond = 1;
    knobs.split_pct[3] = 0;
    knobs.zero_residual_pct = 60;
    stream.knobs = knobs;
    for (int width = 40; width <= 64; width += 8) begin
      int first;
      first = stream.tus.size();
      stream.whole_picture(make_cfg(width, 1, 0, 0), 64);
      for (int n = first; n < stream.tus.size(); n++) begin
        int modes [6] = '{34, 33, 0, 30, 27, 2};
        stream.tus[n].luma_mode = modes[stream.rng.range(0, 5)];
        stream.tus[n].chroma_mode = modes[stream.rng.range(0, 5)];
        stream.tus[n].pack();
      end
    end
  endfunction

  // Residual path extremes
  function void build_residual();
    int patterns;
    stream.set_picture_id(7);
    patterns = 0;
    for (int p = 0; p < 4; p++) begin
      ipr_knobs_t knobs;
      int first;
      knobs = default_knobs();
      knobs.transform_skip_pct = 70;
      knobs.colour_transform_pct = 60;
      knobs.wide_residual_pct = 20;
      knobs.other_class_pct = 50;
      knobs.split_pct[3] = 40;
      stream.knobs = knobs;
      first = stream.tus.size();
      stream.whole_picture(make_cfg(p == 3 ? 200 : 64, 0, p != 1, p != 2), p == 3 ? 32 : 64);
      for (int n = first; n < stream.tus.size(); n++) begin
        ipr_tu t;
        t = stream.tus[n];
        case (n % 4)
          0: begin
            t.luma_mode = 10;
            t.chroma_mode = 26;
          end
          1: begin
            t.luma_mode = 26;
            t.chroma_mode = 10;
          end
          2: begin
            t.luma_mode = stream.rng.chance(50) ? 10 : 26;
            t.chroma_mode = t.luma_mode;
          end
          default: ;
        endcase
        if (n % 3 != 2)
          t.transform_skip = 3'b111;
        case (patterns % 6)
          0, 1: for (int c = 0; c < 3; c++)
            for (int row = 0; row < t.size; row++)
              for (int column = 0; column < t.size; column++)
                t.set_residual(c, row, column, (patterns % 6 == 0) ? 32767 : -32768);
          2: for (int c = 0; c < 3; c++)
            for (int row = 0; row < t.size; row++)
              for (int column = 0; column < t.size; column++)
                t.set_residual(c, row, column, ((row + column + c) % 2 == 0) ? 32767 : -32768);
          3: begin
            // sums that stay inside the sample range, so every prefix shows
            for (int c = 0; c < 3; c++)
              for (int row = 0; row < t.size; row++)
                for (int column = 0; column < t.size; column++)
                  t.set_residual(c, row, column, stream.rng.range(-3, 3) <<< (7 - $clog2(t.size)));
          end
          default: ;
        endcase
        t.colour_transform = (patterns % 5) < 3 && t.chroma_mode == t.luma_mode;
        patterns++;
        t.pack();
      end
    end
  endfunction

  // Filters
  // The two references of a 32x32 at (64, 64), and its corner, alternate 100 and 101.
  function void paint_alternating();
    for (int c = 0; c < 3; c++) begin
      stream.paint(c, 63, 63, 100);
      for (int i = 0; i < 64; i++) begin
        stream.paint(c, 64 + i, 63, 100 + ((i + 1) & 1));
        stream.paint(c, 63, 64 + i, 100 + ((i + 1) & 1));
      end
    end
  endfunction

  function void strong_smoothing_case(bit strong_smoothing);
    ipr_tu t;
    stream.begin_picture(make_cfg(128, strong_smoothing, 1, 0), 128);
    paint_alternating();
    stream.painted_block(0, 0, 64);
    stream.painted_block(64, 0, 64);
    stream.painted_block(0, 64, 64);
    t = stream.new_tu(64, 64, 32);
    t.luma_mode = 0;
    t.chroma_mode = 0;
    stream.geometric_availability(t);
    for (int c = 0; c < 3; c++)
      for (int row = 0; row < 32; row++)
        for (int column = 0; column < 32; column++)
          t.set_known(c, row, column, (c == 0 && strong_smoothing) ? 100 : 101);
    stream.commit_tu(t);
    stream.knobs = default_knobs();
    stream.block(96, 64, 32);
    stream.block(64, 96, 32);
    stream.block(96, 96, 32);
  endfunction

  // 8x8 at (x + 8, y + 8) with top and corner 100 and left 140
  function void edge_filter_case(int x, int y, int mode, bit boundary_off);
    ipr_tu t;
    for (int c = 0; c < 3; c++) begin
      stream.paint(c, x + 7, y + 7, 100);
      for (int i = 0; i < 8; i++) begin
        stream.paint(c, x + 8 + i, y + 7, 100);
        stream.paint(c, x + 7, y + 8 + i, 140);
      end
    end
    void'(stream.painted_tu(x, y, 8));
    void'(stream.painted_tu(x + 8, y, 8));
    void'(stream.painted_tu(x, y + 8, 8));
    t = stream.new_tu(x + 8, y + 8, 8);
    t.luma_mode = mode;
    t.chroma_mode = mode;
    t.boundary_off = boundary_off;
    stream.geometric_availability(t);
    for (int c = 0; c < 3; c++)
      for (int row = 0; row < 8; row++)
        for (int column = 0; column < 8; column++) begin
          int value;
          if (mode == 26)
            value = (c == 0 && !boundary_off && column == 0) ? 120 : 100;
          else if (c != 0 || boundary_off || (row > 0 && column > 0))
            value = 120;
          else if (row == 0 && column == 0)
            value = 120;
          else if (row == 0)
            value = 115;
          else
            value = 125;
          t.set_known(c, row, column, value);
        end
    stream.commit_tu(t);
  endfunction

  // 32x32 planar at (32, 32), whose above-right and below-left are substituted, so that the
  // flatness test reads corner - p[31][-1] and corner - p[-1][31]
  function void flatness_case(int above_bend, int left_bend);
    ipr_tu t;
    stream.begin_picture(make_cfg(64, 1, 0, 0), 64);
    for (int c = 0; c < 3; c++) begin
      stream.paint(c, 31, 31, 100);
      for (int i = 0; i < 32; i++) begin
        stream.paint(c, 32 + i, 31, (i == 31) ? 100 - above_bend : 100 + (i & 1));
        stream.paint(c, 31, 32 + i, (i == 31) ? 100 - left_bend : 100 + (i & 1));
      end
    end
    void'(stream.painted_tu(0, 0, 32));
    void'(stream.painted_tu(32, 0, 32));
    void'(stream.painted_tu(0, 32, 32));
    t = stream.new_tu(32, 32, 32);
    t.luma_mode = 0;
    t.chroma_mode = 0;
    stream.geometric_availability(t);
    stream.commit_tu(t);
  endfunction

  function void build_filters();
    ipr_knobs_t knobs;
    stream.set_picture_id(0);
    strong_smoothing_case(1);
    strong_smoothing_case(0);
    flatness_case(7, 0);
    flatness_case(8, 0);
    flatness_case(1, -7);
    flatness_case(0, -8);

    stream.begin_picture(make_cfg(64, 1, 0, 0), 64);
    edge_filter_case(0, 0, 26, 0);
    edge_filter_case(16, 0, 26, 1);
    edge_filter_case(0, 16, 1, 0);
    edge_filter_case(16, 16, 1, 1);
    knobs = default_knobs();
    knobs.boundary_off_pct = 50;
    stream.knobs = knobs;
    for (int k = 0; k < 200; k++) begin
      int modes [6] = '{0, 1, 10, 26, 2, 34};
      stream.luma_modes.push_back(modes[stream.rng.range(0, 5)]);
      stream.chroma_modes.push_back(modes[stream.rng.range(0, 5)]);
    end
    stream.block(32, 0, 32);
    stream.block(0, 32, 32);
    stream.block(32, 32, 32);
    stream.luma_modes.delete();
    stream.chroma_modes.delete();

    // Smooth content, so the flatness test passes often
    knobs = default_knobs();
    knobs.zero_residual_pct = 80;
    knobs.boundary_off_pct = 40;
    knobs.transform_skip_pct = 0;
    knobs.split_pct[3] = 20;
    knobs.clear_unit_pct = 10;
    stream.knobs = knobs;
    stream.whole_picture(make_cfg(200, 1, 0, 0), 64);
  endfunction

  // Fills that overlap the TU in flight
  function void directed_tu(int x, int y, int size, int luma_mode, int chroma_mode);
    stream.luma_modes.push_back(luma_mode);
    stream.chroma_modes.push_back(chroma_mode);
    void'(stream.random_tu(x, y, size));
  endfunction

  // Two CTUs a row. CTU 0 ends in a 32x32 planar TU and CTU 1 opens with a 16x16 of mode 21 or 20,
  // whose first projected entry is p[-1][8] or p[-1][10] of the planar TU, still to be read by its
  // third strip. CTU 1 ends in a 32x32 that is followed by the 32x32 at the start of the next CTU
  // row. In neither pair does the second TU read near the first, so its fill runs under the first.
  function void build_overlap();
    int first_modes [6] = '{34, 0, 18, 2, 26, 10};
    int pair;
    stream.set_picture_id(14);
    pair = 0;
    for (int p = 0; p < 2; p++) begin
      ipr_knobs_t knobs;
      knobs = default_knobs();
      knobs.colour_transform_pct = 0;
      stream.knobs = knobs;
      stream.begin_picture(make_cfg(128, p == 1, 0, 0), 192);
      for (int row = 0; row < 3; row++) begin
        int y;
        y = 64 * row;
        directed_tu(0, y, 32, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(32, y, 32, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(0, y + 32, 32, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(32, y + 32, 32, 0, (pair % 2 == 0) ? 1 : 0);

        directed_tu(64, y, 16, (row % 2 == 0) ? 21 : 20, (pair % 2 == 0) ? 21 - row % 2 : 1);
        directed_tu(80, y, 16, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(64, y + 16, 16, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(80, y + 16, 16, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(96, y, 32, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(64, y + 32, 32, stream.rng.range(0, 34), stream.rng.range(0, 34));
        directed_tu(96, y + 32, 32, first_modes[pair % 6], first_modes[(pair + 3) % 6]);
        pair++;
      end
    end
  endfunction

  // Picture turns
  // Every picture closes with a 16x16 planar TU at (16, 48) and opens with a 32x32 of mode 10 to 17.
  // The 32x32 has no neighbours and is filled under the planar TU, and its first writes go to the
  // corner and the left entries that the planar TU's earlier strips have finished with. With the
  // output free the 32x32 leaves 109 cycles after the planar TU, first beat to first beat. Holding
  // those writes back until the planar TU has read its last group makes it 6 cycles later.
  localparam int HANDOVER_CYCLES = 109;

  // Top of a CTU row
  // TU D at (32, 0) reads C to its left, C opens a picture whose configuration packet follows B, and
  // B's bottom row is written back to the line buffer while C is filled. D must leave after C.
  int top_row_tus [4];
  int handover_first;

  function void build_top_of_row();
    ipr_tu t;
    stream.set_picture_id(0);
    stream.begin_picture(make_cfg(8, 0, 0, 0), 16);
    t = stream.plain_tu(0, 0, 8, 0, 0);
    stream.commit_tu(t);
    top_row_tus[0] = t.number;
    t = stream.plain_tu(0, 8, 8, 0, 0);
    t.avail_above[0] = 1;
    stream.commit_tu(t);
    top_row_tus[1] = t.number;
    stream.begin_picture(make_cfg(64, 0, 0, 0), 32);
    t = stream.plain_tu(0, 0, 32, 9, 9);
    stream.commit_tu(t);
    top_row_tus[2] = t.number;
    t = stream.plain_tu(32, 0, 32, 26, 26);
    t.avail_left = 4'hf;
    stream.commit_tu(t);
    top_row_tus[3] = t.number;
  endfunction

  // More small pictures: narrow ones that end in TUs of 4 or 8 reading above or left, and wider
  // ones whose CTU rows open with TUs of every size and mode class
  function void build_top_of_row_mix();
    int widths [9] = '{8, 64, 8, 128, 8, 72, 64, 8, 136};
    int heights [9] = '{24, 72, 8, 32, 16, 72, 64, 16, 32};
    int modes [12] = '{9, 26, 0, 1, 10, 2, 18, 34, 17, 26, 0, 10};
    for (int p = 0; p < 9; p++) begin
      ipr_knobs_t knobs;
      knobs = default_knobs();
      knobs.wide_residual_pct = 0;
      knobs.colour_transform_pct = 0;
      knobs.split_pct[1] = (widths[p] == 8) ? 30 + 20 * (p % 3) : 25;
      knobs.split_pct[2] = 20 + 15 * (p % 4);
      knobs.split_pct[3] = 10 + 20 * (p % 5);
      knobs.clear_unit_pct = (p % 3 == 1) ? 30 : 0;
      for (int k = 0; k < 400; k++) begin
        stream.luma_modes.push_back(modes[(k + p) % 12]);
        stream.chroma_modes.push_back(modes[(k * 5 + p + 3) % 12]);
      end
      stream.knobs = knobs;
      stream.whole_picture(make_cfg(widths[p], 0, 0, 0), heights[p]);
      stream.luma_modes.delete();
      stream.chroma_modes.delete();
    end
  endfunction

  function void check_top_of_row();
    string names [4] = '{"A, 8x8 at (0,0)", "B, 8x8 at (0,8)", "C, 32x32 at (0,0)", "D, 32x32 at (32,0)"};
    longint first [4];
    longint last [4];
    foreach (first[k]) begin
      first[k] = -1;
      last[k] = -1;
    end
    foreach (tu_done[i])
      for (int k = 0; k < 4; k++)
        if (tu_done[i].record == top_row_tus[k] && tu_done[i].last_cycle >= 0 &&
            tu_done[i].last_cycle - tu_done[i].first_cycle >= tu_done[i].size * tu_done[i].size / 4 - 1) begin
          first[k] = tu_done[i].first_cycle;
          last[k] = tu_done[i].last_cycle;
        end
    for (int k = 0; k < 4; k++)
      if (last[k] < 0)
        fail($sformatf("top-of-row case: TU %s, command %s, never left", names[k], hex64(stream.tus[top_row_tus[k]].command)));
    if (first[3] >= 0 && first[3] <= last[2])
      fail("top-of-row case: D left before C");
  endfunction

  // Late corner request
  // Each CTU of a 320-wide picture ends in a 32x32 at (64 * c + 32, 0) with no neighbours and both
  // modes in 2 to 9, so its fill walk covers only the left side and ends before the above chunk that
  // holds p[31][-1]. The fill must still ask for that chunk, because the next TU at the top of the row
  // waits for the corner taken from the answer. For the 32x32 of modes 3/3 the bottom row of the
  // 16x16 before it is written back in the one cycle where the walk could ask, so the request goes out
  // late. Against their write-backs the other 32x32s reach that cycle from 3 cycles later to 6 earlier,
  // so one of them still meets it if the timing moves a few cycles. The 16x16 modes move it as well,
  // so they are fixed too.
  localparam int LATE_CTUS = 5;
  int late_modes [LATE_CTUS][5][2] = '{
    '{'{8, 25}, '{6, 29}, '{12, 10}, '{5, 3}, '{3, 3}},
    '{'{16, 27}, '{3, 7}, '{4, 9}, '{12, 22}, '{2, 2}},
    '{'{13, 26}, '{8, 6}, '{34, 13}, '{30, 9}, '{4, 4}},
    '{'{29, 12}, '{2, 15}, '{28, 27}, '{22, 17}, '{5, 5}},
    '{'{14, 2}, '{8, 26}, '{2, 21}, '{5, 17}, '{6, 6}}};
  int late_tus [$];

  function void build_late_request();
    ipr_tu t;
    stream.begin_picture(make_cfg(320, 0, 0, 0), 32);
    for (int c = 0; c < LATE_CTUS; c++) begin
      for (int q = 0; q < 4; q++) begin
        t = stream.plain_tu(64 * c + 16 * (q % 2), 16 * (q / 2), 16, late_modes[c][q][0], late_modes[c][q][1]);
        stream.geometric_availability(t);
        stream.commit_tu(t);
        late_tus.push_back(t.number);
      end
      t = stream.plain_tu(64 * c + 32, 0, 32, late_modes[c][4][0], late_modes[c][4][1]);
      stream.commit_tu(t);
      late_tus.push_back(t.number);
    end

    // The last 32x32 is followed by the first TU of the next picture
    stream.begin_picture(make_cfg(8, 0, 0, 0), 8);
    t = stream.plain_tu(0, 0, 8, 0, 0);
    stream.commit_tu(t);
    late_tus.push_back(t.number);
  endfunction

  function bit in_late_request(int record);
    return late_tus.size() > 0 && record >= late_tus[0] && record <= late_tus[$];
  endfunction

  function void check_late_request();
    bit left [int];
    foreach (tu_done[i])
      if (in_late_request(tu_done[i].record) && tu_done[i].last_cycle >= 0 &&
          tu_done[i].last_cycle - tu_done[i].first_cycle >= tu_done[i].size * tu_done[i].size / 4 - 1)
        left[tu_done[i].record] = 1;
    foreach (late_tus[k]) begin
      ipr_tu t;
      ipr_tu ahead;
      t = stream.tus[late_tus[k]];
      if (left.exists(t.number))
        continue;
      ahead = stream.tus[late_tus[(k > 0) ? k - 1 : 0]];
      if (k > 0 && ahead.size == 32)
        fail($sformatf("late-request case: %0dx%0d at (%0d,%0d), command %s, never left, waiting for the corner of the 32x32 of modes %0d/%0d at (%0d,0)",
                       t.size, t.size, t.x, t.y, hex64(t.command), ahead.luma_mode, ahead.chroma_mode, ahead.x));
      else
        fail($sformatf("late-request case: %0dx%0d at (%0d,%0d), command %s, never left", t.size, t.size, t.x, t.y,
                       hex64(t.command)));
      break;
    end
  endfunction

  function void build_handover();
    longint unsigned state;
    // The picture turns keep the draws that they had without the pictures ahead of them.
    state = stream.rng.state;
    build_top_of_row();
    build_top_of_row_mix();
    build_late_request();
    stream.rng.state = state;
    handover_first = stream.tus.size();
    stream.set_picture_id(11);
    for (int p = 0; p < 9; p++) begin
      int mode;
      stream.knobs = default_knobs();
      stream.begin_picture(make_cfg(32, p % 2 == 1, 0, 0), 64);
      mode = 10 + (p + 7) % 8;
      directed_tu(0, 0, 32, mode, mode);
      directed_tu(0, 32, 16, stream.rng.range(0, 34), stream.rng.range(0, 34));
      directed_tu(16, 32, 16, stream.rng.range(0, 34), stream.rng.range(0, 34));
      directed_tu(0, 48, 16, stream.rng.range(0, 34), stream.rng.range(0, 34));
      directed_tu(16, 48, 16, 0, 0);
    end
  endfunction

  function void check_handover();
    int turns;
    turns = 0;
    foreach (tu_done[i]) begin
      longint interval;
      if (tu_done[i].record <= handover_first || !tu_done[i].command[22] || tu_done[i].size != 32 || tu_done[i - 1].size != 16 ||
          tu_done[i - 1].command[59:54] != 6'd0)
        continue;
      interval = tu_done[i].first_cycle - tu_done[i - 1].first_cycle;
      $display("picture turn %0d: command %s leaves %0d cycles after %s", turns, hex64(tu_done[i].command), interval,
               hex64(tu_done[i - 1].command));
      if (tu_done[i].first_cycle < 0 || interval > HANDOVER_CYCLES)
        fail($sformatf("picture turn: command %s leaves %0d cycles after the planar TU closing the picture before, limit %0d",
                       hex64(tu_done[i].command), interval, HANDOVER_CYCLES));
      turns++;
    end
    if (turns != 8)
      fail($sformatf("picture turn: %0d seen where 8 are built", turns));
  endfunction

  // Stalls
  function void build_stall();
    build_random(8000, 10);
  endfunction

  // Throughput figures
  // Pairs are taken inside a picture. dep_latency_N runs from the edge that takes the first TU's
  // last residual beat to the edge at which the dependent TU's first beat leaves, and is taken from
  // the pairs with late residuals alone. dep_gap_N runs from the first TU's last beat instead.
  function string pair_text(int second);
    tu_info_t a;
    tu_info_t b;
    string text;
    a = tu_done[second - 1];
    b = tu_done[second];
    text = $sformatf("%s then %s, %0dx%0d at (%0d,%0d) modes %0d/%0d then at (%0d,%0d) modes %0d/%0d", hex64(a.command),
                     hex64(b.command), a.size, a.size, a.x, a.y, a.command[59:54], a.command[53:48], b.x, b.y,
                     b.command[59:54], b.command[53:48]);
    if (worst_name.exists(a.record))
      text = {text, ", worst pair ", worst_name[a.record]};
    return text;
  endfunction

  function void print_figures();
    longint tu32;
    longint tu4;
    longint latency [4];
    longint gap [4];
    int tu32_pair;
    int tu4_pair;
    int latency_pair [4];
    int gap_pair [4];
    longint by_class [3];       // second TU's luma mode horizontal, vertical, planar or DC
    by_class = '{-1, -1, -1};
    tu32 = -1;
    tu4 = -1;
    tu32_pair = 0;
    tu4_pair = 0;
    foreach (latency[i]) begin
      latency[i] = -1;
      gap[i] = -1;
      latency_pair[i] = 0;
      gap_pair[i] = 0;
    end
    for (int i = 1; i < tu_done.size(); i++) begin
      tu_info_t a;
      tu_info_t b;
      bit reads;
      int size_index;
      a = tu_done[i - 1];
      b = tu_done[i];
      if (b.record != a.record + 1 || b.command[22] || a.size != b.size || a.first_cycle < 0 || b.first_cycle < 0)
        continue;
      reads = stream.tus[b.record].reads_previous;
      size_index = $clog2(a.size) - 2;
      if (late_first.exists(a.record)) begin
        if (reads && b.first_cycle - a.residual_cycle > latency[size_index]) begin
          latency[size_index] = b.first_cycle - a.residual_cycle;
          latency_pair[size_index] = i;
        end
        continue;
      end
      if (a.size == 32 && !reads) begin
        int mode;
        int group;
        mode = int'(b.command[59:54]);
        group = horizontal_class(mode) ? 0 : vertical_class(mode) ? 1 : 2;
        if (b.first_cycle - a.first_cycle > by_class[group])
          by_class[group] = b.first_cycle - a.first_cycle;
      end
      if (a.size == 32 && !reads && b.first_cycle - a.first_cycle > tu32) begin
        tu32 = b.first_cycle - a.first_cycle;
        tu32_pair = i;
      end
      if (a.size == 4 && reads && b.first_cycle - a.first_cycle > tu4) begin
        tu4 = b.first_cycle - a.first_cycle;
        tu4_pair = i;
      end
      if (reads && b.first_cycle - a.last_cycle > gap[size_index]) begin
        gap[size_index] = b.first_cycle - a.last_cycle;
        gap_pair[size_index] = i;
      end
    end
    foreach (worst_first[p]) begin
      int second;
      tu_info_t a;
      tu_info_t b;
      second = done_index(worst_first[p] + 1);
      if (second < 1 || tu_done[second - 1].record != worst_first[p] || tu_done[second].first_cycle < 0) begin
        fail($sformatf("worst pair %s did not leave whole", worst_name[worst_first[p]]));
        continue;
      end
      a = tu_done[second - 1];
      b = tu_done[second];
      if (worst_late[p])
        $display("worst pair %s: last residual beat to first rec beat %0d", worst_name[worst_first[p]],
                 b.first_cycle - a.residual_cycle);
      else
        $display("worst pair %s: first rec beat to first rec beat %0d, last rec beat to first rec beat %0d",
                 worst_name[worst_first[p]], b.first_cycle - a.first_cycle, b.first_cycle - a.last_cycle);
    end
    if (tu32 >= 0) begin
      $display("longest 32x32 pair: %s", pair_text(tu32_pair));
      $display("longest 32x32 interval by class of the second TU: horizontal %0d, vertical %0d, planar or DC %0d",
               by_class[0], by_class[1], by_class[2]);
      $display("FIGURE tu32_cycles %0d", tu32);
    end
    if (tu4 >= 0) begin
      $display("longest dependent 4x4 pair: %s", pair_text(tu4_pair));
      $display("FIGURE tu4_dep_cycles %0d", tu4);
    end
    foreach (latency[i]) begin
      int size;
      size = 4 << i;
      if (latency[i] < 0) begin
        fail($sformatf("no dependent %0dx%0d pair with late residuals left whole", size, size));
        continue;
      end
      $display("longest %0dx%0d dependent latency from the last residual beat: %s, first TU's last beat %0d cycles after its last residual beat",
               size, size, pair_text(latency_pair[i]),
               tu_done[latency_pair[i] - 1].last_cycle - tu_done[latency_pair[i] - 1].residual_cycle);
      $display("FIGURE dep_latency_%0d %0d", size, latency[i]);
    end
    foreach (gap[i])
      if (gap[i] >= 0) begin
        $display("longest %0dx%0d dependent gap from the last rec beat: %s", 4 << i, 4 << i, pair_text(gap_pair[i]));
        $display("FIGURE dep_gap_%0d %0d", 4 << i, gap[i]);
      end
  endfunction

  // Main sequence
  initial begin
    longint quiet;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stream = new(longint'(seed) * 1000 + test_name.len());
    model = new();
    link_rng = new(longint'(seed) * 7919 + 17);
    cfg_now = make_cfg(0, 0, 0, 0);

    case (test_name)
      "workload": begin
        build_workload();
        build_worst_pairs();
        gap_check = 1;
      end
      "random": begin
        gap_check = 1;
        build_random(18000, 40);
        cmd_gap_pct = 8;
        res_gap_pct = 8;
        rec_stall_pct = 8;
        burst_pct = 1;
        burst_length = 30;
      end
      "stall": begin
        gap_check = 1;
        build_stall();
        cmd_gap_pct = 35;
        res_gap_pct = 35;
        rec_stall_pct = 45;
        burst_pct = 3;
        burst_length = 60;
      end
      "config": begin
        build_config();
        gap_check = 1;
        cmd_gap_pct = 10;
        res_gap_pct = 20;
      end
      "reset": begin
        build_reset();
        gap_check = 1;
        res_gap_pct = 5;
        rec_stall_pct = 5;
      end
      "edges": begin
        build_edges();
        gap_check = 1;
      end
      "residual": begin
        build_residual();
        gap_check = 1;
      end
      "filters": begin
        build_filters();
        gap_check = 1;
      end
      "overlap": begin
        gap_check = 1;
        build_overlap();
        res_gap_pct = 15;
        rec_stall_pct = 25;
        burst_pct = 1;
        burst_length = 20;
      end
      "handover": begin
        build_handover();
        gap_check = 1;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("test %s seed %0d: %0d packets, %0d TUs, %0d residual beats", test_name, seed,
             stream.packets.size(), stream.tus.size(), stream.beats());

    if (test_name == "reset") begin
      scenario_done = 0;
      fork
        begin
          reset_scenarios();
          scenario_done = 1;
        end
      join_none
    end
    if (test_name == "workload") begin
      scenario_done = 0;
      fork
        begin
          worst_pair_scenarios();
          scenario_done = 1;
        end
      join_none
    end
    if (test_name == "stall")
      fork
        stall_scenarios();
      join_none

    // Run until every packet and beat is sent and every expected beat has come back
    quiet = 0;
    while (1) begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        break;
      end
      if (cycle - last_activity > 5000) begin
        if (in_late_request((expected.size() > 0) ? tu_done[expected[0].tu].record : res_tu))
          case_label = "late-request case";
        fail($sformatf("watchdog: no transfer for 5000 cycles at cycle %0d (packet %0d of %0d, TU %0d of %0d, %0d beats expected)",
                       cycle, cmd_index, stream.packets.size(), res_tu, stream.tus.size(), expected.size()));
        break;
      end
      if (cmd_index == stream.packets.size() && res_tu == stream.tus.size() && expected.size() == 0
          && kept_commands.size() == 0 && scenario_done && reset_request == 0 && reset_low_left == 0) begin
        quiet++;
        if (quiet > 200)
          break;
      end else begin
        quiet = 0;
      end
    end

    case_label = "";
    printed = 0;
    if (received.size() > 0)
      fail($sformatf("%0d rec beats that no TU explains", received.size()));
    if (expected.size() > 0) begin
      fail($sformatf("%0d expected rec beats never came, first of TU %0d command %s", expected.size(),
                     expected[0].tu, hex64(tu_done[expected[0].tu].command)));
    end
    if (kept_commands.size() > 0 || kept_residuals.size() > 0)
      fail($sformatf("stream left %0d commands and %0d residual beats unpaired", kept_commands.size(), kept_residuals.size()));

    $display("cycles %0d, TUs checked %0d, rec beats %0d, directed samples %0d, resets %0d, commands dropped %0d, residual beats dropped %0d",
             cycle, tus_checked, beats_received, directed_checked, resets_seen, commands_dropped, residual_beats_dropped);
    $display("consecutive beats judged in %0d TUs", tus_judged);
    if (test_name == "reset") begin
      $display("restarts: %0d with equal numbers, %0d with residuals ahead, %0d with residuals behind, %0d picture starts without configuration",
               restarts[0], restarts[1], restarts[2], starts_without_config);
      check_reset_cases();
    end
    if (test_name == "workload")
      print_figures();
    if (test_name == "handover") begin
      check_top_of_row();
      check_late_request();
      check_handover();
    end
    if (test_name == "edges")
      check_gap_case();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
