#!/usr/bin/env python3
# ============================================================================
# planned_partition.py : planned lad_port abstract, LEF and Liberty
# ============================================================================

import argparse
import json

# ----------------------------------------------------------------------------
# Planned geometry (um)
# ----------------------------------------------------------------------------

WIDTH          = 40.008
HEIGHT         = 129.870
CORRIDOR       = 24.0
PIN_LAYER      = "M5"
PIN_OFFSET     = 0.012
PIN_PITCH      = 0.096
PIN_WIDTH      = 0.024
PIN_DEPTH      = 0.240
STRAP_WIDTH    = 0.288
STRAP_PITCH    = 10.8
STRAP_CLEAR    = 0.200

# ----------------------------------------------------------------------------
# Planned timing (ps, fF)
# ----------------------------------------------------------------------------

CLOCK_TO_OUTPUT = 150.0
OUTPUT_SLEW     = 25.0
INPUT_SETUP     = 120.0
INPUT_HOLD      = 20.0
RESET_RECOVERY  = 100.0
PIN_CAP         = 1.0


def pin_clock(name):
    if name.startswith("lane"):
        return name.split("_")[0] + "_clk"
    if name.startswith("scan_in") or name.startswith("scan_out"):
        return None
    return "core_clk"


def scan_clock(bit):
    return f"lane{bit}_clk" if bit < 4 else "core_clk"


def read_ports(path):
    design = json.load(open(path))
    module = design["modules"]["lad_port"]
    ports = []
    for name, port in module["ports"].items():
        ports.append((name, port["direction"], len(port["bits"])))
    return ports


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

NORTH_ORDER = ["lkup_", "dec_", "reg_", "core_", "scan_", "test_", "eg_", "sp_"]


def north_rank(name):
    for rank, prefix in enumerate(NORTH_ORDER):
        if name.startswith(prefix):
            return rank
    return len(NORTH_ORDER)


