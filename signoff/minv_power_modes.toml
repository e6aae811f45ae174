# Power of the routed layout on two workloads of the project's own bench, for the power check alone
# (run with its own --out): the block idle after a packet (-D run=idle -D window=idle) and the
# equalizer giving a new address in every cycle (-D run=every_cycle -D window=every). Everything
# but the design's bench and [power] is as in minv.toml, which the lock keeps from being overridden.
# a variant of minv for each workload, so that rows of signoff/pending can name one of them
name = "minv-$run"
include = "signoff/minv.limits.toml"
design = "signoff/minv_read_bench.json"

# the flow's build folder; -D build=FOLDER judges a copy of its results
[vars]
build = "build/flow"
run = "idle"
window = "idle"

[files]
synth = "$build/synth/minv_synth.v"
def = "$build/layout/final.def"
gds = "$build/layout/minv.gds"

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

# the deck's extra rules add about 27 minutes at this size and a release of over 10,000 cells leaves
# them out, so they run in a configuration of their own (minv_drc_extra.toml, runs/08-closure.rst)
[decks]
extra_rules = false

[power]
workload = "test=$run"
from_ns = "${window}_from_ns"
to_ns = "${window}_to_ns"
