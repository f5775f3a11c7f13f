module ctrl_regs #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         fabric_in_reset,

  input  logic         frame_strobe,
  input  logic [21:0]  frame_number,
  output logic         irq,

  output logic [7:0]   enable,
  output logic [7:0]   det_clear,
  output logic [1:0]   shift,
  output logic [3:0]   thr,
  output logic [7:0]   count,
  output logic [21:0]  frame_latched,

  input  logic         fcch_detect,
  input  logic         deferral,
  input  logic [5:0]   ring_busy,
  input  logic [7:0]   booked,
  input  logic [7:0]   deferred,
  input  logic [7:0]   cand_next,

  output logic         cand_rd_req,
  output logic [7:0]   cand_rd_addr,
  input  logic         cand_rd_ack,
  input  logic [47:0]  cand_rd_data,

  input  logic         rec_valid,
  input  logic         rec_parity_ok,
  input  logic [47:0]  rec_data,
  input  logic         resolve_start,

  output logic         cell_ram_men,
  output logic         cell_ram_wen,
  output logic         cell_ram_ren,
  output logic [7:0]   cell_ram_addr,
  output logic [47:0]  cell_ram_din,
  input  logic [47:0]  cell_ram_dout,

  input  logic         req_valid,
  input  logic [511:0] req_words,
  output logic         rsp_valid,
  output logic [511:0] rsp_words,
  input  logic         pop_valid
);

  localparam int PASSES = (64 + LANES - 1) / LANES;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_CELL_READ = 4'd3;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;

  localparam logic [3:0] REG_ENABLE = 4'h1;
  localparam logic [3:0] REG_DETECT = 4'h2;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h3;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h4;
  localparam logic [3:0] REG_FCCH_COUNT = 4'h7;
  localparam logic [3:0] REG_CELL_COUNT = 4'h8;
  localparam logic [3:0] REG_RESOLVE = 4'hA;

  // write data for one register: word 1 of the request goes to the first address
  function automatic logic write_hit(input logic [3:0] register, input logic [3:0] first, input logic [3:0] words);
    logic [3:0] offset;
    offset = register - first;
    return (register >= first) && (offset < words);
  endfunction

  function automatic logic [31:0] write_word(input logic [3:0] register, input logic [3:0] first,
                                             input logic [511:0] words);
    logic [3:0] index;
    index = register - first + 4'd1;
    return words[32*index +: 32];
  endfunction

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RUN = 3'd1;
  localparam logic [2:0] CELL_WAIT = 3'd2;
  localparam logic [2:0] STORE_LOW = 3'd3;
  localparam logic [2:0] STORE_HIGH = 3'd4;
  localparam logic [2:0] CAND_WAIT = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  logic        frame_strobe_q;
  logic [21:0] frame_number_q;

  logic [7:0]  enable_delayed;
  logic [2:0]  irq_enable;
  logic        status_overflow;
  logic        status_parity;
  logic [15:0] fcch_total;
  logic [15:0] deferral_total;
  logic [15:0] cells_total;
  logic [15:0] parity_total;
  logic [15:0] resolve_max;

  logic [7:0]  queue_head;
  logic [7:0]  queue_tail;
  logic [8:0]  queue_count;
  logic        record_write;
  logic        record_drop;
  logic        parity_drop;
  logic [15:0] age_first;
  logic [15:0] age_second;
  logic [15:0] age_first_next;
  logic [15:0] age_second_next;
  logic [1:0]  open_jobs;

  logic [2:0]  state;
  logic [3:0]  opcode;
  logic [3:0]  length;
  logic [7:0]  address;
  logic        address_fail;
  logic [3:0]  item;
  logic [3:0]  cells;
  logic        item_last;
  logic [1:0]  wait_count;
  logic [47:0] record_q;
  logic [47:0] cell_dout_q;

  logic        cut;
  logic [3:0]  reg_index;
  logic [31:0] read_data;
  logic        write_run;
  logic        enable_hit;
  logic        detect_hit;
  logic        irq_enable_hit;
  logic        status_hit;
  logic        fcch_hit;
  logic        cell_hit;
  logic        resolve_hit;
  logic [7:0]  enable_data;
  logic [1:0]  shift_data;
  logic [3:0]  thr_data;
  logic [7:0]  count_data;
  logic [2:0]  irq_enable_data;
  logic [2:1]  status_clear;

  logic        rsp_write;
  logic [3:0]  rsp_index;
  logic [31:0] rsp_data;
  logic        rsp_clk;

  logic        start;

  // input capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_strobe_q <= 1'b0;
    end else begin
      frame_strobe_q <= frame_strobe;
    end
  end

  always_ff @(posedge clk) begin
    frame_number_q <= frame_number;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_latched <= 22'd0;
    end else if (frame_strobe_q) begin
      frame_latched <= frame_number_q;
    end
  end

  // request decode
  assign start = (state == IDLE) && req_valid;
  assign item_last = (item == (length - 4'd1));
  assign reg_index = address[3:0] + item;

  // A write takes effect in one cycle, right after the start, while the fabric still holds its
  // words, so it is applied whole or not at all.
  assign write_run = (state == RUN) && (opcode == OPCODE_WRITE) && !address_fail;

  assign enable_hit = write_run && write_hit(REG_ENABLE, address[3:0], length);
  assign detect_hit = write_run && write_hit(REG_DETECT, address[3:0], length);
  assign irq_enable_hit = write_run && write_hit(REG_IRQ_ENABLE, address[3:0], length);
  assign status_hit = write_run && write_hit(REG_IRQ_STATUS, address[3:0], length);
  assign fcch_hit = write_run && write_hit(REG_FCCH_COUNT, address[3:0], length);
  assign cell_hit = write_run && write_hit(REG_CELL_COUNT, address[3:0], length);
  assign resolve_hit = write_run && write_hit(REG_RESOLVE, address[3:0], length);

  assign enable_data = 8'(write_word(REG_ENABLE, address[3:0], req_words));
  assign shift_data = 2'(write_word(REG_DETECT, address[3:0], req_words));
  assign thr_data = 4'(write_word(REG_DETECT, address[3:0], req_words) >> 4);
  assign count_data = 8'(write_word(REG_DETECT, address[3:0], req_words) >> 8);
  assign irq_enable_data = 3'(write_word(REG_IRQ_ENABLE, address[3:0], req_words));
  assign status_clear = 2'(write_word(REG_IRQ_STATUS, address[3:0], req_words) >> 1);

  // register read
  always_comb begin
    case (reg_index)
      4'h0: read_data = 32'h43534501;
      4'h1: read_data = {24'd0, enable};
      4'h2: read_data = {16'd0, count, thr, 2'd0, shift};
      4'h3: read_data = {29'd0, irq_enable};
      4'h4: read_data = {29'd0, status_parity, status_overflow, queue_count != 9'd0};
      4'h5: read_data = {23'd0, queue_count};
      4'h6: read_data = {8'd0, booked, deferred, 2'd0, ring_busy};
      4'h7: read_data = {deferral_total, fcch_total};
      4'h8: read_data = {parity_total, cells_total};
      4'h9: read_data = {10'd0, frame_latched};
      4'hA: read_data = {4'd0, 8'(LANES), 4'(PASSES), resolve_max};
      4'hB: read_data = {24'd0, cand_next};
      default: read_data = 32'd0;
    endcase
  end

  // request execution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      opcode <= 4'd0;
      length <= 4'd0;
      address <= 8'd0;
      address_fail <= 1'b0;
      item <= 4'd0;
      cells <= 4'd0;
      wait_count <= 2'd0;
      cand_rd_req <= 1'b0;
      cand_rd_addr <= 8'd0;
    end else begin
      cand_rd_req <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            opcode <= req_words[31:28];
            length <= req_words[27:24];
            address <= req_words[7:0];
            address_fail <= (req_words[15:4] != 12'd0) || (({1'b0, req_words[3:0]} + {1'b0, req_words[27:24]}) > 5'd12);
            item <= 4'd0;
            cells <= (queue_count < {5'd0, req_words[27:24]}) ? queue_count[3:0] : req_words[27:24];
            state <= RUN;
          end
        end
        RUN: begin
          if (opcode == OPCODE_CELL_READ) begin
            if (item >= cells) begin
              state <= STORE_LOW;
            end else if (!record_write) begin
              wait_count <= 2'd0;
              state <= CELL_WAIT;
            end
          end else if (opcode == OPCODE_WRITE) begin
            state <= FINISH;
          end else if (opcode == OPCODE_READ) begin
            if (item_last) begin
              state <= FINISH;
            end
            item <= item + 4'd1;
          end else begin
            cand_rd_req <= 1'b1;
            cand_rd_addr <= address[7:0] + {4'd0, item};
            state <= CAND_WAIT;
          end
        end
        CELL_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= STORE_LOW;
          end
        end
        STORE_LOW: begin
          state <= STORE_HIGH;
        end
        STORE_HIGH: begin
          item <= item + 4'd1;
          state <= item_last ? FINISH : RUN;
        end
        CAND_WAIT: begin
          if (cand_rd_ack) begin
            state <= STORE_LOW;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A request that has started runs to its end. Its response is dropped when the fabric side was
  // reset meanwhile, because nobody waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
    end else if (start) begin
      cut <= 1'b0;
    end else if (fabric_in_reset) begin
      cut <= 1'b1;
    end
  end

  assign rsp_valid = (state == FINISH) && !cut && !fabric_in_reset;

  // record for the response: a cell, a candidate entry, or zeros past the queued cells
  always_ff @(posedge clk) begin
    cell_dout_q <= cell_ram_dout;
    if ((state == CAND_WAIT) && cand_rd_ack) begin
      record_q <= cand_rd_data;
    end else if ((state == RUN) && (opcode == OPCODE_CELL_READ) && (item >= cells)) begin
      record_q <= 48'd0;
    end
  end

  // response words
  always_comb begin
    rsp_write = 1'b0;
    rsp_index = 4'd0;
    rsp_data = 32'd0;
    case (state)
      RUN: begin
        if (opcode == OPCODE_READ) begin
          rsp_write = 1'b1;
          rsp_index = item + 4'd1;
          rsp_data = address_fail ? 32'd0 : read_data;
        end
      end
      STORE_LOW: begin
        rsp_write = 1'b1;
        rsp_index = {item[2:0], 1'b0} + 4'd1;
        rsp_data = (opcode == OPCODE_CELL_READ) && (item < cells) ? cell_dout_q[31:0] : record_q[31:0];
      end
      STORE_HIGH: begin
        rsp_write = 1'b1;
        rsp_index = {item[2:0], 1'b0} + 4'd2;
        rsp_data = {16'd0, (opcode == OPCODE_CELL_READ) && (item < cells) ? cell_dout_q[47:32] : record_q[47:32]};
      end
      FINISH: begin
        rsp_write = 1'b1;
        rsp_index = 4'd0;
        rsp_data = {opcode, length, (opcode == OPCODE_CELL_READ) ? {4'd0, cells} : 8'd0, 12'd0,
                    ((opcode == OPCODE_READ) || (opcode == OPCODE_WRITE)) && address_fail ? STATUS_ADDRESS : STATUS_OK};
      end
      default: begin
        rsp_write = 1'b0;
      end
    endcase
  end

  // response buffer, clocked only in writing cycles
  clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_write),
    .test_enable (scan_mode),
    .gated_clk   (rsp_clk)
  );

  // Each word's select keeps rsp_write, so the words still hold when scan_mode opens the gate.
  for (genvar w = 0; w < 16; w++) begin : word
    always_ff @(posedge rsp_clk) begin
      if (rsp_write && (rsp_index == 4'(w))) begin
        rsp_words[32*w +: 32] <= rsp_data;
      end
    end
  end

  // cell queue
  assign record_write = rec_valid && rec_parity_ok && (queue_count != 9'd256);
  assign record_drop = rec_valid && rec_parity_ok && (queue_count == 9'd256);
  assign parity_drop = rec_valid && !rec_parity_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 8'd0;
      queue_tail <= 8'd0;
      queue_count <= 9'd0;
      cell_ram_men <= 1'b0;
      cell_ram_wen <= 1'b0;
      cell_ram_ren <= 1'b0;
      cell_ram_addr <= 8'd0;
    end else begin
      cell_ram_men <= 1'b0;
      cell_ram_wen <= 1'b0;
      cell_ram_ren <= 1'b0;
      if (record_write) begin
        cell_ram_men <= 1'b1;
        cell_ram_wen <= 1'b1;
        cell_ram_addr <= queue_tail;
        queue_tail <= queue_tail + 8'd1;
      end else if ((state == RUN) && (opcode == OPCODE_CELL_READ) && (item < cells)) begin
        cell_ram_men <= 1'b1;
        cell_ram_ren <= 1'b1;
        cell_ram_addr <= queue_head + {4'd0, item};
      end
      if (pop_valid) begin
        queue_head <= queue_head + {4'd0, cells};
      end
      queue_count <= queue_count + {8'd0, record_write} - (pop_valid ? {5'd0, cells} : 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      cell_ram_din <= rec_data;
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 8'd0;
      enable_delayed <= 8'd0;
      det_clear <= 8'd0;
      shift <= 2'd1;
      thr <= 4'd8;
      count <= 8'd128;
      irq_enable <= 3'd0;
    end else begin
      enable_delayed <= enable;
      det_clear <= enable & ~enable_delayed;
      if (enable_hit) begin
        enable <= enable_data;
      end
      if (detect_hit) begin
        shift <= shift_data;
        thr <= thr_data;
        count <= count_data;
      end
      if (irq_enable_hit) begin
        irq_enable <= irq_enable_data;
      end
    end
  end

  // status and counters; an event in the cycle of a clearing write is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      status_parity <= 1'b0;
      fcch_total <= 16'd0;
      deferral_total <= 16'd0;
      cells_total <= 16'd0;
      parity_total <= 16'd0;
      irq <= 1'b0;
    end else begin
      if (record_drop) begin
        status_overflow <= 1'b1;
      end else if (status_hit && status_clear[1]) begin
        status_overflow <= 1'b0;
      end
      if (parity_drop) begin
        status_parity <= 1'b1;
      end else if (status_hit && status_clear[2]) begin
        status_parity <= 1'b0;
      end
      if (fcch_hit) begin
        fcch_total <= {15'd0, fcch_detect};
        deferral_total <= {15'd0, deferral};
      end else begin
        fcch_total <= fcch_total + {15'd0, fcch_detect && (fcch_total != 16'hFFFF)};
        deferral_total <= deferral_total + {15'd0, deferral && (deferral_total != 16'hFFFF)};
      end
      if (cell_hit) begin
        cells_total <= {15'd0, record_write};
        parity_total <= {15'd0, parity_drop};
      end else begin
        cells_total <= cells_total + {15'd0, record_write && (cells_total != 16'hFFFF)};
        parity_total <= parity_total + {15'd0, parity_drop && (parity_total != 16'hFFFF)};
      end
      irq <= |({status_parity, status_overflow, queue_count != 9'd0} & irq_enable);
    end
  end

  // resolve time, two jobs may be open (one resolving, one decoding); each age counts the cycles
  // since its job's resolve_start and stops at 0xFFFF
  assign age_first_next = age_first + {15'd0, age_first != 16'hFFFF};
  assign age_second_next = age_second + {15'd0, age_second != 16'hFFFF};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_first <= 16'd0;
      age_second <= 16'd0;
      open_jobs <= 2'd0;
      resolve_max <= 16'd0;
    end else begin
      age_first <= age_first_next;
      age_second <= age_second_next;
      if (rec_valid && (open_jobs != 2'd0)) begin
        age_first <= age_second_next;
        if (resolve_start) begin
          if (open_jobs == 2'd1) begin
            age_first <= 16'd1;
          end else begin
            age_second <= 16'd1;
          end
        end else begin
          open_jobs <= open_jobs - 2'd1;
        end
      end else if (resolve_start) begin
        if (open_jobs == 2'd0) begin
          age_first <= 16'd1;
          open_jobs <= 2'd1;
        end else if (open_jobs == 2'd1) begin
          age_second <= 16'd1;
          open_jobs <= 2'd2;
        end
      end
      if (resolve_hit) begin
        resolve_max <= 16'd0;
      end else if (rec_valid && (open_jobs != 2'd0) && (age_first > resolve_max)) begin
        resolve_max <= age_first;
      end
    end
  end

endmodule
