// BANNU-GPM four-state reset bench
`timescale 1ns / 1ps

module own_four_state_tb;

  localparam real HALF_PERIOD_NS = 0.46295;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 32;
  localparam int CONTROLS = 16;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int core_edges = 0;
  int axi_edges = 0;

  logic         cmd_ready;
  logic         ref_req_valid;
  logic [63:0]  ref_req_data;
  logic         ref_rsp_ready;
  logic         tpl_req_valid;
  logic [31:0]  tpl_req_data;
  logic         tpl_rsp_ready;
  logic         pred_valid;
  logic [63:0]  pred_data;
  logic         pred_last;
  logic         mv_valid;
  logic [63:0]  mv_data;
  logic         mv_last;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [8:0]   scan_out;

  // Hold every other input idle at zero
  bannu_gpm dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (128'b0),
    .ref_req_valid (ref_req_valid),
    .ref_req_ready (1'b0),
    .ref_req_data  (ref_req_data),
    .ref_rsp_valid (1'b0),
    .ref_rsp_ready (ref_rsp_ready),
    .ref_rsp_data  (256'b0),
    .tpl_req_valid (tpl_req_valid),
    .tpl_req_ready (1'b0),
    .tpl_req_data  (tpl_req_data),
    .tpl_rsp_valid (1'b0),
    .tpl_rsp_ready (tpl_rsp_ready),
    .tpl_rsp_data  (64'b0),
    .pred_valid    (pred_valid),
    .pred_ready    (1'b0),
    .pred_data     (pred_data),
    .pred_last     (pred_last),
    .mv_valid      (mv_valid),
    .mv_ready      (1'b0),
    .mv_data       (mv_data),
    .mv_last       (mv_last),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (16'b0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'b0),
    .axi_wstrb     (4'b0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (16'b0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out)
  );

  // Drive both clocks from one loop so that rising edges coincide
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      axi_clk = (core_edges % 2 == 0);
      axi_edges = axi_edges + axi_clk;
      core_edges = core_edges + 1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end
  end

  // Gather the control outputs
  wire [CONTROLS-1:0] controls = {
    cmd_ready, ref_req_valid, ref_rsp_ready, tpl_req_valid, tpl_rsp_ready,
    pred_valid, mv_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp,
    axi_arready, axi_rvalid, axi_rresp
  };
  string names [CONTROLS] = '{
    "cmd_ready", "ref_req_valid", "ref_rsp_ready", "tpl_req_valid", "tpl_rsp_ready",
    "pred_valid", "mv_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]",
    "axi_bresp[0]", "axi_arready", "axi_rvalid", "axi_rresp[1]", "axi_rresp[0]"
  };

  int unknown_cycles [CONTROLS];
  int failures = 0;
  int last_checks = 0;
  int last_unknown = 0;

  // Apply both resets for their minimum length from an unknown start
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
    end
    $display("four_state: resets low from time 0, rst_n for %0d clk cycles, axi_rst_n for %0d axi_clk cycles",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    wait (core_edges == CORE_RESET_CYCLES && axi_edges == AXI_RESET_CYCLES);
    @(negedge clk);

    // Sample every control output in the middle of each cycle, from the release on
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      for (int i = 0; i < CONTROLS; i++) begin
        // Compare against both levels, since this simulator misreads $isunknown on a variable bit select.
        if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
          unknown_cycles[i] = unknown_cycles[i] + 1;
        end
      end

      // Hold the last flags to a known level only while their stream is valid, as for any payload bit
      if (pred_valid === 1'b1) begin
        last_checks = last_checks + 1;
        last_unknown = last_unknown + (pred_last !== 1'b0 && pred_last !== 1'b1);
      end
      if (mv_valid === 1'b1) begin
        last_checks = last_checks + 1;
        last_unknown = last_unknown + (mv_last !== 1'b0 && mv_last !== 1'b1);
      end

      if (cycle == 0) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        $display("four_state: both resets released at %0.3f ns, after %0d clk and %0d axi_clk edges",
                 $realtime, core_edges, axi_edges);
      end
      @(negedge clk);
    end

    // Report each output
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] > 0) begin
        failures = failures + 1;
        $display("four_state: FAIL %-14s unknown in %0d of %0d cycles after release", names[i], unknown_cycles[i], WATCH_CYCLES);
      end else begin
        $display("four_state: ok   %-14s known in all %0d cycles", names[i], WATCH_CYCLES);
      end
    end
    if (last_unknown > 0) begin
      failures = failures + 1;
      $display("four_state: FAIL pred_last or mv_last unknown in %0d of %0d valid beats", last_unknown, last_checks);
    end else begin
      $display("four_state: ok   pred_last and mv_last known in all %0d valid beats", last_checks);
    end
    $display("FOUR_STATE_RESULT unknown_outputs=%0d outputs=%0d cycles=%0d", failures, CONTROLS + 1, WATCH_CYCLES);
    $finish;
  end

endmodule
