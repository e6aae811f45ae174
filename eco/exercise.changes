# Function-neutral change on the base with spare modules. Each line is one of
#   use SPARE as ROLE                       a spare cell takes a function ("copy of REGISTER" is checked)
#   net NAME                                a new net, driven by a spare output
#   move CELL/PIN from NET to NET           a pin leaves one net and joins another ("-" for none)
# Names are spelled as in the netlist and the chain list, without escapes, and are those of the
# routed base that the stage starts from.

# copy of the packer's singular flag
# The copy loads at the same edges from the same data as its original: the spare gate takes the
# enable of the packer's stage 2 gate (its south copy, which clocks the original) and the spare
# flip-flop the original's data net. Its reset (the functional reset tree) and its scan enables are
# wired in the base. It takes the two of the original's four logic loads that lie farthest from the
# original, both beside module m14. Its data and scan inputs hold at the fast corner without the
# module's delay cell. The module's flop1 stays tied but is clocked with it.
use spare_m14_gate as copy of u_datapath.u_packer.u_stage2_gate.u_cell_south
use spare_m14_flop0 as copy of u_datapath.u_packer.singular$_DFF_PP0_
net eco_singular_copy
move spare_m14_gate/GATE from spare_m14_tie0_net to net13753
move spare_m14_flop0/D from spare_m14_tie0_net to net14012
move spare_m14_flop0/Q from - to eco_singular_copy
move _34500_/A from u_datapath.u_packer.singular to eco_singular_copy
move _34496_/A from u_datapath.u_packer.singular to eco_singular_copy

# scan stitching of the copy
# The original is on chain 0, one of the two chains of 836 flops, so a copy behind it would make
# chain 0 837 flops long against 835. The nearest chain of 835 is chain 5, whose BIST bus copies
# stand in the corridor about 800 um east along channel S. The copy joins it between the copies of
# source[11] and source[10], so chain 5 grows to 836. The chains north of the macro rows are nearer,
# but a route to them passes the macros' east ends (about 2 mm) and breaks the kit's slew and
# capacitance limits.
move spare_m14_flop0/SCD from spare_m14_tie0_net to u_bist.source[11]$_DFF_PP0__clone1_Q_1_net
move u_bist.source[10]$_DFF_PP0__clone1/SCD from u_bist.source[11]$_DFF_PP0__clone1_Q_1_net to eco_singular_copy

# inverter pair on a net with slack
# _22276_ (nor2 _54159_ to two loads) has 2.3 ns of setup slack at the slow corner at 130 MHz.
# Its loads move behind inv0 and inv1 of module m42, which stands beside it.
use spare_m42_inv0 as inverter, first of a pair
use spare_m42_inv1 as inverter, second of a pair
net eco_rebuffer_inner
net eco_rebuffer_outer
move spare_m42_inv0/A from spare_m42_tie0_net to _22276_
move spare_m42_inv0/Y from - to eco_rebuffer_inner
move spare_m42_inv1/A from spare_m42_tie3_net to eco_rebuffer_inner
move spare_m42_inv1/Y from - to eco_rebuffer_outer
move _54202_/A from _22276_ to eco_rebuffer_outer
move _54160_/B1 from _22276_ to eco_rebuffer_outer
