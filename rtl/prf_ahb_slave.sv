// -----------------------------------------------------------------------------
// prf_ahb_slave.sv: AHB-Lite register slave on the fabric clock
// -----------------------------------------------------------------------------

module prf_ahb_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        pred_enable,
  output logic        count_enable,

  input  logic        core_in_reset,
  input  logic [5:0]  lane_error,

  output logic        command_request,
  output logic [1:0]  command,
  input  logic        command_acknowledge,

  output logic        snapshot_request,
  output logic [3:0]  snapshot_select,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_data
);

  localparam logic [31:0] ID_VALUE      = 32'h4750_0100 + 32'(prf_pkg::HELD_STAGES);
  localparam logic [9:0]  WORD_ID       = 10'd0;
  localparam logic [9:0]  WORD_CTRL     = 10'd1;
  localparam logic [9:0]  WORD_CMD      = 10'd2;
  localparam logic [9:0]  WORD_STATUS   = 10'd3;
  localparam logic [9:0]  WORD_COUNTER  = 10'd4;
  localparam logic [9:0]  WORD_LAST     = 10'd12;
  localparam logic [3:0]  WAIT_LIMIT    = 4'd15;

  typedef enum logic [1:0] {
    STATE_IDLE          = 2'd0,
    STATE_COMMAND_DATA  = 2'd1,
    STATE_COMMAND_WAIT  = 2'd2,
    STATE_SNAPSHOT_WAIT = 2'd3
  } state_t;

  // -----------------------------------------------------------------------------
  // Fabric reset
  // -----------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clock) begin
    reset <= ~reset_n;
  end

  // -----------------------------------------------------------------------------
  // Address phase decode
  // -----------------------------------------------------------------------------

  logic [9:0] word;
  logic       selected;
  logic       is_id;
  logic       is_ctrl;
  logic       is_cmd;
  logic       is_status;
  logic       is_counter;
  logic       needs_core;
  logic       access_error;

  assign word       = ahb_haddr[11:2];
  assign selected   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign is_id      = (word == WORD_ID);
  assign is_ctrl    = (word == WORD_CTRL);
  assign is_cmd     = (word == WORD_CMD);
  assign is_status  = (word == WORD_STATUS);
  assign is_counter = (word >= WORD_COUNTER) & (word <= WORD_LAST);
  assign needs_core = (is_counter & ~ahb_hwrite) | (is_cmd & ahb_hwrite);

  assign access_error = reset
                      | (ahb_hsize != 3'b010)
                      | (ahb_haddr[1:0] != 2'b00)
                      | (word > WORD_LAST)
                      | (ahb_hwrite & (is_id | is_status | is_counter))
                      | (needs_core & core_in_reset);

  // -----------------------------------------------------------------------------
  // Transfer state
  // -----------------------------------------------------------------------------

  state_t     state;
  state_t     state_next;
  logic [3:0] wait_count;
  logic       wait_expired;
  logic       command_raised;
  logic       snapshot_raised;
  logic       command_done;
  logic       snapshot_done;
  logic       finish_error;

  assign wait_expired  = (wait_count == WAIT_LIMIT);
  assign command_done  = command_raised & command_request & command_acknowledge;
  assign snapshot_done = snapshot_raised & snapshot_request & snapshot_acknowledge;

  always_comb begin
    state_next   = state;
    finish_error = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (selected & access_error) begin
          finish_error = 1'b1;
        end
        else if (selected & is_counter) begin
          state_next = STATE_SNAPSHOT_WAIT;
        end
        else if (selected & is_cmd & ahb_hwrite) begin
          state_next = STATE_COMMAND_DATA;
        end
      end
      STATE_COMMAND_DATA: begin
        state_next = STATE_IDLE;
        if (reset | ((ahb_hwdata[1:0] != 2'b00) & core_in_reset)) begin
          finish_error = 1'b1;
        end
        else if (ahb_hwdata[1:0] != 2'b00) begin
          state_next = STATE_COMMAND_WAIT;
        end
      end
      STATE_COMMAND_WAIT: begin
        if (reset | (~command_done & (core_in_reset | wait_expired))) begin
          state_next   = STATE_IDLE;
          finish_error = 1'b1;
        end
        else if (command_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_SNAPSHOT_WAIT: begin
        if (reset | (~snapshot_done & (core_in_reset | wait_expired))) begin
          state_next   = STATE_IDLE;
          finish_error = 1'b1;
        end
        else if (snapshot_done) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_IDLE;
    end
    else begin
      state <= state_next;
    end
  end

  // Wait states of one transfer, from its first data cycle
  always_ff @(posedge clock) begin
    if (reset | (state == STATE_IDLE) | (state_next == STATE_IDLE)) begin
      wait_count <= '0;
    end
    else begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // -----------------------------------------------------------------------------
  // Response
  // -----------------------------------------------------------------------------

  // The response flops have no reset and reload every cycle, so that a
  // transfer during the fabric reset still gets its two-cycle ERROR.
  always_ff @(posedge clock) begin
    ahb_hreadyout <= ~finish_error & (state_next == STATE_IDLE);
    ahb_hresp     <= finish_error | (ahb_hresp & ~ahb_hreadyout);
  end

  // -----------------------------------------------------------------------------
  // Read data
  // -----------------------------------------------------------------------------

  logic        read_now;
  logic        ctrl_write;
  logic        capture;
  logic        read_enable;
  logic        read_clock;
  logic [31:0] register_value;
  logic [31:0] status_value;

  assign read_now = (state == STATE_IDLE) & selected & ~access_error & ~ahb_hwrite & ~is_counter;
  assign capture  = (state == STATE_SNAPSHOT_WAIT) & snapshot_done & ~reset;

  assign status_value = {18'd0, lane_error, 6'd0, command_request | command_acknowledge, core_in_reset};

  always_comb begin
    register_value = '0;
    if (is_id) begin
      register_value = ID_VALUE;
    end
    // A CTRL read right after a CTRL write sees the data of that write, which
    // is in its data phase while the read is in its address phase
    if (is_ctrl & ctrl_write) begin
      register_value = {30'd0, ahb_hwdata[1:0]};
    end
    else if (is_ctrl) begin
      register_value = {30'd0, count_enable, pred_enable};
    end
    if (is_status) begin
      register_value = status_value;
    end
  end

  assign read_enable = reset | read_now | capture;

  prf_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  // The snapshot is taken only after the synchronized acknowledge, while the
  // core holds it still.
  always_ff @(posedge read_clock) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end
    else if (capture) begin
      ahb_hrdata <= snapshot_data;
    end
    else if (read_now) begin
      ahb_hrdata <= register_value;
    end
  end

  // -----------------------------------------------------------------------------
  // CTRL
  // -----------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    ctrl_write <= (state == STATE_IDLE) & selected & ~access_error & ahb_hwrite & is_ctrl;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pred_enable  <= 1'b1;
      count_enable <= 1'b1;
    end
    else if (ctrl_write) begin
      pred_enable  <= ahb_hwdata[0];
      count_enable <= ahb_hwdata[1];
    end
  end

  // -----------------------------------------------------------------------------
  // Handshake requests
  // -----------------------------------------------------------------------------

  logic       command_raise;
  logic       snapshot_raise;
  logic [1:0] command_pending;
  logic [3:0] snapshot_pending;

  // A request rises only with the request low and the acknowledge seen low,
  // so a request left up by an earlier transfer is waited for.
  assign command_raise  = (state_next == STATE_COMMAND_WAIT) & ~command_raised & ~command_request & ~command_acknowledge;
  assign snapshot_raise = (state_next == STATE_SNAPSHOT_WAIT) & ~snapshot_raised & ~snapshot_request & ~snapshot_acknowledge;

  // Request of the transfer in progress
  always_ff @(posedge clock) begin
    if (reset) begin
      command_raised  <= 1'b0;
      snapshot_raised <= 1'b0;
    end
    else begin
      command_raised  <= (state_next == STATE_COMMAND_WAIT) & (command_raised | command_raise);
      snapshot_raised <= (state_next == STATE_SNAPSHOT_WAIT) & (snapshot_raised | snapshot_raise);
    end
  end

  // A request stays up until its acknowledge is seen, even after its transfer
  // ended with ERROR at a fabric reset or the wait limit, because an
  // acknowledge still in flight would otherwise complete the next transfer.
  // It is cleared while the core is seen in reset, since the core then drops
  // its acknowledge.
  always_ff @(posedge clock) begin
    if (core_in_reset) begin
      command_request <= 1'b0;
    end
    else if (command_request & command_acknowledge) begin
      command_request <= 1'b0;
    end
    else if (command_raise) begin
      command_request <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (core_in_reset) begin
      snapshot_request <= 1'b0;
    end
    else if (snapshot_request & snapshot_acknowledge) begin
      snapshot_request <= 1'b0;
    end
    else if (snapshot_raise) begin
      snapshot_request <= 1'b1;
    end
  end

  // Transfer targets, held while the request is up
  always_ff @(posedge clock) begin
    if (state == STATE_COMMAND_DATA) begin
      command_pending <= ahb_hwdata[1:0];
    end
  end

  always_ff @(posedge clock) begin
    if ((state == STATE_IDLE) & selected & is_counter) begin
      snapshot_pending <= ahb_haddr[5:2];
    end
  end

  always_ff @(posedge clock) begin
    if (command_raise & (state == STATE_COMMAND_DATA)) begin
      command <= ahb_hwdata[1:0];
    end
    else if (command_raise) begin
      command <= command_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (snapshot_raise & (state == STATE_IDLE)) begin
      snapshot_select <= ahb_haddr[5:2];
    end
    else if (snapshot_raise) begin
      snapshot_select <= snapshot_pending;
    end
  end

endmodule
