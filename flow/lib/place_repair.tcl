# ============================================================================
# place_repair.tcl : setup repair and supply connections after placement
# ============================================================================

# Setup is repaired once on the legal placement, so the placed database is
# judged with its buffers and sizes. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement

# Buffers from repair and timing-driven placement come without supply nets
global_connect
