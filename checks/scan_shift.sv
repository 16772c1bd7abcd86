`timescale 1ns/1ps
module scan_shift_tb;

  localparam int Chains = 8;
  localparam int PatternBits = 48;
  localparam int ReportLimit = 5;

  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // shift clocks, both at 10 ns and in phase
  always #5 link_clk = ~link_clk;
  always #5 apb_clk = ~apb_clk;

  int length [Chains];
  bit invert [Chains];
  int mismatches [Chains];
  int early [Chains];

  // 1100 four times, then a single one whose place tells the chains apart
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PatternBits) return 1'b0;
    if (index < 16) return (index % 4) < 2;
    return index == 24 + chain;
  endfunction

  task automatic compare(int chain, int sample);
    logic expected;
    if (sample < length[chain]) begin
      if (!$isunknown(scan_out[chain])) begin
        early[chain]++;
        if (early[chain] <= ReportLimit)
          $display("chain %0d: mismatch at shift %0d: %b before the chain is full", chain, sample, scan_out[chain]);
      end
      return;
    end
    expected = pattern_bit(chain, sample - length[chain]) ^ invert[chain];
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= ReportLimit)
        $display("chain %0d: mismatch at shift %0d: %b, expected %b", chain, sample, scan_out[chain], expected);
    end
  endtask

  initial begin
    int longest;
    int failed;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN SHIFT FAIL");
        $fatal(1, "chain %0d has no length or polarity", chain);
      end
      if (length[chain] > longest) longest = length[chain];
      scan_in[chain] = pattern_bit(chain, 0);
    end

    // input changes and samples at the falling edge
    for (int sample = 1; sample <= longest + PatternBits + 8; sample++) begin
      @(negedge link_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        compare(chain, sample);
        scan_in[chain] = pattern_bit(chain, sample);
      end
    end

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: length %0d, %s, %0d mismatches, %0d known before full", chain, length[chain],
               invert[chain] ? "inverted" : "true", mismatches[chain], early[chain]);
      if (mismatches[chain] != 0 || early[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains failed", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
