# deliberate fault: the nand2 of core ready and cfg_req in the control port becomes a nor2
/sg13g2_nand2_1 /{
  N;N;N
  /\.A(\\u_cfg_port\.u_core_ready_sync\.sync_second_q )/s/sg13g2_nand2_1/sg13g2_nor2_1/
}
