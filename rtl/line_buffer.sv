module line_buffer (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  input  logic [191:0] wr_data,
  input  logic         wr_frame_end,
  output logic [15:0]  overflow_count,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_request,
  output logic [191:0] rd_data,
  output logic         rd_data_valid,
  output logic [15:0]  underflow_count,
  input  logic         realign,
  output logic [9:0]   rd_level
);

  function automatic logic [9:0] binary_to_gray(input logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    for (int i = 0; i < 10; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  logic [9:0] write_gray_q;
  logic [9:0] read_gray_q;
  logic       writer_up_q;
  logic       reader_up_q;

  // write side
  logic       reader_running;
  logic [9:0] read_gray_wr;
  logic [9:0] write_binary_q;
  logic [9:0] write_gray_d;
  logic [9:0] write_binary_next;
  logic       full;
  logic       write;

  sync_bit #(.STAGES(2)) u_reader_reset_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (reader_up_q),
    .q     (reader_running)
  );

  sync_gray #(.WIDTH(10)) u_read_pointer_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .gray_in  (read_gray_q),
    .gray_out (read_gray_wr)
  );

  assign full = write_gray_q == {~read_gray_wr[9:8], read_gray_wr[7:0]};
  assign write = writer_up_q & wr_valid & ~full;
  assign write_binary_next = write ? write_binary_q + 10'd1 : write_binary_q;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      writer_up_q <= 1'b0;
    end else begin
      writer_up_q <= 1'b1;
    end
  end

  // write pointer, a gray source
  // It has no asynchronous reset and clears only once the reader is seen in reset,
  // so that the reader never sees the pointer jump to zero.
  always_comb begin
    if (!reader_running) begin
      write_gray_d = '0;
    end else if (write) begin
      write_gray_d = binary_to_gray(write_binary_next);
    end else begin
      write_gray_d = write_gray_q;
    end
  end

  always_ff @(posedge wr_clk) begin
    write_gray_q <= write_gray_d;
    if (!reader_running) begin
      write_binary_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && writer_up_q && reader_running) begin
      assert ($countones(write_gray_d ^ write_gray_q) <= 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_count <= '0;
    end else if (wr_valid && full && overflow_count != 16'hffff) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  // frame end address
  // It lies past every word written up to and in the cycle of the blanking start, since a
  // line's last word and the blanking start can reach the buffer on one edge.
  logic [9:0] frame_end_q;
  logic       frame_end_toggle_q;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      frame_end_q <= '0;
      frame_end_toggle_q <= 1'b0;
    end else if (wr_frame_end) begin
      frame_end_q <= write_binary_next;
      frame_end_toggle_q <= !frame_end_toggle_q;
    end
  end

  // read side
  logic       writer_running;
  logic [9:0] write_gray_rd;
  logic [9:0] write_binary_rd;
  logic [9:0] read_address_q;
  logic [9:0] read_address_gray_q;
  logic [9:0] read_binary_q;
  logic [9:0] read_gray_d;
  logic       empty;
  logic       read;
  logic       jump;
  logic       step;

  sync_bit #(.STAGES(2)) u_writer_reset_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (writer_up_q),
    .q     (writer_running)
  );

  sync_gray #(.WIDTH(10)) u_write_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .gray_in  (write_gray_q),
    .gray_out (write_gray_rd)
  );

  assign empty = read_address_gray_q == write_gray_rd;
  assign read = reader_up_q & rd_request & ~empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reader_up_q <= 1'b0;
    end else begin
      reader_up_q <= 1'b1;
    end
  end

  // read address
  logic [9:0] frame_end_rd;

  always_ff @(posedge rd_clk) begin
    if (!writer_running) begin
      read_address_q <= '0;
      read_address_gray_q <= '0;
    end else if (jump) begin
      read_address_q <= frame_end_rd;
      read_address_gray_q <= binary_to_gray(frame_end_rd);
    end else if (read) begin
      read_address_q <= read_address_q + 10'd1;
      read_address_gray_q <= binary_to_gray(read_address_q + 10'd1);
    end
  end

  // read pointer, a gray source
  // A discard moves the read address in one jump, which a Gray bus cannot carry. The
  // published pointer therefore follows the address one code per clock, and the writer
  // sees the discarded words freed one a clock.
  assign step = read | (reader_up_q & (read_binary_q != read_address_q));

  always_comb begin
    if (!writer_running) begin
      read_gray_d = '0;
    end else if (step) begin
      read_gray_d = binary_to_gray(read_binary_q + 10'd1);
    end else begin
      read_gray_d = read_gray_q;
    end
  end

  always_ff @(posedge rd_clk) begin
    read_gray_q <= read_gray_d;
    if (!writer_running) begin
      read_binary_q <= '0;
    end else if (step) begin
      read_binary_q <= read_binary_q + 10'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n && reader_up_q && writer_running) begin
      assert ($countones(read_gray_d ^ read_gray_q) <= 1);
    end
  end

  // frame end address to the read side
  logic       frame_end_toggle_rd;
  logic       frame_end_seen_q;
  logic       frame_end_arrived;
  logic       frame_end_new_q;
  logic       frame_end_ahead_q;
  logic       discard_open_q;
  logic [9:0] frame_end_distance;
  logic [9:0] write_distance;

  cdc_handshake #(.WIDTH(11)) u_hs_frame_end (
    .src_clk    (wr_clk),
    .src_rst_n  (wr_rst_n),
    .src_data   ({frame_end_toggle_q, frame_end_q}),
    .dst_clk    (rd_clk),
    .dst_rst_n  (rd_rst_n),
    .dst_data   ({frame_end_toggle_rd, frame_end_rd}),
    .dst_loaded ()
  );

  logic       realign_seen_q;
  logic [9:0] realign_write_q;
  logic [9:0] realign_distance;
  logic       frame_end_later;

  assign frame_end_arrived = frame_end_toggle_rd != frame_end_seen_q;
  assign frame_end_distance = frame_end_rd - read_address_q;
  assign write_distance = write_binary_rd - read_address_q;
  assign realign_distance = realign_write_q - read_address_q;
  assign frame_end_later = realign_seen_q && (frame_end_distance > realign_distance) &&
                           (frame_end_distance <= write_distance);

  // discard
  // The window opens at realign and stays open up to the first read request of the next
  // frame, so that a frame end address that arrives after realign is still taken. The
  // address is taken only while it lies between the read address and the write pointer
  // seen at realign, because the end of a frame whose lines are written after realign
  // can arrive before its first read, as with a single active line. Such an address is
  // kept for the next realign. It is not taken in the cycle in which it arrives, whose
  // ahead flag is still the old address's.
  assign jump = discard_open_q & frame_end_new_q & frame_end_ahead_q & ~frame_end_arrived;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      frame_end_seen_q <= 1'b0;
      frame_end_new_q <= 1'b0;
      frame_end_ahead_q <= 1'b0;
      discard_open_q <= 1'b1;
      realign_seen_q <= 1'b0;
      realign_write_q <= '0;
    end else begin
      frame_end_seen_q <= frame_end_toggle_rd;
      frame_end_ahead_q <= (frame_end_distance <= write_distance) &&
                           (!realign_seen_q || frame_end_distance <= realign_distance);
      if (realign) begin
        realign_seen_q <= 1'b1;
        realign_write_q <= write_binary_rd;
      end
      if (frame_end_arrived) begin
        frame_end_new_q <= 1'b1;
      end else if (jump || (discard_open_q && rd_request && !frame_end_later)) begin
        frame_end_new_q <= 1'b0;
      end
      if (realign) begin
        discard_open_q <= 1'b1;
      end else if (rd_request) begin
        discard_open_q <= 1'b0;
      end
    end
  end

  // counters
  logic request_q;
  logic read_q;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      request_q <= 1'b0;
      read_q <= 1'b0;
      rd_data_valid <= 1'b0;
      underflow_count <= '0;
      write_binary_rd <= '0;
      rd_level <= '0;
    end else begin
      request_q <= rd_request;
      read_q <= read;
      rd_data_valid <= request_q;
      if (rd_request && empty && underflow_count != 16'hffff) begin
        underflow_count <= underflow_count + 16'd1;
      end
      write_binary_rd <= gray_to_binary(write_gray_rd);
      rd_level <= write_distance;
    end
  end

  // storage, six 32-bit slices
  // The macro drives read data only from the falling edge to just after the next rising
  // edge, so it is registered on that rising edge, and an underflow returns zeros.
  logic [5:0][31:0] memory_data;

  for (genvar m = 0; m < 6; m++) begin : g_slice
    sram_512x32 u_sram (
      .wr_clk    (wr_clk),
      .wr_enable (write),
      .wr_addr   (write_binary_q[8:0]),
      .wr_data   (wr_data[32 * m +: 32]),
      .rd_clk    (rd_clk),
      .rd_enable (read),
      .rd_addr   (read_address_q[8:0]),
      .rd_data   (memory_data[m])
    );
  end

  always_ff @(posedge rd_clk) begin
    if (request_q) begin
      rd_data <= read_q ? memory_data : 192'd0;
    end
  end

endmodule
