// Front end that aligns, combines, tracks and frames the four aperture streams.
module ppmrx_front_end (
    input  logic                  clk,
    input  logic                  clk_tracker,
    input  logic                  rst_n,
    input  logic                  slot_taken,
    input  logic [3:0][3:0]       slot_counts,
    input  logic                  slot_sync_q,
    input  logic                  flush_request,
    input  logic                  track_enable,
    input  logic [3:0]            track_interval,
    input  logic                  offsets_write,
    input  logic [3:1][5:0]       offsets_value,
    output logic                  frame_write,
    output logic [1:0]            frame_macro,
    output logic [8:0]            frame_address,
    output logic [31:0]           frame_data,
    output logic                  codeword_ready,
    output logic                  codeword_pair,
    output logic                  framing,
    output logic [13:0]           slots_remaining,
    output logic [3:1][5:0]       offsets,
    output logic                  event_step_refused,
    output logic                  event_resync,
    output logic                  event_flushed,
    output logic                  front_busy
);

    logic                  shift;
    logic                  restart;
    logic                  flush_active;
    logic [5:0]            fill;
    logic                  old_view_a;
    logic                  valid_a;
    logic                  valid_b;
    logic                  accumulate_b;
    logic                  sum_b;
    logic                  first_b;
    logic                  last_b;
    logic                  sync_b;
    logic                  drop_after_b;

    logic [3:0][3:0]       early;
    logic [3:0][3:0]       prompt;
    logic [3:0][3:0]       late;
    logic [3:0][3:0]       track_early;
    logic [3:0][3:0]       track_prompt;
    logic [3:0][3:0]       track_late;

    logic [3:0]            combined;
    logic                  valid_c;
    logic                  sync_c;
    logic                  drop_after_c;

    logic                  move_valid;
    logic [3:1]            move_apertures;
    logic                  move_up;
    logic                  move_refused;
    logic                  tracker_busy;

    // STEP CONTROL
    ppmrx_step_control u_step_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .slot_taken         (slot_taken),
        .slot_sync_q        (slot_sync_q),
        .flush_request      (flush_request),
        .track_interval     (track_interval),
        .offsets_write      (offsets_write),
        .offsets_value      (offsets_value),
        .move_valid         (move_valid),
        .move_apertures     (move_apertures),
        .move_up            (move_up),
        .move_refused       (move_refused),
        .shift              (shift),
        .restart            (restart),
        .flush_active       (flush_active),
        .fill               (fill),
        .old_view_a         (old_view_a),
        .valid_a            (valid_a),
        .valid_b            (valid_b),
        .accumulate_b       (accumulate_b),
        .sum_b              (sum_b),
        .first_b            (first_b),
        .last_b             (last_b),
        .sync_b             (sync_b),
        .drop_after_b       (drop_after_b),
        .offsets            (offsets),
        .event_step_refused (event_step_refused)
    );

    // DELAY WINDOWS
    ppmrx_delay_window #(
        .TRACKED (1'b0)
    ) u_window0 (
        .clk      (clk),
        .rst_n    (rst_n),
        .shift    (shift),
        .count_in (slot_counts[0]),
        .fill     (fill),
        .old_view (old_view_a),
        .offset   (6'sd0),
        .early    (early[0]),
        .prompt   (prompt[0]),
        .late     (late[0])
    );

    for (genvar n = 1; n < 4; n++) begin : g_window
        ppmrx_delay_window u_window (
            .clk      (clk),
            .rst_n    (rst_n),
            .shift    (shift),
            .count_in (slot_counts[n]),
            .fill     (fill),
            .old_view (old_view_a),
            .offset   (offsets[n]),
            .early    (early[n]),
            .prompt   (prompt[n]),
            .late     (late[n])
        );
    end

    // COMBINER
    ppmrx_combiner u_combiner (
        .clk           (clk),
        .rst_n         (rst_n),
        .prompt        (prompt),
        .valid_b       (valid_b),
        .sync_b        (sync_b),
        .drop_after_b  (drop_after_b),
        .combined      (combined),
        .valid_c       (valid_c),
        .sync_c        (sync_c),
        .drop_after_c  (drop_after_c)
    );

    // TRACKER
    assign track_early  = sum_b ? early : '0;
    assign track_prompt = sum_b ? prompt : '0;
    assign track_late   = sum_b ? late : '0;

    ppmrx_tracker u_tracker (
        .clk            (clk_tracker),
        .rst_n          (rst_n),
        .track_enable   (track_enable),
        .accumulate     (accumulate_b),
        .first          (first_b),
        .last           (last_b),
        .early          (track_early),
        .prompt         (track_prompt),
        .late           (track_late),
        .offsets        (offsets),
        .move_valid     (move_valid),
        .move_apertures (move_apertures),
        .move_up        (move_up),
        .move_refused   (move_refused),
        .busy           (tracker_busy)
    );

    // FRAMER
    ppmrx_framer u_framer (
        .clk             (clk),
        .rst_n           (rst_n),
        .valid           (valid_c),
        .combined        (combined),
        .sync            (sync_c),
        .drop_after      (drop_after_c),
        .frame_write     (frame_write),
        .frame_macro     (frame_macro),
        .frame_address   (frame_address),
        .frame_data      (frame_data),
        .codeword_ready  (codeword_ready),
        .codeword_pair   (codeword_pair),
        .framing         (framing),
        .slots_remaining (slots_remaining),
        .event_resync    (event_resync),
        .event_flushed   (event_flushed)
    );

    // FRONT GATE HOLD
    // Each term is the condition that starts a piece of work, so the level
    // stays high one edge past the last pulse that the work sets. The tracker
    // gate opens on this level, which is why every tracker stage is a term.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_busy <= 1'b0;
        end else begin
            front_busy <= slot_taken | flush_request | offsets_write | flush_active
                        | valid_a | valid_b | valid_c | tracker_busy;
        end
    end

endmodule
