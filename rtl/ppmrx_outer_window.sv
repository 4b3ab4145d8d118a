// Outer-code APP datapath of one window, with both recursions, extrinsic LLRs and decisions.
module ppmrx_outer_window #(
  parameter bit STALLS = 1'b0
) (
  input  logic              clk,
  input  logic              scheduler_advance,

  // FORWARD
  input  logic [7:0]        llr_even,
  input  logic [7:0]        llr_odd,
  input  logic              forward_step,
  input  logic              forward_load,
  input  logic [2:0][10:0]  alpha_start,
  output logic [48:0]       store_write_data,
  output logic [2:0][10:0]  alpha_end,

  // BACKWARD
  input  logic [48:0]       store_read_data,
  input  logic              backward_step,
  input  logic              backward_load,
  input  logic [2:0][10:0]  beta_start,
  output logic [2:0][10:0]  beta_end,
  input  logic              decide,
  output logic [1:0][7:0]   extrinsic,
  output logic [29:0]       decisions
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

  // TRELLIS TABLES
  // Branch n = 2 s + u leaves state s = 2 u(k-1) + u(k-2).
  function automatic logic branch_c0(input int n);
    return n[0] ^ n[1];
  endfunction

  function automatic logic branch_c1(input int n);
    return n[0] ^ n[1] ^ n[2];
  endfunction

  function automatic int branch_next(input int n);
    return 2 * n[0] + n[2];
  endfunction

  // The two branches into state s' are 4 (s' mod 2) + (s' / 2) + 2 i.
  function automatic int branch_into(input int state, input int i);
    return 4 * (state % 2) + state / 2 + 2 * i;
  endfunction

  function automatic logic [9:0] branch_metric(input int n, input logic [7:0] first,
                                               input logic [7:0] second);
    return (branch_c0(n) ? 10'(signed'(first)) : 10'd0)
         + (branch_c1(n) ? 10'(signed'(second)) : 10'd0);
  endfunction

  // Metrics wrap at 12 bits. The branch metrics of a step span at most
  // 2 x 127 = 254, so state metrics differ by at most 2 x 254 + 6 = 514 two
  // steps into the trellis and by 512 + 254 + 3 = 769 next to its ends. A
  // recursion compare then spans at most 769 + 254 = 1023, and two branch
  // totals differ by at most 769 + 254 + 769 = 1792, or 1798 after the trees.
  // Both stay below 2048, and a metric relative to state 0 fits 11 bits.
  function automatic logic [10:0] metric_delta(input logic [11:0] metric_zero,
                                               input logic [1:0]  correction_zero,
                                               input logic [11:0] metric,
                                               input logic [1:0]  correction);
    logic [11:0] delta;
    delta = (metric + 12'(correction)) - (metric_zero + 12'(correction_zero));
    return delta[10:0];
  endfunction

  function automatic logic [7:0] saturate(input logic [12:0] value);
    if ($signed(value) > 13'sd127) begin
      return 8'sd127;
    end else if ($signed(value) < -13'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  // FORWARD BRANCHES
  logic [7:0]          forward_first;
  logic [7:0]          forward_second;
  logic [1:0][7:0]     forward_llr;
  logic [3:0][1:0][9:0] forward_branch;
  logic [3:0][9:0]     forward_difference;

  always_ff @(posedge clk) begin
    if (advance) begin
      forward_first <= llr_even;
      forward_second <= llr_odd;
      forward_llr <= {forward_second, forward_first};
      for (int state = 0; state < 4; state++) begin
        logic [9:0] first;
        logic [9:0] second;
        first = branch_metric(branch_into(state, 0), forward_first, forward_second);
        second = branch_metric(branch_into(state, 1), forward_first, forward_second);
        forward_branch[state] <= {second, first};
        forward_difference[state] <= first - second;
      end
    end
  end

  // ALPHA RECURSION
  // A window's start metrics are loaded in the tick before its first step,
  // so no select sits between the registers and the recursion.
  logic [3:0][11:0]    alpha_metric;
  logic [3:0][1:0]     alpha_correction;
  logic [3:0][11:0]    alpha_next_metric;
  logic [3:0][1:0]     alpha_next_correction;

  for (genvar state = 0; state < 4; state++) begin : g_alpha
    localparam int FIRST = (4 * (state % 2) + state / 2) / 2;
    localparam int SECOND = (4 * (state % 2) + state / 2 + 2) / 2;

    ppmrx_acs #(
      .WIDTH (12)
    ) u_acs (
      .metric_first      (alpha_metric[FIRST]),
      .correction_first  (alpha_correction[FIRST]),
      .metric_second     (alpha_metric[SECOND]),
      .correction_second (alpha_correction[SECOND]),
      .branch_first      (12'(signed'(forward_branch[state][0]))),
      .branch_second     (12'(signed'(forward_branch[state][1]))),
      .branch_difference (12'(signed'(forward_difference[state]))),
      .metric            (alpha_next_metric[state]),
      .correction        (alpha_next_correction[state])
    );
  end

  always_ff @(posedge clk) begin
    if (advance && forward_load) begin
      alpha_metric[0] <= 12'd0;
      for (int state = 1; state < 4; state++) begin
        alpha_metric[state] <= 12'(signed'(alpha_start[state - 1]));
      end
      alpha_correction <= '0;
    end else if (advance && forward_step) begin
      alpha_metric <= alpha_next_metric;
      alpha_correction <= alpha_next_correction;
    end
  end

  always_comb begin
    for (int state = 1; state < 4; state++) begin
      alpha_end[state - 1] = metric_delta(alpha_metric[0], alpha_correction[0],
                                          alpha_metric[state], alpha_correction[state]);
    end
  end

  assign store_write_data = {alpha_end, forward_llr};

  // BACKWARD BRANCHES
  // The two branches out of state s are 2 s and 2 s + 1.
  logic [7:0][9:0]     backward_branch;
  logic [3:0][9:0]     backward_difference;
  logic [2:0][10:0]    backward_alpha;
  logic [3:0][1:0][7:0] llr_delay;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int n = 0; n < 8; n++) begin
        backward_branch[n] <= branch_metric(n, store_read_data[7:0], store_read_data[15:8]);
      end
      for (int state = 0; state < 4; state++) begin
        backward_difference[state] <=
          branch_metric(2 * state, store_read_data[7:0], store_read_data[15:8])
          - branch_metric(2 * state + 1, store_read_data[7:0], store_read_data[15:8]);
      end
      backward_alpha <= store_read_data[48:16];
      llr_delay <= {llr_delay[2:0], store_read_data[15:0]};
    end
  end

  // BETA RECURSION
  // The start metrics of a sub-window are loaded in the tick of the previous
  // sub-window's last step, whose result goes to the end registers instead.
  logic [3:0][11:0]    beta_metric;
  logic [3:0][1:0]     beta_correction;
  logic [3:0][11:0]    beta_next_metric;
  logic [3:0][1:0]     beta_next_correction;
  logic [3:0][11:0]    beta_last_metric;
  logic [3:0][1:0]     beta_last_correction;

  for (genvar state = 0; state < 4; state++) begin : g_beta
    localparam int FIRST = 2 * ((2 * state) % 2) + (2 * state) / 4;
    localparam int SECOND = 2 * ((2 * state + 1) % 2) + (2 * state + 1) / 4;

    ppmrx_acs #(
      .WIDTH (12)
    ) u_acs (
      .metric_first      (beta_metric[FIRST]),
      .correction_first  (beta_correction[FIRST]),
      .metric_second     (beta_metric[SECOND]),
      .correction_second (beta_correction[SECOND]),
      .branch_first      (12'(signed'(backward_branch[2 * state]))),
      .branch_second     (12'(signed'(backward_branch[2 * state + 1]))),
      .branch_difference (12'(signed'(backward_difference[state]))),
      .metric            (beta_next_metric[state]),
      .correction        (beta_next_correction[state])
    );
  end

  always_ff @(posedge clk) begin
    if (advance && backward_load) begin
      beta_metric[0] <= 12'd0;
      for (int state = 1; state < 4; state++) begin
        beta_metric[state] <= 12'(signed'(beta_start[state - 1]));
      end
      beta_correction <= '0;
    end else if (advance && backward_step) begin
      beta_metric <= beta_next_metric;
      beta_correction <= beta_next_correction;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && backward_step) begin
      beta_last_metric <= beta_next_metric;
      beta_last_correction <= beta_next_correction;
    end
  end

  always_comb begin
    for (int state = 1; state < 4; state++) begin
      beta_end[state - 1] = metric_delta(beta_last_metric[0], beta_last_correction[0],
                                         beta_last_metric[state], beta_last_correction[state]);
    end
  end

  // BRANCH TOTALS
  logic [7:0][11:0]    total;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int n = 0; n < 8; n++) begin
        total[n] <= 12'(signed'(backward_branch[n]))
                  + ((n / 2) == 0 ? 12'd0 : 12'(signed'(backward_alpha[n / 2 - 1])))
                  + beta_metric[branch_next(n)]
                  + 12'(beta_correction[branch_next(n)]);
      end
    end
  end

  // TREES, FIRST LEVEL
  // Pairs (1,2) (5,6) (0,3) (4,7) serve both code bits, (1,3) (5,7) (0,2)
  // (4,6) the decision.
  function automatic int pair_branch(input int i, input int member);
    case (i)
      0: return member == 0 ? 1 : 2;
      1: return member == 0 ? 5 : 6;
      2: return member == 0 ? 0 : 3;
      3: return member == 0 ? 4 : 7;
      4: return member == 0 ? 1 : 3;
      5: return member == 0 ? 5 : 7;
      6: return member == 0 ? 0 : 2;
      default: return member == 0 ? 4 : 6;
    endcase
  endfunction

  logic [7:0][11:0]    pair_next;
  logic [7:0][11:0]    pair;

  for (genvar i = 0; i < 8; i++) begin : g_level_one
    ppmrx_max_star #(
      .WIDTH (12)
    ) u_max_star (
      .first  (total[pair_branch(i, 0)]),
      .second (total[pair_branch(i, 1)]),
      .result (pair_next[i])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pair <= pair_next;
    end
  end

  // TREES, SECOND LEVEL
  // c0 = 1 {1,2,5,6}, c0 = 0 {0,3,4,7}, c1 = 1 {1,2,4,7}, c1 = 0 {0,3,5,6},
  // u = 1 {1,3,5,7}, u = 0 {0,2,4,6}
  function automatic int tree_pair(input int i, input int member);
    case (i)
      0: return member == 0 ? 0 : 1;
      1: return member == 0 ? 2 : 3;
      2: return member == 0 ? 0 : 3;
      3: return member == 0 ? 2 : 1;
      4: return member == 0 ? 4 : 5;
      default: return member == 0 ? 6 : 7;
    endcase
  endfunction

  logic [5:0][11:0]    tree_next;
  logic [5:0][11:0]    tree;

  for (genvar i = 0; i < 6; i++) begin : g_level_two
    ppmrx_max_star #(
      .WIDTH (12)
    ) u_max_star (
      .first  (pair[tree_pair(i, 0)]),
      .second (pair[tree_pair(i, 1)]),
      .result (tree_next[i])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tree <= tree_next;
    end
  end

  // EXTRINSIC AND DECISIONS
  // The difference is registered unsaturated, and the clamp runs in the
  // write tick, which has slack in front of the bank crossbar.
  logic [1:0][12:0] extrinsic_value;

  assign extrinsic[0] = saturate(extrinsic_value[0]);
  assign extrinsic[1] = saturate(extrinsic_value[1]);

  logic [11:0] decision_difference;

  assign decision_difference = tree[4] - tree[5];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int t = 0; t < 2; t++) begin
        logic [11:0] difference;
        difference = tree[2 * t] - tree[2 * t + 1];
        extrinsic_value[t] <= 13'(signed'(difference)) - 13'(signed'(llr_delay[3][t]));
      end
      if (decide) begin
        decisions <= {decisions[28:0],
                      !decision_difference[11] && (decision_difference != '0)};
      end
    end
  end

endmodule
