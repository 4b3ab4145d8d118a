// Inner branch metrics, pair reduction G and the recursion's branch differences.
module ppmrx_inner_branch #(
  parameter bit STALLS = 1'b0,
  parameter bit BACKWARD = 1'b0
) (
  input  logic                 clk,
  input  logic                 scheduler_advance,
  input  logic [3:0]           scale,
  input  logic [31:0]          word,
  input  logic [2:0][7:0]      llr,
  output logic [15:0][10:0]    branch,
  output logic [3:0][10:0]     reduced,
  output logic [1:0][11:0]     difference
);

  // ADVANCE
  // Tied high here unless the three-window scheduler can stall the module,
  // because synthesis keeps the module and carries no constant into it.
  logic advance;

  if (STALLS) begin : g_stalls
    assign advance = scheduler_advance;
  end else begin : g_no_stalls
    assign advance = 1'b1;
  end

  // BRANCH TABLE
  // Branch n = 8 q + 4 b0 + 2 b1 + b2 sends slot 4 a0 + 2 a1 + a2.
  function automatic logic [2:0] branch_slot(input int n);
    logic q;
    logic a0;
    logic a1;
    logic a2;
    q = n[3];
    a0 = q ^ n[2];
    a1 = a0 ^ n[1];
    a2 = a1 ^ n[0];
    return {a0, a1, a2};
  endfunction

  // Member i of G(q, q') for (b0, b1) = 00, 01, 10, 11.
  function automatic int group_member(input int q, input int q_next, input int i);
    int b0;
    int b1;
    int b2;
    b0 = i / 2;
    b1 = i % 2;
    b2 = q ^ q_next ^ b0 ^ b1;
    return 8 * q + 4 * b0 + 2 * b1 + b2;
  endfunction

  logic [7:0][7:0]    slot_metric;
  logic [7:0][10:0]   llr_sum;
  logic [15:0][10:0]  branch_next;
  logic [7:0][10:0]   pair_next;
  logic [7:0][10:0]   pair;
  logic [3:0][10:0]   reduced_next;
  logic [3:0][10:0]   group;

  // SLOT METRICS AND BRANCH SUMS
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_metric[k] = word[4*k +: 4] * scale;
    end
    for (int b = 0; b < 8; b++) begin
      llr_sum[b] = (b[2] ? 11'(signed'(llr[0])) : 11'd0)
                 + (b[1] ? 11'(signed'(llr[1])) : 11'd0)
                 + (b[0] ? 11'(signed'(llr[2])) : 11'd0);
    end
    for (int n = 0; n < 16; n++) begin
      branch_next[n] = 11'(slot_metric[branch_slot(n)]) + llr_sum[n % 8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      branch <= branch_next;
    end
  end

  // PAIR REDUCTION, FIRST LEVEL
  for (genvar key = 0; key < 4; key++) begin : g_first_level
    for (genvar half = 0; half < 2; half++) begin : g_half
      ppmrx_max_star #(
        .WIDTH (11)
      ) u_max_star (
        .first  (branch[group_member(key / 2, key % 2, 2 * half)]),
        .second (branch[group_member(key / 2, key % 2, 2 * half + 1)]),
        .result (pair_next[2 * key + half])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pair <= pair_next;
    end
  end

  // PAIR REDUCTION, SECOND LEVEL
  for (genvar key = 0; key < 4; key++) begin : g_second_level
    ppmrx_max_star #(
      .WIDTH (11)
    ) u_max_star (
      .first  (pair[2 * key]),
      .second (pair[2 * key + 1]),
      .result (reduced_next[key])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      group <= reduced_next;
    end
  end

  // RECURSION DIFFERENCES
  // group[2 q + q'] holds G(q, q'). The forward recursion into q' compares
  // G(0, q') with G(1, q'), the backward one out of q compares G(q, 0) with
  // G(q, 1).
  always_ff @(posedge clk) begin
    if (advance) begin
      reduced <= group;
      for (int i = 0; i < 2; i++) begin
        if (BACKWARD) begin
          difference[i] <= 12'(signed'(group[2 * i])) - 12'(signed'(group[2 * i + 1]));
        end else begin
          difference[i] <= 12'(signed'(group[i])) - 12'(signed'(group[2 + i]));
        end
      end
    end
  end

endmodule
