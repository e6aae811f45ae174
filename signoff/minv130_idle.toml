# Every check of minv130.toml, with the power check on the read-port bench's idle run (the block after a
# packet, clock running, no traffic) and the idle goal. The read-port bench is the design's bench, because
# [power] names only a run of that bench; its test=throughput run gives the bench figures of the locked
# throughput goals, and the locked bench runs as an extra bench.
name = "minv130-idle"
include = "signoff/minv130.limits.toml"
design = "signoff/minv130_read_bench.json"

# the flow's build folder; -D build=FOLDER judges a copy of its results
[vars]
build = "build/flow"

[files]
synth = "$build/synth/minv_synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/minv.gds"

[[mode]]
name = "func"
sdc = ["constraints/minv130_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/minv130_bist.sdc"]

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

# the deck's extra rules add about 27 minutes at this size and a release of over 10,000 cells leaves
# them out, so they run in a configuration of their own (minv_drc_extra.toml, runs/08-closure.rst)
[decks]
extra_rules = false

# the locked bench, as in minv130.toml
[[extra_bench]]
top = "minv_tb"
files = ["tb/minv_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=config +seed=1", "+test=config +seed=2", "+test=edge", "+test=gaps +seed=1",
  "+test=gaps +seed=2", "+test=malformed", "+test=readport", "+test=bist", "+test=reset"]

# the read-port bench's runs that the design's bench leaves out
[[extra_bench]]
top = "minv_read_tb"
files = ["tests/power/minv_read_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hold_write +seed=1", "+test=hold_write +seed=2", "+test=half_change", "+test=reset_hold",
  "+test=bist_hold", "+test=bist_switch", "+test=bist_first", "+test=bist_portb", "+test=join_edge",
  "+test=reset_edge", "+test=bist_edge", "+test=reset_flight", "+test=bist_flight", "+test=bist_reset",
  "+test=bist_reset_change"]

# the idle bench without its wake runs, as in minv130.toml
[[extra_bench]]
top = "minv_idle_tb"
files = ["tests/idle/minv_idle_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=phases", "+test=last_tone", "+test=reset_mid +seed=1", "+test=reset_mid +seed=2",
  "+test=first_after", "+test=config_bias", "+test=config_bank", "+test=config_tones"]

# idle window of the read-port bench's test=idle
[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"

# idle at the typical corner
[[goal]]
figure = "power_mw"
max = 10
