# A crossing whose synchronizer was renamed: the query finds nothing.
source constraints/flow.sdc
set_false_path -hold -from [get_cells u_ingress.wr_gray*] -to [get_cells u_reader.u_write_sync.stage1*]
