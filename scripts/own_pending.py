# ------------------------------------------------------------------------------
# own_pending.py: rows of the project's own checks in signoff/pending
# ------------------------------------------------------------------------------

import fcntl
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PENDING = os.path.join(ROOT, "signoff", "pending")

# The ECO revision's own checks write rows of their own, under keys that start
# with this prefix
PREFIX = os.environ.get("OWN_KEY_PREFIX", "")


def record(key, message, path=PENDING):
    """Replace the row of key by message, or remove it when message is None."""
    key = PREFIX + key
    if ":" in key:
        raise ValueError(f"own key {key!r} must not hold a colon")
    os.makedirs(os.path.dirname(path), exist_ok=True)

    # The four checks can finish together, so the file is rewritten under a lock
    with open(path, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        handle.seek(0)
        rows = [row for row in handle.read().splitlines()
                if not re.match(rf"{re.escape(key)}(\s|$)", row)]
        # The key is padded to 20 characters, with at least one space after
        # it: a key of 20 or more characters (the grade's prefixed keys, such
        # as speed_routed_utilization) otherwise ran into its message, and
        # its row was neither matched above nor replaced on the next run
        if message is not None:
            rows.append(f"{key:<19s} {message}")
        handle.seek(0)
        handle.truncate()
        handle.write("".join(row + "\n" for row in rows))


def judge(results, source, path=PENDING):
    """Write one row per missed figure, drop rows that are met; return the exit code."""
    failed = 0
    for key, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  {PREFIX + key:<19s} {text}")
        record(key, None if passed else f"{text} (run on {source})", path)
        failed += not passed
    return 1 if failed else 0
