// ---------------------------------------------------------------------------
// acq_top.sv : acquisition engine, top level
// ---------------------------------------------------------------------------

module acq_top
  import acq_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [23:0] adc_sample,
  input  logic        adc_valid,
  input  logic        axi_rst_n,
  output logic        s_axi_aclk,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic axi_clk;
  logic adc_domain_clk;
  logic core_reset_n;
  logic core_reset_async_n;
  logic adc_reset_n;
  logic axi_reset_n;
  logic axi_reset_async_n;
  logic axi_reset_ending;
  logic fifo_write_reset_n;
  logic fifo_read_reset_n;

  clock_reset u_clocks (
    .core_clk           (core_clk),
    .adc_clk            (adc_clk),
    .core_rst_n         (core_rst_n),
    .adc_rst_n          (adc_rst_n),
    .axi_rst_n          (axi_rst_n),
    .test_mode          (test_mode),
    .axi_clk            (axi_clk),
    .adc_domain_clk     (adc_domain_clk),
    .axi_forward_clk    (s_axi_aclk),
    .core_reset_n       (core_reset_n),
    .core_reset_async_n (core_reset_async_n),
    .adc_reset_n        (adc_reset_n),
    .axi_reset_n        (axi_reset_n),
    .axi_reset_async_n  (axi_reset_async_n),
    .axi_reset_ending   (axi_reset_ending),
    .fifo_write_reset_n (fifo_write_reset_n),
    .fifo_read_reset_n  (fifo_read_reset_n)
  );

  // -------------------------------------------------------------------------
  // Register file
  // -------------------------------------------------------------------------

  logic                      ctrl_enable;
  logic                      ctrl_replay;
  logic                      ctrl_gate_open;
  logic                      apply_pending;
  logic [7:0]                staging_dwell_length;
  logic [15:0]               staging_threshold;
  logic [PRESENCE_WIDTH-1:0] staging_presence_threshold;
  logic [2*CODE_LENGTH-1:0]  staging_code;
  logic [1:0]                status_state;
  logic                      status_presence;
  logic                      record_drop;
  logic                      apply_taken;

  axi_regs u_axi_regs (
    .clk                (axi_clk),
    .rst_n              (axi_reset_n),
    .reset_async_n      (axi_reset_async_n),
    .reset_ending       (axi_reset_ending),
    .scan_en            (scan_en),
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
    .drop               (record_drop),
    .apply_taken        (apply_taken),
    .ctrl_enable        (ctrl_enable),
    .ctrl_replay        (ctrl_replay),
    .ctrl_gate_open     (ctrl_gate_open),
    .apply_pending      (apply_pending),
    .dwell_length       (staging_dwell_length),
    .threshold          (staging_threshold),
    .presence_threshold (staging_presence_threshold),
    .code               (staging_code)
  );

  // -------------------------------------------------------------------------
  // Core copies of the control bits
  // -------------------------------------------------------------------------

  // ENABLE, REPLAY and GATE_OPEN reach the core through one core_clk flop
  // each, so that no register of the AXI clock feeds the enable of a core
  // clock gate. The AXI clock reaches its registers late through the
  // divider, and a core clock gate is clocked near the root of the core
  // tree, so a direct path lost about 390 ps of its cycle to that skew. The
  // copies follow the register file one core_clk cycle later. They take no
  // reset: after a combined reset the core stays in reset until the AXI
  // domain has left it (clock_reset), two core_clk cycles after the copies
  // have taken the cleared bits.
  logic core_enable;
  logic core_replay;
  logic core_gate_open;

  always_ff @(posedge core_clk) begin
    core_enable    <= ctrl_enable;
    core_replay    <= ctrl_replay;
    core_gate_open <= ctrl_gate_open;
  end

  // -------------------------------------------------------------------------
  // ADC capture and sample FIFO
  // -------------------------------------------------------------------------

  logic                  capture_valid;
  logic [CHIP_WIDTH-1:0] capture_chip;
  logic                  capture_pair_start;
  logic [TIME_WIDTH-1:0] capture_count;
  logic                  fifo_valid;
  logic [CHIP_WIDTH-1:0] fifo_chip;
  logic                  fifo_pair_start;
  logic [TIME_WIDTH-1:0] fifo_count;

  adc_capture u_adc_capture (
    .clk        (adc_domain_clk),
    .rst_n      (adc_reset_n),
    .adc_sample (adc_sample),
    .adc_valid  (adc_valid),
    .chip_valid (capture_valid),
    .chip       (capture_chip),
    .pair_start (capture_pair_start),
    .chip_count (capture_count)
  );

  sample_fifo u_sample_fifo (
    .write_clk        (adc_domain_clk),
    .write_rst_n      (fifo_write_reset_n),
    .write_valid      (capture_valid),
    .write_chip       (capture_chip),
    .write_pair_start (capture_pair_start),
    .write_count      (capture_count),
    .read_clk         (core_clk),
    .read_rst_n       (fifo_read_reset_n),
    .read_valid       (fifo_valid),
    .read_chip        (fifo_chip),
    .read_pair_start  (fifo_pair_start),
    .read_count       (fifo_count)
  );

  // -------------------------------------------------------------------------
  // Window writer and reader
  // -------------------------------------------------------------------------

  logic [3:0]                 write_select;
  logic [7:0]                 write_address;
  logic [2*CHIP_WIDTH-1:0]    write_data;
  logic [3:0]                 read_select;
  logic [7:0]                 read_address;
  logic [COLUMNS:0][2*CHIP_WIDTH-1:0] read_return;
  logic                       latest_pair;
  logic                       latest_valid;
  logic [1:0]                 pair_fresh;
  logic [1:0]                 pair_contiguous;
  logic [1:0][1:0]            pair_sequence;
  logic [1:0][TIME_WIDTH-1:0] pair_count;
  logic                       read_active;
  logic                       read_pair;
  logic                       take;
  logic                       take_pair;

  window_writer u_window_writer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .fifo_rst_n      (fifo_read_reset_n),
    .enable          (core_enable),
    .replay          (core_replay),
    .chip_valid      (fifo_valid),
    .chip            (fifo_chip),
    .chip_pair_start (fifo_pair_start),
    .chip_count      (fifo_count),
    .read_active     (read_active),
    .read_pair       (read_pair),
    .take            (take),
    .take_pair       (take_pair),
    .write_select    (write_select),
    .write_address   (write_address),
    .write_data      (write_data),
    .latest_pair     (latest_pair),
    .latest_valid    (latest_valid),
    .pair_fresh      (pair_fresh),
    .pair_contiguous (pair_contiguous),
    .pair_sequence   (pair_sequence),
    .pair_count      (pair_count)
  );

  logic                      code_restart;
  logic                      code_apply;
  logic                      code_advance;
  logic [CHIP_WIDTH-1:0]     next_chip;
  logic                      next_valid;
  logic                      next_preroll;
  logic                      next_first;
  logic                      next_last;
  logic                      next_dwell_first;
  logic                      next_dwell_last;
  logic                      next_symbol1;
  logic                      next_odd;
  logic [2*CHIP_WIDTH-1:0]   presence_word;
  logic [PRESENCE_WIDTH-1:0] presence_threshold;
  logic [15:0]               dwell_threshold;
  logic [TIME_WIDTH-1:0]     dwell_time;

  window_reader u_window_reader (
    .clk                        (core_clk),
    .rst_n                      (core_reset_n),
    .fifo_rst_n                 (fifo_read_reset_n),
    .gate_open                  (core_gate_open),
    .scan_en                    (scan_en),
    .enable                     (core_enable),
    .replay                     (core_replay),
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
    .read_return                (read_return[0]),
    .read_select                (read_select),
    .read_address               (read_address),
    .read_active                (read_active),
    .read_pair                  (read_pair),
    .take                       (take),
    .take_pair                  (take_pair),
    .apply_taken                (apply_taken),
    .state                      (status_state),
    .code_restart               (code_restart),
    .code_apply                 (code_apply),
    .code_advance               (code_advance),
    .origin_chip                (next_chip),
    .origin_valid               (next_valid),
    .origin_preroll             (next_preroll),
    .origin_first               (next_first),
    .origin_last                (next_last),
    .origin_dwell_first         (next_dwell_first),
    .origin_dwell_last          (next_dwell_last),
    .origin_symbol1             (next_symbol1),
    .origin_odd                 (next_odd),
    .presence_word              (presence_word),
    .presence_threshold         (presence_threshold),
    .dwell_threshold            (dwell_threshold),
    .dwell_time                 (dwell_time)
  );

  // -------------------------------------------------------------------------
  // Code streams and broadcast
  // -------------------------------------------------------------------------

  logic [TILES-1:0][1:0]               tile_code;
  logic [CHIP_WIDTH-1:0]               origin_chip;
  logic                                origin_valid;
  logic                                origin_preroll;
  logic                                origin_first;
  logic                                origin_last;
  logic                                origin_dwell_first;
  logic                                origin_dwell_last;
  logic                                origin_symbol1;
  logic                                origin_odd;
  logic [COLUMNS-1:0]                  column_rst_n;
  logic [COLUMNS-1:0][CHIP_WIDTH-1:0]  column_chip;
  logic [COLUMNS-1:0][1:0][1:0]        column_code;
  logic [COLUMNS-1:0]                  column_valid;
  logic [COLUMNS-1:0]                  column_first;
  logic [COLUMNS-1:0]                  column_last;
  logic [COLUMNS-1:0]                  column_dwell_first;
  logic [COLUMNS-1:0]                  column_dwell_last;
  logic [COLUMNS-1:0]                  column_gate_open;

  code_generator u_code_generator (
    .clk          (core_clk),
    .gate_open    (core_gate_open),
    .scan_en      (scan_en),
    .staging_code (staging_code),
    .restart      (code_restart),
    .apply        (code_apply),
    .advance      (code_advance),
    .tile_code    (tile_code)
  );

  broadcast u_broadcast (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .gate_open          (core_gate_open),
    .scan_en            (scan_en),
    .chip               (next_chip),
    .code               (tile_code),
    .valid              (next_valid),
    .preroll            (next_preroll),
    .first              (next_first),
    .last               (next_last),
    .dwell_first        (next_dwell_first),
    .dwell_last         (next_dwell_last),
    .symbol1            (next_symbol1),
    .odd                (next_odd),
    .origin_chip        (origin_chip),
    .origin_valid       (origin_valid),
    .origin_preroll     (origin_preroll),
    .origin_first       (origin_first),
    .origin_last        (origin_last),
    .origin_dwell_first (origin_dwell_first),
    .origin_dwell_last  (origin_dwell_last),
    .origin_symbol1     (origin_symbol1),
    .origin_odd         (origin_odd),
    .column_rst_n       (column_rst_n),
    .column_chip        (column_chip),
    .column_code        (column_code),
    .column_valid       (column_valid),
    .column_first       (column_first),
    .column_last        (column_last),
    .column_dwell_first (column_dwell_first),
    .column_dwell_last  (column_dwell_last),
    .column_gate_open   (column_gate_open)
  );

  // -------------------------------------------------------------------------
  // Presence check
  // -------------------------------------------------------------------------

  logic presence_in_dwell;

  presence u_presence (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .gate_open          (core_gate_open),
    .scan_en            (scan_en),
    .origin_chip        (origin_chip),
    .origin_valid       (origin_valid),
    .origin_preroll     (origin_preroll),
    .origin_first       (origin_first),
    .origin_last        (origin_last),
    .origin_dwell_first (origin_dwell_first),
    .origin_dwell_last  (origin_dwell_last),
    .origin_symbol1     (origin_symbol1),
    .origin_odd         (origin_odd),
    .previous_word      (presence_word),
    .threshold          (presence_threshold),
    .result             (status_presence),
    .in_dwell           (presence_in_dwell)
  );

  // -------------------------------------------------------------------------
  // Columns, each with a window bank, two tiles and a reduction stage
  // -------------------------------------------------------------------------

  logic [COLUMNS:0][ENERGY_WIDTH-1:0] chain_peak;
  logic [COLUMNS:0][PHASE_WIDTH-1:0]  chain_phase;
  logic [COLUMNS:0][1:0][TOTAL_WIDTH-1:0] chain_total;
  logic [COLUMNS:0]                   chain_valid;
  logic [TILES-1:0][7:0]              tile_scan_in;
  logic [TILES-1:0][7:0]              tile_scan_out;

  // Column 0 has no west result to wait for. Its west input is taken in
  // the cycle after its tiles report, as for every other column.
  assign chain_peak[0]         = '0;
  assign chain_phase[0]        = '0;
  assign chain_total[0]        = '0;
  assign chain_valid[0]        = 1'b1;
  assign read_return[COLUMNS]  = '0;

  // Chain j threads tile chain j of the south row, chain 8 + j that of the
  // north row, both from west to east
  assign tile_scan_in[0] = scan_in[7:0];
  assign tile_scan_in[1] = scan_in[15:8];

  for (genvar t = 2; t < TILES; t++) begin : g_scan
    assign tile_scan_in[t] = tile_scan_out[t-2];
  end

  assign scan_out[7:0]  = tile_scan_out[TILES-2];
  assign scan_out[15:8] = tile_scan_out[TILES-1];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [1:0]                       result_valid;
    logic [1:0][ENERGY_WIDTH-1:0]     result_peak;
    logic [1:0][INDEX_WIDTH-1:0]      result_index;
    logic [1:0][TILE_TOTAL_WIDTH-1:0] result_total;

    window_bank u_bank (
      .clk           (core_clk),
      .write_select  (write_select[c]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_select   (read_select[c]),
      .read_address  (read_address),
      .return_in     (read_return[c+1]),
      .return_out    (read_return[c])
    );

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int TILE = 2 * c + row;

      // Tile 7 holds hypotheses 448 to 511, of which only 448 to 507 exist
      localparam logic [6:0] ACTIVE = (TILE == TILES - 1) ? 7'(SYMBOL_CHIPS - HYPOTHESES * (TILES - 1)) : 7'(HYPOTHESES);

      acq_tile u_tile (
        .core_clk       (core_clk),
        .rst_n          (column_rst_n[c]),
        .scan_en        (scan_en),
        .scan_in        (tile_scan_in[TILE]),
        .scan_out       (tile_scan_out[TILE]),
        .bc_chip        (column_chip[c]),
        .bc_code        (column_code[c][row]),
        .bc_valid       (column_valid[c]),
        .bc_first       (column_first[c]),
        .bc_last        (column_last[c]),
        .bc_dwell_first (column_dwell_first[c]),
        .bc_dwell_last  (column_dwell_last[c]),
        .bc_gate_open   (column_gate_open[c]),
        .hyp_active     (ACTIVE),
        .res_valid      (result_valid[row]),
        .res_peak       (result_peak[row]),
        .res_index      (result_index[row]),
        .res_total      (result_total[row])
      );
    end

    reduce_stage #(
      .COLUMN (c)
    ) u_reduce (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .west_peak  (chain_peak[c]),
      .west_phase (chain_phase[c]),
      .west_total (chain_total[c]),
      .west_valid (chain_valid[c]),
      .tile_valid (result_valid),
      .tile_peak  (result_peak),
      .tile_index (result_index),
      .tile_total (result_total),
      .valid      (chain_valid[c+1]),
      .peak       (chain_peak[c+1]),
      .phase      (chain_phase[c+1]),
      .total      (chain_total[c+1])
    );
  end

  // -------------------------------------------------------------------------
  // Detector and result queue
  // -------------------------------------------------------------------------

  // Origin to det_valid: spine stages, tile, column 3 reduction (three
  // stages, and a wait for the west register of each of columns 1 to 3),
  // detector and queue
  localparam int DETECT_LATENCY = COLUMNS + TILE_LATENCY + 3 + (COLUMNS - 1) + 4 + 1;

  initial begin
    assert (DETECT_LATENCY <= 40);
  end

  logic        record_valid;
  logic [63:0] record;

  detector u_detector (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .gate_open    (core_gate_open),
    .scan_en      (scan_en),
    .valid        (chain_valid[COLUMNS]),
    .peak         (chain_peak[COLUMNS]),
    .phase        (chain_phase[COLUMNS]),
    .total        (chain_total[COLUMNS]),
    .threshold    (dwell_threshold),
    .time_count   (dwell_time),
    .presence     (status_presence),
    .in_dwell     (presence_in_dwell),
    .record_valid (record_valid),
    .record       (record)
  );

  result_queue u_result_queue (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .reset_async_n (core_reset_async_n),
    .gate_open     (core_gate_open),
    .scan_en       (scan_en),
    .push          (record_valid),
    .record        (record),
    .det_ready     (det_ready),
    .det_valid     (det_valid),
    .det_data      (det_data),
    .drop          (record_drop)
  );

endmodule
