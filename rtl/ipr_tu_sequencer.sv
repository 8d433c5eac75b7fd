// TU sequencer: hands TUs to prediction in command order once their neighbours are in the stores.
// A TU from the decoder is checked against a table of the TUs in flight in the
// cycle after it arrives, and it waits until every TU that holds an available
// unit or the available corner of its reference region has been written back. Write-back beats are counted against
// the oldest TU in flight and go into the stores one cycle later. Neighbour
// reads for the last TU handed over are answered two cycles after acceptance.
module ipr_tu_sequencer
  import ipr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         seq_desc_valid,
  output logic         seq_desc_ready,
  input  tu_desc_t     seq_desc,

  output logic         fill_valid,
  input  logic         fill_ready,
  output tu_desc_t     fill_desc,

  input  logic         nb_req_valid,
  output logic         nb_req_ready,
  input  logic         nb_req_segment,
  input  logic [1:0]   nb_req_chunk,
  output logic         nb_rsp_valid,
  output logic [383:0] nb_rsp_data,
  output logic [23:0]  nb_rsp_corner,

  input  logic         wb_valid,
  input  logic [95:0]  wb_data
);

  localparam int DEPTH = 8;

  // Candidate
  logic           candidate_valid;
  logic           candidate_checked;
  logic           candidate_load;
  logic           fill_take;
  logic           candidate_clk;
  tu_desc_t       candidate_desc;
  logic [3:0]     masked_above_right;
  tu_desc_t       masked_desc;
  logic [16:0]    seq_avail;
  assign seq_avail = seq_desc.avail;
  logic [10:0]    width_cells;

  // In-flight table
  logic [DEPTH-1:0] entry_valid;
  logic [9:0]       entry_x [DEPTH];
  logic [9:0]       entry_y [DEPTH];
  logic [1:0]       entry_size [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]       head;
  logic [2:0]       tail;
  logic             table_clk;
  logic             table_enable;
  logic             table_full;

  // Hazard check
  logic [DEPTH-1:0] hazard;
  logic [DEPTH-1:0] hazard_next;
  logic             hazard_clk;
  logic             blocked;
  logic             corner_owed;

  // Last TU handed over
  logic           last_clk;
  logic [9:0]     last_x;
  logic [3:0]     last_row_cell;
  logic [1:0]     last_size;
  logic           last_top;
  logic [4:0]     last_corner_entry;
  logic [4:0]     last_top_entry;
  logic [2:0]     last_slot;

  // Write-back counting
  logic           beat_clk;
  logic           beat_enable;
  logic [2:0]     beat_column;
  logic [4:0]     beat_row;
  logic [9:0]     head_x;
  logic [3:0]     head_row_cell;
  logic [1:0]     head_size;
  logic [2:0]     last_column;
  logic [4:0]     last_row;
  logic           at_right;
  logic           at_bottom;
  logic           last_beat;
  logic           pop;

  // Registered write-back beat
  logic           store_clk;
  logic           store_valid;
  logic [95:0]    store_data;
  logic           store_right;
  logic           store_bottom;
  logic           store_corner;
  logic           store_first;
  logic [2:0]     store_slot;
  logic [5:0]     store_row;
  logic [9:0]     store_cell;
  logic [4:0]     store_entry;
  logic [23:0]    store_edge;

  // Neighbour reads
  logic           req_take;
  logic           request_valid;
  logic           request_segment;
  logic [3:0]     request_block;
  logic [4:0]     request_corner_entry;
  logic           request_capture;
  logic [1:0]     request_capture_index;
  logic [4:0]     request_capture_entry;
  logic [2:0]     request_capture_slot;
  logic           response_segment;
  logic           response_capture;
  logic [1:0]     response_capture_index;
  logic [4:0]     response_capture_entry;
  logic [2:0]     response_capture_slot;
  logic [383:0]   line_data;
  logic [383:0]   column_data;
  logic [23:0]    capture_data;

  // Top corner waiting for its TU's first beat
  logic           pending_clk;
  logic           pending_valid;
  logic [23:0]    pending_data;
  logic [4:0]     pending_entry;
  logic [2:0]     pending_slot;
  logic           commit;
  logic           corner_write;
  logic [4:0]     corner_entry;
  logic [23:0]    corner_data;

  // Descriptor intake
  assign fill_take = fill_valid && fill_ready;
  assign seq_desc_ready = rst_n && (!candidate_valid || fill_take);
  assign candidate_load = seq_desc_valid && seq_desc_ready;

  // An above-right unit whose first sample is at or past the width is cleared
  assign width_cells = {1'b0, seq_desc.width[11:2]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      masked_above_right[k] = seq_avail[12 + k]
                              && ((11'(seq_desc.x) + (11'd1 << seq_desc.size) + 11'(2 * k)) < width_cells);
    end
    masked_desc = seq_desc;
    masked_desc.avail[15:12] = masked_above_right;
  end

  ipr_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_desc <= masked_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_checked <= 1'b0;
    end else begin
      candidate_valid <= candidate_load || (candidate_valid && !fill_take);
      candidate_checked <= candidate_valid && !candidate_load && !fill_take;
    end
  end

  // Overlap with TUs in flight
  // The candidate reads row y0-1 from x0-1 to x0+2N-1 and column x0-1 from
  // y0-1 to y0+2N-1, but only its available units and corner count. Units
  // are counted in 4-sample cells, one cell a unit for N = 4 and two above.
  function automatic logic [7:0] unit_span(input logic signed [11:0] first, input logic signed [11:0] last,
                                           input logic single);
    logic [3:0] low;
    logic [3:0] high;
    logic [2:0] unit_low;
    logic [2:0] unit_high;
    logic       outside;
    low = (first < 0) ? 4'd0 : first[3:0];
    high = (last > 12'sd15) ? 4'd15 : last[3:0];
    outside = (last < 0) || (first > 12'sd15);
    if (single) begin
      unit_low = {2'd0, low != 4'd0};
      unit_high = {2'd0, high != 4'd0};
      outside = outside || (low > 4'd1);
    end else begin
      unit_low = low[3:1];
      unit_high = high[3:1];
    end
    return outside ? 8'd0 : (8'hff << unit_low) & (8'hff >> (3'd7 - unit_high));
  endfunction

  always_comb begin
    logic [10:0] x;
    logic [10:0] y;
    logic [10:0] n;
    logic [2:0]  count;
    logic        single;
    logic [7:0]  above_units;
    logic [7:0]  left_units;
    logic [16:0] avail;

    x = 11'(candidate_desc.x);
    y = 11'(candidate_desc.y);
    n = 11'd1 << candidate_desc.size;
    avail = candidate_desc.avail;
    single = candidate_desc.size == 2'd0;
    count = single ? 3'd1 : 3'(n >> 1);

    for (int k = 0; k < 8; k++) begin
      above_units[k] = 1'b0;
      left_units[k] = 1'b0;
      if (3'(k) < count) begin
        above_units[k] = avail[8 + k];
        left_units[k] = avail[4 + k];
      end else if (4'(k) < {count, 1'b0}) begin
        above_units[k] = avail[12 + k - int'(count)];
        left_units[k] = avail[k - int'(count)];
      end
    end

    for (int j = 0; j < DEPTH; j++) begin
      logic [10:0]        entry_left;
      logic [10:0]        entry_upper;
      logic [10:0]        entry_n;
      logic               in_row;
      logic               in_column;
      logic signed [11:0] row_first;
      logic signed [11:0] column_first;
      logic               row_hit;
      logic               column_hit;
      logic               corner_hit;

      entry_left = 11'(entry_x[j]);
      entry_upper = 11'(entry_y[j]);
      entry_n = 11'd1 << entry_size[j];

      // The entry holds row y0-1, or column x0-1
      in_row = (entry_upper < y) && (y <= entry_upper + entry_n);
      in_column = (entry_left < x) && (x <= entry_left + entry_n);

      row_first = signed'({1'b0, entry_left}) - signed'({1'b0, x});
      column_first = signed'({1'b0, entry_upper}) - signed'({1'b0, y});
      row_hit = in_row && ((above_units & unit_span(row_first, row_first + 12'(entry_n) - 12'sd1, single)) != '0);
      column_hit = in_column && ((left_units & unit_span(column_first, column_first + 12'(entry_n) - 12'sd1, single)) != '0);
      corner_hit = avail[16] && in_row && in_column;

      // A top-of-row TU captures p[N-1][-1] for the next TU's corner even
      // where that unit is unavailable, so its writer counts as read.
      if ((y[3:0] == 4'd0) && in_row && (entry_left <= x + n - 11'd1) && (x + n - 11'd1 < entry_left + entry_n))
        row_hit = 1'b1;

      hazard_next[j] = row_hit || column_hit || corner_hit;
    end
  end

  ipr_clock_gate u_hazard_gate (
    .clk         (clk),
    .enable      (candidate_valid && !candidate_checked),
    .test_enable (scan_en),
    .gated_clk   (hazard_clk)
  );

  always_ff @(posedge hazard_clk) begin
    hazard <= hazard_next;
  end

  // One top corner at most is pending, so a candidate at the top of a CTU row
  // waits until the top-row TU before it has written its corner.
  assign blocked = |(hazard & entry_valid) || ((candidate_desc.y[3:0] == 4'd0) && corner_owed);
  assign table_full = &entry_valid;
  assign fill_valid = candidate_valid && candidate_checked && !blocked && !table_full;
  assign fill_desc = candidate_desc;

  // Table entries
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic [9:0] x;
    logic [9:0] y;
    logic [1:0] size;

    ipr_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_take && (tail == 3'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[j])
    );

    always_ff @(posedge entry_clk[j]) begin
      x <= candidate_desc.x;
      y <= candidate_desc.y;
      size <= candidate_desc.size;
    end

    assign entry_x[j] = x;
    assign entry_y[j] = y;
    assign entry_size[j] = size;
  end

  assign table_enable = fill_take || pop || !rst_n;

  ipr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (fill_take && (tail == 3'(j))) begin
          entry_valid[j] <= 1'b1;
        end else if (pop && (head == 3'(j))) begin
          entry_valid[j] <= 1'b0;
        end
      end
      if (fill_take) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
    end
  end

  // Last TU handed over
  ipr_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_x <= candidate_desc.x;
    last_row_cell <= candidate_desc.y[3:0];
    last_size <= candidate_desc.size;
    last_top <= candidate_desc.y[3:0] == 4'd0;
    last_corner_entry <= candidate_desc.x[4:0] - 5'(candidate_desc.y[3:0]);
    last_top_entry <= candidate_desc.x[4:0] + (5'd1 << candidate_desc.size);
    last_slot <= tail;
  end

  // Beat position inside the oldest TU in flight
  assign head_x = entry_x[head];
  assign head_row_cell = entry_y[head][3:0];
  assign head_size = entry_size[head];
  assign last_column = 3'((4'd1 << head_size) - 4'd1);
  assign last_row = 5'((6'd4 << head_size) - 6'd1);
  assign at_right = beat_column == last_column;
  assign at_bottom = beat_row == last_row;
  assign last_beat = at_right && at_bottom;
  assign pop = wb_valid && last_beat;

  assign beat_enable = wb_valid || !rst_n;

  ipr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_column <= 3'd0;
      beat_row <= 5'd0;
    end else if (at_right) begin
      beat_column <= 3'd0;
      beat_row <= at_bottom ? 5'd0 : beat_row + 5'd1;
    end else begin
      beat_column <= beat_column + 3'd1;
    end
  end

  // Beat into the store stage
  ipr_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= wb_data;
    store_right <= at_right;
    store_bottom <= at_bottom;
    store_corner <= (beat_row[1:0] == 2'd3) && (at_right || at_bottom);
    store_first <= (beat_row == 5'd0) && (beat_column == 3'd0);
    store_slot <= head;
    store_row <= {head_row_cell, 2'd0} + 6'(beat_row);
    store_cell <= head_x + 10'(beat_column);
    store_entry <= head_x[4:0] + 5'(beat_column) - 5'(head_row_cell) - 5'(beat_row[4:2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= wb_valid;
    end
  end

  // Position 3 of every plane is the right edge of the beat
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      store_edge[c*8 +: 8] = store_data[c*32 + 24 +: 8];
    end
  end

  // Neighbour requests
  // A bottom-row write owns every bank in its cycle, so a request waits for it.
  // The write belongs to an earlier TU, which keeps strict TU order.
  assign nb_req_ready = rst_n && !(store_valid && store_bottom);
  assign req_take = nb_req_valid && nb_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      nb_rsp_valid <= 1'b0;
    end else begin
      request_valid <= req_take;
      nb_rsp_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_segment <= nb_req_segment;
    request_block <= last_row_cell + {nb_req_chunk, 2'd0};
    request_corner_entry <= last_corner_entry;
    request_capture <= last_top && !nb_req_segment && (nb_req_chunk == ((last_size == 2'd3) ? 2'd1 : 2'd0));
    request_capture_index <= (last_size == 2'd3) ? 2'd2 : last_size;
    request_capture_entry <= last_top_entry;
    request_capture_slot <= last_slot;
    response_segment <= request_segment;
    response_capture <= request_valid && request_capture;
    response_capture_index <= request_capture_index;
    response_capture_entry <= request_capture_entry;
    response_capture_slot <= request_capture_slot;
  end

  ipr_line_buffer u_line_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (req_take && !nb_req_segment),
    .rd_cell  (last_x + {6'd0, nb_req_chunk, 2'd0}),
    .rd_data  (line_data),
    .wr_valid (store_valid && store_bottom),
    .wr_cell  (store_cell),
    .wr_data  (store_data)
  );

  // Index N-1 of the above segment is cell 0, 1 or 3 of its chunk
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      case (response_capture_index)
        2'd0:    capture_data[c*8 +: 8] = line_data[c*128 + 3*8 +: 8];
        2'd1:    capture_data[c*8 +: 8] = line_data[c*128 + 7*8 +: 8];
        default: capture_data[c*8 +: 8] = line_data[c*128 + 15*8 +: 8];
      endcase
    end
  end

  // Pending top corner
  // A TU at the top of a CTU row reads the corner of its right neighbour with
  // its above segment. A TU still in flight ahead of it can write the same
  // entry later (the last CTU of the row above, for some widths), so we hold
  // the sample and write it on this TU's own first beat, which carries no cell
  // corner and comes after every earlier write.
  ipr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (nb_rsp_valid && response_capture),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= capture_data;
    pending_entry <= response_capture_entry;
    pending_slot <= response_capture_slot;
  end

  assign commit = store_valid && store_first && pending_valid && (pending_slot == store_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (nb_rsp_valid && response_capture) begin
      pending_valid <= 1'b1;
    end else if (commit) begin
      pending_valid <= 1'b0;
    end
  end

  // A top-row TU owes its corner from hand-over to its first write-back beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_owed <= 1'b0;
    end else if (fill_take && (candidate_desc.y[3:0] == 4'd0)) begin
      corner_owed <= 1'b1;
    end else if (commit) begin
      corner_owed <= 1'b0;
    end
  end

  assign corner_write = commit || (store_valid && store_corner);
  assign corner_entry = commit ? pending_entry : store_entry;
  assign corner_data = commit ? pending_data : store_edge;

  ipr_neighbour_store u_neighbour_store (
    .clk              (clk),
    .scan_en          (scan_en),
    .column_valid     (store_valid && store_right),
    .column_row       (store_row),
    .column_data      (store_edge),
    .corner_valid     (corner_write),
    .corner_entry     (corner_entry),
    .corner_data      (corner_data),
    .rd_valid         (request_valid),
    .rd_block         (request_block),
    .rd_corner_entry  (request_corner_entry),
    .rd_data          (column_data),
    .rd_corner        (nb_rsp_corner)
  );

  assign nb_rsp_data = response_segment ? column_data : line_data;

endmodule
