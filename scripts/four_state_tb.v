`timescale 1ps/1ps

module four_state_tb;

  localparam integer CORE_LOW = 444;
  localparam integer CORE_HIGH = 445;
  localparam integer FAB_HALF = 625;
  localparam integer RESET_START = 100;
  localparam integer CHECK_FROM = 200;
  localparam integer SHOT_START = 250;
  localparam integer SHOT_SPACING = 1200;
  localparam integer SHOTS = 8;
  localparam integer REPORT_LIMIT = 20;
  localparam integer OUTPUTS = 6;

  // rst_fab_n rises FAB_RELEASE ps after rst_core_n
  parameter integer FAB_RELEASE = 40000;
  parameter integer CHECK_CYCLES = 12000;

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
  integer inbound_words = 0;
  integer seed = 1;
  integer index;
  reg checking = 1'b0;
  reg [8*16-1:0] output_name [0:OUTPUTS-1];
  integer output_unknowns [0:OUTPUTS-1];
  time output_first [0:OUTPUTS-1];

  initial begin
    output_name[0] = "s_axis_tready";
    output_name[1] = "m_axis_tvalid";
    output_name[2] = "m_axis_tlast";
    output_name[3] = "ecmd_valid";
    output_name[4] = "ecmd_level";
    output_name[5] = "ecmd_phase";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      output_unknowns[index] = 0;
      output_first[index] = 0;
    end
  end

  // resets: rst_core_n low for two clk_core periods, then rst_fab_n after it
  initial begin
    #RESET_START;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(2 * (CORE_LOW + CORE_HIGH)) rst_core_n = 1'b1;
    $display("FOUR_STATE core_release %0t", $time);
    #FAB_RELEASE rst_fab_n = 1'b1;
    $display("FOUR_STATE fab_release %0t", $time);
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
  task check_output(input integer number, input unknown, input [11:0] value);
    begin
      if (unknown) begin
        if (output_unknowns[number] == 0) begin
          output_first[number] = $time;
        end
        output_unknowns[number] = output_unknowns[number] + 1;
        unknown_count = unknown_count + 1;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("FOUR_STATE unknown %0t %0s %b", $time, output_name[number], value);
        end
      end
    end
  endtask

  task check_outputs;
    begin
      check_output(0, $isunknown(s_axis_tready), s_axis_tready);
      check_output(1, $isunknown(m_axis_tvalid), m_axis_tvalid);
      check_output(2, $isunknown(m_axis_tlast), m_axis_tlast);
      check_output(3, $isunknown(ecmd_valid), ecmd_valid);
      check_output(4, $isunknown(ecmd_level), ecmd_level);
      check_output(5, $isunknown(ecmd_phase), ecmd_phase);
    end
  endtask

  always @(posedge clk_core) begin
    if (!checking && core_cycle >= CHECK_FROM && rst_fab_n === 1'b1) begin
      checking = 1'b1;
      $display("FOUR_STATE window_start %0t", $time);
    end
    if (checking) begin
      core_edges = core_edges + 1;
      if (ecmd_valid === 1'b1) begin
        command_count = command_count + 1;
      end
      check_outputs;
    end
    if (core_cycle == CHECK_FROM + CHECK_CYCLES) begin
      $display("FOUR_STATE window_end %0t", $time);
      $display("FOUR_STATE core_edges %0d", core_edges);
      $display("FOUR_STATE fab_edges %0d", fab_edges);
      $display("FOUR_STATE ecmd_valid_cycles %0d", command_count);
      $display("FOUR_STATE inbound_words %0d", inbound_words);
      $display("FOUR_STATE outbound_words %0d", outbound_words);
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        $display("FOUR_STATE output %0s %0d %0t", output_name[index], output_unknowns[index], output_first[index]);
      end
      $display("FOUR_STATE unknown_count %0d", unknown_count);
      $finish;
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      fab_edges = fab_edges + 1;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        inbound_words = inbound_words + 1;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        outbound_words = outbound_words + 1;
      end
      check_outputs;
    end
  end

endmodule
