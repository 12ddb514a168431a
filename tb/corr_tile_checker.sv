`timescale 1ns/1ps

module corr_tile_checker #(
  parameter NUM_CORR = 40
) (
  output reg clk,
  output reg rst_n,
  output reg job_valid,
  input job_ready,
  output reg [23:0] job_freq,
  output reg [8:0] job_tag,
  output reg [1:0] job_nms,
  input smp_req,
  input [11:0] smp_addr,
  output reg smp_valid,
  output reg [63:0] smp_data,
  input pk_valid,
  output reg pk_ready,
  input [8:0] pk_tag,
  input [15:0] pk_value,
  input [9:0] pk_phase,
  input [25:0] pk_sum
);

  localparam integer PASSES = (1022 + NUM_CORR - 1) / NUM_CORR;
  localparam integer MS_CYCLES = PASSES * 1125;
  localparam integer MS_WORDS = 71;
  localparam integer MAX_JOBS = 64;
  localparam integer MAX_ACCEPTED = 256;
  localparam integer MAX_PENDING = 16;
  localparam integer TAIL_CYCLES = 400;
  localparam integer FIRST_RESET_CYCLES = 16;

  localparam integer READY_ALWAYS = 0;
  localparam integer READY_RANDOM = 1;
  localparam integer READY_PATTERN = 2;
  localparam integer READY_RESET = 3;

  // run settings
  string test;
  string case_name;
  string cases;
  string folder;
  integer seed;
  real period_ns;
  integer latency;
  integer late_span;
  integer ready_mode;
  integer strict_timing;
  integer print_figure;
  integer reset_test;
  integer stall_long;
  integer held_job;
  integer watchdog_limit;

  // case data
  reg [63:0] image [0:4095];
  reg [99:0] jobs [0:MAX_JOBS-1];
  integer job_count;

  // bench state
  reg [31:0] rng;
  integer cycle;
  integer issue_pos;
  integer accepted [0:MAX_ACCEPTED-1];
  integer accept_count;
  integer result_pos;
  integer results_total;
  integer stream_pos;
  integer stream_started;
  integer stream_ms;
  integer stream_pass;
  integer stream_word;
  integer stream_end;
  integer last_request;
  integer outstanding;
  integer pending_due [0:MAX_PENDING-1];
  reg [11:0] pending_addr [0:MAX_PENDING-1];
  integer pending_count;
  integer last_due;
  integer late_answers;
  integer last_result;
  integer results_since_reset;
  integer idle_cycles;
  integer pk_wait;
  integer short_stall;
  integer previous_reset_edge;
  integer pk_holding;
  reg [8:0] held_tag;
  reg [15:0] held_value;
  reg [9:0] held_phase;
  reg [25:0] held_sum;
  integer reset_left;
  integer reset_stage;
  integer reset_at;
  integer release_cycle;
  integer first_accept;
  integer tail_left;
  integer done;

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] x;
    begin
      x = state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      next_random = x;
    end
  endfunction

  function automatic integer job_ms(input integer index);
    begin
      job_ms = jobs[index][57:56] == 2'd0 ? 1 : jobs[index][57:56];
    end
  endfunction

  task automatic fail(input string reason);
    begin
      $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, reason);
      $finish;
    end
  endtask

  task automatic flush_partition;
    begin
      if (result_pos < accept_count)
        issue_pos = accepted[result_pos];
      accept_count = 0;
      result_pos = 0;
      stream_pos = 0;
      stream_started = 0;
      stream_ms = 0;
      stream_pass = 0;
      stream_word = 0;
      stream_end = 0;
      pending_count = 0;
      outstanding = 0;
      last_request = -100;
      last_due = 0;
      results_since_reset = 0;
      pk_wait = 0;
      pk_holding = 0;
    end
  endtask

  // run setup
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_freq = 24'd0;
    job_tag = 9'd0;
    job_nms = 2'd0;
    smp_valid = 1'b0;
    smp_data = 64'd0;
    pk_ready = 1'b0;

    test = "smoke";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    period_ns = 8.547;
    void'($value$plusargs("period_ns=%f", period_ns));

    latency = 0;
    late_span = 0;
    ready_mode = READY_ALWAYS;
    strict_timing = 1;
    print_figure = 0;
    reset_test = 0;
    stall_long = 0;
    held_job = -1;
    if (test == "smoke") begin
    end else if (test == "workload") begin
      print_figure = 1;
    end else if (test == "slots") begin
      latency = 1;
    end else if (test == "edges") begin
    end else if (test == "late") begin
      latency = 8;
    end else if (test == "stall") begin
      late_span = 48;
      strict_timing = 0;
    end else if (test == "backpressure") begin
      ready_mode = READY_PATTERN;
      strict_timing = 0;
      stall_long = MS_CYCLES * 5 / 2;
      held_job = 2;
    end else if (test == "reset") begin
      ready_mode = READY_RESET;
      strict_timing = 0;
      reset_test = 1;
    end else if (test == "random") begin
      ready_mode = READY_RANDOM;
      strict_timing = 0;
    end else if (test == "param") begin
    end else begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
    void'($value$plusargs("latency=%d", latency));
    watchdog_limit = (MS_CYCLES * 3 + stall_long + 5000) * (late_span != 0 ? 3 : 1);

    rng = 32'h9E3779B9 ^ seed;
    if (rng == 32'd0)
      rng = 32'd1;
    for (int i = 0; i < 4096; i++)
      image[i] = 64'hA5A5_5A5A_C3C3_3C3C;
    for (int i = 0; i < MAX_JOBS; i++)
      jobs[i] = 100'd0;
    // the stall run serves the late run's image and jobs
    case_name = test == "stall" ? "late" : test;
    folder = {cases, "/tile_", case_name};
    $readmemh({folder, "/image.hex"}, image);
    $readmemh({folder, "/jobs.hex"}, jobs);
    job_count = 0;
    while (job_count < MAX_JOBS && jobs[job_count][99:96] == 4'd1)
      job_count = job_count + 1;
    if (job_count == 0) begin
      $display("BENCH FAIL no jobs in %s", folder);
      $finish;
    end

    cycle = 1;
    issue_pos = 0;
    accept_count = 0;
    result_pos = 0;
    results_total = 0;
    late_answers = 0;
    last_result = 0;
    idle_cycles = 0;
    short_stall = 1;
    previous_reset_edge = 1;
    reset_left = FIRST_RESET_CYCLES;
    reset_stage = 0;
    reset_at = -1;
    release_cycle = 0;
    first_accept = -1;
    tail_left = -1;
    done = 0;
    flush_partition();
    issue_pos = 0;
    $display("test %s seed %0d: %0d jobs, NUM_CORR %0d, %0d passes, latency %0d, ready mode %0d",
             test, seed, job_count, NUM_CORR, PASSES, latency, ready_mode);

    forever #(period_ns / 2.0) clk = ~clk;
  end

  // transfers and output checks, sampled late in the cycle where every signal has settled
  always @(negedge clk) begin
    #(period_ns * 0.4);
    cycle = cycle + 1;

    if (previous_reset_edge != 0) begin
      if (job_ready !== 1'b0)
        fail("job_ready high in reset");
      if (pk_valid !== 1'b0)
        fail("pk_valid high in reset");
      if (smp_req !== 1'b0)
        fail("smp_req high in reset");
    end

    if (tail_left >= 0 && pk_valid === 1'b1)
      fail("pk_valid after the last result");

    if (rst_n == 1'b0) begin
      previous_reset_edge = 1;
      flush_partition();
    end else begin
      previous_reset_edge = 0;

      // peak result held
      if (pk_holding != 0) begin
        if (pk_valid !== 1'b1)
          fail("pk_valid dropped before pk_ready");
        if (pk_tag !== held_tag || pk_value !== held_value || pk_phase !== held_phase || pk_sum !== held_sum)
          fail($sformatf("pk fields changed while waiting: tag %h value %0d phase %0d sum %0d, were %h %0d %0d %0d",
                         pk_tag, pk_value, pk_phase, pk_sum, held_tag, held_value, held_phase, held_sum));
      end
      if (pk_valid === 1'b1 && pk_phase > 10'd1021)
        fail($sformatf("pk_phase %0d offered", pk_phase));

      // sample request
      if (smp_req === 1'b1) begin
        if (cycle - last_request < 4)
          fail($sformatf("smp_req %0d cycles after the previous one", cycle - last_request));
        last_request = cycle;
        if (stream_pos >= accept_count)
          fail($sformatf("smp_req slot %0d word %0d with no job to stream", smp_addr[11:8], smp_addr[7:0]));
        if (smp_addr[11:8] !== jobs[accepted[stream_pos]][68:65]
            || smp_addr[7:0] !== MS_WORDS * stream_ms + stream_word)
          fail($sformatf("smp_addr slot %0d word %0d, expected slot %0d word %0d (job %0d ms %0d pass %0d)",
                         smp_addr[11:8], smp_addr[7:0], jobs[accepted[stream_pos]][68:65],
                         MS_WORDS * stream_ms + stream_word, accepted[stream_pos], stream_ms, stream_pass));
        stream_started = 1;
        stream_word = stream_word + 1;
        if (stream_word == MS_WORDS) begin
          stream_word = 0;
          stream_pass = stream_pass + 1;
          if (stream_pass == PASSES) begin
            stream_pass = 0;
            stream_ms = stream_ms + 1;
            if (stream_ms == job_ms(accepted[stream_pos])) begin
              stream_ms = 0;
              stream_pos = stream_pos + 1;
              stream_started = 0;
              stream_end = cycle;
            end
          end
        end
        if (pending_count == MAX_PENDING)
          fail("bench response queue full");
        pending_addr[pending_count] = smp_addr;
        if (late_span != 0)
          pending_due[pending_count] = cycle + 1 + next_random(rng) % late_span;
        else if (latency == 0)
          pending_due[pending_count] = cycle + 1 + next_random(rng) % 8;
        else
          pending_due[pending_count] = cycle + latency;
        rng = next_random(rng);
        if (pending_due[pending_count] <= last_due)
          pending_due[pending_count] = last_due + 1;
        if (pending_due[pending_count] > cycle + 8) begin
          if (late_span == 0)
            fail("bench cannot answer within 8 cycles");
          late_answers = late_answers + 1;
        end
        last_due = pending_due[pending_count];
        pending_count = pending_count + 1;
        outstanding = outstanding + 1;
      end
      if (smp_valid === 1'b1)
        outstanding = outstanding - 1;
      if (outstanding > 2)
        fail($sformatf("%0d sample requests outstanding", outstanding));

      // job transfer
      if (job_valid === 1'b1 && job_ready === 1'b1) begin
        if (accept_count == MAX_ACCEPTED)
          fail("bench job queue full");
        accepted[accept_count] = issue_pos;
        accept_count = accept_count + 1;
        if (first_accept < 0)
          first_accept = cycle;
        issue_pos = issue_pos + 1;
        if (accept_count - stream_pos - stream_started > 2)
          fail("a third job accepted ahead of the streamed one");
      end

      // peak transfer
      pk_holding = 0;
      if (pk_valid === 1'b1) begin
        if (pk_ready === 1'b1) begin
          if (result_pos >= accept_count)
            fail($sformatf("result tag %h with no job outstanding", pk_tag));
          if (result_pos >= stream_pos)
            fail($sformatf("result tag %h before its samples were requested", pk_tag));
          if (pk_tag !== jobs[accepted[result_pos]][68:60]
              || pk_value !== jobs[accepted[result_pos]][55:40]
              || pk_phase !== jobs[accepted[result_pos]][37:28]
              || pk_sum !== jobs[accepted[result_pos]][25:0])
            fail($sformatf("job %0d result tag %h value %0d phase %0d sum %0d, expected %h %0d %0d %0d",
                           accepted[result_pos], pk_tag, pk_value, pk_phase, pk_sum,
                           jobs[accepted[result_pos]][68:60], jobs[accepted[result_pos]][55:40],
                           jobs[accepted[result_pos]][37:28], jobs[accepted[result_pos]][25:0]));
          $display("cycle %0d: job %0d tag %h value %0d phase %0d sum %0d", cycle, accepted[result_pos],
                   pk_tag, pk_value, pk_phase, pk_sum);
          if (results_since_reset > 0) begin
            $display("job interval %0d cycles", cycle - last_result);
            if (print_figure != 0)
              $display("FIGURE job_cycles %0d", cycle - last_result);
            if (strict_timing != 0 && cycle - last_result != MS_CYCLES * job_ms(accepted[result_pos]))
              fail($sformatf("job interval %0d cycles, expected %0d", cycle - last_result,
                             MS_CYCLES * job_ms(accepted[result_pos])));
          end
          last_result = cycle;
          result_pos = result_pos + 1;
          results_since_reset = results_since_reset + 1;
          results_total = results_total + 1;
          idle_cycles = 0;
          pk_wait = 0;
          short_stall = 1 + next_random(rng) % 300;
          rng = next_random(rng);
        end else begin
          pk_holding = 1;
          held_tag = pk_tag;
          held_value = pk_value;
          held_phase = pk_phase;
          held_sum = pk_sum;
          pk_wait = pk_wait + 1;
        end
      end
    end

    idle_cycles = idle_cycles + 1;
    if (idle_cycles > watchdog_limit)
      fail($sformatf("watchdog: no result for %0d cycles", watchdog_limit));
  end

  // stimulus for the next edge
  always @(negedge clk) begin
    if (done == 0) begin

      // reset schedule
      if (reset_left == 0 && reset_test != 0) begin
        if (reset_stage == 0 && cycle == reset_at)
          reset_left = 12;
        else if (reset_stage == 1 && pk_valid === 1'b1 && pk_wait >= reset_at)
          reset_left = 12 + next_random(rng) % 20;
        else if (reset_stage == 2 && first_accept >= 0 && cycle == first_accept + reset_at)
          reset_left = 12 + next_random(rng) % 20;
        if (reset_left != 0) begin
          $display("cycle %0d: reset for %0d cycles", cycle, reset_left);
          reset_stage = reset_stage + 1;
          rng = next_random(rng);
        end
      end
      if (reset_left != 0) begin
        rst_n = 1'b0;
        reset_left = reset_left - 1;
        if (reset_left == 0) begin
          release_cycle = cycle + 1;
          first_accept = -1;
          idle_cycles = 0;
          if (reset_stage == 0)
            reset_at = release_cycle + 16 + next_random(rng) % 20000;
          else if (reset_stage == 1)
            reset_at = 1 + next_random(rng) % 64;
          else
            reset_at = MS_CYCLES * job_ms(issue_pos) + next_random(rng) % 400;
          rng = next_random(rng);
        end
      end else begin
        rst_n = 1'b1;
      end

      // jobs; one job of the run is held back until the partition has gone idle
      if (issue_pos < job_count
          && (issue_pos != held_job || (stream_pos == accept_count && cycle > stream_end + 2000))) begin
        job_valid = 1'b1;
        job_freq = jobs[issue_pos][95:72];
        job_tag = jobs[issue_pos][68:60];
        job_nms = jobs[issue_pos][57:56];
      end else begin
        job_valid = 1'b0;
        job_freq = rng[23:0];
        job_tag = rng[31:23];
        job_nms = rng[5:4];
      end

      // samples
      if (pending_count > 0 && pending_due[0] == cycle + 1 && rst_n == 1'b1) begin
        smp_valid = 1'b1;
        smp_data = image[pending_addr[0]];
        for (int i = 1; i < MAX_PENDING; i++) begin
          pending_due[i - 1] = pending_due[i];
          pending_addr[i - 1] = pending_addr[i];
        end
        pending_count = pending_count - 1;
      end else begin
        smp_valid = 1'b0;
        smp_data = {rng, next_random(rng)};
      end
      rng = next_random(rng);

      // peak acceptance
      case (ready_mode)
        READY_RANDOM:
          pk_ready = rng[16];
        READY_PATTERN:
          if (results_total == 0)
            pk_ready = pk_wait >= stall_long;
          else if (results_total == 1)
            pk_ready = cycle[0];
          else if (results_total == 2)
            pk_ready = pk_wait >= short_stall;
          else
            pk_ready = rng[16] | rng[17];
        READY_RESET:
          pk_ready = reset_stage != 1;
        default:
          pk_ready = 1'b1;
      endcase
      if (rst_n == 1'b0)
        pk_ready = 1'b0;

      // end of run
      if (tail_left < 0 && reset_left == 0 && (reset_test == 0 || reset_stage == 3)
          && issue_pos == job_count && result_pos == accept_count && rst_n == 1'b1) begin
        tail_left = TAIL_CYCLES;
      end
      if (tail_left > 0) begin
        tail_left = tail_left - 1;
        if (tail_left == 0) begin
          done = 1;
          $display("%0d results, %0d cycles, %0d answers later than 8 cycles", results_total, cycle, late_answers);
          $display("FIGURE cycles %0d", cycle);
          $display("BENCH PASS");
          $finish;
        end
      end
    end
  end

endmodule
