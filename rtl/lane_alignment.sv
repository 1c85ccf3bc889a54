module lane_alignment (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_mode,
  input  logic           frame_strobe,
  input  logic           link_enable_async,
  input  logic           store_valid,
  input  logic           nco_run,
  input  logic [7:0]     release_point,
  input  logic [3:0][5:0] write_pointer_gray_async,
  input  logic [3:0]     write_pointer_valid_async,
  input  logic [3:0]     lane_error_async,
  input  logic           deferred_returned_async,
  input  logic           strobe_slip_returned_async,
  output logic [3:0][5:0] read_pointer_gray,
  output logic [3:0]     read_pointer_valid,
  output logic [3:0]     buffer_read,
  output logic [4:0]     buffer_address,
  output logic           words_valid,
  output logic           datapath_run,
  output logic           released,
  output logic [7:0]     multiframe_count,
  output logic           multiframe_boundary,
  output logic [3:0]     underflow,
  output logic [3:0]     alignment_lost,
  output logic [3:0]     lane_error_seen,
  output logic           deferred_toggle,
  output logic           strobe_slip_toggle
);

  localparam logic [5:0] WindowLow  = 6'd1;
  localparam logic [5:0] WindowHigh = 6'd28;
  localparam logic [4:0] StopJump   = 5'd15;
  localparam logic [4:0] StopDone   = 5'd31;

  // crossings
  logic            link_enable;
  logic [3:0][5:0] write_gray_sync;
  logic [3:0]      write_valid;
  logic [3:0]      lane_error_sync;

  bit_synchronizer #(.Width(1)) u_link_enable_sync (
    .clk       (clk),
    .data_async(link_enable_async),
    .data      (link_enable)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_sync
    bit_synchronizer #(.Width(6)) u_write_pointer_sync (
      .clk       (clk),
      .data_async(write_pointer_gray_async[lane]),
      .data      (write_gray_sync[lane])
    );

    bit_synchronizer #(.Width(1)) u_write_valid_sync (
      .clk       (clk),
      .data_async(write_pointer_valid_async[lane]),
      .data      (write_valid[lane])
    );

    bit_synchronizer #(.Width(1)) u_lane_error_sync (
      .clk       (clk),
      .data_async(lane_error_async[lane]),
      .data      (lane_error_sync[lane])
    );
  end

  // write pointer decode and window compare
  logic [3:0][5:0] write_pointer;
  logic [3:0]      in_window;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 6; i++) begin
        write_pointer[lane][i] <= ^(write_gray_sync[lane] >> i);
      end
      in_window[lane] <= (write_pointer[lane] >= WindowLow) & (write_pointer[lane] <= WindowHigh);
    end
  end

  // multiframe counter
  logic [7:0] count_increment;
  logic       counter_aligned;
  logic       point_ahead;
  logic       point_hit;

  assign count_increment = multiframe_count + 8'd1;
  assign point_hit       = frame_strobe ? (release_point == 8'd0) : point_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiframe_count    <= '0;
      multiframe_boundary <= 1'b1;
      counter_aligned     <= 1'b0;
      point_ahead         <= 1'b0;
    end else begin
      multiframe_count    <= frame_strobe ? 8'd0 : count_increment;
      multiframe_boundary <= frame_strobe | (count_increment == 8'd0);
      counter_aligned     <= counter_aligned | frame_strobe;
      point_ahead         <= frame_strobe ? (release_point == 8'd1)
                                          : (count_increment + 8'd1 == release_point);
    end
  end

  // release and stop
  logic       enabled;
  logic       error_held;
  logic [4:0] stop_count;
  logic       release_now;
  logic       stop_now;
  logic [3:0] underflow_pending;
  logic [3:0] underflow_now;
  logic [3:0] alignment_lost_now;
  logic [3:0] lane_error_now;

  assign enabled            = link_enable & store_valid & nco_run & counter_aligned;
  assign error_held         = |{underflow, alignment_lost, lane_error_seen};
  assign underflow_now      = {4{released}} & underflow_pending & write_valid;
  assign alignment_lost_now = {4{released}} & ~write_valid;
  assign lane_error_now     = {4{released}} & lane_error_sync;
  assign stop_now           = released & (!enabled | (|{underflow_now, alignment_lost_now, lane_error_now}));
  assign release_now        = !released & enabled & !error_held & (stop_count == StopDone)
                              & point_hit & (&(in_window & write_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released     <= 1'b0;
      datapath_run <= 1'b0;
    end else begin
      released     <= release_now | (released & !stop_now);
      datapath_run <= release_now | (released & !stop_now);
    end
  end

  // the read pointers return to 0 only after their valid flags have been low
  // for StopJump cycles, so that every lane sees the flag fall first
  always_ff @(posedge clk) begin
    if (!rst_n || released) begin
      stop_count <= '0;
    end else if (stop_count != StopDone) begin
      stop_count <= stop_count + 5'd1;
    end
  end

  // status levels, held until the link is disabled
  always_ff @(posedge clk) begin
    if (!rst_n || !link_enable) begin
      underflow       <= '0;
      alignment_lost  <= '0;
      lane_error_seen <= '0;
    end else begin
      underflow       <= underflow | underflow_now;
      alignment_lost  <= alignment_lost | alignment_lost_now;
      lane_error_seen <= lane_error_seen | lane_error_sync;
    end
  end

  // status events into hclk
  // A toggle flips again only after hclk has returned its last flip, so events that come
  // closer than the round trip are held and merged into one flip (the flags are sticky).
  logic deferred_now;
  logic strobe_slip_now;
  logic deferred_held;
  logic strobe_slip_held;
  logic deferred_returned;
  logic strobe_slip_returned;
  logic deferred_send;
  logic strobe_slip_send;

  bit_synchronizer #(.Width(2)) u_returned_sync (
    .clk       (clk),
    .data_async({deferred_returned_async, strobe_slip_returned_async}),
    .data      ({deferred_returned, strobe_slip_returned})
  );

  assign deferred_now     = !released & enabled & !error_held & point_hit & !release_now;
  assign strobe_slip_now  = released & frame_strobe & (multiframe_count != 8'hff);
  assign deferred_send    = (deferred_now | deferred_held) & (deferred_toggle == deferred_returned);
  assign strobe_slip_send = (strobe_slip_now | strobe_slip_held) & (strobe_slip_toggle == strobe_slip_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_toggle    <= 1'b0;
      strobe_slip_toggle <= 1'b0;
      deferred_held      <= 1'b0;
      strobe_slip_held   <= 1'b0;
    end else begin
      deferred_toggle    <= deferred_toggle ^ deferred_send;
      strobe_slip_toggle <= strobe_slip_toggle ^ strobe_slip_send;
      deferred_held      <= (deferred_held | deferred_now) & !deferred_send;
      strobe_slip_held   <= (strobe_slip_held | strobe_slip_now) & !strobe_slip_send;
    end
  end

  // buffer reads, one address every four cycles from the release
  logic [1:0] read_phase;
  logic       read_next;
  logic [5:0] read_count;
  logic [5:0] read_count_next;
  logic       read_valid_next;

  assign read_next       = release_now | (released & !stop_now & (read_phase == 2'd3));
  assign read_count_next = read_count + {5'd0, buffer_read[0]};
  assign read_valid_next = release_now | (read_pointer_valid[0] & !stop_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase  <= '0;
      words_valid <= 1'b0;
    end else begin
      read_phase  <= release_now ? 2'd0 : read_phase + 2'd1;
      words_valid <= buffer_read[0] & released & !stop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      buffer_address <= release_now ? 5'd0 : read_count_next[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!read_pointer_valid[0]) begin
        read_count <= '0;
      end
    end else if (stop_count == StopJump) begin
      read_count <= '0;
    end else begin
      read_count <= read_count_next;
    end
  end

  // one register of each per lane, placed beside its lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_read[lane] <= 1'b0;
      end else begin
        buffer_read[lane] <= read_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer_valid[lane] <= 1'b0;
      end else begin
        read_pointer_valid[lane] <= read_valid_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        if (!read_pointer_valid[lane]) begin
          read_pointer_gray[lane] <= '0;
        end
      end else if (stop_count == StopJump) begin
        read_pointer_gray[lane] <= '0;
      end else begin
        read_pointer_gray[lane] <= read_count_next ^ (read_count_next >> 1);
      end
    end
  end

  // underflow: the read word must show as written in the synchronized pointer,
  // confirmed by the valid flag one cycle later
  logic [3:0][5:0] written;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      written[lane] = write_pointer[lane] - read_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        underflow_pending[lane] <= 1'b0;
      end else begin
        underflow_pending[lane] <= buffer_read[0] & write_valid[lane]
                                   & ((written[lane] == 6'd0) | (written[lane] > 6'd32));
      end
    end
  end

endmodule
