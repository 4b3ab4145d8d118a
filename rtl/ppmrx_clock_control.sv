// Enables of the root-level clock gates, on the free-running slot clock.
module ppmrx_clock_control (
  input  logic       clk,
  input  logic       rst_n,

  // FRONT END AND TRACKER
  input  logic       slot_taken,
  input  logic       link_active,
  input  logic       flush_request,
  input  logic       front_busy,
  input  logic       frame_write,
  input  logic       codeword_ready,
  input  logic       event_step_refused,
  input  logic       event_resync,
  input  logic       event_flushed,

  // DECODER AND CHANNEL BUFFER
  input  logic       decoder_busy,
  input  logic       codeword_pending,
  input  logic       decoder_request,
  input  logic       output_start,
  input  logic       event_dropped,

  // OUTPUT UNIT
  input  logic       output_busy,
  input  logic       output_read,
  input  logic       event_delivered,

  // CSR FILE
  input  logic       port_active,
  input  logic       offsets_write,

  output logic       enable_front,
  output logic       enable_tracker,
  output logic       enable_decoder,
  output logic       enable_output,
  output logic       enable_csr
);

  logic       buffer_request;
  logic [2:0] buffer_hold;
  logic       after_reset;

  // CHANNEL BUFFER HOLD
  // A request meets the pin registers, the macro and the read-data
  // registers on three successive edges. The gate stays open for three
  // cycles after the request, one more than those edges need, so that a
  // decoder read still reaches the decoder when it goes idle.
  // decoder_request is the OR of the decoder's granted channel-buffer
  // requests, taken before the crossbar: every granted request enables
  // exactly one macro port, so it equals the OR of the macros' decoder
  // enables, without the crossbar's logic beside the macros in its path.
  assign buffer_request = frame_write || output_read || decoder_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_hold <= 3'd0;
      after_reset <= 1'b1;
    end else begin
      buffer_hold <= {buffer_hold[1:0], buffer_request};
      after_reset <= 1'b0;
    end
  end

  // ENABLES
  // Every pulse that enters a gated unit, and every pulse that a gated unit
  // sends, is a term of that unit's enable. The receiver then sees the edge
  // that samples it and the sender sees the edge that clears it.
  assign enable_front = slot_taken || link_active || flush_request || front_busy || offsets_write
                     || frame_write || codeword_ready || event_step_refused || event_resync || event_flushed;

  assign enable_tracker = front_busy || flush_request || offsets_write;

  assign enable_decoder = decoder_busy || codeword_pending || codeword_ready || output_start || event_dropped
                       || buffer_request || (|buffer_hold);

  assign enable_output = output_busy || output_start || event_delivered;

  assign enable_csr = port_active || offsets_write || after_reset
                   || event_step_refused || event_resync || event_flushed || event_dropped || event_delivered;

endmodule
