module status_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,
  input  logic        core_in_reset,

  input  logic [3:0]  underflow_async,
  input  logic [3:0]  alignment_lost_async,
  input  logic [3:0]  lane_error_async,
  input  logic        deferred_toggle_async,
  input  logic        slip_toggle_async,
  input  logic        released_async,
  input  logic        store_valid_async,
  input  logic        store_busy_async,
  input  logic [3:0]  lane_aligned_async,

  input  logic        clear,
  input  logic [14:0] clear_mask,
  input  logic        irq_enable,
  output logic        deferred_returned,
  output logic        slip_returned,
  output logic [14:0] status_next,
  output logic [7:0]  state,
  output logic        irq
);

  logic [3:0] underflow;
  logic [3:0] alignment_lost;
  logic [3:0] lane_error;
  logic       deferred_toggle;
  logic       slip_toggle;
  logic       released;
  logic       store_valid;
  logic       store_busy;
  logic [3:0] lane_aligned;

  bit_synchronizer #(.Width(21), .Stages(2)) u_status_sync (
    .clk  (clk),
    .data_async    ({underflow_async, alignment_lost_async, lane_error_async, deferred_toggle_async,
            slip_toggle_async, released_async, store_valid_async, store_busy_async,
            lane_aligned_async}),
    .data    ({underflow, alignment_lost, lane_error, deferred_toggle,
            slip_toggle, released, store_valid, store_busy,
            lane_aligned})
  );

  // toggle events; the first cycles after hresetn only track the level,
  // because the synchronizer reads 0 until it has filled
  // the level taken also goes back to the core, which flips a toggle again
  // only once that level has returned
  logic deferred_event;
  logic slip_event;

  always_ff @(posedge clk) begin
    deferred_returned <= deferred_toggle;
    slip_returned <= slip_toggle;
  end

  assign deferred_event = settled && deferred_toggle != deferred_returned;
  assign slip_event = settled && slip_toggle != slip_returned;

  // sticky flags, cleared by writing 1 unless the cause is still present
  logic [14:0] status;
  logic [14:0] events;

  assign events = {core_in_reset, slip_event, deferred_event, alignment_lost, underflow, lane_error};
  assign status_next = (status & ~(clear ? clear_mask : 15'd0)) | events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      status <= status_next;
      irq <= irq_enable && |status[11:0];
    end
  end

  assign state = {lane_aligned, store_busy, store_valid, core_in_reset, released};

endmodule
