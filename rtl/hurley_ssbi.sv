// hurley-ssbi engine

module hurley_ssbi (
  // clocks and resets
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        core_rst_n,
  input  logic        fab_rst_n,

  // samples
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [31:0] sample_data,
  input  logic        sample_start,

  // decisions
  output logic        decision_valid,
  input  logic        decision_ready,
  output logic [23:0] decision_data,
  output logic        decision_start,

  // AHB-Lite slave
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

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Every pass type writes its results back this many edges after the read
  localparam int LOOP_LATENCY = 10;

  // Resets
  logic        core_rst;
  logic        core_rst_n_sync;
  logic        core_in_reset_fab;
  logic        port_rst_n;

  // Register interface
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
  logic [1:0]  slot_busy;
  logic [1:0]  slot_copy;
  logic [1:0]  incoming_valid;
  logic [1:0]  incoming_copy;
  logic        symbol_accepted;
  logic        input_error;
  logic        symbol_sent;
  logic        table_request;
  logic        table_write;
  logic        table_channel;
  logic [5:0]  table_address;
  logic [27:0] table_write_data;
  logic        table_cancel;
  logic        table_done;
  logic [27:0] table_read_data;

  // Ingress
  logic        ingress_ready;
  logic        ingress_busy;
  logic        start_valid;
  logic        start_restart;
  logic        start_slot;
  logic [1:0]  start_iterations;
  logic        start_copy;
  logic [1:0]  start_allowed;
  logic        load_valid;
  logic        load_slot;
  logic [4:0]  load_beat;
  logic        load_last;
  logic [31:0] load_data;
  logic        load_grant;
  logic [1:0]  load_allowed;
  logic [1:0]  load_region;

  // Pass issue
  logic        pass_valid;
  logic        pass_slot;
  logic [1:0]  pass_type;
  logic [1:0]  pass_stage;
  logic [5:0]  pass_index;
  logic        pass_region;
  logic        pass_zero;
  logic        pass_first;
  logic        pass_final;
  logic        pass_copy;
  logic        final_issue;
  logic        egress_room;

  // Working memory controls
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;
  logic [3:0][1:0]  lane_bank;
  logic [3:0]       lane_slot;
  logic [3:0]       lane_zero;
  logic [3:0][31:0] lane_sample;
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][1:0]  write_lane;
  logic [3:0][1:0]  write_source;
  logic [3:0]       write_slot;
  logic             write_from_pass;
  logic             write_port_free;

  // Compute units
  logic             transform_valid;
  logic [3:0][1:0]  transform_stage;
  logic [3:1][4:0]  transform_position;
  logic             transform_out_valid;
  logic [3:0][31:0] transform_sample;
  logic             squarer_valid;
  logic             squarer_out_valid;
  logic [3:0][31:0] squarer_sample;
  logic             issue_valid;
  logic [5:0]       issue_bin;
  logic             issue_slot;
  logic             issue_first;
  logic             issue_final;
  logic             issue_copy;
  logic             canceller_out_valid;
  logic [5:0]       canceller_out_bin;
  logic             canceller_out_slot;
  logic             canceller_out_write;
  logic [31:0]      canceller_sample;
  logic             label_valid;
  logic [5:0]       label;

  // Decisions
  logic             egress_valid;

  // Clock gates
  logic             transform_active;
  logic             squarer_active;
  logic             canceller_active;
  logic             canceller_enable;
  logic             egress_enable;
  logic             transform_clk;
  logic             squarer_clk;
  logic             canceller_clk;
  logic             ingress_clk;
  logic             egress_clk;

  // Reset distribution
  reset_control u_reset_control (
    .core_clk         (core_clk),
    .fab_clk          (fab_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .core_rst         (core_rst),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_in_reset_fab(core_in_reset_fab)
  );

  // Release the core reset a second time beside the south ports
  // The streaming ports must fall as soon as core_rst_n falls, and a synchronizer of their own
  // keeps that path off the length of the strip, within the ports' output budget.
  reset_sync u_port_reset_sync (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (port_rst_n)
  );

  // AHB-Lite front end on fab_clk
  ahb_slave u_ahb_slave (
    .clk                  (fab_clk),
    .rst_n                (fab_rst_n),
    .core_in_reset        (core_in_reset_fab),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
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

  // Core half of the handshake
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

  // Control and status registers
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

  // Unit clock gates
  clock_gate u_ingress_gate (
    .clk         (core_clk),
    .enable      (sample_valid | ingress_busy),
    .reset_active(core_rst),
    .test_mode   (test_mode),
    .gated_clk   (ingress_clk)
  );

  clock_gate u_transform_gate (
    .clk         (core_clk),
    .enable      (transform_active),
    .reset_active(core_rst),
    .test_mode   (test_mode),
    .gated_clk   (transform_clk)
  );

  clock_gate u_squarer_gate (
    .clk         (core_clk),
    .enable      (squarer_active),
    .reset_active(core_rst),
    .test_mode   (test_mode),
    .gated_clk   (squarer_clk)
  );

  // Hold the canceller clock after a table request falls, so that its table port rearms
  activity_hold #(
    .HOLD(3)
  ) u_canceller_hold (
    .clk     (core_clk),
    .rst     (core_rst),
    .activity(canceller_active | table_request),
    .enable  (canceller_enable)
  );

  clock_gate u_canceller_gate (
    .clk         (core_clk),
    .enable      (canceller_enable),
    .reset_active(core_rst),
    .test_mode   (test_mode),
    .gated_clk   (canceller_clk)
  );

  // Hold the egress clock while labels move from its input register into the FIFO
  activity_hold #(
    .HOLD(3)
  ) u_egress_hold (
    .clk     (core_clk),
    .rst     (core_rst),
    .activity(final_issue | label_valid | egress_valid | symbol_sent),
    .enable  (egress_enable)
  );

  clock_gate u_egress_gate (
    .clk         (core_clk),
    .enable      (egress_enable),
    .reset_active(core_rst),
    .test_mode   (test_mode),
    .gated_clk   (egress_clk)
  );

  // Sample ingress
  sample_ingress u_sample_ingress (
    .clk                (ingress_clk),
    .rst                (core_rst),
    .sample_valid       (sample_valid),
    .sample_ready       (ingress_ready),
    .sample_data        (sample_data),
    .sample_start       (sample_start),
    .control_iterations (control_iterations),
    .control_copy_select(control_copy_select),
    .symbol_accepted    (symbol_accepted),
    .input_error        (input_error),
    .busy               (ingress_busy),
    .start_valid        (start_valid),
    .start_restart      (start_restart),
    .start_slot         (start_slot),
    .start_iterations   (start_iterations),
    .start_copy         (start_copy),
    .start_allowed      (start_allowed),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_beat          (load_beat),
    .load_last          (load_last),
    .load_data          (load_data),
    .load_allowed       (load_allowed),
    .write_port_free    (write_port_free)
  );

  // Take no beat while the core is in reset, from the first cycle of core_rst_n on
  assign sample_ready = ingress_ready & port_rst_n;

  // Pass scheduler
  pass_scheduler #(
    .LOOP_LATENCY(LOOP_LATENCY)
  ) u_pass_scheduler (
    .clk             (core_clk),
    .rst             (core_rst),
    .start_valid     (start_valid),
    .start_restart   (start_restart),
    .start_slot      (start_slot),
    .start_iterations(start_iterations),
    .start_copy      (start_copy),
    .start_allowed   (start_allowed),
    .load_allowed    (load_allowed),
    .load_region     (load_region),
    .load_grant      (load_grant),
    .load_slot       (load_slot),
    .load_last       (load_last),
    .egress_room     (egress_room),
    .final_issue     (final_issue),
    .slot_busy       (slot_busy),
    .slot_copy       (slot_copy),
    .incoming_valid  (incoming_valid),
    .incoming_copy   (incoming_copy),
    .pass_valid      (pass_valid),
    .pass_slot       (pass_slot),
    .pass_type       (pass_type),
    .pass_stage      (pass_stage),
    .pass_index      (pass_index),
    .pass_region     (pass_region),
    .pass_zero       (pass_zero),
    .pass_first      (pass_first),
    .pass_final      (pass_final),
    .pass_copy       (pass_copy)
  );

  // Bank addressing
  bank_addressing #(
    .LOOP_LATENCY(LOOP_LATENCY)
  ) u_bank_addressing (
    .clk               (core_clk),
    .rst               (core_rst),
    .pass_valid        (pass_valid),
    .pass_slot         (pass_slot),
    .pass_type         (pass_type),
    .pass_stage        (pass_stage),
    .pass_index        (pass_index),
    .pass_region       (pass_region),
    .pass_zero         (pass_zero),
    .pass_first        (pass_first),
    .pass_final        (pass_final),
    .pass_copy         (pass_copy),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .issue_valid       (issue_valid),
    .issue_bin         (issue_bin),
    .issue_slot        (issue_slot),
    .issue_first       (issue_first),
    .issue_final       (issue_final),
    .issue_copy        (issue_copy),
    .lane_bank         (lane_bank),
    .lane_slot         (lane_slot),
    .lane_zero         (lane_zero),
    .transform_valid   (transform_valid),
    .transform_stage   (transform_stage),
    .transform_position(transform_position),
    .squarer_valid     (squarer_valid),
    .transform_active  (transform_active),
    .squarer_active    (squarer_active),
    .canceller_active  (canceller_active),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_beat         (load_beat),
    .load_allowed      (load_allowed),
    .load_region       (load_region),
    .load_grant        (load_grant),
    .write_port_free   (write_port_free),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_lane        (write_lane),
    .write_source      (write_source),
    .write_slot        (write_slot),
    .write_from_pass   (write_from_pass)
  );

  // Banks and crossbars
  working_memory u_working_memory (
    .clk             (core_clk),
    .rst             (core_rst),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .lane_bank       (lane_bank),
    .lane_slot       (lane_slot),
    .lane_zero       (lane_zero),
    .lane_sample     (lane_sample),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_lane      (write_lane),
    .write_source    (write_source),
    .write_slot      (write_slot),
    .transform_sample(transform_sample),
    .squarer_sample  (squarer_sample),
    .canceller_sample(canceller_sample),
    .load_data       (load_data)
  );

  // Transform datapath
  transform_datapath u_transform_datapath (
    .clk        (transform_clk),
    .rst        (core_rst),
    .in_valid   (transform_valid),
    .in_stage   (transform_stage),
    .in_position(transform_position),
    .in_sample  (lane_sample),
    .out_valid  (transform_out_valid),
    .out_sample (transform_sample)
  );

  // Squarer
  squarer u_squarer (
    .clk       (squarer_clk),
    .rst       (core_rst),
    .in_valid  (squarer_valid),
    .in_sample (lane_sample),
    .out_valid (squarer_out_valid),
    .out_sample(squarer_sample)
  );

  // Canceller and slicer
  canceller u_canceller (
    .clk             (canceller_clk),
    .rst             (core_rst),
    .issue_valid     (issue_valid),
    .issue_bin       (issue_bin),
    .issue_slot      (issue_slot),
    .issue_first     (issue_first),
    .issue_final     (issue_final),
    .issue_copy      (issue_copy),
    .in_sample       (lane_sample[0]),
    .out_valid       (canceller_out_valid),
    .out_bin         (canceller_out_bin),
    .out_slot        (canceller_out_slot),
    .out_write       (canceller_out_write),
    .out_sample      (canceller_sample),
    .out_label_valid (label_valid),
    .out_label       (label),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_channel   (table_channel),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_cancel    (table_cancel),
    .table_done      (table_done),
    .table_read_data (table_read_data)
  );

  // Decision egress
  decision_egress u_decision_egress (
    .clk           (egress_clk),
    .rst           (core_rst),
    .final_issue   (final_issue),
    .egress_room   (egress_room),
    .label_valid   (label_valid),
    .label_bin     (canceller_out_bin),
    .label         (label),
    .decision_valid(egress_valid),
    .decision_ready(decision_ready),
    .decision_data (decision_data),
    .decision_start(decision_start),
    .symbol_sent   (symbol_sent)
  );

  // Offer no decision while the core is in reset, from the first cycle of core_rst_n on
  assign decision_valid = egress_valid & port_rst_n;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Check the loop latency and the compute units against the write controls
  // The write controls hold a pass result LOOP_LATENCY - 1 cycles after its read address, so the
  // banks take the write LOOP_LATENCY edges after the read. The checks rest until no reset has
  // been seen for that long, because a reset empties the pipelines that they look back into.
  logic [LOOP_LATENCY-1:0] reset_history;
  logic read_with_write_back;
  logic transform_write;
  logic squarer_write;
  logic canceller_write;
  assign read_with_write_back = (|read_enable) & !(issue_valid & issue_final);
  assign transform_write = write_from_pass & (write_source[0] == 2'd0);
  assign squarer_write = write_from_pass & (write_source[0] == 2'd1);
  assign canceller_write = write_from_pass & (write_source[0] != 2'd0) & (write_source[0] != 2'd1);

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[LOOP_LATENCY-2:0], core_rst | !core_rst_n_sync};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && core_rst_n_sync && (reset_history == '0)) begin
      assert ($past(read_with_write_back, LOOP_LATENCY - 1) == write_from_pass)
        else $error("a pass write is not %0d edges after its read", LOOP_LATENCY);
      assert (transform_out_valid == transform_write)
        else $error("transform result out of step with the write controls");
      assert (squarer_out_valid == squarer_write)
        else $error("squarer result out of step with the write controls");
      assert (canceller_out_write == canceller_write)
        else $error("canceller result out of step with the write controls");
      assert (canceller_out_valid == $past(issue_valid, LOOP_LATENCY - 1))
        else $error("canceller result not %0d cycles after its issue", LOOP_LATENCY - 1);
      assert (!canceller_out_write || (canceller_out_slot == write_slot[0]))
        else $error("canceller result for the other slot");
    end
  end

  // Check every unit clock against its rule
  // The rules are rebuilt from the pass in issue, the units' valid bits and the table request,
  // never from the enables that drive the gates. A gated edge shows one edge later, as the change
  // of a register that toggles on it and that a reset holds high. test_mode can change at a
  // core_clk edge, so a cycle on either side of the change may run or stop.
  logic [LOOP_LATENCY-1:0] transform_in_loop;
  logic [LOOP_LATENCY-1:0] squarer_in_loop;
  logic [LOOP_LATENCY-1:0] slice_in_loop;
  logic       canceller_work;
  logic       egress_work;
  logic [2:0] canceller_work_history;
  logic [2:0] egress_work_history;
  logic       test_mode_before;
  logic [4:0] clock_rule;
  logic [4:0] clock_required;
  logic [4:0] clock_allowed;
  logic [4:0] clock_required_seen;
  logic [4:0] clock_allowed_seen;
  logic       ingress_toggle;
  logic       transform_toggle;
  logic       squarer_toggle;
  logic       canceller_toggle;
  logic       egress_toggle;
  logic [4:0] clock_toggle;
  logic [4:0] clock_toggle_seen;
  logic [4:0] clock_edge;
  logic [1:0] clock_check_armed;

  // Follow each group and bin from issue to write-back
  always_ff @(posedge core_clk) begin
    transform_in_loop <= {transform_in_loop[LOOP_LATENCY-2:0], pass_valid & (pass_type == 2'd0)} & {LOOP_LATENCY{!core_rst}};
    squarer_in_loop <= {squarer_in_loop[LOOP_LATENCY-2:0], pass_valid & (pass_type == 2'd1)} & {LOOP_LATENCY{!core_rst}};
    slice_in_loop <= {slice_in_loop[LOOP_LATENCY-2:0], pass_valid & (pass_type == 2'd2)} & {LOOP_LATENCY{!core_rst}};
  end

  // Keep three cycles of canceller and egress work, a reset counting as work
  assign canceller_work = (|slice_in_loop) | table_request | core_rst;
  assign egress_work = final_issue | label_valid | egress_valid | symbol_sent | core_rst;

  always_ff @(posedge core_clk) begin
    canceller_work_history <= {canceller_work_history[1:0], canceller_work};
    egress_work_history <= {egress_work_history[1:0], egress_work};
    test_mode_before <= test_mode;
  end

  // Form the rule of each clock, from bit 0 for the ingress to bit 4 for the egress
  assign clock_rule[0] = sample_valid | ingress_busy | core_rst;
  assign clock_rule[1] = (|transform_in_loop) | core_rst;
  assign clock_rule[2] = (|squarer_in_loop) | core_rst;
  assign clock_rule[3] = canceller_work | (|canceller_work_history);
  assign clock_rule[4] = egress_work | (|egress_work_history);
  assign clock_required = clock_rule | {5{test_mode & test_mode_before}};
  assign clock_allowed = clock_rule | {5{test_mode | test_mode_before}};

  // Toggle on every gated edge
  always_ff @(posedge ingress_clk) begin
    ingress_toggle <= !ingress_toggle | core_rst;
  end

  always_ff @(posedge transform_clk) begin
    transform_toggle <= !transform_toggle | core_rst;
  end

  always_ff @(posedge squarer_clk) begin
    squarer_toggle <= !squarer_toggle | core_rst;
  end

  always_ff @(posedge canceller_clk) begin
    canceller_toggle <= !canceller_toggle | core_rst;
  end

  always_ff @(posedge egress_clk) begin
    egress_toggle <= !egress_toggle | core_rst;
  end

  assign clock_toggle = {egress_toggle, canceller_toggle, squarer_toggle, transform_toggle, ingress_toggle};
  assign clock_edge = clock_toggle ^ clock_toggle_seen;

  // Arm the checks two edges after a reset ends, once the toggles count again
  always_ff @(posedge core_clk) begin
    clock_toggle_seen <= clock_toggle;
    clock_required_seen <= clock_required;
    clock_allowed_seen <= clock_allowed;
    clock_check_armed <= {clock_check_armed[0], clock_check_armed[0] | core_rst} & {2{core_rst_n_sync}};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_rst_n_sync && clock_check_armed[1]) begin
      assert (clock_edge[0] || !clock_required_seen[0])
        else $error("ingress clock stopped with a beat offered or held or a counter pulse");
      assert (!clock_edge[0] || clock_allowed_seen[0])
        else $error("ingress clock ran with no beat offered or held and no counter pulse");
      assert (clock_edge[1] || !clock_required_seen[1])
        else $error("transform clock stopped with a group between issue and write-back");
      assert (!clock_edge[1] || clock_allowed_seen[1])
        else $error("transform clock ran with no group between issue and write-back");
      assert (clock_edge[2] || !clock_required_seen[2])
        else $error("squarer clock stopped with a group between issue and write-back");
      assert (!clock_edge[2] || clock_allowed_seen[2])
        else $error("squarer clock ran with no group between issue and write-back");
      assert (clock_edge[3] || !clock_required_seen[3])
        else $error("canceller clock stopped within three cycles of a bin, a table request or a reset");
      assert (!clock_edge[3] || clock_allowed_seen[3])
        else $error("canceller clock ran three cycles after its last bin, table request and reset");
      assert (clock_edge[4] || !clock_required_seen[4])
        else $error("egress clock stopped within three cycles of a label, final slice, decision beat, sent pulse or reset");
      assert (!clock_edge[4] || clock_allowed_seen[4])
        else $error("egress clock ran three cycles after its last label, final slice, decision beat, sent pulse and reset");
    end
  end

endmodule
