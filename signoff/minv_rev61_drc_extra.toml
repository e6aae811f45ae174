# A configuration for one run of the drc check with the kit's extra rules on the patched layout (run with
# its own --out). Everything but [decks], the fault and the goals is as in minv_rev61.toml.
name = "minv_rev61"
include = "signoff/minv.limits.toml"
design = "design_rev61.json"

# Revision 6.1: the metal-only change of make change-layout in build, judged against release 6.0's
# routed base in base, and the patched RTL's reference netlist in change. -D build=FOLDER, -D base=FOLDER
# and -D change=FOLDER judge copies of them.
[vars]
build = "build/rev61/layout"
base = "build/release-6.0/build/flow"
change = "build/rev61"

[files]
synth = "$change/synth/minv_synth.v"
def = "$build/minv.def"
gds = "$build/minv.gds"

# The change rewires spares on Metal1 to Metal5 and their vias. Every cell keeps its master and place
# (fillers too), the clock tree its cells and sinks, and the ports, outline and TopMetal1 grid stay as
# they are. The logic kind is left out, because the change gives registers of the start new next-state
# functions, which that kind refuses; equiv and rtl prove the function against the patched RTL instead.
[frozen]
start = "$base/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "revision 6.1 is a metal-only change on release 6.0's base"

[[mode]]
name = "func"
sdc = ["constraints/minv_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/minv_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/minv_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "an outside pin, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, so the tester drives every reset directly"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# the kit's view in libs.ref: the flow platform's copy gives A_DOUT a max_capacitance of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the deck's extra rules, which the main configuration leaves out at this size
[decks]
extra_rules = true

# the project's own bench of the read port and the BIST bus; it counts for coverage and mutants
[[extra_bench]]
top = "minv_read_tb"
files = ["tests/power/minv_read_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hold_write +seed=1", "+test=hold_write +seed=2", "+test=half_change", "+test=reset_hold",
  "+test=bist_hold", "+test=bist_switch", "+test=bist_first", "+test=bist_portb", "+test=join_edge",
  "+test=reset_edge", "+test=bist_edge", "+test=reset_flight", "+test=bist_flight", "+test=idle",
  "+test=every_cycle"]

# The project's own bench of the gated datapath around idle; it counts for coverage and mutants. The
# mutant runs flatten the design, where the wake runs' deposits find no register, so the entry builds
# the bench without tests/idle/minv_idle_deposit.sv and leaves the wake runs to make bench-idle.
[[extra_bench]]
top = "minv_idle_tb"
files = ["tests/idle/minv_idle_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=phases", "+test=last_tone", "+test=reset_mid +seed=1", "+test=reset_mid +seed=2",
  "+test=first_after", "+test=config_bias", "+test=config_bank", "+test=config_tones"]
