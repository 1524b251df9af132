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
      1: return 8'hA0 + 8'(SOURCE);
      2: return {2'b11, 6'(sequence_count >> 8)};
      3: return 8'(sequence_count);
      4: return 8'((length - 7) >> 8);
      5: return 8'(length - 7);
      default: return 8'(sequence_count * 5 + position);
    endcase
  endfunction

  // VC MODEL
  // Bytes taken since the last reset, with the pads that the ingress appends.
  logic [7:0] stream [$];
  longint packet_ends [$];
  longint start_offset;
  int owed;
  int vc_frames;
  longint watched_end = -1;             // stream offset of a packet end to watch
  int watched_fhp = -1;                 // FHP of the frame whose zone holds that end
  int watched_fhp_expected = -1;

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
  localparam int RESIDUE_WAIT = 64;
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

  always @(posedge clk_ingress) begin
    logic [63:0] word;
    int residue;
    int pad;

    if (!rst_ingress_n) begin
      active = 0;
      idle_run = 0;
      src_valid[SOURCE] <= 0;
      src_eop[SOURCE] <= 0;
    end else begin

      // transfer
      if (src_valid[SOURCE] && src_ready[SOURCE] === 1'b1) begin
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
      idle_run = src_valid[SOURCE] ? 0 : idle_run + 1;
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
        src_data[SOURCE] <= word;
        src_bytes[SOURCE] <= 3'(count - 1);
        src_eop[SOURCE] <= (offset + count == length);
        src_valid[SOURCE] <= 1;
      end else begin
        src_valid[SOURCE] <= 0;
        src_eop[SOURCE] <= 0;
        src_data[SOURCE] <= 64'h0;
      end
    end
  end

  // STROBES
  longint single_strobe = -1;

  always @(negedge clk_core)
    tx_pull = strobe_due() || core_cycle + 1 == single_strobe;

  // FRAME MONITOR
  logic [7:0] zone [ZONE_BYTES];
  int frames_seen;
  longint frame_strobes [$];
  int frame_vcids [$];
  int frame_data [$];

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
    if (watched_end > start_offset && watched_end <= start_offset + ZONE_BYTES - owed) begin
      watched_fhp = fhp;
      watched_fhp_expected = fhp_expected;
    end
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
    else if (capture_word())
      frame_done();
  end

  // COMMON STEPS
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

  task automatic finish_run();
    $display("%0d frames, %0d packets taken, %0d core cycles", frames_seen, packets_taken, core_cycle);
    if (errors == 0)
      $display("DIRECTED PASS");
    $finish;
  endtask
