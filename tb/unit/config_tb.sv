`timescale 1ns/1ps

// what the macro pins and the clock gates do, kept by probes bound into the macro model and
// the clock gate wrapper, so the bench needs no names inside the store
package config_probe;
  longint cycle = 0;
  int     probes = 0;

  typedef struct {
    longint cycle;
    int     where;
    bit     write;
    int     address;
  } macro_access_t;

  typedef struct {
    longint cycle;
    int     where;
  } gate_pulse_t;

  macro_access_t macro_accesses [$];
  gate_pulse_t   gate_pulses [$];
endpackage

// pins looked at in the middle of the cycle in which the macro samples them
module macro_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [6:0] addr_in
);
  int where;

  initial where = config_probe::probes++;

  always @(negedge clk) begin
    if (ce_in === 1'b1) begin
      config_probe::macro_accesses.push_back('{config_probe::cycle, where, we_in, int'(addr_in)});
    end
  end
endmodule

// an enable high in the middle of a cycle gives a gated edge at the end of it
module gate_probe (
  input logic clk,
  input logic enable
);
  int where;

  initial where = config_probe::probes++;

  always @(negedge clk) begin
    if (enable === 1'b1) begin
      config_probe::gate_pulses.push_back('{config_probe::cycle, where});
    end
  end
endmodule

bind fakeram7_128x64 macro_probe u_macro_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind clock_gate gate_probe u_gate_probe (.clk(clk), .enable(enable));

module config_tb;

  localparam real HclkHalf = 1.25;
  localparam real CoreHalf = 0.444444;
  localparam logic [1:0] Idle = 2'b00;
  localparam logic [1:0] Nonseq = 2'b10;

  localparam logic [15:0] AddressId = 16'h0000;
  localparam logic [15:0] AddressControl = 16'h0004;
  localparam logic [15:0] AddressStatus = 16'h0008;
  localparam logic [15:0] AddressState = 16'h000C;
  localparam logic [15:0] AddressRelease = 16'h0100;
  localparam logic [15:0] AddressNco = 16'h0104;
  localparam logic [15:0] AddressBand = 16'h0108;
  localparam logic [15:0] AddressStore = 16'h010C;
  localparam logic [15:0] AddressCoefficient = 16'h1000;
  localparam logic [15:0] AddressTable = 16'h4000;

  localparam int BandWords = 20;
  localparam int StoreBands = 6;
  localparam int StoreWords = 128;
  localparam int SpareWord = 120;
  localparam int FieldBits = 1180;

  // clocks and resets
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;

  always #(HclkHalf) hclk = !hclk;

  initial begin
    #0.3;
    forever #(CoreHalf) core_clk = !core_clk;
  end

  // core reset synchronizer: asserted at once, released on the second edge
  logic [1:0] core_reset_chain;
  logic       core_reset_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_chain <= '0;
    end else begin
      core_reset_chain <= {core_reset_chain[0], 1'b1};
    end
  end

  assign core_reset_n = core_reset_chain[1];

  // AHB signals
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = Idle;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // status inputs from other domains
  logic [3:0] underflow_async = '0;
  logic [3:0] alignment_lost_async = '0;
  logic [3:0] lane_error_async = '0;
  logic       deferred_toggle_async = 1'b0;
  logic       slip_toggle_async = 1'b0;
  logic       released_async = 1'b0;
  logic [3:0] lane_aligned_async = '0;

  // design
  logic         link_enable;
  logic         bridge_request;
  logic         bridge_write;
  logic [15:0]  bridge_address;
  logic [31:0]  bridge_write_data;
  logic         bridge_acknowledge;
  logic         bridge_error;
  logic [31:0]  bridge_read_data;
  logic         core_idle;
  logic         access_request;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_read_data;
  logic [7:0]   release_point;
  logic         nco_run;
  logic         table_write;
  logic         table_read;
  logic [2:0]   table_copy;
  logic [7:0]   table_address;
  logic [31:0]  table_write_data;
  logic         table_done = 1'b0;
  logic [31:0]  table_read_data = '0;
  logic [7:0]   multiframe_count = '0;
  logic         multiframe_boundary;
  logic [31:0]  nco_frequency;
  logic [FieldBits-1:0] loop_fields;
  logic         loop_fields_apply;
  logic         store_valid;
  logic         band_in_force;
  logic         store_busy;

  ahb_slave u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (3'd0),
    .hprot                (4'b0011),
    .hwdata               (hwdata),
    .hready               (hreadyout),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .irq                  (irq),
    .link_enable          (link_enable),
    .bridge_request       (bridge_request),
    .bridge_write         (bridge_write),
    .bridge_address       (bridge_address),
    .bridge_write_data    (bridge_write_data),
    .bridge_acknowledge   (bridge_acknowledge),
    .bridge_error         (bridge_error),
    .bridge_read_data     (bridge_read_data),
    .core_reset_n_async   (core_reset_n),
    .core_idle_async      (core_idle),
    .underflow_async      (underflow_async),
    .alignment_lost_async (alignment_lost_async),
    .lane_error_async     (lane_error_async),
    .deferred_toggle_async(deferred_toggle_async),
    .slip_toggle_async    (slip_toggle_async),
    .deferred_returned    (),
    .slip_returned        (),
    .released_async       (released_async),
    .store_valid_async    (store_valid),
    .store_busy_async     (store_busy),
    .lane_aligned_async   (lane_aligned_async)
  );

  config_bridge_core u_bridge (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .request_async    (bridge_request),
    .write_async      (bridge_write),
    .address_async    (bridge_address),
    .write_data_async (bridge_write_data),
    .acknowledge      (bridge_acknowledge),
    .error            (bridge_error),
    .read_data        (bridge_read_data),
    .idle             (core_idle),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_read_data (access_read_data)
  );

  core_config u_config (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (1'b0),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .release_point      (release_point),
    .nco_run            (nco_run),
    .table_write        (table_write),
    .table_read         (table_read),
    .table_copy         (table_copy),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .multiframe_count   (multiframe_count),
    .multiframe_boundary(multiframe_boundary),
    .nco_frequency      (nco_frequency),
    .loop_fields        (loop_fields),
    .loop_fields_apply  (loop_fields_apply),
    .store_valid        (store_valid),
    .band_in_force      (band_in_force),
    .store_busy         (store_busy)
  );

  // multiframe counter as the alignment unit keeps it, and the bench's cycle count
  longint core_cycle = 0;

  always_ff @(posedge core_clk) begin
    multiframe_count <= multiframe_count + 8'd1;
    core_cycle <= core_cycle + 1;
  end

  always @(core_cycle) config_probe::cycle = core_cycle;

  assign multiframe_boundary = multiframe_count == 8'd0;

  // sine tables: eight copies, answered after table_latency cycles
  logic [31:0] tables [8][256];
  int          table_latency = 2;
  int          table_countdown = 0;
  logic        table_busy = 1'b0;
  int          table_writes = 0;

  always_ff @(posedge core_clk) begin
    table_done <= 1'b0;
    if (!table_write && !table_read) begin
      table_busy <= 1'b0;
      table_countdown <= 0;
    end else if (!table_busy) begin
      if (table_countdown >= table_latency) begin
        if (table_write) begin
          for (int copy = 0; copy < 8; copy++) begin
            tables[copy][table_address] <= table_write_data;
          end
          table_writes <= table_writes + 1;
        end
        table_read_data <= tables[table_copy][table_address];
        table_done <= 1'b1;
        table_busy <= 1'b1;
        table_countdown <= 0;
      end else begin
        table_countdown <= table_countdown + 1;
      end
    end
  end

  // performed accesses, seen where core_config completes them
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    realtime     time_done;
  } performed_t;

  performed_t performed [$];
  realtime    core_reset_times [$];

  // logged just after the edge at which core_config completes the access
  always @(posedge core_clk) begin
    #0.01;
    if (access_done && !access_error) begin
      performed.push_back('{access_write, access_address, access_write_data, $realtime});
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_times.push_back($realtime);
  end

  // checks
  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // ERROR responses take two cycles, the first with hreadyout low
  logic previous_error_first = 1'b0;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (previous_error_first) begin
        check(hresp && hreadyout, "second cycle of an ERROR response");
      end
      if (hresp && hreadyout) begin
        check(previous_error_first, "ERROR response without its first cycle");
      end
      previous_error_first <= hresp && !hreadyout;
    end else begin
      previous_error_first <= 1'b0;
    end
  end

  // AHB transfers: the bench changes every hclk input at a falling edge and
  // looks at the slave there too
  int hang_limit = 4000;
  int hreset_events = 0;

  always @(negedge hresetn) begin
    hreset_events++;
  end

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit in_this_cycle,
                              output logic [31:0] read_data, output logic error);
    int waits;
    int events;

    events = hreset_events;
    if (!in_this_cycle) begin
      @(negedge hclk);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = Nonseq;
    hwrite = write;
    hsize = size;
    while (!hreadyout) begin
      @(negedge hclk);
    end

    @(negedge hclk);
    hsel = 1'b0;
    htrans = Idle;
    hwdata = data;
    waits = 0;
    while (!hreadyout && waits < hang_limit && hreset_events == events) begin
      @(negedge hclk);
      waits++;
    end
    error = hresp;
    read_data = hrdata;
    if (hreset_events != events) begin
      error = 1'bx;
    end else begin
      check(waits < hang_limit, $sformatf("transfer to %h completes", address));
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, output logic error);
    ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, data, error);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic error_expected);
    logic error;
    write_word(address, data, error);
    check(error === error_expected, $sformatf("write %h <= %h: response %b, expected %b",
                                               address, data, error, error_expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    read_word(address, data, error);
    check(error === 1'b0, $sformatf("read %h: OKAY", address));
    check(data === expected, $sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  task automatic read_error(input logic [15:0] address);
    logic [31:0] data;
    logic        error;
    read_word(address, data, error);
    check(error === 1'b1, $sformatf("read %h: ERROR", address));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // resets
  task automatic reset_all();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    hclk_cycles(4);
    core_rst_n = 1'b1;
    hclk_cycles(1);
    hresetn = 1'b1;
    hclk_cycles(16);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // counts of performed accesses carrying one data value
  function automatic int performed_count(input logic write, input logic [15:0] address,
                                         input logic [31:0] data);
    int count = 0;
    foreach (performed[index]) begin
      if (performed[index].write == write && performed[index].address == address
          && (!write || performed[index].data == data)) begin
        count++;
      end
    end
    return count;
  endfunction

  // a write that got ERROR may have been performed only before a core reset
  // that began before its response
  function automatic bit undone_by_reset(input logic [15:0] address, input logic [31:0] data,
                                         input realtime response_time);
    foreach (performed[index]) begin
      if (performed[index].write && performed[index].address == address
          && performed[index].data == data) begin
        foreach (core_reset_times[reset]) begin
          if (core_reset_times[reset] > performed[index].time_done
              && core_reset_times[reset] < response_time) begin
            return 1'b1;
          end
        end
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge_write(input logic [15:0] address, input logic [31:0] data, input logic error,
                             input string label);
    int count;
    count = performed_count(1'b1, address, data);
    if (error === 1'b0) begin
      check(count == 1, $sformatf("%s: OKAY write %h performed %0d times", label, data, count));
    end else begin
      check(count <= 1, $sformatf("%s: ERROR write %h performed %0d times", label, data, count));
      check(count == 0 || undone_by_reset(address, data, $realtime),
            $sformatf("%s: ERROR write %h performed with no core reset after it", label, data));
    end
  endtask

  // coefficient store model
  logic [63:0] expected_shadow [128];
  logic [63:0] expected_active [128];

  function automatic logic [63:0] word_value(input int band, input int word, input int seed);
    return {8'(seed), 4'(band), 4'(word), 16'hA5C3 ^ 16'(seed * 131 + band * 17 + word),
            8'(seed + 1), 4'(word), 4'(band), 16'h3C5A ^ 16'(seed * 71 + band * 29 + word * 3)};
  endfunction

  // band is a store band, 0 to 5, or 6 for the spare words
  function automatic logic [15:0] coefficient_address(input int band, input int word, input bit upper);
    return AddressCoefficient + 16'(8 * (BandWords * band + word) + (upper ? 4 : 0));
  endfunction

  task automatic write_store_word(input int band, input int word, input logic [63:0] value);
    write_expect(coefficient_address(band, word, 1'b0), value[31:0], 1'b0);
    write_expect(coefficient_address(band, word, 1'b1), value[63:32], 1'b0);
    expected_shadow[BandWords * band + word] = value;
  endtask

  task automatic write_band(input int band, input int seed);
    for (int word = 0; word < BandWords; word++) begin
      write_store_word(band, word, word_value(band, word, seed));
    end
  endtask

  task automatic write_spare(input int seed, input int words);
    for (int word = 0; word < words; word++) begin
      write_store_word(StoreBands, word, word_value(StoreBands, word, seed));
    end
  endtask

  bit active_expected = 1'b0;

  task automatic swap_expect(input logic error_expected);
    write_expect(AddressStore, 32'd1, error_expected);
    if (!error_expected) begin
      active_expected = !active_expected;
      foreach (expected_shadow[index]) begin
        expected_active[index] = expected_shadow[index];
      end
    end
  endtask

  task automatic read_store_word(input int band, input int word, input logic [63:0] expected);
    read_expect(coefficient_address(band, word, 1'b0), expected[31:0]);
    read_expect(coefficient_address(band, word, 1'b1), expected[63:32]);
  endtask

  task automatic load_whole_store(input int seed);
    for (int band = 0; band < StoreBands; band++) begin
      write_band(band, seed);
    end
    write_spare(seed, StoreWords - SpareWord);
  endtask

  // band switch timing
  int           switch_count = 0;
  int           apply_count = 0;
  longint       apply_cycle = -1;
  logic [31:0]  last_frequency = '0;
  logic [FieldBits-1:0] fields_before = '0;
  int           fields_stable_cycles = 0;
  longint       frequency_cycle = -1;

  always @(posedge core_clk) begin
    #0.05;
    if (core_reset_n && nco_frequency !== last_frequency) begin
      check(multiframe_count == 8'd0, $sformatf("frequency changes in count %0d", multiframe_count));
      switch_count++;
      frequency_cycle = core_cycle;
    end
    last_frequency = nco_frequency;
    fields_stable_cycles = loop_fields === fields_before ? fields_stable_cycles + 1 : 0;
    if (loop_fields_apply === 1'b1) begin
      check(multiframe_count == 8'd6, $sformatf("loop_fields_apply in count %0d", multiframe_count));
      check(fields_stable_cycles >= 6, $sformatf("loop fields steady from the boundary to the apply (%0d cycles)",
                                                 fields_stable_cycles));
      apply_count++;
      apply_cycle = core_cycle;
    end
    fields_before = loop_fields;
  end

  // what reaches the datapath between a core reset and the first switch after it
  bit watch_after_reset = 1'b0;
  int watched_cycles = 0;
  int watch_faults = 0;

  always @(posedge core_clk) begin
    #0.05;
    if (watch_after_reset) begin
      watched_cycles++;
      if (nco_frequency !== 32'd0 || band_in_force !== 1'b0 || loop_fields_apply !== 1'b0) begin
        watch_faults++;
        if (watch_faults <= 3) begin
          $display("FAIL %0t: after a core reset: frequency %h, band in force %b, fields apply %b",
                   $time, nco_frequency, band_in_force, loop_fields_apply);
        end
      end
    end
  end

  // the 1,180 field bits of words 1 to 19 in use; bits 28 to 63 of word 19 are reserved
  function automatic logic [FieldBits-1:0] band_fields(input int band);
    logic [64 * (BandWords - 1) - 1:0] fields;
    for (int word = 1; word < BandWords; word++) begin
      fields[(word - 1) * 64 +: 64] = expected_active[BandWords * band + word];
    end
    return fields[FieldBits-1:0];
  endfunction

  // STORE.busy cycles of the last swap
  longint busy_rise = -1;
  longint busy_cycles = 0;
  logic   busy_before = 1'b0;
  bit     busy_in_prefetch = 1'b0;

  always @(posedge core_clk) begin
    #0.05;
    if (store_busy === 1'b1 && !busy_before) begin
      busy_rise = core_cycle;
    end
    if (store_busy !== 1'b1 && busy_before) begin
      busy_cycles = core_cycle - busy_rise;
    end
    busy_before = store_busy === 1'b1;
  end

  // The prefetch of the switch applied at boundary B started at P = B - 256. A read issued in
  // cycle t is on the macro pins in t + 1 and gives its word in t + 2, so word w, issued in
  // P + 1 + w, is on the pins in P + 2 + w and is loaded into its staging register at the end
  // of P + 3 + w through its own clock gate.
  task automatic check_prefetch(input int band, input longint boundary);
    longint start;
    int     macro;
    int     found;
    int     pulses;
    bit     seen [int];
    start = boundary - 256;
    check(start % 256 == 0, $sformatf("prefetch of band %0d starts at count 0", band));

    // the active macro is the one that the first word is read from
    macro = -1;
    foreach (config_probe::macro_accesses[index]) begin
      if (config_probe::macro_accesses[index].cycle == start + 2 && !config_probe::macro_accesses[index].write
          && config_probe::macro_accesses[index].address == BandWords * band) begin
        macro = config_probe::macro_accesses[index].where;
      end
    end
    check(macro >= 0, $sformatf("band %0d prefetch: word 0 read in cycle P+2", band));

    for (int word = 0; word < BandWords; word++) begin
      found = 0;
      foreach (config_probe::macro_accesses[index]) begin
        if (config_probe::macro_accesses[index].cycle == start + 2 + word) begin
          if (config_probe::macro_accesses[index].where == macro) begin
            found++;
            check(!config_probe::macro_accesses[index].write
                  && config_probe::macro_accesses[index].address == BandWords * band + word,
                  $sformatf("band %0d prefetch: cycle P+%0d reads macro word %0d (write %0b), expected a read of word %0d",
                            band, 2 + word, config_probe::macro_accesses[index].address,
                            config_probe::macro_accesses[index].write, BandWords * band + word));
          end
        end
      end
      check(found == 1, $sformatf("band %0d prefetch: %0d reads of the active macro in cycle P+%0d", band, found, 2 + word));
    end
    foreach (config_probe::macro_accesses[index]) begin
      if (config_probe::macro_accesses[index].cycle == start + 2 + BandWords
          && config_probe::macro_accesses[index].where == macro
          && config_probe::macro_accesses[index].address == BandWords * band + BandWords) begin
        check(1'b0, $sformatf("band %0d prefetch reads a 21st word", band));
      end
    end

    pulses = 0;
    foreach (config_probe::gate_pulses[index]) begin
      if (config_probe::gate_pulses[index].cycle >= start && config_probe::gate_pulses[index].cycle < start + 40) begin
        pulses++;
        check(config_probe::gate_pulses[index].cycle >= start + 3 && config_probe::gate_pulses[index].cycle <= start + 22,
              $sformatf("band %0d prefetch: staging clock gate enabled in cycle P+%0d", band,
                        config_probe::gate_pulses[index].cycle - start));
        check(!seen.exists(config_probe::gate_pulses[index].where),
              $sformatf("band %0d prefetch: clock gate %0d enabled twice", band, config_probe::gate_pulses[index].where));
        seen[config_probe::gate_pulses[index].where] = 1'b1;
      end
    end
    check(pulses == BandWords, $sformatf("band %0d prefetch: %0d staging loads, expected %0d", band, pulses, BandWords));
  endtask

  // waits for the next applied switch and checks the band's words and the cycles
  task automatic expect_switch(input int band, input int timeout);
    int start_count;
    int waited;
    logic [31:0] previous;
    start_count = apply_count;
    waited = 0;
    previous = nco_frequency;
    while (apply_count == start_count && waited < timeout) begin
      @(posedge core_clk);
      #0.1;
      waited++;
    end
    check(waited < timeout, $sformatf("switch to band %0d applied", band));
    if (waited >= timeout) return;
    if (expected_active[BandWords * band][31:0] != previous) begin
      check(frequency_cycle == apply_cycle - 6,
            $sformatf("band %0d: frequency word in force at %0d, loop_fields_apply at %0d", band, frequency_cycle, apply_cycle));
    end
    check(nco_frequency == expected_active[BandWords * band][31:0],
          $sformatf("frequency word of band %0d: %h", band, nco_frequency));
    check(loop_fields == band_fields(band), $sformatf("loop fields of band %0d", band));
    check_prefetch(band, apply_cycle - 6);
  endtask

  // a write whose data phase meets the address phase of a read
  task automatic write_then_read(input logic [15:0] address, input logic [31:0] data,
                                 input logic [31:0] expected);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = Nonseq;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hwrite = 1'b0;
    hwdata = data;
    check(hreadyout === 1'b1, "write then read: no wait state");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = Idle;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    check(hresp === 1'b0, "write then read: OKAY");
    check(hrdata === expected, $sformatf("read right after write: %h, expected %h", hrdata, expected));
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] data;
    logic        error;

    read_expect(AddressId, 32'h53444D31);
    read_expect(AddressControl, 32'd0);
    read_expect(AddressRelease, 32'h60);
    read_expect(AddressNco, 32'd0);
    read_expect(AddressBand, 32'd0);
    read_expect(AddressStore, 32'd0);

    // read-back and reserved bits
    write_expect(AddressControl, 32'hFFFF_FFFF, 1'b0);
    read_expect(AddressControl, 32'd3);
    check(link_enable === 1'b1, "link_enable follows CTRL");
    write_expect(AddressControl, 32'd0, 1'b0);
    hclk_cycles(1);
    check(link_enable === 1'b0, "link_enable cleared");
    write_expect(AddressRelease, 32'hFFFF_FF5A, 1'b0);
    read_expect(AddressRelease, 32'h5A);
    check(release_point == 8'h5A, "release point reaches the core");
    write_expect(AddressNco, 32'hFFFF_FFFE, 1'b0);
    read_expect(AddressNco, 32'd0);
    write_expect(AddressNco, 32'd1, 1'b0);
    check(nco_run === 1'b1, "NCO run");
    write_expect(AddressNco, 32'd0, 1'b0);

    // read-only registers ignore writes
    write_expect(AddressId, 32'd0, 1'b0);
    read_expect(AddressId, 32'h53444D31);

    // size, alignment and map
    ahb_transfer(1'b1, AddressControl, 32'd1, 3'd1, 1'b0, data, error);
    check(error === 1'b1, "halfword write gets ERROR");
    read_expect(AddressControl, 32'd0);
    ahb_transfer(1'b0, AddressRelease, 32'd0, 3'd0, 1'b0, data, error);
    check(error === 1'b1, "byte read of a core register gets ERROR");
    write_expect(AddressRelease + 16'd2, 32'd7, 1'b1);
    read_expect(AddressRelease, 32'h5A);
    read_error(16'h0010);
    read_error(16'h0110);
    read_error(16'h0200);
    read_error(16'h1400);
    read_error(16'h2000);
    read_error(16'h3FFC);
    read_error(16'h6000);
    read_error(16'hC000);
    write_expect(16'h1400, 32'd1, 1'b1);

    // back-to-back write then read of one register
    write_then_read(AddressControl, 32'd2, 32'd2);
    write_expect(AddressStatus, 32'hFFFF, 1'b0);
    write_then_read(AddressStatus, 32'hFFFF, 32'd0);

    // status flags and interrupt
    read_expect(AddressStatus, 32'h0);
    check(irq === 1'b0, "no interrupt while STATUS is clear");
    lane_error_async = 4'b0100;
    hclk_cycles(6);
    check(irq === 1'b1, "lane error raises irq");
    lane_error_async = 4'b0000;
    underflow_async = 4'b0001;
    alignment_lost_async = 4'b1000;
    hclk_cycles(4);
    underflow_async = 4'b0000;
    alignment_lost_async = 4'b0000;
    deferred_toggle_async = 1'b1;
    hclk_cycles(6);
    read_expect(AddressStatus, 32'h1814);
    slip_toggle_async = 1'b1;
    hclk_cycles(6);
    read_expect(AddressStatus, 32'h3814);
    write_expect(AddressStatus, 32'h0804, 1'b0);
    read_expect(AddressStatus, 32'h3010);
    write_expect(AddressStatus, 32'hFFFF_FFFF, 1'b0);
    read_expect(AddressStatus, 32'h0);
    hclk_cycles(2);
    check(irq === 1'b0, "irq falls when STATUS is cleared");

    // a flag whose cause stays is set again
    lane_error_async = 4'b0010;
    hclk_cycles(5);
    write_expect(AddressStatus, 32'h2, 1'b0);
    read_expect(AddressStatus, 32'h2);
    lane_error_async = 4'b0000;
    hclk_cycles(4);
    write_expect(AddressStatus, 32'h2, 1'b0);
    read_expect(AddressStatus, 32'h0);

    // irq needs the enable
    write_expect(AddressControl, 32'd0, 1'b0);
    underflow_async = 4'b0100;
    hclk_cycles(8);
    check(irq === 1'b0, "irq held off by irq_enable");
    write_expect(AddressControl, 32'd2, 1'b0);
    hclk_cycles(2);
    check(irq === 1'b1, "irq follows irq_enable");
    underflow_async = 4'b0000;
    write_expect(AddressStatus, 32'hFFFF, 1'b0);
    write_expect(AddressControl, 32'd0, 1'b0);

    // STATE levels
    released_async = 1'b1;
    lane_aligned_async = 4'b1010;
    hclk_cycles(4);
    read_expect(AddressState, 32'hA1);
    released_async = 1'b0;
    lane_aligned_async = 4'b0000;
    hclk_cycles(4);
    read_expect(AddressState, 32'h00);
  endtask

  // an access in the first cycle with hresetn high
  task automatic test_first_cycle();
    logic [31:0] data;
    logic        error;

    write_expect(AddressControl, 32'd1, 1'b0);
    write_expect(AddressRelease, 32'h33, 1'b0);
    hclk_cycles(1);
    hresetn = 1'b0;
    hclk_cycles(3);
    check(link_enable === 1'b0, "hresetn clears link_enable");
    hresetn = 1'b1;
    ahb_transfer(1'b1, AddressControl, 32'd3, 3'd2, 1'b1, data, error);
    check(error === 1'b0, "write in the first cycle after hresetn gets OKAY");
    read_expect(AddressControl, 32'd3);

    hclk_cycles(1);
    hresetn = 1'b0;
    hclk_cycles(2);
    hresetn = 1'b1;
    ahb_transfer(1'b1, AddressRelease, 32'h44, 3'd2, 1'b1, data, error);
    check(error === 1'b0, "core write in the first cycle after hresetn gets OKAY");
    read_expect(AddressRelease, 32'h44);

    hclk_cycles(1);
    hresetn = 1'b0;
    hclk_cycles(1);
    hresetn = 1'b1;
    ahb_transfer(1'b0, AddressRelease, 32'h0, 3'd2, 1'b1, data, error);
    check(error === 1'b0 && data == 32'h44, "core read in the first cycle after a one-cycle hresetn");
  endtask

  // writes meeting a core reset
  task automatic test_bridge();
    logic [31:0] data;
    logic        error;
    logic [31:0] value;

    // a write in each of the first four hclk cycles after core_rst_n falls
    for (int delay = 0; delay < 4; delay++) begin
      value = 32'h1000 + 32'(delay);
      fork
        begin
          hclk_cycles(1);
          core_rst_n = 1'b0;
          hclk_cycles(20);
          core_rst_n = 1'b1;
        end
        begin
          hclk_cycles(1 + delay);
          ahb_transfer(1'b1, AddressRelease, value, 3'd2, 1'b1, data, error);
          check(error === 1'b1, $sformatf("write %0d cycles into a core reset gets ERROR", delay));
          judge_write(AddressRelease, value, error, "core reset cycle");
        end
      join
      hclk_cycles(30);
      read_expect(AddressRelease, 32'h60);
    end

    // a core reset at every phase of a write
    for (int offset = 0; offset < 60; offset++) begin
      value = 32'h2000 + 32'(offset);
      fork
        begin
          write_word(AddressRelease, value, error);
          judge_write(AddressRelease, value, error, $sformatf("reset at %0d", offset));
        end
        begin
          hclk_cycles(1);
          core_cycles(offset);
          core_reset_pulse(1 + offset % 5);
        end
      join
      hclk_cycles(20);
      write_word(AddressRelease, 32'h3000 + 32'(offset), error);
      check(error === 1'b0, $sformatf("write after the reset at %0d gets OKAY", offset));
      judge_write(AddressRelease, 32'h3000 + 32'(offset), error, "after reset");
      read_expect(AddressRelease, 32'h00FF & (32'h3000 + 32'(offset)));
    end

    // a core reset while the core holds a slow table write
    write_expect(AddressNco, 32'd0, 1'b0);
    table_latency = 200;
    fork
      begin
        write_word(AddressTable + 16'h0010, 32'hCAFE_0001, error);
        check(error === 1'b1, "table write cut by a core reset gets ERROR");
      end
      begin
        core_cycles(120);
        core_reset_pulse(3);
      end
    join
    table_latency = 2;
    hclk_cycles(60);
    check(table_writes == 0, "the cut table write is not performed later");
    write_expect(AddressTable + 16'h0010, 32'hCAFE_0002, 1'b0);
    check(table_writes == 1, "the next table write is performed once");

    // an access while the core stays in reset ends with ERROR, and so does
    // the next one, until the core is back
    core_rst_n = 1'b0;
    hclk_cycles(3);
    write_expect(AddressRelease, 32'h71, 1'b1);
    read_error(AddressRelease);
    read_expect(AddressState, 32'h02);
    core_rst_n = 1'b1;
    hclk_cycles(20);
    read_expect(AddressRelease, 32'h60);
    read_expect(AddressStatus, 32'h4000);
    write_expect(AddressStatus, 32'h4000, 1'b0);

    // a core reset of one core cycle, met by an access at every phase
    for (int offset = 0; offset < 40; offset++) begin
      value = 32'h4000 + 32'(offset);
      fork
        begin
          hclk_cycles(1);
          core_cycles(offset);
          core_reset_pulse(1);
        end
        begin
          hclk_cycles(4);
          write_word(AddressRelease, value, error);
          judge_write(AddressRelease, value, error, $sformatf("short reset at %0d", offset));
        end
      join
      hclk_cycles(12);
    end

    // hresetn while a request is in flight, then an access at once
    for (int offset = 0; offset < 6; offset++) begin
      value = 32'h5000 + 32'(offset);
      fork
        begin
          write_word(AddressRelease, value, error);
        end
        begin
          hclk_cycles(2 + offset);
          hresetn = 1'b0;
          hclk_cycles(1);
          hresetn = 1'b1;
          hsel = 1'b0;
          htrans = Idle;
        end
      join
      ahb_transfer(1'b1, AddressRelease, value + 32'h100, 3'd2, 1'b1, data, error);
      check(error === 1'b0, $sformatf("write after hresetn at %0d gets OKAY", offset));
      check(performed_count(1'b1, AddressRelease, value) <= 1,
            $sformatf("withdrawn write %0d performed at most once", offset));
      judge_write(AddressRelease, value + 32'h100, error, "after hresetn");
      read_expect(AddressRelease, 32'h00FF & (value + 32'h100));
    end

    // hresetn while a COEF access waits for the copy
    reset_all();
    load_whole_store(9);
    fork
      begin
        write_expect(AddressStore, 32'd1, 1'b0);
        write_word(coefficient_address(2, 2, 1'b0), 32'h1234_5678, error);
      end
      begin
        hclk_cycles(25);
        hresetn = 1'b0;
        hclk_cycles(1);
        hresetn = 1'b1;
      end
    join
    ahb_transfer(1'b0, coefficient_address(2, 3, 1'b1), 32'd0, 3'd2, 1'b1, data, error);
    check(error === 1'b0 && data == word_value(2, 3, 9)[63:32], "COEF read after hresetn during the copy");
  endtask

  // coefficient store, swap and copy-back
  task automatic test_store();
    logic [63:0] value;
    int          apply_before;

    // the first swap needs every shadow word, the spare words 120 to 127 included
    read_expect(AddressState, 32'h00);
    for (int band = 0; band < StoreBands; band++) begin
      write_band(band, 1);
    end
    write_spare(1, StoreWords - SpareWord - 1);
    swap_expect(1'b1);
    read_expect(AddressStore, 32'd0);

    // a lower half alone changes nothing in the macro
    write_expect(coefficient_address(StoreBands, 7, 1'b0), 32'h1111_2222, 1'b0);
    swap_expect(1'b1);
    write_store_word(StoreBands, 7, word_value(StoreBands, 7, 1));
    read_store_word(StoreBands, 7, word_value(StoreBands, 7, 1));
    write_expect(coefficient_address(4, 4, 1'b0), 32'hDEAD_BEEF, 1'b0);
    read_store_word(4, 4, word_value(4, 4, 1));
    write_expect(coefficient_address(4, 4, 1'b0), word_value(4, 4, 1)[31:0], 1'b0);
    swap_expect(1'b0);
    read_expect(AddressStore, 32'b110);
    hclk_cycles(4);
    read_expect(AddressState, 32'h04);

    // copy-back: the new shadow holds the new active table, first and last words included
    for (int band = 0; band < StoreBands; band++) begin
      for (int word = band % 3; word < BandWords; word += 3) begin
        read_store_word(band, word, word_value(band, word, 1));
      end
    end
    read_store_word(0, 0, word_value(0, 0, 1));
    read_store_word(5, 19, word_value(5, 19, 1));
    for (int word = 0; word < StoreWords - SpareWord; word++) begin
      read_store_word(StoreBands, word, word_value(StoreBands, word, 1));
    end

    // DR-7: band 3, swap, band 5, swap, then switch to band 3
    write_band(3, 2);
    swap_expect(1'b0);
    read_expect(AddressStore, 32'b010);
    write_band(5, 3);
    swap_expect(1'b0);
    read_expect(AddressStore, 32'b110);
    read_store_word(3, 1, word_value(3, 1, 2));
    read_store_word(3, 19, word_value(3, 19, 2));
    write_expect(AddressBand, 32'd3, 1'b0);
    expect_switch(3, 800);
    read_expect(AddressBand, 32'h033);
    write_expect(AddressBand, 32'd5, 1'b0);
    expect_switch(5, 800);
    read_expect(AddressBand, 32'h055);

    // review case 3: a core reset alone in the middle of editing band 3, with
    // a switch to band 4 pending and the core registers off their reset values
    for (int word = 0; word < 4; word++) begin
      write_store_word(3, word, word_value(3, word, 4));
    end
    write_expect(AddressRelease, 32'h47, 1'b0);
    write_expect(AddressNco, 32'd1, 1'b0);
    write_expect(coefficient_address(2, 2, 1'b0), 32'h1357_9BDF, 1'b0);
    write_expect(AddressBand, 32'd4, 1'b0);
    read_expect(AddressBand, 32'h154);
    read_expect(AddressStore, 32'b110);
    check(nco_frequency == expected_active[BandWords * 5][31:0] && band_in_force === 1'b1, "band 5 in force before the reset");
    apply_before = apply_count;
    core_reset_pulse(3);
    watch_after_reset = 1'b1;
    hclk_cycles(20);

    // registers read back their reset values, STATUS shows the reset
    read_expect(AddressRelease, 32'h60);
    read_expect(AddressNco, 32'd0);
    read_expect(AddressBand, 32'd0);
    read_expect(AddressStore, 32'd0);
    read_expect(AddressState, 32'h00);
    read_expect(AddressStatus, 32'h4000);
    write_expect(AddressStatus, 32'h4000, 1'b0);
    read_expect(AddressStatus, 32'h0);
    check(store_valid === 1'b0 && store_busy === 1'b0, "store invalid and idle after a core reset");

    // the shadow is macro 1 again, which held the active table, and the held
    // lower half is kept
    read_store_word(3, 0, expected_active[BandWords * 3]);
    read_store_word(3, 5, expected_active[BandWords * 3 + 5]);
    value = {word_value(2, 2, 6)[63:32], 32'h1357_9BDF};
    write_expect(coefficient_address(2, 2, 1'b1), value[63:32], 1'b0);
    read_store_word(2, 2, value);

    // the first swap needs every word again, and every band word is not enough
    // while a spare word is unwritten; no switch without a request
    for (int word = 4; word < BandWords; word++) begin
      write_store_word(3, word, word_value(3, word, 4));
    end
    swap_expect(1'b1);
    for (int band = 0; band < StoreBands; band++) begin
      write_band(band, 5);
    end
    swap_expect(1'b1);
    write_spare(5, StoreWords - SpareWord);
    swap_expect(1'b0);
    read_expect(AddressStore, 32'b110);
    core_cycles(600);
    check(apply_count == apply_before, "the switch pending at the reset is dropped");
    check(watched_cycles > 1000 && watch_faults == 0,
          $sformatf("frequency 0, no band in force, no fields applied over %0d cycles after a core reset (%0d faults)",
                    watched_cycles, watch_faults));

    // the first switch applies the requested band, frequency and fields alike
    write_expect(AddressBand, 32'd3, 1'b0);
    watch_after_reset = 1'b0;
    expect_switch(3, 800);
    check(apply_count == apply_before + 1, "one switch after the reset");
    check(band_in_force === 1'b1, "band in force after the first switch");
    read_expect(AddressBand, 32'h033);
    read_expect(AddressState, 32'h04);
  endtask

  // BAND requests of 6 to 15 get ERROR and leave BAND and the switch as they were
  task automatic refused_requests(input logic [31:0] band_value);
    for (int request = 6; request < 16; request++) begin
      write_expect(AddressBand, 32'(request), 1'b1);
    end
    write_expect(AddressBand, 32'hFFFF_FFF6, 1'b1);
    read_expect(AddressBand, band_value);
  endtask

  // other accesses behind a queued BAND request, the last a write whose data end in 6, no band
  task automatic band_queue_accesses();
    logic [63:0] value;
    write_expect(AddressRelease, 32'h0000_00F6, 1'b0);
    read_expect(AddressRelease, 32'h0000_00F6);
    value = {~expected_shadow[5][63:35], 3'd3, ~expected_shadow[5][31:3], 3'd7};
    write_store_word(0, 5, value);
    read_expect(AddressStore, {29'd0, active_expected, 2'b10});
    write_expect(AddressNco, 32'h0000_0006, 1'b0);
  endtask

  // band switch timing and ordering
  task automatic test_band();
    logic [31:0] data;
    logic        error;
    longint      plain_busy;
    int          apply_before;

    check(nco_frequency == 32'd0 && band_in_force === 1'b0, "no band in force after reset");
    refused_requests(32'h000);

    // a request before the first swap waits for it
    write_expect(AddressBand, 32'd2, 1'b0);
    read_expect(AddressBand, 32'h102);
    refused_requests(32'h102);
    load_whole_store(6);
    core_cycles(600);
    check(switch_count == 0, "no switch while the store is invalid");
    swap_expect(1'b0);
    expect_switch(2, 900);
    read_expect(AddressBand, 32'h022);
    refused_requests(32'h022);

    // a plain swap with no switch pending, for the length of its copy
    wait (multiframe_count == 8'd10);
    swap_expect(1'b0);
    read_expect(AddressStore, {29'd0, active_expected, 2'b10});
    plain_busy = busy_cycles;

    // a second request replaces a waiting one; a refused one does not
    @(posedge core_clk);
    wait (multiframe_count == 8'd40);
    write_expect(AddressBand, 32'd1, 1'b0);
    write_expect(AddressBand, 32'd4, 1'b0);
    write_expect(AddressBand, 32'd9, 1'b1);
    read_expect(AddressBand, 32'h124);
    expect_switch(4, 900);
    read_expect(AddressBand, 32'h044);

    // a request during a prefetch waits for the switch to be applied; a refused one
    // during the prefetch leaves both as they were
    write_expect(AddressBand, 32'd5, 1'b0);
    wait (multiframe_count == 8'd2);
    write_expect(AddressBand, 32'd3, 1'b0);
    write_expect(AddressBand, 32'd12, 1'b1);
    read_expect(AddressBand, 32'h143);
    expect_switch(5, 900);
    expect_switch(3, 900);
    read_expect(AddressBand, 32'h033);
    apply_before = apply_count;
    core_cycles(600);
    check(apply_count == apply_before, "no switch after the queued one");

    // a swap while a switch is pending happens after the switch
    write_band(5, 7);
    write_expect(AddressBand, 32'd5, 1'b0);
    write_expect(AddressStore, 32'd1, 1'b0);
    hclk_cycles(4);
    read_expect(AddressState, 32'h0C);
    active_expected = !active_expected;
    read_expect(AddressStore, {29'd0, active_expected, 2'b10});
    foreach (expected_shadow[index]) begin
      expected_active[index] = expected_shadow[index];
    end
    check(nco_frequency == word_value(5, 0, 6)[31:0], "switch used the table active before the swap");
    write_expect(AddressBand, 32'd5, 1'b0);
    expect_switch(5, 900);

    // A plain swap's copy takes the macro's 128 words and the read latency. Here the swap's
    // copy starts near count 180 and the prefetch at count 0 falls inside it; the prefetch
    // goes first, so the copy is longer by exactly the prefetch's 20 reads.
    write_band(0, 8);
    write_band(4, 8);
    write_spare(8, 2);
    wait (multiframe_count == 8'd150);
    swap_expect(1'b0);
    write_expect(AddressBand, 32'd4, 1'b0);
    read_word(AddressBand, data, error);
    check(!error && data == 32'h154, $sformatf("BAND %h while the copy runs", data));
    check(busy_before, "the copy still runs at the band request");
    expect_switch(4, 900);
    check(busy_rise < apply_cycle - 6 - 256 && busy_rise + busy_cycles > apply_cycle - 6 - 256 + 22,
          $sformatf("the prefetch at %0d falls inside the copy from %0d to %0d", apply_cycle - 6 - 256, busy_rise,
                    busy_rise + busy_cycles));
    check(busy_cycles == plain_busy + BandWords,
          $sformatf("copy met by the prefetch takes %0d cycles, a plain one %0d", busy_cycles, plain_busy));
    for (int word = 0; word < BandWords; word++) begin
      read_store_word(0, word, word_value(0, word, 8));
      read_store_word(4, word, word_value(4, word, 8));
    end
    read_store_word(StoreBands, 0, word_value(StoreBands, 0, 8));
    read_store_word(StoreBands, 7, word_value(StoreBands, 7, 6));
    read_expect(AddressStore, {29'd0, active_expected, 2'b10});
    read_word(AddressBand, data, error);
    check(!error && data[8] == 1'b0, "no switch pending");

    // a request during a prefetch keeps its band through other accesses until it is applied,
    // and while it waits a second one replaces it
    @(posedge core_clk);
    wait (multiframe_count == 8'd40);
    write_expect(AddressBand, 32'd0, 1'b0);
    wait (multiframe_count == 8'd2);
    apply_before = apply_count;
    write_expect(AddressBand, 32'd1, 1'b0);
    read_expect(AddressBand, 32'h141);
    band_queue_accesses();
    check(apply_count == apply_before, "the accesses behind band 1 end before the switch to 0");
    expect_switch(0, 900);
    read_expect(AddressBand, 32'h101);
    wait (multiframe_count == 8'd2);
    apply_before = apply_count;
    write_expect(AddressBand, 32'd2, 1'b0);
    write_expect(AddressBand, 32'd5, 1'b0);
    read_expect(AddressBand, 32'h105);
    band_queue_accesses();
    check(apply_count == apply_before, "the accesses behind band 5 end before the switch to 1");
    expect_switch(1, 900);
    read_expect(AddressBand, 32'h115);
    expect_switch(5, 900);
    read_expect(AddressBand, 32'h055);
  endtask

  // sine tables through the bridge
  task automatic test_tables();
    logic [31:0] value;

    write_expect(AddressNco, 32'd1, 1'b0);
    write_expect(AddressTable + 16'h0004, 32'h1, 1'b1);
    read_error(AddressTable + 16'h0404);
    check(table_writes == 0, "no table write while the NCO runs");
    write_expect(AddressNco, 32'd0, 1'b0);
    for (int entry = 0; entry < 256; entry += 17) begin
      value = {16'(entry * 3), 16'(entry * 257)};
      write_expect(AddressTable + 16'(4 * entry) + 16'h0C00, value, 1'b0);
    end
    for (int copy = 0; copy < 8; copy++) begin
      for (int entry = 0; entry < 256; entry += 51) begin
        read_expect(AddressTable + 16'(16'h400 * copy + 4 * entry), {16'(entry * 3), 16'(entry * 257)});
      end
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end

    reset_all();
    case (test)
      "registers":   test_registers();
      "first_cycle": test_first_cycle();
      "bridge":      test_bridge();
      "store":       test_store();
      "band":        test_band();
      "tables":      test_tables();
      default:       check(1'b0, $sformatf("unknown test %s", test));
    endcase
    hclk_cycles(10);

    if (failures == 0 && checks > 0) begin
      $display("PASS %s (%0d checks)", test, checks);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s (%0d of %0d checks failed)", test, failures, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
