# Registers of release 1.1 whose next state differs from release 1.0, by fault

group Commit during a core reset: the core keeps its set unless the register domain is reset too
u_reg_reset_core.*
u_config_cdc.active_valid*

group PPI reset before the PHY takes a Frame End: the merge counts the frames whose Frame End is not taken
u_restart.frame_end_gray*
u_restart.g_frame_end_sync*
u_restart.frame_end_count*
u_merge.frame_ends_owed*
u_merge.frames_in_flight*

group Event before a source reset: the status crossings' source sides are cleared by the register reset
u_reg_reset_ppi.*
u_core_events.request*
u_core_events.held_*
u_core_events.pending_*
u_ppi_events.request*
u_ppi_events.held_*
u_ppi_events.pending_*

group PPI reset during a restart's flush: the PPI side counts a cut frame as the flush begins
u_packetizer.flush_seen*

group Revision 2 in the ID register
u_regs.reg_rdata[[]0]*
u_regs.reg_rdata[[]1]*
