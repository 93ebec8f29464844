// Top-level testbench of Monal-CQE: the design, the card and memory models, and one run per +test
module monal_cqe_tb;
  import cqe_tb_pkg::*;
  import cqe_scoreboard::*;
  import cqe_tests::*;
  import cqe_review_tests::*;
  import cqe_repair_tests::*;

  // Clocks
  real core_period = 7.5;
  real card_period = 20.0;
  real card_phase = 1.3;
  logic core_clk = 1'b0;
  logic card_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // Register port
  logic        reg_req;
  logic        reg_we;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;

  // AXI4
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  // PHY bus
  logic        phy_cmd_o;
  logic        phy_cmd_oe;
  logic        phy_cmd_i;
  logic [15:0] phy_dat_o;
  logic        phy_dat_oe;
  logic [15:0] phy_dat_i;
  logic        phy_clk_en;
  logic        phy_rst_n;

  cqe_tb_if bench (.core_clk, .card_clk);
  wire core_rst_n = bench.core_rst_n;
  wire card_rst_n = bench.card_rst_n;
  wire test_mode = bench.test_mode;
  assign bench.irq = irq;
  assign bench.phy_clk_en = phy_clk_en;
  assign bench.phy_rst_n = phy_rst_n;
  assign bench.axi_arvalid = axi_arvalid;
  assign bench.axi_awvalid = axi_awvalid;
  assign bench.axi_wvalid = axi_wvalid;

  monal_cqe dut (.*, .core_rst_n(bench.core_rst_pin_n), .card_rst_n(bench.card_rst_pin_n));

  cqe_reg_driver u_reg (.clk(core_clk), .rst_n(core_rst_n), .pin_rst_n(bench.core_rst_pin_n), .*);
  cqe_axi_memory u_memory (.clk(core_clk), .rst_n(core_rst_n), .*);
  cqe_axi_checker u_axi_checker (.clk(core_clk), .rst_n(core_rst_n), .pin_rst_n(bench.core_rst_pin_n), .*);
  // The card model follows the block's phy_rst_n, which a gate-level netlist starts at a random value, and the
  // block's pins stay released until the first power-up (cqe_tb_if). Models see the resets as asserted from the
  // start, so the card model is held in reset until the bench has first asserted card_rst_n at the pins: before
  // that, the block's outputs are those of an unreset chip (seen in run 24's gate-level runs with random initial
  // values, where the final netlist drove DAT at the first card_clk edge, 12.3 ns in, before any reset).
  logic card_pins_reset_seen = 1'b0;
  always @(negedge bench.card_rst_pin_n) card_pins_reset_seen <= 1'b1;
  cqe_card_model u_card (.*, .phy_rst_n(phy_rst_n & card_pins_reset_seen));

  string test_name = "workload";
  string test_parts [$];
  int unsigned seed = 1;
  realtime watchdog_limit = 5ms;
  // The runs' class. A build with more bench files may name a subclass that adds runs (tb/software_rules.sh).
`ifndef CQE_RUNS_CLASS
`define CQE_RUNS_CLASS cqe_repair_runs
`endif
  `CQE_RUNS_CLASS runs;

  // PHY rules seen from the pins
  always @(posedge card_clk) begin
    if (!bench.card_rst_pin_n && (phy_cmd_oe || phy_dat_oe)) fail("phy: a drive enable is high during card_rst_n");
    if (phy_clk_en) stopped_cycles = 0;
    else stopped_cycles++;
    if (ident_check) begin
      if (phy_clk_en && clock_enable_gap != 127) fail($sformatf("phy: clock enable after %0d idle cycles in IDENT_MODE", clock_enable_gap));
      if (!phy_clk_en && clock_enable_gap >= 127) fail("phy: clock enable missing after 127 idle cycles in IDENT_MODE");
    end
    clock_enable_gap = phy_clk_en ? 0 : clock_enable_gap + 1;
  end

  task automatic watchdog();
    forever begin
      #(10us);
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, $realtime / 1us));
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slots[slot].live) $display("  %s: %0d executes, %0d card blocks", slot_name(slot), slots[slot].executes, slots[slot].card_blocks);
        end
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    seed_random(seed);
    card_phase = 0.913 + (seed % 13) * 1.371;
    foreach (card_ready_delay_task[i]) card_ready_delay_task[i] = 0;
    foreach (ready_report_count[i]) ready_report_count[i] = 0;
    foreach (payload_beats_returned[i]) payload_beats_returned[i] = 0;
    if (test_name == "init_clock_stop") begin
      card_skip_identification = 0;
      u_card.device_reset();
    end
    // Runs joined by '+' follow each other in one simulation, each from its own power-up
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          test_parts.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    case (test_name)
      "workload": watchdog_limit = 6ms;
      "init_clock_stop": watchdog_limit = 8ms;
      default: watchdog_limit = 5ms * test_parts.size();
    endcase
    fork
      forever #(core_period / 2.0) core_clk = !core_clk;
      begin
        #(card_phase);
        forever #(card_period / 2.0) card_clk = !card_clk;
      end
      watchdog();
    join_none

    note($sformatf("seed %0d, core_clk %0.3f ns, card_clk %0.3f ns from %0.3f ns", seed, core_period, card_period, card_phase));
    runs = new(bench);
    runs.core_period = core_period;
    runs.card_period = card_period;
    foreach (test_parts[i]) runs.run(test_parts[i]);

    u_card.check_quiet(1'b1);
    note($sformatf("%0d tasks checked (%0d good), %0d commands, %0d executes, %0d read blocks, %0d register accesses",
                   completed_tasks, completed_by_error[0], card_command_count, card_execute_count, card_read_blocks_sent, register_accesses));
    note($sformatf("axi: %0d read and %0d write bursts, at most %0d and %0d outstanding, %0d list entries read", u_axi_checker.read_bursts,
                   u_axi_checker.write_bursts, u_axi_checker.peak_reads, u_axi_checker.peak_writes, list_reads));
    error_summary();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
