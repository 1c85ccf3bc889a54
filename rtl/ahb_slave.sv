module ahb_slave (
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

  output logic        link_enable,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data,

  input  logic        core_reset_n_async,
  input  logic        core_idle_async,
  input  logic [3:0]  underflow_async,
  input  logic [3:0]  alignment_lost_async,
  input  logic [3:0]  lane_error_async,
  input  logic        deferred_toggle_async,
  input  logic        slip_toggle_async,
  output logic        deferred_returned,
  output logic        slip_returned,
  input  logic        released_async,
  input  logic        store_valid_async,
  input  logic        store_busy_async,
  input  logic [3:0]  lane_aligned_async
);

  localparam logic [31:0] Identity = 32'h53444D31;

  typedef enum logic [1:0] {
    LocalId,
    LocalControl,
    LocalStatus,
    LocalState
  } local_t;

  // address phase decode
  logic   transfer;
  logic   word_size;
  logic   local_hit;
  logic   core_hit;
  logic   decode_error;
  local_t local_index;

  assign transfer = hsel && hready && htrans[1];
  assign word_size = hsize == 3'd2 && haddr[1:0] == 2'd0;
  assign local_hit = haddr[15:4] == 12'h000;
  assign core_hit = haddr[15:4] == 12'h010
                    || haddr[15:10] == 6'b000100
                    || haddr[15:13] == 3'b010;
  assign decode_error = !word_size || !(local_hit || core_hit);
  assign local_index = local_t'(haddr[3:2]);

  // data phase
  logic        local_write;
  local_t      write_index;
  logic        core_access;
  logic        core_write;
  logic [15:0] core_address;
  logic        error_second;

  // bridge, hclk side
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_read_data;
  logic        core_in_reset;
  logic        settled;

  config_bridge_host u_bridge (
    .clk               (hclk),
    .rst_n             (hresetn),
    .start             (core_access),
    .start_write       (core_write),
    .start_address     (core_address),
    .start_write_data  (hwdata),
    .finish            (finish),
    .finish_error      (finish_error),
    .finish_read_data  (finish_read_data),
    .bridge_request    (bridge_request),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_error      (bridge_error),
    .bridge_read_data  (bridge_read_data),
    .core_reset_n_async(core_reset_n_async),
    .core_idle_async   (core_idle_async),
    .core_in_reset     (core_in_reset),
    .settled           (settled)
  );

  // hclk registers
  logic [1:0]  control;
  logic [1:0]  control_next;
  logic [14:0] status_next;
  logic [7:0]  state;
  logic        status_clear;

  assign status_clear = local_write && write_index == LocalStatus;

  status_register u_status (
    .clk                  (hclk),
    .rst_n                (hresetn),
    .settled              (settled),
    .core_in_reset        (core_in_reset),
    .underflow_async      (underflow_async),
    .alignment_lost_async (alignment_lost_async),
    .lane_error_async     (lane_error_async),
    .deferred_toggle_async(deferred_toggle_async),
    .slip_toggle_async    (slip_toggle_async),
    .released_async       (released_async),
    .store_valid_async    (store_valid_async),
    .store_busy_async     (store_busy_async),
    .lane_aligned_async   (lane_aligned_async),
    .clear                (status_clear),
    .clear_mask           (hwdata[14:0]),
    .irq_enable           (control[1]),
    .deferred_returned    (deferred_returned),
    .slip_returned        (slip_returned),
    .status_next          (status_next),
    .state                (state),
    .irq                  (irq)
  );

  assign control_next = local_write && write_index == LocalControl ? hwdata[1:0] : control;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control <= '0;
    end else begin
      control <= control_next;
    end
  end

  assign link_enable = control[0];

  // a read that follows a write sees the written value
  logic [31:0] local_read_data;

  always_comb begin
    case (local_index)
      LocalId:      local_read_data = Identity;
      LocalControl: local_read_data = {30'd0, control_next};
      LocalStatus:  local_read_data = {17'd0, status_next};
      default:      local_read_data = {24'd0, state};
    endcase
  end

  // response, registered: no wait state for hclk registers, wait states
  // for the bridge, and the two-cycle ERROR response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      error_second <= 1'b0;
      local_write <= 1'b0;
      core_access <= 1'b0;
    end else begin
      local_write <= 1'b0;
      if (error_second) begin
        hreadyout <= 1'b1;
        error_second <= 1'b0;
      end else if (core_access) begin
        if (finish) begin
          core_access <= 1'b0;
          hreadyout <= !finish_error;
          hresp <= finish_error;
          error_second <= finish_error;
        end
      end else if (transfer) begin
        if (decode_error) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
          error_second <= 1'b1;
        end else if (local_hit) begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          local_write <= hwrite;
        end else begin
          hreadyout <= 1'b0;
          hresp <= 1'b0;
          core_access <= 1'b1;
        end
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      write_index <= local_index;
      core_write <= hwrite;
      core_address <= haddr;
    end
  end

  always_ff @(posedge hclk) begin
    if (core_access && finish && !finish_error && !core_write) begin
      hrdata <= finish_read_data;
    end else if (!core_access && !error_second && transfer && local_hit && !hwrite) begin
      hrdata <= local_read_data;
    end
  end

endmodule
