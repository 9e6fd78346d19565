// Test-mode decode of the south-edge test pins.
module rgm_tac (
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_en,
  output logic tm_test_mode,
  output logic tm_mbist_mode
);

  // TEST MODE
  // test_mode is static in every mode, so it drives the clock gates and reset bypasses directly.
  assign tm_test_mode = test_mode;

  // MBIST MODE
  // Only the mbist row of the mode table (test_mode 0, scan_en 0, mbist_en 1) runs the engine.
  assign tm_mbist_mode = mbist_en & ~test_mode & ~scan_en;

endmodule
