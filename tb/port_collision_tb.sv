`timescale 1ns/1ps
// Directed runs that time a source's buffer writes against the reads of a new or fill frame of its VC.
module port_collision_tb;

`include "tb/directed_harness.svh"

  // READS AND WRITES
  // Edges after the strobe at which the buffer macro samples read j (j = 0 to 127). From S = 0 with
  // nothing owed, read j is of word j - 1, so the last read is of word 126.
  localparam int FIRST_READ_EDGE = 2;
  localparam int LAST_READ_EDGE = FIRST_READ_EDGE + FRAME_WORDS - 1;
  localparam int LAST_READ_WORD = 126;

  // A beat accepted at an ingress edge is written into the macro two edges later.
  localparam int WRITE_EDGES = 2;

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("DIRECTED FAIL: %s", message);
  endfunction

  // EDGE COUNTS AND TIMES
  realtime core_rise;
  realtime core_step;
  longint ingress_cycle;
  realtime ingress_rise;
  realtime ingress_step;

  always @(posedge clk_core) begin
    core_step = $realtime - core_rise;
    core_rise = $realtime;
    core_cycle++;
  end

  always @(posedge clk_ingress) begin
    ingress_step = $realtime - ingress_rise;
    ingress_rise = $realtime;
    ingress_cycle++;
  end

  function automatic realtime core_time(longint edge_index);
    return core_rise + (edge_index - core_cycle) * core_step;
  endfunction

  function automatic realtime ingress_time(longint edge_index);
    return ingress_rise + (edge_index - ingress_cycle) * ingress_step;
  endfunction

  // SOURCES
  // Full beats only, so that beat b of a source's stream is written into buffer word b. A source offers
  // its beats at full rate up to its limit.
  int limit_beats [4];
  int taken_beats [4];
  int end_beats [4][$];                 // last beat of each packet

  function automatic logic [7:0] stream_byte(int k, longint offset);
    return 8'(offset * 13 + (offset >> 8) * 5 + k * 64 + 1);
  endfunction

  function automatic bit packet_end(int k, int beat);
    foreach (end_beats[k][i])
      if (end_beats[k][i] == beat)
        return 1;
    return 0;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : source
    always @(posedge clk_ingress) begin
      logic [63:0] word;
      if (src_valid[k] && src_ready[k] === 1'b1)
        taken_beats[k]++;
      if (rst_ingress_n && taken_beats[k] < limit_beats[k]) begin
        for (int b = 0; b < 8; b++)
          word[63 - 8 * b -: 8] = stream_byte(k, 8 * taken_beats[k] + b);
        src_data[k] <= word;
        src_bytes[k] <= 3'd7;
        src_eop[k] <= packet_end(k, taken_beats[k]);
        src_valid[k] <= 1;
      end else begin
        src_data[k] <= 64'd0;
        src_bytes[k] <= 3'd7;
        src_eop[k] <= 0;
        src_valid[k] <= 0;
      end
    end
  end

  // FRAME MONITOR
  int trial_vc;
  int fill_data;                        // complete packet bytes that a fill frame carries
  int vc_frames;
  string frame_kinds [$];

  // A fill frame carries the complete packets and an idle packet to the end of the zone.
  function automatic logic [7:0] fill_byte(int k, int offset);
    if (offset < fill_data)
      return stream_byte(k, offset);
    return idle_byte(ZONE_BYTES - fill_data, offset - fill_data);
  endfunction

  // The first frame of the VC from S = 0 holds stream bytes 0 to 1,006, or, in the fill case, may be
  // a fill frame instead.
  function automatic void frame_done();
    int vcid = frame[0][42:37];
    int fhp = frame[1][55:40];
    int new_wrong = 0;
    int fill_wrong = 0;
    int first_wrong = -1;
    if (vcid == IDLE_VCID)
      return;
    vc_frames++;
    if (vcid != trial_vc) begin
      fail($sformatf("frame of VC %0d, expected VC %0d", vcid, trial_vc));
      return;
    end
    if (vc_frames > 1)
      return;
    for (int offset = 0; offset < ZONE_BYTES; offset++) begin
      if (frame_byte(ZONE_FIRST + offset) !== stream_byte(vcid, offset)) begin
        new_wrong++;
        if (first_wrong < 0)
          first_wrong = offset;
      end
      if (fill_data > 0 && frame_byte(ZONE_FIRST + offset) !== fill_byte(vcid, offset))
        fill_wrong++;
    end
    if (fhp != 0)
      fail($sformatf("VC %0d frame from S = 0 has FHP %04x, expected 0000", vcid, fhp));
    if (new_wrong == 0)
      frame_kinds.push_back("new");
    else if (fill_data > 0 && fill_wrong == 0)
      frame_kinds.push_back("fill");
    else
      fail($sformatf("VC %0d frame from S = 0: %0d zone bytes differ from the stream, the first at offset %0d (%02x, expected %02x)",
                     vcid, new_wrong, first_wrong, frame_byte(ZONE_FIRST + first_wrong), stream_byte(vcid, first_wrong)));
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n)
      word_index = -1;
    else if (capture_word())
      frame_done();
  end

  // COMMON STEPS
  // Both domains are reset for longer than their minimum, which empties every buffer and puts each
  // committed start back to 0. Registers return to their reset values.
  task automatic restart(int k);
    int waited = 0;
    @(negedge clk_ingress);
    rst_core_n = 0;
    rst_ingress_n = 0;
    for (int vc = 0; vc < 4; vc++) begin
      limit_beats[vc] = 0;
      taken_beats[vc] = 0;
      end_beats[vc].delete();
    end
    #100;
    rst_ingress_n = 1;
    rst_core_n = 1;
    while (src_ready[k] !== 1'b1 && waited < 400) begin
      @(negedge clk_ingress);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("VC %0d: source not ready after the reset", k));
    trial_vc = k;
    vc_frames = 0;
  endtask

  task automatic wait_beats(int k, int beats);
    int waited = 0;
    while (taken_beats[k] < beats && waited < 2000) begin
      @(negedge clk_ingress);
      waited++;
    end
    if (taken_beats[k] < beats)
      fail($sformatf("VC %0d: %0d of %0d beats taken", k, taken_beats[k], beats));
  endtask

  // Lets the source offer beats up to the limit from the falling edge that follows the given ingress
  // edge, so that the first of them is offered at the next edge and accepted at the one after.
  task automatic release_beats(int k, longint after_edge, int limit);
    if (ingress_cycle > after_edge)
      fail($sformatf("VC %0d: beats released after ingress edge %0d, planned at %0d", k, ingress_cycle, after_edge));
    while (ingress_cycle < after_edge)
      @(negedge clk_ingress);
    limit_beats[k] = limit;
  endtask

  // A strobe at the given core edge, then one every 128 cycles until the VC has sent a frame.
  task automatic pull_until_sent(longint strobe_edge);
    int strobes = 0;
    while (vc_frames == 0 && strobes < 6) begin
      while (core_cycle < strobe_edge - 1)
        @(negedge clk_core);
      tx_pull = 1;
      @(negedge clk_core);
      tx_pull = 0;
      strobes++;
      core_cycles(STROBE_SPACING + 12);
      strobe_edge += STROBE_SPACING;
    end
    if (vc_frames == 0)
      fail($sformatf("VC %0d sent no frame for %0d strobes", trial_vc, strobes));
  endtask

  // NEW FRAME FROM S = 0
  // Words 0 to 125 are written and published, which covers the zone to byte 1,006, and the source then
  // waits. Word 126 is written at the ingress edge nearest to the frame's read of it, offset by delta
  // (negative for a write before the read).
  task automatic new_frame_trial(int k, realtime delta);
    longint strobe_edge;
    longint write_edge;
    realtime best = 1.0e9;
    realtime read_time;
    realtime write_time;
    restart(k);
    end_beats[k].push_back(LAST_READ_WORD);
    limit_beats[k] = LAST_READ_WORD;
    wait_beats(k, LAST_READ_WORD);
    core_cycles(100);

    // Strobe edge that puts an ingress edge nearest to delta after the last read.
    for (int m = 4; m < 68; m++) begin
      realtime read_at = core_time(core_cycle + m + LAST_READ_EDGE);
      longint edge_index = ingress_cycle + longint'((read_at + delta - ingress_rise) / ingress_step);
      realtime write_at = ingress_time(edge_index);
      realtime miss = write_at - read_at - delta;
      if (miss < 0.0)
        miss = -miss;
      if (miss < best) begin
        best = miss;
        strobe_edge = core_cycle + m;
        write_edge = edge_index;
        read_time = read_at;
        write_time = write_at;
      end
    end
    $display("new frame, VC %0d: word %0d read at %0.3f ns and written at %0.3f ns", k, LAST_READ_WORD, read_time,
             write_time);

    fork
      pull_until_sent(strobe_edge);
      release_beats(k, write_edge - WRITE_EDGES - 2, LAST_READ_WORD + 1);
    join
    core_cycles(20);
  endtask

  // FILL FRAME ACROSS THE OPEN PACKET
  // One complete packet of 64 bytes, then the first two beats of a long one, and the source waits for
  // the fill timer. From the strobe the writer resumes the open packet at full rate, gap ns ahead
  // of the reads, which run faster and cross it within the frame.
  localparam int FILL_PACKET_BEATS = 8;
  localparam int OPEN_PACKET_BEATS = 150;
  localparam int OPEN_FIRST_BEATS = 2;

  task automatic fill_trial(int k, realtime gap);
    longint strobe_edge;
    longint write_edge;
    int resume_word = FILL_PACKET_BEATS + OPEN_FIRST_BEATS;
    realtime read_at;
    restart(k);
    reg_write(REG_FILL_TIMER0 + k, 1);
    fill_data = 8 * FILL_PACKET_BEATS;
    end_beats[k].push_back(FILL_PACKET_BEATS - 1);
    end_beats[k].push_back(FILL_PACKET_BEATS + OPEN_PACKET_BEATS - 1);
    limit_beats[k] = resume_word;
    wait_beats(k, resume_word);
    core_cycles(3 * STROBE_SPACING);

    strobe_edge = core_cycle + 12;
    read_at = core_time(strobe_edge + FIRST_READ_EDGE + 1 + resume_word);
    write_edge = ingress_cycle + longint'((read_at - gap - ingress_rise) / ingress_step);
    $display("fill frame, VC %0d: word %0d read at %0.3f ns and written at %0.3f ns, one word written every %0.3f ns", k,
             resume_word, read_at, ingress_time(write_edge), ingress_step);

    fork
      pull_until_sent(strobe_edge);
      release_beats(k, write_edge - WRITE_EDGES - 2, FILL_PACKET_BEATS + OPEN_PACKET_BEATS);
    join
    wait_beats(k, FILL_PACKET_BEATS + OPEN_PACKET_BEATS);
    core_cycles(20);
    fill_data = 0;
  endtask

  // RUN
  initial begin
    string case_name;
    string kinds;
    realtime period;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "new_frame_word_126";
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    $display("case %s, clk_core period %0.3f ns, clk_ingress period %0.3f ns", case_name, core_period, ingress_period);
    start_watchdog(1000000);
    power_on();

    // Each VC in turn, with writes from 7 ns before to 7 ns after the read, or with the writer
    // from 20 to 65 ns ahead of the reads.
    case (case_name)
      "new_frame_word_126": begin
        for (int trial = 0; trial < 8; trial++)
          new_frame_trial(trial % 4, -7.0 + 2.0 * trial);
      end
      "fill_open_packet": begin
        for (int trial = 0; trial < 4; trial++)
          fill_trial(trial, 20.0 + 15.0 * trial);
      end
      default: fail({"unknown case ", case_name});
    endcase

    kinds = "";
    foreach (frame_kinds[i])
      kinds = {kinds, " ", frame_kinds[i]};
    $display("first frames of the VCs:%s", kinds);
    if (errors == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL: %0d errors", errors);
    $finish;
  end

endmodule
