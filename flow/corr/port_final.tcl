# ============================================================================
# port_final.tcl
# Routed partition re-timed by the flow's final report
# ============================================================================

foreach name {SLOW_LIB_FILES FAST_LIB_FILES DATABASE SDC RESULTS_DIR REPORTS_DIR SWC_SDC_FILE PLATFORM_DIR HOOK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_final: $name is not set"
  }
}
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(DATABASE) $::env(SDC) \
                $::env(RESULTS_DIR)/6_final.spef $::env(SWC_SDC_FILE) $::env(HOOK)] {
  if {![file readable $file]} {
    error "port_final: missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Session as the flow's final report opens it
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Final report hook
# ----------------------------------------------------------------------------
source $::env(HOOK)
