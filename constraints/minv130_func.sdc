source [file join [file dirname [info script]] grade_130.sdc]
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] drivers.sdc]
