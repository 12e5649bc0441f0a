# ============================================================================
# outline.tcl
# Die outline and unit positions of swc_top
# ============================================================================
#
# Needs port_width, port_height, ram_width, ram_height, fifo_width and
# fifo_height in microns. Sets the die, core and every unit origin below.

# ----------------------------------------------------------------------------
# Margins and channels
# ----------------------------------------------------------------------------
set pin_strip        4.32   ;# die edge to a partition's outer edge
set core_margin      0.54   ;# die edge to the first row, north and south
set side_margin      0.864  ;# west and east die edge to the core
set port_channel     4.0    ;# least gap between partitions
set register_strip   10.0   ;# least gap from a partition to its bank row
set xbar_channel     29.0   ;# least gap between the two bank rows
set tile_channel     12.0   ;# least gap between the two macros of a tile
set column_width     28.0   ;# least width of the west and east columns
set fifo_gap         4.32   ;# between the FIFO macros, clk_swc enters here

# Macro origins on both the site grid (0.054) and the M5 track grid (0.048),
# so pins on either side of a mirrored macro land on a track; rows of 0.27
# and M4 tracks of 0.048 meet every 2.16 um. Rows, M4 and M6 tracks repeat
# every 8.64 um: moved by 4.32 um against the M6 tracks, the north
# partitions' inner pins left the router 38 spacing faults (top_route_06),
# so the crossbar channel steps in 8.64 um.
set x_grid           0.432
set y_grid           2.16
set row_height       0.27

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------
set port_pitch       [snap_up [expr {$port_width + $port_channel}] $x_grid]
set port_row_width   [expr {3 * $port_pitch + $port_width}]

set tile_right       [snap_up [expr {$ram_width + $tile_channel}] $x_grid]
set tile_width       [expr {$tile_right + $ram_width}]
set tile_pitch       [snap_up $tile_width $x_grid]
set bank_row_width   [expr {7 * $tile_pitch + $tile_width}]
set band_width       [expr {2 * $column_width + $bank_row_width}]

set die_width        [snap_up [expr {max($port_row_width, $band_width) + 2 * $side_margin}] $x_grid]
set port_x0          [snap_down [expr {($die_width - $port_row_width) / 2}] $x_grid]
set bank_x0          [snap_down [expr {($die_width - $bank_row_width) / 2}] $x_grid]
set fifo_x           $side_margin

# ----------------------------------------------------------------------------
# Heights, south to north
# ----------------------------------------------------------------------------
set south_port_y     $pin_strip
set south_bank_y     [snap_up [expr {$south_port_y + $port_height + $register_strip}] $y_grid]
set north_bank_y     [snap_up [expr {$south_bank_y + $ram_height + $xbar_channel}] $y_grid]
set north_port_y     [snap_up [expr {$north_bank_y + $ram_height + $register_strip}] $row_height]
set die_height       [snap_up [expr {$north_port_y + $port_height + $pin_strip}] $row_height]

set xbar_middle      [expr {($south_bank_y + $ram_height + $north_bank_y) / 2}]
set fifo_low_y       [snap_down [expr {$xbar_middle - $fifo_gap / 2 - $fifo_height}] $y_grid]
set fifo_high_y      [snap_up [expr {$xbar_middle + $fifo_gap / 2}] $y_grid]

set die_area         [list 0 0 $die_width $die_height]
set core_area        [list $side_margin $core_margin \
                       [expr {$die_width - $side_margin}] [expr {$die_height - $core_margin}]]
