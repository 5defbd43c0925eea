// Decoupage-IRC pad ring

module decoupage (
  input  wire        CLK_CORE,
  input  wire        RESET_N,
  input  wire        TEST_MODE,
  input  wire        SCAN_EN,
  output wire        BIST_DONE,
  output wire        BIST_FAIL,
  output wire        IRQ,
  input  wire        VIN_CLK,
  input  wire [23:0] VIN_D,
  input  wire        VIN_DE,
  input  wire        VIN_HS,
  input  wire        VIN_VS,
  output wire        VOUT_CLK,
  output wire [23:0] VOUT_D,
  output wire        VOUT_DE,
  output wire        VOUT_LS,
  output wire        VOUT_FS
);

  wire        clk_core;
  wire        reset_n;
  wire        test_mode;
  wire        scan_en;
  wire        bist_done;
  wire        bist_fail;
  wire        irq;
  wire        vin_clk;
  wire [23:0] vin_d;
  wire        vin_de;
  wire        vin_hs;
  wire        vin_vs;
  wire        vout_clk;
  wire [23:0] vout_d;
  wire        vout_de;
  wire        vout_ls;
  wire        vout_fs;

  // control and test pads, north edge
  sg13g2_IOPadIn u_pad_clk_core (.pad(CLK_CORE), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_reset_n (.pad(RESET_N), .p2c(reset_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(TEST_MODE), .p2c(test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(SCAN_EN), .p2c(scan_en));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(BIST_DONE), .c2p(bist_done));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(BIST_FAIL), .c2p(bist_fail));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(IRQ), .c2p(irq));

  // video input pads, flex edge
  sg13g2_IOPadIn u_pad_vin_clk (.pad(VIN_CLK), .p2c(vin_clk));
  sg13g2_IOPadIn u_pad_vin_de (.pad(VIN_DE), .p2c(vin_de));
  // keep the unused sync input pad, whose output nothing reads
  (* keep *) sg13g2_IOPadIn u_pad_vin_hs (.pad(VIN_HS), .p2c(vin_hs));
  sg13g2_IOPadIn u_pad_vin_vs (.pad(VIN_VS), .p2c(vin_vs));

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : gen_vin_d
      sg13g2_IOPadIn u_pad (.pad(VIN_D[bit_index]), .p2c(vin_d[bit_index]));
    end
  endgenerate

  // panel output pads, flex edge
  sg13g2_IOPadOut16mA u_pad_vout_clk (.pad(VOUT_CLK), .c2p(vout_clk));
  sg13g2_IOPadOut16mA u_pad_vout_de (.pad(VOUT_DE), .c2p(vout_de));
  sg13g2_IOPadOut16mA u_pad_vout_ls (.pad(VOUT_LS), .c2p(vout_ls));
  sg13g2_IOPadOut16mA u_pad_vout_fs (.pad(VOUT_FS), .c2p(vout_fs));

  generate
    for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : gen_vout_d
      sg13g2_IOPadOut16mA u_pad (.pad(VOUT_D[bit_index]), .c2p(vout_d[bit_index]));
    end
  endgenerate

  // supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_flex_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_flex_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_flex_middle ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_flex_middle ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_flex_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_flex_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_middle ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_middle ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

  decoupage_core u_core (
    .clk_core  (clk_core),
    .vin_clk   (vin_clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .vin_d     (vin_d),
    .vin_de    (vin_de),
    .vin_hs    (vin_hs),
    .vin_vs    (vin_vs),
    .vout_clk  (vout_clk),
    .vout_d    (vout_d),
    .vout_de   (vout_de),
    .vout_ls   (vout_ls),
    .vout_fs   (vout_fs),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .irq       (irq)
  );

endmodule
