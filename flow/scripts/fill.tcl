source $::env(FLOW_DIR)/scripts/open.tcl

# FILL
# Plain fill cells of every flavour, since each row segment takes the implant of its neighbours.
# A decap cell dropped between finished wires can break spacing to them.
load_stage 7_3_eco.odb
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# VIA PADS
# pdngen gives the M4 to M5 vias over the register files' supply pins a pad as tall as the pin,
# 96 nm, and the deck forbids an M4 shape under 0.48 um wide whose height is an even multiple of the 24 nm
# minimum width (M4.W.3). Inside a partition the file's pin merges with the pad and hides it,
# but the top's GDS holds no register file, so every such pad is covered by a patch 24 nm taller.
# pdngen refused a via of our own with the taller pad (PDN-0110).
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set min_width [$m4 getWidth]
set patches 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      lassign [$wire getViaXY] x y
      foreach pad [[$wire getBlockVia] getBoxes] {
        set height [$pad getDY]
        if {[$pad getTechLayer] ne $m4 || [$pad getDX] > 480 || $height % (2 * $min_width) != 0} {
          continue
        }
        odb::dbSBox_create $swire $m4 [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin] - $min_width / 2}] \
          [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax] + $min_width / 2}] STRIPE
        incr patches
      }
    }
  }
}
puts "M4 via pads patched: $patches"

connect_supplies
save_stage final.odb
