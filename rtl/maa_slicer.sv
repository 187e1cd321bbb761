// Best point of both subsets: point and level codes per component.
// For QAM the nearest grid point is the best point of its own subset, and the
// best point of the other subset is that point with one component moved, so
// the grid search and the error compare are shared by both subsets. The three
// candidates (nearest, I moved, Q moved) are coded from the sample in parallel
// with the error compare, which then only steers the final select.
module maa_slicer (
  input  logic [1:0]         modulation,
  input  logic signed [10:0] sample_i,
  input  logic signed [10:0] sample_q,
  output logic [11:0]        point,
  output logic [7:0]         code_i,
  output logic [7:0]         code_q
);

  localparam int NEAR = 0;
  localparam int MOVE_I = 1;
  localparam int MOVE_Q = 2;

  function automatic logic [2:0] neighbour(input logic [2:0] g, input logic negative, input logic wide);
    logic [2:0] top;
    top = wide ? 3'd5 : 3'd3;
    if (!negative) begin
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
  logic signed [10:0] sample [2];
  logic [2:0]         grid [2];
  logic [2:0]         moved [2];
  logic [10:0]        size [2];

  assign wide = modulation[0];
  assign sample[0] = sample_i;
  assign sample[1] = sample_q;

  // Nearest grid column and the size of its error, per component. Outside
  // the grid (beyond the outer decision levels at 64 or 96) the error is
  // measured from the outer level at 48 or 80, inside it is the distance of
  // the low five bits from the cell centre.
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [11:0] outer;
    logic signed [11:0] limit;
    logic               below;
    logic               above;
    logic [2:0]         inner;
    logic               negative;
    logic [11:0]        size_below;
    logic [11:0]        size_above;
    logic [4:0]         size_inner;

    assign outer = wide ? 12'sd80 : 12'sd48;
    assign limit = wide ? 12'sd96 : 12'sd64;
    assign below = 12'(sample[c]) < -limit;
    assign above = 12'(sample[c]) >= limit;
    assign inner = sample[c][7:5] + (wide ? 3'd3 : 3'd2);
    assign size_below = -12'(sample[c]) - outer;
    assign size_above = 12'(sample[c]) - outer;
    assign size_inner = sample[c][4] ? {1'b0, sample[c][3:0]} : 5'd16 - 5'(sample[c][3:0]);

    assign grid[c] = below ? 3'd0 : (above ? (wide ? 3'd5 : 3'd3) : inner);
    assign negative = below | (!above & !sample[c][4]);
    assign moved[c] = neighbour(grid[c], negative, wide);
    assign size[c] = below ? size_below[10:0] : (above ? size_above[10:0] : 11'(size_inner));
  end

  // candidate points and their codes
  logic [5:0] candidate [3];
  logic [3:0] candidate_i [3];
  logic [3:0] candidate_q [3];

  assign candidate[NEAR] = alphabet_point(grid[0], grid[1], wide);
  assign candidate[MOVE_I] = alphabet_point(moved[0], grid[1], wide);
  assign candidate[MOVE_Q] = alphabet_point(grid[0], moved[1], wide);

  for (genvar o = 0; o < 3; o++) begin : g_candidate
    assign candidate_i[o] = level_code(candidate[o][5:3], wide);
    assign candidate_q[o] = level_code(candidate[o][2:0], wide);
  end

  // the component with the larger error moves
  logic move_i;
  logic parity;

  assign move_i = size[0] >= size[1];
  assign parity = grid[0][0] ^ grid[1][0];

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

  // Point and codes per subset. The point is the symbol index for GMSK and
  // 8PSK and the grid column and row for QAM, whose index is formed in the
  // next stage to keep the slicer path short. Subset 0 takes the moved point
  // when the nearest one has odd parity, subset 1 when it has even parity.
  for (genvar p = 0; p < 2; p++) begin : g_subset
    logic       use_moved;
    logic [1:0] option;
    logic [2:0] phase;

    assign use_moved = parity ^ p[0];
    assign option = !use_moved ? 2'(NEAR) : (move_i ? 2'(MOVE_I) : 2'(MOVE_Q));
    assign phase = p ? phase_odd : phase_even;

    always_comb begin
      case (modulation)
        2'd0: begin
          point[6*p +: 6] = 6'(p);
          code_i[4*p +: 4] = {p[0], 3'd1};
          code_q[4*p +: 4] = 4'd0;
        end
        2'd1: begin
          point[6*p +: 6] = {3'd0, phase};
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
        default: begin
          point[6*p +: 6] = candidate[option];
          code_i[4*p +: 4] = candidate_i[option];
          code_q[4*p +: 4] = candidate_q[option];
        end
      endcase
    end
  end

endmodule
