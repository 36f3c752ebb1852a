# Port partition, flow constraints

# Time the functional mode with scan_en free
set ::scan_enable_free 1
source [file join [file dirname [info script]] ashlar_port_func.sdc]
