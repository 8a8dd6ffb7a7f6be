module cyl_rs_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fe_valid,
  input  logic [39:0] fe_data,
  input  logic        fe_first,
  input  logic        fe_last,
  input  logic        fe_resync,
  input  logic        fe_abort,
  output logic        dec_valid,
  output logic [39:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_resync,
  output logic        dec_uncorr,
  output logic        ev_uncorr,
  input  logic        cnt_clear,
  output logic [15:0] cnt_cw_corrected,
  output logic [15:0] cnt_cw_uncorr
);

  // syndromes
  logic       syndrome_valid;
  logic [7:0] syndrome_s0;
  logic [7:0] syndrome_s1;
  logic [7:0] syndrome_s2;
  logic [7:0] syndrome_s3;
  logic       syndrome_errors;
  logic       syndrome_resync;

  cyl_rs_syndrome u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_data    (fe_data),
    .in_first   (fe_first),
    .in_last    (fe_last),
    .in_resync  (fe_resync),
    .out_valid  (syndrome_valid),
    .out_s0     (syndrome_s0),
    .out_s1     (syndrome_s1),
    .out_s2     (syndrome_s2),
    .out_s3     (syndrome_s3),
    .out_errors (syndrome_errors),
    .out_resync (syndrome_resync)
  );

  // error locator and Forney coefficients
  logic       solver_valid;
  logic       solver_fix;
  logic       solver_uncorr;
  logic       solver_resync;
  logic [7:0] solver_l0;
  logic [7:0] solver_l1;
  logic [7:0] solver_l2;
  logic [7:0] solver_a;
  logic [7:0] solver_b;

  cyl_rs_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (syndrome_valid),
    .in_s0      (syndrome_s0),
    .in_s1      (syndrome_s1),
    .in_s2      (syndrome_s2),
    .in_s3      (syndrome_s3),
    .in_errors  (syndrome_errors),
    .in_resync  (syndrome_resync),
    .out_valid  (solver_valid),
    .out_fix    (solver_fix),
    .out_uncorr (solver_uncorr),
    .out_resync (solver_resync),
    .out_l0     (solver_l0),
    .out_l1     (solver_l1),
    .out_l2     (solver_l2),
    .out_a      (solver_a),
    .out_b      (solver_b)
  );

  // Chien search and Forney values
  logic        read_start;
  logic        read_fix;
  logic        read_uncorr;
  logic        read_resync;
  logic [39:0] correction;

  cyl_rs_chien u_chien (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (solver_valid),
    .in_fix      (solver_fix),
    .in_uncorr   (solver_uncorr),
    .in_resync   (solver_resync),
    .in_l0       (solver_l0),
    .in_l1       (solver_l1),
    .in_l2       (solver_l2),
    .in_a        (solver_a),
    .in_b        (solver_b),
    .read_start  (read_start),
    .read_fix    (read_fix),
    .read_uncorr (read_uncorr),
    .read_resync (read_resync),
    .correction  (correction)
  );

  // delay buffer and correction
  cyl_rs_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (fe_valid),
    .in_data          (fe_data),
    .in_first         (fe_first),
    .in_last          (fe_last),
    .read_start       (read_start),
    .read_fix         (read_fix),
    .read_uncorr      (read_uncorr),
    .read_resync      (read_resync),
    .correction       (correction),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dec_first        (dec_first),
    .dec_last         (dec_last),
    .dec_resync       (dec_resync),
    .dec_uncorr       (dec_uncorr),
    .ev_uncorr        (ev_uncorr),
    .cnt_clear        (cnt_clear),
    .cnt_cw_corrected (cnt_cw_corrected),
    .cnt_cw_uncorr    (cnt_cw_uncorr)
  );

  // fixed latency: 13 cycles from fe_last, so 62 from fe_first and 63 from the port register.
  // the signals are all low in reset, so the checks need no disable.
  assert property (@(posedge clk) disable iff (!rst_n) read_start |-> $past(fe_last, 8));
  assert property (@(posedge clk) disable iff (!rst_n) dec_first |-> $past(read_start, 5));

  // front-end contract that the decoder relies on
  assert property (@(posedge clk) disable iff (!rst_n) fe_abort |-> !fe_valid);

endmodule
