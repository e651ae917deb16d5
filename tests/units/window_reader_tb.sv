// ---------------------------------------------------------------------------
// window_reader_tb.sv : testbench of APPLY against the pass start
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module window_reader_tb;

  import acq_pkg::*;

  localparam int  PASSES      = 96;
  localparam int  SETTLE      = 8;
  localparam int  HISTORY     = 4096;
  localparam int  MAX_ERRORS  = 20;
  localparam int  WATCHDOG    = 240000;
  localparam real CORE_PERIOD = 0.8889;
  localparam real CORE_DRIVE  = 0.1;

  // -------------------------------------------------------------------------
  // Ports of the window reader
  // -------------------------------------------------------------------------

  logic                        clk                        = 1'b0;
  logic                        rst_n                      = 1'b0;
  logic                        fifo_rst_n                 = 1'b0;
  logic                        gate_open                  = 1'b0;
  logic                        enable                     = 1'b0;
  logic                        replay                     = 1'b0;
  logic                        apply_pending              = 1'b0;
  logic [7:0]                  staging_dwell_length       = '0;
  logic [15:0]                 staging_threshold          = '0;
  logic [PRESENCE_WIDTH-1:0]   staging_presence_threshold = '0;
  logic                        latest_pair                = 1'b0;
  logic                        latest_valid               = 1'b0;
  logic [1:0]                  pair_fresh                 = '0;
  logic [1:0]                  pair_contiguous            = '1;
  logic [1:0][1:0]             pair_sequence              = '0;
  logic [1:0][TIME_WIDTH-1:0]  pair_count                 = '0;
  logic [2*CHIP_WIDTH-1:0]     read_return                = '0;
  logic [3:0]                  read_select;
  logic [7:0]                  read_address;
  logic                        read_active;
  logic                        read_pair;
  logic                        take;
  logic                        take_pair;
  logic                        apply_taken;
  logic [1:0]                  state;
  logic                        code_restart;
  logic                        code_apply;
  logic                        code_advance;
  logic [CHIP_WIDTH-1:0]       origin_chip;
  logic                        origin_valid;
  logic                        origin_preroll;
  logic                        origin_first;
  logic                        origin_last;
  logic                        origin_dwell_first;
  logic                        origin_dwell_last;
  logic                        origin_symbol1;
  logic                        origin_odd;
  logic [2*CHIP_WIDTH-1:0]     presence_word;
  logic [PRESENCE_WIDTH-1:0]   presence_threshold;
  logic [15:0]                 dwell_threshold;
  logic [TIME_WIDTH-1:0]       dwell_time;

  window_reader dut (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .fifo_rst_n                 (fifo_rst_n),
    .gate_open                  (gate_open),
    .scan_en                    (1'b0),
    .enable                     (enable),
    .replay                     (replay),
    .apply_pending              (apply_pending),
    .staging_dwell_length       (staging_dwell_length),
    .staging_threshold          (staging_threshold),
    .staging_presence_threshold (staging_presence_threshold),
    .latest_pair                (latest_pair),
    .latest_valid               (latest_valid),
    .pair_fresh                 (pair_fresh),
    .pair_contiguous            (pair_contiguous),
    .pair_sequence              (pair_sequence),
    .pair_count                 (pair_count),
    .read_return                (read_return),
    .read_select                (read_select),
    .read_address               (read_address),
    .read_active                (read_active),
    .read_pair                  (read_pair),
    .take                       (take),
    .take_pair                  (take_pair),
    .apply_taken                (apply_taken),
    .state                      (state),
    .code_restart               (code_restart),
    .code_apply                 (code_apply),
    .code_advance               (code_advance),
    .origin_chip                (origin_chip),
    .origin_valid               (origin_valid),
    .origin_preroll             (origin_preroll),
    .origin_first               (origin_first),
    .origin_last                (origin_last),
    .origin_dwell_first         (origin_dwell_first),
    .origin_dwell_last          (origin_dwell_last),
    .origin_symbol1             (origin_symbol1),
    .origin_odd                 (origin_odd),
    .presence_word              (presence_word),
    .presence_threshold         (presence_threshold),
    .dwell_threshold            (dwell_threshold),
    .dwell_time                 (dwell_time)
  );

  // -------------------------------------------------------------------------
  // Clock and run state
  // -------------------------------------------------------------------------

  string       test_name = "window_reader";
  int          seed      = 1;
  bit          clocks_on = 1'b0;
  int          cycles    = 0;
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

  initial begin : core_clock
    real next;
    wait (clocks_on);
    next = CORE_PERIOD / 2.0;
    forever begin
      #(next - $realtime);
      clk  = ~clk;
      next = next + CORE_PERIOD / 2.0;
    end
  end

  always @(posedge clk)
    cycles <= cycles + 1;

  // -------------------------------------------------------------------------
  // Reference
  // -------------------------------------------------------------------------

  // Edge n is the rising edge that makes cycles n. A pass that starts at
  // edge S shows its first cycle at the origin in cycle S + 3, raises
  // apply_taken in cycles S and S + 1 and code_apply in cycle S + 2 when it
  // takes an APPLY, which it does when apply_pending is high in cycle S - 1.
  // The first pass after a reset takes the staging registers as well.
  typedef struct {
    bit                        pending;
    bit                        replay;
    bit                        enable;
    bit                        apply_taken;
    bit                        code_apply;
    logic [7:0]                dwell_length;
    logic [15:0]               threshold;
    logic [PRESENCE_WIDTH-1:0] presence;
  } cycle_t;

  cycle_t                    seen [HISTORY];
  bit                        first_pass       = 1'b1;
  bit                        preroll_last     = 1'b0;
  int                        last_start       = -1;
  bit                        last_preroll     = 1'b0;
  int                        passes           = 0;
  int                        applied_passes   = 0;
  int                        symbol_count     = 0;
  bit                        prev_sequence_ok = 1'b0;
  logic [1:0]                prev_sequence    = '0;
  logic [7:0]                active_length    = '0;
  logic [15:0]               active_threshold = '0;
  logic [PRESENCE_WIDTH-1:0] active_presence  = '0;
  logic [15:0]               dwell_threshold_expected = '0;
  int                        taken_cycles     = 0;
  int                        expected_taken   = 0;
  int                        code_cycles      = 0;
  int                        expected_code    = 0;
  int                        dwell_ends       = 0;

  // Coverage of APPLY against the pass start
  int                        pending_at_start [2] = '{0, 0};
  int                        pending_after    = 0;

  always @(negedge clk) begin
    int     start;
    bit     pass_start;
    bit     applied;
    bit     continues;
    bit     direct;
    cycle_t now;
    now.pending      = apply_pending;
    now.replay       = replay;
    now.enable       = enable;
    now.apply_taken  = apply_taken;
    now.code_apply   = code_apply;
    now.dwell_length = staging_dwell_length;
    now.threshold    = staging_threshold;
    now.presence     = staging_presence_threshold;
    seen[cycles % HISTORY] = now;
    if (apply_taken)
      taken_cycles = taken_cycles + 1;
    if (code_apply)
      code_cycles = code_cycles + 1;

    // ENABLE low in a cycle ends the continuation from the next edge. It is
    // taken four cycles late, in step with the pass starts found at the origin.
    if (cycles >= 4 && !seen[(cycles - 4) % HISTORY].enable)
      prev_sequence_ok = 1'b0;
    if (!rst_n) begin
      first_pass       = 1'b1;
      preroll_last     = 1'b0;
      prev_sequence_ok = 1'b0;
      symbol_count     = 0;
    end else if (origin_valid) begin
      pass_start = (origin_preroll && !preroll_last) || (origin_first && !origin_symbol1 && !origin_preroll
                                                          && !preroll_last);
      if (pass_start) begin
        start   = cycles - 3;
        applied = first_pass || seen[(start - 1) % HISTORY].pending;
        if (seen[(start - 1) % HISTORY].pending)
          pending_at_start[seen[(start - 2) % HISTORY].pending ? 0 : 1] += 1;
        else if (seen[start % HISTORY].pending)
          pending_after = pending_after + 1;

        // Only a replay pass that directly follows the previous one and
        // takes no APPLY goes without a preroll
        direct = last_start >= 0 && start == last_start + (last_preroll ? PREROLL_CYCLES : 0) + PAIR_CHIPS
                 && seen[(start - 1) % HISTORY].replay;
        if (origin_preroll !== (applied || !direct))
          fail($sformatf("pass started at edge %0d with preroll %b, APPLY taken %b, directly after a replay pass %b",
                         start, origin_preroll, applied, direct));
        if (seen[(start - 1) % HISTORY].pending) begin
          expected_taken = expected_taken + 2;
          if (!seen[start % HISTORY].apply_taken || !seen[(start + 1) % HISTORY].apply_taken)
            fail($sformatf("apply_taken not high in cycles %0d and %0d of a pass that takes an APPLY", start,
                           start + 1));
        end
        if (applied) begin
          expected_code  = expected_code + 1;
          applied_passes = applied_passes + 1;
          if (!seen[(start + 2) % HISTORY].code_apply)
            fail($sformatf("code_apply not high in cycle %0d of a pass that takes an APPLY", start + 2));
          active_length    = seen[(start - 1) % HISTORY].dwell_length;
          active_threshold = seen[(start - 1) % HISTORY].threshold;
          active_presence  = seen[(start - 1) % HISTORY].presence;
        end
        if (presence_threshold !== active_presence)
          fail($sformatf("presence threshold %06h after the pass start, expected %06h", presence_threshold,
                         active_presence));
        continues = prev_sequence_ok && !applied
                  && (pair_sequence[latest_pair] == prev_sequence || pair_sequence[latest_pair] == prev_sequence + 2'd1);
        if (!continues)
          symbol_count = 0;
        prev_sequence_ok = 1'b1;
        prev_sequence    = pair_sequence[latest_pair];
        first_pass       = 1'b0;
        last_start       = start;
        last_preroll     = origin_preroll;
        passes           = passes + 1;
      end

      // A new dwell starts where an APPLY takes effect, and each dwell
      // carries the threshold of its active set
      if (origin_first && presence_threshold !== active_presence)
        fail($sformatf("presence threshold %06h at a symbol start, expected %06h", presence_threshold,
                       active_presence));
      if (origin_last) begin
        if (origin_dwell_first !== (symbol_count == 0) || origin_dwell_last !== (symbol_count == int'(active_length)))
          fail($sformatf("symbol %0d of a dwell of %0d: dwell_first %b dwell_last %b", symbol_count,
                         active_length + 1, origin_dwell_first, origin_dwell_last));
        if (symbol_count == 0)
          dwell_threshold_expected = active_threshold;
        symbol_count = symbol_count == int'(active_length) ? 0 : symbol_count + 1;
        if (origin_dwell_last) begin
          dwell_ends = dwell_ends + 1;
          if (dwell_threshold !== dwell_threshold_expected)
            fail($sformatf("dwell threshold %04h at the dwell end, expected %04h", dwell_threshold,
                           dwell_threshold_expected));
        end
      end
    end
    preroll_last = origin_valid && origin_preroll;
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #(CORE_DRIVE);
    read_return = {next_random(), next_random()};
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      next_cycle();
  endtask

  // New staging values, written while no APPLY is pending
  task automatic stage();
    logic [31:0] random;
    random = next_random();
    staging_dwell_length       = 8'(random[1:0]);
    staging_threshold          = random[31:16];
    staging_presence_threshold = {random[15:8], next_random()} & 24'hFF_FFFF;
  endtask

  // The register file clears apply_pending after apply_taken. An APPLY is
  // raised at edge target + offset, and the pass that starts at edge
  // target + 1 takes it only for an offset of 0 or less.
  int  apply_target = -1;
  bit  staging_busy = 1'b0;

  always @(posedge clk) begin
    #(CORE_DRIVE);
    if (apply_taken)
      apply_pending = 1'b0;
    else if (apply_target >= 0 && cycles == apply_target) begin
      apply_pending = 1'b1;
      apply_target  = -1;
    end
    if (take)
      pair_fresh[take_pair] = 1'b0;
  end

  task automatic aim_apply(input int target);
    logic [31:0] random;
    random = next_random();
    if (apply_pending || target + int'(random[4:2]) - 4 <= cycles)
      return;
    if (random[1:0] == 2'd0)
      stage();
    apply_target = target + int'(random[4:2]) - 4;
  endtask

  // Replay: passes follow each other every 1,016 cycles, or 1,080 after
  // one with a preroll, and an APPLY is aimed at the next start
  task automatic run_replay(input int count);
    logic [31:0] random;
    int          passes_before;
    replay = 1'b1;
    repeat (count) begin
      passes_before = passes;
      wait (passes > passes_before);
      random = next_random();
      if (random[0])
        stage();
      if (random[3:1] != 3'd0)
        aim_apply(last_start + (last_preroll ? PREROLL_CYCLES : 0) + PAIR_CHIPS - 1);
      if (random[4])
        gate_open = !gate_open;
    end
    replay = 1'b0;
  endtask

  // Real time: a fresh pair starts a pass at the edge after it is shown,
  // and the next pair follows directly
  task automatic run_real_time(input int count, input bit aim = 1'b1);
    logic [31:0] random;
    repeat (count) begin
      wait (!read_active);
      random = next_random();
      wait_cycles(4 + int'(random[3:0]));
      if (aim && random[6:4] != 3'd0)
        aim_apply(cycles + 2);
      wait_cycles(2);
      pair_sequence[0] = pair_sequence[0] + 2'd1;
      pair_count[0]    = pair_count[0] + TIME_WIDTH'(PAIR_CHIPS);
      pair_fresh[0]    = 1'b1;
      wait (read_active);
      if (random[7])
        stage();
      wait_cycles(2);
    end
  endtask

  // REPLAY cleared a few cycles either side of the next replay pass start,
  // or ENABLE either side of a real-time pass start. A clear that acts
  // before the start stops it, and one at the edge of the start or later
  // lets the pass start and run to its end.
  int stops [2] = '{0, 0};

  task automatic run_stop(input bit real_time);
    logic [31:0] random;
    int          planned;
    int          cleared;
    int          passes_before;
    random = next_random();
    if (real_time) begin
      wait (!read_active);
      wait_cycles(6);
      pair_sequence[0] = pair_sequence[0] + 2'd1;
      pair_count[0]    = pair_count[0] + TIME_WIDTH'(PAIR_CHIPS);
      planned          = cycles + 1;
      cleared          = planned - 2 + int'(random[1:0]);
      passes_before    = passes;
      pair_fresh[0]    = 1'b1;
      while (cycles < cleared)
        next_cycle();
      enable = 1'b0;
      wait_cycles(5);
      enable = 1'b1;
      wait (passes > passes_before);
      if ((last_start == planned) != (cleared >= planned))
        fail($sformatf("ENABLE cleared at edge %0d: the pass planned for edge %0d starts at edge %0d", cleared,
                       planned, last_start));
      stops[cleared >= planned] += 1;
    end else begin
      replay        = 1'b1;
      passes_before = passes;
      wait (passes > passes_before);
      planned       = last_start + (last_preroll ? PREROLL_CYCLES : 0) + PAIR_CHIPS;
      cleared       = planned - 2 + int'(random[1:0]);
      passes_before = passes;
      while (cycles < cleared)
        next_cycle();
      replay = 1'b0;
      wait (!read_active);
      if ((passes > passes_before) != (cleared >= planned))
        fail($sformatf("REPLAY cleared at edge %0d: %0d passes start after it, the next was due at edge %0d",
                       cleared, passes - passes_before, planned));
      stops[cleared >= planned] += 1;
    end
  endtask

  // A core reset in the middle of a pass, with or without an APPLY pending
  // through it. The first pass after it takes the staging registers either
  // way, and raises apply_taken only for the pending APPLY.
  int resets = 0;

  task automatic run_core_reset(input bit pending);
    logic [31:0] random;
    random = next_random();
    wait (read_active);
    wait_cycles(100 + int'(random[8:0]));
    apply_target = pending ? cycles + 1 : -1;
    if (!pending)
      apply_pending = 1'b0;
    wait_cycles(2);
    stage();
    rst_n = 1'b0;
    wait_cycles(4 + int'(random[11:9]));
    rst_n = 1'b1;
    wait_cycles(4);
    run_real_time(1, 1'b0);
    resets = resets + 1;
  endtask

  // -------------------------------------------------------------------------
  // Sequencer and watchdog
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "window_reader";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h5EED_0A99 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;
    stage();

    clocks_on = 1'b1;
    wait_cycles(SETTLE);
    rst_n      = 1'b1;
    fifo_rst_n = 1'b1;
    wait_cycles(SETTLE);
    enable       = 1'b1;
    latest_valid = 1'b1;

    run_real_time(PASSES / 4);
    run_core_reset(1'b0);

    // Three-symbol dwells, so that a pass that wrongly continues the dwell
    // of the one before it shows in the dwell flags
    wait (!read_active && !apply_pending);
    stage();
    staging_dwell_length = 8'd2;
    apply_target         = cycles + 1;
    run_real_time(1, 1'b0);
    repeat (8) begin
      run_stop(1'b0);
      run_stop(1'b1);
    end
    run_replay(PASSES / 2);
    wait (!read_active);
    run_real_time(PASSES / 8);
    run_core_reset(1'b1);
    run_real_time(PASSES / 8);
    run_core_reset(1'b0);
    wait (!read_active);
    wait_cycles(SETTLE);

    if (taken_cycles != expected_taken || code_cycles != expected_code)
      fail($sformatf("apply_taken high in %0d cycles and code_apply in %0d, expected %0d and %0d", taken_cycles,
                     code_cycles, expected_taken, expected_code));
    if (pending_at_start[0] == 0 || pending_at_start[1] == 0 || pending_after == 0 || dwell_ends < PASSES / 2
        || resets != 3 || stops[0] == 0 || stops[1] == 0)
      fail($sformatf("too little checked: %0d and %0d passes that take an APPLY raised before and one cycle before their start, %0d passes with an APPLY raised at their start, %0d dwell ends, %0d core resets, %0d and %0d clears of REPLAY or ENABLE before and at a pass start",
                     pending_at_start[0], pending_at_start[1], pending_after, dwell_ends, resets, stops[0], stops[1]));
    $display("%s: seed %0d, %0d passes, %0d take the staging registers (%0d with an APPLY raised in the cycle before the start), %0d with an APPLY raised at the start, %0d dwell ends, %0d and %0d clears of REPLAY or ENABLE before and at a pass start, %0d errors",
             test_name, seed, passes, applied_passes, pending_at_start[1], pending_after, dwell_ends, stops[0], stops[1],
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog_timer
    wait (clocks_on);
    while (cycles < WATCHDOG)
      @(posedge clk);
    fail($sformatf("watchdog: the run is still going after %0d core cycles", WATCHDOG));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
