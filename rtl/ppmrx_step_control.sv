// Step sequencing, flush, sync delay, tracker intervals and aperture offsets.
module ppmrx_step_control (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   slot_taken,
    input  logic                   slot_sync_q,
    input  logic                   flush_request,
    input  logic [3:0]             track_interval,
    input  logic                   offsets_write,
    input  logic [3:1][5:0]        offsets_value,
    input  logic                   move_valid,
    input  logic [3:1]             move_apertures,
    input  logic                   move_up,
    input  logic                   move_refused,
    output logic                   shift,
    output logic                   restart,
    output logic                   flush_active,
    output logic [5:0]             fill,
    output logic                   old_view_a,
    output logic                   valid_a,
    output logic                   valid_b,
    output logic                   accumulate_b,
    output logic                   sum_b,
    output logic                   first_b,
    output logic                   last_b,
    output logic                   sync_b,
    output logic                   drop_after_b,
    output logic [3:1][5:0]        offsets,
    output logic                   event_step_refused
);

    logic        flush_step;
    logic        flush_abort;
    logic        flush_last;
    logic        framed_last;
    logic        draining;       // slots taken before the framer has had 17 flush steps
    logic [5:0]  flush_count;    // steps since the flush began
    logic [16:0] drop_line;      // drop_line[n]: a flush's 17th step is n + 1 steps away
    logic [17:0] sync_line;    // sync_line[17] lines up with x_0[17]

    logic [14:0] interval_step;    // index of the next real step in its interval
    logic [3:0]  log_length;
    logic [14:0] index;
    logic        first;
    logic [3:0]  log_length_now;
    logic [14:0] last_index;
    logic        last;

    logic        pending_valid;
    logic        overtaken;      // restart since the last step of an interval
    logic [3:1]  pending_apertures;
    logic        pending_up;
    logic        apply;
    logic [3:1]  field_in_range;

    logic        accumulate_a;
    logic        sum_a;
    logic        first_a;
    logic        last_a;
    logic        drop_after_a;

    // STEP AND FLUSH
    assign restart     = flush_request | offsets_write;
    assign flush_step  = flush_active & ~slot_taken;
    assign flush_abort = flush_active & slot_taken;
    assign flush_last  = flush_step & (flush_count == 6'd34);
    assign framed_last = (flush_active | draining) & shift & (flush_count == 6'd16);
    assign shift       = slot_taken | flush_active;

    // A taken slot ends the flush steps, since slots cannot be held back. If
    // the framer has had fewer than 17 flush steps, the slots that follow
    // serve as the rest of them: the taps read zero for their own counts and
    // the older counts behind them still reach the framer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_active <= 1'b0;
            draining     <= 1'b0;
            flush_count  <= '0;
        end else if (flush_request) begin
            flush_active <= 1'b1;
            draining     <= 1'b0;
            flush_count  <= '0;
        end else begin
            if (flush_abort | flush_last) begin
                flush_active <= 1'b0;
            end
            if (flush_abort) begin
                draining <= (flush_count < 6'd16);
            end else if (framed_last) begin
                draining <= 1'b0;
            end
            if ((flush_active | draining) & shift) begin
                flush_count <= flush_count + 6'd1;
            end
        end
    end

    // END OF THE FRAMED STEPS
    // Each flush lets the framer finish on its first 17 steps, counted from
    // its own timeout, flush steps and returned slots alike. A second timeout
    // within those 17 steps starts a flush of its own, and the first one's
    // 17th step still ends the codeword that completed before the first, as
    // if the first flush had finished before the returned slots. No step is
    // taken in the cycle of a timeout (ppmrx_slot_input), so a request never
    // meets a shift.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_line <= '0;
        end else if (flush_request) begin
            drop_line <= drop_line | 17'h10000;
        end else if (shift) begin
            drop_line <= {1'b0, drop_line[16:1]};
        end
    end

    // WINDOW FILL
    // Counts the slots taken since the last reset or flush, up to the 35
    // window entries. Older entries read as zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= '0;
        end else if (flush_request) begin
            fill <= '0;
        end else if (slot_taken && (fill != 6'd35)) begin
            fill <= fill + 6'd1;
        end
    end

    // SYNC DELAY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_line <= '0;
        end else if (shift) begin
            sync_line <= {sync_line[16:0], slot_sync_q};
        end
    end

    // TRACKER INTERVALS
    assign index          = restart ? 15'd0 : interval_step;
    assign first          = (index == 15'd0);
    assign log_length_now = first ? ((track_interval < 4'd4) ? 4'd4 : track_interval) : log_length;
    assign last_index     = 15'((16'd1 << log_length_now) - 16'd1);
    assign last           = (index == last_index);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interval_step <= '0;
            log_length    <= 4'd4;
        end else if (slot_taken) begin
            interval_step <= last ? 15'd0 : index + 15'd1;
            log_length    <= log_length_now;
        end else if (restart) begin
            interval_step <= '0;
        end
    end

    // PENDING MOVE
    // An interval whose last step has been taken is still decided after a
    // restart, so that its refusal is reported, but its move is dropped.
    assign apply = slot_taken & pending_valid & (index == 15'd8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overtaken <= 1'b0;
        end else if (restart) begin
            overtaken <= 1'b1;
        end else if (slot_taken & last) begin
            overtaken <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid     <= 1'b0;
            pending_apertures <= '0;
            pending_up        <= 1'b0;
        end else if (restart) begin
            pending_valid <= 1'b0;
        end else if (move_valid & ~overtaken) begin
            pending_valid     <= 1'b1;
            pending_apertures <= move_apertures;
            pending_up        <= move_up;
        end else if (apply) begin
            pending_valid <= 1'b0;
        end
    end

    // OFFSETS
    // The tracker refuses a move that would leave -16 .. +16, so an applied
    // move needs no range check.
    always_comb begin
        for (int n = 1; n < 4; n++) begin
            field_in_range[n] = (signed'(offsets_value[n]) <= 6'sd16) && (signed'(offsets_value[n]) >= -6'sd16);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offsets            <= '0;
            event_step_refused <= 1'b0;
        end else begin
            event_step_refused <= 1'b0;
            if (offsets_write) begin
                for (int n = 1; n < 4; n++) begin
                    if (field_in_range[n]) begin
                        offsets[n] <= offsets_value[n];
                    end
                end
                event_step_refused <= ~&field_in_range;
            end else if (apply) begin
                for (int n = 1; n < 4; n++) begin
                    if (pending_apertures[n]) begin
                        offsets[n] <= pending_up ? offsets[n] + 6'd1 : offsets[n] - 6'd1;
                    end
                end
            end
            if (move_refused) begin
                event_step_refused <= 1'b1;
            end
        end
    end

    // STAGE FLAGS
    // Stage a is the window shift and stage b the tap registers. The tracker
    // sums a step only when every window entry holds a count taken since the
    // last reset or flush.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a       <= 1'b0;
            old_view_a    <= 1'b0;
            accumulate_a  <= 1'b0;
            sum_a         <= 1'b0;
            first_a       <= 1'b0;
            last_a        <= 1'b0;
            drop_after_a  <= 1'b0;
            valid_b       <= 1'b0;
            accumulate_b  <= 1'b0;
            sum_b         <= 1'b0;
            first_b       <= 1'b0;
            last_b        <= 1'b0;
            sync_b        <= 1'b0;
            drop_after_b  <= 1'b0;
        end else begin
            valid_a       <= shift;
            old_view_a    <= flush_step | draining | (flush_abort & (flush_count < 6'd17));
            accumulate_a  <= slot_taken;
            sum_a         <= slot_taken & (fill >= 6'd34);
            first_a       <= slot_taken & first;
            last_a        <= slot_taken & last;
            drop_after_a  <= shift & drop_line[0];

            valid_b       <= valid_a;
            accumulate_b  <= accumulate_a;
            sum_b         <= sum_a;
            first_b       <= first_a;
            last_b        <= last_a;
            sync_b        <= valid_a & sync_line[17];
            drop_after_b  <= drop_after_a;
        end
    end

endmodule
