# Before the global placement: fix the ring-side registers in their boxes (flow/ring_groups.tcl)
source [file join $::env(TRP_FLOW) ring_groups.tcl]
trp_ring_place [ord::get_db_block]
