// Register access handshake, core half

module cdc_handshake (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset_fab,
  input  logic        request,
  input  logic        request_write,
  input  logic [1:0]  request_target,
  input  logic [5:0]  request_index,
  input  logic [27:0] request_write_data,
  output logic        acknowledge,
  output logic [27:0] acknowledge_read_data,
  output logic        access_start,
  output logic        access_write,
  output logic [1:0]  access_target,
  output logic [5:0]  access_index,
  output logic [27:0] access_write_data,
  output logic        access_cancel,
  input  logic        access_done,
  input  logic [27:0] access_read_data
);

  typedef enum logic [1:0] {
    ARMING,
    IDLE,
    ACCESS,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   request_seen;
  logic   front_end_mark;
  logic   front_end_mark_seen;
  logic   access_take;

  // Synchronize the request
  sync_bit #(
    .STAGES(2)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // Synchronize the front end's core-in-reset mark
  sync_bit #(
    .STAGES(2)
  ) u_mark_sync (
    .clk(clk),
    .d  (core_in_reset_fab),
    .q  (front_end_mark)
  );

  // Remember that the front end has seen this reset. The register has no reset because it must
  // catch the mark while the core is still in reset. Until the mark has come and gone, a request
  // may have been raised before the front end knew of the reset, and it will end with ERROR there.
  always_ff @(posedge clk) begin
    front_end_mark_seen <= (state == ARMING) & (front_end_mark_seen | front_end_mark);
  end

  // Step the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ARMING;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
      access_cancel <= 1'b0;
    end else begin
      access_start <= 1'b0;
      access_cancel <= 1'b0;
      case (state)
        ARMING: begin
          if (front_end_mark_seen & !front_end_mark & !request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= ACCESS;
            access_start <= 1'b1;
          end
        end
        ACCESS: begin
          if (!request_seen) begin
            state <= IDLE;
            access_cancel <= 1'b1;
          end else if (access_done) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGED: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the held fields as the request is taken
  assign access_take = (state == IDLE) & request_seen;

  always_ff @(posedge clk) begin
    if (access_take) begin
      access_write <= request_write;
      access_target <= request_target;
      access_index <= request_index;
      access_write_data <= request_write_data;
    end
  end

  // Hold the read data until the next access ends. It has no reset, so a core reset
  // cannot change it while the front end may still be sampling it.
  always_ff @(posedge clk) begin
    if ((state == ACCESS) & access_done) begin
      acknowledge_read_data <= access_read_data;
    end
  end

endmodule
