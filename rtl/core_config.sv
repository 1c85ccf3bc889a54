module core_config (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          access_request,
  input  logic          access_write,
  input  logic [15:0]   access_address,
  input  logic [31:0]   access_write_data,
  output logic          access_done,
  output logic          access_error,
  output logic [31:0]   access_read_data,

  output logic [7:0]    release_point,
  output logic          nco_run,

  output logic          table_write,
  output logic          table_read,
  output logic [2:0]    table_copy,
  output logic [7:0]    table_address,
  output logic [31:0]   table_write_data,
  input  logic          table_done,
  input  logic [31:0]   table_read_data,

  input  logic [7:0]    multiframe_count,
  input  logic          multiframe_boundary,
  output logic [31:0]   nco_frequency,
  output logic [1179:0] loop_fields,
  output logic          loop_fields_apply,
  output logic          store_valid,
  output logic          band_in_force,
  output logic          store_busy
);

  localparam logic [7:0] ReleaseReset = 8'h60;

  typedef enum logic [2:0] {
    TargetRelease,
    TargetNco,
    TargetBand,
    TargetStore,
    TargetCoefficient,
    TargetTable
  } target_t;

  typedef enum logic [2:0] {
    AccessIdle,
    AccessExecute,
    AccessStore,
    AccessTable
  } access_state_t;

  typedef enum logic [1:0] {
    SwitchIdle,
    SwitchWaiting,
    SwitchPrefetch,
    SwitchReady
  } switch_state_t;

  // coefficient store
  logic          shadow_write;
  logic          shadow_read;
  logic          shadow_done;
  logic [31:0]   shadow_read_data;
  logic          shadow_complete;
  logic          swap;
  logic          copying;
  logic          active_macro;
  logic          prefetch;
  logic          prefetch_done;
  logic [31:0]   staged_frequency;
  logic [1179:0] staged_fields;
  logic [2:0]    prefetch_band;

  coefficient_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .shadow_write     (shadow_write),
    .shadow_read      (shadow_read),
    .shadow_word      (access_address[9:3]),
    .shadow_upper     (access_address[2]),
    .shadow_write_data(access_write_data),
    .shadow_done      (shadow_done),
    .shadow_read_data (shadow_read_data),
    .shadow_complete  (shadow_complete),
    .swap             (swap),
    .copying          (copying),
    .active_macro     (active_macro),
    .prefetch         (prefetch),
    .prefetch_band    (prefetch_band),
    .prefetch_done    (prefetch_done),
    .staged_frequency (staged_frequency),
    .staged_fields    (staged_fields)
  );

  // access decode
  target_t       target;
  target_t       target_decoded;
  access_state_t access_state;
  logic          access_taken;
  logic          store_wait;

  always_comb begin
    if (access_address[14]) begin
      target_decoded = TargetTable;
    end else if (access_address[12]) begin
      target_decoded = TargetCoefficient;
    end else begin
      case (access_address[3:2])
        2'd0:    target_decoded = TargetRelease;
        2'd1:    target_decoded = TargetNco;
        2'd2:    target_decoded = TargetBand;
        default: target_decoded = TargetStore;
      endcase
    end
  end

  // a swap that waits for a switch counts as busy, like the copy itself
  logic swap_deferred;

  assign store_wait = swap_deferred || copying;

  // band switch state
  switch_state_t switch_state;
  logic [2:0]    band_request;
  logic [2:0]    active_band;
  logic [2:0]    pending_band;
  logic          queued;
  logic [2:0]    queued_band;
  logic          fields_valid;
  logic [6:0]    apply_delay;
  logic          switch_pending;

  assign switch_pending = switch_state != SwitchIdle || queued;

  // register writes and swap requests from the access in execution
  logic execute;
  logic band_access;
  logic band_refused;
  logic band_write;
  logic store_write;
  logic swap_request;
  logic swap_refused;
  logic swap_now;
  logic swap_later;
  logic apply;

  assign execute = access_state == AccessExecute;
  // a request past the six band sets gets ERROR and changes nothing
  assign band_access = execute && access_write && target == TargetBand;
  assign band_refused = band_access && access_write_data[3:0] > 4'd5;
  assign band_write = band_access && !band_refused;
  assign store_write = execute && access_write && target == TargetStore && !store_wait;
  assign swap_request = store_write && access_write_data[0];
  assign swap_refused = swap_request && !store_valid && !shadow_complete;

  // a swap waits for a pending switch to be applied, unless the store is
  // invalid, since a switch cannot start before the first swap
  assign swap_now = swap_request && !swap_refused && (!store_valid || switch_state == SwitchIdle);
  assign swap_later = swap_request && !swap_refused && !swap_now;
  assign swap = swap_now || (swap_deferred && apply_delay[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      swap_deferred <= 1'b0;
    end else begin
      if (swap_now) begin
        store_valid <= 1'b1;
      end
      if (swap_later) begin
        swap_deferred <= 1'b1;
      end else if (apply_delay[0]) begin
        swap_deferred <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_busy <= 1'b0;
    end else begin
      store_busy <= store_wait || swap_later;
    end
  end

  // access sequencing
  logic table_allowed;

  assign table_allowed = !nco_run;
  assign shadow_write = execute && target == TargetCoefficient && !store_wait && access_write;
  assign shadow_read = execute && target == TargetCoefficient && !store_wait && !access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= AccessIdle;
      access_taken <= 1'b0;
      access_done <= 1'b0;
      table_write <= 1'b0;
      table_read <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (!access_request) begin
        access_taken <= 1'b0;
      end

      case (access_state)
        AccessIdle: begin
          if (access_request && !access_taken) begin
            access_taken <= 1'b1;
            access_state <= AccessExecute;
          end
        end

        AccessExecute: begin
          case (target)
            TargetCoefficient: begin
              if (!store_wait) begin
                access_state <= AccessStore;
              end
            end
            TargetStore: begin
              if (!store_wait) begin
                access_done <= 1'b1;
                access_state <= AccessIdle;
              end
            end
            TargetTable: begin
              if (table_allowed) begin
                table_write <= access_write;
                table_read <= !access_write;
                access_state <= AccessTable;
              end else begin
                access_done <= 1'b1;
                access_state <= AccessIdle;
              end
            end
            default: begin
              access_done <= 1'b1;
              access_state <= AccessIdle;
            end
          endcase
        end

        AccessStore: begin
          if (shadow_done) begin
            access_done <= 1'b1;
            access_state <= AccessIdle;
          end
        end

        default: begin
          if (table_done) begin
            table_write <= 1'b0;
            table_read <= 1'b0;
            access_done <= 1'b1;
            access_state <= AccessIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == AccessIdle) begin
      target <= target_decoded;
    end
  end

  assign table_copy = access_address[12:10];
  assign table_address = access_address[9:2];
  assign table_write_data = access_write_data;

  // response
  always_ff @(posedge clk) begin
    access_error <= 1'b0;
    access_read_data <= '0;
    case (access_state)
      AccessExecute: begin
        case (target)
          TargetRelease: access_read_data <= {24'd0, release_point};
          TargetNco:     access_read_data <= {31'd0, nco_run};
          TargetBand: begin
            access_read_data <= {23'd0, switch_pending, 1'b0, active_band, 1'b0, band_request};
            access_error <= band_refused;
          end
          TargetStore: begin
            access_read_data <= {29'd0, active_macro, store_valid, 1'b0};
            access_error <= swap_refused;
          end
          TargetTable:   access_error <= !table_allowed;
          default:       access_read_data <= '0;
        endcase
      end
      AccessStore:   access_read_data <= shadow_read_data;
      AccessTable:   access_read_data <= table_read_data;
      default:       access_read_data <= '0;
    endcase
  end

  // core registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_point <= ReleaseReset;
      nco_run <= 1'b0;
    end else if (execute && access_write) begin
      if (target == TargetRelease) begin
        release_point <= access_write_data[7:0];
      end
      if (target == TargetNco) begin
        nco_run <= access_write_data[0];
      end
    end
  end

  // band switch: a request waits for a multiframe boundary, prefetches
  // during that multiframe and is applied at the next boundary
  logic       queue_next;
  logic [2:0] queue_band_next;
  logic       prefetch_start;
  logic       boundary_next;

  assign queue_next = band_write && switch_state != SwitchIdle && switch_state != SwitchWaiting
                      || queued;
  assign queue_band_next = band_write ? access_write_data[2:0] : queued_band;
  assign boundary_next = multiframe_count == 8'd255;
  assign apply = switch_state == SwitchReady && boundary_next;

  // a switch that waits since the last apply must not overwrite the staging
  // registers before the loop has taken them, six cycles after the boundary
  assign prefetch_start = switch_state == SwitchWaiting && multiframe_boundary && store_valid
                          && apply_delay == '0;
  assign prefetch = prefetch_start;
  assign prefetch_band = band_write ? access_write_data[2:0] : pending_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_state <= SwitchIdle;
      queued <= 1'b0;
      band_request <= '0;
      active_band <= '0;
      pending_band <= '0;
    end else begin
      if (band_write) begin
        band_request <= access_write_data[2:0];
      end

      case (switch_state)
        SwitchIdle: begin
          if (band_write) begin
            pending_band <= access_write_data[2:0];
            switch_state <= SwitchWaiting;
          end
        end

        SwitchWaiting: begin
          if (band_write) begin
            pending_band <= access_write_data[2:0];
          end
          if (prefetch_start) begin
            switch_state <= SwitchPrefetch;
          end
        end

        SwitchPrefetch: begin
          queued <= queue_next;
          if (prefetch_done) begin
            switch_state <= SwitchReady;
          end
        end

        default: begin
          queued <= queue_next;
          if (apply) begin
            active_band <= pending_band;
            queued <= 1'b0;
            if (queue_next) begin
              pending_band <= queue_band_next;
              switch_state <= SwitchWaiting;
            end else begin
              switch_state <= SwitchIdle;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (band_write) begin
      queued_band <= queue_band_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_frequency <= '0;
      fields_valid <= 1'b0;
      apply_delay <= '0;
    end else begin
      if (apply) begin
        nco_frequency <= staged_frequency;
        fields_valid <= 1'b1;
      end
      apply_delay <= {apply_delay[5:0], apply};
    end
  end

  assign loop_fields_apply = apply_delay[6];
  assign loop_fields = staged_fields;
  assign band_in_force = fields_valid;

endmodule
