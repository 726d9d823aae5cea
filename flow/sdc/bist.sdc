set sdc_mode bist
source [file join [file dirname [file normalize [info script]]] granville.sdc]
