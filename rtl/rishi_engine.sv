// ============================================================================
// rishi_engine.sv  Transform, multiply and pruned inverse sequencing
// ============================================================================

module rishi_engine #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [4:0]  nbins,
  input  logic [9:0]  delay_start,
  input  logic [7:0]  doppler_start,
  output logic        done,
  output logic        busy,

  output logic        capture_enable,
  output logic [7:0]  capture_address,
  input  logic        capture_grant,
  input  logic [63:0] capture_read_data,

  output logic        data_a0_enable,
  output logic        data_a0_write,
  output logic [7:0]  data_a0_address,
  output logic [63:0] data_a0_write_data,
  input  logic [63:0] data_a0_read_data,

  output logic        data_a1_enable,
  output logic        data_a1_write,
  output logic [7:0]  data_a1_address,
  output logic [63:0] data_a1_write_data,
  input  logic [63:0] data_a1_read_data,

  output logic        data_b0_enable,
  output logic        data_b0_write,
  output logic [7:0]  data_b0_address,
  output logic [63:0] data_b0_write_data,
  input  logic [63:0] data_b0_read_data,

  output logic        data_b1_enable,
  output logic        data_b1_write,
  output logic [7:0]  data_b1_address,
  output logic [63:0] data_b1_write_data,
  input  logic [63:0] data_b1_read_data,
  output logic [63:0] data_write_mask,

  output logic        spectrum_enable,
  output logic        spectrum_write,
  output logic [7:0]  spectrum_address,
  output logic [63:0] spectrum_write_data,
  output logic [63:0] spectrum_write_mask,
  input  logic [63:0] spectrum_read_data,

  output logic        reference_enable,
  output logic [7:0]  reference_address,
  input  logic [63:0] reference_read_data,

  output logic        inverse_valid,
  output logic [15:0] inverse_real,
  output logic [15:0] inverse_imag,
  output logic [5:0]  inverse_offset,
  output logic [3:0]  inverse_bin
);

  localparam int FULL_ITEMS    = 512 / LANES;
  localparam int PRODUCT_ITEMS = 1024 / LANES;
  localparam int GATHER_LAST   = 4 * (3 - LANES) - 1;

  localparam logic [1:0] FORWARD  = 2'd0;
  localparam logic [1:0] MULTIPLY = 2'd1;
  localparam logic [1:0] INVERSE  = 2'd2;

  localparam logic [63:0] LOW_HALF  = 64'h0000_0000_ffff_ffff;
  localparam logic [63:0] HIGH_HALF = 64'hffff_ffff_0000_0000;
  localparam logic [63:0] EVEN_BINS = 64'h0000_ffff_0000_ffff;
  localparam logic [63:0] ODD_BINS  = 64'hffff_0000_ffff_0000;

  // ==========================================================================
  // Index functions
  // ==========================================================================

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      reverse9[bit_index] = value[8 - bit_index];
    end
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse8[bit_index] = value[7 - bit_index];
    end
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      reverse7[bit_index] = value[6 - bit_index];
    end
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reverse6[bit_index] = value[5 - bit_index];
    end
  endfunction

  function automatic logic [8:0] angle_mask_of(input logic [3:0] stage_number);
    angle_mask_of = 9'h1ff;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (bit_index < int'(stage_number) - 1) begin
        angle_mask_of[bit_index] = 1'b0;
      end
    end
  endfunction

  function automatic logic [2:0] high_last_of(input logic [3:0] stage_number);
    case (stage_number)
      4'd7:    high_last_of = (LANES == 1) ? 3'd7 : 3'd3;
      4'd8:    high_last_of = (LANES == 1) ? 3'd3 : 3'd1;
      default: high_last_of = (LANES == 1) ? 3'd1 : 3'd0;
    endcase
  endfunction

  // Spectrum rounding to 8 bits
  function automatic logic [7:0] narrow(input logic [15:0] value);
    logic signed [16:0] rounded;
    rounded = ($signed({value[15], value}) + 17'sd8) >>> 4;
    if (rounded[16:7] != {10{rounded[7]}}) begin
      narrow = rounded[16] ? 8'h80 : 8'h7f;
    end else begin
      narrow = rounded[7:0];
    end
  endfunction

  function automatic logic [15:0] narrow_field(input logic [31:0] value);
    narrow_field = {narrow(value[31:16]), narrow(value[15:0])};
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic active;
  logic gated_clk;

  assign active = start | busy | done;

  rishi_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Pass state
  // ==========================================================================

  logic [1:0] phase;
  logic [3:0] stage;
  logic [3:0] bin;
  logic       running;
  logic       draining;
  logic [8:0] angle_mask;

  logic capture_pass;
  logic multiply_pass;
  logic spectrum_pass;
  logic stream_pass;
  logic pruned_pass;
  logic source_b;
  logic target_b;

  assign capture_pass  = (phase == FORWARD) && (stage == 4'd1);
  assign multiply_pass = (phase == MULTIPLY);
  assign spectrum_pass = (phase == FORWARD) && (stage == 4'd10);
  assign stream_pass   = (phase == INVERSE) && (stage == 4'd10);
  assign pruned_pass   = (phase == INVERSE) && (stage >= 4'd7) && (stage <= 4'd9);
  assign source_b      = (phase == FORWARD) ? stage[0] : ~stage[0];
  assign target_b      = (phase == INVERSE) ? stage[0] : ((phase == FORWARD) && !stage[0]);

  // ==========================================================================
  // Item counters
  // ==========================================================================

  logic [9:0] count;
  logic [5:0] offset;
  logic [9:0] delay;
  logic [2:0] high;
  logic [9:0] rotation;
  logic [9:0] rotation_base;

  logic [9:0] item_index;
  logic       item_half;
  logic       item_last;

  always_comb begin
    item_index = '0;
    item_half  = 1'b0;
    item_last  = 1'b0;

    if (multiply_pass) begin
      item_index = (LANES == 1) ? count : {1'b0, count[8:0]};
      item_last  = (count == 10'(PRODUCT_ITEMS - 1));
    end else if (pruned_pass) begin
      case (stage)
        4'd7: begin
          item_index = {1'b0, high[2:0], reverse6(delay[5:0])};
          item_half  = delay[6];
        end
        4'd8: begin
          item_index = {1'b0, high[1:0], reverse7(delay[6:0])};
          item_half  = delay[7];
        end
        default: begin
          item_index = {1'b0, high[0], reverse8(delay[7:0])};
          item_half  = delay[8];
        end
      endcase
      item_last = (offset == 6'd63) && (high == high_last_of(stage));
    end else if (stream_pass) begin
      item_index = {1'b0, reverse9(delay[8:0])};
      item_half  = delay[9];
      item_last  = (offset == 6'd63);
    end else if (capture_pass) begin
      item_last = (count[7:0] == 8'd255);
    end else begin
      item_index = (LANES == 1) ? {1'b0, count[8:0]} : {2'b00, count[7:0]};
      item_last  = (count == 10'(FULL_ITEMS - 1));
    end
  end

  // ==========================================================================
  // Capture gather
  // ==========================================================================

  logic             issue;
  logic             capture_free;
  logic             group_allowed;
  logic             group_outstanding;
  logic [1:0]       capture_slot;
  logic             arrival_1;
  logic             arrival_2;
  logic [1:0]       arrival_slot_1;
  logic [1:0]       arrival_slot_2;
  logic [3:0][63:0] fill_word;
  logic             fill_complete;
  logic [5:0]       fill_group;
  logic [3:0][63:0] gather_word;
  logic             gather_active;
  logic [2:0]       gather_count;
  logic [5:0]       gather_group;
  logic             gather_free;
  logic             transfer;

  assign capture_free = !capture_enable || capture_grant;

  // With one lane a group takes eight issue cycles against four reads, so the
  // next group is read only once the fill words have moved on.
  assign group_allowed = (LANES == 2) || (count[1:0] != 2'd0) || !group_outstanding || transfer;

  assign issue       = running && (!capture_pass || (capture_free && group_allowed));
  assign gather_free = !gather_active || (gather_count == 3'(GATHER_LAST));
  assign transfer    = fill_complete && gather_free;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable    <= 1'b0;
      capture_address   <= '0;
      capture_slot      <= '0;
      arrival_1         <= 1'b0;
      arrival_2         <= 1'b0;
      arrival_slot_1    <= '0;
      arrival_slot_2    <= '0;
      fill_complete     <= 1'b0;
      fill_group        <= '0;
      group_outstanding <= 1'b0;
      gather_active     <= 1'b0;
      gather_count      <= '0;
      gather_group      <= '0;
    end else if (abort) begin
      capture_enable    <= 1'b0;
      arrival_1         <= 1'b0;
      arrival_2         <= 1'b0;
      fill_complete     <= 1'b0;
      fill_group        <= '0;
      group_outstanding <= 1'b0;
      gather_active     <= 1'b0;
      gather_count      <= '0;
    end else begin
      if (issue && capture_pass) begin
        capture_enable  <= 1'b1;
        capture_address <= {count[1:0], count[7:2]};
        capture_slot    <= count[1:0];
      end else if (capture_grant) begin
        capture_enable <= 1'b0;
      end

      arrival_1      <= capture_enable && capture_grant;
      arrival_slot_1 <= capture_slot;
      arrival_2      <= arrival_1;
      arrival_slot_2 <= arrival_slot_1;

      if (arrival_2 && (arrival_slot_2 == 2'd3)) begin
        fill_complete <= 1'b1;
      end else if (transfer) begin
        fill_complete <= 1'b0;
      end

      if (issue && capture_pass && (count[1:0] == 2'd0)) begin
        group_outstanding <= 1'b1;
      end else if (transfer) begin
        group_outstanding <= 1'b0;
      end

      if (transfer) begin
        fill_group    <= fill_group + 6'd1;
        gather_group  <= fill_group;
        gather_active <= 1'b1;
        gather_count  <= '0;
      end else if (gather_active) begin
        gather_count <= gather_count + 3'd1;
        if (gather_count == 3'(GATHER_LAST)) begin
          gather_active <= 1'b0;
        end
      end
    end
  end

  // Fill and gather words load a few hundred cycles a block, so each slot
  // and the gather word have a gate of their own. Each enable carries the
  // engine's, as if the gate sat below the engine's gate, but not its reset
  // term, because no load is asked for in reset and the synchronized reset
  // reaches the gates too late for their early clock.
  for (genvar slot = 0; slot < 4; slot++) begin : g_fill
    logic        fill_clk;
    logic [63:0] word;

    rishi_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (active & arrival_2 & (arrival_slot_2 == 2'(slot))),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      word <= capture_read_data;
    end

    assign fill_word[slot] = word;
  end

  logic gather_clk;

  rishi_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (active & transfer),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_word <= fill_word;
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  logic             read_valid;
  logic [9:0]       read_index;
  logic             read_half;
  logic [1:0]       read_rotation;
  logic             tag_valid;
  logic [9:0]       tag_index;
  logic             tag_half;
  logic [1:0]       tag_rotation;
  logic             operand_valid;
  logic [9:0]       operand_index;
  logic             operand_half;
  logic [1:0]       operand_rotation;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid       <= 1'b0;
      read_index       <= '0;
      read_half        <= 1'b0;
      read_rotation    <= '0;
      tag_valid        <= 1'b0;
      tag_index        <= '0;
      tag_half         <= 1'b0;
      tag_rotation     <= '0;
      operand_valid    <= 1'b0;
      operand_index    <= '0;
      operand_half     <= 1'b0;
      operand_rotation <= '0;
    end else if (abort) begin
      read_valid    <= 1'b0;
      tag_valid     <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      read_valid       <= issue && !capture_pass;
      read_index       <= item_index;
      read_half        <= item_half;
      read_rotation    <= {rotation[9], rotation[0]};
      tag_valid        <= read_valid;
      tag_index        <= read_index;
      tag_half         <= read_half;
      tag_rotation     <= read_rotation;
      operand_valid    <= tag_valid;
      operand_index    <= tag_index;
      operand_half     <= tag_half;
      operand_rotation <= tag_rotation;
    end
  end

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  logic       stage_valid;
  logic [9:0] stage_index;
  logic [9:0] gather_index;

  assign gather_index = (LANES == 1) ? {1'b0, gather_count[2], gather_group, gather_count[1:0]}
                                     : {2'b00, gather_group, gather_count[1:0]};
  assign stage_valid  = capture_pass ? gather_active : operand_valid;
  assign stage_index  = capture_pass ? gather_index : operand_index;

  logic [63:0] source_0;
  logic [63:0] source_1;
  logic        source_swap;

  assign source_0    = source_b ? data_b0_read_data : data_a0_read_data;
  assign source_1    = source_b ? data_b1_read_data : data_a1_read_data;
  assign source_swap = operand_index[0] ^ operand_index[8];

  logic [LANES-1:0][15:0] a_real;
  logic [LANES-1:0][15:0] a_imag;
  logic [LANES-1:0][15:0] b_real;
  logic [LANES-1:0][15:0] b_imag;
  logic [LANES-1:0][7:0]  reference_real;
  logic [LANES-1:0][7:0]  reference_imag;
  logic [LANES*9-1:0]     angle;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] word;
      logic [63:0] a_word;
      logic [63:0] b_word;
      logic [15:0] a_field;
      logic [15:0] b_field;
      logic [15:0] spectrum_field;
      logic [15:0] reference_field;
      logic [1:0]  spectrum_select;
      logic [1:0]  reference_select;
      logic [1:0]  gather_select;
      logic        gather_upper;

      word = (source_swap ^ (lane == 1)) ? source_1 : source_0;

      gather_select = gather_count[1:0];
      gather_upper  = (LANES == 1) ? gather_count[2] : (lane == 1);
      a_word  = gather_upper ? gather_word[1] : gather_word[0];
      b_word  = gather_upper ? gather_word[3] : gather_word[2];
      a_field = a_word[16*gather_select +: 16];
      b_field = b_word[16*gather_select +: 16];

      spectrum_select  = {((LANES == 1) ? operand_index[9] : (lane == 1)), operand_index[0]};
      reference_select = {operand_rotation[1] ^ (lane == 1), operand_rotation[0]};
      spectrum_field   = spectrum_read_data[16*spectrum_select +: 16];
      reference_field  = reference_read_data[16*reference_select +: 16];

      if (capture_pass) begin
        a_real[lane] = {a_field[7:0], 8'h00};
        a_imag[lane] = {a_field[15:8], 8'h00};
        b_real[lane] = {b_field[7:0], 8'h00};
        b_imag[lane] = {b_field[15:8], 8'h00};
      end else if (multiply_pass) begin
        a_real[lane] = {{8{spectrum_field[7]}}, spectrum_field[7:0]};
        a_imag[lane] = {{8{spectrum_field[15]}}, spectrum_field[15:8]};
        b_real[lane] = '0;
        b_imag[lane] = '0;
      end else begin
        a_real[lane] = word[15:0];
        a_imag[lane] = word[31:16];
        b_real[lane] = word[47:32];
        b_imag[lane] = word[63:48];
      end
      reference_real[lane] = reference_field[7:0];
      reference_imag[lane] = reference_field[15:8];

    end
  end

  // ==========================================================================
  // Twiddle angles
  // ==========================================================================

  // Angles are registered one cycle ahead of the operands, so the sine table
  // sees a plain register at its input.
  logic [2:0] gather_next_count;
  logic [5:0] gather_next_group;
  logic [8:0] angle_index;

  assign gather_next_count = transfer ? 3'd0 : (gather_count + 3'd1);
  assign gather_next_group = transfer ? fill_group : gather_group;

  always_comb begin
    if (!capture_pass) begin
      angle_index = tag_index[8:0];
    end else if (LANES == 1) begin
      angle_index = {gather_next_count[2], gather_next_group, gather_next_count[1:0]};
    end else begin
      angle_index = {1'b0, gather_next_group, gather_next_count[1:0]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        angle[lane*9 +: 9] <= {angle_index[8] | (lane == 1), angle_index[7:0]} & angle_mask;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES*12-1:0]    twiddle_real;
  logic [LANES*12-1:0]    twiddle_imag;
  logic [LANES-1:0][15:0] even_real;
  logic [LANES-1:0][15:0] even_imag;
  logic [LANES-1:0][15:0] odd_real;
  logic [LANES-1:0][15:0] odd_imag;

  rishi_twiddle #(
    .LANES (LANES)
  ) u_twiddle (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .inverse      (phase == INVERSE),
    .angle        (angle),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  logic [6:0]      lane_valid;
  logic [6:0][9:0] lane_index;
  logic [6:0]      lane_half;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rishi_butterfly u_butterfly (
      .clk            (gated_clk),
      .rst_n          (rst_n),
      .multiply       (multiply_pass),
      .a_real         (a_real[lane]),
      .a_imag         (a_imag[lane]),
      .b_real         (b_real[lane]),
      .b_imag         (b_imag[lane]),
      .reference_real (reference_real[lane]),
      .reference_imag (reference_imag[lane]),
      .twiddle_real   (twiddle_real[lane*12 +: 12]),
      .twiddle_imag   (twiddle_imag[lane*12 +: 12]),
      .even_real      (even_real[lane]),
      .even_imag      (even_imag[lane]),
      .odd_real       (odd_real[lane]),
      .odd_imag       (odd_imag[lane])
    );
  end

  // ==========================================================================
  // Lane tags
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_index <= '0;
      lane_half  <= '0;
    end else if (abort) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[5:0], stage_valid};
      lane_index <= {lane_index[5:0], stage_index};
      lane_half  <= {lane_half[5:0], operand_half};
    end
  end

  // ==========================================================================
  // Write words
  // ==========================================================================

  logic       write_valid;
  logic [9:0] write_index;
  logic       write_half;

  assign write_valid = lane_valid[6];
  assign write_index = lane_index[6];
  assign write_half  = lane_half[6];

  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] spectrum_word;
  logic [63:0] pair_mask;
  logic [63:0] spectrum_mask;
  logic        upper_item;

  always_comb begin
    logic [31:0] even_upper;
    logic [31:0] odd_upper;

    even_upper = {even_imag[LANES-1], even_real[LANES-1]};
    odd_upper  = {odd_imag[LANES-1], odd_real[LANES-1]};

    even_word     = {even_upper, even_imag[0], even_real[0]};
    odd_word      = {odd_upper, odd_imag[0], odd_real[0]};
    spectrum_word = {narrow_field(odd_upper), narrow_field({odd_imag[0], odd_real[0]}),
                     narrow_field(even_upper), narrow_field({even_imag[0], even_real[0]})};

    upper_item    = multiply_pass ? write_index[9] : write_index[8];
    pair_mask     = (LANES == 2) ? '1 : (upper_item ? HIGH_HALF : LOW_HALF);
    spectrum_mask = (LANES == 2) ? '1 : (write_index[8] ? ODD_BINS : EVEN_BINS);
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic       pair_read;
  logic       two_words;
  logic       read_bank;
  logic       pair_write;
  logic [3:0] read_request;
  logic [3:0] write_request;
  logic [3:0][7:0]  read_address;
  logic [3:0][7:0]  write_address;
  logic [3:0][63:0] write_word;

  assign pair_read  = issue && !capture_pass && !multiply_pass;
  assign two_words  = (LANES == 2) && !stream_pass;
  assign read_bank  = item_index[0] ^ item_index[8];
  assign pair_write = write_valid && !spectrum_pass && !stream_pass;

  // Banks in order a0, a1, b0, b1
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic pair_b;
      logic bank_1;
      logic output_odd;

      pair_b = (bank >= 2);
      bank_1 = (bank == 1) || (bank == 3);

      read_request[bank] = pair_read && (source_b == pair_b) && (two_words || (read_bank == bank_1));
      read_address[bank] = two_words ? {item_index[0] ^ bank_1, item_index[7:1]} : item_index[8:1];

      output_odd = bank_1 ^ write_index[7];
      if (multiply_pass) begin
        write_request[bank] = pair_write && !pair_b && ((write_index[0] ^ write_index[8]) == bank_1);
        write_address[bank] = write_index[8:1];
        write_word[bank]    = odd_word;
      end else begin
        write_request[bank] = pair_write && (target_b == pair_b) && (!pruned_pass || (output_odd == write_half));
        write_address[bank] = write_index[7:0];
        write_word[bank]    = output_odd ? odd_word : even_word;
      end
    end
  end

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_write_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable     <= '0;
      bank_write      <= '0;
      bank_address    <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (abort) begin
          bank_enable[bank] <= 1'b0;
          bank_write[bank]  <= 1'b0;
        end else if (write_request[bank]) begin
          bank_enable[bank]     <= 1'b1;
          bank_write[bank]      <= 1'b1;
          bank_address[bank]    <= write_address[bank];
        end else if (read_request[bank]) begin
          bank_enable[bank]  <= 1'b1;
          bank_write[bank]   <= 1'b0;
          bank_address[bank] <= read_address[bank];
        end else begin
          bank_enable[bank] <= 1'b0;
          bank_write[bank]  <= 1'b0;
        end
      end
    end
  end

  // A bank's write word loads only with its write, behind a gate of its own
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_word
    logic        write_clk;
    logic [63:0] word;

    rishi_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (active & ~abort & write_request[bank]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_word[bank];
      end
    end

    assign bank_write_data[bank] = word;
  end

  assign data_a0_enable     = bank_enable[0];
  assign data_a0_write      = bank_write[0];
  assign data_a0_address    = bank_address[0];
  assign data_a0_write_data = bank_write_data[0];
  assign data_a1_enable     = bank_enable[1];
  assign data_a1_write      = bank_write[1];
  assign data_a1_address    = bank_address[1];
  assign data_a1_write_data = bank_write_data[1];
  assign data_b0_enable     = bank_enable[2];
  assign data_b0_write      = bank_write[2];
  assign data_b0_address    = bank_address[2];
  assign data_b0_write_data = bank_write_data[2];
  assign data_b1_enable     = bank_enable[3];
  assign data_b1_write      = bank_write[3];
  assign data_b1_address    = bank_address[3];
  assign data_b1_write_data = bank_write_data[3];

  // Every data bank written in a cycle takes the same half, so the four banks
  // share one mask register and each pair one mask bus in its pin channel
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write_mask <= '0;
    end else if (!abort && |write_request) begin
      data_write_mask <= pair_mask;
    end
  end

  // The spectrum word loads only in the last forward stage, behind a gate
  // of its own
  logic spectrum_clk;

  rishi_clock_gate u_spectrum_gate (
    .clk       (clk),
    .enable    (active & ~abort & write_valid & spectrum_pass),
    .scan_en   (scan_en),
    .gated_clk (spectrum_clk)
  );

  always_ff @(posedge spectrum_clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_write_data <= '0;
      spectrum_write_mask <= '0;
    end else begin
      spectrum_write_data <= spectrum_word;
      spectrum_write_mask <= spectrum_mask;
    end
  end

  // Spectrum and reference
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_enable     <= 1'b0;
      spectrum_write      <= 1'b0;
      spectrum_address    <= '0;
      reference_enable    <= 1'b0;
      reference_address   <= '0;
    end else if (abort) begin
      spectrum_enable  <= 1'b0;
      spectrum_write   <= 1'b0;
      reference_enable <= 1'b0;
    end else begin
      if (write_valid && spectrum_pass) begin
        spectrum_enable     <= 1'b1;
        spectrum_write      <= 1'b1;
        spectrum_address    <= reverse8(write_index[7:0]);
      end else if (issue && multiply_pass) begin
        spectrum_enable  <= 1'b1;
        spectrum_write   <= 1'b0;
        spectrum_address <= item_index[8:1];
      end else begin
        spectrum_enable <= 1'b0;
        spectrum_write  <= 1'b0;
      end

      reference_enable <= issue && multiply_pass;
      if (issue && multiply_pass) begin
        reference_address <= rotation[8:1];
      end
    end
  end

  // ==========================================================================
  // Stage-10 stream
  // ==========================================================================

  logic [5:0] stream_offset;
  logic       stream_clk;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_valid <= 1'b0;
      stream_offset <= '0;
    end else if (abort) begin
      inverse_valid <= 1'b0;
      stream_offset <= '0;
    end else begin
      inverse_valid <= write_valid && stream_pass;
      if (write_valid && stream_pass) begin
        stream_offset <= stream_offset + 6'd1;
      end
    end
  end

  // The stream word loads only in the last inverse stage
  rishi_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (active & ~abort & write_valid & stream_pass),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_real   <= '0;
      inverse_imag   <= '0;
      inverse_offset <= '0;
      inverse_bin    <= '0;
    end else begin
      inverse_real   <= write_half ? odd_real[0] : even_real[0];
      inverse_imag   <= write_half ? odd_imag[0] : even_imag[0];
      inverse_offset <= stream_offset;
      inverse_bin    <= bin;
    end
  end

  // ==========================================================================
  // Pass sequencing
  // ==========================================================================

  logic pipeline_empty;
  logic last_bin;

  // A pass issues its first read only when nothing but the final bank write
  // is left in flight, so that read always follows the previous pass's writes.
  assign pipeline_empty = !read_valid && !tag_valid && !operand_valid && (lane_valid == '0)
                        && !capture_enable && !arrival_1 && !arrival_2 && !fill_complete
                        && !gather_active;
  assign last_bin       = ({1'b0, bin} == nbins - 5'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      running       <= 1'b0;
      draining      <= 1'b0;
      phase         <= FORWARD;
      stage         <= 4'd1;
      bin           <= '0;
      angle_mask    <= '1;
      count         <= '0;
      offset        <= '0;
      delay         <= '0;
      high          <= '0;
      rotation      <= '0;
      rotation_base <= '0;
    end else if (abort) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      running  <= 1'b0;
      draining <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy          <= 1'b1;
          running       <= 1'b1;
          phase         <= FORWARD;
          stage         <= 4'd1;
          bin           <= '0;
          angle_mask    <= angle_mask_of(4'd1);
          count         <= '0;
          rotation_base <= -{{2{doppler_start[7]}}, doppler_start};
        end
      end else if (running) begin
        if (issue) begin
          count    <= count + 10'd1;
          rotation <= rotation + 10'd1;
          if (pruned_pass || stream_pass) begin
            if (stream_pass || (high == high_last_of(stage))) begin
              high   <= '0;
              offset <= offset + 6'd1;
              delay  <= delay + 10'd1;
            end else begin
              high <= high + 3'd1;
            end
          end
          if (item_last) begin
            running  <= 1'b0;
            draining <= 1'b1;
          end
        end
      end else if (draining && pipeline_empty) begin
        draining <= 1'b0;
        running  <= 1'b1;
        count    <= '0;
        offset   <= '0;
        high     <= '0;
        delay    <= delay_start;
        rotation <= rotation_base;

        case (phase)
          FORWARD: begin
            if (stage != 4'd10) begin
              stage      <= stage + 4'd1;
              angle_mask <= angle_mask_of(stage + 4'd1);
            end else begin
              phase <= MULTIPLY;
            end
          end

          MULTIPLY: begin
            phase         <= INVERSE;
            stage         <= 4'd1;
            angle_mask    <= angle_mask_of(4'd1);
            rotation_base <= rotation_base - 10'd1;
          end

          default: begin
            if (stage != 4'd10) begin
              stage      <= stage + 4'd1;
              angle_mask <= angle_mask_of(stage + 4'd1);
            end else if (last_bin) begin
              running <= 1'b0;
              busy    <= 1'b0;
              done    <= 1'b1;
            end else begin
              bin   <= bin + 4'd1;
              phase <= MULTIPLY;
            end
          end
        endcase
      end
    end
  end

endmodule
