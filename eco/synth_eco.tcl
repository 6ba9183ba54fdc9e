# ============================================================================
# synth_eco.tcl  Synthesis of the ECO's new logic against the kit
# ============================================================================

set liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set output  $::env(ECO_NETLIST)

yosys read_slang eco/rishi_window_sum_eco.sv
yosys hierarchy -check -top rishi_window_sum_eco
# The adders are mapped as Kogge-Stone prefix trees. Synthesis's own generic
# ABC pass is left out (-noabc): it optimizes area with no delay model and
# folded the prefix trees back into carry chains: the worst flop-to-flop
# path read 18 gates and 3.77 ns with no wires, and 21 gates and -1.095 ns
# once placed (trial P32).
yosys synth -top rishi_window_sum_eco -flatten -arith_tree -extra-map +/choices/kogge-stone.v -noabc

# Flops as in the released netlist, where scan insertion swaps each for
# sg13g2_sdfrbpq_1
yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01
yosys dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2

# One delay-driven mapping against the slow corner's Liberty, with the kit's
# unused cells left out. The target of 2 ns, under a third of the clock
# period, leaves room for the wires and the scan multiplexer once placed and
# keeps the mapper on the prefix trees' depth: the worst flop-to-flop path
# reads 7 gates and 2.01 ns with no wires, for 693 cells against 642.
yosys abc -script "+strash;&get -n;&dch -f;&nf -D 2000;&put" \
    -liberty $liberty -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold \
    -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
yosys hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean -purge
yosys stat -liberty $liberty
yosys write_json $output
yosys write_verilog -noattr [file rootname $output].v
