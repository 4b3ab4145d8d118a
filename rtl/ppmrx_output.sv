// Output unit that reads a frame's decisions and sends it as bytes.
module ppmrx_output (
  input  logic             clk,
  input  logic             rst_n,

  // HANDOVER
  input  logic             output_start,
  input  logic             output_start_pair,
  input  logic             output_start_area,
  output logic             output_busy,
  output logic             output_pair,
  output logic             event_delivered,

  // CHANNEL BUFFER PORT 1
  output logic             output_read,
  output logic [1:0]       output_macro,
  output logic [6:0]       output_address,   // bits 8:7 are 11
  input  logic [3:0][31:0] p1_rdata,

  // DECODED DATA PINS
  output logic [7:0]       dec_data,
  output logic             dec_valid,
  output logic             dec_start,
  input  logic             dec_ready
);

  localparam int WORDS_PER_HALF = 21;
  localparam int LAST_BYTE = 157;
  localparam int WORD_BITS = 30;
  localparam int QUEUE_DEPTH = 3;

  logic             area;
  logic             read_half;
  logic [4:0]       read_word;
  logic             reads_done;
  logic [1:0]       outstanding;
  logic [2:0]       read_pipe;
  logic [2:0]       half_pipe;
  logic             request_read;
  logic             arrive;
  logic [31:0]      arrive_data;
  logic [29:0]      arrive_word;

  logic [29:0]      queue [QUEUE_DEPTH];
  logic [1:0]       queue_count;
  logic             pop;
  logic [35:0]      window;
  logic [4:0]       offset;
  logic [5:0]       offset_sum;
  logic [7:0]       byte_index;
  logic             last_byte;
  logic             produce;
  logic [7:0]       produced_byte;

  logic [9:0]       skid [2];       // {start, last, data}
  logic [1:0]       skid_count;
  logic             skid_space;
  logic             load;
  logic             take;
  logic [9:0]       skid_in;
  logic             dec_last;
  logic             final_take;

  // READ REQUESTS
  assign request_read = output_busy && !reads_done && ((3'(queue_count) + 3'(outstanding)) < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_read <= 1'b0;
      read_half <= 1'b0;
      read_word <= 5'd0;
      reads_done <= 1'b0;
    end else if (output_start && !output_busy) begin
      output_read <= 1'b0;
      read_half <= 1'b0;
      read_word <= 5'd0;
      reads_done <= 1'b0;
    end else begin
      output_read <= request_read;
      if (request_read) begin
        if (read_word == 5'(WORDS_PER_HALF - 1)) begin
          read_word <= 5'd0;
          read_half <= 1'b1;
          reads_done <= read_half;
        end else begin
          read_word <= read_word + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      output_macro <= {output_pair, read_half};
      output_address <= 7'((area ? 9'd441 : 9'd420) + 9'(read_word));
    end
  end

  // Read data is valid three cycles after output_read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], output_read};
    end
  end

  always_ff @(posedge clk) begin
    half_pipe <= {half_pipe[1:0], output_macro[0]};
  end

  assign arrive = read_pipe[2];
  assign arrive_data = p1_rdata[{output_pair, half_pipe[2]}];
  assign arrive_word = arrive_data[29:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(request_read) - 2'(arrive);
    end
  end

  // WORD QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (output_start && !output_busy) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(arrive) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (arrive && (2'(i) == queue_count - 2'(pop))) begin
        queue[i] <= arrive_word;
      end else if (pop && (i + 1 < QUEUE_DEPTH)) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  // BYTE ASSEMBLY
  // Byte n starts at bit 8n of the decision stream, which is an even offset
  // in word 8n / 30. Bits 28 and 29 of word 41 are tail decisions and are
  // masked out of the last byte.
  assign window = {queue[1][5:0], queue[0]};
  assign last_byte = (byte_index == 8'(LAST_BYTE));
  assign produce = output_busy && skid_space && (queue_count != 2'd0) && (byte_index <= 8'(LAST_BYTE)) && ((offset <= 5'd22) || (queue_count >= 2'd2) || last_byte);
  assign produced_byte = last_byte ? {6'd0, window[6'(offset) +: 2]} : window[6'(offset) +: 8];
  assign offset_sum = 6'(offset) + 6'd8;
  assign pop = produce && ((offset_sum >= 6'(WORD_BITS)) || last_byte);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 5'd0;
      byte_index <= 8'd0;
    end else if (output_start && !output_busy) begin
      offset <= 5'd0;
      byte_index <= 8'd0;
    end else if (produce) begin
      offset <= (offset_sum >= 6'(WORD_BITS)) ? 5'(offset_sum - 6'(WORD_BITS)) : 5'(offset_sum);
      byte_index <= byte_index + 8'd1;
    end
  end

  // SKID BUFFER
  // The assembly sees only the registered fill level, dec_ready reaches no
  // further than the skid entries.
  assign skid_space = (skid_count != 2'd2);
  assign load = !dec_valid || dec_ready;
  assign take = load && (skid_count != 2'd0);
  assign skid_in = {(byte_index == 8'd0), last_byte, produced_byte};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(produce) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (produce && (skid_count - 2'(take) == 2'd0)) begin
      skid[0] <= skid_in;
    end else if (take) begin
      skid[0] <= skid[1];
    end
    if (produce && (skid_count - 2'(take) == 2'd1)) begin
      skid[1] <= skid_in;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_start <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= 8'd0;
    end else if (load) begin
      dec_valid <= (skid_count != 2'd0);
      dec_start <= (skid_count != 2'd0) && skid[0][9];
      dec_last <= (skid_count != 2'd0) && skid[0][8];
      dec_data <= skid[0][7:0];
    end
  end

  // HANDOVER
  assign final_take = dec_valid && dec_ready && dec_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_busy <= 1'b0;
      output_pair <= 1'b0;
      area <= 1'b0;
      event_delivered <= 1'b0;
    end else begin
      event_delivered <= final_take;
      if (output_start && !output_busy) begin
        output_busy <= 1'b1;
        output_pair <= output_start_pair;
        area <= output_start_area;
      end else if (final_take) begin
        output_busy <= 1'b0;
      end
    end
  end

endmodule
