module txs (core_clk, ring_clk, scan_en);
  input core_clk;
  input ring_clk;
  input scan_en;
  DFFHQNx1_ASAP7_75t_L flop_core (.CLK(core_clk));
  DFFHQNx1_ASAP7_75t_L flop_ring (.CLK(ring_clk));
  DFFHQNx1_ASAP7_75t_L flop_sync (.CLK(core_clk));
  DFFHQNx1_ASAP7_75t_L flop_sync_second (.CLK(core_clk));
endmodule
