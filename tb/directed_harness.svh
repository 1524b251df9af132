  // FRAME AND REGISTERS
  localparam int FRAME_WORDS = 128;
  localparam int ZONE_FIRST = 11;
  localparam int ZONE_BYTES = 1007;
  localparam int FIRST_WORD_EDGE = 9;
  localparam int STROBE_SPACING = 128;
  localparam int IDLE_VCID = 63;
  localparam int IDLE_APID = 'h7FF;
  localparam logic [7:0] IDLE_BYTE = 8'h55;

  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_SCID = 'h02;
  localparam int REG_OCF = 'h03;
  localparam int REG_FILL_TIMER0 = 'h08;
  localparam int REG_RTX_TIMEOUT = 'h0C;
  localparam int REG_RTX_STATUS = 'h18;
  localparam int REG_VC_STATUS = 'h19;
  localparam int REG_REPLAY_COUNT = 'h1A;

  // CLOCKS AND RESETS
  realtime core_period = 8.421;
  realtime ingress_period = 10.0;
  realtime reg_period = 40.0;
  realtime core_phase = 0.7;
  realtime ingress_phase = 2.3;
  logic clk_core = 0;
  logic clk_ingress = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_ingress_n = 0;
  logic rst_reg_n = 0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("core_phase_ns=%f", core_phase));
    #(core_phase);
    forever begin
      clk_core = 1;
      #(core_period / 2);
      clk_core = 0;
      #(core_period / 2);
    end
  end

  initial begin
    void'($value$plusargs("ingress_phase_ns=%f", ingress_phase));
    #(ingress_phase);
    forever begin
      clk_ingress = 1;
      #(ingress_period / 2);
      clk_ingress = 0;
      #(ingress_period / 2);
    end
  end

  initial begin
    #5.1;
    forever begin
      clk_reg = 1;
      #(reg_period / 2);
      clk_reg = 0;
      #(reg_period / 2);
    end
  end

  // DEVICE UNDER TEST
  logic [3:0] src_valid = 0;
  wire [3:0] src_ready;
  logic [63:0] src_data [4];
  logic [2:0] src_bytes [4];
  logic [3:0] src_eop = 0;
  logic tx_pull = 0;
  wire [63:0] tx_data;
  wire tx_valid;
  wire tx_sof;
  logic clcw_valid = 0;
  logic [31:0] clcw_data = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  initial
    for (int k = 0; k < 4; k++) begin
      src_data[k] = 0;
      src_bytes[k] = 0;
    end

  dabke_vcm dut (
    .clk_core(clk_core),
    .clk_ingress(clk_ingress),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_ingress_n(rst_ingress_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .src0_valid(src_valid[0]),
    .src0_ready(src_ready[0]),
    .src0_data(src_data[0]),
    .src0_bytes(src_bytes[0]),
    .src0_eop(src_eop[0]),
    .src1_valid(src_valid[1]),
    .src1_ready(src_ready[1]),
    .src1_data(src_data[1]),
    .src1_bytes(src_bytes[1]),
    .src1_eop(src_eop[1]),
    .src2_valid(src_valid[2]),
    .src2_ready(src_ready[2]),
    .src2_data(src_data[2]),
    .src2_bytes(src_bytes[2]),
    .src2_eop(src_eop[2]),
    .src3_valid(src_valid[3]),
    .src3_ready(src_ready[3]),
    .src3_data(src_data[3]),
    .src3_bytes(src_bytes[3]),
    .src3_eop(src_eop[3]),
    .tx_pull(tx_pull),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_sof(tx_sof),
    .clcw_valid(clcw_valid),
    .clcw_data(clcw_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // COMMON STEPS
  // The bench counts core_cycle in its own clk_core process, ahead of its reads of the count at the
  // same edge, because two processes on one edge run in no fixed order.
  longint core_cycle;

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle)
      @(negedge clk_core);
  endtask

  task automatic power_on();
    #200;
    rst_ingress_n = 1;
    #13;
    rst_core_n = 1;
    #29;
    rst_reg_n = 1;
    core_cycles(40);
  endtask

  // The bench defines fail(), which counts and prints its own verdict lines.
  task automatic start_watchdog(realtime limit);
    fork
      begin
        #(limit);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none
  endtask

  function automatic string plural(int count, string noun);
    return count == 1 ? noun : {noun, "s"};
  endfunction

  // REGISTER PORT
  // Four-phase handshake, driven and sampled at falling edges of clk_reg.
  int scid_value;                       // SCID last written

  task automatic reg_access(input bit write, input int index, input bit [31:0] value, output bit [31:0] data);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = 8'(index);
    reg_wdata = value;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    data = reg_rdata;
    reg_req = 0;
    if (waited >= 400)
      fail($sformatf("register %02x: no acknowledge", index));
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (waited >= 400)
      fail($sformatf("register %02x: acknowledge stays high", index));
    if (write && index == REG_SCID)
      scid_value = value;
  endtask

  task automatic reg_write(int index, bit [31:0] value);
    bit [31:0] data;
    reg_access(1, index, value, data);
  endtask

  task automatic reg_read(input int index, output bit [31:0] data);
    reg_access(0, index, 0, data);
  endtask

  // STROBES AND REPORTS
  // Strobes and reports are driven at falling edges for the rising edge that follows.
  bit strobes_on;
  longint strobe_base;

  function automatic void start_strobes();
    strobe_base = core_cycle + 2;
    strobes_on = 1;
  endfunction

  function automatic bit strobe_due();
    return strobes_on && core_cycle + 1 >= strobe_base && (core_cycle + 1 - strobe_base) % STROBE_SPACING == 0;
  endfunction

  function automatic bit [31:0] clcw(int number, bit retransmit);
    return {1'b0, 2'b00, 3'b000, 2'b01, 6'd0, 2'b00, 1'b0, 1'b0, 1'b0, 1'b0, retransmit, 2'b00, 1'b0, 8'(number)};
  endfunction

  // FRAME CAPTURE
  logic [63:0] frame [FRAME_WORDS];
  int word_index = -1;
  longint frame_strobe;

  // Takes the word on the port into the frame, and returns 1 with the last word.
  function automatic bit capture_word();
    if (tx_valid !== 1'b1)
      return 0;
    if (tx_sof === 1'b1) begin
      word_index = 0;
      frame_strobe = core_cycle - FIRST_WORD_EDGE;
    end
    if (word_index < 0)
      return 0;
    frame[word_index] = tx_data;
    word_index++;
    if (word_index < FRAME_WORDS)
      return 0;
    word_index = -1;
    return 1;
  endfunction

  function automatic logic [7:0] frame_byte(int position);
    return frame[position / 8][63 - 8 * (position % 8) -: 8];
  endfunction

  // Byte of an idle packet of the given length.
  function automatic logic [7:0] idle_byte(int length, int position);
    case (position)
      0: return 8'h07;
      1: return 8'hFF;
      2: return 8'hC0;
      3: return 8'h00;
      4: return 8'((length - 7) >> 8);
      5: return 8'(length - 7);
      default: return IDLE_BYTE;
    endcase
  endfunction
