// Slot and carrier schedule.
// An accepted strobe loads the carrier configuration and walks carriers 0 to 3
// in two threads. The front-end thread gives each carrier its front end (or
// decides at once that it has none) and hands the carrier over through a
// one-entry register, and the measurement thread runs sync, detector, fit and
// record on the handed-over carrier, strictly in carrier order.
module maa_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slot_pulse,
  input  logic         run,
  input  logic         bist_running,
  input  logic [3:0]   carrier_enable,
  input  logic [7:0]   carrier_modulation,
  input  logic [11:0]  carrier_tsc,
  input  logic [3:0]   window_ok,
  input  logic [19:0]  after_snapshot,

  output logic         accept,
  output logic         busy,
  output logic [15:0]  missed_slots,
  input  logic         missed_clear,
  output logic [51:0]  burst_cycles,

  output logic [2:0]   mac_owner,
  output logic [1:0]   stage_carrier,
  output logic [1:0]   stage_modulation,
  output logic [2:0]   stage_tsc,
  output logic         measure_buffer,

  output logic         frontend_start,
  output logic         frontend_abort,
  output logic         frontend_buffer,
  output logic [1:0]   frontend_carrier,
  output logic [1:0]   frontend_modulation,
  input  logic         frontend_done,
  input  logic         frontend_waiting,

  output logic         sync_start,
  input  logic         sync_done,
  input  logic         sync_ok,
  output logic         detect_start,
  input  logic         detect_done,
  output logic         fit_start,
  input  logic         fit_mac_done,
  input  logic         fit_done,
  output logic         record_start,
  output logic [3:0]   record_status,
  input  logic         record_done
);

  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_NO_WINDOW = 4'd1;
  localparam logic [3:0] STATUS_TIMEOUT   = 4'd2;
  localparam logic [3:0] STATUS_NO_SYNC   = 4'd3;
  localparam logic [3:0] STATUS_DISABLED  = 4'd4;

  localparam logic [2:0] OWNER_FRONTEND = 3'd0;
  localparam logic [2:0] OWNER_SYNC     = 3'd1;
  localparam logic [2:0] OWNER_DETECTOR = 3'd2;
  localparam logic [2:0] OWNER_FIT      = 3'd3;
  localparam logic [2:0] OWNER_NONE     = 3'd7;

  localparam logic [11:0] SAMPLE_TIMEOUT = 12'd3000;
  localparam logic [12:0] CYCLES_FULL    = 13'h1fff;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_TURN,
    FRONT_RUN
  } front_state_t;

  typedef enum logic [2:0] {
    MEASURE_IDLE,
    MEASURE_WAIT,
    MEASURE_SYNC,
    MEASURE_DETECT,
    MEASURE_FIT,
    MEASURE_RECORD
  } measure_state_t;

  // strobe acceptance
  logic accept_now;
  logic busy_before;

  // A strobe that reaches the pins together with the last record word still
  // falls in the slot, so the accept also looks at busy one cycle back.
  assign accept_now = slot_pulse && run && !bist_running && !busy && !busy_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_before <= 1'b0;
    end else begin
      busy_before <= busy;
    end
  end

  // active carrier configuration
  logic [3:0]  active_enable;
  logic [7:0]  active_modulation;
  logic [11:0] active_tsc;
  logic [3:0]  active_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_enable     <= '0;
      active_modulation <= '0;
      active_tsc        <= '0;
      active_window     <= '0;
    end else if (accept) begin
      active_enable     <= carrier_enable;
      active_modulation <= carrier_modulation;
      active_tsc        <= carrier_tsc;
      active_window     <= window_ok;
    end
  end

  // The accept cycle loads the stage registers straight from the inputs.
  logic [7:0]  config_modulation;
  logic [11:0] config_tsc;

  assign config_modulation = accept ? carrier_modulation : active_modulation;
  assign config_tsc = accept ? carrier_tsc : active_tsc;

  // sample timeout, counted from the accept
  logic [11:0] slot_cycles;
  logic        timeout_reached;

  assign timeout_reached = slot_cycles == SAMPLE_TIMEOUT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycles <= '0;
    end else if (accept) begin
      slot_cycles <= 12'd1;
    end else if (busy && !timeout_reached) begin
      slot_cycles <= slot_cycles + 12'd1;
    end
  end

  // Carriers still short of the 21 words after the snapshot that the front end reads are marked
  // one cycle before the timeout, so a later carrier whose samples come after it gets TIMEOUT too.
  logic [3:0] late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '0;
    end else if (accept) begin
      late <= '0;
    end else if (busy && slot_cycles == SAMPLE_TIMEOUT - 12'd1) begin
      for (int k = 0; k < 4; k++) begin
        late[k] <= after_snapshot[5*k +: 5] < 5'd21;
      end
    end
  end

  // thread state
  front_state_t   front_state;
  front_state_t   front_state_next;
  measure_state_t measure_state;
  measure_state_t measure_state_next;
  logic [1:0]     front_carrier;
  logic [1:0]     front_carrier_next;
  logic           front_last;
  logic [1:0]     measure_carrier;
  logic           fit_released;
  logic           handoff_valid;
  logic [3:0]     handoff_status;

  // front-end thread
  logic       datapath_free;
  logic       front_post;
  logic [3:0] front_post_status;
  logic       front_begin;
  logic       start_front_end;
  logic       stop_front_end;

  assign datapath_free = measure_state == MEASURE_WAIT
                      || measure_state == MEASURE_RECORD
                      || (measure_state == MEASURE_FIT && fit_released);

  always_comb begin
    front_state_next   = front_state;
    front_carrier_next = front_carrier;
    front_post         = 1'b0;
    front_post_status  = STATUS_OK;
    front_begin        = 1'b0;
    start_front_end    = 1'b0;
    stop_front_end     = 1'b0;

    case (front_state)
      FRONT_TURN: begin
        if (!handoff_valid) begin
          if (!active_enable[front_carrier]) begin
            front_post        = 1'b1;
            front_post_status = STATUS_DISABLED;
            front_begin       = 1'b1;
          end else if (!active_window[front_carrier]) begin
            front_post        = 1'b1;
            front_post_status = STATUS_NO_WINDOW;
            front_begin       = 1'b1;
          end else if (late[front_carrier]) begin
            front_post        = 1'b1;
            front_post_status = STATUS_TIMEOUT;
            front_begin       = 1'b1;
          end else if (datapath_free) begin
            start_front_end   = 1'b1;
            front_begin       = 1'b1;
            front_state_next  = FRONT_RUN;
          end
        end
      end
      FRONT_RUN: begin
        if (frontend_waiting && timeout_reached) begin
          stop_front_end    = 1'b1;
          front_post        = 1'b1;
          front_post_status = STATUS_TIMEOUT;
        end else if (frontend_done) begin
          front_post        = 1'b1;
          front_post_status = STATUS_OK;
        end
      end
      default: begin
      end
    endcase

    if (front_post) begin
      front_carrier_next = front_carrier + 2'd1;
      if (front_last) begin
        front_state_next = FRONT_IDLE;
      end else begin
        front_state_next = FRONT_TURN;
      end
    end

    if (accept) begin
      front_state_next   = FRONT_TURN;
      front_carrier_next = 2'd0;
    end
  end

  assign front_last = front_carrier == 2'd3;

  // measurement thread
  logic       take_handoff;
  logic       measure_advance;
  logic       begin_sync;
  logic       begin_detect;
  logic       begin_fit;
  logic       begin_record;
  logic [3:0] begin_record_status;
  logic       busy_end;

  always_comb begin
    measure_state_next  = measure_state;
    take_handoff        = 1'b0;
    measure_advance     = 1'b0;
    begin_sync          = 1'b0;
    begin_detect        = 1'b0;
    begin_fit           = 1'b0;
    begin_record        = 1'b0;
    begin_record_status = handoff_status;
    busy_end            = 1'b0;

    case (measure_state)
      MEASURE_WAIT: begin
        if (handoff_valid) begin
          take_handoff = 1'b1;
          if (handoff_status == STATUS_OK) begin
            begin_sync         = 1'b1;
            measure_state_next = MEASURE_SYNC;
          end else begin
            begin_record       = 1'b1;
            measure_state_next = MEASURE_RECORD;
          end
        end
      end
      MEASURE_SYNC: begin
        if (sync_done) begin
          if (sync_ok) begin
            begin_detect       = 1'b1;
            measure_state_next = MEASURE_DETECT;
          end else begin
            begin_record        = 1'b1;
            begin_record_status = STATUS_NO_SYNC;
            measure_state_next  = MEASURE_RECORD;
          end
        end
      end
      MEASURE_DETECT: begin
        if (detect_done) begin
          begin_fit          = 1'b1;
          measure_state_next = MEASURE_FIT;
        end
      end
      MEASURE_FIT: begin
        if (fit_done) begin
          begin_record        = 1'b1;
          begin_record_status = STATUS_OK;
          measure_state_next  = MEASURE_RECORD;
        end
      end
      MEASURE_RECORD: begin
        if (record_done) begin
          measure_advance = 1'b1;
          if (measure_carrier == 2'd3) begin
            busy_end           = 1'b1;
            measure_state_next = MEASURE_IDLE;
          end else begin
            measure_state_next = MEASURE_WAIT;
          end
        end
      end
      default: begin
      end
    endcase

    if (accept) begin
      measure_state_next = MEASURE_WAIT;
    end
  end

  // datapath owner, registered from the next state
  logic       front_running_next;
  logic       fit_released_next;
  logic [2:0] mac_owner_next;

  assign front_running_next = front_state_next == FRONT_RUN;
  assign fit_released_next = measure_state_next == MEASURE_FIT && (fit_released || fit_mac_done);

  always_comb begin
    if (front_running_next) begin
      mac_owner_next = OWNER_FRONTEND;
    end else begin
      case (measure_state_next)
        MEASURE_SYNC:   mac_owner_next = OWNER_SYNC;
        MEASURE_DETECT: mac_owner_next = OWNER_DETECTOR;
        MEASURE_FIT:    mac_owner_next = OWNER_FIT;
        default:        mac_owner_next = OWNER_NONE;
      endcase
    end
  end

  // control registers
  logic [1:0] next_measure_carrier;

  assign next_measure_carrier = accept ? 2'd0 : measure_carrier + {1'b0, measure_advance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept           <= 1'b0;
      busy             <= 1'b0;
      front_state      <= FRONT_IDLE;
      front_carrier    <= '0;
      measure_state    <= MEASURE_IDLE;
      measure_carrier  <= '0;
      fit_released     <= 1'b0;
      handoff_valid    <= 1'b0;
      handoff_status   <= STATUS_OK;
      mac_owner        <= OWNER_NONE;
      frontend_start   <= 1'b0;
      frontend_abort   <= 1'b0;
      sync_start       <= 1'b0;
      detect_start     <= 1'b0;
      fit_start        <= 1'b0;
      record_start     <= 1'b0;
      record_status    <= STATUS_OK;
      stage_carrier    <= '0;
      stage_modulation <= '0;
      stage_tsc        <= '0;
    end else begin
      accept <= accept_now;

      if (accept_now) begin
        busy <= 1'b1;
      end else if (busy_end) begin
        busy <= 1'b0;
      end

      front_state     <= front_state_next;
      front_carrier   <= front_carrier_next;
      measure_state   <= measure_state_next;
      measure_carrier <= next_measure_carrier;
      fit_released    <= fit_released_next;
      mac_owner       <= mac_owner_next;

      if (front_post) begin
        handoff_valid  <= 1'b1;
        handoff_status <= front_post_status;
      end else if (take_handoff || accept) begin
        handoff_valid <= 1'b0;
      end

      frontend_start <= start_front_end;
      frontend_abort <= stop_front_end;
      sync_start     <= begin_sync;
      detect_start   <= begin_detect;
      fit_start      <= begin_fit;
      record_start   <= begin_record;

      if (begin_record) begin
        record_status <= begin_record_status;
      end

      if (accept || measure_advance) begin
        stage_carrier    <= next_measure_carrier;
        stage_modulation <= config_modulation[2*next_measure_carrier +: 2];
        stage_tsc        <= config_tsc[3*next_measure_carrier +: 3];
      end
    end
  end

  assign measure_buffer = stage_carrier[0];

  // front-end carrier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontend_carrier    <= '0;
      frontend_modulation <= '0;
    end else if (accept || front_post) begin
      frontend_carrier    <= front_carrier_next;
      frontend_modulation <= config_modulation[2*front_carrier_next +: 2];
    end
  end

  assign frontend_buffer = frontend_carrier[0];

  // missed strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_slots <= '0;
    end else begin
      if (slot_pulse && !accept_now) begin
        if (missed_clear) begin
          missed_slots <= 16'd1;
        end else if (missed_slots != 16'hffff) begin
          missed_slots <= missed_slots + 16'd1;
        end
      end else if (missed_clear) begin
        missed_slots <= '0;
      end
    end
  end

  // burst cycle counters, one per carrier
  logic [3:0] counting;

  for (genvar k = 0; k < 4; k++) begin : g_burst_cycles
    logic [12:0] cycles;
    logic        carrier_begins;
    logic        carrier_ends;

    assign carrier_begins = front_begin && front_carrier == k;
    assign carrier_ends = record_done && measure_state == MEASURE_RECORD && measure_carrier == k;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counting[k] <= 1'b0;
        cycles      <= '0;
      end else begin
        if (accept) begin
          counting[k] <= 1'b0;
          cycles      <= '0;
        end else if (carrier_begins) begin
          counting[k] <= 1'b1;
          cycles      <= '0;
        end else if (counting[k]) begin
          if (cycles != CYCLES_FULL) begin
            cycles <= cycles + 13'd1;
          end
          if (carrier_ends) begin
            counting[k] <= 1'b0;
          end
        end
      end
    end

    assign burst_cycles[13*k +: 13] = cycles;
  end

endmodule
