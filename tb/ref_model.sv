`timescale 1ns/1ps
// Reference model and scoreboard of the dabke_vcm testbench.
package vcm_ref_pkg;

  // FRAME LAYOUT
  localparam int FRAME_BYTES = 1024;
  localparam int FRAME_WORDS = 128;
  localparam int ZONE_FIRST = 11;
  localparam int ZONE_BYTES = 1007;
  localparam int OCF_FIRST = 1018;
  localparam int IDLE_VCID = 63;
  localparam int IDLE_APID = 'h7FF;
  localparam int IDLE_FILL = 'h55;
  localparam int FIRST_WORD_EDGE = 9;
  localparam int STROBE_SPACING = 128;

  // A domain is still in reset at the first two edges after its pin rises.
  localparam int RELEASE_EDGES = 2;

  // RESIDUE_WAIT, with room for the ingress pipeline on either side
  localparam int RESIDUE_WAIT = 64;
  localparam int PAD_IDLE_MIN = RESIDUE_WAIT - 8;
  localparam int PAD_IDLE_MAX = RESIDUE_WAIT + 8;

  // REGISTER INDICES
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_SCID = 'h02;
  localparam int REG_OCF = 'h03;
  localparam int REG_WEIGHT0 = 'h04;
  localparam int REG_FILL_TIMER0 = 'h08;
  localparam int REG_RTX_TIMEOUT = 'h0C;
  localparam int REG_MASTER_COUNT = 'h10;
  localparam int REG_VC_COUNT0 = 'h11;
  localparam int REG_IDLE_COUNT = 'h15;
  localparam int REG_STROBE_IGNORED = 'h16;
  localparam int REG_CLCW_IGNORED = 'h17;
  localparam int REG_RTX_STATUS = 'h18;
  localparam int REG_VC_STATUS = 'h19;
  localparam int REG_REPLAY_COUNT = 'h1A;
  localparam int REG_FILL_COUNT = 'h1B;
  localparam int ID_VALUE = 32'h4456_4D01;

  typedef enum int {KIND_NONE, KIND_NEW, KIND_FILL, KIND_REPLAY, KIND_IDLE} frame_kind_t;

  typedef enum int {PARSE_HEADER, PARSE_REAL, PARSE_IDLE} parse_state_t;

  // CRC-16-CCITT, one byte at a time
  function automatic bit [15:0] crc_step(bit [15:0] crc, bit [7:0] value);
    crc = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    return crc;
  endfunction

  // Mask of writable bits, and reset values, of the read-write registers.
  function automatic bit [31:0] register_mask(int index);
    case (index)
      REG_CTRL: return 32'h0000_000F;
      REG_SCID: return 32'h0000_FFFF;
      REG_OCF: return 32'hFFFF_FFFF;
      REG_WEIGHT0, REG_WEIGHT0 + 1, REG_WEIGHT0 + 2, REG_WEIGHT0 + 3: return 32'h0000_00FF;
      REG_FILL_TIMER0, REG_FILL_TIMER0 + 1, REG_FILL_TIMER0 + 2, REG_FILL_TIMER0 + 3: return 32'h0000_FFFF;
      REG_RTX_TIMEOUT: return 32'h0000_00FF;
      default: return 0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(int index);
    case (index)
      REG_ID: return ID_VALUE;
      REG_CTRL: return 32'h0000_000F;
      REG_WEIGHT0, REG_WEIGHT0 + 1, REG_WEIGHT0 + 2, REG_WEIGHT0 + 3: return 1;
      REG_RTX_TIMEOUT: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic bit register_writable(int index);
    return register_mask(index) != 0;
  endfunction

  // SOURCE PACKETS
  class source_packet;
    int source;
    int number;
    int length;
    int epoch;
    byte unsigned bytes[];
    int accepted;                       // bytes taken by the ingress so far
    bit complete;                       // end-of-packet beat taken
    realtime end_time;
    int idle_after;                     // ingress cycles without a beat offered since the end-of-packet beat

    function new(int source, int number, int length, int epoch);
      bit [10:0] apid;
      bit [13:0] sequence_count;
      this.source = source;
      this.number = number;
      this.length = length;
      this.epoch = epoch;
      bytes = new[length];
      apid = 11'h100 + 11'(source * 16) + 11'(number % 16);
      sequence_count = 14'(number);
      bytes[0] = {5'b00000, apid[10:8]};
      bytes[1] = apid[7:0];
      bytes[2] = {2'b11, sequence_count[13:8]};
      bytes[3] = sequence_count[7:0];
      bytes[4] = 8'((length - 7) >> 8);
      bytes[5] = 8'(length - 7);
      for (int i = 6; i < length; i++)
        bytes[i] = 8'($urandom);
    endfunction
  endclass

  // FRAMES
  class frame_record;
    int serial;
    longint strobe_cycle;
    realtime strobe_time;
    byte unsigned bytes[];
    int words;
    bit cut;

    // expectations taken at the strobe
    bit [15:0] scid_old, scid_new;
    bit [31:0] ocf_old, ocf_new;
    bit [3:0] enable_maybe;
    bit replay_required;
    int replay_pointer;
    bit vc0_new_allowed;
    bit vc0_held;
    int epoch_at_strobe;

    // outcome
    frame_kind_t kind;
    int vcid;
    int count;
    int real_bytes;
    bit fhp_found;
    int fhp_expected;
    bit fill_possible, fill_definite;
    int start_offset;
    int previous_gap;                   // core cycles since the previous accepted strobe, 0 for the first

    function new(int serial, longint cycle, realtime t);
      this.serial = serial;
      strobe_cycle = cycle;
      strobe_time = t;
      bytes = new[FRAME_BYTES];
      kind = KIND_NONE;
      vcid = -1;
      start_offset = -1;
    endfunction

    function int field(int first, int count);
      int value = 0;
      for (int i = 0; i < count; i++)
        value = (value << 8) | int'(bytes[first + i]);
      return value;
    endfunction
  endclass

  class frame_image;
    byte unsigned bytes[OCF_FIRST];
  endclass

  // PER-VC STREAM AND PARSER
  class vc_stream;
    int vc;
    source_packet packets[$];           // kept packets that are not yet sent in full
    source_packet last_real;            // last packet sent in full, for the pad rule
    string inject;
    int epoch;                          // packets of older epochs are dropped at a restart
    longint restart_cycle [$];          // ingress resets whose flush applies to frames strobed after these cycles
    int restart_epoch [$];
    realtime last_latch_time;
    realtime deadline_ns;               // 0: packets have no sending deadline

    parse_state_t state;
    byte unsigned header[6];
    int header_count;
    int header_in_first_frame;
    frame_record packet_frame;          // frame in which the current packet began
    int packet_offset;
    int position;
    int idle_length;
    int packet_residue;                 // buffer offset mod 8 where the current real packet began
    bit [7:0] residue_mask;             // possible buffer offsets mod 8 at the parser position
    bit broken;
    longint real_sent;
    int pads;
    int late_idle_bytes;                // idle header bytes first counted as data in an earlier frame

    function new(int vc);
      this.vc = vc;
      restart(0);
    endfunction

    function void restart(int first_epoch);
      state = PARSE_HEADER;
      header_count = 0;
      position = 0;
      residue_mask = 8'b0000_0001;
      broken = 0;
      packet_frame = null;
      last_real = null;
      while (packets.size() > 0 && packets[0].epoch < first_epoch)
        void'(packets.pop_front());
    endfunction

    function bit restart_pending();
      return restart_cycle.size() > 0;
    endfunction

    // Packets of the newest epoch that are not yet sent.
    function int unsent();
      int count = 0;
      foreach (packets[i])
        if (packets[i].epoch == epoch)
          count++;
      return count;
    endfunction

    function bit [7:0] rotate(bit [7:0] mask, int amount);
      bit [7:0] result = 0;
      for (int r = 0; r < 8; r++)
        if (mask[r])
          result[(r + amount) % 8] = 1;
      return result;
    endfunction

    // A pad follows only a residue whose source then offered no beat for RESIDUE_WAIT cycles.
    function bit pad_allowed(int length);
      int idle = (last_real == null) ? 0 : last_real.idle_after;
      if (inject == "pad_wait")
        idle -= 1000;
      if (idle < PAD_IDLE_MIN)
        return 0;
      for (int r = 1; r < 8; r++)
        if (residue_mask[r] && length == ((r == 1) ? 7 : 16 - r))
          return 1;
      return 0;
    endfunction

    function int single_residue();
      for (int r = 0; r < 8; r++)
        if (residue_mask == (8'b1 << r))
          return r;
      return -1;
    endfunction

    // Start offset r = (S - O - 3) mod 8 of a frame, -1 when the parser can't tell it.
    function int start_offset();
      int residue = single_residue();
      if (residue < 0)
        return -1;
      if (state == PARSE_HEADER && header_count == 0)
        return (residue + 8 - 3) % 8;
      if (state == PARSE_REAL)
        return (packet_residue + position + 8 - 3) % 8;
      if (state == PARSE_IDLE && idle_length == 7 && !pad_allowed(7))
        return (residue + 16 - (idle_length - position) - 3) % 8;
      return -1;
    endfunction

    // Ends an idle packet and decides whether it was an ingress pad or a closing idle packet.
    function string close_idle(frame_record frame, int offset);
      bit same_frame = (frame == packet_frame);
      bit fill_ok = (same_frame && offset == ZONE_BYTES - 1)
                    || (!same_frame && idle_length == 7 && packet_offset > ZONE_BYTES - 7);
      bit pad_ok = pad_allowed(idle_length);
      if (!fill_ok && !pad_ok)
        return $sformatf("idle packet of %0d bytes from zone offset %0d of frame %0d is neither an ingress pad nor a closing idle packet",
                         idle_length, packet_offset, packet_frame.serial);
      if (pad_ok && !fill_ok) begin
        residue_mask = 8'b0000_0001;
        pads++;
      end
      else if (pad_ok)
        residue_mask = residue_mask | 8'b0000_0001;
      if (fill_ok) begin
        packet_frame.fill_possible = 1;
        if (!pad_ok)
          packet_frame.fill_definite = 1;
      end
      return "";
    endfunction

    function string consume(frame_record frame, int offset, byte unsigned value);
      source_packet packet;
      string message;
      case (state)
        PARSE_HEADER: begin
          if (header_count == 0) begin
            if (!frame.fhp_found) begin
              frame.fhp_found = 1;
              frame.fhp_expected = offset;
            end
            packet_frame = frame;
            packet_offset = offset;
            header_in_first_frame = 0;
          end
          if (frame == packet_frame)
            header_in_first_frame++;
          frame.real_bytes++;
          header[header_count] = value;
          header_count++;
          if (header_count < 6)
            return "";
          if ({header[0][2:0], header[1]} == 11'(IDLE_APID)) begin
            if (header[0] != 8'h07 || header[2] != 8'hC0 || header[3] != 8'h00)
              return $sformatf("idle packet header %02x %02x %02x %02x at zone offset %0d of frame %0d",
                               header[0], header[1], header[2], header[3], packet_offset, packet_frame.serial);
            // header bytes were counted as packet data
            if (frame != packet_frame) begin
              packet_frame.real_bytes -= header_in_first_frame;
              late_idle_bytes += header_in_first_frame;
            end
            frame.real_bytes -= 6 - ((frame != packet_frame) ? header_in_first_frame : 0);
            idle_length = {header[4], header[5]} + 7;
            position = 6;
            state = PARSE_IDLE;
            return "";
          end
          if (packets.size() == 0)
            return $sformatf("packet header at zone offset %0d of frame %0d, but source %0d has delivered no more packets",
                             packet_offset, packet_frame.serial, vc);
          packet = packets[0];
          for (int i = 0; i < 6; i++) begin
            if (i >= packet.accepted)
              return $sformatf("header byte %0d of packet %0d sent before the source delivered it (frame %0d)",
                               i, packet.number, frame.serial);
            if (header[i] != packet.bytes[i])
              return $sformatf("packet header at zone offset %0d of frame %0d: byte %0d is %02x, expected %02x (packet %0d of source %0d, %0d bytes)",
                               packet_offset, packet_frame.serial, i, header[i], packet.bytes[i], packet.number, vc, packet.length);
          end
          packet_residue = single_residue();
          if (packet_residue > 0 && last_real != null) begin
            int idle = last_real.idle_after;
            if (inject == "pad_missing")
              idle += 1000;
            if (idle >= PAD_IDLE_MAX)
              return $sformatf("packet %0d at zone offset %0d of frame %0d follows a residue of %0d bytes with no pad, though source %0d offered no beat for %0d cycles after packet %0d",
                               packet.number, packet_offset, packet_frame.serial, packet_residue, vc, idle, last_real.number);
          end
          position = 6;
          state = PARSE_REAL;
        end
        PARSE_REAL: begin
          packet = packets[0];
          if (position >= packet.accepted)
            return $sformatf("byte %0d of packet %0d sent before the source delivered it (frame %0d, zone offset %0d)",
                             position, packet.number, frame.serial, offset);
          if (value != packet.bytes[position])
            return $sformatf("frame %0d zone offset %0d (byte %0d): got %02x, expected %02x, byte %0d of packet %0d of source %0d (%0d bytes)",
                             frame.serial, offset, ZONE_FIRST + offset, value, packet.bytes[position], position, packet.number, vc, packet.length);
          position++;
          frame.real_bytes++;
          if (position == packet.length) begin
            residue_mask = rotate(residue_mask, packet.length);
            real_sent += packet.length;
            last_real = packet;
            void'(packets.pop_front());
            state = PARSE_HEADER;
            header_count = 0;
          end
        end
        PARSE_IDLE: begin
          if (value != 8'(IDLE_FILL))
            return $sformatf("frame %0d zone offset %0d: idle packet byte is %02x", frame.serial, offset, value);
          position++;
          if (position == idle_length) begin
            message = close_idle(frame, offset);
            state = PARSE_HEADER;
            header_count = 0;
            return message;
          end
        end
      endcase
      return "";
    endfunction

    function string parse_zone(frame_record frame);
      string message = "";
      frame.start_offset = start_offset();
      for (int i = 0; i < ZONE_BYTES; i++) begin
        message = consume(frame, i, frame.bytes[ZONE_FIRST + i]);
        if (message != "")
          return message;
      end
      // closing idle packet that continues into the next frame of this VC
      if (state == PARSE_IDLE && packet_frame == frame && idle_length == 7 && packet_offset > ZONE_BYTES - 7) begin
        frame.fill_possible = 1;
        if (!pad_allowed(7))
          frame.fill_definite = 1;
      end
      return "";
    endfunction

    // Complete packets that were taken before a given time and are not yet sent.
    function longint bytes_waiting(realtime cutoff);
      longint total = 0;
      for (int i = 0; i < packets.size(); i++) begin
        if (!packets[i].complete || packets[i].end_time > cutoff)
          break;
        total += packets[i].length;
      end
      if (total > 0 && state == PARSE_REAL)
        total -= position;
      return total;
    endfunction
  endclass

  // GO-BACK-N STATE OF VC 0
  class rtx_model;
    int vs, va, pointer;
    bit running, lockout, wait_flag;
    int timer;
    int timeout;
    frame_image store[int];

    function new();
      reset();
    endfunction

    function void reset();
      vs = 0;
      va = 0;
      pointer = 0;
      running = 0;
      lockout = 0;
      wait_flag = 0;
      timer = 0;
      timeout = 16;
      store.delete();
    endfunction

    function int outstanding();
      return (vs - va) & 255;
    endfunction

    function bit full();
      return outstanding() >= 8;
    endfunction

    function bit is_outstanding(int n);
      return ((n - va) & 255) < outstanding();
    endfunction

    // Returns 1 when the report is accepted.
    function bit report(bit [31:0] word);
      int number = word[7:0];
      int advance;
      int pointer_offset;
      if (word[31] != 0 || word[25:24] != 2'b01 || word[23:18] != 0)
        return 0;
      if (((number - va) & 255) > outstanding())
        return 0;
      advance = (number - va) & 255;
      pointer_offset = (pointer - va) & 255;
      if (advance != 0) begin
        va = number;
        timer = 0;
      end
      lockout = word[13];
      wait_flag = word[12];
      if (running) begin
        if (advance > pointer_offset)
          pointer = va;
        if (pointer == vs)
          running = 0;
      end else if (word[11] && number != vs) begin
        running = 1;
        pointer = number;
      end
      return 1;
    endfunction

    function void other_frame();
      if (timeout == 0 || outstanding() == 0)
        return;
      if (timer < timeout)
        timer++;
      if (timer == timeout && !running) begin
        running = 1;
        pointer = va;
        timer = 0;
      end
    endfunction
  endclass

  // SCOREBOARD
  class vcm_scoreboard;
    string test_name;
    string inject;
    bit verbose;
    int errors;
    int error_limit = 12;

    vc_stream streams[4];
    rtx_model rtx;

    // core-side view
    longint cycle;
    bit reset_seen;
    bit core_in_reset;
    longint last_accept_cycle;
    bit accepted_since_reset;
    int frame_serial;
    frame_record in_flight[$];
    frame_record finished[$];
    frame_record latch_queue[$];
    longint clcw_cycle[$];
    bit [31:0] clcw_word[$];
    longint model_cycle;
    frame_record last_frame;

    // counters as the registers should hold them
    longint master_count, strobe_ignored, clcw_ignored, idle_count, replay_count;
    longint fill_definite_count, fill_possible_count;
    int vc_count[4];

    // register values seen by the core
    bit [31:0] reg_value[int];
    bit [31:0] reg_pending_value[int];
    bit reg_pending[int];
    bit [31:0] reg_uncertain_value[int];
    bit reg_uncertain[int];

    // sources
    int source_epoch[4];
    bit need_low[4];
    int ingress_edges[4];
    int ingress_release_edges[4];
    int packets_made[4];
    int core_reset_edges;
    int core_release_edges;
    int core_reset_tail = RELEASE_EDGES;  // edges after rst_core_n rises that are still in reset

    // statistics
    frame_kind_t kind_names[5] = '{KIND_NONE, KIND_NEW, KIND_FILL, KIND_REPLAY, KIND_IDLE};
    longint frames_total;
    longint kind_total[frame_kind_t];
    bit measuring;
    longint measure_frames, measure_real_bytes, measure_vc_frames[4];
    realtime measure_from, measure_to;
    bit [15:0] pair_seen[frame_kind_t];
    bit [7:0] offset_seen_new, offset_seen_fill;
    realtime ready_margin = 1500.0;
    bit idle_check_on = 1;
    int expect_kind[$];                 // directed: VCID of the next frames, -2 for a replay, -3 for anything but VC 0

    function new(string test_name, string inject);
      this.test_name = test_name;
      this.inject = inject;
      rtx = new();
      for (int k = 0; k < 4; k++) begin
        streams[k] = new(k);
        streams[k].inject = inject;
      end
      foreach (kind_names[i])
        kind_total[kind_names[i]] = 0;
      if (inject == "reset_end") begin
        $display("inject: core reset taken to end one edge early");
        core_reset_tail = RELEASE_EDGES - 1;
      end
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
    endfunction

    // RESETS
    function void core_reset();
      foreach (in_flight[i])
        in_flight[i].cut = 1;
      in_flight.delete();
      latch_queue.delete();
      clcw_cycle.delete();
      clcw_word.delete();
      accepted_since_reset = 0;
      last_frame = null;
      rtx.reset();
      master_count = 0;
      strobe_ignored = 0;
      clcw_ignored = 0;
      idle_count = 0;
      replay_count = 0;
      fill_definite_count = 0;
      fill_possible_count = 0;
      for (int k = 0; k < 4; k++)
        vc_count[k] = 0;
      for (int index = 0; index < 'h20; index++) begin
        if (register_writable(index)) begin
          reg_value[index] = register_reset(index);
          reg_uncertain[index] = 0;
        end
      end
    endfunction

    function void core_reset_asserted();
      if (verbose)
        $display("%0.1f ns: rst_core_n asserted after cycle %0d", $realtime, cycle);
      core_reset();
      for (int k = 0; k < 4; k++) begin
        source_epoch[k]++;
        need_low[k] = 1;
        streams[k].epoch = source_epoch[k];
        streams[k].restart_cycle.delete();
        streams[k].restart_epoch.delete();
        streams[k].restart(source_epoch[k]);
      end
    endfunction

    function void ingress_reset_asserted();
      if (verbose)
        $display("%0.1f ns: rst_ingress_n asserted after cycle %0d", $realtime, cycle);
      for (int k = 0; k < 4; k++) begin
        source_epoch[k]++;
        need_low[k] = 1;
        streams[k].epoch = source_epoch[k];
        streams[k].restart_cycle.push_back(cycle + 4);
        streams[k].restart_epoch.push_back(source_epoch[k]);
      end
    endfunction

    // SOURCES
    function source_packet make_packet(int k, int length);
      source_packet packet = new(k, packets_made[k], length, source_epoch[k]);
      packets_made[k]++;
      return packet;
    endfunction

    function void beat_taken(int k, source_packet packet, int count, bit first, bit last);
      if (first) begin
        packet.epoch = need_low[k] ? -1 : source_epoch[k];
        if (packet.epoch >= 0) begin
          if (inject == "packet" && packet.number == 20)
            $display("inject: packet %0d of source %0d left out of the expected stream", packet.number, k);
          else
            streams[k].packets.push_back(packet);
        end
      end
      packet.accepted += count;
      if (last) begin
        packet.complete = 1;
        packet.end_time = $realtime;
      end
    endfunction

    // The first edge after power-on is not judged, because a reset held from time 0 acts only at an edge.
    function void ingress_edge(int k, logic ready, bit rst_core_n, bit rst_ingress_n);
      bit releasing = 0;
      if (!rst_ingress_n)
        ingress_release_edges[k] = 0;
      else if (ingress_release_edges[k] < RELEASE_EDGES) begin
        ingress_release_edges[k]++;
        releasing = 1;
      end
      if (inject == "ready_release" && releasing && ingress_release_edges[k] == 1 && ingress_edges[k] >= 2) begin
        $display("inject: src%0d_ready taken as high at the first edge after rst_ingress_n rises", k);
        ready = 1;
      end
      if (need_low[k] && rst_core_n && rst_ingress_n && !ready)
        need_low[k] = 0;
      if (ingress_edges[k] < 2)
        ingress_edges[k]++;
      if (ingress_edges[k] < 2)
        return;
      if ($isunknown(ready))
        fail($sformatf("src%0d_ready unknown", k));
      if (!rst_ingress_n && ready)
        fail($sformatf("src%0d_ready is high during rst_ingress_n", k));
      if (releasing && ready)
        fail($sformatf("src%0d_ready is high at edge %0d after rst_ingress_n rises", k, ingress_release_edges[k]));
      if (core_reset_edges > 4 && ready)
        fail($sformatf("src%0d_ready is high during rst_core_n", k));
    endfunction

    // REGISTERS
    function void write_begin(int index, bit [31:0] value);
      if (!register_writable(index))
        return;
      reg_pending[index] = 1;
      reg_pending_value[index] = value & register_mask(index);
    endfunction

    function void write_end(int index, bit performed);
      if (!register_writable(index) || !reg_pending.exists(index) || !reg_pending[index])
        return;
      reg_pending[index] = 0;
      if (performed)
        reg_value[index] = reg_pending_value[index];
      else begin
        reg_uncertain[index] = 1;
        reg_uncertain_value[index] = reg_pending_value[index];
      end
    endfunction

    // A read-back resolves a write that a register reset may have cut.
    function void resolve(int index, bit [31:0] value);
      if (reg_uncertain.exists(index) && reg_uncertain[index]) begin
        if (value == reg_uncertain_value[index])
          reg_value[index] = value;
        reg_uncertain[index] = 0;
      end
    endfunction

    function bit [31:0] value_now(int index);
      return reg_value[index];
    endfunction

    function bit [31:0] value_next(int index);
      if (reg_pending.exists(index) && reg_pending[index])
        return reg_pending_value[index];
      if (reg_uncertain.exists(index) && reg_uncertain[index])
        return reg_uncertain_value[index];
      return reg_value[index];
    endfunction

    // CORE EDGE
    // At the first two edges after rst_core_n rises the core is still in reset, so a strobe or CLCW
    // there is not seen and not counted.
    function void core_edge(bit rst_n, bit pull, bit valid, bit sof, logic [63:0] data,
                            bit clcw_valid, bit [31:0] clcw_data);
      frame_record frame;
      cycle++;
      if (!rst_n)
        core_release_edges = 0;
      else if (core_release_edges < core_reset_tail) begin
        core_release_edges++;
        rst_n = 0;
      end
      if (!rst_n) begin
        core_reset_edges++;
        if (in_flight.size() > 0 || latch_queue.size() > 0)
          core_reset();
        if (reset_seen && (valid || sof))
          fail("tx_valid or tx_sof high during a core reset");
        reset_seen = 1;
        model_cycle = cycle;
        return;
      end
      core_reset_edges = 0;
      if (!reset_seen)
        return;

      // strobe
      if (pull) begin
        if (!accepted_since_reset || cycle - last_accept_cycle >= STROBE_SPACING)
          accept_strobe();
        else
          strobe_ignored++;
      end

      // output words
      frame = null;
      foreach (in_flight[i]) begin
        longint word = cycle - in_flight[i].strobe_cycle - FIRST_WORD_EDGE;
        if (word >= 0 && word < FRAME_WORDS)
          frame = in_flight[i];
      end
      if ($isunknown({valid, sof}))
        fail("tx_valid or tx_sof unknown");
      if (frame == null) begin
        if ($isunknown(data))
          fail("tx_data unknown outside a frame");
        else if (valid || sof || data != 0)
          fail($sformatf("output outside a frame: tx_valid %0d tx_sof %0d tx_data %016x", valid, sof, data));
      end else begin
        int word = int'(cycle - frame.strobe_cycle - FIRST_WORD_EDGE);
        if (!valid || sof != (word == 0))
          fail($sformatf("frame %0d (strobe at cycle %0d) word %0d: tx_valid %0d tx_sof %0d", frame.serial,
                         frame.strobe_cycle, word, valid, sof));
        if ($isunknown(data))
          fail($sformatf("frame %0d word %0d unknown", frame.serial, word));
        for (int b = 0; b < 8; b++)
          frame.bytes[word * 8 + b] = data[63 - 8 * b -: 8];
        frame.words++;
        if (word == FRAME_WORDS - 1) begin
          void'(in_flight.pop_front());
          finish_frame(frame);
        end
      end

      // reports, processed by the model ten edges late so that the frame chosen at each strobe is known
      if (clcw_valid) begin
        clcw_cycle.push_back(cycle);
        clcw_word.push_back(clcw_data);
      end
      while (model_cycle < cycle - 10) begin
        model_cycle++;
        model_step(model_cycle);
      end
    endfunction

    function void accept_strobe();
      frame_record frame;
      longint cycle_for_frame = cycle;
      if (inject == "latency" && frame_serial == 12) begin
        $display("inject: strobe of frame 12 recorded one cycle late");
        cycle_for_frame = cycle + 1;
      end
      frame = new(frame_serial, cycle_for_frame, $realtime);
      frame.previous_gap = accepted_since_reset ? int'(cycle - last_accept_cycle) : 0;
      frame_serial++;
      accepted_since_reset = 1;
      last_accept_cycle = cycle;
      master_count++;
      frame.scid_old = 16'(value_now(REG_SCID));
      frame.scid_new = 16'(value_next(REG_SCID));
      frame.ocf_old = value_now(REG_OCF);
      frame.ocf_new = value_next(REG_OCF);
      frame.enable_maybe = 4'(value_now(REG_CTRL) | value_next(REG_CTRL));
      in_flight.push_back(frame);
      latch_queue.push_back(frame);
    endfunction

    // Model time t: choice for a strobe at t, then reports processed at t, then the latch of the strobe at t - 1.
    function void model_step(longint t);
      frame_record frame;
      if (latch_queue.size() > 0 && latch_queue[0].strobe_cycle == t && latch_queue[0].kind == KIND_NONE) begin
        frame = latch_queue[0];
        frame.replay_required = rtx.running && !(rtx.lockout || rtx.wait_flag);
        frame.replay_pointer = rtx.pointer;
        frame.vc0_held = rtx.lockout || rtx.wait_flag || rtx.full() || rtx.running;
        frame.vc0_new_allowed = !frame.vc0_held;
      end
      while (clcw_cycle.size() > 0 && clcw_cycle[0] + 1 <= t) begin
        bit [31:0] word = clcw_word.pop_front();
        longint sampled = clcw_cycle.pop_front();
        bit accepted = rtx.report(word);
        if (!accepted)
          clcw_ignored++;
        if (verbose)
          $display("%0.1f ns: CLCW %08x sampled at cycle %0d %s: V(S) %0d V(A) %0d replay %0d pointer %0d lockout %0d wait %0d",
                   $realtime, word, sampled, accepted ? "accepted" : "ignored", rtx.vs, rtx.va, rtx.running, rtx.pointer,
                   rtx.lockout, rtx.wait_flag);
      end
      if (latch_queue.size() > 0 && latch_queue[0].strobe_cycle + 1 == t) begin
        frame = latch_queue.pop_front();
        latch_frame(frame);
      end
    endfunction

    function void latch_frame(frame_record frame);
      int vcid = {frame.bytes[2][2:0], frame.bytes[3][7:5]};
      int count = frame.bytes[7];
      frame.vcid = vcid;
      frame.count = count;
      if (frame.words == 0) begin
        fail($sformatf("frame %0d: no word 0 seen", frame.serial));
        return;
      end
      if (expect_kind.size() > 0) begin
        int wanted = expect_kind.pop_front();
        bit wrong;
        case (wanted)
          -2: wrong = vcid != 0 || count == rtx.vs;
          -3: wrong = vcid == 0;
          default: wrong = vcid != wanted;
        endcase
        if (wrong)
          fail($sformatf("frame %0d: VCID %0d N(S) %0d, expected %s", frame.serial, vcid, count,
                         wanted == -2 ? "a replay" : wanted == -3 ? "no VC 0 frame" : $sformatf("VCID %0d", wanted)));
      end
      if (vcid == 0) begin
        if (frame.replay_required) begin
          if (count != frame.replay_pointer)
            fail($sformatf("frame %0d: replay of N(S) %0d, expected %0d (V(A) %0d, V(S) %0d)", frame.serial, count,
                           frame.replay_pointer, rtx.va, rtx.vs));
          frame.kind = KIND_REPLAY;
        end else if (count == rtx.vs) begin
          frame.kind = KIND_NEW;
          if (!frame.vc0_new_allowed)
            fail($sformatf("frame %0d: new VC 0 frame N(S) %0d while VC 0 is held (lockout %0d, wait %0d, outstanding %0d, replay %0d)",
                           frame.serial, count, rtx.lockout, rtx.wait_flag, rtx.outstanding(), rtx.running));
        end else begin
          frame.kind = KIND_REPLAY;
          fail($sformatf("frame %0d: VC 0 frame N(S) %0d is neither V(S) %0d nor a pending replay (V(A) %0d, replay %0d)",
                         frame.serial, count, rtx.vs, rtx.va, rtx.running));
        end
      end else if (vcid >= 1 && vcid <= 3) begin
        frame.kind = KIND_NEW;
        if (count != (vc_count[vcid] & 255))
          fail($sformatf("frame %0d: VC %0d frame count %0d, expected %0d", frame.serial, vcid, count, vc_count[vcid] & 255));
        vc_count[vcid]++;
      end else if (vcid == IDLE_VCID) begin
        frame.kind = KIND_IDLE;
        if (count != (idle_count & 255))
          fail($sformatf("frame %0d: idle frame count %0d, expected %0d", frame.serial, count, idle_count & 255));
        idle_count++;
      end else begin
        fail($sformatf("frame %0d: VCID %0d", frame.serial, vcid));
        return;
      end
      if (frame.kind != KIND_REPLAY && frame.replay_required)
        fail($sformatf("frame %0d: VCID %0d sent while the replay of N(S) %0d is pending", frame.serial, vcid, frame.replay_pointer));
      if (vcid < 4 && !frame.enable_maybe[vcid])
        fail($sformatf("frame %0d: VC %0d is disabled in CTRL", frame.serial, vcid));

      // go-back-N state
      if (frame.kind == KIND_REPLAY) begin
        replay_count++;
        if (rtx.running && count == rtx.pointer) begin
          rtx.pointer = (rtx.pointer + 1) & 255;
          if (rtx.pointer == rtx.vs)
            rtx.running = 0;
        end
        rtx.timer = 0;
      end else if (vcid == 0) begin
        rtx.vs = (rtx.vs + 1) & 255;
        rtx.timer = 0;
        vc_count[0]++;
        if (inject == "rtx" && count == 5) begin
          $display("inject: model V(S) advanced twice at N(S) 5");
          rtx.vs = (rtx.vs + 1) & 255;
        end
      end else begin
        rtx.timeout = reg_value[REG_RTX_TIMEOUT];
        rtx.other_frame();
      end
      if (verbose)
        $display("%0.1f ns: frame %0d latched at cycle %0d: VCID %0d count %0d, %s; V(S) %0d V(A) %0d replay %0d pointer %0d timer %0d",
                 $realtime, frame.serial, frame.strobe_cycle, vcid, count, frame.kind.name(), rtx.vs, rtx.va, rtx.running,
                 rtx.pointer, rtx.timer);
      if (vcid < 4) begin
        if (streams[vcid].last_latch_time < frame.strobe_time)
          streams[vcid].last_latch_time = frame.strobe_time;
      end
    endfunction

    // FRAME CONTENT
    function void finish_frame(frame_record frame);
      bit [15:0] crc = 16'hFFFF;
      int scid, vcid;
      bit [31:0] ocf;
      string message;
      apply_injection(frame);
      for (int i = 0; i < FRAME_BYTES - 2; i++)
        crc = crc_step(crc, frame.bytes[i]);
      if (frame.field(FRAME_BYTES - 2, 2) != int'(crc))
        fail($sformatf("frame %0d: FECF %04x, expected %04x", frame.serial, frame.field(FRAME_BYTES - 2, 2), crc));
      if (frame.bytes[0][7:4] != 4'hC)
        fail($sformatf("frame %0d: version %0x", frame.serial, frame.bytes[0][7:4]));
      scid = {frame.bytes[0][3:0], frame.bytes[1], frame.bytes[2][7:4]};
      vcid = {frame.bytes[2][2:0], frame.bytes[3][7:5]};
      if (scid != frame.scid_old && scid != frame.scid_new)
        fail($sformatf("frame %0d: SCID %04x, expected %04x", frame.serial, scid, frame.scid_new));
      if (frame.bytes[2][3] != 0 || frame.bytes[3][4:0] != 0)
        fail($sformatf("frame %0d: source flag, MAP ID or end flag set (bytes 2,3 = %02x %02x)", frame.serial,
                       frame.bytes[2], frame.bytes[3]));
      if (frame.field(4, 2) != 1023)
        fail($sformatf("frame %0d: frame length %0d", frame.serial, frame.field(4, 2)));
      if (frame.bytes[6] != ((vcid == 0) ? 8'h09 : 8'h89))
        fail($sformatf("frame %0d: VCID %0d, flags byte %02x", frame.serial, vcid, frame.bytes[6]));
      ocf = 32'(frame.field(OCF_FIRST, 4));
      if (ocf != frame.ocf_old && ocf != frame.ocf_new)
        fail($sformatf("frame %0d: OCF %08x, expected %08x", frame.serial, ocf, frame.ocf_new));

      case (frame.kind)
        KIND_IDLE: begin
          if (frame.bytes[8] != 8'hFF || frame.field(9, 2) != 'hFFFF)
            fail($sformatf("idle frame %0d: TFDF header %02x %04x", frame.serial, frame.bytes[8], frame.field(9, 2)));
          for (int i = ZONE_FIRST; i < OCF_FIRST; i++)
            if (frame.bytes[i] != 8'(IDLE_FILL)) begin
              fail($sformatf("idle frame %0d: byte %0d is %02x", frame.serial, i, frame.bytes[i]));
              break;
            end
          check_idle_justified(frame);
        end
        KIND_NEW: check_zone(frame);
        KIND_REPLAY: begin
          if (!rtx.store.exists(frame.count))
            fail($sformatf("replay frame %0d: N(S) %0d was never stored", frame.serial, frame.count));
          else
            for (int i = 0; i < OCF_FIRST; i++)
              if (frame.bytes[i] != rtx.store[frame.count].bytes[i]) begin
                fail($sformatf("replay frame %0d of N(S) %0d: byte %0d is %02x, stored %02x", frame.serial, frame.count, i,
                               frame.bytes[i], rtx.store[frame.count].bytes[i]));
                break;
              end
        end
        default: ;
      endcase
      check_deadlines(frame);
      account(frame);
      frame.bytes.delete();
    endfunction

    function void check_zone(frame_record frame);
      vc_stream stream = streams[frame.vcid];
      string message;
      int fhp;
      if (frame.bytes[8] != 8'h00)
        fail($sformatf("frame %0d: TFDF byte 8 is %02x", frame.serial, frame.bytes[8]));
      while (stream.restart_cycle.size() > 0 && frame.strobe_cycle > stream.restart_cycle[0]) begin
        void'(stream.restart_cycle.pop_front());
        if (verbose)
          $display("%0.1f ns: VC %0d stream restarts at frame %0d", $realtime, frame.vcid, frame.serial);
        stream.restart(stream.restart_epoch.pop_front());
      end
      if (stream.broken)
        return;
      message = stream.parse_zone(frame);
      if (measuring)
        measure_real_bytes -= stream.late_idle_bytes;
      stream.late_idle_bytes = 0;
      if (message != "") begin
        fail($sformatf("VC %0d: %s", frame.vcid, message));
        stream.broken = 1;
        return;
      end
      fhp = frame.fhp_found ? frame.fhp_expected : 'hFFFF;
      if (frame.field(9, 2) != fhp)
        fail($sformatf("frame %0d of VC %0d: FHP %0d, expected %0d", frame.serial, frame.vcid, frame.field(9, 2), fhp));
      if (frame.vcid == 0) begin
        frame_image image = new();
        for (int i = 0; i < OCF_FIRST; i++)
          image.bytes[i] = frame.bytes[i];
        if (inject == "replay" && frame.count == 3) begin
          $display("inject: stored copy of N(S) 3 altered");
          image.bytes[500] ^= 8'h01;
        end
        rtx.store[frame.count] = image;
      end
    endfunction

    // An idle frame is a fault when some VC has held a zone of complete data for long.
    function void check_idle_justified(frame_record frame);
      if (!idle_check_on)
        return;
      for (int k = 0; k < 4; k++) begin
        longint waiting;
        if (!frame.enable_maybe[k] || streams[k].restart_pending() || streams[k].broken)
          continue;
        if (k == 0 && frame.vc0_held)
          continue;
        waiting = streams[k].bytes_waiting(frame.strobe_time - ready_margin);
        if (inject == "idle" && frame.serial >= 30 && k == 1) begin
          $display("inject: VC %0d counted as holding 4,096 more bytes", k);
          waiting += 4096;
        end
        if (waiting >= ZONE_BYTES + 16)
          fail($sformatf("idle frame %0d while VC %0d held %0d bytes of complete packets for over %0.0f ns", frame.serial,
                         k, waiting, ready_margin));
      end
    endfunction

    function void check_deadlines(frame_record frame);
      for (int k = 0; k < 4; k++) begin
        vc_stream stream = streams[k];
        realtime start;
        if (stream.deadline_ns == 0 || stream.restart_pending() || stream.broken)
          continue;
        foreach (stream.packets[i]) begin
          if (!stream.packets[i].complete)
            break;
          start = stream.packets[i].end_time;
          if (stream.last_latch_time > start)
            start = stream.last_latch_time;
          if (start + stream.deadline_ns < frame.strobe_time) begin
            fail($sformatf("VC %0d: packet %0d (%0d bytes, complete at %0t ns) still unsent at frame %0d", k,
                           stream.packets[i].number, stream.packets[i].length, stream.packets[i].end_time, frame.serial));
            stream.deadline_ns = 0;
          end
          break;
        end
      end
    endfunction

    function void account(frame_record frame);
      frame_kind_t kind = frame.kind;
      if (kind == KIND_NEW && frame.fill_possible) begin
        kind = KIND_FILL;
        fill_possible_count++;
        if (frame.fill_definite)
          fill_definite_count++;
      end
      frames_total++;
      kind_total[kind]++;
      if (last_frame != null && frame.previous_gap == STROBE_SPACING && last_frame.kind != KIND_NONE
          && !(kind == KIND_FILL && !frame.fill_definite))
        pair_seen[last_frame.kind][kind] = 1;
      if (frame.start_offset >= 0) begin
        if (kind == KIND_NEW)
          offset_seen_new[frame.start_offset] = 1;
        if (kind == KIND_FILL && frame.fill_definite)
          offset_seen_fill[frame.start_offset] = 1;
      end
      frame.kind = kind;
      if (kind == KIND_FILL && !frame.fill_definite)
        frame.kind = KIND_NONE;
      last_frame = frame;
      if (measuring) begin
        measure_frames++;
        if (kind == KIND_NEW || kind == KIND_FILL) begin
          measure_real_bytes += frame.real_bytes;
          measure_vc_frames[frame.vcid]++;
        end
      end
    endfunction

    // INJECTED FAULTS, to show that each check can fail
    function void apply_injection(frame_record frame);
      bit [15:0] crc = 16'hFFFF;
      bit changed = 0;
      if (frame.serial != 20 && !(inject == "replay_data" && frame.kind == KIND_REPLAY))
        return;
      case (inject)
        "crc": begin frame.bytes[1023] ^= 8'h01; $display("inject: FECF bit flipped in frame %0d", frame.serial); end
        "header": begin frame.bytes[1] ^= 8'h10; changed = 1; end
        "ocf": begin frame.bytes[OCF_FIRST + 3] ^= 8'h80; changed = 1; end
        "data": begin frame.bytes[600] ^= 8'h04; changed = 1; end
        "fhp": begin frame.bytes[10] ^= 8'h01; changed = 1; end
        "replay_data": begin frame.bytes[300] ^= 8'h20; changed = 1; end
        default: ;
      endcase
      if (changed) begin
        $display("inject: %s altered in frame %0d, FECF recomputed", inject, frame.serial);
        for (int i = 0; i < FRAME_BYTES - 2; i++)
          crc = crc_step(crc, frame.bytes[i]);
        frame.bytes[1022] = crc[15:8];
        frame.bytes[1023] = crc[7:0];
      end
    endfunction

    // RESULTS
    function void start_measure();
      measuring = 1;
      measure_from = $realtime;
      measure_frames = 0;
      measure_real_bytes = 0;
      for (int k = 0; k < 4; k++)
        measure_vc_frames[k] = 0;
    endfunction

    function void stop_measure();
      measuring = 0;
      measure_to = $realtime;
    endfunction

    function real line_rate_pct();
      if (measure_frames == 0)
        return 0.0;
      return 100.0 * real'(measure_real_bytes) / (real'(measure_frames) * ZONE_BYTES);
    endfunction

    function void check_coverage_of_orders();
      frame_kind_t kinds[4] = '{KIND_NEW, KIND_FILL, KIND_REPLAY, KIND_IDLE};
      string missing = "";
      foreach (kinds[a])
        foreach (kinds[b])
          if (!pair_seen.exists(kinds[a]) || !pair_seen[kinds[a]][kinds[b]])
            missing = {missing, " ", kinds[a].name(), "-", kinds[b].name()};
      if (missing != "")
        fail($sformatf("frame orders never seen back to back:%s", missing));
      if (offset_seen_new != 8'hFF)
        fail($sformatf("new frames seen only at start offsets %08b", offset_seen_new));
      if (offset_seen_fill != 8'hFF)
        fail($sformatf("fill frames seen only at start offsets %08b", offset_seen_fill));
    endfunction
  endclass

endpackage
