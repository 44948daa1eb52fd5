# Clock gates of release 1.3 in the slice

group SRAM clocks: each SRAM is clocked only in cycles that select it
gate u_linebuf*.u_gate.u_icg
gate u_fifo.u_gate.u_icg
