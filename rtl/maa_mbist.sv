// March C- memory BIST over the ten macros.
// An accepted start holds the functional enables off, switches every macro to
// its BIST port and runs one op per cycle over addresses 0 to 1023, each macro
// taking part only below its own depth. The wrappers compare the read data and
// report mismatches, which are collected per macro into the fail map.
module maa_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         run,
  input  logic         busy,

  output logic         mem_hold,
  output logic [149:0] bist_ctl,
  input  logic [9:0]   bist_mismatch,

  output logic         running,
  output logic         done,
  output logic         fail,
  output logic [9:0]   fail_map
);

  localparam int MACROS = 10;

  // Settling cycles around the BIST_EN change. The macro forbids any access
  // one cycle before and after it, and the wrappers add one register stage.
  localparam logic [2:0] HOLD_CYCLES    = 3'd2;
  localparam logic [2:0] ENABLE_CYCLES  = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES   = 3'd5;
  localparam logic [2:0] DISABLE_CYCLES = 3'd3;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_HOLD,
    BIST_ENABLE,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_DISABLE
  } bist_state_t;

  // start edge
  logic start_seen;
  logic start_accepted;

  bist_state_t state;

  assign start_accepted = start && !start_seen && !run && !busy && state == BIST_IDLE;

  // March C- element decode
  //   0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0)
  logic [2:0] element;
  logic       phase;
  logic [9:0] address;
  logic       descending;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       element_end;
  logic       march_end;

  assign descending  = element == 3'd3 || element == 3'd4;
  assign has_read    = element != 3'd0;
  assign has_write   = element != LAST_ELEMENT;
  assign read_value  = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign op_read     = has_read && !phase;
  assign element_end = descending ? address == 10'd0 : address == 10'd1023;
  assign march_end   = element == LAST_ELEMENT && element_end;

  // depth of each macro: rings 1024, burst and reference 512, survivors and trace 256
  logic [MACROS-1:0] in_range;

  for (genvar m = 0; m < MACROS; m++) begin : g_range
    if (m < 4) begin : g_1024
      assign in_range[m] = 1'b1;
    end else if (m < 7) begin : g_512
      assign in_range[m] = !address[9];
    end else begin : g_256
      assign in_range[m] = address[9:8] == 2'd0;
    end
  end

  // engine
  logic [2:0]        wait_cycles;
  logic              bist_en;
  logic [MACROS-1:0] op_req;
  logic              op_we;
  logic              op_pattern;
  logic              op_compare;
  logic [9:0]        op_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen  <= 1'b0;
      state       <= BIST_IDLE;
      wait_cycles <= '0;
      element     <= '0;
      phase       <= 1'b0;
      address     <= '0;
      mem_hold    <= 1'b0;
      bist_en     <= 1'b0;
      op_req      <= '0;
      op_we       <= 1'b0;
      op_pattern  <= 1'b0;
      op_compare  <= 1'b0;
      op_address  <= '0;
      running     <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      fail_map    <= '0;
    end else begin
      start_seen <= start;
      op_req     <= '0;
      op_compare <= 1'b0;

      case (state)
        BIST_IDLE: begin
          if (start_accepted) begin
            state       <= BIST_HOLD;
            wait_cycles <= '0;
            mem_hold    <= 1'b1;
            running     <= 1'b1;
            done        <= 1'b0;
            fail        <= 1'b0;
            fail_map    <= '0;
          end
        end

        BIST_HOLD: begin
          wait_cycles <= wait_cycles + 3'd1;
          if (wait_cycles == HOLD_CYCLES - 3'd1) begin
            state       <= BIST_ENABLE;
            wait_cycles <= '0;
            bist_en     <= 1'b1;
          end
        end

        BIST_ENABLE: begin
          wait_cycles <= wait_cycles + 3'd1;
          if (wait_cycles == ENABLE_CYCLES - 3'd1) begin
            state   <= BIST_MARCH;
            element <= '0;
            phase   <= 1'b0;
            address <= '0;
          end
        end

        BIST_MARCH: begin
          op_req     <= in_range;
          op_we      <= !op_read;
          op_pattern <= op_read ? read_value : write_value;
          op_compare <= op_read;
          op_address <= address;

          if (op_read && has_write) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (march_end) begin
              state       <= BIST_DRAIN;
              wait_cycles <= '0;
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end else if (descending) begin
              address <= address - 10'd1;
            end else begin
              address <= address + 10'd1;
            end
          end
        end

        BIST_DRAIN: begin
          wait_cycles <= wait_cycles + 3'd1;
          if (wait_cycles == DRAIN_CYCLES - 3'd1) begin
            state       <= BIST_DISABLE;
            wait_cycles <= '0;
            bist_en     <= 1'b0;
          end
        end

        BIST_DISABLE: begin
          wait_cycles <= wait_cycles + 3'd1;
          if (wait_cycles == DISABLE_CYCLES - 3'd1) begin
            state    <= BIST_IDLE;
            mem_hold <= 1'b0;
            running  <= 1'b0;
            done     <= 1'b1;
            fail     <= |fail_map;
          end
        end

        default: begin
          state <= BIST_IDLE;
        end
      endcase

      if (state == BIST_MARCH || state == BIST_DRAIN) begin
        fail_map <= fail_map | bist_mismatch;
      end
    end
  end

  // bundles: 14 en, 13 req, 12 we, 11 pattern, 10 compare, 9:0 address
  for (genvar m = 0; m < MACROS; m++) begin : g_bundle
    assign bist_ctl[15*m +: 15] = {bist_en, op_req[m], op_we, op_pattern, op_compare && op_req[m], op_address};
  end

endmodule
