source flow/platform.tcl
source flow/extract.tcl
set design $::env(DESIGN)
set spef $::env(BUILD_DIR)/droute/$design.spef

# the detailed-route stage extracts after it writes its database, so a run
# stopped in between leaves a routed database without parasitics. The file
# is written under another name and renamed at the end, so that a stopped
# extraction leaves none.
read_db $::env(BUILD_DIR)/droute/$design.odb
extract_routed $spef.partial
file rename -force $spef.partial $spef
