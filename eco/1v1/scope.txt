u_regs.read_data_q*   # the register map reads MISSED_S1 and MISSED_S2, and the ID gives version 0x02
u_regs.read_error_q*  # 0x0015 and 0x0016 are mapped, so a read of them is no longer refused
