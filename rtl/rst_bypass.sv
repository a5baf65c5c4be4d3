module rst_bypass (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic pipe_rst,
  output logic rst
);

  // Kit cells, so that synthesis keeps the select apart from the reset
  // logic. With test_mode low the pin's AND term is constant, which lets
  // timing and the crossing search see the pin reach only its synchronizer.
  logic test_mode_n;
  logic pin_rst;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_inv (
    .A(pin_rst_n),
    .Y(pin_rst)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode_n),
    .A2(pipe_rst),
    .B1(test_mode),
    .B2(pin_rst),
    .Y(rst)
  );

endmodule
