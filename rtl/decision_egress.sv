// Decision FIFO and port

module decision_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        final_issue,
  output logic        egress_room,
  input  logic        label_valid,
  input  logic [5:0]  label_bin,
  input  logic [5:0]  label,
  output logic        decision_valid,
  input  logic        decision_ready,
  output logic [23:0] decision_data,
  output logic        decision_start,
  output logic        symbol_sent
);

  // The store and the output register together hold 20 beats
  localparam int STORE_DEPTH = 19;
  localparam int COUNT_WIDTH = 5;
  localparam logic [COUNT_WIDTH-1:0] BEATS_PER_SYMBOL = 5'd16;
  localparam logic [COUNT_WIDTH-1:0] ROOM_LIMIT = 5'd4;

  // One beat: last beat flag, start flag and four labels
  typedef struct packed {
    logic        last;
    logic        start;
    logic [23:0] labels;
  } beat_t;

  logic                   label_valid_q;
  logic                   beat_complete;
  logic [5:0]             label_bin_q;
  logic [5:0]             label_q;
  logic [5:0]             held_label [3];
  logic [3:0]             beat_index;
  beat_t                  push_beat;
  beat_t                  store [STORE_DEPTH];
  logic [STORE_DEPTH-1:0] write_select;
  logic [STORE_DEPTH-1:0] read_select;
  beat_t                  head;
  logic [COUNT_WIDTH-1:0] store_count;
  logic                   store_empty;
  logic                   pop;
  logic                   out_load;
  logic                   out_last;
  logic [COUNT_WIDTH-1:0] committed;
  logic [COUNT_WIDTH-1:0] committed_next;

  // Register the labels, which arrive from across the block, and mark a beat's fourth label
  always_ff @(posedge clk) begin
    if (rst) begin
      label_valid_q <= 1'b0;
      beat_complete <= 1'b0;
    end else begin
      label_valid_q <= label_valid;
      beat_complete <= label_valid & (label_bin[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    label_bin_q <= label_bin;
    label_q <= label;
  end

  // Collect the first three labels of a beat
  always_ff @(posedge clk) begin
    if (label_valid_q & !beat_complete) begin
      held_label[label_bin_q[1:0]] <= label_q;
    end
  end

  // Complete a beat. Bin 0 never arrives, so its label is forced to zero.
  assign beat_index = label_bin_q[5:2];
  assign push_beat.last = (beat_index == 4'd15);
  assign push_beat.start = (beat_index == 4'd0);
  assign push_beat.labels[23:18] = label_q;
  assign push_beat.labels[17:12] = held_label[2];
  assign push_beat.labels[11:6] = held_label[1];
  assign push_beat.labels[5:0] = (beat_index == 4'd0) ? 6'd0 : held_label[0];

  // Write the store through a one-hot pointer, which keeps the write enables shallow
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= STORE_DEPTH'(1);
    end else if (beat_complete) begin
      write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (beat_complete & write_select[i]) begin
        store[i] <= push_beat;
      end
    end
  end

  // Select the oldest beat
  always_comb begin
    head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_select[i]) begin
        head = head | store[i];
      end
    end
  end

  // Refill the output register from the store. decision_ready only reaches the output stage.
  assign store_empty = (store_count == '0);
  assign pop = decision_valid & decision_ready;
  assign out_load = !decision_valid | pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= STORE_DEPTH'(1);
      store_count <= '0;
    end else begin
      if (out_load & !store_empty) begin
        read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
      end
      store_count <= store_count + {4'd0, beat_complete} - {4'd0, out_load & !store_empty};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_start <= 1'b0;
    end else if (out_load) begin
      decision_valid <= !store_empty;
      decision_start <= !store_empty & head.start;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      decision_data <= head.labels;
      out_last <= head.last;
    end
  end

  // Report the last beat of a symbol as taken
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_sent <= 1'b0;
    end else begin
      symbol_sent <= pop & out_last;
    end
  end

  // Count queued and owed beats. A final slice owes 16 beats from its issue.
  assign committed_next = committed + (final_issue ? BEATS_PER_SYMBOL : '0) - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
      egress_room <= 1'b1;
    end else begin
      committed <= committed_next;
      egress_room <= (committed_next <= ROOM_LIMIT);
    end
  end

endmodule
