// Top level of PPMRX, the four-aperture PPM slot combiner and SCPPM decoder.
module ppmrx #(
  parameter int WINDOWS = 2
) (
  // SLOT COUNTS
  input  logic [3:0]  ap0_count,
  input  logic [3:0]  ap1_count,
  input  logic [3:0]  ap2_count,
  input  logic [3:0]  ap3_count,
  input  logic        ap0_valid,
  input  logic        ap1_valid,
  input  logic        ap2_valid,
  input  logic        ap3_valid,
  input  logic        slot_sync,

  // DECODED DATA
  output logic [7:0]  dec_data,
  output logic        dec_valid,
  output logic        dec_start,
  input  logic        dec_ready,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // CLOCKS, RESETS AND TEST
  input  logic        slot_clk,
  input  logic        reg_clk,
  input  logic        slot_rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic             slot_reset_n;
  logic             reg_reset_n;
  logic             slot_reset_hold;
  logic             clk_front;
  logic             clk_tracker;
  logic             clk_decoder;
  logic             clk_output;
  logic             clk_csr;
  logic             enable_front;
  logic             enable_tracker;
  logic             enable_decoder;
  logic             enable_output;
  logic             enable_csr;

  // SLOT INPUT
  logic [3:0][3:0]  ap_count;
  logic [3:0]       ap_valid;
  logic             slot_taken;
  logic [3:0][3:0]  slot_counts;
  logic             slot_sync_q;
  logic             flush_request;
  logic             link_active;
  logic             link_up;

  // FRONT END
  logic             frame_write;
  logic [1:0]       frame_macro;
  logic [8:0]       frame_address;
  logic [31:0]      frame_data;
  logic             codeword_ready;
  logic             codeword_pair;
  logic             framing;
  logic [13:0]      slots_remaining;
  logic [3:1][5:0]  offsets;
  logic             event_step_refused;
  logic             event_resync;
  logic             event_flushed;
  logic             front_busy;

  // CHANNEL BUFFER AND DECODER
  logic [3:0]       decoder_p0_enable;
  logic [3:0]       decoder_p0_write;
  logic [3:0][8:0]  decoder_p0_address;
  logic [3:0][31:0] decoder_p0_data;
  logic [3:0]       decoder_p1_enable;
  logic [3:0][8:0]  decoder_p1_address;
  logic             decoder_request;
  logic [3:0][31:0] p0_rdata;
  logic [3:0][31:0] p1_rdata;
  logic             output_start;
  logic             output_start_pair;
  logic             output_start_area;
  logic             event_dropped;
  logic             decoder_busy;
  logic             codeword_pending;
  logic [3:0]       last_iterations;
  logic [3:0]       fewest_iterations;
  logic [15:0]      longest_iteration;

  // OUTPUT UNIT
  logic             output_read;
  logic [1:0]       output_macro;
  logic [6:0]       output_address;
  logic             output_busy;
  logic             output_pair;
  logic             event_delivered;

  // REGISTERS
  logic             register_access;
  logic             register_write;
  logic [7:0]       register_address;
  logic [31:0]      register_write_data;
  logic [31:0]      register_read_data;
  logic             port_active;
  logic [3:0]       iteration_limit;
  logic [3:0]       scale;
  logic             track_enable;
  logic [3:0]       track_interval;
  logic [15:0]      link_timeout;
  logic             offsets_write;
  logic [3:1][5:0]  offsets_value;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // RESETS
  ppmrx_reset_control u_reset_control (
    .slot_clk        (slot_clk),
    .reg_clk         (reg_clk),
    .slot_rst_n      (slot_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .slot_reset_n    (slot_reset_n),
    .reg_reset_n     (reg_reset_n),
    .slot_reset_hold (slot_reset_hold)
  );

  // CLOCK GATES
  ppmrx_clock_control u_clock_control (
    .clk                (slot_clk),
    .rst_n              (slot_reset_n),
    .slot_taken         (slot_taken),
    .link_active        (link_active),
    .flush_request      (flush_request),
    .front_busy         (front_busy),
    .frame_write        (frame_write),
    .codeword_ready     (codeword_ready),
    .event_step_refused (event_step_refused),
    .event_resync       (event_resync),
    .event_flushed      (event_flushed),
    .decoder_busy       (decoder_busy),
    .codeword_pending   (codeword_pending),
    .decoder_request    (decoder_request),
    .output_start       (output_start),
    .event_dropped      (event_dropped),
    .output_busy        (output_busy),
    .output_read        (output_read),
    .event_delivered    (event_delivered),
    .port_active        (port_active),
    .offsets_write      (offsets_write),
    .enable_front       (enable_front),
    .enable_tracker     (enable_tracker),
    .enable_decoder     (enable_decoder),
    .enable_output      (enable_output),
    .enable_csr         (enable_csr)
  );

  ppmrx_clock_gate u_gate_front (
    .clk       (slot_clk),
    .enable    (enable_front),
    .scan_en   (scan_en),
    .gated_clk (clk_front)
  );

  ppmrx_clock_gate u_gate_tracker (
    .clk       (slot_clk),
    .enable    (enable_tracker),
    .scan_en   (scan_en),
    .gated_clk (clk_tracker)
  );

  ppmrx_clock_gate u_gate_decoder (
    .clk       (slot_clk),
    .enable    (enable_decoder),
    .scan_en   (scan_en),
    .gated_clk (clk_decoder)
  );

  ppmrx_clock_gate u_gate_output (
    .clk       (slot_clk),
    .enable    (enable_output),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  ppmrx_clock_gate u_gate_csr (
    .clk       (slot_clk),
    .enable    (enable_csr),
    .scan_en   (scan_en),
    .gated_clk (clk_csr)
  );

  // SLOT INPUT
  assign ap_count = {ap3_count, ap2_count, ap1_count, ap0_count};
  assign ap_valid = {ap3_valid, ap2_valid, ap1_valid, ap0_valid};

  ppmrx_slot_input u_slot_input (
    .clk           (slot_clk),
    .rst_n         (slot_reset_n),
    .ap_count      (ap_count),
    .ap_valid      (ap_valid),
    .slot_sync     (slot_sync),
    .link_timeout  (link_timeout),
    .slot_taken    (slot_taken),
    .slot_counts   (slot_counts),
    .slot_sync_q   (slot_sync_q),
    .flush_request (flush_request),
    .link_active   (link_active),
    .link_up       (link_up)
  );

  // FRONT END
  ppmrx_front_end u_front_end (
    .clk                (clk_front),
    .clk_tracker        (clk_tracker),
    .rst_n              (slot_reset_n),
    .slot_taken         (slot_taken),
    .slot_counts        (slot_counts),
    .slot_sync_q        (slot_sync_q),
    .flush_request      (flush_request),
    .track_enable       (track_enable),
    .track_interval     (track_interval),
    .offsets_write      (offsets_write),
    .offsets_value      (offsets_value),
    .frame_write        (frame_write),
    .frame_macro        (frame_macro),
    .frame_address      (frame_address),
    .frame_data         (frame_data),
    .codeword_ready     (codeword_ready),
    .codeword_pair      (codeword_pair),
    .framing            (framing),
    .slots_remaining    (slots_remaining),
    .offsets            (offsets),
    .event_step_refused (event_step_refused),
    .event_resync       (event_resync),
    .event_flushed      (event_flushed),
    .front_busy         (front_busy)
  );

  // CHANNEL BUFFER
  ppmrx_channel_buffer u_channel_buffer (
    .clk                (clk_decoder),
    .rst_n              (slot_reset_n),
    .frame_write        (frame_write),
    .frame_macro        (frame_macro),
    .frame_address      (frame_address),
    .frame_data         (frame_data),
    .decoder_p0_enable  (decoder_p0_enable),
    .decoder_p0_write   (decoder_p0_write),
    .decoder_p0_address (decoder_p0_address),
    .decoder_p0_data    (decoder_p0_data),
    .decoder_p1_enable  (decoder_p1_enable),
    .decoder_p1_address (decoder_p1_address),
    .output_read        (output_read),
    .output_macro       (output_macro),
    .output_address     (output_address),
    .p0_rdata           (p0_rdata),
    .p1_rdata           (p1_rdata)
  );

  // DECODER
  ppmrx_decoder #(
    .WINDOWS (WINDOWS)
  ) u_decoder (
    .clk                (clk_decoder),
    .rst_n              (slot_reset_n),
    .codeword_ready     (codeword_ready),
    .codeword_pair      (codeword_pair),
    .framing            (framing),
    .slots_remaining    (slots_remaining),
    .iteration_limit    (iteration_limit),
    .scale              (scale),
    .output_busy        (output_busy),
    .output_pair        (output_pair),
    .p0_rdata           (p0_rdata),
    .p1_rdata           (p1_rdata),
    .decoder_p0_enable  (decoder_p0_enable),
    .decoder_p0_write   (decoder_p0_write),
    .decoder_p0_address (decoder_p0_address),
    .decoder_p0_data    (decoder_p0_data),
    .decoder_p1_enable  (decoder_p1_enable),
    .decoder_p1_address (decoder_p1_address),
    .decoder_request    (decoder_request),
    .output_start       (output_start),
    .output_start_pair  (output_start_pair),
    .output_start_area  (output_start_area),
    .event_dropped      (event_dropped),
    .decoder_busy       (decoder_busy),
    .codeword_pending   (codeword_pending),
    .last_iterations    (last_iterations),
    .fewest_iterations  (fewest_iterations),
    .longest_iteration  (longest_iteration)
  );

  // OUTPUT UNIT
  ppmrx_output u_output (
    .clk               (clk_output),
    .rst_n             (slot_reset_n),
    .output_start      (output_start),
    .output_start_pair (output_start_pair),
    .output_start_area (output_start_area),
    .output_busy       (output_busy),
    .output_pair       (output_pair),
    .event_delivered   (event_delivered),
    .output_read       (output_read),
    .output_macro      (output_macro),
    .output_address    (output_address),
    .p1_rdata          (p1_rdata),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_start         (dec_start),
    .dec_ready         (dec_ready)
  );

  // REGISTER PORT AND FILE
  ppmrx_csr_port u_csr_port (
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_reset_n),
    .slot_reset_hold     (slot_reset_hold),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .slot_clk            (slot_clk),
    .slot_clk_csr        (clk_csr),
    .slot_rst_n          (slot_reset_n),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .port_active         (port_active)
  );

  ppmrx_csr_file #(
    .WINDOWS (WINDOWS)
  ) u_csr_file (
    .clk                 (clk_csr),
    .rst_n               (slot_reset_n),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .iteration_limit     (iteration_limit),
    .scale               (scale),
    .track_enable        (track_enable),
    .track_interval      (track_interval),
    .link_timeout        (link_timeout),
    .offsets_write       (offsets_write),
    .offsets_value       (offsets_value),
    .link_up             (link_up),
    .framing             (framing),
    .decoder_busy        (decoder_busy),
    .output_busy         (output_busy),
    .codeword_pending    (codeword_pending),
    .offsets             (offsets),
    .last_iterations     (last_iterations),
    .fewest_iterations   (fewest_iterations),
    .longest_iteration   (longest_iteration),
    .event_step_refused  (event_step_refused),
    .event_resync        (event_resync),
    .event_dropped       (event_dropped),
    .event_flushed       (event_flushed),
    .event_delivered     (event_delivered)
  );

endmodule
