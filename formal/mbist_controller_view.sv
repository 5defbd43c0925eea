// MBIST controller as the ports read it

module mbist_controller_view (
  input  logic       clock,
  input  logic       scan_enable_internal,
  input  logic       rst_n,
  input  logic       request_raw,
  output logic       mbist_enable,
  output logic       mbist_access,
  output logic       mbist_write,
  output logic       mbist_pattern,
  output logic [8:0] live_bus_address,
  output logic       mbist_compare,
  input  logic [7:0] fail_flags,
  output logic       datapath_hold,
  output logic       show_flags,
  output logic       bist_done,
  output logic       bist_fail
);

  logic [8:0] mbist_address;

  mbist_controller u_controller (
    .clock                (clock),
    .scan_enable_internal (scan_enable_internal),
    .rst_n                (rst_n),
    .request_raw          (request_raw),
    .mbist_enable         (mbist_enable),
    .mbist_access         (mbist_access),
    .mbist_write          (mbist_write),
    .mbist_pattern        (mbist_pattern),
    .mbist_address        (mbist_address),
    .mbist_compare        (mbist_compare),
    .fail_flags           (fail_flags),
    .datapath_hold        (datapath_hold),
    .show_flags           (show_flags),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // Show the bus address only in cycles whose access a port takes
  assign live_bus_address = mbist_access ? mbist_address : 9'd0;

endmodule

module mbist_address_view (
  input  wire [2:0] state,
  input  wire [8:0] address,
  output wire [8:0] live_address
);

  // Show the word address up to the end of the March, after which no state reads it
  assign live_address = (state == 3'd4 || state == 3'd5 || state == 3'd6) ? 9'd0 : address;

endmodule

bind mbist_controller mbist_address_view u_address_view (
  .state        (state),
  .address      (address),
  .live_address ()
);
