# PIN ACCESS PADDING
# Clusters of the eight- and nine-input AND-OR cells left the router short
# of pin access at three spots of route_12. One free site on each side of
# these cells spreads such clusters. Every step that legalizes sources this
# file, since the padding is not kept in the database.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(AO|OA)(222|331|332|333)x} [$master getName]]} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
