u_regs.read_error_q*    # a write to a read-only register is no longer refused
u_regs.read_data_q*     # the ID reads version 0x03
