# Top registers whose next state the rewind changes, for scripts/eco_cones.py
u_merge.g_buffer[0].count
u_merge.g_buffer[0].read_ptr
u_merge.g_buffer[1].count
u_merge.g_buffer[1].read_ptr
u_merge.g_buffer[2].count
u_merge.g_buffer[2].read_ptr
u_merge.g_buffer[3].count
u_merge.g_buffer[3].read_ptr
u_merge.window
u_merge.head_early
u_merge.head_later
u_merge.marker_reached
u_merge.marker_ahead
u_merge.scan_index
u_merge.scan_found
u_merge.scan_done
u_merge.start_pick
u_merge.last_pick
u_merge.out_valid
u_merge.out_data
u_regs.g_err_part[0].g_err[3].count
u_regs.g_err_part[0].g_err[4].count
u_regs.g_err_part[1].g_err[3].count
u_regs.g_err_part[1].g_err[4].count
u_regs.g_err_part[2].g_err[3].count
u_regs.g_err_part[2].g_err[4].count
u_regs.g_err_part[3].g_err[3].count
u_regs.g_err_part[3].g_err[4].count
u_regs.err_q
u_regs.group_q
