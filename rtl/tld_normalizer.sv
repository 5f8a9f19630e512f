// Luma and chroma normalizer
module tld_normalizer
  import tld_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  raw_pixel_t pixel_in,
  output pixel_t     pixel_out
);

  // the sum stage, nine divider stages and the output register
  localparam int Latency = 11;

  // form the colour sum and the luma products
  logic [11:0] divisor;
  logic [9:0]  dividend [2];
  logic [16:0] red_product;
  logic [17:0] green_product;
  logic [14:0] blue_product;

  // a black pixel divides by 1 instead of 0, which gives chroma 0
  always_ff @(posedge clk) begin
    divisor       <= 12'(pixel_in.red) + 12'(pixel_in.green) + 12'(pixel_in.blue) + 12'({pixel_in.red, pixel_in.green, pixel_in.blue} == '0);
    dividend[0]   <= pixel_in.red;
    dividend[1]   <= pixel_in.green;
    red_product   <= 17'(pixel_in.red) * 17'd77;
    green_product <= 18'(pixel_in.green) * 18'd150;
    blue_product  <= 15'(pixel_in.blue) * 15'd29;
  end

  // add the luma products
  logic [17:0] luma_sum;
  logic [9:0]  luma_next;

  assign luma_sum  = 18'(red_product) + green_product + 18'(blue_product);
  assign luma_next = 10'(luma_sum >> 8);

  logic [9:0] luma [2:Latency-1];

  always_ff @(posedge clk) begin
    luma[2] <= luma_next;
  end

  for (genvar stage = 3; stage < Latency; stage++) begin : g_luma
    always_ff @(posedge clk) begin
      luma[stage] <= luma[stage-1];
    end
  end

  // divide both chroma lanes
  logic [7:0] chroma [2];

  tld_divider #(
    .Lanes (2)
  ) u_divider (
    .clk      (clk),
    .dividend (dividend),
    .divisor  (divisor),
    .quotient (chroma)
  );

  // delay the pixel fields to match
  logic [5:0]  marks  [1:Latency-1];
  logic        stream [1:Latency-1];
  logic [11:0] x      [1:Latency-1];
  logic [11:0] y      [1:Latency-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks[1] <= '0;
    end else begin
      marks[1] <= {pixel_in.valid, pixel_in.sol, pixel_in.eol, pixel_in.sof, pixel_in.eof, pixel_in.abort};
    end
  end

  always_ff @(posedge clk) begin
    stream[1] <= pixel_in.stream;
    x[1]      <= pixel_in.x;
    y[1]      <= pixel_in.y;
  end

  for (genvar stage = 2; stage < Latency; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        marks[stage] <= '0;
      end else begin
        marks[stage] <= marks[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      stream[stage] <= stream[stage-1];
      x[stage]      <= x[stage-1];
      y[stage]      <= y[stage-1];
    end
  end

  // register the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_out.valid <= 1'b0;
      pixel_out.sol   <= 1'b0;
      pixel_out.eol   <= 1'b0;
      pixel_out.sof   <= 1'b0;
      pixel_out.eof   <= 1'b0;
      pixel_out.abort <= 1'b0;
    end else begin
      {pixel_out.valid, pixel_out.sol, pixel_out.eol, pixel_out.sof, pixel_out.eof, pixel_out.abort} <= marks[Latency-1];
    end
  end

  always_ff @(posedge clk) begin
    pixel_out.stream   <= stream[Latency-1];
    pixel_out.x        <= x[Latency-1];
    pixel_out.y        <= y[Latency-1];
    pixel_out.luma     <= luma[Latency-1];
    pixel_out.chroma_r <= chroma[0];
    pixel_out.chroma_g <= chroma[1];
  end

endmodule
