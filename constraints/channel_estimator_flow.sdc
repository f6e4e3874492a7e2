# Channel estimator layout constraints

set ::constraint_mode flow
source [file join [file dirname [info script]] channel_estimator.sdc]
