module cyl_rx_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] phy_data,
  input  logic        phy_valid,
  output logic        fe_valid,
  output logic [39:0] fe_data,
  output logic        fe_first,
  output logic        fe_last,
  output logic        fe_resync,
  output logic        fe_abort,
  output logic        stat_locked,
  output logic        ev_lock_lost,
  output logic        ev_lock_gained,
  output logic        ev_discard,
  input  logic        cnt_clear,
  output logic [15:0] cnt_lock_loss,
  output logic [15:0] cnt_discard
);

  localparam logic [39:0] MARKER = 40'hA7F23C58E1;
  localparam logic [5:0]  MARKER_SLOT = 6'd0;
  localparam logic [5:0]  FIRST_SLOT = 6'd1;
  localparam logic [5:0]  LAST_SLOT = 6'd50;

  typedef enum logic [1:0] {
    HUNT  = 2'd0,
    CHECK = 2'd1,
    LOCK  = 2'd2
  } frame_state_t;

  // port registers
  logic        port_valid;
  logic [39:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= phy_valid;
      port_data  <= phy_data;
    end
  end

  // framing state
  frame_state_t state;
  frame_state_t state_next;
  logic [5:0]   slot;
  logic [5:0]   slot_next;
  logic [1:0]   markers_seen;
  logic [1:0]   markers_seen_next;
  logic [1:0]   markers_missed;
  logic [1:0]   markers_missed_next;
  logic         resync_pending;
  logic         resync_pending_next;
  logic         is_marker;
  logic         at_marker_slot;
  logic [5:0]   slot_after;

  logic deliver;
  logic lock_gained;
  logic lock_lost;
  logic discard;
  logic abort;

  assign is_marker      = port_data == MARKER;
  assign at_marker_slot = slot == MARKER_SLOT;
  assign slot_after     = (slot == LAST_SLOT) ? MARKER_SLOT : slot + 6'd1;

  always_comb begin
    state_next          = state;
    slot_next           = slot;
    markers_seen_next   = markers_seen;
    markers_missed_next = markers_missed;
    resync_pending_next = resync_pending;
    deliver             = 1'b0;
    lock_gained         = 1'b0;
    lock_lost           = 1'b0;
    discard             = 1'b0;
    abort               = 1'b0;

    case (state)
      HUNT: begin
        if (port_valid && is_marker) begin
          state_next        = CHECK;
          slot_next         = FIRST_SLOT;
          markers_seen_next = 2'd1;
        end
      end

      CHECK: begin
        if (!port_valid) begin
          state_next = HUNT;
        end else if (!at_marker_slot) begin
          slot_next = slot_after;
        end else if (!is_marker) begin
          state_next = HUNT;
        end else if (markers_seen == 2'd2) begin
          state_next          = LOCK;
          slot_next           = FIRST_SLOT;
          markers_missed_next = 2'd0;
          resync_pending_next = 1'b1;
          lock_gained         = 1'b1;
        end else begin
          slot_next         = FIRST_SLOT;
          markers_seen_next = markers_seen + 2'd1;
        end
      end

      LOCK: begin
        // a gap at the marker slot discards no word, since the codeword before it is complete
        if (!port_valid) begin
          state_next = HUNT;
          discard    = 1'b1;
          abort      = !at_marker_slot;
        end else if (!at_marker_slot) begin
          slot_next = slot_after;
          deliver   = 1'b1;
          if (slot == FIRST_SLOT) begin
            resync_pending_next = 1'b0;
          end
        end else if (is_marker) begin
          slot_next           = FIRST_SLOT;
          markers_missed_next = 2'd0;
        end else if (markers_missed == 2'd3) begin
          state_next = HUNT;
          lock_lost  = 1'b1;
        end else begin
          slot_next           = FIRST_SLOT;
          markers_missed_next = markers_missed + 2'd1;
        end
      end

      default: begin
        state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= HUNT;
      slot           <= MARKER_SLOT;
      markers_seen   <= 2'd0;
      markers_missed <= 2'd0;
      resync_pending <= 1'b0;
    end else begin
      state          <= state_next;
      slot           <= slot_next;
      markers_seen   <= markers_seen_next;
      markers_missed <= markers_missed_next;
      resync_pending <= resync_pending_next;
    end
  end

  // codeword words and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid       <= 1'b0;
      fe_data        <= '0;
      fe_first       <= 1'b0;
      fe_last        <= 1'b0;
      fe_resync      <= 1'b0;
      fe_abort       <= 1'b0;
      stat_locked    <= 1'b0;
      ev_lock_lost   <= 1'b0;
      ev_lock_gained <= 1'b0;
      ev_discard     <= 1'b0;
    end else begin
      fe_valid       <= deliver;
      fe_data        <= port_data;
      fe_first       <= deliver && slot == FIRST_SLOT;
      fe_last        <= deliver && slot == LAST_SLOT;
      fe_resync      <= deliver && slot == FIRST_SLOT && resync_pending;
      fe_abort       <= abort;
      stat_locked    <= state_next == LOCK;
      ev_lock_lost   <= lock_lost;
      ev_lock_gained <= lock_gained;
      ev_discard     <= discard;
    end
  end

  // saturating counters; a clear keeps the event of its own cycle, so none is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_lock_loss <= '0;
      cnt_discard   <= '0;
    end else begin
      if (cnt_clear) begin
        cnt_lock_loss <= {15'd0, lock_lost};
      end else if (lock_lost && cnt_lock_loss != 16'hFFFF) begin
        cnt_lock_loss <= cnt_lock_loss + 16'd1;
      end

      if (cnt_clear) begin
        cnt_discard <= {15'd0, discard};
      end else if (discard && cnt_discard != 16'hFFFF) begin
        cnt_discard <= cnt_discard + 16'd1;
      end
    end
  end

endmodule
