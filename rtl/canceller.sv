// SSBI canceller and slicer

module canceller (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  input  logic [5:0]  issue_bin,
  input  logic        issue_slot,
  input  logic        issue_first,
  input  logic        issue_final,
  input  logic        issue_copy,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic [5:0]  out_bin,
  output logic        out_slot,
  output logic        out_write,
  output logic [31:0] out_sample,
  output logic        out_label_valid,
  output logic [5:0]  out_label,
  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_channel,
  input  logic [5:0]  table_address,
  input  logic [27:0] table_write_data,
  input  logic        table_cancel,
  output logic        table_done,
  output logic [27:0] table_read_data
);

  localparam int EQUALIZER_SHIFT = 6;

  typedef struct packed {
    logic [5:0] bin;
    logic       slot;
    logic       first;
    logic       final_slice;
    logic       copy;
  } slice_tag_t;

  // Tag 0 is the registered issue, tag 1 lines up with in_sample and tag n + 1 with stage n.
  slice_tag_t         tag [9];
  logic [8:0]         tag_valid;

  logic               spectrum_read [2];
  logic               spectrum_write [2];
  logic [27:0]        spectrum_read_data [2];
  logic [27:0]        equalizer_read_data;
  logic [27:0]        channel_read_data;
  logic               equalizer_table_access;
  logic               channel_table_access;

  logic [27:0]        spectrum_word;
  logic [27:0]        equalizer_word;
  logic [27:0]        channel_word;

  logic signed [15:0] received_real;
  logic signed [15:0] received_imag;
  logic signed [13:0] spectrum_real;
  logic signed [13:0] spectrum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic [13:0]        next_stored_real;
  logic [13:0]        next_stored_imag;
  logic [27:0]        stored;
  logic [15:0]        target_real;
  logic [15:0]        target_imag;

  logic [1:0]         code_stage2;
  logic [1:0]         code_stage3;
  logic [1:0]         code_stage4;
  logic signed [28:0] product_real;
  logic signed [28:0] product_imag;
  logic [15:0]        next_equalized_real;
  logic [15:0]        next_equalized_imag;
  logic [4:0]         region_real;
  logic [4:0]         region_imag;

  logic [5:0]         next_label;
  logic signed [3:0]  next_level_real;
  logic signed [3:0]  next_level_imag;
  logic [5:0]         label_stage5;
  logic [5:0]         label_stage6;
  logic signed [3:0]  level_real;
  logic signed [3:0]  level_imag;
  logic signed [11:0] channel_real;
  logic signed [11:0] channel_imag;
  logic signed [15:0] channel_real_by_real;
  logic signed [15:0] channel_imag_by_imag;
  logic signed [15:0] channel_real_by_imag;
  logic signed [15:0] channel_imag_by_real;
  logic [15:0]        remodulated_real;
  logic [15:0]        remodulated_conjugate_imag;

  logic               table_armed;
  logic               table_start;
  logic               table_started;
  logic               table_kept;
  logic               table_started_channel;
  logic               table_done_channel;

  // Carry the issue tags down the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[7:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= '{bin: issue_bin, slot: issue_slot, first: issue_first, final_slice: issue_final, copy: issue_copy};
    for (int n = 1; n < 9; n++) begin
      tag[n] <= tag[n - 1];
    end
  end

  // Serve a table access in a cycle in which its memory has no slice read
  // An access that the request abandons after it started still completes in the memory, but gets no
  // table_done, so that a later request never takes its acknowledge.
  assign table_start = table_request & ~table_cancel & table_armed
                     & ~(table_channel ? tag_valid[4] : tag_valid[0]);
  assign equalizer_table_access = table_start & ~table_channel;
  assign channel_table_access = table_start & table_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_armed <= 1'b0;
      table_started <= 1'b0;
      table_kept <= 1'b0;
    end else begin
      table_armed <= ~table_request | (table_armed & ~table_start);
      table_started <= table_start;
      table_kept <= table_started & table_request & ~table_cancel;
    end
  end

  always_ff @(posedge clk) begin
    table_started_channel <= table_channel;
    table_done_channel <= table_started_channel;
  end

  assign table_done = table_kept & table_request & ~table_cancel;
  assign table_read_data = table_done_channel ? channel_word : equalizer_word;

  // Read Y on later slices at the issue, and write it on the first slice at stage 1
  for (genvar s = 0; s < 2; s++) begin : spectrum
    assign spectrum_read[s] = issue_valid & (issue_slot == 1'(s)) & ~issue_first;
    assign spectrum_write[s] = tag_valid[2] & tag[2].first & (tag[2].slot == 1'(s));
  end

  coefficient_ram u_spectrum0 (
    .clk          (clk),
    .enable       (spectrum_read[0] | spectrum_write[0]),
    .write_enable (spectrum_write[0]),
    .address      (spectrum_write[0] ? tag[2].bin : issue_bin),
    .write_data   (stored),
    .read_data    (spectrum_read_data[0])
  );

  coefficient_ram u_spectrum1 (
    .clk          (clk),
    .enable       (spectrum_read[1] | spectrum_write[1]),
    .write_enable (spectrum_write[1]),
    .address      (spectrum_write[1] ? tag[2].bin : issue_bin),
    .write_data   (stored),
    .read_data    (spectrum_read_data[1])
  );

  // Read the equalizer one cycle after the issue, so that C arrives at stage 2
  coefficient_ram u_equalizer (
    .clk          (clk),
    .enable       (tag_valid[0] | equalizer_table_access),
    .write_enable (equalizer_table_access & table_write),
    .address      (equalizer_table_access ? table_address : tag[0].bin),
    .write_data   (table_write_data),
    .read_data    (equalizer_read_data)
  );

  // Read the channel five cycles after the issue, so that H arrives at stage 6
  coefficient_ram u_channel (
    .clk          (clk),
    .enable       (tag_valid[4] | channel_table_access),
    .write_enable (channel_table_access & table_write),
    .address      (channel_table_access ? table_address : tag[4].bin),
    .write_data   (table_write_data),
    .read_data    (channel_read_data)
  );

  // Register the memory words
  always_ff @(posedge clk) begin
    spectrum_word <= spectrum_read_data[tag[0].slot];
    equalizer_word <= equalizer_read_data;
    channel_word <= channel_read_data;
  end

  // Form Z, and Y on the first slice, stage 1
  assign received_real = in_sample[15:0];
  assign received_imag = in_sample[31:16];
  assign spectrum_real = spectrum_word[13:0];
  assign spectrum_imag = spectrum_word[27:14];

  round_saturate #(.INPUT_WIDTH(16), .SHIFT(2), .OUTPUT_WIDTH(14)) u_store_real (
    .value  (received_real),
    .result (next_stored_real)
  );
  round_saturate #(.INPUT_WIDTH(16), .SHIFT(2), .OUTPUT_WIDTH(14)) u_store_imag (
    .value  (received_imag),
    .result (next_stored_imag)
  );

  // Subtract the beating estimate from 4 Y and saturate
  assign difference_real = {spectrum_real[13], spectrum_real, 2'b00} - 17'(received_real);
  assign difference_imag = {spectrum_imag[13], spectrum_imag, 2'b00} - 17'(received_imag);

  always_ff @(posedge clk) begin
    stored <= {next_stored_imag, next_stored_real};
    if (tag[1].first) begin
      target_real <= {next_stored_real, 2'b00};
      target_imag <= {next_stored_imag, 2'b00};
    end else begin
      target_real <= difference_real[16] == difference_real[15] ? difference_real[15:0]
                                                                : {difference_real[16], {15{~difference_real[16]}}};
      target_imag <= difference_imag[16] == difference_imag[15] ? difference_imag[15:0]
                                                                : {difference_imag[16], {15{~difference_imag[16]}}};
    end
  end

  // Pick the bit-loading copy of the slot, stage 2
  always_ff @(posedge clk) begin
    code_stage2 <= tag[2].copy ? equalizer_word[27:26] : equalizer_word[25:24];
    code_stage3 <= code_stage2;
    code_stage4 <= code_stage3;
  end

  // Equalize, stages 2 and 3
  complex_multiplier u_equalizer_multiplier (
    .clk              (clk),
    .sample_real      (target_real),
    .sample_imag      (target_imag),
    .coefficient_real (equalizer_word[11:0]),
    .coefficient_imag (equalizer_word[23:12]),
    .product_real     (product_real),
    .product_imag     (product_imag)
  );

  // Round E and keep E / 2048 rounded down, stage 4
  round_saturate #(.INPUT_WIDTH(29), .SHIFT(EQUALIZER_SHIFT), .OUTPUT_WIDTH(16)) u_round_real (
    .value  (product_real),
    .result (next_equalized_real)
  );
  round_saturate #(.INPUT_WIDTH(29), .SHIFT(EQUALIZER_SHIFT), .OUTPUT_WIDTH(16)) u_round_imag (
    .value  (product_imag),
    .result (next_equalized_imag)
  );
  always_ff @(posedge clk) begin
    region_real <= next_equalized_real[15:11];
    region_imag <= next_equalized_imag[15:11];
  end

  // Slice, stage 5
  qam_slicer u_slicer (
    .region_real    (region_real),
    .region_imag    (region_imag),
    .code           (code_stage4),
    .label          (next_label),
    .level_real     (next_level_real),
    .level_imag     (next_level_imag)
  );
  always_ff @(posedge clk) begin
    label_stage5 <= next_label;
    level_real <= next_level_real;
    level_imag <= next_level_imag;
  end

  // Remodulate through H, products at stage 6
  assign channel_real = channel_word[11:0];
  assign channel_imag = channel_word[23:12];

  always_ff @(posedge clk) begin
    channel_real_by_real <= channel_real * level_real;
    channel_imag_by_imag <= channel_imag * level_imag;
    channel_real_by_imag <= channel_real * level_imag;
    channel_imag_by_real <= channel_imag * level_real;
    label_stage6 <= label_stage5;
  end

  // Write conj(X) to the output register, stage 7
  always_ff @(posedge clk) begin
    remodulated_real <= channel_real_by_real - channel_imag_by_imag;
    remodulated_conjugate_imag <= -channel_real_by_imag - channel_imag_by_real;
    out_label <= label_stage6;
  end

  assign out_valid = tag_valid[8];
  assign out_bin = tag[8].bin;
  assign out_slot = tag[8].slot;
  assign out_write = tag_valid[8] & ~tag[8].final_slice;
  assign out_label_valid = tag_valid[8] & tag[8].final_slice;
  assign out_sample = {remodulated_conjugate_imag, remodulated_real};

  // Check that no spectrum memory is read and written in one cycle
  for (genvar s = 0; s < 2; s++) begin : spectrum_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(spectrum_read[s] && spectrum_write[s]));
  end

endmodule
