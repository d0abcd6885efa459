// AHB-Lite front end

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic        request_write,
  output logic [1:0]  request_target,
  output logic [5:0]  request_index,
  output logic [27:0] request_write_data,
  input  logic        acknowledge,
  input  logic [27:0] acknowledge_read_data
);

  // Quiet cycles after reset before a request may rise
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    BUSY,
    ERROR
  } state_t;

  state_t      state;
  logic        address_phase;
  logic        size_valid;
  logic        register_hit;
  logic        table_hit;
  logic        decode_error;
  logic        acknowledge_seen;
  logic [2:0]  holdoff_count;
  logic        request_allowed;
  logic        request_rise;
  logic        pending_write;
  logic [1:0]  pending_target;
  logic [5:0]  pending_index;

  // Decode the address phase
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_valid = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign register_hit = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] <= 3'd4);
  assign table_hit = ((ahb_haddr[11:8] == 4'h4) | (ahb_haddr[11:8] == 4'h8));
  assign decode_error = !size_valid | !(register_hit | table_hit);

  // Synchronize the acknowledge
  sync_bit #(
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // Count quiet cycles after fab_rst_n and after the core leaves reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= HOLDOFF_CYCLES;
    end else if (core_in_reset) begin
      holdoff_count <= HOLDOFF_CYCLES;
    end else if (holdoff_count != 3'd0) begin
      holdoff_count <= holdoff_count - 3'd1;
    end
  end

  // Raise a request only once the core side has dropped its acknowledge
  assign request_allowed = (holdoff_count == 3'd0) & !acknowledge_seen & !core_in_reset;
  assign request_rise = (state == PENDING) & request_allowed;

  // Step the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (address_phase & (decode_error | core_in_reset)) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (address_phase) begin
            state <= PENDING;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        PENDING: begin
          if (core_in_reset) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (request_allowed) begin
            state <= BUSY;
            request <= 1'b1;
          end
        end
        BUSY: begin
          if (core_in_reset) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Keep the address phase until the request rises
  always_ff @(posedge clk) begin
    if ((state == IDLE) & address_phase) begin
      pending_write <= ahb_hwrite;
      pending_target <= ahb_haddr[11:10];
      pending_index <= ahb_haddr[7:2];
    end
  end

  // Hold the crossing fields while the request is high
  always_ff @(posedge clk) begin
    if (request_rise) begin
      request_write <= pending_write;
      request_target <= pending_target;
      request_index <= pending_index;
      request_write_data <= ahb_hwdata[27:0];
    end
  end

  // Take the read data with the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata[27:0] <= 28'd0;
    end else if ((state == BUSY) & acknowledge_seen & !core_in_reset) begin
      ahb_hrdata[27:0] <= acknowledge_read_data;
    end
  end

  // Read the bits above the table word as zero
  assign ahb_hrdata[31:28] = 4'd0;

endmodule