def write_lef(ports, path):
    north = [p for p in ports if not p[0].startswith("lane")]
    south = [p for p in ports if p[0].startswith("lane")]
    north.sort(key=lambda p: north_rank(p[0]))
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO lad_port", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN lad_port 0 0 ;",
             f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]

    def pin(name, direction, x, y0, y1):
        use = "CLOCK" if name.endswith("_clk") else "SIGNAL"
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;",
                      "    PORT", f"      LAYER {PIN_LAYER} ;",
                      f"        RECT {x - PIN_WIDTH / 2:.3f} {y0:.3f} {x + PIN_WIDTH / 2:.3f} {y1:.3f} ;",
                      "    END", f"  END {name}"])

    for side, group in (("north", north), ("south", south)):
        names = [(bit, direction) for name, direction, width in group for bit in bits(name, width)]
        if PIN_OFFSET + len(names) * PIN_PITCH > WIDTH:
            raise SystemExit(f"{len(names)} {side} pins do not fit on {WIDTH} um")
        for index, (name, direction) in enumerate(names):
            x = PIN_OFFSET + index * PIN_PITCH
            if side == "north":
                pin(name, direction, x, HEIGHT - PIN_DEPTH, HEIGHT)
            else:
                pin(name, direction, x, 0.0, PIN_DEPTH)

    # Supply straps on M6, outside the feed-over corridor
    straps = {"VDD": [], "VSS": []}
    y = STRAP_PITCH / 4
    index = 0
    while y + STRAP_WIDTH < HEIGHT - CORRIDOR:
        straps["VDD" if index % 2 == 0 else "VSS"].append(y)
        y += STRAP_PITCH / 2
        index += 1
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"])
        for y in straps[net]:
            lines.append(f"        RECT 0.000 {y:.3f} {WIDTH:.3f} {y + STRAP_WIDTH:.3f} ;")
        lines.extend(["    END", f"  END {net}"])

    # Obstructions: M1 to M6 except the corridor on M4 and M6 and the pin ends of M5
    low = HEIGHT - CORRIDOR
    lines.extend(["  OBS"])
    for layer in ("M1", "M2", "M3"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"])
    lines.extend(["    LAYER M4 ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {low:.3f} ;"])
    lines.extend(["    LAYER M5 ;", f"      RECT 0.000 {2 * PIN_DEPTH:.3f} {WIDTH:.3f} {HEIGHT - 2 * PIN_DEPTH:.3f} ;"])
    lines.append("    LAYER M6 ;")
    edges = sorted(y for ys in straps.values() for y in ys)
    bottom = 0.0
    for y in edges:
        if y - STRAP_CLEAR > bottom:
            lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {y - STRAP_CLEAR:.3f} ;")
        bottom = y + STRAP_WIDTH + STRAP_CLEAR
    if bottom < low:
        lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {low:.3f} ;")
    lines.extend(["  END", "END lad_port", "", "END LIBRARY", ""])
    open(path, "w").write("\n".join(lines))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def scalar(value):
    return f'values ("{value:.1f}");'


def write_lib(ports, path, name):
    out = [f"library ({name}) {{", '  delay_model : table_lookup;', '  time_unit : "1ps";',
           '  voltage_unit : "1V";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
           '  leakage_power_unit : "1nW";', '  capacitive_load_unit (1, ff);',
           '  nom_process : 1.0;', '  nom_voltage : 0.63;', '  nom_temperature : 100.0;',
           '  default_max_transition : 320.0;',
           '  input_threshold_pct_rise : 50;', '  input_threshold_pct_fall : 50;',
           '  output_threshold_pct_rise : 50;', '  output_threshold_pct_fall : 50;',
           '  slew_lower_threshold_pct_rise : 10;', '  slew_upper_threshold_pct_rise : 90;',
           '  slew_lower_threshold_pct_fall : 10;', '  slew_upper_threshold_pct_fall : 90;',
           ] + [line for width in sorted({p[2] for p in ports if p[2] > 1}) for line in (
               f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
               f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
               "    downto : true;", "  }")] + [
           '  cell (lad_port) {', f'    area : {WIDTH * HEIGHT:.1f};', '    dont_use : true;',
           '    interface_timing : true;']

    def constraint(kind, related, value):
        return [f"      timing () {{", f'        related_pin : "{related}";', f"        timing_type : {kind};",
                f"        rise_constraint (scalar) {{ {scalar(value)} }}",
                f"        fall_constraint (scalar) {{ {scalar(value)} }}", "      }"]

    def arcs(port, clock, direction):
        if port.endswith("_clk"):
            return ["      clock : true;"]
        if port.endswith("rst_n"):
            return constraint("recovery_rising", clock, RESET_RECOVERY) + \
                constraint("removal_rising", clock, INPUT_HOLD)
        if direction == "input":
            return constraint("setup_rising", clock, INPUT_SETUP) + constraint("hold_rising", clock, INPUT_HOLD)
        return ["      timing () {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;",
                f"        cell_rise (scalar) {{ {scalar(CLOCK_TO_OUTPUT)} }}",
                f"        cell_fall (scalar) {{ {scalar(CLOCK_TO_OUTPUT)} }}",
                f"        rise_transition (scalar) {{ {scalar(OUTPUT_SLEW)} }}",
                f"        fall_transition (scalar) {{ {scalar(OUTPUT_SLEW)} }}", "      }"]

    for port, direction, width in ports:
        head = [f"      direction : {direction};"]
        if direction == "input":
            head.append(f"      capacitance : {PIN_CAP};")
        if width == 1:
            out.extend([f"    pin ({port}) {{"] + head + arcs(port, pin_clock(port), direction) + ["    }"])
        elif port.startswith("scan_"):
            out.extend([f"    bus ({port}) {{", f"      bus_type : bus_{width};"] + head)
            for index in range(width):
                out.extend([f"    pin ({port}[{index}]) {{"] + arcs(port, scan_clock(index), direction) + ["    }"])
            out.append("    }")
        else:
            out.extend([f"    bus ({port}) {{", f"      bus_type : bus_{width};"] + head +
                       arcs(port, pin_clock(port), direction) + ["    }"])
    out.extend(["  }", "}", ""])
    open(path, "w").write("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ports", help="yosys JSON holding the lad_port module")
    parser.add_argument("lef")
    parser.add_argument("lib")
    args = parser.parse_args()
    ports = read_ports(args.ports)
    write_lef(ports, args.lef)
    write_lib(ports, args.lib, "lad_port_planned")


if __name__ == "__main__":
    main()
