# Patch module synthesis

yosys -import
read_slang {*}$::env(PATCH_RTL) --top $::env(PATCH_TOP) {*}$::env(PATCH_PARAMETERS)
hierarchy -check -top $::env(PATCH_TOP)
synth -top $::env(PATCH_TOP) -flatten -noabc

# Name each register after its signal, as the flow does
yosys rename -wire

# Map for area with the first Vt
set lib_args {}
foreach lib $::env(PATCH_LIBERTY) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(PATCH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $::env(PATCH_FLOP_LIBERTY) {*}$dont_use_args
abc {*}$lib_args {*}$dont_use_args -D 1000
opt_clean -purge
stat {*}$lib_args -liberty $::env(PATCH_FLOP_LIBERTY)
write_verilog -noattr -noexpr -nohex -nodec $::env(PATCH_OUT)
