# Options of the layout tool's own, sourced by the flow's repair stages

# Hold repair mends only the ends that miss. With a margin of 0 alone the tool also pads
# every end that meets hold narrowly, which took 6,273 delay cells at global routing for
# one failing end.
set hold_repair_options {-hold_missed_only}

# Extraction keeps its result where the router left shorts, so that timing can still be
# read. The router's own count of those shorts stands in the stage's report.
set extraction_options {-allow_connection_faults}
