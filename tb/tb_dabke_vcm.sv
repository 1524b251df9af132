`timescale 1ns/1ps
// Self-checking top-level testbench of dabke_vcm.
module tb_dabke_vcm;
  import vcm_ref_pkg::*;

  // CLOCKS AND RESETS
  realtime core_period = 8.421;
  realtime ingress_period = 10.0;
  realtime reg_period = 40.0;
  logic clk_core = 0;
  logic clk_ingress = 0;
  logic clk_reg = 0;
  logic rst_core_n = 0;
  logic rst_ingress_n = 0;
  logic rst_reg_n = 0;

  // Minimum reset lengths of the specification
  localparam realtime CORE_RESET_NS = 80.0;
  localparam realtime INGRESS_RESET_NS = 80.0;
  localparam realtime REG_RESET_NS = 160.0;

  // Default END_FIFO_DEPTH of dabke_vcm, copied because the bench may neither read nor override it.
  // The bench build stops when the two differ.
  localparam int END_FIFO_DEPTH = 48;

  initial begin
    #0.7;
    forever begin
      clk_core = 1;
      #(core_period / 2);
      clk_core = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #2.3;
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

  vcm_scoreboard sb;
  string test_name;
  string inject;
  longint core_cycle;

  // SOURCES
  bit src_on [4];
  int src_min [4];
  int src_max [4];
  int src_gap [4];                      // percent of beats held back a cycle
  int src_pause [4];                    // idle cycles after each packet
  int src_script [4][$];                // lengths sent before random ones
  longint src_started [4];
  longint src_taken_bytes [4];

  for (genvar k = 0; k < 4; k++) begin : source
    source_packet packet;
    source_packet ended;                // last packet taken whole, until the next beat is offered
    int beat;
    int pause_left;
    bit offered;

    always @(posedge clk_ingress) begin
      int count;
      int first;
      logic [63:0] word;
      if (sb != null)
        sb.ingress_edge(k, src_ready[k], rst_core_n, rst_ingress_n);

      // cycles without a beat offered after a packet, for the residue pad
      if (ended != null) begin
        if (offered)
          ended = null;
        else
          ended.idle_after++;
      end

      // transfer
      if (offered && src_ready[k] === 1'b1 && sb != null) begin
        first = beat * 8;
        count = packet.length - first;
        if (count > 8)
          count = 8;
        sb.beat_taken(k, packet, count, beat == 0, first + count == packet.length);
        src_taken_bytes[k] += count;
        beat++;
        offered = 0;
        if (first + count == packet.length) begin
          ended = packet;
          packet = null;
          pause_left = src_pause[k];
        end
      end

      // a reset of the ingress restarts the source at a packet's first beat
      if (!rst_ingress_n && packet != null && beat > 0) begin
        packet = null;
        offered = 0;
      end

      // next beat, offered during resets too so that it is there in the first cycle after
      if (!offered && sb != null) begin
        if (packet == null && pause_left > 0)
          pause_left--;
        else if (packet == null && (src_script[k].size() > 0 || src_on[k])) begin
          int length;
          length = (src_script[k].size() > 0) ? src_script[k].pop_front() : $urandom_range(src_max[k], src_min[k]);
          packet = sb.make_packet(k, length);
          beat = 0;
          src_started[k]++;
        end
        if (packet != null && $urandom_range(99, 0) >= src_gap[k])
          offered = 1;
      end

      if (offered) begin
        first = beat * 8;
        count = packet.length - first;
        if (count > 8)
          count = 8;
        word = {$urandom, $urandom};
        for (int b = 0; b < count; b++)
          word[63 - 8 * b -: 8] = packet.bytes[first + b];
        src_data[k] <= word;
        src_bytes[k] <= 3'(count - 1);
        src_eop[k] <= (first + count == packet.length);
        src_valid[k] <= 1;
      end else begin
        src_valid[k] <= 0;
        src_eop[k] <= 0;
        src_bytes[k] <= 3'($urandom);
        src_data[k] <= {$urandom, $urandom};
      end
    end
  end

  task automatic sources_off();
    for (int k = 0; k < 4; k++)
      src_on[k] = 0;
  endtask

  task automatic source_set(int k, int length_min, int length_max, int gap);
    src_min[k] = length_min;
    src_max[k] = length_max;
    src_gap[k] = gap;
    src_on[k] = 1;
  endtask

  // STROBES
  int strobe_period;                    // 0: only requested strobes
  int strobe_spacings [$];              // spacings used before falling back to strobe_period
  int strobe_wait;
  int strobe_spacing = 128;
  int strobe_requests;
  bit strobe_hold;

  always @(negedge clk_core) begin
    bit pull;
    pull = 0;
    if (strobe_period > 0) begin
      strobe_wait++;
      if (strobe_wait >= strobe_spacing) begin
        pull = 1;
        strobe_wait = 0;
        strobe_spacing = (strobe_spacings.size() > 0) ? strobe_spacings.pop_front() : strobe_period;
      end
    end
    if (strobe_requests > 0) begin
      pull = 1;
      strobe_requests--;
    end
    if (strobe_hold)
      pull = 1;
    tx_pull = pull;
  end

  task automatic strobes_every(int period);
    strobe_spacing = period;
    strobe_wait = period - 1;
    strobe_period = period;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // A strobe sampled at the next rising edge of clk_core.
  task automatic strobe_next();
    strobe_requests++;
    @(posedge clk_core);
  endtask

  task automatic frames(int count);
    core_cycles(count * STROBE_SPACING);
  endtask

  // RECEIVER AND CLCW
  bit rx_on;
  int rx_period = 64;
  int rx_wait;
  int rx_vr;
  bit rx_retransmit;
  bit rx_lockout;
  bit rx_busy;
  bit rx_drop_all;
  int rx_drop [$];
  bit [31:0] clcw_queue [$];
  int rx_word_count;
  int rx_vcid;
  int rx_ns;

  function automatic bit [31:0] clcw(int number, bit retransmit, bit lockout = 0, bit wait_flag = 0);
    return {1'b0, 2'b00, 3'b000, 2'b01, 6'd0, 2'b00, 1'b0, 1'b0, lockout, wait_flag, retransmit, 2'b00, 1'b0, 8'(number)};
  endfunction

  // Reports keep clear of periodic strobes, because a report sampled in the cycle of a latch has no
  // specified order against the latch's own update of V(S) and of the replay timer.
  always @(negedge clk_core) begin
    bit clear_of_strobes;
    clear_of_strobes = !strobe_hold && (strobe_period == 0 || (strobe_wait > 4 && strobe_wait < strobe_spacing - 4));
    rx_wait++;
    if (clcw_queue.size() > 0) begin
      clcw_valid = 1;
      clcw_data = clcw_queue.pop_front();
    end else if (rx_on && rx_wait >= rx_period && clear_of_strobes) begin
      rx_wait = 0;
      clcw_valid = 1;
      clcw_data = clcw(rx_vr, rx_retransmit, rx_lockout, rx_busy);
    end else begin
      clcw_valid = 0;
      clcw_data = {$urandom};
    end
  end

  // Receiver of VC 0 with one frame of buffer, as in FARM-1.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rx_vr = 0;
      rx_retransmit = 0;
      rx_word_count = -1;
    end else if (tx_valid === 1'b1) begin
      if (tx_sof === 1'b1) begin
        rx_word_count = 0;
        rx_vcid = {tx_data[42:40], tx_data[39:37]};
        rx_ns = tx_data[7:0];
      end else if (rx_word_count >= 0)
        rx_word_count++;
      if (rx_word_count == FRAME_WORDS - 1 && rx_vcid == 0) begin
        int dropped;
        dropped = 0;
        foreach (rx_drop[i])
          if (rx_drop[i] == rx_ns) begin
            rx_drop.delete(i);
            dropped = 1;
            break;
          end
        if (rx_drop_all)
          dropped = 1;
        if (!dropped) begin
          if (rx_ns == rx_vr && !rx_busy) begin
            rx_vr = (rx_vr + 1) & 255;
            rx_retransmit = 0;
          end else if (((rx_ns - rx_vr) & 255) < 128)
            rx_retransmit = 1;
        end
      end
    end
  end

  task automatic send_clcw(bit [31:0] word);
    clcw_queue.push_back(word);
    @(posedge clk_core);
  endtask

  // REGISTER PORT
  realtime ack_rise_time;

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  // The controller drives and samples the port at falling edges of clk_reg, clear of the edges at which
  // the design samples it. With at_once set, the request is raised at the call instead.
  task automatic reg_access(input bit write, input int index, input bit [31:0] value, output bit [31:0] data,
                            output bit done, input bit at_once = 0);
    int waited = 0;
    done = 0;
    data = 0;
    if (!at_once) begin
      @(negedge clk_reg);
      while (!rst_reg_n)
        @(negedge clk_reg);
    end
    reg_we = write;
    reg_addr = 8'(index);
    reg_wdata = value;
    reg_req = 1;
    if (write)
      sb.write_begin(index, value);
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 0;
        if (write)
          sb.write_end(index, 0);
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++waited > 400) begin
        sb.fail($sformatf("register %02x: no acknowledge", index));
        reg_req = 0;
        return;
      end
    end
    data = reg_rdata;
    reg_req = 0;
    if (write)
      sb.write_end(index, 1);
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && rst_reg_n && waited < 400);
    if (waited >= 400)
      sb.fail($sformatf("register %02x: acknowledge stays high", index));
    done = 1;
  endtask

  task automatic reg_write(int index, bit [31:0] value);
    bit [31:0] data;
    bit done;
    reg_access(1, index, value, data, done);
  endtask

  task automatic reg_read(input int index, output bit [31:0] data);
    bit done;
    reg_access(0, index, 0, data, done);
  endtask

  task automatic reg_expect(int index, bit [31:0] expected, string what = "", bit at_once = 0);
    bit [31:0] data;
    bit done;
    reg_access(0, index, 0, data, done, at_once);
    if (inject == "register" && index == REG_ID) begin
      $display("inject: ID read compared with a wrong value");
      expected ^= 1;
    end
    if (data !== expected)
      sb.fail($sformatf("register %02x%s: read %08x, expected %08x", index, what, data, expected));
  endtask

  task automatic reg_expect_range(int index, longint low, longint high, string what);
    bit [31:0] data;
    reg_read(index, data);
    if (data < low || data > high)
      sb.fail($sformatf("register %02x (%s): read %0d, expected %0d to %0d", index, what, data, low, high));
  endtask

  // RESETS
  // The bench tells the scoreboard of each assertion itself, since an event control on a reset driven
  // inside a fork was seen to miss the edge in Verilator.
  int resets_driven [2];
  int reset_edges_seen [2];
  bit ready_returned [4];               // srcK_ready seen high since the last core or ingress reset

  task automatic assert_core_reset();
    rst_core_n = 0;
    resets_driven[0]++;
    ready_returned = '{default: 0};
    sb.core_reset_asserted();
  endtask

  task automatic assert_ingress_reset();
    rst_ingress_n = 0;
    resets_driven[1]++;
    ready_returned = '{default: 0};
    sb.ingress_reset_asserted();
  endtask

  // A core or ingress reset empties every buffer, so each srcK_ready must rise again once the flush
  // handshake has ended, whatever was in flight when the reset arrived.
  always @(posedge clk_ingress)
    for (int k = 0; k < 4; k++)
      if (src_ready[k] === 1'b1 && rst_core_n && rst_ingress_n)
        ready_returned[k] = 1;

  task automatic check_ready_returned(string what);
    if (inject == "ready_return") begin
      $display("inject: src1_ready taken as low since the last reset");
      ready_returned[1] = 0;
    end
    for (int k = 0; k < 4; k++)
      if (!ready_returned[k])
        sb.fail($sformatf("src%0d_ready has not risen since the last reset %s", k, what));
  endtask

  // Every assertion must reach event controls, or the design's asynchronous resets would miss it too.
  always @(negedge rst_core_n)
    if ($realtime > 0)
      reset_edges_seen[0]++;

  always @(negedge rst_ingress_n)
    if ($realtime > 0)
      reset_edges_seen[1]++;

  // A reset ends at the second edge of its clock after the pin rises, and the domain takes its first
  // transfer at the third.
  realtime core_reset_end_time;
  int core_release_edges;

  always @(posedge clk_core)
    if (!rst_core_n)
      core_release_edges = 0;
    else if (core_release_edges < RELEASE_EDGES) begin
      core_release_edges++;
      if (core_release_edges == RELEASE_EDGES)
        core_reset_end_time = $realtime;
    end

  // reg_ack is judged from the second edge of clk_reg in a reset, after a synchronous reset has acted,
  // to the last edge before the reset ends.
  int reg_reset_edges;
  int reg_release_edges;

  always @(posedge clk_reg) begin
    logic ack;
    ack = reg_ack;
    if (!rst_reg_n) begin
      reg_reset_edges++;
      reg_release_edges = 0;
    end else if (reg_release_edges < RELEASE_EDGES) begin
      reg_release_edges++;
      reg_reset_edges++;
      if (inject == "ack_release" && reg_release_edges == 1 && $realtime > 1000.0) begin
        $display("inject: reg_ack taken as high at the first edge after rst_reg_n rises");
        ack = 1;
      end
    end else
      reg_reset_edges = 0;
    if (reg_reset_edges > 1 && ack === 1'b1 && sb != null)
      sb.fail($sformatf("reg_ack high %s", rst_reg_n ? "at an edge before the register reset ends" : "during rst_reg_n"));
  end

  // Each pulse starts off the clock edges, since an assertion in the time step of an edge races with it.
  task automatic pulse_core_reset(realtime length = CORE_RESET_NS);
    #0.37;
    assert_core_reset();
    #(length);
    rst_core_n = 1;
  endtask

  task automatic pulse_ingress_reset(realtime length = INGRESS_RESET_NS);
    #0.41;
    assert_ingress_reset();
    #(length);
    rst_ingress_n = 1;
  endtask

  task automatic pulse_reg_reset(realtime length = REG_RESET_NS);
    #0.43;
    rst_reg_n = 0;
    #(length);
    rst_reg_n = 1;
  endtask

  // MONITOR
  always @(posedge clk_core) begin
    core_cycle++;
    if (sb != null)
      sb.core_edge(rst_core_n, tx_pull, tx_valid === 1'b1, tx_sof === 1'b1, tx_data, clcw_valid, clcw_data);
  end

  // COMMON STEPS
  task automatic configure(bit [15:0] scid = 16'h05A3, bit [31:0] ocf = 32'h0100_2C00);
    reg_write(REG_SCID, scid);
    reg_write(REG_OCF, ocf);
  endtask

  task automatic set_weights(int w0, int w1, int w2, int w3);
    reg_write(REG_WEIGHT0, w0);
    reg_write(REG_WEIGHT0 + 1, w1);
    reg_write(REG_WEIGHT0 + 2, w2);
    reg_write(REG_WEIGHT0 + 3, w3);
  endtask

  task automatic set_fill_timers(int t0, int t1, int t2, int t3);
    reg_write(REG_FILL_TIMER0, t0);
    reg_write(REG_FILL_TIMER0 + 1, t1);
    reg_write(REG_FILL_TIMER0 + 2, t2);
    reg_write(REG_FILL_TIMER0 + 3, t3);
  endtask

  // The resets are low from time 0, before the first clock edge.
  task automatic power_on(bit shortest = 0);
    sb.core_reset_asserted();
    sb.ingress_reset_asserted();
    if (shortest) begin
      fork
        #(CORE_RESET_NS) rst_core_n = 1;
        #(INGRESS_RESET_NS) rst_ingress_n = 1;
        #(REG_RESET_NS) rst_reg_n = 1;
      join
    end else begin
      #200;
      rst_ingress_n = 1;
      #13;
      rst_core_n = 1;
      #29;
      rst_reg_n = 1;
    end
    core_cycles(40);
  endtask

  // Waits until every kept packet has been sent, and fails after the time limit.
  task automatic drain(realtime limit_ns, string what);
    realtime start = $realtime;
    bit empty;
    do begin
      core_cycles(64);
      empty = 1;
      for (int k = 0; k < 4; k++)
        if (sb.streams[k].unsent() > 0)
          empty = 0;
    end while (!empty && $realtime - start < limit_ns);
    if (!empty)
      for (int k = 0; k < 4; k++)
        if (sb.streams[k].unsent() > 0)
          sb.fail($sformatf("%s: VC %0d still holds %0d packets (first is packet %0d, %0d bytes)", what, k,
                            sb.streams[k].unsent(), sb.streams[k].packets[0].number,
                            sb.streams[k].packets[0].length));
  endtask

  // Waits for word 0 of a frame of one VC.
  task automatic wait_for_frame(int vc, string what);
    int waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!(tx_sof === 1'b1 && tx_data[42:37] == 6'(vc)) && waited < 20 * STROBE_SPACING);
    if (waited >= 20 * STROBE_SPACING)
      sb.fail($sformatf("%s: no frame of VC %0d in 20 frame periods", what, vc));
  endtask

  // Stops strobes and lets the frames in flight and the model finish.
  task automatic quiet();
    strobe_period = 0;
    strobe_hold = 0;
    core_cycles(STROBE_SPACING + 40);
  endtask

  task automatic check_counters(string what);
    reg_expect(REG_MASTER_COUNT, 32'(sb.master_count), {" MASTER_COUNT ", what});
    reg_expect(REG_VC_COUNT0, sb.rtx.vs, {" VC_COUNT0 ", what});
    for (int k = 1; k < 4; k++)
      reg_expect(REG_VC_COUNT0 + k, sb.vc_count[k] & 255, {" VC_COUNT ", what});
    reg_expect(REG_IDLE_COUNT, 32'(sb.idle_count & 16'hFFFF), {" IDLE_COUNT ", what});
    reg_expect(REG_STROBE_IGNORED, 32'(sb.strobe_ignored & 16'hFFFF), {" STROBE_IGNORED ", what});
    reg_expect(REG_CLCW_IGNORED, 32'(sb.clcw_ignored & 16'hFFFF), {" CLCW_IGNORED ", what});
    reg_expect(REG_REPLAY_COUNT, 32'(sb.replay_count & 16'hFFFF), {" REPLAY_COUNT ", what});
    reg_expect_range(REG_FILL_COUNT, sb.fill_definite_count, sb.fill_possible_count, {"FILL_COUNT ", what});
  endtask

  function automatic bit [31:0] rtx_status_expected();
    bit [31:0] value;
    value[7:0] = 8'(sb.rtx.vs);
    value[15:8] = 8'(sb.rtx.va);
    value[23:16] = sb.rtx.running ? 8'(sb.rtx.pointer) : 8'h00;
    value[24] = sb.rtx.running;
    value[25] = sb.rtx.lockout;
    value[26] = sb.rtx.wait_flag;
    value[27] = sb.rtx.full();
    return value;
  endfunction

  task automatic check_rtx_status(string what);
    bit [31:0] data;
    bit [31:0] expected = rtx_status_expected();
    bit [31:0] mask = sb.rtx.running ? 32'h0FFF_FFFF : 32'h0F00_FFFF;
    reg_read(REG_RTX_STATUS, data);
    if ((data & mask) !== (expected & mask))
      sb.fail($sformatf("RTX_STATUS %s: read %08x, expected %08x (mask %08x)", what, data, expected, mask));
  endtask

  // TEST: WORKLOAD
  // Four sources offer more than the output carries, with packets of 7 to 505 bytes (256 on average).
  task automatic test_workload();
    int weights [4] = '{2, 1, 3, 1};
    int total = 0;
    longint first_cycle;
    real share;
    configure();

    // a weight of 0 counts as 1
    set_weights(weights[0], 0, weights[2], weights[3]);
    if (inject == "share") begin
      $display("inject: shares compared with weights 1, 1, 3, 2");
      weights = '{1, 1, 3, 2};
    end
    foreach (weights[k])
      total += weights[k];
    rx_on = 1;
    for (int k = 0; k < 4; k++)
      source_set(k, 7, 505, 25);
    core_cycles(400);
    first_cycle = core_cycle;
    strobes_every(STROBE_SPACING);
    frames(12);
    sb.start_measure();
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    frames(168);
    sb.stop_measure();
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    $display("FIGURE line_rate_pct %0.2f", sb.line_rate_pct());
    $display("line rate: %0d packet bytes in %0d zones of %0d bytes", sb.measure_real_bytes, sb.measure_frames, ZONE_BYTES);
    $display("FIGURE cycles %0d", core_cycle - first_cycle);
    for (int k = 0; k < 4; k++) begin
      share = real'(sb.measure_vc_frames[k]) / real'(sb.measure_frames);
      $display("VC %0d: %0d of %0d frames, weight %0d", k, sb.measure_vc_frames[k], sb.measure_frames, weights[k]);
      if (share < real'(weights[k]) / total - 0.03 || share > real'(weights[k]) / total + 0.03)
        sb.fail($sformatf("VC %0d share %0.3f, weight share %0.3f", k, share, real'(weights[k]) / total));
    end
    quiet();
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    int unused [6] = '{'h0D, 'h0E, 'h0F, 'h1C, 'h80, 'hFF};
    bit [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
    bit [31:0] data;
    longint low, high;

    // reset values
    for (int index = 0; index < 'h1C; index++)
      if (index != 'h0D && index != 'h0E && index != 'h0F)
        reg_expect(index, register_reset(index), " after reset");
    foreach (unused[i])
      reg_expect(unused[i], 0, " (unused)");

    // read-write registers keep their own bits only
    foreach (patterns[p])
      for (int index = REG_CTRL; index <= REG_RTX_TIMEOUT; index++) begin
        reg_write(index, patterns[p] ^ index);
        reg_expect(index, (patterns[p] ^ index) & register_mask(index), " written");
      end

    // writes to read-only and unused indices change nothing
    for (int index = REG_MASTER_COUNT; index <= REG_FILL_COUNT; index++)
      reg_write(index, 32'hFFFF_FFFF);
    reg_write(REG_ID, 0);
    foreach (unused[i])
      reg_write(unused[i], 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE);
    foreach (unused[i])
      reg_expect(unused[i], 0, " (unused, written)");
    for (int index = REG_MASTER_COUNT; index <= REG_FILL_COUNT; index++)
      reg_expect(index, 0, " (read-only, written)");

    // traffic with a disabled VC, register changes and counter reads on the fly
    reg_write(REG_CTRL, 32'hF);
    set_weights(1, 1, 1, 1);
    set_fill_timers(3, 3, 3, 3);
    reg_write(REG_RTX_TIMEOUT, 16);
    configure(16'h0123, 32'h0000_0001);
    rx_on = 1;
    for (int k = 0; k < 4; k++)
      source_set(k, 20, 300, 70);
    reg_write(REG_CTRL, 32'hB);
    strobes_every(STROBE_SPACING);
    frames(10);
    reg_write(REG_SCID, 16'hFEDC);
    reg_write(REG_OCF, 32'h8765_4321);
    for (int i = 0; i < 6; i++) begin
      low = sb.master_count;
      reg_read(REG_MASTER_COUNT, data);
      high = sb.master_count;
      if (data + 1 < low || data > high)
        sb.fail($sformatf("MASTER_COUNT read %0d during traffic, expected %0d to %0d", data, low - 1, high));
      strobe_next();
      core_cycles(5);
      strobe_next();
      low = sb.strobe_ignored;
      reg_read(REG_STROBE_IGNORED, data);
      high = sb.strobe_ignored;
      if (data + 1 < low || data > high)
        sb.fail($sformatf("STROBE_IGNORED read %0d during traffic, expected %0d to %0d", data, low - 1, high));
      send_clcw(32'h8000_0000);
      send_clcw({8'h01, 2'b01, 6'd2, 16'h0000});
      frames(2);
    end
    reg_write(REG_CTRL, 32'hF);
    frames(8);
    sources_off();
    drain(60000.0, "registers");
    quiet();
    core_cycles(300);
    check_counters("after traffic");
    check_rtx_status("after traffic");
    reg_expect(REG_VC_STATUS, 0, " with empty buffers");

    // status of a VC holding a zone and of one waiting for its fill timer
    set_fill_timers(0, 0, 0, 2);
    src_script[1] = '{400, 400, 400};
    src_script[3] = '{100};
    core_cycles(1500);
    reg_expect(REG_VC_STATUS, 32'h0000_0082, " with VC 1 ready and VC 3 ready to fill");
    fork
      pulse_ingress_reset(3000.0);
      begin
        #1000;
        reg_expect(REG_VC_STATUS, 32'h0000_0F00, " during an ingress reset");
      end
    join
    core_cycles(200);
    reg_expect(REG_VC_STATUS, 0, " after the flush");
  endtask

  // TEST: STROBES
  task automatic test_strobes();
    configure();
    set_fill_timers(2, 2, 2, 2);
    rx_on = 1;
    for (int k = 0; k < 4; k++)
      source_set(k, 7, 400, 60);
    core_cycles(300);

    // regular, then early strobes that must be ignored
    strobes_every(STROBE_SPACING);
    frames(6);
    strobe_period = 0;
    strobe_next();
    strobe_next();
    core_cycles(62);
    strobe_next();
    core_cycles(61);
    strobe_next();
    strobe_next();

    // strobe held high
    strobe_hold = 1;
    frames(6);
    strobe_hold = 0;

    // late and missing strobes
    foreach (strobe_spacings[i])
      strobe_spacings.delete(i);
    strobe_spacings = '{129, 130, 131, 133, 136, 140, 200, 255, 256, 257, 1000, 128, 128, 3000, 128};
    strobes_every(STROBE_SPACING);
    core_cycles(7000);

    // random spacing from 1 to 160 cycles
    strobe_period = 0;
    repeat (200) begin
      strobe_next();
      core_cycles($urandom_range(159, 0));
    end
    sources_off();
    strobes_every(STROBE_SPACING);
    drain(40000.0, "strobes");
    quiet();
    core_cycles(200);
    check_counters("after strobe patterns");
  endtask

  // TEST: PACKET SIZES
  task automatic dr3_expect(int a, int b = -1, int c = -1);
    sb.expect_kind.push_back(a);
    if (b != -1)
      sb.expect_kind.push_back(b);
    if (c != -1)
      sb.expect_kind.push_back(c);
  endtask

  task automatic test_packets();
    configure();

    // one VC, back-to-back frames with 251 and then 252 words buffered from the committed start
    for (int i = 0; i < 8; i++)
      src_script[3].push_back(251);
    core_cycles(600);
    dr3_expect(3, 63);
    strobes_every(STROBE_SPACING);
    frames(2);
    quiet();
    src_script[3].push_back(8);
    core_cycles(300);
    dr3_expect(3);
    strobe_next();
    quiet();
    for (int i = 0; i < 8; i++)
      src_script[3].push_back(252);
    core_cycles(600);
    dr3_expect(3, 3, 63);
    strobes_every(STROBE_SPACING);
    frames(3);

    // data arriving while frames leave, with a pause at 250 words
    for (int i = 0; i < 10; i++)
      src_script[3].push_back(200);
    core_cycles(2000);
    core_cycles(1000);
    for (int i = 0; i < 12; i++)
      src_script[3].push_back(200);
    frames(8);
    quiet();
    if (sb.expect_kind.size() != 0)
      sb.fail("directed frame order not reached");

    // one packet of the greatest length, far longer than the buffer
    reg_write(REG_FILL_TIMER0 + 2, 2);
    begin
      longint taken = src_taken_bytes[2];
      src_script[2] = '{65542};
      strobes_every(STROBE_SPACING);
      while (src_taken_bytes[2] < taken + 65542)
        frames(1);
      frames(6);
    end
    quiet();
    reg_write(REG_FILL_TIMER0 + 2, 0);
    if (sb.streams[2].unsent() != 0)
      sb.fail($sformatf("packet of 65,542 bytes not sent whole: %0d of %0d bytes taken, %0d sent", sb.streams[2].packets[0].accepted,
                        sb.streams[2].packets[0].length, sb.streams[2].position));

    // 7-, 31- and 60-byte packets, and 32-byte packets with a 3,840-byte one
    rx_on = 1;
    source_set(1, 7, 7, 0);
    source_set(2, 31, 31, 0);
    source_set(3, 60, 60, 0);
    src_on[0] = 0;
    strobes_every(STROBE_SPACING);
    fork
      repeat (3) begin
        for (int i = 0; i < END_FIFO_DEPTH; i++)
          src_script[0].push_back(32);
        src_script[0].push_back(3840);
        wait (src_script[0].size() == 0);
      end
      frames(70);
    join
    sources_off();
    set_fill_timers(2, 2, 2, 2);
    drain(40000.0, "short packets");
    quiet();
  endtask

  // TEST: FILL TIMER
  task automatic test_fill();
    realtime burst_end;
    realtime sent;
    realtime unit = STROBE_SPACING * core_period;
    configure();
    rx_on = 1;
    set_fill_timers(8, 0, 4, 0);
    sb.streams[0].deadline_ns = 10 * unit + 2000.0;
    sb.streams[2].deadline_ns = 6 * unit + 2000.0;
    strobes_every(STROBE_SPACING);

    // a playback burst ending short of a zone
    src_script[0] = '{120, 96, 200, 64, 160, 60};
    wait (src_script[0].size() == 0);
    core_cycles(20);
    burst_end = $realtime;
    sent = sb.streams[0].last_latch_time;
    core_cycles(14 * STROBE_SPACING);
    if (sb.streams[0].packets.size() != 0)
      sb.fail("burst tail not sent");
    if (sb.streams[0].last_latch_time < burst_end + 7 * unit)
      sb.fail($sformatf("fill frame of VC 0 at %0t ns, before the timer of 8 units from %0t ns", sb.streams[0].last_latch_time,
                        burst_end));

    // a 100-byte packet followed by silence
    src_script[2] = '{100};
    core_cycles(12 * STROBE_SPACING);
    if (sb.streams[2].packets.size() != 0)
      sb.fail("100-byte packet not sent");

    // Two bursts of END_FIFO_DEPTH one-beat packets on a VC that has taken none yet. Each burst ends
    // with its newest end entry in the last slot, first as the pointer passes the depth and then as it
    // wraps at twice the depth, and the fill timer must still send the whole burst.
    reg_write(REG_FILL_TIMER0 + 3, 2);
    sb.streams[3].deadline_ns = 4 * unit + 2000.0;
    for (int lap = 1; lap <= 2; lap++) begin
      longint burst_end = src_taken_bytes[3] + END_FIFO_DEPTH * 8;
      for (int i = 0; i < END_FIFO_DEPTH; i++)
        src_script[3].push_back(8);
      wait (src_taken_bytes[3] >= burst_end);
      if (inject == "fifo_wrap" && lap == 2) begin
        source_packet extra = sb.make_packet(3, 8);
        $display("inject: one more complete packet of VC 3 expected after the second burst");
        extra.accepted = 8;
        extra.complete = 1;
        extra.end_time = $realtime;
        sb.streams[3].packets.push_back(extra);
      end
      drain(20000.0, $sformatf("burst %0d of %0d one-beat packets", lap, END_FIFO_DEPTH));
    end

    // bursts on every VC
    set_fill_timers(3, 5, 2, 1);
    for (int k = 0; k < 4; k++)
      sb.streams[k].deadline_ns = 8 * unit + 2000.0;
    for (int k = 0; k < 4; k++)
      source_set(k, 7, 200, 50);
    frames(30);
    sources_off();
    drain(30000.0, "bursts");
    quiet();
    check_counters("after fill frames");
  endtask

  // TEST: CLCW
  task automatic test_clcw();
    int vs;
    configure();
    set_weights(1, 1, 1, 1);
    source_set(0, 200, 500, 20);
    source_set(1, 100, 300, 85);
    core_cycles(400);

    // clean link: every report releases all
    rx_on = 1;
    strobes_every(STROBE_SPACING);
    frames(24);
    quiet();
    core_cycles(200);
    if (sb.rtx.vs < 10)
      sb.fail($sformatf("only %0d VC 0 frames on a clean link", sb.rtx.vs));
    check_rtx_status("clean link");
    rx_on = 0;

    // window boundaries
    strobes_every(STROBE_SPACING);
    frames(6);
    quiet();
    vs = sb.rtx.vs;
    send_clcw(clcw(sb.rtx.va - 1, 0));
    send_clcw(clcw(vs + 1, 0));
    send_clcw(clcw(sb.rtx.va, 0));
    core_cycles(20);
    check_rtx_status("after reports at V(A) - 1, V(S) + 1, V(A)");
    send_clcw(clcw(vs, 0));
    send_clcw(clcw(vs, 0) | 32'h8000_0000);
    send_clcw(clcw(vs, 0) ^ 32'h0300_0000);
    send_clcw(clcw(vs, 0) | 32'h0004_0000);
    core_cycles(20);
    check_rtx_status("after a report at V(S)");
    reg_expect(REG_CLCW_IGNORED, 32'(sb.clcw_ignored), " after out-of-window and foreign reports");

    // a report acts on a strobe two edges after it is sampled, and not one edge after
    src_on[1] = 0;
    core_cycles(600);
    send_clcw(clcw(vs, 0, 1, 0));
    core_cycles(1);
    sb.expect_kind = '{-3};
    strobe_next();
    core_cycles(STROBE_SPACING + 20);
    send_clcw(clcw(vs, 0));
    core_cycles(STROBE_SPACING);
    send_clcw(clcw(vs, 0, 1, 0));
    sb.expect_kind = '{0};
    strobe_next();
    core_cycles(STROBE_SPACING + 20);
    send_clcw(clcw(vs, 0));
    core_cycles(STROBE_SPACING);
    vs = sb.rtx.vs;
    sb.expect_kind = '{0};
    strobe_next();
    core_cycles(STROBE_SPACING + 20);
    send_clcw(clcw(vs, 1));
    core_cycles(1);
    sb.expect_kind = '{-2};
    strobe_next();
    core_cycles(STROBE_SPACING + 20);
    send_clcw(clcw(vs + 1, 0));
    core_cycles(STROBE_SPACING);
    vs = sb.rtx.vs;
    sb.expect_kind = '{0};
    strobe_next();
    core_cycles(STROBE_SPACING + 20);
    send_clcw(clcw(vs, 1));
    sb.expect_kind = '{0, -2};
    strobe_next();
    core_cycles(STROBE_SPACING - 1);
    strobe_next();
    core_cycles(STROBE_SPACING + 20);
    if (sb.expect_kind.size() != 0)
      sb.fail("frames around the report timing not seen");
    vs = sb.rtx.vs;
    send_clcw(clcw(vs, 0));
    src_on[1] = 1;
    core_cycles(20);

    // lockout, then wait, hold VC 0
    send_clcw(clcw(vs, 0, 1, 0));
    core_cycles(20);
    check_rtx_status("under lockout");
    strobes_every(STROBE_SPACING);
    frames(5);
    send_clcw(clcw(vs, 0, 0, 1));
    frames(5);
    check_rtx_status("under wait");
    send_clcw(clcw(vs, 0, 0, 0));
    frames(4);

    // replay on the retransmit flag after a lost frame
    rx_vr = sb.rtx.vs;
    rx_retransmit = 0;
    rx_on = 1;
    rx_drop = '{(sb.rtx.vs + 2) & 255};
    frames(20);
    if (sb.replay_count == 0)
      sb.fail("no replay after a lost frame");

    // every outstanding frame lost: the replay timeout restarts VC 0
    reg_write(REG_RTX_TIMEOUT, 4);
    rx_drop_all = 1;
    frames(24);
    rx_drop_all = 0;
    frames(16);
    quiet();
    core_cycles(200);
    check_rtx_status("after the timeout");

    // with the timeout off, all frames lost leaves VC 0 stalled
    reg_write(REG_RTX_TIMEOUT, 0);
    rx_drop_all = 1;
    strobes_every(STROBE_SPACING);
    begin
      longint replays = sb.replay_count;
      frames(30);
      if (sb.replay_count != replays)
        sb.fail("replay with RTX_TIMEOUT at 0 and no retransmit request");
      if (!sb.rtx.full())
        sb.fail("store not full after 30 frames without acknowledge");
    end
    rx_drop_all = 0;
    reg_write(REG_RTX_TIMEOUT, 6);
    frames(20);

    // a release that passes the replay pointer moves it
    rx_on = 0;
    reg_write(REG_CTRL, 32'h1);
    src_gap[0] = 0;
    frames(10);
    quiet();
    reg_write(REG_CTRL, 32'hF);
    if (sb.rtx.outstanding() < 5)
      sb.fail($sformatf("only %0d frames outstanding before the release test", sb.rtx.outstanding()));
    vs = sb.rtx.va;
    send_clcw(clcw(vs, 1));
    core_cycles(4);
    sb.expect_kind = '{-2, -2};
    strobe_next();
    core_cycles(40);
    send_clcw(clcw(vs + 4, 0));
    core_cycles(100);
    strobe_next();
    core_cycles(200);
    if (sb.last_frame == null || sb.last_frame.count != ((vs + 4) & 255))
      sb.fail("replay pointer not moved by a release past it");
    rx_vr = sb.rtx.vs;
    rx_on = 1;
    strobes_every(STROBE_SPACING);
    frames(12);
    quiet();
    core_cycles(200);
    check_counters("after CLCW tests");
    check_rtx_status("at the end");
  endtask

  // TEST: REPLAY AGAINST STORE WRITES
  // A replay follows a new VC 0 frame at spacings of 128 to 134 cycles, from that frame or from the one before.
  task automatic test_replay();
    int first;
    configure();
    set_weights(1, 1, 1, 1);
    source_set(0, 100, 400, 0);
    core_cycles(600);
    for (int spacing = 128; spacing <= 134; spacing++)
      for (int back = 0; back < 2; back++) begin
        send_clcw(clcw(sb.rtx.vs, 0));
        core_cycles(400);
        first = sb.rtx.vs;
        if (back) begin
          sb.expect_kind.push_back(0);
          strobe_next();
          core_cycles(STROBE_SPACING - 1);
        end
        sb.expect_kind.push_back(0);
        for (int i = 0; i <= back; i++)
          sb.expect_kind.push_back(-2);
        strobe_next();
        core_cycles(4);
        send_clcw(clcw(first, 1));
        core_cycles(spacing - 6);
        strobe_next();
        repeat (back) begin
          core_cycles(STROBE_SPACING - 1);
          strobe_next();
        end
        core_cycles(STROBE_SPACING - 1);
        strobe_next();
        core_cycles(STROBE_SPACING + 20);
        if (sb.rtx.running)
          sb.fail($sformatf("replay still running after spacing %0d", spacing));
        if (sb.expect_kind.size() != 0)
          sb.fail($sformatf("directed frames not all seen at spacing %0d", spacing));
      end
    quiet();
    send_clcw(clcw(sb.rtx.vs, 0));
    core_cycles(20);
    check_counters("after replays");
  endtask

  // TEST: FRAME ORDERS
  task automatic test_frame_mix();
    configure();
    set_weights(1, 1, 1, 1);
    set_fill_timers(2, 1, 2, 3);
    reg_write(REG_RTX_TIMEOUT, 5);
    rx_on = 1;
    rx_period = 40;
    source_set(0, 60, 300, 75);
    source_set(1, 7, 30, 92);
    source_set(2, 100, 900, 90);
    source_set(3, 13, 500, 85);
    strobes_every(STROBE_SPACING);
    for (int i = 0; i < 24; i++) begin
      rx_drop = '{(sb.rtx.vs + 1) & 255};
      for (int k = 0; k < 4; k++)
        src_on[k] = ($urandom_range(3, 0) != 0);
      frames(10);
    end
    sources_off();
    drain(40000.0, "frame mix");
    quiet();

    // a new frame, a replay after it, and an idle frame after the replay
    set_fill_timers(0, 0, 0, 0);
    rx_on = 0;
    send_clcw(clcw(sb.rtx.vs, 0));
    src_gap[0] = 0;
    src_gap[3] = 0;
    src_script[0] = '{300, 300, 300, 300, 300, 300, 300};
    core_cycles(800);
    sb.expect_kind = '{0, 0};
    strobe_next();
    core_cycles(STROBE_SPACING - 1);
    strobe_next();
    core_cycles(STROBE_SPACING - 1);
    src_script[3] = '{1100};
    core_cycles(400);
    sb.expect_kind = '{3, -2, -2, IDLE_VCID};
    strobe_next();
    core_cycles(6);
    send_clcw(clcw(sb.rtx.va, 1));
    core_cycles(STROBE_SPACING - 8);
    strobes_every(STROBE_SPACING);
    frames(4);
    src_script[3] = '{1100};
    frames(4);
    quiet();
    rx_vr = sb.rtx.vs;
    rx_on = 1;
    set_fill_timers(1, 1, 1, 1);
    strobes_every(STROBE_SPACING);
    drain(20000.0, "frame orders");
    quiet();
    if (sb.expect_kind.size() != 0)
      sb.fail("directed frame order not reached");

    // A zone is one byte short of a whole number of words, so each new frame of one VC starts one offset
    // lower than the last. Bursts of j zones and 500 bytes on VC 3 give new and fill frames at every offset.
    set_fill_timers(0, 0, 0, 1);
    strobes_every(STROBE_SPACING);
    for (int j = 0; j <= 8; j++) begin
      src_script[3].push_back(j * ZONE_BYTES + 500);
      wait (src_script[3].size() == 0);
      drain(20000.0, "start offsets");
    end
    quiet();
    sb.check_coverage_of_orders();
  endtask

  // TESTS: RESETS
  task automatic traffic_on(int gap = 25);
    for (int k = 0; k < 4; k++)
      source_set(k, 7, 505, gap);
    rx_on = 1;
  endtask

  task automatic after_core_reset();
    configure();
    set_fill_timers(3, 3, 3, 3);
  endtask

  // A write acknowledged before the reset ends may be cleared by it, and one acknowledged later must land.
  task automatic check_write_across_core_reset(int offset, realtime request_time, realtime asserted, bit [31:0] written,
                                               ref int cleared, ref int landed, ref string cleared_at);
    bit [31:0] data;
    realtime ack_time;
    bit acked_before_end;
    ack_time = ack_rise_time;
    acked_before_end = ack_time > request_time && ack_time < core_reset_end_time;
    reg_read(REG_WEIGHT0 + 1, data);
    if (sb.verbose)
      $display("write %0d core cycles from a core reset: request %0.1f ns, reset %0.1f to %0.1f ns, reg_ack rose %0.1f ns, reads %0d",
               offset, request_time, asserted, core_reset_end_time, ack_time, data);
    if (inject == "reset_write" && offset == -5) begin
      $display("inject: WEIGHT1 read back as its reset value");
      data = register_reset(REG_WEIGHT0 + 1);
    end
    if (ack_time <= request_time)
      sb.fail($sformatf("reg_ack did not rise for a write %0d core cycles from a core reset", offset));
    else if (data == written)
      landed++;
    else if (data == register_reset(REG_WEIGHT0 + 1) && acked_before_end) begin
      cleared++;
      cleared_at = $sformatf("%s %0d", cleared_at, offset);
    end else
      sb.fail($sformatf("WEIGHT1 reads %0d after a core reset %0d core cycles from its write of %0d, expected %s (reg_ack rose %0.1f ns after the reset asserted, which ended at %0.1f ns)",
                        data, offset, written,
                        acked_before_end ? $sformatf("%0d or %0d", register_reset(REG_WEIGHT0 + 1), written) : $sformatf("%0d", written),
                        ack_time - asserted, core_reset_end_time - asserted));
    sb.reg_value[REG_WEIGHT0 + 1] = data;
    for (int index = REG_CTRL; index <= REG_RTX_TIMEOUT; index++)
      if (index != REG_WEIGHT0 + 1)
        reg_expect(index, register_reset(index), $sformatf(" after a core reset %0d core cycles from a write to WEIGHT1", offset));
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    bit done;
    int cleared = 0;
    int landed = 0;
    string cleared_at = "";
    configure();
    set_fill_timers(3, 3, 3, 3);
    traffic_on();
    strobes_every(STROBE_SPACING);
    frames(6);

    // mid-traffic, with strobes and CLCWs at the first three edges after the pin rises and a register
    // read raised once the reset has ended
    @(posedge clk_core);
    #1.5;
    strobe_period = 0;
    rx_on = 0;
    sb.expect_kind = '{IDLE_VCID};
    assert_core_reset();
    #(CORE_RESET_NS);
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1;
    strobe_requests = 3;
    clcw_queue = '{clcw(0, 0, 1, 0), 32'h8000_0000, {8'h01, 2'b01, 6'd2, 16'h0000}};
    core_cycles(RELEASE_EDGES);
    #0.5;
    reg_expect(REG_SCID, 0, " raised as a core reset ends", 1);
    reg_expect(REG_STROBE_IGNORED, 0, " after strobes at the first three edges out of a core reset");
    reg_expect(REG_CLCW_IGNORED, 1, " after CLCWs at the first three edges out of a core reset");
    check_rtx_status("after a lockout report at the first edge out of a core reset");
    rx_on = 1;
    core_cycles(200);
    after_core_reset();
    strobes_every(STROBE_SPACING);
    frames(6);

    // a long packet cut in mid-transfer
    source_set(2, 3000, 3000, 0);
    frames(3);
    @(posedge clk_core);
    #2.0;
    pulse_core_reset();
    source_set(2, 7, 505, 25);
    after_core_reset();
    frames(10);

    // assertion in each cycle of a frame, strobes every cycle after it
    for (int offset = 0; offset < 140; offset += 1) begin
      wait (tx_sof === 1'b1);
      @(posedge clk_core);
      core_cycles(offset);
      #1.7;
      strobe_period = 0;
      strobe_hold = 1;
      pulse_core_reset();
      core_cycles(300);
      strobe_hold = 0;
      fork
        after_core_reset();
        begin
          strobes_every(STROBE_SPACING);
          frames(3);
        end
      join
      check_ready_returned($sformatf("(core, %0d cycles into a frame)", offset));
    end

    // assertion in each core cycle from before a register write is raised until after it is acknowledged
    for (int offset = -10; offset < 30; offset++) begin
      realtime request_time, asserted;
      @(negedge clk_reg);
      #1.0;
      request_time = $realtime - 1.0 + 4 * reg_period;
      fork
        begin
          repeat (3) @(negedge clk_reg);
          reg_access(1, REG_WEIGHT0 + 1, 5, data, done);
        end
        begin
          #(request_time + offset * core_period + 0.9 - $realtime);
          asserted = $realtime;
          assert_core_reset();
          #(CORE_RESET_NS);
          rst_core_n = 1;
        end
      join
      core_cycles(RELEASE_EDGES + 1);
      check_write_across_core_reset(offset, request_time, asserted, 5, cleared, landed, cleared_at);
      after_core_reset();
    end
    $display("writes across a core reset: %0d landed, %0d cleared (reset asserted at core cycles%s from the request)", landed,
             cleared, cleared_at);
    sources_off();
    drain(40000.0, "core resets");
    quiet();
  endtask

  task automatic test_reset_ingress();
    configure();
    set_fill_timers(3, 3, 3, 3);
    traffic_on();
    strobes_every(STROBE_SPACING);
    frames(6);

    // mid-traffic, with a strobe and a register read raised at the third ingress edge after the pin rises
    @(posedge clk_core);
    #3.3;
    strobe_period = 0;
    assert_ingress_reset();
    #(INGRESS_RESET_NS);
    @(posedge clk_ingress);
    #0.5;
    rst_ingress_n = 1;
    repeat (RELEASE_EDGES) @(posedge clk_ingress);
    #0.5;
    strobe_requests++;
    reg_expect(REG_SCID, 16'h05A3, " raised as an ingress reset ends", 1);
    core_cycles(200);
    check_ready_returned("(ingress, mid-traffic)");
    strobes_every(STROBE_SPACING);
    frames(6);

    // assertion while the buffer of each VC in turn is being read
    for (int k = 0; k < 4; k++) begin
      wait_for_frame(k, "ingress reset in a frame");
      core_cycles(40);
      pulse_ingress_reset();
      core_cycles(300);
      check_ready_returned($sformatf("(ingress, in a frame of VC %0d)", k));
    end

    // assertion in each cycle of a frame, strobes every cycle after it
    for (int offset = 0; offset < 140; offset++) begin
      wait (tx_sof === 1'b1);
      @(posedge clk_core);
      core_cycles(offset);
      #2.9;
      strobe_period = 0;
      strobe_hold = 1;
      pulse_ingress_reset();
      core_cycles(300);
      strobe_hold = 0;
      strobes_every(STROBE_SPACING);
      frames(2);
      check_ready_returned($sformatf("(ingress, %0d cycles into a frame)", offset));
    end

    // a second reset in each cycle around the flush handshake
    for (int offset = 0; offset < 48; offset++) begin
      wait (tx_sof === 1'b1);
      pulse_ingress_reset();
      #(offset * core_period);
      if (offset % 2)
        pulse_core_reset();
      else
        pulse_ingress_reset();
      if (offset % 2)
        after_core_reset();
      frames(3);
      check_ready_returned($sformatf("(second reset %0d cycles after an ingress reset)", offset));
    end
    sources_off();
    drain(40000.0, "ingress resets");
    quiet();
  endtask

  task automatic test_reset_reg();
    int handshake = 26;                 // core cycles from the request until the controller sees reg_ack
    bit [31:0] values [int];
    bit [31:0] data;
    bit done;
    configure();
    set_fill_timers(3, 3, 3, 3);
    traffic_on(60);
    strobes_every(STROBE_SPACING);

    // assertion in each core cycle of a write, then of a read
    for (int offset = 0; offset < 2 * handshake; offset++) begin
      for (int index = REG_CTRL; index <= REG_RTX_TIMEOUT; index++) begin
        values[index] = (index == REG_CTRL) ? 32'hF : ((index * 32'h0101_0101 + offset) & register_mask(index));
        if (index >= REG_WEIGHT0 && index < REG_WEIGHT0 + 4)
          values[index] = 1 + (offset + index) % 4;
        if (index >= REG_FILL_TIMER0 && index < REG_FILL_TIMER0 + 4)
          values[index] = 2 + (offset + index) % 3;
        if (index == REG_SCID)
          values[index] = 16'h0500 + offset;
        reg_write(index, values[index]);
      end
      fork
        reg_access(offset >= handshake ? 0 : 1, REG_WEIGHT0 + 2, 32'h0000_00C7, data, done);
        begin
          @(posedge reg_req);
          #(((offset % handshake) * core_period) + 0.4);
          pulse_reg_reset();
        end
      join
      @(posedge clk_reg);
      reg_read(REG_WEIGHT0 + 2, data);
      sb.resolve(REG_WEIGHT0 + 2, data);
      if (data != values[REG_WEIGHT0 + 2] && !(offset < handshake && data == 32'hC7))
        sb.fail($sformatf("WEIGHT2 reads %08x after a register reset %0d cycles into its access", data, offset % handshake));
      for (int index = REG_CTRL; index <= REG_RTX_TIMEOUT; index++)
        if (index != REG_WEIGHT0 + 2)
          reg_expect(index, values[index], $sformatf(" after a register reset in the access to WEIGHT2 (offset %0d)", offset));
    end

    // alone mid-traffic, with an access first sampled at the third edge after the pin rises
    frames(4);
    pulse_reg_reset();
    repeat (RELEASE_EDGES) @(posedge clk_reg);
    #0.5;
    reg_expect(REG_SCID, values[REG_SCID], " raised as a register reset ends", 1);
    frames(4);
    sources_off();
    drain(40000.0, "register resets");
    quiet();
  endtask

  task automatic test_reset_min();
    configure();
    set_fill_timers(3, 3, 3, 3);
    traffic_on();
    strobes_every(STROBE_SPACING);
    frames(6);

    // each alone and all together, at the minimum lengths
    pulse_core_reset();
    after_core_reset();
    frames(5);
    check_ready_returned("(core, minimum length)");
    pulse_ingress_reset();
    frames(5);
    check_ready_returned("(ingress, minimum length)");
    pulse_reg_reset();
    reg_expect(REG_SCID, 16'h05A3, " raised as a register reset ends", 1);
    frames(3);
    for (int i = 0; i < 6; i++) begin
      #($urandom_range(900, 0) / 10.0);
      fork
        pulse_core_reset();
        pulse_ingress_reset();
        pulse_reg_reset();
      join
      after_core_reset();
      frames(4);
      check_ready_returned("(all three together, minimum length)");
    end
    sources_off();
    drain(40000.0, "minimum resets");
    quiet();
  endtask

  // RUN
  initial begin
    realtime period;
    realtime limit_ns;
    int seed;
    limit_ns = 4000000.0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("ingress_period_ns=%f", period))
      ingress_period = period;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    void'($urandom(seed));
    if (inject == "watchdog")
      limit_ns = 1000.0;
    $display("test %s, clk_core period %0.3f ns, clk_ingress period %0.3f ns, seed %0d", test_name, core_period,
             ingress_period, seed);
    sb = new(test_name, inject);
    sb.verbose = $test$plusargs("verbose");
    for (int k = 0; k < 4; k++) begin
      src_min[k] = 7;
      src_max[k] = 505;
    end
    fork
      begin
        #(limit_ns);
        sb.fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    power_on(test_name == "reset_min");
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "strobes": test_strobes();
      "packets": test_packets();
      "fill": test_fill();
      "clcw": test_clcw();
      "replay": test_replay();
      "frame_mix": test_frame_mix();
      "reset_core": test_reset_core();
      "reset_ingress": test_reset_ingress();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      default: sb.fail({"unknown test ", test_name});
    endcase
    core_cycles(200);
    if (resets_driven[0] != reset_edges_seen[0] || resets_driven[1] != reset_edges_seen[1])
      sb.fail($sformatf("simulator saw %0d of %0d core and %0d of %0d ingress reset edges", reset_edges_seen[0],
                        resets_driven[0], reset_edges_seen[1], resets_driven[1]));
    $display("%0d frames: %0d new, %0d fill, %0d replay, %0d idle; %0d ingress pads; %0d core cycles", sb.frames_total,
             sb.kind_total[KIND_NEW], sb.kind_total[KIND_FILL], sb.kind_total[KIND_REPLAY], sb.kind_total[KIND_IDLE],
             sb.streams[0].pads + sb.streams[1].pads + sb.streams[2].pads + sb.streams[3].pads, core_cycle);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", sb.errors);
    $finish;
  end

endmodule
