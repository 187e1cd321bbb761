// Record framing and east output.
// The fit's trace words are queued in the trace FIFO while it runs. On start
// we send the header, the eight summary words and, for an OK record, the 148
// queued trace words, one word per cycle, and pulse done with the last word.
module maa_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         mem_hold,

  input  logic         start,
  input  logic [3:0]   status,
  input  logic [1:0]   carrier,
  input  logic [1:0]   modulation,
  input  logic [239:0] summary,
  input  logic         trace_we,
  input  logic [29:0]  trace_data,
  output logic         done,

  output logic         res_valid,
  output logic [31:0]  res_data,

  input  logic [14:0]  bist_ctl,
  output logic         bist_mismatch
);

  localparam logic [7:0] HEADER_CODE      = 8'hEA;
  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_DISABLED  = 4'd4;
  localparam logic [8:0] LENGTH_OK        = 9'd157;
  localparam logic [8:0] LENGTH_SUMMARY   = 9'd9;
  localparam logic [8:0] LENGTH_HEADER    = 9'd1;
  localparam logic [1:0] TYPE_SUMMARY     = 2'b10;
  localparam logic [1:0] TYPE_TRACE       = 2'b01;

  // Trace reads lead their output word by four cycles, three in the FIFO
  // wrapper and one in the output register.
  localparam logic [8:0] FIRST_TRACE_WORD = 9'd9;
  localparam logic [8:0] FIRST_TRACE_READ = FIRST_TRACE_WORD - 9'd3;
  localparam logic [8:0] LAST_TRACE_READ  = LENGTH_OK - 9'd4;

  // record length
  logic [8:0] length;

  always_comb begin
    if (status == STATUS_OK) begin
      length = LENGTH_OK;
    end else if (status == STATUS_DISABLED) begin
      length = LENGTH_HEADER;
    end else begin
      length = LENGTH_SUMMARY;
    end
  end

  // record state
  logic       sending;
  logic       send_ok;
  logic [8:0] word_index;
  logic [8:0] last_index;
  logic       last_word;

  assign last_word = sending && word_index == last_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_ok    <= 1'b0;
      word_index <= '0;
      last_index <= '0;
    end else if (start) begin
      sending    <= length != LENGTH_HEADER;
      send_ok    <= status == STATUS_OK;
      word_index <= 9'd1;
      last_index <= length - 9'd1;
    end else if (sending) begin
      word_index <= word_index + 9'd1;
      if (last_word) begin
        sending <= 1'b0;
      end
    end
  end

  // trace FIFO
  logic [7:0]  trace_write_address;
  logic [7:0]  trace_read_address;
  logic        trace_read;
  logic [31:0] trace_word;

  assign trace_read = sending && send_ok && word_index >= FIRST_TRACE_READ && word_index <= LAST_TRACE_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_write_address <= '0;
      trace_read_address  <= '0;
    end else begin
      if (trace_we) begin
        trace_write_address <= trace_write_address + 8'd1;
      end
      if (trace_read) begin
        trace_read_address <= trace_read_address + 8'd1;
      end
    end
  end

  maa_sram_2p_256x32 u_trace (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .wreq         (trace_we),
    .waddr        (trace_write_address),
    .wdata        ({TYPE_TRACE, trace_data}),
    .rreq         (trace_read),
    .raddr        (trace_read_address),
    .rdata        (trace_word),
    .bist_ctl     (bist_ctl),
    .bist_mismatch(bist_mismatch)
  );

  // next word
  // The summary words go through fixed slices and a decoded select, because the flow maps a variable
  // part-select of the 240-bit bus to about 90 more cells.
  logic [31:0] next_word;
  logic [2:0]  summary_index;
  logic [29:0] summary_word [8];
  logic [29:0] summary_field;

  assign summary_index = 3'(word_index - 9'd1);

  for (genvar i = 0; i < 8; i++) begin : g_summary_view
    assign summary_word[i] = summary[30*i +: 30];
  end

  always_comb begin
    summary_field = '0;
    for (int i = 0; i < 8; i++) begin
      summary_field = summary_field | (summary_word[i] & {30{send_ok && summary_index == 3'(i)}});
    end
  end

  always_comb begin
    if (start) begin
      next_word = {HEADER_CODE, carrier, modulation, status, 7'd0, length};
    end else if (word_index < FIRST_TRACE_WORD) begin
      next_word = {TYPE_SUMMARY, summary_field};
    end else begin
      next_word = trace_word;
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
      done      <= 1'b0;
    end else begin
      res_valid <= start || sending;
      done      <= (start && length == LENGTH_HEADER) || last_word;
      if (start || sending) begin
        res_data <= next_word;
      end
    end
  end

endmodule
