module edp_rx_source
  import edp_rx_tb_pkg::*;
(
  input  logic [3:0]       lane_tick,
  input  logic [3:0]       lane_pause,
  output logic [3:0][39:0] lane_data
);

  video_format_t format;
  int            seed = 1;
  bit            running = 0;
  bit            scramble_on = 1;
  bit            sr_all = 0;
  int            sr_period = 512;
  int            skew[4] = '{0, 0, 0, 0};

  // stream position
  int     frame = -1;
  int     line_in_frame = 0;
  longint line_number = 0;
  int     bs_count = 0;
  int     lead_in = 0;

  // faults for the next lines
  marker_fault_t marker_faults[$];
  bit sr_request = 0;
  int slip_lane = -1;
  int hide_fs_frame = -1;
  int hide_fs_line = 0;
  int hide_fs_unit = 1;
  packet_t packets[$];
  int packet_line = -1;
  int packets_without_se = 0;
  int odd_msa_length = 0;
  int odd_msa_sent = 0;
  int garble_msa_lane = -1;
  int garbled_msa_sent = 0;

  // In this frame some control symbols and one VB-ID flag go on lane 0 alone or on lanes 1
  // and 3 alone, always outside pixel bytes, so the receiver must ignore every one of them.
  int stray_frame = -1;

  // The last transfer unit of each active line can carry its pixel bytes up to the next BS,
  // with no FS or FE. The frame end_align_frame can be made to end on a symbol count (lane 0,
  // from start) of end_align_residue modulo 4, by lengthening its first line built after the
  // setting by 0 to 3 symbols, so that a sweep of the residue meets every phase of the
  // receiver's four-symbol cycle. Lane 0's skew and slips count.
  bit     open_last_unit = 0;
  int     end_align_frame = -1;
  int     end_align_residue = 0;
  int     end_align_stretch = -1;
  longint symbols_queued = 0;

  // MSA placement and content
  int            msa_line = 1;
  int            msa_gap_frame = -1;
  int            msa_gap_frames = 0;
  bit            zero_nvid_msa = 0;
  int            zero_nvid_sent = 0;
  video_format_t next_format;
  int            next_format_frame = -1;

  // per-lane error injection on dummy symbols
  int code_error_lane = -1;
  int code_error_words = 0;
  int code_error_per_word = 1;
  int disparity_error_lane = -1;
  int disparity_error_words = 0;
  int code_errors_sent[4] = '{0, 0, 0, 0};
  int disparity_errors_sent[4] = '{0, 0, 0, 0};

  // every symbol of a lane replaced by an error
  int jam_code_lane = -1;
  int jam_disparity_lane = -1;

  // wire events seen on lane 0
  event   vb_event;
  realtime vb_time = 0.0;
  int     vb_frame = -1;
  int     lines_on_wire = 0;
  realtime line_time_on_wire = 0.0;

  raw_symbol_t lane_queue[4][$];
  int          vb_frames[$];

  function automatic raw_symbol_t make_symbol(input int tag, input bit k, input logic [7:0] data);
    raw_symbol_t symbol;
    symbol.tag = tag[2:0];
    symbol.k = k;
    symbol.data = data;
    symbol.plain = !scramble_on;
    return symbol;
  endfunction

  function automatic logic [31:0] random_word(input int salt);
    return mix32(seed * 32'h1b873593 + salt);
  endfunction

  // symbol times per line and pixel bytes per transfer unit follow Mvid/Nvid
  function automatic int line_length(input longint number);
    longint scaled = longint'(format.htotal) * format.nvid;
    return int'(((number + 1) * scaled) / format.mvid - (number * scaled) / format.mvid);
  endfunction

  function automatic int unit_bytes(input int unit);
    longint scaled = 64 * 3 * longint'(format.mvid);
    longint divisor = 4 * longint'(format.nvid);
    return int'(((unit + 1) * scaled) / divisor - (unit * scaled) / divisor);
  endfunction

  function automatic logic [7:0] msa_byte(input video_format_t sent, input int lane, input int index);
    logic [7:0] bytes[9];
    case (lane)
      0: bytes = '{sent.mvid[23:16], sent.mvid[15:8], sent.mvid[7:0], sent.htotal[15:8], sent.htotal[7:0],
                   sent.vtotal[15:8], sent.vtotal[7:0], {sent.hsp, sent.hsw[14:8]}, sent.hsw[7:0]};
      1: bytes = '{sent.mvid[23:16], sent.mvid[15:8], sent.mvid[7:0], sent.hstart[15:8], sent.hstart[7:0],
                   sent.vstart[15:8], sent.vstart[7:0], {sent.vsp, sent.vsw[14:8]}, sent.vsw[7:0]};
      2: bytes = '{sent.mvid[23:16], sent.mvid[15:8], sent.mvid[7:0], sent.hwidth[15:8], sent.hwidth[7:0],
                   sent.vheight[15:8], sent.vheight[7:0], 8'h00, 8'h00};
      default: bytes = '{sent.nvid[23:16], sent.nvid[15:8], sent.nvid[7:0], MSA_MISC0, MSA_MISC1, 8'h00, 8'h00, 8'h00, 8'h00};
    endcase
    return bytes[index];
  endfunction

  task automatic build_line();
    int vblank_lines;
    bit vblank;
    int length;
    raw_symbol_t symbols[4][];
    bit sr;
    int position;
    int bytes_per_lane;
    int units;
    int placed;
    bit corrupt_here;
    int corrupt_lane;
    bit corrupt_sr;
    bit msa_here;
    video_format_t announced;

    // lead-in lines carry attributes, then one line without video, so that the first frame starts cleanly
    if (lead_in == 0 && line_in_frame == 0)
      frame++;

    // an announced format is sent from the frame after its MSA
    if (next_format_frame >= 0 && frame > next_format_frame) begin
      format = next_format;
      next_format_frame = -1;
    end
    vblank_lines = format.vtotal - format.vheight;
    bytes_per_lane = 3 * format.hwidth / 4;
    vblank = lead_in > 1 || (lead_in == 0 && line_in_frame < vblank_lines);
    length = line_length(line_number);
    if (lead_in == 0 && frame == end_align_frame) begin
      longint frame_end = symbols_queued;
      for (int i = line_in_frame; i < format.vtotal; i++)
        frame_end += line_length(line_number + i - line_in_frame);
      end_align_stretch = int'(((longint'(end_align_residue) - frame_end) % 4 + 4) % 4);
      length += end_align_stretch;
      end_align_frame = -1;
    end
    for (int k = 0; k < 4; k++) begin
      symbols[k] = new[length];
      for (int p = 0; p < length; p++)
        symbols[k][p] = make_symbol(TAG_DUMMY, 0, 8'h00);
    end

    // blanking start, VB-ID, Mvid, Maud
    corrupt_here = 0;
    corrupt_lane = -1;
    corrupt_sr = 0;
    foreach (marker_faults[i])
      if (lead_in == 0 && marker_faults[i].frame == frame && marker_faults[i].line == line_in_frame) begin
        corrupt_here = 1;
        corrupt_lane = marker_faults[i].lane;
        corrupt_sr = marker_faults[i].sr;
      end
    sr = sr_all || sr_request || (bs_count % sr_period == 0) || (corrupt_here && corrupt_sr);
    sr_request = corrupt_here && corrupt_sr;
    bs_count++;
    for (int k = 0; k < 4; k++) begin
      symbols[k][0] = make_symbol((lead_in == 0 && line_in_frame == 0) ? TAG_VB_START : TAG_MARK, 1, sr ? SYM_SR : SYM_BS);
      if (corrupt_here && k == corrupt_lane)
        symbols[k][0].tag = TAG_CORRUPT;
      symbols[k][1] = make_symbol(TAG_OTHER, 0, {7'd0, vblank});
      symbols[k][2] = make_symbol(TAG_OTHER, 0, format.mvid[7:0]);
      symbols[k][3] = make_symbol(TAG_OTHER, 0, 8'h00);
    end
    if (lead_in == 0 && line_in_frame == 0)
      vb_frames.push_back(frame);

    // attributes once per frame
    position = 4;
    msa_here = lead_in == 0 && vblank && line_in_frame == msa_line
               && !(frame >= msa_gap_frame && frame < msa_gap_frame + msa_gap_frames);
    announced = (lead_in == 0 && frame == next_format_frame) ? next_format : format;
    if (msa_here && zero_nvid_msa) begin
      announced.nvid = 0;
      zero_nvid_msa = 0;
      zero_nvid_sent++;
    end
    if (msa_here || lead_in > 1) begin
      for (int k = 0; k < 4; k++) begin
        symbols[k][4] = make_symbol(TAG_MARK, 1, SYM_SS);
        symbols[k][5] = make_symbol(TAG_MARK, 1, SYM_SS);
        for (int i = 0; i < 9; i++)
          symbols[k][6 + i] = make_symbol(TAG_OTHER, 0, msa_byte(announced, k, i) ^ ((k == garble_msa_lane) ? 8'h5a : 8'h00));
        symbols[k][15] = make_symbol(TAG_MARK, 1, SYM_SE);
      end
      position = 16;
      if (garble_msa_lane >= 0 && lead_in == 0) begin
        garble_msa_lane = -1;
        garbled_msa_sent++;
      end
    end

    // an MSA of the wrong length with every byte changed, which the receiver must ignore
    if (lead_in == 0 && vblank && line_in_frame >= 2 && odd_msa_length > 0 && position + odd_msa_length + 3 + 8 < length) begin
      for (int k = 0; k < 4; k++) begin
        symbols[k][position] = make_symbol(TAG_MARK, 1, SYM_SS);
        symbols[k][position + 1] = make_symbol(TAG_MARK, 1, SYM_SS);
        for (int i = 0; i < odd_msa_length; i++)
          symbols[k][position + 2 + i] = make_symbol(TAG_OTHER, 0, msa_byte(format, k, i % 9) ^ 8'ha5);
        symbols[k][position + 2 + odd_msa_length] = make_symbol(TAG_MARK, 1, SYM_SE);
      end
      position += odd_msa_length + 3 + 8;
      odd_msa_length = 0;
      odd_msa_sent++;
    end

    // secondary data packets, deferred when the line is full or is not the chosen one
    if (lead_in == 0 && vblank && line_in_frame >= 2 && (packet_line < 0 || line_in_frame == packet_line)) begin
      while (packets.size() > 0 && position + packets[0].words.size() + 2 + 8 < length) begin
        packet_t packet = packets.pop_front();
        for (int k = 0; k < 4; k++)
          symbols[k][position] = make_symbol(TAG_MARK, 1, SYM_SS);
        for (int w = 0; w < packet.words.size(); w++)
          for (int k = 0; k < 4; k++)
            symbols[k][position + 1 + w] = make_symbol(TAG_OTHER, 0, packet.words[w][8*k +: 8]);
        // a packet that loses its SE is closed by the SS of the next one, and one
        // without an SE in blanking by the BS that follows
        if (packets_without_se > 0) begin
          packets_without_se--;
          position += packet.words.size() + 2 + packet.gap;
        end else begin
          if (!packet.lose_se)
            for (int k = 0; k < 4; k++)
              symbols[k][position + 1 + packet.words.size()] = make_symbol(TAG_MARK, 1, SYM_SE);
          position += packet.words.size() + (packet.lose_se ? 1 : 2) + packet.gap;
        end
      end
    end

    // stray SS
    if (lead_in == 0 && frame == stray_frame && line_in_frame == vblank_lines - 1)
      symbols[0][length - 8] = make_symbol(TAG_OTHER, 1, SYM_SS);

    // active line: BE, then transfer units that end at the next BS
    if (!vblank && lead_in == 0) begin
      int active_line = line_in_frame - vblank_lines;
      int start;
      int last_count;
      units = 0;
      placed = 0;
      while (placed < bytes_per_lane) begin
        last_count = bytes_per_lane - placed;
        placed += unit_bytes(units);
        units++;
      end
      if (last_count > unit_bytes(units - 1))
        last_count = unit_bytes(units - 1);
      start = open_last_unit ? length - 64 * (units - 1) - last_count : length - 64 * units;
      if (start < 5)
        $fatal(1, "line format leaves no horizontal blanking");
      for (int k = 0; k < 4; k++) begin
        int byte_index = 0;
        symbols[k][start - 1] = make_symbol(TAG_MARK, 1, SYM_BE);
        for (int unit = 0; unit < units; unit++) begin
          int base = start + 64 * unit;
          int count = unit_bytes(unit);
          if (count > bytes_per_lane - byte_index)
            count = bytes_per_lane - byte_index;
          for (int i = 0; i < count; i++) begin
            int column = k + 4 * (byte_index / 3);
            logic [23:0] value = pixel_value(seed, frame, active_line, column);
            case (byte_index % 3)
              0: symbols[k][base + i] = make_symbol(TAG_PIXEL, 0, value[23:16]);
              1: symbols[k][base + i] = make_symbol(TAG_PIXEL, 0, value[15:8]);
              default: symbols[k][base + i] = make_symbol(TAG_PIXEL, 0, value[7:0]);
            endcase
            byte_index++;
          end
          if (open_last_unit && unit == units - 1)
            continue;
          symbols[k][base + count] = make_symbol(TAG_MARK, 1, SYM_FS);
          if (frame == hide_fs_frame && active_line == hide_fs_line && unit == hide_fs_unit)
            symbols[k][base + count] = make_symbol(TAG_OTHER, 0, 8'h5a);
          for (int i = count + 1; i < 63; i++) begin
            logic [31:0] fill = random_word(int'(line_number) * 4096 + base + i);
            symbols[k][base + i] = make_symbol(TAG_OTHER, 0, fill[8*k +: 8]);
          end
          symbols[k][base + 63] = make_symbol(TAG_MARK, 1, SYM_FE);
        end
      end

      // stray BE, VB-ID flag and FE
      if (frame == stray_frame) begin
        case (active_line)
          0: symbols[0][4] = make_symbol(TAG_OTHER, 1, SYM_BE);
          1: begin
            symbols[1][1].data = 8'h01;
            symbols[3][1].data = 8'h01;
          end
          2: begin
            symbols[1][start + unit_bytes(0) + 1] = make_symbol(TAG_OTHER, 1, SYM_FE);
            symbols[3][start + unit_bytes(0) + 1] = make_symbol(TAG_OTHER, 1, SYM_FE);
          end
          default: ;
        endcase
      end
    end

    // one extra symbol on a slipped lane
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < length; p++) begin
        lane_queue[k].push_back(symbols[k][p]);
        if (p == 3 && k == slip_lane)
          lane_queue[k].push_back(make_symbol(TAG_OTHER, 0, 8'h00));
      end
    end
    symbols_queued += length + ((slip_lane == 0) ? 1 : 0);
    slip_lane = -1;

    line_number++;
    if (lead_in > 0) begin
      lead_in--;
    end else begin
      line_in_frame++;
      if (line_in_frame == format.vtotal)
        line_in_frame = 0;
    end
  endtask

  task automatic start();
    frame = -1;
    line_in_frame = 0;
    lead_in = 3;
    bs_count = 0;
    symbols_queued = skew[0];
    for (int k = 0; k < 4; k++) begin
      lane_queue[k].delete();
      for (int i = 0; i < skew[k]; i++)
        lane_queue[k].push_back(make_symbol(TAG_OTHER, 0, 8'h00));
    end
    running = 1;
  endtask

  // later symbols of one lane move back by the given number of symbol times
  task automatic delay_lane(input int lane, input int symbols);
    for (int i = 0; i < symbols; i++)
      lane_queue[lane].push_front(make_symbol(TAG_OTHER, 0, 8'h00));
    skew[lane] += symbols;
    if (lane == 0)
      symbols_queued += symbols;
  endtask

  task automatic add_packet(input int words, input int gap, input int salt, output packet_t packet);
    packet.words.delete();
    for (int w = 0; w < words; w++) begin
      logic [31:0] word = random_word(salt * 64 + w);
      if (w == 0)
        word[7:0] = 8'h00;
      packet.words.push_back(word);
    end
    packet.gap = gap;
    packet.lose_se = 0;
    packets.push_back(packet);
  endtask

  // lane drivers
  logic [15:0] lfsr[4] = '{16'hffff, 16'hffff, 16'hffff, 16'hffff};
  logic        disparity[4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_driver
    always @(posedge lane_tick[lane]) begin
      logic [39:0] word;
      int injected_code;
      bit injected_disparity;
      bit word_hit;
      injected_code = 0;
      injected_disparity = 0;
      word_hit = 0;
      for (int s = 0; s < 4; s++) begin
        raw_symbol_t symbol;
        logic [7:0] scrambled;
        logic [7:0] sent;
        logic [9:0] code;
        logic [10:0] other;
        logic [15:0] lfsr_next;
        logic rd_before;
        logic rd_next;
        bit is_sr;

        if (running && lane_queue[lane].size() < 1)
          build_line();
        if (running) begin
          symbol = lane_queue[lane].pop_front();
        end else begin
          symbol = make_symbol(TAG_OTHER, 0, 8'h00);
        end

        if (lane == 0 && symbol.tag == TAG_VB_START) begin
          vb_time = $realtime;
          vb_frame = vb_frames.pop_front();
          -> vb_event;
        end
        if (lane == 0 && (symbol.tag == TAG_VB_START || (symbol.k && (symbol.data == SYM_BS || symbol.data == SYM_SR)) || symbol.tag == TAG_CORRUPT)) begin
          lines_on_wire++;
          line_time_on_wire = $realtime;
        end

        is_sr = symbol.k && symbol.data == SYM_SR;
        {lfsr_next, scrambled} = scramble(symbol.data, symbol.k, is_sr, lfsr[lane]);
        lfsr[lane] = lfsr_next;
        sent = symbol.plain ? symbol.data : scrambled;
        rd_before = disparity[lane];
        {rd_next, code} = encode_8b10b(sent, symbol.k, rd_before);

        // a balanced code that is in neither column leaves the disparity alone
        if (lane == jam_code_lane) begin
          code = 10'b0011111000;
          rd_next = rd_before;
          code_errors_sent[lane]++;
        end else if (lane == jam_disparity_lane) begin
          // D.0.1 from the positive column has four ones, so every symbol after the first is a disparity error
          other = encode_8b10b(8'h20, 1'b0, 1'b1);
          code = other[9:0];
          rd_next = disparity_after(code, rd_before);
          disparity_errors_sent[lane]++;
        end else if (symbol.tag == TAG_CORRUPT) begin
          code = 10'b0011111000;
          rd_next = rd_before;
        end else if (symbol.tag == TAG_DUMMY && lane == code_error_lane && code_error_words > 0 && injected_code < code_error_per_word) begin
          code = 10'b0011111000;
          rd_next = rd_before;
          injected_code++;
          code_errors_sent[lane]++;
          word_hit = 1;
        end else if (symbol.tag == TAG_DUMMY && lane == disparity_error_lane && disparity_error_words > 0 && !injected_disparity) begin
          other = encode_8b10b(sent, symbol.k, !rd_before);
          if (other[9:0] != code) begin
            code = other[9:0];
            rd_next = disparity_after(code, rd_before);
            injected_disparity = 1;
            disparity_errors_sent[lane]++;
          end
        end
        disparity[lane] = rd_next;
        word[10*s +: 10] = code;
      end
      if (word_hit)
        code_error_words--;
      if (injected_disparity)
        disparity_error_words--;
      if (!lane_pause[lane])
        lane_data[lane] <= #1.5 word;
    end
  end

endmodule
