// AHB-Lite subordinate on hclk. Every word transfer is passed to maa_regs on
// core_clk over one four-phase request/acknowledge handshake, with wait states
// until the acknowledge returns. Transfers that are not word sized, and every
// transfer while the core-ready flag is low, end with a two-cycle ERROR.
module maa_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WAIT_ACK_LOW,
    WAIT_ACK,
    RESPOND,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   ready_release_n;
  logic   ready_released;
  logic   core_ready;
  logic   ack;
  logic   error;
  logic   transfer;
  logic   word_size;

  // Core-ready flag
  // The first pair clears asynchronously on either raw reset, so even a core
  // reset shorter than an hclk period is seen. The second pair keeps that
  // asynchronous edge out of the state machine's setup window.
  assign ready_release_n = test_mode ? hresetn : (hresetn & core_rst_n);

  maa_reset_sync u_ready_release (
    .clk       (hclk),
    .rst_n     (ready_release_n),
    .test_mode (test_mode),
    .rst_sync_n(ready_released)
  );

  maa_sync_2ff u_ready_sync (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (ready_released),
    .q    (core_ready)
  );

  // Resets to 1, so an acknowledge left high by a transfer that a bus reset
  // cut off is waited for rather than taken as low.
  maa_sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (bus_ack),
    .q    (ack)
  );

  // Address phase
  assign transfer  = hsel & hready & htrans[1];
  assign word_size = (hsize == 3'd2);

  // Transfer state and response
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      bus_req   <= 1'b0;
      hrdata    <= '0;
    end else begin
      unique case (state)
        IDLE, DONE, ERROR_SECOND: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          state     <= IDLE;
          if (transfer) begin
            hreadyout <= 1'b0;
            if (!word_size || !core_ready) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (hwrite) begin
              state <= WRITE_DATA;
            end else begin
              state <= WAIT_ACK_LOW;
            end
          end
        end

        WRITE_DATA: begin
          state <= WAIT_ACK_LOW;
        end

        WAIT_ACK_LOW: begin
          if (!core_ready) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (!ack) begin
            bus_req <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!core_ready) begin
            bus_req <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR_FIRST;
          end else if (ack) begin
            bus_req <= 1'b0;
            state   <= RESPOND;
            if (!bus_write) begin
              hrdata <= bus_rdata;
            end
          end
        end

        RESPOND: begin
          if (error) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else begin
            hreadyout <= 1'b1;
            state     <= DONE;
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state     <= ERROR_SECOND;
        end
      endcase
    end
  end

  // Held transfer
  // These stay stable from before bus_req rises until the acknowledge has
  // returned, so they need no reset and no synchronizer on the core side.
  always_ff @(posedge hclk) begin
    if (transfer && hreadyout && word_size && core_ready) begin
      bus_addr  <= haddr;
      bus_write <= hwrite;
    end
    if (state == WRITE_DATA) begin
      bus_wdata <= hwdata;
    end
  end

  // A core reset sets bus_error at any moment, even while it is sampled here,
  // so it passes one flop before it steers the response.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      error <= 1'b1;
    end else if (state == WAIT_ACK && ack) begin
      error <= bus_error;
    end
  end

endmodule
