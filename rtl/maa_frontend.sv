// Measurement filter, derotation and the two burst buffers.
// Window words shift through a 22-word register, and the eight datapath lanes
// work on four outputs at once, with eight filter steps and two derotation
// steps per group. Each group becomes two burst buffer words, and the buffer
// that is not being written serves the reads of sync, detector and fit.
module maa_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mem_hold,

  input  logic         start,
  input  logic         abort,
  input  logic [1:0]   carrier,
  input  logic [1:0]   modulation,
  input  logic         buffer,
  output logic         done,
  output logic         waiting,
  input  logic [127:0] filter_table,
  input  logic [19:0]  after_snapshot,

  output logic         cap_rd_en,
  output logic [1:0]   cap_rd_carrier,
  output logic [9:0]   cap_rd_index,
  input  logic [31:0]  cap_rd_data,
  input  logic         cap_rd_valid,

  output logic [127:0] mac_a,
  output logic [127:0] mac_b,
  output logic [15:0]  mac_op,
  input  logic [319:0] mac_acc,

  input  logic         measure_buffer,
  input  logic [2:0]   bb_owner,
  input  logic         sync_bb_rd_en,
  input  logic [8:0]   sync_bb_rd_addr,
  input  logic         detect_bb_rd_en,
  input  logic [8:0]   detect_bb_rd_addr,
  input  logic         fit_bb_rd_en,
  input  logic [8:0]   fit_bb_rd_addr,
  output logic [63:0]  bb_rd_data,

  input  logic [29:0]  bist_ctl,
  output logic [1:0]   bist_mismatch
);

  localparam int WORDS_USED   = 686;
  localparam int WORDS_BEFORE = 665;
  localparam int SPAN         = 22;
  localparam int LAST_GROUP   = 83;

  localparam logic [1:0] OP_HOLD = 2'd0;
  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_ADD  = 2'd2;
  localparam logic [1:0] OP_SUB  = 2'd3;

  // Derotation table, round(32767 cos(k pi/16)) folded into k = 0 to 8
  function automatic logic signed [15:0] cosine(input logic [4:0] k);
    logic [3:0]         folded;
    logic signed [15:0] magnitude;
    folded = k[3] ? 4'd8 - {1'b0, k[2:0]} : {1'b0, k[2:0]};
    case (folded)
      4'd0: magnitude = 16'sd32767;
      4'd1: magnitude = 16'sd32137;
      4'd2: magnitude = 16'sd30273;
      4'd3: magnitude = 16'sd27245;
      4'd4: magnitude = 16'sd23170;
      4'd5: magnitude = 16'sd18204;
      4'd6: magnitude = 16'sd12539;
      4'd7: magnitude = 16'sd6393;
      default: magnitude = 16'sd0;
    endcase
    return (k[4] ^ k[3]) ? -magnitude : magnitude;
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

  // Run state
  typedef enum logic [1:0] {
    IDLE,
    FILL,
    RUN,
    FLUSH
  } state_t;

  state_t     state;
  logic [4:0] fill_count;
  logic [6:0] group;
  logic [3:0] step;
  logic       stepping;
  logic       last_step;
  logic       consume;

  // Capture reads
  logic [9:0] read_index;
  logic [2:0] reserved;
  logic [2:0] expect_return;
  logic       more_to_read;
  logic       available;
  logic       read_issue;
  logic [4:0] words_after;
  logic [4:0] late_index;

  assign words_after = after_snapshot[5*carrier +: 5];
  assign late_index = 5'(read_index - 10'(WORDS_BEFORE));
  assign more_to_read = (state == FILL || state == RUN) && (read_index < 10'(WORDS_USED));
  assign available = (read_index < 10'(WORDS_BEFORE)) || (late_index < words_after);

  // One FIFO slot is freed in the same cycle as it is popped, so four slots
  // cover the four-cycle loop from request to pop at one word per cycle.
  logic fifo_pop;

  assign read_issue = more_to_read && available && (reserved != 3'd4 || fifo_pop) && !abort;

  assign cap_rd_en = read_issue;
  assign cap_rd_carrier = carrier;
  assign cap_rd_index = read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      reserved <= '0;
      expect_return <= '0;
      waiting <= 1'b0;
    end else begin
      if (start) begin
        read_index <= '0;
      end else if (read_issue) begin
        read_index <= read_index + 10'd1;
      end

      if (start || abort) begin
        reserved <= '0;
      end else begin
        reserved <= reserved + 3'(read_issue) - 3'(fifo_pop);
      end

      if (abort) begin
        expect_return <= '0;
      end else begin
        expect_return <= {expect_return[1:0], read_issue};
      end

      waiting <= more_to_read && !available && !abort;
    end
  end

  // Input FIFO
  logic [31:0] fifo [4];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic        fifo_push;
  logic        fifo_empty;
  logic [31:0] fifo_head;

  assign fifo_push = cap_rd_valid && expect_return[2];
  assign fifo_empty = (fifo_write == fifo_read);
  assign fifo_head = fifo[fifo_read[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else if (start || abort) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo
    logic [31:0] word;

    always_ff @(posedge clk) begin
      if (fifo_push && fifo_write[1:0] == 2'(entry)) begin
        word <= cap_rd_data;
      end
    end

    assign fifo[entry] = word;
  end

  // Step sequencing
  logic [2:0] filter_done;
  logic [2:0] rotate_done;
  logic filter_step;
  logic rotate_step;

  assign filter_step = (state == RUN) && (step < 4'd8);
  assign rotate_step = (state == RUN) && (step >= 4'd8);
  assign consume = (state == FILL) || (filter_step && group != 7'(LAST_GROUP));

  // The last group is rotated right after its own filter steps, so it waits
  // until their sums have been captured.
  logic sums_pending;

  assign sums_pending = rotate_step && group == 7'(LAST_GROUP + 1) && filter_done != '0;
  assign stepping = (state == FILL || state == RUN) && !abort && !(consume && fifo_empty) && !sums_pending;
  assign fifo_pop = stepping && consume;
  assign last_step = (step == 4'd9) && (group == 7'(LAST_GROUP + 1));

  logic write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_count <= '0;
      group <= '0;
      step <= '0;
    end else if (abort) begin
      state <= IDLE;
    end else if (start) begin
      state <= FILL;
      fill_count <= '0;
      group <= '0;
      step <= '0;
    end else begin
      case (state)
        FILL: begin
          if (stepping) begin
            fill_count <= fill_count + 5'd1;
            if (fill_count == 5'(SPAN - 1)) begin
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (stepping) begin
            if (last_step) begin
              state <= FLUSH;
            end else if (step == 4'd7 && group == 7'd0) begin
              group <= 7'd1;
              step <= 4'd0;
            end else if (step == 4'd9 && group == 7'(LAST_GROUP)) begin
              group <= 7'(LAST_GROUP + 1);
              step <= 4'd8;
            end else if (step == 4'd9) begin
              group <= group + 7'd1;
              step <= 4'd0;
            end else begin
              step <= step + 4'd1;
            end
          end
        end
        FLUSH: begin
          if (write_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Sample window, shifted by one word per fill or filter step
  logic [31:0] window [SPAN];

  always_ff @(posedge clk) begin
    if (stepping && !rotate_step) begin
      for (int j = 0; j < SPAN - 1; j++) begin
        window[j] <= window[j + 1];
      end
      window[SPAN - 1] <= fifo_head;
    end
  end

  // Pre-added tap pairs, halved with floor
  logic signed [15:0] pair [8];

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic [31:0]        near;
      logic [31:0]        far;
      logic signed [16:0] sum_i;
      logic signed [16:0] sum_q;
      near = window[2*o];
      far = window[2*o + 15 - 2*step[2:0]];
      sum_i = 17'($signed(near[31:16])) + 17'($signed(far[31:16]));
      sum_q = 17'($signed(near[15:0])) + 17'($signed(far[15:0]));
      pair[2*o] = 16'(sum_i >>> 1);
      pair[2*o + 1] = 16'(sum_q >>> 1);
    end
  end

  // Derotation angles of the group being rotated
  logic [4:0]  rotation;
  logic [4:0]  angle_base;
  logic [4:0]  angle [4];

  always_comb begin
    case (modulation)
      2'd0: rotation = 5'd4;
      2'd1: rotation = 5'd3;
      2'd2: rotation = 5'd2;
      default: rotation = 5'd30;
    endcase
    for (int o = 0; o < 4; o++) begin
      angle[o] = angle_base + 5'(o) * rotation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_base <= '0;
    end else if (start) begin
      angle_base <= '0;
    end else if (stepping && step == 4'd9) begin
      angle_base <= angle_base + {rotation[2:0], 2'b00};
    end
  end

  // Filter outputs of the previous group
  logic signed [15:0] filtered [8];

  // Operands go to the datapath unregistered, because it registers them
  // itself.
  logic signed [15:0] operand_a [4];
  logic signed [15:0] operand_b [8];
  logic [1:0]         op_even;
  logic [1:0]         op_odd;

  always_comb begin
    op_even = OP_HOLD;
    op_odd = OP_HOLD;
    for (int o = 0; o < 4; o++) begin
      operand_a[o] = filter_table[16*step[2:0] +: 16];
    end
    for (int lane = 0; lane < 8; lane++) begin
      operand_b[lane] = pair[lane];
    end

    if (stepping && filter_step) begin
      op_even = (step == 4'd0) ? OP_LOAD : OP_ADD;
      op_odd = (step == 4'd0) ? OP_LOAD : OP_ADD;
    end
    if (stepping && rotate_step) begin
      op_even = (step == 4'd8) ? OP_LOAD : OP_ADD;
      op_odd = (step == 4'd8) ? OP_LOAD : OP_SUB;
    end

    if (rotate_step) begin
      for (int o = 0; o < 4; o++) begin
        if (step == 4'd8) begin
          operand_a[o] = cosine(angle[o]);
          operand_b[2*o] = filtered[2*o];
          operand_b[2*o + 1] = filtered[2*o + 1];
        end else begin
          operand_a[o] = cosine(angle[o] - 5'd8);
          operand_b[2*o] = filtered[2*o + 1];
          operand_b[2*o + 1] = filtered[2*o];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      mac_a[16*lane +: 16] = operand_a[lane / 2];
      mac_b[16*lane +: 16] = operand_b[lane];
      mac_op[2*lane +: 2] = (lane % 2 == 0) ? op_even : op_odd;
    end
  end

  // Results are captured three cycles after the step that completes a sum. A
  // filter sum fits 35 bits and a derotation sum 33 bits, so only those
  // accumulator bits are read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_done <= '0;
      rotate_done <= '0;
    end else if (abort) begin
      filter_done <= '0;
      rotate_done <= '0;
    end else begin
      filter_done <= {filter_done[1:0], stepping && filter_step && step == 4'd7};
      rotate_done <= {rotate_done[1:0], stepping && step == 4'd9};
    end
  end

  // One rounding serves both captures, which never fall in the same cycle.
  // A derotation sum is halved first, because floor(x / 2) rounded at bit 14
  // equals x rounded at bit 15.
  logic signed [15:0] rounded [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [34:0] sum;
      sum = rotate_done[2] ? 35'(signed'(mac_acc[40*lane + 1 +: 32])) : signed'(mac_acc[40*lane +: 35]);
      rounded[lane] = sat16((40'(sum) + 40'sd8192) >>> 14);
    end
  end

  always_ff @(posedge clk) begin
    if (filter_done[2]) begin
      for (int lane = 0; lane < 8; lane++) begin
        filtered[lane] <= rounded[lane];
      end
    end
  end

  // Burst buffer writes, two words per group
  logic [63:0]        first_word;
  logic [63:0]        second_word;
  logic               second_pending;
  logic [7:0]         write_group;
  logic               write_en;
  logic [8:0]         write_addr;
  logic [63:0]        write_data;

  assign first_word = {rounded[0], rounded[1], rounded[2], rounded[3]};
  assign write_en = (rotate_done[2] || second_pending) && !abort;
  assign write_addr = {write_group, second_pending};
  assign write_data = second_pending ? second_word : first_word;
  assign write_last = second_pending && (write_group == 8'd83);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      write_group <= '0;
      done <= 1'b0;
    end else begin
      done <= write_last && !abort;
      if (abort) begin
        second_pending <= 1'b0;
      end else begin
        second_pending <= rotate_done[2];
      end
      if (start) begin
        write_group <= '0;
      end else if (second_pending) begin
        write_group <= write_group + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_done[2]) begin
      second_word <= {rounded[4], rounded[5], rounded[6], rounded[7]};
    end
  end

  // Read port owners: 1 sync, 2 detector, 3 fit
  logic       read_en;
  logic [8:0] read_addr;

  always_comb begin
    case (bb_owner)
      3'd1: begin
        read_en = sync_bb_rd_en;
        read_addr = sync_bb_rd_addr;
      end
      3'd2: begin
        read_en = detect_bb_rd_en;
        read_addr = detect_bb_rd_addr;
      end
      3'd3: begin
        read_en = fit_bb_rd_en;
        read_addr = fit_bb_rd_addr;
      end
      default: begin
        read_en = 1'b0;
        read_addr = fit_bb_rd_addr;
      end
    endcase
  end

  // Burst buffers
  logic       write_0;
  logic       write_1;
  logic       read_0;
  logic       read_1;
  logic [63:0] rdata_0;
  logic [63:0] rdata_1;

  assign write_0 = write_en && !buffer;
  assign write_1 = write_en && buffer;
  assign read_0 = read_en && !measure_buffer;
  assign read_1 = read_en && measure_buffer;

  maa_sram_1p_512x64 u_burst_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .req          (write_0 || read_0),
    .we           (write_0),
    .addr         (write_0 ? write_addr : read_addr),
    .wdata        (write_data),
    .rdata        (rdata_0),
    .bist_ctl     (bist_ctl[14:0]),
    .bist_mismatch(bist_mismatch[0])
  );

  maa_sram_1p_512x64 u_burst_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .req          (write_1 || read_1),
    .we           (write_1),
    .addr         (write_1 ? write_addr : read_addr),
    .wdata        (write_data),
    .rdata        (rdata_1),
    .bist_ctl     (bist_ctl[29:15]),
    .bist_mismatch(bist_mismatch[1])
  );

  assign bb_rd_data = measure_buffer ? rdata_1 : rdata_0;

endmodule
