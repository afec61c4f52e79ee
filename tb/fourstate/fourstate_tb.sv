// =============================================================================
// fourstate_tb.sv
// Unknown control outputs after reset, four-state
// =============================================================================

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  PIPES   = 4;
  localparam int  SLICES  = 4;
  localparam real CLK_NS  = 1.111;
  localparam real PCLK_NS = 10.0;

  // Reset has acted once the synchronizer and the slice reset register have
  // taken it, a few cycles after assertion.
  localparam int  ACT_CYCLES = 6;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic        req_valid   [PIPES];
  wire         req_ready   [PIPES];
  logic [3:0]  req_array   [PIPES];
  logic [12:0] req_index   [PIPES];
  logic [39:0] req_operand [PIPES];
  logic [1:0]  req_opcode  [PIPES];
  wire         res_valid   [PIPES];
  wire  [63:0] res_data    [PIPES];
  wire         res_error   [PIPES];

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  src_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_array   (req_array[0]),
    .req0_index   (req_index[0]),
    .req0_operand (req_operand[0]),
    .req0_opcode  (req_opcode[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_array   (req_array[1]),
    .req1_index   (req_index[1]),
    .req1_operand (req_operand[1]),
    .req1_opcode  (req_opcode[1]),
    .req2_valid   (req_valid[2]),
    .req2_ready   (req_ready[2]),
    .req2_array   (req_array[2]),
    .req2_index   (req_index[2]),
    .req2_operand (req_operand[2]),
    .req2_opcode  (req_opcode[2]),
    .req3_valid   (req_valid[3]),
    .req3_ready   (req_ready[3]),
    .req3_array   (req_array[3]),
    .req3_index   (req_index[3]),
    .req3_operand (req_operand[3]),
    .req3_opcode  (req_opcode[3]),
    .res0_valid   (res_valid[0]),
    .res0_data    (res_data[0]),
    .res0_error   (res_error[0]),
    .res1_valid   (res_valid[1]),
    .res1_data    (res_data[1]),
    .res1_error   (res_error[1]),
    .res2_valid   (res_valid[2]),
    .res2_data    (res_data[2]),
    .res2_error   (res_error[2]),
    .res3_valid   (res_valid[3]),
    .res3_data    (res_data[3]),
    .res3_error   (res_error[3]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     ()
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    clk = 0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.3;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // Outputs are sampled in the middle of each cycle of their own clock, from
  // the time each reset has acted.
  bit core_acted;
  bit apb_acted;
  int samples    [string];
  int unknowns   [string];

  function automatic void sample(string level, string name, logic value);
    samples[level]++;
    if ($isunknown(value)) begin
      unknowns[level]++;
      if (unknowns[level] <= 10)
        $display("UNKNOWN %s %s = %b at %.3f ns", level, name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (core_acted) begin
      for (int p = 0; p < PIPES; p++) begin
        sample("src_top", $sformatf("req%0d_ready", p), req_ready[p]);
        sample("src_top", $sformatf("res%0d_valid", p), res_valid[p]);
      end
      for (int b = 0; b < 8; b++) begin
        sample("src_slice", $sformatf("u_slice0.crd_valid[%0d]", b), dut.u_slice0.crd_valid[b]);
        sample("src_slice", $sformatf("u_slice1.crd_valid[%0d]", b), dut.u_slice1.crd_valid[b]);
        sample("src_slice", $sformatf("u_slice2.crd_valid[%0d]", b), dut.u_slice2.crd_valid[b]);
        sample("src_slice", $sformatf("u_slice3.crd_valid[%0d]", b), dut.u_slice3.crd_valid[b]);
      end
      for (int p = 0; p < PIPES; p++) begin
        sample("src_slice", $sformatf("u_slice0.ret_valid[%0d]", p), dut.u_slice0.ret_valid[p]);
        sample("src_slice", $sformatf("u_slice1.ret_valid[%0d]", p), dut.u_slice1.ret_valid[p]);
        sample("src_slice", $sformatf("u_slice2.ret_valid[%0d]", p), dut.u_slice2.ret_valid[p]);
        sample("src_slice", $sformatf("u_slice3.ret_valid[%0d]", p), dut.u_slice3.ret_valid[p]);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_acted) begin
      sample("src_top", "apb_pready", apb_pready);
      sample("src_top", "apb_pslverr", apb_pslverr);
    end
  end

  // ---------------------------------------------------------------------------
  // Request traffic
  // ---------------------------------------------------------------------------
  // Arrays 0 (counters) and 1 (meters) are set up over APB, the others stay
  // disabled and give error results.
  bit traffic;
  int accepted;
  int results;

  always @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1)
        accepted++;
      if (res_valid[p] === 1'b1)
        results++;
      if (!traffic) begin
        req_valid[p] <= 1'b0;
      end else if (!req_valid[p] || req_ready[p]) begin
        req_valid[p]   <= ($urandom_range(3) != 0);
        req_array[p]   <= 4'($urandom_range(2));
        req_index[p]   <= 13'($urandom);
        req_operand[p] <= {16'($urandom_range(1500, 64)), 24'($urandom)};
        req_opcode[p]  <= 2'($urandom);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_setup();
    apb_access(1, 12'h000, {2'd1, 1'b0, 13'h1FFF, 3'b0, 13'h0000});
    apb_access(1, 12'h010, {2'd2, 1'b0, 13'h1FFF, 3'b0, 13'h0000});
    apb_access(1, 12'h014, {16'h0200, 16'h0100});
    apb_access(1, 12'h018, 32'h0010_0000);
    apb_access(1, 12'h01C, 32'h0020_0000);
    apb_access(0, 12'h104, 32'h0);
    apb_access(0, 12'h010, 32'h0);
    apb_access(0, 12'h200, 32'h0);
    apb_access(1, 12'h104, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    rst_n       = 0;
    presetn     = 0;
    traffic     = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    for (int p = 0; p < PIPES; p++) begin
      req_valid[p]   = 0;
      req_array[p]   = '0;
      req_index[p]   = '0;
      req_operand[p] = '0;
      req_opcode[p]  = '0;
    end

    // both resets from time zero
    fork
      begin
        core_cycles(ACT_CYCLES);
        core_acted = 1;
      end
      begin
        repeat (ACT_CYCLES) @(posedge pclk);
        apb_acted = 1;
      end
    join
    core_cycles(20);
    #0.3 rst_n = 1;
    @(posedge pclk);
    #1.7 presetn = 1;

    // bring-up, then traffic with APB accesses beside it
    core_cycles(300);
    apb_setup();
    traffic = 1;
    core_cycles(2000);

    // core reset in mid-traffic
    #0.4 rst_n = 0;
    core_cycles(12);
    #0.2 rst_n = 1;
    core_cycles(300);
    apb_setup();
    core_cycles(1000);

    // APB reset in mid-transfer
    fork
      apb_access(0, 12'h000, 32'h0);
      begin
        @(posedge pclk);
        #2.1 presetn = 0;
      end
    join_any
    repeat (4) @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    #1.3 presetn = 1;
    apb_setup();
    core_cycles(500);

    traffic = 0;
    core_cycles(200);

    $display("FOURSTATE traffic accepted %0d results %0d", accepted, results);
    foreach (samples[level])
      $display("FOURSTATE %s samples %0d unknown %0d", level, samples[level],
               unknowns.exists(level) ? unknowns[level] : 0);
    $finish;
  end

endmodule
