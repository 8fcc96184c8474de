# the trellis's finish strobe is raised one cycle later: a spare flop on the trellis's gated clock
# takes the last word's condition and drives finish's D, with finish's reset in place of its tiehi
add finish_pending flop near u_trellis/finish$_DFF_PN0_/D clock u_trellis/finish$_DFF_PN0_/CLK
join u_trellis/finish$_DFF_PN0_/D finish_pending/D
join finish_pending/Q u_trellis/finish$_DFF_PN0_/D
join u_trellis/finish$_DFF_PN0_/RESET_B finish_pending/RESET_B
