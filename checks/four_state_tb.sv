`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 6.667;
  localparam real FABRIC_PERIOD = 15.15;
  localparam real FABRIC_PHASE = 2.9;
  localparam real CORE_RESET_LENGTH = 127.84;
  localparam real FABRIC_RESET_LENGTH = 121.2;
  localparam int TONE_BEATS = 200;
  localparam int NOISE_BEATS = 100;
  localparam int FRAME_CYCLES = 1000;
  localparam int RUN_CYCLES = 6000;
  localparam int RESPONSE_TIMEOUT = 2000;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         chan_valid;
  logic         chan_ready;
  logic [127:0] chan_data;
  logic         pkt_cmdval;
  logic         pkt_cmdeop;
  logic [31:0]  pkt_cmddata;
  logic         pkt_cmdack;
  logic         pkt_rspval;
  logic         pkt_rspeop;
  logic [31:0]  pkt_rspdata;
  logic         pkt_rspack;
  logic         frame_strobe;
  logic [21:0]  frame_number;
  logic         irq;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  chlorite_cse dut (.*);

  logic        core_checking = 1'b0;
  logic        fabric_checking = 1'b0;
  int          checks = 0;
  int          core_cycles = 0;
  int          beats = 0;
  int          responses = 0;
  int          response_position = 0;
  logic [31:0] response [16];
  logic [31:0] request [16];
  logic [31:0] candidates_logged;
  int          known_words;
  logic [127:0] beat;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    $finish;
  endtask

  initial begin
    #(2 * RUN_CYCLES * CORE_PERIOD);
    fail($sformatf("time-out at %0.3f ns", $realtime));
  end

  // clocks, asynchronous
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // control outputs on every edge of either clock
  always @(core_clk or fabric_clk) begin
    if (core_checking) begin
      checks++;
      if ($isunknown(chan_ready)) begin
        fail($sformatf("chan_ready is %b at %0.3f ns", chan_ready, $realtime));
      end
      if ($isunknown(irq)) begin
        fail($sformatf("irq is %b at %0.3f ns", irq, $realtime));
      end
    end
    if (fabric_checking) begin
      checks++;
      if ($isunknown(pkt_cmdack)) begin
        fail($sformatf("pkt_cmdack is %b at %0.3f ns", pkt_cmdack, $realtime));
      end
      if ($isunknown(pkt_rspval)) begin
        fail($sformatf("pkt_rspval is %b at %0.3f ns", pkt_rspval, $realtime));
      end
      if ($isunknown(pkt_rspeop)) begin
        fail($sformatf("pkt_rspeop is %b at %0.3f ns", pkt_rspeop, $realtime));
      end
      if (pkt_rspval && $isunknown(pkt_rspdata)) begin
        fail($sformatf("pkt_rspdata is %h with pkt_rspval 1 at %0.3f ns", pkt_rspdata, $realtime));
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
    end
  end

  // response words
  always @(posedge fabric_clk) begin
    if (fabric_checking && pkt_rspval && pkt_rspack) begin
      response[response_position] = pkt_rspdata;
      response_position++;
      if (pkt_rspeop) begin
        response_position = 0;
        responses++;
      end
    end
  end

  // frame strobe every thousand cycles; frame_number is unread between strobes
  initial begin
    frame_strobe = 1'b0;
    frame_number = 'x;
    wait (core_checking);
    forever begin
      repeat (FRAME_CYCLES - 1) @(posedge core_clk);
      frame_strobe <= 1'b1;
      frame_number <= 22'(core_cycles / FRAME_CYCLES);
      @(posedge core_clk);
      frame_strobe <= 1'b0;
      frame_number <= 'x;
    end
  end

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] length,
                                         input logic [15:0] address);
    return {opcode, length, 8'd0, address};
  endfunction

  task automatic transact(input int words);
    int answered;
    int waited;
    answered = responses;
    for (int position = 0; position < words; position++) begin
      pkt_cmdval <= 1'b1;
      pkt_cmdeop <= (position == words - 1);
      pkt_cmddata <= request[position];
      @(posedge fabric_clk);
      while (!pkt_cmdack) @(posedge fabric_clk);
    end
    pkt_cmdval <= 1'b0;
    pkt_cmdeop <= 1'b0;
    pkt_cmddata <= 32'd0;
    waited = 0;
    while (responses == answered) begin
      @(posedge fabric_clk);
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("no response to request %h at %0.3f ns", request[0], $realtime));
      end
    end
    if (response[0][3:0] != 4'd0) begin
      fail($sformatf("request %h answered with status %0d", request[0], response[0][3:0]));
    end
  endtask

  // stream, data unknown whenever chan_valid is 0
  task automatic send_beat(input logic [127:0] beat);
    chan_valid <= 1'b1;
    chan_data <= beat;
    @(posedge core_clk);
    while (!chan_ready) @(posedge core_clk);
    chan_valid <= 1'b0;
    chan_data <= 'x;
    beats++;
    repeat (3) @(posedge core_clk);
  endtask

  // a quarter turn per symbol is an eighth of a turn per beat
  function automatic logic [15:0] tone_sample(input int index);
    case (index % 8)
      0: return {8'sd0, 8'sd90};
      1: return {8'sd64, 8'sd64};
      2: return {8'sd90, 8'sd0};
      3: return {8'sd64, -8'sd64};
      4: return {8'sd0, -8'sd90};
      5: return {-8'sd64, -8'sd64};
      6: return {-8'sd90, 8'sd0};
      default: return {-8'sd64, 8'sd64};
    endcase
  endfunction

  function automatic logic [127:0] noise_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    chan_valid = 1'b0;
    chan_data = 'x;
    pkt_cmdval = 1'b0;
    pkt_cmdeop = 1'b0;
    pkt_cmddata = 32'd0;
    pkt_rspack = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;

    // the kit's models must leave every SRAM word unknown
    #0.1;
    known_words = 0;
    for (int word = 0; word < 256; word++) begin
      known_words += (dut.u_ring0.macro_32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {32{1'bx}});
      known_words += (dut.u_ring1.macro_32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {32{1'bx}});
      known_words += (dut.u_ring2.macro_32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {32{1'bx}});
      known_words += (dut.u_ring3.macro_32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {32{1'bx}});
      known_words += (dut.u_ring4.macro_32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {32{1'bx}});
      known_words += (dut.u_ring5.macro_32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {32{1'bx}});
      known_words += (dut.u_cand_ram.macro_48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {48{1'bx}});
      known_words += (dut.u_cell_ram.macro_48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== {48{1'bx}});
    end
    if (known_words != 0) begin
      fail($sformatf("%0d SRAM words are not unknown at time zero", known_words));
    end
    $display("SRAM words unknown at time zero: %0d of %0d", 8 * 256, 8 * 256);

    // both resets at their minimum lengths, with the clocks running and every flop unknown
    #20;
    if (!$isunknown(chan_ready) || !$isunknown(pkt_cmdack)) begin
      fail("outputs are known before the first reset, so the flops did not start unknown");
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_LENGTH);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        #(FABRIC_RESET_LENGTH);
        fabric_rst_n = 1'b1;
        fabric_checking = 1'b1;
      end
    join
    repeat (20) @(posedge fabric_clk);

    // enable every ARFCN and every interrupt
    request[0] = header(4'd2, 4'd3, 16'h0001);
    request[1] = 32'h000000ff;
    request[2] = 32'h00008081;
    request[3] = 32'h00000007;
    transact(4);

    // a tone on ARFCN 0, noise elsewhere, with a register read in the middle
    @(posedge core_clk);
    fork
      begin
        for (int index = 0; index < TONE_BEATS; index++) begin
          beat = noise_beat();
          beat[15:0] = tone_sample(index);
          send_beat(beat);
        end
        for (int index = 0; index < NOISE_BEATS; index++) begin
          send_beat(noise_beat());
        end
      end
      begin
        repeat (200) @(posedge fabric_clk);
        request[0] = header(4'd1, 4'd1, 16'h0000);
        transact(1);
        $display("ID %h", response[1]);
      end
    join
    repeat (400) @(posedge core_clk);

    // every register, the logged candidates and an empty cell queue
    @(posedge fabric_clk);
    request[0] = header(4'd1, 4'd12, 16'h0000);
    transact(1);
    for (int address = 0; address < 12; address++) begin
      $display("register 0x%02h: %h", 8'(address), response[1 + address]);
    end
    candidates_logged = response[12];

    // only written log entries, because an entry never written has undefined contents
    if (candidates_logged != 0) begin
      request[0] = header(4'd4, 4'(candidates_logged > 7 ? 7 : candidates_logged), 16'h0000);
      transact(1);
      $display("candidate log entry 0: %h%h", response[2][15:0], response[1]);
    end
    request[0] = header(4'd3, 4'd2, 16'h0000);
    transact(1);
    $display("CELL_READ status %h", response[0]);

    while (core_cycles < RUN_CYCLES) @(posedge core_clk);
    $display("PASS no unknown control output in %0d core cycles after reset (checks %0d, beats %0d, responses %0d, candidates logged %0d)",
             core_cycles, checks, beats, responses, candidates_logged);
    $finish;
  end

endmodule
