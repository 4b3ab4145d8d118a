// Inner-code APP datapath of one window, with both recursions and the extrinsic trees.
module ppmrx_inner_window #(
  parameter bit STALLS = 1'b0
) (
  input  logic             clk,
  input  logic             scheduler_advance,
  input  logic [3:0]       scale,
  input  logic             first_pass,

  // FORWARD
  input  logic             forward_arrive,
  input  logic [1:0]       forward_phase,
  input  logic [7:0]       llr_even,
  input  logic [7:0]       llr_odd,
  input  logic [31:0]      forward_word,
  input  logic             forward_step,
  input  logic             forward_load,
  input  logic [10:0]      alpha_start,
  output logic [34:0]      store_write_data,
  output logic [10:0]      alpha_end,

  // BACKWARD
  input  logic [34:0]      store_read_data,
  input  logic [31:0]      backward_word,
  input  logic             backward_step,
  input  logic             backward_load,
  input  logic [10:0]      beta_start,
  output logic [10:0]      beta_end,
  input  logic [1:0]       write_phase,
  output logic [7:0]       write_even,
  output logic [7:0]       write_odd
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

  // Metrics wrap at 12 bits. The four reduced branches G of a symbol span at
  // most 225 + 127 + 6 = 358, so the two state metrics differ by at most 361
  // after a step and by 512 at the trellis start. A recursion compare then
  // spans at most 512 + 358 = 870, and two branch totals differ by at most
  // 512 + 606 + 361 = 1479, or 1488 after the trees. Both stay below 2048, and
  // a metric relative to state 0 fits 11 bits.
  function automatic logic [10:0] metric_delta(input logic [11:0] metric_zero,
                                               input logic [1:0]  correction_zero,
                                               input logic [11:0] metric_one,
                                               input logic [1:0]  correction_one);
    logic [11:0] delta;
    delta = (metric_one + 12'(correction_one)) - (metric_zero + 12'(correction_zero));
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

  // FORWARD ASSEMBLY
  // Two symbols arrive as six LLRs over three cycles, two per cycle.
  logic [7:0]         held_first;
  logic [7:0]         held_second;
  logic [2:0][7:0]    forward_llr;
  logic [31:0]        forward_symbol;
  logic [2:0][7:0]    assembled;

  always_comb begin
    if (forward_phase == 2'd1) begin
      assembled = {llr_even, held_second, held_first};
    end else begin
      assembled = {llr_odd, llr_even, held_first};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (forward_arrive) begin
        case (forward_phase)
          2'd0: begin
            held_first <= llr_even;
            held_second <= llr_odd;
          end
          2'd1: begin
            held_first <= llr_odd;
          end
          default: ;
        endcase
      end
      forward_llr <= first_pass ? '0 : assembled;
      forward_symbol <= forward_word;
    end
  end

  // FORWARD BRANCHES
  logic [3:0][10:0]   forward_group;
  logic [1:0][11:0]   forward_difference;

  ppmrx_inner_branch #(
    .STALLS (STALLS),
    .BACKWARD (1'b0)
  ) u_forward_branch (
    .clk        (clk),
    .scheduler_advance (advance),
    .scale      (scale),
    .word       (forward_symbol),
    .llr        (forward_llr),
    .branch     (),
    .reduced    (forward_group),
    .difference (forward_difference)
  );

  logic [3:0][2:0][7:0] forward_llr_delay;

  always_ff @(posedge clk) begin
    if (advance) begin
      forward_llr_delay <= {forward_llr_delay[2:0], forward_llr};
    end
  end

  // ALPHA RECURSION
  // A window's start metrics are loaded in the tick before its first step,
  // so no select sits between the registers and the recursion.
  logic [1:0][11:0]   alpha_metric;
  logic [1:0][1:0]    alpha_correction;
  logic [1:0][11:0]   alpha_next_metric;
  logic [1:0][1:0]    alpha_next_correction;

  for (genvar state = 0; state < 2; state++) begin : g_alpha
    ppmrx_acs #(
      .WIDTH (12)
    ) u_acs (
      .metric_first      (alpha_metric[0]),
      .correction_first  (alpha_correction[0]),
      .metric_second     (alpha_metric[1]),
      .correction_second (alpha_correction[1]),
      .branch_first      (12'(signed'(forward_group[state]))),
      .branch_second     (12'(signed'(forward_group[2 + state]))),
      .branch_difference (forward_difference[state]),
      .metric            (alpha_next_metric[state]),
      .correction        (alpha_next_correction[state])
    );
  end

  always_ff @(posedge clk) begin
    if (advance && forward_load) begin
      alpha_metric <= {12'(signed'(alpha_start)), 12'd0};
      alpha_correction <= '0;
    end else if (advance && forward_step) begin
      alpha_metric <= alpha_next_metric;
      alpha_correction <= alpha_next_correction;
    end
  end

  assign alpha_end = metric_delta(alpha_metric[0], alpha_correction[0],
                                  alpha_metric[1], alpha_correction[1]);
  assign store_write_data = {alpha_end, forward_llr_delay[3]};

  // BACKWARD INPUT
  logic [31:0]        backward_symbol;
  logic [2:0][7:0]    backward_llr;
  logic [10:0]        backward_alpha;

  always_ff @(posedge clk) begin
    if (advance) begin
      backward_symbol <= backward_word;
      backward_llr <= store_read_data[23:0];
      backward_alpha <= store_read_data[34:24];
    end
  end

  // BACKWARD BRANCHES
  logic [15:0][10:0]  backward_branch;
  logic [3:0][10:0]   backward_group;
  logic [1:0][11:0]   backward_difference;

  ppmrx_inner_branch #(
    .STALLS (STALLS),
    .BACKWARD (1'b1)
  ) u_backward_branch (
    .clk        (clk),
    .scheduler_advance (advance),
    .scale      (scale),
    .word       (backward_symbol),
    .llr        (backward_llr),
    .branch     (backward_branch),
    .reduced    (backward_group),
    .difference (backward_difference)
  );

  logic [2:0][15:0][10:0] branch_delay;
  logic [3:0][10:0]       alpha_delay;
  logic [7:0][2:0][7:0]   llr_delay;

  always_ff @(posedge clk) begin
    if (advance) begin
      branch_delay <= {branch_delay[1:0], backward_branch};
      alpha_delay <= {alpha_delay[2:0], backward_alpha};
      llr_delay <= {llr_delay[6:0], backward_llr};
    end
  end

  // BETA RECURSION
  // Start metrics of a sub-window are loaded in the idle tick that follows
  // the previous sub-window's last step.
  logic [1:0][11:0]   beta_metric;
  logic [1:0][1:0]    beta_correction;
  logic [1:0][11:0]   beta_next_metric;
  logic [1:0][1:0]    beta_next_correction;

  for (genvar state = 0; state < 2; state++) begin : g_beta
    ppmrx_acs #(
      .WIDTH (12)
    ) u_acs (
      .metric_first      (beta_metric[0]),
      .correction_first  (beta_correction[0]),
      .metric_second     (beta_metric[1]),
      .correction_second (beta_correction[1]),
      .branch_first      (12'(signed'(backward_group[2 * state]))),
      .branch_second     (12'(signed'(backward_group[2 * state + 1]))),
      .branch_difference (backward_difference[state]),
      .metric            (beta_next_metric[state]),
      .correction        (beta_next_correction[state])
    );
  end

  always_ff @(posedge clk) begin
    if (advance && backward_load) begin
      beta_metric <= {12'(signed'(beta_start)), 12'd0};
      beta_correction <= '0;
    end else if (advance && backward_step) begin
      beta_metric <= beta_next_metric;
      beta_correction <= beta_next_correction;
    end
  end

  assign beta_end = metric_delta(beta_metric[0], beta_correction[0],
                                 beta_metric[1], beta_correction[1]);

  // BRANCH TOTALS
  // M(n) = alpha(q) + g(n) + beta(q'), with alpha taken relative to state 0
  // and beta left in wrap-around form.
  logic [15:0][11:0]  total;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int n = 0; n < 16; n++) begin
        logic q;
        logic q_next;
        q = n[3];
        q_next = n[3] ^ n[2] ^ n[1] ^ n[0];
        total[n] <= 12'(signed'(branch_delay[2][n]))
                  + (q ? 12'(signed'(alpha_delay[3])) : 12'd0)
                  + beta_metric[q_next]
                  + 12'(beta_correction[q_next]);
      end
    end
  end

  // EXTRINSIC TREES, FIRST LEVEL
  // Adjacent pairs serve the b0 and b1 trees, pairs two apart the b2 trees.
  logic [7:0][11:0]   adjacent_next;
  logic [7:0][11:0]   strided_next;
  logic [7:0][11:0]   adjacent;
  logic [7:0][11:0]   strided;

  for (genvar i = 0; i < 8; i++) begin : g_level_one
    ppmrx_max_star #(
      .WIDTH (12)
    ) u_adjacent (
      .first  (total[2 * i]),
      .second (total[2 * i + 1]),
      .result (adjacent_next[i])
    );

    // strided[2 j + v] pairs branches 4 j + v and 4 j + v + 2
    ppmrx_max_star #(
      .WIDTH (12)
    ) u_strided (
      .first  (total[4 * (i / 2) + (i % 2)]),
      .second (total[4 * (i / 2) + (i % 2) + 2]),
      .result (strided_next[i])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      adjacent <= adjacent_next;
      strided <= strided_next;
    end
  end

  // EXTRINSIC TREES, SECOND LEVEL
  // quad[4 t + 2 v + h] is half h of the tree for b_t = v.
  logic [11:0][11:0]  quad_first;
  logic [11:0][11:0]  quad_second;
  logic [11:0][11:0]  quad_next;
  logic [11:0][11:0]  quad;

  always_comb begin
    // b0 = 0: 0-3 and 8-11, b0 = 1: 4-7 and 12-15
    quad_first[0] = adjacent[0];
    quad_second[0] = adjacent[1];
    quad_first[1] = adjacent[4];
    quad_second[1] = adjacent[5];
    quad_first[2] = adjacent[2];
    quad_second[2] = adjacent[3];
    quad_first[3] = adjacent[6];
    quad_second[3] = adjacent[7];
    // b1 = 0: 0 1 4 5 and 8 9 12 13, b1 = 1: 2 3 6 7 and 10 11 14 15
    quad_first[4] = adjacent[0];
    quad_second[4] = adjacent[2];
    quad_first[5] = adjacent[4];
    quad_second[5] = adjacent[6];
    quad_first[6] = adjacent[1];
    quad_second[6] = adjacent[3];
    quad_first[7] = adjacent[5];
    quad_second[7] = adjacent[7];
    // b2 = 0: even branches, b2 = 1: odd branches
    quad_first[8] = strided[0];
    quad_second[8] = strided[2];
    quad_first[9] = strided[4];
    quad_second[9] = strided[6];
    quad_first[10] = strided[1];
    quad_second[10] = strided[3];
    quad_first[11] = strided[5];
    quad_second[11] = strided[7];
  end

  for (genvar i = 0; i < 12; i++) begin : g_level_two
    ppmrx_max_star #(
      .WIDTH (12)
    ) u_max_star (
      .first  (quad_first[i]),
      .second (quad_second[i]),
      .result (quad_next[i])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      quad <= quad_next;
    end
  end

  // EXTRINSIC TREES, THIRD LEVEL
  // tree[2 t + v] is the eight-input max* over branches with b_t = v.
  logic [5:0][11:0]   tree_next;
  logic [5:0][11:0]   tree;

  for (genvar i = 0; i < 6; i++) begin : g_level_three
    ppmrx_max_star #(
      .WIDTH (12)
    ) u_max_star (
      .first  (quad[2 * i]),
      .second (quad[2 * i + 1]),
      .result (tree_next[i])
    );
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tree <= tree_next;
    end
  end

  // EXTRINSIC OUTPUT
  // The difference is registered unsaturated, and the clamp runs in the
  // write tick, which has slack in front of the bank crossbar.
  logic [2:0][12:0]   extrinsic;
  logic [12:0]        hold_third;
  logic [1:0][12:0]   hold_pair;
  logic [12:0]        even_value;
  logic [12:0]        odd_value;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int t = 0; t < 3; t++) begin
        logic [11:0] difference;
        difference = tree[2 * t + 1] - tree[2 * t];
        extrinsic[t] <= 13'(signed'(difference)) - 13'(signed'(llr_delay[7][t]));
      end
    end
  end

  // WRITE PAIRS
  // Symbol 2m+1 arrives first and writes bits 6m+4, 6m+5. Symbol 2m then
  // writes 6m+2 with the held 6m+3, and the held 6m, 6m+1 go a tick later.
  always_comb begin
    case (write_phase)
      2'd0: begin
        even_value = extrinsic[1];
        odd_value = extrinsic[2];
      end
      2'd1: begin
        even_value = extrinsic[2];
        odd_value = hold_third;
      end
      default: begin
        even_value = hold_pair[0];
        odd_value = hold_pair[1];
      end
    endcase
  end

  assign write_even = saturate(even_value);
  assign write_odd = saturate(odd_value);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (write_phase == 2'd0) begin
        hold_third <= extrinsic[0];
      end
      if (write_phase == 2'd1) begin
        hold_pair <= extrinsic[1:0];
      end
    end
  end

endmodule
