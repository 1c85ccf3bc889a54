module samarkand_dsm (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        frame_strobe,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,

  input  logic        rx0_clk,
  input  logic        rx0_rst_n,
  input  logic        rx0_valid,
  input  logic [45:0] rx0_data,
  input  logic        rx1_clk,
  input  logic        rx1_rst_n,
  input  logic        rx1_valid,
  input  logic [45:0] rx1_data,
  input  logic        rx2_clk,
  input  logic        rx2_rst_n,
  input  logic        rx2_valid,
  input  logic [45:0] rx2_data,
  input  logic        rx3_clk,
  input  logic        rx3_rst_n,
  input  logic        rx3_valid,
  input  logic [45:0] rx3_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FirstTaps = 23;

  // lane ports as arrays
  logic [3:0]       rx_clk;
  logic [3:0]       rx_rst_n;
  logic [3:0]       rx_valid;
  logic [3:0][45:0] rx_data;

  assign rx_clk   = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_data  = {rx3_data, rx2_data, rx1_data, rx0_data};

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic       core_reset_n;
  logic [3:0] lane_reset_n;

  reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_reset_n)
  );

  // lane receivers and elastic buffers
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_synchronizer u_lane_reset (
      .clk        (rx_clk[lane]),
      .async_rst_n(rx_rst_n[lane]),
      .scan_mode  (scan_mode),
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

  // configuration: AHB slave, bridge, core registers
  logic        link_enable;
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_error;
  logic [31:0] bridge_read_data;
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_read_data;
  logic        core_bridge_idle;

  logic [3:0]  status_underflow;
  logic [3:0]  status_alignment_lost;
  logic [3:0]  status_lane_error;
  logic        status_deferred_toggle;
  logic        status_strobe_slip_toggle;
  logic        status_deferred_returned;
  logic        status_strobe_slip_returned;
  logic        released;
  logic        store_valid;
  logic        store_busy;

  ahb_slave u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (hburst),
    .hprot                (hprot),
    .hwdata               (hwdata),
    .hready               (hready),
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
    .core_idle_async      (core_bridge_idle),
    .underflow_async      (status_underflow),
    .alignment_lost_async (status_alignment_lost),
    .lane_error_async     (status_lane_error),
    .deferred_toggle_async(status_deferred_toggle),
    .slip_toggle_async    (status_strobe_slip_toggle),
    .deferred_returned    (status_deferred_returned),
    .slip_returned        (status_strobe_slip_returned),
    .released_async       (released),
    .store_valid_async    (store_valid),
    .store_busy_async     (store_busy),
    .lane_aligned_async   (write_pointer_valid)
  );

  config_bridge_core u_bridge (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .request_async      (bridge_request),
    .write_async        (bridge_write),
    .address_async      (bridge_address),
    .write_data_async   (bridge_write_data),
    .acknowledge        (bridge_acknowledge),
    .error              (bridge_error),
    .read_data          (bridge_read_data),
    .idle               (core_bridge_idle),
    .access_request     (core_request),
    .access_write       (core_write),
    .access_address     (core_address),
    .access_write_data  (core_write_data),
    .access_done        (core_done),
    .access_error       (core_error),
    .access_read_data   (core_read_data)
  );

  // core registers, coefficient store and band control
  logic [7:0]    release_point;
  logic          nco_run;
  logic          table_write;
  logic          table_read;
  logic [2:0]    table_copy;
  logic [7:0]    table_address;
  logic [31:0]   table_write_data;
  logic          table_done;
  logic [31:0]   table_read_data;
  logic [7:0]    multiframe_count;
  logic          multiframe_boundary;
  logic [31:0]   nco_frequency;
  logic          loop_fields_apply;
  logic          band_in_force;
  logic          release_allowed;
  logic [1179:0] loop_fields_next;

  core_config u_config (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .access_request     (core_request),
    .access_write       (core_write),
    .access_address     (core_address),
    .access_write_data  (core_write_data),
    .access_done        (core_done),
    .access_error       (core_error),
    .access_read_data   (core_read_data),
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
    .loop_fields        (loop_fields_next),
    .loop_fields_apply  (loop_fields_apply),
    .store_valid        (store_valid),
    .band_in_force      (band_in_force),
    .store_busy         (store_busy)
  );

  // alignment and release
  logic        words_valid;
  logic        datapath_run;

  // a release needs a valid store and a band in force since the last core reset
  assign release_allowed = store_valid && band_in_force;


  lane_alignment u_alignment (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_mode                (scan_mode),
    .frame_strobe             (frame_strobe),
    .link_enable_async        (link_enable),
    .store_valid              (release_allowed),
    .nco_run                  (nco_run),
    .release_point            (release_point),
    .write_pointer_gray_async (write_pointer_gray),
    .write_pointer_valid_async(write_pointer_valid),
    .lane_error_async         (lane_error),
    .deferred_returned_async  (status_deferred_returned),
    .strobe_slip_returned_async(status_strobe_slip_returned),
    .read_pointer_gray        (read_pointer_gray),
    .read_pointer_valid       (read_pointer_valid),
    .buffer_read              (buffer_read),
    .buffer_address           (buffer_read_address),
    .words_valid              (words_valid),
    .datapath_run             (datapath_run),
    .released                 (released),
    .multiframe_count         (multiframe_count),
    .multiframe_boundary      (multiframe_boundary),
    .underflow                (status_underflow),
    .alignment_lost           (status_alignment_lost),
    .lane_error_seen          (status_lane_error),
    .deferred_toggle          (status_deferred_toggle),
    .strobe_slip_toggle       (status_strobe_slip_toggle)
  );

  // datapath
  logic             sample_valid;
  logic [15:0]      sample_i;
  logic [15:0]      sample_q;
  logic             first_valid;
  logic [1:0][15:0] first_i;
  logic [1:0][15:0] first_q;
  logic             second_valid;
  logic [3:0][15:0] second_i;
  logic [3:0][15:0] second_q;
  logic             mixed_valid;
  logic [3:0][15:0] mixed_i;
  logic [3:0][15:0] mixed_q;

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

  halfband_first #(.Taps(FirstTaps)) u_first (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .in_valid (sample_valid),
    .in_i     (sample_i),
    .in_q     (sample_q),
    .out_valid(first_valid),
    .out_i    (first_i),
    .out_q    (first_q)
  );

  halfband_second u_second (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .in_valid (first_valid),
    .in_i     (first_i),
    .in_q     (first_q),
    .out_valid(second_valid),
    .out_i    (second_i),
    .out_q    (second_q)
  );

  nco_mixer u_mixer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .in_valid          (second_valid),
    .in_i              (second_i),
    .in_q              (second_q),
    .frequency         (nco_frequency),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_copy        (table_copy),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .out_valid         (mixed_valid),
    .out_i             (mixed_i),
    .out_q             (mixed_q)
  );

  modulator u_modulator (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .in_valid         (mixed_valid),
    .in_i             (mixed_i),
    .in_q             (mixed_q),
    .fields_next      (loop_fields_next),
    .fields_apply     (loop_fields_apply),
    .dac_i            (dac_i),
    .dac_q            (dac_q)
  );

endmodule
