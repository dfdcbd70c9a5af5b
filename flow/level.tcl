# Level outline

# Size each core at its first full-size synthesis, 52% of cells and macros at an aspect of 1.3
# leeboard_tr6 is sized from its first synthesis (8,306 um2 of cells and 14,045 um2 of macros) and is frozen at its RTL freeze.
switch $::env(LEVEL) {
  leeboard_tr {
    set core_sites 3406
    set core_rows 524
    set strip_depth 0.0
    set gate_lift 10.0
  }
  leeboard_tr6 {
    set core_sites 4406
    set core_rows 678
    set strip_depth 27.0
    set gate_lift 46.0
  }
  default {
    error "unknown level $::env(LEVEL)"
  }
}
set core_width_frozen [expr {$core_sites * 0.054}]
set core_height_frozen [expr {$core_rows * 0.270}]
