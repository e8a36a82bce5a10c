`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam real PERIOD = 40.0;
  localparam real RING_OFFSET = 13.0;

  // Transitions are kept to one short random run, because every flop that
  // toggles wakes the logic behind it and the event load sets the run time.
  localparam int ZERO_RUN = 64;
  localparam int ONE_RUN = 64;
  localparam int RANDOM_RUN = 256;
  localparam int TAIL_RUN = 64;
  localparam int CHECKED = ZERO_RUN + ONE_RUN + RANDOM_RUN + TAIL_RUN;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        dec_valid;
  wire        dec_first;
  wire [63:0] dec_data;
  wire        ring_out;
  wire        ring_busy;

  becard_vtp dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .trk_valid    (1'b0),
    .trk_sof      (1'b0),
    .trk_eof      (1'b0),
    .trk_tag      (8'd0),
    .trk_data     (96'd0),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_data     (dec_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_capture (1'b0),
    .ring_out     (ring_out),
    .ring_busy    (ring_busy),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // chains as reported by the flow and as traced in the netlist
  string report_clock [CHAINS];
  int    report_flops [CHAINS];
  string netlist_clock [CHAINS];
  int    netlist_flops [CHAINS];
  int    netlist_buffers [CHAINS];
  int    netlist_inverters [CHAINS];
  int    netlist_latches [CHAINS];
  int    netlist_scan_flops;
  int    netlist_problems;
  int    failures;

  task automatic read_report(input string path);
    int file;
    int fields;
    int chain;
    int flops;
    real length;
    string line;
    string clock;
    for (int i = 0; i < CHAINS; i++) begin
      report_flops[i] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open the chain report %s", path);
      failures++;
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%d %s %d %f", chain, clock, flops, length);
      if (fields != 4 || chain < 0 || chain >= CHAINS || report_flops[chain] != -1) begin
        $display("%s: unexpected line: %s", path, line);
        failures++;
      end else begin
        report_clock[chain] = clock;
        report_flops[chain] = flops;
      end
    end
    $fclose(file);
  endtask

  task automatic read_netlist_chains(input string path);
    int file;
    int fields;
    int chain;
    int flops;
    int buffers;
    int inverters;
    int latches;
    string line;
    string key;
    string clock;
    for (int i = 0; i < CHAINS; i++) begin
      netlist_flops[i] = -1;
      netlist_clock[i] = "";
      netlist_buffers[i] = 0;
      netlist_inverters[i] = 0;
      netlist_latches[i] = 0;
    end
    netlist_scan_flops = -1;
    netlist_problems = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open the netlist trace %s", path);
      failures++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      key = "";
      fields = $sscanf(line, "%s", key);
      if (key == "chain") begin
        fields = $sscanf(line, "chain %d %s %d %d %d %d", chain, clock, flops, buffers, inverters, latches);
        if (fields == 6 && chain >= 0 && chain < CHAINS && netlist_flops[chain] == -1) begin
          netlist_clock[chain] = clock;
          netlist_flops[chain] = flops;
          netlist_buffers[chain] = buffers;
          netlist_inverters[chain] = inverters;
          netlist_latches[chain] = latches;
        end else begin
          $display("%s: unexpected line: %s", path, line);
          failures++;
        end
      end else if (key == "scan_flops") begin
        fields = $sscanf(line, "scan_flops %d", netlist_scan_flops);
      end else if (key == "problems") begin
        fields = $sscanf(line, "problems %d", netlist_problems);
      end else begin
        $display("%s: unexpected line: %s", path, line);
        failures++;
      end
    end
    $fclose(file);
  endtask

  // shift data
  logic [MAX_BITS-1:0] sent [CHAINS];
  logic [MAX_BITS-1:0] seen [CHAINS];
  logic inverted [CHAINS];
  int chain_domain [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  task automatic make_pattern(input int chain);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    for (int k = 0; k < MAX_BITS; k++) begin
      if (k < ZERO_RUN) begin
        sent[chain][k] = 1'b0;
      end else if (k < ZERO_RUN + ONE_RUN) begin
        sent[chain][k] = 1'b1;
      end else if (k < ZERO_RUN + ONE_RUN + RANDOM_RUN) begin
        state = lfsr_step(state);
        sent[chain][k] = state[0];
      end else begin
        sent[chain][k] = 1'b0;
      end
    end
  endtask

  // Bit k goes in before edge k and leaves a chain of n flops after edge
  // k + n - 1, so it is seen at the falling edge that follows.
  task automatic shift_domain(input int domain, input int edges);
    for (int k = 0; k <= edges; k++) begin
      if (domain == 0) begin
        @(negedge clk);
      end else begin
        @(negedge ring_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain[chain] != domain) continue;
        if (k > 0) begin
          seen[chain][k-1] = scan_out[chain];
        end
        if (k < MAX_BITS) begin
          scan_in[chain] = sent[chain][k];
        end
      end
    end
  endtask

  // the chain length at which the output matches the pattern, or -1
  function automatic int found_length(input int chain, input int edges);
    bit match;
    for (int flops = 1; flops <= edges - CHECKED + TAIL_RUN + 1; flops++) begin
      match = 1'b1;
      for (int k = flops - 1; k < edges && match; k++) begin
        if (seen[chain][k] !== (sent[chain][k-flops+1] ^ inverted[chain])) match = 1'b0;
      end
      if (match) return flops;
    end
    return -1;
  endfunction

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  initial begin
    string report;
    string trace;
    int edges [2];
    int total;
    int mismatch;
    int found;
    int run;
    string verdict;
    string shift;
    string detail;

    failures = 0;
    if (!$value$plusargs("report=%s", report)) report = "scan_chains.txt";
    if (!$value$plusargs("trace=%s", trace)) trace = "netlist_chains.txt";
    read_report(report);
    read_netlist_chains(trace);

    // every chain shifts until its whole pattern is out
    edges[0] = 0;
    edges[1] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      inverted[chain] = netlist_inverters[chain] % 2;
      chain_domain[chain] = -1;
      if (report_clock[chain] == "clk") chain_domain[chain] = 0;
      if (report_clock[chain] == "ring_clk") chain_domain[chain] = 1;
      if (report_flops[chain] < 1 || chain_domain[chain] < 0) begin
        $display("chain %0d: no usable line in the chain report", chain);
        failures++;
      end else if (report_flops[chain] + CHECKED > MAX_BITS) begin
        $display("chain %0d: %0d flops is more than the bench holds", chain, report_flops[chain]);
        failures++;
      end else if (report_flops[chain] + CHECKED - 1 > edges[chain_domain[chain]]) begin
        edges[chain_domain[chain]] = report_flops[chain] + CHECKED - 1;
      end
    end
    if (failures > 0) begin
      $display("SCAN_SHIFT FAIL");
      $finish;
    end

    fork
      shift_domain(0, edges[0]);
      shift_domain(1, edges[1]);
    join

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      run = edges[chain_domain[chain]];
      mismatch = -1;
      for (int k = report_flops[chain] - 1; k < run && mismatch < 0; k++) begin
        if (seen[chain][k] !== (sent[chain][k-report_flops[chain]+1] ^ inverted[chain])) mismatch = k;
      end
      verdict = "PASS";
      shift = "as reported";
      detail = "";
      if (mismatch >= 0) begin
        verdict = "FAIL";
        shift = "wrong";
        found = found_length(chain, run);
        if (found > 0) begin
          detail = $sformatf(", the pattern leaves after %0d flops", found);
        end else begin
          detail = $sformatf(", first wrong bit at edge %0d and no chain length fits the output", mismatch);
        end
      end
      if (netlist_flops[chain] != report_flops[chain] || netlist_clock[chain] != report_clock[chain]) begin
        verdict = "FAIL";
        detail = {detail, ", netlist and report differ"};
      end
      if (verdict != "PASS") failures++;
      $display("%s chain %0d: report %0d flops on %s, netlist %0d on %s (buffers %0d, inverters %0d, lockup latches %0d), shift %s%s",
               verdict, chain, report_flops[chain], report_clock[chain], netlist_flops[chain], netlist_clock[chain],
               netlist_buffers[chain], netlist_inverters[chain], netlist_latches[chain], shift, detail);
      total += report_flops[chain];
    end

    $display("scan flops: %0d in the netlist, %0d in the report", netlist_scan_flops, total);
    if (netlist_scan_flops != total) failures++;
    if (netlist_problems != 0) begin
      $display("netlist trace: %0d problems", netlist_problems);
      failures++;
    end
    $display("SCAN_SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
