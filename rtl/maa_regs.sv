// Register map on core_clk, reached from maa_ahb through a four-phase
// request/acknowledge handshake. A request is decoded in one cycle and
// answered in the next, when the write lands and the read data and error
// flag are held for the bus. Reset leaves the acknowledge high with an error,
// and it falls only after the request has been seen low for 16 cycles, so a
// request raised before the bus side has seen the reset gets ERROR and is
// never performed.
module maa_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bus_req,
  input  logic              bus_write,
  input  logic [11:0]       bus_addr,
  input  logic [31:0]       bus_wdata,
  output logic              bus_ack,
  output logic              bus_error,
  output logic [31:0]       bus_rdata,

  input  logic              accept,
  input  logic              busy,
  input  logic [15:0]       missed_slots,
  output logic              missed_clear,
  input  logic [4*13-1:0]   burst_cycles,
  input  logic [3:0]        window_ok,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [9:0]        bist_fail_map,

  output logic              run,
  output logic [3:0]        carrier_enable,
  output logic [7:0]        carrier_modulation,
  output logic [11:0]       carrier_tsc,
  output logic [8*26-1:0]   tsc_table,
  output logic [8*16-1:0]   filter_table,
  output logic [20*16-1:0]  isi_table,
  output logic [41*16-1:0]  pulse_c0_table,
  output logic [25*16-1:0]  pulse_c1_table
);

  import maa_tables_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4D41_4101;

  logic        request;
  logic        settled;
  logic [3:0]  quiet;
  logic        decoding;
  logic [9:0]  word;
  logic        aligned;
  logic        write;
  logic [3:0]  window;

  logic        select_config;
  logic        select_cycles;
  logic        select_tsc;
  logic        select_filter;
  logic        select_isi;
  logic        select_pulse0;
  logic        select_pulse1;
  logic [4:0]  isi_index;
  logic        mapped;
  logic        writable;
  logic        table_access;
  logic        error;
  logic        store;
  logic [31:0] read_data;

  // Request synchronizer
  // Resets to 1, so a request left high across a core reset is never taken
  // as new. The acknowledge only falls once the request has been seen low.
  maa_sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bus_req),
    .q    (request)
  );

  // Settling after reset
  // The bus side sees a core reset up to three hclk edges late and can raise
  // a request in that time. Sixteen quiet cycles cover those 60 ns plus the
  // synchronizer, so such a request is always seen before the acknowledge
  // falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet   <= '0;
      settled <= 1'b0;
    end else if (request) begin
      quiet <= '0;
    end else if (quiet == 4'd15) begin
      settled <= 1'b1;
    end else begin
      quiet <= quiet + 4'd1;
    end
  end

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding  <= 1'b0;
      bus_ack   <= 1'b1;
      bus_error <= 1'b1;
    end else begin
      decoding <= request & ~bus_ack & ~decoding;
      if (decoding) begin
        bus_ack   <= 1'b1;
        bus_error <= error;
      end else if (!request && settled) begin
        bus_ack <= 1'b0;
      end
    end
  end

  // The bus holds address, direction and write data from before the request
  // until the acknowledge, so they are used here without a synchronizer.
  always_ff @(posedge clk) begin
    if (request & ~bus_ack & ~decoding) begin
      word    <= bus_addr[11:2];
      aligned <= (bus_addr[1:0] == 2'b00);
      write   <= bus_write;
    end
  end

  // Address decode
  assign select_config = aligned && (word[9:2] == 8'd2);
  assign select_cycles = aligned && (word[9:2] == 8'd3);
  assign select_tsc    = aligned && (word[9:3] == 7'd2);
  assign select_filter = aligned && (word[9:3] == 7'd4);
  assign select_isi    = aligned && (word[9:5] == 5'd2) && (word[2:0] < 3'd5);
  assign select_pulse0 = aligned && (word[9:6] == 4'd4) && (word[5:0] < 6'd41);
  assign select_pulse1 = aligned && (word[9:6] == 4'd5) && (word[5:0] < 6'd25);
  assign isi_index     = {1'b0, word[4:3], 2'b00} + {3'b000, word[4:3]} + {2'b00, word[2:0]};

  // Read data and access rules
  always_comb begin
    read_data    = '0;
    mapped       = 1'b1;
    writable     = 1'b0;
    table_access = 1'b0;
    if (select_config) begin
      read_data[0]   = carrier_enable[word[1:0]];
      read_data[2:1] = carrier_modulation[2*word[1:0] +: 2];
      read_data[6:4] = carrier_tsc[3*word[1:0] +: 3];
      writable       = 1'b1;
    end else if (select_cycles) begin
      read_data[12:0] = burst_cycles[13*word[1:0] +: 13];
    end else if (select_tsc) begin
      read_data[25:0] = tsc_table[26*word[2:0] +: 26];
      writable        = 1'b1;
      table_access    = 1'b1;
    end else if (select_filter) begin
      read_data[15:0] = filter_table[16*word[2:0] +: 16];
      writable        = 1'b1;
      table_access    = 1'b1;
    end else if (select_isi) begin
      read_data[15:0] = isi_table[16*isi_index +: 16];
      writable        = 1'b1;
      table_access    = 1'b1;
    end else if (select_pulse0) begin
      read_data[15:0] = pulse_c0_table[16*word[5:0] +: 16];
      writable        = 1'b1;
      table_access    = 1'b1;
    end else if (select_pulse1) begin
      read_data[15:0] = pulse_c1_table[16*word[4:0] +: 16];
      writable        = 1'b1;
      table_access    = 1'b1;
    end else if (aligned && word == 10'd0) begin
      read_data = BLOCK_ID;
    end else if (aligned && word == 10'd1) begin
      read_data[0] = run;
      writable     = 1'b1;
    end else if (aligned && word == 10'd2) begin
      read_data[3:0] = {bist_fail, bist_done, bist_running, busy};
    end else if (aligned && word == 10'd3) begin
      read_data[15:0] = missed_slots;
      writable        = 1'b1;
    end else if (aligned && word == 10'd4) begin
      read_data[9:0] = bist_fail_map;
    end else if (aligned && word == 10'd5) begin
      read_data[3:0] = window;
    end else begin
      mapped = 1'b0;
    end
  end

  assign error = !mapped || (write && !writable) || (write && table_access && (run || busy));
  assign store = decoding && write && !error;

  // Read data, held until the next request
  always_ff @(posedge clk) begin
    if (decoding) begin
      bus_rdata <= read_data;
    end
  end

  // Control, status and carrier shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run                <= 1'b0;
      missed_clear       <= 1'b0;
      window             <= '0;
      carrier_enable     <= '0;
      carrier_modulation <= '0;
      carrier_tsc        <= '0;
    end else begin
      missed_clear <= store && (word == 10'd3);
      if (store && word == 10'd1) begin
        run <= bus_wdata[0];
      end
      if (accept) begin
        window <= window_ok;
      end
      if (store && select_config) begin
        carrier_enable[word[1:0]]            <= bus_wdata[0];
        carrier_modulation[2*word[1:0] +: 2] <= bus_wdata[2:1];
        carrier_tsc[3*word[1:0] +: 3]        <= bus_wdata[6:4];
      end
    end
  end

  // Tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tsc_table      <= TSC_DEFAULT;
      filter_table   <= FILTER_DEFAULT;
      isi_table      <= ISI_DEFAULT;
      pulse_c0_table <= PULSE_C0_DEFAULT;
      pulse_c1_table <= PULSE_C1_DEFAULT;
    end else begin
      if (store && select_tsc) begin
        tsc_table[26*word[2:0] +: 26] <= bus_wdata[25:0];
      end
      if (store && select_filter) begin
        filter_table[16*word[2:0] +: 16] <= bus_wdata[15:0];
      end
      if (store && select_isi) begin
        isi_table[16*isi_index +: 16] <= bus_wdata[15:0];
      end
      if (store && select_pulse0) begin
        pulse_c0_table[16*word[5:0] +: 16] <= bus_wdata[15:0];
      end
      if (store && select_pulse1) begin
        pulse_c1_table[16*word[4:0] +: 16] <= bus_wdata[15:0];
      end
    end
  end

endmodule
