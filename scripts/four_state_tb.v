module four_state_tb;

  // one time unit is 1 ps; the design files carry no timescale either
  localparam integer CORE_LOW = 444;
  localparam integer CORE_HIGH = 445;
  localparam integer FAB_HALF = 625;
  localparam integer CHECK_FROM = 200;
  localparam integer CHECK_CYCLES = 12000;
  localparam integer SHOT_START = 250;
  localparam integer SHOT_SPACING = 1200;
  localparam integer SHOTS = 8;
  localparam integer REPORT_LIMIT = 20;

  reg clk_core = 1'b0;
  reg clk_fab = 1'b0;
  reg rst_core_n = 1'bx;
  reg rst_fab_n = 1'bx;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [8:0] scan_in = 9'd0;
  reg [3:0] ev_valid = 4'd0;
  reg [47:0] ev_ts = 48'd0;
  reg [11:0] ev_pix = 12'd0;
  reg shot_start = 1'b0;
  reg [11:0] shot_level = 12'd0;
  reg s_axis_tvalid = 1'b0;
  reg [63:0] s_axis_tdata = 64'd0;
  reg s_axis_tlast = 1'b0;
  reg m_axis_tready = 1'b1;

  wire [8:0] scan_out;
  wire ecmd_valid;
  wire [11:0] ecmd_level;
  wire ecmd_phase;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;

  histogram_unit dut (
    .clk_core     (clk_core),
    .clk_fab      (clk_fab),
    .rst_core_n   (rst_core_n),
    .rst_fab_n    (rst_fab_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ev0_valid    (ev_valid[0]),
    .ev0_ts       (ev_ts[11:0]),
    .ev0_pix      (ev_pix[2:0]),
    .ev1_valid    (ev_valid[1]),
    .ev1_ts       (ev_ts[23:12]),
    .ev1_pix      (ev_pix[5:3]),
    .ev2_valid    (ev_valid[2]),
    .ev2_ts       (ev_ts[35:24]),
    .ev2_pix      (ev_pix[8:6]),
    .ev3_valid    (ev_valid[3]),
    .ev3_ts       (ev_ts[47:36]),
    .ev3_pix      (ev_pix[11:9]),
    .shot_start   (shot_start),
    .shot_level   (shot_level),
    .ecmd_valid   (ecmd_valid),
    .ecmd_level   (ecmd_level),
    .ecmd_phase   (ecmd_phase),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast)
  );

  // clocks
  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  always #FAB_HALF clk_fab = ~clk_fab;

  // counters
  integer core_cycle = 0;
  integer unknown_count = 0;
  integer core_edges = 0;
  integer fab_edges = 0;
  integer command_count = 0;
  integer outbound_words = 0;
  integer seed = 1;
  reg checking = 1'b0;
  reg command_seen = 1'b0;

  // resets: the specified minimum of one period of each clock, plus one period
  initial begin
    #100;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(2 * (CORE_LOW + CORE_HIGH)) rst_core_n = 1'b1;
    #(4 * FAB_HALF - 2 * (CORE_LOW + CORE_HIGH)) rst_fab_n = 1'b1;
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      core_cycle <= core_cycle + 1;
    end
  end

  // traffic: eight shots with events, and one register read packet
  always @(posedge clk_core) begin
    shot_start <= 1'b0;
    ev_valid <= 4'd0;
    if (core_cycle >= SHOT_START && core_cycle < SHOT_START + SHOTS * SHOT_SPACING) begin
      if ((core_cycle - SHOT_START) % SHOT_SPACING == 0) begin
        shot_start <= 1'b1;
        shot_level <= (core_cycle / SHOT_SPACING) % 2 ? {3'd1, 3'd0, 3'd2, 3'd1} : {3'd0, 3'd1, 3'd2, 3'd0};
      end else begin
        ev_valid <= $random(seed);
        ev_ts <= {$random(seed), $random(seed)};
        ev_pix <= $random(seed);
      end
    end
  end

  initial begin
    wait (core_cycle == 300);
    @(posedge clk_fab);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= {4'd2, 8'd1, 36'd0, 16'h0a5a};
    s_axis_tlast <= 1'b0;
    @(posedge clk_fab);
    while (s_axis_tready !== 1'b1) @(posedge clk_fab);
    s_axis_tdata <= {16'd0, 16'h0000, 32'd0};
    s_axis_tlast <= 1'b1;
    @(posedge clk_fab);
    while (s_axis_tready !== 1'b1) @(posedge clk_fab);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  end

  // checks, sampled at each rising edge before the edge's own updates
  task report_unknown(input [8*16-1:0] name, input [11:0] value);
    begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("FOUR_STATE unknown %0t %0s %b", $time, name, value);
      end
    end
  endtask

  task check_outputs;
    begin
      if ($isunknown(ecmd_valid)) report_unknown("ecmd_valid", ecmd_valid);
      if ($isunknown(ecmd_phase)) report_unknown("ecmd_phase", ecmd_phase);
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", m_axis_tvalid);
      if ($isunknown(m_axis_tlast)) report_unknown("m_axis_tlast", m_axis_tlast);
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready);
      if (command_seen && $isunknown(ecmd_level)) report_unknown("ecmd_level", ecmd_level);
    end
  endtask

  always @(posedge clk_core) begin
    if (core_cycle == CHECK_FROM) begin
      checking = 1'b1;
      $display("FOUR_STATE window_start %0t", $time);
    end
    if (checking) begin
      core_edges = core_edges + 1;
      if (ecmd_valid === 1'b1) begin
        command_seen = 1'b1;
        command_count = command_count + 1;
      end
      check_outputs;
    end
    if (core_cycle == CHECK_FROM + CHECK_CYCLES) begin
      $display("FOUR_STATE window_end %0t", $time);
      $display("FOUR_STATE core_edges %0d", core_edges);
      $display("FOUR_STATE fab_edges %0d", fab_edges);
      $display("FOUR_STATE ecmd_valid_cycles %0d", command_count);
      $display("FOUR_STATE outbound_words %0d", outbound_words);
      $display("FOUR_STATE unknown_count %0d", unknown_count);
      $finish;
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      fab_edges = fab_edges + 1;
      if (m_axis_tvalid === 1'b1) begin
        outbound_words = outbound_words + 1;
      end
      check_outputs;
    end
  end

endmodule
