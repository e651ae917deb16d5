// ---------------------------------------------------------------------------
// axi_regs_tb.sv : testbench of the AXI4-Lite slave and register file
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module axi_regs_tb;

  import acq_pkg::*;

  localparam int  TRANSFERS      = 12000;
  localparam int  SETTLE         = 8;
  localparam int  MAX_ERRORS     = 20;
  localparam int  WATCHDOG       = 600000;
  localparam int  TRANSFER_LIMIT = 64;
  localparam real CORE_PERIOD    = 0.8889;
  localparam real CORE_DRIVE     = 0.1;
  localparam real AXI_DRIVE      = 0.2;
  localparam int  CODE_WORDS     = 8;

  // -------------------------------------------------------------------------
  // Ports of the register file
  // -------------------------------------------------------------------------

  logic                      core_clk        = 1'b0;
  logic                      axi_clk         = 1'b0;
  logic                      rst_n           = 1'b0;
  logic                      reset_async_n   = 1'b0;
  logic                      reset_ending;
  logic [11:0]               s_axi_awaddr    = '0;
  logic                      s_axi_awvalid   = 1'b0;
  logic                      s_axi_awready;
  logic [31:0]               s_axi_wdata     = '0;
  logic [3:0]                s_axi_wstrb     = '0;
  logic                      s_axi_wvalid    = 1'b0;
  logic                      s_axi_wready;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready    = 1'b0;
  logic [11:0]               s_axi_araddr    = '0;
  logic                      s_axi_arvalid   = 1'b0;
  logic                      s_axi_arready;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready    = 1'b0;
  logic [1:0]                status_state    = '0;
  logic                      status_presence = 1'b0;
  logic                      drop            = 1'b0;
  logic                      apply_taken     = 1'b0;
  logic                      ctrl_enable;
  logic                      ctrl_replay;
  logic                      ctrl_gate_open;
  logic                      apply_pending;
  logic [7:0]                dwell_length;
  logic [15:0]               threshold;
  logic [PRESENCE_WIDTH-1:0] presence_threshold;
  logic [2*CODE_LENGTH-1:0]  code;

  axi_regs dut (
    .clk                (axi_clk),
    .rst_n              (rst_n),
    .reset_async_n      (reset_async_n),
    .reset_ending       (reset_ending),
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
    .apply_taken        (apply_taken),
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

  string       test_name = "axi_regs";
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

  // The AXI clock rises in the time step of every second core rising edge,
  // made in one process so that both domains sample from before the edge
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

  // First flop of the AXI reset pipeline, one edge ahead of rst_n
  always @(posedge axi_clk)
    reset_ending <= reset_async_n;

  // -------------------------------------------------------------------------
  // Reference
  // -------------------------------------------------------------------------

  typedef struct {
    logic [2:0]                ctrl;
    logic                      apply_pending;
    logic                      overflow;
    logic [15:0]               drop_count;
    logic [7:0]                dwell;
    logic [15:0]               threshold;
    logic [PRESENCE_WIDTH-1:0] presence;
    logic [31:0]               code [CODE_WORDS];
  } registers_t;

  registers_t  model;
  bit          bvalid_model  = 1'b0;
  bit          rvalid_model  = 1'b0;
  logic [1:0]  bresp_model   = '0;
  logic [1:0]  rresp_model   = '0;
  logic [31:0] rdata_model   = '0;
  bit          awready_last  = 1'b0;
  bit          arready_last  = 1'b0;
  int          write_offered = 0;
  int          read_offered  = 0;

  // Coverage of the collisions
  int          same_cycle      = 0;
  int          same_address    = 0;
  int          read_after      = 0;
  int          apply_taken_hit = 0;
  int          apply_taken_off = 0;
  int          reads_in_bwait  = 0;
  int          writes_in_rwait = 0;
  int          status_reads    = 0;
  int          reset_offers    = 0;
  int          ctrl_holds      = 0;
  int          writes          = 0;
  int          reads           = 0;
  logic [11:0] last_write      = '0;
  longint      last_write_edge = -10;
  longint      axi_edges       = 0;
  bit          async_last      = 1'b0;
  bit          ctrl_known      = 1'b0;

  function automatic registers_t reset_registers();
    registers_t value;
    value.ctrl          = '0;
    value.apply_pending = 1'b0;
    value.overflow      = 1'b0;
    value.drop_count    = '0;
    value.dwell         = DWELL_RESET;
    value.threshold     = THRESHOLD_RESET;
    value.presence      = PRESENCE_THRESHOLD_RESET;
    foreach (value.code[i])
      value.code[i] = '0;
    return value;
  endfunction

  function automatic bit mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return 1'b0;
    return address inside {ADDR_CTRL, ADDR_STATUS, ADDR_DWELL, ADDR_THRESHOLD, ADDR_PRESENCE_THRESHOLD,
                           ADDR_DROP_COUNT} || (address >= ADDR_CODE0 && address < ADDR_CODE0 + 4 * CODE_WORDS);
  endfunction

  function automatic logic [31:0] read_model(input logic [11:0] address);
    if (!mapped(address))
      return '0;
    case (address)
      ADDR_CTRL:               return {29'd0, model.ctrl};
      ADDR_STATUS:             return {27'd0, model.apply_pending, model.overflow, status_presence, status_state};
      ADDR_DWELL:              return {24'd0, model.dwell};
      ADDR_THRESHOLD:          return {16'd0, model.threshold};
      ADDR_PRESENCE_THRESHOLD: return {8'd0, model.presence};
      ADDR_DROP_COUNT:         return {16'd0, model.drop_count};
      default:                 return model.code[address[4:2]];
    endcase
  endfunction

  // Byte lanes of the RW registers. CODE7 [31:30] hold no chip.
  function automatic logic [31:0] written(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe,
                                          input logic [31:0] field);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result & field;
  endfunction

  // The outputs of the cycle are judged, then the coming AXI edge is taken:
  // a read returns the registers from before the edge, whatever the write
  // of the same edge does
  always @(negedge core_clk) begin
    bit          port_enable;
    bit          write_fire;
    bit          read_fire;
    bit          ctrl_write;
    logic [2:0]  ctrl;
    logic [31:0] value;
    if (axi_clk === 1'b0 && cycles > 2) begin
      axi_edges   = axi_edges + 1;
      port_enable = reset_async_n && rst_n;
      check_outputs(port_enable);
      write_fire = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
      read_fire  = s_axi_arready && s_axi_arvalid;

      if (write_fire && bvalid_model)
        fail("a write is taken before BREADY was seen for the previous one");
      if (read_fire && rvalid_model)
        fail("a read is taken before RREADY was seen for the previous one");
      if (s_axi_awready && awready_last)
        fail("AWREADY is high in two cycles in a row");
      if (s_axi_arready && arready_last)
        fail("ARREADY is high in two cycles in a row");
      awready_last = s_axi_awready;
      arready_last = s_axi_arready;

      // Each channel takes its transfer at the second edge at which it is
      // offered with no response of its own waiting, whatever the other
      // channel does
      write_offered = (port_enable && !write_fire && !bvalid_model && s_axi_awvalid && s_axi_wvalid)
                    ? write_offered + 1 : 0;
      read_offered  = (port_enable && !read_fire && !rvalid_model && s_axi_arvalid) ? read_offered + 1 : 0;
      if (write_offered >= 2)
        fail($sformatf("a write offered for %0d cycles is not taken (BVALID %b, RVALID %b)", write_offered,
                       s_axi_bvalid, s_axi_rvalid));
      if (read_offered >= 2)
        fail($sformatf("a read offered for %0d cycles is not taken (BVALID %b, RVALID %b)", read_offered,
                       s_axi_bvalid, s_axi_rvalid));

      if (read_fire) begin
        rdata_model = read_model(s_axi_araddr);
        rresp_model = mapped(s_axi_araddr) ? 2'b00 : 2'b10;
        reads       = reads + 1;
        if (write_fire) begin
          same_cycle = same_cycle + 1;
          if (s_axi_araddr == s_axi_awaddr)
            same_address = same_address + 1;
        end else if (axi_edges - last_write_edge <= 2 && s_axi_araddr == last_write)
          read_after = read_after + 1;
        if (s_axi_araddr == ADDR_STATUS)
          status_reads = status_reads + 1;
        if (bvalid_model)
          reads_in_bwait = reads_in_bwait + 1;
      end
      if (write_fire && rvalid_model)
        writes_in_rwait = writes_in_rwait + 1;

      // Handshake state
      if (!rst_n) begin
        bvalid_model = 1'b0;
        rvalid_model = 1'b0;
      end else begin
        if (write_fire) begin
          bvalid_model = 1'b1;
          bresp_model  = mapped(s_axi_awaddr) ? 2'b00 : 2'b10;
        end else if (s_axi_bready)
          bvalid_model = 1'b0;
        if (read_fire)
          rvalid_model = 1'b1;
        else if (s_axi_rready)
          rvalid_model = 1'b0;
      end

      // Registers. CTRL keeps its outputs through the reset and clears at
      // its last edge, the second at which the synchronizer output is high.
      if (!rst_n) begin
        ctrl  = model.ctrl;
        model = reset_registers();
        if (!async_last)
          model.ctrl = ctrl;
        else if (ctrl_known && ctrl != 3'b000)
          ctrl_holds = ctrl_holds + 1;
        if (async_last)
          ctrl_known = 1'b1;
      end else begin
        ctrl_write = write_fire && s_axi_awaddr == ADDR_CTRL && s_axi_wstrb[0];
        if (ctrl_write)
          model.ctrl = s_axi_wdata[2:0];
        if (ctrl_write && s_axi_wdata[CTRL_APPLY]) begin
          model.apply_pending = 1'b1;
          if (apply_taken)
            apply_taken_hit = apply_taken_hit + 1;
        end else if (apply_taken) begin
          model.apply_pending = 1'b0;
          apply_taken_off = apply_taken_off + 1;
        end
        if (ctrl_write && s_axi_wdata[CTRL_CLEAR]) begin
          model.drop_count = {15'd0, drop};
          model.overflow   = drop;
        end else if (drop) begin
          model.drop_count = model.drop_count + 16'(model.drop_count != 16'hFFFF);
          model.overflow   = 1'b1;
        end
        if (write_fire && mapped(s_axi_awaddr)) begin
          writes          = writes + 1;
          last_write      = s_axi_awaddr;
          last_write_edge = axi_edges;
          case (s_axi_awaddr)
            ADDR_DWELL:              model.dwell = 8'(written(32'(model.dwell), s_axi_wdata, s_axi_wstrb, 32'hFF));
            ADDR_THRESHOLD:          model.threshold = 16'(written(32'(model.threshold), s_axi_wdata, s_axi_wstrb,
                                                                  32'hFFFF));
            ADDR_PRESENCE_THRESHOLD: model.presence = 24'(written(32'(model.presence), s_axi_wdata, s_axi_wstrb,
                                                                 32'hFF_FFFF));
            ADDR_CTRL, ADDR_STATUS, ADDR_DROP_COUNT: ;
            default: begin
              value = written(model.code[s_axi_awaddr[4:2]], s_axi_wdata, s_axi_wstrb,
                              s_axi_awaddr[4:2] == 3'(CODE_WORDS - 1) ? 32'h3FFF_FFFF : 32'hFFFF_FFFF);
              model.code[s_axi_awaddr[4:2]] = value;
            end
          endcase
        end
      end
      async_last = reset_async_n;
    end
  end

  task automatic check_outputs(input bit port_enable);
    logic [2*CODE_LENGTH-1:0] code_expected;
    for (int i = 0; i < CODE_LENGTH; i++)
      code_expected[2*i +: 2] = model.code[i / 16][2*(i % 16) +: 2];
    if (!port_enable && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready or valid high in reset (aw %b w %b ar %b b %b r %b)", s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (s_axi_awready !== s_axi_wready)
      fail($sformatf("AWREADY %b and WREADY %b differ", s_axi_awready, s_axi_wready));
    if (s_axi_bvalid !== (bvalid_model && port_enable))
      fail($sformatf("BVALID %b, expected %b", s_axi_bvalid, bvalid_model && port_enable));
    else if (s_axi_bvalid && s_axi_bresp !== bresp_model)
      fail($sformatf("BRESP %b, expected %b", s_axi_bresp, bresp_model));
    if (s_axi_rvalid !== (rvalid_model && port_enable))
      fail($sformatf("RVALID %b, expected %b", s_axi_rvalid, rvalid_model && port_enable));
    else if (s_axi_rvalid && (s_axi_rdata !== rdata_model || s_axi_rresp !== rresp_model))
      fail($sformatf("read data %08h %b, expected %08h %b", s_axi_rdata, s_axi_rresp, rdata_model, rresp_model));
    if (ctrl_known && {ctrl_gate_open, ctrl_replay, ctrl_enable} !== model.ctrl)
      fail($sformatf("CTRL outputs %b, expected %b", {ctrl_gate_open, ctrl_replay, ctrl_enable}, model.ctrl));
    if (apply_pending !== model.apply_pending)
      fail($sformatf("apply_pending %b, expected %b", apply_pending, model.apply_pending));
    if (dwell_length !== model.dwell || threshold !== model.threshold || presence_threshold !== model.presence)
      fail($sformatf("staging outputs %02h %04h %06h, expected %02h %04h %06h", dwell_length, threshold,
                     presence_threshold, model.dwell, model.threshold, model.presence));
    if (code !== code_expected)
      fail("staging code differs from the CODE registers");
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic after_axi_edge();
    @(posedge axi_clk);
    #(AXI_DRIVE);
  endtask

  task automatic before_axi_edge();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  // Addresses near the one last written now and then, so that reads and
  // writes of one register meet
  function automatic logic [11:0] random_address();
    logic [31:0] random;
    random = next_random();
    case (random[3:0])
      0, 1:    return ADDR_CTRL;
      2:       return ADDR_STATUS;
      3:       return ADDR_DWELL;
      4:       return ADDR_THRESHOLD;
      5:       return ADDR_PRESENCE_THRESHOLD;
      6:       return ADDR_DROP_COUNT;
      7, 8:    return ADDR_CODE0 + 12'(4 * random[6:4]);
      9:       return random[11:0];
      10:      return 12'h018 + 12'(random[5:4]);
      default: return last_write;
    endcase
  endfunction

  // CTRL writes carry APPLY often and CLEAR now and then
  function automatic logic [31:0] random_data(input logic [11:0] address);
    logic [31:0] random;
    random = next_random();
    if (address == ADDR_CTRL)
      return {random[31:5], random[4] | random[7], random[3] & random[8], random[2:0]};
    return random;
  endfunction

  bit stop_masters = 1'b0;
  int write_done   = 0;
  int read_done    = 0;

  // Address and data in either order, BREADY late now and then
  task automatic write_master();
    logic [31:0] random;
    int          waited;
    bit          taken;
    while (!stop_masters) begin
      random = next_random();
      repeat (int'(random[1:0] == 2'd0 ? random[4:2] : 3'd0))
        after_axi_edge();
      after_axi_edge();
      s_axi_awaddr  = random_address();
      s_axi_wdata   = random_data(s_axi_awaddr);
      s_axi_wstrb   = random[8] ? 4'hF : random[12:9];
      s_axi_awvalid = random[13] || !random[14];
      s_axi_wvalid  = !random[13] || !random[14];
      s_axi_bready  = 1'b0;
      waited        = 0;
      taken         = 1'b0;
      while (!taken) begin
        before_axi_edge();
        taken = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
        after_axi_edge();
        waited = waited + 1;
        if (waited == 1 + int'(random[16:15])) begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid  = 1'b1;
        end
        if (waited > TRANSFER_LIMIT) begin
          fail($sformatf("write to %03h is never taken", s_axi_awaddr));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      repeat (int'(random[18:17] == 2'd0 ? random[21:19] : 3'd0))
        after_axi_edge();
      s_axi_bready = 1'b1;
      waited = 0;
      do begin
        before_axi_edge();
        taken  = s_axi_bvalid;
        waited = waited + 1;
        after_axi_edge();
      end while (!taken && waited <= TRANSFER_LIMIT && rst_n);
      s_axi_bready = 1'b0;
      write_done = write_done + 1;
    end
  endtask

  task automatic read_master();
    logic [31:0] random;
    int          waited;
    bit          taken;
    while (!stop_masters) begin
      random = next_random();
      repeat (int'(random[1:0] == 2'd0 ? random[4:2] : 3'd0))
        after_axi_edge();
      after_axi_edge();
      s_axi_araddr  = random_address();
      s_axi_arvalid = 1'b1;
      s_axi_rready  = 1'b0;
      waited        = 0;
      taken         = 1'b0;
      while (!taken) begin
        before_axi_edge();
        taken = s_axi_arready && s_axi_arvalid;
        after_axi_edge();
        waited = waited + 1;
        if (waited > TRANSFER_LIMIT) begin
          fail($sformatf("read of %03h is never taken", s_axi_araddr));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      repeat (int'(random[6:5] == 2'd0 ? random[9:7] : 3'd0))
        after_axi_edge();
      s_axi_rready = 1'b1;
      waited = 0;
      do begin
        before_axi_edge();
        taken  = s_axi_rvalid;
        waited = waited + 1;
        after_axi_edge();
      end while (!taken && waited <= TRANSFER_LIMIT && rst_n);
      s_axi_rready = 1'b0;
      read_done = read_done + 1;
    end
  endtask

  // The core shows apply_taken and drop for two core cycles, so each spans
  // exactly one AXI edge, at either phase of the divided clock
  int apply_taken_count = 0;
  int drop_count        = 0;

  always @(posedge core_clk) begin
    logic [31:0] random;
    #(CORE_DRIVE);
    random = next_random();
    if (apply_taken_count > 0)
      apply_taken_count = apply_taken_count - 1;
    else if (random[5:0] == 6'd0)
      apply_taken_count = 2;
    apply_taken = apply_taken_count > 0;
    if (drop_count > 0)
      drop_count = drop_count - 1;
    else if (random[12:6] == 7'd0)
      drop_count = 2;
    drop = drop_count > 0;
    if (axi_clk) begin
      status_state    = random[14:13];
      status_presence = random[15];
    end
  end

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // The synchronizer output falls at once and the logic is held two edges
  // later, and both rise two edges apart at the release. Transfers in
  // progress are cut, and those offered through the release are taken after it.
  task automatic axi_reset(input int length);
    after_axi_edge();
    reset_async_n = 1'b0;
    repeat (2)
      after_axi_edge();
    rst_n = 1'b0;
    repeat (length)
      after_axi_edge();
    if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
      reset_offers = reset_offers + 1;
    reset_async_n = 1'b1;
    repeat (2)
      after_axi_edge();
    rst_n = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Sequencer and watchdog
  // -------------------------------------------------------------------------

  initial begin
    logic [31:0] random;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "axi_regs";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'hA11C_E5E5 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;
    model = reset_registers();

    clocks_on = 1'b1;
    core_cycles(SETTLE);
    #(CORE_DRIVE);
    reset_async_n = 1'b1;
    core_cycles(4);
    #(CORE_DRIVE);
    rst_n = 1'b1;
    core_cycles(SETTLE);

    fork
      write_master();
      read_master();
    join_none
    while (write_done + read_done < TRANSFERS) begin
      random = next_random();
      core_cycles(200 + int'(random[9:0]));
      if (random[12:10] == 3'd0)
        axi_reset(1 + int'(random[15:13]));
    end
    stop_masters = 1'b1;
    core_cycles(4 * TRANSFER_LIMIT);

    if (same_cycle < 20 || same_address < 5 || read_after < 5 || apply_taken_hit == 0 || apply_taken_off == 0
        || reads_in_bwait == 0 || writes_in_rwait == 0 || status_reads == 0 || reset_offers == 0
        || ctrl_holds == 0)
      fail($sformatf("too little checked: %0d writes and reads in one cycle (%0d at one address), %0d reads just after a write of the address, %0d APPLY and %0d other cycles with apply_taken, %0d reads while BVALID waits, %0d writes while RVALID waits, %0d STATUS reads, %0d transfers offered through a reset release, %0d resets with CTRL set",
                     same_cycle, same_address, read_after, apply_taken_hit, apply_taken_off, reads_in_bwait,
                     writes_in_rwait, status_reads, reset_offers, ctrl_holds));
    $display("%s: seed %0d, %0d writes and %0d reads taken, %0d in one cycle (%0d at one address), %0d reads just after a write of the address, %0d APPLY and %0d other cycles with apply_taken, %0d reads while BVALID waits, %0d writes while RVALID waits, %0d transfers offered through a reset release, %0d resets with CTRL set, %0d errors",
             test_name, seed, writes, reads, same_cycle, same_address, read_after, apply_taken_hit, apply_taken_off,
             reads_in_bwait, writes_in_rwait, reset_offers, ctrl_holds, errors);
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
