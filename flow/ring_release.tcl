# After the global placement: set the ring-side registers free again (flow/ring_groups.tcl), then
# stitch the scan chains by location
source [file join $::env(TRP_FLOW) ring_groups.tcl]
trp_ring_release [ord::get_db_block]
source [file join $::env(TRP_FLOW) scan_stitch.tcl]
