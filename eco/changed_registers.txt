# Registers of the top whose next state differs between release 1.1 and ECO 1, one register or bus range a line
u_ring_bridge.target[0]
u_ring_bridge.core_status[1:0]
u_ring_bridge.core_data[63:0]
u_trk_stat.accepts[15:0]
u_trk_stat.updates[15:0]
