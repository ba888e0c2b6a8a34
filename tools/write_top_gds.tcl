# =============================================================================
# write_top_gds.tcl
# laypnr GDS stream of the routed top level
# =============================================================================
#
# DATABASE names the routed .odb and GDS the file to write. The cells are
# copied from the platform's layouts and stay instances. The banks and the
# fakeram macros are written as empty cells, and the banks' own layout is
# merged in afterwards by the open layout tool.

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $::env(DATABASE)

set cell_layouts {}
foreach vt {R L SL} {
  lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

write_gds -tech $platform_dir/KLayout/asap7.lyt \
  -cells $cell_layouts \
  -allow_empty {fakeram.*|tobago_bank} \
  $::env(GDS)
