module elastic_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [35:0] wr_word,
  input  logic        test_se,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        pop_enable,
  output logic [35:0] lane_word,
  output logic        lane_valid,
  output logic        lane_up,
  output logic        overflow,
  output logic [15:0] overflow_count
);

  // pointer positions run over the middle 2 x DEPTH codes of a reflected Gray code of
  // POINTER_WIDTH bits, so the wrap changes one bit. a position is a lap bit and an entry index.
  localparam int          POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int          INDEX_WIDTH   = POINTER_WIDTH - 1;
  localparam int          HALF          = 1 << INDEX_WIDTH;
  localparam int          FIRST         = HALF - DEPTH;
  localparam logic [POINTER_WIDTH-1:0] FIRST_GRAY = POINTER_WIDTH'(FIRST ^ (FIRST >> 1));

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [INDEX_WIDTH-1:0]   index_t;

  // bus code of a position. it is XORed with the first code, so a cleared pointer is all
  // zeros and matches the reset value of the reader's synchronizer.
  function automatic pointer_t position_code(input logic lap, input index_t index);
    pointer_t binary;
    binary = lap ? pointer_t'(HALF) + pointer_t'(index) : pointer_t'(FIRST) + pointer_t'(index);
    return (binary ^ (binary >> 1)) ^ FIRST_GRAY;
  endfunction

  function automatic pointer_t code_binary(input pointer_t code);
    pointer_t gray;
    pointer_t binary;
    gray = code ^ FIRST_GRAY;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // write side
  logic                  reader_released;
  logic                  writing;
  logic                  wr_lap;
  index_t                wr_index;
  pointer_t              wr_gray;
  logic                  wr_lap_next;
  index_t                wr_index_next;
  pointer_t              wr_gray_next;
  logic [DEPTH-1:0]      entry_clk;
  logic [DEPTH-1:0][35:0] entry;
  logic [DEPTH-1:0]      entry_lap;
  logic                  reader_running;

  // a flop cleared by the reader's reset carries that reset to the writer
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reader_running <= 1'b0;
    end else begin
      reader_running <= 1'b1;
    end
  end

  sync_bit u_reader_reset_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (reader_running),
    .q     (reader_released)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= reader_released;
    end
  end

  always_comb begin
    wr_lap_next   = wr_lap;
    wr_index_next = wr_index + index_t'(1);
    if (wr_index == index_t'(DEPTH - 1)) begin
      wr_lap_next   = !wr_lap;
      wr_index_next = '0;
    end
  end

  always_comb begin
    wr_gray_next = wr_gray;
    if (!reader_released) begin
      wr_gray_next = '0;
    end else if (writing) begin
      wr_gray_next = position_code(wr_lap_next, wr_index_next);
    end
  end

  // gray source register: no asynchronous reset, cleared once the reader is seen in reset
  always_ff @(posedge wr_clk) begin
    if (!reader_released) begin
      wr_lap   <= 1'b0;
      wr_index <= '0;
    end else if (writing) begin
      wr_lap   <= wr_lap_next;
      wr_index <= wr_index_next;
    end
    wr_gray <= wr_gray_next;
  end

  pointer_t wr_gray_change;

  assign wr_gray_change = wr_gray ^ wr_gray_next;

  // judged only once the writer is out of reset, because every flop starts at random in simulation
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && writing && reader_released) begin
      assert ((wr_gray_change & (wr_gray_change - pointer_t'(1))) == '0);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (writing && wr_index == index_t'(i)),
      .test_enable (test_se),
      .gated_clk   (entry_clk[i])
    );

    logic [36:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {wr_lap, wr_word};
    end

    assign entry[i] = stored[35:0];
    assign entry_lap[i] = stored[36];
  end

  // read side pointers
  pointer_t wr_gray_synced;
  pointer_t wr_gray_seen;
  pointer_t wr_gray_decoded;
  pointer_t wr_binary_seen;
  logic     wr_lap_decoded;
  index_t   wr_index_decoded;
  logic     rd_lap;
  index_t   rd_index;
  pointer_t rd_gray;
  logic     rd_lap_next;
  index_t   rd_index_next;
  logic     rd_lap_delayed;
  index_t   rd_index_delayed;
  logic     rd_lap_compared;
  index_t   rd_index_compared;
  logic     available;
  logic     overwritten;
  logic     pop;

  sync_gray #(.WIDTH(POINTER_WIDTH)) u_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .gray_in  (wr_gray),
    .gray_out (wr_gray_synced)
  );

  assign available = wr_gray_synced != rd_gray;
  assign pop = pop_enable && available && !overflow;

  always_comb begin
    rd_lap_next   = rd_lap;
    rd_index_next = rd_index + index_t'(1);
    if (rd_index == index_t'(DEPTH - 1)) begin
      rd_lap_next   = !rd_lap;
      rd_index_next = '0;
    end
  end

  assign wr_binary_seen = code_binary(wr_gray_seen);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen     <= '0;
      wr_gray_decoded  <= '0;
      wr_lap_decoded   <= 1'b0;
      wr_index_decoded <= '0;
    end else begin
      wr_gray_seen     <= wr_gray_synced;
      wr_gray_decoded  <= wr_gray_seen;
      wr_lap_decoded   <= wr_binary_seen[POINTER_WIDTH-1];
      wr_index_decoded <= wr_binary_seen[POINTER_WIDTH-1] ? wr_binary_seen[INDEX_WIDTH-1:0] : wr_binary_seen[INDEX_WIDTH-1:0] - index_t'(FIRST);
    end
  end

  // the compared read pointer lags two cycles, as the decoded write pointer does, so the
  // reader is never seen ahead of the writer. an overflow moves all three copies.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_lap            <= 1'b0;
      rd_index          <= '0;
      rd_gray           <= '0;
      rd_lap_delayed    <= 1'b0;
      rd_index_delayed  <= '0;
      rd_lap_compared   <= 1'b0;
      rd_index_compared <= '0;
    end else if (overflow) begin
      rd_lap            <= wr_lap_decoded;
      rd_index          <= wr_index_decoded;
      rd_gray           <= wr_gray_decoded;
      rd_lap_delayed    <= wr_lap_decoded;
      rd_index_delayed  <= wr_index_decoded;
      rd_lap_compared   <= wr_lap_decoded;
      rd_index_compared <= wr_index_decoded;
    end else begin
      if (pop) begin
        rd_lap   <= rd_lap_next;
        rd_index <= rd_index_next;
        rd_gray  <= position_code(rd_lap_next, rd_index_next);
      end
      rd_lap_delayed    <= rd_lap;
      rd_index_delayed  <= rd_index;
      rd_lap_compared   <= rd_lap_delayed;
      rd_index_compared <= rd_index_delayed;
    end
  end

  // Each entry keeps the lap in which it was written. The seen write pointer lags the
  // writer by a few words, so an entry that the writer has already overwritten is found
  // by its lap, which then differs from the reader's. The lap bit changes on the lane
  // clock, so it is taken into one flop, which alone feeds the overflow flop, and never
  // into the pointer enables.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overwritten <= 1'b0;
    end else begin
      overwritten <= available && (entry_lap[rd_index] != rd_lap) && !overflow;
    end
  end

  // overflow when the seen occupancy reaches DEPTH or an unread entry was overwritten
  logic overflow_seen;

  assign overflow_seen = (wr_lap_decoded != rd_lap_compared) ? (wr_index_decoded >= rd_index_compared) : (wr_index_decoded < rd_index_compared);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow       <= 1'b0;
      overflow_count <= '0;
      lane_up        <= 1'b0;
    end else begin
      overflow <= (overflow_seen || overwritten) && !overflow;
      if (overflow && overflow_count != 16'hffff) begin
        overflow_count <= overflow_count + 16'd1;
      end
      if (wr_gray_synced != wr_gray_seen) begin
        lane_up <= 1'b1;
      end
    end
  end

  // read and transport registers
  logic [35:0] read_word;
  logic        read_valid;

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      read_word <= entry[rd_index];
    end
    lane_word <= read_word;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      lane_valid <= read_valid;
    end
  end

endmodule
