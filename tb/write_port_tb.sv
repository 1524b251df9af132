`timescale 1ns/1ps
// Directed run of ingress resets at offsets from clk_ingress, with a watch on the buffer macros' write ports.
package write_port_watch;

  int changes;
  int changes_men;
  int changes_wen;
  int changes_addr;
  int changes_din;
  int reported;
  int enabled;                          // macros with A_MEN high

endpackage

// WRITE PORT MONITOR
// A change in the time step of a rising A_CLK edge is in step with the clock; any other is a failure.
module write_port_monitor #(
  parameter int ADDR_BITS = 9
) (
  input logic                 A_CLK,
  input logic                 A_MEN,
  input logic                 A_WEN,
  input logic [ADDR_BITS-1:0] A_ADDR,
  input logic [31:0]          A_DIN
);

  realtime edge_time;
  bit armed;
  string pins;
  logic men_seen;
  logic wen_seen;
  logic [ADDR_BITS-1:0] addr_seen;
  logic [31:0] din_seen;

  // Armed at the first edge, after the power-on reset has set the pins.
  always @(posedge A_CLK) begin
    edge_time = $realtime;
    armed = 1;
  end

  always @(A_MEN or A_WEN or A_ADDR or A_DIN) begin
    if (armed && $realtime != edge_time) begin
      pins = "";
      write_port_watch::changes++;
      if (A_MEN !== men_seen) begin
        write_port_watch::changes_men++;
        pins = {pins, " A_MEN"};
      end
      if (A_WEN !== wen_seen) begin
        write_port_watch::changes_wen++;
        pins = {pins, " A_WEN"};
      end
      if (A_ADDR !== addr_seen) begin
        write_port_watch::changes_addr++;
        pins = $sformatf("%s A_ADDR %0h->%0h", pins, addr_seen, A_ADDR);
      end
      if (A_DIN !== din_seen) begin
        write_port_watch::changes_din++;
        pins = {pins, " A_DIN"};
      end
      if (write_port_watch::reported < 16)
        $display("%m:%s changed at %0.3f ns, %0.3f ns after the A_CLK edge", pins, $realtime, $realtime - edge_time);
      write_port_watch::reported++;
    end
    if (men_seen === 1'b1 && A_MEN !== 1'b1)
      write_port_watch::enabled--;
    if (men_seen !== 1'b1 && A_MEN === 1'b1)
      write_port_watch::enabled++;
    men_seen = A_MEN;
    wen_seen = A_WEN;
    addr_seen = A_ADDR;
    din_seen = A_DIN;
  end

endmodule

// The block and the grade use the 512-word macro, the derivative the 1024-word one. A bind whose
// macro is not in the build binds nothing.
bind RM_IHPSG13_2P_512x32_c2_bm_bist write_port_monitor #(.ADDR_BITS(9)) write_port_check (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN)
);

bind RM_IHPSG13_2P_1024x32_c2_bm_bist write_port_monitor #(.ADDR_BITS(10)) write_port_check (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN)
);

module write_port_tb;

`include "tb/directed_harness.svh"

  // FRAME
  localparam int NO_HEADER = 'hFFFF;

  // RESETS
  localparam realtime RESET_LENGTH = 80.0;     // minimum length of an ingress reset
  localparam int OFFSETS = 17;                 // 1 to 9 ns after a clk_ingress edge, every 0.5 ns
  localparam realtime OFFSET_FIRST = 1.0;
  localparam realtime OFFSET_STEP = 0.5;
  localparam int SETTLE_FRAMES = 6;            // frames between a reset and the next trial
  localparam int FRAME_WAIT = 40;              // frame periods to wait for a frame of one VC
  localparam int REPORT_LIMIT = 12;

  int errors;
  int reported;

  function automatic void fail(string message);
    errors++;
    if (reported < REPORT_LIMIT)
      $display("DIRECTED FAIL: %s", message);
    reported++;
  endfunction

  // PACKETS
  // Space packets with APID 0x0A0 + k. Length and payload follow from the source and the 14-bit
  // sequence count, so every packet can be checked from its own header.
  function automatic int packet_length(int k, int sequence_count);
    int unsigned mix = (32'(sequence_count) * 32'h9E37_79B1) ^ (32'(k + 1) * 32'h85EB_CA77);
    mix ^= mix >> 15;
    return 7 + int'(mix % 593);
  endfunction

  function automatic logic [7:0] packet_byte(int k, int sequence_count, int length, int position);
    logic [10:0] apid = 11'h0A0 + 11'(k);
    case (position)
      0: return {5'b00000, apid[10:8]};
      1: return apid[7:0];
      2: return {2'b11, 6'(sequence_count >> 8)};
      3: return 8'(sequence_count);
      4: return 8'((length - 7) >> 8);
      5: return 8'(length - 7);
      default: return 8'(sequence_count * 5 + position * 3 + k);
    endcase
  endfunction

  // SOURCES
  // Each source offers a beat in every ingress cycle. During an ingress reset it drops the packet in
  // progress, and it starts the next packet at its first beat.
  bit traffic;
  int restart_sequence [4];             // first packet started after the last reset
  int abandoned [4];

  for (genvar k = 0; k < 4; k++) begin : source
    bit active;
    bit restart = 1;
    int length;
    int offset;
    int count;
    int sequence_count;

    always @(posedge clk_ingress) begin
      logic [63:0] word;

      if (!rst_ingress_n) begin
        if (active) begin
          active = 0;
          abandoned[k]++;
          sequence_count = (sequence_count + 1) % 16384;
        end
        restart = 1;
        src_valid[k] <= 0;
        src_eop[k] <= 0;
      end else begin
        if (src_valid[k] && src_ready[k] === 1'b1) begin
          offset += count;
          if (offset == length) begin
            active = 0;
            sequence_count = (sequence_count + 1) % 16384;
          end
        end

        if (!active && traffic) begin
          length = packet_length(k, sequence_count);
          offset = 0;
          active = 1;
          if (restart)
            restart_sequence[k] = sequence_count;
          restart = 0;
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
        end
      end
    end
  end

  // STROBES AND REPORTS
  // A frame is pulled every 128 core cycles, and every VC 0 frame is acknowledged by a report, so
  // the store never fills. Both are driven at falling edges for the rising edge that follows.
  int report_queue [$];

  always @(negedge clk_core) begin
    tx_pull = strobe_due();
    if (report_queue.size() > 0) begin
      clcw_valid = 1;
      clcw_data = clcw(report_queue.pop_front(), 0);
    end else begin
      clcw_valid = 0;
      clcw_data = 0;
    end
  end

  // PARSERS
  // One per VC over its zone bytes. The first frame of a VC after a reset must start with the
  // first packet that the source started after it.
  typedef struct {
    bit synced;
    bit first;                          // next packet is the first after a reset
    int header_count;
    logic [7:0] header [6];
    int left;
    int length;
    int sequence_count;
    bit idle;
    int expected;                       // sequence count of the next packet
  } parser_t;

  parser_t parser [4];
  bit resync_pending [4] = '{1, 1, 1, 1};
  longint packets_checked;
  longint bytes_checked;
  int frame_errors;

  function automatic void packet_error(int vc, string message);
    frame_errors++;
    fail($sformatf("VC %0d: %s", vc, message));
    parser[vc].synced = 0;
  endfunction

  function automatic void zone_byte(int vc, logic [7:0] value, int position);
    if (!parser[vc].synced)
      return;
    if (parser[vc].header_count < 6) begin
      parser[vc].header[parser[vc].header_count++] = value;
      if (parser[vc].header_count < 6)
        return;
      parser[vc].length = {parser[vc].header[4], parser[vc].header[5]} + 7;
      parser[vc].left = parser[vc].length - 6;
      parser[vc].idle = {parser[vc].header[0][2:0], parser[vc].header[1]} == 11'(IDLE_APID);
      parser[vc].sequence_count = {parser[vc].header[2][5:0], parser[vc].header[3]};
      if (parser[vc].idle) begin
        if (parser[vc].header[0] != 8'h07 || parser[vc].header[2] != 8'hC0 || parser[vc].header[3] != 8'h00)
          packet_error(vc, $sformatf("idle packet header %02x %02x %02x %02x at zone byte %0d", parser[vc].header[0],
                                     parser[vc].header[1], parser[vc].header[2], parser[vc].header[3], position));
        return;
      end
      if ({parser[vc].header[0][2:0], parser[vc].header[1]} != 11'h0A0 + 11'(vc))
        packet_error(vc, $sformatf("packet with APID %03x at zone byte %0d", {parser[vc].header[0][2:0], parser[vc].header[1]},
                                   position));
      else if (parser[vc].first && parser[vc].sequence_count != restart_sequence[vc])
        packet_error(vc, $sformatf("first packet after the reset is %0d, the source restarted with %0d",
                                   parser[vc].sequence_count, restart_sequence[vc]));
      else if (!parser[vc].first && parser[vc].sequence_count != parser[vc].expected)
        packet_error(vc, $sformatf("packet %0d follows packet %0d", parser[vc].sequence_count,
                                   (parser[vc].expected + 16383) % 16384));
      else if (parser[vc].length != packet_length(vc, parser[vc].sequence_count))
        packet_error(vc, $sformatf("packet %0d is %0d bytes long, sent %0d", parser[vc].sequence_count,
                                   parser[vc].length, packet_length(vc, parser[vc].sequence_count)));
      parser[vc].first = 0;
      parser[vc].expected = (parser[vc].sequence_count + 1) % 16384;
      return;
    end
    if (parser[vc].idle) begin
      if (value != 8'h55)
        packet_error(vc, $sformatf("idle packet byte %02x at zone byte %0d", value, position));
    end else begin
      int index = parser[vc].length - parser[vc].left;
      logic [7:0] sent = packet_byte(vc, parser[vc].sequence_count, parser[vc].length, index);
      bytes_checked++;
      if (value !== sent)
        packet_error(vc, $sformatf("packet %0d byte %0d is %02x, sent %02x (zone byte %0d)", parser[vc].sequence_count,
                                   index, value, sent, position));
    end
    if (!parser[vc].synced)
      return;
    parser[vc].left--;
    if (parser[vc].left == 0) begin
      if (!parser[vc].idle)
        packets_checked++;
      parser[vc].header_count = 0;
    end
  endfunction

  // FRAME MONITOR
  int frames_seen;
  int frames_started;
  int frame_vc = -1;                    // VC of the frame in progress, -1 for an idle frame
  bit frame_resync;
  int vc_frames [4];
  int frame_in_reset = -1;              // frame in progress at the last reset
  realtime frame_reset_time;
  int inflight_good;
  int resyncs;

  function automatic void frame_done();
    int vcid = frame[0][42:37];
    int fhp = frame[1][55:40];
    int first = ZONE_FIRST;
    int errors_before = frame_errors;
    bit checked;
    frames_seen++;
    if (vcid == 63)
      return;
    if (vcid > 3) begin
      fail($sformatf("frame with VCID %0d", vcid));
      return;
    end
    vc_frames[vcid]++;
    if (vcid == 0)
      report_queue.push_back(frame[0][7:0] + 1);

    // first frame after a reset, or after an error
    if (frame_resync || !parser[vcid].synced) begin
      if (frame_resync && fhp != 0)
        packet_error(vcid, $sformatf("first frame after the reset has FHP %04x", fhp));
      if (fhp != NO_HEADER && fhp < ZONE_BYTES) begin
        first = ZONE_FIRST + fhp;
        parser[vcid].synced = 1;
        parser[vcid].first = frame_resync;
        parser[vcid].header_count = 0;
        if (frame_resync)
          resyncs++;
      end
    end
    checked = parser[vcid].synced;
    for (int b = first; b < ZONE_FIRST + ZONE_BYTES; b++)
      zone_byte(vcid, frame_byte(b), b - ZONE_FIRST);

    if (frames_started == frame_in_reset) begin
      if (!checked)
        fail($sformatf("frame of VC %0d in flight at the reset at %0.3f ns could not be parsed", vcid, frame_reset_time));
      else if (frame_errors == errors_before)
        inflight_good++;
      else
        fail($sformatf("frame of VC %0d in flight at the reset at %0.3f ns has wrong data", vcid, frame_reset_time));
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (tx_valid === 1'b1 && tx_sof === 1'b1) begin
      if (word_index >= 0)
        fail($sformatf("frame cut after %0d words at %0.3f ns", word_index, $realtime));
      word_index = 0;
      frames_started++;
      frame_vc = (tx_data[42:37] < 4) ? int'(tx_data[42:37]) : -1;
      frame_resync = frame_vc >= 0 && resync_pending[frame_vc];
      if (frame_resync)
        resync_pending[frame_vc] = 0;
    end
    if (word_index >= 0) begin
      if (tx_valid !== 1'b1) begin
        fail($sformatf("frame cut after %0d words at %0.3f ns", word_index, $realtime));
        word_index = -1;
      end else begin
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
  task automatic setup_write(int index, bit [31:0] value);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = 1;
    reg_addr = 8'(index);
    reg_wdata = value;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 60);
    reg_req = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 120);
    if (waited >= 120)
      fail($sformatf("register %02x: handshake did not finish", index));
  endtask

  // COMMON STEPS
  task automatic wait_frames(int count);
    int target = frames_seen + count;
    while (frames_seen < target)
      @(negedge clk_core);
  endtask

  // Waits for word 0 of a frame of the VC.
  task automatic wait_frame_start(int vc, output bit found);
    longint limit = core_cycle + FRAME_WAIT * STROBE_SPACING;
    int started = frames_started;
    found = 0;
    while (!found && core_cycle < limit) begin
      @(negedge clk_core);
      if (frames_started != started) begin
        started = frames_started;
        found = frame_vc == vc;
      end
    end
  endtask

  // RESULTS
  int resets;
  int resets_writing;                   // resets with a buffer write under way

  task automatic finish_run(int planned);
    int changes = write_port_watch::changes;
    $display("FIGURE ingress_resets %0d", resets);
    $display("FIGURE resets_during_write %0d", resets_writing);
    $display("FIGURE frames %0d", frames_seen);
    $display("FIGURE vc_frames %0d %0d %0d %0d", vc_frames[0], vc_frames[1], vc_frames[2], vc_frames[3]);
    $display("FIGURE packets_checked %0d", packets_checked);
    $display("FIGURE bytes_checked %0d", bytes_checked);
    $display("FIGURE frames_in_flight_complete %0d", inflight_good);
    $display("FIGURE first_frames_after_reset %0d", resyncs);
    $display("FIGURE packets_dropped_by_resets %0d", abandoned[0] + abandoned[1] + abandoned[2] + abandoned[3]);
    $display("FIGURE write_port_changes_off_edge %0d", changes);
    $display("FIGURE changes_men %0d", write_port_watch::changes_men);
    $display("FIGURE changes_wen %0d", write_port_watch::changes_wen);
    $display("FIGURE changes_addr %0d", write_port_watch::changes_addr);
    $display("FIGURE changes_din %0d", write_port_watch::changes_din);
    if (changes > 0)
      fail($sformatf("the buffer macros' write ports changed %0d times away from a clk_ingress edge (A_MEN %0d, A_WEN %0d, A_ADDR %0d, A_DIN %0d)",
                     changes, write_port_watch::changes_men, write_port_watch::changes_wen, write_port_watch::changes_addr,
                     write_port_watch::changes_din));
    if (resets != planned)
      fail($sformatf("%0d of %0d resets applied", resets, planned));
    if (inflight_good != resets)
      fail($sformatf("%0d of %0d frames in flight at a reset completed with the data sent", inflight_good, resets));
    if (errors == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL: %0d failed %s", errors, plural(errors, "check"));
    $finish;
  endtask

  // RUN
  initial begin
    int trials = 4 * OFFSETS;
    bit found;
    $display("clk_core %0.3f ns from %0.2f ns, %0d ingress resets of %0.0f ns, %0.1f to %0.1f ns after a clk_ingress edge",
             core_period, core_phase, trials, RESET_LENGTH, OFFSET_FIRST, OFFSET_FIRST + (OFFSETS - 1) * OFFSET_STEP);
    fork
      begin
        #3000000;
        fail("watchdog: the run did not finish");
        finish_run(trials);
      end
    join_none

    // power on and registers
    power_on();
    setup_write(REG_SCID, 16'h05A3);
    setup_write(REG_OCF, 32'h0100_2C00);
    setup_write(REG_RTX_TIMEOUT, 0);
    for (int k = 0; k < 4; k++)
      setup_write(REG_FILL_TIMER0 + k, 4);
    start_strobes();
    traffic = 1;
    wait_frames(2 * SETTLE_FRAMES);

    // Each VC meets each offset once. The reset falls while the VC's frame is read, between its
    // word 0 on the port and the buffer's last read.
    for (int i = 0; i < trials; i++) begin
      int vc = i % 4;
      realtime offset = OFFSET_FIRST + (i % OFFSETS) * OFFSET_STEP;
      int delay = 4 + (i * 13) % 100;
      wait_frame_start(vc, found);
      if (!found) begin
        fail($sformatf("no frame of VC %0d for %0d frame periods", vc, FRAME_WAIT));
        finish_run(trials);
      end
      core_cycles(delay);
      @(posedge clk_ingress);
      #(offset);
      if (write_port_watch::enabled > 0)
        resets_writing++;
      frame_in_reset = frames_started;
      frame_reset_time = $realtime;
      rst_ingress_n = 0;
      resets++;
      for (int k = 0; k < 4; k++)
        resync_pending[k] = 1;
      #(RESET_LENGTH);
      rst_ingress_n = 1;
      wait_frames(SETTLE_FRAMES);
    end
    wait_frames(2);
    finish_run(trials);
  end

endmodule
