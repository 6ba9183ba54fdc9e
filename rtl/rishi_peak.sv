// ============================================================================
// rishi_peak.sv  Peak search, report link and re-centring
// ============================================================================

module rishi_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [4:0]  nbins,
  input  logic [9:0]  delay_start,
  input  logic [7:0]  doppler_start,
  input  logic [6:0]  dwell_number,
  input  logic        recenter_enable,
  output logic        done,

  output logic        hypothesis_enable,
  output logic [7:0]  hypothesis_address,
  input  logic [63:0] hypothesis_read_data,

  output logic        report_valid,
  output logic [63:0] report_data,
  output logic        report_last,
  input  logic        report_ready,

  output logic        report_event,
  output logic        report_drop,
  output logic [63:0] report_beat0,
  output logic [63:0] report_beat1,
  output logic [25:0] window_sum,

  output logic        recenter_write,
  output logic [9:0]  recenter_delay_start,
  output logic [7:0]  recenter_doppler_start
);

  // ==========================================================================
  // Search state
  // ==========================================================================

  localparam logic [2:0] IDLE           = 3'd0;
  localparam logic [2:0] SCAN           = 3'd1;
  localparam logic [2:0] SCAN_DRAIN     = 3'd2;
  localparam logic [2:0] NEIGHBOUR      = 3'd3;
  localparam logic [2:0] NEIGHBOUR_WAIT = 3'd4;
  localparam logic [2:0] REPORT         = 3'd5;
  localparam logic [2:0] FINISH         = 3'd6;

  logic [2:0] state;
  logic [7:0] scan_address;
  logic [1:0] neighbour_index;
  logic       pipeline_busy;
  logic       scan_last;

  // The address limit also ends the scan if NBINS is out of range
  assign scan_last = (&scan_address[3:0]) & (({1'b0, scan_address[7:4]} + 5'd1 >= nbins) | (&scan_address[7:4]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      scan_address    <= 8'd0;
      neighbour_index <= 2'd0;
      done            <= 1'b0;
    end else begin
      done <= 1'b0;

      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SCAN;
            end
            scan_address    <= 8'd0;
            neighbour_index <= 2'd0;
          end
          SCAN: begin
            scan_address <= scan_address + 8'd1;
            if (scan_last) begin
              state <= SCAN_DRAIN;
            end
          end
          SCAN_DRAIN: begin
            if (!pipeline_busy) begin
              state <= NEIGHBOUR;
            end
          end
          NEIGHBOUR: begin
            neighbour_index <= neighbour_index + 2'd1;
            if (&neighbour_index) begin
              state <= NEIGHBOUR_WAIT;
            end
          end
          NEIGHBOUR_WAIT: begin
            if (!pipeline_busy) begin
              state <= REPORT;
            end
          end
          REPORT: begin
            state <= FINISH;
          end
          FINISH: begin
            done  <= 1'b1;
            state <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  logic search_clk;

  rishi_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (state != IDLE | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  // ==========================================================================
  // Neighbour positions
  // ==========================================================================

  logic [15:0] peak_value;
  logic [3:0]  peak_bin;
  logic [5:0]  peak_offset;

  logic [3:0]  neighbour_bin;
  logic [5:0]  neighbour_offset;
  logic        neighbour_inside;

  always_comb begin
    neighbour_bin    = peak_bin;
    neighbour_offset = peak_offset;
    neighbour_inside = 1'b1;
    case (neighbour_index)
      2'd0: begin
        neighbour_offset = peak_offset - 6'd1;
        neighbour_inside = (peak_offset != 6'd0);
      end
      2'd1: begin
        neighbour_offset = peak_offset + 6'd1;
        neighbour_inside = (peak_offset != 6'd63);
      end
      2'd2: begin
        neighbour_bin    = peak_bin - 4'd1;
        neighbour_inside = (peak_bin != 4'd0);
      end
      default: begin
        neighbour_bin    = peak_bin + 4'd1;
        neighbour_inside = ({1'b0, peak_bin} + 5'd1 < nbins);
      end
    endcase
  end

  // ==========================================================================
  // Hypothesis reads
  // ==========================================================================

  logic scan_read;
  logic neighbour_read;

  assign scan_read      = (state == SCAN);
  assign neighbour_read = (state == NEIGHBOUR) & neighbour_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_enable  <= 1'b0;
      hypothesis_address <= 8'd0;
    end else begin
      hypothesis_enable  <= ~abort & (scan_read | neighbour_read);
      hypothesis_address <= scan_read ? scan_address : {neighbour_bin, neighbour_offset[5:2]};
    end
  end

  // Read tags, level 3 is aligned with the returned word
  logic [3:1] scan_tag;
  logic [3:1] neighbour_tag;
  logic [3:1] neighbour_tag_inside;
  logic [7:0] tag_address [1:3];
  logic [1:0] tag_field   [1:3];
  logic [1:0] tag_index   [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_tag             <= 3'd0;
      neighbour_tag        <= 3'd0;
      neighbour_tag_inside <= 3'd0;
    end else if (abort) begin
      scan_tag             <= 3'd0;
      neighbour_tag        <= 3'd0;
      neighbour_tag_inside <= 3'd0;
    end else begin
      scan_tag             <= {scan_tag[2:1], scan_read};
      neighbour_tag        <= {neighbour_tag[2:1], state == NEIGHBOUR};
      neighbour_tag_inside <= {neighbour_tag_inside[2:1], neighbour_inside};
    end
  end

  always_ff @(posedge search_clk) begin
    tag_address[1] <= scan_address;
    tag_field[1]   <= neighbour_offset[1:0];
    tag_index[1]   <= neighbour_index;
    tag_address[2] <= tag_address[1];
    tag_field[2]   <= tag_field[1];
    tag_index[2]   <= tag_index[1];
    tag_address[3] <= tag_address[2];
    tag_field[3]   <= tag_field[2];
    tag_index[3]   <= tag_index[2];
  end

  // ==========================================================================
  // Maximum search
  // ==========================================================================

  // Ties keep the earlier field, so the first maximum in scan order wins
  logic [15:0] word_field [0:3];
  logic [15:0] pair_value [0:1];
  logic        pair_right [0:1];
  logic [7:0]  pair_address;
  logic        pair_valid;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      word_field[field] = hypothesis_read_data[16*field +: 16];
    end
  end

  // The four values of a word are reduced to a sum and a carry word beside
  // the pair compare, and added in the next stage, so that no carry chain
  // follows the long read data path.
  logic [17:0] field [0:3];
  logic [17:0] first_sum;
  logic [17:0] first_carry;
  logic [17:0] second_sum;
  logic [17:0] second_carry;
  logic [17:0] field_sum;
  logic [17:0] field_carry;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      field[index] = {2'b00, word_field[index]};
    end
    first_sum    = field[0] ^ field[1] ^ field[2];
    first_carry  = ((field[0] & field[1]) | (field[0] & field[2]) | (field[1] & field[2])) << 1;
    second_sum   = first_sum ^ first_carry ^ field[3];
    second_carry = ((first_sum & first_carry) | (first_sum & field[3]) | (first_carry & field[3])) << 1;
  end

  always_ff @(posedge search_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_right[pair] <= (word_field[2*pair+1] > word_field[2*pair]);
      pair_value[pair] <= (word_field[2*pair+1] > word_field[2*pair]) ? word_field[2*pair+1] : word_field[2*pair];
    end
    pair_address <= tag_address[3];
    field_sum    <= second_sum;
    field_carry  <= second_carry;
  end

  logic [15:0] word_value;
  logic [1:0]  word_field_index;
  logic [7:0]  word_address;
  logic [17:0] word_sum;
  logic        word_valid;

  always_ff @(posedge search_clk) begin
    if (pair_value[1] > pair_value[0]) begin
      word_value       <= pair_value[1];
      word_field_index <= {1'b1, pair_right[1]};
    end else begin
      word_value       <= pair_value[0];
      word_field_index <= {1'b0, pair_right[0]};
    end
    word_address <= pair_address;
    word_sum     <= field_sum + field_carry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      pair_valid <= scan_tag[3] & ~abort;
      word_valid <= pair_valid & ~abort;
    end
  end

  assign pipeline_busy = (|scan_tag) | (|neighbour_tag) | pair_valid | word_valid;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value  <= 16'd0;
      peak_bin    <= 4'd0;
      peak_offset <= 6'd0;
    end else if (state == SCAN && scan_address == 8'd0) begin
      peak_value  <= 16'd0;
      peak_bin    <= 4'd0;
      peak_offset <= 6'd0;
    end else if (word_valid && word_value > peak_value) begin
      peak_value  <= word_value;
      peak_bin    <= word_address[7:4];
      peak_offset <= {word_address[3:0], word_field_index};
    end
  end

  // ==========================================================================
  // Window sum
  // ==========================================================================

  // Every scanned word is added once, in the cycle in which its maximum is
  // compared with the peak. Neighbour reads never set the valid flags.
  logic [25:0] window_accumulator;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accumulator <= 26'd0;
    end else if (state == SCAN && scan_address == 8'd0) begin
      window_accumulator <= 26'd0;
    end else if (word_valid) begin
      window_accumulator <= window_accumulator + {8'd0, word_sum};
    end
  end

  // ==========================================================================
  // Neighbour values
  // ==========================================================================

  logic [15:0] neighbour_value [0:3];

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        neighbour_value[index] <= 16'd0;
      end
    end else if (neighbour_tag[3]) begin
      neighbour_value[tag_index[3]] <= neighbour_tag_inside[3] ? word_field[tag_field[3]] : 16'd0;
    end
  end

  // ==========================================================================
  // Report build and re-centring
  // ==========================================================================

  logic [7:0]  peak_doppler;
  logic [9:0]  peak_delay;
  logic [63:0] beat0;
  logic [63:0] beat1;
  logic        report_make;
  logic        report_clk;

  // The next window's DOPPLER_START is the peak's bin less NBINS / 2, held
  // to -128 .. 128 - NBINS so that the window stays within the rotations
  // -128 to +127. The sums are taken offset by 128, so that 0 stands for -128.
  logic [8:0]  recenter_offset;
  logic [8:0]  recenter_highest;
  logic [7:0]  recenter_doppler;

  assign recenter_offset  = {1'b0, peak_doppler ^ 8'h80} - {5'd0, nbins[4:1]};
  assign recenter_highest = 9'd256 - {4'd0, nbins};

  always_comb begin
    if (recenter_offset[8]) begin
      recenter_doppler = 8'h80;
    end else if (recenter_offset > recenter_highest) begin
      recenter_doppler = recenter_highest[7:0] ^ 8'h80;
    end else begin
      recenter_doppler = recenter_offset[7:0] ^ 8'h80;
    end
  end

  assign peak_doppler = doppler_start + {4'd0, peak_bin};
  assign peak_delay   = delay_start + {4'd0, peak_offset};
  assign beat0        = {1'b0, dwell_number, peak_doppler, 6'd0, peak_delay, peak_value, neighbour_value[0]};
  assign beat1        = {1'b1, dwell_number, 8'd0, neighbour_value[1], neighbour_value[2], neighbour_value[3]};
  assign report_make  = (state == REPORT) & ~abort;

  rishi_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (report_make | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_beat0           <= 64'd0;
      report_beat1           <= 64'd0;
      window_sum             <= 26'd0;
      recenter_delay_start   <= 10'd0;
      recenter_doppler_start <= 8'd0;
    end else begin
      report_beat0           <= beat0;
      report_beat1           <= beat1;
      window_sum             <= window_accumulator;
      recenter_delay_start   <= peak_delay - 10'd32;
      recenter_doppler_start <= recenter_doppler;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_event   <= 1'b0;
      report_drop    <= 1'b0;
      recenter_write <= 1'b0;
    end else begin
      report_event   <= report_make;
      report_drop    <= report_make & report_valid;
      recenter_write <= report_make & recenter_enable;
    end
  end

  // ==========================================================================
  // Report link
  // ==========================================================================

  // report_ready only enables these registers, whose next values depend on
  // registers alone, to keep the input path inside its 3.45 ns budget.
  logic        link_load;
  logic        link_advance;
  logic [63:0] link_second;

  assign link_load    = report_make & ~report_valid;
  assign link_advance = (report_ready & report_valid) | link_load;

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_second <= 64'd0;
    end else if (!report_valid) begin
      link_second <= beat1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_last  <= 1'b0;
    end else if (link_advance) begin
      report_valid <= report_valid ? ~report_last : link_load;
      report_last  <= report_valid & ~report_last;
    end
  end

  // The beat register is clocked only while a report is held or loaded.
  // report_ready still reaches only the register's enable, not the gate.
  logic beat_clk;

  rishi_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (report_valid | link_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_data <= 64'd0;
    end else if (link_advance) begin
      report_data <= report_valid ? link_second : beat0;
    end
  end

endmodule
