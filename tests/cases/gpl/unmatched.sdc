# ======================================================================
# unmatched.sdc: partition constraints with one name that matches nothing
# ======================================================================

source constraints/es_port.sdc

# The port does not exist, so the check must stop
set_false_path -to [get_ports no_such_port]
