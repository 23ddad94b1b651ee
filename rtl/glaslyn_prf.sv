// -----------------------------------------------------------------------------
// glaslyn_prf.sv: physical register file and operand delivery
// -----------------------------------------------------------------------------

module glaslyn_prf
  import prf_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out,

  input  logic [5:0]    iss_valid,
  input  logic [47:0]   iss_id,
  input  logic [5:0]    iss_reissue,
  input  logic [11:0]   iss_src_valid,
  input  logic [107:0]  iss_src_tag,
  input  logic [11:0]   iss_src_bypass,
  input  logic [5:0]    iss_dst_valid,
  input  logic [53:0]   iss_dst_tag,
  input  logic [35:0]   iss_pidx,

  input  logic [5:0]    res_tag_valid,
  input  logic [53:0]   res_tag,
  input  logic [383:0]  res_data,

  output logic [5:0]    opd_valid,
  output logic [767:0]  opd_data,

  output logic [5:0]    rpl_valid,
  output logic [47:0]   rpl_id,
  output logic [11:0]   rpl_cause,

  input  logic [5:0]    ren_valid,
  input  logic [35:0]   ren_pidx,
  output logic [5:0]    prd_valid,
  output logic [11:0]   prd_bypass,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // -----------------------------------------------------------------------------
  // Core reset register
  // -----------------------------------------------------------------------------

  logic core_reset;

  always_ff @(posedge core_clk)
    core_reset <= ~core_rst_n;

  // -----------------------------------------------------------------------------
  // Interconnect
  // -----------------------------------------------------------------------------

  logic [SLOTS-1:0]                 request_valid;
  logic                             request_any;
  logic [SLOTS*ID_WIDTH-1:0]        request_id;
  logic [SLOTS-1:0]                 request_reissue;
  logic [SOURCES-1:0]               request_source_valid;
  logic [SOURCES-1:0]               request_bypass;
  logic [SOURCES*TAG_WIDTH-1:0]     request_tag;
  logic [SLOTS*PIDX_WIDTH-1:0]      request_pidx;
  logic [SLOTS-1:0]                 destination_wrong;
  logic [SLOTS-1:0]                 granted;
  logic [SOURCES*2-1:0]             port_select;
  logic [PORTS-1:0]                 read_enable;
  logic [PORTS*ENTRY_WIDTH-1:0]     read_address;
  logic [PORTS*DATA_WIDTH-1:0]      read_data;

  logic [SLOTS-1:0]                 read_valid;
  logic [PORTS-1:0]                 port_enable;
  logic [SOURCES-1:0]               source_port;
  logic [SOURCES-1:0]               write_through;
  logic [SOURCES*DATA_WIDTH-1:0]    slot_read_data;

  logic [LANES-1:0]                 write_enable;
  logic [LANES*ENTRY_WIDTH-1:0]     write_address;
  logic [LANES-1:0]                 held_valid;
  logic [LANES*ENTRY_WIDTH-1:0]     held_entry;
  logic [LANES*DATA_WIDTH-1:0]      held_data;
  logic [LANES-1:0]                 result_wrong;
  logic [SLOTS-1:0]                 replayed_valid;
  logic [SLOTS*ENTRY_WIDTH-1:0]     replayed_entry;
  logic [SOURCES-1:0]               bypass_hit;
  logic [SOURCES-1:0]               operand_load;

  logic [SLOTS-1:0]                 train_valid;
  logic [SLOTS*PIDX_WIDTH-1:0]      train_index;
  logic [SOURCES-1:0]               train_source_valid;
  logic [SOURCES-1:0]               train_hit;

  logic                             pred_enable;
  logic                             clear_predictor;
  logic [2:0]                       event_issued;
  logic [2:0]                       event_delivered;
  logic [2:0]                       event_denied;
  logic [2:0]                       event_bypass_miss;
  logic [2:0]                       event_not_ready;
  logic [3:0]                       event_operand_bypass;
  logic [3:0]                       event_operand_file;
  logic [3:0]                       event_grants;
  logic [3:0]                       event_protocol;

  // -----------------------------------------------------------------------------
  // Port arbiter
  // -----------------------------------------------------------------------------

  prf_arbiter u_arbiter (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .iss_valid            (iss_valid),
    .iss_id               (iss_id),
    .iss_reissue          (iss_reissue),
    .iss_src_valid        (iss_src_valid),
    .iss_src_tag          (iss_src_tag),
    .iss_src_bypass       (iss_src_bypass),
    .iss_dst_valid        (iss_dst_valid),
    .iss_dst_tag          (iss_dst_tag),
    .iss_pidx             (iss_pidx),
    .request_valid        (request_valid),
    .request_any          (request_any),
    .request_id           (request_id),
    .request_reissue      (request_reissue),
    .request_source_valid (request_source_valid),
    .request_bypass       (request_bypass),
    .request_tag          (request_tag),
    .request_pidx         (request_pidx),
    .destination_wrong    (destination_wrong),
    .granted              (granted),
    .port_select          (port_select),
    .read_enable          (read_enable),
    .read_address         (read_address)
  );

  // -----------------------------------------------------------------------------
  // Register banks
  // -----------------------------------------------------------------------------

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    prf_bank u_bank (
      .clock         (core_clk),
      .read_enable   (read_enable[2*k +: 2]),
      .read_address  (read_address[2*k*ENTRY_WIDTH +: 2*ENTRY_WIDTH]),
      .read_data     (read_data[2*k*DATA_WIDTH +: 2*DATA_WIDTH]),
      .write_enable  (write_enable[k]),
      .write_address (write_address[k*ENTRY_WIDTH +: ENTRY_WIDTH]),
      .write_data    (res_data[k*DATA_WIDTH +: DATA_WIDTH])
    );
  end

  // -----------------------------------------------------------------------------
  // Read crossbar
  // -----------------------------------------------------------------------------

  prf_read_xbar u_read_xbar (
    .clock          (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .request_valid  (request_valid),
    .request_any    (request_any),
    .request_tag    (request_tag),
    .port_select    (port_select),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .held_valid     (held_valid),
    .held_entry     (held_entry),
    .held_data      (held_data),
    .port_enable    (port_enable),
    .source_port    (source_port),
    .write_through  (write_through),
    .slot_read_data (slot_read_data)
  );

  // -----------------------------------------------------------------------------
  // Bypass network
  // -----------------------------------------------------------------------------

  prf_bypass u_bypass (
    .clock          (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .res_tag_valid  (res_tag_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .replayed_valid (replayed_valid),
    .replayed_entry (replayed_entry),
    .request_valid  (request_valid),
    .request_tag    (request_tag),
    .read_valid     (read_valid),
    .slot_read_data (slot_read_data),
    .operand_load   (operand_load),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .held_valid     (held_valid),
    .held_entry     (held_entry),
    .held_data      (held_data),
    .result_wrong   (result_wrong),
    .bypass_hit     (bypass_hit),
    .opd_data       (opd_data)
  );

  // -----------------------------------------------------------------------------
  // Replay
  // -----------------------------------------------------------------------------

  prf_replay u_replay (
    .clock                (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .iss_valid            (iss_valid),
    .iss_dst_valid        (iss_dst_valid),
    .iss_dst_tag          (iss_dst_tag),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .request_valid        (request_valid),
    .request_id           (request_id),
    .request_reissue      (request_reissue),
    .request_source_valid (request_source_valid),
    .request_bypass       (request_bypass),
    .request_tag          (request_tag),
    .request_pidx         (request_pidx),
    .destination_wrong    (destination_wrong),
    .granted              (granted),
    .port_enable          (port_enable),
    .source_port          (source_port),
    .write_through        (write_through),
    .bypass_hit           (bypass_hit),
    .result_wrong         (result_wrong),
    .replayed_valid       (replayed_valid),
    .replayed_entry       (replayed_entry),
    .read_valid           (read_valid),
    .operand_load         (operand_load),
    .opd_valid            (opd_valid),
    .rpl_valid            (rpl_valid),
    .rpl_id               (rpl_id),
    .rpl_cause            (rpl_cause),
    .train_valid          (train_valid),
    .train_index          (train_index),
    .train_source_valid   (train_source_valid),
    .train_hit            (train_hit),
    .event_issued         (event_issued),
    .event_delivered      (event_delivered),
    .event_denied         (event_denied),
    .event_bypass_miss    (event_bypass_miss),
    .event_not_ready      (event_not_ready),
    .event_operand_bypass (event_operand_bypass),
    .event_operand_file   (event_operand_file),
    .event_grants         (event_grants),
    .event_protocol       (event_protocol)
  );

  // -----------------------------------------------------------------------------
  // Operand predictor
  // -----------------------------------------------------------------------------

  prf_predictor u_predictor (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .pred_enable        (pred_enable),
    .clear              (clear_predictor),
    .lookup_valid       (ren_valid),
    .lookup_index       (ren_pidx),
    .predict_valid      (prd_valid),
    .predict_bypass     (prd_bypass),
    .train_valid        (train_valid),
    .train_index        (train_index),
    .train_source_valid (train_source_valid),
    .train_hit          (train_hit)
  );

  // -----------------------------------------------------------------------------
  // Control
  // -----------------------------------------------------------------------------

  prf_control u_control (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fab_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .core_reset           (core_reset),
    .test_enable          (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hmastlock        (ahb_hmastlock),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .pred_enable          (pred_enable),
    .clear_predictor      (clear_predictor),
    .event_issued         (event_issued),
    .event_delivered      (event_delivered),
    .event_denied         (event_denied),
    .event_bypass_miss    (event_bypass_miss),
    .event_not_ready      (event_not_ready),
    .event_operand_bypass (event_operand_bypass),
    .event_operand_file   (event_operand_file),
    .event_grants         (event_grants),
    .event_protocol       (event_protocol),
    .event_lane_error     (result_wrong)
  );

endmodule
