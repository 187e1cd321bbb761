// Burst synchronization.
// The 16-symbol core of the training code is correlated against the burst
// buffer at 40 half-symbol lags, four lags per pass on the datapath, and the
// best 5-lag energy window gives the lag, refined to 1/16 symbol by a parabola.
// Two 16-symbol windows at that lag then give phase, gain and frequency
// through one CORDIC that turns them in turn. While the CORDIC runs, the
// 22-symbol correlations at the best windows of the two other 14-lag
// segments are compared with the winner's, and a larger one repeats the
// refine at its lag.
module maa_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic         ok,
  input  logic [1:0]   modulation,
  input  logic [2:0]   tsc,
  input  logic [207:0] tsc_table,

  output logic         bb_rd_en,
  output logic [8:0]   bb_rd_addr,
  input  logic [63:0]  bb_rd_data,

  output logic [127:0] mac_a,
  output logic [127:0] mac_b,
  output logic [15:0]  mac_op,
  input  logic [319:0] mac_acc,

  output logic [8:0]   timing,
  output logic [15:0]  gain,
  output logic [15:0]  phase,
  output logic [15:0]  freq
);

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_ADD  = 2'd2;

  localparam int LAGS        = 40;
  localparam int CENTRE_LOW  = 4;
  localparam int CENTRE_HIGH = 36;
  localparam int SEGMENT     = 14;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    REFINE,
    ROTATE,
    SCALE
  } state_t;

  state_t state;

  // Training bits, b[k] for burst training symbol k
  logic [25:0] code;
  logic [25:0] bits;

  assign code = tsc_table[26*tsc +: 26];

  always_comb begin
    for (int k = 0; k < 26; k++) begin
      bits[k] = code[25 - k];
    end
  end

  // Constant tables, as in the model
  function automatic logic [15:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:  return 16'd8192;
      4'd1:  return 16'd4836;
      4'd2:  return 16'd2555;
      4'd3:  return 16'd1297;
      4'd4:  return 16'd651;
      4'd5:  return 16'd326;
      4'd6:  return 16'd163;
      4'd7:  return 16'd81;
      4'd8:  return 16'd41;
      4'd9:  return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] gain_scale(input logic [2:0] fine);
    case (fine)
      3'd0: return 16'd19898;
      3'd1: return 16'd19964;
      3'd2: return 16'd20164;
      3'd3: return 16'd20503;
      default: return 16'd20987;
    endcase
  endfunction

  function automatic logic [15:0] freq_scale(input logic [1:0] mode, input logic signed [3:0] step);
    logic [15:0] value;
    value = 16'd10923;
    if (mode == 2'd1) begin
      case (step)
        -4'sd4: value = 16'd13803;
        -4'sd3: value = 16'd12949;
        -4'sd2: value = 16'd12195;
        -4'sd1: value = 16'd11524;
        4'sd1:  value = 16'd10381;
        4'sd2:  value = 16'd9891;
        4'sd3:  value = 16'd9445;
        4'sd4:  value = 16'd9037;
        default: value = 16'd10923;
      endcase
    end else if (mode != 2'd0) begin
      case (step)
        -4'sd4: value = 16'd17777;
        -4'sd3: value = 16'd15367;
        -4'sd2: value = 16'd13531;
        -4'sd1: value = 16'd12088;
        4'sd1:  value = 16'd9962;
        4'sd2:  value = 16'd9157;
        4'sd3:  value = 16'd8472;
        4'sd4:  value = 16'd7883;
        default: value = 16'd10923;
      endcase
    end
    return value;
  endfunction

  // Bits 20:4 of a 16-symbol sum, which fits 21 bits, so only +2^19 overflows.
  function automatic logic signed [15:0] scaled(input logic [16:0] sum);
    if (!sum[16] && sum[15]) begin
      return 16'sh7fff;
    end
    return sum[15:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -40'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Search schedule, 20 cycles a pass
  logic [3:0] pass;
  logic [4:0] position;
  logic       search_reads;

  assign search_reads = (state == SEARCH) && (pass <= 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      position <= '0;
    end else if (start) begin
      pass <= '0;
      position <= '0;
    end else if (state == SEARCH && pass <= 4'd10) begin
      if (position == 5'd19) begin
        position <= '0;
        pass <= pass + 4'd1;
      end else begin
        position <= position + 5'd1;
      end
    end
  end

  // Refine schedule, training symbols 2 to 23, and the same reads at the
  // two other candidates' lags in turn during the CORDIC
  logic [4:0] refine_k;
  logic       refine_reads;
  logic       check_reads;
  logic       checking;
  logic       check_second;
  logic       check_turn;

  assign refine_reads = (state == REFINE) && (refine_k <= 5'd23);
  assign check_reads = (state == ROTATE) && checking && (refine_k <= 5'd23);
  assign check_turn = check_reads && !check_second && (refine_k == 5'd23);

  // Commands, delayed with the reads
  typedef struct packed {
    logic       early;
    logic       late;
    logic       square_load;
    logic       square_add;
    logic       refine;
    logic       check;
    logic       second;
    logic [4:0] k;
    logic       training;
    logic       training_next;
  } command_t;

  command_t   command;
  command_t   pipe [4];
  logic       read;
  logic [8:0] read_addr;

  logic signed [5:0] best_lag;
  logic signed [5:0] first_lag;
  logic signed [5:0] second_lag;
  logic signed [5:0] read_lag;
  logic [8:0]        refine_output;

  assign read_lag = (state != ROTATE) ? best_lag : check_second ? second_lag : first_lag;
  assign refine_output = 9'(142 + 2 * refine_k) + 9'(signed'(read_lag));

  always_comb begin
    command = '0;
    read = 1'b0;
    read_addr = 9'(66 + 2 * pass + position);
    if (search_reads && position <= 5'd16) begin
      read = 1'b1;
      command.early = (position != 5'd16);
      command.late = (position != 5'd0);
      command.k = 5'(position + 5'd4);
    end

    // A pass's squares take its correlations straight from the lanes, in
    // the two slots after its last step has settled.
    if (state == SEARCH) begin
      command.square_load = (position == 5'd19 && pass <= 4'd9);
      command.square_add = (position == 5'd0 && pass >= 4'd1 && pass <= 4'd10);
    end
    if (refine_reads || check_reads) begin
      read = 1'b1;
      read_addr = refine_output >> 1;
      command.refine = refine_reads;
      command.check = check_reads;
      command.second = check_second;
      command.k = refine_k;
    end
    command.training = !bits[command.k];
    command.training_next = !bits[command.k + 5'd1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_rd_en <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        pipe[s] <= '0;
      end
    end else begin
      bb_rd_en <= read;
      pipe[0] <= command;
      for (int s = 1; s < 4; s++) begin
        pipe[s] <= pipe[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bb_rd_addr <= read_addr;
  end

  // Scale step inputs, set after the CORDIC
  logic               scale_issue;
  logic signed [15:0] turn;
  logic [15:0]        size;
  logic signed [3:0]  fine;
  logic [2:0]         fine_size;
  logic signed [3:0]  code_step;

  assign fine_size = fine[3] ? 3'(-fine) : 3'(fine);

  // Operands at data arrival
  command_t           arrive;
  logic signed [15:0] corr_i [4];
  logic signed [15:0] corr_q [4];
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_odd;
  logic [6:0]         check_steps;
  logic signed [15:0] first_value;
  logic signed [15:0] second_value;
  logic signed [15:0] best_value;
  logic signed [15:0] sign;
  logic signed [15:0] sign_next;
  logic signed [15:0] operand_a [8];
  logic signed [15:0] operand_b [8];
  logic [1:0]         operation [8];

  assign arrive = pipe[3];
  assign sign = arrive.training ? 16'sd1 : -16'sd1;
  assign sign_next = arrive.training_next ? 16'sd1 : -16'sd1;
  assign sample_odd = !arrive.check ? best_lag[0] : arrive.second ? second_lag[0] : first_lag[0];

  // I in the first square step, Q in the second. A 22-symbol sum fits 21
  // bits, so bits 20:5 need no clamp.
  assign first_value = check_steps[3] ? mac_acc[40*5 + 5 +: 16] : mac_acc[40*4 + 5 +: 16];
  assign second_value = check_steps[3] ? mac_acc[40*1 + 5 +: 16] : mac_acc[40*0 + 5 +: 16];
  assign best_value = check_steps[3] ? mac_acc[40*7 + 5 +: 16] : mac_acc[40*6 + 5 +: 16];
  assign sample_i = sample_odd ? bb_rd_data[31:16] : bb_rd_data[63:48];
  assign sample_q = sample_odd ? bb_rd_data[15:0] : bb_rd_data[47:32];

  // The datapath registers its operands, so they are driven straight from
  // the arriving word and command.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      operation[lane] = OP_HOLD;
    end

    // correlation steps
    // Lags 0 and 1 take each word one cycle ahead of lags 2 and 3, with the
    // next symbol's sign, so that no step needs the word before.
    for (int lag = 0; lag < 4; lag++) begin
      operand_a[2*lag] = (lag % 2 == 0) ? bb_rd_data[63:48] : bb_rd_data[31:16];
      operand_a[2*lag + 1] = (lag % 2 == 0) ? bb_rd_data[47:32] : bb_rd_data[15:0];
      operand_b[2*lag] = (lag < 2) ? sign_next : sign;
      operand_b[2*lag + 1] = (lag < 2) ? sign_next : sign;
    end
    if (arrive.early) begin
      for (int lane = 0; lane < 4; lane++) begin
        operation[lane] = (arrive.k == 5'd4) ? OP_LOAD : OP_ADD;
      end
    end
    if (arrive.late) begin
      for (int lane = 4; lane < 8; lane++) begin
        operation[lane] = (arrive.k == 5'd5) ? OP_LOAD : OP_ADD;
      end
    end

    // energies in lanes 4 to 7
    if (arrive.square_load) begin
      for (int lag = 0; lag < 4; lag++) begin
        operation[4 + lag] = OP_LOAD;
        operand_a[4 + lag] = corr_i[lag];
        operand_b[4 + lag] = corr_i[lag];
      end
    end
    if (arrive.square_add) begin
      for (int lag = 0; lag < 4; lag++) begin
        operation[4 + lag] = OP_ADD;
        operand_a[4 + lag] = corr_q[lag];
        operand_b[4 + lag] = corr_q[lag];
      end
    end

    // refine sums
    if (arrive.refine) begin
      if (arrive.k >= 5'd2 && arrive.k <= 5'd17) begin
        operation[0] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
        operation[1] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
      end
      if (arrive.k >= 5'd8) begin
        operation[2] = (arrive.k == 5'd8) ? OP_LOAD : OP_ADD;
        operation[3] = (arrive.k == 5'd8) ? OP_LOAD : OP_ADD;
      end
      if (arrive.k >= 5'd5 && arrive.k <= 5'd20) begin
        operation[4] = (arrive.k == 5'd5) ? OP_LOAD : OP_ADD;
        operation[5] = (arrive.k == 5'd5) ? OP_LOAD : OP_ADD;
      end
      operation[6] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
      operation[7] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
      operand_a[0] = sample_i;
      operand_a[1] = sample_q;
      operand_a[2] = sample_i;
      operand_a[3] = sample_q;
      operand_a[4] = sample_i;
      operand_a[5] = sample_q;
      operand_a[6] = sample_i;
      operand_a[7] = sample_q;
      operand_b[0] = sign;
      operand_b[1] = sign;
      operand_b[2] = sign;
      operand_b[3] = sign;
      operand_b[4] = sample_i;
      operand_b[5] = sample_q;
      operand_b[6] = sign;
      operand_b[7] = sign;
    end

    // candidates' 22-symbol correlations, the first in lanes 4 and 5, the second in lanes 0 and 1
    if (arrive.check && !arrive.second) begin
      operation[4] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
      operation[5] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
      operand_a[4] = sample_i;
      operand_a[5] = sample_q;
      operand_b[4] = sign;
      operand_b[5] = sign;
    end
    if (arrive.check && arrive.second) begin
      operation[0] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
      operation[1] = (arrive.k == 5'd2) ? OP_LOAD : OP_ADD;
      operand_a[0] = sample_i;
      operand_a[1] = sample_q;
      operand_b[0] = sign;
      operand_b[1] = sign;
    end

    // the three 22-symbol energies, into lanes 4, 0 and 6 (the best's)
    if (check_steps[2] || check_steps[3]) begin
      operation[0] = check_steps[2] ? OP_LOAD : OP_ADD;
      operation[4] = check_steps[2] ? OP_LOAD : OP_ADD;
      operation[6] = check_steps[2] ? OP_LOAD : OP_ADD;
      operand_a[0] = second_value;
      operand_b[0] = second_value;
      operand_a[4] = first_value;
      operand_b[4] = first_value;
      operand_a[6] = best_value;
      operand_b[6] = best_value;
    end

    // gain and frequency scaling
    if (scale_issue) begin
      operation[0] = OP_LOAD;
      operation[1] = OP_LOAD;
      operand_a[0] = signed'(size);
      operand_b[0] = signed'(gain_scale(fine_size));
      operand_a[1] = turn;
      operand_b[1] = signed'(freq_scale(modulation, code_step));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      mac_a[16*lane +: 16] = operand_a[lane];
      mac_b[16*lane +: 16] = operand_b[lane];
      mac_op[2*lane +: 2] = operation[lane];
    end
  end

  // Result captures
  logic [2:0] capture_energy;
  logic [2:0] capture_refine;
  logic [2:0] capture_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_energy <= '0;
      capture_refine <= '0;
      capture_scale <= '0;
    end else begin
      capture_energy <= {capture_energy[1:0], arrive.square_add};
      capture_refine <= {capture_refine[1:0], arrive.refine && arrive.k == 5'd23};
      capture_scale <= {capture_scale[1:0], scale_issue};
    end
  end

  // Candidate check: squares three cycles after the second candidate's last
  // correlation step, and the compares when the second square has settled.
  // Each margin is negative exactly when its second energy is larger.
  logic [30:0] first_margin;
  logic [30:0] second_margin;
  logic [30:0] order_margin;
  logic        first_wins;
  logic        second_wins;
  logic        first_far;
  logic        second_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_steps <= '0;
    end else begin
      check_steps <= {check_steps[5:0], arrive.check && arrive.second && arrive.k == 5'd23};
    end
  end

  maa_mac_adder #(
    .WIDTH(31)
  ) u_first_compare (
    .a       ({1'b0, mac_acc[40*6 +: 30]}),
    .b       ({1'b1, ~mac_acc[40*4 +: 30]}),
    .carry_in(1'b1),
    .sum     (first_margin)
  );

  maa_mac_adder #(
    .WIDTH(31)
  ) u_second_compare (
    .a       ({1'b0, mac_acc[40*6 +: 30]}),
    .b       ({1'b1, ~mac_acc[40*0 +: 30]}),
    .carry_in(1'b1),
    .sum     (second_margin)
  );

  maa_mac_adder #(
    .WIDTH(31)
  ) u_order_compare (
    .a       ({1'b0, mac_acc[40*4 +: 30]}),
    .b       ({1'b1, ~mac_acc[40*0 +: 30]}),
    .carry_in(1'b1),
    .sum     (order_margin)
  );

  assign first_wins = first_far && first_margin[30];
  assign second_wins = second_far && (first_wins ? order_margin[30] : second_margin[30]);

  always_comb begin
    for (int lag = 0; lag < 4; lag++) begin
      corr_i[lag] = scaled(mac_acc[40*(2*lag) + 4 +: 17]);
      corr_q[lag] = scaled(mac_acc[40*(2*lag + 1) + 4 +: 17]);
    end
  end

  // Energy window over the lags. A lag enters every second cycle, the window
  // is compared with the best one in the cycle between, and a better window is
  // kept in the cycle after, so the 35-bit compare has a cycle to itself.
  // The same compare runs against the best window of the current segment,
  // and each segment keeps its best centre and energies as a candidate.
  logic [31:0] queue [4];
  logic [2:0]  queue_count;
  logic        pace;
  logic        push;
  logic [5:0]  pushed;
  logic [31:0] history [5];
  logic [34:0] window;
  logic [32:0] change_next;
  logic [32:0] change;
  logic [34:0] window_next;
  logic [35:0] window_margin;
  logic        compare;
  logic        better;
  logic [34:0] best_window;
  logic [1:0]  best;
  logic [35:0] segment_margin;
  logic        segment_start;
  logic [1:0]  segment;
  logic        segment_better;
  logic [34:0] segment_window;
  logic [5:0]  candidate_centre [3];
  logic [31:0] candidate_minus [3];
  logic [31:0] candidate_energy [3];
  logic [31:0] candidate_plus [3];
  logic [1:0]  first;
  logic [1:0]  second;
  logic [1:0]  winner;
  logic        check_done;
  logic        take_other;
  logic        search_end;
  logic [5:0]  best_centre;
  logic [31:0] energy_minus;
  logic [31:0] energy_centre;
  logic [31:0] energy_plus;

  // The window in the compare is centred 3 lags behind the last one pushed.
  assign push = (queue_count != '0) && !pace && !capture_energy[2];
  assign segment_start = (pushed == 6'(CENTRE_LOW + 3)) || (pushed == 6'(CENTRE_LOW + 3 + SEGMENT))
                         || (pushed == 6'(CENTRE_LOW + 3 + 2 * SEGMENT));
  assign segment = (pushed >= 6'(CENTRE_LOW + 3 + 2 * SEGMENT)) ? 2'd2
                   : (pushed >= 6'(CENTRE_LOW + 3 + SEGMENT)) ? 2'd1 : 2'd0;
  assign search_end = (state == SEARCH) && (pushed == 6'(LAGS)) && !compare && !better && !segment_better;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      pace <= 1'b0;
      pushed <= '0;
      compare <= 1'b0;
      better <= 1'b0;
      segment_better <= 1'b0;
    end else if (start) begin
      queue_count <= '0;
      pace <= 1'b0;
      pushed <= '0;
      compare <= 1'b0;
      better <= 1'b0;
      segment_better <= 1'b0;
    end else begin
      compare <= push;

      // The first window of the range and of each segment always wins, so
      // the best registers need no other start value.
      better <= compare && pushed >= 6'(CENTRE_LOW + 3) && pushed <= 6'(CENTRE_HIGH + 3)
                && (window_margin[35] || pushed == 6'(CENTRE_LOW + 3));
      segment_better <= compare && pushed >= 6'(CENTRE_LOW + 3) && pushed <= 6'(CENTRE_HIGH + 3)
                        && (segment_margin[35] || segment_start);

      if (capture_energy[2]) begin
        queue_count <= 3'd4;
        pace <= 1'b1;
      end else if (queue_count != '0) begin
        pace <= !pace;
        if (push) begin
          queue_count <= queue_count - 3'd1;
          pushed <= pushed + 6'd1;
        end
      end
    end
  end

  // Window arithmetic on adders of our own, see maa_mac_adder. The margin is
  // best minus window, negative exactly when the window is larger.
  // The change of the window (entering lag minus leaving lag) is registered
  // in the cycle before each push, so the update is a single add. The first
  // push after a capture waits a cycle for it.
  maa_mac_adder #(
    .WIDTH(33)
  ) u_window_change (
    .a       ({1'b0, queue[0]}),
    .b       ({1'b1, ~history[4]}),
    .carry_in(1'b1),
    .sum     (change_next)
  );

  always_ff @(posedge clk) begin
    change <= change_next;
  end

  maa_mac_adder #(
    .WIDTH(35)
  ) u_window_update (
    .a       (window),
    .b       ({{2{change[32]}}, change}),
    .carry_in(1'b0),
    .sum     (window_next)
  );

  maa_mac_adder #(
    .WIDTH(36)
  ) u_window_compare (
    .a       ({1'b0, best_window}),
    .b       ({1'b1, ~window}),
    .carry_in(1'b1),
    .sum     (window_margin)
  );

  maa_mac_adder #(
    .WIDTH(36)
  ) u_segment_compare (
    .a       ({1'b0, segment_window}),
    .b       ({1'b1, ~window}),
    .carry_in(1'b1),
    .sum     (segment_margin)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < 5; j++) begin
        history[j] <= '0;
      end
      window <= '0;
      best_window <= '0;
      best <= '0;
      segment_window <= '0;
    end else begin
      if (capture_energy[2]) begin
        for (int lag = 0; lag < 4; lag++) begin
          queue[lag] <= mac_acc[40*(4 + lag) +: 32];
        end
      end else if (push) begin
        for (int lag = 0; lag < 3; lag++) begin
          queue[lag] <= queue[lag + 1];
        end
        history[0] <= queue[0];
        for (int j = 1; j < 5; j++) begin
          history[j] <= history[j - 1];
        end
        window <= window_next;
      end

      // No lag enters between the compare and this update, so the history
      // still holds the window that was compared.
      if (better) begin
        best_window <= window;
        best <= segment;
      end
      if (segment_better) begin
        segment_window <= window;
        candidate_centre[segment] <= pushed - 6'd3;
        candidate_minus[segment] <= history[3];
        candidate_energy[segment] <= history[2];
        candidate_plus[segment] <= history[1];
      end

      // The refine repeats with the other candidate's energies, which then
      // give the fine timing and the burst test.
      if (take_other) begin
        best <= winner;
      end
    end
  end

  always_comb begin
    case (best)
      2'd1: begin
        best_centre = candidate_centre[1];
        energy_minus = candidate_minus[1];
        energy_centre = candidate_energy[1];
        energy_plus = candidate_plus[1];
      end
      2'd2: begin
        best_centre = candidate_centre[2];
        energy_minus = candidate_minus[2];
        energy_centre = candidate_energy[2];
        energy_plus = candidate_plus[2];
      end
      default: begin
        best_centre = candidate_centre[0];
        energy_minus = candidate_minus[0];
        energy_centre = candidate_energy[0];
        energy_plus = candidate_plus[0];
      end
    endcase
  end

  // the other two segments, in order
  assign first = (best == 2'd0) ? 2'd1 : 2'd0;
  assign second = (best == 2'd2) ? 2'd1 : 2'd2;
  assign best_lag = 6'(best_centre) - 6'sd20;
  assign first_lag = 6'(candidate_centre[first]) - 6'sd20;
  assign second_lag = 6'(candidate_centre[second]) - 6'sd20;

  // A window that beats the true one lies at least a segment from it, so a
  // candidate closer to the best window never takes over.
  assign first_far = (first < best) ? (best_centre - candidate_centre[first] >= 6'(SEGMENT))
                                    : (candidate_centre[first] - best_centre >= 6'(SEGMENT));
  assign second_far = (second < best) ? (best_centre - candidate_centre[second] >= 6'(SEGMENT))
                                      : (candidate_centre[second] - best_centre >= 6'(SEGMENT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      check_second <= 1'b0;
      check_done <= 1'b0;
      winner <= '0;
    end else if (start || take_other) begin
      checking <= 1'b0;
      check_second <= 1'b0;
      check_done <= 1'b0;
    end else begin
      if (search_end) begin
        checking <= 1'b1;
      end
      if (check_turn) begin
        check_second <= 1'b1;
      end
      if (check_steps[6]) begin
        check_done <= 1'b1;
        winner <= second_wins ? second : first_wins ? first : best;
      end
    end
  end

  // Parabola: ratio = min(127, 64 |N| / D) by restoring division. Eight quotient
  // bits cover 64 |N| < 256 D, and a larger quotient comes out as all ones.
  logic signed [33:0] slope_next;
  logic signed [33:0] slope;
  logic [33:0]        slope_size;
  logic signed [34:0] curve_next;
  logic signed [34:0] curve;
  logic [41:0]        remainder;
  logic [41:0]        divisor;
  logic [21:0]        reduced_low;
  logic [21:0]        reduced_high;
  logic [42:0]        reduced;
  logic               divide_phase;
  logic               divide_carry;
  logic [7:0]         ratio;
  logic [3:0]         divide_count;
  logic [6:0]         ratio_final;

  logic [34:0] curve_partial;

  maa_mac_adder #(
    .WIDTH(34)
  ) u_slope (
    .a       (34'(energy_plus)),
    .b       (~34'(energy_minus)),
    .carry_in(1'b1),
    .sum     (slope_next)
  );

  maa_mac_adder #(
    .WIDTH(35)
  ) u_curve_partial (
    .a       (35'({energy_centre, 1'b0})),
    .b       (~35'(energy_plus)),
    .carry_in(1'b1),
    .sum     (curve_partial)
  );

  maa_mac_adder #(
    .WIDTH(35)
  ) u_curve (
    .a       (curve_partial),
    .b       (~35'(energy_minus)),
    .carry_in(1'b1),
    .sum     (curve_next)
  );

  // Slope and curve are registered, so the division starts in the second
  // cycle of a refine pass and each load has a single adder in front of it.
  logic divide_start;

  always_ff @(posedge clk) begin
    slope <= slope_next;
    curve <= curve_next;
  end

  maa_mac_adder #(
    .WIDTH(34)
  ) u_slope_size (
    .a       (slope ^ {34{slope[33]}}),
    .b       (34'd0),
    .carry_in(slope[33]),
    .sum     (slope_size)
  );

  // One subtraction gives both the compare and the new remainder. Each step
  // takes two cycles: the carry out of the low 21 bits is registered in the
  // first, and the high bits complete the compare in the second. Remainder
  // and divisor hold over both, and the division still ends well inside the
  // refine pass.
  maa_mac_adder #(
    .WIDTH(22)
  ) u_divide_low (
    .a       ({1'b0, remainder[20:0]}),
    .b       ({1'b0, ~divisor[20:0]}),
    .carry_in(1'b1),
    .sum     (reduced_low)
  );

  maa_mac_adder #(
    .WIDTH(22)
  ) u_divide_high (
    .a       ({1'b0, remainder[41:21]}),
    .b       ({1'b1, ~divisor[41:21]}),
    .carry_in(divide_carry),
    .sum     (reduced_high)
  );

  assign reduced = {reduced_high, reduced_low[20:0]};

  // The division runs beside the refine pass, which needs only the lag.
  logic divide_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      divide_count <= '0;
      divide_phase <= 1'b0;
      divide_last <= 1'b0;
    end else begin
      divide_start <= (state == REFINE) && (refine_k == 5'd2);
      divide_last <= (divide_count == 4'd1) && divide_phase;
      if (divide_start) begin
        divide_count <= 4'd8;
        divide_phase <= 1'b0;
      end else if (divide_count != '0) begin
        divide_phase <= !divide_phase;
        if (divide_phase) begin
          divide_count <= divide_count - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      remainder <= 42'(slope_size) << 6;
      divisor <= 42'(curve[33:0]) << 7;
      ratio <= '0;
    end else if (divide_count != '0 && !divide_phase) begin
      divide_carry <= reduced_low[21];
    end else if (divide_count != '0) begin
      if (!reduced[42]) begin
        remainder <= reduced[41:0];
        ratio <= {ratio[6:0], 1'b1};
      end else begin
        ratio <= {ratio[6:0], 1'b0};
      end
      divisor <= divisor >> 1;
    end
  end

  always_comb begin
    if (curve <= 0) begin
      ratio_final = '0;
    end else if (ratio[7]) begin
      ratio_final = 7'd127;
    end else begin
      ratio_final = ratio[6:0];
    end
  end

  logic [2:0] fine_count;

  assign fine_count = 3'(ratio_final >= 7'd7) + 3'(ratio_final >= 7'd20) + 3'(ratio_final >= 7'd36) + 3'(ratio_final >= 7'd54);

  // Code imbalance, one symbol a cycle
  logic [4:0]        imbalance_k;
  logic signed [9:0] imbalance;
  logic signed [5:0] weight;
  logic signed [1:0] neighbours;

  always_comb begin
    if (imbalance_k < 5'd8) begin
      weight = 6'sd19 - 6'(2 * imbalance_k);
    end else if (imbalance_k < 5'd18) begin
      weight = -6'sd12;
    end else begin
      weight = 6'(2 * imbalance_k) - 6'sd31;
    end
    case ({bits[imbalance_k] == bits[imbalance_k - 5'd1], bits[imbalance_k] == bits[imbalance_k + 5'd1]})
      2'b11: neighbours = 2'sd1;
      2'b00: neighbours = -2'sd1;
      default: neighbours = 2'sd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imbalance_k <= '0;
    end else if (start) begin
      imbalance_k <= 5'd2;
    end else if (state == SEARCH && imbalance_k <= 5'd23) begin
      imbalance_k <= imbalance_k + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      imbalance <= '0;
    end else if (state == SEARCH && imbalance_k <= 5'd23) begin
      imbalance <= imbalance + 10'(weight) * 10'(neighbours);
    end
  end

  logic signed [4:0] imbalance_step;

  assign imbalance_step = 5'((imbalance + 10'sd16) >>> 5);
  assign code_step = (imbalance_step > 5'sd4) ? 4'sd4 : (imbalance_step < -5'sd4) ? -4'sd4 : 4'(imbalance_step);

  // Refine results
  logic [36:0]        power;
  logic               power_carry;
  logic               power_upper;
  logic [20:0]        power_lower_sum;
  logic [16:0]        power_upper_sum;

  maa_mac_adder #(
    .WIDTH(21)
  ) u_power_lower (
    .a       (21'(mac_acc[40*4 +: 20])),
    .b       (21'(mac_acc[40*5 +: 20])),
    .carry_in(1'b0),
    .sum     (power_lower_sum)
  );

  maa_mac_adder #(
    .WIDTH(17)
  ) u_power_upper (
    .a       (mac_acc[40*4 + 20 +: 17]),
    .b       (mac_acc[40*5 + 20 +: 17]),
    .carry_in(power_carry),
    .sum     (power_upper_sum)
  );

  // The energy lanes hold after their last step, so the upper half of their
  // sum is added a cycle later to keep the carry chain short.
  always_ff @(posedge clk) begin
    power_upper <= capture_refine[2];
    if (capture_refine[2]) begin
      {power_carry, power[19:0]} <= power_lower_sum;
    end
    if (power_upper) begin
      power[36:20] <= power_upper_sum;
    end
  end

  // One CORDIC for A and then B, each loaded straight from its lanes. The
  // datapath is idle until the scale step, so lanes 2 and 3 still hold B when
  // A is done.
  logic [4:0]         iteration;
  logic               late;
  logic               reload;
  logic [15:0]        early_angle;
  logic [22:0]        early_size;
  logic [15:0]        late_angle;
  logic [22:0]        late_size;
  logic signed [22:0] start_x;
  logic signed [22:0] start_y;
  logic signed [22:0] x;
  logic signed [22:0] y;
  logic [15:0]        z;

  assign reload = (state == ROTATE) && (iteration == 5'd16) && !late;
  assign take_other = (state == ROTATE) && (iteration == 5'd16) && late && checking && check_done && (winner != best);
  assign start_x = reload ? 23'(mac_acc[40*2 +: 23]) : 23'(mac_acc[40*0 +: 23]);
  assign start_y = reload ? 23'(mac_acc[40*3 +: 23]) : 23'(mac_acc[40*1 +: 23]);

  always_ff @(posedge clk) begin
    if (capture_refine[2] || reload) begin
      x <= start_x[22] ? -start_x : start_x;
      y <= start_x[22] ? -start_y : start_y;
      z <= start_x[22] ? 16'd32768 : 16'd0;
    end else if (state == ROTATE && iteration < 5'd16) begin
      if (!y[22]) begin
        x <= x + (y >>> iteration);
        y <= y - (x >>> iteration);
        z <= z + arctangent(iteration[3:0]);
      end else begin
        x <= x - (y >>> iteration);
        y <= y + (x >>> iteration);
        z <= z - arctangent(iteration[3:0]);
      end
    end
    if (reload) begin
      early_angle <= z;
      early_size <= x;
    end
  end

  assign late_angle = z;
  assign late_size = x;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      refine_k <= '0;
      iteration <= '0;
      late <= 1'b0;
      scale_issue <= 1'b0;
    end else begin
      scale_issue <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_end) begin
            state <= REFINE;
            refine_k <= 5'd2;
          end
        end
        REFINE: begin
          if (refine_k <= 5'd23) begin
            refine_k <= refine_k + 5'd1;
          end
          if (capture_refine[2]) begin
            state <= ROTATE;
            refine_k <= 5'd2;
            iteration <= '0;
            late <= 1'b0;
          end
        end
        ROTATE: begin
          if (check_turn) begin
            refine_k <= 5'd2;
          end else if (refine_k <= 5'd23) begin
            refine_k <= refine_k + 5'd1;
          end

          // B's CORDIC result holds until the check is done.
          if (reload) begin
            iteration <= '0;
            late <= 1'b1;
          end else if (take_other) begin
            state <= REFINE;
            refine_k <= 5'd2;
          end else if (iteration == 5'd16) begin
            if (!checking || check_done) begin
              state <= SCALE;
              scale_issue <= 1'b1;
            end
          end else begin
            iteration <= iteration + 5'd1;
          end
        end
        SCALE: begin
          if (capture_scale[2]) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Results
  logic [22:0]        size_sum;
  logic signed [15:0] phase_turn;
  logic signed [7:0]  fine_turn;
  logic [16:0]        size_rounded;
  logic [28:0]        freq_rounded;
  logic [16:0]        gain_rounded;

  // A rounding adds one at the top bit that is cut off and shifts one less.
  maa_mac_adder #(
    .WIDTH(23)
  ) u_size_sum (
    .a       (early_size),
    .b       (late_size),
    .carry_in(1'b0),
    .sum     (size_sum)
  );

  maa_mac_adder #(
    .WIDTH(17)
  ) u_size_round (
    .a       (size_sum[22:6]),
    .b       (17'd0),
    .carry_in(1'b1),
    .sum     (size_rounded)
  );

  maa_mac_adder #(
    .WIDTH(29)
  ) u_freq_round (
    .a       (mac_acc[40*1 + 11 +: 29]),
    .b       (29'd0),
    .carry_in(1'b1),
    .sum     (freq_rounded)
  );

  maa_mac_adder #(
    .WIDTH(17)
  ) u_gain_round (
    .a       (mac_acc[12 +: 17]),
    .b       (17'd0),
    .carry_in(1'b1),
    .sum     (gain_rounded)
  );

  assign size = size_rounded[16:1];
  assign turn = signed'(late_angle - early_angle);

  always_comb begin
    case (modulation)
      2'd0: fine_turn = 8'(fine) * 8'sd4;
      2'd1: fine_turn = 8'(fine) * 8'sd3;
      2'd2: fine_turn = 8'(fine) * 8'sd2;
      default: fine_turn = 8'(fine) * -8'sd2;
    endcase
  end

  assign phase_turn = 16'(turn >>> 1) - 16'({fine_turn, 8'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      ok <= 1'b0;
      timing <= '0;
      gain <= '0;
      phase <= '0;
      freq <= '0;
      fine <= '0;
    end else begin
      done <= 1'b0;
      if (divide_last) begin
        fine <= (slope[33] && curve > 0) ? -4'(fine_count) : 4'(fine_count);
      end
      if (capture_scale[2]) begin
        done <= 1'b1;
        ok <= (power < {energy_centre, 5'd0});
        timing <= 9'({best_centre, 3'd0}) + 9'(signed'(fine));
        phase <= early_angle + phase_turn;
        gain <= gain_rounded[16:1];
        freq <= sat16(40'(signed'(freq_rounded[28:1])));
      end
    end
  end

endmodule
