// Reconstruction
// A predicted beat and a residual beat are taken together, added and clipped, and loaded into the
// output register, or into a skid register when the output register is held. The output register
// is clocked through a gate opened by rec_ready, so the pin reaches one gate and no data mux.
module ipr_recon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  input  logic         pred_valid,
  output logic         pred_ready,
  input  logic [95:0]  pred_data,
  // verilator lint_off UNUSEDSIGNAL
  // The residual path marks the same last beat, so one of the two is enough.
  input  logic         pred_last,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         rsd_valid,
  output logic         rsd_ready,
  input  logic [119:0] rsd_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rsd_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         rsd_picture_start,

  output logic         rec_valid,
  output logic         rec_picture_start,
  output logic [95:0]  rec_data,
  input  logic         rec_ready,

  output logic         wb_valid,
  output logic [95:0]  wb_data
);

  // Pairing
  logic skid_valid;
  logic pair;

  assign pred_ready = rsd_valid & ~skid_valid;
  assign rsd_ready = pred_valid & ~skid_valid;
  assign pair = pred_valid & rsd_valid & ~skid_valid;

  // Add and clip
  logic [95:0] sum_data;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 4; p++) begin
        logic signed [10:0] sum;
        sum = $signed({3'b000, pred_data[c*32 + p*8 +: 8]}) + 11'($signed(rsd_data[c*40 + p*10 +: 10]));
        if (sum < 11'sd0) begin
          sum_data[c*32 + p*8 +: 8] = 8'd0;
        end else if (sum > 11'sd255) begin
          sum_data[c*32 + p*8 +: 8] = 8'd255;
        end else begin
          sum_data[c*32 + p*8 +: 8] = sum[7:0];
        end
      end
    end
  end

  assign wb_valid = pair;
  assign wb_data = sum_data;

  // Skid register
  logic        output_load;
  logic [95:0] skid_data;
  logic        skid_start;
  logic        skid_clk;

  assign output_load = ~rec_valid | rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~output_load;
    end else begin
      skid_valid <= pair & ~output_load;
    end
  end

  ipr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pair),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= sum_data;
    skid_start <= rsd_picture_start;
  end

  // Output register
  // Valid is cleared from the pin register, an edge ahead of the unit reset, so that no beat
  // leaves at an edge where the unit is in reset.
  logic output_clk;

  ipr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~rst_n | ~rst_pin_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n || !rst_pin_n) begin
      rec_valid <= 1'b0;
      rec_picture_start <= 1'b0;
    end else begin
      rec_valid <= skid_valid | pair;
      rec_picture_start <= skid_valid ? skid_start : (pair & rsd_picture_start);
    end
  end

  always_ff @(posedge output_clk) begin
    rec_data <= skid_valid ? skid_data : sum_data;
  end

endmodule
