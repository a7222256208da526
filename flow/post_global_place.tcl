# After the first global placement: scan chains by location, then the spare cells, so the stitch never sees them.
# Each script runs in a frame of its own, as the flow runs a hook.
apply { {} { source $::env(MOONBOW_ROOT)/flow/scan_stitch.tcl } }
apply { {} { source $::env(MOONBOW_ROOT)/flow/spare_cells.tcl } }

