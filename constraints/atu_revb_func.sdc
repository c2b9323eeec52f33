# Nanton-ATU revision B, functional mode

# Revision B budgets
# The response bus and its tag arrive from the east edge with 52% of the period outside the block, and the
# completion leaves with 48%. Every other port keeps its base budget.
set ::host_rsp_bus_input_pct 52
set ::dev_cpl_output_pct 48
source [file join [file dirname [info script]] atu_func.sdc]
