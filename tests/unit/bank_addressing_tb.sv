// Bank addressing and crossbar test

`timescale 1ns / 1ps

module bank_addressing_tb;

  localparam int LOOP_LATENCY = 10;
  localparam int UNIT_LATENCY = 7;

  // Pass types
  localparam logic [1:0] TYPE_TRANSFORM = 2'd0;
  localparam logic [1:0] TYPE_SQUARE = 2'd1;
  localparam logic [1:0] TYPE_SLICE = 2'd2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;

  // Pass in issue
  logic             pass_valid = 1'b0;
  logic             pass_slot = 1'b0;
  logic [1:0]       pass_type = '0;
  logic [1:0]       pass_stage = '0;
  logic [5:0]       pass_index = '0;
  logic             pass_region = 1'b0;
  logic             pass_zero = 1'b0;
  logic             pass_first = 1'b0;
  logic             pass_final = 1'b0;
  logic             pass_copy = 1'b0;

  // Between the units
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;
  logic             issue_valid;
  logic [5:0]       issue_bin;
  logic             issue_slot;
  logic             issue_first;
  logic             issue_final;
  logic             issue_copy;
  logic [3:0][1:0]  lane_bank;
  logic [3:0]       lane_slot;
  logic [3:0]       lane_zero;
  logic [3:0][31:0] lane_sample;
  logic             transform_valid;
  logic [3:0][1:0]  transform_stage;
  logic [3:1][4:0]  transform_position;
  logic             squarer_valid;
  logic             transform_active;
  logic             squarer_active;
  logic             canceller_active;
  logic             load_valid = 1'b0;
  logic             load_slot = 1'b0;
  logic [4:0]       load_beat = '0;
  logic [1:0]       load_allowed = 2'b11;
  logic [1:0]       load_region = 2'b00;
  logic             load_grant;
  logic             write_port_free;
  logic [31:0]      load_data = '0;
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][1:0]  write_lane;
  logic [3:0][1:0]  write_source;
  logic [3:0]       write_slot;
  logic             write_from_pass;

  // Compute units stood in by delay lines, each result equal to its input
  logic [3:0][31:0] unit_delay [UNIT_LATENCY];
  logic [3:0][31:0] transform_sample;
  logic [3:0][31:0] squarer_sample;
  logic [31:0]      canceller_sample;

  int passed = 0;
  int failed = 0;

  bank_addressing #(
    .LOOP_LATENCY(LOOP_LATENCY)
  ) dut_addressing (
    .clk               (clk),
    .rst               (rst),
    .pass_valid        (pass_valid),
    .pass_slot         (pass_slot),
    .pass_type         (pass_type),
    .pass_stage        (pass_stage),
    .pass_index        (pass_index),
    .pass_region       (pass_region),
    .pass_zero         (pass_zero),
    .pass_first        (pass_first),
    .pass_final        (pass_final),
    .pass_copy         (pass_copy),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .issue_valid       (issue_valid),
    .issue_bin         (issue_bin),
    .issue_slot        (issue_slot),
    .issue_first       (issue_first),
    .issue_final       (issue_final),
    .issue_copy        (issue_copy),
    .lane_bank         (lane_bank),
    .lane_slot         (lane_slot),
    .lane_zero         (lane_zero),
    .transform_valid   (transform_valid),
    .transform_stage   (transform_stage),
    .transform_position(transform_position),
    .squarer_valid     (squarer_valid),
    .transform_active  (transform_active),
    .squarer_active    (squarer_active),
    .canceller_active  (canceller_active),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_beat         (load_beat),
    .load_allowed      (load_allowed),
    .load_region       (load_region),
    .load_grant        (load_grant),
    .write_port_free   (write_port_free),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_lane        (write_lane),
    .write_source      (write_source),
    .write_slot        (write_slot),
    .write_from_pass   (write_from_pass)
  );

  working_memory dut_memory (
    .clk             (clk),
    .rst             (rst),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .lane_bank       (lane_bank),
    .lane_slot       (lane_slot),
    .lane_zero       (lane_zero),
    .lane_sample     (lane_sample),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_lane      (write_lane),
    .write_source    (write_source),
    .write_slot      (write_slot),
    .transform_sample(transform_sample),
    .squarer_sample  (squarer_sample),
    .canceller_sample(canceller_sample),
    .load_data       (load_data)
  );

  always #0.5 clk = !clk;

  // Stand in for the units: the output register follows the lane register seven edges later
  always_ff @(posedge clk) begin
    unit_delay[0] <= lane_sample;
    for (int i = 1; i < UNIT_LATENCY; i++) unit_delay[i] <= unit_delay[i - 1];
  end
  assign transform_sample = unit_delay[UNIT_LATENCY - 1];
  assign squarer_sample = unit_delay[UNIT_LATENCY - 1];
  assign canceller_sample = unit_delay[UNIT_LATENCY - 1][0];

  // Mapping of the specification, written out here apart from the RTL
  function automatic int bank_of(input int n);
    int b0;
    int b1;
    b0 = (n & 1) ^ ((n >> 2) & 1) ^ ((n >> 3) & 1) ^ ((n >> 5) & 1) ^ ((n >> 6) & 1);
    b1 = ((n >> 1) & 1) ^ ((n >> 4) & 1) ^ ((n >> 6) & 1);
    return 2 * b1 + b0;
  endfunction

  function automatic int row_of(input int n);
    return (n >> 2) & 31;
  endfunction

  // Group g of pass s: the b with (b mod 4S) < S in increasing order, members b + m S
  function automatic int member(input int stage, input int group, input int lane);
    int stride;
    int base;
    if (stage == 3) return 4 * group + lane;
    stride = (stage == 0) ? 32 : (stage == 1) ? 8 : 2;
    base = (group / stride) * 4 * stride + (group % stride);
    return base + lane * stride;
  endfunction

  // Position p = 32 d3 + 8 d2 + 2 d1 + d0 holds bin d3 + 4 d2 + 16 d1 + 64 d0 after the radix-2 pass
  function automatic int bin_of_position(input int p);
    return (p >> 5) + 4 * ((p >> 3) & 3) + 16 * ((p >> 1) & 3) + 64 * (p & 1);
  endfunction

  // Tag of sample n of a region: I holds n, Q holds the slot and the region
  function automatic logic [31:0] tag(input int slot, input int region, input int n);
    return {16'(16'h100 + 2 * slot + region), 16'(n)};
  endfunction

  function automatic logic [31:0] stored(input int slot, input int region, input int n);
    logic [63:0] word;
    int          address;
    address = 32 * region + row_of(n);
    case (bank_of(n))
      0: word = dut_memory.u_bank0.u_macro.memory[address];
      1: word = dut_memory.u_bank1.u_macro.memory[address];
      2: word = dut_memory.u_bank2.u_macro.memory[address];
      default: word = dut_memory.u_bank3.u_macro.memory[address];
    endcase
    return slot ? word[63:32] : word[31:0];
  endfunction

  task automatic store(input int slot, input int region, input int n, input logic [31:0] value);
    int address;
    address = 32 * region + row_of(n);
    case (bank_of(n))
      0: if (slot) dut_memory.u_bank0.u_macro.memory[address][63:32] = value;
         else dut_memory.u_bank0.u_macro.memory[address][31:0] = value;
      1: if (slot) dut_memory.u_bank1.u_macro.memory[address][63:32] = value;
         else dut_memory.u_bank1.u_macro.memory[address][31:0] = value;
      2: if (slot) dut_memory.u_bank2.u_macro.memory[address][63:32] = value;
         else dut_memory.u_bank2.u_macro.memory[address][31:0] = value;
      default: if (slot) dut_memory.u_bank3.u_macro.memory[address][63:32] = value;
               else dut_memory.u_bank3.u_macro.memory[address][31:0] = value;
    endcase
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) $display("FAIL %s: %08h, expected %08h", what, got, want);
    end
  endtask

  // Tag every sample of both slots and both regions
  task automatic fill_tags();
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int n = 0; n < 128; n++) store(s, r, n, tag(s, r, n));
      end
    end
  endtask

  // Issue one pass, one group or bin a cycle, and check every lane register on the way
  task automatic run_pass(input string name, input int slot, input int region, input logic [1:0] kind,
                          input int stage, input logic zero, input logic final_slice,
                          input logic check_other_slot = 1'b1);
    int first;
    int last;
    int expected [$];
    logic [3:0][31:0] want;
    first = (kind == TYPE_SLICE) ? 1 : 0;
    last = (kind == TYPE_SLICE) ? 63 : 31;
    fork
      begin
        for (int g = first; g <= last; g++) begin
          pass_valid = 1'b1;
          pass_slot = 1'(slot);
          pass_type = kind;
          pass_stage = 2'(stage);
          pass_index = 6'(g);
          pass_region = 1'(region);
          pass_zero = zero;
          pass_final = final_slice;
          @(posedge clk);
          #0.1;
        end
        pass_valid = 1'b0;
      end
      begin
        // The lane register holds group g two cycles after it is in issue
        @(posedge clk);
        @(posedge clk);
        for (int g = first; g <= last; g++) begin
          @(posedge clk);
          #0.2;
          for (int m = 0; m < 4; m++) begin
            int n;
            if (kind == TYPE_SLICE) begin
              if (m == 0) check({name, " slice lane"}, lane_sample[0], tag(slot, region, g));
            end else begin
              n = member(stage, g, m);
              if (zero && (n == 0 || n >= 64)) begin
                check({name, " zero lane"}, lane_sample[m], 32'd0);
              end else begin
                check({name, " lane"}, lane_sample[m], tag(slot, region, n));
              end
            end
          end
        end
      end
    join
    repeat (LOOP_LATENCY + 2) @(posedge clk);
    #0.1;

    // Check both regions of both slots
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int n = 0; n < 128; n++) begin
          logic [31:0] value;
          value = tag(s, r, n);
          if (s == slot && r != region) begin
            if (kind == TYPE_SLICE) begin
              if (!final_slice && n >= 1 && n <= 63) value = tag(slot, region, n);
            end else if (stage == 3) begin
              value = tag(slot, region, 0);
              for (int p = 0; p < 128; p++) begin
                if (bin_of_position(p) == n) begin
                  value = (zero && (p == 0 || p >= 64)) ? 32'd0 : tag(slot, region, p);
                end
              end
            end else begin
              value = (zero && (n == 0 || n >= 64)) ? 32'd0 : tag(slot, region, n);
            end
          end
          if (s == slot || check_other_slot) check({name, " stored"}, stored(s, r, n), value);
        end
      end
    end
    $display("%s: slot %0d, region %0d read, %0d passed, %0d failed so far", name, slot, region, passed, failed);
  endtask

  // Load one symbol, a beat only in cycles with no pass write
  task automatic run_load(input int slot, input int region, input logic check_other_slot = 1'b1);
    load_region = {1'(region), 1'(region)};
    for (int j = 0; j < 32; j++) begin
      load_valid = 1'b1;
      load_slot = 1'(slot);
      load_beat = 5'(j);
      load_data = {8'(4 * j + 3 + 16 * slot), 8'(4 * j + 2 + 16 * slot), 8'(4 * j + 1 + 16 * slot), 8'(4 * j + 16 * slot)};
      forever begin
        #0.3;
        if (load_grant) break;
        @(posedge clk);
        #0.1;
      end
      @(posedge clk);
      #0.1;
    end
    load_valid = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    for (int n = 0; n < 128; n++) begin
      check("load", stored(slot, region, n), {16'd0, 8'(n + 16 * slot), 8'd0});
      if (check_other_slot) check("load other slot", stored(1 - slot, region, n), tag(1 - slot, region, n));
    end
    $display("load: slot %0d, region %0d, %0d passed, %0d failed so far", slot, region, passed, failed);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Every pass type from both regions of both slots
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        for (int stage = 0; stage < 4; stage++) begin
          fill_tags();
          run_pass($sformatf("transform pass %0d", stage), s, r, TYPE_TRANSFORM, stage, 1'b0, 1'b0);
        end
        fill_tags();
        run_pass("first inverse pass", s, r, TYPE_TRANSFORM, 0, 1'b1, 1'b0);
        fill_tags();
        run_pass("squaring pass", s, r, TYPE_SQUARE, 3, 1'b0, 1'b0);
        fill_tags();
        run_pass("slice", s, r, TYPE_SLICE, 0, 1'b0, 1'b0);
        fill_tags();
        run_pass("final slice", s, r, TYPE_SLICE, 0, 1'b0, 1'b1);
      end
    end

    // Load beats between the writes of a pass of the other slot
    fill_tags();
    fork
      run_pass("transform pass 1 beside a load", 1, 1, TYPE_TRANSFORM, 1, 1'b0, 1'b0, 1'b0);
      begin
        repeat (8) @(posedge clk);
        #0.1;
        run_load(0, 0, 1'b0);
      end
    join

    // Load alone into each region of each slot
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 2; r++) begin
        fill_tags();
        run_load(s, r);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
