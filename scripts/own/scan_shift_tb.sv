// BANNU-GPM scan shift bench
`timescale 1ns / 1ps

module own_scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic [8:0] pattern [0:MAX_CYCLES-1];
  int cycles;
  int trace;
  string pattern_file;
  string trace_file;

  wire         cmd_ready;
  wire         ref_req_valid;
  wire [63:0]  ref_req_data;
  wire         ref_rsp_ready;
  wire         tpl_req_valid;
  wire [31:0]  tpl_req_data;
  wire         tpl_rsp_ready;
  wire         pred_valid;
  wire [63:0]  pred_data;
  wire         pred_last;
  wire         mv_valid;
  wire [63:0]  mv_data;
  wire         mv_last;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  // Shift mode: scan_en high, both clocks on one 100 MHz waveform, resets released, functional inputs at zero
  bannu_gpm dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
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
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // Read the pattern, one line a cycle, chain 8 in the first column
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: +pattern, +trace and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles is over the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    $display("scan_shift: shifting %0d cycles into 9 chains", cycles);
    $fflush;

    // Record scan_out before each rising edge, then present the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
        $fflush;
      end
      @(negedge clk);
    end
    $fclose(trace);
    $display("SCAN_SHIFT_DONE cycles=%0d", cycles);
    $finish;
  end

endmodule
