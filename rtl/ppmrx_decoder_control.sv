// Codeword hand-over, iteration count and deadline control of the decoder.
module ppmrx_decoder_control #(
  parameter int ITERATION_BUDGET = 1400
) (
  input  logic        clk,
  input  logic        rst_n,

  // FRAMER AND REGISTERS
  input  logic        codeword_ready,
  input  logic        codeword_pair,
  input  logic        framing,
  input  logic [13:0] slots_remaining,
  input  logic [3:0]  iteration_limit,
  input  logic [3:0]  scale,

  // OUTPUT UNIT
  input  logic        output_busy,
  input  logic        output_pair,
  output logic        output_start,
  output logic        output_start_pair,
  output logic        output_start_area,

  // PASSES
  input  logic        pass_done,
  output logic        pass_start,
  output logic        pass_start_inner,
  output logic        decode_pair,
  output logic [3:0]  decode_scale,
  output logic        first_iteration,
  output logic        area,

  // STATUS
  output logic        event_dropped,
  output logic        decoder_busy,
  output logic        codeword_pending,
  output logic [3:0]  last_iterations,
  output logic [3:0]  fewest_iterations,
  output logic [15:0] longest_iteration
);

  typedef enum logic [1:0] {
    IDLE,
    INNER,
    OUTER,
    HANDOVER
  } state_t;

  state_t      state;
  logic        pending_pair;
  logic [3:0]  iterations;
  logic [15:0] iteration_cycles;
  logic        deadline_met;
  logic        start_codeword;
  logic        more_iterations;
  logic [3:0]  limit;
  logic [3:0]  iterations_next;
  logic [15:0] iteration_length;

  // Slots arrive at most one per cycle, so an iteration that fits in the
  // remaining slots ends before the framer completes the other pair.
  assign deadline_met = !framing || (slots_remaining >= 14'(ITERATION_BUDGET));

  assign limit = (iteration_limit == '0) ? 4'd1 : iteration_limit;
  assign iterations_next = iterations + 4'd1;
  assign more_iterations = (iterations_next < limit) && deadline_met;

  // The output unit raises output_busy a cycle after output_start, so no
  // codeword starts while the pulse is out. In a cycle with codeword_ready
  // the framer has already turned to the pending pair and reloaded its slot
  // count, so the pending codeword is dropped there, never started.
  assign start_codeword = (state == IDLE) && codeword_pending && !codeword_ready && !output_start
                       && deadline_met && !(output_busy && (output_pair == pending_pair));

  always_comb begin
    pass_start = 1'b0;
    pass_start_inner = 1'b0;
    case (state)
      IDLE: begin
        pass_start = start_codeword;
        pass_start_inner = 1'b1;
      end
      INNER: begin
        pass_start = pass_done;
      end
      OUTER: begin
        pass_start = pass_done && more_iterations;
        pass_start_inner = 1'b1;
      end
      default: ;
    endcase
  end

  assign decoder_busy = (state != IDLE);
  assign area = !iterations[0];

  // Cycles from the first tick of the inner pass to the landing of the
  // outer pass's last write, two cycles after it leaves the decoder.
  assign iteration_length = (iteration_cycles == 16'hFFFF) ? 16'hFFFF
                          : iteration_cycles + 16'd2;

  // PENDING CODEWORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_pending <= 1'b0;
      pending_pair <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      event_dropped <= codeword_ready && codeword_pending && !start_codeword;
      if (codeword_ready) begin
        codeword_pending <= 1'b1;
        pending_pair <= codeword_pair;
      end else if (start_codeword) begin
        codeword_pending <= 1'b0;
      end
    end
  end

  // ITERATIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      decode_pair <= 1'b0;
      decode_scale <= '0;
      first_iteration <= 1'b0;
      iterations <= '0;
      iteration_cycles <= '0;
      output_start <= 1'b0;
      output_start_pair <= 1'b0;
      output_start_area <= 1'b0;
      last_iterations <= '0;
      fewest_iterations <= 4'd15;
      longest_iteration <= '0;
    end else begin
      output_start <= 1'b0;
      if (iteration_cycles != 16'hFFFF) begin
        iteration_cycles <= iteration_cycles + 16'd1;
      end
      case (state)
        IDLE: begin
          if (start_codeword) begin
            state <= INNER;
            decode_pair <= pending_pair;
            decode_scale <= scale;
            first_iteration <= 1'b1;
            iterations <= '0;
            iteration_cycles <= 16'd1;
          end
        end
        INNER: begin
          if (pass_done) begin
            state <= OUTER;
          end
        end
        OUTER: begin
          if (pass_done) begin
            iterations <= iterations_next;
            first_iteration <= 1'b0;
            if (iteration_length > longest_iteration) begin
              longest_iteration <= iteration_length;
            end
            if (more_iterations) begin
              state <= INNER;
              iteration_cycles <= 16'd1;
            end else begin
              state <= HANDOVER;
              last_iterations <= iterations_next;
              if (iterations_next < fewest_iterations) begin
                fewest_iterations <= iterations_next;
              end
            end
          end
        end
        default: begin
          if (!output_busy) begin
            state <= IDLE;
            output_start <= 1'b1;
            output_start_pair <= decode_pair;
            output_start_area <= iterations[0];
          end
        end
      endcase
    end
  end

endmodule
