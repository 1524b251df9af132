// Register bank in the core domain, with the core side of the register handshake.
module vcm_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             req_xs,
  input  logic             done_xs,
  input  logic             we_xs,
  input  logic [7:0]       addr_xs,
  input  logic [31:0]      wdata_xs,
  output logic             ack_xs,
  output logic [31:0]      rdata_xs,
  output logic [3:0]       vc_enable,
  output logic [15:0]      scid,
  output logic [31:0]      ocf,
  output logic [3:0][7:0]  weight,
  output logic [3:0][15:0] fill_timeout,
  output logic [7:0]       rtx_timeout,
  input  logic [31:0]      master_count,
  input  logic [3:1][7:0]  vc_count,
  input  logic [15:0]      idle_count,
  input  logic [7:0]       vs,
  input  logic [7:0]       va,
  input  logic [7:0]       replay_ptr,
  input  logic             replay_active,
  input  logic             lockout,
  input  logic             wait_flag,
  input  logic             store_full,
  input  logic [3:0]       vc_ready_new,
  input  logic [3:0]       vc_ready_fill,
  input  logic [3:0]       vc_flushing,
  input  logic             frame_latch,
  input  logic [1:0]       frame_kind,
  input  logic             strobe_ignored,
  input  logic             clcw_ignored
);

  import vcm_pkg::*;

  // REGISTER INDICES
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h01;
  localparam logic [7:0] ADDR_SCID           = 8'h02;
  localparam logic [7:0] ADDR_OCF            = 8'h03;
  localparam logic [7:0] ADDR_WEIGHT0        = 8'h04;
  localparam logic [7:0] ADDR_FILL_TIMER0    = 8'h08;
  localparam logic [7:0] ADDR_RTX_TIMEOUT    = 8'h0C;
  localparam logic [7:0] ADDR_MASTER_COUNT   = 8'h10;
  localparam logic [7:0] ADDR_VC_COUNT0      = 8'h11;
  localparam logic [7:0] ADDR_VC_COUNT1      = 8'h12;
  localparam logic [7:0] ADDR_VC_COUNT2      = 8'h13;
  localparam logic [7:0] ADDR_VC_COUNT3      = 8'h14;
  localparam logic [7:0] ADDR_IDLE_COUNT     = 8'h15;
  localparam logic [7:0] ADDR_STROBE_IGNORED = 8'h16;
  localparam logic [7:0] ADDR_CLCW_IGNORED   = 8'h17;
  localparam logic [7:0] ADDR_RTX_STATUS     = 8'h18;
  localparam logic [7:0] ADDR_VC_STATUS      = 8'h19;
  localparam logic [7:0] ADDR_REPLAY_COUNT   = 8'h1A;
  localparam logic [7:0] ADDR_FILL_COUNT     = 8'h1B;

  localparam logic [31:0] BLOCK_ID = 32'h4456_4D01;

  // REQUEST FROM THE REGISTER PORT
  // The access is performed in the one cycle where the synchronized request
  // is high and the acknowledge is not yet raised. A request still high and
  // not yet answered after a core reset is therefore performed again, on the
  // reset bank.
  logic req_seen;
  logic done_seen;
  logic perform;
  logic write;

  vcm_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_xs),
    .q     (req_seen)
  );

  vcm_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_xs),
    .q     (done_seen)
  );

  assign perform = req_seen && !done_seen && !ack_xs;
  assign write   = perform && we_xs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_xs <= 1'b0;
    end else begin
      ack_xs <= req_seen;
    end
  end

  // CONFIGURATION REGISTERS
  logic ctrl_clk;
  logic scid_clk;
  logic ocf_clk;
  logic rtx_timeout_clk;

  vcm_clock_gate u_ctrl_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write && addr_xs == ADDR_CTRL),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      vc_enable <= 4'hF;
    end else begin
      vc_enable <= wdata_xs[3:0];
    end
  end

  vcm_clock_gate u_scid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write && addr_xs == ADDR_SCID),
    .scan_en (scan_en),
    .gclk    (scid_clk)
  );

  always_ff @(posedge scid_clk or negedge rst_n) begin
    if (!rst_n) begin
      scid <= '0;
    end else begin
      scid <= wdata_xs[15:0];
    end
  end

  vcm_clock_gate u_ocf_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write && addr_xs == ADDR_OCF),
    .scan_en (scan_en),
    .gclk    (ocf_clk)
  );

  always_ff @(posedge ocf_clk or negedge rst_n) begin
    if (!rst_n) begin
      ocf <= '0;
    end else begin
      ocf <= wdata_xs;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_vc_config
    logic        weight_clk;
    logic        fill_clk;
    logic [7:0]  weight_value;
    logic [15:0] fill_value;

    vcm_clock_gate u_weight_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (write && addr_xs == ADDR_WEIGHT0 + 8'(v)),
      .scan_en (scan_en),
      .gclk    (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_value <= 8'd1;
      end else begin
        weight_value <= wdata_xs[7:0];
      end
    end

    assign weight[v] = weight_value;

    vcm_clock_gate u_fill_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (write && addr_xs == ADDR_FILL_TIMER0 + 8'(v)),
      .scan_en (scan_en),
      .gclk    (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_value <= '0;
      end else begin
        fill_value <= wdata_xs[15:0];
      end
    end

    assign fill_timeout[v] = fill_value;
  end

  vcm_clock_gate u_rtx_timeout_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write && addr_xs == ADDR_RTX_TIMEOUT),
    .scan_en (scan_en),
    .gclk    (rtx_timeout_clk)
  );

  always_ff @(posedge rtx_timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rtx_timeout <= 8'd16;
    end else begin
      rtx_timeout <= wdata_xs[7:0];
    end
  end

  // EVENT COUNTERS
  // Index order: strobes ignored, CLCWs ignored, replay frames, fill frames.
  logic [3:0]       event_step;
  logic [3:0][15:0] event_count;

  assign event_step[0] = strobe_ignored;
  assign event_step[1] = clcw_ignored;
  assign event_step[2] = frame_latch && frame_kind == KIND_REPLAY;
  assign event_step[3] = frame_latch && frame_kind == KIND_FILL;

  for (genvar e = 0; e < 4; e++) begin : g_event
    logic        event_clk;
    logic [15:0] count;

    vcm_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (event_step[e]),
      .scan_en (scan_en),
      .gclk    (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign event_count[e] = count;
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (addr_xs)
      ADDR_ID:                 read_value = BLOCK_ID;
      ADDR_CTRL:               read_value = {28'd0, vc_enable};
      ADDR_SCID:               read_value = {16'd0, scid};
      ADDR_OCF:                read_value = ocf;
      ADDR_WEIGHT0:            read_value = {24'd0, weight[0]};
      ADDR_WEIGHT0 + 8'd1:     read_value = {24'd0, weight[1]};
      ADDR_WEIGHT0 + 8'd2:     read_value = {24'd0, weight[2]};
      ADDR_WEIGHT0 + 8'd3:     read_value = {24'd0, weight[3]};
      ADDR_FILL_TIMER0:        read_value = {16'd0, fill_timeout[0]};
      ADDR_FILL_TIMER0 + 8'd1: read_value = {16'd0, fill_timeout[1]};
      ADDR_FILL_TIMER0 + 8'd2: read_value = {16'd0, fill_timeout[2]};
      ADDR_FILL_TIMER0 + 8'd3: read_value = {16'd0, fill_timeout[3]};
      ADDR_RTX_TIMEOUT:        read_value = {24'd0, rtx_timeout};
      ADDR_MASTER_COUNT:       read_value = master_count;
      ADDR_VC_COUNT0:          read_value = {24'd0, vs};
      ADDR_VC_COUNT1:          read_value = {24'd0, vc_count[1]};
      ADDR_VC_COUNT2:          read_value = {24'd0, vc_count[2]};
      ADDR_VC_COUNT3:          read_value = {24'd0, vc_count[3]};
      ADDR_IDLE_COUNT:         read_value = {16'd0, idle_count};
      ADDR_STROBE_IGNORED:     read_value = {16'd0, event_count[0]};
      ADDR_CLCW_IGNORED:       read_value = {16'd0, event_count[1]};
      ADDR_RTX_STATUS:         read_value = {4'd0, store_full, wait_flag, lockout, replay_active,
                                             replay_ptr, va, vs};
      ADDR_VC_STATUS:          read_value = {20'd0, vc_flushing, vc_ready_fill, vc_ready_new};
      ADDR_REPLAY_COUNT:       read_value = {16'd0, event_count[2]};
      ADDR_FILL_COUNT:         read_value = {16'd0, event_count[3]};
      default:                 read_value = '0;
    endcase
  end

  vcm_clock_gate u_read_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (perform && !we_xs),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // A core reset leaves the read data alone. The register side may still take
  // an acknowledge from before the reset, and it must then read that access's word.
  always_ff @(posedge read_clk) begin
    rdata_xs <= read_value;
  end

endmodule
