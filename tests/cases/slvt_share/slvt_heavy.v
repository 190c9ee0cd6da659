// Partition netlist with half of its cells SLVT

module llr_channel (core_clk, txq_valid, txq_ready);
  input core_clk;
  input txq_valid;
  output txq_ready;

  wire valid_buffered;
  wire valid_inverted;
  wire valid_restored;

  BUFx2_ASAP7_75t_SL u_buffer (.A(txq_valid), .Y(valid_buffered));
  INVx1_ASAP7_75t_SL u_inverter (.A(valid_buffered), .Y(valid_inverted));
  INVx1_ASAP7_75t_R u_restore (.A(valid_inverted), .Y(valid_restored));
  DFFHQNx1_ASAP7_75t_R u_ready (.CLK(core_clk), .D(valid_restored), .QN(txq_ready));
endmodule
