module vtp_rank #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   grow,

  input  logic [LANES-1:0][33:0] tail,
  input  logic                   drain,
  input  logic [1:0]             drain_pair,

  input  logic                   pop,
  output logic [33:0]            worst,
  output logic [4:0]             count
);

  localparam int LIST = 16;
  localparam int GROW_LIST = 8;
  localparam int PAIRS = (LANES + 1) / 2;

  // one entry from each lane of a pair, in order
  logic [PAIRS-1:0][33:0] even;
  logic [PAIRS-1:0][33:0] odd;
  logic [33:0]            first;
  logic [33:0]            second;
  logic [33:0]            high;
  logic [33:0]            low;
  logic                   merge;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign even[p] = tail[2*p];
    if (2 * p + 1 < LANES) begin : g_odd
      assign odd[p] = tail[2*p+1];
    end else begin : g_alone
      assign odd[p] = '0;
    end
  end

  assign first  = even[drain_pair];
  assign second = odd[drain_pair];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge <= 1'b0;
    end else begin
      merge <= drain;
    end
  end

  logic drain_clk;

  vtp_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    high <= first[33:4] > second[33:4] ? first : second;
    low  <= first[33:4] > second[33:4] ? second : first;
  end

  // kept list, two insertions a cycle
  // a pop pushes an empty entry in at the head and the worst one out at the tail
  // entries 8 to 15 serve pairs only, so they keep the score below 512 and the first two ranks, which order pairs
  // without ties, and read the rest of the key as zero
  logic [33:0]     entry      [LIST];
  logic [33:0]     entry_next [LIST];
  logic            above_high [LIST];
  logic            above_low  [LIST];
  logic [LIST-1:0] filled;

  for (genvar i = 0; i < LIST; i++) begin : g_entry
    logic move;
    logic move_clk;

    vtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (move),
      .test_enable (scan_en),
      .gated_clk   (move_clk)
    );

    if (i == 0) begin : g_first
      assign entry_next[i] = pop ? '0 : (above_high[i] ? high : entry[i]);
    end else if (i == 1) begin : g_second
      always_comb begin
        if (pop) begin
          entry_next[i] = entry[i-1];
        end else if (!above_high[i]) begin
          entry_next[i] = entry[i];
        end else if (!above_high[i-1]) begin
          entry_next[i] = high;
        end else if (!above_low[i-1]) begin
          entry_next[i] = entry[i-1];
        end else begin
          entry_next[i] = low;
        end
      end
    end else begin : g_rest
      always_comb begin
        if (pop) begin
          entry_next[i] = entry[i-1];
        end else if (!above_high[i]) begin
          entry_next[i] = entry[i];
        end else if (!above_high[i-1]) begin
          entry_next[i] = high;
        end else if (!above_low[i-1]) begin
          entry_next[i] = entry[i-1];
        end else if (!above_low[i-2]) begin
          entry_next[i] = low;
        end else begin
          entry_next[i] = entry[i-2];
        end
      end
    end

    if (i < GROW_LIST) begin : g_upper
      logic [33:0] value;

      assign above_high[i] = high[33:4] > value[33:4];
      assign above_low[i]  = low[33:4] > value[33:4];
      assign filled[i]     = value[33:4] != '0;
      assign move          = pop || merge;
      assign entry[i]      = value;

      always_ff @(posedge move_clk) begin
        value <= entry_next[i];
      end
    end else begin : g_lower
      logic [18:0] key;

      assign above_high[i] = high[32:14] > key;
      assign above_low[i]  = low[32:14] > key;
      assign filled[i]     = key != '0;
      assign move          = !grow && (pop || merge);
      assign entry[i]      = {1'b0, key, 14'd0};

      always_ff @(posedge move_clk) begin
        key <= entry_next[i][32:14];
      end
    end
  end

  assign worst = grow ? entry[GROW_LIST-1] : entry[LIST-1];

  always_comb begin
    count = '0;
    for (int i = 0; i < LIST; i++) begin
      count = count + 5'(filled[i]);
    end
  end

endmodule
