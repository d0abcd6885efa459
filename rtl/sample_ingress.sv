// Sample ingress

module sample_ingress (
  input  logic        clk,
  input  logic        rst,

  // sample port
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,
  input  logic        sample_start,

  // settings sampled at a first beat
  input  logic [1:0]  control_iterations,
  input  logic        control_copy_select,

  // counters
  output logic        symbol_accepted,
  output logic        input_error,
  output logic        busy,

  // symbol starts towards the scheduler
  output logic        start_valid,
  output logic        start_restart,
  output logic        start_slot,
  output logic [1:0]  start_iterations,
  output logic        start_copy,
  input  logic [1:0]  start_allowed,

  // load beats towards the write port
  output logic        load_valid,
  output logic        load_slot,
  output logic [4:0]  load_beat,
  output logic        load_last,
  output logic [31:0] load_data,
  input  logic [1:0]  load_allowed,
  input  logic        write_port_free
);

  typedef struct packed {
    logic        start;
    logic [1:0]  iterations;
    logic        copy;
    logic [31:0] data;
  } beat_t;

  // Skid buffer of two entries, read and written by pointer
  beat_t       entry [2];
  beat_t       head;
  logic [1:0]  count;
  logic        read_pointer;
  logic        write_pointer;
  beat_t       incoming_beat;
  logic        push;
  logic        pop;

  // Open symbol
  logic        accepting;
  logic        open;
  logic        prefix_left;
  logic [4:0]  data_beat;
  logic        slot;

  // Head decode
  logic        head_valid;
  logic        head_start;
  logic        head_drop;
  logic        head_prefix;
  logic        head_load;
  logic        load_grant;

  // Take a beat whenever the buffer has room, from the cycle after the reset ends
  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign sample_ready = (count != 2'd2) & accepting;
  assign push = sample_valid & sample_ready;

  // Sample the settings with the beat, so that a first beat keeps those in force when it was accepted
  always_comb begin
    incoming_beat.start = sample_start;
    incoming_beat.iterations = control_iterations;
    incoming_beat.copy = control_copy_select;
    incoming_beat.data = sample_data;
  end

  // Classify the head beat
  assign head = entry[read_pointer];
  assign head_valid = (count != 2'd0);
  assign head_start = head_valid & head.start;
  assign head_drop = head_valid & !head.start & !open;
  assign head_prefix = head_valid & !head.start & open & prefix_left;
  assign head_load = head_valid & !head.start & open & !prefix_left;

  // A start in an open symbol restarts it in the same slot, and a new one waits for room in its slot
  assign start_valid = head_start & (open | start_allowed[slot]);
  assign start_restart = open;
  assign start_slot = slot;
  assign start_iterations = head.iterations;
  assign start_copy = head.copy;

  // Offer data beats to the write port, which takes one whenever no pass writes
  // The grant is formed here from registered inputs, as bank_addressing forms it, so that no
  // handshake makes the round trip between the ingress and the banks.
  assign load_valid = head_load;
  assign load_grant = head_load & load_allowed[slot] & write_port_free;
  assign load_slot = slot;
  assign load_beat = data_beat;
  assign load_last = (data_beat == 5'd31);
  assign load_data = head.data;

  assign pop = start_valid | head_drop | head_prefix | (head_load & load_grant);

  // Write at the tail and step the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= incoming_beat;
    end
  end

  // Track the open symbol: two prefix beats, then 32 data beats
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      prefix_left <= 1'b0;
      data_beat <= 5'd0;
      slot <= 1'b0;
    end else if (start_valid) begin
      open <= 1'b1;
      prefix_left <= 1'b1;
      data_beat <= 5'd0;
    end else if (head_prefix) begin
      prefix_left <= 1'b0;
    end else if (head_load & load_grant) begin
      data_beat <= data_beat + 5'd1;
      if (load_last) begin
        open <= 1'b0;
        slot <= !slot;
      end
    end
  end

  // Count accepted first beats, abandoned symbols and dropped beats
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_accepted <= 1'b0;
      input_error <= 1'b0;
    end else begin
      symbol_accepted <= push & sample_start;
      input_error <= (start_valid & open) | head_drop;
    end
  end

  // Keep the clock running while beats or pulses are pending
  assign busy = head_valid | symbol_accepted | input_error;

endmodule
