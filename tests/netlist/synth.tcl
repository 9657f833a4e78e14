# ============================================================================
# synth.tcl  Synthesis of sc_top for the netlist smoke test
# ============================================================================
# Run from the repository root as: yosys -c tests/netlist/synth.tcl
# with OUTPUT (a build directory) in the environment.
yosys -import

set output $::env(OUTPUT)

read_verilog -Irtl {*}[lsort [glob rtl/*.v]]

# Parameters that tb_top gives the RTL instance
chparam -set LENGTH_MIN        64  \
        -set LENGTH_RESET      300 \
        -set LOOP_ENABLE_RESET 1   \
        -set DUMP_ENABLE_RESET 1   \
        -set REFERENCE_X_RESET 0   \
        -set REFERENCE_Y_RESET 1   \
        -set RX_SCAN_DWELL     8   \
        sc_top

# Same steps as scripts/flow/synth.tcl at grade 8
scratchpad -set abc9.nomfs 1
synth_ecp5 -top sc_top -nowidelut -json $output/synth.json
tee -o $output/synth_stat.txt stat

write_verilog -noattr $output/sc_top_netlist.v
