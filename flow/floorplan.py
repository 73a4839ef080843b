import math
import os
import re

import openroad
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]
tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


# libraries and netlist
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tcl(f"read_lef {lef}")
tcl("source flow/load.tcl")
tcl(f"read_verilog {build}/1_synth.v")
tcl(f"link_design {env['DESIGN_NAME']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# outline
# the core is a whole number of 2.16 um steps (eight rows, forty sites,
# 45 M4 tracks), so rows, tracks and the macro pins line up at every edge
step = 2.16
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in instances if not inst.getMaster().isBlock())
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                 for inst in macros)
if env.get("CORE_SIZE", "").strip():
    core_width, core_height = (float(value) for value in env["CORE_SIZE"].split())
else:
    utilization = float(env["CORE_UTILIZATION"]) / 100
    aspect = float(env["CORE_ASPECT"])
    core_area = (cell_area + macro_area) / utilization
    core_width = round(math.sqrt(core_area * aspect) / step) * step
    core_height = round(core_width / aspect / step) * step
margin = float(env["CORE_MARGIN"])
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
print(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
print(f"outline {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
print(f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")

tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}} "
    f"-site asap7sc7p5t")
tcl(f"source {env['MAKE_TRACKS_TCL']}")

west = margin
south = margin
east = margin + core_width
north = margin + core_height


def bank_index(inst):
    numbers = re.findall(r"\d+", inst.getName())
    return int(numbers[0]) if numbers else 0


def banks(master_name):
    found = [inst for inst in macros if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: (bank_index(inst), inst.getName()))


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"macro {inst.getName()} {inst.getMaster().getName()} at {x:.3f} {y:.3f} {orient}")


# macros
# fakeram pins sit on the left edge in R0, so a pair faces its shared
# channel as MY (pins east) and R0 (pins west); pairs stand back to back
# with no gap, which leaves no short row between them
# The tile channels are 13.32 um wide, the 9 um of run D2 plus two
# 2.16 um steps. At 9 um one M5 strap pair of the core grid ran 0.04 um
# outside bank 2's pin edge, and after iteration 5 of D2 about 290 of
# the 419 markers were in that channel. Each tile channel now holds one
# strap pair, 4.3 um or more from either bank's pins. The banks move by
# whole 2.16 um steps only: the fakeram pins are 24 nm squares between
# two M5 tracks, and with 12 um channels (run D4) banks 1 and 2 moved by
# 3.0 um, an M5 track then ran over their pins, and the router stopped
# in iteration 0 with DRT-0255 on twelve of their nets.
mask_channel = 12.0
track_m4 = 0.048
tile_channel = 13.32
mask_banks = banks("fakeram_256x128")
tile_banks = banks("fakeram_256x64")
filter_banks = banks("fakeram7_256x32")
if (len(mask_banks), len(tile_banks), len(filter_banks)) != (4, 4, 1):
    raise SystemExit(f"expected 4 mask, 4 tile and 1 filter banks, found "
                     f"{len(mask_banks)}, {len(tile_banks)}, {len(filter_banks)}")

# mask banks along the north edge of the west half, read data pins low
mask_width = um(mask_banks[0].getMaster().getWidth())
mask_height = um(mask_banks[0].getMaster().getHeight())
x = west
for pair in range(2):
    place(mask_banks[2 * pair], x, north - mask_height, "MY")
    x += mask_width + mask_channel
    place(mask_banks[2 * pair + 1], x, north - mask_height, "R0")
    x += mask_width
mask_row_east = x

