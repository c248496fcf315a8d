# Shift mode of the 1.0 GHz speed grade svu_1g: the shift constraints of
# svu, with the bounds that stand for one core period at 1,000 ps.
set ::svu_core_period 1000
set shift_sdc [file join [file dirname [info script]] svu_shift.sdc]
if {![file exists $shift_sdc]} {
  set shift_sdc constraints/svu_shift.sdc
}
source $shift_sdc
