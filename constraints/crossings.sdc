# registers by instance path, with module levels written as "/"; a flat netlist joins them with "."
proc find_registers {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    set found [get_cells -quiet [string map {/ .} $pattern]]
  }
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

set link_period [get_property [get_clocks link_clk] period]
set pix_period [get_property [get_clocks pix_clk] period]
set fabric_period [get_property [get_clocks hclk] period]
set link_pix [expr {min($link_period, $pix_period)}]
set link_fabric [expr {min($link_period, $fabric_period)}]
set pix_fabric [expr {min($pix_period, $fabric_period)}]

# link_clk to pix_clk: line buffer, per stream
# gray-coded write pointer: one bit changes per word, so every sampled value is a count that was true
set to_cells [find_registers {g_stream[*].u_stream_out/u_unpacker/u_wr_sync/stage[0]*}]
set_max_delay $link_pix -ignore_clock_latency -from [get_clocks link_clk] -to $to_cells
set_false_path -hold -from [get_clocks link_clk] -to $to_cells
# frame-start toggle, clear acknowledge and realign request: levels, each synchronized before use
set to_cells [find_registers {g_stream[*].u_stream_out/u_unpacker/u_flag_sync/stage[0]*}]
set_max_delay $link_pix -ignore_clock_latency -from [get_clocks link_clk] -to $to_cells
set_false_path -hold -from [get_clocks link_clk] -to $to_cells
# frame-start position: held by the packer from its toggle to the next one, captured after the synchronized toggle
set to_cells [find_registers {g_stream[*].u_stream_out/u_unpacker/fs_capture*}]
set_max_delay $link_pix -ignore_clock_latency -from [get_clocks link_clk] -to $to_cells
set_false_path -hold -from [get_clocks link_clk] -to $to_cells

# pix_clk to link_clk: line buffer, per stream
# gray-coded read pointer: one bit changes per word
set to_cells [find_registers {g_stream[*].u_packer/u_rd_sync/stage[0]*}]
set_max_delay $link_pix -ignore_clock_latency -from [get_clocks pix_clk] -to $to_cells
set_false_path -hold -from [get_clocks pix_clk] -to $to_cells
# pointer clear request: a level held until the packer acknowledges it
set to_cells [find_registers {g_stream[*].u_packer/u_clr_sync/stage[0]*}]
set_max_delay $link_pix -ignore_clock_latency -from [get_clocks pix_clk] -to $to_cells
set_false_path -hold -from [get_clocks pix_clk] -to $to_cells

# hclk to link_clk: configuration, counter snapshot and event acknowledges
# apply and snapshot requests and event acknowledges: toggles, each held until the other side answers
set to_cells [concat [find_registers {u_cfg_link/u_sync_req/stage[0]*}] [find_registers {u_snap_link/u_sync_req/stage[0]*}] \
  [find_registers {g_ev_link[*].u_event_sync/u_sync_ack/stage[0]*}]]
set_max_delay $link_fabric -ignore_clock_latency -from [get_clocks hclk] -to $to_cells
set_false_path -hold -from [get_clocks hclk] -to $to_cells
# configuration shadow and clear bit: held by the slave from the request toggle until the acknowledge returns
set to_cells [concat [find_registers {u_cfg_link/cfg[*]*}] [find_registers {u_snap_link/cnt_clear*}]]
set_max_delay $link_fabric -ignore_clock_latency -from [get_clocks hclk] -to $to_cells
set_false_path -hold -from [get_clocks hclk] -to $to_cells

# hclk to pix_clk: configuration, counter snapshot and event acknowledges
# apply and snapshot requests and event acknowledges: toggles, each held until the other side answers
set to_cells [concat [find_registers {u_cfg_pix/u_sync_req/stage[0]*}] [find_registers {u_snap_pix/u_sync_req/stage[0]*}] \
  [find_registers {g_ev_pix[*].u_event_sync/u_sync_ack/stage[0]*}]]
set_max_delay $pix_fabric -ignore_clock_latency -from [get_clocks hclk] -to $to_cells
set_false_path -hold -from [get_clocks hclk] -to $to_cells
# configuration shadow and clear bit: held by the slave from the request toggle until the acknowledge returns
set to_cells [concat [find_registers {u_cfg_pix/cfg[*]*}] [find_registers {u_snap_pix/cnt_clear*}]]
set_max_delay $pix_fabric -ignore_clock_latency -from [get_clocks hclk] -to $to_cells
set_false_path -hold -from [get_clocks hclk] -to $to_cells

# link_clk to hclk: acknowledges, counters, events and status
# apply and snapshot acknowledges and event requests: toggles, each held until the other side answers
set to_cells [concat [find_registers {u_ahb_regs/u_sync_cfg_link_ack/stage[0]*}] [find_registers {u_ahb_regs/u_sync_snap_link_ack/stage[0]*}] \
  [find_registers {g_ev_link[*].u_event_sync/u_sync_toggle/stage[0]*}]]
set_max_delay $link_fabric -ignore_clock_latency -from [get_clocks link_clk] -to $to_cells
set_false_path -hold -from [get_clocks link_clk] -to $to_cells
# counter snapshot: held from the capture until the next request, copied after the synchronized acknowledge
set to_cells [find_registers {u_ahb_regs/link_count*}]
set_max_delay $link_fabric -ignore_clock_latency -from [get_clocks link_clk] -to $to_cells
set_false_path -hold -from [get_clocks link_clk] -to $to_cells
# lock status: a slow level, read as a register bit
set to_cells [find_registers {u_status_sync/stage[0]*}]
set_max_delay $link_fabric -ignore_clock_latency -from [get_clocks link_clk] -to $to_cells
set_false_path -hold -from [get_clocks link_clk] -to $to_cells

# pix_clk to hclk: acknowledges, counters, events and status
# apply and snapshot acknowledges and event requests: toggles, each held until the other side answers
set to_cells [concat [find_registers {u_ahb_regs/u_sync_cfg_pix_ack/stage[0]*}] [find_registers {u_ahb_regs/u_sync_snap_pix_ack/stage[0]*}] \
  [find_registers {g_ev_pix[*].u_event_sync/u_sync_toggle/stage[0]*}]]
set_max_delay $pix_fabric -ignore_clock_latency -from [get_clocks pix_clk] -to $to_cells
set_false_path -hold -from [get_clocks pix_clk] -to $to_cells
# counter snapshot: held from the capture until the next request, copied after the synchronized acknowledge
set to_cells [find_registers {u_ahb_regs/pix_count*}]
set_max_delay $pix_fabric -ignore_clock_latency -from [get_clocks pix_clk] -to $to_cells
set_false_path -hold -from [get_clocks pix_clk] -to $to_cells
# stream alignment status: slow levels, read as register bits
set to_cells [find_registers {u_status_sync/stage[0]*}]
set_max_delay $pix_fabric -ignore_clock_latency -from [get_clocks pix_clk] -to $to_cells
set_false_path -hold -from [get_clocks pix_clk] -to $to_cells
