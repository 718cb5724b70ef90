// Integrated clock gate; synthesis maps it to the kit's ICG cell.
module dve_icg (
  input  clk,
  input  en,                     // functional enable, sampled while clk is low
  input  test_en,                // scan_en or test_mode: clock always on
  output gclk
);

  reg en_latched;

  always @* begin
    if (!clk)
      en_latched = en | test_en;
  end

  assign gclk = clk & en_latched;

endmodule
