#!/usr/bin/env python3
"""Bad-input DEFs for the floorplan check"""

import math
import pathlib
import sys

SITE_WIDTH = 54
ROW_HEIGHT = 270
GRID = 2160
MARGIN = 2160
HALO = 2160
CHANNEL = 16200
BAND = 10800
CHAINS = 16
CHAIN_LENGTH = 2

BANK = ("fakeram_256x128", 16720, 84000)
ACCUM = ("fakeram_256x64", 16720, 42000)
PHASE = ("fakeram7_256x32", 8360, 42000)
FLOP = ("SDFHx1_ASAP7_75t", 1350, 270)
TAP = ("TAPCELL_ASAP7_75t_L", 108, 270)


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


def snap_down(value, grid):
    return int(value // grid) * grid


def floorplan(utilization_pct=46, slvt_chains=4, lengths=None):
    lengths = lengths or [CHAIN_LENGTH] * CHAINS

    # Core height
    # The check takes the core from the rows, so one row at the bottom holds
    # the flops and one at the top closes the core. The centre band is
    # narrower than in the real floorplan, because a die this small at 46%
    # has no room for the full one.
    core_height = snap_up(2 * (ROW_HEIGHT + HALO + BANK[2]) + BAND, GRID)

    # Core width from the utilization
    macro_area = 8 * BANK[1] * BANK[2] + ACCUM[1] * ACCUM[2] + PHASE[1] * PHASE[2]
    cell_area = sum(lengths) * FLOP[1] * FLOP[2] + 4 * TAP[1] * TAP[2]
    core_area = (macro_area + cell_area) / (utilization_pct / 100.0)
    core_width = snap_down(core_area / core_height, GRID)
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN
    centre_x = die_width // 2
    centre_y = die_height // 2

    components = []
    pins = []
    nets = []

    # Macros
    pair_width = 2 * BANK[1] + CHANNEL
    edge_gap = (core_width - 2 * pair_width) // 4
    if edge_gap < ACCUM[1] // 2 + HALO:
        raise SystemExit("core too narrow for the middle macro column")
    for bank in range(8):
        pair = bank // 2
        north = pair < 2
        west = pair % 2 == 0
        if west:
            pair_x = MARGIN + edge_gap
        else:
            pair_x = MARGIN + core_width - edge_gap - pair_width
        if north:
            y = centre_y + BAND // 2
        else:
            y = centre_y - BAND // 2 - BANK[2]
        if bank % 2 == 0:
            x = pair_x
            orientation = "S" if north else "FN"
        else:
            x = pair_x + BANK[1] + CHANNEL
            orientation = "FS" if north else "N"
        components.append(f"- u_bank_ram\\[{bank}\\]/u_macro {BANK[0]} + FIXED ( {x} {y} ) {orientation} ;")
    column_x = centre_x - ACCUM[1] // 2
    top_y = centre_y - BAND // 2
    components.append(f"- u_accum_ram/u_macro {ACCUM[0]} + FIXED ( {column_x} {top_y - ACCUM[2]} ) N ;")
    components.append(f"- u_phase_ram/u_macro {PHASE[0]} + FIXED ( {column_x} {top_y - 2 * ACCUM[2]} ) N ;")

    # Rows and taps
    sites = core_width // SITE_WIDTH
    top_row_y = MARGIN + core_height - ROW_HEIGHT
    rows = [
        f"ROW ROW_0 asap7sc7p5t {MARGIN} {MARGIN} N DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;",
        f"ROW ROW_1 asap7sc7p5t {MARGIN} {top_row_y} FS DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;",
    ]
    for index, (y, orientation) in enumerate([(MARGIN, "N"), (top_row_y, "FS")]):
        components.append(f"- tap_{index}_west {TAP[0]} + FIXED ( {MARGIN} {y} ) {orientation} ;")
        components.append(f"- tap_{index}_east {TAP[0]} + FIXED ( {MARGIN + core_width - TAP[1]} {y} ) {orientation} ;")

    # Scan chains
    # Each chain sits in its own strip of the bottom row, between its scan pins
    # as the floorplan stage places them. SLVT flops fill the first chains.
    strip = core_width / CHAINS
    clock_loads = []
    for chain, length in enumerate(lengths):
        strip_x = MARGIN + chain * strip
        flop_x = snap_up(strip_x + TAP[1], SITE_WIDTH) + SITE_WIDTH
        vt = "SL" if chain < slvt_chains else "L"
        names = [f"chain{chain}_flop{index}" for index in range(length)]
        for index, name in enumerate(names):
            x = flop_x + index * FLOP[1]
            components.append(f"- {name} {FLOP[0]}_{vt} + PLACED ( {x} {MARGIN} ) N ;")
        clock_loads += names

        pin_x = round(strip_x + strip / 2)
        pins.append(south_pin(f"scan_in[{chain}]", "INPUT", pin_x - 600))
        pins.append(south_pin(f"scan_out[{chain}]", "OUTPUT", pin_x + 600))
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {names[0]} SI ) + USE SCAN ;")
        for index in range(length - 1):
            nets.append(f"- {names[index]}_q ( {names[index]} QN ) ( {names[index + 1]} SI ) + USE SCAN ;")
        nets.append(f"- scan_out[{chain}] ( {names[-1]} QN ) ( PIN scan_out[{chain}] ) + USE SCAN ;")

    # Clock, scan enable and stream handshakes
    pins.append(south_pin("clk", "INPUT", centre_x, "CLOCK"))
    pins.append(south_pin("scan_en", "INPUT", centre_x + 1500))
    pins.append(side_pin("s_axis_tvalid", "INPUT", 120, centre_y))
    pins.append(side_pin("m_axis_tvalid", "OUTPUT", die_width - 120, centre_y))
    nets.append("- clk ( PIN clk )" + "".join(f"\n  ( {name} CLK )" for name in clock_loads) + " + USE CLOCK ;")
    nets.append("- scan_en ( PIN scan_en )" + "".join(f"\n  ( {name} SE )" for name in clock_loads) + " + USE SCAN ;")
    nets.append("- s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;")
    nets.append("- m_axis_tvalid ( PIN m_axis_tvalid ) + USE SIGNAL ;")

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN pga ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"PINS {len(pins)} ;",
        *pins,
        "END PINS",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "END DESIGN",
    ]
    return "\n".join(lines) + "\n"


def south_pin(name, direction, x, use="SIGNAL"):
    return (f"- {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
            f"  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( {x} 120 ) N ;")


def side_pin(name, direction, x, y):
    return (f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( {x} {y} ) N ;")


CASES = {
    "floorplan_utilization.def": floorplan(utilization_pct=36),
    "floorplan_slvt.def": floorplan(slvt_chains=6),
    "floorplan_scan_balance.def": floorplan(lengths=[CHAIN_LENGTH] * (CHAINS - 1) + [CHAIN_LENGTH + 1]),
}

if __name__ == "__main__":
    if len(sys.argv) > 1:
        folder = pathlib.Path(sys.argv[1])
    else:
        folder = pathlib.Path(__file__).resolve().parent
    for name, text in CASES.items():
        header = "# Generated by tests/cases/gen_floorplan_cases.py, do not edit\n"
        (folder / name).write_text(header + text)
