# the sign-off helper sourced again, so the file no longer stands alone
/^set_units /a source /opt/signoff/sdc.tcl
