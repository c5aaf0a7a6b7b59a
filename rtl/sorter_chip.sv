// Sorter chip: the 80-pad ring around the sorter core.
module sorter_chip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cam_clk,
  input  logic [11:0] cam_d,
  input  logic        cam_lval,
  input  logic        cam_fval,
  output logic        valve_clk,
  output logic [7:0]  valve_data,
  output logic        valve_latch,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  // CORE SIDE OF THE PADS
  logic        core_clk;
  logic        core_rst_n;
  logic        core_cam_clk;
  logic [11:0] core_cam_d;
  logic        core_cam_lval;
  logic        core_cam_fval;
  logic        core_valve_clk;
  logic [7:0]  core_valve_data;
  logic        core_valve_latch;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_jtag_tck;
  logic        core_jtag_tms;
  logic        core_jtag_tdi;
  logic        core_jtag_tdo;
  logic        core_jtag_trst_n;
  logic        core_test_mode;
  logic        core_scan_en;

  // WEST SIDE
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_0 (
    .pad (cam_d[0]),
    .p2c (core_cam_d[0])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_1 (
    .pad (cam_d[1]),
    .p2c (core_cam_d[1])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_2 (
    .pad (cam_d[2]),
    .p2c (core_cam_d[2])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_3 (
    .pad (cam_d[3]),
    .p2c (core_cam_d[3])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_4 (
    .pad (cam_d[4]),
    .p2c (core_cam_d[4])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_5 (
    .pad (cam_d[5]),
    .p2c (core_cam_d[5])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_6 (
    .pad (cam_d[6]),
    .p2c (core_cam_d[6])
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIn u_pad_cam_clk (
    .pad (cam_clk),
    .p2c (core_cam_clk)
  );
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_7 (
    .pad (cam_d[7]),
    .p2c (core_cam_d[7])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_8 (
    .pad (cam_d[8]),
    .p2c (core_cam_d[8])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_9 (
    .pad (cam_d[9]),
    .p2c (core_cam_d[9])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_10 (
    .pad (cam_d[10]),
    .p2c (core_cam_d[10])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_d_11 (
    .pad (cam_d[11]),
    .p2c (core_cam_d[11])
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_lval (
    .pad (cam_lval),
    .p2c (core_cam_lval)
  );
  (* keep *) sg13g2_IOPadIn u_pad_cam_fval (
    .pad (cam_fval),
    .p2c (core_cam_fval)
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();

  // EAST SIDE
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_0 (
    .pad (valve_data[0]),
    .c2p (core_valve_data[0])
  );
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_1 (
    .pad (valve_data[1]),
    .c2p (core_valve_data[1])
  );
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_2 (
    .pad (valve_data[2]),
    .c2p (core_valve_data[2])
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_3 (
    .pad (valve_data[3]),
    .c2p (core_valve_data[3])
  );
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_4 (
    .pad (valve_data[4]),
    .c2p (core_valve_data[4])
  );
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_clk (
    .pad (valve_clk),
    .c2p (core_valve_clk)
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e2 ();
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_5 (
    .pad (valve_data[5]),
    .c2p (core_valve_data[5])
  );
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_6 (
    .pad (valve_data[6]),
    .c2p (core_valve_data[6])
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e3 ();
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_data_7 (
    .pad (valve_data[7]),
    .c2p (core_valve_data[7])
  );
  (* keep *) sg13g2_IOPadOut30mA u_pad_valve_latch (
    .pad (valve_latch),
    .c2p (core_valve_latch)
  );
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();

  // NORTH SIDE
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n5 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n5 ();

  // SOUTH SIDE
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIn u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (core_jtag_trst_n)
  );
  (* keep *) sg13g2_IOPadIn u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (core_jtag_tms)
  );
  (* keep *) sg13g2_IOPadIn u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (core_jtag_tck)
  );
  (* keep *) sg13g2_IOPadIn u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (core_jtag_tdi)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_jtag_tdo (
    .pad (jtag_tdo),
    .c2p (core_jtag_tdo)
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s4 ();

  // CORE
  sorter_core u_core (
    .clk         (core_clk),
    .cam_clk     (core_cam_clk),
    .jtag_tck    (core_jtag_tck),
    .rst_n       (core_rst_n),
    .jtag_trst_n (core_jtag_trst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .cam_d       (core_cam_d),
    .cam_lval    (core_cam_lval),
    .cam_fval    (core_cam_fval),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .jtag_tms    (core_jtag_tms),
    .jtag_tdi    (core_jtag_tdi),
    .jtag_tdo    (core_jtag_tdo),
    .valve_clk   (core_valve_clk),
    .valve_data  (core_valve_data),
    .valve_latch (core_valve_latch)
  );

endmodule
