# After the first global placement

source flow/scripts/scan_stitch.tcl
source flow/scripts/tie_share.tcl
