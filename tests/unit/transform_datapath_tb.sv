// Transform datapath unit test

module transform_datapath_tb;

  localparam int LATENCY = 7;
  localparam int MAXIMUM = 16384;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic [3:0][1:0]  in_stage = '0;
  logic [3:1][4:0]  in_position = '0;
  logic [3:0][31:0] in_sample = '0;
  logic             out_valid;
  logic [3:0][31:0] out_sample;

  logic [279:0]     vectors [MAXIMUM + 1];
  int               count;
  int               cycle = 0;
  int               passed = 0;
  int               failed = 0;
  int               issued_cycle [$];
  logic [127:0]     expected [$];

  transform_datapath dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare each result, exactly LATENCY cycles after its group
  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (issued_cycle.size() == 0) begin
        $display("FAIL cycle %0d: a result without a group", cycle);
        failed++;
      end else begin
        automatic int issue = issued_cycle.pop_front();
        automatic logic [127:0] want = expected.pop_front();
        if (cycle - issue != LATENCY) begin
          $display("FAIL cycle %0d: latency %0d, not %0d", cycle, cycle - issue, LATENCY);
          failed++;
        end else if (out_sample !== want) begin
          $display("FAIL cycle %0d: got %h, expected %h", cycle, out_sample, want);
          failed++;
        end else begin
          passed++;
        end
        if ((passed + failed) % 2000 == 0) begin
          $display("transform_datapath_tb: %0d of %0d groups checked", passed + failed, count);
        end
      end
    end
  end

  initial begin
    string path;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "transform_datapath_tb: no +vectors=FILE");
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAXIMUM) begin
      $fatal(1, "transform_datapath_tb: bad vector count %0d in %s", count, path);
    end
    $display("transform_datapath_tb: %0d groups from %s", count, path);

    // Leave reset
    // Inputs change at the falling edge, half a cycle clear of the edge that samples them.
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Drive every group, with its gap of idle cycles before it
    for (int i = 1; i <= count; i++) begin
      for (int gap = 0; gap < int'(vectors[i][279:272]); gap++) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_sample = {$urandom, $urandom, $urandom, $urandom};
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_stage = {4{vectors[i][265:264]}};
      in_position = {3{vectors[i][260:256]}};
      in_sample = vectors[i][255:128];
      issued_cycle.push_back(cycle);
      expected.push_back(vectors[i][127:0]);
    end
    @(negedge clk);
    in_valid = 1'b0;

    // Drain the pipeline
    repeat (LATENCY + 3) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: %0d groups gave no result", expected.size());
      failed += expected.size();
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
