// Transpose path: gathers lane results into row words, passes them through the banks and emits
// raster-order beats of all three planes
//
// Every TU is walked in strips of four rows and blocks of eight columns, so a 4x8 gather set fills in
// eight cycles whatever the class (a column of four rows a cycle for horizontal class, half a row for
// vertical class and planar and DC). A full set goes to the bank as four row words while the other
// set fills, and a strip is read back in raster order once all its words are in. Gathering, bank reads and beats each follow their own TU, so the next TU can be gathered while
// the one before is still read out. A 4x4 TU stays in gather set 0 and leaves from there, alone in the
// path.
module ipr_transpose (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    start,
  input  logic [1:0]              size,
  input  logic [2:0]              horizontal,
  output logic                    accept,

  input  logic [5:0]              strip_end,
  output logic                    issue_hold,

  input  logic                    sample_valid,
  input  logic [2:0][3:0][7:0]    sample_data,

  output logic                    pred_valid,
  input  logic                    pred_ready,
  output logic [95:0]             pred_data,
  output logic                    pred_last
);

  localparam int FIFO_DEPTH = 4;

  // Last group of a TU, which is also its last beat
  function automatic logic [7:0] last_group(input logic [1:0] tu_size);
    case (tu_size)
      2'd0: return 8'd3;
      2'd1: return 8'd15;
      2'd2: return 8'd63;
      default: return 8'd255;
    endcase
  endfunction

  // TUs in the path, counted modulo 4 at the start, at the last bank read and at the last beat.
  // Two at most are inside, each with a slot of its own.
  logic [1:0]      started;
  logic [1:0]      read_done;
  logic [1:0]      beats_done;
  logic [1:0]      occupied;
  logic [1:0]      slot_size [2];
  logic [1:0][2:0] slot_horizontal;
  logic            start_clk;
  logic            pred_fire;

  assign occupied = started - beats_done;
  assign pred_fire = pred_valid && pred_ready;

  // A 4x4 TU holds gather set 0 until it leaves, so it goes through alone
  assign accept = (occupied == 2'd0) ||
                  ((occupied == 2'd1) && (size != 2'd0) && (slot_size[beats_done[0]] != 2'd0));

  ipr_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    slot_size[started[0]] <= size;
    slot_horizontal[started[0]] <= horizontal;
  end

  // Gather side
  logic [1:0] gather_tu;
  logic [1:0] gather_size;
  logic [2:0] gather_horizontal;
  logic [7:0] group_count;
  logic [7:0] group_last;
  logic [5:0] block_count;
  logic       small_full;
  logic [2:0] group_step;
  logic       block_end;
  logic       gather_end;
  logic       fill_set;

  assign gather_size = slot_size[gather_tu[0]];
  assign gather_horizontal = slot_horizontal[gather_tu[0]];
  assign group_step = (gather_size == 2'd0) ? {1'b0, group_count[1:0]} : group_count[2:0];
  assign block_end = sample_valid && ((gather_size == 2'd0) ? (group_count[1:0] == 2'd3) : (group_count[2:0] == 3'd7));
  assign gather_end = sample_valid && (group_count == group_last);
  assign fill_set = block_count[0];

  assign group_last = last_group(gather_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      gather_tu <= '0;
      group_count <= '0;
      block_count <= '0;
      small_full <= 1'b0;
    end else begin
      if (start) begin
        started <= started + 2'd1;
      end
      if (gather_end) begin
        gather_tu <= gather_tu + 2'd1;
        group_count <= '0;
        block_count <= '0;
      end else if (sample_valid) begin
        group_count <= group_count + 8'd1;
        if (block_end) begin
          block_count <= block_count + 6'd1;
        end
      end
      if (block_end && (gather_size == 2'd0)) begin
        small_full <= 1'b1;
      end else if (pred_fire && pred_last) begin
        small_full <= 1'b0;
      end
    end
  end

  // Gather sets
  logic [2:0][1:0][3:0][7:0][7:0] gather;
  logic [2:0][3:0][7:0][7:0]      gather_even;
  logic [2:0][3:0][7:0][7:0]      gather_odd;
  logic [2:0][3:0][7:0][7:0]      gather_next;
  logic [767:0]                   gather_next_flat;
  logic [95:0]                    sample_flat;
  logic [1535:0]                  gather_flat;
  logic                           even_clk;
  logic                           odd_clk;

  assign gather_next = gather_next_flat;
  assign sample_flat = sample_data;
  assign gather_flat = gather;

  ipr_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (sample_valid && !fill_set),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  ipr_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (sample_valid && fill_set),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      gather_next_flat[c * 256 +: 256] = fill_set ? gather_odd[c] : gather_even[c];
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 8; column++) begin
          if (gather_horizontal[c]) begin
            if (3'(column) == group_step) begin
              gather_next_flat[c * 256 + row * 64 + column * 8 +: 8] = sample_flat[c * 32 + row * 8 +: 8];
            end
          end else if (gather_size == 2'd0) begin
            if ((2'(row) == group_step[1:0]) && (column < 4)) begin
              gather_next_flat[c * 256 + row * 64 + column * 8 +: 8] = sample_flat[c * 32 + (column % 4) * 8 +: 8];
            end
          end else begin
            if ((2'(row) == group_step[2:1]) && ((column >= 4) == group_step[0])) begin
              gather_next_flat[c * 256 + row * 64 + column * 8 +: 8] = sample_flat[c * 32 + (column % 4) * 8 +: 8];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge even_clk) begin
    gather_even <= gather_next;
  end

  always_ff @(posedge odd_clk) begin
    gather_odd <= gather_next;
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      gather[c] = {gather_odd[c], gather_even[c]};
    end
  end

  // Bank writes: the four row words of a full set within the eight cycles that the other set takes to
  // fill. A read that is ready goes first unless the set would not be written in time, so the beats
  // do not stop while the next set is written.
  logic       write_busy;
  logic [2:0] write_step;
  logic       write_late;
  logic       write_now;
  logic [1:0] write_row;
  logic       write_set;
  logic [5:0] write_block;
  logic [1:0] write_shift;
  logic       write_tu;
  logic [6:0] write_address;
  logic [1:0] block_shift;
  logic [7:0] words_written [2];

  logic read_ready;

  assign write_late = (4'(write_step) - 4'(write_row)) >= 4'd4;
  assign write_now = write_busy && (!read_ready || write_late);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_step <= '0;
      write_row <= '0;
    end else begin
      if (block_end && (gather_size != 2'd0)) begin
        write_busy <= 1'b1;
        write_step <= '0;
        write_row <= '0;
      end else if (write_busy) begin
        write_step <= write_step + 3'd1;
        if (write_now) begin
          write_row <= write_row + 2'd1;
          if (write_row == 2'd3) begin
            write_busy <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    case (gather_size)
      2'd1: block_shift = 2'd0;
      2'd2: block_shift = 2'd1;
      default: block_shift = 2'd2;
    endcase
  end

  logic block_clk;

  ipr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    write_set <= fill_set;
    write_block <= block_count;
    write_shift <= block_shift;
    write_tu <= gather_tu[0];
  end

  // Word address of row r of block (strip s, block b): (4s + r) * N/8 + b
  always_comb begin
    logic [5:0] strip;
    logic [5:0] column_block;
    strip = write_block >> write_shift;
    column_block = write_block & ((6'd1 << write_shift) - 6'd1);
    write_address = 7'((((7'(strip) << 2) + 7'(write_row)) << write_shift) + 7'(column_block));
  end

  // Words written of the TU in each slot, cleared when a TU takes the slot
  for (genvar k = 0; k < 2; k++) begin : g_written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words_written[k] <= '0;
      end else if (start && (started[0] == 1'(k))) begin
        words_written[k] <= '0;
      end else if (write_now && (write_tu == 1'(k))) begin
        words_written[k] <= words_written[k] + 8'd1;
      end
    end
  end

  // Bank reads in raster order, a strip at a time
  logic [1:0] read_size;
  logic [7:0] read_word;
  logic [7:0] word_total;
  logic [1:0] read_pending;
  logic       read_issue;
  logic       read_last;
  logic       read_open;
  logic [2:0] fifo_count;
  logic [2:0] fifo_reserved;
  logic [7:0] strip_words_read;
  logic [7:0] strip_words_written;
  logic [2:0] strip_shift;

  assign read_size = slot_size[read_done[0]];
  assign read_open = (read_done != started);

  always_comb begin
    case (read_size)
      2'd0: word_total = 8'd0;
      2'd1: word_total = 8'd8;
      2'd2: word_total = 8'd32;
      default: word_total = 8'd128;
    endcase
  end

  always_comb begin
    case (read_size)
      2'd1: strip_shift = 3'd2;
      2'd2: strip_shift = 3'd3;
      default: strip_shift = 3'd4;
    endcase
  end

  assign strip_words_read = read_word >> strip_shift;
  assign strip_words_written = words_written[read_done[0]] >> strip_shift;
  assign fifo_reserved = fifo_count + 3'(read_pending[0]) + 3'(read_pending[1]);
  assign read_ready = read_open && (read_size != 2'd0) &&
                      (strip_words_read < strip_words_written) && (fifo_reserved < 3'(FIFO_DEPTH));
  assign read_issue = read_ready && !write_now;
  assign read_last = read_open && ((read_size == 2'd0) || (read_issue && (read_word == word_total - 8'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
      read_word <= '0;
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], read_issue};
      if (read_last) begin
        read_done <= read_done + 2'd1;
        read_word <= '0;
      end else if (read_issue) begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  // The gathering TU may only write a strip once the TU still read out before it has read every
  // word below the strip's end. Each strip of N/2 words ends at (s + 1) * N/2, and the predictor
  // keeps that end, in fours, for the group about to issue.
  assign issue_hold = (started - read_done == 2'd2) && ({strip_end, 2'b00} > read_word);

  // Banks
  logic [2:0][63:0] bank_rdata;

  for (genvar c = 0; c < 3; c++) begin : g_bank
    logic [63:0] word;

    assign word = gather_flat[c * 512 + write_set * 256 + write_row * 64 +: 64];

    ipr_sram_128x64 u_xpose_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (write_now | read_issue),
      .we      (write_now),
      .addr    (write_now ? write_address : read_word[6:0]),
      .wdata   (word),
      .rdata   (bank_rdata[c])
    );
  end

  // Output queue of bank words
  logic [FIFO_DEPTH-1:0][2:0][63:0] fifo;
  logic [FIFO_DEPTH*192-1:0]        fifo_flat;
  logic [1:0]                       fifo_head;
  logic [1:0]                       fifo_tail;
  logic                             fifo_push;
  logic                             fifo_pop;
  logic                             beat_half;
  logic                             fifo_clk;
  logic [1:0]                       beat_size;
  logic                             beat_small;

  assign beat_size = slot_size[beats_done[0]];
  assign beat_small = (beat_size == 2'd0);
  assign fifo_flat = fifo;
  assign fifo_push = read_pending[1];
  assign fifo_pop = pred_fire && !beat_small && beat_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      beat_half <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (pred_fire) begin
        beat_half <= !beat_half;
      end
    end
  end

  ipr_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_push),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo[fifo_tail] <= bank_rdata;
  end

  // Beats
  logic [7:0] beat_count;
  logic [7:0] beat_last;
  logic [1:0] small_row;

  assign beat_last = last_group(beat_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_done <= '0;
      beat_count <= '0;
    end else if (pred_fire) begin
      if (pred_last) begin
        beats_done <= beats_done + 2'd1;
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  assign small_row = beat_count[1:0];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        if (beat_small) begin
          pred_data[c * 32 + p * 8 +: 8] = gather_flat[c * 512 + small_row * 64 + p * 8 +: 8];
        end else begin
          pred_data[c * 32 + p * 8 +: 8] = fifo_flat[fifo_head * 192 + c * 64 + (beat_half ? 32 : 0) + p * 8 +: 8];
        end
      end
    end
  end

  assign pred_valid = (occupied != 2'd0) && (beat_small ? small_full : (fifo_count != 3'd0));
  assign pred_last = (beat_count == beat_last);

endmodule
