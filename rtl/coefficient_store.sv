module coefficient_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          shadow_write,
  input  logic          shadow_read,
  input  logic [6:0]    shadow_word,
  input  logic          shadow_upper,
  input  logic [31:0]   shadow_write_data,
  output logic          shadow_done,
  output logic [31:0]   shadow_read_data,
  output logic          shadow_complete,

  input  logic          swap,
  output logic          copying,
  output logic          active_macro,

  input  logic          prefetch,
  input  logic [2:0]    prefetch_band,
  output logic          prefetch_done,
  output logic [31:0]   staged_frequency,
  output logic [1179:0] staged_fields
);

  // macro commands, registered ahead of the macro pins
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][6:0]  macro_address;
  logic [63:0]      macro_write_data;
  logic [1:0][63:0] macro_read_data;

  for (genvar index = 0; index < 2; index++) begin : g_macro
    coefficient_macro u_macro (
      .clk       (clk),
      .enable    (macro_enable[index]),
      .write     (macro_write[index]),
      .address   (macro_address[index]),
      .write_data(macro_write_data),
      .read_data (macro_read_data[index])
    );
  end

  logic [63:0] active_read_data;
  logic [63:0] shadow_read_word;

  assign active_read_data = macro_read_data[active_macro];
  assign shadow_read_word = macro_read_data[!active_macro];

  // copy and prefetch sequencing
  logic       copy_reading;
  logic [6:0] copy_address;
  logic       prefetch_reading;
  logic [6:0] prefetch_address;
  logic [4:0] prefetch_word;

  // what each read in flight returns: stage one is the command cycle,
  // stage two the cycle in which the macro output holds the word
  logic       first_copy;
  logic       first_prefetch;
  logic       first_read;
  logic       first_upper;
  logic [6:0] first_address;
  logic [4:0] first_word;
  logic       second_copy;
  logic       second_prefetch;
  logic       second_read;
  logic       second_upper;
  logic [6:0] second_address;
  logic [4:0] second_word;

  // port arbitration
  logic        prefetch_issue;
  logic        copy_issue;
  logic        active_enable;
  logic [6:0]  active_address;
  logic        copy_write;
  logic        shadow_word_write;
  logic        shadow_enable;
  logic        shadow_write_enable;
  logic [6:0]  shadow_address;
  logic [63:0] shadow_write_word;
  logic [31:0] held_lower;

  // prefetch has the active macro first and the copy waits a cycle
  assign prefetch_issue = prefetch_reading;
  assign copy_issue = copy_reading && !prefetch_reading;
  assign active_enable = prefetch_issue || copy_issue;
  assign active_address = prefetch_issue ? prefetch_address : copy_address;

  assign copy_write = second_copy;
  assign shadow_word_write = shadow_write && shadow_upper;
  assign shadow_enable = copy_write || shadow_word_write || shadow_read;
  assign shadow_write_enable = copy_write || shadow_word_write;
  assign shadow_address = copy_write ? second_address : shadow_word;
  assign shadow_write_word = copy_write ? active_read_data : {shadow_write_data, held_lower};

  for (genvar index = 0; index < 2; index++) begin : g_command
    logic is_active;

    assign is_active = active_macro == 1'(index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable[index] <= 1'b0;
      end else begin
        macro_enable[index] <= is_active ? active_enable : shadow_enable;
      end
    end

    always_ff @(posedge clk) begin
      macro_write[index] <= !is_active && shadow_write_enable;
      macro_address[index] <= is_active ? active_address : shadow_address;
    end
  end

  always_ff @(posedge clk) begin
    macro_write_data <= shadow_write_word;
  end

  // swap and copy-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_macro <= 1'b0;
      copy_reading <= 1'b0;
      copy_address <= '0;
    end else if (swap) begin
      active_macro <= !active_macro;
      copy_reading <= 1'b1;
      copy_address <= '0;
    end else if (copy_issue) begin
      copy_address <= copy_address + 7'd1;
      if (copy_address == 7'd127) begin
        copy_reading <= 1'b0;
      end
    end
  end

  assign copying = copy_reading || first_copy || second_copy;

  // band prefetch, word w of band b at address 20 b + w
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_reading <= 1'b0;
      prefetch_word <= '0;
    end else if (prefetch) begin
      prefetch_reading <= 1'b1;
      prefetch_word <= '0;
    end else if (prefetch_issue) begin
      prefetch_word <= prefetch_word + 5'd1;
      if (prefetch_word == 5'd19) begin
        prefetch_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      prefetch_address <= {prefetch_band, 4'b0000} + {2'b00, prefetch_band, 2'b00};
    end else if (prefetch_issue) begin
      prefetch_address <= prefetch_address + 7'd1;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_copy <= 1'b0;
      first_prefetch <= 1'b0;
      first_read <= 1'b0;
      second_copy <= 1'b0;
      second_prefetch <= 1'b0;
      second_read <= 1'b0;
    end else begin
      first_copy <= copy_issue;
      first_prefetch <= prefetch_issue;
      first_read <= shadow_read;
      second_copy <= first_copy;
      second_prefetch <= first_prefetch;
      second_read <= first_read;
    end
  end

  always_ff @(posedge clk) begin
    first_address <= active_address;
    first_upper <= shadow_upper;
    first_word <= prefetch_word;
    second_address <= first_address;
    second_upper <= first_upper;
    second_word <= first_word;
  end

  // shadow accesses
  always_ff @(posedge clk) begin
    if (shadow_write && !shadow_upper) begin
      held_lower <= shadow_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (second_read) begin
      shadow_read_data <= second_upper ? shadow_read_word[63:32] : shadow_read_word[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_done <= 1'b0;
    end else begin
      shadow_done <= shadow_write || second_read;
    end
  end

  // words written since reset, for the first swap
  logic [127:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      shadow_complete <= 1'b0;
    end else begin
      if (shadow_word_write) begin
        written[shadow_word] <= 1'b1;
      end
      shadow_complete <= &written;
    end
  end

  // staging registers, one gated clock per word; the reserved bits of word 19 have none
  logic [19:0] stage_load;
  logic [19:0] staging_clock;

  for (genvar word = 0; word < 20; word++) begin : g_stage
    assign stage_load[word] = second_prefetch && second_word == 5'(word);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_load[word]),
      .scan_en  (scan_en),
      .gated_clk(staging_clock[word])
    );
  end

  always_ff @(posedge staging_clock[0]) begin
    staged_frequency <= active_read_data[31:0];
  end

  for (genvar word = 1; word < 20; word++) begin : g_field
    localparam int Bits = (word < 19) ? 64 : 1180 - 18 * 64;

    logic [Bits-1:0] staging;

    always_ff @(posedge staging_clock[word]) begin
      staging <= active_read_data[Bits-1:0];
    end

    assign staged_fields[(word - 1) * 64 +: Bits] = staging;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_done <= 1'b0;
    end else begin
      prefetch_done <= stage_load[19];
    end
  end

endmodule
