// Symbol framer that packs the combined counts into channel-buffer words.
module ppmrx_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        valid,
    input  logic [3:0]  combined,
    input  logic        sync,
    input  logic        drop_after,
    output logic        frame_write,
    output logic [1:0]  frame_macro,
    output logic [8:0]  frame_address,
    output logic [31:0] frame_data,
    output logic        codeword_ready,
    output logic        codeword_pair,
    output logic        framing,
    output logic [13:0] slots_remaining,
    output logic        event_resync,
    output logic        event_flushed
);

    localparam logic [13:0] CodewordSlots = 14'd8400;

    logic [3:0]  slot;        // position in the symbol, 0 .. 9
    logic [8:0]  word;        // symbol mod 420
    logic        half;        // symbol / 420
    logic        pair;        // pair being filled
    logic [27:0] packed_slots;

    logic        was_framing;
    logic        at_start;
    logic        active;
    logic [3:0]  slot_now;
    logic [8:0]  word_now;
    logic        half_now;
    logic [13:0] remaining_now;
    logic        symbol_end;
    logic        codeword_end;

    // POSITION OF THIS STEP
    assign was_framing   = framing;
    assign at_start      = (slot == 4'd0) && (word == 9'd0) && !half;
    assign active        = was_framing | sync;
    assign slot_now      = sync ? 4'd0 : slot;
    assign word_now      = sync ? 9'd0 : word;
    assign half_now      = sync ? 1'b0 : half;
    assign remaining_now = sync ? CodewordSlots : slots_remaining;
    assign symbol_end    = (slot_now == 4'd9);
    assign codeword_end  = symbol_end && half_now && (word_now == 9'd419);

    // FRAMING STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing         <= 1'b0;
            slot            <= '0;
            word            <= '0;
            half            <= 1'b0;
            pair            <= 1'b0;
            slots_remaining <= CodewordSlots;
            codeword_ready  <= 1'b0;
            codeword_pair   <= 1'b0;
            event_resync    <= 1'b0;
            event_flushed   <= 1'b0;
        end else begin
            codeword_ready <= 1'b0;
            event_resync   <= 1'b0;
            event_flushed  <= 1'b0;
            if (valid) begin
                event_flushed <= drop_after;
                if (active) begin
                    event_resync <= sync & was_framing & ~at_start;
                    if (codeword_end) begin
                        codeword_ready  <= 1'b1;
                        codeword_pair   <= pair;
                        pair            <= ~pair;
                        slot            <= 4'd0;
                        word            <= 9'd0;
                        half            <= 1'b0;
                        slots_remaining <= CodewordSlots;
                    end else begin
                        slots_remaining <= remaining_now - 14'd1;
                        if (!symbol_end) begin
                            slot <= slot_now + 4'd1;
                            word <= word_now;
                            half <= half_now;
                        end else if (word_now == 9'd419) begin
                            slot <= 4'd0;
                            word <= 9'd0;
                            half <= 1'b1;
                        end else begin
                            slot <= 4'd0;
                            word <= word_now + 9'd1;
                            half <= half_now;
                        end
                    end
                end
                if (drop_after || !active) begin
                    framing         <= 1'b0;
                    slots_remaining <= CodewordSlots;
                end else begin
                    framing <= 1'b1;
                end
            end
        end
    end

    // WORD PACKING
    // Guard slots 8 and 9 are never stored.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_write <= 1'b0;
        end else begin
            frame_write <= valid & active & (slot_now == 4'd7);
        end
    end

    always_ff @(posedge clk) begin
        if (valid && active && slot_now < 4'd7) begin
            packed_slots <= {combined, packed_slots[27:4]};
        end
        if (valid && active && slot_now == 4'd7) begin
            frame_data    <= {combined, packed_slots};
            frame_address <= word_now;
            frame_macro   <= {pair, half_now};
        end
    end

endmodule
