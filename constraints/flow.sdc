set mode flow
source [file join [file dirname [info script]] mansard_ahci.sdc]
