# Functional mode of the 1.0 GHz speed grade svu_1g: the constraints of svu
# with the core period at 1,000 ps. Every bound that stands for one core
# period follows from it in the shared files.
set ::svu_core_period 1000
set func_sdc [file join [file dirname [info script]] svu_func.sdc]
if {![file exists $func_sdc]} {
  set func_sdc constraints/svu_func.sdc
}
source $func_sdc
