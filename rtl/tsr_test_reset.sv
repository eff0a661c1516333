// Test-mode gate of a reset pin, kept as a cell of its own by synthesis.
module tsr_test_reset (
  input  logic test_mode,
  input  logic reset_pin_n,
  output logic bypass_n
);

  assign bypass_n = test_mode & reset_pin_n;

endmodule
