source [file join [file dirname [info script]] grade_130.sdc]
source [file join [file dirname [info script]] bist.sdc]
source [file join [file dirname [info script]] drivers.sdc]
