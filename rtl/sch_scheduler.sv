module sch_scheduler (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          beat_valid,
  input  logic [15:0]   beat_index,
  input  logic [15:0]   beat_first,
  input  logic [8*16-1:0] det_sample,
  input  logic [7:0]    enable,
  input  logic [21:0]   frame_number,
  input  logic [7:0]    cand_valid,
  output logic [7:0]    cand_ready,
  input  logic [8*16-1:0] cand_rise,
  input  logic [8*16-1:0] cand_fall,
  input  logic [8*28-1:0] cand_re,
  input  logic [8*28-1:0] cand_im,
  output logic [5:0]    ring_start,
  output logic [2:0]    ring_arfcn,
  output logic [15:0]   ring_sample,
  input  logic [5:0]    ring_done,
  output logic          job_valid,
  input  logic          job_ready,
  output logic [2:0]    job_ring,
  output logic [2:0]    job_arfcn,
  output logic [7:0]    job_log,
  output logic [15:0]   job_freq,
  input  logic          release_valid,
  input  logic [2:0]    release_ring,
  output logic          cand_ram_men,
  output logic          cand_ram_wen,
  output logic          cand_ram_ren,
  output logic [7:0]    cand_ram_addr,
  output logic [47:0]   cand_ram_din,
  input  logic [47:0]   cand_ram_dout,
  input  logic          cand_rd_req,
  input  logic [7:0]    cand_rd_addr,
  output logic          cand_rd_ack,
  output logic [47:0]   cand_rd_data,
  output logic          fcch_detect,
  output logic          deferral,
  output logic [5:0]    ring_busy,
  output logic [7:0]    booked,
  output logic [7:0]    deferred,
  output logic [7:0]    cand_next
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] MID    = 3'd2;
  localparam logic [2:0] SCALE  = 3'd3;
  localparam logic [2:0] WAIT   = 3'd4;
  localparam logic [2:0] WRITE  = 3'd5;
  localparam logic [2:0] PICK   = 3'd6;

  // A booking's field holds its window start less one, and a deferred booking's field
  // its deadline (window start + 30,000). The compare of a slot is made on the beat
  // index before the slot's beat (see due), so a window opens in the slot of the beat
  // whose index equals its window start, and a deadline passes in the slot of the beat
  // after it.
  localparam logic [15:0] WINDOW_LEAD   = 16'd2319;
  localparam logic [15:0] DEFER_BEATS   = 16'd30001;
  localparam logic [15:0] FAST_DELAY    = 16'd12;

  logic [2:0]        state;
  logic [2:0]        sel;
  logic [7:0]        sel_hot;
  logic [2:0]        last;
  logic [7:0]        pending;
  logic [2:0]        pick;
  logic              cordic_start;
  logic              cordic_done;
  logic [15:0]       angle;
  logic [15:0]       mid_a;
  logic [15:0]       mid_b;
  logic signed [27:0] scale_x;
  logic signed [27:0] scale_y;
  logic [15:0]       pick_rise;
  logic [15:0]       pick_fall;
  logic [27:0]       pick_re;
  logic [27:0]       pick_im;
  logic              scaled;
  logic              write_now;
  logic [2:0]        write_arfcn;

  logic [7:0]        book_valid;
  logic [7:0]        book_deferred;
  logic [7:0]        book_waiting;
  logic [7:0][15:0]  book_field;
  logic [7:0][7:0]   book_log;
  logic              book_load;
  logic              book_clk;
  logic [7:0]        due;
  logic [7:0]        reached;
  logic [15:0]       fresh_field;
  logic              fresh_reached;

  logic              scan_active;
  logic [2:0]        scan_index;
  logic              scanning;
  logic              due_hold;
  logic              scan_act;
  logic [3:0]        deferred_count;
  logic [3:0]        busy_count;
  logic              grant;
  logic [2:0]        free_ring;
  logic [15:0]       deadline;
  logic [15:0]       scan_sample;

  logic [5:0][7:0]   ring_log;
  logic [5:0]        done_wait;
  logic              push;
  logic [2:0]        push_ring;
  logic [5:0][2:0]   queue;
  logic [2:0]        queue_count;
  logic              job_issue;
  logic [2:0]        job_stage;

  logic              host_pending;
  logic [7:0]        host_addr;
  logic              host_issue;
  logic [1:0]        host_stage;
  logic [47:0]       read_data;

  // round robin over pending candidates
  assign pending = cand_valid & enable;

  always_comb begin
    pick = last;
    for (int k = 7; k >= 1; k--) begin
      if (pending[3'(last + 3'(k))]) begin
        pick = 3'(last + 3'(k));
      end
    end
  end

  // candidate sequence
  assign write_now = (state == WRITE);
  assign write_arfcn = cand_ram_din[47:45];
  assign cordic_start = (state == SCALE) && scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sel <= 3'd0;
      sel_hot <= 8'd0;
      last <= 3'd7;
      cand_ready <= 8'd0;
      cand_next <= 8'd0;
      fcch_detect <= 1'b0;
    end else begin
      cand_ready <= 8'd0;
      fcch_detect <= 1'b0;
      case (state)
        IDLE: begin
          if (pending != 8'd0) begin
            sel <= pick;
            sel_hot <= 8'd1 << pick;
            state <= LOAD;
          end
        end
        LOAD: begin
          if (pending[sel]) begin
            cand_ready[sel] <= 1'b1;
            last <= sel;
            state <= PICK;
          end else begin
            state <= IDLE;
          end
        end
        PICK: begin
          state <= MID;
        end
        MID: begin
          state <= SCALE;
        end
        SCALE: begin
          if (scaled) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (cordic_done) begin
            state <= WRITE;
          end
        end
        default: begin
          cand_next <= cand_next + 8'd1;
          fcch_detect <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // The detectors sit across the west band, so the selected candidate is
  // registered once before any arithmetic, from a one-hot select.
  always_comb begin
    pick_rise = 16'd0;
    pick_fall = 16'd0;
    pick_re = 28'd0;
    pick_im = 28'd0;
    for (int k = 0; k < 8; k++) begin
      pick_rise = pick_rise | (cand_rise[16*k +: 16] & {16{sel_hot[k]}});
      pick_fall = pick_fall | (cand_fall[16*k +: 16] & {16{sel_hot[k]}});
      pick_re = pick_re | (cand_re[28*k +: 28] & {28{sel_hot[k]}});
      pick_im = pick_im | (cand_im[28*k +: 28] & {28{sel_hot[k]}});
    end
  end

  // centre beat and log entry
  always_ff @(posedge clk) begin
    case (state)
      LOAD: begin
        mid_a <= pick_rise;
        mid_b <= pick_fall;
        scale_x <= pick_re;
        scale_y <= pick_im;
        cand_ram_din[47:45] <= sel;
        cand_ram_din[12:0] <= frame_number[12:0];
      end
      PICK: begin
        mid_b <= (mid_b - mid_a) >> 1;
      end
      MID: begin
        mid_a <= mid_a + mid_b;
      end
      SCALE: begin
        cand_ram_din[28:13] <= mid_a - FAST_DELAY;
        if (!scaled) begin
          scale_x <= scale_x >>> 1;
          scale_y <= scale_y >>> 1;
        end
      end
      WAIT: begin
        if (cordic_done) begin
          cand_ram_din[44:29] <= angle;
        end
      end
      default: begin
      end
    endcase
  end

  // both sums shifted right by one bit per cycle until they fit in 22 bits signed
  assign scaled = (scale_x[27:21] == {7{scale_x[27]}}) && (scale_y[27:21] == {7{scale_y[27]}});

  cordic_vector u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .start     (cordic_start),
    .x         (scale_x[21:0]),
    .y         (scale_y[21:0]),
    .done      (cordic_done),
    .angle     (angle)
  );

  // Window compares are held through the scan of a slot and reload in its last
  // cycle, which still shows this slot's beat_index, so the scan of the slot of beat
  // m uses the compare of beat m - 1 against the stored window start less one. A
  // booking changed by the scan clears its compare, because a reload in the same
  // cycle would still see the old field. A new booking outside a scan is compared
  // with its new field at once, so that a window start that has passed opens at the
  // next beat even when that beat follows in the next cycle.
  assign scanning = beat_valid || scan_active;
  assign due_hold = beat_valid || (scan_active && scan_index != 3'd7);

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      reached[a] = (beat_index - book_field[a]) < 16'h8000;
    end
  end

  assign fresh_field = cand_ram_din[28:13] + WINDOW_LEAD;
  assign fresh_reached = (beat_index - fresh_field) < 16'h8000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 8'd0;
    end else begin
      for (int a = 0; a < 8; a++) begin
        if (write_now && write_arfcn == 3'(a)) begin
          due[a] <= !due_hold && fresh_reached;
        end else if (scan_act && scan_index == 3'(a)) begin
          due[a] <= 1'b0;
        end else if (!due_hold) begin
          due[a] <= reached[a];
        end
      end
    end
  end

  // one ARFCN per cycle of the beat slot, in ARFCN order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index <= 3'd0;
    end else begin
      if (beat_valid) begin
        scan_active <= 1'b1;
        scan_index <= 3'd1;
      end else if (scan_active) begin
        scan_index <= scan_index + 3'd1;
        if (scan_index == 3'd7) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  assign scan_act = scanning && due[scan_index] && book_valid[scan_index] && enable[scan_index]
                    && !(write_now && write_arfcn == scan_index);

  always_comb begin
    deferred_count = 4'd0;
    for (int a = 0; a < 8; a++) begin
      deferred_count = deferred_count + {3'd0, book_deferred[a]};
    end
  end

  always_comb begin
    busy_count = 4'd0;
    for (int r = 0; r < 6; r++) begin
      busy_count = busy_count + {3'd0, ring_busy[r]};
    end
  end

  always_comb begin
    free_ring = 3'd0;
    for (int r = 5; r >= 0; r--) begin
      if (!ring_busy[r]) begin
        free_ring = 3'(r);
      end
    end
  end

  // a deferred booking takes any free ring, a fresh one needs more free rings than deferred bookings
  assign grant = book_deferred[scan_index] ? (busy_count != 4'd6) : (busy_count + deferred_count < 4'd6);
  assign deadline = book_field[scan_index] + DEFER_BEATS;

  // bookings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      book_valid <= 8'd0;
      book_deferred <= 8'd0;
      book_waiting <= 8'd0;
      deferral <= 1'b0;
    end else begin
      deferral <= 1'b0;
      for (int a = 0; a < 8; a++) begin
        if (!enable[a]) begin
          book_valid[a] <= 1'b0;
          book_deferred[a] <= 1'b0;
          book_waiting[a] <= 1'b0;
        end else if (write_now && write_arfcn == 3'(a)) begin
          book_valid[a] <= 1'b1;
          book_waiting[a] <= 1'b0;
        end else if (scan_act && scan_index == 3'(a)) begin
          if (book_waiting[a]) begin
            book_valid[a] <= 1'b0;
            book_deferred[a] <= 1'b0;
            book_waiting[a] <= 1'b0;
          end else if (grant) begin
            book_valid[a] <= 1'b0;
            book_deferred[a] <= 1'b0;
          end else begin
            book_deferred[a] <= 1'b1;
            book_waiting[a] <= 1'b1;
            deferral <= 1'b1;
          end
        end
      end
    end
  end

  // booked windows, clocked only in the cycles that book or defer one
  assign book_load = write_now || (scan_act && !book_waiting[scan_index] && !grant);

  clock_gate u_book_gate (
    .clk         (clk),
    .enable      (book_load),
    .test_enable (scan_mode),
    .gated_clk   (book_clk)
  );

  // Each entry's select keeps its own condition, so the entries still hold when scan_mode opens the gate.
  always_ff @(posedge book_clk) begin
    for (int a = 0; a < 8; a++) begin
      if (write_now && write_arfcn == 3'(a)) begin
        book_field[a] <= fresh_field;
        book_log[a] <= cand_next;
      end else if (scan_act && scan_index == 3'(a) && !book_waiting[a] && !grant) begin
        book_field[a] <= deadline;
      end
    end
  end

  assign booked = book_valid;
  assign deferred = book_deferred;

  // A ring opened in cycle a of a slot takes the slot's beat as sample 0, and the
  // writer takes it with its start, a cycle after the scan. Cycle 0 reads ARFCN 0
  // from the stream. In cycles 1 to 8 each enabled detector still holds the slot's
  // sample in its history, and only an enabled ARFCN opens a window.
  always_comb begin
    scan_sample = beat_first;
    for (int a = 1; a < 8; a++) begin
      if (scan_index == 3'(a)) begin
        scan_sample = det_sample[16*a +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scanning) begin
      ring_sample <= scan_sample;
    end
  end

  // rings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 6'd0;
      ring_start <= 6'd0;
      ring_arfcn <= 3'd0;
    end else begin
      ring_start <= 6'd0;
      if (release_valid) begin
        ring_busy[release_ring] <= 1'b0;
      end
      if (scan_act && !book_waiting[scan_index] && grant) begin
        ring_busy[free_ring] <= 1'b1;
        ring_start[free_ring] <= 1'b1;
        ring_arfcn <= scan_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_act && !book_waiting[scan_index] && grant) begin
      ring_log[free_ring] <= book_log[scan_index];
    end
  end

  // captures that end on the same beat queue in ring order, which is their ARFCN order
  always_comb begin
    push = 1'b0;
    push_ring = 3'd0;
    for (int r = 5; r >= 0; r--) begin
      if (done_wait[r]) begin
        push = 1'b1;
        push_ring = 3'(r);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_wait <= 6'd0;
    end else begin
      for (int r = 0; r < 6; r++) begin
        if (ring_done[r]) begin
          done_wait[r] <= 1'b1;
        end else if (push && push_ring == 3'(r)) begin
          done_wait[r] <= 1'b0;
        end
      end
    end
  end

  // resolve job queue: at most six jobs exist, one per ring
  assign job_issue = (queue_count != 3'd0) && !job_valid && (job_stage == 3'd0) && !write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, job_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (job_issue) begin
      for (int i = 0; i < 5; i++) begin
        queue[i] <= queue[i + 1];
      end
    end
    if (push) begin
      queue[job_issue ? queue_count - 3'd1 : queue_count] <= push_ring;
    end
  end

  // job read of the log entry for its ARFCN and coarse frequency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_stage <= 3'd0;
      job_valid <= 1'b0;
    end else begin
      job_stage <= {job_stage[1:0], job_issue};
      if (job_stage[2]) begin
        job_valid <= 1'b1;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_issue) begin
      job_ring <= queue[0];
      job_log <= ring_log[queue[0]];
    end
    if (job_stage[2]) begin
      job_arfcn <= read_data[47:45];
      job_freq <= read_data[44:29];
    end
  end

  // host reads of the log, after the scheduler's own accesses
  assign host_issue = host_pending && !write_now && !job_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_stage <= 2'd0;
      cand_rd_ack <= 1'b0;
    end else begin
      if (cand_rd_req) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_stage <= {host_stage[0], host_issue};
      cand_rd_ack <= host_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (cand_rd_req) begin
      host_addr <= cand_rd_addr;
    end
  end

  // candidate RAM pins from flops, read data captured with no logic ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_ram_men <= 1'b0;
      cand_ram_wen <= 1'b0;
      cand_ram_ren <= 1'b0;
    end else begin
      cand_ram_men <= write_now || job_issue || host_issue;
      cand_ram_wen <= write_now;
      cand_ram_ren <= job_issue || host_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      cand_ram_addr <= cand_next;
    end else if (job_issue) begin
      cand_ram_addr <= ring_log[queue[0]];
    end else if (host_issue) begin
      cand_ram_addr <= host_addr;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= cand_ram_dout;
  end

  assign cand_rd_data = read_data;

endmodule
