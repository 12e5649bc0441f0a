# ============================================================================
# func.sdc
# Top constraints with one name that matches nothing
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/swc_top/func.sdc

# The top has no such port, so the session warns and the check must fail.
set_load 5 [get_ports c8_data_ready]
