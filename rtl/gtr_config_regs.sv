// Configuration and status registers

module gtr_config_regs
  import gtr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            req_valid,
  output logic            req_ready,
  input  logic            req_write,
  input  logic [7:0]      req_addr,
  input  logic [31:0]     req_wdata,
  input  logic [3:0]      req_tag,
  output logic            rsp_valid,
  input  logic            rsp_ready,
  output logic [3:0]      rsp_tag,
  output logic [7:0]      rsp_addr,
  output logic            rsp_ok,
  output logic [31:0]     rsp_data,
  output logic [3:0]      dec_enable,
  output logic [3:0][3:0] dec_ways,
  output logic [3:0][2:0] dec_granularity,
  output logic [3:0][3:0] dec_position,
  output logic [3:0][23:0] dec_base,
  output logic [3:0][23:0] dec_limit,
  output logic            ecc_inject_arm,
  output logic            ecc_inject_double,
  output logic [5:0]      ecc_inject_bit,
  output logic            ecc_inject_tag,
  input  logic            ecc_inject_used,
  input  logic            ev_ecc_corrected,
  input  logic            ev_ecc_uncorrectable,
  input  logic            ev_tag_parity,
  input  logic            status_ecc_corrected,
  input  logic            status_ecc_uncorrectable,
  input  logic            status_tag_parity,
  input  logic            ev_rejected,
  input  logic            ev_done_ignored,
  input  logic            ev_bad_flit,
  input  logic            ev_stale_answer,
  input  logic            log_valid,
  input  logic [2:0]      log_class,
  input  logic [1:0]      log_decoder,
  input  logic [22:0]     log_page,
  input  logic            cfg_overflow,
  input  logic            ready
);

  localparam int COUNTERS = 5;

  logic                        accept;
  logic                        write_strobe;
  logic [31:0]                 read_data;
  logic                        address_known;
  logic [1:0]                  read_decoder;
  logic                        overflow_synced;
  logic [7:1]                  sticky;
  logic [7:1]                  sticky_set;
  logic [7:1]                  sticky_clear;
  logic [4:1]                  sticky_kept;
  logic [COUNTERS-1:0]         count_event;
  logic [COUNTERS-1:0][15:0]   event_count;
  logic [27:0]                 error_log;
  logic                        error_log_open;

  // take one request at a time
  assign req_ready = rst_n & ~rsp_valid;
  assign accept = req_valid & req_ready;
  assign write_strobe = accept & req_write;

  // hold each decoder's registers behind its own clock gate
  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic        gclk;
    logic        gate_enable;
    logic        write_ctrl;
    logic        write_base;
    logic        write_limit;
    logic        enable_q;
    logic [3:0]  ways_q;
    logic [2:0]  granularity_q;
    logic [3:0]  position_q;
    logic [23:0] base_q;
    logic [23:0] limit_q;

    assign write_ctrl = write_strobe & (req_addr == 8'(4 * d));
    assign write_base = write_strobe & (req_addr == 8'(4 * d + 1));
    assign write_limit = write_strobe & (req_addr == 8'(4 * d + 2));
    assign gate_enable = ~rst_n | write_ctrl | write_base | write_limit;

    gtr_clock_gate u_clock_gate (
      .clk    (clk),
      .enable (gate_enable),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        ways_q <= 4'd0;
        granularity_q <= 3'd0;
        position_q <= 4'd0;
        base_q <= 24'd0;
        limit_q <= 24'd0;
      end else begin
        if (write_ctrl) begin
          enable_q <= req_wdata[0];
          ways_q <= req_wdata[7:4];
          granularity_q <= req_wdata[10:8];
          position_q <= req_wdata[19:16];
        end
        if (write_base) begin
          base_q <= req_wdata[23:0];
        end
        if (write_limit) begin
          limit_q <= req_wdata[23:0];
        end
      end
    end

    assign dec_enable[d] = enable_q;
    assign dec_ways[d] = ways_q;
    assign dec_granularity[d] = granularity_q;
    assign dec_position[d] = position_q;
    assign dec_base[d] = base_q;
    assign dec_limit[d] = limit_q;
  end

  // synchronize the overflow flag from the NoC domain
  gtr_sync #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk(clk),
    .d  (cfg_overflow),
    .q  (overflow_synced)
  );

  // register the STATUS clear mask
  // The write takes effect one cycle after it is accepted, so that the
  // configuration queue's read path stays off the error log's enables. The
  // next request is accepted only after the response, so it sees the effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_clear <= 7'd0;
    end else if (write_strobe && req_addr == REG_STATUS) begin
      sticky_clear <= req_wdata[7:1];
    end else begin
      sticky_clear <= 7'd0;
    end
  end

  // set and clear the sticky bits, an event winning over a clear
  assign sticky_set = {ev_stale_answer, ev_bad_flit, ev_done_ignored, ev_rejected, status_tag_parity,
                       status_ecc_uncorrectable, status_ecc_corrected};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 7'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // count events, saturating
  assign count_event = {ev_done_ignored, ev_rejected, ev_tag_parity, ev_ecc_uncorrectable, ev_ecc_corrected};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_count[c] <= 16'd0;
      end else if (count_event[c] && event_count[c] != 16'hFFFF) begin
        event_count[c] <= event_count[c] + 16'd1;
      end
    end
  end

  // log an error while no bit of 1 to 4 stays set
  // Bits that a clear of this cycle removes no longer hold the log, and bits
  // that this cycle's errors set do not count yet.
  assign sticky_kept = sticky[4:1] & ~sticky_clear[4:1];
  assign error_log_open = (sticky_kept == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_log <= 28'd0;
    end else if (log_valid && error_log_open) begin
      error_log <= {log_page, log_decoder, log_class};
    end
  end

  // arm error injection, and disarm it on use unless rewritten then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject_arm <= 1'b0;
      ecc_inject_double <= 1'b0;
      ecc_inject_bit <= 6'd0;
      ecc_inject_tag <= 1'b0;
    end else if (write_strobe && req_addr == REG_ECC_INJECT) begin
      ecc_inject_arm <= req_wdata[0];
      ecc_inject_double <= req_wdata[1];
      ecc_inject_bit <= req_wdata[7:2];
      ecc_inject_tag <= req_wdata[8];
    end else if (ecc_inject_used) begin
      ecc_inject_arm <= 1'b0;
    end
  end

  // select the read data
  assign read_decoder = req_addr[3:2];

  always_comb begin
    read_data = 32'd0;
    address_known = 1'b1;
    if (req_addr < 8'h10) begin
      case (req_addr[1:0])
        2'd0: read_data = {12'd0, dec_position[read_decoder], 5'd0, dec_granularity[read_decoder],
                           dec_ways[read_decoder], 3'd0, dec_enable[read_decoder]};
        2'd1: read_data = {8'd0, dec_base[read_decoder]};
        2'd2: read_data = {8'd0, dec_limit[read_decoder]};
        default: read_data = 32'd0;
      endcase
    end else begin
      case (req_addr)
        REG_STATUS: read_data = {23'd0, ready, sticky, overflow_synced};
        REG_ECC_CORRECTED_COUNT: read_data = {16'd0, event_count[0]};
        REG_ECC_UNCORRECTABLE_COUNT: read_data = {16'd0, event_count[1]};
        REG_TAG_PARITY_COUNT: read_data = {16'd0, event_count[2]};
        REG_REJECTED_COUNT: read_data = {16'd0, event_count[3]};
        REG_DONE_IGNORED_COUNT: read_data = {16'd0, event_count[4]};
        REG_ERROR_LOG: read_data = {4'd0, error_log};
        REG_ECC_INJECT: read_data = {23'd0, ecc_inject_tag, ecc_inject_bit, ecc_inject_double, ecc_inject_arm};
        REG_ID: read_data = BLOCK_ID;
        default: address_known = 1'b0;
      endcase
    end
  end

  // hold the response until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (accept) begin
      rsp_valid <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rsp_tag <= req_tag;
      rsp_addr <= req_addr;
      rsp_ok <= address_known;
      rsp_data <= req_write ? 32'd0 : read_data;
    end
  end

endmodule
