// Fit of one burst. We regenerate the ideal signal at the sync's timing from
// the pulse tables into the reference memory, then run three passes over the
// burst on the shared multipliers: two that correlate against the reference
// (gain, phase, origin offset, frequency, then timing and droop) and one that
// applies every term and writes the error trace. Between passes a serial
// solve unit turns the sums into the next estimates and, at the end, into
// the summary words.
module maa_fit
  import maa_fit_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mem_hold,
  input  logic                start,
  output logic                mac_done,
  output logic                done,
  input  logic [1:0]          modulation,
  input  logic [2:0]          tsc,
  input  logic [8*26-1:0]     tsc_table,
  input  logic [57*16-1:0]    pulse_c0_table,
  input  logic [25*16-1:0]    pulse_c1_table,
  input  logic [8:0]          sync_timing,
  input  logic [15:0]         sync_gain,
  input  logic [15:0]         sync_phase,
  input  logic [15:0]         sync_freq,
  output logic                bb_rd_en,
  output logic [8:0]          bb_rd_addr,
  input  logic [63:0]         bb_rd_data,
  output logic                symbol_rd_en,
  output logic [7:0]          symbol_rd_index,
  input  logic [4:0]          symbol_rd_data,
  output logic [8*16-1:0]     mac_a,
  output logic [8*16-1:0]     mac_b,
  output logic [8*2-1:0]      mac_op,
  input  logic [8*40-1:0]     mac_acc,
  output logic                trace_we,
  output logic [29:0]         trace_data,
  output logic [8*30-1:0]     summary,
  input  logic [14:0]         bist_ctl,
  output logic                bist_mismatch
);

  localparam logic [1:0] HOLD = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] ADD  = 2'd2;
  localparam logic [1:0] SUB  = 2'd3;

  localparam int SYMBOLS = 148;
  localparam int FIRST = 3;
  localparam int LAST = 144;

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    SETUP,
    REGEN,
    PASS,
    RESULTS,
    SOLVE,
    LOAD_STATE,
    SUMMARY
  } stage_t;

  stage_t      stage;

  // reference memory port
  logic        ref_req;
  logic        ref_we;
  logic [8:0]  ref_addr;
  logic [63:0] ref_wdata;
  logic [63:0] ref_rdata;

  // accumulators of the eight lanes, signed
  logic signed [39:0] lane_acc [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_acc[i] = mac_acc[40*i +: 40];
    end
  end

  logic [1:0]  pass;
  logic [9:0]  count;
  logic [2:0]  regen_cycle;
  logic [7:0]  slot;
  logic        ph;
  // The two shared running-sum adders select their operands on their own
  // copy of ph, to take 184 loads off the main one.
  logic        running_ph;

  // The modulation is held from start, because it stays fixed for the burst
  // and the sequencer's register would otherwise drive the solve operands,
  // the reference address and clock-gate enables through the decode below.
  logic [1:0]  burst_modulation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_modulation <= '0;
    end else if (stage == IDLE && start) begin
      burst_modulation <= modulation;
    end
  end

  // burst geometry
  logic [4:0]  rotation;
  logic [5:0]  first_output;
  logic signed [3:0] offset16;
  logic [15:0] gain_clamped;
  logic        gmsk;

  always_comb begin
    case (burst_modulation)
      2'd0:    rotation = 5'd4;
      2'd1:    rotation = 5'd3;
      2'd2:    rotation = 5'd2;
      default: rotation = 5'd30;
    endcase
  end

  assign first_output = 6'((10'(sync_timing) + 10'd4) >> 3);
  assign offset16 = 4'(signed'({1'b0, first_output, 3'b000}) - signed'({1'b0, sync_timing}));
  assign gain_clamped = sync_gain[15] ? 16'h7FFF : sync_gain;
  assign gmsk = burst_modulation == 2'd0;

  // state loaded from the solve words
  logic [31:0] phase_word;
  logic signed [31:0] freq_word;
  logic signed [15:0] gain_word;
  logic signed [15:0] offset_i;
  logic signed [15:0] offset_q;
  logic signed [15:0] slope_word;
  logic signed [23:0] droop_word;
  logic signed [15:0] inverse_word;

  //--------------------------------------------------------------------------
  // sequence

  logic        solve_start;
  logic        solve_done;
  logic [8:0]  solve_first;
  logic [8:0]  solve_last;
  logic [9:0]  pass_slots;
  logic [7:0]  pass_first;
  logic [4:0]  result_words;
  logic [3:0]  load_words;

  always_comb begin
    case (pass)
      2'd1: begin
        result_words = 5'd18;
        load_words = 4'd4;
      end
      2'd2: begin
        result_words = 5'd9;
        load_words = 4'd8;
      end
      default: begin
        result_words = 5'd2;
        load_words = 4'd8;
      end
    endcase
  end

  // Program bounds are registered, since they reach the program table and
  // the solve unit's memory requests. Pass and modulation are settled for
  // the whole result stage before a solve starts.
  always_ff @(posedge clk) begin
    case (pass)
      2'd1: begin
        solve_first <= 9'(PROGRAM_ONE);
        solve_last <= 9'(PROGRAM_TWO);
      end
      2'd2: begin
        solve_first <= 9'(PROGRAM_TWO);
        solve_last <= 9'(PROGRAM_GMSK);
      end
      default: begin
        solve_first <= gmsk ? 9'(PROGRAM_GMSK) : 9'(PROGRAM_LINEAR);
        solve_last <= gmsk ? 9'(PROGRAM_LINEAR) : 9'(PROGRAM_END);
      end
    endcase
  end

  // Pass 3 runs over every symbol and ends 12 slots after it (17 for the
  // GMSK phase error); the correlation passes cover the fit range and end 9
  // slots after it.
  assign pass_first = (pass == 2'd3) ? 8'd0 : 8'(FIRST);
  always_comb begin
    if (pass != 2'd3) begin
      pass_slots = 10'(LAST - FIRST + 1 + 9);
    end else if (gmsk) begin
      pass_slots = 10'(SYMBOLS + 17);
    end else begin
      pass_slots = 10'(SYMBOLS + 12);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      pass <= 2'd1;
      count <= '0;
      regen_cycle <= '0;
      slot <= '0;
      ph <= 1'b0;
      running_ph <= 1'b0;
      done <= 1'b0;
      mac_done <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      done <= 1'b0;
      mac_done <= 1'b0;
      solve_start <= 1'b0;
      case (stage)
        IDLE: begin
          if (start) begin
            stage <= INIT;
            pass <= 2'd1;
            count <= '0;
          end
        end
        INIT: begin
          count <= count + 10'd1;
          if (count == 10'd5) begin
            stage <= SETUP;
            count <= '0;
          end
        end
        SETUP: begin
          count <= count + 10'd1;
          if (count == 10'd31) begin
            stage <= REGEN;
            count <= '0;
            regen_cycle <= '0;
            slot <= '0;
          end
        end
        REGEN: begin
          regen_cycle <= (regen_cycle == 3'd3) ? 3'd0 : regen_cycle + 3'd1;
          if (regen_cycle == 3'd3) begin
            slot <= slot + 8'd1;
            if (slot == 8'd154) begin
              stage <= PASS;
              count <= '0;
              ph <= 1'b0;
              running_ph <= 1'b0;
            end
          end
        end
        PASS: begin
          ph <= ~ph;
          running_ph <= ~running_ph;
          if (ph) begin
            count <= count + 10'd1;
            if (count == pass_slots - 10'd1) begin
              stage <= RESULTS;
              count <= '0;
              mac_done <= pass == 2'd3;
            end
          end
        end
        RESULTS: begin
          count <= count + 10'd1;
          if (count == 10'(result_words) - 10'd1) begin
            stage <= SOLVE;
            solve_start <= 1'b1;
          end
        end
        SOLVE: begin
          count <= '0;
          if (solve_done && pass == 2'd3) begin
            stage <= SUMMARY;
          end else if (solve_done) begin
            stage <= LOAD_STATE;
          end
        end
        LOAD_STATE: begin
          count <= count + 10'd1;
          if (count == ((pass == 2'd1) ? 10'd15 : 10'd13)) begin
            stage <= PASS;
            pass <= pass + 2'd1;
            count <= '0;
            ph <= 1'b0;
            running_ph <= 1'b0;
          end
        end
        default: begin
          count <= count + 10'd1;
          if (count == 10'd10) begin
            stage <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // pulse coefficients: three table reads per tap, then times the gain

  logic [3:0]  setup_tap;
  logic [1:0]  setup_read;
  logic signed [6:0] setup_q;
  logic [5:0]  setup_index;
  logic signed [15:0] table_value;
  logic signed [15:0] table_low;
  logic signed [15:0] table_middle;
  logic signed [15:0] table_high;
  logic signed [15:0] slope_raw;
  logic [3:0]  scaled_tap [3];
  logic        scaled_valid [3];
  logic signed [15:0] coef_c [10];
  logic signed [15:0] coef_d [10];
  logic signed [16:0] difference;

  // taps 0-6 are the main pulse for symbols n-3..n+3, taps 7-9 the second pulse for n-1..n+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_tap <= '0;
      setup_read <= '0;
    end else if (stage != SETUP) begin
      setup_tap <= '0;
      setup_read <= '0;
    end else if (setup_read == 2'd2) begin
      setup_tap <= setup_tap + 4'd1;
      setup_read <= '0;
    end else begin
      setup_read <= setup_read + 2'd1;
    end
  end

  logic signed [6:0] tap_k;

  // table words as arrays, so that a read is a word multiplexer
  logic [15:0] main_pulse [57];
  logic [15:0] second_pulse [25];
  logic [25:0] training_code [8];

  always_comb begin
    for (int q = 0; q < 57; q++) begin
      main_pulse[q] = pulse_c0_table[16*q +: 16];
    end
    for (int q = 0; q < 25; q++) begin
      second_pulse[q] = pulse_c1_table[16*q +: 16];
    end
    for (int t = 0; t < 8; t++) begin
      training_code[t] = tsc_table[26*t +: 26];
    end
  end

  // table index registered before the word multiplexer
  logic [5:0] index_held;
  logic [1:0] read_held;
  logic [3:0] tap_held;
  logic       read_active;
  logic       main_held;
  logic       second_held;

  always_comb begin
    tap_k = (setup_tap < 4'd7) ? 7'(setup_tap) - 7'sd3 : 7'(setup_tap) - 7'sd8;
    setup_q = 7'(offset16) - (tap_k <<< 4) + 7'(setup_read) - 7'sd1;
    setup_index = 6'(setup_q[6] ? -setup_q : setup_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= stage == SETUP && count < 10'd30;
    end
  end

  always_ff @(posedge clk) begin
    index_held <= setup_index;
    read_held <= setup_read;
    tap_held <= setup_tap;
    main_held <= setup_tap < 4'd7;
    second_held <= gmsk && setup_index < 6'd25;
  end

  always_comb begin
    if (main_held) begin
      table_value = main_pulse[index_held];
    end else if (second_held) begin
      table_value = second_pulse[index_held[4:0]];
    end else begin
      table_value = '0;
    end
  end

  assign difference = 17'(table_high) - 17'(table_low);

  always_comb begin
    if (difference > 17'sd32767) begin
      slope_raw = 16'sh7FFF;
    end else if (difference < -17'sd32768) begin
      slope_raw = 16'sh8000;
    end else begin
      slope_raw = difference[15:0];
    end
  end

  // the cycle after a tap's third word issues its two products with the gain
  logic       setup_issue;
  logic [3:0] issue_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_issue <= 1'b0;
    end else begin
      setup_issue <= read_active && read_held == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    issue_tap <= tap_held;
    if (read_active) begin
      case (read_held)
        2'd0: table_low <= table_value;
        2'd1: table_middle <= table_value;
        default: table_high <= table_value;
      endcase
    end
    scaled_tap[0] <= issue_tap;
    scaled_tap[1] <= scaled_tap[0];
    scaled_tap[2] <= scaled_tap[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        scaled_valid[k] <= 1'b0;
      end
    end else begin
      scaled_valid[0] <= setup_issue;
      scaled_valid[1] <= scaled_valid[0];
      scaled_valid[2] <= scaled_valid[1];
    end
  end

  // A value fits when every bit above its range equals the sign
  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value[39:15] != {25{value[39]}}) begin
      return value[39] ? 16'sh8000 : 16'sh7FFF;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] round14(input logic signed [39:0] value);
    return sat16((value + 40'sd8192) >>> 14);
  endfunction

  // The last tap is scaled in cycle 2 of regeneration, which first reads the
  // taps in slot 6, so the setup ends before its products are in.
  always_ff @(posedge clk) begin
    if (scaled_valid[2]) begin
      coef_c[scaled_tap[2]] <= round14(lane_acc[0]);
      coef_d[scaled_tap[2]] <= round14(lane_acc[1]);
    end
  end

  //--------------------------------------------------------------------------
  // quarter-wave tables

  function automatic logic signed [15:0] quarter(input logic [6:0] index, input logic wide);
    logic [5:0] step;
    logic signed [16:0] value;
    step = index[5] ? 6'd32 - 6'(index[4:0]) : 6'(index[4:0]);
    value = wide ? quarter_sine_2pi(step) : quarter_sine(step);
    return index[6] ? -value[15:0] : value[15:0];
  endfunction

  //--------------------------------------------------------------------------
  // regeneration: four cycles a symbol

  logic [7:0]  symbol_index;
  logic        symbol_valid;
  logic        training;
  logic [4:0]  training_bit;
  logic [5:0]  point_index;
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic [6:0]  symbol_angle;
  logic signed [15:0] window_i [7];
  logic signed [15:0] window_q [7];
  logic        window_negative [7];
  logic signed [15:0] turned_i;
  logic signed [15:0] turned_q;
  logic        turned_negative;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic [7:0]  regen_symbol;
  logic        regen_active;
  logic        regen_odd;
  logic [63:0] regen_word;
  logic [7:0]  regen_address;
  logic [7:0]  newest_symbol;

  // symbol u is asked for in the last cycle of slot u and arrives in slot u + 1
  assign regen_symbol = slot - 8'd6;
  assign regen_active = slot >= 8'd6 && slot <= 8'd153;
  assign regen_odd = regen_symbol[0];
  assign symbol_rd_en = stage == REGEN && regen_cycle == 3'd3 && slot < 8'(SYMBOLS);
  assign symbol_rd_index = slot;

  always_comb begin
    case (burst_modulation)
      2'd0:    point_index = 6'(symbol_rd_data[0]);
      2'd1:    point_index = 6'd2 + 6'(symbol_rd_data[2:0]);
      2'd2:    point_index = 6'd10 + 6'(symbol_rd_data[3:0]);
      default: point_index = 6'd26 + 6'(symbol_rd_data);
    endcase
  end

  assign symbol_index = slot - 8'd1;
  assign symbol_valid = slot >= 8'd1 && slot <= 8'(SYMBOLS);
  assign training = symbol_index >= 8'd61 && symbol_index <= 8'd86;
  assign training_bit = 5'(8'd86 - symbol_index);

  always_ff @(posedge clk) begin
    if (stage == REGEN && regen_cycle == 3'd2) begin
      symbol_angle <= {4'(rotation[3:0] * symbol_index[3:0]), 3'b000};
      if (!symbol_valid) begin
        symbol_i <= '0;
        symbol_q <= '0;
      end else if (training) begin
        symbol_i <= training_code[tsc][training_bit] ? -16'sd4096 : 16'sd4096;
        symbol_q <= '0;
      end else begin
        symbol_i <= point_i(point_index);
        symbol_q <= point_q(point_index);
      end
    end
  end

  // A GMSK symbol is +-4096 on I and turns by quarter turns, so its rotated
  // value is (1 +- c) / 2 and (1 +- s) / 2, which the model's products give.
  logic signed [15:0] cosine_symbol;
  logic signed [15:0] sine_symbol;

  assign cosine_symbol = quarter(symbol_angle + 7'd32, 1'b0);
  assign sine_symbol = quarter(symbol_angle, 1'b0);

  always_ff @(posedge clk) begin
    if (stage == REGEN && regen_cycle == 3'd2) begin
      turned_i <= 16'((17'sd1 + (symbol_i[15] ? -17'(cosine_symbol) : 17'(cosine_symbol))) >>> 1);
      turned_q <= 16'((17'sd1 + (symbol_i[15] ? -17'(sine_symbol) : 17'(sine_symbol))) >>> 1);
      turned_negative <= symbol_i[15];
    end
  end

  // Symbols of the other modulations are turned in the first cycle of a slot,
  // each of the four products on its own lane, and added here when they
  // arrive in the last cycle. Bits 13 to 28 of the sum are all that is kept,
  // so the sum is taken in 29 bits, with the negation of lane 6 and the
  // rounding half as one carry-save term.
  function automatic logic signed [15:0] turned_sum(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] save;
    logic [28:0] carry;
    save = a ^ b ^ c;
    carry = ((a & b) | ((a | b) & c)) << 1;
    return 16'((save + carry) >> 13);
  endfunction

  assign rotated_i = turned_sum(lane_acc[4][28:0], ~lane_acc[6][28:0], 29'd4097);
  assign rotated_q = turned_sum(lane_acc[5][28:0], lane_acc[7][28:0], 29'd4096);

  // symbol u - 2 enters the window in the last cycle of slot u, at tap n+3 of slot u + 1
  assign newest_symbol = slot - 8'd2;

  always_ff @(posedge clk) begin
    if (stage == SETUP) begin
      for (int k = 0; k < 7; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
        window_negative[k] <= 1'b0;
      end
    end else if (stage == REGEN && regen_cycle == 3'd3) begin
      for (int k = 0; k < 6; k++) begin
        window_i[k] <= window_i[k+1];
        window_q[k] <= window_q[k+1];
        window_negative[k] <= window_negative[k+1];
      end
      if (slot >= 8'd2 && newest_symbol < 8'(SYMBOLS)) begin
        window_i[6] <= gmsk ? turned_i : rotated_i;
        window_q[6] <= gmsk ? turned_q : rotated_q;
      end else begin
        window_i[6] <= '0;
        window_q[6] <= '0;
      end
      window_negative[6] <= turned_negative;
    end
  end

  // GMSK second-pulse pseudo-symbols, zero at the burst edges. Lanes 4 and 6
  // take the one on I, symbol n - 1 or n in cycle 2 and n + 1 in cycle 3,
  // lanes 5 and 7 the one on Q.
  logic [2:0]  second_place_i;
  logic [2:0]  second_place_q;
  logic [7:0]  second_end_i;
  logic [7:0]  second_end_q;
  logic        second_flip_i;
  logic        second_flip_q;
  logic signed [15:0] second_word_i;
  logic signed [15:0] second_word_q;
  logic signed [15:0] second_i;
  logic signed [15:0] second_q;

  assign second_place_i = (regen_cycle == 3'd3) ? 3'd4 : regen_odd ? 3'd2 : 3'd3;
  assign second_place_q = (regen_cycle == 3'd3) ? 3'd4 : regen_odd ? 3'd3 : 3'd2;
  assign second_end_i = regen_symbol + 8'(second_place_i);
  assign second_end_q = regen_symbol + 8'(second_place_q);

  // window entry 2, 3 or 4 and the signs on either side
  always_comb begin
    case (second_place_i)
      3'd2: begin
        second_word_i = window_i[2];
        second_flip_i = window_negative[1] ^ window_negative[3];
      end
      3'd3: begin
        second_word_i = window_i[3];
        second_flip_i = window_negative[2] ^ window_negative[4];
      end
      default: begin
        second_word_i = window_i[4];
        second_flip_i = window_negative[3] ^ window_negative[5];
      end
    endcase
    case (second_place_q)
      3'd2: begin
        second_word_q = window_q[2];
        second_flip_q = window_negative[1] ^ window_negative[3];
      end
      3'd3: begin
        second_word_q = window_q[3];
        second_flip_q = window_negative[2] ^ window_negative[4];
      end
      default: begin
        second_word_q = window_q[4];
        second_flip_q = window_negative[3] ^ window_negative[5];
      end
    endcase
  end

  always_comb begin
    second_i = second_flip_i ? -second_word_i : second_word_i;
    second_q = second_flip_q ? -second_word_q : second_word_q;
    if (second_end_i < 8'd4 || second_end_i > 8'd149) begin
      second_i = '0;
    end
    if (second_end_q < 8'd4 || second_end_q > 8'd149) begin
      second_q = '0;
    end
  end

  // Reference word of symbol n, written in the last cycle of slot n + 7.
  // Lanes 0 to 3 hold main taps n-3 to n, lanes 4 to 7 main taps n+1 to
  // n+3 and, for GMSK, the second pulse. A lane holds at most four products
  // of 16-bit values, 2^32, so the two halves are added in 35 bits. The
  // rounding half of round14 goes in as a carry-save term, so the word takes
  // one carry chain instead of two in a row.
  logic signed [34:0] regen_main [4];
  logic signed [34:0] regen_other [4];
  logic signed [34:0] regen_save [4];
  logic signed [34:0] regen_carry [4];
  logic signed [34:0] regen_sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      regen_main[i] = 35'(lane_acc[i]);
      regen_other[i] = 35'(lane_acc[4+i]);
      regen_save[i] = regen_main[i] ^ regen_other[i] ^ 35'sd8192;
      regen_carry[i] = 35'((regen_main[i] & regen_other[i]) | ((regen_main[i] | regen_other[i]) & 35'sd8192)) <<< 1;
      regen_sum[i] = regen_save[i] + regen_carry[i];
    end
  end

  // The sums are registered before the saturation, which then sits in the
  // write cycle in front of the memory wrapper's data register, because the
  // 35-bit carry and the saturation's wide select don't fit in one cycle.
  logic signed [20:0] regen_scaled [4];

  always_ff @(posedge clk) begin
    if (stage == REGEN && regen_cycle == 3'd2) begin
      for (int i = 0; i < 4; i++) begin
        regen_scaled[i] <= regen_sum[i][34:14];
      end
      regen_address <= slot - 8'd7;
    end
  end

  assign regen_word = {sat16(40'(regen_scaled[0])),
                       sat16(40'(regen_scaled[1])),
                       sat16(40'(regen_scaled[2])),
                       sat16(40'(regen_scaled[3]))};

  logic regen_write;

  assign regen_write = stage == REGEN && regen_cycle == 3'd3 && slot >= 8'd7 && slot <= 8'd154;

  //--------------------------------------------------------------------------
  // passes: two cycles a symbol, stages named by the symbol's age in slots

  logic [31:0] alpha;
  logic [6:0]  phasor_index;
  logic [31:0] phasor_rest;
  logic signed [15:0] phasor_step;
  logic [7:0]  pass_symbol;
  logic        pass_issue;

  // The angle register holds twice alpha, so that 147 omega / 2 is summed
  // exactly as 128 + 16 + 2 + 1 times omega. A short sequence on the angle's
  // own adder forms 2 (step), then 2 (start), and for passes 1 and 2 adds
  // three steps, because they begin at symbol 3. It runs at the start of the
  // setup for pass 1 and from cycle 5 of a state load, once phase and
  // frequency are in.
  logic [32:0] angle;
  logic [32:0] angle_step;
  logic        angle_busy;
  logic [3:0]  angle_index;
  logic [3:0]  angle_last;
  logic [32:0] angle_base;
  logic [32:0] angle_addend;
  logic        angle_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_busy <= 1'b0;
      angle_index <= '0;
      angle_last <= '0;
    end else if ((stage == SETUP && count == 10'd0) || (stage == LOAD_STATE && count == 10'd4)) begin
      angle_busy <= 1'b1;
      angle_index <= '0;
      angle_last <= (stage == LOAD_STATE && pass == 2'd2) ? 4'd7 : 4'd10;
    end else if (angle_busy) begin
      angle_index <= angle_index + 4'd1;
      angle_busy <= angle_index != angle_last;
    end
  end

  always_comb begin
    angle_base = angle;
    angle_addend = angle_step;
    angle_carry = 1'b0;
    if (angle_busy) begin
      case (angle_index)
        4'd0: begin
          angle_base = '0;
          angle_addend = {rotation[3:0], 29'd0};
        end
        4'd1: begin
          angle_addend = ~{freq_word, 1'b0};
          angle_carry = 1'b1;
        end
        4'd2: begin
          angle_base = '0;
          angle_addend = {5'(first_output * rotation), 28'd0};
        end
        4'd3: begin
          angle_addend = ~{phase_word, 1'b0};
          angle_carry = 1'b1;
        end
        4'd4: angle_addend = 33'(freq_word) <<< 7;
        4'd5: angle_addend = 33'(freq_word) <<< 4;
        4'd6: angle_addend = 33'(freq_word) <<< 1;
        4'd7: angle_addend = 33'(freq_word);
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (angle_busy || (stage == PASS && ph)) begin
      angle <= angle_base + angle_addend + 33'(angle_carry);
    end
    if (angle_busy && angle_index == 4'd2) begin
      angle_step <= angle;
    end
  end

  assign alpha = angle[32:1];
  assign pass_symbol = pass_first + 8'(count);
  assign pass_issue = stage == PASS && count < ((pass == 2'd3) ? 10'(SYMBOLS) : 10'(LAST - FIRST + 1));

  assign phasor_index = 7'((alpha + 32'h0100_0000) >> 25);
  assign phasor_rest = alpha - {phasor_index, 25'd0};
  assign phasor_step = 16'(signed'(phasor_rest) >>> 9);

  // age pipelines
  logic        valid_age [18];
  logic [7:0]  symbol_age [18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 18; k++) begin
        valid_age[k] <= 1'b0;
      end
    end else if (stage != PASS) begin
      for (int k = 0; k < 18; k++) begin
        valid_age[k] <= 1'b0;
      end
    end else if (ph) begin
      valid_age[1] <= pass_issue;
      for (int k = 1; k < 17; k++) begin
        valid_age[k+1] <= valid_age[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage == PASS && ph) begin
      symbol_age[1] <= pass_symbol;
      for (int k = 1; k < 17; k++) begin
        symbol_age[k+1] <= symbol_age[k];
      end
    end
  end

  // Table values of the phasor, kept until E is formed. The sine is read in
  // the first cycle of a slot and the cosine in the second, from the same
  // angle, so both tables are read once a cycle.
  logic [6:0]  phasor_turn;
  logic signed [15:0] phasor_narrow;
  logic signed [15:0] phasor_wide;
  logic signed [15:0] sine_1;
  logic signed [15:0] sine_2;
  logic signed [15:0] cosine_2;
  logic signed [15:0] sine_3;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic signed [15:0] e_i_3;
  logic signed [15:0] e_q_3;

  // E_I is cos - r, formed as the inverse of ~cos + r, so that E_Q's sin + r
  // uses the same adder. The step product is a single one, below 2^30.
  logic signed [17:0] phasor_sum;

  assign phasor_sum = 18'(ph ? ~cosine_2 : sine_3) + 18'((32'(lane_acc[0]) + 32'sd524288) >>> 20);


  assign phasor_turn = ph ? phasor_index + 7'd32 : phasor_index;
  assign phasor_narrow = quarter(phasor_turn, 1'b0);
  assign phasor_wide = quarter(phasor_turn, 1'b1);

  always_ff @(posedge clk) begin
    if (stage == PASS) begin
      if (!ph) begin
        sine_1 <= phasor_narrow;
      end else begin
        sine_2 <= sine_1;
        cosine_2 <= phasor_narrow;
      end

      // age 1, second cycle: E_I; age 2, first cycle: E_Q
      if (ph) begin
        e_i <= sat16(40'(~phasor_sum));
        sine_3 <= sine_2;
      end else begin
        e_q <= sat16(40'(phasor_sum));
      end
      if (ph) begin
        e_i_3 <= e_i;
        e_q_3 <= e_q;
      end
    end
  end

  // memory data: the sample, asked for at age 0, arrives at age 1 and the
  // reference word, asked for at age 4, at age 5 (second cycles)
  logic signed [15:0] y_i [2:3];
  logic signed [15:0] y_q [2:3];
  logic signed [15:0] r_i [6:6];
  logic signed [15:0] r_q [6:6];
  logic signed [15:0] d_i [6:6];
  logic signed [15:0] d_q [6:6];

  always_ff @(posedge clk) begin
    if (stage == PASS && ph) begin
      y_i[2] <= first_output[0] ? bb_rd_data[31:16] : bb_rd_data[63:48];
      y_q[2] <= first_output[0] ? bb_rd_data[15:0] : bb_rd_data[47:32];
      y_i[3] <= y_i[2];
      y_q[3] <= y_q[2];
      r_i[6] <= ref_rdata[63:48];
      r_q[6] <= ref_rdata[47:32];
      d_i[6] <= ref_rdata[31:16];
      d_q[6] <= ref_rdata[15:0];
    end
  end

  // Z at age 5, first cycle
  logic signed [15:0] z_i [6:8];
  logic signed [15:0] z_q [6:8];
  logic signed [15:0] z_new_i;
  logic signed [15:0] z_new_q;
  logic signed [15:0] z5_i;
  logic signed [15:0] z5_q;

  assign z_new_i = sat16((lane_acc[1] + 40'sd16384) >>> 15);
  assign z_new_q = sat16((lane_acc[2] + 40'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    if (stage == PASS) begin
      if (!ph) begin
        z5_i <= z_new_i;
        z5_q <= z_new_q;
      end else begin
        z_i[6] <= z5_i;
        z_q[6] <= z5_q;
        z_i[7] <= z_i[6];
        z_q[7] <= z_q[6];
        z_i[8] <= z_i[7];
        z_q[8] <= z_q[7];
      end
    end
  end

  // Local sums at age 6 and running sums of the accumulators at age 8. The
  // widths hold 142 symbols exactly: a sum of 16-bit values stays below 2^23,
  // its running sum below 10,153 x 2^15, and a running sum of an accumulator,
  // which grows by at most 2^31 a symbol, below 10,153 x 2^31.
  logic signed [23:0] sum_z_i;
  logic signed [23:0] sum_z_q;
  logic signed [23:0] sum_r_i;
  logic signed [23:0] sum_r_q;
  logic signed [23:0] sum_d_i;
  logic signed [23:0] sum_d_q;
  logic signed [45:0] running_re;
  logic signed [45:0] running_im;
  logic signed [45:0] running_p;
  logic signed [45:0] running_rd;
  logic signed [29:0] running_sr_i;
  logic signed [29:0] running_sr_q;

  // The inputs of the local sums hold for both cycles of a slot, so I parts
  // are added in the first cycle and Q parts in the second on the same
  // adders. A running sum of R adds the sum just updated, one cycle later.
  logic signed [23:0] next_sum_z;
  logic signed [23:0] next_sum_r;
  logic signed [23:0] next_sum_d;
  logic signed [29:0] next_running_sr;

  assign next_sum_z = (ph ? sum_z_q : sum_z_i) + 24'(ph ? z_q[6] : z_i[6]);
  assign next_sum_r = (ph ? sum_r_q : sum_r_i) + 24'(ph ? r_q[6] : r_i[6]);
  assign next_sum_d = (ph ? sum_d_q : sum_d_i) + 24'(ph ? d_q[6] : d_i[6]);
  assign next_running_sr = (ph ? running_sr_i : running_sr_q) + 30'(ph ? sum_r_i : sum_r_q);

  // The running sums of the accumulators share two adders the same way. The
  // lanes move on in the second cycle, so lanes 5 and 7 are held from the first.
  logic signed [39:0] held_p;
  logic signed [39:0] held_rd;
  logic signed [45:0] next_running_a;
  logic signed [45:0] next_running_b;

  assign next_running_a = (running_ph ? running_p : running_re) + 46'(running_ph ? held_p : lane_acc[3]);
  assign next_running_b = (running_ph ? running_rd : running_im) + 46'(running_ph ? held_rd : lane_acc[4]);

  // Second running sum, of running_p >> 8 once running_p holds a symbol (age
  // 9), read after pass 1 as the sum over t^2 |R|^2. Running_p stays below
  // 2^45 there, so the sum stays below 2^42. The add is split over the two
  // cycles of a slot, low half first, so that no 42-bit carry sits in one cycle.
  logic [41:0] running_pp;
  logic        running_pp_carry;
  logic [21:0] next_pp_low;
  logic [20:0] next_pp_high;

  assign next_pp_low = {1'b0, running_pp[20:0]} + {1'b0, 21'(running_p >>> 8)};
  assign next_pp_high = running_pp[41:21] + 21'(running_p >>> 29) + 21'(running_pp_carry);

  always_ff @(posedge clk) begin
    if (stage == LOAD_STATE || stage == REGEN) begin
      running_pp <= '0;
      running_pp_carry <= 1'b0;
    end else if (stage == PASS && valid_age[9]) begin
      if (!ph) begin
        running_pp[20:0] <= next_pp_low[20:0];
        running_pp_carry <= next_pp_low[21];
      end else begin
        running_pp[41:21] <= next_pp_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage == LOAD_STATE || stage == REGEN) begin
      sum_z_i <= '0;
      sum_z_q <= '0;
      sum_r_i <= '0;
      sum_r_q <= '0;
      sum_d_i <= '0;
      sum_d_q <= '0;
      running_re <= '0;
      running_im <= '0;
      running_p <= '0;
      running_rd <= '0;
      running_sr_i <= '0;
      running_sr_q <= '0;
    end else if (stage == PASS && ph) begin
      if (valid_age[6]) begin
        sum_z_q <= next_sum_z;
        sum_r_q <= next_sum_r;
        sum_d_q <= next_sum_d;
        running_sr_i <= next_running_sr;
      end
      if (valid_age[8]) begin
        running_p <= next_running_a;
        running_rd <= next_running_b;
      end
    end else if (stage == PASS) begin
      if (valid_age[6]) begin
        sum_z_i <= next_sum_z;
        sum_r_i <= next_sum_r;
        sum_d_i <= next_sum_d;
      end
      if (valid_age[7]) begin
        running_sr_q <= next_running_sr;
      end
      if (valid_age[8]) begin
        running_re <= next_running_a;
        running_im <= next_running_b;
        held_p <= lane_acc[5];
        held_rd <= lane_acc[7];
      end
    end
  end

  // pass 3: model M at age 8, error at age 9
  logic signed [15:0] gain_n;
  logic signed [31:0] droop_acc;
  logic signed [15:0] m_i;
  logic signed [15:0] m_q;
  logic signed [15:0] err_i;
  logic signed [15:0] err_q;
  logic signed [15:0] m9_i;
  logic signed [15:0] m9_q;
  logic signed [39:0] m_raw_i;
  logic signed [39:0] m_raw_q;

  // The droop term starts at -147 delta, formed on its own adder in four
  // cycles once the droop word is in (cycle 10 of the state load), and then
  // grows by 2 delta a symbol. It stays within 149 x 2^23, so 32 bits hold it.
  logic signed [31:0] droop_base;
  logic signed [31:0] droop_addend;
  logic               droop_carry;
  logic               droop_setup;

  assign droop_setup = stage == LOAD_STATE && pass == 2'd2 && count >= 10'd10;

  always_comb begin
    droop_base = droop_acc;
    droop_addend = 32'(droop_word) <<< 1;
    droop_carry = 1'b0;
    if (droop_setup) begin
      droop_carry = 1'b1;
      case (count[1:0])
        2'd2: begin
          droop_base = '0;
          droop_addend = ~(32'(droop_word) <<< 7);
        end
        2'd3: droop_addend = ~(32'(droop_word) <<< 4);
        2'd0: droop_addend = ~(32'(droop_word) <<< 1);
        default: droop_addend = ~32'(droop_word);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (droop_setup || (stage == PASS && ph && valid_age[5] && pass == 2'd3)) begin
      droop_acc <= droop_base + droop_addend + 32'(droop_carry);
    end
    if (stage == PASS && ph) begin
      gain_n <= sat16(40'(gain_word) + 40'(droop_acc >>> 11));
    end
  end

  // The offset goes in above the rounding bit, (x + 2^13 + O 2^14) >> 14, so
  // one adder rounds and offsets. Two products stay below 2^31, so 34 bits
  // hold the sum.
  logic signed [33:0] m_sum_i;
  logic signed [33:0] m_sum_q;

  assign m_sum_i = 34'(lane_acc[3]) + 34'(signed'({gmsk ? 16'sd0 : offset_i, 14'h2000}));
  assign m_sum_q = 34'(lane_acc[4]) + 34'(signed'({gmsk ? 16'sd0 : offset_q, 14'h2000}));
  assign m_raw_i = 40'(m_sum_i >>> 14);
  assign m_raw_q = 40'(m_sum_q >>> 14);

  always_ff @(posedge clk) begin
    if (stage == PASS) begin
      if (!ph) begin
        m_i <= sat16(m_raw_i);
        m_q <= sat16(m_raw_q);
      end else begin
        err_i <= sat16(40'(z_i[8]) - 40'(m_i));
        err_q <= sat16(40'(z_q[8]) - 40'(m_q));
        m9_i <= m_i;
        m9_q <= m_q;
      end
    end
  end

  // linear trace and statistics at age 11
  logic signed [14:0] trace_i;
  logic signed [39:0] total;
  logic [31:0] peak;
  logic        counted_11;
  logic        counted_16;
  logic        counted_14;
  logic [31:0] error_power;
  logic signed [39:0] total_step;

  function automatic logic signed [14:0] round13(input logic signed [39:0] value);
    logic signed [39:0] shifted;
    shifted = (value + 40'sd4096) >>> 13;
    if (shifted[39:14] != {26{shifted[39]}}) begin
      return shifted[39] ? 15'sh4000 : 15'sh3FFF;
    end
    return shifted[14:0];
  endfunction

  assign counted_11 = symbol_age[11] >= 8'(FIRST) && symbol_age[11] <= 8'(LAST);
  assign counted_16 = symbol_age[16] >= 8'(FIRST) && symbol_age[16] <= 8'(LAST);
  assign counted_14 = symbol_age[14] >= 8'(FIRST) && symbol_age[14] <= 8'(LAST);
  assign error_power = mac_acc[240 +: 32];
  assign total_step = gmsk ? lane_acc[7] : 40'(error_power);

  // GMSK phase error: Im(e m*) and |m|^2 at age 11, normalized at age 12, times 1/|m|^2 at age 14
  logic signed [39:0] cross_term;
  logic [31:0] magnitude;
  logic [5:0]  length;
  logic signed [15:0] cross_scaled;
  logic [16:0] reciprocal;
  logic signed [15:0] theta;
  logic        magnitude_zero;
  logic signed [15:0] theta_new;
  logic [31:0] theta_magnitude;

  assign theta_new = magnitude_zero ? 16'sd0 : sat16((lane_acc[7] + 40'sd4096) >>> 13);
  assign theta_magnitude = {16'd0, theta[15] ? 16'(-theta) : theta};

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  // Shifting by 15 - length either way is a fixed left shift by 15 and a
  // right shift by length, with no bit lost, so one shifter serves each value.
  logic [46:0] mantissa;
  logic signed [54:0] cross_shifted;

  assign mantissa = {magnitude, 15'd0} >> length;
  assign cross_shifted = signed'({cross_term, 15'd0}) >>> length;

  always_ff @(posedge clk) begin
    if (stage == PASS && pass == 2'd3) begin
      if (!ph) begin
        cross_term <= (lane_acc[5]);
        magnitude <= mac_acc[240 +: 32];
        if (gmsk) begin
          if (valid_age[14]) begin
            theta <= theta_new;
          end
        end
      end else begin
        cross_scaled <= sat16(40'(cross_shifted));
        reciprocal <= reciprocal_value(mantissa[13:7]);
        magnitude_zero <= magnitude == 32'd0;
        if (!gmsk) begin
          trace_i <= round13(lane_acc[5]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_we <= 1'b0;
      trace_data <= '0;
    end else begin
      trace_we <= 1'b0;
      if (stage == PASS && pass == 2'd3 && !ph) begin
        if (!gmsk && valid_age[11]) begin
          trace_we <= 1'b1;
          trace_data <= {trace_i, round13(lane_acc[5])};
        end
        if (gmsk && valid_age[14]) begin
          trace_we <= 1'b1;
          trace_data <= 30'(signed'(theta_new));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage == LOAD_STATE) begin
      total <= '0;
      peak <= '0;
    end else if (stage == PASS && pass == 2'd3) begin
      if (!gmsk && !ph && valid_age[11] && counted_11) begin
        total <= total + total_step;
        if (error_power > peak) begin
          peak <= error_power;
        end
      end
      if (gmsk && ph && valid_age[16] && counted_16) begin
        total <= total + total_step;
      end
      if (gmsk && ph && valid_age[14] && counted_14 && theta_magnitude > peak) begin
        peak <= theta_magnitude;
      end
    end
  end

  //--------------------------------------------------------------------------
  // multiplier operations

  logic [15:0] lane_a [8];
  logic [15:0] lane_b [8];
  logic [1:0]  lane_op [8];
  logic        first_6;

  assign first_6 = symbol_age[6] == pass_first;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_a[i] = '0;
      lane_b[i] = '0;
      lane_op[i] = HOLD;
    end
    case (stage)
      SETUP: begin
        if (setup_issue) begin
          lane_a[0] = table_middle;
          lane_b[0] = gain_clamped;
          lane_op[0] = LOAD;
          lane_a[1] = slope_raw;
          lane_b[1] = gain_clamped;
          lane_op[1] = LOAD;
        end
      end
      REGEN: begin
        // main pulse taps 0-3 on lanes 0-3, one tap a cycle
        if (regen_active) begin
          for (int i = 0; i < 4; i++) begin
            lane_a[i] = (i < 2) ? coef_c[{2'b00, regen_cycle[1:0]}] : coef_d[{2'b00, regen_cycle[1:0]}];
            lane_b[i] = (i % 2 == 0) ? window_i[{1'b0, regen_cycle[1:0]}] : window_q[{1'b0, regen_cycle[1:0]}];
            lane_op[i] = (regen_cycle == 3'd0) ? LOAD : ADD;
          end
        end

        // Other modulations: symbol rotation in cycle 0, one product a lane,
        // then main taps 4-6 on lanes 4-7.
        if (!gmsk && regen_cycle == 3'd0) begin
          lane_a[4] = symbol_i;
          lane_b[4] = cosine_symbol;
          lane_a[5] = symbol_i;
          lane_b[5] = sine_symbol;
          lane_a[6] = symbol_q;
          lane_b[6] = sine_symbol;
          lane_a[7] = symbol_q;
          lane_b[7] = cosine_symbol;
          for (int i = 4; i < 8; i++) begin
            lane_op[i] = LOAD;
          end
        end
        if (!gmsk && regen_active && regen_cycle != 3'd0) begin
          for (int i = 4; i < 8; i++) begin
            case (regen_cycle)
              3'd1: begin
                lane_a[i] = (i < 6) ? coef_c[4] : coef_d[4];
                lane_b[i] = (i % 2 == 0) ? window_i[4] : window_q[4];
              end
              3'd2: begin
                lane_a[i] = (i < 6) ? coef_c[5] : coef_d[5];
                lane_b[i] = (i % 2 == 0) ? window_i[5] : window_q[5];
              end
              default: begin
                lane_a[i] = (i < 6) ? coef_c[6] : coef_d[6];
                lane_b[i] = (i % 2 == 0) ? window_i[6] : window_q[6];
              end
            endcase
            lane_op[i] = (regen_cycle == 3'd1) ? LOAD : ADD;
          end
        end

        // A GMSK symbol lies on I or on Q by the parity of its index, so of
        // two neighbouring taps only one has a product on each lane. Lanes
        // 4-7 take main taps 4 or 5, then 6, and second-pulse taps 7 or 8,
        // then 9.
        if (gmsk && regen_active) begin
          for (int i = 4; i < 8; i++) begin
            case (regen_cycle)
              3'd0: begin
                if ((i % 2 == 0) == regen_odd) begin
                  lane_a[i] = (i < 6) ? coef_c[4] : coef_d[4];
                  lane_b[i] = (i % 2 == 0) ? window_i[4] : window_q[4];
                end else begin
                  lane_a[i] = (i < 6) ? coef_c[5] : coef_d[5];
                  lane_b[i] = (i % 2 == 0) ? window_i[5] : window_q[5];
                end
              end
              3'd1: begin
                lane_a[i] = (i < 6) ? coef_c[6] : coef_d[6];
                lane_b[i] = (i % 2 == 0) ? window_i[6] : window_q[6];
              end
              3'd2: begin
                if ((i % 2 == 0) == regen_odd) begin
                  lane_a[i] = (i < 6) ? coef_c[7] : coef_d[7];
                end else begin
                  lane_a[i] = (i < 6) ? coef_c[8] : coef_d[8];
                end
                lane_b[i] = (i % 2 == 0) ? second_i : second_q;
              end
              default: begin
                lane_a[i] = (i < 6) ? coef_c[9] : coef_d[9];
                lane_b[i] = (i % 2 == 0) ? second_i : second_q;
              end
            endcase
            lane_op[i] = (regen_cycle == 3'd0) ? LOAD : ADD;
          end
        end
      end
      PASS: begin
        // age 0: phasor step products
        if (pass_issue) begin
          lane_a[0] = phasor_wide;
          lane_b[0] = phasor_step;
          lane_op[0] = LOAD;
        end

        // age 3: Z = Y E
        if (valid_age[3]) begin
          lane_a[1] = ph ? y_q[3] : y_i[3];
          lane_b[1] = ph ? e_q_3 : e_i_3;
          lane_op[1] = ph ? SUB : LOAD;
          lane_a[2] = ph ? y_q[3] : y_i[3];
          lane_b[2] = ph ? e_i_3 : e_q_3;
          lane_op[2] = ph ? ADD : LOAD;
        end

        // age 6: correlations, or the model M in pass 3
        if (valid_age[6]) begin
          if (pass == 2'd3) begin
            lane_a[3] = ph ? slope_word : gain_n;
            lane_b[3] = ph ? d_i[6] : r_i[6];
            lane_op[3] = ph ? ADD : LOAD;
            lane_a[4] = ph ? slope_word : gain_n;
            lane_b[4] = ph ? d_q[6] : r_q[6];
            lane_op[4] = ph ? ADD : LOAD;
          end else begin
            lane_a[3] = ph ? z_q[6] : z_i[6];
            lane_b[3] = ph ? r_q[6] : r_i[6];
            lane_op[3] = (!ph && first_6) ? LOAD : ADD;
            lane_a[4] = ph ? z_i[6] : z_q[6];
            lane_b[4] = ph ? r_q[6] : r_i[6];
            lane_op[4] = ph ? SUB : (first_6 ? LOAD : ADD);
          end
          if (pass == 2'd1) begin
            lane_a[5] = ph ? r_q[6] : r_i[6];
            lane_b[5] = ph ? r_q[6] : r_i[6];
            lane_op[5] = (!ph && first_6) ? LOAD : ADD;
            lane_a[6] = ph ? d_q[6] : d_i[6];
            lane_b[6] = ph ? d_q[6] : d_i[6];
            lane_op[6] = (!ph && first_6) ? LOAD : ADD;
            lane_a[7] = ph ? d_q[6] : d_i[6];
            lane_b[7] = ph ? r_q[6] : r_i[6];
            lane_op[7] = (!ph && first_6) ? LOAD : ADD;
          end
          if (pass == 2'd2) begin
            lane_a[5] = ph ? z_q[6] : z_i[6];
            lane_b[5] = ph ? d_q[6] : d_i[6];
            lane_op[5] = (!ph && first_6) ? LOAD : ADD;
            lane_a[7] = ph ? d_i[6] : d_q[6];
            lane_b[7] = ph ? r_q[6] : r_i[6];
            lane_op[7] = ph ? SUB : (first_6 ? LOAD : ADD);
          end
        end

        // age 9: trace and error power, or the GMSK cross term and |M|^2
        if (pass == 2'd3 && valid_age[9]) begin
          if (gmsk) begin
            lane_a[5] = ph ? err_i : err_q;
            lane_b[5] = ph ? m9_q : m9_i;
            lane_op[5] = ph ? SUB : LOAD;
            lane_a[6] = ph ? m9_q : m9_i;
            lane_b[6] = ph ? m9_q : m9_i;
            lane_op[6] = ph ? ADD : LOAD;
          end else begin
            lane_a[5] = ph ? err_q : err_i;
            lane_b[5] = inverse_word;
            lane_op[5] = LOAD;
            lane_a[6] = ph ? err_q : err_i;
            lane_b[6] = ph ? err_q : err_i;
            lane_op[6] = ph ? ADD : LOAD;
          end
        end

        // GMSK phase error at age 12 (second cycle) and its square at age 15 (first cycle)
        if (pass == 2'd3 && gmsk) begin
          if (ph && valid_age[12]) begin
            lane_a[7] = cross_scaled;
            lane_b[7] = reciprocal[15:0];
            lane_op[7] = LOAD;
          end
          if (!ph && valid_age[15]) begin
            lane_a[7] = theta;
            lane_b[7] = theta;
            lane_op[7] = LOAD;
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mac_a[16*i +: 16] = lane_a[i];
      mac_b[16*i +: 16] = lane_b[i];
      mac_op[2*i +: 2] = lane_op[i];
    end
  end

  //--------------------------------------------------------------------------
  // reference memory: reference words at 0-147, solve words from 256

  logic        solve_req;
  logic        solve_we;
  logic [5:0]  solve_word;
  logic [63:0] solve_wdata;

  maa_fit_solve u_solve (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (solve_start),
    .first    (solve_first),
    .last     (solve_last),
    .done     (solve_done),
    .mem_req  (solve_req),
    .mem_we   (solve_we),
    .mem_word (solve_word),
    .mem_wdata(solve_wdata),
    .mem_rdata(ref_rdata)
  );

  // words written before the passes
  logic [5:0]  init_word;
  logic [63:0] init_value;
  logic [7:0]  phase_product;

  assign phase_product = 8'(rotation * sync_timing);

  always_comb begin
    case (count[2:0])
      3'd0: begin
        init_word = 6'(WORD_TIMING);
        init_value = 64'(sync_timing);
      end
      3'd1: begin
        init_word = 6'(WORD_SYNC_GAIN);
        init_value = 64'(gain_clamped);
      end
      3'd2: begin
        init_word = 6'(WORD_PHASE);
        init_value = {32'd0, {sync_phase, 16'd0} + {phase_product, 24'd0}};
      end
      3'd3: begin
        init_word = 6'(WORD_FREQ);
        init_value = 64'(signed'({sync_freq, 12'd0}));
      end
      3'd4: begin
        init_word = 6'(WORD_OFFSET_I);
        init_value = '0;
      end
      default: begin
        init_word = 6'(WORD_OFFSET_Q);
        init_value = '0;
      end
    endcase
  end

  // pass results in the order of the solve words
  // Every result fits 48 bits, so the word multiplexer is that wide and the
  // sign is extended behind it.
  logic [5:0]  result_word;
  logic [47:0] result_value;

  function automatic logic [47:0] lane_value(input int lane, input logic [8*40-1:0] acc);
    return 48'(signed'(acc[40*lane +: 40]));
  endfunction

  always_comb begin
    result_word = 6'(WORD_A_RE);
    result_value = lane_value(3, mac_acc);
    if (pass == 2'd3) begin
      result_word = count[0] ? 6'(WORD_PEAK) : 6'(WORD_TOTAL);
      result_value = count[0] ? 48'(peak) : 48'(total);
    end else begin
      case (count[4:0])
        5'd0: begin
          result_word = 6'(WORD_A_RE);
          result_value = lane_value(3, mac_acc);
        end
        5'd1: begin
          result_word = 6'(WORD_A_IM);
          result_value = lane_value(4, mac_acc);
        end
        5'd2: begin
          result_word = 6'(WORD_C_RE);
          result_value = 48'(running_re);
        end
        5'd3: begin
          result_word = 6'(WORD_C_IM);
          result_value = 48'(running_im);
        end
        5'd4: begin
          result_word = 6'(WORD_SZ_I);
          result_value = 48'(sum_z_i);
        end
        5'd5: begin
          result_word = 6'(WORD_SZ_Q);
          result_value = 48'(sum_z_q);
        end
        5'd6: begin
          result_word = (pass == 2'd1) ? 6'(WORD_RD_RE) : 6'(WORD_RD_IM);
          result_value = lane_value(7, mac_acc);
        end
        5'd7: begin
          result_word = (pass == 2'd1) ? 6'(WORD_C_RD_RE) : 6'(WORD_C_RD_IM);
          result_value = 48'(running_rd);
        end
        5'd8: begin
          result_word = (pass == 2'd1) ? 6'(WORD_P) : 6'(WORD_X_RE);
          result_value = lane_value(5, mac_acc);
        end
        5'd9: begin
          result_word = 6'(WORD_PD);
          result_value = lane_value(6, mac_acc);
        end
        5'd10: begin
          result_word = 6'(WORD_C_P);
          result_value = 48'(running_p);
        end
        5'd11: begin
          result_word = 6'(WORD_SR_I);
          result_value = 48'(sum_r_i);
        end
        5'd12: begin
          result_word = 6'(WORD_SR_Q);
          result_value = 48'(sum_r_q);
        end
        5'd13: begin
          result_word = 6'(WORD_SD_I);
          result_value = 48'(sum_d_i);
        end
        5'd14: begin
          result_word = 6'(WORD_SD_Q);
          result_value = 48'(sum_d_q);
        end
        5'd15: begin
          result_word = 6'(WORD_C_SR_I);
          result_value = 48'(running_sr_i);
        end
        5'd16: begin
          result_word = 6'(WORD_C_SR_Q);
          result_value = 48'(running_sr_q);
        end
        default: begin
          result_word = 6'(WORD_C2_P);
          result_value = 48'(running_pp);
        end
      endcase
    end
  end

  // state and summary words read back
  logic [5:0]  load_word;

  always_comb begin
    case (count[2:0])
      3'd0:    load_word = (stage == SUMMARY) ? 6'(WORD_RMS) : 6'(WORD_PHASE);
      3'd1:    load_word = (stage == SUMMARY) ? 6'(WORD_PEAK_VALUE) : 6'(WORD_FREQ);
      3'd2:    load_word = (stage == SUMMARY) ? 6'(WORD_ORIGIN) : 6'(WORD_OFFSET_I);
      3'd3:    load_word = (stage == SUMMARY) ? 6'(WORD_FREQ_OUT) : 6'(WORD_OFFSET_Q);
      3'd4:    load_word = (stage == SUMMARY) ? 6'(WORD_PHASE_OUT) : 6'(WORD_GAIN);
      3'd5:    load_word = (stage == SUMMARY) ? 6'(WORD_FINE_TIMING) : 6'(WORD_SLOPE);
      3'd6:    load_word = (stage == SUMMARY) ? 6'(WORD_AMPLITUDE) : 6'(WORD_DROOP);
      default: load_word = (stage == SUMMARY) ? 6'(WORD_DROOP_OUT) : 6'(WORD_INVERSE);
    endcase
  end

  logic        loading;
  logic [2:0]  loaded_1;
  logic [2:0]  loaded_2;
  logic [2:0]  loaded_3;
  logic        load_valid_1;
  logic        load_valid_2;
  logic        load_valid_3;

  assign loading = (stage == LOAD_STATE && count < 10'(load_words)) || (stage == SUMMARY && count < 10'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_1 <= 1'b0;
      load_valid_2 <= 1'b0;
      load_valid_3 <= 1'b0;
    end else begin
      load_valid_1 <= loading;
      load_valid_2 <= load_valid_1;
      load_valid_3 <= load_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    loaded_1 <= count[2:0];
    loaded_2 <= loaded_1;
    loaded_3 <= loaded_2;
  end

  always_ff @(posedge clk) begin
    if (stage == INIT) begin
      phase_word <= {sync_phase, 16'd0} + {phase_product, 24'd0};
      freq_word <= 32'(signed'({sync_freq, 12'd0}));
      offset_i <= '0;
      offset_q <= '0;
    end else if (load_valid_3 && stage == LOAD_STATE) begin
      case (loaded_3)
        3'd0: phase_word <= ref_rdata[31:0];
        3'd1: freq_word <= ref_rdata[31:0];
        3'd2: offset_i <= ref_rdata[15:0];
        3'd3: offset_q <= ref_rdata[15:0];
        3'd4: gain_word <= ref_rdata[15:0];
        3'd5: slope_word <= ref_rdata[15:0];
        3'd6: droop_word <= ref_rdata[23:0];
        default: inverse_word <= ref_rdata[15:0];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary <= '0;
    end else if (load_valid_3 && stage == SUMMARY) begin
      // Fixed slices, because Yosys read the variable part-select with a product of the index's width
      for (int word = 0; word < 8; word++) begin
        if (loaded_3 == 3'(word)) begin
          summary[30*word +: 30] <= ref_rdata[29:0];
        end
      end
    end
  end

  always_comb begin
    ref_req = 1'b0;
    ref_we = 1'b0;
    ref_addr = '0;
    ref_wdata = '0;
    case (stage)
      INIT: begin
        ref_req = 1'b1;
        ref_we = 1'b1;
        ref_addr = {3'b100, init_word};
        ref_wdata = init_value;
      end
      REGEN: begin
        ref_req = regen_write;
        ref_we = 1'b1;
        ref_addr = {1'b0, regen_address};
        ref_wdata = regen_word;
      end
      PASS: begin
        ref_req = valid_age[4] && !ph;
        ref_addr = {1'b0, symbol_age[4]};
      end
      RESULTS: begin
        ref_req = 1'b1;
        ref_we = 1'b1;
        ref_addr = {3'b100, result_word};
        ref_wdata = 64'(signed'(result_value));
      end
      SOLVE: begin
        ref_req = solve_req;
        ref_we = solve_we;
        ref_addr = {3'b100, solve_word};
        ref_wdata = solve_wdata;
      end
      LOAD_STATE, SUMMARY: begin
        ref_req = loading;
        ref_addr = {3'b100, load_word};
      end
      default: begin
      end
    endcase
  end

  assign bb_rd_en = pass_issue && !ph;
  assign bb_rd_addr = 9'(first_output >> 1) + 9'(pass_symbol);

  maa_sram_1p_512x64 u_reference (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .req          (ref_req),
    .we           (ref_we),
    .addr         (ref_addr),
    .wdata        (ref_wdata),
    .rdata        (ref_rdata),
    .bist_ctl     (bist_ctl),
    .bist_mismatch(bist_mismatch)
  );

endmodule
