# Revision 6.1 on release 6.0's routed base: a tone whose biased exponent leaves -128 to 127 is
# written as singular. Lines as in eco/exercise.changes; names are those of release 6.0's base.
#
# The clamp at the foot of channel N already holds both saturation selects. With pzero low, _04142_
# is low exactly when Eo + bias > 127, and remap12864 (o21ai, _04140_) is high exactly when
# Eo + bias < -128; its B1 input takes ~pzero (net11878) and forces _04140_ high for a zero product,
# which zeroes exponent bits 0 to 6. Bit 7 is nor(pzero, _04138_) at remap13623 in channel S, and the
# singular flag loads pzero, both from net14012 behind rebuffer14460 in the corridor.

# zero_tone = pzero | out of range
# _04140_ is high for a zero product or a sum below -128, and _04142_ is low for a sum above 127, so
# zero_tone = nand(~_04140_, _04142_). Every load of _04140_ but the new inverter moves to zero_tone,
# which then zeroes bits 0 to 6 of the field for each of the three cases. The or2 _36026_ then reads
# zero_tone | _04142_, which is always high. Two nand2 gates share the eight loads and the repeater
# below, within the cell's fanout limit of 8, with the loads of bits 0, 5 and 6, whose base slack is
# least, on the first. Reads _04140_ and _04142_; uses inv1, nand0 and nand1 of module m35, about
# 90 um east of the clamp.
use spare_m35_inv1 as inverter, ~_04140_
use spare_m35_nand0 as zero tone, nand(~_04140_, _04142_)
use spare_m35_nand1 as zero tone, nand(~_04140_, _04142_)
net eco_not_below_nonzero
net eco_zero_tone
net eco_zero_tone_copy
move spare_m35_inv1/A from spare_m35_tie3_net to _04140_
move spare_m35_inv1/Y from - to eco_not_below_nonzero
move spare_m35_nand0/A from spare_m35_tie2_net to eco_not_below_nonzero
move spare_m35_nand0/B from spare_m35_tie2_net to _04142_
move spare_m35_nand0/Y from - to eco_zero_tone
move spare_m35_nand1/A from spare_m35_tie2_net to eco_not_below_nonzero
move spare_m35_nand1/B from spare_m35_tie2_net to _04142_
move spare_m35_nand1/Y from - to eco_zero_tone_copy
move _36026_/A from _04140_ to eco_zero_tone
move _36040_/A2 from _04140_ to eco_zero_tone
move remap15088/B1 from _04140_ to eco_zero_tone
move remap15089/B1 from _04140_ to eco_zero_tone
move _36036_/B1 from _04140_ to eco_zero_tone_copy
move remap12895/A2 from _04140_ to eco_zero_tone_copy
move remap12896/A2 from _04140_ to eco_zero_tone_copy
move remap15095/B1 from _04140_ to eco_zero_tone_copy

# the flag and bit 7 in channel S
# Both took pzero from net14012. They take zero_tone instead, carried east along channel N, down the
# corridor and west along channel S, about 2.3 mm, by the buf_4 of module m35 and the buf_4 of module
# m23 in the corridor. Bit 7 then reads nor(zero_tone, _04138_). rebuffer14460, the base's repeater of
# pzero on that route, keeps driving net14012, which has no load left.
use spare_m35_buf as repeater of zero_tone, channel N
use spare_m23_buf as repeater of zero_tone, corridor
net eco_zero_tone_corridor
net eco_zero_tone_south
move spare_m35_buf/A from spare_m35_tie4_net to eco_zero_tone_copy
move spare_m35_buf/X from - to eco_zero_tone_corridor
move spare_m23_buf/A from spare_m23_tie4_net to eco_zero_tone_corridor
move spare_m23_buf/X from - to eco_zero_tone_south
move u_datapath.u_packer.singular$_DFF_PP0_/D from net14012 to eco_zero_tone_south
move remap13623/A from net14012 to eco_zero_tone_south
