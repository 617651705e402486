# SUPPLY
# Cells added since the grid was built take their supply pins here, and every
# placed cell and macro must then reach both supply nets through the grid.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ENDPOINTS
# Once the chains are stitched, every endpoint must be constrained.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
if {[string match "*unconstrained*" $unconstrained]} {
  puts $unconstrained
  utl::error FLW 141 "the placed design has unconstrained endpoints"
}
