# Bad input for the flow's corner SPEF copies: a SPEF whose capacitance unit isn't the nominal 1 PF
# must stop the flow (FLW-0901), since scaling another unit would time a corner with wrong loads.
source flow/parasitics.tcl
set spef $::env(CASE_DIR)/spef_unit_ff.spef
set channel [open $spef w]
puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"merbabu_pcc\"\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM"
close $channel
corner_spef $spef slow
