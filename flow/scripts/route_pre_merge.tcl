# The merge's hook before global routing: the memories' pin access, then
# the collars' cells kept as they are.
source [file join [file dirname [info script]] pin_access.tcl]
source [file join [file dirname [info script]] collar_keep.tcl]
