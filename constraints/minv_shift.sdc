source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] drivers.sdc]
