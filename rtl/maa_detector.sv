// Symbol detector. Metric preparation interpolates the front-end output to
// each symbol centre, removes the phase ramp and normalizes on the shared
// multipliers, and stores one sample per symbol in spare survivor words. The
// trellis then runs outward from the midamble in two halves with per-survivor
// feedback, both halves interleaved on the same branch hardware, writing 96
// decision bits per step. A traceback per half packs the decided symbols eight
// to a word for the fit.
module maa_detector #(
  parameter int NUM_ACS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mem_hold,
  input  logic         start,
  output logic         done,
  input  logic [1:0]   modulation,
  input  logic [2:0]   tsc,
  input  logic [207:0] tsc_table,
  input  logic [319:0] isi_table,
  input  logic [8:0]   sync_timing,
  input  logic [15:0]  sync_gain,
  input  logic [15:0]  sync_phase,
  input  logic [15:0]  sync_freq,
  output logic         bb_rd_en,
  output logic [8:0]   bb_rd_addr,
  input  logic [63:0]  bb_rd_data,
  output logic [127:0] mac_a,
  output logic [127:0] mac_b,
  output logic [15:0]  mac_op,
  input  logic [319:0] mac_acc,
  input  logic         symbol_rd_en,
  input  logic [7:0]   symbol_rd_index,
  output logic [4:0]   symbol_rd_data,
  input  logic [29:0]  bist_ctl,
  output logic [1:0]   bist_mismatch
);

  localparam int STEPS = 61;
  localparam int METRIC_W = 20;
  localparam int WIDTH = NUM_ACS / 4;
  localparam int GROUPS = 16 / NUM_ACS;
  localparam int BATCHES = 16 / WIDTH;
  localparam int FRAME = 2 * BATCHES;

  // With 16 ACS the trellis takes a sample every 4 cycles, twice as fast as
  // preparation delivers them, so it waits until 63 samples are stored.
  localparam int START_SAMPLES = (NUM_ACS == 16) ? 63 : 2;

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_ADD  = 2'd2;
  localparam logic [1:0] OP_SUB  = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PREPARE,
    FETCH,
    TRELLIS,
    BEST,
    TRACE
  } stage_t;

  stage_t stage;
  logic   half;

  // ------------------------------------------------------------------
  // burst constants
  // ------------------------------------------------------------------

  logic [1:0]         kind;
  logic [25:0]        training;
  logic [4:0]         word_offset;

  logic [3:0]  tap_offset;
  logic [5:0]  centre;
  logic        centre_odd;

  // symbol n is centred at output 2n + centre + offset/8
  assign centre = 6'((10'(sync_timing) + 10'd4) >> 3);

  // The tap offset and centre parity are registered at start to keep the wire
  // from the sync unit off the setup tap path. The sync unit holds its timing
  // for the whole burst, so the copies never differ from it.
  always_ff @(posedge clk) begin
    if (stage == IDLE && start) begin
      kind <= modulation;
      training <= tsc_table[26*tsc +: 26];
      word_offset <= centre[5:1];
      centre_odd <= centre[0];
      tap_offset <= 4'(((sync_timing + 9'd4) & 9'd7) - 9'd4);
    end
  end

  // ------------------------------------------------------------------
  // setup on the multipliers: complex taps, feedback, angles
  // ------------------------------------------------------------------

  logic [5:0]         setup_count;
  logic signed [15:0] tap_real [6];
  logic signed [15:0] tap_imag [6];
  logic signed [9:0]  feedback [4][10];
  logic [20:0]        angle_first;
  logic [20:0]        angle_second;
  logic [15:0]        divisor;
  logic [23:0]        dividend;
  logic [15:0]        remainder;
  logic [23:0]        quotient;
  logic [14:0]        scale;

  // accumulator of each lane, 36 bits are enough for every sum formed here
  logic signed [35:0] lane [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign lane[i] = $signed(mac_acc[40*i +: 36]);
  end

  // feedback magnitudes in 1/16 level by code 1 to 10
  function automatic logic [7:0] magnitude(input logic [1:0] form, input logic [3:0] code);
    logic [79:0] row;
    case (form)
      2'd0:    row = {72'd0, 8'd128};
      2'd1:    row = {48'd0, 8'd61, 8'd113, 8'd148, 8'd160};
      2'd2:    row = {8'd36, 8'd51, 8'd113, 8'd91, 8'd68, 8'd45, 8'd23, 8'd80, 8'd48, 8'd16};
      default: row = {8'd51, 8'd72, 8'd113, 8'd91, 8'd68, 8'd45, 8'd23, 8'd80, 8'd48, 8'd16};
    endcase
    magnitude = (code >= 4'd1 && code <= 4'd10) ? row[8*(code - 4'd1) +: 8] : 8'd0;
  endfunction

  // interpolator weight by distance from the symbol centre in 1/16 symbol, Q14
  function automatic logic signed [15:0] interpolator(input logic [4:0] distance);
    case (distance)
      5'd0: interpolator = 16'sd16384;
      5'd1: interpolator = 16'sd16121;
      5'd2: interpolator = 16'sd15327;
      5'd3: interpolator = 16'sd13994;
      5'd4: interpolator = 16'sd9469;
      5'd5: interpolator = 16'sd5386;
      5'd6: interpolator = 16'sd3386;
      5'd7: interpolator = 16'sd1581;
      5'd9: interpolator = -16'sd1321;
      5'd10: interpolator = -16'sd2342;
      5'd11: interpolator = -16'sd3014;
      5'd12: interpolator = -16'sd1308;
      5'd13: interpolator = -16'sd568;
      5'd14: interpolator = -16'sd411;
      5'd15: interpolator = -16'sd216;
      5'd17: interpolator = 16'sd221;
      5'd18: interpolator = 16'sd426;
      5'd19: interpolator = 16'sd592;
      default: interpolator = 16'sd0;
    endcase
  endfunction

  function automatic logic [23:0] normalizer(input logic [1:0] form);
    case (form)
      2'd0:    normalizer = 24'd8388608;
      2'd1:    normalizer = 24'd10485760;
      2'd2:    normalizer = 24'd3315888;
      default: normalizer = 24'd4689374;
    endcase
  endfunction

  // phase of each tap in 1/256 turn, undoing the symbol rotation over the tap's offset
  logic signed [3:0] rotation_step;
  logic [7:0]        tap_angle;
  logic signed [6:0] tap_position;

  always_comb begin
    case (kind)
      2'd0:    rotation_step = 4'sd4;
      2'd1:    rotation_step = 4'sd3;
      2'd2:    rotation_step = 4'sd2;
      default: rotation_step = -4'sd2;
    endcase
  end

  // Window position p (setup count 0 to 5) holds tap p - 2 - centre[0], which
  // sits 8 j - offset sixteenths of a symbol from the centre.
  logic               tap_valid;
  logic [4:0]         tap_distance;
  logic signed [15:0] setup_tap;

  assign tap_position = 7'sd8 * (7'(setup_count[2:0]) - 7'(centre_odd) - 7'sd2) - 7'($signed(tap_offset));
  assign tap_angle = 8'(11'(tap_position) * 11'(rotation_step));
  assign tap_valid = (setup_count[2:0] >= 3'(centre_odd)) && (setup_count[2:0] <= 3'd4 + 3'(centre_odd));
  assign tap_distance = tap_position[6] ? 5'(-tap_position) : 5'(tap_position);
  assign setup_tap = tap_valid ? interpolator(tap_distance) : 16'sd0;

  logic [16:0] trial;

  assign trial = {remainder[15:0], dividend[23]} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_count <= '0;
    end else if (stage == SETUP) begin
      setup_count <= setup_count + 6'd1;
    end else begin
      setup_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage == SETUP) begin
      if (setup_count >= 6'd4 && setup_count <= 6'd9) begin
        tap_real[3'(setup_count - 6'd4)] <= 16'((lane[7] + 36'sd8192) >>> 14);
        tap_imag[3'(setup_count - 6'd4)] <= 16'((lane[6] + 36'sd8192) >>> 14);
      end

      // feedback terms, one lane per ISI term
      if (setup_count >= 6'd4 && setup_count <= 6'd13) begin
        for (int k = 1; k <= 4; k++) begin
          feedback[k-1][4'(setup_count-6'd4)] <= 10'((lane[k] + 36'sd8192) >>> 14);
        end
      end

      // restoring division, one quotient bit per cycle
      if (setup_count == 6'd14) begin
        divisor <= {1'b0, sync_gain[15:1]};
        dividend <= normalizer(kind);
        remainder <= '0;
      end
      if (setup_count >= 6'd15 && setup_count <= 6'd38) begin
        dividend <= dividend << 1;
        if (!trial[16]) begin
          remainder <= trial[15:0];
          quotient <= {quotient[22:0], 1'b1};
        end else begin
          remainder <= {remainder[14:0], dividend[23]};
          quotient <= {quotient[22:0], 1'b0};
        end
      end
      if (setup_count == 6'd39) begin
        scale <= (quotient[23:15] != '0) ? 15'h7fff : quotient[14:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // metric preparation, one symbol every eight cycles
  // ------------------------------------------------------------------

  logic [6:0]  issue_symbol;
  logic [2:0]  issue_read;
  logic [24:0] event_line;
  logic [6:0]  rotate_symbol;
  logic [20:0] rotate_angle;
  logic [20:0] angle_step;
  logic [6:0]  write_symbol;

  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic signed [10:0] prepared_i;
  logic signed [10:0] prepared_q;

  // processing order alternates between the halves: 60, 87, 59, 88 and so on
  function automatic logic [7:0] symbol_of(input logic [6:0] k);
    symbol_of = k[0] ? 8'd87 + 8'(k[6:1]) : 8'd60 - 8'(k[6:1]);
  endfunction

  // prepared sample address in spare words of survivor 1
  function automatic logic [7:0] store_address(input logic [7:0] n);
    store_address = (n <= 8'd60) ? n + 8'd64 : n + 8'd105;
  endfunction

  // Preparation runs beside the trellis, and its sample writes wait for the
  // cycles that the trellis leaves free on survivor 1. Each burst-buffer word
  // is read twice, once for the real and once for the imaginary tap parts.
  logic preparing;
  logic issuing;
  logic sample_pending;
  logic sample_store;
  logic survivor_1_busy;

  assign issuing = preparing && (issue_symbol < 7'd122) && (issue_read < 3'd6);
  assign sample_store = sample_pending && !survivor_1_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_symbol <= '0;
      issue_read <= '0;
      event_line <= '0;
      bb_rd_en <= 1'b0;
    end else begin
      event_line <= {event_line[23:0], issuing && issue_read == 3'd0};
      bb_rd_en <= issuing;
      if (preparing) begin
        issue_read <= issue_read + 3'd1;
        if (issue_read == 3'd7) begin
          issue_symbol <= issue_symbol + 7'd1;
        end
      end else begin
        issue_symbol <= '0;
        issue_read <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      bb_rd_addr <= 9'(symbol_of(issue_symbol)) - 9'd1 + 9'(word_offset) + 9'(issue_read[2:1]);
    end
  end

  // sine and cosine, rounded to 1/256 turn
  logic [7:0]  angle_index;
  logic [14:0] sine_low;
  logic [14:0] sine_high;
  logic signed [15:0] lookup_cosine;
  logic signed [15:0] lookup_sine;

  assign angle_index = (stage == SETUP) ? tap_angle : 8'((rotate_angle + 21'd4096) >> 13);

  maa_quarter_sine u_sine_low (
    .step ({1'b0, angle_index[5:0]}),
    .value(sine_low)
  );

  maa_quarter_sine u_sine_high (
    .step (7'd64 - {1'b0, angle_index[5:0]}),
    .value(sine_high)
  );

  always_comb begin
    case (angle_index[7:6])
      2'd0: begin lookup_cosine = 16'(sine_high); lookup_sine = 16'(sine_low); end
      2'd1: begin lookup_cosine = -16'(sine_low); lookup_sine = 16'(sine_high); end
      2'd2: begin lookup_cosine = -16'(sine_high); lookup_sine = -16'(sine_low); end
      default: begin lookup_cosine = 16'(sine_low); lookup_sine = -16'(sine_high); end
    endcase
  end

  logic signed [35:0] filter_sum_i;
  logic signed [35:0] filter_sum_q;
  logic signed [35:0] rotate_sum_i;
  logic signed [35:0] rotate_sum_q;

  assign filter_sum_i = lane[0] + lane[1] + 36'sd16384;
  assign filter_sum_q = lane[2] + lane[3] + 36'sd16384;
  assign rotate_sum_i = lane[4] + 36'sd8192;
  assign rotate_sum_q = lane[5] + 36'sd8192;

  function automatic logic signed [15:0] saturate16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      saturate16 = 16'sh7fff;
    end else if (value < -36'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = 16'(value);
    end
  endfunction

  function automatic logic signed [10:0] saturate11(input logic signed [35:0] value);
    if (value > 36'sd1023) begin
      saturate11 = 11'sh3ff;
    end else if (value < -36'sd1024) begin
      saturate11 = 11'sh400;
    end else begin
      saturate11 = 11'(value);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preparing <= 1'b0;
      rotate_symbol <= '0;
      write_symbol <= '0;
      sample_pending <= 1'b0;
    end else if (stage == SETUP) begin
      preparing <= (setup_count == 6'd39);
      rotate_symbol <= '0;
      write_symbol <= '0;
      sample_pending <= 1'b0;
    end else begin
      if (event_line[12]) begin
        rotate_symbol <= rotate_symbol + 7'd1;
      end
      if (event_line[24]) begin
        sample_pending <= 1'b1;
      end else if (sample_store) begin
        sample_pending <= 1'b0;
      end
      if (sample_store) begin
        write_symbol <= write_symbol + 7'd1;
        if (write_symbol == 7'd121) begin
          preparing <= 1'b0;
        end
      end
    end
  end

  // each half keeps its own running angle
  assign rotate_angle = rotate_symbol[0] ? angle_second : angle_first;
  assign angle_step = 21'($signed({sync_freq, 1'b0}));

  always_ff @(posedge clk) begin
    if (stage == SETUP) begin
      if (setup_count == 6'd5) begin
        angle_first <= mac_acc[40*5 +: 21];
      end
      if (setup_count == 6'd7) begin
        angle_second <= mac_acc[40*5 +: 21];
      end
    end else if (event_line[12]) begin
      if (rotate_symbol[0]) begin
        angle_second <= angle_second + angle_step;
      end else begin
        angle_first <= angle_first - angle_step;
      end
    end

    if (event_line[12]) begin
      filtered_i <= saturate16(filter_sum_i >>> 15);
      filtered_q <= saturate16(filter_sum_q >>> 15);
      cosine <= lookup_cosine;
      sine <= lookup_sine;
    end

    if (event_line[18]) begin
      rotated_i <= saturate16(rotate_sum_i >>> 14);
      rotated_q <= saturate16(rotate_sum_q >>> 14);
    end

    if (event_line[23]) begin
      prepared_i <= saturate11((lane[6] + 36'sd32768) >>> 16);
      prepared_q <= saturate11((lane[7] + 36'sd32768) >>> 16);
    end
  end

  // Multiplier operands, all from registers. The filter reads each word twice:
  // lanes 0 and 1 sum the I part of the word's two outputs, lanes 2 and 3
  // the Q part, with the real tap parts first and the imaginary ones second.
  logic [1:0] data_word;
  logic       data_valid;
  logic       data_second;

  assign data_valid = |event_line[8:3];
  assign data_second = event_line[4] || event_line[6] || event_line[8];

  always_comb begin
    data_word = 2'd0;
    if (event_line[5] || event_line[6]) begin
      data_word = 2'd1;
    end
    if (event_line[7] || event_line[8]) begin
      data_word = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_op <= '0;
    end else begin
      mac_op <= {8{OP_HOLD}};
      if (stage == SETUP) begin
        if (setup_count <= 6'd5) begin
          mac_op[15:12] <= {OP_LOAD, OP_LOAD};
        end
        if (setup_count <= 6'd9) begin
          mac_op[9:2] <= {4{OP_LOAD}};
        end
        case (setup_count)
          6'd0:    mac_op[11:10] <= OP_LOAD;
          6'd1:    mac_op[11:10] <= OP_SUB;
          6'd2:    mac_op[11:10] <= OP_LOAD;
          6'd3:    mac_op[11:10] <= OP_ADD;
          default: ;
        endcase
      end
      if (data_valid) begin
        if (event_line[3]) begin
          mac_op[7:0] <= {4{OP_LOAD}};
        end else if (data_second) begin
          mac_op[7:0] <= {OP_ADD, OP_ADD, OP_SUB, OP_SUB};
        end else begin
          mac_op[7:0] <= {4{OP_ADD}};
        end
      end
      if (event_line[13]) begin
        mac_op[11:8] <= {OP_LOAD, OP_LOAD};
      end
      if (event_line[14]) begin
        mac_op[11:8] <= {OP_SUB, OP_ADD};
      end
      if (event_line[19]) begin
        mac_op[15:12] <= {OP_LOAD, OP_LOAD};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage == SETUP) begin
      if (setup_count <= 6'd5) begin
        mac_a[111:96] <= setup_tap;
        mac_b[111:96] <= lookup_sine;
        mac_a[127:112] <= setup_tap;
        mac_b[127:112] <= lookup_cosine;
      end
      for (int k = 1; k <= 4; k++) begin
        mac_a[16*k +: 16] <= isi_table[16*(5*kind + k) +: 16];
        mac_b[16*k +: 16] <= 16'(magnitude(kind, 4'(setup_count) + 4'd1));
      end
      mac_a[95:80] <= setup_count[0] ? sync_freq : sync_phase;
      mac_b[95:80] <= setup_count[0] ? 16'd27 : 16'd32;
    end

    // interpolator, both outputs of a word at once
    if (data_valid) begin
      for (int half_word = 0; half_word < 2; half_word++) begin
        logic signed [15:0] tap;
        logic signed [15:0] data_i;
        logic signed [15:0] data_q;
        tap = data_second ? tap_imag[2*data_word + 2'(half_word)] : tap_real[2*data_word + 2'(half_word)];
        data_i = bb_rd_data[63 - 32*half_word -: 16];
        data_q = bb_rd_data[47 - 32*half_word -: 16];
        mac_a[16*half_word +: 16] <= tap;
        mac_a[32 + 16*half_word +: 16] <= tap;
        mac_b[16*half_word +: 16] <= data_second ? data_q : data_i;
        mac_b[32 + 16*half_word +: 16] <= data_second ? data_i : data_q;
      end
    end

    // phase ramp removal on lanes 4 and 5, normalization on lanes 6 and 7
    if (event_line[13]) begin
      mac_a[79:64] <= filtered_i;
      mac_b[79:64] <= cosine;
      mac_a[95:80] <= filtered_q;
      mac_b[95:80] <= cosine;
    end
    if (event_line[14]) begin
      mac_a[79:64] <= filtered_q;
      mac_b[79:64] <= sine;
      mac_a[95:80] <= filtered_i;
      mac_b[95:80] <= sine;
    end
    if (event_line[19]) begin
      mac_a[111:96] <= rotated_i;
      mac_b[111:96] <= {1'b0, scale};
      mac_a[127:112] <= rotated_q;
      mac_b[127:112] <= {1'b0, scale};
    end
  end

  // ------------------------------------------------------------------
  // trellis state
  // ------------------------------------------------------------------

  // The two halves run at once, half 2 offset by BATCHES cycles, so that
  // branch preparation serves one half while the other waits for its ACS.
  logic [5:0]          step;
  logic [3:0]          cycle;
  logic [METRIC_W-1:0] metric [2][16];
  logic [19:0]         survivor [2][16];
  logic [95:0]         decision_word;
  logic signed [10:0]  sample_i [2];
  logic signed [10:0]  sample_q [2];
  logic [47:0]         survivor_rdata [2];

  function automatic logic [7:0] step_symbol(input logic second, input logic [5:0] i);
    step_symbol = second ? 8'd87 + 8'(i) : 8'd60 - 8'(i);
  endfunction

  // frame cycle and frame lag of an event at an offset from a half's step start
  function automatic int frame_cycle(input int second, input int offset);
    frame_cycle = (second * BATCHES + offset) % FRAME;
  endfunction

  function automatic int frame_lag(input int second, input int offset);
    frame_lag = (second * BATCHES + offset) / FRAME;
  endfunction

  function automatic logic step_valid(input logic [5:0] frame, input int lag);
    step_valid = (frame >= 6'(lag)) && (frame < 6'(STEPS + lag));
  endfunction

  // branch preparation: feedback codes of each predecessor's stored symbols,
  // then the cancelled sample one cycle later
  logic               code_half;
  logic [3:0]         code_batch;
  logic               cancel_half;
  logic signed [10:0] cancelled_i [WIDTH];
  logic signed [10:0] cancelled_q [WIDTH];

  assign code_half = (cycle >= 4'(BATCHES));
  assign code_batch = code_half ? cycle - 4'(BATCHES) : cycle;

  // In the first steps, a survivor's older symbols are the training symbols
  // beside the half, the same for every state, so they are not stored. Entry
  // k holds training symbol k - step, counted away from the half.
  logic [5:0] training_entry [4];
  logic       from_training [4];

  for (genvar k = 0; k < 4; k++) begin : g_training
    logic [1:0] distance;

    assign distance = 2'(6'(k) - step);
    assign from_training[k] = (step <= 6'(k));
    assign training_entry[k] = {1'b1, 4'd0, code_half ? training[5'(distance)] : training[5'd25 - 5'(distance)]};
  end

  always_ff @(posedge clk) begin
    cancel_half <= code_half;
  end

  for (genvar q = 0; q < WIDTH; q++) begin : g_cancel
    logic [19:0]        entries;
    logic [4:0]         code_i [4];
    logic [4:0]         code_q [4];
    logic [4:0]         held_code_i [4];
    logic [4:0]         held_code_q [4];
    logic signed [12:0] pair_i [2];
    logic signed [12:0] pair_q [2];
    logic signed [12:0] total_i;
    logic signed [12:0] total_q;

    assign entries = survivor[code_half][4'(WIDTH) * code_batch + 4'(q)];

    for (genvar k = 0; k < 4; k++) begin : g_distance
      maa_feedback_code #(
        .DISTANCE(k + 1)
      ) u_code (
        .modulation(kind),
        .half      (code_half),
        .entry     (from_training[k] ? training_entry[k] : {1'b0, entries[5*k +: 5]}),
        .code_i    (code_i[k]),
        .code_q    (code_q[k])
      );

      always_ff @(posedge clk) begin
        if (stage == TRELLIS) begin
          held_code_i[k] <= code_i[k];
          held_code_q[k] <= code_q[k];
        end
      end
    end

    // signed feedback terms, code 0 is a zero component
    logic signed [12:0] term_i [4];
    logic signed [12:0] term_q [4];

    for (genvar k = 0; k < 4; k++) begin : g_term
      logic signed [12:0] size_i;
      logic signed [12:0] size_q;

      assign size_i = (held_code_i[k][3:0] == 4'd0) ? 13'sd0 : 13'(feedback[k][held_code_i[k][3:0] - 4'd1]);
      assign size_q = (held_code_q[k][3:0] == 4'd0) ? 13'sd0 : 13'(feedback[k][held_code_q[k][3:0] - 4'd1]);
      assign term_i[k] = held_code_i[k][4] ? -size_i : size_i;
      assign term_q[k] = held_code_q[k][4] ? -size_q : size_q;
    end

    assign pair_i[0] = term_i[0] + term_i[1];
    assign pair_i[1] = term_i[2] + term_i[3];
    assign pair_q[0] = term_q[0] + term_q[1];
    assign pair_q[1] = term_q[2] + term_q[3];
    assign total_i = 13'(sample_i[cancel_half]) - pair_i[0] - pair_i[1];
    assign total_q = 13'(sample_q[cancel_half]) - pair_q[0] - pair_q[1];

    always_ff @(posedge clk) begin
      if (stage == TRELLIS) begin
        cancelled_i[q] <= saturate11(36'(total_i));
        cancelled_q[q] <= saturate11(36'(total_q));
      end
    end
  end

  // slice both subsets
  logic signed [10:0] sliced_sample_i [WIDTH];
  logic signed [10:0] sliced_sample_q [WIDTH];
  logic [5:0]         sliced_point [WIDTH][2];
  logic [3:0]         sliced_code_i [WIDTH][2];
  logic [3:0]         sliced_code_q [WIDTH][2];

  for (genvar q = 0; q < WIDTH; q++) begin : g_slice
    logic [11:0] point;
    logic [7:0]  code_i;
    logic [7:0]  code_q;

    maa_slicer u_slicer (
      .modulation(kind),
      .sample_i  (cancelled_i[q]),
      .sample_q  (cancelled_q[q]),
      .point     (point),
      .code_i    (code_i),
      .code_q    (code_q)
    );

    always_ff @(posedge clk) begin
      if (stage == TRELLIS) begin
        for (int p = 0; p < 2; p++) begin
          sliced_point[q][p] <= point[6*p +: 6];
          sliced_code_i[q][p] <= code_i[4*p +: 4];
          sliced_code_q[q][p] <= code_q[4*p +: 4];
        end
        sliced_sample_i[q] <= cancelled_i[q];
        sliced_sample_q[q] <= cancelled_q[q];
      end
    end
  end

  // symbol index of a sliced point, QAM from its grid column and row
  function automatic logic [4:0] symbol_index(input logic [1:0] form, input logic [5:0] point);
    logic [2:0] column;
    logic [2:0] row;
    column = point[5:3];
    row = point[2:0];
    case (form)
      2'd2: symbol_index = {1'b0, row[1:0], column[1:0]};
      2'd3: begin
        if (row == 3'd0) begin
          symbol_index = 5'(column) - 5'd1;
        end else if (row == 3'd5) begin
          symbol_index = 5'd27 + 5'(column);
        end else begin
          symbol_index = 5'd4 + 5'(row - 3'd1) * 5'd6 + 5'(column);
        end
      end
      default: symbol_index = point[4:0];
    endcase
  endfunction

  // branch metrics, kept per batch until their ACS group fires
  logic signed [17:0] branch [4][WIDTH][2];
  logic [4:0]         branch_symbol [4][WIDTH][2];
  logic [1:0]         slot;

  assign slot = 2'(cycle + 4'd1);

  for (genvar q = 0; q < WIDTH; q++) begin : g_branch
    logic [35:0] value;

    maa_branch_metric u_branch_metric (
      .modulation(kind),
      .sample_i  (sliced_sample_i[q]),
      .sample_q  (sliced_sample_q[q]),
      .code_i    ({sliced_code_i[q][1], sliced_code_i[q][0]}),
      .code_q    ({sliced_code_q[q][1], sliced_code_q[q][0]}),
      .metric    (value)
    );

    always_ff @(posedge clk) begin
      for (int t = 0; t < 4; t++) begin
        if (stage == TRELLIS && slot == 2'(t)) begin
          for (int p = 0; p < 2; p++) begin
            branch[t][q][p] <= value[18*p +: 18];
            branch_symbol[t][q][p] <= symbol_index(kind, sliced_point[q][p]);
          end
        end
      end
    end
  end

  // A group's last batch reaches the branch registers at offset 4 g + 6 of
  // its half's step, so the group fires at 4 g + 7, with the old metrics of
  // its predecessors picked in the cycle before.
  logic acs_fire;
  logic acs_half;
  logic acs_group;
  logic pair_load;
  logic load_half;
  logic load_group;

  always_comb begin
    acs_fire = 1'b0;
    acs_half = 1'b0;
    acs_group = 1'b0;
    pair_load = 1'b0;
    load_half = 1'b0;
    load_group = 1'b0;
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (cycle == 4'(frame_cycle(h, 4 * g + 7))) begin
          acs_fire = (stage == TRELLIS) && step_valid(step, frame_lag(h, 4 * g + 7));
          acs_half = h[0];
          acs_group = g[0];
        end
        if (cycle == 4'(frame_cycle(h, 4 * g + 6))) begin
          pair_load = (stage == TRELLIS);
          load_half = h[0];
          load_group = g[0];
        end
      end
    end
  end

  logic [METRIC_W-1:0] acs_metric [NUM_ACS];
  logic                acs_select [NUM_ACS];
  logic [METRIC_W-1:0] pair_metric [NUM_ACS / 2][2];

  always_ff @(posedge clk) begin
    if (pair_load) begin
      for (int pair = 0; pair < NUM_ACS / 2; pair++) begin
        pair_metric[pair][0] <= metric[load_half][2 * (int'(load_group) * (NUM_ACS / 2) + pair)];
        pair_metric[pair][1] <= metric[load_half][2 * (int'(load_group) * (NUM_ACS / 2) + pair) + 1];
      end
    end
  end

  // The first three symbols of both predecessors of a pair, for the new
  // survivors. The selects use constant indices, because Icarus missed updates
  // of this select when it was written with variable ones.
  logic [14:0] candidate [NUM_ACS / 2][2];
  logic [19:0] acs_survivor [NUM_ACS];
  logic [5:0]  acs_decision [NUM_ACS];

  for (genvar pair = 0; pair < NUM_ACS / 2; pair++) begin : g_candidate
    for (genvar x = 0; x < 2; x++) begin : g_side
      localparam int FIRST = 2 * pair + x;
      localparam int SECOND = (GROUPS > 1) ? NUM_ACS + 2 * pair + x : FIRST;

      logic [19:0] entries;

      assign entries = (acs_group ? (acs_half ? survivor[1][SECOND] : survivor[0][SECOND])
                                  : (acs_half ? survivor[1][FIRST] : survivor[0][FIRST]));
      assign candidate[pair][x] = entries[14:0];
    end
  end

  for (genvar a = 0; a < NUM_ACS; a++) begin : g_acs
    localparam int LOCAL = a >> 1;
    localparam int SUBSET = a & 1;
    localparam int SLOT_0 = (2 * LOCAL) / WIDTH;
    localparam int SLOT_1 = (2 * LOCAL + 1) / WIDTH;
    localparam int LANE_0 = (2 * LOCAL) % WIDTH;
    localparam int LANE_1 = (2 * LOCAL + 1) % WIDTH;

    maa_acs #(
      .METRIC_W(METRIC_W),
      .BRANCH_W(18)
    ) u_acs (
      .metric_0  (pair_metric[LOCAL][0]),
      .metric_1  (pair_metric[LOCAL][1]),
      .branch_0  (branch[SLOT_0][LANE_0][SUBSET]),
      .branch_1  (branch[SLOT_1][LANE_1][SUBSET]),
      .metric_out(acs_metric[a]),
      .select    (acs_select[a])
    );

    logic [4:0] symbol;

    assign symbol = acs_select[a] ? branch_symbol[SLOT_1][LANE_1][SUBSET] : branch_symbol[SLOT_0][LANE_0][SUBSET];
    assign acs_survivor[a] = {acs_select[a] ? candidate[LOCAL][1] : candidate[LOCAL][0], symbol};
    assign acs_decision[a] = {acs_select[a], symbol};
  end

  function automatic int state_of(input int a, input int g);
    state_of = g * (NUM_ACS / 2) + (a >> 1) + 8 * (a & 1);
  endfunction

  // The first group's results for states 8 to 11 wait here, because the
  // second group still reads the old metrics and survivors of those states.
  logic [METRIC_W-1:0] held_metric [NUM_ACS / 2];
  logic [19:0]         held_survivor [NUM_ACS / 2];

  always_ff @(posedge clk) begin
    if (GROUPS > 1 && acs_fire && !acs_group) begin
      for (int a = 1; a < NUM_ACS; a += 2) begin
        held_metric[a >> 1] <= acs_metric[a];
        held_survivor[a >> 1] <= acs_survivor[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage == FETCH) begin
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 16; s++) begin
          metric[h][s] <= '0;
        end
      end
    end else if (acs_fire) begin
      for (int h = 0; h < 2; h++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (acs_half == h[0] && acs_group == g[0]) begin
            for (int a = 0; a < NUM_ACS; a++) begin
              decision_word[6*state_of(a, g) +: 6] <= acs_decision[a];
              if (g == GROUPS - 1 || a % 2 == 0) begin
                metric[h][state_of(a, g)] <= acs_metric[a];
                survivor[h][state_of(a, g)] <= acs_survivor[a];
              end
              if (g == GROUPS - 1 && GROUPS > 1 && a % 2 == 1) begin
                metric[h][state_of(a, 0)] <= held_metric[a >> 1];
                survivor[h][state_of(a, 0)] <= held_survivor[a >> 1];
              end
            end
          end
        end
      end
    end
  end

  // Decisions of a half's step go to both memories two cycles after its last
  // group, before the other half's first group overwrites the word.
  localparam int WRITE_OFFSET = 4 * (GROUPS - 1) + 9;
  localparam int END_LAG = (BATCHES + WRITE_OFFSET) / FRAME;
  localparam int END_CYCLE = (BATCHES + WRITE_OFFSET) % FRAME;

  logic       decision_write;
  logic       decision_half;
  logic [5:0] decision_step;

  always_comb begin
    decision_write = 1'b0;
    decision_half = 1'b0;
    decision_step = step;
    for (int h = 0; h < 2; h++) begin
      if (cycle == 4'(frame_cycle(h, WRITE_OFFSET))) begin
        decision_write = (stage == TRELLIS) && step_valid(step, frame_lag(h, WRITE_OFFSET));
        decision_half = h[0];
        decision_step = step - 6'(frame_lag(h, WRITE_OFFSET));
      end
    end
  end

  // samples for the trellis: half 1's next one after its last cancel, half 2's
  // at the frame start
  logic       sample_read;
  logic       sample_half;
  logic [5:0] sample_step;
  logic [2:0] sample_flight;
  logic [2:0] sample_flight_half;

  always_comb begin
    sample_read = 1'b0;
    sample_half = 1'b0;
    sample_step = step;
    if (stage == FETCH) begin
      sample_read = (cycle == 4'd0);
      sample_step = '0;
    end else if (stage == TRELLIS) begin
      if (cycle == 4'(BATCHES)) begin
        sample_read = (step < 6'(STEPS - 1));
        sample_step = step + 6'd1;
      end
      if (cycle == 4'd0) begin
        sample_read = (step < 6'(STEPS));
        sample_half = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_flight <= '0;
    end else begin
      sample_flight <= {sample_flight[1:0], sample_read};
    end
  end

  always_ff @(posedge clk) begin
    sample_flight_half <= {sample_flight_half[1:0], sample_half};
    for (int h = 0; h < 2; h++) begin
      if (sample_flight[2] && sample_flight_half[2] == h[0]) begin
        sample_i[h] <= survivor_rdata[1][21:11];
        sample_q[h] <= survivor_rdata[1][10:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // sequencing
  // ------------------------------------------------------------------

  logic [4:0]          best_index;
  logic [3:0]          best_state;
  logic                best_found;
  logic [METRIC_W-1:0] best_difference;
  logic                trellis_done;

  // Best state: each metric is registered before its compare against the
  // best so far, so the 32:1 select and the subtract take separate cycles.
  logic [METRIC_W-1:0] best_metric;
  logic [METRIC_W-1:0] compare_metric;
  logic [3:0]          compare_index;
  logic                compare_valid;
  logic                better;

  assign best_difference = compare_metric - best_metric;
  assign better = compare_valid && !best_difference[METRIC_W-1] && (best_difference != '0);
  assign best_found = (stage == BEST) && compare_valid && (compare_index == 4'd15);

  always_ff @(posedge clk) begin
    if (stage == BEST) begin
      compare_metric <= metric[half][best_index[3:0]];
    end
    if (trellis_done) begin
      best_metric <= metric[0][0];
    end else if (stage == TRACE) begin
      best_metric <= metric[1][0];
    end else if (better) begin
      best_metric <= compare_metric;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_index <= '0;
      compare_valid <= 1'b0;
    end else begin
      compare_index <= best_index[3:0];
      compare_valid <= (stage == BEST) && !best_index[4];
    end
  end
  assign trellis_done = (stage == TRELLIS) && (step == 6'(STEPS - 1 + END_LAG)) && (cycle == 4'(END_CYCLE));

  // Traceback of a half: one step read from both memories per cycle, and its
  // symbol decoded three cycles later into a word of eight symbols. A full
  // word goes to survivor 0 in the next cycle, which skips a read.
  logic        trace_half;
  logic [6:0]  reads_left;
  logic [5:0]  read_step;
  logic        trace_read;
  logic [2:0]  trace_flight;
  logic        trace_data;
  logic        trace_write;
  logic        trace_idle;
  logic [3:0]  trace_state;
  logic [5:0]  decode_step;
  logic [7:0]  decode_symbol;
  logic        word_last;
  logic [39:0] symbol_word;
  logic [7:0]  word_address;

  assign trace_read = (stage == TRACE) && (reads_left != '0) && !trace_write;
  assign trace_data = trace_flight[2];
  assign trace_idle = (reads_left == '0) && (trace_flight == '0) && !trace_write;

  // half 1 is decoded from symbol 0 upwards, half 2 from 147 downwards
  assign decode_symbol = step_symbol(trace_half, decode_step);
  assign word_last = (decode_step == '0) || (decode_symbol[2:0] == (trace_half ? 3'd0 : 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
      trace_flight <= '0;
      trace_write <= 1'b0;
    end else begin
      trace_flight <= {trace_flight[1:0], trace_read};
      if (best_found) begin
        reads_left <= 7'(STEPS);
      end else if (trace_read) begin
        reads_left <= reads_left - 7'd1;
      end
      trace_write <= trace_data && word_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      half <= 1'b0;
      done <= 1'b0;
      step <= '0;
      cycle <= '0;
      best_index <= '0;
      best_state <= '0;
    end else begin
      done <= 1'b0;
      case (stage)
        IDLE: begin
          half <= 1'b0;
          if (start) begin
            stage <= SETUP;
          end
        end

        SETUP: begin
          if (setup_count == 6'd39) begin
            stage <= PREPARE;
          end
        end

        PREPARE: begin
          if (write_symbol >= 7'(START_SAMPLES)) begin
            stage <= FETCH;
            cycle <= '0;
          end
        end

        // read the first sample of half 1
        FETCH: begin
          cycle <= cycle + 4'd1;
          step <= '0;
          if (cycle == 4'd3) begin
            stage <= TRELLIS;
            cycle <= '0;
          end
        end

        TRELLIS: begin
          cycle <= cycle + 4'd1;
          if (cycle == 4'(FRAME - 1)) begin
            cycle <= '0;
            step <= step + 6'd1;
          end
          if (trellis_done) begin
            stage <= BEST;
            best_index <= 5'd1;
            best_state <= '0;
          end
        end

        BEST: begin
          if (better) begin
            best_state <= compare_index;
          end
          if (!best_index[4]) begin
            best_index <= best_index + 5'd1;
          end
          cycle <= '0;
          if (best_found) begin
            stage <= TRACE;
          end
        end

        // half 1 is traced back first, then half 2
        TRACE: begin
          cycle <= cycle + 4'd1;
          if (trace_idle) begin
            if (half) begin
              stage <= IDLE;
              done <= 1'b1;
            end else begin
              stage <= BEST;
              half <= 1'b1;
              best_index <= 5'd1;
              best_state <= '0;
            end
          end
        end

        default: stage <= IDLE;
      endcase
    end
  end

  logic [95:0] trace_word;

  assign trace_word = {survivor_rdata[1], survivor_rdata[0]};

  // traceback decode, from the best state of the half
  always_ff @(posedge clk) begin
    if (best_found) begin
      trace_half <= half;
      read_step <= 6'(STEPS - 1);
      trace_state <= better ? compare_index : best_state;
      decode_step <= 6'(STEPS - 1);
    end
    if (trace_read) begin
      read_step <= read_step - 6'd1;
    end
    if (trace_data) begin
      logic [5:0] field;
      field = trace_word[6*trace_state +: 6];
      for (int f = 0; f < 8; f++) begin
        if (decode_symbol[2:0] == 3'(f)) begin
          symbol_word[5*f +: 5] <= field[4:0];
        end
      end
      word_address <= 8'd64 + 8'(decode_symbol[7:3]);
      trace_state <= {trace_state[2:0], field[5]};
      decode_step <= decode_step - 6'd1;
    end
  end

  // ------------------------------------------------------------------
  // survivor memories
  // ------------------------------------------------------------------

  logic        memory_req [2];
  logic        memory_we [2];
  logic [7:0]  memory_addr [2];
  logic [47:0] memory_wdata [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      memory_req[m] = 1'b0;
      memory_we[m] = 1'b0;
      memory_addr[m] = '0;
      memory_wdata[m] = decision_word[48*m +: 48];
    end

    // samples from preparation, when the trellis leaves survivor 1 free
    if (sample_store) begin
      memory_req[1] = 1'b1;
      memory_we[1] = 1'b1;
      memory_addr[1] = store_address(symbol_of(write_symbol));
      memory_wdata[1] = {26'd0, prepared_i, prepared_q};
    end

    if (sample_read) begin
      memory_req[1] = 1'b1;
      memory_addr[1] = store_address(step_symbol(sample_half, sample_step));
    end

    if (decision_write) begin
      for (int m = 0; m < 2; m++) begin
        memory_req[m] = 1'b1;
        memory_we[m] = 1'b1;
        memory_addr[m] = {decision_half, 1'b0, decision_step};
      end
    end

    if (trace_read) begin
      for (int m = 0; m < 2; m++) begin
        memory_req[m] = 1'b1;
        memory_addr[m] = {trace_half, 1'b0, read_step};
      end
    end

    if (trace_write) begin
      memory_req[0] = 1'b1;
      memory_we[0] = 1'b1;
      memory_addr[0] = word_address;
      memory_wdata[0] = {8'd0, symbol_word};
    end

    // symbol port, only while idle
    if (stage == IDLE && symbol_rd_en) begin
      memory_req[0] = 1'b1;
      memory_addr[0] = 8'd64 + 8'(symbol_rd_index[7:3]);
    end
  end

  assign survivor_1_busy = sample_read || decision_write || trace_read;

  maa_sram_1p_256x48 u_survivor_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .req          (memory_req[0]),
    .we           (memory_we[0]),
    .addr         (memory_addr[0]),
    .wdata        (memory_wdata[0]),
    .rdata        (survivor_rdata[0]),
    .bist_ctl     (bist_ctl[14:0]),
    .bist_mismatch(bist_mismatch[0])
  );

  maa_sram_1p_256x48 u_survivor_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .req          (memory_req[1]),
    .we           (memory_we[1]),
    .addr         (memory_addr[1]),
    .wdata        (memory_wdata[1]),
    .rdata        (survivor_rdata[1]),
    .bist_ctl     (bist_ctl[29:15]),
    .bist_mismatch(bist_mismatch[1])
  );

  // symbol port: eight symbols per word, training symbols from the stored code
  logic [2:0] symbol_training;
  logic [2:0] symbol_bit;
  logic [2:0] symbol_field [3];
  logic [4:0] symbol_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_training <= '0;
      symbol_bit <= '0;
      for (int d = 0; d < 3; d++) begin
        symbol_field[d] <= '0;
      end
    end else begin
      symbol_training <= {symbol_training[1:0], symbol_rd_index >= 8'd61 && symbol_rd_index <= 8'd86};
      symbol_bit <= {symbol_bit[1:0], training[5'(8'd86 - symbol_rd_index)]};
      symbol_field[0] <= symbol_rd_index[2:0];
      symbol_field[1] <= symbol_field[0];
      symbol_field[2] <= symbol_field[1];
    end
  end

  assign symbol_stored = survivor_rdata[0][5*symbol_field[2] +: 5];
  assign symbol_rd_data = symbol_training[2] ? {4'd0, symbol_bit[2]} : symbol_stored;

endmodule
