// Bank model test

`timescale 1ns / 1ps

module fakeregfile_64x64_tb;

  logic        clk = 1'b0;
  logic        ren_in = 1'b0;
  logic [5:0]  raddr_in = '0;
  logic [63:0] rdata_out;
  logic        wen_in = 1'b0;
  logic [5:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '0;

  logic [63:0] reference [64];
  logic [63:0] expected_read;
  int          passed = 0;
  int          failed = 0;

  fakeregfile_64x64 dut (
    .rclk     (clk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .rdata_out(rdata_out),
    .wclk     (clk),
    .wen_in   (wen_in),
    .waddr_in (waddr_in),
    .wdata_in (wdata_in),
    .wmask_in (wmask_in)
  );

  always #0.5 clk = !clk;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: read %016h, expected %016h", what, got, want);
    end
  endtask

  // Drive one cycle of both ports, just after a rising edge
  task automatic cycle_ports(input logic read, input logic [5:0] read_address, input logic write,
                             input logic [5:0] write_address, input logic [63:0] data, input logic [63:0] mask);
    ren_in = read;
    raddr_in = read_address;
    wen_in = write;
    waddr_in = write_address;
    wdata_in = data;
    wmask_in = mask;
    @(posedge clk);
    #0.1;
    ren_in = 1'b0;
    wen_in = 1'b0;
  endtask

  initial begin
    @(posedge clk);
    #0.1;

    // Fill every word through the full mask
    $display("fill 64 words");
    for (int a = 0; a < 64; a++) begin
      reference[a] = {32'(a * 32'h01010101), ~32'(a * 32'h01010101)};
      cycle_ports(1'b0, 6'd0, 1'b1, 6'(a), reference[a], '1);
    end
    for (int a = 0; a < 64; a++) begin
      cycle_ports(1'b1, 6'(a), 1'b0, 6'd0, '0, '0);
      check("fill", rdata_out, reference[a]);
    end

    // Read a word while a masked write changes one half of it in the same cycle
    $display("same-word read and masked write");
    cycle_ports(1'b1, 6'd9, 1'b1, 6'd9, 64'h1111_2222_3333_4444, {32'h0, 32'hffff_ffff});
    check("same cycle returns the old word", rdata_out, reference[9]);
    reference[9] = {reference[9][63:32], 32'h3333_4444};
    cycle_ports(1'b1, 6'd9, 1'b0, 6'd0, '0, '0);
    check("low half written, high half kept", rdata_out, reference[9]);
    cycle_ports(1'b1, 6'd9, 1'b1, 6'd9, 64'h5555_6666_7777_8888, {32'hffff_ffff, 32'h0});
    check("same cycle returns the old word", rdata_out, reference[9]);
    reference[9] = {32'h5555_6666, reference[9][31:0]};
    cycle_ports(1'b1, 6'd9, 1'b0, 6'd0, '0, '0);
    check("high half written, low half kept", rdata_out, reference[9]);

    // Hold the read data while the read port is idle
    $display("read data held while idle");
    cycle_ports(1'b0, 6'd3, 1'b1, 6'd9, 64'hdead_beef_dead_beef, '1);
    reference[9] = 64'hdead_beef_dead_beef;
    check("held", rdata_out, {32'h5555_6666, 32'h3333_4444});

    // Random traffic on both ports, often on one word
    $display("random traffic, 4000 cycles");
    expected_read = rdata_out;
    for (int i = 0; i < 4000; i++) begin
      logic [5:0]  read_address;
      logic [5:0]  write_address;
      logic [63:0] data;
      logic [63:0] mask;
      logic        read;
      logic        write;
      read = 1'($urandom);
      write = 1'($urandom);
      read_address = 6'($urandom % 8);
      write_address = 6'($urandom % 8);
      data = {$urandom, $urandom};
      mask = {{32{1'($urandom)}}, {32{1'($urandom)}}};
      if (read) expected_read = reference[read_address];
      cycle_ports(read, read_address, write, write_address, data, mask);
      if (write) reference[write_address] = (reference[write_address] & ~mask) | (data & mask);
      check("random", rdata_out, expected_read);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
