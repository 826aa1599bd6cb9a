# Partition registers whose next state the rewind changes, for scripts/eco_cones.py
u_intake.state
u_intake.window_valid
u_intake.window_current
u_intake.resync_count
u_intake.resync_window
u_intake.words
u_intake.packet_start
u_intake.start_valid
u_intake.start_window
u_intake.err[1]
u_intake.err[3]
u_intake.err[4]
u_intake.mark_pending
u_intake.mark_window
u_intake.desc_valid
u_intake.desc_mark_only
u_intake.desc_slot
u_intake.desc_detector
u_intake.desc_window
u_intake.desc_start
u_intake.desc_words
g_lane[0].u_lane.u_desc_fifo.read_ptr
g_lane[0].u_lane.u_desc_fifo.count
g_lane[0].u_lane.u_decoder.lane_window
g_lane[0].u_lane.u_decoder.window_set
g_lane[0].u_lane.u_decoder.item_marker
g_lane[0].u_lane.u_hit_finder.marker_count
g_lane[0].u_lane.u_hit_finder.marker_entry
g_lane[0].u_lane.u_out_fifo.entry[*][62]
g_lane[1].u_lane.u_desc_fifo.read_ptr
g_lane[1].u_lane.u_desc_fifo.count
g_lane[1].u_lane.u_decoder.lane_window
g_lane[1].u_lane.u_decoder.window_set
g_lane[1].u_lane.u_decoder.item_marker
g_lane[1].u_lane.u_hit_finder.marker_count
g_lane[1].u_lane.u_hit_finder.marker_entry
g_lane[1].u_lane.u_out_fifo.entry[*][62]
u_merge.g_buffer[0].count
u_merge.g_buffer[0].read_ptr
u_merge.g_buffer[1].count
u_merge.g_buffer[1].read_ptr
u_merge.window
u_merge.head_early
u_merge.head_later
u_merge.marker_reached
u_merge.marker_ahead
u_merge.out_valid
u_merge.out_check
u_merge.out_data
