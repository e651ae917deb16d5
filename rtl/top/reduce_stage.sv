// ---------------------------------------------------------------------------
// reduce_stage.sv : merges the west result with a column's two tiles
// ---------------------------------------------------------------------------

module reduce_stage
  import acq_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  gate_open,
  input  logic                                  scan_en,
  input  logic                                  west_valid,
  input  logic [ENERGY_WIDTH-1:0]               west_peak,
  input  logic [PHASE_WIDTH-1:0]                west_phase,
  input  logic [1:0][TOTAL_WIDTH-1:0]           west_total,
  input  logic [1:0]                            tile_valid,
  input  logic [1:0][ENERGY_WIDTH-1:0]          tile_peak,
  input  logic [1:0][INDEX_WIDTH-1:0]           tile_index,
  input  logic [1:0][TILE_TOTAL_WIDTH-1:0]      tile_total,
  output logic                                  valid,
  output logic [ENERGY_WIDTH-1:0]               peak,
  output logic [PHASE_WIDTH-1:0]                phase,
  output logic [1:0][TOTAL_WIDTH-1:0]           total
);

  // The tiles hold their results until they report again, at least a
  // symbol later. The column therefore compares its two tiles in the cycle
  // in which they report, and merges with the west one cycle later, when
  // the west result of the previous column arrives. The total travels as a
  // sum and a carry word, and only the detector adds them, so no stage of
  // the chain holds a carry-propagate add.

  // -------------------------------------------------------------------------
  // Column compare
  // -------------------------------------------------------------------------

  logic tiles_report;
  logic column_valid_q;
  logic north_wins_q;

  // Both tiles see the same chips, so they report in the same cycle
  assign tiles_report = &tile_valid;

  // On equal peaks the lower hypothesis wins, which is the south tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= 1'b0;
      north_wins_q   <= 1'b0;
    end else begin
      column_valid_q <= tiles_report;
      if (tiles_report) begin
        north_wins_q <= tile_peak[1] > tile_peak[0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Merge with the west
  // -------------------------------------------------------------------------

  logic                        merge;
  logic [ENERGY_WIDTH-1:0]     column_peak;
  logic [PHASE_WIDTH-1:0]      column_phase;
  logic                        column_wins;
  logic [TOTAL_WIDTH-1:0]      tile_a;
  logic [TOTAL_WIDTH-1:0]      tile_b;
  logic [TOTAL_WIDTH-1:0]      half_sum;
  logic [TOTAL_WIDTH-1:0]      half_carry;
  logic                        valid_q;
  logic [ENERGY_WIDTH-1:0]     peak_q;
  logic [PHASE_WIDTH-1:0]      phase_q;
  logic [1:0][TOTAL_WIDTH-1:0] total_q;
  logic                        result_clk;

  assign merge        = west_valid && column_valid_q;
  assign column_peak  = north_wins_q ? tile_peak[1] : tile_peak[0];
  assign column_phase = {3'(2 * COLUMN) | {2'b00, north_wins_q}, north_wins_q ? tile_index[1] : tile_index[0]};

  // The west holds the lower hypotheses, so it wins on equal peaks
  assign column_wins = column_peak > west_peak;

  // Four words to two, in two full-adder levels
  assign tile_a     = TOTAL_WIDTH'(tile_total[0]);
  assign tile_b     = TOTAL_WIDTH'(tile_total[1]);
  assign half_sum   = west_total[0] ^ west_total[1] ^ tile_a;
  assign half_carry = ((west_total[0] & west_total[1]) | (west_total[0] & tile_a) | (west_total[1] & tile_a)) << 1;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (merge | gate_open),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (merge) begin
      peak_q     <= column_wins ? column_peak : west_peak;
      phase_q    <= column_wins ? column_phase : west_phase;
      total_q[0] <= half_sum ^ half_carry ^ tile_b;
      total_q[1] <= ((half_sum & half_carry) | (half_sum & tile_b) | (half_carry & tile_b)) << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= merge;
    end
  end

  assign valid = valid_q;
  assign peak  = peak_q;
  assign phase = phase_q;
  assign total = total_q;

endmodule
