set occ_mode shift
source [file join [file dirname [info script]] occ.sdc]
