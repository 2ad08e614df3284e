// Atmosphere delay FIFO, read in slot order by the correction.
module prp_part_atm
  import prp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [4:0]  word_addr,
  input  logic [63:0] word_data,
  output logic        credit,

  input  logic        issue,
  input  logic [3:0]  issue_channel,
  output logic        word_ready,

  input  logic        take,
  input  logic [3:0]  take_channel,
  output logic [31:0] iono,
  output logic [31:0] tropo,
  output logic        changed,
  output logic        busy
);

  localparam int DEPTH = ATM_DEPTH;

  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][3:0]  entry_channel;
  logic [DEPTH-1:0]       entry_changed;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             count;
  logic [3:0]             reserved;       // words of issued channels not yet taken

  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry_data[tail]    <= word_data;
      entry_channel[tail] <= word_addr[3:0];
      entry_changed[tail] <= word_addr[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= '0;
      tail     <= '0;
      count    <= '0;
      reserved <= '0;
      credit   <= 1'b0;
    end else begin
      if (word_valid)
        tail <= tail + 3'd1;
      if (take)
        head <= head + 3'd1;
      count    <= count + 4'(word_valid) - 4'(take);
      reserved <= reserved + 4'(issue) - 4'(take);
      credit   <= take;
    end
  end

  // A channel issues only once its word is here, so the correction, which
  // cannot wait, always finds it at the head.
  assign word_ready = count > reserved;

  assign iono    = entry_data[head][31:0];
  assign tropo   = entry_data[head][63:32];
  assign changed = entry_changed[head];
  assign busy    = count != '0;

  // CHECKS
  // The top sends one word per enabled channel in slot order, so the word
  // of an issued channel follows those of the channels still in flight.
  logic [2:0] issue_entry;

  assign issue_entry = head + reserved[2:0];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_valid && count == 4'(DEPTH)));
      assert (!issue || word_ready);
      assert (!issue || entry_channel[issue_entry] == issue_channel);
      assert (!take || reserved != '0);
      assert (!take || entry_channel[head] == take_channel);
    end
  end

endmodule
