#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT           = 2.0
ASPECT_TOLERANCE = 0.005
UTILIZATION      = {"placed": (0.0, 50.0), "routed": (46.0, 50.0)}
MIN_CHANNEL_UM   = 14.0
MACRO_MASTER     = "fakeregfile_64x64"
BANKS            = 6
CORE_CHAINS      = 8
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS    = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

# Upright only, the two copies of a bank with their pins toward each other
COPY_ORIENT = {0: ("MY", "east"), 1: ("R0", "west")}

PIN_SIDES = [
    (r"^(iss_|rpl_|core_clk$|core_rst_n$)", "north"),
    (r"^(res_|opd_)", "south"),
    (r"^(ren_|prd_)", "west"),
    (r"^(ahb_|fab_clk$|fab_rst_n$|scan_)", "east"),
]

# -----------------------------------------------------------------------------
# Database dump
# -----------------------------------------------------------------------------

DUMP_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open {json} w]

proc q {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc box {b} {
  return "\[[$b xMin],[$b yMin],[$b xMax],[$b yMax]\]"
}

# Clock source port of a register, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# What drives a net, seen through buffers: a register name, a port or a constant
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[regexp {^TIE} $master]} { return "tie:$master" }
    return "inst:[$inst getName]"
  }
  return ""
}

puts $out "\{"
puts $out "\"dbu\": $dbu,"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"
set tech [ord::get_db_tech]
puts $out "\"grid\": [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}],"
set tracks [$block findTrackGrid [$tech findLayer M4]]
puts $out "\"m4_tracks\": \[[lindex [$tracks getGridY] 0],[expr {[lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]}]\],"

set rows {}
foreach row [$block getRows] {
  lappend rows "\[[box [$row getBBox]],[[$row getSite] getWidth],[[$row getSite] getHeight]\]"
}
puts $out "\"rows\": \[[join $rows ,]\],"

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box [$blockage getBBox]]
}
puts $out "\"blockages\": \[[join $blockages ,]\],"

set macros {}
set cells {}
set flops {}
set cell_area 0
set excluded_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend macro_pins [box [$iterm getBBox]]
      }
    }
    lappend macros "\{\"name\": [q [$inst getName]], \"master\": [q $name], \"orient\": [q [$inst getOrient]], \"status\": [q [$inst getPlacementStatus]], \"origin\": \[[join [$inst getOrigin] ,]\], \"box\": [box [$inst getBBox]], \"pins\": \[[join $macro_pins ,]\]\}"
    continue
  }
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    set excluded_area [expr {$excluded_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells "\[[q [$inst getPlacementStatus]],[box [$inst getBBox]]\]"
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    set si ""
    set se ""
    if {[string match SDFH* $name]} {
      set si [source_of [[$inst findITerm SI] getNet]]
      set se [source_of [[$inst findITerm SE] getNet]]
    }
    lappend flops "\{\"name\": [q [$inst getName]], \"master\": [q $name], \"clock\": [q [clock_root $inst]], \"si\": [q $si], \"se\": [q $se]\}"
  }
}
puts $out "\"cell_area\": $cell_area,"
puts $out "\"macros\": \[[join $macros ,]\],"
puts $out "\"cells\": \[[join $cells ,]\],"
puts $out "\"flops\": \[[join $flops ,]\],"

set pins {}
foreach bterm [$block getBTerms] {
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      lappend layers [q [[$b getTechLayer] getName]]
      lappend boxes [box $b]
    }
  }
  set source ""
  if {[$bterm getIoType] eq "OUTPUT"} {
    set source [source_of [$bterm getNet]]
  }
  lappend pins "\{\"name\": [q [$bterm getName]], \"use\": [q [$bterm getSigType]], \"io\": [q [$bterm getIoType]], \"layers\": \[[join $layers ,]\], \"boxes\": \[[join $boxes ,]\], \"source\": [q $source]\}"
}
puts $out "\"pins\": \[[join $pins ,]\],"

set supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  set layers {}
  foreach swire [$net getSWires] {
    foreach b [$swire getWires] {
      if {![$b isVia]} { dict set layers [[$b getTechLayer] getName] 1 }
    }
  }
  lappend supply "[q [$net getName]]: \[[join [lmap l [dict keys $layers] {q $l}] ,]\]"
}
puts $out "\"supply\": \{[join $supply ,]\},"

