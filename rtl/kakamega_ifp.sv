// Kakamega-IFP chip top with pad ring
module kakamega_ifp (
  input  logic        clk,
  input  logic        in_clk,
  input  logic [15:0] in_data,
  input  logic [2:0]  in_tag,
  input  logic        in_valid,
  input  logic        fringe,
  input  logic        sweep,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_clk,
  output logic        out_last,
  output logic [3:0]  scan_out,
  output logic        bist_pass,
  output logic        bist_fail
);

  logic        core_clk;
  logic        core_in_clk;
  logic [15:0] core_in_data;
  logic [2:0]  core_in_tag;
  logic        core_in_valid;
  logic        core_fringe;
  logic        core_sweep;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [15:0] core_out_data;
  logic        core_out_valid;
  logic        core_out_clk;
  logic        core_out_last;
  logic [3:0]  core_scan_out;
  logic        core_bist_pass;
  logic        core_bist_fail;

  // Every pad is kept, since scan_in and the supply pads drive nothing until the flow stitches and connects them

  // West side: input link
  (* keep *) sg13g2_IOPadIn u_pad_in_clk   (.pad(in_clk),   .p2c(core_in_clk));
  (* keep *) sg13g2_IOPadIn u_pad_in_valid (.pad(in_valid), .p2c(core_in_valid));

  (* keep *) sg13g2_IOPadIn u_pad_in_data_0  (.pad(in_data[0]),  .p2c(core_in_data[0]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_1  (.pad(in_data[1]),  .p2c(core_in_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_2  (.pad(in_data[2]),  .p2c(core_in_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_3  (.pad(in_data[3]),  .p2c(core_in_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_4  (.pad(in_data[4]),  .p2c(core_in_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_5  (.pad(in_data[5]),  .p2c(core_in_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_6  (.pad(in_data[6]),  .p2c(core_in_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_7  (.pad(in_data[7]),  .p2c(core_in_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_8  (.pad(in_data[8]),  .p2c(core_in_data[8]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_9  (.pad(in_data[9]),  .p2c(core_in_data[9]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_10 (.pad(in_data[10]), .p2c(core_in_data[10]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_11 (.pad(in_data[11]), .p2c(core_in_data[11]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_12 (.pad(in_data[12]), .p2c(core_in_data[12]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_13 (.pad(in_data[13]), .p2c(core_in_data[13]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_14 (.pad(in_data[14]), .p2c(core_in_data[14]));
  (* keep *) sg13g2_IOPadIn u_pad_in_data_15 (.pad(in_data[15]), .p2c(core_in_data[15]));

  (* keep *) sg13g2_IOPadIn u_pad_in_tag_0 (.pad(in_tag[0]), .p2c(core_in_tag[0]));
  (* keep *) sg13g2_IOPadIn u_pad_in_tag_1 (.pad(in_tag[1]), .p2c(core_in_tag[1]));
  (* keep *) sg13g2_IOPadIn u_pad_in_tag_2 (.pad(in_tag[2]), .p2c(core_in_tag[2]));

  // North side: fringe reference, sweep and reset
  (* keep *) sg13g2_IOPadIn u_pad_fringe (.pad(fringe), .p2c(core_fringe));
  (* keep *) sg13g2_IOPadIn u_pad_sweep  (.pad(sweep),  .p2c(core_sweep));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n  (.pad(rst_n),  .p2c(core_rst_n));

  // South side: clock and test
  (* keep *) sg13g2_IOPadIn u_pad_clk       (.pad(clk),       .p2c(core_clk));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));

  // Output pads use the 30 mA driver: into the board's 10 pF it gives a 2.4 ns edge at the slow corner, against 3.8 ns for the 16 mA driver
  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_bist_pass  (.pad(bist_pass),   .c2p(core_bist_pass));
  (* keep *) sg13g2_IOPadOut30mA u_pad_bist_fail  (.pad(bist_fail),   .c2p(core_bist_fail));

  // East side: output link, clock and data on the same pad cell
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_clk   (.pad(out_clk),   .c2p(core_out_clk));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(core_out_valid));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_last  (.pad(out_last),  .c2p(core_out_last));

  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_0  (.pad(out_data[0]),  .c2p(core_out_data[0]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_1  (.pad(out_data[1]),  .c2p(core_out_data[1]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_2  (.pad(out_data[2]),  .c2p(core_out_data[2]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_3  (.pad(out_data[3]),  .c2p(core_out_data[3]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_4  (.pad(out_data[4]),  .c2p(core_out_data[4]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_5  (.pad(out_data[5]),  .c2p(core_out_data[5]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_6  (.pad(out_data[6]),  .c2p(core_out_data[6]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_7  (.pad(out_data[7]),  .c2p(core_out_data[7]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_8  (.pad(out_data[8]),  .c2p(core_out_data[8]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_9  (.pad(out_data[9]),  .c2p(core_out_data[9]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(core_out_data[10]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(core_out_data[11]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(core_out_data[12]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(core_out_data[13]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(core_out_data[14]));
  (* keep *) sg13g2_IOPadOut30mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(core_out_data[15]));

  // Core supply pairs: two west, two east, one north
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();

  // I/O supply pairs, one a side
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  ifp_core u_core (
    .clk       (core_clk),
    .in_clk    (core_in_clk),
    .in_data   (core_in_data),
    .in_tag    (core_in_tag),
    .in_valid  (core_in_valid),
    .fringe    (core_fringe),
    .sweep     (core_sweep),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .out_data  (core_out_data),
    .out_valid (core_out_valid),
    .out_clk   (core_out_clk),
    .out_last  (core_out_last),
    .scan_out  (core_scan_out),
    .bist_pass (core_bist_pass),
    .bist_fail (core_bist_fail)
  );

endmodule
