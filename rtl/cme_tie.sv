module cme_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
