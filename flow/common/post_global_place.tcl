# After global placement: the scan chains by location, then the supplies of every cell.
source $::env(IMS_FLOW_DIR)/common/scan_stitch.tcl
global_connect
