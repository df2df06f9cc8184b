# a limit far below the drop that the grid gives at either workload
set limit_pct 0.1
