# Hand-off views of one corner
#
# Usage: VIEWS_DB=6_final.odb VIEWS_SPEF=X.spef VIEWS_CORNER=SS|TT|FF VIEWS_DIR=DIR openroad -no_init -exit scripts/views.tcl
# Run once for each corner: with several corners loaded, every timing model gets the slow clock-to-output.

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Read the libraries of the corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $library_dir/$macro.lib
}

# Read the layout and its parasitics
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
source constraints/trp_func.sdc

# Drop the port drivers, which write_timing_model would count into every arc
set_drive 0 [all_inputs]

# Write the views
write_timing_model -library_name trp_$corner -cell_name trp $out/trp_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/trp.lef
  write_verilog $out/trp.v
  write_sdc $out/trp_func.sdc
}
