// Register map on core_clk, reached from maa_ahb over a four-phase
// request/acknowledge handshake. A request is captured, decoded into
// registered selects and answered in three cycles, and the write lands with
// the acknowledge. After reset the acknowledge stays high with an error until
// the request has been low for 16 cycles, so a request from before the bus
// side saw the reset gets ERROR and is never performed.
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
  output logic [57*16-1:0]  pulse_c0_table,
  output logic [25*16-1:0]  pulse_c1_table
);

  import maa_tables_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4D41_4101;

  logic        request;
  logic        settled;
  logic [3:0]  quiet;
  logic        decoding;
  logic        responding;
  logic [9:0]  word;
  logic        aligned;
  logic        write;
  logic [25:0] write_data;
  logic [3:0]  window;

  logic        select_config;
  logic        select_cycles;
  logic        select_tsc;
  logic        select_filter;
  logic        select_isi;
  logic        select_pulse0;
  logic        select_pulse1;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_missed;
  logic        select_bist_map;
  logic        select_window;
  logic        writable;
  logic        table_access;
  logic        error;

  logic        hit_config;
  logic        hit_cycles;
  logic        hit_tsc;
  logic        hit_filter;
  logic        hit_isi;
  logic        hit_pulse0;
  logic        hit_pulse1;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_missed;
  logic        hit_bist_map;
  logic        hit_window;
  logic [5:0]  index;
  logic        refused;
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
      decoding   <= 1'b0;
      responding <= 1'b0;
      store      <= 1'b0;
      bus_ack    <= 1'b1;
      bus_error  <= 1'b1;
    end else begin
      decoding   <= request & ~bus_ack & ~decoding & ~responding;
      responding <= decoding;
      store      <= decoding & write & ~error;
      if (responding) begin
        bus_ack   <= 1'b1;
        bus_error <= refused;
      end else if (!request && settled) begin
        bus_ack <= 1'b0;
      end
    end
  end

  // The bus holds address, direction and write data from before the request
  // until the acknowledge, so they are taken here without a synchronizer,
  // enabled by the synchronized request alone.
  always_ff @(posedge clk) begin
    if (request & ~bus_ack & ~decoding & ~responding) begin
      word       <= bus_addr[11:2];
      aligned    <= (bus_addr[1:0] == 2'b00);
      write      <= bus_write;
      write_data <= bus_wdata[25:0];
    end
  end

  // Address decode
  assign select_id       = aligned && (word == 10'd0);
  assign select_ctrl     = aligned && (word == 10'd1);
  assign select_status   = aligned && (word == 10'd2);
  assign select_missed   = aligned && (word == 10'd3);
  assign select_bist_map = aligned && (word == 10'd4);
  assign select_window   = aligned && (word == 10'd5);
  assign select_config   = aligned && (word[9:2] == 8'd2);
  assign select_cycles   = aligned && (word[9:2] == 8'd3);
  assign select_tsc      = aligned && (word[9:3] == 7'd2);
  assign select_filter   = aligned && (word[9:3] == 7'd4);
  assign select_isi      = aligned && (word[9:5] == 5'd2) && (word[2:0] < 3'd5);
  assign select_pulse0   = aligned && (word[9:6] == 4'd4) && (word[5:0] < 6'd57);
  assign select_pulse1   = aligned && (word[9:6] == 4'd5) && (word[5:0] < 6'd25);

  // Access rules
  assign table_access = select_tsc | select_filter | select_isi | select_pulse0 | select_pulse1;
  assign writable     = table_access | select_ctrl | select_missed | select_config;
  assign error        = ~(table_access | select_id | select_ctrl | select_status | select_missed
                          | select_bist_map | select_window | select_config | select_cycles)
                        | (write & ~writable)
                        | (write & table_access & (run | busy));

  // Registered selects
  always_ff @(posedge clk) begin
    if (decoding) begin
      hit_id       <= select_id;
      hit_ctrl     <= select_ctrl;
      hit_status   <= select_status;
      hit_missed   <= select_missed;
      hit_bist_map <= select_bist_map;
      hit_window   <= select_window;
      hit_config   <= select_config;
      hit_cycles   <= select_cycles;
      hit_tsc      <= select_tsc;
      hit_filter   <= select_filter;
      hit_isi      <= select_isi;
      hit_pulse0   <= select_pulse0;
      hit_pulse1   <= select_pulse1;
      index        <= word[5:0];
      refused      <= error;
    end
  end

  // Table words
  // Every variable slice of a packed bus goes through these fixed views, because Yosys read a variable
  // part-select write of this unit wrongly and the netlist then lost carrier configuration writes.
  logic [25:0] tsc_word       [8];
  logic [15:0] filter_word    [8];
  logic [15:0] isi_word       [4][5];
  logic [15:0] pulse_c0_word  [57];
  logic [15:0] pulse_c1_word  [25];
  logic [6:0]  config_word    [4];
  logic [12:0] cycles_word    [4];

  for (genvar k = 0; k < 4; k++) begin : g_carrier_view
    assign config_word[k] = {carrier_tsc[3*k +: 3], 1'b0, carrier_modulation[2*k +: 2], carrier_enable[k]};
    assign cycles_word[k] = burst_cycles[13*k +: 13];
  end

  for (genvar t = 0; t < 8; t++) begin : g_code_view
    assign tsc_word[t] = tsc_table[26*t +: 26];
    assign filter_word[t] = filter_table[16*t +: 16];
  end

  for (genvar m = 0; m < 4; m++) begin : g_isi_view
    for (genvar k = 0; k < 5; k++) begin : g_term
      assign isi_word[m][k] = isi_table[16*(5*m + k) +: 16];
    end
  end

  for (genvar q = 0; q < 57; q++) begin : g_pulse0_view
    assign pulse_c0_word[q] = pulse_c0_table[16*q +: 16];
  end

  for (genvar q = 0; q < 25; q++) begin : g_pulse1_view
    assign pulse_c1_word[q] = pulse_c1_table[16*q +: 16];
  end

  // Read multiplexer
  // Each table word is gated by the product of two one-of-eight decodes of the index, and the gated
  // words are ORed. Yosys would build an index multiplexer over the tables that maps to 10% more cells.
  logic [7:0]  low_select;
  logic [7:0]  high_select;
  logic [25:0] tsc_read;
  logic [15:0] filter_read;
  logic [15:0] isi_read;
  logic [15:0] pulse0_read;
  logic [15:0] pulse1_read;

  for (genvar i = 0; i < 8; i++) begin : g_index_decode
    assign low_select[i]  = index[2:0] == 3'(i);
    assign high_select[i] = index[5:3] == 3'(i);
  end

  always_comb begin
    tsc_read    = '0;
    filter_read = '0;
    isi_read    = '0;
    pulse0_read = '0;
    pulse1_read = '0;
    for (int t = 0; t < 8; t++) begin
      tsc_read    = tsc_read | (tsc_word[t] & {26{low_select[t]}});
      filter_read = filter_read | (filter_word[t] & {16{low_select[t]}});
    end
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 5; k++) begin
        isi_read = isi_read | (isi_word[m][k] & {16{low_select[k] & high_select[m]}});
      end
    end
    for (int q = 0; q < 57; q++) begin
      pulse0_read = pulse0_read | (pulse_c0_word[q] & {16{low_select[q % 8] & high_select[q / 8]}});
    end
    for (int q = 0; q < 25; q++) begin
      pulse1_read = pulse1_read | (pulse_c1_word[q] & {16{low_select[q % 8] & high_select[q / 8]}});
    end
  end

  assign read_data = ({32{hit_id}} & BLOCK_ID)
                   | ({32{hit_ctrl}} & {31'd0, run})
                   | ({32{hit_status}} & {28'd0, bist_fail, bist_done, bist_running, busy})
                   | ({32{hit_missed}} & {16'd0, missed_slots})
                   | ({32{hit_bist_map}} & {22'd0, bist_fail_map})
                   | ({32{hit_window}} & {28'd0, window})
                   | ({32{hit_config}} & {25'd0, config_word[index[1:0]]})
                   | ({32{hit_cycles}} & {19'd0, cycles_word[index[1:0]]})
                   | ({32{hit_tsc}} & {6'd0, tsc_read})
                   | ({32{hit_filter}} & {16'd0, filter_read})
                   | ({32{hit_isi}} & {16'd0, isi_read})
                   | ({32{hit_pulse0}} & {16'd0, pulse0_read})
                   | ({32{hit_pulse1}} & {16'd0, pulse1_read});

  // Read data, held until the next request
  always_ff @(posedge clk) begin
    if (responding) begin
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
      missed_clear <= store & hit_missed;
      if (store && hit_ctrl) begin
        run <= write_data[0];
      end
      if (accept) begin
        window <= window_ok;
      end
      for (int k = 0; k < 4; k++) begin
        if (store && hit_config && index[1:0] == 2'(k)) begin
          carrier_enable[k]            <= write_data[0];
          carrier_modulation[2*k +: 2] <= write_data[2:1];
          carrier_tsc[3*k +: 3]        <= write_data[6:4];
        end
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
      for (int k = 0; k < 8; k++) begin
        if (store && hit_tsc && index[2:0] == 3'(k)) begin
          tsc_table[26*k +: 26] <= write_data;
        end
        if (store && hit_filter && index[2:0] == 3'(k)) begin
          filter_table[16*k +: 16] <= write_data[15:0];
        end
      end
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 5; k++) begin
          if (store && hit_isi && index[4:3] == 2'(m) && index[2:0] == 3'(k)) begin
            isi_table[16*(5*m + k) +: 16] <= write_data[15:0];
          end
        end
      end
      for (int q = 0; q < 57; q++) begin
        if (store && hit_pulse0 && index == 6'(q)) begin
          pulse_c0_table[16*q +: 16] <= write_data[15:0];
        end
      end
      for (int q = 0; q < 25; q++) begin
        if (store && hit_pulse1 && index[4:0] == 5'(q)) begin
          pulse_c1_table[16*q +: 16] <= write_data[15:0];
        end
      end
    end
  end

endmodule
