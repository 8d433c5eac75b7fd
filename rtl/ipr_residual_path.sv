// Residual path
// Residual beats from the port either go straight into the first stage, when nothing older waits,
// or into the three residual buffers, which are written and read on alternate cycles one word
// (two beats) at a time. Stage 1 applies transform-skip scaling and implicit DPCM and keeps its
// sums in carry-save form. Stage 2, which drives rsd_*, completes the sums, then applies the
// inverse YCgCo-R and the saturation to 10 bits.
module ipr_residual_path
  import ipr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  input  logic         res_valid,
  input  logic         res_picture_start,
  input  logic [3:0]   res_picture_id,
  input  logic [191:0] res_data,
  output logic         res_ready,

  input  logic         rp_desc_valid,
  output logic         rp_desc_ready,
  input  logic [2:0]   rp_dpcm_row,
  input  logic [2:0]   rp_dpcm_column,
  input  logic [3:0]   rp_size_select,
  // verilator lint_off UNUSEDSIGNAL
  // Position, availability and the other prediction fields are not needed here.
  input  tu_desc_t     rp_desc,
  // verilator lint_on UNUSEDSIGNAL

  output logic         res_sync_valid,
  output logic [3:0]   res_sync_id,
  input  logic         res_sync_go,
  input  logic         res_sync_drop,
  output logic         res_picture_taken,
  input  logic         res_picture_room,

  output logic         rsd_valid,
  input  logic         rsd_ready,
  output logic [119:0] rsd_data,
  output logic         rsd_last,
  output logic         rsd_picture_start
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  localparam int BUFFER_BEATS = 512;

  logic [1:0] state;

  // Port register
  logic         port_valid;
  logic         port_ready;
  logic         port_start;
  logic [3:0]   port_id;
  logic [191:0] port_data;
  logic         port_take;
  logic         port_clk;

  always_ff @(posedge clk) begin
    port_valid <= res_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= res_ready;
    end
  end

  // In reset and until the restart the port register also samples beats that are not taken
  ipr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (res_ready | (state != RUN) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_start <= res_picture_start;
    port_id <= res_picture_id;
    port_data <= res_data;
  end

  assign port_take = port_valid & port_ready;

  // Picture alignment state
  // After a reset, beats are dropped until one with res_picture_start waits at the port, not taken,
  // and res_ready stays low until the decoder either starts or drops the picture. A dropped start
  // beat is taken and discarded like the beats before it.
  logic       running;
  logic       flush;
  logic       hunt_found;
  logic       sync_id_clk;

  assign running = state == RUN;
  assign flush = (state == HOLD) & res_sync_drop;
  assign hunt_found = (state == HUNT) & port_valid & ~port_ready & ~res_ready & port_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
    end else if (hunt_found) begin
      state <= HOLD;
    end else if (flush) begin
      state <= HUNT;
    end else if ((state == HOLD) & res_sync_go) begin
      state <= RUN;
    end
  end

  ipr_clock_gate u_sync_id_gate (
    .clk         (clk),
    .enable      (hunt_found),
    .test_enable (scan_en),
    .gated_clk   (sync_id_clk)
  );

  always_ff @(posedge sync_id_clk) begin
    res_sync_id <= port_id;
  end

  assign res_sync_valid = state == HOLD;

  // Buffer bookkeeping
  // Beats age in this order: read-side registers, buffer words, the pending write word and the
  // gather register, so the head of the queue is always taken from the oldest group that holds one.
  logic         phase;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [8:0]   stored_words;
  logic         read_in_flight;
  logic         write_enable;
  logic         read_enable;

  logic         gather_valid;
  logic [191:0] gather_data;
  logic         word_valid;
  logic [383:0] word_data;

  logic [1:0]   read_left;
  logic [1:0]   hold_count;
  logic [191:0] hold_data [3];

  logic [383:0] read_word;
  logic [191:0] read_first;
  logic [191:0] read_second;

  logic         older_next;
  logic [8:0]   stored_words_next;
  logic         word_valid_next;
  logic         head_valid;
  logic [191:0] head_data;
  logic         from_hold;
  logic         from_read;
  logic         from_gather;
  logic         from_port;

  logic         consume;
  logic         stage1_enable;

  // Head of the queue
  // The source selects are registered one-hot flags, computed from the next state of the groups
  // above, so the 192-bit head mux starts the cycle with settled selects.
  logic select_hold;
  logic select_read_first;
  logic select_read_second;
  logic select_gather;
  logic select_port;

  assign from_hold = select_hold;
  assign from_read = select_read_first | select_read_second;
  assign from_gather = select_gather;
  assign from_port = select_port & port_take;
  assign head_valid = from_hold | from_read | from_gather | from_port;

  always_comb begin
    for (int i = 0; i < 192; i++) begin
      head_data[i] = (select_hold & hold_data[0][i]) | (select_read_first & read_first[i]) | (select_read_second & read_second[i]) | (select_gather & gather_data[i]) | (select_port & port_data[i]);
    end
  end

  assign consume = running & head_valid & rp_desc_valid & stage1_enable;

  // Write side
  logic port_store;
  logic gather_keep;
  logic gather_load;
  logic word_load;
  logic gather_clk;
  logic word_clk;

  assign port_store = port_take & ~(consume & from_port) & (state != HUNT);
  assign gather_keep = gather_valid & ~(consume & from_gather);
  assign word_load = port_store & gather_keep & ~flush;
  assign gather_load = port_store & ~gather_keep & ~flush;

  ipr_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_load),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= port_data;
  end

  ipr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Word of plane c holds the older beat in bits 63:0 and the newer one in bits 127:64
  always_ff @(posedge word_clk) begin
    for (int c = 0; c < 3; c++) begin
      word_data[c*128 +: 64] <= gather_data[c*64 +: 64];
      word_data[c*128 + 64 +: 64] <= port_data[c*64 +: 64];
    end
  end

  assign write_enable = word_valid & ~phase;
  assign read_enable = phase & (stored_words != 9'd0) & ((3'(hold_count) + 3'(read_left)) <= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  logic gather_valid_next;

  assign stored_words_next = stored_words + 9'(write_enable) - 9'(read_enable);
  assign word_valid_next = (word_valid & ~write_enable) | word_load;
  assign gather_valid_next = gather_load | (gather_keep & ~word_load);
  assign older_next = (stored_words_next != 9'd0) | word_valid_next | read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gather_valid <= 1'b0;
      word_valid <= 1'b0;
      write_address <= '0;
      read_address <= '0;
      stored_words <= '0;
      read_in_flight <= 1'b0;
    end else begin
      gather_valid <= gather_valid_next;
      word_valid <= word_valid_next;
      if (write_enable) begin
        write_address <= write_address + 8'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 8'd1;
      end
      stored_words <= stored_words_next;
      read_in_flight <= read_enable;
    end
  end

  // Residual buffers
  ipr_sram_256x128 u_res_buf [2:0] (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (write_enable | read_enable),
    .we      (write_enable),
    .addr    (phase ? read_address : write_address),
    .wdata   (word_data),
    .rdata   (read_word)
  );

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      read_first[c*64 +: 64] = read_word[c*128 +: 64];
      read_second[c*64 +: 64] = read_word[c*128 + 64 +: 64];
    end
  end

  // Read side
  // The buffer's read register is overwritten two cycles after each read, so whatever is left of
  // it then moves into the three hold registers. A read is issued while the two together hold
  // at most three beats. A read cycle that finds three beats must still read, because the next
  // read cycle is too late and its word would land a cycle after the last held beat is taken.
  logic [191:0] list_first;
  logic [191:0] list_second;
  logic [191:0] list_third;
  logic [1:0]   list_count;
  logic         read_side_take;
  logic         hold_load;
  logic         hold_clk;
  logic [191:0] hold_next [3];
  logic [1:0]   hold_count_next;
  logic [191:0] read_oldest;

  assign read_oldest = (read_left == 2'd2) ? read_first : read_second;
  assign list_first = (hold_count != 2'd0) ? hold_data[0] : read_oldest;
  assign list_second = (hold_count >= 2'd2) ? hold_data[1] : ((hold_count == 2'd1) ? read_oldest : read_second);
  assign list_third = (hold_count == 2'd3) ? hold_data[2] : ((hold_count == 2'd2) ? read_oldest : read_second);
  assign list_count = hold_count + read_left;
  assign read_side_take = consume & (from_hold | from_read);

  // Hold registers
  // The list holds at most three beats when the read word lands, because nothing reaches the
  // read side between the read cycle and the cycle after it. The third register takes the
  // same value whether or not a beat is taken, to keep consume off its 192 selects.
  always_comb begin
    hold_next[0] = hold_data[1];
    hold_next[1] = hold_data[2];
    hold_next[2] = hold_data[2];
    hold_count_next = hold_count;
    if (read_in_flight) begin
      if (read_side_take) begin
        hold_next[0] = list_second;
        hold_next[1] = list_third;
        hold_next[2] = list_third;
        hold_count_next = list_count - 2'd1;
      end else begin
        hold_next[0] = list_first;
        hold_next[1] = list_second;
        hold_next[2] = list_third;
        hold_count_next = list_count;
      end
    end else if (consume & from_hold) begin
      hold_count_next = hold_count - 2'd1;
    end
  end

  assign hold_load = read_in_flight | (consume & from_hold);

  ipr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data[0] <= hold_next[0];
    hold_data[1] <= hold_next[1];
    hold_data[2] <= hold_next[2];
  end

  logic [1:0] read_left_next;

  always_comb begin
    read_left_next = read_left;
    if (read_in_flight) begin
      read_left_next = 2'd2;
    end else if (consume & from_read) begin
      read_left_next = read_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold_count <= '0;
      read_left <= '0;
      select_hold <= 1'b0;
      select_read_first <= 1'b0;
      select_read_second <= 1'b0;
      select_gather <= 1'b0;
      select_port <= 1'b1;
    end else begin
      hold_count <= hold_count_next;
      read_left <= read_left_next;
      select_hold <= hold_count_next != 2'd0;
      select_read_first <= (hold_count_next == 2'd0) & (read_left_next == 2'd2);
      select_read_second <= (hold_count_next == 2'd0) & (read_left_next == 2'd1);
      select_gather <= (hold_count_next == 2'd0) & (read_left_next == 2'd0) & ~older_next & gather_valid_next;
      select_port <= (hold_count_next == 2'd0) & (read_left_next == 2'd0) & ~older_next & ~gather_valid_next;
    end
  end

  // Ready
  // Every beat on the write side and the two transfers that can still arrive are counted
  // against the 256 buffer words. The decoder clears res_picture_room while the residual link is
  // as many pictures ahead as it may go. Ready is cleared from the pin register, so it is low at
  // every edge where the unit is in reset. While hunting, a beat is taken only once it has been
  // seen at the port with ready low and is not a picture start.
  logic [9:0] beats_claimed;

  assign beats_claimed = {stored_words, 1'b0} + {8'd0, word_valid, 1'b0} + 10'(gather_valid) + 10'(port_take) + 10'(res_ready);
  assign res_picture_taken = port_take & port_start;

  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_n) begin
      res_ready <= 1'b0;
    end else begin
      case (state)
        HUNT: res_ready <= port_valid & ~port_ready & ~res_ready & ~port_start;
        HOLD: res_ready <= flush;
        default: res_ready <= (beats_claimed <= 10'(BUFFER_BEATS - 2)) & res_picture_room;
      endcase
    end
  end

  // TU position
  // The column and first-row flags select the DPCM bases, so they are registered for the next
  // beat. Beat 0 of a TU has the same flags at every size, which lets them be set before the next
  // descriptor is seen.
  logic [7:0] beat_index;
  logic [7:0] beat_following;
  logic [2:0] column_mask;
  logic [2:0] column;
  logic [7:0] column_select;
  logic       first_row;
  logic       first_column;
  logic       last_beat;
  logic [7:0] last_index;

  assign column_mask = {rp_size_select[3], rp_size_select[3] | rp_size_select[2], ~rp_size_select[0]};
  assign last_index = 8'((10'd1 << (2 * rp_desc.size + 2)) - 10'd1);
  assign last_beat = beat_index == last_index;
  assign rp_desc_ready = consume & last_beat;
  assign beat_following = beat_index + 8'd1;
  assign first_column = column == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
      column <= '0;
      column_select <= 8'd1;
      first_row <= 1'b1;
    end else if (consume) begin
      if (last_beat) begin
        beat_index <= 8'd0;
        column <= '0;
        column_select <= 8'd1;
        first_row <= 1'b1;
      end else begin
        beat_index <= beat_following;
        column <= beat_following[2:0] & column_mask;
        column_select <= 8'd1 << (beat_following[2:0] & column_mask);
        first_row <= (beat_following[7:3] == 5'd0) & ((beat_following[2:0] & ~column_mask) == 3'd0);
      end
    end
  end

  // Plane controls
  logic [2:0] scaled;

  assign scaled = rp_desc.transform_skip;


  // Transform-skip scaling
  // ((d << (7 + size)) + 2048) >> 12 equals (d >> (5 - size)) plus the last bit shifted out. The
  // bit is kept as a separate term so that it joins the DPCM sums in one adder tree.
  logic signed [15:0] quotient [3][4];
  logic [3:0]         round_bit [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        logic signed [15:0] d;
        logic signed [15:0] shift5;
        logic signed [15:0] shift4;
        logic signed [15:0] shift3;
        logic signed [15:0] shift2;
        logic [15:0]        shifted;
        logic               dropped;
        d = head_data[c*64 + p*16 +: 16];
        shift5 = d >>> 5;
        shift4 = d >>> 4;
        shift3 = d >>> 3;
        shift2 = d >>> 2;
        shifted = ({16{rp_size_select[0]}} & shift5) | ({16{rp_size_select[1]}} & shift4) | ({16{rp_size_select[2]}} & shift3) | ({16{rp_size_select[3]}} & shift2);
        dropped = (rp_size_select[0] & d[4]) | (rp_size_select[1] & d[3]) | (rp_size_select[2] & d[2]) | (rp_size_select[3] & d[1]);
        quotient[c][p] = scaled[c] ? shifted : d;
        round_bit[c][p] = scaled[c] & dropped;
      end
    end
  end

  // Implicit DPCM
  // Row sums of a 32x32 TU reach 32 * 8192, so sums are kept in 20 bits. Every output and the
  // row accumulators stay in carry-save form, and stage 2 does the carry-propagate add. The
  // rounding bits go in at bit 0 of the carry vectors, which is otherwise zero. Column
  // accumulators hold whole sums, because each beat adds only one term to them.
  logic [19:0] row_sum [3];
  logic [19:0] row_carry [3];
  logic [19:0] column_sum [3][32];
  logic [19:0] column_base [3][4];
  logic [19:0] column_next [3][4];
  logic [19:0] stage1_sum_next [3][4];
  logic [19:0] stage1_carry_next [3][4];

  function automatic logic [19:0] save_sum(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [19:0] save_carry(logic [18:0] a, logic [18:0] b, logic [18:0] c, logic carry_in);
    return {(a & b) | (a & c) | (b & c), carry_in};
  endfunction

  // Carry-propagate adder
  // The adders are written as a Kogge-Stone prefix tree because the generic adder map gives a
  // ripple chain here. The carry input takes the place of bit -1.
  function automatic logic [21:0] fast_add(logic [21:0] a, logic [21:0] b, logic carry_in);
    logic [22:0] generate_bits;
    logic [22:0] propagate_bits;
    logic [21:0] half_sum;
    logic [22:0] generate_next;
    logic [22:0] propagate_next;
    generate_bits = {a & b, carry_in};
    propagate_bits = {a ^ b, 1'b0};
    half_sum = a ^ b;
    for (int d = 1; d < 23; d = d * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = d; i < 23; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - d]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - d];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return half_sum ^ generate_bits[21:0];
  endfunction

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        column_base[c][p] = 20'd0;
        for (int g = 0; g < 8; g++) begin
          column_base[c][p] = column_base[c][p] | ({20{column_select[g] & ~first_row}} & column_sum[c][g*4 + p]);
        end
      end
    end
  end

  // Column accumulators
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        // verilator lint_off UNUSEDSIGNAL
        logic [21:0] total;
        // verilator lint_on UNUSEDSIGNAL
        total = fast_add({2'd0, column_base[c][p]}, {2'd0, 20'(quotient[c][p])}, round_bit[c][p]);
        column_next[c][p] = total[19:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        logic [19:0] base_sum;
        logic [19:0] base_carry;
        logic [3:0]  terms;
        logic [19:0] term [4];
        logic [3:0]  round;
        logic [19:0] sum1;
        logic [19:0] carry1;
        logic [19:0] sum2;
        logic [19:0] carry2;
        logic [19:0] sum3;
        logic [19:0] carry3;
        if (rp_dpcm_row[c]) begin
          base_sum = first_column ? 20'd0 : row_sum[c];
          base_carry = first_column ? 20'd0 : row_carry[c];
          terms = 4'b1111 >> (3 - p);
        end else if (rp_dpcm_column[c]) begin
          base_sum = column_base[c][p];
          base_carry = 20'd0;
          terms = 4'b0001 << p;
        end else begin
          base_sum = 20'd0;
          base_carry = 20'd0;
          terms = 4'b0001 << p;
        end
        for (int q = 0; q < 4; q++) begin
          term[q] = terms[q] ? 20'(quotient[c][q]) : 20'd0;
          round[q] = terms[q] & round_bit[c][q];
        end
        sum1 = save_sum(base_sum, base_carry, term[0]);
        carry1 = save_carry(base_sum[18:0], base_carry[18:0], term[0][18:0], round[0]);
        sum2 = save_sum(term[1], term[2], term[3]);
        carry2 = save_carry(term[1][18:0], term[2][18:0], term[3][18:0], round[1]);
        sum3 = save_sum(sum1, carry1, sum2);
        carry3 = save_carry(sum1[18:0], carry1[18:0], sum2[18:0], round[2]);
        stage1_sum_next[c][p] = save_sum(sum3, carry3, carry2);
        stage1_carry_next[c][p] = save_carry(sum3[18:0], carry3[18:0], carry2[18:0], round[3]);
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_dpcm
    logic row_clk;

    ipr_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (consume & rp_dpcm_row[c]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [19:0] row_last_sum;
    logic [19:0] row_last_carry;

    always_ff @(posedge row_clk) begin
      row_last_sum <= stage1_sum_next[c][3];
      row_last_carry <= stage1_carry_next[c][3];
    end

    assign row_sum[c] = row_last_sum;
    assign row_carry[c] = row_last_carry;

    for (genvar g = 0; g < 8; g++) begin : g_column
      logic column_clk;

      ipr_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (consume & rp_dpcm_column[c] & column_select[g]),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      logic [19:0] sums [4];

      always_ff @(posedge column_clk) begin
        for (int p = 0; p < 4; p++) begin
          sums[p] <= column_next[c][p];
        end
      end

      for (genvar p = 0; p < 4; p++) begin : g_position
        assign column_sum[c][g*4 + p] = sums[p];
      end
    end
  end

  // Stage 1 register
  logic               stage1_valid;
  logic               stage1_last;
  logic               stage1_start;
  logic               stage1_colour;
  logic [19:0]        stage1_sum [3][4];
  logic [19:0]        stage1_carry [3][4];
  logic               stage1_clk;
  logic               stage2_enable;

  assign stage1_enable = ~stage1_valid | stage2_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_enable) begin
      stage1_valid <= consume;
    end
  end

  ipr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_last <= last_beat;
    stage1_start <= rp_desc.picture_start & (beat_index == 8'd0);
    stage1_colour <= rp_desc.colour_transform & rp_desc.act_enable;
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        stage1_sum[c][p] <= stage1_sum_next[c][p];
        stage1_carry[c][p] <= stage1_carry_next[c][p];
      end
    end
  end

  // Inverse YCgCo-R and saturation
  // The carry-save pairs are added first, so the halving shifts see whole values. The lifting
  // steps are written out as sums of the inputs, with the colour transform switch on the operands,
  // and each sum is reduced to two terms before its adder. Outputs stay within 786432 in
  // magnitude, so 22 bits hold them exactly, and a value is in range when bits 21 to 9 are all
  // equal.
  logic [119:0] stage2_next;

  function automatic logic [21:0] wide_sum(logic [21:0] a, logic [21:0] b, logic [21:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [21:0] wide_carry(logic [20:0] a, logic [20:0] b, logic [20:0] c, logic carry_in);
    return {(a & b) | (a & c) | (b & c), carry_in};
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic signed [21:0] whole [3];
      logic signed [21:0] y;
      logic signed [21:0] cg;
      logic signed [21:0] co;
      logic signed [21:0] half_cg;
      logic signed [21:0] half_co;
      logic [21:0]        first_sum;
      logic [21:0]        first_carry;
      logic [21:0]        second_sum;
      logic [21:0]        second_carry;
      logic [21:0]        third_sum;
      logic [21:0]        third_carry;
      logic [21:0]        fourth_sum;
      logic [21:0]        fourth_carry;
      logic signed [21:0] plane [3];
      for (int c = 0; c < 3; c++) begin
        whole[c] = fast_add({2'd0, stage1_sum[c][p]}, {2'd0, stage1_carry[c][p]}, 1'b0);
      end
      y = 22'(signed'(whole[0][19:0]));
      cg = 22'(signed'(whole[1][19:0]));
      co = 22'(signed'(whole[2][19:0]));
      half_cg = stage1_colour ? (cg >>> 1) : 22'sd0;
      half_co = stage1_colour ? (co >>> 1) : 22'sd0;

      // y - half_cg + cg
      first_sum = wide_sum(y, ~half_cg, stage1_colour ? cg : 22'sd0);
      first_carry = wide_carry(y[20:0], ~half_cg[20:0], stage1_colour ? cg[20:0] : 21'd0, 1'b1);
      plane[0] = fast_add(first_sum, first_carry, 1'b0);

      // y - half_cg - half_co, or cg alone
      second_sum = wide_sum(stage1_colour ? y : cg, ~half_cg, ~half_co);
      second_carry = wide_carry(stage1_colour ? y[20:0] : cg[20:0], ~half_cg[20:0], ~half_co[20:0], 1'b1);
      plane[1] = fast_add(second_sum, second_carry, 1'b1);

      // y - half_cg - half_co + co, or co alone
      third_sum = wide_sum(stage1_colour ? y : co, ~half_cg, ~half_co);
      third_carry = wide_carry(stage1_colour ? y[20:0] : co[20:0], ~half_cg[20:0], ~half_co[20:0], 1'b1);
      fourth_sum = wide_sum(third_sum, third_carry, stage1_colour ? co : 22'sd0);
      fourth_carry = wide_carry(third_sum[20:0], third_carry[20:0], stage1_colour ? co[20:0] : 21'd0, 1'b1);
      plane[2] = fast_add(fourth_sum, fourth_carry, 1'b0);

      for (int c = 0; c < 3; c++) begin
        logic in_range;
        in_range = (plane[c][21:9] == 13'h0000) | (plane[c][21:9] == 13'h1fff);
        if (in_range) begin
          stage2_next[c*40 + p*10 +: 10] = plane[c][9:0];
        end else if (plane[c][21]) begin
          stage2_next[c*40 + p*10 +: 10] = 10'h200;
        end else begin
          stage2_next[c*40 + p*10 +: 10] = 10'h1ff;
        end
      end
    end
  end

  // Stage 2 register
  logic stage2_clk;
  logic stage2_load;

  assign stage2_enable = ~rsd_valid | rsd_ready;
  assign stage2_load = stage2_enable & stage1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsd_valid <= 1'b0;
    end else if (stage2_enable) begin
      rsd_valid <= stage1_valid;
    end
  end

  ipr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    rsd_data <= stage2_next;
    rsd_last <= stage1_last;
    rsd_picture_start <= stage1_start;
  end

endmodule
