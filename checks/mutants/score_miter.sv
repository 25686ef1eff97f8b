// One lane's score and select units against the mutated score unit
module score_miter (
  input         rst_n,
  input         scan_enable,
  input         valid_in,
  input  [44:0] centre_x_in,
  input  [44:0] centre_y_in,
  input  [4:0]  kept_x,
  input  [4:0]  kept_y,
  input  [10:0] expected_x,
  input  [10:0] expected_y,
  input  [7:0]  energy_in,
  input  [3:0]  weight_x,
  input  [3:0]  weight_y,
  input  [7:0]  penalty_in
);

  // Clock toggles on every solver step
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // Reference copy
  wire         valid_a, found_a;
  wire [399:0] score_a;
  wire [44:0]  centre_x_a, centre_y_a;
  wire [7:0]   energy_a;
  wire         cand_valid_a;
  wire [31:0]  cand_word_a;

  pset_lane_score u_score_a (
    .clk, .rst_n, .scan_enable, .valid_in, .centre_x_in, .centre_y_in, .kept_x, .kept_y,
    .expected_x, .expected_y, .energy_in, .weight_x, .weight_y, .penalty_in,
    .valid_out(valid_a), .pair_score(score_a), .found(found_a),
    .centre_x_out(centre_x_a), .centre_y_out(centre_y_a), .energy_out(energy_a)
  );

  pset_lane_select u_select_a (
    .clk, .rst_n, .scan_enable, .valid_in(valid_a), .pair_score(score_a), .found(found_a),
    .centre_x(centre_x_a), .centre_y(centre_y_a), .energy(energy_a),
    .cand_valid(cand_valid_a), .cand_word(cand_word_a)
  );

  // Mutated copy
  wire         valid_b, found_b;
  wire [399:0] score_b;
  wire [44:0]  centre_x_b, centre_y_b;
  wire [7:0]   energy_b;
  wire         cand_valid_b;
  wire [31:0]  cand_word_b;

  pset_lane_score_mutant u_score_b (
    .clk, .rst_n, .scan_enable, .valid_in, .centre_x_in, .centre_y_in, .kept_x, .kept_y,
    .expected_x, .expected_y, .energy_in, .weight_x, .weight_y, .penalty_in,
    .valid_out(valid_b), .pair_score(score_b), .found(found_b),
    .centre_x_out(centre_x_b), .centre_y_out(centre_y_b), .energy_out(energy_b)
  );

  pset_lane_select u_select_b (
    .clk, .rst_n, .scan_enable, .valid_in(valid_b), .pair_score(score_b), .found(found_b),
    .centre_x(centre_x_b), .centre_y(centre_y_b), .energy(energy_b),
    .cand_valid(cand_valid_b), .cand_word(cand_word_b)
  );

  // Start in reset
  reg [1:0] steps = 2'd0;

  always @($global_clock) if (steps != 2'd3) steps <= steps + 2'd1;

  always @* if (steps != 2'd3) assume (!rst_n);

  // Lane outputs
  always @* assert (cand_valid_a == cand_valid_b && cand_word_a == cand_word_b);

endmodule
