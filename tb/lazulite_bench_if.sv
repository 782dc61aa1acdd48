`timescale 1ns/1ps
interface lazulite_bench_if;
  logic clk;
  logic cfg_clk;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  real cfg_half_ns = 2.5;
  real clk_half_ns = 0.37035;
endinterface
