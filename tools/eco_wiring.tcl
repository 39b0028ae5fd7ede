# ECO hook on the spliced design: laypnr's check of the wiring by metal alone (opens, dead ends, rings),
# every fault listed; scripts/eco_markers.py reads them from the log with the router's markers
check_wiring -verbose
