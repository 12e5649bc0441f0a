# ============================================================================
# pdn.tcl
# Power grid of swc_top
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Every V6 array joining M6 to M7 takes the via rule's own pitch of 78 nm:
# pdngen's default packs the 32 nm cuts 34 nm apart, and the kit's deck
# wants 45 nm (V6.S.1-2-3).
set v6_pitch 0.078

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# M1 rails with M2 follow pins, M5 and M6 straps as in the partition, and M7
# straps on the M7 track grid that are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.752 -offset 2.0  -spacing 0.224 \
  -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

# ----------------------------------------------------------------------------
# Bank and FIFO macros
# ----------------------------------------------------------------------------
# The macros' supply pins are horizontal M4 stripes on a 0.768 um pitch.
# M5 straps every 2.7 um cross them, and M6 straps above join the M7 grid.
# The core grid comes within 0.2 um of a macro's bottom and top edges, so
# that the rails of the rows beside the macro keep their vias to the core's
# M5 straps. At 0.5 um those rails were fed only from the ends of each macro
# pair, and a clock buffer below one pair dropped VSS by 2.95%.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.0 0.2 1.0 0.2}
add_pdn_stripe -grid memories -layer M5 -width 0.12  -pitch 2.7 -offset 1.0 -spacing 0.072
add_pdn_stripe -grid memories -layer M6 -width 0.288 -pitch 5.4 -offset 1.0 -spacing 0.096
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_pitch

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's supply pins are its own M6 straps. The core grid's M7 straps
# run on over it, and this grid only drops the vias onto those pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {swc_port} \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_pitch
