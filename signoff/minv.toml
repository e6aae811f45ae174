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

# the deck's extra rules add about 27 minutes at this size and a release of over 10,000 cells leaves
# them out, so they run in a configuration of their own (minv_drc_extra.toml, runs/08-closure.rst)
[decks]
extra_rules = false

# the project's own bench of the read port and the BIST bus; it counts for coverage and mutants
[[extra_bench]]
top = "minv_read_tb"
files = ["tests/power/minv_read_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hold_write +seed=1", "+test=hold_write +seed=2", "+test=half_change", "+test=reset_hold",
  "+test=bist_hold", "+test=bist_switch", "+test=bist_first", "+test=bist_portb", "+test=join_edge",
  "+test=reset_edge", "+test=bist_edge", "+test=reset_flight", "+test=bist_flight", "+test=bist_reset",
  "+test=bist_reset_change", "+test=idle", "+test=every_cycle"]

# faults of the read rule and the gated BIST bus, each caught by the project's own bench
[[fault]]
patch = "tests/faults/read_register_without_bist.patch"
command = "make bench-read"
says = "FAIL test=bist_portb"

[[fault]]
patch = "tests/faults/bist_enable_gated.patch"
command = "make bench-read"
says = "FAIL test=bist_first"

[[fault]]
patch = "tests/faults/bus_opens_late.patch"
command = "make bench-read"
says = "FAIL test=bist_first"

[[fault]]
patch = "tests/faults/write_mark_from_sequencer.patch"
command = "make bench-read"
says = "FAIL test=hold_write"

[[fault]]
patch = "tests/faults/write_mark_cleared_by_read.patch"
command = "make bench-read"
says = "FAIL test=hold_write"

# The project's own bench of the gated datapath around idle; it counts for coverage and mutants. The
# mutant runs flatten the design, where the wake runs' deposits find no register, so the entry builds
# the bench without tests/idle/minv_idle_deposit.sv and leaves the wake runs to make bench-idle.
[[extra_bench]]
top = "minv_idle_tb"
files = ["tests/idle/minv_idle_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=phases", "+test=last_tone", "+test=reset_mid +seed=1", "+test=reset_mid +seed=2",
  "+test=first_after", "+test=config_bias", "+test=config_bank", "+test=config_tones"]

# faults of the revision 4 gates' timing, each caught by the idle bench
[[fault]]
patch = "tests/faults/lanes_open_in_cycle_3.patch"
command = "make bench-idle"
says = "FAIL test=wake,seed=1"

[[fault]]
patch = "tests/faults/lanes_close_after_stage_2.patch"
command = "make bench-idle"
says = "FAIL test=last_tone"

[[fault]]
patch = "tests/faults/chain_steps_for_entering_tone.patch"
command = "make bench-idle"
says = "FAIL test=last_tone"

[[fault]]
patch = "tests/faults/packer_stage_1_wrong_stage.patch"
command = "make bench-idle"
says = "FAIL test=last_tone"

# faults of the packet boundary, where a register copied along the tone's stages must carry the new
# packet's configuration from its first tone (bias, output half, tone count), caught by the idle bench
[[fault]]
patch = "tests/faults/bias_from_stage_behind.patch"
command = "make bench-idle"
says = "FAIL test=config_bias"

[[fault]]
patch = "tests/faults/half_copy_wrong_stage.patch"
command = "make bench-idle"
says = "FAIL test=config_bank"

[[fault]]
patch = "tests/faults/tone_count_copy_wrong_stage.patch"
command = "make bench-idle"
says = "FAIL test=config_tones"

[[fault]]
patch = "tests/faults/bank_select_ignored.patch"
command = "make bench-idle"
says = "FAIL test=config_bank"

# the clamp of releases up to 6.0 put back into the packer, caught by the design bench
[[fault]]
patch = "tests/faults/clamp_restored.patch"
fails = "bench"

# sustained workload at the typical corner
[[goal]]
figure = "power_mw"
max = 42.5
