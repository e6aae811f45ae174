#!/usr/bin/env python3
# writes the spare check's bad case: a DEF layout and its spare list, into the folder given
import os
import sys

# module rows from the lower left corner: role, master, width (um)
ROWS = [
    [("flop0", "sg13g2_sdfrbp_1", 18.24), ("tie0", "sg13g2_tielo", 1.92), ("gate", "sg13g2_slgcp_1", 8.16),
     ("inv0", "sg13g2_inv_2", 1.92), ("diode0", "sg13g2_antennanp", 1.44)],
    [("flop1", "sg13g2_sdfrbp_1", 18.24), ("tie1", "sg13g2_tielo", 1.92), ("mux", "sg13g2_mux2_2", 5.28),
     ("aoi", "sg13g2_a21oi_2", 3.84), ("tie2", "sg13g2_tielo", 1.92)],
    [("nand0", "sg13g2_nand2_2", 2.88), ("nand1", "sg13g2_nand2_2", 2.88), ("nor0", "sg13g2_nor2_2", 2.88),
     ("nor1", "sg13g2_nor2_2", 2.88), ("tie3", "sg13g2_tielo", 1.92), ("inv1", "sg13g2_inv_2", 1.92),
     ("and", "sg13g2_and2_2", 2.88), ("xor", "sg13g2_xor2_1", 3.84), ("tie4", "sg13g2_tielo", 1.92),
     ("oai", "sg13g2_o21ai_1", 2.40), ("buf", "sg13g2_buf_4", 3.84), ("delay", "sg13g2_dlygate4sd2_1", 3.84),
     ("diode1", "sg13g2_antennanp", 1.44)],
]
TIES = {
    "tie0": "inv0/A",
    "tie1": "mux/A0 mux/A1 mux/S aoi/A1 aoi/A2 aoi/B1",
    "tie2": "nand0/A nand0/B nand1/A nand1/B nor0/A nor0/B nor1/A nor1/B",
    "tie3": "inv1/A and/A and/B xor/A xor/B",
    "tie4": "oai/A1 oai/A2 oai/B1 buf/A delay/A",
}
INPUT_BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
OUTPUT_BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# m01 lacks nand1, and m02 stands in the gap between the macro rows' backs
MODULES = [(300.0, 1000.0, ()), (600.0, 400.0, ("nand1",)), (500.0, 756.0, ())]

# logic flip-flops: u_datapath.far_q lies far from every module
FLOPS = [("u_datapath.lane_q\\[%d\\]" % index, 320.0 + 20 * index, 1030.0) for index in range(4)]
FLOPS += [("u_output_banks.dout_q\\[%d\\]" % index, 620.0 + 20 * index, 430.0) for index in range(4)]
FLOPS += [("u_sequencer.state_q", 330.0, 990.0), ("u_datapath.far_q", 2000.0, 1200.0),
          ("u_datapath.gap_q", 520.0, 800.0)]

# Spare flip-flops: m00's flop0 takes its data from a tie and its flop1 stands on chain 1, which
# runs through channel S; m01's gate opens on a tie and its flop0 takes its scan enable from the
# reset; m02's flop1 is on no chain. m02's gate reaches test_mode through a buffer.
CHAINS = [
    ["u_datapath.lane_q[%d]" % index for index in range(4)] + ["u_sequencer.state_q", "u_datapath.far_q",
                                                               "spare_m00_flop0 spare"],
    ["u_output_banks.dout_q[%d]" % index for index in range(4)] + ["spare_m01_flop0 spare", "spare_m01_flop1 spare",
                                                                   "spare_m00_flop1 spare"],
    ["u_datapath.gap_q", "spare_m02_flop0 spare"],
]


def dbu(value):
    return int(round(value * 1000))


