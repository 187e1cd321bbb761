// Best point of one subset: symbol index and level codes per component
module maa_slicer (
  input  logic [1:0]         modulation,
  input  logic               subset,
  input  logic signed [10:0] sample_i,
  input  logic signed [10:0] sample_q,
  output logic [4:0]         index,
  output logic [3:0]         code_i,
  output logic [3:0]         code_q
);

  // nearest grid column and its error, 16 per level step of 2
  function automatic logic [2:0] grid(input logic signed [10:0] y, input logic wide);
    logic signed [12:0] shifted;
    shifted = 13'(y) + (wide ? 13'sd96 : 13'sd64);
    if (shifted < 0) begin
      grid = 3'd0;
    end else if (shifted[12:5] > (wide ? 8'd5 : 8'd3)) begin
      grid = wide ? 3'd5 : 3'd3;
    end else begin
      grid = shifted[7:5];
    end
  endfunction

  function automatic logic signed [12:0] grid_error(input logic signed [10:0] y, input logic [2:0] g, input logic wide);
    logic signed [12:0] level;
    level = ($signed({9'd0, g, 1'b0}) - (wide ? 13'sd5 : 13'sd3)) <<< 4;
    grid_error = 13'(y) - level;
  endfunction

  function automatic logic [2:0] neighbour(input logic [2:0] g, input logic signed [12:0] e, input logic wide);
    logic [2:0] top;
    top = wide ? 3'd5 : 3'd3;
    if (!e[12]) begin
      neighbour = (g == top) ? g - 3'd1 : g + 3'd1;
    end else begin
      neighbour = (g == 3'd0) ? 3'd1 : g - 3'd1;
    end
  endfunction

  function automatic logic [3:0] level_code(input logic [2:0] g, input logic wide);
    logic [2:0] centre;
    centre = wide ? 3'd3 : 3'd2;
    if (g >= centre) begin
      level_code = {1'b0, g - centre + 3'd1};
    end else begin
      level_code = {1'b1, centre - g};
    end
  endfunction

  logic               wide;
  logic [2:0]         grid_i;
  logic [2:0]         grid_q;
  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic [12:0]        size_i;
  logic [12:0]        size_q;
  logic               move_i;
  logic               mismatch;
  logic [2:0]         moved_i;
  logic [2:0]         moved_q;
  logic [2:0]         final_i;
  logic [2:0]         final_q;
  logic               corner;

  // QAM: nearest grid point, then the component with the larger error moves
  assign wide = modulation[0];
  assign grid_i = grid(sample_i, wide);
  assign grid_q = grid(sample_q, wide);
  assign error_i = grid_error(sample_i, grid_i, wide);
  assign error_q = grid_error(sample_q, grid_q, wide);
  assign size_i = error_i[12] ? -error_i : error_i;
  assign size_q = error_q[12] ? -error_q : error_q;
  assign move_i = size_i >= size_q;
  assign mismatch = grid_i[0] ^ grid_q[0] ^ subset;
  assign moved_i = (mismatch & move_i) ? neighbour(grid_i, error_i, wide) : grid_i;
  assign moved_q = (mismatch & ~move_i) ? neighbour(grid_q, error_q, wide) : grid_q;

  // 32QAM corners are not in the alphabet, the inner diagonal point is
  assign corner = wide & (moved_i == 3'd0 || moved_i == 3'd5) & (moved_q == 3'd0 || moved_q == 3'd5);
  assign final_i = corner ? ((moved_i == 3'd0) ? 3'd1 : 3'd4) : moved_i;
  assign final_q = corner ? ((moved_q == 3'd0) ? 3'd1 : 3'd4) : moved_q;

  // 8PSK
  logic       larger_i;
  logic [2:0] phase_even;
  logic [2:0] phase_odd;
  logic [2:0] phase;

  assign larger_i = (sample_i[10] ? -12'(sample_i) : 12'(sample_i)) >= (sample_q[10] ? -12'(sample_q) : 12'(sample_q));
  assign phase_even = larger_i ? (sample_i[10] ? 3'd4 : 3'd0) : (sample_q[10] ? 3'd6 : 3'd2);
  always_comb begin
    case ({sample_q[10], sample_i[10]})
      2'b00:   phase_odd = 3'd1;
      2'b01:   phase_odd = 3'd3;
      2'b10:   phase_odd = 3'd7;
      default: phase_odd = 3'd5;
    endcase
  end
  assign phase = subset ? phase_odd : phase_even;

  // index and codes
  always_comb begin
    case (modulation)
      2'd0: begin
        index = {4'd0, subset};
        code_i = {subset, 3'd1};
        code_q = 4'd0;
      end
      2'd1: begin
        index = {2'd0, phase};
        case (phase)
          3'd0: begin code_i = 4'b0010; code_q = 4'b0000; end
          3'd1: begin code_i = 4'b0001; code_q = 4'b0001; end
          3'd2: begin code_i = 4'b0000; code_q = 4'b0010; end
          3'd3: begin code_i = 4'b1001; code_q = 4'b0001; end
          3'd4: begin code_i = 4'b1010; code_q = 4'b0000; end
          3'd5: begin code_i = 4'b1001; code_q = 4'b1001; end
          3'd6: begin code_i = 4'b0000; code_q = 4'b1010; end
          default: begin code_i = 4'b0001; code_q = 4'b1001; end
        endcase
      end
      2'd2: begin
        index = {1'b0, final_q[1:0], final_i[1:0]};
        code_i = level_code(final_i, 1'b0);
        code_q = level_code(final_q, 1'b0);
      end
      default: begin
        if (final_q == 3'd0) begin
          index = 5'(final_i) - 5'd1;
        end else if (final_q == 3'd5) begin
          index = 5'd27 + 5'(final_i);
        end else begin
          index = 5'd4 + 5'(final_q - 3'd1) * 5'd6 + 5'(final_i);
        end
        code_i = level_code(final_i, 1'b1);
        code_q = level_code(final_q, 1'b1);
      end
    endcase
  end

endmodule
