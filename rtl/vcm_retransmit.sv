// Go-back-N retransmission of VC 0 and its frame store.
module vcm_retransmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CLCW
  input  logic        clcw_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] clcw_data,  // version, status, spare, RF, lock and FARM-B bits are not used
  // verilator lint_on UNUSEDSIGNAL

  // LATCHED FRAME
  input  logic        frame_latch,
  input  logic [1:0]  frame_kind,
  input  logic [1:0]  frame_vc,
  input  logic [2:0]  frame_slot,
  input  logic [63:0] mrg_word,
  input  logic [7:0]  rtx_timeout,

  // STATUS
  output logic [7:0]  vs,
  output logic [7:0]  va,
  output logic [7:0]  replay_ptr,
  output logic        replay_pending,
  output logic [2:0]  replay_slot,
  output logic        replay_active,
  output logic        hold_vc0,
  output logic        lockout,
  output logic        wait_flag,
  output logic        store_full,
  output logic [63:0] store_rdata,
  output logic        clcw_ignored
);

  import vcm_pkg::*;

  // CLCW INPUT REGISTERS
  logic       clcw_held;
  logic       clcw_type;
  logic [1:0] clcw_cop;
  logic [5:0] clcw_vcid;
  logic       clcw_lockout;
  logic       clcw_wait;
  logic       clcw_retransmit;
  logic [7:0] report_value;  // N(R)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clcw_held <= 1'b0;
      clcw_type <= 1'b0;
      clcw_cop <= '0;
      clcw_vcid <= '0;
      clcw_lockout <= 1'b0;
      clcw_wait <= 1'b0;
      clcw_retransmit <= 1'b0;
      report_value <= '0;
    end else begin
      clcw_held <= clcw_valid;
      clcw_type <= clcw_data[31];
      clcw_cop <= clcw_data[25:24];
      clcw_vcid <= clcw_data[23:18];
      clcw_lockout <= clcw_data[13];
      clcw_wait <= clcw_data[12];
      clcw_retransmit <= clcw_data[11];
      report_value <= clcw_data[7:0];
    end
  end

  // PROTOCOL STATE
  logic       replay_running;
  logic [7:0] timeout_count;

  // LATCHED FRAME FIRST
  logic       latch_new;
  logic       latch_replay;
  logic       latch_other;
  logic       replay_step;
  logic       timeout_due;
  logic       timeout_start;
  logic [7:0] next_replay;
  logic [7:0] next_vs;
  logic [7:0] ptr_latched;
  logic       running_latched;
  logic [7:0] count_latched;

  assign latch_new = frame_latch && (frame_kind == KIND_NEW || frame_kind == KIND_FILL) && frame_vc == 2'd0;
  assign latch_replay = frame_latch && frame_kind == KIND_REPLAY;
  assign latch_other = frame_latch && !latch_new && !latch_replay;
  assign next_replay = replay_ptr + 8'd1;
  assign next_vs = vs + 8'd1;

  // A report taken after the choice was registered may already have moved the pointer past
  // the frame being sent. The pointer then stays, since only the slot of that frame is known.
  assign replay_step = latch_replay && replay_running && replay_ptr[2:0] == frame_slot;

  // The timeout replay starts in the cycle after the latch that completes the count, which
  // keeps the count compare off the report path. The next choice is over 100 cycles away.
  assign timeout_due = rtx_timeout != 8'd0 && timeout_count >= rtx_timeout;
  assign timeout_start = timeout_due && !replay_running && !frame_latch;

  always_comb begin
    ptr_latched = replay_ptr;
    running_latched = replay_running;
    count_latched = timeout_count;

    if (latch_new || latch_replay) begin
      count_latched = '0;
    end else if (latch_other && vs != va && rtx_timeout != 8'd0 && !timeout_due) begin
      count_latched = timeout_count + 8'd1;
    end

    if (replay_step) begin
      ptr_latched = next_replay;
      running_latched = next_replay != vs;
    end

    if (timeout_start) begin
      ptr_latched = va;
      running_latched = 1'b1;
      count_latched = '0;
    end
  end

  // THEN THE CLCW
  logic       report_ok;
  logic [7:0] report_distance;
  logic       report_near;
  logic [3:0] report_gap;
  logic [3:0] sent_gap;
  logic [3:0] pointer_gap;
  logic       in_window;
  logic       report_ahead;
  logic       report_at_vs;
  logic       accept;
  logic [7:0] va_next;
  logic [7:0] ptr_next;
  logic       running_next;
  logic [7:0] count_next;
  logic       lockout_next;
  logic       wait_next;

  assign report_ok = clcw_held && !clcw_type && clcw_cop == 2'b01 && clcw_vcid == 6'd0;
  assign report_distance = report_value - va;

  // At most eight frames are outstanding, so every distance that matters fits in four bits.
  // Each compare is made from registers for every case of the latch and then selected.
  assign report_near = report_distance[7:4] == 4'd0;
  assign report_gap = report_distance[3:0];
  assign sent_gap = vs[3:0] - va[3:0];
  assign pointer_gap = replay_ptr[3:0] - va[3:0];
  assign in_window = report_near && (report_gap <= sent_gap || (latch_new && report_gap == sent_gap + 4'd1));
  assign report_at_vs = latch_new ? report_value == next_vs : report_value == vs;
  assign accept = report_ok && in_window;

  always_comb begin
    if (timeout_start) begin
      report_ahead = report_gap != 4'd0;
    end else if (replay_step) begin
      report_ahead = report_gap > pointer_gap + 4'd1;
    end else begin
      report_ahead = report_gap > pointer_gap;
    end
  end

  always_comb begin
    va_next = va;
    ptr_next = ptr_latched;
    running_next = running_latched;
    count_next = count_latched;
    lockout_next = lockout;
    wait_next = wait_flag;

    if (accept) begin
      va_next = report_value;
      lockout_next = clcw_lockout;
      wait_next = clcw_wait;
      if (report_gap != 4'd0) begin
        count_next = '0;
      end

      // Pointer follows V(A) or a later N(R)
      if (running_latched) begin
        if (report_ahead) begin
          ptr_next = report_value;
          running_next = !report_at_vs;
        end
      end else if (clcw_retransmit && !report_at_vs) begin
        ptr_next = report_value;
        running_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vs <= '0;
      va <= '0;
      replay_ptr <= '0;
      replay_running <= 1'b0;
      timeout_count <= '0;
      lockout <= 1'b0;
      wait_flag <= 1'b0;
      clcw_ignored <= 1'b0;
    end else begin
      if (latch_new) begin
        vs <= next_vs;
      end
      va <= va_next;
      replay_ptr <= ptr_next;
      replay_running <= running_next;
      timeout_count <= count_next;
      lockout <= lockout_next;
      wait_flag <= wait_next;
      clcw_ignored <= clcw_held && !accept;
    end
  end

  // STATUS
  assign hold_vc0 = lockout || wait_flag;
  assign replay_active = replay_running;
  assign replay_slot = replay_ptr[2:0];
  assign replay_pending = replay_running && !hold_vc0;  // a running replay never has its pointer at V(S)
  assign store_full = vs - va == 8'd8;

  // STORE READ SEQUENCE
  logic       read_start;
  logic       read_run;
  logic [6:0] read_word;
  logic [2:0] read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      read_run <= 1'b0;
      read_word <= '0;
      read_slot <= '0;
    end else begin
      read_start <= latch_replay;
      if (read_start) begin
        read_run <= 1'b1;
        read_word <= '0;
        read_slot <= frame_slot;
      end else if (read_run) begin
        read_word <= read_word + 7'd1;
        if (read_word == 7'd127) begin
          read_run <= 1'b0;
        end
      end
    end
  end

  // STORE WRITE SEQUENCE
  logic [3:0] write_start;  // new VC 0 frame, from the latch to the edge before its first write
  logic       write_run;
  logic [6:0] write_word;
  logic [2:0] write_slot;
  logic       write_delayed;
  logic       clash;

  // A late replay strobe can put a read on the macro of the next write. The read keeps the
  // macro and this and every later write of the frame land one edge late from delay_word.
  assign clash = write_run && read_run && !write_delayed && write_word[0] == read_word[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_start <= '0;
      write_run <= 1'b0;
      write_word <= '0;
      write_slot <= '0;
      write_delayed <= 1'b0;
    end else begin
      write_start <= {write_start[2:0], latch_new};
      if (write_start[3]) begin
        write_run <= 1'b1;
        write_word <= '0;
        write_slot <= vs[2:0] - 3'd1;  // V(S) has already moved past this frame
      end else if (write_run && !clash) begin
        write_word <= write_word + 7'd1;
        if (write_word == 7'd127) begin
          write_run <= 1'b0;
        end
      end

      if (clash) begin
        write_delayed <= 1'b1;
      end else if (!write_run) begin
        write_delayed <= 1'b0;
      end
    end
  end

  // DELAY REGISTER
  logic        delay_clock;
  logic [63:0] delay_word;
  logic [63:0] store_wdata;

  vcm_clock_gate u_delay_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write_delayed),
    .scan_en (scan_en),
    .gclk    (delay_clock)
  );

  always_ff @(posedge delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      delay_word <= '0;
    end else begin
      delay_word <= mrg_word;
    end
  end

  assign store_wdata = write_delayed ? delay_word : mrg_word;

  // STORE MACROS
  logic [1:0]       read_go;
  logic [1:0]       write_go;
  logic [1:0]       store_enable;
  logic [1:0]       store_write;
  logic [1:0][8:0]  store_row;
  logic [1:0][63:0] store_data;
  logic [1:0]       capture_load;
  logic [1:0]       capture_clock;
  logic [1:0][63:0] capture;
  logic             capture_odd;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign read_go[m] = read_run && read_word[0] == 1'(m);
    assign write_go[m] = write_run && !clash && write_word[0] == 1'(m);

    // Address and enables
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_enable[m] <= 1'b0;
        store_write[m] <= 1'b0;
        store_row[m] <= '0;
      end else begin
        store_enable[m] <= read_go[m] || write_go[m];
        store_write[m] <= write_go[m];
        if (read_go[m]) begin
          store_row[m] <= {read_slot, read_word[6:1]};
        end else if (write_go[m]) begin
          store_row[m] <= {write_slot, write_word[6:1]};
        end
      end
    end

    // Read capture beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_load[m] <= 1'b0;
      end else begin
        capture_load[m] <= store_enable[m] && !store_write[m];
      end
    end

    vcm_clock_gate u_capture_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (capture_load[m]),
      .scan_en (scan_en),
      .gclk    (capture_clock[m])
    );

    always_ff @(posedge capture_clock[m] or negedge rst_n) begin
      if (!rst_n) begin
        capture[m] <= '0;
      end else begin
        capture[m] <= store_data[m];
      end
    end
  end

  vcm_sram_1p u_store_ram0 (
    .clk   (clk),
    .en    (store_enable[0]),
    .we    (store_write[0]),
    .addr  (store_row[0]),
    .wdata (store_wdata),
    .rdata (store_data[0])
  );

  vcm_sram_1p u_store_ram1 (
    .clk   (clk),
    .en    (store_enable[1]),
    .we    (store_write[1]),
    .addr  (store_row[1]),
    .wdata (store_wdata),
    .rdata (store_data[1])
  );

  // REPLAY DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_odd <= 1'b0;
    end else begin
      capture_odd <= capture_load[1];
    end
  end

  assign store_rdata = capture_odd ? capture[1] : capture[0];

  // CHECKS
  // Each check looks one cycle back, so that a reset arriving after a random start disables it.
  // verilator lint_off SYNCASYNCNET
  for (genvar m = 0; m < 2; m++) begin : g_port_check
    assert property (@(posedge clk) disable iff (!rst_n)
      1'b1 |=> !($past(read_go[m]) && $past(write_go[m])))
      else $error("store macro %0d read and written in one cycle", m);
  end

  // A second clash in one frame, or a new frame starting behind a delayed one, would need a
  // second word of delay.
  assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> !($past(write_delayed) && $past(write_run) && $past(read_run)) || ($past(write_word[0]) != $past(read_word[0])))
    else $error("store delay register would hold two words");

  assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> !($past(write_start[3]) && $past(write_run)) || ($past(write_word) == 7'd127 && !$past(clash) && !$past(write_delayed)))
    else $error("store delay register would hold two words");

  assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> !$past(replay_running) || ($past(replay_ptr) != $past(vs)))
    else $error("replay running with its pointer at V(S)");

  assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> $past(vs - va) <= 8'd8)
    else $error("more than eight frames outstanding");
  // verilator lint_on SYNCASYNCNET

endmodule
