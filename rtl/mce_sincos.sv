module mce_sincos (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic        [15:0] angle,
  output logic               done,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  localparam logic [14:0] QUARTER = 15'd16384;
  localparam logic [14:0] KNOT_K = 15'd6613;
  localparam logic [14:0] KNOT_L = 15'd11630;

  // interval and offset of a reduced angle
  function automatic logic [14:0] reduce(input logic [14:0] reduced);
    if (reduced < KNOT_K) begin
      reduce = {2'd0, reduced[12:0]};
    end else if (reduced < KNOT_L) begin
      reduce = {2'd1, 13'(reduced - KNOT_K)};
    end else begin
      reduce = {2'd2, 13'(reduced - KNOT_L)};
    end
  endfunction

  // radix-4 booth digits of an offset, {negative, two, one} for each of seven digits
  function automatic logic [20:0] recode(input logic [12:0] offset);
    logic [15:0] padded;
    logic [2:0]  group;
    padded = {2'b00, offset, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      group = padded[2*digit +: 3];
      recode[14 + digit] = group[2] & ~(group[1] & group[0]);
      recode[7 + digit] = (group == 3'b011) | (group == 3'b100);
      recode[digit] = group[1] ^ group[0];
    end
  endfunction

  // ((p * offset) >>> 13) + constant from the booth digits of the offset. the +1 of each
  // negated row sits in the spare bits of the correction word.
  function automatic logic signed [19:0] horner(input logic signed [18:0] p,
                                                input logic [20:0] digits,
                                                input logic signed [18:0] constant);
    logic signed [33:0] sum;
    logic signed [20:0] multiple;
    logic signed [20:0] row;
    logic [13:0]        correction;
    for (int digit = 0; digit < 7; digit++) begin
      correction[2*digit] = digits[14 + digit];
      correction[2*digit+1] = 1'b0;
    end
    sum = 34'(correction) + (34'(constant) <<< 13);
    for (int digit = 0; digit < 7; digit++) begin
      multiple = digits[7 + digit] ? 21'(p) <<< 1 : (digits[digit] ? 21'(p) : 21'sd0);
      row = digits[14 + digit] ? ~multiple : multiple;
      sum = sum + (34'(row) <<< (2 * digit));
    end
    horner = 20'(sum >>> 13);
  endfunction

  function automatic logic signed [18:0] coefficient_a(input logic [1:0] interval);
    case (interval)
      2'd0: coefficient_a = -19'sd19945;
      2'd1: coefficient_a = -19'sd13584;
      default: coefficient_a = -19'sd4788;
    endcase
  endfunction

  function automatic logic signed [18:0] coefficient_b(input logic [1:0] interval);
    case (interval)
      2'd0: coefficient_b = -19'sd647;
      2'd1: coefficient_b = -19'sd48948;
      default: coefficient_b = -19'sd73905;
    endcase
  endfunction

  function automatic logic signed [18:0] coefficient_c(input logic [1:0] interval);
    case (interval)
      2'd0: coefficient_c = 19'sd205887;
      2'd1: coefficient_c = 19'sd165852;
      default: coefficient_c = 19'sd90614;
    endcase
  endfunction

  // d with the rounding constant of the final shift folded in
  function automatic logic signed [18:0] coefficient_d(input logic [1:0] interval);
    case (interval)
      2'd0: coefficient_d = 19'sd64;
      2'd1: coefficient_d = 19'sd155354;
      default: coefficient_d = 19'sd235447;
    endcase
  endfunction

  logic [1:0]         quadrant;
  logic [13:0]        remainder;
  logic [14:0]        direct;
  logic [14:0]        mirrored;
  logic [14:0]        sine_piece;
  logic [14:0]        cosine_piece;

  logic [20:0]        sine_digits_q;
  logic [1:0]         sine_interval_q;
  logic               sine_negative_q;
  logic [20:0]        cosine_digits_q;
  logic [1:0]         cosine_interval_q;
  logic               cosine_negative_q;
  logic [4:0]         step_q;

  logic [20:0]        digits_one;
  logic [1:0]         interval_one;
  logic [20:0]        digits_two;
  logic [1:0]         interval_two;
  logic [20:0]        digits_three;
  logic [1:0]         interval_three;
  logic               negative_four;

  logic signed [18:0] horner_one_q;
  logic signed [18:0] horner_two_q;
  logic signed [19:0] horner_three;
  logic [11:0]        magnitude_q;
  logic signed [11:0] value;
  logic signed [11:0] sine_early_q;
  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;

  // quadrant reduction, cosine as the sine a quarter turn on
  assign quadrant = angle[15:14];
  assign remainder = angle[13:0];
  assign direct = {1'b0, remainder};
  assign mirrored = QUARTER - direct;
  assign sine_piece = reduce(quadrant[0] ? mirrored : direct);
  assign cosine_piece = reduce(quadrant[0] ? direct : mirrored);

  always_ff @(posedge clk) begin
    if (start) begin
      sine_digits_q <= recode(sine_piece[12:0]);
      sine_interval_q <= sine_piece[14:13];
      sine_negative_q <= quadrant[1];
      cosine_digits_q <= recode(cosine_piece[12:0]);
      cosine_interval_q <= cosine_piece[14:13];
      cosine_negative_q <= quadrant[1] ^ quadrant[0];
    end
  end

  // step_q[n] is high while stage n works on the cosine and stage n+1 on the sine, so
  // the two share one horner pipeline a cycle apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 5'd0;
    end else begin
      assert (!(start && (|step_q[3:0])));
      step_q <= {step_q[3:0], start};
    end
  end

  assign digits_one = step_q[1] ? cosine_digits_q : sine_digits_q;
  assign interval_one = step_q[1] ? cosine_interval_q : sine_interval_q;
  assign digits_two = step_q[2] ? cosine_digits_q : sine_digits_q;
  assign interval_two = step_q[2] ? cosine_interval_q : sine_interval_q;
  assign digits_three = step_q[3] ? cosine_digits_q : sine_digits_q;
  assign interval_three = step_q[3] ? cosine_interval_q : sine_interval_q;
  assign negative_four = step_q[4] ? cosine_negative_q : sine_negative_q;

  // horner steps with 18 fraction bits
  assign horner_three = horner(horner_two_q, digits_three, coefficient_d(interval_three));

  always_ff @(posedge clk) begin
    horner_one_q <= 19'(horner(coefficient_a(interval_one), digits_one, coefficient_b(interval_one)));
    horner_two_q <= 19'(horner(horner_one_q, digits_two, coefficient_c(interval_two)));
    magnitude_q <= 12'(horner_three >>> 7);
  end

  // the rounded cubic lies in [0, 2048] at every angle, so only +1.0 needs saturation
  assign value = negative_four ? -signed'(magnitude_q) : (magnitude_q[11] ? 12'sd2047 : signed'(magnitude_q));

  always_ff @(posedge clk) begin
    if (step_q[3]) begin
      sine_early_q <= value;
    end
    if (step_q[4]) begin
      cosine_q <= value;
      sine_q <= sine_early_q;
    end
  end

  // done is high in the cycle in which cosine and sine are written
  assign done = step_q[4];
  assign cosine = cosine_q;
  assign sine = sine_q;

endmodule
