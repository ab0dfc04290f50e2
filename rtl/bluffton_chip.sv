// Bluffton-EOC chip: pad ring and core
module bluffton_chip (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        west_clk,
  input  logic        west_frame,
  input  logic [7:0]  west_data,
  output logic        east_clk,
  output logic        east_frame,
  output logic [7:0]  east_data,
  input  logic        east_busy,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        test_bist_en,
  output logic        test_bist_done,
  output logic        test_bist_fail,
  input  logic [15:0] test_spare
);

  // Core side of the pads
  logic        core_clk_core;
  logic        rst_n_core;
  logic        west_clk_core;
  logic        west_frame_core;
  logic        east_busy_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        test_mode_core;
  logic        test_scan_en_core;
  logic        test_bist_en_core;
  logic        east_clk_core;
  logic        east_frame_core;
  logic        spi_miso_core;
  logic        test_bist_done_core;
  logic        test_bist_fail_core;
  logic [7:0]  west_data_core;
  logic [7:0]  east_data_core;
  logic [15:0] test_spare_core;

  // Input pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_west_clk (
    .pad(west_clk),
    .p2c(west_clk_core)
  );

  sg13g2_IOPadIn u_pad_west_frame (
    .pad(west_frame),
    .p2c(west_frame_core)
  );

  sg13g2_IOPadIn u_pad_west_data_0 (
    .pad(west_data[0]),
    .p2c(west_data_core[0])
  );

  sg13g2_IOPadIn u_pad_west_data_1 (
    .pad(west_data[1]),
    .p2c(west_data_core[1])
  );

  sg13g2_IOPadIn u_pad_west_data_2 (
    .pad(west_data[2]),
    .p2c(west_data_core[2])
  );

  sg13g2_IOPadIn u_pad_west_data_3 (
    .pad(west_data[3]),
    .p2c(west_data_core[3])
  );

  sg13g2_IOPadIn u_pad_west_data_4 (
    .pad(west_data[4]),
    .p2c(west_data_core[4])
  );

  sg13g2_IOPadIn u_pad_west_data_5 (
    .pad(west_data[5]),
    .p2c(west_data_core[5])
  );

  sg13g2_IOPadIn u_pad_west_data_6 (
    .pad(west_data[6]),
    .p2c(west_data_core[6])
  );

  sg13g2_IOPadIn u_pad_west_data_7 (
    .pad(west_data[7]),
    .p2c(west_data_core[7])
  );

  sg13g2_IOPadIn u_pad_east_busy (
    .pad(east_busy),
    .p2c(east_busy_core)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_test_scan_en (
    .pad(test_scan_en),
    .p2c(test_scan_en_core)
  );

  sg13g2_IOPadIn u_pad_test_bist_en (
    .pad(test_bist_en),
    .p2c(test_bist_en_core)
  );

  sg13g2_IOPadIn u_pad_test_spare_0 (
    .pad(test_spare[0]),
    .p2c(test_spare_core[0])
  );

  sg13g2_IOPadIn u_pad_test_spare_1 (
    .pad(test_spare[1]),
    .p2c(test_spare_core[1])
  );

  sg13g2_IOPadIn u_pad_test_spare_2 (
    .pad(test_spare[2]),
    .p2c(test_spare_core[2])
  );

  sg13g2_IOPadIn u_pad_test_spare_3 (
    .pad(test_spare[3]),
    .p2c(test_spare_core[3])
  );

  sg13g2_IOPadIn u_pad_test_spare_4 (
    .pad(test_spare[4]),
    .p2c(test_spare_core[4])
  );

  sg13g2_IOPadIn u_pad_test_spare_5 (
    .pad(test_spare[5]),
    .p2c(test_spare_core[5])
  );

  sg13g2_IOPadIn u_pad_test_spare_6 (
    .pad(test_spare[6]),
    .p2c(test_spare_core[6])
  );

  sg13g2_IOPadIn u_pad_test_spare_7 (
    .pad(test_spare[7]),
    .p2c(test_spare_core[7])
  );

  sg13g2_IOPadIn u_pad_test_spare_8 (
    .pad(test_spare[8]),
    .p2c(test_spare_core[8])
  );

  sg13g2_IOPadIn u_pad_test_spare_9 (
    .pad(test_spare[9]),
    .p2c(test_spare_core[9])
  );

  sg13g2_IOPadIn u_pad_test_spare_10 (
    .pad(test_spare[10]),
    .p2c(test_spare_core[10])
  );

  sg13g2_IOPadIn u_pad_test_spare_11 (
    .pad(test_spare[11]),
    .p2c(test_spare_core[11])
  );

  sg13g2_IOPadIn u_pad_test_spare_12 (
    .pad(test_spare[12]),
    .p2c(test_spare_core[12])
  );

  sg13g2_IOPadIn u_pad_test_spare_13 (
    .pad(test_spare[13]),
    .p2c(test_spare_core[13])
  );

  sg13g2_IOPadIn u_pad_test_spare_14 (
    .pad(test_spare[14]),
    .p2c(test_spare_core[14])
  );

  sg13g2_IOPadIn u_pad_test_spare_15 (
    .pad(test_spare[15]),
    .p2c(test_spare_core[15])
  );

  // Output pads
  sg13g2_IOPadOut16mA u_pad_east_clk (
    .pad(east_clk),
    .c2p(east_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_east_frame (
    .pad(east_frame),
    .c2p(east_frame_core)
  );

  sg13g2_IOPadOut16mA u_pad_east_data_0 (
    .pad(east_data[0]),
    .c2p(east_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_east_data_1 (
    .pad(east_data[1]),
    .c2p(east_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_east_data_2 (
    .pad(east_data[2]),
    .c2p(east_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_east_data_3 (
    .pad(east_data[3]),
    .c2p(east_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_east_data_4 (
    .pad(east_data[4]),
    .c2p(east_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_east_data_5 (
    .pad(east_data[5]),
    .c2p(east_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_east_data_6 (
    .pad(east_data[6]),
    .c2p(east_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_east_data_7 (
    .pad(east_data[7]),
    .c2p(east_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_test_bist_done (
    .pad(test_bist_done),
    .c2p(test_bist_done_core)
  );

  sg13g2_IOPadOut16mA u_pad_test_bist_fail (
    .pad(test_bist_fail),
    .c2p(test_bist_fail_core)
  );

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  bluffton_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .west_clk(west_clk_core),
    .west_frame(west_frame_core),
    .west_data(west_data_core),
    .east_clk(east_clk_core),
    .east_frame(east_frame_core),
    .east_data(east_data_core),
    .east_busy(east_busy_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .test_mode(test_mode_core),
    .test_scan_en(test_scan_en_core),
    .test_bist_en(test_bist_en_core),
    .test_bist_done(test_bist_done_core),
    .test_bist_fail(test_bist_fail_core),
    .test_spare(test_spare_core)
  );

endmodule
