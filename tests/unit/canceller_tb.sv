// Canceller unit test

module canceller_tb;

  localparam int LATENCY = 9;
  localparam int DATA_DELAY = 2;
  localparam int IDLE_WAIT = 2;
  localparam int WAIT_LIMIT = 128;
  localparam int MAXIMUM = 16384;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        issue_valid = 1'b0;
  logic [5:0]  issue_bin = '0;
  logic        issue_slot = 1'b0;
  logic        issue_first = 1'b0;
  logic        issue_final = 1'b0;
  logic        issue_copy = 1'b0;
  logic [31:0] in_sample = '0;
  logic        out_valid;
  logic [5:0]  out_bin;
  logic        out_slot;
  logic        out_write;
  logic [31:0] out_sample;
  logic        out_label_valid;
  logic [5:0]  out_label;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic        table_channel = 1'b0;
  logic [5:0]  table_address = '0;
  logic [27:0] table_write_data = '0;
  logic        table_cancel = 1'b0;
  logic        table_done;
  logic [27:0] table_read_data;

  logic [87:0] lines [MAXIMUM + 1];
  logic [27:0] tables [128];
  int          count;
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          worst_wait [2] = '{0, 0};
  int          table_checks = 0;
  bit          streaming = 1'b0;
  bit          quiet = 1'b0;
  int          issued_cycle [$];
  logic [87:0] issued_line [$];

  canceller dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      $display("FAIL cycle %0d: %s", cycle, message);
      failed++;
    end
  endfunction

  // Compare each result, exactly LATENCY cycles after its issue
  always @(negedge clk) begin
    if (!rst) begin
      if (issued_cycle.size() != 0 && issued_cycle[0] + LATENCY == cycle) begin
        automatic logic [87:0] line = issued_line.pop_front();
        automatic logic [15:0] header = line[87:72];
        void'(issued_cycle.pop_front());
        if (!header[15]) begin
          check(!out_valid && !out_write && !out_label_valid, "a result without an issue");
        end else if (!out_valid) begin
          check(1'b0, $sformatf("no result for bin %0d", header[14:9]));
        end else begin
          check(out_bin == header[14:9] && out_slot == header[8], $sformatf("bin %0d slot %0d, expected %0d %0d",
                out_bin, out_slot, header[14:9], header[8]));
          check(out_write == !header[6] && out_label_valid == header[6],
                $sformatf("write %b label_valid %b on bin %0d", out_write, out_label_valid, out_bin));
          check(out_sample == line[39:8], $sformatf("bin %0d: conj(X) %h, expected %h", out_bin, out_sample,
                line[39:8]));
          check(out_label == line[5:0], $sformatf("bin %0d: label %h, expected %h", out_bin, out_label,
                line[5:0]));
        end
      end else begin
        check(!out_valid, "a result without an issue");
      end
    end
  end

  // One table access through the port, with its wait from request to table_done
  task automatic table_access(input bit write, input bit channel, input logic [5:0] address,
                              output logic [27:0] read_data, output int wait_cycles);
    @(negedge clk);
    table_request = 1'b1;
    table_write = write;
    table_channel = channel;
    table_address = address;
    table_write_data = tables[{channel, address}];
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!table_done && wait_cycles < 1000);
    read_data = table_read_data;

    // The register bank drops its request on the clock edge that takes table_done
    @(negedge clk);
    table_request = 1'b0;
    if (!write) begin
      check(read_data == tables[{channel, address}], $sformatf("table %0d word %0d read %h, expected %h",
            channel, address, read_data, tables[{channel, address}]));
    end
    if (wait_cycles > worst_wait[channel]) begin
      worst_wait[channel] = wait_cycles;
    end
    table_checks++;
  endtask

  // A request that falls before table_done, as when the fabric side gives up
  task automatic table_abandon(input bit channel, input logic [5:0] address, input int hold);
    bit answered = 1'b0;
    @(negedge clk);
    table_request = 1'b1;
    table_write = 1'b0;
    table_channel = channel;
    table_address = address;
    for (int i = 0; i < hold && !answered; i++) begin
      @(negedge clk);
      answered = table_done;
    end
    @(negedge clk);
    table_request = 1'b0;
    table_cancel = !answered;
    @(negedge clk);
    table_cancel = 1'b0;
    for (int i = 0; i < 4; i++) begin
      check(!table_done, "table_done after the request fell");
      @(negedge clk);
    end
  endtask

  // A request just as its memory begins 126 busy cycles must wait exactly WAIT_LIMIT cycles
  task automatic table_probe(input bit channel, input int delay);
    logic [27:0] word;
    int wait_cycles;
    repeat (delay) @(negedge clk);
    table_access(1'b0, channel, 6'($urandom), word, wait_cycles);
    check(wait_cycles == WAIT_LIMIT, $sformatf("probe of table %0d waited %0d cycles, not %0d", channel,
          wait_cycles, WAIT_LIMIT));
    $display("canceller_tb: probe of table %0d waited %0d cycles", channel, wait_cycles);
  endtask

  initial begin
    string path;
    string table_path;
    logic [27:0] word;
    int wait_cycles;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("tables=%s", table_path)) begin
      $fatal(1, "canceller_tb: no +vectors=FILE or +tables=FILE");
    end
    $readmemh(path, lines);
    $readmemh(table_path, tables);
    count = int'(lines[0]);
    if (count <= 0 || count > MAXIMUM) begin
      $fatal(1, "canceller_tb: bad vector count %0d in %s", count, path);
    end
    $display("canceller_tb: %0d cycles of slices from %s", count, path);

    // Leave reset
    // Inputs change at the falling edge, half a cycle clear of the edge that samples them.
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Load both tables through the table port, then read them back
    for (int i = 0; i < 128; i++) begin
      table_access(1'b1, i[6], i[5:0], word, wait_cycles);
      check(wait_cycles == IDLE_WAIT, $sformatf("table write took %0d cycles", wait_cycles));
    end
    for (int i = 0; i < 128; i++) begin
      table_access(1'b0, i[6], i[5:0], word, wait_cycles);
      check(wait_cycles == IDLE_WAIT, $sformatf("table read took %0d cycles", wait_cycles));
    end
    $display("canceller_tb: tables loaded and read back, %0d failed so far", failed);

    // Run the slices, with table accesses at random beside them
    streaming = 1'b1;
    fork
      begin
        for (int i = 1; i <= count; i++) begin
          @(negedge clk);
          {issue_valid, issue_bin, issue_slot, issue_first, issue_final, issue_copy} = lines[i][87:77];
          in_sample = i > DATA_DELAY ? lines[i - DATA_DELAY][71:40] : $urandom;
          quiet = lines[i][74];
          if (lines[i][76]) begin
            fork
              table_probe(1'b0, 0);
            join_none
          end
          if (lines[i][75]) begin
            fork
              table_probe(1'b1, 4);
            join_none
          end
          issued_cycle.push_back(cycle);
          issued_line.push_back(lines[i]);
          if (i % 1000 == 0) begin
            $display("canceller_tb: %0d of %0d cycles issued, %0d checks failed", i, count, failed);
          end
        end
        @(negedge clk);
        issue_valid = 1'b0;
        streaming = 1'b0;
      end
      begin
        while (streaming) begin
          automatic int choice = $urandom_range(99);
          automatic bit channel = 1'($urandom);
          automatic logic [5:0] address = 6'($urandom);
          if (quiet) begin
            @(negedge clk);
          end else if (choice < 60) begin
            table_access(1'b0, channel, address, word, wait_cycles);
          end else if (choice < 85) begin
            table_access(1'b1, channel, address, word, wait_cycles);
          end else begin
            table_abandon(channel, address, $urandom_range(3));
          end
          repeat ($urandom_range(6)) @(negedge clk);
        end
      end
    join
    wait fork;

    // Drain the pipeline
    repeat (LATENCY + 3) @(negedge clk);
    check(issued_cycle.size() == 0, $sformatf("%0d issues gave no result", issued_cycle.size()));
    $display("canceller_tb: %0d table accesses, worst wait %0d cycles (equalizer) and %0d (channel)",
             table_checks, worst_wait[0], worst_wait[1]);
    check(worst_wait[0] <= WAIT_LIMIT && worst_wait[1] <= WAIT_LIMIT,
          $sformatf("a table access waited over %0d cycles", WAIT_LIMIT));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
