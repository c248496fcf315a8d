foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $::env(MECO_DEF)
write_db $::env(MECO_OUT)/6_final.odb
write_def $::env(MECO_OUT)/6_final.def
write_verilog $::env(MECO_OUT)/6_final.v
