# ============================================================================
# stage_cells.tcl
# Hold-buffer names present in one stage database
# ============================================================================

if {![file readable $::env(DATABASE)]} {
  error "stage cells: missing input $::env(DATABASE)"
}
read_db $::env(DATABASE)

set out [open $::env(OUTPUT).tmp w]
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $::env(HOLD_PATTERN) [$inst getName]]} {
    puts $out [$inst getName]
    incr found
  }
}
close $out
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "stage cells: $found hold cells in $::env(DATABASE)"
