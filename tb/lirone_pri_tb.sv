// lirone_pri testbench top

module lirone_pri_tb;

  import pri_tb_pkg::*;
  import pri_tb_score_pkg::fail;

  // hclk runs 0.05% slow of 4 ns, so that its phase against clk walks through a whole clk cycle every 2 us
  realtime clk_period = 1.0;
  realtime hclk_period = 4.002;
  realtime hclk_offset = 0.137;
  int seed = 0;
  string test_name = "workload";
  realtime watchdog_ns = 400000.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic hclk_pre = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  realtime last_clk_rise = 0.0;
  realtime last_hclk_rise = 0.0;

  logic                vis_valid;
  logic                vis_ready;
  logic [6:0]          vis_bin;
  logic [32*LANES-1:0] vis_data;
  logic                dump_valid;
  logic                dump_ready;
  logic                dump_last;
  logic [63:0]         dump_data;
  logic                ahb_hsel;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [2:0]          ahb_hburst;
  logic [3:0]          ahb_hprot;
  logic [31:0]         ahb_hwdata;
  logic                ahb_hready;
  logic                ahb_hreadyout;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hresp;
  logic [15:0]         scan_in = 16'd0;
  logic [15:0]         scan_out;

  lirone_pri dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .vis_valid     (vis_valid),
    .vis_ready     (vis_ready),
    .vis_bin       (vis_bin),
    .vis_data      (vis_data),
    .dump_valid    (dump_valid),
    .dump_ready    (dump_ready),
    .dump_last     (dump_last),
    .dump_data     (dump_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Toggle the scan inputs at random. With scan_en low they must carry no data into the design,
  // which the functional mode's multicycle paths from scan_in rest on.
  always @(negedge clk) scan_in <= 16'($urandom);

  // Interconnect with this slave alone
  assign ahb_hready = hresetn ? ahb_hreadyout : 1'b1;

  pri_tb_ahb u_ahb (
    .hclk      (hclk),
    .hclk_pre  (hclk_pre),
    .hresetn   (hresetn),
    .rst_n     (rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  pri_tb_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .vis_valid (vis_valid),
    .vis_bin   (vis_bin),
    .vis_data  (vis_data),
    .vis_ready (vis_ready)
  );

  pri_tb_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .dump_valid (dump_valid),
    .dump_last  (dump_last),
    .dump_data  (dump_data),
    .dump_ready (dump_ready)
  );

  pri_tb_steps u_steps ();
  pri_tb_tests_stream u_stream ();
  pri_tb_tests_control u_control ();
  pri_tb_tests_reset u_reset ();
  pri_tb_tests_bus u_bus ();

  // Generate the clocks
  // hclk_pre rises 10 ps ahead of hclk, where the AHB master samples the bus.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    hclk_offset = 0.137 + 0.25 * real'(seed % 13);
    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1'b1;
        last_clk_rise = $realtime;
        #(clk_period / 2.0);
        clk = 1'b0;
      end
      begin
        #(hclk_offset);
        forever begin
          #(hclk_period / 2.0 - 0.010);
          hclk_pre = 1'b1;
          #0.010;
          hclk = 1'b1;
          hclk_pre = 1'b0;
          last_hclk_rise = $realtime;
          #(hclk_period / 2.0);
          hclk = 1'b0;
        end
      end
    join_none
  end

  // Judge each clk edge half a cycle later
  always @(negedge clk) pri_tb_judge_pkg::tick($realtime);

  // Check handshake outputs change on edges
  bit edge_checks = 1'b0;
  always @(vis_ready) if (edge_checks && $realtime != last_clk_rise) fail("vis_ready changed between clk edges");
  always @(dump_valid) if (edge_checks && $realtime != last_clk_rise) fail("dump_valid changed between clk edges");
  always @(ahb_hreadyout) if (edge_checks && $realtime != last_hclk_rise) fail("ahb_hreadyout changed between hclk edges");

  // Stop on the watchdog or too many errors
  initial begin
    realtime start;
    #1;
    start = $realtime;
    while ($realtime - start < watchdog_ns && pri_tb_score_pkg::error_count < pri_tb_score_pkg::error_limit)
      #1000;
    if (pri_tb_score_pkg::error_count < pri_tb_score_pkg::error_limit)
      fail($sformatf("watchdog: test %s still running after %0t", test_name, $realtime));
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE write_latency_cycles %0d", pri_tb_score_pkg::max_latency);
    $display("summary: %0d bank writes, %0d frames, %0d AHB transfers (%0d ERROR, %0d abandoned, at most %0d wait states), %0d errors",
             pri_tb_score_pkg::writes_checked, pri_tb_score_pkg::frames_checked, pri_tb_regs_pkg::transfers_checked,
             u_ahb.errors_seen, u_ahb.aborts_seen, u_ahb.longest_wait, pri_tb_score_pkg::error_count);
    if (pri_tb_score_pkg::writes_checked == 0) fail("no bank write was checked");
    if (pri_tb_score_pkg::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, pri_tb_score_pkg::error_count);
    end
    $finish;
  endfunction

  // Run the named test
  initial begin
    #0.002;
    $timeformat(-9, 3, " ns", 0);
    pri_tb_score_pkg::setup(clk_period, hclk_period);
    pri_tb_judge_pkg::compute_reset_fell(0.0);
    u_ahb.reseed(64'(seed) * 64'd1000003 + 64'd1);
    u_source.reseed(64'(seed) * 64'd1000003 + 64'd2);
    u_sink.reseed(64'(seed) * 64'd1000003 + 64'd3);
    u_steps.reseed(64'(seed) * 64'd1000003 + 64'd4);
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns offset %0.3f ns", test_name, seed, clk_period,
             hclk_period, hclk_offset);
    case (test_name)
      "workload":   u_stream.workload();
      "golden":     u_stream.golden();
      "sequence":   u_stream.sequence_rules();
      "saturate":   u_stream.saturate();
      "model_load": u_control.model_load();
      "swap_stall": u_control.swap_stall();
      "enable":     u_control.enable_points();
      "reset_clk":  u_reset.reset_clk();
      "reset_hclk": u_reset.reset_hclk();
      "reset_both": u_reset.reset_both();
      "registers":  u_bus.registers();
      "random":     u_bus.random_traffic();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
