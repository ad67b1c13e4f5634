# Reads a technology LEF as the flow does and runs the flow's check of the cut spacing rules that the router
# keeps (check_cut_spacing in flow/lib/platform.tcl). CUT_RULES_LEF=flow reads the flow's run-time copy with
# the raised spacing table defaults; CUT_RULES_LEF=kit reads the kit's LEF as it is, which must fail.
source flow/lib/platform.tcl
switch $::env(CUT_RULES_LEF) {
  flow {read_lef [cut_spacing_lef]}
  kit {read_lef $::kit_tech_lef}
  default {error "CUT_RULES_LEF must be flow or kit"}
}
check_cut_spacing
