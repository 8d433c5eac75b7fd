// Interval and latency harness for pairs of TUs
`timescale 1ns/1ps

// What sets the interval of two 32x32 TUs
//
// The second TU issues its first group once its reference files are written and the last group of
// the first TU has issued, so two independent 32x32 TUs leave 256 cycles apart plus however long
// the second fill runs past that last group. The fill starts a cycle after the first TU starts
// predicting, or, when both sit at the top of a CTU row, once the first TU's first beat is written
// back (the pending top corner). It may run a first pass over all eight chunks (far below-left unit
// unavailable with another unit available, or strong smoothing possible on plane 0), and then walks
// the 4N + 1 positions two a cycle up to the last one that a context needs. Its writes stall while
// they fall in the window that the first TU still reads. When the two arrays do not fit in the 65
// entries together, the new array lands 2N + 1 = 65 entries up, on the same entries as the first.
//
// Both passes start long before the first TU's last group, so the worst case is a fill whose first
// write waits for the first TU's last strip and whose walk then runs its whole length: 256, plus a
// cycle for the reads to end, 65 for the walk and 4 for the write pipeline (326). The first write
// is position 0, p[-1][2N-1], only for a context of mode 2, and the walk reaches position 128 only
// for a context of mode 34, so the second TU needs modes 2 and 34. The first TU then has to read
// that entry in its last strip in the mode 2 context (mode 2 itself, or 18 to 25, which read entry
// -1 up to the end) and free the mode 34 context in time.
//
// The fill sees the availability bits only through the first-pass decision and its values, and a
// TU that reads nothing of the TU before is handed over whatever its other bits say. Every angular
// mode has its own class and angle, so modes are swept one by one, not by class. The luma and
// chroma contexts are built alike at N = 32 apart from the first-pass decision, so a pair and the
// pair with both contexts swapped take the same time.
//
// In a picture exactly 32 wide the second TU sits at the top of a CTU row below the first and is
// handed over only after the first TU's last write-back beat, so its whole fill adds to the
// interval. With strong smoothing and a luma mode that is filtered at N = 32, that fill reads all
// eight chunks for the flatness samples and then asks for them again for the walk. Transform skip,
// DPCM, the colour transform and boundary_off change only values at N = 32.

module automatic pairs_tb;

  import ipr_model_pkg::*;
  import ipr_stream_pkg::*;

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
  logic          rec_ready = 1'b1;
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

  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.470 clk = 1'b0;
    end
  end

  localparam int MAX_TUS = 8;
  localparam int WATCHDOG = 4000;

  // One case
  typedef struct {
    string name;
    int width;
    bit smoothing;
    bit act;
    bit dpcm;
    bit jit;
    int count;
    logic [63:0] command [MAX_TUS];
    int size [MAX_TUS];
  } case_t;

  typedef struct {
    longint first [MAX_TUS];
    longint last [MAX_TUS];
    longint residual_last [MAX_TUS];
    int mismatches;
    bit hang;
  } result_t;

  ipr_model model;
  ipr_cfg_t cfg;
  ipr_block_t residual [MAX_TUS];
  ipr_block_t expected [MAX_TUS];
  bit check_output = 1;
  bit full_case = 0;
  bit trace = 0;
  int pipeline_depth = -1;
  int errors = 0;

  // Line parsing
  function automatic int split(string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line[i];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words.size();
  endfunction

  // name width config jit count, then size x y luma chroma avail for each TU. Bits 0, 1 and 2 of
  // config are strong smoothing, act_enable and dpcm_enable. avail is in hex, bits 16:0 for bits
  // 17:1 of the command and bits 21:17 for its flags, bits 27:23.
  function automatic bit parse_case(string line, output case_t c, output string reason);
    string words [$];
    int fields;
    fields = split(line, words);
    reason = "";
    c.count = 0;
    if (fields < 5) begin
      reason = "too few fields";
      return 0;
    end
    c.name = words[0];
    c.width = words[1].atoi();
    c.smoothing = words[2].atoi() % 2;
    c.act = words[2].atoi() / 2 % 2;
    c.dpcm = words[2].atoi() / 4 % 2;
    c.jit = words[3].atoi() != 0;
    c.count = words[4].atoi();
    if (c.count < 2 || c.count > MAX_TUS || fields != 5 + 6 * c.count) begin
      reason = $sformatf("expected %0d fields, found %0d", 5 + 6 * c.count, fields);
      return 0;
    end
    if (c.width < 8 || c.width > 3840 || c.width % 8 != 0) begin
      reason = "bad width";
      return 0;
    end
    if (words[2].atoi() < 0 || words[2].atoi() > 7) begin
      reason = "bad configuration";
      return 0;
    end
    for (int t = 0; t < c.count; t++) begin
      int size;
      int x;
      int y;
      int luma;
      int chroma;
      int avail;
      string digits;
      size = words[5 + 6 * t].atoi();
      x = words[6 + 6 * t].atoi();
      y = words[7 + 6 * t].atoi();
      luma = words[8 + 6 * t].atoi();
      chroma = words[9 + 6 * t].atoi();
      digits = words[10 + 6 * t];
      avail = digits.atohex();
      if (!(size inside {4, 8, 16, 32}) || x % size != 0 || y % size != 0 || luma < 0 || luma > 34 ||
          chroma < 0 || chroma > 34 || avail < 0 || avail > 'h3fffff || x + size > c.width) begin
        reason = $sformatf("bad TU %0d", t);
        return 0;
      end
      for (int i = 0; i < digits.len(); i++)
        if (!(digits[i] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
          reason = $sformatf("bad availability of TU %0d", t);
          return 0;
        end
      c.size[t] = size;
      c.command[t] = '0;
      c.command[t][61:60] = 2'($clog2(size) - 2);
      c.command[t][59:54] = 6'(luma);
      c.command[t][53:48] = 6'(chroma);
      c.command[t][47:38] = 10'(x / 4);
      c.command[t][37:28] = 10'(y / 4);
      c.command[t][22] = (t == 0);
      c.command[t][27:23] = 5'(avail >> 17);
      c.command[t][17:1] = 17'(avail);
    end
    return 1;
  endfunction

  // Stimulus
  // The residual link holds the beats of TU hold_tu and later until hold cycles after reset and
  // otherwise offers every beat as fast as it is taken. The first beat of a picture is never held,
  // because the decoder hands no TU over before the residual link has reached the picture start.
  task automatic run_case(case_t c, int hold_tu, int hold, output result_t r);
    longint now;
    bit cmd_take;
    bit res_take;
    bit rec_take;
    logic [95:0] rec_word;
    int beat_count [MAX_TUS];
    int out_tu;
    int out_beat;
    int res_tu;
    int res_beat;
    int packet;
    int quiet;
    bit done;

    for (int t = 0; t < MAX_TUS; t++) begin
      r.first[t] = -1;
      r.last[t] = -1;
      r.residual_last[t] = -1;
      beat_count[t] = c.size[t] * c.size[t] / 4;
    end
    r.mismatches = 0;
    r.hang = 0;

    @(negedge clk);
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    res_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    now = 0;

    out_tu = 0;
    out_beat = 0;
    res_tu = 0;
    res_beat = 0;
    packet = 0;
    quiet = 0;
    done = 0;
    while (!done) begin
      int row;
      int column;

      // Links, set up after the falling edge for the next rising edge
      cmd_valid = packet <= c.count;
      cmd_data = (packet == 0) ? config_packet(cfg) : c.command[packet <= c.count ? packet - 1 : 0];
      res_valid = (res_tu < c.count) && (res_tu < hold_tu || now >= hold || (res_tu == 0 && res_beat == 0));
      if (res_tu < c.count) begin
        row = res_beat / (c.size[res_tu] / 4);
        column = (res_beat % (c.size[res_tu] / 4)) * 4;
        for (int p = 0; p < 3; p++)
          for (int q = 0; q < 4; q++)
            res_data[p * 64 + q * 16 +: 16] = 16'(residual[res_tu][p][row][column + q]);
        res_picture_start = (res_tu == 0) && (res_beat == 0);
      end
      cmd_take = cmd_valid && cmd_ready;
      res_take = res_valid && res_ready;
      rec_take = rec_valid && rec_ready;
      rec_word = rec_data;
      @(posedge clk);
      now++;

      // Transfers at this edge
      if (trace)
        $display("%0d cmd %b%b res %b%b rec %b%b packet %0d res_tu %0d res_beat %0d out_tu %0d",
                 now, cmd_valid, cmd_ready, res_valid, res_ready, rec_valid, rec_ready, packet, res_tu, res_beat, out_tu);
      if (cmd_take)
        packet++;
      if (res_take) begin
        if (res_beat == beat_count[res_tu] - 1) begin
          r.residual_last[res_tu] = now;
          res_tu++;
          res_beat = 0;
        end else begin
          res_beat++;
        end
      end
      if (rec_take) begin
        quiet = 0;
        if (out_tu >= c.count) begin
          r.mismatches++;
        end else begin
          int size;
          size = c.size[out_tu];
          row = out_beat / (size / 4);
          column = (out_beat % (size / 4)) * 4;
          if (check_output)
            for (int p = 0; p < 3; p++)
              for (int q = 0; q < 4; q++)
                if (rec_word[p * 32 + q * 8 +: 8] != 8'(expected[out_tu][p][row][column + q]))
                  r.mismatches++;
          if (out_beat == 0)
            r.first[out_tu] = now;
          if (out_beat == beat_count[out_tu] - 1) begin
            r.last[out_tu] = now;
            out_tu++;
            out_beat = 0;
          end else begin
            out_beat++;
          end
        end
      end else begin
        quiet++;
      end

      if (full_case ? out_tu == c.count : r.first[c.count - 1] >= 0)
        done = 1;
      if (quiet > WATCHDOG) begin
        r.hang = 1;
        done = 1;
      end
      @(negedge clk);
    end
    cmd_valid = 1'b0;
    res_valid = 1'b0;
  endtask

  // Residuals and model results for every TU of a case, in order. Without the check the residuals
  // stay at zero, since the timing does not depend on them.
  function automatic void prepare(case_t c, int number);
    ipr_random rng;
    ipr_block_t prediction;
    rng = new(64'(number) + 1);
    cfg.width = c.width;
    cfg.strong_smoothing = c.smoothing;
    cfg.act_enable = c.act;
    cfg.dpcm_enable = c.dpcm;
    if (!check_output)
      return;
    for (int t = 0; t < c.count; t++) begin
      for (int p = 0; p < 3; p++)
        for (int y = 0; y < 32; y++)
          for (int x = 0; x < 32; x++)
            residual[t][p][y][x] = rng.range(-24, 24);
      model.run_tu(c.command[t], cfg, residual[t], prediction, expected[t]);
    end
  endfunction

  // Cycles from the residual port to the output with the prediction waiting, from a 32x32 TU
  // whose residuals are held until long after its prediction is done
  task automatic calibrate();
    case_t c;
    result_t r;
    string reason;
    void'(parse_case("calibration 64 0 0 2 32 0 0 10 10 0 32 32 0 10 10 0", c, reason));
    prepare(c, 0);
    full_case = 1;
    run_case(c, 1, 1200, r);
    full_case = 0;
    pipeline_depth = int'(r.last[1] - r.residual_last[1]);
    $display("CALIBRATION depth=%0d first=%0d residual_last=%0d last=%0d mismatches=%0d hang=%0d",
             pipeline_depth, r.first[1], r.residual_last[1], r.last[1], r.mismatches, r.hang);
    if (r.hang || r.mismatches != 0 || r.last[1] - r.first[1] != 255) begin
      $display("ERROR calibration failed");
      errors++;
    end
  endtask

  initial begin
    string path;
    int file;
    int number;
    string line;
    model = new();

    if (!$value$plusargs("cases=%s", path)) begin
      $display("ERROR no +cases=FILE");
      $finish;
    end
    if ($test$plusargs("trace"))
      trace = 1;
    if ($test$plusargs("nocheck"))
      check_output = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end

    calibrate();

    number = 0;
    while ($fgets(line, file) > 0) begin
      case_t c;
      result_t r;
      result_t paced;
      string reason;
      string words [$];
      int a;
      int b;
      if (split(line, words) == 0 || words[0][0] == "#")
        continue;
      number++;
      if (!parse_case(line, c, reason)) begin
        $display("BAD line %0d: %s", number, reason);
        errors++;
        continue;
      end

      prepare(c, number);
      run_case(c, MAX_TUS, 0, r);
      a = c.count - 2;
      b = c.count - 1;

      // Late residuals. The beats of the first TU of the pair are held until the cycle at which its
      // last beat left with the link always offered, so its whole prediction is waiting and each
      // beat leaves depth cycles after it is taken. Beats offered just ahead of their free-running
      // exit go through the residual buffers, which then give less than a beat a cycle.
      if (c.jit && !r.hang) begin
        prepare(c, number);
        run_case(c, a, int'(r.last[a]), paced);
      end else begin
        paced = r;
      end

      $display("CASE %s first_a=%0d last_a=%0d first_b=%0d interval=%0d latency_rec=%0d residual_last_a=%0d latency_res=%0d paced_first_b=%0d paced_last_a=%0d paced_latency_rec=%0d paced_depth=%0d late_ok=%0d mismatches=%0d hang=%0d",
               c.name, r.first[a], r.last[a], r.first[b], r.first[b] - r.first[a], r.first[b] - r.last[a],
               paced.residual_last[a], paced.first[b] - paced.residual_last[a], paced.first[b], paced.last[a],
               paced.first[b] - paced.last[a], paced.last[a] - paced.residual_last[a],
               !c.jit || (paced.last[a] - paced.residual_last[a] == pipeline_depth),
               r.mismatches + (c.jit ? paced.mismatches : 0), r.hang || paced.hang);
    end
    $fclose(file);
    $display("DONE cases=%0d errors=%0d depth=%0d", number, errors, pipeline_depth);
    $finish;
  end

endmodule
