// QAM slicer unit test

module qam_slicer_tb;

  localparam int MAXIMUM = 4096;

  logic signed [4:0] region_real;
  logic signed [4:0] region_imag;
  logic [1:0]        code;
  logic [5:0]        label;
  logic signed [3:0] level_real;
  logic signed [3:0] level_imag;

  logic [25:0]       vectors [MAXIMUM + 1];
  int                count;
  int                passed = 0;
  int                failed = 0;

  qam_slicer dut (.*);

  initial begin
    string path;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "qam_slicer_tb: no +vectors=FILE");
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAXIMUM) begin
      $fatal(1, "qam_slicer_tb: bad vector count %0d in %s", count, path);
    end
    $display("qam_slicer_tb: %0d regions and codes from %s", count, path);

    // Slice every pair of decision regions at every code
    for (int i = 1; i <= count; i++) begin
      code = vectors[i][25:24];
      region_imag = vectors[i][23:19];
      region_real = vectors[i][18:14];
      #1;
      if ({label, level_imag, level_real} !== vectors[i][13:0]) begin
        $display("FAIL code %0d regions (%0d, %0d): label %h levels (%0d, %0d), expected %h", code, region_real,
                 region_imag, label, level_real, level_imag, vectors[i][13:0]);
        failed++;
      end else begin
        passed++;
      end
      if (i % 1024 == 0) begin
        $display("qam_slicer_tb: %0d of %0d checked", i, count);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
