# ============================================================================
# synth_units.tcl  Hierarchical synthesis for per-unit utilization
# ============================================================================
# Run from the repository root as: yosys -c scripts/flow/synth_units.tcl
# with SPEED and OUTPUT in the environment. The netlist is not used further.
yosys -import

set speed  $::env(SPEED)
set output $::env(OUTPUT)

read_verilog -Irtl {*}[lsort [glob rtl/*.v]]

if {$speed == 7} {
    chparam -set LANES 36 -set VECTOR_PERIOD 76 -set CORE_CLOCK_MHZ 95 sc_top
}

synth_ecp5 -top sc_top -nowidelut -noflatten
tee -o $output/synth_units.txt stat
write_json $output/synth_units.json
