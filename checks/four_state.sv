`timescale 1ns/1ps
module four_state_tb;

  localparam int ResetCycles = 4;
  localparam int WatchCycles = 200;

  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [7:0]   axi_awid = '0;
  logic [39:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic [3:0]   axi_awqos = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [127:0] axi_wdata = '0;
  logic [15:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [7:0]   axi_arid = '0;
  logic [39:0]  axi_araddr = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = '0;
  logic [1:0]   axi_arburst = '0;
  logic [3:0]   axi_arqos = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [127:0] phy_tx_data;
  logic [127:0] phy_rx_data = '0;
  logic [1:0]   phy_pwr_req;
  logic [1:0]   phy_pwr_ack = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  smlc dut (.*);

  // functional clocks
  always #0.370 link_clk = ~link_clk;
  always #5 apb_clk = ~apb_clk;

  bit link_watch = 1'b0;
  bit apb_watch = 1'b0;
  int link_left = 0;
  int apb_left = 0;
  int unknowns [string];
  realtime first_seen [string];
  logic [127:0] first_value [string];

  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      if (!unknowns.exists(name)) begin
        unknowns[name] = 0;
        first_seen[name] = $realtime;
        first_value[name] = value;
      end
      unknowns[name]++;
    end
  endtask

  // control outputs of each domain, judged mid-cycle
  always @(negedge link_clk) begin
    if (link_watch) begin
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_bresp", axi_bresp);
      expect_known("axi_bid", axi_bid);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("axi_rlast", axi_rlast);
      expect_known("axi_rresp", axi_rresp);
      expect_known("axi_rid", axi_rid);
      expect_known("phy_pwr_req", phy_pwr_req);
      expect_known("phy_tx_data[127:126]", phy_tx_data[127:126]);
      expect_known("scan_out", scan_out);
      if (link_left > 0) link_left--;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_watch) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("irq", irq);
      if (apb_left > 0) apb_left--;
    end
  end

  task automatic link_reset();
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (ResetCycles) @(negedge link_clk);
    link_rst_n = 1'b1;
    link_left = WatchCycles;
    wait (link_left == 0);
  endtask

  task automatic apb_reset();
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (ResetCycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_left = WatchCycles;
    wait (apb_left == 0);
  endtask

  task automatic apb_read(logic [11:0] address);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 8 && apb_pready !== 1'b1; cycle++) @(negedge apb_clk);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int unknown_at_start;

    // the simulation must start from x, or the check proves nothing
    #0.1;
    unknown_at_start = $isunknown({axi_awready, axi_arready, axi_rvalid, axi_bvalid, phy_pwr_req, apb_pready, irq});
    if (!unknown_at_start) begin
      $display("FOUR STATE FAIL");
      $fatal(1, "control outputs are known before any clock edge: the run did not start from x");
    end

    // both resets together, then each alone
    repeat (ResetCycles) @(negedge apb_clk);
    fork
      begin
        @(negedge link_clk);
        link_rst_n = 1'b1;
        link_watch = 1'b1;
        link_left = WatchCycles;
      end
      begin
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_watch = 1'b1;
        apb_left = WatchCycles;
      end
    join
    apb_read(12'h000);
    apb_read(12'hffc);
    wait (link_left == 0 && apb_left == 0);
    link_reset();
    apb_reset();
    apb_read(12'h020);

    foreach (unknowns[name]) begin
      $display("unknown %s in %0d samples, first at %0.3f ns as %h", name, unknowns[name], first_seen[name],
               first_value[name]);
    end
    if (unknowns.size() != 0) begin
      $display("FOUR STATE FAIL");
      $error("%0d control outputs unknown after reset", unknowns.size());
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
