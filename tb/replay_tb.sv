`timescale 1ns/1ps
// Directed run of one full-rate source on VC 1 against an eight-frame replay of VC 0.
module replay_tb;

`include "tb/directed_harness.svh"

  // SOURCE AND STORE
  localparam int STORE_FRAMES = 8;
  localparam int SOURCE = 1;

  int errors;
  bit trace;                            // prints frames and ready edges

  function automatic void fail(string message);
    errors++;
    $display("REPLAY FAIL: %s", message);
  endfunction

  // PACKETS
  // Space packets with APID 0x0A0 + k, a sequence count per source and a payload that follows from both.
  function automatic logic [7:0] packet_byte(int k, int sequence_count, int length, int position);
    logic [10:0] apid = 11'h0A0 + 11'(k);
    case (position)
      0: return {5'b00000, apid[10:8]};
      1: return apid[7:0];
      2: return {2'b11, 6'(sequence_count >> 8)};
      3: return 8'(sequence_count);
      4: return 8'((length - 7) >> 8);
      5: return 8'(length - 7);
      default: return 8'(sequence_count * 3 + position);
    endcase
  endfunction

  // SOURCES
  // A source offers a beat in every ingress cycle while it has packets planned, which is the port's full rate.
  int plan [4][$];                      // packet lengths still to send
  int started_lengths [4][$];           // packets started, in order
  longint taken_bytes [4];

  // hold-off of the measured source
  bit measuring;
  bit burst_done;
  longint low_cycles;
  longint low_edges [$];                // core cycle of each ingress edge with ready low
  longint low_stretch;
  longint low_longest;
  longint burst_first_byte;
  longint first_low_bytes;

  for (genvar k = 0; k < 4; k++) begin : source
    bit active;
    int length;
    int offset;
    int count;
    int sequence_count;
    logic ready_before;

    always @(posedge clk_ingress) begin
      logic [63:0] word;

      // hold-off
      if (k == SOURCE && measuring) begin
        if (trace && src_valid[k] && src_ready[k] !== ready_before)
          $display("%0d: ready %b after %0d bytes", core_cycle, src_ready[k], taken_bytes[k]);
        ready_before = src_ready[k];
        if (src_valid[k] && src_ready[k] !== 1'b1) begin
          if (low_cycles == 0)
            first_low_bytes = taken_bytes[k] - burst_first_byte;
          low_cycles++;
          low_edges.push_back(core_cycle);
          low_stretch++;
          if (low_stretch > low_longest)
            low_longest = low_stretch;
        end else
          low_stretch = 0;
      end

      // transfer
      if (src_valid[k] && src_ready[k] === 1'b1) begin
        offset += count;
        taken_bytes[k] += count;
        if (offset == length) begin
          active = 0;
          sequence_count++;
        end
      end

      // next beat, held until it transfers
      if (!active && plan[k].size() > 0 && rst_ingress_n) begin
        length = plan[k].pop_front();
        started_lengths[k].push_back(length);
        offset = 0;
        active = 1;
      end
      if (active) begin
        count = (length - offset > 8) ? 8 : length - offset;
        word = 64'hA5A5_A5A5_A5A5_A5A5;
        for (int b = 0; b < count; b++)
          word[63 - 8 * b -: 8] = packet_byte(k, sequence_count, length, offset + b);
        src_data[k] <= word;
        src_bytes[k] <= 3'(count - 1);
        src_eop[k] <= (offset + count == length);
        src_valid[k] <= 1;
      end else begin
        src_valid[k] <= 0;
        src_eop[k] <= 0;
        src_bytes[k] <= 3'b111;
        src_data[k] <= 64'h0;
        if (k == SOURCE && measuring) begin
          measuring = 0;
          burst_done = 1;
        end
      end
    end
  end

  // STROBES AND REPORTS
  // The terminal pulls a frame every 128 cycles.
  bit [31:0] clcw_at [longint];

  function automatic longint next_strobe(longint cycle);
    longint wait_cycles = (STROBE_SPACING - (cycle - strobe_base) % STROBE_SPACING) % STROBE_SPACING;
    return cycle + wait_cycles;
  endfunction

  always @(negedge clk_core) begin
    tx_pull = strobe_due();
    if (clcw_at.exists(core_cycle + 1)) begin
      clcw_valid = 1;
      clcw_data = clcw_at[core_cycle + 1];
    end else begin
      clcw_valid = 0;
      clcw_data = $urandom;
    end
  end

  // FRAME MONITOR
  // Frames are decoded at the port. A VC 0 frame whose N(S) has been sent before is a replay.
  bit vc0_sent [256];
  int replays;
  longint replay_strobes [$];
  longint vc1_strobes [$];
  int frames_seen;

  // VC 1 zone stream, parsed back into packets
  logic [7:0] header [6];
  int header_count;
  int packet_left;
  int packet_length;
  int packet_sequence;
  bit packet_idle;
  int delivered_sequence;
  longint sent_bytes;                   // packet bytes sent so far, idle packets left out

  function automatic void zone_byte(logic [7:0] value);
    int position;
    if (header_count < 6) begin
      header[header_count++] = value;
      sent_bytes++;
      if (header_count < 6)
        return;
      packet_length = {header[4], header[5]} + 7;
      packet_idle = {header[0][2:0], header[1]} == 11'(IDLE_APID);
      packet_sequence = {header[2][5:0], header[3]};
      packet_left = packet_length - 6;
      if (packet_idle)
        sent_bytes -= 6;
      else begin
        if (started_lengths[SOURCE].size() == 0)
          fail($sformatf("VC 1 sends packet %0d before the source has started it", packet_sequence));
        else if (started_lengths[SOURCE][0] != packet_length || packet_sequence != (delivered_sequence & 16'h3FFF))
          fail($sformatf("VC 1 sends packet %0d of %0d bytes, expected packet %0d of %0d bytes", packet_sequence,
                         packet_length, delivered_sequence & 16'h3FFF, started_lengths[SOURCE][0]));
      end
      return;
    end
    position = packet_length - packet_left;
    if (!packet_idle) begin
      sent_bytes++;
      if (value !== packet_byte(SOURCE, delivered_sequence, packet_length, position))
        fail($sformatf("VC 1 packet %0d byte %0d is %02x", delivered_sequence, position, value));
    end
    packet_left--;
    if (packet_left == 0) begin
      if (!packet_idle) begin
        delivered_sequence++;
        void'(started_lengths[SOURCE].pop_front());
      end
      header_count = 0;
    end
  endfunction

  function automatic void frame_done();
    int vcid = frame[0][42:37];
    int number = frame[0][7:0];
    frames_seen++;
    if (trace)
      $display("%0d: frame of VC %0d, count %0d, FHP %04x", frame_strobe, vcid, number, frame[1][55:40]);
    if (vcid == 0) begin
      if (vc0_sent[number]) begin
        replays++;
        replay_strobes.push_back(frame_strobe);
      end
      vc0_sent[number] = 1;
    end
    if (vcid == SOURCE) begin
      vc1_strobes.push_back(frame_strobe);
      for (int b = ZONE_FIRST; b < ZONE_FIRST + ZONE_BYTES; b++)
        zone_byte(frame_byte(b));
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (capture_word())
      frame_done();
  end

  // COMMON STEPS
  // VC 0 sends eight frames that are never acknowledged, so the store is full and VC 0 is held.
  task automatic fill_store(output int vs);
    bit [31:0] status;
    int polls = 0;
    repeat (32)
      plan[0].push_back(256);
    do begin
      core_cycles(STROBE_SPACING);
      reg_read(REG_RTX_STATUS, status);
      polls++;
    end while (!status[27] && polls < 100);
    vs = status[7:0];
    if (!status[27] || status[7:0] != STORE_FRAMES || status[15:8] != 0)
      fail($sformatf("store not full before the burst: RTX_STATUS %08x", status));
  endtask

  // Waits until VC 1 has sent every byte that it has taken but those left resting.
  task automatic settle(longint resting, string what);
    int periods = 0;
    while (taken_bytes[SOURCE] - sent_bytes != resting && periods < 200) begin
      core_cycles(STROBE_SPACING);
      periods++;
    end
    core_cycles(4 * STROBE_SPACING);
    if (taken_bytes[SOURCE] - sent_bytes != resting)
      fail($sformatf("%s: VC 1 holds %0d bytes, expected %0d", what, taken_bytes[SOURCE] - sent_bytes, resting));
  endtask

  // One burst from a strobe edge, with the report one cycle after it. Returns the wait from that
  // edge to the strobe of VC 1's first frame, the replayed frames and the second replay's start.
  task automatic burst(input int packet_bytes, input int burst_bytes, input bit retransmit, input int vs,
                       input bit stale, input int round_trip, output longint wait_cycles, output int replayed,
                       output longint second_replay, output longint low_before_frame);
    longint start;
    int first_replay;
    int first_frame;
    start = next_strobe(core_cycle + 4);
    clcw_at[start + 1] = clcw(0, retransmit);

    // The ground asks again every frame period until the first replay's acknowledgement is back.
    if (stale)
      for (int n = 0; n < 40; n++)
        clcw_at[start + 64 + n * STROBE_SPACING] = (64 + n * STROBE_SPACING < round_trip) ? clcw(0, 1) : clcw(vs, 0);
    first_replay = replays;
    first_frame = vc1_strobes.size();
    low_cycles = 0;
    low_edges.delete();
    low_stretch = 0;
    low_longest = 0;
    burst_done = 0;

    wait_until_cycle(start);
    burst_first_byte = taken_bytes[SOURCE];
    for (int sent = 0; sent < burst_bytes; sent += packet_bytes)
      plan[SOURCE].push_back(packet_bytes);
    measuring = 1;
    wait (burst_done);
    core_cycles(4 * STROBE_SPACING);
    wait_cycles = (vc1_strobes.size() > first_frame) ? vc1_strobes[first_frame] - start : -1;
    replayed = replays - first_replay;
    second_replay = (replayed > STORE_FRAMES) ? replay_strobes[first_replay + STORE_FRAMES] - start : -1;
    low_before_frame = 0;
    foreach (low_edges[i])
      if (wait_cycles < 0 || low_edges[i] < start + wait_cycles)
        low_before_frame++;
  endtask

  function automatic void hold_off_figures(string prefix, longint cycles, longint longest);
    $display("FIGURE %sholdoff_total_ns %0.1f", prefix, cycles * ingress_period);
    $display("FIGURE %sholdoff_total_cycles %0.1f", prefix, cycles * ingress_period / core_period);
    $display("FIGURE %sholdoff_longest_ns %0.1f", prefix, longest * ingress_period);
    $display("FIGURE %sholdoff_longest_cycles %0.1f", prefix, longest * ingress_period / core_period);
  endfunction

  // RUN
  initial begin
    int packet_bytes = 256;
    int burst_bytes = 16000;
    int fill_timer = 4;
    int resting = 0;
    int round_trip = 0;
    string bound = "";
    bit control;
    bit stale;
    int vs;
    longint wait_cycles;
    longint control_wait;
    int replayed;
    longint second_replay;
    longint low_before_frame;
    longint control_cycles;
    longint control_longest;
    bit [31:0] status;

    void'($value$plusargs("packet_bytes=%d", packet_bytes));
    void'($value$plusargs("burst_bytes=%d", burst_bytes));
    void'($value$plusargs("fill_timer=%d", fill_timer));
    void'($value$plusargs("resting_bytes=%d", resting));
    void'($value$plusargs("bound=%s", bound));
    stale = $value$plusargs("stale_round_trip=%d", round_trip);
    control = $test$plusargs("control");
    trace = $test$plusargs("trace");
    $display("packets of %0d bytes, burst of %0d bytes, FILL_TIMER1 %0d, %0d bytes resting, clk_core %0.3f ns from %0.2f ns, clk_ingress %0.3f ns from %0.2f ns",
             packet_bytes, burst_bytes, fill_timer, resting, core_period, core_phase, ingress_period, ingress_phase);
    start_watchdog(1000000);

    // power on and registers
    power_on();
    reg_write(REG_SCID, 16'h05A3);
    reg_write(REG_OCF, 32'h0100_2C00);
    // The timeout is off, so that only the reports start replays.
    reg_write(REG_RTX_TIMEOUT, 0);
    reg_write(REG_FILL_TIMER0 + SOURCE, fill_timer);
    start_strobes();
    fill_store(vs);

    // Bytes resting on VC 1 are what whole frames leave of a word-aligned total, so that no residue
    // waits and no idle pad is appended.
    if (resting > 0) begin
      longint total;
      total = resting;
      while (total % 8 != 0)
        total += ZONE_BYTES;
      for (longint sent = 0; sent < total; sent += packet_bytes)
        plan[SOURCE].push_back((total - sent < packet_bytes) ? int'(total - sent) : packet_bytes);
      settle(resting, "resting");
      reg_read(REG_VC_STATUS, status);
      if (status[SOURCE] || status[4 + SOURCE])
        fail($sformatf("VC 1 ready with %0d bytes resting: VC_STATUS %08x", resting, status));
      $display("%0d bytes taken by VC 1, %0d sent in %0d frames, %0d resting", taken_bytes[SOURCE], sent_bytes,
               vc1_strobes.size(), resting);
    end

    // No hold-off means that during the replay the source's ready is low for no longer, in total or in
    // one stretch, than in the same burst at the same phase without the replay (report without the
    // retransmit flag), so that whatever remains is ordinary packet handling. On the 4 KB buffer the
    // source is held off for microseconds and the check fails.
    if (control) begin
      burst(packet_bytes, burst_bytes, 0, vs, 0, 0, control_wait, replayed, second_replay, low_before_frame);
      settle(0, "after the control burst");
      control_cycles = low_cycles;
      control_longest = low_longest;
      hold_off_figures("control_", control_cycles, control_longest);
      $display("FIGURE control_wait_cycles %0d", control_wait);
      if (replayed != 0)
        fail($sformatf("control burst: %0d frames replayed", replayed));
    end

    burst(packet_bytes, burst_bytes, 1, vs, stale, round_trip, wait_cycles, replayed, second_replay, low_before_frame);
    hold_off_figures("", low_cycles, low_longest);
    $display("FIGURE wait_cycles %0d", wait_cycles);
    $display("FIGURE wait_ns %0.1f", wait_cycles * core_period);
    $display("FIGURE replay_frames %0d", replayed);
    $display("FIGURE holdoff_before_frame_ns %0.1f", low_before_frame * ingress_period);
    if (low_cycles > 0)
      $display("FIGURE first_low_bytes %0d", first_low_bytes);
    if (second_replay >= 0)
      $display("FIGURE second_replay_cycles %0d", second_replay);
    if (!stale && replayed != STORE_FRAMES)
      fail($sformatf("%0d frames replayed, expected %0d", replayed, STORE_FRAMES));

    // the bytes left go out once the fill timer is on
    if (fill_timer == 0)
      reg_write(REG_FILL_TIMER0 + SOURCE, 4);
    settle(0, "after the burst");

    reg_read(REG_REPLAY_COUNT, status);
    if (status[15:0] != replays)
      fail($sformatf("REPLAY_COUNT reads %0d, %0d replayed frames seen", status[15:0], replays));
    if (bound == "no_holdoff") begin
      if (!control)
        fail("no hold-off needs the control burst");
      else if (low_cycles > control_cycles || low_longest > control_longest)
        fail($sformatf("hold-off %0.1f ns in total and %0.1f ns at the longest, the control burst %0.1f and %0.1f ns",
                       low_cycles * ingress_period, low_longest * ingress_period, control_cycles * ingress_period,
                       control_longest * ingress_period));
    end else if (bound != "")
      fail({"unknown bound ", bound});
    $display("%0d frames, %0d replayed, %0d bytes taken by VC 1, %0d core cycles", frames_seen, replays,
             taken_bytes[SOURCE], core_cycle);
    if (errors == 0)
      $display("REPLAY PASS");
    $finish;
  end

endmodule
