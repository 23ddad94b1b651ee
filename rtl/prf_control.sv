// -----------------------------------------------------------------------------
// prf_control.sv: control registers, event counters and clock crossings
// -----------------------------------------------------------------------------

module prf_control (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        pred_enable,
  output logic        clear_predictor,

  input  logic [2:0]  event_issued,
  input  logic [2:0]  event_delivered,
  input  logic [2:0]  event_denied,
  input  logic [2:0]  event_bypass_miss,
  input  logic [2:0]  event_not_ready,
  input  logic [3:0]  event_operand_bypass,
  input  logic [3:0]  event_operand_file,
  input  logic [3:0]  event_grants,
  input  logic [3:0]  event_protocol,
  input  logic [5:0]  event_lane_error
);

  // Fabric domain
  logic        core_reset_released;
  logic        core_in_reset;
  logic [5:0]  lane_error_fabric;
  logic        fabric_pred_enable;
  logic        fabric_count_enable;
  logic        count_enable;
  logic        command_request;
  logic [1:0]  command;
  logic        command_acknowledge_fabric;
  logic        snapshot_request;
  logic [3:0]  snapshot_select;
  logic        snapshot_acknowledge_fabric;

  // Core domain
  logic        command_start;
  logic        command_acknowledge;
  logic        snapshot_start;
  logic        snapshot_acknowledge;
  logic        clear_counters;
  logic [5:0]  lane_error;
  logic [31:0] snapshot;

  // -----------------------------------------------------------------------------
  // Crossings into the fabric domain
  // -----------------------------------------------------------------------------

  // The fabric samples the core reset pin itself, so that it sees a core in
  // reset even while core_clk is stopped.
  prf_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clock    (fab_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_released)
  );

  assign core_in_reset = ~core_reset_released;

  prf_sync #(
    .WIDTH (6)
  ) u_lane_error_sync (
    .clock    (fab_clk),
    .data_in  (lane_error),
    .data_out (lane_error_fabric)
  );

  prf_sync #(
    .WIDTH (1)
  ) u_command_acknowledge_sync (
    .clock    (fab_clk),
    .data_in  (command_acknowledge),
    .data_out (command_acknowledge_fabric)
  );

  prf_sync #(
    .WIDTH (1)
  ) u_snapshot_acknowledge_sync (
    .clock    (fab_clk),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_fabric)
  );

  // -----------------------------------------------------------------------------
  // AHB-Lite slave
  // -----------------------------------------------------------------------------

  prf_ahb_slave u_ahb_slave (
    .clock                (fab_clk),
    .reset_n              (fab_rst_n),
    .test_enable          (test_enable),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .pred_enable          (fabric_pred_enable),
    .count_enable         (fabric_count_enable),
    .core_in_reset        (core_in_reset),
    .lane_error           (lane_error_fabric),
    .command_request      (command_request),
    .command              (command),
    .command_acknowledge  (command_acknowledge_fabric),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge_fabric),
    .snapshot_data        (snapshot)
  );

  // -----------------------------------------------------------------------------
  // Crossings into the core domain
  // -----------------------------------------------------------------------------

  // Mode bits are not cleared by the core reset, so the core keeps the
  // fabric's CTRL through it.
  prf_sync #(
    .WIDTH (2)
  ) u_mode_sync (
    .clock    (core_clk),
    .data_in  ({fabric_count_enable, fabric_pred_enable}),
    .data_out ({count_enable, pred_enable})
  );

  // The commands act through the registered pulses below, so the command
  // acknowledge rises at the edge at which they act
  prf_handshake #(
    .REGISTERED_ACTION (1'b1)
  ) u_command_handshake (
    .clock       (core_clk),
    .reset       (core_reset),
    .request     (command_request),
    .start       (command_start),
    .acknowledge (command_acknowledge)
  );

  prf_handshake u_snapshot_handshake (
    .clock       (core_clk),
    .reset       (core_reset),
    .request     (snapshot_request),
    .start       (snapshot_start),
    .acknowledge (snapshot_acknowledge)
  );

  // -----------------------------------------------------------------------------
  // Command pulses
  // -----------------------------------------------------------------------------

  // Each pulse acts at the edge that raises the command acknowledge
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_predictor <= 1'b0;
      clear_counters  <= 1'b0;
    end
    else begin
      clear_predictor <= command_start & command[0];
      clear_counters  <= command_start & command[1];
    end
  end

  // -----------------------------------------------------------------------------
  // Event counters
  // -----------------------------------------------------------------------------

  prf_event_counters u_event_counters (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_enable          (test_enable),
    .count_enable         (count_enable),
    .clear                (clear_counters),
    .event_issued         (event_issued),
    .event_delivered      (event_delivered),
    .event_denied         (event_denied),
    .event_bypass_miss    (event_bypass_miss),
    .event_not_ready      (event_not_ready),
    .event_operand_bypass (event_operand_bypass),
    .event_operand_file   (event_operand_file),
    .event_grants         (event_grants),
    .event_protocol       (event_protocol),
    .event_lane_error     (event_lane_error),
    .lane_error           (lane_error),
    .snapshot_load        (snapshot_start),
    .snapshot_select      (snapshot_select),
    .snapshot             (snapshot)
  );

endmodule
