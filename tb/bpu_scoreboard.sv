// Cycle-by-cycle comparison of the eyre_bpu outputs with the model.
module bpu_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  longint       cycle,
  input  logic         dut_ifu_valid,
  input  logic [127:0] dut_ifu_target,
  input  logic         dut_ifu_squash_valid,
  input  logic [6:0]   dut_ifu_squash_idx,
  input  logic         dut_be_credit,
  input  logic         model_ifu_valid,
  input  logic [127:0] model_ifu_target,
  input  logic         model_ifu_squash_valid,
  input  logic [6:0]   model_ifu_squash_idx,
  input  logic         model_be_credit,
  output int           mismatches,
  output longint       first_mismatch_cycle
);

  localparam int PRINT_LIMIT = 12;

  initial begin
    mismatches = 0;
    first_mismatch_cycle = -1;
  end

  function automatic string target_text(logic [127:0] t);
    return $sformatf("start=%h next=%h idx=%0d end=%0d taken=%0d type=%0d mask=%h source=%0d error=%0d",
                     t[46:0], t[93:47], t[100:94], t[104:101], t[105], t[108:106], t[124:109],
                     t[126:125], t[127]);
  endfunction

  task automatic report(longint when, string name, string expected, string got);
    if (mismatches == 0) first_mismatch_cycle = when;
    mismatches++;
    if (mismatches <= PRINT_LIMIT)
      $display("MISMATCH cycle %0d %s expected %s got %s", when, name, expected, got);
  endtask

  // SAMPLE AT THE FALLING EDGE
  bit           held = 1'b0;
  longint       held_cycle;
  logic         dut_valid_held, dut_squash_held, dut_credit_held;
  logic [127:0] dut_target_held;
  logic [6:0]   dut_idx_held;
  logic         model_valid_held, model_squash_held, model_credit_held;
  logic [127:0] model_target_held;
  logic [6:0]   model_idx_held;

  always @(negedge clk) begin
    held = enable;
    held_cycle = cycle;
    dut_valid_held = dut_ifu_valid;
    dut_target_held = dut_ifu_target;
    dut_squash_held = dut_ifu_squash_valid;
    dut_idx_held = dut_ifu_squash_idx;
    dut_credit_held = dut_be_credit;
    model_valid_held = model_ifu_valid;
    model_target_held = model_ifu_target;
    model_squash_held = model_ifu_squash_valid;
    model_idx_held = model_ifu_squash_idx;
    model_credit_held = model_be_credit;
  end

  // JUDGE AT THE RISING EDGE
  // A cycle is judged at the edge that ends it, since rst_n for that edge changes at the falling edge
  // where the sample is taken. The logic drives every output in cycle a, the first cycle with rst_n low,
  // and the data outputs in cycle a + 1 too. After power-on it does so from an arbitrary state, so these
  // outputs are not compared there.
  logic rst_n_before = 1'b1;           // rst_n at the previous rising edge
  bit   after_cycle_a = 1'b0;          // the cycle ending now is cycle a + 1

  always @(posedge clk) begin
    automatic bit cycle_a = !rst_n && rst_n_before;
    automatic bit judge_valid = held && !cycle_a;
    automatic bit judge_data = judge_valid && !after_cycle_a;

    if (judge_valid && dut_valid_held !== model_valid_held)
      report(held_cycle, "ifu_valid", $sformatf("%b", model_valid_held), $sformatf("%b", dut_valid_held));
    if (judge_data && dut_target_held !== model_target_held)
      report(held_cycle, "ifu_target", target_text(model_target_held), target_text(dut_target_held));
    if (judge_valid && dut_squash_held !== model_squash_held)
      report(held_cycle, "ifu_squash_valid", $sformatf("%b", model_squash_held), $sformatf("%b", dut_squash_held));
    if (judge_data && dut_idx_held !== model_idx_held)
      report(held_cycle, "ifu_squash_idx", $sformatf("%0d", model_idx_held), $sformatf("%0d", dut_idx_held));
    if (judge_valid && dut_credit_held !== model_credit_held)
      report(held_cycle, "be_credit", $sformatf("%b", model_credit_held), $sformatf("%b", dut_credit_held));

    held = 1'b0;
    after_cycle_a = cycle_a;
    rst_n_before = rst_n;
  end

endmodule
