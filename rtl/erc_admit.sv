module erc_admit (
  input  logic [3:0]  candidate_estimate,
  input  logic [15:0] victim_counts,
  input  logic        victim_invalid,
  input  logic        miss,
  output logic        admit
);

  logic [3:0] above;
  logic       greater;

  // The compare's end stays a net, because the ECO revision's tie term joins it there. Synthesis
  // had otherwise folded it into the gate with the miss.
  (* keep *) logic compare;

  // the estimate beats the minimum exactly when it beats one of the four
  for (genvar row = 0; row < 4; row++) begin : g_row
    assign above[row] = candidate_estimate > victim_counts[4*row +: 4];
  end

  assign greater = |above;
  assign compare = victim_invalid | greater;
  assign admit = miss & compare;

endmodule
