// Delay window of one aperture with registered early, prompt and late taps.
module ppmrx_delay_window #(
    parameter bit TRACKED = 1'b1    // 0 for aperture 0, whose offset is fixed at 0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              shift,
    input  logic [3:0]        count_in,
    input  logic [5:0]        fill,      // entries written since the last reset or flush
    input  logic              old_view,  // keep the entries behind the fill instead
    input  logic signed [5:0] offset,    // -16 .. +16
    output logic [3:0]        early,
    output logic [3:0]        prompt,
    output logic [3:0]        late
);

    // Without an offset the taps stop at x[18], so the older entries are left out.
    localparam int Depth = TRACKED ? 35 : 19;

    logic [3:0] window [Depth];    // window[0] is the newest step
    // SHIFT ON STEPS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < Depth; i++) begin
                window[i] <= 4'd0;
            end
        end else if (shift) begin
            window[0] <= count_in;
            for (int i = 1; i < Depth; i++) begin
                window[i] <= window[i-1];
            end
        end
    end

    // TAP SELECT
    function automatic logic [3:0] tap(input logic [3:0] value, input logic [5:0] index);
        return ((index < fill) != old_view) ? value : 4'd0;
    endfunction

    if (TRACKED) begin : g_select
        logic [5:0] prompt_index;
        logic [5:0] early_index;
        logic [5:0] late_index;

        assign prompt_index = 6'd17 + offset;
        assign early_index  = 6'd16 + offset;
        assign late_index   = 6'd18 + offset;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                early  <= 4'd0;
                prompt <= 4'd0;
                late   <= 4'd0;
            end else begin
                early  <= tap(window[early_index], early_index);
                prompt <= tap(window[prompt_index], prompt_index);
                late   <= tap(window[late_index], late_index);
            end
        end
    end else begin : g_fixed
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                early  <= 4'd0;
                prompt <= 4'd0;
                late   <= 4'd0;
            end else begin
                early  <= tap(window[16], 6'd16);
                prompt <= tap(window[17], 6'd17);
                late   <= tap(window[18], 6'd18);
            end
        end
    end

endmodule
