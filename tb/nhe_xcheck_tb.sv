// ===========================================================================
// nhe_xcheck_tb.sv : four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module nhe_xcheck_tb;

  // -------------------------------------------------------------------------
  // Clocks and inputs
  // -------------------------------------------------------------------------

  logic             clk;
  logic             reg_clk;
  logic             rst_n;
  logic             reg_rst_n;
  logic [3:0]       req_valid;
  logic [3:0][9:0]  req_ptr;
  logic [3:0][15:0] req_hash;
  logic [3:0][11:0] req_tag;
  logic             live_valid;
  logic             live_up;
  logic [9:0]       live_group;
  logic             reg_req;
  logic             reg_we;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             scan_en;
  logic             scan_mode;
  logic [8:0]       scan_in;

  wire  [3:0]       req_ready;
  wire  [3:0]       res_valid;
  wire  [3:0][25:0] res_adj;
  wire  [3:0][11:0] res_tag;
  wire  [3:0][1:0]  res_status;
  wire              reg_ack;
  wire  [31:0]      reg_rdata;
  wire  [8:0]       scan_out;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // The odd start keeps every reg_clk edge clear of the clk edges
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  nhe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_ptr    (req_ptr[0]),
    .req0_hash   (req_hash[0]),
    .req0_tag    (req_tag[0]),
    .res0_valid  (res_valid[0]),
    .res0_adj    (res_adj[0]),
    .res0_tag    (res_tag[0]),
    .res0_status (res_status[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_ptr    (req_ptr[1]),
    .req1_hash   (req_hash[1]),
    .req1_tag    (req_tag[1]),
    .res1_valid  (res_valid[1]),
    .res1_adj    (res_adj[1]),
    .res1_tag    (res_tag[1]),
    .res1_status (res_status[1]),
    .req2_valid  (req_valid[2]),
    .req2_ready  (req_ready[2]),
    .req2_ptr    (req_ptr[2]),
    .req2_hash   (req_hash[2]),
    .req2_tag    (req_tag[2]),
    .res2_valid  (res_valid[2]),
    .res2_adj    (res_adj[2]),
    .res2_tag    (res_tag[2]),
    .res2_status (res_status[2]),
    .req3_valid  (req_valid[3]),
    .req3_ready  (req_ready[3]),
    .req3_ptr    (req_ptr[3]),
    .req3_hash   (req_hash[3]),
    .req3_tag    (req_tag[3]),
    .res3_valid  (res_valid[3]),
    .res3_adj    (res_adj[3]),
    .res3_tag    (res_tag[3]),
    .res3_status (res_status[3]),
    .live_valid  (live_valid),
    .live_up     (live_up),
    .live_group  (live_group),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  integer core_cycle;
  integer reg_cycle;
  integer failures;
  bit     core_judged;
  bit     reg_judged;

  initial begin
    core_cycle  = 0;
    reg_cycle   = 0;
    failures    = 0;
    core_judged = 1'b0;
    reg_judged  = 1'b0;
  end

  function automatic bit unknown(input logic [31:0] value);
    return ^value === 1'bx;
  endfunction

  // Core outputs from cycle f+5 of the reset in cycle 0, where the
  // interface fixes them low
  always @(negedge clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle >= 5)
      core_judged = 1'b1;
    if (core_judged) begin
      if (unknown({28'd0, req_ready}) || unknown({28'd0, res_valid}) || unknown({24'd0, scan_out[7:0]})) begin
        if (failures < 10)
          $display("XCHECK FAIL core cycle %0d: req_ready %b res_valid %b scan_out[7:0] %b",
                   core_cycle, req_ready, res_valid, scan_out[7:0]);
        failures = failures + 1;
      end
    end
  end

  // Register-port outputs from the fourth reg_clk cycle of its reset
  always @(negedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (reg_cycle >= 4)
      reg_judged = 1'b1;
    if (reg_judged) begin
      if (unknown({31'd0, reg_ack}) || unknown({31'd0, scan_out[8]})) begin
        if (failures < 10)
          $display("XCHECK FAIL reg cycle %0d: reg_ack %b scan_out[8] %b", reg_cycle, reg_ack, scan_out[8]);
        failures = failures + 1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    req_valid  = '0;
    req_ptr    = '0;
    req_hash   = '0;
    req_tag    = '0;
    live_valid = 1'b0;
    live_up    = 1'b0;
    live_group = '0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;

    // Both resets together at their minimum lengths, then initialisation
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (320) @(negedge clk);

    // A little traffic and one register read, with every input still known
    req_valid  = 4'b1111;
    live_valid = 1'b1;
    live_group = 10'd5;
    live_up    = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    for (int i = 0; i < 100 && reg_ack !== 1'b1; i++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b1 || reg_rdata !== 32'h4E48_4501) begin
      $display("XCHECK FAIL read of ID gave reg_ack %b reg_rdata %h", reg_ack, reg_rdata);
      failures = failures + 1;
    end
    @(negedge reg_clk);
    reg_req    = 1'b0;
    req_valid  = '0;
    live_valid = 1'b0;
    repeat (40) @(negedge clk);

    if (req_ready !== 4'b1111) begin
      $display("XCHECK FAIL req_ready %b after initialisation", req_ready);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d samples with an unknown control output", failures);
    $finish;
  end

endmodule