def main():
    out = sys.argv[1]
    components = [
        ("u_in_bank0", INPUT_BANK, 10.50, 1431.02, "N"), ("u_in_bank2", INPUT_BANK, 10.50, 785.72, "FS"),
        ("u_out_bank0", OUTPUT_BANK, 10.16, 525.95, "N"), ("u_out_bank2", OUTPUT_BANK, 10.16, 11.34, "FS"),
        ("tie_lo_0", "sg13g2_tielo", 700.0, 1100.0, "N"), ("test_mode_tree_0", "sg13g2_buf_2", 520.0, 900.0, "N"),
    ]
    components += [(name, "sg13g2_sdfrbpq_1", x, y, "N") for name, x, y in FLOPS]
    nets = {"clk": [("PIN", "clk")], "scan_en": [("PIN", "scan_en")], "rst_n": [("PIN", "rst_n")],
            "test_mode": [("PIN", "test_mode"), ("test_mode_tree_0", "A")], "test_mode_leaf": [("test_mode_tree_0", "X")]}
    for name, x, y in FLOPS:
        nets["clk"].append((name, "CLK"))
        nets["scan_en"].append((name, "SCE"))
        nets["rst_n"].append((name, "RESET_B"))
    # nine tied pins on one tie cell
    nets["tie_lo_0_net"] = [("tie_lo_0", "L_LO")] + [(name, "SCD") for name, x, y in FLOPS[:9]]

    spares = []
    for module, (x0, y0, missing) in enumerate(MODULES):
        prefix = "spare_m%02d_" % module
        for row, cells in enumerate(ROWS):
            x = x0
            for role, master, width in cells:
                if role not in missing:
                    components.append((prefix + role, master, x, y0 + 3.78 * row, "N"))
                    spares.append("%s%s %s %.2f %.2f m%02d" % (prefix, role, master, x, y0 + 3.78 * row, module))
                x += width
        nets["clk"].append((prefix + "gate", "CLK"))
        nets["scan_en"].append((prefix + "gate", "SCE"))
        nets["rst_n" if module == 1 else "scan_en"].append((prefix + "flop0", "SCE"))
        nets["scan_en"].append((prefix + "flop1", "SCE"))
        nets["rst_n"] += [(prefix + "flop0", "RESET_B"), (prefix + "flop1", "RESET_B")]
        nets[prefix + "clock"] = [(prefix + "gate", "GCLK"), (prefix + "flop0", "CLK"), (prefix + "flop1", "CLK")]
        for tie, pins in TIES.items():
            nets[prefix + tie + "_net"] = [(prefix + tie, "L_LO")] + [
                (prefix + pin.split("/")[0], pin.split("/")[1]) for pin in pins.split()
                if pin.split("/")[0] not in missing]
        for flop in ("flop0", "flop1"):
            nets[prefix + flop + "_toggle"] = [(prefix + flop, "Q_N")] + ([] if (module, flop) == (0, "flop0") else
                                                                          [(prefix + flop, "D")])
        nets[prefix + "tie0_net"] += [(prefix + "flop0", "D")] if module == 0 else []
        gate = (prefix + "gate", "GATE")
        nets[{0: "test_mode", 1: prefix + "tie0_net", 2: "test_mode_leaf"}[module]].append(gate)

    blockages = [(1639.20, 0.0, 2341.92, 548.10), (10.08, 745.72, 1411.25, 785.72)]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN minv ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2341920 1561140 ) ;",
             "COMPONENTS %d ;" % len(components)]
    lines += ["    - %s %s + %s ( %d %d ) %s ;" % (name, master, "FIXED" if master.startswith("RM_") else "PLACED",
                                                 dbu(x), dbu(y), orient)
              for name, master, x, y, orient in components]
    lines += ["END COMPONENTS", "BLOCKAGES %d ;" % len(blockages)]
    lines += ["    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in box) for box in blockages]
    lines += ["END BLOCKAGES", "NETS %d ;" % len(nets)]
    lines += ["    - %s %s + USE SIGNAL ;" % (net, " ".join("( %s %s )" % pin for pin in pins))
              for net, pins in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    with open(os.path.join(out, "spares_bad.def"), "w") as layout:
        layout.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "spares_bad.txt"), "w") as listing:
        listing.write("\n".join(["# instance cell x y module"] + sorted(spares)) + "\n")
    with open(os.path.join(out, "spares_bad_chains.txt"), "w") as listing:
        for chain, flops in enumerate(CHAINS):
            listing.write("chain %d scan_in[%d] scan_out[%d] %d\n" % (chain, chain, chain, len(flops)))
            listing.write("".join("  %s\n" % flop for flop in flops))


if __name__ == "__main__":
    main()
