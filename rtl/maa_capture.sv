// Sample capture into the four carrier rings.
// Every valid sample is written to its carrier's ring at that ring's write
// address. The address starts from 0 after reset and BIST, so it also counts
// the words written until the ring holds a full window. An accepted strobe
// takes the snapshot of the write addresses, and the front end then reads
// window word j of a carrier at snapshot - 665 + j.
module maa_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_hold,

  input  logic        dc_valid,
  input  logic [1:0]  dc_carrier,
  input  logic [31:0] dc_data,
  input  logic        dc_slot,

  output logic        slot_pulse,
  input  logic        accept,
  output logic [3:0]  window_ok,
  output logic [19:0] after_snapshot,

  input  logic        rd_en,
  input  logic [1:0]  rd_carrier,
  input  logic [9:0]  rd_index,
  output logic [31:0] rd_data,
  output logic        rd_valid,

  input  logic [59:0] bist_ctl,
  output logic [3:0]  bist_mismatch
);

  localparam logic [9:0] WORDS_BEFORE = 10'd665;
  localparam logic [4:0] WORDS_AFTER  = 5'd23;

  // pin registers
  logic        sample_valid;
  logic [1:0]  sample_carrier;
  logic [31:0] sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      slot_pulse   <= 1'b0;
    end else begin
      sample_valid <= dc_valid;
      slot_pulse   <= dc_slot;
    end
  end

  always_ff @(posedge clk) begin
    sample_carrier <= dc_carrier;
    sample_data    <= dc_data;
  end

  // per-ring write side
  logic [3:0]  ring_write;
  logic [9:0]  write_address [4];
  logic [3:0]  ring_full;
  logic [3:0]  filling_last;
  logic [9:0]  snapshot [4];
  logic [4:0]  words_after [4];

  for (genvar c = 0; c < 4; c++) begin : g_ring_write
    assign ring_write[c] = sample_valid && sample_carrier == c;

    // The 665th word since reset or BIST completes the window.
    assign filling_last[c] = ring_write[c] && write_address[c] == WORDS_BEFORE - 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_address[c] <= '0;
        ring_full[c]     <= 1'b0;
        snapshot[c]      <= '0;
        words_after[c]   <= '0;
        window_ok[c]     <= 1'b0;
      end else begin
        // BIST overwrites every word of the ring, so the count starts again after its hold.
        if (mem_hold) begin
          write_address[c] <= '0;
          ring_full[c]     <= 1'b0;
        end else if (ring_write[c]) begin
          write_address[c] <= write_address[c] + 10'd1;
          if (filling_last[c]) begin
            ring_full[c] <= 1'b1;
          end
        end

        // The sample written in the strobe's own cycle counts as before it.
        if (slot_pulse) begin
          window_ok[c] <= ring_full[c] | filling_last[c];
        end

        if (accept) begin
          snapshot[c]    <= write_address[c];
          words_after[c] <= {4'd0, ring_write[c]};
        end else if (ring_write[c] && words_after[c] != WORDS_AFTER) begin
          words_after[c] <= words_after[c] + 5'd1;
        end
      end
    end

    assign after_snapshot[5*c +: 5] = words_after[c];
  end

  // read address
  logic [9:0] read_address;
  logic [3:0] ring_read;

  assign read_address = snapshot[rd_carrier] + (rd_index - WORDS_BEFORE);

  for (genvar c = 0; c < 4; c++) begin : g_ring_read
    assign ring_read[c] = rd_en && rd_carrier == c;
  end

  // rings
  logic [31:0] ring_data [4];

  maa_sram_2p_1024x32 u_ring_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .wreq         (ring_write[0]),
    .waddr        (write_address[0]),
    .wdata        (sample_data),
    .rreq         (ring_read[0]),
    .raddr        (read_address),
    .rdata        (ring_data[0]),
    .bist_ctl     (bist_ctl[0 +: 15]),
    .bist_mismatch(bist_mismatch[0])
  );

  maa_sram_2p_1024x32 u_ring_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .wreq         (ring_write[1]),
    .waddr        (write_address[1]),
    .wdata        (sample_data),
    .rreq         (ring_read[1]),
    .raddr        (read_address),
    .rdata        (ring_data[1]),
    .bist_ctl     (bist_ctl[15 +: 15]),
    .bist_mismatch(bist_mismatch[1])
  );

  maa_sram_2p_1024x32 u_ring_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .wreq         (ring_write[2]),
    .waddr        (write_address[2]),
    .wdata        (sample_data),
    .rreq         (ring_read[2]),
    .raddr        (read_address),
    .rdata        (ring_data[2]),
    .bist_ctl     (bist_ctl[30 +: 15]),
    .bist_mismatch(bist_mismatch[2])
  );

  maa_sram_2p_1024x32 u_ring_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .mem_hold     (mem_hold),
    .wreq         (ring_write[3]),
    .waddr        (write_address[3]),
    .wdata        (sample_data),
    .rreq         (ring_read[3]),
    .raddr        (read_address),
    .rdata        (ring_data[3]),
    .bist_ctl     (bist_ctl[45 +: 15]),
    .bist_mismatch(bist_mismatch[3])
  );

  // read return, three cycles behind the request
  logic [3:0] read_select [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select[0] <= '0;
      read_select[1] <= '0;
      read_select[2] <= '0;
    end else begin
      read_select[0] <= ring_read;
      read_select[1] <= read_select[0];
      read_select[2] <= read_select[1];
    end
  end

  // The ring read data are already registered in the wrappers, so the
  // select is a plain AND-OR of registers in the channel between the rings.
  always_comb begin
    rd_data = '0;
    for (int c = 0; c < 4; c++) begin
      rd_data = rd_data | (ring_data[c] & {32{read_select[2][c]}});
    end
  end

  assign rd_valid = |read_select[2];

endmodule
