module chlorite_cse #(
  parameter int LANES = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [127:0] chan_data,

  input  logic         pkt_cmdval,
  input  logic         pkt_cmdeop,
  input  logic [31:0]  pkt_cmddata,
  output logic         pkt_cmdack,
  output logic         pkt_rspval,
  output logic         pkt_rspeop,
  output logic [31:0]  pkt_rspdata,
  input  logic         pkt_rspack,

  input  logic         frame_strobe,
  input  logic [21:0]  frame_number,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // lane count check
  if (((LANES % 2) != 0) || (LANES < 24) || (LANES > 40)) begin : lanes_check
    lanes_must_be_even_24_to_40 u_lanes_check ();
  end

  logic          core_reset_n;
  logic          fabric_reset_n;
  logic          core_running_in_fabric;
  logic          fabric_running_in_core;
  logic          core_in_reset;
  logic          fabric_in_reset;

  logic          beat_valid;
  logic [127:0]  beat_data;
  logic [15:0]   beat_index;

  logic [7:0]    enable;
  logic [7:0]    det_clear;
  logic [1:0]    shift;
  logic [3:0]    thr;
  logic [7:0]    count;
  logic [21:0]   frame_latched;

  logic [7:0]    cand_valid;
  logic [7:0]    cand_ready;
  logic [8*16-1:0] cand_rise;
  logic [8*16-1:0] cand_fall;
  logic [8*28-1:0] cand_re;
  logic [8*28-1:0] cand_im;
  logic [8*16-1:0] det_sample;

  logic [5:0]    ring_start;
  logic [2:0]    ring_arfcn;
  logic [15:0]   ring_sample;
  logic [5:0]    ring_done;
  logic [5:0]    ring_men;
  logic [5:0]    ring_wen;
  logic [5:0]    ring_ren;
  logic [6*8-1:0] ring_addr;
  logic [6*32-1:0] ring_din;
  logic [6*32-1:0] ring_dout;

  logic          job_valid;
  logic          job_ready;
  logic [2:0]    job_ring;
  logic [2:0]    job_arfcn;
  logic [7:0]    job_log;
  logic [15:0]   job_freq;
  logic          release_valid;
  logic [2:0]    release_ring;

  logic          cand_ram_men;
  logic          cand_ram_wen;
  logic          cand_ram_ren;
  logic [7:0]    cand_ram_addr;
  logic [47:0]   cand_ram_din;
  logic [47:0]   cand_ram_dout;
  logic          cand_rd_req;
  logic [7:0]    cand_rd_addr;
  logic          cand_rd_ack;
  logic [47:0]   cand_rd_data;

  logic          fcch_detect;
  logic          deferral;
  logic [5:0]    ring_busy;
  logic [7:0]    booked;
  logic [7:0]    deferred;
  logic [7:0]    cand_next;

  logic [5:0]    rd_en;
  logic [7:0]    rd_addr;
  logic          resolve_start;
  logic          active;
  logic [7:0]    stream_word;
  logic [15:0]   stream_inc;
  logic          stream_train_valid;
  logic          stream_train_bit;
  logic          stream_soft_valid;
  logic          stream_soft_last;
  logic [31:0]   select_data;
  logic          lane_drain;
  logic          drain_valid;
  logic [5:0]    drain_hypothesis;
  logic [2:0]    drain_bin;
  logic          drain_last;
  logic          peak_clear;
  logic          peak_done;
  logic [5:0]    peak_h;
  logic [2:0]    peak_bin;
  logic          soft_begin;
  logic [2:0]    resolve_arfcn;
  logic [7:0]    resolve_log;
  logic [31:0]   derot_data;
  logic          derot_train_valid;
  logic          derot_train_bit;
  logic          derot_soft_valid;
  logic          derot_soft_last;
  logic [31:0]   broadcast_data;
  logic [15:0]   head_acc_i;
  logic [15:0]   head_acc_q;

  logic          soft_valid;
  logic [3:0]    soft_value;
  logic          soft_last;
  logic [2:0]    tag_arfcn;
  logic [7:0]    tag_log;
  logic [5:0]    tag_h;
  logic [2:0]    tag_bin;
  logic          dec_ready;
  logic          rec_valid;
  logic          rec_parity_ok;
  logic [47:0]   rec_data;

  logic          cell_ram_men;
  logic          cell_ram_wen;
  logic          cell_ram_ren;
  logic [7:0]    cell_ram_addr;
  logic [47:0]   cell_ram_din;
  logic [47:0]   cell_ram_dout;

  logic          f_req_send;
  logic [511:0]  f_req_words;
  logic          f_rsp_valid;
  logic          f_rsp_take;
  logic [511:0]  f_rsp_words;
  logic          f_pop_send;
  logic          f_pop_busy;
  logic          req_valid;
  logic [511:0]  req_words;
  logic          rsp_valid;
  logic [511:0]  rsp_words;
  logic          pop_valid;

  // chains are stitched by the scan insertion flow
  assign scan_out = 8'd0;

  // resets
  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fabric_reset_n)
  );

  // each domain sees the other's reset pin through two flops and uses the view as a synchronous
  // clear of its half of the mailbox, so no reset clears the other domain asynchronously.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_rst_to_fabric (
    .clk      (fabric_clk),
    .rst_n    (fabric_reset_n),
    .data_in  (core_rst_n),
    .data_out (core_running_in_fabric)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_fabric_rst_to_core (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (fabric_rst_n),
    .data_out (fabric_running_in_core)
  );

  assign core_in_reset = !core_running_in_fabric;
  assign fabric_in_reset = !fabric_running_in_core;

  // stream input
  chan_rx u_chan_rx (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .chan_valid (chan_valid),
    .chan_data  (chan_data),
    .chan_ready (chan_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index)
  );

  // tone detectors

  tone_detector u_det0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[0]),
    .clear      (det_clear[0]),
    .beat_valid (beat_valid),
    .sample     (beat_data[15:0]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[0]),
    .cand_ready (cand_ready[0]),
    .cand_rise  (cand_rise[15:0]),
    .cand_fall  (cand_fall[15:0]),
    .cand_re    (cand_re[27:0]),
    .cand_im    (cand_im[27:0]),
    .current    (det_sample[15:0])
  );

  tone_detector u_det1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[1]),
    .clear      (det_clear[1]),
    .beat_valid (beat_valid),
    .sample     (beat_data[31:16]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[1]),
    .cand_ready (cand_ready[1]),
    .cand_rise  (cand_rise[31:16]),
    .cand_fall  (cand_fall[31:16]),
    .cand_re    (cand_re[55:28]),
    .cand_im    (cand_im[55:28]),
    .current    (det_sample[31:16])
  );

  tone_detector u_det2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[2]),
    .clear      (det_clear[2]),
    .beat_valid (beat_valid),
    .sample     (beat_data[47:32]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[2]),
    .cand_ready (cand_ready[2]),
    .cand_rise  (cand_rise[47:32]),
    .cand_fall  (cand_fall[47:32]),
    .cand_re    (cand_re[83:56]),
    .cand_im    (cand_im[83:56]),
    .current    (det_sample[47:32])
  );

  tone_detector u_det3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[3]),
    .clear      (det_clear[3]),
    .beat_valid (beat_valid),
    .sample     (beat_data[63:48]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[3]),
    .cand_ready (cand_ready[3]),
    .cand_rise  (cand_rise[63:48]),
    .cand_fall  (cand_fall[63:48]),
    .cand_re    (cand_re[111:84]),
    .cand_im    (cand_im[111:84]),
    .current    (det_sample[63:48])
  );

  tone_detector u_det4 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[4]),
    .clear      (det_clear[4]),
    .beat_valid (beat_valid),
    .sample     (beat_data[79:64]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[4]),
    .cand_ready (cand_ready[4]),
    .cand_rise  (cand_rise[79:64]),
    .cand_fall  (cand_fall[79:64]),
    .cand_re    (cand_re[139:112]),
    .cand_im    (cand_im[139:112]),
    .current    (det_sample[79:64])
  );

  tone_detector u_det5 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[5]),
    .clear      (det_clear[5]),
    .beat_valid (beat_valid),
    .sample     (beat_data[95:80]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[5]),
    .cand_ready (cand_ready[5]),
    .cand_rise  (cand_rise[95:80]),
    .cand_fall  (cand_fall[95:80]),
    .cand_re    (cand_re[167:140]),
    .cand_im    (cand_im[167:140]),
    .current    (det_sample[95:80])
  );

  tone_detector u_det6 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[6]),
    .clear      (det_clear[6]),
    .beat_valid (beat_valid),
    .sample     (beat_data[111:96]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[6]),
    .cand_ready (cand_ready[6]),
    .cand_rise  (cand_rise[111:96]),
    .cand_fall  (cand_fall[111:96]),
    .cand_re    (cand_re[195:168]),
    .cand_im    (cand_im[195:168]),
    .current    (det_sample[111:96])
  );

  tone_detector u_det7 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .enable     (enable[7]),
    .clear      (det_clear[7]),
    .beat_valid (beat_valid),
    .sample     (beat_data[127:112]),
    .beat_index (beat_index),
    .shift      (shift),
    .thr        (thr),
    .count      (count),
    .cand_valid (cand_valid[7]),
    .cand_ready (cand_ready[7]),
    .cand_rise  (cand_rise[127:112]),
    .cand_fall  (cand_fall[127:112]),
    .cand_re    (cand_re[223:196]),
    .cand_im    (cand_im[223:196]),
    .current    (det_sample[127:112])
  );

  // scheduler and candidate log
  sch_scheduler u_sched (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_first    (beat_data[15:0]),
    .det_sample    (det_sample),
    .enable        (enable),
    .frame_number  (frame_latched),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_rise     (cand_rise),
    .cand_fall     (cand_fall),
    .cand_re       (cand_re),
    .cand_im       (cand_im),
    .ring_start    (ring_start),
    .ring_arfcn    (ring_arfcn),
    .ring_sample   (ring_sample),
    .ring_done     (ring_done),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_ring      (job_ring),
    .job_arfcn     (job_arfcn),
    .job_log       (job_log),
    .job_freq      (job_freq),
    .release_valid (release_valid),
    .release_ring  (release_ring),
    .cand_ram_men  (cand_ram_men),
    .cand_ram_wen  (cand_ram_wen),
    .cand_ram_ren  (cand_ram_ren),
    .cand_ram_addr (cand_ram_addr),
    .cand_ram_din  (cand_ram_din),
    .cand_ram_dout (cand_ram_dout),
    .cand_rd_req   (cand_rd_req),
    .cand_rd_addr  (cand_rd_addr),
    .cand_rd_ack   (cand_rd_ack),
    .cand_rd_data  (cand_rd_data),
    .fcch_detect   (fcch_detect),
    .deferral      (deferral),
    .ring_busy     (ring_busy),
    .booked        (booked),
    .deferred      (deferred),
    .cand_next     (cand_next)
  );

  sram_sp #(
    .WIDTH (48)
  ) u_cand_ram (
    .clk  (core_clk),
    .men  (cand_ram_men),
    .wen  (cand_ram_wen),
    .ren  (cand_ram_ren),
    .addr (cand_ram_addr),
    .din  (cand_ram_din),
    .dout (cand_ram_dout)
  );

  // ring writers and rings

  ring_writer u_wr0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .start        (ring_start[0]),
    .start_arfcn  (ring_arfcn),
    .start_sample (ring_sample),
    .done         (ring_done[0]),
    .capturing    (),
    .rd_en        (rd_en[0]),
    .rd_addr      (rd_addr),
    .ram_men      (ring_men[0]),
    .ram_wen      (ring_wen[0]),
    .ram_ren      (ring_ren[0]),
    .ram_addr     (ring_addr[7:0]),
    .ram_din      (ring_din[31:0])
  );

  sram_sp #(
    .WIDTH (32)
  ) u_ring0 (
    .clk  (core_clk),
    .men  (ring_men[0]),
    .wen  (ring_wen[0]),
    .ren  (ring_ren[0]),
    .addr (ring_addr[7:0]),
    .din  (ring_din[31:0]),
    .dout (ring_dout[31:0])
  );

  ring_writer u_wr1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .start        (ring_start[1]),
    .start_arfcn  (ring_arfcn),
    .start_sample (ring_sample),
    .done         (ring_done[1]),
    .capturing    (),
    .rd_en        (rd_en[1]),
    .rd_addr      (rd_addr),
    .ram_men      (ring_men[1]),
    .ram_wen      (ring_wen[1]),
    .ram_ren      (ring_ren[1]),
    .ram_addr     (ring_addr[15:8]),
    .ram_din      (ring_din[63:32])
  );

  sram_sp #(
    .WIDTH (32)
  ) u_ring1 (
    .clk  (core_clk),
    .men  (ring_men[1]),
    .wen  (ring_wen[1]),
    .ren  (ring_ren[1]),
    .addr (ring_addr[15:8]),
    .din  (ring_din[63:32]),
    .dout (ring_dout[63:32])
  );

  ring_writer u_wr2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .start        (ring_start[2]),
    .start_arfcn  (ring_arfcn),
    .start_sample (ring_sample),
    .done         (ring_done[2]),
    .capturing    (),
    .rd_en        (rd_en[2]),
    .rd_addr      (rd_addr),
    .ram_men      (ring_men[2]),
    .ram_wen      (ring_wen[2]),
    .ram_ren      (ring_ren[2]),
    .ram_addr     (ring_addr[23:16]),
    .ram_din      (ring_din[95:64])
  );

  sram_sp #(
    .WIDTH (32)
  ) u_ring2 (
    .clk  (core_clk),
    .men  (ring_men[2]),
    .wen  (ring_wen[2]),
    .ren  (ring_ren[2]),
    .addr (ring_addr[23:16]),
    .din  (ring_din[95:64]),
    .dout (ring_dout[95:64])
  );

  ring_writer u_wr3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .start        (ring_start[3]),
    .start_arfcn  (ring_arfcn),
    .start_sample (ring_sample),
    .done         (ring_done[3]),
    .capturing    (),
    .rd_en        (rd_en[3]),
    .rd_addr      (rd_addr),
    .ram_men      (ring_men[3]),
    .ram_wen      (ring_wen[3]),
    .ram_ren      (ring_ren[3]),
    .ram_addr     (ring_addr[31:24]),
    .ram_din      (ring_din[127:96])
  );

  sram_sp #(
    .WIDTH (32)
  ) u_ring3 (
    .clk  (core_clk),
    .men  (ring_men[3]),
    .wen  (ring_wen[3]),
    .ren  (ring_ren[3]),
    .addr (ring_addr[31:24]),
    .din  (ring_din[127:96]),
    .dout (ring_dout[127:96])
  );

  ring_writer u_wr4 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .start        (ring_start[4]),
    .start_arfcn  (ring_arfcn),
    .start_sample (ring_sample),
    .done         (ring_done[4]),
    .capturing    (),
    .rd_en        (rd_en[4]),
    .rd_addr      (rd_addr),
    .ram_men      (ring_men[4]),
    .ram_wen      (ring_wen[4]),
    .ram_ren      (ring_ren[4]),
    .ram_addr     (ring_addr[39:32]),
    .ram_din      (ring_din[159:128])
  );

  sram_sp #(
    .WIDTH (32)
  ) u_ring4 (
    .clk  (core_clk),
    .men  (ring_men[4]),
    .wen  (ring_wen[4]),
    .ren  (ring_ren[4]),
    .addr (ring_addr[39:32]),
    .din  (ring_din[159:128]),
    .dout (ring_dout[159:128])
  );

  ring_writer u_wr5 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .start        (ring_start[5]),
    .start_arfcn  (ring_arfcn),
    .start_sample (ring_sample),
    .done         (ring_done[5]),
    .capturing    (),
    .rd_en        (rd_en[5]),
    .rd_addr      (rd_addr),
    .ram_men      (ring_men[5]),
    .ram_wen      (ring_wen[5]),
    .ram_ren      (ring_ren[5]),
    .ram_addr     (ring_addr[47:40]),
    .ram_din      (ring_din[191:160])
  );

  sram_sp #(
    .WIDTH (32)
  ) u_ring5 (
    .clk  (core_clk),
    .men  (ring_men[5]),
    .wen  (ring_wen[5]),
    .ren  (ring_ren[5]),
    .addr (ring_addr[47:40]),
    .din  (ring_din[191:160]),
    .dout (ring_dout[191:160])
  );

  // resolution
  ring_reader #(
    .LANES (LANES)
  ) u_reader (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_ring           (job_ring),
    .job_arfcn          (job_arfcn),
    .job_log            (job_log),
    .job_freq           (job_freq),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .ring_dout          (ring_dout),
    .release_valid      (release_valid),
    .release_ring       (release_ring),
    .resolve_start      (resolve_start),
    .active             (active),
    .stream_word        (stream_word),
    .stream_inc         (stream_inc),
    .stream_train_valid (stream_train_valid),
    .stream_train_bit   (stream_train_bit),
    .stream_soft_valid  (stream_soft_valid),
    .stream_soft_last   (stream_soft_last),
    .select_data        (select_data),
    .lane_drain         (lane_drain),
    .drain_valid        (drain_valid),
    .drain_hypothesis   (drain_hypothesis),
    .drain_bin          (drain_bin),
    .drain_last         (drain_last),
    .peak_clear         (peak_clear),
    .peak_done          (peak_done),
    .peak_h             (peak_h),
    .peak_bin           (peak_bin),
    .soft_begin         (soft_begin),
    .resolve_arfcn      (resolve_arfcn),
    .resolve_log        (resolve_log),
    .dec_ready          (dec_ready)
  );

  derotator u_derot (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .enable             (active),
    .stream_word        (stream_word),
    .stream_inc         (stream_inc),
    .stream_train_valid (stream_train_valid),
    .stream_train_bit   (stream_train_bit),
    .stream_soft_valid  (stream_soft_valid),
    .stream_soft_last   (stream_soft_last),
    .select_data        (select_data),
    .derot_data         (derot_data),
    .derot_train_valid  (derot_train_valid),
    .derot_train_bit    (derot_train_bit),
    .derot_soft_valid   (derot_soft_valid),
    .derot_soft_last    (derot_soft_last)
  );

  corr_array #(
    .LANES (LANES)
  ) u_corr (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_mode         (scan_mode),
    .enable            (active),
    .derot_data        (derot_data),
    .derot_train_valid (derot_train_valid),
    .derot_train_bit   (derot_train_bit),
    .lane_drain        (lane_drain),
    .broadcast_data    (broadcast_data),
    .head_acc_i        (head_acc_i),
    .head_acc_q        (head_acc_q)
  );

  peak_soft u_peak (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_mode        (scan_mode),
    .enable           (active),
    .head_acc_i       (head_acc_i),
    .head_acc_q       (head_acc_q),
    .drain_valid      (drain_valid),
    .drain_hypothesis (drain_hypothesis),
    .drain_bin        (drain_bin),
    .drain_last       (drain_last),
    .peak_clear       (peak_clear),
    .peak_done        (peak_done),
    .peak_h           (peak_h),
    .peak_bin         (peak_bin),
    .broadcast_data   (broadcast_data),
    .derot_soft_valid (derot_soft_valid),
    .derot_soft_last  (derot_soft_last),
    .soft_begin       (soft_begin),
    .resolve_arfcn    (resolve_arfcn),
    .resolve_log      (resolve_log),
    .soft_valid       (soft_valid),
    .soft_value       (soft_value),
    .soft_last        (soft_last),
    .tag_arfcn        (tag_arfcn),
    .tag_log          (tag_log),
    .tag_h            (tag_h),
    .tag_bin          (tag_bin)
  );

  // decoder
  sch_decoder u_dec (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .soft_valid    (soft_valid),
    .soft_value    (soft_value),
    .soft_last     (soft_last),
    .tag_arfcn     (tag_arfcn),
    .tag_log       (tag_log),
    .tag_h         (tag_h),
    .tag_bin       (tag_bin),
    .ready         (dec_ready),
    .rec_valid     (rec_valid),
    .rec_parity_ok (rec_parity_ok),
    .rec_data      (rec_data)
  );

  // registers and cell queue
  ctrl_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_mode       (scan_mode),
    .fabric_in_reset (fabric_in_reset),
    .frame_strobe    (frame_strobe),
    .frame_number    (frame_number),
    .irq             (irq),
    .enable          (enable),
    .det_clear       (det_clear),
    .shift           (shift),
    .thr             (thr),
    .count           (count),
    .frame_latched   (frame_latched),
    .fcch_detect     (fcch_detect),
    .deferral        (deferral),
    .ring_busy       (ring_busy),
    .booked          (booked),
    .deferred        (deferred),
    .cand_next       (cand_next),
    .cand_rd_req     (cand_rd_req),
    .cand_rd_addr    (cand_rd_addr),
    .cand_rd_ack     (cand_rd_ack),
    .cand_rd_data    (cand_rd_data),
    .rec_valid       (rec_valid),
    .rec_parity_ok   (rec_parity_ok),
    .rec_data        (rec_data),
    .resolve_start   (resolve_start),
    .cell_ram_men    (cell_ram_men),
    .cell_ram_wen    (cell_ram_wen),
    .cell_ram_ren    (cell_ram_ren),
    .cell_ram_addr   (cell_ram_addr),
    .cell_ram_din    (cell_ram_din),
    .cell_ram_dout   (cell_ram_dout),
    .req_valid       (req_valid),
    .req_words       (req_words),
    .rsp_valid       (rsp_valid),
    .rsp_words       (rsp_words),
    .pop_valid       (pop_valid)
  );

  sram_sp #(
    .WIDTH (48)
  ) u_cell_ram (
    .clk  (core_clk),
    .men  (cell_ram_men),
    .wen  (cell_ram_wen),
    .ren  (cell_ram_ren),
    .addr (cell_ram_addr),
    .din  (cell_ram_din),
    .dout (cell_ram_dout)
  );

  // mailbox and packet port
  pkt_cdc u_cdc (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .scan_mode       (scan_mode),
    .core_in_reset   (core_in_reset),
    .fabric_in_reset (fabric_in_reset),
    .f_req_send      (f_req_send),
    .f_req_words     (f_req_words),
    .f_rsp_valid     (f_rsp_valid),
    .f_rsp_take      (f_rsp_take),
    .f_rsp_words     (f_rsp_words),
    .f_pop_send      (f_pop_send),
    .f_pop_busy      (f_pop_busy),
    .req_valid       (req_valid),
    .req_words       (req_words),
    .rsp_valid       (rsp_valid),
    .rsp_words       (rsp_words),
    .pop_valid       (pop_valid)
  );

  pkt_port u_pkt (
    .clk           (fabric_clk),
    .rst_n         (fabric_reset_n),
    .core_in_reset (core_in_reset),
    .scan_mode     (scan_mode),
    .pkt_cmdval    (pkt_cmdval),
    .pkt_cmdeop    (pkt_cmdeop),
    .pkt_cmddata   (pkt_cmddata),
    .pkt_cmdack    (pkt_cmdack),
    .pkt_rspval    (pkt_rspval),
    .pkt_rspeop    (pkt_rspeop),
    .pkt_rspdata   (pkt_rspdata),
    .pkt_rspack    (pkt_rspack),
    .f_req_send    (f_req_send),
    .f_req_words   (f_req_words),
    .f_rsp_valid   (f_rsp_valid),
    .f_rsp_take    (f_rsp_take),
    .f_rsp_words   (f_rsp_words),
    .f_pop_send    (f_pop_send),
    .f_pop_busy    (f_pop_busy)
  );

endmodule
