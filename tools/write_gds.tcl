# =============================================================================
# write_gds.tcl
# laypnr GDS stream of a routed database
# =============================================================================
#
# DATABASE names the routed .odb and GDS the file to write. The cells are
# copied from the platform's layouts and stay instances. The fakeram macros
# have no layout in the platform and are written as empty cells.

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $::env(DATABASE)

set cell_layouts {}
foreach vt {R L SL} {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

write_gds -tech $platform_dir/KLayout/asap7.lyt \
  -cells $cell_layouts \
  -allow_empty {fakeram.*} \
  $::env(GDS)
