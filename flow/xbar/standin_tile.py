#!/usr/bin/env python3
# Stand-in tile abstract

import argparse
import pathlib

PORTS = 8
DATA = 64
CHAINS = 4
M5_OFFSET = 0.012
M5_PITCH = 0.048
PIN_DEPTH = 0.192
STRAP_WIDTH = 0.288
STRAP_PITCH = 4.32


def on_track(x):
    return M5_OFFSET + round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH


def bits(name, width):
    return [f"{name}[{k}]" for k in range(width)]


def spine_pins(size):
    # Group each row bus under its own eighth of the edge
    column = size / PORTS
    pins = []
    for source in range(PORTS):
        group = bits("row_data", PORTS * DATA)[source * DATA:(source + 1) * DATA]
        group += [f"row_sop[{source}]", f"row_eop[{source}]", f"row_valid[{source}]", f"xp_credit[{source}]"]
        start = source * column + 0.6
        pins += [(name, on_track(start + k * 2 * M5_PITCH)) for k, name in enumerate(group)]

    # Put the clock at the centre and the rest beside it
    others = ["cfg_enable", *bits("cfg_credit_limit", 4), "cfg_credit_clear", "stat_cell_sent",
              "rst_n", "scan_en", *bits("scan_in", CHAINS), *bits("scan_out", CHAINS)]
    pins.append(("clk", on_track(size / 2)))
    start = 3 * column + 0.6 + 68 * 2 * M5_PITCH + 0.4
    pins += [(name, on_track(start + k * 2 * M5_PITCH)) for k, name in enumerate(others[:8])]
    start = 4 * column - 0.6 - 8 * 2 * M5_PITCH
    pins += [(name, on_track(start + k * 2 * M5_PITCH)) for k, name in enumerate(others[8:])]
    return pins


def egress_pins(size):
    names = ["out_valid", "out_sop", "out_eop", "out_credit", *bits("out_data", DATA)]
    step = (size - 2.0) / len(names)
    return [(name, on_track(1.0 + (k + 0.5) * step)) for k, name in enumerate(names)]


def direction(name):
    return "OUTPUT" if name.startswith(("xp_credit", "stat_", "scan_out", "out_")) and name != "out_credit" else "INPUT"


def pin(name, x, y0, y1, use="SIGNAL"):
    return [f"  PIN {name}", f"    DIRECTION {direction(name)} ;", f"    USE {use} ;", "    PORT",
            "      LAYER M5 ;", f"        RECT {x - 0.012:.3f} {y0:.3f} {x + 0.012:.3f} {y1:.3f} ;",
            "    END", f"  END {name}"]


def supply(name, use, first, size):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
    y = first
    while y + STRAP_WIDTH < size - 0.5:
        lines.append(f"        RECT 0.000 {y:.3f} {size:.3f} {y + STRAP_WIDTH:.3f} ;")
        y += STRAP_PITCH
    return lines + ["    END", f"  END {name}"]


# Inside budgets at the pins, from the tile's port budgets against a 640 ps clock
SETUP = {"row_": 220, "cfg_": 220, "rst_n": 220, "out_credit": 250, "scan_in": 320, "scan_en": 320}
CLOCK_TO_OUTPUT = {"xp_credit": 220, "stat_": 220, "out_": 250, "scan_out": 320}
BUSES = {"row_valid": 8, "row_sop": 8, "row_eop": 8, "row_data": 512, "xp_credit": 8, "cfg_credit_limit": 4,
         "out_data": 64, "scan_in": 4, "scan_out": 4}
SINGLES = ["rst_n", "cfg_enable", "cfg_credit_clear", "stat_cell_sent", "out_valid", "out_sop", "out_eop",
           "out_credit", "scan_en"]


def budget(table, name):
    return next(value for prefix, value in table.items() if name.startswith(prefix))


def scalar(group, value):
    return [f"        {group} (scalar) {{ values (\"{value}\") ; }}"]


def liberty_pin(kind, name, area_name):
    if direction(name) == "INPUT":
        lines = [f"    {kind} ({area_name}) {{", "      direction : input ;", "      capacitance : 1.0 ;"]
        if name != "scan_en":
            lines += ["      timing () {", '        related_pin : "clk" ;', "        timing_type : setup_rising ;"]
            lines += scalar("rise_constraint", budget(SETUP, name)) + scalar("fall_constraint", budget(SETUP, name))
            lines += ["      }", "      timing () {", '        related_pin : "clk" ;', "        timing_type : hold_rising ;"]
            lines += scalar("rise_constraint", 0) + scalar("fall_constraint", 0) + ["      }"]
    else:
        delay = budget(CLOCK_TO_OUTPUT, name)
        lines = [f"    {kind} ({area_name}) {{", "      direction : output ;", "      max_capacitance : 40.0 ;",
                 "      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;"]
        lines += scalar("cell_rise", delay) + scalar("cell_fall", delay)
        lines += scalar("rise_transition", 20) + scalar("fall_transition", 20) + ["      }"]
    return lines + ["    }"]


def liberty(size):
    lines = ["library (xbar_tile_standin) {", '  delay_model : table_lookup ;', '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', "  capacitive_load_unit (1, ff) ;",
             '  leakage_power_unit : "1nW" ;', '  pulling_resistance_unit : "1kohm" ;',
             "  nom_process : 1.0 ;", "  nom_voltage : 0.63 ;", "  nom_temperature : 100.0 ;",
             "  default_max_transition : 320.0 ;"]
    for bus, width in BUSES.items():
        lines += [f"  type (bus_{bus}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width} ;", f"    bit_from : {width - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += ["  cell (xbar_tile) {", f"    area : {size * size:.1f} ;", "    is_macro_cell : true ;",
              "    pin (clk) {", "      direction : input ;", "      clock : true ;", "      capacitance : 2.0 ;", "    }"]
    for name in SINGLES:
        lines += liberty_pin("pin", name, name)
    for bus in BUSES:
        body = liberty_pin("bus", bus, bus)
        lines += body[:1] + [f"      bus_type : bus_{bus} ;"] + body[1:]
    return "\n".join(lines + ["  }", "}", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--size", type=float, default=93.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty")
    args = parser.parse_args()

    # Snap the outline to the placement grid
    size = round(args.size / 0.27) * 0.27
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO xbar_tile", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", "  FOREIGN xbar_tile 0 0 ;", f"  SIZE {size:.3f} BY {size:.3f} ;", "  SYMMETRY X Y ;"]
    for name, x in spine_pins(size):
        lines += pin(name, x, 0.0, PIN_DEPTH)
    for name, x in egress_pins(size):
        lines += pin(name, x, size - PIN_DEPTH, size)
    lines += supply("VDD", "POWER", 1.504, size)
    lines += supply("VSS", "GROUND", 1.504 + STRAP_PITCH / 2, size)

    # Block every layer the tile routes on, and leave the pin strips open
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {size:.3f} {size:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {PIN_DEPTH + 0.1:.3f} {size:.3f} {size - PIN_DEPTH - 0.1:.3f} ;"]
    lines += ["  END", "END xbar_tile", "END LIBRARY", ""]

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"standin_tile: {output} at {size:.3f} um square")
    if args.liberty:
        pathlib.Path(args.liberty).write_text(liberty(size))
        print(f"standin_tile: {args.liberty}")


if __name__ == "__main__":
    main()
