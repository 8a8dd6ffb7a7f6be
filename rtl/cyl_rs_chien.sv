module cyl_rs_chien
  import cyl_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_fix,
  input  logic        in_uncorr,
  input  logic        in_resync,
  input  logic [7:0]  in_l0,
  input  logic [7:0]  in_l1,
  input  logic [7:0]  in_l2,
  input  logic [7:0]  in_a,
  input  logic [7:0]  in_b,
  output logic        read_start,
  output logic        read_fix,
  output logic        read_uncorr,
  output logic        read_resync,
  output logic [39:0] correction
);

  // multiplication by a constant as a bit matrix, row j in bits 8j+7:8j
  // symbol k = 5w + j sits at X = alpha^(249-k), so lane j starts at X^-1 = alpha^(j+6)
  // and steps by alpha^5 per word
  localparam logic [63:0] STEP_T1 = constant_matrix(alpha_power(5));
  localparam logic [63:0] STEP_T2 = constant_matrix(alpha_power(10));
  localparam logic [63:0] STEP_U  = constant_matrix(alpha_power(250));

  localparam int LAST_WORD = 49;

  // codeword tags, delayed until the previous codeword has left the lanes
  logic delay1_valid;
  logic delay1_fix;
  logic delay1_uncorr;
  logic delay1_resync;
  logic load_valid;
  logic load_fix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid  <= 1'b0;
      delay1_fix    <= 1'b0;
      delay1_uncorr <= 1'b0;
      delay1_resync <= 1'b0;
      read_start    <= 1'b0;
      read_fix      <= 1'b0;
      read_uncorr   <= 1'b0;
      read_resync   <= 1'b0;
      load_valid    <= 1'b0;
      load_fix      <= 1'b0;
    end else begin
      delay1_valid  <= in_valid;
      delay1_fix    <= in_fix;
      delay1_uncorr <= in_uncorr;
      delay1_resync <= in_resync;
      read_start    <= delay1_valid;
      read_fix      <= delay1_fix;
      read_uncorr   <= delay1_uncorr;
      read_resync   <= delay1_resync;
      load_valid    <= read_start;
      load_fix      <= read_fix;
    end
  end

  // at count c the lanes hold word c-1, and word 0 for c = 0 and 1
  logic       running;
  logic [5:0] count;
  logic       search_fix;
  logic       step;
  logic       evaluate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      count      <= '0;
      search_fix <= 1'b0;
    end else begin
      if (load_valid) begin
        running    <= 1'b1;
        count      <= '0;
        search_fix <= load_fix;
      end else if (running) begin
        count <= count + 6'd1;
        if (count == 6'(LAST_WORD + 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign evaluate = running && count != 6'd0;
  assign step     = evaluate && count != 6'(LAST_WORD + 1);

  // search lanes
  logic       lane_gclk;
  logic [7:0]  l0;
  logic [7:0]  b;
  logic [39:0] correction_next;

  cyl_clkgate u_lane_gate (
    .clk     (clk),
    .enable  ((load_valid & load_fix) | (step & search_fix)),
    .scan_en (scan_en),
    .gclk    (lane_gclk)
  );

  always_ff @(posedge lane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      l0 <= '0;
      b  <= '0;
    end else if (load_valid) begin
      l0 <= in_l0;
      b  <= in_b;
    end
  end

  for (genvar j = 0; j < 5; j++) begin : g_lane
    localparam logic [63:0] START_T1 = constant_matrix(alpha_power(j + 6));
    localparam logic [63:0] START_T2 = constant_matrix(alpha_power(2 * j + 12));
    localparam logic [63:0] START_U  = constant_matrix(alpha_power(249 - j));

    logic [7:0] t1;
    logic [7:0] t2;
    logic [7:0] u;
    logic       root;

    always_ff @(posedge lane_gclk or negedge rst_n) begin
      if (!rst_n) begin
        t1 <= '0;
        t2 <= '0;
        u  <= '0;
      end else if (load_valid) begin
        t1 <= times_matrix(in_l1, START_T1);
        t2 <= times_matrix(in_l2, START_T2);
        u  <= times_matrix(in_a, START_U);
      end else begin
        t1 <= times_matrix(t1, STEP_T1);
        t2 <= times_matrix(t2, STEP_T2);
        u  <= times_matrix(u, STEP_U);
      end
    end

    // Forney value at a root: a X + b
    assign root = (l0 ^ t1 ^ t2) == 8'h00;
    assign correction_next[39-8*j -: 8] = root ? (u ^ b) : 8'h00;
  end

  // correction register, lined up with the buffer's capture register
  logic correction_gclk;

  cyl_clkgate u_correction_gate (
    .clk     (clk),
    .enable  (evaluate & search_fix),
    .scan_en (scan_en),
    .gclk    (correction_gclk)
  );

  always_ff @(posedge correction_gclk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= correction_next;
    end
  end

endmodule
