// ---------------------------------------------------------------------------
// acq_tb.sv : self-checking testbench of the acquisition engine
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module acq_tb;

  import acq_pkg::*;

  // -------------------------------------------------------------------------
  // Case file layout
  // -------------------------------------------------------------------------

  localparam int WORDS         = 'h2000;
  localparam int HEADER        = 'h0000;
  localparam int CODES         = 'h0010;
  localparam int SEGMENTS      = 'h0040;
  localparam int COMMANDS      = 'h0200;
  localparam int RECORDS       = 'h1800;
  localparam int MAGIC         = 32'h41435100;

  localparam int OP_WAIT_ADC     = 'h01;
  localparam int OP_WAIT_CORE    = 'h02;
  localparam int OP_WAIT_RECORDS = 'h03;
  localparam int OP_WRITE        = 'h04;
  localparam int OP_READ         = 'h05;
  localparam int OP_WRITE_READ   = 'h06;
  localparam int OP_RESET        = 'h07;
  localparam int OP_READY        = 'h08;
  localparam int OP_LATENCY      = 'h09;
  localparam int OP_RATE         = 'h0A;
  localparam int OP_TOGGLES      = 'h0B;
  localparam int OP_JOIN         = 'h0C;
  localparam int OP_READY_AT     = 'h0D;
  localparam int OP_CLEAR_SWEEP  = 'h0E;
  localparam int OP_END          = 'h0F;
  localparam int OP_WAIT_STATE   = 'h10;
  localparam int OP_FIGURE       = 'h11;

  localparam int SEGMENT_GAP     = 0;
  localparam int SEGMENT_SIGNAL  = 1;
  localparam int SEGMENT_FULL    = 2;
  localparam int SEGMENT_REPEAT  = 3;
  localparam int SEGMENT_FIXED   = 4;

  localparam logic [23:0] GAP_CHIP = 24'h5A5A5A;

  localparam real ADC_PERIOD     = 2.0032;
  localparam real ADC_DRIVE      = 0.25;
  localparam real AXI_DRIVE      = 0.2;
  localparam real CORE_DRIVE     = 0.1;
  localparam int  AXI_TIMEOUT    = 2000;
  localparam int  MAX_MARKS      = 16;
  localparam int  MAX_ERRORS     = 20;

  // -------------------------------------------------------------------------
  // Ports of the engine
  // -------------------------------------------------------------------------

  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        adc_clk       = 1'b0;
  logic        adc_rst_n     = 1'b1;
  logic [23:0] adc_sample    = GAP_CHIP;
  logic        adc_valid     = 1'b0;
  logic        axi_rst_n     = 1'b1;
  logic        s_axi_aclk;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic        det_valid;
  logic        det_ready     = 1'b0;
  logic [63:0] det_data;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  logic [63:0] mem [WORDS];
  string       test_name     = "";
  real         core_period   = 0.8889;
  real         adc_phase     = 1.0;
  int          errors        = 0;
  longint      core_cycles   = 0;
  int          adc_edges     = 0;
  bit          clocks_on     = 1'b0;
  bit          finished      = 1'b0;
  bit          verbose       = 1'b0;

  int          segment_count = 0;
  int          command_words = 0;
  int          record_count  = 0;
  longint      watchdog      = 0;
  logic [63:0] checksum_expected = '0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycles, text);
  endtask

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Edge times are computed from the start, so that rounding to the time
  // precision never accumulates.
  initial begin : core_clock
    real next;
    wait (clocks_on);
    next = core_period / 2.0;
    forever begin
      #(next - $realtime);
      core_clk = ~core_clk;
      next = next + core_period / 2.0;
    end
  end

  initial begin : adc_clock
    real next;
    wait (clocks_on);
    next = adc_phase;
    forever begin
      #(next - $realtime);
      adc_clk = ~adc_clk;
      next = next + ADC_PERIOD / 2.0;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // -------------------------------------------------------------------------
  // ADC stimulus
  // -------------------------------------------------------------------------

  int          segment_index   = 0;
  int          segment_position = 0;
  int          segment_chips   = 0;
  logic [31:0] random_state    = 32'd1;
  logic [23:0] history [SYMBOL_CHIPS];
  int          history_count   = 0;
  logic [63:0] checksum        = '0;
  bit          program_done    = 1'b0;
  logic [23:0] last_chip       = '0;
  bit          have_last_chip  = 1'b0;
  int          toggles [CHIP_WIDTH];
  longint      edge_cycle [65536];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int code_chip(input int slot, input int index);
    logic [31:0] word;
    logic [1:0]  raw;
    word = mem[CODES + 8 * slot + index / 16][31:0];
    raw  = word[2 * (index % 16) +: 2];
    case (raw)
      CODE_PLUS:  return 1;
      CODE_MINUS: return -1;
      default:    return 0;
    endcase
  endfunction

  function automatic logic [5:0] clamp_sample(input int value);
    int limited;
    limited = value > 31 ? 31 : (value < -32 ? -32 : value);
    return limited[5:0];
  endfunction

  // Next entry of the ADC program: one per adc_clk edge
  task automatic next_entry(output logic valid, output logic [23:0] chip);
    logic [63:0] word;
    int          kind;
    int          length;
    int          slot;
    int          shift;
    int          amplitude;
    int          noise_bits;
    int          hole;
    int          position;
    int          level;
    int          noise;
    logic [31:0] random;

    valid = 1'b0;
    chip  = GAP_CHIP;
    while (segment_index < segment_count && segment_position >= int'(mem[SEGMENTS + segment_index][59:40])) begin
      segment_index    = segment_index + 1;
      segment_position = 0;
      segment_chips    = 0;
    end
    if (segment_index >= segment_count) begin
      program_done = 1'b1;
      return;
    end

    word       = mem[SEGMENTS + segment_index];
    kind       = int'(word[63:60]);
    length     = int'(word[59:40]);
    slot       = int'(word[39:38]);
    shift      = int'(word[37:29]);
    amplitude  = int'(word[28:24]);
    noise_bits = int'(word[23:21]);
    hole       = kind == SEGMENT_SIGNAL ? int'(word[20:16]) : 0;
    segment_position = segment_position + 1;
    if (kind == SEGMENT_GAP || (hole != 0 && (segment_position - 1) % hole == hole - 1))
      return;

    case (kind)
      SEGMENT_SIGNAL: begin
        position = ((segment_chips - shift) % SYMBOL_CHIPS + SYMBOL_CHIPS) % SYMBOL_CHIPS;
        level    = position % SPREAD == 0 ? code_chip(slot, position / SPREAD) * amplitude : 0;
        random_state = xorshift(random_state);
        random   = random_state;
        for (int j = 0; j < 4; j++) begin
          noise = noise_bits == 0 ? 0
                : int'((random >> (8 * j)) & ((32'd1 << noise_bits) - 1)) - (1 << (noise_bits - 1));
          chip[SAMPLE_WIDTH * j +: SAMPLE_WIDTH] = clamp_sample(level + noise);
        end
      end
      SEGMENT_FULL:
        chip = segment_chips % 2 == 0 ? {4{6'sd31}} : {4{-6'sd32}};
      SEGMENT_FIXED:
        chip = word[23:0];
      default:
        chip = history[history_count % SYMBOL_CHIPS];
    endcase
    segment_chips = segment_chips + 1;
    history[history_count % SYMBOL_CHIPS] = chip;
    history_count = history_count + 1;
    checksum = {checksum[62:0], checksum[63]} ^ {40'd0, chip};
    valid = 1'b1;
  endtask

  // Entry e is driven after edge e - 1 and offered at edge e.
  task automatic drive_entry();
    logic        valid;
    logic [23:0] chip;
    next_entry(valid, chip);
    if (valid) begin
      if (have_last_chip)
        for (int b = 0; b < CHIP_WIDTH; b++)
          toggles[b] = toggles[b] + int'(chip[b] != last_chip[b]);
      last_chip      = chip;
      have_last_chip = 1'b1;
    end
    adc_valid  = valid;
    adc_sample = chip;
  endtask

  always @(posedge adc_clk) begin
    edge_cycle[adc_edges % 65536] = core_cycles;
    adc_edges = adc_edges + 1;
    #(ADC_DRIVE);
    drive_entry();
  end

  // -------------------------------------------------------------------------
  // Result link
  // -------------------------------------------------------------------------

  int          ready_mode    = 0;
  logic [15:0] ready_random  = 16'hACE1;
  int          taken         = 0;
  longint      head_cycle    = -1;
  longint      valid_cycle [$];
  bit          was_valid     = 1'b0;
  bit          was_taken     = 1'b0;

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    ready_random = {ready_random[14:0], ready_random[15] ^ ready_random[13] ^ ready_random[12] ^ ready_random[10]};
    case (ready_mode)
      1:       det_ready = 1'b1;
      2:       det_ready = ready_random[0];
      default: det_ready = 1'b0;
    endcase
  end

  // In replay a record reaches the queue every 508 cycles, in the cycle
  // before det_valid rises for it at an empty queue. Record count periods after
  // a record taken that way, det_ready is raised lead cycles ahead of the
  // arrival.
  task automatic ready_at(input int record, input int count, input int lead);
    longint target;
    while (valid_cycle.size() <= record)
      @(negedge core_clk);
    target = valid_cycle[record] + longint'(SYMBOL_CHIPS) * count - 2 - lead;
    while (core_cycles < target)
      @(negedge core_clk);
    ready_mode = 1;
  endtask

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%016h (hit %0d phase %0d presence %0d in_dwell %0d exp %0d mant %0d time %0d)",
                     record, record[63], record[62:54], record[53], record[52], record[51:47], record[46:31],
                     record[30:0]);
  endfunction

  // Sampled between edges: a record moves at the next rising edge.
  always @(negedge core_clk) begin
    logic [63:0] expected;
    if (det_valid === 1'b1 && core_rst_n === 1'b1) begin
      if (!was_valid || was_taken)
        head_cycle = core_cycles;
      if (det_ready) begin
        if (taken >= record_count)
          fail($sformatf("extra record %0d: %s", taken, record_text(det_data)));
        else begin
          expected = mem[RECORDS + taken];
          if (det_data !== expected)
            fail($sformatf("record %0d is %s, expected %s", taken, record_text(det_data), record_text(expected)));
        end
        if (verbose)
          $display("record %0d in cycle %0d: %s", taken, head_cycle, record_text(det_data));
        valid_cycle.push_back(head_cycle);
        taken = taken + 1;
      end
      was_valid = 1'b1;
      was_taken = det_ready;
    end else begin
      was_valid = 1'b0;
      was_taken = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Ports held by a reset
  // -------------------------------------------------------------------------

  task automatic check_reset_outputs();
    if (!core_rst_n && det_valid !== 1'b0)
      fail("det_valid is not low during core reset");
    if (!axi_rst_n && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready or valid is not low during AXI reset (aw %b w %b ar %b b %b r %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endtask

  always @(negedge core_clk)
    check_reset_outputs();

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    check_reset_outputs();
  end

  // -------------------------------------------------------------------------
  // Forwarded AXI clock
  // -------------------------------------------------------------------------

  // s_axi_aclk stops while core_rst_n and axi_rst_n are both asserted and
  // runs at any other time. Each state is judged once it has lasted
  // CLOCK_SETTLE core cycles, half the shortest reset, which leaves time for
  // the divider's own reset synchronizer.
  localparam int CLOCK_SETTLE = 16;

  bit  both_in_reset = 1'b0;
  bit  overlap_seen  = 1'b0;
  int  settle_cycles = 0;
  real last_axi_edge = 0.0;

  always @(posedge s_axi_aclk) begin
    if (both_in_reset && settle_cycles >= CLOCK_SETTLE)
      fail("s_axi_aclk rises while core_rst_n and axi_rst_n are both asserted");
    last_axi_edge = $realtime;
  end

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    if ((!core_rst_n && !axi_rst_n) != both_in_reset) begin
      both_in_reset = !core_rst_n && !axi_rst_n;
      overlap_seen  = overlap_seen || both_in_reset;
      settle_cycles = 0;
    end else if (settle_cycles < CLOCK_SETTLE)
      settle_cycles = settle_cycles + 1;
    if (overlap_seen && !both_in_reset && settle_cycles >= CLOCK_SETTLE
        && $realtime - last_axi_edge > 2.5 * core_period)
      fail("s_axi_aclk stops outside an overlap of core_rst_n and axi_rst_n");
  end

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  longint axi_cycles  = 0;
  longint write_cycle = -1;
  int     background  = 0;

  always @(posedge s_axi_aclk)
    axi_cycles <= axi_cycles + 1;

  // The master leaves reset with the slave and offers its access in the first cycle after that.
  task automatic axi_begin();
    while (axi_rst_n !== 1'b1)
      @(posedge core_clk);
    @(posedge s_axi_aclk);
    #(AXI_DRIVE);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int mode, input int gap, output logic [1:0] resp, output bit aborted,
                           output longint taken_cycle);
    bit     address_done;
    bit     data_done;
    bit     address_move;
    bit     data_move;
    int     waited;
    longint response_wait;

    aborted       = 1'b0;
    resp          = 2'b00;
    taken_cycle   = -1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;
    axi_begin();
    s_axi_awaddr  = addr;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_bready  = 1'b1;
    s_axi_awvalid = mode != 2;
    s_axi_wvalid  = mode != 1;

    while (!(address_done && data_done)) begin
      @(negedge s_axi_aclk);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      address_move = s_axi_awvalid && s_axi_awready;
      data_move    = s_axi_wvalid && s_axi_wready;
      if (address_move != data_move)
        fail($sformatf("write to %03h: AWREADY and WREADY are not taken together (aw %b w %b)",
                       addr, address_move, data_move));
      @(posedge s_axi_aclk);
      #(AXI_DRIVE);
      if (address_move) begin
        s_axi_awvalid = 1'b0;
        address_done  = 1'b1;
        taken_cycle   = axi_cycles;
        write_cycle   = core_cycles;
      end
      if (data_move) begin
        s_axi_wvalid = 1'b0;
        data_done    = 1'b1;
      end
      waited = waited + 1;
      if (waited == gap) begin
        s_axi_awvalid = !address_done;
        s_axi_wvalid  = !data_done;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h is never taken", addr));
        aborted = 1'b1;
        break;
      end
    end

    if (!aborted) begin
      response_wait = 0;
      forever begin
        @(negedge s_axi_aclk);
        if (!axi_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (s_axi_bvalid) begin
          resp = s_axi_bresp;
          if (response_wait != 0)
            fail($sformatf("write to %03h: BVALID comes %0d cycles late", addr, response_wait));
          @(posedge s_axi_aclk);
          #(AXI_DRIVE);
          break;
        end
        response_wait = response_wait + 1;
        if (response_wait > AXI_TIMEOUT) begin
          fail($sformatf("write to %03h gets no response", addr));
          break;
        end
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int ready_delay, output logic [31:0] data,
                          output logic [1:0] resp, output bit aborted, output longint taken_cycle);
    int     waited;
    longint response_wait;

    aborted       = 1'b0;
    data          = '0;
    resp          = 2'b00;
    taken_cycle   = -1;
    waited        = 0;
    axi_begin();
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = ready_delay == 0;

    forever begin
      @(negedge s_axi_aclk);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (s_axi_arready) begin
        @(posedge s_axi_aclk);
        #(AXI_DRIVE);
        s_axi_arvalid = 1'b0;
        taken_cycle   = axi_cycles;
        break;
      end
      @(posedge s_axi_aclk);
      #(AXI_DRIVE);
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h is never taken", addr));
        aborted = 1'b1;
        break;
      end
    end

    if (!aborted) begin
      response_wait = 0;
      forever begin
        @(negedge s_axi_aclk);
        if (!axi_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (response_wait == 0 && !s_axi_rvalid)
          fail($sformatf("read of %03h: RVALID does not follow in the next cycle", addr));
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          resp = s_axi_rresp;
          @(posedge s_axi_aclk);
          #(AXI_DRIVE);
          break;
        end
        @(posedge s_axi_aclk);
        #(AXI_DRIVE);
        response_wait = response_wait + 1;
        if (response_wait >= ready_delay)
          s_axi_rready = 1'b1;
        if (response_wait > AXI_TIMEOUT) begin
          fail($sformatf("read of %03h gets no data", addr));
          break;
        end
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Commands
  // -------------------------------------------------------------------------

  task automatic do_write(input logic [63:0] header, input logic [63:0] data);
    logic [1:0] resp;
    bit         aborted;
    longint     taken_cycle;
    axi_write(header[11:0], data[31:0], header[43:40], int'(header[53:52]), int'(header[51:48]), resp, aborted,
              taken_cycle);
    if (header[54] && !aborted)
      fail($sformatf("write to %03h completes through an AXI reset", header[11:0]));
    else if (!header[54] && aborted)
      fail($sformatf("write to %03h is ended without a response", header[11:0]));
    else if (!aborted && resp !== header[47:46])
      fail($sformatf("write to %03h answers %b, expected %b", header[11:0], resp, header[47:46]));
  endtask

  task automatic do_read(input logic [63:0] header, input logic [63:0] expect_word);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    longint      taken_cycle;
    axi_read(header[11:0], int'(header[51:48]), data, resp, aborted, taken_cycle);
    if (header[54] && !aborted)
      fail($sformatf("read of %03h completes through an AXI reset", header[11:0]));
    else if (!header[54] && aborted)
      fail($sformatf("read of %03h is ended without a response", header[11:0]));
    else if (!aborted) begin
      if (resp !== header[47:46])
        fail($sformatf("read of %03h answers %b, expected %b", header[11:0], resp, header[47:46]));
      if (((data ^ expect_word[31:0]) & expect_word[63:32]) != 0)
        fail($sformatf("read of %03h gives %08h, expected %08h under mask %08h", header[11:0], data,
                       expect_word[31:0], expect_word[63:32]));
    end
  endtask

  logic [31:0] pair_read_data    = '0;
  logic [1:0]  pair_read_resp    = '0;
  bit          pair_read_aborted = 1'b0;
  longint      pair_read_cycle   = -1;
  bit          pair_read_done    = 1'b0;

  // A write and a read offered together. The read returns the old value when it is taken in the
  // cycle of the write or before it, and the new value when it is taken after it. The read runs
  // in a process of its own, since a fork that joins does not build with split C++ functions.
  task automatic do_write_read(input int pc);
    logic [63:0] write_header;
    logic [63:0] read_header;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    bit          write_aborted;
    bit          read_aborted;
    longint      write_cycle;
    longint      read_cycle;
    logic [63:0] expect_word;

    write_header   = mem[COMMANDS + pc];
    read_header    = mem[COMMANDS + pc + 2];
    pair_read_done = 1'b0;
    fork
      begin
        axi_read(read_header[11:0], 0, pair_read_data, pair_read_resp, pair_read_aborted, pair_read_cycle);
        pair_read_done = 1'b1;
      end
    join_none
    axi_write(write_header[11:0], mem[COMMANDS + pc + 1][31:0], write_header[43:40], 0, 0, write_resp,
              write_aborted, write_cycle);
    wait (pair_read_done);
    data         = pair_read_data;
    read_resp    = pair_read_resp;
    read_aborted = pair_read_aborted;
    read_cycle   = pair_read_cycle;
    expect_word = read_cycle <= write_cycle ? mem[COMMANDS + pc + 3] : mem[COMMANDS + pc + 4];
    if (write_aborted || read_aborted)
      fail("a write and read offered together are ended without a response");
    if (write_resp !== write_header[47:46])
      fail($sformatf("write to %03h answers %b, expected %b", write_header[11:0], write_resp,
                     write_header[47:46]));
    if (read_resp !== read_header[47:46])
      fail($sformatf("read of %03h answers %b, expected %b", read_header[11:0], read_resp, read_header[47:46]));
    if (((data ^ expect_word[31:0]) & expect_word[63:32]) != 0)
      fail($sformatf("read of %03h taken %s the write to %03h gives %08h, expected %08h",
                     read_header[11:0], read_cycle == write_cycle ? "with" : (read_cycle < write_cycle ? "before" : "after"),
                     write_header[11:0], data, expect_word[31:0]));
  endtask

  // CTRL.CLEAR swept across the drops at a full queue in replay, one AXI
  // cycle later against its drop at each step. Step i clears near the drop
  // of the record that comes count + i periods after a record taken from an
  // empty queue, and its offset counts from the cycle in which det_valid
  // would rise for that record. A drop in the clear's own cycle counts after
  // it, so DROP_COUNT reads 1 up to some offset and 0 beyond it, and
  // STATUS.OVERFLOW follows it.
  task automatic clear_sweep(input logic [31:0] ctrl, input int record, input int count, input int steps,
                             input int first);
    longint      arrival;
    int          offset [16];
    logic [31:0] dropped [16];
    logic [31:0] status [16];
    logic [1:0]  resp;
    bit          aborted;
    longint      taken_cycle;
    int          last_one;

    while (valid_cycle.size() <= record)
      @(negedge core_clk);
    for (int i = 0; i < steps; i++) begin
      arrival = valid_cycle[record] + longint'(SYMBOL_CHIPS) * (count + i);
      while (core_cycles < arrival + first + 2 * i - 5)
        @(negedge core_clk);
      axi_write(ADDR_CTRL, ctrl | (32'd1 << CTRL_CLEAR), 4'hF, 0, 0, resp, aborted, taken_cycle);
      offset[i] = int'(write_cycle - arrival);
      while (core_cycles < arrival + 100)
        @(negedge core_clk);
      axi_read(ADDR_DROP_COUNT, 0, dropped[i], resp, aborted, taken_cycle);
      axi_read(ADDR_STATUS, 0, status[i], resp, aborted, taken_cycle);
      if (verbose)
        $display("CTRL.CLEAR %0d cycles from a drop: DROP_COUNT %0d, STATUS %02h", offset[i], dropped[i], status[i]);
    end

    last_one = -1;
    for (int i = 0; i < steps; i++) begin
      if (dropped[i] > 1 || status[i][STATUS_OVERFLOW] != dropped[i][0])
        fail($sformatf("CTRL.CLEAR %0d cycles from a drop leaves DROP_COUNT %0d and OVERFLOW %0d", offset[i],
                       dropped[i], status[i][STATUS_OVERFLOW]));
      else if (dropped[i] == 1 && last_one != i - 1)
        fail($sformatf("CTRL.CLEAR %0d cycles from a drop leaves DROP_COUNT 1 after a later clear left 0",
                       offset[i]));
      if (dropped[i] == 1)
        last_one = i;
    end
    if (last_one < 0 || last_one == steps - 1)
      fail($sformatf("CTRL.CLEAR from %0d to %0d cycles around a drop never crosses it", offset[0],
                     offset[steps - 1]));
    else
      $display("CTRL.CLEAR counts a drop up to %0d cycles after its record would rise on det_valid",
               offset[last_one]);
  endtask

  // STATUS read until STATE shows a value
  task automatic wait_state(input logic [1:0] state);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          aborted;
    longint      taken_cycle;
    int          reads;
    reads = 0;
    do begin
      axi_read(ADDR_STATUS, 0, data, resp, aborted, taken_cycle);
      reads = reads + 1;
    end while (data[STATUS_STATE_LSB +: 2] !== state && reads <= AXI_TIMEOUT);
    if (data[STATUS_STATE_LSB +: 2] !== state)
      fail($sformatf("STATUS.STATE never reads %0d in %0d reads", state, reads));
  endtask

  // The name follows in the next words, eight characters each
  task automatic print_figure(input int pc);
    string       name;
    int          length;
    logic [63:0] text;
    length = int'(mem[COMMANDS + pc][7:0]);
    name   = "";
    for (int i = 0; i < length; i++) begin
      text = mem[COMMANDS + pc + 1 + i / 8];
      name = $sformatf("%s%c", name, text[8 * (7 - i % 8) +: 8]);
    end
    $display("FIGURE %s %0d", name, longint'($realtime));
  endtask

  task automatic pulse_reset(input int which, input int delay_ps, input int length_ps);
    #(real'(delay_ps) / 1000.0);
    case (which)
      0:       core_rst_n = 1'b0;
      1:       adc_rst_n  = 1'b0;
      default: axi_rst_n  = 1'b0;
    endcase
    #(real'(length_ps) / 1000.0);
    case (which)
      0:       core_rst_n = 1'b1;
      1:       adc_rst_n  = 1'b1;
      default: axi_rst_n  = 1'b1;
    endcase
  endtask

  // -------------------------------------------------------------------------
  // Figures
  // -------------------------------------------------------------------------

  int latency_records [MAX_MARKS];
  int latency_edges   [MAX_MARKS];
  int latency_chips   [MAX_MARKS];
  int latency_marks   = 0;
  int rate_first      = -1;
  int rate_last       = -1;

  // The contract starts a real-time pass's preroll at least 4 core cycles after the adc_clk edge that
  // offered the pair's last chip, and the broadcast origin then holds chip k of the pass 64 + k cycles
  // after the preroll starts. The origin can therefore hold the dwell's last chip no earlier than
  // edge cycle + 4 + 64 + k, and det_valid's cycle minus that is an upper bound of the detection
  // latency, measured from the ports alone.
  task automatic report_figures();
    longint bound;
    longint worst;
    longint interval;
    longint widest;
    longint narrowest;
    if (latency_marks > 0) begin
      worst = -1;
      for (int i = 0; i < latency_marks; i++) begin
        if (latency_records[i] >= valid_cycle.size()) begin
          fail($sformatf("record %0d for the latency figure never came", latency_records[i]));
          continue;
        end
        bound = valid_cycle[latency_records[i]]
              - (edge_cycle[latency_edges[i] % 65536] + 4 + PREROLL_CYCLES + latency_chips[i]);
        $display("record %0d: det_valid in cycle %0d, ADC edge %0d in cycle %0d, chip %0d, bound %0d",
                 latency_records[i], valid_cycle[latency_records[i]], latency_edges[i],
                 edge_cycle[latency_edges[i] % 65536], latency_chips[i], bound);
        if (bound > worst)
          worst = bound;
      end
      $display("FIGURE detect_latency_cycles %0d", worst);
      if (worst > 40)
        fail($sformatf("detection latency bound %0d exceeds 40 cycles", worst));
    end
    if (rate_first >= 0) begin
      if (rate_last >= valid_cycle.size())
        fail($sformatf("only %0d records came, the rate needs %0d", valid_cycle.size(), rate_last + 1));
      else begin
        widest    = 0;
        narrowest = 1 << 30;
        for (int i = rate_first; i < rate_last; i++) begin
          interval = valid_cycle[i + 1] - valid_cycle[i];
          if (interval > widest)
            widest = interval;
          if (interval < narrowest)
            narrowest = interval;
        end
        $display("records %0d to %0d: %0d to %0d cycles apart", rate_first, rate_last, narrowest, widest);
        $display("FIGURE cycles_per_symbol %0d", widest);
        if (widest > SYMBOL_CHIPS)
          fail($sformatf("replay takes %0d cycles per symbol, more than %0d", widest, SYMBOL_CHIPS));
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  task automatic finish_run(input int quiet);
    if (finished)
      return;
    repeat (quiet)
      @(posedge core_clk);
    while (background != 0)
      @(posedge core_clk);
    if (taken != record_count)
      fail($sformatf("%0d records came, %0d expected", taken, record_count));
    if (!program_done)
      fail("the run ends before its ADC program");
    else if (checksum !== checksum_expected)
      fail($sformatf("ADC stimulus checksum %016h differs from the model's %016h", checksum, checksum_expected));
    report_figures();
    $display("%s: %0d records compared, %0d errors", test_name, taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    finished = 1'b1;
    $finish;
  endtask

  // Kept static, since a wait on a task's own variable does not build here.
  int wait_target = 0;

  task automatic run_commands();
    int          pc;
    logic [63:0] word;
    int          op;
    pc = 0;
    while (pc < command_words) begin
      word = mem[COMMANDS + pc];
      op   = int'(word[63:56]);
      case (op)
        OP_WAIT_ADC: begin
          wait_target = int'(word[31:0]);
          wait (adc_edges > wait_target);
          pc = pc + 1;
        end
        OP_WAIT_CORE: begin
          repeat (int'(word[31:0]))
            @(posedge core_clk);
          pc = pc + 1;
        end
        OP_WAIT_RECORDS: begin
          wait_target = int'(word[31:0]);
          wait (taken >= wait_target);
          pc = pc + 1;
        end
        OP_WRITE: begin
          if (word[55]) begin
            background = background + 1;
            fork
              automatic logic [63:0] header = word;
              automatic logic [63:0] data = mem[COMMANDS + pc + 1];
              begin
                do_write(header, data);
                background = background - 1;
              end
            join_none
          end else
            do_write(word, mem[COMMANDS + pc + 1]);
          pc = pc + 2;
        end
        OP_READ: begin
          if (word[55]) begin
            background = background + 1;
            fork
              automatic logic [63:0] header = word;
              automatic logic [63:0] expect_word = mem[COMMANDS + pc + 1];
              begin
                do_read(header, expect_word);
                background = background - 1;
              end
            join_none
          end else
            do_read(word, mem[COMMANDS + pc + 1]);
          pc = pc + 2;
        end
        OP_WRITE_READ: begin
          do_write_read(pc);
          pc = pc + 5;
        end
        OP_RESET: begin
          fork
            automatic int which = int'(word[49:48]);
            automatic int delay_ps = int'(word[47:24]);
            automatic int length_ps = int'(word[23:0]);
            pulse_reset(which, delay_ps, length_ps);
          join_none
          pc = pc + 1;
        end
        OP_READY: begin
          ready_mode = int'(word[1:0]);
          pc = pc + 1;
        end
        OP_LATENCY: begin
          if (latency_marks < MAX_MARKS) begin
            latency_records[latency_marks] = int'(word[47:32]);
            latency_edges[latency_marks]   = int'(word[31:12]);
            latency_chips[latency_marks]   = int'(word[11:0]);
            latency_marks = latency_marks + 1;
          end
          pc = pc + 1;
        end
        OP_RATE: begin
          rate_first = int'(word[23:0]);
          rate_last  = int'(word[47:24]);
          pc = pc + 1;
        end
        OP_TOGGLES: begin
          for (int b = 0; b < CHIP_WIDTH; b++)
            if (toggles[b] < int'(word[31:0]))
              fail($sformatf("bit %0d of the chip bus toggled %0d times, fewer than %0d", b, toggles[b],
                             int'(word[31:0])));
          pc = pc + 1;
        end
        OP_READY_AT: begin
          fork
            automatic int record = int'(word[47:32]);
            automatic int count = int'(word[31:16]);
            automatic int lead = int'(word[15:0]);
            ready_at(record, count, lead);
          join_none
          pc = pc + 1;
        end
        OP_CLEAR_SWEEP: begin
          clear_sweep({29'd0, word[50:48]}, int'(word[47:32]), int'(word[31:24]), int'(word[23:16]),
                      int'(signed'(word[15:0])));
          pc = pc + 1;
        end
        OP_JOIN: begin
          wait (background == 0);
          pc = pc + 1;
        end
        OP_WAIT_STATE: begin
          wait_state(word[1:0]);
          pc = pc + 1;
        end
        OP_FIGURE: begin
          print_figure(pc);
          pc = pc + 1 + (int'(word[7:0]) + 7) / 8;
        end
        OP_END: begin
          finish_run(int'(word[31:0]));
          return;
        end
        default: begin
          fail($sformatf("unknown command %016h at word %0d", word, pc));
          pc = command_words;
        end
      endcase
    end
    finish_run(0);
  endtask

  // -------------------------------------------------------------------------
  // Start and watchdog
  // -------------------------------------------------------------------------

  initial begin
    foreach (mem[i])
      mem[i] = '0;
    foreach (toggles[i])
      toggles[i] = 0;
    foreach (history[i])
      history[i] = '0;
    foreach (edge_cycle[i])
      edge_cycle[i] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    verbose = $test$plusargs("verbose");
    $readmemh({"tests/cases/", test_name, ".hex"}, mem);
    if (mem[HEADER][63:32] != MAGIC) begin
      $display("BENCH FAIL: tests/cases/%s.hex is not a case file", test_name);
      $finish;
    end
    segment_count     = int'(mem[HEADER + 1][47:32]);
    command_words     = int'(mem[HEADER + 1][31:16]);
    record_count      = int'(mem[HEADER + 1][15:0]);
    adc_phase         = real'(mem[HEADER + 2][63:32]) / 1000.0;
    random_state      = mem[HEADER + 2][31:0];
    watchdog          = longint'(mem[HEADER + 3][63:32]);
    checksum_expected = mem[HEADER + 4];
    $display("%s: %0d segments, %0d command words, %0d records, core period %0.4f ns", test_name,
             segment_count, command_words, record_count, core_period);

    drive_entry();
    clocks_on = 1'b1;
    run_commands();
  end

  initial begin : watchdog_timer
    wait (clocks_on);
    while (core_cycles < watchdog)
      @(posedge core_clk);
    fail($sformatf("watchdog: the run is still going after %0d core cycles (%0d of %0d records)",
                   watchdog, taken, record_count));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
