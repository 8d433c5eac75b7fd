// Prediction unit: reference fill, three reference files, twelve lanes and the transpose path
//
// A TU is filled through ipr_ref_fill and then walked one group of four positions a cycle, in the
// order ipr_transpose expects (strips of four rows, blocks of eight columns). Each group passes a
// position stage and an address stage, reads five consecutive entries a plane into the lane input
// registers, and reaches the gather sets five cycles after it is issued. The next TU's fill starts a
// cycle after this one starts predicting, and its writes wait only for entries that this TU still
// reads. The next TU issues its first group in the cycle after this one's last, so the mode decode
// travels with the groups through the address stage and the extra samples are taken two cycles late.
module ipr_predictor (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 fill_valid,
  output logic                 fill_ready,
  // The descriptor also carries fields for the residual path and the sequencer
  // verilator lint_off UNUSEDSIGNAL
  input  ipr_pkg::tu_desc_t    fill_desc,
  // verilator lint_on UNUSEDSIGNAL

  output logic                 nb_req_valid,
  input  logic                 nb_req_ready,
  output logic                 nb_req_segment,
  output logic [1:0]           nb_req_chunk,
  input  logic                 nb_rsp_valid,
  input  logic [383:0]         nb_rsp_data,
  input  logic [23:0]          nb_rsp_corner,

  output logic                 pred_valid,
  input  logic                 pred_ready,
  output logic [95:0]          pred_data,
  output logic                 pred_last
);

  localparam int LANES = ipr_pkg::LANES;
  localparam int PORTS = LANES + 1;

  // Operand choices of a lane
  localparam logic [1:0] A_PORT = 2'd0;
  localparam logic [1:0] A_SIDE_PORT = 2'd1;
  localparam logic [1:0] A_EXTRA = 2'd2;
  localparam logic [1:0] A_DC = 2'd3;

  typedef struct packed {
    logic [1:0]  size;
    logic [5:0]  mode_luma;
    logic [5:0]  mode_chroma;
    logic        boundary_off;
    logic [16:0] avail;
    logic        strong_smoothing;
  } prediction_t;

  typedef struct packed {
    logic [1:0]  size;
    logic        boundary_off;
  } compute_t;

  prediction_t fill_tu;
  compute_t    tu;

  logic       fill_busy;
  logic       filled;
  logic       computing;
  logic       issue;
  logic       issue_hold;
  logic       last_issue;
  logic       group_final;
  logic [5:0] strip_end;
  logic       extras_wait;
  logic       extras_load;
  logic       fill_start;
  logic       fill_done;
  logic       compute_start;
  logic [7:0] group;
  logic [7:0] group_last;
  logic [6:0] fill_base;
  logic [6:0] compute_base;
  logic       transpose_accept;

  // Pipeline valids: positions, addresses, lane inputs, partial sums, lane results
  logic [4:0] stage_valid;

  // The next fill waits a cycle after a TU starts predicting, so that its size and DC sum stay in place
  // until the extra samples are taken
  assign fill_ready = !fill_busy && !filled && !extras_wait;
  assign fill_start = fill_valid && fill_ready;
  assign issue = computing && !issue_hold;
  assign last_issue = issue && group_final;
  assign compute_start = (filled || fill_done) && (!computing || last_issue) && transpose_accept;

  always_comb begin
    case (tu.size)
      2'd0: group_last = 8'd3;
      2'd1: group_last = 8'd15;
      2'd2: group_last = 8'd63;
      default: group_last = 8'd255;
    endcase
  end

  // Word after the strip of a group in the transpose banks, (s + 1) * N/2 (16 for N = 4), counted in
  // fours. Every strip ends on a multiple of four words, so bits 1:0 are tied off rather than stored.
  function automatic logic [5:0] strip_word_end(input logic [1:0] tu_size, input logic [7:0] tu_group);
    case (tu_size)
      2'd1: return {5'd0, tu_group[3]} + 6'd1;
      2'd2: return {3'd0, tu_group[5:4], 1'b0} + 6'd2;
      2'd3: return {1'b0, tu_group[7:5], 2'd0} + 6'd4;
      default: return 6'd4;
    endcase
  endfunction

  // TU control: one TU filling, one predicting. The last group flag and the strip end are kept
  // for the group about to issue, so that the next start does not wait on the group decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      filled <= 1'b0;
      computing <= 1'b0;
      group <= '0;
      group_final <= 1'b0;
      strip_end <= '0;
      extras_wait <= 1'b0;
      extras_load <= 1'b0;
    end else begin
      extras_wait <= compute_start;
      extras_load <= extras_wait;
      if (fill_start) begin
        fill_busy <= 1'b1;
      end
      if (fill_done) begin
        fill_busy <= 1'b0;
        filled <= 1'b1;
      end
      if (compute_start) begin
        filled <= 1'b0;
        computing <= 1'b1;
        group <= '0;
        group_final <= 1'b0;
        strip_end <= strip_word_end(fill_tu.size, 8'd0);
      end else if (issue) begin
        group <= group + 8'd1;
        group_final <= (group + 8'd1 == group_last);
        strip_end <= strip_word_end(tu.size, group + 8'd1);
        if (group_final) begin
          computing <= 1'b0;
        end
      end
    end
  end

  // Mode constants of the next TU, registered when it starts predicting
  logic [1:0]                   planar;
  logic [1:0]                   dc;
  logic [1:0]                   flat_angle;
  logic [1:0]                   horizontal;
  logic signed [6:0]            angle [2];
  logic [1:0]                   start_planar;
  logic [1:0]                   start_dc;
  logic [1:0]                   start_flat_angle;
  logic [1:0]                   start_horizontal;
  logic signed [6:0]            start_angle [2];

  for (genvar m = 0; m < 2; m++) begin : g_decode
    logic [5:0] mode;

    assign mode = (m == 0) ? fill_tu.mode_luma : fill_tu.mode_chroma;
    assign start_planar[m] = (mode == 6'd0);
    assign start_dc[m] = (mode == 6'd1);
    assign start_flat_angle[m] = (mode == 6'd10) || (mode == 6'd26);
    assign start_horizontal[m] = (mode >= 6'd2) && (mode <= 6'd17);
    assign start_angle[m] = ipr_pkg::intra_angle(mode);
  end

  logic            desc_clk;
  logic [2:0][7:0] extra_main;
  logic [2:0][7:0] extra_side;
  logic [2:0][7:0] dc_value;
  logic [2:0][7:0] fill_extra_main;
  logic [2:0][7:0] fill_extra_side;
  logic [2:0][7:0] fill_dc_value;

  ipr_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (fill_start | compute_start | extras_load),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (extras_load) begin
      extra_main <= fill_extra_main;
      extra_side <= fill_extra_side;
      dc_value <= fill_dc_value;
    end
    if (fill_start) begin
      fill_tu.size <= fill_desc.size;
      fill_tu.mode_luma <= fill_desc.mode_luma;
      fill_tu.mode_chroma <= fill_desc.mode_chroma;
      fill_tu.boundary_off <= fill_desc.boundary_off;
      fill_tu.avail <= fill_desc.avail;
      fill_tu.strong_smoothing <= fill_desc.strong_smoothing;
    end
    if (compute_start) begin
      tu.size <= fill_tu.size;
      tu.boundary_off <= fill_tu.boundary_off;
      compute_base <= fill_base;
      planar <= start_planar;
      dc <= start_dc;
      flat_angle <= start_flat_angle;
      horizontal <= start_horizontal;
      angle[0] <= start_angle[0];
      angle[1] <= start_angle[1];
    end
  end

  // Reference fill
  logic [1:0]           positive_array;
  logic [1:0][7:0]      live_low;
  logic [1:0][7:0]      live_high;
  logic [1:0]           side_live;
  logic [1:0][7:0]      side_high;
  logic [2:0][1:0]      write_enable;
  logic [2:0][1:0][6:0] write_address;
  logic [2:0][1:0][7:0] write_data;

  ipr_ref_fill u_ref_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (fill_start),
    .start_size     (fill_desc.size),
    .reading        (computing | stage_valid[0]),
    .read_positive  (positive_array),
    .live_low       (live_low),
    .live_high      (live_high),
    .side_live      (side_live),
    .side_high      (side_high),
    .size             (fill_tu.size),
    .mode_luma        (fill_tu.mode_luma),
    .mode_chroma      (fill_tu.mode_chroma),
    .avail            (fill_tu.avail),
    .strong_smoothing (fill_tu.strong_smoothing),
    .boundary_off     (fill_tu.boundary_off),
    .base           (fill_base),
    .done           (fill_done),
    .nb_req_valid   (nb_req_valid),
    .nb_req_ready   (nb_req_ready),
    .nb_req_segment (nb_req_segment),
    .nb_req_chunk   (nb_req_chunk),
    .nb_rsp_valid   (nb_rsp_valid),
    .nb_rsp_data    (nb_rsp_data),
    .nb_rsp_corner  (nb_rsp_corner),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .extra_main     (fill_extra_main),
    .extra_side     (fill_extra_side),
    .dc_value       (fill_dc_value)
  );

  // Group position: strip, block of eight columns and step inside the block
  logic [2:0] step;
  logic [4:0] block_column;
  logic [4:0] strip_row;

  always_comb begin
    step = 3'd0;
    block_column = 5'd0;
    strip_row = 5'd0;
    case (tu.size)
      2'd0: begin
        step = {1'b0, group[1:0]};
      end
      2'd1: begin
        step = group[2:0];
        strip_row = {2'd0, group[3], 2'd0};
      end
      2'd2: begin
        step = group[2:0];
        block_column = {1'b0, group[3], 3'd0};
        strip_row = {1'b0, group[5:4], 2'd0};
      end
      default: begin
        step = group[2:0];
        block_column = {group[4:3], 3'd0};
        strip_row = {group[7:5], 2'd0};
      end
    endcase
  end

  // Addresses and lane operations for the two mode contexts (plane 0, planes 1 and 2)
  logic [1:0][PORTS-1:0][6:0] port_address;
  logic [1:0][LANES-1:0][1:0] select_a;
  logic [1:0][LANES-1:0]      select_b;
  logic [1:0][LANES-1:0]      select_c;
  logic [1:0][LANES-1:0]      select_d;
  logic [1:0][LANES-1:0][5:0] weight_a;
  logic [1:0][LANES-1:0][5:0] weight_b;
  logic [1:0][LANES-1:0][5:0] weight_c;
  logic [1:0][LANES-1:0][5:0] weight_d;
  logic [1:0][LANES-1:0]      subtract_d;
  logic [1:0][LANES-1:0][5:0] rounding;
  logic [1:0][LANES-1:0][2:0] shift;
  logic [5:0]                 size_n;
  logic                       filters_on;

  assign size_n = 6'd4 << tu.size;
  assign filters_on = (tu.size != 2'd3) && !tu.boundary_off;

  logic position_clk;
  logic issue_clk;

  ipr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  ipr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  logic [4:0] window_row;
  logic [1:0] address_planar;
  logic [1:0] address_dc;
  logic [1:0] address_flat_angle;
  logic [1:0] address_size;
  logic       address_boundary_off;
  logic [5:0] address_size_n;
  logic       address_filters_on;

  // Mode decode of the group in the address stage
  always_ff @(posedge position_clk) begin
    window_row <= strip_row;
    address_planar <= planar;
    address_dc <= dc;
    address_flat_angle <= flat_angle;
    address_size <= tu.size;
    address_boundary_off <= tu.boundary_off;
  end

  assign address_size_n = 6'd4 << address_size;
  assign address_filters_on = (address_size != 2'd3) && !address_boundary_off;

  for (genvar m = 0; m < 2; m++) begin : g_context
    logic [4:0]         across_next;
    logic [4:0]         along_next;
    logic [4:0]         across;
    logic [4:0]         along;
    logic signed [13:0] displacement;
    logic signed [9:0]  main_base;
    logic signed [9:0]  side_base;
    logic signed [8:0]  offset;
    logic [4:0]         fraction;
    logic [6:0]         ports_next [PORTS];
    logic [1:0]         select_a_next [LANES];
    logic               select_b_next [LANES];
    logic               select_c_next [LANES];
    logic               select_d_next [LANES];
    logic [5:0]         weight_a_next [LANES];
    logic [5:0]         weight_b_next [LANES];
    logic [5:0]         weight_c_next [LANES];
    logic [5:0]         weight_d_next [LANES];
    logic               subtract_next [LANES];
    logic [5:0]         rounding_next [LANES];
    logic [2:0]         shift_next [LANES];

    // Horizontal class walks down a column of the strip, vertical class along half a row
    always_comb begin
      if (tu.size == 2'd0) begin
        across_next = {3'd0, step[1:0]};
        along_next = 5'd0;
      end else if (horizontal[m]) begin
        across_next = block_column + 5'(step);
        along_next = strip_row;
      end else begin
        across_next = strip_row + 5'(step[2:1]);
        along_next = block_column + {2'd0, step[0], 2'd0};
      end
    end

    // Position stage: the displacement product and the base sums are registered ahead of the address
    // adders
    always_ff @(posedge position_clk) begin
      across <= across_next;
      along <= along_next;
      displacement <= 14'(signed'({1'b0, across_next}) * angle[m]) + 14'(angle[m]);
      main_base <= 10'({1'b0, along_next}) + 10'({1'b0, compute_base}) + 10'sd1;
      side_base <= 10'({1'b0, compute_base}) - 10'({1'b0, across_next}) - 10'sd1;
    end

    assign offset = 9'(displacement >>> 5);
    assign fraction = displacement[4:0];

    always_comb begin
      for (int k = 0; k < PORTS; k++) begin
        logic signed [9:0] wrapped;
        wrapped = main_base + 10'(offset) + 10'(k);
        if ((k == PORTS - 1) && (address_planar[m] || address_dc[m] || address_flat_angle[m])) begin
          wrapped = side_base;
        end
        if (wrapped < 0) begin
          wrapped = wrapped + 10'sd65;
        end else if (wrapped >= 10'sd65) begin
          wrapped = wrapped - 10'sd65;
        end
        ports_next[k] = wrapped[6:0];
      end

      for (int i = 0; i < LANES; i++) begin
        logic [5:0] x;
        logic [5:0] y;
        x = 6'(along) + 6'(i);
        y = 6'(across);
        select_a_next[i] = A_PORT;
        select_b_next[i] = 1'b0;
        select_c_next[i] = 1'b0;
        select_d_next[i] = 1'b0;
        weight_a_next[i] = 6'd32 - 6'(fraction);
        weight_b_next[i] = 6'(fraction);
        weight_c_next[i] = 6'd0;
        weight_d_next[i] = 6'd0;
        subtract_next[i] = 1'b0;
        rounding_next[i] = 6'd16;
        shift_next[i] = 3'd5;
        if (address_planar[m]) begin
          select_a_next[i] = A_SIDE_PORT;
          select_b_next[i] = 1'b1;
          weight_a_next[i] = address_size_n - 6'd1 - x;
          weight_b_next[i] = x + 6'd1;
          weight_c_next[i] = address_size_n - 6'd1 - y;
          weight_d_next[i] = y + 6'd1;
          rounding_next[i] = address_size_n;
          shift_next[i] = 3'(address_size) + 3'd3;
        end else if (address_dc[m]) begin
          select_a_next[i] = A_DC;
          weight_a_next[i] = 6'd32;
          weight_b_next[i] = 6'd0;
          if ((m == 0) && address_filters_on && ((x == 6'd0) || (y == 6'd0))) begin
            weight_a_next[i] = 6'd3;
            rounding_next[i] = 6'd2;
            shift_next[i] = 3'd2;
            select_d_next[i] = 1'b1;
            if (y == 6'd0) begin
              weight_c_next[i] = 6'd1;
            end
            if (x == 6'd0) begin
              weight_d_next[i] = 6'd1;
            end
            if ((x == 6'd0) && (y == 6'd0)) begin
              weight_a_next[i] = 6'd2;
            end
          end
        end else if ((m == 0) && address_flat_angle[m] && address_filters_on && (x == 6'd0)) begin
          // Edge filter: p[0][-1] + ((p[-1][y] - p[-1][-1]) >> 1), mirrored for mode 10
          select_a_next[i] = A_EXTRA;
          select_c_next[i] = 1'b1;
          weight_a_next[i] = 6'd2;
          weight_b_next[i] = 6'd0;
          weight_c_next[i] = 6'd1;
          weight_d_next[i] = 6'd1;
          subtract_next[i] = 1'b1;
          rounding_next[i] = 6'd0;
          shift_next[i] = 3'd1;
        end
      end
    end

    // Entries that this and later groups still read: [live_low, live_high] and, on the side, every
    // entry from -N up to side_high. The window follows the strip of the group before, which only
    // widens it.
    logic signed [7:0] strip_offset;
    logic signed [7:0] tail_offset;
    logic signed [7:0] strip_top;
    logic signed [7:0] low_next;
    logic signed [7:0] high_next;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [7:0] side_next;
    // verilator lint_on UNUSEDSIGNAL
    logic              side_live_next;

    assign strip_offset = 8'((14'(signed'({1'b0, 6'(window_row) + 6'd1})) * angle[m]) >>> 5);
    assign tail_offset = 8'((14'(signed'({1'b0, size_n})) * angle[m]) >>> 5);
    assign strip_top = signed'({3'b000, window_row});
    assign positive_array[m] = !planar[m] && !dc[m] && (angle[m] > 7'sd0);

    always_comb begin
      low_next = 8'sd1;
      high_next = 8'sd0;
      side_live_next = 1'b0;
      side_next = -8'sd1 - strip_top;
      if (planar[m]) begin
        high_next = 8'(size_n);
        side_live_next = 1'b1;
      end else if (dc[m]) begin
        if ((m == 0) && filters_on) begin
          high_next = (window_row == 5'd0) ? 8'(size_n) : 8'sd0;
          side_live_next = 1'b1;
        end
      end else if (flat_angle[m]) begin
        low_next = horizontal[m] ? strip_top + 8'sd1 : 8'sd1;
        high_next = 8'(size_n);
        side_live_next = (m == 0) && filters_on && (!horizontal[m] || (window_row == 5'd0));
        if (horizontal[m]) begin
          side_next = -8'sd1;
        end
      end else if (angle[m] > 7'sd0) begin
        low_next = horizontal[m] ? strip_top + 8'sd1 : strip_offset + 8'sd1;
        high_next = 8'(size_n) + tail_offset + 8'sd1;
      end else if (horizontal[m]) begin
        low_next = strip_top + tail_offset + 8'sd1;
        high_next = 8'sd127;
      end else begin
        low_next = -8'sd128;
        high_next = 8'(size_n) + strip_offset + 8'sd1;
      end
    end

    // Strips start on a multiple of four rows, so bits 1:0 of side_high are always 1. They are
    // tied off rather than stored, because synthesis removes a flop with a constant input and no
    // reset, and the RTL check then finds no partner for it.
    logic [5:0] side_upper;

    always_ff @(posedge clk) begin
      live_low[m] <= low_next;
      live_high[m] <= high_next;
      side_live[m] <= side_live_next;
      side_upper <= side_next[7:2];
    end

    assign side_high[m] = {side_upper, 2'b11};

    // Address and operation registers
    always_ff @(posedge issue_clk) begin
      for (int k = 0; k < PORTS; k++) begin
        port_address[m][k] <= ports_next[k];
      end
      for (int i = 0; i < LANES; i++) begin
        select_a[m][i] <= select_a_next[i];
        select_b[m][i] <= select_b_next[i];
        select_c[m][i] <= select_c_next[i];
        select_d[m][i] <= select_d_next[i];
        weight_a[m][i] <= weight_a_next[i];
        weight_b[m][i] <= weight_b_next[i];
        weight_c[m][i] <= weight_c_next[i];
        weight_d[m][i] <= weight_d_next[i];
        subtract_d[m][i] <= subtract_next[i];
        rounding[m][i] <= rounding_next[i];
        shift[m][i] <= shift_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
    end
  end

  // Reference files and lanes
  logic [2:0][LANES-1:0][7:0] lane_result;
  logic                       lanes_active;

  assign lanes_active = stage_valid[1] | stage_valid[2] | stage_valid[3];

  for (genvar c = 0; c < 3; c++) begin : g_plane
    localparam int M = (c == 0) ? 0 : 1;

    logic [PORTS-1:0][7:0] read_data;

    ipr_ref_regfile u_ref_regfile (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[c]),
      .write_address (write_address[c]),
      .write_data    (write_data[c]),
      .read_address  (port_address[M]),
      .read_data     (read_data)
    );

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [7:0] operand_a;
      logic [7:0] operand_b;
      logic [7:0] operand_c;
      logic [7:0] operand_d;

      always_comb begin
        case (select_a[M][i])
          A_PORT: operand_a = read_data[i];
          A_SIDE_PORT: operand_a = read_data[PORTS-1];
          A_EXTRA: operand_a = extra_main[c];
          default: operand_a = dc_value[c];
        endcase
      end

      assign operand_b = select_b[M][i] ? extra_main[c] : read_data[i + 1];
      assign operand_c = select_c[M][i] ? read_data[PORTS-1] : read_data[i];
      assign operand_d = select_d[M][i] ? read_data[PORTS-1] : extra_side[c];

      ipr_pred_lane u_pred_lane (
        .clk        (clk),
        .scan_en    (scan_en),
        .active     (lanes_active),
        .sample_a   (operand_a),
        .sample_b   (operand_b),
        .sample_c   (operand_c),
        .sample_d   (operand_d),
        .weight_a   (weight_a[M][i]),
        .weight_b   (weight_b[M][i]),
        .weight_c   (weight_c[M][i]),
        .weight_d   (weight_d[M][i]),
        .subtract_d (subtract_d[M][i]),
        .rounding   (rounding[M][i]),
        .shift      (shift[M][i]),
        .result     (lane_result[c][i])
      );
    end
  end

  // Transpose path
  ipr_transpose u_transpose (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (compute_start),
    .size         (fill_tu.size),
    .horizontal   ({start_horizontal[1], start_horizontal[1], start_horizontal[0]}),
    .accept       (transpose_accept),
    .strip_end    (strip_end),
    .issue_hold   (issue_hold),
    .sample_valid (stage_valid[4]),
    .sample_data  (lane_result),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_last    (pred_last)
  );

endmodule
