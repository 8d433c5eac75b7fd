// Reference fill: reads the raw neighbours of a TU and writes its three reference files
//
// The neighbour chunks are requested in substitution order (left chunks from the far end, then the
// above chunks) into two chunk slots, and each chunk is walked two samples a cycle through
// substitution, the [1 2 1] or strong filter and the mapping onto main-array entries, projection
// included. When the first sample is unavailable, or strong smoothing may apply, a first pass over the
// chunks finds the substitution seed and the five flatness samples. When both arrays fit in the file
// together, each is placed just above the highest entry that the TU before reads, so that its writes
// never wait. Mapped writes wait in a two-entry
// queue until the TU being predicted no longer reads their entries, and the stream steps on a
// registered enable taken from the queue occupancy, so a stall costs a bubble but no deep path.
module ipr_ref_fill (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     start,
  input  logic [1:0]               start_size,
  input  logic                     reading,
  input  logic [1:0]               read_positive,
  input  logic [1:0][7:0]          live_low,
  input  logic [1:0][7:0]          live_high,
  input  logic [1:0]               side_live,
  input  logic [1:0][7:0]          side_high,
  input  logic [1:0]               size,
  input  logic [5:0]               mode_luma,
  input  logic [5:0]               mode_chroma,
  input  logic [16:0]              avail,
  input  logic                     strong_smoothing,
  input  logic                     boundary_off,
  output logic [6:0]               base,
  output logic                     done,

  output logic                     nb_req_valid,
  input  logic                     nb_req_ready,
  output logic                     nb_req_segment,
  output logic [1:0]               nb_req_chunk,
  input  logic                     nb_rsp_valid,
  input  logic [383:0]             nb_rsp_data,
  input  logic [23:0]              nb_rsp_corner,

  output logic [2:0][1:0]          write_enable,
  output logic [2:0][1:0][6:0]     write_address,
  output logic [2:0][1:0][7:0]     write_data,
  output logic [2:0][7:0]          extra_main,
  output logic [2:0][7:0]          extra_side,
  output logic [2:0][7:0]          dc_value
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SCAN,
    DECIDE,
    STREAM,
    FLUSH
  } state_t;

  // Magnitude of invAngle
  function automatic logic [12:0] inverse_angle(input logic [5:0] mode);
    case (mode)
      6'd11, 6'd25: return 13'd4096;
      6'd12, 6'd24: return 13'd1638;
      6'd13, 6'd23: return 13'd910;
      6'd14, 6'd22: return 13'd630;
      6'd15, 6'd21: return 13'd482;
      6'd16, 6'd20: return 13'd390;
      6'd17, 6'd19: return 13'd315;
      default: return 13'd256;
    endcase
  endfunction

  function automatic logic filter_enabled(input logic [5:0] mode, input logic [1:0] tu_size);
    logic [5:0] to_vertical;
    logic [5:0] to_horizontal;
    logic [5:0] distance;
    to_vertical = (mode > 6'd26) ? mode - 6'd26 : 6'd26 - mode;
    to_horizontal = (mode > 6'd10) ? mode - 6'd10 : 6'd10 - mode;
    distance = (to_vertical < to_horizontal) ? to_vertical : to_horizontal;
    case (tu_size)
      2'd1: return (mode != 6'd1) && (distance > 6'd7);
      2'd2: return (mode != 6'd1) && (distance > 6'd1);
      2'd3: return (mode != 6'd1) && (distance > 6'd0);
      default: return 1'b0;
    endcase
  endfunction

  state_t       state;
  logic [3:0]   request_count;
  logic [1:0]   tag_valid;
  logic [1:0][2:0] tag_sequence;
  logic [7:0]   stream_position;

  logic [2:0]   chunks;
  logic [3:0]   requests;
  logic [7:0]   last_position;
  logic [5:0]   size_n;
  logic [6:0]   side_length;
  logic         request_fire;
  logic         stream_step;
  logic         go;
  logic         stage_valid;
  logic         map_valid;
  logic         address_valid;
  logic [1:0]   queue_count;

  assign size_n = 6'd4 << size;
  assign side_length = {size_n, 1'b0};
  assign chunks = (size == 2'd3) ? 3'd4 : (size == 2'd2) ? 3'd2 : 3'd1;
  assign requests = {chunks, 1'b0};
  assign last_position = {size_n, 2'b00};

  // The neighbour requests take the size from a register of their own, loaded from the descriptor at
  // the start, because the size register of the TU drives the whole decode and its buffer tree sat
  // ahead of the line buffer address.
  logic [1:0] request_size;
  logic [2:0] request_chunks;

  always_ff @(posedge clk) begin
    if ((state == IDLE) && start) begin
      request_size <= start_size;
    end
  end

  assign request_chunks = (request_size == 2'd3) ? 3'd4 : (request_size == 2'd2) ? 3'd2 : 3'd1;

  // TU constants, decoded in the cycle after the start
  logic [1:0]       horizontal;
  logic [1:0]       planar;
  logic [1:0]       dc;
  logic [1:0]       flat_angle;
  logic [1:0]       negative;
  logic [1:0]       filtered;
  logic [1:0][12:0] inverse;
  logic [1:0][5:0]  projected;
  logic [1:0][6:0]  main_needed;
  logic [1:0]       side_needed;
  logic [7:0]       stream_end;
  logic [6:0]       read_delta;
  logic [2:0]       settle;
  logic             bilinear_allowed;
  logic [7:0][1:0]  unit_available;
  logic [15:0]      unit_available_flat;
  logic             corner_available;
  logic             size_four;

  logic [1:0][5:0]  decode_mode;
  logic [1:0]       decode_horizontal;
  logic [1:0]       decode_planar;
  logic [1:0]       decode_dc;
  logic [1:0]       decode_flat_angle;
  logic [1:0]       decode_positive;
  logic [1:0]       decode_negative;
  logic [1:0][5:0]  decode_projected;
  logic [1:0][6:0]  decode_main_needed;
  logic [1:0]       decode_side_needed;
  logic [1:0][7:0]  decode_needed_end;
  logic             edge_filters;
  logic [7:0][1:0]  decode_unit_available;
  logic [15:0]      decode_unit_flat;
  logic             decode_scan_needed;
  logic [1:0][5:0]  depth;
  logic [5:0]       deepest;
  logic [6:0]       highest;
  logic [5:0]       placement_depth;
  logic [6:0]       placement_high;
  logic [7:0]       placement_extent;
  logic [6:0]       array_high;
  logic [6:0]       array_extent;
  logic [1:0]       array_size;
  logic             array_fits;
  logic [7:0]       placement_sum;
  logic [7:0]       base_sum;

  assign edge_filters = (size != 2'd3) && !boundary_off;
  assign unit_available_flat = unit_available;
  assign decode_unit_available = decode_unit_flat;
  assign decode_mode[0] = mode_luma;
  assign decode_mode[1] = mode_chroma;

  for (genvar m = 0; m < 2; m++) begin : g_decode
    logic signed [6:0]  angle;
    logic signed [12:0] reach;

    assign angle = ipr_pkg::intra_angle(decode_mode[m]);
    assign decode_horizontal[m] = (decode_mode[m] >= 6'd2) && (decode_mode[m] <= 6'd17);
    assign decode_planar[m] = (decode_mode[m] == 6'd0);
    assign decode_dc[m] = (decode_mode[m] == 6'd1);
    assign decode_flat_angle[m] = (decode_mode[m] == 6'd10) || (decode_mode[m] == 6'd26);
    assign decode_positive[m] = !decode_planar[m] && !decode_dc[m] && (angle > 7'sd0);
    assign decode_negative[m] = !decode_planar[m] && !decode_dc[m] && (angle < 7'sd0);

    // Number of projected entries, -((N * angle) >> 5)
    assign reach = (13'(angle) <<< (3'(size) + 3'd2)) >>> 5;
    assign decode_projected[m] = 6'(-reach);

    // Entries that the lanes read: ref[1..N + ((N * angle) >> 5) + 1] of a positive angle, and the
    // side of DC and of modes 10 and 26 only for the plane 0 boundary filters
    always_comb begin
      decode_main_needed[m] = 7'(size_n);
      decode_side_needed[m] = decode_planar[m] ||
                              ((decode_dc[m] || decode_flat_angle[m]) && (m == 0) && edge_filters);
      if (decode_positive[m]) begin
        decode_main_needed[m] = (reach >= 13'(size_n)) ? {size_n, 1'b0} : 7'(size_n) + 7'(reach) + 7'd1;
      end else if (decode_dc[m] && !((m == 0) && edge_filters)) begin
        decode_main_needed[m] = 7'd0;
      end
    end

    // Last stream position that gives an entry, extra or DC term
    always_comb begin
      if (decode_horizontal[m]) begin
        decode_needed_end[m] = decode_positive[m] ? {1'b0, size_n, 1'b0} : 8'(3 * size_n);
      end else begin
        decode_needed_end[m] = decode_positive[m] ? {1'b0, size_n, 1'b0} + 8'(decode_main_needed[m]) :
                               decode_planar[m] ? 8'(3 * size_n + 1) : 8'(3 * size_n);
      end
    end
  end

  // Availability of the two units of each chunk in request order. Unit 0 holds the chunk's lower
  // indices, and a unit is 8 samples (4 for N = 4) counted from the corner outward.
  always_comb begin
    for (int order = 0; order < 8; order++) begin
      for (int u = 0; u < 2; u++) begin
        logic [2:0] unit;
        logic [2:0] segment_units;
        segment_units = (size == 2'd3) ? 3'd4 : (size == 2'd2) ? 3'd2 : 3'd1;
        if (3'(order) < chunks) begin
          unit = 3'(2 * (int'(chunks) - 1 - order) + u);
          decode_unit_flat[order * 2 + u] = (unit < segment_units) ? avail[4 + 32'(unit)] :
                                               avail[32'(unit - segment_units)];
        end else begin
          unit = 3'(2 * (order - int'(chunks)) + u);
          decode_unit_flat[order * 2 + u] = (unit < segment_units) ? avail[8 + 32'(unit)] :
                                               avail[12 + 32'(unit - segment_units)];
        end
        if (order >= 2 * int'(chunks)) begin
          decode_unit_flat[order * 2 + u] = 1'b0;
        end
      end
    end
  end

  // A first pass is needed for a seed (first sample unavailable, another one available) and for the
  // strong smoothing decision
  assign decode_scan_needed = (!decode_unit_available[0][1] && (avail != '0)) ||
                              (strong_smoothing && (size == 2'd3) && filter_enabled(mode_luma, size));

  // Placement. Entry 0 of this TU goes as many entries above the highest entry that the TU before
  // reads as this TU reaches below 0, when the two arrays fit in the file together. Otherwise it goes
  // 2N + 1 entries above the TU before, whose side and projected entries near the corner are freed
  // first. The offset is also the distance from an entry of this TU to the same entry of the TU being
  // predicted, which is the TU before whenever a fill writes, since the next fill starts only after
  // it starts predicting.
  //
  // The placement is worked out from the registered mode constants in the three cycles after DECODE,
  // first the depth and height of this array, then the offset and last the base. The first write
  // reaches the address stage five cycles after DECODE at the earliest, a cycle after the base is in
  // place.
  for (genvar m = 0; m < 2; m++) begin : g_depth
    assign depth[m] = side_needed[m] ? size_n :
                      negative[m] ? projected[m] : 6'd0;
  end

  assign deepest = (depth[0] > depth[1]) ? depth[0] : depth[1];
  assign highest = (main_needed[0] > main_needed[1]) ? main_needed[0] : main_needed[1];

  // The offset never exceeds 65, since array_high + depth + 1 is within the two extents
  assign array_fits = (8'(array_extent) + placement_extent) <= 8'd65;
  assign placement_sum = array_fits ? 8'(array_high) + 8'(placement_depth) + 8'd1 : {1'b0, 6'd4 << array_size, 1'b1};
  assign base_sum = 8'(base) + 8'(read_delta);

  always_ff @(posedge clk) begin
    if (settle[0]) begin
      placement_depth <= deepest;
      placement_high <= highest;
      placement_extent <= 8'(highest) + 8'(deepest) + 8'd1;
    end
    if (settle[1]) begin
      read_delta <= (placement_sum == 8'd65) ? 7'd0 : placement_sum[6:0];
    end
  end

  // The extent counts the entries that the TU reads, so the corner only with entries below it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      array_high <= '0;
      array_extent <= '0;
      array_size <= '0;
    end else begin
      if (settle[1]) begin
        array_high <= placement_high;
        array_extent <= (placement_depth == 6'd0) ? placement_high : 7'(placement_extent);
        array_size <= size;
      end
      if (settle[2]) begin
        base <= (base_sum >= 8'd65) ? 7'(base_sum - 8'd65) : base_sum[6:0];
      end
    end
  end

  logic decode_clk;

  ipr_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    horizontal <= decode_horizontal;
    planar <= decode_planar;
    dc <= decode_dc;
    flat_angle <= decode_flat_angle;
    negative <= decode_negative;
    for (int m = 0; m < 2; m++) begin
      filtered[m] <= filter_enabled(decode_mode[m], size);
      inverse[m] <= inverse_angle(decode_mode[m]);
    end
    projected <= decode_projected;
    main_needed <= decode_main_needed;
    side_needed <= decode_side_needed;
    stream_end <= (decode_needed_end[0] > decode_needed_end[1]) ? decode_needed_end[0] : decode_needed_end[1];
    bilinear_allowed <= strong_smoothing && (size == 2'd3) && filter_enabled(mode_luma, size);
    unit_available <= decode_unit_available;
    corner_available <= avail[16];
    size_four <= (size == 2'd0);
  end

  // Cycles after DECODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], state == DECODE};
    end
  end

  // Control
  logic [2:0]      chunk_step;
  logic [3:0]      stream_sequence;
  logic            left_phase;
  logic            tail;
  logic            chunk_ready;
  logic            chunk_last;
  logic [1:0]      slot_reserved;
  logic [1:0]      slot_loaded;
  logic            slots_kept;
  logic            slot_loading;
  logic            response;
  logic            stream_over;
  logic            drained;
  logic [3:0]      request_least;
  logic            request_owed;
  logic            late_request;

  // With one chunk a segment, both chunks stay in their slots from the first pass to the walk
  assign slots_kept = (chunks == 3'd1);
  assign slot_loading = (state == STREAM) || ((state == SCAN) && slots_kept);
  assign chunk_ready = tail || slot_loaded[stream_sequence[0]];
  assign chunk_last = (chunk_step == (size_four ? 3'd3 : 3'd7));
  assign request_fire = nb_req_valid && nb_req_ready;
  assign response = tag_valid[1] && nb_rsp_valid;
  assign stream_step = (state == STREAM) && go && chunk_ready;
  assign stream_over = stream_step && (stream_position >= stream_end);
  assign drained = !stage_valid && !map_valid && !address_valid && (queue_count == 2'd0) && (tag_valid == 2'd0) &&
                   !late_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_count <= '0;
      tag_valid <= '0;
      stream_position <= '0;
      chunk_step <= '0;
      stream_sequence <= '0;
      left_phase <= 1'b1;
      tail <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[0], request_fire};
      if (request_fire) begin
        request_count <= request_count + 4'd1;
      end
      if (state == DECODE) begin
        stream_position <= '0;
        chunk_step <= '0;
        stream_sequence <= '0;
        left_phase <= 1'b1;
        tail <= 1'b0;
      end else if (stream_step) begin
        stream_position <= stream_position + 8'd2;
        if (chunk_last) begin
          chunk_step <= '0;
          stream_sequence <= stream_sequence + 4'd1;
          left_phase <= (stream_sequence + 4'd1 < {1'b0, chunks});
          tail <= (stream_sequence + 4'd1 == requests);
        end else begin
          chunk_step <= chunk_step + 3'd1;
        end
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
            request_count <= '0;
          end
        end
        DECODE: begin
          state <= state_t'(decode_scan_needed ? SCAN : STREAM);
        end
        SCAN: begin
          if (response && (tag_sequence[1] == 3'(requests - 4'd1))) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= STREAM;
          if (!slots_kept) begin
            request_count <= '0;
          end
        end
        STREAM: begin
          if (stream_over) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (drained) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Done while the last writes are on the write ports
  assign done = (state == FLUSH) && drained;

  // Neighbour requests in substitution order, two chunk slots ahead of the walk while streaming. The
  // first request goes out while the TU is decoded, since both passes begin with it.
  assign nb_req_valid = (request_count < {request_chunks, 1'b0}) &&
                        ((state == SCAN) ||
                         (((state == DECODE) || (state == STREAM)) && !slot_reserved[request_count[0]]) ||
                         late_request);
  assign nb_req_segment = (request_count < 4'(request_chunks));
  assign nb_req_chunk = (request_count < 4'(request_chunks)) ? 2'(4'(request_chunks) - 4'd1 - request_count) :
                                                               2'(request_count - 4'(request_chunks));

  always_ff @(posedge clk) begin
    tag_sequence <= {tag_sequence[0], request_count[2:0]};
  end

  // The requests go on at least to the above chunk that holds p[N-1][-1] (chunk 1 for N = 32, else
  // chunk 0), since the sequencer takes that sample from its answer as the corner for the TU to the
  // right of a TU at the top of a CTU row. A walk that ends before that chunk leaves the request to
  // FLUSH, where a registered flag raises it, and the fill is done only once it is answered.
  assign request_least = 4'(request_chunks) + ((request_size == 2'd3) ? 4'd2 : 4'd1);
  // A request up to that chunk is still owed after this cycle
  assign request_owed = ((request_count + 4'd1) < request_least) || ((request_count < request_least) && !request_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_request <= 1'b0;
    end else begin
      late_request <= request_owed && ((state == FLUSH) || stream_over);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reserved <= '0;
      slot_loaded <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (((state == IDLE) && start) || ((state == DECIDE) && !slots_kept)) begin
          slot_reserved[k] <= 1'b0;
          slot_loaded[k] <= 1'b0;
        end else begin
          if (((state == DECODE) || (state == STREAM)) && request_fire && (request_count[0] == 1'(k))) begin
            slot_reserved[k] <= 1'b1;
          end
          if (slot_loading && response && (tag_sequence[1][0] == 1'(k))) begin
            slot_loaded[k] <= 1'b1;
          end
          if (stream_step && chunk_last && !tail && (stream_sequence[0] == 1'(k))) begin
            slot_reserved[k] <= 1'b0;
            slot_loaded[k] <= 1'b0;
          end
        end
      end
    end
  end

  // Chunk slots and the corner
  logic [1:0][2:0][15:0][7:0] chunk;
  logic [767:0]               chunk_flat;
  logic [2:0][7:0]            corner;
  logic                       corner_clk;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic         slot_clk;
    logic [383:0] slot_data;

    ipr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_loading && response && (tag_sequence[1][0] == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= nb_rsp_data;
    end

    assign chunk[k] = slot_data;
  end

  assign chunk_flat = chunk;

  ipr_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (response),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner <= nb_rsp_corner;
  end

  // First pass for the seed and for the substituted samples at positions 0, 32, 64, 96 and 128 of a
  // 32x32 TU. Within a chunk, the first sample in substitution order is the far end of a left unit or
  // the near end of an above unit.
  logic [2:0][7:0] seed;
  logic            found;
  logic [7:0]      running;
  logic [4:0][7:0] flat_value;
  logic [4:0]      flat_seed;
  logic            scan_clk;

  logic [2:0]      response_sequence;
  logic            response_left;
  logic            response_corner;
  logic [1:0]      response_units;
  logic            corner_found;
  logic [2:0][7:0] corner_seed;
  logic [7:0]      corner_running;
  logic [2:0][7:0] first_value;
  logic [7:0]      last_value;
  logic [2:0][7:0] seed_next;
  logic            found_next;
  logic [7:0]      running_next;

  assign response_sequence = tag_sequence[1];
  assign response_left = (response_sequence < chunks);
  assign response_corner = (response_sequence == chunks) && corner_available;
  assign response_units = unit_available[response_sequence];
  assign corner_found = found || response_corner;
  assign corner_seed = (!found && response_corner) ? nb_rsp_corner : seed;
  assign corner_running = response_corner ? nb_rsp_corner[7:0] : running;

  for (genvar c = 0; c < 3; c++) begin : g_scan
    logic [7:0] near_low;
    logic [7:0] far_low;
    logic [7:0] near_high;
    logic [7:0] far_high;

    assign near_low = nb_rsp_data[c * 128 +: 8];
    assign far_low = size_four ? nb_rsp_data[c * 128 + 24 +: 8] : nb_rsp_data[c * 128 + 56 +: 8];
    assign near_high = size_four ? nb_rsp_data[c * 128 + 32 +: 8] : nb_rsp_data[c * 128 + 64 +: 8];
    assign far_high = size_four ? nb_rsp_data[c * 128 + 56 +: 8] : nb_rsp_data[c * 128 + 120 +: 8];

    always_comb begin
      if (response_left) begin
        first_value[c] = response_units[1] ? far_high : far_low;
      end else begin
        first_value[c] = response_units[0] ? near_low : near_high;
      end
    end

    if (c == 0) begin : g_last
      assign last_value = response_left ? (response_units[0] ? near_low : near_high) :
                                          (response_units[1] ? far_high : far_low);
    end
  end

  assign seed_next = (!corner_found && (response_units != 2'b00)) ? first_value : corner_seed;
  assign found_next = corner_found || (response_units != 2'b00);
  assign running_next = (response_units != 2'b00) ? last_value : corner_running;

  ipr_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      ((state == DECODE) | ((state == SCAN) & response)),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (state == DECODE) begin
      seed <= {3{8'd128}};
      found <= 1'b0;
    end else begin
      seed <= seed_next;
      found <= found_next;
      running <= running_next;
      case (response_sequence)
        3'd0: begin
          flat_value[0] <= first_value[0];
          flat_seed[0] <= !response_units[1];
        end
        3'd2: begin
          flat_value[1] <= response_units[1] ? first_value[0] : running;
          flat_seed[1] <= !response_units[1] && !found;
        end
        3'd4: begin
          flat_value[2] <= corner_running;
          flat_seed[2] <= !corner_found;
        end
        3'd5: begin
          flat_value[3] <= running_next;
          flat_seed[3] <= !found_next;
        end
        3'd7: begin
          flat_value[4] <= running_next;
          flat_seed[4] <= !found_next;
        end
        default: begin
        end
      endcase
    end
  end

  // Walk of the current chunk. Pair j holds elements 2j and 2j + 1 and is taken from the far end down
  // in the left segment, from the near end up in the above segment.
  logic [2:0]      pair;
  logic            pair_unit;
  logic            first_available;
  logic            second_available;
  logic [2:0][7:0] walk_first;
  logic [2:0][7:0] walk_second;
  logic [2:0][7:0] walk_odd;
  logic [2:0][7:0] carry;
  logic            carry_available;

  assign pair = left_phase ? ((size_four ? 3'd3 : 3'd7) - chunk_step) : chunk_step;
  assign pair_unit = size_four ? pair[1] : pair[2];
  assign second_available = !tail && unit_available_flat[{stream_sequence[2:0], pair_unit}];
  assign first_available = left_phase ? second_available : carry_available;

  for (genvar c = 0; c < 3; c++) begin : g_walk
    logic [15:0] pair_value;

    assign pair_value = chunk_flat[stream_sequence[0] * 384 + c * 128 + pair * 16 +: 16];
    assign walk_odd[c] = pair_value[15:8];
    assign walk_first[c] = left_phase ? pair_value[15:8] : carry[c];
    assign walk_second[c] = pair_value[7:0];
  end

  // Substituted samples, with the slot geometry of positions stream_position - 1 and stream_position
  // worked out ahead
  logic [2:0][1:0][7:0] stage_sample;
  logic [2:0][1:0][7:0] history;
  logic [2:0][7:0]      previous;
  logic [4:0][7:0]      flatness;
  logic [1:0]           slot_valid;
  logic                 first_slot_valid;
  logic [1:0][6:0]      slot_number;
  logic [1:0][5:0]      slot_number_upper;
  logic [1:0]           slot_left;
  logic [1:0]           slot_corner;
  logic [1:0][6:0]      slot_weight;
  logic [1:0][5:0]      slot_weight_upper;
  logic [1:0]           slot_far_above;
  logic                 slot_end;
  logic                 use_bilinear;
  logic                 stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (go) begin
      stage_valid <= stream_step;
    end
  end

  ipr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stream_step | (go & stage_valid) | (state == DECODE) | (state == DECIDE)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  logic [2:0][7:0] substituted_first;
  logic [2:0][7:0] substituted_second;

  for (genvar c = 0; c < 3; c++) begin : g_substitute
    assign substituted_first[c] = first_available ? walk_first[c] : previous[c];
    assign substituted_second[c] = second_available ? walk_second[c] : substituted_first[c];

    always_ff @(posedge stage_clk) begin
      if (state == DECODE) begin
        previous[c] <= 8'd128;
      end else if (state == DECIDE) begin
        previous[c] <= seed[c];
      end else if (stream_step) begin
        previous[c] <= substituted_second[c];
        stage_sample[c][0] <= substituted_first[c];
        stage_sample[c][1] <= substituted_second[c];
        carry[c] <= left_phase ? corner[c] : walk_odd[c];
      end
      if (go && stage_valid) begin
        history[c] <= stage_sample[c];
      end
    end
  end

  // Slot geometry, numbered by distance from the corner (1 next to it)
  // The stream steps by two from 0, so slot 1 is always valid, and bit 0 of a slot's number and
  // weight is 1 for slot 0 and 0 for slot 1. Those bits are tied off rather than stored. A flop
  // with a constant input and no reset is removed in synthesis, and the RTL check then finds no
  // partner for it.
  assign slot_valid = {1'b1, first_slot_valid};

  for (genvar s = 0; s < 2; s++) begin : g_slot_parity
    assign slot_number[s] = {slot_number_upper[s], 1'(s == 0)};
    assign slot_weight[s] = {slot_weight_upper[s], 1'(s == 0)};
  end

  always_ff @(posedge stage_clk) begin
    if (state == DECIDE) begin
      for (int k = 0; k < 5; k++) begin
        flatness[k] <= flat_seed[k] ? seed[0] : flat_value[k];
      end
    end
    if (stream_step) begin
      carry_available <= left_phase ? corner_available : second_available;
      slot_end <= (stream_position == 8'd0) || (stream_position == last_position);
      first_slot_valid <= stream_position != 8'd0;
      for (int s = 0; s < 2; s++) begin
        logic [7:0] position;
        // verilator lint_off UNUSEDSIGNAL
        logic [6:0] number;
        logic [6:0] weight;
        // verilator lint_on UNUSEDSIGNAL
        position = stream_position - 8'd1 + 8'(s);
        number = (position < {1'b0, side_length}) ? 7'(side_length - 7'(position)) :
                                                     7'(position - {1'b0, side_length});
        weight = (position <= 8'd64) ? position[6:0] : 7'(8'd128 - position);
        slot_left[s] <= position < {1'b0, side_length};
        slot_corner[s] <= position == {1'b0, side_length};
        slot_number_upper[s] <= number[6:1];
        slot_weight_upper[s] <= weight[6:1];
        slot_far_above[s] <= position >= 8'd64;
      end
    end
  end

  logic signed [10:0] left_bend;
  logic signed [10:0] above_bend;

  assign left_bend = signed'(11'(flatness[2])) + signed'(11'(flatness[0])) - signed'(11'({flatness[1], 1'b0}));
  assign above_bend = signed'(11'(flatness[2])) + signed'(11'(flatness[4])) - signed'(11'({flatness[3], 1'b0}));

  // Strong smoothing as far * 64 + 32 + weight * (corner - far), with the flatness decision and the
  // differences registered in the cycle after DECIDE, ahead of the first filter use
  logic [1:0][8:0]  bilinear_difference;
  logic [1:0][13:0] bilinear_base;
  logic [1:0][7:0]  bilinear_far;
  logic             flat_enough;
  logic             decided;
  logic             bilinear_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= (state == DECIDE);
    end
  end

  ipr_clock_gate u_bilinear_gate (
    .clk         (clk),
    .enable      (decided),
    .test_enable (scan_en),
    .gated_clk   (bilinear_clk)
  );

  always_ff @(posedge bilinear_clk) begin
    flat_enough <= (left_bend < 11'sd8) && (left_bend > -11'sd8) &&
                   (above_bend < 11'sd8) && (above_bend > -11'sd8);
    bilinear_difference[0] <= 9'({1'b0, flatness[2]}) - 9'({1'b0, flatness[0]});
    bilinear_difference[1] <= 9'({1'b0, flatness[2]}) - 9'({1'b0, flatness[4]});
    bilinear_far[0] <= flatness[0];
    bilinear_far[1] <= flatness[4];
  end

  // The rounding term is tied off rather than stored, as the slot parity is
  assign bilinear_base[0] = {bilinear_far[0], 6'd32};
  assign bilinear_base[1] = {bilinear_far[1], 6'd32};

  // A TU without a first pass has bilinear_allowed clear, so the decision left from an earlier TU is unused
  assign use_bilinear = bilinear_allowed && flat_enough;

  // Filter, slot 0 at the position before the stage position and slot 1 at the stage position
  logic [2:0][1:0][7:0] slot_value;
  logic [1:0][7:0]      bilinear;

  for (genvar c = 0; c < 3; c++) begin : g_filter
    logic [9:0] sum0;
    logic [9:0] sum1;
    logic [7:0] smooth0;
    logic [7:0] smooth1;
    logic       context_filtered;

    assign context_filtered = (c == 0) ? filtered[0] : filtered[1];
    assign sum0 = 10'(history[c][0]) + {1'b0, history[c][1], 1'b0} + 10'(stage_sample[c][0]) + 10'd2;
    assign sum1 = 10'(history[c][1]) + {1'b0, stage_sample[c][0], 1'b0} + 10'(stage_sample[c][1]) + 10'd2;
    assign smooth0 = 8'(sum0 >> 2);
    assign smooth1 = slot_end ? stage_sample[c][0] : 8'(sum1 >> 2);

    if (c == 0) begin : g_bilinear
      for (genvar s = 0; s < 2; s++) begin : g_slot
        logic signed [8:0]  difference;
        logic signed [15:0] blend;

        assign difference = signed'(slot_far_above[s] ? bilinear_difference[1] : bilinear_difference[0]);
        assign blend = signed'({2'b00, slot_far_above[s] ? bilinear_base[1] : bilinear_base[0]}) +
                       signed'({9'd0, slot_weight[s]}) * 16'(difference);
        assign bilinear[s] = 8'(blend >>> 6);
      end

      assign slot_value[c][0] = use_bilinear ? bilinear[0] :
                                context_filtered ? smooth0 : history[c][1];
      assign slot_value[c][1] = use_bilinear ? bilinear[1] :
                                context_filtered ? smooth1 : stage_sample[c][0];
    end else begin : g_plain
      assign slot_value[c][0] = context_filtered ? smooth0 : history[c][1];
      assign slot_value[c][1] = context_filtered ? smooth1 : stage_sample[c][0];
    end
  end

  // Mapping of slots onto entries of this TU, per mode context
  logic [1:0][1:0]       map_write_next;
  logic [1:0][1:0][7:0]  map_logical_next;
  logic [1:0][1:0]       map_extra_main_next;
  logic [1:0][1:0]       map_extra_side_next;
  logic [1:0][1:0]       map_dc_next;
  logic [1:0][1:0]       projection_count;

  // Projection counters hold step t of entry -t and the side number (t * invAngle + 128) >> 8 that it
  // takes, for t and for the step after it.
  logic [1:0][5:0]       projection_step;
  logic [1:0][18:0]      projection_product;
  logic [1:0][18:0]      projection_following;

  for (genvar m = 0; m < 2; m++) begin : g_map
    logic [1:0] is_main;
    logic [1:0] is_side;
    logic [1:0] match;
    logic [5:0] step_after;
    logic       step_ok;
    logic       following_ok;

    assign step_after = horizontal[m] ? projection_step[m] + 6'd1 : projection_step[m] - 6'd1;
    assign step_ok = (projection_step[m] != 6'd0) && (projection_step[m] <= projected[m]);
    assign following_ok = (step_after != 6'd0) && (step_after <= projected[m]);

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        is_main[s] = slot_left[s] ? horizontal[m] : (!horizontal[m] && !slot_corner[s]);
        is_side[s] = slot_left[s] ? !horizontal[m] : (horizontal[m] && !slot_corner[s]);
      end
      match[0] = negative[m] && is_side[0] && slot_valid[0] && step_ok &&
                 (11'(slot_number[0]) == projection_product[m][18:8]);
      if (match[0]) begin
        match[1] = following_ok && (11'(slot_number[1]) == projection_following[m][18:8]);
      end else begin
        match[1] = step_ok && (11'(slot_number[1]) == projection_product[m][18:8]);
      end
      match[1] = match[1] && negative[m] && is_side[1];
      projection_count[m] = {match[0] && match[1], match[0] ^ match[1]};

      for (int s = 0; s < 2; s++) begin
        if (match[s]) begin
          map_logical_next[m][s] = -8'(((s == 1) && match[0]) ? step_after : projection_step[m]);
        end else if (slot_corner[s]) begin
          map_logical_next[m][s] = 8'd0;
        end else if (is_main[s]) begin
          map_logical_next[m][s] = 8'(slot_number[s]);
        end else begin
          map_logical_next[m][s] = -8'(slot_number[s]);
        end
        map_write_next[m][s] = slot_valid[s] &&
                               (match[s] || slot_corner[s] || (is_main[s] && (slot_number[s] <= main_needed[m])) ||
                                (is_side[s] && side_needed[m] && (slot_number[s] <= 7'(size_n))));
        map_extra_main_next[m][s] = slot_valid[s] && is_main[s] &&
                                    ((planar[m] && (slot_number[s] == 7'(size_n) + 7'd1)) ||
                                     (flat_angle[m] && (slot_number[s] == 7'd1)));
        map_extra_side_next[m][s] = slot_valid[s] &&
                                    ((planar[m] && is_side[s] && (slot_number[s] == 7'(size_n) + 7'd1)) ||
                                     (flat_angle[m] && slot_corner[s]));
        map_dc_next[m][s] = slot_valid[s] && dc[m] && (is_main[s] || is_side[s]) &&
                            (slot_number[s] <= 7'(size_n));
      end
    end
  end

  // Projection counters, started from the far end of the side for vertical modes

  logic map_clk;

  ipr_clock_gate u_map_gate (
    .clk         (clk),
    .enable      ((go & (stage_valid | map_valid)) | (state == DECODE) | (settle != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // The counters start over the three cycles after DECODE, from the constant registers, well ahead
  // of the first slot
  for (genvar m = 0; m < 2; m++) begin : g_projection
    logic [5:0]  first_step;
    logic [18:0] step_inverse;

    assign first_step = horizontal[m] ? 6'd1 : projected[m];

    always_ff @(posedge map_clk) begin
      if (settle[0]) begin
        step_inverse <= horizontal[m] ? 19'(inverse[m]) : -19'(inverse[m]);
        projection_step[m] <= first_step;
      end else if (settle[1]) begin
        projection_product[m] <= 19'(projection_step[m] * inverse[m]) + 19'd128;
      end else if (settle[2]) begin
        projection_following[m] <= projection_product[m] + step_inverse;
      end else if (go && stage_valid) begin
        if (projection_count[m] == 2'd1) begin
          projection_step[m] <= horizontal[m] ? projection_step[m] + 6'd1 : projection_step[m] - 6'd1;
          projection_product[m] <= projection_following[m];
          projection_following[m] <= projection_following[m] + step_inverse;
        end else if (projection_count[m] == 2'd2) begin
          projection_step[m] <= horizontal[m] ? projection_step[m] + 6'd2 : projection_step[m] - 6'd2;
          projection_product[m] <= projection_following[m] + step_inverse;
          projection_following[m] <= projection_following[m] + {step_inverse[17:0], 1'b0};
        end
      end
    end
  end

  // Map stage
  logic [1:0][1:0]       map_write;
  logic [1:0][1:0][7:0]  map_logical;
  logic [31:0]           map_logical_flat;
  logic [1:0][1:0]       map_extra_main;
  logic [1:0][1:0]       map_extra_side;
  logic [1:0][1:0]       map_dc;
  logic [2:0][1:0][7:0]  map_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (go) begin
      map_valid <= stage_valid;
    end
  end

  always_ff @(posedge map_clk) begin
    if (go && stage_valid) begin
      map_write <= map_write_next;
      map_logical <= map_logical_next;
      map_extra_main <= map_extra_main_next;
      map_extra_side <= map_extra_side_next;
      map_dc <= map_dc_next;
      map_value <= slot_value;
    end
  end

  // DC sum and extra samples, taken as the map stage moves on
  logic [2:0][13:0] dc_sum;

  for (genvar c = 0; c < 3; c++) begin : g_terms
    localparam int M = (c == 0) ? 0 : 1;

    always_ff @(posedge map_clk) begin
      if (state == DECODE) begin
        dc_sum[c] <= '0;
      end else if (go && map_valid) begin
        dc_sum[c] <= dc_sum[c] + (map_dc[M][0] ? 14'(map_value[c][0]) : 14'd0) +
                     (map_dc[M][1] ? 14'(map_value[c][1]) : 14'd0);
        for (int s = 0; s < 2; s++) begin
          if (map_extra_main[M][s]) begin
            extra_main[c] <= map_value[c][s];
          end
          if (map_extra_side[M][s]) begin
            extra_side[c] <= map_value[c][s];
          end
        end
      end
    end

    assign dc_value[c] = 8'((dc_sum[c] + 14'(size_n)) >> (3'(size) + 3'd3));
  end

  // Entry of each write in this TU's file and in the logical index of the TU being predicted
  typedef struct packed {
    logic [1:0][1:0]              write;
    logic [1:0][1:0][6:0]         address;
    logic [1:0][1:0][8:0]         live_index;
    logic [2:0][1:0][7:0]         value;
  } queue_entry_t;

  queue_entry_t incoming;

  // Address stage, with the sums registered ahead of the wraps
  logic [1:0][1:0]       address_write;
  logic [1:0][1:0][8:0]  address_target;
  logic [1:0][1:0][8:0]  address_relative;
  logic [35:0]           address_target_flat;
  logic [35:0]           address_relative_flat;
  logic [2:0][1:0][7:0]  address_value;
  logic                  address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (go) begin
      address_valid <= map_valid;
    end
  end

  ipr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (go & map_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  assign map_logical_flat = map_logical;
  assign address_target_flat = address_target;
  assign address_relative_flat = address_relative;

  always_ff @(posedge address_clk) begin
    logic [35:0] target_next;
    logic [35:0] relative_next;
    address_write <= map_write;
    address_value <= map_value;
    for (int m = 0; m < 2; m++) begin
      for (int s = 0; s < 2; s++) begin
        target_next[(m * 2 + s) * 9 +: 9] = 9'({2'b00, base}) + 9'(signed'(map_logical_flat[(m * 2 + s) * 8 +: 8]));
        relative_next[(m * 2 + s) * 9 +: 9] = 9'({2'b00, read_delta}) + 9'(signed'(map_logical_flat[(m * 2 + s) * 8 +: 8]));
      end
    end
    address_target <= target_next;
    address_relative <= relative_next;
  end

  always_comb begin
    logic [27:0] address_next;
    logic [35:0] live_index_next;
    incoming.write = address_write;
    incoming.value = address_value;
    for (int m = 0; m < 2; m++) begin
      for (int s = 0; s < 2; s++) begin
        logic signed [8:0] target;
        logic signed [8:0] relative;
        target = signed'(address_target_flat[(m * 2 + s) * 9 +: 9]);
        relative = signed'(address_relative_flat[(m * 2 + s) * 9 +: 9]);
        address_next[(m * 2 + s) * 7 +: 7] = 7'((target < 0) ? target + 9'sd65 : (target >= 9'sd65) ? target - 9'sd65 : target);
        relative = (relative < 0) ? relative + 9'sd65 : (relative >= 9'sd65) ? relative - 9'sd65 : relative;
        if (!read_positive[m] && (relative > 9'sd32)) begin
          relative = relative - 9'sd65;
        end
        live_index_next[(m * 2 + s) * 9 +: 9] = relative;
      end
    end
    incoming.address = address_next;
    incoming.live_index = live_index_next;
  end

  // Write queue, a head and one entry behind it
  queue_entry_t queue_head;
  queue_entry_t queue_next;
  logic         push;
  logic         pop;
  logic         head_blocked;
  logic [1:0]   queue_count_next;
  logic         head_load;
  logic         head_clk;
  logic         next_clk;
  logic [3:0]   head_write;
  logic [27:0]  head_address;
  logic [35:0]  head_live_index;
  logic [47:0]  head_value;

  assign push = go && address_valid;
  assign head_write = queue_head.write;
  assign head_address = queue_head.address;
  assign head_live_index = queue_head.live_index;
  assign head_value = queue_head.value;

  always_comb begin
    head_blocked = 1'b0;
    for (int m = 0; m < 2; m++) begin
      for (int s = 0; s < 2; s++) begin
        logic signed [8:0] index;
        index = head_live_index[(m * 2 + s) * 9 +: 9];
        if (head_write[m * 2 + s] &&
            (((index >= 9'(signed'(live_low[m]))) && (index <= 9'(signed'(live_high[m])))) ||
             (side_live[m] && (index < 0) && (index <= 9'(signed'(side_high[m])))))) begin
          head_blocked = 1'b1;
        end
      end
    end
  end

  assign pop = (queue_count != 2'd0) && !(reading && head_blocked);
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      go <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      go <= (queue_count_next != 2'd2);
    end
  end

  assign head_load = pop ? ((queue_count == 2'd2) || push) : ((queue_count == 2'd0) && push);

  ipr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ipr_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_count == 2'd2) begin
      queue_head <= queue_next;
    end else begin
      queue_head <= incoming;
    end
  end

  always_ff @(posedge next_clk) begin
    queue_next <= incoming;
  end

  // Write stage
  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      logic [5:0] enable_next;
      for (int c = 0; c < 3; c++) begin
        for (int s = 0; s < 2; s++) begin
          enable_next[c * 2 + s] = pop && head_write[((c == 0) ? 0 : 1) * 2 + s];
        end
      end
      write_enable <= enable_next;
    end
  end

  ipr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    logic [41:0] address_next;
    logic [47:0] data_next;
    for (int c = 0; c < 3; c++) begin
      for (int s = 0; s < 2; s++) begin
        address_next[(c * 2 + s) * 7 +: 7] = head_address[(((c == 0) ? 0 : 1) * 2 + s) * 7 +: 7];
        data_next[(c * 2 + s) * 8 +: 8] = head_value[(c * 2 + s) * 8 +: 8];
      end
    end
    write_address <= address_next;
    write_data <= data_next;
  end

endmodule
