// ---------------------------------------------------------------------------
// clock_reset.sv : clock divider, test clock muxes and reset synchronizers
// ---------------------------------------------------------------------------

module clock_reset (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic core_rst_n,
  input  logic adc_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic adc_domain_clk,
  output logic axi_forward_clk,
  output logic core_reset_n,
  output logic core_reset_async_n,
  output logic adc_reset_n,
  output logic axi_reset_n,
  output logic axi_reset_async_n,
  output logic axi_reset_ending,
  output logic fifo_write_reset_n,
  output logic fifo_read_reset_n
);

  // -------------------------------------------------------------------------
  // Divider and clock muxes
  // -------------------------------------------------------------------------

  logic both_rst_n;
  logic divider_sync_n;
  logic divider_pipe1_q;
  logic divider_pipe2_q;
  logic divided_clk;

  // The divider stops only while core and AXI resets overlap
  assign both_rst_n = core_rst_n | axi_rst_n;

  reset_synchronizer u_divider_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (both_rst_n),
    .reset_out_n (divider_sync_n)
  );

  always_ff @(posedge core_clk) begin
    divider_pipe1_q <= divider_sync_n;
    divider_pipe2_q <= divider_pipe1_q;
  end

  clock_divider u_axi_divider (
    .clk           (core_clk),
    .rst_n         (divider_pipe2_q),
    .tree_root     (axi_clk),
    .divided_clk   (divided_clk),
    .forwarded_clk (axi_forward_clk)
  );

  test_clock_mux u_axi_clock_mux (
    .functional_clk (divided_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (axi_clk)
  );

  test_clock_mux u_adc_clock_mux (
    .functional_clk (adc_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (adc_domain_clk)
  );

  // -------------------------------------------------------------------------
  // AXI domain
  // -------------------------------------------------------------------------

  logic axi_sync_n;
  logic axi_pipe1_q;
  logic axi_pipe2_q;

  reset_synchronizer u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .reset_out_n (axi_sync_n)
  );

  always_ff @(posedge axi_clk) begin
    axi_pipe1_q <= axi_sync_n;
    axi_pipe2_q <= axi_pipe1_q;
  end

  assign axi_reset_n       = axi_pipe2_q;
  assign axi_reset_async_n = axi_sync_n;
  assign axi_reset_ending  = axi_pipe1_q;

  // -------------------------------------------------------------------------
  // Core domain
  // -------------------------------------------------------------------------

  logic core_sync_n;
  logic core_pipe1_q;
  logic core_pipe2_q;
  logic axi_state_n;
  logic hold_q;

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_sync_n)
  );

  synchronizer u_axi_state_sync (
    .clk      (core_clk),
    .data_in  (axi_sync_n),
    .data_out (axi_state_n)
  );

  // After a combined reset the core is held until the AXI domain has left
  // reset. While axi_clk is stopped the AXI pipeline flops keep their
  // power-up values, so they are read only once the synchronizer output,
  // which the reset clears, shows the release.
  always_ff @(posedge core_clk) begin
    if (!divider_pipe2_q) begin
      hold_q <= 1'b1;
    end else if (axi_state_n && axi_pipe2_q) begin
      hold_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_pipe1_q <= core_sync_n & !hold_q;
    core_pipe2_q <= core_pipe1_q;
  end

  assign core_reset_n       = core_pipe2_q;
  assign core_reset_async_n = core_sync_n;

  // -------------------------------------------------------------------------
  // ADC domain
  // -------------------------------------------------------------------------

  logic adc_sync_n;
  logic adc_pipe1_q;
  logic adc_pipe2_q;

  reset_synchronizer u_adc_reset_sync (
    .clk         (adc_domain_clk),
    .reset_in_n  (adc_rst_n),
    .reset_out_n (adc_sync_n)
  );

  always_ff @(posedge adc_domain_clk) begin
    adc_pipe1_q <= adc_sync_n;
    adc_pipe2_q <= adc_pipe1_q;
  end

  assign adc_reset_n = adc_pipe2_q;

  // -------------------------------------------------------------------------
  // Sample FIFO, both sides
  // -------------------------------------------------------------------------

  logic fifo_rst_n;
  logic write_sync_n;
  logic read_sync_n;
  logic read_state_n;
  logic write_state_n;
  logic write_seen_q;
  logic read_seen_q;
  logic write_pipe1_q;
  logic write_pipe2_q;
  logic read_pipe1_q;
  logic read_pipe2_q;

  // Either reset clears both sides of the FIFO
  assign fifo_rst_n = adc_rst_n & core_rst_n;

  reset_synchronizer u_fifo_write_reset_sync (
    .clk         (adc_domain_clk),
    .reset_in_n  (fifo_rst_n),
    .reset_out_n (write_sync_n)
  );

  reset_synchronizer u_fifo_read_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (fifo_rst_n),
    .reset_out_n (read_sync_n)
  );

  synchronizer u_fifo_read_state_sync (
    .clk      (adc_domain_clk),
    .data_in  (read_pipe2_q),
    .data_out (read_state_n)
  );

  synchronizer u_fifo_write_state_sync (
    .clk      (core_clk),
    .data_in  (write_pipe2_q),
    .data_out (write_state_n)
  );

  // A side leaves reset only after it has seen the other side in reset,
  // so both Gray pointers are known to be cleared at the release.
  always_ff @(posedge adc_domain_clk) begin
    if (write_pipe2_q) begin
      write_seen_q <= 1'b0;
    end else if (!read_state_n) begin
      write_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge adc_domain_clk) begin
    write_pipe1_q <= write_sync_n & (write_seen_q | write_pipe2_q);
    write_pipe2_q <= write_pipe1_q;
  end

  always_ff @(posedge core_clk) begin
    if (read_pipe2_q) begin
      read_seen_q <= 1'b0;
    end else if (!write_state_n) begin
      read_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_pipe1_q <= read_sync_n & (read_seen_q | read_pipe2_q);
    read_pipe2_q <= read_pipe1_q;
  end

  assign fifo_write_reset_n = write_pipe2_q;
  assign fifo_read_reset_n  = read_pipe2_q;

endmodule
