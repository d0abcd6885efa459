// Bank addressing

module bank_addressing #(
  parameter int LOOP_LATENCY = 10
) (
  input  logic            clk,
  input  logic            rst,

  // pass in issue
  input  logic            pass_valid,
  input  logic            pass_slot,
  input  logic [1:0]      pass_type,
  input  logic [1:0]      pass_stage,
  input  logic [5:0]      pass_index,
  input  logic            pass_region,
  input  logic            pass_zero,
  input  logic            pass_first,
  input  logic            pass_final,
  input  logic            pass_copy,

  // read port, captured by the banks at E0
  output logic [3:0]      read_enable,
  output logic [3:0][5:0] read_address,

  // canceller issue, in the cycle of the read address
  output logic            issue_valid,
  output logic [5:0]      issue_bin,
  output logic            issue_slot,
  output logic            issue_first,
  output logic            issue_final,
  output logic            issue_copy,

  // bank-to-lane crossbar, in the cycle after E0
  output logic [3:0][1:0] lane_bank,
  output logic [3:0]      lane_slot,
  output logic [3:0]      lane_zero,

  // compute units, in the cycle after E1
  output logic            transform_valid,
  output logic [3:0][1:0] transform_stage,
  output logic [3:1][4:0] transform_position,
  output logic            squarer_valid,

  // unit activity, for the clock gates
  output logic            transform_active,
  output logic            squarer_active,
  output logic            canceller_active,

  // load beats
  input  logic            load_valid,
  input  logic            load_slot,
  input  logic [4:0]      load_beat,
  input  logic [1:0]      load_allowed,
  input  logic [1:0]      load_region,
  output logic            load_grant,
  output logic            write_port_free,

  // lane-to-bank crossbar, in the cycle before the write register
  output logic [3:0]      write_enable,
  output logic [3:0][5:0] write_address,
  output logic [3:0][1:0] write_lane,
  output logic [3:0][1:0] write_source,
  output logic [3:0]      write_slot,
  output logic            write_from_pass
);

  // Pass types
  localparam logic [1:0] TYPE_TRANSFORM = 2'd0;
  localparam logic [1:0] TYPE_SQUARE = 2'd1;
  localparam logic [1:0] TYPE_SLICE = 2'd2;

  // Write sources
  localparam logic [1:0] SOURCE_TRANSFORM = 2'd0;
  localparam logic [1:0] SOURCE_SQUARER = 2'd1;
  localparam logic [1:0] SOURCE_CANCELLER = 2'd2;
  localparam logic [1:0] SOURCE_LOAD = 2'd3;

  // The write controls are registered from stage WRITE_STAGE of the delay line, LOOP_LATENCY - 1
  // edges after the read address. The write register and the bank each take one more edge.
  localparam int WRITE_STAGE = LOOP_LATENCY - 2;
  localparam int DEPTH = LOOP_LATENCY;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] stage;
    logic [5:0] index;
    logic       slot;
    logic       write_region;
    logic       zero;
    logic       write;
  } group_t;

  // Sample index of lane m of a group: b + m S for the radix-4 passes, 4 q + m for the radix-2 pass
  function automatic logic [6:0] member_index(input logic [1:0] stage, input logic [4:0] group, input logic [1:0] lane);
    case (stage)
      2'd0: member_index = {lane, group};
      2'd1: member_index = {group[4:3], lane, group[2:0]};
      2'd2: member_index = {group[4:1], lane, group[0]};
      default: member_index = {group, lane};
    endcase
  endfunction

  // Bank of sample n
  function automatic logic [1:0] bank_of(input logic [6:0] n);
    bank_of = {n[1] ^ n[4] ^ n[6], n[0] ^ n[2] ^ n[3] ^ n[5] ^ n[6]};
  endfunction

  // Bin held at position p after the radix-2 pass, p = 32 d3 + 8 d2 + 2 d1 + d0
  function automatic logic [6:0] bin_of_position(input logic [6:0] p);
    bin_of_position = {p[0], p[2:1], p[4:3], p[6:5]};
  endfunction

  group_t            delay_line [DEPTH];
  logic [3:0][6:0]   read_member;
  logic [3:0][6:0]   lane_member;
  logic [3:0][6:0]   written_member;
  logic [3:0]        pass_mode_lane_zero;
  logic [3:0]        pass_mode_lane_slot;
  logic [3:0]        pass_write_enable;
  logic [3:0][5:0]   pass_write_address;
  logic [3:0][1:0]   pass_write_lane;
  logic [3:0][1:0]   pass_mode_bank_source;
  logic [3:0]        pass_mode_bank_slot;
  logic [3:0][1:0]   load_lane;
  logic [3:0][5:0]   load_address;

  // Describe the group in issue
  group_t issued;
  always_comb begin
    issued.valid = pass_valid;
    issued.kind = pass_type;
    issued.stage = pass_stage;
    issued.index = pass_index;
    issued.slot = pass_slot;
    issued.write_region = !pass_region;
    issued.zero = pass_zero;
    issued.write = !((pass_type == TYPE_SLICE) & pass_final);
  end

  // Find the samples that the group reads
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_member[m] = member_index(pass_stage, pass_index[4:0], 2'(m));
    end
  end

  // Register the read address of each bank
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        read_enable[k] <= 1'b0;
      end else if (pass_type == TYPE_SLICE) begin
        read_enable[k] <= pass_valid & (bank_of({1'b0, pass_index}) == 2'(k));
      end else begin
        read_enable[k] <= pass_valid;
      end
      if (pass_type == TYPE_SLICE) begin
        read_address[k] <= {pass_region, 1'b0, pass_index[5:2]};
      end else begin
        for (int m = 0; m < 4; m++) begin
          if (bank_of(read_member[m]) == 2'(k)) begin
            read_address[k] <= {pass_region, read_member[m][6:2]};
          end
        end
      end
    end
  end

  // Register the canceller issue beside the read address
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pass_valid & (pass_type == TYPE_SLICE);
    end
    issue_bin <= pass_index;
    issue_slot <= pass_slot;
    issue_first <= pass_first;
    issue_final <= pass_final;
    issue_copy <= pass_copy;
  end

  // Delay the group description to the write side
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        delay_line[i].valid <= 1'b0;
      end
    end else begin
      delay_line[0].valid <= issued.valid;
      for (int i = 1; i < DEPTH; i++) begin
        delay_line[i].valid <= delay_line[i - 1].valid;
      end
    end
    delay_line[0].kind <= issued.kind;
    delay_line[0].stage <= issued.stage;
    delay_line[0].index <= issued.index;
    delay_line[0].slot <= issued.slot;
    delay_line[0].write_region <= issued.write_region;
    delay_line[0].zero <= issued.zero;
    delay_line[0].write <= issued.write;
    for (int i = 1; i < DEPTH; i++) begin
      delay_line[i].kind <= delay_line[i - 1].kind;
      delay_line[i].stage <= delay_line[i - 1].stage;
      delay_line[i].index <= delay_line[i - 1].index;
      delay_line[i].slot <= delay_line[i - 1].slot;
      delay_line[i].write_region <= delay_line[i - 1].write_region;
      delay_line[i].zero <= delay_line[i - 1].zero;
      delay_line[i].write <= delay_line[i - 1].write;
    end
  end

  // Select the bank of each lane for the read data, with the pass mode copied per lane
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_member[m] = member_index(delay_line[0].stage, delay_line[0].index[4:0], 2'(m));
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (delay_line[0].kind == TYPE_SLICE) begin
        lane_bank[m] <= bank_of({1'b0, delay_line[0].index});
        pass_mode_lane_zero[m] <= 1'b0;
      end else begin
        lane_bank[m] <= bank_of(lane_member[m]);
        pass_mode_lane_zero[m] <= delay_line[0].zero & (lane_member[m][6] | (lane_member[m] == 7'd0));
      end
      pass_mode_lane_slot[m] <= delay_line[0].slot;
    end
  end
  assign lane_zero = pass_mode_lane_zero;
  assign lane_slot = pass_mode_lane_slot;

  // Start the compute units as the lane register fills
  always_ff @(posedge clk) begin
    if (rst) begin
      transform_valid <= 1'b0;
      squarer_valid <= 1'b0;
    end else begin
      transform_valid <= delay_line[1].valid & (delay_line[1].kind == TYPE_TRANSFORM);
      squarer_valid <= delay_line[1].valid & (delay_line[1].kind == TYPE_SQUARE);
    end
  end

  // Copy the stage and twiddle position for each lane of the transform datapath
  // Placed timing showed one shared copy among the worst paths, so each lane has its own.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      transform_stage[m] <= delay_line[1].stage;
    end
    for (int m = 1; m < 4; m++) begin
      case (delay_line[1].stage)
        2'd0: transform_position[m] <= delay_line[1].index[4:0];
        2'd1: transform_position[m] <= {2'd0, delay_line[1].index[2:0]};
        2'd2: transform_position[m] <= {4'd0, delay_line[1].index[0]};
        default: transform_position[m] <= 5'd0;
      endcase
    end
  end

  // Keep each unit clocked while one of its groups is in the loop
  always_comb begin
    transform_active = 1'b0;
    squarer_active = 1'b0;
    canceller_active = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      transform_active = transform_active | (delay_line[i].valid & (delay_line[i].kind == TYPE_TRANSFORM));
      squarer_active = squarer_active | (delay_line[i].valid & (delay_line[i].kind == TYPE_SQUARE));
      canceller_active = canceller_active | (delay_line[i].valid & (delay_line[i].kind == TYPE_SLICE));
    end
  end

  // Find where each result goes: in place, or to its bin after the radix-2 pass
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      written_member[m] = member_index(delay_line[WRITE_STAGE].stage, delay_line[WRITE_STAGE].index[4:0], 2'(m));
      if (delay_line[WRITE_STAGE].stage == 2'd3) begin
        written_member[m] = bin_of_position(written_member[m]);
      end
    end
  end

  // Register the write controls, with the pass mode copied per bank
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        pass_write_enable[k] <= 1'b0;
      end else if (delay_line[WRITE_STAGE].kind == TYPE_SLICE) begin
        pass_write_enable[k] <= delay_line[WRITE_STAGE].valid & delay_line[WRITE_STAGE].write
                              & (bank_of({1'b0, delay_line[WRITE_STAGE].index}) == 2'(k));
      end else begin
        pass_write_enable[k] <= delay_line[WRITE_STAGE].valid;
      end
      pass_mode_bank_slot[k] <= delay_line[WRITE_STAGE].slot;
      if (delay_line[WRITE_STAGE].kind == TYPE_SLICE) begin
        pass_write_address[k] <= {delay_line[WRITE_STAGE].write_region, 1'b0, delay_line[WRITE_STAGE].index[5:2]};
        pass_write_lane[k] <= 2'd0;
        pass_mode_bank_source[k] <= SOURCE_CANCELLER;
      end else begin
        for (int m = 0; m < 4; m++) begin
          if (bank_of(written_member[m]) == 2'(k)) begin
            pass_write_address[k] <= {delay_line[WRITE_STAGE].write_region, written_member[m][6:2]};
            pass_write_lane[k] <= 2'(m);
          end
        end
        pass_mode_bank_source[k] <= (delay_line[WRITE_STAGE].kind == TYPE_SQUARE) ? SOURCE_SQUARER : SOURCE_TRANSFORM;
      end
    end
  end

  // Give a load beat every write cycle that no pass uses
  always_ff @(posedge clk) begin
    if (rst) begin
      write_port_free <= 1'b1;
    end else begin
      write_port_free <= !(delay_line[WRITE_STAGE].valid & delay_line[WRITE_STAGE].write);
    end
  end
  assign write_from_pass = !write_port_free;
  assign load_grant = load_valid & load_allowed[load_slot] & write_port_free;

  // Place sample m of load beat j, index 4 j + m, like a radix-2 group
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      load_lane[k] = 2'd0;
      load_address[k] = {load_region[load_slot], load_beat};
      for (int m = 0; m < 4; m++) begin
        if (bank_of({load_beat, 2'(m)}) == 2'(k)) begin
          load_lane[k] = 2'(m);
        end
      end
    end
  end

  // Merge pass writes and load beats
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (write_from_pass) begin
        write_enable[k] = pass_write_enable[k];
        write_address[k] = pass_write_address[k];
        write_lane[k] = pass_write_lane[k];
        write_source[k] = pass_mode_bank_source[k];
        write_slot[k] = pass_mode_bank_slot[k];
      end else begin
        write_enable[k] = load_grant;
        write_address[k] = load_address[k];
        write_lane[k] = load_lane[k];
        write_source[k] = SOURCE_LOAD;
        write_slot[k] = load_slot;
      end
    end
  end

endmodule
