set sdc_mode shift
source [file join [file dirname [info script]] wgrad_engine.sdc]
