#!/usr/bin/env python3
"""Rounds of eco/restore_wires.tcl: which moved nets can take their start wires again.

Usage: restore_rounds.py WORK

Runs a baseline session on the ECO's routed database, then rounds that restore every moved net but
those kept, each in a session of its own; a round adds to the kept nets every net named in a marker
that the baseline does not have. It stops when a round adds no marker (it writes WORK/restored.odb
then) and fails after four rounds or on a session that does not end. BMD_ECO_ROUTED, BMD_ECO_START
and BMD_RESTORE_BOX are passed on to the sessions.
"""
import os
import re
import subprocess
import sys

MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)")


def session(work, name, extra):
    env = dict(os.environ, BMD_RESTORE_REPORT=os.path.join(work, name + ".rpt"), **extra)
    log = os.path.join(work, name + ".log")
    with open(log, "w") as out:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                               os.path.join(os.path.dirname(os.path.abspath(__file__)), "restore_wires.tcl")],
                              env=env, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    summary = re.search(r"^RESTORE .*$", text, re.M)
    if done.returncode or not summary or not os.path.exists(env["BMD_RESTORE_REPORT"]):
        sys.exit(f"restore_rounds: session {name} failed, see {log}")
    print(f"{name}: {summary.group(0)}")
    return set(MARKER.findall(open(env["BMD_RESTORE_REPORT"]).read()))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    keep_file = os.path.join(work, "keep.txt")
    open(keep_file, "w").close()
    baseline = session(work, "baseline", {"BMD_RESTORE_BASELINE": "1"})
    print(f"baseline: {len(baseline)} markers of the checker on the routed database")
    keep = set()
    for round_ in range(1, 5):
        out = os.path.join(work, "restored.odb")
        found = session(work, f"round{round_}", {"BMD_RESTORE_KEEP": keep_file, "BMD_RESTORE_OUT": out})
        new = found - baseline
        nets = {net for marker in new for net in re.findall(r"net:(\S+)", marker[1])}
        print(f"round {round_}: {len(new)} new markers on {len(nets)} nets")
        for marker in sorted(new):
            print("  " + " | ".join(marker))
        if not new:
            print(f"restore_rounds: no new marker in round {round_}; {len(keep)} nets named in new markers, result in {out}")
            return
        keep |= nets
        with open(keep_file, "w") as handle:
            handle.write(" ".join(sorted(keep)) + "\n")
    sys.exit("restore_rounds: new markers after four rounds")


if __name__ == "__main__":
    main()
