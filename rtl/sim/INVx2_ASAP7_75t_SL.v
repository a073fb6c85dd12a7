// Simulation model of the kit's inverter, written from its Liberty function
module INVx2_ASAP7_75t_SL (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule
