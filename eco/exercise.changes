# Function-neutral change on the base with spare modules. Each line is one of
#   use SPARE as ROLE                       a spare cell takes a function ("copy of REGISTER" is checked)
#   net NAME                                a new net, driven by a spare output
#   move CELL/PIN from NET to NET           a pin leaves one net and joins another ("-" for none)
# Names are spelled as in the netlist and the chain list, without escapes, and are those of the
# routed base that the stage starts from.

# copy of the packer's singular flag
# The copy loads at the same edges from the same data as its original: the spare gate takes the
# enable of the packer's stage 2 gate and the spare flip-flop the original's data net. Its reset
# (the functional reset tree) and its scan enables are wired in the base. It takes two of the
# original's four logic loads, those nearest to module m10. Its data and scan inputs hold at the
# fast corner without the module's delay cell. The module's flop1 stays tied but is clocked with it.
use spare_m10_gate as copy of u_datapath.u_packer.u_stage2_gate.u_cell
use spare_m10_flop0 as copy of u_datapath.u_packer.singular$_DFF_PP0_
net eco_singular_copy
move spare_m10_gate/GATE from spare_m10_tie0_net to net14043
move spare_m10_flop0/D from spare_m10_tie0_net to net9262
move spare_m10_flop0/Q from - to eco_singular_copy
move _64479_/B1 from u_datapath.u_packer.singular to eco_singular_copy
move _34579_/A1 from u_datapath.u_packer.singular to eco_singular_copy

# scan stitching of the copy
# Chain 7 runs exponent_q[6], singular, exponent_q[7]. The copy joins it behind its original, so
# chain 7 grows to 836 flops against 835 on the others.
move spare_m10_flop0/SCD from spare_m10_tie0_net to u_datapath.u_packer.singular
move u_datapath.u_packer.exponent_q[7]$_DFF_P_/SCD from u_datapath.u_packer.singular to eco_singular_copy

# inverter pair on a net with slack
# _20898_ (nor2 _52781_ to two loads) has 2.3 ns of setup slack at the slow corner at 130 MHz.
# Its loads move behind inv0 and inv1 of module m74, which stands beside it.
use spare_m74_inv0 as inverter, first of a pair
use spare_m74_inv1 as inverter, second of a pair
net eco_rebuffer_inner
net eco_rebuffer_outer
move spare_m74_inv0/A from spare_m74_tie0_net to _20898_
move spare_m74_inv0/Y from - to eco_rebuffer_inner
move spare_m74_inv1/A from spare_m74_tie3_net to eco_rebuffer_inner
move spare_m74_inv1/Y from - to eco_rebuffer_outer
move _52783_/B1 from _20898_ to eco_rebuffer_outer
move _52782_/B1 from _20898_ to eco_rebuffer_outer
