# The functional constraints with one exception on a register that does not exist
source constraints/cdm_func.sdc
set_false_path -from [get_cells u_nowhere.state*]