set signal_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {![$shape isVia]} { dict set signal_layers [[$shape getTechLayer] getName] 1 }
  }
}
puts $out "\"signal_layers\": \[[join [lmap l [dict keys $signal_layers] {q $l}] ,]\]"
puts $out "\}"
close $out
"""


def dump(odb, openroad):
    work = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        script = os.path.join(work, "dump.tcl")
        output = os.path.join(work, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL.replace("{odb}", "{" + os.path.abspath(odb) + "}")
                                 .replace("{json}", "{" + output + "}"))
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
            raise RuntimeError(f"openroad could not read {odb} (exit {result.returncode})")
        with open(output) as handle:
            return json.load(handle)
    finally:
        shutil.rmtree(work, ignore_errors=True)


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def pdn_pin_layers(path):
    with open(path) as handle:
        text = handle.read()
    layers = set()
    for match in re.finditer(r"define_pdn_grid\b[^\n]*-pins\s+(\{[^}]*\}|\S+)", text):
        layers.update(match.group(1).strip("{}").split())
    return layers


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, label, detail=""):
        status = "pass" if ok else "FAIL"
        print(f"{status}  {label}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures.append(label)


def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, blockages):
    return any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in blockages)


def check_outline(data, report, stage):
    dbu = data["dbu"]
    die = data["die"]
    core = data["core"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    aspect = width / height
    report.check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "die is a 2:1 rectangle, long edge south",
                 f"{width:.3f} x {height:.3f} um")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in data["macros"])
    utilization = 100.0 * (data["cell_area"] + macro_area) / core_area
    low, high = UTILIZATION[stage]
    report.check(low <= utilization <= high, f"utilization {low:.0f} to {high:.0f}% ({stage})",
                 f"{utilization:.1f}% = ({data['cell_area'] / dbu / dbu:.0f} + {macro_area / dbu / dbu:.0f}) / "
                 f"{core_area / dbu / dbu:.0f} um2")
    unplaced = sum(1 for status, _ in data["cells"] if status in ("NONE", "UNPLACED"))
    report.check(unplaced == 0, "every cell is placed", f"{unplaced} unplaced")


def check_macros(data, settings, report):
    dbu = data["dbu"]
    core = data["core"]
    grid = data["grid"]
    track_first, track_pitch = data["m4_tracks"]
    macros = [m for m in data["macros"] if m["master"] == MACRO_MASTER]
    report.check(len(macros) == 2 * BANKS, f"{2 * BANKS} register file macros", f"{len(macros)} found")

    by_bank = {}
    for macro in macros:
        match = re.search(r"gen_bank\\?\[(\d+)\\?\].*u_copy([01])", macro["name"])
        if not match:
            report.check(False, "macro is a bank copy", macro["name"])
            continue
        by_bank[(int(match.group(1)), int(match.group(2)))] = macro

    rows = data["rows"]
    site_width = rows[0][1] if rows else 1
    row_height = rows[0][2] if rows else 1
    for (bank, copy), macro in sorted(by_bank.items()):
        box = macro["box"]
        label = f"bank {bank} copy {copy}"
        wanted, side = COPY_ORIENT[copy]
        report.check(macro["orient"] == wanted, f"{label} upright {wanted} (pins face {side})", macro["orient"])
        report.check(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{label} fixed", macro["status"])
        on_grid = all(value % grid == 0 for value in box)
        on_sites = (box[0] - core[0]) % site_width == 0
        on_rows = (box[1] - core[1]) % row_height == 0
        report.check(on_grid and on_sites and on_rows, f"{label} on the manufacturing grid, sites and rows",
                     f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f})")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(inside, f"{label} inside the core")

        pins = macro["pins"]
        off = [pin for pin in pins if ((pin[1] + pin[3]) // 2 - track_first) % track_pitch != 0]
        report.check(bool(pins) and not off, f"{label} pins on the M4 tracks",
                     f"{len(off)} of {len(pins)} off" if off or not pins else f"{len(pins)} pins")
        edge = box[2] if side == "east" else box[0]
        astray = [pin for pin in pins if not pin[0] <= edge <= pin[2]]
        report.check(bool(pins) and not astray, f"{label} pins on its {side} edge",
                     f"{len(astray)} elsewhere" if astray else "")

    if len(by_bank) == 2 * BANKS:
        boxes = [by_bank[(bank, copy)]["box"] for bank in range(BANKS) for copy in (0, 1)]
        order = all(a[2] <= b[0] for a, b in zip(boxes, boxes[1:]))
        same_row = len({box[1] for box in boxes}) == 1
        report.check(order and same_row, "one row, banks 0 to 5 west to east, copy 0 west of copy 1")

        # Gaps between macros and beside the row: too narrow for a row between two halos
        # (abutted), at least the channel width, or blocked. The copies of a bank face
        # each other across a channel with rows.
        halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
        band = (min(b[1] for b in boxes), max(b[3] for b in boxes))
        edges = [core[0]] + [edge for box in boxes for edge in (box[0], box[2])] + [core[2]]
        gaps = []
        for start, end in zip(edges[0::2], edges[1::2]):
            if end - start >= 2 * halo_x + site_width:
                gaps.append((start, end))
        narrow = []
        for start, end in gaps:
            if end - start < MIN_CHANNEL_UM * dbu and not covered([start, band[0], end, band[1]], data["blockages"]):
                narrow.append(f"{(end - start) / dbu:.2f} um at x {start / dbu:.2f}")
        report.check(not narrow, f"channels beside macros at least {MIN_CHANNEL_UM:.0f} um or blocked",
                     ", ".join(narrow) or ", ".join(f"{(e - s) / dbu:.1f} um" for s, e in gaps))
        facing = all(
            any(s == by_bank[(bank, 0)]["box"][2] and e == by_bank[(bank, 1)]["box"][0] for s, e in gaps)
            for bank in range(BANKS))
        report.check(facing, "copies of each bank face each other across a channel")

        halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
        intruders = 0
        for _, cell in data["cells"]:
            for box in boxes:
                if overlaps(cell, [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]):
                    intruders += 1
                    break
        report.check(intruders == 0, "no cell inside a macro halo", f"{intruders} cells")

        # A side pin beside a macro on the core edge has no room for its buffer
        keep_out = [band[0] - halo_y, band[1] + halo_y]
        beside = []
        for pin in data["pins"]:
            if pin["use"] in ("POWER", "GROUND") or not pin["boxes"]:
                continue
            pin_box = pin["boxes"][0]
            side = side_of(pin_box, data["die"])
            ends = [b for b in boxes if (side == "west" and b[0] - core[0] < halo_x)
                    or (side == "east" and core[2] - b[2] < halo_x)]
            if ends and pin_box[1] < keep_out[1] and pin_box[3] > keep_out[0]:
                beside.append(pin["name"])
        report.check(not beside, "no side pin beside a macro on the core edge",
                     ", ".join(beside[:5]) + (" ..." if len(beside) > 5 else ""))


def check_pins(data, report):
    die = data["die"]
    dbu = data["dbu"]
    signal = [p for p in data["pins"] if p["use"] not in ("POWER", "GROUND")]
    wrong = []
    unplaced = []
    sides = {}
    for pin in signal:
        if not pin["boxes"]:
            unplaced.append(pin["name"])
            continue
        side = side_of(pin["boxes"][0], die)
        sides[pin["name"]] = (side, pin["boxes"][0])
        for pattern, wanted in PIN_SIDES:
            if re.search(pattern, pin["name"]):
                if side != wanted:
                    wrong.append(f"{pin['name']} on {side}, not {wanted}")
                break
        else:
            wrong.append(f"{pin['name']} belongs to no interface")
    report.check(not unplaced, "every signal pin placed", ", ".join(unplaced[:5]))
    report.check(not wrong, "pin sides by interface", "; ".join(wrong[:6]) + (" ..." if len(wrong) > 6 else ""))

    # Bit slices: bit b of all lanes and slots lies together
    width = (die[2] - die[0]) / 64
    spread = []
    centres = []
    for bit in range(64):
        names = [f"res_data[{64 * lane + bit}]" for lane in range(6)] + \
                [f"opd_data[{64 * slot + bit}]" for slot in range(12)]
        xs = [(sides[n][1][0] + sides[n][1][2]) / 2 for n in names if n in sides]
        if len(xs) != len(names):
            spread.append(f"bit {bit} incomplete")
            continue
        centres.append(sum(xs) / len(xs))
        if max(xs) - min(xs) > 1.5 * width:
            spread.append(f"bit {bit} spans {(max(xs) - min(xs)) / dbu:.1f} um")
    ordered = all(a < b for a, b in zip(centres, centres[1:]))
    report.check(not spread and ordered, "south pins interleaved by bit, bits in order",
                 "; ".join(spread[:4]) or f"{len(centres)} slices of at most {1.5 * width / dbu:.1f} um")

    high = [p["name"] for p in signal if any(l in SUPPLY_LAYERS for l in p["layers"])]
    report.check(not high, f"signal pins on {SIGNAL_TOP_LAYER} or below", ", ".join(high[:5]))


def check_layers(data, settings, pdn_layers, report):
    report.check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
                 f"signal routing up to {SIGNAL_TOP_LAYER}", f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    report.check(pdn_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {SUPPLY_PIN_LAYER}",
                 f"define_pdn_grid -pins {' '.join(sorted(pdn_layers)) or 'none'}")
    for net in ("VDD", "VSS"):
        layers = set(data["supply"].get(net, []))
        report.check(set(SUPPLY_LAYERS) <= layers, f"{net} straps on {' and '.join(SUPPLY_LAYERS)}",
                     " ".join(sorted(layers)) or "no grid")
        pins = [p for p in data["pins"] if p["name"] == net]
        pin_layers = set(pins[0]["layers"]) if pins else set()
        report.check(pin_layers == {SUPPLY_PIN_LAYER}, f"{net} block pins on {SUPPLY_PIN_LAYER}",
                     " ".join(sorted(pin_layers)) or "none")
    above = [l for l in data["signal_layers"] if l in SUPPLY_LAYERS]
    report.check(not above, f"no signal wire above {SIGNAL_TOP_LAYER}", " ".join(above))


def check_scan(data, report):
    flops = {f["name"]: f for f in data["flops"]}
    plain = [name for name, f in flops.items() if not f["master"].startswith("SDFH")]
    report.check(not plain, "every flop is a scan flop", ", ".join(plain[:5]))

    outputs = {p["name"]: p["source"] for p in data["pins"]}
    # Each flop's successor is the flop whose SI it drives
    successor = {}
    heads = {}
    for name, flop in flops.items():
        source = flop["si"]
        if source.startswith("inst:"):
            previous = source[5:]
            if previous in successor:
                report.check(False, "one successor per flop", f"{previous} feeds two SI pins")
            successor[previous] = name
        elif source.startswith("port:"):
            heads[source[5:]] = name
    report.check(all(f["se"] == "port:scan_en" for f in flops.values() if f["master"].startswith("SDFH")),
                 "every SE pin on scan_en")

    chained = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        head = heads.get(f"scan_in[{chain}]")
        domain = "core_clk" if chain < CORE_CHAINS else "fab_clk"
        if head is None:
            report.check(False, f"chain {chain} starts at scan_in[{chain}]")
            lengths.append(0)
            continue
        members = [head]
        while members[-1] in successor and len(members) <= len(flops):
            members.append(successor[members[-1]])
        end = outputs.get(f"scan_out[{chain}]", "")
        domains = {flops[m]["clock"] for m in members}
        first_stage = re.search(r"\.stage1(\\?\[\d+\\?\])?(\$.*)?$", members[-1]) is not None
        report.check(end == f"inst:{members[-1]}", f"chain {chain} ends at scan_out[{chain}]", end or "undriven")
        report.check(domains == {domain}, f"chain {chain} only on {domain}", " ".join(sorted(domains)))
        report.check(not first_stage, f"chain {chain} does not end on a synchronizer's first stage", members[-1])
        chained.update(members)
        lengths.append(len(members))

    core = lengths[:CORE_CHAINS]
    report.check(bool(core) and min(core) > 0 and max(core) - min(core) <= 1,
                 f"{CORE_CHAINS} balanced core_clk chains", " ".join(str(n) for n in core))
    report.check(len(flops) == len(chained), "every flop on a chain", f"{len(chained)} of {len(flops)}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default=None)
    parser.add_argument("--stage", choices=sorted(UTILIZATION), default="placed")
    parser.add_argument("--openroad", default=shutil.which("openroad") or "openroad")
    arguments = parser.parse_args()

    try:
        settings = read_config(arguments.config)
        pdn = arguments.pdn or os.path.join(os.path.dirname(arguments.config), "pdn.tcl")
        pdn_layers = pdn_pin_layers(pdn)
        data = dump(arguments.odb, arguments.openroad)
    except (OSError, RuntimeError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1

    report = Report()
    check_outline(data, report, arguments.stage)
    check_macros(data, settings, report)
    check_pins(data, report)
    check_layers(data, settings, pdn_layers, report)
    check_scan(data, report)

    if report.failures:
        print(f"\n{len(report.failures)} floorplan check(s) failed")
        return 1
    print("\nfloorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
