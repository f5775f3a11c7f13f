`timescale 1ns/1ps

module chlorite_cse_tb;

  localparam int STREAM_DEPTH = 1 << 18;
  localparam int RECORD_DEPTH = 4096;
  localparam int SETUP_DEPTH = 256;
  localparam int REQUEST_SLOTS = 64;
  localparam int PACKET_WORDS = 16;
  localparam int REQUEST_WORDS = 20;
  localparam int RESPONSE_TIMEOUT = 20000;
  localparam int FAILURE_LIMIT = 50;
  localparam int FRAME_BEATS = 2500;
  localparam int FRAME_LOG_DEPTH = 1024;
  localparam int WRITE_DEPTH = 64;
  localparam int WRITE_QUIET = 16;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_CELL_READ = 4'd3;
  localparam logic [3:0] OP_CAND_READ = 4'd4;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_RESET = 4'd1;
  localparam logic [3:0] STATUS_OPCODE = 4'd2;
  localparam logic [3:0] STATUS_LENGTH = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;
  localparam logic [3:0] STATUS_DROPPED = 4'hF;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_ENABLE = 16'h01;
  localparam logic [15:0] REG_DETECT = 16'h02;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h03;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h04;
  localparam logic [15:0] REG_QUEUE = 16'h05;
  localparam logic [15:0] REG_RINGS = 16'h06;
  localparam logic [15:0] REG_FCCH_COUNT = 16'h07;
  localparam logic [15:0] REG_CELL_COUNT = 16'h08;
  localparam logic [15:0] REG_FRAME = 16'h09;
  localparam logic [15:0] REG_RESOLVE = 16'h0A;
  localparam logic [15:0] REG_CAND_NEXT = 16'h0B;

  localparam logic [31:0] ID_VALUE = 32'h4353_4501;
  localparam logic [31:0] DETECT_RESET = 32'h0000_8081;
  localparam logic [31:0] ENABLE_MASK = 32'h0000_00FF;
  localparam logic [31:0] DETECT_MASK = 32'h0000_FFF3;
  localparam logic [31:0] IRQ_ENABLE_MASK = 32'h0000_0007;
  localparam logic [47:0] LIST_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [95:0] WRITE_END = {96{1'b1}};
  localparam logic [127:0] STREAM_SENTINEL = 128'h5A5A_0F0F_C3C3_9696_A5A5_F0F0_3C3C_6969;
  localparam logic [63:0]  TRAINING = 64'hB962_040F_2D45_761B;
  localparam int           TRAINING_START = 42;
  localparam int           WINDOW_LEAD = 2320;
  localparam int           WINDOW_BEATS = 512;
  localparam int           HYPOTHESES = 64;
  localparam int           BINS = 8;
  localparam int           TONE_BEATS = 296;
  localparam int           DEFERRAL_BEATS = 30000;
  localparam int           CHANNEL_SPACING = 245;
  localparam int           CHANNEL_FASTEST = 239;
  localparam int           CHANNEL_SLOWEST = 259;
  localparam int           RELEASE_TO_RESULT = 57;
  localparam logic [31:0]  RINGS_MASK = 32'h00FF_FF3F;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         chan_valid = 1'b0;
  logic         chan_ready;
  logic [127:0] chan_data = 128'd0;
  logic         pkt_cmdval = 1'b0;
  logic         pkt_cmdeop = 1'b0;
  logic [31:0]  pkt_cmddata = 32'd0;
  logic         pkt_cmdack;
  logic         pkt_rspval;
  logic         pkt_rspeop;
  logic [31:0]  pkt_rspdata;
  logic         pkt_rspack = 1'b0;
  logic         frame_strobe = 1'b0;
  logic [21:0]  frame_number = 22'd0;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  chlorite_cse dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .chan_valid   (chan_valid),
    .chan_ready   (chan_ready),
    .chan_data    (chan_data),
    .pkt_cmdval   (pkt_cmdval),
    .pkt_cmdeop   (pkt_cmdeop),
    .pkt_cmddata  (pkt_cmddata),
    .pkt_cmdack   (pkt_cmdack),
    .pkt_rspval   (pkt_rspval),
    .pkt_rspeop   (pkt_rspeop),
    .pkt_rspdata  (pkt_rspdata),
    .pkt_rspack   (pkt_rspack),
    .frame_strobe (frame_strobe),
    .frame_number (frame_number),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // protocol checker
  logic pkt_exempt = 1'b0;
  int   protocol_violations;

  vci_protocol_checker u_checker (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .cmdval        (pkt_cmdval),
    .cmdeop        (pkt_cmdeop),
    .cmddata       (pkt_cmddata),
    .cmdack        (pkt_cmdack),
    .rspval        (pkt_rspval),
    .rspeop        (pkt_rspeop),
    .rspdata       (pkt_rspdata),
    .rspack        (pkt_rspack),
    .length_exempt (pkt_exempt),
    .violations    (protocol_violations)
  );

  // run settings
  string test_name;
  string case_name;
  int    seed;
  real   core_period;
  real   fabric_period;
  real   fabric_phase;
  int    rspack_percent = 100;
  int    gap_percent = 0;
  int    poll_cycles = 64;
  int    failures = 0;
  real   watchdog_limit = 3.0e6;
  logic  outputs_checked = 1'b0;
  logic  finished = 1'b0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.52;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    int phase_seed;

    if (!$value$plusargs("fabric_period_ns=%f", fabric_period)) begin
      fabric_period = 15.15;
    end
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    fabric_phase = 0.5 + (((phase_seed * 7919) % 1000) / 1000.0) * (fabric_period - 1.0);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // random numbers
  logic [31:0] test_random = 32'h1234_5678;
  logic [31:0] host_random = 32'h8765_4321;
  logic [31:0] stream_random = 32'h0BAD_F00D;

  function automatic logic [31:0] random_step(input logic [31:0] value);
    logic [31:0] next;

    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function int random_below(input int limit);
    test_random = random_step(test_random);
    return int'(test_random % limit);
  endfunction

  function real random_between(input real low, input real high);
    test_random = random_step(test_random);
    return low + (high - low) * ((test_random % 10000) / 10000.0);
  endfunction

  // verdict
  task automatic fail(input string message);
    if (!finished) begin
      failures = failures + 1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (failures >= FAILURE_LIMIT) begin
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (failures == 0 && protocol_violations == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d bench failures, %0d protocol violations", failures, protocol_violations);
      end
      $finish;
    end

    // the time step still completes after $finish, so the caller stops here
    forever begin
      #1000.0;
    end
  endtask

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // stream state
  logic [127:0] stream_memory [0:STREAM_DEPTH-1];
  logic         stream_generated = 1'b0;
  logic         stream_directed = 1'b0;
  int           tone_first [0:7];
  int           tone_second [0:7];
  int           stream_limit = 0;
  int           stream_next = 0;
  int           reset_line = 0;
  int           core_cycle = 0;
  int           line_cycle [0:STREAM_DEPTH-1];
  int           irq_rise_cycle = 0;
  logic         irq_before = 1'b0;
  int           beats_transferred = 0;
  int           frame_beat_count = 0;
  logic [21:0]  frame_value = 22'd0;
  int           frame_requests = 0;
  int           frame_served = 0;
  logic [21:0]  frame_request_value = 22'd0;
  logic [21:0]  frame_history [0:3];
  int           frame_history_count = 0;
  logic [12:0]  frame_bits_seen [0:FRAME_LOG_DEPTH-1];
  int           frame_bits_count = 0;
  logic         frame_stamping = 1'b0;
  int           noise_shared_from = STREAM_DEPTH;
  int           beat_spacing = 0;
  int           copy_arfcn = -1;
  int           copy_from = 0;
  int           copy_to = 0;
  int           copy_length = 0;

  // request and response store
  logic [31:0] stage_word [0:REQUEST_WORDS-1];
  logic [31:0] request_word [0:REQUEST_SLOTS*REQUEST_WORDS-1];
  int          request_length [0:REQUEST_SLOTS-1];
  logic [3:0]  request_expect [0:REQUEST_SLOTS-1];
  logic        request_exempt [0:REQUEST_SLOTS-1];
  logic        request_dropped [0:REQUEST_SLOTS-1];
  int          request_start_cycle [0:REQUEST_SLOTS-1];
  int          request_core_resets [0:REQUEST_SLOTS-1];
  logic        request_core_quiet [0:REQUEST_SLOTS-1];
  logic        request_taken_in_reset [0:REQUEST_SLOTS-1];
  logic [31:0] response_word [0:REQUEST_SLOTS*PACKET_WORDS-1];
  int          response_length [0:REQUEST_SLOTS-1];
  int          response_end_cycle [0:REQUEST_SLOTS-1];

  int   queued_count = 0;
  int   send_index = 0;
  int   send_word = 0;
  int   answer_index = 0;
  int   response_count = 0;
  int   fabric_cycle = 0;
  int   taken_in_reset_count = 0;
  logic rspack_hold = 1'b0;
  logic rspack_hold_last = 1'b0;
  int   rspack_stop_at = 1 << 30;
  logic rspack_patterned = 1'b0;
  logic [15:0] rspack_pattern = 16'hFFFF;

  // reset pulses
  real  core_reset_length;
  real  fabric_reset_length;
  int   core_reset_count = 0;
  int   fabric_reset_count = 0;
  real  core_reset_edge_time = -1.0;
  real  fabric_reset_edge_time = -1.0;
  int   snapshot_send_index = 0;
  int   snapshot_send_word = 0;
  int   snapshot_beats = 0;
  int   beats_during_fabric_reset = 0;

  task automatic pulse_resets(input logic core, input logic fabric);
    real first_length;
    real second_length;

    snapshot_send_index = send_index;
    snapshot_send_word = send_word;
    snapshot_beats = beats_transferred;
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_count = core_reset_count + 1;
      core_reset_edge_time = $realtime;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      fabric_reset_count = fabric_reset_count + 1;
      fabric_reset_edge_time = $realtime;
    end

    if (core && fabric) begin
      first_length = (core_reset_length < fabric_reset_length) ? core_reset_length : fabric_reset_length;
      second_length = (core_reset_length < fabric_reset_length) ? fabric_reset_length : core_reset_length;
      #(first_length);
      if (core_reset_length < fabric_reset_length) begin
        release_core();
      end else begin
        release_fabric();
      end
      #(second_length - first_length);
      if (core_reset_length < fabric_reset_length) begin
        release_fabric();
      end else begin
        release_core();
      end
    end else if (core) begin
      #(core_reset_length);
      release_core();
    end else if (fabric) begin
      #(fabric_reset_length);
      beats_during_fabric_reset = beats_transferred - snapshot_beats;
      release_fabric();
    end
  endtask

  task automatic release_core();
    core_rst_n = 1'b1;
    core_reset_edge_time = $realtime;
  endtask

  task automatic release_fabric();
    fabric_rst_n = 1'b1;
    fabric_reset_edge_time = $realtime;
  endtask

  // control outputs
  int chan_ready_reported = -1;
  int scan_releases = 0;
  int core_power_edges = 0;
  int fabric_power_edges = 0;
  int core_release_edges = 3;
  int offer_cycles = 0;
  int offer_starts = 0;
  logic offering = 1'b0;
  int cmdack_reported = -1;
  int core_reset_fabric_edges = 0;
  int fabric_reported = -1;

  always @(posedge core_clk) begin
    if (outputs_checked && (^{chan_ready, irq}) === 1'bx) begin
      fail($sformatf("core control output unknown: chan_ready %b irq %b", chan_ready, irq));
    end
    // a reset that is already asserted in the flops' start state acts only at the first edge in simulation,
    // so the power-on reset is judged from its second edge
    if (!core_rst_n && core_reset_edge_time != $realtime && (chan_ready !== 1'b0 || irq !== 1'b0)
        && chan_ready_reported != core_reset_count && (core_reset_count > 0 || core_power_edges > 0)) begin
      chan_ready_reported = core_reset_count;
      fail($sformatf("chan_ready %b irq %b %0.2f ns after core_rst_n asserted", chan_ready, irq,
                     $realtime - core_reset_edge_time));
    end
    if (!core_rst_n && core_reset_count == 0) begin
      core_power_edges = core_power_edges + 1;
    end

    // chan_ready rises at the third edge after the release at the earliest, and at the second in scan mode,
    // where the pin releases the core at once
    if (core_rst_n && core_reset_edge_time != $realtime && core_release_edges < 3) begin
      core_release_edges = core_release_edges + 1;
      if (chan_ready !== 1'b0 && outputs_checked && !(scan_mode && core_release_edges > 1)) begin
        fail($sformatf("chan_ready high at the core edge %0d after core_rst_n rose", core_release_edges));
      end
      if (scan_mode && core_release_edges == 2 && outputs_checked) begin
        scan_releases = scan_releases + 1;
        if (chan_ready !== 1'b1) begin
          fail("scan mode: chan_ready low at the second core edge after core_rst_n rose");
        end
      end
    end else if (!core_rst_n) begin
      core_release_edges = 0;
    end

    // average beat rate, with a few beats of buffering at each start
    if (stream_next < stream_limit) begin
      offer_cycles = offer_cycles + 1;
      if (!offering) begin
        offer_starts = offer_starts + 1;
      end
    end
    offering = (stream_next < stream_limit);
  end

  always @(posedge fabric_clk) begin
    if (outputs_checked && (^{pkt_cmdack, pkt_rspval, pkt_rspeop}) === 1'bx) begin
      fail($sformatf("fabric control output unknown: pkt_cmdack %b pkt_rspval %b pkt_rspeop %b", pkt_cmdack, pkt_rspval,
                     pkt_rspeop));
    end
    if (!fabric_rst_n && fabric_reset_edge_time != $realtime
        && (pkt_cmdack !== 1'b0 || pkt_rspval !== 1'b0 || pkt_rspeop !== 1'b0 || pkt_rspdata !== 32'd0)
        && fabric_reported != fabric_reset_count && (fabric_reset_count > 0 || fabric_power_edges > 0)) begin
      fabric_reported = fabric_reset_count;
      fail($sformatf("pkt_cmdack %b pkt_rspval %b pkt_rspeop %b pkt_rspdata %h %0.2f ns after fabric_rst_n asserted",
                     pkt_cmdack, pkt_rspval, pkt_rspeop, pkt_rspdata, $realtime - fabric_reset_edge_time));
    end
    if (!fabric_rst_n && fabric_reset_count == 0) begin
      fabric_power_edges = fabric_power_edges + 1;
    end
    if (!core_rst_n && core_reset_edge_time != $realtime) begin
      core_reset_fabric_edges = core_reset_fabric_edges + 1;
    end else if (core_rst_n) begin
      core_reset_fabric_edges = 0;
    end
    if (core_reset_fabric_edges > 4 && pkt_cmdack !== 1'b0 && cmdack_reported != core_reset_count) begin
      cmdack_reported = core_reset_count;
      fail($sformatf("pkt_cmdack high at the fabric edge %0d after core_rst_n asserted", core_reset_fabric_edges));
    end
  end

  // stream driver
  function automatic logic [7:0] tone_cosine(input int phase);
    case (phase)
      0: return 8'sd90;
      1: return 8'sd64;
      2: return 8'sd0;
      3: return -8'sd64;
      4: return -8'sd90;
      5: return -8'sd64;
      6: return 8'sd0;
      default: return 8'sd64;
    endcase
  endfunction

  function automatic logic [31:0] mix(input int index, input int arfcn);
    logic [31:0] value;

    value = index * 32'h9E37_79B1;
    value = value ^ (arfcn * 32'h85EB_CA6B);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  // tone bursts at a quarter turn per symbol, noise between them
  function automatic logic [127:0] generated_beat(input int index);
    logic [127:0] beat;
    logic [31:0]  noise;
    int           position;

    beat = 128'd0;
    for (int arfcn = 0; arfcn < 8; arfcn++) begin
      position = (index + arfcn * 157) % 1400;
      if (position < 320) begin
        beat[16 * arfcn +: 8] = tone_cosine(index % 8);
        beat[16 * arfcn + 8 +: 8] = tone_cosine((index + 6) % 8);
      end else begin
        noise = mix(index, arfcn);
        beat[16 * arfcn +: 8] = {noise[7], noise[7], noise[5:0]};
        beat[16 * arfcn + 8 +: 8] = {noise[15], noise[15], noise[13:8]};
      end
    end
    return beat;
  endfunction

  // tones at chosen lines, noise elsewhere, and optionally one ARFCN's stretch repeated from an earlier line
  function automatic logic [127:0] directed_beat(input int index);
    logic [127:0] beat;
    logic [31:0]  noise;
    logic         tone;
    int           source;

    beat = 128'd0;
    for (int arfcn = 0; arfcn < 8; arfcn++) begin
      source = index;
      if (arfcn == copy_arfcn && index >= copy_to && index < copy_to + copy_length) begin
        source = copy_from + index - copy_to;
      end
      tone = (tone_first[arfcn] >= 0 && source >= tone_first[arfcn] && source < tone_first[arfcn] + TONE_BEATS)
             || (tone_second[arfcn] >= 0 && source >= tone_second[arfcn] && source < tone_second[arfcn] + TONE_BEATS);
      if (tone) begin
        beat[16 * arfcn +: 8] = tone_cosine(source % 8);
        beat[16 * arfcn + 8 +: 8] = tone_cosine((source + 6) % 8);
      end else begin
        noise = mix(source, (source >= noise_shared_from) ? 0 : arfcn);
        beat[16 * arfcn +: 8] = {noise[7], noise[7], noise[5:0]};
        beat[16 * arfcn + 8 +: 8] = {noise[15], noise[15], noise[13:8]};
      end
    end
    return beat;
  endfunction

  always @(posedge core_clk) begin
    stream_random = random_step(stream_random);
    core_cycle = core_cycle + 1;
    if (irq === 1'b1 && !irq_before) begin
      irq_rise_cycle = core_cycle;
    end
    irq_before = (irq === 1'b1);

    if (chan_valid && chan_ready) begin
      if (stream_next < STREAM_DEPTH) begin
        line_cycle[stream_next] = core_cycle;
      end
      stream_next = stream_next + 1;
      beats_transferred = beats_transferred + 1;
      frame_beat_count = frame_beat_count + 1;
    end

    // the beat index restarts with the first beat taken after a core reset
    if (!core_rst_n) begin
      reset_line = stream_next;
    end

    // frame timing
    if (!core_rst_n) begin
      frame_history_count = 0;
      frame_bits_count = 0;
    end
    if (frame_stamping) begin
      frame_strobe <= 1'b1;
      frame_number <= core_cycle[21:0];
    end else if (frame_requests != frame_served) begin
      frame_served = frame_requests;
      frame_strobe <= 1'b1;
      frame_number <= frame_request_value;
      frame_history[frame_history_count % 4] = frame_request_value;
      frame_history_count = frame_history_count + 1;
      frame_bits_seen[frame_bits_count % FRAME_LOG_DEPTH] = frame_request_value[12:0];
      frame_bits_count = frame_bits_count + 1;
    end else if (frame_beat_count >= FRAME_BEATS) begin
      frame_beat_count = 0;
      frame_value = frame_value + 22'd1;
      frame_strobe <= 1'b1;
      frame_number <= frame_value;
      frame_history[frame_history_count % 4] = frame_value;
      frame_history_count = frame_history_count + 1;
      frame_bits_seen[frame_bits_count % FRAME_LOG_DEPTH] = frame_value[12:0];
      frame_bits_count = frame_bits_count + 1;
    end else begin
      frame_strobe <= 1'b0;
      frame_number <= stream_random[21:0];
    end

    // beat offer
    if (chan_valid && !chan_ready) begin
      chan_valid <= 1'b1;
    end else if (stream_next < stream_limit && int'(stream_random[31:22] % 100) >= gap_percent
                 && (beat_spacing == 0 || stream_next == 0
                     || core_cycle >= line_cycle[stream_next - 1] + beat_spacing - 1)) begin
      chan_valid <= 1'b1;
      if (stream_generated) begin
        chan_data <= generated_beat(stream_next);
      end else if (stream_directed) begin
        chan_data <= directed_beat(stream_next);
      end else begin
        chan_data <= stream_memory[stream_next];
      end
    end else begin
      chan_valid <= 1'b0;
      chan_data <= {4{stream_random}};
    end
  end


  function automatic int response_words(input logic [31:0] header);
    int length;

    length = header[27:24];
    if (length == 0) begin
      return 1;
    end
    case (header[31:28])
      OP_READ: return 1 + length;
      OP_WRITE: return 1;
      OP_CELL_READ, OP_CAND_READ: begin
        if (length <= 7) begin
          return 1 + 2 * length;
        end
      end
      default: ;
    endcase
    return 1;
  endfunction

  function automatic logic [31:0] field_mask(input int address);
    case (address)
      REG_ENABLE: return ENABLE_MASK;
      REG_DETECT: return DETECT_MASK;
      REG_IRQ_ENABLE: return IRQ_ENABLE_MASK;
      REG_IRQ_STATUS: return 32'h0000_0007;
      REG_QUEUE: return 32'h0000_01FF;
      REG_RINGS: return 32'h00FF_FF3F;
      REG_FRAME: return 32'h003F_FFFF;
      REG_RESOLVE: return 32'h0FFF_FFFF;
      REG_CAND_NEXT: return 32'h0000_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic check_response(input int index);
    int          slot;
    int          base;
    logic [31:0] header;
    logic [31:0] status_word;
    logic [3:0]  status;
    int          expected;
    int          count;
    logic        reset_allowed;

    slot = index % REQUEST_SLOTS;
    base = slot * PACKET_WORDS;
    header = request_word[slot * REQUEST_WORDS];
    status_word = response_word[base];
    status = status_word[3:0];
    expected = response_words(header);
    reset_allowed = (core_reset_count != request_core_resets[slot]) || !request_core_quiet[slot];

    if (response_length[slot] != expected) begin
      fail($sformatf("request %0d (header %h): response of %0d words, expected %0d", index, header,
                     response_length[slot], expected));
    end
    if (status_word[31:24] !== header[31:24] || status_word[15:4] !== 12'd0) begin
      fail($sformatf("request %0d (header %h): status word %h does not echo opcode and length over zero bits", index,
                     header, status_word));
    end
    if (request_taken_in_reset[slot]) begin
      taken_in_reset_count = taken_in_reset_count + 1;
    end
    if (request_taken_in_reset[slot] && status !== STATUS_RESET && status !== STATUS_OPCODE
        && status !== STATUS_LENGTH) begin
      fail($sformatf("request %0d (header %h): words taken while core_rst_n was low, answered with status %0d", index,
                     header, status));
    end
    if (status !== request_expect[slot] && !(status === STATUS_RESET && reset_allowed)) begin
      fail($sformatf("request %0d (header %h): status %0d, expected %0d%s", index, header, status,
                     request_expect[slot], reset_allowed ? " or RESET" : ""));
    end

    if (status !== STATUS_OK) begin
      if (status_word[23:16] !== 8'd0) begin
        fail($sformatf("request %0d (header %h): failed response with count %0d", index, header, status_word[23:16]));
      end
      for (int i = 1; i < response_length[slot] && i < PACKET_WORDS; i++) begin
        if (response_word[base + i] !== 32'd0) begin
          fail($sformatf("request %0d (header %h): failed response carries data word %0d = %h", index, header, i,
                         response_word[base + i]));
        end
      end
    end else if (header[31:28] == OP_READ) begin
      for (int i = 1; i < response_length[slot] && i < PACKET_WORDS; i++) begin
        if ((response_word[base + i] & ~field_mask(header[15:0] + i - 1)) !== 32'd0) begin
          fail($sformatf("request %0d (header %h): register %h reads %h, unused bits not 0", index, header,
                         header[15:0] + i - 1, response_word[base + i]));
        end
      end
    end else if (header[31:28] == OP_CELL_READ) begin
      count = status_word[23:16];
      if (count > header[27:24]) begin
        fail($sformatf("request %0d (header %h): CELL_READ count %0d over its length", index, header, count));
      end
      for (int i = 1 + 2 * count; i < response_length[slot] && i < PACKET_WORDS; i++) begin
        if (response_word[base + i] !== 32'd0) begin
          fail($sformatf("request %0d (header %h): missing cell word %0d is %h, not zero", index, header, i,
                         response_word[base + i]));
        end
      end
    end
    if (status === STATUS_OK && header[31:28] != OP_CELL_READ && status_word[23:16] !== 8'd0) begin
      fail($sformatf("request %0d (header %h): count field %0d in a response other than CELL_READ", index, header,
                     status_word[23:16]));
    end
    if (status === STATUS_OK && (header[31:28] == OP_CELL_READ || header[31:28] == OP_CAND_READ)) begin
      for (int i = 2; i < response_length[slot] && i < PACKET_WORDS; i = i + 2) begin
        if (response_word[base + i][31:16] !== 16'd0) begin
          fail($sformatf("request %0d (header %h): record word %0d is %h, upper half not 0", index, header, i,
                         response_word[base + i]));
        end
      end
    end
  endtask

  // host driver and response collector
  always @(posedge fabric_clk) begin
    int slot;

    fabric_cycle = fabric_cycle + 1;
    host_random = random_step(host_random);

    if (!fabric_rst_n) begin
      while (answer_index < send_index) begin
        request_dropped[answer_index % REQUEST_SLOTS] = 1'b1;
        answer_index = answer_index + 1;
      end
      if (pkt_cmdval) begin
        request_dropped[send_index % REQUEST_SLOTS] = 1'b1;
        send_index = send_index + 1;
        answer_index = send_index;
      end
      send_word = 0;
      response_count = 0;
      pkt_cmdval <= 1'b0;
      pkt_cmdeop <= 1'b0;
      pkt_exempt <= 1'b0;
      pkt_rspack <= (rspack_percent >= 100);
    end else begin

      // command word taken
      if (pkt_cmdval && pkt_cmdack) begin
        slot = send_index % REQUEST_SLOTS;
        if (!core_rst_n && core_reset_edge_time != $realtime) begin
          request_taken_in_reset[slot] = 1'b1;
        end
        if (send_word == 0) begin
          request_core_resets[slot] = core_reset_count;
          request_core_quiet[slot] = core_rst_n && core_reset_edge_time != $realtime;
        end
        send_word = send_word + 1;
        if (pkt_cmdeop) begin
          send_index = send_index + 1;
          send_word = 0;
        end
      end

      // response word taken
      if (pkt_rspval && pkt_rspack) begin
        if (answer_index >= send_index) begin
          fail($sformatf("response word %h with no request waiting for it", pkt_rspdata));
        end else begin
          slot = answer_index % REQUEST_SLOTS;
          if (response_count < PACKET_WORDS) begin
            response_word[slot * PACKET_WORDS + response_count] = pkt_rspdata;
          end
          response_count = response_count + 1;
          if (pkt_rspeop) begin
            response_length[slot] = response_count;
            response_end_cycle[slot] = fabric_cycle;
            check_response(answer_index);
            answer_index = answer_index + 1;
            response_count = 0;
          end
        end
      end

      // next command word
      if (send_index < queued_count) begin
        slot = send_index % REQUEST_SLOTS;
        if (send_word == 0 && !(pkt_cmdval && !pkt_cmdack)) begin
          request_start_cycle[slot] = fabric_cycle;
        end
        pkt_cmdval <= 1'b1;
        pkt_cmddata <= request_word[slot * REQUEST_WORDS + send_word];
        pkt_cmdeop <= (send_word == request_length[slot] - 1);
        pkt_exempt <= request_exempt[slot];
      end else begin
        pkt_cmdval <= 1'b0;
        pkt_cmdeop <= host_random[0];
        pkt_cmddata <= host_random;
        pkt_exempt <= 1'b0;
      end

      // response acknowledge; a held last word is the next one when all words before it are taken
      if ((rspack_hold_last && response_count == response_words(request_word[(answer_index % REQUEST_SLOTS)
                                                                           * REQUEST_WORDS]) - 1)
          || answer_index >= rspack_stop_at) begin
        pkt_rspack <= 1'b0;
      end else if (rspack_patterned) begin
        pkt_rspack <= pkt_rspval && !(pkt_rspack && pkt_rspeop) && rspack_pattern[fabric_cycle % 16];
      end else if (rspack_percent >= 100) begin
        pkt_rspack <= 1'b1;
      end else begin
        pkt_rspack <= pkt_rspval && !(pkt_rspack && pkt_rspeop) && !rspack_hold
                      && int'(host_random[31:16] % 100) < rspack_percent;
      end
    end
  end

  // request tasks
  function automatic logic [31:0] header_word(input logic [3:0] opcode, input int length, input logic [15:0] address);
    return {opcode, length[3:0], 8'h00, address};
  endfunction

  task automatic queue_request(input int length, input logic [3:0] expect_status, input logic exempt, output int index);
    int slot;

    while (queued_count - answer_index >= REQUEST_SLOTS - 2) begin
      @(negedge fabric_clk);
    end
    index = queued_count;
    slot = index % REQUEST_SLOTS;
    for (int i = 0; i < REQUEST_WORDS; i++) begin
      request_word[slot * REQUEST_WORDS + i] = (i < length) ? stage_word[i] : 32'd0;
    end
    request_length[slot] = length;
    request_expect[slot] = expect_status;
    request_exempt[slot] = exempt;
    request_dropped[slot] = 1'b0;
    request_taken_in_reset[slot] = 1'b0;
    response_length[slot] = 0;
    queued_count = queued_count + 1;
  endtask

  task automatic wait_answer(input int index);
    int waited;

    waited = 0;
    while (answer_index <= index) begin
      @(negedge fabric_clk);
      waited = waited + 1;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to request %0d (header %h) after %0d fabric cycles", index,
                       request_word[(index % REQUEST_SLOTS) * REQUEST_WORDS], waited));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    if (queued_count > 0) begin
      wait_answer(queued_count - 1);
    end
  endtask

  function automatic logic [31:0] answer_word(input int index, input int position);
    return response_word[(index % REQUEST_SLOTS) * PACKET_WORDS + position];
  endfunction

  function automatic logic [47:0] answer_record(input int index, input int position);
    logic [31:0] low;
    logic [31:0] high;

    low = answer_word(index, position);
    high = answer_word(index, position + 1);
    return {high[15:0], low};
  endfunction

  function automatic logic [3:0] answer_status(input int index);
    if (request_dropped[index % REQUEST_SLOTS]) begin
      return STATUS_DROPPED;
    end
    return answer_word(index, 0) & 32'hF;
  endfunction

  function automatic int answer_count(input int index);
    logic [31:0] status_word;

    status_word = answer_word(index, 0);
    return status_word[23:16];
  endfunction

  task automatic transact(input int length, input logic [3:0] expect_status, input logic exempt, output int index);
    queue_request(length, expect_status, exempt, index);
    wait_answer(index);
  endtask

  // register access
  logic [31:0] read_value [0:PACKET_WORDS-1];
  logic [31:0] write_value [0:PACKET_WORDS-1];

  task automatic read_registers(input logic [15:0] address, input int count, input logic [3:0] expect_status,
                                output logic [3:0] status);
    int index;

    stage_word[0] = header_word(OP_READ, count, address);
    transact(1, expect_status, 1'b0, index);
    status = answer_status(index);
    for (int i = 0; i < PACKET_WORDS; i++) begin
      read_value[i] = (i < count) ? answer_word(index, 1 + i) : 32'd0;
    end
  endtask

  task automatic write_registers(input logic [15:0] address, input int count, input logic [3:0] expect_status,
                                 output logic [3:0] status);
    int index;

    stage_word[0] = header_word(OP_WRITE, count, address);
    for (int i = 0; i < count; i++) begin
      stage_word[1 + i] = write_value[i];
    end
    transact(1 + count, expect_status, 1'b0, index);
    status = answer_status(index);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [3:0] status;

    read_registers(address, 1, STATUS_OK, status);
    value = read_value[0];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [3:0] status;

    write_value[0] = value;
    write_registers(address, 1, STATUS_OK, status);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;

    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  // scenario files
  logic [31:0] case_info [0:5];
  logic [47:0] setup_list [0:SETUP_DEPTH-1];
  logic [47:0] expect_record [0:RECORD_DEPTH-1];
  logic        expect_taken [0:RECORD_DEPTH-1];
  logic [47:0] expect_candidate [0:RECORD_DEPTH-1];
  logic        candidate_taken [0:RECORD_DEPTH-1];
  int          candidate_total = 0;
  logic [31:0] reset_beat_list [0:3];
  logic [95:0] write_list [0:WRITE_DEPTH-1];
  int          write_total = 0;
  logic [47:0] cell_history [0:RECORD_DEPTH-1];
  int          expect_total = 0;
  int          expect_cursor = 0;
  int          case_beats = 0;
  int          cells_read = 0;
  int          cells_total = 0;
  logic        parity_seen = 1'b0;
  logic [31:0] irq_enable_value = 32'd0;

  task automatic require_file(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("scenario file %s is missing", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string base;

    base = {"tests/cases/", name, "/"};
    require_file({base, "case.hex"});
    require_file({base, "stream.hex"});
    require_file({base, "setup.hex"});
    require_file({base, "expect.hex"});
    require_file({base, "cand.hex"});

    for (int i = 0; i < 6; i++) begin
      case_info[i] = 32'hDEAD_BEEF;
    end
    $readmemh({base, "case.hex"}, case_info);
    if (case_info[5] === 32'hDEAD_BEEF) begin
      fail($sformatf("%scase.hex has fewer than six lines", base));
      finish_run();
    end
    case_beats = case_info[0];
    if (case_beats <= 0 || case_beats > STREAM_DEPTH) begin
      fail($sformatf("%scase.hex gives %0d beats, the bench holds 1 to %0d", base, case_beats, STREAM_DEPTH));
      finish_run();
    end

    stream_memory[case_beats - 1] = STREAM_SENTINEL;
    $readmemh({base, "stream.hex"}, stream_memory, 0, case_beats - 1);
    if (stream_memory[case_beats - 1] === STREAM_SENTINEL) begin
      fail($sformatf("%sstream.hex has fewer than %0d beats", base, case_beats));
      finish_run();
    end

    for (int i = 0; i < SETUP_DEPTH; i++) begin
      setup_list[i] = 48'd0;
    end
    $readmemh({base, "setup.hex"}, setup_list);
    if (list_length(1'b1) < 0) begin
      fail($sformatf("%ssetup.hex has no end line", base));
      finish_run();
    end

    for (int i = 0; i < RECORD_DEPTH; i++) begin
      expect_record[i] = 48'd0;
      expect_taken[i] = 1'b0;
    end
    $readmemh({base, "expect.hex"}, expect_record);
    expect_total = list_length(1'b0);
    if (expect_total < 0) begin
      fail($sformatf("%sexpect.hex has no end line", base));
      finish_run();
    end
    expect_cursor = 0;

    for (int i = 0; i < RECORD_DEPTH; i++) begin
      expect_candidate[i] = 48'd0;
    end
    $readmemh({base, "cand.hex"}, expect_candidate);
    candidate_total = -1;
    for (int i = RECORD_DEPTH - 1; i >= 0; i--) begin
      if (expect_candidate[i] === LIST_END) begin
        candidate_total = i;
      end
    end
    if (candidate_total < 0) begin
      fail($sformatf("%scand.hex has no end line", base));
      finish_run();
    end

    // register writes during the stream, in cases that have them
    write_total = 0;
    if (file_present({base, "writes.hex"})) begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        write_list[i] = 96'd0;
      end
      $readmemh({base, "writes.hex"}, write_list);
      write_total = -1;
      for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
        if (write_list[i] === WRITE_END) begin
          write_total = i;
        end
      end
      if (write_total < 0) begin
        fail($sformatf("%swrites.hex has no end line within %0d lines", base, WRITE_DEPTH));
        finish_run();
      end
      for (int i = 0; i < write_total; i++) begin
        if (write_list[i][95:64] == 0 || write_list[i][95:64] >= case_beats
            || (i > 0 && write_list[i][95:64] <= write_list[i - 1][95:64])) begin
          fail($sformatf("%swrites.hex line %0d gives stream line %0d out of order", base, i, write_list[i][95:64]));
          finish_run();
        end
      end
    end

    $display("case %s: %0d beats, %0d setup writes, %0d expected cells, counts %0d %0d %0d %0d, mask %h", name,
             case_beats, list_length(1'b1), expect_total, case_info[1], case_info[2], case_info[3], case_info[4],
             case_info[5]);
    if (write_total > 0) begin
      $display("case %s: %0d register writes during the stream", name, write_total);
    end
  endtask

  function automatic logic file_present(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int list_length(input logic setup);
    if (setup) begin
      for (int i = 0; i < SETUP_DEPTH; i++) begin
        if (setup_list[i] === LIST_END) begin
          return i;
        end
      end
    end else begin
      for (int i = 0; i < RECORD_DEPTH; i++) begin
        if (expect_record[i] === LIST_END) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  task automatic apply_setup();
    logic [15:0] address;
    logic [31:0] mask;

    for (int i = 0; i < list_length(1'b1); i++) begin
      write_register(setup_list[i][47:32], setup_list[i][31:0]);
    end
    for (int i = 0; i < list_length(1'b1); i++) begin
      address = setup_list[i][47:32];
      mask = (address == REG_ENABLE) ? ENABLE_MASK :
             (address == REG_DETECT) ? DETECT_MASK :
             (address == REG_IRQ_ENABLE) ? IRQ_ENABLE_MASK : 32'd0;
      if (mask != 32'd0 && list_last_write(address) == i) begin
        expect_register(address, mask, setup_list[i][31:0], "setup read-back");
      end
    end
  endtask

  function automatic int list_last_write(input logic [15:0] address);
    int last;

    last = -1;
    for (int i = 0; i < list_length(1'b1); i++) begin
      if (setup_list[i][47:32] == address) begin
        last = i;
      end
    end
    return last;
  endfunction

  // cell checks
  function automatic logic frame_recent(input logic [12:0] bits);
    if (frame_history_count < 4 && bits == 13'd0) begin
      return 1'b1;
    end
    for (int i = 0; i < 4 && i < frame_history_count; i++) begin
      if (frame_history[i][12:0] == bits) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic frame_strobed(input logic [12:0] bits);
    if (bits == 13'd0) begin
      return 1'b1;
    end
    for (int i = 0; i < frame_bits_count && i < FRAME_LOG_DEPTH; i++) begin
      if (frame_bits_seen[i] == bits) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [47:0] record_mask();
    logic [47:0] mask;

    mask = {3'b111, 6'h3F, 22'h3F_FFFF, 8'h00, 6'h00, 3'b000};
    if (case_info[5][4]) begin
      mask[8:3] = 6'h3F;
    end
    return mask;
  endfunction

  function automatic string describe_cell(input logic [47:0] record);
    return $sformatf("arfcn %0d bsic %0d fn %0d log %0d h %0d bin %0d", record[47:45], record[44:39], record[38:17],
                     record[16:9], record[8:3], record[2:0]);
  endfunction

  task automatic check_cell(input logic [47:0] record);
    logic [47:0] mask;
    int          found;
    int          elsewhere;

    mask = record_mask();
    found = -1;
    elsewhere = -1;
    for (int j = 0; j < expect_total; j++) begin
      if (!expect_taken[j] && ((record ^ expect_record[j]) & mask) == 48'd0) begin
        if (found < 0 && (!case_info[5][5] || j >= expect_cursor)) begin
          found = j;
        end else if (elsewhere < 0) begin
          elsewhere = j;
        end
      end
    end

    $display("cell %0d: %s", cells_read, describe_cell(record));
    if (cells_read < RECORD_DEPTH) begin
      cell_history[cells_read] = record;
    end
    if (found >= 0) begin
      expect_taken[found] = 1'b1;
      expect_cursor = found + 1;
    end else if (elsewhere >= 0) begin
      fail($sformatf("cell out of order: %s matches expected record %0d, after record %0d", describe_cell(record),
                     elsewhere, expect_cursor - 1));
    end else begin
      fail($sformatf("cell not expected: %s", describe_cell(record)));
    end
    cells_read = cells_read + 1;
    cells_total = cells_total + 1;
  endtask

  task automatic read_cells(input int length, output int got);
    int          index;
    int          cand_index;
    logic [47:0] record;
    logic [47:0] entry;
    logic [47:0] records [0:6];

    stage_word[0] = header_word(OP_CELL_READ, length, 16'h0000);
    transact(1, STATUS_OK, 1'b0, index);
    got = answer_count(index);
    for (int i = 0; i < got && i < 7; i++) begin
      if (answer_word(index, 2 + 2 * i) >> 16 !== 32'd0) begin
        fail($sformatf("cell word %0d has upper bits %h", 2 + 2 * i, answer_word(index, 2 + 2 * i)));
      end
      records[i] = answer_record(index, 1 + 2 * i);
    end
    for (int i = 0; i < got && i < 7; i++) begin
      record = records[i];
      check_cell(record);

      // log entry of the cell
      stage_word[0] = header_word(OP_CAND_READ, 1, {8'h00, record[16:9]});
      transact(1, STATUS_OK, 1'b0, cand_index);
      entry = answer_record(cand_index, 1);
      if (entry[47:45] !== record[47:45]) begin
        fail($sformatf("candidate log entry %0d (%h) names arfcn %0d, its cell %0d", record[16:9], entry, entry[47:45],
                       record[47:45]));
      end
      if (!frame_recent(entry[12:0])) begin
        fail($sformatf("candidate log entry %0d (%h) holds frame bits %h, not one of the last frames strobed",
                       record[16:9], entry, entry[12:0]));
      end
      check_peak(record, entry);
      if (case_info[5][6]) begin
        check_job_time(record, entry);
      end
    end
  endtask

  // peak of a captured window by the resolver's arithmetic: derotation by the quarter-wave table, lane sums
  // against the training sequence, power metric, first peak in the order pass, bin, lane
  int          quarter_wave [0:63];
  int          resolve_lanes = 0;
  logic [31:0] resolve_reset_value;
  int          derotated_i [0:BINS*WINDOW_BEATS-1];
  int          derotated_q [0:BINS*WINDOW_BEATS-1];

  initial begin
    for (int i = 0; i < 64; i++) begin
      quarter_wave[i] = $rtoi($floor(511.0 * $sin(2.0 * 3.14159265358979 * (i + 0.5) / 256.0) + 0.5));
    end
  end

  function automatic int round_saturate(input int sum);
    int rounded;

    rounded = (sum + 256) >>> 9;
    if (rounded > 127) begin
      return 127;
    end
    if (rounded < -128) begin
      return -128;
    end
    return rounded;
  endfunction

  task automatic derotate_window(input int first_line, input int arfcn, input logic [15:0] coarse);
    logic [15:0]        increment;
    logic signed [15:0] half;
    logic [15:0]        phase;
    logic [1:0]         quadrant;
    logic [5:0]         index;
    int                 sine;
    int                 cosine;
    int                 in_phase;
    int                 quadrature;
    logic [127:0]       beat;

    for (int b = 0; b < BINS; b++) begin
      increment = coarse + 16'((2 * b - 7) * 16);
      half = $signed(increment) >>> 1;
      for (int k = 0; k < WINDOW_BEATS; k++) begin
        phase = 16'((k / 2) * increment) + ((k % 2 == 1) ? half : 16'd0);
        quadrant = phase[15:14];
        index = phase[13:8];
        sine = quarter_wave[quadrant[0] ? 63 - index : index];
        cosine = quarter_wave[quadrant[0] ? index : 63 - index];
        if (quadrant[1]) begin
          sine = -sine;
        end
        if (quadrant[1] ^ quadrant[0]) begin
          cosine = -cosine;
        end
        beat = stream_memory[first_line + k];
        in_phase = $signed(beat[16 * arfcn +: 8]);
        quadrature = $signed(beat[16 * arfcn + 8 +: 8]);
        derotated_i[b * WINDOW_BEATS + k] = round_saturate(in_phase * cosine + quadrature * sine);
        derotated_q[b * WINDOW_BEATS + k] = round_saturate(quadrature * cosine - in_phase * sine);
      end
    end
  endtask

  task automatic reference_peak(input int first_line, input int arfcn, input logic [15:0] coarse,
                                output int peak_h, output int peak_bin);
    longint best;
    longint metric;
    int     sum_i;
    int     sum_q;
    int     h;
    int     position;

    derotate_window(first_line, arfcn, coarse);
    best = -1;
    peak_h = -1;
    peak_bin = -1;
    for (int pass = 0; pass * resolve_lanes < HYPOTHESES; pass++) begin
      for (int b = 0; b < BINS; b++) begin
        for (int lane = 0; lane < resolve_lanes && pass * resolve_lanes + lane < HYPOTHESES; lane++) begin
          h = pass * resolve_lanes + lane;
          sum_i = 0;
          sum_q = 0;
          for (int m = 0; m < 64; m++) begin
            position = b * WINDOW_BEATS + 2 * (TRAINING_START + h / 2 + m) + h % 2;
            if (TRAINING[63 - m]) begin
              sum_i = sum_i - derotated_i[position];
              sum_q = sum_q - derotated_q[position];
            end else begin
              sum_i = sum_i + derotated_i[position];
              sum_q = sum_q + derotated_q[position];
            end
          end
          metric = longint'(sum_i) * sum_i + longint'(sum_q) * sum_q;
          if (metric > best) begin
            best = metric;
            peak_h = h;
            peak_bin = b;
          end
        end
      end
    end
  endtask

  // a job that starts as soon as its capture ends takes, from the last beat of its window to irq, a fixed
  // number of cycles more than RESOLVE counts; RESOLVE is cleared after each cell but the case's last
  int timed_jobs = 0;
  int job_overhead = 0;

  task automatic check_job_time(input logic [47:0] record, input logic [47:0] entry);
    logic [31:0] resolve;
    logic [15:0] window_beat;
    int          last_line;
    int          overhead;

    window_beat = entry[28:13] + 16'(WINDOW_LEAD);
    last_line = reset_line + window_beat + WINDOW_BEATS - 1;
    read_register(REG_RESOLVE, resolve);
    if (cells_read < case_info[3]) begin
      write_register(REG_RESOLVE, 32'd0);
    end
    overhead = irq_rise_cycle - line_cycle[last_line] - resolve[15:0];
    $display("cell %s: %0d cycles from the last beat of its window to irq, RESOLVE %0d", describe_cell(record),
             irq_rise_cycle - line_cycle[last_line], resolve[15:0]);
    if (timed_jobs == 0) begin
      job_overhead = overhead;
    end else if (overhead != job_overhead) begin
      fail({$sformatf("cell %s: RESOLVE %0d leaves %0d cycles ", describe_cell(record), resolve[15:0], overhead),
            $sformatf("from the last beat of its window to irq, %0d for the first job", job_overhead)});
    end
    timed_jobs = timed_jobs + 1;
  endtask

  task automatic check_peak(input logic [47:0] record, input logic [47:0] entry);
    logic [15:0] window_beat;
    int          first_line;
    int          peak_h;
    int          peak_bin;

    window_beat = entry[28:13] + 16'(WINDOW_LEAD);
    first_line = reset_line + window_beat;
    if (case_info[5][7] && write_total > 0) begin
      first_line = write_list[0][95:64];
    end
    if (resolve_lanes <= 0) begin
      fail($sformatf("cell %s: RESOLVE %h after the power-on reset gives no lane count", describe_cell(record),
                     resolve_reset_value));
    end else if (stream_generated || first_line + WINDOW_BEATS > case_beats) begin
      fail($sformatf("cell %s: window from stream line %0d is not in the stream", describe_cell(record),
                     first_line));
    end else begin
      reference_peak(first_line, record[47:45], entry[44:29], peak_h, peak_bin);
      if (record[8:3] != peak_h || record[2:0] != peak_bin) begin
        fail($sformatf("cell %s: the window from stream line %0d at coarse frequency %0d peaks at h %0d bin %0d",
                       describe_cell(record), first_line, entry[44:29], peak_h, peak_bin));
      end
    end
  endtask

  // parity status kept, then cleared, by five-word writes
  // the writes start at ID so that their fifth word reaches IRQ_STATUS; ENABLE, DETECT and IRQ_ENABLE keep their values
  task automatic clear_parity_status();
    logic [3:0]  status;
    logic [31:0] failures_before;

    read_registers(REG_ENABLE, 3, STATUS_OK, status);
    write_value[0] = 32'd0;
    write_value[1] = read_value[0];
    write_value[2] = read_value[1];
    write_value[3] = read_value[2];
    write_value[4] = 32'h3;
    write_registers(REG_ID, 5, STATUS_OK, status);
    read_registers(REG_IRQ_STATUS, 1, STATUS_OK, status);
    if (!read_value[0][2]) begin
      fail($sformatf("IRQ_STATUS %h after a five-word write whose last word leaves bit 2", read_value[0]));
    end

    read_register(REG_CELL_COUNT, failures_before);
    write_value[4] = 32'h4;
    write_registers(REG_ID, 5, STATUS_OK, status);
    read_registers(REG_IRQ_STATUS, 5, STATUS_OK, status);
    if (read_value[0][2] && read_value[4][31:16] == failures_before[31:16]) begin
      fail($sformatf("IRQ_STATUS %h after a five-word write whose last word clears bit 2 (no new parity failure)",
                     read_value[0]));
    end
  endtask

  // queue service
  task automatic service_queue();
    logic [3:0]  status;
    logic [31:0] irq_status;
    int          queued;
    int          length;
    int          got;
    int          wanted;

    read_registers(REG_IRQ_STATUS, 2, STATUS_OK, status);
    irq_status = read_value[0];
    queued = read_value[1][8:0];
    if (read_value[1] > 32'd256) begin
      fail($sformatf("QUEUE reads %0d", read_value[1]));
    end
    if (irq_status[0] && queued == 0) begin
      fail($sformatf("IRQ_STATUS %h shows a queued cell, QUEUE read after it shows none", irq_status));
    end
    if (irq_status[1]) begin
      fail("cell queue overflow");
    end
    if (irq_status[2]) begin
      parity_seen = 1'b1;
      if (irq_enable_value[2] && irq !== 1'b1) begin
        fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, irq_status, irq_enable_value));
      end
      clear_parity_status();
    end
    if (queued > 0 && irq_enable_value[0] && irq !== 1'b1) begin
      fail($sformatf("irq is %b with %0d cells queued and IRQ_ENABLE %h", irq, queued, irq_enable_value));
    end

    while (queued > 0) begin
      length = (queued < 7) ? queued : 7;
      if (random_below(4) == 0) begin
        length = 1 + random_below(7);
      end
      wanted = (queued < length) ? queued : length;
      read_cells(length, got);
      if (got < wanted) begin
        fail($sformatf("CELL_READ of %0d returned %0d cells with %0d queued", length, got, queued));
        queued = 0;
      end else begin
        queued = queued - got;
      end
    end
  endtask

  task automatic wait_irq_or_cycles(input int cycles);
    int waited;

    waited = 0;
    while (waited < cycles && irq !== 1'b1) begin
      @(negedge fabric_clk);
      waited = waited + 1;
    end
  endtask

  task automatic stream_and_service(input int limit);
    stream_limit = limit;
    while (stream_next < limit) begin
      wait_irq_or_cycles(poll_cycles);
      service_queue();
    end
  endtask

  // each write is made while the stream stands before its line, so it applies from that beat on
  task automatic stream_with_writes(input int limit);
    logic [31:0] rings;
    logic [47:0] write;

    for (int i = 0; i <= write_total; i++) begin
      stream_and_service((i < write_total) ? int'(write_list[i][95:64]) : limit);
      if (i < write_total) begin
        repeat (WRITE_QUIET) @(negedge fabric_clk);
        write = write_list[i][47:0];
        write_register(write[47:32], write[31:0]);
        read_register(REG_RINGS, rings);
        if (rings[23:8] !== write_list[i][63:48]) begin
          fail({$sformatf("write %0d (register %h = %h) before stream line %0d: ", i, write[47:32], write[31:0],
                          write_list[i][95:64]),
                $sformatf("RINGS %h, expected booked %h deferred %h", rings, write_list[i][63:56],
                          write_list[i][55:48])});
        end
      end
    end
  endtask

  task automatic drain_after_stream();
    logic [31:0] rings;
    int          idle_polls;
    int          polls;

    // the queue is served once more right after the third idle poll
    idle_polls = 0;
    polls = 0;
    while (idle_polls < 4) begin
      if (idle_polls < 3) begin
        repeat (150) @(negedge fabric_clk);
      end
      service_queue();
      if (idle_polls == 3) begin
        idle_polls = 4;
      end else begin
        read_register(REG_RINGS, rings);
        if (rings[5:0] == 6'd0) begin
          idle_polls = idle_polls + 1;
        end else begin
          idle_polls = 0;
        end
        polls = polls + 1;
        if (polls > 2000) begin
          fail($sformatf("rings still busy (RINGS %h) long after the stream ended", rings));
          finish_run();
        end
      end
    end
  endtask

  // counts against the scenario
  task automatic check_case_counts();
    logic [3:0]  status;
    logic [31:0] fcch_count;
    logic [31:0] cell_count;
    logic [31:0] cand_next;
    logic [31:0] mask;
    int          candidates;
    int          deferrals;
    int          queued_total;
    int          parity;

    read_registers(REG_FCCH_COUNT, 2, STATUS_OK, status);
    fcch_count = read_value[0];
    cell_count = read_value[1];
    read_register(REG_CAND_NEXT, cand_next);
    mask = case_info[5];
    candidates = fcch_count[15:0];
    deferrals = fcch_count[31:16];
    queued_total = cell_count[15:0];
    parity = cell_count[31:16];
    $display("case %s: candidates %0d deferrals %0d cells %0d (read %0d) parity failures %0d", case_name, candidates,
             deferrals, queued_total, cells_read, parity);

    if (mask[0] && candidates != case_info[1]) begin
      fail($sformatf("%0d candidates, expected %0d", candidates, case_info[1]));
    end
    if (mask[1] && deferrals != case_info[2]) begin
      fail($sformatf("%0d deferrals, expected %0d", deferrals, case_info[2]));
    end
    if (mask[2] && queued_total != case_info[3]) begin
      fail($sformatf("%0d cells queued, expected %0d", queued_total, case_info[3]));
    end
    if (mask[2] && cells_read != case_info[3]) begin
      fail($sformatf("%0d cells read, expected %0d", cells_read, case_info[3]));
    end
    if (mask[3] && parity != case_info[4]) begin
      fail($sformatf("%0d parity failures, expected %0d", parity, case_info[4]));
    end
    if (cells_read != queued_total) begin
      fail($sformatf("%0d cells read, CELL_COUNT gives %0d queued", cells_read, queued_total));
    end
    if ((parity > 0) != parity_seen) begin
      fail($sformatf("%0d parity failures counted, IRQ_STATUS[2] seen %b", parity, parity_seen));
    end
    if (fcch_count[15:0] != 16'hFFFF && cand_next[7:0] != fcch_count[7:0]) begin
      fail($sformatf("CAND_NEXT %0d after %0d candidates", cand_next[7:0], fcch_count[15:0]));
    end
    if (mask[2]) begin
      for (int j = 0; j < expect_total; j++) begin
        if (!expect_taken[j]) begin
          fail($sformatf("expected cell %0d never read: %s", j, describe_cell(expect_record[j])));
        end
      end
    end
    if (mask[0] && candidates == candidate_total && candidates <= 256) begin
      check_candidate_log(candidates);
    end
  endtask

  // candidate log against the model
  // arfcn and centre beat are exact; the CORDIC is within 2 units of the angle that the model rounds, except
  // where bit 0 of the expected entry marks two zero sums, whose angle is undefined
  function automatic logic coarse_close(input logic [15:0] seen, input logic [15:0] expected);
    logic [15:0] difference;

    difference = seen - expected;
    return (difference <= 16'd2) || (difference >= 16'hFFFE);
  endfunction

  task automatic check_candidate_log(input int candidates);
    logic [47:0] entry;
    logic [47:0] wanted;
    int          index;
    int          length;
    int          found;

    for (int j = 0; j < candidate_total; j++) begin
      candidate_taken[j] = 1'b0;
    end
    for (int first = 0; first < candidates; first = first + 7) begin
      length = (candidates - first < 7) ? candidates - first : 7;
      stage_word[0] = header_word(OP_CAND_READ, length, first[15:0]);
      transact(1, STATUS_OK, 1'b0, index);
      for (int i = 0; i < length; i++) begin
        entry = answer_record(index, 1 + 2 * i);
        found = -1;
        for (int j = 0; j < candidate_total && found < 0; j++) begin
          wanted = expect_candidate[j];
          if (!candidate_taken[j] && entry[47:45] == wanted[47:45] && entry[28:13] == wanted[28:13]
              && (wanted[0] || coarse_close(entry[44:29], wanted[44:29]))) begin
            found = j;
          end
        end
        if (found < 0) begin
          fail($sformatf("candidate log entry %0d (%h): arfcn %0d coarse %0d centre %0d matches no expected candidate",
                         first + i, entry, entry[47:45], entry[44:29], entry[28:13]));
        end else begin
          candidate_taken[found] = 1'b1;
        end
        if (!frame_strobed(entry[12:0])) begin
          fail($sformatf("candidate log entry %0d (%h): frame bits %h from no strobe since the core reset", first + i,
                         entry, entry[12:0]));
        end
      end
    end
    for (int j = 0; j < candidate_total; j++) begin
      if (!candidate_taken[j]) begin
        wanted = expect_candidate[j];
        fail($sformatf("expected candidate %0d (arfcn %0d coarse %0d centre %0d) not in the log", j, wanted[47:45],
                       wanted[44:29], wanted[28:13]));
      end
    end
  endtask

  task automatic check_resolve(output logic [31:0] resolve);
    int lanes;
    int passes;
    int shortest;
    int longest;

    read_register(REG_RESOLVE, resolve);
    lanes = resolve[27:20];
    passes = resolve[19:16];
    if (lanes < 24 || lanes > 40 || lanes % 2 != 0) begin
      fail($sformatf("RESOLVE %h gives %0d lanes", resolve, lanes));
    end else if (passes != (64 + lanes - 1) / lanes) begin
      fail($sformatf("RESOLVE %h gives %0d passes for %0d lanes", resolve, passes, lanes));
    end
    if (cells_read > 0 && resolve[15:0] == 16'd0) begin
      fail($sformatf("RESOLVE %h measured no resolution after %0d cells", resolve, cells_read));
    end

    // exact steps of the schedule
    // the estimated peak steps, the first job's extra drain and a busy decoder are left to the margin
    shortest = 8 * passes * (70 + 3 * lanes / 2) + 78 + 10 + 51;
    longest = shortest + lanes + 200;
    if ((cells_read > 0 || parity_seen) && (resolve[15:0] < shortest || resolve[15:0] > longest)) begin
      fail($sformatf("RESOLVE %h gives %0d cycles, the schedule allows %0d to %0d", resolve, resolve[15:0], shortest,
                     longest));
    end
    $display("case %s: RESOLVE %h, %0d cycles", case_name, resolve, resolve[15:0]);
  endtask

  // scenario runs
  task automatic start_case(input string name);
    case_name = name;
    load_case(name);
    watchdog_limit = $realtime + case_beats * core_period * 8.0 * (1.0 + gap_percent / 50.0) * 2.0 + 3.0e6;
    stream_generated = 1'b0;
    stream_next = 0;
    stream_limit = 0;
    reset_line = 0;
    timed_jobs = 0;
    apply_setup();
  endtask

  task automatic run_case(input string name);
    logic [31:0] resolve;

    start_case(name);
    irq_enable_value = 32'h7;
    write_register(REG_IRQ_ENABLE, irq_enable_value);
    stream_with_writes(case_beats);
    drain_after_stream();
    repeat (10) @(negedge fabric_clk);
    if (irq !== 1'b0) begin
      fail("irq high after the queue was emptied and the status cleared");
    end
    check_case_counts();
    check_resolve(resolve);
    if (name == "workload") begin
      $display("FIGURE resolve_cycles %0d", resolve[15:0]);
      $display("FIGURE resolve_passes %0d", resolve[19:16]);
    end
  endtask

  task automatic run_deferred_reset();
    logic [3:0]  status;
    logic [31:0] rings;
    int          reset_beat;
    int          attempts;

    start_case("deferred_reset");
    require_file("tests/cases/deferred_reset/reset.hex");
    reset_beat_list[0] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/deferred_reset/reset.hex", reset_beat_list);
    reset_beat = reset_beat_list[0];
    if (reset_beat <= 0 || reset_beat >= case_beats) begin
      fail($sformatf("reset.hex gives beat %0d, the stream has %0d", reset_beat, case_beats));
      finish_run();
    end

    // cells before the reset are not predicted, so the queue is left alone
    stream_limit = reset_beat;
    while (stream_next < reset_beat) begin
      repeat (64) @(negedge fabric_clk);
    end
    read_register(REG_RINGS, rings);
    if (rings[15:8] == 8'd0) begin
      fail($sformatf("no deferred candidate at beat %0d: RINGS %h", reset_beat, rings));
    end
    $display("core reset after beat %0d with RINGS %h", reset_beat, rings);
    @(negedge fabric_clk);
    #(random_between(0.1, fabric_period / 2.0 - 0.1));
    pulse_resets(1'b1, 1'b0);

    // no booking left behind
    attempts = 0;
    status = STATUS_RESET;
    while (status == STATUS_RESET && attempts < 4) begin
      read_registers(REG_IRQ_STATUS, 3, STATUS_OK, status);
      attempts = attempts + 1;
    end
    if (status != STATUS_OK) begin
      fail($sformatf("registers unreadable after the core reset: status %0d", status));
    end
    if (read_value[0][2:0] != 3'd0 || read_value[1] != 32'd0 || read_value[2] != 32'd0) begin
      fail($sformatf("after the core reset IRQ_STATUS %h QUEUE %h RINGS %h, expected all zero", read_value[0],
                     read_value[1], read_value[2]));
    end
    expect_register(REG_FCCH_COUNT, 32'hFFFF_FFFF, 32'd0, "FCCH_COUNT after the core reset");
    expect_register(REG_CELL_COUNT, 32'hFFFF_FFFF, 32'd0, "CELL_COUNT after the core reset");
    expect_register(REG_ENABLE, ENABLE_MASK, 32'd0, "ENABLE after the core reset");

    // fresh detections
    apply_setup();
    irq_enable_value = 32'h7;
    write_register(REG_IRQ_ENABLE, irq_enable_value);
    stream_and_service(case_beats);
    drain_after_stream();
    check_case_counts();
  endtask

  // core resets spread over a resolution
  // the stream stops after the first capture, with a second one half done; the first trial resets after the
  // first job has ended, and every later trial must give its cells and RESOLVE exactly as that one
  task automatic run_resolve_reset();
    logic [31:0] resolve;
    logic [47:0] reference_cells [0:15];
    int          reference_count;
    logic [15:0] reference_cycles;
    int          reset_beat;
    int          delay;
    int          job_cycles;
    int          spread;
    int          trials;

    trials = 7;
    job_cycles = 2800;
    spread = job_cycles / (trials - 1);
    reference_count = 0;
    reference_cycles = 16'd0;
    for (int trial = 0; trial < trials; trial++) begin
      if (trial > 0) begin
        @(negedge fabric_clk);
        pulse_resets(1'b1, 1'b0);
        repeat (10) @(negedge fabric_clk);
      end
      cells_read = 0;
      parity_seen = 1'b0;
      start_case("resolve_reset");
      watchdog_limit = $realtime + 2.0 * case_beats * core_period * 8.0 + 3.0e6;
      require_file("tests/cases/resolve_reset/reset.hex");
      reset_beat_list[0] = 32'hFFFF_FFFF;
      $readmemh("tests/cases/resolve_reset/reset.hex", reset_beat_list);
      reset_beat = reset_beat_list[0];
      if (reset_beat <= 0 || reset_beat >= case_beats) begin
        fail($sformatf("reset.hex gives beat %0d, the stream has %0d", reset_beat, case_beats));
        finish_run();
      end

      stream_limit = reset_beat;
      while (stream_next < reset_beat) begin
        @(posedge core_clk);
      end
      if (trial == 0) begin
        delay = 2 * job_cycles;
      end else begin
        delay = (trial - 1) * spread + random_below(spread);
      end
      repeat (delay) @(posedge core_clk);
      #(random_between(0.1, core_period - 0.1));
      $display("trial %0d: core reset %0d core cycles after the last beat of the first capture", trial, delay);
      pulse_resets(1'b1, 1'b0);
      repeat (10) @(negedge fabric_clk);

      apply_setup();
      irq_enable_value = 32'h7;
      write_register(REG_IRQ_ENABLE, irq_enable_value);
      stream_and_service(case_beats);
      drain_after_stream();
      check_case_counts();
      check_resolve(resolve);

      // exact result against the reset with no resolution under way
      if (trial == 0) begin
        reference_count = cells_read;
        for (int i = 0; i < cells_read && i < 16; i++) begin
          reference_cells[i] = cell_history[i];
        end
        reference_cycles = resolve[15:0];
      end else begin
        if (cells_read != reference_count) begin
          fail($sformatf("trial %0d: %0d cells, %0d after the reset with no job running", trial, cells_read,
                         reference_count));
        end
        for (int i = 0; i < cells_read && i < reference_count && i < 16; i++) begin
          if (cell_history[i] !== reference_cells[i]) begin
            fail($sformatf("trial %0d: cell %0d is %s, after the reset with no job running %s", trial, i,
                           describe_cell(cell_history[i]), describe_cell(reference_cells[i])));
          end
        end
        if (resolve[15:0] !== reference_cycles) begin
          fail($sformatf("trial %0d: RESOLVE gives %0d cycles, after the reset with no job running %0d", trial,
                         resolve[15:0], reference_cycles));
        end
      end
    end
  endtask

  // deferral cancelled by a disable
  // ARFCNs 0 to 5 take the six rings, ARFCN 6 opens a little later and is deferred, and ARFCN 7 opens when one ring
  // is free again, which its fresh booking may take only once the cancel has lowered D to 0
  task automatic stream_to(input int line);
    stream_limit = line;
    while (stream_next < line) begin
      @(negedge fabric_clk);
    end
    repeat (WRITE_QUIET) @(negedge fabric_clk);
  endtask

  task automatic expect_rings(input string step, input int busy, input logic [7:0] booked, input logic [7:0] deferred);
    logic [31:0] rings;

    read_register(REG_RINGS, rings);
    $display("deferral cancel, %s: RINGS %h before stream line %0d", step, rings, stream_next);
    if ((busy >= 0 && $countones(rings[5:0]) != busy) || rings[23:16] !== booked || rings[15:8] !== deferred) begin
      fail($sformatf("deferral cancel, %s: RINGS %h, expected %0d rings busy, booked %h, deferred %h", step, rings,
                     busy, booked, deferred));
    end
  endtask

  task automatic expect_fcch_count(input string step, input int candidates, input int deferrals);
    logic [31:0] value;

    read_register(REG_FCCH_COUNT, value);
    if (value[15:0] != candidates || value[31:16] != deferrals) begin
      fail($sformatf("deferral cancel, %s: FCCH_COUNT %h, expected %0d candidates and %0d deferrals", step, value,
                     candidates, deferrals));
    end
  endtask

  task automatic run_deferral_cancel();
    logic [47:0] entry;
    logic [31:0] value;
    int          window [0:7];
    logic [7:0]  seen;
    int          index;
    int          last_open;
    int          polls;

    case_name = "deferral_cancel";
    for (int a = 0; a < 8; a++) begin
      tone_first[a] = 200;
      tone_second[a] = -1;
    end
    tone_first[6] = 240;
    tone_first[7] = 1200;
    stream_generated = 1'b0;
    stream_directed = 1'b1;
    stream_next = 0;
    stream_limit = 0;
    reset_line = 0;
    watchdog_limit = $realtime + 3.0e6;
    write_register(REG_ENABLE, 32'hFF);

    // window starts from the log
    stream_to(1200 + TONE_BEATS + 64);
    expect_fcch_count("after the tones", 8, 0);
    seen = 8'd0;
    for (int i = 0; i < 8; i++) begin
      window[i] = 0;
    end
    for (int first = 0; first < 8; first = first + 4) begin
      stage_word[0] = header_word(OP_CAND_READ, 4, first[15:0]);
      transact(1, STATUS_OK, 1'b0, index);
      for (int i = 0; i < 4; i++) begin
        entry = answer_record(index, 1 + 2 * i);
        window[entry[47:45]] = int'(entry[28:13]) + WINDOW_LEAD;
        seen[entry[47:45]] = 1'b1;
      end
    end
    last_open = 0;
    for (int a = 0; a < 6; a++) begin
      last_open = (window[a] > last_open) ? window[a] : last_open;
    end
    $display("deferral cancel: windows %0d %0d %0d %0d %0d %0d, ARFCN 6 %0d, ARFCN 7 %0d", window[0], window[1],
             window[2], window[3], window[4], window[5], window[6], window[7]);
    if (seen !== 8'hFF || window[6] <= last_open || window[7] <= window[6] + WINDOW_BEATS) begin
      fail($sformatf("deferral cancel: log entries 0 to 7 cover ARFCNs %b, ARFCN 6 opens at %0d after %0d", seen,
                     window[6], last_open));
      finish_run();
    end

    // cancel at once, and no revival on the enable
    stream_to(window[6] + 64);
    expect_rings("ARFCN 6 deferred", 6, 8'hC0, 8'h40);
    expect_fcch_count("ARFCN 6 deferred", 8, 1);
    write_register(REG_ENABLE, 32'hBF);
    expect_rings("ARFCN 6 disabled", 6, 8'h80, 8'h00);
    write_register(REG_ENABLE, 32'hFF);
    expect_rings("ARFCN 6 enabled again", 6, 8'h80, 8'h00);
    expect_fcch_count("ARFCN 6 cancelled", 8, 1);

    // one ring free when ARFCN 7 opens
    tone_second[6] = window[7] + 40;
    stream_to(window[7] - 16);
    expect_rings("before ARFCN 7 opens", 5, 8'h80, 8'h00);
    stream_to(window[7] + 24);
    expect_rings("ARFCN 7 opened", 6, 8'h00, 8'h00);
    expect_fcch_count("ARFCN 7 opened", 8, 1);

    // the next candidate of ARFCN 6 is booked fresh
    stream_to(window[7] + 40 + TONE_BEATS + 64);
    expect_rings("ARFCN 6 booked again", -1, 8'h40, 8'h00);
    expect_fcch_count("ARFCN 6 booked again", 9, 1);

    // ARFCN 7's capture ends, then every job
    stream_to(window[7] + WINDOW_BEATS + 64);
    polls = 0;
    value = 32'h3F;
    while (value[5:0] != 6'd0 && polls < 400) begin
      repeat (150) @(negedge fabric_clk);
      read_register(REG_RINGS, value);
      polls = polls + 1;
    end
    read_register(REG_CELL_COUNT, value);
    $display("deferral cancel: CELL_COUNT %h after the rings are free", value);
    if (value[15:0] + value[31:16] != 7) begin
      fail($sformatf("deferral cancel: CELL_COUNT %h, expected 7 resolutions (ARFCNs 0 to 5 and 7)", value));
    end
    expect_fcch_count("at the end", 9, 1);
    stream_directed = 1'b0;
  endtask

  // disable of the deferred ARFCN while its next candidate waits
  // ARFCN 6 is deferred again, then all eight ARFCNs see one stream from before their tones on, so their
  // candidates come in one beat, and ARFCN 6, served last before, waits until the other seven are taken.
  // frame strobes in every core cycle stamp each log entry with the cycle of its take, and the disabling write
  // also sets IRQ_ENABLE, whose irq rise stamps the write
  task automatic run_deferral_cancel_waiting();
    logic [47:0] entry;
    logic [31:0] value;
    logic [31:0] counts;
    logic [31:0] next_before;
    logic [31:0] irq_status;
    logic [3:0]  status;
    logic [7:0]  seen;
    logic [12:0] first_take;
    logic [12:0] last_take;
    logic [12:0] disable_stamp;
    int          base;
    int          tone_line;
    int          index;
    int          polls;

    case_name = "deferral_cancel_waiting";
    base = stream_next;
    for (int a = 0; a < 8; a++) begin
      tone_first[a] = (a < 6) ? base + 200 : -1;
      tone_second[a] = -1;
    end
    tone_first[6] = base + 240;
    stream_directed = 1'b1;
    watchdog_limit = $realtime + 3.0e6;
    read_register(REG_FCCH_COUNT, counts);

    // ARFCN 6 deferred again behind ARFCNs 0 to 5
    stream_to(base + 240 + TONE_BEATS / 2 + WINDOW_LEAD + 64);
    expect_rings("ARFCN 6 deferred again", 6, 8'h40, 8'h40);
    expect_fcch_count("ARFCN 6 deferred again", counts[15:0] + 7, counts[31:16] + 1);

    // one tone on every ARFCN
    tone_line = stream_next + 100;
    noise_shared_from = tone_line - 300;
    for (int a = 0; a < 8; a++) begin
      tone_second[a] = tone_line;
    end
    read_register(REG_CAND_NEXT, next_before);
    read_register(REG_IRQ_STATUS, irq_status);
    if (irq_status[2:0] == 3'd0) begin
      fail("deferral cancel, candidate waiting: no IRQ_STATUS bit set to time the disable by");
    end
    frame_stamping = 1'b1;
    stream_limit = tone_line + TONE_BEATS + 400;

    // the disable goes out once the first candidate of the eight is logged
    value = next_before;
    polls = 0;
    while (value[7:0] == next_before[7:0] && polls < 4000) begin
      read_register(REG_CAND_NEXT, value);
      polls = polls + 1;
    end
    write_value[0] = 32'hBF;
    write_value[1] = DETECT_RESET;
    write_value[2] = {29'd0, irq_status[2:0]};
    write_registers(REG_ENABLE, 3, STATUS_OK, status);
    disable_stamp = irq_rise_cycle[12:0];
    if (irq !== 1'b1) begin
      fail("deferral cancel, candidate waiting: irq low after the disabling write set IRQ_ENABLE");
    end
    repeat (100) @(negedge fabric_clk);
    frame_stamping = 1'b0;
    expect_rings("ARFCN 6 disabled with its candidate waiting", -1, 8'hBF, 8'h00);
    expect_fcch_count("ARFCN 6 disabled with its candidate waiting", counts[15:0] + 14, counts[31:16] + 1);
    expect_register(REG_CAND_NEXT, 32'hFF, next_before + 7, "deferral cancel, candidate waiting: CAND_NEXT");

    // seven log entries, one for each ARFCN but 6, with the disable between the first take and the last
    seen = 8'd0;
    for (int i = 0; i < 7; i++) begin
      stage_word[0] = header_word(OP_CAND_READ, 1, {8'h00, 8'(next_before[7:0] + i)});
      transact(1, STATUS_OK, 1'b0, index);
      entry = answer_record(index, 1);
      seen[entry[47:45]] = 1'b1;
      if (i == 0) begin
        first_take = entry[12:0];
      end
      last_take = entry[12:0];
      $display("deferral cancel, candidate waiting: log entry %0d ARFCN %0d centre %0d taken at stamp %0d",
               8'(next_before[7:0] + i), entry[47:45], entry[28:13], entry[12:0]);
    end
    $display("deferral cancel, candidate waiting: disable at stamp %0d", disable_stamp);
    if (seen !== 8'hBF) begin
      fail($sformatf("deferral cancel, candidate waiting: the seven log entries cover ARFCNs %b, expected all but 6",
                     seen));
    end
    if (13'(disable_stamp - first_take) == 13'd0 || 13'(disable_stamp - first_take) >= 13'd4096
        || 13'(last_take - disable_stamp) == 13'd0 || 13'(last_take - disable_stamp) >= 13'd4096) begin
      fail($sformatf("deferral cancel, candidate waiting: disable at stamp %0d, not between the takes at %0d and %0d",
                     disable_stamp, first_take, last_take));
    end

    // the candidate stays discarded when ARFCN 6 is enabled again
    write_value[0] = 32'hFF;
    write_value[1] = DETECT_RESET;
    write_value[2] = 32'd0;
    write_registers(REG_ENABLE, 3, STATUS_OK, status);
    stream_to(stream_next + 64);
    expect_rings("ARFCN 6 enabled again after the waiting candidate", -1, 8'hBF, 8'h00);
    expect_fcch_count("ARFCN 6 enabled again after the waiting candidate", counts[15:0] + 14, counts[31:16] + 1);
    expect_register(REG_CAND_NEXT, 32'hFF, next_before + 7,
                    "deferral cancel, ARFCN 6 enabled again after the waiting candidate: CAND_NEXT");
    stream_directed = 1'b0;
    noise_shared_from = STREAM_DEPTH;
  endtask

  // window starts of a run of candidate log entries, by ARFCN
  int         log_window [0:7];
  logic [7:0] log_seen = 8'd0;

  task automatic read_windows(input int first, input int count);
    logic [47:0] entry;
    int          index;

    stage_word[0] = header_word(OP_CAND_READ, count, first[15:0]);
    transact(1, STATUS_OK, 1'b0, index);
    for (int i = 0; i < count; i++) begin
      entry = answer_record(index, 1 + 2 * i);
      log_window[entry[47:45]] = int'(entry[28:13] + 16'(WINDOW_LEAD));
      log_seen[entry[47:45]] = 1'b1;
    end
  endtask

  // RINGS polled until every ring is free, each read with the bookings given
  task automatic wait_rings_free(input string step, input logic [15:0] bookings);
    logic [31:0] rings;
    logic        reported;
    int          polls;

    rings = 32'h3F;
    reported = 1'b0;
    polls = 0;
    while (rings[5:0] != 6'd0) begin
      if (polls == 400) begin
        fail($sformatf("%s: rings still busy (RINGS %h) after %0d polls", step, rings, polls));
        finish_run();
      end
      repeat (100) @(negedge fabric_clk);
      read_register(REG_RINGS, rings);
      if (rings[23:8] !== bookings && !reported) begin
        reported = 1'b1;
        fail($sformatf("%s: RINGS %h before stream line %0d while the jobs end, expected booked %h deferred %h", step,
                       rings, stream_next, bookings[15:8], bookings[7:0]));
      end
      polls = polls + 1;
    end
  endtask

  task automatic start_directed(input string name);
    case_name = name;
    stream_generated = 1'b0;
    stream_directed = 1'b1;
    stream_next = 0;
    stream_limit = 0;
    reset_line = 0;
    beat_spacing = 0;
    copy_arfcn = -1;
    log_seen = 8'd0;
    watchdog_limit = $realtime + 4.0e6;
  endtask

  // windows that open while the six rings are busy
  // ARFCNs 0 to 5 take the six rings and ARFCN 6 opens while their jobs wait. In the first two trials the stream
  // stands after beat ws - 1 or ws - 2 of ARFCN 6's window until every job has ended, and the next beats are sent
  // one at a time. In the third the beats come at the channelizer's rate and the first job releases its ring early
  // in the gap before beat ws. That job's result reaches irq a fixed time after the last beat of its capture, which
  // the first trial measures, and its ring is released 57 cycles before the result. The third trial moves ARFCN 6's
  // tone, with the 400 lines before it, so that the gap before its window comes at that time.
  task automatic run_opening();
    logic [31:0] value;
    int          first_open;
    int          last_open;
    int          opening;
    int          capture_end;
    int          job_cycles;
    int          shift;
    int          gaps;
    int          spacing;
    int          spread;
    int          lead;
    int          aim;
    logic        paced;

    job_cycles = 0;
    shift = 0;
    for (int trial = 0; trial < 3; trial++) begin
      if (trial > 0) begin
        @(negedge fabric_clk);
        pulse_resets(1'b1, 1'b0);
        repeat (10) @(negedge fabric_clk);
      end
      start_directed($sformatf("opening trial %0d", trial));
      for (int a = 0; a < 8; a++) begin
        tone_first[a] = (a < 6) ? 200 : -1;
        tone_second[a] = -1;
      end
      tone_first[6] = 760;
      if (trial == 2) begin
        copy_arfcn = 6;
        copy_from = tone_first[6] - 400;
        copy_length = 400 + TONE_BEATS + 200;
        copy_to = copy_from + shift;
      end
      write_register(REG_ENABLE, 32'h7F);
      write_register(REG_IRQ_ENABLE, 32'h5);

      // window starts from the log
      stream_to(tone_first[6] + ((trial == 2) ? shift : 0) + TONE_BEATS + 64);
      read_windows(0, 7);
      first_open = log_window[0];
      last_open = log_window[0];
      for (int a = 1; a < 6; a++) begin
        first_open = (log_window[a] < first_open) ? log_window[a] : first_open;
        last_open = (log_window[a] > last_open) ? log_window[a] : last_open;
      end
      opening = log_window[6];
      capture_end = first_open + WINDOW_BEATS - 1;
      $display("%s: ARFCNs 0 to 5 open at %0d to %0d, ARFCN 6 at %0d", case_name, first_open, last_open, opening);
      if (log_seen !== 8'h7F || opening <= last_open || opening > capture_end + 100) begin
        fail($sformatf("%s: log entries 0 to 6 cover ARFCNs %b, ARFCN 6 opens at %0d after %0d", case_name, log_seen,
                       opening, last_open));
        finish_run();
      end

      if (trial < 2) begin
        // the stream stands until every job has ended
        stream_to(opening - trial);
        expect_register(REG_RINGS, RINGS_MASK, 32'h0040_003F,
                        $sformatf("%s: six rings busy after beat %0d, ARFCN 6 booked for beat %0d", case_name,
                                  opening - trial - 1, opening));
        wait_rings_free($sformatf("%s, stream standing after beat %0d", case_name, opening - trial - 1), 16'h4000);
        if (trial == 0) begin
          if (irq !== 1'b1) begin
            fail($sformatf("%s: irq low after the six jobs", case_name));
            finish_run();
          end
          job_cycles = irq_rise_cycle - line_cycle[capture_end];
          lead = job_cycles - RELEASE_TO_RESULT - 100;
          shift = capture_end + 1 + (lead + CHANNEL_SLOWEST - 1) / CHANNEL_SLOWEST - opening;
          $display("%s: first result at irq %0d cycles after the last beat of its capture", case_name, job_cycles);
          if (shift <= -200 || shift >= 200) begin
            fail($sformatf("%s: ARFCN 6's tone cannot move by %0d lines", case_name, shift));
            finish_run();
          end
        end

        // beats up to the opening one at a time
        for (int beat = opening - trial; beat <= opening; beat++) begin
          stream_to(beat + 1);
          expect_register(REG_RINGS, RINGS_MASK, (beat < opening) ? 32'h0040_0000 : 32'h0000_0001,
                          $sformatf("%s: every ring free, stream standing after beat %0d, ARFCN 6 opens at %0d",
                                    case_name, beat, opening));
        end
      end else begin
        // beats at the channelizer's rate from the end of the first capture
        gaps = opening - 1 - capture_end;
        lead = job_cycles - RELEASE_TO_RESULT - 100;
        spacing = (gaps > 0) ? lead / gaps : 0;
        if (spacing < CHANNEL_FASTEST) begin
          spacing = CHANNEL_FASTEST;
        end else if (spacing > CHANNEL_SLOWEST) begin
          spacing = CHANNEL_SLOWEST;
        end
        spread = (gaps > 0 && lead - spacing * gaps > 0 && lead - spacing * gaps < gaps) ? lead - spacing * gaps : 0;
        aim = job_cycles - RELEASE_TO_RESULT - spacing * gaps - spread;
        $display("%s: %0d gaps of %0d cycles to beat %0d, the first job's ring released %0d cycles after it",
                 case_name, gaps, spacing, opening - 1, aim);
        if (gaps <= 0 || aim < 40 || aim > 200) begin
          fail($sformatf("%s: %0d gaps of %0d cycles cannot bring the first job's end %0d to %0d cycles after beat %0d",
                         case_name, gaps, spacing, job_cycles, aim, opening - 1));
          finish_run();
        end
        stream_limit = capture_end + 1;
        while (stream_next <= capture_end) begin
          @(posedge core_clk);
        end
        stream_limit = opening + 4;
        for (int i = 0; stream_next < stream_limit; i++) begin
          beat_spacing = (i < gaps) ? spacing + ((i < spread) ? 1 : 0) : CHANNEL_SPACING;
          while (stream_next == capture_end + 1 + i) begin
            @(posedge core_clk);
          end
        end
        beat_spacing = 0;
        repeat (WRITE_QUIET) @(negedge fabric_clk);

        paced = 1'b1;
        for (int line = capture_end + 1; line < opening + 4; line++) begin
          if (line_cycle[line] - line_cycle[line - 1] < CHANNEL_FASTEST
              || line_cycle[line] - line_cycle[line - 1] > CHANNEL_SLOWEST) begin
            paced = 1'b0;
          end
        end
        $display("%s: beat %0d taken at cycle %0d, beat %0d at %0d, the first result at irq in cycle %0d", case_name,
                 opening - 1, line_cycle[opening - 1], opening, line_cycle[opening], irq_rise_cycle);
        if (!paced || irq !== 1'b1 || irq_rise_cycle - RELEASE_TO_RESULT - 2 <= line_cycle[opening - 1] + 10) begin
          fail($sformatf("%s: the first ring is not released inside the gap before beat %0d (irq %b at %0d)",
                         case_name, opening, irq, irq_rise_cycle));
        end
        expect_register(REG_RINGS, RINGS_MASK, 32'h0000_003F,
                        $sformatf("%s: ARFCN 6 opened at %0d with the ring released in the gap before it", case_name,
                                  opening));
      end
      expect_register(REG_FCCH_COUNT, 32'hFFFF_FFFF, 32'h0000_0007, $sformatf("%s: seven candidates, no deferral",
                                                                              case_name));

      // ARFCN 6's capture ends and is resolved
      stream_to(opening + WINDOW_BEATS + 16);
      wait_rings_free($sformatf("%s, after ARFCN 6's capture", case_name), 16'h0000);
      read_register(REG_CELL_COUNT, value);
      if (value[15:0] + value[31:16] != 7) begin
        fail($sformatf("%s: CELL_COUNT %h, expected seven results", case_name, value));
      end
    end
    stream_directed = 1'b0;
  endtask

  // deferral deadlines
  // ARFCNs 0 to 5 take the six rings, and ARFCNs 6 and 7 are deferred behind them. The stream stands after each
  // beat from deadline - 2 to deadline + 1 of ARFCN 6, which has no further candidate. ARFCN 7's first tone is
  // repeated with the 400 lines before it, so that its next candidate comes at beat deadline - 1 in the first trial
  // and at its deadline in the second. The stream stands until that candidate is booked, and the new booking must
  // keep the deferral and take a ring at its own window.
  task automatic run_deadline();
    logic [31:0] rings;
    int          presented;
    int          cancel_deadline;
    int          renew_deadline;
    int          target;
    int          steps;

    for (int trial = 0; trial < 2; trial++) begin
      if (trial > 0) begin
        @(negedge fabric_clk);
        pulse_resets(1'b1, 1'b0);
        repeat (10) @(negedge fabric_clk);
      end
      start_directed($sformatf("deadline trial %0d", trial));
      for (int a = 0; a < 8; a++) begin
        tone_first[a] = 200;
        tone_second[a] = -1;
      end
      tone_first[6] = 240;
      tone_first[7] = 600;
      write_register(REG_ENABLE, 32'hFF);

      // the beat of ARFCN 7's candidate, one beat at a time from the end of its tone
      stream_to(tone_first[7] + TONE_BEATS);
      rings = 32'd0;
      steps = 0;
      while (!rings[23] && steps < 200) begin
        stream_to(stream_next + 1);
        repeat (64) @(negedge fabric_clk);
        read_register(REG_RINGS, rings);
        steps = steps + 1;
      end
      presented = stream_next - 1;

      for (int first = 0; first < 8; first = first + 4) begin
        read_windows(first, 4);
      end
      cancel_deadline = log_window[6] + DEFERRAL_BEATS;
      renew_deadline = log_window[7] + DEFERRAL_BEATS;
      target = renew_deadline - 1 + trial;
      $display("%s: windows %0d to %0d, ARFCN 6 %0d, ARFCN 7 %0d with its candidate at beat %0d, the next one at %0d",
               case_name, log_window[0], log_window[5], log_window[6], log_window[7], presented, target);
      if (!rings[23] || log_seen !== 8'hFF || log_window[6] <= log_window[0]
          || log_window[7] <= log_window[6] + 40) begin
        fail($sformatf("%s: log entries 0 to 7 cover ARFCNs %b, ARFCN 7 booked %b", case_name, log_seen, rings[23]));
        finish_run();
      end
      copy_arfcn = 7;
      copy_from = tone_first[7] - 400;
      copy_length = presented + 16 - copy_from;
      copy_to = copy_from + target - presented;

      stream_to(log_window[7] + 16);
      expect_register(REG_RINGS, RINGS_MASK, 32'h00C0_C03F, $sformatf("%s: ARFCNs 6 and 7 deferred", case_name));
      expect_register(REG_FCCH_COUNT, 32'hFFFF_FFFF, 32'h0002_0008,
                      $sformatf("%s: eight candidates, two deferrals", case_name));

      // the stream stands after each beat around ARFCN 6's deadline
      for (int beat = cancel_deadline - 2; beat <= cancel_deadline + 1; beat++) begin
        stream_to(beat + 1);
        expect_register(REG_RINGS, RINGS_MASK, (beat <= cancel_deadline) ? 32'h00C0_C000 : 32'h0080_8000,
                        $sformatf("%s: stream standing after beat %0d, ARFCN 6's deadline %0d", case_name, beat,
                                  cancel_deadline));
      end

      // ARFCN 7's next candidate at the target beat, booked while the stream stands
      for (int beat = target - 1; beat <= target; beat++) begin
        stream_to(beat + 1);
        repeat (64) @(negedge fabric_clk);
        expect_register(REG_FCCH_COUNT, 32'hFFFF_FFFF, (beat < target) ? 32'h0002_0008 : 32'h0002_0009,
                        $sformatf("%s: stream standing after beat %0d, ARFCN 7's next candidate planned at %0d",
                                  case_name, beat, target));
      end
      expect_register(REG_RINGS, RINGS_MASK, 32'h0080_8000,
                      $sformatf("%s: ARFCN 7's next candidate at beat %0d, its deadline %0d", case_name, target,
                                renew_deadline));

      // the new booking outlives the old deadline and opens at its own window
      stream_to(renew_deadline + 2);
      log_window[7] = 0;
      read_windows(8, 1);
      $display("%s: ARFCN 7's new window at %0d", case_name, log_window[7]);
      if (log_window[7] <= renew_deadline + 2) begin
        fail($sformatf("%s: log entry 8 gives ARFCN 7 no window after beat %0d", case_name, renew_deadline + 2));
        finish_run();
      end
      for (int beat = log_window[7] - 1; beat <= log_window[7]; beat++) begin
        stream_to(beat + 1);
        expect_register(REG_RINGS, RINGS_MASK, (beat < log_window[7]) ? 32'h0080_8000 : 32'h0000_0001,
                        $sformatf("%s: stream standing after beat %0d, ARFCN 7's new window at %0d", case_name, beat,
                                  log_window[7]));
      end
      expect_register(REG_FCCH_COUNT, 32'hFFFF_FFFF, 32'h0002_0009,
                      $sformatf("%s: nine candidates, two deferrals", case_name));
    end
    stream_directed = 1'b0;
    copy_arfcn = -1;
  endtask

  // scenarios in turn, each from a core reset
  string case_list [$];

  task automatic run_case_list();
    for (int i = 0; i < case_list.size(); i++) begin
      if (i > 0) begin
        @(negedge fabric_clk);
        pulse_resets(1'b1, 1'b0);
        repeat (10) @(negedge fabric_clk);
        cells_read = 0;
        parity_seen = 1'b0;
      end
      run_case(case_list[i]);
    end
  endtask

  // reset trials
  logic [31:0] known_enable = 32'd0;
  logic [31:0] known_detect = DETECT_RESET;
  logic [31:0] known_irq_enable = 32'd0;
  int          trial_serial = 0;
  int          first_index = 0;
  logic        first_queued = 1'b0;
  int          release_cycle = 0;
  int          first_cycle_accesses = 0;
  int          trials_run = 0;

  function automatic string access_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string reset_name(input int which);
    if (which == RESET_CORE) begin
      return "core reset";
    end
    if (which == RESET_FABRIC) begin
      return "fabric reset";
    end
    return "both resets";
  endfunction

  function automatic string choice_note(input int choices);
    if (choices > 1) begin
      return " or the dropped write";
    end
    return "";
  endfunction

  function automatic logic [31:0] detect_pattern(input int serial);
    logic [31:0] value;

    value = 32'd0;
    value[1:0] = serial[1:0];
    value[7:4] = 4'd1 + (serial[5:2] % 15);
    value[15:8] = 8'd1 + ((serial >> 6) % 255);
    return value;
  endfunction

  task automatic queue_first_access(input logic write_first, input logic [31:0] detect_value,
                                    input logic [31:0] irq_value);
    if (write_first) begin
      stage_word[0] = header_word(OP_WRITE, 2, REG_DETECT);
      stage_word[1] = detect_value;
      stage_word[2] = irq_value;
      queue_request(3, STATUS_OK, 1'b0, first_index);
    end else begin
      stage_word[0] = header_word(OP_READ, 2, REG_DETECT);
      queue_request(1, STATUS_OK, 1'b0, first_index);
    end
    first_queued = 1'b1;
  endtask

  task automatic read_detect_pair(output logic [3:0] status, output logic [31:0] detect, output logic [31:0] irq_value);
    int attempts;

    attempts = 0;
    status = STATUS_RESET;
    while (status == STATUS_RESET && attempts < 4) begin
      if (attempts > 0) begin
        repeat (8) @(negedge fabric_clk);
      end
      read_registers(REG_DETECT, 2, STATUS_OK, status);
      attempts = attempts + 1;
    end
    detect = read_value[0] & DETECT_MASK;
    irq_value = read_value[1] & IRQ_ENABLE_MASK;
  endtask

  task automatic reset_trial(input int which, input logic read_kind, input real offset, input logic write_first);
    logic        core_hit;
    logic        fabric_hit;
    logic [31:0] value_detect;
    logic [31:0] value_irq;
    logic [31:0] first_detect;
    logic [31:0] first_irq;
    logic [31:0] post_detect [0:1];
    logic [31:0] post_irq [0:1];
    int          post_choices;
    logic [31:0] seen_detect;
    logic [31:0] seen_irq;
    logic [3:0]  status;
    logic [3:0]  trial_status;
    logic [3:0]  first_status;
    int          trial_index;
    int          trial_length;
    int          words_before;
    logic        matched;
    logic [31:0] pre_values [0:3];
    logic [31:0] post_values [0:3];

    core_hit = (which != RESET_FABRIC);
    fabric_hit = (which != RESET_CORE);
    trial_serial = trial_serial + 1;
    trials_run = trials_run + 1;
    value_detect = detect_pattern(2 * trial_serial) & DETECT_MASK;
    value_irq = trial_serial % 8;
    first_detect = detect_pattern(2 * trial_serial + 1) & DETECT_MASK;
    first_irq = (trial_serial + 3) % 8;
    pre_values[0] = ID_VALUE;
    pre_values[1] = known_enable;
    pre_values[2] = known_detect;
    pre_values[3] = known_irq_enable;
    post_values[0] = ID_VALUE;
    post_values[1] = 32'd0;
    post_values[2] = DETECT_RESET;
    post_values[3] = 32'd0;

    // transfer under test, reset launched from its first cycle
    if (read_kind) begin
      stage_word[0] = header_word(OP_READ, 4, REG_ID);
      trial_length = 1;
    end else begin
      stage_word[0] = header_word(OP_WRITE, 2, REG_DETECT);
      stage_word[1] = value_detect;
      stage_word[2] = value_irq;
      trial_length = 3;
    end
    @(negedge fabric_clk);
    first_queued = 1'b0;
    fork
      begin
        @(posedge fabric_clk);
        #(offset);
        pulse_resets(core_hit, fabric_hit);
        release_cycle = fabric_cycle;
        queue_first_access(write_first, first_detect, first_irq);
      end
    join_none
    queue_request(trial_length, STATUS_OK, 1'b0, trial_index);
    wait (first_queued);
    wait_answer(first_index);
    trial_status = answer_status(trial_index);
    first_status = answer_status(first_index);
    if (request_start_cycle[first_index % REQUEST_SLOTS] == release_cycle + 1) begin
      first_cycle_accesses = first_cycle_accesses + 1;
    end

    if (snapshot_send_index > trial_index) begin
      words_before = trial_length;
    end else if (snapshot_send_index == trial_index) begin
      words_before = snapshot_send_word;
    end else begin
      words_before = 0;
    end

    // outcome of the transfer under test
    post_choices = 1;
    if (core_hit && !fabric_hit) begin
      if (trial_status == STATUS_DROPPED) begin
        fail("core reset: request dropped without a response");
      end
      if (trial_status == STATUS_OK && words_before > 0 && words_before < trial_length) begin
        fail($sformatf("core reset: packet cut after %0d of %0d words answered OK", words_before, trial_length));
      end
      if (!read_kind && trial_status == STATUS_OK && words_before == 0) begin
        post_detect[0] = value_detect;
        post_irq[0] = value_irq;
      end else begin
        post_detect[0] = DETECT_RESET;
        post_irq[0] = 32'd0;
      end
      if (read_kind && trial_status == STATUS_OK) begin
        for (int i = 0; i < 4; i++) begin
          if ((words_before == 0 && answer_word(trial_index, 1 + i) !== post_values[i])
              || (words_before != 0 && answer_word(trial_index, 1 + i) !== pre_values[i])) begin
            fail($sformatf("core reset: READ under reset returned word %0d = %h (sent before the reset: %0d)", i,
                           answer_word(trial_index, 1 + i), words_before));
          end
        end
      end
    end else if (fabric_hit && !core_hit) begin
      post_detect[0] = known_detect;
      post_irq[0] = known_irq_enable;
      if (!read_kind && trial_status == STATUS_OK) begin
        post_detect[0] = value_detect;
        post_irq[0] = value_irq;
      end else if (!read_kind && trial_status == STATUS_DROPPED && words_before == trial_length) begin
        post_detect[1] = value_detect;
        post_irq[1] = value_irq;
        post_choices = 2;
      end
      if (read_kind && trial_status == STATUS_OK) begin
        for (int i = 0; i < 4; i++) begin
          if (answer_word(trial_index, 1 + i) !== pre_values[i]) begin
            fail($sformatf("fabric reset: READ returned word %0d = %h, expected %h", i,
                           answer_word(trial_index, 1 + i), pre_values[i]));
          end
        end
      end
      if (beats_during_fabric_reset == 0) begin
        fail("no stream beat accepted while fabric_rst_n was asserted");
      end
    end else begin
      post_detect[0] = DETECT_RESET;
      post_irq[0] = 32'd0;
      if (read_kind && trial_status == STATUS_OK) begin
        for (int i = 0; i < 4; i++) begin
          if (answer_word(trial_index, 1 + i) !== pre_values[i]) begin
            fail($sformatf("both resets: READ returned word %0d = %h, expected %h", i,
                           answer_word(trial_index, 1 + i), pre_values[i]));
          end
        end
      end
    end

    // first access after the reset
    if (first_status == STATUS_DROPPED) begin
      fail("first access after the reset got no response");
    end else if (first_status == STATUS_OK) begin
      if (write_first) begin
        post_detect[0] = first_detect;
        post_irq[0] = first_irq;
        post_choices = 1;
      end else begin
        seen_detect = answer_word(first_index, 1) & DETECT_MASK;
        seen_irq = answer_word(first_index, 2) & IRQ_ENABLE_MASK;
        matched = 1'b0;
        for (int i = 0; i < post_choices; i++) begin
          if (seen_detect === post_detect[i] && seen_irq === post_irq[i]) begin
            matched = 1'b1;
            post_detect[0] = post_detect[i];
            post_irq[0] = post_irq[i];
          end
        end
        if (!matched) begin
          fail({$sformatf("%s offset %0.2f ns (%s of %h %h, %0d words before, status %0d): ", reset_name(which), offset,
                          access_name(!read_kind), value_detect, value_irq, words_before, trial_status),
                $sformatf("first read gives DETECT %h IRQ_ENABLE %h, expected %h %h%s", seen_detect, seen_irq,
                          post_detect[0], post_irq[0], choice_note(post_choices))});
        end
        post_choices = 1;
      end
    end

    // state after the reset, and again later
    for (int pass = 0; pass < 2; pass++) begin
      read_detect_pair(status, seen_detect, seen_irq);
      matched = 1'b0;
      for (int i = 0; i < post_choices; i++) begin
        if (seen_detect === post_detect[i] && seen_irq === post_irq[i]) begin
          matched = 1'b1;
          post_detect[0] = post_detect[i];
          post_irq[0] = post_irq[i];
        end
      end
      if (status != STATUS_OK) begin
        fail($sformatf("%s offset %0.2f ns: read-back status %0d", reset_name(which), offset, status));
      end else if (!matched) begin
        fail({$sformatf("%s offset %0.2f ns (%s of %h %h, %0d words before, status %0d, first access %s %0d): ",
                        reset_name(which), offset, access_name(!read_kind), value_detect, value_irq, words_before,
                        trial_status, access_name(write_first), first_status),
              $sformatf("DETECT %h IRQ_ENABLE %h, expected %h %h%s", seen_detect, seen_irq, post_detect[0],
                        post_irq[0], choice_note(post_choices))});
      end
      post_choices = 1;
      known_detect = seen_detect;
      known_irq_enable = seen_irq;
      if (pass == 0) begin
        repeat (40) @(negedge fabric_clk);
      end
    end

    // core state after a core reset
    if (core_hit) begin
      read_registers(REG_ENABLE, 1, STATUS_OK, status);
      if ((read_value[0] & ENABLE_MASK) !== 32'd0) begin
        fail($sformatf("ENABLE %h after a core reset", read_value[0]));
      end
      read_registers(REG_QUEUE, 2, STATUS_OK, status);
      if (read_value[0] !== 32'd0 || read_value[1] !== 32'd0) begin
        fail($sformatf("after a core reset with the detectors off: QUEUE %h RINGS %h", read_value[0], read_value[1]));
      end
      write_register(REG_ENABLE, 32'hFF);
      known_enable = 32'hFF;
    end
  endtask

  task automatic measure_span(input logic read_kind, output int span);
    int index;

    repeat (4) @(negedge fabric_clk);
    if (read_kind) begin
      stage_word[0] = header_word(OP_READ, 4, REG_ID);
      transact(1, STATUS_OK, 1'b0, index);
    end else begin
      stage_word[0] = header_word(OP_WRITE, 2, REG_DETECT);
      stage_word[1] = known_detect;
      stage_word[2] = known_irq_enable;
      transact(3, STATUS_OK, 1'b0, index);
    end
    span = response_end_cycle[index % REQUEST_SLOTS] - request_start_cycle[index % REQUEST_SLOTS] + 1;
  endtask

  task automatic start_generated_traffic();
    stream_generated = 1'b1;
    stream_next = 0;
    stream_limit = STREAM_DEPTH * 16;
    write_register(REG_ENABLE, 32'hFF);
    known_enable = 32'hFF;
    known_detect = DETECT_RESET;
    known_irq_enable = 32'd0;
  endtask

  task automatic run_reset_sweep(input int which);
    int  span;
    int  steps;
    real step;
    real offset;

    start_generated_traffic();
    watchdog_limit = 8.0e6;
    for (int repetition = 0; repetition < 2; repetition++) begin
      for (int kind = 0; kind < 2; kind++) begin
        measure_span(kind[0], span);
        steps = 2 * span + 8;
        step = core_period;
        $display("%s sweep: %s transfer spans %0d fabric cycles, %0d trials", reset_name(which),
                 access_name(!kind[0]), span, steps);
        for (int k = 0; k < steps; k++) begin
          offset = k * step + random_between(0.2, step - 0.2);
          repeat (random_below(6)) @(negedge fabric_clk);
          reset_trial(which, kind[0], offset, (k + repetition) % 2 == 1);
        end
      end
    end
    $display("%s sweep: %0d of %0d first accesses presented in the first fabric cycle after the release",
             reset_name(which), first_cycle_accesses, trials_run);
    if (first_cycle_accesses == 0) begin
      fail($sformatf("%s sweep: no first access presented in the first fabric cycle after the release",
                     reset_name(which)));
    end
    if (which == RESET_CORE) begin
      for (int k = 0; k < 80; k++) begin
        offset = k * fabric_period / 2.0 + random_between(0.2, fabric_period / 2.0 - 0.2);
        repeat (random_below(4)) @(negedge fabric_clk);
        back_to_back_trial(offset);
      end
    end
  endtask

  // core reset across a long READ and three back-to-back writes
  // the writes wait behind the READ's response, one held and the next one's header in the collector's spill word;
  // a request begun before the reset either ran before it, and the reset clears its effect, or is answered RESET,
  // so only a write begun after the release may leave its values
  task automatic back_to_back_trial(input real offset);
    logic [31:0] detect_value [0:2];
    logic [31:0] irq_value [0:2];
    int          indexes [0:3];
    int          resets_before;
    int          slot;
    int          after_count;
    logic [31:0] expect_detect;
    logic [31:0] expect_irq;
    logic [31:0] seen_detect;
    logic [31:0] seen_irq;
    logic [3:0]  status;

    trial_serial = trial_serial + 1;
    trials_run = trials_run + 1;
    for (int i = 0; i < 3; i++) begin
      detect_value[i] = detect_pattern(3 * trial_serial + i) & DETECT_MASK;
      irq_value[i] = (trial_serial + 3 * i + 1) % 8;
    end
    resets_before = core_reset_count;

    @(negedge fabric_clk);
    fork
      begin
        @(posedge fabric_clk);
        #(offset);
        pulse_resets(1'b1, 1'b0);
      end
    join_none
    stage_word[0] = header_word(OP_READ, 12, REG_ID);
    queue_request(1, STATUS_OK, 1'b0, indexes[3]);
    for (int i = 0; i < 3; i++) begin
      stage_word[0] = header_word(OP_WRITE, 2, REG_DETECT);
      stage_word[1] = detect_value[i];
      stage_word[2] = irq_value[i];
      queue_request(3, STATUS_OK, 1'b0, indexes[i]);
    end
    wait (core_reset_count > resets_before && core_rst_n);
    wait_answer(indexes[2]);

    expect_detect = DETECT_RESET;
    expect_irq = 32'd0;
    after_count = 0;
    for (int i = 0; i < 3; i++) begin
      slot = indexes[i] % REQUEST_SLOTS;
      if (request_core_quiet[slot] && request_core_resets[slot] > resets_before
          && answer_status(indexes[i]) == STATUS_OK) begin
        expect_detect = detect_value[i];
        expect_irq = irq_value[i];
        after_count = after_count + 1;
      end
    end
    read_detect_pair(status, seen_detect, seen_irq);
    if (status != STATUS_OK) begin
      fail($sformatf("back-to-back core reset offset %0.2f ns: read-back status %0d", offset, status));
    end else if (seen_detect !== expect_detect || seen_irq !== expect_irq) begin
      fail($sformatf("back-to-back core reset offset %0.2f ns (statuses %0d %0d %0d %0d, %0d sent after the release): %s",
                     offset, answer_status(indexes[3]), answer_status(indexes[0]), answer_status(indexes[1]),
                     answer_status(indexes[2]), after_count, $sformatf("DETECT %h IRQ_ENABLE %h, expected %h %h", seen_detect, seen_irq,
                                            expect_detect, expect_irq)));
    end
    known_detect = seen_detect;
    known_irq_enable = seen_irq;
    write_register(REG_ENABLE, 32'hFF);
    known_enable = 32'hFF;
  endtask

  // both resets at random moments with traffic in flight
  task automatic run_random_both();
    int          index;
    int          count;
    logic [3:0]  status;
    logic [31:0] seen_detect;
    logic [31:0] seen_irq;

    for (int trial = 0; trial < 24; trial++) begin
      count = random_below(4);
      for (int i = 0; i < count; i++) begin
        if (random_below(2) == 0) begin
          stage_word[0] = header_word(OP_READ, 1 + random_below(12), REG_ID);
          queue_request(1, STATUS_OK, 1'b0, index);
        end else begin
          stage_word[0] = header_word(OP_WRITE, 1, REG_ENABLE);
          stage_word[1] = 32'hFF;
          queue_request(2, STATUS_OK, 1'b0, index);
        end
      end
      #(random_between(0.0, 40.0 * fabric_period));
      pulse_resets(1'b1, 1'b1);
      trials_run = trials_run + 1;
      wait_idle();
      read_detect_pair(status, seen_detect, seen_irq);
      if (status != STATUS_OK || seen_detect !== DETECT_RESET || seen_irq !== 32'd0) begin
        fail($sformatf("both resets at random: status %0d DETECT %h IRQ_ENABLE %h", status, seen_detect, seen_irq));
      end
      write_register(REG_ENABLE, 32'hFF);
      known_detect = DETECT_RESET;
      known_irq_enable = 32'd0;
    end
  endtask

  // port checks
  task automatic expect_status_only(input int length, input logic exempt, input logic [3:0] expected,
                                    input string what);
    int index;

    transact(length, expected, exempt, index);
    if (answer_status(index) !== expected) begin
      fail($sformatf("%s: status %0d, expected %0d", what, answer_status(index), expected));
    end
  endtask

  task automatic port_registers();
    logic [3:0]  status;
    logic [31:0] all [0:11];
    logic [31:0] value;
    int          index;
    int          indexes [0:5];

    // reset values
    read_registers(REG_ID, 12, STATUS_OK, status);
    for (int i = 0; i < 12; i++) begin
      all[i] = read_value[i];
    end
    if (all[0] !== ID_VALUE) begin
      fail($sformatf("ID %h", all[0]));
    end
    if (all[1] !== 32'd0 || all[2] !== DETECT_RESET || all[3] !== 32'd0 || all[4] !== 32'd0 || all[5] !== 32'd0
        || all[6] !== 32'd0 || all[7] !== 32'd0 || all[8] !== 32'd0 || all[9] !== 32'd0 || all[11] !== 32'd0) begin
      fail($sformatf("reset values ENABLE %h DETECT %h IRQ_ENABLE %h IRQ_STATUS %h QUEUE %h RINGS %h", all[1], all[2],
                     all[3], all[4], all[5], all[6]));
      fail($sformatf("reset values FCCH_COUNT %h CELL_COUNT %h FRAME %h CAND_NEXT %h", all[7], all[8], all[9],
                     all[11]));
    end
    if (all[10][15:0] !== 16'd0 || all[10][27:20] < 8'd24 || all[10][27:20] > 8'd40 || all[10][20] !== 1'b0
        || all[10][19:16] != (64 + all[10][27:20] - 1) / all[10][27:20]) begin
      fail($sformatf("RESOLVE reset value %h", all[10]));
    end
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // single reads agree
    for (int i = 0; i < 12; i++) begin
      read_register(i, value);
      if (i != REG_FRAME && value !== all[i]) begin
        fail($sformatf("register %h reads %h alone, %h in a block read", i, value, all[i]));
      end
    end

    // read-back
    write_register(REG_ENABLE, 32'h5A);
    expect_register(REG_ENABLE, ENABLE_MASK, 32'h5A, "ENABLE read-back");
    write_register(REG_DETECT, 32'hFF31);
    expect_register(REG_DETECT, DETECT_MASK, 32'hFF31, "DETECT read-back");
    write_register(REG_IRQ_ENABLE, 32'h5);
    expect_register(REG_IRQ_ENABLE, IRQ_ENABLE_MASK, 32'h5, "IRQ_ENABLE read-back");
    write_value[0] = 32'h0F;
    write_value[1] = 32'h1F42;
    write_value[2] = 32'h2;
    write_registers(REG_ENABLE, 3, STATUS_OK, status);
    read_registers(REG_ENABLE, 3, STATUS_OK, status);
    if ((read_value[0] & ENABLE_MASK) !== 32'h0F || (read_value[1] & DETECT_MASK) !== 32'h1F42
        || (read_value[2] & IRQ_ENABLE_MASK) !== 32'h2) begin
      fail($sformatf("three-word write reads back %h %h %h", read_value[0], read_value[1], read_value[2]));
    end
    if (irq !== 1'b0) begin
      fail("irq high with nothing to report");
    end

    // read-only registers ignore writes
    write_register(REG_ID, 32'd0);
    write_register(REG_QUEUE, 32'h55);
    write_register(REG_RINGS, 32'hFFFFFF);
    write_register(REG_CAND_NEXT, 32'h77);
    write_register(REG_FRAME, 32'h12345);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(REG_QUEUE, 32'hFFFF_FFFF, 32'd0, "QUEUE after a write");
    expect_register(REG_RINGS, 32'h00FF_FF3F, 32'd0, "RINGS after a write");
    expect_register(REG_CAND_NEXT, 32'hFF, 32'd0, "CAND_NEXT after a write");
    expect_register(REG_FRAME, 32'h3F_FFFF, all[9], "FRAME after a write");

    // frame latch
    frame_request_value = 22'h2A5C3;
    frame_requests = frame_requests + 1;
    repeat (4) @(negedge fabric_clk);
    expect_register(REG_FRAME, 32'h3F_FFFF, 32'h2A5C3, "FRAME after a strobe");
    repeat (20) @(negedge fabric_clk);
    expect_register(REG_FRAME, 32'h3F_FFFF, 32'h2A5C3, "FRAME without a strobe");

    // bad opcodes and lengths
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode < 1 || opcode > 4) begin
        stage_word[0] = header_word(opcode, 1, REG_ID);
        expect_status_only(1, 1'b0, STATUS_OPCODE, $sformatf("opcode %0d", opcode));
      end
    end
    stage_word[0] = header_word(OP_READ, 0, REG_ID);
    expect_status_only(1, 1'b0, STATUS_OPCODE, "READ of length 0");
    stage_word[0] = header_word(OP_WRITE, 0, REG_ENABLE);
    expect_status_only(1, 1'b0, STATUS_OPCODE, "WRITE of length 0");
    stage_word[0] = header_word(OP_CELL_READ, 0, 16'h0);
    expect_status_only(1, 1'b0, STATUS_OPCODE, "CELL_READ of length 0");
    stage_word[0] = header_word(OP_CELL_READ, 8, 16'h0);
    expect_status_only(1, 1'b0, STATUS_OPCODE, "CELL_READ of length 8");
    stage_word[0] = header_word(OP_CELL_READ, 15, 16'h0);
    expect_status_only(1, 1'b0, STATUS_OPCODE, "CELL_READ of length 15");
    stage_word[0] = header_word(OP_CAND_READ, 0, 16'h0);
    expect_status_only(1, 1'b0, STATUS_OPCODE, "CAND_READ of length 0");
    stage_word[0] = header_word(OP_CAND_READ, 8, 16'h0);
    expect_status_only(1, 1'b0, STATUS_OPCODE, "CAND_READ of length 8");

    // eop before or after the declared length
    stage_word[0] = header_word(OP_WRITE, 3, REG_ENABLE);
    stage_word[1] = 32'hA5;
    stage_word[2] = 32'h3F71;
    expect_status_only(3, 1'b1, STATUS_LENGTH, "WRITE of 3 with 2 data words");
    stage_word[0] = header_word(OP_WRITE, 1, REG_ENABLE);
    stage_word[1] = 32'hA5;
    stage_word[2] = 32'h3F71;
    stage_word[3] = 32'h1;
    expect_status_only(4, 1'b1, STATUS_LENGTH, "WRITE of 1 with 3 data words");
    stage_word[0] = header_word(OP_READ, 2, REG_ID);
    stage_word[1] = 32'h1234;
    expect_status_only(2, 1'b1, STATUS_LENGTH, "READ followed by a data word");
    stage_word[0] = header_word(OP_CELL_READ, 1, 16'h0);
    stage_word[1] = 32'h0;
    stage_word[2] = 32'h0;
    expect_status_only(3, 1'b1, STATUS_LENGTH, "CELL_READ followed by two words");
    stage_word[0] = header_word(OP_CAND_READ, 2, 16'h0);
    stage_word[1] = 32'h0;
    expect_status_only(2, 1'b1, STATUS_LENGTH, "CAND_READ followed by a word");
    stage_word[0] = header_word(OP_WRITE, 3, REG_ENABLE);
    for (int i = 1; i < 19; i++) begin
      stage_word[i] = 32'hA5;
    end
    expect_status_only(19, 1'b1, STATUS_LENGTH, "WRITE packet of 19 words");
    read_registers(REG_ENABLE, 3, STATUS_OK, status);
    if ((read_value[0] & ENABLE_MASK) !== 32'h0F || (read_value[1] & DETECT_MASK) !== 32'h1F42
        || (read_value[2] & IRQ_ENABLE_MASK) !== 32'h2) begin
      fail($sformatf("a write of the wrong length changed registers: %h %h %h", read_value[0], read_value[1],
                     read_value[2]));
    end

    // addresses beyond the map
    stage_word[0] = header_word(OP_READ, 1, 16'h0C);
    expect_status_only(1, 1'b0, STATUS_ADDRESS, "READ of 0x0C");
    stage_word[0] = header_word(OP_READ, 2, 16'h0B);
    expect_status_only(1, 1'b0, STATUS_ADDRESS, "READ of 0x0B and 0x0C");
    stage_word[0] = header_word(OP_READ, 15, 16'h00);
    expect_status_only(1, 1'b0, STATUS_ADDRESS, "READ of 15 registers");
    stage_word[0] = header_word(OP_READ, 1, 16'hFFFF);
    expect_status_only(1, 1'b0, STATUS_ADDRESS, "READ of 0xFFFF");
    stage_word[0] = header_word(OP_READ, 1, 16'h0102);
    expect_status_only(1, 1'b0, STATUS_ADDRESS, "READ of 0x0102");
    stage_word[0] = header_word(OP_WRITE, 1, 16'h0C);
    stage_word[1] = 32'h1;
    expect_status_only(2, 1'b0, STATUS_ADDRESS, "WRITE of 0x0C");
    stage_word[0] = header_word(OP_WRITE, 2, 16'h0B);
    stage_word[1] = 32'h1;
    stage_word[2] = 32'h1;
    expect_status_only(3, 1'b0, STATUS_ADDRESS, "WRITE of 0x0B and 0x0C");
    stage_word[0] = header_word(OP_WRITE, 1, 16'h0102);
    stage_word[1] = 32'h3F70;
    expect_status_only(2, 1'b0, STATUS_ADDRESS, "WRITE of 0x0102");
    stage_word[0] = header_word(OP_WRITE, 15, REG_ID);
    for (int i = 1; i < 16; i++) begin
      stage_word[i] = 32'h0;
    end
    expect_status_only(16, 1'b0, STATUS_ADDRESS, "WRITE of 15 registers");
    read_registers(REG_ENABLE, 3, STATUS_OK, status);
    if ((read_value[0] & ENABLE_MASK) !== 32'h0F || (read_value[1] & DETECT_MASK) !== 32'h1F42
        || (read_value[2] & IRQ_ENABLE_MASK) !== 32'h2) begin
      fail($sformatf("a write beyond the map changed registers: %h %h %h", read_value[0], read_value[1],
                     read_value[2]));
    end
    stage_word[0] = {OP_READ, 4'd1, 8'hA5, REG_ID};
    transact(1, STATUS_OK, 1'b0, index);
    if (answer_word(index, 1) !== ID_VALUE) begin
      fail("READ with reserved header bits set");
    end

    // back-to-back packets
    stage_word[0] = header_word(OP_READ, 1, REG_ID);
    queue_request(1, STATUS_OK, 1'b0, indexes[0]);
    stage_word[0] = header_word(OP_WRITE, 1, REG_IRQ_ENABLE);
    stage_word[1] = 32'h1;
    queue_request(2, STATUS_OK, 1'b0, indexes[1]);
    stage_word[0] = header_word(OP_READ, 1, REG_IRQ_ENABLE);
    queue_request(1, STATUS_OK, 1'b0, indexes[2]);
    stage_word[0] = header_word(OP_WRITE, 2, REG_ENABLE);
    stage_word[1] = 32'h0;
    stage_word[2] = DETECT_RESET;
    queue_request(3, STATUS_OK, 1'b0, indexes[3]);
    stage_word[0] = header_word(OP_READ, 3, REG_ENABLE);
    queue_request(1, STATUS_OK, 1'b0, indexes[4]);
    stage_word[0] = header_word(OP_CELL_READ, 3, 16'h0);
    queue_request(1, STATUS_OK, 1'b0, indexes[5]);
    wait_answer(indexes[5]);
    if (answer_word(indexes[0], 1) !== ID_VALUE) begin
      fail("back-to-back READ of ID");
    end
    if ((answer_word(indexes[2], 1) & IRQ_ENABLE_MASK) !== 32'h1) begin
      fail("back-to-back READ after WRITE");
    end
    if (answer_word(indexes[4], 1) !== 32'h0 || answer_word(indexes[4], 2) !== DETECT_RESET
        || answer_word(indexes[4], 3) !== 32'h1) begin
      fail("back-to-back READ after a two-word WRITE");
    end
    if (answer_count(indexes[5]) != 0) begin
      fail("CELL_READ of an empty queue returned cells");
    end
    write_register(REG_IRQ_ENABLE, 32'h0);

    port_responses();

    // candidate log reads wrap
    stage_word[0] = header_word(OP_CAND_READ, 2, 16'h00FF);
    expect_status_only(1, 1'b0, STATUS_OK, "CAND_READ across the end of the log");
  endtask

  // responses back to back under pkt_rspack patterns
  // nothing changes the registers meanwhile, so every READ must return the snapshot
  task automatic port_responses();
    logic [3:0]  status;
    logic [31:0] snapshot [0:11];
    logic [15:0] patterns [0:7];
    int          indexes [0:7];
    logic [47:0] log_entries [0:6];

    write_value[0] = 32'h3C;
    write_value[1] = 32'h6052;
    write_value[2] = 32'h4;
    write_value[3] = 32'h6;
    for (int i = 4; i < 11; i++) begin
      write_value[i] = 32'hFFFF_FFFF;
    end
    write_registers(REG_ENABLE, 11, STATUS_OK, status);
    read_registers(REG_ID, 12, STATUS_OK, status);
    for (int i = 0; i < 12; i++) begin
      snapshot[i] = read_value[i];
    end
    if (snapshot[0] !== ID_VALUE || snapshot[1] !== 32'h3C || snapshot[2] !== 32'h6052 || snapshot[3] !== 32'h4
        || snapshot[4] !== 32'd0 || snapshot[5] !== 32'd0 || snapshot[6] !== 32'd0 || snapshot[7] !== 32'd0
        || snapshot[8] !== 32'd0 || snapshot[10][15:0] !== 16'd0 || snapshot[11] !== 32'd0) begin
      fail($sformatf("eleven-word write from ENABLE reads back %h %h %h %h %h %h %h %h %h %h %h", snapshot[1], snapshot[2],
                     snapshot[3], snapshot[4], snapshot[5], snapshot[6], snapshot[7], snapshot[8], snapshot[9],
                     snapshot[10], snapshot[11]));
    end

    patterns[0] = 16'hFFFF;
    patterns[1] = 16'h5555;
    patterns[2] = 16'h3333;
    patterns[3] = 16'h0F0F;
    patterns[4] = 16'h0101;
    patterns[5] = 16'h7FFF;
    patterns[6] = 16'hFFFE;
    patterns[7] = 16'h8421;
    for (int p = 0; p < 8; p++) begin
      wait_idle();
      rspack_pattern = patterns[p];
      rspack_patterned = 1'b1;
      stage_word[0] = header_word(OP_READ, 12, REG_ID);
      queue_request(1, STATUS_OK, 1'b0, indexes[0]);
      stage_word[0] = header_word(4'hF, 1, REG_ID);
      queue_request(1, STATUS_OPCODE, 1'b0, indexes[1]);
      stage_word[0] = header_word(OP_READ, 11, REG_ENABLE);
      queue_request(1, STATUS_OK, 1'b0, indexes[2]);
      stage_word[0] = header_word(OP_READ, 2, REG_ID);
      stage_word[1] = 32'h1234;
      queue_request(2, STATUS_LENGTH, 1'b1, indexes[3]);
      stage_word[0] = header_word(OP_CAND_READ, 7, 16'h0000);
      queue_request(1, STATUS_OK, 1'b0, indexes[4]);
      stage_word[0] = header_word(OP_READ, 1, 16'h0C);
      queue_request(1, STATUS_ADDRESS, 1'b0, indexes[5]);
      stage_word[0] = header_word(OP_CELL_READ, 1, 16'h0);
      queue_request(1, STATUS_OK, 1'b0, indexes[6]);
      stage_word[0] = header_word(OP_READ, 3, REG_DETECT);
      queue_request(1, STATUS_OK, 1'b0, indexes[7]);
      wait_answer(indexes[7]);
      rspack_patterned = 1'b0;

      for (int i = 0; i < 12; i++) begin
        if (answer_word(indexes[0], 1 + i) !== snapshot[i]) begin
          fail($sformatf("pattern %h: READ of 12 gives register %h = %h, expected %h", patterns[p], i,
                         answer_word(indexes[0], 1 + i), snapshot[i]));
        end
      end
      for (int i = 0; i < 11; i++) begin
        if (answer_word(indexes[2], 1 + i) !== snapshot[1 + i]) begin
          fail($sformatf("pattern %h: READ of 11 gives register %h = %h, expected %h", patterns[p], 1 + i,
                         answer_word(indexes[2], 1 + i), snapshot[1 + i]));
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (answer_word(indexes[7], 1 + i) !== snapshot[2 + i]) begin
          fail($sformatf("pattern %h: READ of 3 gives register %h = %h, expected %h", patterns[p], 2 + i,
                         answer_word(indexes[7], 1 + i), snapshot[2 + i]));
        end
      end
      for (int i = 0; i < 7; i++) begin
        if (p == 0) begin
          log_entries[i] = answer_record(indexes[4], 1 + 2 * i);
        end else if (answer_record(indexes[4], 1 + 2 * i) !== log_entries[i]) begin
          fail($sformatf("pattern %h: CAND_READ gives entry %0d = %h, %h before", patterns[p], i,
                         answer_record(indexes[4], 1 + 2 * i), log_entries[i]));
        end
      end
      if (answer_count(indexes[6]) != 0) begin
        fail($sformatf("pattern %h: CELL_READ of an empty queue returned %0d cells", patterns[p],
                       answer_count(indexes[6])));
      end
      for (int i = 0; i < 8; i++) begin
        if (answer_status(indexes[i]) !== request_expect[indexes[i] % REQUEST_SLOTS]) begin
          fail($sformatf("pattern %h: request %0d answered with status %0d", patterns[p], i, answer_status(indexes[i])));
        end
      end
    end

    write_value[0] = 32'h0;
    write_value[1] = DETECT_RESET;
    write_value[2] = 32'h0;
    write_registers(REG_ENABLE, 3, STATUS_OK, status);
  endtask

  // QUEUE to CELL_COUNT once CELL_COUNT has held for longer than a resolution takes
  task automatic wait_queue_quiet(output logic [31:0] snapshot [0:3]);
    logic [3:0]  status;
    logic [31:0] previous;
    logic        quiet;

    read_register(REG_CELL_COUNT, previous);
    quiet = 1'b0;
    for (int poll = 0; poll < 12 && !quiet; poll++) begin
      repeat (1500) @(negedge fabric_clk);
      read_registers(REG_QUEUE, 4, STATUS_OK, status);
      for (int i = 0; i < 4; i++) begin
        snapshot[i] = read_value[i];
      end
      quiet = (snapshot[3] === previous);
      previous = snapshot[3];
    end
    if (!quiet) begin
      fail("CELL_COUNT still changing after the stream stopped");
    end
  endtask

  task automatic port_cells();
    logic [3:0]  status;
    logic [31:0] value;
    logic [31:0] queued;
    logic [31:0] resolve;
    logic [31:0] counts [0:1];
    int          first;
    int          second;
    int          waited;
    int          got;
    logic [31:0] snapshot [0:3];

    start_case(case_name);
    irq_enable_value = 32'h2;
    write_register(REG_IRQ_ENABLE, irq_enable_value);

    // cells wait with the interrupt off
    stream_limit = case_beats;
    queued = 32'd0;
    while (queued < 4 && stream_next < case_beats) begin
      repeat (64) @(negedge fabric_clk);
      read_register(REG_QUEUE, queued);
      if (irq !== 1'b0) begin
        fail("irq high with cells queued and only IRQ_ENABLE[1] set");
      end
    end
    if (queued < 4) begin
      fail($sformatf("only %0d cells queued by the end of the stream", queued));
    end else begin
      irq_enable_value = 32'h1;
      write_register(REG_IRQ_ENABLE, irq_enable_value);
      repeat (3) @(negedge fabric_clk);
      if (irq !== 1'b1) begin
        fail("irq low with cells queued and IRQ_ENABLE[0] set");
      end

      // two outstanding cell reads, the first held back
      rspack_hold = 1'b1;
      stage_word[0] = header_word(OP_CELL_READ, 2, 16'h0);
      queue_request(1, STATUS_OK, 1'b0, first);
      queue_request(1, STATUS_OK, 1'b0, second);
      waited = 0;
      while (pkt_rspval !== 1'b1 && waited < RESPONSE_TIMEOUT) begin
        @(negedge fabric_clk);
        waited = waited + 1;
      end
      repeat (40) @(negedge fabric_clk);
      if (answer_index > first) begin
        fail("CELL_READ answered while its response was held");
      end
      rspack_hold = 1'b0;
      wait_answer(second);
      if (answer_count(first) != 2 || answer_count(second) != 2) begin
        fail($sformatf("outstanding CELL_READs returned %0d and %0d cells with %0d queued", answer_count(first),
                       answer_count(second), queued));
      end
      for (int i = 0; i < answer_count(first); i++) begin
        check_cell(answer_record(first, 1 + 2 * i));
      end
      for (int i = 0; i < answer_count(second); i++) begin
        check_cell(answer_record(second, 1 + 2 * i));
      end
      $display("two outstanding CELL_READs held %0d fabric cycles: %0d and %0d cells", waited + 40,
               answer_count(first), answer_count(second));

      // a fabric reset cuts a held cell read, which must leave its cells queued
      read_register(REG_QUEUE, queued);
      rspack_hold = 1'b1;
      stage_word[0] = header_word(OP_CELL_READ, 2, 16'h0);
      queue_request(1, STATUS_OK, 1'b0, first);
      waited = 0;
      while (pkt_rspval !== 1'b1 && waited < RESPONSE_TIMEOUT) begin
        @(negedge fabric_clk);
        waited = waited + 1;
      end
      repeat (3) @(negedge fabric_clk);
      #(random_between(0.1, fabric_period - 0.1));
      pulse_resets(1'b0, 1'b1);
      rspack_hold = 1'b0;
      wait_answer(first);
      if (answer_status(first) != STATUS_DROPPED) begin
        fail("CELL_READ answered across a fabric reset");
      end
      read_register(REG_QUEUE, value);
      if (value < queued) begin
        fail($sformatf("QUEUE %0d after a fabric reset cut a CELL_READ, %0d before", value, queued));
      end

      // a cell read runs in the core while the last word of a READ waits on the pins; its removal belongs to
      // its own last word, so a fabric reset that cuts its response must leave its cells queued
      read_register(REG_QUEUE, queued);
      while (queued == 0 && stream_next < case_beats) begin
        repeat (64) @(negedge fabric_clk);
        read_register(REG_QUEUE, queued);
      end
      if (queued == 0) begin
        fail("no cell queued for the CELL_READ behind a held READ");
      end
      rspack_hold_last = 1'b1;
      stage_word[0] = header_word(OP_READ, 12, REG_ID);
      queue_request(1, STATUS_OK, 1'b0, first);
      stage_word[0] = header_word(OP_CELL_READ, 2, 16'h0);
      queue_request(1, STATUS_OK, 1'b0, second);
      waited = 0;
      while (!(pkt_rspval === 1'b1 && pkt_rspeop === 1'b1) && waited < RESPONSE_TIMEOUT) begin
        @(negedge fabric_clk);
        waited = waited + 1;
      end
      repeat (200) @(negedge fabric_clk);
      rspack_stop_at = second;
      rspack_hold_last = 1'b0;
      wait_answer(first);
      repeat (20) @(negedge fabric_clk);
      #(random_between(0.1, fabric_period - 0.1));
      pulse_resets(1'b0, 1'b1);
      rspack_stop_at = 1 << 30;
      wait_answer(second);
      if (answer_status(first) != STATUS_OK || answer_status(second) != STATUS_DROPPED) begin
        fail($sformatf("READ and CELL_READ behind it answered with status %0d and %0d, expected OK and none",
                       answer_status(first), answer_status(second)));
      end
      read_register(REG_QUEUE, value);
      if (value < queued) begin
        fail($sformatf("QUEUE %0d after a fabric reset cut a CELL_READ that waited behind a READ, %0d before", value,
                       queued));
      end

      // fabric resets right after the acknowledge of a cell read's last word, at three points of the next cycle;
      // the stream stands still and the resolutions have ended, so QUEUE must fall by exactly the cells returned
      for (int trial = 0; trial < 3; trial++) begin
        stream_limit = case_beats;
        read_register(REG_QUEUE, queued);
        while (queued < 3 && stream_next < case_beats) begin
          repeat (64) @(negedge fabric_clk);
          read_register(REG_QUEUE, queued);
        end
        stream_limit = stream_next;
        wait_queue_quiet(snapshot);
        if (snapshot[0] < 3) begin
          fail($sformatf("%0d cells queued for the fabric reset after a cell read's last acknowledge", snapshot[0]));
          break;
        end

        stage_word[0] = header_word(OP_CELL_READ, 2, 16'h0);
        queue_request(1, STATUS_OK, 1'b0, first);
        waited = 0;
        while (!(pkt_rspval === 1'b1 && pkt_rspeop === 1'b1 && pkt_rspack === 1'b1) && waited < RESPONSE_TIMEOUT) begin
          @(negedge fabric_clk);
          waited = waited + 1;
        end
        @(posedge fabric_clk);
        #(trial == 0 ? 0.1 : (trial == 1 ? fabric_period / 2.0 : fabric_period - 0.6));
        pulse_resets(1'b0, 1'b1);
        if (answer_index <= first || answer_status(first) != STATUS_OK || answer_count(first) != 2) begin
          fail($sformatf("cell read before the fabric reset: %0d answered, status %0d, %0d cells", answer_index - first,
                         answer_status(first), answer_count(first)));
        end
        for (int i = 0; i < answer_count(first) && i < 2; i++) begin
          check_cell(answer_record(first, 1 + 2 * i));
        end
        waited = 0;
        repeat (40) begin
          @(negedge fabric_clk);
          waited = waited + (pkt_rspval === 1'b1);
        end
        if (waited != 0) begin
          fail($sformatf("pkt_rspval high in %0d cycles after a fabric reset that followed a complete response",
                         waited));
        end

        // the removal stands, and the first request after the reset returns the following cells
        read_registers(REG_QUEUE, 4, STATUS_OK, status);
        $display("fabric reset %0.2f ns after a cell read's last acknowledge: QUEUE %0d before, %0d after", trial == 0
                 ? 0.1 : (trial == 1 ? fabric_period / 2.0 : fabric_period - 0.6), snapshot[0], read_value[0]);
        if (read_value[3] !== snapshot[3]) begin
          fail($sformatf("CELL_COUNT %h, %h before the cell read: the queue was not quiet", read_value[3], snapshot[3]));
        end else if (read_value[0] != snapshot[0] - answer_count(first)) begin
          fail($sformatf("QUEUE %0d after a fabric reset right after the last acknowledge of a %0d-cell read, %0d before",
                         read_value[0], answer_count(first), snapshot[0]));
        end
        queued = read_value[0];
        second = queued_count;
        read_cells(2, got);
        if (answer_status(second) != STATUS_OK || got != ((queued < 2) ? queued : 2)) begin
          fail($sformatf("first cell read after the fabric reset: status %0d, %0d cells with %0d queued",
                         answer_status(second), got, queued));
        end
        for (int i = 0; i < got; i++) begin
          for (int j = 0; j < answer_count(first) && j < 2; j++) begin
            if (answer_record(second, 1 + 2 * i) === answer_record(first, 1 + 2 * j)) begin
              fail($sformatf("cell %h returned again after a fabric reset that followed its last acknowledge",
                             answer_record(second, 1 + 2 * i)));
            end
          end
        end
        read_register(REG_QUEUE, value);
        if (value != queued - got) begin
          fail($sformatf("QUEUE %0d after the next cell read took %0d of %0d", value, got, queued));
        end
      end
      stream_limit = case_beats;
    end

    // the rest of the stream, with reads longer than the queue
    while (stream_next < case_beats) begin
      wait_irq_or_cycles(poll_cycles);
      service_queue();
    end
    drain_after_stream();
    read_cells(7, got);
    if (got != 0) begin
      fail($sformatf("CELL_READ of an empty queue returned %0d cells", got));
    end
    repeat (10) @(negedge fabric_clk);
    if (irq !== 1'b0) begin
      fail("irq high with the queue empty");
    end
    check_case_counts();
    check_resolve(resolve);

    // write clears
    read_registers(REG_FCCH_COUNT, 2, STATUS_OK, status);
    counts[0] = read_value[0];
    counts[1] = read_value[1];
    if (counts[0][15:0] == 16'd0) begin
      fail("no candidate counted before the write-clear test");
    end
    write_register(REG_FCCH_COUNT, 32'h0);
    write_register(REG_CELL_COUNT, 32'hFFFF_FFFF);
    expect_register(REG_FCCH_COUNT, 32'hFFFF_FFFF, 32'd0, "FCCH_COUNT after a write");
    expect_register(REG_CELL_COUNT, 32'hFFFF_FFFF, 32'd0, "CELL_COUNT after a write");
    expect_register(REG_CAND_NEXT, 32'hFF, counts[0], "CAND_NEXT after clearing FCCH_COUNT");
    write_register(REG_RESOLVE, 32'hFFFF_FFFF);
    read_register(REG_RESOLVE, value);
    if (value[15:0] !== 16'd0 || value[27:16] !== resolve[27:16]) begin
      fail($sformatf("RESOLVE %h after a write, %h before", value, resolve));
    end
    if (parity_seen) begin
      expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after clearing");
    end
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS[0] after a write");
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_random = random_step(32'h1234_5678 ^ (seed * 32'h0001_0003));
    host_random = random_step(32'h8765_4321 ^ (seed * 32'h0003_0001));
    stream_random = random_step(32'h0BAD_F00D ^ (seed * 32'h0100_0001));
    frame_value = 22'h1000 + seed[9:0];
    for (int i = 0; i < REQUEST_SLOTS; i++) begin
      request_dropped[i] = 1'b0;
      request_core_resets[i] = 0;
      request_core_quiet[i] = 1'b1;
      request_taken_in_reset[i] = 1'b0;
    end

    // per-test defaults
    if (test_name == "hypotheses" || test_name == "aligned") begin
      rspack_percent = 70;
    end
    if (test_name == "settings") begin
      gap_percent = 10;
    end
    if (test_name == "workload") begin
      poll_cycles = 24;
    end
    if (test_name == "port" || test_name == "reset_core" || test_name == "reset_fabric"
        || test_name == "reset_both") begin
      rspack_percent = 60;
    end
    if ($value$plusargs("rspack_percent=%d", rspack_percent)) begin
      $display("pkt_rspack given %0d%% of the time", rspack_percent);
    end
    if (rspack_percent < 1) begin
      rspack_percent = 1;
    end
    if ($value$plusargs("gap_percent=%d", gap_percent)) begin
      $display("stream gaps %0d%% of the time", gap_percent);
    end
    case_name = test_name;
    if (test_name == "port") begin
      case_name = "hypotheses";
    end
    if ($value$plusargs("case=%s", case_name)) begin
      $display("scenario %s", case_name);
    end

    // minimum reset lengths
    #0.5;
    core_reset_length = $ceil(8.0 * fabric_period / core_period) * core_period;
    fabric_reset_length = 8.0 * fabric_period;
    $display("test %s seed %0d: core %0.3f ns, fabric %0.3f ns, phase %0.3f ns, resets %0.2f and %0.2f ns", test_name,
             seed, core_period, fabric_period, fabric_phase, core_reset_length, fabric_reset_length);

    // power-on reset
    // the reset runs hold their own pin, or both, for exactly the minimum length from the flops' start state
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_reset_edge_time = $realtime;
    fabric_reset_edge_time = $realtime;
    if (test_name == "reset_core") begin
      outputs_checked = 1'b1;
      #(core_reset_length);
      release_core();
      #(20.0 * fabric_period - core_reset_length);
      release_fabric();
    end else if (test_name == "reset_fabric") begin
      outputs_checked = 1'b1;
      #(fabric_reset_length);
      release_fabric();
      #(20.0 * fabric_period - fabric_reset_length);
      release_core();
    end else if (test_name == "reset_both") begin
      outputs_checked = 1'b1;
      #(fabric_reset_length);
      release_fabric();
      #(core_reset_length - fabric_reset_length);
      release_core();
    end else begin
      #(20.0 * fabric_period);
      if (seed % 2 == 0) begin
        release_core();
        #(random_between(0.0, 3.0 * fabric_period));
        release_fabric();
      end else begin
        release_fabric();
        #(random_between(0.0, 3.0 * fabric_period));
        release_core();
      end
    end
    @(negedge fabric_clk);
    outputs_checked = 1'b1;
    repeat (10) @(negedge fabric_clk);
    read_register(REG_RESOLVE, resolve_reset_value);
    resolve_lanes = resolve_reset_value[27:20];

    // every scenario test goes through one call of the case runner, because each call inlines the whole
    // runner into the compiled bench
    if (test_name == "workload" || test_name == "hypotheses" || test_name == "offset" || test_name == "aligned"
        || test_name == "late_booking" || test_name == "silence") begin
      case_list.push_back(test_name);
    end else if (test_name == "settings") begin
      case_list = '{"settings_shift0_low", "settings_shift0_high", "settings_shift3_low", "settings_shift3_high"};
    end else if (test_name == "candidates") begin
      case_list = '{"candidates_close", "candidates_cancel", "candidates_restart", "candidates_zero", "late_booking",
                    "silence", "quiet_after_fcch", "traffic_silence", "traffic_silence_low"};
    end else if (test_name == "quiet") begin
      case_list = '{"quiet_after_fcch", "traffic_silence", "traffic_silence_low"};
    end else if (test_name == "deferred_reset" || test_name == "opening") begin
      if (test_name == "deferred_reset") begin
        run_deferred_reset();
        @(negedge fabric_clk);
        pulse_resets(1'b1, 1'b0);
        repeat (10) @(negedge fabric_clk);
      end
      run_opening();
    end else if (test_name == "resolve_reset") begin
      run_resolve_reset();
    end else if (test_name == "reset_core") begin
      run_reset_sweep(RESET_CORE);
    end else if (test_name == "reset_fabric") begin
      run_reset_sweep(RESET_FABRIC);
    end else if (test_name == "reset_both") begin
      run_reset_sweep(RESET_BOTH);
      run_random_both();
    end else if (test_name == "port" && rspack_percent >= 100) begin
      fail("the port test holds pkt_rspack back, so it needs rspack_percent below 100");
    end else if (test_name == "port") begin
      watchdog_limit = 3.0e6;
      port_registers();
      port_cells();
    end else if (test_name != "deadline") begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    // the scan mode reset bypasses the synchronizers; the case after it runs in functional mode, because the
    // test enable also opens the decoder's step gate, which is its trellis registers' only enable
    if (test_name == "offset") begin
      @(negedge fabric_clk);
      scan_mode = 1'b1;
      pulse_resets(1'b1, 1'b0);
      repeat (4) @(negedge fabric_clk);
      scan_mode = 1'b0;
      if (scan_releases != 1) begin
        fail($sformatf("scan mode: %0d core releases checked, expected 1", scan_releases));
      end
      repeat (10) @(negedge fabric_clk);
    end
    run_case_list();
    if (test_name == "candidates") begin
      @(negedge fabric_clk);
      pulse_resets(1'b1, 1'b0);
      repeat (10) @(negedge fabric_clk);
      run_deferral_cancel();
      run_deferral_cancel_waiting();
    end
    if (test_name == "offset" || test_name == "deadline") begin
      if (test_name == "offset") begin
        @(negedge fabric_clk);
        pulse_resets(1'b1, 1'b0);
        repeat (10) @(negedge fabric_clk);
      end
      run_deadline();
    end

    wait_idle();
    repeat (20) @(negedge fabric_clk);
    if (queued_count != answer_index) begin
      fail($sformatf("%0d requests never answered", queued_count - answer_index));
    end
    $display("test %s: %0d requests (%0d with words taken in a core reset), %0d reset trials, %0d cells read",
             test_name, queued_count, taken_in_reset_count, trials_run, cells_total);
    $display("test %s: %0d beats in %0d core cycles of offer", test_name, beats_transferred, offer_cycles);
    if (8 * beats_transferred > offer_cycles + 32 * (offer_starts + core_reset_count)) begin
      fail($sformatf("%0d beats taken in %0d core cycles, more than one per eight", beats_transferred, offer_cycles));
    end
    finish_run();
  end

endmodule
