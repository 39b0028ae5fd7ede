# ECO hook: laypnr reads the line-end rules of flow/route_rules.lef for its router and checker, as the
# layout's detailed-routing hook does (route_rules.tcl)
read_rule_lef $::env(ROUTE_RULES_LEF)
