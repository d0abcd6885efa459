// Pass scheduler

module pass_scheduler #(
  parameter int LOOP_LATENCY = 10
) (
  input  logic       clk,
  input  logic       rst,

  // symbol starts from the ingress
  input  logic       start_valid,
  input  logic       start_restart,
  input  logic       start_slot,
  input  logic [1:0] start_iterations,
  input  logic       start_copy,
  output logic [1:0] start_allowed,

  // load beats
  output logic [1:0] load_allowed,
  output logic [1:0] load_region,
  input  logic       load_grant,
  input  logic       load_slot,
  input  logic       load_last,

  // decision egress
  input  logic       egress_room,
  output logic       final_issue,

  // status
  output logic [1:0] slot_busy,
  output logic [1:0] slot_copy,
  output logic [1:0] incoming_valid,
  output logic [1:0] incoming_copy,

  // pass in issue, one group or bin a cycle
  output logic       pass_valid,
  output logic       pass_slot,
  output logic [1:0] pass_type,
  output logic [1:0] pass_stage,
  output logic [5:0] pass_index,
  output logic       pass_region,
  output logic       pass_zero,
  output logic       pass_first,
  output logic       pass_final,
  output logic       pass_copy
);

  // Pass types
  localparam logic [1:0] TYPE_TRANSFORM = 2'd0;
  localparam logic [1:0] TYPE_SQUARE = 2'd1;
  localparam logic [1:0] TYPE_SLICE = 2'd2;

  // Phases of a symbol
  localparam logic [1:0] PHASE_FFT = 2'd0;
  localparam logic [1:0] PHASE_SLICE = 2'd1;
  localparam logic [1:0] PHASE_IFFT = 2'd2;

  localparam logic [3:0] WAIT_START = 4'(LOOP_LATENCY - 1);

  // Slot state
  logic [1:0]       own_valid;
  logic [1:0][1:0]  own_iterations;
  logic [1:0]       own_copy;
  logic [1:0]       incoming;
  logic [1:0][1:0]  incoming_iterations;
  logic [1:0]       incoming_copy_bit;
  logic [1:0][1:0]  phase;
  logic [1:0][1:0]  pass_number;
  logic [1:0][1:0]  slices_done;
  logic [1:0]       final_issued;
  logic [1:0]       region_loaded;
  logic [1:0]       data_region;
  logic [1:0][3:0]  wait_count;
  logic [1:0]       wait_done;

  // Issue state
  logic             last_slot;
  logic             oldest_slot;
  logic             room;
  logic             pass_last;

  // Per slot decode
  logic [1:0]       initial_transform;
  logic [1:0]       final_next;
  logic [1:0]       ready;
  logic             issue_free;
  logic             issue;
  logic             chosen;
  logic             ending_final;

  // Register the egress room, which only falls after a final slice issues
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= egress_room;
    end
  end

  // Decide which slots may issue
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      initial_transform[s] = (phase[s] == PHASE_FFT) & (pass_number[s] == 2'd0) & (slices_done[s] == 2'd0);
      final_next[s] = (phase[s] == PHASE_SLICE) & (slices_done[s] == own_iterations[s]);
      ready[s] = own_valid[s] & !final_issued[s] & wait_done[s]
               & (!initial_transform[s] | region_loaded[s])
               & (!final_next[s] | (room & (oldest_slot == 1'(s))));
    end
  end

  // Prefer the slot that did not issue last, so that its write-back is hidden
  assign issue_free = !pass_valid | pass_last;
  assign chosen = ready[!last_slot] ? !last_slot : last_slot;
  assign issue = issue_free & (ready[0] | ready[1]);
  assign ending_final = pass_valid & pass_last & pass_final;

  // Track the pass in issue and the order of final slices
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      pass_last <= 1'b0;
      last_slot <= 1'b1;
      oldest_slot <= 1'b0;
      final_issue <= 1'b0;
    end else begin
      final_issue <= 1'b0;
      if (issue) begin
        pass_valid <= 1'b1;
        pass_last <= 1'b0;
        last_slot <= chosen;
        if (final_next[chosen]) begin
          oldest_slot <= !oldest_slot;
          final_issue <= 1'b1;
        end
      end else if (pass_valid & pass_last) begin
        pass_valid <= 1'b0;
        pass_last <= 1'b0;
      end else if (pass_valid) begin
        pass_last <= (pass_type == TYPE_SLICE) ? (pass_index == 6'd62) : (pass_index == 6'd30);
      end
    end
  end

  // Take the pass description at issue
  always_ff @(posedge clk) begin
    if (issue) begin
      pass_slot <= chosen;
      pass_region <= data_region[chosen];
      pass_copy <= own_copy[chosen];
      pass_stage <= pass_number[chosen];
      pass_zero <= (phase[chosen] == PHASE_IFFT) & (pass_number[chosen] == 2'd0);
      pass_first <= (phase[chosen] == PHASE_SLICE) & (slices_done[chosen] == 2'd0);
      pass_final <= final_next[chosen];
      if (phase[chosen] == PHASE_SLICE) begin
        pass_type <= TYPE_SLICE;
        pass_index <= 6'd1;
      end else if ((phase[chosen] == PHASE_IFFT) & (pass_number[chosen] == 2'd3)) begin
        pass_type <= TYPE_SQUARE;
        pass_index <= 6'd0;
      end else begin
        pass_type <= TYPE_TRANSFORM;
        pass_index <= 6'd0;
      end
    end else if (pass_valid) begin
      pass_index <= pass_index + 6'd1;
    end
  end

  // Hold each slot off until its own previous pass has written its last result
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        wait_count[s] <= 4'd0;
        wait_done[s] <= 1'b1;
      end else if ((issue & (chosen == 1'(s))) | (pass_valid & (pass_slot == 1'(s)))) begin
        wait_count[s] <= WAIT_START;
        wait_done[s] <= 1'b0;
      end else if (wait_count[s] != 4'd0) begin
        wait_count[s] <= wait_count[s] - 4'd1;
        wait_done[s] <= (wait_count[s] == 4'd1);
      end
    end
  end

  // Next state of each slot, applying in order the issue, the end of a
  // final slice, a written last beat and a new symbol
  logic [1:0]       next_own_valid;
  logic [1:0][1:0]  next_own_iterations;
  logic [1:0]       next_own_copy;
  logic [1:0]       next_incoming;
  logic [1:0][1:0]  next_incoming_iterations;
  logic [1:0]       next_incoming_copy;
  logic [1:0][1:0]  next_phase;
  logic [1:0][1:0]  next_pass_number;
  logic [1:0][1:0]  next_slices_done;
  logic [1:0]       next_final_issued;
  logic [1:0]       next_region_loaded;
  logic [1:0]       next_data_region;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      next_own_valid[s] = own_valid[s];
      next_own_iterations[s] = own_iterations[s];
      next_own_copy[s] = own_copy[s];
      next_incoming[s] = incoming[s];
      next_incoming_iterations[s] = incoming_iterations[s];
      next_incoming_copy[s] = incoming_copy_bit[s];
      next_phase[s] = phase[s];
      next_pass_number[s] = pass_number[s];
      next_slices_done[s] = slices_done[s];
      next_final_issued[s] = final_issued[s];
      next_region_loaded[s] = region_loaded[s];
      next_data_region[s] = data_region[s];

      // Advance the pass sequence
      if (issue & (chosen == 1'(s))) begin
        next_data_region[s] = !data_region[s];
        if (initial_transform[s]) begin
          next_region_loaded[s] = 1'b0;
        end
        case (phase[s])
          PHASE_SLICE: begin
            next_pass_number[s] = 2'd0;
            if (final_next[s]) begin
              next_final_issued[s] = 1'b1;
            end else begin
              next_phase[s] = PHASE_IFFT;
              next_slices_done[s] = slices_done[s] + 2'd1;
            end
          end
          PHASE_IFFT: begin
            next_pass_number[s] = pass_number[s] + 2'd1;
            if (pass_number[s] == 2'd3) begin
              next_phase[s] = PHASE_FFT;
            end
          end
          default: begin
            next_pass_number[s] = pass_number[s] + 2'd1;
            if (pass_number[s] == 2'd3) begin
              next_phase[s] = PHASE_SLICE;
            end
          end
        endcase
      end

      // Hand the slot to the incoming symbol once the final slice has ended
      if (ending_final & (pass_slot == 1'(s))) begin
        next_own_valid[s] = incoming[s];
        next_incoming[s] = 1'b0;
        next_own_iterations[s] = incoming_iterations[s];
        next_own_copy[s] = incoming_copy_bit[s];
        next_final_issued[s] = 1'b0;
        next_phase[s] = PHASE_FFT;
        next_pass_number[s] = 2'd0;
        next_slices_done[s] = 2'd0;
      end

      // Mark the region loaded once its last beat is written
      if (load_grant & load_last & (load_slot == 1'(s))) begin
        next_region_loaded[s] = 1'b1;
      end

      // Take a new symbol, or replace the settings of an abandoned one
      if (start_valid & (start_slot == 1'(s))) begin
        if (start_restart ? next_incoming[s] : next_own_valid[s]) begin
          next_incoming[s] = 1'b1;
          next_incoming_iterations[s] = start_iterations;
          next_incoming_copy[s] = start_copy;
        end else begin
          next_own_valid[s] = 1'b1;
          next_own_iterations[s] = start_iterations;
          next_own_copy[s] = start_copy;
          next_final_issued[s] = 1'b0;
          next_phase[s] = PHASE_FFT;
          next_pass_number[s] = 2'd0;
          next_slices_done[s] = 2'd0;
        end
      end
    end
  end

  // Slot registers
  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid <= '0;
      incoming <= '0;
      final_issued <= '0;
      region_loaded <= '0;
      data_region <= '0;
      phase <= {PHASE_FFT, PHASE_FFT};
      pass_number <= '0;
      slices_done <= '0;
      own_iterations <= {2'd2, 2'd2};
      own_copy <= '0;
      incoming_iterations <= {2'd2, 2'd2};
      incoming_copy_bit <= '0;
    end else begin
      own_valid <= next_own_valid;
      incoming <= next_incoming;
      final_issued <= next_final_issued;
      region_loaded <= next_region_loaded;
      data_region <= next_data_region;
      phase <= next_phase;
      pass_number <= next_pass_number;
      slices_done <= next_slices_done;
      own_iterations <= next_own_iterations;
      own_copy <= next_own_copy;
      incoming_iterations <= next_incoming_iterations;
      incoming_copy_bit <= next_incoming_copy;
    end
  end

  // Load into the free region of an empty slot, of a slot whose symbol is
  // still loading, or of a slot whose final slice has issued
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load_allowed[s] = !region_loaded[s] & (!own_valid[s] | initial_transform[s] | final_issued[s]);
      start_allowed[s] = !incoming[s];
    end
  end

  assign load_region = data_region;
  assign slot_busy = own_valid;
  assign slot_copy = own_copy;
  assign incoming_valid = incoming;
  assign incoming_copy = incoming_copy_bit;

endmodule
