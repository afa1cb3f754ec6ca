`timescale 1ns/1ps

`include "reference_model.sv"

module halesia_uhs2_tb;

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

  halesia_uhs2 dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .flash_clk(flash_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .rx_data(rx_data),
    .rx_ctl(rx_ctl),
    .tx_data(tx_data),
    .tx_ctl(tx_ctl),
    .tx_clk(tx_clk),
    .fa_ce_n(fa_ce_n),
    .fa_cle(fa_cle),
    .fa_ale(fa_ale),
    .fa_we_n(fa_we_n),
    .fa_re_n(fa_re_n),
    .fa_wp_n(fa_wp_n),
    .fa_rb_n(fa_rb_n),
    .fa_dq(fa_dq),
    .fa_dqs(fa_dqs),
    .fb_ce_n(fb_ce_n),
    .fb_cle(fb_cle),
    .fb_ale(fb_ale),
    .fb_we_n(fb_we_n),
    .fb_re_n(fb_re_n),
    .fb_wp_n(fb_wp_n),
    .fb_rb_n(fb_rb_n),
    .fb_dq(fb_dq),
    .fb_dqs(fb_dqs)
  );

  flash_store store;
  reference_model model;

  // clocks, each with its own phase
  realtime core_period = 8.695;
  realtime rx_period = 12.82;
  realtime flash_period = 20.0;

  // held clocks stay low, on the same edge grid
  bit core_clock_held = 0;
  bit functional_clocks_held = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    #(0.37);
    forever #(core_period / 2) core_clk = ~core_clk & ~core_clock_held;
  end

  initial begin
    #(1.91);
    forever #(rx_period / 2) rx_clk = ~rx_clk & ~functional_clocks_held;
  end

  initial begin
    #(4.63);
    forever #(flash_period / 2) flash_clk = ~flash_clk & ~functional_clocks_held;
  end

  `include "link_host.svh"
  `include "flash_die.svh"
  `include "pin_monitors.svh"
  `include "bench_tests.svh"
  `include "reset_tests.svh"

endmodule
