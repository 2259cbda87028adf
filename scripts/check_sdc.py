import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

failures = 0


def verdict(ok, what):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {what}")
    failures += 0 if ok else 1


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    for key in ("setup", "hold"):
        figures[key] = float(figures[key])
    return figures


def section(lines, name):
    try:
        return lines[lines.index(f"BEGIN {name}") + 1:lines.index(f"END {name}")]
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description="Reads each plain SDC in OpenSTA with the hand-off netlist and SPEF.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with CORNER in it")
    parser.add_argument("--sdc", required=True, help="path with MODE and CORNER in it")
    parser.add_argument("--figures", required=True, help="figures of scripts/plain_sdc.tcl, path with MODE and CORNER")
    parser.add_argument("--liberty", required=True, help="folder for the ungated sequential libraries")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    Path(arguments.logs).mkdir(parents=True, exist_ok=True)

    for mode in arguments.modes:
        for corner in ("SS", "FF"):
            sdc = arguments.sdc.replace("MODE", mode).replace("CORNER", corner)
            label = f"{mode} {corner}"
            log = Path(arguments.logs) / f"sta_{mode}_{corner}.log"
            environment = {"BMD_CORNER": corner, "BMD_LIBERTY": arguments.liberty, "BMD_NETLIST": arguments.netlist,
                           "BMD_SPEF": arguments.spef.replace("CORNER", corner), "BMD_SDC": sdc}
            command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", arguments.threads, str(HERE / "sdc_session.tcl")]
            try:
                run = subprocess.run(command, env={**os.environ, **environment}, capture_output=True,
                                     text=True, timeout=arguments.timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                verdict(False, f"{label}: sta did not finish ({error})")
                continue
            log.write_text(run.stdout + run.stderr)
            lines = (run.stdout + run.stderr).splitlines()
            if run.returncode != 0:
                verdict(False, f"{label}: sta exited {run.returncode}, see {log}")
                continue

            # READ
            setup_report = section(lines, "check_setup")
            outside = [line for line in lines if setup_report is None or line not in setup_report]
            complaints = [line for line in outside if re.search(r"\b(Warning|Error)\b|\[(WARNING|ERROR)", line)]
            verdict(section(lines, "read_sdc") is not None and not complaints,
                    f"{label}: {Path(sdc).name} read with no error or warning ({len(complaints)}"
                    f"{': ' + complaints[0] if complaints else ''})")
            verdict(setup_report == [], f"{label}: check_setup clean, no unconstrained endpoint"
                                        f"{'' if not setup_report else ' (' + setup_report[0].strip() + ')'}")

            # SLACK AGAINST THE SIGN-OFF SESSION
            found = dict(re.findall(r"^(setup|hold) (-?[\d.]+)$", "\n".join(lines), re.M))
            try:
                reference = read_figures(arguments.figures.replace("MODE", mode).replace("CORNER", corner))
                setup, hold = float(found["setup"]), float(found["hold"])
            except (OSError, KeyError, ValueError) as error:
                verdict(False, f"{label}: no slack to compare ({error})")
                continue
            for kind, value in (("setup", setup), ("hold", hold)):
                expected = reference[kind]
                text = f"{label}: worst {kind} {value:+.3f} ps, {expected:+.3f} ps as sign-off reads the project SDC"
                verdict(abs(value - expected) <= arguments.tolerance, f"{text} (within {arguments.tolerance} ps)")

    print(f"{'FAILED' if failures else 'PASSED'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
