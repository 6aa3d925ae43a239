`timescale 1ns/1ps

module bromyard_tq_xcheck;

  reg          clk = 0;
  reg          rst_n = 0;
  reg          s_axi_aresetn = 0;
  reg          axi_phase = 1;
  reg          res_valid = 0;
  reg          res_first = 0;
  reg  [127:0] res_data = 0;
  reg  [31:0]  res_desc = 0;
  reg          pred_valid = 0;
  reg  [79:0]  pred_samples = 0;
  reg          level_ready = 1;
  reg          s_axi_awvalid = 0;
  reg  [11:0]  s_axi_awaddr = 0;
  reg          s_axi_wvalid = 0;
  reg  [31:0]  s_axi_wdata = 0;
  reg  [3:0]   s_axi_wstrb = 4'hf;
  reg          s_axi_bready = 0;
  reg          s_axi_arvalid = 0;
  reg  [11:0]  s_axi_araddr = 0;
  reg          s_axi_rready = 0;

  wire         res_ready;
  wire         pred_req;
  wire         pred_first;
  wire [7:0]   pred_leaf;
  wire         pred_recon_valid;
  wire [79:0]  pred_recon;
  wire         level_valid;
  wire         level_first;
  wire         level_last;
  wire [63:0]  level_data;
  wire [31:0]  level_mode_cost;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [15:0]  scan_out;

  integer cycle = 0;
  integer failures = 0;
  reg checking = 0;

  bromyard_tq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_phase        (axi_phase),
    .scan_enable      (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_first        (res_first),
    .res_data         (res_data),
    .res_desc         (res_desc),
    .pred_req         (pred_req),
    .pred_first       (pred_first),
    .pred_leaf        (pred_leaf),
    .pred_valid       (pred_valid),
    .pred_samples     (pred_samples),
    .pred_recon_valid (pred_recon_valid),
    .pred_recon       (pred_recon),
    .level_valid      (level_valid),
    .level_ready      (level_ready),
    .level_first      (level_first),
    .level_last       (level_last),
    .level_data       (level_data),
    .level_mode_cost  (level_mode_cost),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp)
  );

  // 889 ps clock, axi_phase high in every other cycle from time zero
  always begin
    #0.445 clk = 1;
    #0.444 clk = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    #0.1 axi_phase = ~axi_phase;
  end

  // control outputs, at both clock edges
  wire [16:0] control = {res_ready, pred_req, pred_first, pred_recon_valid, level_valid, level_first, level_last,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp};

  // In a scan-stitched netlist each scan_out bit follows the last flip-flop of its chain, which
  // need not be reset, so netlist runs leave scan_out out of the check.
  reg check_scan_out;

  initial
    check_scan_out = !$test$plusargs("skip_scan_out");

  always @(posedge clk or negedge clk) begin
    if (checking && (^control === 1'bx || (check_scan_out && ^scan_out === 1'bx))) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("unknown control output in cycle %0d: res_ready %b pred_req %b pred_first %b pred_recon_valid %b level_valid %b level_first %b level_last %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                 cycle, res_ready, pred_req, pred_first, pred_recon_valid, level_valid, level_first, level_last,
                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out);
    end
  end

  // the axi clock rises with clk after a cycle with axi_phase high
  task axi_edge;
    begin
      @(posedge clk);
      while (!axi_phase)
        @(posedge clk);
      #0.1;
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    reg address_done;
    reg data_done;
    reg response_done;
    integer count;
    begin
      axi_edge;
      s_axi_awvalid = 1;
      s_axi_awaddr = address;
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_bready = 1;
      address_done = 0;
      data_done = 0;
      response_done = 0;
      count = 0;
      while (!response_done && count < 32) begin
        @(negedge clk);
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_done = 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_done = 1;
        if (s_axi_bvalid === 1'b1)
          response_done = 1;
        axi_edge;
        if (address_done)
          s_axi_awvalid = 0;
        if (data_done)
          s_axi_wvalid = 0;
        count = count + 1;
      end
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      if (!response_done) begin
        failures = failures + 1;
        $display("write to 0x%03x got no response", address);
      end
    end
  endtask

  task axi_read(input [11:0] address);
    reg address_done;
    reg response_done;
    integer count;
    begin
      axi_edge;
      s_axi_arvalid = 1;
      s_axi_araddr = address;
      s_axi_rready = 1;
      address_done = 0;
      response_done = 0;
      count = 0;
      while (!response_done && count < 32) begin
        @(negedge clk);
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          address_done = 1;
        if (s_axi_rvalid === 1'b1)
          response_done = 1;
        axi_edge;
        if (address_done)
          s_axi_arvalid = 0;
        count = count + 1;
      end
      s_axi_arvalid = 0;
      s_axi_rready = 0;
      if (!response_done) begin
        failures = failures + 1;
        $display("read of 0x%03x got no response", address);
      end
    end
  endtask

  initial begin
    // both resets low from time zero, checked from their fourth cycle
    repeat (4)
      @(posedge clk);
    checking = 1;
    repeat (6)
      @(posedge clk);
    axi_edge;
    rst_n = 1;
    s_axi_aresetn = 1;
    repeat (8)
      @(posedge clk);

    // program and enable the lane, with the residual port idle
    axi_write(12'h004, 30);
    axi_write(12'h008, 4000);
    axi_write(12'h100, 50);
    axi_write(12'h000, 1);
    axi_read(12'h010);
    axi_read(12'h014);
    axi_read(12'h100);
    axi_write(12'h010, 4);
    axi_write(12'h014, 0);
    axi_read(12'h020);
    repeat (200)
      @(posedge clk);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs or missing responses", failures);
    $finish;
  end

endmodule
