module cell_count_small (a, b, y);
  input a;
  input b;
  output y;
  wire nand_out;
  wire inverted;
  wire buffered;
  wire low;
  sg13g2_nand2_1 gate0 (.A(a), .B(b), .Y(nand_out));
  sg13g2_inv_1 gate1 (.A(nand_out), .Y(inverted));
  sg13g2_buf_2 gate2 (.A(inverted), .X(buffered));
  sg13g2_xor2_1 gate3 (.A(buffered), .B(low), .X(y));
  sg13g2_tielo tie0 (.L_LO(low));
endmodule
