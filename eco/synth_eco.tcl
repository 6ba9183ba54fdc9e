# ============================================================================
# synth_eco.tcl  Synthesis of the ECO's new logic against the kit
# ============================================================================

set liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set output  $::env(ECO_NETLIST)

yosys read_slang eco/rishi_window_sum_eco.sv
yosys hierarchy -check -top rishi_window_sum_eco
yosys synth -top rishi_window_sum_eco -flatten -arith_tree -extra-map +/choices/kogge-stone.v

# Flops as in the released netlist, where scan insertion swaps each for
# sg13g2_sdfrbpq_1
yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01
yosys dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2

# The flow's mapping: delay-driven at the clock period, with the kit's
# unused cells left out
yosys abc -D 7300 -liberty $liberty -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold \
    -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
yosys hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean -purge
yosys stat -liberty $liberty
yosys write_json $output
yosys write_verilog -noattr [file rootname $output].v
