// Saturating sum of the four prompt taps, with the framer's step flags.
module ppmrx_combiner (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0][3:0] prompt,
    input  logic            valid_b,
    input  logic            sync_b,
    input  logic            drop_after_b,
    output logic [3:0]      combined,
    output logic            valid_c,
    output logic            sync_c,
    output logic            drop_after_c
);

    logic [5:0] sum;

    assign sum = {2'd0, prompt[0]} + {2'd0, prompt[1]} + {2'd0, prompt[2]} + {2'd0, prompt[3]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combined      <= 4'd0;
            valid_c       <= 1'b0;
            sync_c        <= 1'b0;
            drop_after_c  <= 1'b0;
        end else begin
            combined      <= (sum > 6'd15) ? 4'd15 : sum[3:0];
            valid_c       <= valid_b;
            sync_c        <= sync_b;
            drop_after_c  <= drop_after_b;
        end
    end

endmodule
