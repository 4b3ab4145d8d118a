// Four channel-buffer macros with their port selection.
module ppmrx_channel_buffer (
  input  logic             clk,
  input  logic             rst_n,

  // FRAMER
  input  logic             frame_write,
  input  logic [1:0]       frame_macro,
  input  logic [8:0]       frame_address,
  input  logic [31:0]      frame_data,

  // DECODER
  input  logic [3:0]       decoder_p0_enable,
  input  logic [3:0]       decoder_p0_write,
  input  logic [3:0][8:0]  decoder_p0_address,
  input  logic [3:0][31:0] decoder_p0_data,
  input  logic [3:0]       decoder_p1_enable,
  input  logic [3:0][8:0]  decoder_p1_address,

  // OUTPUT UNIT
  input  logic             output_read,
  input  logic [1:0]       output_macro,
  input  logic [6:0]       output_address,

  output logic [3:0][31:0] p0_rdata,
  output logic [3:0][31:0] p1_rdata
);

  logic [3:0]       p0_enable;
  logic [3:0]       p0_write;
  logic [3:0][8:0]  p0_address;
  logic [3:0][31:0] p0_data;
  logic [3:0]       p1_enable;
  logic [3:0][8:0]  p1_address;

  // PORT SELECTION
  // The framer owns port 0 and the output unit owns port 1 of a macro
  // whenever they request it.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (frame_write && (frame_macro == 2'(m))) begin
        p0_enable[m] = 1'b1;
        p0_write[m] = 1'b1;
        p0_address[m] = frame_address;
        p0_data[m] = frame_data;
      end else begin
        p0_enable[m] = decoder_p0_enable[m];
        p0_write[m] = decoder_p0_write[m];
        p0_address[m] = decoder_p0_address[m];
        p0_data[m] = decoder_p0_data[m];
      end

      if (output_read && (output_macro == 2'(m))) begin
        p1_enable[m] = 1'b1;
        p1_address[m] = {2'b11, output_address};
      end else begin
        p1_enable[m] = decoder_p1_enable[m];
        p1_address[m] = decoder_p1_address[m];
      end
    end
  end

  // MACROS
  ppmrx_chan_sram u_bank0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .p0_en    (p0_enable[0]),
    .p0_we    (p0_write[0]),
    .p0_addr  (p0_address[0]),
    .p0_wdata (p0_data[0]),
    .p0_rdata (p0_rdata[0]),
    .p1_en    (p1_enable[0]),
    .p1_addr  (p1_address[0]),
    .p1_rdata (p1_rdata[0])
  );

  ppmrx_chan_sram u_bank1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .p0_en    (p0_enable[1]),
    .p0_we    (p0_write[1]),
    .p0_addr  (p0_address[1]),
    .p0_wdata (p0_data[1]),
    .p0_rdata (p0_rdata[1]),
    .p1_en    (p1_enable[1]),
    .p1_addr  (p1_address[1]),
    .p1_rdata (p1_rdata[1])
  );

  ppmrx_chan_sram u_bank2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .p0_en    (p0_enable[2]),
    .p0_we    (p0_write[2]),
    .p0_addr  (p0_address[2]),
    .p0_wdata (p0_data[2]),
    .p0_rdata (p0_rdata[2]),
    .p1_en    (p1_enable[2]),
    .p1_addr  (p1_address[2]),
    .p1_rdata (p1_rdata[2])
  );

  ppmrx_chan_sram u_bank3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .p0_en    (p0_enable[3]),
    .p0_we    (p0_write[3]),
    .p0_addr  (p0_address[3]),
    .p0_wdata (p0_data[3]),
    .p0_rdata (p0_rdata[3]),
    .p1_en    (p1_enable[3]),
    .p1_addr  (p1_address[3]),
    .p1_rdata (p1_rdata[3])
  );

endmodule
