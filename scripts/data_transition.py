#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# data_transition.py: data transition at each corner, clock network aside
# ------------------------------------------------------------------------------

# The ECO revision caps data transition at 85 ps (requirements, section 5)
# and keeps its clock tree frozen. Sign-off's electrical check holds every
# pin to the SDC's limit, the clock tree's pins too, and OpenSTA gives a
# propagated clock's pins the limit of its data paths, so no SDC can hold
# data pins to 85 ps apart from the tree's. This check stands in for that
# part: at SS, TT and FF every pin over the SDC's transition limit fails it,
# unless its net is on the clock network (typed CLOCK by the tree builder),
# and those pins are listed with their figures.

import argparse
import os
import re
import subprocess
import sys

from own_pending import ROOT, judge

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORNERS = ("SS", "TT", "FF")
KEY = "data_transition"


def measure(corner, args):
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, CHECK_CORNER=corner, CHECK_WORK=work,
                       CHECK_ODB=args.odb, CHECK_SDC=args.sdc, CHECK_SPEF=args.spef,
                       CHECK_MACRO_LIBS=" ".join(args.macro_lib))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.join(ROOT, "scripts", "data_transition.tcl")]
    finished = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    with open(os.path.join(work, "openroad.log"), "w") as log:
        log.write(finished.stdout)
    if finished.returncode != 0 or re.search(r"^\[ERROR", finished.stdout, re.M):
        raise RuntimeError(f"openroad failed at {corner} (see {work}/openroad.log)")
    figures = dict(re.findall(r"^FIGURE\s+(\w+)\s+(\S+)", finished.stdout, re.M))
    if "time_unit_ps" not in figures or "clock_nets" not in figures:
        raise RuntimeError(f"no figures at {corner} (see {work}/openroad.log)")
    if int(figures["clock_nets"]) == 0:
        raise RuntimeError(f"no net is typed CLOCK at {corner}")
    unit = float(figures["time_unit_ps"])
    over = []
    for line in open(os.path.join(work, f"over_{corner}.txt")):
        fields = line.split()
        if len(fields) != 4:
            raise RuntimeError(f"unparsed line at {corner}: {line.strip()}")
        name, limit, slew, on_clock = fields
        over.append((name, float(limit) * unit, float(slew) * unit, on_clock == "1"))
    return over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--macro-lib", nargs="*",
                        default=[f"{FLOW_HOME}/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"])
    parser.add_argument("--work", default="build/own_checks/data_transition")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        for path in (args.odb, args.sdc, args.spef, *args.macro_lib):
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} is missing")
        texts, passed = [], True
        for corner in CORNERS:
            over = measure(corner, args)
            data = [entry for entry in over if not entry[3]]
            clock = [entry for entry in over if entry[3]]
            passed &= not data
            text = f"{corner} {len(data)} data pins over"
            if data:
                worst = max(data, key=lambda entry: entry[2] - entry[1])
                text += f" (worst {worst[0]} {worst[2]:.1f} ps against {worst[1]:.0f})"
            if clock:
                worst = max(clock, key=lambda entry: entry[2] - entry[1])
                text += f", {len(clock)} clock-network pins over (worst {worst[0]} {worst[2]:.1f} ps)"
            texts.append(text)
            for name, limit, slew, on_clock in over:
                print(f"{corner} {'clock' if on_clock else 'data '} {name} {slew:.2f} ps "
                      f"(limit {limit:.0f})")
        results = [(KEY, passed, ", ".join(texts))]
    except (OSError, RuntimeError, ValueError, subprocess.SubprocessError) as error:
        results = [(KEY, False, f"could not run: {error}")]
    return judge(results, args.odb, args.pending)


if __name__ == "__main__":
    sys.exit(main())
