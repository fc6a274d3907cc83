#!/usr/bin/env python3
# ============================================================================
# make_bad.py : placed DEF with known floorplan faults
# ============================================================================
"""Writes a small placed DEF in the flow's outline with five planted faults."""

import os
import sys

MACRO_2P = (702.83, 136.97)
MACRO_1P = (416.64, 118.78)


def setting(name):
    return float(os.environ[name])


def main(path):
    die_width, die_height = setting("DIE_WIDTH"), setting("DIE_HEIGHT")
    margin, keepout = setting("CORE_MARGIN"), setting("KEEPOUT_SIZE")
    channel, back_gap = setting("CHANNEL_WIDTH"), setting("BACK_GAP")
    kept_top = die_height - round(setting("STRIP_SHARE") * die_height) - 2 * margin
    width, height = MACRO_2P
    um = 1000

    components = []

    def place(name, master, x, y, orient):
        components.append(f"    - {name} {master} + PLACED ( {round(x * um)} {round(y * um)} ) {orient} ;")

    x0, y0 = keepout + setting("KEEPOUT_GAP"), margin
    pair = 0
    for first in (0, 2):
        for kind in ("victim", "aggr"):
            y = y0 + pair * (2 * height + channel + back_gap)
            prefix = f"g_lane\\[0\\].u_lane.u_buffer.u_{kind}_ram"
            place(f"{prefix}{first}.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", x0, y, "FS")
            place(f"{prefix}{first + 1}.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", x0, y + height + channel, "N")
            pair += 1
    fifo_x = die_width - margin - width
    place("g_lane\\[0\\].u_lane.u_fifo.u_ram.u_macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", fifo_x, margin, "FS")
    # fault: a macro turned by 90 degrees
    place("u_sched.u_table.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          0.75 * die_width - MACRO_1P[1] / 2, kept_top - MACRO_1P[0] - 200, "W")
    place("u_input_reg", "sg13g2_sdfrbpq_1", 1500, 800, "N")
    # fault: a cell inside the keep-out
    place("u_lost_buffer", "sg13g2_buf_1", 100.32, 100.8, "N")
    # fault: a flop left without its scan twin
    place("u_plain_flop", "sg13g2_dfrbpq_1", 1600, 800, "N")

    pins = []

    def pin(name, layer, x, y):
        pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                    f"      + PORT + LAYER {layer} ( -100 -100 ) ( 100 100 ) + FIXED ( {round(x * um)} {round(y * um)} ) N ;")

    west = []
    for lane in (0,):
        west += [f"smp_data[{64 * lane + bit}]" for bit in range(64)]
        west += [f"smp_carrier[{2 * lane + bit}]" for bit in range(2)]
        west += [f"smp_valid[{lane}]", f"smp_frame[{lane}]"]
        west += [f"smp_clip[{2 * lane + bit}]" for bit in range(2)]
    low, high = setting("WEST_PIN_LOW"), setting("WEST_PIN_HIGH")
    for index, name in enumerate(west):
        y = low + index * (high - low) / (len(west) - 1)
        if index == 0:
            # fault: a sample input on the east edge
            pin(name, "Metal3", die_width, y)
        else:
            pin(name, "Metal3", 0, y)
    for lane in (0,):
        soft = [f"soft_data[{30 * lane + bit}]" for bit in range(30)]
        soft += [f"soft_carrier[{2 * lane + bit}]" for bit in range(2)] + [f"soft_last[{lane}]", f"soft_valid[{lane}]"]
        base = margin + height + 10
        for index, name in enumerate(soft):
            pin(name, "Metal3", die_width, base + 4 * index)
    north = [f"mac_data[{bit}]" for bit in range(32)] + ["mac_valid", "mac_ready", "reg_req", "reg_we"]
    north += [f"reg_addr[{bit}]" for bit in range(8)] + [f"reg_wdata[{bit}]" for bit in range(16)]
    north += [f"reg_rdata[{bit}]" for bit in range(16)] + ["reg_ack"]
    left, right = setting("NORTH_PIN_LEFT"), setting("NORTH_PIN_RIGHT")
    for index, name in enumerate(north):
        pin(name, "Metal2", left + index * (right - left) / (len(north) - 1), die_height)
    south = ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "test_mode", "scan_en"]
    south += [f"scan_in[{bit}]" for bit in range(16)] + [f"scan_out[{bit}]" for bit in range(16)]
    left, right = setting("SOUTH_PIN_LEFT"), setting("SOUTH_PIN_RIGHT")
    for index, name in enumerate(south):
        pin(name, "Metal2", left + index * (right - left) / (len(south) - 1), 0)
    for net in ("VDD", "VSS"):
        pins.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                    f"      + PORT + LAYER TopMetal1 ( -1100 -1000 ) ( 1100 1000 ) + FIXED ( 500000 1000000 ) N ;")

    k = round(keepout * um)
    blockages = [f"    - LAYER {layer} RECT ( 0 0 ) ( {k} {k} ) ;" for layer in ("Metal1", "Metal2", "Metal3", "Metal4")]
    blockages.append(f"    - PLACEMENT RECT ( 0 0 ) ( {k} {k} ) ;")

    nets = ["    - scan_en ( PIN scan_en ) ( u_input_reg SCE ) + USE SIGNAL ;"]
    # fault: a supply strap on TopMetal2
    special = ["    - VDD ( * VDD ) + USE POWER",
               "      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 400000 20000 ) ( 400000 900000 ) ;"]

    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN cci_top ;\n")
        out.write(f"UNITS DISTANCE MICRONS {um} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {round(die_width * um)} {round(die_height * um)} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        out.write(f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages) + "\nEND BLOCKAGES\n")
        out.write("SPECIALNETS 1 ;\n" + "\n".join(special) + "\nEND SPECIALNETS\n")
        out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main(sys.argv[1])
