# outline frozen at the derivative freeze, from the trial synthesis at 63% starting utilization
export CFR_FROZEN_CORE = 2586.24 1243.62
