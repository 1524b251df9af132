`timescale 1ns/1ps
// Directed runs of packet ends near the far end of the VC 3 buffer.
module far_end_tb;
  import vcm_pkg::*;

`include "tb/directed_harness.svh"

  // SIZES AND REGISTERS
  localparam int SOURCE = 3;
  localparam int SCID = 'h05A3;

`include "tb/vc_stream.svh"

  // HOLD OF VC 3
  // Once the chosen frame of VC 3 has started, the VC is held: strobes stop at once, or the bench
  // disables it through CTRL before the next strobe.
  int hold_after;
  bit hold_pause;
  bit hold_request;
  int vc_started;

  always @(posedge clk_core)
    if (rst_core_n && tx_valid === 1'b1 && tx_sof === 1'b1 && tx_data[42:37] == 6'(SOURCE))
      frame_started();

  function automatic void frame_started();
    vc_started++;
    if (hold_after > 0 && vc_started == hold_after) begin
      if (hold_pause)
        strobes_on = 0;
      hold_request = 1;
    end
  endfunction

  // FAR-END RUN
  // Frames of VC 3 inside a long packet leave its committed start S at 3 modulo 8 with nothing owed, so
  // the next read starts 3 bytes before S. The VC is then held while the long packet fills the whole
  // buffer from there. The packet starts 5 bytes past a word boundary, so its last beat fills the last
  // free word and leaves 5 bytes waiting, and its end lies the buffer's size plus 2 bytes past S, the
  // first end after S. The frame whose zone holds that end must point at the packet that follows.
  task automatic far_end_run(bit pause);
    int buffer_bytes = BUF_WORDS * 8;
    int frames_before = 5;
    int first_length;
    int long_length;
    int last_length = pause ? 1500 : 200;
    longint start;

    // Five frames of 1,007 bytes from a packet start leave S at 3 modulo 8, and so does every eighth
    // frame after them.
    if (pause) begin
      while (frames_before * ZONE_BYTES + 2 - buffer_bytes < IDLE_PKT_MIN)
        frames_before += 8;
      long_length = 2 * buffer_bytes;
      first_length = frames_before * ZONE_BYTES + 2 - buffer_bytes;
    end else begin
      first_length = 13;
      long_length = frames_before * ZONE_BYTES + buffer_bytes + 2 - first_length;
    end
    watched_end = first_length + long_length;
    $display("packets of %0d, %0d and %0d bytes, VC %0d held after %0d frames", first_length, long_length, last_length,
             SOURCE, frames_before);

    // traffic
    reg_write(REG_SCID, SCID);
    hold_after = frames_before;
    hold_pause = pause;
    start_strobes();
    plan_length = '{first_length, long_length, last_length};
    plan_gap = '{0, 0, 0};
    start = core_cycle;
    while (!hold_request && core_cycle < start + 400 * frames_before)
      @(negedge clk_core);
    if (!hold_request) begin
      fail($sformatf("VC %0d sent %0d of the %0d frames before the hold", SOURCE, vc_started, frames_before));
      return;
    end
    if (!pause)
      reg_write(REG_CTRL, 'h7);

    // The long packet is taken whole while the packet after it waits at the port.
    start = core_cycle;
    while (packets_taken < 2 && core_cycle < start + 4 * BUF_WORDS)
      @(negedge clk_core);
    core_cycles(3 * STROBE_SPACING);
    $display("FIGURE frames_before_hold %0d", vc_frames);
    $display("FIGURE start_offset %0d", start_offset);
    $display("FIGURE start_mod_8 %0d", start_offset % 8);
    $display("FIGURE owed_bytes %0d", owed);
    $display("FIGURE taken_past_start %0d", stream.size() - start_offset);
    $display("FIGURE end_past_start %0d", watched_end - start_offset);
    $display("FIGURE ready_while_held %0d", src_ready[SOURCE]);
    if (vc_frames != frames_before || start_offset % 8 != 3 || owed != 0)
      fail($sformatf("VC %0d held after %0d frames with S %0d and %0d bytes owed, expected %0d frames, S at 3 modulo 8, none owed",
                     SOURCE, vc_frames, start_offset, owed, frames_before));
    if (packets_taken < 2)
      fail($sformatf("the buffer took %0d bytes past S and the long packet's last beat still waits", stream.size() - start_offset));
    else if (stream.size() != watched_end || src_ready[SOURCE] !== 1'b0)
      fail($sformatf("the buffer took %0d bytes past S while VC %0d was held, expected the long packet's end %0d bytes past S and ready low",
                     stream.size() - start_offset, SOURCE, watched_end - start_offset));

    // release
    if (pause) begin
      start_strobes();
      start = core_cycle;
      while (packets_taken < 3 && core_cycle < start + 40 * STROBE_SPACING)
        @(negedge clk_core);
      reg_write(REG_FILL_TIMER0 + SOURCE, 1);
    end else begin
      reg_write(REG_FILL_TIMER0 + SOURCE, 1);
      reg_write(REG_CTRL, 'hF);
    end
    drain(1, "after the release");

    $display("FIGURE vc_frames %0d", vc_frames);
    $display("FIGURE end_frame_fhp %0d", watched_fhp);
    $display("FIGURE end_frame_fhp_expected %0d", watched_fhp_expected);
    if (watched_fhp < 0)
      fail("no frame of VC 3 holds the long packet's end");
  endtask

  // RUN
  initial begin
    string run_case = "fill";

    void'($value$plusargs("case=%s", run_case));
    trace = $test$plusargs("trace");
    $display("case %s, clk_core %0.3f ns, buffer %0d words", run_case, core_period, BUF_WORDS);
    start_watchdog(2000000);
    power_on();

    if (run_case == "fill")
      far_end_run(0);
    else if (run_case == "long")
      far_end_run(1);
    else
      fail({"unknown case ", run_case});

    finish_run();
  end

endmodule
