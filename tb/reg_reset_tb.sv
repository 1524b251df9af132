`timescale 1ns/1ps
// Directed run of register handshakes cut by a core reset at offsets swept across clk_reg and clk_core.
module reg_reset_tb;

`include "tb/directed_harness.svh"

  // REGISTERS
  localparam int REG_WEIGHT2 = 'h06;
  localparam bit [31:0] BLOCK_ID = 32'h4456_4D01;
  localparam bit [31:0] WEIGHT_RESET = 32'd1;
  localparam bit [31:0] OCF_RESET = 32'd0;

  // SWEEP
  localparam realtime RESET_LENGTH = 80.0;     // minimum length of a core reset
  localparam int OFFSET_CYCLES = 12;           // clk_reg cycles after the request
  localparam int HANDSHAKE_LIMIT = 60;         // clk_reg cycles for each half of a handshake
  localparam int FRAME_LIMIT = 400;            // core cycles to the end of a pulled frame
  localparam int REPORT_LIMIT = 12;

  // Offsets are moved off the clk_reg grid by a quarter nanosecond, so that a reset edge never
  // falls in the time step of a clk_reg edge and the outcome does not hang on event order.
  localparam realtime OFFSET_SKEW = 0.25;

  int offset_steps = 48;                       // offsets per clk_reg cycle

  int errors;
  int reported;

  function automatic void fail(string message);
    errors++;
    if (reported < REPORT_LIMIT)
      $display("DIRECTED FAIL: %s", message);
    reported++;
  endfunction

  task automatic fatal(string message);
    reported = 0;
    fail(message);
    finish_run();
  endtask

  // HANDSHAKE MONITOR
  bit in_handshake;
  int ack_rises;
  realtime ack_rise_time;
  realtime request_time;
  realtime longest_handshake;

  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
    if (!in_handshake)
      fail($sformatf("reg_ack rose at %0.3f ns with no request", $realtime));
    else if (ack_rises == 2)
      fail($sformatf("reg_ack rose twice in the handshake requested at %0.3f ns", request_time));
  end

  // CORE RESET
  bit reset_applied;
  realtime reset_begin;
  realtime reset_release;
  realtime reset_end;

  // The reset is applied only if reg_ack has not risen by then. It ends at the second clk_core edge
  // after the pin rises.
  task automatic core_reset_after(realtime delay);
    reset_applied = 0;
    #(delay);
    if (ack_rises != 0)
      return;
    rst_core_n = 0;
    reset_applied = 1;
    reset_begin = $realtime;
    #(RESET_LENGTH);
    rst_core_n = 1;
    reset_release = $realtime;
    repeat (2)
      @(posedge clk_core);
    reset_end = $realtime;
  endtask

  // FRAME MONITOR
  // The OCF is bytes 1018 to 1021, in word 127.
  bit pull_at_ack;
  int frames_done;
  bit [31:0] frame_ocf;

  always @(negedge clk_core) begin
    if (tx_pull && pull_at_ack && word_index >= 0) begin
      tx_pull = 0;
      pull_at_ack = 0;
    end else if (pull_at_ack && ack_rises > 0)
      tx_pull = 1;
  end

  always @(posedge clk_core) begin
    if (tx_valid === 1'b1 && tx_sof === 1'b1)
      word_index = 0;
    if (word_index >= 0) begin
      if (tx_valid !== 1'b1) begin
        fail($sformatf("frame cut after %0d words at %0.3f ns", word_index, $realtime));
        word_index = -1;
      end else if (word_index == FRAME_WORDS - 1) begin
        frame_ocf = tx_data[47:16];
        frames_done++;
        word_index = -1;
      end else
        word_index++;
    end
  end

  // REGISTER PORT
  // Four-phase handshake, driven and sampled at falling edges of clk_reg; called at a falling edge.
  task automatic handshake(input bit write, input int index, input bit [31:0] value, output bit [31:0] data);
    int waited = 0;
    reg_we = write;
    reg_addr = 8'(index);
    reg_wdata = value;
    ack_rises = 0;
    in_handshake = 1;
    request_time = $realtime;
    reg_req = 1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b1)
      fatal($sformatf("register %02x: no reg_ack %0d clk_reg cycles after the request at %0.3f ns", index, waited,
                      request_time));
    data = reg_rdata;
    reg_req = 0;
    if ($realtime - request_time > longest_handshake)
      longest_handshake = $realtime - request_time;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (!write && reg_ack === 1'b1 && reg_rdata !== data)
        fail($sformatf("register %02x: reg_rdata moved from %08x to %08x while reg_ack was high", index, data, reg_rdata));
    end while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT);
    if (reg_ack !== 1'b0)
      fatal($sformatf("register %02x: reg_ack still high %0d clk_reg cycles after the request fell", index, waited));
    in_handshake = 0;
  endtask

  task automatic checked_write(int index, bit [31:0] value);
    bit [31:0] data;
    @(negedge clk_reg);
    handshake(1, index, value, data);
  endtask

  task automatic checked_read(input int index, output bit [31:0] data);
    @(negedge clk_reg);
    handshake(0, index, 0, data);
  endtask

  // COMMON STEPS
  task automatic wait_frame(int count, string what);
    int waited = 0;
    while (frames_done < count && waited < FRAME_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (frames_done < count)
      fatal($sformatf("%s: no frame %0d core cycles after it was pulled", what, FRAME_LIMIT));
  endtask

  task automatic pull_frame(string what);
    int count = frames_done + 1;
    @(negedge clk_core);
    tx_pull = 1;
    @(negedge clk_core);
    tx_pull = 0;
    wait_frame(count, what);
  endtask

  // TRIAL CLASSES
  typedef enum int {
    NO_RESET,                                  // reg_ack rose before the reset was due
    IN_RESET,                                  // rose with the pin low
    AT_RESET_END,                              // rose between the pin rise and the end of the reset
    AFTER_RESET
  } timing_t;

  realtime trial_request;
  realtime trial_ack;
  int class_count [4];
  int class_failed [4];
  string failed_offsets;
  int trials;
  int failed_trials;

  function automatic timing_t ack_timing();
    if (!reset_applied)
      return NO_RESET;
    if (trial_ack < reset_release)
      return IN_RESET;
    if (trial_ack <= reset_end)
      return AT_RESET_END;
    return AFTER_RESET;
  endfunction

  function automatic string describe(realtime offset, timing_t timing);
    case (timing)
      NO_RESET:
        return $sformatf("reset due %0.2f ns after the request, reg_ack rose at %0.2f ns, no reset", offset,
                         trial_ack - trial_request);
      IN_RESET:
        return $sformatf("reset %0.2f ns after the request, reg_ack rose %0.2f ns into it, the core in reset", offset,
                         trial_ack - reset_begin);
      AT_RESET_END:
        return $sformatf("reset %0.2f ns after the request, reg_ack rose %0.2f ns after the pin rose, before the reset ended",
                         offset, trial_ack - reset_release);
      default:
        return $sformatf("reset %0.2f ns after the request, reg_ack rose %0.2f ns after the reset ended", offset,
                         trial_ack - reset_end);
    endcase
  endfunction

  function automatic void record(realtime offset, timing_t timing, bit passed);
    trials++;
    class_count[timing]++;
    if (!passed) begin
      failed_trials++;
      class_failed[timing]++;
      failed_offsets = $sformatf("%s %0.2f", failed_offsets, offset);
    end
  endfunction

  // Runs one access with a core reset due at the offset from the request.
  task automatic access_across_reset(input bit write, input int index, input bit [31:0] value, input realtime offset,
                                     output bit [31:0] data, output timing_t timing);
    @(negedge clk_reg);
    fork
      handshake(write, index, value, data);
      core_reset_after(offset);
    join
    trial_request = request_time;
    trial_ack = ack_rise_time;
    timing = ack_timing();
  endtask

  // READS
  // A read returns the word before the reset when reg_ack rises before the pin does, and the reset
  // bank's word when it rises after the reset has ended. Either is taken in between, because the
  // reset ends two clk_core edges after the pin rises and an access acknowledged earlier is not
  // owed to the reset bank.
  task automatic read_trial(string name, int index, bit [31:0] prior, bit [31:0] reset_word, realtime offset);
    bit [31:0] data;
    timing_t timing;
    bit passed;
    access_across_reset(0, index, 0, offset, data, timing);
    case (timing)
      NO_RESET, IN_RESET: passed = data == prior;
      AT_RESET_END: passed = data == prior || data == reset_word;
      default: passed = data == reset_word;
    endcase
    if (!passed)
      fail($sformatf("read %s: %s, with %08x, expected %08x", name, describe(offset, timing), data,
                     timing == AFTER_RESET ? reset_word : prior));
    record(offset, timing, passed);
    core_cycles(24);
  endtask

  // WRITE
  // A frame is pulled as soon as reg_ack rises. A write acknowledged after the reset ends must be in
  // that frame and in every read after it. One acknowledged before the reset ends may be cleared, but
  // the OCF must not change again after reg_ack.
  task automatic write_trial(bit [31:0] prior, bit [31:0] value, realtime offset);
    bit [31:0] data;
    bit [31:0] first_frame;
    bit [31:0] first_read;
    bit [31:0] second_frame;
    bit [31:0] second_read;
    timing_t timing;
    bit passed;
    int count;

    checked_write(REG_OCF, prior);
    count = frames_done + 1;
    ack_rises = 0;
    pull_at_ack = 1;
    access_across_reset(1, REG_OCF, value, offset, data, timing);
    wait_frame(count, "write OCF");
    first_frame = frame_ocf;
    checked_read(REG_OCF, first_read);
    pull_frame("write OCF");
    second_frame = frame_ocf;
    checked_read(REG_OCF, second_read);

    if (timing == NO_RESET || timing == AFTER_RESET)
      passed = first_frame == value && first_read == value && second_frame == value && second_read == value;
    else
      passed = (first_read == value || first_read == OCF_RESET) && first_frame == first_read
               && second_frame == first_read && second_read == first_read;
    if (!passed)
      fail($sformatf("write OCF %08x over %08x: %s; frame after reg_ack %08x, read %08x, next frame %08x, read %08x, expected %s",
                     value, prior, describe(offset, timing), first_frame, first_read, second_frame, second_read,
                     (timing == NO_RESET || timing == AFTER_RESET) ? $sformatf("%08x throughout", value)
                                                                   : $sformatf("%08x or %08x throughout", OCF_RESET, value)));
    record(offset, timing, passed);
    core_cycles(24);
  endtask

  // RESULTS
  task automatic finish_run();
    $display("FIGURE trials %0d", trials);
    $display("FIGURE ack_before_reset %0d", class_count[NO_RESET]);
    $display("FIGURE ack_in_reset %0d", class_count[IN_RESET]);
    $display("FIGURE ack_at_reset_end %0d", class_count[AT_RESET_END]);
    $display("FIGURE ack_after_reset %0d", class_count[AFTER_RESET]);
    $display("FIGURE failed_in_reset %0d", class_failed[IN_RESET]);
    $display("FIGURE failed_at_reset_end %0d", class_failed[AT_RESET_END]);
    $display("FIGURE failed_after_reset %0d", class_failed[AFTER_RESET]);
    $display("FIGURE failed_before_reset %0d", class_failed[NO_RESET]);
    $display("FIGURE longest_handshake_ns %0.1f", longest_handshake);
    if (failed_trials > 0)
      $display("failing offsets (ns after the request):%s", failed_offsets);
    if (errors == 0 && trials > 0)
      $display("DIRECTED PASS");
    else if (trials == 0)
      $display("DIRECTED FAIL: no trial ran");
    else
      $display("DIRECTED FAIL: %0d of %0d trials failed, %0d failed %s", failed_trials, trials, errors, plural(errors, "check"));
    $finish;
  endtask

  // RUN
  initial begin
    string name = "";
    realtime step;
    realtime offset;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("offset_steps=%d", offset_steps));
    step = reg_period / offset_steps;
    $display("case %s: clk_core %0.3f ns from %0.2f ns, core reset of %0.0f ns, offsets 0 to %0d clk_reg cycles in steps of %0.3f ns",
             name, core_period, core_phase, RESET_LENGTH, OFFSET_CYCLES, step);
    fork
      begin
        #5000000;
        fatal("watchdog: the run did not finish");
      end
    join_none

    power_on();

    for (int i = 0; i <= OFFSET_CYCLES * offset_steps; i++) begin
      offset = i * step + OFFSET_SKEW;
      case (name)
        "read_id":
          read_trial("ID", REG_ID, BLOCK_ID, BLOCK_ID, offset);
        "read_weight": begin
          bit [31:0] weight = 32'(2 + i % 250);
          checked_write(REG_WEIGHT2, weight);
          read_trial("WEIGHT2", REG_WEIGHT2, weight, WEIGHT_RESET, offset);
        end
        "read_ocf": begin
          bit [31:0] ocf = 32'hA5C3_0000 | 32'(i);
          checked_write(REG_OCF, ocf);
          read_trial("OCF", REG_OCF, ocf, OCF_RESET, offset);
        end
        "write_ocf":
          write_trial(32'h5A00_0000 | 32'(i), 32'hC3E1_0000 | 32'(i), offset);
        default:
          fatal({"unknown case ", name});
      endcase
    end
    finish_run();
  end

endmodule
