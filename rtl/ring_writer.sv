module ring_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         start,
  input  logic [2:0]   start_arfcn,
  input  logic [15:0]  start_sample,
  output logic         done,
  output logic         capturing,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic         ram_men,
  output logic         ram_wen,
  output logic         ram_ren,
  output logic [7:0]   ram_addr,
  output logic [31:0]  ram_din
);

  logic [2:0]  arfcn;
  logic [2:0]  select;
  logic [8:0]  position;
  logic        take;
  logic        first;
  logic        word_write;
  logic [15:0] sample;

  // The scheduler opens a window in the slot of its opening beat, after that beat has
  // passed, and hands over the beat's sample with the start: it is sample 0 of word 0.
  // A beat in the same cycle as the start is sample 1, so word 0 is written at once.
  assign take = beat_valid && (capturing || start);
  assign first = start && !capturing;
  assign word_write = take && (position[0] || first);

  assign select = start ? start_arfcn : arfcn;

  always_comb begin
    sample = beat_data[15:0];
    for (int a = 1; a < 8; a++) begin
      if (select == 3'(a)) begin
        sample = beat_data[16*a +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      position <= 9'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (first) begin
        capturing <= 1'b1;
        position <= take ? 9'd2 : 9'd1;
      end else if (take) begin
        position <= position + 9'd1;
        if (position == 9'd511) begin
          capturing <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      arfcn <= start_arfcn;
    end
  end

  // SRAM pins from flops, the first sample waits in the low half of the data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else begin
      ram_men <= word_write || (rd_en && !capturing);
      ram_wen <= word_write;
      ram_ren <= rd_en && !capturing;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      ram_addr <= first ? 8'd0 : position[8:1];
    end else if (rd_en && !capturing) begin
      ram_addr <= rd_addr;
    end
    if (first) begin
      ram_din[15:0] <= start_sample;
    end else if (take && !position[0]) begin
      ram_din[15:0] <= sample;
    end
    if (word_write) begin
      ram_din[31:16] <= sample;
    end
  end

endmodule
