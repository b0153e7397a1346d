source flow/setup.tcl
load_stage $pd/2_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry the bumps, at the layers' widest straps (2 um) on a 6 um pitch, so each rail
# covers a third of both layers and every 16 um bump pad lands on at least two straps of its rail.
# M7 straps every 10.8 um carry the current on from M8 to the M6 and M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.84 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.84 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing,
# so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# Each macro's supply is a set of M4 stripes across it. The core's M5 straps alone crossed the
# context memory only twice, which made it the worst point of the grid (2.5% in run 05c), so
# every macro gets M5 straps of its own every 1.08 um, joined to the core's M6 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

write_db $pd/2_pdn.odb
stage_reports 2_pdn 0
