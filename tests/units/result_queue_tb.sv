// ---------------------------------------------------------------------------
// result_queue_tb.sv : testbench of the result queue and drop counter
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module result_queue_tb;

  import acq_pkg::*;

  localparam int  TRAFFIC_CYCLES = 24000;
  localparam int  SATURATION     = 65535;
  localparam int  SETTLE         = 8;
  localparam int  MAX_ERRORS     = 20;
  localparam int  WATCHDOG       = 600000;
  localparam real CORE_PERIOD    = 0.8889;
  localparam real CORE_DRIVE     = 0.1;
  localparam real AXI_DRIVE      = 0.2;

  // -------------------------------------------------------------------------
  // Ports of the result queue and the register file
  // -------------------------------------------------------------------------

  logic                      core_clk      = 1'b0;
  logic                      axi_clk       = 1'b0;
  logic                      core_rst_n    = 1'b0;
  logic                      core_async_n  = 1'b0;
  logic                      axi_rst_n     = 1'b0;
  logic                      axi_async_n   = 1'b0;
  logic                      gate_open     = 1'b0;
  logic                      push          = 1'b0;
  logic [63:0]               record        = '0;
  logic                      det_ready     = 1'b0;
  logic                      det_valid;
  logic [63:0]               det_data;
  logic                      drop;
  logic [11:0]               s_axi_awaddr  = '0;
  logic                      s_axi_awvalid = 1'b0;
  logic                      s_axi_awready;
  logic [31:0]               s_axi_wdata   = '0;
  logic [3:0]                s_axi_wstrb   = '0;
  logic                      s_axi_wvalid  = 1'b0;
  logic                      s_axi_wready;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready  = 1'b1;
  logic [11:0]               s_axi_araddr  = '0;
  logic                      s_axi_arvalid = 1'b0;
  logic                      s_axi_arready;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready  = 1'b1;
  logic [1:0]                status_state    = '0;
  logic                      status_presence = 1'b0;
  logic                      ctrl_enable;
  logic                      ctrl_replay;
  logic                      ctrl_gate_open;
  logic                      apply_pending;
  logic [7:0]                dwell_length;
  logic [15:0]               threshold;
  logic [PRESENCE_WIDTH-1:0] presence_threshold;
  logic [2*CODE_LENGTH-1:0]  code;

  result_queue u_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .reset_async_n (core_async_n),
    .gate_open     (gate_open),
    .scan_en       (1'b0),
    .push          (push),
    .record        (record),
    .det_ready     (det_ready),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .drop          (drop)
  );

  axi_regs u_regs (
    .clk                (axi_clk),
    .rst_n              (axi_rst_n),
    .reset_async_n      (axi_async_n),
    .scan_en            (1'b0),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .status_state       (status_state),
    .status_presence    (status_presence),
    .drop               (drop),
    .apply_taken        (1'b0),
    .ctrl_enable        (ctrl_enable),
    .ctrl_replay        (ctrl_replay),
    .ctrl_gate_open     (ctrl_gate_open),
    .apply_pending      (apply_pending),
    .dwell_length       (dwell_length),
    .threshold          (threshold),
    .presence_threshold (presence_threshold),
    .code               (code)
  );

  // -------------------------------------------------------------------------
  // Clocks and run state
  // -------------------------------------------------------------------------

  string       test_name = "result_queue";
  int          seed      = 1;
  bit          clocks_on = 1'b0;
  longint      cycles    = 0;
  int          errors    = 0;
  logic [31:0] random_state;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycles, text);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // The AXI clock is the core clock divided by two, with its rising edge
  // in the time step of every second core rising edge, as the engine's
  // balanced trees give it. Both edges are made in one process so that
  // every flop of either domain samples the values from before the edge.
  initial begin : clocks
    real next;
    wait (clocks_on);
    next = CORE_PERIOD / 2.0;
    forever begin
      #(next - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        axi_clk = ~axi_clk;
      next = next + CORE_PERIOD / 2.0;
    end
  end

  always @(posedge core_clk)
    cycles <= cycles + 1;

  // -------------------------------------------------------------------------
  // Reference
  // -------------------------------------------------------------------------

  logic [63:0] queue_model [$];
  logic [1:0]  drop_model      = '0;
  int          count_model     = 0;
  bit          overflow_model  = 1'b0;
  logic [31:0] read_expected   = '0;
  logic [11:0] read_address    = '0;
  bit          read_checked    = 1'b1;

  // Coverage of the collisions
  longint      drops           = 0;
  int          full_stores     = 0;
  int          clear_drops [2] = '{0, 0};
  int          clear_pops      = 0;
  int          read_drops      = 0;
  int          reset_pushes    = 0;
  int          axi_reset_drops = 0;
  int          saturated_reads = 0;

  // Everything is judged between edges, from the inputs and state of the
  // cycle, and the model then takes the coming rising edge
  always @(negedge core_clk) begin
    bit expected_valid;
    bit pop;
    bit dropped;
    expected_valid = queue_model.size() > 0 && core_async_n && core_rst_n;
    if (cycles > 2) begin
      if (det_valid !== expected_valid)
        fail($sformatf("det_valid %b, expected %b (%0d records held, resets %b %b)", det_valid, expected_valid,
                       queue_model.size(), core_async_n, core_rst_n));
      else if (expected_valid && det_data !== queue_model[0])
        fail($sformatf("det_data %016h, expected %016h", det_data, queue_model[0]));
      if (drop !== (|drop_model))
        fail($sformatf("drop %b, expected %b", drop, |drop_model));
    end

    if (axi_clk === 1'b0)
      axi_edge(|drop_model);

    pop     = expected_valid && det_ready;
    dropped = 1'b0;
    if (!core_rst_n) begin
      if (push)
        reset_pushes = reset_pushes + 1;
      queue_model.delete();
      drop_model = '0;
    end else begin
      if (pop)
        void'(queue_model.pop_front());
      if (push && queue_model.size() < QUEUE_DEPTH) begin
        if (pop && queue_model.size() == QUEUE_DEPTH - 1)
          full_stores = full_stores + 1;
        queue_model.push_back(record);
      end else if (push) begin
        dropped = 1'b1;
        drops   = drops + 1;
      end
      drop_model = {drop_model[0], dropped};
    end
  end

  // The register file counts the drop pulse at the AXI edge that it spans.
  // A CLEAR at that edge leaves the count at 1. A read returns the value
  // from before the edge at which it is taken.
  task automatic axi_edge(input bit drop_seen);
    bit         port_enable;
    bit         write_fire;
    bit         read_fire;
    bit         clear;
    port_enable = axi_async_n && axi_rst_n;
    if (!port_enable && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready or valid high in reset (aw %b w %b ar %b b %b r %b)", s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    write_fire = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
    read_fire  = s_axi_arready && s_axi_arvalid;
    clear      = write_fire && s_axi_awaddr == ADDR_CTRL && s_axi_wstrb[0] && s_axi_wdata[CTRL_CLEAR];

    if (read_fire) begin
      read_address  = s_axi_araddr;
      read_checked  = 1'b0;
      read_expected = '0;
      if (s_axi_araddr == ADDR_DROP_COUNT)
        read_expected = 32'(count_model);
      else if (s_axi_araddr == ADDR_STATUS)
        read_expected = {27'd0, 1'b0, overflow_model, status_presence, status_state};
      if (drop_seen && axi_rst_n)
        read_drops = read_drops + 1;
      if (count_model == SATURATION && s_axi_araddr == ADDR_DROP_COUNT)
        saturated_reads = saturated_reads + 1;
    end

    if (!axi_rst_n) begin
      if (drop_seen)
        axi_reset_drops = axi_reset_drops + 1;
      count_model    = 0;
      overflow_model = 1'b0;
    end else if (clear) begin
      if (drop_seen)
        clear_drops[drop_model[0]] = clear_drops[drop_model[0]] + 1;
      if (det_valid && det_ready)
        clear_pops = clear_pops + 1;
      count_model    = int'(drop_seen);
      overflow_model = drop_seen;
    end else if (drop_seen) begin
      count_model    = count_model < SATURATION ? count_model + 1 : SATURATION;
      overflow_model = 1'b1;
    end
  endtask

  // -------------------------------------------------------------------------
  // AXI master
  // -------------------------------------------------------------------------

  task automatic before_axi_edge();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic after_axi_edge();
    @(posedge axi_clk);
    #(AXI_DRIVE);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit taken;
    after_axi_edge();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    do begin
      before_axi_edge();
      taken = s_axi_awready && s_axi_wready;
      after_axi_edge();
    end while (!taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    do
      before_axi_edge();
    while (!s_axi_bvalid);
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write to %03h answers %b", address, s_axi_bresp));
    after_axi_edge();
  endtask

  // Returns the data, which the model has already judged
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit taken;
    after_axi_edge();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      before_axi_edge();
      taken = s_axi_arready;
      after_axi_edge();
    end while (!taken);
    s_axi_arvalid = 1'b0;
    do
      before_axi_edge();
    while (!s_axi_rvalid);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("read of %03h answers %b", address, s_axi_rresp));
    if (s_axi_rdata !== read_expected)
      fail($sformatf("read of %03h gives %08h, expected %08h", address, s_axi_rdata, read_expected));
    read_checked = 1'b1;
    after_axi_edge();
  endtask

  task automatic clear_drops_now();
    axi_write(ADDR_CTRL, 32'd1 << CTRL_CLEAR);
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  // Records arrive at least two core cycles apart, the length of the drop
  // pulse. The engine sends one a symbol at most.
  int  push_gap_min   = 2;
  int  push_gap_range = 8;
  int  ready_mode     = 0;
  bit  pushing        = 1'b0;
  int  since_push     = 0;

  always @(posedge core_clk) begin
    logic [31:0] random;
    #(CORE_DRIVE);
    random = next_random();
    since_push = since_push + 1;
    push = 1'b0;
    if (pushing && since_push >= push_gap_min
        && (push_gap_range == 0 || random[7:0] < 8'(256 / (push_gap_range + 1)))) begin
      push       = 1'b1;
      record     = {next_random(), next_random()};
      since_push = 0;
    end
    case (ready_mode)
      0:       det_ready = 1'b0;
      1:       det_ready = 1'b1;
      2:       det_ready = random[8];
      default: det_ready = random[11:9] == 3'd0;
    endcase
    if (random[20:14] == 7'd0)
      gate_open = !gate_open;
    if (axi_clk) begin
      status_state    = random[22:21];
      status_presence = random[23];
    end
  end

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // The synchronizer output falls at once and the domain's logic is held two
  // edges later, and both rise two edges apart at the release
  task automatic core_reset(input int length);
    @(posedge core_clk);
    #(CORE_DRIVE);
    core_async_n = 1'b0;
    core_cycles(2);
    #(CORE_DRIVE);
    core_rst_n = 1'b0;
    core_cycles(length);
    #(CORE_DRIVE);
    core_async_n = 1'b1;
    core_cycles(2);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int length);
    after_axi_edge();
    axi_async_n = 1'b0;
    repeat (2)
      after_axi_edge();
    axi_rst_n = 1'b0;
    repeat (length)
      after_axi_edge();
    axi_async_n = 1'b1;
    repeat (2)
      after_axi_edge();
    axi_rst_n = 1'b1;
  endtask

  // Random records, readiness, reads and clears
  task automatic run_traffic(input int length);
    logic [31:0] random;
    logic [31:0] data;
    longint      stop;
    stop    = cycles + length;
    pushing = 1'b1;
    while (cycles < stop) begin
      random = next_random();
      if (random[3:0] == 4'd0)
        ready_mode = int'(random[5:4]);
      push_gap_range = random[6] ? 0 : 8;
      case (random[9:7])
        0, 1:    clear_drops_now();
        2:       axi_read(ADDR_STATUS, data);
        default: axi_read(ADDR_DROP_COUNT, data);
      endcase
      core_cycles(int'(random[13:10]));
    end
    pushing    = 1'b0;
    ready_mode = 1;
    core_cycles(SETTLE);
  endtask

  // The queue full and det_ready low, records dropped two to three cycles
  // apart until the count has saturated, read near the limit and beyond
  task automatic run_saturation();
    logic [31:0] data;
    logic [31:0] status;
    longint      start;
    clear_drops_now();
    ready_mode     = 0;
    push_gap_min   = 2;
    push_gap_range = 1;
    pushing        = 1'b1;
    start          = drops;
    wait (drops - start >= SATURATION - 40);
    while (drops - start < SATURATION + 40)
      axi_read(ADDR_DROP_COUNT, data);
    wait (drops - start >= SATURATION + 2000);
    axi_read(ADDR_DROP_COUNT, data);
    axi_read(ADDR_STATUS, status);
    if (data !== 32'(SATURATION) || !status[STATUS_OVERFLOW])
      fail($sformatf("DROP_COUNT %0d and OVERFLOW %0d after %0d drops, expected %0d and 1", data,
                     status[STATUS_OVERFLOW], drops - start, SATURATION));
    axi_read(ADDR_DROP_COUNT, data);
    if (data !== 32'(SATURATION))
      fail($sformatf("DROP_COUNT %0d on a second read at saturation", data));

    // A clear while records are still dropped, then one without
    clear_drops_now();
    axi_read(ADDR_DROP_COUNT, data);
    if (data >= 32'd16)
      fail($sformatf("DROP_COUNT %0d just after CTRL.CLEAR at saturation", data));
    pushing = 1'b0;
    core_cycles(SETTLE);
    clear_drops_now();
    axi_read(ADDR_DROP_COUNT, data);
    axi_read(ADDR_STATUS, status);
    if (data !== 32'd0 || status[STATUS_OVERFLOW])
      fail($sformatf("DROP_COUNT %0d and OVERFLOW %0d after CTRL.CLEAR", data, status[STATUS_OVERFLOW]));
    push_gap_range = 8;
  endtask

  // A core reset with records held, offered and taken around it
  task automatic run_core_reset();
    logic [31:0] random;
    random         = next_random();
    ready_mode     = 2;
    push_gap_range = 0;
    pushing        = 1'b1;
    core_cycles(40 + int'(random[4:0]));
    core_reset(6 + int'(random[7:5]));
    core_cycles(40);
    pushing    = 1'b0;
    ready_mode = 1;
    core_cycles(SETTLE);
  endtask

  // An AXI reset while records are dropped
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [31:0] random;
    random         = next_random();
    ready_mode     = 0;
    push_gap_range = 0;
    pushing        = 1'b1;
    core_cycles(60);
    axi_reset(4 + int'(random[2:0]));
    axi_read(ADDR_DROP_COUNT, data);
    core_cycles(40);
    axi_read(ADDR_DROP_COUNT, data);
    pushing    = 1'b0;
    ready_mode = 1;
    core_cycles(SETTLE);
  endtask

  // -------------------------------------------------------------------------
  // Sequencer and watchdog
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "result_queue";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h5EED_D20F ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;

    clocks_on = 1'b1;
    core_cycles(SETTLE);
    #(CORE_DRIVE);
    core_async_n = 1'b1;
    axi_async_n  = 1'b1;
    core_cycles(2);
    #(CORE_DRIVE);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    core_cycles(SETTLE);

    run_traffic(TRAFFIC_CYCLES / 2);
    run_core_reset();
    run_axi_reset();
    run_saturation();
    run_traffic(TRAFFIC_CYCLES / 2);
    run_core_reset();
    run_axi_reset();

    if (full_stores == 0 || clear_drops[0] == 0 || clear_drops[1] == 0 || clear_pops == 0 || read_drops == 0
        || reset_pushes == 0 || axi_reset_drops == 0 || saturated_reads < 3)
      fail($sformatf("too little checked: %0d stores at a full queue with a record taken, %0d and %0d clears in a drop's AXI cycle, %0d clears while a record leaves, %0d reads in a drop's AXI cycle, %0d records offered in reset, %0d drops in an AXI reset, %0d reads at saturation",
                     full_stores, clear_drops[0], clear_drops[1], clear_pops, read_drops, reset_pushes,
                     axi_reset_drops, saturated_reads));
    $display("%s: seed %0d, %0d drops, %0d stores at a full queue with a record taken, %0d and %0d clears in a drop's AXI cycle, %0d clears while a record leaves, %0d reads in a drop's AXI cycle, %0d records offered in reset, %0d drops in an AXI reset, %0d reads at saturation, %0d errors",
             test_name, seed, drops, full_stores, clear_drops[0], clear_drops[1], clear_pops, read_drops,
             reset_pushes, axi_reset_drops, saturated_reads, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog_timer
    wait (clocks_on);
    while (cycles < WATCHDOG)
      @(posedge core_clk);
    fail($sformatf("watchdog: the run is still going after %0d core cycles", WATCHDOG));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
