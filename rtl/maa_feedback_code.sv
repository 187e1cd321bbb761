// Sign and magnitude code of a stored symbol's feedback, turned by the symbol rotation
module maa_feedback_code #(
  parameter int DISTANCE = 1
) (
  input  logic [1:0] modulation,
  input  logic       half,
  input  logic [5:0] entry,
  output logic [4:0] code_i,
  output logic [4:0] code_q
);

  // entry bit 5 marks a training symbol, whose bit 0 is the training bit
  logic       training;
  logic [4:0] index;
  logic [3:0] turn;

  assign training = entry[5];
  assign index = entry[4:0];
  assign turn = half ? 4'(-DISTANCE) : 4'(DISTANCE);

  // 8PSK: cos(i pi/8)
  function automatic logic [4:0] cosine_code(input logic [3:0] i);
    logic [3:0] folded;
    logic [3:0] magnitude;
    folded = (i <= 4'd8) ? i : 4'd0 - i;
    case (folded)
      4'd0:    magnitude = 4'd1;
      4'd1:    magnitude = 4'd2;
      4'd2:    magnitude = 4'd3;
      4'd3:    magnitude = 4'd4;
      4'd4:    magnitude = 4'd0;
      4'd5:    magnitude = 4'd4;
      4'd6:    magnitude = 4'd3;
      4'd7:    magnitude = 4'd2;
      default: magnitude = 4'd1;
    endcase
    cosine_code = {(i > 4'd4) && (i < 4'd12), magnitude};
  endfunction

  function automatic logic [4:0] grid_code(input logic signed [4:0] value);
    logic [4:0] size;
    size = value[4] ? 5'(-value) : 5'(value);
    grid_code = (value == '0) ? 5'd0 : {value[4], 4'((size + 5'd1) >> 1)};
  endfunction

  function automatic logic [4:0] diagonal_code(input logic signed [4:0] value, input logic marked);
    logic [4:0] size;
    size = value[4] ? 5'(-value) : 5'(value);
    if (value == '0) begin
      diagonal_code = 5'd0;
    end else if (marked) begin
      diagonal_code = {value[4], 4'd10};
    end else begin
      diagonal_code = {value[4], 4'(5'd3 + (size >> 1))};
    end
  endfunction

  // QAM point on the odd-level grid
  logic [2:0]         grid_i;
  logic [2:0]         grid_q;
  logic signed [4:0]  level_i;
  logic signed [4:0]  level_q;
  logic [2:0]         eighth;
  logic signed [4:0]  turned_i;
  logic signed [4:0]  turned_q;

  always_comb begin
    if (modulation == 2'd2) begin
      grid_i = {1'b0, index[1:0]};
      grid_q = {1'b0, index[3:2]};
    end else if (index < 5'd4) begin
      grid_i = 3'(index + 5'd1);
      grid_q = 3'd0;
    end else if (index >= 5'd28) begin
      grid_i = 3'(index - 5'd27);
      grid_q = 3'd5;
    end else begin
      grid_i = 3'((index - 5'd4) % 5'd6);
      grid_q = 3'((index - 5'd4) / 5'd6 + 5'd1);
    end
  end

  always_comb begin
    if (training) begin
      level_i = index[0] ? -5'sd1 : 5'sd1;
      level_q = '0;
    end else if (modulation == 2'd2) begin
      level_i = $signed({1'b0, grid_i, 1'b0}) - 5'sd3;
      level_q = $signed({1'b0, grid_q, 1'b0}) - 5'sd3;
    end else begin
      level_i = $signed({1'b0, grid_i, 1'b0}) - 5'sd5;
      level_q = $signed({1'b0, grid_q, 1'b0}) - 5'sd5;
    end
  end

  assign eighth = (modulation == 2'd2) ? turn[2:0] : 3'd0 - turn[2:0];

  always_comb begin
    case (eighth[2:1])
      2'd0:    begin turned_i = level_i;  turned_q = level_q;  end
      2'd1:    begin turned_i = -level_q; turned_q = level_i;  end
      2'd2:    begin turned_i = -level_i; turned_q = -level_q; end
      default: begin turned_i = level_q;  turned_q = -level_i; end
    endcase
  end

  logic [3:0] phase;

  assign phase = (training ? {index[0], 3'd0} : {index[2:0], 1'b0}) + 4'(turn + turn + turn);

  always_comb begin
    case (modulation)
      2'd0: begin
        code_i = '0;
        code_q = '0;
        case (turn[1:0])
          2'd0: code_i = {index[0], 4'd1};
          2'd1: code_q = {index[0], 4'd1};
          2'd2: code_i = {~index[0], 4'd1};
          default: code_q = {~index[0], 4'd1};
        endcase
      end
      2'd1: begin
        code_i = cosine_code(phase);
        code_q = cosine_code(phase - 4'd4);
      end
      default: begin
        if (eighth[0]) begin
          code_i = diagonal_code(turned_i - turned_q, training);
          code_q = diagonal_code(turned_i + turned_q, training);
        end else if (training) begin
          code_i = (turned_i == '0) ? 5'd0 : {turned_i[4], 4'd9};
          code_q = (turned_q == '0) ? 5'd0 : {turned_q[4], 4'd9};
        end else begin
          code_i = grid_code(turned_i);
          code_q = grid_code(turned_q);
        end
      end
    endcase
  end

endmodule
