// Packet decoder
// Commands are sampled at the port, queued raw, and decoded at the queue head, where configuration
// packets update the configuration registers and TU commands become descriptors for the sequencer
// and the residual path. After a reset no picture start is taken on either link until the picture
// numbers have been compared: each packet is looked at with cmd_ready low and taken two edges later
// unless it is a TU command with picture_start. From the restart on, the picture starts taken on
// both links are counted and the ready of a link that is PICTURE_LEAD pictures ahead is held low.
module ipr_cmd_decoder
  import ipr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,

  output logic        seq_desc_valid,
  input  logic        seq_desc_ready,
  output tu_desc_t    seq_desc,

  output logic        rp_desc_valid,
  input  logic        rp_desc_ready,
  output tu_desc_t    rp_desc,
  output logic [2:0]  rp_dpcm_row,
  output logic [2:0]  rp_dpcm_column,
  output logic [3:0]  rp_size_select,

  input  logic        res_sync_valid,
  input  logic [3:0]  res_sync_id,
  output logic        res_sync_go,
  output logic        res_sync_drop,
  input  logic        res_picture_taken,
  output logic        res_picture_room
);

  localparam int QUEUE_DEPTH = 8;
  localparam int DESC_DEPTH = 2;
  localparam logic signed [5:0] PICTURE_LEAD = 6'sd6;

  localparam logic [1:0] WAIT_CONFIG = 2'd0;
  localparam logic [1:0] WAIT_START = 2'd1;
  localparam logic [1:0] RUN = 2'd3;

  logic [1:0] state;
  logic [1:0] state_next;

  // Port register
  // The data register samples the pins with no logic in front. The ready flop is copied so that
  // the transfer at the last edge is known without a gate before the valid flop.
  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic        port_take;
  logic        port_clk;

  always_ff @(posedge clk) begin
    port_valid <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= cmd_ready;
    end
  end

  // In reset and until the restart the port register also samples packets that are not taken
  ipr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (cmd_ready | (state != RUN) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= cmd_data;
  end

  assign port_take = port_valid & port_ready;

  // Command queue
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    ipr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_take && (queue_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= port_data;
    end

    assign queue_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (port_take) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(port_take) - 4'(queue_pop);
    end
  end

  // Ready counts the port register, the transfer at the coming edge and the one it allows, with
  // no credit for pops, so the queue never overflows. It is cleared from the pin register, so it is
  // low at every edge where the unit is in reset. Until the restart a packet is taken only once it
  // has been seen at the port with ready low and is not a picture start, or the comparison lets it go.
  logic [4:0] queue_claim;
  logic       command_room;
  logic       port_waiting;
  logic       port_picture_start;
  logic       command_start_take;

  assign queue_claim = 5'(queue_count) + 5'(port_take) + 5'(cmd_ready);
  assign port_waiting = port_valid & ~port_ready & ~cmd_ready;
  assign port_picture_start = (port_data[63:62] == KIND_TU) & port_data[22];

  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_n) begin
      cmd_ready <= 1'b0;
    end else if (state == RUN) begin
      cmd_ready <= (queue_claim < 5'(QUEUE_DEPTH)) & command_room;
    end else begin
      cmd_ready <= port_waiting & (~port_picture_start | command_start_take);
    end
  end

  // Queue head
  // verilator lint_off UNUSEDSIGNAL
  // Bit 0 of a TU command is reserved.
  logic [63:0] head;
  // verilator lint_on UNUSEDSIGNAL
  logic        head_valid;
  logic        head_is_tu;
  logic        head_is_config;

  assign head = queue_data[queue_read];
  assign head_valid = queue_count != 4'd0;
  assign head_is_tu = head[63:62] == KIND_TU;
  assign head_is_config = head[63:62] == KIND_CONFIG;

  // Configuration registers
  logic [11:0] config_width;
  logic        config_strong_smoothing;
  logic        config_act_enable;
  logic        config_dpcm_enable;
  logic        config_load;
  logic        config_clk;

  ipr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_width <= '0;
      config_strong_smoothing <= 1'b0;
      config_act_enable <= 1'b0;
      config_dpcm_enable <= 1'b0;
    end else begin
      config_width <= head[61:50];
      config_strong_smoothing <= head[49];
      config_act_enable <= head[48];
      config_dpcm_enable <= head[47];
    end
  end

  // Descriptor with the configuration in force
  tu_desc_t head_desc;

  assign head_desc.size = head[61:60];
  assign head_desc.mode_luma = head[59:54];
  assign head_desc.mode_chroma = head[53:48];
  assign head_desc.x = head[47:38];
  assign head_desc.y = head[37:28];
  assign head_desc.transform_skip = head[27:25];
  assign head_desc.colour_transform = head[24];
  assign head_desc.boundary_off = head[23];
  assign head_desc.picture_start = head[22];
  assign head_desc.picture_id = head[21:18];
  assign head_desc.avail = head[17:1];
  assign head_desc.width = config_width;
  assign head_desc.strong_smoothing = config_strong_smoothing;
  assign head_desc.act_enable = config_act_enable;
  assign head_desc.dpcm_enable = config_dpcm_enable;

  // Size and DPCM direction of each plane, decoded here so that they reach the residual path
  // from a register. Plane 0 follows the luma mode and planes 1 and 2 the chroma mode.
  logic [2:0] head_dpcm_row;
  logic [2:0] head_dpcm_column;
  logic [3:0] head_size_select;

  assign head_size_select = 4'b0001 << head[61:60];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [5:0] mode;
      mode = (c == 0) ? head[59:54] : head[53:48];
      head_dpcm_row[c] = config_dpcm_enable & head[25 + c] & (mode == 6'd10);
      head_dpcm_column[c] = config_dpcm_enable & head[25 + c] & (mode == 6'd26);
    end
  end

  // Restart
  // The command number is the TU command waiting at the port, compared once every packet before
  // it has left the queue. The residual number is ahead when it leads by 1 to 7, modulo 16. Equal
  // numbers with no configuration packet since the reset drop the picture on both links.
  logic       compare;
  logic [3:0] id_lead;
  logic       residual_behind;
  logic       desc_space;
  logic       desc_push;
  logic       seq_full;
  logic       rp_full;

  assign compare = (state != RUN) & port_waiting & port_picture_start & ~head_valid & res_sync_valid;
  assign id_lead = res_sync_id - port_data[21:18];
  assign residual_behind = id_lead[3];
  assign command_start_take = compare & ~residual_behind;
  assign res_sync_go = compare & (id_lead == 4'd0) & (state == WAIT_START);
  assign res_sync_drop = compare & (residual_behind | ((id_lead == 4'd0) & (state == WAIT_CONFIG)));
  assign desc_space = !seq_full && !rp_full;

  // Head actions
  // Before the restart every TU command at the head is dropped, since a picture start reaches the
  // queue only when the comparison drops it.
  always_comb begin
    queue_pop = 1'b0;
    desc_push = 1'b0;
    config_load = 1'b0;
    state_next = state;

    if (head_valid) begin
      if (!head_is_tu) begin
        queue_pop = 1'b1;
        config_load = head_is_config;
        if (head_is_config && (state == WAIT_CONFIG)) begin
          state_next = WAIT_START;
        end
      end else if (state == RUN) begin
        if (desc_space) begin
          desc_push = 1'b1;
          queue_pop = 1'b1;
        end
      end else begin
        queue_pop = 1'b1;
      end
    end else if (res_sync_go) begin
      state_next = RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_CONFIG;
    end else begin
      state <= state_next;
    end
  end

  // Picture lead
  // picture_lead counts picture starts taken at the residual port less those taken at the command
  // port since the restart. The two transfers that a ready still allows carry at most one picture
  // start, since a picture has more than one beat and a configuration packet comes before every
  // picture start.
  logic              command_start_taken;
  logic signed [5:0] picture_lead;
  logic signed [5:0] picture_lead_next;

  assign command_start_taken = port_take & port_picture_start;

  always_comb begin
    if (state != RUN) begin
      picture_lead_next = '0;
    end else begin
      picture_lead_next = picture_lead + 6'(res_picture_taken) - 6'(command_start_taken);
    end
  end

  assign command_room = picture_lead_next > -PICTURE_LEAD;
  assign res_picture_room = picture_lead_next < PICTURE_LEAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_lead <= '0;
    end else begin
      picture_lead <= picture_lead_next;
    end
  end

  // Descriptor queues
  tu_desc_t seq_data [DESC_DEPTH];
  tu_desc_t rp_data [DESC_DEPTH];
  logic [2:0] rp_row_data [DESC_DEPTH];
  logic [2:0] rp_column_data [DESC_DEPTH];
  logic [3:0] rp_size_data [DESC_DEPTH];
  logic     seq_write;
  logic     seq_read;
  logic [1:0] seq_count;
  logic     rp_write;
  logic     rp_read;
  logic [1:0] rp_count;
  logic     seq_pop;
  logic     rp_pop;

  assign seq_pop = seq_desc_valid & seq_desc_ready;
  assign rp_pop = rp_desc_valid & rp_desc_ready;
  assign seq_full = seq_count == 2'(DESC_DEPTH);
  assign rp_full = rp_count == 2'(DESC_DEPTH);

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc
    logic seq_clk;
    logic rp_clk;

    ipr_clock_gate u_seq_gate (
      .clk         (clk),
      .enable      (desc_push && (seq_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (seq_clk)
    );

    ipr_clock_gate u_rp_gate (
      .clk         (clk),
      .enable      (desc_push && (rp_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (rp_clk)
    );

    tu_desc_t   seq_entry;
    tu_desc_t   rp_entry;
    logic [2:0] rp_row_entry;
    logic [2:0] rp_column_entry;
    logic [3:0] rp_size_entry;

    always_ff @(posedge seq_clk) begin
      seq_entry <= head_desc;
    end

    always_ff @(posedge rp_clk) begin
      rp_entry <= head_desc;
      rp_row_entry <= head_dpcm_row;
      rp_column_entry <= head_dpcm_column;
      rp_size_entry <= head_size_select;
    end

    assign seq_data[i] = seq_entry;
    assign rp_data[i] = rp_entry;
    assign rp_row_data[i] = rp_row_entry;
    assign rp_column_data[i] = rp_column_entry;
    assign rp_size_data[i] = rp_size_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_write <= 1'b0;
      seq_read <= 1'b0;
      seq_count <= '0;
      rp_write <= 1'b0;
      rp_read <= 1'b0;
      rp_count <= '0;
    end else begin
      if (desc_push) begin
        seq_write <= ~seq_write;
        rp_write <= ~rp_write;
      end
      if (seq_pop) begin
        seq_read <= ~seq_read;
      end
      if (rp_pop) begin
        rp_read <= ~rp_read;
      end
      seq_count <= seq_count + 2'(desc_push) - 2'(seq_pop);
      rp_count <= rp_count + 2'(desc_push) - 2'(rp_pop);
    end
  end

  assign seq_desc_valid = seq_count != 2'd0;
  assign seq_desc = seq_data[seq_read];
  assign rp_desc_valid = rp_count != 2'd0;
  assign rp_desc = rp_data[rp_read];
  assign rp_dpcm_row = rp_row_data[rp_read];
  assign rp_dpcm_column = rp_column_data[rp_read];
  assign rp_size_select = rp_size_data[rp_read];

endmodule
