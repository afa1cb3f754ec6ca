`timescale 1ns/1ps

`include "reference_model.sv"
`include "die_failure_model.svh"

// bench top with its own test in place of bench_tests.svh
module burst_fill_after_retire_tb;

  logic core_clk = 0;
  logic rx_clk = 0;
  logic flash_clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_enable = 0;
  logic [15:0] rx_data = 0;
  logic rx_ctl = 1;
  wire [15:0] tx_data;
  wire tx_ctl;
  wire tx_clk;
  wire fa_ce_n;
  wire fa_cle;
  wire fa_ale;
  wire fa_we_n;
  wire fa_re_n;
  wire fa_wp_n;
  wire fa_rb_n;
  wire [7:0] fa_dq;
  wire fa_dqs;
  wire fb_ce_n;
  wire fb_cle;
  wire fb_ale;
  wire fb_we_n;
  wire fb_re_n;
  wire fb_wp_n;
  wire fb_rb_n;
  wire [7:0] fb_dq;
  wire fb_dqs;

  halesia_uhs2 dut (.*);

  flash_store store;
  die_failure_model model;

  // clocks and phases as in the bench
  realtime core_period = 8.695;
  realtime rx_period = 12.82;
  realtime flash_period = 20.0;

  initial begin
    #(0.37);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #(1.91);
    forever #(rx_period / 2) rx_clk = ~rx_clk;
  end

  initial begin
    #(4.63);
    forever #(flash_period / 2) flash_clk = ~flash_clk;
  end

  `include "link_host.svh"
  `include "flash_die.svh"
  `include "burst_fill_after_retire.svh"

endmodule