# tile banks along the south edge of the east half, flipped so that the
# read data pins face the butterflies above
# The flip mirrors the pins in y: in R0 their centres sit 0.060 um plus
# whole 0.048 um M4 pitches above the bank's edge, on the M4 tracks when
# the edge is on a multiple of 0.048 um, but in R180 and MX they are
# 0.060 um below the top edge, half a pitch off. At the core's edge the
# 24 nm pins of all four banks lay between two M4 tracks; bank 3's
# pins had no M3 track over them either, and route D6 left seven of its
# nets open (DRT-0206) and 59 markers at the pin edges of banks 0 and 2.
# Half a track up puts every flipped pin on an M4 track.
tile_width = um(tile_banks[0].getMaster().getWidth())
tile_height = um(tile_banks[0].getMaster().getHeight())
tile_row_width = 4 * tile_width + 2 * tile_channel
tile_south = south + track_m4 / 2
if to_dbu(tile_south + tile_height - 0.060) % to_dbu(track_m4) != to_dbu(0.012):
    raise SystemExit("flipped tile bank pins are off the M4 tracks")
x = east - tile_row_width
tile_row_west = x
for pair in range(2):
    place(tile_banks[2 * pair], x, tile_south, "R180")
    x += tile_width + tile_channel
    place(tile_banks[2 * pair + 1], x, tile_south, "MX")
    x += tile_width

# filter bank in the north-east corner, pins west
filter_bank = filter_banks[0]
filter_width = um(filter_bank.getMaster().getWidth())
filter_height = um(filter_bank.getMaster().getHeight())
place(filter_bank, east - filter_width, north - filter_height, "R0")

print(f"corridor {tile_row_west - mask_row_east:.2f} um between the mask and tile rows")

# pins
# west and east pins go on M4 and north and south pins on M5, on
# alternate tracks; each group is spread evenly over its span
track = 0.048


def bus_bits(name):
    terms = [bterm for bterm in block.getBTerms()
             if re.fullmatch(re.escape(name) + r"(\[\d+\])?", bterm.getName())]
    return sorted(terms, key=lambda bterm: int(re.findall(r"\d+", bterm.getName())[-1])
                  if "[" in bterm.getName() else 0)


def place_pins(names, side, start, end):
    terms = [bterm for name in names for bterm in bus_bits(name)]
    if not terms:
        raise SystemExit(f"no ports match {names}")
    layer = "M4" if side in ("west", "east") else "M5"
    # the deck wants 44 nm along the layer's direction, so each pin runs
    # 96 nm into the die along its track
    size = "0.096 0.024" if layer == "M4" else "0.024 0.096"
    pitch = (end - start) / len(terms)
    if pitch < 2 * track:
        raise SystemExit(f"{len(terms)} pins do not fit {end - start:.1f} um on the {side} edge")
    for number, bterm in enumerate(terms):
        offset = start + (number + 0.5) * pitch
        offset = round((offset - 0.012) / track) * track + 0.012
        if side == "west":
            location = (0.0, offset)
        elif side == "east":
            location = (die_width, offset)
        elif side == "south":
            location = (offset, 0.0)
        else:
            location = (offset, die_height)
        tcl(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} "
            f"-location {{{location[0]:.3f} {location[1]:.3f}}} -pin_size {{{size}}} "
            f"-force_to_die_boundary -placed_status")
    print(f"pins {side} {len(terms)} from {start:.1f} to {end:.1f} um")


# pixel input in lane order from south to north, below the mask row
place_pins(["pix_valid", "pix_data", "pix_row_end", "pix_pattern_end"], "west",
           south + 2.0, north - mask_height - 2.0)

# phase records leave just above the tile banks, moment records above them
east_start = south + tile_height + 2.0
east_end = north - filter_height - 2.0
east_split = east_start + (east_end - east_start) * 0.35
place_pins(["phase_valid", "phase_data", "phase_ready"], "east", east_start, east_split)
place_pins(["mom_valid", "mom_data", "mom_flags", "mom_ready"], "east", east_split, east_end)

# ring between the mask row and the filter bank
place_pins(["ring_clk", "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data"],
           "north", mask_row_east + 4.0, east - filter_width - 4.0)

# clocks, resets and scan west of the tile row, core_clk in the middle
place_pins(["scan_in", "core_rst_n", "ring_rst_n", "core_clk", "scan_en", "scan_out"],
           "south", west + 20.0, tile_row_west - 20.0)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"ports without a pin: {' '.join(unplaced)}")

design.writeDb(f"{build}/2_floorplan.odb")
