// Window metric store holding the alphas and a-priori LLRs of two sub-windows.
module ppmrx_window_store #(
  parameter bit STALLS = 1'b0
) (
  input  logic        clk,
  input  logic        scheduler_advance,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [48:0] write_data,
  input  logic [5:0]  read_address,
  output logic [48:0] read_data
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

  logic [59:0][48:0] entry;

  always_ff @(posedge clk) begin
    if (advance && write_enable) begin
      entry[write_address] <= write_data;
    end
  end

  assign read_data = entry[read_address];

endmodule
