# GRID OF THE 1.0 GHZ GRADE
# The grid of svu, with its feed points and M8 and M9 straps unchanged.
source [file join [file dirname [info script]] pdn.tcl]

# REGISTER FILE GRIDS
# At 1.0 GHz the register files, 2.5 mW on 234 to 281 um2 each, were the
# worst points of both rails on the grid of svu (VSS 17.6 mV at the spill
# staging macro, VDD 10.5 mV), while the banks beside them stayed under
# 9 mV. Their drop is in the stack above their M4 pins, where M5 meets each
# pin every 2.16 um and M7 joins M6 to M8 only every 10.8 um. Over these
# macros M5 is twice as dense, and M6 and M7 straps every 2.7 um join it to
# the M8 mesh.
define_pdn_grid -name register_files -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeregfile_64x64 fakeregfile_128x64}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid register_files -layer M7 -width 0.288 -spacing 0.2 -pitch 2.7 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch 0.078
