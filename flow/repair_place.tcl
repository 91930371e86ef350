# setup repair on the placement, before legalisation; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
