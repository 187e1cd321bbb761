// Fit solve unit: runs one program segment on 64-bit words held in the
// reference memory. Each instruction reads up to two words, runs one serial
// operation (multiply, divide, square root, CORDIC) or a one-cycle one, and
// writes its result back. A result is forwarded to the next instruction
// without a memory read.
module maa_fit_solve
  import maa_fit_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  first,
  input  logic [8:0]  last,
  output logic        done,
  output logic        mem_req,
  output logic        mem_we,
  output logic [5:0]  mem_word,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    EXEC,
    WRITE
  } state_t;

  state_t state;
  logic [8:0] pc;
  logic [2:0] step;
  logic [31:0] instruction;

  // instruction fields
  logic [3:0] code;
  logic [5:0] dst;
  logic [6:0] a_sel;
  logic [6:0] b_sel;

  // The program word after the current one is read into a register, so that
  // no operand or memory request waits for the table. It serves the prefetch
  // and becomes the next instruction. A write moves pc on, so the read there
  // already looks two ahead.
  logic [8:0]  rom_address;
  logic [31:0] rom_word;
  logic [5:0]  shift_amount;
  logic        add_sub;
  logic        subtract;
  logic        rooting;

  always_comb begin
    case (state)
      IDLE:    rom_address = first;
      WRITE:   rom_address = pc + 9'd2;
      default: rom_address = pc + 9'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    rom_word <= program_word(rom_address);
  end

  // Decoded with the instruction, off the operation paths: a saturation to
  // k bits shifts by k - 1, add and sub take over the x adder, whose high
  // half reaches the result through a single multiplexer, and a square root
  // takes its next bits from the top of x.
  always_ff @(posedge clk) begin
    if ((state == IDLE && start) || state == WRITE) begin
      instruction <= rom_word;
      shift_amount <= (rom_word[31:28] == OP_SAT[3:0]) ? rom_word[5:0] - 6'd1 : rom_word[5:0];
      add_sub <= rom_word[31:28] == OP_ADD[3:0] || rom_word[31:28] == OP_SUB[3:0];
      subtract <= rom_word[31:28] == OP_SUB[3:0];
      rooting <= rom_word[31:28] == OP_SQRT[3:0];
    end
  end
  assign code = instruction[31:28];
  assign dst = instruction[27:22];
  assign a_sel = instruction[21:15];
  assign b_sel = instruction[14:8];

  // operand sources
  logic        last_valid;
  logic [5:0]  last_dst;
  logic [63:0] result;
  logic signed [31:0] turn;
  logic        a_forward;
  logic        b_forward;
  logic        a_read;
  logic        b_read;
  logic [63:0] a_fixed;
  logic [63:0] b_fixed;

  assign a_forward = last_valid && !a_sel[6] && a_sel[5:0] == last_dst;
  assign b_forward = last_valid && !b_sel[6] && b_sel[5:0] == last_dst;
  assign a_read = !a_sel[6] && !a_forward;
  assign b_read = !b_sel[6] && !b_forward;

  function automatic logic [63:0] operand_constant(input logic [3:0] index, input logic [31:0] angle);
    logic signed [64:0] value;
    if (index == 4'(CONSTANT_TURN)) begin
      return {{32{angle[31]}}, angle};
    end
    value = constant_value(index);
    return value[63:0];
  endfunction

  assign a_fixed = a_forward ? result : operand_constant(a_sel[3:0], turn);
  assign b_fixed = b_forward ? result : operand_constant(b_sel[3:0], turn);

  // The operands of the next instruction are read while this one runs,
  // unless they are this one's result, which is forwarded.
  logic [31:0] next_instruction;
  logic [6:0]  next_a_sel;
  logic [6:0]  next_b_sel;
  logic        has_next;
  logic [2:0]  exec_age;
  logic        prefetch_a;
  logic        prefetch_b;

  assign next_instruction = rom_word;
  assign next_a_sel = next_instruction[21:15];
  assign next_b_sel = next_instruction[14:8];
  assign has_next = pc + 9'd1 != last;
  logic        want_a;
  logic        want_b;

  // B goes first when A needs no read, so a one-cycle operation gets it too
  assign want_a = has_next && !next_a_sel[6] && next_a_sel[5:0] != dst;
  assign want_b = has_next && !next_b_sel[6] && next_b_sel[5:0] != dst;
  assign prefetch_a = state == EXEC && exec_age == 3'd0 && want_a;
  assign prefetch_b = state == EXEC && want_b && ((exec_age == 3'd0 && !want_a) || (exec_age == 3'd1 && want_a));

  // reads still missing in FETCH: A first, then B
  logic a_wait;
  logic b_wait;
  logic a_have;
  logic b_have;
  logic fetch_a;
  logic fetch_b;

  assign fetch_a = state == FETCH && a_read && !a_wait;
  assign fetch_b = state == FETCH && b_read && !b_wait && !fetch_a;

  always_comb begin
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_word = a_sel[5:0];
    if (fetch_a) begin
      mem_req = 1'b1;
    end
    if (fetch_b) begin
      mem_req = 1'b1;
      mem_word = b_sel[5:0];
    end
    if (prefetch_a) begin
      mem_req = 1'b1;
      mem_word = next_a_sel[5:0];
    end
    if (prefetch_b) begin
      mem_req = 1'b1;
      mem_word = next_b_sel[5:0];
    end
    if (state == WRITE) begin
      mem_req = 1'b1;
      mem_we = 1'b1;
      mem_word = dst;
    end
  end

  // read data returns three cycles after the request, tagged A or B
  logic [2:0] return_valid;
  logic [2:0] return_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_b <= '0;
    end else begin
      return_valid <= {return_valid[1:0], fetch_a | fetch_b | prefetch_a | prefetch_b};
      return_b <= {return_b[1:0], fetch_b | prefetch_b};
    end
  end

  // An operand counts as here in the cycle its data returns, since it is in
  // a or b by the instruction's first EXEC cycle.
  logic a_arriving;
  logic b_arriving;

  assign a_arriving = return_valid[2] && !return_b[2];
  assign b_arriving = return_valid[2] && return_b[2];

  // operands
  logic signed [63:0] a;
  logic signed [63:0] b;
  logic        operands_ready;

  assign operands_ready = (!a_read || a_have || a_arriving) && (!b_read || b_have || b_arriving);

  // serial units
  logic signed [63:0] multiplicand;
  logic signed [39:0] multiplier;
  logic               multiplier_carry;
  logic               negative;
  logic signed [63:0] sum;
  // The divide and the square root share their registers: x holds the bits
  // still to come (the numerator's magnitude from bit 39 down, the radicand
  // from bit 63), remainder the partial remainder, quotient the quotient or
  // root, divisor_1 the divisor or the trial root 4 root + 1, and y three
  // times the divisor.
  logic        [39:0] remainder;
  logic        [41:0] divisor_1;
  logic        [41:0] divisor_2;
  logic        [39:0] quotient;
  // The quotient less one is built beside the quotient, digit by digit, so a
  // negative quotient is its inverse and needs no 40-bit carry.
  logic        [39:0] quotient_less;
  logic               quotient_nonzero;
  logic        [5:0]  count;
  logic signed [63:0] x;
  logic signed [63:0] y;
  logic signed [31:0] z;
  logic               vectoring;

  // one-cycle operations
  logic signed [63:0] quick;

  // One right shifter serves every operation. A left shift (shl, and the
  // numerator of a divide) shifts the bit-reversed operand with zeros coming
  // in. A saturation to k bits shifts a right by k - 1 to see whether it
  // fits, and takes its lower bound -1 << (k - 1) from a compare per bit.
  logic               shift_left;
  logic signed [63:0] product;
  logic        [63:0] shift_in;
  logic               shift_fill;
  logic signed [63:0] shift_out;
  logic signed [63:0] left_out;
  logic signed [63:0] right_out;
  logic        [63:0] bound;
  logic               fits;

  function automatic logic [63:0] reversed(input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      reversed[i] = value[63 - i];
    end
  endfunction

  assign shift_left = code == OP_SHL[3:0] || code == OP_DIV[3:0];
  assign shift_in = shift_left ? reversed(a) : ((code == OP_MUL[3:0]) ? product : a);
  assign shift_fill = !shift_left && shift_in[63];
  assign shift_out = 64'({{64{shift_fill}}, shift_in} >> shift_amount);
  assign left_out = reversed(shift_out);
  assign right_out = shift_out;
  assign fits = right_out == 64'sd0 || right_out == -64'sd1;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      bound[i] = 6'(i) >= shift_amount;
    end
  end

  always_comb begin
    case (code)
      OP_SHL[3:0]:  quick = left_out;
      OP_SHR[3:0]:  quick = right_out;
      OP_WRAP[3:0]: quick = {32'd0, a[31:0]};
      default: begin
        if (fits) begin
          quick = a;
        end else if (a[63]) begin
          quick = bound;
        end else begin
          quick = ~bound;
        end
      end
    endcase
  end

  // division setup
  logic signed [63:0] numerator;
  logic        [39:0] divisor_min;
  logic               overflow;
  logic               divide_check;

  // The magnitude of the numerator and three times the divisor are formed on
  // the CORDIC adders in the second and third EXEC cycles, low half first.
  // The quotient bound is checked in the first divide step, on the registered
  // magnitude.
  assign numerator = left_out;
  assign divisor_min = (b < 64'sd1) ? 40'd1 : b[39:0];
  assign overflow = {15'd0, remainder[23:0], x[39]} >= divisor_1[39:0];
  assign divide_check = exec_age == 3'd3;

  // CORDIC step
  logic signed [63:0] x_shift;
  logic signed [63:0] y_shift;
  logic               turn_up;
  logic               turn_flip;

  logic signed [32:0] angle_step;

  assign angle_step = atan_step(count[4:0]);
  // Each shifter has its own copy of the step count, to halve the fan-out of
  // the shift selects. They are built from fixed shifts, because Yosys shares
  // a variable shift with the right shifter of the one-cycle operations, which
  // puts the operation decode and an operand multiplexer in front of the adders.
  logic [4:0] x_step;
  logic [4:0] y_step;

  function automatic logic signed [63:0] shift_down(input logic signed [63:0] value, input logic [4:0] amount);
    logic signed [63:0] shifted;
    shifted = value;
    if (amount[0]) begin
      shifted = {shifted[63], shifted[63:1]};
    end
    if (amount[1]) begin
      shifted = {{2{shifted[63]}}, shifted[63:2]};
    end
    if (amount[2]) begin
      shifted = {{4{shifted[63]}}, shifted[63:4]};
    end
    if (amount[3]) begin
      shifted = {{8{shifted[63]}}, shifted[63:8]};
    end
    if (amount[4]) begin
      shifted = {{16{shifted[63]}}, shifted[63:16]};
    end
    return shifted;
  endfunction

  // The low half of each operand is shifted in the high cycle before its
  // step and held in x_low/y_low, so the low cycle shifts only the high half,
  // whose bits reach the top of the adder. This keeps the shifter off the
  // start of the carry chain.
  logic        [31:0] x_low;
  logic        [31:0] y_low;

  assign turn_up = vectoring ? (y >= 0) : (z < 0);
  assign x_shift = shift_down({x[63:32], 32'd0}, x_step) | {32'd0, x_low};
  assign y_shift = shift_down({y[63:32], 32'd0}, y_step) | {32'd0, y_low};

  // A CORDIC step adds in two cycles, low half first, because a 64-bit carry
  // behind the shifter does not fit one cycle. The low cycle shifts, adds the
  // low half and keeps the carry and the high half of the term, already
  // inverted for a subtraction. The high cycle adds on the same 32-bit adder.
  // Before the steps, the second and third EXEC cycles add the term and carry
  // as loaded, which completes a negation (inverse plus one) or, for a
  // divide, forms 3d as d + 2d. A divide leaves y changed, so the program
  // must not place one between a turn_x and its turn_y.
  logic        [31:0] x_term;
  logic        [31:0] y_term;
  logic               x_carry;
  logic               y_carry;
  logic               negate;
  logic               cordic_load;
  logic               cordic_run;
  logic               cordic_add;
  // The adder operand selects are registered from the next EXEC age, since
  // as decodes they sat in front of the 130 or so select loads.
  logic               first_half;
  logic               cordic_high;
  logic               cordic_plain;
  logic        [31:0] x_part;
  logic        [31:0] y_part;
  logic        [31:0] x_addend;
  logic        [31:0] y_addend;
  logic               x_carry_in;
  logic               y_carry_in;
  logic        [32:0] x_sum;
  logic        [32:0] y_sum;

  assign cordic_load = exec_age == 3'd2;
  assign cordic_run = exec_age >= 3'd3;

  // Add and sub run on the x adder in two cycles, low half first.
  always_comb begin
    if (add_sub) begin
      x_part = first_half ? a[31:0] : a[63:32];
      x_addend = (first_half ? b[31:0] : b[63:32]) ^ {32{subtract}};
      x_carry_in = first_half ? subtract : x_carry;
    end else begin
      x_part = cordic_high ? x[63:32] : x[31:0];
      x_addend = cordic_plain ? x_term : (turn_up ? y_shift[31:0] : ~y_shift[31:0]);
      x_carry_in = cordic_plain ? x_carry : !turn_up;
    end
  end

  assign y_part = cordic_high ? y[63:32] : y[31:0];
  assign y_addend = cordic_plain ? y_term : (turn_up ? ~x_shift[31:0] : x_shift[31:0]);
  assign y_carry_in = cordic_plain ? y_carry : turn_up;
  assign x_sum = {1'b0, x_part} + {1'b0, x_addend} + 33'(x_carry_in);
  assign y_sum = {1'b0, y_part} + {1'b0, y_addend} + 33'(y_carry_in);

  // The phase found is turned back by a half turn, with the operands negated,
  // when it lies outside a quarter turn either way. That is decided when the
  // phase is found, to keep the compare off the operand load.
  logic turn_outside;

  assign negate = (code == OP_VECTOR[3:0]) ? a[63] : turn_outside;

  // divide step: each trial subtraction also gives its compare as the borrow
  logic [41:0] remainder_next;
  logic [42:0] less_1;
  logic [42:0] less_2;
  logic [42:0] less_3;

  assign remainder_next = {remainder, rooting ? x[63:62] : x[39:38]};
  assign divisor_2 = {divisor_1[40:0], 1'b0};
  assign less_1 = {1'b0, remainder_next} - {1'b0, divisor_1};
  assign less_2 = {1'b0, remainder_next} - {1'b0, divisor_2};
  assign less_3 = {1'b0, remainder_next} - {1'b0, y[41:0]};

  // multiply step: eight multiplier bits a cycle, as four radix-4 Booth
  // digits of the signed multiplier, so neither operand is negated on load.
  // A negative digit adds the inverted multiple and a carry of one.
  logic signed [63:0] digit [4];
  logic        [3:0]  digit_negative;
  logic        [8:0]  booth_bits;
  logic               multiplier_last;

  function automatic logic signed [63:0] booth(input logic [2:0] bits, input logic signed [63:0] one);
    case (bits)
      3'b001, 3'b010: return one;
      3'b011:         return one <<< 1;
      3'b100:         return ~(one <<< 1);
      3'b101, 3'b110: return ~one;
      default:        return 64'sd0;
    endcase
  endfunction

  assign booth_bits = {multiplier[7:0], multiplier_carry};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      digit[i] = booth(booth_bits[2*i +: 3], multiplicand <<< (2 * i));
      digit_negative[i] = booth_bits[2*i + 2] && !(booth_bits[2*i + 1] && booth_bits[2*i]);
    end
  end

  assign multiplier_last = multiplier[39:7] == {33{multiplier[7]}};

  logic exec_done;
  logic signed [63:0] exec_result;
  logic serial;

  // operations whose first EXEC cycle loads their registers
  assign serial = code == OP_DIV[3:0] || code == OP_SQRT[3:0]
                  || code == OP_VECTOR[3:0] || code == OP_TURN_X[3:0] || add_sub;

  assign product = sum;

  // The serial operations end with their last step and give their result
  // from their own registers in WRITE (written below). The multiply ends
  // once the multiplier bits after this step all equal the pending Booth
  // bit, and a divide that overflows ends one cycle after its check.
  always_comb begin
    exec_done = 1'b0;
    exec_result = quick;
    case (code)
      OP_MUL[3:0]: begin
        exec_done = multiplier_last;
      end
      OP_DIV[3:0]: begin
        exec_done = count <= 6'd1 && exec_age >= 3'd3;
      end
      OP_SQRT[3:0]: begin
        exec_done = count == 6'd1;
      end
      OP_VECTOR[3:0], OP_TURN_X[3:0]: begin
        exec_done = count == 6'd23 && cordic_add && cordic_run;
      end
      OP_ADD[3:0], OP_SUB[3:0]: begin
        exec_done = exec_age != 3'd0;
      end
      // y is left from the turn_x just before, which turned the same operands
      OP_TURN_Y[3:0]: begin
        exec_done = count == 6'd24;
        exec_result = y;
      end
      default: begin
        exec_done = 1'b1;
      end
    endcase
  end

  // The result as written and forwarded. It has its own multiplexer, apart
  // from the one-cycle operations, so that no path from a through the
  // saturation test reaches the memory or the operand loads.
  logic signed [63:0] written;

  always_comb begin
    case (code)
      OP_MUL[3:0]:                   written = right_out;
      OP_DIV[3:0]:                   written = negative ? {{24{quotient_nonzero}}, ~quotient_less} : {24'd0, quotient};
      OP_SQRT[3:0]:                  written = {32'd0, quotient[31:0]};
      OP_VECTOR[3:0], OP_TURN_X[3:0]: written = x;
      default:                       written = result;
    endcase
  end

  assign mem_wdata = written;

  // The next instruction skips FETCH when its operands are already here:
  // forwarded, constant, or prefetched and arrived.
  logic next_a_forward;
  logic next_b_forward;
  logic next_a_read;
  logic next_b_read;
  logic next_ready;

  assign next_a_forward = !next_a_sel[6] && next_a_sel[5:0] == dst;
  assign next_b_forward = !next_b_sel[6] && next_b_sel[5:0] == dst;
  assign next_a_read = !next_a_sel[6] && !next_a_forward;
  assign next_b_read = !next_b_sel[6] && !next_b_forward;
  assign next_ready = (!next_a_read || a_have || a_arriving) && (!next_b_read || b_have || b_arriving);

  logic signed [63:0] next_a_fixed;
  logic signed [63:0] next_b_fixed;

  assign next_a_fixed = next_a_forward ? written : operand_constant(next_a_sel[3:0], turn);
  assign next_b_fixed = next_b_forward ? written : operand_constant(next_b_sel[3:0], turn);

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pc <= '0;
      step <= '0;
      done <= 1'b0;
      last_valid <= 1'b0;
      last_dst <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            pc <= first;
            step <= '0;
            last_valid <= 1'b0;
            state <= FETCH;
          end
        end
        FETCH: begin
          step <= step + 3'd1;
          if (operands_ready) begin
            step <= '0;
            state <= EXEC;
          end
        end
        EXEC: begin
          step <= 3'd1;
          if (exec_done && (step != 3'd0 || !serial)) begin
            state <= WRITE;
          end
        end
        default: begin
          last_valid <= 1'b1;
          last_dst <= dst;
          step <= '0;
          pc <= pc + 9'd1;
          if (pc + 9'd1 == last) begin
            done <= 1'b1;
            state <= IDLE;
          end else if (next_ready) begin
            state <= EXEC;
          end else begin
            state <= FETCH;
          end
        end
      endcase
    end
  end

  // operand capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_wait <= 1'b0;
      b_wait <= 1'b0;
      a_have <= 1'b0;
      b_have <= 1'b0;
    end else begin
      if (state == EXEC && exec_age == 3'd0) begin
        a_wait <= prefetch_a;
        a_have <= 1'b0;
      end else if (fetch_a) begin
        a_wait <= 1'b1;
      end
      if (state == EXEC && exec_age == 3'd0) begin
        b_wait <= prefetch_b;
        b_have <= 1'b0;
      end else if (prefetch_b || fetch_b) begin
        b_wait <= 1'b1;
      end
      if (state == IDLE) begin
        a_wait <= 1'b0;
        b_wait <= 1'b0;
      end
      if (a_arriving) begin
        a_have <= 1'b1;
      end
      if (b_arriving) begin
        b_have <= 1'b1;
      end
    end
  end

  // operand loads
  logic signed [63:0] a_in;
  logic signed [63:0] b_in;

  always_comb begin
    a_in = a;
    b_in = b;
    if (state == FETCH && step == 3'd0) begin
      if (!a_read) begin
        a_in = a_fixed;
      end
      if (!b_read) begin
        b_in = b_fixed;
      end
    end
    if (state == WRITE) begin
      if (!next_a_read) begin
        a_in = next_a_fixed;
      end
      if (!next_b_read) begin
        b_in = next_b_fixed;
      end
    end
    if (a_arriving) begin
      a_in = mem_rdata;
    end
    if (b_arriving) begin
      b_in = mem_rdata;
    end
  end

  always_ff @(posedge clk) begin
    a <= a_in;
    b <= b_in;
  end

  // The multiply takes a and b as they are loaded, in every cycle outside
  // EXEC, so that its first EXEC cycle is already a step.
  always_ff @(posedge clk) begin
    if (state != EXEC) begin
      multiplicand <= a_in;
      multiplier <= b_in[39:0];
      multiplier_carry <= 1'b0;
      sum <= '0;
    end else if (code == OP_MUL[3:0]) begin
      sum <= sum + digit[0] + digit[1] + digit[2] + digit[3]
             + 64'(3'(digit_negative[0]) + 3'(digit_negative[1]) + 3'(digit_negative[2]) + 3'(digit_negative[3]));
      multiplicand <= multiplicand <<< 8;
      multiplier <= multiplier >>> 8;
      multiplier_carry <= multiplier[7];
    end
  end

  // datapath of the other serial operations, loaded in the first EXEC cycle
  always_ff @(posedge clk) begin
    if (state == EXEC && step == 3'd0) begin
      negative <= numerator[63];
      divisor_1 <= (code == OP_SQRT[3:0]) ? 42'd1 : {2'd0, divisor_min};
      quotient <= '0;
      quotient_less <= '1;
      quotient_nonzero <= 1'b0;
      remainder <= '0;
      if (code == OP_VECTOR[3:0] || code == OP_TURN_X[3:0]) begin
        x <= a ^ {64{negate}};
        y <= b ^ {64{negate}};
        x_carry <= negate;
        y_carry <= negate;
        x_term <= '0;
        y_term <= '0;
        turn_flip <= negate;
        z <= -turn;
        count <= '0;
      end else if (add_sub) begin
        x[31:0] <= x_sum[31:0];
        x_carry <= x_sum[32];
      end else if (code == OP_SQRT[3:0]) begin
        x <= a[63] ? 64'd0 : a;
        count <= 6'd32;
      end else if (code == OP_DIV[3:0]) begin
        x <= numerator ^ {64{numerator[63]}};
        x_carry <= numerator[63];
        x_term <= '0;
        y <= 64'(divisor_min);
        y_carry <= 1'b0;
        y_term <= {divisor_min[30:0], 1'b0};
        count <= 6'd20;
      end
    end else if (state == EXEC && exec_age == 3'd1 && (code == OP_DIV[3:0] || code == OP_VECTOR[3:0] || code == OP_TURN_X[3:0])) begin
      x[31:0] <= x_sum[31:0];
      y[31:0] <= y_sum[31:0];
      x_carry <= x_sum[32];
      y_carry <= y_sum[32];
      if (code == OP_DIV[3:0]) begin
        y_term <= {22'd0, divisor_1[40:31]};
      end
    end else if (state == EXEC && cordic_load && code == OP_DIV[3:0]) begin
      x[63:32] <= x_sum[31:0];
      y[63:32] <= y_sum[31:0];
      remainder <= {16'd0, x_sum[31:8]};
    end else if (state == EXEC && cordic_load && (code == OP_VECTOR[3:0] || code == OP_TURN_X[3:0])) begin
      x[63:32] <= x_sum[31:0];
      y[63:32] <= y_sum[31:0];
      vectoring <= code == OP_VECTOR[3:0];
      x_step <= '0;
      y_step <= '0;
      x_low <= x[31:0];
      y_low <= y[31:0];
      if (code == OP_VECTOR[3:0]) begin
        z <= turn_flip ? 32'sh8000_0000 : 32'sd0;
      end else if (turn_flip) begin
        z <= {~z[31], z[30:0]};
      end
    end else if (state == EXEC) begin
      case (code)
        OP_DIV[3:0]: begin
          if (divide_check && overflow) begin
            quotient <= 40'h7F_FFFF_FFFF;
            quotient_less <= 40'h7F_FFFF_FFFE;
            quotient_nonzero <= 1'b1;
            count <= '0;
          end else if (count != 6'd0) begin
            if (!less_3[42]) begin
              remainder <= less_3[39:0];
              quotient <= {quotient[37:0], 2'd3};
              quotient_less <= {quotient[37:0], 2'd2};
              quotient_nonzero <= 1'b1;
            end else if (!less_2[42]) begin
              remainder <= less_2[39:0];
              quotient <= {quotient[37:0], 2'd2};
              quotient_less <= {quotient[37:0], 2'd1};
              quotient_nonzero <= 1'b1;
            end else if (!less_1[42]) begin
              remainder <= less_1[39:0];
              quotient <= {quotient[37:0], 2'd1};
              quotient_less <= {quotient[37:0], 2'd0};
              quotient_nonzero <= 1'b1;
            end else begin
              remainder <= remainder_next[39:0];
              quotient <= {quotient[37:0], 2'd0};
              quotient_less <= {quotient_less[37:0], 2'd3};
            end
            x <= x << 2;
            count <= count - 6'd1;
          end
        end
        OP_SQRT[3:0]: begin
          if (count != 6'd0) begin
            if (!less_1[42]) begin
              remainder <= less_1[39:0];
              quotient <= {quotient[38:0], 1'b1};
              divisor_1 <= {8'd0, quotient[30:0], 1'b1, 2'b01};
            end else begin
              remainder <= remainder_next[39:0];
              quotient <= {quotient[38:0], 1'b0};
              divisor_1 <= {8'd0, quotient[30:0], 1'b0, 2'b01};
            end
            x <= x << 2;
            count <= count - 6'd1;
          end
        end
        OP_VECTOR[3:0], OP_TURN_X[3:0], OP_TURN_Y[3:0]: begin
          if (count != 6'd24 && !cordic_add) begin
            x[31:0] <= x_sum[31:0];
            y[31:0] <= y_sum[31:0];
            x_carry <= x_sum[32];
            y_carry <= y_sum[32];
            x_term <= turn_up ? y_shift[63:32] : ~y_shift[63:32];
            y_term <= turn_up ? ~x_shift[63:32] : x_shift[63:32];
            z <= z + (turn_up ? angle_step[31:0] : ~angle_step[31:0]) + 32'(!turn_up);
            x_step <= x_step + 5'd1;
            y_step <= y_step + 5'd1;
          end else if (count != 6'd24) begin
            x[63:32] <= x_sum[31:0];
            y[63:32] <= y_sum[31:0];
            x_low <= 32'(shift_down({32'd0, x[31:0]}, x_step));
            y_low <= 32'(shift_down({32'd0, y[31:0]}, y_step));
            count <= count + 6'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // EXEC age and CORDIC step half
  logic [2:0] exec_age_next;
  logic       cordic_add_next;

  always_comb begin
    exec_age_next = exec_age;
    case (state)
      FETCH: begin
        if (operands_ready) begin
          exec_age_next = '0;
        end
      end
      EXEC: begin
        if (exec_age != 3'd7) begin
          exec_age_next = exec_age + 3'd1;
        end
      end
      WRITE: begin
        if (pc + 9'd1 != last && next_ready) begin
          exec_age_next = '0;
        end
      end
      default: begin
      end
    endcase
  end

  assign cordic_add_next = (state == EXEC && cordic_run && (code == OP_VECTOR[3:0] || code == OP_TURN_X[3:0])
                            && count != 6'd24) ? !cordic_add : cordic_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_age <= '0;
      cordic_add <= 1'b0;
      first_half <= 1'b1;
      cordic_high <= 1'b0;
      cordic_plain <= 1'b1;
    end else begin
      exec_age <= exec_age_next;
      cordic_add <= cordic_add_next;
      first_half <= exec_age_next == 3'd0;
      cordic_high <= cordic_add_next || exec_age_next == 3'd2;
      cordic_plain <= cordic_add_next || exec_age_next < 3'd3;
    end
  end

  // result and the phase found
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      turn_outside <= 1'b0;
    end else if (state == EXEC && exec_done && step != 3'd0 && code == OP_VECTOR[3:0]) begin
      turn <= z;
      turn_outside <= z < -32'sd1073741824 || z > 32'sd1073741824;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXEC && exec_done && (step != 3'd0 || !serial)) begin
      result <= add_sub ? {x_sum[31:0], x[31:0]} : exec_result;
    end
    if (state == WRITE) begin
      result <= written;
    end
  end

endmodule
