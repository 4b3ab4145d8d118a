// SCPPM decoder with windowed inner and outer APP passes over the extrinsic memory.
module ppmrx_decoder #(
  parameter int WINDOWS = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // FRAMER AND REGISTERS
  input  logic             codeword_ready,
  input  logic             codeword_pair,
  input  logic             framing,
  input  logic [13:0]      slots_remaining,
  input  logic [3:0]       iteration_limit,
  input  logic [3:0]       scale,

  // OUTPUT UNIT
  input  logic             output_busy,
  input  logic             output_pair,
  output logic             output_start,
  output logic             output_start_pair,
  output logic             output_start_area,

  // CHANNEL BUFFER
  input  logic [3:0][31:0] p0_rdata,
  input  logic [3:0][31:0] p1_rdata,
  output logic [3:0]       decoder_p0_enable,
  output logic [3:0]       decoder_p0_write,
  output logic [3:0][8:0]  decoder_p0_address,
  output logic [3:0][31:0] decoder_p0_data,
  output logic [3:0]       decoder_p1_enable,
  output logic [3:0][8:0]  decoder_p1_address,
  output logic             decoder_request,

  // STATUS
  output logic             event_dropped,
  output logic             decoder_busy,
  output logic             codeword_pending,
  output logic [3:0]       last_iterations,
  output logic [3:0]       fewest_iterations,
  output logic [15:0]      longest_iteration
);

  // Cycles that one iteration may take. The figures for one and three
  // windows are the measured iteration length with a small margin.
  localparam int ITERATION_BUDGET = (WINDOWS == 1) ? 2650 : (WINDOWS == 2) ? 1400 : 1900;
  localparam logic [10:0] NEG = 11'h600;

  logic advance;

  // ITERATION CONTROL
  logic       pass_done;
  logic       pass_start;
  logic       pass_start_inner;
  logic       decode_pair;
  logic [3:0] decode_scale;
  logic       first_iteration;
  logic       area;

  ppmrx_decoder_control #(
    .ITERATION_BUDGET (ITERATION_BUDGET)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .codeword_ready    (codeword_ready),
    .codeword_pair     (codeword_pair),
    .framing           (framing),
    .slots_remaining   (slots_remaining),
    .iteration_limit   (iteration_limit),
    .scale             (scale),
    .output_busy       (output_busy),
    .output_pair       (output_pair),
    .output_start      (output_start),
    .output_start_pair (output_start_pair),
    .output_start_area (output_start_area),
    .pass_done         (pass_done),
    .pass_start        (pass_start),
    .pass_start_inner  (pass_start_inner),
    .decode_pair       (decode_pair),
    .decode_scale      (decode_scale),
    .first_iteration   (first_iteration),
    .area              (area),
    .event_dropped     (event_dropped),
    .decoder_busy      (decoder_busy),
    .codeword_pending  (codeword_pending),
    .last_iterations   (last_iterations),
    .fewest_iterations (fewest_iterations),
    .longest_iteration (longest_iteration)
  );

  // PASS SCHEDULE
  logic        inner_pass;
  logic        inner_read;
  logic [10:0] inner_read_pair;
  logic        inner_symbol_read;
  logic [9:0]  inner_symbol;
  logic        inner_arrive;
  logic [1:0]  inner_phase;
  logic        inner_forward_step;
  logic        inner_forward_load;
  logic        inner_backward_read;
  logic [9:0]  inner_backward_symbol;
  logic        inner_backward_step;
  logic        inner_backward_load;
  logic        inner_write_prepare;
  logic [10:0] inner_write_pair;
  logic [1:0]  inner_write_phase;
  logic        outer_read;
  logic        generator_load;
  logic        generator_step;
  logic        generator_save;
  logic        reverse_load;
  logic        reverse_step;
  logic        outer_forward_step;
  logic        outer_forward_load;
  logic        outer_backward_step;
  logic        outer_backward_load;
  logic        outer_decide;
  logic        outer_write;
  logic        decision_prepare;
  logic [5:0]  decision_word;
  logic        store_write;
  logic [5:0]  store_write_address;
  logic [5:0]  store_read_address;
  logic [5:0]  boundary_select_entry;
  logic        boundary_capture;
  logic [5:0]  boundary_capture_entry;

  ppmrx_pass_control #(
    .WINDOWS (WINDOWS)
  ) u_pass_control (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scheduler_advance         (advance),
    .start                     (pass_start),
    .start_inner               (pass_start_inner),
    .running                   (),
    .inner_pass                (inner_pass),
    .done                      (pass_done),
    .inner_read                (inner_read),
    .inner_read_pair           (inner_read_pair),
    .inner_symbol_read         (inner_symbol_read),
    .inner_symbol              (inner_symbol),
    .inner_arrive              (inner_arrive),
    .inner_phase               (inner_phase),
    .inner_forward_step        (inner_forward_step),
    .inner_forward_load  (inner_forward_load),
    .inner_backward_read       (inner_backward_read),
    .inner_backward_symbol     (inner_backward_symbol),
    .inner_backward_step       (inner_backward_step),
    .inner_backward_load (inner_backward_load),
    .inner_write_prepare       (inner_write_prepare),
    .inner_write_pair          (inner_write_pair),
    .inner_write_phase         (inner_write_phase),
    .outer_read                (outer_read),
    .generator_load            (generator_load),
    .generator_step            (generator_step),
    .generator_save            (generator_save),
    .reverse_load              (reverse_load),
    .reverse_step              (reverse_step),
    .outer_forward_step        (outer_forward_step),
    .outer_forward_load  (outer_forward_load),
    .outer_backward_step       (outer_backward_step),
    .outer_backward_load (outer_backward_load),
    .outer_decide              (outer_decide),
    .outer_write               (outer_write),
    .decision_prepare          (decision_prepare),
    .decision_word             (decision_word),
    .store_write               (store_write),
    .store_write_address       (store_write_address),
    .store_read_address        (store_read_address),
    .boundary_select_entry     (boundary_select_entry),
    .boundary_capture          (boundary_capture),
    .boundary_capture_entry    (boundary_capture_entry)
  );

  // WINDOW LANES
  logic [WINDOWS-1:0][1:0]       read_valid;
  logic [WINDOWS-1:0][1:0][11:0] read_index;
  logic [WINDOWS-1:0][1:0][7:0]  read_data;
  logic [WINDOWS-1:0][1:0]       write_valid;
  logic [WINDOWS-1:0][1:0][11:0] write_index;
  logic [WINDOWS-1:0][1:0][7:0]  write_data;
  logic [WINDOWS-1:0]            symbol_valid;
  logic [WINDOWS-1:0]            symbol_high;
  logic [WINDOWS-1:0][8:0]       symbol_address;
  logic [WINDOWS-1:0][31:0]      symbol_data;
  logic [WINDOWS-1:0]            port0_valid;
  logic [WINDOWS-1:0]            port0_write;
  logic [WINDOWS-1:0]            port0_high;
  logic [WINDOWS-1:0][8:0]       port0_address;
  logic [WINDOWS-1:0][31:0]      port0_data;
  logic [WINDOWS-1:0][31:0]      port0_read_data;

  // BOUNDARY METRICS
  // Window w starts its forward recursion from the alpha that window w-1
  // reached in the previous iteration, and ends its last backward
  // sub-window on the beta that window w+1 reached at its start. That beta
  // is written early in the pass and read late, so it is double-buffered.
  logic [WINDOWS-1:0][10:0]      inner_alpha_end;
  logic [WINDOWS-1:0][2:0][10:0] outer_alpha_end;
  logic [WINDOWS-1:0]            beta_first_valid;
  logic [WINDOWS-1:0][10:0]      inner_beta_first;
  logic [WINDOWS-1:0][2:0][10:0] outer_beta_first;
  logic [WINDOWS-1:0][10:0]      inner_alpha_start;
  logic [WINDOWS-1:0][2:0][10:0] outer_alpha_start;
  logic [WINDOWS-1:0][10:0]      inner_beta_end_in;
  logic [WINDOWS-1:0][2:0][10:0] outer_beta_end_in;

  logic [WINDOWS-1:0][10:0]      inner_alpha_boundary;
  logic [WINDOWS-1:0][2:0][10:0] outer_alpha_boundary;
  logic [WINDOWS-1:0][10:0]      inner_beta_next;
  logic [WINDOWS-1:0][2:0][10:0] outer_beta_next;
  logic [WINDOWS-1:0][10:0]      inner_beta_boundary;
  logic [WINDOWS-1:0][2:0][10:0] outer_beta_boundary;

  always_ff @(posedge clk) begin
    for (int w = 1; w < WINDOWS; w++) begin
      if (advance && beta_first_valid[w]) begin
        if (inner_pass) begin
          inner_beta_next[w] <= inner_beta_first[w];
        end else begin
          outer_beta_next[w] <= outer_beta_first[w];
        end
      end
      if (pass_done) begin
        if (inner_pass) begin
          inner_alpha_boundary[w] <= inner_alpha_end[w - 1];
          inner_beta_boundary[w] <= inner_beta_next[w];
        end else begin
          outer_alpha_boundary[w] <= outer_alpha_end[w - 1];
          outer_beta_boundary[w] <= outer_beta_next[w];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (w == 0) begin
        inner_alpha_start[w] = NEG;
        outer_alpha_start[w] = {3{NEG}};
      end else begin
        inner_alpha_start[w] = first_iteration ? '0 : inner_alpha_boundary[w];
        outer_alpha_start[w] = first_iteration ? '0 : outer_alpha_boundary[w];
      end
      if (w == WINDOWS - 1) begin
        inner_beta_end_in[w] = '0;
        outer_beta_end_in[w] = '0;
      end else begin
        inner_beta_end_in[w] = inner_beta_boundary[w + 1];
        outer_beta_end_in[w] = outer_beta_boundary[w + 1];
      end
    end
  end

  // WINDOWS
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    ppmrx_window #(
      .WINDOWS (WINDOWS),
      .INDEX   (w)
    ) u_window (
      .clk                       (clk),
      .rst_n                     (rst_n),
      .scheduler_advance         (advance),
      .scale                     (decode_scale),
      .first_iteration           (first_iteration),
      .inner_pass                (inner_pass),
      .area                      (area),
      .inner_read                (inner_read),
      .inner_read_pair           (inner_read_pair),
      .inner_symbol_read         (inner_symbol_read),
      .inner_symbol              (inner_symbol),
      .inner_arrive              (inner_arrive),
      .inner_phase               (inner_phase),
      .inner_forward_step        (inner_forward_step),
      .inner_forward_load  (inner_forward_load),
      .inner_backward_read       (inner_backward_read),
      .inner_backward_symbol     (inner_backward_symbol),
      .inner_backward_step       (inner_backward_step),
      .inner_backward_load (inner_backward_load),
      .inner_write_prepare       (inner_write_prepare),
      .inner_write_pair          (inner_write_pair),
      .inner_write_phase         (inner_write_phase),
      .outer_read                (outer_read),
      .generator_load            (generator_load),
      .generator_step            (generator_step),
      .generator_save            (generator_save),
      .reverse_load              (reverse_load),
      .reverse_step              (reverse_step),
      .outer_forward_step        (outer_forward_step),
      .outer_forward_load  (outer_forward_load),
      .outer_backward_step       (outer_backward_step),
      .outer_backward_load (outer_backward_load),
      .outer_decide              (outer_decide),
      .outer_write               (outer_write),
      .decision_prepare          (decision_prepare),
      .decision_word             (decision_word),
      .store_write               (store_write),
      .store_write_address       (store_write_address),
      .store_read_address        (store_read_address),
      .boundary_select_entry     (boundary_select_entry),
      .boundary_capture          (boundary_capture),
      .boundary_capture_entry    (boundary_capture_entry),
      .inner_alpha_start         (inner_alpha_start[w]),
      .outer_alpha_start         (outer_alpha_start[w]),
      .inner_beta_end_in         (inner_beta_end_in[w]),
      .outer_beta_end_in         (outer_beta_end_in[w]),
      .inner_alpha_end           (inner_alpha_end[w]),
      .outer_alpha_end           (outer_alpha_end[w]),
      .beta_first_valid          (beta_first_valid[w]),
      .inner_beta_first          (inner_beta_first[w]),
      .outer_beta_first          (outer_beta_first[w]),
      .read_valid                (read_valid[w]),
      .read_index                (read_index[w]),
      .read_data                 (read_data[w]),
      .write_valid               (write_valid[w]),
      .write_index               (write_index[w]),
      .write_data                (write_data[w]),
      .symbol_valid              (symbol_valid[w]),
      .symbol_high               (symbol_high[w]),
      .symbol_address            (symbol_address[w]),
      .symbol_data               (symbol_data[w]),
      .port0_valid               (port0_valid[w]),
      .port0_write               (port0_write[w]),
      .port0_high                (port0_high[w]),
      .port0_address             (port0_address[w]),
      .port0_data                (port0_data[w]),
      .port0_read_data           (port0_read_data[w])
    );
  end

  // BANK AND PORT SCHEDULER
  logic [WINDOWS-1:0][1:0]  read_grant;
  logic [WINDOWS-1:0][1:0]  write_grant;
  logic [WINDOWS-1:0]       symbol_grant;
  logic [WINDOWS-1:0]       port0_grant;
  logic [WINDOWS-1:0][1:0][7:0] bank_read_data;
  logic [WINDOWS-1:0][31:0] macro_symbol_data;
  logic [WINDOWS-1:0][31:0] macro_port0_data;

  if (WINDOWS == 3) begin : g_scheduler
    ppmrx_scheduler u_scheduler (
      .clk               (clk),
      .rst_n             (rst_n),
      .read_valid        (read_valid),
      .read_index        (read_index),
      .write_valid       (write_valid),
      .write_index       (write_index),
      .symbol_valid      (symbol_valid),
      .symbol_high       (symbol_high),
      .port0_valid       (port0_valid),
      .port0_write       (port0_write),
      .port0_high        (port0_high),
      .read_grant        (read_grant),
      .write_grant       (write_grant),
      .symbol_grant      (symbol_grant),
      .port0_grant       (port0_grant),
      .advance           (advance),
      .bank_read_data    (bank_read_data),
      .macro_symbol_data (macro_symbol_data),
      .macro_port0_data  (macro_port0_data),
      .read_data         (read_data),
      .symbol_data       (symbol_data),
      .port0_read_data   (port0_read_data)
    );
  end else begin : g_no_scheduler
    // With one or two windows no two requests of a cycle meet in a bank or
    // a macro port, so every request is served at once.
    assign advance = 1'b1;
    assign read_grant = read_valid;
    assign write_grant = write_valid;
    assign symbol_grant = symbol_valid;
    assign port0_grant = port0_valid;
    assign read_data = bank_read_data;
    assign symbol_data = macro_symbol_data;
    assign port0_read_data = macro_port0_data;
  end

  // EXTRINSIC MEMORY
  ppmrx_extrinsic #(
    .WINDOWS (WINDOWS)
  ) u_extrinsic (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_request  (read_grant),
    .read_index    (read_index),
    .read_data     (bank_read_data),
    .write_request (write_grant),
    .write_index   (write_index),
    .write_data    (write_data)
  );

  // CHANNEL BUFFER ACCESS
  // Any granted request enables one channel-buffer macro port. The clock
  // control takes its OR here, before the crossbar (ppmrx_clock_control).
  assign decoder_request = (|symbol_grant) || (|port0_grant);

  ppmrx_channel_access #(
    .WINDOWS (WINDOWS)
  ) u_channel_access (
    .clk                (clk),
    .pair               (decode_pair),
    .symbol_request     (symbol_grant),
    .symbol_high        (symbol_high),
    .symbol_address     (symbol_address),
    .symbol_data        (macro_symbol_data),
    .port0_request      (port0_grant),
    .port0_write        (port0_write),
    .port0_high         (port0_high),
    .port0_address      (port0_address),
    .port0_data         (port0_data),
    .port0_read_data    (macro_port0_data),
    .decoder_p0_enable  (decoder_p0_enable),
    .decoder_p0_write   (decoder_p0_write),
    .decoder_p0_address (decoder_p0_address),
    .decoder_p0_data    (decoder_p0_data),
    .decoder_p1_enable  (decoder_p1_enable),
    .decoder_p1_address (decoder_p1_address),
    .p0_rdata           (p0_rdata),
    .p1_rdata           (p1_rdata)
  );

endmodule
