// Working memory

module working_memory (
  input  logic             clk,
  input  logic             rst,

  // read port
  input  logic [3:0]       read_enable,
  input  logic [3:0][5:0]  read_address,

  // bank-to-lane crossbar and lane register
  input  logic [3:0][1:0]  lane_bank,
  input  logic [3:0]       lane_slot,
  input  logic [3:0]       lane_zero,
  output logic [3:0][31:0] lane_sample,

  // lane-to-bank crossbar and write register
  input  logic [3:0]       write_enable,
  input  logic [3:0][5:0]  write_address,
  input  logic [3:0][1:0]  write_lane,
  input  logic [3:0][1:0]  write_source,
  input  logic [3:0]       write_slot,
  input  logic [3:0][31:0] transform_sample,
  input  logic [3:0][31:0] squarer_sample,
  input  logic [31:0]      canceller_sample,
  input  logic [31:0]      load_data
);

  // Write sources
  localparam logic [1:0] SOURCE_TRANSFORM = 2'd0;
  localparam logic [1:0] SOURCE_SQUARER = 2'd1;
  localparam logic [1:0] SOURCE_CANCELLER = 2'd2;

  logic [3:0][63:0] bank_read_data;
  logic [3:0][31:0] loaded_sample;
  logic [3:0]       bank_write_enable;
  logic [3:0][5:0]  bank_write_address;
  logic [3:0][31:0] bank_write_sample;
  logic [3:0]       bank_write_slot;

  // Banks, slot 0 in bits 31:0 and slot 1 in bits 63:32
  bank_ram u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_data    (bank_read_data[0]),
    .write_enable (bank_write_enable[0]),
    .write_address(bank_write_address[0]),
    .write_data   ({bank_write_sample[0], bank_write_sample[0]}),
    .write_mask   ({{32{bank_write_slot[0]}}, {32{!bank_write_slot[0]}}})
  );

  bank_ram u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_data    (bank_read_data[1]),
    .write_enable (bank_write_enable[1]),
    .write_address(bank_write_address[1]),
    .write_data   ({bank_write_sample[1], bank_write_sample[1]}),
    .write_mask   ({{32{bank_write_slot[1]}}, {32{!bank_write_slot[1]}}})
  );

  bank_ram u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_address (read_address[2]),
    .read_data    (bank_read_data[2]),
    .write_enable (bank_write_enable[2]),
    .write_address(bank_write_address[2]),
    .write_data   ({bank_write_sample[2], bank_write_sample[2]}),
    .write_mask   ({{32{bank_write_slot[2]}}, {32{!bank_write_slot[2]}}})
  );

  bank_ram u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_address (read_address[3]),
    .read_data    (bank_read_data[3]),
    .write_enable (bank_write_enable[3]),
    .write_address(bank_write_address[3]),
    .write_data   ({bank_write_sample[3], bank_write_sample[3]}),
    .write_mask   ({{32{bank_write_slot[3]}}, {32{!bank_write_slot[3]}}})
  );

  // Route each bank's half to its lane, forcing the unwritten bins to zero
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (lane_zero[m]) begin
        lane_sample[m] <= 32'd0;
      end else if (lane_slot[m]) begin
        lane_sample[m] <= bank_read_data[lane_bank[m]][63:32];
      end else begin
        lane_sample[m] <= bank_read_data[lane_bank[m]][31:0];
      end
    end
  end

  // Expand a received 8-bit sample s to (256 s, 0)
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      loaded_sample[m] = {16'd0, load_data[8 * m +: 8], 8'd0};
    end
  end

  // Route each lane's result to its bank and register the write
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        bank_write_enable[k] <= 1'b0;
      end else begin
        bank_write_enable[k] <= write_enable[k];
      end
      bank_write_address[k] <= write_address[k];
      bank_write_slot[k] <= write_slot[k];
      case (write_source[k])
        SOURCE_TRANSFORM: bank_write_sample[k] <= transform_sample[write_lane[k]];
        SOURCE_SQUARER: bank_write_sample[k] <= squarer_sample[write_lane[k]];
        SOURCE_CANCELLER: bank_write_sample[k] <= canceller_sample;
        default: bank_write_sample[k] <= loaded_sample[write_lane[k]];
      endcase
    end
  end

endmodule
