`timescale 1ns/1ps

// second bench of chlorite_cse: the resolution of candidates whose tone sums need the scheduler's scaling, and core
// resets while the soft values flow to the decoder
//   +test=strong      case candidates_strong: an FCCH and SCH on each ARFCN at amplitudes of 95 to 127, whose im_sum
//                     lies beyond 22 bits signed while re_sum lies inside them; every cell, every candidate log entry
//                     and the counts are compared with the reference model
//   +test=soft_reset  case resolve_reset: the stream stands after the first capture, the first trial measures the
//                     rise of irq for its job, and each later trial resets the core 10, 40 or 70 cycles before the
//                     last soft value (51 cycles before the result, Specification, Decoding); after each reset the
//                     rest of the stream must give the model's cells and the first trial's cells and RESOLVE
// the host sends one request at a time and acknowledges every response word at once; frame_strobe stays low
module chlorite_cse_resolve_tb;

  localparam int STREAM_DEPTH = 1 << 15;
  localparam int LIST_DEPTH = 64;
  localparam int RESPONSE_WORDS = 16;
  localparam int RESPONSE_TIMEOUT = 20000;
  localparam int POLL_CYCLES = 64;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_CELL_READ = 4'd3;
  localparam logic [3:0] OP_CAND_READ = 4'd4;

  localparam logic [15:0] REG_ENABLE = 16'h01;
  localparam logic [15:0] REG_DETECT = 16'h02;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h03;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h04;
  localparam logic [15:0] REG_RINGS = 16'h06;
  localparam logic [15:0] REG_FCCH_COUNT = 16'h07;
  localparam logic [15:0] REG_RESOLVE = 16'h0A;
  localparam logic [15:0] REG_CAND_NEXT = 16'h0B;

  localparam logic [47:0]  LIST_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [127:0] BEAT_UNSET = 128'hC3C3_5A5A_F0F0_0F0F_9696_6969_A5A5_3C3C;
  localparam int           SOFT_TO_RESULT = 51;
  localparam int           SOFT_VALUES = 78;
  localparam int           JOB_CYCLES = 2800;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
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
  logic         pkt_rspack = 1'b1;
  logic         irq;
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
    .frame_strobe (1'b0),
    .frame_number (22'd0),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  int protocol_violations;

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
    .length_exempt (1'b0),
    .violations    (protocol_violations)
  );

  // clocks: the core period from +period_ns, the fabric period of the design description
  real core_period = 6.667;
  real fabric_period = 15.15;
  real core_reset_length;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 6.667;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // verdict
  string test_name;
  int    failures = 0;
  logic  finished = 1'b0;
  real   watchdog_limit = 3.0e6;

  task automatic fail(input string message);
    if (!finished) begin
      failures = failures + 1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (failures >= 20) begin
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
        $display("BENCH FAIL %0d failures, %0d protocol violations", failures, protocol_violations);
      end
      $finish;
    end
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

  // core resets: core_rst_n low for the minimum length, whole core cycles covering eight fabric cycles
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(core_reset_length);
    core_rst_n = 1'b1;
    repeat (10) @(negedge fabric_clk);
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && (^{chan_ready, irq}) === 1'bx) begin
      fail($sformatf("core output unknown: chan_ready %b irq %b", chan_ready, irq));
    end
  end

  // stream driver; the beat index restarts after each core reset, so the bench restarts the case's stream then
  logic [127:0] stream_memory [0:STREAM_DEPTH-1];
  int           stream_next = 0;
  int           stream_limit = 0;
  int           core_cycle = 0;
  int           irq_rise_cycle = 0;
  logic         irq_before = 1'b0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (irq === 1'b1 && !irq_before) begin
      irq_rise_cycle = core_cycle;
    end
    irq_before = (irq === 1'b1);
    if (chan_valid && chan_ready) begin
      stream_next = stream_next + 1;
    end
    if (chan_valid && !chan_ready) begin
      chan_valid <= 1'b1;
    end else if (stream_next < stream_limit) begin
      chan_valid <= 1'b1;
      chan_data <= stream_memory[stream_next];
    end else begin
      chan_valid <= 1'b0;
      chan_data <= 128'd0;
    end
  end

  task automatic restart_stream();
    if (chan_valid) begin
      fail("stream restarted with a beat still offered");
    end
    stream_next = 0;
    stream_limit = 0;
  endtask

  // host: one request at a time; a response word is taken in every cycle in which pkt_rspval is 1
  logic [31:0] request_word [0:RESPONSE_WORDS-1];
  logic [31:0] response_word [0:RESPONSE_WORDS-1];
  int          response_length;

  function automatic logic [31:0] header_word(input logic [3:0] opcode, input int length, input logic [15:0] address);
    return {opcode, length[3:0], 8'h00, address};
  endfunction

  function automatic int answer_words(input logic [31:0] header);
    case (header[31:28])
      OP_READ: return 1 + header[27:24];
      OP_CELL_READ, OP_CAND_READ: return 1 + 2 * header[27:24];
      default: return 1;
    endcase
  endfunction

  // the driver offers the words of request_word[0:send_length-1] and takes every response word into
  // response_word; a task starts a request at a falling edge and waits for the response's last word
  int   send_length = 0;
  int   send_position = 0;
  logic response_done = 1'b0;

  always @(posedge fabric_clk) begin
    if (pkt_cmdval && pkt_cmdack) begin
      send_position = send_position + 1;
    end
    if (send_position < send_length) begin
      pkt_cmdval <= 1'b1;
      pkt_cmddata <= request_word[send_position];
      pkt_cmdeop <= (send_position == send_length - 1);
    end else begin
      pkt_cmdval <= 1'b0;
      pkt_cmdeop <= 1'b0;
      pkt_cmddata <= 32'd0;
    end
    if (pkt_rspval && pkt_rspack) begin
      if (response_length < RESPONSE_WORDS) begin
        response_word[response_length] = pkt_rspdata;
      end
      response_length = response_length + 1;
      if (pkt_rspeop) begin
        response_done = 1'b1;
      end
    end
  end

  task automatic transact(input int length);
    int waited;

    @(negedge fabric_clk);
    response_length = 0;
    response_done = 1'b0;
    send_position = 0;
    send_length = length;
    waited = 0;
    while (!response_done) begin
      @(negedge fabric_clk);
      waited = waited + 1;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("request %h: no complete response in %0d fabric cycles", request_word[0], waited));
        finish_run();
      end
    end
    send_length = 0;
    if (response_length != answer_words(request_word[0])) begin
      fail($sformatf("request %h: response of %0d words, expected %0d", request_word[0], response_length,
                     answer_words(request_word[0])));
    end
    if (response_word[0][31:24] !== request_word[0][31:24] || response_word[0][3:0] !== 4'd0) begin
      fail($sformatf("request %h: status word %h, expected the opcode and length echoed with status OK",
                     request_word[0], response_word[0]));
    end
  endtask

  logic [31:0] read_value [0:3];

  task automatic read_registers(input logic [15:0] address, input int count);
    request_word[0] = header_word(OP_READ, count, address);
    transact(1);
    for (int i = 0; i < count && i < 4; i++) begin
      read_value[i] = response_word[1 + i];
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    request_word[0] = header_word(OP_WRITE, 1, address);
    request_word[1] = value;
    transact(2);
  endtask

  // case files of the reference model: case.hex gives beats, candidates, deferrals, cells, parity failures and
  // the mask of the figures to compare; setup.hex, expect.hex and cand.hex end with a line of all ones
  logic [31:0] case_info [0:5];
  logic [47:0] setup_list [0:LIST_DEPTH-1];
  logic [47:0] expect_cell [0:LIST_DEPTH-1];
  logic [47:0] expect_candidate [0:LIST_DEPTH-1];
  logic        candidate_taken [0:LIST_DEPTH-1];
  int          case_beats;
  int          setup_total;
  int          cell_total;
  int          candidate_total;
  string       case_name;

  function automatic int list_end(input logic [47:0] list [0:LIST_DEPTH-1]);
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (list[i] === LIST_END) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic load_case(input string name);
    string base;

    case_name = name;
    base = {"tests/cases/", name, "/"};
    for (int i = 0; i < 6; i++) begin
      case_info[i] = 32'hxxxx_xxxx;
    end
    for (int i = 0; i < LIST_DEPTH; i++) begin
      setup_list[i] = 48'hx;
      expect_cell[i] = 48'hx;
      expect_candidate[i] = 48'hx;
    end
    $readmemh({base, "case.hex"}, case_info);
    $readmemh({base, "setup.hex"}, setup_list);
    $readmemh({base, "expect.hex"}, expect_cell);
    $readmemh({base, "cand.hex"}, expect_candidate);
    if ((^case_info[5]) === 1'bx) begin
      fail($sformatf("%scase.hex is missing or has fewer than six lines", base));
      finish_run();
    end
    case_beats = case_info[0];
    setup_total = list_end(setup_list);
    cell_total = list_end(expect_cell);
    candidate_total = list_end(expect_candidate);
    if (case_beats <= 0 || case_beats > STREAM_DEPTH || setup_total < 0 || cell_total < 0 || candidate_total < 0) begin
      fail($sformatf("case %s: %0d beats, list ends at %0d %0d %0d", name, case_beats, setup_total, cell_total,
                     candidate_total));
      finish_run();
    end
    stream_memory[case_beats - 1] = BEAT_UNSET;
    $readmemh({base, "stream.hex"}, stream_memory, 0, case_beats - 1);
    if (stream_memory[case_beats - 1] === BEAT_UNSET) begin
      fail($sformatf("%sstream.hex has fewer than %0d beats", base, case_beats));
      finish_run();
    end
    $display("case %s: %0d beats, %0d setup writes, %0d cells, %0d candidates", name, case_beats, setup_total,
             cell_total, candidate_total);
  endtask

  // setup writes, read back, then every interrupt enabled
  task automatic apply_setup();
    logic [31:0] mask;

    for (int i = 0; i < setup_total; i++) begin
      write_register(setup_list[i][47:32], setup_list[i][31:0]);
    end
    for (int i = 0; i < setup_total; i++) begin
      mask = (setup_list[i][47:32] == REG_ENABLE) ? 32'h0000_00FF :
             (setup_list[i][47:32] == REG_DETECT) ? 32'h0000_FFF3 : 32'd0;
      read_registers(setup_list[i][47:32], 1);
      if (mask != 32'd0 && ((read_value[0] ^ setup_list[i][31:0]) & mask) != 32'd0) begin
        fail($sformatf("register %h reads %h after the write of %h", setup_list[i][47:32], read_value[0],
                       setup_list[i][31:0]));
      end
    end
    write_register(REG_IRQ_ENABLE, 32'h7);
  endtask

  // cells: arfcn, BSIC and FN always, the peak h where mask bit 4 says so, in the model's order where bit 5 does
  logic [47:0] cell_seen [0:LIST_DEPTH-1];
  logic        cell_taken [0:LIST_DEPTH-1];
  int          cells_read;
  logic        parity_seen;

  function automatic string describe(input logic [47:0] record);
    return $sformatf("arfcn %0d bsic %0d fn %0d log %0d h %0d bin %0d", record[47:45], record[44:39], record[38:17],
                     record[16:9], record[8:3], record[2:0]);
  endfunction

  task automatic check_cell(input logic [47:0] record);
    logic [47:0] mask;
    int          found;

    mask = {3'b111, 6'h3F, 22'h3F_FFFF, 8'h00, (case_info[5][4] ? 6'h3F : 6'h00), 3'b000};
    found = -1;
    for (int j = 0; j < cell_total && found < 0; j++) begin
      if (!cell_taken[j] && ((record ^ expect_cell[j]) & mask) == 48'd0 && (!case_info[5][5] || j == cells_read)) begin
        found = j;
      end
    end
    $display("cell %0d: %s", cells_read, describe(record));
    if (found < 0) begin
      fail($sformatf("case %s: cell %0d (%s) is not the model's next cell", case_name, cells_read, describe(record)));
    end else begin
      cell_taken[found] = 1'b1;
    end
    if (cells_read < LIST_DEPTH) begin
      cell_seen[cells_read] = record;
    end
    cells_read = cells_read + 1;
  endtask

  task automatic serve_queue();
    int queued;
    int length;
    int count;

    read_registers(REG_IRQ_STATUS, 2);
    queued = read_value[1][8:0];
    if (read_value[0][1]) begin
      fail("cell queue overflow");
    end
    if (read_value[0][2]) begin
      parity_seen = 1'b1;
      write_register(REG_IRQ_STATUS, 32'h4);
    end
    while (queued > 0) begin
      length = (queued < 7) ? queued : 7;
      request_word[0] = header_word(OP_CELL_READ, length, 16'h0000);
      transact(1);
      count = response_word[0][23:16];
      if (count != length) begin
        fail($sformatf("CELL_READ of %0d with %0d queued returned %0d", length, queued, count));
        queued = 0;
      end else begin
        for (int i = 0; i < count; i++) begin
          if (response_word[2 + 2 * i][31:16] !== 16'd0) begin
            fail($sformatf("cell word %h has upper bits", response_word[2 + 2 * i]));
          end
          check_cell({response_word[2 + 2 * i][15:0], response_word[1 + 2 * i]});
        end
        queued = queued - count;
      end
    end
  endtask

  task automatic stream_and_serve(input int limit);
    int waited;

    stream_limit = limit;
    while (stream_next < limit) begin
      waited = 0;
      while (waited < POLL_CYCLES && irq !== 1'b1) begin
        @(negedge fabric_clk);
        waited = waited + 1;
      end
      serve_queue();
    end
  endtask

  // the rings are idle in three polls 150 fabric cycles apart, then the queue is served once more
  task automatic drain();
    int idle_polls;
    int polls;

    idle_polls = 0;
    polls = 0;
    while (idle_polls < 3) begin
      repeat (150) @(negedge fabric_clk);
      serve_queue();
      read_registers(REG_RINGS, 1);
      idle_polls = (read_value[0][5:0] == 6'd0) ? idle_polls + 1 : 0;
      polls = polls + 1;
      if (polls > 2000) begin
        fail($sformatf("rings still busy (RINGS %h) long after the stream ended", read_value[0]));
        finish_run();
      end
    end
    serve_queue();
    repeat (10) @(negedge fabric_clk);
    if (irq !== 1'b0) begin
      fail("irq high after the queue was emptied and the parity status cleared");
    end
  endtask

  // candidate log: arfcn and centre beat exact, the coarse frequency within 2 units of the model's rounded angle,
  // except where bit 0 of the expected entry marks two zero sums
  task automatic check_candidate_log(input int candidates);
    logic [47:0] entry;
    logic [47:0] wanted;
    logic [15:0] difference;
    int          length;
    int          found;

    for (int j = 0; j < candidate_total; j++) begin
      candidate_taken[j] = 1'b0;
    end
    for (int first = 0; first < candidates; first = first + 7) begin
      length = (candidates - first < 7) ? candidates - first : 7;
      request_word[0] = header_word(OP_CAND_READ, length, first[15:0]);
      transact(1);
      for (int i = 0; i < length; i++) begin
        entry = {response_word[2 + 2 * i][15:0], response_word[1 + 2 * i]};
        found = -1;
        for (int j = 0; j < candidate_total && found < 0; j++) begin
          wanted = expect_candidate[j];
          difference = entry[44:29] - wanted[44:29];
          if (!candidate_taken[j] && entry[47:45] == wanted[47:45] && entry[28:13] == wanted[28:13]
              && (wanted[0] || difference <= 16'd2 || difference >= 16'hFFFE)) begin
            found = j;
          end
        end
        $display("candidate %0d: arfcn %0d coarse %0d centre %0d", first + i, entry[47:45], entry[44:29],
                 entry[28:13]);
        if (found < 0) begin
          fail($sformatf("case %s: candidate log entry %0d (arfcn %0d coarse %0d centre %0d) matches no expected one",
                         case_name, first + i, entry[47:45], entry[44:29], entry[28:13]));
        end else begin
          candidate_taken[found] = 1'b1;
        end
      end
    end
    for (int j = 0; j < candidate_total; j++) begin
      if (!candidate_taken[j]) begin
        wanted = expect_candidate[j];
        fail($sformatf("case %s: expected candidate %0d (arfcn %0d coarse %0d centre %0d) not in the log", case_name,
                       j, wanted[47:45], wanted[44:29], wanted[28:13]));
      end
    end
  endtask

  // counts as the mask gives them, every expected cell read, and the candidate log
  task automatic check_counts();
    int candidates;
    int deferrals;
    int queued_total;
    int parity;

    read_registers(REG_FCCH_COUNT, 2);
    candidates = read_value[0][15:0];
    deferrals = read_value[0][31:16];
    queued_total = read_value[1][15:0];
    parity = read_value[1][31:16];
    $display("case %s: candidates %0d deferrals %0d cells %0d (read %0d) parity failures %0d", case_name, candidates,
             deferrals, queued_total, cells_read, parity);
    if (case_info[5][0] && candidates != case_info[1]) begin
      fail($sformatf("case %s: %0d candidates, expected %0d", case_name, candidates, case_info[1]));
    end
    if (case_info[5][1] && deferrals != case_info[2]) begin
      fail($sformatf("case %s: %0d deferrals, expected %0d", case_name, deferrals, case_info[2]));
    end
    if (case_info[5][2] && (queued_total != case_info[3] || cells_read != case_info[3])) begin
      fail($sformatf("case %s: %0d cells queued and %0d read, expected %0d", case_name, queued_total, cells_read,
                     case_info[3]));
    end
    if (case_info[5][3] && parity != case_info[4]) begin
      fail($sformatf("case %s: %0d parity failures, expected %0d", case_name, parity, case_info[4]));
    end
    if ((parity > 0) != parity_seen) begin
      fail($sformatf("case %s: %0d parity failures counted, IRQ_STATUS[2] seen %b", case_name, parity, parity_seen));
    end
    if (case_info[5][2]) begin
      for (int j = 0; j < cell_total; j++) begin
        if (!cell_taken[j]) begin
          fail($sformatf("case %s: expected cell %0d never read: %s", case_name, j, describe(expect_cell[j])));
        end
      end
    end
    read_registers(REG_CAND_NEXT, 1);
    if (read_value[0][7:0] != candidates[7:0]) begin
      fail($sformatf("case %s: CAND_NEXT %0d after %0d candidates", case_name, read_value[0][7:0], candidates));
    end
    if (case_info[5][0]) begin
      check_candidate_log(candidates);
    end
  endtask

  // the case from a core reset, with the queue served while the stream runs: the whole stream, or the rest of it
  // from the beat where it stands
  task automatic run_case(input logic from_start, output logic [31:0] resolve);
    cells_read = 0;
    parity_seen = 1'b0;
    for (int j = 0; j < LIST_DEPTH; j++) begin
      cell_taken[j] = 1'b0;
    end
    watchdog_limit = $realtime + case_beats * core_period * 16.0 + 3.0e6;
    if (from_start) begin
      restart_stream();
    end
    apply_setup();
    stream_and_serve(case_beats);
    drain();
    check_counts();
    read_registers(REG_RESOLVE, 1);
    resolve = read_value[0];
    $display("case %s: RESOLVE %h, %0d cycles", case_name, resolve, resolve[15:0]);
    if (cells_read > 0 && resolve[15:0] == 16'd0) begin
      fail($sformatf("case %s: RESOLVE %h after %0d cells", case_name, resolve, cells_read));
    end
  endtask

  // core resets while the first job's soft values flow to the decoder
  task automatic run_soft_reset();
    logic [31:0] reference_resolve;
    logic [31:0] resolve;
    logic [47:0] reference_cells [0:LIST_DEPTH-1];
    int          reference_count;
    logic [31:0] stand_list [0:1];
    int          stand_beat;
    int          stand_cycle;
    int          result_cycles;
    int          delay;
    int          soft_before [0:2];

    soft_before = '{10, 40, 70};
    load_case("resolve_reset");
    stand_list[0] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/resolve_reset/reset.hex", stand_list);
    stand_beat = stand_list[0];
    if (stand_beat <= 0 || stand_beat >= case_beats) begin
      fail($sformatf("reset.hex gives beat %0d, the stream has %0d", stand_beat, case_beats));
      finish_run();
    end
    result_cycles = 0;
    reference_count = 0;
    reference_resolve = 32'd0;

    for (int trial = 0; trial < 4; trial++) begin
      if (trial > 0) begin
        pulse_core_reset();
      end
      watchdog_limit = $realtime + 2.0 * case_beats * core_period * 16.0 + 3.0e6;
      restart_stream();
      apply_setup();
      stream_limit = stand_beat;
      while (stream_next < stand_beat) begin
        @(posedge core_clk);
      end
      stand_cycle = core_cycle;
      if (trial == 0) begin
        // the first job's result, as the rise of irq with the stream standing
        delay = 0;
        while (delay < 2 * JOB_CYCLES && !(irq === 1'b1 && irq_rise_cycle > stand_cycle)) begin
          @(posedge core_clk);
          delay = delay + 1;
        end
        if (irq !== 1'b1 || irq_rise_cycle <= stand_cycle) begin
          fail($sformatf("trial 0: no result of the first job within %0d cycles after its capture", delay));
          finish_run();
        end
        result_cycles = irq_rise_cycle - stand_cycle;
        $display("trial 0: the first job's result at irq %0d cycles after the last beat of its capture",
                 result_cycles);
        if (result_cycles - SOFT_TO_RESULT - SOFT_VALUES < JOB_CYCLES / 2) begin
          fail($sformatf("trial 0: a result %0d cycles after the capture leaves no soft values to reset in",
                         result_cycles));
          finish_run();
        end
        #(core_period * 0.3);
      end else begin
        delay = result_cycles - SOFT_TO_RESULT - soft_before[trial - 1];
        repeat (delay) @(posedge core_clk);
        if (irq !== 1'b0) begin
          fail($sformatf("trial %0d: irq high %0d cycles after the capture, before the last soft value", trial,
                         delay));
        end
        #(core_period * (0.1 + 0.25 * trial));
        $display("trial %0d: core reset %0d cycles before the last soft value, %0d after the capture", trial,
                 soft_before[trial - 1], delay);
      end
      pulse_core_reset();

      // the beats after the stand make the cells of the case
      run_case(1'b0, resolve);
      if (trial == 0) begin
        reference_count = cells_read;
        for (int i = 0; i < cells_read && i < LIST_DEPTH; i++) begin
          reference_cells[i] = cell_seen[i];
        end
        reference_resolve = resolve;
      end else begin
        if (cells_read != reference_count) begin
          fail($sformatf("trial %0d: %0d cells, %0d in trial 0", trial, cells_read, reference_count));
        end
        for (int i = 0; i < cells_read && i < reference_count && i < LIST_DEPTH; i++) begin
          if (cell_seen[i] !== reference_cells[i]) begin
            fail($sformatf("trial %0d: cell %0d is %s, in trial 0 %s", trial, i, describe(cell_seen[i]),
                           describe(reference_cells[i])));
          end
        end
        if (resolve !== reference_resolve) begin
          fail($sformatf("trial %0d: RESOLVE %h, in trial 0 %h", trial, resolve, reference_resolve));
        end
      end
    end
  endtask

  // main sequence: both resets at their minimum lengths from power-on, the core released first
  initial begin
    logic [31:0] resolve;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    #0.5;
    core_reset_length = $ceil(8.0 * fabric_period / core_period) * core_period;
    $display("test %s: core %0.3f ns, fabric %0.3f ns, core reset %0.2f ns", test_name, core_period, fabric_period,
             core_reset_length);
    #(20.0 * fabric_period);
    core_rst_n = 1'b1;
    #(fabric_period * 1.3);
    fabric_rst_n = 1'b1;
    repeat (10) @(negedge fabric_clk);

    if (test_name == "strong") begin
      load_case("candidates_strong");
      run_case(1'b1, resolve);
    end else if (test_name == "soft_reset") begin
      run_soft_reset();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    finish_run();
  end

endmodule
