# ============================================================================
# late_points.txt : start nets that the late change rewrites
# ============================================================================
# point REGISTER PIN READERS SIGNAL
#   The start register's output pin (named as in the start database) is
#   combined with the late netlist's register SIGNAL for its readers, all
#   of them or those that lead only to the cone ends of the unit READERS.
#   eco/late_rectify.py finds the two-input function by simulation.
# cofactor END REGISTERS
#   The start cone of each end that matches END (late names, * allowed) is
#   kept and ORed or ANDed with the late cone, synthesized again with the
#   late REGISTERS held at 0.
# P stands for each port and [A:B] for each bit.

# Head entry's bypass bit. A blocked entry is never dispatched and is
# answered by the local path, exactly as a bypass entry is, so every reader
# of the bit takes bypass or blocked.
point  g_port[P].u_intake.head[0]                QN  all                   g_port[P].u_intake.head[0]

# Head entry's page number, which the intake answers as its local PPN. A
# blocked answer carries PPN 0, so the response unit's readers take the
# bit gated by blocked. The dispatched request keeps its page number.
point  g_port[P].u_intake.local_response[10:45]  QN  g_port[P].u_response  g_port[P].u_intake.head[0]

# Register read data. The new registers add select terms to the read-out
# multiplexer, and the frozen selects 0 to 18 keep theirs.
cofactor  D:u_regs.u_core.ack_rdata[*]  u_regs.u_core.select[0:18]
