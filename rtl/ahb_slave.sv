// ============================================================================
// ahb_slave.sv    AHB-Lite slave with local ID and STATUS
// ============================================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hclk_gated,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // clock stop
  input  logic        stop_pending,
  input  logic        gate_enable,
  output logic        drained,

  // status from other domains
  input  logic [8:0]  status_raw,

  // control
  output logic [3:0]  port_enable,

  // core access
  input  logic        core_run,
  input  logic        core_clear,
  output logic        req_toggle,
  output logic [22:0] req_hold,
  input  logic        ack_toggle,
  input  logic [32:0] resp_hold,

  // test
  input  logic        scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4201;

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;

  logic        offline;
  logic        error_first;
  logic        error_second;

  logic        transfer;
  logic        unused_bus;
  logic        accept;
  logic        word_access;
  logic        core_space;
  logic        local_id;
  logic        local_status;
  logic        local_ctrl;
  logic        ctrl_write;
  logic        ctrl_write_next;

  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] rdata_q;
  logic [31:0] rdata_next;
  logic        rdata_load;

  logic [8:0]  status_seen;
  logic [31:0] status_word;

  logic        ack_seen;
  logic        ack_delayed;
  logic        response_in;
  logic        launch;

  // ==========================================================================
  // Responder on the free-running clock
  // ==========================================================================

  // only NONSEQ and SEQ matter, and core registers take the low byte
  assign unused_bus = ^{htrans[0], hwdata[31:8]};
  assign transfer   = hsel & htrans[1] & hready;
  assign offline    = ~rst_n | stop_pending | ~gate_enable;

  ahb_responder u_responder (
    .hclk         (hclk),
    .offline      (offline),
    .transfer     (transfer),
    .error_first  (error_first),
    .error_second (error_second)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign accept       = transfer & ~stop_pending;
  assign word_access  = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign local_id     = haddr[15:2] == 14'h0000;
  assign local_status = haddr[15:2] == 14'h0001;
  assign local_ctrl   = haddr[15:2] == 14'h0040;
  assign core_space   = (haddr[15:8] != 8'h00) & ~local_ctrl;

  assign ctrl_write_next = accept & word_access & local_ctrl & hwrite;

  // ==========================================================================
  // Status
  // ==========================================================================

  sync_bit #(.WIDTH(9)) u_sync_status (
    .clk   (hclk_gated),
    .rst_n (rst_n),
    .d     (status_raw),
    .q     (status_seen)
  );

  // bit 1 arrives as the link reset level and is cleared by loss of signal
  assign status_word = {23'd0, status_seen[8:3], status_seen[2], status_seen[1] & ~status_seen[2], status_seen[0]};

  // ==========================================================================
  // Data phase
  // ==========================================================================

  sync_bit u_sync_ack (
    .clk   (hclk_gated),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign response_in = core_run & (ack_delayed == req_toggle);
  assign launch      = (phase == LAUNCH) & core_run;

  always_comb begin
    phase_next = phase;
    rdata_next = rdata_q;
    rdata_load = 1'b0;
    case (phase)
      LAUNCH: begin
        if (core_run) begin
          phase_next = WAIT;
        end else begin
          phase_next = ERROR_FIRST;
        end
      end
      WAIT: begin
        if (!core_run) begin
          phase_next = ERROR_FIRST;
        end else if (response_in && resp_hold[32]) begin
          phase_next = ERROR_FIRST;
        end else if (response_in) begin
          phase_next = IDLE;
          rdata_next = resp_hold[31:0];
          rdata_load = 1'b1;
        end
      end
      ERROR_FIRST: begin
        phase_next = ERROR_SECOND;
      end
      default: begin
        phase_next = IDLE;
        if (accept) begin
          rdata_next = '0;
          rdata_load = 1'b1;
          if (!word_access) begin
            phase_next = ERROR_FIRST;
          end else if (core_space) begin
            phase_next = LAUNCH;
          end else if (local_id && !hwrite) begin
            rdata_next = ID_VALUE;
          end else if (local_status && !hwrite) begin
            rdata_next = status_word;
          end else if (local_ctrl && !hwrite && ctrl_write) begin
            rdata_next = {28'd0, hwdata[3:0]};
          end else if (local_ctrl && !hwrite) begin
            rdata_next = {28'd0, port_enable};
          end else if (!local_id && !local_status && !local_ctrl) begin
            phase_next = ERROR_FIRST;
          end
        end
      end
    endcase
  end

  logic clk_rdata;
  logic clk_enable;
  logic clk_request;

  always_ff @(posedge hclk_gated or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      write_q     <= 1'b0;
      addr_q      <= '0;
      ack_delayed <= 1'b0;
      req_toggle  <= 1'b0;
      ctrl_write  <= 1'b0;
    end else begin
      phase       <= phase_next;
      ctrl_write  <= ctrl_write_next;
      ack_delayed <= ack_seen;
      if (accept) begin
        write_q <= hwrite;
        addr_q  <= haddr[15:2];
      end
      if (core_clear) begin
        req_toggle <= 1'b0;
      end else if (launch) begin
        req_toggle <= ~req_toggle;
      end
    end
  end

  // read data
  clock_gate u_gate_rdata (
    .clk     (hclk_gated),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= rdata_next;
    end
  end

  // port enables
  clock_gate u_gate_enable (
    .clk     (hclk_gated),
    .enable  (ctrl_write),
    .scan_en (scan_en),
    .gclk    (clk_enable)
  );

  always_ff @(posedge clk_enable or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 4'h0;
    end else begin
      port_enable <= hwdata[3:0];
    end
  end

  // Request hold has no reset, so an hclk reset never changes it under a
  // capture in clk_core.
  clock_gate u_gate_request (
    .clk     (hclk_gated),
    .enable  (launch),
    .scan_en (scan_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_request) begin
    req_hold <= {write_q, addr_q, hwdata[7:0]};
  end

  assign drained = (phase == IDLE) | (phase == ERROR_SECOND);

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    hrdata = rdata_q;
    if (error_first) begin
      hreadyout = 1'b0;
      hresp     = 1'b1;
    end else if (error_second) begin
      hreadyout = 1'b1;
      hresp     = 1'b1;
    end else begin
      hreadyout = (phase == IDLE) | (phase == ERROR_SECOND);
      hresp     = (phase == ERROR_FIRST) | (phase == ERROR_SECOND);
    end
  end

endmodule
