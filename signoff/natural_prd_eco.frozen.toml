# =====================================================================
# natural_prd_eco.frozen.toml   What the ECO keeps of release 1.0
# =====================================================================
# Written by scripts/eco_frozen.py from the ECO's cones and netlist
# reports; make eco-check-frozen compares it with every rebuild.

[frozen]
start  = "build/flow/final/natural_prd.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The registers that the change adds are new sinks of the clock tree, on new leaves that copy the nearest existing leaf's driver on its input net. The registers of Wb, which the decision no longer reads, and the gates that the change leaves without a load, among them delay cells of release 1.0 in front of rewired register inputs, are removed."

except = [
  # registers that the change adds
  "u_cancel.alias_q_held[0]$_DFF_P_",
  "u_cancel.alias_q_held[10]$_DFF_P_",
  "u_cancel.alias_q_held[11]$_DFF_P_",
  "u_cancel.alias_q_held[12]$_DFF_P_",
  "u_cancel.alias_q_held[13]$_DFF_P_",
  "u_cancel.alias_q_held[14]$_DFF_P_",
  "u_cancel.alias_q_held[1]$_DFF_P_",
  "u_cancel.alias_q_held[2]$_DFF_P_",
  "u_cancel.alias_q_held[3]$_DFF_P_",
  "u_cancel.alias_q_held[4]$_DFF_P_",
  "u_cancel.alias_q_held[5]$_DFF_P_",
  "u_cancel.alias_q_held[6]$_DFF_P_",
  "u_cancel.alias_q_held[7]$_DFF_P_",
  "u_cancel.alias_q_held[8]$_DFF_P_",
  "u_cancel.alias_q_held[9]$_DFF_P_",
  "u_cancel.u_decision.bins_carry$_DFFE_PP_",
  "u_cancel.u_decision.count[0]$_DFFE_PP_",
  "u_cancel.u_decision.count[10]$_DFFE_PP_",
  "u_cancel.u_decision.count[11]$_DFFE_PP_",
  "u_cancel.u_decision.count[1]$_DFFE_PP_",
  "u_cancel.u_decision.count[2]$_DFFE_PP_",
  "u_cancel.u_decision.count[3]$_DFFE_PP_",
  "u_cancel.u_decision.count[4]$_DFFE_PP_",
  "u_cancel.u_decision.count[5]$_DFFE_PP_",
  "u_cancel.u_decision.count[6]$_DFFE_PP_",
  "u_cancel.u_decision.count[7]$_DFFE_PP_",
  "u_cancel.u_decision.count[8]$_DFFE_PP_",
  "u_cancel.u_decision.count[9]$_DFFE_PP_",
  "u_cancel.u_decision.count_adjust[0]$_DFFE_PP_",
  "u_cancel.u_decision.count_adjust[1]$_DFFE_PP_",
  "u_cancel.u_decision.count_adjust[2]$_DFFE_PP_",
  "u_cancel.u_decision.count_adjust[3]$_DFFE_PP_",
  "u_cancel.u_decision.count_adjust[4]$_DFFE_PP_",
  "u_cancel.u_decision.end_extra[0]$_DFFE_PP_",
  "u_cancel.u_decision.end_extra[1]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[0]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[10]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[1]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[2]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[3]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[4]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[5]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[6]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[7]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[8]$_DFFE_PP_",
  "u_cancel.u_decision.end_offset[9]$_DFFE_PP_",
  "u_cancel.u_decision.evaluate$_DFF_P_",
  "u_cancel.u_decision.evaluate_end$_DFF_P_",
  "u_cancel.u_decision.evaluate_member$_DFF_P_",
  "u_cancel.u_decision.extra_bin$_DFFE_PP_",
  "u_cancel.u_decision.extra_bins[0]$_DFFE_PP_",
  "u_cancel.u_decision.extra_bins[1]$_DFFE_PP_",
  "u_cancel.u_decision.loser_check$_DFF_P_",
  "u_cancel.u_decision.loser_lower$_DFFE_PP_",
  "u_cancel.u_decision.loser_of_v$_DFFE_PP_",
  "u_cancel.u_decision.loser_other$_DFFE_PP_",
  "u_cancel.u_decision.loser_take$_DFF_P_",
  "u_cancel.u_decision.loser_upper$_DFFE_PP_",
  "u_cancel.u_decision.losers[0]$_DFFE_PP_",
  "u_cancel.u_decision.losers[1]$_DFFE_PP_",
  "u_cancel.u_decision.losers[2]$_DFFE_PP_",
  "u_cancel.u_decision.lower_borrow$_DFFE_PP_",
  "u_cancel.u_decision.lower_carry$_DFFE_PP_",
  "u_cancel.u_decision.lower_double$_DFFE_PP_",
  "u_cancel.u_decision.lower_inside$_DFFE_PP_",
  "u_cancel.u_decision.lower_lost$_DFFE_PP_",
  "u_cancel.u_decision.lower_member$_DFFE_PP_",
  "u_cancel.u_decision.lower_negative$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[0]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[1]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[2]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[3]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[4]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[5]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[6]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[7]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[8]$_DFFE_PP_",
  "u_cancel.u_decision.lower_offset[9]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[0]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[1]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[2]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[3]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[4]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[5]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[6]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[7]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[8]$_DFFE_PP_",
  "u_cancel.u_decision.lower_position[9]$_DFFE_PP_",
  "u_cancel.u_decision.minus_larger$_DFFE_PP_",
  "u_cancel.u_decision.move_bin_step$_DFF_P_",
  "u_cancel.u_decision.move_double$_DFF_P_",
  "u_cancel.u_decision.move_down$_DFF_P_",
  "u_cancel.u_decision.move_fraction_step$_SDFF_PP0_",
  "u_cancel.u_decision.noise_den[0]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[10]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[11]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[1]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[2]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[3]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[4]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[5]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[6]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[7]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[8]$_DFFE_PP_",
  "u_cancel.u_decision.noise_den[9]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[0]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[10]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[11]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[12]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[13]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[14]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[15]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[16]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[17]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[18]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[19]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[1]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[20]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[21]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[22]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[23]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[24]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[25]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[26]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[27]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[2]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[3]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[4]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[5]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[6]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[7]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[8]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember[9]$_DFFE_PP_",
  "u_cancel.u_decision.nonmember_carry$_DFFE_PP_",
  "u_cancel.u_decision.nonmember_part[0]$_DFF_P_",
  "u_cancel.u_decision.nonmember_part[1]$_DFF_P_",
  "u_cancel.u_decision.nonmember_step$_DFF_P_",
  "u_cancel.u_decision.start_bin[0]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[1]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[2]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[3]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[4]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[5]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[6]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[7]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[8]$_DFFE_PP_",
  "u_cancel.u_decision.start_bin[9]$_DFFE_PP_",
  "u_cancel.u_decision.start_carry$_DFFE_PP_",
  "u_cancel.u_decision.start_fraction[0]$_DFFE_PP_",
  "u_cancel.u_decision.start_fraction[1]$_DFFE_PP_",
  "u_cancel.u_decision.start_fraction[2]$_DFFE_PP_",
  "u_cancel.u_decision.start_fraction[3]$_DFFE_PP_",
  "u_cancel.u_decision.start_fraction[4]$_DFFE_PP_",
  "u_cancel.u_decision.start_fraction[5]$_DFFE_PP_",
  "u_cancel.u_decision.start_whole$_DFFE_PP_",
  "u_cancel.u_decision.unit_alias$_DFFE_PP_",
  "u_cancel.u_decision.upper_borrow$_DFFE_PP_",
  "u_cancel.u_decision.upper_carry$_DFFE_PP_",
  "u_cancel.u_decision.upper_double$_DFFE_PP_",
  "u_cancel.u_decision.upper_inside$_DFFE_PP_",
  "u_cancel.u_decision.upper_lost$_DFFE_PP_",
  "u_cancel.u_decision.upper_member$_DFFE_PP_",
  "u_cancel.u_decision.upper_negative$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[0]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[1]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[2]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[3]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[4]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[5]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[6]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[7]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[8]$_DFFE_PP_",
  "u_cancel.u_decision.upper_offset[9]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[0]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[1]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[2]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[3]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[4]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[5]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[6]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[7]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[8]$_DFFE_PP_",
  "u_cancel.u_decision.upper_position[9]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[0]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[10]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[11]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[1]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[2]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[3]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[4]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[5]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[6]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[7]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[8]$_DFFE_PP_",
  "u_cancel.u_decision.window_bins[9]$_DFFE_PP_",
  "u_cancel.u_peak_search.loser_held[0]$_DFFE_PP_",
  "u_cancel.u_peak_search.loser_held[1]$_DFFE_PP_",
  "u_cancel.u_peak_search.loser_held[2]$_DFFE_PP_",
  "u_cancel.u_peak_search.loser_held[3]$_DFFE_PP_",
  "u_cancel.u_peak_search.loser_held[4]$_DFFE_PP_",
  "u_cancel.u_peak_search.loser_seen[0]$_DFF_P_",
  "u_cancel.u_peak_search.loser_seen[1]$_DFF_P_",
  "u_cancel.u_peak_search.loser_seen[2]$_DFF_P_",
  "u_cancel.u_peak_search.loser_seen[3]$_DFF_P_",
  "u_cancel.u_peak_search.loser_seen[4]$_DFF_P_",
  "u_cancel.u_peak_search.loser_seen[5]$_DFF_P_",
  "u_cancel.u_peak_search.losers[0][0]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][10]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][11]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][12]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][13]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][14]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][15]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][1]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][2]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][3]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][4]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][5]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][6]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][7]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][8]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[0][9]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][0]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][10]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][11]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][12]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][13]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][14]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][15]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][1]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][2]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][3]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][4]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][5]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][6]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][7]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][8]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[1][9]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][0]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][10]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][11]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][12]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][13]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][14]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][15]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][1]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][2]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][3]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][4]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][5]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][6]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][7]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][8]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[2][9]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][0]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][10]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][11]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][12]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][13]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][14]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][15]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][1]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][2]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][3]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][4]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][5]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][6]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][7]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][8]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[3][9]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][0]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][10]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][11]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][12]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][13]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][14]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][15]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][1]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][2]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][3]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][4]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][5]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][6]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][7]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][8]$_DFFE_PP_",
  "u_cancel.u_peak_search.losers[4][9]$_DFFE_PP_",
  "u_cancel.u_peak_search.shared_seen$_SDFF_PP0_",
  "u_root_setup.alias_q[0]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[10]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[11]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[12]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[13]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[14]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[1]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[2]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[3]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[4]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[5]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[6]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[7]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[8]$_SDFFE_PP0P_",
  "u_root_setup.alias_q[9]$_SDFFE_PP0P_",
  # clock tree leaves that feed the new registers, placed by the ECO
  "eco_clock_leaf_*",
  # registers that the change no longer needs
  "u_cancel.window_bins_held[0]$_DFF_P_",
  "u_cancel.window_bins_held[10]$_DFF_P_",
  "u_cancel.window_bins_held[1]$_DFF_P_",
  "u_cancel.window_bins_held[2]$_DFF_P_",
  "u_cancel.window_bins_held[3]$_DFF_P_",
  "u_cancel.window_bins_held[4]$_DFF_P_",
  "u_cancel.window_bins_held[5]$_DFF_P_",
  "u_cancel.window_bins_held[6]$_DFF_P_",
  "u_cancel.window_bins_held[7]$_DFF_P_",
  "u_cancel.window_bins_held[8]$_DFF_P_",
  "u_cancel.window_bins_held[9]$_DFF_P_",
  "u_root_setup.window_bins[0]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[10]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[1]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[2]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[3]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[4]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[5]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[6]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[7]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[8]$_SDFFE_PP0P_",
  "u_root_setup.window_bins[9]$_SDFFE_PP0P_",
  # gates left without a load
  "_061486_",
  "_061743_",
  "_062639_",
  "_062648_",
  "_067287_",
  "_067288_",
  "_067429_",
  "_067430_",
  "_067431_",
  "_067927_",
  "_067928_",
  "_067929_",
  "_067930_",
  "_067931_",
  "_067932_",
  "_067933_",
  "_067934_",
  "_067935_",
  "_067936_",
  "_067937_",
  "_067938_",
  "_067939_",
  "_067940_",
  "_067941_",
  "_067942_",
  "_067943_",
  "_067944_",
  "_067945_",
  "_067946_",
  "_067947_",
  "_069770_",
  "_069772_",
  "_069773_",
  "_069774_",
  "_069775_",
  "_069776_",
  "_070715_",
  "_070716_",
  "_070717_",
  "_070718_",
  "_070719_",
  "_070720_",
  "_070721_",
  "_070722_",
  "_070723_",
  "_070724_",
  "_070725_",
  "_077843_",
  "_077844_",
  "_077845_",
  "_077846_",
  "_077847_",
  "_077848_",
  "_077849_",
  "_077850_",
  "_077851_",
  "_077852_",
  "_077853_",
  "_077854_",
  "_077855_",
  "_078154_",
  "_078506_",
  "_078507_",
  "_078798_",
  "_078916_",
  "_078918_",
  "_078919_",
  "_078920_",
  "_078921_",
  "_078922_",
  "_078923_",
  "_078924_",
  "_084407_",
  "_084408_",
  "_084409_",
  "_084410_",
  "_084506_",
  "_084851_",
  "_085204_",
  "_085205_",
  "_085206_",
  "_085207_",
  "_086284_",
  "_086579_",
  "_086580_",
  "_086581_",
  "_086582_",
  "_088777_",
  "_088780_",
  "_088935_",
  "_088936_",
  "_088937_",
  "_088938_",
  "_088939_",
  "_088940_",
  "_088941_",
  "_088942_",
  "_088943_",
  "_088944_",
  "_088945_",
  "_088946_",
  "_088953_",
  "_089223_",
  "_089224_",
  "_089226_",
  "_089227_",
  "_089253_",
  "_089254_",
  "_089255_",
  "_089256_",
  "_089257_",
  "_089258_",
  "_089259_",
  "_089260_",
  "_089261_",
  "_089262_",
  "_089263_",
  "_089264_",
  "_089265_",
  "_089266_",
  "_089284_",
  "_089285_",
  "_089405_",
  "_089743_",
  "_089744_",
  "_089745_",
  "_089746_",
  "_089747_",
  "_089748_",
  "_089749_",
  "_089750_",
  "_089751_",
  "_089752_",
  "_089753_",
  "_089754_",
  "_089755_",
  "_089756_",
  "_089757_",
  "_089758_",
  "_089759_",
  "_089760_",
  "_089761_",
  "_089920_",
  "_089921_",
  "_089922_",
  "_089923_",
  "_089924_",
  "_089936_",
  "_089937_",
  "_089938_",
  "_091041_",
  "_091102_",
  "_092714_",
  "_092715_",
  "_093475_",
  "_093476_",
  "_093477_",
  "_093478_",
  "_093600_",
  "_093601_",
  "_093602_",
  "_093603_",
  "_093604_",
  "_093605_",
  "_093606_",
  "_093609_",
  "_093610_",
  "_093611_",
  "_093612_",
  "_093613_",
  "_093614_",
  "_093615_",
  "_093616_",
  "_093619_",
  "_093620_",
  "_093621_",
  "_093622_",
  "_093623_",
  "_093624_",
  "_093625_",
  "_093626_",
  "_094436_",
  "_094437_",
  "_094438_",
  "rebuffer1072",
  "rebuffer1075",
  "rebuffer1076",
  "rebuffer1077",
  "rebuffer1079",
  "rebuffer1080",
  "rebuffer1081",
  "rebuffer1082",
  "rebuffer1083",
  "rebuffer1449",
  "rebuffer2510",
  "rebuffer2511",
  "rebuffer2512",
  "rebuffer2513",
  "rebuffer3011",
  "remap4320",
]
