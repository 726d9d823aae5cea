set sdc_mode capture
source [file join [file dirname [file normalize [info script]]] granville.sdc]
