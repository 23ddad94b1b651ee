#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_disturbance.py: instances the ECO added, resized, moved or removed
# ------------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from own_pending import ROOT, judge  # noqa: E402

RESULTS = "build/flow/results/asap7/glaslyn_prf"
KEY = "eco_disturbance"
LIMIT_PCT = 4.0

# Fill (decaps among it) and taps are placed again around every change, so
# they are left out of both the count and the share
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def reopen_in_openroad():
    """Run this script again under openroad -python, whose odb module it needs."""
    openroad = shutil.which("openroad")
    if openroad is None:
        return False
    command = [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
    sys.stdout.flush()
    os.execv(openroad, command)


def cells(path):
    """{instance: (master, x, y)} of the database's logic cells and macros."""
    import odb

    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"{path} is not a readable database")
    block = database.getChip().getBlock()

    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() == "CORE_WELLTAP" or PHYSICAL.match(master.getName()):
            continue
        found[inst.getName()] = (master.getName(), *inst.getLocation())
    if not found:
        raise RuntimeError(f"{path} holds no placed cell")
    return found


def compare(base, eco):
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized, moved = [], []
    for name, (master, x, y) in base.items():
        if name not in eco:
            continue
        new_master, new_x, new_y = eco[name]
        if new_master != master:
            resized.append(name)
        elif (new_x, new_y) != (x, y):
            moved.append(name)
    return added, resized, moved, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default=f"{RESULTS}/base/6_final.odb")
    parser.add_argument("--eco", default=f"{RESULTS}/eco/6_final.odb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--list", type=int, default=5, help="names printed of each kind")
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        if not reopen_in_openroad():
            return judge([(KEY, False, "could not run: neither this Python nor openroad has the odb module")],
                         args.eco, args.pending)

    try:
        base = cells(args.base)
        eco = cells(args.eco)
    except (OSError, RuntimeError) as error:
        return judge([(KEY, False, f"could not run: {error}")], args.eco, args.pending)

    added, resized, moved, removed = compare(base, eco)
    for kind, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        shown = ", ".join(sorted(names)[:args.list])
        print(f"{kind:<8s}{len(names):>7d}  {shown}{' ...' if len(names) > args.list else ''}")

    # A removed cell changes the netlist as much as an added one, so it counts too
    touched = len(added) + len(resized) + len(moved) + len(removed)
    share = 100.0 * touched / len(base)
    text = (f"{share:.2f}% of {len(base)} instances: {len(added)} added, {len(resized)} resized, "
            f"{len(moved)} moved, {len(removed)} removed, against {args.limit:.1f}%")
    return judge([(KEY, share <= args.limit, text)], args.eco, args.pending)


if __name__ == "__main__":
    sys.exit(main())
