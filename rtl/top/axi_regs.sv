// ---------------------------------------------------------------------------
// axi_regs.sv : AXI4-Lite slave and register file
// ---------------------------------------------------------------------------

module axi_regs
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset_async_n,
  input  logic                      reset_ending,
  input  logic                      scan_en,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [11:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  input  logic [1:0]                status_state,
  input  logic                      status_presence,
  input  logic                      drop,
  input  logic                      apply_taken,
  output logic                      ctrl_enable,
  output logic                      ctrl_replay,
  output logic                      ctrl_gate_open,
  output logic                      apply_pending,
  output logic [7:0]                dwell_length,
  output logic [15:0]               threshold,
  output logic [PRESENCE_WIDTH-1:0] presence_threshold,
  output logic [2*CODE_LENGTH-1:0]  code
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int         CODE_WORDS  = 8;

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  // An address that selects no register is unmapped
  typedef struct packed {
    logic ctrl;
    logic status;
    logic dwell;
    logic threshold;
    logic presence;
    logic drop_count;
    logic code;
  } decode_t;

  function automatic decode_t decode(input logic [11:0] address);
    decode_t result;
    logic    aligned;
    result            = '0;
    aligned           = address[1:0] == 2'b00;
    result.ctrl       = aligned && address == ADDR_CTRL;
    result.status     = aligned && address == ADDR_STATUS;
    result.dwell      = aligned && address == ADDR_DWELL;
    result.threshold  = aligned && address == ADDR_THRESHOLD;
    result.presence   = aligned && address == ADDR_PRESENCE_THRESHOLD;
    result.drop_count = aligned && address == ADDR_DROP_COUNT;
    result.code       = aligned && address[11:5] == ADDR_CODE0[11:5];
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Handshakes
  // -------------------------------------------------------------------------

  logic    port_enable;
  logic    write_ready_q;
  logic    bvalid_q;
  logic    bresp_error_q;
  logic    read_ready_q;
  logic    rvalid_q;
  logic    rresp_error_q;
  logic    write_fire;
  logic    read_fire;
  decode_t write_decode;
  decode_t read_decode;

  // Ready and valid are held low from the assertion of the AXI reset until
  // the domain has left it, and only a transfer seen at the port takes effect
  assign port_enable = reset_async_n && rst_n;
  assign write_fire  = write_ready_q && s_axi_awvalid && s_axi_wvalid && port_enable;
  assign read_fire   = read_ready_q && s_axi_arvalid && port_enable;

  assign write_decode = decode(s_axi_awaddr);
  assign read_decode  = decode(s_axi_araddr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_error_q <= 1'b0;
      read_ready_q  <= 1'b0;
      rvalid_q      <= 1'b0;
      rresp_error_q <= 1'b0;
    end else begin
      write_ready_q <= s_axi_awvalid && s_axi_wvalid && !write_ready_q && !bvalid_q;
      if (write_fire) begin
        bvalid_q      <= 1'b1;
        bresp_error_q <= !(|write_decode);
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
      read_ready_q <= s_axi_arvalid && !read_ready_q && !rvalid_q;
      if (read_fire) begin
        rvalid_q      <= 1'b1;
        rresp_error_q <= !(|read_decode);
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Control and status
  // -------------------------------------------------------------------------

  logic        enable_q;
  logic        replay_q;
  logic        gate_open_q;
  logic        apply_pending_q;
  logic        overflow_q;
  logic [15:0] drop_count_q;
  logic        ctrl_write;
  logic        clear;
  logic        apply;

  assign ctrl_write = write_fire && write_decode.ctrl && s_axi_wstrb[0];
  assign clear      = ctrl_write && s_axi_wdata[CTRL_CLEAR];
  assign apply      = ctrl_write && s_axi_wdata[CTRL_APPLY];

  // The core follows ENABLE, REPLAY and GATE_OPEN until the domain has left
  // reset, so they keep their values through it and clear at its last edge.
  // reset_ending rises one edge before rst_n, and reset_async_n, which the
  // reset clears, shows that both have left their power-up values.
  always_ff @(posedge clk) begin
    if (!rst_n && reset_async_n && reset_ending) begin
      enable_q    <= 1'b0;
      replay_q    <= 1'b0;
      gate_open_q <= 1'b0;
    end else if (ctrl_write) begin
      enable_q    <= s_axi_wdata[CTRL_ENABLE];
      replay_q    <= s_axi_wdata[CTRL_REPLAY];
      gate_open_q <= s_axi_wdata[CTRL_GATE_OPEN];
    end
  end

  // A new APPLY in the cycle that the core takes the last one stays pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending_q <= 1'b0;
    end else if (apply) begin
      apply_pending_q <= 1'b1;
    end else if (apply_taken) begin
      apply_pending_q <= 1'b0;
    end
  end

  // A record dropped in the cycle of a CLEAR counts after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count_q <= '0;
      overflow_q   <= 1'b0;
    end else if (clear) begin
      drop_count_q <= {15'd0, drop};
      overflow_q   <= drop;
    end else if (drop) begin
      drop_count_q <= drop_count_q + {15'd0, !(&drop_count_q)};
      overflow_q   <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Staging registers
  // -------------------------------------------------------------------------

  logic [7:0]                       dwell_q;
  logic [15:0]                      threshold_q;
  logic [PRESENCE_WIDTH-1:0]        presence_q;
  logic [32*CODE_WORDS-1:0]         code_q;
  logic                             staging_write;
  logic                             staging_clk;

  // CODE7 [31:30] hold no chip, so they stay 0
  function automatic logic [7:0] code_byte_mask(input logic [2:0] word, input int lane);
    return (word == 3'(CODE_WORDS - 1) && lane == 3) ? 8'h3F : 8'hFF;
  endfunction

  assign staging_write = write_fire && (write_decode.dwell || write_decode.threshold
                                        || write_decode.presence || write_decode.code);

  // The reset passes the gate as well
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write | gate_open_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      dwell_q     <= DWELL_RESET;
      threshold_q <= THRESHOLD_RESET;
      presence_q  <= PRESENCE_THRESHOLD_RESET;
      code_q      <= '0;
    end else if (write_fire) begin
      for (int b = 0; b < 4; b++) begin
        if (s_axi_wstrb[b]) begin
          if (write_decode.dwell && b == 0) begin
            dwell_q <= s_axi_wdata[7:0];
          end
          if (write_decode.threshold && b < 2) begin
            threshold_q[8*b +: 8] <= s_axi_wdata[8*b +: 8];
          end
          if (write_decode.presence && b < 3) begin
            presence_q[8*b +: 8] <= s_axi_wdata[8*b +: 8];
          end
          for (int w = 0; w < CODE_WORDS; w++) begin
            if (write_decode.code && s_axi_awaddr[4:2] == 3'(w)) begin
              code_q[32*w + 8*b +: 8] <= s_axi_wdata[8*b +: 8] & code_byte_mask(3'(w), b);
            end
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    read_value = '0;
    if (read_decode.ctrl) begin
      read_value[CTRL_ENABLE]    = enable_q;
      read_value[CTRL_REPLAY]    = replay_q;
      read_value[CTRL_GATE_OPEN] = gate_open_q;
    end
    if (read_decode.status) begin
      read_value[STATUS_STATE_LSB +: 2]  = status_state;
      read_value[STATUS_PRESENCE]        = status_presence;
      read_value[STATUS_OVERFLOW]        = overflow_q;
      read_value[STATUS_APPLY_PENDING]   = apply_pending_q;
    end
    if (read_decode.dwell) begin
      read_value[7:0] = dwell_q;
    end
    if (read_decode.threshold) begin
      read_value[15:0] = threshold_q;
    end
    if (read_decode.presence) begin
      read_value[PRESENCE_WIDTH-1:0] = presence_q;
    end
    if (read_decode.drop_count) begin
      read_value[15:0] = drop_count_q;
    end
    if (read_decode.code) begin
      read_value = code_q[{s_axi_araddr[4:2], 5'b00000} +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rdata_q <= read_value;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  assign s_axi_awready = write_ready_q && port_enable;
  assign s_axi_wready  = write_ready_q && port_enable;
  assign s_axi_bvalid  = bvalid_q && port_enable;
  assign s_axi_bresp   = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_arready = read_ready_q && port_enable;
  assign s_axi_rvalid  = rvalid_q && port_enable;
  assign s_axi_rresp   = rresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata   = rdata_q;

  assign ctrl_enable        = enable_q;
  assign ctrl_replay        = replay_q;
  assign ctrl_gate_open     = gate_open_q;
  assign apply_pending      = apply_pending_q;
  assign dwell_length       = dwell_q;
  assign threshold          = threshold_q;
  assign presence_threshold = presence_q;

  // Chip i sits in CODE(i / 16) bits 2(i mod 16) + 1 to 2(i mod 16)
  assign code = code_q[2*CODE_LENGTH-1:0];

endmodule
