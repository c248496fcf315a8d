read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Supply wires and their pins on M9 hide the cells at this size, so they are
# dropped from this session's copy before the picture is drawn.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
# Cells are drawn only while a row is at least one pixel high.
save_image -resolution 0.26 $::env(LAYOUT_IMAGE)
