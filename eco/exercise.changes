# Function-neutral change on the base with spare modules. Each line is one of
#   use SPARE as ROLE                       a spare cell takes a function ("copy of REGISTER" is checked)
#   net NAME                                a new net, driven by a spare output
#   move CELL/PIN from NET to NET           a pin leaves one net and joins another ("-" for none)
# Names are spelled as in the netlist and the chain list, without escapes, and are those of the
# routed base that the stage starts from.

# copy of the packer's singular flag
# The copy loads at the same edges from the same data as its original: the spare gate of module m22,
# beside the flag's loads, takes the enable of the packer's stage 2 gate (its south copy, which clocks
# the original), and the spare flip-flop the original's data net in place of its own Q_N. Its output
# net stays on its chain, to the scan input of the flop after it, and takes the two of the original's
# four logic loads that lie farthest from the original. The module's flop1 is clocked with it, so its
# data moves from its Q_N to its own output and it holds instead of toggling.
use spare_m22_gate as copy of u_datapath.u_packer.u_stage2_gate.u_cell_south
use spare_m22_flop0 as copy of u_datapath.u_packer.singular$_DFF_PP0_
use spare_m22_flop1 as holding flip-flop
move spare_m22_gate/GATE from test_mode_tree_0_net to net14793
move spare_m22_flop0/D from spare_m22_flop0_toggle to net16177
move spare_m22_flop1/D from spare_m22_flop1_toggle to spare_m22_flop1_scan_q
move _33549_/A from u_datapath.u_packer.singular to spare_m22_flop0_scan_q
move _33547_/B from u_datapath.u_packer.singular to spare_m22_flop0_scan_q

# inverter pair on a net with slack
# The data of phase_hot[21] (_31557_, from _63376_ to the register and an and2) has over 5 ns of setup
# slack at the slow corner at 130 MHz. The register's input moves behind inv0 and inv1 of module m59,
# which stands beside it.
use spare_m59_inv0 as inverter, first of a pair
use spare_m59_inv1 as inverter, second of a pair
net eco_rebuffer_inner
net eco_rebuffer_outer
move spare_m59_inv0/A from spare_m59_tie0_net to _31557_
move spare_m59_inv0/Y from - to eco_rebuffer_inner
move spare_m59_inv1/A from spare_m59_tie3_net to eco_rebuffer_inner
move spare_m59_inv1/Y from - to eco_rebuffer_outer
move u_datapath.phase_hot[21]$_DFF_P_/D from _31557_ to eco_rebuffer_outer
