`timescale 1ns/1ps

// Gray source registers inside the units
`define LANE_WRITE_POINTER u_buffer.wr_gray
`define LINE_WRITE_POINTER write_gray_q
`define LINE_READ_POINTER  read_gray_q

module rx_link_tb;

  parameter int ELASTIC_DEPTH = 16;

  localparam realtime RCLK_PERIOD  = 14.814ns * 1.005;
  localparam realtime LCLK_PERIOD  = 12.5ns;
  localparam realtime PCLK_PERIOD  = 13.2ns;
  localparam realtime ACLK_PERIOD  = 20.0ns;
  localparam realtime TEST_PERIOD  = 40.0ns;
  localparam realtime RESET_TIME   = 1.2us;
  localparam realtime RESET_GAP    = 5.0us;
  localparam realtime INPUT_DELAY  = 1.0ns;
  localparam int      MAX_WORDS    = 65536;
  localparam int      LANE_POINTER_WIDTH = $clog2(2 * ELASTIC_DEPTH);

  // D21.5 on every symbol: neutral disparity, never a control symbol
  localparam logic [39:0] IDLE_WORD = {4{10'h155}};

  // clocks
  logic [3:0] rclk = '0;
  logic       lclk = 1'b0;
  logic       pclk = 1'b0;
  logic       aclk = 1'b0;
  logic       test_clk = 1'b0;

  // lane phases are staggered by a quarter period, one symbol time each
  // With +wander=T (us) lanes 0 and 3 drift a whole period apart and back over T, and lanes 1
  // and 2 a third of that. Edges are placed at accumulated absolute times because a rate
  // offset of this size is far below the 1 ps time step.
  for (genvar k = 0; k < 4; k++) begin : g_clock
    initial begin
      realtime wander;
      realtime edge_time;
      real     rate;
      if (!$value$plusargs("wander=%f", wander))
        wander = 0.0;
      edge_time = RCLK_PERIOD * (0.1 + 0.25 * k);
      forever begin
        rate = 0.0;
        if (wander > 0.0) begin
          rate = (k - 1.5) / 1.5 * RCLK_PERIOD / (wander * 1000.0);
          if ($realtime / (wander * 1000.0) - $floor($realtime / (wander * 1000.0)) >= 0.5)
            rate = -rate;
        end
        edge_time += RCLK_PERIOD / 2 * (1.0 + rate);
        #(edge_time - $realtime);
        rclk[k] = ~rclk[k];
      end
    end
  end

  initial begin
    #3.1ns;
    forever #(LCLK_PERIOD / 2) lclk = ~lclk;
  end

  initial begin
    #5.3ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always #(ACLK_PERIOD / 2) aclk = ~aclk;
  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // design
  logic [3:0]  rx_rst_n = '0;
  logic        link_rst_n = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [39:0] rx_data [4];
  logic [47:0] pix_data;
  logic        pix_de;
  logic        pix_hsync;
  logic        pix_vsync;
  logic [23:0] pll_freq;
  logic        pll_update;
  logic        irq;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  test_so;

  edp_rx #(.ELASTIC_DEPTH(ELASTIC_DEPTH)) dut (
    .rclk0       (rclk[0]),
    .rclk1       (rclk[1]),
    .rclk2       (rclk[2]),
    .rclk3       (rclk[3]),
    .rx0_rst_n   (rx_rst_n[0]),
    .rx1_rst_n   (rx_rst_n[1]),
    .rx2_rst_n   (rx_rst_n[2]),
    .rx3_rst_n   (rx_rst_n[3]),
    .rx0_data    (rx_data[0]),
    .rx1_data    (rx_data[1]),
    .rx2_data    (rx_data[2]),
    .rx3_data    (rx_data[3]),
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
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_clk    (test_clk),
    .test_mode   (1'b0),
    .test_se     (1'b0),
    .test_si     (8'h00),
    .test_so     (test_so)
  );

  // log and stimulus
  int          log_file;
  int          words;
  int          segment = 0;
  logic        streaming = 1'b0;
  logic        done = 1'b0;
  logic [39:0] stimulus [4 * MAX_WORDS];

  initial begin
    string path;
    if (!$value$plusargs("log=%s", path))
      $fatal(1, "no +log= given");
    log_file = $fopen(path, "w");
    if (!$value$plusargs("stim=%s", path))
      $fatal(1, "no +stim= given");
    if (!$value$plusargs("words=%d", words) || words > MAX_WORDS)
      $fatal(1, "no +words= given, or above %0d", MAX_WORDS);
    $readmemh(path, stimulus, 0, 4 * words - 1);
    if ($isunknown(stimulus[4 * words - 1]))
      $fatal(1, "stimulus file shorter than %0d words", words);
  end

  // lane drivers: each word is captured by the rclk edge after it is driven
  for (genvar k = 0; k < 4; k++) begin : g_driver
    int position = -1;

    initial begin
      rx_data[k] = IDLE_WORD;
      forever begin
        @(posedge rclk[k]);
        if (position >= 0 && position < words)
          $fdisplay(log_file, "C %0d %0d %0d %0.3f", segment, k, position, $realtime);
        #(INPUT_DELAY);
        if (!streaming)
          position = -1;
        else
          position++;
        rx_data[k] = (position >= 0 && position < words) ? stimulus[4 * position + k] : IDLE_WORD;
      end
    end
  end

  // aligned vector and each change of the aligned state, logged with the lclk edge that registered it
  logic aligned_last = 1'b0;

  always @(posedge lclk) begin
    realtime edge_time;
    logic    aligned_now;
    edge_time = $realtime;
    #(INPUT_DELAY);
    if (dut.u_deskew.aligned_valid === 1'b1)
      $fdisplay(log_file, "A %0.3f %0d %h", edge_time, dut.u_deskew.aligned, dut.u_deskew.aligned_data);
    aligned_now = dut.u_deskew.aligned === 1'b1;
    if (aligned_now != aligned_last)
      $fdisplay(log_file, "D %0.3f %0d", edge_time, aligned_now);
    aligned_last = aligned_now;
  end

  // Gray buses and the reset that holds each reader
  for (genvar k = 0; k < 4; k++) begin : g_lane_monitor
    gray_monitor #(
      .WIDTH (LANE_POINTER_WIDTH),
      .NAME  ($sformatf("lane%0d_write_pointer", k))
    ) u_monitor (
      .clk          (rclk[k]),
      .bus          (dut.g_lane[k].u_lane.`LANE_WRITE_POINTER),
      .reader_rst_n (dut.lane_rd_rst_n[k]),
      .done         (done),
      .log_file     (log_file)
    );
  end

  gray_monitor #(
    .WIDTH (10),
    .NAME  ("line_write_pointer")
  ) u_line_write_monitor (
    .clk          (lclk),
    .bus          (dut.u_line_buffer.`LINE_WRITE_POINTER),
    .reader_rst_n (dut.video_p_rst_n),
    .done         (done),
    .log_file     (log_file)
  );

  gray_monitor #(
    .WIDTH (10),
    .NAME  ("line_read_pointer")
  ) u_line_read_monitor (
    .clk          (pclk),
    .bus          (dut.u_line_buffer.`LINE_READ_POINTER),
    .reader_rst_n (dut.video_l_rst_n),
    .done         (done),
    .log_file     (log_file)
  );

  gray_monitor #(
    .WIDTH (24),
    .NAME  ("pixel_count")
  ) u_pixel_count_monitor (
    .clk          (pclk),
    .bus          (dut.u_pixel.pixel_count_gray),
    .reader_rst_n (dut.video_l_rst_n),
    .done         (done),
    .log_file     (log_file)
  );

  // deliberate fault: two bits of lane 1's write pointer flip at one edge
  initial begin
    int fault_word;
    logic [LANE_POINTER_WIDTH-1:0] faulty;
    if ($value$plusargs("gray_fault=%d", fault_word)) begin
      wait (g_driver[1].position == fault_word);
      @(posedge rclk[1]);
      faulty = dut.g_lane[1].u_lane.`LANE_WRITE_POINTER ^ 2'b11;
      force dut.g_lane[1].u_lane.`LANE_WRITE_POINTER = faulty;
      $fdisplay(log_file, "FAULT lane1_write_pointer %0.3f", $realtime);
      @(posedge rclk[1]);
      release dut.g_lane[1].u_lane.`LANE_WRITE_POINTER;
    end
  end

  // register reads through the APB port, an error response logged as -
  task automatic apb_read(input logic [11:0] address, output string text);
    @(posedge aclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge aclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge aclk);
      if (apb_pready)
        break;
    end
    text = apb_pslverr ? "-" : $sformatf("%h", apb_prdata);
    @(posedge aclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // status poll: STATUS IRQ_STATUS DESKEW_STATUS LANEk_OVERFLOWS MSA_ERRORS
  initial begin
    realtime poll_period;
    logic [11:0] poll_address [8] = '{12'h008, 12'h00c, 12'h200, 12'h108, 12'h118, 12'h128, 12'h138, 12'h234};
    if ($value$plusargs("poll=%f", poll_period)) begin
      wait (apb_presetn === 1'b1);
      forever begin
        string line;
        string text;
        line = $sformatf("P %0.3f", $realtime);
        foreach (poll_address[n]) begin
          apb_read(poll_address[n], text);
          line = {line, " ", text};
        end
        if (!done)
          $fdisplay(log_file, "%s", line);
        #(poll_period * 1000.0);
      end
    end
  end

  task automatic pulse_reset(input string name);
    $fdisplay(log_file, "R %0.3f %s", $realtime, name);
    case (name)
      "rx0":  rx_rst_n[0] = 1'b0;
      "rx1":  rx_rst_n[1] = 1'b0;
      "rx2":  rx_rst_n[2] = 1'b0;
      "rx3":  rx_rst_n[3] = 1'b0;
      "link": link_rst_n = 1'b0;
      "pix":  pix_rst_n = 1'b0;
      "apb":  apb_presetn = 1'b0;
      default: $fatal(1, "unknown reset %s", name);
    endcase
    #(RESET_TIME);
    rx_rst_n = '1;
    link_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(RESET_GAP);
  endtask

  // start the stream so that lane k begins k quarter periods after lane 0
  task automatic start_stream();
    @(posedge rclk[0]);
    #(RCLK_PERIOD * 0.9);
    $fdisplay(log_file, "S %0d %0.3f", segment, $realtime);
    streaming = 1'b1;
  endtask

  task automatic all_resets(input logic level);
    rx_rst_n = {4{level}};
    link_rst_n = level;
    pix_rst_n = level;
    apb_presetn = level;
  endtask

  // sequence
  initial begin
    int resets;
    real link_gap;
    realtime segment_time;
    if (!$value$plusargs("resets=%d", resets))
      resets = 1;
    if (!$value$plusargs("link_gap=%f", link_gap))
      link_gap = 0.0;
    segment_time = RCLK_PERIOD * words;

    all_resets(1'b0);
    #(RESET_TIME);
    all_resets(1'b1);
    #2us;
    start_stream();

    if (link_gap > 0.0) begin
      // link resets alone, held 1.0 us, each at a different point of a line
      for (int n = 0; g_driver[0].position + 2.0 * link_gap * 1000.0 / RCLK_PERIOD < words; n++) begin
        #((link_gap + link_gap * 0.25 * ((n * 0.618) - $floor(n * 0.618))) * 1000.0);
        $fdisplay(log_file, "R %0.3f link", $realtime);
        link_rst_n = 1'b0;
        #1.0us;
        link_rst_n = 1'b1;
        $fdisplay(log_file, "L %0.3f link", $realtime);
      end
    end else if (resets) begin
      #(segment_time * 0.4);
      pulse_reset("rx0");
      pulse_reset("rx1");
      pulse_reset("rx2");
      pulse_reset("rx3");
      pulse_reset("link");
      pulse_reset("pix");
      pulse_reset("apb");
      wait (g_driver[0].position >= words);

      // all resets together, then the stream again from its start
      streaming = 1'b0;
      $fdisplay(log_file, "R %0.3f all", $realtime);
      all_resets(1'b0);
      #(RESET_TIME);
      all_resets(1'b1);
      #2us;
      segment = 1;
      start_stream();
    end

    wait (g_driver[0].position >= words && g_driver[3].position >= words);
    #2us;
    done = 1'b1;
    #1ns;
    $fdisplay(log_file, "END %0.3f", $realtime);
    $fflush(log_file);
    $finish;
  end

endmodule
