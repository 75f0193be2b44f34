# Layout constraints, test mode and scan enable free
set sdc_mode flow
source [file join [file dirname [info script]] lazarette_jd.sdc]
