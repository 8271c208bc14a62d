# outline frozen with the RTL
export CFR_FROZEN_CORE = 2800.32 1330.56
