// Interleaver addresses pi(2k) and pi(2k+1) of one outer window, forward and in reverse.
module ppmrx_interleaver #(
  parameter bit STALLS = 1'b0,
  parameter int START_STEP = 0
) (
  input  logic        clk,
  input  logic        scheduler_advance,
  input  logic        forward_load,
  input  logic        forward_step,
  input  logic        save,
  input  logic        reverse_load,
  input  logic        reverse_step,
  output logic [11:1] forward_even,    // bit 0 is 0
  output logic [11:1] forward_odd,     // bit 0 is 1
  output logic [11:1] reverse_even,
  output logic [11:1] reverse_odd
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

  localparam int CODE_BITS = 2520;

  // pi(i) = (11 i + 210 i^2) mod 2520. Between steps k and k+1 the even
  // address moves by 862 + 1680 k and the odd one by 1702 + 1680 k, so each
  // step is two modular additions and no multiplier is needed.
  localparam int SECOND_DIFFERENCE = 1680;

  // 1680 and 2520 are multiples of 8, and every step starts at 6 mod 8, so
  // the low three bits of a step never change and are not stored. Even
  // addresses stay even and odd ones odd, so their bit 0 is not stored
  // either. Synthesis would tie such flops off, and the registers then have
  // no partner in the netlist for the RTL comparison.
  localparam logic [2:0] STEP_LOW = 3'b110;

  function automatic int interleave(input longint i);
    return int'((11 * i + 210 * i * i) % longint'(CODE_BITS));
  endfunction

  localparam int EVEN_START = interleave(2 * START_STEP);
  localparam int ODD_START = interleave(2 * START_STEP + 1);
  localparam int EVEN_STEP_START = (862 + SECOND_DIFFERENCE * START_STEP) % CODE_BITS;
  localparam int ODD_STEP_START = (1702 + SECOND_DIFFERENCE * START_STEP) % CODE_BITS;

  // Both candidates of a modular sum are formed side by side, and the sign of
  // the reduced one selects, so a step is one carry chain and a multiplexer.
  function automatic logic [11:0] add_modulo(input logic [11:0] first, input logic [11:0] second);
    logic [12:0] sum;
    logic [12:0] reduced;
    sum = {1'b0, first} + {1'b0, second};
    reduced = {1'b0, first} + {1'b0, second} - 13'(CODE_BITS);
    return reduced[12] ? sum[11:0] : reduced[11:0];
  endfunction

  function automatic logic [11:0] subtract_modulo(input logic [11:0] first,
                                                  input logic [11:0] second);
    logic [12:0] difference;
    logic [12:0] wrapped;
    difference = {1'b0, first} - {1'b0, second};
    wrapped = {1'b0, first} - {1'b0, second} + 13'(CODE_BITS);
    return difference[12] ? wrapped[11:0] : difference[11:0];
  endfunction

  // FORWARD
  logic [11:3] even_step;
  logic [11:3] odd_step;
  logic [11:0] even_next;
  logic [11:0] odd_next;
  logic [11:0] even_step_next;
  logic [11:0] odd_step_next;

  assign even_next = add_modulo({forward_even, 1'b0}, {even_step, STEP_LOW});
  assign odd_next = add_modulo({forward_odd, 1'b1}, {odd_step, STEP_LOW});
  assign even_step_next = add_modulo({even_step, STEP_LOW}, 12'(SECOND_DIFFERENCE));
  assign odd_step_next = add_modulo({odd_step, STEP_LOW}, 12'(SECOND_DIFFERENCE));

  always_ff @(posedge clk) begin
    if (advance) begin
      if (forward_load) begin
        forward_even <= 11'(EVEN_START >> 1);
        forward_odd <= 11'(ODD_START >> 1);
        even_step <= 9'(EVEN_STEP_START >> 3);
        odd_step <= 9'(ODD_STEP_START >> 3);
      end else if (forward_step) begin
        forward_even <= even_next[11:1];
        forward_odd <= odd_next[11:1];
        even_step <= even_step_next[11:3];
        odd_step <= odd_step_next[11:3];
      end
    end
  end

  // SAVED SUB-WINDOW END
  logic [11:1] saved_even;
  logic [11:1] saved_odd;
  logic [11:3] saved_even_step;
  logic [11:3] saved_odd_step;

  always_ff @(posedge clk) begin
    if (advance && save) begin
      saved_even <= forward_even;
      saved_odd <= forward_odd;
      saved_even_step <= even_step;
      saved_odd_step <= odd_step;
    end
  end

  // REVERSE
  // The reverse steps hold the difference from step k-1 to step k.
  logic [11:3] reverse_even_step;
  logic [11:3] reverse_odd_step;
  logic [11:0] reverse_even_next;
  logic [11:0] reverse_odd_next;
  logic [11:0] saved_even_step_back;
  logic [11:0] saved_odd_step_back;
  logic [11:0] reverse_even_step_next;
  logic [11:0] reverse_odd_step_next;

  assign reverse_even_next = subtract_modulo({reverse_even, 1'b0}, {reverse_even_step, STEP_LOW});
  assign reverse_odd_next = subtract_modulo({reverse_odd, 1'b1}, {reverse_odd_step, STEP_LOW});
  assign saved_even_step_back = subtract_modulo({saved_even_step, STEP_LOW}, 12'(SECOND_DIFFERENCE));
  assign saved_odd_step_back = subtract_modulo({saved_odd_step, STEP_LOW}, 12'(SECOND_DIFFERENCE));
  assign reverse_even_step_next = subtract_modulo({reverse_even_step, STEP_LOW}, 12'(SECOND_DIFFERENCE));
  assign reverse_odd_step_next = subtract_modulo({reverse_odd_step, STEP_LOW}, 12'(SECOND_DIFFERENCE));

  always_ff @(posedge clk) begin
    if (advance) begin
      if (reverse_load) begin
        reverse_even <= saved_even;
        reverse_odd <= saved_odd;
        reverse_even_step <= saved_even_step_back[11:3];
        reverse_odd_step <= saved_odd_step_back[11:3];
      end else if (reverse_step) begin
        reverse_even <= reverse_even_next[11:1];
        reverse_odd <= reverse_odd_next[11:1];
        reverse_even_step <= reverse_even_step_next[11:3];
        reverse_odd_step <= reverse_odd_step_next[11:3];
      end
    end
  end

endmodule
