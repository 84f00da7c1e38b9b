module lane_deskew #(
  parameter int ELASTIC_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][35:0] lane_word,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_up,
  input  logic [3:0]       lane_overflow,
  output logic [3:0]       pop_enable,
  output logic             aligned_valid,
  output logic [143:0]     aligned_data,
  output logic             aligned,
  output logic [15:0]      bs_missing_count,
  output logic [15:0]      realign_count
);

  // search windows in link cycles
  // The skip outlasts a skew of 4 x (ELASTIC_DEPTH - 4) symbols, four above the tolerance, at the
  // slowest lane clock by about four cycles. The hold outlasts the fill of a held lane's buffer,
  // so that a skew beyond the tolerance ends in an overflow.
  localparam int SKIP_CYCLES = (ELASTIC_DEPTH - 4) * 6 / 5 + 6;
  localparam int HOLD_CYCLES = SKIP_CYCLES + 8;
  localparam int TIMER_WIDTH = $clog2(HOLD_CYCLES + 1);

  typedef enum logic [1:0] {
    DRAIN   = 2'b00,
    SEARCH  = 2'b01,
    ALIGNED = 2'b10,
    SKIP    = 2'b11
  } mode_t;

  mode_t mode;

  // input buffers
  // Per-lane word and marker arrays are flat vectors with computed part-selects, because
  // Icarus rejects a select with more than one variable index. Slot j of lane k is entry 3 * k + j.
  logic [431:0]     slot_word;
  logic [47:0]      slot_marker;
  logic [3:0][1:0]  write_slot;
  logic [3:0][1:0]  read_slot;
  logic [3:0][1:0]  fill;
  logic [3:0][2:0]  credit;
  logic [3:0]       pop_last;
  logic [143:0]     head_word;
  logic [15:0]      head_marker;
  logic [3:0][3:0]  input_marker;
  logic [3:0]       nonempty;
  logic             all_nonempty;
  logic [3:0]       take;
  logic [3:0]       found;

  for (genvar k = 0; k < 4; k++) begin : g_input
    for (genvar s = 0; s < 4; s++) begin : g_symbol
      assign input_marker[k][s] = lane_word[k][9*s+8] && (lane_word[k][9*s +: 8] == 8'hbc || lane_word[k][9*s +: 8] == 8'h1c);
    end

    assign nonempty[k] = fill[k] != 2'd0;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unique case (read_slot[k])
        2'd0:    head_word[36*k +: 36] = slot_word[36*(3*k) +: 36];
        2'd1:    head_word[36*k +: 36] = slot_word[36*(3*k+1) +: 36];
        default: head_word[36*k +: 36] = slot_word[36*(3*k+2) +: 36];
      endcase
      unique case (read_slot[k])
        2'd0:    head_marker[4*k +: 4] = slot_marker[4*(3*k) +: 4];
        2'd1:    head_marker[4*k +: 4] = slot_marker[4*(3*k+1) +: 4];
        default: head_marker[4*k +: 4] = slot_marker[4*(3*k+2) +: 4];
      endcase
    end
  end

  assign all_nonempty = &nonempty;

  // take one word per lane
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unique case (mode)
        SEARCH:  take[k] = nonempty[k] && !found[k];
        ALIGNED: take[k] = all_nonempty;
        default: take[k] = nonempty[k];
      endcase
    end
  end

  // credit counts the buffered words and the pops of the last two cycles, whose words may
  // still arrive. a pop is offered only if the buffer holds every word that can follow.
  // pop_enable is combinational from registers, because a registered grant would stretch
  // the credit loop to four cycles and limit a lane to three words in four link cycles.
  for (genvar k = 0; k < 4; k++) begin : g_credit
    assign pop_enable[k] = (credit[k] <= 3'd2) || (credit[k] == 3'd3 && take[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      fill       <= '0;
      credit     <= '0;
      pop_last   <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (lane_valid[k]) begin
          write_slot[k] <= (write_slot[k] == 2'd2) ? 2'd0 : write_slot[k] + 2'd1;
        end
        if (take[k]) begin
          read_slot[k] <= (read_slot[k] == 2'd2) ? 2'd0 : read_slot[k] + 2'd1;
        end
        fill[k]     <= fill[k] + 2'(lane_valid[k]) - 2'(take[k]);
        credit[k]   <= 3'(fill[k]) + 3'(lane_valid[k]) - 3'(take[k]) + 3'(pop_enable[k]) + 3'(pop_last[k]);
        pop_last[k] <= pop_enable[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 3; j++) begin
        if (lane_valid[k] && write_slot[k] == 2'(j)) begin
          slot_word[36*(3*k+j) +: 36]  <= lane_word[k];
          slot_marker[4*(3*k+j) +: 4] <= input_marker[k];
        end
      end
    end
  end

  // search
  logic [143:0]     held_word;
  logic [15:0]      held_marker;
  logic [3:0][1:0]  offset;
  logic [3:0]       lane_found;
  logic [3:0][1:0]  lane_offset;
  logic [TIMER_WIDTH-1:0] search_timer;
  logic             skip_done;
  logic             hold_timeout;
  logic             check_restart;
  logic             restart;
  logic             fail_pending;
  logic             check_fail;
  logic             check_pass;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_found[k]  = |head_marker[4*k +: 4];
      lane_offset[k] = 2'd0;
      for (int s = 3; s >= 0; s--) begin
        if (head_marker[4*k+s]) begin
          lane_offset[k] = 2'(s);
        end
      end
    end
  end

  assign skip_done     = (mode == SKIP) && (search_timer == TIMER_WIDTH'(SKIP_CYCLES)) && !(|(take & lane_found));
  assign hold_timeout  = (mode == SEARCH) && (search_timer == TIMER_WIDTH'(HOLD_CYCLES));
  assign check_restart = check_fail && fail_pending;
  assign restart       = !(&lane_up) || (|lane_overflow) || hold_timeout || check_restart;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (take[k]) begin
        held_word[36*k +: 36] <= head_word[36*k +: 36];
        held_marker[4*k +: 4] <= head_marker[4*k +: 4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found        <= '0;
      offset       <= '0;
      search_timer <= '0;
    end else begin
      if (mode != SEARCH || restart) begin
        found <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (take[k] && lane_found[k]) begin
            found[k]  <= 1'b1;
            offset[k] <= lane_offset[k];
          end
        end
      end

      // skip until no lane has taken a BS for the whole window, hold from the first lane found
      if (restart || skip_done || (mode == SKIP && |(take & lane_found))) begin
        search_timer <= '0;
      end else if (mode == SKIP) begin
        search_timer <= search_timer + 1'b1;
      end else if (mode == SEARCH && |found && !(&found)) begin
        search_timer <= search_timer + 1'b1;
      end else begin
        search_timer <= '0;
      end
    end
  end

  // mode
  // Failed checks leave the lanes in step, so that restart holds at the next BS without a skip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= DRAIN;
      realign_count <= '0;
    end else begin
      if (!(&lane_up)) begin
        mode <= DRAIN;
      end else if (mode == DRAIN || (|lane_overflow) || hold_timeout) begin
        mode <= SKIP;
      end else if (check_restart || skip_done) begin
        mode <= SEARCH;
      end else if (mode == SEARCH && &found) begin
        mode <= ALIGNED;
      end
      if (mode == ALIGNED && restart && realign_count != 16'hffff) begin
        realign_count <= realign_count + 16'd1;
      end
    end
  end

  assign aligned = (mode == ALIGNED);

  // rotate each lane so that its first BS falls at symbol time 0
  // symbol s of lane k is pair entry 8 * k + s
  logic [287:0]    pair;
  logic [31:0]     pair_marker;
  logic [143:0]    rotated;
  logic [15:0]     rotated_marker;
  logic [3:0][3:0] aligned_marker;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair[72*k +: 36]        = held_word[36*k +: 36];
      pair[72*k+36 +: 36]     = head_word[36*k +: 36];
      pair_marker[8*k +: 4]   = held_marker[4*k +: 4];
      pair_marker[8*k+4 +: 4] = head_marker[4*k +: 4];
      for (int t = 0; t < 4; t++) begin
        unique case (offset[k])
          2'd0: begin
            rotated[9*(4*t+k) +: 9] = pair[9*(8*k+t) +: 9];
            rotated_marker[4*k+t]   = pair_marker[8*k+t];
          end
          2'd1: begin
            rotated[9*(4*t+k) +: 9] = pair[9*(8*k+t+1) +: 9];
            rotated_marker[4*k+t]   = pair_marker[8*k+t+1];
          end
          2'd2: begin
            rotated[9*(4*t+k) +: 9] = pair[9*(8*k+t+2) +: 9];
            rotated_marker[4*k+t]   = pair_marker[8*k+t+2];
          end
          default: begin
            rotated[9*(4*t+k) +: 9] = pair[9*(8*k+t+3) +: 9];
            rotated_marker[4*k+t]   = pair_marker[8*k+t+3];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mode == ALIGNED && all_nonempty) begin
      aligned_data   <= rotated;
      aligned_marker <= rotated_marker;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= (mode == ALIGNED) && all_nonempty;
    end
  end

  // marker check, one cycle after the aligned vector
  logic any_marker;
  logic markers_match;

  assign any_marker    = aligned_valid && |aligned_marker;
  assign markers_match = (aligned_marker[0] == aligned_marker[1]) && (aligned_marker[0] == aligned_marker[2]) && (aligned_marker[0] == aligned_marker[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_fail       <= 1'b0;
      check_pass       <= 1'b0;
      fail_pending     <= 1'b0;
      bs_missing_count <= '0;
    end else begin
      check_fail <= any_marker && !markers_match;
      check_pass <= any_marker && markers_match;
      if (mode != ALIGNED || check_pass || restart) begin
        fail_pending <= 1'b0;
      end else if (check_fail) begin
        fail_pending <= 1'b1;
      end
      if (mode == ALIGNED && check_fail && bs_missing_count != 16'hffff) begin
        bs_missing_count <= bs_missing_count + 16'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_overrun
    always_ff @(posedge clk) begin
      assert (!(lane_valid[k] && fill[k] == 2'd3 && !take[k]));
    end
  end

endmodule
