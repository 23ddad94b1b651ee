#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# physical_checks.py: Vt mix, hold area, skew, utilization, ECO exposure
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys

from own_pending import ROOT, judge

RESULTS = "build/flow/results/asap7/glaslyn_prf/base"
SIGNOFF = "build/signoff/glaslyn_prf"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORNERS = ("SS", "TT", "FF")

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

SLVT_MAX_PCT        = 32.0
HOLD_AREA_BELOW_PCT = 8.0
SKEW_MAX_PS         = 80.0
UTILIZATION_PCT     = (46.0, 50.0)
EXPOSURE_MAX_PCT    = 4.0
HOLD_MARGIN_PS      = 5.0


def spef_for(corner, args):
    """Signoff's own extraction of the corner where it exists, else the flow's."""
    found = sorted(glob.glob(os.path.join(args.signoff, "parasitics", f"*{corner}*.spef")))
    if found:
        return found[0]
    if not os.path.isfile(args.spef):
        raise RuntimeError(f"no parasitics for {corner}: {args.spef} is missing")
    return args.spef


def measure(corner, args):
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ,
                       FLOW_HOME=FLOW_HOME,
                       CHECK_CORNER=corner,
                       CHECK_WORK=work,
                       CHECK_ODB=args.odb,
                       CHECK_SDC=args.sdc,
                       CHECK_SPEF=spef_for(corner, args),
                       CHECK_MACRO_LIBS=" ".join(args.macro_lib),
                       CHECK_MACRO_CLOCK_PINS=args.macro_clock_pin_names,
                       CHECK_HOLD_PATTERN=args.hold_pattern,
                       CHECK_CLOCK=args.clock)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
               os.path.join(ROOT, "scripts", "physical_checks.tcl")]
    with open(os.path.join(work, "openroad.log"), "w") as log:
        finished = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        log.write(finished.stdout)
    if finished.returncode != 0 or re.search(r"^\[ERROR", finished.stdout, re.M):
        raise RuntimeError(f"openroad failed at {corner} (see {work}/openroad.log)")

    figures = {name: float(value) for name, value in
               re.findall(r"^FIGURE\s+(\w+)\s+(\S+)", finished.stdout, re.M)}
    unit = figures["time_unit_ps"]

    arrivals = []
    for line in open(os.path.join(work, f"arrival_{corner}.txt")):
        pin, arrival, macro = line.split()
        arrivals.append((float(arrival) * unit, pin, macro == "1"))

    # Endpoint rows of the short hold report: pin, its cell when it has one,
    # required, arrival, slack
    hold = set()
    row = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)")
    for line in open(os.path.join(work, f"hold_{corner}.rpt")):
        found = row.match(line)
        if found and float(found.group(2)) * unit < HOLD_MARGIN_PS:
            hold.add(found.group(1))
    slow_nets = {line.strip() for line in open(os.path.join(work, f"slew_nets_{corner}.txt"))
                 if line.strip()}
    return figures, arrivals, hold, slow_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--sdc", default=f"{RESULTS}/6_final.sdc")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef",
                        help="used where the signoff run left no parasitics of a corner")
    parser.add_argument("--signoff", default=SIGNOFF)
    parser.add_argument("--macro-lib", nargs="*",
                        default=[f"{FLOW_HOME}/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"])
    parser.add_argument("--macro-clock-pin-names", default="rclk wclk")
    parser.add_argument("--macro-clock-pins", type=int, default=24,
                        help="macro clock pins that must be among the core_clk sinks")
    parser.add_argument("--hold-pattern", default=r"^hold[0-9]+$")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--work", default="build/own_checks/physical")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        results = run(args)
    except (OSError, RuntimeError, KeyError, ValueError, subprocess.SubprocessError) as error:
        results = [(key, False, f"could not run: {error}") for key in
                   ("slvt_share", "hold_buffer_area", "core_clock_skew", "routed_utilization",
                    "eco_exposure")]
    return judge(results, args.odb, args.pending)


def run(args):
    for path in (args.odb, args.sdc, *args.macro_lib):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")

    measured = {corner: measure(corner, args) for corner in CORNERS}
    figures = measured["TT"][0]
    results = []

    # Cell mix and area
    slvt = 100.0 * figures["slvt_cells"] / figures["cells"]
    results.append(("slvt_share", slvt <= SLVT_MAX_PCT,
                    f"{slvt:.1f}% of {figures['cells']:.0f} cells are SLVT"))
    hold_area = 100.0 * figures["hold_area"] / figures["cell_area"]
    results.append(("hold_buffer_area", hold_area < HOLD_AREA_BELOW_PCT,
                    f"{hold_area:.2f}% of cell area in {figures['hold_cells']:.0f} hold buffers"))
    utilization = 100.0 * (figures["cell_area"] + figures["macro_area"]) / figures["core_area"]
    low, high = UTILIZATION_PCT
    results.append(("routed_utilization", low <= utilization <= high,
                    f"{utilization:.1f}% routed utilization"))

    # Skew at every corner over every sink, macros included
    texts, passed = [], True
    for corner in CORNERS:
        arrivals = measured[corner][1]
        macro_pins = sum(macro for _, _, macro in arrivals)
        if not arrivals:
            passed = False
            texts.append(f"{corner} no {args.clock} sink")
            continue
        early, late = min(arrivals), max(arrivals)
        skew = late[0] - early[0]
        passed &= skew <= SKEW_MAX_PS and macro_pins == args.macro_clock_pins
        texts.append(f"{corner} {skew:.1f} ps over {len(arrivals)} sinks ({macro_pins} macro)")
        print(f"{corner}: earliest {early[1]} {early[0]:.1f} ps, latest {late[1]} {late[0]:.1f} ps")
    results.append(("core_clock_skew", passed, ", ".join(texts)))

    # Exposure of the ECO: endpoints and nets it will have to touch
    hold = set().union(*(measured[corner][2] for corner in CORNERS))
    slow_nets = set().union(*(measured[corner][3] for corner in CORNERS))
    macro_pins = sum(1 for pin in hold if pin.rsplit("/", 1)[0] in macro_names(args))
    instances = figures["cells"] + figures["macros"]
    exposure = 100.0 * (len(hold) + len(slow_nets)) / instances
    results.append(("eco_exposure", exposure <= EXPOSURE_MAX_PCT,
                    f"{exposure:.2f}% of instances: {len(hold)} hold endpoints within "
                    f"{HOLD_MARGIN_PS:.0f} ps ({macro_pins} macro pins), "
                    f"{len(slow_nets)} nets over 85 ps"))
    return results


def macro_names(args):
    names = set()
    for line in open(os.path.join(args.work, "TT", "arrival_TT.txt")):
        pin, _, macro = line.split()
        if macro == "1":
            names.add(pin.rsplit("/", 1)[0])
    return names


if __name__ == "__main__":
    sys.exit(main())
