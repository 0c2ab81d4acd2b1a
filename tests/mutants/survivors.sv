// Proofs that two surviving mutants change no output
// Sign-off's own proofs of mutants 6 and 25 stop at their CPU limits on the
// whole design. Each module here takes the register that feeds the mutated
// comparison as a free input, so the proof covers every value that register
// can hold, reachable or not. It compares the package's clamp with the
// mutated comparison written out beside it.

// Mutant 6: bit 14 of the lane's output rounding stuck at 1 in the compare
// 'value < -2048' of sat12. output_q is (z + 1) >>> 1 of the 16-bit z7_q
// register, as in the lane.
module survivor6 (
  input  logic signed [15:0] z,
  output logic               same
);
  import pnc_pkg::*;

  logic signed [16:0] output_q;
  logic signed [47:0] value;
  logic signed [47:0] value_mutated;
  logic signed [11:0] clamped;
  logic signed [11:0] clamped_mutated;

  assign output_q = (17'(z) + 17'sd1) >>> 1;
  assign value = 48'(output_q);

  always_comb begin
    value_mutated = value;
    value_mutated[14] = 1'b1;
  end

  assign clamped = sat12(value);
  assign clamped_mutated = (value > 48'sd2047) ? 12'sh7ff :
                           (value_mutated < -48'sd2048) ? 12'sh800 : value[11:0];
  assign same = (clamped == clamped_mutated);
endmodule

// The same comparison on a free 17-bit output_q, which the lane's rounding
// never gives below -16,384. The proof must fail here: it shows that the
// range of the rounding, not the comparison alone, hides mutant 6.
module survivor6_free (
  input  logic signed [16:0] output_q,
  output logic               same
);
  import pnc_pkg::*;

  logic signed [47:0] value;
  logic signed [47:0] value_mutated;

  assign value = 48'(output_q);

  always_comb begin
    value_mutated = value;
    value_mutated[14] = 1'b1;
  end

  assign same = (sat12(value) == ((value > 48'sd2047) ? 12'sh7ff :
                                  (value_mutated < -48'sd2048) ? 12'sh800 : value[11:0]));
endmodule

// Mutant 25: bit 9 of the tap update's updated_i inverted in the compare
// 'value < -32768' of sat16. updated_i is a 20-bit sum.
module survivor25 #(
  parameter int BIT = 9
) (
  input  logic signed [19:0] updated_i,
  output logic               same
);
  import pnc_pkg::*;

  logic signed [47:0] value;
  logic signed [47:0] value_mutated;

  assign value = 48'(updated_i);

  always_comb begin
    value_mutated = value;
    value_mutated[BIT] = ~value[BIT];
  end

  assign same = (sat16(value) == ((value > 48'sd32767) ? 16'sh7fff :
                                  (value_mutated < -48'sd32768) ? 16'sh8000 : value[15:0]));
endmodule
