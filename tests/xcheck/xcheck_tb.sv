// ---------------------------------------------------------------------------
// xcheck_tb.sv : four-state check of the control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD  = 0.8889;
  localparam real ADC_PERIOD   = 2.0032;
  localparam int  PAIR_CHIPS   = 1016;
  localparam int  RUN_CYCLES   = 3800;
  localparam int  RESET_CYCLES = 32;
  localparam int  COUNT_EDGE   = 5;

  // Power-up order run
  localparam real ADC_RELEASE  = 34.0;
  localparam real CORE_RELEASE = 49.0;
  localparam real AXI_RELEASE  = 5500.0;
  localparam int  ENABLE_CHIP  = 3 * PAIR_CHIPS - 100;
  localparam int  ORDER_CYCLES = 11500;

  // -------------------------------------------------------------------------
  // Engine
  // -------------------------------------------------------------------------

  reg         core_clk      = 1'b0;
  reg         core_rst_n    = 1'b1;
  reg         adc_clk       = 1'b0;
  reg         adc_rst_n     = 1'b1;
  reg  [23:0] adc_sample    = 24'd0;
  reg         adc_valid     = 1'b0;
  reg         axi_rst_n     = 1'b1;
  wire        s_axi_aclk;
  reg  [11:0] s_axi_awaddr  = 12'd0;
  reg         s_axi_awvalid = 1'b0;
  wire        s_axi_awready;
  reg  [31:0] s_axi_wdata   = 32'd0;
  reg  [3:0]  s_axi_wstrb   = 4'hF;
  reg         s_axi_wvalid  = 1'b0;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  reg         s_axi_bready  = 1'b1;
  reg  [11:0] s_axi_araddr  = 12'd0;
  reg         s_axi_arvalid = 1'b0;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  reg         s_axi_rready  = 1'b1;
  wire        det_valid;
  reg         det_ready     = 1'b1;
  wire [63:0] det_data;
  wire [15:0] scan_out;

  acq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_sample    (adc_sample),
    .adc_valid     (adc_valid),
    .axi_rst_n     (axi_rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  integer cycles   = 0;
  integer unknowns = 0;
  integer faults   = 0;
  integer records  = 0;
  reg     checking = 1'b0;
  reg     quiet    = 1'b0;

  always @(posedge core_clk)
    cycles = cycles + 1;

  // -------------------------------------------------------------------------
  // Checks on both core clock edges
  // -------------------------------------------------------------------------

  // Each signal is tested alone: $isunknown of a concatenation is not reliable in Icarus 13.
  function unknown(input value);
    unknown = value !== 1'b0 && value !== 1'b1;
  endfunction

  task fault(input string text);
    begin
      faults = faults + 1;
      if (faults <= 10)
        $display("FAULT at %0.3f ns: %0s", $realtime, text);
    end
  endtask

  task check_outputs;
    begin
      if (unknown(det_valid) || unknown(s_axi_awready) || unknown(s_axi_wready) || unknown(s_axi_bvalid)
          || unknown(s_axi_arready) || unknown(s_axi_rvalid) || unknown(s_axi_aclk)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("UNKNOWN at %0.3f ns: det_valid %b awready %b wready %b bvalid %b arready %b rvalid %b aclk %b",
                   $realtime, det_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                   s_axi_aclk);
      end
      if (det_valid === 1'b1 && unknown(^det_data)) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("UNKNOWN at %0.3f ns: det_data %h", $realtime, det_data);
      end
      if (quiet && det_valid === 1'b1)
        fault("det_valid is high before ENABLE was written");
      if (!axi_rst_n && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
                         || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0))
        fault("AXI ready or valid is not low during the AXI reset");
    end
  endtask

  always @(core_clk)
    if (checking)
      #(0.2) check_outputs;

  always @(negedge core_clk)
    if (checking && det_valid === 1'b1 && det_ready)
      records = records + 1;

  // Chip count of the contract, with a chip offered at every edge
  integer count_edges = 0;

  always @(posedge adc_clk)
    if (adc_rst_n === 1'b1)
      count_edges = count_edges + 1;

  // -------------------------------------------------------------------------
  // AXI accesses
  // -------------------------------------------------------------------------

  task axi_write(input [11:0] addr, input [31:0] data);
    begin
      @(posedge s_axi_aclk);
      #(0.2);
      s_axi_awaddr  = addr;
      s_axi_wdata   = data;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
      @(negedge s_axi_aclk);
      while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
        @(negedge s_axi_aclk);
      @(posedge s_axi_aclk);
      #(0.2);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      @(negedge s_axi_aclk);
      while (s_axi_bvalid !== 1'b1)
        @(negedge s_axi_aclk);
      @(posedge s_axi_aclk);
    end
  endtask

  task axi_read(input [11:0] addr, output [31:0] data, output [1:0] resp);
    begin
      @(posedge s_axi_aclk);
      #(0.2);
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
      @(negedge s_axi_aclk);
      while (s_axi_arready !== 1'b1)
        @(negedge s_axi_aclk);
      @(posedge s_axi_aclk);
      #(0.2);
      s_axi_arvalid = 1'b0;
      @(negedge s_axi_aclk);
      while (s_axi_rvalid !== 1'b1)
        @(negedge s_axi_aclk);
      data = s_axi_rdata;
      resp = s_axi_rresp;
      @(posedge s_axi_aclk);
    end
  endtask

  // -------------------------------------------------------------------------
  // ADC chips: a counting pattern
  // -------------------------------------------------------------------------

  integer chips = 0;
  reg     stream = 1'b0;

  always @(posedge adc_clk) begin
    #(0.25);
    adc_valid  = stream;
    adc_sample = {4{chips[5:0]}};
    if (stream)
      chips = chips + 1;
  end

  // -------------------------------------------------------------------------
  // Power-up state of the flops without reset
  // -------------------------------------------------------------------------

  // Divider flop and its two reset pipeline flops in the given state, with
  // the stale AXI pipeline and CTRL values that could let the core out early.
  // A divider flop deposited at 1 gives axi_clk a rising edge from X, which
  // a powered-up flop never makes, so the AXI side is deposited 1 ps later.
  task deposit_start(input [2:0] state);
    begin
      dut.u_clocks.u_axi_divider.divide_q = state[2];
      dut.u_clocks.divider_pipe1_q        = state[1];
      dut.u_clocks.divider_pipe2_q        = state[0];
      #(0.001);
      dut.u_clocks.axi_pipe1_q            = 1'b1;
      dut.u_clocks.axi_pipe2_q            = 1'b0;
      dut.u_axi_regs.enable_q             = 1'b1;
      dut.u_axi_regs.replay_q             = 1'b1;
      dut.u_axi_regs.gate_open_q          = 1'b1;
    end
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  // All three resets together, then codes and ENABLE
  task run_together;
    begin
      #(0.05);
      core_rst_n = 1'b0;
      adc_rst_n  = 1'b0;
      axi_rst_n  = 1'b0;
      #(40.0);
      core_rst_n = 1'b1;
      adc_rst_n  = 1'b1;
      axi_rst_n  = 1'b1;
      checking   = 1'b1;
      repeat (20)
        @(posedge core_clk);

      axi_write(12'h040, 32'h11131101);
      axi_write(12'h044, 32'h31103113);
      axi_write(12'h008, 32'd0);
      axi_write(12'h000, 32'd1);
      stream = 1'b1;

      while (cycles < RUN_CYCLES)
        @(posedge core_clk);
      if (records == 0)
        fault("no record came, so det_data was never seen");
    end
  endtask

  // Core reset released first and the AXI reset microseconds later, chips
  // offered throughout. The core must stay in reset and send nothing until
  // the AXI domain has left reset, and CTRL must then read 0.
  task run_order;
    reg [31:0] data;
    reg [1:0]  resp;
    begin
      stream = 1'b1;
      #(0.05 - $realtime);
      core_rst_n = 1'b0;
      adc_rst_n  = 1'b0;
      axi_rst_n  = 1'b0;
      repeat (RESET_CYCLES)
        @(posedge core_clk);
      checking = 1'b1;
      quiet    = 1'b1;

      #(ADC_RELEASE - $realtime);
      adc_rst_n = 1'b1;
      #(CORE_RELEASE - $realtime);
      core_rst_n = 1'b1;
      #(AXI_RELEASE - $realtime);
      axi_rst_n = 1'b1;

      axi_read(12'h000, data, resp);
      if (data !== 32'd0 || resp !== 2'b00)
        fault($sformatf("CTRL reads %h with response %b after the AXI reset", data, resp));
      axi_write(12'h040, 32'h11131101);
      axi_write(12'h044, 32'h31103113);
      axi_write(12'h008, 32'd0);

      // ENABLE ahead of a pair boundary, so that the next pair is searched
      wait (count_edges - COUNT_EDGE >= ENABLE_CHIP);
      axi_write(12'h000, 32'd1);
      quiet   = 1'b0;
      records = 0;

      while (records < 2 && cycles < ORDER_CYCLES)
        @(posedge core_clk);
      if (records < 2)
        fault("fewer than two records came after ENABLE");
      repeat (50)
        @(posedge core_clk);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  string  run_name;
  string  start_name;
  integer state;
  reg     known;

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "together";
    if ($value$plusargs("run=order_%s", start_name)) begin
      known = start_name == "x";
      for (state = 0; state < 8; state = state + 1)
        if (start_name == $sformatf("%03b", state[2:0])) begin
          deposit_start(state[2:0]);
          known = 1'b1;
        end
      if (known)
        run_order;
      else
        fault({"no power-up state named ", start_name});
    end else if (run_name == "together")
      run_together;
    else
      fault("unknown run, +run=together or +run=order_x or +run=order_000 to order_111");

    $display("%0s: %0d cycles, %0d records, %0d unknown outputs, %0d faults", run_name, cycles, records, unknowns,
             faults);
    if (unknowns == 0 && faults == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish(0);
  end

endmodule
