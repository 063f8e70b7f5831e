set ::sdc_mode shift
source [file join [file dirname [info script]] hbm_tile.sdc]
