package checker_census_pkg;

  // bound checkers register here, so that the census can tell a checker that was never bound
  int buffer_banks = 0;
  int buffer_reads = 0;
  int link_gates [2] = '{0, 0};
  int pixel_gates [2] = '{0, 0};
  int decoder_gates = 0;
  int decoder_stages [6] = '{0, 0, 0, 0, 0, 0};
  int decoder_windows = 0;
  int other_gates = 0;

  // gates that synthesis inferred for register enables, and cycles checked against each gate's latched enable
  int     inferred_gates = 0;
  int     inferred_clocked = 0;
  int     inferred_passed = 0;
  longint inferred_cycles = 0;
  longint block_cycles = 0;
  longint raced_cycles = 0;

endpackage
