from pathlib import Path

WIDTH = 230.472
HEIGHT = 456.84
FOLDER = Path(__file__).parent

# Ports of ports.v, at the edges and heights of the real pin plan
PINS = [
    ("clk", "INPUT", "west", 228.768),
    ("rst_n", "INPUT", "west", 230.928),
    ("pix0_valid", "INPUT", "west", 370.464),
    ("pix0_data[0]", "INPUT", "west", 371.328),
    ("pix0_data[1]", "INPUT", "west", 372.192),
    ("pix_rgn_valid", "INPUT", "west", 225.312),
    ("res0_valid", "OUTPUT", "east", 366.912),
    ("res_trk_valid", "OUTPUT", "east", 227.04),
    ("ring_in_valid", "INPUT", "west", 233.088),
    ("ring_out_valid", "OUTPUT", "east", 233.088),
    ("scan_in[16]", "INPUT", "west", 235.248),
    ("scan_out[16]", "OUTPUT", "east", 235.248),
]

SUPPLIES = [("VDD", "POWER", (210.2, 221.0)), ("VSS", "GROUND", (213.0, 223.8))]


def signal_pin(name, direction, side, y, layer):
    left = 0.0 if side == "west" else WIDTH - 0.084
    return [
        f"  PIN {name}",
        f"    DIRECTION {direction} ;",
        "    USE SIGNAL ;",
        "    PORT",
        f"      LAYER {layer} ;",
        f"        RECT  {left:.3f} {y:.3f} {left + 0.084:.3f} {y + 0.024:.3f} ;",
        "    END",
        f"  END {name}",
    ]


def supply_pin(name, use, lefts, layer):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;"]
    lines += [f"        RECT  {left:.3f} 2.151 {left + 1.6:.3f} 454.689 ;" for left in lefts]
    return lines + ["    END", f"  END {name}"]


def abstract(removed=(), moved=None, raised=None, shifted=None, slid=None, supply_layers=None, blocked=range(1, 10)):
    lines = [
        "# Written by write_cases.py in this folder.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        "    DATABASE MICRONS 1000 ;",
        "END UNITS",
        "",
        "MACRO susak_c2c",
        "  FOREIGN susak_c2c 0 0 ;",
        "  CLASS BLOCK ;",
        f"  SIZE {WIDTH} BY {HEIGHT} ;",
    ]
    for name, direction, side, y in PINS:
        if name in removed:
            continue
        if name == moved:
            side = "east" if side == "west" else "west"
        if name == shifted:
            y = 300.0
        if name == slid:
            y += 0.864
        layer = "M8" if name == raised else "M4"
        lines += signal_pin(name, direction, side, y, layer)
    for name, use, lefts in SUPPLIES:
        lines += supply_pin(name, use, lefts, (supply_layers or {}).get(name, "M9"))
    lines.append("  OBS")
    for level in blocked:
        lines += [f"    LAYER M{level} ;", f"     RECT  0 0 {WIDTH} {HEIGHT} ;"]
    lines += ["  END", "END susak_c2c", "END LIBRARY", ""]
    return "\n".join(lines)


# A pin removed and VSS moved off M9
(FOLDER / "missing_pin.lef").write_text(abstract(removed={"res0_valid"}, supply_layers={"VSS": "M8"}))

# The abstract that reference.json was written from, and the same with a
# ring pin one track higher, still on its edge and in the band
(FOLDER / "matching.lef").write_text(abstract())
(FOLDER / "moved_pin.lef").write_text(abstract(slid="ring_in_valid"))

# A pixel pin on the east edge, a tracker pin beside lane 1, a ring pin on
# M8 and no M5 blockage
(FOLDER / "wrong_edge.lef").write_text(
    abstract(moved="pix0_valid", shifted="res_trk_valid", raised="ring_out_valid", blocked=[1, 2, 3, 4, 6, 7, 8, 9]))
