// Best point of both subsets: symbol index and level codes per component.
// For QAM the nearest grid point is the best point of its own subset, and the
// best point of the other subset is that point with one component moved, so
// the grid search and the error compare are shared by both subsets.
module maa_slicer (
  input  logic [1:0]         modulation,
  input  logic signed [10:0] sample_i,
  input  logic signed [10:0] sample_q,
  output logic [9:0]         index,
  output logic [7:0]         code_i,
  output logic [7:0]         code_q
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

  // 32QAM corners are not in the alphabet, the inner diagonal point is
  function automatic logic [5:0] alphabet_point(input logic [2:0] g_i, input logic [2:0] g_q, input logic wide);
    logic corner;
    corner = wide & (g_i == 3'd0 || g_i == 3'd5) & (g_q == 3'd0 || g_q == 3'd5);
    alphabet_point[5:3] = corner ? ((g_i == 3'd0) ? 3'd1 : 3'd4) : g_i;
    alphabet_point[2:0] = corner ? ((g_q == 3'd0) ? 3'd1 : 3'd4) : g_q;
  endfunction

  logic               wide;
  logic [2:0]         grid_i;
  logic [2:0]         grid_q;
  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic [12:0]        size_i;
  logic [12:0]        size_q;
  logic               move_i;
  logic               parity;
  logic [2:0]         moved_i;
  logic [2:0]         moved_q;
  logic [5:0]         near_point;
  logic [5:0]         moved_point;
  logic [5:0]         point [2];

  // QAM: nearest grid point, and the other subset's point by moving the
  // component with the larger error
  assign wide = modulation[0];
  assign grid_i = grid(sample_i, wide);
  assign grid_q = grid(sample_q, wide);
  assign error_i = grid_error(sample_i, grid_i, wide);
  assign error_q = grid_error(sample_q, grid_q, wide);
  assign size_i = error_i[12] ? -error_i : error_i;
  assign size_q = error_q[12] ? -error_q : error_q;
  assign move_i = size_i >= size_q;
  assign parity = grid_i[0] ^ grid_q[0];
  assign moved_i = move_i ? neighbour(grid_i, error_i, wide) : grid_i;
  assign moved_q = move_i ? grid_q : neighbour(grid_q, error_q, wide);

  assign near_point = alphabet_point(grid_i, grid_q, wide);
  assign moved_point = alphabet_point(moved_i, moved_q, wide);
  assign point[0] = parity ? moved_point : near_point;
  assign point[1] = parity ? near_point : moved_point;

  // 8PSK
  logic       larger_i;
  logic [2:0] phase_even;
  logic [2:0] phase_odd;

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

  // index and codes per subset
  for (genvar p = 0; p < 2; p++) begin : g_subset
    logic [2:0] final_i;
    logic [2:0] final_q;
    logic [2:0] phase;

    assign final_i = point[p][5:3];
    assign final_q = point[p][2:0];
    assign phase = p ? phase_odd : phase_even;

    always_comb begin
      case (modulation)
        2'd0: begin
          index[5*p +: 5] = 5'(p);
          code_i[4*p +: 4] = {p[0], 3'd1};
          code_q[4*p +: 4] = 4'd0;
        end
        2'd1: begin
          index[5*p +: 5] = {2'd0, phase};
          case (phase)
            3'd0: begin code_i[4*p +: 4] = 4'b0010; code_q[4*p +: 4] = 4'b0000; end
            3'd1: begin code_i[4*p +: 4] = 4'b0001; code_q[4*p +: 4] = 4'b0001; end
            3'd2: begin code_i[4*p +: 4] = 4'b0000; code_q[4*p +: 4] = 4'b0010; end
            3'd3: begin code_i[4*p +: 4] = 4'b1001; code_q[4*p +: 4] = 4'b0001; end
            3'd4: begin code_i[4*p +: 4] = 4'b1010; code_q[4*p +: 4] = 4'b0000; end
            3'd5: begin code_i[4*p +: 4] = 4'b1001; code_q[4*p +: 4] = 4'b1001; end
            3'd6: begin code_i[4*p +: 4] = 4'b0000; code_q[4*p +: 4] = 4'b1010; end
            default: begin code_i[4*p +: 4] = 4'b0001; code_q[4*p +: 4] = 4'b1001; end
          endcase
        end
        2'd2: begin
          index[5*p +: 5] = {1'b0, final_q[1:0], final_i[1:0]};
          code_i[4*p +: 4] = level_code(final_i, 1'b0);
          code_q[4*p +: 4] = level_code(final_q, 1'b0);
        end
        default: begin
          if (final_q == 3'd0) begin
            index[5*p +: 5] = 5'(final_i) - 5'd1;
          end else if (final_q == 3'd5) begin
            index[5*p +: 5] = 5'd27 + 5'(final_i);
          end else begin
            index[5*p +: 5] = 5'd4 + 5'(final_q - 3'd1) * 5'd6 + 5'(final_i);
          end
          code_i[4*p +: 4] = level_code(final_i, 1'b1);
          code_q[4*p +: 4] = level_code(final_q, 1'b1);
        end
      endcase
    end
  end

endmodule
