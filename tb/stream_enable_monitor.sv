module stream_enable_monitor (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  output logic [1:0]  link_on,
  output logic [1:0]  pixel_on,
  output logic [1:0]  known,
  output int          changes [2],
  output int          frame_bound [2]
);

  localparam logic [11:0] ADDR_APPLY     = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h00C;
  localparam logic [11:0] ADDR_STREAM_EN = 12'h020;
  localparam logic [11:0] ADDR_S0        = 12'h080;
  localparam logic [11:0] ADDR_S1        = 12'h0C0;
  localparam logic [31:0] TIMING_RESET [4] = '{32'h0030_0780, 32'h0050_0020, 32'h000A_02D0, 32'h000F_0005};

  // staging registers as written, and what each side took at its last apply
  logic [1:0]  staged;
  logic [31:0] timing [2][4];
  logic        link_busy;
  logic        pixel_busy;
  logic [1:0]  link_flight;
  logic [1:0]  pixel_flight;
  logic [1:0]  link_known;
  logic [1:0]  pixel_known;
  logic        data_phase;
  logic [11:0] data_address;
  logic        data_write;
  logic [2:0]  data_size;
  logic        reset_seen;

  function automatic int frame_cycles(input int stream);
    int width;
    int height;
    width = int'(timing[stream][0][11:0]) + int'(timing[stream][0][27:16]) + int'(timing[stream][1][11:0])
          + int'(timing[stream][1][27:16]);
    height = int'(timing[stream][2][11:0]) + int'(timing[stream][2][27:16]) + int'(timing[stream][3][11:0])
           + int'(timing[stream][3][27:16]);
    return width * height;
  endfunction

  function automatic logic [3:0] lanes_of(input logic [2:0] size, input logic [1:0] offset);
    case (size)
      3'd0:    return 4'b0001 << offset;
      3'd1:    return offset[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] lanes);
    logic [31:0] value;
    value = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        value[8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
    return value;
  endfunction

  function automatic void clear();
    staged = '0;
    for (int stream = 0; stream < 2; stream++) begin
      for (int word = 0; word < 4; word++) begin
        timing[stream][word] = TIMING_RESET[word];
      end
      frame_bound[stream] = 0;
      changes[stream]++;
    end
    link_on = '0;
    pixel_on = '0;
    link_known = '1;
    pixel_known = '1;
    known = '1;
    link_busy = 1'b0;
    pixel_busy = 1'b0;
    link_flight = '0;
    pixel_flight = '0;
    data_phase = 1'b0;
  endfunction

  // The design ignores an apply while that side is busy, and a side counts as busy here until a read shows it idle.
  // An apply in that time that would change an enable leaves the side unknown until an apply is taken again.
  function automatic void apply(input logic link_side, input logic pixel_side);
    logic [1:0] link_before;
    logic [1:0] pixel_before;
    logic [1:0] known_before;
    link_before = link_on;
    pixel_before = pixel_on;
    known_before = known;
    if (link_side && !link_busy) begin
      link_on = staged;
      link_flight = staged;
      link_known = '1;
      link_busy = 1'b1;
    end else if (link_side) begin
      link_known &= ~(staged ^ link_flight);
    end
    if (pixel_side && !pixel_busy) begin
      pixel_on = staged;
      pixel_flight = staged;
      pixel_known = '1;
      pixel_busy = 1'b1;
    end else if (pixel_side) begin
      pixel_known &= ~(staged ^ pixel_flight);
    end
    if (pixel_side) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (staged[stream] && frame_cycles(stream) > frame_bound[stream]) begin
          frame_bound[stream] = frame_cycles(stream);
        end
      end
    end
    known = link_known & pixel_known;
    for (int stream = 0; stream < 2; stream++) begin
      if (link_on[stream] != link_before[stream] || pixel_on[stream] != pixel_before[stream]
          || known[stream] != known_before[stream]) begin
        changes[stream]++;
      end
    end
  endfunction

  initial begin
    reset_seen = 1'b0;
    changes[0] = 0;
    changes[1] = 0;
    clear();
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    clear();
  end

  always @(posedge hclk) begin
    if (!rst_n || !reset_seen) begin
      clear();
    end else if (hready === 1'b1) begin
      if (data_phase && data_write) begin
        logic [3:0] lanes;
        lanes = lanes_of(data_size, data_address[1:0]);
        if (data_address[11:2] == ADDR_STREAM_EN[11:2] && lanes[0]) begin
          staged = hwdata[1:0];
        end
        for (int stream = 0; stream < 2; stream++) begin
          logic [11:0] base;
          base = stream == 0 ? ADDR_S0 : ADDR_S1;
          if (data_address[11:4] == base[11:4]) begin
            timing[stream][data_address[3:2]] = merge(timing[stream][data_address[3:2]], hwdata, lanes);
          end
        end
        if (data_address[11:2] == ADDR_APPLY[11:2] && lanes[0]) begin
          apply(hwdata[0], hwdata[1]);
        end
      end
      if (data_phase && !data_write) begin
        if ((data_address[11:2] == ADDR_APPLY[11:2] && !hrdata[0])
            || (data_address[11:2] == ADDR_STATUS[11:2] && !hrdata[4])) begin
          link_busy = 1'b0;
        end
        if ((data_address[11:2] == ADDR_APPLY[11:2] && !hrdata[1])
            || (data_address[11:2] == ADDR_STATUS[11:2] && !hrdata[5])) begin
          pixel_busy = 1'b0;
        end
      end
      data_phase = hsel === 1'b1 && htrans[1] === 1'b1;
      data_address = haddr;
      data_write = hwrite;
      data_size = hsize;
    end
  end

endmodule
