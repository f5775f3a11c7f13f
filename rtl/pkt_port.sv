module pkt_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,
  input  logic         scan_mode,

  input  logic         pkt_cmdval,
  input  logic         pkt_cmdeop,
  input  logic [31:0]  pkt_cmddata,
  output logic         pkt_cmdack,
  output logic         pkt_rspval,
  output logic         pkt_rspeop,
  output logic [31:0]  pkt_rspdata,
  input  logic         pkt_rspack,

  output logic         f_req_send,
  output logic [511:0] f_req_words,
  input  logic         f_rsp_valid,
  output logic         f_rsp_take,
  input  logic [511:0] f_rsp_words,
  output logic         f_pop_send,
  input  logic         f_pop_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam logic [1:0] HELD = 2'd2;
  localparam logic [1:0] HANDED = 2'd3;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_CELL_READ = 4'd3;
  localparam logic [3:0] OPCODE_CAND_READ = 4'd4;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_RESET = 4'd1;
  localparam logic [3:0] STATUS_OPCODE = 4'd2;
  localparam logic [3:0] STATUS_LENGTH = 4'd3;

  logic        cmdval_q;
  logic        cmdeop_q;
  logic [31:0] cmddata_q;
  logic        ack_q;
  logic        word_strobe;

  logic [1:0]  col_state;
  logic [4:0]  col_count;
  logic        col_overflow;
  logic        col_cut;
  logic [511:0] req_words;
  logic        spill_valid;
  logic        spill_eop;
  logic        spill_cut;
  logic [31:0] spill_data;

  logic        in_valid;
  logic        req_clk;
  logic        in_eop;
  logic [31:0] in_data;
  logic        to_spill;
  logic        accepting;

  logic [3:0]  opcode;
  logic [3:0]  length;
  logic        opcode_ok;
  logic [4:0]  request_words;
  logic [4:0]  response_words;
  logic [3:0]  verdict;
  logic [11:0] fail_status;

  logic [11:0] fail_word;
  logic        rsp_from_core;
  logic [4:0]  rsp_length;
  logic        rsp_full;
  logic [3:0]  rd_index;
  logic        rsp_last;
  logic        rsp_load;
  logic        load_core;
  logic        load_fail;
  logic        cell_pop;
  logic        buffer_pop;
  logic        output_pop;
  logic        pop_pending;
  logic        pop_request;

  // input capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmdval_q <= 1'b0;
      cmdeop_q <= 1'b0;
    end else begin
      cmdval_q <= pkt_cmdval;
      cmdeop_q <= pkt_cmdeop;
    end
  end

  always_ff @(posedge clk) begin
    cmddata_q <= pkt_cmddata;
  end

  // word transferred at the previous edge
  assign word_strobe = cmdval_q && ack_q;

  // the acknowledge is decided from registered inputs, one cycle late. It is only raised when the
  // initiator must still be driving cmdval (a word not yet taken, or a packet without its eop),
  // so it is never high in the cycle in which cmdval rises. One word may slip in after an eop,
  // and the spill register keeps it.
  assign accepting = ((col_state == IDLE) || (col_state == COLLECT)) && !spill_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_cmdack <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      pkt_cmdack <= cmdval_q && !(ack_q && cmdeop_q) && accepting && !core_in_reset;
      ack_q <= pkt_cmdack;
    end
  end

  // word source
  assign to_spill = word_strobe && ((col_state == HELD) || (col_state == HANDED));
  assign in_valid = (col_state == IDLE) ? (spill_valid || word_strobe) : ((col_state == COLLECT) && word_strobe);
  assign in_eop = spill_valid ? spill_eop : cmdeop_q;
  assign in_data = spill_valid ? spill_data : cmddata_q;

  // header decode
  assign opcode = req_words[31:28];
  assign length = req_words[27:24];

  always_comb begin
    opcode_ok = 1'b0;
    request_words = 5'd1;
    response_words = 5'd1;
    case (opcode)
      OPCODE_READ: begin
        opcode_ok = (length != 4'd0);
        response_words = {1'b0, length} + 5'd1;
      end
      OPCODE_WRITE: begin
        opcode_ok = (length != 4'd0);
        request_words = {1'b0, length} + 5'd1;
      end
      OPCODE_CELL_READ,
      OPCODE_CAND_READ: begin
        opcode_ok = (length != 4'd0) && (length <= 4'd7);
        response_words = {length, 1'b0} + 5'd1;
      end
      default: begin
        opcode_ok = 1'b0;
      end
    endcase
    if (!opcode_ok) begin
      request_words = 5'd1;
      response_words = 5'd1;
    end
  end

  always_comb begin
    if (!opcode_ok) begin
      verdict = STATUS_OPCODE;
    end else if (col_overflow || (col_count != request_words)) begin
      verdict = STATUS_LENGTH;
    end else if (col_cut) begin
      verdict = STATUS_RESET;
    end else begin
      verdict = STATUS_OK;
    end
  end

  assign fail_status = {opcode, length, verdict};

  // request collector
  assign load_fail = (col_state == HELD) && (verdict != STATUS_OK) && !rsp_full;
  assign load_core = (col_state == HANDED) && f_rsp_valid && !rsp_full;
  // the core's response buffer is read in place until its last word is loaded, and a cell read's
  // pop must reach the core first, so the next request waits for both.
  assign f_req_send = (col_state == HELD) && (verdict == STATUS_OK) && !rsp_full && !pop_pending && !f_pop_busy
                      && !core_in_reset;
  assign f_rsp_take = load_core;
  assign f_req_words = req_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_state <= IDLE;
      col_count <= 5'd0;
      col_overflow <= 1'b0;
      col_cut <= 1'b0;
      spill_valid <= 1'b0;
      spill_eop <= 1'b0;
      spill_cut <= 1'b0;
    end else begin
      if (to_spill) begin
        spill_valid <= 1'b1;
        spill_eop <= cmdeop_q;
      end else if ((col_state == IDLE) && spill_valid) begin
        spill_valid <= 1'b0;
      end

      // the spilled word belongs to the next packet, which a core reset also cuts
      if (to_spill) begin
        spill_cut <= core_in_reset;
      end else if (spill_valid && core_in_reset) begin
        spill_cut <= 1'b1;
      end

      if (core_in_reset && ((col_state != IDLE) || in_valid)) begin
        col_cut <= 1'b1;
      end else if (in_valid && (col_state == IDLE)) begin
        col_cut <= spill_valid && spill_cut;
      end

      case (col_state)
        IDLE: begin
          if (in_valid) begin
            col_count <= 5'd1;
            col_overflow <= 1'b0;
            col_state <= in_eop ? HELD : COLLECT;
          end
        end
        COLLECT: begin
          if (in_valid) begin
            if (col_count == 5'd16) begin
              col_overflow <= 1'b1;
            end else begin
              col_count <= col_count + 5'd1;
            end
            if (in_eop) begin
              col_state <= HELD;
            end
          end
        end
        HELD: begin
          if (load_fail) begin
            col_state <= IDLE;
          end else if (f_req_send) begin
            col_state <= HANDED;
          end
        end
        default: begin
          if (core_in_reset) begin
            col_state <= HELD;
          end else if (load_core) begin
            col_state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (to_spill) begin
      spill_data <= cmddata_q;
    end
  end

  // request words, clocked only in the cycles that store one
  clock_gate u_req_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_mode),
    .gated_clk   (req_clk)
  );

  // Each word's store keeps in_valid, so the words still hold when scan_mode opens the gate.
  for (genvar w = 0; w < 16; w++) begin : word
    logic store;

    assign store = in_valid && (((col_state == IDLE) && (w == 0)) || ((col_state == COLLECT) && (col_count == 5'(w))));

    always_ff @(posedge req_clk) begin
      if (store) begin
        req_words[32*w +: 32] <= in_data;
      end
    end
  end

  // response source: the core's held buffer, or a failed response made here
  assign cell_pop = (opcode == OPCODE_CELL_READ) && (f_rsp_words[23:16] != 8'd0) && (f_rsp_words[3:0] == STATUS_OK);

  always_ff @(posedge clk) begin
    if (load_fail) begin
      fail_word <= fail_status;
    end
  end

  assign rsp_last = ({1'b0, rd_index} == (rsp_length - 5'd1));

  // pkt_rspack is the load enable of the response register without a capture flop, so the next word
  // is on the pins in the cycle after an acknowledge
  assign rsp_load = pkt_rspack || !pkt_rspval;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_full <= 1'b0;
      rsp_from_core <= 1'b0;
      rsp_length <= 5'd1;
      rd_index <= 4'd0;
      buffer_pop <= 1'b0;
      output_pop <= 1'b0;
      pkt_rspval <= 1'b0;
      pkt_rspeop <= 1'b0;
    end else begin
      if (load_core || load_fail) begin
        rsp_full <= 1'b1;
        rsp_from_core <= load_core;
        rsp_length <= response_words;
        rd_index <= 4'd0;
        buffer_pop <= load_core && cell_pop;
      end
      if (rsp_load) begin
        if (pkt_rspval && pkt_rspeop) begin
          output_pop <= 1'b0;
        end
        if (rsp_full) begin
          pkt_rspval <= 1'b1;
          pkt_rspeop <= rsp_last;
          if (rsp_last) begin
            rsp_full <= 1'b0;
            rd_index <= 4'd0;
            output_pop <= buffer_pop;
            buffer_pop <= 1'b0;
          end else begin
            rd_index <= rd_index + 4'd1;
          end
        end else begin
          pkt_rspval <= 1'b0;
          pkt_rspeop <= 1'b0;
        end
      end
      if (core_in_reset) begin
        buffer_pop <= 1'b0;
        output_pop <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_rspdata <= 32'd0;
    end else if (rsp_load && rsp_full) begin
      if (rsp_from_core) begin
        pkt_rspdata <= f_rsp_words[32*rd_index +: 32];
      end else if (rd_index == 4'd0) begin
        pkt_rspdata <= {fail_word[11:4], 20'd0, fail_word[3:0]};
      end else begin
        pkt_rspdata <= 32'd0;
      end
    end
  end

  // the pop request is raised at the edge that takes the last word's acknowledge, so an acknowledged
  // cell read is popped even if the fabric reset asserts right after it.
  assign pop_request = pkt_rspack && pkt_rspval && pkt_rspeop && output_pop;
  assign f_pop_send = pop_request && pop_pending && !core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
    end else begin
      if (core_in_reset || f_pop_send) begin
        pop_pending <= 1'b0;
      end else if (load_core && cell_pop) begin
        pop_pending <= 1'b1;
      end
    end
  end

endmodule
