`timescale 1ns/1ps

module sram_select_tb;

  localparam int MACROS = 8;
  localparam int WORDS = 256;
  localparam int OPERATION_CYCLES = 300;
  localparam int EVENT_CYCLES = 1200;
  localparam int FORCED_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trk_valid = 1'b0;
  logic         trk_sof = 1'b0;
  logic         trk_eof = 1'b0;
  logic [7:0]   trk_tag = 8'h3c;
  logic [95:0]  trk_data = '0;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         dec_valid;
  logic         dec_first;
  logic [63:0]  dec_data;
  logic         ring_out;
  logic         ring_busy;
  logic [7:0]   scan_out;

  always #6.25 clk = ~clk;
  always #50.0 ring_clk = ~ring_clk;

  becard_vtp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_valid    (trk_valid),
    .trk_sof      (trk_sof),
    .trk_eof      (trk_eof),
    .trk_tag      (trk_tag),
    .trk_data     (trk_data),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_data     (dec_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .ring_busy    (ring_busy),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // macro pins and wrapper requests, track store 0 to 3, candidate store 4 to 7
  logic [MACROS-1:0] csb0;
  logic [MACROS-1:0] csb1;
  logic [MACROS-1:0] request0;
  logic [MACROS-1:0] request1;

  // random requests standing in for the state that scan shift leaves in the enable flops
  bit forcing = 1'b0;

  `define SRAM_PROBE(store, index, slot) \
    logic        en0_``index = 1'b0; \
    logic        we0_``index = 1'b0; \
    logic        en1_``index = 1'b0; \
    logic [7:0]  addr0_``index = '0; \
    logic [7:0]  addr1_``index = '0; \
    logic [31:0] wdata_``index = '0; \
    logic [3:0]  wmask_``index = '0; \
    assign csb0[index] = dut.store.g_slice[slot].u_sram.u_macro.csb0; \
    assign csb1[index] = dut.store.g_slice[slot].u_sram.u_macro.csb1; \
    assign request0[index] = dut.store.g_slice[slot].u_sram.p0_en; \
    assign request1[index] = dut.store.g_slice[slot].u_sram.p1_en; \
    always @(negedge clk) begin \
      en0_``index = 1'($urandom()); \
      we0_``index = 1'($urandom()); \
      en1_``index = 1'($urandom()); \
      addr0_``index = 8'($urandom()); \
      addr1_``index = 8'($urandom()); \
      wdata_``index = $urandom(); \
      wmask_``index = 4'($urandom()) | 4'b0001; \
    end \
    always @(forcing) begin \
      if (forcing) begin \
        force dut.store.g_slice[slot].u_sram.p0_en = en0_``index; \
        force dut.store.g_slice[slot].u_sram.p0_we = we0_``index; \
        force dut.store.g_slice[slot].u_sram.p0_addr = addr0_``index; \
        force dut.store.g_slice[slot].u_sram.p0_wdata = wdata_``index; \
        force dut.store.g_slice[slot].u_sram.p0_wmask = wmask_``index; \
        force dut.store.g_slice[slot].u_sram.p1_en = en1_``index; \
        force dut.store.g_slice[slot].u_sram.p1_addr = addr1_``index; \
      end else begin \
        release dut.store.g_slice[slot].u_sram.p0_en; \
        release dut.store.g_slice[slot].u_sram.p0_we; \
        release dut.store.g_slice[slot].u_sram.p0_addr; \
        release dut.store.g_slice[slot].u_sram.p0_wdata; \
        release dut.store.g_slice[slot].u_sram.p0_wmask; \
        release dut.store.g_slice[slot].u_sram.p1_en; \
        release dut.store.g_slice[slot].u_sram.p1_addr; \
      end \
    end

  `SRAM_PROBE(u_track_store, 0, 0)
  `SRAM_PROBE(u_track_store, 1, 1)
  `SRAM_PROBE(u_track_store, 2, 2)
  `SRAM_PROBE(u_track_store, 3, 3)
  `SRAM_PROBE(u_cand_store, 4, 0)
  `SRAM_PROBE(u_cand_store, 5, 1)
  `SRAM_PROBE(u_cand_store, 6, 2)
  `SRAM_PROBE(u_cand_store, 7, 3)

  // memory contents
  logic [31:0] contents [MACROS][WORDS];

  `define SRAM_WORD(store, slot, address) dut.store.g_slice[slot].u_sram.u_macro.mem[address]

  function automatic logic [31:0] memory_word(int macro, int address);
    case (macro)
      0: return `SRAM_WORD(u_track_store, 0, address);
      1: return `SRAM_WORD(u_track_store, 1, address);
      2: return `SRAM_WORD(u_track_store, 2, address);
      3: return `SRAM_WORD(u_track_store, 3, address);
      4: return `SRAM_WORD(u_cand_store, 0, address);
      5: return `SRAM_WORD(u_cand_store, 1, address);
      6: return `SRAM_WORD(u_cand_store, 2, address);
      default: return `SRAM_WORD(u_cand_store, 3, address);
    endcase
  endfunction

  task automatic save_contents();
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int address = 0; address < WORDS; address++) begin
        contents[macro][address] = memory_word(macro, address);
      end
    end
  endtask

  function automatic int changed_words();
    int count = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int address = 0; address < WORDS; address++) begin
        if (memory_word(macro, address) !== contents[macro][address]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // chip selects at every edge
  int active0 [MACROS];
  int active1 [MACROS];
  int requested0 [MACROS];
  int requested1 [MACROS];
  int own_requests = 0;
  int violations = 0;
  bit counting = 1'b0;

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      active0[macro] = 0;
      active1[macro] = 0;
      requested0[macro] = 0;
      requested1[macro] = 0;
    end
  end

  always @(posedge clk) begin
    if (counting) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (request0[macro] === 1'b1) requested0[macro]++;
        if (request1[macro] === 1'b1) requested1[macro]++;
        if (!forcing && (request0[macro] === 1'b1 || request1[macro] === 1'b1)) own_requests++;
        if (!test_mode) begin
          if (csb0[macro] === 1'b0) active0[macro]++;
          if (csb1[macro] === 1'b0) active1[macro]++;
        end else if (csb0[macro] !== 1'b1 || csb1[macro] !== 1'b1) begin
          violations++;
          if (violations <= 8) begin
            $display("test mode at %0t ns: macro %0d csb0 %b csb1 %b, requests %b %b", $realtime, macro,
                     csb0[macro], csb1[macro], request0[macro], request1[macro]);
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    if (test_mode) begin
      scan_en = 1'($urandom());
      scan_in = 8'($urandom());
    end
  end

  task automatic clear_counts();
    for (int macro = 0; macro < MACROS; macro++) begin
      active0[macro] = 0;
      active1[macro] = 0;
      requested0[macro] = 0;
      requested1[macro] = 0;
    end
    own_requests = 0;
  endtask

  task automatic send_event(int words);
    for (int word = 0; word < words; word++) begin
      trk_valid = 1'b1;
      trk_sof = word == 0;
      trk_eof = word == words - 1;
      trk_data = {8'd40, 8'h01, 8'd220, 16'sd700 + 16'(37 * word), 12'sd60 - 12'(11 * word),
                  12'sd25 + 12'(7 * word), 16'sd400 - 16'(29 * word), 16'sd300 + 16'(13 * word)};
      @(negedge clk);
    end
    trk_valid = 1'b0;
    trk_sof = 1'b0;
    trk_eof = 1'b0;
  endtask

  int failures = 0;
  int words_changed = 0;
  int own_in_test = 0;
  int port0_requests = 0;
  int port1_requests = 0;

  function automatic void require(bit condition, string text);
    if (!condition) begin
      failures++;
      $display("SRAM_SELECT FAIL: %s", text);
    end
  endfunction

  initial begin
    // operation: the same random requests must reach every chip select
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    counting = 1'b1;
    forcing = 1'b1;
    repeat (OPERATION_CYCLES) @(negedge clk);
    forcing = 1'b0;
    counting = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      require(active0[macro] > 0 && active1[macro] > 0,
              $sformatf("in operation macro %0d never selected (csb0 low %0d, csb1 low %0d edges)",
                        macro, active0[macro], active1[macro]));
    end

    // test mode, entered with both domains out of reset and nothing in flight
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    save_contents();
    clear_counts();
    counting = 1'b1;

    // the block's own requests: one event through intake and lanes, and direct resets
    send_event(24);
    repeat (EVENT_CYCLES) @(negedge clk);
    own_in_test = own_requests;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    send_event(8);
    repeat (200) @(negedge clk);

    // requests on every port at random, as scan shift can leave them
    forcing = 1'b1;
    repeat (FORCED_CYCLES) @(negedge clk);
    forcing = 1'b0;
    repeat (4) @(negedge clk);
    counting = 1'b0;
    words_changed = changed_words();

    require(own_in_test > 0, "the block made no memory request of its own in test mode");
    for (int macro = 0; macro < MACROS; macro++) begin
      port0_requests += requested0[macro];
      port1_requests += requested1[macro];
      require(requested0[macro] > 0 && requested1[macro] > 0,
              $sformatf("in test mode macro %0d had no request on a port (%0d, %0d edges)",
                        macro, requested0[macro], requested1[macro]));
    end
    require(violations == 0, $sformatf("%0d chip-select samples active or unknown in test mode", violations));
    require(words_changed == 0, $sformatf("%0d memory words changed in test mode", words_changed));

    if (failures == 0) begin
      $display("SRAM_SELECT PASS: %0d macros, every chip select selected in operation, none in test mode",
               MACROS);
      $display("test mode: %0d requests of the block's own, %0d requests on port 0 and %0d on port 1 in all",
               own_in_test, port0_requests, port1_requests);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("SRAM_SELECT FAIL: watchdog");
    $finish;
  end

endmodule
