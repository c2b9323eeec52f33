# Nanton-ATU revision B, scan shift mode

# Revision B budgets
# The moved response bus and the completion keep their revision B fractions of the period in shift mode too.
set ::host_rsp_bus_input_pct 52
set ::dev_cpl_output_pct 48
source [file join [file dirname [info script]] atu_shift.sdc]
