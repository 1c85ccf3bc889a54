`timescale 1ps/1ps

module lane_alignment_tb;

  localparam time CoreClock = 888;
  localparam time LaneClock = 4 * CoreClock;
  localparam int  WindowLow  = 1;
  localparam int  WindowHigh = 28;
  localparam int  Multiframe = 256;

  // clocks
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  time        lane_shift [4];
  time        lane_rise [4];
  longint     core_cycle = 0;

  always #(CoreClock / 2) core_clk = ~core_clk;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      lane_shift[lane] = 0;
      #(100 + 700 * lane);
      forever begin
        rx_clk[lane] = 1'b1;
        lane_rise[lane] = $time;
        #(LaneClock / 2);
        rx_clk[lane] = 1'b0;
        #(LaneClock / 2 + lane_shift[lane]);
        lane_shift[lane] = 0;
      end
    end
  end

  // design
  logic             core_rst_n = 1'b0;
  logic [3:0]       rx_rst_n = '0;
  logic             core_reset_n;
  logic [3:0]       lane_reset_n;
  logic             frame_strobe = 1'b0;
  logic             link_enable = 1'b0;
  logic             store_valid = 1'b1;
  logic             nco_run = 1'b1;
  logic [7:0]       release_point = 8'd116;
  logic [3:0]       rx_valid = '0;
  logic [3:0][45:0] rx_data = '0;

  logic [3:0]       buffer_write;
  logic [3:0][4:0]  buffer_write_address;
  logic [3:0][45:0] buffer_write_data;
  logic [3:0][5:0]  write_pointer_gray;
  logic [3:0]       write_pointer_valid;
  logic [3:0]       lane_error;
  logic [3:0][5:0]  read_pointer_gray;
  logic [3:0]       read_pointer_valid;
  logic [3:0]       buffer_read;
  logic [4:0]       buffer_read_address;
  logic [3:0][45:0] buffer_read_data;
  logic             words_valid;
  logic             datapath_run;
  logic             released;
  logic [7:0]       multiframe_count;
  logic             multiframe_boundary;
  logic [3:0]       underflow;
  logic [3:0]       alignment_lost;
  logic [3:0]       lane_error_seen;
  logic             deferred_toggle;
  logic             strobe_slip_toggle;
  logic             sample_valid;
  logic [15:0]      sample_i;
  logic [15:0]      sample_q;

  reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .scan_mode  (1'b0),
    .rst_n      (core_reset_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_synchronizer u_lane_reset (
      .clk        (rx_clk[lane]),
      .async_rst_n(rx_rst_n[lane]),
      .scan_mode  (1'b0),
      .rst_n      (lane_reset_n[lane])
    );

    lane_receiver #(.Lane(lane)) u_receiver (
      .clk                (rx_clk[lane]),
      .rst_n              (lane_reset_n[lane]),
      .rx_valid           (rx_valid[lane]),
      .rx_data            (rx_data[lane]),
      .buffer_write       (buffer_write[lane]),
      .buffer_address     (buffer_write_address[lane]),
      .buffer_data        (buffer_write_data[lane]),
      .write_pointer_gray (write_pointer_gray[lane]),
      .write_pointer_valid(write_pointer_valid[lane]),
      .lane_error         (lane_error[lane]),
      .read_pointer_gray  (read_pointer_gray[lane]),
      .read_pointer_valid (read_pointer_valid[lane])
    );

    elastic_buffer u_buffer (
      .write_clk    (rx_clk[lane]),
      .write_enable (buffer_write[lane]),
      .write_address(buffer_write_address[lane]),
      .write_data   (buffer_write_data[lane]),
      .read_clk     (core_clk),
      .read_enable  (buffer_read[lane]),
      .read_address (buffer_read_address),
      .read_data    (buffer_read_data[lane])
    );
  end

  lane_alignment dut (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_mode                (1'b0),
    .frame_strobe             (frame_strobe),
    .link_enable_async        (link_enable),
    .store_valid              (store_valid),
    .nco_run                  (nco_run),
    .release_point            (release_point),
    .write_pointer_gray_async (write_pointer_gray),
    .write_pointer_valid_async(write_pointer_valid),
    .lane_error_async         (lane_error),
    .deferred_returned_async  (deferred_toggle),
    .strobe_slip_returned_async(strobe_slip_toggle),
    .read_pointer_gray        (read_pointer_gray),
    .read_pointer_valid       (read_pointer_valid),
    .buffer_read              (buffer_read),
    .buffer_address           (buffer_read_address),
    .words_valid              (words_valid),
    .datapath_run             (datapath_run),
    .released                 (released),
    .multiframe_count         (multiframe_count),
    .multiframe_boundary      (multiframe_boundary),
    .underflow                (underflow),
    .alignment_lost           (alignment_lost),
    .lane_error_seen          (lane_error_seen),
    .deferred_toggle          (deferred_toggle),
    .strobe_slip_toggle       (strobe_slip_toggle)
  );

  sample_assembler u_assembler (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .run         (datapath_run),
    .words_valid (words_valid),
    .words       (buffer_read_data),
    .sample_valid(sample_valid),
    .sample_i    (sample_i),
    .sample_q    (sample_q)
  );

  // bookkeeping
  int    errors = 0;
  string case_name = "";

  task automatic fail(input string message);
    $display("FAIL %s, core cycle %0d: %s", case_name, core_cycle, message);
    errors++;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  function automatic logic [5:0] binary(input logic [5:0] code);
    logic [5:0] value;
    for (int i = 0; i < 6; i++) begin
      value[i] = ^(code >> i);
    end
    return value;
  endfunction

  function automatic logic [15:0] in_phase(input longint sample);
    return 16'(sample * 7 + 3);
  endfunction

  function automatic logic [15:0] quadrature(input longint sample);
    return 16'(sample * 13 + 5);
  endfunction

  // transmitter: lane k carries samples 4n+k, word n of multiframe n/64
  longint lane_word_number [4];
  bit     lane_gap [4];
  bit     lane_corrupt [4];

  function automatic logic [45:0] lane_word(input longint number, input int lane);
    logic [45:0] word;
    longint      sample;
    sample      = 4 * number + lane;
    word[15:0]  = in_phase(sample);
    word[31:16] = quadrature(sample);
    word[32]    = (number % 64) == 0;
    word[34:33] = 2'(lane);
    word[40:35] = 6'(number % 64);
    word[45:41] = 5'(number / 64);
    return word;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_transmitter
    always @(posedge rx_clk[lane]) begin
      #300;
      if (lane_gap[lane]) begin
        rx_valid[lane] = 1'b0;
      end else begin
        rx_valid[lane] = 1'b1;
        rx_data[lane]  = lane_word(lane_word_number[lane], lane);
        if (lane_corrupt[lane]) begin
          rx_data[lane][34:33] = ~rx_data[lane][34:33];
        end
        lane_word_number[lane]++;
      end
    end
  end

  // multiframe boundaries of the transmitter and the strobe that marks them:
  // boundary m starts core cycle boundary_cycle + 256 m
  longint boundary_cycle = 1000;
  bit     strobe_on = 1'b1;
  bit     strobe_manual = 1'b0;

  always @(posedge core_clk) begin
    #100;
    frame_strobe = strobe_manual || strobe_on && (core_cycle >= boundary_cycle)
                   && ((core_cycle - boundary_cycle) % Multiframe == 0);
  end

  function automatic time core_edge(input longint cycle);
    return CoreClock / 2 + cycle * CoreClock;
  endfunction

  // place lane k so that the marker of multiframe 1000 + m is captured by its
  // input register at time capture + m multiframes; the lane clock is moved
  // onto that time and the word count set to match
  task automatic place_lane(input int lane, input time capture);
    time    now_rise;
    time    first;
    longint edges;
    @(posedge rx_clk[lane]);
    now_rise = $time;
    lane_shift[lane] = (capture - now_rise - LaneClock) % LaneClock;
    first = now_rise + LaneClock + lane_shift[lane];
    edges = (capture - first) / LaneClock;
    lane_word_number[lane] = 64 * 1000 - edges;
    #1;
  endtask

  // the release decision samples the write pointers at the edge that starts
  // cycle release - 4; a lane shows target words when its marker is captured
  // delta ps before that edge less target words
  function automatic time capture_for(input int target, input time delta);
    return core_edge(boundary_cycle + release_point - 4) - target * LaneClock - delta;
  endfunction

  // monitors: pointer crossings move by one Gray step while their flag is up
  logic [3:0][5:0] last_read_gray;
  logic [3:0]      last_read_valid;
  int              read_flag_low [4];

  always @(posedge core_clk) begin
    #10;
    for (int lane = 0; lane < 4; lane++) begin
      if ($countones(read_pointer_gray[lane] ^ last_read_gray[lane]) > 1
          && (last_read_valid[lane] || read_flag_low[lane] < 12) && core_reset_n) begin
        fail($sformatf("read pointer %0d jumped %0d cycles after its flag fell", lane, read_flag_low[lane]));
      end
      read_flag_low[lane] = read_pointer_valid[lane] ? 0 : read_flag_low[lane] + 1;
    end
    last_read_gray  = read_pointer_gray;
    last_read_valid = read_pointer_valid;
  end

  logic [3:0][5:0] last_write_gray;
  logic [3:0]      last_write_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_write_monitor
    always @(posedge rx_clk[lane]) begin
      #10;
      if ($countones(write_pointer_gray[lane] ^ last_write_gray[lane]) > 1 && last_write_valid[lane]) begin
        fail($sformatf("write pointer %0d jumped while its flag was high", lane));
      end
      last_write_gray[lane]  = write_pointer_gray[lane];
      last_write_valid[lane] = write_pointer_valid[lane];
    end
  end

  // released samples: every sample is the next of the stream that starts at
  // lane 0's marker of the boundary before the release
  longint release_cycle = -1;
  longint first_sample_cycle = -1;
  longint expected_sample = 0;
  int     releases = 0;
  int     samples = 0;
  int     bad_samples = 0;
  int     latency = -1;
  bit     was_running = 1'b0;
  int     deferrals = 0;
  int     lane_error_rises = 0;
  logic [3:0] last_lane_error = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_error_monitor
    always @(posedge rx_clk[lane]) begin
      #10;
      if (lane_error[lane] && !last_lane_error[lane]) lane_error_rises++;
      last_lane_error[lane] = lane_error[lane];
    end
  end

  logic   last_deferred = 1'b0;
  int     slips = 0;
  logic   last_slip = 1'b0;

  always @(posedge core_clk) begin
    #25;
    if (deferred_toggle != last_deferred) deferrals++;
    if (strobe_slip_toggle != last_slip) slips++;
    last_deferred = deferred_toggle;
    last_slip     = strobe_slip_toggle;
  end

  always @(posedge core_clk) begin
    #20;
    if (buffer_read[0] && !was_running && datapath_run) begin
      longint boundary_index;
      release_cycle = core_cycle - 1;
      check(multiframe_count == release_point, "release outside the release point");
      check(buffer_read_address == '0, "release does not read address 0");
      check(buffer_read == 4'hf, "lanes not read together");
      boundary_index  = (release_cycle - boundary_cycle) / Multiframe;
      expected_sample = 4 * 64 * (1000 + boundary_index);
      releases++;
    end
    was_running = datapath_run;
    if (sample_valid) begin
      if (samples == 0) begin
        first_sample_cycle = core_cycle - 1;
        latency = int'(first_sample_cycle - release_cycle);
      end
      if (sample_i != in_phase(expected_sample) || sample_q != quadrature(expected_sample)) begin
        bad_samples++;
        if (bad_samples < 4) fail($sformatf("sample %0d wrong", samples));
      end
      expected_sample++;
      samples++;
    end else if (!datapath_run) begin
      check(sample_i == '0 && sample_q == '0, "samples not zero while stopped");
    end
  end

  always @(posedge core_clk) begin
    #30;
    if (samples > 0 && datapath_run && !sample_valid && core_cycle - 1 > first_sample_cycle) begin
      fail("gap in the released samples");
    end
  end

  always @(posedge core_clk) begin
    #40;
    if ($test$plusargs("trace") && multiframe_count == release_point - 1) begin
      $display("trace cycle %0d count %0d window %b valid %b pointers %0d %0d %0d %0d enabled %b stop %0d link %b",
               core_cycle - 1, multiframe_count, dut.in_window, dut.write_valid,
               dut.write_pointer[0], dut.write_pointer[1], dut.write_pointer[2], dut.write_pointer[3],
               dut.enabled, dut.stop_count, dut.link_enable);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #50;
  endtask

  task automatic clear_results();
    releases = 0;
    samples = 0;
    bad_samples = 0;
    latency = -1;
    release_cycle = -1;
  endtask

  task automatic all_reset();
    link_enable = 1'b0;
    core_rst_n  = 1'b0;
    rx_rst_n    = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_gap[lane] = 1'b0;
      lane_corrupt[lane] = 1'b0;
    end
    core_cycles(20);
  endtask

  // boundary in the future, aligned to the strobe already running
  task automatic next_boundary(input int margin);
    boundary_cycle = boundary_cycle + ((core_cycle + margin - boundary_cycle) / Multiframe + 1) * Multiframe;
  endtask

  // a run: lanes placed by their marker capture cycles, resets released, link enabled
  task automatic start_link(input time captures [4]);
    for (int lane = 0; lane < 4; lane++) begin
      place_lane(lane, captures[lane]);
    end
    core_rst_n = 1'b1;
    rx_rst_n   = 4'hf;
    core_cycles(40);
    link_enable = 1'b1;
  endtask

  task automatic expect_release(input int cycles_allowed, input int target_latency);
    longint limit;
    limit = boundary_cycle + release_point;
    if (limit < core_cycle) limit = core_cycle;
    limit = limit + cycles_allowed;
    while (releases == 0 && core_cycle < limit) core_cycles(1);
    check(releases == 1, "no release");
    core_cycles(400);
    check(latency == target_latency, $sformatf("latency %0d, expected %0d", latency, target_latency));
    check(samples > 300, $sformatf("only %0d samples", samples));
    check(bad_samples == 0, $sformatf("%0d wrong samples", bad_samples));
    check(underflow == '0 && alignment_lost == '0 && lane_error_seen == '0, "error after a clean release");
  endtask

  // cases

  task automatic case_window_edge(input time delta, input bit low_end, input bit beyond);
    time captures [4];
    int  deferred_before;
    int  target;
    target = low_end ? (beyond ? WindowLow - 1 : WindowLow) : (beyond ? WindowHigh + 1 : WindowHigh);
    case_name = $sformatf("window %s end, lane 2 at %0d words, %0d ps", low_end ? "low" : "high",
                          target, delta);
    $display("case %s", case_name);
    all_reset();
    clear_results();
    release_point = 8'd116;
    next_boundary(200);
    for (int lane = 0; lane < 4; lane++) begin
      captures[lane] = capture_for(14, LaneClock / 2);
    end
    captures[2] = capture_for(target, delta);
    start_link(captures);
    deferred_before = deferrals;
    if (beyond) begin
      core_cycles(3 * Multiframe);
      check(releases == 0, "released with a lane outside the window");
      check(deferrals > deferred_before, "deferral not reported");
    end else begin
      expect_release(2 * Multiframe, 6);
    end
  endtask

  task automatic case_restarts(input int count);
    time captures [4];
    int  latencies [$];
    case_name = "restarts";
    $display("case %0d restarts with random skew up to 24 words and random lane phases", count);
    release_point = 8'd116;
    for (int run = 0; run < count; run++) begin
      time earliest;
      all_reset();
      clear_results();
      next_boundary(200);
      earliest = core_edge(boundary_cycle + 4) + $urandom_range(0, 3 * CoreClock);
      for (int lane = 0; lane < 4; lane++) begin
        captures[lane] = earliest + $urandom_range(0, 24 * LaneClock);
      end
      start_link(captures);
      expect_release(3 * Multiframe, 6);
      latencies.push_back(latency);
    end
    foreach (latencies[i]) check(latencies[i] == latencies[0], "latency differs between restarts");
  endtask

  // a strobe sampled at the second and third edge after the core reset is released
  task automatic case_core_reset_exit();
    case_name = "core reset exit";
    $display("case %s: release waits for a strobe after a core reset", case_name);
    all_reset();
    clear_results();
    next_boundary(600);
    for (int lane = 0; lane < 4; lane++) begin
      place_lane(lane, capture_for(10 + lane, 1000));
    end
    rx_rst_n    = 4'hf;
    link_enable = 1'b1;
    strobe_on   = 1'b0;
    core_cycles(1);
    core_rst_n = 1'b1;
    core_cycles(3 * Multiframe);
    check(releases == 0, "released before the counter was aligned by a strobe");
    strobe_on = 1'b1;
    expect_release(2 * Multiframe, 6);
  endtask

  task automatic case_strobe_after_reset(input int edge_number);
    case_name = $sformatf("strobe at edge %0d after core reset", edge_number);
    $display("case %s", case_name);
    all_reset();
    strobe_on = 1'b0;
    @(posedge core_clk);
    #200 core_rst_n = 1'b1;
    repeat (edge_number - 1) @(posedge core_clk);
    #120 strobe_manual = 1'b1;
    frame_strobe = 1'b1;
    @(posedge core_clk);
    #120 strobe_manual = 1'b0;
    frame_strobe = 1'b0;
    if (edge_number >= 3) begin
      check(multiframe_count == 8'd0 && multiframe_boundary && dut.counter_aligned,
            "strobe in the first cycle out of reset ignored");
      core_cycles(5);
      check(multiframe_count == 8'd5, "counter not running from the strobe");
    end else begin
      core_cycles(5);
      check(!dut.counter_aligned, "strobe during reset was taken");
    end
    strobe_on = 1'b1;
  endtask

  task automatic running_link();
    time captures [4];
    all_reset();
    clear_results();
    release_point = 8'd116;
    next_boundary(200);
    for (int lane = 0; lane < 4; lane++) begin
      captures[lane] = capture_for(24 - 5 * lane, 300 * lane + 200);
    end
    start_link(captures);
    expect_release(2 * Multiframe, 6);
  endtask

  // a lane reset in the second half of a multiframe after release
  task automatic case_lane_reset_after_release();
    case_name = "lane reset after release";
    $display("case %s", case_name);
    running_link();
    while (multiframe_count != 8'd200) core_cycles(1);
    rx_rst_n[1] = 1'b0;
    core_cycles(4);
    rx_rst_n[1] = 1'b1;
    core_cycles(2 * Multiframe);
    check(alignment_lost == 4'b0010, "alignment loss not reported");
    check(!datapath_run, "datapath still running");
    check(bad_samples == 0, "stale samples released");
  endtask

  // a lane reset whose flag falls between the decision's pointer sample and
  // its flag sample defers the release; one that falls later is released on
  // and then reported as lost
  task automatic case_lane_reset_at_release(input bit seen);
    time    captures [4];
    longint release_at;
    time    low;
    time    high;
    case_name = seen ? "lane reset seen by the release decision" : "lane reset after the release decision";
    $display("case %s", case_name);
    all_reset();
    clear_results();
    release_point = 8'd116;
    next_boundary(200);
    for (int lane = 0; lane < 4; lane++) begin
      captures[lane] = capture_for(14, LaneClock / 2);
    end
    start_link(captures);
    release_at = boundary_cycle + release_point;
    low  = seen ? core_edge(release_at - 8) + CoreClock / 2 : core_edge(release_at - 2) + CoreClock / 2;
    high = seen ? core_edge(release_at - 3) : core_edge(release_at + 3);
    // the flag clears at the first lane edge after the reset is asserted
    forever begin
      @(posedge rx_clk[1]);
      if ($time + LaneClock > low && $time + LaneClock < high) break;
    end
    #200 rx_rst_n[1] = 1'b0;
    core_cycles(12);
    rx_rst_n[1] = 1'b1;
    core_cycles(20);
    if (seen) begin
      check(releases == 0, "released on a lane whose flag had fallen");
      check(alignment_lost == '0, "alignment loss without a release");
      expect_release(2 * Multiframe, 6);
    end else begin
      check(releases == 1, "no release before the flag fell");
      check(alignment_lost == 4'b0010, "alignment loss not reported");
      check(bad_samples == 0, "bad samples released");
    end
  endtask

  // one lane's delay drifts later until the core reads ahead of its writes
  task automatic case_drift_later();
    int steps;
    case_name = "lane drifts later";
    $display("case %s", case_name);
    running_link();
    steps = 0;
    while (steps < 200 && datapath_run) begin
      @(posedge rx_clk[3]);
      lane_shift[3] = 400;
      steps++;
    end
    $display("  stopped after %0d ps of drift", 400 * steps);
    core_cycles(50);
    check(underflow == 4'b1000, $sformatf("underflow %b, expected lane 3", underflow));
    check(lane_error_seen == '0, "overflow reported for a lane that fell behind");
    check(bad_samples == 0, "sample read before it was written");
  endtask

  // one lane's delay drifts earlier until it writes over unread words
  task automatic case_drift_earlier();
    int wrong;
    int steps;
    case_name = "lane drifts earlier";
    $display("case %s", case_name);
    running_link();
    steps = 0;
    while (steps < 200 && datapath_run) begin
      @(posedge rx_clk[0]);
      lane_shift[0] = -400;
      steps++;
    end
    $display("  stopped after %0d ps of drift", 400 * steps);
    core_cycles(50);
    check(lane_error_seen == 4'b0001, $sformatf("lane error %b, expected lane 0", lane_error_seen));
    check(underflow == '0, "underflow reported for a lane that ran ahead");
    wrong = bad_samples;
    check(wrong == 0, $sformatf("%0d overwritten samples released", wrong));
  endtask

  // a core reset while released: the lanes see the read flag fall and judge nothing
  task automatic case_core_reset_while_released();
    int rises;
    case_name = "core reset while released";
    $display("case %s", case_name);
    running_link();
    rises = lane_error_rises;
    core_rst_n = 1'b0;
    core_cycles(3);
    core_rst_n = 1'b1;
    core_cycles(40);
    check(lane_error_rises == rises, "a lane judged an error from the read pointer reset");
    clear_results();
    expect_release(2 * Multiframe, 6);
  endtask

  task automatic case_link_restart();
    case_name = "link restart";
    $display("case %s", case_name);
    running_link();
    link_enable = 1'b0;
    core_cycles(20);
    check(!datapath_run && read_pointer_valid == '0, "link still running after link_enable fell");
    core_cycles(20);
    check(read_pointer_gray == '0, "read pointers not back at 0");
    clear_results();
    link_enable = 1'b1;
    expect_release(2 * Multiframe, 6);
  endtask

  task automatic case_framing_after_release();
    case_name = "framing error after release";
    $display("case %s", case_name);
    running_link();
    lane_corrupt[2] = 1'b1;
    @(posedge rx_clk[2]);
    @(posedge rx_clk[2]);
    lane_corrupt[2] = 1'b0;
    core_cycles(40);
    check(alignment_lost == 4'b0100, $sformatf("alignment lost %b, expected lane 2", alignment_lost));
    check(lane_error_seen == '0, "framing error reported as a lane error");
    check(!datapath_run, "datapath still running");
    check(bad_samples == 0, "bad samples released");
  endtask

  task automatic case_enable_dropped(input int which);
    case_name = which == 0 ? "store_valid dropped" : "nco_run dropped";
    $display("case %s", case_name);
    running_link();
    if (which == 0) store_valid = 1'b0;
    else nco_run = 1'b0;
    core_cycles(10);
    check(!datapath_run && !released, "link still running");
    check(underflow == '0 && alignment_lost == '0 && lane_error_seen == '0, "stop reported as an error");
    clear_results();
    store_valid = 1'b1;
    nco_run = 1'b1;
    expect_release(2 * Multiframe, 6);
  endtask

  task automatic case_strobe_slip();
    int slip_before;
    case_name = "strobe slip";
    $display("case %s", case_name);
    running_link();
    slip_before = slips;
    while (multiframe_count != 8'd50) core_cycles(1);
    @(posedge core_clk);
    #120 strobe_manual = 1'b1;
    frame_strobe = 1'b1;
    @(posedge core_clk);
    #120 strobe_manual = 1'b0;
    frame_strobe = 1'b0;
    core_cycles(1);
    check(slips == slip_before + 1, "slip not reported");
    check(multiframe_count == 8'd1, "counter not realigned by the slip");
    core_cycles(300);
    check(datapath_run && bad_samples == 0, "the slip disturbed the released stream");
    check(underflow == '0 && alignment_lost == '0 && lane_error_seen == '0, "error after a slip");
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_word_number[lane] = 0;
      lane_gap[lane] = 1'b0;
      lane_corrupt[lane] = 1'b0;
    end
    core_cycles(10);
    case_strobe_after_reset(2);
    case_strobe_after_reset(3);
    case_window_edge(100, 1'b1, 1'b0);
    case_window_edge(LaneClock - 100, 1'b1, 1'b0);
    case_window_edge(LaneClock - 100, 1'b1, 1'b1);
    case_window_edge(100, 1'b0, 1'b0);
    case_window_edge(LaneClock - 100, 1'b0, 1'b0);
    case_window_edge(100, 1'b0, 1'b1);
    case_restarts(20);
    case_core_reset_exit();
    case_lane_reset_after_release();
    case_lane_reset_at_release(1'b1);
    case_lane_reset_at_release(1'b0);
    case_drift_later();
    case_drift_earlier();
    case_core_reset_while_released();
    case_link_restart();
    case_framing_after_release();
    case_enable_dropped(0);
    case_enable_dropped(1);
    case_strobe_slip();
    if (errors == 0) $display("PASS lane_alignment_tb");
    else $display("FAIL lane_alignment_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(CoreClock * 64'd2000000);
    $display("FAIL lane_alignment_tb: watchdog");
    $finish;
  end

endmodule
