// -----------------------------------------------------------------------------
// four_state_tb.sv: control outputs stay known after each reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD = 1.0713;
  localparam real FAB_PERIOD  = 2.5;

  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2)  fab_clk  = ~fab_clk;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic [5:0]   iss_valid      = '0;
  logic [47:0]  iss_id         = '0;
  logic [5:0]   iss_reissue    = '0;
  logic [11:0]  iss_src_valid  = '0;
  logic [107:0] iss_src_tag    = '0;
  logic [11:0]  iss_src_bypass = '0;
  logic [5:0]   iss_dst_valid  = '0;
  logic [53:0]  iss_dst_tag    = '0;
  logic [35:0]  iss_pidx       = '0;
  logic [5:0]   res_tag_valid  = '0;
  logic [53:0]  res_tag        = '0;
  logic [383:0] res_data       = '0;
  logic [5:0]   ren_valid      = '0;
  logic [35:0]  ren_pidx       = '0;
  logic         ahb_hsel       = 1'b0;
  logic [11:0]  ahb_haddr      = '0;
  logic [1:0]   ahb_htrans     = '0;
  logic         ahb_hwrite     = 1'b0;
  logic [2:0]   ahb_hsize      = 3'b010;
  logic [2:0]   ahb_hburst     = '0;
  logic [3:0]   ahb_hprot      = 4'b0011;
  logic         ahb_hmastlock  = 1'b0;
  logic [31:0]  ahb_hwdata     = '0;
  logic         scan_en        = 1'b0;
  logic [8:0]   scan_in        = '0;

  wire  [5:0]   opd_valid;
  wire  [767:0] opd_data;
  wire  [5:0]   rpl_valid;
  wire  [47:0]  rpl_id;
  wire  [11:0]  rpl_cause;
  wire  [5:0]   prd_valid;
  wire  [11:0]  prd_bypass;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [8:0]   scan_out;

  // A single-slave bus, so hready is the slave's own hreadyout
  wire          ahb_hready = ahb_hreadyout;

  glaslyn_prf dut (.*);

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  bit traffic = 1'b0;

  always @(negedge core_clk) begin
    if (traffic) begin
      iss_valid      <= $urandom;
      iss_reissue    <= $urandom;
      iss_src_valid  <= $urandom;
      iss_src_bypass <= $urandom;
      iss_dst_valid  <= $urandom;
      res_tag_valid  <= $urandom;
      ren_valid      <= $urandom;
      for (int slot = 0; slot < 6; slot++) begin
        iss_id[8*slot +: 8]        <= $urandom;
        iss_pidx[6*slot +: 6]      <= $urandom;
        ren_pidx[6*slot +: 6]      <= $urandom;
        iss_dst_tag[9*slot +: 9]   <= {3'(slot), 6'($urandom)};
        res_tag[9*slot +: 9]       <= {3'(slot), 6'($urandom)};
        res_data[64*slot +: 64]    <= {$urandom, $urandom};
        iss_src_tag[18*slot +: 9]  <= {3'($urandom % 6), 6'($urandom)};
        iss_src_tag[18*slot+9 +: 9] <= {3'($urandom % 6), 6'($urandom)};
      end
    end
  end

  always @(negedge fab_clk) begin
    if (traffic && ahb_hreadyout) begin
      ahb_hsel   <= $urandom;
      ahb_htrans <= ($urandom % 2) ? 2'b10 : 2'b00;
      ahb_hwrite <= $urandom;
      ahb_haddr  <= 12'(4 * ($urandom % 14));
      ahb_hwdata <= $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Armed at the first edge of each clock after its reset, held low for three
  // edges or more, is released, and never disarmed
  int  core_low_edges = 0;
  int  fab_low_edges  = 0;
  bit  core_armed     = 1'b0;
  bit  fab_armed      = 1'b0;
  int  unknown        = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_low_edges < 3) core_low_edges++;
    if (core_rst_n && core_low_edges == 3) core_armed = 1'b1;
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n && fab_low_edges < 3) fab_low_edges++;
    if (fab_rst_n && fab_low_edges == 3) fab_armed = 1'b1;
  end

  task automatic report(string name, time at);
    if (unknown < 10)
      $display("UNKNOWN %s at %0t ps", name, at);
    unknown++;
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      if ((^opd_valid) === 1'bx) report("opd_valid", $time);
      if ((^rpl_valid) === 1'bx) report("rpl_valid", $time);
      if ((^prd_valid) === 1'bx) report("prd_valid", $time);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_armed) begin
      if ((^ahb_hreadyout) === 1'bx) report("ahb_hreadyout", $time);
      if ((^ahb_hresp) === 1'bx)     report("ahb_hresp", $time);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (8) @(negedge fab_clk);
    fab_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    traffic    = 1'b1;
    repeat (200) @(negedge core_clk);

    // Core reset alone, in mid-traffic
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);

    // Fabric reset alone, in mid-traffic
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (4) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);

    if (core_low_edges < 3 || fab_low_edges < 3)
      $display("FOUR STATE FAIL: a reset was never seen low for three edges");
    else if (unknown > 0)
      $display("FOUR STATE FAIL: %0d unknown control outputs", unknown);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
