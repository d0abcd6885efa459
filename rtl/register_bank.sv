// Core registers and table access

module register_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [1:0]  access_target,
  input  logic [5:0]  access_index,
  input  logic [27:0] access_write_data,
  input  logic        access_cancel,
  output logic        access_done,
  output logic [27:0] access_read_data,
  output logic [1:0]  control_iterations,
  output logic        control_copy_select,
  input  logic [1:0]  slot_busy,
  input  logic [1:0]  slot_copy,
  input  logic [1:0]  incoming_valid,
  input  logic [1:0]  incoming_copy,
  input  logic        symbol_accepted,
  input  logic        input_error,
  input  logic        symbol_sent,
  output logic        table_request,
  output logic        table_write,
  output logic        table_channel,
  output logic [5:0]  table_address,
  output logic [27:0] table_write_data,
  output logic        table_cancel,
  input  logic        table_done,
  input  logic [27:0] table_read_data
);

  localparam logic [1:0] REGISTER_TARGET = 2'd0;
  localparam logic [1:0] CHANNEL_TARGET = 2'd2;

  localparam logic [2:0] CONTROL_INDEX = 3'd0;
  localparam logic [2:0] STATUS_INDEX = 3'd1;
  localparam logic [2:0] SYMBOLS_IN_INDEX = 3'd2;
  localparam logic [2:0] SYMBOLS_OUT_INDEX = 3'd3;

  logic        register_access;
  logic        register_write;
  logic [2:0]  register_index;
  logic [27:0] register_value;
  logic [27:0] status_word;
  logic [1:0]  slot_busy_q;
  logic [1:0]  slot_copy_q;
  logic [1:0]  incoming_valid_q;
  logic [1:0]  incoming_copy_q;
  logic        symbol_accepted_q;
  logic        input_error_q;
  logic        symbol_sent_q;
  logic [15:0] symbols_in;
  logic [15:0] symbols_out;
  logic [15:0] input_errors;

  // Decode the access
  assign register_access = access_start & (access_target == REGISTER_TARGET) & !table_request;
  assign register_write = register_access & access_write;
  assign register_index = access_index[2:0];

  // Answer a register access at once and hold a table request until it is done or cancelled.
  // The table port gives table_done only while the request is high, so a cancelled access
  // can never acknowledge a later one.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      table_request <= 1'b0;
      table_cancel <= 1'b0;
    end else begin
      access_done <= 1'b0;
      table_cancel <= 1'b0;
      if (table_request) begin
        if (table_done) begin
          table_request <= 1'b0;
          access_done <= 1'b1;
        end else if (access_cancel) begin
          table_request <= 1'b0;
          table_cancel <= 1'b1;
        end
      end else if (register_access) begin
        access_done <= 1'b1;
      end else if (access_start) begin
        table_request <= 1'b1;
      end
    end
  end

  // Forward the held fields to the table port
  assign table_write = access_write;
  assign table_channel = (access_target == CHANNEL_TARGET);
  assign table_address = access_index;
  assign table_write_data = access_write_data;

  // Register the status and event inputs, which come from across the block
  always_ff @(posedge clk) begin
    slot_busy_q <= slot_busy;
    slot_copy_q <= slot_copy;
    incoming_valid_q <= incoming_valid;
    incoming_copy_q <= incoming_copy;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_accepted_q <= 1'b0;
      input_error_q <= 1'b0;
      symbol_sent_q <= 1'b0;
    end else begin
      symbol_accepted_q <= symbol_accepted;
      input_error_q <= input_error;
      symbol_sent_q <= symbol_sent;
    end
  end

  // Write CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      control_iterations <= 2'd2;
      control_copy_select <= 1'b0;
    end else if (register_write & (register_index == CONTROL_INDEX)) begin
      control_iterations <= (access_write_data[1:0] == 2'd0) ? 2'd1 : access_write_data[1:0];
      control_copy_select <= access_write_data[4];
    end
  end

  // Count symbols and input errors
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_in <= 16'd0;
    end else if (symbol_accepted_q) begin
      symbols_in <= symbols_in + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_out <= 16'd0;
    end else if (symbol_sent_q) begin
      symbols_out <= symbols_out + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_errors <= 16'd0;
    end else if (input_error_q) begin
      input_errors <= input_errors + 16'd1;
    end
  end

  // Select the register read value. INPUT_ERRORS is the last index that the front end passes.
  assign status_word = {14'd0, incoming_copy_q, 2'd0, incoming_valid_q, 2'd0, slot_copy_q, 2'd0, slot_busy_q};

  always_comb begin
    case (register_index)
      CONTROL_INDEX: register_value = {23'd0, control_copy_select, 2'd0, control_iterations};
      STATUS_INDEX: register_value = status_word;
      SYMBOLS_IN_INDEX: register_value = {12'd0, symbols_in};
      SYMBOLS_OUT_INDEX: register_value = {12'd0, symbols_out};
      default: register_value = {12'd0, input_errors};
    endcase
  end

  // Return register or table read data with the done pulse
  always_ff @(posedge clk) begin
    if (register_access) begin
      access_read_data <= register_value;
    end else if (table_request & table_done) begin
      access_read_data <= table_read_data;
    end
  end

endmodule
