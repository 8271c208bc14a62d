# deliberate test bug: the flop that drives cfg_err loses its reset, so cfg_err stays unknown until the first access
/cfg_err_q/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
