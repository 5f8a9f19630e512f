// Register behind copied clock gates
module tld_gated_register #(
  parameter int Width    = 64,
  parameter int MaxSlice = 12
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [Width-1:0] d,
  output logic [Width-1:0] q
);

  localparam int Slices = (Width + MaxSlice - 1) / MaxSlice;

  // Give each slice a clock gate of its own, with the same enable. A gate then drives no
  // more registers than one leaf buffer of the clock tree, so a gated register sits as
  // deep below its tap as a free one.
  for (genvar k = 0; k < Slices; k++) begin : g_slice
    localparam int Low  = k * Width / Slices;
    localparam int High = (k + 1) * Width / Slices - 1;

    logic              gated_clk;
    logic [High-Low:0] bits;

    tld_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[High:Low];
    end

    assign q[High:Low] = bits;
  end

endmodule
