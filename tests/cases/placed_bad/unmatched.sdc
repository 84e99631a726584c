# Functional constraints with one exception that matches nothing: the placed-design check must fail
source flow/constraints/correlator_func.sdc
set_false_path -from [get_ports no_such_port]
