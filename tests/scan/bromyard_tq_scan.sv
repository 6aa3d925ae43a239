`timescale 1ns/1ps

module bromyard_tq_scan;

  localparam CHAINS = 16;
  localparam MAXIMUM_CYCLES = 8192;

  reg          clk = 0;
  reg  [15:0]  scan_in = 0;
  wire [15:0]  scan_out;

  // chain lengths and inversion parities from the netlist trace
  reg  [31:0]  chain [0:CHAINS-1];
  reg  [15:0]  pattern [0:MAXIMUM_CYCLES-1];
  integer      matched [0:CHAINS-1];
  integer      mismatched [0:CHAINS-1];
  integer      longest;
  integer      cycles;
  integer      index;
  integer      cycle;
  integer      length;
  reg          expected;
  reg  [8*256-1:0] table_file;

  // Resets are held inactive so that no clock gate is opened by a reset in place of scan_enable.
  // scan_enable is a constant, so the simulator drops the functional logic, which cannot reach a
  // flip-flop in shift mode, and builds in minutes.
  bromyard_tq dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .axi_phase        (1'b0),
    .scan_enable      (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .res_valid        (1'b0),
    .res_ready        (),
    .res_first        (1'b0),
    .res_data         (128'd0),
    .res_desc         (32'd0),
    .pred_req         (),
    .pred_first       (),
    .pred_leaf        (),
    .pred_valid       (1'b0),
    .pred_samples     (80'd0),
    .pred_recon_valid (),
    .pred_recon       (),
    .level_valid      (),
    .level_ready      (1'b0),
    .level_first      (),
    .level_last       (),
    .level_data       (),
    .level_mode_cost  (),
    .s_axi_aresetn    (1'b1),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_awaddr     (12'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b0),
    .s_axi_bresp      (),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_araddr     (12'd0),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
    .s_axi_rdata      (),
    .s_axi_rresp      ()
  );

  // shift clock 200 MHz
  always begin
    #2.5 clk = 1;
    #2.5 clk = 0;
  end

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no chain table given");
      $finish;
    end
    for (index = 0; index < CHAINS; index = index + 1)
      chain[index] = 32'hffffffff;
    $readmemh(table_file, chain);
    longest = 0;
    for (index = 0; index < CHAINS; index = index + 1) begin
      if (chain[index] === 32'hffffffff || ^chain[index] === 1'bx) begin
        $display("SCAN FAIL: chain table is incomplete");
        $finish;
      end
      if (chain[index][31:16] > longest)
        longest = chain[index][31:16];
      matched[index] = 0;
      mismatched[index] = 0;
    end

    // every chain is filled and then flushed by a pattern longer than the longest chain
    cycles = 2 * longest + 64;
    if (cycles > MAXIMUM_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flip-flops exceed the testbench", longest);
      $finish;
    end
    for (cycle = 0; cycle < cycles; cycle = cycle + 1)
      pattern[cycle] = $urandom;

    // scan_in changes at the falling edge and scan_out is compared 1 ns after the rising edge,
    // when the flip-flop outputs have settled
    @(negedge clk);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      for (index = 0; index < CHAINS; index = index + 1) begin
        length = chain[index][31:16];
        if (length > 0 && cycle >= length - 1) begin
          expected = pattern[cycle - length + 1][index] ^ chain[index][0];
          if (scan_out[index] === expected)
            matched[index] = matched[index] + 1;
          else begin
            mismatched[index] = mismatched[index] + 1;
            if (mismatched[index] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", index, cycle, scan_out[index], expected);
          end
        end
      end
      @(negedge clk);
    end

    for (index = 0; index < CHAINS; index = index + 1) begin
      length = chain[index][31:16];
      if (length == 0)
        $display("chain %2d  not traced", index);
      else
        $display("chain %2d  length %4d  %s  %4d bits compared  %0d wrong  %s", index, length,
                 chain[index][0] ? "inverting    " : "non-inverting", matched[index] + mismatched[index],
                 mismatched[index], mismatched[index] == 0 ? "pass" : "FAIL");
    end
    $display("SCAN SIMULATION DONE");
    $finish;
  end

endmodule
