`timescale 1ns/1ps
// Directed runs of the fill timer and of fill readiness on VC 1.
module fill_timer_tb;
  import vcm_pkg::*;

`include "tb/directed_harness.svh"

  // SIZES AND REGISTERS
  localparam int END_FIFO_DEPTH = 48;   // default of dabke_vcm, kept by the derivative
  localparam int TIMER_UNIT = 128;
  localparam int SOURCE = 1;
  localparam int SCID = 'h05A3;

  // Core cycles allowed from a packet's completion at the port to fill readiness at the scheduler,
  // besides the timer itself: the packer, the published pointer's delay, the synchronizers and the
  // scheduler's register.
  localparam int READY_LATENCY = 64;

`include "tb/vc_stream.svh"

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
    start_strobes();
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
    wait_until_cycle(first_complete + source_cycles);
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
      wait_until_cycle(strobe + FIRST_WORD_EDGE + FRAME_WORDS + 4);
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
    start_watchdog(2000000);
    power_on();

    if (run_case == "timer")
      timer_run(fill_timer, source_cycles);
    else if (run_case == "strobe")
      strobe_run(first_delay, last_delay, tries);
    else
      fail({"unknown case ", run_case});

    finish_run();
  end

endmodule
