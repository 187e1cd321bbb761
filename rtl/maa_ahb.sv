// AHB-Lite subordinate on hclk. Every word transfer is passed to maa_regs on
// core_clk over one four-phase request/acknowledge handshake, with wait states
// until the acknowledge returns. The state machine leaves a bus reset on the
// first hclk edge, so a transfer there is held until the core-ready flag has
// settled, then performed, or answered with ERROR if the core is in reset.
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
    WAIT_ACK_LOW,
    WAIT_ACK,
    RESPOND,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        ready_release_n;
  logic        ready_released;
  logic        core_ready;
  logic [2:0]  flag_settle;
  logic        flag_valid;
  logic        ack;
  logic        error;
  logic        transfer;
  logic        word_size;
  logic        start_request;
  logic [11:0] address;
  logic        write;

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

  // Flag settling after a bus reset
  // A bus reset clears the flag too, so a low flag means nothing until it has
  // had time to rise again. This chain is one stage longer than the flag's
  // path from the bus reset, because the two release chains may take an
  // ambiguous release edge differently. Requests wait for it as well, which
  // also lets a request cut off by the reset finish in the core first.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      flag_settle <= '0;
    end else begin
      flag_settle <= {flag_settle[1:0], 1'b1};
    end
  end

  assign flag_valid = flag_settle[2];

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

  // Request start
  assign start_request = (state == WAIT_ACK_LOW) & flag_valid & core_ready & ~ack;

  // Transfer state and response
  // Released by the raw hresetn, not the synchronized one. On an edge that
  // hits the release the master is still in reset and drives IDLE, so every
  // flop here is loaded with its own reset value and cannot go metastable.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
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
            if (!word_size || (flag_valid && !core_ready)) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= WAIT_ACK_LOW;
            end
          end
        end

        WAIT_ACK_LOW: begin
          if (start_request) begin
            bus_req <= 1'b1;
            state   <= WAIT_ACK;
          end else if (flag_valid && !core_ready) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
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
  // The handshake word is loaded only with the rise of bus_req. A request cut
  // off by a bus reset can still be taken by the core up to two core cycles
  // after bus_req fell, so the word must not change in the address phase.
  // The master holds hwdata through the wait states, so it is taken here too.
  always_ff @(posedge hclk) begin
    if (transfer && hreadyout) begin
      address <= haddr;
      write   <= hwrite;
    end
    if (start_request) begin
      bus_addr  <= address;
      bus_write <= write;
      bus_wdata <= hwdata;
    end
  end

  // A core reset sets bus_error at any moment, even while it is sampled here,
  // so it passes one flop before it steers the response.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error <= 1'b1;
    end else if (state == WAIT_ACK && ack) begin
      error <= bus_error;
    end
  end

endmodule
