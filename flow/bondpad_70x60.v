// Bond pad

// Metal alone on its pad's net, so the model has a pin and no function
module bondpad_70x60 (
  input wire pad
);

endmodule
