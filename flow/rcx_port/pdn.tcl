# ============================================================================
# pdn.tcl  rcx_port power grid with M7 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
# The M6 pairs are centred on the core, 1.28 um from either edge. With the
# first pair at the bottom edge the top rows lay 4 um from any M6 strap and
# dropped twice the average on VSS.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.284
# The M7 straps are the supply pins. Both nets alternate every 5.4 um, and
# the 26 straps are placed so that the last strap of either net lies as far
# from its edge of the core as the first of the other, 6.1 um. With the first
# pair 2 um from the west edge, VDD had no strap in the east 10.4 um and
# dropped 0.55%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 0.945 \
  -extend_to_boundary

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the kit deck needs 45 nm, so the
# M6 to M7 arrays are set to an 80 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
