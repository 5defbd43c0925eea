// Product as the multiplier reads it

module trunk_product_view (
  input  wire [35:0] product,
  input  wire [4:0]  multiply_count,
  input  wire        multiply_done,
  output wire [35:0] live_product
);

  // Show the product only in cycles that may read it: a multiply step or the limit after the last one
  assign live_product = (multiply_count != 5'd0 || multiply_done) ? product : 36'd0;

endmodule

bind trunk_engine trunk_product_view u_product_view (
  .product        (product),
  .multiply_count (multiply_count),
  .multiply_done  (multiply_done),
  .live_product   ()
);
