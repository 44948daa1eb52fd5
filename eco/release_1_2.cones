# Registers of release 1.2 whose next state differs from release 1.1, by fault

# Reset nets taken from the base
reset u_core_reset

group Core reset into the cut count: the restart, the merge and the cut count take the core reset from one register
u_restart.u_core_reset_sync.*
u_restart.core_state*
u_restart.enter_count*
u_restart.core_request*
u_restart.hold*
u_restart.link_run*
u_restart.core_reset_registered*
u_restart.slice_rst_n*
u_merge.rst_n*
u_merge.number_clear*
u_merge.frame_number*
u_core_events.pending_counts*
u_core_events.pending_flags[[]5]*

group Core reset into the set: the set and its handshake see the core reset through a synchronizer
u_config_cdc.u_core_reset_sync.*
u_config_cdc.acknowledge*
u_config_cdc.active_valid*

group PPI reset during a flush: the flush mark and the Frame End mark keep their value
u_packetizer.flush_seen*
u_packetizer.output_frame_end*

group Revision 3 in the ID register
u_regs.reg_rdata[[]0]*
