// Gandera-IPR intra prediction and reconstruction tile
module gandera_ipr
  import ipr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  input  logic         res_valid,
  input  logic         res_picture_start,
  input  logic [3:0]   res_picture_id,
  input  logic [191:0] res_data,
  output logic         res_ready,

  output logic         rec_valid,
  output logic         rec_picture_start,
  output logic [95:0]  rec_data,
  input  logic         rec_ready,

  input  logic [287:0] xbus_in,
  output logic [287:0] xbus_out,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains are stitched after synthesis.
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // Reset registers
  // The unit resets follow the pin register by one edge. The link readies and rec_valid are
  // cleared straight from the pin register, so that they are already low at the first edge at
  // which a unit is in reset.
  logic rst_pin_n;
  logic rst_decoder_n;
  logic rst_sequencer_n;
  logic rst_predictor_n;
  logic rst_residual_n;
  logic rst_recon_n;

  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_decoder_n <= rst_pin_n;
    rst_sequencer_n <= rst_pin_n;
    rst_predictor_n <= rst_pin_n;
    rst_residual_n <= rst_pin_n;
    rst_recon_n <= rst_pin_n;
  end

  // Packet decoder
  logic       seq_desc_valid;
  logic       seq_desc_ready;
  tu_desc_t   seq_desc;
  logic       rp_desc_valid;
  logic       rp_desc_ready;
  tu_desc_t   rp_desc;
  logic [2:0] rp_dpcm_row;
  logic [2:0] rp_dpcm_column;
  logic [3:0] rp_size_select;
  logic       res_sync_valid;
  logic [3:0] res_sync_id;
  logic       res_sync_go;
  logic       res_sync_drop;
  logic       res_picture_taken;
  logic       res_picture_room;

  ipr_cmd_decoder u_cmd_decoder (
    .clk            (clk),
    .rst_n          (rst_decoder_n),
    .rst_pin_n      (rst_pin_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .seq_desc_valid (seq_desc_valid),
    .seq_desc_ready (seq_desc_ready),
    .seq_desc       (seq_desc),
    .rp_desc_valid  (rp_desc_valid),
    .rp_desc_ready  (rp_desc_ready),
    .rp_desc        (rp_desc),
    .rp_dpcm_row    (rp_dpcm_row),
    .rp_dpcm_column (rp_dpcm_column),
    .rp_size_select (rp_size_select),
    .res_sync_valid (res_sync_valid),
    .res_sync_id    (res_sync_id),
    .res_sync_go    (res_sync_go),
    .res_sync_drop  (res_sync_drop),
    .res_picture_taken (res_picture_taken),
    .res_picture_room  (res_picture_room)
  );

  // TU sequencer
  logic         fill_valid;
  logic         fill_ready;
  tu_desc_t     fill_desc;
  logic         nb_req_valid;
  logic         nb_req_ready;
  logic         nb_req_segment;
  logic [1:0]   nb_req_chunk;
  logic         nb_rsp_valid;
  logic [383:0] nb_rsp_data;
  logic [23:0]  nb_rsp_corner;
  logic         wb_valid;
  logic [95:0]  wb_data;

  ipr_tu_sequencer u_tu_sequencer (
    .clk            (clk),
    .rst_n          (rst_sequencer_n),
    .scan_en        (scan_en),
    .seq_desc_valid (seq_desc_valid),
    .seq_desc_ready (seq_desc_ready),
    .seq_desc       (seq_desc),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_desc      (fill_desc),
    .nb_req_valid   (nb_req_valid),
    .nb_req_ready   (nb_req_ready),
    .nb_req_segment (nb_req_segment),
    .nb_req_chunk   (nb_req_chunk),
    .nb_rsp_valid   (nb_rsp_valid),
    .nb_rsp_data    (nb_rsp_data),
    .nb_rsp_corner  (nb_rsp_corner),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data)
  );

  // Prediction
  logic        pred_valid;
  logic        pred_ready;
  logic [95:0] pred_data;
  logic        pred_last;

  ipr_predictor u_predictor (
    .clk            (clk),
    .rst_n          (rst_predictor_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_desc      (fill_desc),
    .nb_req_valid   (nb_req_valid),
    .nb_req_ready   (nb_req_ready),
    .nb_req_segment (nb_req_segment),
    .nb_req_chunk   (nb_req_chunk),
    .nb_rsp_valid   (nb_rsp_valid),
    .nb_rsp_data    (nb_rsp_data),
    .nb_rsp_corner  (nb_rsp_corner),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .pred_last      (pred_last)
  );

  // Residual path
  logic         rsd_valid;
  logic         rsd_ready;
  logic [119:0] rsd_data;
  logic         rsd_last;
  logic         rsd_picture_start;

  ipr_residual_path u_residual_path (
    .clk               (clk),
    .rst_n             (rst_residual_n),
    .rst_pin_n         (rst_pin_n),
    .scan_en           (scan_en),
    .res_valid         (res_valid),
    .res_picture_start (res_picture_start),
    .res_picture_id    (res_picture_id),
    .res_data          (res_data),
    .res_ready         (res_ready),
    .rp_desc_valid     (rp_desc_valid),
    .rp_desc_ready     (rp_desc_ready),
    .rp_desc           (rp_desc),
    .rp_dpcm_row       (rp_dpcm_row),
    .rp_dpcm_column    (rp_dpcm_column),
    .rp_size_select    (rp_size_select),
    .res_sync_valid    (res_sync_valid),
    .res_sync_id       (res_sync_id),
    .res_sync_go       (res_sync_go),
    .res_sync_drop     (res_sync_drop),
    .res_picture_taken (res_picture_taken),
    .res_picture_room  (res_picture_room),
    .rsd_valid         (rsd_valid),
    .rsd_ready         (rsd_ready),
    .rsd_data          (rsd_data),
    .rsd_last          (rsd_last),
    .rsd_picture_start (rsd_picture_start)
  );

  // Reconstruction
  ipr_recon u_recon (
    .clk               (clk),
    .rst_n             (rst_recon_n),
    .rst_pin_n         (rst_pin_n),
    .scan_en           (scan_en),
    .pred_valid        (pred_valid),
    .pred_ready        (pred_ready),
    .pred_data         (pred_data),
    .pred_last         (pred_last),
    .rsd_valid         (rsd_valid),
    .rsd_ready         (rsd_ready),
    .rsd_data          (rsd_data),
    .rsd_last          (rsd_last),
    .rsd_picture_start (rsd_picture_start),
    .rec_valid         (rec_valid),
    .rec_picture_start (rec_picture_start),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready),
    .wb_valid          (wb_valid),
    .wb_data           (wb_data)
  );

  // Pass-through
  ipr_xbus_pipe u_xbus_pipe (
    .clk      (clk),
    .xbus_in  (xbus_in),
    .xbus_out (xbus_out)
  );

endmodule
