`timescale 1ns/1ps
// Directed runs of the fill timer and of fill readiness on VC 1.
module fill_timer_tb;
  import vcm_pkg::*;

  // SIZES AND REGISTERS
  localparam int END_FIFO_DEPTH = 48;   // default of dabke_vcm, kept by the derivative
  localparam int ZONE_FIRST = 11;
  localparam int FIRST_WORD_EDGE = 9;
  localparam int STROBE_SPACING = 128;
  localparam int TIMER_UNIT = 128;
  localparam int RESIDUE_WAIT = 64;
  localparam int SOURCE = 1;
  localparam int REG_SCID = 'h02;
  localparam int REG_FILL_TIMER0 = 'h08;
  localparam int SCID = 'h05A3;

  // Core cycles allowed from a packet's completion at the port to fill readiness at the scheduler,
  // besides the timer itself: the packer, the published pointer's delay, the synchronizers and the
  // scheduler's register.
  localparam int READY_LATENCY = 64;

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
  logic src_valid = 0;
  wire [3:0] src_ready;
  logic [63:0] src_data = 0;
  logic [2:0] src_bytes = 0;
  logic src_eop = 0;
  logic tx_pull = 0;
  wire [63:0] tx_data;
  wire tx_valid;
  wire tx_sof;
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
    .src0_valid(1'b0),
    .src0_ready(src_ready[0]),
    .src0_data(64'h0),
    .src0_bytes(3'd7),
    .src0_eop(1'b0),
    .src1_valid(src_valid),
    .src1_ready(src_ready[1]),
    .src1_data(src_data),
    .src1_bytes(src_bytes),
    .src1_eop(src_eop),
    .src2_valid(1'b0),
    .src2_ready(src_ready[2]),
    .src2_data(64'h0),
    .src2_bytes(3'd7),
    .src2_eop(1'b0),
    .src3_valid(1'b0),
    .src3_ready(src_ready[3]),
    .src3_data(64'h0),
    .src3_bytes(3'd7),
    .src3_eop(1'b0),
    .tx_pull(tx_pull),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_sof(tx_sof),
    .clcw_valid(1'b0),
    .clcw_data(32'h0),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  int errors;
  bit trace;

  function automatic void fail(string message);
    errors++;
    $display("DIRECTED FAIL: %s", message);
    if (errors >= 40) begin
      $display("DIRECTED FAIL: too many errors, run stopped");
      $finish;
    end
  endfunction

  // PACKETS
  function automatic logic [7:0] packet_byte(int sequence_count, int length, int position);
    case (position)
      0: return 8'h00;
      1: return 8'hA1;
      2: return {2'b11, 6'(sequence_count >> 8)};
      3: return 8'(sequence_count);
      4: return 8'((length - 7) >> 8);
      5: return 8'(length - 7);
      default: return 8'(sequence_count * 5 + position);
    endcase
  endfunction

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

  // VC MODEL
  // Bytes taken since the last reset, with the pads that the ingress appends.
  logic [7:0] stream [$];
  longint packet_ends [$];
  longint start_offset;
  int owed;
  int vc_frames;
  int scid_value;

  function automatic void model_reset();
    stream.delete();
    packet_ends.delete();
    start_offset = 0;
    owed = 0;
    vc_frames = 0;
  endfunction

  function automatic bit packet_start(longint offset);
    if (offset == 0)
      return 1;
    foreach (packet_ends[i])
      if (packet_ends[i] == offset)
        return 1;
    return 0;
  endfunction

  function automatic longint first_end_after(longint offset);
    foreach (packet_ends[i])
      if (packet_ends[i] > offset)
        return packet_ends[i];
    return -1;
  endfunction

  // SOURCE
  // Packet i is offered after plan_gap[i] idle ingress cycles, and each beat is held until it transfers.
  int plan_length [$];
  int plan_gap [$];
  bit active;
  int length;
  int offset;
  int count;
  int sequence_count;
  int idle_run;
  int packets_taken;
  bit reference_pending;
  realtime reference_time;
  longint reference_cycle;
  longint core_cycle;

  always @(posedge clk_ingress) begin
    logic [63:0] word;
    int residue;
    int pad;

    if (!rst_ingress_n) begin
      active = 0;
      idle_run = 0;
      src_valid <= 0;
      src_eop <= 0;
    end else begin

      // transfer
      if (src_valid && src_ready[SOURCE] === 1'b1) begin
        for (int b = 0; b < count; b++)
          stream.push_back(packet_byte(sequence_count, length, offset + b));
        offset += count;
        if (offset == length) begin
          active = 0;
          sequence_count++;
          packets_taken++;
          packet_ends.push_back(stream.size());
          reference_time = $realtime;
          reference_pending = 1;
        end
      end

      // pad after a residue that waited
      idle_run = src_valid ? 0 : idle_run + 1;
      if (idle_run == RESIDUE_WAIT && stream.size() % 8 != 0) begin
        residue = stream.size() % 8;
        pad = (residue == 1) ? 7 : 16 - residue;
        for (int b = 0; b < pad; b++)
          stream.push_back(idle_byte(pad, b));
        packet_ends.push_back(stream.size());
        if (trace)
          $display("%0d: pad of %0d bytes expected, stream %0d bytes", core_cycle, pad, stream.size());
      end

      // next beat, held until it transfers
      if (!active && plan_length.size() > 0) begin
        if (plan_gap[0] > 0)
          plan_gap[0]--;
        else begin
          length = plan_length.pop_front();
          void'(plan_gap.pop_front());
          offset = 0;
          active = 1;
        end
      end
      if (active) begin
        count = (length - offset > 8) ? 8 : length - offset;
        word = 64'h0;
        for (int b = 0; b < count; b++)
          word[63 - 8 * b -: 8] = packet_byte(sequence_count, length, offset + b);
        src_data <= word;
        src_bytes <= 3'(count - 1);
        src_eop <= (offset + count == length);
        src_valid <= 1;
      end else begin
        src_valid <= 0;
        src_eop <= 0;
        src_data <= 64'h0;
      end
    end
  end

  // STROBES
  bit strobes_on;
  longint strobe_base;
  longint single_strobe = -1;

  always @(negedge clk_core)
    tx_pull = (strobes_on && core_cycle + 1 >= strobe_base && (core_cycle + 1 - strobe_base) % STROBE_SPACING == 0)
              || core_cycle + 1 == single_strobe;

  // FRAME MONITOR
  logic [63:0] frame [FRAME_WORDS];
  logic [7:0] zone [ZONE_BYTES];
  int word_index = -1;
  longint frame_strobe;
  int frames_seen;
  longint frame_strobes [$];
  int frame_vcids [$];
  int frame_data [$];

  function automatic logic [7:0] frame_byte(int position);
    return frame[position / 8][63 - 8 * (position % 8) -: 8];
  endfunction

  function automatic bit [15:0] crc_step(bit [15:0] crc, bit [7:0] value);
    crc = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    return crc;
  endfunction

  function automatic bit data_match(int first, longint from, int bytes);
    if (from + bytes > stream.size())
      return 0;
    for (int i = 0; i < bytes; i++)
      if (zone[first + i] !== stream[from + i])
        return 0;
    return 1;
  endfunction

  function automatic bit idle_tail(int first, int idle_length);
    for (int i = first; i < ZONE_BYTES; i++)
      if (zone[i] !== idle_byte(idle_length, i - first))
        return 0;
    return 1;
  endfunction

  // The data bytes D of a frame: the whole zone after the owed bytes, or the stream up to a packet
  // end followed by an idle packet to the end of the zone. -1 when neither matches.
  function automatic int zone_data();
    int room = ZONE_BYTES - owed;
    if (data_match(owed, start_offset, room))
      return room;
    foreach (packet_ends[i]) begin
      int data = int'(packet_ends[i] - start_offset);
      if (data > 0 && data < room && data_match(owed, start_offset, data)
          && idle_tail(owed + data, (room - data < IDLE_PKT_MIN) ? IDLE_PKT_MIN : room - data))
        return data;
    end
    return -1;
  endfunction

  function automatic void check_vc_frame();
    int data;
    int idle;
    longint head;
    int fhp_expected;
    int fhp = {frame_byte(9), frame_byte(10)};

    for (int i = 0; i < owed; i++)
      if (zone[i] !== idle_byte(IDLE_PKT_MIN, IDLE_PKT_MIN - owed + i)) begin
        fail($sformatf("VC %0d frame %0d: owed byte %0d is %02x", SOURCE, vc_frames, i, zone[i]));
        break;
      end
    data = zone_data();
    if (data < 0) begin
      fail($sformatf("VC %0d frame %0d: zone does not continue the stream at byte %0d (%0d bytes taken)",
                     SOURCE, vc_frames, start_offset, stream.size()));
      frame_data.push_back(-1);
      return;
    end
    idle = ZONE_BYTES - owed - data;

    // first-header pointer
    head = first_end_after(start_offset);
    if (owed > 0)
      fhp_expected = owed;
    else if (packet_start(start_offset))
      fhp_expected = 0;
    else if (head >= 0 && head - start_offset < data)
      fhp_expected = int'(head - start_offset);
    else if (idle > 0)
      fhp_expected = data;
    else
      fhp_expected = 'hFFFF;
    if (fhp != fhp_expected)
      fail($sformatf("VC %0d frame %0d (zone from stream byte %0d): FHP 0x%04x, expected 0x%04x", SOURCE,
                     vc_frames, start_offset, fhp, fhp_expected));
    if (trace)
      $display("%0d: VC %0d frame %0d from byte %0d, owed %0d, data %0d, idle %0d, FHP 0x%04x", frame_strobe,
               SOURCE, vc_frames, start_offset, owed, data, idle, fhp);
    frame_data.push_back(data);

    start_offset += data;
    owed = (idle > 0 && idle < IDLE_PKT_MIN) ? IDLE_PKT_MIN - idle : 0;
  endfunction

  function automatic void frame_done();
    logic [63:0] head_word = frame[0];
    int vcid = head_word[42:37];
    bit [15:0] crc = 16'hFFFF;

    frames_seen++;
    frame_strobes.push_back(frame_strobe);
    frame_vcids.push_back(vcid);
    for (int b = 0; b < FRAME_LEN_M1 - 1; b++)
      crc = crc_step(crc, frame_byte(b));
    if (crc != {frame_byte(1022), frame_byte(1023)})
      fail($sformatf("frame at %0d: FECF %02x%02x, computed %04x", frame_strobe, frame_byte(1022), frame_byte(1023), crc));
    if (head_word[63:60] != TFVN || head_word[59:44] != 16'(scid_value) || head_word[31:16] != 16'(FRAME_LEN_M1)
        || head_word[11:8] != 4'b1001)
      fail($sformatf("frame at %0d: primary header %016x", frame_strobe, head_word));
    for (int b = 0; b < ZONE_BYTES; b++)
      zone[b] = frame_byte(ZONE_FIRST + b);

    if (vcid == IDLE_VCID) begin
      frame_data.push_back(0);
      if (frame_byte(8) != 8'hFF || {frame_byte(9), frame_byte(10)} != 16'hFFFF)
        fail($sformatf("idle frame at %0d: TFDF header %02x%02x%02x", frame_strobe, frame_byte(8), frame_byte(9),
                       frame_byte(10)));
    end else if (vcid == SOURCE) begin
      if (head_word[7:0] != 8'(vc_frames))
        fail($sformatf("VC %0d frame %0d carries count %0d", SOURCE, vc_frames, head_word[7:0]));
      if (frame_byte(8) != 8'h00)
        fail($sformatf("VC %0d frame %0d: TFDF byte 8 is %02x", SOURCE, vc_frames, frame_byte(8)));
      check_vc_frame();
      vc_frames++;
    end else begin
      frame_data.push_back(0);
      fail($sformatf("frame of VC %0d at %0d, which has no traffic", vcid, frame_strobe));
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;

    // core edge after the ingress edge that took a packet's last beat
    if (reference_pending && $realtime > reference_time) begin
      reference_cycle = core_cycle;
      reference_pending = 0;
    end

    if (!rst_core_n)
      word_index = -1;
    else if (tx_valid === 1'b1) begin
      if (tx_sof === 1'b1) begin
        word_index = 0;
        frame_strobe = core_cycle - FIRST_WORD_EDGE;
      end
      if (word_index >= 0) begin
        frame[word_index] = tx_data;
        word_index++;
        if (word_index == FRAME_WORDS) begin
          frame_done();
          word_index = -1;
        end
      end
    end
  end

  // REGISTER PORT
  task automatic reg_write(int index, bit [31:0] value);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = 1;
    reg_addr = 8'(index);
    reg_wdata = value;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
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
    if (index == REG_SCID)
      scid_value = value;
  endtask

  // COMMON STEPS
  task automatic core_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // reset between tries
  task automatic block_reset();
    rst_core_n = 0;
    rst_ingress_n = 0;
    plan_length.delete();
    plan_gap.delete();
    repeat (12) @(posedge clk_ingress);
    model_reset();
    scid_value = 0;
    reference_pending = 0;
    rst_ingress_n = 1;
    #13;
    rst_core_n = 1;
    core_cycles(40);
  endtask

  task automatic drain(int fill_timer, string what);
    int periods = 0;
    while ((start_offset != stream.size() || active || plan_length.size() > 0) && periods < 60 * (fill_timer + 2)) begin
      core_cycles(STROBE_SPACING);
      periods++;
    end
    core_cycles(2 * STROBE_SPACING);
    if (start_offset != stream.size())
      fail($sformatf("%s: VC %0d sent %0d of the %0d bytes taken", what, SOURCE, start_offset, stream.size()));
  endtask

  // TIMER RUN
  // A 16-byte packet, then 7-byte packets one beat each, 20 to 30 ingress cycles apart. Each beat
  // completes the residue of the packet before, so every packet but the newest is complete, no pad is
  // written, and the end FIFO fills slowly. The timer alone must bring out a fill frame.
  task automatic timer_run(int fill_timer, int source_cycles);
    int first_bound = fill_timer * TIMER_UNIT + READY_LATENCY + STROBE_SPACING;
    int arrival = int'($ceil(30.0 * ingress_period / core_period));
    int gap_bound = first_bound + arrival + 1;
    longint first_complete;
    longint source_end;
    longint first_frame = -1;
    longint longest_gap = 0;
    longint previous = -1;
    int vc_seen = 0;
    int first_index;

    reg_write(REG_SCID, SCID);
    reg_write(REG_FILL_TIMER0 + SOURCE, fill_timer);
    strobe_base = core_cycle + 2;
    strobes_on = 1;
    core_cycles(3 * STROBE_SPACING);
    first_index = frames_seen;

    plan_length.push_back(16);
    plan_gap.push_back(0);
    while (packets_taken == 0)
      @(negedge clk_core);
    while (reference_pending)
      @(negedge clk_core);
    first_complete = reference_cycle;
    for (int n = 0; n < 4 * source_cycles / 25; n++) begin
      plan_length.push_back(7);
      plan_gap.push_back($urandom_range(19, 29));
    end
    wait_until(first_complete + source_cycles);
    plan_length.delete();
    plan_gap.delete();
    source_end = core_cycle;
    drain(fill_timer, "after the source stopped");

    // figures
    for (int i = first_index; i < frame_strobes.size(); i++)
      if (frame_vcids[i] == SOURCE) begin
        vc_seen++;
        if (first_frame < 0)
          first_frame = frame_strobes[i] - first_complete;
        else if (frame_strobes[i] < source_end && frame_strobes[i] - previous > longest_gap)
          longest_gap = frame_strobes[i] - previous;
        previous = frame_strobes[i];
      end
    $display("FIGURE first_frame_cycles %0d", first_frame);
    $display("FIGURE first_frame_bound %0d", first_bound);
    $display("FIGURE longest_gap_cycles %0d", longest_gap);
    $display("FIGURE gap_bound %0d", gap_bound);
    $display("FIGURE vc_frames %0d", vc_seen);
    $display("FIGURE packets %0d", packets_taken);
    if (first_frame < 0)
      fail("no frame of VC 1");
    else if (first_frame > first_bound)
      fail($sformatf("first frame of VC 1 %0d core cycles after its first packet was complete, bound %0d (FILL_TIMER1 %0d)",
                     first_frame, first_bound, fill_timer));
    if (longest_gap > gap_bound)
      fail($sformatf("frames of VC 1 up to %0d core cycles apart while complete packets wait, bound %0d",
                     longest_gap, gap_bound));
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle)
      @(negedge clk_core);
  endtask

  // STROBE RUN
  // The end FIFO holds END_FIFO_DEPTH - 4 entries with the newest packet open, so the VC is ready for
  // a fill frame. One more packet then closes the newest, and a single strobe follows the last beat
  // after d core cycles. Every d must bring the fill frame. The block is reset between tries, so each
  // try starts from an empty VC, and each d is tried more than once because the clocks' phase moves
  // from try to try.
  task automatic strobe_run(int first_delay, int last_delay, int tries);
    int short_packets = END_FIFO_DEPTH - 5;
    int idle_tries = 0;
    int fill_tries = 0;
    string idle_delays = "";

    for (int try_index = 0; try_index < tries * (last_delay - first_delay + 1); try_index++) begin
      int delay;
      int taken_before;
      int frames_before;
      longint strobe;
      longint deadline;
      int index;

      delay = first_delay + try_index % (last_delay - first_delay + 1);
      block_reset();
      taken_before = packets_taken;
      deadline = core_cycle + 2000;
      repeat (short_packets) begin
        plan_length.push_back(8);
        plan_gap.push_back(0);
      end
      plan_length.push_back(7);
      plan_gap.push_back(0);
      plan_length.push_back(7);
      plan_gap.push_back(19);
      while (packets_taken < taken_before + short_packets + 2 && core_cycle < deadline)
        @(negedge clk_core);
      if (packets_taken < taken_before + short_packets + 2) begin
        fail($sformatf("d=%0d: source held off after %0d of %0d packets", delay, packets_taken - taken_before,
                       short_packets + 2));
        continue;
      end
      while (reference_pending)
        @(negedge clk_core);
      frames_before = frames_seen;
      strobe = reference_cycle + delay;
      single_strobe = strobe;
      wait_until(strobe + FIRST_WORD_EDGE + FRAME_WORDS + 4);
      single_strobe = -1;
      if (frames_seen != frames_before + 1) begin
        fail($sformatf("d=%0d: %0d frames for one strobe", delay, frames_seen - frames_before));
        continue;
      end
      index = frame_strobes.size() - 1;
      if (frame_strobes[index] != strobe)
        fail($sformatf("d=%0d: frame from the strobe at %0d, expected %0d", delay, frame_strobes[index], strobe));
      if (frame_vcids[index] == SOURCE) begin
        fill_tries++;
        $display("d=%0d: fill frame of VC %0d with %0d data bytes", delay, SOURCE, frame_data[index]);
      end else begin
        idle_tries++;
        idle_delays = {idle_delays, $sformatf(" %0d", delay)};
        $display("d=%0d: frame of VC %0d", delay, frame_vcids[index]);
        fail($sformatf("strobe %0d core cycles after the last packet end brought a frame of VC %0d, expected the fill frame of VC %0d",
                       delay, frame_vcids[index], SOURCE));
      end
    end
    $display("FIGURE fill_tries %0d", fill_tries);
    $display("FIGURE idle_tries %0d", idle_tries);
    if (idle_tries > 0)
      $display("idle frames at d =%s", idle_delays);
  endtask

  // RUN
  initial begin
    string run_case = "timer";
    int fill_timer = 3;
    int source_cycles = 6000;
    int first_delay = 1;
    int last_delay = 31;
    int tries = 2;

    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("fill_timer=%d", fill_timer));
    void'($value$plusargs("source_cycles=%d", source_cycles));
    void'($value$plusargs("first_delay=%d", first_delay));
    void'($value$plusargs("last_delay=%d", last_delay));
    void'($value$plusargs("tries=%d", tries));
    trace = $test$plusargs("trace");
    $display("case %s, clk_core %0.3f ns, END_FIFO_DEPTH %0d, buffer %0d words", run_case, core_period, END_FIFO_DEPTH,
             BUF_WORDS);
    fork
      begin
        #2000000;
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none

    // power on
    #200;
    rst_ingress_n = 1;
    #13;
    rst_core_n = 1;
    #29;
    rst_reg_n = 1;
    core_cycles(40);

    if (run_case == "timer")
      timer_run(fill_timer, source_cycles);
    else if (run_case == "strobe")
      strobe_run(first_delay, last_delay, tries);
    else
      fail({"unknown case ", run_case});

    $display("%0d frames, %0d packets taken, %0d core cycles", frames_seen, packets_taken, core_cycle);
    if (errors == 0)
      $display("DIRECTED PASS");
    $finish;
  end

endmodule
