# SETUP REPAIR AT PLACEMENT
# Placed timing is judged after sizing and buffering against setup. Hold waits for the clock tree, because the
# SRAM hold times are met only once the macros' clock arrives early.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
