# A configuration for one run of the drc check with the kit's density rules on (run with its own --out).
# Everything but [decks] is as in minv.toml; the lock lets no included file override another, so
# this copy stands beside it and changes only density. The block carries no fill, so the run fails on
# the density minimums: its figures are for the chip's fill (doc/integration.rst, Fill and density).
name = "minv"
include = "signoff/minv.limits.toml"
design = "design.json"

# the flow's build folder; -D build=FOLDER judges a copy of its results
[vars]
build = "build/flow"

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

# the kit's density rules, which the main configuration leaves out since the block has no fill
[decks]
density = true
