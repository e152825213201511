set occ_mode func
source [file join [file dirname [info script]] occ.sdc]
