"""Pad order of each side of Kakamega-IFP."""


def bus(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}_{bit}" for bit in range(first, last + step, step)]


# West and east from the south, south and north from the west
SIDES = {
    "west": (["vdd_west_0", "vss_west_0"] + bus("in_data", 0, 7)
             + ["iovdd_west", "iovss_west", "in_clk", "in_valid"] + bus("in_tag", 0, 2)
             + bus("in_data", 8, 11) + ["vdd_west_1", "vss_west_1"] + bus("in_data", 12, 15)),
    "south": (["clk", "iovdd_south", "iovss_south", "test_mode", "scan_en"]
              + bus("scan_in", 0, 3) + bus("scan_out", 0, 3) + ["bist_pass", "bist_fail"]),
    "east": (["vdd_east_0", "vss_east_0", "iovdd_east"] + bus("out_data", 0, 7)
             + ["out_valid", "out_clk", "out_last"] + bus("out_data", 8, 15)
             + ["iovss_east", "vdd_east_1", "vss_east_1"]),
    "north": ["rst_n", "sweep", "iovdd_north", "vdd_north", "vss_north", "fringe", "iovss_north"],
}

PAD_COUNT = 74


def instance(pad):
    return f"u_pad_{pad}"


def core_supply_pads(net):
    prefix = {"VDD": "vdd_", "VSS": "vss_"}[net]
    return [instance(pad) for pads in SIDES.values() for pad in pads if pad.startswith(prefix)]
