# Tile neighbor output registers

# Synthesis would merge output registers that hold the same bit for two
# edges (site (0,0) on north_state_out and west_state_out, the round parity
# on east and south). A merged flop can sit near only one of its pins, so
# the copies are kept.
yosys proc
set wires {north_out_q south_out_q east_out_q west_out_q east_claim_q south_claim_q east_parity_q south_parity_q west_state_q north_state_q}
set patterns [lmap wire $wires { string cat "npd_*/w:" $wire }]
select -set neighbor_outputs {*}$patterns %% %ci1 t:*dff* %i
puts "Keeping [llength [tee -q -s result.string select -list @neighbor_outputs]] neighbor output registers"
setattr -set keep 1 @neighbor_outputs
