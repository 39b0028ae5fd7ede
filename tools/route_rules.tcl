# Detailed-routing hook (PRE_DETAIL_ROUTE_TCL): laypnr reads the line-end rules of flow/route_rules.lef
# for its router and checker, beside the technology LEF's own. The margins of the repair after routing and the
# extraction rules are noted here for tools/route_close.tcl, since the step clears them from the environment.
read_rule_lef $::env(ROUTE_RULES_LEF)
set ::route_setup_margin $::env(ROUTED_SETUP_MARGIN)
set ::route_hold_margin $::env(ROUTED_HOLD_MARGIN)
set ::route_rcx_rules $::env(RCX_RULES)
