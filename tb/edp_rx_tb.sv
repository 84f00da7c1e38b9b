module edp_rx_tb;
  import edp_rx_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PLL_BASE = 12'h014;
  localparam logic [11:0] REG_LOOP_SHIFT = 12'h018;
  localparam logic [11:0] REG_PKT_READ_PTR = 12'h01c;
  localparam logic [11:0] REG_DESKEW_STATUS = 12'h200;
  localparam logic [11:0] REG_MSA_MVID = 12'h204;
  localparam logic [11:0] REG_MSA_NVID = 12'h208;
  localparam logic [11:0] REG_MSA_H = 12'h20c;
  localparam logic [11:0] REG_MSA_HSTART = 12'h210;
  localparam logic [11:0] REG_MSA_V = 12'h214;
  localparam logic [11:0] REG_MSA_VSTART = 12'h218;
  localparam logic [11:0] REG_MSA_MISC = 12'h21c;
  localparam logic [11:0] REG_PKT_WRITE_PTR = 12'h220;
  localparam logic [11:0] REG_PKT_COUNT = 12'h224;
  localparam logic [11:0] REG_VIDEO_ERRORS = 12'h228;
  localparam logic [11:0] REG_TRACKER = 12'h22c;
  localparam logic [11:0] REG_PHASE_ERROR = 12'h230;
  localparam logic [11:0] REG_MSA_ERRORS = 12'h234;
  localparam logic [11:0] REG_PIXEL_STATUS = 12'h300;
  localparam logic [11:0] REG_PKT_MEM = 12'h400;

  localparam int RESET_LINK = 4;
  localparam int RESET_APB = 5;
  localparam int RESET_PIX = 6;
  localparam realtime RESET_LENGTH = 1000.0;

  // A lane leaves reset at negative disparity whatever the source's, so a few
  // column-specific codes can count as disparity errors until an unbalanced one.
  localparam int DISPARITY_START_ERRORS = 4;

  function automatic logic [11:0] lane_register(input int lane, input int offset);
    return 12'h100 + 12'(16 * lane + offset);
  endfunction

  typedef logic [31:0] word_queue_t[$];

  // clocks
  realtime lclk_period = 12.5;
  realtime lane_period = 14.814;
  realtime lane_phase[4] = '{0.0, 3.7, 8.1, 11.9};
  realtime pclk_period = 12.987;
  realtime aclk_period = 20.0;
  bit      pclk_follows_pll = 0;
  real     pll_scale = 1.0;

  logic [3:0] lane_tick = '0;
  logic [3:0] lane_pause = '0;
  logic [3:0] rclk;
  logic       lclk = 0;
  logic       pclk = 0;
  logic       aclk = 0;
  logic       test_clk = 0;
  logic       test_mode = 0;
  logic       bus_clk;
  logic [3:0] source_tick;

  assign rclk = lane_tick & ~lane_pause;

  // in test mode the APB and the lanes are driven from test_clk
  assign bus_clk = test_mode ? test_clk : aclk;
  assign source_tick = test_mode ? {4{test_clk}} : lane_tick;

  // resets
  logic [3:0] rx_rst_n = '0;
  logic       link_rst_n = 0;
  logic       apb_presetn = 0;
  logic       pix_rst_n = 0;

  // ports
  logic [3:0][39:0] lane_data;
  logic [47:0]      pix_data;
  logic             pix_de;
  logic             pix_hsync;
  logic             pix_vsync;
  logic [23:0]      pll_freq;
  logic             pll_update;
  logic             irq;
  logic             apb_psel = 0;
  logic             apb_penable = 0;
  logic             apb_pwrite = 0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic [7:0]       test_so;

  edp_rx dut (
    .rclk0       (rclk[0]),
    .rclk1       (rclk[1]),
    .rclk2       (rclk[2]),
    .rclk3       (rclk[3]),
    .rx0_rst_n   (rx_rst_n[0]),
    .rx1_rst_n   (rx_rst_n[1]),
    .rx2_rst_n   (rx_rst_n[2]),
    .rx3_rst_n   (rx_rst_n[3]),
    .rx0_data    (lane_data[0]),
    .rx1_data    (lane_data[1]),
    .rx2_data    (lane_data[2]),
    .rx3_data    (lane_data[3]),
    .lclk        (lclk),
    .link_rst_n  (link_rst_n),
    .pclk        (pclk),
    .pix_rst_n   (pix_rst_n),
    .pix_data    (pix_data),
    .pix_de      (pix_de),
    .pix_hsync   (pix_hsync),
    .pix_vsync   (pix_vsync),
    .pll_freq    (pll_freq),
    .pll_update  (pll_update),
    .irq         (irq),
    .aclk        (aclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .test_se     (1'b0),
    .test_si     (8'd0),
    .test_so     (test_so)
  );

  edp_rx_source source (
    .lane_tick  (source_tick),
    .lane_pause (lane_pause),
    .lane_data  (lane_data)
  );

  string test_name = "workload";
  int    seed = 1;
  bit    debug = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    $finish;
  endtask

  // formats
  function automatic video_format_t short_format();
    video_format_t format;
    format.htotal = 200;
    format.hstart = 32;
    format.hwidth = 160;
    format.hsw = 16;
    format.hsp = 0;
    format.vtotal = 10;
    format.vstart = 3;
    format.vheight = 4;
    format.vsw = 1;
    format.vsp = 0;
    format.mvid = 15400;
    format.nvid = 27000;
    return format;
  endfunction

  // 1920x1200 reduced-blanking line timing with a short frame
  function automatic video_format_t workload_format();
    video_format_t format;
    format.htotal = 2080;
    format.hstart = 112;
    format.hwidth = 1920;
    format.hsw = 32;
    format.hsp = 0;
    format.vtotal = 24;
    format.vstart = 2;
    format.vheight = 20;
    format.vsw = 1;
    format.vsp = 1;
    format.mvid = 15400;
    format.nvid = 27000;
    return format;
  endfunction

  // full lines and frames longer than the error's peak, so that an uncorrected 0.5% offset
  // drifts by about 52 words in one frame
  function automatic video_format_t tracker_format();
    video_format_t format;
    format = workload_format();
    format.vtotal = 40;
    format.vstart = 3;
    format.vheight = 34;
    return format;
  endfunction

  // one active line a frame, 350.6 symbol times a line
  function automatic video_format_t one_line_format();
    video_format_t format;
    format.htotal = 200;
    format.hstart = 24;
    format.hwidth = 160;
    format.hsw = 8;
    format.hsp = 0;
    format.vtotal = 12;
    format.vstart = 3;
    format.vheight = 1;
    format.vsw = 2;
    format.vsp = 0;
    format.mvid = 18690;
    format.nvid = 32768;
    return format;
  endfunction

  video_format_t format;

  function automatic realtime line_time();
    return format.htotal / 2 * pclk_period;
  endfunction

  // lclk edge history for the interrupt window
  realtime lclk_edges[$];

  always @(posedge lclk) begin
    lclk_edges.push_back($realtime);
    if (lclk_edges.size() > 64)
      void'(lclk_edges.pop_front());
  end

  // pixel clock from the PLL word, 8 Hz a step, scaled by the PLL's own error
  always @(posedge lclk)
    if (pclk_follows_pll && pll_update && pll_freq != 0)
      pclk_period <= 1.0e9 / (real'(pll_freq) * 8.0 * pll_scale);

  always @(posedge lclk)
    if (debug && pll_update)
      $display("%0t pll_freq %0d", $realtime, pll_freq);

  // APB master
  bit      apb_busy = 0;
  realtime apb_done_time = 0.0;
  int      apb_waits = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input bit immediate = 0);
    logic ready;
    int waited = 0;
    while (apb_busy)
      @(posedge bus_clk);
    apb_busy = 1;
    if (!immediate) begin
      @(posedge bus_clk);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge bus_clk);
    #1;
    apb_penable = 1;
    forever begin
      @(negedge bus_clk);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge bus_clk);
      if (ready)
        break;
      waited++;
      if (waited > 64)
        fail($sformatf("APB access to %03h never completed", address));
    end
    apb_done_time = $realtime;
    apb_waits = waited;
    if (!immediate && waited != ((!write && !error && address >= REG_PKT_MEM && address < 12'h800) ? 1 : 0))
      fail($sformatf("APB %s of %03h took %0d wait states", write ? "write" : "read", address, waited));
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(0, address, 32'd0, rdata, error);
    if (error)
      fail($sformatf("read of %03h returned pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1, address, wdata, rdata, error);
    if (error)
      fail($sformatf("write of %03h returned pslverr", address));
  endtask

  // read once the unit behind the register is up
  task automatic apb_read_up(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    for (int attempt = 0; attempt < 400; attempt++) begin
      apb_access(0, address, 32'd0, rdata, error);
      if (!error)
        return;
      if (rdata != 0)
        fail($sformatf("pslverr read of %03h returned data %08h", address, rdata));
    end
    fail($sformatf("register %03h stays down", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read_up(address, rdata);
    if ((rdata & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, rdata & mask, expected & mask));
  endtask

  task automatic check_msa(input string what);
    expect_register(REG_MSA_MVID, 32'hffffffff, format.mvid, {what, ", MSA_MVID"});
    expect_register(REG_MSA_NVID, 32'hffffffff, format.nvid, {what, ", MSA_NVID"});
    expect_register(REG_MSA_H, 32'hffffffff, {format.hwidth[15:0], format.htotal[15:0]}, {what, ", MSA_H"});
    expect_register(REG_MSA_HSTART, 32'hffffffff, {format.hsp, format.hsw[14:0], format.hstart[15:0]}, {what, ", MSA_HSTART"});
    expect_register(REG_MSA_V, 32'hffffffff, {format.vheight[15:0], format.vtotal[15:0]}, {what, ", MSA_V"});
    expect_register(REG_MSA_VSTART, 32'hffffffff, {format.vsp, format.vsw[14:0], format.vstart[15:0]}, {what, ", MSA_VSTART"});
    expect_register(REG_MSA_MISC, 32'hffffffff, {16'd0, MSA_MISC1, MSA_MISC0}, {what, ", MSA_MISC"});
  endtask

  // resets
  task automatic set_reset(input int which, input logic level);
    case (which)
      RESET_LINK: link_rst_n = level;
      RESET_APB: apb_presetn = level;
      RESET_PIX: pix_rst_n = level;
      default: rx_rst_n[which] = level;
    endcase
  endtask

  function automatic string reset_name(input int which);
    case (which)
      RESET_LINK: return "link_rst_n";
      RESET_APB: return "apb_presetn";
      RESET_PIX: return "pix_rst_n";
      default: return $sformatf("rx%0d_rst_n", which);
    endcase
  endfunction

  // a register that needs the unit behind the reset, and its value just after that reset
  function automatic logic [11:0] probe_register(input int which);
    case (which)
      RESET_LINK: return REG_DESKEW_STATUS;
      RESET_APB: return REG_ID;
      RESET_PIX: return REG_PIXEL_STATUS;
      default: return lane_register(which, 0);
    endcase
  endfunction

  // The access is presented in the same step as the release, so its setup phase is the first aclk cycle after the reset.
  task automatic access_after_release(input int which, input logic [11:0] address, input bit answers, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    apb_access(0, address, 32'd0, rdata, error, 1);
    if (!answers && (!error || rdata != 0))
      fail($sformatf("first access after %s: register %03h gave pslverr %b with data %08h, expected the error response",
                     reset_name(which), address, error, rdata));
    if (answers && (error || rdata != expected))
      fail($sformatf("first access after %s: register %03h gave pslverr %b with data %08h, expected %08h",
                     reset_name(which), address, error, rdata, expected));
  endtask

  // checker
  typedef struct {
    logic        de;
    logic        hsync;
    logic        vsync;
    logic [47:0] data;
    realtime     time_ns;
  } sample_t;

  sample_t samples[$];
  bit      checker_on = 0;
  bit      locked = 0;
  int      h_count = 0;
  int      v_count = 0;
  int      current_frame = -1;
  bit      window_open = 0;
  int      window_frame = -1;
  realtime window_end = 0.0;
  bit      damage = 0;
  bit      relock_pending = 0;
  bit      v_unknown = 0;
  int      last_window_frame = -1;
  int      compare_from_frame = 0;
  realtime unlock_at = -1.0;
  logic    previous_vsync = 0;
  bit      skip_line[longint];
  longint  pixels_checked = 0;
  longint  de_cycles = 0;
  int      lines_compared = 0;
  int      last_checked_frame = -1;
  realtime frame_start_times[$];
  int      frame_start_frames[$];
  int      frame_starts = 0;

  // attributes announced for the output frame of pending_frame
  video_format_t pending_format;
  int            pending_frame = -1;

  function automatic longint line_key(input int frame, input int line);
    return longint'(frame) * 65536 + line;
  endfunction

  always @(source.vb_event) begin
    if (debug)
      $display("%0.1f ns: vertical blanking of frame %0d sent", source.vb_time, source.vb_frame);
    window_open = 1;
    window_frame = source.vb_frame;
    last_window_frame = source.vb_frame;
    window_end = source.vb_time + 1.2 * line_time() + 3000.0;
  end

  task automatic unlock_checker();
    unlock_at = $realtime;
    relock_pending = 1;
  endtask

  function automatic bit starts_line(input video_format_t timing);
    int width = (timing.hsw + 1) / 2;
    for (int i = 0; i <= width; i++)
      if ((samples[i].hsync ^ timing.hsp) != (i < width))
        return 0;
    return 1;
  endfunction

  function automatic bit line_start_pattern();
    return starts_line(format);
  endfunction

  // A sync pattern alone can also appear inside a line of the old timing, so a new timing is
  // recognized by a whole line of it and the start of the next.
  function automatic bit starts_frame(input video_format_t timing);
    int half_total = timing.htotal / 2;
    int width = (timing.hsw + 1) / 2;
    for (int i = 0; i <= half_total; i++)
      if ((samples[i].hsync ^ timing.hsp) != ((i % half_total) < width))
        return 0;
    return 1;
  endfunction

  function automatic int lookahead();
    int length = (format.hsw + 1) / 2 + 1;
    if (pending_frame >= 0 && pending_format.htotal / 2 + 1 > length)
      length = pending_format.htotal / 2 + 1;
    return length;
  endfunction

  task automatic finish_frame(input sample_t sample);
    int skipped = 0;
    for (int line = 0; line < format.vheight; line++)
      if (skip_line.exists(line_key(current_frame, line)))
        skipped++;
    if (!damage && current_frame >= compare_from_frame && lines_compared + skipped == format.vheight)
      last_checked_frame = current_frame;
    if (debug)
      $display("%0.1f ns: frame %0d ends with %0d lines compared and %0d skipped", sample.time_ns, current_frame, lines_compared, skipped);
    lines_compared = 0;
  endtask

  // a lock that comes early cuts the last line short, and that frame ends there
  task automatic frame_start(input sample_t sample);
    if (locked && v_count != format.vstart + format.vheight)
      finish_frame(sample);
    h_count = 0;
    v_count = format.vstart + format.vheight;
    current_frame = window_open ? window_frame : source.frame;
    v_unknown = 0;
    if (window_open)
      relock_pending = 0;
    if (window_open) begin
      frame_start_times.push_back(sample.time_ns);
      frame_start_frames.push_back(current_frame);
    end
    window_open = 0;
    frame_starts++;
    if (debug)
      $display("%0.1f ns: output frame start for frame %0d", sample.time_ns, current_frame);
  endtask

  task automatic check_cycle();
    sample_t sample = samples[0];
    bit expect_hsync;
    bit expect_vsync;
    bit expect_de;
    int half_total = format.htotal / 2;

    // a reset reaches the pixel side through its synchronizer, so a few cycles go unchecked
    if (unlock_at >= 0.0 && sample.time_ns >= unlock_at) begin
      locked = 0;
      if (sample.time_ns < unlock_at + 8 * pclk_period)
        return;
      unlock_at = -1.0;
    end
    if (window_open && sample.time_ns > window_end)
      window_open = 0;

    // Announced attributes take over at their frame's output frame start, which can fall on
    // the line wrap or cut the line short.
    if (locked && pending_frame >= 0 && window_open && window_frame >= pending_frame && starts_frame(pending_format)) begin
      format = pending_format;
      pending_frame = -1;
      frame_start(sample);
    end

    // frame lock
    if (!locked) begin
      if (sample.de || sample.data != 0)
        fail("pix_de or pix_data active before the first frame start");
      if (line_start_pattern() && (window_open || damage)) begin
        frame_start(sample);
        locked = 1;
      end else begin
        return;
      end
    end else if (line_start_pattern() && h_count != 0) begin
      if (!(window_open || damage))
        fail($sformatf("output timing restarted outside a frame-lock window (h %0d, v %0d)", h_count, v_count));
      frame_start(sample);
    end else if (h_count == 0 && v_count == format.vstart + format.vheight && window_open) begin
      current_frame = window_frame;
    end

    // After a fault the lock can land on a line start at another line, which hsync cannot show,
    // so the line count is taken again from the next VSYNC leading edge.
    if (relock_pending && h_count == 0 && (sample.vsync ^ format.vsp) && !(previous_vsync ^ format.vsp) && v_count != 0) begin
      v_count = 0;
      v_unknown = 0;
      relock_pending = 0;
      current_frame = last_window_frame;
    end
    previous_vsync = sample.vsync;

    // timing
    expect_hsync = (2 * h_count < format.hsw) ^ format.hsp;
    expect_vsync = (v_count < format.vsw) ^ format.vsp;
    expect_de = 2 * h_count >= format.hstart && 2 * h_count < format.hstart + format.hwidth
                && v_count >= format.vstart && v_count < format.vstart + format.vheight;
    if (relock_pending && (sample.vsync !== expect_vsync || sample.de !== expect_de))
      v_unknown = 1;
    if (v_unknown) begin
      expect_vsync = sample.vsync;
      expect_de = sample.de;
    end
    if (sample.hsync !== expect_hsync || sample.vsync !== expect_vsync || sample.de !== expect_de)
      fail($sformatf("timing at h %0d v %0d of frame %0d: de/hsync/vsync %b%b%b, expected %b%b%b", h_count, v_count,
                     current_frame, sample.de, sample.hsync, sample.vsync, expect_de, expect_hsync, expect_vsync));

    // pixels
    if (!sample.de && sample.data != 0)
      fail($sformatf("pix_data %012h with pix_de low", sample.data));
    if (sample.de && !v_unknown) begin
      int line = v_count - format.vstart;
      int column = 2 * h_count - format.hstart;
      de_cycles++;
      if (current_frame >= compare_from_frame && !damage && !skip_line.exists(line_key(current_frame, line))) begin
        logic [47:0] expected = {pixel_value(seed, current_frame, line, column + 1), pixel_value(seed, current_frame, line, column)};
        if (sample.data !== expected)
          fail($sformatf("pixel %0d of line %0d, frame %0d: %012h, expected %012h", column, line, current_frame, sample.data, expected));
        pixels_checked += 2;
        if (column + 2 == format.hwidth)
          lines_compared++;
      end
    end

    // next position
    h_count++;
    if (h_count == half_total) begin
      h_count = 0;
      if (v_count == format.vstart + format.vheight - 1)
        finish_frame(sample);
      v_count++;
      if (v_count == format.vtotal)
        v_count = 0;
    end
  endtask

  always @(negedge pclk) begin
    if (checker_on) begin
      sample_t sample;
      sample.de = pix_de;
      sample.hsync = pix_hsync;
      sample.vsync = pix_vsync;
      sample.data = pix_data;
      sample.time_ns = $realtime;
      samples.push_back(sample);
      if (samples.size() > lookahead()) begin
        check_cycle();
        void'(samples.pop_front());
      end
    end
  end

  task automatic wait_frame_checked(input int frame, input string what);
    realtime limit = $realtime + (frame - source.frame + 3) * format.vtotal * line_time();
    while (last_checked_frame < frame) begin
      @(posedge aclk);
      if ($realtime > limit)
        fail($sformatf("%s: frame %0d was never checked bit-exact (last %0d)", what, frame, last_checked_frame));
    end
  endtask

  // mark the damage of a fault, and compare again from the first frame sent after recovery
  task automatic begin_damage();
    damage = 1;
    relock_pending = 1;
    source.sr_all = 1;
  endtask

  task automatic end_damage(input string what);
    int frame;
    source.sr_all = 0;
    frame = source.frame + 1;
    compare_from_frame = frame;
    damage = 0;
    wait_frame_checked(frame, what);
  endtask

  task automatic wait_lines(input real lines);
    #(lines * line_time());
  endtask

  task automatic wait_active_line(input int line);
    while (!(source.line_in_frame == format.vtotal - format.vheight + line && source.lead_in == 0))
      @(posedge lclk);
    wait_lines(1.5);
  endtask

  // start-up
  task automatic bring_up();
    checker_on = 0;
    #2000;
    apb_presetn = 1;
    #37.3;
    pix_rst_n = 1;
    #11.1;
    link_rst_n = 1;
    #5.2;
    rx_rst_n = 4'hf;
    #300;
    source.start();
    checker_on = 1;
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] value;
    longint lane_cycles;
    longint lost = 0;
    realtime start_time;
    real symbols_per_clock;
    format = workload_format();
    source.format = format;
    source.skew = '{0, 5, 8, 3};
    bring_up();
    start_time = $realtime;
    wait_frame_checked(0, "workload");
    for (int k = 0; k < 4; k++) begin
      apb_read_up(lane_register(k, 8), value);
      if (value[15:0] != 0)
        fail($sformatf("workload: lane %0d reports %0d elastic overflows", k, value[15:0]));
      lost += value[15:0];
    end
    expect_register(REG_VIDEO_ERRORS, 32'hffffffff, 32'd0, "workload line buffer and gearbox errors");
    expect_register(REG_PIXEL_STATUS, 32'hffff0000, 32'd0, "workload underflows");
    lane_cycles = longint'(($realtime - start_time) / lane_period);
    symbols_per_clock = 16.0 - 16.0 * 4.0 * real'(lost) / real'(lane_cycles);
    $display("FIGURE lane_symbols_per_clock %0.2f", symbols_per_clock);
    $display("FIGURE pixels_per_clock %0.2f", real'(pixels_checked) / real'(de_cycles));
    if (pixels_checked != longint'(format.hwidth) * format.vheight)
      fail($sformatf("workload checked %0d pixels, expected %0d", pixels_checked, format.hwidth * format.vheight));
  endtask

  task automatic reset_mid_traffic(input int which);
    wait_active_line(2);
    if (which != RESET_APB)
      begin_damage();
    if (which == RESET_LINK || which == RESET_PIX)
      unlock_checker();
    set_reset(which, 0);
    #(RESET_LENGTH);
    set_reset(which, 1);
    access_after_release(which, probe_register(which), which == RESET_APB, 32'h4544_5258);
    expect_register(REG_ID, 32'hffffffff, 32'h4544_5258, "ID after reset");
    wait_lines(3);
    if (which != RESET_APB)
      end_damage($sformatf("recovery from %s", reset_name(which)));
    else
      wait_frame_checked(source.frame + 1, "traffic across apb_presetn");
  endtask

  task automatic run_resets_alone();
    format = short_format();
    source.format = format;
    source.skew = '{2, 7, 0, 4};
    bring_up();
    wait_frame_checked(0, "start");
    for (int which = 0; which < 7; which++)
      reset_mid_traffic(which);
    pix_reset_after_video_errors();
  endtask

  // A hidden FS in the third transfer unit adds 35 bytes to each lane, which is not a whole
  // number of words, so the gearbox counts a line error and VIDEO_ERRORS is not 0 when
  // pix_rst_n alone clears it. That drop must not set line_buffer_error, and the next fault must.
  task automatic hidden_fs_line_error(input string what);
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int frame;
    apb_read_up(REG_VIDEO_ERRORS, errors_before);
    frame = source.frame + 1;
    source.hide_fs_frame = frame;
    source.hide_fs_line = 1;
    source.hide_fs_unit = 2;
    compare_from_frame = frame + 1;
    wait_frame_checked(frame + 1, {what, ", frame after a hidden FS"});
    apb_read_up(REG_VIDEO_ERRORS, errors_after);
    if (errors_after[31:16] == errors_before[31:16])
      fail($sformatf("%s: a hidden FS counted no gearbox line error (VIDEO_ERRORS %08h)", what, errors_after));
    expect_register(REG_IRQ_STATUS, 32'h10, 32'h10, {what, ", line_buffer_error after a hidden FS"});
  endtask

  task automatic pix_reset_after_video_errors();
    hidden_fs_line_error("before pix_rst_n");
    apb_write(REG_IRQ_STATUS, 32'h10);
    expect_register(REG_IRQ_STATUS, 32'h10, 32'h00, "line_buffer_error cleared before pix_rst_n");
    reset_mid_traffic(RESET_PIX);
    expect_register(REG_VIDEO_ERRORS, 32'hffffffff, 32'h0, "VIDEO_ERRORS after pix_rst_n alone");
    expect_register(REG_IRQ_STATUS, 32'h10, 32'h00, "line_buffer_error after pix_rst_n alone");
    hidden_fs_line_error("after pix_rst_n");
  endtask

  task automatic run_resets_together();
    format = short_format();
    source.format = format;
    source.skew = '{6, 1, 3, 0};
    bring_up();
    wait_frame_checked(0, "start");
    for (int round = 0; round < 4; round++) begin
      logic [31:0] rdata;
      logic error;
      #($urandom_range(0, 40000) / 1000.0 + 2000.0);
      begin_damage();
      unlock_checker();
      rx_rst_n = 4'h0;
      link_rst_n = 0;
      apb_presetn = 0;
      pix_rst_n = 0;
      #(RESET_LENGTH + $urandom_range(0, 20000) / 1000.0);
      {rx_rst_n, link_rst_n, apb_presetn, pix_rst_n} = '1;
      apb_access(0, REG_ID, 32'd0, rdata, error, 1);
      if (error && rdata != 0)
        fail("first access after all resets: pslverr with data");
      if (!error && rdata != 32'h4544_5258)
        fail($sformatf("first access after all resets: ID reads %08h", rdata));
      wait_lines(2);
      end_damage($sformatf("recovery from all resets, round %0d", round));
    end
    expect_register(REG_CONTROL, 32'h7, 32'h7, "CONTROL after all resets");
    start_without_msa(3);
    start_without_msa(2);
    start_without_msa(4);
    start_without_msa(3, 26);
    one_line_frames(one_line_format(), 4);
    one_line_frames(wide_one_line_format(), 3);
  endtask

  function automatic video_format_t wide_one_line_format();
    video_format_t wide = one_line_format();
    wide.htotal = 272;
    wide.hstart = 32;
    wide.hwidth = 232;
    wide.vtotal = 6;
    wide.vstart = 2;
    wide.vsw = 1;
    return wide;
  endfunction

  // After all resets the stream carries one active line a frame. That frame's end reaches the
  // pixel side before the output reads its line, and every pixel of the line must still be shown.
  task automatic one_line_frames(input video_format_t timing, input int frames);
    string what = $sformatf("one-line frames of %0d x %0d", timing.hwidth, timing.vtotal);
    realtime limit;
    longint checked;
    int frame;
    int first;
    int starts;
    unlock_checker();
    source.sr_all = 1;
    {rx_rst_n, link_rst_n, apb_presetn, pix_rst_n} = '0;
    #(RESET_LENGTH);

    // the new format begins with the next frame, and the resets end with it
    frame = source.frame;
    source.next_format = timing;
    source.next_format_frame = frame;
    format = timing;
    compare_from_frame = frame + 1;
    while (source.frame == frame)
      @(posedge lclk);
    {rx_rst_n, link_rst_n, apb_presetn, pix_rst_n} = '1;
    starts = frame_starts;
    limit = $realtime + 4 * format.vtotal * line_time();
    while (frame_starts == starts) begin
      @(posedge pclk);
      if ($realtime > limit)
        fail($sformatf("%s: no output frame start", what));
    end
    source.sr_all = 0;
    first = current_frame;
    if (first < frame + 1 || first > frame + 2)
      fail($sformatf("%s: frame %0d shown first, expected frame %0d or %0d", what, first, frame + 1, frame + 2));
    wait_frame_checked(first, what);

    // every pixel of the next frames, counted
    checked = pixels_checked;
    wait_frame_checked(first + frames, what);
    if (pixels_checked - checked != longint'(frames) * timing.hwidth)
      fail($sformatf("%s: %0d pixels checked in %0d frames, expected %0d", what, pixels_checked - checked, frames,
                     frames * timing.hwidth));
    expect_register(REG_PIXEL_STATUS, 32'hffff0000, 32'd0, {what, ", underflows"});
    expect_register(REG_VIDEO_ERRORS, 32'hffffffff, 32'd0, {what, ", VIDEO_ERRORS"});
    expect_register(REG_IRQ_STATUS, 32'h10, 32'h0, {what, ", line_buffer_error"});

    // A hidden FS writes extra words after one frame's line. They are discarded only at the
    // next output vertical blanking, with the frame end address that arrived before the line was read.
    frame = source.frame + 1;
    source.hide_fs_frame = frame;
    source.hide_fs_line = 0;
    source.hide_fs_unit = 1;
    wait_frame_checked(frame - 1, what);
    compare_from_frame = frame + 1;
    checked = pixels_checked;
    wait_frame_checked(frame + 2, {what, ", frames after a hidden FS"});
    if (pixels_checked - checked != 2 * timing.hwidth)
      fail($sformatf("%s: %0d pixels checked in the two frames after a hidden FS, expected %0d", what,
                     pixels_checked - checked, 2 * timing.hwidth));
    expect_register(REG_PIXEL_STATUS, 32'hffff0000, 32'd0, {what, ", underflows after a hidden FS"});
  endtask

  // After all resets the MSAs of the first frames are lost, and those frames are written while
  // no output runs. The first output vertical blanking must discard them, so that the first
  // frame shown is exact from its first pixel and nothing underflows.
  task automatic start_without_msa(input int frames, input int height = 8);
    video_format_t tall = short_format();
    string what = $sformatf("first frame shown after %0d frames of %0d lines without an MSA", frames, height);
    realtime limit;
    int frame;
    int first;
    int starts;
    tall.vtotal = height + 4;
    tall.vheight = height;
    unlock_checker();
    source.sr_all = 1;
    {rx_rst_n, link_rst_n, apb_presetn, pix_rst_n} = '0;
    #(RESET_LENGTH);

    // the new format and the gap begin with the next frame, and the resets end with it
    frame = source.frame;
    source.next_format = tall;
    source.next_format_frame = frame;
    source.msa_gap_frame = frame + 1;
    source.msa_gap_frames = frames;
    format = tall;
    compare_from_frame = frame + 1;
    while (source.frame == frame)
      @(posedge lclk);
    {rx_rst_n, link_rst_n, apb_presetn, pix_rst_n} = '1;
    starts = frame_starts;
    limit = $realtime + (frames + 3) * format.vtotal * line_time();
    if (height * format.hwidth / 8 > 512)
      overflow_before_output(frame + frames, what);
    while (frame_starts == starts) begin
      @(posedge pclk);
      if ($realtime > limit)
        fail($sformatf("%s: no output frame start", what));
    end
    source.sr_all = 0;
    first = current_frame;
    if (first < frame + 1 + frames || first > frame + 2 + frames)
      fail($sformatf("%s: frame %0d shown first, expected frame %0d or %0d", what, first, frame + 1 + frames, frame + 2 + frames));
    wait_frame_checked(first, what);
    expect_register(REG_PIXEL_STATUS, 32'hffff0000, 32'd0, {what, ", underflows"});
  endtask

  // Nothing is read before the first output frame start, so a frame that follows a discarded
  // one fills exactly 512 words and every further word is counted. The frame before must
  // have overflowed too, so that its discard has moved the read pointer the writer compares with.
  task automatic overflow_before_output(input int frame, input string what);
    logic [31:0] count_before;
    logic [31:0] count_after;
    int words = format.vheight * format.hwidth / 8;

    // counts in the blanking lines before and after the frame's active lines
    while (source.frame < frame || (source.frame == frame && source.line_in_frame < 3))
      @(posedge lclk);
    apb_read_up(REG_VIDEO_ERRORS, count_before);
    while (source.frame == frame || source.line_in_frame < 3)
      @(posedge lclk);
    apb_read_up(REG_VIDEO_ERRORS, count_after);

    if (count_before[15:0] == 0)
      fail($sformatf("%s: frame %0d did not overflow, so no discard moved the read pointer (VIDEO_ERRORS %08h)",
                     what, frame - 1, count_before));
    if (count_after[15:0] - count_before[15:0] != 16'(words - 512))
      fail($sformatf("%s: a frame of %0d words overflowed by %0d words, expected %0d",
                     what, words, count_after[15:0] - count_before[15:0], words - 512));
  endtask

  task automatic run_bs_errors();
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] overflows[4];
    int frame;
    format = short_format();
    source.format = format;
    source.skew = '{0, 16, 4, 2};
    bring_up();
    wait_frame_checked(0, "start");
    apb_read_up(REG_DESKEW_STATUS, value_before);

    // A corrupted BS on each lane in one frame, a corrupted SR on each lane in the next, and two
    // lost SRs on lane 0 in vertical blanking, every other line so that no two checks in a row
    // fail. Only a lost SR damages its line, because the parser takes a marker from three lanes
    // and the descrambler stays in step. A lost SR also garbles that lane's VB-ID for a line.
    // The MSA line is left alone, because an MSA with one garbled lane is still taken.
    frame = source.frame + 1;
    for (int k = 0; k < 10; k++) begin
      marker_fault_t fault;
      int active_line;
      fault.lane = (k < 8) ? k % 4 : 0;
      fault.frame = frame + k / 4;
      fault.line = (k < 8) ? format.vtotal - 7 + 2 * (k % 4) : 3 + 2 * (k - 8);
      fault.sr = k >= 4;
      source.marker_faults.push_back(fault);
      active_line = fault.line - (format.vtotal - format.vheight);
      if (active_line >= 0 && fault.sr)
        skip_line[line_key(fault.frame, active_line)] = 1;
    end
    wait_frame_checked(frame + 3, "frames after corrupted BS and SR");
    apb_read_up(REG_DESKEW_STATUS, value_after);
    if (value_after[15:0] - value_before[15:0] != 10)
      fail($sformatf("bs_missing_count rose by %0d for 10 corrupted markers", value_after[15:0] - value_before[15:0]));
    if (value_after[31:16] != value_before[31:16])
      fail("single lost markers caused a realignment");

    // one lane held in reset
    for (int k = 0; k < 4; k++)
      apb_read_up(lane_register(k, 8), overflows[k]);
    wait_active_line(1);
    begin_damage();
    rx_rst_n[2] = 0;
    wait_lines(6);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] value;
      if (k == 2)
        continue;
      apb_read_up(lane_register(k, 8), value);
      if (value != overflows[k])
        fail($sformatf("lane %0d overflowed while lane 2 was in reset", k));
    end
    rx_rst_n[2] = 1;
    wait_lines(3);
    end_damage("recovery from a lane held in reset");
    realign_on_packets();
    skew_at_tolerance();
    skew_beyond_tolerance();
  endtask

  // Lane 1 moves to 47 symbols plus its 3.7 ns phase behind lane 0, 48 symbol times, which
  // depth 16 absorbs with the lane phases still, four above its tolerance of 44. Lane 3 moves
  // to 17 symbols plus its phase. The delay is added during a link reset, so the search starts
  // at another point of a line.
  task automatic skew_at_tolerance();
    logic [31:0] value;
    realtime released;
    begin_damage();
    unlock_checker();
    link_rst_n = 0;
    source.delay_lane(1, 47 - source.skew[1]);
    source.delay_lane(3, 17 - source.skew[3]);
    #(RESET_LENGTH);
    link_rst_n = 1;
    released = $realtime;
    forever begin
      apb_read(REG_STATUS, value);
      if (value[6])
        break;
      if ($realtime - released > 2000.0 + 4 * line_time())
        fail($sformatf("48 symbols of skew: not aligned %0.1f us after the link reset, STATUS %08h",
                       ($realtime - released) / 1000.0, value));
    end
    $display("48 symbols of skew: aligned %0.2f us after the link reset", ($realtime - released) / 1000.0);
    wait_lines(3);
    end_damage("pixels with 48 symbols of skew");
    for (int k = 0; k < 4; k++)
      expect_register(lane_register(k, 8), 32'hffff, 0, $sformatf("48 symbols of skew, lane %0d overflows", k));
    expect_register(REG_DESKEW_STATUS, 32'hffffffff, 0, "48 symbols of skew, DESKEW_STATUS");
    expect_register(REG_STATUS, 32'h40, 32'h40, "48 symbols of skew, aligned");
  endtask

  // Lane 1 moves 11 symbols beyond those 48, 15 beyond the tolerance. The writers of the held lanes
  // then reach their oldest unread entries at about the time the deskew lets them go, and each
  // entry overwritten before it is read must count as an overflow and restart the search, so no
  // BS check fails. Each of six link resets starts the search at another point of a line.
  task automatic skew_beyond_tolerance();
    logic [31:0] status;
    logic [31:0] count;
    int held;
    int overflows;
    begin_damage();
    unlock_checker();
    for (int trial = 0; trial < 6; trial++) begin
      link_rst_n = 0;
      if (trial == 0)
        source.delay_lane(1, 11);
      #(RESET_LENGTH);
      link_rst_n = 1;
      wait_lines(5.0 + 0.37 * trial);
      apb_read_up(REG_DESKEW_STATUS, status);
      held = 0;
      overflows = 0;
      for (int k = 0; k < 4; k++) begin
        apb_read_up(lane_register(k, 8), count);
        overflows += count[15:0];
        if (k != 1)
          held += count[15:0];
      end
      $display("59 symbols of skew, trial %0d: DESKEW_STATUS %08h, %0d overflows on the held lanes, %0d in all",
               trial, status, held, overflows);
      if (status[15:0] != 0)
        fail($sformatf("59 symbols of skew, trial %0d: %0d failed BS checks in a clean stream, %0d overflows on the held lanes",
                       trial, status[15:0], held));
      if (held == 0)
        fail($sformatf("59 symbols of skew, trial %0d: no overflow on the held lanes, DESKEW_STATUS %08h", trial, status));
      if (status[31:16] > overflows)
        fail($sformatf("59 symbols of skew, trial %0d: %0d restarts out of alignment but %0d overflows",
                       trial, status[31:16], overflows));
    end

    // the other lanes follow by 11 symbols, so the skew is back at 48
    link_rst_n = 0;
    source.delay_lane(0, 11);
    source.delay_lane(2, 11);
    source.delay_lane(3, 11);
    #(RESET_LENGTH);
    link_rst_n = 1;
    wait_lines(3);
    end_damage("pixels after a lane beyond the skew tolerance");
  endtask

  // Lane 1 loses its BS on vertical blanking lines 2 and 3, so the search restarts and aligns on
  // line 4, which opens with a 16-word packet. Lane 0 is the earliest lane, so the deskew holds it
  // with a full input buffer while the others are found, and the packet must still be read back
  // exact. Each frame holds lane 0 at another input slot and BS position, so the trial runs over
  // twelve frames.
  task automatic realign_on_packets();
    word_queue_t sent[$];
    packet_t packet;
    logic [31:0] counts;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int read_pointer;
    int frame;
    apb_read_up(REG_PKT_WRITE_PTR, counts);
    read_pointer = counts[7:0];
    apb_write(REG_PKT_READ_PTR, read_pointer);
    apb_read_up(REG_PKT_COUNT, counts);
    for (int trial = 0; trial < 12; trial++) begin
      frame = source.frame;
      while (source.frame == frame)
        @(posedge lclk);
      apb_read_up(REG_DESKEW_STATUS, status_before);
      for (int line = 2; line < 4; line++) begin
        marker_fault_t fault;
        fault.lane = 1;
        fault.frame = source.frame;
        fault.line = line;
        fault.sr = 0;
        source.marker_faults.push_back(fault);
      end
      source.packet_line = 4;
      source.add_packet(16, 64, 100 + trial, packet);
      sent.delete();
      sent.push_back(packet.words);
      check_records(sent, counts, $sformatf("packet on the realigned line, trial %0d", trial), read_pointer, counts);
      apb_read_up(REG_DESKEW_STATUS, status_after);
      if (status_after[31:16] - status_before[31:16] != 1 || status_after[15:0] - status_before[15:0] != 2)
        fail($sformatf("two lost BS in a row, trial %0d: realign_count rose by %0d and bs_missing_count by %0d, expected 1 and 2",
                       trial, status_after[31:16] - status_before[31:16], status_after[15:0] - status_before[15:0]));
    end
    source.packet_line = -1;
    wait_frame_checked(source.frame + 1, "pixels after realignments in vertical blanking");
  endtask

  // A packet longer than 16 words is stored as its first 16 with the truncated flag.
  // Dropped packets are left out of sent and counted in dropped.
  task automatic check_records(input word_queue_t sent[$], input logic [31:0] count_before, input string what,
                               inout int read_pointer, output logic [31:0] count_after, input int dropped = 0);
    logic [31:0] value;
    int stored;
    int cut = dropped;
    foreach (sent[i])
      if (sent[i].size() > 16)
        cut++;
    while (source.packets.size() > 0)
      @(posedge aclk);
    wait_lines(2);
    apb_read_up(REG_PKT_COUNT, count_after);
    stored = count_after[15:0] - count_before[15:0];
    if (stored != sent.size() || count_after[31:16] - count_before[31:16] != cut)
      fail($sformatf("%s: %0d packets stored and %0d overflows, expected %0d and %0d", what, stored,
                     count_after[31:16] - count_before[31:16], sent.size(), cut));
    foreach (sent[i]) begin
      int length = (sent[i].size() > 16) ? 16 : sent[i].size();
      logic [31:0] descriptor = {8'h00, sent[i].size() > 16, 7'd0, 16'(length)};
      apb_read_up(REG_PKT_MEM + 12'(4 * read_pointer), value);
      if (value != descriptor)
        fail($sformatf("%s packet %0d: descriptor %08h, expected %08h", what, i, value, descriptor));
      for (int w = 0; w < length; w++) begin
        apb_read_up(REG_PKT_MEM + 12'(4 * ((read_pointer + 1 + w) % 256)), value);
        if (value != sent[i][w])
          fail($sformatf("%s packet %0d word %0d: %08h, expected %08h", what, i, w, value, sent[i][w]));
      end
      read_pointer = (read_pointer + 1 + length) % 256;
    end
    expect_register(REG_PKT_WRITE_PTR, 32'hff, read_pointer, {what, ", packet write pointer"});
    apb_write(REG_PKT_READ_PTR, read_pointer);
  endtask

  // Each packet of the burst must be stored complete or counted once in PKT_OVERFLOWS, and every
  // record must be well formed. A truncated record for each overflow is not required here.
  task automatic check_header_burst(input int count, input int salt, inout int read_pointer, inout logic [31:0] counts);
    packet_t packet;
    logic [31:0] headers[$];
    logic [31:0] value;
    logic [31:0] descriptor;
    logic [31:0] write_pointer;
    int records = 0;
    int complete = 0;
    int truncated = 0;
    int next = 0;
    for (int i = 0; i < count; i++) begin
      source.add_packet(1, (i == count - 1) ? 64 : 0, salt + i, packet);
      headers.push_back(packet.words[0]);
    end
    while (source.packets.size() > 0)
      @(posedge aclk);
    wait_lines(2);
    apb_read_up(REG_PKT_WRITE_PTR, write_pointer);
    while (read_pointer != write_pointer[7:0]) begin
      apb_read_up(REG_PKT_MEM + 12'(4 * read_pointer), descriptor);
      if ((descriptor & 32'hff7f_fffe) != 0)
        fail($sformatf("header-only burst: descriptor %08h at %0d", descriptor, read_pointer));
      if (descriptor[0]) begin
        apb_read_up(REG_PKT_MEM + 12'(4 * ((read_pointer + 1) % 256)), value);
        while (next < count && headers[next] != value)
          next++;
        if (next == count)
          fail($sformatf("header-only burst: stored word %08h was not sent in that order", value));
        next++;
      end
      if (descriptor[23])
        truncated++;
      else if (descriptor[0])
        complete++;
      else
        fail("header-only burst: record of no words without the truncated flag");
      records++;
      read_pointer = (read_pointer + 1 + descriptor[0]) % 256;
    end
    apb_write(REG_PKT_READ_PTR, read_pointer);
    apb_read_up(REG_PKT_COUNT, value);
    if (value[15:0] - counts[15:0] != records || complete + (value[31:16] - counts[31:16]) != count
        || truncated > value[31:16] - counts[31:16])
      fail($sformatf("header-only burst of %0d: %0d records (%0d complete, %0d truncated), PKT_COUNT rose by %0d and overflows by %0d",
                     count, records, complete, truncated, value[15:0] - counts[15:0], value[31:16] - counts[31:16]));
    $display("header-only burst of %0d: %0d complete, %0d truncated, %0d counted without a record", count, complete,
             truncated, value[31:16] - counts[31:16] - truncated);
    counts = value;
  endtask

  // gap after a group of packets that moves the next group one symbol time later in the aligned cycle
  function automatic int phase_gap(input int symbols);
    return 64 + (((1 - symbols) % 4) + 4) % 4;
  endfunction

  task automatic run_packets();
    word_queue_t sent[$];
    packet_t packet;
    logic [31:0] value;
    logic [31:0] count_before;
    int read_pointer = 0;
    int salt = 0;
    format = short_format();
    source.format = format;
    source.skew = '{3, 0, 5, 1};
    bring_up();
    wait_frame_checked(0, "start");
    apb_read_up(REG_PKT_COUNT, count_before);

    // bursts within the accepted limit, read back three times around the ring
    for (int round = 0; round < 3; round++) begin
      sent.delete();
      // In the first round a header-only packet follows each nine-word one, and the gap of 65
      // moves every pair by one symbol time, so that both packets end in one aligned cycle once.
      for (int pair = 0; pair < 5; pair++) begin
        source.add_packet(9, 0, salt++, packet);
        sent.push_back(packet.words);
        source.add_packet((round == 0) ? 1 : 1 + (pair * 2 + round) % 9, 65, salt++, packet);
        sent.push_back(packet.words);
      end
      check_records(sent, count_before, $sformatf("round %0d", round), read_pointer, count_before);
    end

    // pairs of short packets, each length of the first starting at each symbol time of the cycle,
    // behind an SS SE without a header, which stores nothing
    sent.delete();
    source.add_packet(0, 64, salt++, packet);
    for (int length = 1; length <= 6; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        int follower = 1 + (length + phase) % 6;
        source.add_packet(length, 0, salt++, packet);
        sent.push_back(packet.words);
        source.add_packet(follower, phase_gap(length + follower + 4), salt++, packet);
        sent.push_back(packet.words);
      end
    end
    check_records(sent, count_before, "short pairs", read_pointer, count_before);

    // packets over 16 words are cut, with the SE at each symbol time of the cycle
    sent.delete();
    for (int length = 17; length <= 19; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        source.add_packet(length, phase_gap(length + 2), salt++, packet);
        sent.push_back(packet.words);
      end
    end
    check_records(sent, count_before, "cut packets", read_pointer, count_before);

    // Fifteen records of 16 words fill the 255 free words of the ring, so the two after them are
    // dropped whole. Reading the ring frees it for the next group.
    sent.delete();
    for (int i = 0; i < 17; i++) begin
      source.add_packet(16, 64, salt++, packet);
      if (i < 15)
        sent.push_back(packet.words);
    end
    check_records(sent, count_before, "full ring", read_pointer, count_before, 2);
    pointer_moved_under_record(salt, read_pointer, count_before);

    // A packet that loses its SE runs on into the blanking, where the next BS closes it. It is
    // dropped whole and counted, and the packet after it is stored whole.
    source.packets_without_se = 1;
    source.add_packet(6, 64, salt++, packet);
    source.add_packet(5, 64, salt++, packet);
    sent.delete();
    sent.push_back(packet.words);
    check_records(sent, count_before, "packet after one without its SE", read_pointer, count_before, 1);
    if (source.packets_without_se != 0)
      fail("the source sent no packet without its SE");

    // header-only packets back to back, beyond the accepted burst
    check_header_burst(24, salt, read_pointer, count_before);
    salt += 24;
    source.add_packet(5, 64, salt++, packet);
    sent.delete();
    sent.push_back(packet.words);
    check_records(sent, count_before, "packet after the header-only burst", read_pointer, count_before);

    // three back-to-back packets of nine words exceed the staging FIFO
    begin
      int frame = source.frame;
      for (int i = 0; i < 3; i++)
        source.add_packet(9, 0, salt++, packet);
      while (source.frame < frame + 2)
        @(posedge aclk);
      apb_read_up(REG_PKT_COUNT, value);
      if (value[31:16] == count_before[31:16])
        fail("a burst beyond the staging FIFO was not counted in PKT_COUNT overflows");
    end
    packet_after_cut(salt);
    packet_without_se(salt);
    packets_closed_by_ss(salt);
  endtask

  // Fourteen 16-word records and one 7-word record leave 9 free words, so a 16-word packet
  // reaches the slot before the read pointer at its ninth word unless the pointer has moved.
  // The pointer is moved past the first record at times swept across the packet's arrival.
  // The packet must be stored whole or dropped whole and counted once, and the sweep must
  // give both outcomes.
  task automatic pointer_moved_under_record(inout int salt, inout int read_pointer, inout logic [31:0] counts);
    packet_t packet;
    packet_t second;
    logic [31:0] after;
    logic [31:0] value;
    int first;
    int stored = 0;
    int dropped = 0;
    for (int trial = 0; trial < 5; trial++) begin
      first = read_pointer;
      for (int i = 0; i < 15; i++) begin
        source.add_packet((i < 14) ? 16 : 7, 64, salt++, packet);
        if (i == 1)
          second = packet;
      end
      while (source.packets.size() > 0)
        @(posedge aclk);
      wait_lines(2);
      apb_read_up(REG_PKT_COUNT, after);
      if (after[15:0] - counts[15:0] != 15 || after[31:16] != counts[31:16])
        fail($sformatf("pointer race, trial %0d: the fill stored %0d records with %0d overflows, expected 15 and 0",
                       trial, after[15:0] - counts[15:0], after[31:16] - counts[31:16]));
      counts = after;

      source.add_packet(16, 64, salt++, packet);
      while (source.packets.size() > 0)
        @(posedge aclk);
      #(trial * 100.0);
      apb_write(REG_PKT_READ_PTR, (first + 17) % 256);

      // an unread record read back while the store writes
      for (int w = 0; w < 16; w++) begin
        apb_read_up(REG_PKT_MEM + 12'(4 * ((first + 18 + w) % 256)), value);
        if (value != second.words[w])
          fail($sformatf("pointer race, trial %0d: unread word %0d read %08h while the store wrote, expected %08h",
                         trial, w, value, second.words[w]));
      end
      wait_lines(2);
      apb_read_up(REG_PKT_COUNT, after);
      if (after[15:0] - counts[15:0] == 1 && after[31:16] == counts[31:16]) begin
        stored++;
        apb_read_up(REG_PKT_MEM + 12'(4 * ((first + 246) % 256)), value);
        if (value != 32'd16)
          fail($sformatf("pointer race, trial %0d: descriptor %08h, expected 00000010", trial, value));
        for (int w = 0; w < 16; w++) begin
          apb_read_up(REG_PKT_MEM + 12'(4 * ((first + 247 + w) % 256)), value);
          if (value != packet.words[w])
            fail($sformatf("pointer race, trial %0d word %0d: %08h, expected %08h", trial, w, value, packet.words[w]));
        end
      end else if (after[15:0] == counts[15:0] && after[31:16] - counts[31:16] == 1) begin
        dropped++;
      end else begin
        fail($sformatf("pointer race, trial %0d: %0d records and %0d overflows for one packet", trial,
                       after[15:0] - counts[15:0], after[31:16] - counts[31:16]));
      end
      counts = after;
      apb_read_up(REG_PKT_WRITE_PTR, value);
      read_pointer = value[7:0];
      apb_write(REG_PKT_READ_PTR, read_pointer);
    end
    $display("pointer race: %0d packets stored, %0d dropped", stored, dropped);
    if (stored == 0 || dropped == 0)
      fail("pointer race: the sweep did not give both outcomes");
  endtask

  // A nine-word packet and a 200-word one back to back overrun the staging FIFO, and a reset of
  // lane 3 then cuts the long one before its SE. What becomes of those two is not checked. The
  // first packet that the parser sees after the realignment opens the realigned line, so its
  // header falls at symbol time 1 of an aligned cycle, and it must be stored complete, as must
  // every packet after it. One short packet leads each of vertical blanking lines 3 to 5.
  task automatic packet_after_cut(inout int salt);
    word_queue_t sent[$];
    packet_t packet;
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] write_pointer;
    int read_pointer;
    int records;
    int frame;
    int lines;

    frame = source.frame + 1;
    while (source.frame != frame)
      @(posedge lclk);
    source.packet_line = 2;
    source.add_packet(9, 0, salt++, packet);
    source.add_packet(200, 64, salt++, packet);
    while (source.vb_frame != frame)
      @(posedge lclk);
    lines = source.lines_on_wire;
    while (source.packets.size() > 0)
      @(posedge lclk);
    source.packet_line = -1;
    for (int i = 0; i < 3; i++) begin
      source.add_packet(5, 400, salt++, packet);
      sent.push_back(packet.words);
    end

    // the long packet's SE leaves lane 0 about 800 ns after the line's BS
    while (source.lines_on_wire < lines + 2)
      @(posedge lclk);
    #(400.0);
    begin_damage();
    rx_rst_n[3] = 0;
    #(RESET_LENGTH / 2);
    apb_read_up(REG_PKT_WRITE_PTR, write_pointer);
    read_pointer = write_pointer[7:0];
    apb_write(REG_PKT_READ_PTR, read_pointer);
    apb_read_up(REG_PKT_COUNT, count_before);
    #(RESET_LENGTH / 2);
    rx_rst_n[3] = 1;

    while (source.packets.size() > 0)
      @(posedge aclk);
    wait_lines(2);
    apb_read_up(REG_PKT_WRITE_PTR, write_pointer);
    records = 0;
    while (read_pointer != write_pointer[7:0]) begin
      logic [31:0] descriptor;
      apb_read_up(REG_PKT_MEM + 12'(4 * read_pointer), descriptor);
      records++;
      if (records > sent.size())
        fail($sformatf("packet after a cut packet: %0d records for %0d packets sent", records, sent.size()));
      if (descriptor != 32'd5)
        fail($sformatf("packet after a cut packet: record %0d has descriptor %08h, expected 00000005", records - 1, descriptor));
      read_pointer = (read_pointer + 6) % 256;
    end
    if (records == 0)
      fail("packet after a cut packet: no record stored after the realignment");

    // the records are the last packets sent, in order
    read_pointer = (write_pointer[7:0] + 256 - 6 * records) % 256;
    for (int r = 0; r < records; r++) begin
      int index = sent.size() - records + r;
      for (int w = 0; w < 5; w++) begin
        apb_read_up(REG_PKT_MEM + 12'(4 * ((read_pointer + 1 + w) % 256)), value);
        if (value != sent[index][w])
          fail($sformatf("packet after a cut packet: packet %0d word %0d reads %08h, expected %08h", index, w, value, sent[index][w]));
      end
      read_pointer = (read_pointer + 6) % 256;
    end
    apb_write(REG_PKT_READ_PTR, read_pointer);
    apb_read_up(REG_PKT_COUNT, count_after);
    if (count_after[15:0] - count_before[15:0] != records)
      fail($sformatf("packet after a cut packet: PKT_COUNT rose by %0d for %0d records", count_after[15:0] - count_before[15:0], records));
    $display("packet after a cut packet: %0d of %0d packets stored", records, sent.size());
    wait_lines(3);
    end_damage("pixels after a cut packet");
  endtask

  // A reset of lane 2 in the middle of a 200-word packet loses its SE to the realignment. The
  // packet must leave no record and count once in PKT_OVERFLOWS, and later packets are exact.
  task automatic packet_without_se(inout int salt);
    word_queue_t sent[$];
    packet_t packet;
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int read_pointer;
    int frame;
    int lines;

    apb_read_up(REG_PKT_WRITE_PTR, value);
    read_pointer = value[7:0];
    apb_write(REG_PKT_READ_PTR, read_pointer);
    apb_read_up(REG_PKT_COUNT, count_before);
    frame = source.frame + 1;
    while (source.frame != frame)
      @(posedge lclk);
    source.packet_line = 2;
    source.add_packet(200, 64, salt++, packet);
    while (source.vb_frame != frame)
      @(posedge lclk);
    lines = source.lines_on_wire;
    while (source.packets.size() > 0)
      @(posedge lclk);
    source.packet_line = -1;

    // the SS leaves lane 0 about 15 ns after the line's BS and the SE about 760 ns after it
    while (source.lines_on_wire < lines + 2)
      @(posedge lclk);
    #(400.0);
    begin_damage();
    rx_rst_n[2] = 0;
    #(RESET_LENGTH);
    rx_rst_n[2] = 1;
    wait_lines(3);
    apb_read_up(REG_PKT_COUNT, count_after);
    if (count_after[15:0] != count_before[15:0] || count_after[31:16] - count_before[31:16] != 1)
      fail($sformatf("packet without its SE: PKT_COUNT rose by %0d and overflows by %0d, expected 0 and 1",
                     count_after[15:0] - count_before[15:0], count_after[31:16] - count_before[31:16]));
    expect_register(REG_PKT_WRITE_PTR, 32'hff, read_pointer, "packet without its SE, packet write pointer");
    for (int i = 0; i < 2; i++) begin
      source.add_packet(7 + i, 64, salt++, packet);
      sent.push_back(packet.words);
    end
    check_records(sent, count_after, "packets after a packet without its SE", read_pointer, count_after);
    end_damage("pixels after a packet without its SE");
  endtask

  // A seven-word packet without its SE is closed by the SS of a five-word one, and each group
  // starts one symbol time later than the one before, so that the closing SS falls at every
  // symbol time of the aligned cycle. Each closed packet is dropped and counted once.
  task automatic packets_closed_by_ss(inout int salt);
    word_queue_t sent[$];
    packet_t packet;
    logic [31:0] value;
    logic [31:0] count_before;
    int read_pointer;
    apb_read_up(REG_PKT_WRITE_PTR, value);
    read_pointer = value[7:0];
    apb_write(REG_PKT_READ_PTR, read_pointer);
    apb_read_up(REG_PKT_COUNT, count_before);
    for (int group = 0; group < 8; group++) begin
      source.add_packet(7, 0, salt++, packet);
      source.packets[source.packets.size() - 1].lose_se = 1;
      source.add_packet(5, phase_gap(8 + 7), salt++, packet);
      sent.push_back(packet.words);
    end
    check_records(sent, count_before, "packets closed by the next SS", read_pointer, count_before, 8);

    // Two nine-word packets fill the staging FIFO, so a 58- to 61-word packet at once loses words
    // before it is cut at 16 and the FIFO drains. It is closed by an SS at each symbol time, and
    // the header of the packet that this SS opens must not take the loss of the one it closes.
    source.packet_line = 2;
    for (int length = 58; length <= 61; length++) begin
      sent.delete();
      for (int i = 0; i < 2; i++) begin
        source.add_packet(9, 0, salt++, packet);
        sent.push_back(packet.words);
      end
      source.add_packet(length, 0, salt++, packet);
      source.packets[source.packets.size() - 1].lose_se = 1;
      source.add_packet(5, 64, salt++, packet);
      sent.push_back(packet.words);
      check_records(sent, count_before, $sformatf("packet after a %0d-word packet closed by its SS", length),
                    read_pointer, count_before, 1);
    end
    source.packet_line = -1;
  endtask

  task automatic run_counters();
    logic [31:0] value;
    int frame;
    int code_base[4];
    int disparity_base[4];
    format = short_format();
    source.format = format;
    source.skew = '{1, 4, 0, 6};
    bring_up();
    wait_frame_checked(0, "start");

    // errors in vertical blanking: code errors on lane 1, disparity errors on lane 2
    for (int k = 0; k < 4; k++) begin
      apb_read_up(lane_register(k, 0), value);
      code_base[k] = value[15:0];
      apb_read_up(lane_register(k, 4), value);
      disparity_base[k] = value[15:0];
    end
    while (!(source.line_in_frame == 0 && source.lead_in == 0))
      @(posedge lclk);
    source.code_error_lane = 1;
    source.code_error_per_word = 1;
    source.code_error_words = 1000;
    source.disparity_error_lane = 2;
    source.disparity_error_words = 1000;

    // reads while the count climbs: each one whole, never below the last nor above what was sent
    begin
      int last_count = code_base[1];
      int steps = 0;
      while (source.code_error_words > 0 || source.disparity_error_words > 0) begin
        apb_read_up(lane_register(1, 0), value);
        if (value[15:0] < last_count || value[15:0] > code_base[1] + source.code_errors_sent[1])
          fail($sformatf("lane 1 code errors read %0d while climbing, after %0d and with %0d sent", value[15:0],
                         last_count, code_base[1] + source.code_errors_sent[1]));
        if (value[15:0] != last_count)
          steps++;
        last_count = value[15:0];
      end
      if (steps < 3)
        fail($sformatf("lane 1 code errors changed only %0d times between reads while climbing", steps));
    end
    source.code_error_per_word = 2;
    source.code_error_words = 1;
    while (source.code_error_words > 0)
      @(posedge lclk);
    source.code_error_lane = -1;
    source.disparity_error_lane = -1;
    wait_lines(1);
    if (source.code_errors_sent[1] != 1002)
      fail($sformatf("source placed %0d code errors", source.code_errors_sent[1]));
    for (int k = 0; k < 4; k++) begin
      expect_register(lane_register(k, 0), 32'hffff, code_base[k] + source.code_errors_sent[k], $sformatf("lane %0d code errors", k));
      expect_register(lane_register(k, 4), 32'hffff, disparity_base[k] + source.disparity_errors_sent[k], $sformatf("lane %0d disparity errors", k));
    end

    // with every count standing still, a cleared lane_code_error stays clear
    apb_write(REG_IRQ_STATUS, 32'h20);
    #(2000);
    expect_register(REG_IRQ_STATUS, 32'h20, 32'h0, "lane_code_error status with no new errors");
    frame = source.frame + 1;
    wait_frame_checked(frame, "pixels after lane errors");

    // lane reset clears its own counters only
    begin_damage();
    rx_rst_n[1] = 0;
    #(RESET_LENGTH);
    rx_rst_n[1] = 1;
    access_after_release(1, lane_register(1, 0), 0, 0);
    expect_register(lane_register(1, 0), 32'hffff, 0, "lane 1 code errors after rx1_rst_n");
    expect_register(lane_register(2, 4), 32'hffff, disparity_base[2] + source.disparity_errors_sent[2], "lane 2 disparity errors after rx1_rst_n");

    // apb reset: the aclk copies load the lane values again
    #(RESET_LENGTH / 3);
    apb_presetn = 0;
    #(RESET_LENGTH);
    apb_presetn = 1;
    access_after_release(RESET_APB, lane_register(2, 4), 0, 0);
    expect_register(lane_register(2, 4), 32'hffff, disparity_base[2] + source.disparity_errors_sent[2], "lane 2 disparity errors after apb_presetn");

    // link reset clears every lane counter
    link_rst_n = 0;
    unlock_checker();
    #(RESET_LENGTH);
    link_rst_n = 1;
    access_after_release(RESET_LINK, lane_register(2, 0), 0, 0);
    apb_read_up(lane_register(2, 4), value);
    if (value > DISPARITY_START_ERRORS)
      fail($sformatf("lane 2 disparity errors read %0d after link_rst_n", value));
    expect_register(REG_DESKEW_STATUS, 32'hffffffff, 0, "deskew counters after link_rst_n");
    wait_lines(3);
    end_damage("recovery after counter resets");
  endtask

  task automatic run_frame_lock();
    format = short_format();
    format.hsp = 1;
    format.vsp = 1;
    source.format = format;
    source.skew = '{4, 4, 0, 8};
    lane_period = 14.814 * 1.005;
    bring_up();
    wait_frame_checked(2, "frame lock over two boundaries");
    if (frame_start_times.size() < 3)
      fail($sformatf("%0d frame starts over three frames", frame_start_times.size()));
    check_msa("frame lock");

    // The rate steps run on in the same stream, since the bench holds at most twelve runs.
    // The lanes stay 0.5% slow, inside the loop's pull-in range.
    pll_scale = 1.0;
    pclk_follows_pll = 1;
    rate_steps();
    attributes_at_frame_start();
    msa_without_nvid();
  endtask

  // The tracker keeps its ratio, update period and word through an MSA with Nvid = 0, which
  // still reaches the registers. MSA_NVID is read before the next MSA replaces it. Frames of
  // ten lines restart the error at about every update, so the word wanders by up to about
  // 0.05% in lock, and 0.1% is allowed.
  task automatic msa_without_nvid();
    logic [23:0] lock_word;
    logic [23:0] word;
    int cycles;
    int updates = 0;
    int sent = source.zero_nvid_sent;
    int frame;
    next_update(cycles, lock_word);
    source.zero_nvid_msa = 1;
    frame = source.frame;
    fork
      begin
        while (source.zero_nvid_sent == sent)
          @(posedge lclk);
        wait_lines(1.5);
        expect_register(REG_MSA_NVID, 32'hffffffff, 32'd0, "MSA_NVID after an MSA with Nvid 0");
        expect_register(REG_MSA_MVID, 32'hffffffff, format.mvid, "MSA_MVID after an MSA with Nvid 0");
      end
      while (source.frame < frame + 4 || updates < 8) begin
        next_update(cycles, word);
        updates++;
        if (cycles != 1024)
          fail($sformatf("MSA with Nvid 0: update %0d lclk cycles after the last one, expected 1024", cycles));
        if (word > lock_word + lock_word / 1000 || word + lock_word / 1000 < lock_word)
          fail($sformatf("MSA with Nvid 0: pll_freq %0d, expected within 0.1%% of the lock word %0d", word, lock_word));
      end
    join
    check_msa("MSAs after one with Nvid 0");
  endtask

  function automatic video_format_t narrow_format();
    video_format_t narrow = short_format();
    narrow.htotal = 102;
    narrow.hstart = 24;
    narrow.hwidth = 64;
    narrow.hsw = 10;
    narrow.hsp = 0;
    narrow.vsp = format.vsp;
    narrow.mvid = format.mvid;
    narrow.nvid = format.nvid;
    return narrow;
  endfunction

  // The MSA of frame F goes in its third vertical blanking line, after F's output frame start,
  // and the source sends the new timing from frame F + 1. The output must keep the old timing
  // up to the output frame start of F + 1 and take the new one there.
  task automatic announce_format(input video_format_t next, input string what);
    int frame;
    source.msa_line = 2;
    while (!(source.lead_in == 0 && source.line_in_frame == 1))
      @(posedge lclk);
    frame = source.frame;
    source.next_format = next;
    source.next_format_frame = frame;
    pending_format = next;
    pending_frame = frame + 1;
    htotal_changes[frame + 1] = 1;
    wait_frame_checked(frame + 1, what);
    if (pending_frame >= 0)
      fail($sformatf("%s: the output never took the new timing", what));
    check_msa(what);
  endtask

  task automatic attributes_at_frame_start();
    video_format_t wide;
    announce_format(narrow_format(), "Htotal 200 to 102 at an output frame start");
    wide = format;
    wide.htotal = 166;
    wide.hstart = 56;
    wide.hwidth = 96;
    wide.hsw = 34;
    wide.hsp = 1;
    announce_format(wide, "Htotal 102 to 166 at an output frame start");
    source.msa_line = 1;
  endtask

  // Output vertical blanking starts one line after the input's. Where Htotal changes at a
  // frame start, the wait before it is not pinned down, so those frames are left out.
  realtime vb_times[int];
  int      vb_htotals[int];
  bit      htotal_changes[int];

  always @(source.vb_event) begin
    vb_times[source.vb_frame] = source.vb_time;
    vb_htotals[source.vb_frame] = source.format.htotal;
  end

  task automatic check_frame_delays();
    for (int i = 0; i < frame_start_times.size(); i++) begin
      int frame = frame_start_frames[i];
      realtime delay;
      if (!vb_times.exists(frame) || htotal_changes.exists(frame))
        continue;
      delay = frame_start_times[i] - vb_times[frame] - vb_htotals[frame] / 2 * pclk_period;
      if (delay < 0.0 || delay > 1500.0)
        fail($sformatf("frame %0d output blanking starts %0.1f ns after one input line", frame, delay));
    end
  endtask

  // Every 40-update window ending from t_lock to t_lock + 10 updates must hold the mean of
  // pclk within 50 ppm of the M/N rate, with the time counted from the first update after
  // tracking starts.
  task automatic check_pull_in(input real target, input string what);
    real words[$];
    real mean;
    realtime start_time;
    int first_window;
    @(posedge lclk iff pll_update);
    start_time = $realtime;
    words.push_back(real'(pll_freq) * 8.0 * pll_scale / target - 1.0);
    first_window = int'($ceil(2.0e6 / (1024.0 * lclk_period)));
    while (words.size() < first_window + 10) begin
      @(posedge lclk iff pll_update);
      words.push_back(real'(pll_freq) * 8.0 * pll_scale / target - 1.0);
    end
    for (int last = first_window; last < words.size(); last++) begin
      if (words[last] > 150.0e-6 || words[last] < -150.0e-6)
        fail($sformatf("%s: word %0.1f ppm from the M/N rate in lock, expected within 150", what, 1.0e6 * words[last]));
      mean = 0.0;
      for (int n = last - 40; n < last; n++)
        mean += words[n] / 40.0;
      if (mean > 50.0e-6 || mean < -50.0e-6)
        fail($sformatf("%s: pclk is %0.1f ppm from the M/N rate over the window ending %0.3f ms after the first update, expected within 50",
                       what, 1.0e6 * mean, last * 1024.0 * lclk_period / 1.0e6));
    end
    $display("tracker: %s, pclk %0.1f ppm from the M/N rate over the window ending %0.2f ms after the first update",
             what, 1.0e6 * mean, ($realtime - start_time) / 1.0e6);
  endtask

  task automatic run_tracker();
    logic [23:0] pll_before;
    logic [23:0] pll_low;
    logic [23:0] pll_high;
    logic [31:0] overflows;
    logic [31:0] underflows;
    int updates;
    realtime lost_time;
    realtime realign_time;
    real target;
    format = tracker_format();
    source.format = format;
    source.skew = '{0, 2, 4, 6};

    // The PLL gives 1% less than each word asks, so pclk starts 1% slow. That is the
    // overflow side of the line buffer, with 28 spare words against a line on the other.
    pll_scale = 0.99;
    pclk_period = 12.987 / pll_scale;
    pclk_follows_pll = 1;
    target = 2.0e9 * real'(format.mvid) / real'(format.nvid) / lane_period;
    bring_up();

    // Alignment is lost at the error's peak, 0.22 ms into the pull-in, and lane 1 is held
    // in reset for longer than 16,384 pclk cycles, so the delivered count runs past the
    // frozen prediction by more than the range of PHASE_ERROR. Over that time every symbol
    // of lane 0 is a code error and every symbol of lane 2 a disparity error, enough to
    // saturate both counters.
    @(posedge lclk iff pll_update);
    lost_time = $realtime + 0.22e6;
    while ($realtime < lost_time)
      @(posedge lclk iff pll_update);
    expect_register(REG_VIDEO_ERRORS, 32'h0000ffff, 0, "line buffer overflows before the peak");
    expect_register(REG_PIXEL_STATUS, 32'hffff0000, 0, "line buffer underflows before the peak");
    pll_before = pll_freq;
    updates = 0;
    begin_damage();
    rx_rst_n[1] = 0;
    source.jam_code_lane = 0;
    source.jam_disparity_lane = 2;
    fork
      begin
        fork
          forever begin
            @(posedge lclk iff pll_update);
            updates++;
          end
          #(250000.0);
        join_any
        disable fork;
      end
    join
    source.jam_code_lane = -1;
    source.jam_disparity_lane = -1;
    if (source.code_errors_sent[0] < 65536 || source.disparity_errors_sent[2] < 65536)
      fail($sformatf("source placed %0d code errors and %0d disparity errors, too few to saturate",
                     source.code_errors_sent[0], source.disparity_errors_sent[2]));
    if (updates != 0 || pll_freq != pll_before)
      fail($sformatf("%0d pll_update pulses and pll_freq %0d while alignment was lost, expected none and %0d held",
                     updates, pll_freq, pll_before));
    expect_register(REG_PHASE_ERROR, 32'hffffffff, 32'h8000, "PHASE_ERROR after a long loss of alignment");
    expect_register(lane_register(0, 0), 32'hffffffff, 32'hffff, "lane 0 code errors saturated");
    expect_register(lane_register(2, 4), 32'hffffffff, 32'hffff, "lane 2 disparity errors saturated");

    // The filter resumes only after an output frame start has taken the reference again,
    // and the pull-in from the held word is counted from there.
    rx_rst_n[1] = 1;
    realign_time = $realtime;
    fork
      check_pull_in(target, "pull-in after alignment lost at the error peak");
      begin
        wait_lines(3);
        end_damage("pixels during the pull-in");
      end
      begin
        @(posedge lclk iff pll_update);
        if (frame_start_times.size() == 0 || frame_start_times[$] < realign_time)
          fail("the tracker resumed before an output frame start after realignment");
        apb_read_up(REG_VIDEO_ERRORS, overflows);
        apb_read_up(REG_PIXEL_STATUS, underflows);
      end
    join
    expect_register(REG_VIDEO_ERRORS, 32'h0000ffff, overflows & 32'h0000ffff, "line buffer overflows under the tracker");
    expect_register(REG_PIXEL_STATUS, 32'hffff0000, underflows & 32'hffff0000, "line buffer underflows under the tracker");

    // the aclk copy may be one transfer old for up to 0.3 us
    @(posedge lclk iff pll_update);
    #400;
    expect_register(REG_TRACKER, 32'hffffff, pll_freq, "TRACKER against pll_freq");

    // Shifts of 15 act as 12, which holds the lock. Unclamped, a gain of 2^15 is unstable
    // and drives pll_freq to a rail within a few updates.
    pll_before = pll_freq;
    pll_low = pll_freq;
    pll_high = pll_freq;
    apb_write(REG_LOOP_SHIFT, 32'h0000_0f0f);
    repeat (12) begin
      @(posedge lclk iff pll_update);
      if (pll_freq < pll_low)
        pll_low = pll_freq;
      if (pll_freq > pll_high)
        pll_high = pll_freq;
    end
    if (pll_high - pll_low > 24'd48000)
      fail($sformatf("pll_freq moved over %0d to %0d with LOOP_SHIFT 0F0Fh, expected within 0.5%% of %0d",
                     pll_low, pll_high, pll_before));
    apb_write(REG_LOOP_SHIFT, 32'h0000_0409);
  endtask

  // lclk cycles from now to the next pll_update, and its word
  task automatic next_update(output int cycles, output logic [23:0] word);
    cycles = 0;
    do begin
      @(posedge lclk);
      cycles++;
    end while (!pll_update);
    word = pll_freq;
  endtask

  task automatic rate_step(input int mvid);
    logic [23:0] word;
    logic [23:0] new_base;
    int cycles;
    int updates = 0;
    new_base = 24'(longint'(9625000) * mvid / 15400);
    apb_write(REG_PLL_BASE, {8'd0, new_base});
    next_update(cycles, word);
    format.mvid = mvid;
    source.format = format;
    do begin
      next_update(cycles, word);
      updates++;
    end while (cycles == 1024 && updates < 12);
    if (cycles == 1024 || word != new_base)
      fail($sformatf("Mvid step to %0d: pll_freq %0d %0d cycles after the last update, expected PLL_BASE %0d off the update period",
                     mvid, word, cycles, new_base));
    next_update(cycles, word);
    // tracking restarts at an output frame start, so the first update is more than one
    // period after the step
    if (cycles <= 1024)
      fail($sformatf("Mvid step to %0d: update %0d cycles after the step to PLL_BASE, expected a restart and more than 1,024",
                     mvid, cycles));
    if (word > new_base + 24'd20000 || word + 24'd20000 < new_base)
      fail($sformatf("Mvid step to %0d: first word %0d after the restart, expected PLL_BASE %0d with a small proportional step",
                     mvid, word, new_base));
    check_msa($sformatf("Mvid step to %0d", mvid));
    wait_frame_checked(source.frame + 2, "pixels after an Mvid step of 1%");
  endtask

  task automatic run_tracker_rate();
    format = short_format();
    source.format = format;
    pll_scale = 1.0;
    pclk_follows_pll = 1;
    bring_up();
    rate_steps();
  endtask

  // A change of Mvid within 1/256 keeps the loop running at its own period. Every update from
  // the change on is checked, because a false restart is back on the period within a frame.
  task automatic small_step(input int mvid);
    logic [23:0] word;
    int cycles;
    int frame;
    int updates = 0;
    next_update(cycles, word);
    format.mvid = mvid;
    source.format = format;
    frame = source.frame;
    while (source.frame < frame + 3 || updates < 4) begin
      next_update(cycles, word);
      updates++;
      if (cycles != 1024)
        fail($sformatf("Mvid step to %0d: update %0d lclk cycles after the last one, expected 1024", mvid, cycles));
    end
    check_msa($sformatf("Mvid step to %0d", mvid));
  endtask

  task automatic rate_steps();
    wait_frame_checked(0, "tracker rate start");
    small_step(15430);

    // A step of 1% is a new rate, up and then down. The word goes to PLL_BASE at once, off
    // the update period, and the filter starts again from an output frame start with the
    // integral cleared.
    rate_step(15584);
    rate_step(15430);

    small_step(15400);
    expect_register(REG_VIDEO_ERRORS, 32'h0000ffff, 0, "line buffer overflows across the rate steps");
  endtask

  task automatic check_irq_fall(input logic [31:0] bits, input string what);
    realtime fall_time;
    int edges = 0;
    apb_write(REG_IRQ_STATUS, bits);
    // the inner fork keeps disable fork away from the clock processes
    fork
      begin
        fork
          begin
            wait (irq == 0);
            fall_time = $realtime;
          end
          begin
            #(10 * lclk_period);
            fail($sformatf("irq stays high after clearing %s", what));
          end
        join_any
        disable fork;
      end
    join
    foreach (lclk_edges[i])
      if (lclk_edges[i] > apb_done_time && lclk_edges[i] <= fall_time)
        edges++;
    if (edges != 3)
      fail($sformatf("irq fell %0d lclk cycles after clearing %s", edges, what));
  endtask

  task automatic wait_irq(input string what, input realtime limit);
    realtime end_time = $realtime + limit;
    while (!irq) begin
      @(posedge lclk);
      if ($realtime > end_time)
        fail($sformatf("no interrupt for %s", what));
    end
  endtask

  task automatic irq_source(input int bit_index, input string what);
    logic [31:0] value;
    apb_write(REG_IRQ_ENABLE, 32'd1 << bit_index);
    apb_write(REG_IRQ_STATUS, 32'h3f);
    #(20 * aclk_period);
    if (irq && bit_index != 0)
      fail($sformatf("irq high with only %s enabled and its status cleared", what));
  endtask

  task automatic run_irq();
    logic [31:0] value;
    packet_t packet;
    format = short_format();
    source.format = format;
    source.skew = '{5, 0, 2, 7};
    bring_up();
    wait_frame_checked(0, "start");

    // msa_update, each frame
    irq_source(0, "msa_update");
    wait_irq("msa_update", 2 * format.vtotal * line_time());
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "msa_update status");
    check_irq_fall(32'h1, "msa_update");

    // packet_received
    irq_source(1, "packet_received");
    source.add_packet(4, 32, 7, packet);
    wait_irq("packet_received", 2 * format.vtotal * line_time());
    expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, "packet_received status");
    check_irq_fall(32'h2, "packet_received");

    // lane_code_error
    irq_source(5, "lane_code_error");
    source.code_error_lane = 3;
    source.code_error_per_word = 1;
    source.code_error_words = 1;
    wait_irq("lane_code_error", 2 * format.vtotal * line_time());
    source.code_error_lane = -1;
    expect_register(REG_IRQ_STATUS, 32'h20, 32'h20, "lane_code_error status");
    check_irq_fall(32'h20, "lane_code_error");

    // elastic_overflow and alignment_lost, from a paused lane clock
    irq_source(2, "elastic_overflow");
    apb_write(REG_IRQ_ENABLE, 32'h0c);
    begin_damage();
    lane_pause[1] = 1;
    #2000;
    lane_pause[1] = 0;
    wait_irq("elastic_overflow", 20000.0);
    wait_lines(2);
    expect_register(REG_IRQ_STATUS, 32'h0c, 32'h0c, "elastic_overflow and alignment_lost status");
    check_irq_fall(32'h0c, "elastic_overflow and alignment_lost");
    wait_lines(2);
    end_damage("recovery from a paused lane clock");

    // line_buffer_error, from video disabled for a frame
    irq_source(4, "line_buffer_error");
    begin_damage();
    apb_write(REG_CONTROL, 32'h5);
    wait_irq("line_buffer_error", 2 * format.vtotal * line_time());
    apb_write(REG_CONTROL, 32'h7);
    wait_lines(format.vtotal);
    check_irq_fall(32'h10, "line_buffer_error");
    wait_lines(2);
    expect_register(REG_IRQ_STATUS, 32'h10, 32'h00, "line_buffer_error status after clearing");
    end_damage("recovery with video enabled again");
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Packet window reads back to back from the fall of link_rst_n on. The window goes down in one
  // of them, which must then end with the error response and no data.
  task automatic window_reads_across_reset();
    logic [31:0] rdata;
    logic error;
    for (int i = 0; i < 6; i++) begin
      apb_access(0, REG_PKT_MEM + 12'(4 * i), 32'd0, rdata, error, 1);
      if (error && (rdata != 0 || apb_waits > 1))
        fail($sformatf("PKT_MEM read %0d across link_rst_n: pslverr with data %08h after %0d wait states", i, rdata, apb_waits));
      if (!error && apb_waits != 1)
        fail($sformatf("PKT_MEM read %0d across link_rst_n: data after %0d wait states", i, apb_waits));
    end
    if (!error)
      fail("PKT_MEM still answers six reads after link_rst_n fell");
  endtask

  task automatic run_reset_phases();
    realtime step = 0.731;
    packet_t packet;
    format = short_format();
    source.format = format;
    source.skew = '{7, 3, 0, 1};
    bring_up();
    wait_frame_checked(0, "start");

    // a stored record, so that the window reads below return nonzero data
    source.add_packet(6, 64, 1, packet);
    while (source.packets.size() > 0)
      @(posedge aclk);
    wait_lines(2);
    expect_register(REG_PKT_MEM, 32'hffffffff, 32'd6, "descriptor read before the reset sweep");
    begin_damage();
    for (int which = 0; which < 7; which++) begin
      for (int phase = 0; phase < 6; phase++) begin
        #(500.0 + step * (phase * 7 + which));
        if (which == RESET_LINK || which == RESET_PIX)
          unlock_checker();
        if (which == RESET_LINK)
          fork
            window_reads_across_reset();
          join_none
        set_reset(which, 0);
        #(RESET_LENGTH + step * phase * 3);
        set_reset(which, 1);
        access_after_release(which, probe_register(which), which == RESET_APB, 32'h4544_5258);
      end
    end
    wait_lines(3);
    end_damage("traffic after the reset sweep");
    expect_register(REG_STATUS, 32'hff, 32'hff, "every unit up after the reset sweep");
  endtask

  task automatic run_stream_faults();
    logic [31:0] value_before;
    logic [31:0] value_after;
    int frame;
    int limit;
    logic [23:0] pll_before;
    int odd_lengths[2] = '{8, 10};
    format = short_format();
    source.format = format;
    source.skew = '{0, 3, 6, 2};
    bring_up();
    apb_write(REG_LOOP_SHIFT, 32'h0);
    wait_frame_checked(0, "start");
    check_msa("first MSA");

    // one symbol short and one long: both ignored, every field kept
    foreach (odd_lengths[i]) begin
      int sent = source.odd_msa_sent;
      source.odd_msa_length = odd_lengths[i];
      while (source.odd_msa_sent == sent)
        @(posedge lclk);
      wait_lines(1.5);
      check_msa($sformatf("after an MSA of %0d symbols", odd_lengths[i]));
    end

    // one garbled lane among the three copies of Mvid: dropped, counted, no msa_update
    apb_read_up(REG_MSA_ERRORS, value_before);
    for (int k = 0; k < 3; k++) begin
      int sent = source.garbled_msa_sent;
      source.garble_msa_lane = k;
      while (source.garbled_msa_sent == sent)
        @(posedge lclk);
      apb_write(REG_IRQ_STATUS, 32'h1);
      wait_lines(1.5);
      expect_register(REG_MSA_ERRORS, 32'hffffffff, value_before + k + 1, $sformatf("MSA_ERRORS after lane %0d garbled", k));
      expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, $sformatf("msa_update after an MSA with lane %0d garbled", k));
      check_msa($sformatf("after an MSA with lane %0d garbled", k));
    end
    wait_lines(format.vtotal);
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "msa_update from the next whole MSA");
    expect_register(REG_MSA_ERRORS, 32'hffffffff, value_before + 3, "MSA_ERRORS after a whole MSA");
    stray_control_symbols();

    // hidden FS: the frame is lost, the next one is exact
    frame = source.frame + 1;
    source.hide_fs_frame = frame;
    source.hide_fs_line = 1;
    compare_from_frame = frame + 1;
    wait_frame_checked(frame + 1, "frame after a hidden FS");

    // a lane slipped by one symbol is realigned within two lines
    apb_read_up(REG_DESKEW_STATUS, value_before);
    wait_active_line(2);
    begin_damage();
    source.slip_lane = 1;
    limit = source.lines_on_wire + 4;
    while (source.lines_on_wire < limit)
      @(posedge aclk);
    apb_read_up(REG_DESKEW_STATUS, value_after);
    if (value_after[31:16] == value_before[31:16])
      fail("a lane slipped by one symbol was not realigned within two lines");
    end_damage("pixels after a lane slip");

    // the tracker holds pll_freq while a lane is down
    wait_lines(4);
    pll_before = pll_freq;
    begin_damage();
    rx_rst_n[3] = 0;
    #(RESET_LENGTH);
    rx_rst_n[3] = 1;
    wait_lines(3);
    if (pll_freq > pll_before + 24'd400 || pll_freq + 24'd400 < pll_before)
      fail($sformatf("pll_freq moved from %0d to %0d over a lane reset", pll_before, pll_freq));
    end_damage("pixels after a lane reset");

    // a setting survives a reset of its destination alone
    begin_damage();
    apb_write(REG_CONTROL, 32'h6);
    source.scramble_on = 0;
    wait_lines(2);
    rx_rst_n[0] = 0;
    #(RESET_LENGTH);
    rx_rst_n[0] = 1;
    wait_lines(3);
    end_damage("descrambler off after a lane reset");

    // a setting written while its lane is in reset, and one written as its lane leaves reset
    begin_damage();
    rx_rst_n[2] = 0;
    #(RESET_LENGTH / 2);
    apb_write(REG_CONTROL, 32'h7);
    source.scramble_on = 1;
    #(RESET_LENGTH / 2);
    rx_rst_n[2] = 1;
    wait_lines(3);
    end_damage("scrambling on, written while lane 2 was in reset");
    begin_damage();
    rx_rst_n[1] = 0;
    #(RESET_LENGTH);
    rx_rst_n[1] = 1;
    apb_write(REG_CONTROL, 32'h6);
    source.scramble_on = 0;
    wait_lines(3);
    end_damage("scrambling off, written as lane 1 left reset");
    overflow_in_one_frame();
    cut_frames_ending_on_a_word();
  endtask

  // A control symbol or VB-ID flag on fewer than three lanes is not taken, so the frame that
  // carries them must be exact, with no packet and no gearbox line error. A later frame also
  // ends wait_frame_checked, so the frame number is compared as well.
  task automatic stray_control_symbols();
    logic [31:0] errors_before;
    logic [31:0] packets_before;
    logic [31:0] pointer_before;
    int frame = source.frame + 1;
    apb_read_up(REG_VIDEO_ERRORS, errors_before);
    apb_read_up(REG_PKT_COUNT, packets_before);
    apb_read_up(REG_PKT_WRITE_PTR, pointer_before);
    source.stray_frame = frame;
    $display("control symbols on too few lanes in frame %0d", frame);
    wait_frame_checked(frame, "frame with control symbols on lane 0 alone and on lanes 1 and 3 alone");
    if (last_checked_frame != frame)
      fail($sformatf("frame %0d with control symbols on too few lanes was not checked whole", frame));
    expect_register(REG_VIDEO_ERRORS, 32'hffffffff, errors_before, "VIDEO_ERRORS after control symbols on too few lanes");
    expect_register(REG_PKT_COUNT, 32'hffffffff, packets_before, "PKT_COUNT after an SS on lane 0 alone");
    expect_register(REG_PKT_WRITE_PTR, 32'hffffffff, pointer_before, "PKT_WRITE_PTR after an SS on lane 0 alone");
  endtask

  function automatic realtime stream_pclk_period();
    return lane_period * real'(format.nvid) / (2.0 * real'(format.mvid));
  endfunction

  // With pclk at a third of the stream's rate for one frame the line buffer overflows, and
  // pclk is back at the stream's rate as that frame's vertical blanking starts. The output's
  // blanking of four lines must discard what is left of the frame, so that the next frame is
  // exact from its first pixel.
  task automatic overflow_in_one_frame();
    video_format_t tall = short_format();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int frame;
    tall.htotal = 112;
    tall.hstart = 32;
    tall.hwidth = 64;
    tall.vtotal = 124;
    tall.vstart = 3;
    tall.vheight = 120;
    source.msa_line = 2;
    while (!(source.lead_in == 0 && source.line_in_frame == 1))
      @(posedge lclk);
    frame = source.frame;
    source.next_format = tall;
    source.next_format_frame = frame;
    pending_format = tall;
    pending_frame = frame + 1;
    htotal_changes[frame + 1] = 1;
    while (source.vb_frame != frame + 1)
      @(posedge lclk);
    pclk_period = stream_pclk_period();
    wait_lines(1.5);
    if (pending_frame >= 0)
      fail("overflow in one frame: the output never took the tall format");
    apb_read_up(REG_VIDEO_ERRORS, errors_before);

    // the slow frame
    begin_damage();
    pclk_period = 3.0 * stream_pclk_period();
    while (source.vb_frame != frame + 2)
      @(posedge lclk);
    pclk_period = stream_pclk_period();
    source.sr_all = 0;
    compare_from_frame = frame + 2;
    damage = 0;
    apb_read_up(REG_VIDEO_ERRORS, errors_after);
    if (errors_after[15:0] == errors_before[15:0])
      fail("overflow in one frame: no line-buffer overflow counted with pclk at a third of the stream's rate");
    $display("overflow in one frame: %0d words dropped", errors_after[15:0] - errors_before[15:0]);
    wait_frame_checked(frame + 2, "frame after a line-buffer overflow");
  endtask

  // 184 x 2 pixels in 272 x 7 frames, and 88 x 1 in 174 x 7, with the M/N of the short format
  function automatic video_format_t two_line_format();
    video_format_t two = short_format();
    two.htotal = 272;
    two.hstart = 56;
    two.hwidth = 184;
    two.hsw = 26;
    two.hsp = 1;
    two.vtotal = 7;
    two.vstart = 3;
    two.vheight = 2;
    two.vsw = 1;
    two.vsp = 1;
    return two;
  endfunction

  function automatic video_format_t one_line_cut_format();
    video_format_t one = two_line_format();
    one.htotal = 174;
    one.hstart = 52;
    one.hwidth = 88;
    one.hsw = 4;
    one.hsp = 0;
    one.vstart = 4;
    one.vheight = 1;
    one.vsw = 3;
    return one;
  endfunction

  // With pclk at the stream's rate, 184 x 2 frames whose last transfer unit runs up to the BS
  // change to 88 x 1, announced in the blanking of the last 184 x 2 frame. The first 88 x 1
  // frame's blanking arrives while the output shows that frame's second line, so the lock cuts
  // it, and the output's vertical blanking discards the rest. The last 184 x 2 frame ends on
  // each of the four symbol phases in turn, so in two of the four cuts its last word and the
  // VB-ID after it reach the receiver in one cycle. Every 88 x 1 frame after each cut must be
  // exact from its first pixel, with its 88 pixels counted.
  task automatic cut_frames_ending_on_a_word();
    video_format_t two = two_line_format();
    video_format_t one = one_line_cut_format();
    logic [31:0] status_before;
    logic [31:0] status_after;
    longint checked;
    realtime limit;
    int frame;
    source.open_last_unit = 1;
    for (int residue = 0; residue < 4; residue++) begin
      string what = $sformatf("cut 184 x 2 frame ending on symbol phase %0d", residue);
      announce_format(two, $sformatf("%s, 184 x 2 frames before it", what));
      apb_read_up(REG_PIXEL_STATUS, status_before);
      while (!(source.lead_in == 0 && source.line_in_frame == 1))
        @(posedge lclk);
      frame = source.frame;
      source.end_align_frame = frame;
      source.end_align_residue = residue;
      source.next_format = one;
      source.next_format_frame = frame;
      pending_format = one;
      pending_frame = frame + 1;
      htotal_changes[frame + 1] = 1;
      limit = $realtime + 3 * two.vtotal * line_time();
      while (current_frame < frame + 1 && $realtime < limit)
        @(posedge pclk);
      if (pending_frame >= 0)
        fail($sformatf("%s: the output never took the 88 x 1 timing", what));
      checked = pixels_checked;
      wait_frame_checked(frame + 3, what);
      if (pixels_checked - checked != 3 * one.hwidth)
        fail($sformatf("%s: %0d pixels checked in the three 88 x 1 frames after it, expected %0d", what,
                       pixels_checked - checked, 3 * one.hwidth));
      apb_read_up(REG_PIXEL_STATUS, status_after);
      if (status_after[31:16] != status_before[31:16])
        fail($sformatf("%s: %0d underflows", what, status_after[31:16] - status_before[31:16]));
      $display("%s: the frame was lengthened by %0d symbols, %0d pixels checked after it", what,
               source.end_align_stretch, pixels_checked - checked);
      check_msa(what);
    end
    source.open_last_unit = 0;
  endtask

  task automatic check_rw(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] pattern);
    apb_write(address, pattern);
    expect_register(address, 32'hffffffff, pattern & mask, $sformatf("RW register %03h", address));
  endtask

  task automatic check_read_only(input logic [11:0] address);
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] rdata;
    logic error;
    apb_read_up(address, value_before);
    apb_access(1, address, ~value_before, rdata, error);
    if (!error)
      fail($sformatf("write to read-only register %03h without pslverr", address));
    apb_read_up(address, value_after);
    if (address != REG_STATUS && address != REG_TRACKER && address != REG_PHASE_ERROR && address != REG_PIXEL_STATUS && value_after != value_before)
      fail($sformatf("write to read-only register %03h changed it", address));
  endtask

  // With both loop shifts at 0 and pclk 2% off the M/N rate, the first update after tracking
  // starts adds about 80 to PLL_BASE, in the sign of the offset. Clearing tracker_enable first
  // sets the integral to 0.
  task automatic check_pll_limit(input logic [23:0] base, input realtime scale);
    apb_write(REG_CONTROL, 32'h3);
    apb_write(REG_PLL_BASE, {8'd0, base});
    apb_write(REG_LOOP_SHIFT, 32'h0);
    pclk_period = 12.987 * scale;
    apb_write(REG_CONTROL, 32'h7);
    #(400);
    @(posedge lclk iff pll_update);
    if (pll_freq != base)
      fail($sformatf("pll_freq %06h with PLL_BASE %06h and pclk %0.1f%% off, expected it held at %06h",
                     pll_freq, base, 100.0 * (scale - 1.0), base));
  endtask

  task automatic run_registers();
    logic [31:0] rdata;
    logic error;
    logic [11:0] unmapped[$] = '{12'h020, 12'h0fc, 12'h10c, 12'h14c, 12'h140, 12'h1fc, 12'h238, 12'h2fc, 12'h304, 12'h3fc, 12'h800, 12'hffc};
    logic [11:0] read_only[$] = '{REG_ID, REG_STATUS, REG_DESKEW_STATUS, REG_MSA_MVID, REG_MSA_NVID, REG_MSA_H, REG_MSA_HSTART,
                                  REG_MSA_V, REG_MSA_VSTART, REG_MSA_MISC, REG_PKT_WRITE_PTR, REG_PKT_COUNT, REG_VIDEO_ERRORS,
                                  REG_TRACKER, REG_PHASE_ERROR, REG_MSA_ERRORS, REG_PIXEL_STATUS, REG_PKT_MEM, 12'h7fc};
    format = short_format();
    source.format = format;
    source.skew = '{0, 1, 2, 3};

    // reset values before traffic
    #2000;
    apb_presetn = 1;
    #200;
    expect_register(REG_ID, 32'hffffffff, 32'h4544_5258, "ID");
    expect_register(REG_CONTROL, 32'hffffffff, 32'h7, "CONTROL reset value");
    expect_register(REG_IRQ_STATUS, 32'hffffffff, 32'h0, "IRQ_STATUS reset value");
    expect_register(REG_IRQ_ENABLE, 32'hffffffff, 32'h0, "IRQ_ENABLE reset value");
    expect_register(REG_PLL_BASE, 32'hffffffff, 32'd9625000, "PLL_BASE reset value");
    expect_register(REG_LOOP_SHIFT, 32'hffffffff, 32'h0409, "LOOP_SHIFT reset value");
    expect_register(REG_STATUS, 32'hff, 32'h0, "STATUS with every other domain in reset");
    for (int k = 0; k < 4; k++) begin
      apb_access(0, lane_register(k, 0), 32'd0, rdata, error);
      if (!error || rdata != 0)
        fail($sformatf("lane %0d register answered while its lane is in reset", k));
    end
    apb_access(0, REG_MSA_H, 32'd0, rdata, error);
    if (!error || rdata != 0)
      fail("MSA_H answered while the link is in reset");
    apb_access(0, REG_PKT_READ_PTR, 32'd0, rdata, error);
    if (!error || rdata != 0)
      fail("PKT_READ_PTR answered while the link is in reset");
    apb_access(0, REG_PIXEL_STATUS, 32'd0, rdata, error);
    if (!error || rdata != 0)
      fail("PIXEL_STATUS answered while the pixel side is in reset");

    // bring up the rest
    pix_rst_n = 1;
    link_rst_n = 1;
    rx_rst_n = 4'hf;
    #300;
    source.start();
    checker_on = 1;
    expect_register(REG_PKT_READ_PTR, 32'hffffffff, 32'h0, "PKT_READ_PTR reset value");
    expect_register(REG_MSA_ERRORS, 32'hffffffff, 32'h0, "MSA_ERRORS reset value");
    for (int k = 0; k < 4; k++) begin
      expect_register(lane_register(k, 0), 32'hffffffff, 32'h0, $sformatf("lane %0d code errors reset value", k));
      expect_register(lane_register(k, 8), 32'hffffffff, 32'h0, $sformatf("lane %0d overflows reset value", k));
      apb_read_up(lane_register(k, 4), rdata);
      if (rdata > DISPARITY_START_ERRORS)
        fail($sformatf("lane %0d disparity errors read %0d after start-up", k, rdata));
    end

    // read-write fields
    check_rw(REG_IRQ_ENABLE, 32'h3f, 32'hffffffff);
    check_rw(REG_IRQ_ENABLE, 32'h3f, 32'h00000015);
    check_rw(REG_PLL_BASE, 32'hffffff, 32'hffffffff);
    check_rw(REG_PLL_BASE, 32'hffffff, 32'd9625000);
    check_rw(REG_LOOP_SHIFT, 32'h0f0f, 32'hffffffff);
    check_rw(REG_LOOP_SHIFT, 32'h0f0f, 32'h0409);
    check_rw(REG_CONTROL, 32'h7, 32'hffffffff);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // each RW register keeps its value while the others are written
    apb_write(REG_PLL_BASE, 32'h0089_abcd);
    apb_write(REG_CONTROL, 32'h3);
    apb_write(REG_LOOP_SHIFT, 32'h0503);
    apb_write(REG_IRQ_ENABLE, 32'h2a);
    expect_register(REG_PLL_BASE, 32'hffffffff, 32'h0089_abcd, "PLL_BASE after writes to other registers");
    expect_register(REG_CONTROL, 32'hffffffff, 32'h3, "CONTROL after writes to other registers");
    expect_register(REG_LOOP_SHIFT, 32'hffffffff, 32'h0503, "LOOP_SHIFT after writes to other registers");
    expect_register(REG_IRQ_ENABLE, 32'hffffffff, 32'h2a, "IRQ_ENABLE after writes to other registers");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_PKT_READ_PTR, 32'h0);
    expect_register(REG_PLL_BASE, 32'hffffffff, 32'h0089_abcd, "PLL_BASE after writes to IRQ_ENABLE and PKT_READ_PTR");

    // two writes closer than one transfer: the last value is applied
    apb_write(REG_PLL_BASE, 32'h0012_3456);
    apb_write(REG_PLL_BASE, 32'h0089_abcd);

    // with the tracker off every update carries PLL_BASE
    #(1000);
    for (int update = 0; update < 2; update++) begin
      @(posedge lclk iff pll_update);
      if (pll_freq != 24'h89_abcd)
        fail($sformatf("pll_freq %06h with the tracker off, expected PLL_BASE 89abcd", pll_freq));
    end
    #(400);
    expect_register(REG_TRACKER, 32'hffffffff, 32'h0089_abcd, "TRACKER with the tracker off");

    // pll_freq saturates at both ends instead of wrapping
    check_pll_limit(24'hff_ffff, 1.02);
    check_pll_limit(24'h00_0000, 1.0 / 1.02);
    pclk_period = 12.987;
    apb_write(REG_PLL_BASE, 32'd9625000);
    apb_write(REG_LOOP_SHIFT, 32'h0409);
    apb_write(REG_CONTROL, 32'h7);
    wait_frame_checked(source.frame + 1, "pixels after the pll_freq limits");

    // read-only and unmapped addresses
    foreach (read_only[i])
      check_read_only(read_only[i]);
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 32'd0, rdata, error);
      if (!error || rdata != 0)
        fail($sformatf("unmapped address %03h read without pslverr", unmapped[i]));
      apb_access(1, unmapped[i], 32'hffffffff, rdata, error);
      if (!error)
        fail($sformatf("unmapped address %03h written without pslverr", unmapped[i]));
    end

    // RW1C: a zero leaves a bit, a one clears it
    wait_frame_checked(1, "registers frames");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "msa_update status after frames");
    apb_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "msa_update status after writing zero");
    apb_write(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, "msa_update status after writing one");
    expect_register(REG_STATUS, 32'hff, 32'hff, "STATUS with traffic");
    check_rw(REG_PKT_READ_PTR, 32'hff, 32'h000001a5);
    apb_write(REG_PKT_READ_PTR, 32'h0);
    expect_register(REG_PLL_BASE, 32'hffffffff, 32'd9625000, "PLL_BASE after the PKT_READ_PTR writes");
    run_test_mode();
  endtask

  // Every domain runs on test_clk, so Mvid is halved to send two pixels per test_clk cycle.
  // The resets bypass their synchronizers here and are released away from the clock edge.
  task automatic run_test_mode();
    logic [31:0] value;
    realtime limit;

    // the source restarts its frame numbers, so the delays so far are checked first
    check_frame_delays();
    frame_start_times.delete();
    frame_start_frames.delete();
    checker_on = 0;
    source.running = 0;
    {rx_rst_n, link_rst_n, apb_presetn, pix_rst_n} = '0;
    #(RESET_LENGTH);
    test_mode = 1;
    fork
      forever #(20.0) test_clk = ~test_clk;
    join_none
    format = short_format();
    format.mvid = 13500;
    source.format = format;
    source.skew = '{2, 0, 3, 1};
    #(3 * RESET_LENGTH);
    @(negedge test_clk);
    {rx_rst_n, link_rst_n, apb_presetn, pix_rst_n} = '1;
    #(400);
    source.start();

    // aclk
    expect_register(REG_ID, 32'hffffffff, 32'h4544_5258, "ID in test mode");

    // every lane, link and pixel domain up and aligned
    limit = $realtime + 40000.0;
    do begin
      apb_read_up(REG_STATUS, value);
      if ($realtime > limit)
        fail($sformatf("STATUS %02h in test mode, expected lanes, link, pixel side and alignment up", value[7:0]));
    end while (value[6:0] != 7'h7f);

    // one code error per lane, each counted on its own lane clock
    for (int k = 0; k < 4; k++) begin
      source.code_error_lane = k;
      source.code_error_per_word = 1;
      source.code_error_words = 1;
      while (source.code_error_words > 0)
        @(posedge test_clk);
    end
    source.code_error_lane = -1;
    #(1000);
    for (int k = 0; k < 4; k++)
      expect_register(lane_register(k, 0), 32'hffff, 1, $sformatf("lane %0d code errors in test mode", k));

    // pixel outputs
    limit = $realtime + 80000.0;
    while (!pix_de) begin
      @(posedge test_clk);
      if ($realtime > limit)
        fail("pix_de never rose in test mode");
    end
    while (pix_de)
      @(posedge test_clk);
    expect_register(REG_MSA_NVID, 32'hffffffff, format.nvid, "MSA_NVID in test mode");
    apb_read_up(REG_PIXEL_STATUS, value);
    if (value[15:0] == 0)
      fail("no output frame start counted in test mode");

    // Here link_rst_n alone resets only the link side of the status transfer. Right after an
    // MSA, its count drops to 0 under an aclk copy that stays up, which sets msa_update.
    apb_write(REG_IRQ_STATUS, 32'h3f);
    limit = $realtime + 80000.0;
    do begin
      apb_read(REG_IRQ_STATUS, value);
      if ($realtime > limit)
        fail("no MSA taken in test mode");
    end while (!value[0]);
    apb_write(REG_IRQ_STATUS, 32'h3f);
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h0, "msa_update cleared in test mode");
    @(negedge test_clk);
    link_rst_n = 0;
    #(RESET_LENGTH);
    @(negedge test_clk);
    link_rst_n = 1;
    #(2000);
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, "msa_update after link_rst_n alone in test mode");
  endtask

  // Outside the sign-off runs: the stored count must reach FFFFh and hold there. Header-only
  // packets fill the vertical blanking of a tall frame while the ring is read empty at once.
  task automatic run_packet_count_limit();
    localparam int TOTAL = 65_600;
    packet_t packet;
    logic [31:0] value;
    int queued = 0;
    format = short_format();
    format.vtotal = 40;
    source.format = format;
    source.skew = '{1, 3, 0, 2};
    bring_up();
    wait_frame_checked(0, "start");
    expect_register(REG_PKT_COUNT, 32'hffffffff, 32'h0, "PKT_COUNT before the packets");
    while (queued < TOTAL || source.packets.size() > 0) begin
      while (queued < TOTAL && source.packets.size() < 256) begin
        source.add_packet(1, 5, queued, packet);
        queued++;
      end
      apb_read_up(REG_PKT_WRITE_PTR, value);
      apb_write(REG_PKT_READ_PTR, value[7:0]);
      #(500.0);
    end
    wait_lines(2);
    apb_read_up(REG_PKT_COUNT, value);
    $display("packet count limit: %0d header-only packets sent, PKT_COUNT %08h", TOTAL, value);
    if (value != 32'h0000_ffff)
      fail($sformatf("PKT_COUNT %08h after %0d packets, expected 0000FFFFh", value, TOTAL));
  endtask

  // watchdog and run selection
  initial begin
    realtime limit;
    limit = 3.0e6;
    if (test_name == "packet_count_limit")
      limit = 10.0e6;
    if ($value$plusargs("period_ns=%f", lclk_period) == 0)
      lclk_period = 12.5;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "tracker")
      limit = 12.0e6;
    if (test_name == "tracker_rate")
      limit = 6.0e6;
    if (test_name == "frame_lock")
      limit = 8.0e6;
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    source.seed = seed;
    void'($urandom(seed));
    lane_period = 14.814;
    if (test_name == "workload")
      lane_period = 14.814 * 1.005;
    if (test_name == "frame_lock" || test_name == "stream_faults")
      lane_period = 14.814 * 1.005;

    // clocks, each lane at its own phase
    fork
      forever #(lclk_period / 2.0) lclk = ~lclk;
      forever #(aclk_period / 2.0) aclk = ~aclk;
      forever begin
        #(pclk_period / 2.0) pclk = ~pclk;
      end
      for (int k = 0; k < 4; k++)
        fork
          automatic int lane = k;
          begin
            #(lane_phase[lane]);
            forever begin
              lane_tick[lane] = 1;
              #(lane_period / 2.0);
              lane_tick[lane] = 0;
              #(lane_period / 2.0);
            end
          end
        join_none
      begin
        #(limit);
        fail($sformatf("watchdog in run %s", test_name));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "resets_alone": run_resets_alone();
      "resets_together": run_resets_together();
      "bs_errors": run_bs_errors();
      "packets": run_packets();
      "counters": run_counters();
      "frame_lock": run_frame_lock();
      "tracker": run_tracker();
      "tracker_rate": run_tracker_rate();
      "irq": run_irq();
      "reset_phases": run_reset_phases();
      "stream_faults": run_stream_faults();
      "registers": run_registers();
      "packet_count_limit": run_packet_count_limit();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    check_frame_delays();
    $display("run %s: %0d pixels checked bit-exact, %0d frame starts", test_name, pixels_checked, frame_starts);
    $display("BENCH PASS");
    $finish;
  end

endmodule
