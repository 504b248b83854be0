// Output pad with a core buffer on its bond pad net

module cashew_rx (irq);
  output irq;

  wire irq_core;
  wire irq_copy;

  sg13g2_IOPadOut16mA u_pad_irq (.c2p(irq_core), .pad(irq));
  bondpad_70x70 IO_BOND_u_pad_irq (.pad(irq));
  sg13g2_buf_1 irq_tap (.A(irq), .X(irq_copy));
endmodule
