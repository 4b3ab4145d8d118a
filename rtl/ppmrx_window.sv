// One decoder window with its inner and outer datapaths, metric store, boundary metrics and access lanes.
module ppmrx_window #(
  parameter int WINDOWS = 2,
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scheduler_advance,
  input  logic [3:0]        scale,
  input  logic              first_iteration,
  input  logic              inner_pass,
  input  logic              area,

  // INNER SCHEDULE
  input  logic              inner_read,
  input  logic [10:0]       inner_read_pair,
  input  logic              inner_symbol_read,
  input  logic [9:0]        inner_symbol,
  input  logic              inner_arrive,
  input  logic [1:0]        inner_phase,
  input  logic              inner_forward_step,
  input  logic              inner_forward_load,
  input  logic              inner_backward_read,
  input  logic [9:0]        inner_backward_symbol,
  input  logic              inner_backward_step,
  input  logic              inner_backward_load,
  input  logic              inner_write_prepare,
  input  logic [10:0]       inner_write_pair,
  input  logic [1:0]        inner_write_phase,

  // OUTER SCHEDULE
  input  logic              outer_read,
  input  logic              generator_load,
  input  logic              generator_step,
  input  logic              generator_save,
  input  logic              reverse_load,
  input  logic              reverse_step,
  input  logic              outer_forward_step,
  input  logic              outer_forward_load,
  input  logic              outer_backward_step,
  input  logic              outer_backward_load,
  input  logic              outer_decide,
  input  logic              outer_write,
  input  logic              decision_prepare,
  input  logic [5:0]        decision_word,

  // STORE AND BOUNDARY SCHEDULE
  input  logic              store_write,
  input  logic [5:0]        store_write_address,
  input  logic [5:0]        store_read_address,
  input  logic [5:0]        boundary_select_entry,
  input  logic              boundary_capture,
  input  logic [5:0]        boundary_capture_entry,

  // BOUNDARY METRICS
  input  logic [10:0]       inner_alpha_start,
  input  logic [2:0][10:0]  outer_alpha_start,
  input  logic [10:0]       inner_beta_end_in,
  input  logic [2:0][10:0]  outer_beta_end_in,
  output logic [10:0]       inner_alpha_end,
  output logic [2:0][10:0]  outer_alpha_end,
  output logic              beta_first_valid,
  output logic [10:0]       inner_beta_first,
  output logic [2:0][10:0]  outer_beta_first,

  // EXTRINSIC LANES, EVEN BIT THEN ODD BIT
  output logic [1:0]        read_valid,
  output logic [1:0][11:0]  read_index,
  input  logic [1:0][7:0]   read_data,
  output logic [1:0]        write_valid,
  output logic [1:0][11:0]  write_index,
  output logic [1:0][7:0]   write_data,

  // CHANNEL-BUFFER LANES
  output logic              symbol_valid,
  output logic              symbol_high,
  output logic [8:0]        symbol_address,
  input  logic [31:0]       symbol_data,
  output logic              port0_valid,
  output logic              port0_write,
  output logic              port0_high,
  output logic [8:0]        port0_address,
  output logic [31:0]       port0_data,
  input  logic [31:0]       port0_read_data
);

  localparam bit STALLS = (WINDOWS == 3);

  // ADVANCE
  // Tied high here unless the three-window scheduler can stall the module,
  // because synthesis keeps the module and carries no constant into it.
  logic advance;

  if (STALLS) begin : g_stalls
    assign advance = scheduler_advance;
  end else begin : g_no_stalls
    assign advance = 1'b1;
  end

  localparam int INNER_SUBWINDOWS = 30 / WINDOWS;
  localparam int OUTER_SUBWINDOWS = 42 / WINDOWS;
  localparam int PAIR_START = 1260 * INDEX / WINDOWS;
  localparam int SYMBOL_START = 840 * INDEX / WINDOWS;
  localparam int STEP_START = 1260 * INDEX / WINDOWS;
  localparam int WORD_START = 42 * INDEX / WINDOWS;
  localparam bit LAST = (INDEX == WINDOWS - 1);
  localparam logic [10:0] NEG = 11'h600;

  // EXTRINSIC READ LANES
  logic [10:0] read_pair;
  logic [11:1] forward_even;
  logic [11:1] forward_odd;
  logic        inner_write_valid;

  // Request valids reach the macro pins, so they are reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      symbol_valid <= 1'b0;
      port0_valid <= 1'b0;
      inner_write_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= {2{(inner_read && !first_iteration) || outer_read}};
      symbol_valid <= inner_symbol_read;
      port0_valid <= inner_pass ? inner_backward_read : decision_prepare;
      inner_write_valid <= inner_write_prepare;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_pair <= 11'(PAIR_START) + inner_read_pair;
    end
  end

  assign read_index[0] = inner_pass ? {read_pair, 1'b0} : {forward_even, 1'b0};
  assign read_index[1] = inner_pass ? {read_pair, 1'b1} : {forward_odd, 1'b1};

  // CHANNEL-BUFFER LANES
  // Symbol s of the codeword lies in the pair's macro s / 420 at word
  // s mod 420. Both candidate words are formed in parallel.
  function automatic logic [9:0] symbol_word(input logic [9:0] relative);
    logic [10:0] low;
    logic [10:0] high;
    low = 11'(SYMBOL_START) + 11'(relative);
    high = 11'(SYMBOL_START) + 11'(relative) - 11'd420;
    return high[10] ? {1'b0, low[8:0]} : {1'b1, high[8:0]};
  endfunction

  logic [9:0]  forward_word;
  logic [9:0]  backward_word;
  logic [5:0]  word_number;
  logic [5:0]  word_offset;
  logic [31:0] decisions;

  assign forward_word = symbol_word(inner_symbol);
  assign backward_word = symbol_word(inner_backward_symbol);
  assign word_number = 6'(WORD_START) + decision_word;
  assign word_offset = (word_number >= 6'd21) ? word_number - 6'd21 : word_number;

  always_ff @(posedge clk) begin
    if (advance) begin
      symbol_high <= forward_word[9];
      symbol_address <= forward_word[8:0];
      if (inner_pass) begin
        port0_write <= 1'b0;
        port0_high <= backward_word[9];
        port0_address <= backward_word[8:0];
      end else begin
        port0_write <= 1'b1;
        port0_high <= (word_number >= 6'd21);
        port0_address <= 9'd420 + (area ? 9'd21 : 9'd0) + 9'(word_offset);
      end
    end
  end

  assign port0_data = decisions;

  // METRIC STORE
  logic [48:0] store_write_data;
  logic [48:0] store_read_data;
  logic [34:0] inner_store_data;
  logic [48:0] outer_store_data;

  assign store_write_data = inner_pass ? {14'd0, inner_store_data} : outer_store_data;

  ppmrx_window_store #(
    .STALLS (STALLS)
  ) u_store (
    .clk           (clk),
    .scheduler_advance (advance),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // BOUNDARY BETAS
  // Entry n holds the beta reached at the start of sub-window n in the
  // previous iteration. Entry 0 belongs to the previous window and leaves
  // through beta_first.
  logic [INNER_SUBWINDOWS-1:1][10:0]      inner_entry;
  logic [OUTER_SUBWINDOWS-1:1][2:0][10:0] outer_entry;
  logic [10:0]                            inner_beta_start;
  logic [2:0][10:0]                       outer_beta_start;
  logic [10:0]                            inner_beta_end;
  logic [2:0][10:0]                       outer_beta_end;

  // The start metrics of sub-window n are read while its recursion loads
  // them, from entry n+1 or, for the window's last sub-window, from the next
  // window's start or the trellis end.
  logic boundary_last;

  assign boundary_last = inner_pass ? (boundary_select_entry == 6'(INNER_SUBWINDOWS - 1))
                                    : (boundary_select_entry == 6'(OUTER_SUBWINDOWS - 1));

  always_comb begin
    if (boundary_last && LAST) begin
      inner_beta_start = '0;
      outer_beta_start = {3{NEG}};
    end else if (first_iteration) begin
      inner_beta_start = '0;
      outer_beta_start = '0;
    end else if (boundary_last) begin
      inner_beta_start = inner_beta_end_in;
      outer_beta_start = outer_beta_end_in;
    end else begin
      inner_beta_start = inner_entry[boundary_select_entry + 6'd1];
      outer_beta_start = outer_entry[boundary_select_entry + 6'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && boundary_capture && (boundary_capture_entry != '0)) begin
      if (inner_pass) begin
        inner_entry[boundary_capture_entry] <= inner_beta_end;
      end else begin
        outer_entry[boundary_capture_entry] <= outer_beta_end;
      end
    end
  end

  assign beta_first_valid = boundary_capture && (boundary_capture_entry == '0);
  assign inner_beta_first = inner_beta_end;
  assign outer_beta_first = outer_beta_end;

  // INNER DATAPATH
  logic [7:0] inner_write_even;
  logic [7:0] inner_write_odd;

  ppmrx_inner_window #(
    .STALLS (STALLS)
  ) u_inner (
    .clk                 (clk),
    .scheduler_advance   (advance),
    .scale               (scale),
    .first_pass          (first_iteration),
    .forward_arrive      (inner_arrive),
    .forward_phase       (inner_phase),
    .llr_even            (read_data[0]),
    .llr_odd             (read_data[1]),
    .forward_word        (symbol_data),
    .forward_step        (inner_forward_step),
    .forward_load  (inner_forward_load),
    .alpha_start         (inner_alpha_start),
    .store_write_data    (inner_store_data),
    .alpha_end           (inner_alpha_end),
    .store_read_data     (store_read_data[34:0]),
    .backward_word       (port0_read_data),
    .backward_step       (inner_backward_step),
    .backward_load (inner_backward_load),
    .beta_start          (inner_beta_start),
    .beta_end            (inner_beta_end),
    .write_phase         (inner_write_phase),
    .write_even          (inner_write_even),
    .write_odd           (inner_write_odd)
  );

  // OUTER DATAPATH
  logic [1:0][7:0] outer_extrinsic;
  logic [29:0]     outer_decisions;

  ppmrx_outer_window #(
    .STALLS (STALLS)
  ) u_outer (
    .clk                 (clk),
    .scheduler_advance   (advance),
    .llr_even            (read_data[0]),
    .llr_odd             (read_data[1]),
    .forward_step        (outer_forward_step),
    .forward_load  (outer_forward_load),
    .alpha_start         (outer_alpha_start),
    .store_write_data    (outer_store_data),
    .alpha_end           (outer_alpha_end),
    .store_read_data     (store_read_data),
    .backward_step       (outer_backward_step),
    .backward_load (outer_backward_load),
    .beta_start          (outer_beta_start),
    .beta_end            (outer_beta_end),
    .decide              (outer_decide),
    .extrinsic           (outer_extrinsic),
    .decisions           (outer_decisions)
  );

  assign decisions = {2'b00, outer_decisions};

  // INTERLEAVER
  logic [11:1] reverse_even;
  logic [11:1] reverse_odd;

  ppmrx_interleaver #(
    .STALLS (STALLS),
    .START_STEP (STEP_START)
  ) u_interleaver (
    .clk          (clk),
    .scheduler_advance (advance),
    .forward_load (generator_load),
    .forward_step (generator_step),
    .save         (generator_save),
    .reverse_load (reverse_load),
    .reverse_step (reverse_step),
    .forward_even (forward_even),
    .forward_odd  (forward_odd),
    .reverse_even (reverse_even),
    .reverse_odd  (reverse_odd)
  );

  // EXTRINSIC WRITE LANES
  logic [10:0] write_pair;

  always_ff @(posedge clk) begin
    if (advance) begin
      write_pair <= 11'(PAIR_START) + inner_write_pair;
    end
  end

  always_comb begin
    if (inner_pass) begin
      write_valid = {2{inner_write_valid}};
      write_index[0] = {write_pair, 1'b0};
      write_index[1] = {write_pair, 1'b1};
      write_data[0] = inner_write_even;
      write_data[1] = inner_write_odd;
    end else begin
      write_valid = {2{outer_write}};
      write_index[0] = {reverse_even, 1'b0};
      write_index[1] = {reverse_odd, 1'b1};
      write_data = outer_extrinsic;
    end
  end

endmodule
