// Tick schedule of one inner or outer pass, shared by every window.
module ppmrx_pass_control #(
  parameter int WINDOWS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scheduler_advance,
  input  logic        start,
  input  logic        start_inner,
  output logic        running,
  output logic        inner_pass,
  output logic        done,

  // INNER
  output logic        inner_read,
  output logic [10:0] inner_read_pair,
  output logic        inner_symbol_read,
  output logic [9:0]  inner_symbol,
  output logic        inner_arrive,
  output logic [1:0]  inner_phase,
  output logic        inner_forward_step,
  output logic        inner_forward_load,
  output logic        inner_backward_read,
  output logic [9:0]  inner_backward_symbol,
  output logic        inner_backward_step,
  output logic        inner_backward_load,
  output logic        inner_write_prepare,
  output logic [10:0] inner_write_pair,
  output logic [1:0]  inner_write_phase,

  // OUTER
  output logic        outer_read,
  output logic        generator_load,
  output logic        generator_step,
  output logic        generator_save,
  output logic        reverse_load,
  output logic        reverse_step,
  output logic        outer_forward_step,
  output logic        outer_forward_load,
  output logic        outer_backward_step,
  output logic        outer_backward_load,
  output logic        outer_decide,
  output logic        outer_write,
  output logic        decision_prepare,
  output logic [5:0]  decision_word,

  // STORE AND BOUNDARIES
  output logic        store_write,
  output logic [5:0]  store_write_address,
  output logic [5:0]  store_read_address,
  output logic [5:0]  boundary_select_entry,
  output logic        boundary_capture,
  output logic [5:0]  boundary_capture_entry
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

  // A sub-window takes 42 ticks for 28 symbols or 30 ticks for 30 steps.
  localparam int INNER_TICKS = 42;
  localparam int OUTER_TICKS = 30;

  // The backward recursion of a sub-window starts once the forward one has
  // stored its last symbol or step. The forward step comes 9 ticks (inner)
  // or 6 ticks (outer) after the lane registers are loaded.
  localparam int INNER_BACKWARD_START = 47;
  localparam int OUTER_BACKWARD_START = 36;

  // Last tick of a pass is the one that presents its last write.
  localparam int INNER_LAST = INNER_TICKS * INNER_SUBWINDOWS + 60;
  localparam int OUTER_LAST = OUTER_TICKS * OUTER_SUBWINDOWS + 40;

  // PASS COUNTER
  logic [11:0] tick;
  logic        last_tick;

  assign last_tick = (tick == (inner_pass ? 12'(INNER_LAST) : 12'(OUTER_LAST)));
  assign done = running && advance && last_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      inner_pass <= 1'b0;
      tick <= '0;
    end else if (start) begin
      running <= 1'b1;
      inner_pass <= start_inner;
      tick <= '0;
    end else if (running && advance) begin
      tick <= tick + 12'd1;
      if (last_tick) begin
        running <= 1'b0;
      end
    end
  end

  // FORWARD COUNTERS
  logic [5:0] forward_position;
  logic [1:0] forward_phase;
  logic [3:0] forward_pair;
  logic [5:0] forward_subwindow;
  logic [9:0] forward_symbol;
  logic       forward_active;
  logic       forward_end;

  always_comb begin
    if (inner_pass) begin
      forward_active = running && (tick < 12'(INNER_TICKS * INNER_SUBWINDOWS));
      forward_end = (forward_position == 6'(INNER_TICKS - 1));
    end else begin
      forward_active = running && (tick < 12'(OUTER_TICKS * OUTER_SUBWINDOWS));
      forward_end = (forward_position == 6'(OUTER_TICKS - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_position <= '0;
      forward_phase <= '0;
      forward_pair <= '0;
      forward_subwindow <= '0;
      forward_symbol <= '0;
    end else if (start) begin
      forward_position <= '0;
      forward_phase <= '0;
      forward_pair <= '0;
      forward_subwindow <= '0;
      forward_symbol <= '0;
    end else if (advance && forward_active) begin
      if (forward_end) begin
        forward_position <= '0;
        forward_subwindow <= forward_subwindow + 6'd1;
      end else begin
        forward_position <= forward_position + 6'd1;
      end
      if (forward_phase == 2'd2) begin
        forward_phase <= '0;
        forward_pair <= (forward_pair == 4'd13) ? 4'd0 : forward_pair + 4'd1;
      end else begin
        forward_phase <= forward_phase + 2'd1;
      end
      if (forward_phase != 2'd0) begin
        forward_symbol <= forward_symbol + 10'd1;
      end
    end
  end

  // BACKWARD COUNTERS
  logic [5:0] backward_position;
  logic [1:0] backward_phase;
  logic [3:0] backward_pair;
  logic [5:0] backward_subwindow;
  logic [9:0] backward_symbol_base;
  logic [9:0] backward_symbol;
  logic       backward_active;
  logic       backward_end;
  logic       backward_begun;

  always_comb begin
    if (inner_pass) begin
      backward_begun = (tick >= 12'(INNER_BACKWARD_START));
      backward_active = running && backward_begun
                     && (tick < 12'(INNER_BACKWARD_START + INNER_TICKS * INNER_SUBWINDOWS));
      backward_end = (backward_position == 6'(INNER_TICKS - 1));
    end else begin
      backward_begun = (tick >= 12'(OUTER_BACKWARD_START));
      backward_active = running && backward_begun
                     && (tick < 12'(OUTER_BACKWARD_START + OUTER_TICKS * OUTER_SUBWINDOWS));
      backward_end = (backward_position == 6'(OUTER_TICKS - 1));
    end
  end

  // Next counter values
  logic [5:0] backward_position_next;
  logic [1:0] backward_phase_next;
  logic [3:0] backward_pair_next;
  logic [5:0] backward_subwindow_next;

  always_comb begin
    backward_position_next = backward_position;
    backward_phase_next = backward_phase;
    backward_pair_next = backward_pair;
    backward_subwindow_next = backward_subwindow;
    if (start) begin
      backward_position_next = '0;
      backward_phase_next = '0;
      backward_pair_next = '0;
      backward_subwindow_next = '0;
    end else if (advance && backward_active) begin
      if (backward_end) begin
        backward_position_next = '0;
        backward_subwindow_next = backward_subwindow + 6'd1;
      end else begin
        backward_position_next = backward_position + 6'd1;
      end
      if (backward_phase == 2'd2) begin
        backward_phase_next = '0;
        backward_pair_next = (backward_pair == 4'd13) ? 4'd0 : backward_pair + 4'd1;
      end else begin
        backward_phase_next = backward_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_position <= '0;
      backward_phase <= '0;
      backward_pair <= '0;
      backward_subwindow <= '0;
    end else begin
      backward_position <= backward_position_next;
      backward_phase <= backward_phase_next;
      backward_pair <= backward_pair_next;
      backward_subwindow <= backward_subwindow_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_symbol_base <= '0;
      backward_symbol <= '0;
    end else if (start) begin
      backward_symbol_base <= '0;
      backward_symbol <= 10'd27;
    end else if (advance && backward_active) begin
      if (backward_end) begin
        backward_symbol_base <= backward_symbol_base + 10'd28;
        backward_symbol <= backward_symbol_base + 10'd55;
      end else if (backward_phase != 2'd1) begin
        backward_symbol <= backward_symbol - 10'd1;
      end
    end
  end

  // FORWARD DELAY LINE
  // Both lines are cleared when a pass starts, because the outer pass ends
  // while entries of its own are still in the deeper inner taps.
  typedef struct packed {
    logic       active;
    logic       symbol;
    logic       start;
    logic       save;
    logic [1:0] phase;
    logic [5:0] address;
  } forward_tag_t;

  forward_tag_t forward_now;
  forward_tag_t [9:1] forward_line;

  always_comb begin
    forward_now.active = forward_active;
    forward_now.symbol = forward_active && (!inner_pass || (forward_phase != 2'd0));
    forward_now.start = forward_active && (tick == '0);
    forward_now.save = forward_active && forward_end;
    forward_now.phase = forward_phase;
    if (inner_pass) begin
      forward_now.address = (forward_subwindow[0] ? 6'd30 : 6'd0)
                          + {1'b0, forward_pair, 1'b0} + 6'(forward_phase) - 6'd1;
    end else begin
      forward_now.address = (forward_subwindow[0] ? 6'd30 : 6'd0) + forward_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 9; i++) begin
        forward_line[i] <= '0;
      end
    end else if (start) begin
      for (int i = 1; i <= 9; i++) begin
        forward_line[i] <= '0;
      end
    end else if (advance) begin
      forward_line[1] <= forward_now;
      for (int i = 2; i <= 9; i++) begin
        forward_line[i] <= forward_line[i - 1];
      end
    end
  end

  // FIRST INNER STEP
  // The load flags mark the tick before a recursion's first step, when its
  // start metrics are loaded.
  logic inner_first_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_first_symbol <= 1'b0;
    end else if (start) begin
      inner_first_symbol <= 1'b1;
    end else if (advance && forward_line[8].symbol) begin
      inner_first_symbol <= 1'b0;
    end
  end

  assign inner_read = inner_pass && forward_now.active;
  assign inner_read_pair = 11'(tick);
  assign inner_symbol_read = inner_pass && forward_now.symbol;
  assign inner_symbol = forward_symbol;
  assign inner_arrive = inner_pass && forward_line[4].active;
  assign inner_phase = forward_line[4].phase;
  assign inner_forward_step = inner_pass && forward_line[9].symbol;
  assign inner_forward_load = inner_pass && forward_line[8].symbol && inner_first_symbol;

  assign outer_read = !inner_pass && forward_now.active;
  assign generator_load = !inner_pass && running && (tick == '0);
  assign generator_step = !inner_pass && forward_line[1].active;
  assign generator_save = !inner_pass && forward_line[1].save;
  assign outer_forward_step = !inner_pass && forward_line[6].active;
  assign outer_forward_load = !inner_pass && forward_line[5].start;

  // BACKWARD DELAY LINE
  typedef struct packed {
    logic       active;
    logic       first;
    logic       last;
    logic [1:0] phase;
    logic [5:0] subwindow;
    logic [5:0] address;
  } backward_tag_t;

  backward_tag_t backward_now;
  backward_tag_t [14:1] backward_line;

  function automatic logic [5:0] backward_address(input logic       inner,
                                                  input logic [5:0] subwindow,
                                                  input logic [3:0] pair,
                                                  input logic [1:0] phase,
                                                  input logic [5:0] position);
    if (inner) begin
      return (subwindow[0] ? 6'd30 : 6'd0) + 6'd27 - {1'b0, pair, 1'b0} - 6'(phase);
    end
    return (subwindow[0] ? 6'd30 : 6'd0) + 6'd29 - position;
  endfunction

  always_comb begin
    backward_now.active = backward_active;
    backward_now.first = backward_active && (backward_position == '0);
    backward_now.last = backward_active && backward_end;
    backward_now.phase = backward_phase;
    backward_now.subwindow = backward_subwindow;
    backward_now.address = backward_address(inner_pass, backward_subwindow, backward_pair,
                                            backward_phase, backward_position);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 14; i++) begin
        backward_line[i] <= '0;
      end
    end else if (start) begin
      for (int i = 1; i <= 14; i++) begin
        backward_line[i] <= '0;
      end
    end else if (advance) begin
      backward_line[1] <= backward_now;
      for (int i = 2; i <= 14; i++) begin
        backward_line[i] <= backward_line[i - 1];
      end
    end
  end

  // INNER WRITE PAIRS
  // Sub-window n writes pairs 42 n + 41 down to 42 n, counted one tick
  // ahead of the write lane registers.
  logic [10:0] write_pair;
  logic [10:0] write_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair <= '0;
      write_base <= '0;
    end else if (start) begin
      write_base <= '0;
    end else if (advance && backward_line[12].active) begin
      if (backward_line[12].first) begin
        write_pair <= write_base + 11'd41;
      end else begin
        write_pair <= write_pair - 11'd1;
      end
      if (backward_line[12].last) begin
        write_base <= write_base + 11'd42;
      end
    end
  end

  assign inner_backward_read = inner_pass && backward_now.active && (backward_phase != 2'd2);
  assign inner_backward_symbol = backward_symbol;
  assign inner_backward_step = inner_pass && backward_line[9].active
                            && (backward_line[9].phase != 2'd2);
  assign inner_backward_load = inner_pass && backward_line[8].first;
  assign inner_write_prepare = inner_pass && backward_line[13].active;
  assign inner_write_pair = write_pair;
  assign inner_write_phase = backward_line[14].phase;

  assign outer_backward_step = !inner_pass && backward_line[1].active;
  assign outer_backward_load = !inner_pass && backward_now.first;
  assign outer_decide = !inner_pass && backward_line[4].active;
  assign reverse_load = !inner_pass && backward_line[4].first;
  assign reverse_step = !inner_pass && backward_line[5].active;
  assign outer_write = !inner_pass && backward_line[5].active;
  assign decision_prepare = !inner_pass && backward_line[4].last;
  assign decision_word = backward_line[4].subwindow;

  // STORE READ ADDRESS
  // The read address is registered from the next counter and delay-line
  // values. This keeps the address arithmetic out of the store read, which
  // feeds the outer branch differences in the same cycle.
  logic       inner_pass_next;
  logic [5:0] inner_read_address_next;

  assign inner_pass_next = start ? start_inner : inner_pass;

  always_comb begin
    inner_read_address_next = backward_line[4].address;
    if (start) begin
      inner_read_address_next = '0;
    end else if (advance) begin
      inner_read_address_next = backward_line[3].address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read_address <= '0;
    end else if (inner_pass_next) begin
      store_read_address <= inner_read_address_next;
    end else begin
      store_read_address <= backward_address(1'b0, backward_subwindow_next, backward_pair_next,
                                             backward_phase_next, backward_position_next);
    end
  end

  // STORE AND BOUNDARIES
  always_comb begin
    if (inner_pass) begin
      store_write = forward_line[9].symbol;
      store_write_address = forward_line[9].address;
      boundary_select_entry = backward_line[8].subwindow;
      boundary_capture = backward_line[9].last;
      boundary_capture_entry = backward_line[9].subwindow;
    end else begin
      store_write = forward_line[6].active;
      store_write_address = forward_line[6].address;
      boundary_select_entry = backward_now.subwindow;
      boundary_capture = backward_line[2].last;
      boundary_capture_entry = backward_line[2].subwindow;
    end
  end

endmodule
