// ---------------------------------------------------------------------------
// tile_tb.sv : self-checking testbench of the correlator tile
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tile_tb;

  import acq_pkg::*;

  localparam int  DWELLS      = 14;
  localparam int  RESET_TIME  = 16;
  localparam int  PREROLL     = 80;
  localparam int  SETTLE      = 30;
  localparam int  MAX_ERRORS  = 20;
  localparam int  WATCHDOG    = 40000;
  localparam real CORE_DRIVE  = 0.1;

  // Hypothesis count, symbols, gate override and gaps of each dwell. The
  // counts reach every partial group size in group 7 and a few below it.
  localparam int ACTIVE   [DWELLS] = '{64, 64, 63, 62, 59, 58, 60, 57, 33, 9, 8, 1, 64, 61};
  localparam int SYMBOLS  [DWELLS] = '{ 2,  1,  3,  2,  1,  2,  2,  1,  1, 2, 1, 1,  2,  1};
  localparam bit GATE     [DWELLS] = '{ 0,  1,  1,  0,  1,  1,  0,  1,  1, 0, 1, 0,  1,  1};
  localparam bit GAPS     [DWELLS] = '{ 0,  0,  1,  1,  1,  1,  1,  1,  0, 1, 1, 1,  1,  1};

  // -------------------------------------------------------------------------
  // Ports of the tile
  // -------------------------------------------------------------------------

  logic                        core_clk       = 1'b0;
  logic                        rst_n          = 1'b0;
  logic                        scan_en        = 1'b0;
  logic [7:0]                  scan_in        = '0;
  logic [7:0]                  scan_out;
  logic [CHIP_WIDTH-1:0]       bc_chip        = '0;
  logic [1:0]                  bc_code        = '0;
  logic                        bc_valid       = 1'b0;
  logic                        bc_first       = 1'b0;
  logic                        bc_last        = 1'b0;
  logic                        bc_dwell_first = 1'b0;
  logic                        bc_dwell_last  = 1'b0;
  logic                        bc_gate_open   = 1'b0;
  logic [INDEX_WIDTH:0]        hyp_active     = 7'(HYPOTHESES);
  logic                        res_valid;
  logic [ENERGY_WIDTH-1:0]     res_peak;
  logic [INDEX_WIDTH-1:0]      res_index;
  logic [TILE_TOTAL_WIDTH-1:0] res_total;

  acq_tile dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bc_chip        (bc_chip),
    .bc_code        (bc_code),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_dwell_first (bc_dwell_first),
    .bc_dwell_last  (bc_dwell_last),
    .bc_gate_open   (bc_gate_open),
    .hyp_active     (hyp_active),
    .res_valid      (res_valid),
    .res_peak       (res_peak),
    .res_index      (res_index),
    .res_total      (res_total)
  );

  // -------------------------------------------------------------------------
  // Clock and run state
  // -------------------------------------------------------------------------

  string  test_name   = "tile";
  real    core_period = 0.8889;
  bit     clocks_on   = 1'b0;
  longint core_cycles = 0;
  int     errors      = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycles, text);
  endtask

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

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // -------------------------------------------------------------------------
  // Reference of the tile contract
  // -------------------------------------------------------------------------

  logic [31:0] random_state = 32'h7E11_C0DE;
  logic [1:0]  code_raw [CODE_LENGTH];
  logic [1:0]  code_history [HYPOTHESES];
  longint      valid_count = 0;
  longint      coherent [HYPOTHESES];
  longint      energy   [HYPOTHESES];

  typedef struct {
    longint                      due;
    int                          dwell;
    logic [ENERGY_WIDTH-1:0]     peak;
    logic [INDEX_WIDTH-1:0]      index;
    logic [TILE_TOTAL_WIDTH-1:0] total;
  } result_t;

  result_t expected [$];
  int      results_seen = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int code_value(input logic [1:0] raw);
    case (raw)
      CODE_PLUS:  return 1;
      CODE_MINUS: return -1;
      default:    return 0;
    endcase
  endfunction

  function automatic int chip_total(input logic [CHIP_WIDTH-1:0] chip);
    int total;
    total = 0;
    for (int s = 0; s < 4; s++)
      total = total + int'(signed'(chip[SAMPLE_WIDTH*s +: SAMPLE_WIDTH]));
    return total;
  endfunction

  // Spread code of this tile's stream for a chip of the running count
  function automatic logic [1:0] stream_code(input longint count);
    int position;
    position = int'(count % SYMBOL_CHIPS);
    return position % SPREAD == 0 ? code_raw[position / SPREAD] : 2'b00;
  endfunction

  // One valid chip as the tile sees it: correlator j pairs it with the
  // code that entered j valid chips before
  task automatic reference_chip(input logic [CHIP_WIDTH-1:0] chip, input logic [1:0] code, input bit first,
                                input bit last, input bit dwell_first, input bit dwell_last, input int dwell);
    int      sum;
    result_t result;
    for (int j = HYPOTHESES - 1; j > 0; j--)
      code_history[j] = code_history[j-1];
    code_history[0] = code;
    sum = chip_total(chip);
    for (int j = 0; j < HYPOTHESES; j++) begin
      if (first)
        coherent[j] = 0;
      coherent[j] = coherent[j] + sum * code_value(code_history[j]);
    end
    valid_count = valid_count + 1;
    if (!last)
      return;

    for (int j = 0; j < HYPOTHESES; j++)
      energy[j] = (dwell_first ? 0 : energy[j]) + coherent[j] * coherent[j];
    if (!dwell_last)
      return;

    result.due   = core_cycles + TILE_LATENCY;
    result.dwell = dwell;
    result.peak  = '0;
    result.index = '0;
    result.total = '0;
    for (int j = 0; j < int'(hyp_active); j++) begin
      if (energy[j] > longint'(result.peak)) begin
        result.peak  = ENERGY_WIDTH'(energy[j]);
        result.index = INDEX_WIDTH'(j);
      end
      result.total = result.total + TILE_TOTAL_WIDTH'(energy[j]);
    end
    expected.push_back(result);
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  // Idle cycle. Flags, code and chip change at random there, since they act
  // only with bc_valid.
  task automatic idle_cycle();
    logic [31:0] random;
    @(posedge core_clk);
    #(CORE_DRIVE);
    random         = next_random();
    bc_valid       = 1'b0;
    bc_chip        = random[23:0];
    bc_code        = random[25:24];
    bc_first       = random[26];
    bc_last        = random[27];
    bc_dwell_first = random[28];
    bc_dwell_last  = random[29];
  endtask

  // A chip of the stream: the code at a delay within the tile, with noise
  task automatic chip_cycle(input int delay, input int amplitude, input bit first, input bit last,
                            input bit dwell_first, input bit dwell_last, input int dwell);
    logic [31:0]           random;
    logic [CHIP_WIDTH-1:0] chip;
    int                    level;
    int                    sample;
    @(posedge core_clk);
    #(CORE_DRIVE);
    random = next_random();
    level  = amplitude * code_value(stream_code(valid_count + longint'(SYMBOL_CHIPS) - longint'(delay)));
    for (int s = 0; s < 4; s++) begin
      sample = level + int'(random[8*s +: 4]) - 8;
      chip[SAMPLE_WIDTH*s +: SAMPLE_WIDTH] = SAMPLE_WIDTH'(sample > 31 ? 31 : (sample < -32 ? -32 : sample));
    end
    random         = next_random();
    bc_valid       = 1'b1;
    bc_chip        = chip;
    bc_code        = stream_code(valid_count);
    bc_first       = first;
    bc_last        = last;
    // Dwell flags count only with bc_last, so they are random elsewhere
    bc_dwell_first = last ? dwell_first : random[0];
    bc_dwell_last  = last ? dwell_last : random[1];
    reference_chip(bc_chip, bc_code, first, last, bc_dwell_first, bc_dwell_last, dwell);
  endtask

  // Gaps of one to four cycles, about one chip in eight
  task automatic maybe_gap(input bit gaps);
    logic [31:0] random;
    if (!gaps)
      return;
    random = next_random();
    if (random[2:0] == 3'd0)
      repeat (1 + int'(random[4:3]))
        idle_cycle();
  endtask

  task automatic run_dwells();
    logic [31:0] random;
    int          delay;
    int          amplitude;
    for (int d = 0; d < DWELLS; d++) begin
      // hyp_active is static within a dwell, so it changes only between
      // the previous result and this dwell's first chip
      if (d > 0 && ACTIVE[d] != ACTIVE[d-1]) begin
        while (expected.size() != 0)
          idle_cycle();
        repeat (SETTLE)
          idle_cycle();
      end
      hyp_active   = 7'(ACTIVE[d]);
      bc_gate_open = GATE[d];
      random       = next_random();
      delay        = int'(random[5:0]);
      amplitude    = 1 + int'(random[7:6]);
      for (int symbol = 0; symbol < SYMBOLS[d]; symbol++) begin
        for (int k = 0; k < SYMBOL_CHIPS; k++) begin
          maybe_gap(GAPS[d]);
          chip_cycle(delay, amplitude, k == 0, k == SYMBOL_CHIPS - 1, symbol == 0, symbol == SYMBOLS[d] - 1, d);
        end
      end
    end
    while (expected.size() != 0)
      idle_cycle();
    repeat (SETTLE)
      idle_cycle();
  endtask

  // -------------------------------------------------------------------------
  // Result checks
  // -------------------------------------------------------------------------

  logic [ENERGY_WIDTH-1:0]     held_peak;
  logic [INDEX_WIDTH-1:0]      held_index;
  logic [TILE_TOTAL_WIDTH-1:0] held_total;

  // Sampled between edges: res_valid is due exactly TILE_LATENCY cycles
  // after the cycle of the dwell's last chip, and the outputs hold until the
  // next res_valid.
  always @(negedge core_clk) begin
    result_t head;
    if (rst_n === 1'b1) begin
      if (expected.size() != 0 && expected[0].due < core_cycles) begin
        head = expected.pop_front();
        fail($sformatf("dwell %0d: no res_valid in cycle %0d", head.dwell, head.due));
      end
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid is unknown");
      else if (res_valid) begin
        if (expected.size() == 0 || expected[0].due != core_cycles)
          fail($sformatf("res_valid in cycle %0d without a dwell end %0d cycles before", core_cycles,
                         TILE_LATENCY));
        else begin
          head = expected.pop_front();
          if (res_peak !== head.peak || res_index !== head.index || res_total !== head.total)
            fail($sformatf("dwell %0d (hyp_active %0d): peak %0d index %0d total %0d, expected %0d, %0d, %0d",
                           head.dwell, ACTIVE[head.dwell], res_peak, res_index, res_total, head.peak, head.index,
                           head.total));
        end
        results_seen = results_seen + 1;
        held_peak    = res_peak;
        held_index   = res_index;
        held_total   = res_total;
      end else if (results_seen > 0
                   && (res_peak !== held_peak || res_index !== held_index || res_total !== held_total))
        fail($sformatf("result changes without res_valid: peak %0d index %0d total %0d, held %0d, %0d, %0d",
                       res_peak, res_index, res_total, held_peak, held_index, held_total));
    end
  end

  // -------------------------------------------------------------------------
  // Sequencer and watchdog
  // -------------------------------------------------------------------------

  initial begin
    logic [31:0] random;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tile";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8889;
    foreach (code_history[j])
      code_history[j] = 2'b00;
    foreach (coherent[j])
      coherent[j] = 0;
    foreach (energy[j])
      energy[j] = 0;

    // Ternary code with reserved values, which act as 0
    for (int i = 0; i < CODE_LENGTH; i++) begin
      random      = next_random();
      code_raw[i] = random[1:0];
    end

    clocks_on = 1'b1;
    repeat (RESET_TIME)
      idle_cycle();
    rst_n = 1'b1;

    // Fill the code shift register before the first symbol
    for (int k = 0; k < PREROLL; k++)
      chip_cycle(0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 0);
    run_dwells();

    if (results_seen != DWELLS)
      fail($sformatf("%0d results came, %0d expected", results_seen, DWELLS));
    $display("%s: %0d results compared, %0d errors", test_name, results_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog_timer
    wait (clocks_on);
    while (core_cycles < WATCHDOG)
      @(posedge core_clk);
    fail($sformatf("watchdog: the run is still going after %0d core cycles", WATCHDOG));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
