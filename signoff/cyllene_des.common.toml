# the parts of the configuration that both revisions share

# scan ports in operation: the quarter of the chain clock's period outside that shift mode gives them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through a two-stage synchronizer per clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw reset to every clear so that scan controls it; the tester holds it released while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["g_stream*.u_packer.wr_ptr_gray", "g_stream*.u_stream_out.u_unpacker.rd_ptr_gray"]
reason = "line-buffer pointers in Gray code, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["g_stream*.u_packer.fs_toggle", "g_stream*.u_packer.clr_ack", "g_stream*.u_packer.realign_req", "g_stream*.u_stream_out.u_unpacker.clr_req"]
reason = "frame-start toggle, realign toggle and the pointer clear handshake, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["g_stream*.u_packer.fs_ptr"]
reason = "frame-start address, held from its toggle until the next one and captured after the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_link_req", "u_ahb_regs.cfg_pix_req", "u_ahb_regs.snap_link_req", "u_ahb_regs.snap_pix_req", "u_cfg_link.req_seen", "u_cfg_pix.req_seen", "u_snap_link.ack", "u_snap_pix.ack"]
reason = "configuration apply and counter snapshot, request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_link_shadow", "u_ahb_regs.cfg_pix_shadow", "u_ahb_regs.snap_link_clear", "u_ahb_regs.snap_pix_clear"]
reason = "configuration shadows and the clear bit, held by the slave from the request until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_snap_link.held", "u_snap_pix.held"]
reason = "counter snapshots, held from the capture until the next request and copied after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["g_ev_link*.u_event_sync.src_req", "g_ev_link*.u_event_sync.dst_ack", "g_ev_pix*.u_event_sync.src_req", "g_ev_pix*.u_event_sync.dst_ack"]
reason = "interrupt events, a request toggle per event and its acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front.stat_locked", "g_stream*.u_stream_out.u_timing.running"]
reason = "lock and alignment status, slow levels read as register bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY and zero wait states, so the response is always low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which a zero-wait slave treats alike; no register has a writable bit above 27"

[[retimed]]
registers = ["u_pkt_parser.scan_fresh_low", "u_pkt_parser.body_left", "u_pkt_parser.header_error", "u_pkt_parser.in_body", "u_pkt_parser.role_end", "u_pkt_parser.role_end_late", "u_pkt_parser.role_end_tree", "u_pkt_parser.role_head", "u_pkt_parser.role_length", "u_pkt_parser.role_member[4]", "u_pkt_parser.role_open_tree", "u_pkt_parser.role_payload[4]", "u_pkt_parser.role_start", "u_pkt_parser.role_tree[4]", "u_pkt_parser.sync", "u_pkt_parser.word_fresh_good"]
reason = "synthesis merges the three scan_fresh_low registers (a fresh header's low length bits) with registers that already hold the same value, so the rtl check finds them without a partner and reports the 43 parser registers that they feed, listed here, as different; these rest on the check's random runs, and eqcheck proves the netlist equal to the RTL"
