`timescale 1ns/1ps

module samarkand_dsm_tb;

  // register map
  localparam logic [15:0] IdAddress = 16'h0000;
  localparam logic [15:0] CtrlAddress = 16'h0004;
  localparam logic [15:0] StatusAddress = 16'h0008;
  localparam logic [15:0] StateAddress = 16'h000C;
  localparam logic [15:0] ReleaseAddress = 16'h0100;
  localparam logic [15:0] NcoAddress = 16'h0104;
  localparam logic [15:0] BandAddress = 16'h0108;
  localparam logic [15:0] StoreAddress = 16'h010C;
  localparam logic [15:0] CoefBase = 16'h1000;
  localparam logic [15:0] TableBase = 16'h4000;
  localparam logic [31:0] IdValue = 32'h53444D31;

  // contract figures
  localparam int Latency = 29;
  localparam int MultiframeCycles = 256;
  localparam int SwitchDelay = 12;
  localparam int ResetPoint = 8'h60;
  localparam int WindowLow = 1;
  localparam int WindowHigh = 28;

  // band set and store layout
  localparam int BandWords = 20;
  localparam int StoreBands = 6;
  localparam int StoreWords = 128;
  localparam int SpareWord = StoreBands * BandWords;
  localparam int CatalogueBands = 16;

  // STATUS fields
  localparam logic [31:0] StatusDeferred = 32'h0000_1000;
  localparam logic [31:0] StatusSlip = 32'h0000_2000;
  localparam logic [31:0] StatusCoreReset = 32'h0000_4000;

  localparam int MaxSamples = 8192;
  localparam int MaxExpected = 8192;

  // run control
  string test_name;
  int seed;
  real period_ns;
  int failures = 0;
  int groups_checked = 0;
  int reads_checked = 0;
  int checks = 0;
  longint watchdog_cycles = 200000;

  // clocks and resets
  logic       core_clk = 0;
  logic       hclk = 0;
  logic [3:0] rx_clk = '0;
  logic       core_rst_n = 0;
  logic [3:0] rx_rst_n = '0;
  logic       hresetn = 0;
  logic       frame_strobe = 0;
  longint     core_ps = 0;
  longint     core_start_ps = 1000;
  longint     hclk_ps = 2500;
  longint     hclk_start_ps = 0;
  longint     rx_phase_ps [4];
  longint     rx_stretch_ps [4];
  longint     rx_adjust_ps [4];
  longint     cycle = -1;

  // lane inputs
  logic [3:0]       rx_valid;
  logic [3:0][45:0] rx_data;
  logic [3:0]       lane_enable = '0;
  longint           tx_origin_ps = 0;
  longint           lane_delay_ps [4];
  longint           stream_origin = 0;
  int               lane_relock [4];
  longint           fault_word [4];
  logic [45:0]      fault_flip [4];
  longint           gap_word [4];
  int               gap_length [4];

  // strobe and transmitter multiframes; boundary m starts at edge boundary_phase + 256m
  bit     strobe_on = 0;
  longint strobe_from = 0;
  longint strobe_extra = -1;
  longint boundary_phase = 0;
  longint tx_boundary_phase = 0;
  longint tx_offset_ps = 0;

  // AHB
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic [15:0] scan_out;

  // case data; band_words holds the model's catalogue, band b word w at 20b + w
  logic [63:0] band_words [CatalogueBands * BandWords];
  logic [31:0] table_entries [256];
  logic [31:0] manifest [9];
  logic [31:0] expected [MaxExpected];
  string  case_name = "";
  string  case_root = "tests/cases";
  int     case_samples = 0;
  int     case_groups = 0;
  int     case_starts = 0;
  int     case_stride = 256;
  int     case_band = 0;
  int     case_switch_band = -1;
  int     case_switch_group = -1;
  int     case_point = ResetPoint;
  longint case_frequency = -1;

  // link settings
  int     release_point = ResetPoint;
  logic   irq_enable = 0;

  // figures
  longint latency_from_boundary [$];

  samarkand_dsm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .frame_strobe(frame_strobe),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .rx0_clk     (rx_clk[0]),
    .rx0_rst_n   (rx_rst_n[0]),
    .rx0_valid   (rx_valid[0]),
    .rx0_data    (rx_data[0]),
    .rx1_clk     (rx_clk[1]),
    .rx1_rst_n   (rx_rst_n[1]),
    .rx1_valid   (rx_valid[1]),
    .rx1_data    (rx_data[1]),
    .rx2_clk     (rx_clk[2]),
    .rx2_rst_n   (rx_rst_n[2]),
    .rx2_valid   (rx_valid[2]),
    .rx2_data    (rx_data[2]),
    .rx3_clk     (rx_clk[3]),
    .rx3_rst_n   (rx_rst_n[3]),
    .rx3_valid   (rx_valid[3]),
    .rx3_data    (rx_data[3]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  ahb_master u_ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hburst   (hburst),
    .hprot    (hprot),
    .hwdata   (hwdata),
    .hready   (hready),
    .hrdata   (hrdata),
    .hreadyout(hreadyout),
    .hresp    (hresp)
  );

  lane_source u_lane0 (
    .clk(rx_clk[0]), .lane(2'd0), .enable(lane_enable[0]), .origin_ps(tx_origin_ps), .word_ps(4 * core_ps),
    .delay_ps(lane_delay_ps[0]), .stream_origin(stream_origin), .relock(lane_relock[0]),
    .fault_word(fault_word[0]), .fault_flip(fault_flip[0]), .gap_word(gap_word[0]), .gap_length(gap_length[0]),
    .valid(rx_valid[0]), .data(rx_data[0])
  );

  lane_source u_lane1 (
    .clk(rx_clk[1]), .lane(2'd1), .enable(lane_enable[1]), .origin_ps(tx_origin_ps), .word_ps(4 * core_ps),
    .delay_ps(lane_delay_ps[1]), .stream_origin(stream_origin), .relock(lane_relock[1]),
    .fault_word(fault_word[1]), .fault_flip(fault_flip[1]), .gap_word(gap_word[1]), .gap_length(gap_length[1]),
    .valid(rx_valid[1]), .data(rx_data[1])
  );

  lane_source u_lane2 (
    .clk(rx_clk[2]), .lane(2'd2), .enable(lane_enable[2]), .origin_ps(tx_origin_ps), .word_ps(4 * core_ps),
    .delay_ps(lane_delay_ps[2]), .stream_origin(stream_origin), .relock(lane_relock[2]),
    .fault_word(fault_word[2]), .fault_flip(fault_flip[2]), .gap_word(gap_word[2]), .gap_length(gap_length[2]),
    .valid(rx_valid[2]), .data(rx_data[2])
  );

  lane_source u_lane3 (
    .clk(rx_clk[3]), .lane(2'd3), .enable(lane_enable[3]), .origin_ps(tx_origin_ps), .word_ps(4 * core_ps),
    .delay_ps(lane_delay_ps[3]), .stream_origin(stream_origin), .relock(lane_relock[3]),
    .fault_word(fault_word[3]), .fault_flip(fault_flip[3]), .gap_word(gap_word[3]), .gap_length(gap_length[3]),
    .valid(rx_valid[3]), .data(rx_data[3])
  );

  code_monitor u_monitor (
    .clk  (core_clk),
    .dac_i(dac_i),
    .dac_q(dac_q)
  );

  // pseudo-random numbers from +seed only, so every run repeats exactly
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic longint random_below(input longint limit);
    return limit <= 0 ? 0 : longint'(next_random()) % limit;
  endfunction

  // failures and counts
  function automatic void fail(input string message);
    failures++;
    if (failures <= 60) $display("BENCH FAIL %s", message);
    if (failures == 60) $display("BENCH FAIL further failures not printed");
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // clocks
  initial begin
    wait (core_ps > 0);
    #(core_start_ps * 1ps);
    forever begin
      core_clk = 1;
      #((core_ps / 2) * 1ps);
      core_clk = 0;
      #((core_ps - core_ps / 2) * 1ps);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // rx_adjust_ps lengthens (or shortens) every period of a lane clock while it is set, so the
  // lane drifts against the core; rx_stretch_ps lengthens one period only
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      longint stretch;
      wait (core_ps > 0);
      #((core_start_ps + rx_phase_ps[lane]) * 1ps);
      forever begin
        rx_clk[lane] = 1;
        #((2 * core_ps) * 1ps);
        rx_clk[lane] = 0;
        stretch = rx_stretch_ps[lane] + rx_adjust_ps[lane];
        rx_stretch_ps[lane] = 0;
        #((2 * core_ps + stretch) * 1ps);
      end
    end
  end

  initial begin
    wait (core_ps > 0);
    #(hclk_start_ps * 1ps);
    forever begin
      hclk = 1;
      #((hclk_ps / 2) * 1ps);
      hclk = 0;
      #((hclk_ps - hclk_ps / 2) * 1ps);
    end
  end

  function automatic longint edge_ps(input longint tick);
    return core_start_ps + tick * core_ps;
  endfunction

  function automatic longint rx_period_ps();
    return 4 * core_ps;
  endfunction

  // A new phase is reached by stretching one low phase of the lane clock, so no pulse is
  // ever shorter than the nominal one.
  task automatic move_rx_phase(input int lane, input longint phase);
    longint period;
    period = rx_period_ps();
    rx_stretch_ps[lane] = ((phase - rx_phase_ps[lane]) % period + period) % period;
    rx_phase_ps[lane] = phase;
    // relock only once the stretched low phase has begun, so the next rising edge is new
    if (rx_stretch_ps[lane] != 0) wait (rx_stretch_ps[lane] == 0);
    lane_relock[lane]++;
  endtask

  // strobe: high in the cycle before each boundary edge
  always @(posedge core_clk) begin
    longint now;
    longint position;
    now = cycle + 1;
    position = ((now + 1 - boundary_phase) % MultiframeCycles + MultiframeCycles) % MultiframeCycles;
    frame_strobe <= (strobe_on && now >= strobe_from && position == 0) || now == strobe_extra;
  end

  function automatic longint boundary_edge(input longint multiframe);
    return boundary_phase + MultiframeCycles * multiframe;
  endfunction

  // the multiframe whose boundary is at or before edge
  function automatic longint multiframe_at(input longint tick);
    longint offset;
    offset = tick - boundary_phase;
    return offset >= 0 ? offset / MultiframeCycles : -((-offset + MultiframeCycles - 1) / MultiframeCycles);
  endfunction

  function automatic longint count_at(input longint tick);
    return tick - boundary_edge(multiframe_at(tick));
  endfunction

  // transmitter: multiframe g leaves at the strobe-aligned boundary tx_boundary_phase + 256g, plus tx_offset_ps
  function automatic longint tx_boundary_edge(input longint multiframe);
    return tx_boundary_phase + MultiframeCycles * multiframe;
  endfunction

  task automatic place_transmitter(input longint offset_ps);
    tx_offset_ps = offset_ps;
    tx_boundary_phase = boundary_phase;
    tx_origin_ps = edge_ps(tx_boundary_phase) + tx_offset_ps;
  endtask

  task automatic relock_lanes();
    for (int lane = 0; lane < 4; lane++) lane_relock[lane]++;
  endtask

  // waits
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // returns on the falling edge inside cycle edge
  task automatic wait_until(input longint tick);
    while (cycle < tick) @(negedge core_clk);
  endtask

  // from the falling edge that wait_until returns on, a random time short of the next rising edge
  task automatic before_next_edge();
    #((1 + random_below(core_ps - core_ps / 2 - 2)) * 1ps);
  endtask

  // hresetn is synchronous to hclk, so it changes just after a rising edge
  task automatic set_hresetn(input logic level);
    #(u_ahb.HoldPs * 1ps);
    hresetn = level;
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // AHB-Lite: a slave drives HREADYOUT high and HRESP OKAY while in reset, from the first
  // hclk edge with hresetn low until the first edge with it high
  logic hresetn_sampled = 1;
  int   reset_response_checks = 0;

  always @(posedge hclk) hresetn_sampled <= hresetn;

  always @(negedge hclk)
    if (hresetn_sampled === 1'b0) begin
      reset_response_checks++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b and hresp %b during hresetn at %0t", hreadyout, hresp, $realtime));
    end

  // watchdog
  initial begin
    wait (core_ps > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Checks run in one service process and callers post their arguments, so each check's code
  // exists once in the compiled bench rather than at every call.
  bit          service_pending = 0;
  int          service_code;
  logic [15:0] service_address;
  logic [31:0] service_data;
  logic [31:0] service_mask;
  bit          service_flag;
  string       service_what;
  longint      service_long [3];
  int          service_int [3];
  logic [31:0] service_read;
  longint      service_found;
  int          service_start;

  task automatic call_service(input int code);
    service_code = code;
    service_pending = 1;
    wait (!service_pending);
  endtask

  initial forever begin
    wait (service_pending);
    case (service_code)
      1: write_register_body(service_address, service_data, service_flag, service_what);
      2: read_register_body(service_address, service_read, service_flag, service_what);
      3: expect_register_body(service_address, service_data, service_mask, service_what);
      4: await_release_body(service_long[0], service_long[1], service_what, service_found, service_start);
      5: check_groups_body(service_long[0], service_int[0], service_int[1], service_int[2], service_what);
      6: check_idle_body(service_long[0], service_long[1], service_what);
      7: record_latency_body(service_long[0], service_int[0], service_what, service_found);
      default: expect_stop_body(service_long[0], service_int[0], service_long[1], service_long[2], service_what);
    endcase
    service_pending = 0;
  end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input bit expect_error, input string what);
    wait (!service_pending);
    service_address = address;
    service_data = data;
    service_flag = expect_error;
    service_what = what;
    call_service(1);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input bit expect_error, input string what);
    wait (!service_pending);
    service_address = address;
    service_flag = expect_error;
    service_what = what;
    call_service(2);
    data = service_read;
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input string what);
    wait (!service_pending);
    service_address = address;
    service_data = value;
    service_mask = mask;
    service_what = what;
    call_service(3);
  endtask

  task automatic await_release(input longint from_edge, input longint until_edge, input string what,
                               output longint found_edge, output int found_start);
    wait (!service_pending);
    service_long[0] = from_edge;
    service_long[1] = until_edge;
    service_what = what;
    call_service(4);
    found_edge = service_found;
    found_start = service_start;
  endtask

  task automatic check_groups(input longint first_edge, input int start, input int first_group,
                              input int count, input string what);
    wait (!service_pending);
    service_long[0] = first_edge;
    service_int[0] = start;
    service_int[1] = first_group;
    service_int[2] = count;
    service_what = what;
    call_service(5);
  endtask

  task automatic check_idle(input longint from_edge, input longint to_edge, input string what);
    wait (!service_pending);
    service_long[0] = from_edge;
    service_long[1] = to_edge;
    service_what = what;
    call_service(6);
  endtask

  task automatic record_latency(input longint found_edge, input int start, input string what,
                                output longint from_boundary);
    wait (!service_pending);
    service_long[0] = found_edge;
    service_int[0] = start;
    service_what = what;
    call_service(7);
    from_boundary = service_found;
  endtask

  task automatic expect_stop(input longint found_edge, input int start, input longint deadline,
                             input longint until_edge, input string what);
    wait (!service_pending);
    service_long[0] = found_edge;
    service_int[0] = start;
    service_long[1] = deadline;
    service_long[2] = until_edge;
    service_what = what;
    call_service(8);
  endtask

  // register access
  task automatic write_register_body(input logic [15:0] address, input logic [31:0] data,
                                input bit expect_error, input string what);
    logic error;
    u_ahb.write_word(address, data, error);
    checks++;
    if (error !== expect_error)
      fail($sformatf("%s: write of %08h to %04h got %s, expected %s", what, data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_register_body(input logic [15:0] address, output logic [31:0] data,
                               input bit expect_error, input string what);
    logic error;
    u_ahb.read_word(address, data, error);
    checks++;
    if (error !== expect_error)
      fail($sformatf("%s: read of %04h got %s, expected %s", what, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_register_body(input logic [15:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register_body(address, data, 0, what);
    reads_checked++;
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %04h read %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic clear_status();
    write_register(StatusAddress, 32'hFFFF_FFFF, 0, "clear STATUS");
  endtask

  // burst of consecutive words; the data go through u_ahb.beat_data
  task automatic burst_write(input logic [15:0] address, input int beats, input string what);
    int completed;
    u_ahb.burst(1, address, beats, beats == 16 ? 3'b111 : beats == 8 ? 3'b101 : beats == 4 ? 3'b011 : 3'b001,
                3'd2, 0, completed);
    checks++;
    if (completed != beats)
      fail($sformatf("%s: burst write at %04h completed %0d of %0d beats", what, address, completed, beats));
    for (int beat = 0; beat < completed; beat++)
      if (u_ahb.beat_error[beat]) fail($sformatf("%s: beat %0d at %04h got ERROR", what, beat, address + 4 * beat));
  endtask

  task automatic burst_read(input logic [15:0] address, input int beats, input string what);
    int completed;
    u_ahb.burst(0, address, beats, beats == 16 ? 3'b111 : beats == 8 ? 3'b101 : beats == 4 ? 3'b011 : 3'b001,
                3'd2, 0, completed);
    checks++;
    if (completed != beats)
      fail($sformatf("%s: burst read at %04h completed %0d of %0d beats", what, address, completed, beats));
    for (int beat = 0; beat < completed; beat++)
      if (u_ahb.beat_error[beat]) fail($sformatf("%s: beat %0d at %04h got ERROR", what, beat, address + 4 * beat));
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    case_name = name;
    case_samples = 0;
    foreach (manifest[index]) manifest[index] = 32'hDEAD_BEEF;
    if (!file_exists({case_root, "/bands.hex"}) || !file_exists({case_root, "/table.hex"}) ||
        !file_exists({folder, "manifest.hex"}) || !file_exists({folder, "samples.hex"}) ||
        !file_exists({folder, "codes.hex"})) begin
      fail($sformatf("case %s: a file of %s is missing", name, case_root));
      return;
    end
    foreach (band_words[index]) band_words[index] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh({case_root, "/bands.hex"}, band_words);
    if (band_words[CatalogueBands * BandWords - 1] === 64'hDEAD_BEEF_DEAD_BEEF) begin
      fail($sformatf("case %s: bands.hex holds fewer than %0d words", name, CatalogueBands * BandWords));
      return;
    end
    $readmemh({case_root, "/table.hex"}, table_entries);
    $readmemh({folder, "manifest.hex"}, manifest);
    if (manifest[0] === 32'hDEAD_BEEF || manifest[8] === 32'hDEAD_BEEF) begin
      fail($sformatf("case %s: manifest.hex is short", name));
      return;
    end
    case_samples = int'(manifest[0]);
    case_groups = int'(manifest[1]);
    case_starts = int'(manifest[2]);
    case_stride = int'(manifest[3]);
    case_band = int'(manifest[4]);
    case_switch_band = manifest[5] == 32'hFFFF_FFFF ? -1 : int'(manifest[5]);
    case_switch_group = manifest[6] == 32'hFFFF_FFFF ? -1 : int'(manifest[6]);
    case_point = int'(manifest[7]);
    case_frequency = manifest[8] == 32'hFFFF_FFFF ? -1 : longint'(manifest[8]);
    if (case_samples <= 0 || case_samples > MaxSamples || case_samples % 256 != 0 ||
        case_groups <= 0 || case_starts <= 0 || case_groups * case_starts > MaxExpected || case_band > 15) begin
      fail($sformatf("case %s: manifest out of range (S %0d, L %0d, K %0d, band %0d)",
                     name, case_samples, case_groups, case_starts, case_band));
      case_samples = 0;
      return;
    end
    $readmemh({folder, "codes.hex"}, expected, 0, case_groups * case_starts - 1);
    u_lane0.load({folder, "samples.hex"}, case_samples);
    u_lane1.load({folder, "samples.hex"}, case_samples);
    u_lane2.load({folder, "samples.hex"}, case_samples);
    u_lane3.load({folder, "samples.hex"}, case_samples);
    note($sformatf("case %s: S %0d, L %0d, K %0d, band %0d, switch to %0d at group %0d, point %0d, frequency word %0h",
                   name, case_samples, case_groups, case_starts, case_band, case_switch_band,
                   case_switch_group, case_point, case_frequency < 0 ? band_words[BandWords * case_band] : case_frequency));
  endtask

  // run entry
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88889;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(next_random());
    for (int lane = 0; lane < 4; lane++) begin
      rx_phase_ps[lane] = 0;
      rx_stretch_ps[lane] = 0;
      rx_adjust_ps[lane] = 0;
      lane_delay_ps[lane] = 0;
      lane_relock[lane] = 0;
      fault_word[lane] = -1;
      fault_flip[lane] = '0;
      gap_word[lane] = -1;
      gap_length[lane] = 0;
    end
    core_ps = longint'(period_ns * 1000.0 + 0.5);
    for (int lane = 0; lane < 4; lane++) rx_phase_ps[lane] = random_below(4 * core_ps);
    hclk_start_ps = random_below(hclk_ps);
    $display("run %s seed %0d core period %0d ps, lane phases %0d %0d %0d %0d ps, hclk phase %0d ps",
             test_name, seed, core_ps, rx_phase_ps[0], rx_phase_ps[1], rx_phase_ps[2], rx_phase_ps[3], hclk_start_ps);

    case (test_name)
      "workload": run_workload();
      "restarts": run_restarts();
      "resets": run_resets();
      "config": run_config();
      "band_switch": run_band_switch();
      "lane_errors": run_lane_errors();
      "window": run_window();
      "bridge": run_bridge();
      "strobe": run_strobe();
      "pointer_jump": run_pointer_jump();
      "bands": run_bands();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (u_ahb.hangs != 0) fail($sformatf("%0d AHB transfers never completed", u_ahb.hangs));
    if (u_ahb.error_protocol != 0) fail($sformatf("%0d ERROR responses without their first cycle", u_ahb.error_protocol));
    if (reset_response_checks == 0) fail("hreadyout and hresp never checked during hresetn");
    if (u_monitor.glitches != 0) fail($sformatf("dac codes changed %0d times away from a core clock edge", u_monitor.glitches));
    if (checks == 0 || groups_checked + reads_checked == 0)
      fail($sformatf("run %s checked nothing (%0d code groups, %0d register reads)", test_name, groups_checked, reads_checked));
    $display("run %s: %0d checks, %0d code groups and %0d register reads compared, %0d AHB transfers (%0d ERROR, longest wait %0d cycles), %0d failures",
             test_name, checks, groups_checked, reads_checked, u_ahb.transfers, u_ahb.errors, u_ahb.longest_wait, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // bring-up
  task automatic power_on(input longint transmitter_offset_ps);
    core_rst_n = 0;
    rx_rst_n = '0;
    hresetn = 0;
    boundary_phase = 300 + random_below(MultiframeCycles);
    strobe_on = 1;
    strobe_from = 0;
    place_transmitter(transmitter_offset_ps);
    for (int lane = 0; lane < 4; lane++) lane_delay_ps[lane] = random_below(24 * rx_period_ps() + 1);
    relock_lanes();
    lane_enable = 4'hF;
    wait (cycle >= 0);
    u_monitor.armed = 1;

    wait_hclk(4);
    set_hresetn(1);

    // the core stays in reset long enough after hresetn for STATUS.core_reset to be defined
    wait_hclk(8);
    wait_cycles(random_below(8));
    #((100 + random_below(core_ps - 200)) * 1ps);
    core_rst_n = 1;

    for (int lane = 0; lane < 4; lane++) begin
      #((1 + random_below(2 * rx_period_ps())) * 1ps);
      rx_rst_n[lane] = 1;
    end
    wait_cycles(8);
    note($sformatf("out of reset; boundaries at %0d + 256m, transmitter offset %0d ps, lane delays %0d %0d %0d %0d ps",
                   boundary_phase, tx_offset_ps, lane_delay_ps[0], lane_delay_ps[1], lane_delay_ps[2], lane_delay_ps[3]));
  endtask

  // table entries i = 16*block + beat, each block through the address of another copy
  task automatic load_table();
    for (int block = 0; block < 16; block++) begin
      for (int beat = 0; beat < 16; beat++) u_ahb.beat_data[beat] = table_entries[16 * block + beat];
      burst_write(TableBase + 16'(1024 * (block % 8) + 64 * block), 16, "table load");
    end
  endtask

  // What the bench has written to the shadow. A swap copies the new active macro back into
  // the new shadow, so the shadow reads this image after every swap too.
  logic [63:0] shadow_image [StoreWords];
  int          store_source [StoreBands] = '{-1, -1, -1, -1, -1, -1};

  function automatic logic [15:0] coef_address(input int word, input bit upper);
    return CoefBase + 16'(8 * word + (upper ? 4 : 0));
  endfunction

  function automatic logic [63:0] spare_value(input int word);
    return {16'h5EA5, 8'(word), 8'(~word), 16'h0C1A ^ 16'(word * 77), 8'(word), 8'h3C};
  endfunction

  // a case may give its first band a frequency word of its own
  function automatic logic [63:0] band_word(input int source, input int word);
    if (word == 0 && source == case_band && case_frequency >= 0) return 64'(case_frequency);
    return band_words[BandWords * source + word];
  endfunction

  // catalogue band source into store band band, one burst of 40 halves
  task automatic load_band(input int band, input int source);
    for (int word = 0; word < BandWords; word++) begin
      u_ahb.beat_data[2 * word] = band_word(source, word)[31:0];
      u_ahb.beat_data[2 * word + 1] = band_word(source, word)[63:32];
      shadow_image[BandWords * band + word] = band_word(source, word);
    end
    burst_write(coef_address(BandWords * band, 0), 2 * BandWords,
                $sformatf("store band %0d from catalogue band %0d", band, source));
    store_source[band] = source;
  endtask

  // spare words 120 to 127, which no switch reads but the first swap needs
  task automatic load_spare(input int words);
    for (int word = 0; word < words; word++) begin
      u_ahb.beat_data[2 * word] = spare_value(SpareWord + word)[31:0];
      u_ahb.beat_data[2 * word + 1] = spare_value(SpareWord + word)[63:32];
      shadow_image[SpareWord + word] = spare_value(SpareWord + word);
    end
    burst_write(coef_address(SpareWord, 0), 2 * words, "store spare words");
  endtask

  function automatic int store_band_of(input int source);
    foreach (store_source[band]) if (store_source[band] == source) return band;
    return -1;
  endfunction

  // Catalogue band first goes to store band first mod 6 and second to the next free one at
  // or after second mod 6; the others take catalogue bands of their own number mod 6.
  task automatic load_store_for(input int first, input int second);
    int place [StoreBands];
    int band;
    foreach (place[index]) place[index] = -1;
    place[first % StoreBands] = first;
    if (second >= 0 && second != first) begin
      band = second % StoreBands;
      while (place[band] >= 0) band = (band + 1) % StoreBands;
      place[band] = second;
    end
    foreach (place[index])
      if (place[index] < 0) begin
        place[index] = index;
        while (place[index] == first || place[index] == second) place[index] = (place[index] + StoreBands) % CatalogueBands;
      end
    foreach (place[index]) load_band(index, place[index]);
    load_spare(StoreWords - SpareWord);
  endtask

  task automatic load_store();
    load_store_for(case_band, case_switch_band);
  endtask

  task automatic swap_store(input bit expect_error, input string what);
    logic [31:0] data;
    write_register(StoreAddress, 32'h1, expect_error, what);
    // a STORE read waits for the copy to end, so busy must read 0
    read_register(StoreAddress, data, 0, what);
    reads_checked++;
    if (data[0] !== 1'b0) fail($sformatf("%s: STORE read %08h with busy set; reads must wait for the copy", what, data));
    if (!expect_error && data[1] !== 1'b1) fail($sformatf("%s: STORE read %08h, store not valid after an accepted swap", what, data));
  endtask

  // band is a store band, 0 to 5
  task automatic select_band(input int band);
    logic [31:0] data;
    bit done;
    write_register(BandAddress, 32'(band), 0, "band request");
    done = 0;
    for (int poll = 0; poll < 40 && !done; poll++) begin
      read_register(BandAddress, data, 0, "band poll");
      done = data[7:4] == 4'(band) && !data[8];
      if (!done) wait_cycles(32);
    end
    reads_checked++;
    if (!done) fail($sformatf("band %0d not active after 40 polls (BAND %08h)", band, data));
  endtask

  // store, band, release point and oscillator; the table is loaded separately since a core reset keeps it
  task automatic start_datapath(input int band);
    load_store_for(band, case_switch_band);
    swap_store(0, "first swap");
    select_band(store_band_of(band));
    write_register(ReleaseAddress, 32'(release_point), 0, "release point");
    write_register(NcoAddress, 32'h1, 0, "oscillator run");
  endtask

  task automatic wait_aligned(input logic [3:0] lanes, input string what);
    logic [31:0] data;
    bit done;
    done = 0;
    for (int poll = 0; poll < 60 && !done; poll++) begin
      read_register(StateAddress, data, 0, what);
      done = (data[7:4] & lanes) == lanes;
      if (!done) wait_cycles(16);
    end
    reads_checked++;
    if (!done) fail($sformatf("%s: lanes %b not aligned (STATE %08h)", what, lanes, data));
  endtask

  task automatic set_link(input bit enable);
    write_register(CtrlAddress, {30'b0, irq_enable, enable}, 0, enable ? "link enable" : "link disable");
  endtask

  // The enable is written at count 160 of the multiframe before, so it reaches the core
  // ahead of the release point of multiframe m and after that of multiframe m-1.
  task automatic enable_link_for(input longint multiframe);
    wait_until(boundary_edge(multiframe - 1) + 160);
    set_link(1);
  endtask

  // the transmitter multiframe whose words carry start 0 of the case
  task automatic place_stream(input longint multiframe);
    stream_origin = longint'(MultiframeCycles) * multiframe;
  endtask

  task automatic wait_captured(input longint tick);
    while (u_monitor.captured_through < tick) @(posedge core_clk);
  endtask

  // Finds the first non-idle group from from_edge on and the start of the case that the
  // groups from there follow. Groups before the found edge are idle by construction.
  task automatic await_release_body(input longint from_edge, input longint until_edge, input string what,
                               output longint found_edge, output int found_start);
    longint first_active;
    int match_length;
    bit matched;
    found_edge = -1;
    found_start = -1;
    first_active = -1;
    match_length = case_groups < 96 ? case_groups : 96;
    for (longint tick = from_edge; tick <= until_edge && first_active < 0; tick++) begin
      wait_captured(tick);
      if (u_monitor.group_at(tick) != 32'h0) first_active = tick;
    end
    if (first_active < 0) begin
      fail($sformatf("%s: no code left the idle code between cycles %0d and %0d", what, from_edge, until_edge));
      return;
    end
    wait_captured(first_active + match_length);
    for (longint tick = first_active; tick >= from_edge && tick > first_active - match_length && found_edge < 0; tick--)
      for (int start = 0; start < case_starts && found_edge < 0; start++) begin
        matched = 1;
        for (int group = 0; group < match_length && matched; group++)
          matched = u_monitor.group_at(tick + group) == expected[start * case_groups + group];
        if (matched) begin
          found_edge = tick;
          found_start = start;
        end
      end
    if (found_edge < 0) begin
      fail($sformatf("%s: codes leave idle at cycle %0d but follow no start of case %s", what, first_active, case_name));
      for (int group = 0; group < 6; group++)
        $display("  cycle %0d: %08h, start 0 group %0d: %08h", first_active + group,
                 u_monitor.group_at(first_active + group), group, expected[group]);
    end
  endtask

  int last_mismatches = 0;

  task automatic check_groups_body(input longint first_edge, input int start, input int first_group,
                              input int count, input string what);
    int mismatches;
    logic [31:0] seen;
    logic [31:0] wanted;
    mismatches = 0;
    if (first_group + count > case_groups) begin
      fail($sformatf("%s: %0d groups asked of a case of %0d", what, first_group + count, case_groups));
      return;
    end
    for (int group = first_group; group < first_group + count; group++) begin
      wait_captured(first_edge + group);
      seen = u_monitor.group_at(first_edge + group);
      wanted = expected[start * case_groups + group];
      groups_checked++;
      if (seen !== wanted) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: cycle %0d group %0d of start %0d: dac_q %04h dac_i %04h, model %04h %04h",
                         what, first_edge + group, group, start, seen[31:16], seen[15:0], wanted[31:16], wanted[15:0]));
      end
    end
    checks++;
    last_mismatches = mismatches;
    if (mismatches > 6) fail($sformatf("%s: %0d of %0d groups differ from the model", what, mismatches, count));
  endtask

  task automatic check_idle_body(input longint from_edge, input longint to_edge, input string what);
    int active;
    active = 0;
    for (longint tick = from_edge; tick <= to_edge; tick++) begin
      wait_captured(tick);
      groups_checked++;
      if (u_monitor.group_at(tick) != 32'h0) begin
        active++;
        if (active <= 3)
          fail($sformatf("%s: cycle %0d carries %08h, not the idle code", what, tick, u_monitor.group_at(tick)));
      end
    end
    checks++;
  endtask

  // latency of a found release: the transmitter multiframe is the latest one of that start
  // sent before the code appeared
  task automatic record_latency_body(input longint found_edge, input int start, input string what,
                                output longint from_boundary);
    longint chunks;
    longint chunk;
    longint multiframe;
    longint latency;
    chunks = case_samples / MultiframeCycles;
    chunk = ((stream_origin + longint'(start) * case_stride) / MultiframeCycles) % chunks;
    multiframe = found_edge / MultiframeCycles + 2;
    while (multiframe > 0 && (multiframe % chunks != chunk ||
                              edge_ps(tx_boundary_edge(multiframe)) + tx_offset_ps >= edge_ps(found_edge)))
      multiframe--;
    from_boundary = found_edge - tx_boundary_edge(multiframe);
    latency = from_boundary - release_point;
    latency_from_boundary.push_back(from_boundary);
    checks++;
    note($sformatf("%s: transmitter multiframe %0d, first code at cycle %0d, %0d cycles after its boundary, %0d after the release point",
                   what, multiframe, found_edge, from_boundary, latency));
    if (latency != Latency)
      fail($sformatf("%s: first code %0d cycles after the release point (count %0d), contract LATENCY is %0d",
                     what, latency, release_point, Latency));
  endtask

  function automatic void print_latency_figures(input bit with_spread);
    longint largest;
    longint smallest;
    if (latency_from_boundary.size() == 0) return;
    largest = latency_from_boundary[0];
    smallest = latency_from_boundary[0];
    foreach (latency_from_boundary[index]) begin
      if (latency_from_boundary[index] > largest) largest = latency_from_boundary[index];
      if (latency_from_boundary[index] < smallest) smallest = latency_from_boundary[index];
    end
    $display("FIGURE latency_cycles %0d", largest - release_point);
    if (with_spread) $display("FIGURE latency_spread_cycles %0d", largest - smallest);
  endfunction

  // a release that the bench expects at multiframe m, checked for count groups
  task automatic expect_release(input longint multiframe, input longint from_edge, input int count,
                                input string what, output longint found_edge);
    int start;
    longint from_boundary;
    longint predicted;
    predicted = boundary_edge(multiframe) + release_point + Latency;
    await_release(from_edge, predicted + 3 * MultiframeCycles, what, found_edge, start);
    if (found_edge < 0) return;
    record_latency(found_edge, start, what, from_boundary);
    if (found_edge != predicted)
      fail($sformatf("%s: first code at cycle %0d, expected at %0d (release at multiframe %0d)",
                     what, found_edge, predicted, multiframe));
    check_groups(found_edge, start, 0, count, what);
  endtask

  task automatic expect_status(input logic [31:0] value, input logic [31:0] mask, input string what);
    expect_register(StatusAddress, value, mask, what);
  endtask

  // The transmitter sends each marker 22.5 core cycles ahead of the strobe-aligned boundary.
  // Lanes delayed by 0 to 24 words then capture their markers 18.5 cycles before to 81.5
  // after the boundary, which is the middle of the window at the default release point.
  function automatic longint default_offset_ps();
    return -(45 * core_ps) / 2;
  endfunction

  // words delivered by the four lanes, logged on every falling core edge
  localparam int LogDepth = 65536;
  longint words_log [LogDepth];

  always @(negedge core_clk)
    if (cycle >= 0)
      words_log[int'(cycle % LogDepth)] = longint'(u_lane0.words_sent) + u_lane1.words_sent + u_lane2.words_sent + u_lane3.words_sent;

  // bring-up shared by the runs that carry traffic: out of reset, table and store loaded,
  // band selected, lanes aligned, nothing released yet
  task automatic bring_up(input string name);
    load_case(name);
    power_on(default_offset_ps());
    if (case_samples == 0) return;
    release_point = case_point;
    expect_status(StatusCoreReset, StatusCoreReset, "STATUS after power-on");
    clear_status();
    load_table();
    start_datapath(case_band);
    wait_aligned(4'hF, "bring-up");
    clear_status();
  endtask

  // link released at the next multiframe that can be predicted, start 0 of the case in it
  task automatic release_now(input int count, input string what, output longint found_edge);
    longint multiframe;
    longint from_edge;
    multiframe = multiframe_at(cycle) + 2;
    place_stream(multiframe);
    from_edge = cycle;
    enable_link_for(multiframe);
    expect_release(multiframe, from_edge, count, what, found_edge);
  endtask

  task automatic run_workload();
    longint found_edge;
    longint words_before;
    longint words_after;
    int length;
    watchdog_cycles = 60000;
    bring_up("workload");
    if (case_samples == 0) return;
    irq_enable = 1;

    length = case_groups - case_groups % 4;
    release_now(0, "workload release", found_edge);
    if (found_edge < 0) return;

    // throughput over whole lane clock periods, so each lane has exactly length/4 edges inside
    check_groups(found_edge, 0, 0, length, "workload");
    wait_until(found_edge + length + 1);
    words_before = words_log[int'(found_edge % LogDepth)];
    words_after = words_log[int'((found_edge + length) % LogDepth)];

    expect_status(32'h0, 32'h7FFF, "STATUS after the workload");
    expect_register(StateAddress, 32'h0000_00F5, 32'h0000_00FF, "STATE after the workload");
    if (irq !== 1'b0) fail("workload: irq high with no flag set");
    $display("FIGURE input_samples_per_cycle %0.4f", real'(words_after - words_before) / real'(length));
    $display("FIGURE output_samples_per_cycle %0.4f", 4.0 * real'(length - last_mismatches) / real'(length));
    print_latency_figures(0);
  endtask

  int lanes_released = 0;

  // one link restart with every lane reset, new lane phases and skews, and the lane resets
  // released at sweep cycles after a boundary (each lane a little later, in random order)
  task automatic restart_link(input int index, input longint sweep, input int count, output longint from_boundary);
    longint start_edge;
    longint base;
    longint found_edge;
    longint release_at [4];
    int start;
    string what;
    what = $sformatf("restart %0d", index);
    start_edge = cycle;

    set_link(0);
    wait_cycles(24);
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 0;
      #((1 + random_below(300)) * 1ps);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_delay_ps[lane] = random_below(24 * rx_period_ps() + 1);
      move_rx_phase(lane, random_below(rx_period_ps()));
    end
    wait_cycles(12);
    base = boundary_edge(multiframe_at(cycle) + 1) + sweep;
    for (int lane = 0; lane < 4; lane++) release_at[lane] = base + random_below(48);
    note($sformatf("%s: lane phases %0d %0d %0d %0d ps, delays %0d %0d %0d %0d ps, reset release at counts %0d %0d %0d %0d",
                   what, rx_phase_ps[0], rx_phase_ps[1], rx_phase_ps[2], rx_phase_ps[3],
                   lane_delay_ps[0], lane_delay_ps[1], lane_delay_ps[2], lane_delay_ps[3],
                   count_at(release_at[0]), count_at(release_at[1]), count_at(release_at[2]), count_at(release_at[3])));
    lanes_released = 0;
    for (int lane = 0; lane < 4; lane++) begin
      fork
        automatic int which = lane;
        automatic longint at = release_at[lane];
        automatic longint late_ps = 1 + random_below(core_ps - 2);
        begin
          wait_until(at);
          #(late_ps * 1ps);
          rx_rst_n[which] = 1;
          lanes_released++;
        end
      join_none
    end
    wait_cycles(random_below(300));
    set_link(1);
    wait (lanes_released == 4);

    await_release(start_edge + 40, start_edge + 1900, what, found_edge, start);
    if (found_edge < 0) return;
    record_latency(found_edge, start, what, from_boundary);
    check_groups(found_edge, start, 0, count, what);
    if (found_edge + count - start_edge >= 2000)
      fail($sformatf("%s took %0d core cycles, 2000 at most", what, found_edge + count - start_edge));
    expect_status(32'h0, 32'h0FFF, $sformatf("STATUS after %s", what));
    clear_status();
  endtask

  // every lane reset and released at a random point with a new phase and delay, as a link
  // restart of the restarts run does
  task automatic renew_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 0;
      #((1 + random_below(300)) * 1ps);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_delay_ps[lane] = random_below(24 * rx_period_ps() + 1);
      move_rx_phase(lane, random_below(rx_period_ps()));
    end
    wait_cycles(12);
    for (int lane = 0; lane < 4; lane++) begin
      wait_cycles(random_below(48));
      #((1 + random_below(core_ps - 2)) * 1ps);
      rx_rst_n[lane] = 1;
    end
  endtask

  // Every catalogue band in turn, six at a time through the shadow and a swap, each from the
  // first released sample of its own case after a link restart. Group g puts catalogue band c
  // in store band (c + g) mod 6, so store band 5 serves in every group.
  task automatic run_bands();
    longint found_edge;
    int band;
    watchdog_cycles = 90000;
    load_case("bands/00");
    power_on(default_offset_ps());
    if (case_samples == 0) return;
    release_point = case_point;
    expect_status(StatusCoreReset, StatusCoreReset, "STATUS after power-on");
    clear_status();
    load_table();
    write_register(ReleaseAddress, 32'(release_point), 0, "release point");
    for (int group = 0; group * StoreBands < CatalogueBands; group++) begin
      for (int source = group * StoreBands; source < (group + 1) * StoreBands && source < CatalogueBands; source++)
        load_band((source + group) % StoreBands, source);
      if (group == 0) load_spare(StoreWords - SpareWord);
      swap_store(0, $sformatf("swap for catalogue bands from %0d", group * StoreBands));
      if (group == 0) write_register(NcoAddress, 32'h1, 0, "oscillator run");

      for (int source = group * StoreBands; source < (group + 1) * StoreBands && source < CatalogueBands; source++) begin
        band = (source + group) % StoreBands;
        set_link(0);
        load_case($sformatf("bands/%02d", source));
        if (case_samples == 0) return;
        if (case_band != source || case_switch_band >= 0 || case_starts != 1 || case_groups < 512) begin
          fail($sformatf("case %s: band %0d, switch %0d, %0d starts of %0d groups; expected band %0d alone, one start of 512",
                         case_name, case_band, case_switch_band, case_starts, case_groups, source));
          return;
        end
        release_point = case_point;
        write_register(ReleaseAddress, 32'(release_point), 0, "release point");
        renew_lanes();
        select_band(band);
        expect_register(BandAddress, {23'b0, 1'b0, 4'(band), 4'(band)}, 32'h0000_01FF,
                        $sformatf("BAND with catalogue band %0d in store band %0d", source, band));
        wait_aligned(4'hF, case_name);
        clear_status();
        release_now(512, $sformatf("catalogue band %0d from store band %0d", source, band), found_edge);
        if (found_edge < 0) return;
        expect_status(32'h0, 32'h0FFF, $sformatf("STATUS after catalogue band %0d", source));
      end
    end
    print_latency_figures(0);
  endtask

  task automatic run_restarts();
    longint found_edge;
    longint from_boundary;
    int start;
    int early;
    watchdog_cycles = 80000;
    bring_up("restarts");
    if (case_samples == 0) return;
    place_stream(0);
    enable_link_for(multiframe_at(cycle) + 2);
    await_release(cycle, cycle + 1200, "first release", found_edge, start);
    if (found_edge >= 0) begin
      // a cycle with rx_valid low does not advance the lane, so one word held back mid
      // multiframe on the lane with the most words in hand leaves the codes unchanged
      early = 0;
      for (int lane = 1; lane < 4; lane++) if (lane_delay_ps[lane] < lane_delay_ps[early]) early = lane;
      gap_word[early] = lane_word_index(early) + 6;
      if (gap_word[early] % 64 == 0) gap_word[early]++;
      gap_length[early] = 1;
      record_latency(found_edge, start, "first release", from_boundary);
      check_groups(found_edge, start, 0, 256, "first release, one word held back");
      expect_status(32'h0, 32'h0FFF, "STATUS after a word held back");
      gap_word[early] = -1;
      gap_length[early] = 0;
    end
    for (int index = 0; index < 20; index++)
      restart_link(index, (longint'(index) * MultiframeCycles) / 20, 256, from_boundary);
    print_latency_figures(1);
  endtask

  // a transfer of any size whose response is returned, not judged
  task automatic raw_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int completed;
    u_ahb.beat_data[0] = data;
    u_ahb.burst(write, address, 1, 3'd0, size, 0, completed);
    read_data = u_ahb.beat_data[0];
    error = u_ahb.beat_error[0];
  endtask

  task automatic expect_error_transfer(input logic write, input logic [15:0] address, input logic [2:0] size,
                                       input string what);
    logic [31:0] data;
    logic error;
    raw_transfer(write, address, 32'hFFFF_FFFF, size, data, error);
    checks++;
    if (error !== 1'b1)
      fail($sformatf("%s: %s of size %0d at %04h got OKAY, expected ERROR", what, write ? "write" : "read", size, address));
  endtask

  task automatic read_table(input int copy, input int entry, output logic [31:0] data, output logic error);
    u_ahb.read_word(TableBase + 16'(1024 * copy + 4 * entry), data, error);
  endtask

  task automatic check_table_entry(input int copy, input int entry, input logic [31:0] value, input string what);
    expect_register(TableBase + 16'(1024 * copy + 4 * entry), value, 32'hFFFF_FFFF, what);
  endtask

  // Every entry is read from two copies, so each copy gives 64 entries spread over the table;
  // a burst of sixteen reads one copy.
  task automatic check_table_all(input string what);
    int mismatches;
    int copy;
    mismatches = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int block = 0; block < 16; block++) begin
        copy = pass == 0 ? block % 8 : (block + 3 + block / 8) % 8;
        burst_read(TableBase + 16'(1024 * copy + 64 * block), 16, what);
        for (int beat = 0; beat < 16; beat++) begin
          reads_checked++;
          if (u_ahb.beat_data[beat] !== table_entries[16 * block + beat]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("%s: copy %0d entry %0d reads %08h, written %08h", what, copy, 16 * block + beat,
                             u_ahb.beat_data[beat], table_entries[16 * block + beat]));
          end
        end
      end
    if (mismatches > 4) fail($sformatf("%s: %0d table entries differ", what, mismatches));
  endtask

  // one macro word in two single writes, lower half first
  task automatic write_store_word(input int word, input logic [63:0] value, input string what);
    write_register(coef_address(word, 0), value[31:0], 0, {what, ", lower half"});
    write_register(coef_address(word, 1), value[63:32], 0, {what, ", upper half"});
    shadow_image[word] = value;
  endtask

  task automatic load_band_words(input int band, input int source, input int words);
    for (int word = 0; word < words; word++)
      write_store_word(BandWords * band + word, band_word(source, word),
                       $sformatf("store band %0d word %0d", band, word));
  endtask

  task automatic check_band_readback(input int band, input int source, input string what);
    burst_read(coef_address(BandWords * band, 0), 2 * BandWords, what);
    for (int word = 0; word < BandWords; word++) begin
      reads_checked++;
      if ({u_ahb.beat_data[2 * word + 1], u_ahb.beat_data[2 * word]} !== band_word(source, word))
        fail($sformatf("%s: store band %0d word %0d (macro word %0d) reads %08h_%08h, expected %016h", what, band, word,
                       BandWords * band + word, u_ahb.beat_data[2 * word + 1], u_ahb.beat_data[2 * word],
                       band_word(source, word)));
    end
  endtask

  task automatic check_spare_readback(input string what);
    burst_read(coef_address(SpareWord, 0), 2 * (StoreWords - SpareWord), what);
    for (int word = 0; word < StoreWords - SpareWord; word++) begin
      reads_checked++;
      if ({u_ahb.beat_data[2 * word + 1], u_ahb.beat_data[2 * word]} !== shadow_image[SpareWord + word])
        fail($sformatf("%s: spare word %0d reads %08h_%08h, expected %016h", what, SpareWord + word,
                       u_ahb.beat_data[2 * word + 1], u_ahb.beat_data[2 * word], shadow_image[SpareWord + word]));
    end
  endtask

  // a value written to a word, read back, then the word restored
  task automatic probe_store_word(input int word, input string what);
    logic [63:0] value;
    value = ~shadow_image[word] ^ 64'(word);
    write_register(coef_address(word, 0), value[31:0], 0, {what, ", lower half"});
    write_register(coef_address(word, 1), value[63:32], 0, {what, ", upper half"});
    expect_register(coef_address(word, 1), value[63:32], 32'hFFFF_FFFF, {what, ", upper half read"});
    expect_register(coef_address(word, 0), value[31:0], 32'hFFFF_FFFF, {what, ", lower half read"});
    write_store_word(word, shadow_image[word], {what, ", restored"});
  endtask

  // BAND requests of 6 to 15 get ERROR and leave request, active and pending as they were
  task automatic refused_band_requests(input string what);
    logic [31:0] band_before;
    read_register(BandAddress, band_before, 0, {what, ", BAND before"});
    reads_checked++;
    for (int request = 6; request < 16; request += 9) begin
      write_register(BandAddress, 32'(request), 1, $sformatf("%s, BAND request %0d", what, request));
      expect_register(BandAddress, band_before, 32'h0000_01FF, $sformatf("%s, BAND after a request of %0d", what, request));
    end
  endtask

  // other accesses behind a queued BAND request, the last a write whose data end in 6, no band
  task automatic band_queue_traffic(input string what);
    logic [63:0] value;
    write_register(ReleaseAddress, 32'h0000_00F6, 0, {what, ", RELEASE write"});
    value = {~shadow_image[5][63:35], 3'd3, ~shadow_image[5][31:3], 3'd7};
    write_store_word(5, value, {what, ", COEF write"});
    expect_register(StoreAddress, 32'h2, 32'h0000_0003, {what, ", STORE read"});
    write_register(ReleaseAddress, 32'(release_point), 0, {what, ", RELEASE restored"});
    write_register(NcoAddress, 32'h0000_0006, 0, {what, ", NCO write"});
  endtask

  // config run's store: the case's first band in store band 1, a decoy in store band 3 until
  // DR-7 writes the switch's band there, catalogue band b in store band b otherwise
  localparam int CaseStoreBand = 1;
  localparam int SwitchStoreBand = 3;

  function automatic int config_source(input int band, input int decoy);
    return band == CaseStoreBand ? case_band : band == SwitchStoreBand ? decoy : band;
  endfunction

  task automatic run_config();
    int word;
    logic [31:0] data;
    logic [31:0] store_before;
    logic error;
    logic [15:0] unmapped [12];
    longint multiframe;
    longint found_edge;
    longint switch_multiframe;
    int switch_index;
    int decoy;
    logic [63:0] word_value;
    watchdog_cycles = 120000;
    load_case("band_switch");
    power_on(default_offset_ps());
    if (case_samples == 0) return;
    if (case_switch_band < 0 || case_band == case_switch_band) begin
      fail("case band_switch does not switch between two bands");
      return;
    end
    release_point = case_point;

    // reset values, before anything is written
    expect_register(IdAddress, IdValue, 32'hFFFF_FFFF, "ID");
    expect_register(CtrlAddress, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    expect_status(StatusCoreReset, 32'hFFFF_FFFF, "STATUS after power-on");
    clear_status();
    expect_status(32'h0, 32'hFFFF_FFFF, "STATUS cleared");
    expect_register(StateAddress, 32'h0, 32'hFFFF_FF0F, "STATE after reset");
    expect_register(ReleaseAddress, 32'h60, 32'hFFFF_FFFF, "RELEASE after reset");
    expect_register(NcoAddress, 32'h0, 32'hFFFF_FFFF, "NCO after reset");
    expect_register(BandAddress, 32'h0, 32'hFFFF_FFF0, "BAND after reset");
    expect_register(StoreAddress, 32'h0, 32'hFFFF_FFFB, "STORE after reset");

    // read-back and reserved bits
    write_register(CtrlAddress, 32'hFFFF_FFFC, 0, "CTRL reserved bits");
    expect_register(CtrlAddress, 32'h0, 32'hFFFF_FFFF, "CTRL reserved bits read 0");
    write_register(CtrlAddress, 32'h2, 0, "CTRL irq_enable");
    expect_register(CtrlAddress, 32'h2, 32'hFFFF_FFFF, "CTRL read-back");
    write_register(CtrlAddress, 32'h0, 0, "CTRL clear");
    write_register(ReleaseAddress, 32'hFFFF_FF5A, 0, "RELEASE write");
    expect_register(ReleaseAddress, 32'h5A, 32'hFFFF_FFFF, "RELEASE read-back");
    write_register(NcoAddress, 32'hFFFF_FFFE, 0, "NCO reserved bits");
    expect_register(NcoAddress, 32'h0, 32'hFFFF_FFFF, "NCO reserved bits read 0");
    write_register(StatusAddress, 32'h0, 0, "STATUS write of zeros");
    expect_status(32'h0, 32'hFFFF_FFFF, "STATUS unchanged by a write");
    write_register(IdAddress, 32'h0, 0, "ID write");
    expect_register(IdAddress, IdValue, 32'hFFFF_FFFF, "ID after a write");
    write_register(StateAddress, 32'hFFFF_FFFF, 0, "STATE write");
    expect_register(StateAddress, 32'h0, 32'hFFFF_FF0F, "STATE after a write");

    // sizes other than a word get ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error_transfer(1, CtrlAddress, 3'(size), "size");
      expect_error_transfer(1, ReleaseAddress, 3'(size), "size");
      expect_error_transfer(0, IdAddress, 3'(size), "size");
    end
    expect_error_transfer(1, CoefBase + 16'h8, 3'd1, "size");
    expect_error_transfer(0, TableBase + 16'h10, 3'd0, "size");
    expect_register(CtrlAddress, 32'h0, 32'hFFFF_FFFF, "CTRL after refused writes");
    expect_register(ReleaseAddress, 32'h5A, 32'hFFFF_FFFF, "RELEASE after refused writes");

    // outside the map
    unmapped = '{16'h0010, 16'h00FC, 16'h0110, 16'h0200, 16'h0FFC, 16'h1400, 16'h2000, 16'h3FFC,
                 16'h6000, 16'h8000, 16'hC000, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_error_transfer(1, unmapped[index], 3'd2, "unmapped");
      expect_error_transfer(0, unmapped[index], 3'd2, "unmapped");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error_transfer(1, CtrlAddress + 16'(offset), 3'd2, "misaligned");
      expect_error_transfer(0, ReleaseAddress + 16'(offset), 3'd2, "misaligned");
      expect_error_transfer(1, TableBase + 16'(offset), 3'd2, "misaligned");
    end
    expect_register(CtrlAddress, 32'h0, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    write_register(ReleaseAddress, 32'(release_point), 0, "release point");

    // full table load and read-back through every copy, with the oscillator stopped
    load_table();
    check_table_all("table read-back");

    // The power-on reset is a core reset, so the first swap needs every shadow word written
    // since then, the spare words included. Spare word 127 is left out, then given its lower
    // half only: both swaps are refused.
    decoy = (case_switch_band + 8) % CatalogueBands;
    for (int band = 0; band < StoreBands; band++) load_band(band, config_source(band, decoy));
    load_spare(StoreWords - SpareWord - 1);
    swap_store(1, "swap with spare word 127 never written");
    expect_register(StateAddress, 32'h0, 32'h0000_0004, "STATE store_valid after a refused swap");
    write_register(coef_address(StoreWords - 1, 0), spare_value(StoreWords - 1)[31:0], 0, "spare word 127 lower only");
    swap_store(1, "swap with spare word 127 written in its lower half only");
    write_register(coef_address(StoreWords - 1, 1), spare_value(StoreWords - 1)[63:32], 0, "spare word 127 upper");
    shadow_image[StoreWords - 1] = spare_value(StoreWords - 1);
    read_register(StoreAddress, store_before, 0, "STORE before the first swap");
    swap_store(0, "first swap of a complete shadow");
    expect_register(StoreAddress, {29'b0, ~store_before[2], 2'b10}, 32'h0000_0007, "STORE after the first swap");
    expect_register(StateAddress, 32'h4, 32'h0000_000F, "STATE store_valid");

    // R2-3: a core reset in the middle of an edit makes the store invalid again; after it
    // every band word is not enough while a spare word is unwritten
    load_band_words(SwitchStoreBand, case_switch_band, 4);
    core_reset_pulse(40);
    wait_bridge_ready("after a core reset");
    expect_status(StatusCoreReset, StatusCoreReset, "STATUS after a core reset");
    expect_register(StoreAddress, 32'h0, 32'h0000_0003, "STORE invalid after a core reset");
    expect_register(BandAddress, 32'h0, 32'h0000_00F0, "BAND active 0 after a core reset");
    load_band_words(SwitchStoreBand, case_switch_band, 4);
    swap_store(1, "swap after a core reset with four words written");
    for (int band = 0; band < StoreBands; band++) load_band(band, config_source(band, decoy));
    swap_store(1, "swap after a core reset with no spare word written");
    load_spare(StoreWords - SpareWord);
    read_register(StoreAddress, store_before, 0, "STORE before the swap");
    swap_store(0, "swap of a rewritten shadow");
    expect_register(StoreAddress, {29'b0, ~store_before[2], 2'b10}, 32'h0000_0007, "STORE after the swap");
    write_register(ReleaseAddress, 32'(release_point), 0, "release point");

    // the new shadow is a copy of the new active macro
    for (int band = 0; band < StoreBands; band += 2) check_band_readback(band, config_source(band, decoy), "copy-back");
    check_band_readback(CaseStoreBand, case_band, "copy-back");
    check_band_readback(StoreBands - 1, config_source(StoreBands - 1, decoy), "copy-back");
    check_spare_readback("copy-back");

    // first and last words of the map: band 0 word 0, band 5 word 19, spare words 120 and 127
    probe_store_word(0, "first store word");
    probe_store_word(SpareWord - 1, "store band 5 word 19");
    probe_store_word(SpareWord, "spare word 120");
    probe_store_word(StoreWords - 1, "spare word 127");

    // a lower half alone leaves the stored word as it was (DR-8)
    word = BandWords * (StoreBands - 1) + 2;
    word_value = shadow_image[word];
    write_register(coef_address(word, 0), ~word_value[31:0], 0, "lower half alone");
    expect_register(coef_address(word, 0), word_value[31:0], 32'hFFFF_FFFF, "lower half after a lower-only write");
    expect_register(coef_address(word, 1), word_value[63:32], 32'hFFFF_FFFF, "upper half after a lower-only write");
    write_register(coef_address(word, 1), ~word_value[63:32], 0, "upper half");
    expect_register(coef_address(word, 0), ~word_value[31:0], 32'hFFFF_FFFF, "lower half after the upper write");
    expect_register(coef_address(word, 1), ~word_value[63:32], 32'hFFFF_FFFF, "upper half after the upper write");
    write_store_word(word, word_value, "restore");

    // DR-7: write band 3, swap, write band 5, swap; band 3 must keep its new set
    load_band(SwitchStoreBand, case_switch_band);
    swap_store(0, "second swap");
    load_band(StoreBands - 1, 6);
    swap_store(0, "third swap");
    check_band_readback(SwitchStoreBand, case_switch_band, "store band 3 after two swaps");
    check_band_readback(StoreBands - 1, 6, "store band 5 after two swaps");
    load_band(StoreBands - 1, StoreBands - 1);
    swap_store(0, "fourth swap");
    swap_store(0, "fifth swap");

    // a COEF read issued right after a swap waits for the copy, so it returns what the swap
    // made active; the last store word is marked since it is copied last
    word_value = ~shadow_image[StoreWords - 1];
    write_register(coef_address(StoreWords - 1, 0), word_value[31:0], 0, "last store word marked, lower");
    write_register(coef_address(StoreWords - 1, 1), word_value[63:32], 0, "last store word marked, upper");
    write_register(StoreAddress, 32'h1, 0, "swap of the marked word");
    expect_register(coef_address(StoreWords - 1, 1), word_value[63:32], 32'hFFFF_FFFF, "COEF upper half read right after a swap");
    expect_register(coef_address(StoreWords - 1, 0), word_value[31:0], 32'hFFFF_FFFF, "COEF lower half read after a swap");
    write_store_word(StoreWords - 1, shadow_image[StoreWords - 1], "last store word restored");
    swap_store(0, "swap of the restored word");
    check_spare_readback("spare words restored");
    check_band_readback(SwitchStoreBand, case_switch_band, "store band 3 before the switch");

    // band, oscillator, table access refused while it runs
    select_band(CaseStoreBand);
    expect_register(BandAddress, {23'b0, 1'b0, 4'(CaseStoreBand), 4'(CaseStoreBand)}, 32'hFFFF_FFFF, "BAND read-back");
    refused_band_requests("band in force");
    write_register(NcoAddress, 32'hFFFF_FFFF, 0, "oscillator run");
    expect_register(NcoAddress, 32'h1, 32'hFFFF_FFFF, "NCO read-back");
    write_register(TableBase + 16'(4 * 77), ~table_entries[77], 1, "table write with the oscillator running");
    read_register(TableBase + 16'(1024 * 3 + 4 * 77), data, 1, "table read with the oscillator running");
    wait_aligned(4'hF, "config");
    clear_status();

    // traffic on the case's first band, then a switch to band 3 at the case's group
    multiframe = multiframe_at(cycle) + 2;
    place_stream(multiframe);
    enable_link_for(multiframe);
    expect_release(multiframe, boundary_edge(multiframe - 1), 0, "config release", found_edge);
    if (found_edge < 0) return;
    expect_register(StateAddress, 32'h1, 32'h1, "STATE released");
    switch_index = (case_switch_group + release_point + Latency - SwitchDelay) / MultiframeCycles;
    if (switch_index * MultiframeCycles + SwitchDelay - release_point - Latency != case_switch_group || switch_index < 3) begin
      fail($sformatf("case %s: switch group %0d is not 12 cycles after a boundary", case_name, case_switch_group));
      return;
    end
    switch_multiframe = multiframe + switch_index;

    // table accesses in traffic are refused and leave the codes alone
    for (int entry = 0; entry < 4; entry++) begin
      write_register(TableBase + 16'(1024 * entry + 4 * (100 + entry)), 32'hA5A5_0000 + entry, 1,
                     "table write in traffic");
      read_register(TableBase + 16'(1024 * (7 - entry) + 4 * entry), data, 1, "table read in traffic");
      expect_error_transfer(1, CoefBase + 16'h4, 3'd0, "size in traffic");
    end

    // the refused requests reach the core before the switch's prefetch starts, so an accepted
    // one would replace the pending band
    wait_until(boundary_edge(switch_multiframe - 2) + 64);
    write_register(BandAddress, 32'(SwitchStoreBand), 0, "band switch request");
    expect_register(BandAddress, {23'b0, 1'b1, 4'(CaseStoreBand), 4'(SwitchStoreBand)}, 32'h0000_01FF, "BAND pending");
    refused_band_requests("switch pending");
    checks++;
    if (cycle >= boundary_edge(switch_multiframe - 1))
      fail($sformatf("config: the refused BAND requests ended at cycle %0d, after the prefetch began at %0d",
                     cycle, boundary_edge(switch_multiframe - 1)));
    check_groups(found_edge, 0, 0, case_groups, "config traffic and switch");
    expect_register(BandAddress, {23'b0, 1'b0, 4'(SwitchStoreBand), 4'(SwitchStoreBand)}, 32'h0000_01FF, "BAND after the switch");
    expect_status(32'h0, 32'h3FFF, "STATUS after config traffic");

    // stopping the oscillator stops the link without an error; the refused table writes
    // touched nothing
    write_register(NcoAddress, 32'h0, 0, "oscillator stop");
    wait_cycles(40);
    check_idle(cycle, cycle + 64, "oscillator stopped");
    expect_status(32'h0, 32'h0FFF, "STATUS after the oscillator stopped");
    expect_register(StateAddress, 32'h0, 32'h1, "STATE not released with the oscillator stopped");
    check_table_entry(7, 77, table_entries[77], "entry after a refused write");
    for (int entry = 0; entry < 4; entry++)
      check_table_entry(entry, 100 + entry, table_entries[100 + entry], "entry after a refused write in traffic");

    // A request during a prefetch waits through other accesses and keeps its own band. One
    // during the prefetch of a queued band waits again, and a second replaces it.
    multiframe = multiframe_at(cycle) + 2;
    wait_until(boundary_edge(multiframe - 1) + 64);
    write_register(BandAddress, 32'h4, 0, "band request 4");
    wait_until(boundary_edge(multiframe) + 8);
    write_register(BandAddress, 32'h5, 0, "band request 5 during the prefetch of 4");
    expect_register(BandAddress, {23'b0, 1'b1, 4'(SwitchStoreBand), 4'h5}, 32'h0000_01FF, "BAND with band 5 queued");
    band_queue_traffic("band 5 queued");
    checks++;
    if (cycle >= boundary_edge(multiframe + 1))
      fail($sformatf("config: the accesses behind band 5 ended at cycle %0d, after the apply at %0d",
                     cycle, boundary_edge(multiframe + 1)));
    wait_until(boundary_edge(multiframe + 1) + 16);
    expect_register(BandAddress, 32'h145, 32'h0000_01FF, "BAND after the switch to 4, band 5 pending");
    wait_until(boundary_edge(multiframe + 2) + 8);
    write_register(BandAddress, 32'h1, 0, "band request 1 during the prefetch of 5");
    write_register(BandAddress, 32'h2, 0, "band request 2 replacing 1");
    band_queue_traffic("band 2 queued");
    checks++;
    if (cycle >= boundary_edge(multiframe + 3))
      fail($sformatf("config: the accesses behind band 2 ended at cycle %0d, after the apply at %0d",
                     cycle, boundary_edge(multiframe + 3)));
    wait_until(boundary_edge(multiframe + 3) + 16);
    expect_register(BandAddress, 32'h152, 32'h0000_01FF, "BAND after the queued switch to 5");
    wait_until(boundary_edge(multiframe + 4) + 16);
    expect_register(BandAddress, 32'h152, 32'h0000_01FF, "BAND during the prefetch of 2");
    wait_until(boundary_edge(multiframe + 5) + 16);
    expect_register(BandAddress, 32'h022, 32'h0000_01FF, "BAND after the switch to 2 that replaced 1");

    print_latency_figures(0);
  endtask

  // core reset alone, released away from a clock edge
  task automatic core_reset_pulse(input int length);
    #((1 + random_below(core_ps - 2)) * 1ps);
    core_rst_n = 0;
    wait_cycles(length);
    #((1 + random_below(core_ps - 2)) * 1ps);
    core_rst_n = 1;
    wait_cycles(3);
  endtask

  // after a core reset, core registers answer ERROR until the bridge is idle again
  task automatic wait_bridge_ready(input string what);
    logic [31:0] data;
    logic error;
    error = 1;
    for (int poll = 0; poll < 50 && error; poll++) begin
      u_ahb.read_word(ReleaseAddress, data, error);
      if (error) wait_hclk(4);
    end
    checks++;
    if (error) fail($sformatf("%s: core registers still answer ERROR", what));
  endtask

  task automatic run_band_switch();
    longint multiframe;
    longint found_edge;
    int switch_index;
    watchdog_cycles = 60000;
    bring_up("band_switch");
    if (case_samples == 0) return;
    if (case_switch_band < 0) begin
      fail("case band_switch has no switch");
      return;
    end
    switch_index = (case_switch_group + release_point + Latency - SwitchDelay) / MultiframeCycles;
    if (switch_index * MultiframeCycles + SwitchDelay - release_point - Latency != case_switch_group || switch_index < 3) begin
      fail($sformatf("case %s: switch group %0d is not 12 cycles after a boundary", case_name, case_switch_group));
      return;
    end
    multiframe = multiframe_at(cycle) + 2;
    place_stream(multiframe);
    enable_link_for(multiframe);
    expect_release(multiframe, boundary_edge(multiframe - 1), 0, "band_switch release", found_edge);
    if (found_edge < 0) return;
    wait_until(boundary_edge(multiframe + switch_index - 2) + 64);
    write_register(BandAddress, 32'(store_band_of(case_switch_band)), 0, "band switch request");
    check_groups(found_edge, 0, 0, case_groups, "band switch");
    expect_register(BandAddress, {23'b0, 1'b0, 4'(store_band_of(case_switch_band)), 4'(store_band_of(case_switch_band))},
                    32'h0000_01FF, "BAND after the switch");
    expect_status(32'h0, 32'h3FFF, "STATUS after the band switch");
    print_latency_figures(0);
  endtask

  longint last_stop_edge = -1;

  // Codes follow the model from found_edge until they turn idle, and stay idle through
  // until_edge; the turn must come no later than deadline.
  task automatic expect_stop_body(input longint found_edge, input int start, input longint deadline,
                             input longint until_edge, input string what);
    longint stop_edge;
    longint group;
    logic [31:0] seen;
    stop_edge = -1;
    for (longint tick = found_edge; tick <= until_edge; tick++) begin
      wait_captured(tick);
      seen = u_monitor.group_at(tick);
      group = tick - found_edge;
      groups_checked++;
      if (stop_edge >= 0) begin
        if (seen != 32'h0) begin
          fail($sformatf("%s: cycle %0d carries %08h after the codes turned idle at %0d", what, tick, seen, stop_edge));
          return;
        end
      end else if (group >= case_groups) begin
        if (seen != 32'h0) begin
          fail($sformatf("%s: codes still not idle after the case's %0d groups (cycle %0d)", what, case_groups, tick));
          return;
        end
        stop_edge = tick;
      end else if (seen !== expected[start * case_groups + int'(group)]) begin
        if (seen != 32'h0) begin
          fail($sformatf("%s: cycle %0d (group %0d, after released sample %0d of lane %0d) carries %08h, neither the model's %08h nor the idle code",
                         what, tick, group, group, group % 4, seen, expected[start * case_groups + int'(group)]));
          wait_captured(tick + 6);
          for (longint later = tick - 2; later <= tick + 6 && later - found_edge < case_groups; later++)
            $display("  cycle %0d group %0d: %08h, model %08h", later, later - found_edge, u_monitor.group_at(later),
                     expected[start * case_groups + int'(later - found_edge)]);
          return;
        end
        stop_edge = tick;
      end
    end
    checks++;
    last_stop_edge = stop_edge;
    if (stop_edge < 0 || stop_edge > deadline)
      fail($sformatf("%s: codes did not turn idle by cycle %0d (turned at %0d)", what, deadline, stop_edge));
    else
      note($sformatf("%s: codes idle from cycle %0d", what, stop_edge));
  endtask

  // link restart without lane resets; returns the found release
  task automatic restart_quiet(input string what, output longint found_edge, output int start);
    longint from_edge;
    longint from_boundary;
    set_link(0);
    wait_cycles(30 + random_below(100));
    clear_status();
    from_edge = cycle;
    set_link(1);
    await_release(from_edge, from_edge + 1100, what, found_edge, start);
    if (found_edge < 0) return;
    record_latency(found_edge, start, what, from_boundary);
    check_groups(found_edge, start, 0, 64, what);
  endtask

  function automatic longint lane_word_index(input int lane);
    case (lane)
      0: return u_lane0.word_index;
      1: return u_lane1.word_index;
      2: return u_lane2.word_index;
      default: return u_lane3.word_index;
    endcase
  endfunction

  task automatic expect_irq(input logic level, input string what);
    wait_hclk(6);
    checks++;
    if (irq !== level) fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // one lane fault after release: its flag, irq, the idle code until the next restart
  task automatic lane_fault(input string what, input int lane, input logic [31:0] flag, input int kind);
    longint found_edge;
    longint fault_edge;
    int start;
    restart_quiet({what, " release"}, found_edge, start);
    if (found_edge < 0) return;
    fault_edge = cycle;
    case (kind)
      0: begin
        fault_word[lane] = lane_word_index(lane) + 10 + random_below(40);
        fault_flip[lane] = 46'h1 << 33;
      end
      1: begin
        fault_word[lane] = lane_word_index(lane) + 10 + random_below(40);
        fault_flip[lane] = 46'h1 << (35 + random_below(6));
      end
      2: begin
        fault_word[lane] = (lane_word_index(lane) / 64 + 1) * 64 + 1 + random_below(62);
        fault_flip[lane] = 46'h1 << 32;
      end
      3: rx_adjust_ps[lane] = -core_ps;
      4: begin
        gap_word[lane] = lane_word_index(lane) + 10;
        gap_length[lane] = 40;
      end
      5: rx_adjust_ps[lane] = core_ps / 2;
      7: begin
        fault_word[lane] = ((lane_word_index(lane) + 10) / 64 + 1) * 64 - 1;
        fault_flip[lane] = 46'h1 << 33;
      end
      default: begin
        while (lane_word_index(lane) % 64 < 36) @(posedge rx_clk[lane]);
        #((1 + random_below(core_ps)) * 1ps);
        rx_rst_n[lane] = 0;
        wait_cycles(12);
        rx_rst_n[lane] = 1;
      end
    endcase
    expect_stop(found_edge, start, fault_edge + 380, fault_edge + 700, what);
    rx_adjust_ps[lane] = 0;
    if (kind == 7) begin
      // the marker right after the faulty word starts the lane again at once
      while (lane_word_index(lane) < fault_word[lane] + 13) @(negedge rx_clk[lane]);
      expect_register(StateAddress, 32'h10 << lane, 32'h10 << lane, {what, ", lane aligned on the next word"});
    end
    expect_status(flag, flag, {what, " STATUS"});
    expect_irq(1, what);
    // the cause holds until a restart, so clearing does not stick
    write_register(StatusAddress, flag, 0, "clear with the cause present");
    expect_status(flag, flag, {what, " STATUS after a clear with the cause present"});
    if (kind == 3 || kind == 4 || kind == 5) begin
      lane_relock[lane]++;
      wait_cycles(600);
    end
    set_link(0);
    wait_cycles(40);
    expect_status(flag, flag, {what, " STATUS kept after the link stopped"});
    clear_status();
    expect_status(32'h0, 32'h0FFF, {what, " STATUS cleared after the link stopped"});
    expect_irq(0, what);
    fault_word[lane] = -1;
    gap_length[lane] = 0;
  endtask

  task automatic run_lane_errors();
    longint found_edge;
    int start;
    watchdog_cycles = 60000;
    load_case("restarts");
    power_on(default_offset_ps());
    if (case_samples == 0) return;
    // lane 3 arrives last, with the least margin against underflow
    for (int lane = 0; lane < 4; lane++) lane_delay_ps[lane] = lane * 7 * rx_period_ps();
    relock_lanes();
    release_point = case_point;
    clear_status();
    load_table();
    start_datapath(case_band);
    wait_aligned(4'hF, "lane_errors");
    place_stream(0);
    irq_enable = 1;

    lane_fault("framing error in the lane field", 0, 32'h1 << 8, 0);
    lane_fault("framing error in the word field", 1, 32'h1 << 9, 1);
    lane_fault("marker out of place", 2, 32'h1 << 10, 2);
    lane_fault("overflow of a fast lane", 0, 32'h1 << 0, 3);
    lane_fault("underflow of a paused lane", 1, 32'h1 << 5, 4);
    lane_fault("underflow of a drifting lane", 3, 32'h1 << 7, 5);
    lane_fault("lane reset late in a multiframe", 3, 32'h1 << 11, 6);
    lane_fault("framing error on the word before a marker", 1, 32'h1 << 9, 7);

    // with irq disabled the flag is still kept
    irq_enable = 0;
    restart_quiet("irq disabled", found_edge, start);
    fault_word[1] = lane_word_index(1) + 20;
    fault_flip[1] = 46'h1 << 34;
    wait_cycles(400);
    expect_status(32'h200, 32'h200, "flag with irq disabled");
    expect_irq(0, "irq disabled");
    fault_word[1] = -1;
    set_link(0);
    wait_cycles(40);
    clear_status();
    irq_enable = 1;
    restart_quiet("after the faults", found_edge, start);
    if (found_edge < 0) return;

    // lane 0 arrives first, so it can hold one word back mid multiframe and the codes stay
    // as the model's
    gap_word[0] = lane_word_index(0) + 6;
    if (gap_word[0] % 64 == 0) gap_word[0]++;
    gap_length[0] = 1;
    check_groups(found_edge, start, 64, 256, "one word held back on lane 0");
    expect_status(32'h0, 32'h0FFF, "STATUS after a word held back on lane 0");
    gap_word[0] = -1;
    gap_length[0] = 0;
    print_latency_figures(0);
  endtask

  longint last_found_edge = -1;
  int last_start = 0;

  // release checked for latency and count groups, from a link enabled at from_edge
  task automatic follow_release(input longint from_edge, input int count, input string what);
    longint from_boundary;
    await_release(from_edge, from_edge + 1400, what, last_found_edge, last_start);
    if (last_found_edge < 0) return;
    record_latency(last_found_edge, last_start, what, from_boundary);
    check_groups(last_found_edge, last_start, 0, count, what);
  endtask

  task automatic no_release_for(input int multiframes, input string what);
    longint from_edge;
    from_edge = cycle;
    check_idle(from_edge, from_edge + multiframes * MultiframeCycles + Latency, what);
    expect_register(StateAddress, 32'h0, 32'h1, {what, ", STATE not released"});
  endtask

  // A core reset alone in traffic. It is released so that its third rising edge, the first
  // cycle out of reset, is a boundary of the transmitter, and the only strobe is sampled on
  // that edge; the release latency then shows that the strobe was taken.
  task automatic core_reset_in_traffic();
    longint assert_edge;
    longint first_edge;
    longint idle_from;
    logic [31:0] data;
    logic error;
    assert_edge = cycle + 10;
    strobe_on = 0;
    wait_until(assert_edge);
    before_next_edge();
    core_rst_n = 0;
    wait_cycles(6);
    expect_register(StateAddress, 32'h2, 32'h3, "STATE in core reset");
    expect_status(StatusCoreReset, StatusCoreReset, "STATUS in core reset");
    read_register(ReleaseAddress, data, 1, "core register read in core reset");
    write_register(ReleaseAddress, 32'h33, 1, "core register write in core reset");
    write_register(BandAddress, 32'h2, 1, "band request in core reset");
    expect_register(CtrlAddress, {30'b0, irq_enable, 1'b1}, 32'h3, "CTRL kept in core reset");
    // codes already in the pipeline may still leave; from the LATENCY-th edge after the fall
    // the codes are idle
    expect_stop(last_found_edge, last_start, assert_edge + Latency, cycle, "core reset");
    idle_from = cycle;

    first_edge = tx_boundary_edge(multiframe_at(cycle) + 1);
    boundary_phase = tx_boundary_phase;
    strobe_extra = first_edge - 1;
    wait_until(first_edge - 3);
    before_next_edge();
    core_rst_n = 1;

    // the first access after the reset ends is an ERROR or is performed
    wait_until(first_edge);
    u_ahb.write_word(ReleaseAddress, 32'h61, error);
    wait_bridge_ready("after a core reset in traffic");
    expect_register(ReleaseAddress, error ? 32'h60 : 32'h61, 32'hFFFF_FFFF, "first access after a core reset");
    expect_register(StateAddress, 32'h0, 32'h7, "STATE after a core reset");
    expect_register(BandAddress, 32'h0, 32'h0000_00F0, "BAND active after a core reset");
    check_idle(idle_from, cycle, "after a core reset");

    // the link is still enabled; with the oscillator running, nothing is released while the
    // store is invalid, nor with a valid store before a band has been switched in
    write_register(NcoAddress, 32'h1, 0, "oscillator run with the store invalid");
    wait_aligned(4'hF, "store invalid");
    no_release_for(2, "store invalid after a core reset");
    write_register(NcoAddress, 32'h0, 0, "oscillator stop");
    set_link(0);
    load_store();
    swap_store(0, "swap after a core reset");
    write_register(NcoAddress, 32'h1, 0, "oscillator run with no band in force");
    set_link(1);
    no_release_for(2, "no band in force after a core reset");
    write_register(NcoAddress, 32'h0, 0, "oscillator stop");

    set_link(0);
    start_datapath(case_band);
    clear_status();
    wait_aligned(4'hF, "after a core reset");
    set_link(1);
    follow_release(cycle, 128, "release after a core reset");
    strobe_on = 1;
  endtask

  // A lane reset after release is an error. Its release is timed so that the next marker is
  // sampled on edge marker_edge after the reset rises: missed on the first two, taken on the third.
  task automatic lane_reset_in_traffic(input int lane, input int marker_edge);
    string what;
    longint marker;
    logic [31:0] data;
    bit missed;
    missed = marker_edge < 3;
    what = $sformatf("lane %0d reset, marker on edge %0d after the reset rises", lane, marker_edge);
    wait_cycles(100 + random_below(200));
    #((1 + random_below(core_ps)) * 1ps);
    rx_rst_n[lane] = 0;
    expect_stop(last_found_edge, last_start, cycle + 300, cycle + 400, what);
    expect_status(32'h1 << (8 + lane), 32'h1 << (8 + lane), {what, " STATUS"});
    set_link(0);
    wait_cycles(40);

    @(negedge rx_clk[lane]);
    marker = (lane_word_index(lane) / 64 + 1) * 64;
    if (marker - lane_word_index(lane) < 8) marker += 64;
    while (lane_word_index(lane) != marker - (marker_edge - 1)) @(negedge rx_clk[lane]);
    @(posedge rx_clk[lane]);
    #((1 + random_below(core_ps)) * 1ps);
    rx_rst_n[lane] = 1;

    // 24 words after that marker the lane is aligned only if it took the marker
    while (lane_word_index(lane) < marker + 24) @(negedge rx_clk[lane]);
    read_register(StateAddress, data, 0, what);
    reads_checked++;
    if (data[4 + lane] !== !missed)
      fail($sformatf("%s: STATE %08h 24 words after the marker, lane aligned should be %0d", what, data, !missed));
    if (missed) begin
      while (lane_word_index(lane) < marker + 64 + 24) @(negedge rx_clk[lane]);
      expect_register(StateAddress, 32'hF0, 32'hF0, {what, ", aligned on the next marker"});
    end
    clear_status();
    set_link(1);
    follow_release(cycle, 128, {what, ", release"});
  endtask

  // hresetn alone in traffic stops the link; a write in the first cycle after it restarts it
  task automatic hreset_in_traffic();
    int completed;
    logic [31:0] data;
    longint reset_edge;
    wait_cycles(200);
    @(posedge hclk);
    set_hresetn(0);
    reset_edge = cycle;
    u_ahb.write_in_reset(CtrlAddress, 32'h2);
    wait_hclk(2);
    @(posedge hclk);
    set_hresetn(1);
    u_ahb.beat_data[0] = 32'h1;
    u_ahb.burst(1, CtrlAddress, 1, 3'd0, 3'd2, 1, completed);
    checks++;
    if (completed != 1 || u_ahb.beat_error[0])
      fail("write in the first cycle after hresetn was not accepted");
    expect_register(CtrlAddress, 32'h1, 32'hFFFF_FFFF, "CTRL after the first-cycle write");
    expect_status(32'h0, 32'h0FFF, "STATUS after hresetn");
    expect_stop(last_found_edge, last_start, reset_edge + 60, reset_edge + 150, "hresetn in traffic");
    follow_release(last_stop_edge, 128, "release after hresetn");
  endtask

  task automatic run_resets();
    watchdog_cycles = 100000;
    bring_up("restarts");
    if (case_samples == 0) return;
    place_stream(0);
    enable_link_for(multiframe_at(cycle) + 2);
    follow_release(cycle, 256, "first release");
    if (last_found_edge < 0) return;
    core_reset_in_traffic();
    lane_reset_in_traffic(0, 1);
    lane_reset_in_traffic(1, 2);
    lane_reset_in_traffic(2, 3);
    lane_reset_in_traffic(3, 2);
    lane_reset_in_traffic(0, 2);
    hreset_in_traffic();
    print_latency_figures(0);
  endtask

  // link restarts without lane resets, at random points of the pointers' count
  task automatic run_pointer_jump();
    longint found_edge;
    int start;
    watchdog_cycles = 60000;
    bring_up("restarts");
    if (case_samples == 0) return;
    place_stream(0);
    enable_link_for(multiframe_at(cycle) + 2);
    follow_release(cycle, 128, "first release");
    for (int index = 0; index < 16; index++) begin
      wait_cycles(random_below(400));
      restart_quiet($sformatf("restart %0d without lane reset", index), found_edge, start);
      expect_status(32'h0, 32'h0FFF, "STATUS after a restart without lane reset");
    end
    print_latency_figures(1);
  endtask

  // Outcome of a table write met by a core reset: OKAY means written once; ERROR means not
  // written, except that a write the core performed just before its reset may have lost its
  // acknowledge, which is possible only when the reset fell after the transfer's address
  // phase. Either way a later write stands.
  task automatic judge_bridged_write(input int entry, input logic [31:0] old_value, input logic [31:0] value,
                                     input bit answered_ok, input bit performed_possible, input string what);
    logic [31:0] data;
    logic [31:0] later;
    logic error;
    wait_bridge_ready(what);
    read_table((entry + 3) % 8, entry, data, error);
    reads_checked++;
    checks++;
    if (error) fail($sformatf("%s: read-back refused", what));
    else if (answered_ok && data !== value)
      fail($sformatf("%s: answered OKAY but the entry reads %08h, not %08h", what, data, value));
    else if (!answered_ok && data !== old_value && !(performed_possible && data === value))
      fail($sformatf("%s: answered ERROR but the entry reads %08h, not the old %08h", what, data, old_value));
    later = old_value ^ 32'h00C3_3C00;
    write_register(TableBase + 16'(4 * entry), later, 0, {what, ", later write"});
    wait_cycles(120);
    check_table_entry((entry + 5) % 8, entry, later, {what, ", no replay"});
  endtask

  // DR-9: a write whose address phase is in hclk cycle offset after core_rst_n falls
  // (0: the cycle of the fall)
  task automatic write_after_core_reset_falls(input int offset, input int entry);
    logic [31:0] old_value;
    logic [31:0] value;
    logic error;
    int completed;
    longint fall_ps;
    string what;
    what = $sformatf("table write %0d hclk cycles after core_rst_n falls", offset);
    read_table(entry % 8, entry, old_value, error);
    value = old_value ^ 32'h5A5A_0000 ^ 32'(offset + 8);
    fall_ps = u_ahb.HoldPs + 100 + random_below(hclk_ps - u_ahb.HoldPs - 200);
    u_ahb.beat_data[0] = value;
    @(posedge hclk);
    if (offset == 0) begin
      fork
        u_ahb.burst(1, TableBase + 16'(4 * entry), 1, 3'd0, 3'd2, 1, completed);
        begin
          #(fall_ps * 1ps);
          core_rst_n = 0;
        end
      join
    end else begin
      #(fall_ps * 1ps);
      core_rst_n = 0;
      wait_hclk(offset);
      u_ahb.burst(1, TableBase + 16'(4 * entry), 1, 3'd0, 3'd2, 1, completed);
    end
    note($sformatf("%s: %s", what, u_ahb.beat_error[0] ? "ERROR" : "OKAY"));
    wait_hclk(20);
    #((1 + random_below(hclk_ps - 2)) * 1ps);
    core_rst_n = 1;
    judge_bridged_write(entry, old_value, value, completed == 1 && !u_ahb.beat_error[0], 0, what);
  endtask

  // core reset of length_ps falling delay_ps after a table write's address phase began
  task automatic core_reset_during_write(input longint delay_ps, input longint length_ps, input int entry);
    logic [31:0] old_value;
    logic [31:0] value;
    logic error;
    int completed;
    string what;
    what = $sformatf("core reset of %0d ps, %0d ps into a table write", length_ps, delay_ps);
    read_table(entry % 8, entry, old_value, error);
    value = old_value ^ 32'h0000_A5A5 ^ 32'(delay_ps);
    u_ahb.beat_data[0] = value;
    @(posedge hclk);
    fork
      u_ahb.burst(1, TableBase + 16'(4 * entry), 1, 3'd0, 3'd2, 1, completed);
      begin
        #((u_ahb.HoldPs + delay_ps) * 1ps);
        core_rst_n = 0;
        #(length_ps * 1ps);
        core_rst_n = 1;
      end
    join
    note($sformatf("%s: %s", what, u_ahb.beat_error[0] ? "ERROR" : "OKAY"));
    judge_bridged_write(entry, old_value, value, completed == 1 && !u_ahb.beat_error[0], 1, what);
  endtask

  // hresetn while a table access waits; the access is performed at most once, and an access
  // in the first cycle after hresetn is taken and performed
  task automatic hreset_with_access(input logic write, input logic first_write, input int entry);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] neighbour;
    logic [31:0] data;
    logic error;
    int completed;
    string what;
    what = $sformatf("hresetn with a table %s waiting, %s in the first cycle", write ? "write" : "read",
                     first_write ? "write" : "read");
    read_table(0, entry, old_value, error);
    read_table(1, entry + 1, neighbour, error);
    value = ~old_value;
    u_ahb.beat_data[0] = value;
    fork
      u_ahb.burst(write, TableBase + 16'(4 * entry), 1, 3'd0, 3'd2, 0, completed);
      begin
        wait_hclk(3 + random_below(4));
        set_hresetn(0);
      end
    join
    wait_hclk(2);
    @(posedge hclk);
    set_hresetn(1);
    u_ahb.beat_data[0] = ~neighbour;
    u_ahb.burst(first_write, TableBase + 16'(1024 * 2 + 4 * (entry + 1)), 1, 3'd0, 3'd2, 1, completed);
    checks++;
    if (completed != 1 || u_ahb.beat_error[0])
      fail($sformatf("%s: the access in the first cycle after hresetn was not taken", what));
    else if (!first_write && u_ahb.beat_data[0] !== neighbour)
      fail($sformatf("%s: the first read after hresetn returned %08h, entry holds %08h", what, u_ahb.beat_data[0], neighbour));
    if (first_write) check_table_entry(5, entry + 1, ~neighbour, {what, ", first-cycle write performed"});
    read_table(4, entry, data, error);
    reads_checked++;
    if (error || data !== old_value && !(write && data === value))
      fail($sformatf("%s: entry reads %08h, neither old %08h nor the write's %08h", what, data, old_value, value));
    write_register(TableBase + 16'(4 * entry), old_value ^ 32'h0F0F_0000, 0, {what, ", later write"});
    wait_cycles(120);
    check_table_entry(6, entry, old_value ^ 32'h0F0F_0000, {what, ", no replay"});
    write_register(CtrlAddress, 32'h0, 0, "CTRL after hresetn");
  endtask

  // accesses while the core is held in reset get ERROR and touch nothing; the first write
  // after the handshake is idle again gets OKAY
  task automatic accesses_in_long_core_reset();
    logic [31:0] data;
    int completed;
    #((1 + random_below(core_ps - 2)) * 1ps);
    core_rst_n = 0;
    wait_hclk(4);
    for (int index = 0; index < 4; index++) begin
      write_register(TableBase + 16'(4 * (200 + index)), 32'hDEAD_0000 + index, 1, "table write in core reset");
      read_register(ReleaseAddress, data, 1, "RELEASE read in core reset");
      write_register(CoefBase + 16'(8 * index), 32'h1234_0000, 1, "store write in core reset");
    end
    expect_register(StateAddress, 32'h2, 32'h2, "STATE core_in_reset");

    // hresetn with the core still in reset: a table write in the first cycle after it gets
    // ERROR and stays unperformed once the core leaves reset
    @(posedge hclk);
    set_hresetn(0);
    wait_hclk(2);
    @(posedge hclk);
    set_hresetn(1);
    u_ahb.beat_data[0] = table_entries[205] ^ 32'h0001_0000;
    u_ahb.burst(1, TableBase + 16'(4 * 205), 1, 3'd0, 3'd2, 1, completed);
    checks++;
    if (completed == 1 && !u_ahb.beat_error[0])
      fail("table write in the first cycle after hresetn got OKAY with the core in reset");
    wait_hclk(8);

    core_rst_n = 1;
    wait_bridge_ready("after a long core reset");
    write_register(TableBase + 16'(4 * 210), table_entries[210] ^ 32'h1, 0, "first table write after a core reset");
    for (int index = 0; index < 4; index++)
      check_table_entry(index, 200 + index, table_entries[200 + index], "entry after writes in core reset");
    check_table_entry(3, 210, table_entries[210] ^ 32'h1, "first table write after a core reset");
    check_table_entry(6, 205, table_entries[205], "entry after a refused write in the first cycle after hresetn");
  endtask

  // hresetn for one hclk edge, delay cycles after a table write's address phase, then a write
  // in the first cycle after it; the first is performed at most once, the second exactly
  // when it gets OKAY
  task automatic short_hreset_after_write(input int delay, input int entry);
    logic [31:0] first_old;
    logic [31:0] second_old;
    logic [31:0] data;
    logic error;
    int completed;
    string what;
    what = $sformatf("one-edge hresetn %0d cycles into a table write", delay);
    read_table(1, entry, first_old, error);
    read_table(2, entry + 1, second_old, error);
    u_ahb.beat_data[0] = ~first_old;
    fork
      u_ahb.burst(1, TableBase + 16'(4 * entry), 1, 3'd0, 3'd2, 0, completed);
      begin
        @(posedge hclk);
        wait_hclk(delay);
        set_hresetn(0);
        @(posedge hclk);
        #1ps;
        set_hresetn(1);
      end
    join
    u_ahb.beat_data[0] = ~second_old;
    u_ahb.burst(1, TableBase + 16'(4 * (entry + 1)), 1, 3'd0, 3'd2, 1, completed);
    note($sformatf("%s: write in the first cycle after it %s", what, completed == 1 && !u_ahb.beat_error[0] ? "OKAY" : "ERROR"));
    wait_bridge_ready(what);
    read_table(3, entry, data, error);
    reads_checked++;
    if (error || data !== first_old && data !== ~first_old)
      fail($sformatf("%s: entry reads %08h, neither old %08h nor the write's %08h", what, data, first_old, ~first_old));
    if (completed == 1 && !u_ahb.beat_error[0])
      check_table_entry(4, entry + 1, ~second_old, {what, ", write in the first cycle answered OKAY"});
    else
      check_table_entry(4, entry + 1, second_old, {what, ", write in the first cycle answered ERROR"});
    write_register(CtrlAddress, 32'h0, 0, "CTRL after hresetn");
  endtask

  // The same with a COEF read that waits for a store copy, so the core is still busy with the
  // withdrawn read when the read in the first cycle after hresetn is taken. That read must
  // return its own word or get ERROR.
  task automatic short_hreset_in_copy(input int delay, input int shift, input int first_word, input int second_word);
    logic [31:0] data;
    int completed;
    string what;
    what = $sformatf("one-edge hresetn %0d cycles into a COEF read during a copy", delay);
    write_register(StoreAddress, 32'h1, 0, {what, ", swap"});
    // The withdrawn read is still unseen by the hclk side only in some phases of core_clk
    // against hclk. Sixteen hclk periods are 45 core periods, so shifts of 0 to 44 core
    // cycles visit every phase.
    wait_cycles(shift);
    fork
      u_ahb.burst(0, CoefBase + 16'(8 * first_word), 1, 3'd0, 3'd2, 0, completed);
      begin
        @(posedge hclk);
        wait_hclk(delay);
        set_hresetn(0);
        @(posedge hclk);
        #1ps;
        set_hresetn(1);
      end
    join
    u_ahb.burst(0, CoefBase + 16'(8 * second_word), 1, 3'd0, 3'd2, 1, completed);
    data = u_ahb.beat_data[0];
    checks++;
    reads_checked++;
    note($sformatf("%s: read in the first cycle after it %s", what, completed == 1 && !u_ahb.beat_error[0] ? "OKAY" : "ERROR"));
    if (completed == 1 && !u_ahb.beat_error[0] && data !== shadow_image[second_word][31:0])
      fail($sformatf("%s: read in the first cycle after hresetn returned %08h, word %0d holds %08h",
                     what, data, second_word, shadow_image[second_word][31:0]));
    wait_bridge_ready(what);
  endtask

  task automatic run_bridge();
    watchdog_cycles = 80000;
    load_case("restarts");
    power_on(default_offset_ps());
    if (case_samples == 0) return;
    clear_status();
    load_table();
    for (int offset = 0; offset <= 4; offset++) begin
      write_after_core_reset_falls(offset, 20 + offset);
      write_after_core_reset_falls(offset, 30 + offset);
    end
    // the reset swept over a whole bridged write, short and long
    for (int step = 0; step < 18; step++) begin
      core_reset_during_write(longint'(step) * 1400 + random_below(1400), core_ps + random_below(core_ps), 40 + step);
      core_reset_during_write(longint'(step) * 1400 + random_below(1400), 20 * hclk_ps, 60 + step);
    end
    accesses_in_long_core_reset();
    hreset_with_access(1, 1, 150);
    hreset_with_access(0, 0, 160);
    hreset_with_access(1, 0, 170);
    hreset_with_access(0, 1, 180);
    for (int delay = 0; delay < 6; delay++) short_hreset_after_write(delay, 220 + 2 * delay);
    load_store();
    swap_store(0, "first swap in the bridge run");
    for (int shift = 0; shift < 45; shift++) short_hreset_in_copy(2, shift, 9 + shift, 100 - shift);
    for (int delay = 0; delay < 6; delay++) short_hreset_in_copy(delay, delay, 60 + delay, 120 - delay);
    expect_status(32'h0, 32'h0FFF, "STATUS after the bridge cases");
  endtask

  // pairs of STATUS events by flag (strobe_slip, deferred) and extra strobe count (253, 254)
  localparam int PairsPerVariant = 15;
  int     pairs_checked [2][2];
  int     pairs_missed [2][2];
  longint pair_phases [4][$];

  function automatic longint hclk_phase_ps(input longint tick);
    return ((edge_ps(tick) - hclk_start_ps) % hclk_ps + hclk_ps) % hclk_ps;
  endfunction

  function automatic string flag_name(input int flag);
    return flag == 0 ? "strobe_slip" : "deferred";
  endfunction

  // one extra strobe ahead of the regular one that ends at boundary, with the flag cleared
  // before it and read back at read_edge
  task automatic status_pair(input int flag, input int variant, input longint boundary, input longint read_edge);
    logic [31:0] mask;
    logic [31:0] data;
    longint phase;
    string what;
    mask = flag == 0 ? StatusSlip : StatusDeferred;
    phase = hclk_phase_ps(boundary);
    what = $sformatf("%s, extra strobe at count %0d, boundary edge %0d ps after an hclk edge",
                     flag_name(flag), 253 + variant, phase);

    write_register(StatusAddress, mask, 0, {what, ", clear"});
    expect_status(32'h0, mask, {what, ", after the clear"});
    if (cycle > boundary - 8) begin
      fail($sformatf("%s: clear ended at cycle %0d, too close to the boundary at %0d", what, cycle, boundary));
      return;
    end
    strobe_extra = boundary - 3 + variant;

    wait_until(read_edge);
    read_register(StatusAddress, data, 0, {what, ", read"});
    reads_checked++;
    pairs_checked[flag][variant]++;
    pair_phases[2 * flag + variant].push_back(phase);
    if ((data & mask) == 0) begin
      pairs_missed[flag][variant]++;
      fail($sformatf("%s: STATUS read %08h at count %0d, %s lost after two events",
                     what, data, count_at(cycle), flag_name(flag)));
    end
  endtask

  task automatic report_pairs(input int flag);
    longint widest;
    longint gap;
    for (int variant = 0; variant < 2; variant++) begin
      pair_phases[2 * flag + variant].sort();
      widest = 0;
      foreach (pair_phases[2 * flag + variant][index]) begin
        if (index == 0)
          gap = pair_phases[2 * flag + variant][0] + hclk_ps - pair_phases[2 * flag + variant][$];
        else
          gap = pair_phases[2 * flag + variant][index] - pair_phases[2 * flag + variant][index - 1];
        if (gap > widest) widest = gap;
      end
      $display("%s, extra strobe at count %0d: %0d pairs checked, %0d missed, widest gap in hclk phase %0d ps",
               flag_name(flag), 253 + variant, pairs_checked[flag][variant], pairs_missed[flag][variant], widest);
      if (pairs_checked[flag][variant] < PairsPerVariant)
        fail($sformatf("%s, extra strobe at count %0d: %0d of %0d pairs checked",
                       flag_name(flag), 253 + variant, pairs_checked[flag][variant], PairsPerVariant));
    end
  endtask

  // The variants alternate from one multiframe to the next. A multiframe steps the boundary
  // by 84 ps against hclk, so each variant covers the hclk period in steps of 168 ps.
  task automatic status_pairs(input int flag, input longint lead, input longint read_offset);
    longint multiframe;
    longint boundary;
    multiframe = multiframe_at(cycle + lead);
    for (int pair = 0; pair < 2 * PairsPerVariant; pair++) begin
      boundary = boundary_edge(multiframe + pair + 1);
      wait_until(boundary - lead);
      status_pair(flag, pair % 2, boundary, boundary + read_offset);
    end
    report_pairs(flag);
  endtask

  task automatic run_strobe();
    longint slip_edge;
    longint first_edge;
    longint found_edge;
    int start;
    logic [31:0] data;
    watchdog_cycles = 80000;
    bring_up("restarts");
    if (case_samples == 0) return;
    place_stream(0);
    enable_link_for(multiframe_at(cycle) + 2);
    follow_release(cycle, 256, "first release");
    if (last_found_edge < 0) return;

    // a strobe away from count 255 while running realigns and flags a slip
    slip_edge = boundary_edge(multiframe_at(cycle) + 1) + 100;
    strobe_extra = slip_edge;
    wait_until(slip_edge + 20);
    expect_status(StatusSlip, StatusSlip, "strobe slip while running");
    wait_until(boundary_edge(multiframe_at(cycle) + 1) + 20);
    clear_status();
    wait_cycles(2 * MultiframeCycles);
    expect_status(32'h0, StatusSlip, "no slip once the strobe is steady again");

    // slip pairs, each flag cleared at count 176 and read at count 150 of the next multiframe
    expect_register(StateAddress, 32'h1, 32'h1, "STATE released before the slip pairs");
    status_pairs(0, 80, 150);
    expect_register(StateAddress, 32'h1, 32'h1, "STATE released after the slip pairs");
    expect_status(32'h0, 32'h0FFF, "STATUS after the slip pairs");
    restart_quiet("restart after a slip", found_edge, start);

    // R2-4: a core reset with the strobe stopped; a strobe on the second edge after
    // the reset rises is ignored, so nothing is released until a late strobe
    strobe_on = 0;
    wait_cycles(50);
    #((1 + random_below(core_ps - 2)) * 1ps);
    core_rst_n = 0;
    wait_cycles(20);
    first_edge = tx_boundary_edge(multiframe_at(cycle) + 1);
    strobe_extra = first_edge - 1;
    wait_until(first_edge - 2);
    before_next_edge();
    core_rst_n = 1;
    wait_bridge_ready("strobe run core reset");
    set_link(0);
    start_datapath(case_band);
    wait_aligned(4'hF, "strobe run");
    clear_status();
    set_link(1);
    check_idle(cycle, cycle + 3 * MultiframeCycles, "no strobe since the core reset");
    read_register(StateAddress, data, 0, "STATE old_value the late strobe");
    reads_checked++;
    if (data[0] !== 1'b0) fail($sformatf("released without a strobe after a core reset (STATE %08h)", data));
    boundary_phase = tx_boundary_phase;
    strobe_from = cycle + 100 + random_below(MultiframeCycles);
    strobe_on = 1;
    follow_release(cycle, 256, "release after a late strobe");
    expect_status(32'h0, 32'h0FFF, "STATUS after the late strobe");
    print_latency_figures(0);
  endtask

  // Puts the capture of lane's markers by its input register capture_ps after every
  // strobe-aligned boundary: a rising edge of the lane clock there, and the marker on the
  // line from the edge before, half a word after it arrives.
  task automatic place_marker(input int lane, input longint capture_ps);
    longint period;
    period = rx_period_ps();
    lane_delay_ps[lane] = capture_ps - 6 * core_ps - tx_offset_ps;
    move_rx_phase(lane, ((edge_ps(tx_boundary_phase) + capture_ps - core_start_ps) % period + period) % period);
  endtask

  // words that a lane shows at the release decision, with no wire delay: W = ceil((P - 8 - c) / 4)
  function automatic int words_shown(input real capture);
    real words;
    words = (real'(release_point) - 8.0 - capture) / 4.0;
    return words <= 0.0 ? 0 : int'($ceil(words));
  endfunction

  // Holds lane in reset and releases it so that its next marker is taken on the third edge,
  // the first out of reset.
  task automatic leave_reset_on_marker(input int lane);
    longint marker;
    @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 0;
    marker = (lane_word_index(lane) / 64 + 1) * 64;
    while (lane_word_index(lane) != marker - 2) @(negedge rx_clk[lane]);
    @(posedge rx_clk[lane]);
    #((1 + random_below(core_ps)) * 1ps);
    rx_rst_n[lane] = 1;
  endtask

  // One restart with the lanes' marker captures at the given core cycles after the boundary.
  // A late lane leaves reset on the release multiframe's marker. Its flag then rises no sooner
  // than four lane cycles after the reset, after the decision, so the release comes one
  // multiframe later.
  task automatic window_case(input real capture [4], input string what, input int late_lane = -1);
    longint multiframe;
    longint from_edge;
    longint found_edge;
    bit in_window;
    int shown [4];
    in_window = 1;
    for (int lane = 0; lane < 4; lane++) begin
      shown[lane] = words_shown(capture[lane]);
      if (shown[lane] < WindowLow || shown[lane] > WindowHigh) in_window = 0;
    end
    note($sformatf("%s: marker captures %0.1f %0.1f %0.1f %0.1f cycles after the boundary, lanes show %0d %0d %0d %0d words, %s",
                   what, capture[0], capture[1], capture[2], capture[3], shown[0], shown[1], shown[2], shown[3],
                   !in_window ? "deferral expected" : late_lane >= 0 ? $sformatf("lane %0d late, deferral and release expected", late_lane) : "release expected"));
    set_link(0);
    wait_cycles(30);
    for (int lane = 0; lane < 4; lane++) place_marker(lane, longint'(capture[lane] * real'(core_ps)));
    // the jump is a framing error to an aligned lane, which then aligns on its next marker
    wait_cycles(2 * MultiframeCycles);
    wait_aligned(4'hF, what);
    clear_status();
    multiframe = multiframe_at(cycle) + 2;
    from_edge = cycle;
    enable_link_for(multiframe);
    if (late_lane >= 0) begin
      leave_reset_on_marker(late_lane);
      checks++;
      if (multiframe_at(cycle) != multiframe)
        fail($sformatf("%s: lane %0d left reset at cycle %0d, outside multiframe %0d", what, late_lane, cycle, multiframe));
    end
    if (in_window && late_lane >= 0) begin
      expect_release(multiframe + 1, from_edge, 128, what, found_edge);
      expect_status(StatusDeferred, StatusDeferred | 32'h0FFF, {what, ", STATUS after the deferral"});
    end else if (in_window) begin
      expect_release(multiframe, from_edge, 128, what, found_edge);
      expect_status(32'h0, 32'h0FFF, {what, ", STATUS after the release"});
    end else begin
      check_idle(from_edge, boundary_edge(multiframe + 2) + release_point + Latency + 8, what);
      expect_status(StatusDeferred, StatusDeferred | 32'h0FFF, {what, ", STATUS"});
      expect_register(StateAddress, 32'h0, 32'h1, {what, ", STATE not released"});
    end
  endtask

  task automatic run_window();
    real capture [4];
    real epsilon;
    watchdog_cycles = 60000;
    bring_up("restarts");
    if (case_samples == 0) return;
    place_stream(0);
    epsilon = 0.1;

    // no skew: every lane at each end of the window and one word beyond, each at the earliest
    // and the latest capture that shows that many words
    foreach (capture[lane]) capture[lane] = -24.0 + epsilon;
    window_case(capture, "no skew, 28 words, earliest capture");
    foreach (capture[lane]) capture[lane] = -20.0 - epsilon;
    window_case(capture, "no skew, 28 words, latest capture");
    foreach (capture[lane]) capture[lane] = -24.0 - epsilon;
    window_case(capture, "no skew, 29 words, latest capture");
    foreach (capture[lane]) capture[lane] = -28.0 + epsilon;
    window_case(capture, "no skew, 29 words, earliest capture");
    foreach (capture[lane]) capture[lane] = 84.0 + epsilon;
    window_case(capture, "no skew, 1 word, earliest capture, lane 0 late", 0);
    foreach (capture[lane]) capture[lane] = 88.0 - epsilon;
    window_case(capture, "no skew, 1 word, latest capture, lane 2 late", 2);
    foreach (capture[lane]) capture[lane] = 88.0 + epsilon;
    window_case(capture, "no skew, 0 words, earliest capture");
    foreach (capture[lane]) capture[lane] = 92.0 - epsilon;
    window_case(capture, "no skew, 0 words, latest capture");

    // 24 words of skew between lane 0 and lane 3, the others between
    capture = '{-24.0 + epsilon, 10.3, 45.7, 72.0 + epsilon};
    window_case(capture, "24 words of skew, lane 0 at 28 words");
    capture = '{-8.0 - epsilon, 20.5, 61.2, 88.0 - epsilon};
    window_case(capture, "24 words of skew, lane 3 at 1 word and late", 3);
    capture = '{-24.0 - epsilon, 30.1, 5.5, 72.0 - epsilon};
    window_case(capture, "24 words of skew, lane 0 at 29 words");
    capture = '{-8.0 + epsilon, 50.9, 33.3, 88.0 + epsilon};
    window_case(capture, "24 words of skew, lane 3 at 0 words");

    // figures first, since the deferral pairs move the release point
    print_latency_figures(0);

    // point 0 with every marker captured 20 to 70 cycles after the boundary, so every
    // release point defers
    set_link(0);
    wait_cycles(30);
    release_point = 0;
    write_register(ReleaseAddress, 32'h0, 0, "release point 0");
    for (int lane = 0; lane < 4; lane++) place_marker(lane, (20 + random_below(51)) * core_ps);
    wait_cycles(2 * MultiframeCycles);
    wait_aligned(4'hF, "deferral pairs");
    clear_status();
    set_link(1);
    wait_until(boundary_edge(multiframe_at(cycle) + 2) + 60);
    expect_status(StatusDeferred, StatusDeferred | 32'h0FFF, "deferred with point 0 before the pairs");

    // deferral pairs, each flag cleared at count 106 and read at count 60 of the next multiframe
    status_pairs(1, 150, 60);
    expect_register(StateAddress, 32'h0, 32'h1, "STATE not released after the deferral pairs");
    expect_status(32'h0, 32'h0FFF, "STATUS after the deferral pairs");
  endtask

endmodule
