// Register interface unit test
`timescale 1ns / 1ps

module register_interface_tb;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SYMBOLS_IN = 12'h008;
  localparam logic [11:0] SYMBOLS_OUT = 12'h00C;
  localparam logic [11:0] INPUT_ERRORS = 12'h010;
  localparam logic [11:0] EQUALIZER = 12'h400;
  localparam logic [11:0] CHANNEL = 12'h800;

  int passed = 0;
  int failed = 0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.13;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // AHB-Lite bus
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Crossing and core side
  logic        core_rst;
  logic        core_rst_n_sync;
  logic        core_in_reset_fab;
  logic        request;
  logic        request_write;
  logic [1:0]  request_target;
  logic [5:0]  request_index;
  logic [27:0] request_write_data;
  logic        acknowledge;
  logic [27:0] acknowledge_read_data;
  logic        access_start;
  logic        access_write;
  logic [1:0]  access_target;
  logic [5:0]  access_index;
  logic [27:0] access_write_data;
  logic        access_cancel;
  logic        access_done;
  logic [27:0] access_read_data;
  logic [1:0]  control_iterations;
  logic        control_copy_select;
  logic [1:0]  slot_busy = 2'd0;
  logic [1:0]  slot_copy = 2'd0;
  logic [1:0]  incoming_valid = 2'd0;
  logic [1:0]  incoming_copy = 2'd0;
  logic        symbol_accepted = 1'b0;
  logic        input_error = 1'b0;
  logic        symbol_sent = 1'b0;
  logic        table_request;
  logic        table_write;
  logic        table_channel;
  logic [5:0]  table_address;
  logic [27:0] table_write_data;
  logic        table_cancel;
  logic        table_done;
  logic [27:0] table_read_data;

  reset_control u_reset_control (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .core_rst         (core_rst),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_in_reset_fab(core_in_reset_fab)
  );

  ahb_slave u_ahb_slave (
    .clk                  (fab_clk),
    .rst_n                (fab_rst_n),
    .core_in_reset        (core_in_reset_fab),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hreadyout),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .request              (request),
    .request_write        (request_write),
    .request_target       (request_target),
    .request_index        (request_index),
    .request_write_data   (request_write_data),
    .acknowledge          (acknowledge),
    .acknowledge_read_data(acknowledge_read_data)
  );

  cdc_handshake u_cdc_handshake (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .core_in_reset_fab    (core_in_reset_fab),
    .request              (request),
    .request_write        (request_write),
    .request_target       (request_target),
    .request_index        (request_index),
    .request_write_data   (request_write_data),
    .acknowledge          (acknowledge),
    .acknowledge_read_data(acknowledge_read_data),
    .access_start         (access_start),
    .access_write         (access_write),
    .access_target        (access_target),
    .access_index         (access_index),
    .access_write_data    (access_write_data),
    .access_cancel        (access_cancel),
    .access_done          (access_done),
    .access_read_data     (access_read_data)
  );

  register_bank u_register_bank (
    .clk                (core_clk),
    .rst                (core_rst),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_target      (access_target),
    .access_index       (access_index),
    .access_write_data  (access_write_data),
    .access_cancel      (access_cancel),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .control_iterations (control_iterations),
    .control_copy_select(control_copy_select),
    .slot_busy          (slot_busy),
    .slot_copy          (slot_copy),
    .incoming_valid     (incoming_valid),
    .incoming_copy      (incoming_copy),
    .symbol_accepted    (symbol_accepted),
    .input_error        (input_error),
    .symbol_sent        (symbol_sent),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_channel      (table_channel),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_cancel       (table_cancel),
    .table_done         (table_done),
    .table_read_data    (table_read_data)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL %s at %0.2f ns", name, $realtime);
      end
    end
  endtask

  // Model the canceller's table port

  logic [27:0] table_memory [2][64];
  int          table_busy_mode = 0;
  int          table_hold_off = 0;
  int          table_latency = 2;
  int          table_busy_left = 0;
  int          table_accesses = 0;
  logic        table_armed = 1'b0;
  logic        table_active = 1'b0;
  int          table_countdown = 0;
  logic        table_done_q = 1'b0;
  logic [27:0] table_data_q = 28'd0;
  logic        table_request_previous = 1'b0;
  logic        table_done_previous = 1'b0;
  logic [35:0] table_fields_previous;

  // The canceller gives table_done only while the request is high and not cancelled
  assign table_done = table_done_q & table_request & !table_cancel;
  assign table_read_data = table_data_q;

  always @(posedge core_clk) begin
    table_done_q <= 1'b0;

    // Check the port rules of register_bank
    if (!core_rst) begin
      if (table_request_previous && table_request) begin
        check("table fields held while requested",
              {table_write, table_channel, table_address, table_write_data} == table_fields_previous);
      end
      if (table_request_previous && !table_request) begin
        check("table request falls only when done or cancelled", table_done_previous || table_cancel);
      end
      if (table_cancel) begin
        check("table cancel only as the request falls", !table_request && table_request_previous);
      end
    end
    table_request_previous = table_request;
    table_done_previous = table_done;
    table_fields_previous = {table_write, table_channel, table_address, table_write_data};

    // Occupy the port as slices would
    if (table_busy_mode == 1) begin
      if (table_busy_left > 0) begin
        table_busy_left--;
      end else if (($urandom % 8) == 0) begin
        table_busy_left = 1 + ($urandom % 126);
      end
    end else if (table_busy_mode == 2) begin
      if (table_request && !table_active && table_armed && table_busy_left == 0 && table_hold_off > 0) begin
        table_busy_left = table_hold_off;
        table_hold_off = 0;
      end else if (table_busy_left > 0) begin
        table_busy_left--;
      end
    end else begin
      table_busy_left = 0;
    end

    // Serve, complete or abandon an access
    if (core_rst) begin
      table_active = 1'b0;
      table_armed = 1'b0;
    end else begin
      if (table_active) begin
        if (!table_request || table_cancel) begin
          table_active = 1'b0;
        end else if (table_countdown == 1) begin
          table_active = 1'b0;
          table_done_q <= 1'b1;
        end else begin
          table_countdown--;
        end
      end else if (table_request && !table_cancel && table_armed && table_busy_left == 0) begin
        table_data_q <= table_memory[table_channel][table_address];
        if (table_write) begin
          table_memory[table_channel][table_address] = table_write_data;
        end
        table_active = 1'b1;
        table_armed = 1'b0;
        table_countdown = table_latency;
        table_accesses++;
      end
      if (!table_request) begin
        table_armed = 1'b1;
      end
    end
  end

  // Model the AHB-Lite master

  typedef struct {
    int          id;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        trigger;
  } transfer_t;

  typedef struct {
    logic        error;
    logic        abandoned;
    logic [31:0] read_data;
    int          wait_states;
  } result_t;

  transfer_t transfer_queue [$];
  result_t   results [int];
  int        next_id = 0;
  int        fab_reset_left = 0;
  transfer_t address_transfer;
  transfer_t data_transfer;
  logic      address_active = 1'b0;
  logic      data_active = 1'b0;
  logic      sampled_hreadyout = 1'b1;
  logic      sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = 32'd0;
  int        data_cycles = 0;
  int        maximum_wait_states = 0;
  event      pulse_go;

  function automatic int issue(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                               input logic trigger = 1'b0);
    transfer_t transfer;
    transfer.id = next_id;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.trans = trans;
    transfer.trigger = trigger;
    transfer_queue.push_back(transfer);
    next_id++;
    return transfer.id;
  endfunction

  always @(negedge fab_clk) begin
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp = ahb_hresp;
    sampled_hrdata = ahb_hrdata;
  end

  // Step the bus just after each fab_clk edge
  always @(posedge fab_clk) begin
    result_t result;
    #0.2;
    if (fab_reset_left > 0) begin
      fab_reset_left--;
      fab_rst_n = 1'b0;
      result.error = 1'b0;
      result.abandoned = 1'b1;
      result.read_data = 32'd0;
      result.wait_states = 0;
      if (data_active) begin
        results[data_transfer.id] = result;
      end
      if (address_active) begin
        results[address_transfer.id] = result;
      end
      data_active = 1'b0;
      address_active = 1'b0;
    end else begin
      fab_rst_n = 1'b1;
      data_cycles++;
      if (sampled_hreadyout) begin
        if (data_active) begin
          result.error = sampled_hresp;
          result.abandoned = 1'b0;
          result.read_data = sampled_hrdata;
          result.wait_states = data_cycles - 1;
          results[data_transfer.id] = result;
          if (!sampled_hresp && data_cycles - 1 > maximum_wait_states) begin
            maximum_wait_states = data_cycles - 1;
          end
        end
        data_cycles = 0;
        data_active = address_active & address_transfer.trans[1];
        data_transfer = address_transfer;
        if (address_active & !address_transfer.trans[1]) begin
          result.error = 1'b0;
          result.abandoned = 1'b0;
          result.read_data = 32'd0;
          result.wait_states = 0;
          results[address_transfer.id] = result;
        end
        address_active = 1'b0;
        if (transfer_queue.size() > 0) begin
          address_transfer = transfer_queue.pop_front();
          address_active = 1'b1;
          if (address_transfer.trigger) begin
            ->pulse_go;
          end
        end
      end
    end
    ahb_hsel = address_active;
    ahb_htrans = address_active ? address_transfer.trans : 2'b00;
    ahb_haddr = address_active ? address_transfer.address : 12'hFFF;
    ahb_hwrite = address_active & address_transfer.write;
    ahb_hsize = address_active ? address_transfer.size : 3'd0;
    ahb_hwdata = (data_active & data_transfer.write) ? data_transfer.data : 32'hDEAD_BEEF;
  end

  task automatic wait_result(input int id, output result_t result);
    int cycles;
    cycles = 0;
    while (!results.exists(id) && cycles < 4000) begin
      @(posedge fab_clk);
      cycles++;
    end
    check("transfer ends", results.exists(id));
    if (results.exists(id)) begin
      result = results[id];
    end else begin
      result.error = 1'b1;
      result.abandoned = 1'b1;
      result.read_data = 32'hX;
      result.wait_states = 0;
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output logic error);
    result_t result;
    wait_result(issue(1'b1, address, data), result);
    error = result.error;
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic error);
    result_t result;
    wait_result(issue(1'b0, address, 32'd0), result);
    data = result.read_data;
    error = result.error;
  endtask

  // Write and expect OKAY
  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic error;
    write_word(address, data, error);
    check($sformatf("write 0x%03h ends OKAY", address), error == 1'b0);
  endtask

  // Read and expect OKAY with a value
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    read_word(address, data, error);
    check($sformatf("read 0x%03h ends OKAY", address), error == 1'b0);
    check($sformatf("read 0x%03h returns 0x%08h", address, expected), data === expected);
    if (data !== expected) begin
      $display("  read 0x%03h returned 0x%08h", address, data);
    end
  endtask

  // Check the bus and the handshake

  logic        previous_hreadyout = 1'b1;
  logic        previous_hresp = 1'b0;
  logic        previous_request = 1'b0;
  logic        previous_mark = 1'b1;
  logic        previous_acknowledge = 1'b0;
  logic [36:0] previous_request_fields;
  logic [27:0] previous_read_data;
  int          edges_since_fab_reset = -1;
  int          error_responses = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      if (edges_since_fab_reset == 0) begin
        check("HREADYOUT high in reset", ahb_hreadyout == 1'b1);
      end
      edges_since_fab_reset = 0;
    end else begin
      edges_since_fab_reset++;
      if (previous_hresp && !previous_hreadyout) begin
        check("ERROR takes two cycles", ahb_hresp && ahb_hreadyout);
        error_responses++;
      end
      if (ahb_hresp && ahb_hreadyout) begin
        check("ERROR second cycle follows the first", previous_hresp && !previous_hreadyout);
      end
    end
    previous_hreadyout = ahb_hreadyout;
    previous_hresp = ahb_hresp;
  end

  // Sample the crossing in the middle of each fab_clk cycle
  always @(negedge fab_clk) begin
    if (request && !previous_request) begin
      check("request waits four fab_clk cycles after reset", edges_since_fab_reset >= 5);
      check("request rises only with the acknowledge low", acknowledge == 1'b0);
      check("request rises only with the core out of reset", previous_mark == 1'b0);
    end
    if (request && previous_request) begin
      check("crossing fields held while requested",
            {request_write, request_target, request_index, request_write_data} == previous_request_fields);
    end
    previous_request = request;
    previous_mark = core_in_reset_fab;
    previous_request_fields = {request_write, request_target, request_index, request_write_data};
  end

  always @(posedge core_clk) begin
    if (acknowledge && previous_acknowledge) begin
      check("read data held while acknowledged", acknowledge_read_data == previous_read_data);
    end
    previous_acknowledge = acknowledge;
    previous_read_data = acknowledge_read_data;
  end

  // Drive core_rst_n pulses and core events

  realtime pulse_delay = 0.0;
  realtime pulse_width = 0.0;

  always begin
    @(pulse_go);
    #(pulse_delay);
    core_rst_n = 1'b0;
    #(pulse_width);
    core_rst_n = 1'b1;
  end

  task automatic pulse_events(input int accepted, input int errors, input int sent);
    for (int i = 0; i < accepted + errors + sent; i++) begin
      @(posedge core_clk);
      #0.1;
      symbol_accepted = (i < accepted);
      input_error = (i >= accepted) && (i < accepted + errors);
      symbol_sent = (i >= accepted + errors);
      @(posedge core_clk);
      #0.1;
      symbol_accepted = 1'b0;
      input_error = 1'b0;
      symbol_sent = 1'b0;
    end
  endtask

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while ((core_in_reset_fab || core_rst) && cycles < 1000) begin
      @(posedge fab_clk);
      cycles++;
    end
    repeat (8) @(posedge fab_clk);
  endtask

  task automatic wait_bus_idle();
    int cycles;
    cycles = 0;
    while ((transfer_queue.size() > 0 || address_active || data_active) && cycles < 4000) begin
      @(posedge fab_clk);
      cycles++;
    end
    check("bus drains", cycles < 4000);
  endtask

  // Test sequences

  task automatic reset_both();
    core_rst_n = 1'b0;
    fab_reset_left = 3;
    repeat (6) @(posedge fab_clk);
    #0.77 core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic test_reset_values();
    $display("register_interface_tb: reset values");
    slot_busy = 2'b10;
    slot_copy = 2'b01;
    incoming_valid = 2'b11;
    incoming_copy = 2'b10;
    read_expect(CONTROL, 32'h0000_0002);
    read_expect(STATUS, 32'h0000_2312);
    read_expect(SYMBOLS_IN, 32'd0);
    read_expect(SYMBOLS_OUT, 32'd0);
    read_expect(INPUT_ERRORS, 32'd0);
    check("CONTROL outputs after reset", control_iterations == 2'd2 && control_copy_select == 1'b0);
  endtask

  task automatic test_registers();
    logic [31:0] status;
    result_t     result;
    $display("register_interface_tb: CONTROL, STATUS and counters");

    // Report the wait states of single transfers
    wait_result(issue(1'b0, CONTROL, 32'd0), result);
    $display("register_interface_tb: register read takes %0d wait states", result.wait_states);
    wait_result(issue(1'b1, CONTROL, 32'h0000_0002), result);
    $display("register_interface_tb: register write takes %0d wait states", result.wait_states);
    wait_result(issue(1'b0, EQUALIZER, 32'd0), result);
    $display("register_interface_tb: table read at an idle port takes %0d wait states", result.wait_states);

    write_okay(CONTROL, 32'h0000_0013);
    read_expect(CONTROL, 32'h0000_0013);
    check("CONTROL outputs follow", control_iterations == 2'd3 && control_copy_select == 1'b1);
    write_okay(CONTROL, 32'h0000_0000);
    read_expect(CONTROL, 32'h0000_0001);
    write_okay(CONTROL, 32'hFFFF_FFFC);
    read_expect(CONTROL, 32'h0000_0011);
    write_okay(CONTROL, 32'h0000_0002);
    read_expect(CONTROL, 32'h0000_0002);

    // Read-only registers ignore writes
    write_okay(STATUS, 32'hFFFF_FFFF);
    write_okay(SYMBOLS_IN, 32'h0000_1234);
    read_expect(SYMBOLS_IN, 32'd0);
    read_expect(CONTROL, 32'h0000_0002);

    // Every STATUS bit
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic [7:0] pattern;
      pattern = 8'd1 << bit_index;
      {incoming_copy, incoming_valid, slot_copy, slot_busy} = pattern;
      status = {18'd0, pattern[7:6], 2'd0, pattern[5:4], 2'd0, pattern[3:2], 2'd0, pattern[1:0]};
      read_expect(STATUS, status);
    end

    // Counters
    pulse_events(5, 3, 7);
    read_expect(SYMBOLS_IN, 32'd5);
    read_expect(INPUT_ERRORS, 32'd3);
    read_expect(SYMBOLS_OUT, 32'd7);
  endtask

  task automatic test_tables();
    logic [27:0] word;
    int          ids [128];
    result_t     result;
    $display("register_interface_tb: tables behind a busy port");
    table_busy_mode = 1;
    for (int k = 0; k < 64; k++) begin
      word = 28'($urandom);
      ids[k] = issue(1'b1, EQUALIZER + 12'(4 * k), {4'hF, word});
      word = 28'($urandom);
      ids[64 + k] = issue(1'b1, CHANNEL + 12'(4 * k), {4'hF, word});
    end
    for (int i = 0; i < 128; i++) begin
      wait_result(ids[i], result);
      check("table write ends OKAY", result.error == 1'b0);
    end
    for (int k = 0; k < 64; k++) begin
      ids[k] = issue(1'b0, EQUALIZER + 12'(4 * k), 32'd0);
      ids[64 + k] = issue(1'b0, CHANNEL + 12'(4 * k), 32'd0);
    end
    for (int k = 0; k < 64; k++) begin
      wait_result(ids[k], result);
      check("equalizer read ends OKAY", result.error == 1'b0);
      check("equalizer read data", result.read_data === {4'd0, table_memory[0][k]});
      wait_result(ids[64 + k], result);
      check("channel read ends OKAY", result.error == 1'b0);
      check("channel read data", result.read_data === {4'd0, table_memory[1][k]});
    end
    table_busy_mode = 0;
  endtask

  task automatic test_errors();
    logic [11:0] bad_addresses [12];
    logic [2:0]  bad_sizes [4];
    int          accesses;
    int          ids [$];
    result_t     result;
    $display("register_interface_tb: ERROR responses");
    bad_addresses = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h500, 12'h600, 12'h900,
                      12'hC00, 12'hFFC, 12'h002};
    bad_sizes = '{3'd0, 3'd1, 3'd3, 3'd4};
    accesses = table_accesses;
    write_okay(CONTROL, 32'h0000_0011);
    foreach (bad_addresses[i]) begin
      ids.push_back(issue(1'b1, bad_addresses[i], 32'h0000_0003));
      ids.push_back(issue(1'b0, bad_addresses[i], 32'd0));
    end
    foreach (bad_sizes[i]) begin
      ids.push_back(issue(1'b1, CONTROL, 32'h0000_0003, bad_sizes[i]));
      ids.push_back(issue(1'b1, EQUALIZER + 12'h010, 32'h0000_0003, bad_sizes[i]));
    end
    ids.push_back(issue(1'b1, EQUALIZER + 12'h011, 32'h0000_0003));
    ids.push_back(issue(1'b1, CHANNEL + 12'h002, 32'h0000_0003));
    foreach (ids[i]) begin
      wait_result(ids[i], result);
      check("bad transfer ends with ERROR", result.error == 1'b1);
    end
    check("bad transfers reach no table", table_accesses == accesses);
    read_expect(CONTROL, 32'h0000_0011);

    // A valid transfer right behind an ERROR, and IDLE and BUSY cycles
    ids.delete();
    ids.push_back(issue(1'b1, 12'h014, 32'd0));
    ids.push_back(issue(1'b1, CONTROL, 32'h0000_0003));
    ids.push_back(issue(1'b0, CONTROL, 32'd0, 3'd2, 2'b01));
    ids.push_back(issue(1'b1, CONTROL, 32'h0000_0001, 3'd2, 2'b00));
    ids.push_back(issue(1'b0, CONTROL, 32'd0));
    wait_result(ids[0], result);
    check("ERROR before a valid transfer", result.error == 1'b1);
    wait_result(ids[1], result);
    check("valid transfer behind an ERROR", result.error == 1'b0);
    wait_result(ids[4], result);
    check("BUSY and IDLE change nothing", result.error == 1'b0 && result.read_data == 32'h0000_0003);
  endtask

  task automatic test_back_to_back();
    int      ids [$];
    result_t result;
    $display("register_interface_tb: back-to-back transfers");
    write_okay(EQUALIZER + 12'h01C, 32'h0A5A_5A57);
    ids.push_back(issue(1'b1, CONTROL, 32'h0000_0011));
    ids.push_back(issue(1'b0, CONTROL, 32'd0));
    ids.push_back(issue(1'b1, CONTROL, 32'h0000_0002));
    ids.push_back(issue(1'b0, EQUALIZER + 12'h01C, 32'd0));
    ids.push_back(issue(1'b0, CONTROL, 32'd0));
    wait_result(ids[1], result);
    check("read behind write sees it", result.read_data == 32'h0000_0011);
    $display("register_interface_tb: register read right behind a write takes %0d wait states",
             result.wait_states);
    wait_result(ids[3], result);
    check("table read behind register write", result.read_data == 32'h0A5A_5A57);
    wait_result(ids[4], result);
    check("second register read", result.read_data == 32'h0000_0002);
  endtask

  int error_writes = 0;
  int maximum_errors_after_core_reset = 0;
  int maximum_first_wait_states = 0;

  // A core_rst_n pulse at a swept time around a register write and four reads
  task automatic test_core_reset_pulse(input realtime width, input realtime delay);
    int          ids [5];
    result_t     write_result;
    result_t     control_result;
    result_t     symbols_result;
    result_t     equalizer_result;
    result_t     channel_result;
    logic [31:0] data;
    logic        error;

    // Set a known state. Every run leaves SYMBOLS_IN at zero.
    write_okay(CONTROL, 32'h0000_0013);
    pulse_events(5, 0, 0);
    read_expect(SYMBOLS_IN, 32'd5);

    pulse_delay = delay;
    pulse_width = width;
    ids[0] = issue(1'b1, CONTROL, 32'h0000_0011, 3'd2, 2'b10, 1'b1);
    ids[1] = issue(1'b0, CONTROL, 32'd0);
    ids[2] = issue(1'b0, SYMBOLS_IN, 32'd0);
    ids[3] = issue(1'b0, EQUALIZER + 12'h01C, 32'd0);
    ids[4] = issue(1'b0, CHANNEL + 12'h024, 32'd0);
    wait_result(ids[0], write_result);
    wait_result(ids[1], control_result);
    wait_result(ids[2], symbols_result);
    wait_result(ids[3], equalizer_result);
    wait_result(ids[4], channel_result);

    // Every read that ends OKAY returns its own register's data
    if (!control_result.error) begin
      check("CONTROL read returns its own data",
            control_result.read_data == 32'h11 || control_result.read_data == 32'h02);
      check("CONTROL read after an ERROR write shows the reset value",
            !write_result.error || control_result.read_data == 32'h02);
    end
    if (!symbols_result.error) begin
      check("SYMBOLS_IN read returns its own data",
            symbols_result.read_data == 32'd5 || symbols_result.read_data == 32'd0);
      check("SYMBOLS_IN read after a reset seen by CONTROL is zero",
            control_result.error || control_result.read_data != 32'h02 || symbols_result.read_data == 32'd0);
    end
    if (!equalizer_result.error) begin
      check("EQUALIZER read returns its own data", equalizer_result.read_data == {4'd0, table_memory[0][7]});
    end
    if (!channel_result.error) begin
      check("CHANNEL read returns its own data", channel_result.read_data == {4'd0, table_memory[1][9]});
    end
    if (write_result.error) begin
      error_writes++;
    end

    // The reset always follows the write's address phase, so CONTROL must end at its reset value
    wait_core_ready();
    read_word(CONTROL, data, error);
    check("CONTROL after the pulse ends OKAY", error == 1'b0);
    check("CONTROL after the pulse holds the reset value", data == 32'h0000_0002);
    if (data != 32'h0000_0002) begin
      $display("  pulse %0.2f ns at %0.2f ns: write %s, CONTROL 0x%08h", width, delay,
               write_result.error ? "ERROR" : "OKAY", data);
    end
    read_expect(SYMBOLS_IN, 32'd0);
  endtask

  task automatic test_core_reset_sweep();
    realtime widths [4];
    widths = '{0.5, 1.0, 2.0, 5.0};
    write_okay(EQUALIZER + 12'h01C, 32'h0A5A_5A57);
    write_okay(CHANNEL + 12'h024, 32'h05A5_A5A9);
    reset_both();
    foreach (widths[w]) begin
      $display("register_interface_tb: core_rst_n pulse of %0.2f ns swept over 40 ns", widths[w]);
      error_writes = 0;
      for (int step = 0; step < 160; step++) begin
        test_core_reset_pulse(widths[w], 0.25 * step);
      end
      $display("register_interface_tb: %0d of 160 writes ended with ERROR", error_writes);
    end
  endtask

  // fab_rst_n alone with a transfer half way, then a write and a read in the first two cycles
  task automatic test_fab_reset(input logic table_target, input int delay_cycles, input int length);
    int          ids [2];
    result_t     result;
    logic [31:0] value;
    logic [11:0] address;
    address = table_target ? EQUALIZER + 12'h0F0 : CONTROL;
    table_busy_mode = table_target ? 1 : 0;
    value = table_target ? 32'(28'($urandom)) : 32'h0000_0011 + 32'(delay_cycles % 2);
    void'(issue(1'b1, address, table_target ? 32'h0123_4567 : 32'h0000_0003));
    repeat (delay_cycles + 1) @(posedge fab_clk);
    fab_reset_left = length;
    while (fab_reset_left > 0) begin
      @(posedge fab_clk);
    end
    ids[0] = issue(1'b1, address, value);
    ids[1] = issue(1'b0, address, 32'd0);
    wait_result(ids[0], result);
    check("first write after fab_rst_n ends OKAY", result.error == 1'b0);
    if (result.wait_states > maximum_first_wait_states) begin
      maximum_first_wait_states = result.wait_states;
    end
    wait_result(ids[1], result);
    check("first read after fab_rst_n ends OKAY", result.error == 1'b0);
    check("first read after fab_rst_n returns the write", result.read_data == value);
    read_expect(SYMBOLS_IN, 32'd5);
    read_expect(EQUALIZER + 12'h01C, 32'h0A5A_5A57);
    table_busy_mode = 0;
  endtask

  task automatic test_fab_reset_sweep();
    $display("register_interface_tb: fab_rst_n alone across a register write and a table write");
    pulse_events(5, 0, 0);
    read_expect(SYMBOLS_IN, 32'd5);
    for (int target = 0; target < 2; target++) begin
      for (int delay_cycles = 0; delay_cycles < 12; delay_cycles++) begin
        for (int length = 1; length <= 3; length++) begin
          test_fab_reset(target[0], delay_cycles, length);
        end
      end
    end
    $display("register_interface_tb: first write after fab_rst_n takes at most %0d wait states",
             maximum_first_wait_states);
  endtask

  // A table access held off by the port while fab_rst_n pulses, then other transfers
  task automatic test_held_table_access(input int hold_off, input int delay_cycles, input int latency);
    int          ids [4];
    result_t     result;
    logic [31:0] value;
    table_busy_mode = 2;
    table_latency = latency;
    table_hold_off = hold_off;
    value = 32'(28'($urandom));
    void'(issue(1'b0, EQUALIZER + 12'h00C, 32'd0));
    repeat (delay_cycles + 1) @(posedge fab_clk);
    fab_reset_left = 1;
    while (fab_reset_left > 0) begin
      @(posedge fab_clk);
    end
    ids[0] = issue(1'b0, EQUALIZER + 12'h014, 32'd0);
    ids[1] = issue(1'b0, CONTROL, 32'd0);
    ids[2] = issue(1'b1, CHANNEL + 12'h014, value);
    ids[3] = issue(1'b0, CHANNEL + 12'h014, 32'd0);
    wait_result(ids[0], result);
    check("held-off access: next table read gets its own word",
          result.error == 1'b0 && result.read_data == {4'd0, table_memory[0][5]});
    if (result.read_data != {4'd0, table_memory[0][5]}) begin
      $display("  hold-off %0d, reset after %0d cycles: read 0x%08h, expected 0x%08h", hold_off,
               delay_cycles, result.read_data, {4'd0, table_memory[0][5]});
    end
    wait_result(ids[1], result);
    check("held-off access: register read gets its own word",
          result.error == 1'b0 && result.read_data == 32'h0000_0002);
    wait_result(ids[3], result);
    check("held-off access: table write then read", result.error == 1'b0 && result.read_data == value);
    table_busy_mode = 0;
    table_latency = 2;
  endtask

  task automatic test_held_table_sweep();
    int runs;
    $display("register_interface_tb: table access held off while fab_rst_n pulses");
    write_okay(CONTROL, 32'h0000_0002);
    runs = 0;
    for (int hold_off = 1; hold_off <= 126; hold_off += (hold_off < 40) ? 1 : 43) begin
      for (int delay_cycles = 2; delay_cycles < 8; delay_cycles += 2) begin
        for (int latency = 1; latency <= 3; latency++) begin
          test_held_table_access(hold_off, delay_cycles, latency);
          runs++;
        end
      end
    end
    $display("register_interface_tb: %0d held-off runs", runs);
  endtask

  // A core reset alone keeps the tables, and the first transfers after it
  task automatic test_core_reset_alone(input realtime release_offset);
    logic [31:0] data;
    logic        error;
    int          errors;
    int          id;
    result_t     result;
    write_okay(CONTROL, 32'h0000_0013);
    @(posedge fab_clk);
    #0.3 core_rst_n = 1'b0;
    repeat (10) @(posedge fab_clk);
    #(release_offset);
    core_rst_n = 1'b1;

    // Issue a read in the first cycle after the release and repeat it until it ends OKAY
    errors = 0;
    error = 1'b1;
    while (error && errors < 20) begin
      read_word(CONTROL, data, error);
      if (error) begin
        errors++;
      end
    end
    check("first OKAY read after core reset shows the reset value", data == 32'h0000_0002);
    check("transfers end with ERROR only briefly after core reset", errors <= 3);
    maximum_errors_after_core_reset = (errors > maximum_errors_after_core_reset) ? errors
                                    : maximum_errors_after_core_reset;

    // A write in the first cycle after release sticks exactly when it ends OKAY
    @(posedge fab_clk);
    #0.3 core_rst_n = 1'b0;
    repeat (10) @(posedge fab_clk);
    #(release_offset);
    core_rst_n = 1'b1;
    id = issue(1'b1, CONTROL, 32'h0000_0011);
    wait_result(id, result);
    wait_core_ready();
    read_word(CONTROL, data, error);
    check("write in the first cycle after core reset", error == 1'b0 &&
          data == (result.error ? 32'h0000_0002 : 32'h0000_0011));

    // The tables survive
    read_expect(EQUALIZER + 12'h01C, 32'h0A5A_5A57);
    read_expect(CHANNEL + 12'h024, 32'h05A5_A5A9);
    read_expect(SYMBOLS_IN, 32'd0);
  endtask

  initial begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int k = 0; k < 64; k++) begin
        table_memory[channel][k] = 28'($urandom);
      end
    end
    reset_both();
    test_reset_values();
    test_registers();
    test_tables();
    test_errors();
    test_back_to_back();
    test_core_reset_sweep();
    test_fab_reset_sweep();
    test_held_table_sweep();
    $display("register_interface_tb: core_rst_n alone, released across a fab_clk period");
    for (int step = 0; step < 10; step++) begin
      test_core_reset_alone(0.25 * step);
    end
    $display("register_interface_tb: at most %0d ERROR reads after core_rst_n rises",
             maximum_errors_after_core_reset);
    wait_bus_idle();

    $display("register_interface_tb: %0d ERROR responses seen, at most %0d wait states", error_responses,
             maximum_wait_states);
    $display("register_interface_tb: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register_interface_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "register_interface_tb: watchdog");
  end

endmodule
