// AHB-Lite master and protocol checks

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] SYMBOLS_IN_ADDRESS = 12'h008;
  localparam logic [11:0] SYMBOLS_OUT_ADDRESS = 12'h00c;
  localparam logic [11:0] INPUT_ERRORS_ADDRESS = 12'h010;
  localparam logic [11:0] EQUALIZER_BASE = 12'h400;
  localparam logic [11:0] CHANNEL_BASE = 12'h800;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;

  localparam logic [1:0] TRANSFER_IDLE = 2'b00;
  localparam logic [1:0] TRANSFER_NONSEQ = 2'b10;
  localparam logic [1:0] TRANSFER_SEQ = 2'b11;

  localparam logic [1:0] AHB_OKAY = 2'd0;
  localparam logic [1:0] AHB_ERROR = 2'd1;
  localparam logic [1:0] AHB_ABORTED = 2'd2;

  // A transfer that has not ended after this many cycles is a hang
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int AHB_RECORDS = 4096;

  // Most wait states of an OKAY transfer, as the interface states them
  localparam int REGISTER_WAIT_BOUND = 9;
  localparam int TABLE_WAIT_BOUND = 60;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  kind;
    logic        select;
    logic        other;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int ahb_pushed = 0;
  int ahb_started = 0;
  int ahb_ended = 0;
  int ahb_longest_transfer = 0;
  logic [31:0] ahb_result_data [0:AHB_RECORDS-1];
  logic [1:0] ahb_result [0:AHB_RECORDS-1];
  real ahb_accept_ns [0:AHB_RECORDS-1];
  real ahb_end_ns [0:AHB_RECORDS-1];
  int ahb_accept_cycle [0:AHB_RECORDS-1];
  int fab_cycle = 0;

  // Least and most wait states of OKAY engine transfers, by kind
  localparam int REGISTER_READ = 0;
  localparam int REGISTER_WRITE = 1;
  localparam int TABLE_READ = 2;
  localparam int TABLE_WRITE = 3;

  int wait_count [0:3] = '{0, 0, 0, 0};
  int wait_least [0:3] = '{0, 0, 0, 0};
  int wait_most [0:3] = '{0, 0, 0, 0};

  // Driver state
  logic ahb_address_busy = 1'b0;
  ahb_request_t ahb_address_request = '0;
  int ahb_address_id = 0;
  logic ahb_data_busy = 1'b0;
  ahb_request_t ahb_data_request = '0;
  int ahb_data_id = 0;
  int ahb_data_waits = 0;

  // A second slave on the bus, which inserts its own wait states
  logic other_data_phase = 1'b0;
  logic [1:0] other_waits_left = 2'd0;

  assign ahb_hready = other_data_phase ? (other_waits_left == 2'd0) : ahb_hreadyout;

  // Queue one transfer and return its number
  function automatic int ahb_push(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size = 3'd2, input logic [1:0] kind = TRANSFER_NONSEQ,
                                  input logic other = 1'b0);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.size = size;
    request.kind = kind;
    request.select = !other;
    request.other = other;
    request.data = data;
    ahb_queue.push_back(request);
    ahb_pushed++;
    return ahb_pushed - 1;
  endfunction

  function automatic void ahb_finish(int id, logic [1:0] outcome, logic [31:0] data);
    ahb_result[id % AHB_RECORDS] = outcome;
    ahb_result_data[id % AHB_RECORDS] = data;
    ahb_end_ns[id % AHB_RECORDS] = $realtime;
    ahb_ended++;
    note_progress();
  endfunction

  function automatic logic [1:0] ahb_outcome(int id);
    return ahb_result[id % AHB_RECORDS];
  endfunction

  function automatic logic [31:0] ahb_data(int id);
    return ahb_result_data[id % AHB_RECORDS];
  endfunction

  function automatic string wait_kind_name(int kind);
    case (kind)
      REGISTER_READ: return "register_read";
      REGISTER_WRITE: return "register_write";
      TABLE_READ: return "table_read";
      default: return "table_write";
    endcase
  endfunction

  // Count the wait states of an OKAY transfer against its bound
  function automatic void record_wait_states(ahb_request_t request, int waits);
    logic table_access;
    int kind;
    int bound;
    table_access = request.address[11:8] == 4'h4 || request.address[11:8] == 4'h8;
    kind = 2 * int'(table_access) + int'(request.write);
    bound = table_access ? TABLE_WAIT_BOUND : REGISTER_WAIT_BOUND;
    if (wait_count[kind] == 0 || waits < wait_least[kind]) wait_least[kind] = waits;
    if (wait_count[kind] == 0 || waits > wait_most[kind]) wait_most[kind] = waits;
    wait_count[kind]++;
    if (waits > bound) begin
      report_failure($sformatf("%s of 0x%03h took %0d wait states, above the bound of %0d", wait_kind_name(kind), request.address, waits, bound));
    end
  endfunction

  function automatic void print_wait_states();
    for (int kind = 0; kind < 4; kind++) begin
      string bound;
      bound = $sformatf("<=%0d", kind >= TABLE_READ ? TABLE_WAIT_BOUND : REGISTER_WAIT_BOUND);
      if (wait_count[kind] != 0) begin
        print_measure({wait_kind_name(kind), "_wait_states_least"}, $sformatf("%0d", wait_least[kind]), "fab_clk_cycles", bound);
        print_measure({wait_kind_name(kind), "_wait_states_most"}, $sformatf("%0d", wait_most[kind]), "fab_clk_cycles", bound);
      end
    end
  endfunction

  function automatic string outcome_name(logic [1:0] outcome);
    case (outcome)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  // Drive the bus
  always @(posedge fab_clk) begin
    logic bus_ready;
    bus_ready = ahb_hready;
    fab_cycle++;

    // End or accept phases
    if (!fab_rst_n) begin
      if (ahb_data_busy) ahb_finish(ahb_data_id, AHB_ABORTED, 32'h0);
      if (ahb_address_busy) ahb_finish(ahb_address_id, AHB_ABORTED, 32'h0);
      ahb_data_busy = 1'b0;
      ahb_address_busy = 1'b0;
      other_data_phase <= 1'b0;
      other_waits_left <= 2'd0;
    end else if (bus_ready) begin
      if (ahb_data_busy) begin
        if (ahb_data_request.other) begin
          ahb_finish(ahb_data_id, AHB_OKAY, 32'h0);
        end else begin
          if (!ahb_hresp && !ahb_data_request.write && $isunknown(ahb_hrdata)) begin
            report_failure($sformatf("HRDATA is unknown at the end of the read of 0x%03h", ahb_data_request.address));
          end
          ahb_finish(ahb_data_id, ahb_hresp ? AHB_ERROR : AHB_OKAY, ahb_hrdata);
          if (!ahb_hresp) record_wait_states(ahb_data_request, ahb_data_waits);
        end
        if (ahb_data_waits > ahb_longest_transfer) ahb_longest_transfer = ahb_data_waits;
      end
      ahb_data_busy = 1'b0;
      if (ahb_address_busy) begin
        ahb_accept_ns[ahb_address_id % AHB_RECORDS] = $realtime;
        ahb_accept_cycle[ahb_address_id % AHB_RECORDS] = fab_cycle;
        if (ahb_address_request.kind[1]) begin
          ahb_data_busy = 1'b1;
          ahb_data_request = ahb_address_request;
          ahb_data_id = ahb_address_id;
          ahb_data_waits = 0;
        end else begin
          ahb_finish(ahb_address_id, AHB_OKAY, 32'h0);
        end
        ahb_address_busy = 1'b0;
      end
      ahb_random = shuffle(ahb_random);
      other_data_phase <= ahb_data_busy && ahb_data_request.other;
      other_waits_left <= ahb_random[9:8] % 2'd3;
    end else begin
      ahb_data_waits++;
      if (ahb_data_waits == AHB_WAIT_LIMIT) begin
        report_failure($sformatf("AHB-Lite transfer to 0x%03h has not ended after %0d cycles", ahb_data_request.address, AHB_WAIT_LIMIT));
      end
      if (other_data_phase && other_waits_left != 2'd0) other_waits_left <= other_waits_left - 2'd1;
    end

    // Start the next address phase, also in the cycle in which reset ends
    if (!ahb_address_busy && !fab_reset_request && ahb_queue.size() != 0) begin
      ahb_address_request = ahb_queue.pop_front();
      ahb_address_id = ahb_started;
      ahb_started++;
      ahb_address_busy = 1'b1;
    end

    // Present the address phase, or an idle bus with random address lines
    ahb_random = shuffle(ahb_random);
    if (ahb_address_busy) begin
      ahb_hsel <= ahb_address_request.select;
      ahb_htrans <= ahb_address_request.kind;
      ahb_haddr <= ahb_address_request.address;
      ahb_hwrite <= ahb_address_request.write;
      ahb_hsize <= ahb_address_request.size;
    end else begin
      ahb_hsel <= ahb_random[0];
      ahb_htrans <= TRANSFER_IDLE;
      ahb_haddr <= ahb_random[15:4];
      ahb_hwrite <= ahb_random[3];
      ahb_hsize <= ahb_random[18:16];
    end

    // Present write data in the data phase
    if (ahb_data_busy && ahb_data_request.write) ahb_hwdata <= ahb_data_request.data;
    else ahb_hwdata <= shuffle(ahb_random);
  end

  // Protocol checks
  // HREADYOUT must be high with OKAY whenever the engine has no data phase of its
  // own, which covers reset, IDLE transfers and other slaves' transfers.
  logic ahb_reset_seen = 1'b0;
  logic ahb_engine_data_phase = 1'b0;
  logic ahb_error_second_due = 1'b0;

  always @(posedge fab_clk) begin
    if (ahb_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        report_failure("HREADYOUT or HRESP is unknown");
      end else begin
        if (!ahb_engine_data_phase && !(ahb_hreadyout && !ahb_hresp)) begin
          report_failure($sformatf("HREADYOUT %b HRESP %b outside a data phase of the engine", ahb_hreadyout, ahb_hresp));
        end
        if (ahb_error_second_due && !(ahb_hresp && ahb_hreadyout)) begin
          report_failure("ERROR response without its second cycle");
        end
        if (!ahb_error_second_due && ahb_hresp && ahb_hreadyout) begin
          report_failure("ERROR response without its first cycle");
        end
      end
    end
    ahb_error_second_due <= fab_rst_n && (ahb_hresp === 1'b1) && (ahb_hreadyout === 1'b0);
    if (!fab_rst_n) begin
      ahb_reset_seen <= 1'b1;
      ahb_engine_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      ahb_engine_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

